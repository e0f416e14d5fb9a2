DRC coverage
============

ASAP7 has no sign-off deck, so sign-off's drc check runs the flow's
KLayout deck on windows of the GDS. It cuts the die's bounding box into
columns and rows of at most 10 um and draws 36 windows or a fifth of them,
whichever is more, favouring windows with more signal wire. ``--seed``
draws others. The release run of each level checked its own draw, and
``make drc-seeds`` ran the drc check alone with further seeds on the same
layouts, each with its own ``--out``. ``make drc-coverage``
(``scripts/drc_windows.py``) names the windows of every run and counts
them.

Release 1.1
-----------

The seeds ran on the layouts of runs slice-19 and top-20, beside the
release run: seeds 1 to 8 at the slice and 1 and 2 at the top. The
release run rebuilt both levels from a clean checkout of commit 9092a69
with the same final DEFs, byte for byte, so the counts hold for the
release layouts. Release 1.0's four slice seeds reached 73 windows on the
new slice, so four more were run.

.. list-table::
   :header-rows: 1

   * - level
     - windows
     - on the die
     - runs
     - checked
     - markers
   * - ``rcp_slice``
     - 112 (8 x 14)
     - 112
     - sign-off run, seeds 1 to 8
     - 82 (73.2%)
     - 0 in every run
   * - ``rcp_top``
     - 972 (27 x 36)
     - 738, the notch left out
     - sign-off run, seeds 1 and 2
     - 293 (39.7%)
     - 0 in every run

Every run passed its drc check. The later slice seeds added 2 or 3 new
windows each, since the draw favours dense windows. The remaining 30
windows of the slice and 445 of the top were not checked. The seed runs
took 5 to 9 minutes at the slice and 31 minutes at the top, beside other
runs.

