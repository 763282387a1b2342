Integration notes: compact derivative
=====================================

The compact derivative is Haiphong-MPT at write-cache depth 6 in a smaller
outline. Release 2.0.1 builds it as layout c3, with the reset and BIST
repair of release 1.2.1. Its ports, registers, clocks, modes, budgets and
test access are those of release 1.x, so the integration notes of release
1.x hold for it except where this guide gives other figures. What the ports
and registers do is in the interface document. CONFIG reads 0x0000_0066
(latency 6, depth 6). Every figure names the run or the make target that
made it, and the record "Layout runs" lists the runs.

Release 2.0.1 is signed off by its release run S34 at commit fe1bb16. Run
S32 judged the same layout c3 at commit 6b0e126 and gave the same figures,
but failed record on the setup slack alone, which was renewed before S34.
The figures below that name S32 are therefore S34's too.

You build the derivative's views with ``make CONFIG=haiphong_mpt_compact
views`` into ``build/compact/views``, with the same file names as release
1.x. ``make CONFIG=haiphong_mpt_compact check-views`` checks them against
the layout in ``build/compact/flow``.

Placing a copy
--------------

The block is 304.56 x 146.88 um (44,733.8 um2). Its core is 2.16 um inside
the boundary on every side, and the SRAM row runs along the north edge, from
y = 60.72 um to 144.72 um.

* Only the height differs from release 1.x. The south edge keeps all 698
  lookup and update pins, on M5 and M3, in the pipelines' order and at the
  same x positions, about 0.43 um apart. The register port keeps its 85 pins
  on the west edge, and the clock, reset and test pins stay on the east
  edge, both between y = 6 um and 58 um, as in release 1.x.
* Place each copy so that its lower-left corner lies 25 um from a VDD bump
  of the chip's array in both directions. The block's straps are drawn for
  bumps at (25 + 50i, 25 + 50j) um from that corner, VDD where i + j is
  even, for i from 0 to 5 and j from 0 to 2. These are the same 18 bumps as
  under a copy of release 1.x, so either configuration fits the same bump
  sites.
* The keep-out, the obstructions of the abstract (M1 to M7 over the whole
  block) and the rule for mirrored copies are those of release 1.x.

Area
~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Die
     - One copy
     - Eight copies
   * - Release 1.x, depth 8
     - 304.56 x 153.36 um
     - 46,707.3 um2
     - 373,658.6 um2
   * - Compact derivative, depth 6
     - 304.56 x 146.88 um
     - 44,733.8 um2
     - 357,870.2 um2
   * - Saved
     - 6.48 um of height
     - 1,973.5 um2 (4.2%)
     - 15,788.4 um2

Update bursts
-------------

The update rule keeps its form with the smaller depth. An update port may
carry at most 6 updates in any n < 20 consecutive cycles and at most
6 + floor((n - 20)/4) in any n >= 20 cycles. A burst is therefore at most
6 updates, against 8 in release 1.x, and one update every four cycles is
sustained as before. Within the rule, ``upN_ready`` keeps the promise of the
interface document, section "Update traffic rule".

Plan the pipelines' update queues for the shorter burst. One update every
four cycles keeps to the rule only while R = 20 is at most 4 x 6 - 3 = 21,
so at depth 6 the rule holds with one cycle to spare, against nine at
depth 8. The bench drives every port at the edge of the rule and measures a
lowest slack of 5 cycles at depth 6, as at depth 8. The lookup rules,
latency (6 cycles) and rates are unchanged.

Clocks and timing
-----------------

The budgets at the ports are those of release 1.x. ``make
CONFIG=haiphong_mpt_compact insertion`` gives the clock insertion delays of
the final database, one corner at a time, with an ideal edge at the clock
ports and no derates (layout c3, commit 6b0e126):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, mean over the registers
     - 272.5 ps
     - 203.6 ps
     - 164.1 ps
   * - ``clk``, earliest register to latest SRAM pin
     - 254.2 to 319.0 ps
     - 190.0 to 241.1 ps
     - 151.6 to 196.6 ps
   * - ``reg_clk``, mean over the registers
     - 54.4 ps
     - 41.2 ps
     - 33.7 ps

The latest SRAM clock pin comes 15.7 to 16.7 ps after the latest register,
an estimate on the SRAM's typical view.

The timing views are written and checked as in release 1.x, each corner in
a session of its own. On layout c3 no port gains more than 0.4 ps in a view
over the flat timing at any corner, and the outputs stay 3.7 to 15.2 ps
pessimistic, the most at the ready outputs and lookup responses at SS
(``make CONFIG=haiphong_mpt_compact views`` and ``check-views`` at commit
6b0e126).

Power
-----

The block is fed only from the bump array over it, as in release 1.x.
``make CONFIG=haiphong_mpt_compact virus`` writes the power virus at depth
6 into ``build/compact/views``, with the same window and file names as
release 1.x. The lookup ports carry the same bursts. Each update port takes
every update that the rule allows at depth 6, 1,025 in the 4,096 cycles
(1,027 at depth 8), and memories 1 and 3 rebuild a read in 515 cycles each
(517 at depth 8). Sign-off's power over the window, at TT from the final
netlist with its parasitics (run S32 on layout c3, an estimate on the SRAM's
typical view, with each SRAM taken to at least 3 mW):

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - SRAMs
     - 36.88 mW
   * - Registers
     - 6.78 mW
   * - Combinational cells
     - 8.55 mW
   * - Clock tree
     - 2.41 mW
   * - Total
     - 54.61 mW

