====================
Clean-checkout runs
====================

Run route-9
===========

Run ``route-9`` is ``make signoff`` in a fresh clone of commit ``c4c5ca3`` with an empty HOME, in a build folder of its own under ``/var/cache``, started at 15:53 UTC. It ran uninterrupted on that one commit, from synthesis through the GDS, the whole ``signoff run``, the own checks, the scaled IR drop, the pin order and the hand-off views, and ended at 18:44 UTC (2 h 51 min). Four threads throughout, twelve for detailed routing and the ECO stage. Against route-8 it changes only the VT stage, which now gives the SLVT twin of its driver to each net with a pin within 5% of the transition limit at SS (``flow/scripts/eco_vt.tcl``). Every stage before it gave route-8's figures to the tenth of a picosecond and the same counts of cells and hold buffers. The stage's log::

   eco_vt slew: 204646 pins read, worst transition 101.9% of the limit 320.0, 4 nets within 5.0%
   eco_vt slew: counters/net6588 ({counters/_1728_/A2 313.2} {counters/_1816_/A1 319.3}), counters/place6589 BUFx5_ASAP7_75t_L to SLVT
   eco_vt slew: counters/completed_old\[3\] ({counters/_1777_/A2 307.5} {counters/_1828_/A1 311.5}), counters/gen_ports\[1\].completed_port/_189_ AND2x2_ASAP7_75t_L to SLVT
   eco_vt slew: counters/issued_key\[4\] ({counters/gen_ports[1].issued_port/_238_/A 326.1} {place5603/A 326.1}), counters/_1146_ OA222x2_ASAP7_75t_L to SLVT
   eco_vt slew: walk_engine/bank_read_owner\[45\] ({walk_engine/bank[5].compare/place7516/A 304.0}) driven by INVx5_ASAP7_75t_SL, no twin to swap to, left
   eco_vt slew: 3 drivers swapped
   eco_vt slew: 204646 pins read, worst transition 97.1% of the limit 320.0, 0 nets within 0.0%

The whole ``signoff run`` ends in SIGNOFF PASS with 29 checks passing::

   PASS  electrical   13 of 13 items passed, 240 s
   PASS  slack        39 of 39 items passed, 245 s
   PASS  clocks       16 of 16 items passed, 892 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS yarkergate_mag: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The worst signal transition is 310.6 ps at SS (``counters/_1816_/A1``, for 320 ps), 296.8 ps at TT and 292.4 ps at FF. The record passes on route-8's ``runs/signoff.csv``, since the three swaps moved no recorded figure. The lock check has nothing to compare in a clone that holds only the repository, and the kit has no antenna rules. Of the own checks, the netlist simulation, the port-register check at SS, TT and FF and the cell check pass, and the clock-tree check fails at every corner on transitions, as in route-8 (3 of 8 failed; 40 misses at SS, 23 at TT, 17 at FF), so ``make signoff`` ends with exit status 2 after writing every result. The scaled IR drop (VDD 2.69%, VSS 2.52% at 1.25 times the power), the pin order (316 pins) and the hand-off views pass.

``signoff run --release`` in the same clone, on the same databases and at the same commit, from 18:45 to 19:07 UTC::

   SIGNOFF PASS yarkergate_mag: 29 passed; not applicable: lock, frozen, antenna, levels, faults

