# Madagascar-DAQ

Madagascar-DAQ is the decoupled access-execute queue unit of a long-vector processor. It takes vector load and store commands, checks each against the older ones in flight, issues memory requests, lands the returned rows out of order and hands the elements to execution in order, and drains the store rows to memory. It is built in ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C): eight hardened `mdaq_lane` partitions, each with six fakeregfile_128x64 macros, under the `mdaq_top` strip (48 macros; 192,883 logic cells of both levels by sign-off's count of the synthesized netlists, 20,800 a lane and 26,483 in the top's own logic).

![mdaq_top after routing](doc/images/mdaq_top_routed.png)

The specification, floorplan and clocking are in `doc/plan.rst`, the ports, protocols and registers in `doc/interface.rst`, the datasheet for chip integration in `doc/integration.rst`, the protocol models in `doc/models.rst`, and the review table, with every finding and the run that covers it, in `doc/design_review.rst`.

## Release 1.3

Release 1.3 is release 1.2 with a functional ECO of the top made on its routed database (ECO 2): the command pipeline no longer waits behind a held decision, so every command taken on `cmd_` has its release decision (the set of range-table entries it overlaps) registered 3 cycles later, where release 1.2 measured up to 849 cycles behind a held command. C0 to C2 never stall; each decision goes from a decision register into an in-order queue of five, and `cmd_ready` falls ahead of time so that every command that can still be taken has a place there and in the range table (`doc/plan.rst` section 3.3; `doc/interface.rst` sections 3, 4 and 9; `doc/integration.rst` says what changed at the ports). The change and its tests are patches in `eco/eco2/` that make applies after `eco/eco1/`; `rtl/`, `tb/` and `eco/eco1/` stay as released, and make rebuilds release 1.2 unchanged from them (`make release-1.2-check`). The ECO stage (`flow/top/eco2.tcl`, `eco2_fix.tcl`, planned by `flow/top/eco2_plan.py`) adds the changed logic beside the command pipeline, removes what it replaces, and moves no cell of release 1.2's top; partitions, macros, pins, pin order, grid and bumps are unchanged, and the lane is release 1.2's. The record is `runs/eco2_decision_queue.rst` (the change, its revisions and the layout trials) and `runs/eco2_decision.rst` (the figure, its tests, the command rate); the review of the new pipeline is section 9 of `doc/design_review.rst`.

The release run of release 1.3 (`make signoff` from a clean checkout with an empty `build/`) had not ended when this text was written; until its record (`runs/release_1_3.rst`) gives its verdicts, the figures in the table below are release 1.2's, but for the rows that name release 1.3's runs. On the working tree of the release candidate the ECO top passed sign-off's `frozen`, `slack` (setup +3.0 ps at SS, hold +2.75 ps at FF) and `electrical` groups, and the equivalence checker proved its netlist equal to the patched RTL.

Release 1.2 is commit 5ee0ade (`runs/release_1_2.rst`: `mdaq_lane_eco1` and `mdaq_top_eco1` SIGNOFF PASS, `make signoff` 25 of 25 steps); that `make signoff` did not run `make decision`, whose figure missed the target on release 1.2 (849 cycles), so its 25 steps did not include the one script that failed.

## Targets and results

