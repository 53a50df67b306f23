# saddleback-bac

saddleback-bac is the shared-buffer admission and occupancy accounting block of one traffic-manager partition of a data-center switch. It admits or drops every packet from the ingress pipeline within five cycles, keeps the occupancy of 512 queues, 512 priority groups with their headroom, 64 ingress and 64 egress ports and the service pools, raises PFC XOFF for each priority group, credits the releases of the queue manager, and gives software its profiles and counts over AHB-Lite. It is built flat on ASAP7 at 850 MHz (SS, 0.63 V, 100 C) with 18 SRAM macros.

<img src="runs/release-3.png" width="240" alt="routed block: four macro columns, PFC strip along the north edge">

The picture is the final database of run release-3 (west edge on the left, 119.340 x 179.010 um).

**Status: release 1.0 (run release-3, commit 6f13cc0) is not signed off: the pre-route capacitance target is open on M7 (estimate +15.2% against extraction, limit 10%; row `correlation_layer_c`), and `make signoff` ended with an own check failed.** Separately, the `signoff` command passed it. Run release-3 (`runs/release-3.rst`) was one `make signoff` from a fresh clone into an empty build folder. `signoff run signoff/bac.toml --record` gave `SIGNOFF PASS bac: 28 passed` (not applicable: frozen, antenna, rebuilt, levels, faults, record), with setup +0.9 ps at SS and hold +7.9 ps at FF beyond the 8 ps requirement. One own check failed on that run: `tests/check_correlation.tcl`, on the M4 capacitance estimate (10.7% below extraction, limit 10%), so `make signoff` ended with an error after `SIGNOFF PASS`. The check now measures each layer's capacitance by its share of the extraction instead of a least-squares fit, which misread layers by up to 17%; measured so, release-3's M4 is within 8.6% and M7 is 15.2% above extraction, still a miss (row `correlation_layer_c` below). Release-3 repeated release-2, which had been built from the same stage inputs in two parts at two commits, exactly: the same netlists, router counts, ECO and sign-off figures.

The ECO stage now first swaps the cells of failing paths to their SLVT twins, which have the same footprint and pins, so that no placement or routing changes; only what is left (here one slew split) is placed and routed, in sessions of its own (`runs/eco-3.rst`). On release-3, as on release-2, it took the extracted block from -33.3 ps to +0.2 ps, in 7 minutes (8 on release-2).

The RTL was frozen at commit feb49d4. Commit 7dfd1be then gave each memory engine its own copy of the initialiser's ready flop, for route-2's worst path ("Specification: saddleback-bac", section "RTL freeze"). Its netlist gives a die of 119.340 x 179.010 um (21,363 um2), within the outline goal of 21,030 to 21,460 um2. Commit 8cc09fa, at the head of the repository and not released, resets pool sizes, the headroom pool size and the port limits from nine registered copies of `rst_n`; its netlist gives a die of 119.232 x 178.848 um (21,324 um2), within the goal.

### What is open

