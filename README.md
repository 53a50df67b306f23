# saddleback-bac

saddleback-bac is the shared-buffer admission and occupancy accounting block of one traffic-manager partition of a data-center switch. It admits or drops every packet from the ingress pipeline within five cycles, keeps the occupancy of 512 queues, 512 priority groups with their headroom, 64 ingress and 64 egress ports and the service pools, raises PFC XOFF for each priority group, credits the releases of the queue manager, and gives software its profiles and counts over AHB-Lite. It is built flat on ASAP7 at 850 MHz (SS, 0.63 V, 100 C) with 18 SRAM macros.

<img src="runs/release-6.png" width="240" alt="routed block: four macro columns, PFC strip along the north edge">

The picture is the final database of run release-6, built from the head's flow (west edge on the left, 119.232 x 178.848 um).

**Status: not signed off.** The head of the repository (flow of commit e9134da, RTL of commit 8cc09fa) was built by run release-6 (`runs/release-6.rst`), one `make signoff` from a fresh clone into an empty build folder. `signoff run signoff/bac.toml --record` gave `SIGNOFF PASS bac: 28 passed` (not applicable: frozen, antenna, rebuilt, levels, faults, record), with setup +21.9 ps at SS and hold +6.1 ps at FF beyond the 8 ps requirement, but one own check failed: global route and sign-off read the WNS 26.1 ps apart, against the requirement's 25 ps (row `correlation_wns` of `signoff/pending`). **Release 1.0 (run release-3, commit 6f13cc0) is not signed off either:** its pre-route capacitance estimate is open on M7 (+15.2% against extraction, limit 10%), so its `make signoff` ended with an own check failed; separately, the `signoff` command passed it. Release-6 is not cut as release 1.1: besides the missed bound, its hold slack at FF is 1.8 ps below release 1.0's. Run release-7 (`runs/release-7.rst`) built the same flow again from a fresh clone of commit 2a8d8b4, whose bench reads back every port limit: the router's counts and every sign-off figure equal release-6's, `signoff run` gave `SIGNOFF PASS bac: 29 passed` (not applicable: frozen, antenna, rebuilt, levels, record), with the fault check and the gate-level runs on the final netlist, and `make signoff` failed on the same bound.

The ECO stage first swaps the cells of failing paths to their SLVT twins, which have the same footprint and pins, so that no placement or routing changes; only what is left is placed and routed, in sessions of its own (`runs/eco-3.rst`). On release-6 it took the extracted block from -13.0 ps to +21.9 ps with 17 swaps and two slew splits, 4 nets rerouted, in 5 minutes; on release-3 from -33.3 ps to +0.2 ps.

The RTL was frozen at commit feb49d4. Commit 7dfd1be then gave each memory engine its own copy of the initialiser's ready flop, for route-2's worst path ("Specification: saddleback-bac", section "RTL freeze"). Its netlist gives a die of 119.340 x 179.010 um (21,363 um2), within the outline goal of 21,030 to 21,460 um2. Commit 8cc09fa, at the head of the repository and not released, resets pool sizes, the headroom pool size and the port limits from nine registered copies of `rst_n`; its netlist gives a die of 119.232 x 178.848 um (21,324 um2), within the goal.

### What is open

