=============================================
Detailed routing, ECO and whole sign-off run
=============================================

This record continues run ``route-3`` (Clock tree and routing, third pass) from its global-routed database ``5_1_grt.odb`` in ``build/s3b``: detailed routing with a last iteration, the final database and GDS, the first whole ``signoff run`` in modes ``func`` and ``shift`` at SS, TT and FF, the project's own checks on the final results, and an ECO stage on the routed database. RTL of ``645b05c``; the scripts of each step are named with it. Detailed routing and the ECO stage ran on eight threads, the rest on four.

Detailed routing
----------------

The stage now stops after its ninth iteration (``-droute_end_iter 8``; the router counts from 0) and writes a DRC report at each (commit ``3bb8e08``). From the same database and thread count it repeated route-3's first run exactly, iteration by iteration (20,784, 3,390, 2,675, 140, 68, 50, 49, 49, then 39), and took 7,594 s in all (``logs/stage_times.txt``; the router's own count is 1 h 59 min 52 s, 25.3 GB at its peak)::

   [INFO DRT-0199]   Number of violations = 39.
   Total wire length = 552334 um.   (M2 94,958, M3 153,144, M4 127,097, M5 65,820, M6 98,019, M7 13,294)
   Total number of vias = 693468.
   [INFO ANT-0002] Found 0 net violations.

The 39 markers of ``route_drc.rpt``:

================ ===== =============================================================================
rule             count where
================ ===== =============================================================================
Rect Only        33    M4 27 and M5 12 in all; at the vias of ``clknet_0_core_clk``, ``clknet_1_0__leaf_core_clk``, ``clknet_1_1_0_core_clk_regs`` and ``core_clk``, three markers a via
Metal Spacing    5     M4, ``clknet_0_core_clk`` against VDD and VSS at (83.6 to 89.0, 65.4 to 65.6) um, and ``walk_engine/bank_rdata[293]`` against VDD beside it
Lef58EolKeepOut  1     M4, ``walk_engine/bank_rdata[293]`` against VDD at (88.9, 65.1) um
================ ===== =============================================================================

Every marker lies on a net of the clock trunk, which global routing gives a rule of double width and double spacing, or beside one. The wide wire and the via's enclosure together make a shape that is not a rectangle (LEF58_RECTONLY on M4 and M5). The sign-off deck finds the same wires again from its side: M4, M5 and M6 W.3 (a width of twice the minimum is barred) and M4, M5 AUX.3 (bends) below.

Extraction
----------

The first extraction of the routed database gave a setup slack of +54.3 ps and a hold slack of -101.3 ps, which were wrong: ``read_spef`` had annotated none of the nets of a unit. The block is one flat module whose names keep their units' prefixes (``walk_engine/_7732_``), and the reader takes each ``/`` for a module boundary::

   [WARNING STA-1648] .../5_2_route.spef line 148550, instance walk_engine/_7732_:A1 not found.
   [WARNING STA-1648] message limit (1000) reached. This message will no longer print.
   Found 49414 unannotated drivers.
   Found 6372 partially unannotated drivers.

Escaping the ``/`` in the names did not help; writing the SPEF with ``|`` as its divider and reading it with the reader's divider set to that left 426 drivers without parasitics (nets with no wire). ``flow/scripts/spef.tcl`` does this for every stage and own check that reads a SPEF, and stops when more than 1,000 drivers are left bare; it stopped on the routed database's first SPEF (divider ``/``, 49,414 bare). Extraction also drops the router's patches from the database in memory, so the final stage writes its database, DEF and netlist before it extracts, and the ECO stage reads a SPEF written in a session of its own (commits ``e420480``, ``35536f3``).

With the SPEF read in full, the routed database before any ECO has -76.6 ps of setup slack at SS (TNS -42,716.4 ps) and -17.1 ps of hold slack at FF. Sign-off's own extraction gives the same setup figure to 0.1 ps (below).

Final database and GDS before the ECO stage
-------------------------------------------

The final stage (fill of both threshold-voltage flavours, since the legaliser fills beside each cell with its own flavour and stopped with DPL-0050 on the LVT fill alone) and the GDS ran on a copy of the routed database in ``build/s4pre`` (227 s for both), so that the whole sign-off run could start while the ECO stage ran.

Whole sign-off run
------------------

