===========================
Testbench on the full RTL
===========================

The twelve runs of the testbench passed on the RTL at 24 cache entries, through ``signoff run signoff/yarkergate_mag.toml --only lock,design,bench`` on commit ``7589d59``, and again with the mutant check in a clean clone of commit ``c5938d6`` (``bash .ci/run``, its first step). With the checks added below they passed again on commit ``e67da01`` (``-j 3``, ``PASS bench 16 of 16 items passed, 29 s``), whose RTL is unchanged. The runs now take 14.0 to 16.9 s of Verilator time together over two such runs, where they took 2.6 s before. The counts run takes about 10 s of that and the corrupt run 2 to 3 s.

Figures
-------

=================================== ======= =========== ==================
figure                              value   target      run
=================================== ======= =========== ==================
hit_cycles_per_check                1.000   at most 1.0 ``test=hits``
hit_latency_cycles                  5       at most 5   ``test=hits``
miss_latency_cycles                 31      at most 32  ``test=miss_latency``
miss_cycles_per_check               2.880   at most 3.0 ``test=workload``
level_order_miss_cycles_per_check   2.847   at most 3.0 ``test=workload_level``
deep_miss_cycles_per_check          3.430   reported    ``test=deep``
=================================== ======= =========== ==================

The walk engine's own bench had predicted 2.88 and 2.86 cycles a miss for the two numberings and 3.42 for walks that all end on the twelfth level. The hashed bank select keeps the address-order tree as fast as the level-order one.

Deepest twelve-level tree
-------------------------

The ``deep`` run measures the miss throughput on the deepest twelve-level tree of 2,048 regions (region 0 at the root with only a right child, above a perfect eleven-level tree of 4 KB regions; mean depth 11.0), first with the nodes in address order, then walks that all end on its twelfth level, then with the nodes written again in level order. Each region is requested once a pass for three passes, as a 64-byte put to its first byte, with no region back within the cache's size plus 48 requests. A verdict within the hit latency fails the run, since it shows that a region was still cached. ``vrd_ready`` stays high and each completion follows its grant after 1 to 30 cycles. The figure counts from the 256th acceptance to the last. Before this run the bench measured the target only on the shallowest twelve-level tree of the ``workload`` runs (mean depth 10.0).

