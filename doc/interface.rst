=========================
Interface and programming
=========================

This chapter gives what is seen at the ports and registers of ``yarkergate_mag``. It is complete enough to verify the block from, and the testbench and the reference model follow it. Times are in cycles of the clock named for each interface. A transfer on a valid and ready pair happens at a rising edge at which both are high.

Ports
=====

Request
-------

Every inbound put, get and atomic of one host port is offered here before DMA touches host memory. Clock ``core_clk``, west edge.

========= === ===== ===================================================
Port      Dir Width Meaning
========= === ===== ===================================================
req_valid in  1     a request is offered
req_ready out 1     the block accepts the request offered in this cycle
req_job   in  8     job slot
req_addr  in  48    virtual address of the first byte
req_len   in  13    length in bytes
req_op    in  2     0 get, 1 put, 2 atomic, 3 reserved
req_tag   in  8     tag, returned with the verdict
========= === ===== ===================================================

``req_ready`` does not depend on ``req_valid`` in the same cycle. The request fields are sampled only at a transfer. ``req_ready`` is low while ``core_rst_n`` is asserted (it falls with the reset, without waiting for a clock edge) and during the clear that follows the reset.

Verdict
-------

Clock ``core_clk``, west edge.

========== === ===== ==============================================================
Port       Dir Width Meaning
========== === ===== ==============================================================
vrd_valid  out 1     a verdict is offered
vrd_ready  in  1     the receive pipeline takes the verdict
vrd_tag    out 8     the request's tag
vrd_grant  out 1     1 grant, 0 deny
vrd_region out 11    index of the region that decided the verdict, 0 where none did
========== === ===== ==============================================================

Once ``vrd_valid`` is high it stays high, with the other verdict outputs unchanged, until the transfer. Every accepted request gets exactly one verdict, unless ``core_rst_n`` is asserted before it leaves. Verdicts leave in any order, and the tag identifies them. The NIC must not have two requests with one tag outstanding. ``vrd_valid`` falls with ``core_rst_n`` without waiting for a clock edge.

Completion
----------

The DMA engine reports here each access that a granted verdict let through, once it has finished with host memory. Clock ``core_clk``, south edge.

========== === ===== =================================================
Port       Dir Width Meaning
========== === ===== =================================================
cpl_valid  in  1     one access of region ``cpl_region`` has completed
cpl_region in  11    region index from the granted verdict
========== === ===== =================================================

Completions cannot be stalled and may arrive in every cycle. The DMA engine must keep at most 192 granted accesses outstanding, and must report one completion for each granted verdict, with the verdict's region index.

Event
-----

Clock ``core_clk``, south edge.

========= === ===== ==============================
Port      Dir Width Meaning
========= === ===== ==============================
evt_valid out 1     an event is offered
evt_ready in  1     the DMA engine takes the event
evt_data  out 64    the event, in the format below
========= === ===== ==============================

``evt_valid`` follows the same rules as ``vrd_valid``, and falls with ``core_rst_n``.

AHB-Lite slave
--------------

Firmware writes the job table and the nodes, and commands deregistrations, through this slave. Clock ``ahb_hclk``, north edge. The ports are those of an AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]`` and ``ahb_hready`` in, ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata[31:0]`` out.

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY. Only 32-bit transfers (``ahb_hsize`` = 2) to word-aligned addresses are accepted; any other transfer ends with ERROR. Bursts are taken beat by beat, and ``ahb_hburst`` and ``ahb_hprot`` are not used. ERROR is the usual two-cycle response, with ``ahb_hreadyout`` low in its first cycle. Transfers to fabric-side registers (node staging words, CONTROL, STATUS, ID, CONFIG) complete with no wait state. A transfer that needs the core inserts wait states until the core answers.

Clocks, resets and test
-----------------------

=========== === ===== ================================================================
Port        Dir Width Meaning
=========== === ===== ================================================================
core_clk    in  1     core clock, 1.06 GHz (0.943 ns), south edge
core_rst_n  in  1     core reset, active low, asserted asynchronously
ahb_hclk    in  1     fabric clock, 400 MHz, asynchronous to ``core_clk``
ahb_hresetn in  1     fabric reset, active low, released synchronously to ``ahb_hclk``
scan_en     in  1     scan shift enable, 0 in functional mode
test_mode   in  1     test mode, 0 in functional mode
scan_in     in  16    scan chain inputs
scan_out    out 16    scan chain outputs
=========== === ===== ================================================================

