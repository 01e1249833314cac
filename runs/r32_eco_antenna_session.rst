Antenna repair of the ECO route in a fresh session
==================================================

r29's functional round stalled in its second detailed route, after the antenna repair of the wires
that the first route had made. To find out whether the repair, the router or the session was at
fault, r32 ran edb3171's round on the same input (r18's detailed route before its antenna rounds,
r25's extraction) with 14 threads up to the end of the first detailed route, wrote that database
and the wire reach before the edits, and ran the rest from it in fresh sessions, side by side.

The first part repeated r29 exactly: 2,511 nets routed again, first detailed route 22,411
violations at the first iteration and 0 at the twelfth, in 20 min 05 s with 14 threads. Its wires are
within bounds: 405 nets reach further beyond their pins than before, 56 of them over 100 um, 13 over
200 um and none over 400 um, against 161, 70 and 21 in r27 (same measure, record r29).

.. list-table:: The second part in fresh sessions, from the first route
   :header-rows: 1

   * - variant
     - repair
     - second route
     - nets over the antenna ratio after
   * - as in the ECO script (``fresh``, 5 threads)
     - 197 diodes on the 50 nets; legalization moved 78 cells
     - 1,230, 202, 135, 50, 42, 42, 0 violations; 15 min 53 s
     - 5
   * - the same with incremental global routing opened around the repair (``incr``, 5 threads)
     - 197 diodes
     - the same counts; 0 violations
     - 5
   * - ``repair_antennas -jumper_only`` (4 threads)
     - none made
     - 0 violations
     - 50
   * - no repair (wire reach only)
     - none
     - not run
     - 50

The same diodes that stalled the router in r29's session (4,986 violations at the first iteration,
110 to 121 after 42) were routed to 0 in seven iterations from a fresh session. The cause inside the
session was not traced further; the ECO now writes its routed database and repairs the antennas
in a session of its own (``flow/eco_antenna.tcl``), which is the ``fresh`` variant above. The five
nets left over the ratio are SRAM data inputs of u_sym (din0) on met4, over the side-area ratio
(10,105 against 8,624).

Sign-off r33 on the functional round
------------------------------------
The final stage and the whole sign-off (10 jobs, 04:43 to 05:21) ran on the ``fresh`` database,
the functional round alone::

   SIGNOFF FAIL nagoya_jd (not signed off): 26 passed; failed: record; open: antenna, slack, electrical

DRC, LVS, routing (no open) and parasitics pass.

.. list-table:: Sign-off r33 against r21 (no ECO) and r28 (r27's ECO)
   :header-rows: 1

   * - item
     - r21
     - r28
     - r33
   * - setup, func, ss
     - -1.017 ns, 78 endpoints
     - -4.98 ns, 207 endpoints
     - -3.709 ns, 108 endpoints (TNS -151.4 ns)
   * - slew over 1 ns, ss
     - 4,755 pins, worst 2.605 ns
     - 1,482 pins, worst 6.801 ns
     - 905 pins, worst 4.895 ns at antenna diodes
   * - capacitance excesses, ss
     - 8
     - 167
     - 45, worst 266.6 fF on the repair buffer wire4236 (at most 81.49)
   * - antenna
     - 1 net
     - 19 nets
     - 5 nets (two u_sym din0 pins on met4, an u_band0 web0 net on met3 and 2 more)
   * - removal and hold, shift (no shift round)
     - -0.551 and -0.040 ns
     - -0.549 and -0.040 ns
     - -0.542 and -0.040 ns

The route is now within bounds, yet setup is still worse than without the ECO. The worst path
(round_lane[0] to a lane's operand register) shows why: an o21ai_2 in the substitution unit drives
203.7 fF through fanout 1 (3.55 ns of slew, 2.93 ns of delay), and a clkbuf_1 that repair_design
inserted as a wire buffer (wire4197) drives 83.9 fF at 1.345 ns. Every ECO round's log carries
``[WARNING EST-0027] no estimated parasitics. Using wire load models.`` at its repairs: the round
reads the extracted parasitics of the nets as they were, and the nets that repair creates or changes
are timed on wire-load models, which gives them almost no wire. Repair therefore picks cells for
wires it does not see. Calling ``estimate_parasitics -placement`` before reading the extracted
parasitics, so that changed nets get placement estimates, stops repair_design with
``[ERROR EST-0104] inconsistent parasitics state`` (trial r36, 3 threads, on the same input); that
fault stays open for the next round of work.

The shift round with the committed scripts ran from the ``fresh`` database as r34 (record r34).
