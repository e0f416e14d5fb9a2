make signoff on a clean checkout
================================

``make signoff`` ran on a fresh clone of commit 49da2c5, with an empty
build folder and the flow's default of 8 threads, on a machine of 15
cores. It built the slice and the top to GDS (runs slice-16 and top-17
again), ran the sign-off command on each level with ``--record``, and then
every project check. It took 41 min 17 s, and every step passed::

   PASS place-slice (71 s)
   PASS final-slice (101 s)
   PASS slice-views (18 s)
   PASS place-top (79 s)
   PASS cts-top (30 s)
   PASS grt-top (34 s)
   PASS route-top (14 s)
   PASS finish-top (40 s)
   PASS signoff-slice (640 s)
   PASS signoff-top (1403 s)
   PASS check-scan-slice (3 s)
   PASS check-scan-top (6 s)
   PASS check-four-state (1 s)
   PASS check-slvt (1 s)
   PASS targets-slice (3 s)
   PASS targets-top (3 s)
   PASS flat-timing (30 s)
   PASS check-ir-split (0 s)

The sign-off figures equal those of the runs made stage by stage in the
working build folder: setup +70.6 ps and hold +7.0 ps in the slice, setup
+6.8 ps and hold +5.7 ps at the top, flat setup +24.8 ps and hold +5.7 ps,
and IR splits of 1.579% and 1.864%. Both sign-off runs ended in SIGNOFF
PASS. The layout flow therefore repeats exactly from the committed files
at a pinned thread count.
