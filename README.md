# Madagascar-DAQ

Madagascar-DAQ is the decoupled access-execute queue unit of a long-vector processor. It takes vector load and store commands, checks each against the older ones in flight, issues memory requests, lands the returned rows out of order and hands the elements to execution in order, and drains the store rows to memory. It is built in ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C): eight hardened `mdaq_lane` partitions, each with six fakeregfile_128x64 macros, under the `mdaq_top` strip (48 macros; 193,299 logic cells of both levels, 20,852 a lane and 26,483 in the top's own logic).

![mdaq_top after routing](doc/images/mdaq_top_routed.png)

The specification, floorplan and clocking are in `doc/plan.rst`, the ports, protocols and registers in `doc/interface.rst`, the datasheet for chip integration in `doc/integration.rst`, the protocol models in `doc/models.rst`, and the review table, with every finding and the run that covers it, in `doc/design_review.rst`.

## Release 1.0

Release 1.0 is commit 454880b, built and judged on 2026-12-25 from 00:41 to 03:20 UTC by one `make signoff THREADS=8` on a clean checkout with an empty `build/` (both levels rebuilt from RTL to GDS with their ECO stages, the whole `signoff run` at each level, then every script of the project). Verdicts: **`mdaq_lane` SIGNOFF PASS** (28 checks passed, 6 not applicable) and **`mdaq_top` SIGNOFF PASS** (29 checks passed, 5 not applicable). `make signoff` itself ended with 17 of its 18 steps passed: the project's own clock-slew check fails at the top (row below), so release 1.0 is not closed; the design is not signed off by the project's own rule until that check passes. Every figure in the table below comes from that run unless its row names another. Excerpts of both sign-off runs are in `runs/mdaq_lane.signoff.txt` and `runs/mdaq_top.signoff.txt`, the run's record in `runs/release_1_0.rst`.

## Targets and results

Sign-off is the machine's `signoff` command (signoff 1.6d); the other figures come from the project's own scripts (`make signoff` runs them all; `mk/measure.mk`, `mk/verif.mk`, `mk/handoff.mk`) and benches. "R1.0" is the release run above, on commit 454880b.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off, `mdaq_lane` | SIGNOFF PASS | **SIGNOFF PASS** | R1.0 (`signoff run signoff/mdaq_lane.toml --record`), 454880b |
| sign-off, `mdaq_top` | SIGNOFF PASS | **SIGNOFF PASS** (levels and goals included) | R1.0 (`signoff run signoff/mdaq_top.toml --record`), 454880b |
| lane setup (SS) / hold (FF), func | >= 0 ps | +41.6 ps / +9.3 ps | R1.0, 454880b |
| top setup (SS) / hold (FF), func | >= 0 ps | +5.2 ps / +4.0 ps (52,300 timed ends) | R1.0, 454880b |
| scan shift (10 ns), setup (SS) | >= 0 | lane +4.52 ns, top +4.45 ns | R1.0, 454880b |
| flat timing across the hierarchy, SS and FF, func and shift | >= 0 ps | MET: func setup +5.2 ps (SS), hold +4.0 ps (FF); shift hold +26.2 ps (SS), +4.1 ps (FF); equal to the top's own sign-off in func | R1.0 (`make measure-flat`), 454880b |
| clock slew at clock pins, TT (sign-off) | <= 60 ps | lane 33.0 ps, top 32.4 ps | R1.0, 454880b |
| clock slew at every pin of the clock network, every corner and mode (own script) | <= 60 ps (lane: its SDC's limit; top: the project's choice, its SDC sets none) | lane MET (worst 48.4 ps at SS); **top NOT MET**: 87.5 ps at SS on the input of one trunk wire-stage buffer, 73.3 ps at the trunk root and 73.2 ps at the `clk_core` port (3 pins at SS, 1 at TT and FF, of 12,102) | R1.0 (`make measure-clock-slew`), 454880b |
| static IR drop, each level | lane <= 0.4%, top <= 2.0% | lane 0.268%; top 0.554% (0.572% in R1.0, whose top bump map was of an earlier die; `runs/release_1_0.rst`, "Bump map"); an estimate with 1.8 mW a macro | R1.0; top: `signoff run signoff/mdaq_top.toml --only ir` on the R1.0 layout, b4beb41 |
| static IR at 1.25 x full load, levels summed, each rail | <= 3% | VDD 1.108%, VSS 1.099% with the top's bump map as built (R1.0 with the old map: 1.166% and 1.117%); an estimate with 1.8 mW a macro | R1.0 (`make measure-ir`) and the `--only ir` run above, b4beb41 |
| idle / partial standard-cell power against full load | <= 15% / <= 35% | lane 1.45% / 12.80%; top's own cells 8.74% / 25.33% (2.449 / 7.097 / 28.02 mW at TT); whole design 2.56% / 14.70% (4.719 / 27.08 / 184.2 mW) | R1.0 (`make bench-vcd-gl measure-power`), 454880b |
| macro enables | none in idle; only the active stream's in partial | met at both levels: no macro enabled in idle; in partial only LDQ0's macros (16 of 48 at the top, in 35.23% of macro-cycles) | R1.0 (`make bench-vcd measure-mem`), 454880b |
| flops behind clock gates | >= 92% each level | lane 99.63% (7,468 of 7,496), top 97.55% (8,947 of 9,172) | R1.0 (`make measure-gating`), 454880b |
| SLVT share of cells | <= 28% each level | lane 7.40%, top 5.01% | R1.0 (`make measure-vt`), 454880b |
| lane utilization at placement | 63% | 61.95% | R1.0 (`make measure-util`), 454880b |
| channels / south band | <= 12 um | 6.048 um / 10.800 um | R1.0 (`make measure-util`), 454880b |
| outline (locked goals) | lane <= 10,100 um2, top <= 114,500 um2 | lane 10,024 um2 (70.848 x 141.480 um), top 114,143 um2 | R1.0, 454880b |
| `vload256_cycles` | <= 16 | 16 | R1.0 (bench of the top's sign-off), 454880b |
| `ld_rate` | >= 2.0 | 2.000 at both levels | R1.0, 454880b |
| `st_rate` | >= 1.0 | 1.000 | R1.0, 454880b |
| return port to element at execution | <= 8 cycles | top 7, lane 6 | R1.0, 454880b |
| load command to release decision | <= 4 cycles | 3 by construction (input register, decode, compare with the decision registered; `doc/plan.rst`); the range check's unit bench checks its decision cycle by cycle, no bench counts the cycles from the `cmd_` port | `tests/unit/run_top_units.sh`, 454880b |
| line / branch coverage | >= 90% | lane 100% / 99.55%; top 100% / 99.42% | R1.0, 454880b |
| mutants caught, all / control | >= 85% / >= 70% | lane 100% / 100%; top 100% / 90% (mutants 93 and 96 survive, `doc/design_review.rst` section 6) | R1.0, 454880b |
| scan chains | all flops on chains | lane 8 chains flushed, top 5 chains (9,162 flops) flushed; each fails with one link broken | R1.0 (`make lane-scan-flush top-scan-flush`), 454880b |
| control outputs after each reset | never unknown | lane 4 of 4, top 7 of 7 checks passed | R1.0 (`make lane-xprop top-xprop`), 454880b |
| protocol models | no error | range check 913,761 states; message model up to 6.9 million states, no error; ten broken-rule variants each fail | `make model`, `make model-check-bad`, cf85be5 |

## What is closed and what is open

Closed:
- Both levels are SIGNOFF PASS on one clean rebuild (release 1.0); 17 of the 18 steps of `make signoff` pass in the same run (its summary is in `runs/release_1_0.rst`).
- `ld_rate` reaches 2.0: load queues allocate up to 224 rows ahead of the lanes' releases, with return credits counted in allocation order (diagnosis `runs/ld_rate_diagnosis.rst`, change `runs/ld_rate_attempt_1.rst`, its review findings F1 to F4 in `doc/design_review.rst`).
- Flat timing measures and passes; the lanes carry no loadless cells; the top's ECO reads its return registers' checks as sign-off does on each rebuilt tree.

Open:
- **Clock slew in the top's trunk** (`make measure-clock-slew`, the one failed step of release 1.0): at SS the input of one wire-stage buffer of the `clk_core` trunk (`clk_core_trunk_reg_wire18898/A`) sees 87.5 ps and the trunk root 73.3 ps, against the 60 ps that the project holds the top's clock network to (its SDC sets no clock-path limit; sign-off's clock-pin slew at TT passes at 32.4 ps). The `clk_core` port itself reads 73.2 ps from the driver that the locked limits give every port (BUFx4). The cure is a stronger first stage at the root and a shorter wire stage in `flow/top/clock.tcl`; it needs a top rebuild and a new whole sign-off, which this release does not have.
- The top closes timing with a few ps to spare (+5.2 ps setup, +4.0 ps hold). The return registers' window is narrow by construction: the timer gives an input delay's reference register no credit for the clock path it shares with the capturing register, so the 5% derates take about 10% of the clock latency at each corner (`runs/timing_return_registers.rst`).
- Mutants 93 and 96 (`rtl/mdaq_stq.sv` line 212) survive in the top's draw; the reading that they change no output is proved only in part (`doc/design_review.rst`, section 6).
- Flat timing in shift mode is not compared end by end with sign-off: about 340 ends at SS and 110 at FF differ by more than 3 ps without an explanation (`runs/timing_flat_reference.rst`).
- The top's bump map (`signoff/mdaq_top.bumps.toml`) was of an earlier die until after release 1.0; the top's IR was checked again with the map as built (`--only ir`, passes), not by a whole sign-off run.
- The macro power (1.8 mW each at full access) is the requirements' estimate; the kit's macro has no power model, and every power and IR figure that includes macros is an estimate.
- CI takes about 65 minutes, over the 30 minutes aimed at (below).
- The review table lists the other open findings (`doc/design_review.rst`, sections 7 and 8).

## Tools

The project needs the machine's `signoff` command (the sign-off; nothing in this repository re-implements its checks), synthesis, the router, the simulator and the equivalence checker named in `tools/README.rst` (with their versions and the step each runs), OpenROAD, Verilator and rumur. Everything that names those four tools stands in `tools/`. `.ci/run` installs the Debian packages that the scripts use and fails when a tool is missing.

## Commands

- Test command: `make test` — the unit benches and script tests, both system benches, and `signoff run ... --only design,bench` at both levels.
- CI (`.ci/run`): `make ci`, then `make test`. `make ci` takes both levels through detailed routing (the lane, then the top on the lane's views) and checks the router's reports, the floorplan and scan targets (`scripts/check_targets.py`), `signoff run --early` on each placed layout, and `signoff run --only lock,design,bench,mutants,coverage,equiv,rtl,macros,grid,routing,slack` on each final layout (the lane's also `constrained,exceptions`). Measured: `.ci/run` from a fresh clone of 454880b with an empty HOME passed in about 65 minutes (`make ci` 2,662 s, all 8 steps; `make test` 1,197 s: 278 unit checks, lane 5 and top 12 bench runs, design and bench groups at both levels), against an aim of 30 minutes; most of it is the top's routed `--only` run (1,377 s, mutants above all).
- `make signoff`: from an empty `build/`, both levels rebuilt to GDS, the whole sign-off at each level (`--record`), then every measurement and check script, with a summary in `build/signoff/summary.txt`; it fails where any step fails or cannot run.
- `make views`: the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode, the top's bump map) under `build/handoff/`; `doc/integration.rst` lists them. In release 1.0 it first stopped on the missing bump map and was run again in the same build on commit 27a9816, which changes only `mk/handoff.mk` (`runs/release_1_0.rst`).
- `make lane`, `make top`: each level from RTL to its routed layout and views. Stages restart from the one whose inputs' content changed (hashes under `build/*/stamps`).
- `make model`: the protocol models (not part of CI).
- `build/` may be a link to a folder under `/var/cache`; everything under it is rebuilt from the committed files.
