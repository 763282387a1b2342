Further DRC draws on r18, f5 and c3
===================================

Sign-off's DRC deck checks a draw of the die's windows of about 10 um: 100
of r18's and f5's 496, 93 of c3's 465. Releases 1.2.1, 3.0.1 and 2.0.1
were signed off on the default draw alone (runs S30, S31 and S34). These
runs check further windows of the same layouts, rebuilt with the recorded
DEFs, r18 at commit 67d468c (3e324e43) and f5 and c3 at fadf199 (13186609
and 92c97306).

Choice of draws
---------------

A draw is chosen by ``--seed``. Each seed was first run until its window
clips were written and then stopped, and the windows that it held were
read from the clips. ``scripts/drc_coverage.py --choose`` then picked, one
after another, the seeds that added the most windows to those already
drawn. The seeds that ran in full, each with its own ``--out`` and two
jobs:

.. code-block:: text

   signoff run signoff/CONFIG.toml --only drc [--seed N] -j 2 --out DIR

The draws are far from uniform. They favour windows that hold standard
cells, so the band of logic along the south edge (rows 0 to 6) comes up
in almost every draw, and the windows over the SRAM row (rows 7 to 15)
in one draw of ten or so. Of r18's 496 windows, 30 draws (the default and
seeds 2 to 30) held 345 together, and 151 were in none of them.

Results
-------

Every draw passed, with 3 of 3 items and no marker beyond a stock block's.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draws run in full
     - Run time of each
     - Windows checked
   * - r18
     - default, seeds 2, 5, 3, 26, 19 and 15
     - 1,549 to 1,688 s
     - 253 of 496: 195 of the 217 in rows 0 to 6, 58 of the 279 over the
       SRAM row
   * - f5
     - default, seeds 5 and 11
     - 1,714 to 1,794 s
     - 198 of 496: 172 of the 217 in rows 0 to 6, 26 of the 279 over the
       SRAM row
   * - c3
     - default, seeds 5 and 11
     - 1,612 to 1,700 s
     - 176 of 465: 151 of the 217 in rows 0 to 6, 25 of the 248 above

``make drc-coverage DRC_DRAWS="LABEL=FOLDER ..."`` writes the list of every
window with the draws that checked it (``runs/drc_windows.txt`` for r18)
and fails while any window is unchecked, as it does on all three layouts
(``runs/fast/drc_windows.txt`` and ``runs/compact/drc_windows.txt`` for
f5 and c3). For f5 and c3 the draws were chosen from the default and seeds
2 to 15, and three were run, against seven on r18. The map from
that run, north row first, gives the number of passed draws that checked
each window:

.. code-block:: text

   drc_coverage: row 15 ..........1...........1.1......
   drc_coverage: row 14 .1...1..1.....1....1...........
   drc_coverage: row 13 ..11........1..1..1...11.......
   drc_coverage: row 12 ...1.1........1..11...11....2..
   drc_coverage: row 11 ....1.....1.1......1..21.......
   drc_coverage: row 10 1.....1.1....1.2.......1...2...
   drc_coverage: row  9 ..1..........1.1..1.1....1.1...
   drc_coverage: row  8 ..12.11....11.........11.....1.
   drc_coverage: row  7 ............1.1..11.1......2...
   drc_coverage: row  6 .145335.2233421.2614336313244..
   drc_coverage: row  5 .13536523452551252624544264643.
   drc_coverage: row  4 .44333613534574524134544243531.
   drc_coverage: row  3 .2333471423344.343456444252421.
   drc_coverage: row  2 ..344421235331355325226444531..
   drc_coverage: row  1 .1223733236535554455664321431..
   drc_coverage: row  0 ..1411111341134321122231232121.
   drc_coverage: 253 of 496 windows checked by a passed draw, 243 not checked

The script takes a clip's window from the centre of its vias, since rails,
straps and whole cells reach past the clip's halo, and stops if that
centre lies more than a quarter of a window from the cell's centre. Every
clip of these draws fell within that bound.

What was not checked
--------------------

- 243 of r18's windows, 22 of them in the logic band (mostly the west and
  east columns) and 221 over the SRAM row, where the draws rarely go.
  Covering those windows by seeds would take many more draws.
- 298 of f5's windows (45 in rows 0 to 6) and 289 of c3's (66 in rows 0
  to 6).
- e3 and r17 had no further draws here. e3's draws are those of the
  ECO's record, chosen for its changed windows.
