==========================================
Clock tree and routing, third pass
==========================================

Run ``route-3`` takes the current RTL (``core_ready`` registered before its synchroniser, commit ``645b05c``) from synthesis toward the GDS with the scripts of commit ``33cd268``, in the build folder ``build/s3b``. Its stages up to the clock tree ran once in ``build/s3`` with the scripts of commit ``1fb87ef`` and were copied; the later commits change only the repair after the tree and at global route and the detailed-routing call, which ``build/s3b`` ran. Timing is in mode ``func`` with 5% OCV, 10% on the SRAMs, SS for setup and FF for hold, on placement parasitics until global routing. Four threads are used throughout except for detailed routing, which has eight.

Three changes from route-2 go into it, each from a finding of that run:

* Synthesis without the kit's adder map (``ADDER_MAP_FILE`` empty). The map had turned the request unit's 13-bit length decrement into a ripple of twelve HAxp5 half adders, the worst path at global route (-46.6 ps). Without it the flow's Kogge-Stone carry network reaches ABC: 49,839 cells and 19,540 um2, against 51,953 cells and 19,621 um2 with the map at the synthesis of the same RTL.
* Every macro on the track grids (``flow/scripts/macros.tcl``), by moves of less than one pitch away from the core edge that it is flush with: pin centres on M4 tracks, and the first M5 track 32 nm inside the pin edge. This is the cause of route-2's DRT-0255 found in Clock tree and routing, second pass. The floorplan check counts gaps of up to 0.1 um as none for these moves, and refuses a bank 0.2 um below the north edge.
* Detailed routing without removing rail vias beside the pin edges and without the 2 um cell strip, since neither had changed the failure.

Synthesis and placement
-----------------------

=============================== =========================================================================
step                            result
=============================== =========================================================================
synthesis                       49,839 cells, 8,765 flops, 19,540 um2 (``signoff --only size``: 49,826 synthesised cells, PASS)
floorplan                       core 224.640 x 160.650 um, die 228.960 x 164.970 um (1.39:1), 55.9%
macros                          banks at y = 78.768 um (42 nm below the north edge), all 13 macros with pin centres on M4 and the first M5 track 32 nm inside
placement                       49,984 cells and 3,761 taps and end caps, 56.6% of the core; worst setup -2.7 ps, TNS -42.4 ps (ideal clocks)
floorplan check                 PASS, 7 of 7 (``make check-plan`` on ``3_2_placed.odb``)
=============================== =========================================================================

The only failing paths at placement run from the compare units' outcome registers into the miss queue (41 endpoints).

Clock tree
----------

The tree stage is unchanged from route-2. It replaced 1,357 buffers below the 45 clock gates by 346, added one BUFx2 at a gate and 56 at early leaves (24.4 ps each) toward the free registers' median of 323.6 ps, and fed the 17 SRAM clock pins at 317 to 336 ps with 26 to 48 ps of slew. After the clock nets were repaired and the cells legalised, the final report of the stage reads:

=========== ====== ============================================ ==========================
clock       leaves registers (min to max)                        leaf means 10% to 90%
=========== ====== ============================================ ==========================
core_clk    778    313.2 to 392.2 ps                            320.8 to 348.5 ps
ahb_hclk    18     142.4 to 161.9 ps                            142.5 to 158.8 ps
=========== ====== ============================================ ==========================

The SRAM clock pins then lie at 317.5 to 371.8 ps: legalisation and the clock-net repair moved banks 1, 6, 7 and 0 from 325 to 336 ps to 346 to 372 ps. The worst setup skew is 263.7 ps, from a compare unit's outcome register (392.2 ps) to a walk context's clock-gate pin (158.5 ps). The outcome registers of one compare unit lie over about 90 by 80 um, so that each of the gate's eight leaf buffers drives registers over up to 50 um.

Two changes to the tree stage were tried on copies of the flat database while routing ran, each judged by the stage's own final report (placement parasitics, before repair), and neither is kept:

====================================================== ===================================== ============== ===================
variant                                                 registers, core_clk                   setup skew     bank clocks
====================================================== ===================================== ============== ===================
stage as run (leaf groups of 16, SRAM feed first)      313.2 to 392.2 ps, 778 leaves         263.7 ps       317.5 to 371.8 ps
leaf groups of 8                                        290.3 to 402.7 ps, 1,114 leaves       264.3 ps       not read
leaf groups of 8, SRAM feed after legalisation          289.9 to 402.4 ps, 1,114 leaves       264.6 ps       322.5 to 373.4 ps
====================================================== ===================================== ============== ===================

Smaller leaf groups spread the registers further, since each gate then drives twice the buffers, and feeding the SRAMs after legalisation left bank 1 at 373.4 ps because its buffers are legalised again afterwards. The late banks follow the legalisation of their feed buffers (their arrivals were estimated at 325 to 337 ps before it), so the next pass should reserve those sites beside the pins.

Repair after the tree
---------------------

Before repair: worst setup -105.6 ps (TNS -86,200 ps, 1,182 endpoints), worst hold -87.5 ps. In the first attempt (``build/s3``, commit ``1fb87ef``) setup repair reached -21.4 ps after about 350 iterations and 48 minutes and then spent 270 more iterations and 35 minutes in its last-gasp phase with the worst slack unchanged, as route-2 had done for 529 iterations; it was stopped. The repair of ``build/s3b`` skips that phase (commit ``927388e``):

