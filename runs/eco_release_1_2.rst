=================================================
Release 1.2: writable ERRORS as a functional ECO
=================================================

Release 1.2 is release 1.1 (commit ``e6300e4``, run route-12) with ERRORS writable (Interface and programming, ERRORS), made as a functional ECO on release 1.1's final database. Release 1.1's RTL, testbench, flow and scripts were not edited, and ``make signoff`` still builds its database. The change is three patches in ``eco/`` (RTL, reference model, testbench), which ``make eco-sources`` applies to a copy of the sources under ``build/eco/src``; ``make eco-signoff`` synthesises that copy with release 1.1's settings, runs the ECO on release 1.1's final database, and then the whole ``signoff run`` of ``signoff/yarkergate_mag_eco.toml`` and every own check on the ECO's database.

Tests before the RTL
====================

The new run ``errors_clear`` and the changed lines of the bench and the reference model were written from the new specification text, without the RTL patch, and were run on release 1.1's RTL with only the bench and model patches (``make eco-bench ECO_PATCHES="eco/model.patch eco/bench.patch"``). ``errors_clear`` fails there at its first ERRORS write, and the eleven other runs pass:

::

    ERROR at 557.208 ns, core cycle 590: AHB write a010: ERROR, expected  OKAY
    ERROR at 1929.708 ns, core cycle 2044: AHB read a010 returns 0027000a, expected 00000000 (mask ffffffff)
    BENCH FAIL: 20 errors, first: AHB write a010: ERROR, expected  OKAY

Changed with the specification: ``ahb`` no longer writes ERRORS and expects ERROR (the line is removed, since ``errors_clear`` covers the write), ``core_reset`` gains an ERRORS write that must end with ERROR while core_ready is 0, and ``hits`` and ``miss_latency`` share one run (``+test=hits,miss_latency``, each from a full reset), because sign-off takes at most twelve runs. The reference model's lower bound of ``walk_errors`` counts only requests accepted after the last clear's response.

The review of the patch found that a write taken in the few fabric cycles after a short core reset, before the fabric sees core_ready fall, was served by the core during its clear and cleared ``cpl_dropped`` although it ended with ERROR (Design review, finding 3.1). ``errors_clear`` then gained 40 short core resets just ahead of an ERRORS write. On the RTL patch without the fix it fails with 18 errors:

::

    ERROR at 271614.708 ns, core cycle 287727: ERRORS reads 00fc0000 after 258 completions in the clear of a 0.8 ns core reset, with an ERRORS write 0.75 ns later that ended with ERROR
    BENCH FAIL: 18 errors, first: ERRORS reads 00fc0000 after 258 completions in the clear of a 0.8 ns core reset, with an ERRORS write 0.75 ns later that ended with ERROR

With the fix (the core arms its capture only while core_ready is high) every run passes on the patched copy, and so do the mutants (30 of 30, 19 of 20 in control logic, survivor 94 as in release 1.1; one of the drawn mutants lies in the new clear logic and is caught by ``errors_clear``) and coverage (3 of 3 items). The sweep also showed that a core reset pulse that spans no ``core_clk`` edge lets ``req_ready`` rise before the clear in every release (finding 3.2); the specification now requires the pulse to span two edges, and the bench keeps its pulses across an edge.

The Murphi models are unaffected: they model the deregistration protocol and the lookup pipeline's tables, stalls and bypasses, and neither holds the error counts or the AHB operation path, which is all that the change touches.

How the ECO is made
===================

``eco/changed_cones.py`` flattens release 1.1's synthesised netlist and the patched copy's, names every register, clock-gate and macro input and every output port by instance and pin, and compares each one's fan-in cone back to register outputs, ports and constants, first by structure and then, where the structure differs, by logic with ABC's combinational equivalence check (``cec``) on the two cones. Registers that synthesis left unnamed are paired by number within their unit. Of 10,729 inputs, 3,237 differ in structure, 3,151 of those are equal by logic (the changed units were synthesised again and mapped differently), 83 changed and 3 are new:

::

    endpoints: 10729 in the new netlist, 10726 in the old
    structurally different: 3237
    equal by logic (ABC cec): 3151
    changed by logic: 83
    new endpoints: 3
    new registers: 3
    cone cells to copy: 256
    nets of the new cones that unchanged gates of the database drive: 26188, 147 of them proved equal after restructuring

A new cone stops wherever the database already has a gate of the same function: the old netlist has a gate of the same structure there, or a gate with equal values under 256 random leaf patterns that ABC then proves equal, and the database still holds that gate (same name, same function). That cut the copy from 1,095 cells (whole cones) to 256.

``eco/functional_eco.tcl`` then works on release 1.1's ``6_final.odb``: it takes out the fill, copies the cones in (new nets and cells named ``eco_errors_*``), moves each changed register input to its new cone, removes every cell that then drives nothing back from the old inputs, places the new cells at the mean of their neighbours and legalises them with every other cell locked, puts each new register (a scan flop, like the others) on the clock leaf net and scan enable of its nearest register with the same clock and into that register's scan chain just ahead of it, writes the new chain lengths, reports the paths through the new cells on global-route parasitics, routes globally only the changed nets, takes their wires off and routes them in detail. Where the router stops on DRT-1231 on a pin of an untouched net, that cell's nets lose their wires too and routing starts again, up to three times; if the changed nets still do not route clean in ten iterations, every signal net is routed again from its global route. Release 1.1's final stage (fill, extraction, reports) and the GDS streaming then run on the result. The cells that the run removes and the registers that it adds are the ``[frozen]`` table's exceptions, generated by ``eco/frozen_except.py`` and checked against the run by ``make eco-signoff``; that check refuses a list one entry short (``make eco-cases``).