with ``release: true`` in its report. With the records commit ``0fd4982`` pulled into the clone, a second ``signoff run --release`` on the same databases, from 19:09 to 19:33 UTC, gave the same line with ``release: true``; that commit carries tag ``v1.0``. The layout picture ``runs/routed.png`` and the drop maps ``runs/ir_vdd_route9.png`` and ``runs/ir_vss_route9.png`` are drawn from route-9's final database and sign-off's rail voltages, and ``runs/signoff.csv`` is written from its whole ``signoff run`` (the power moved by 0.0002 mW against route-8's).

Route-9 figures
---------------

The first column is route-6b, where closure began (Run route-6b).

================================ ==================== ==================== ==================== ============================
figure                           route-6b             route-8              route-9              from
================================ ==================== ==================== ==================== ============================
verdict                          SIGNOFF OPEN         SIGNOFF FAIL         SIGNOFF PASS         whole ``signoff run``
setup, SS                        -0.54 ps             +1.8 ps              +1.8 ps              whole ``signoff run``
hold, FF / TT / SS               -3.0 / -2.9 / +0.5   +3.3 / +8.8 / +10.3  +3.3 / +8.8 / +10.3  whole ``signoff run``
setup after the ECO stage        -74.7 ps             -4.8 ps              -4.8 ps              flow, extracted
signal transition, SS            not recorded         326.1 ps (320)       310.6 ps             whole ``signoff run``
cells swapped by the VT stage    827                  103                  106                  stage logs (100 clock cells)
hold buffers                     7,225                1,493                1,493                tree stage, global route, ECO
cells (placed, without taps)     58,860               53,410               53,410               whole ``signoff run``
utilisation                      58.9%                57.9%                57.9%                whole ``signoff run``
wire                             549,981 um           590,993 um           590,993 um           whole ``signoff run``
port skew, SS                    42.9 ps              17.2 ps              17.2 ps (47.15)      whole ``signoff run``
clock slew, TT                   40.79 ps             46.14 ps             46.14 ps (60)        whole ``signoff run``
clock skew, SS                   98.2 ps              46.9 ps              46.9 ps (94.3)       own clock-tree check
worst tree transition, SS        279.4 ps             148.7 ps             148.7 ps (85)        own clock-tree check
mean latency, SS                 300.3 ps             297.4 ps             297.4 ps (314)       own clock-tree check
SLVT, by cells / by area         not recorded / 4.7%  4.4% / 3.6%          4.5% (2,379) / 3.6%  own cell check
power, TT (estimate)             47.91 mW             47.67 mW             47.67 mW             whole ``signoff run``
IR drop (estimate)               2.20%                2.16% (15.1 mV)      2.16% (15.1 mV)      whole ``signoff run``
IR at 1.25 times (estimate)      2.75% VDD, 2.58% VSS 2.69% VDD, 2.52% VSS 2.69% VDD, 2.52% VSS ``make ir-scaled``
whole run                        not recorded         2 h 0 min            2 h 51 min           clock
================================ ==================== ==================== ==================== ============================

Stage times (s): size_die to scan 140, global 145, detail 27, stitch 47, flatten 11, tree 314, tree repair 417, global route 745, detailed route 2,364, ECO extraction 139, ECO route 2,586, VT stage 164 and 472, final 205. From the tree stage on each stage took 25 to 65% longer than in route-8, on another machine: a dry run of CI shared the tree repair and global route, and two trials of the tree stage at three threads (Clock tree, hold buffers and port timing, Tree stage, eleventh trials) shared detailed routing and the start of the ECO route.

Run route-8
===========

Run ``route-8`` is ``make signoff`` in a fresh clone of commit ``beb9d47`` with an empty HOME, in a build folder of its own under ``/var/cache``, started at 11:28 UTC. The clone's own history, which this repository does not keep, named the commit of these flow files ``21ec10f`` and the records commit that followed ``0e100ab``; the flow files and records are those of commits ``beb9d47`` and ``3d0c8dd`` here. It ran uninterrupted on that one commit, from synthesis through the GDS, the whole ``signoff run``, the own checks, the scaled IR drop, the pin order and the hand-off views, and ended at 13:28 UTC (2 h 0 min). Four threads throughout, twelve for detailed routing and the ECO stage. Against route-7 it keeps only the north 5 um of the rows in the channels between macros, and its tree stage no longer delays a tree net's driver for an early register on it, gives each wide gate net a buffer per quarter of its leaves and repeats the SRAM feeds every 50 um (Clock tree, hold buffers and port timing, Tree stage, tenth trials). Stage times: tree 190 s, tree repair 286 s, global route 543 s, detailed route 1,693 s, ECO extraction 118 s, ECO route 1,928 s, VT stage 140 and 276 s, final 112 s.

The whole ``signoff run`` ends in SIGNOFF FAIL with 27 checks passing::

   FAIL  electrical   11 of 13 items passed, 147 s
           fail slew/func/SS: 2 pins over; worst counters/gen_ports[1].issued_port/_238_/A 0.3261 ns (at most 0.32), place5603/A 0.3261 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst counters/gen_ports[1].issued_port/_238_/A 0.3261 ns (at most 0.32), place5603/A 0.3261 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 148 s
   PASS  clocks       16 of 16 items passed, 476 s
   FAIL  record       20 of 21 items passed, 0 s
           fail wire_length_um: 5.9099e+05, recorded as 5.6821e+05 (within 1.14e+04)
   SIGNOFF FAIL yarkergate_mag (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, antenna, levels, faults

Setup and hold are met in both modes at SS, TT and FF, and port skew passes at 17.2 ps (route-7: 58.8 ps, for 47.15 ps). The record fails on the wire length, which the floorplan change moved by 4%; commit ``3d0c8dd`` writes ``runs/signoff.csv`` from this run's report. The one real miss is the signal transition of two pins in the counter unit at SS, 326.1 ps for 320 ps, which is listed as pending in the same commit with what is known of it. With that commit pulled into the clone, a second whole ``signoff run`` on route-8's databases gave::

   SIGNOFF OPEN yarkergate_mag (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, levels, faults

The clone then holds commit ``3d0c8dd``, which changes only ``runs/`` and ``signoff/pending`` against ``beb9d47``. The own checks pass the netlist simulation, the port-register check at SS, TT and FF (route-7: 44 registers over at SS) and the cell check (SLVT 3.6% of the area, 4.4% of the cells), and fail the clock-tree check at every corner, on transitions (3 of 8 failed). The scaled IR drop (VDD 2.69%, VSS 2.52% at 1.25 times the power), the pin order and the hand-off views pass.

Route-8 figures
---------------

================================ ==================== ==================== ============================
figure                           route-7              route-8              from
================================ ==================== ==================== ============================
setup, SS                        +0.55 ps             +1.8 ps              whole ``signoff run``
hold, FF / TT / SS               +3.3 / +7.8 / +10.6  +3.3 / +8.8 / +10.3  whole ``signoff run``
setup after detailed routing     -47.9 ps             -29.5 ps             flow, extracted
setup after the ECO stage        -27.0 ps             -4.8 ps              flow, extracted
cells swapped by the VT stage    443                  103                  stage log (100 clock cells, 3 others)
hold buffers                     2,347                1,493                tree stage, global route, ECO
cells (placed, without taps)     54,231               53,410               whole ``signoff run``
cell area                        8,102.3 um2          8,087.5 um2          whole ``signoff run``
utilisation                      58.0%                57.9%                whole ``signoff run``
wire                             568,207 um           590,993 um           whole ``signoff run``
port skew, SS                    58.8 ps (47.15)      17.2 ps              whole ``signoff run``
clock slew, TT                   39.77 ps             46.14 ps (60)        whole ``signoff run``
clock skew, SS                   105.8 ps (94.3)      46.9 ps              own clock-tree check
worst tree transition, SS        286.8 ps (85)        148.7 ps             own clock-tree check
worst gated branch, SS           21.9 ps (20)         14.0 ps; fabric 21.6 own clock-tree check
mean latency, SS                 288.4 ps (314)       297.4 ps             own clock-tree check
port registers over 30 ps, SS    44                   0                    own port-register check
SLVT, by area / by cells         4.5% / 4.97%         3.6% / 4.4%          own cell check
power (estimate)                 47.64 mW             47.67 mW             whole ``signoff run``
IR drop (estimate)               2.21%                2.16% (15.1 mV)      whole ``signoff run``
IR at 1.25 times, VDD / VSS      2.76% / 2.73%        2.69% / 2.52%        ``make ir-scaled``
whole run                        3 h 5 min            2 h 0 min            clock
================================ ==================== ==================== ============================

Run route-7b
============

Run ``route-7b`` is route-7's clone fast-forwarded to commit ``a4bd083`` after route-7 had ended, and ``make signoff`` run in it again (07:18 UTC). ``make`` ran only the stages whose inputs changed: the VT swap stage (``eco_clock`` 234 s, ``eco_vt`` 753 s), the final stage (181 s), the GDS, the whole ``signoff run``, the own checks and the views. Everything up to the ECO database is route-7's, from commit ``bf7e46f``. The VT stage's new port step took eight levels of the two late registers' clock path to SLVT, which brought them from +82.2 to +51.0 ps of the mean in the flow's view on the ECO database, and the paths step then closed setup again with 161 swaps (flow: setup +0.1 ps, hold +3.2 ps).

Its whole ``signoff run`` passes 28 checks, record among them, and fails only port skew, which its commit did not yet list as pending::

   PASS  slack        39 of 39 items passed, 186 s
   FAIL  clocks       15 of 16 items passed, 455 s
           fail port_skew/func/SS/core_clk: 0.048235 ns (at most 0.04715), walk_engine/bank[4].compare/out_owner[3]$_SDFF_PN0_/CLK at 0.3382, mean 0.29; 2 of 708 port registers over
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL yarkergate_mag (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, levels, faults

Setup is +0.12 ps at SS, hold +3.2 ps at FF, +5.5 ps at TT and +4.5 ps at SS in both modes, clock slew 39.58 ps, power 47.64 mW and IR drop 2.21% (estimates); cells, area and wire are route-7's, since the stage changes only threshold voltages. Port skew went from 58.8 to 48.2 ps, 1.1 ps over its limit. With the port-skew row in the pending list (commit ``8fdac0d``), a second whole ``signoff run`` on the same databases gave::

   SIGNOFF OPEN yarkergate_mag (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, antenna, levels, faults

The own checks of route-7b pass the netlist simulation and the cell check (SLVT 3.7% of the area). The port-register check now finds 3 registers over 30 ps at SS (route-7: 44), the two ``out_owner`` registers first, and 2 at TT and FF. The clock-tree check fails as in route-7, since the port step moved only a few buffers.

Run route-7
===========

Run ``route-7`` is ``make signoff`` in a fresh clone of commit ``bf7e46f`` with an empty HOME, in a build folder of its own under ``/var/cache``, started at 03:53 UTC. It ran uninterrupted on that one commit, from synthesis through the GDS, the whole ``signoff run``, the own checks, the scaled IR drop, the pin order and the hand-off views, and ended at 06:58 UTC (3 h 5 min). Four threads throughout, twelve for detailed routing and the ECO stage. Against route-6 it reads the SDC on the wires in place at every stage after the tree, builds every clock gate as an ICGx8DC and stitches the scan chains by clock branch (Clock tree, hold buffers and port timing).

The whole ``signoff run`` ends in SIGNOFF FAIL with 26 checks passing::

   FAIL  slack        39 of 41 items passed, 245 s
           fail pending/setup/*: nothing fails under the pending row yarkergate_mag:slack:setup/*: remove the row
           fail pending/hold/*: nothing fails under the pending row yarkergate_mag:slack:hold/*: remove the row
   FAIL  clocks       15 of 16 items passed, 509 s
           fail port_skew/func/SS/core_clk: 0.058773 ns (at most 0.04715), walk_engine/bank[4].compare/out_owner[3]$_SDFF_PN0_/CLK at 0.3472, mean 0.2884; 2 of 708 port registers over
   FAIL  record       19 of 21 items passed, 0 s
   SIGNOFF FAIL yarkergate_mag (not signed off): 26 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, levels, faults

Setup and hold are met in both modes at SS, TT and FF, so the two pending rows of route-6b fail as stale. The record fails on the cell area and the wire length, which the changes moved by more than 2%. The one real miss is port skew at SS: two compare-unit registers that launch into outputs sit on a free leaf 58.8 ps after the core clock's mean. The own checks pass the netlist simulation and the cell check and fail the port-register check and the clock-tree check at every corner (6 of 8 failed). The scaled IR drop, the pin order and the hand-off views pass.

Figures
-------

================================ ==================== ==================== ============================
figure                           route-6b             route-7              from
================================ ==================== ==================== ============================
setup, SS                        -0.54 ps             +0.55 ps             whole ``signoff run``
hold, FF / TT / SS               -3.0 / -2.9 / +0.5   +3.3 / +7.8 / +10.6  whole ``signoff run``
setup after the ECO stage        -74.7 ps             -27.0 ps             flow, extracted
cells swapped by the VT stage    827                  443                  stage log
hold buffers                     7,225                2,347                tree stage, global route, ECO
cells (placed, without taps)     58,860               54,231               whole ``signoff run``
cell area                        8,424.5 um2          8,102.3 um2          whole ``signoff run``
utilisation                      58.9%                58.0%                whole ``signoff run``
wire                             549,981 um           568,207 um           whole ``signoff run``
port skew, SS                    42.9 ps              58.8 ps (47.15)      whole ``signoff run``
clock slew, TT                   40.79 ps             39.77 ps (60)        whole ``signoff run``
clock skew, SS                   98.2 ps              105.8 ps (94.3)      own clock-tree check
worst tree transition, SS        279.4 ps             286.8 ps (85)        own clock-tree check
mean latency, SS                 300.3 ps             288.4 ps (314)       own clock-tree check
SLVT                             4.7% of area         4.97% of cells       own cell check, 4.5% of area
power, TT (estimate)             47.91 mW             47.64 mW             whole ``signoff run``
IR drop (estimate)               2.20%                2.21% (15.5 mV)      whole ``signoff run``
IR at 1.25 times (estimate)      2.75% VDD, 2.58% VSS 2.76% VDD, 2.73% VSS ``make ir-scaled``
================================ ==================== ==================== ============================

The flow's own figures along the way, setup at SS after each stage's repair: tree stage -24.9 ps (TNS -2,621 ps, 1,385 hold buffers; route-6: -20.7 ps), global route -23.3 ps (TNS -3,120 ps, 677 hold buffers; -36.3 ps), the routed database on its extracted wires -47.9 ps (TNS -19,530 ps; -66.3 ps), after the ECO stage -27.0 ps (TNS -4,021 ps, 285 hold buffers; -74.7 ps) and after the VT stage +0.6 ps with hold +3.3 ps. The ECO stage's rerouting of every signal net cost 7.0 ps this time where it cost 47.7 ps in route-6.

Stage times
-----------

================== ============ ============
stage              route-7      route-6
================== ============ ============
synthesis          2 min 33 s   1 min 48 s
size_die to scan   159 s        113 s
global             187 s        127 s
detail             27 s         19 s
stitch             35 s         16 s
flatten            11 s         8 s
cts                268 s        166 s
cts_repair         340 s        836 s
global_route       1,995 s      1,127 s
detail_route       2,205 s      1,761 s
eco_extract        159 s        85 s
eco_route          2,468 s      2,196 s
eco_clock          146 s        --
eco_vt             826 s        149 s
final              146 s        97 s
================== ============ ============

The GDS was done at 06:26 UTC and the whole ``signoff run`` took to 06:45 (its longest check, mutants, 1,126 s). Every stage but the tree stage's repair took longer than in route-6, by 30 to 80%, on a machine that ran trials of the tree stage and a CI dry run beside it for the first hour.

Not run or not met
------------------

Commit ``bf7e46f`` was then release 1.0 (tag ``v1.0``), not signed off; the tag has since moved to the records of route-9, which is signed off (Run route-9). ``signoff run --release`` was not run, since items stay pending. The port-skew miss, the own port-register check and the own clock-tree check stay open. The VT stage was then given a step that brings late port registers forward, run as route-7b.


Run route-6
===========

Run ``route-6`` is ``make signoff`` in a fresh clone of commit ``ecf5a2c`` with an empty HOME, in a build folder of its own under ``/var/cache``, started at 20:39:06 UTC on route-5's machine. It ran uninterrupted on that one commit, from synthesis through the GDS, the whole ``signoff run`` and the own checks, and ended at 22:58 UTC (2 h 19 min). Nothing was copied into it and the clone was not changed during the run. Four threads throughout, twelve for detailed routing and the ECO stage.

Stage times
-----------

Each stage's own time from ``build/flow/logs/stage_times.txt``; synthesis, the GDS, the sign-off run and the own checks from the results' file times:

================== ============ ============
stage              route-6      route-5
================== ============ ============
synthesis          1 min 48 s   2 min 38 s
size_die to scan   113 s        149 s
global             127 s        155 s
detail             19 s         30 s
stitch             16 s         21 s
flatten            8 s          11 s
cts                166 s        190 s
cts_repair         836 s        1,082 s
global_route       1,127 s      1,482 s
detail_route       1,761 s      1,962 s
eco_extract        85 s         71 s
eco_route          2,196 s      2,023 s
eco_vt             149 s        156 s
final              97 s         105 s
================== ============ ============

The GDS and the sign-off views were done at 22:33 UTC; the whole ``signoff run`` took to 22:49 (its longest check, mutants, 968 s; route-5: 13 min 42 s) and the own checks to 22:58 (route-5: 7 min 14 s).

Figures
-------

Every figure is route-5's. The stage logs give the same slacks at each stage (detailed routing: 0 violations, peak 27.3 GB; ECO stage: 731 hold buffers, 2,881 nets changed by the repair, the wires of 57,044 signal nets taken off and routed again to 0 violations in 30 min 14 s at a peak of 29.3 GB), and ``runs/signoff.csv`` written again from its sign-off report (``scripts/record_figures.py``) is the same file byte for byte. The flow repeats exactly at a fixed thread count.

``signoff run``: **SIGNOFF OPEN**, 27 checks passed; open: slack (setup -57.1 ps at SS, 913 endpoints; hold -8.7 ps at FF, -4.3 ps at SS, -0.4 ps at TT in both modes, ``scan_in`` to walk-context ``key_first`` SI pins) and clocks (port skew 65.2 ps at SS and 49.6 ps at TT for 47.15 ps), each failing only under its pending row; not applicable: lock, frozen, antenna, levels, faults. Own checks: 6 of 6 pass (scan flush 16 of 16 chains, netlist simulation, port-register clocks at SS, TT and FF, cells: utilisation 58.6% and SLVT 4.5% by area, own IR check VDD 1.94% and VSS 1.89% at 59.1 mW).


Run route-6b
============

Run ``route-6b`` is route-6's clone fast-forwarded to commit ``4c1d6e5`` after route-6 had ended, and ``make signoff`` run in it again (00:22:39 UTC). ``make`` ran only the stages whose inputs changed: the VT swap stage, now in two sessions (``eco_clock``, 103 s, and ``eco_vt``, 588 s, four threads), the final stage (92 s), the GDS, the whole ``signoff run`` and the own checks. Everything up to the ECO database is route-6's, from commit ``ecf5a2c``, whose scripts for those stages are the same in ``4c1d6e5``. A first try at commit ``b987b9c`` (23:53 UTC) stopped in ``eco_vt`` on the stage's own hold check (the flow's hold -0.3 ps, an SI pin in bank 6's compare unit, after the register trials had been judged by the inputs' offset alone); ``4c1d6e5`` judges each trial by both readings of hold.

The VT swap stage
-----------------

Read from route-5's and route-6's ECO database (identical), in the flow's view at the slow corner:

* Clock branches. The free registers' median clock arrival is 315.2 ps, and the clock gates' registers came 20.9 to 72.6 ps after it at 25 of the 45 gates (the walk contexts' and compare units' gates the latest, 45.7 to 72.6 ps). Those 25 gates and the 314 buffers below them were swapped to their SLVT twins (setup -74.7 to -55.8 ps, TNS -31.8 to -6.1 ns), and then, in two rounds, 53 leaf buffers of registers whose hold fell under 3 ps (scan paths from an earlier branch into a later one): 392 clock cells, hold +1.0 ps.
* Second session, with the SDC read again: launch clocks (17 of 31 clock cells tried were kept: the buffers ahead of the compare units' gates and on the register tree's branches to the launch registers), registers (250 of 396 scan flops on failing paths kept as SLVT), data cells (168), over three passes: setup -55.8 to -0.5 ps, TNS -6.1 ns to -0.5 ps. 435 cells in this session, 827 in the stage; no cell moved and no net lost its wires.
* Hold from inputs: the port budgets count from the register that the SDC picks as nearest its clock's mean arrival. With both corners loaded, the flow's pick was 11.1 ps after the mean at the fast corner and 19.4 ps at the slow one by the stage's end; sign-off reads each corner alone and picks one at that corner's mean. The stage prints the inputs' hold read with that offset (-5.8 ps), and judges its clock and register trials by it as well as by the flow's own hold (+1.0 ps).

Sign-off run
------------

The whole ``signoff run`` of ``make signoff`` (00:40 to 00:52 UTC): SIGNOFF FAIL, 26 checks passed; open: slack; failed: clocks, only on its pending row for port skew, which nothing failed under any more, and record, whose setup figure was route-6's. The pending rows and ``runs/signoff.csv`` were then written from this run (commit ``b310483``), and a second whole ``signoff run`` on the same databases with those committed files gives **SIGNOFF OPEN** (01:08 UTC, 14 min 52 s): 28 checks passed, clocks and record among them; open: slack, failing only under its two rows; not applicable: lock, frozen, antenna, levels, faults.

* setup at SS: -0.54 ps at 1 of 19,295 endpoints (walk_engine/bank[2].compare/out_terminal to miss_queue/head_entry[109]); TT +142.1 ps, FF +207.0 ps; shift mode +668.7 ps at SS. Every data cell of that path and both registers are SLVT. The launch register is clocked at 347.8 ps, 77 ps after the capture register (270.9 ps): bank 2's outcome gate drives 11 leaf buffers (56 fF) with a 161 ps slew at SS.
* hold: +0.5 ps at SS, -2.9 ps at TT (1 endpoint), -3.0 ps at FF (4 endpoints), both modes, ``scan_in[5]`` to miss_queue/store_entry[219]/SI and like paths. Sign-off's reference for the input budgets at FF is a register at 171.6 ps; the flow's, picked with both corners loaded, one at 188.9 ps.
* clocks: all pass; port skew 42.9 ps at SS for 47.15 ps (route-6: 65.2 ps); clock skew 98.2 ps; mean core-clock latency 300.3 ps at SS (route-6: 313.2 ps); clock slew 40.79 ps.
* power 47.91 mW at TT (leakage 1.82 mW; route-6: 47.52 and 1.81), static IR drop 2.20% (15.4 mV), both estimates on typical-only SRAM views; routing, DRC, LVS, equivalence, gate-level simulation, electrical and the rest pass as in route-6.

Own checks on route-6b's final database: 5 of 6 pass, and ``make signoff`` ends with status 2 for the sixth: scan flush (16 of 16 chains, 1,154 shift cycles), netlist simulation, cells (utilisation 58.6%, SLVT 4.7% by area, no dont-use cell), own IR check (VDD 1.85%, VSS 1.82% at 59.1 mW, limit 3.0%) and port-register clocks at TT and FF pass; port-register clocks at SS fail: 42 request-unit port registers lie 30.2 to 31.4 ps after the core clock's mean of 320.1 ps, for the check's own limit of 30 ps (sign-off's port skew, 47.15 ps, passes at 42.9 ps). The swap stage brought the gated branches forward and the mean with them; the request unit's registers are free and kept their arrival. The failure stays in as a listed miss.

The layout picture ``runs/routed.png`` is route-6b's final database (``make picture-final``).

Run route-5
===========

Run ``route-5`` is ``make signoff`` in a fresh clone of commit ``a3cf9bb`` with an empty HOME, in a build folder of its own under ``/var/cache``, on a new machine, started at 16:30:36 UTC. Four threads throughout, twelve for detailed routing and the ECO stage. Nothing was copied into it.

* During its detailed routing (17:41 UTC) the clone was fast-forwarded to commit ``323dde8``, whose ECO stage routes every signal net again from the global routes after its repair (route-4's rerouting of the changed nets alone had stopped on DRT-1231) and first checks that every net has a global route. The stages up to detailed routing had run on ``a3cf9bb``; those scripts are unchanged in ``323dde8`` but for a comment in ``detail_route.tcl``.
* The first whole ``signoff run`` and the own checks followed on that ECO database (18:45 UTC; see First sign-off run).
* The clone was then fast-forwarded to commit ``25dd1d6``, which adds the threshold-voltage swap stage (``eco_vt``) between the ECO stage and the final one, and the run went on from the ECO database with ``make -o build/flow/results/4_1_cts.odb`` for the final database, the GDS, the sign-off views, a second whole ``signoff run`` and the own checks (``/var/cache/yarkergate/run_b.sh`` outside the repository, the ``signoff`` target's three steps). The ``-o`` keeps ``make`` from building the tree again, whose scripts are newer than the tree stage's database: commit ``02a20f5`` added a path that only ``FLOW_GATE_COPY`` selects, and left the default path's commands as they were, so the tree stage was not run again.

Stage times
-----------

Each stage's own time from ``build/flow/logs/stage_times.txt``; synthesis from the results' file times:

================== ============ ============
stage              route-5      route-4
================== ============ ============
synthesis          2 min 38 s   4 min 40 s
size_die to scan   149 s        225 s
global             155 s        256 s
detail             30 s         36 s
stitch             21 s         46 s
flatten            11 s         17 s
cts                190 s        414 s
cts_repair         1,082 s      1,965 s
global_route       1,482 s      2,616 s
detail_route       1,962 s      4,589 s
eco_extract        71 s         141 s
eco_route          2,023 s      stopped after 2,732 s
eco_vt             156 s        --
final              105 s        --
================== ============ ============

Route-5's machine is faster: each stage up to detailed routing gave the same figures as route-4 (same scripts, same thread counts), in about half the time.

Figures by stage
----------------

========================================= ===================================
step                                      route-5
========================================= ===================================
repair after the tree                     -20.7 ps (TNS -4,673.0 ps), 5,006 hold buffers
global routing                            663,191 um, no overflow
repair at global route                    -73.9 to -36.3 ps (TNS -15,234.9 ps), 1,488 hold buffers
detailed routing                          0 violations after 5 iterations (20,862, 3,532, 2,534, 107, 0)
extracted wires, before the ECO repair    -66.3 ps (TNS -38,002.9 ps)
ECO repair                                565 cells resized (517 to another threshold voltage), 6 clones, 731 hold buffers
ECO rerouting of every signal net         0 violations after 9 iterations (21,137, 3,354, 2,602, 71, 10, 7, 6, 6, 0), 27 min 53 s, peak 29.5 GB
routed wire after the ECO stage           549,980 um, 699,644 vias
after the ECO stage, extracted            -74.7 ps (TNS -31,798.0 ps), hold +1.8 ps in the flow's view
after the threshold-voltage swap          -57.1 ps (TNS -22,826.1 ps), 1,963 cells LVT to SLVT, no net lost its wires
========================================= ===================================

Figures are those of the stage logs (slow corner for setup, fast for hold; placement parasitics up to global routing, extracted wires from the ECO stage on).

The ECO stage's full rerouting is clean, but it costs the repair's gain: the repair had reached about -27 ps on the old wires (route-4), and the new wires gave -74.7 ps, worse than before the repair (-66.3 ps). The threshold-voltage swap gets back 17.6 ps of it without touching a wire: LVT and SLVT twins share outline and pins (the LEFs differ only in the threshold-voltage layer), so the routed database stays as it is.

Checks of the new stages, each seen to fail on a bad input:

* ``flow/scripts/guides.tcl`` (``make check-guides``): on route-5's global-route database, 59,185 nets all with guides, and the check fails once one net's guides are taken off. In the ECO stage it found all 59,925 nets with guides.
* The VT stage's wire check: with the resizer's ``repair_timing -setup -sequence vt_swap`` making the swaps, it stopped the stage (3,099 nets without wires, none before). A first version of the stage that closed the global router's incremental mode passed 3,525 wireless drivers on to the final stage, whose own SPEF check stopped it; that led to the wire check. The stage now makes the swaps itself with ``replace_cell`` and finds no net without wires.

First sign-off run (ECO database, no VT swap)
---------------------------------------------

``signoff run`` on the final database of the ECO stage (``final`` 84 s) at commit ``323dde8``: SIGNOFF FAIL, 24 checks passed; DRC, LVS, routing, equivalence, gate-level simulation, crossings, power, bench, mutants and macros pass. Failed:

* slack: setup at SS -74.7 ps (1,110 of 19,295 endpoints, walk_engine/bank[2].compare/out_terminal to miss_queue/store_entry[220]); hold -4.3 ps at SS, -0.4 ps at TT, -8.7 ps at FF in both modes (1 to 5 endpoints, ``scan_in`` ports to the SI pins of walk-context ``key_first`` registers).
* clocks: port skew 65.2 ps for 47.15 ps at SS (4 of 708 port registers, walk_engine/walk_context[2].walk/key_first[16] at 378.5 ps for a mean of 313.2 ps), 49.6 ps at TT (3).
* electrical, clocks (slew) and ir: only their pending rows failed, since nothing under them failed any more: data slew, clock slew and static IR drop pass. The M6 pair near the core top (``98ecc87``) and the leaves split by span (``2d093a3``) are measured here for the first time.
* record: setup -74.7 ps against route-3's recorded -52.3 ps.

The own checks on that final database: the scan flush (16 of 16 chains, 1,154 shift cycles), the netlist simulation, the port-register clocks at SS, TT and FF and the cell check (utilisation 58.6%, SLVT 2.3% by area, no dont-use cell) passed; the own IR check was stopped by hand before its verdict (``make`` was ended to start the second step), so it has no result from this run.

The hold and port-skew misses have one cause: the walk contexts' ``key_first`` registers sit below a gate that drives 14 leaf buffers across the core, with a 119 ps slew at the leaves at FF, and are clocked 65 ps after the port registers' mean. The ECO stage's hold repair ran before the rerouting.

Second sign-off run (after the VT swap)
---------------------------------------

From the ECO database at commit ``25dd1d6`` (19:39:41 UTC): the VT stage (156 s), the final stage (105 s), the GDS and the sign-off views (to 19:44:37), the whole ``signoff run`` (13 min 42 s) and the own checks (7 min 14 s). Synthesis to the ECO database took 2 h 1 min of machine time (16:30:36 to 18:32:00 UTC).

``signoff run``: **SIGNOFF OPEN**, 27 checks passed; open: slack and clocks, each failing only under its pending row; not applicable: lock, frozen, antenna, levels, faults. The figures are in ``runs/signoff.csv`` (``make record``).

* setup at SS: -57.1 ps (913 of 19,295 endpoints, TNS -22.8 ns), walk_engine/bank[2].compare/out_terminal to miss_queue/head_entry[109]; TT +133.1 ps, FF +201.3 ps; shift mode +668.7 ps at SS.
* hold: unchanged by the swap, -4.3 ps at SS, -0.4 ps at TT, -8.7 ps at FF in both modes (1 to 5 endpoints, ``scan_in`` to walk-context ``key_first`` SI pins).
* clocks: port skew 65.2 ps at SS and 49.6 ps at TT for 47.15 ps (4 and 3 of 708 port registers); clock slew 40.79 ps, for 60 ps (route-3: 116.75 ps); clock skew 102.3 ps; mean core-clock latency 313.2 ps at SS.
* electrical: 13 of 13 pass, no slew pin over its limit (route-3: one at 321.2 ps).
* ir: 2.21% (15.46 mV) for 2.4%, fed at the 18 VDD and 22 VSS bump points (route-3: 3.45%); an estimate, since the SRAM views are typical-only.
* routing, DRC (0 judged violations on the deck's 79 windows), LVS, equivalence, gate-level simulation, crossings, bench, mutants (30 of 30, 18 of 20 in control logic), coverage, power (47.52 mW at TT, 28.03 mW in the SRAMs; an estimate) and the rest pass.
* Placed cells 58,860 after the tree, the repairs and the ECO stage; utilisation 58.9%; 549,981 um of wire, 699,644 vias.

Own checks on the final database: 6 of 6 pass: scan flush (16 of 16 chains, 1,154 shift cycles), netlist simulation, port-register clocks at SS, TT and FF (the own check allows 30 ps and counts fewer port registers than sign-off: a listed weakness, since sign-off's port skew fails), cells (utilisation 58.6%, SLVT 4.5% by area, no dont-use cell), and the own IR check (VDD 1.94%, VSS 1.89% at 59.1 mW, limit 3.0%), which again reads below sign-off's drop at lower power: a listed weakness.

The layout picture ``runs/routed.png`` is this run's final database (``make picture-final``).

Clock-tree trials beside route-5
--------------------------------

Each trial ran on a copy of route-5's flat database (``3_4_flat.odb``) in a build folder of its own, with the working tree's scripts, at four threads unless said; each is compared with route-5's own stages, which ran the same input on the committed scripts.

* A diagnostic run of the tree stage with ``report_leaves`` after each step: right after the builder, registers arrive at 277.0 to 353.8 ps. Flattening the gate trees (one level of leaf buffers below each gate) leaves gated registers 35 to 40 ps later than the builder's own gated trees (walk_context[2]'s 117 registers: mean 325.7 to 360.3 ps; bank[1]'s outcome gate: 337.6 to 373.3 ps). The leaf balancing then puts three delay buffers ahead of a tree buffer (``clkbuf_5_27_0``) that drives 22 registers and further leaf buffers, and, in the same round, one more ahead of a leaf buffer below it, so that compare-unit outcome registers end at 392.2 ps.
* Setup paths between a gated and a free register share only the port: the builder puts the clock gates on a tree of their own (``clkbuf_0_core_clk``) apart from the registers' tree (``clkbuf_regs_0_core_clk``), so clock reconvergence gives nothing back of the 5% OCV on about 320 ps a side (route-5's tree stage: an outcome register under a gate launched at 386.7 ps, a miss-queue register captured at 286.2 ps on early delays).
* Gate copies after the tree (each gate's leaves split into groups within 60 um, 146 copies, all on the gate's clock net): repair after the tree -34.3 ps (TNS -11,449.6 ps), 5,728 hold buffers, for route-5's -20.7 ps (-4,673.0 ps), 5,006. The copies loaded the tree nets. Not kept.
* Gate copies before the tree (``FLOW_GATE_COPY="12 45"``: 711 copies, each driving at most 12 registers within 45 um itself): setup skew at the tree stage 185.9 ps for 263.7; repair after the tree -15.6 ps (TNS -637.4 ps), 3,376 hold buffers; repair at global route -42.2 ps on the reset-to-output path ``core_rst_n`` to ``req_ready`` and -36.6 ps between registers (TNS -12,925.6 ps, 556 hold buffers, 671,823 um) for route-5's -36.3 ps (-15,234.9 ps, 1,488, 663,191 um). The free registers' median rose from 323.6 to 362.0 ps, and the reset path's budget, which ``set_max_delay -ignore_clock_latency`` measures from an input delay at the registers' mean arrival, lost that much. Kept as an option (commit ``02a20f5``), off by default.
* A leaf balancing that goes upstream first, delays a net only as far as the latest register below it allows, and gives a shared net's own registers a leaf buffer: free registers 291.6 to 357.3 ps (from 315.7 to 392.2), setup skew 226.6 ps, but repair after the tree -24.9 ps (TNS -6,661.1 ps), and -27.0 ps (TNS -3,815.7 ps) with the gate copies. Its leaf split failed on two nets (pin names passed in a Tcl list lost their escapes), which stayed early. Not kept.
* Clock gates hung on the register tree (the gates' clock pins taken off the port before the tree and fed afterwards from register-tree buffer inputs, like the SRAMs): the fabric clock's tree had no buffer input within reach of its gates, so the trial was limited to ``core_clk``; with 140 ps of advance the gated registers came at up to 547 ps (setup skew 407.4 ps), and with the gate copies (740 pins) the candidates ran out before every copy was fed. The code is not kept.


Run route-4
===========

Run ``route-4`` is ``make signoff`` in a fresh clone of commit ``29351e1`` with an empty HOME, in a build folder of its own under ``/var/cache``, started at 10:28:20 UTC. It stopped in the ECO stage at 14:09:24 UTC (see ECO stage), so it has no final database, GDS or sign-off run of its own. Nothing was copied into it: every database from synthesis to the GDS, the SRAM views, the whole ``signoff run`` and the project's own checks come from the committed files. Four threads are used throughout except for detailed routing and the ECO stage, which have twelve (``FLOW_ROUTE_THREADS``). Timing is in mode ``func`` with 5% OCV, 10% on the SRAMs, SS for setup and FF for hold, on placement parasitics until global routing.

Four changes from route-3 go into it, each from a finding of that run:

* One more M6 pair of the power grid 2.4 um below the core's top (commit ``98ecc87``). Route-3's worst IR drop sat at the north-west corner of the channel between banks 2 and 3, where the grid generator had ended the channel's west M5 strap at the last M6 strap, 8.4 um below the core top; with the new pair the strap reaches 160.9 um and the gap is 1.9 um.
* The clock trunk's rule at double spacing and default width (commit ``d3a2f7e``): route-3's 39 detailed-routing markers all lay on the double-width trunk wires.
* Leaves below a clock gate hold at most 16 registers within 45 um of half-perimeter (commit ``2d093a3``): route-3's range-cache entry leaves of 15 registers over 90 to 110 um reached 114 to 123 ps of clock slew at SS once routed.
* After each repair, a cell that the resizer sized to a barred ``*xp*`` or ``*x1p*`` drive is swapped to the next allowed strength (commit ``29351e1``): route-3's ECO database held 37 NAND2xp67 and one NOR2x1p5 SLVT cells.

Route-4 stage times
-------------------

Each stage's own time as ``flow/scripts`` logs it (``build/flow/logs/stage_times.txt``); synthesis is read from the results' file times:

================== ============ =======================================
stage              route-4      route-3 (own folder or its clean clone)
================== ============ =======================================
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
                   at 2,732 s
final              not reached  235 s
================== ============ =======================================

Route-4 figures by stage
------------------------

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

Route-4 ECO stage
-----------------

The ECO stage read the routed database and its extracted wires (setup -66.3 ps, TNS -38,002.9 ps, 1,239 endpoints), repaired three slew violations and setup to -27.0 ps (TNS -9,524.7 ps, 813 endpoints; 565 cells resized, 517 of them to a lower threshold, 6 clones, 27 pin swaps), inserted 731 hold buffers to +5.0 ps, found no barred cell, and rerouted the changed nets. Its detailed routing went 5,117 and 356 violations over two iterations and stopped in the third (``make`` exit status 2)::

   [ERROR DRT-1231] Pin range_cache/entry\[3\].region\[6\]$_DFF_P_/SE does not have access point
   Error: eco_route.tcl, 196 DRT-1231

The router found no access point on the scan-enable pin of a range-cache flop after the repair's legalisation had moved cells around it. Its cause (which neighbour, and whether the access points of moved cells are computed again in the incremental run) is not yet read; route-3's ECO stage, on route-3's database, did not meet it. Fill, the final database and netlist, the GDS, the whole ``signoff run`` and the own checks on the final results have no result from this run, so the sign-off figures stay route-3's.

Clock-tree variant tried beside route-4
---------------------------------------

The tree stage's worst setup skew is the same in route-3 and route-4, 263.7 ps, from a compare unit's outcome register (``walk_engine/bank[5].compare/out_owner[1]``, 392.2 ps at SS on placement parasitics) to a walk context's clock gate (158.5 ps). The register is not gated: its clock path runs through three BUFx2 that the leaf balancing put ahead of a tree buffer (``clkbuf_5_27_0``) whose net drives 22 registers and also feeds further leaf buffers, and one more ahead of its own leaf buffer. A variant of the leaf balancing that, on such a shared net, first buffers the net's registers alone and delays only them was run on route-4's flat database (tree stage only, one thread, its own build folder). It added 244 buffers over three rounds for 57, measured 4.7 to 9.0 ps a buffer, and left the free registers at 318.0 to 392.7 ps and the setup skew at 264.2 ps (``bank[1].compare/out_owner[6]`` at 392.7 ps): the outcome registers stay late, so the lateness does not come from those delay buffers alone. The variant is not kept.

Walk contexts' clock gates: each ICGx4 drives 12 to 14 leaf buffers spread from x = 51 to 194 um, so the gate's own delay is about 140 ps (gate clock pin 158 ps, leaf inputs 288 to 305 ps), and the enable paths into it, from the outcome registers, have that much less time. That is the next lead for setup, not yet tried.