========================== =================================================================
step                       result
========================== =================================================================
setup repair               -105.6 to -17.0 ps in about 350 iterations; 683 cells resized (603 of them to SLVT), 46 buffers, 3 clones, 24 pin swaps; 429 endpoints still failing
hold repair                2,912 endpoints failing at first; 4,892 buffers (route-2: 3,414)
after legalisation         setup -16.7 ps (TNS -3,200.6 ps), hold +4.8 ps at FF; 56,328 cells, 58% of the core; the stage took 53 minutes
========================== =================================================================

Hold repair spent about 1,600 iterations with its worst slack held at -37.5 ps on one shift-path input (``walk_engine/bank[7].compare/out_owner[3]``, pin SI) while it lowered the total, as in route-2. Port registers: ``core_clk`` 638 paths at 279.5 to 327.3 ps (mean 298.2 ps), ``ahb_hclk`` 216 at 123.0 to 139.0 ps (mean 128.0 ps), on placement parasitics.

Global routing
--------------

Global routing had no overflow: 665,031 um of wire, 23.9% of the derated resources (M2 33.3%, M3 31.9%, M4 30.6%, M5 15.8%, M6 27.6%, M7 3.7%), against 740,289 um in route-2. The repair after it stopped once (DPL-0036): ``repair_design`` had put two wire buffers beyond the legaliser's default search of 500 sites and 100 rows, and the search now reaches 100 um each way (commit ``267fb33``; the buffers moved up to 70.1 um).

======================================== ============= ============ =========
step                                     setup (ps)    TNS (ps)     hold (ps)
======================================== ============= ============ =========
global-route parasitics, before repair   -101.1        -41,952.9    -48.4
after setup repair (108 iterations)      -55.1         -27,395.4    --
after hold repair (1,351 buffers)        -54.3         -26,733.6    +2.5 (FF), -0.9 (SS)
======================================== ============= ============ =========

The stage took 44 minutes and left 57,687 cells over 59% of the core. Route-2's parasitics had cost it 365 ps at this step (-12.7 to -377.5 ps); the third pass lost 84 ps (-16.7 to -101.1 ps). Every failing path still runs from a compare unit's outcome registers, clocked late (407.2 ps) below their gate's eight spread leaf buffers, into the miss queue or a walk context's clock gate (163.0 ps): the setup skew is 274.2 ps. Port registers: ``core_clk`` 638 paths at 277.2 to 332.0 ps (mean 297.8 ps), ``ahb_hclk`` 216 at 126.9 to 143.0 ps.

Detailed routing
----------------

Detailed routing (eight threads) passed the point where route-2 had stopped: pin access and track assignment took about 7 minutes, and the first iteration routed every worker box with no DRT-0255, in 31.5 minutes and 23.3 GB at its peak, leaving 20,784 violations, most on M2::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1109      0    230      0    130      0     10      0      1      0      0
   Metal Spacing      333    504      0   1049      0    292      0     50      0     30      0      1
   Short                0   1841     56    399     21    277     23     50     16    138      5     29
   eolKeepOut           0   6216      0    823      0    650      0     51      0      3      0      0
   Total wire length = 554316 um.   (M2 99,609, M3 154,734, M4 124,460, M5 65,135, M6 97,043, M7 13,332, M8 and M9 none)

Later iterations, each with its violations and time:

========= ============================== ============
iteration violations                     minutes
========= ============================== ============
1         20,784                         31.5
2         3,390                          37.2
3         2,675                          21.1
4         140                            12.5
5         68                             2.5
6         50                             3.5
7         49                             3.5
8         49                             2.9
9 to 16   39, 36, 36, 25, 25, 22, 22, 22 1 to 10 each
========= ============================== ============

At the seventh and eighth iterations the router held 49 violations, 41 of them Rect Only (M2 6, M3 2, M4 21, M5 12) and 7 Metal Spacing on M4, and it had come down to 22 by the sixteenth::

   Viol/Layer          M2     M3     M4     M5
   Metal Spacing        0      0      7      0
   Rect Only            6      2     21     12
   eolKeepOut           0      0      1      0

The stage sets no last iteration, so the router goes on until none is left or to its 64th iteration, and it writes its database and DRC report only at the end; it was still running when this record was written, so there is no routed database, and fill, the final database and netlist, extraction, the GDS, the flush and four-state simulation of the final netlist, the own checks on the final results and the whole ``signoff run`` have no result here. The next pass sets a last iteration and a DRC report at each step (``-droute_end_iter``, ``-drc_report_iter_step``), reads where the 49 lie, and clears them by an ECO stage on the routed database. That continuation, with the whole sign-off run, is recorded in Detailed routing, ECO and whole sign-off run.

``make signoff`` from a clean checkout
--------------------------------------

``make signoff`` ran in a fresh clone of commit ``927388e`` with an empty HOME, on four threads, alongside ``build/s3b``. It stopped twice on the faults that the third pass found at the same time (DPL-0036 at global route, then DRT-0509 at detailed routing, commits ``267fb33`` and ``33cd268``); after each fix it was pulled into the same clone and continued from its last database. Its synthesised netlist is byte for byte that of ``build/s3``, and every figure above through global routing is the same (setup -105.6, -16.7 and -54.3 ps, 4,892 and 1,351 hold buffers). It was stopped at detailed routing, which ``build/s3b`` ran alone, so that two eight-thread routers would not share the 15 cores. Stage times in the clean clone:

================== ===================================================
stage              time
================== ===================================================
synthesis          about 5 min (Yosys 3 min 43 s, then the cell count)
size_die to scan   299 s (pdn 230 s)
global             385 s
detail             62 s
stitch             56 s
flatten            23 s
cts                601 s
cts_repair         3,199 s
global_route       2,649 s
================== ===================================================
