========================================
Clock tree, hold buffers and port timing
========================================

Route-6b closed setup to -0.54 ps with 827 threshold-voltage swaps, clock cells among them, and left -3.0 ps of hold at FF on input-to-SI paths. Its tree and its repairs were read for the cause of each miss before route-7, and the changes were judged on route-6's own databases at the tree stage and at global route.

Port budgets read before the wires
----------------------------------

Every stage after the tree read its SDC ahead of its parasitics. The SDC picks the port budgets' reference register as it is read, as the one nearest the mean clock arrival, so the flow picked it on a layout without wires. On route-6b's VT database with the ECO stage's SPEF read afterwards, that register sat 19.4 ps after the fast corner's mean and 26.9 ps after the slow corner's, and the flow timed every input that much later than sign-off, which picks on extracted wires::

   SDC, then SPEF   miss_queue/store_entry[219]$_DFFE_PP_/SI   199.7   213.0    13.4 (MET)
   SPEF, then SDC   miss_queue/store_entry[219]$_DFFE_PP_/SI   199.7   195.1    -4.6 (VIOLATED)
   sign-off (FF)    -0.0030 slack (VIOLATED), reference walk_engine/dereg_node_rdata[37] at 0.1716 ns

In the second order the reference lies 0.2 ps from both corners' means. Each stage now reads its parasitics, then the SDC, then its parasitics again, since loads that the SDC sets are timed wrongly until then (``flow/scripts/sdc.tcl``, commit ``f64e9d4``). The earlier reading of this miss, an offset of the two-corner pick against sign-off's one-corner pick, was wrong: the two picks agree once the wires are in.

Clock gates
-----------

Route-6b's clock gates drove their 8 to 14 leaf buffers, spread over up to 143 um, as ICGx4. The project's clock-tree check, run on route-6b's final database, reads transitions of 200 to 280 ps at SS at the walk gates' leaf buffers, and the worst setup path was launched from bank 2's outcome registers 77 ps after its capture register. Each gate is now an ICGx8DC, which the library gives half the ICGx4's output transition at the same load (commit ``bf7e46f``).

Scan chains and hold buffers
----------------------------

Route-6b's 7,225 hold buffers (BUFx2, named ``hold*``) were classed by the path they sit on, following each buffer's net through buffers to its sinks and its driver on the databases of each repair (structural, without timing):

========================================= ========== ============ ===== =======
class                                     tree stage global route ECO   all
========================================= ========== ============ ===== =======
scan hop across branches, gate to gate    2,146      1,018        266   3,430
scan hop across branches, gated and free  1,032      165          199   1,396
scan hop within one branch                92         38           14    144
functional, from a register output        957        184          216   1,357
functional, from a logic gate             567        72           30    669
from inputs, to SI                        24         11           5     40
from inputs, to data pins                 188        0            1     189
total                                     5,006      1,488        731   7,225
========================================= ========== ============ ===== =======

Of the chains' 8,747 hops, 3,424 crossed from one clock branch to another, and 76% of those carried hold buffers against 2.1% of the hops within a branch. The chains are now stitched by branch: the free flops first in bands from south to north, then each gate's flops whole, taken by their centre (commit ``299219b``). On route-6's placed database 45 hops cross a branch, the chains stay at 568 and 569 flops, the flush passes 16 of 16 chains and the scan wire grows from 15.5 to 35.1 mm.

Trials at the tree stage and at global route
--------------------------------------------

Each trial ran the tree stage, its repair and global routing with its repair on route-6's flat database (or, from ``tree-9d`` on, its placed database), with the SDC read on the wires, four threads. Slack is the flow's own at SS after each stage's repair. The clock-tree columns are the project's check at SS on the global-route estimate.

================================================ =================== ===== =================== ===== =========== ======== =====
trial                                            tree stage (ps)     hold  global route (ps)   hold  worst       worst    skew
                                                 WNS, TNS            bufs  WNS, TNS            bufs  transition  branch   (ps)