In functional mode ``scan_en`` and ``test_mode`` must be 0. ``scan_out`` is 0 in the RTL, since the chains are stitched in the layout.

Checking
========

Permission needed
-----------------

==== =============== ======================
Code Opcode          Permissions needed
==== =============== ======================
0    get             read
1    put             write
2    atomic          read, write and atomic
3    reserved denied
==== =============== ======================

The first byte of a request is ``req_addr`` and its last byte is ``req_addr + req_len - 1``, computed without wrapping.

Verdict rules
-------------

The rules are applied in this order, and the first that applies decides.

== =========================================================================================== ============== ======
#  Condition                                                                                   Grant          Region
== =========================================================================================== ============== ======
1  ``req_op`` = 3, ``req_len`` = 0, or the last byte exceeds 2^48 - 1                           0              0
2  the job's entry has ``job_enable`` = 0 or ``root_valid`` = 0                                 0              0
3  the access lies inside region r (see below)                                                 by permissions r
4  the search meets a node r that holds part of the access only                                0              r
5  any other outcome of the search: a missing child, an invalid node, or 16 nodes read in vain 0              0
== =========================================================================================== ============== ======

Rule 3 grants when every needed permission of region r resolves to allow. A two-bit permission is allow (01), deny (00) or defer (10), after the three-state permissions of the Lumen interval access-control thesis (Section 3.2). Defer resolves to the job's default bit for that permission (1 allow, 0 deny), and 11 denies.

The search starts at the job's root and reads one node a level. At node n with bounds [lo, hi]:

- if ``node_valid`` is 0, the search ends (rule 5)
- if lo <= first and last <= hi, the access lies inside n (rule 3)
- if last < lo, it goes to the left child, and ends (rule 5) if ``left_valid`` is 0
- if first > hi, it goes to the right child, and ends (rule 5) if ``right_valid`` is 0
- otherwise the access straddles a bound of n (rule 4).

A search reads at most 16 nodes. If the 16th node read sends it on to a child, it ends by rule 5 and the walk error count increases by one. The regions of one job must not overlap, so the node that holds an access is unique. A request that hits in the region cache gets the same verdict as the search would give.

A search that ends inside a node (rule 3) fills the region cache with the region's bounds, job, resolved permissions and index, unless the miss was marked by a JOB write or a deregistration. The cache holds ``CACHE_ENTRIES`` entries (CONFIG.cache_entries). Fills write the entries in turn, starting at entry 0 after a core reset, and a fill of a region that is already cached writes nothing and does not advance. A JOB write invalidates the job's entries and a deregistration the overlapping ones, and neither moves the fill pointer. Where firmware breaks the rule and two cached regions of a job both hold an access, the one in the lowest-numbered cache entry decides.

Latency and throughput
----------------------

The latency of a request is the number of ``core_clk`` edges from the edge that accepts it to the edge that transfers its verdict. With ``vrd_ready`` high it is at most 5 for a request that hits in the cache, and at most 32 for a miss that reads 12 nodes with no other walk in flight. With ``vrd_ready`` high and no deregistration, AHB access or completion wait in progress, the block accepts a request in every cycle while all of them hit. Over a 12-level tree of 2,048 regions, with accesses spread evenly over the regions and all of them missing, it accepts one request per 2.9 cycles or better on the shallowest such tree (eleven full levels and one region on the twelfth) and one per 3.15 cycles or better on the deepest (a root with one child, above eleven full levels), whether the nodes were allocated in address order or in level order. Deeper trees take longer, so the figure of one request per 3 cycles is not reached on the deepest trees. ``req_ready`` may fall for single cycles to make room for walk verdicts at the output, and ahead of an AHB access to the job table or the counts. Latency and throughput are not bounded while ``vrd_ready`` is low, but no verdict is lost: the block lowers ``req_ready`` while it could not hold the verdict of one more request.

Data structures
===============

Node
----

