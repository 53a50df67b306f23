# saddleback-bac

saddleback-bac is the shared-buffer admission and occupancy accounting block of one traffic-manager partition of a data-center switch. It admits or drops every packet from the ingress pipeline within five cycles, keeps the occupancy of 512 queues, 512 priority groups with their headroom, 64 ingress and 64 egress ports and the service pools, raises PFC XOFF for each priority group, credits the releases of the queue manager, and gives software its profiles and counts over AHB-Lite. It is built flat on ASAP7 at 850 MHz (SS, 0.63 V, 100 C) with 18 SRAM macros.

<img src="runs/place.png" width="240" alt="placed block: four macro columns, PFC strip along the north edge">

The picture is the placed database of run place-2 (west edge on the left, 119.0 x 178.5 um).

**Status: not signed off.** Run route-2 rebuilt the flow from an empty build folder with the stage margins of the correlation record and routed the block to 0 router violations on M2 to M7 (`runs/route-2.rst`). Extracted in the flow, it misses setup at SS by 10.8 ps (queue bank read addresses at the end of a gain-buffer chain) and leaves 33 pins over the 320 ps slew limit; the ECO stage repairs on that extraction and was rerouting when this was written. The complete `signoff run signoff/bac.toml` has not yet run on route-2, so no figure below is signed off. The last sign-off timing run, on route-1 (signoff-1), missed setup by 64 ps and found 21 nets without parasitics; the cause of the second, buffers named after their nets, is now removed in the flow. Lock, design, bench, mutants and coverage pass on the RTL (run of 2026-12-24), and size, structure, crossings, equivalence, the RTL comparison and gate-level simulation passed on the placed database. Every miss stands in `signoff/pending`, which also lists the one known misstatement of the locked limits.

The RTL is frozen at commit feb49d4; the die that 52% starting utilisation gives is 119.016 x 178.524 um (21,247 um2).

## Targets

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS | setup WNS -10.8 ps, TNS -28.4 ps, routed block extracted in the flow (not signed off); sign-off -64.3 ps on route-1 | route-2, signoff-1, feb49d4 |
| Counter updates per cycle | 100% | 100.0% | bench workload, feb49d4 |
| Decision latency | at most 6 cycles | 5 cycles | bench workload, feb49d4 |
| Cells (first synthesis, `SERVICE_POOLS` = 4) | about 46,000 | 43,086 | synth-1, feb49d4 |
| Macro area | 5,050 to 5,062 um2 | 5,056.1 um2 | place-2, feb49d4 |
| Starting utilisation | 52% | 51.98% | place-2, feb49d4 |
| Outline | 3:2, west edge long | 119.016 x 178.524 um die | place-2, feb49d4 |
| SLVT share | at most 25% of cells | 0.3% after placement (116 of 44,812 cells) | route-2 (place-3), feb49d4 |
| Static IR drop | 2.5% per rail | estimate only, 11.0 mV of 15.75 mV at the worst macro | grid script estimate, not measured |
| Hold | 8 ps at SS and FF | +2.4 ps of slack at FF on the routed block extracted in the flow, on top of the 8 ps; sign-off +5.2 ps on route-1 | route-2, signoff-1, feb49d4 |
| Pre-route RC against extraction | within 10%, M2 to M7 | within 6.2% on every layer (M7 -6.2%, M6 +5.9% in capacitance), on the routed block of the first run built with the current generator | route-2, doc/correlation.rst |
| Global-route WNS against sign-off WNS | within 25 ps | +14.2 ps (func) against -10.8 ps extracted in the flow, 25.0 ps apart; not yet against sign-off. On route-1 75 ps apart (missed) | route-2, signoff-1 |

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
| `tests/` | the project's own checks |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys, Verilator, Icarus Verilog and KLayout, all as installed. `build/` may be a link to a cache folder; every result is rebuilt from committed files.

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the four-state check, the flow through placement, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation |
| `make synth`, `make place` | synthesis and the layout stages up to placement |
| `make signoff` | every stage to GDS, then `signoff run signoff/bac.toml` and the own checks |

Only `SIGNOFF PASS` from `signoff run signoff/bac.toml` signs the block off. The project's own scripts cover what that command does not measure: the scan shift through every chain (`tests/scan_shift.sh`), the four-state simulation (`tests/xcheck.sh`), the floorplan and scan targets (`tests/check_floorplan.tcl`), the SLVT share (`tests/check_slvt.tcl`) and the correlation record (`tests/check_correlation.tcl`).
