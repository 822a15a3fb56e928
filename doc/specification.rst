====================
Design specification
====================

``yarkergate_mag`` checks every inbound put, get and atomic of one NIC host port against the memory regions that its job has registered, before the DMA engine touches host memory. The NIC holds two instances, one per host port. The receive pipeline offers each request with its job slot, virtual address, length, opcode and tag, and takes back a verdict that grants or denies it and names the region that decided it. The DMA engine reports every granted access once it has finished with host memory, so the block always knows which regions still have accesses outstanding. Firmware builds the job table and the region trees, and deregisters regions, through an AHB-Lite slave on the fabric clock.

Each job owns a binary search tree of non-overlapping regions, ordered by address. A node describes one region as a closed byte interval with three permissions, after the interval descriptor of the Lumen interval access-control thesis (Section 3.1) and its three-state permissions (Section 3.2). The thesis nests intervals and lets an inner one defer to the one around it. The regions of a job never overlap here, so a deferred permission resolves to a default bit of the job instead. Recently used regions are held in a fully associative cache of range-match entries (the thesis, Section 3.5), which answers a hit in five cycles. Misses go to eight walk contexts that search the job's tree in eight node banks.

The block is one flat module in ASAP7 at 1.06 GHz. It contains 13 SRAM macros and about 50,000 placed cells, a figure that stays an estimate until the first synthesis. Ports, registers, verdict rules and resets as seen from outside are given in Interface and programming, and the signals between units in Unit interfaces.

================================ ==========================================================
Item                             Name
================================ ==========================================================
top module and sign-off level    ``yarkergate_mag``
modes                            ``func``, ``shift``
core clock                       ``core_clk``, 0.943 ns
fabric clock                     ``ahb_hclk``, 2.5 ns, asynchronous to ``core_clk``
scan shift clock                 both clock ports at 10 ns in mode ``shift``
resets                           ``core_rst_n``, ``ahb_hresetn``, both active low
cache size                       parameter ``CACHE_ENTRIES``, 24 (24 to 48 accepted)
================================ ==========================================================

The cache entries dominate the area. Any value of ``CACHE_ENTRIES`` from 24 to 48 may be chosen after trial synthesis, because the throughput and latency targets do not depend on it. Trial synthesis with 32 entries gave 55,825 cells, and the design uses 24 (commit ``7589d59`` on).

Pipeline
========

Hit path
--------

A request is accepted at a rising edge of ``core_clk`` and sits in the input register during cycle 1.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Cycle
     - Unit
     - Work
   * - 1
     - ``mag_request``
     - The last byte is added and the checks of verdict rule 1 are made. The job table is read for every request, hit or miss. The search key (first byte, last byte, job) is loaded into one register copy per eight cache entries.
   * - 2
     - ``mag_range_cache``
     - Every entry compares its ``lo`` with the first byte and its ``hi`` with the last byte, checks the job, and registers one match bit.
   * - 3
     - ``mag_range_cache``
     - The match bits collapse to the region index and resolved permissions of the lowest-numbered matching entry.
   * - 4
     - ``mag_verdict``
     - The verdict is formed from the job-table entry and the hit. A miss is pushed into the miss queue instead.
   * - 5
     - ``mag_verdict``
     - The verdict is in the output register with ``vrd_valid`` high.

With ``vrd_ready`` high the verdict is transferred at the fifth edge after acceptance, and a new request can be accepted at every edge, so hits run at one check per cycle. The key copies exist because the request address would otherwise fan out to both 48-bit comparators of every entry.

A fill or an invalidation of an entry also clears that entry's bit in the registered match vector. A request between compare and collapse therefore never reads the new content of an entry. It misses and searches the tree, which gives the same verdict. Fills come from walks that ended inside a node and carry no no-fill mark, and follow the fill rules of Interface and programming, Verdict rules.

Admission
---------

An accepted request is never held, so the hit latency is the same for every request. Room is made at the input instead, and ``req_ready`` is low in these cases:

- while walk verdicts wait for the output register and, together with the requests in the lookup stages, outnumber the free output slots, which leaves empty output slots a few cycles later
- for one cycle ahead of each AHB access to the job table
- for three cycles plus the depth of the lookup stages ahead of a deregistration's invalidation, which needs the comparators and the key copies
- while a COUNT read or a count clear waits for the count macros, or a watch load waits behind a full skid (see Count layout)
- while CONTROL.hold is set, while ``core_rst_n`` is asserted and during the clear that follows it
- whenever the block could not hold the verdict of one more request.

The last case keeps every verdict while ``vrd_ready`` is low. Walk verdicts wait in a 16-entry walk-verdict buffer, and a context takes a miss only after a slot in that buffer has been reserved for its verdict, so a walk result never needs back pressure. Sixteen slots let all eight contexts hold a reservation while eight earlier verdicts still wait for the output. Hit verdicts wait in a hit output FIFO. ``mag_request`` counts the requests in the lookup stages against the free places in that FIFO and in the miss queue, and accepts a request only when its verdict could be held whichever way it goes. Hit verdicts take the output register ahead of walk verdicts, so the five-cycle latency holds with ``vrd_ready`` high.

Miss path
---------