``signoff run --only lock,design,bench,goals`` on commit ``d000c7e`` (the run takes 2.9 s of the bench's 23 s)::

   PASS  bench        16 of 16 items passed, 41 s
   FAIL  goals        5 of 8 items passed, 0 s
           fail bench_deepest_tree_miss_cycles_per_check: 3.139 (at most 3)
           fail bench_deepest_tree_level_order_miss_cycles_per_check: 3.098 (at most 3)

Over the default seed and seeds 1 to 8 the figures were 3.131 to 3.139 in address order, 3.098 to 3.115 in level order and 3.398 to 3.412 for the level-12 walks. The two goals stand in the pending list.

Where the cycles go was measured with probes added to a scratch copy of the bench and RTL, which the repository does not keep. The probes reproduce the bench's figures exactly. Per miss, in cycles of one context divided by the eight contexts:

================================================ ================ ================ ===============
share                                            deep, address    deep, level      ``workload``
================================================ ================ ================ ===============
walking, two cycles a level                      2.751            2.751            2.502
retries after a lost bank                        0.279            0.206            0.255
new miss blocked at the root bank                0.066            0.096            0.075
re-reads after two results in one cycle          0.043            0.045            0.048
total                                            3.139            3.098            2.880
================================================ ================ ================ ===============

A context that loses a bank retries in the next cycle (1.36 cycles a lost request on average), and all eight contexts are busy in 85% of cycles while the miss queue is never empty, so the request side is not the limit. The banks of the first two levels carry 0.60 reads a cycle against 0.36 to 0.44 for the others, but the first four levels already lie in different banks, and the number of lost requests (2.58 a miss) is what random bank choice gives for the same number of requests a cycle (2.65). The retries alone exceed the 0.25 cycles between 2.75 and 3.0, so neither another arbiter order nor another bank select can meet the target, and youngest-first arbitration measured worse (3.185). In prototypes in the scratch copy, a skid for a second finishing walk gave 3.110, a new miss winning the root bank 3.134, and reading the roots of up to three queued misses ahead, so that a context starts at level 2, gave 2.897 and 2.864. The last changes the walk engine's hold time to 2(d - 1) cycles and puts a ninth key input on the compare units, which lie on the block's worst routed path, so it needs a design review and a new layout.

The 20 patches of ``tests/cases/bench`` were applied again, each to a fresh clone of commit ``270b2ca`` with this run, and the bench run through ``signoff run --only design,bench``. Every patch fails the runs that the table lists and no other, and only ``limit_after_11_nodes`` fails the ``deep`` run (``verdict 0/0, allowed 1/1737``). With ``walk_reads_held_every_third_cycle`` the ``deep`` run passes at 4.238 and 4.208 cycles a miss, since it judges verdicts only. Its goals would fail, but while they stand in the pending list a slower walk engine is caught only by the ``miss_latency`` and workload runs.

Faults found
------------

The first integration passed every run. Two RTL faults were then found, one by the bench and one by reading the RTL against the cycle-level Murphi model:

- The deregistration waited for every issued-count increment in flight before loading the watched counts, which never ends under back-to-back grants to other regions. It now waits three cycles after the last marked verdict leaves (commit ``c077a7e``).
- With that fix, the watch load's request for a cycle without an increment stopped every load into the output register, and five hits accepted just before took six cycles (``hit tag 206 took 6 cycles`` in ``test=hits``). Stage 4 verdicts now load while the counters wait, and ``req_ready`` falls to make the empty slot (commit ``6624f78``).

Checks added
------------

Three rules of the interface chapter had no check in the bench, and two mutants of the control logic survived. Every new check has a bench case that breaks its rule, and the bench fails on it (see Bench cases).

``req_ready`` against ``req_valid``
   In every run but the two workload runs, whose activity gives the power figure, the bench inverts ``req_valid`` 0.412 ns after each core edge, samples ``req_ready`` 1 ps later and restores ``req_valid`` before the next edge. A cycle in which ``core_rst_n`` moves is skipped. The dereg run probes 20,304 cycles this way. With ``req_ready_follows_req_valid`` six runs fail, the hits run first with ``req_ready went from 0 to 1 as req_valid went from 1 to 0 between edges``.

ERRORS saturation
   At its end the corrupt run sends searches that circle a ring of eight nodes, one in each bank, so that all eight contexts walk at 4.0 cycles a search. It reads ERRORS.walk_errors once the model counts 65,535 searches ended after 16 nodes, sends 40 more and reads it again. The tail takes about 262,000 core cycles. With ``walk_errors_wrap`` the run ends with ``ERRORS.walk_errors reads 39 after 40 searches past its ceiling``. ERRORS.cpl_dropped is not taken to its ceiling, and cannot be. The error counts start at zero with every core reset, and only the clear of 256 cycles that follows one drops completions, so the count never passes a few hundred.

Event sequence number
   At its end the counts run writes DEREG_COMMAND on a spare region and waits for the event, back to back, until 65,537 events have been posted since its core reset. An event takes about 30 core cycles, most of them in the AHB write's handshake, so the run simulates 1.9 ms. The model checks the number of every event, and the last one must carry 0. With ``sequence_number_saturates`` the run stops at the 65,537th event with ``event 0000010207ffffff, expected 0000010207ff0000``. The watchdog allows the counts run 3 ms and the other runs 600 us.

Survivor 108, a walk result in the cycle of a mark
   The walk engine registers a result with its no-fill bit, so a result that sits in that register when the sequencer marks the job's misses (the first cycle of the invalidation) carries no mark, and the verdict unit adds it with ``mark_valid``. The mutant drops that term. The fill is cut by a separate term of the verdict unit, so the mutant changes only the sequencer's wait for marked verdicts. The specification's consequence is step 5 of a deregistration: the event waits for the verdict of every request of the job in flight when the command marks them. The model now checks this in the first cycle of every event, for every request of the command's job accepted before the command's address phase. A mark by a JOB write has no such consequence, since the sequencer waits only on its own mark, so that cycle is not aimed at.

   The dereg run ends with 36 trials on job 8. Each sends one eleven-level miss with ``vrd_ready`` low for 90 cycles behind it, then a command of job 8 on a spare region. The bench measures each trial from the fall of ``req_ready`` for the command's drain (three or more low cycles) to the offer of the walk verdict, and moves the next command's start by half the distance from 2 cycles, give or take one cycle, from a fabric phase that changes with a random gap. An offset of 2 is the cycle of the mark, found with the mutant applied (``result_mark_lost_in_the_mark_cycle``). In this run the offsets were ``4 0 0 3 2 3 4 3 1 3 2 1 2 2 2 3 1 0 3 2 2 3 3 1 3 3 3 3 2 2 3 4 0 5 3 0``, 9 of them in the cycle of the mark. After each such trial a second access to the region must miss, since a marked search fills nothing. The run fails when no trial reaches the cycle. With the patch the dereg run fails at the first trial in the cycle with ``event 0000010807ff000d offered before the verdict of tag 113, a request of job 8 in flight since before the command``.

Walk verdicts buffered behind the output register
   The verdict unit keeps a mark for each of the 16 entries of its walk-verdict buffer, set by the command's mark and kept until the verdict leaves. A fault that ANDs the kept mark with the present one instead of ORing them (``buffered_walk_verdict_unmarked``) passed every run, because the buffer holds verdicts only while the output register is full and ``vrd_ready`` is low. While ``vrd_ready`` stays low the output register's verdict keeps the mark itself, and once it is high the buffer drains one verdict a cycle, long before the command's count wait ends.

   The dereg run now ends with job 9, a seven-region tree on nodes 92 to 98. With ``vrd_ready`` low, ten misses of the job are sent (six grants and four denies), and 100 cycles later one verdict waits in the output register and nine in the buffer. A command of job 9 on the unlinked leaf 98, which has nothing outstanding, follows. Twenty cycles after the write's response ``vrd_ready`` is high for one cycle and then low for 200. The run fails if fewer than ten misses were accepted, if other than exactly one verdict left in that cycle, or if no verdict of job 9 was still in flight with the command open when ``vrd_ready`` fell again. The run printed ``9 walk verdicts of job 9 still held after a single cycle of vrd_ready``. With the patch the dereg run fails with ``event 000001090062002d offered before the verdict of tag 33, a request of job 9 in flight since before the command``, and it does so at the default seed and at seeds 1 to 8. The job 9 part adds 673 core cycles to the dereg run's 20,610.

   The bench cannot see the cycle of the command's mark here, since ``req_ready`` is already low while the buffer is full. The single cycle of ``vrd_ready`` relies on the mark coming within 20 cycles of the write's response. A probe in a scratch copy, not kept, put the mark 27 cycles before that cycle. The buffer is not filled to its 16 entries, since ``req_ready`` falls once more than four verdicts are held, so only misses accepted before the first walk ends reach it.

   The same change to the hit output FIFO's kept marks (``hit_marked``) still passes every run, including this one. A case for it would hold hits of the command's job in the hit FIFO behind the output register and then raise ``vrd_ready`` for one cycle. None is written.

Survivor 94, opcode 3 in a walk context
   The mutant makes ``needed_allowed`` ask only for the three permissions of an atomic when the opcode is 3, and changes nothing else. It is equivalent for every input, although sign-off's own proof does not finish on the whole block, so it stays a survivor. The request unit carries the opcode and its rule-1 deny down the same unconditional stages, so a miss with opcode 3 is never pushed (``push_valid`` needs ``~s4_plain_deny``). The miss queue holds only pushed entries, and a context loads its opcode only from a valid queue head. Before its first miss after a reset a context is idle, requests no bank and is never picked. Two Yosys proofs back this, run outside the repository on ``rtl/`` as it stands:

   - ``sat -tempinduct`` on ``mag_request`` with the job-table macro cut out proves that ``s4_valid & ~s4_plain_deny`` never meets ``s4_op == 3``, at induction length 3. With opcode 3 taken out of rule 1 the same proof fails.
   - ``expose -evert-dff`` turns every flip-flop of ``mag_walk_context`` and of its mutated copy into free inputs and outputs, and ``miter -equiv`` with ``sat -prove trigger 0`` proves every output and next state equal for opcodes 0, 1 and 2. For opcode 3 the solver finds a difference at once.

Mutants and coverage
--------------------

``signoff run --only lock,design,bench,mutants`` (``-j 3``) on commit ``e67da01`` with this bench, in 3 min 31 s::

   PASS  mutants      2 of 2 items passed, 210 s
         note: survivor 94 (control): rtl/mag_walk_context.sv:206: 'op == 2'd2' stuck at 1, in the logic of walk_engine.walk_context[5].walk.needed_allowed

=============================== =============================== ===============================
draw                            ``c5938d6``, earlier bench      ``e67da01``, this bench
=============================== =============================== ===============================
all modules                     30 of 30                        30 of 30
control logic                   18 of 20                        19 of 20
survivors                       94, 108                         94
=============================== =============================== ===============================

A CI dry run of commit ``636c7c8``, whose dereg run has the job 9 part, in a fresh clone with an empty HOME, gave the same draw and verdicts: 30 of 30 (29 caught and one hung), 19 of 20 in control logic with survivor 94, and coverage of 1,002 of 1,002 lines and 433 of 434 branches. Mutant 108 is caught by the dereg run. In an earlier draw on commit ``d65d984`` eight mutants survived; the bench cases added for them (cache residency by latency, near-bound straddles, JOB-write trials across a stream of deferred puts, deep misses crowding their banks during a deregistration, and the handshake outputs falling between clock edges) caught six.

A coverage run (``--only coverage``) on commit ``d410db0`` reached 100% of the lines and 431 of 432 branches. The branch not reached is the test-mode bypass of the reset synchroniser.

Each of the 21 patches in ``tests/cases/bench`` breaks one rule of the interface chapter, and the runs listed for it there fail on it. The first twenty were applied to copies of the repository and run through the twelve runs of this bench, built as sign-off builds it, and the hits and dereg runs were repeated on all twenty after the last change to the job 8 trials. The run lists agree with the table, where the dereg run now also fails on ``walk_reads_held_every_third_cycle`` (a miss of eleven levels takes 37 cycles).

With the job 9 part, ``buffered_walk_verdict_unmarked`` was run through ``signoff run --only design,bench`` and fails the dereg run alone (15 of 16 items). The other 20 patches were built with sign-off's own Verilator command and run in the dereg run only, outside ``signoff run``. The seven whose rows list dereg still fail it, and the other thirteen pass it, as before.

Not run
-------

Coverage and the gate-level runs were not repeated with this bench. The gate-level runs of route-6b's netlists simulated 5 to 7 us a second, so the counts run will take about 5 minutes in each of its eight gate-level runs, and the corrupt run about 45 s.
