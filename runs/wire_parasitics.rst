=============================================================
Wire parasitics before detailed routing (route-6b databases)
=============================================================

In route-6b the setup repair at global route ended at -36.3 ps, and the extraction of the routed design then
showed -66.3 ps. The global-route log and the extraction log read::

   global_route.log   wns max -36.3   tns max -15234.9
   eco_extract.log    wns max -66.3   tns max -38002.9

The gap was measured on route-6b's own databases, without a new flow run. The global-route estimate
(``estimate_parasitics -global_routing`` on ``5_1_grt.odb``, whose routes are stored as guides on 59,185 of its
59,220 nets) and the placement estimate (``estimate_parasitics -placement`` on ``5_2_route.odb``) were written to
SPEF and compared net by net with ``5_2_route.spef``, which the flow extracted with the kit's rules. Both databases
have the same netlist and placement. Per net, the wire capacitance (coupling counted as grounded), the wire
resistance and the Elmore delay from the driver to every load (with the slow-corner pin capacitance) were compared.
Timing is setup at the slow corner. Everything was run with OpenROAD 26Q2 on 2 threads.

Cause
-----

On signal nets the kit's values already gave the extracted delay on average, but only because their resistance on
M2 to M4 is too high (M2 46.2 ohm/um against 29.7 in the extraction rules), which made up for the detours and pin
access that global routes leave out. The clock nets are the real cause. Their estimated wire delay is 1.46 times
the extracted delay, and the capture registers of the worst paths sit behind longer clock-gate leaf nets than their
launch register, so the estimate sees a later capture clock. On the 100 worst extracted paths (all launched from
``walk_engine/bank[2].compare/out_terminal``, each path timed through the same pins in both analyses), the data path
differs by -3.4 ps on average and the capture clock by 25.2 ps.

The global-route estimate takes every net from ``set_layer_rc`` and has no setting for clock nets
(``set_wire_rc -clock`` acts on the placement estimate only), so no layer values can correct clock and signal nets
together. The clock error remains and is covered by a setup margin.

Fix
---

The proposed ``rc.tcl`` sets the resistance per um of M2 to M7 from the extraction rules (which the routed nets
reproduce to 0.1%) and the capacitance per um from a least-squares fit of the extracted signal nets to their routed
length per layer. Resistance is then scaled by 1.24 and capacitance by 0.96, so that the signal nets' mean delay and
capacitance match. The placement values of ``set_wire_rc`` were fitted in two steps in the same way, separately for
signal and clock nets.

.. list-table:: Estimate against extraction, route-6b (ratios, Elmore delay over loads of 1 ps or more)
   :header-rows: 1

   * - estimate
     - nets
     - values
     - wire C
     - wire R
     - delay, total
     - delay, geometric mean
     - delay, 10% to 90%
   * - global route
     - signal (57,983)
     - kit
     - 1.01
     - 1.18
     - 1.02
     - 1.02
     - 0.77 to 1.38
   * - global route
     - signal
     - extraction rules, unscaled
     - 1.04
     - 1.02
     - 0.84
     - 0.85
     - 0.61 to 1.22
   * - global route
     - signal
     - proposed
     - 1.00
     - 1.16
     - 0.99
     - 0.99
     - 0.71 to 1.42
   * - global route
     - clock (1,202)
     - kit
     - 1.06
     - 1.21
     - 1.46
     - 1.44
     - 1.07 to 1.91
   * - global route
     - clock
     - proposed
     - 1.07
     - 1.20
     - 1.57
     - 1.41
     - 0.99 to 1.89
   * - placement
     - signal
     - kit
     - 0.90
     - 0.79
     - 0.75
     - 0.70
     - 0.39 to 1.43
   * - placement
     - signal
     - proposed
     - 1.00
     - 0.98
     - 1.00
     - 0.91
     - 0.50 to 1.94
   * - placement
     - clock
     - kit (M5)
     - 0.97
     - 0.74
     - 0.93
     - 0.80
     - 0.45 to 1.34
   * - placement
     - clock
     - proposed
     - 1.03
     - 0.83
     - 1.00
     - 0.91
     - 0.48 to 1.56

.. list-table:: Setup at the slow corner, route-6b, estimate against the extracted 5_2_route (-66.3 ps, -38,002.9 ps)
   :header-rows: 1

   * - estimate
     - values
     - WNS (ps)
     - TNS (ps)
     - same 100 worst paths, estimate minus extracted slack (ps)
     - 200 worst extracted endpoints, estimate minus extracted slack (ps)
   * - global route
     - kit
     - -36.3
     - -15,234.9
     - 24.4 (sd 3.6)
     - 21.4 (sd 3.8, 90% 25.9, max 45.0)
   * - global route
     - proposed
     - -53.7
     - -26,805.2
     - 11.8 (sd 5.2)
     - 8.8 (sd 4.0, 90% 13.1, max 28.7)
   * - placement
     - kit
     - -33.1
     - -5,002.7
     - 63.6 (40 paths)
     - 35.7 (sd 7.7)
   * - placement
     - proposed
     - -82.8
     - -43,026.2
     - 21.0 (sd 14.7)
     - -11.8 (sd 9.7)