================================================ =================== ===== =================== ===== =========== ======== =====
route-6 (ICGx4, chains by location)              -20.7, -4,673       5,006 -36.3, -15,235      1,488 301.8       46.7     86.0
tree-9a: ICGx8DC                                 -2.4, -33.4         4,623 -13.6, -1,359       1,291 246.4       29.9     97.5
tree-9b: tree-9a with gate copies (64 in 90 um)  -8.1, -341          4,523 -30.0, -9,408       936   186.0       35.6     104.6
tree-9c: tree-9a with late gates lifted a level  -4.0, -49.7         4,710 -32.1, -6,264       1,558 not read    not read not read
tree-9d: tree-9c with chains by branch           -26.9, -5,200       1,517 -38.8, -12,222      652   239.2       23.0     109.2
tree-9e: tree-9d, calibrated wires, 15 ps margin -53.4, -21,162      1,485 -56.6, -26,029      522   not read    not read not read
================================================ =================== ===== =================== ===== =========== ======== =====

The larger gate is the one change that helped setup on its own. Copies of each gate by location shortened the gate nets (the worst transition moved to an SRAM clock pin) but left the repair 16 ps worse, and lifting the late gates a level helped none. The chains by branch took the hold buffers of both repairs from about 5,900 to about 2,200, and halved the tree stage's repair time (592 s for 1,123 s), while the worst setup path, the compare units' outcome registers into the miss queue's store entries, came out between -13.6 and -38.8 ps with the tree as it fell. Trial ``tree-9e`` is read in Wire parasitics before detailed routing: its calibrated estimate reads the worst paths about 12 ps too good, where the kit's reads them 24 ps too good, and it ends at global route where the kit's values do, once that difference is allowed for, so the calibration was not taken into route-7. Route-7 takes the larger gates and the chains by branch, without the lift.

None of the trials meets the Clock tree targets of the specification. The gate nets of the walk contexts still reach 240 ps at their leaf buffers, the SRAM clock pins fed over long wires reach 186 to 239 ps, gated branches lie up to 30 ps from the free registers and the skew is 98 to 109 ps, for 85 ps, 20 ps and 94 ps. These stand in the pending list with the three attempts (larger gates, gate copies, lifted gates).

Route-7, the clean-checkout run of commit ``bf7e46f``, ended its tree stage at -24.9 ps (TNS -2,621 ps) and global route at -23.3 ps (TNS -3,120 ps), with 1,385 and 677 hold buffers, and the ECO stage added 285: 2,347 in all, where route-6b had 7,225. Setup and hold were met in sign-off after the VT stage (Clean-checkout runs, Run route-7). Its clock tree at SS, on the extracted final layout: worst transition 286.8 ps at a walk gate's leaf buffer, gated branches within 21.9 ps of the free registers, skew 105.8 ps and insertion delay 288.4 ps.

Tree stage, tenth trials
------------------------

Route-7's final database was read for the cause of each clock-tree miss at SS (extracted wires), with the clock path of each late register traced from its clock pin to the port:

- The compare units' ``out_owner`` registers, the latest port registers (338 ps for a mean of 290 ps), hang on two leaves below ``clkbuf_5_27_0_core_clk_regs``. That tree net also drove one register of bank 7's compare unit directly. The leaf balancing found that register early and put three BUFx2 ahead of the net's driver, which delayed all seven leaves below it by about 55 ps, and each of those leaves, also early at the time, got its own BUFx2 in the same round. After the balancing the core clock's registers spanned 308.0 to 391.2 ps at the tree stage's estimate, where the builder had left them at 277.0 to 353.8 ps. The "free leaf that the tree builder left late" of the pending rows was made late by the balancer. A like variant of the balancing had been run on route-4's flat database and not kept (Clean-checkout runs, route-4): it was judged at the tree stage alone, and its split failed on two nets, where pin names passed in a Tcl list lost their escapes, the fault that trial tree-10a met again.
- Each gate net spanned 125 to 200 um of half-perimeter with 10 to 16 leaf buffers: 70 to 120 ps of slew at the gate and up to 287 ps at the far leaves. No gate lay far from its registers' centre (4 to 23 um), so the length is the spread of the registers.
- The SRAM clock nets of six banks ran up channels without rows: the last buffer of banks 6 and 7 stood 83 and 87 um south of its pin after legalisation (169 and 143 ps at the pins), and the feeds between a repeater at the tree and that buffer were single wires of 107 to 164 um (141 to 152 ps).

