# Madagascar-DAQ

Madagascar-DAQ is the decoupled access-execute queue unit of a long-vector processor. It takes vector load and store commands, checks each against the older ones in flight, issues memory requests, lands the returned rows out of order and hands the elements to execution in order, and drains the store rows to memory. It is built in ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C): eight hardened `mdaq_lane` partitions, each with six fakeregfile_128x64 macros, under the `mdaq_top` strip (48 macros; 192,883 logic cells of both levels by sign-off's count of the synthesized netlists, 20,800 a lane and 26,483 in the top's own logic).

![mdaq_top of release 1.3 after routing and ECO 2](doc/images/mdaq_top_eco2_routed.png)

The specification, floorplan and clocking are in `doc/plan.rst`, the ports, protocols and registers in `doc/interface.rst`, the datasheet for chip integration in `doc/integration.rst`, the protocol models in `doc/models.rst`, and the review table, with every finding and the run that covers it, in `doc/design_review.rst`.

## Release 1.3

Release 1.3 is release 1.2 with a functional ECO of the top made on its routed database (ECO 2): the command pipeline no longer waits behind a held decision, so every command taken on `cmd_` has its release decision (the set of range-table entries it overlaps) registered 3 cycles later, where release 1.2 measured up to 849 cycles behind a held command. C0 to C2 never stall; each decision goes from a decision register into an in-order queue of five, and `cmd_ready` falls ahead of time so that every command that can still be taken has a place there and in the range table (`doc/plan.rst` section 3.3; `doc/interface.rst` sections 3, 4 and 9; `doc/integration.rst` says what changed at the ports). The change and its tests are patches in `eco/eco2/` that make applies after `eco/eco1/`; `rtl/`, `tb/` and `eco/eco1/` stay as released, and make rebuilds release 1.2 unchanged from them (`make release-1.2-check`). The ECO stage (`flow/top/eco2.tcl`, `eco2_fix.tcl`, planned by `flow/top/eco2_plan.py`) adds the changed logic beside the command pipeline, removes what it replaces, and moves no cell of release 1.2's top; partitions, macros, pins, pin order, grid and bumps are unchanged, and the lane is release 1.2's. The record is `runs/eco2_decision_queue.rst` (the change, its revisions and the layout trials) and `runs/eco2_decision.rst` (the figure, its tests, the command rate); the review of the new pipeline is section 9 of `doc/design_review.rst`.

