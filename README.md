# Yarkergate-MAG

`yarkergate_mag` is the remote-memory-access protection checker of a supercomputer NIC, one per host port. It checks every inbound put, get and atomic against the regions that its job has registered before DMA touches host memory: a fully associative cache of range-match entries answers hits in five cycles, and eight walk contexts search each job's binary tree of regions in eight node banks on a miss. Granted accesses are counted per region until the DMA engine completes them, so that a deregistration can post its completion event only once nothing is outstanding. It is one flat block in ASAP7 at 1.06 GHz (0.943 ns) with 13 SRAM macros, configured and fed by firmware over an AHB-Lite slave on a 400 MHz fabric clock.

![routed block](runs/routed.png)

The routed block of run `route-9` (commit `c4c5ca3`; the cells, coloured by unit, without the fill): the eight node banks along the north edge in four mirrored pairs, each channel between them with rows only at its north end, where the bank's clock buffer and address drivers stand; the walk engine (purple) below the banks, the range cache (blue) and request unit (orange) beside the request pins on the west edge, the miss queue (red), verdict unit (green), count macros and counters (brown) on the south edge, and the AHB slave and clock-domain crossing in the north-west corner.

## Targets and measured results

**The block is not signed off. Release 1.0 passes `signoff run` (SIGNOFF PASS), but one of the block's own checks, the clock tree, fails there, so its `make signoff` exits with status 2; the tree stage that should close that check (commit `eda3533`) has not yet finished a whole run** (Status, Open). The figures below are release 1.0's, from run `route-9`. Run `route-9` is `make signoff` in a fresh clone of commit `c4c5ca3` with an empty HOME, uninterrupted from synthesis to the hand-off views in 2 h 51 min (Clean-checkout runs, in `runs/`). Its whole `signoff run` in modes `func` and `shift` at SS, TT and FF passes 29 checks, among them slack (setup and hold at every corner in both modes), clocks (port skew), electrical (transition and capacitance), routing, DRC, LVS, equivalence, gate-level simulation, crossings, power, static IR drop and the record of the figures, with lock, frozen, antenna, levels and faults not applicable:

    SIGNOFF PASS yarkergate_mag: 29 passed; not applicable: lock, frozen, antenna, levels, faults

