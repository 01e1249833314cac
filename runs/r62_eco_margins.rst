ECO trial r62: repair margins in the functional round on r61's route
======================================================================

r62 ran the functional ECO round (``flow/eco.tcl``, mode func) and its antenna stage
(``flow/eco_antenna.tcl``) on copies of r61's routed database and extracted parasitics, from a copy
of ac32f80's scripts in which the round repairs slew and capacitance with 10% margins and setup with
a 0.2 ns margin (6 threads). Trial r53 had tried 20% and 0.3 ns on r49's route, where the round
touched 9,425 nets; on r61's route the unchanged round touches 228.

::

   before ECO: setup WNS -0.538 ns, TNS -7.4 ns, hold WNS 0.053 ns
   Found 186 slew violations. Resized 166 instances. Inserted 14 buffers in 28 nets.
   Inserted 2 buffers. Resized 23 instances. No hold violations found.
   ECO: 873 nets to route again, 6 of them with changed pins on unchanged cells
   ECO guides: 865 nets routed in their old guides (132 of them with a pin joined to them by a patch), 8 in new global routes
   after repair, before routing (estimate): setup WNS 0.216 ns, TNS 0.0 ns, hold WNS 0.053 ns
   detailed route: 0 violations
   ECO wire length: 0 of 857 nets grew by over 100 um to over twice their length
   after the ECO route: 12 nets over the antenna ratio
   antenna rounds 1 to 3: 3, 3 and 0 nets over the ratio, 0 routing violations
   ECO wire reach: 96 nets reach further beyond their pins than before (2 over 50 um, 0 over 100 um, 0 over 200 um, 0 over 400 um), 0 detours
   after ECO: 0 routing violations, 0 nets with antenna violations

Own STA of the round's routed database with its own extraction (``flow/extract.tcl``; an STA script
outside the flow): setup WNS -0.189 ns, TNS -0.2 ns, hold +0.053 ns, and no pin over the slew or
capacitance limit at ss. r61 at the same point read -0.251 ns, TNS -1.6 ns, with 12 pins up to
1.01 ns. The STA was read before the antenna stage, whose diodes and reroutes were not timed; the
stage passed its checks. The margins are not in the flow, and no whole run has been made with them:
they are the next measured step for the setup and slew misses.