The endpoint columns cover the 160 to 170 of the 200 worst extracted endpoints that the global-route estimate
also lists among its own worst (about 110 for the placement estimate). With the proposed values the worst extracted path (-66.3 ps) reads -37.6 ps at global route, against -21.3 ps
with the kit's values. Its launch clock is 19.9 ps later than extracted, its data path 3.1 ps slower and its capture
clock 34.8 ps later. Over all 660 endpoints listed by both analyses the global-route estimate is now 2.2 ps
pessimistic on average (sd 9.2 ps), against 2.1 ps optimistic (sd 14.1 ps) before.

Repair margin
-------------

The setup repair at global route should aim at the extracted slack of the worst endpoints. With the proposed
values they read 8.8 ps optimistic on average with a standard deviation of 4.0 ps, so a margin of the mean plus
1.5 standard deviations, 15 ps, covers nine in ten of the 200 worst endpoints (90% point 13.1 ps). The worst
single endpoint (28.7 ps) stays above it. With the kit's values the same rule would need 27 ps. The placement
estimate with the proposed values is pessimistic on average, so the tree-stage repair needs no margin of its own.

Integration
-----------

The stage scripts that set ``set_wire_rc -clock -layer M5`` after ``rc.tcl`` (``cts.tcl``, ``cts_repair.tcl`` and
``global_route.tcl``) replace the fitted clock value and must drop that line. The new signal value lowers the
placement-stage slack (WNS -82.8 ps instead of -33.1 ps on the same database), so the repair at placement and tree
stages will insert more buffers than before. The new clock value also changes what clock tree synthesis and the
clock balancing stage see. The margin goes in ``global_route.tcl`` as ``-setup_margin 15`` on its setup repair.

Not checked
-----------

The calibration and the margin were derived and checked on the same database, and no flow run with the new
``rc.tcl`` was made, so its effect on the routed result is not known. The clock-net error at global route was
measured but its source in the estimate was not traced. Total wire capacitance and resistance of the sign-off
extraction (``SS.spef`` of ``6_final``) agree with ``5_2_route.spef`` within 0.2% over the 59,185 common nets, but
the ECO and VT stages changed the database in between, so nets were not compared one by one. Hold and the fast
corner were not studied. Every slack here rests on the typical-only SRAM models and is an estimate.

Repair margin at global route, measured through detailed routing
----------------------------------------------------------------

Run ``margin-12a`` took run ``rebuild-12``'s tree-stage database (route-9's flow, commit ``94e0b8b`` with every option off) and ran the global-route stage with ``FLOW_GRT_SETUP_MARGIN=15``, which passes ``-setup_margin 15`` to its setup repair, then detailed routing (twelve threads) and the ECO stage's extraction, each with the committed scripts. It is compared with route-9, whose stages up to global route ``rebuild-12`` repeats figure for figure. Kit wire values in both; mode ``func`` at SS.

=============================================== ====================== ======================
figure                                          route-9 / rebuild-12   margin-12a (15 ps)
=============================================== ====================== ======================
setup repair at global route, final WNS         +1.2 ps                +1.2 ps
cells resized by that repair (of them VT swaps) 1,077 (1,036)          1,298 (1,224)
buffers added by that repair                    26                     39
hold buffers at global route                    137                    137
setup after global route (flow report)          0.0 ps, TNS 0.0        0.0 ps, TNS 0.0
setup on the extracted routed layout            -29.5 ps, TNS -496.5   -25.0 ps, TNS -248.4
detailed routing                                0 violations           0 violations
=============================================== ====================== ======================

The repair cannot reach its margin: its worst endpoint is the reset-to-output path ``core_rst_n`` to ``vrd_valid``, which stays at +1.2 ps whatever the margin, so every other endpoint within 15 ps is worked on instead, mostly by swaps to SLVT. The loss between the global-route estimate and the extraction falls from 29.5 to 25.0 ps at the worst endpoint (a compare unit's ``out_next_bank`` register, -25.0 ps) and by half in total. The gain is 4.5 ps of the 29.5 for 188 more VT swaps and 13 buffers; the rest of the loss lies beyond what the estimate shows, and the ECO and VT stages took back 31.3 ps after routing in route-9 (-29.5 to +1.8 ps). The margin is therefore measured but not made the default: a default that changes the routed result belongs with a full run that signs it off, and the 15 ps margin is the one that such a run should take. Not run: the ECO and VT stages, the final database and sign-off on ``margin-12a``; hold at FF after routing was not read. Detailed routing took 4,011 s beside other runs (route-9: 2,364 s).
