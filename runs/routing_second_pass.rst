==========================================
Clock tree and routing, second pass
==========================================

Run ``route-2`` takes the placed database of the current RTL (``make place``, the same figures as run ``place-24b``: 57,220 cells with taps, worst setup slack +1.2 ps with ideal clocks) through scan stitching, a flat netlist, the clock tree, repair, global and detailed routing, fill, the final database and the GDS, with the scripts of commit ``3f8df89``. Timing is in mode ``func`` with 5% OCV, 10% on the SRAMs, SS for setup and both corners for hold, on placement parasitics until global routing. Four threads are used throughout except for detailed routing, which has eight.

Scan chains and the flat netlist
--------------------------------

The stitch stage gave the same 16 chains as before (15 core chains of 568 and 569 flops, one fabric chain of 231), and ``make scan-flush`` shifted its pattern through all 16 chains of the stitched netlist and refused its three bad inputs. The stitched chains join registers of different modules with plain nets, and ``insert_buffer`` crashed (signal 11) on such a net while the hierarchy stood. Hold repair therefore looped on the shift path into ``walk_engine/bank[1].compare/out_limit`` (-14.8 ps) and added buffers without progress. The new stage ``make flat`` moves every instance into the top module before the tree, after which the same insertion worked.

Clock tree
----------

The builder's tree alone leaves the leaf nets of ``core_clk`` 294 to 358 ps from the port at SS, and gives each clock gate a three-level tree of BUFx12 with a fanout of four below it. The gate's own pin is then clocked about 130 ps before its registers, and its enable paths lose that time. Three steps follow the builder in ``flow/scripts/cts.tcl`` (procedures in ``flow/scripts/clock_balance.tcl``):

* each gate's tree is replaced by one level of BUFx12, each beside at most 16 of its registers, and the gate is upsized to ICGx4 (45 gates, 1,351 buffers replaced by 346);
* gated branches whose registers arrive more than half a buffer before the free registers' median (310.8 ps) get BUFx2 at the gate's clock pin, and so do early leaves at their driver (5 and 7 buffers);
* every SRAM clock pin gets a BUFx12 of its own beside a tree buffer input whose net it joins, chosen so that the estimated arrival meets the same target, with a second BUFx12 at the pin when the wire is longer than 30 um, and BUFx2 ahead of it when it comes early.

The SRAM feed took four tries, each read from the arrivals and slews at the pins:

=========================================================== ===================== ==================
SRAM feed                                                   bank clock (ps)       slew at pin (ps)
=========================================================== ===================== ==================
route-1: BUFx4 at the pin, net above the nearest register's 374 to 478            not recorded
BUFx4 at the pin, nearest early buffer input                340 to 400            up to 106
BUFx12 beside an early buffer input, one wire up to 90 um    327 to 357            160 to 193
BUFx12 beside it, a second BUFx12 at the pin over 30 um      302 to 322            27 to 54
=========================================================== ===================== ==================

A BUFx4 takes 69 ps into an SRAM clock pin (25 fF) at SS, and a buffer at the pin left the long wire on the tree net, which slowed that net's other leaves and gave the buffer a 170 ps input slew. In the final tree all 17 SRAM clock pins lie within 302 to 322 ps, the registers within 299 to 361 ps (10% to 90% of leaves 311 to 340 ps), and ``ahb_hclk``'s registers within 167 to 182 ps.

Splitting each core clock gate into copies of at most 16 registers was tried and not kept. The copies (ICGx2) took 98 ps to their registers and have a 96.5 ps setup time at SS, so the worst enable path fell to -250.1 ps before repair, against -122.2 ps with one gate and one buffer level.

Repair after the tree
---------------------

The SDC is read again with the tree marked as built, and ``scan_en`` is left free so that the shift paths are repaired for hold (its setup belongs to the shift mode). Before repair the worst setup path ran from a compare unit's outcome register into a walk context's clock-gate enable, which the gate's setup time (61.5 ps for ICGx4) and its earlier clock make the hardest paths of the block::

   walk_engine/walk_context[4].walk/walk_gate/gate/ENA (ICGx4_ASAP7_75t_L) 1031.9 1154.1 -122.2 (VIOLATED)

