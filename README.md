# Madagascar-DAQ

Madagascar-DAQ is the decoupled access-execute queue unit of a long-vector processor. It takes vector load and store commands, checks each against the older ones in flight, issues memory requests, lands the returned rows out of order and hands the elements to execution in order, and drains the store rows to memory. It is built in ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C): eight hardened `mdaq_lane` partitions, each with six fakeregfile_128x64 macros, under the `mdaq_top` strip (48 macros; 193,299 logic cells of both levels, 20,852 a lane and 26,483 in the top's own logic).

![mdaq_top after routing](doc/images/mdaq_top_routed.png)

The specification, floorplan and clocking are in `doc/plan.rst`, the ports, protocols and registers in `doc/interface.rst`, the datasheet for chip integration in `doc/integration.rst`, the protocol models in `doc/models.rst`, and the review table, with every finding and the run that covers it, in `doc/design_review.rst`.

## Release 1.1

Release 1.1 is commit bbac704, built and judged on 2026-12-25 from 05:53 to 07:17 UTC by one `make signoff THREADS=8` on a clean checkout with an empty `build/` (both levels rebuilt from RTL to GDS with their ECO stages, the whole `signoff run` at each level, then every script of the project). Verdicts: **`mdaq_lane` SIGNOFF PASS** (28 checks passed, 6 not applicable) and **`mdaq_top` SIGNOFF PASS** (29 checks passed, 5 not applicable); `make signoff` passed all of its 20 steps. With the release bars (`make signoff-release` on the same build: no open item, every recorded figure within 2%), both levels again gave SIGNOFF PASS (lane 29 checks, top 30). Every figure in the table below comes from that run unless its row names another. Excerpts of both sign-off runs are in `runs/mdaq_lane.signoff.txt` and `runs/mdaq_top.signoff.txt`, the run's record in `runs/release_1_1.rst` (release 1.0, whose clock-slew step failed, in `runs/release_1_0.rst`).

## Targets and results

Sign-off is the machine's `signoff` command (signoff 1.6d); the other figures come from the project's own scripts (`make signoff` runs them all; `mk/measure.mk`, `mk/verif.mk`, `mk/handoff.mk`) and benches. "R1.1" is the release run above, on commit bbac704.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, `mdaq_lane` | SIGNOFF PASS | **SIGNOFF PASS** | R1.1 (`signoff run signoff/mdaq_lane.toml --record`), bbac704 |
| sign-off, `mdaq_top` | SIGNOFF PASS | **SIGNOFF PASS** (levels and goals included) | R1.1 (`signoff run signoff/mdaq_top.toml --record`), bbac704 |
| lane setup (SS) / hold (FF), func | >= 0 ps | +41.6 ps / +9.3 ps | R1.1, bbac704 |
| top setup (SS) / hold (FF), func | >= 0 ps | +5.2 ps / +5.7 ps (52,300 timed ends) | R1.1, bbac704 |
| scan shift (10 ns), setup (SS) | >= 0 | lane +4.52 ns, top +4.44 ns | R1.1, bbac704 |
| flat timing across the hierarchy, SS and FF, func and shift | >= 0 ps, every end that sign-off times timed | MET: func setup +5.2 ps (SS), hold +5.7 ps (FF); shift hold +24.1 ps (SS), +5.7 ps (FF); equal to the top's own sign-off in both modes | R1.1 (`make measure-flat`), bbac704 |
| clock slew at clock pins, TT (sign-off) | <= 60 ps | lane 33.0 ps, top 32.1 ps | R1.1, bbac704 |
| clock slew at every pin of the clock network, every corner and mode (own script) | <= 60 ps (lane: its SDC's limit; top: the project's choice, its SDC sets none) | lane 48.4 ps, top 58.0 ps (both at SS); no pin over | R1.1 (`make measure-clock-slew`), bbac704 |
| static IR drop, each level | lane <= 0.4%, top <= 2.0% | lane 0.268%, top 0.561% (from the 52 bumps as built); an estimate with 1.8 mW a macro | R1.1, bbac704 |
| static IR at 1.25 x full load, levels summed, each rail | <= 3% | VDD 1.126%, VSS 1.108%; an estimate with 1.8 mW a macro | R1.1 (`make measure-ir`), bbac704 |
| idle / partial standard-cell power against full load | <= 15% / <= 35% | lane 1.45% / 12.80%; top's own cells 8.20% / 23.95% (2.468 / 7.204 / 30.09 mW at TT); whole design 2.54% / 14.60% (4.738 / 27.19 / 186.3 mW) | R1.1 (`make bench-vcd-gl measure-power`), bbac704 |
| macro enables | none in idle; only the active stream's in partial | met at both levels: no macro enabled in idle; in partial only LDQ0's macros (16 of 48 at the top, in 35.23% of macro-cycles) | R1.1 (`make bench-vcd measure-mem`), bbac704 |
| flops behind clock gates | >= 92% each level | lane 99.63% (7,468 of 7,496), top 97.55% (8,947 of 9,172) | R1.1 (`make measure-gating`), bbac704 |
| SLVT share of cells | <= 28% each level | lane 7.40%, top 5.64% | R1.1 (`make measure-vt`), bbac704 |
| lane utilization at placement | 63% | 61.95% | R1.1 (`make measure-util`), bbac704 |
| channels / south band | <= 12 um | 6.048 um / 10.800 um | R1.1 (`make measure-util`), bbac704 |
| outline (locked goals) | lane <= 10,100 um2, top <= 114,500 um2 | lane 10,024 um2 (70.848 x 141.480 um), top 114,143 um2 | R1.1, bbac704 |
| `vload256_cycles` | <= 16 | 16 | R1.1 (bench of the top's sign-off), bbac704 |
| `ld_rate` | >= 2.0 | 2.000 at both levels | R1.1, bbac704 |
| `st_rate` | >= 1.0 | 1.000 | R1.1, bbac704 |
| return port to element at execution | <= 8 cycles | top 7, lane 6 | R1.1, bbac704 |
| load command to release decision | <= 4 cycles | 3 by construction (input register, decode, compare with the decision registered; `doc/plan.rst`); the range check's unit bench checks its decision cycle by cycle, no bench counts the cycles from the `cmd_` port | `tests/unit/run_top_units.sh`, bbac704 |
| line / branch coverage | >= 90% | lane 100% / 99.55%; top 100% / 99.42% | R1.1, bbac704 |
| mutants caught, all / control | >= 85% / >= 70% | lane 100% / 100%; top 100% / 90% (mutants 93 and 96 survive; `make formal-stq-eew` proves they change no output of the store queue but one register read only while not valid, `doc/design_review.rst` section 6) | R1.1, bbac704; proofs dd1dcec |
| scan chains | all flops on chains | lane 8 chains flushed, top 5 chains (9,162 flops) flushed; each fails with one link broken | R1.1 (`make lane-scan-flush top-scan-flush`), bbac704 |
| control outputs after each reset | never unknown | lane 4 of 4, top 7 of 7 checks passed | R1.1 (`make lane-xprop top-xprop`), bbac704 |
| protocol models | no error | range check 913,761 states; message model up to 6.9 million states, no error; ten broken-rule variants each fail | `make model`, `make model-check-bad`, cf85be5 |

## What is closed and what is open

Closed:
- Both levels are SIGNOFF PASS on one clean rebuild, and every step of `make signoff` passes in the same run (release 1.1).
- The top's clock network meets 60 ps of slew at every pin, corner and mode: the clock port drives one pin stage (`runs/top_clock_pin_stage.rst`).
- Flat timing times every end that the top's sign-off times, in both modes, and equals the top's own figures (`runs/timing_flat_shift.rst`; in release 1.0 it had timed only 1,124 of 151,545 ends in shift mode and printed MET).
- `ld_rate` reaches 2.0: load queues allocate up to 224 rows ahead of the lanes' releases, with return credits counted in allocation order (diagnosis `runs/ld_rate_diagnosis.rst`, change `runs/ld_rate_attempt_1.rst`, its review findings F1 to F4 in `doc/design_review.rst`).
- The top's ECO and final stages read their port budgets as sign-off does, from the register nearest the mean arrival of the extracted tree (`runs/timing_port_reference.rst`).

Open:
- The top closes timing with a few ps to spare (+5.2 ps setup, +5.7 ps hold). The return registers' window is narrow by construction: the timer gives an input delay's reference register no credit for the clock path it shares with the capturing register, so the 5% derates take about 10% of the clock latency at each corner (`runs/timing_return_registers.rst`).
- The lane's route and ECO stages still read their constraints before the parasitics (the top's stages no longer do); the lane closes with +41.6 ps and +9.3 ps at sign-off (`doc/design_review.rst`, section 8).
- Mutants 93 and 96 (`rtl/mdaq_stq.sv` line 212) survive in the top's draw. `make formal-stq-eew` proves that they change no output of the store queue except `sa_d_eew` while `sa_d_valid` is 0, under the assumption that no push comes while 16 descriptors are held (the RTL asserts it in simulation only); `make formal-st-align-eew`, which `make formal-stq-eew` runs first, proves that the store aligner never reads `d_eew` while `d_valid` is 0 (`tests/formal/st_align_eew.sby`, with two variants that must fail and do). The two proofs are joined by reading, not by one proof of the lane.
- Flat timing differs from the top's sign-off by up to 12.3 ps at ends whose paths start inside a partition (the partition's Liberty view against its cells); none is near a miss (`runs/timing_flat_reference.rst`, `runs/timing_flat_shift.rst`).
- The macro power (1.8 mW each at full access) is the requirements' estimate; the kit's macro has no power model, and every power and IR figure that includes macros is an estimate.
- The review table lists the other open findings (`doc/design_review.rst`, sections 7 and 8).

