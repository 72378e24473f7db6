{
  "top": "mdaq_top",
  "files": [
    "build/r3/src/rtl/mdaq_pkg.sv",
    "build/r3/src/rtl/mdaq_icg.sv",
    "build/r3/src/rtl/mdaq_sync2.sv",
    "build/r3/src/rtl/mdaq_sram_128x128.sv",
    "build/r3/src/rtl/mdaq_ret_land.sv",
    "build/r3/src/rtl/mdaq_ldq.sv",
    "build/r3/src/rtl/mdaq_align.sv",
    "build/r3/src/rtl/mdaq_st_align.sv",
    "build/r3/src/rtl/mdaq_stq.sv",
    "build/r3/src/rtl/mdaq_lane_ctl.sv",
    "build/r3/src/rtl/mdaq_lane.sv",
    "build/r3/src/rtl/mdaq_rst.sv",
    "build/r3/src/rtl/mdaq_cdc.sv",
    "build/r3/src/rtl/mdaq_ahb_regs.sv",
    "build/r3/src/rtl/mdaq_counters.sv",
    "build/r3/src/rtl/mdaq_cmd_in.sv",
    "build/r3/src/rtl/mdaq_range_check.sv",
    "build/r3/src/rtl/mdaq_issue.sv",
    "build/r3/src/rtl/mdaq_req_out.sv",
    "build/r3/src/rtl/mdaq_rcrd.sv",
    "build/r3/src/rtl/mdaq_pipe.sv",
    "build/r3/src/rtl/mdaq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdaq_tb",
    "files": [
      "build/r3/src/tb/mdaq_ref_pkg.sv",
      "build/r3/src/tb/mdaq_tb_cmd.sv",
      "build/r3/src/tb/mdaq_tb_mem.sv",
      "build/r3/src/tb/mdaq_tb_exe.sv",
      "build/r3/src/tb/mdaq_tb_ahb.sv",
      "build/r3/src/tb/mdaq_tb.sv"
    ],
    "timescale": "1ns/1ps",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=vload256",
      "+test=hazard",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=ahb",
      "+test=credit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mdaq_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "mdaq_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.tcl",
    "sdc": [
      "constraints/mdaq_top/func.sdc"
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