Release 1.3 is commit cb537c8. One `make signoff THREADS=8 TOP_ECO2_THREADS=8` on a clean checkout with an empty `build/` (2026-12-26, 01:14 to 02:43 UTC; `runs/release_1_3.rst`, run "R1.3" below) gave **SIGNOFF PASS** for `mdaq_lane_eco1` (28 checks passed) and **SIGNOFF PASS** for `mdaq_top_eco2` (29 checks passed, frozen, levels and goals among them), and **28 of 28 steps** passed, `make decision` and the clock-slew reading among them. `make signoff-release` on the same build (2026-12-26, 03:32 to 04:22 UTC; the release bars: no open item, figures within 2% of the run's record) gave SIGNOFF PASS for `mdaq_lane_eco1` (29 checks) and `mdaq_top_eco2` (30 checks, record 30 of 30 figures), and `make decision` passed 25 of 25; `make handoff-release` built the views of release 1.3 (11 a level) and kept the pin orders. An earlier release run, on commit 2c7d93b, gave both SIGNOFF PASS too but failed the project's own clock-slew reading of the top (23 pins over 60 ps at SS: 14 of ECO 2's 27 new clock gates on one leaf net, and its wires beside the clock trunk); commit cb537c8 spreads the new gates over the leaves with room, keeps the ECO's signal wires below the trunk's layers near it, and gives the trunk's long branch to the strip's tree a repeater with its delay made up (`runs/release_1_3.rst`; review section 11).

Release 1.2 is commit 5ee0ade (`runs/release_1_2.rst`: `mdaq_lane_eco1` and `mdaq_top_eco1` SIGNOFF PASS, `make signoff` 25 of 25 steps); that `make signoff` did not run `make decision`, whose figure missed the target on release 1.2 (849 cycles), so its 25 steps did not include the one script that failed.

## Targets and results

Sign-off is the machine's `signoff` command (signoff 1.6d); the other figures come from the project's own scripts (`make signoff` runs them all; `mk/measure.mk`, `mk/verif.mk`, `mk/handoff.mk`, `mk/equiv.mk`) and benches. "R1.3" is the release run above, on commit cb537c8; rows that name other runs say so.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, `mdaq_lane_eco1` | SIGNOFF PASS | **SIGNOFF PASS** (frozen and goals included) | R1.3 (`signoff run signoff/mdaq_lane_eco1.toml --record`), cb537c8 |
| sign-off, `mdaq_top_eco2` | SIGNOFF PASS | **SIGNOFF PASS** (frozen, levels and goals included) | R1.3 (`signoff run signoff/mdaq_top_eco2.toml --record`), cb537c8 |
| ECO figures against the start (frozen) | lane <= 40 added / 0 moved / <= 80 nets; top <= 5,600 added / <= 4,400 removed / 0 moved / <= 16,000 nets (goals) | lane 18 / 0 / 37 (release 1.2's ECO 1); top 4,864 added / 3,349 removed / 209 resized / 0 moved / 14,350 nets routed again; kept: ports, pins, pin order, outline | R1.3, cb537c8 |
| load command to release decision | <= 4 cycles | 3 cycles for every load in 12 bench runs (3,632 loads; stalled cycles counted); the watch two cycles late fails it (5 cycles); release 1.2's RTL fails it (849 cycles) | R1.3 (`make decision decision-fails decision-r12-fails`), cb537c8 |
| store release at the drain row | no count before its row is on `drn_` | fails on release 1.1's RTL (lane 3 of 5, top 9 of 12 runs, on the check alone); passes on release 1.2 (lane 5 of 5, top 12 of 12) | `make eco1-check-fails`, `make eco1-bench`, c8cc5b1 |
| equivalence of the ECO netlists (equivalence checker) | proved | lane: final netlist = patched RTL, 1,366 of 1,366 points; top: ECO 2's netlist = patched RTL, each partition a black box, in two steps; the job fails on a netlist with one gate changed | R1.3 (`make lane-eco1-equiv top-eco2-equiv`), cb537c8 |
| lane setup (SS) / hold (FF), func | >= 0 ps | +41.8 ps / +9.4 ps | R1.3, cb537c8 |
| top setup (SS) / hold (FF), func | >= 0 ps | +2.76 ps / +2.87 ps | R1.3, cb537c8 |
| scan shift (10 ns), setup (SS) | >= 0 | lane +4.52 ns, top +4.44 ns | R1.3, cb537c8 |
| flat timing across the hierarchy, SS and FF, func and shift | >= 0 ps, every end that sign-off times timed | MET: func setup +2.2 ps (SS; the top's own sign-off +2.8 ps), hold +2.9 ps (FF); shift setup +4.44 ns (SS), hold +19.2 ps (SS), +2.9 ps (FF) | R1.3 (`make measure-flat`), cb537c8 |
| clock slew at clock pins, TT (sign-off) | <= 60 ps | lane 33.0 ps, top 45.6 ps | R1.3, cb537c8 |
| clock slew at every pin of the clock network, every corner and mode (own script) | <= 60 ps (lane: its SDC's limit; top: the project's choice, its SDC sets none) | lane 48.4 ps, top 59.63 ps (both at SS; the top's at a trunk buffer of the partitions' half, `clk_core_trunk_n2_82/A`); no pin over | R1.3 (`make measure-clock-slew`), cb537c8 |
| static IR drop, each level | lane <= 0.4%, top <= 2.0% | lane 0.268%, top 0.566%; an estimate with 1.8 mW a macro | R1.3, cb537c8 |
| static IR at 1.25 x full load, levels summed, each rail | <= 3% | VDD 1.128%, VSS 1.115%; an estimate with 1.8 mW a macro | R1.3 (`make measure-ir`), cb537c8 |
| idle / partial standard-cell power against full load | <= 15% / <= 35% | lane 1.53% / 12.86%; top's own cells 8.03% / 24.89% (2.47 / 7.658 / 30.77 mW at TT); whole design 2.60% / 14.83% (4.858 / 27.76 / 187.1 mW) | R1.3 (`make bench-vcd-gl measure-power`), cb537c8 |
| macro enables | none in idle; only the active stream's in partial | met at both levels: no macro enabled in idle; in partial only LDQ0's macros (16 of 48 at the top, in 35.23% of macro-cycles) | R1.3 (`make bench-vcd measure-mem`), cb537c8 |
| flops behind clock gates | >= 92% each level | lane 99.53% (7,468 of 7,503), top 97.66% (9,362 of 9,586) | R1.3 (`make measure-gating`), cb537c8 |
| SLVT share of cells | <= 28% each level | lane 7.39%, top 6.10% | R1.3 (`make measure-vt`), cb537c8 |
| lane utilization at placement | 63% | 61.95% (the ECOs do not place again) | R1.3 (`make measure-util`), cb537c8 |
| channels / south band | <= 12 um | 6.048 um / 10.800 um | R1.3 (`make measure-util`), cb537c8 |
| outline (locked goals) | lane <= 10,100 um2, top <= 114,500 um2 | lane 10,024 um2 (70.848 x 141.480 um), top 114,143 um2 (unchanged by the ECOs) | R1.2, 5ee0ade; R1.3 sign-off's `frozen` check keeps it |
| `vload256_cycles` | <= 16 | 16 | R1.3 (bench of the top's sign-off), cb537c8 |
| `ld_rate` | >= 2.0 | 2.000 at both levels | R1.3, cb537c8 |
| `st_rate` | >= 1.0 | 1.000 | R1.3, cb537c8 |
| return port to element at execution | <= 8 cycles | top 7, lane 6 | R1.3, cb537c8 |
| line / branch coverage | >= 90% | lane 100% / 99.55%; top 100% / 99.44% | R1.3, cb537c8 |
| mutants caught, all / control | >= 85% / >= 70% | lane 100% / 100%; top 100% / 90% (mutants 93 and 97, `mdaq_stq.sv` line 212 in two lanes, survive; `make formal-stq-eew` proves they change no output of the store queue but one register read only while not valid, and that the store aligner never reads that register while not valid; `doc/design_review.rst` section 6) | R1.3, cb537c8 |
| scan chains | all flops on chains | lane 8 chains (7,503 flops) flushed, top 5 chains (9,576 flops) flushed; each fails with one link broken | R1.3 (`make lane-scan-flush top-scan-flush`), cb537c8 |
| control outputs after each reset | never unknown | passed at both levels; each fails on its broken variant | R1.3 (`make lane-xprop top-xprop`), cb537c8 |
| protocol models | no error | range check of release 1.3 (decision queue and its stalls): order, ownership and deadlock held, 12 broken-rule variants each fail; message model up to 6.9 million states, no error, eleven broken-rule variants each fail | `make model`, `make model-check-bad`: range check 21434bc, message model c8cc5b1 |

## What is closed and what is open

Closed:
- Release 1.3 is signed off: one clean `make signoff` gave SIGNOFF PASS for both configurations and passed all 28 steps, the project's clock-slew reading of every pin of the clock network at every corner and mode among them (R1.3).
- The clock-slew miss of the first release run of 1.3 (review row T1) and the ECO stage's recipe that went on after a failed edit session (row T2; seen to fail with a stand-in router, `runs/release_1_3.rst`).
- Load command to release decision: 3 cycles for every command from release 1.3, under every back-pressure of the benches (a held command, a full range table, `mdaq_issue` without room, a reset of either domain, `cmd_enable` falling); release 1.2's RTL still fails the same check (849 cycles) and the figure fails with a watch two cycles late (`runs/eco2_decision.rst`; review rows P14 and S1, section 9).
- ECO 2 is made in place on release 1.2's routed top: no cell of it that stays has moved, partitions, macros, pins, pin order, grid and bumps are unchanged, and the equivalence checker proves the ECO's netlist equal to the patched RTL and finds a one-gate change (`runs/eco2_decision_queue.rst`).
- An outside reading of the new pipeline (plan and interface only) found no broken requirement; its 12 findings and what was done with each are in `doc/design_review.rst` section 9.
- Every file that release 1.3 adds or changes opens with a one-line banner (review row S2).
- From earlier releases: the lane's store release at the drain row (release 1.2, review row M3); the flow's and sign-off's readings of the top's outputs (review row P7).

Open:
- Release 1.3's pipeline (review section 9): `cmd_ready` falls with 28 or more range-table entries in use although the table is not full, since it counts two-cycles-old free entries against every command in flight (Q3; no bench run measures the command rate there); the assertions on mask owners (Q5) and on the sequence-number bound (Q6) are not written, and `a_push_room` and `a_insert_free` are held by the bench runs and the model, not by a proof with free inputs (Q1); one hand-made mutant (a held command released one cycle late) survives with the assertions off, since the interface states no cycle for that release.
- The ECO reaches its timing with thin margins at the top (setup +2.76 ps at SS, hold +2.87 ps at FF, R1.3), partly by 209 cells of release 1.2's top swapped to their SLVT twin of the same footprint; the stage's own SLVT window aimed at 4 ps and stopped at 1.5 ps (paths from `exl0_ready` ports to two partitions); the ECO's goals on the frozen figures were set again after the first revision of the change missed them (`signoff/mdaq_top_eco2.toml`).
- The top's clock network keeps 0.37 ps of its 60 ps at SS (59.63 ps at `clk_core_trunk_n2_82/A`, R1.3): the detailed router moved a net of the start that the ECO does not touch beside that trunk net, which the ECO's corridor rule does not reach (review row T4). The stage's pass that moves new inputs onto copies of their nets behind the start's buffers does not skip clock nets; no clock buffer comes before it in this release (row T3).
- In a release run's clean checkout sign-off's `lock` check finds no locked copy of the specification's files beside it and says so (not applicable).
- The lane's frozen route and ECO stages read their constraints before the parasitics (review row P12); the 7 flops that ECO 1 added to the lane run on the free-running clock (lane idle share 1.53%); the lane does not change in this release.
- The store release check runs in sign-off's bench of the lane only; the top's check runs in a build of its own (`make eco1-bench`).
- The top's equivalence proof is in two steps, without glitch or crossing checks; the ECO lane's proof depends in practice on its new registers' synthesis names (`tools/README.rst`).
- Mutants 93 and 97 of the top's draw in R1.3 (`rtl/mdaq_stq.sv` line 212, in two lanes) survive; the store queue's and the aligner's proofs are joined by reading.
- Flat timing differs from the top's sign-off by up to 12.3 ps at ends whose paths start inside a partition (`runs/timing_flat_reference.rst`).
- The top started detailed routing with 84 edges over the adjusted capacity at global route in release 1.1 (none over the real tracks); ECO 2 routes incrementally on that layout (`runs/top_grt_overflow.rst`).
- The macro power (1.8 mW each at full access) is the requirements' estimate; every power and IR figure that includes macros is an estimate.
- The review table lists the other open findings (`doc/design_review.rst`, sections 7 to 11).

## Tools

The project needs the machine's `signoff` command (the sign-off; nothing in this repository re-implements its checks), synthesis, the router, the simulator and the equivalence checker named in `tools/README.rst` (with their versions and the step each runs), OpenROAD, Verilator, rumur (`make model`) and SymbiYosys with z3 (`make formal-stq-eew`). Everything that names those four tools stands in `tools/`. `.ci/run` installs the Debian packages that the scripts use and fails when a tool is missing.

## Commands

- Test command: `make test` — the unit benches and script tests, both system benches (release sources), `signoff run ... --only design,bench` on every configuration (release 1.1, both of release 1.2, and `mdaq_top_eco2`), and both benches on release 1.2's sources with the store release check (`make eco1-bench`), two parts at a time; it passed in 372 s inside the CI run of 36631fb.
- CI (`.ci/run`): `make ci-flows`, then `make ci-checks` beside `make test`. `make ci-flows` takes both levels through detailed routing at release 1.1, then ECO 1 (`lane-eco1-views`, `top-eco1`) and ECO 2 (`top-eco2`), and checks the router's reports, the bump map and the floorplan and scan targets (`scripts/check_targets.py`) on the newest layouts; `make ci-checks` runs `signoff run --early` on each placed layout of release 1.1, `signoff run --only lock,design,bench,mutants,coverage,equiv,rtl,frozen,macros,grid,routing,slack` on `mdaq_lane_eco1` (also `constrained,exceptions`) and `mdaq_top_eco2`, the equivalence checker on the lane's ECO netlist and on ECO 2's top, `make decision decision-fails` and `make eco1-check-fails`, in two groups side by side. Measured: `.ci/run` from a fresh clone of 36631fb (release 1.3's files, with its record) with an empty HOME passed in 1,656 s, about 28 minutes, within the 30 minutes aimed at (`make ci-flows` 758 s, 8 of 8 steps, ECO 2's flow 284 s; then `make ci-checks` 898 s, 8 of 8 steps, its top `--only` run 896 s on 6 cores, beside `make test` 372 s); `build/` held 12.1 GB at the end. A run from a fresh clone of cb537c8 beside that commit's release run failed: the top's `--only` group lost its router to the machine's out-of-memory killer (both runs together needed more than its 47 GB); every other step passed. `.ci/run` stops before any step when less than 15 GB is free for `build/`.
- `make signoff`: from an empty `build/`, both levels rebuilt to GDS at release 1.1 and checked against its DEFs, ECO 1 and a check of release 1.2's DEFs, ECO 2 of the top, the whole sign-off of `mdaq_lane_eco1` and then `mdaq_top_eco2` (`--record`), the equivalence checker on both ECO netlists (with the job seen to fail on a netlist with one gate changed), and every measurement and check script on release 1.3's layouts, `make decision` among them, in parts side by side, with a summary in `build/signoff/summary.txt`; it fails where any step fails or cannot run. `make signoff-release` then runs both configurations with the release bars (no open item, figures within 2% of `runs/signoff.csv`) and `make decision`; `make signoff-release-r12` and `-r11` do the same for the earlier releases' configurations.
- `make views`: the hand-off views of release 1.3 (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode, the top's bump map) under `build/handoff/`; `doc/integration.rst` lists them and says what changed for integration. `make handoff-release` adds the pin orders and the power, memory-enable and IR excerpts.
- `make lane`, `make top`: each level from RTL to its routed layout and views at release 1.1 (`make release-1.1-check`). `make lane-eco1 lane-eco1-views top-eco1 top-eco1-views`: release 1.2's stages (`mk/eco1.mk`; `make release-1.2-check`). `make top-eco2-synth top-eco2-plan top-eco2 top-eco2-views`: ECO 2 of the top (`mk/eco2.mk`). Stages restart from the one whose inputs' content changed (hashes under `build/*/stamps`).
- `make decision`: the command-to-decision figure of release 1.3 over 12 bench runs (limit 4 cycles); `make decision-fails` (a watch two cycles late must fail it), `make decision-r12-fails` (release 1.2's RTL must fail it), `make decision-mutants` (hand-made mutants of the new pipeline). `make eco1-bench`, `make eco1-check-fails`: the store release check of release 1.2. `make equiv`, `make top-eco2-equiv top-eco2-equiv-check-fails top-eco2-equiv-sees-change`: the equivalence checker, with the cases that must fail.
- `make model`: the protocol models (about 21 minutes); `make formal-stq-eew`: the store queue's and the store aligner's proofs (about 11 minutes). Neither is part of CI.
- `build/` may be a link to a folder under `/var/cache`; everything under it is rebuilt from the committed files.
