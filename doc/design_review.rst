=============
Design review
=============

The architecture was reviewed before design work by working concrete cases through it step by step (findings 1.1 to 1.18), and a second round checked the plan against the requirements (findings 2.1 to 2.6). Nothing was simulated or run for either round, and each finding below is fixed in the specification unless its row says otherwise. The testbench runs named in the last column pass on the RTL of commit ``7589d59``, again with the bench's later checks on commit ``e67da01``, and in the whole ``signoff run`` of run ``route-6b`` (commit ``4c1d6e5``, figures committed at ``b310483``), where the twelve runs pass on the RTL and as gate-level runs on the synthesised and the final netlist. The models pass in ``make model``, and the floorplan check passes on runs ``place-24`` and ``place-24b``. The netlist simulation, power, IR and scan-flush checks of rows 1.6, 1.9, 1.10 and 1.12 also ran on route-6b's final results, in its whole ``signoff run`` and its own checks, with the results that the rows give. The power and IR figures rest on the SRAMs' typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 13 25 7 23 22 10

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Testbench run or check
     - State
   * - 1.1 A fill lands on a matched cache entry
     - Entry 5 holds region 20 of job 1, read only, and a put to that region sets match bit 5 in cycle 2. A fill for job 2 writes entry 5 at the end of that cycle, and the collapse in cycle 3 grants the put with the index and permissions of region 300.
     - serious
     - A fill or an invalidation of an entry clears that entry's bit in the registered match vector, so the request misses and searches the tree.
     - ``corrupt`` (a fill aimed at the entry that a request in flight has matched)
     - closed
   * - 1.2 Walk verdicts have no slot at the verdict port
     - With a hit accepted every cycle, a walk verdict either waits for ever, so a deregistration waiting on its context never ends, or pushes a hit to six cycles. The invalidation and a job-table access delay accepted requests to eight and six cycles in the same way.
     - serious
     - An accepted request is never held. Walk verdicts wait in the walk-verdict buffer (16 entries since 2.6), and ``req_ready`` falls for one cycle for each of them, one cycle ahead of each job-table access or extra issued-count read, and three cycles plus the lookup depth ahead of an invalidation.
     - ``hits`` (a miss followed by endless hits, and a deregistration under back-to-back hits, with the latency checked on every hit)
     - closed
   * - 1.3 Fill suppression misses queued misses and job-table writes
     - A job-table write clears a default write permission and invalidates the job's entries, but a walk in flight resolves a defer with the old default and fills the region with write allowed. A miss of a deregistered root waiting in the queue starts after the invalidation, grants and fills, and the entry outlives the event.
     - serious
     - A no-fill mark travels with each miss through lookup stages 2 to 4, the miss queue, the contexts and the pending fills. A job-table write or a command marks the job's misses, the marks drop every fill of the job during and after the invalidation, and the sequencer waits for the verdict and the issued-count increment of every marked miss.
     - ``dereg`` (job-table write under traffic, queued miss of a deregistered root), and the pipeline model
     - closed
   * - 1.4 The count macros' read ports have no room for extra reads
     - Completions arrive every cycle and cannot be stalled. With the first 1,024 regions in one macro (``r[10]`` = 0), a watch load fills the one-entry skid, which never drains, and a second extra read (another command or a COUNT read) loses a completion, so a later deregistration of that region hangs.
     - serious
     - The macro is selected by ``r[0]``, the skid is reserved for the watch load, COUNT reads and count clears wait for a free cycle with ``req_ready`` held low, the issued side takes its extra reads in input bubbles, and an assertion catches a skid overflow.
     - ``counts`` (completions every cycle to one macro while firmware reads counts and deregisters), and the pipeline model with the COUNT read
     - closed
   * - 1.5 The clock-domain handshake does not survive a reset of one side
     - After a fabric reset the toggle pair is out of step, and every later AHB read returns the answer meant for the access before it. After a core reset, an access answered with ERROR is carried out once the core leaves reset.
     - serious
     - A four-phase request and acknowledge pair reset to idle on both sides, request fields held and never reset, a core that waits to see the request low after its reset, and a synchronised ``core_ready`` level that decides ERROR on the fabric side.
     - ``core_reset`` and ``fabric_reset`` (each reset in mid-transfer, then a read and a write in the first cycle allowed after it)
     - closed
   * - 1.6 Handshake outputs complete transfers at the edges of a reset
     - A synchronously reset ``req_ready``, ``vrd_valid`` or ``evt_valid`` keeps its value until the first clock edge after ``core_rst_n`` falls, so a request is accepted into a clearing pipeline and a grant leaves while its increment is cleared. A two-stage synchroniser on ``ahb_hresetn`` loses a transfer in the first cycle after the release.
     - serious
     - The three outputs are gated by the raw ``core_rst_n``. ``ahb_hresetn`` is released synchronously by the system, as AMBA requires, and is used directly and timed as a fabric-clock input.
     - ``core_reset`` (an access in the first cycle after the release), ``fabric_reset`` (an AHB write in the first cycle after the release), and the four-state simulation of route-6b's final netlist (own check ``netlist sim``), which also requires ``req_ready``, ``vrd_valid`` and ``evt_valid`` to be low in every cycle while ``core_rst_n`` is asserted. It passes with 5 control outputs known in 700 core and 264 fabric cycles and 4 reads answered
     - closed
   * - 1.7 A completion without a grant skews a region's counts for good
     - Region 9 has three puts outstanding when the core alone is reset, and their completions arrive after the clear, so the completed count is three ahead of the issued count. A later deregistration of region 9, registered again, posts its event while three accesses are still outstanding.
     - serious
     - Completions during the clear are dropped and counted as errors (those while ``core_rst_n`` is low and at the first two edges after its release are dropped uncounted), a registration clears the region's counts (a commit with ``new_region``, see 2.1), and the integration notes require the DMA engine to drain or discard its accesses when the core alone is reset.
     - ``counts`` (completions without grants after a core reset) and ``core_reset``
     - closed. The DMA engine's drain is a rule of the integration notes, which the block cannot check
   * - 1.8 Miss throughput at twelve levels
     - Eight contexts at two cycles a level limit walks that all reach the twelfth level to exactly 3.0 cycles a miss with no bank conflict, and random conflicts put the figure near 3.3. A context was also held for 2d + 1 cycles.
     - serious
     - A context takes its next miss in the cycle its last outcome returns (2d cycles). The target holds for every twelve-level tree of 2,048 regions with accesses spread evenly, and is measured on the shallowest and the deepest such tree, and the all-twelfth-level figure is reported. No context was added, because the requirements fix eight.
     - ``workload`` and ``workload_level`` on the shallowest twelve-level tree, and ``deep`` on the deepest in both numberings (``deepest_tree_miss_cycles_per_check``, ``deepest_tree_level_order_miss_cycles_per_check``), with walks that all end on level 12 reported (``deep_miss_cycles_per_check``)
     - open. The shallowest tree takes 2.88 and 2.85 cycles a miss, but the deepest takes 3.14 and 3.10 for at most 3.0 (bank conflicts on top of 2.75), a miss listed in sign-off's pending list; walks that all end on level 12 take 3.40
   * - 1.9 Sign-off counts the SRAM power twice
     - Every fakeram and fakeregfile view charges 1.345 pJ on each clock edge (2.85 mW a clock pin, 48 mW over 17 pins), and sign-off adds the specification's per-macro figures on top, for about 110 mW against the 60 mW estimate and about 4.4% of drop at peak.
     - serious
     - Sign-off reads run-time copies of the SRAM views with the placeholder energy removed, so each macro counts with the specification's figure alone. The logic power comes from a power run on the first synthesised netlist.
     - sign-off power check of route-6b, which passes with 47.91 mW at TT over the ``workload`` run. The macros count 28.03 mW, the specification's 24.9 mW and 3.13 mW of the views' own leakage, pin energy and read-data nets (Power, What sign-off adds). The earlier estimates were 35.7 mW on the synthesised netlist, 38.0 mW placed and 60 mW in the specification
     - closed (estimate). The views' placeholder leakage and pin energy, 1.76 mW, are still added, which errs high
   * - 1.10 The IR share of M9 and M8 is below what the bump map allows
     - With bumps at 25 um plus multiples of 50 um, the die's south-east corner lies 87 um from the nearest bump of the worse rail. With M8 and M9 straps capped at 2 um, those two layers alone drop 1.24 to 1.35% against a share of 1.0%.
     - serious
     - The bump grid is centred on the block (five columns and three rows at 220 by 157 um), and the 2.4% is split as 1.35% for M9 and M8, 0.6% for M7 to M5 with their vias and 0.45% for the rails, with denser M5 to M7 straps in the lower band.
     - sign-off IR check of route-6b on each rail with the bump pads as the only sources, which passes with VDD 2.20% (15.4 mV) and VSS 2.06% (14.45 mV) for 2.4%, worst at the north end of the channel between banks 2 and 3. At 1.25 times the power the drop is 2.75% and 2.58% for 3%, with the drop maps in Static IR drop at 1.25 times power
     - closed (estimate). The drop of each layer was not measured against its share
   * - 1.11 The north row does not fit at the low end of the sizing range
     - The bank row (193.8 um) with the job table and a 15 um gap beside it needs 217 um, while 56% at 24 cache entries gives a die about 213 um wide.
     - serious
     - The job table moves to the lower band beside the request pipeline, which reads it on every request, and the die is at least 212 um wide.
     - the floorplan check of the flow (``scripts/check_plan``), on macro placement and the AHB pins' segment, which passes 7 of 7 on ``place-24`` and ``place-24b``. Route-6b's die is 228.96 um wide
     - closed
   * - 1.12 The fabric chain cannot be balanced
     - The fabric clock domain has too few flops for its chain to reach the length of the core chains, so balance over all 16 chains cannot be met.
     - minor
     - Balance within 10% is required over the 15 core chains only.
     - scan shift simulation through every chain (``make scan-flush``, first pass on the stitched placement of the trial netlist: the ``ahb_hclk`` chain and the 15 core chains, balanced within 0.2%, all pass), and ``make scan-flush-final`` on route-6b's final netlist, which passes on 16 of 16 chains in 1,154 shift cycles
     - closed
   * - 1.13 A commit without staged words
     - A write to word 3 of a node whose words 0 to 2 were not all staged for it commits stale bounds.
     - minor
     - The staging carries the node number and a mask of the staged words, and such a commit ends with ERROR and writes nothing.
     - ``ahb``
     - closed
   * - 1.14 An abort lets a walk grant after the event
     - An abort during the wait for marked misses posts the event while a marked walk can still grant.
     - minor
     - An abort ends only the count wait.
     - ``dereg``
     - closed
   * - 1.15 Overlapping regions merge two entries
     - Where faulty firmware registers two overlapping regions of a job, two matching entries OR their region indices together.
     - minor
     - The lowest-numbered matching entry decides.
     - ``corrupt``
     - closed
   * - 1.16 The node is the source of the bounds
     - The sequencer reads [C, D] from the node, so a node rewritten before its event invalidates the wrong range.
     - minor
     - No change to the hardware, because the node is the only copy of the bounds. The specification requires the node to stay untouched until its event.
     - ``dereg``
     - closed. The rule binds firmware, and no check of the block covers it
   * - 1.17 A hit just before an invalidation
     - A hit accepted just before an invalidation would leave in cycle 8.
     - minor
     - Handled by the fix of 1.2, which lowers ``req_ready`` ahead of the invalidation.
     - ``hits``
     - closed
   * - 1.18 JOB writes during the clear
     - An AHB write to the job table during the 256-cycle clear is acknowledged and then cleared.
     - minor
     - Such writes end with ERROR while ``core_ready`` is low.
     - ``core_reset``
     - closed
   * - 2.1 A relink clears the counts of a live region
     - Rewriting a parent's child pointer commits the parent with ``node_valid`` set, which clears the counts of a live region. Its later deregistration can then post the event with accesses outstanding, or hang.
     - serious
     - Node bit 127 (``new_region``) requests the count clear, and link updates leave it at 0.
     - ``dereg`` (relink of a live parent)
     - closed
   * - 2.2 Rebalancing a live tree denies registered regions
     - A rotation of a live tree takes several node writes, and in every order some registered region is out of reach between two of them, so its accesses are denied.
     - serious
     - CONTROL.hold keeps ``req_ready`` low and STATUS.quiet shows that every accepted request has been answered. Either reset clears the hold.
     - ``dereg`` (rotation under traffic)
     - closed
   * - 2.3 Nodes in address order crowd one bank
     - With nodes numbered in address order, tree levels 1 to 8 all have index bits [2:0] set and lie in bank 7, so a miss reads that bank about 7.9 times and the block manages one miss per 7.9 cycles at best.
     - serious
     - The bank is ``r[2:0] ^ r[5:3] ^ r[8:6] ^ {1'b0, r[10:9]}`` and the row ``r[10:3]``.
     - ``workload`` (address order) and ``workload_level``
     - closed, at 2.88 and 2.847 cycles a miss for at most 3.0
   * - 2.4 An old acknowledge answers a new AHB access
     - After a fabric reset alone, the acknowledge of a core operation still in progress completes a new AHB access.
     - serious
     - After ``ahb_hresetn`` is released, a core access waits for at least four fabric cycles and until a synchronised core-idle level shows that the old operation has ended.
     - ``fabric_reset``
     - closed
   * - 2.5 A node reused after an aborted event
     - An aborted deregistration followed by reuse of the node clears the counts while an old access is outstanding, so a later event can come before that access has completed.
     - serious
     - An aborted event does not release the node. Firmware repeats the command until a normal event arrives, or resets the core with the DMA engine drained, as the specification and the integration notes state.
     - ``dereg`` (abort, then the repeated command)
     - closed. The rules for firmware and the DMA engine are in the integration notes, and the block cannot check them
   * - 2.6 Verdicts find no place while ``vrd_ready`` is low
     - With ``vrd_ready`` low, eight walks can end into the eight-entry buffer while the contexts take new misses and hits fill the pipeline, so a verdict of an accepted request has nowhere to go.
     - serious
     - A 16-entry walk-verdict buffer with a slot reserved before each walk starts, a hit output FIFO, and ``req_ready`` low unless the block can hold the verdict of one more request.
     - ``random`` (long stretches of ``vrd_ready`` low)
     - closed

ERRORS writes in release 1.2
----------------------------

The change that makes ERRORS writable (Interface and programming, ERRORS) was reviewed from the requirements, the specification and the RTL patch alone, by working the cases below through the patched RTL cycle by cycle and in small simulations of the patched RTL. Findings 3.1 to 3.3 came from that review and from the release 1.2 bench. The cases that showed no fault were an increment at the clear's edge for each count, a clear while a deregistration waits for its counts, a write of 0 and of one field, two writes back to back, a write in flight at a core reset and one cut off by a fabric reset, a read right after a clearing write, reads and writes of the other core registers with the new zero write data of reads, and the clear's place before the response in every interleaving of the two clocks.

.. list-table::
   :header-rows: 1
   :widths: 13 25 7 23 22 10

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Testbench run or check
     - State
   * - 3.1 A write taken just after a short core reset clears during the clear
     - ``core_rst_n`` is low for 0.5 ns, and an ERRORS write of 0xFFFF_FFFF has its address phase 3 ns later, while the fabric still sees core_ready high. It launches, the core captures it during its clear after reset, and ``cpl_dropped`` falls from 7 to 1 although the write ends with ERROR. A JOB write in the same window survives the job-table clear in release 1.1 too.
     - minor
     - The core arms its request capture only while core_ready is high, so a request that the fabric launched before it saw core_ready fall is never served. The fabric ends it with ERROR within three fabric cycles.
     - ``errors_clear`` (40 core resets of 0.3 to 0.8 ns, each 0.25 to 4.15 ns ahead of an ERRORS write, with a completion on every core cycle). It fails with 18 errors on the patch without the fix
     - closed
   * - 3.2 A core reset pulse without a core clock edge
     - ``core_rst_n`` is low for less than one ``core_clk`` period and spans no rising edge. ``req_ready`` falls with it and rises again at its release, so the block accepts a request at the next edge before the clear after reset starts, and its verdict was not seen in one trial. Releases 1.0 and 1.1 behave the same way.
     - minor
     - None in the RTL, because the core's reset is released through a synchroniser on ``core_clk`` and cannot act without an edge. The specification now requires ``core_rst_n`` to stay low across at least two rising edges of ``core_clk`` (Resets, Core reset).
     - ``errors_clear`` keeps every pulse across a core edge. A shorter pulse is outside the specification and is not tested
     - closed by the specification
   * - 3.3 ERROR follows the synchronised core_ready, not STATUS.core_ready
     - STATUS.core_ready also waits four fabric cycles after a fabric reset (``settle_count``), while ERROR is decided on the synchronised level alone, so a core access in those cycles waits rather than ending with ERROR, against the register map's sentence. Fabric reset allows the wait.
     - minor
     - None in the RTL. The register map ties ERROR and the clearing of CONTROL.hold to the core's reset and clear as the fabric side sees them, and STATUS.core_ready says that it also reads 0 for the first four fabric cycles after ``ahb_hresetn`` is released, while a core access waits (Interface and programming, Register map and STATUS, CONTROL, ERRORS, CONFIG). The wording covers every core register, not only ERRORS.
     - ``fabric_reset`` (an AHB write in the first cycle after the release waits and completes)
     - closed by the specification
