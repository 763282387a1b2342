Integration notes
=================

Haiphong-MPT is one flat hard block with twelve SRAMs inside, and the die
carries eight copies. This guide tells you how to place, connect, time, power
and test a copy of release 1.2.1, which is built as layout r18. What the
ports and registers do is in the interface document. Every figure names the
run or the make target that made it, and the record "Layout runs" lists the
runs. Release 1.2.1's release run is S30, at commit 6b0e126.

Placing a copy
--------------

The block is 304.56 x 153.36 um. Its core is 2.16 um inside the boundary on
every side, and the SRAM row runs along the north edge.

* Abut the three ingress pipelines on the south edge. All 698 lookup and
  update pins sit there, on M5 and M3, in the pipelines' order from west to
  east, about 0.43 um apart, so the pipelines' pins can meet them without a
  channel.
* The register port is on the west edge (85 pins, M4). The core clock, core
  reset and test pins are on the east edge.
* The block needs no keep-out of its own, since none of its cells lies
  within 2.16 um of the boundary. Place no top-level cell over it.
* Nothing of the top routes over the block. The abstract obstructs M1 to M7
  over the whole block, and M8 and M9 carry the block's power straps, which
  the bumps land on. Route the top's signals around the block or on M1 to
  M7 outside it.
* Place each copy so that its lower-left corner lies 25 um from a bump of
  the chip's array in both directions, with a VDD bump there. The block's
  straps are drawn for bumps at (25 + 50i, 25 + 50j) um from that corner,
  VDD where i + j is even.
* A mirrored copy keeps its pin order reversed on the south edge. Use
  unmirrored copies where the pipelines' order must hold west to east.

Views
-----

