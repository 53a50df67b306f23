# saddleback-bac

saddleback-bac is the shared-buffer admission and occupancy accounting block of one traffic-manager partition of a data-center switch. It admits or drops every packet from the ingress pipeline within five cycles, keeps the occupancy of 512 queues, 512 priority groups with their headroom, 64 ingress and 64 egress ports and the service pools, raises PFC XOFF for each priority group, credits the releases of the queue manager, and gives software its profiles and counts over AHB-Lite. It is built flat on ASAP7 at 850 MHz (SS, 0.63 V, 100 C) with 18 SRAM macros.

<img src="runs/route-3.png" width="240" alt="routed block: four macro columns, PFC strip along the north edge">

The picture is the final database of run route-3 after its ECO (west edge on the left, 119.340 x 179.010 um).

**Status: not signed off, and release 1.0 not made.** The only complete sign-off run is signoff-2 on the routed, ECO'd block of run route-2 (`runs/signoff-2.rst`): it passes every check in both modes but one, 8 pins over the 320 ps slew limit by up to 21 ps, on three nets that placement buffered by gain. The flow removes that cause and was run to GDS with its ECO as route-3 (`runs/route-3.rst`). A partial sign-off run on that database (signoff-3, `runs/signoff-3.rst`) meets slew in every mode and corner, passes routing and hold, and misses setup at SS by 22.7 ps on 8 endpoints; the other checks were not run on it. The ECO stage at this commit is new (run eco-2, `runs/eco-2.rst`): it routes only the nets that a repair changed and repairs again in rounds on extracted parasitics, but it has not yet completed on this block. A clean run from an empty build folder at commit 1efd573 (release-2, `runs/release-2.rst`) repeated route-3 exactly up to global route and was stopped after detailed routing, ahead of the ECO, so no figure of this README comes from a clean run.

The RTL was frozen at commit feb49d4; the die that 52% starting utilisation gives is 119.016 x 178.524 um (21,247 um2). Commit 7dfd1be then gave each memory engine its own copy of the initialiser's ready flop, for route-2's worst path ("Specification: saddleback-bac", section "RTL freeze"). Its slightly larger netlist gives a die of 119.340 x 179.010 um (21,363 um2, run route-3), within the outline goal of 21,030 to 21,460 um2.

### What is open

- Setup at SS in `func`: -22.7 ps on route-3 after its ECO (signoff-3). That ECO repaired to its 10 ps margin on an estimate that reads the chain nets it changes 20 to 40 ps optimistic. The ECO stage at this commit repairs again on the extracted parasitics of each round, but it stops when its first detailed route leaves a violation, because a second route in the same session fails with `DRT-0218` (`runs/eco-2.rst`).
- ECO turnaround: with every untouched net held, the first route of route-3's 68 changed nets took 16 minutes and left 3 violations, where the whole-die route took 66 minutes and left 932. The held nets' router patches are not copied as fixed shapes, and the DRC deck was not run on any ECO'd database of route-3.
- `signoff/pending` holds one row, `limits_cells`: the locked limits plan 92,000 cells where the requirements estimate about 46,000.
- Global route against extraction before the ECO (closure class 3): route-3 stands 33.4 ps apart, beyond the 25 ps bound, on chains that gain buffering builds on the register read-mux selects ("Correlation record: saddleback-bac", section "Route-3: the chains on the register selects"). It stays open after three attempts. The third, trees for the 20 nets of 140 loads or more (`runs/place-5.rst`), removed those chains from every endpoint under 50 ps but missed global route by 16.7 ps on the reset paths, and was not routed.
- Pre-route RC: on route-3 the M4 capacitance estimate is 10.6% below extraction, beyond the 10% bound, so `tests/check_correlation.tcl` fails on that run; the cause was not traced.
- Listed weaknesses of the verification: S7 (the pool assertions fire in an RTL run from all ones before the first reset), S8 (four surviving mutants, argued unobservable at the ports), and the testbench's acceptance of any order within the register slot's window of 2 to 6 `clk` edges ("Interface: saddleback-bac", section "AHB-Lite").
- Not run at this commit: a clean `make signoff`, a complete sign-off run on route-3, the hand-off views of a signed-off database, and `make check-negative` on route-3 (it ran on route-2, `runs/negative-1.rst`).

The figures below are those of signoff-2, on the RTL of feb49d4 and the flow before commit 2d996bb, unless a row names route-3 or signoff-3.

