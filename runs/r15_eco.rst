ECO on the routed database
==========================

The ECO stage (``flow/eco.tcl``, functional round) read the r14 route, extracted it at the slow and
fast corners with the kit's maximum and minimum rules, and read the slack there::

   before ECO: setup WNS -0.902 ns, TNS -17.5 ns, hold WNS 0.064 ns, 0 skewed nets

It then put two clkdlybuf4s50_2 at the hclk pin and two at the rx_clk pin, which brought the mean
arrival of their registers to 3.088 ns and 3.581 ns against 3.628 ns for core_clk (hclk latest sink
3.106 ns, under its 3.5 ns cap). repair_design resized 644 cells and added 57 buffers, and
repair_timing took the estimate to -0.134 ns (TNS -0.3 ns) with 42 resized cells and 5 hold buffers.
2,266 nets were left to route again.

The router then stopped in its first pass on wires that it had written itself::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(7.82, 413.1) end=(11.04, 413.27), layer met3 on net u_engine/u_band0/net739

The database holds that net as a 0.17 um wrong-way jog on met3 followed by a met3 segment from the
same point, each its own path, and no slanted segment (a scan of every net's wire found none). Read
back, the router joins the two into one slanted wire. The stage now routes in a loop: each failed
attempt destroys the wires of the nets that it names, which are then routed from their guides. The
attempts named 116, 27, 10, 4, 3 and then one net each, at the die's west edge and then on the AHB
pins of the north edge. Each attempt costs about 5 minutes of pin access and preparation, and the run
was stopped during the tenth, 50 minutes in, to leave time for sign-off.

The final stage therefore takes the r14 route unchanged, and the sign-off run (r16) is on that layout,
without the ECO's repairs and without the delay buffers on hclk and rx_clk. Not run: the shift-mode
ECO round. Next: destroy the wires of every net on a block pin and of every net with a one-track
wrong-way jog before the first attempt, or run the ECO inside the routing session, whose router keeps
its wires in memory.
