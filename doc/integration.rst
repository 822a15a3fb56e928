=================
Integration notes
=================

``yarkergate_mag`` is a hard block of the NIC die, placed twice, once for each host port. Each instance has its own ports to the receive pipeline and the DMA engine, and its own AHB-Lite select with a 64 KB window (``ahb_haddr[15:0]``) in the fabric's address map. This chapter gives what the chip must provide around the block. What the ports and registers do is given in Interface and programming.

Outline
=======

The block is a rectangle with the wide side east-west. In runs route-9 (release 1.0) and route-10b and route-12 (release 1.1) the die is 228.96 by 164.97 um (1.39:1), with the core 2.16 um inside each edge. The die is sized from the first synthesis and is never less than 212 um wide. The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are built from the repository with make, as given under Hand-off views.

Signals route on M2 to M7 inside the block, and its own power grid takes M8 and M9 over the whole outline. No tracks are left for chip nets across the block, and the abstract covers M1 to M7 in full.

Power
=====

The block has no supply pins on its edges. The package's 50 um bump array lands directly on 16 um square pads on the block's M9, and these pads are its only feed points. Each pad feeds the M9 straps of its own supply beneath it. The block must be placed so that the bump grid is centred on it.

With a die of W by H um and the origin at its south-west corner, the bumps over the block lie at

.. code-block:: text

   x = W/2 + 50 i
   y = H/2 + 50 j

for every pair of integers i and j that gives a point inside the die. VDD and VSS alternate as a checkerboard. The centre bump (i = j = 0) carries VDD, and so does every bump with i + j even. The others carry VSS. If the package's bumps lie at chip coordinates (Xb + 50 m, Yb + 50 n), the block's origin must therefore be placed at Xb + 50 m - W/2, Yb + 50 n - H/2 for integers m and n such that the package's bump (m, n) carries VDD.

