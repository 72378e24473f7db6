# Tests of scripts/mem_enables.py on the VCDs of tests/cases/mem.
M=tests/cases/mem
check mem.idle_met 0 '^idle: 0 macros enabled' -- python3 scripts/mem_enables.py $M/idle.vcd --run idle --expect 12
check mem.idle_enabled 1 'enabled: mdaq_tb\.dut\.g_lane\[1\]\.u_lane\.u_stq\.u_sram\.u_hi \(1 cycles' -- python3 scripts/mem_enables.py $M/idle_bad.vcd --run idle
check mem.idle_unknown 1 'u_ldq1\.u_sram\.u_lo \(0 cycles, 10 unknown\)' -- python3 scripts/mem_enables.py $M/idle_x.vcd --run idle
check mem.partial_met 0 '^partial: active queues ldq0: 16 enabled macro-cycles; 0 macros' -- python3 scripts/mem_enables.py $M/partial.vcd --run partial
check mem.partial_other_queue 1 'enabled: mdaq_tb\.dut\.g_lane\[0\]\.u_lane\.u_ldq1\.u_sram\.u_lo \(1 cycles' -- python3 scripts/mem_enables.py $M/partial_bad.vcd --run partial
check mem.partial_wrong_stream 1 'RESULT mem_enables_partial: NOT MET' -- python3 scripts/mem_enables.py $M/partial_bad.vcd --run partial --active ldq1
check mem.partial_without_load 2 'CANNOT MEASURE: no macro of the active queues' -- python3 scripts/mem_enables.py $M/idle.vcd --run partial
check mem.full_counts 0 'g_lane\[0\]\.u_lane\.u_ldq0\.u_sram\.u_lo +ldq0 +7 +4 +7 +0' -- python3 scripts/mem_enables.py $M/full.vcd --run full
check mem.full_missing 1 'never enabled: mdaq_tb\.dut\.g_lane\[1\]\.u_lane\.u_stq\.u_sram\.u_hi' -- python3 scripts/mem_enables.py $M/full_missing.vcd --run full
check mem.gate_level_scopes 0 'mdaq_tb\.dut\.u_ldq0\.u_sram\.u_lo +ldq0 +4 +4 +4 +0' -- python3 scripts/mem_enables.py $M/flat.vcd --run partial --expect 6
check mem.sampled_before_edge 1 'g_lane\[0\]\.u_lane\.u_ldq0\.u_sram\.u_lo +ldq0 +1 +0 +1 +0' -- python3 scripts/mem_enables.py $M/edge.vcd --run full --expect 12
check mem.start_time 0 'queue ldq0: 4 macros, 8 enabled macro-cycles' -- python3 scripts/mem_enables.py $M/partial.vcd --run partial --start 4ns
check mem.clock_by_name 0 'clock mdaq_tb\.dut\.clk_core' -- python3 scripts/mem_enables.py $M/idle.vcd --run idle --clock dut.clk_core
check mem.expect_mismatch 2 'CANNOT MEASURE: .*12 macros found, 48 expected' -- python3 scripts/mem_enables.py $M/idle.vcd --run idle --expect 48
check mem.no_clock 2 'CANNOT MEASURE: no 1-bit signal clk_fab' -- python3 scripts/mem_enables.py $M/idle.vcd --run idle --clock clk_fab
check mem.no_macros 2 'CANNOT MEASURE: .*no scope holds both ren_in and wen_in' -- python3 scripts/mem_enables.py tests/cases/power/busy.vcd --run idle
check mem.missing 2 'CANNOT MEASURE: missing file' -- python3 scripts/mem_enables.py $M/nothere.vcd --run idle