- `signoff/pending` holds one row, `correlation_layer_c`: the miss of the pre-route RC requirement, below. The locked limits plan 46,000 cells, so the size check's bar is 69,000; release-3's netlist has 43,806 cells and the head's 43,543.
- Release 1.1 was not cut. Its candidate, commit 1fa89ca (run release-5, `runs/release-5.rst`), resets the configuration registers from nine registered copies of `rst_n`, takes the measured layer estimate, and makes the ECO read its SDC after the SPEF, fail on missed acceptance figures and accept at release 1.0's sign-off slacks. Setup was closed by the change: before the ECO only 15 endpoints lay under 30 ps (release-3 1,168), none a reset path into the configuration registers, and 17 swaps to SLVT took the worst, the XOFF read behind the register selects, from -13.0 ps to +21.1 ps. The run stopped in the ECO: the extracted block read +6.06 ps of hold at FF, below the 7.9 ps acceptance, and one of the two hold buffers that the repair inserted could not be legalised (DPL-0036). Sign-off did not run. On the same routed block, the ECO with release 1.0's hold acceptance (a trial, not a release run) passed every sign-off check but `record` (release-3's figures) with +21.9 ps of setup at SS against release-3's +0.9 ps, but +6.1 ps of hold at FF against +7.9 ps, on a scan link between configuration registers on two clock gates. The next attempt needs hold margin at FF that survives extraction (global route read +12.0 ps, extraction +6.1 ps) and an ECO that can legalise a hold buffer.
- Pre-route RC (own check, a requirement, row `correlation_layer_c`): release 1.0 misses it. `tests/check_correlation.tcl` measures each layer's capacitance as the extractor's share (the block extracted again with the rules' capacitance of one layer scaled; the shares add up to 100.01% of the nets' totals). By that measure release 1.0's estimate is 15.2% above extraction on M7 of release-3 (0.2019 against 0.1752 fF/um) and within 8.6% on M2 to M6; it assumes wires on both neighbouring layers all along and reads high where they are sparse ("Correlation record: saddleback-bac", sections "Known cases", "Track use, measured" and "Capacitance per layer without a fit"). The estimate taken from the measured shares (commit 724996c) met every layer within 7.4% on run release-4, and the flow at the head of the repository uses it again (commit eec524c), but no run with it has signed off, so the row stays.
- Global route against the extracted block before the ECO (closure class 3): release-3 stands 33.4 ps apart (+0.1 ps against -33.3 ps), beyond the 25 ps bound, on chains that gain buffering builds on the register read-mux selects ("Correlation record: saddleback-bac", section "Route-3: the chains on the register selects"). Release-4 stood 24.8 ps apart, and release-5 61.0 ps (+48.0 ps against -13.0 ps, at the read of `r_xoff` through the same chains). After the ECO of release-3, global route and sign-off stand 0.7 ps apart.
- Setup and hold margin: release 1.0 signs off at +0.9 ps of setup, on a reset path, and +7.9 ps of hold at FF. The ECO now accepts only at those figures. On release-5 the hold at FF fell 6 ps from global route to extraction; the placement estimate's 95th percentile at register endpoints was +46.1 ps, above the 35 ps placement margin, and the margins were not set again after that run.
- ECO: the round now reads the SDC after the SPEF, which removed the 6.8 ps by which release-4's ECO had read better than sign-off (the port budgets' reference register is chosen when the SDC is read), and the stage fails when its last extraction misses the acceptance figures (`runs/eco-4.rst`). The held nets' router patches are now fixed shapes to the ECO's route, which removed the end-of-line faults, but the router still does not check corner spacing against held nets: a 121-net reroute of release-4 left 118 corner-spacing markers. The ECO legalises new cells only in small windows of removed fill, and release-5's hold buffer found no site there.
- Listed weaknesses of the verification: S7 (the pool assertions fire in an RTL run from all ones before the first reset), S8 (four surviving mutants, argued unobservable at the ports), and the testbench's acceptance of any order within the register slot's window of 2 to 6 `clk` edges ("Interface: saddleback-bac", section "AHB-Lite").

The figures below are those of run release-3 at commit 6f13cc0, unless a row names another run.