## Tools

The project needs the machine's `signoff` command (the sign-off; nothing in this repository re-implements its checks), synthesis, the router, the simulator and the equivalence checker named in `tools/README.rst` (with their versions and the step each runs), OpenROAD, Verilator, rumur (`make model`) and SymbiYosys with z3 (`make formal-stq-eew`). Everything that names those four tools stands in `tools/`. `.ci/run` installs the Debian packages that the scripts use and fails when a tool is missing.

## Commands

- Test command: `make test` — the unit benches and script tests, both system benches, and `signoff run ... --only design,bench` at both levels, two parts at a time.
- CI (`.ci/run`): `make ci-flows`, then `make ci-checks` beside `make test`. `make ci-flows` takes both levels through detailed routing (the lane, then the top on the lane's views) and checks the router's reports, the bump map and the floorplan and scan targets (`scripts/check_targets.py`); `make ci-checks` runs `signoff run --early` on each placed layout and `signoff run --only lock,design,bench,mutants,coverage,equiv,rtl,macros,grid,routing,slack` on each final layout (the lane's also `constrained,exceptions`), in two groups side by side. `make ci` runs both parts. Measured: `.ci/run` from a fresh clone of e4f657e with an empty HOME passed in 1,322 s, about 22 minutes, within the 30 minutes aimed at (`make ci-flows` 423 s; then `make ci-checks` 897 s, its top `--only` run 895 s on 6 cores, with `make test` beside it, 293 s: 283 unit checks, lane 5 and top 12 bench runs, design and bench groups at both levels). An earlier run on cec6063 took 1,264 s.
- `make signoff`: from an empty `build/`, both levels rebuilt to GDS, the whole sign-off at each level (`--record`), and every measurement and check script, in parts side by side, with a summary in `build/signoff/summary.txt`; it fails where any step fails or cannot run. `make signoff-release` then runs sign-off at each level with the release bars (no open item, figures within 2% of `runs/signoff.csv`).
- `make views`: the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode, the top's bump map) under `build/handoff/`; `doc/integration.rst` lists them.
- `make lane`, `make top`: each level from RTL to its routed layout and views. Stages restart from the one whose inputs' content changed (hashes under `build/*/stamps`).
- `make model`: the protocol models; `make formal-stq-eew`: the store queue's proofs (about 11 minutes). Neither is part of CI.
- `build/` may be a link to a folder under `/var/cache`; everything under it is rebuilt from the committed files.
