# Yarkergate-MAG

`yarkergate_mag` is the remote-memory-access protection checker of a supercomputer NIC, one per host port. It checks every inbound put, get and atomic against the regions that its job has registered before DMA touches host memory: a fully associative cache of range-match entries answers hits in five cycles, and eight walk contexts search each job's binary tree of regions in eight node banks on a miss. Granted accesses are counted per region until the DMA engine completes them, so that a deregistration can post its completion event only once nothing is outstanding. It is one flat block in ASAP7 at 1.06 GHz (0.943 ns) with 13 SRAM macros, configured and fed by firmware over an AHB-Lite slave on a 400 MHz fabric clock.

![placed block](runs/placed.png)

The placed block of run `place-24b` (commit `e9bafa4`): the eight node banks along the north edge in four mirrored pairs, the walk engine (purple) in their channels and below them, the range cache (blue) and request unit (orange) beside the request pins on the west edge, the miss queue (red), verdict unit (green), count macros and counters (brown) on the south edge, and the AHB slave and clock-domain crossing in the north-west corner.

## Targets and measured results

The design is **not signed off**. Run `route-3` (RTL of `645b05c`, scripts of commit `267fb33`) takes it from synthesis through scan stitching, a designed clock tree, repair and global routing into detailed routing, which routed every worker box and came down to 49 violations (Rect Only on M2 to M5, spacing on M4) by its seventh iteration and 22 by its sixteenth; with no last iteration set it was still running at the time of this record, so there is no routed database, GDS or whole `signoff run` yet (runs/routing_third_pass.rst). Route-2's detailed-routing stop (DRT-0255 at banks 5, 6 and 7) was traced to SRAM pins off the M4 tracks with an M5 track across them, and every macro now sits on the track grids (runs/routing_second_pass.rst).

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| hit throughput, `bench_hit_cycles_per_check` | at most 1.0 | 1.0 | bench `test=hits`, `7589d59` |
| hit latency, `bench_hit_latency_cycles` | at most 5 | 5 | bench `test=hits`, `7589d59` |
| miss latency, 12 levels, `bench_miss_latency_cycles` | at most 32 | 31 | bench `test=miss_latency`, `7589d59` |
| miss throughput, address-order nodes, `bench_miss_cycles_per_check` | at most 3.0 | 2.88 | bench `test=workload`, `7589d59` |
| miss throughput, level-order nodes | at most 3.0 | 2.847 | bench `test=workload_level`, `7589d59` |
| walks that all end on level 12 (reported) | none | 3.43 | bench `test=deep`, `7589d59` |
| core clock at SS with OCV, placed | 0.943 ns, within 47 ps at placement | worst path +1.2 ps (ideal clocks); -2.5 ps (TNS -14.7 ps) with `core_ready` registered | `place-24b`, `e9bafa4`; `place-24c`, `645b05c` |
| core clock at SS, routed | slack not negative | not routed; -54.3 ps (TNS -26,733.6 ps) with global-route parasitics | `route-3`, `267fb33` |
| hold at FF, routed | slack not negative | not routed; +2.5 ps with global-route parasitics (-0.9 ps at SS) | `route-3`, `267fb33` |
| placed cells | about 50,000 | 49,984 (and 3,761 taps and end caps) placed; 57,687 after the tree and the repairs | `route-3`, `1fb87ef`, `267fb33` |
| `CACHE_ENTRIES` | 24 to 48 | 24 (32 gave 55,825 synthesised cells) | synthesis, `7589d59` |
| utilisation | 56% | 55.9% at the floorplan, 56.6% placed, 59% after global-route repair | `route-3` |
| outline | about 1.4:1, at least 212 um wide | 228.96 x 164.97 um (1.39:1) | `route-3`, `1fb87ef` |
| SLVT share | at most 32% | 2.3% by area (1,677 cells) after global-route repair | `route-2`, own cell check |
| signal layers | M1 to M7 | M2 to M7 in every stage | `make check-plan`, `route-2` |
| peak power (estimate) | none | 35.7 mW at TT, of which 10.7 mW logic (ideal clocks, no wires) | power run, netlist of `47ca363` (32 cache entries) |
| static IR drop at 1.25 times peak power | 3% a rail (2.4% at peak) | 1.73% VDD, 1.80% VSS at 44.6 mW, fed only at the bumps, on the global-routed grid (estimate: the check failed, since 2,189 cells that the global-route repair added, 0.14 mW, were not yet on the supply) | `route-2`, own IR check |
| DRC, LVS, routing, antennas | clean | not run: detailed routing unfinished, 49 router violations from its seventh iteration on | `route-3`, `33cd268` |