`signoff run --release` on route-9's databases at that commit also gives SIGNOFF PASS with the release bars (report `release: true`). Release 1.0 (tag `v1.0`) is commit `0fd4982`, which brings in route-9's records on top of `c4c5ca3` (the README, `runs/`, `doc/` and the project's own pending row change, no flow or RTL file) and where `signoff run --release` on the same databases passes again. The earlier release candidate `bf7e46f` (route-7) was not signed off and no longer carries the tag. Release 1.0 is rebuilt from its own commit `0fd4982`. Commits after the tag first added tree-stage options, off by default, with their trials; from `eda3533` on the tree stage's defaults differ from release 1.0's (every far clock gate gets an early clock of its own, gated branches are balanced by whole buffers, the fabric clock is raised to its latest branch, and the global-route repair keeps a 15 ps setup margin), and no whole run of those defaults has finished yet (run `route-10`, Status, Open).

Of route-9's own checks, the netlist simulation, the port-register check at SS, TT and FF, the cell check, the scaled IR drop, the pin order and the hand-off views pass. The own clock-tree check fails at every corner on transitions, so `make signoff` exits with status 2 after writing every result; it stands in `signoff/pending` as a row of the project's own (Status, Open).

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| hit throughput, `bench_hit_cycles_per_check` | at most 1.0 | 1.0 | `route-9`, `c4c5ca3`, bench |
| hit latency, `bench_hit_latency_cycles` | at most 5 | 5 | `route-9`, bench |
| miss latency, 12 levels, `bench_miss_latency_cycles` | at most 32 | 31 | `route-9`, bench |
| miss throughput, address-order nodes, `bench_miss_cycles_per_check` | at most 3.0 | 2.88 | `route-9`, bench |
| miss throughput, level-order nodes | at most 3.0 | 2.847 | `route-9`, bench |
| walks that all end on level 12 (reported) | none | 3.43 | `route-9`, bench |
| core clock at SS with OCV, routed | slack not negative | +1.8 ps (TT +154.2 ps, FF +220.7 ps; shift +659.8 ps at SS) | `route-9`, whole `signoff run` |
| hold, routed | slack not negative | +3.3 ps at FF, +8.8 ps at TT, +10.3 ps at SS, both modes | `route-9`, whole `signoff run` |
| port skew at SS | 5% of the period (47.15 ps) | 17.2 ps (route-7: 58.8 ps) | `route-9`, whole `signoff run` |
| port registers from the mean (the Clock tree targets) | 30 ps | none over at SS, TT or FF (route-7: 44 over at SS) | `route-9`, own check |
| clock tree: transition, gated branches, skew, insertion at SS | 85 ps, 20 ps, 94.3 ps, 314 ps | 148.7 ps, 14.0 ps (fabric clock 21.6 ps), 46.9 ps, 297.4 ps (route-7: 286.8, 21.9, 105.8, 288.4 ps) | `route-9`, own check |
| clock slew at the registers, TT | 60 ps | 46.14 ps | `route-9`, whole `signoff run` |
| signal transition, SS | 320 ps | 310.6 ps (route-8: 326.1 ps on 2 pins) | `route-9`, whole `signoff run` |
| placed cells | about 50,000 | 53,410 routed, 1,493 of them hold buffers (route-7: 54,231 and 2,347) | `route-9`, whole `signoff run` |
| `CACHE_ENTRIES` | 24 to 48 | 24 (32 gave 55,825 synthesised cells) | synthesis, `7589d59` |
| utilisation | 56% | 57.9% routed: cells, taps and macros over the core, as sign-off counts it; the own cell check also prints 57.6% without the taps, the figure that it holds to its 70% bound | `route-9`, whole `signoff run` |
| outline | about 1.4:1, at least 212 um wide, at most 37,800 um2 | 228.96 x 164.97 um (1.39:1, 37,771.5 um2) | `route-9`, whole `signoff run` |
| SLVT share | at most 32% of the cells | 4.5% of the cells (2,379), 3.6% of the area, after the VT stage's 106 swaps; no dont-use cell | `route-9`, own cell check |
| signal layers | M1 to M7 | M2 to M7 (M2 102,620 um, M3 159,948, M4 143,807, M5 70,627, M6 104,437, M7 9,555 um; 590,993 um and 697,032 vias), M8 and M9 power only | `route-9`, whole `signoff run` |
| peak power (estimate) | none | 47.67 mW at TT over the peak workload, of which 28.15 mW in the 13 SRAMs and 1.80 mW leakage | `route-9`, whole `signoff run` |
| static IR drop (estimate) | 2.4% a rail at the workload's power | 2.16% (15.1 mV), fed only at the bumps | `route-9`, whole `signoff run` |
| static IR drop at 1.25 times the power (estimate) | 3% a rail | VDD 2.69%, VSS 2.52% (`make ir-scaled` on sign-off's own rail voltages) | `route-9` |
| DRC, LVS, routing, antennas | clean | DRC, LVS and routing pass; detailed routing and the ECO stage end with 0 router violations; the kit has no antenna rules | `route-9`, whole `signoff run` |

Bench figures are the whole `signoff run`'s; the bench, mutants (30 of 30, 19 of 20 in control logic) and coverage also pass in CI dry runs (`bf7e46f`, 823 s; `e96bb04`, 821 s; `c4c5ca3`, 704 s; `c94441d`, 819 s). The power and IR figures are estimates: the SRAM power is the specification's per-macro figure and the kit's SRAM views are typical-only placeholders (the Power chapter of the reference manual).

## Status

Closed:
- The full-size RTL passes its self-checking testbench (twelve runs) through `signoff`, on the RTL and as gate-level runs of the synthesised and final netlists; 30 of 30 mutants and 19 of 20 in control logic are caught, and the survivor (94) is shown equivalent by two proofs run outside the repository (Testbench on the full RTL). Coverage: 100% of lines, 431 of 432 branches.
- The two Murphi models of the deregistration protocol and of the pipeline pass (`make model`, outside CI).
- The placed design meets the floorplan rules (`make check-plan`) and its constraints (`signoff run --early`).
- Whole sign-off: SIGNOFF PASS on route-9's final layout, from one uninterrupted `make signoff` of commit `c4c5ca3` in a fresh clone with an empty HOME (2 h 51 min).
- Setup, hold and port skew are met in both modes at SS, TT and FF on the routed block (route-9: setup +1.8 ps at SS, hold +3.3 ps at FF, port skew 17.2 ps for 47.15 ps). The causes read in route-7's clock paths were fixed at the tree stage: the leaf balancer had delayed a tree net's driver for one early register on it and so made seven leaves about 55 ps late, the compare units' port registers among them; each wide gate net now reaches its leaves through a buffer per quarter; and the channels between the banks keep rows at their north end, where the SRAM clock buffers stand beside their pins. Setup after the ECO stage went from -27.0 to -4.8 ps, the VT stage made 106 swaps for 443, and hold buffers fell from 2,347 to 1,493 (route-6b: 7,225; Clock tree, hold buffers and port timing).
- Signal transition: the ECO stage's rerouting had left two counter-unit pins at 326.1 ps at SS for 320 ps (route-8). The VT stage now gives the SLVT twin of its driver, with the same outline and pins, to each net within 5% of the limit; in route-9 three drivers were swapped and the worst transition is 310.6 ps.
- The own port-register check passes at SS, TT and FF.
- The design-review findings each have a test or a run, and all 24 are closed (Design review).
- The hand-off views (`make views`: GDS, abstract LEF with the bump supply pins, Liberty at SS, TT and FF written one corner a session, netlists, SPEF, SDC) are built from route-9's final database and hold to each other; the pin order is read from the final DEF and holds to `flow/pin_order.cfg`; both checks refuse their bad inputs.
- The static drop of each rail at 1.25 times the workload's power is derived from sign-off's own rail voltages (VDD 2.69%, VSS 2.52% in route-9, for 3%; maps runs/ir_vdd_route9.png and runs/ir_vss_route9.png).
- `make signoff` runs from a clean checkout through the GDS, the whole `signoff run`, the own checks, the scaled IR drop, the pin order and the hand-off views (route-9, 2 h 51 min).

Open:
- The block is not signed off. Run `route-10`, `make signoff` of `eda3533` in a fresh clone with an empty HOME, was in its VT stage when these records were written; setup at SS on the extracted wires read -19.3 ps after global route, -60.9 ps after detailed routing, +1.2 ps after the ECO repair and -27.3 ps once the ECO stage had routed every signal net again (route-9: -4.8 ps there), so it is expected to miss setup at SS; and its tree met every target of the specification's Clock tree section on the global-route estimate but the insertion delay, which is measured on the final layout (328.3 ps on the estimate; route-9's flow reads 323.2 ps there and 297.4 ps on its final layout). Nothing of it is signed off: its final database, its whole `signoff run` and its own checks do not exist yet (Clean-checkout runs, Run route-10). The job table's position was judged at placement and kept (Tree stage, thirteenth trials; the specification's Macro placement). The ECO stage still routes every signal net again, since rerouting only the changed nets stopped on DRT-1231 in route-4.
- The own clock-tree check fails at every corner on transitions in release 1.0 (40 misses at SS, 23 at TT, 17 at FF in route-9): each walk context's registers lie in four groups, drawn towards the compare units of all eight banks, and its gate at their middle, so the nets from the eight walk gates to their quarter buffers, up to about 100 um long, reach 148.7 ps at SS (85 ps), some range-cache gates' like nets 86 to 109 ps, and the fabric clock's request gate branch lies 21.6 ps from its free registers (20 ps). Skew, the core clock's gated branches and the insertion delay pass. Larger gates, copies of each gate by location, late gates lifted a level and a buffer per quarter were tried in full runs, and a repeater halfway to each far quarter buffer to global route (Tree stage, eleventh trials). The twelfth trials (Tree stage, twelfth trials), all to the tree stage or global route, tried gate copies at each group of registers before the tree (insertion delay too high), copies hung on the free tree (too few nets at the right arrival nearby), a driver beside the gate or the quarter buffer moved there (151.9 and 243.3 ps on the global-route estimate) and chains of buffers every 50 um with the gate clocked earlier through a tap: this one meets the transition target on the estimate (83.8 ps) and brings the fabric clock's branches within 7.6 ps, but 20 of 36 gates found no earlier clock nearby, five branches lie 20.3 to 23.8 ps late, and setup after the global-route repair is -19.2 ps. None went to detailed routing. The thirteenth trials (Tree stage, thirteenth trials) give the far gates an early clock of their own: taps off the gates' part of the tree and one off the port net, grown into a feed of tap chains for the later gates, with no tap on the free registers' trunk; on route-9's placement this leaves one miss on the global-route estimate (the insertion delay, 328.3 ps on the estimate) and a worst transition of 84.2 ps, and became the default at `eda3533`. Release 1.0 stays the release; the row stays in `signoff/pending` with release 1.0's figures until a whole run of the new tree signs it off. Sign-off's own clock checks (port skew, clock slew at the registers) pass.
- The wire parasitics before detailed routing were measured against the extraction on route-6b (Wire parasitics before detailed routing). A 15 ps setup margin on the global-route repair (run margin-12a, to detailed routing and extraction) cut the loss from the global-route estimate to the extracted layout from 29.5 to 25.0 ps (TNS -496.5 to -248.4 ps) for 188 more VT swaps; it is the default from `eda3533` on, and route-10 lost 41.6 ps from the global-route estimate to the extracted layout with it (Wire parasitics before detailed routing, Repair margin at global route, measured through detailed routing; Clean-checkout runs, Run route-10).
- The SRAM views add 1.76 mW of placeholder leakage and pin energy on top of the specification's figures (Power).

