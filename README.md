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
| lane setup / hold, func | >= 0 ps | +41.6 ps (SS) / +9.3 ps (FF) after the rebuild (was +43.8 / +9.5) | `signoff run signoff/mdaq_lane.toml --only slack,electrical,clocks` (all PASS), 2026-12-24 23:30, ba454d0 |
| top setup / hold, func | >= 0 ps | +7.2 ps (SS) / +2.3 ps (FF) after the rebuild (was +2.7 / +1.6); return registers: the least of setup at SS plus three times hold at FF over their ends 30.1 ps (was 17.1) | `signoff run signoff/mdaq_top.toml --only slack,electrical,clocks` (all PASS), 2026-12-24 23:36, ba454d0 |
| scan shift (10 ns), setup | >= 0 | lane +4.53 ns, top +4.34 ns | sign-off runs above |
| clock slew at clock pins, TT | <= 60 ps | lane 34.4 ps, top 32.9 ps | sign-off runs above |
| static IR drop, each level | lane <= 0.4% | lane 0.242% (VSS), top 0.633% (VDD, limit 2%), estimate with 1.8 mW a macro | sign-off runs above |
| static IR at 1.25 x full load, levels summed | <= 3% | 1.178% VDD, 1.147% VSS (lane 0.300% + top 0.879%), an estimate with 1.8 mW a macro | `make measure-ir`, 4fe2919 |
| flat timing across the hierarchy | >= 0 ps | MET: func setup +7.2 ps (SS), hold +2.3 ps (FF); shift hold +17.4 ps (SS), +7.1 ps (FF); port budgets from the top's own registers, as in its sign-off (`runs/timing_flat_reference.rst`) | `make measure-flat` on the sign-off runs above, ba454d0 |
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
- Flat timing in shift mode is not compared end by end with sign-off: 21,707 scan-flop D ends that sign-off's shift run times (with their functional slack) are untimed in the flat session (sta, scan_en held at 1), and about 340 ends at SS and 110 at FF differ by more than 3 ps without an explanation yet (`runs/timing_flat_reference.rst`).
- The return registers' window stays narrow by construction: the timer gives an input delay's reference register no reconvergence credit, so the 5% derates take about 10% of the clock latency from it at each corner (`runs/timing_return_registers.rst`). The ECO reads these checks as sign-off will on each rebuilt tree, with 3 ps of margin.
- The figures in the table from the rebuilt layouts of ba454d0 come from `--only slack,electrical,clocks` runs; the whole sign-off runs of both levels have not been repeated on them.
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