A miss enters the eight-deep miss queue in cycle 4 with the root pointer and default permissions from the job table. A free walk context takes it and sends its first node address to the arbiter in cycle 5. Each tree level then takes two cycles:

1. The bank reads the node, and the bank-side compare unit tests it against the context's key, which the arbiter registered beside the bank together with the address. The outcome (inside, left, right, straddle or invalid) is registered with the next pointer.
2. The outcome returns to the context, and the arbiter sends the next address to its bank.

A miss that reads twelve nodes ends its last compare in cycle 28 and its verdict leaves in cycle 30, two cycles inside the 32-cycle limit. The walk ends as Interface and programming, Verdict rules states. The 16-node limit keeps a corrupted tree (a loop, for example) from holding a context for ever.

The two cycles form the bank loop, which crosses the macro field: bank read data, node compare, and the next address back to the banks. The 128-bit read data never leaves the channel between a bank pair, since the compare unit sits at the channel mouth. Only the key, the address, the outcome and the next pointer travel between the compare units and the contexts. AHB node accesses and the sequencer's node reads take a bank only in a cycle with no walk read of that bank, or after a bounded wait.

Throughput
----------

A context takes its next miss in the cycle its last outcome returns, so a walk of depth d holds it for exactly 2d cycles. Eight contexts then finish at most one miss every 2d / 8 = d / 4 cycles, and only if no two reads ever meet in a bank. For walks that all reach the twelfth level this is exactly 3.0 cycles a miss, so the figure of one miss per three cycles cannot be met on such walks with any bank conflict at all.

The requirement of one miss per three cycles applies to every twelve-level tree of 2,048 regions with accesses spread evenly over the regions. Since a walk's time follows its depth, it is measured on the two extremes, each with the nodes numbered in address order and in level order. The shallowest such tree has eleven full levels of 2,047 regions and one region on the twelfth. The deepest has a root with only one child, which heads eleven full levels of the other 2,047 regions. Their mean depths are

.. code-block:: text

   shallowest  (1 x 1 + 2 x 2 + 3 x 4 + ... + 11 x 1024 + 12 x 1) / 2048 = 20,493 / 2048 = 10.0
   deepest     (1 x 1 + 2 x 1 + 3 x 2 + ... + 12 x 1024) / 2048         = 22,529 / 2048 = 11.0

which give 2.5 and 2.75 cycles a miss without conflicts. Bank conflicts add 13 to 15% on both trees, so the block takes 2.85 to 2.88 cycles a miss on the shallowest tree and 3.10 to 3.14 on the deepest, which misses the requirement. Since the requirements fix eight contexts and two cycles a level, only fewer bank conflicts could meet it there. Walks that all end on the twelfth level need exactly 3.0 cycles a miss without any conflict and take about 3.4. That figure is reported and is not a target.

The contexts read at most one node each every two cycles, which is four reads a cycle or half the bandwidth of the eight banks. Conflicts come only from reads that meet in one bank, so the spread of nodes over the banks matters as much as the number of contexts.

Bank select
-----------