## Targets

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS | setup slack +11.7 ps at SS in func, TNS 0 (sign-off) | signoff-2, feb49d4 |
| Core clock, flow at this commit | 850 MHz at SS | setup slack -22.7 ps at SS in func on 8 endpoints, TNS -77.6 ps (missed); hold +8.1 ps at FF | signoff-3 (partial), 7dfd1be |
| Counter updates per cycle | 100% | 100.0% | bench workload, feb49d4 |
| Decision latency | at most 6 cycles | 5 cycles | bench workload, feb49d4 |
| Cells (first synthesis, `SERVICE_POOLS` = 4) | about 46,000 | 43,086 | synth-1, feb49d4 |
| Macro area | 5,050 to 5,062 um2 | 5,056.1 um2 | place-2, feb49d4 |
| Starting utilisation | 52% | 51.98% | place-2, feb49d4 |
| Outline | 3:2, west edge long; die 21,030 to 21,460 um2 (locked goal) | 119.016 x 178.524 um die (21,247 um2) at feb49d4; 119.340 x 179.010 um (21,363 um2) at 7dfd1be | place-2, feb49d4; route-3, 7dfd1be |
| SLVT share | at most 25% of cells | 1.21% (597 of 49,156 cells) | signoff-2, feb49d4 |
| Static IR drop | 2.5% per rail | VDD 0.99%, VSS 0.97% at 140.1 mW (macro power an estimate) | signoff-2, feb49d4 |
| Hold | 8 ps at SS and FF | +6.4 ps of slack at FF and +28.1 ps at SS on top of the 8 ps, both modes (sign-off) | signoff-2, feb49d4 |
| Slew | Liberty's 320 ps | 0 pins over in every mode and corner, worst 284.3 ps at SS | signoff-3 (partial), 7dfd1be and flow of 2d996bb |
| Routing, DRC, LVS | clean | 0 router violations; 0 DRC violations judged; LVS by tracing the GDS to the cells' pins (the kit has no LVS deck), 0 opens and 0 shorts | signoff-2, feb49d4 |
| Pre-route RC against extraction | within 10%, M2 to M7 | within 6.3% on every layer (M7 -6.3% in capacitance) | signoff-2, doc/correlation.rst |
| Global-route WNS against sign-off WNS | within 25 ps | +14.2 ps against +11.7 ps, 2.5 ps apart; before the ECO the routed block read -10.8 ps, 25.0 ps from global route | route-2, signoff-2 |
| Global route against the extracted block before the ECO | within 25 ps | +0.1 ps against -33.3 ps, 33.4 ps apart (missed) | route-3, 2d996bb |
| Global-route WNS against sign-off WNS, flow at this commit | within 25 ps | +0.1 ps against -22.7 ps, 22.9 ps apart | route-3, signoff-3 (partial) |
| Pre-route RC against extraction, flow at this commit | within 10%, M2 to M7 | M4 capacitance 10.6% below extraction (missed); other layers within 7.6% | route-3, `tests/check_correlation.tcl` |
| SLVT share, flow at this commit | at most 25% of cells | 1.75% (847 of 48,372 cells) | route-3 |

The sizes per `SERVICE_POOLS` value are in the specification. `SERVICE_POOLS` is 4.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `bac` |
| `models/` | behavioural models of the three macros, with the LEF's pin names |
| `tb/` | reference model and self-checking testbench, and the four-state check's bench |
| `constraints/` | SDC by mode (`bac_func.sdc`, `bac_shift.sdc`) and the flow's own SDC |
| `flow/` | kit generator, synthesis configuration and the layout stages |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | the project's own checks, and in `tests/cases/` the faults that each of them must reject |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys, Verilator, Icarus Verilog and KLayout, all as installed. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the four-state check, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation |
| `make synth`, `make place` | synthesis and the layout stages up to placement |
| `make signoff` | every stage to GDS, then `signoff run signoff/bac.toml` and the own checks |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF for SS and FF, Liberty models for SS and FF with their early-output copies (`_min`), and a plain SDC for each mode and corner (`doc/integration.rst`) |
| `make check-views` | the views compared with the database they come from and with sign-off's reports of it |
| `make check-negative` | each own check run on bad inputs derived from the results in `build/`, each of which it must reject |

Only `SIGNOFF PASS` from `signoff run signoff/bac.toml` signs the block off. The project's own scripts cover what that command does not measure: the scan shift through every chain (`tests/scan_shift.sh`), the four-state simulation (`tests/xcheck.sh`), the floorplan and scan targets (`tests/check_floorplan.tcl`), the SLVT share (`tests/check_slvt.tcl`) and the correlation record (`tests/check_correlation.tcl`).

Each of these checks, and the view check, is seen to fail on a bad input. `make check-negative` runs `tests/negative.sh`, which derives the bad inputs with the scripts in `tests/cases/` from one good run and runs each check on them. The faults are two flops swapped in the chain file, a flop bypassed in the netlist, an output register without reset in each clock domain, a macro column inside the west keep-out, a mirrored macro, a pin on the wrong edge, cells above the utilisation window, signal routing allowed on M8, a broken chain, a chain ending on a synchroniser's first stage, a scan enable from `test_mode`, an SLVT share one cell above 25%, a sign-off slack 30 ps below global route, an M4 capacitance estimate 25% high, a LEF pin moved along its edge and a plain SDC with 5 ps more setup uncertainty. A case passes only when the check fails with the line that names its fault and prints no failure that the fault does not explain. A pass, a crash, a missing file or a time-out fails the target. It builds no stage, so `build/pnr/` must hold `3_scan.odb`, `scan_chains.txt`, `6_final.odb` and `5_1_grt_func.rpt` of one run, `build/handoff/` its views and `build/signoff/bac/` sign-off's reports of it. On route-2 with the reports of signoff-2 all 17 cases fail as planted, in about 18 minutes at two threads. The scan shift bench compares every flop after each of the last 101 shifts, because a single comparison at the end passed two swapped flops that held equal bits.

## Release

Release 1.0 has not been made. It needs `make signoff` to give `SIGNOFF PASS` from a clean checkout with an empty `build/`, at the commit whose design and flow it releases. Such a run takes about 6.5 hours on this machine, most of it in detailed routing and the ECO's detailed route. When it exists, `make handoff` builds the views in `build/handoff/` from its final database: GDS, abstract LEF, netlist, SPEF for SS and FF, Liberty models for SS and FF with their early-output copies, and a plain SDC for each mode and corner, and `make check-views` compares them with that database and with sign-off's reports.