The windows of each run, as column and row from the southwest corner::

   rcp_slice
   signoff: 36 windows, 0 of them off the die; 36 on the die not checked before, 36 checked so far
     0,7 0,8 0,9 0,10 1,1 1,3 1,4 1,6 1,7 1,8 1,11 2,5 2,10 2,12 3,7 3,8 3,9 3,10 3,11 4,3
     4,5 4,7 4,8 4,9 4,11 5,4 5,6 5,9 6,1 6,3 6,4 6,7 6,8 6,9 6,10 7,10
   seed-1: 36 windows, 0 of them off the die; 15 on the die not checked before, 51 checked so far
     0,5 0,10 1,1 1,4 1,6 1,8 1,9 1,11 1,12 2,8 2,9 2,10 2,12 3,4 3,7 3,9 3,10 3,11 4,2 4,3
     4,5 4,8 4,9 4,11 5,4 5,6 5,7 5,8 5,9 5,10 5,12 6,2 6,5 6,6 6,10 7,5
   seed-2: 36 windows, 0 of them off the die; 11 on the die not checked before, 62 checked so far
     0,8 1,0 1,3 1,5 1,6 1,7 2,5 2,6 2,7 2,8 2,10 2,11 3,2 3,3 3,7 3,8 3,9 4,3 4,4 4,6 4,7
     4,8 4,9 4,10 4,11 5,6 5,7 5,9 5,10 6,1 6,5 6,6 6,7 6,8 6,10 7,9
   seed-3: 36 windows, 0 of them off the die; 6 on the die not checked before, 68 checked so far
     0,6 0,9 0,10 1,2 1,3 1,4 1,5 1,7 1,9 1,10 1,12 2,4 2,7 2,8 2,10 3,8 3,9 3,10 3,12 4,2
     4,4 4,7 4,8 4,9 4,10 5,7 5,8 5,9 5,10 6,0 6,5 6,6 6,7 6,8 6,9 7,10
   seed-4: 36 windows, 0 of them off the die; 5 on the die not checked before, 73 checked so far
     0,0 0,6 0,10 0,11 1,1 1,2 2,4 2,6 2,7 2,8 2,9 3,3 3,4 3,7 3,8 3,9 3,10 3,12 4,5 4,7
     4,8 4,9 4,10 5,1 5,6 5,10 6,1 6,4 6,6 6,7 6,8 6,9 6,10 7,6 7,8 7,9
   seed-5: 36 windows, 0 of them off the die; 2 on the die not checked before, 75 checked so far
     0,5 0,7 0,11 1,1 1,3 1,5 1,6 1,7 1,12 2,10 2,11 3,2 3,4 3,8 3,9 3,10 4,2 4,4 4,6 4,7
     4,8 4,10 4,11 5,4 5,6 5,7 5,8 5,10 5,11 6,0 6,5 6,8 6,9 6,11 7,5 7,9
   seed-6: 36 windows, 0 of them off the die; 2 on the die not checked before, 77 checked so far
     0,5 0,6 0,7 0,9 1,3 1,5 1,6 1,9 1,10 2,5 2,7 2,9 2,11 2,12 3,2 3,3 3,4 3,7 3,9 4,3 4,4
     4,6 4,8 4,9 4,10 4,11 5,7 5,11 6,1 6,2 6,3 6,4 7,1 7,4 7,6 7,9
   seed-7: 36 windows, 0 of them off the die; 2 on the die not checked before, 79 checked so far
     0,7 0,9 1,8 1,10 1,11 2,6 2,7 2,8 2,9 2,10 2,11 2,12 3,3 3,4 3,7 3,8 3,9 4,2 4,3 4,8
     4,9 5,3 5,6 5,8 5,9 5,10 5,11 6,1 6,2 6,4 6,5 6,8 6,11 7,7 7,9 7,10
   seed-8: 36 windows, 0 of them off the die; 3 on the die not checked before, 82 checked so far
     0,5 0,10 1,4 1,5 1,8 1,11 1,12 2,5 2,9 2,10 2,11 3,3 3,4 3,6 3,8 3,10 3,11 4,3 4,7 4,8
     4,9 4,11 4,12 4,13 5,7 5,8 5,9 5,10 5,12 6,2 6,3 6,8 6,10 6,11 7,4 7,10
   DRC WINDOWS: 82 of the 112 windows on the die checked (73.2%), of 112 in 8 columns of 10.00 um and 14 rows of 9.68 um
   rcp_top
   signoff: 195 windows, 24 of them off the die; 171 on the die not checked before, 171 checked so far
     0,17 0,25 0,27 1,3 1,8 1,16 1,17 1,19 1,26 2,4 2,14 2,15 2,17 2,29 3,6 3,11 3,12 3,14
     3,15 3,16 3,17 3,20 3,22 4,9 4,14 4,15 4,16 4,17 5,14 5,15 5,16 5,17 5,26 6,9 6,14
     6,15 6,16 6,17 6,32 7,14 7,15 7,16 7,17 8,0 8,3 8,5 8,9 8,15 8,16 8,17 8,23 9,2 9,13
     9,14 9,15 9,16 9,17 9,18 9,19 9,20 9,23 9,24 9,25 9,27 9,28 9,32 10,0 10,14 10,15
     10,16 10,17 10,18 10,19 10,20 10,21 10,22 10,23 10,24 10,25 10,26 10,31 10,32 11,12
     11,13 11,14 11,15 11,16 11,17 11,18 11,19 11,20 11,21 11,22 11,23 11,24 11,25 11,26
     11,27 11,32 11,33 12,0 12,13 12,14 12,15 12,16 12,17 12,18 12,19 12,20 12,21 12,22
     12,23 12,24 12,25 12,26 12,27 13,5 13,7 13,14 13,15 13,16 13,17 13,18 13,19 13,20
     13,21 13,24 13,25 13,27 13,30 14,12 14,14 14,15 14,16 14,17 15,13 15,14 15,15 15,16
     15,17 16,14 16,16 16,17 17,1 17,13 17,14 17,15 17,16 17,17 18,0 18,4 18,6 18,8 18,13
     18,14 18,15 18,16 18,17 20,3 20,7 20,16 21,14 22,5 22,17 23,4 23,11 24,7 25,7 25,10
     26,6 26,12
   seed-1: 195 windows, 14 of them off the die; 75 on the die not checked before, 246 checked so far
     0,2 0,16 0,17 0,26 0,31 1,14 1,16 1,30 2,5 2,10 2,14 2,15 2,16 2,17 3,14 3,15 3,16
     3,17 3,21 3,33 4,2 4,7 4,14 4,15 4,16 4,17 4,18 4,22 4,24 4,25 4,31 5,14 5,15 5,16
     5,17 6,12 6,13 6,14 6,15 6,16 6,17 6,21 6,22 6,27 7,6 7,7 7,14 7,15 7,16 7,17 7,22
     7,23 7,33 8,2 8,3 8,4 8,5 8,10 8,12 8,15 8,16 8,17 8,18 8,19 8,33 9,4 9,6 9,8 9,9 9,15
     9,16 9,17 9,18 9,19 9,20 9,23 9,24 9,25 9,26 9,27 9,29 9,31 10,15 10,16 10,17 10,18
     10,19 10,20 10,21 10,22 10,23 10,24 10,25 10,26 10,27 10,32 10,35 11,4 11,5 11,14
     11,15 11,16 11,17 11,18 11,19 11,20 11,21 11,22 11,23 11,24 11,25 11,26 11,27 11,28
     11,34 12,1 12,7 12,14 12,15 12,16 12,17 12,18 12,19 12,20 12,21 12,22 12,23 12,24
     12,25 12,26 12,28 12,31 12,32 12,35 13,15 13,16 13,17 13,18 13,19 13,22 13,23 13,30
     14,14 14,15 14,17 15,2 15,13 15,14 15,16 15,17 16,9 16,11 16,14 16,15 16,16 16,17 17,1
     17,14 17,15 17,16 17,17 18,2 18,8 18,9 18,14 18,15 18,16 19,4 19,15 20,1 20,8 21,14
     22,6 23,14 23,16 24,3 24,9 24,12 24,16 25,14 26,0
   seed-2: 195 windows, 21 of them off the die; 47 on the die not checked before, 293 checked so far
     0,10 0,11 0,14 0,17 0,19 0,20 0,34 1,16 1,17 2,15 2,16 2,17 2,34 3,14 3,15 3,16 3,17
     4,14 4,15 4,16 4,17 4,21 4,27 4,29 4,32 4,33 5,1 5,9 5,11 5,14 5,15 5,16 5,17 5,26
     5,31 5,33 6,7 6,14 6,15 6,16 6,17 6,28 7,14 7,15 7,16 7,17 7,30 8,0 8,3 8,4 8,5 8,6
     8,14 8,15 8,16 8,17 8,18 8,22 9,0 9,4 9,11 9,13 9,14 9,15 9,16 9,17 9,18 9,19 9,20
     9,21 9,22 9,24 9,25 9,26 9,27 9,28 9,31 10,1 10,2 10,14 10,15 10,16 10,17 10,18 10,19
     10,20 10,21 10,22 10,23 10,24 10,25 10,26 10,27 10,32 11,1 11,14 11,15 11,16 11,17
     11,18 11,19 11,20 11,21 11,22 11,23 11,24 11,25 11,26 11,27 11,28 11,32 12,14 12,15
     12,16 12,17 12,18 12,19 12,20 12,21 12,22 12,23 12,24 12,25 12,26 12,29 12,33 13,6
     13,10 13,14 13,15 13,16 13,17 13,18 13,19 13,21 13,23 13,24 13,25 14,14 14,15 14,16
     14,17 15,14 15,15 15,16 15,17 16,15 16,17 17,4 17,13 17,14 17,15 17,16 17,17 18,14
     18,15 18,16 18,17 19,14 19,15 19,16 20,1 20,8 20,13 21,13 22,11 22,14 25,1 25,14 25,16
     26,3 26,4 26,5 26,15
   DRC WINDOWS: 293 of the 738 windows on the die checked (39.7%), of 972 in 27 columns of 9.78 um and 36 rows of 9.75 um

