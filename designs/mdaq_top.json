{
  "top": "mdaq_top",
  "files": [
    "rtl/mdaq_pkg.sv",
    "rtl/mdaq_icg.sv",
    "rtl/mdaq_sync2.sv",
    "rtl/mdaq_sram_128x128.sv",
    "rtl/mdaq_ret_land.sv",
    "rtl/mdaq_ldq.sv",
    "rtl/mdaq_align.sv",
    "rtl/mdaq_st_align.sv",
    "rtl/mdaq_stq.sv",
    "rtl/mdaq_lane_ctl.sv",
    "rtl/mdaq_lane.sv",
    "rtl/mdaq_rst.sv",
    "rtl/mdaq_cdc.sv",
    "rtl/mdaq_ahb_regs.sv",
    "rtl/mdaq_counters.sv",
    "rtl/mdaq_cmd_in.sv",
    "rtl/mdaq_range_check.sv",
    "rtl/mdaq_issue.sv",
    "rtl/mdaq_req_out.sv",
    "rtl/mdaq_rcrd.sv",
    "rtl/mdaq_pipe.sv",
    "rtl/mdaq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "clk_fab", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mdaq_tb",
    "files": ["tb/mdaq_ref_pkg.sv", "tb/mdaq_tb_cmd.sv", "tb/mdaq_tb_mem.sv", "tb/mdaq_tb_exe.sv", "tb/mdaq_tb_ahb.sv",
              "tb/mdaq_tb.sv"],
    "timescale": "1ns/1ps",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=partial", "+test=vload256", "+test=hazard",
                 "+test=random +seed=1", "+test=random +seed=2", "+test=reset_core", "+test=reset_fab",
                 "+test=reset_both", "+test=ahb", "+test=credit"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mdaq_ref_pkg.sv",
  "macros": ["fakeregfile_128x64", "mdaq_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.tcl", "sdc": ["constraints/mdaq_top/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
