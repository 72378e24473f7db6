# Madagascar-DAQ

The decoupled access-execute queue unit of a long-vector processor, in ASAP7 at 1.35 GHz (SS, 0.63 V, 100 C): eight hardened `mdaq_lane` partitions (six fakeregfile_128x64 macros each) under the `mdaq_top` strip.

![routed top](doc/images/mdaq_top_routed.png)

| target | limit | measured | run, commit |
|---|---|---|---|
| lane setup / hold | >= 0 ps | +7.6 ps SS / +5.8 ps FF | signoff --only timing, 3791082 |
| lane IR | <= 0.4% | 0.235% | signoff --only power,ir, 1182bc6 |
| lane whole signoff | PASS | FAIL: ir (fixed later), record, stale pending rows | build/signoff/mdaq_lane, before 1182bc6 |
| top routed setup / hold | >= 0 ps | -20.1 ps SS / -1.1 ps FF (load-return inputs; 2,094 setup endpoints) | signoff --only slack,clocks,electrical,sdc,constrained,exceptions on make top of d6cae61 flow |
| vload256_cycles | <= 16 | 16 | tests/run_bench.sh top, 477a013 |
| ld_rate / st_rate | >= 2.0 / >= 1.0 | 1.955 / 1.000 | tests/run_bench.sh top, 477a013 |
| mutants top / lane | 26/30, 14/20 | 28/30, 17/20 / 30/30, 20/20 | signoff --only coverage,mutants, 477a013 |

Top subsets that pass: clocks, electrical, sdc, constrained, exceptions, structure, crossings, placement, macros, grid, routing, equiv. Top DRC not run.

Closed: lane timing, lane IR, benches of both levels, coverage and mutants. Open: top setup and hold after routing, ld_rate, whole signoff of both levels, power ratios, README figures from one clean rebuild.

Tools: `signoff` (the sign-off), gatesyn, laypnr, openroad, poppy, Verilator, eqcheck.

Test command: `make test`. Builds: `make lane`, `make top`, `make signoff`.