## Building and testing

Tools, all installed on the build machine: the `signoff` command (the project's sign-off, required), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog (for the scan flush), KLayout (for the picture), and `rumur` from Debian for the models.

| command | what it does |
|---|---|
| `make test` | the test command, which CI runs through `.ci/run`: `make mutants`, `make coverage`, `make place`, `make check-plan`, `make early` and `make sram-views-cases` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the same with the mutant check |
| `make synth`, `make floorplan`, `make place` | ORFS synthesis, then the project's own stages, each saving a database under `build/flow/results` |
| `make check-plan` | holds the placed design and the flow's settings to the floorplan, and shows the check refusing each bad input in `tests/cases/plan` |
| `make early` | `signoff run --early` on the placed database |
| `make power` | power of the synthesised netlist at the peak workload's activity |
| `make picture` | draws `runs/placed.png` from the placed database |
| `make stitch`, `make scan-flush` | scan chains stitched by location after placement, and the shift simulation through every chain (Icarus, about five minutes) |
| `make flat`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | one flat module, the clock tree and its repair, global and detailed routing, the ECO stage on the routed database (extraction, timing repair, global routing of the changed nets, then detailed routing of every signal net again) and the threshold-voltage swap on it in two sessions (clock branches, then launch clocks, registers and data cells), fill and the final database, netlist and SPEF, and the GDS from the flow's streaming |
| `make scan-flush-final` | the same shift simulation on the final netlist |
| `make check-guides` | the ECO stage's guide check on the global-route database, and its failure once one net's guides are taken off |
| `make record` | writes `runs/signoff.csv`, which sign-off's record check reads, from the last whole `signoff run` (`scripts/record_figures.py`) |
| `make signoff` | everything to the GDS, then the whole `signoff run`, the project's own checks (`make own-checks`), the IR drop at 1.25 times the power (`make ir-scaled`), the pin order and the hand-off views (`make views`) |
| `make own-checks`, `make own-check-cases` | the four-state reset simulation of the final netlist, port-register clock latency and the clock tree's targets at SS, TT and FF, and utilisation and SLVT share; and each check against its bad inputs |
| `make ir-scaled`, `make ir-scaled-cases` | sign-off's static drop of each rail scaled to 1.25 times the workload's power, with a drop map of each, and the script's bad inputs |
| `make views`, `make views-cases` | the hand-off views of the final database in `build/views/handoff` (GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC), held to each other, and the check's bad inputs |
| `make pin-order`, `make pin-order-cases` | the pins of the final DEF held to `flow/pin_order.cfg`, with the pin table of the integration notes written again, and the check's bad inputs |
| `make sram-views`, `make sram-views-cases` | the SRAM Liberty views that sign-off reads, without the kit's placeholder clock energy, and their generator's bad inputs |
| `make coverage` | `signoff run --only coverage` |
| `make model` | the Murphi models (about ten minutes) |
| `make unit` | the unit benches of the RTL |

`build/` holds every result and is never committed. Make it a link to a folder outside the checkout if the checkout is short-lived.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the SystemVerilog of the block, one module a file, and the model of the count macro |
| `tb/` | the top-level testbench and its reference model |
| `model/` | the Murphi models |
| `flow/` | constraints by mode, ORFS settings, pin order and the stage scripts |
| `scripts/` | the project's own checks (floorplan, scan flush, netlist reset simulation, port-register clocks, clock tree, cells, scaled IR drop, pin order, hand-off views), the SRAM view generator, the hand-off view writers, the power estimate and the layout picture |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | the reference manual: interface and programming, unit interfaces, specification, integration notes, power, models, design review |
| `runs/` | the run table, run records and the layout picture |
| `tests/` | unit benches, the power simulation wrapper, and the bad inputs of every own check |