Release 1.0
-----------

The seeds ran on the layouts of runs slice-17 and top-18 as built before
the release run. The release run rebuilt them from a clean checkout of
commit 4e08332 with the same final DEFs, byte for byte, and the same GDS
content (KLayout's layout comparison; the files differ only in their
dates), so the counts hold for the release layouts.

.. list-table::
   :header-rows: 1

   * - level
     - windows
     - on the die
     - runs
     - checked
     - markers
   * - ``rcp_slice``
     - 112 (8 x 14)
     - 112
     - release run, seeds 1 to 4
     - 81 (72.3%)
     - 0 in every run
   * - ``rcp_top``
     - 972 (27 x 36)
     - 738, the notch left out
     - release run, seeds 1 and 2
     - 293 (39.7%)
     - 0 in every run

Every run passed its drc check, with no marker outside the rules that
stock blocks break too. A drawn window at the top can lie in the notch,
where it holds only the nearest tap and the vias along the die's edge;
25, 14 and 21 windows of the three runs did, and these count as off the
die. The draw favours dense windows, so each further seed added fewer new
ones: 18, 11, 9 and 7 at the slice, 76 and 47 at the top. The remaining
31 windows of the slice and 445 of the top were not checked. The seed
runs took 6 to 9 minutes at the slice and 38 minutes at the top, beside
other runs.

