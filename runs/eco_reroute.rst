==================================================
ECO stage: routing only the changed nets (eco-14a)
==================================================

The ECO stage (``flow/scripts/eco_route.tcl``) repairs timing on the extracted wires of the routed database, routes the changed nets globally, and then takes the wires off every signal net and routes them all again in detailed routing. In route-12 that stage took 2,579 s, of which 35 min 0 s were detailed routing (eight iterations, 23,217 violations after the first and 0 after the last), although the repair changed only 1,550 of the 53,509 signal nets. Route-4 had rerouted only the changed nets and stopped in the third iteration with DRT-1231 (a pin without an access point) on a pin of a net that the repair had not touched, so the stage has routed everything since.

Trial ``eco-14a`` runs the stage with ``FLOW_ECO_REROUTE=changed``, an option of the script that is off by default: only the changed nets and the clock trunk lose their wires, and where the router stops on DRT-1231 the stage reads the pin from its own log, takes the wires off every net on that pin's cell as well, and routes again, up to three times. It started from route-12's routed database (``5_2_route.odb`` and its SPEF, commit ``e6300e4``'s flow) in a folder of its own under ``/var/cache``, at twelve threads, with the working tree's scripts (``b11a9ab`` and this option) copied into that folder before the start. It ran three times: a first start stopped on a variable read before it was set, since the script was edited while it ran; a second stopped on the first DRT-1231 because the pin's cell name was looked up without the escapes that the database keeps; both faults are fixed in the script, and the figures below are the third start's, from 21:51 to 22:52 UTC with nothing else running.

What it showed:

* The repair gives route-12's figures (``eco: 1550 nets changed by repair``). None of the changed nets had wires left after the incremental global route (``eco: wires of 0 signal nets taken off``): the repair's new and split nets have none, so the router routes them into the wires of the other 52,000 nets.
* First routing: the router reported DRT-1231 on ``walk_engine/walk_context[1].walk/key_last[43]$_DFF_P_/SE`` during the first iteration and stopped 622 s after its start. The register's scan enable is a net that the repair did not touch. The wires of its cell's 5 nets were taken off.
* Second routing: 8,329 violations after the first iteration (8 min 11 s; the full reroute of route-12 had 23,217 after 9 min 36 s) and 3,518 after the second (8 min 1 s; route-12 3,788 after 10 min 47 s). In the third iteration the router reported DRT-1231 on ``ahb_slave/gen_stage[1].stage_data[19]$_DFF_P_/D``, another untouched net, and stopped 1,304 s after the routing's start. The wires of that cell's 5 nets were taken off.
* Third routing: 8,661 violations after the first iteration, 3,686 after the third, and then 3,456 to 3,452 through all twenty iterations (``FLOW_ECO_END_ITER``, 20): the router did not converge, and ended after 1,475 s with 3,452 violations (1,532 shorts, 1,233 end-of-line keep-outs, 370 metal spacings, 180 end-of-line spacings, 114 cut spacings; 1,482 of them on M2, 777 on M3, 788 on M4). The stage then wrote its database and extraction as usual: it does not stop on router violations, which the whole ``signoff run`` judges.

==================================== ======================== ==========================
figure                               route-12 (every net)     eco-14a (changed nets)
==================================== ======================== ==========================
nets whose wires were taken off      53,509                   0, then 5 and 5 more
detailed routing                     35 min 0 s, 1 pass       57 min in 3 passes
                                                              (622 + 1,304 + 1,475 s)
router violations at the end         0                        3,452
whole stage                          2,579 s                  3,675 s
setup at SS after the ECO, extracted -27.3 ps (TNS -167.9)    -28.7 ps (TNS -186.5)
hold after the ECO, extracted        +4.2 ps                  +4.5 ps
==================================== ======================== ==========================

Reading: the first two iterations of the partial reroute are only 15% and 26% shorter than the full reroute's, since the router still works every window that holds a changed net among the kept wires; it stopped on a new pin without an access point in two passes, each time on a net that the repair had not changed, and each stop cost the routing done so far; and once those cells' nets were free, the kept wires left it no room to clear about 3,450 violations, most of them shorts and end-of-line rules on M2 to M4 where the 1,550 changed nets had to pass through the old routes. Setup moved by -1.4 ps and hold by +0.3 ps against the full reroute, on a layout that is not routable as it stands. The partial reroute is slower and leaves the layout unroutable, so the stage keeps ``FLOW_ECO_REROUTE=all`` as its default and the ECO time item stays open with these figures. A partial reroute that also frees the wires in a window around each changed cell, rather than only the cells that the router names, is the next candidate; it was not tried.

Not run: the VT stage and sign-off on the trial's database, which the router's violations rule out; the option's log reading on a stage whose output is not a file, which the script refuses, was not exercised. ``FLOW_ECO_REROUTE=some`` was seen to stop the stage at its start with ``eco FAIL: FLOW_ECO_REROUTE is 'some', not all or changed``.
