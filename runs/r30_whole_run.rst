Whole run from a clean checkout of edb3171
==========================================

``make signoff`` started at 00:21 in a fresh clone of edb3171 with an empty HOME, 8 threads per
stage. Stage times, from the logs::

   synthesis to clock tree      00:21 to 00:33   12 min, the same databases as r18 and r22
   routing                      00:33 to 01:29   56 min, detailed route 45 min 29 s
   extraction of the route      01:29 to about 01:50
   ECO, functional round        from about 01:50, stopped at 03:49

The routing stage no longer runs antenna rounds after the detailed route (commit 6dc718d), and its
detailed route ended with 0 violations (71,813 at the first iteration, 0 at the thirteenth), without
the two met1 shorts that r18 and r22 ended with after their antenna rounds. Synthesis to detailed
route took 1 h 08 min, against 4 h 15 min in r22.

The functional ECO round ran the same steps as r29 with the same counts (2,511 nets routed again, 197
diodes after the first route), and its second detailed route followed r29's violation counts iteration
for iteration. r29, ahead by 15 iterations, stood at 110 to 121 violations after 42, so r30 would
have failed its ECO (the round fails on any router violation); it was stopped at iteration 27. This is
not the whole run that the closure needs; the record keeps its routing stage, the first clean one.
