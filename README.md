# Yarkergate-MAG

`yarkergate_mag` is the remote-memory-access protection checker of a supercomputer NIC, one per host port. It checks every inbound put, get and atomic against the regions that its job has registered before DMA touches host memory: a fully associative cache of range-match entries answers hits in five cycles, and eight walk contexts search each job's binary tree of regions in eight node banks on a miss. Granted accesses are counted per region until the DMA engine completes them, so that a deregistration can post its completion event only once nothing is outstanding. It is one flat block in ASAP7 at 1.06 GHz (0.943 ns) with 13 SRAM macros, configured and fed by firmware over an AHB-Lite slave on a 400 MHz fabric clock.

![routed block](runs/routed.png)

The routed block of run `route-14` (commit `b74d6ad`, drawn from its final database, and identical byte for byte to the pictures of route-12's and route-10's; the cells, coloured by unit, without the fill): the eight node banks along the north edge in four mirrored pairs, each channel between them with rows only at its north end, where the bank's clock buffer and address drivers stand; the walk engine (purple) below the banks, the range cache (blue) and request unit (orange) beside the request pins on the west edge, the miss queue (red), verdict unit (green), count macros and counters (brown) on the south edge, and the AHB slave and clock-domain crossing in the north-west corner.

## Targets and measured results

