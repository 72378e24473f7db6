// The store release check in every lane of the top (doc/interface.rst,
// section 12; runs/eco1_store_release.rst, "Test"): mdaq_tb_sdq_rel, from
// eco/eco1/bench.patch, bound to each instance of mdaq_lane, where it reads
// only the partition's own ports. Sign-off's design check refuses a bench
// that binds into the design ("the bench reaches inside the design"), so
// this file is not in designs/mdaq_top_eco1.json: make eco1-bench and
// eco1-check-fails (mk/eco1_bench.mk) build the top's bench with it, as a
// build of their own.
// The check's ports carry the names of the partition's ports, so they
// connect by name.
bind mdaq_lane mdaq_tb_sdq_rel u_sdq_rel (.*);
