ECO in its present form on the r18 detailed route
=================================================

This trial ran the functional ECO as committed in 6dc718d (antenna repair of the routed wires ahead
of the timing repairs, slew and capacitance repaired with a margin of 20%, incremental global routing
opened before every edit) on r18's detailed route before its antenna rounds, the input that the
routing stage now hands over. It used 6 threads beside r22's ECO, from 21:24 to 23:10::

   before ECO: setup WNS -1.038 ns, TNS -28.4 ns, hold WNS 0.028 ns
   before ECO: 166 nets over the antenna ratio
   Inserted 440 diodes.
   Found 3337 slew violations. Resized 3041 instances. Inserted 314 buffers in 930 nets.
   setup repair: final WNS 0.008 ns; Swapped pins on 13 instances. Inserted 11 hold buffers.
   ECO: 9298 nets to route again, 20 of them with changed pins on unchanged cells

.. list-table:: ECO trials on r18's detailed route
   :header-rows: 1

   * - figure
     - r25 (no slew margin)
     - r27 (20% slew margin)
   * - cells resized, buffers added
     - 642, 63
     - 3,041, 314
   * - nets routed again
     - 2,511
     - 9,298
   * - first route to 0 violations
     - 41 min
     - 42 min
   * - nets over the antenna ratio after it
     - 43
     - 171
   * - diodes of the antenna repair after it
     - 687 (five iterations, margin 30)
     - 568 (one iteration, margin 10)
   * - second route to 0 violations
     - 50 min
     - 42 min
   * - nets over the antenna ratio at the end
     - 9
     - 19
   * - unrouted nets
     - 27
     - 0
   * - setup WNS after the round (estimate)
     - -0.058 ns
     - -0.014 ns

The round ended without a router violation or an unrouted net. The slew margin quadrupled the nets
routed again, and with them the nets over the antenna ratio after the route, so the diodes added
after the last slew repair are about as many as in r25. Those nets are left to the shift round's slew
repair, which this trial did not run.

The final stage and the whole sign-off then ran on this database (sign-off r28, 8 jobs)::

   SIGNOFF FAIL nagoya_jd (not signed off): 26 passed; failed: record; open: antenna, slack, electrical

DRC, parasitics, routing (no open) and LVS now pass, which confirms the
fix for r26's unrouted nets, and scan shift on the final database passed. Timing and slew are worse:

.. list-table:: Sign-off r28 against r26 and r21
   :header-rows: 1

   * - item
     - r21 (no ECO)
     - r26 (r25 ECO)
     - r28 (r27 ECO)
   * - setup, func, ss
     - -1.017 ns, 78 endpoints
     - -2.485 ns, 93 endpoints
     - -4.98 ns, 207 endpoints
   * - slew over 1 ns, ss
     - 4,755 pins, worst 2.605 ns
     - 1,004 pins, worst 5.151 ns
     - 1,482 pins, worst 6.801 ns
   * - capacitance excesses, ss
     - 8
     - 29
     - 167, worst 1,059 fF against 495.3
   * - antenna
     - 1 net
     - 9 nets
     - 19 nets
   * - removal and hold, shift
     - -0.551 and -0.040 ns
     - -0.556 and -0.039 ns
     - -0.549 and -0.040 ns

The worst capacitance is on u_engine/u_operand_buffer/_05081_, a net of 11 pins without a diode whose
pins lie within about 130 x 210 um. Its routed wire in the ECO's database has 996 points and 225 vias
and spans 883 to 1,846 um in x and 742 to 1,538 um in y, so the router took it across a third of the
die. The round's own estimate after repair was -0.014 ns, because repair timed the new and changed
nets before they were routed. The ECO's incremental global route ended with congestion (GRT-0115)
and wrote no congestion report. A fresh session on the same detailed route (r18's, before its antenna rounds), opening
incremental global routing as the ECO does, reports no demand and these resources:

.. list-table:: Global-route resources (tracks)
   :header-rows: 1

   * - layer
     - routing stage (r18)
     - fresh session on the detailed route
   * - met1
     - 792,397
     - 461,605
   * - met2
     - 799,487
     - 456,565
   * - met3
     - 683,968
     - 524,787
   * - met4
     - 434,683
     - 337,399

So the global router takes the detailed wires of the nets that are kept as blockages, and the nets
routed again must find room in what is left, which at gcell granularity is less than the free tracks.
With 9,298 nets routed again the round ended congested, and some nets went far round. Next: route
again fewer nets (no slew margin, as in r25), compare the guides of the rerouted nets with their pin
boxes in the ECO session, and fail the round when a rerouted net's wire is much longer than its pins'
box. The shift round, which would repair slew and
removal, did not run.
