# Madagascar-DAQ

Madagascar-DAQ is the decoupled access-execute queue unit of a long-vector processor. It takes vector load and store commands, checks them against the older ones in flight, issues memory requests, lands the returned rows and hands the elements to execution, and drains the store rows to memory. It is built in ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C): eight hardened `mdaq_lane` partitions, each with six fakeregfile_128x64 macros, under the `mdaq_top` strip (48 macros, 193,022 logic cells of both levels at synthesis).

![mdaq_top after routing](doc/images/mdaq_top_routed.png)

The specification, floorplan and clocking are in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the notes for chip integration in `doc/integration.rst`, and the review tables in `doc/review.rst` and `doc/design_review.rst`.

## Targets and results

Every figure names the run that gave it and the commit of the files it ran on. Sign-off is the machine's `signoff` command (signoff 1.6d); the other figures come from the project's own scripts (`make measure-*`, `mk/measure.mk`) and benches.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, `mdaq_lane` | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks passed (6 not applicable) | `signoff run signoff/mdaq_lane.toml --record`, 2026-12-24 17:04, fdd5dad |
| sign-off, `mdaq_top` | SIGNOFF PASS | **SIGNOFF OPEN**: 28 checks passed; open: goals (`ld_rate`, on the pending list); 5 not applicable | `signoff run signoff/mdaq_top.toml --record`, 2026-12-24 20:40, 4fe2919 |
| lane setup / hold, func | >= 0 ps | +43.8 ps (SS) / +9.5 ps (FF) | lane sign-off above |
| top setup / hold, func | >= 0 ps | +2.7 ps (SS) / +1.6 ps (FF), 52,248 timed ends | top sign-off above |
| scan shift (10 ns), setup | >= 0 | lane +4.53 ns, top +4.34 ns | sign-off runs above |
| clock slew at clock pins, TT | <= 60 ps | lane 34.4 ps, top 32.9 ps | sign-off runs above |
| static IR drop, each level | lane <= 0.4% | lane 0.242% (VSS), top 0.633% (VDD, limit 2%), estimate with 1.8 mW a macro | sign-off runs above |
| static IR at 1.25 x full load, levels summed | <= 3% | 1.178% VDD, 1.147% VSS (lane 0.300% + top 0.879%), an estimate with 1.8 mW a macro | `make measure-ir`, 4fe2919 |
| flat timing across the hierarchy | >= 0 ps | not signed: SS func setup +16.3 ps, hold +15.7 ps; **FF func hold -6.4 ps on 1,030 ends** (shift: -2.4 ps on 4); the script reports CANNOT MEASURE, since 236 drivers have no parasitics (outputs left open, such as 8 HB1xp67 cells a lane with no output net) | `make measure-flat`, 4fe2919 |
| idle / partial standard-cell power, lane | <= 15% / <= 35% of full load | 1.46% / 13.01% (0.281 / 2.501 / 19.22 mW at TT) | `make bench-vcd-gl measure-power`, d9a2594 |
| idle / partial standard-cell power, top and whole design | <= 15% / <= 35% | top's own cells 9.24% / 26.43% (2.664 / 7.622 / 28.84 mW); whole design 2.69% / 15.13% (4.915 / 27.63 / 182.6 mW) | `make bench-vcd-gl-top measure-power`, 4fe2919 |
| macro enables | none in idle; only the active stream's in partial | met at both levels: 0 of 48 in idle; only LDQ0's 16 macros in partial | `make bench-vcd measure-mem`, RTL of 19a7743 |
| flops behind clock gates | >= 92% each level | lane 99.63%, top 97.54% | `make measure-gating` on the final netlists, 4fe2919 |
| SLVT share of cells | <= 28% each level | lane 5.33%, top 6.81% | `make measure-vt`, 4fe2919 |
| lane utilization at placement | 63% | 62.04% | `make measure-util`, 4fe2919 |
| channels / south band | <= 12 um | 6.048 um / 10.800 um | `make measure-util`, 4fe2919 |
| `vload256_cycles` | <= 16 | 16 | `tests/run_bench.sh top`, 7cfebcd |
| `ld_rate` | >= 2.0 | **1.982** (open, see below) | `tests/run_bench.sh top`, 7cfebcd |
| `st_rate` | >= 1.0 | 1.000 | `tests/run_bench.sh top`, 7cfebcd |
| return port to element at execution | <= 8 cycles | 7 | `tests/run_bench.sh top` (`ret_to_exl_max_cycles`), 7cfebcd |
| line / branch coverage | >= 90% | lane 100% / 99.55%; top 100% / 99.41% | sign-off runs above |
| mutants caught, all / control | >= 85% / >= 70% | lane 100% / 100%; top 96.7% (29 of 30) / 85% (17 of 20) | sign-off runs above |

