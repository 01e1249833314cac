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