The windows of each run, as column and row from the southwest corner::

   rcp_slice
   signoff: 36 windows, 0 of them off the die; 36 on the die not checked before, 36 checked so far
     0,7 0,8 0,9 0,10 1,1 1,3 1,4 1,6 1,7 1,8 1,11 2,5 2,10 2,12 3,5 3,7 3,8 3,9 3,10 3,11
     4,3 4,5 4,7 4,8 4,9 4,11 5,4 5,6 5,9 6,1 6,3 6,4 6,7 6,9 6,12 7,10
   seed-1: 36 windows, 0 of them off the die; 18 on the die not checked before, 54 checked so far
     0,5 1,1 1,4 1,6 1,8 1,9 1,11 1,12 2,8 2,10 2,12 3,4 3,7 3,9 3,10 3,11 4,2 4,3 4,5 4,8
     4,9 4,11 5,7 5,8 5,9 5,10 5,12 5,13 6,2 6,5 6,6 6,10 6,11 6,12 7,5 7,11
   seed-2: 36 windows, 0 of them off the die; 11 on the die not checked before, 65 checked so far
     0,8 1,0 1,3 1,5 1,7 2,5 2,6 2,8 2,10 2,11 3,2 3,3 3,7 3,8 3,9 4,3 4,4 4,5 4,6 4,7 4,8
     4,10 4,11 5,6 5,7 5,9 5,10 5,12 6,3 6,5 6,6 6,7 6,8 6,10 6,12 7,9
   seed-3: 36 windows, 0 of them off the die; 9 on the die not checked before, 74 checked so far
     0,6 0,9 0,10 0,12 1,2 1,3 1,4 1,7 1,9 1,10 1,12 2,4 2,7 2,8 2,10 2,12 3,8 3,9 3,10
     3,12 3,13 4,2 4,8 4,9 4,10 5,7 5,8 5,9 5,10 6,0 6,5 6,6 6,7 6,8 6,9 7,10
   seed-4: 36 windows, 0 of them off the die; 7 on the die not checked before, 81 checked so far
     0,0 0,6 0,10 0,11 1,1 1,2 2,4 2,6 2,7 2,8 2,9 3,1 3,3 3,4 3,7 3,8 3,9 3,10 3,12 4,5
     4,8 4,10 5,1 5,6 5,10 5,13 6,1 6,4 6,6 6,7 6,8 6,9 6,10 7,6 7,8 7,9
   DRC WINDOWS: 81 of the 112 windows on the die checked (72.3%), of 112 in 8 columns of 10.00 um and 14 rows of 9.68 um
   rcp_top
   signoff: 195 windows, 25 of them off the die; 170 on the die not checked before, 170 checked so far
     0,25 0,27 1,3 1,8 1,14 1,15 1,16 1,19 1,26 2,4 2,14 2,15 2,16 2,17 2,29 3,6 3,11 3,12
     3,14 3,15 3,16 3,17 3,20 3,22 4,9 4,14 4,15 4,16 4,17 5,14 5,15 5,16 5,17 5,26 6,9
     6,14 6,15 6,16 6,17 6,32 7,14 7,15 7,16 7,17 8,0 8,3 8,5 8,15 8,16 8,17 8,18 8,23 9,2
     9,13 9,14 9,15 9,16 9,17 9,18 9,19 9,20 9,23 9,24 9,25 9,27 9,28 9,32 10,0 10,14
     10,15 10,16 10,17 10,18 10,19 10,20 10,21 10,22 10,23 10,24 10,25 10,26 10,32 11,12
     11,13 11,15 11,16 11,17 11,18 11,19 11,20 11,21 11,22 11,23 11,24 11,25 11,26 11,32
     11,33 12,0 12,13 12,14 12,16 12,17 12,18 12,19 12,20 12,21 12,22 12,23 12,24 12,25
     12,26 12,27 12,29 13,5 13,7 13,14 13,15 13,16 13,17 13,18 13,19 13,20 13,21 13,24
     13,25 13,27 13,30 14,12 14,14 14,15 14,16 14,17 15,12 15,13 15,14 15,15 15,16 15,17
     16,14 16,16 16,17 17,1 17,13 17,15 17,16 17,17 18,0 18,4 18,6 18,8 18,13 18,14 18,15
     18,16 18,17 19,16 20,3 20,7 20,16 21,14 22,5 22,17 23,4 23,11 24,7 25,7 25,10 26,6
     26,12
   seed-1: 195 windows, 14 of them off the die; 76 on the die not checked before, 246 checked so far
     0,2 0,4 0,16 0,26 0,31 1,14 1,15 1,16 1,30 2,5 2,10 2,14 2,15 2,16 2,17 3,14 3,15
     3,16 3,17 3,21 3,33 4,2 4,7 4,14 4,15 4,16 4,17 4,18 4,22 4,24 4,25 4,31 5,14 5,15
     5,16 5,17 6,12 6,13 6,14 6,15 6,16 6,17 6,21 6,22 6,27 7,6 7,7 7,14 7,15 7,16 7,17
     7,22 7,23 7,33 8,4 8,5 8,10 8,12 8,15 8,16 8,17 8,18 8,19 8,33 9,4 9,6 9,8 9,9 9,15
     9,16 9,17 9,18 9,19 9,20 9,23 9,24 9,25 9,26 9,27 9,29 9,31 10,15 10,16 10,17 10,18
     10,19 10,20 10,21 10,22 10,23 10,24 10,25 10,26 10,27 10,32 10,35 11,4 11,5 11,14
     11,15 11,16 11,17 11,18 11,19 11,20 11,21 11,22 11,23 11,24 11,25 11,26 11,27 11,28
     11,34 12,1 12,7 12,14 12,16 12,17 12,18 12,19 12,20 12,21 12,22 12,23 12,24 12,25
     12,26 12,28 12,31 12,32 12,35 13,15 13,16 13,17 13,18 13,19 13,22 13,23 13,30 14,14
     14,15 14,17 15,2 15,13 15,14 15,16 15,17 16,5 16,9 16,11 16,14 16,15 16,16 16,17 17,1
     17,14 17,15 17,16 17,17 18,2 18,8 18,9 18,14 18,15 18,16 19,4 19,15 19,16 20,1 20,8
     21,14 22,6 23,14 23,16 24,3 24,9 24,12 24,16 25,14 26,0
   seed-2: 195 windows, 21 of them off the die; 47 on the die not checked before, 293 checked so far
     0,10 0,11 0,14 0,19 0,20 0,34 1,14 1,15 1,16 1,17 2,14 2,15 2,16 2,17 2,34 3,14 3,15
     3,16 3,17 4,14 4,15 4,16 4,17 4,21 4,27 4,29 4,32 4,33 5,1 5,9 5,11 5,14 5,15 5,16
     5,17 5,26 5,31 5,33 6,7 6,14 6,15 6,16 6,17 6,28 7,14 7,15 7,16 7,17 7,30 8,0 8,4 8,5
     8,15 8,16 8,17 8,18 8,22 9,4 9,11 9,13 9,14 9,15 9,16 9,17 9,18 9,19 9,20 9,21 9,22
     9,24 9,25 9,26 9,27 9,28 9,31 10,1 10,2 10,14 10,15 10,16 10,17 10,18 10,19 10,20
     10,21 10,22 10,23 10,24 10,25 10,26 10,27 10,32 11,1 11,14 11,15 11,16 11,17 11,18
     11,19 11,20 11,21 11,22 11,23 11,24 11,25 11,26 11,28 11,32 12,14 12,15 12,16 12,17
     12,18 12,19 12,20 12,21 12,22 12,23 12,24 12,25 12,26 12,29 12,33 13,6 13,10 13,14
     13,15 13,16 13,17 13,18 13,19 13,21 13,23 13,24 13,25 13,32 13,34 14,14 14,15 14,16
     14,17 15,15 15,16 15,17 16,15 16,17 17,4 17,12 17,13 17,14 17,15 17,16 17,17 18,14
     18,15 18,16 18,17 19,14 19,15 19,16 20,1 20,8 20,13 21,13 21,14 22,11 22,14 25,1
     25,14 25,16 26,3 26,4 26,5 26,15
   DRC WINDOWS: 293 of the 738 windows on the die checked (39.7%), of 972 in 27 columns of 9.78 um and 36 rows of 9.75 um

