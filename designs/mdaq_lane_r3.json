{
  "top": "mdaq_lane",
  "files": [
    "build/r3/src/rtl/mdaq_pkg.sv",
    "build/r3/src/rtl/mdaq_icg.sv",
    "build/r3/src/rtl/mdaq_sram_128x128.sv",
    "build/r3/src/rtl/mdaq_ret_land.sv",
    "build/r3/src/rtl/mdaq_ldq.sv",
    "build/r3/src/rtl/mdaq_align.sv",
    "build/r3/src/rtl/mdaq_st_align.sv",
    "build/r3/src/rtl/mdaq_stq.sv",
    "build/r3/src/rtl/mdaq_lane_ctl.sv",
    "build/r3/src/rtl/mdaq_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mdaq_lane_tb",
    "files": [
      "build/r3/src/tb/mdaq_ref_pkg.sv",
      "build/r3/src/tb/mdaq_tb_lane_issue.sv",
      "build/r3/src/tb/mdaq_tb_mem.sv",
      "build/r3/src/tb/mdaq_tb_exe.sv",
      "build/r3/src/tb/mdaq_tb_sdq_rel.sv",
      "build/r3/src/tb/mdaq_lane_tb.sv"
    ],
    "timescale": "1ns/1ps",
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=random +seed=1",
      "+test=directed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mdaq_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.tcl",
    "sdc": [
      "constraints/mdaq_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
