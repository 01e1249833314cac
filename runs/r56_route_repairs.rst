Runs r56 to r60: tie split, SRAM pin buffers and repairs around the antenna diodes
===================================================================================

These runs move the fixes that trial r53 measured in the ECO (record r53_eco_margins.rst) ahead of
detailed routing, where the router lays out every net fresh, and add a repair after the routing
stage's antenna diodes. Whole runs are ``make signoff`` in a clean clone with an empty home folder
and 8 threads; trials run one stage from a copy of the scripts on a copy of a database.

Causes read on the release run r49
----------------------------------

* Two conb_1 ties drove 79 and 106 pins, 127 of the 322 input pins over the slew limit at sign-off
  (record r53_eco_margins.rst). The placement stage never split tie fanout.
* u_band0's web0 stayed over the antenna ratio: its driver stands 1.34 mm away.
* The routing stage's repairs sized seven buffers into clkdlybuf4s15_2 (clkbuf_1 at placement and
  at the clock tree, clkdlybuf4s15_2 from the global-route database on), one of them on the worst
  setup path at sign-off: u_substitution's round_lane fanout, 0.840 ns at fanout 10
  (runs/excerpts/r49_worst_setup.txt).
* The routing stage's antenna repair put 7,125 diodes on the global routes and took setup from
  -0.109 ns to -0.623 ns; nothing repaired timing or slew after them until the ECO, which read
  -1.038 ns on the extracted route::

     5_1_repair_timing: setup WNS -0.109 ns, TNS -0.1 ns, hold WNS 0.027 ns, cell area 2890281 um2
     [INFO GRT-0015] Inserted 4575 diodes.   (then 1451, 641, 283 and 175)
     5_1_antennas: setup WNS -0.623 ns, TNS -14.1 ns, hold WNS 0.027 ns, cell area 2908111 um2

Changes (commit 4360b82 and the three after it)
-----------------------------------------------

* placement (``flow/place.tcl``): repair_tie_fanout on both conb_1 outputs, separation 2; a buf_4
  beside each SRAM input (clock pins excluded) whose driver stands over 1 mm away; delay cells kept
  out of the repairs.
* routing (``flow/route.tcl``): delay cells kept out of the repairs; slew and capacitance repaired
  with 20% margins on the global routes; after the antenna diodes, slew and capacitance again and
  setup with a 0.2 ns margin.

Placement trial on r49's global placement (4 threads, 23:10): 15 ties became 287, and the slew
repair found the same 5,914 violations and made the same 5,677 resizes and 3,455 buffers as r49's,
since repair_design passes constant nets over. Four SRAM inputs were driven from over 1 mm, one of
them u_sym's clk1 (before the clock tree); the clock pins were then excluded.

r56 and r57: repairs inside incremental global routing
------------------------------------------------------

r56 (4360b82, started 23:13) opened incremental global routing ahead of each repair, as the ECO
does. Trial r57 ran that routing stage on r49's clock-tree database (4 threads, ``ROUTE_STOP=global``)
and stopped at the first incremental route after the slew repair::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

r56 was stopped by hand at 23:31 in its clock-tree stage. Commit 0ad5e82 runs the repairs before
incremental routing opens, as r49 did, and r57 was run again: the 20% margins found 3,640 slew and
36 capacitance violations (730 buffers in 1,015 nets, 3,299 resized), setup -0.101 ns after the setup
repair, 5,336 diodes (r49: 7,125) and -0.325 ns after them; the repair after the diodes then
stopped::

   5_1_antennas: setup WNS -0.325 ns, TNS -4.4 ns, hold WNS 0.027 ns, cell area 2920366 um2
   [ERROR EST-0104] inconsistent parasitics state

r58: the new placement, stopped by EST-0104
-------------------------------------------

r58 (0ad5e82, started 23:31) split the ties (15 to 287) and buffered three SRAM inputs (u_band0 csb0
and web0, u_sym csb1). Its clock tree ended at -0.163 ns (r49: +0.001 ns) and its global route at
-1.976 ns (r49: -2.423 ns). Its routing stage (lines shortened to the slack)::

   5_1_global_route: setup WNS -1.976 ns, TNS -145.3 ns
   5_1_repair_design: setup WNS -1.426 ns, TNS -93.8 ns
   5_1_repair_timing: setup WNS -0.091 ns, TNS -0.2 ns
   [INFO GRT-0015] Inserted 3328 diodes.   (then 919, 332, 139 and 99)
   5_1_antennas: setup WNS -0.698 ns, TNS -9.3 ns, hold WNS 0.042 ns, cell area 2931323 um2
   [ERROR EST-0104] inconsistent parasitics state

It stopped there at 23:53. Commit f54b756 dropped the repair after the diodes, and r59 (started
23:58) was stopped by hand at 00:21 in its routing stage when trial r60 had found the fix below.

r60: repairs after the diodes
-----------------------------

A global-route estimate alone does not clear the state that EST-0104 reports; a placement estimate
followed by the global-route estimate does. Trial r60 ran f54b756's routing stage with these two
estimates and the repairs after the diodes (the form of 8350f53, with other report labels) on r58's
clock-tree database (2 threads, ``ROUTE_STOP=global``)::

   5_1_antennas_before_repair: setup WNS -0.698 ns, TNS -9.3 ns, hold WNS 0.042 ns, cell area 2931323 um2
   Found 93 slew violations. Found 1 capacitance violations. Resized 71 instances.
   Inserted 29 buffers in 33 nets.
   5_1_after_antennas_repair_design: setup WNS -0.250 ns, TNS -1.8 ns
   Found 82 endpoints with setup violations. Inserted 11 buffers. Resized 68 instances.
   5_1_after_antennas_repair_timing: setup WNS -0.046 ns, TNS -0.1 ns, hold WNS 0.042 ns, cell area 2932444 um2

Commit 8350f53 puts it in the routing stage, and whole run r61 was started from it at 00:21.