Setup repair of the worst endpoint took the others with it, and hold repair with a 5 ps margin at both corners needed 3,414 buffers, most of them on shift paths between chain neighbours on different leaves::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   final |   0 |  3414 |   0 |  +1.2% |   5.001 |   0.000 | walk_engine/walk_context[1].walk/key_first[4]$_DFF_P_/SI
   request/s1_len_minus_one[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1170.2 1182.9  -12.7 (VIOLATED)
   Design area 20988 um^2 58% utilization.

================ ========== ============ ============ =========== =================
stage            WNS (ps)   TNS (ps)     hold (ps)    overflow    instances (taps)
================ ========== ============ ============ =========== =================
placement        +1.2       0.0          not judged   not run     57,220 (5,997)
clock tree       -122.2     -87,383.1    not judged   not run     not counted
after repair     -12.7      -12.7        +5.0         not run     56,026 (5,997)
================ ========== ============ ============ =========== =================

Global routing
--------------

``flow/scripts/global_route.tcl`` connects the supply pins again (the scan flops, repair buffers and tree buffers, about 25,000 pins, were on no supply net since the stages after the grid had added them), puts the 11 trunk nets of ``core_clk`` on a rule of double width and spacing, runs pin access and routes signals on M2 to M7 and the clock on M4 to M7 with a layer adjustment of 0.3. The router needed its extra iterations and ended without overflow, at 26.7% of the derated resources, in 8.5 minutes::

   Total          3945659       1052440           26.67%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 740289 um
   [INFO GRT-0014] Routed nets: 58329

With the global-route parasitics, timing fell as it did in route-1, from -12.7 ps to -377.5 ps (TNS -168,918.5 ps) and hold to -73.6 ps. The stage then repairs slew and capacitance (284 buffers on 156 nets), setup on the worst endpoint and hold at a 5 ps margin, and routes the moved cells incrementally.

Repair after global routing took 55 minutes: 284 buffers for slew, 1,443 cells resized (1,206 of them to SLVT), 74 buffers and 3 clones for setup, and 1,829 hold buffers. Hold repair twice spent several hundred iterations on one shift path (``walk_engine/walk_context[2].walk/key_last[23]`` SI, -60.0 ps) without progress before it moved on. The legaliser then counted 58,212 cells with taps, and the design area was 21,185 um2 (59%)::

   [INFO RSZ-0032] Inserted 1829 hold buffers.
   request/s1_len_minus_one[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1166.9 1213.4  -46.6 (VIOLATED)
   tns max -9778.6

The worst path runs from ``req_len[0]`` through the length decrement of the request unit, a ripple of twelve HAxp5 half adders from the kit's adder map (about 33 ps a stage), into a register that the tree clocks about 48 ps before the mean arrival to which the port budget of 380 ps counts. The decrement needs a faster adder (synthesis without the adder map, as the flow's notes suggest for ASAP7, or a prefix form in the RTL), and that register a later leaf.

Detailed routing
----------------

The first start of detailed routing (eight threads) stopped in its first iteration, after 16 minutes of pin access and track assignment, on 34 nets whose pins lie on the pin edges of banks 5, 6 and 7::

   Failed to find a path between pin walk_engine/bank\[5\].sram/macro/rd_out[4] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net walk_engine/bank_rdata\[644\] in worker of routeBox ( 159600 79800 ) ( 163590 83790 ).

Every failing worker box holds one of those three edges. Global routing had no overflow there, since the shortage is local to the pins. Two causes were found. The M5 straps that run within 3 um outside a pin edge tie each row's rails up with a stack of vias whose M3 and M4 pads sit in the pins' way, and the standard cells are packed up to 0.7 um from the edges (57 cells in the 2 by 4 um box of the first failure). The second start removed the 4,206 rail vias within 3 um outside the 13 pin edges and failed on the same 34 nets, so the vias alone were not the cause. The third start also clears a 2 um strip along each pin edge of movable cells by a placement blockage and detailed placement (9,651 um of displacement in total, at most 5.9 um), and routes the moved nets again before detailed routing. The floorplan itself should keep such a strip free from placement on, with the straps clear of it, which the next placement will do.

The third start also stopped on the same 34 nets. A trial that allowed vias inside the pins on M4 and M5 (``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5``) stopped at once with no access point for ``walk_engine/bank[0].sram/macro/rd_out[0]`` (DRT-0073). The failing worker boxes are those that hold the pin edges of banks 5, 6 and 7, while the edges of banks 0 to 4, with the same pins, route. The cause has not been found, and detailed routing has no result in this run. For the first failing net (``walk_engine/bank_rdata[644]``) the global route ends in an M4 guide from x = 157.32 to 161.88 um over y = 79.80 to 80.37 um, and the pin (``rd_out[4]``, M4, x = 161.748 um, y = 80.010 to 80.034 um) lies on the M4 track at y = 80.028 um, the same track as the router's source access point at the worker's edge (x = 159.6 um). The router thus failed on a straight 2.1 um run along one track with neither cells nor rail vias in its way, which points at pin access or a blockage seen only by the router, to be read with its debug output on that net. The only difference found between the banks that route and those that do not is the position of the pin edge against the track grids: the pin edges of banks 0 to 4 lie at 8, 32, 28, 16 and 12 nm past a multiple of the 36 nm pitch, those of banks 5, 6 and 7 at 0, 32 and 20 nm, with the two orientations counted from opposite sides. A fourth start on a copy, with banks 5, 6 and 7 moved by 16, -4 and -4 nm so that their pin edges lie at the offsets of banks 3 and 2, failed on the same 34 nets in the same worker boxes, so the offset is not the cause either. The failing boxes are all those that hold the pin edges of the three banks, 11 of each.

Cause of the routing stop
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM signal pins are 24 nm squares on M4 at the macro's edge, inside the macro's M1 to M4 obstruction. The eight banks stand in one row, at a height that puts every pin centre 6 nm below an M4 track, so that the track crosses the pin off its centre (the router's DRT-0419 warnings name the bank pins); the five memories on the south edge have their pin centres on M4 tracks. Measured inwards from each bank's pin edge, the first M5 track lies 32, 40, 40, 32 and 0 nm inside the edges of banks 0 to 4, which route, and 24, 8 and 16 nm inside those of banks 5, 6 and 7, which do not. The fourth start's moves had put it 8, 4 and 20 nm inside, still within the pins, which is why it failed as well. The memories on the south edge route with their first M5 track 5 to 33 nm inside.

A fifth start on a copy of the database moved banks 5, 6 and 7 by -8, +32 and -16 nm, which puts their first M5 track 32, 40 and 32 nm inside as at banks 0 to 3, and routed 60% of the first iteration with no DRT-0255 before it was stopped; the first four starts had stopped between 10 and 20%. The cause is therefore the pair of an M4 pin off its track and an M5 track across the pin. The third pass places every macro, by moves of less than one pitch away from the core edge it is flush with, with its pin centres on M4 tracks and its first M5 track 32 nm inside its pin edge (``flow/scripts/macros.tcl``), and routes without the via removal and the cell strip, neither of which had helped.

The global-routed block, with cells coloured by unit as in the placement picture:

.. image:: route2_global.png

Own checks on the global-routed database
----------------------------------------

``make own-checks`` ran on ``results/5_1_grt.odb`` and a netlist written from it (``CHECKS_OUT=build/checks_grt``):

========================= ======= ===================================================================================
check                     verdict figures
========================= ======= ===================================================================================
netlist reset simulation  PASS    5 control outputs known in 700 core and 264 fabric cycles, 4 AHB reads answered
port-register clocks, SS  PASS    core_clk 623 registers, 308.7 to 332.9 ps (mean 320.4), ahb_hclk 215, 169.4 to 186.6 ps
port-register clocks, TT  PASS    every port register within 30 ps of its clock's mean
port-register clocks, FF  PASS    every port register within 30 ps of its clock's mean
cells                     PASS    58.2% of the core with cells and macros, SLVT 2.3% by area (1,677 of 58,212 cells)
static IR drop            FAIL    VDD 12.13 mV (1.73%), VSS 12.63 mV (1.80%) at 44.6 mW, but 2,189 cells off the supply
========================= ======= ===================================================================================

The IR check failed correctly: the 2,189 cells that the repair inside the global-route stage added (0.14 mW) were not yet joined to the supply nets, which the final stage does after fill. Its drop figures are those of the rest, with the grid fed only at the 18 VDD and 22 VSS points under the bumps and the SRAMs at the specification's figures times 1.25. Both worst points lie at the SRAM clock buffer of bank 2 on the north edge. The drop maps:

.. image:: ir_vdd_route2.png

.. image:: ir_vss_route2.png

Not run
-------

Detailed routing has no result, so fill, the final database and netlist, extraction, the GDS, the flush of the final netlist, the own checks on the final results and the whole ``signoff run`` were not run. Timing above is from placement and global-route parasitics, not from extraction. The port-register clock check used global-route parasitics.