- `signoff/pending` holds one row, `correlation_wns`: the global-route WNS bound, missed on release-6 by 1.1 ps (below). The locked limits plan 46,000 cells, so the size check's bar is 69,000; release-6's netlist has 43,543 cells (40,124 in the size check's count, buffers and ties aside).
- Global-route WNS against sign-off WNS (own check, a requirement): release-6 reads +48.0 ps at global route and +21.9 ps at sign-off. Before the ECO the extracted block read -13.0 ps, 61.0 ps from global route, at the XOFF read `r_xoff` behind the chains that gain buffering builds on the register read-mux selects ("Correlation record: saddleback-bac", section "Route-3: the chains on the register selects"); the ECO's swaps repair it, and global route does not see either. On that path the routed data wires carry 432 vias where the global-route estimate counts 170, and the added via resistance accounts for most of the difference (`make path-correlation`, `runs/release-6.rst`); why the router needs them was not traced. Release-3 met the bound (0.7 ps apart) with a global route that read +0.1 ps.
- Pre-route RC: met on release-6, every layer of M2 to M7 within 5.8% of extraction (M7 +5.8%) by each layer's share of the extracted capacitance. The estimate of M2 to M7 is this block's calibration (`blocks/bac/rc_calibration.tcl`, measured on route-2 and release-3), which the kit generator takes only while the kit's extraction rules are those it was measured against (`runs/kit-1.rst`). Release 1.0's estimate, the rules' own, is 15.2% above extraction on M7 of release-3.
- Hold margin: sign-off reads +6.1 ps at FF on release-6, on a scan link between two configuration registers behind different clock gates; global route read +12.0 ps. The ECO accepts hold at +5 ps and legalises new cells only in small windows of removed fill, where release-5's hold buffer found no site at a 9 ps repair margin. The placement estimate's 95th percentile at register endpoints was +46.1 ps on release-5, above the 35 ps placement margin, and the margins were not set again after it.
- ECO: the router does not check corner spacing against held nets: a 121-net reroute of release-4 left 118 corner-spacing markers (`runs/eco-4.rst`). Release-6 rerouted 4 nets with none.
- Listed weaknesses of the verification: S7 (the pool assertions fire in an RTL run from all ones before the first reset), S8 (three surviving mutants, argued from the RTL to be unobservable at the ports, `runs/bench-2.rst`), and the testbench's acceptance of any order within the register slot's window of 2 to 6 `clk` edges ("Interface: saddleback-bac", section "AHB-Lite").

The figures below are those of run release-6 at commit e9134da, with release-3's (release 1.0) beside them.

## Targets

| Target | Required | Measured, release-6 (e9134da) | Release-3 (6f13cc0) |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS | setup slack +21.9 ps at SS in func, TNS 0 (sign-off); shift +5,439.3 ps | +0.9 ps; shift +5,412.9 ps |
| Hold | 8 ps at SS and FF | +6.1 ps of slack at FF and +17.1 ps at SS on top of the 8 ps, both modes (sign-off) | +7.9 ps at FF, +21.1 ps at SS |
| Counter updates per cycle | 100% | 100.0% (bench workload) | 100.0% |
| Decision latency | at most 6 cycles | 5 cycles (bench workload) | 5 cycles |
| Cells (first synthesis, `SERVICE_POOLS` = 4) | about 46,000 (locked plan 46,000, bar 69,000) | 43,543 (RTL 8cc09fa) | 43,806 (RTL 7dfd1be) |
| Macro area | 5,050 to 5,062 um2 | 5,056.1 um2 | 5,056.1 um2 |
| Starting utilisation | 52% | 51.95% (`tests/check_floorplan.tcl`) | 52.00% |
| Outline | 3:2, west edge long; die 21,030 to 21,460 um2 (locked goal) | 119.232 x 178.848 um die (21,324 um2) | 119.340 x 179.010 um (21,363 um2) |
| SLVT share | at most 25% of cells | 0.63% (304 of 48,006 cells, `tests/check_slvt.tcl`) | 1.92% |
| Static IR drop | 2.5% per rail | VDD 0.99%, VSS 0.97% at 140.7 mW (macro power an estimate) | 0.97% and 1.00% at 140.8 mW |
| Slew | Liberty's 320 ps | 0 pins over in every mode and corner, worst 310.1 ps at SS | worst 312.7 ps |
| Routing, DRC, LVS | clean | 0 router violations, 0 opens and 0 shorts; DRC deck of 258 rules clean; LVS 7 of 7 (by tracing the GDS to the cells' pins; the kit has no LVS deck) | the same |
| Pre-route RC against extraction | within 10%, M2 to M7 | every layer within 5.8% in C (M7 +5.8%) and 0.1% in R (`tests/check_correlation.tcl`) | M7 capacitance +15.2% (missed) |
| Global-route WNS against sign-off WNS | within 25 ps | +48.0 ps against +21.9 ps, 26.1 ps apart (missed) | 0.7 ps apart |
| Global route against the extracted block before the ECO | within 25 ps | +48.0 ps against -13.0 ps, 61.0 ps apart (missed) | 33.4 ps apart (missed) |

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
| `tests/` | the project's own checks and the bench of pool uses above 2^19 cells, and in `tests/cases/` the faults that each of them must reject |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys, Verilator, Icarus Verilog and KLayout, all as installed. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage, mutant and fault checks, the four-state check, the reset-window, register read-back and pool-use simulations, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation |
| `make synth`, `make place` | synthesis and the layout stages up to placement |
| `make signoff` | every stage to GDS, then `signoff run signoff/bac.toml` and the own checks |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, netlist, SPEF for SS and FF, Liberty models for SS and FF with their early-output copies (`_min`), and a plain SDC for each mode and corner (`doc/integration.rst`) |
| `make check-views` | the views compared with the database they come from and with sign-off's reports of it |
| `make integration-tables RUN=name` | the generated tables of `doc/integration.rst` (pin map, clock arrivals, port budgets, scan chains) from `build/handoff/`, the port slacks that `make check-views` writes there and the run's `scan_chains.txt` |
| `make check-negative` | each own check run on bad inputs derived from the results in `build/`, each of which it must reject |

Only `SIGNOFF PASS` from `signoff run signoff/bac.toml` signs the block off. The project's own scripts cover what that command does not measure: the scan shift through every chain (`tests/scan_shift.sh`), the four-state simulation (`tests/xcheck.sh`), the assertion of the configuration registers' reset at the end of the initialisation window (`tests/reset_window.sh`), a write and read-back of every port limit and pool size (`tests/register_readback.sh`), a release from service pool uses above 2^19 cells (`tests/pool_use.sh`, below), the floorplan and scan targets (`tests/check_floorplan.tcl`), the SLVT share (`tests/check_slvt.tcl`) and the correlation record (`tests/check_correlation.tcl`).

The locked bench (`tb/bac_tb.sv`) fills pools 1 and 2 to more than 2^19 cells in its `pools` run but releases nothing from them, so it passes an RTL in which such a release leaves the use at 0. `tests/pool_use_tb.sv` is a bench of its own for that case: one PG in ingress pool 1 and one queue in egress pool 2 take 4,200 packets of 127 cells, each use must read the 533,400 cells that the decisions admitted, and after one release both must read 533,273. Its expected figures come from the decisions, not from the reference model. The sign-off command runs it in its coverage and mutant checks (`[[extra_bench]]` of `signoff/bac.toml`), where it counts towards neither check's figures at a release, and `tests/pool_use.sh` runs it with Icarus Verilog in `make ci` and `make signoff`. The sign-off command's fault check plants `tests/cases/pool_use_borrow.patch` (the use cleared when bit 19 of the difference is set, in place of the borrow in bit 20) in a copy of the project, where `tests/pool_use.sh` must fail with the ingress use read as 0 (`runs/bench-1.rst`); the coverage and mutant checks report a failing run as an error, which that check does not count as a catch, so the script is its test.

Each of these checks, and the view check, is seen to fail on a bad input. `make check-negative` runs `tests/negative.sh`, which derives the bad inputs with the scripts in `tests/cases/` from one good run and runs each check on them. The faults are two flops swapped in the chain file, a flop bypassed in the netlist, an output register without reset in each clock domain, a macro column inside the west keep-out, a mirrored macro, a pin on the wrong edge, cells above the utilisation window, signal routing allowed on M8, a broken chain, a chain ending on a synchroniser's first stage, a scan enable from `test_mode`, an SLVT share one cell above 25%, a sign-off slack 30 ps below global route, an M4 capacitance estimate 25% high, a LEF pin moved along its edge, a plain SDC with 5 ps more setup uncertainty, an initialisation window one cycle shorter (the reset-window assertion), an egress port limit decoded at another index (the read-back) the routed block before the ECO with every capacitance doubled (the ECO stage's acceptance) and extraction rules with 10% more M4 capacitance than the block's calibration was measured against (the kit generator). A case passes only when the check fails with the line that names its fault and prints no failure that the fault does not explain. The correlation check reads the run's own routed database and reports, so `tests/negative.sh` first runs it once on the good inputs: a failure line that it prints there belongs to the run, is printed with the results and does not count against a case, and a case whose fault line already appears there is an error. A pass, a crash, a missing file or a time-out fails the target. It builds no stage, so `build/pnr/` must hold `3_scan.odb`, `scan_chains.txt`, `6_final.odb` and `5_1_grt_func.rpt` of one run, `build/handoff/` its views and `build/signoff/bac/` sign-off's reports of it. On release-3 with its own sign-off reports all 17 cases fail as planted, in 18 minutes at two threads, and again with the correlation check of layer shares (commit 9916c8e on release-3's results, 31 minutes at four threads), where the check's M7 miss on the good inputs is the baseline and the planted M4 estimate reads +35.7%. On release-6 all 21 cases fail as planted, in 21 minutes at two threads, with the correlation check's WNS miss on the good inputs as its baseline. The scan shift bench compares every flop after each of the last 101 shifts, because a single comparison at the end passed two swapped flops that held equal bits.

