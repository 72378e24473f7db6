# Madagascar-DAQ

Madagascar-DAQ is the decoupled access-execute queue unit of a long-vector processor. It takes vector load and store commands, checks each against the older ones in flight, issues memory requests, lands the returned rows out of order and hands the elements to execution in order, and drains the store rows to memory. It is built in ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C): eight hardened `mdaq_lane` partitions, each with six fakeregfile_128x64 macros, under the `mdaq_top` strip (48 macros; 194,559 logic cells of both levels by sign-off's count of the synthesized netlists of release 2.1, which has release 2.0's RTL: 20,868 a lane and 27,615 in the top's own logic).

![mdaq_top of release 2.1 after routing](doc/images/mdaq_top_r21_routed.png)

The specification, floorplan and clocking are in `doc/plan.rst` (release 2.1's plan is its section 16, release 2.0's section 15), the ports, protocols and registers in `doc/interface.rst`, the datasheet for chip integration in `doc/integration.rst`, the protocol models in `doc/models.rst`, and the review table, with every finding and the run that covers it, in `doc/design_review.rst`.

## Release 2.1

Release 2.1 is power recovery on release 2.0: both levels implemented again from release 2.0's RTL (no RTL change) with the savings taken at their causes and release 2.0's margins kept (`runs/release_2_1.rst`; plan section 16). The flow is release 2.0's stage scripts with the settings that `MDAQ_RELEASE=2.1` adds (`mk/r21.mk`; `build/lane_r21`, `build/top_r21`): the lane's clock tree without the `BUFx16f` that stood behind each gated branch (skew limit 30 ps, leaves at 45 ps); the top's hold pads from the HB delay cells except at the ports whose timing window binds (the return inputs among them); both ECO stages make SLVT cells with slack to spare LVT (`flow/common/vt_relax.tcl`).

Release 2.1 is commit 3867a2d. One `make signoff THREADS=8` on a clean checkout with an empty `build/` (2026-12-26, 14:27:40 to 15:51:55 UTC; run "R2.1" below) passed **24 of 24 steps** and gave **SIGNOFF PASS** for `mdaq_lane_r21` (27 checks, goals 4 of 4: setup +58.2 ps, hold +9.4 ps, its own cells 16.31 mW against at most 16.7) and **SIGNOFF OPEN** for `mdaq_top_r21` (27 checks passed; its goals of 15 ps setup and 5 ps hold met, **+16.0 / +7.4 ps**; its own cells' power **32.70 mW** against the goal of at most 30.3 mW, which stays in `signoff/pending` after three attempts). `make signoff-release` on the same build (15:53:27 to 16:48:09 UTC): **SIGNOFF PASS** for `mdaq_lane_r21` with `--release` (28 checks) and **SIGNOFF FAIL** for `mdaq_top_r21` (28 checks passed, record 31 of 31; the release bars fail its open power goal), which ends the target before its `make decision-r2`; that ran in `make signoff` (25 of 25 passed, 3 cycles) and again on the same build after it (16:54:39 UTC: 25 of 25 passed, at most 3 cycles over 3,632 loads). `make views` (16:07:39 to 16:08:03 UTC) wrote and checked 11 views a level; `make handoff-release` (to 16:14:28 UTC) wrote release 2.1's pin orders and power, memory-enable and IR excerpts, whose figures equal the table's.

**The signed-off hand-off stays release 2.0** (commit 6a06b3b): release 2.1's top is not signed off, so `runs/handoff/` holds release 2.0's reports, headed with its commit, and `make views` and `make handoff-release` on main write release 2.1's under `build/handoff/`. Release 2.1's own figures: the whole design at full load 172.8 mW (release 2.0: 195.9 mW), the top's own cells 31.68 mW (aim 31.0), a lane 17.64 mW (aim 18.6); a lane's idle 0.362 mW (aim 0.30); SLVT 6.00% at the top and 5.42% in the lane; clock slew at SS 57.9 ps at the top and 48.4 ps in the lane (aims 54 ps and release 2.0's 57.5 / 47.3 ps); 186 global-route edges over the adjusted capacity at the top (aim at most 116).

Release 2.0 stays buildable on main: `make top-r2-build release-2.0-check` rebuilds its final DEFs and checks them byte for byte against a build of its own commit (`tests/cases/release_2_0.sha256`); its sign-off is `make signoff` on its own commit (`git checkout 6a06b3b && make signoff THREADS=8`), since `make signoff` on main builds and judges release 2.1; `make signoff-release-r20` runs its configurations with the release bars on a build made by `make top-r2-build`.

### Release 2.0

Release 2.0 is commit 6a06b3b. One `make signoff THREADS=8` on a clean checkout with an empty `build/` (2026-12-26, 09:17 to 10:50 UTC; run "R2.0" below) passed **24 of 24 steps** (builds, both sign-off runs, flat timing, the clock-slew reading, IR, both equivalence proofs, `make decision-r2`, scan flushes, four-state runs, activity runs, memory enables, gated and SLVT shares, utilization, pin orders, floorplan and scan targets, path classes, power ratios) and gave **SIGNOFF PASS** for `mdaq_lane_r2` (27 checks, its goals of 30 ps setup and 5 ps hold among them: +67.4 / +9.5 ps) and **SIGNOFF PASS** for `mdaq_top_r2` (28 checks, levels and its goals of 15 ps setup and 5 ps hold among them: **+19.2 / +7.2 ps**, against +2.76 / +2.87 ps in release 1.3). `make signoff-release` on the same build (on main now `make signoff-release-r20`): **SIGNOFF PASS** for `mdaq_lane_r2` (28 checks) and **SIGNOFF PASS** for `mdaq_top_r2` (29 checks, goals 6 of 6, record 30 of 30) with `--release`, then `make decision-r2` (25 of 25 passed; 10:35:02 to 11:34:27 UTC; `lock` not applicable there, since the clean checkout has no locked copy beside it). A first complete release run, on a0a06d0 (R2.0-a), gave the same lane and SIGNOFF OPEN for the top on its setup goal alone (+13.2 ps at one return-valid gate of lane 0 whose enable buffers the flow held; `runs/release_2_0.rst`); 6a06b3b leaves those buffers to the repairs' sizes.

Release 2.0 misses some aims of its own task, listed in the table and in `runs/release_2_0.rst` with what was tried: the top's SLVT share (7.00% against release 1.3's 6.10%), the top's worst clock slew aimed at 54 ps (57.5 ps at SS, under the 60 ps limit), full-load standard-cell power aimed at release 1.3's 187.1 mW (195.9 mW), the strip's registers within 10 ps of the partitions' (28 ps before them), and global routing with no edge over the adjusted capacity (116 edges, none over the real tracks).

Release 1.3 is kept buildable on main: `make top-eco2-build release-1.1-check release-1.2-check release-1.3-check` rebuilds release 1.1, 1.2 and 1.3 and checks their final DEFs byte for byte (release 1.3's against a build of its own commit 4f16d48, `eco/r2/release_1_3.sha256`); its sign-off is `make signoff` on its own commit (`git checkout 4f16d48 && make signoff THREADS=8 TOP_ECO2_THREADS=8`, `runs/release_1_3.rst`), since `make signoff` on main builds and judges release 2.1; `make signoff-release-r13` runs its configurations with the release bars on a build made by `make top-eco2-build`.

## Targets and results

Sign-off is the machine's `signoff` command (signoff 1.6d); the other figures come from the project's own scripts (`make signoff` runs them all; `mk/measure.mk`, `mk/verif.mk`, `mk/handoff.mk`, `mk/r2.mk`) and benches. "R2.1" is the release run above, on commit 3867a2d; "R2.0" is release 2.0's release run, on commit 6a06b3b; "R1.3" is release 1.3's release run on commit cb537c8 (`runs/release_1_3.rst`). Aims of the releases' tasks that are not sign-off limits are marked "2.1 aim" or "2.0 aim".

| target | limit | release 2.1 (R2.1, 3867a2d) | release 2.0 (R2.0, 6a06b3b) | release 1.3 (R1.3, cb537c8) |
|---|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | **SIGNOFF PASS** `mdaq_lane_r21` (goals 4 of 4) | **SIGNOFF PASS** `mdaq_lane_r2` (goals included) | SIGNOFF PASS `mdaq_lane_eco1` |
| sign-off, top | SIGNOFF PASS | **SIGNOFF OPEN** `mdaq_top_r21`: its power goal (below) open in `signoff/pending`; all else passed (levels, setup and hold goals included) | **SIGNOFF PASS** `mdaq_top_r2` (levels and goals included) | SIGNOFF PASS `mdaq_top_eco2` |
| lane setup (SS) / hold (FF), func | >= 0 ps; goals 30 / 5 ps | +58.2 ps / +9.4 ps | +67.4 ps / +9.5 ps | +41.8 ps / +9.4 ps |
| top setup (SS) / hold (FF), func | >= 0 ps; goals 15 / 5 ps | +16.0 ps / +7.4 ps | +19.2 ps / +7.2 ps | +2.76 ps / +2.87 ps |
| scan shift (10 ns), setup (SS) | >= 0 | lane +4.55 ns, top +4.34 ns | lane +4.56 ns, top +4.39 ns | lane +4.52 ns, top +4.44 ns |
| flat timing across the hierarchy, func | >= 0; aim +7.4 / +3 ps | setup +16.0 ps (SS), hold +7.4 ps (FF) | setup +19.2 ps (SS), hold +7.2 ps (FF) | +2.2 ps / +2.9 ps |
| clock slew at clock pins, TT (sign-off) | <= 60 ps | lane 31.2 ps, top 36.0 ps | lane 32.3 ps, top 33.7 ps | lane 33.0 ps, top 45.6 ps |
| clock slew at every pin of the clock network, every corner and mode (own script) | <= 60 ps; 2.1 aim: 54 ps at SS and not above release 2.0's | lane **48.4 ps** (a clock gate's clock pin), top **57.9 ps** (at SS, the same trunk repeater `clk_core_trunk_n1_159_r1/A`); no pin over 60 | lane 47.3 ps, top **57.5 ps** (at SS, trunk repeater `clk_core_trunk_n1_159_r1/A`); no pin over 60 | lane 48.4 ps, top 59.63 ps |
| insertion at SS: strip registers / partition pins / lane tree | plan 15.2 | 418.1 / 210.7 / 215.4 ps (strip 8 ps before the partitions' registers) | 400.1 / 210.9 / 216.9 ps (strip 28 ps before the partitions' registers; plan: within 10) | 437.6 / 214.8 / 203.9 ps |
| global-route edges over the adjusted capacity, top | 2.1 aim: at most 116, none over the real tracks | **186** (none over the real tracks) | **116** (none over the real tracks) | 84 (release 1.1) |
| load command to release decision | <= 4 cycles | 3 cycles over 3,632 loads (12 runs), the same RTL | 3 cycles over 3,632 loads (12 runs), with the range check's Q5/Q6 assertions; the late watch and release 1.2's RTL fail it | 3 cycles |
| equivalence of the final netlists (equivalence checker) | proved | lane 1,366 of 1,366 points; top 7,726 then 28,212 points; each job finds a one-gate change | lane 1,366 of 1,366 points; top (partitions black boxes) 7,726 then 28,212 points; each job finds a one-gate change | proved (ECO netlists) |
| static IR drop, each level | lane <= 0.4%, top <= 2.0% | lane 0.236%, top 0.540% (estimate) | lane 0.237%, top 0.588% (estimate: 1.8 mW a macro) | 0.268% / 0.566% |
| static IR at 1.25 x full load, levels summed | <= 3% | VDD 1.040%, VSS 1.078% (estimate) | VDD 1.036%, VSS 1.145% (estimate) | 1.128% / 1.115% |
| idle / partial standard-cell power against full load | <= 15% / <= 35% | whole design 3.53% / 15.85% (6.096 / 27.39 / 172.8 mW at TT); lane 2.05% / 13.33%; top 10.11% / 27.11% | whole design 4.07% / 16.49% (7.979 / 32.30 / 195.9 mW at TT); lane 3.00% / 14.75%; top 8.50% / 23.71% | 2.60% / 14.83% (4.858 / 27.76 / 187.1 mW) |
| full-load standard-cell power, whole design, TT | 2.1 aim: <= 180.0 mW (2.0 aim: <= 187.1) | **172.8 mW** (top 31.68 + 8 x 17.64) | **195.9 mW** | 187.1 mW |
| full-load standard-cell power, top's own cells / a lane, TT | 2.1 aim: <= 31.0 / <= 18.6 mW | **31.68 mW** / 17.64 mW | 38.08 / 19.73 mW | 30.77 / 19.55 mW |
| top's own cells at sign-off (`power_mw - macro_power_mw`, its activity) | goal <= 30.3 mW | **32.70 mW** (open) | 38.29 mW | not recorded |
| lane's own cells at sign-off (`power_mw - macro_power_mw`) | goal <= 16.7 mW | 16.31 mW | 18.24 mW | not recorded |
| a lane's idle standard-cell power, TT | 2.1 aim: <= 0.30 mW | **0.362 mW** | 0.593 mW | 0.299 mW |
| macro enables | none in idle; only the active stream's in partial | met at both levels | met at both levels (in partial only LDQ0's macros) | met |
| flops behind clock gates | >= 92%; 2.1 aim lane >= 99.53%, top >= 97.66% | lane 99.55% (7,469 of 7,503), top 97.66% (9,362 of 9,586) | lane 99.55% (7,469 of 7,503), top 97.66% (9,362 of 9,586) | 99.53% / 97.66% |
| SLVT share of cells | <= 28%; 2.1 aim: top <= 6.10%, lane <= 6.04% | lane 5.42%, top 6.00% | lane 6.04%, top **7.00%** | lane 7.39%, top 6.10% |
| lane utilization at placement / channels / south band | 63% / <= 12 um | 61.94% / 6.048 um / 10.800 um | 61.94% / 6.048 um / 10.800 um | 61.95% / 6.048 / 10.800 |
| outline (locked goals) | lane <= 10,100 um2, top <= 114,500 um2 | the same | lane 10,024 um2, top 114,143 um2 | the same |
| `vload256_cycles` / `ld_rate` / `st_rate` / return to execution | <= 16 / >= 2.0 / >= 1.0 / <= 8 | 16 / 2.000 / 1.000 / top 7, lane 6 | 16 / 2.000 / 1.000 / top 7, lane 6 | the same |
| line / branch coverage | >= 90% | lane 100% / 99.56%; top 100% / 99.44% | lane 100% / 99.56%; top 100% / 99.44% | 100 / 99.55; 100 / 99.44 |
| mutants caught, all / control | >= 85% / >= 70% | lane 100% / 100%; top 100% / 90% (mutants 93 and 97 survive, as before) | lane 100% / 100%; top 100% / 90% (mutants 93 and 97, `mdaq_stq.sv` line 212, survive as in release 1.3; `make formal-stq-eew`) | the same |
| scan chains | all flops on chains | lane 8 chains (7,503 flops), top 5 chains (9,576 flops) flushed; each fails with one link broken | lane 8 chains (7,503 flops), top 5 chains (9,576 flops) flushed; each fails with one link broken | the same counts |
| control outputs after each reset | never unknown | passed at both levels | passed at both levels; each fails on its broken variant | passed |
| pin orders | kept | both levels kept (the release run's `make handoff-pins`) | both levels kept (`runs/handoff/pin_check.txt`) | kept |
| CI (`.ci/run`) from a fresh clone, empty HOME | aim: 30 min | PASS in 1,542 s (25.7 min) on 3867a2d, beside the release runs | PASS in 1,754 s (29.2 min) on 301a515 (6a06b3b with the pin-order tests' defaults moved to release 2.0's layouts) | not recorded in release 1.3's README |

## What is closed and what is open

Closed in release 2.1 (`doc/design_review.rst` section 13):
- `mdaq_lane_r21` is signed off (SIGNOFF PASS, goals included: setup +58.2 ps, hold +9.4 ps, its own cells 16.31 mW); the equivalence checker proves both final netlists equal to release 2.0's RTL, which is release 2.1's; every script of `make signoff` passes on release 2.1's layouts (24 of 24 steps).
- Power: the whole design at full load 172.8 mW (aim at most 180.0; release 2.0 195.9 mW), a lane 17.64 mW (aim 18.6): the lane's tree without a `BUFx16f` behind each gated branch (S3, its clock buffers 4.68 against 6.53 mW), the top's hold pads 8.71 against 14.17 mW (S2, HB delay cells where the window allows).
- The lane's idle rise named at its instances (S1): the part of its tree ahead of the clock gates and at the free-running registers grew from 18 to 70 buffers in release 2.0; release 2.1's has 42 (plan section 16.1).
- SLVT shares: lane 5.42%, top 6.00% (S4); gated shares 99.55% and 97.66%; flat timing +16.0 / +7.4 ps; IR at 1.25 x 1.040% / 1.078%; the strip's registers 8 ps before the partitions' (release 2.0: 28 ps).
- Release 2.0 stays buildable: its DEFs rebuild byte for byte on main; `runs/handoff/` holds its reports, headed with 6a06b3b, and its two sign-off excerpts quote relative paths.

Open:
- `mdaq_top_r21` is SIGNOFF OPEN on its own power goal (32.70 mW at sign-off's activity against at most 30.3 mW, release 2.0's 38.29 mW less the plan's 8 mW), listed in `signoff/pending` after three attempts (`runs/release_2_1.rst`, "Trials"): the return inputs' hold pads stay buffers, because an HB cell's delay at SS is a larger multiple of its delay at FF than the return registers' window leaves. The signed-off hand-off is release 2.0.
- Aims of release 2.1's task missed, each with its best figure (`runs/release_2_1.rst`): the top's own cells 31.68 mW (aim 31.0; S2); a lane's idle 0.362 mW (aim 0.30; 0.330 with a 40 ps skew limit, which cost the top's window, S1); the worst clock slew at SS, top 57.9 ps and lane 48.4 ps (aim 54 ps and at most release 2.0's 57.5 and 47.3 ps: the same trunk repeater at the top, a clock gate's clock pin in the lane); the top's global route with 186 edges over the adjusted capacity (aim at most 116; none over the real tracks; S7, no setting was tried for it); the strip's registers spread 38.0 ps at SS (plan 30 ps; 39.9 in release 2.0).
- Q1 (`a_push_room`, `a_insert_free` not proved with free inputs) and Q3 (`cmd_ready` falls with 28 or more table entries in use) stay listed (R7, R8); mutants 93 and 97 (`mdaq_stq.sv` line 212) survive as in releases 1.3 and 2.0 (`make formal-stq-eew`).
- From release 2.0 and earlier: the store release check runs in sign-off's bench of the lane only; the top's equivalence proof is in two steps, without glitch or crossing checks; flat timing differs from the top's sign-off at ends inside a partition (`runs/timing_flat_reference.rst`); the macro power (1.8 mW each) is the requirements' estimate, so every power and IR figure that includes macros is an estimate; the review table lists the other open findings (`doc/design_review.rst`, sections 7 to 13).

## Tools

The project needs the machine's `signoff` command (the sign-off; nothing in this repository re-implements its checks), synthesis, the router, the simulator and the equivalence checker named in `tools/README.rst` (with their versions and the step each runs), OpenROAD, Verilator, rumur (`make model`) and SymbiYosys with z3 (`make formal-stq-eew`). Everything that names those four tools stands in `tools/`. `.ci/run` installs the Debian packages that the scripts use and fails when a tool is missing.

## Commands

- Test command: `make test` — the unit benches and script tests, both system benches (release sources), `signoff run ... --only design,bench` on every configuration (release 1.1, both of release 1.2, `mdaq_top_eco2` and both of release 2.1), and both benches on release 1.2's sources with the store release check (`make eco1-bench`), two parts at a time.
- CI (`.ci/run`): `make ci-flows`, then `make ci-checks` beside `make test`. `make ci-flows` takes release 2.1 at both levels from synthesis through detailed routing and its final stage, and checks the router's reports, the bump map and the floorplan and scan targets; `make ci-checks` runs `signoff run --early` on each placed layout, `signoff run --only lock,design,bench,mutants,coverage,equiv,rtl,macros,grid,routing,slack` on `mdaq_lane_r21` (also `constrained,exceptions`) and `mdaq_top_r21`, the equivalence checker on both final netlists (the lane's also on a netlist with one gate changed), and `make decision-r2 decision-r2-fails` (release 2.1's RTL is release 2.0's), in two groups side by side. The flows of release 2.0 and 1.x are not in CI; `make top-r2-build` and `make top-eco2-build` run them. `.ci/run` from a fresh clone of 3867a2d with an empty HOME, beside the release runs (2026-12-26, 15:41:15 to 16:06:59 UTC): **PASS in 1542 s** (25.7 min; `make ci-flows` 546 s, 5 of 5 steps; then `make ci-checks` 996 s, 7 of 7 steps, beside `make test` 557 s), within the 30-minute aim. `.ci/run` stops before any step when less than 15 GB is free for `build/`.
- `make signoff`: from an empty `build/`, release 2.1 at both levels to GDS and its views, the bump map's check, the whole sign-off of `mdaq_lane_r21` and then `mdaq_top_r21` (`--record`), flat timing, clock slew, IR at 1.25 x, the equivalence checker on both final netlists (each job also seen to fail on a netlist with one gate changed), and every measurement and check script on release 2.1's layouts (`make decision-r2` among them), in parts side by side, with a summary in `build/signoff/summary.txt`; it fails where any step fails or cannot run (a SIGNOFF OPEN verdict is printed on its step's line). `make signoff-release` then runs both configurations of release 2.1 with the release bars (no open item, figures within 2% of `runs/signoff.csv`) and `make decision-r2`; `make signoff-release-r20`, `-r13`, `-r12` and `-r11` do the same for the earlier releases' configurations on their builds.
- `make views`: the hand-off views of release 2.1 (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode, the top's bump map) under `build/handoff/`; `doc/integration.rst` lists them and says what changed for integration. `make handoff-release` adds the pin orders and the power, memory-enable and IR excerpts, under `build/handoff/runs_r21/`, since `runs/handoff/` holds those of the signed-off hand-off, release 2.0 (written by `make handoff-release` on the build of its commit). On R2.1's build (2026-12-26 16:07:39 to 16:08:03 UTC): 11 views a level written and checked.
- Release 2.1's stages: `make lane-r21-views top-r21-final top-r21-views` (`mk/r21.mk`, from `make r2-src`); `make r21-path-classes`; `make lane-r21-equiv top-r21-equiv lane-r21-equiv-check-fails top-r21-equiv-check-fails`. Release 2.0's: `make lane-r2-views top-r2-final top-r2-views` (`mk/r2.mk`), `make release-2.0-check`, `make r2-path-classes`, `make r13-path-classes`, `make decision-r2 decision-r2-fails decision-r2-props-fail`, `make lane-r2-equiv top-r2-equiv lane-r2-equiv-check-fails top-r2-equiv-check-fails`. Stages restart from the one whose inputs' content changed (hashes under `build/*/stamps`).
- Earlier releases: `make lane`, `make top` (release 1.1, `make release-1.1-check`); `make lane-eco1 lane-eco1-views top-eco1 top-eco1-views` (release 1.2, `make release-1.2-check`); `make top-eco2-synth top-eco2-plan top-eco2 top-eco2-views` (release 1.3, `make release-1.3-check`); `make decision`, `make eco1-bench`, `make eco1-check-fails`, `make equiv` and the ECO targets of `mk/equiv.mk` as in those releases.
- `make model`: the protocol models (about 21 minutes); `make formal-stq-eew`: the store queue's and the store aligner's proofs (about 11 minutes). Neither is part of CI.
- `build/` may be a link to a folder under `/var/cache`; everything under it is rebuilt from the committed files.
