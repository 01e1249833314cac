ECO trials r53 and r54: tie split, SRAM pin buffers and repair margins
========================================================================

Both trials ran the functional ECO round (``flow/eco.tcl``, mode func) and r53 also its antenna
stage (``flow/eco_antenna.tcl``) on copies of r49's routed database and extracted parasitics, from
copies of the scripts, with 6 and 8 threads. Whole run r51 (``make signoff`` in a clean clone of
de9b014, started at 17:25) was stopped by hand in its routing stage at 17:50 to free the cores for the
trials and for the release run r52; it gave no result.

Diagnosis on r49's final layout
-------------------------------

Of the 322 input pins over the 1 ns slew limit at ss (own STA of r49's final database with the
sign-off's ss parasitics; the sign-off counts 353 pins with the drivers' outputs):

* 127 are loads of two conb_1 tie cells: one drives 79 pins over 5.6 mm of wire, the write masks of
  all eight SRAMs among them (1.877 ns, the worst), and one 106 pins in the substitution unit. The
  project's floorplan stage replaces the stock one and never split tie fanout.
* most of the rest are nets that the ECO's slew repair had passed on placement estimates and whose
  routed wires came out longer (the median pin 17% over the limit): the lanes' accumulator outputs
  (sdfrtp_4 at fanout 7 to 14) and a nand2_4 at fanout 31.
* u_col1's dout1[1] drove a register placed 130 um away over met3, 40.85 fF against the SRAM's
  27.56 fF; the slew repair found the excess in both ECO rounds and left it.
* u_band0's web0, over the antenna ratio in r37 and r49, is driven by a buffer 1.34 mm away; with
  the SRAM abstract's gate area of 0.06 um2 no diode count closes a met3 run of that length.

The worst setup path of r49 read +0.008 ns in the functional round before routing and -0.338 ns at
sign-off: the repairs stopped at zero slack on estimates.

r53: commit 8f03c21's ECO on r49's route (6 threads)
----------------------------------------------------

Changes: a tie cell for each tie load (repair_tie_fanout, functional round); a buffer beside each
SRAM output over its capacitance limit and beside each SRAM input driven from over 1 mm away; repair
with 20% slew and capacitance margins and a 0.3 ns setup margin. A first attempt stopped with
EST-0104, since the edits came after the placement estimate; a second with RSZ-3006, since the SRAM
buffers were marked dont_touch and the slew repair could not buffer the net that one of them loads.
Both were fixed before the attempt below::

   ECO ties: 15 tie cells before the split, 346 after
   ECO SRAM pin buffers: 4 (u_col1 dout1[1]; u_band0 csb0 and web0; u_sym csb1)
   Found 3162 slew violations. Resized 2853 instances. Inserted 339 buffers in 917 nets.
   Found 56 endpoints with setup violations. Resized 43 instances. Inserted 11 hold buffers.
   ECO: 9425 nets to route again
   ECO guides: 9280 nets routed in their old guides (1310 of them patched), 145 in new global routes
   after repair, before routing (estimate): setup WNS 0.290 ns, TNS 0.0 ns, hold WNS 0.053 ns
   detailed route: 47,932 violations after the first pass, 0 after 22 passes, 37 min 41 s
   ECO wire length: 1 of 8725 nets grew by over 100 um to over twice their length
     u_engine/u_operand_buffer/_06448_   611.2 um before, 2909.5 um after

Own STA of the routed database (extracted, before the antenna stage, by an STA script outside the
flow): setup WNS -0.264 ns, TNS -1.7 ns (r48, the same point without these changes: -0.322 ns,
TNS -4.0 ns), hold +0.063 ns, 118 slew violators at ss, the worst 3.96 ns at the input of wire4655,
the load of _06448_. The worst path is still round_lane[0] to a lane's operand register: 27 cells,
0.76 ns of clock skew against it, and 0.891 ns of setup time at a D pin driven at 0.653 ns by a
nand2_4 at fanout 29. The repairs' 0.3 ns margin was used up by the routes (0.290 ns estimated,
-0.264 ns extracted).

The antenna stage::

   after the ECO route: 75 nets over the antenna ratio
   antenna rounds 1 to 3: 4, 3 and 3 nets over the ratio, 0 routing violations
   ECO wire reach: 2 detours (u_operand_buffer net4648 459.3 um and net4647 435.9 um beyond their pins)
   ECO FAIL: detailed routing ends with 0 violations, 0 unrouted nets () and 2 detours

u_band0's web0 closed. The three nets left are u_band0's addr1[3] and addr1[4] and a new repeater net
in u_operand_buffer. The stage failed on its reach check, as it must on a detour.

Cause of the detours: net4648 and net4647 are the two sides of new wire repeaters (buf_8) that the
slew repair put on a long net. Each took the guides of the net it split, which are a tree over every
old pin, and the router followed the tree between the pins that were left: pins 132 x 280 um apart,
guides 593 x 380 um, 1,536 um of wire. _06448_ (pins 60 x 82 um apart, guides 1,000 x 540 um,
2,910 um) is the same case.

r54: such nets on new global routes (8 threads, stopped)
--------------------------------------------------------

Nets whose pins are only part of their old net's and whose old guides reach over 100 um beyond their
pins were given new global routes::

   ECO guides: 8645 nets routed in their old guides (1059 patched), 780 in new global routes
     (747 of them with part of an old net's pins)
   ECO guide reach: 105 over 50 um, 66 over 100 um, 38 over 200 um, 18 over 400 um

The global router of the ECO session sent 18 of them over 400 um beyond their pins, so the trial was
stopped before detailed routing. Commit 7ad459c kept such nets' old guides within two gcells of their
pins, joined by one-gcell strips from each pin to the driver; in r52's resumed functional round the
router stopped on the clipped pieces (``[ERROR DRT-0229] genGuides_split split_indices is empty on
met3``), since a piece that meets no guide on the layers next to its own and holds no pin gives it
nothing to split at. Commit 685cd65 gives such nets the strips alone (record r52_whole_run.rst).

After r52 (four forms of the round, none completed; record r52_whole_run.rst) the flow's ECO script
was returned to r49's (commit 818947e), so that ``make signoff`` rebuilds the release run. The next
attempt has three measured parts to start from: a tie per load, the SRAM pin buffers, and the 0.3 ns
setup margin; the slew margins and the routing of the new repeaters' nets are what failed.