Node r is stored in bank ``r[2:0] ^ r[5:3] ^ r[8:6] ^ {1'b0, r[10:9]}`` at row ``r[10:3]``. For a given row the select maps the three low bits one to one onto the banks, so each bank row holds exactly one node.

Firmware may number the nodes of a balanced tree in address order (region 1023 at the root, 511 and 1535 below it) or in level order (root 0, then 1 and 2). In address order, a node on level l of eleven full levels has its low 11 - l index bits all set. With the bank taken from ``r[2:0]`` alone, every node of levels 1 to 8 would then lie in bank 7, and a miss would read that bank about 7.9 times, which limits the block to one miss per 7.9 cycles at best. The hashed select folds the upper index bits in and so places those levels in different banks. On the workload tree the busiest bank is read about 1.9 times a miss in either numbering, below the 2.5 cycles a miss that the contexts allow.

Units
=====

The flop and cell counts below are estimates and will be replaced by the figures of the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 54 12 12

   * - Unit
     - Function
     - Flops (est.)
     - Cells (est.)
   * - ``mag_request``
     - input register, last-byte adder, request checks, key copies, job-table read, ``req_ready``
     - 500
     - 2,500
   * - ``mag_range_cache``
     - ``CACHE_ENTRIES`` range-match entries, match collapse, fill, job invalidation, three-cycle overlap invalidation
     - 3,800
     - 15,000
   * - ``mag_miss_queue``
     - eight-deep miss queue with root pointer, defaults and no-fill mark
     - 1,100
     - 3,000
   * - ``mag_walk_engine``
     - eight walk contexts, bank arbiter, key multiplexers, eight bank-side compare units, node banks
     - 2,300
     - 12,000
   * - ``mag_verdict``
     - hit output FIFO, 16-entry walk-verdict buffer, output register, fill request, issued-count increment on each granted verdict transfer
     - 650
     - 2,500
   * - ``mag_counters``
     - issued and completed counts, forwarding, completion skid, watched region, count clear
     - 300
     - 1,500
   * - ``mag_dereg``
     - deregistration sequencer and the 64-bit event
     - 250
     - 1,000
   * - ``mag_ahb_slave``, ``mag_cdc``
     - AHB-Lite slave, node staging, core handshake, STATUS and CONTROL
     - 600
     - 2,500
   * - wrappers
     - ``mag_sram_bank``, ``mag_sram_job``, ``mag_sram_count``, ``mag_clock_gate``, ``mag_sync``, ``mag_reset_sync``
     -
     -

The units add up to about 9,500 flops and 40,000 cells. The estimate of 50,000 placed cells allows for the buffers, clock-tree cells and tap cells that the flow adds. The figure for ``mag_verdict`` includes the 16-entry walk-verdict buffer and the hit output FIFO.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 38 16

   * - Use
     - Macro
     - Count
     - Organisation
     - Power per macro
   * - node banks
     - ``fakeram_256x128``
     - 8
     - one node a word, single port
     - 2.4 mW
   * - job table
     - ``fakeram7_256x32``
     - 1
     - one job a word, single port
     - 0.9 mW
   * - counts
     - ``fakeregfile_128x64``
     - 4
     - eight 8-bit counts a word, one read and one write port
     - 1.2 mW

The power figures are the specification's estimates at the peak workload. Every macro sits behind a wrapper that holds its chip and write enables low while ``scan_en`` is high. The kit ships no model of ``fakeregfile_128x64`` with its real ports, so the project keeps its own. The kit has a typical view only for these macros, so every timing figure that rests on them is an estimate and carries the derate given under Timing budget.

Count layout
------------

Two count macros hold the issued counts and two the completed counts. Region r lies in macro ``r[0]`` of each pair, word ``r[10:4]``, byte ``r[3:1]``, and a count is written with the byte mask. Counts are 8 bits wide and wrap. At most 192 accesses are outstanding, fewer than 256, so equal counts mean that nothing is outstanding.

Completions arrive at up to one a cycle and cannot be stalled, so they own the read ports of the completed-count macros. Each granted verdict and each completion is one read-modify-write, with forwarding between back-to-back updates of one word. With ``r[0]`` as the macro select, regions allocated in sequence alternate between the two macros, so a stream of completions to a few neighbouring regions leaves free read cycles on both. A select on ``r[10]`` would put the first 1,024 regions in one macro.

Each completed-count macro has a one-entry skid. It is reserved for the one extra read that a deregistration makes, the load of the watched region's counts. The load takes the read port for one cycle, a completion that arrives in that cycle waits in the skid, and the skid drains in the next cycle with no completion for that macro. After the load the counter unit tracks the watched region's updates in registers and reads nothing more. An AHB COUNT read or a registration's count clear instead waits for a cycle with no completion and an empty skid, and a second watch load waits for the first one's skid to drain, each with ``req_ready`` held low. Completions stop once nothing is outstanding, so that wait is bounded. The issued side takes its extra reads in a cycle with no increment. While one waits, ``req_ready`` is low and ``mag_verdict`` loads only stage 4 verdicts into the output register, so the input bubble reaches the output as a cycle with no granted transfer within six cycles, and the hits already accepted keep their five-cycle latency. An input bubble alone is not enough, since a waiting walk verdict would take its output slot. A skid that would overflow is an assertion failure in simulation.

After ``core_rst_n`` is released the core clears the job table (256 words) and the counts (128 words in each macro) in 256 cycles with ``req_ready`` low. The node banks are not cleared, since no enabled job points at them. Completions that arrive while ``core_rst_n`` is low, or at the first two ``core_clk`` edges after its release, are dropped uncounted. Those during the clear are dropped and counted in ERRORS.cpl_dropped.

Deregistration
==============

The firmware sequence and the command registers are given in Interface and programming, DEREG_COMMAND and DEREG_ABORT. Inside the block, ``mag_dereg`` carries out a command in this order:

1. It reads the node's bounds [C, D] from its bank through the walk engine.
2. It lowers ``req_ready`` until the lookup stages are empty.
3. It sets a no-fill mark on every miss of the job wherever it is: lookup stages 2 to 4, the miss queue, the walk contexts and the fills waiting in ``mag_verdict``. The mark travels with the miss, and a marked miss delivers its verdict but never fills.
4. It invalidates in three cycles every cache entry of the job that overlaps [C, D]. Every fill of the job is dropped by its mark, and a fill of another job that lands on an entry during these cycles replaces it and clears its match bit, so no fill queue is needed. The two comparators of each entry are reused with keys C and D, testing ``lo >= C`` and ``hi <= D``, then ``lo <= C <= hi``, then ``lo <= D <= hi``, each with the job equal, after the three-cycle invalidation of the Lumen interval access-control thesis (Section 3.5).
5. It raises ``req_ready`` and waits until every verdict that the block held at the mark, and every marked miss, has been transferred, and then three more cycles, the time an issued-count increment takes to reach its count word. Waiting for every increment in flight instead would never end under back-to-back grants to other regions.
6. It loads the region's counts into the counter unit's watch registers and waits until issued equals completed.
7. It posts the event.

Step 5 matters because a search that read the node before the unlink can still grant after the invalidation. Its increment must be counted before the counts are compared, or the event could precede its access. DEREG_ABORT ends step 6 only. An abort that ended the wait for marked misses would let a walk grant after an aborted event.

A node keeps its counts across link changes. Only a commit with ``new_region`` (node bit 127) set clears the region's two counts, and firmware sets it only when it registers a region in a node with nothing outstanding, so a region always starts from equal counts. A commit that only rewrites a parent's child pointer leaves ``new_region`` at 0. If every commit of a valid node cleared the counts, relinking a live parent would wipe its outstanding accesses, and its later deregistration could post its event with accesses still outstanding, or never post it.

An aborted event does not release the node. Completions carry only the region index, so the completions of old accesses and of accesses to a reused node cannot be told apart, and a count clear on reuse could let a later event precede an old access. Firmware therefore repeats the command until a normal event arrives, or resets the core with the DMA engine drained.

A write to a job-table entry marks every miss of that job in the same way, and invalidates every cache entry of the job in one cycle, since cached permissions were resolved against the old defaults. Misses accepted before the write's AHB response may still be decided with the old entry, and their verdicts stand.

The message protocol behind this sequence and the counter pipeline are model-checked in Murphi, as the chapter on the models describes.

Clocks, resets and modes
========================

Clocks
------

``core_clk`` (1.06 GHz) clocks everything but the AHB slave, which runs on ``ahb_hclk`` (400 MHz). The two are asynchronous. Every crossing passes through ``mag_sync`` or is a request field held stable until its synchronised handshake, and each crossing path is bounded to 0.94 ns.

The fabric side posts one core operation at a time over a four-phase request and acknowledge pair, each through ``mag_sync``. The request fields are held stable while the request is high and are never reset. The fabric side waits with ``ahb_hreadyout`` low until the acknowledge arrives, then lowers the request, and the core lowers the acknowledge when it sees the request low. Both sides reset the pair to idle, and after its own reset the core takes no request until it has seen the request low, so an access that ended with ERROR is never carried out later.

The core drives a ``core_ready`` level. It is cleared asynchronously by ``core_rst_n`` and set when the 256-cycle clear ends. The fabric side ends with ERROR every access that needs the core while its synchronised copy of ``core_ready`` is low, including one in flight when it falls. The clear lasts 241 ns, or about 96 fabric cycles, far longer than the two-flop synchroniser needs, so the fabric side cannot miss a core reset.

Resets
------

``core_rst_n`` is asserted asynchronously and released through the two-stage ``mag_reset_sync``. ``ahb_hresetn`` is released synchronously to ``ahb_hclk``, as AMBA requires of the system, so it is timed as an ordinary fabric-clock input and the slave can take a transfer in the first cycle after the release. Every other flop is reset synchronously, because the ASAP7 scan flops have no reset pin.

``req_ready``, ``vrd_valid`` and ``evt_valid`` are gated by the raw ``core_rst_n``, so they fall with the reset instead of at the next clock edge and no transfer is completed into logic that is being reset. The outcome of each reset alone is given in Interface and programming, Resets.

After a fabric reset alone, the core may still be carrying out an operation that the reset cut off, and its acknowledge may still be on its way. A core access after ``ahb_hresetn`` is released therefore waits for four fabric cycles (``settle_count``) and then until a synchronised core-idle level shows that the old operation has ended. The four cycles are sized for a request that the core's synchroniser caught just before the reset lowered it. The request falls at the first fabric edge of the reset, which lasts at least one fabric cycle, so the first new request is launched five fabric cycles after the fall at the earliest. Allowing one cycle of metastability on each synchroniser, the core lowers its idle level within three core cycles of the fall, and the fabric sees the low level within three fabric cycles after that. Both fit in the five fabric cycles when the core period is at most two thirds of the fabric period, which is why ``core_clk`` must run at least 1.5 times as fast as ``ahb_hclk``. At 1.06 GHz and 400 MHz they take 10.3 ns of the 12.5 ns. With a slower core clock a new access can be launched while the idle level still reads high, and the old acknowledge then completes it.

Modes and scan
--------------

Mode ``func`` runs both clocks at speed with ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` holds ``test_mode`` at 1 and runs both clock ports at 10 ns, in phase. It leaves ``scan_en`` free, so that the scan enable's tree is timed at the shift clock from the ``core_clk`` edge into the flops of both clocks, for both the shift and the capture edge. The crossings' bounds start at their registers, so that this port is timed into the ``ahb_hclk`` flops for setup and hold.

There are 16 scan chains. Chains 0 to 14 hold the ``core_clk`` flops and are balanced within 10% of each other. Chain 15 holds the ``ahb_hclk`` flops and is shorter, because the fabric side has too few flops to match a core chain. The two flops of the core reset synchroniser are the only flops outside the chains, since they need an asynchronous reset and the kit has no scan flop with one. ``test_mode`` selects ``core_rst_n`` in place of the synchroniser's output, so the reset stays controllable in test.

The scan flop of the kit (SDFH) has only an inverted output, so the scan path inverts at every flop. A chain of n flops delivers its scan input at its scan output after n shifts, inverted when n is odd. The shift simulation and the test patterns must allow for this.

Clock gates (``ICGx1`` behind ``mag_clock_gate``) sit on each cache entry, walk context, bank key register and staging register. Their test enable is ``scan_en``, so every gated flop shifts.

Timing budget
=============

Timing closes at SS (0.63 V, 100 C) with 5% OCV. The setup uncertainty is 30 ps on ``core_clk`` and 75 ps on ``ahb_hclk``, and the hold uncertainty is 8 ps. Hold also closes at FF. The SRAMs have a typical view only, so they carry a 10% derate on top. LVT is the main flavour, and SLVT stays under 32% of the cells.

A ``core_clk`` path has 913 ps after the setup uncertainty. The paths below set the clock, with the estimates made before synthesis.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Path (SS)
     - Estimate (ps)
     - Margin (ps)
   * - entry compare: key copy, 48-bit compare, match register
     - 600
     - 313
   * - bank loop, first cycle: SRAM clock to data 240, wire 40, four 48-bit compares, pointer select
     - 700
     - 213
   * - bank loop, second cycle: outcome wire 80, arbiter, address and key multiplexers, wire 100, SRAM setup 55
     - 550
     - 363
   * - request input: 380 outside the block, input register
     - 450
     - 463

The four compares of the first loop cycle set the first and the last byte each against both bounds of the node, which decides inside, left, right or straddle in one cycle. The wire figures of the loop assume the floorplan below. The input and output delays of each edge are given in Integration notes.

Clock tree
----------

The port budgets count from the mean clock arrival at the block's registers, and sign-off holds every register on a port path within 5% of the period of that mean (47 ps for ``core_clk``). The chip balances its own registers against that mean from the block's timing view, and its own 5% OCV on about 300 ps of insertion delay moves the arrival by up to 15 ps. The block therefore keeps its port registers within 30 ps of the mean, so that they stay inside sign-off's band once the chip's variation is added.

The tree has these targets at SS, TT and FF on the extracted layout. Latencies are taken midway between the early and the late arrival, as sign-off takes them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - Target
     - Reason
   * - port registers from the mean latency of their clock
     - 30 ps
     - sign-off's 47 ps less the chip's 15 ps of variation
   * - mean latency of each clock gate's registers from that of the free registers
     - 20 ps
     - leaves 10 ps of the 30 ps for the spread of leaves within a branch
   * - transition at any pin of the tree, from its first buffer to the register clock pins, gates and their leaf buffers included
     - 85 ps
     - sign-off's 60 ps at the register clock pins at TT, times 1.45, the library's ratio of SS to TT output transition for the tree's buffers and gates
   * - skew, the latest less the earliest register latency of one clock
     - 10% of the period (94 ps for ``core_clk``)
     - skew beyond this is taken from every path between far branches and is repaired for hold by long buffer chains
   * - insertion delay, the mean register latency of ``core_clk`` at SS
     - 314 ps
     - a third of the period, so that 5% OCV on the launch and capture clocks (at most 10% of the insertion delay) costs no more than about the setup uncertainty

The port's own net is left out of the transition target, because the chip's driver sets its edge. The project's clock-tree check measures these items on the final layout at each corner, and the port-register check measures the first.

Placement puts a clock gate at the middle of its registers, which is where the long gate nets come from. Each walk context's gate clocks the context's miss fields, 117 registers of which 96 hold the first and last address of the walk. Those addresses feed the owner multiplexer of every bank's compare unit, and the compare units stand beside the eight banks along the north edge in four mirrored pairs, so the placer draws each context's registers into four groups, 234 to 245 um of half-perimeter in all, while the gate stays at their middle near the engine's choice logic, which drives its enable (83 to 139 ps of setup slack at SS on the enable after placement). A range-cache entry's 118 registers spread over 119 to 211 um in the same way. One gate then reaches its registers over up to about 100 um of wire in each direction: in route-9 the walk gates' nets to their quarter buffers reached 148.7 ps of transition at SS once routed.

The tree stage builds the tree in these steps (``flow/scripts/cts.tcl``):

1. OpenROAD's tree builder builds the tree of each clock from its port, to the registers and to the clock gates' clock pins, with the SRAM clock pins left off.
2. Below each clock gate, the builder's buffers are replaced by one level of BUFx12 leaf buffers, each beside at most 16 of the gate's registers within 45 um of half-perimeter, and the gate becomes an ICGx8DC.
3. A gate whose leaf buffers spread over more than 80 um of half-perimeter drives them through at most four BUFx12 of its own, each at the middle of a quarter of them.
4. Each quarter buffer more than 45 um from its gate is reached through a chain of BUFx12, one beside the gate and one every 50 um or less on the way, so that no wire of a gated branch is longer than 50 um. The chain delays the gate's registers, so the gate's clock must come earlier by that much, 25 ps a buffer by the estimate. The gate's clock pin is moved to a BUFx12 tap beside an earlier net within 25 to 56 um, or, where none is early enough, to a tap chain (a BUFx12 beside an earlier net and one every 50 um to the gate) from up to 150 um away. No tap is taken from the free registers' trunk, a net with more than 32 free registers below it, whose load would delay all of them, except one on the port net; a tree net takes at most two taps, and each net of a tap chain feeds at most four later chains, so that the taps grow into a feed of the gates' own from the gates' part of the tree and the port net. A gate without far quarters whose clock pin lies more than 45 um from its driver (the fabric crossing's capture gate) gets such a tap too.
5. Gated branches that come early are raised to the free registers' median by whole BUFx2 delay buffers at the gate's clock pin, never past it, and early leaves by buffers ahead of their driver. Where that driver also feeds other buffers, the leaf's registers move behind a buffer of their own instead, so that no other leaf is delayed with them. The fabric clock's free registers are raised to its latest branch, since its request gate's branch came 16 ps after them at the tree stage and a gate can only be delayed.
6. Each SRAM clock pin gets its own buffer, hung on the free tree where its estimate comes nearest the median, with a repeater every 50 um over a longer wire.

The arrivals are taken on the placement estimate at SS. With steps 4 and 5 the tree meets every target on the global-route estimate except the insertion delay, 328.3 ps on that estimate where route-9's flow reads 323.2 ps and its final layout 297.4 ps (trial tree-13h; Clock tree, hold buffers and port timing, in the run records). On the final layout of run route-10b, the first whole run with these steps, every target is met at SS, TT and FF: insertion delay 305.3 ps, worst tree transition 74.1 ps, gated branches within 16.6 ps and the fabric clock's within 5.9 ps, skew 61.3 ps at SS (Clean-checkout runs, Run route-10 and its completion, route-10b). The balance then holds on the extracted layout only as far as that estimate follows the routed wires, which is why every gate net and feed is kept short.

Floorplan
=========

Die size
--------

The die is a rectangle of about 1.4:1 with the wide side east-west, sized at the first synthesis so that standard cells (with scan flops) and macros fill 56% of the core. The macros take 12,711 um2:

============================ ===== ================== ==============
Macro                        Count Size (um)          Area (um2)
============================ ===== ================== ==============
``fakeram_256x128``          8     16.72 x 84.0       11,236
``fakeram7_256x32``          1     8.36 x 42.0        351
``fakeregfile_128x64``       4     8.36 x 33.6        1,124
============================ ===== ================== ==============

With about 6,000 um2 of standard cells (an estimate) the core needs 18,711 / 0.56 = 33,400 um2, or about 216 by 155 um at 1.4:1. The die is rounded up to about 220 by 157 um. The die width is at least 212 um whatever the utilisation gives, because the north edge west of the bank row (193.8 um) must hold the pins of the AHB slave. At 24 cache entries the 56% rule alone would give a die about 213 um wide.

Macro placement
---------------

The eight banks form one row flush with the north and east edges, 84 um deep. The macros have their pins on one side, so they stand in pairs, mirrored (MY, channel, R0) with both pin sides facing a 15 um channel, and the pairs abut back to back. Each pair is 2 x 16.72 + 15 = 48.44 um wide, and the row is 4 x 48.44 = 193.8 um long.

Below the row a band of 157 - 84 = 73 um holds the rest. The job table (R0, pins facing west towards the request pipeline) stands beside the range-match cache and fits the band 15 um clear of the bank row and 16 um clear of the south edge. The four count macros stand as two mirrored pairs flush with the south edge, east of centre, 39.4 um clear of the bank row.

The job table stands at a quarter of the core width, which leaves the range-match cache's cells on both sides of it. Two other positions were placed from the same synthesis and floorplan and measured at placement by the half-perimeter of each clock gate's registers (runs fp-13W and fp-13E). With the job table flush south and 15 um from the west edge, the cache entries' spread fell from 119 to 211 um (median 141.9) to 101.9 to 167.5 um (median 139.7) and setup after placement from -3.2 to -0.1 ps, but the walk contexts' spread rose from 234.5 to 244.9 um to 244.1 to 255.3 um and the compare units' outcome registers' from 101.0 to 162.3 um to 158.0 to 171.1 um. Beside the count macros, 15 um west of them, the entries spread over 123.4 to 187.9 um (median 152.0) and the fabric crossing's capture registers over 141.1 um instead of 79.9. Neither position shortens the walk contexts' gate nets, which set the clock tree's worst transition, since each entry's and each context's registers spread with the data bits that they feed rather than with the cache's outline; the clock gates get an early clock of their own instead (Clock tree). The job table therefore stays where it was.

Macros sit on the manufacturing grid and leave either no gap or at least 15 um to the core edge and to each other. A narrower gap could hold no useful row of cells or pair of straps.

Each bank channel has rows at its north end only. The floorplan has no placement blockage, halo or routing obstruction. The tap stage cuts the rows 0.4 um clear of each macro, which leaves the channels 14.09 to 14.15 um of rows (261 or 262 sites of 0.054 um), and then removes every row narrower than 15 um, which lies only between macros, except its north 5 um. Each bank's address, control and clock pins lie at the north end of its channel, so the bank's clock buffer and the last drivers of its address stand beside the pins, while the compare units stay at the channel mouths. Up to route-7 the stage dropped every piece under 14 um, which took the rows of three channels and left the fourth whole: every connection to those six banks was a wire from the band below, up to 84 um long for the address, control and clock pins, and in route-7 the clock pins of banks 6 and 7 saw 169 and 143 ps of transition at SS. With the channels' rows kept whole (trial tree-10a), the compare units spread up the channels and setup at global route fell to -116.6 ps; with the north 5 um only (trial tree-10c) it was met there.

The column west of bank 0 (31 um wide) has rows, but only the AHB pins above it and the request address pins on its west edge draw logic there, and global placement at a target density of 0.6 with the core at 41% of its rows keeps the logic near the channel mouths. In route-6b the column was 10% full after placement and took 1,286 hold buffers later, while the band below the bank row was 47% full after placement, 51% in the final layout, with 39 of its 91 bins of 10 um above 60%.

Units and pins
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Place
   * - bank-side compare units and key registers
     - at the south mouth of each bank channel
   * - ``mag_walk_engine``, ``mag_miss_queue``
     - centrally, just south of the bank row. The farthest channel mouth is about 73 um from the row's centre, so the engine lies within about 80 um of every mouth.
   * - ``mag_ahb_slave``, ``mag_cdc``
     - north-west corner, below the AHB pins
   * - ``mag_range_cache``
     - west half of the lower band, next to the request and verdict pins
   * - ``mag_request``, ``mag_verdict``
     - west side, between the pins and the cache, beside the job table
   * - ``mag_counters``, ``mag_dereg``
     - south edge east of centre, beside the count macros and the completion and event pins

The pin edges are given in Integration notes. The scan pins are on the east edge below the bank row.

Power grid and IR drop
======================

Supply
------

The package's bumps lie on a 50 um grid over the block with VDD and VSS alternating as a checkerboard, and the block is placed so that the grid is centred on it. At 220 by 157 um this gives five columns and three rows, 15 bumps in all, eight of one supply and seven of the other. Each bump lands on a 16 um square pad on M9, and the pads are the only feed points. The farthest point of the die from a bump of its own supply is then about 66 um away (a die corner). With the package grid at 25 um plus multiples of 50 um it would be 87 um. The placement rule for the integrator is in Integration notes, Power.

The grid has these layers:

- M1 and M2 rails
- M5, M6 and M7 straps, sparse over the bank row, where the loop's buses cross the macro field on those layers, and denser in the lower band
- a macro grid from the SRAMs' M4 supply pins to M5
- wide interleaved M8 and M9 straps, which carry power only.

Signals route on M2 to M7.

Power estimate
--------------

The peak workload is back-to-back 64-byte puts that all miss the cache, with every walk context busy and completions at full rate. The first estimate of its power was about 60 mW, of which 25 mW is SRAM by the specification's figures (8 x 2.4 + 0.9 + 4 x 1.2 = 24.9 mW) and 35 mW logic. A power run on the first synthesised netlist, with the activity of the workload run, replaced the logic figure: 10.7 mW at TT with ideal clocks and no wires, and 13.1 mW with wires estimated from placement (the power-estimate run record). Both are estimates, since the clock tree, routed wires and real SRAM views are not in them. With 13.1 mW of logic the peak is 38.0 mW, and 1.25 times that is 47.5 mW, or 68 mA a rail at 0.7 V, about 1.4 W/mm2. The grid is still sized for the earlier 75 mW, which leaves room for the clock tree and the routed wires.

The kit's fakeram and fakeregfile views charge a placeholder 1.345 pJ on every clock edge, 2.85 mW a clock pin at 1.06 GHz, or 48 mW over the 17 clock pins of the 13 macros. Sign-off would add that to the specification's per-macro figures. The SRAM views that sign-off reads are therefore run-time copies of the kit's with that energy removed, kept under ``build/``, so each macro counts with the specification's figure alone.

IR budget
---------

The limit is 3% of the supply on each rail at 1.25 times the peak workload's power. Static drop is linear in current, so that is 3% / 1.25 = 2.4% at the workload's own power, or 16.8 mV at TT (0.7 V), and 2.4% is the limit that sign-off checks. The rule deck caps M8 and M9 straps at 2 um with 1 um spacing, so each rail can have at most a third of each layer. A sheet model of the bump map gives the split below.

============================== ======= ========
Part of the grid               Share   At TT
============================== ======= ========
M9 and M8                      1.35%   9.45 mV
M7 to M5 with their vias       0.60%   4.20 mV
M1 and M2 rails                0.45%   3.15 mV
total                          2.40%   16.8 mV
============================== ======= ========

Verification
============

The specification and an untimed SystemVerilog reference model come before the RTL. The self-checking testbench is written from Interface and programming alone, independently of the RTL, and uses the reference model as its scoreboard. It has the runs below, each selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``hits``
     - back-to-back hits, with the five-cycle latency checked on every hit, also after a miss followed by endless hits and during a deregistration under back-to-back hits
   * - ``miss_latency``
     - single twelve-level misses, one at a time
   * - ``workload``
     - the peak workload on the 2,048-region tree with nodes numbered in address order and completions at full rate, which also gives the activity for power
   * - ``workload_level``
     - the same with nodes numbered in level order
   * - ``deep``
     - misses over the deepest twelve-level tree of 2,048 regions in address order and in level order, each region once a pass for three passes with no region back within the cache's size plus 48 requests, and walks that all end on its twelfth level
   * - ``random``
     - mixed traffic against the reference model with random ``vrd_ready`` and ``evt_ready`` back pressure, including long stretches with ``vrd_ready`` low while every context walks
   * - ``dereg``
     - deregistration under traffic, abort and repeated command, a command while busy, JOB writes under traffic, the relink of a live parent, and a rotation under traffic with CONTROL.hold
   * - ``core_reset``
     - ``core_rst_n`` alone in mid-traffic and completions during the clear, then a request and an AHB access in the first cycle allowed after it
   * - ``fabric_reset``
     - ``ahb_hresetn`` alone, also in the middle of a core access, then an AHB read and write in the first cycle after the release
   * - ``ahb``
     - AHB-Lite protocol and error responses, every register, node staging
   * - ``corrupt``
     - corrupted trees (loops, invalid nodes, missing children, straddles, overlapping regions) and a fill aimed at the entry that a request in flight has matched
   * - ``counts``
     - completions every cycle to one count macro while firmware reads counts and deregisters, back-to-back updates of one count word, and completions without grants after a core reset

Two Murphi models check the deregistration protocol as messages between firmware, walks, fills, grants and completions, and the pipeline cycle by cycle with its lookup stages, queue, contexts and count read-modify-write. ``make model`` runs them outside CI. What they hold, leave out and found is given in the chapter on the models, and each counterexample is a directed case of a testbench run.

Figures and targets
-------------------

The testbench prints each figure on a line ``FIGURE name value``, and sign-off reads it as ``bench_name``.

==================================================== ===================== =============================
Figure                                               Run                   Target
==================================================== ===================== =============================
``hit_cycles_per_check``                             ``hits``              at most 1.0
``hit_latency_cycles``                               ``hits``              at most 5, worst case
``miss_latency_cycles``                              ``miss_latency``      at most 32, worst case
``miss_cycles_per_check``                            ``workload``          at most 3.0
``level_order_miss_cycles_per_check``                ``workload_level``    at most 3.0
``deepest_tree_miss_cycles_per_check``               ``deep``              at most 3.0
``deepest_tree_level_order_miss_cycles_per_check``   ``deep``              at most 3.0
``deep_miss_cycles_per_check``                       ``deep``              reported
==================================================== ===================== =============================

The remaining targets are checked on the layout. Sign-off checks timing in both modes at SS and FF, the power run and the static IR drop (2.4% a rail at the workload's power, with the bump pads as the only sources). The IR result at 1.25 times peak power that is delivered is the sign-off figure scaled by 1.25. The project's own scripts check what sign-off does not measure:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Target
   * - utilisation at placement
     - 56%
   * - SLVT share
     - at most 32% of the cells
   * - die
     - about 1.4:1, wide side east-west, at least 212 um wide
   * - pin sides and macro orientation
     - as in Floorplan and in Integration notes
   * - routing layers
     - signals on M2 to M7, M8 and M9 for power only
   * - scan chains
     - 16 chains, the 15 core chains within 10% of each other, and a shift simulation through every chain
   * - reset
     - a four-state simulation (Icarus) of the netlist with no unknown control output after reset

Measured figures, and which of these checks have been run, are kept with the run records and the README. This chapter gives only the targets and the estimates.

Release 1.2 ECO
===============

Release 1.2 is release 1.1 with ERRORS writable (Interface and programming, ERRORS), made as a functional ECO on release 1.1's final database. Release 1.1's RTL, testbench and flow stay as they are, and ``make signoff`` still builds its database. The change is held as patches to the RTL, the reference model and the testbench, which ``make`` applies to a copy of the sources. The patched testbench runs ``hits`` and ``miss_latency`` as one run (``+test=hits,miss_latency``, each from a full reset), since sign-off takes at most twelve runs, and adds ``errors_clear``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``errors_clear``
     - ERRORS writes of the value read, of one field, of 0 and back to back, clears while walk errors keep arriving with each read held between the increments counted from the response and from the address phase, a clear of a saturated count, writes during the clear after a core reset and in flight at a core reset, a clear while a deregistration waits, and 40 short core resets just ahead of a write

The ECO copies the new fan-in cones of the registers whose next-state logic changed into the database, removes the cells that then drive nothing, places the new cells beside their pins with every other cell locked, and routes only the nets whose pins changed. Its own sign-off configuration holds the block's limits, compares the result with release 1.1's final database (``[frozen]``: ports, pins, pin order, outline, clock tree and the placement of every cell the change does not touch) and sets goals on the frozen figures from the size of the change.

The synthesised patched RTL differs from release 1.1's in 83 register inputs: ``core_write_data`` (32, zero for reads), ``walk_errors`` and ``cpl_dropped`` (16 each, the clear), ``pending_address`` and ``pending_operation`` (16, which now also capture on an ERRORS write), ``armed``, ``ahb_hresp`` and ``core_wait``. Three registers are new: ``pending_write``, ``walk_errors_clear`` and ``cpl_dropped_clear``. Their cones need 256 cells beyond what the database already has, synthesis buffers included, and those cones replace old cones of at most the same size. The goals follow from that:

============================= ======== ===================================================================================
Figure                        Goal     Derivation
============================= ======== ===================================================================================
``cells_added``               350      256 cone cells and 3 registers, with a third again for ties and repair buffers
``cells_removed``             250      the old cones of the 83 rewired inputs, no larger than the new ones
``cells_resized``             20       none intended; room for repair of the changed paths
``cells_moved``               0        every cell of the start is locked while the new cells are legalised
``nets_rerouted``             1,000    about two nets for each new cell, the 83 old input nets and the scan hops, doubled
============================= ======== ===================================================================================
