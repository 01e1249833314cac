Routing of the r12 placement
============================

The routing stage (``make route``) started from the r13 clock tree. Global routing ended in 1 min 10 s
with an overflow of 249, every gcell of it at an SRAM pin edge::

   Total          2710527        799313           29.49%             1 /  6 / 249
   global route: 211 gcells over capacity at the SRAMs, 0 elsewhere

The stage then repaired on global-route parasitics, outside incremental routing, as the stock flow
does:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - cell area (um²)
   * - global route
     - -1.691
     - -147.7
     - 0.056
     - 2,867,862
   * - repair_design (654 resized, 250 buffers)
     - -1.358
     - -131.9
     - 0.056
     - 2,875,133
   * - repair_timing
     - -0.046
     - -0.1
     - 0.056
     - 2,876,321
   * - antenna repair (7,333 diodes)
     - -0.355
     - -6.9
     - 0.047
     - 2,894,672

The first attempt of this stage stalled after repair_design. A stack sample showed it in
``FastRouteCore::getCongestionNets`` under ``GlobalRouter::endIncremental``: with overflow left,
incremental routing searches for nets near every congested gcell, and the SRAM pin gcells never
clear. It had run 12 minutes when it was stopped. ``global_route -end_incremental`` and
``repair_antennas`` now take ``-allow_congestion``, and the second attempt went through the repairs
in about 13 minutes. Antenna repair ran five rounds, from 1,640 violations to 23.

Detailed routing took 44 min 52 s on 8 threads (4 h 54 min of processor time) and ended clean after
the thirteenth pass::

   [INFO DRT-0199]   Number of violations = 71199.     (first pass)
   [INFO DRT-0199]   Number of violations = 43162.
   [INFO DRT-0199]   Number of violations = 40976.
   [INFO DRT-0199]   Number of violations = 8257.
   [INFO DRT-0199]   Number of violations = 2129.
   ...
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 5679200 um.
   Total number of vias = 762268.

The router's own antenna check then found 186 nets (226 pins) over the ratio, which the ECO stage
repairs. A second router run, from the same global route with at most ten passes on 6 threads, was
started as a fallback and stopped once the first had passed 2,129 violations.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r09 route
     - r14 route
   * - global-route overflow
     - 509
     - 249 (all at SRAM pin edges)
   * - setup WNS on global-route parasitics (ns)
     - -7.861, not repaired
     - -0.355 after repair and diodes
   * - router violations
     - 71,295 after two passes
     - 0 after thirteen
   * - router time
     - 32 min for two passes
     - 45 min