Sign-off is the machine's `signoff` command (signoff 1.6d); the other figures come from the project's own scripts (`make signoff` runs them all; `mk/measure.mk`, `mk/verif.mk`, `mk/handoff.mk`, `mk/equiv.mk`) and benches. "R1.2" is the release run above, on commit 5ee0ade.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, `mdaq_lane_eco1` | SIGNOFF PASS | **SIGNOFF PASS** (frozen and goals included) | R1.2 (`signoff run signoff/mdaq_lane_eco1.toml --record`), 5ee0ade |
| sign-off, `mdaq_top_eco1` | SIGNOFF PASS | **SIGNOFF PASS** (frozen, levels and goals included) | R1.2 (`signoff run signoff/mdaq_top_eco1.toml --record`), 5ee0ade |
| ECO: cells added / moved / nets routed again (frozen figures) | lane <= 40 / 0 / <= 80; top 0 / 0 / 0 (goals set before the run from the change's estimate) | lane 18 / 0 / 37; top 0 / 0 / 0; kept: lane ports, pins, pin order, outline, placement; top also its logic | R1.2, 5ee0ade |
| store release at the drain row (new check) | no count before its row is on `drn_` | fails on release 1.1's RTL (lane 3 of 5, top 9 of 12 runs, on the check alone); passes on release 1.2 (lane 5 of 5, top 12 of 12) | `make eco1-check-fails`, `make eco1-bench`, c8cc5b1 |
| equivalence of the ECO netlists (equivalence checker) | proved | lane: final netlist = patched RTL, 1,366 of 1,366 points; top: each partition a black box, proved in two steps | R1.2 (`make lane-eco1-equiv top-eco1-equiv`), 5ee0ade |
| lane setup (SS) / hold (FF), func | >= 0 ps | +41.8 ps / +9.4 ps (release 1.1: +41.6 / +9.3) | R1.2, 5ee0ade |
| top setup (SS) / hold (FF), func | >= 0 ps | +5.25 ps / +5.67 ps (52,300 timed ends; as release 1.1) | R1.2, 5ee0ade |
| scan shift (10 ns), setup (SS) | >= 0 | lane +4.52 ns, top +4.44 ns | R1.2, 5ee0ade |
| flat timing across the hierarchy, SS and FF, func and shift | >= 0 ps, every end that sign-off times timed | MET: func setup +5.2 ps (SS), hold +5.7 ps (FF); shift hold +24.1 ps (SS), +5.7 ps (FF); equal to the top's own sign-off in both modes | R1.2 (`make measure-flat`), 5ee0ade |
| clock slew at clock pins, TT (sign-off) | <= 60 ps | lane 33.0 ps, top 32.1 ps | R1.2, 5ee0ade |
| clock slew at every pin of the clock network, every corner and mode (own script) | <= 60 ps (lane: its SDC's limit; top: the project's choice, its SDC sets none) | lane 48.4 ps, top 58.0 ps (both at SS); no pin over | R1.2 (`make measure-clock-slew`), 5ee0ade |
| static IR drop, each level | lane <= 0.4%, top <= 2.0% | lane 0.268%, top 0.561%; an estimate with 1.8 mW a macro | R1.2, 5ee0ade |
| static IR at 1.25 x full load, levels summed, each rail | <= 3% | VDD 1.126%, VSS 1.109%; an estimate with 1.8 mW a macro | R1.2 (`make measure-ir`), 5ee0ade |
| idle / partial standard-cell power against full load | <= 15% / <= 35% | lane 1.53% / 12.86%; top's own cells 8.20% / 23.95% (2.468 / 7.204 / 30.08 mW at TT); whole design 2.60% / 14.65% (4.856 / 27.31 / 186.5 mW) | R1.2 (`make bench-vcd-gl measure-power`), 5ee0ade |
| macro enables | none in idle; only the active stream's in partial | met at both levels: no macro enabled in idle; in partial only LDQ0's macros (16 of 48 at the top, in 35.23% of macro-cycles) | R1.2 (`make bench-vcd measure-mem`), 5ee0ade |
| flops behind clock gates | >= 92% each level | lane 99.53% (7,468 of 7,503), top 97.55% (8,947 of 9,172) | R1.2 (`make measure-gating`), 5ee0ade |
| SLVT share of cells | <= 28% each level | lane 7.39%, top 5.64% | R1.2 (`make measure-vt`), 5ee0ade |
| lane utilization at placement | 63% | 61.95% (the ECO does not place again) | R1.2 (`make measure-util`), 5ee0ade |
| channels / south band | <= 12 um | 6.048 um / 10.800 um | R1.2 (`make measure-util`), 5ee0ade |
| outline (locked goals) | lane <= 10,100 um2, top <= 114,500 um2 | lane 10,024 um2 (70.848 x 141.480 um), top 114,143 um2 | R1.2, 5ee0ade |
| `vload256_cycles` | <= 16 | 16 | R1.2 (bench of the top's sign-off), 5ee0ade |
| `ld_rate` | >= 2.0 | 2.000 at both levels | R1.2, 5ee0ade |
| `st_rate` | >= 1.0 | 1.000 | R1.2, 5ee0ade |
| return port to element at execution | <= 8 cycles | top 7, lane 6 | R1.2, 5ee0ade |
| load command to release decision | <= 4 cycles | release 1.3: 3 cycles for every load in 12 bench runs (3,632 loads; stalls counted), the watch two cycles late fails it; release 1.2: up to 849 cycles behind a held command | `make decision decision-fails decision-r12-fails` on the release 1.3 candidate (working tree after a3dbb0f, 2026-12-25) |
| line / branch coverage | >= 90% | lane 100% / 99.55%; top 100% / 99.42% | R1.2, 5ee0ade |
| mutants caught, all / control | >= 85% / >= 70% | lane 100% / 100%; top 100% / 90% (mutants 93 and 96 survive; `make formal-stq-eew` proves they change no output of the store queue but one register read only while not valid, and that the store aligner never reads that register while not valid; `doc/design_review.rst` section 6) | R1.2, 5ee0ade |
| scan chains | all flops on chains | lane 8 chains (7,503 flops) flushed, top 5 chains (9,162 flops) flushed; each fails with one link broken | R1.2 (`make lane-scan-flush top-scan-flush`), 5ee0ade |
| control outputs after each reset | never unknown | lane 4 of 4, top 7 of 7 checks passed | R1.2 (`make lane-xprop top-xprop`), 5ee0ade |
| protocol models | no error | range check 913,761 states; message model up to 6.9 million states, no error, with the store release as built; eleven broken-rule variants each fail | `make model`, `make model-check-bad`, c8cc5b1 |

## What is closed and what is open

Closed:
- Both ECO configurations are SIGNOFF PASS on one clean rebuild, and every step of `make signoff` passes in the same run (release 1.2).
- The lane's store release follows interface section 12: the new check fails on release 1.1's RTL and passes on release 1.2's, and the order that memory relies on no longer rests on the latency of the top's release path (review row M3).
- The ECO is made in place: no cell of the release lane moves, the top's own netlist and DEF are release 1.1's byte for byte, and the equivalence checker proves both ECO netlists equal to the patched RTL.
- Findings on main at e7795aa: the top's late-stage report readers fail on a missing report (P8); the aligner's half of the mutant 93/96 argument is a committed proof; the scripted degradation test of the lane's ECO stage and the review redirect page are gone; `runs/runs.csv` has rows for releases 1.0 and 1.1; the top's global-route overflow is recorded (`runs/top_grt_overflow.rst`).
- The flow's final report and sign-off disagree at the top's outputs because their two timers read an output delay with a reference register on opposite sides of its clock window: sign-off's timer counts the outputs' budgets from about 34 ps (SS) more leniently than the mean clock arrival that sign-off's own help states, the flow's from about 34 ps more strictly; the outputs meet under the strict reading, worst setup +37.8 ps (`rcrd_cnt1[5]`) and hold +61.3 ps of the three read (`runs/top_output_reference.rst`, `make top-eco1-output-reference`; review row P7).

Open:
- Load command to release decision: 3 cycles while the range check's pipeline moves, but a command taken while an older command holds stage C2 waits for it, up to 849 cycles in the random runs; `make decision` fails and stays as a listed miss (`runs/cmd_decision.rst`). A fix changes the top's RTL (for example, `cmd_ready` low while C2 holds), which a later release would make as an ECO.
- In the release run's clean checkout, sign-off's `lock` check was not applicable (no locked copy of the specification's files beside it); it passed in the working checkout's runs on the same layouts.
- The top closes timing with a few ps to spare (+5.25 ps setup, +5.67 ps hold). The return registers' window is narrow by construction: the timer gives an input delay's reference register no credit for the clock path it shares with the capturing register, so the 5% derates take about 10% of the clock latency at each corner (`runs/timing_return_registers.rst`).
- The lane's frozen route and ECO stages read their constraints before the parasitics (the top's stages and the lane's ECO 1 stage do not); the lane closes with +41.8 ps and +9.4 ps at sign-off (review row P12).
- Sign-off refuses a frozen start equal to the final layout, and the ECO leaves the top's DEF unchanged: the top's start is release 1.1's DEF with a four-line comment before it (`signoff/mdaq_top_eco1.toml`).
- The store release check runs in sign-off's bench of the lane only; sign-off's bench of the top refuses the bind that carries it into the lanes, so the top's check runs in a build of its own (`make eco1-bench`).
- The top's equivalence proof is in two steps (one job from the RTL to the final netlist found no relation between the registers); the top's jobs do not check glitches or crossings, and the ECO lane's proof depends in practice on the new registers keeping their synthesis names (`tools/README.rst`).
- Mutants 93 and 96 (`rtl/mdaq_stq.sv` line 212) survive in the top's draw; the store queue's and the aligner's proofs are joined by reading, not by one proof of the lane.
- Flat timing differs from the top's sign-off by up to 12.3 ps at ends whose paths start inside a partition (the partition's Liberty view against its cells); none is near a miss (`runs/timing_flat_reference.rst`, `runs/timing_flat_shift.rst`).
- The top starts detailed routing with 84 edges over the adjusted capacity at global route (none over the real tracks); a fix waits for the next rebuild of the top (`runs/top_grt_overflow.rst`).
- The macro power (1.8 mW each at full access) is the requirements' estimate; the kit's macro has no power model, and every power and IR figure that includes macros is an estimate.
- The review table lists the other open findings (`doc/design_review.rst`, sections 7 and 8).

## Tools

The project needs the machine's `signoff` command (the sign-off; nothing in this repository re-implements its checks), synthesis, the router, the simulator and the equivalence checker named in `tools/README.rst` (with their versions and the step each runs), OpenROAD, Verilator, rumur (`make model`) and SymbiYosys with z3 (`make formal-stq-eew`). Everything that names those four tools stands in `tools/`. `.ci/run` installs the Debian packages that the scripts use and fails when a tool is missing.

## Commands

- Test command: `make test` — the unit benches and script tests, both system benches (release sources), `signoff run ... --only design,bench` on every configuration (release 1.1, both of release 1.2, and `mdaq_top_eco2`), and both benches on release 1.2's sources with the store release check (`make eco1-bench`), two parts at a time.
- CI (`.ci/run`): `make ci-flows`, then `make ci-checks` beside `make test`. `make ci-flows` takes both levels through detailed routing at release 1.1, then ECO 1 (`lane-eco1-views`, `top-eco1`) and ECO 2 (`top-eco2`), and checks the router's reports, the bump map and the floorplan and scan targets (`scripts/check_targets.py`) on the newest layouts; `make ci-checks` runs `signoff run --early` on each placed layout of release 1.1, `signoff run --only lock,design,bench,mutants,coverage,equiv,rtl,frozen,macros,grid,routing,slack` on `mdaq_lane_eco1` (also `constrained,exceptions`) and `mdaq_top_eco2`, the equivalence checker on the lane's ECO netlist and on ECO 2's top, `make decision decision-fails` and `make eco1-check-fails`, in two groups side by side. `.ci/run` stops before any step when less than 15 GB is free for `build/`.
- `make signoff`: from an empty `build/`, both levels rebuilt to GDS at release 1.1 and checked against its DEFs, ECO 1 and a check of release 1.2's DEFs, ECO 2 of the top, the whole sign-off of `mdaq_lane_eco1` and then `mdaq_top_eco2` (`--record`), the equivalence checker on both ECO netlists (with the job seen to fail on a netlist with one gate changed), and every measurement and check script on release 1.3's layouts, `make decision` among them, in parts side by side, with a summary in `build/signoff/summary.txt`; it fails where any step fails or cannot run. `make signoff-release` then runs both configurations with the release bars (no open item, figures within 2% of `runs/signoff.csv`) and `make decision`; `make signoff-release-r12` and `-r11` do the same for the earlier releases' configurations.
- `make views`: the hand-off views of release 1.3 (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode, the top's bump map) under `build/handoff/`; `doc/integration.rst` lists them and says what changed for integration. `make handoff-release` adds the pin orders and the power, memory-enable and IR excerpts.
- `make lane`, `make top`: each level from RTL to its routed layout and views at release 1.1 (`make release-1.1-check`). `make lane-eco1 lane-eco1-views top-eco1 top-eco1-views`: release 1.2's stages (`mk/eco1.mk`; `make release-1.2-check`). `make top-eco2-synth top-eco2-plan top-eco2 top-eco2-views`: ECO 2 of the top (`mk/eco2.mk`). Stages restart from the one whose inputs' content changed (hashes under `build/*/stamps`).
- `make decision`: the command-to-decision figure of release 1.3 over 12 bench runs (limit 4 cycles); `make decision-fails` (a watch two cycles late must fail it), `make decision-r12-fails` (release 1.2's RTL must fail it), `make decision-mutants` (hand-made mutants of the new pipeline). `make eco1-bench`, `make eco1-check-fails`: the store release check of release 1.2. `make equiv`, `make top-eco2-equiv top-eco2-equiv-check-fails top-eco2-equiv-sees-change`: the equivalence checker, with the cases that must fail.
- `make model`: the protocol models (about 21 minutes); `make formal-stq-eew`: the store queue's and the store aligner's proofs (about 11 minutes). Neither is part of CI.
- `build/` may be a link to a folder under `/var/cache`; everything under it is rebuilt from the committed files.
