=====
Power
=====

The block's power is judged at the peak workload: back-to-back 64-byte puts that all miss the cache, with every walk context busy and completions at full rate. Sign-off finds it on the final netlist at TT (0.7 V, 25 C) with extracted parasitics, the activity of the testbench's ``workload`` run and the functional SDC's period. The 13 SRAM macros have typical-only views with placeholder energies, so each macro counts with the specification's per-macro estimate instead (Design specification, Memories). Every figure in this chapter is therefore an estimate. The measured figures are those of route-10b (commit ``eda3533``, release 1.1), the signed-off layout that is handed off, beside release 1.0's route-9 (commit ``c4c5ca3``) where both are given.

Activity
========

The testbench's ``workload`` run gives the activity in two ways.

- ``make power`` simulates the RTL with Verilator under a wrapper in ``tests/power/`` that instantiates the testbench unchanged and dumps the design instance only. The dump opens at the first request, once the 2,048-node tree has been programmed over AHB, and ends at the last accepted request (61.757 to 69.890 us, 8,617 core cycles, 3,000 requests). ``scripts/power_estimate.tcl`` annotates the synthesised netlist from it, flop by flop, for the early estimate.
- Sign-off simulates the same run on the final netlist, counts the toggles and high time of every net from 62.0 to 69.8 us (``[power]`` in the sign-off configuration), and annotates every pin with them before it reports the power.

The reads and writes of each macro below were counted in the dump of ``make power``, over sign-off's window (8,263 rising edges of ``core_clk``). A read or write is a rising edge of the macro's clock with its chip enable (``ce_in``, ``ren_in`` or ``wen_in``) high before the edge. The duties of the same enables in sign-off's activity agree with these counts within 0.001 a cycle.

SRAM figures
============

Each macro type has one figure from the specification, which sign-off adds to every instance of the type (``[power.macro_mw]`` in the specification's limits).

============================ ======= ================= ==========
macro                        count   figure per macro  total
============================ ======= ================= ==========
``fakeram_256x128``          8       2.4 mW            19.2 mW
``fakeram7_256x32``          1       0.9 mW            0.9 mW
``fakeregfile_128x64``       4       1.2 mW            4.8 mW
all macros                   13                        24.9 mW
============================ ======= ================= ==========

Sign-off also reads each macro's Liberty view, so the power that it counts for a macro is the figure plus the view's own leakage, internal and switching power. Reads and writes are per core cycle. Powers are in mW, from route-9's power report (sign-off's ``power/instances.tsv``).

=================================================== ========= ========= ========= ========= ========= ========= =========
instance                                            reads     writes    figure    leakage   internal  switching counted
=================================================== ========= ========= ========= ========= ========= ========= =========
``walk_engine/bank[0].sram/macro``                  0.396     0         2.4       0.129     0.006     0.196     2.730
``walk_engine/bank[1].sram/macro``                  0.398     0         2.4       0.129     0.006     0.173     2.708
``walk_engine/bank[2].sram/macro``                  0.399     0         2.4       0.129     0.006     0.114     2.649
``walk_engine/bank[3].sram/macro``                  0.395     0         2.4       0.129     0.006     0.129     2.664
``walk_engine/bank[4].sram/macro``                  0.309     0         2.4       0.129     0.005     0.159     2.693
``walk_engine/bank[5].sram/macro``                  0.483     0         2.4       0.129     0.006     0.189     2.724
``walk_engine/bank[6].sram/macro``                  0.658     0         2.4       0.129     0.006     0.213     2.748
``walk_engine/bank[7].sram/macro``                  0.483     0         2.4       0.129     0.006     0.251     2.786
``request/job_table/macro``                         0.348     0         0.9       0.129     0.007     0.023     1.058
``counters/gen_ports[0].issued_port/sram/macro``    0.174     0.174     1.2       0.129     0.008     0.011     1.348
``counters/gen_ports[0].completed_port/sram/macro`` 0.174     0.174     1.2       0.129     0.008     0.007     1.344
``counters/gen_ports[1].issued_port/sram/macro``    0.174     0.174     1.2       0.129     0.008     0.008     1.345
``counters/gen_ports[1].completed_port/sram/macro`` 0.174     0.174     1.2       0.129     0.008     0.014     1.350
all macros                                          4.565     0.695     24.9      1.676     0.085     1.487     28.148
=================================================== ========= ========= ========= ========= ========= ========= =========