Release 1.2
-----------

The ECO of release 1.2 changed 4 of the top's windows: the new cells and
every new wire and via lie in columns 15, 17 and 18 of row 14 and column
17 of row 15 (``make eco-changes``, 86 boxes). The drc check of release
1.2's sign-off run drew all 4 among its 195 windows, and found them
clean. ``make drc-coverage`` on that run, with no further seed, read:

.. code-block:: text

   signoff: 195 windows, 24 of them off the die; 171 on the die not checked before, 171 checked so far
   DRC WINDOWS: 171 of the 738 windows on the die checked (23.2%), of 972 in 27 columns of 9.78 um and 36 rows of 9.75 um
   changed: 4 windows hold a new cell or a rerouted wire: 15,14 17,14 17,15 18,14
   DRC WINDOWS: every one of the 4 changed windows checked

The rest of the top is release 1.1's layout, whose windows were checked
as above.


Release 1.3
-----------

Release 1.3 has new layouts at both levels (runs slice-20 and top-21).
``make drc-seeds`` ran seeds 1 and 2 at each level on the layouts of the
development build, whose final DEFs are byte for byte those of the
release run, and ``make drc-coverage`` counted them together with the
release run's own sample. Every run passed its drc check, with no
marker outside the classes that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - level
     - windows
     - on the die
     - runs
     - checked
   * - ``rcp_slice``
     - 112 (8 x 14)
     - 112
     - release run, seeds 1 and 2
     - 62 (55.4%)
   * - ``rcp_top``
     - 972 (27 x 36)
     - 738, the notch left out
     - release run, seeds 1 and 2
     - 290 (39.3%)