Bench figures are from `signoff run signoff/yarkergate_mag.toml --only lock,design,bench` on commit `7589d59`, and are the same with the mutant check on `e9bafa4`. The power figures are estimates: the SRAM power is the specification's per-macro figure (24.9 mW), and the kit's SRAM views are typical-only placeholders.

## Status

Closed:
- The full-size RTL passes its self-checking testbench (twelve runs) through `signoff` (lock, design, bench, mutants): 30 of 30 mutants and 18 of 20 in control logic caught. The two survivors are listed in the bench's run record. Coverage runs in CI (`make coverage`): 100% of lines and 431 of 432 branches.
- The two Murphi models of the deregistration protocol and of the pipeline pass (`make model`, outside CI).
- The placed design meets the floorplan rules (`make check-plan`) and its constraints (`signoff run --early`), and placed timing at SS is met with ideal clocks.
- The 16 scan chains are stitched by location (15 core chains of 568 and 569 flops, one `ahb_hclk` chain of 231), and `make scan-flush` shifts a pattern through every chain of the stitched netlist (runs/scan_first_pass.rst).
- A designed clock tree: leaves and gated branches balanced to the free registers' median, one buffer level below each clock gate, and every SRAM clock pin fed to the same target (runs/routing_second_pass.rst).
- The sign-off configuration lists every crossing, the unread inputs, the power workload with the bump feed points as the only sources, and SRAM views without the kit's placeholder clock energy.
- Route-2's detailed-routing stop is explained and removed: the SRAM pins, 24 nm squares on M4, lay 6 nm off their tracks with an M5 track across them at banks 5, 6 and 7; every macro is now placed with its pin centres on M4 tracks and its first M5 track 32 nm inside the pin edge, and the floorplan check allows those moves (up to 0.1 um) and refuses a bank 0.2 um off its edge.
- Synthesis without the kit's adder map: the request unit's length decrement is no longer a ripple of half adders (49,839 cells, 4% fewer).
- The project's own checks, each seen to fail on its bad inputs: floorplan, scan flush, four-state reset simulation of the netlist, port-register clocks, cells (utilisation, SLVT share, dont-use cells), static IR drop with drop maps, and the SRAM view generator.

Open:
- Setup with global-route parasitics is -54.3 ps (TNS -26,733.6 ps, `route-3`). Every failing path starts at a compare unit's outcome registers, which lie over about 90 by 80 um below one clock gate and eight leaf buffers and are clocked up to 407 ps, against 163 ps at the walk contexts' gate pins and about 300 ps at the miss queue (274 ps of setup skew). Next: clock the outcome registers near their loads (a gate copy, or a leaf buffer, per cluster placed with its registers), then an ECO stage on the routed database for what remains.
- Four bank clocks end at 346 to 372 ps (the other SRAMs 317 to 342 ps): their estimated arrivals rise once the feed buffers are legalised, and feeding them after legalisation left bank 1 at 373 ps, so the next pass should reserve the buffers' sites beside the pins and read the arrivals after legalisation. Hold repair then needs more buffers at those banks' inputs (4,892 after the tree, against 3,414 in route-2).
- Hold repair holds its worst slack for 1,600 iterations on single shift-path endpoints while it lowers the total; setup repair's last-gasp phase is skipped for the same reason.
- Detailed routing held 49 violations (41 Rect Only on M2 to M5, 7 spacing on M4) at its seventh iteration and 22 at its sixteenth, with no last iteration set; next: `-droute_end_iter` with a DRC report at each step, then an ECO stage on the routed database.
- The whole `signoff run` in both modes at SS, TT and FF, with every miss in `signoff/pending`; the flush and four-state simulation of the final netlist and the IR check on the final grid (see runs/routing_third_pass.rst for what ran).
- `make signoff` from a clean checkout reproduced `route-3` exactly through global routing (same netlist, same figures) but was stopped at detailed routing; RTL freeze is not declared.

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
| `make flat`, `make cts`, `make route`, `make final`, `make gds` | one flat module, the clock tree and its repair, global and detailed routing, fill and the final database and netlist, and the GDS from the flow's streaming |
| `make scan-flush-final` | the same shift simulation on the final netlist |
| `make signoff` | everything to the GDS, then the whole `signoff run` and the project's own checks (`make own-checks`) |
| `make own-checks`, `make own-check-cases` | the four-state reset simulation of the final netlist, port-register clock latency at SS, TT and FF, utilisation and SLVT share, and static IR drop with its drop maps; and each check against its bad inputs |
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
| `scripts/` | the project's own checks (floorplan, scan flush, netlist reset simulation, port-register clocks, cells, IR drop), the SRAM view generator, the power estimate and the layout picture |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `doc/` | the reference manual: interface and programming, unit interfaces, specification, integration notes, models, design review |
| `runs/` | the run table, run records and the layout picture |
| `tests/` | unit benches, the power simulation wrapper, and the bad inputs of every own check |