## Targets

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS | setup slack +0.9 ps at SS in func, TNS 0 (sign-off); shift +5,412.9 ps | release-3, 6f13cc0 |
| Hold | 8 ps at SS and FF | +7.9 ps of slack at FF and +21.1 ps at SS on top of the 8 ps, both modes (sign-off) | release-3, 6f13cc0 |
| Counter updates per cycle | 100% | 100.0% | release-3 (bench workload), 6f13cc0 |
| Decision latency | at most 6 cycles | 5 cycles | release-3 (bench workload), 6f13cc0 |
| Cells (first synthesis, `SERVICE_POOLS` = 4) | about 46,000 | 43,806 | release-3, RTL 7dfd1be |
| Macro area | 5,050 to 5,062 um2 | 5,056.1 um2 | release-3 |
| Starting utilisation | 52% | 52.00% | release-3, `tests/check_floorplan.tcl` |
| Outline | 3:2, west edge long; die 21,030 to 21,460 um2 (locked goal) | 119.340 x 179.010 um die (21,363 um2) | release-3 |
| SLVT share | at most 25% of cells | 1.92% (929 of 48,359 cells) | release-3, `tests/check_slvt.tcl` |
| Static IR drop | 2.5% per rail | VDD 0.97%, VSS 1.00% at 140.8 mW (macro power an estimate) | release-3 |
| Slew | Liberty's 320 ps | 0 pins over in every mode and corner, worst 312.7 ps at SS | release-3 |
| Routing, DRC, LVS | clean | 0 router violations, 0 opens and 0 shorts; DRC deck of 258 rules clean; LVS 7 of 7 (by tracing the GDS to the cells' pins; the kit has no LVS deck) | release-3 |
| Pre-route RC against extraction | within 10%, M2 to M7 | M7 capacitance 15.2% above extraction (missed), M2 to M6 within 8.6%, by each layer's share of the extraction (the check of commit 724996c on release-3's final database); the fit used at release 1.0 had read M4 10.7% low | release-3, `tests/check_correlation.tcl` |
| Global-route WNS against sign-off WNS | within 25 ps | +0.1 ps against +0.9 ps, 0.7 ps apart | release-3 |
| Global route against the extracted block before the ECO | within 25 ps | +0.1 ps against -33.3 ps, 33.4 ps apart (missed) | release-3 (identical to route-3) |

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
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the four-state check, the reset-window and register read-back simulations, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation |
| `make synth`, `make place` | synthesis and the layout stages up to placement |
| `make signoff` | every stage to GDS, then `signoff run signoff/bac.toml` and the own checks |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF for SS and FF, Liberty models for SS and FF with their early-output copies (`_min`), and a plain SDC for each mode and corner (`doc/integration.rst`) |
| `make check-views` | the views compared with the database they come from and with sign-off's reports of it |
| `make integration-tables RUN=name` | the generated tables of `doc/integration.rst` (pin map, clock arrivals, port budgets, scan chains) from `build/handoff/`, the port slacks that `make check-views` writes there and the run's `scan_chains.txt` |
| `make check-negative` | each own check run on bad inputs derived from the results in `build/`, each of which it must reject |

Only `SIGNOFF PASS` from `signoff run signoff/bac.toml` signs the block off. The project's own scripts cover what that command does not measure: the scan shift through every chain (`tests/scan_shift.sh`), the four-state simulation (`tests/xcheck.sh`), the assertion of the configuration registers' reset at the end of the initialisation window (`tests/reset_window.sh`), a write and read-back of every port limit and pool size (`tests/register_readback.sh`), the floorplan and scan targets (`tests/check_floorplan.tcl`), the SLVT share (`tests/check_slvt.tcl`) and the correlation record (`tests/check_correlation.tcl`).

