ECO routes in each net's own guides
===================================

Sign-off r37 read -3.208 ns of setup at the slow corner, where the route before the ECO had read
-1.038 ns. The nets that an ECO round routes again grew long although their pins had hardly moved.
Reading r37's own databases (``5_route``, ``5_3_eco_route``, ``5_4_eco_shift_route``) net by net
found where: the global router of the ECO session gave them guides far wider than their pins::

   u_substitution/_02394_ (3 pins in 5 x 83 um)     r37 route 138 um, 11 guides
                                                    functional round 769 um, 85 guides 317 um wide
                                                    extracted 34.1 -> 169.4 fF
   u_substitution/_01644_ (11 pins in 39 x 131 um)  functional round 302 um, 68.9 fF
                                                    shift round 1,202 um in guides 317 x 248 um,
                                                    260.1 fF (the worst setup path's fanout-10 net)

The routing stage saves the guides that its detailed router updated (``-save_guide_updates``), so
each net's guides in the routed database follow its wire. Once an ECO round has removed a net's
wire, that wire's tracks are free again, and the net's old guides lead the detailed router back to
them. The trials below all ran the functional round on r37's route and its extraction (the same
route as r18), and timed the result in a scratch session (functional SDC, both corners, a fresh
extraction with ``flow/extract.tcl``) ahead of the antenna stage. These are the project's own
readings, not sign-off figures.

r43
   ``make signoff`` in a clean clone of e3e7dd7 (the r44 scripts), stopped by hand in its
   placement stage five minutes in, to take the change of r46. Not a result.

r44
   e3e7dd7: each touched net whose pins all lie in its old guides gets those guides back after the
   incremental global route. The guides were taken just before the global route, after the antenna
   repair and the timing repairs had already removed some wires and rewritten some guides, so the
   nets with diodes were given the new guides. 2,162 of 2,511 nets routed in old guides, 349 on new
   global routes; the route reached 0 violations. Setup -1.810 ns (TNS -71.6 ns), against -3.698 ns
   at the same point of r32. The worst path now ran through a clkbuf_1 that the slew repair had
   added and sized on wire-load models (EST-0027), loaded with 230 fF at 4.2 ns.

r45
   The guides and wire lengths taken before any edit: 2,113 nets in old guides, 398 on new global
   routes (guides of 11 of them over 200 um beyond their pins), route to 0 violations, 12 of 2,437
   nets grew by over 100 um to twice their length. The session then stopped with a Tcl error
   (``invalid command name "}"``) before writing its database, because ``flow/eco.tcl`` was edited
   while it ran and ``openroad`` reads its script as it goes. Trials since run from copies of the
   scripts.

r46
   c1e0a46: r45 with placement estimates for the nets that the repairs create or change (as r38),
   and a buffer's new net given the guides of the net it split. 2,028 of 2,414 nets in old guides,
   386 on new global routes, 11 of 2,313 nets grew by over 100 um to twice their length (a lane
   accumulator output from 358 to 1,831 um). Setup -0.926 ns (TNS -27.5 ns), 579 slew pins (worst
   2.96 ns), 5 capacitance excesses. Its route has 3 detours (a net over 400 um beyond its pins and
   200 um further than before), so its antenna stage would fail the reach check, and that stage's
   second round, which took diodes out from under their wires, stopped the router (DRT-0206,
   ``checkConnectivity break``). r47 (``make signoff`` of c1e0a46, started 12:32) was stopped in
   its routing stage, since its ECO would have repeated r46.

r48
   8d42287: a pin that a resized or legalized cell moved off its net's old guides, by up to four
   gcells, is joined to the nearest old guide by a one-gcell patch on every routing layer::

      ECO: 2414 nets to route again, 12 of them with changed pins on unchanged cells
      ECO guides: 2374 nets routed in their old guides (346 of them with a pin joined to them by a
        patch), 40 in new global routes
      ECO guide reach: 5 over 50 um, 4 over 100 um, 4 over 200 um, 0 over 400 um
      ECO wire length: 0 of 2313 nets grew by over 100 um to over twice their length
      detailed route: 20 min 30 s to 0 violations (6 threads)

r50
   The antenna stage of 8d42287 on r46's route: the first round left 9 nets over the ratio, the
   second removed their diodes with their wires and routed them again (0 violations), and the third
   repaired them anew; 3 nets were left over the ratio. The stage failed on r46's route as expected
   (1 detour). A fault in that second round was found reading its log: the list of net names was
   sorted together with the whole matched lines, so only 5 of the 9 nets were taken; it is fixed
   after 8d42287, and the release run r49 ran with the fault.

.. list-table:: Functional round before its antenna stage, own timing on a fresh extraction
   :header-rows: 1

   * - figure
     - r32 (= r37)
     - r44
     - r46
     - r48
   * - setup WNS, ss
     - -3.698 ns
     - -1.810 ns
     - -0.926 ns
     - -0.322 ns
   * - setup TNS
     - -157.7 ns
     - -71.6 ns
     - -27.5 ns
     - -4.0 ns
   * - slew over 1 ns (pins)
     - 833
     - 802
     - 579
     - 605
   * - capacitance excesses
     - 48
     - 39
     - 5
     - 1

The route before the ECO reads -1.038 ns, so r48's functional round gains 0.7 ns where r32's lost
2.7 ns. The worst path of r48 is the substitution unit's round_lane path again, now with its own
wires (the buf_2 at fanout 10 drives 97 fF). The remaining slew excesses of r48 are at the band
SRAMs' write-mask pins (1.85 ns) and at nets of the routing stage, and the shift round repairs slew
and capacitance again on its own extraction.