The node banks are not written during the workload, since the tree is programmed before the window opens. Every request reads the job table once, and each grant and each completion is one read and one write of a count macro, so the four count macros share 0.35 grants and 0.35 completions a cycle. The banks read 0.31 to 0.66 words a cycle, while the specification gives each of them the same figure.

What sign-off adds
------------------

Route-9 counts 28.15 mW in the 13 macros against the specification's 24.9 mW. The other 3.25 mW comes from the macros' Liberty views, in which the kit's placeholder clock energy has already been set to zero (Design specification, Power estimate).

- Switching, 1.49 mW, is the power of charging the read-data nets, which OpenSTA books to the macro that drives them. It is the load of the wires and of the logic's input pins outside the macro, so it is not part of the specification's figure and is counted once.
- Leakage, 1.68 mW, is the kit's placeholder of 128.9 uW for every macro, whatever its size.
- Internal, 0.09 mW, is the kit's placeholder of 0.013 pJ for each transition of an address, data or enable pin.

The specification does not say whether its figure includes leakage. If it is the whole power of a macro at the peak workload, as the view copies intend when each macro counts with its figure alone, the leakage and the pin energy, 1.76 mW together, are counted twice. They would be taken out by setting ``cell_leakage_power`` and the ``internal_power`` tables of every pin to zero in the copies that ``scripts/sram_views.py`` writes, not only those of the clock pins, with its check accepting those lines alone. That change has not been made. It would lower sign-off's power by 3.7% below the figures recorded for route-9 and lower the IR result with it, and the extra 1.76 mW errs on the side of a higher drop.

Block power
===========

Route-10b's whole sign-off run (release 1.1) gives, at TT, against route-9's (release 1.0); route-12's gives route-10b's figures, and the record of its figures is the same file:

=============================================== ========== ==========
part                                            route-10b  route-9
=============================================== ========== ==========
internal (Liberty)                              12.79 mW   12.45 mW
switching                                       8.66 mW    8.52 mW
leakage (Liberty)                               1.80 mW    1.80 mW
SRAM figures added                              24.90 mW   24.90 mW
total                                           48.14 mW   47.67 mW
=============================================== ========== ==========

By group, that is 7.40 mW in the clock network (route-9: 6.92 mW), 6.29 mW in sequential cells, 6.31 mW in combinational cells (6.32 mW) and 28.15 mW in the macros. The clock network's tap chains, which give the far clock gates their early clock in release 1.1, account for the rise.

Static IR drop
==============

Sign-off solves each rail at the workload's own power (48.14 mW in route-10b, 47.67 mW in route-9) with the bump pads' feed boxes on M9 as the only sources, and holds it to 2.4% (Design specification, IR budget). Static drop with fixed feed points is linear in the load currents, so the result at 1.25 times the peak power is sign-off's drop scaled by 1.25. ``make ir-scaled`` reads sign-off's terminal voltages and writes that result with a drop map of each rail. It fails on a missing or unreadable file, an empty rail, a log that does not match the voltages, or a drop over 3%, and ``make ir-scaled-cases`` runs it on one bad input of each kind.

================ ================== =================== ======== =========== ==============================
rail, run        at the power       at 1.25 times       limit    margin      worst terminal
================ ================== =================== ======== =========== ==============================
VDD, route-10b   15.08 mV (2.15%)   18.85 mV (2.69%)    21.0 mV  0.31 pt     x 196.128, y 162.270 um, M1
VSS, route-10b   14.08 mV (2.01%)   17.60 mV (2.51%)    21.0 mV  0.49 pt     x 196.128, y 162.540 um, M1
VDD, route-9     15.09 mV (2.16%)   18.86 mV (2.69%)    21.0 mV  0.31 pt     x 196.128, y 162.270 um, M1
VSS, route-9     14.10 mV (2.01%)   17.62 mV (2.52%)    21.0 mV  0.48 pt     x 196.128, y 162.540 um, M1
================ ================== =================== ======== =========== ==============================

Both worst points lie at the north end of the channel between banks 6 and 7, in the top row of cells (route-7's lay at the same place between banks 2 and 3, x 99.198 um). The maps of route-10b are runs/ir_vdd_route10b.png and runs/ir_vss_route10b.png, those of route-9 runs/ir_vdd_route9.png and runs/ir_vss_route9.png, those of route-7 runs/ir_vdd_route7.png and runs/ir_vss_route7.png, and those of route-6b are in the run record Static IR drop at 1.25 times power. The figures rest on the SRAMs' typical-only views and the specification's per-macro estimates, so they are estimates.
