====
Runs
====

Each row is one run of the flow that decided something. Timing is setup in mode ``func`` at SS (0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and 30 ps of uncertainty, with ideal clocks up to placement and the built tree after it. Hold is the worst at FF once the tree is built. Hold, global-route overflow and DRC are not judged before the stages that they belong to, so those columns are empty there. Area is the standard-cell area after placement with scan flops, and the utilisation counts cells, taps and macros over the core.

=================== ========= ============ ========= ========== ====== ======== ===== ================== ==============
run                 commit    stage        WNS (ps)  TNS (ps)   hold   overflow DRC   cells (with taps)  utilisation
=================== ========= ============ ========= ========== ====== ======== ===== ================== ==============
place-norows        c55693d   placement    -162.7    -9,309     --     --       --    not counted        not recorded
place-rows          c55693d   placement    -0.1      -0.1       --     --       --    not counted        not recorded
place-32-a          bfae671   placement    -3.0      -30.8      --     --       --    not counted        not recorded
place-32-b          6624f78   placement    -2.0      -5.9       --     --       --    (61,999)           56.8%
place-24            7589d59   placement    -22.5     -26.1      --     --       --    51,943 (57,682)    56.7%
place-24b           e9bafa4   placement    0.0       0.0        --     --       --    51,223 (57,220)    56.8%
route-1             82de2a2   clock tree   -82.3     -60,222    -82.8  --       --    54,260 (59,999)    not recorded
route-1             82de2a2   CTS repair   -15.9     -15.9      +4.8   --       --    55,843 (61,582)    58%
route-1             82de2a2   global route -304.0    -178,886   -62.7  0        --    55,843 (61,582)    58%
route-2             3f8df89   clock tree   -122.2    -87,383    --     --       --    not counted        not recorded
route-2             3f8df89   CTS repair   -12.7     -12.7      +5.0   --       --    56,026 (62,023)    58%
route-2             3f8df89   global route -46.6     -9,779     +0.3   0        --    58,212 (64,209)    58.2%
place-24c           645b05c   placement    -2.5      -14.7      --     --       --    51,027 (57,024)    not recorded
route-3             1fb87ef   placement    -2.7      -42.4      --     --       --    49,984 (53,745)    56.6%
route-3             1fb87ef   clock tree   -105.6    -86,200    -87.5  --       --    not counted        not recorded
route-3             927388e   CTS repair   -16.7     -3,200.6   +4.8   --       --    56,328             58%
route-3             267fb33   global route -54.3     -26,733.6  +2.5   0        --    57,687             59%
route-3             3bb8e08   detail route -76.6     -42,716.4  -17.1  --       39    57,687             58.5%
route-3             35536f3   ECO          -52.3     -29,510    +4.3   --       0     58,332             58.7%
place-24d           f6a6960   placement    0.0       0.0        --     --       --    not counted        56.6%
route-4             29351e1   CTS repair   -20.7     -4,673.0   --     --       --    not counted        58%
route-4             29351e1   global route -36.3     -15,234.9  --     0        --    not counted        59%
route-4             29351e1   detail route -66.3     -38,002.9  --     --       0     not counted        not recorded
route-5             a3cf9bb   CTS repair   -20.7     -4,673.0   --     --       --    not counted        58%
route-5             a3cf9bb   global route -36.3     -15,234.9  --     0        --    not counted        59%
route-5             a3cf9bb   detail route -66.3     -38,002.9  --     --       0     not counted        not recorded
route-5             323dde8   ECO          -74.7     -31,770    -8.7   --       0     58,860             58.9%
route-5             25dd1d6   VT swap      -57.1     -22,800    -8.7   --       0     58,860             58.9%
route-6             ecf5a2c   CTS repair   -20.7     -4,673.0   --     --       --    not counted        58%
route-6             ecf5a2c   VT swap      -57.1     -22,800    -8.7   --       0     58,860             58.9%
route-6b            4c1d6e5   VT swap      -0.5      -0.5       -3.0   --       0     58,860             58.9%
tree-9a             bf7e46f   CTS repair   -2.4      -33.4      --     --       --    not counted        58%
tree-9a             bf7e46f   global route -13.6     -1,358.6   --     0        --    not counted        not recorded
tree-9b             bf7e46f   CTS repair   -8.1      -341.0     --     --       --    not counted        59%
tree-9b             bf7e46f   global route -30.0     -9,408.0   --     0        --    not counted        not recorded
tree-9c             bf7e46f   CTS repair   -4.0      -49.7      --     --       --    not counted        not recorded
tree-9c             bf7e46f   global route -32.1     -6,263.6   --     0        --    not counted        not recorded
tree-9d             bf7e46f   CTS repair   -26.9     -5,200.3   --     --       --    not counted        not recorded
tree-9d             bf7e46f   global route -38.8     -12,222.0  --     0        --    not counted        not recorded
tree-9e             bf7e46f   CTS repair   -53.4     -21,162.3  --     --       --    not counted        not recorded
tree-9e             bf7e46f   global route -56.6     -26,028.9  --     0        --    not counted        not recorded
route-7             bf7e46f   CTS repair   -24.9     -2,621.0   --     --       --    not counted        not recorded
route-7             bf7e46f   global route -23.3     -3,119.8   --     0        --    not counted        not recorded
route-7             bf7e46f   detail route -47.9     -19,530.2  -10.1  --       0     not counted        not recorded
route-7             bf7e46f   ECO          -27.0     -4,020.8   +2.6   --       0     not counted        not recorded
route-7             bf7e46f   VT swap      +0.55     0          +3.3   --       0     54,231             58.0%
route-7b            a4bd083   VT swap      +0.12     0          +3.2   --       0     54,231             58.0%
tree-10a            beb9d47   CTS repair   -29.8     -6,661.2   --     --       --    not counted        not recorded
tree-10a            beb9d47   global route -116.6    -58,345.0  --     0        --    not counted        58%
tree-10b            beb9d47   CTS repair   -29.7     -3,642.5   --     --       --    not counted        not recorded
tree-10b            beb9d47   global route -40.7     -16,123.9  --     0        --    not counted        not recorded
tree-10c            beb9d47   CTS repair   -5.8      -22.7      --     --       --    not counted        not recorded
tree-10c            beb9d47   global route 0.0       0.0        --     0        --    not counted        58%
route-8             beb9d47   CTS repair   -5.8      -22.7      --     --       --    not counted        not recorded
route-8             beb9d47   global route 0.0       0.0        --     0        --    not counted        58%
route-8             beb9d47   detail route -29.5     -496.5     -5.9   --       0     not counted        not recorded
route-8             beb9d47   ECO          -4.8      -5.3       +3.5   --       0     not counted        not recorded
route-8             beb9d47   VT swap      +1.8      0          +3.3   --       0     53,410             57.9%
route-9             c4c5ca3   CTS repair   -5.8      -22.7      --     --       --    not counted        not recorded
route-9             c4c5ca3   global route 0.0       0.0        --     0        --    not counted        58%
route-9             c4c5ca3   detail route -29.5     -496.5     -5.9   --       0     not counted        not recorded
route-9             c4c5ca3   ECO          -4.8      -5.3       +3.5   --       0     not counted        not recorded
route-9             c4c5ca3   VT swap      +1.8      0          +3.3   --       0     53,410             57.9%
tree-11a            c4c5ca3   CTS          stopped   --         --     --       --    not counted        not recorded
tree-11b            c4c5ca3   CTS repair   -4.4      -9.3       --     --       --    not counted        not recorded
tree-11b            c4c5ca3   global route -9.1      -15.1      --     0        --    not counted        not recorded
rebuild-12          94e0b8b   CTS repair   -5.8      -22.7      --     --       --    not counted        not recorded
rebuild-12          94e0b8b   global route 0.0       0.0        --     0        --    not counted        not recorded
tree-12d            94e0b8b   CTS repair   -3.0      -5.6       --     --       --    not counted        not recorded
tree-12d            94e0b8b   global route -12.4     -21.3      --     0        --    not counted        not recorded
tree-12g            94e0b8b   CTS repair   -28.3     -213.5     --     --       --    not counted        not recorded
tree-12g            94e0b8b   global route -31.7     -521.8     --     0        --    not counted        not recorded
tree-12l            94e0b8b   CTS repair   -13.8     -62.1      --     --       --    not counted        not recorded
tree-12l            94e0b8b   global route -19.2     -176.9     --     0        --    not counted        not recorded
margin-12a          94e0b8b   global route 0.0       0.0        --     0        --    not counted        not recorded
margin-12a          94e0b8b   detail route -25.0     -248.4     --     --       0     not counted        not recorded
fp-13W              6f9374f+  placement    -0.1      -0.1       --     --       --    not counted        not recorded
fp-13E              6f9374f+  placement    -2.6      -23.7      --     --       --    not counted        not recorded
tree-13e            6f9374f+  CTS repair   -2.9      -9.3       --     --       --    not counted        not recorded
tree-13e            6f9374f+  global route -5.4      -13.5      --     0        --    not counted        not recorded
tree-13f            6f9374f+  CTS repair   -16.1     -78.5      --     --       --    not counted        not recorded
tree-13f            6f9374f+  global route -12.2     -69.7      --     0        --    not counted        not recorded
tree-13h            eda3533   CTS repair   -3.3      -9.9       --     --       --    not counted        not recorded
tree-13h            eda3533   global route -19.3     -133.2     --     0        --    not counted        not recorded
route-10            eda3533   CTS repair   -3.3      -9.9       --     --       --    not counted        not recorded
route-10            eda3533   global route -19.3     -133.2     --     0        --    not counted        58%
route-10            eda3533   detail route -60.9     -2,498.0   -4.4   --       0     not counted        not recorded
route-10            eda3533   ECO          -27.3     -167.9     +4.2   --       0     not counted        not recorded
route-10            eda3533   VT swap      +1.3      0          +4.2   --       0     53,982             58.1%
route-11            08479ea   CTS repair   -3.3      -9.9       --     --       --    not counted        not recorded
route-11            08479ea   global route -19.3     -133.2     --     0        --    not counted        not recorded
route-11            08479ea   detail route -60.9     -2,498.0   --     --       0     not counted        not recorded
route-12            e6300e4   CTS repair   -3.3      -9.9       --     --       --    not counted        not recorded
route-12            e6300e4   global route -19.3     -133.2     --     0        --    not counted        not recorded
route-12            e6300e4   detail route -60.9     -2,498.0   -4.4   --       0     not counted        not recorded
route-12            e6300e4   ECO          -27.3     -167.9     +4.2   --       0     not counted        not recorded
route-12            e6300e4   VT swap      +1.3      0          +4.2   --       0     53,982             58.1%
eco-14a             b11a9ab+  ECO          -28.7     -186.5     +4.5   --       3,452 not counted        not recorded
route-13            4320349   CTS repair   -3.3      -9.9       --     --       --    not counted        not recorded
route-13            4320349   global route -19.3     -133.2     --     0        --    not counted        not recorded
route-13            4320349   detail route -60.9     -2,498.0   -4.4   --       0     not counted        not recorded
route-13            4320349   ECO          -27.3     -167.9     +4.2   --       0     not counted        not recorded
route-13            4320349   VT swap      +1.3      0          +4.2   --       0     53,982             58.1%
eco-15e             a3400e7   func. ECO    --        --         --     --       350   not counted        not recorded
eco-15              d37f357   func. ECO    --        --         --     --       350   not counted        not recorded
route-14            b74d6ad   CTS repair   -3.3      -9.9       --     --       --    not counted        not recorded
route-14            b74d6ad   global route -19.3     -133.2     --     0        --    not counted        not recorded
route-14            b74d6ad   detail route -60.9     -2,498.0   -4.4   --       0     not counted        not recorded
route-14            b74d6ad   ECO          -27.3     -167.9     +4.2   --       0     not counted        not recorded
route-14b           90c1689   VT swap      +1.3      0          +4.2   --       0     53,982             58.1%
route-15            636c7c8   CTS repair   -3.3      -9.9       --     --       --    not counted        not recorded
route-15            636c7c8   global route -19.3     -133.2     --     0        --    not counted        not recorded
route-15            636c7c8   detail route -60.9     -2,498.0   -4.4   --       0     not counted        not recorded
route-15            636c7c8   ECO          -27.3     -167.9     +4.2   --       0     not counted        not recorded
route-15            636c7c8   VT swap      +1.3      0          +4.2   --       0     53,982             58.1%
=================== ========= ============ ========= ========== ====== ======== ===== ================== ==============

The records of these runs are in Placement at the trial netlist, Clock tree and routing, first pass, and Clock tree and routing, second pass. Run ``route-3`` is recorded in Clock tree and routing, third pass, and from detailed routing on in Detailed routing, ECO and whole sign-off run, whose two last rows are the whole ``signoff run``'s figures (DRC: the router's markers; hold at FF); a dry run of CI in a fresh clone with an empty HOME at commit ``46bd2dc`` passed in 1,520 s, with the same placement figures. Run ``place-24d`` places route-3's scan netlist again with the SLVT ``*xp*`` and ``*x1p*`` cells barred throughout placement (floorplan check 7 of 7, early sign-off run passing, no dont-use cell). A dry run of CI in a fresh clone with an empty HOME at commit ``93a5570``, which carries that change, passed in 1,478 s. Run ``place-24c`` is the placement of a dry run of CI in a fresh clone at commit ``645b05c``, whose RTL registers ``core_ready`` before its synchroniser. Run ``route-4`` is ``make signoff`` in a fresh clone of commit ``29351e1`` with an empty HOME; its detail-route row is the routed database on its extracted wires as the ECO stage read it, and the ECO stage stopped on DRT-1231 before writing a database (Clean-checkout runs, Run route-4). Run ``route-5`` is ``make signoff`` in a fresh clone of commit ``a3cf9bb`` with an empty HOME, fast-forwarded to ``323dde8`` before its ECO stage and to ``25dd1d6`` for the VT swap stage and after; its ECO and VT-swap rows are the whole ``signoff run``'s figures (hold at FF; TNS as the sign-off rounds it, to 0.01 and 0.1 ns; DRC: the router's markers), and its record is Clean-checkout runs, Run route-5. Run ``route-6`` is ``make signoff`` in a fresh clone of commit ``ecf5a2c`` with an empty HOME, uninterrupted on that one commit; every stage gave route-5's figures, and its VT-swap row is the whole ``signoff run``'s (Clean-checkout runs, Run route-6). Run ``route-6b`` is route-6's clone at commit ``4c1d6e5``, where ``make signoff`` ran again the VT swap stage and what follows it; its row is the whole ``signoff run``'s (TNS as the sign-off rounds it; Clean-checkout runs, Run route-6b). A dry run of CI in a fresh clone with an empty HOME at commit ``4b0d1ed``, which carries route-6b's records, passed in 758 s. A dry run of CI in a fresh clone with an empty HOME at commit ``727d682``, which carries route-5's records, passed in 650 s (``make test``) on route-5's machine. The testbench's figures, mutants and coverage are recorded in Testbench on the full RTL. The power estimate of the synthesised netlist is recorded in Power estimate at the peak workload. Runs ``tree-9a`` to ``tree-9e`` are trials of the tree stage and global routing on route-6's flat (``tree-9a`` to ``tree-9c``) or placed database (``tree-9d``, ``tree-9e``), each with the scripts of the commit named and one change off or on (ICGx8DC gates; gate copies by location; late gates lifted a level; chains by clock branch; calibrated wires and a 15 ps margin), recorded in Clock tree, hold buffers and port timing; the commit column gives the commit whose scripts, with those changes, they ran. Run ``route-7`` is ``make signoff`` in a fresh clone of commit ``bf7e46f`` with an empty HOME, uninterrupted; its stage rows are the flow's own figures at SS (hold at FF from the flow), and its VT-swap row is the whole ``signoff run``'s (Clean-checkout runs, Run route-7). Run ``route-7b`` is route-7's clone at commit ``a4bd083``, where ``make signoff`` ran again the VT swap stage and what follows it; its row is the whole ``signoff run``'s (Clean-checkout runs, Run route-7b). Dry runs of CI in a fresh clone with an empty HOME passed at commit ``bf7e46f`` in 823 s and at ``e96bb04`` in 821 s. Trials ``tree-10a`` to ``tree-10c`` ran from synthesis to global route with the tree stage of commit ``beb9d47`` (Clock tree, hold buffers and port timing, Tree stage, tenth trials). Run ``route-8`` is ``make signoff`` in a fresh clone of ``beb9d47``'s flow files with an empty HOME, uninterrupted; its VT-swap row is the whole ``signoff run``'s (Clean-checkout runs, Run route-8). Run ``route-9`` is ``make signoff`` in a fresh clone of commit ``c4c5ca3`` with an empty HOME, uninterrupted; it differs from route-8 only in the VT stage's transition step, and its VT-swap row is the whole ``signoff run``'s, which gives SIGNOFF PASS (Clean-checkout runs, Run route-9). Dry runs of CI in a fresh clone with an empty HOME passed at ``c4c5ca3`` in 704 s and at ``c94441d``, which follows the release tag with the tree-stage option and the records, in 819 s. Trials ``tree-11a`` and ``tree-11b`` ran ``c4c5ca3``'s scripts with a repeater on each long wire from a clock gate to its quarter buffers (the ``FLOW_GATE_SPOKES`` step, off by default), from route-9's flat database to global route (Clock tree, hold buffers and port timing, Tree stage, eleventh trials). Run ``rebuild-12`` is ``make`` of the flow from synthesis to global route at four threads with the scripts of commit ``94e0b8b`` and every tree-stage option off, which gives route-9's figures; trials ``tree-12a`` to ``tree-12q`` ran the tree stage (and, for ``tree-12d``, ``tree-12g`` and ``tree-12l``, global routing) from its flat database with one or more of those options on (Clock tree, hold buffers and port timing, Tree stage, twelfth trials), and run ``margin-12a`` its tree database through global routing with a 15 ps setup margin, detailed routing and extraction (Wire parasitics before detailed routing, Repair margin at global route, measured through detailed routing). A dry run of CI in a fresh clone with an empty HOME at commit ``f75bf77``, which carries these options and records, passed in 1,603 s. Runs ``fp-13W`` and ``fp-13E`` placed the cached default build's synthesis and floorplan again with the job table moved, and trials ``tree-13a`` to ``tree-13h`` ran the tree stage, its repair and global routing from that build's flat database (or fp-13W's) with the gates' own clock feed (Clock tree, hold buffers and port timing, Tree stage, thirteenth trials); ``6f9374f+`` in the commit column is the working tree at ``6f9374f`` with ``chain_gate_spokes`` as it stood at that trial, and tree-13h's tree-stage database is byte for byte the release run's at ``eda3533``. Run ``route-11`` is ``make signoff`` in a fresh clone of commit ``08479ea`` (``eda3533``'s flow files) with an empty HOME; it gave route-10's figures and ended with the machine's session inside the ECO stage's detailed routing (Clean-checkout runs, Run route-11). Run ``route-12`` is ``make signoff`` in a fresh clone of commit ``e6300e4`` (``eda3533``'s flow files) with an empty HOME, uninterrupted; every stage row gives route-10's figures, its VT-swap row is the whole ``signoff run``'s, which gives SIGNOFF PASS, and ``make signoff`` exits with status 0 (Clean-checkout runs, Run route-12). Dry runs of CI in a fresh clone with an empty HOME passed at ``e6300e4`` in 798 s and at ``481fc75``, which carries the ECO stage's option, in 707 s. Trial ``eco-14a`` ran the ECO stage on route-12's routed database with ``FLOW_ECO_REROUTE=changed`` (only the changed nets rerouted; ``b11a9ab+`` is the working tree at ``b11a9ab`` with that option), and its router ended with 3,452 violations (ECO stage: routing only the changed nets). Run ``route-13a`` was ``make signoff`` in a fresh clone of commit ``46ec49e`` with an empty HOME; the kernel stopped its detailed routing for want of memory (25.9 GB) in the first iteration while trial ``eco-15a`` routed beside it, so no figure of it is kept. Run ``route-13`` is ``make signoff`` in a fresh clone of commit ``4320349`` (release 1.1's flow files) with an empty HOME, uninterrupted, with its exit status captured (0); every stage row gives route-12's figures, its tree-stage database and final DEF equal route-12's byte for byte, and ``runs/signoff.csv`` written from its report is the committed file (Release 1.2: writable ERRORS as a functional ECO). Trials ``eco-15a`` to ``eco-15e`` ran the functional ECO script on route-12's final database: ``eco-15a`` at four threads was stopped by hand in its third routing pass, ``eco-15b`` to ``eco-15d`` stopped after placement for the equivalence and frozen checks, and ``eco-15e`` (commit ``a3400e7``, twelve threads) ended its partial routing with 350 violations and was stopped by hand in the full reroute that followed; their router violations are the DRC column. Run ``eco-15`` is ``make eco-signoff`` in route-13's clone at commit ``d37f357``; its row is the partial routing's end, and the rest of the run had not ended when this table was written (Release 1.2: writable ERRORS as a functional ECO). Run ``route-14`` is ``make signoff`` in a fresh clone of commit ``b74d6ad`` with an empty HOME, uninterrupted, with its exit status captured (2, from the record check alone); every stage row gives route-12's figures. Run ``route-14b`` is the whole ``signoff run`` on route-14's databases in its clone at ``90c1689``, whose record file holds the shift mode's new count of timed endpoints; its VT-swap row is that run's, which gives SIGNOFF OPEN with only the goals open (Clean-checkout runs, Run route-14 and route-14b). Dry runs of CI in a fresh clone with an empty HOME passed at ``779ad6f`` in 792 s and at ``a65ee08``, which carries route-14's records, in 1,007 s. Run ``route-15`` is ``make signoff`` in a fresh clone of commit ``636c7c8``, whose dereg run has the job 9 part, with an empty HOME, uninterrupted, with its exit status captured (0); every stage row gives route-14's figures, and its VT-swap row is the whole ``signoff run``'s, which gives SIGNOFF OPEN with only the goals open (Clean-checkout runs, Run route-15). A dry run of CI in a fresh clone with an empty HOME at ``636c7c8`` passed in 805 s.
