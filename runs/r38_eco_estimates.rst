ECO repairs on placement estimates for the nets they change
===========================================================

Each ECO round reads the extracted parasitics of the routed layout and repairs on them. The nets
that the repairs create or change have no extracted parasitics, and in r32 and r34 they were timed
on wire-load models::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

Repair therefore chose cells for wires that it did not see. In sign-off r33 the worst path ran
through an o21ai_2 loaded with 204 fF (3.55 ns of slew) and a clkbuf_1 wire buffer loaded with
84 fF.

r36 estimated every net from placement before reading the extraction, so that changed nets would
fall back on a Steiner estimate. The edits before the repairs (antenna diodes, the clock delay
buffers, filler removal) left the estimator with invalid nets, and repair_design stopped::

   [ERROR EST-0104] inconsistent parasitics state

r38 moves the estimate to just ahead of the repairs, after every edit, and reads the extraction
over it (committed in dd08124). Its trial ran the functional round on r18's route (the r27 database
and its extraction, 6 threads). The round's own figures match r32's up to the repair, and its
estimate after repair is no longer met on wire-load models but on Steiner trees::

   before ECO: setup WNS -1.038 ns, TNS -28.4 ns, hold WNS 0.028 ns
   ECO: 2414 nets to route again, 12 of them with changed pins on unchanged cells
   after repair, before routing (estimate): setup WNS 0.008 ns, TNS 0.0 ns, hold WNS 0.052 ns
   detailed route: 25 min 06 s to 0 violations

Both routed databases were extracted (``flow/extract.tcl``) and timed in a scratch session
(functional SDC, both corners) ahead of the antenna stage. This is the project's own reading and
not a sign-off figure.

.. list-table:: Functional round before its antenna stage, own timing on a fresh extraction
   :header-rows: 1

   * - figure
     - r32 (wire-load models)
     - r38 (placement estimates)
   * - setup WNS, ss
     - -3.698 ns
     - -2.339 ns
   * - setup TNS
     - -157.7 ns
     - -169.9 ns
   * - slew over 1 ns
     - 833 pins
     - 696 pins
   * - capacitance excesses
     - 48
     - 16

The estimate still reads 2.3 ns better than the routed result. The cells moved little (233 of
them, none over 12 um), so the loss is in the routes. The worst path in r38 runs through
u_substitution's _08822_ (o21ai_4), whose loads stand 100 um away and whose net reaches 370 um
beyond its pins (215 fF, 2.28 ns of slew), and a rebuffer whose 250 um net carries 121 fF. The
wire reach check on r38's route counts 449 nets that reach further than before, 22 of them over
200 um and 4 over 400 um (detours, up to 652 um). The router sends the round's nets round the
congested centre, where met3 and met4 are nearly full.

The four detours would fail the antenna stage's reach check. r39 removed their wires in the
antenna stage's fresh session, to route them with the diodes, and the router stopped in its fourth
optimization iteration on a pin that no edit had touched::

   [ERROR DRT-1231] Pin u_engine/g_lane\[1\].u_lane/acc_im\[95\]$_DFFE_PN0P_/RESET_B does not have access point

The round then removed the wires of such nets in its own session after its detailed route and routed
them once more in their guides (commit 8e3e865). Its first use was the whole run r37, whose routing
stage gave exactly r18's route (setup -1.038 ns before the ECO, 2414 nets to route again). All four
nets went far round again::

   ECO: 4 nets far round ({u_engine/lane_acc_im\[173\]} net4206 net4261 u_engine/u_substitution/net4278)
   ECO: 4 nets far round after routing them again

The detour is in the global route, not in the detailed router's choice. The guides of net4261, whose
pins lie between x = 1,336 and 1,392 um, reach west to x = 683 um, and those of net4206 and net4278
run 250 to 400 um beyond their pins as well. With no congestion iterations the global router still
leaves a pattern route that crosses full cells and takes a maze route round them.

r41 ran the unchanged antenna stage on r38's route, the same database that r37 had built, to see
how the stage ends (6 threads)::

   after the ECO route: 41 nets over the antenna ratio
   ECO wire reach: 454 nets reach further beyond their pins than before (72 over 50 um,
   53 over 100 um, 20 over 200 um, 2 over 400 um), 2 detours
   after ECO: 0 routing violations, 7 nets with antenna violations

The stage fails on the two detours, so r37 was stopped in its antenna stage, and the ECO went back to
the scripts of r32 and r34 (commit f60972e), which passed both rounds on this route. r37 then resumed
from its routed database. Placement estimates for the changed nets are kept as the next step for the
ECO, together with a global route for the changed nets that cannot leave their pin boxes.

Where the setup goes
--------------------

r42 ran the functional round of r38 once more without its setup repair (slew, capacitance and
hold repair only, 6 threads) and timed the route the same way::

   ECO: 2323 nets to route again, 0 of them with changed pins on unchanged cells
   after repair, before routing (estimate): setup WNS -0.712 ns, TNS -11.6 ns, hold WNS 0.052 ns
   own timing after the route: setup WNS -2.493 ns, TNS -101.0 ns, 664 slew pins, 11 capacitance excesses

Without any setup repair the route still loses 1.4 ns against the route before the ECO, so the
loss comes from routing the touched nets again and not from the setup repair. Comparing each net's
total capacitance in the slow-corner extraction before the ECO and after its route finds 45 nets
that gained over 20 fF, 20 over 50 fF and 14 over 100 fF. The worst setup path runs through one of
them: u_substitution's _01669_, from an o21ai that repair resized (o21ai_1 to o21ai_2) to one load
87 um away, carried 22.3 fF before the ECO and 187.8 fF after it. u_cholesky's _02471_ went from
1.2 to 161.7 fF. These nets keep their pins and wander inside a few hundred microns, so the reach
check beyond the pin box does not see them. The global router of the ECO session counts the kept
wires as blockages and routes such nets round full cells. Guides taken from each net's own wire
before the ECO, for nets whose cells only changed size, are the next fix to try, with a check on
each net's capacitance or length growth. That check has not been written, and the release chain
(r37) carries the same nets.
