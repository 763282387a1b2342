Compact derivative: choice of depth
===================================

Runs t6 and t7 took the released RTL (commit d0a6d83) at write-cache depths
6 and 7 through synthesis, placement, the clock tree with its repair, and
global routing with its repair, each in its own outline at 53% starting
utilization. Both then went on to the final stage, so that their last cell
count could be read as well. The flow, settings and thread count were those
of release 1.1; only ``CACHE_DEPTH`` and the die height differed. Release
1.1 (layout r16, depth 8) is given for comparison.

Outlines
--------

The SRAM row sets the width at 304.56 um, as in release 1.1, so each trial
kept that width and took the height from its synthesized cells. The SRAM row
stands flush with the core top, and its pins must land on the M4 tracks,
so the core height moves in steps of 2.16 um (8 rows). Each trial took the
step whose starting utilization lies nearest 53%.

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesized cells
     - Cell area
     - Core
     - Die
     - Die area
     - Starting utilization
   * - 6 (t6)
     - 38,551
     - 5,976.9 um2
     - 300.24 x 142.56 um
     - 304.56 x 146.88 um
     - 44,733.8 um2
     - 53.34%
   * - 7 (t7)
     - 41,333
     - 6,331.7 um2
     - 300.24 x 144.72 um
     - 304.56 x 149.04 um
     - 45,391.6 um2
     - 53.36%
   * - 8 (r16)
     - 42,625
     - 6,718.2 um2
     - 300.24 x 149.04 um
     - 304.56 x 153.36 um
     - 46,707.3 um2
     - 52.70%

Cell counts
-----------

Counts exclude taps, fill and the twelve SRAMs.

.. list-table::
   :header-rows: 1

   * - Depth
     - After placement
     - After the clock tree and its repair
     - After global routing and its repair
     - Final
   * - 6 (t6)
     - 45,030
     - 46,116
     - 46,857
     - 46,863
   * - 7 (t7)
     - 47,716
     - 48,185
     - 49,397
     - 49,410
   * - 8 (r16)
     - 49,793
     - 49,895
     - 50,672
     - 50,672

Global routing and timing
-------------------------

Overflow counts the gcell edges over the router's reserve at the first
global route. No edge in either trial lacked free tracks, and both final
detailed routes ended with no violation. Slacks are from the global routes'
parasitic estimate after the repair (``flow/corner_slack.tcl`` on
``7_global_route.odb``), in ps.

.. list-table::
   :header-rows: 1

   * - Depth
     - Overflow
     - Tightest gcell
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - 6 (t6)
     - 8
     - (196.1, 37.6) um, 110%
     - +54.6
     - +40.6
     - +299.4
     - +15.0
   * - 7 (t7)
     - 2
     - (157.3, 12.5) um, 112%
     - +37.6
     - +33.8
     - +307.3
     - +15.1
   * - 8 (r16)
     - 7
     - (160.7, 17.1) um, 112%
     - n/a
     - n/a
     - n/a
     - n/a

Both trials meet timing at global route with the margins that release 1.1
had there.

Choice
------

Depth 6 is chosen. Its count after the last repair is 46,857 (46,863
final), 1,137 to 1,143 under 48,000, while depth 7 ends at 49,397 (49,410
final), 1,397 to 1,410 over. The specification's estimate and release 1.1's
50,672 both count the final placed cells, which the repair at global route
sets, since routing and the ECO add only a few cells.

After the clock tree's repair alone the order is the other way round
(46,116 against 48,185), because the hold repair at global route added 741
cells at depth 6 and 1,212 at depth 7. The margin between the two depths at
the final count is about 270 cells, which is within the spread that a hold
repair can move, so the choice holds for this flow and these settings.

Depth 6 saves 1,973.5 um2 of die over release 1.1 (4.2%), and depth 7
1,315.7 um2. Its costs are given in the specification: the update rule's
margin falls to one cycle (R = 20 against 4D - 3 = 21), and bursts on an
update port shrink to six updates.