For the die of route-9 (the same as route-7's) the bumps are at these positions:

=========== ==========================================
Axis        Bump positions in the block (um)
=========== ==========================================
x, columns  14.48, 64.48, 114.48, 164.48, 214.48
y, rows     32.485, 82.485, 132.485
=========== ==========================================

That is 15 bumps, 7 carrying VDD (the centre bump (114.48, 82.485) among them) and 8 carrying VSS. The outermost pads lie 6.48 um inside the west and east edges and 24.485 um inside the north and south edges. The LEF gives each bump as a port of VDD or VSS (class BUMP) on the straps under its pad.

The IR-drop limit is 3% of the supply on each rail at 1.25 times the peak workload's power, and the block takes the whole of it, from the pads down to the cell rails, because no chip grid lies between the bumps and the block. A chip grid placed between them would have to take its share out of the same limit, since the two drops add. The drop measured at 1.25 times the peak power is given in the Power chapter.

A mirrored placement keeps the bump grid centred and the checkerboard intact, but moves the pins of the west edge to the east and the reverse. The edges below are those of the unmirrored block.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 18 22 42 6 12

   * - Interface
     - Edge
     - Ports
     - Pins
     - Faces
   * - request
     - west
     - ``req_valid``, ``req_job``, ``req_addr``, ``req_len``, ``req_op``, ``req_tag`` in, ``req_ready`` out
     - 81
     - receive pipeline
   * - verdict
     - west
     - ``vrd_valid``, ``vrd_tag``, ``vrd_grant``, ``vrd_region`` out, ``vrd_ready`` in
     - 22
     - receive pipeline
   * - completion
     - south
     - ``cpl_valid``, ``cpl_region`` in
     - 12
     - DMA engine
   * - event
     - south
     - ``evt_valid``, ``evt_data`` out, ``evt_ready`` in
     - 66
     - DMA engine
   * - core clock and reset
     - south, middle
     - ``core_clk``, ``core_rst_n``
     - 2
     -
   * - AHB-Lite slave
     - north, west of the bank row
     - ``ahb_*`` other than the clock and reset
     - 97
     - fabric
   * - fabric clock and reset
     - north, with the AHB pins
     - ``ahb_hclk``, ``ahb_hresetn``
     - 2
     -
   * - test
     - east, below the bank row
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - test access

The block has 316 signal pins. North and south pins are on M5, east and west pins on M4, each 0.024 um wide and 0.192 um deep from the die edge. Their order along each edge is set in the pin order file of the flow, and every pin of the final database is listed with its centre under Pin positions.

Boundary timing
===============

The block was timed with the budgets below. Each is the part of the clock period that the chip may use outside the block, for an input from the launching register to the pin, and for an output from the pin to the capturing register with its setup. Hold was checked with no delay outside the block.

.. list-table::
   :header-rows: 1
   :widths: 36 8 26 15 15

   * - Ports
     - Mode
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - request and verdict
     - func
     - ``core_clk``
     - 380
     - 420
   * - completion and event
     - func
     - ``core_clk``
     - 470
     - 400
   * - AHB-Lite, with ``ahb_hresetn``
     - func
     - ``ahb_hclk``
     - 1,100
     - 1,100
   * - test (``scan_in``, ``scan_out``)
     - func
     - ``core_clk``, and ``ahb_hclk`` for bit 15
     - 470
     - 420
   * - every port
     - shift
     - both, 10 ns
     - 2,500
     - 2,500

The budgets count from the mean arrival of the clock at the block's registers, not from its clock pin. The chip's clock tree must therefore balance the neighbouring registers against the block's insertion delay, which is given under Timing the block in the chip. Inputs were driven by ``BUFx4_ASAP7_75t_L`` and outputs loaded with 10 fF. A stronger load or a weaker driver at chip level needs the block's timing run again.

``test_mode`` is held constant in both modes, and ``scan_en`` at 0 in ``func``. In ``shift`` ``scan_en`` is timed as an input with the 2,500 ps budget from the ``core_clk`` edge, at its rise before the first shift edge and at its fall before the capture edge, to the SE pin of every scan flop, the test enable of every clock gate and the enable gates of the SRAM wrappers, in both clock domains. The tester must therefore run the two shift clocks in phase, and a capture edge needs a full shift period after ``scan_en`` falls; a capture at speed is not covered by this timing.

``core_rst_n`` is asserted asynchronously, and each of its paths inside the block, including those to ``req_ready``, ``vrd_valid`` and ``evt_valid``, is bounded to 940 ps from the pin. Its release is taken through the block's own synchroniser, so it has no hold requirement.

Clocks
======

``core_clk`` and ``ahb_hclk`` are asynchronous, with no phase relation between them, but ``core_clk`` must run at least 1.5 times as fast as ``ahb_hclk``. The wait of the fabric side after a fabric reset is sized for that ratio (Design specification, Resets). The block bounds its own crossings, so chip-level timing declares the two clocks asynchronous. The uncertainties below must cover the jitter of the chip's clocks.

============ ====== ============ ==================== ===================
Clock        Mode   Period (ns)  Setup uncertainty    Hold uncertainty
============ ====== ============ ==================== ===================
``core_clk`` func   0.943        30 ps                8 ps
``ahb_hclk`` func   2.5          75 ps                8 ps
both ports   shift  10           75 ps                8 ps
============ ====== ============ ==================== ===================

The block was timed with 5% of on-chip variation on every cell and wire, and 10% on the SRAMs, whose views are typical only.

Resets
======

Each clock domain can be reset alone, in mid-traffic, while the other runs. There is no required order between the two resets at power-up.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset alone
     - What the block does
     - What the chip does
   * - ``core_rst_n``
     - ``req_ready``, ``vrd_valid`` and ``evt_valid`` fall with the reset. Requests accepted before it get no verdict, and an event not yet transferred is lost. ``req_ready`` stays low through the 256-cycle clear, and AHB accesses to the core end with ERROR until STATUS.core_ready is set.
     - The receive pipeline offers lost requests again, the DMA engine drains or discards its outstanding accesses, and firmware writes the job table again.
   * - ``ahb_hresetn``
     - The AHB slave returns to idle with ``ahb_hreadyout`` high, the node staging empty and CONTROL.hold clear. The core, its cache and its counts run on.
     - Firmware repeats or reads back the access that the reset cut off.

``ahb_hresetn`` must be asserted and released synchronously to ``ahb_hclk``, as AMBA requires of the system. The block times it as a fabric-clock input with the AHB budget and does not synchronise it, so its release must meet that budget like any other AHB input. ``ahb_hclk`` must run while ``ahb_hresetn`` is low, because the fabric side is reset synchronously.

``core_rst_n`` can be asserted and released at any time. It is asserted asynchronously and released through the block's own synchroniser. ``core_clk`` must run through the release and the 256-cycle clear that follows. The outcome of each reset alone is given in Interface and programming, Resets.

``ahb_hclk`` may stop while ``ahb_hresetn`` is high and no AHB transfer is in progress. ``core_clk`` may stop while ``core_rst_n`` is low, once the two edges that the reset needs have passed.

The receive pipeline must not wait for the verdict of a request accepted before a core reset, since none will come. It can offer the request again once ``req_ready`` rises.

DMA engine
==========

The DMA engine sits on the south edge and has two duties towards the block: it reports the completion of every access that a granted verdict let through, and it takes the deregistration events. The port rules are given in Interface and programming, Completion and Event.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Duty
     - Rule
   * - completions
     - Report exactly one completion (``cpl_valid`` with the verdict's ``cpl_region``) for every granted verdict, once the access has finished with host memory. Completions cannot be stalled and may come in every cycle.
   * - outstanding accesses
     - Keep at most 192 granted accesses outstanding, since the counts are 8 bits wide and equal counts must mean that nothing is outstanding.
   * - events
     - Take each event on ``evt_valid`` and ``evt_ready`` and pass it to firmware. The next deregistration command ends with an AHB ERROR until the event of the last one has been transferred, so ``evt_ready`` must not stay low for long.
   * - core reset
     - Drain or discard the accesses that are outstanding when the core is reset alone, as described below.

The DMA engine must never report a completion for a denied verdict, for an access that it did not make, or twice for one access, and must never change the region index of a verdict. A completion too many puts the region's completed count ahead of its issued count, so a later deregistration of that region can post its event while an access is still outstanding. A missing completion keeps that deregistration waiting until firmware aborts it.

When the core is reset alone, draining means that every granted access has finished and its completion has been reported before ``core_rst_n`` is asserted. Discarding means that no completion is reported for an access granted before the reset. Completions that arrive while ``core_rst_n`` is low, or at the first two ``core_clk`` edges after its release, are dropped uncounted. Those during the 256-cycle clear are dropped and counted in ERRORS.cpl_dropped. A completion of an older access that arrives after the clear is counted like any other, with the effect of a completion too many. An event not yet transferred when the core is reset is lost.

A fabric reset alone asks nothing of the DMA engine.

Firmware
========

Firmware must keep to these rules. Each is given in full in the section of Interface and programming named beside it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - Section
   * - Write words 0 to 2 of a node and then word 3, with no write to another node's words 0 to 2 in between.
     - NODE
   * - Set ``new_region`` only in the commit that registers a region in an unused node, and commit a new node before linking it into a tree.
     - NODE
   * - Leave ``new_region`` at 0 in a commit that only changes links, such as a parent's child pointer.
     - NODE
   * - Unlink a node from its tree before writing its deregistration command, and leave the node untouched until its event.
     - DEREG_COMMAND and DEREG_ABORT
   * - After an aborted event, repeat the command until a normal event arrives, or reset the core with the DMA engine drained. Reuse a node only after a normal event.
     - DEREG_COMMAND and DEREG_ABORT
   * - Write a new command only after the event of the previous one.
     - DEREG_COMMAND and DEREG_ABORT
   * - Make a relink or any other change of a live tree that needs more than one node write (a rotation, for example) under CONTROL.hold: set it, wait for STATUS.quiet before the first write, and clear it after the last. A change made by one commit needs no hold, since a search reads either the whole old node or the whole new one.
     - STATUS, CONTROL, ERRORS, CONFIG
   * - Keep the regions of a job from overlapping.
     - Verdict rules
   * - Keep each node in the tree of one job, so that no two job-table entries lead to the same node.
     - Node
   * - Remove a changed region from the cache with a deregistration or a JOB write, since node writes do not update cached copies.
     - Where requests meet
   * - After a core reset, wait for STATUS.core_ready and write the job table again. The nodes keep their contents.
     - Core reset
   * - After a fabric reset, write again or read back whatever access the reset cut off, since it may or may not have taken effect. The node staging and CONTROL.hold are cleared.
     - Fabric reset

CONTROL.hold keeps ``req_ready`` low for as long as it is set, while completions go on, so the held sequence should be kept short.

A deregistration event of kind 1 means that the region is out of the cache, that no search can reach it, and that every access that it granted has completed, so the node and the host memory behind it can be reused. An event of kind 2 (aborted) means only that firmware ended the count wait with DEREG_ABORT. The region is out of the cache and out of every search, but accesses to it may still be outstanding, and their completions carry nothing but its index. The node and its memory are therefore still in use. Firmware repeats the command until an event of kind 1 arrives, or resets the core with the DMA engine drained.

Test mode
=========

============================ ================================ =========================================
Pin                          Mode ``func``                    Mode ``shift``
============================ ================================ =========================================
``scan_en``                  0                                1 while shifting, 0 at a capture edge
``test_mode``                0                                1
``scan_in[14:0]``            not used                         inputs of the ``core_clk`` chains
``scan_in[15]``              not used                         input of the ``ahb_hclk`` chain
``scan_out[15:0]``           follow the last flop of each     chain outputs
                             chain, to be ignored
``core_clk``, ``ahb_hclk``   1.06 GHz and 400 MHz             10 ns each, in phase
============================ ================================ =========================================

Chains 0 to 14 hold the ``core_clk`` flops and are balanced within 10%, and chain 15 holds the ``ahb_hclk`` flops. The chains are stitched after placement, so their lengths are known only from the layout, and the flow reports them. The kit's scan flop has only an inverted output, so a chain inverts its data at every flop, and a chain of odd length delivers its input inverted. With ``test_mode`` high the core takes its reset straight from ``core_rst_n``, so the tester controls it. The two flops of the core reset synchroniser are the only flops outside the chains. The SRAMs have no built-in self-test. Their wrappers hold them disabled while ``scan_en`` is high, so shifting leaves their contents unchanged.

Hand-off views
==============

``make views`` builds the views below from the final database of the flow into ``build/views/handoff``. ``HANDOFF_OUT`` moves them elsewhere, ``FLOW_OUT`` names another flow folder, and ``VIEWS_PARASITICS`` another sign-off run's parasitics. The target ends with a check that holds the views to each other: the same ports with the same directions in the LEF, each Liberty view and both netlists, the LEF's size against the die, and one bump port on M9 for each bump of the grid. ``make views-cases`` shows the check refusing each bad input in ``tests/cases/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``yarkergate_mag.gds``
     - the layout, a copy of the flow's final GDS
   * - ``yarkergate_mag.lef``
     - abstract with the 316 signal pins, full obstructions on M1 to M7, the M8 and M9 straps outside the bump pads as obstructions, and VDD and VSS as one port of class BUMP at each pad, on the straps of that supply under the pad
   * - ``yarkergate_mag_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model at each corner, cell ``yarkergate_mag``, library ``yarkergate_mag_SS`` and so on
   * - ``yarkergate_mag.v``
     - final netlist without fill, taps and decaps, for timing and simulation
   * - ``yarkergate_mag_physical.v``
     - final netlist with every cell of the layout, for LVS and power
   * - ``yarkergate_mag_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of each corner from the sign-off run, or the flow's own where there is none. The kit has one set of extraction rules, so the three are alike.
   * - ``yarkergate_mag_func.sdc``, ``_shift.sdc``
     - the block's constraints in modes ``func`` and ``shift``

OpenROAD's abstract gives VDD and VSS as every shape of the grid, down to the M1 rails and their vias, and an obstruction on the implant layers. The build keeps its full covers of M1 to M7 and replaces the rest with the bump ports and the M8 and M9 straps, so that the abstract shows where the block is fed and where M8 and M9 are taken.

Timing the block in the chip
============================

Each Liberty view is written by an OpenROAD run of its own, with only that corner's LVT and SLVT libraries and the SRAMs' typical views loaded, because with several corners loaded the fast view takes the slow corner's clock-to-output. The chip must likewise time the block with the view of the corner that it analyses. The SRAMs have typical views only, so every figure of the views is an estimate at the SS and FF corners.

The views are written from a copy of the functional SDC without ``set_driving_cell``, which ``make views`` makes at build time. With the driving cell in place, ``write_timing_model`` counts the driver of the clock ports into every arc (27 ps on every clock-to-output arc at SS in route-6b). Without it the arcs start at the pins, and the chip's own drivers and wires are timed at chip level. They also carry no on-chip-variation derate, because ``write_timing_model`` leaves out the SDC's ``set_timing_derate`` (route-6b's fast view came out the same with and without it). The chip applies its own derate to the block's arcs, and the block itself was closed with 5% on its cells and wires and 10% on its SRAMs.

Every input has setup and hold arcs to its clock pin, every output a clock-to-output arc over its load, and each clock pin its earliest and latest clock tree path, which is the block's insertion delay. The chip's clock tree must balance the registers that talk to the block against that insertion. The port budgets of the SDC count from the mean clock arrival at the block's registers, so the mean is the point to aim at. These are route-9's figures (rising edges), counted from an ideal edge at the clock pin; the earliest and latest paths are the views' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs and the mean is the view writer's own count over the registers. With the SDC's ``BUFx4_ASAP7_75t_L`` driving the pin, the mean of ``core_clk`` at SS is 297.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Earliest tree path (ps)
     - Latest tree path (ps)
     - Mean arrival (ps)
   * - ``core_clk``
     - SS
     - 244.9
     - 314.0
     - 272.2
   * - ``core_clk``
     - TT
     - 184.0
     - 241.0
     - 205.7
   * - ``core_clk``
     - FF
     - 148.0
     - 198.7
     - 167.8
   * - ``ahb_hclk``
     - SS
     - 125.9
     - 159.1
     - 139.8
   * - ``ahb_hclk``
     - TT
     - 94.4
     - 117.7
     - 104.6
   * - ``ahb_hclk``
     - FF
     - 76.3
     - 94.3
     - 84.6

The arcs of a port differ between corners as the table below shows for two of them (route-9, rising edges, outputs at 11.52 fF).

=================================== ====== ====== ======
Arc (ps)                            SS     TT     FF
=================================== ====== ====== ======
``req_valid`` setup to ``core_clk`` 102.6  64.5   57.1
``req_valid`` hold to ``core_clk``  152.4  121.1  103.2
``core_clk`` to ``vrd_valid``       473.8  349.4  278.2
=================================== ====== ====== ======

The SDC of each mode is the block's own, for flat timing of the chip with the block's netlist and SPEF, and for a chip that times the block again. Both SDCs source ``/opt/signoff/sdc.tcl`` of the ``signoff`` command for ``at_mean_arrival``, which places the port budgets at the register nearest the mean clock arrival. A chip that times the block with the Liberty views instead gives the block's ports the chip's own delays, and the budgets of Boundary timing then serve as the share that the block was closed with.

Pin positions
=============

.. pin order table, generated

This section is generated by ``make pin-order`` (``scripts/pin_order.py``) from the final DEF of route-9, and the same command holds every pin to the pin order file of the flow. Centres are in um from the die's south-west corner.

North edge, from the west end
-----------------------------

===== ================== ===== ========= =========
Order Pin                Layer         x         y
===== ================== ===== ========= =========
1     ``ahb_hclk``       M5        3.132   164.874
2     ``ahb_hresetn``    M5        3.420   164.874
3     ``ahb_hsel``       M5        3.708   164.874
4     ``ahb_hready``     M5        3.996   164.874
5     ``ahb_htrans[0]``  M5        4.284   164.874
6     ``ahb_htrans[1]``  M5        4.572   164.874
7     ``ahb_hwrite``     M5        4.860   164.874
8     ``ahb_hsize[0]``   M5        5.148   164.874
9     ``ahb_hsize[1]``   M5        5.436   164.874
10    ``ahb_hsize[2]``   M5        5.724   164.874
11    ``ahb_hburst[0]``  M5        6.012   164.874
12    ``ahb_hburst[1]``  M5        6.300   164.874
13    ``ahb_hburst[2]``  M5        6.588   164.874
14    ``ahb_hprot[0]``   M5        6.876   164.874
15    ``ahb_hprot[1]``   M5        7.164   164.874
16    ``ahb_hprot[2]``   M5        7.452   164.874
17    ``ahb_hprot[3]``   M5        7.740   164.874
18    ``ahb_haddr[0]``   M5        8.028   164.874
19    ``ahb_haddr[1]``   M5        8.316   164.874
20    ``ahb_haddr[2]``   M5        8.604   164.874
21    ``ahb_haddr[3]``   M5        8.892   164.874
22    ``ahb_haddr[4]``   M5        9.180   164.874
23    ``ahb_haddr[5]``   M5        9.468   164.874
24    ``ahb_haddr[6]``   M5        9.756   164.874
25    ``ahb_haddr[7]``   M5       10.044   164.874
26    ``ahb_haddr[8]``   M5       10.332   164.874
27    ``ahb_haddr[9]``   M5       10.620   164.874
28    ``ahb_haddr[10]``  M5       10.908   164.874
29    ``ahb_haddr[11]``  M5       11.196   164.874
30    ``ahb_haddr[12]``  M5       11.484   164.874
31    ``ahb_haddr[13]``  M5       11.772   164.874
32    ``ahb_haddr[14]``  M5       12.060   164.874
33    ``ahb_haddr[15]``  M5       12.348   164.874
34    ``ahb_hwdata[0]``  M5       12.636   164.874
35    ``ahb_hwdata[1]``  M5       12.924   164.874
36    ``ahb_hwdata[2]``  M5       13.212   164.874
37    ``ahb_hwdata[3]``  M5       13.500   164.874
38    ``ahb_hwdata[4]``  M5       13.788   164.874
39    ``ahb_hwdata[5]``  M5       14.076   164.874
40    ``ahb_hwdata[6]``  M5       14.364   164.874
41    ``ahb_hwdata[7]``  M5       14.652   164.874
42    ``ahb_hwdata[8]``  M5       14.940   164.874
43    ``ahb_hwdata[9]``  M5       15.228   164.874
44    ``ahb_hwdata[10]`` M5       15.516   164.874
45    ``ahb_hwdata[11]`` M5       15.804   164.874
46    ``ahb_hwdata[12]`` M5       16.092   164.874
47    ``ahb_hwdata[13]`` M5       16.380   164.874
48    ``ahb_hwdata[14]`` M5       16.668   164.874
49    ``ahb_hwdata[15]`` M5       16.956   164.874
50    ``ahb_hwdata[16]`` M5       17.244   164.874
51    ``ahb_hwdata[17]`` M5       17.532   164.874
52    ``ahb_hwdata[18]`` M5       17.820   164.874
53    ``ahb_hwdata[19]`` M5       18.108   164.874
54    ``ahb_hwdata[20]`` M5       18.396   164.874
55    ``ahb_hwdata[21]`` M5       18.684   164.874
56    ``ahb_hwdata[22]`` M5       18.972   164.874
57    ``ahb_hwdata[23]`` M5       19.260   164.874
58    ``ahb_hwdata[24]`` M5       19.548   164.874
59    ``ahb_hwdata[25]`` M5       19.836   164.874
60    ``ahb_hwdata[26]`` M5       20.124   164.874
61    ``ahb_hwdata[27]`` M5       20.412   164.874
62    ``ahb_hwdata[28]`` M5       20.700   164.874
63    ``ahb_hwdata[29]`` M5       20.988   164.874
64    ``ahb_hwdata[30]`` M5       21.276   164.874
65    ``ahb_hwdata[31]`` M5       21.564   164.874
66    ``ahb_hreadyout``  M5       21.852   164.874
67    ``ahb_hresp``      M5       22.140   164.874
68    ``ahb_hrdata[0]``  M5       22.428   164.874
69    ``ahb_hrdata[1]``  M5       22.716   164.874
70    ``ahb_hrdata[2]``  M5       22.956   164.874
71    ``ahb_hrdata[3]``  M5       23.244   164.874
72    ``ahb_hrdata[4]``  M5       23.532   164.874
73    ``ahb_hrdata[5]``  M5       23.820   164.874
74    ``ahb_hrdata[6]``  M5       24.108   164.874
75    ``ahb_hrdata[7]``  M5       24.396   164.874
76    ``ahb_hrdata[8]``  M5       24.684   164.874
77    ``ahb_hrdata[9]``  M5       24.972   164.874
78    ``ahb_hrdata[10]`` M5       25.260   164.874
79    ``ahb_hrdata[11]`` M5       25.548   164.874
80    ``ahb_hrdata[12]`` M5       25.836   164.874
81    ``ahb_hrdata[13]`` M5       26.124   164.874
82    ``ahb_hrdata[14]`` M5       26.412   164.874
83    ``ahb_hrdata[15]`` M5       26.700   164.874
84    ``ahb_hrdata[16]`` M5       26.988   164.874
85    ``ahb_hrdata[17]`` M5       27.276   164.874
86    ``ahb_hrdata[18]`` M5       27.564   164.874
87    ``ahb_hrdata[19]`` M5       27.852   164.874
88    ``ahb_hrdata[20]`` M5       28.140   164.874
89    ``ahb_hrdata[21]`` M5       28.428   164.874
90    ``ahb_hrdata[22]`` M5       28.716   164.874
91    ``ahb_hrdata[23]`` M5       29.004   164.874
92    ``ahb_hrdata[24]`` M5       29.292   164.874
93    ``ahb_hrdata[25]`` M5       29.580   164.874
94    ``ahb_hrdata[26]`` M5       29.868   164.874
95    ``ahb_hrdata[27]`` M5       30.156   164.874
96    ``ahb_hrdata[28]`` M5       30.444   164.874
97    ``ahb_hrdata[29]`` M5       30.732   164.874
98    ``ahb_hrdata[30]`` M5       31.020   164.874
99    ``ahb_hrdata[31]`` M5       31.308   164.874
===== ================== ===== ========= =========

South edge, from the west end
-----------------------------

===== ================== ===== ========= =========
Order Pin                Layer         x         y
===== ================== ===== ========= =========
1     ``cpl_valid``      M5      101.196     0.096
2     ``cpl_region[0]``  M5      102.156     0.096
3     ``cpl_region[1]``  M5      103.116     0.096
4     ``cpl_region[2]``  M5      104.076     0.096
5     ``cpl_region[3]``  M5      105.036     0.096
6     ``cpl_region[4]``  M5      105.996     0.096
7     ``cpl_region[5]``  M5      106.956     0.096
8     ``cpl_region[6]``  M5      107.916     0.096
9     ``cpl_region[7]``  M5      108.828     0.096
10    ``cpl_region[8]``  M5      109.788     0.096
11    ``cpl_region[9]``  M5      110.748     0.096
12    ``cpl_region[10]`` M5      111.708     0.096
13    ``core_clk``       M5      114.012     0.096
14    ``core_rst_n``     M5      114.924     0.096
15    ``evt_ready``      M5      116.892     0.096
16    ``evt_valid``      M5      117.180     0.096
17    ``evt_data[0]``    M5      117.468     0.096
18    ``evt_data[1]``    M5      117.756     0.096
19    ``evt_data[2]``    M5      117.996     0.096
20    ``evt_data[3]``    M5      118.284     0.096
21    ``evt_data[4]``    M5      118.572     0.096
22    ``evt_data[5]``    M5      118.860     0.096
23    ``evt_data[6]``    M5      119.148     0.096
24    ``evt_data[7]``    M5      119.388     0.096
25    ``evt_data[8]``    M5      119.676     0.096
26    ``evt_data[9]``    M5      119.964     0.096
27    ``evt_data[10]``   M5      120.252     0.096
28    ``evt_data[11]``   M5      120.540     0.096
29    ``evt_data[12]``   M5      120.780     0.096
30    ``evt_data[13]``   M5      121.068     0.096
31    ``evt_data[14]``   M5      121.356     0.096
32    ``evt_data[15]``   M5      121.644     0.096
33    ``evt_data[16]``   M5      121.884     0.096
34    ``evt_data[17]``   M5      122.172     0.096
35    ``evt_data[18]``   M5      122.460     0.096
36    ``evt_data[19]``   M5      122.748     0.096
37    ``evt_data[20]``   M5      123.036     0.096
38    ``evt_data[21]``   M5      123.276     0.096
39    ``evt_data[22]``   M5      123.564     0.096
40    ``evt_data[23]``   M5      123.852     0.096
41    ``evt_data[24]``   M5      124.140     0.096
42    ``evt_data[25]``   M5      124.380     0.096
43    ``evt_data[26]``   M5      124.668     0.096
44    ``evt_data[27]``   M5      124.956     0.096
45    ``evt_data[28]``   M5      125.244     0.096
46    ``evt_data[29]``   M5      125.532     0.096
47    ``evt_data[30]``   M5      125.772     0.096
48    ``evt_data[31]``   M5      126.060     0.096
49    ``evt_data[32]``   M5      126.348     0.096
50    ``evt_data[33]``   M5      126.636     0.096
51    ``evt_data[34]``   M5      126.876     0.096
52    ``evt_data[35]``   M5      127.164     0.096
53    ``evt_data[36]``   M5      127.452     0.096
54    ``evt_data[37]``   M5      127.740     0.096
55    ``evt_data[38]``   M5      128.028     0.096
56    ``evt_data[39]``   M5      128.268     0.096
57    ``evt_data[40]``   M5      128.556     0.096
58    ``evt_data[41]``   M5      128.844     0.096
59    ``evt_data[42]``   M5      129.132     0.096
60    ``evt_data[43]``   M5      129.420     0.096
61    ``evt_data[44]``   M5      129.660     0.096
62    ``evt_data[45]``   M5      129.948     0.096
63    ``evt_data[46]``   M5      130.236     0.096
64    ``evt_data[47]``   M5      130.524     0.096
65    ``evt_data[48]``   M5      130.764     0.096
66    ``evt_data[49]``   M5      131.052     0.096
67    ``evt_data[50]``   M5      131.340     0.096
68    ``evt_data[51]``   M5      131.628     0.096
69    ``evt_data[52]``   M5      131.916     0.096
70    ``evt_data[53]``   M5      132.156     0.096
71    ``evt_data[54]``   M5      132.444     0.096
72    ``evt_data[55]``   M5      132.732     0.096
73    ``evt_data[56]``   M5      133.020     0.096
74    ``evt_data[57]``   M5      133.260     0.096
75    ``evt_data[58]``   M5      133.548     0.096
76    ``evt_data[59]``   M5      133.836     0.096
77    ``evt_data[60]``   M5      134.124     0.096
78    ``evt_data[61]``   M5      134.412     0.096
79    ``evt_data[62]``   M5      134.652     0.096
80    ``evt_data[63]``   M5      134.940     0.096
===== ================== ===== ========= =========

East edge, from the south end
-----------------------------

===== ================ ===== ========= =========
Order Pin              Layer         x         y
===== ================ ===== ========= =========
1     ``scan_en``      M4      228.864     9.180
2     ``test_mode``    M4      228.864    11.100
3     ``scan_in[0]``   M4      228.864    13.020
4     ``scan_in[1]``   M4      228.864    14.892
5     ``scan_in[2]``   M4      228.864    16.812
6     ``scan_in[3]``   M4      228.864    18.732
7     ``scan_in[4]``   M4      228.864    20.604
8     ``scan_in[5]``   M4      228.864    22.524
9     ``scan_in[6]``   M4      228.864    24.444
10    ``scan_in[7]``   M4      228.864    26.316
11    ``scan_in[8]``   M4      228.864    28.236
12    ``scan_in[9]``   M4      228.864    30.156
13    ``scan_in[10]``  M4      228.864    32.028
14    ``scan_in[11]``  M4      228.864    33.948
15    ``scan_in[12]``  M4      228.864    35.868
16    ``scan_in[13]``  M4      228.864    37.740
17    ``scan_in[14]``  M4      228.864    39.660
18    ``scan_in[15]``  M4      228.864    41.580
19    ``scan_out[0]``  M4      228.864    43.452
20    ``scan_out[1]``  M4      228.864    45.372
21    ``scan_out[2]``  M4      228.864    47.292
22    ``scan_out[3]``  M4      228.864    49.164
23    ``scan_out[4]``  M4      228.864    51.084
24    ``scan_out[5]``  M4      228.864    53.004
25    ``scan_out[6]``  M4      228.864    54.876
26    ``scan_out[7]``  M4      228.864    56.796
27    ``scan_out[8]``  M4      228.864    58.716
28    ``scan_out[9]``  M4      228.864    60.588
29    ``scan_out[10]`` M4      228.864    62.508
30    ``scan_out[11]`` M4      228.864    64.380
31    ``scan_out[12]`` M4      228.864    66.300
32    ``scan_out[13]`` M4      228.864    68.220
33    ``scan_out[14]`` M4      228.864    70.092
34    ``scan_out[15]`` M4      228.864    72.012
===== ================ ===== ========= =========

West edge, from the south end
-----------------------------

===== ================== ===== ========= =========
Order Pin                Layer         x         y
===== ================== ===== ========= =========
1     ``vrd_ready``      M4        0.096     7.116
2     ``vrd_valid``      M4        0.096     8.172
3     ``vrd_grant``      M4        0.096     9.228
4     ``vrd_tag[0]``     M4        0.096    10.284
5     ``vrd_tag[1]``     M4        0.096    11.340
6     ``vrd_tag[2]``     M4        0.096    12.396
7     ``vrd_tag[3]``     M4        0.096    13.452
8     ``vrd_tag[4]``     M4        0.096    14.508
9     ``vrd_tag[5]``     M4        0.096    15.564
10    ``vrd_tag[6]``     M4        0.096    16.620
11    ``vrd_tag[7]``     M4        0.096    17.676
12    ``vrd_region[0]``  M4        0.096    18.732
13    ``vrd_region[1]``  M4        0.096    19.836
14    ``vrd_region[2]``  M4        0.096    20.892
15    ``vrd_region[3]``  M4        0.096    21.948
16    ``vrd_region[4]``  M4        0.096    23.004
17    ``vrd_region[5]``  M4        0.096    24.060
18    ``vrd_region[6]``  M4        0.096    25.116
19    ``vrd_region[7]``  M4        0.096    26.172
20    ``vrd_region[8]``  M4        0.096    27.228
21    ``vrd_region[9]``  M4        0.096    28.284
22    ``vrd_region[10]`` M4        0.096    29.340
23    ``req_ready``      M4        0.096    30.396
24    ``req_valid``      M4        0.096    31.452
25    ``req_op[0]``      M4        0.096    32.508
26    ``req_op[1]``      M4        0.096    33.564
27    ``req_tag[0]``     M4        0.096    34.620
28    ``req_tag[1]``     M4        0.096    35.676
29    ``req_tag[2]``     M4        0.096    36.732
30    ``req_tag[3]``     M4        0.096    37.788
31    ``req_tag[4]``     M4        0.096    38.844
32    ``req_tag[5]``     M4        0.096    39.900
33    ``req_tag[6]``     M4        0.096    40.956
34    ``req_tag[7]``     M4        0.096    42.012
35    ``req_job[0]``     M4        0.096    43.068
36    ``req_job[1]``     M4        0.096    44.124
37    ``req_job[2]``     M4        0.096    45.180
38    ``req_job[3]``     M4        0.096    46.236
39    ``req_job[4]``     M4        0.096    47.292
40    ``req_job[5]``     M4        0.096    48.348
41    ``req_job[6]``     M4        0.096    49.404
42    ``req_job[7]``     M4        0.096    50.460
43    ``req_len[0]``     M4        0.096    51.516
44    ``req_len[1]``     M4        0.096    52.572
45    ``req_len[2]``     M4        0.096    53.628
46    ``req_len[3]``     M4        0.096    54.684
47    ``req_len[4]``     M4        0.096    55.740
48    ``req_len[5]``     M4        0.096    56.796
49    ``req_len[6]``     M4        0.096    57.852
50    ``req_len[7]``     M4        0.096    58.908
51    ``req_len[8]``     M4        0.096    59.964
52    ``req_len[9]``     M4        0.096    61.020
53    ``req_len[10]``    M4        0.096    62.076
54    ``req_len[11]``    M4        0.096    63.132
55    ``req_len[12]``    M4        0.096    64.188
56    ``req_addr[0]``    M4        0.096    65.244
57    ``req_addr[1]``    M4        0.096    66.348
58    ``req_addr[2]``    M4        0.096    67.404
59    ``req_addr[3]``    M4        0.096    68.460
60    ``req_addr[4]``    M4        0.096    69.516
61    ``req_addr[5]``    M4        0.096    70.572
62    ``req_addr[6]``    M4        0.096    71.628
63    ``req_addr[7]``    M4        0.096    72.684
64    ``req_addr[8]``    M4        0.096    73.740
65    ``req_addr[9]``    M4        0.096    74.796
66    ``req_addr[10]``   M4        0.096    75.852
67    ``req_addr[11]``   M4        0.096    76.908
68    ``req_addr[12]``   M4        0.096    77.964
69    ``req_addr[13]``   M4        0.096    79.020
70    ``req_addr[14]``   M4        0.096    80.076
71    ``req_addr[15]``   M4        0.096    81.132
72    ``req_addr[16]``   M4        0.096    82.188
73    ``req_addr[17]``   M4        0.096    83.244
74    ``req_addr[18]``   M4        0.096    84.300
75    ``req_addr[19]``   M4        0.096    85.356
76    ``req_addr[20]``   M4        0.096    86.412
77    ``req_addr[21]``   M4        0.096    87.468
78    ``req_addr[22]``   M4        0.096    88.524
79    ``req_addr[23]``   M4        0.096    89.580
80    ``req_addr[24]``   M4        0.096    90.636
81    ``req_addr[25]``   M4        0.096    91.692
82    ``req_addr[26]``   M4        0.096    92.748
83    ``req_addr[27]``   M4        0.096    93.804
84    ``req_addr[28]``   M4        0.096    94.860
85    ``req_addr[29]``   M4        0.096    95.916
86    ``req_addr[30]``   M4        0.096    96.972
87    ``req_addr[31]``   M4        0.096    98.028
88    ``req_addr[32]``   M4        0.096    99.084
89    ``req_addr[33]``   M4        0.096   100.140
90    ``req_addr[34]``   M4        0.096   101.196
91    ``req_addr[35]``   M4        0.096   102.252
92    ``req_addr[36]``   M4        0.096   103.308
93    ``req_addr[37]``   M4        0.096   104.364
94    ``req_addr[38]``   M4        0.096   105.420
95    ``req_addr[39]``   M4        0.096   106.476
96    ``req_addr[40]``   M4        0.096   107.532
97    ``req_addr[41]``   M4        0.096   108.588
98    ``req_addr[42]``   M4        0.096   109.644
99    ``req_addr[43]``   M4        0.096   110.700
100   ``req_addr[44]``   M4        0.096   111.756
101   ``req_addr[45]``   M4        0.096   112.860
102   ``req_addr[46]``   M4        0.096   113.916
103   ``req_addr[47]``   M4        0.096   114.972
===== ================== ===== ========= =========

.. end of the generated pin order table