``signoff run -j 6`` on that final database and GDS, with the project's configuration and its ``[files]`` pointed at ``build/s4pre`` (2,735 s, without ``--record``): 23 checks pass, 4 have nothing to judge (frozen, antenna, levels, faults), and 6 fail besides ``record``, which wants a recorded run. Each miss got a row in ``signoff/pending`` (commit ``dc0d92e``). A recorded run on the same files was stopped part-way, with the same results so far, once the ECO stage's GDS was ready:

=========== ============================================================================================================
check       result
=========== ============================================================================================================
slack       setup at SS -76.6 ps (1,210 of 19,295 endpoints, 42.72 ns in all), ``walk_engine/bank[0].compare/read_owner[1]`` to ``out_terminal``; setup met at TT (+129.5 ps) and FF, and in mode ``shift`` (+677.1 ps at SS). Hold -17.1 ps at FF (300 endpoints), -15.6 at SS, -12.1 at TT, the same in both modes: walk-context key registers fed by the miss queue's head entry
electrical  slew at SS: 14 pins over 320 ps, worst 343.6 ps at two fan-out buffers of a compare unit's ``read_owner``; 5 at TT and FF
clocks      clock slew at TT: 31 register clock pins over 60 ps, worst 115.9 ps (range-cache entry 11); port skew at SS: walk context 3's ``key_first[18]`` at 361.8 ps against a mean of 306.1 ps over 708 port registers (55.7 ps for 47.15 ps)
routing     the router's 39 markers above: ``rules/Rect_Only/M4`` 21, ``rules/Rect_Only/M5`` 12, ``rules/Metal_Spacing/M4`` 5, ``rules/Lef58EolKeepOut/M4`` 1; no opens, shorts or wires outside the die
drc         31 markers in 5 rules that stock blocks don't break: M4.W.3 13, M4.AUX.3 10, M5.AUX.3 4, M5.W.3 2, M6.W.3 2, all at the trunk's wires; 71,145 markers in 20 rules that stock blocks break too are not judged; 79 of 391 windows
ir          3.45% on VDD (24.2 mV) and 3.28% on VSS (22.9 mV) at 47.25 mW, for 2.4%, worst at ``clkbuf_sram_5`` (99.1, 162.3) um
=========== ============================================================================================================

Passing, among others: lvs (7 of 7), equiv (6 of 6), gatesim (24 of 24), bench (16 of 16), mutants, coverage, crossings (9 of 9), sdc, constrained, exceptions, corners, parasitics, placement, macros, grid, power (47.25 mW: macros 28.04, switching 8.29, internal 12.29, leakage 1.78, clock 6.82), goals.

Figures of the run: 57,687 placed cells, 8,306.5 um2 of cells, 58.5% utilisation, 552,334 um of signal wire, 693,468 vias, clock latency 306.1 ps at SS (226.1 ps at TT), clock skew 100.1 ps, 8,765 registers.

Causes and next steps, miss by miss:

