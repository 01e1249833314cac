Whole run r52
=============

r52 ran ``make signoff`` in a clean clone of the repository with an empty home folder and 8 threads
for each stage. It started at 17:49 from commit 8f03c21, whose ECO splits tie fanout, buffers SRAM
pins and repairs with margins (record r53_eco_margins.rst). Its stages up to the routed database
repeated r49's (the functional round read the same ``before ECO: setup WNS -1.038 ns, TNS -28.4 ns``).
Its functional ECO round was stopped and resumed four times, each time after bringing the clone
forward to a commit that changes only ``flow/eco.tcl``, so the stages before it were not run again:

* 19:06, 8f03c21, stopped by hand in the round's router: trial r53, the same round on r49's route,
  had failed its antenna stage's reach check on two repeater nets routed through their parent's
  guide tree. Resumed at 19:16 on 7ad459c (such nets in their old guides clipped to two gcells round
  their pins, with one-gcell strips to the driver).
* 19:26, 7ad459c: the router stopped reading the guides
  (``[ERROR DRT-0229] genGuides_split split_indices is empty on met3``), since clipped pieces meet no
  guide on the layers next to theirs and hold no pin. Resumed at 19:28 on 685cd65 (the strips alone).
* 20:13, 685cd65, stopped by hand: with 999 nets on strips the router went from 66,740 violations to
  3,492 in ten passes (50 min; r53 with old guides: 659 after six). Resumed at 20:14 on 8253b1d
  (strips only for split nets whose old guides reach over 400 um: 315 nets).
* 21:11, 8253b1d, stopped by hand: from 50,155 violations to 713 in 13 passes (57 min), the later
  passes 7 min each. Resumed at 21:11 on f04e0df, which repairs slew and capacitance without the 20%
  margins and keeps the 0.3 ns setup margin, the tie split and the SRAM pin buffers.

The run is one chain of committed scripts, but not one uninterrupted command.

.. list-table:: Stages of r52 (file times in the clone)
   :header-rows: 1

   * - stage
     - from
     - to
     - minutes
   * - synthesis
     - 17:49
     - 17:51
     - 2
   * - floorplan, power grid, global and detailed placement with scan
     - 17:51
     - 17:54
     - 3
   * - clock tree
     - 17:54
     - 17:59
     - 5
   * - global route
     - 17:59
     - 18:05
     - 6
   * - detailed route (0 violations) and extraction
     - 18:05
     - 18:43
     - 38
   * - functional ECO round, four attempts stopped (above)
     - 18:43
     - 21:11
     - 148
   * - functional ECO round on f04e0df: repairs and route (19 violations left)
     - 21:11
     - 22:28
     - 77
   * - functional antenna stage, stopped by hand
     - 22:28
     - 22:40
     - 12

The fourth attempt's round (r49's in brackets)::

   ECO ties: 15 tie cells before the split, 346 after
   ECO SRAM pin buffers: 4 (u_col1 dout1[1]; u_band0 csb0 and web0; u_sym csb1)
   Found 728 slew violations. Resized 608 instances. Inserted 85 buffers in 722 nets.  (730; 608; 85)
   Inserted 5 buffers. Swapped pins on 13 instances. Inserted 11 hold buffers.
   ECO: 2886 nets to route again                                                     (2414)
   ECO guides: 2845 nets routed in their old guides (371 patched; 233 with part of an old net's
     pins on a direct path), 41 in new global routes                                 (2374; 346; -; 40)
   after repair, before routing (estimate): setup WNS 0.321 ns, hold WNS 0.052 ns    (+0.008 ns)
   router violations by pass: 20,827, 6,517, 5,846, 2,190, 1,216, 646, 507, 449, 405, 332, 270,
     205, 205, 205, 198, ..., 131 (32nd), ..., 36 (47th), ..., 19 after the 64th and last
     (r49: 19,874, 6,079, ..., 148, 57, 18, 2, 2, 0 after 14)
   ECO wire length: 1 of 2435 nets grew by over 100 um to over twice their length
     u_engine/u_substitution/net1656   131.1 um before, 481.7 um after

The round's router ended at 22:28 with 19 shorts, 17 on met1 and 2 on met2, all between five nets
u_engine/anchor_read_data[39] to [46] and the obstruction of the SRAM u_col1/u_macro, for example a
met2 wire of anchor_read_data[40] from y = 2152.5 to 2504.9 um at x = 756.9 um, across the macro. The
cause is the direct path: the one-gcell strips from each pin to the driver run on every routing layer,
across the SRAM too, whose obstructions cover met1 and met2 where the shorts lie, and a net held to
strips that cross it has no other way. The strips need to go round macros, or be given only the layers that are free
over them. The antenna stage that followed found 41 nets over the antenna ratio, repaired them and
routed again in a fresh session; its router stayed at 17 to 19 violations for 11 passes, and the run
was stopped at 22:40, since those shorts cannot close in the strips and the stage fails on any left.

Verdict: no sign-off. r52 produced no final database and took 4 h 51 min to this point; the release
remains r49. The flow's ECO script
was returned to r49's (818947e), and the changes are kept in the history (8f03c21 to f04e0df).