Cells at the first synthesis: 20,862 a lane and 26,213 in the top's own logic (`LANES` = 8; the decision and its figures are in `doc/plan.rst`, section 13).

## What is closed and what is open

Closed:
- `mdaq_lane`: SIGNOFF PASS, every check of the run, bench, coverage, mutants, gate-level simulation, equivalence, DRC and LVS included.
- `mdaq_top`: every check of the whole run passes (timing in both modes at every corner, clocks, IR, power, DRC, LVS, equivalence, RTL against netlist, gate-level simulation, coverage, mutants, crossings, levels); the verdict is OPEN only because of the `ld_rate` goal below.
- RTL freeze, declared at 7cfebcd (`doc/plan.rst`, section 14.1).
- The six cases of the second review of the plan (`doc/design_review.rst`) and the review findings in `doc/review.rst` that have their runs.

Open:
- `ld_rate` is 1.982 load beats per lane and cycle against the goal of 2.0 (pending row in `tb/pending`, with its reason): each stream's 128 rows do not cover memory's out-of-order latency of 20 to 100 cycles plus the DAQ's 12 cycles of the credit loop. The top's sign-off is therefore SIGNOFF OPEN at best, not PASS.
- Flat timing across the hierarchy (`make measure-flat`, both final netlists and SPEFs, 2026-12-24 21:20) misses hold at FF by up to 6.4 ps on 1,030 ends, which the top's own sign-off with the lane's Liberty view does not see (+1.6 ps). The five worst ends listed are the top's return registers (`g_ret[3]`, `g_ret[4]` data flops), whose inputs count from the port budgets' reference register; the flat session picks that register among the registers of both levels, so its reference differs from sign-off's. No end inside a lane is among the listed ones; the other ends have not been read. The same run counts 236 drivers without parasitics: cell outputs left open in the netlists (in each lane 8 HB1xp67 cells whose output drives no net, and unused outputs of adder cells), so the script's verdict is CANNOT MEASURE. The open HB1xp67 cells serve no function and are a listed defect of the lane's ECO output.
- The top closes timing with a few ps to spare (+2.7 ps setup, +1.6 ps hold); its ECO stage moves the checks at the return registers by offsets measured against sign-off's reading on this clock tree (`flow/top/late.tcl`), which a changed tree would need measured again.
- `duplicates` lists the Liberty-reading lines of `flow/top/views_model.tcl`, `views.tcl` and `final_corner.tcl` as repeats; they are not yet one procedure.
- The macro power in the lane's figure (11.17 mW of 28.98 mW) uses the requirements' estimate of 1.8 mW per macro at full access; there is no power model of the macro.
- The review table lists the findings whose evidence needs more runs (`doc/review.rst`).

## Tools

The project needs the machine's `signoff` command (the sign-off; nothing in this repository re-implements its checks), synthesis, the router, the simulator and the equivalence checker named in `tools/README.rst` (with their versions and the step each runs), OpenROAD and Verilator. Everything that names those four tools stands in `tools/`. `.ci/run` installs the Debian packages that the scripts use and fails when a tool is missing.

## Commands

- Test command (what CI runs): `make test` — the unit benches, both system benches, and `signoff run ... --only design,bench` at both levels.
- `make lane`, `make top`: each level from RTL to its routed layout, GDS and views. Stages restart from the one whose inputs changed (content hashes under `build/*/stamps`).
- `make signoff`: a whole sign-off run at each level, lane first.
- `make bench-vcd bench-vcd-gl measure`: the activity runs and the project's own measurements.
- `build/` may be a link to a folder under `/var/cache`; everything under it is rebuilt from the committed files.