A node is one 128-bit word. Node n describes region n of its job, and the node index is the region index. Each node belongs to the tree of one job, and no two job-table entries may lead to the same node.

========= ======================================================== ================================================
Bits      Field                                                    Meaning
========= ======================================================== ================================================
[47:0]    lo                                                       first byte of the region
[95:48]   hi                                                       last byte of the region (the interval is closed)
[97:96]   perm_read                                                read permission
[99:98]   perm_write write permission
[101:100] perm_atomic atomic permission
[112:102] left                                                     left child (lower addresses)
[123:113] right                                                    right child (higher addresses)
[124]     left_valid left child present
[125]     right_valid right child present
[126]     node_valid node in use
[127]     new_region set in the commit that registers a new region
========= ======================================================== ================================================

A node is stored in bank ``r[2:0] ^ r[5:3] ^ r[8:6] ^ {1'b0, r[10:9]}`` at row ``r[10:3]``. The hashed bank select spreads the upper tree levels over the banks whether firmware allocates nodes in address order or in level order.

Job-table entry
---------------

======= ==================================================== ====================================
Bits    Field                                                Meaning
======= ==================================================== ====================================
[10:0]  root                                                 root node of the job's tree
[11]    root_valid                                           the tree is not empty
[12]    job_enable                                           the job may access host memory
[13]    default_read                                         value of a deferred read permission
[14]    default_write                                        value of a deferred write permission
[15]    default_atomic value of a deferred atomic permission
[31:16] reserved                                             stored as written
======= ==================================================== ====================================

Event
-----

======= ======== ======================================================
Bits    Field    Meaning
======= ======== ======================================================
[15:0]  sequence 0 for the first event after a core reset, then +1 each
[26:16] region   region index of the command
[31:27] reserved 0
[39:32] job      job of the command
[41:40] kind     1 deregistered, 2 aborted
[63:42] reserved 0
======= ======== ======================================================

Register map
============

================= ============== ============== ===========================================
Address           Register       Access Meaning
================= ============== ============== ===========================================
0x0000 + 16n + 4w NODE n, word w RW             bits [32w+31:32w] of node n (n < 2048)
0x8000 + 4j       JOB j          RW             job-table entry j (j < 256)
0x9000 + 4k       COUNT k        R              counts of regions 2k and 2k+1
0xA000            DEREG_COMMAND  W              start a deregistration
0xA004            DEREG_ABORT    W              end the count wait of the command in flight
0xA008            STATUS         R              status levels
0xA00C            CONTROL        RW             request hold
0xA010            ERRORS         RW             error counts, cleared by a write
0xA018            CONFIG         R              build parameters
0xA01C            ID             R              0x4D41_4701
================= ============== ============== ===========================================

Any other address, a write to a read-only register, a read of a write-only register, and any access to a core register (NODE, JOB, COUNT, DEREG_COMMAND, DEREG_ABORT, ERRORS) while the core is in reset or in its clear, as seen on the fabric side at most three fabric cycles late, end with ERROR. So does a core access in flight when the core is reset. In the first two fabric cycles after ``ahb_hresetn`` is released, the fabric side takes the core as ready. A NODE staging write then ends OKAY and is staged, and a CONTROL write of 1 can set CONTROL.hold for one cycle.

NODE
----

Writes to words 0 to 2 are staged on the fabric side with the node number and a mask of the staged words. A write to word 0, 1 or 2 of another node than the staged one starts a new staging. A write to word 3 commits the node as one SRAM write of the staged words 0 to 2 and the written word 3, provided that words 0 to 2 were all staged for this node. Otherwise it ends with ERROR and writes nothing. Either way a well-formed write to word 3 empties the staging. Any other NODE write that ends with ERROR (a wrong size or alignment, or the core in reset or in its clear) leaves the staging unchanged, and a core reset leaves the staging as it is. Requests accepted after a commit's response search the new node. A read of any word reads the node from its bank.

A commit with ``new_region`` (bit 127) set also clears the region's issued and completed counts before the response. It is used only to register a region in a node that has no access outstanding. A commit that only changes links (a parent's child pointer) leaves ``new_region`` at 0 and does not touch the counts.

JOB
---