**The present commit is not signed off: its whole `signoff run` gives SIGNOFF OPEN, with every check passing but the goals, where the miss throughput on the deepest twelve-level tree of 2,048 regions (3.139 cycles a miss with nodes in address order and 3.098 in level order, for at most 3.0) stands in the pending list.** The cause is in the walk engine: eight contexts at two cycles a level, both fixed by the requirements, need 2.75 cycles a miss at that tree's mean depth of 11.0, and retries after reads that meet in one of the eight banks add 0.28 and 0.21 at the rate of random collisions (Testbench on the full RTL, Deepest twelve-level tree, in `runs/`). Run `route-14`, one uninterrupted `make signoff` of commit `b74d6ad` in a fresh clone with an empty HOME (2 h 52 min), built release 1.1's layout again with every figure of route-12, and its whole `signoff run` failed only the record check, since the shift mode now times `scan_en` (47,619 timed endpoints against the recorded 38,785); with that row renewed at `90c1689`, the whole `signoff run` on its databases (run `route-14b`) gives

    SIGNOFF OPEN yarkergate_mag (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, levels, faults

and every own check, the scaled IR drop, the pin order and the hand-off views pass in route-14 (Clean-checkout runs, Run route-14 and route-14b). Run `route-15`, one uninterrupted `make signoff` of commit `636c7c8` in a fresh clone with an empty HOME (2 h 42 min), whose bench adds the dereg run's job 9 part, built the same layout with the same figures and the same record file, gives the same line in its whole `signoff run` with the gate-level runs passing, passes every own check, the scaled IR drop, the pin order and the hand-off views, and exits with status 0 (Clean-checkout runs, Run route-15). Release 1.1 was signed off with the miss throughput measured on the shallowest twelve-level tree only; its RTL is the present RTL, so it misses the target on the deepest tree by the same figures.

**Release 1.1 stays the release: release 1.2 (release 1.1 with ERRORS writable, as a functional ECO on release 1.1's final database) is not signed off.** The ECO's logic is complete and passes sign-off's equivalence, structure, crossings and frozen checks on its placed database (trial eco-15d), and the bench, mutants and coverage on the patched sources, but its detailed routing of only the changed nets ends with 350 router violations among the new nets and their old neighbours in every attempt (trials eco-15e and the release run's ECO, with DRT-1231 rounds and with the wires of the nets that the violations name taken off twice), so the script routes every net again, which the goal on rerouted nets (1,000) cannot meet. The ECO configuration's sign-off and own checks had not ended when these records were written (Release 1.2: writable ERRORS as a functional ECO, in `runs/`).

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | `0fd4982` | `route-9` (make signoff of `c4c5ca3`) | SIGNOFF PASS; the own clock-tree check failed |
| 1.1 | `e6300e4` | `route-12`; again in `route-13` (commit `4320349`, the same flow files) | SIGNOFF PASS with 29 checks, 0 of 8 own checks failed, `signoff run --release` passes; `make signoff` exits with status 0 |
| 1.2 (ECO) | `d37f357` | `eco-15` in route-13's clone | not signed off: partial routing of the changed nets ends with 350 violations |
| none (present) | `636c7c8` | `route-15`; before it `route-14` (`b74d6ad`) and `route-14b` (its whole `signoff run` at `90c1689`) | SIGNOFF OPEN: only the two deepest-tree goals open, listed as misses; 0 of 8 own checks failed |

Releases are named by their commits; the repository holds no tags.

**Release 1.1 is signed off: run `route-12`, one uninterrupted `make signoff` of commit `e6300e4` in a fresh clone with an empty HOME, gives SIGNOFF PASS in its whole `signoff run`, every one of the block's own checks passes, and `make signoff` exits with status 0** (Status). It ran from synthesis through the GDS, the whole `signoff run`, the own checks, the scaled IR drop, the pin order and the hand-off views in 2 h 46 min (Clean-checkout runs, Run route-12, in `runs/`). Commit `e6300e4` has the flow, script and RTL files of commit `eda3533`, whose run `route-10` stopped after its final stage when the machine's session ended and was finished in its clone as run `route-10b`; route-12 gives every figure of route-10b, and `runs/signoff.csv` written from either report is the same file. Its whole `signoff run` in modes `func` and `shift` at SS, TT and FF passes 29 checks, among them slack (setup and hold at every corner in both modes), clocks (port skew), electrical (transition and capacitance), routing, DRC, LVS, equivalence, gate-level simulation, crossings, power, static IR drop and the record of the figures, with lock, frozen, antenna, levels and faults not applicable (lock because a clone outside the project's checkout has no source of the locked limits to compare; `signoff run --only lock` in the checkout passes 2 of 2 at `e4ea4f0`):

    SIGNOFF PASS yarkergate_mag: 29 passed; not applicable: lock, frozen, antenna, levels, faults

`signoff run --release` on route-12's databases at commit `e6300e4` also gives SIGNOFF PASS with the release bars (report `release: true`). Release 1.1 is commit `e6300e4`. After it, the ECO stage's script gains an option that is off by default (`FLOW_ECO_REROUTE=changed`, trial eco-14a), and release 1.2's files are added beside release 1.1's. Run `route-13`, one uninterrupted `make signoff` of commit `4320349` in a fresh clone with an empty HOME (2 h 43 min, exit status 0 captured in its log), gives SIGNOFF PASS with 29 checks, 0 of 8 own checks failing, and route-12's figures: its tree-stage database and final DEF equal route-12's byte for byte, and `runs/signoff.csv` written from its report is the committed file. Release 1.0 (commit `0fd4982`, run `route-9`) can still be rebuilt from its commit with `make signoff`; it passed `signoff run` but failed the own clock-tree check. Against it, release 1.1's tree stage gives every far clock gate and the fabric crossing's capture gate an early clock of its own through tap chains, balances the gated branches by whole buffers, raises the fabric clock to its latest branch, and the global-route repair keeps a 15 ps setup margin (Clock tree, hold buffers and port timing, Tree stage, thirteenth trials); the table of release 1.0 against route-10b, whose figures route-12 repeats, is in Clean-checkout runs, Run route-10 and its completion, route-10b.

Of route-12's own checks, the netlist simulation, the port-register check at SS, TT and FF, the clock-tree check at SS, TT and FF and the cell check pass (0 of 8 failed), and so do the scaled IR drop, the pin order and the hand-off views.

| target (the specification's) | limit | measured | run, commit |
|---|---|---|---|
| hit throughput, `bench_hit_cycles_per_check` | at most 1.0 | 1.0 | `route-14b`, `90c1689`, bench |
| hit latency, `bench_hit_latency_cycles` | at most 5 | 5 | `route-14b`, bench |
| miss latency, 12 levels, `bench_miss_latency_cycles` | at most 32 | 31 | `route-14b`, bench |
| miss throughput, shallowest twelve-level tree, address-order nodes, `bench_miss_cycles_per_check` | at most 3.0 | 2.88 | `route-14b`, bench |
| miss throughput, shallowest twelve-level tree, level-order nodes | at most 3.0 | 2.847 | `route-14b`, bench |
| miss throughput, deepest twelve-level tree, address-order nodes, `bench_deepest_tree_miss_cycles_per_check` | at most 3.0 | **3.139, missed** (3.131 to 3.139 over nine seeds); in the pending list | `route-14b`, bench |
| miss throughput, deepest twelve-level tree, level-order nodes, `bench_deepest_tree_level_order_miss_cycles_per_check` | at most 3.0 | **3.098, missed** (3.098 to 3.115 over nine seeds); in the pending list | `route-14b`, bench |
| walks that all end on level 12 of the deepest tree (reported), `bench_deep_miss_cycles_per_check` | none | 3.402 (route-12's bench measured 3.43 on the shallowest tree's level 12) | `route-14b`, bench |
| core clock at SS with OCV, routed | slack not negative | +1.3 ps (TT +150.0 ps, FF +215.1 ps; shift +662.6 ps at SS, with `scan_en` timed; route-9: +1.8 ps) | `route-14b`, whole `signoff run` |
| hold, routed | slack not negative | +4.2 ps at FF, +10.5 ps at TT, +5.3 ps at SS, both modes; the shift mode includes the paths from `scan_en` | `route-14b`, whole `signoff run` |
| port skew at SS | 5% of the period (47.15 ps) | 25.9 ps in `func`; 34.5 ps of 500 ps in `shift`, where `scan_en` makes 8,532 registers port registers (route-9: 17.2 ps, route-7: 58.8 ps) | `route-14b`, whole `signoff run` |
| port registers from the mean (the Clock tree targets) | 30 ps | none over at SS, TT or FF (route-7: 44 over at SS) | `route-14`, own check |
| clock tree: transition, gated branches, skew, insertion at SS | 85 ps, 20 ps, 94.3 ps, 314 ps | 74.1 ps, 16.6 ps (fabric clock 5.9 ps), 61.3 ps, 305.3 ps; at TT 64.7, 13.6, 41.9 ps and at FF 61.0, 11.9, 37.4 ps (route-9: 148.7 ps, 14.0 ps, fabric clock 21.6 ps, 46.9 ps, 297.4 ps) | `route-14`, own check |
| clock slew at the registers, TT | 60 ps | 38.61 ps (route-9: 46.14 ps) | `route-14b`, whole `signoff run` |
| signal transition, SS | 320 ps | 314.0 ps (route-9: 310.6 ps; route-8: 326.1 ps on 2 pins) | `route-14b`, whole `signoff run` |
| placed cells | about 50,000 | 53,982 routed, 1,445 of them hold buffers (route-9: 53,410 and 1,493; route-7: 54,231 and 2,347) | `route-14b`, whole `signoff run` |
| `CACHE_ENTRIES` | 24 to 48 | 24 (32 gave 55,825 synthesised cells) | synthesis, `7589d59` |
| utilisation | 56% | 58.1% routed: cells, taps and macros over the core, as sign-off counts it; the own cell check also prints 57.8% without the taps, the figure that it holds to its 70% bound | `route-14b`, whole `signoff run` |
| outline | about 1.4:1, at least 212 um wide, at most 37,800 um2 | 228.96 x 164.97 um (1.39:1, 37,771.5 um2) | `route-14b`, whole `signoff run` |
| SLVT share | at most 32% of the cells | 4.9% of the cells (2,666 of 53,982), 3.9% of the area, after the VT stage's 72 swaps; no dont-use cell; the own cell check holds the count and prints the area | `route-14`, own cell check |
| signal layers | M1 to M7 | M2 to M7 (M2 102,413 um, M3 158,333, M4 144,135, M5 71,345, M6 105,716, M7 9,145 um; 591,087 um and 701,294 vias), M8 and M9 power only | `route-14b`, whole `signoff run` |
| peak power (estimate) | none | 48.14 mW at TT over the peak workload, of which 28.15 mW in the 13 SRAMs, 7.40 mW in the clock tree and 1.80 mW leakage (route-9: 47.67 mW) | `route-14b`, whole `signoff run` |
| static IR drop (estimate) | 2.4% a rail at the workload's power | 2.15% (15.1 mV), fed only at the bumps | `route-14b`, whole `signoff run` |
| static IR drop at 1.25 times the power (estimate) | 3% a rail | VDD 2.69%, VSS 2.51% (`make ir-scaled` on sign-off's own rail voltages) | `route-14` |
| DRC, LVS, routing, antennas | clean | DRC, LVS and routing pass; detailed routing and the ECO stage end with 0 router violations; the kit has no antenna rules | `route-14b`, whole `signoff run` |

Bench figures are the whole `signoff run`'s; the bench, mutants (30 of 30, 19 of 20 in control logic) and coverage also pass in CI dry runs (`bf7e46f`, 823 s; `e96bb04`, 821 s; `c4c5ca3`, 704 s; `c94441d`, 819 s; `e6300e4`, 798 s; `481fc75`, 707 s; `779ad6f`, 792 s; `a65ee08`, which carries route-14's records, 1,007 s; `636c7c8`, whose dereg run gained the job 9 part, 805 s). The power and IR figures are estimates: the SRAM power is the specification's per-macro figure and the kit's SRAM views are typical-only placeholders (the Power chapter of the reference manual).

## Status

Closed:
- The full-size RTL passes its self-checking testbench (sixteen runs) through `signoff`, on the RTL and as gate-level runs of the synthesised and final netlists; 30 of 30 mutants and 19 of 20 in control logic are caught, and the survivor (94) is shown equivalent by two proofs run outside the repository (Testbench on the full RTL). Coverage: 100% of lines (1,002), 433 of 434 branches (route-14b). The deep run's two miss-throughput figures fail their goals (Open).
- The two Murphi models of the deregistration protocol and of the pipeline pass (`make model`, outside CI).
- The placed design meets the floorplan rules (`make check-plan`) and its constraints (`signoff run --early`).
- Whole sign-off with every own check, for release 1.1 against its targets of the time: one uninterrupted `make signoff` of commit `e6300e4` in a fresh clone with an empty HOME (route-12, 2 h 46 min) gives SIGNOFF PASS, 0 of 8 own checks fail, and it exits with status 0; `signoff run --release` passes on its databases. Route-10 and its completion route-10b (commit `eda3533`, the same flow files) gave the same figures. Release 1.0's run route-9, one uninterrupted `make signoff` of commit `c4c5ca3` in a fresh clone with an empty HOME (2 h 51 min), gave SIGNOFF PASS with the own clock-tree check failing. Run route-14 built the same layout with the same figures, and the whole `signoff run` on its databases (route-14b, `90c1689`) passes every check but the goals, which are open on the deepest-tree miss throughput; at the present bench, run route-15 (`636c7c8`) gives the same, with 0 of 8 own checks failing and the scaled IR drop, the pin order and the hand-off views passing.
- The clock tree meets the specification's Clock tree targets at SS, TT and FF on the final layout (route-12 and route-10b: worst tree transition 74.1 ps at SS for 85 ps, gated branches within 16.6 ps of the free registers and the fabric clock's within 5.9 ps for 20 ps, skew 61.3 ps for 94.3 ps, insertion delay 305.3 ps for 314 ps; route-9 had 40 misses at SS, 23 at TT and 17 at FF, up to 148.7 ps). Cause of route-9's misses: each walk context's registers feed the compare units of all eight banks, so placement spreads them in four groups 40 to 98 um from their gate, and every earlier fix hung the gate's clock off the tree already balanced for the free registers. The tree stage now gives every far gate, and the fabric crossing's capture gate, an early clock of its own through tap chains off the gates' part of the tree or one tap on the port net, so that the gate can drive its quarter buffers through buffer chains and still land within 20 ps; gated branches are balanced by whole buffers and the fabric clock is raised to its latest branch (Clock tree, hold buffers and port timing, Tree stage, thirteenth trials; the specification's Clock tree steps). Larger gates, gate copies, late gates lifted a level, a buffer per quarter and halfway repeaters were tried before it (Clock tree, hold buffers and port timing, up to Tree stage, twelfth trials), and moving the job table at placement did not shorten the walk contexts' spread (fp-13W, fp-13E).
- Setup, hold and port skew are met in both modes at SS, TT and FF on the routed block (route-12 and route-10b: setup +1.3 ps at SS, hold +4.2 ps at FF, port skew 25.9 ps for 47.15 ps; route-9: +1.8 ps, +3.3 ps, 17.2 ps). The causes read in route-7's clock paths were fixed at the tree stage: the leaf balancer had delayed a tree net's driver for one early register on it and so made seven leaves about 55 ps late, the compare units' port registers among them; each wide gate net now reaches its leaves through a buffer per quarter; and the channels between the banks keep rows at their north end, where the SRAM clock buffers stand beside their pins (Clock tree, hold buffers and port timing).
- Signal transition: the ECO stage's rerouting had left two counter-unit pins at 326.1 ps at SS for 320 ps (route-8). The VT stage now gives the SLVT twin of its driver, with the same outline and pins, to each net within 5% of the limit; in route-12 and route-10b the worst transition is 314.0 ps, on a net whose driver, a scan register, has no SLVT twin (route-9: 310.6 ps).
- The own port-register check passes at SS, TT and FF.
- The design-review findings each have a test or a run, and 26 of the 27 are closed (Design review); finding 1.8, miss throughput at twelve levels, is open (Open). The fix of finding 3.1 is part of the release 1.2 patch, so release 1.1 keeps the case of a JOB write that it describes.
- The hand-off views (`make views`: GDS, abstract LEF with the bump supply pins, Liberty at SS, TT and FF written one corner a session, netlists, SPEF, SDC) are built from route-12's final database (and were from route-10b's) and hold to each other; the pin order is read from the final DEF and holds to `flow/pin_order.cfg`; both checks refuse their bad inputs.
- The static drop of each rail at 1.25 times the workload's power is derived from sign-off's own rail voltages (VDD 2.69%, VSS 2.51% in route-12 and route-10b, for 3%; maps runs/ir_vdd_route10b.png and runs/ir_vss_route10b.png, which route-12's maps equal byte for byte).

Open:
- Miss throughput on the deepest twelve-level tree of 2,048 regions: 3.139 cycles a miss with nodes in address order and 3.098 in level order, for at most 3.0 (route-14b; two goals in the pending list). Eight contexts at two cycles a level give 2.751 at its mean depth of 11.0; retries after a lost bank add 0.279 and 0.206, a new miss blocked at the root bank 0.066 and 0.096, and re-reads 0.043 and 0.045. The retries alone exceed the 0.25 cycles of margin and occur at the rate of random collisions in eight banks, so neither another arbiter order (youngest first gave 3.185) nor another bank select removes them; a skid for a second finishing walk (3.110) and a new miss winning the root bank (3.134) were not enough. Reading the roots of up to three queued misses ahead, so that a context starts at level 2, gave 2.897 and 2.864 in an unkept prototype; it changes the walk engine's hold time and adds a ninth key input to the compare units, which lie on the block's worst routed path, so it needs a design review and a new layout (Testbench on the full RTL, Deepest twelve-level tree). While the two goals stand in the pending list, a slower walk engine on this tree is caught only by the miss-latency and workload runs.
- The shift mode times `scan_en` from the `core_clk` edge into the flops of both clocks, so the tester must run the two shift clocks in phase and keep a full shift period from the fall of `scan_en` to the capture edge; a capture at speed is not timed (integration notes, Boundary timing).
- Setup at SS is met by 1.3 ps, and only after the VT stage's second session (five launch clock buffers and two registers to SLVT took it from -27.3 ps). The loss from the global-route estimate to the extracted layout grew to 41.6 ps with the new tree and the 15 ps repair margin (route-9: 29.5 ps without the margin; margin-12a: 25.0 ps with it on release 1.0's tree): the worst paths end at bank 0's compare-unit outcome registers, whose gate takes its clock through four taps from the port net; that clock came 18 ps earlier on the extracted wires than on the estimate, and a feed from the port shares no clock path with the free tree, so pessimism removal gives nothing on those paths (Clean-checkout runs, Run route-10 and its completion, route-10b). The ECO stage still routes every signal net again (5,121 s in route-10), (2,579 s in route-12): rerouting only the changed nets stopped on DRT-1231 in route-4, and in trial eco-14a (the off-by-default `FLOW_ECO_REROUTE=changed`, which frees the named pin's cell and routes again) it took 3,675 s and left 3,452 router violations (ECO stage: routing only the changed nets, in `runs/`).
- The bench has no case in which hits of a command's job wait in the verdict unit's hit output FIFO behind the output register while the command marks them. A fault that drops those kept marks (`hit_marked` ANDed with the present mark instead of ORed) passes every run; the same fault in the walk-verdict buffer is caught by the dereg run's job 9 part (Testbench on the full RTL, Checks added).
- The SRAM views add 1.76 mW of placeholder leakage and pin energy on top of the specification's figures (Power).
- The tree stage still carries the options of its failed trials, off by default (`FLOW_GATE_COPY`, `FLOW_WIDE_GATES`, `FLOW_GATE_SPOKES`, `FLOW_GATE_HANG` and others), and positional parameter strings. They stay because release 1.1's scripts are frozen.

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
| `make eco-sources`, `make eco-bench` | the copy of the sources under `build/eco/src` with the patches in `eco/` applied, and the bench on it |
| `make eco-synth`, `make eco-edits`, `make eco-route`, `make eco-final`, `make eco-gds` | release 1.2's functional ECO: the patched copy synthesised with release 1.1's settings, the changed registers and their new cones (`eco/changed_cones.py`), the ECO on release 1.1's final database (`eco/functional_eco.tcl`), release 1.1's final stage on it, and its GDS |
| `make eco-signoff` | the ECO and then the whole `signoff run` of `signoff/yarkergate_mag_eco.toml`, the frozen table's exceptions against the run, and every own check, the scaled IR drop, the pin order and the hand-off views on the ECO's database; it builds release 1.1's database first where it is absent |
| `make release-1.2` | `make signoff` and then `make eco-signoff`, with each exit status printed |
| `make eco-cases`, `make eco-picture`, `make eco-record` | the frozen exceptions' check against a bad input, `runs/routed_eco.png`, and the ECO's rows of `runs/signoff.csv` |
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
| `signoff/` | the sign-off configurations of release 1.1 and of the release 1.2 ECO, and the specification's locked limits |
| `eco/` | release 1.2's change as patches to the RTL, the reference model and the testbench, and the ECO's scripts |
| `doc/` | the reference manual: interface and programming, unit interfaces, specification, integration notes, power, models, design review |
| `runs/` | the run table, run records and the layout picture |
| `tests/` | unit benches, the power simulation wrapper, and the bad inputs of every own check |