## Release

Release 1.0 is the design and flow of commit 6f13cc0 (RTL of commit 7dfd1be, frozen at feb49d4 with the change that the specification's section "RTL freeze" gives), built by run release-3: one `make signoff` from a fresh clone of 6f13cc0 into an empty build folder, in which `signoff run` gave `SIGNOFF PASS` and `tests/check_correlation.tcl` failed (`runs/release-3.rst`), so it is not signed off. The repository carries no tag: release 1.0 is named by commit 6f13cc0, and its records were added in commits 1748258 to 710ba5e. Those commits change no input of a stage of `make signoff` or `make handoff`: they add the generators of the integration notes' tables (`flow/scripts/port_table.py`, `flow/scripts/chain_table.py`, the target `make integration-tables`, and the port slacks that `tests/check_views.py` writes beside the views), the baseline of `tests/negative.sh`, a probe of the M4 capacitance (`tests/probes/`), and documents and records. Every figure of this README, the run table and the records of release 1.0 comes from release-3.

### The head: run release-6, not released

Release 1.1 has not been cut. Its first candidate, commit 1fa89ca (run release-5, `runs/release-5.rst`), stopped in the ECO when a hold buffer could not be legalised. The head's flow (commit e9134da) is that candidate's with the ECO's hold acceptance of release 1.0 (+5 ps at FF), the kit's calibration checked against the kit's rules and the limits copy that plans 46,000 cells. Run release-6 built it from a fresh clone into an empty build folder in 2 h 29 min to the end of `make signoff`, then `make handoff`, `make check-views` and `make check-negative` in the same folder; every stage up to the ECO repeated release-5. `signoff run` passed, and `make signoff` failed on the global-route WNS bound alone, so it is not signed off; its hold at FF is also 1.8 ps below release 1.0's. `runs/signoff.csv` holds release-6's row, which release-7 wrote again unchanged. The commits after e9134da change the benches, records and documents only.

At the head of the repository the flow is release-6's, not release 1.0's. Release 1.0 is rebuilt from commit 6f13cc0. The ECO scripts are all used by release-6's layout (17 swaps, two slew splits and their reroute); no ECO script or patch is left outside the flow.

What is signed off and what is open is listed under "What is open" above: nothing is signed off; the `correlation_wns` row of `signoff/pending`, global route against the extracted block before the ECO, the hold margin, the ECO's limits and the verification's listed weaknesses S7, S8 and the register slot's window of 2 to 6 edges are open.

`make handoff` builds the views in `build/handoff/` from the final database: GDS (`bac.gds`), abstract LEF (`bac.lef`), the final netlist (`bac.v`), SPEF for SS and FF, Liberty models for SS and FF with their early-output copies (`bac_ss.lib`, `bac_ss_min.lib`, `bac_ff.lib`, `bac_ff_min.lib`, each written in a session of its own corner), and a plain SDC for each mode and corner (`bac_func_ss.sdc` and so on). `make check-views` compares them with that database and with sign-off's reports. Both ran on release-3's final database and on release-6's (118 comparisons each, no failure); the result and the views' use at each corner are in "Integration notes: saddleback-bac".