Each of these checks, and the view check, is seen to fail on a bad input. `make check-negative` runs `tests/negative.sh`, which derives the bad inputs with the scripts in `tests/cases/` from one good run and runs each check on them. The faults are two flops swapped in the chain file, a flop bypassed in the netlist, an output register without reset in each clock domain, a macro column inside the west keep-out, a mirrored macro, a pin on the wrong edge, cells above the utilisation window, signal routing allowed on M8, a broken chain, a chain ending on a synchroniser's first stage, a scan enable from `test_mode`, an SLVT share one cell above 25%, a sign-off slack 30 ps below global route, an M4 capacitance estimate 25% high, a LEF pin moved along its edge, a plain SDC with 5 ps more setup uncertainty, an initialisation window one cycle shorter (the reset-window assertion), an egress port limit decoded at another index (the read-back) and the routed block before the ECO with every capacitance doubled (the ECO stage's acceptance). A case passes only when the check fails with the line that names its fault and prints no failure that the fault does not explain. The correlation check reads the run's own routed database and reports, so `tests/negative.sh` first runs it once on the good inputs: a failure line that it prints there belongs to the run, is printed with the results and does not count against a case, and a case whose fault line already appears there is an error. A pass, a crash, a missing file or a time-out fails the target. It builds no stage, so `build/pnr/` must hold `3_scan.odb`, `scan_chains.txt`, `6_final.odb` and `5_1_grt_func.rpt` of one run, `build/handoff/` its views and `build/signoff/bac/` sign-off's reports of it. On release-3 with its own sign-off reports all 17 cases fail as planted, in 18 minutes at two threads, and again with the correlation check of layer shares (commit 9916c8e on release-3's results, 31 minutes at four threads), where the check's M7 miss on the good inputs is the baseline and the planted M4 estimate reads +35.7%. The scan shift bench compares every flop after each of the last 101 shifts, because a single comparison at the end passed two swapped flops that held equal bits.

## Release

Release 1.0 is the design and flow of commit 6f13cc0 (RTL of commit 7dfd1be, frozen at feb49d4 with the change that the specification's section "RTL freeze" gives), built by run release-3: one `make signoff` from a fresh clone of 6f13cc0 into an empty build folder, in which `signoff run` gave `SIGNOFF PASS` and `tests/check_correlation.tcl` failed (`runs/release-3.rst`), so it is not signed off. The repository carries no tag: release 1.0 is named by commit 6f13cc0, and its records were added in commits 1748258 to 710ba5e. Those commits change no input of a stage of `make signoff` or `make handoff`: they add the generators of the integration notes' tables (`flow/scripts/port_table.py`, `flow/scripts/chain_table.py`, the target `make integration-tables`, and the port slacks that `tests/check_views.py` writes beside the views), the baseline of `tests/negative.sh`, a probe of the M4 capacitance (`tests/probes/`), and documents and records. Every figure of this README, the run table and the records of release 1.0 comes from release-3.

### Release 1.1: not cut

The candidate for release 1.1 was commit 1fa89ca: the configuration registers reset from registered copies of `rst_n` ("Specification: saddleback-bac", sections "Resets" and "RTL freeze"), the layer estimate measured by layer shares, placement and clock-tree margins of 35 ps, a global-route hold margin of 12 ps, and the ECO's changes of run eco-4 with acceptance at release 1.0's sign-off slacks. Run release-5 was one `make signoff` from a fresh clone of it into an empty build folder. It stopped in the ECO stage at 02:43 UTC, when the hold repair's buffer could not be legalised, so sign-off, `make handoff`, `make check-views` and `make check-negative` did not run on it and `runs/signoff.csv` keeps release-3's row (`runs/release-5.rst`). Release 1.0 stays the release. The commits after 1fa89ca change records and documents only.

At the head of the repository the flow is the candidate's, not release 1.0's: `make signoff` there builds the candidate. Release 1.0 is rebuilt from commit 6f13cc0.

What is signed off and what is open is listed under "What is open" above: the `correlation_layer_c` row of `signoff/pending` (the M7 capacitance estimate of release 1.0), release 1.1's failed candidate, global route against the extracted block before the ECO, the setup and hold margins, the ECO's limits and the verification's listed weaknesses S7, S8 and the register slot's window of 2 to 6 edges.

`make handoff` builds the views in `build/handoff/` from the final database: GDS (`bac.gds`), abstract LEF (`bac.lef`), the final netlist (`bac.v`), SPEF for SS and FF, Liberty models for SS and FF with their early-output copies (`bac_ss.lib`, `bac_ss_min.lib`, `bac_ff.lib`, `bac_ff_min.lib`, each written in a session of its own corner), and a plain SDC for each mode and corner (`bac_func_ss.sdc` and so on). `make check-views` compares them with that database and with sign-off's reports. Both ran on release-3's final database (118 comparisons, no failure); the result and the views' use at each corner are in "Integration notes: saddleback-bac".
