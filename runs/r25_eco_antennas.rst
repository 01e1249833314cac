ECO with the antenna repair of the routed wires, and its sign-off
=================================================================

The routing stage's four antenna rounds took 1 h 56 min in r18 and 2 h 59 min in the whole run r22,
because every round reruns the router's first passes. This trial moved that repair into the ECO: it
started from r18's detailed route before its antenna rounds (0 router violations, 166 nets over the
ratio), extracted it, and ran the functional ECO with one antenna repair (one iteration, margin 10)
ahead of the timing repairs, so that one route served both (4 threads, beside r22 and r24)::

   before ECO: setup WNS -1.038 ns, TNS -28.4 ns, hold WNS 0.028 ns
   before ECO: 166 nets over the antenna ratio
   Inserted 440 diodes.
   Resized 642 instances. Inserted 63 buffers in 724 nets.
   setup repair: final WNS -0.058 ns; Swapped pins on 8 instances. Inserted 11 hold buffers.
   ECO: 2511 nets to route again, 14 of them with changed pins on unchanged cells

The route reached 0 violations in 41 min and left 43 nets over the ratio. The antenna repair that
followed still ran five iterations at a margin of 30 (the script was copied before that change) and
inserted 687 diodes, and the next route took 50 min to 0 violations and left 9 nets over the ratio.

The final stage and the whole sign-off then ran on this database (sign-off r26, 6 jobs)::

   SIGNOFF FAIL nagoya_jd (not signed off): 23 passed; failed: routing, lvs, parasitics, record;
   open: antenna, slack, electrical

DRC, gate-level simulation, equivalence, IR drop and the crossings pass. The record check fails
because the figures are worse than those recorded in r21.

.. list-table:: Sign-off r26 against r21 (r18 route, no ECO)
   :header-rows: 1

   * - item
     - r21
     - r26
   * - setup, func, ss
     - -1.017 ns, 78 endpoints
     - -2.485 ns, 93 endpoints
   * - removal, shift, ss
     - -0.551 ns
     - -0.556 ns
   * - slew over 1 ns, ss
     - 4,755 pins, worst 2.605 ns
     - 1,004 pins, worst 5.151 ns at antenna diodes
   * - capacitance excesses, ss
     - 8
     - 29
   * - antenna
     - 1 net
     - 9 nets
   * - nets without parasitics, open nets (routing and LVS)
     - none
     - 27, the same nets in all three

Two faults explain the worse figures. First, the ECO opened incremental global routing only after
the repairs, and the global router routes only the nets that change after that point, so 27 nets of
the new repair buffers had no route, which the detailed router passed over without a message. The
worst setup path runs through such a region: an o21ai_2 in the substitution unit drives 189.6 fF at
3.32 ns of slew. Second, the 687 diodes of the last antenna repair came after every slew repair,
which put 5.151 ns of slew on the nets that carry them.

The ECO now opens incremental routing before any edit and fails when a net of two or more pins has no
wire; that count on this database gives the same 27 nets. The antenna repair after the ECO's route
takes one iteration at a margin of 10. Each ECO round now also repairs the routed wires' antennas
ahead of its timing repairs, as here, and repairs slew and capacitance with a margin of 20%, so the
shift round repairs the nets that the functional round's last diodes loaded. The routing stage's
antenna rounds are left out of the chain in favour of this. Not yet run: a signed-off ECO in that form.

Scan shift on this final database and the clock-stop check on its netlist passed. The shift round on this database ran with the script
before the global-routing change; its hold repair reached the removal check at the AHB reset
synchronizer (-0.385 ns to +0.051 ns in its estimate, 14 hold buffers), so removal is within the
reach of that round.