A write replaces the entry, invalidates every cached region of the job, and marks every miss of the job that is in flight so that it fills nothing. Requests accepted after the write's response are checked against the new entry. Requests accepted earlier may be checked against either, and their verdicts stand.

COUNT
-----

======= ==============================
Bits    Field
======= ==============================
[7:0]   issued count of region 2k
[15:8]  completed count of region 2k
[23:16] issued count of region 2k+1
[31:24] completed count of region 2k+1
======= ==============================

Counts are 8 bits and wrap. A granted verdict adds one to the issued count of its region at its transfer, and a completion adds one to the completed count of its region. Equal counts mean that the region has no access outstanding. A read waits for a cycle with no completion, with ``req_ready`` low meanwhile, so that it ends once the DMA engine has nothing outstanding.

DEREG_COMMAND and DEREG_ABORT
-----------------------------

======= ====== ====================
Bits    Field  Meaning
======= ====== ====================
[10:0]  region region to deregister
[23:16] job    its job
======= ====== ====================

Other bits are ignored, and DEREG_ABORT ignores its data.

Firmware first unlinks the node from its job's tree, and leaves the node itself untouched until the event. The command then:

1. reads the node's bounds [C, D],
2. lowers ``req_ready`` until the lookup stages are empty,
3. marks every request of the job in flight so that it fills nothing,
4. invalidates in three cycles every cached region of the job that overlaps [C, D] (cached [A, B] with C <= A and B <= D, or A <= C <= B, or A <= D <= B), after the range-match entry of the Lumen interval access-control thesis (Section 3.5),
5. raises ``req_ready`` again, waits until every marked request has had its verdict transferred and every issued-count increment has been applied,
6. waits until the region's issued and completed counts are equal,
7. posts the event with kind 1, and is idle once the event is transferred.

Only one command is in flight. A command written while one is in flight, from the write's response until its event is transferred, ends with ERROR. A write to DEREG_ABORT while the command waits in step 6 ends the wait and posts the event with kind 2 (aborted). At any other time DEREG_ABORT does nothing. An aborted event does not release the node or its memory, since accesses may still be outstanding and their completions carry only the region index: firmware must repeat the command until an event of kind 1 arrives, or reset the core with the DMA engine drained. A node may be reused only after an event of kind 1.

STATUS, CONTROL, ERRORS, CONFIG
-------------------------------

======== ======= ============= =============================================================================================================
Register Bits    Field         Meaning
======== ======= ============= =============================================================================================================
STATUS   [0]     core_ready    the core is out of reset and its clear has ended. It also reads 0 for the first four fabric cycles after ``ahb_hresetn`` is released, while a core access waits instead of ending with ERROR
STATUS   [1]     dereg_busy    a deregistration command is in flight
STATUS   [2]     hold          copy of CONTROL.hold
STATUS   [3]     quiet         the core holds ``req_ready`` low for CONTROL.hold, and every accepted request has had its verdict transferred
CONTROL  [0]     hold          hold ``req_ready`` low
ERRORS   [15:0]  walk_errors   searches ended after 16 nodes, saturating; a write with this field not 0 clears it
ERRORS   [31:16] cpl_dropped   completions dropped during the clear, saturating; a write with this field not 0 clears it
CONFIG   [7:0]   cache_entries value of ``CACHE_ENTRIES``
======== ======= ============= =============================================================================================================

Unnamed bits read as 0. STATUS shows the core's state as it was at most one ``core_clk`` cycle and three ``ahb_hclk`` cycles before the read's address phase. STATUS.quiet reads 0 in every read whose address phase comes within eight ``ahb_hclk`` cycles after that of a CONTROL write, and every bit may read 0 in the first four ``ahb_hclk`` cycles after ``ahb_hresetn`` is released. CONTROL.hold is cleared by ``ahb_hresetn`` and held at 0 while the fabric side sees the core in reset or in its clear (Register map). Firmware sets it around a change of a live tree that needs several node writes (a rotation, for example), waits for STATUS.quiet, makes the writes and clears it, since a search between the writes could otherwise deny a registered region.

ERRORS
------

ERRORS is writable from release 1.2 on. Release 1.1 and earlier answer a write to it with ERROR, and only a core reset clears its counts there.