The tree stage now moves an early leaf's registers behind a buffer of their own where the leaf's driver also feeds other buffers, gives each gate whose leaves span more than 80 um up to four BUFx12 of its own, one at the middle of each quarter of its leaves, and puts a repeater every 50 um on an SRAM feed (``flow/scripts/clock_balance.tcl``). Trial tree-10a ran the tree stage of commit ``beb9d47`` (before two later fixes in the balancer's split of a leaf's registers) with the tap stage keeping the channels' rows whole, tree-10b that tree stage with route-7's tap stage, and tree-10c the scripts of ``beb9d47``. The trials ran from synthesis to global route at 4 threads; the clock-tree figures are the project's clock-tree check at SS on the global-route estimate.

=========================================================== =============== ===== ================= ==== ========== ========= =====
trial                                                       tree stage (ps) hold  global route (ps) hold worst      worst     skew
                                                            WNS, TNS        bufs  WNS, TNS          bufs transition branch    (ps)
=========================================================== =============== ===== ================= ==== ========== ========= =====
route-7 (commit ``bf7e46f``)                                -24.9, -2,621   1,385 -23.3, -3,120     677  246.4 [#]_ 29.9 [#]_ 97.5
tree-10a: tree changes, banks' channel rows kept whole      -29.8, -6,661   988   -116.6, -58,345   383  186.6      29.3      100.2
tree-10b: tree changes on route-7's floorplan               -29.7, -3,643   1,416 -40.7, -16,124    455  186.0      37.4      91.0
tree-10c: tree changes, channel rows kept at the north 5 um -5.8, -22.7     1,230 0.0, 0.0          137  158.3      21.7      57.2
=========================================================== =============== ===== ================= ==== ========== ========= =====

.. [#] tree-9a's global-route figures, the same tree stage as route-7's; route-7 itself read 286.8 ps, 21.9 ps and 105.8 ps on its extracted final layout
.. [#] as above

Trial tree-10a also kept the rows of all four bank channels (``row_min_width`` 13.5 at the tap stage). The compare units then spread up the channels, each outcome gate's registers over 100 um and more, and the walk loop lost about 40 ps: 1,324 endpoints failed at global route, the walk gates' enables worst (-116.6 ps, bank 7's ``out_terminal`` launched at 372.5 ps into a gate clocked at 137.9 ps) and 896 miss-queue store entries (-65.6 ps). Trial tree-10c keeps only the north 5 um of each channel, where the bank's clock buffer and the last drivers of its address sit beside the pins, and removes the rest of those rows with their taps: setup is met at global route after repair, for route-7's -23.3 ps, with 1,367 hold buffers by then against 2,062. On route-7's floorplan (tree-10b) the tree changes alone cut the skew to 91.0 ps but left bank 7's SRAM clock pin at 186.0 ps, its buffer still far south of the pin, and setup at global route at -40.7 ps; the floorplan change and the tree changes together are what met it. Trial tree-10d (the channel between banks 2 and 3 kept whole, as in route-7) stopped at the tree stage on a script fault that was fixed afterwards, and was not run again.

Left after tree-10c at global route: the walk gates sit together at the centre of the core (115 to 121 um, 53 um) with their registers in four groups 40 to 98 um away, and their nets to the quarter buffers reach 100 to 158 ps; the capture gate of the clock-domain crossing lies 21.7 ps before the free registers; the insertion delay reads 323.2 ps on the estimate, for 314 ps. These are judged on the extracted layout of the clean-checkout run of commit ``beb9d47`` (route-8).

Route-8, that run, reads on its extracted final layout at SS: skew 46.9 ps (route-7: 105.8 ps), the core clock's gated branches within 14.0 ps of the free registers (21.9 ps), insertion delay 297.4 ps (288.4 ps) and port skew 17.2 ps in sign-off (58.8 ps), with every port register within 30 ps of the mean at SS, TT and FF. The worst transition is 148.7 ps (286.8 ps), on the walk gates' nets to their quarter buffers, and the fabric clock's request gate lies 21.6 ps from its free registers, so the own clock-tree check still fails (Clean-checkout runs, Run route-8).


Tree stage, eleventh trials
---------------------------

Route-9's tree stage log (commit ``c4c5ca3``, the same tree as route-8) puts the eight walk gates' registers at 321.4 to 323.9 ps before the gate balancing and 326.6 to 331.6 ps after it, against a free median of 324.3 ps, with no balancing buffer at any walk gate: a repeater's delay on a walk gate's net would make its registers late unless the gate's own clock comes earlier. Each trial adds a BUFx12 halfway along every wire from a clock gate to one of its quarter buffers that lies more than 45 um from the gate (Manhattan, pin to pin): 77 repeaters on 36 gates (``repeat_gate_spokes`` in ``flow/scripts/clock_balance.tcl``, run by ``FLOW_GATE_SPOKES``, off by default). Both ran commit ``c4c5ca3``'s scripts with that step from route-9's flat database, to global route at three threads; the clock-tree figures are the project's clock-tree check at SS on the global-route estimate, beside route-9's own global-route database read the same way.

=========================================================== =============== ===== ================= ==== ========== ========= ===== ======
trial                                                       tree stage (ps) hold  global route (ps) hold worst      worst     skew  misses
                                                            WNS, TNS        bufs  WNS, TNS          bufs transition branch    (ps)  at SS
=========================================================== =============== ===== ================= ==== ========== ========= ===== ======
route-9 (commit ``c4c5ca3``)                                -5.8, -22.7     1,230 0.0, 0.0          137  158.3      21.7      57.2  48
tree-11a: repeaters, each repeated gate lifted a level      stopped         --    --                --   --         --        --    --
tree-11b: repeaters                                         -4.4, -9.3      1,311 -9.1, -15.1       271  119.2      27.9      79.5  10
=========================================================== =============== ===== ================= ==== ========== ========= ===== ======

In tree-11a each repeated gate's clock pin was also moved to the input net of the tree buffer that drove it, to take the repeater's delay out of the level above. The gate balancing then put 13 and 61 buffers at the gates' clock pins in its first two rounds, and the walk gates' registers came at 371.0 to 397.8 ps for a free mean of 328.9 ps at the tree stage, 42 to 69 ps late; the trial was stopped there. In tree-11b the walk gates' registers came at 332.6 to 339.1 ps at the tree stage, within 10 ps of the free mean (330.0 ps), and the tree's misses at SS fell from 48 to 10 on the estimate, the worst transition from 158.3 to 119.2 ps, and the skew rose from 57.2 to 79.5 ps. Left: walk_context[4], whose quarter buffers lie farthest, still sees 106.5 to 118.1 ps at its repeaters and quarter buffers, since halfway is still about 50 um from the gate, and its branch lies 27.9 ps after the free registers; a leaf of the counter unit reaches 119.2 ps; and setup at global route after repair is -9.1 ps (TNS -15.1 ps) where route-9's was met, with 271 hold buffers at global route for 137. The trial was not carried to detailed routing. Next: the gate placed at the centre of its quarter buffers and repeaters spaced by the whole length of the gate's net, with the branch held to the free registers at the tree stage.

Tree stage, twelfth trials
--------------------------

Cause. Placement puts each clock gate at the middle of its registers. A walk context's gate clocks its 117 miss-field registers, 96 of which hold the walk's first and last address; those feed the owner multiplexer of every bank's compare unit, beside the eight banks along the north edge, so each context's registers lie in four groups over 234 to 245 um of half-perimeter and the gate sits at their middle, near the engine's choice logic that drives its enable (83 to 139 ps of setup slack at SS on the enable after placement). A range-cache entry's 118 registers spread over 119 to 211 um. The fabric clock's request gate is the other miss: at the tree stage its 48 registers came 16.5 ps after the free registers, and two stage gates 18.4 and 19.5 ps after, each after one delay buffer at its clock pin for a deficit under 18 ps; the gate balancing can only delay a branch. These figures were read on the flat and tree-stage databases of this session's rebuild of route-9's flow (below) with a script kept outside the repository.

Every trial below ran from the flat database of run ``rebuild-12``, ``make`` of the working tree at ``f739116`` with this section's options added (synthesis to global route at four threads; the scripts are those of commit ``94e0b8b``, and with every option off they give route-9's figures: tree-stage repair -5.8 ps, global route 0.0 ps, 1,230 and 137 hold buffers, and the clock-tree check at SS on the global-route estimate 48 misses, worst 158.3 ps, worst core branch 21.7 ps, fabric branch 19.5 ps, as in tree-11's table). With the options at their defaults the tree stage of the final scripts writes a log identical to that run's (run ``tree-12v``). The tree-stage figures are the stage's own report on the placement estimate at SS; the clock-tree columns are the project's check at SS on the global-route estimate (``scripts/clock_tree.tcl``, global-route wires). Four threads each, two to four at a time.

=========================================================== =============== ===== ================= ==== ========== ====== ====== ====== ======
trial                                                       tree stage (ps) hold  global route (ps) hold worst      worst  fabric inser- misses
                                                            WNS, TNS        bufs  WNS, TNS          bufs transition branch branch tion   at SS
=========================================================== =============== ===== ================= ==== ========== ====== ====== ====== ======
rebuild-12: route-9's flow, options off                     -5.8, -22.7     1,230 0.0, 0.0          137  158.3      21.7   19.5   323.2  48
tree-12d: a BUFx12 beside the gate for each far quarter     -3.0, -5.6      1,273 -12.4, -21.3      347  151.9      35.4   16.3   --     14
tree-12g: far quarter buffers moved beside the gate, floor  -28.3, -213.5   1,230 -31.7, -521.8     370  243.3      36.3   8.6    317.4  58
tree-12l: chains every 50 um, gate clocked earlier by a tap -13.8, -62.1    1,148 -19.2, -176.9     217  83.8       23.8   7.6    335.0  6
=========================================================== =============== ===== ================= ==== ========== ====== ====== ====== ======

Stopped at the tree stage or its repair (no global route):

* tree-12a, tree-12b: a copy of each gate wider than 80 or 60 um at each group of its registers within that span, before the tree is built (``copy_wide_gates``, ``FLOW_WIDE_GATES``; 138 and 228 copies on 40 and 42 of 45 gates). The free registers' median after the tree stage rose from 324.3 to 358.6 and 342.7 ps, which the insertion-delay target (314 ps at SS on the final layout, route-9 297.4 ps from a tree-stage median of 324.3 ps) does not allow. Stopped in the repair.
* tree-12c: far quarters (over 45 um) driven by a copy of the gate beside them, clocked from the free tree's nearest buffer input that arrives no later than the gate's own clock within 30 um, widened to 67.5 um (``hang_gate_copies``, ``FLOW_GATE_HANG``). The free tree has few nets at that arrival: 51 of 77 quarters found none, and the 26 that did were fed from 46 um away on average and up to 134 ps early.
* tree-12h, tree-12i: tree-12c with the copy's clock taken at the free median less 100 or 80 ps: 47 and 41 quarters found no net, and the nets found lay up to 66 um away.
* tree-12e: tree-12g with the branch count rounded as before: the walk gates each took one or two delay buffers and their branches came 1.7 to 16.0 ps after the free median at the tree stage, with their registers spread over 20 to 38 ps.
* tree-12f: tree-12d with the gate balancing filling only whole buffers (``FLOW_GATE_FILL=floor``): walk and range-cache branches still up to 17 ps after the free mean, and 418 leaf delay buffers.
* tree-12j, tree-12k: tree-12l's chains (50 and 40 um) with each gate's clock pin put on the earlier net itself, without a tap: the free median rose to 387.4 and 420.3 ps before the gate balancing and 344.9 and 359.5 ps after it, since the gates' clock pins and wires loaded the tree's upper nets (the register tree's root among them). tree-12j's repair ended at -15.5 ps.
* tree-12m: tree-12l at 18 ps a chain buffer: free mean 348.4 ps at the tree stage.
* tree-12p: tree-12o at 15 ps a stage and 40 um of reach: 18 of 36 gates clocked earlier, free mean 345.7 ps at the tree stage and range-cache branches up to 24 ps after it.
* tree-12q: tree-12o with a fallback, the earliest net within reach where it is at least 20 ps before the gate's own clock (``FLOW_GATE_CHAIN="45 50 25 25 BUFx12_ASAP7_75t_L 30 1"``): 19 of 36 gates clocked earlier, free mean 347.6 ps and range-cache branches up to 23 ps after it at the tree stage; the upper nets near the range cache were already taken by two taps each.
* tree-12n: tree-12l with BUFx4 taps: free median 331.3 ps before the gate balancing and free mean 338.0 ps after; 20 of 36 gates found no earlier net, and range-cache branches came 16 to 20 ps late at the tree stage.

Reading of tree-12l, the closest. Chains of BUFx12 from beside the gate, one every 50 um or less to each quarter buffer more than 45 um away (``chain_gate_spokes``, ``FLOW_GATE_CHAIN="45 50 25 25"``, 155 buffers on 36 gates), meet the transition target on the global-route estimate everywhere in the tree: worst 83.8 ps at SS for 85 ps, where route-9's flow has 158.3 ps and 47 transition misses. The chains add two buffers to a far quarter's path, and the gate's clock must come that much earlier: a BUFx12 tap beside an earlier tree net within 25 to 56 um takes it off that net, two taps at most a net. Only 16 of 36 gates found such a net, so the branches of the others came late: five branches lie 20.3 to 23.8 ps after the free registers (range-cache entries 0, 3, 13 and 15 and walk context 3). The taps and the balancing raised the free mean to 346.3 ps at the tree stage, and the insertion delay reads 335.0 ps on the global-route estimate, for which route-9's flow reads 323.2 ps and route-9's final layout 297.4 ps. Setup after the global-route repair is -19.2 ps where route-9's is 0.0 ps. The fabric clock's branches, raised to the latest (``FLOW_AHB_LATEST``) with the whole-buffer balancing, lie within 7.6 ps of each other (route-9's flow: 19.5 ps on the estimate, 21.6 ps on the final layout), with its transition at most 42.2 ps.

Run ``tree-12o`` repeated tree-12l with a tap shared by gates within 30 um of it (``FLOW_GATE_CHAIN="45 50 25 25 BUFx12_ASAP7_75t_L 30"``). Its tree stage gave tree-12l's figures exactly (16 of 36 gates clocked earlier, free mean 346.3 ps): none of the 20 other gates lay within 30 um of a tap on a net early enough for it, and it was stopped in the repair. What is left is the early clock for those 20 gates, mostly the range-cache entries at the south-west corner, where no tree net within 56 um arrives 75 ps (three stages of 25 ps) before the gate's own clock; a smaller allowance a stage (18 ps, tree-12m) found 18.

None of these meets every target of the Clock tree section on the estimate, so none went to detailed routing and no release run was made: the tree-stage options all stay off by default, and release 1.0 stays the release. Stage times under four-run load: tree 490 to 712 s, tree repair 713 to 845 s, global route 1,347 to 1,591 s.

Correction to tree-12o's reading. In ``chain_gate_spokes`` as committed at ``94e0b8b``, the loop that builds a gate's chains to its far quarters reused the name of the ``share`` argument for the share of the way along each chain, so the reach of a shared tap was a fraction of a micron by the time the gate's clock was chosen. Tree-12o and tree-12q therefore did not try shared taps; their figures stand as runs of tree-12l with that bookkeeping. The loop's variable is renamed since ``eda3533``.

Tree stage, thirteenth trials
-----------------------------

Floorplan, judged at placement. Two positions of the job table were placed from the same synthesis and floorplan database as the cached build of the default flow (flow scripts of ``6f9374f``), with only the job table's position in ``flow/scripts/macros.tcl`` changed, four threads each, to the flat database. The spread is the half-perimeter of each clock gate's registers on the flat database, read with a script kept outside the repository; setup is the flow's own after detailed placement at SS.

================================================ ============= ============= ============= =========== ==========
run                                              cache entries walk contexts compare units fabric      setup at
                                                 (um, worst /  (um, worst /  (um, worst /  crossing    placement
                                                 median)       median)       median)       (um)        (ps, TNS)
================================================ ============= ============= ============= =========== ==========
default: job table at a quarter of the width     211.4 / 141.9 244.9 / 242.1 162.3 / 135.3 79.9        -3.2, -9.8
fp-13W: flush south, 15 um from the west edge    167.5 / 139.7 255.3 / 250.1 171.1 / 160.5 99.5        -0.1, -0.1
fp-13E: flush south, 15 um west of the counters  187.9 / 152.0 243.0 / 236.6 149.6 / 146.4 141.1       -2.6, -23.7
================================================ ============= ============= ============= =========== ==========

Neither position shortens the walk contexts' spread, which sets the tree's worst transitions: each entry's and each context's registers spread with the data bits they feed, not with the cache's outline. fp-13W was taken on to the tree stage as tree-13d (below), where fewer gates found an early clock than on the default placement. The job table stays where it is, and the reason is written into the specification's Macro placement section.

The gates' clock feed. Every trial below ran the tree stage, its repair and global routing from the flat database of the same cached build (route-9's placement; tree-13d from fp-13W's), with ``FLOW_AHB_LATEST=1``, ``FLOW_GATE_FILL=floor`` and ``FLOW_GRT_SETUP_MARGIN=15``, and tree-12l's chains (``FLOW_GATE_CHAIN="45 50 25 25 ..."``) with the new fallback (the seventh field, 150 um): a gate that finds no early enough net within 56 um takes one up to 150 um away through a chain of tap buffers, one every 50 um. The scripts were the working tree at ``6f9374f`` with ``chain_gate_spokes`` as it stood at each trial; tree-13h's are those of ``eda3533``, where the tree stage's database of the release run is byte for byte tree-13h's. Tree-stage figures are the stage's own report on the placement estimate at SS; the clock-tree columns are the project's check at SS on the global-route estimate. Four threads each, two to four runs at a time.

=========================================================== =============== ===== ================= ==== ========== ====== ====== ====== ======
trial                                                       tree stage (ps) hold  global route (ps) hold worst      worst  fabric inser- misses
                                                            WNS, TNS        bufs  WNS, TNS          bufs transition branch branch tion   at SS
=========================================================== =============== ===== ================= ==== ========== ====== ====== ====== ======
rebuild-12: route-9's flow, options off (for reference)     -5.8, -22.7     1,230 0.0, 0.0          137  158.3      21.7   19.5   323.2  48
tree-13e: feed from tap chains, one tap on the port net     -2.9, -9.3      1,057 -5.4, -13.5       172  112.0      16.5   8.0    324.0  2
tree-13f: tree-13e with measured arrivals, 36 ps a stage    -16.1, -78.5    1,120 -12.2, -69.7      246  138.1      30.8   7.6    323.6  10
tree-13h: tree-13e with the crossing's capture gate fed     -3.3, -9.9      1,144 -19.3, -133.2     142  84.2       18.4   7.7    328.3  1
=========================================================== =============== ===== ================= ==== ========== ====== ====== ====== ======

Stopped at the tree stage or its repair:

* tree-13a: the fallback alone, each tap chain starting at a tree net with fewer than two taps: the tree's early nets near the far gates were already taken, and 16 of 36 gates were clocked earlier, as in tree-12l.
* tree-13b: the nets of the tap chains taken as candidates for later gates, up to four chains a net, so that the chains grow into a feed: 36 of 36 gates clocked earlier, but taps on the free registers' trunk (the port net, the register tree's delay and root nets) raised the free median from 324.3 to 339.3 ps and the free mean to 345.7 ps after balancing; the tree-stage repair ended at -13.3 ps (TNS -158.1 ps) on the enable of walk context 6's gate, clocked about 50 ps earlier than before.
* tree-13c: tree-13b with no tap on any net with more than 32 free registers below it: free median 324.3 ps, but only 18 gates found a net early enough, since the walk gates need one before about 91 ps and the gates' part of the tree offers one such net.
* tree-13d: tree-13c on fp-13W's placement: 14 of 34 gates.
* tree-13g: tree-13f with the crossing's capture gate fed: tree-stage repair -27.4 ps (TNS -227.7 ps).

Reading. In tree-13e the trunk is closed to taps except for one on the port net, whose tap becomes the root of the gates' own feed: walk contexts 4 and 6 tap the gates' part of the tree, walk context 5's tap off the port net feeds the taps of walk contexts 2 and 7, walk context 2's tap net feeds those of contexts 0, 1 and 3, and their nets in turn feed the range-cache entries and the compare units (37 gates and 181 buffers in tree-13h). The free median rises by 2.5 ps (326.8 ps), every far gate is clocked early enough and the gate balancing raises it by whole buffers. On the global-route estimate the chains keep every transition of the tree within 85 ps except one, the fabric crossing's capture gate, whose clock pin stood 105 um from its leaf buffer (112.0 ps); tree-13h gives that gate a tap too (a gate whose clock pin lies over 45 um from its driver), after which the worst transition is 84.2 ps at a range-cache entry's chain. The gated branches lie within 18.4 ps (fabric clock 7.7 ps) and the skew is 72.1 ps. The insertion delay reads 328.3 ps on the estimate, where route-9's flow reads 323.2 ps and route-9's final layout 297.4 ps; it is the one miss on the estimate and is measured on the final layout. Measuring the tap chains' arrivals as they are built (tree-13f, tree-13g) brought the branches closer at the tree stage but cost setup there (-16.1 and -27.4 ps), and on the global-route estimate whole-buffer balancing left branches up to 30.8 ps early: the measurement stays an option, off by default. Setup after the global-route stage is -19.3 ps in tree-13h (route-9's flow 0.0 ps, tree-12l -19.2 ps; its setup repair ended at -10.5 ps, and the hold repair's 142 buffers and the legalisation took the rest), left to the ECO stage on the extracted wires. The worst path runs from bank 0's compare unit's owner register on the free tree (clock at 333.3 ps) to its outcome register (306.0 ps), whose gate takes its clock through four taps from the port net. Tree-13h's settings became the defaults at ``eda3533`` and went to detailed routing in the release run.
