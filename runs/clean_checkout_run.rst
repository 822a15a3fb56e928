==========================================
Clean-checkout run route-4
==========================================

Run ``route-4`` is ``make signoff`` in a fresh clone of commit ``29351e1`` with an empty HOME, in a build folder of its own under ``/var/cache``, started at 10:28:20 UTC. It stopped in the ECO stage at 14:09:24 UTC (see ECO stage), so it has no final database, GDS or sign-off run of its own. Nothing was copied into it: every database from synthesis to the GDS, the SRAM views, the whole ``signoff run`` and the project's own checks come from the committed files. Four threads are used throughout except for detailed routing and the ECO stage, which have twelve (``FLOW_ROUTE_THREADS``). Timing is in mode ``func`` with 5% OCV, 10% on the SRAMs, SS for setup and FF for hold, on placement parasitics until global routing.

Four changes from route-3 go into it, each from a finding of that run:

* One more M6 pair of the power grid 2.4 um below the core's top (commit ``98ecc87``). Route-3's worst IR drop sat at the north-west corner of the channel between banks 2 and 3, where the grid generator had ended the channel's west M5 strap at the last M6 strap, 8.4 um below the core top; with the new pair the strap reaches 160.9 um and the gap is 1.9 um.
* The clock trunk's rule at double spacing and default width (commit ``d3a2f7e``): route-3's 39 detailed-routing markers all lay on the double-width trunk wires.
* Leaves below a clock gate hold at most 16 registers within 45 um of half-perimeter (commit ``2d093a3``): route-3's range-cache entry leaves of 15 registers over 90 to 110 um reached 114 to 123 ps of clock slew at SS once routed.
* After each repair, a cell that the resizer sized to a barred ``*xp*`` or ``*x1p*`` drive is swapped to the next allowed strength (commit ``29351e1``): route-3's ECO database held 37 NAND2xp67 and one NOR2x1p5 SLVT cells.

Stage times
-----------

Each stage's own time as ``flow/scripts`` logs it (``build/flow/logs/stage_times.txt``); synthesis is read from the results' file times:

================== ============ ==================
stage              route-4      route-3 (own folder or its clean clone)
================== ============ ==================
synthesis          4 min 40 s   about 5 min
size_die to scan   225 s        299 s
global             256 s        385 s
detail             36 s         62 s
stitch             46 s         56 s
flatten            17 s         23 s
cts                414 s        601 s
cts_repair         1,965 s      3,199 s
global_route       2,616 s      2,649 s
detail_route       4,589 s      7,594 s (eight threads)
eco_extract        141 s        139 s
eco_route          stopped      5,036 s (eight threads)
                   after 2,732 s
final              not reached  235 s
================== ============ ==================

Figures by stage
----------------

========================================= ================================= =================================
step                                      route-4                           route-3
========================================= ================================= =================================
tree stage, gate leaves                   512 for 1,357 buffers             346
tree stage, registers and setup skew      311.3 to 392.2 ps, 263.7 ps       313.2 to 392.2 ps, 263.7 ps
repair after the tree: before             -116.3 ps (TNS -99,457.8 ps)      -105.6 ps (TNS -86,200 ps)
repair after the tree: after              -20.7 ps (TNS -4,673.0 ps)        -16.7 ps (TNS -3,200.6 ps)
hold buffers after the tree               5,006                             4,892
global routing                            663,191 um, no overflow           665,031 um, no overflow
global route parasitics, before repair    -73.9 ps (TNS -42,841.9 ps)       -101.1 ps (TNS -41,952.9 ps)
after repair at global route              -36.3 ps (TNS -15,234.9 ps)       -54.3 ps (TNS -26,733.6 ps)
hold buffers at global route              1,488                             1,351
detailed routing                          0 violations after 5 iterations   39 markers after 16 or more
routed wire                               549,394 um, 695,849 vias          552,334 um
extracted wires, before the ECO repair    -66.3 ps (TNS -38,002.9 ps)       -76.6 ps (TNS -42,716.4 ps)
ECO repair, before rerouting              -27.0 ps (TNS -9,524.7 ps)        not recorded
hold buffers in the ECO stage             731                               not recorded
barred cells swapped (any stage)          none found                        38 left in the ECO database
========================================= ================================= =================================

Detailed routing went 20,862, 3,532, 2,534, 107 and 0 violations over five iterations in 71 minutes at a peak of 27.0 GB (M2 94,872 um, M3 151,619, M4 126,586, M5 65,503, M6 97,389, M7 13,423 um; M8 and M9 none). The trunk at double spacing and default width removed every marker that route-3 had left at it.

ECO stage
---------

The ECO stage read the routed database and its extracted wires (setup -66.3 ps, TNS -38,002.9 ps, 1,239 endpoints), repaired three slew violations and setup to -27.0 ps (TNS -9,524.7 ps, 813 endpoints; 565 cells resized, 517 of them to a lower threshold, 6 clones, 27 pin swaps), inserted 731 hold buffers to +5.0 ps, found no barred cell, and rerouted the changed nets. Its detailed routing went 5,117 and 356 violations over two iterations and stopped in the third (``make`` exit status 2)::

   [ERROR DRT-1231] Pin range_cache/entry\[3\].region\[6\]$_DFF_P_/SE does not have access point
   Error: eco_route.tcl, 196 DRT-1231

The router found no access point on the scan-enable pin of a range-cache flop after the repair's legalisation had moved cells around it. Its cause (which neighbour, and whether the access points of moved cells are computed again in the incremental run) is not yet read; route-3's ECO stage, on route-3's database, did not meet it. Fill, the final database and netlist, the GDS, the whole ``signoff run`` and the own checks on the final results have no result from this run, so the sign-off figures stay route-3's.

Clock-tree variant tried beside the run
---------------------------------------

The tree stage's worst setup skew is the same in route-3 and route-4, 263.7 ps, from a compare unit's outcome register (``walk_engine/bank[5].compare/out_owner[1]``, 392.2 ps at SS on placement parasitics) to a walk context's clock gate (158.5 ps). The register is not gated: its clock path runs through three BUFx2 that the leaf balancing put ahead of a tree buffer (``clkbuf_5_27_0``) whose net drives 22 registers and also feeds further leaf buffers, and one more ahead of its own leaf buffer. A variant of the leaf balancing that, on such a shared net, first buffers the net's registers alone and delays only them was run on route-4's flat database (tree stage only, one thread, its own build folder). It added 244 buffers over three rounds for 57, measured 4.7 to 9.0 ps a buffer, and left the free registers at 318.0 to 392.7 ps and the setup skew at 264.2 ps (``bank[1].compare/out_owner[6]`` at 392.7 ps): the outcome registers stay late, so the lateness does not come from those delay buffers alone. The variant is not kept.

Walk contexts' clock gates: each ICGx4 drives 12 to 14 leaf buffers spread from x = 51 to 194 um, so the gate's own delay is about 140 ps (gate clock pin 158 ps, leaf inputs 288 to 305 ps), and the enable paths into it, from the outcome registers, have that much less time. That is the next lead for setup, not yet tried.