A write clears each count whose field in the written data is not 0 and leaves the other count as it is, so writing back the value just read clears exactly the counts that were read as not 0, and a write of 0 clears nothing. Like every core register, the write needs the core: it inserts wait states, and it ends with ERROR while the core is in reset or in its clear (Register map) or when the core is reset while it is in flight. A write that ends with ERROR clears nothing, unless the core reset cut it off, which clears both counts anyway.

The clear takes effect at one ``core_clk`` edge after the write's address phase and before its response. A count that increases at that same edge reads 1 after it, since the increment is kept. Increments at earlier edges are cleared, and increments at later edges count up from 0, saturating at 0xFFFF as before. A read of ERRORS whose address phase follows the write's response therefore returns the cleared count plus every later increment, and a read before it returns the count from before the clear. A second write right after the first is served once the first has ended, like any two AHB transfers.

ERRORS.cpl_dropped only increases while the core clears after a reset, when every write to ERRORS ends with ERROR, so a clear of it never meets its increment.

Resets
======

Core reset
----------

``core_rst_n`` is asserted asynchronously and released through a two-stage synchroniser. It must stay low across at least two rising edges of ``core_clk``, since the core sees a shorter pulse only through the handshake outputs. While it is asserted ``req_ready``, ``vrd_valid`` and ``evt_valid`` are low. Requests accepted before the reset get no verdict, and an event not yet transferred is lost. After the release the core clears the job table (every job disabled) and the counts in 256 cycles, with ``req_ready`` low, and then raises core_ready. ``req_ready`` rises at the 258th ``core_clk`` edge after ``core_rst_n`` is released, so the first request can be accepted at the 259th. The region cache, the miss queue, the walks, the deregistration sequencer, the error counts and the event sequence number start empty or at zero. Apart from a core reset, only an ERRORS write clears the error counts. The nodes keep their contents. Completions that arrive during the clear are dropped and counted in ERRORS.cpl_dropped. The DMA engine must drain or discard its outstanding accesses when the core is reset alone, since their completions would otherwise skew the counts.

The fabric side sees core_ready fall within a few fabric cycles. Every AHB access that needs the core then ends with ERROR, including one in flight, until core_ready is seen high again.

Fabric reset
------------

``ahb_hresetn`` resets the AHB slave synchronously to ``ahb_hclk``: ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY, the node staging is empty and CONTROL.hold is 0. The core is not reset. A core operation started by an access that the reset cut off may still take effect. The slave takes a transfer in the first cycle after the release. A transfer that needs the core waits until at least four fabric cycles have passed since the release and the core has ended any operation it had started, so that an old acknowledge never answers a new access. This holds while ``core_clk`` runs at least 1.5 times as fast as ``ahb_hclk`` (Integration notes, Clocks).

Where requests meet
===================

============================================== ===========================================================================================================================================
Requests                                       Outcome
============================================== ===========================================================================================================================================
two requests to one region                     independent, each gets its own verdict, order free
a fill and a lookup of one cache entry         a lookup whose compare matched the entry in the cycle it is filled or invalidated misses and searches the tree, so its verdict is unchanged
two fills of one region                        the region is cached once
a JOB write and a search of that job           a search that read the entry before the write uses the old entry; its verdict stands and it fills nothing
a NODE write and a search reading that node    the search reads the whole old node or the whole new node; order free
a NODE write and a lookup hitting its region   the cached copy is not updated; firmware uses DEREG_COMMAND or a JOB write to remove it
DEREG_COMMAND and a hit on the region          a hit accepted before the invalidation is granted, and the event waits for its completion
DEREG_COMMAND and a search of the region       a search that read the node before the unlink may grant; it fills nothing, and the event waits for its completion
a grant and a completion on one count word     both are applied, in either order
two updates of one count in consecutive cycles both are applied
a COUNT read and an update                     the read returns the count before or after the update, order free
an ERRORS read and an increment                the read returns the count before or after the increment, order free
an ERRORS write and an increment at its clear  the increment is kept, so the count reads 1 after the clear
an ERRORS write and a deregistration waiting   independent; the clear touches neither the counts of the regions nor the command
a NODE commit with new_region and an access    firmware must not register a region in a node with accesses outstanding
two AHB transfers                              serialised by the AHB protocol
============================================== ===========================================================================================================================================