``make views`` builds the hand-off views of the final layout into
``build/views``, and ``make virus`` adds the power virus stimulus. None of
them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``haiphong_mpt.gds``
   * - Abstract
     - ``haiphong_mpt.lef``
   * - Timing, one file for each corner
     - ``haiphong_mpt_SS.lib``, ``haiphong_mpt_TT.lib``, ``haiphong_mpt_FF.lib``
   * - Netlist
     - ``haiphong_mpt.v``
   * - Parasitics
     - ``haiphong_mpt.spef``
   * - Constraints, by mode
     - ``haiphong_mpt_func.sdc``, ``haiphong_mpt_bist.sdc``,
       ``haiphong_mpt_shift.sdc``
   * - Power virus at the ports
     - ``haiphong_mpt_virus.vcd``, ``haiphong_mpt_virus.saif``,
       ``haiphong_mpt_virus.window``
   * - Spare cells and their tie cells, from release 1.2: instance, cell,
       cluster, place in um (the DEF's placement point) and orientation
     - ``haiphong_mpt.spares.csv``

Each timing view is written in a session with only its own corner loaded,
from constraints without the port driving cells, so that the fast view
carries fast clock-to-output delays and no driver is counted into an arc.

The views place the block's clock edge at the budgets' reference register,
the register nearest the mean clock arrival, from which sign-off counts the
port budgets. Both the earliest and the latest clock-tree path of each clock
pin give that register's arrival, midway between early and late, so a top
balanced to the view clocks the block's registers where the budgets assume.
Each clocked arc then carries, on its pessimistic side, the reference
register's own derate spread (half of it each side) and the spread that the
clock port's driver adds. Sign-off's flat timing counts both, and a top
with ideal clocks does not. ``build/views/haiphong_mpt_CORNER.frame`` gives
each corner's reference register, its arrivals and the margin that was
added.

``make check-views`` checks the views as you would, against the layout in
``build/flow``, and fails when a view, a section of one or a tool is missing:

* The abstract must have the die's size and every pin where the layout has
  it: the 698 lookup and update pins on the south edge in the floorplan's
  order, the register port on the west edge, and M1 to M7 obstructed over
  the whole block. The abstract obstructs M8 and M9 too and gives VDD and
  VSS only as strap ends at the boundary, so take the bump landing from the
  DEF or the GDS.
* The netlist must link with the kit's cells and the SRAM's LEF and
  Liberty, with no missing module or cell.
* Each corner's timing view is timed in a small wrapper with ideal clocks
  and sign-off's budgets, drivers and loads, and every port must meet its
  budget. The flat layout is timed at the same corner as sign-off times it,
  with the port drivers and the reference register chosen on the extracted
  tree. No port may have more slack in the view than in the flat timing,
  in setup or in hold, by more than 5 ps.

The table gives the largest gain of the view over the flat timing in each
group of ports, in ps, where a negative figure is the view's pessimism
(``make check-views`` on the views of layout r18, commit 6b0e126).

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Ports
     - Setup
     - Hold
   * - SS
     - ``clk``
     - lookup and update requests
     - -0.0
     - +0.1
   * - SS
     - ``clk``
     - lookup responses, ready outputs
     - -14.4
     - -12.0
   * - SS
     - ``reg_clk``
     - register inputs
     - +0.4
     - -0.2
   * - SS
     - ``reg_clk``
     - register outputs
     - -8.5
     - -7.8
   * - TT
     - ``clk``
     - lookup and update requests
     - -0.0
     - +0.1
   * - TT
     - ``clk``
     - lookup responses, ready outputs
     - -10.4
     - -8.8
   * - TT
     - ``reg_clk``
     - register inputs
     - +0.3
     - -0.2
   * - TT
     - ``reg_clk``
     - register outputs
     - -5.8
     - -5.2
   * - FF
     - ``clk``
     - lookup and update requests
     - -0.0
     - +0.1
   * - FF
     - ``clk``
     - lookup responses, ready outputs
     - -8.3
     - -7.0
   * - FF
     - ``reg_clk``
     - register inputs
     - +0.2
     - -0.0
   * - FF
     - ``reg_clk``
     - register outputs
     - -4.2
     - -3.7

The inputs agree within 0.5 ps. The outputs stay 3.7 to 24.8 ps
pessimistic, the most at the ready outputs and lookup responses at FF, by
the credit that the flat timing takes for the clock path that a launching
register shares with the reference register, which the view cannot hold for
each register. Two further margins remain that the check does not show.
Sign-off chooses its reference register with every corner loaded and the
views with one, so the two registers can differ. This was measured on layout
r16 only, in run S6, and not on r18: there sign-off's registers arrived 0.3
to 1.8 ps earlier (early) and 1.6 to 2.6 ps earlier (late) than the views',
so against sign-off's own flat timing the inputs gained up to 1.9 ps in
hold, at TT, and lost up to 2.6 ps in setup. A top that times the views with
propagated clocks counts the derate spread of its own tree to the clock pin
as well, so it sees the added margin twice. On r18 that margin is 24.5 ps at
SS on ``clk`` (``build/views/haiphong_mpt_SS.frame``, written by ``make
views``).

Clocks and timing
-----------------

``clk`` runs at 1.0 GHz and ``reg_clk`` at 250 MHz, asynchronous to each
other. In scan shift, give both the same clock at up to 100 MHz. The block
meets these budgets at its ports, counted from the mean clock arrival at its
registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
   * - ``lkN_valid``, ``lkN_addr``, ``upN_valid``, ``upN_addr``, ``upN_data``
     - inputs arrive up to 400 ps after the clock edge
   * - ``lkN_ready``, ``upN_ready``, ``lkN_rsp_valid``, ``lkN_rsp_data``
     - outputs leave flip-flops and are valid by 450 ps before the next edge
   * - ``reg_*``
     - 2.0 ns each way on ``reg_clk``
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous, taken in by synchronizers

Every output comes straight from a flip-flop. Balance the top's tree so that
the edge reaches the block's clock pin earlier than the top's registers by
the block's mean insertion delay. ``make insertion`` gives it from the final
database with its parasitics, one corner at a time, with an ideal edge at the
clock ports and no derates (layout r18, commit 6b0e126):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, mean over the registers
     - 292.7 ps
     - 217.7 ps
     - 174.7 ps
   * - ``clk``, earliest register to latest SRAM pin
     - 276.0 to 332.5 ps
     - 205.7 to 250.3 ps
     - 165.0 to 202.9 ps
   * - ``reg_clk``, mean over the registers
     - 55.2 ps
     - 41.6 ps
     - 34.0 ps

The latest of the twelve SRAM clock pins comes 4.2 ps after the latest
register at SS, 9.8 ps at TT and 13.2 ps at FF, an estimate on the SRAM's
typical view. The timing views give
the reference register's arrival as both clock-tree paths (see Views).

Power
-----

The block is fed only from the bump array over it, and each bump lands on
its own rail's strap on M9 and M8. At the virus power each rail carries
79.0 mA (55.30 mW at 0.70 V, sign-off run S30 on layout r18). The most
loaded VDD bump, at (275, 75) um, carries 11.2 mA, and the most loaded VSS
bump, at (75, 125) um, 10.7 mA, against a mean of 8.9 mA on VDD and 8.8 mA
on VSS.

The block's own static drop is 4.73 mV on VDD and 5.49 mV on VSS at the
virus power, and 5.91 mV and 6.86 mV at 1.25 times (0.94% and 1.09% of the
slow corner's 0.63 V), against the specification's 3% at 1.25 times, which
is 18.9 mV (sign-off run S30 on layout r18; sign-off solves at TT's 0.70 V,
where the same drops are 0.84% and 0.98%). Both worst nodes lie in the
south band, about 6 um above the south edge, where the port registers, the
level-two XOR and the update paths sit: VDD's at (189.0, 5.7) um under a
clock leaf buffer, 40.9 um from the nearest VDD bump, and VSS's at
(126.6, 6.5) um, 51.8 um from the nearest VSS bump. The south band lies
below the lowest bump row at y = 25 um and draws the densest logic current.
The drops of the bump array and package above the block add to the block's
own, so set the chip's budget above the bumps with the block's figure taken
off the whole allowance.
``make ir-figures`` gives these figures from sign-off run S30's solve, and
``runs/ir_map_VDD.png`` and ``runs/ir_map_VSS.png`` show its maps at 1.25
times.

Decoupling
~~~~~~~~~~

Every row gap that the placement left free holds one of the kit's decap
cells, and only gaps narrower than the smallest decap hold plain fillers.
A decap sits between VDD and VSS, so the same capacitance serves both
rails. ``make decap-figures`` simulates each decap master from the kit's
transistor netlists, since Liberty has none, and counts them in the layout
(layout r18, commit 6b0e126):

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply, temperature
     - Decaps
     - Capacitance between VDD and VSS
     - Decap leakage
   * - SS
     - 0.63 V, 100 C
     - 76,328
     - 251.8 pF
     - 1.07 uW
   * - TT
     - 0.70 V, 25 C
     - 76,328
     - 290.1 pF
     - 0.89 uW
   * - FF
     - 0.77 V, 0 C
     - 76,328
     - 345.1 pF
     - 1.05 uW

The south third of the die, where the worst drop lies, holds 124.8 pF of
it at TT. The figures leave out the capacitance of the cells' own devices,
the wells, the grid and the SRAMs, so plan the chip's decoupling with the
block's figure as a lower bound. The decaps' leakage is not in sign-off's
power, since Liberty has no decap cell, and adds 0.89 uW at TT.

Estimates
---------

The SRAM has only a typical Liberty view. The slack of every path that
starts or ends at an SRAM pin at SS and FF (timed from the typical view with
a 10% derate), the SRAM clock pins' share of the clock skew, and the power
and IR figures rest on it and are estimates. Sign-off counts each SRAM at no
less than the 3 mW that the specification sets.

Power virus
-----------

``make virus`` writes the block's ports over the power virus: a VCD of every
top-level port, the switching activity of the same window as SAIF, and the
window's start and end. The window is the one that sign-off's power uses,
4,096 cycles of ``clk`` from 402 ns to 4,498 ns of the bench's workload run.
Both files place the ports under the scope ``haiphong_mpt_tb/dut``, which
you give to your power tool.

Each lookup port carries eight lookups in a burst of eight cycles out of every
sixteen, starting with a full meter, which is exactly its rate of
4 + floor(n/2) lookups in any n cycles, or 50% of the cycles. Each update
port takes every update that the update rule allows, 25% of the cycles. In
every burst lookups 0 and 1 read one half at different rows, so memories 0
and 2 serve lookup 0 directly and rebuild lookup 1 from the other half and
parity, in 2,048 of the 4,096 cycles. Lookup 2 reads the burst's half too,
and an update that reads the other bank in that half at another row makes
memories 1 and 3 rebuild its read, in 517 cycles each. The data alternates
between complementary patterns.

Sign-off's power over the window, at TT from the final netlist with its
parasitics (run S30 on layout r18, an estimate on the SRAM's typical view,
with each SRAM taken to at least 3 mW):

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - SRAMs
     - 36.93 mW
   * - Registers
     - 7.05 mW
   * - Combinational cells
     - 8.70 mW
   * - Clock tree
     - 2.61 mW
   * - Total
     - 55.30 mW

The decaps' leakage, 0.89 uW at TT (see Decoupling), is not in sign-off's
figure and does not change it at the digits given.

Resets
------

The clock of a domain must run during its reset, and each reset must be held
low for at least 4 cycles of its clock. At power-up, keep the order of the
two resets that the interface document gives (section "Reset"), which also
lets ``reg_clk`` stay stopped if the register port is never used. Otherwise
the two resets are independent: a core reset alone leaves the register port
working, and a register reset alone leaves lookups, updates and a BIST run
working. Edges are counted as in the interface document.

#. Core reset: every ``lkN_ready`` and ``upN_ready`` is low from the 4th or
   5th ``clk`` edge after ``rst_n`` falls, the edge from which the core logic
   is reset, and requests in flight are dropped. From the 4th or 5th edge
   after ``rst_n`` rises the logic is out of reset, and the table is cleared
   to zero in 256 cycles. The ready outputs are high from the cycle after the
   clear, and INIT_STATUS.done then reads 1.
#. Register reset: ``reg_ack`` is low from the 4th or 5th ``reg_clk`` edge
   after ``reg_rst_n`` falls. The register block takes a new request from the
   4th or 5th ``reg_clk`` edge after ``reg_rst_n`` rises, the first at which
   its logic is out of reset.

Test
----

Scan uses 16 chains from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 14
on ``clk`` with 708 or 709 flops each, and chain 15 on ``reg_clk`` with 81
(layout r18, ``own-scan`` after run S30). Chains 2, 4, 7, 9, 12, 14 and 15
invert, since the kit's scan flop has only an inverted output. The 50 spare
flops are on no chain. To shift:

#. Hold ``test_mode`` at 1, which bypasses the reset synchronizers, and drive
   ``clk`` and ``reg_clk`` from the same tester clock at up to 100 MHz.
#. Raise ``scan_en``, which also enables every clock gate, and shift 709
   cycles to load or unload every chain.
#. Lower ``scan_en`` for the capture cycle.

Hold ``test_mode`` and ``scan_en`` at 0 in operation.

Memory BIST runs from the register port:

#. Write 1 to BIST_CTRL (0x0008). Every ready output falls while the
   pipelines empty and the caches drain, and the write is acknowledged 6 to 8
   ``reg_clk`` edges after it was taken.
#. Poll BIST_STATUS (0x000C) until bit 1 (done) reads 1, about 5,500 ``clk``
   cycles (5.5 us) after the start, including the clear of the table that
   follows the test.
#. Bit 2 (pass) reads 1 when no macro failed. Otherwise bits 27:16 name each
   failing macro, bit 16 + 3m + k for memory m and macro k (half 0, half 1,
   parity).

The table reads zero after BIST, and the ready outputs rise again.
``make own-bist`` runs BIST on the final netlist, once passing and once with
a stuck bit planted in one macro.

What is open
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Status
   * - Write-cache depths 4 and 5
     - No update rule carries one update every four cycles under lookups
       within their rate, so the accepted range starts at 6. The block is
       built at 8.
   * - SRAM timing, skew share, power and IR
     - Estimates on the SRAM's typical-only Liberty view (see Estimates).
   * - Timing views against flat timing
     - No port gains more than 0.5 ps over the flat timing. The outputs
       are up to 24.8 ps harsher (r18), and a top with propagated clocks
       counts the derate margin of up to 24.5 ps twice (see Views).
   * - DRC of the decap fill
     - Sign-off's deck runs on 100 of the die's 496 windows. On r18 only
       its default draw ran (run S30). Two further draws of 100 passed on
       layout r16 and were not repeated on r18. No run has covered every
       window.

Spare cells
-----------

Layout r18 holds 814 spare and tie cells in 37 clusters, 25 in the band and
12 in the channels, for a later fix made in metal and vias alone
(specification, section "Spare cells: release 1.2"; ``own-spares`` after run
S30). It keeps release 1.1's outline, pins, pin order, bumps and SRAM row,
so a copy of release 1.2.1 drops into the slot of release 1.1 or 1.2. The
README's main table gives release 1.2.1's sign-off figures from run S30.

``make views`` writes ``build/views/haiphong_mpt.spares.csv``, one row per
cell: instance, cell, cluster (the cluster's tie-low cell names it), x and
y in um at the DEF's placement point, and orientation. The list holds every
cell of the final DEF whose inputs all sit on a tie cell's net and whose
outputs drive nothing, and the tie cells whose loads are all such cells.
It is found by connection, not by name, so after a fix a spare in use
drops out of it. ``make check-spare-list`` checks it against the final DEF
cell by cell, and ``make check-spare-list-bad`` shows the check failing on
a list with one spare a site off its place.

For the top, the spares change nothing. They are in no scan chain, on no
clock net and on no port's path, and their clocks and inputs are tied, so
they draw leakage only (0.09 uW at TT for the 814 cells of r18's list in
S30's per-instance power report). The views of r18 pass ``make
check-views`` within the bounds given in Views. The 1.2 GHz grade holds no
spares, so after a metal fix of r18 it is no longer a drop-in for that
release until it is laid out again with the same fix.