The remaining 50 windows of the slice and 448 of the top were not
checked. The seed runs took 6 to 8 minutes at the slice and 33 to 38 at the
top, beside the release run.

Release 1.5
-----------

The ECO of release 1.5 changed 4 of the top's windows: its new wires and
vias and the pieces of wire it removed lie in column 17 of row 15, column
18 of rows 14 and 15 and column 19 of row 14 (``make eco15-changes``, 288
boxes; the spare group ``spare_6_4`` straddles columns 18 and 19). The
drc check of the sign-off run of top-21-eco15-5 drew 172 windows on the
die, among them the first three but not 19,14, so ``make drc-changed``
failed in the first release run (commit 2c487c7). The drc check alone at
seeds 1 and 2 on the same layout drew all four and passed:

.. code-block:: text

   signoff: 195 windows, 23 of them off the die; 172 on the die not checked before, 172 checked so far
   seed-1: 195 windows, 14 of them off the die; 71 on the die not checked before, 243 checked so far
   seed-2: 195 windows, 20 of them off the die; 47 on the die not checked before, 290 checked so far
   DRC WINDOWS: 290 of the 738 windows on the die checked (39.3%), of 972 in 27 columns of 9.78 um and 36 rows of 9.75 um
   changed: 4 windows hold a new cell or a rerouted wire: 17,15 18,14 18,15 19,14
   DRC WINDOWS: every one of the 4 changed windows checked

Every marker of the three runs lay in the classes that stock blocks break
too. The release run now runs seed 1 itself (step ``drc-seeds-changed``)
and counts it in ``drc-changed``. The other windows of the top outside
these samples are release 1.4's layout, unchanged in every layer, and
the slice is release 1.3's as counted above.