* Setup. The compare units' paths from ``read_owner`` run through two placement buffers of up to 145 ps at SS (an SLVT BUFx12f behind an INVx5 driving 43 fF) into the outcome registers, and the outcome registers feed the miss queue 40 to 110 ps before their own clock. The ECO stage's repair on the extracted wires takes -76.6 ps to -50.5 ps (below); the rest needs the outcome registers clocked near their loads, in the tree stage.
* Hold. The repair at global route worked on estimated wires; the ECO stage repairs on the extracted ones.
* Clock slew. Five range-cache entry leaves (a BUFx12 and 15 registers each) have their registers far apart, and the far pins' slew follows the wire. ``flow/scripts/leaf_split.tcl`` gives such a leaf a copy of its buffer at the centre of its far registers, at the leaf's own level of the tree; read on this database, 13 leaves exceed 60 ps of slew or 20 ps of arrival spread at SS (5 over 75 ps, 2 over 90 ps). It is not yet in a stage.
* Port skew. The one late port register sits on a late leaf of walk context 3's gate; the leaf split does not reach it.
* Routing and drc. All at the trunk's double-width wires; the ECO stage reroutes the trunk at default width with double spacing.
* IR. The drop over the logic is 5 to 11 mV; it climbs along the 15 um channel between the north banks to 24 mV at its north end, beside the SRAM clock buffer ``clkbuf_sram_5`` (``runs/ir_vdd_route3.png``, ``runs/ir_vss_route3.png``, drawn by ``scripts/drop_map.py`` from sign-off's voltages after the ECO stage, colour scale 0 to 24.5 mV). Read from the final database's VDD wires in that channel (x 98.2 to 113.2 um between banks 2 and 3): its west M5 strap (x = 99.8 um) ends at the last M6 strap (y = 154.4 um; the M6 pitch of 10.8 um puts no further strap below the core's top at 162.8 um), while its east M5 strap (x = 110.6 um) runs to the top. The rows of the channel's top 8 um near its west side are therefore fed only through their M1 and M2 rails from 11 um away. M5 straps extended to the core edge, or an M6 strap near it, change the grid stage and every stage after it.

Own checks on the final results
-------------------------------

``make own-checks`` and ``make scan-flush-final`` on ``build/s4pre`` (IR at 59.1 mW, 1.25 times the run's 47.25 mW):

================================ ==========================================================================================
check                            result
================================ ==========================================================================================
netlist (four-state, Icarus)     PASS: 5 control outputs known in 700 core and 264 fabric cycles, 4 reads answered
port clocks SS, TT, FF           PASS: every port register within 30 ps of its clock's mean (SS: 623 core_clk registers, 295.6 to 350.3 ps, mean 323.5 ps)
cells                            FAIL: 24 dont-use cells, NAND2xp67_ASAP7_75t_SL 23 and NOR2x1p5_ASAP7_75t_SL 1; utilisation 58.2%, SLVT 1.3% of the cell area
ir drop                          PASS: VDD 2.73%, VSS 2.64% at 59.1 mW, limit 3.0% a rail
scan flush                       PASS: 16 of 16 chains, 1,154 shift cycles (314 s)
================================ ==========================================================================================

Three weaknesses of the own checks show against sign-off here, and stay listed:

* The port-register check finds 623 ``core_clk`` port registers where sign-off counts 708, and passes at SS where sign-off finds walk context 3's ``key_first[18]`` 55.7 ps off the mean; the registers that it misses are not yet known.
* The IR check gives 2.73% at 1.25 times the power where sign-off gives 3.45% at the power itself: it spreads the power differently (the SRAMs' share in particular) and understates the drop in the bank channels.
* The dont-use cells come from timing repair. The first two (one NAND2xp67 and one NOR2x1p5, both SLVT) are in the database after global placement: ``flow/scripts/global.tcl`` bars SLVT for ``repair_design`` and then lifts that bar with ``unset_dont_use *_ASAP7_75t_SL``, which lifts the ``*xp*`` and ``*x1p*`` bar for SLVT cells too; since commit ``f6a6960`` the stage bars them again, and a placement of the same scan netlist (``place-24d``) has none. Later ones appear in stages whose sessions bar them (18 after the repair following the tree, 23 after global route, 38 after the ECO stage); the repair's threshold-voltage swap is suspected there and has not been isolated (``repair_timing -skip_vt_swap`` exists). They stay in the database until an ECO swaps them.

ECO stage
---------

``flow/scripts/eco_extract.tcl`` (139 s) extracts the routed database in a session of its own, and ``flow/scripts/eco_route.tcl`` (5,036 s on eight threads, commits ``be63166`` to ``35536f3``) reads that SPEF and then:

1. repairs slew, setup and hold on the extracted wires, with the enable ``scan_en`` left free so that shift paths get hold repair, as at the earlier stages;
2. legalises with every unchanged cell locked, so that only new and resized cells move (up to 6.9 um);
3. reroutes every net whose pins changed, moved or are new, every net that the router's report names, and the 14 trunk nets, which it gives a rule of double spacing at the default width (``clock_trunk_spaced``), keeping every other wire: incremental global routing, then detailed routing.

=========================================== =========================================================================
step                                        result
=========================================== =========================================================================
routed database, extracted                  setup -76.6 ps at SS (TNS -42,716.4 ps), hold -17.1 ps at FF (sign-off's figures on the same layout)
slew repair                                 2 buffers
setup repair                                -76.6 to -50.5 ps (TNS -11,980.1 ps, 878 endpoints): 457 cells resized (435 of them to the other threshold voltage, 22 up), 5 clones, 22 pin swaps
hold repair                                 638 buffers, worst hold +5.0 ps after it
nets rerouted                               2,466 changed by the repair, 3 named by the router's report, 14 of the trunk
detailed routing                            3,406, 226, 134, then 0 violations, in 26.6, 28.6, 4.6 and 2.4 minutes; 552,906 um, 696,793 vias
after the ECO, extracted                    setup -52.3 ps at SS (TNS -29,499.9 ps), hold +3.4 ps; one pin 1.2 ps over the slew limit
final stage (fill, extraction)              setup -52.3 ps (TNS -30,277.7 ps); 235 s
=========================================== =========================================================================

The router's first two iterations still work over the whole die, whatever is left to route: 55 of the 62 minutes. Setup lost 1.8 ps and 17.5 ns of TNS between the repair's estimate and the extraction of the rerouted layout: the repair ran on the extracted wires of the old nets, and on none for the new ones.

A first attempt of the stage stopped in incremental global routing with congestion (GRT-0116) after a repair on the unannotated SPEF had changed 3,747 nets and added 1,895 hold buffers; with the SPEF read in full the repair changed 2,466 nets, and incremental global routing finished without a message and wrote no congestion report. The stage now leaves any congestion to the router (``-allow_congestion``) and writes its report.

Whole sign-off run after the ECO stage
--------------------------------------

``signoff run signoff/yarkergate_mag.toml -j 8 --record`` on the ECO stage's final database and GDS (``build/flow`` pointing at ``build/s3b``). Its first pass (1,934 s) ended SIGNOFF FAIL only on two pending rows under which nothing failed any more (hold, and port skew, which the trunk's new rule had brought to 47.07 ps for 47.15 ps); they were removed and the run repeated with ``--record`` (1,863 s): ``SIGNOFF OPEN yarkergate_mag (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record``. Its figures are in ``runs/signoff.csv``.

=========== ============================================================================================================
check       result after the ECO stage
=========== ============================================================================================================
slack       setup at SS -52.3 ps (1,156 of 19,295 endpoints, 29.51 ns in all), ``walk_engine/bank[1].compare/out_terminal`` to ``miss_queue/store_entry[776]``; +153.7 ps at TT and +677.1 ps in mode ``shift`` at SS. Hold met at every corner in both modes, worst +4.3 ps (FF), +8.6 ps (SS), +7.5 ps (TT). Pending
electrical  slew at SS: one pin, ``walk_engine/_8175_/B``, 321.2 ps for 320 ps. Pending
clocks      clock slew at TT: 31 pins over 60 ps, worst 116.75 ps (range-cache entry 11), pending; port skew 47.07 ps for 47.15 ps, passes
routing     passes: no marker, no open, short or wire outside the die
drc         passes: no marker in the rules that stock blocks don't break; 71,119 markers in 20 rules that they do break are not judged
ir          3.45% on VDD (24.2 mV) and 3.28% on VSS (22.9 mV) at 47.31 mW, for 2.4%. Pending
=========== ============================================================================================================

Everything else passes: lock, design, size, structure, bench, placement, coverage, crossings, grid, equiv, parasitics, corners, lvs, power, rtl, macros, gatesim, exceptions, constrained, sdc, mutants, goals; frozen, antenna, levels and faults have nothing to judge. Figures: 58,332 placed cells, 8,355.0 um2 of cells, 58.7% utilisation, 552,906 um of signal wire, 696,793 vias, clock latency 298.7 ps at SS, clock skew 108.8 ps, power 47.31 mW at TT (macros 28.04, internal 12.33, switching 8.30, clock 6.82, leakage 1.78); the SRAM views are typical-only placeholders, so the power, the IR drop and every path through an SRAM are estimates.

Own checks on the ECO stage's final results (``make own-checks``, ``make scan-flush-final``): the four-state netlist simulation, the port-register check at SS, TT and FF, the IR check (VDD 2.73%, VSS 2.64% at 59.1 mW) and the scan flush (16 of 16 chains) pass; the cell check fails on 38 dont-use cells (NAND2xp67_ASAP7_75t_SL 37, NOR2x1p5_ASAP7_75t_SL 1), 14 more than before, from the ECO stage's threshold-voltage swaps. The layout picture of the routed block is ``runs/routed.png``.

``make own-check-cases`` on the same results refused 10 of its 11 bad inputs (the two reset-less netlists, the ideal-clock SDC, the SPEF with ``/`` as divider, the three cell edits and the two IR source files). ``tests/cases/clocks/late_port_register.tcl``, which moves the flop behind ``vrd_tag[0]`` onto node bank 2's clock net, passed: after the ECO stage bank 2 is no longer the tree's latest branch (the moved flop reads 350.1 ps against a mean of 323.4 ps). It stays as a listed miss; ``tests/cases/clocks/delayed_port_register.tcl`` puts four buffers ahead of that flop's clock pin instead and is refused (401.9 ps, 78.3 ps off the mean).