Trials on route-12's database
=============================

Each trial ran the script on route-12's final database, which route-13 rebuilt unchanged, in a folder of its own.

* ``eco-15a`` (four threads): the edits, removal, placement and scan hops worked as designed (231 cells and 3 registers added, 110 removed, the legaliser moved new cells by up to 17.4 um; the cone copy then left out synthesis buffers, since restored). Detailed routing of the 540 changed nets stopped twice on DRT-1231, each time on the scan enable of a walk-context register 27 to 72 um from the nearest new cell (``walk_context[5].walk/key_first[9]``, ``walk_context[3].walk/key_last[26]``), so a window around the new cells would not have freed them. It was stopped by hand in its third pass, after it had taken 19 GB beside route-13a's 25.9 GB router, and the kernel had stopped route-13a.
* ``eco-15b`` to ``eco-15d`` stopped after placement. On the placed database, sign-off's ``equiv``, ``structure``, ``crossings`` and ``frozen`` checks passed (``eco-15d``, the cones with their synthesis buffers: equiv 6 of 6, frozen 7 of 7 with the generated exceptions). Without the synthesis buffers (``eco-15b``) one new net drove 35 pins at 383 ps of transition for 320 ps; a repair of design rules and hold on global-route parasitics stopped with RSZ-0074 on an untouched net, and on those parasitics release 1.1's own paths read 38.3 ps of hold violation that the extracted layout does not have, so the script repairs nothing before routing and only reports the new paths: setup +67.0 ps (``walk_errors[0]``), hold +6.8 ps at FF (``pending_address[9]``) and no slew, capacitance or fanout violation.
* ``eco-15e`` (commit ``a3400e7``, twelve threads): DRT-1231 on the same two pins, then the third pass of the 573 changed nets went 1,802 violations after its first iteration and stayed at 350 from its fourth iteration to its tenth (211 shorts, 90 end-of-line keep-outs, 29 metal spacings; 129 on M3, 81 on M2, 52 on M4), among the new nets and their old neighbours, whose kept wires the router does not move. The script then took the wires off every signal net, and the trial was stopped by hand there to give the machine to the release run. Since then the script takes the wires off the nets that the violations name and routes again, twice, before it routes every net.

Release run: route-13 and eco-15
================================

A first release run (route-13a, a fresh clone of ``46ec49e``) was stopped by the kernel for want of memory in its detailed routing, at 25.9 GB, while trial eco-15a's router took 19 GB beside it. Runs now keep one detailed router on the machine at a time.

Run route-13 is ``make signoff`` in a fresh clone of commit ``4320349`` under ``/var/cache``, with ``env -i`` (PATH, FLOW_HOME and PDK_ROOT only) and an empty HOME, uninterrupted, from 00:33:42 to 03:16:58 UTC, with the exit status captured in its log:

::

    SIGNOFF PASS yarkergate_mag: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    own checks: 0 of 8 failed, logs in /var/cache/yarkergate/rel17/build/checks
    ir scaled PASS: VDD 2.69%, VSS 2.51% at 1.25 times the workload's power, limit 3% a rail
    pin order PASS: 316 pins in the order of flow/pin_order.cfg (north 99, south 80, east 34, west 103)
    make signoff exit status 0

Commit ``4320349`` holds release 1.1's RTL, flow and scripts unchanged, with the ECO's patches, configuration and documents added. Its tree-stage database and final DEF equal route-12's byte for byte, every stage's slack lines equal route-12's, and ``runs/signoff.csv`` written from its report is the committed file. Stage times (s): synthesis to scan 147, global 135, detail 25, stitch 32, flatten 8, cts 322, cts_repair 315, global_route 774, detail_route 2,299, eco_extract 138, eco_route 2,540, eco_clock 144, eco_vt 409, final 172.

The clone was then fast-forwarded to commit ``d37f357``, which changes none of the files that ``make signoff`` reads (``git diff --name-only`` lists only ``doc/specification.rst``, ``eco.mk``, ``eco/`` and the ECO's configuration and bad input), and ``make eco-signoff ECO_RECORD=1`` started there at 03:18:41 UTC as run eco-15, in the same environment. Release 1.1's database was taken as it stood. The ECO gave eco-15e's edits (259 cells added with the 3 registers, 111 removed, 573 changed nets), stopped twice on DRT-1231 on the same two pins, and its partial routing ended with the same 350 violations after its third pass (1,158 s) and again after the wires of the 243 nets that they name were taken off (1,135 s). That last report holds the same lines as eco-15e's, so the router laid those nets along the same routes again. A second such round gave the same 350 violations again (1,093 s), and at about 04:36 UTC the script took the wires off every signal net (55,207) and routed them again from their global routes, as release 1.1's ECO stage does. That reroute had not ended, nor had the ECO configuration's ``signoff run`` and own checks, when these records were written.

Reading: the violations lie where the new cones meet dense old wiring, at the AHB data inputs in the north-west (M2 and M3 shorts between the input nets and the new gates' nets) and on M5 near the west edge, where the crossing's nets pass clock leaf nets. Taking off only the nets that the router names gives it no more room, since their neighbours' wires stay. The next candidates are a new global route of the changed nets with the congested edges raised, and wires taken off in a window around each violation rather than on its two nets; neither was tried.

Not run or not ended at the time of writing: the ECO's detailed routing to the end, its final stage, GDS, ``signoff run`` of the ECO configuration, own checks, scaled IR, pin order and views on the ECO's database, and ``signoff run --release`` on the ECO configuration; the figures of the before-and-after table against route-12 therefore stand only for what the placed database shows (cells added 259, removed 111, resized 0, moved 0 in eco-15d's frozen check).
