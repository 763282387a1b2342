Runs r12 to r14: hold repair by endpoint class
==============================================

Hold repair added 2,266 cells to layout r11 (4.4% of its 51,680) for a worst
hold slack of +14.3 ps at the end of the flow, and every one of them toggles
under the virus. The repair was broken down on r11's database, at the point
just before ``repair_timing -hold`` in the clock-tree stage (rerun in a
folder of its own, 1,327 cells against r11's 1,326) and at global route (13
and 927 cells). Each new cell was charged to the endpoints in its fanout.
Arrivals are the medians over the endpoints under the 15 ps margin, at FF, in
ps.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Cells (tree, route, padding)
     - Endpoints under 15 ps
     - Launch clock (early)
     - Capture clock (late)
     - Pessimism removed
     - Slack, median and worst
   * - SRAM inputs
     - 0, 0, 24
     - 0
     - 173.7
     - 216.1
     - 8.2
     - closest +28.2
   * - Port registers
     - 298, 0, 102
     - 302
     - 182.7 + 4.7 drive
     - 209.5
     - 0
     - -16.1, -20.5
   * - Crossings and reset synchronizers
     - 0
     - 0
     - 183.1
     - 207.9
     - 20.9
     - closest +27.6
   * - Scan links
     - 789, 107, 503
     - 776
     - 177.2
     - 206.0
     - 12.5
     - +10.3, -10.4
   * - Register to register in ``clk``
     - 239, 2, 203
     - 300
     - 176.4
     - 211.3
     - 12.3
     - +10.1, +2.7

Padding counts cells that the router's global-route repair put on endpoints
that already met the margin (831 of its 927). Only 309 endpoints missed hold
itself at FF: 291 input-port registers and 18 scan links. The rest fell
under the margin because the 5% derates and the 8 ps uncertainty put about
20 ps between a register's early and late clock arrival at FF, of which the
pessimism removal gives back only about 12 ps where branches part one or two
levels below the root.

The cause of most cells was the scan stitch. Chains were ordered by location
alone, so 6,497 of the 10,707 flop-to-flop scan links jumped from one clock
gate's subtree to another, and such a link sees the skew and derates of both
branches. 754 of the 771 scan endpoints under the margin were such links, and
none linked flops under one leaf buffer.

Neither change that was asked about removes most of the cells:

* The SRAM clock tap can remove at most the 24 cells on SRAM inputs (1%). At
  FF the SRAM clock pins (181 to 193 ps) already sit inside the registers'
  spread (173 to 187 ps).
* The hold side of the port budgets can remove at most the 400 cells on port
  registers (18%), and only if the top promises 40 ps or more of input hold
  time, which the integration notes would have to demand. The budgets stay
  as the specification gives them.

Fix
---

Each scan strip is now stitched clock gate by clock gate, with a serpentine
inside each gate's flops and the gates from south to north
(``flow/stitch.tcl``). The new order moves placement and the tree, and with
the SRAM clock joined three levels above the leaf the SRAM repeaters all
landed on the net below the root, which gave 96 ps of skew against the
80 ps limit in a trial. The SRAM clock now joins two levels above the leaf
(``sram_clock_tap_level`` 2).

Runs r12 and r13 both lay out the RTL of commit d23a615 in the fixed outline,
r12 with the stitch by location and r13 with the stitch by clock gate:

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - Hold cells at the end of the flow
     - 3,137
     - 1,479
   * - Cells at the end of the flow
     - 51,908
     - 50,494
   * - Standard-cell area
     - 8,252.4 um2
     - 8,168.4 um2
   * - Worst setup and hold, flow's estimate after the ECO stage
     - +81.2 ps, +11.9 ps
     - +88.4 ps, +15.0 ps
   * - Sign-off slack, setup and hold (timing and clocks checks alone)
     - +91.6 ps, +11.5 ps
     - +94.3 ps, +11.5 ps
   * - Clock skew over every register and SRAM clock pin, own check on
       sign-off's parasitics (SS, TT, FF)
     - 40.0, 29.6, 27.4 ps
     - 57.4, 49.8, 47.5 ps
   * - Router violations
     - 0
     - 0

Sign-off's timing and clocks checks passed on both layouts (``signoff run
--only parasitics,slack,clocks,electrical``, 45 and 41 minutes). The worst
hold slack, +11.5 ps at FF, sits on the same kind of path in both and did not
move. The skew rose from 40.0 ps on r12 to 57.4 ps on r13, within the
80 ps target: with the stitch by clock gate the SRAM clock pins come 10 to
12 ps after the latest register at SS. The router's padding at global route
would need an option of its own to stop, and was left as it is.

Layout r14 takes the same flow to the RTL of commit f53fdb1, whose lone-read
steering changed, and ended with 1,013 hold cells, 50,464 cells in all, a
flow estimate of +65.0 ps setup and +12.9 ps hold, and no router violation.
It is the release layout.