The 18 bumps over the block carry 78.0 mA on each rail at the virus power.
The most loaded VDD bump, at (275, 75) um, carries 11.2 mA, and the most
loaded VSS bump, at (125, 75) um, 10.3 mA, against a mean of 8.8 mA on VDD
and 8.7 mA on VSS.

The block's own static drop is 4.50 mV on VDD and 5.53 mV on VSS at the
virus power, and 5.63 mV and 6.91 mV at 1.25 times (0.89% and 1.10% of the
slow corner's 0.63 V), against the specification's 3% at 1.25 times, which
is 18.9 mV (sign-off run S32 on layout c3; at TT's 0.70 V the same drops
are 0.80% and 0.99%). Both worst nodes lie in the south band, 4 to 7 um
above the south edge: VDD's at (165.6, 4.1) um under a clock leaf buffer,
45.7 um from the nearest VDD bump, and VSS's at (132.2, 7.0) um, 46.4 um
from the nearest VSS bump. The drop on VSS is close to that of release
1.2.1 (1.09%, run S30). ``make CONFIG=haiphong_mpt_compact ir-figures``
gives these figures from S32's solve. The maps at 1.25 times in
``runs/compact/ir_map_VDD.png`` and ``runs/compact/ir_map_VSS.png`` are
still those of layout c2, not of c3.

Decoupling
~~~~~~~~~~

As in release 1.x, every row gap that the placement left free holds a decap
cell. A decap sits between VDD and VSS, so its capacitance serves both rails
alike. ``make CONFIG=haiphong_mpt_compact decap-figures`` gives these figures
for layout c3 (commit 6b0e126):

.. list-table::
   :header-rows: 1

   * - Corner
     - Decaps
     - Capacitance between VDD and VSS
     - South third
     - Middle third
     - North third
     - Decap leakage
   * - SS
     - 71,527
     - 238.9 pF
     - 102.8 pF
     - 75.1 pF
     - 61.0 pF
     - 1.01 uW
   * - TT
     - 71,527
     - 275.3 pF
     - 118.3 pF
     - 86.6 pF
     - 70.3 pF
     - 0.84 uW
   * - FF
     - 71,527
     - 327.4 pF
     - 140.7 pF
     - 103.0 pF
     - 83.7 pF
     - 1.00 uW

The derivative holds 4,801 fewer decaps than release 1.2.1's layout r18
(14.9 pF less at TT), most of it in the rows that the smaller die lost. The
same limits apply: the figures leave out the cells' own devices, the wells,
the grid and the SRAMs, and the decaps' leakage is not in sign-off's power.

Test
----

Scan uses 16 chains from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 14
on ``clk`` with 630 or 631 flops each, and chain 15 on ``reg_clk`` with 81
(layout c3, ``own-scan`` after run S32). Chains 3, 7, 11, 14 and 15
invert. Shift 631 cycles to load or unload every chain. Memory BIST, the
resets and the register port behave as in release 1.x.

Release 2.1.1
-------------

Release 2.1.1 is the derivative after a functional ECO on layout c3: a read
of the write cache at an index past its last entry now gives zero
(specification, section "Functional ECO of the compact derivative"). The
ECO's layout is e3. You build its views with ``make
CONFIG=haiphong_mpt_compact_eco views`` into ``build/compact_eco/views``,
with the same file names, and ``make CONFIG=haiphong_mpt_compact_eco
check-views`` checks them against the ECO's layout in
``build/compact_eco/layout``. Release 2.1.1 is signed off by its release
run S35, at commit fe1bb16.

Nothing changes at the ports. The index proof shows that no reachable state
uses a read past the last entry, so every port sees the same sequence as in
release 2.0.1, and the ECO keeps the ports, pins, pin order, outline, clock
tree and placement of c3. Sign-off's frozen check, run alone on e3, found no
change to any of them and counted 178 cells added, 95 removed, none resized
or moved, and 590 nets rerouted (record "Reset and BIST repair", section
"Release 2.1's ECO on c3"). CONFIG still reads 0x0000_0066.

The views of e3 have not been built and compared with those of c3. On
release 2.1's layout e2 they differed from release 2.0's on c2 as follows
(``eco/compare_views.py`` on both views folders, record run E2), and these
figures are e2's, not measured on e3:

* The abstract (LEF) was the same file, byte for byte.
* In the Liberty views 5 of 1,780 port timing tables changed, each by at
  most 0.04 ps, all in the clock port's tree path. The minimum period of
  ``clk`` was 945.9 ps at SS (915.3 ps on c2) and 664.9 ps at TT
  (650.3 ps), from the ECO's own worst path inside the block. FF and
  ``reg_clk`` were unchanged.
* The SDC views placed the budgets' clock edge at another register of the
  same memory group (``u_l1_2.g_entry[1].data_q[39]`` for
  ``u_l1_2.g_entry[2].data_q[122]``), the register nearest the mean clock
  arrival, which moved by less than a picosecond.
* ``check-views`` passed: no port was more than +0.4 ps kinder in the view
  than in the flat timing, and the outputs were up to 25.8 ps harsher.

The die, bumps, grid, SRAM row, pins and test access are as in release
2.0.1. The new cells took the place of decaps and fill, which leaves 71,514
decaps and 274.9 pF between VDD and VSS at TT (238.6 pF at SS, 327.0 pF at
FF), 13 decaps and 0.3 pF less than c3 (``make
CONFIG=haiphong_mpt_compact_eco decap-figures`` on layout e3).

Power at the virus is 54.64 mW on e3 (run S35), and the static IR drop at
1.25 times that power is 6.92 mV, 1.10% of 0.63 V, on VSS and 5.63 mV,
0.89%, on VDD (``own-ir`` after S35). Both are estimates, as for c3.
