Integration notes
=================

Haiphong-MPT is one flat hard block with twelve SRAMs inside, and the die
carries eight copies. This guide tells you how to place, connect, time, power
and test a copy. What the ports and registers do is in the interface
document. Every figure names the run that made it; the runs are listed in
``runs/runs.rst``.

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
group of ports, in ps (a negative figure is the view's pessimism): before the
change, on release 1.0's views of layout r15, and after it, on the views of
layout r16 (``runs/views-frame.rst``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Ports
     - Setup, r15 views
     - Hold, r15 views
     - Setup, r16 views
     - Hold, r16 views
   * - SS
     - ``clk``
     - lookup and update requests
     - +39.7
     - +68.2
     - -0.1
     - +0.1
   * - SS
     - ``clk``
     - lookup responses, ready outputs
     - +56.6
     - +28.2
     - -12.7
     - -10.4
   * - SS
     - ``reg_clk``
     - register inputs
     - +11.7
     - +11.0
     - +0.4
     - -0.2
   * - SS
     - ``reg_clk``
     - register outputs
     - +3.2
     - +3.2
     - -8.5
     - -7.6
   * - TT
     - ``clk``
     - lookup and update requests
     - +29.6
     - +51.1
     - -0.0
     - +0.1
   * - TT
     - ``clk``
     - lookup responses, ready outputs
     - +42.7
     - +21.4
     - -9.2
     - -7.5
   * - TT
     - ``reg_clk``
     - register inputs
     - +8.2
     - +7.7
     - +0.3
     - -0.2
   * - TT
     - ``reg_clk``
     - register outputs
     - +2.4
     - +2.5
     - -5.7
     - -5.1
   * - FF
     - ``clk``
     - lookup and update requests
     - +24.6
     - +43.5
     - -0.0
     - +0.1
   * - FF
     - ``clk``
     - lookup responses, ready outputs
     - +36.9
     - +18.1
     - -7.1
     - -6.0
   * - FF
     - ``reg_clk``
     - register inputs
     - +6.1
     - +5.8
     - +0.2
     - -0.0
   * - FF
     - ``reg_clk``
     - register outputs
     - +1.9
     - +2.0
     - -4.2
     - -3.7

The inputs agree within 0.5 ps. The outputs stay 4 to 18 ps pessimistic
(r16), by the credit that the flat timing takes for the clock path that a
launching register shares with the reference register, which the view cannot
hold for each register. Two further margins remain that the check does not
show. Sign-off chooses its reference register with every corner loaded and
the views with one, so the two registers can differ. In run S6 sign-off's
registers arrived 0.3 to 1.8 ps earlier (early) and 1.6 to 2.6 ps earlier
(late) than the views', so against sign-off's own flat timing of r16 the
inputs gain up to 1.9 ps in hold, at TT, and lose up to 2.6 ps in setup. A top
that times the views with propagated clocks counts the derate spread of its
own tree to the clock pin as well, so it sees the added margin twice, 24 ps
at SS on ``clk`` (r16).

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
clock ports and no derates (layout r16, the same as r15):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, mean over the registers
     - 281.0 ps
     - 207.6 ps
     - 165.4 ps
   * - ``clk``, earliest register to latest SRAM pin
     - 264.6 to 326.4 ps
     - 194.4 to 242.5 ps
     - 153.4 to 196.6 ps
   * - ``reg_clk``, mean over the registers
     - 54.5 ps
     - 41.2 ps
     - 33.7 ps

The twelve SRAM clock pins come 15 to 17 ps after the latest register at
every corner, an estimate on the SRAM's typical view. The timing views give
the reference register's arrival as both clock-tree paths (see Views).

Power
-----

The block is fed only from the bump array over it, and each bump lands on
its own rail's strap on M9 and M8. At the virus power each rail carries
78.6 mA (55.0 mW at 0.70 V, sign-off run S6). The most loaded VDD bump, at
(275, 75) um, carries 11.4 mA, and the most loaded VSS bump, at
(75, 125) um, 10.6 mA, against a mean of 8.8 mA on both rails.

The block's own static drop is 4.55 mV on VDD and 5.12 mV on VSS at the
virus power, and 5.69 mV and 6.40 mV at 1.25 times (0.90% and 1.02% of the
slow corner's 0.63 V), against the specification's 3% at 1.25 times, which
is 18.9 mV (sign-off run S6 on layout r16; sign-off solves at TT's 0.70 V,
where the same drops are 0.81% and 0.91%). Both worst nodes lie in the
south band, 10 um above the south edge, where the port registers, the
level-two XOR and the update paths sit: VDD's at (165.7, 10.0) um under a
clock leaf buffer, 43 um from the nearest VDD bump, and VSS's at
(149.4, 10.8) um, 29 um from the nearest VSS bump. The south band lies
below the lowest bump row at y = 25 um and draws the densest logic current.
The drops of the bump array and package above the block add to the block's
own, so set the chip's budget above the bumps with the block's figure taken
off the whole allowance.
``make ir-figures`` gives these figures from a sign-off run, and
``runs/ir_map_VDD.png`` and ``runs/ir_map_VSS.png`` show the maps at 1.25
times.

Decoupling
~~~~~~~~~~

Every row gap that the placement left free holds one of the kit's decap
cells, and only gaps narrower than the smallest decap hold plain fillers.
A decap sits between VDD and VSS, so the same capacitance serves both
rails. ``make decap-figures`` simulates each decap master from the kit's
transistor netlists, since Liberty has none, and counts them in the layout
(layout r16):

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply, temperature
     - Decaps
     - Capacitance between VDD and VSS
     - Decap leakage
   * - SS
     - 0.63 V, 100 C
     - 77,099
     - 253.5 pF
     - 1.07 uW
   * - TT
     - 0.70 V, 25 C
     - 77,099
     - 292.0 pF
     - 0.90 uW
   * - FF
     - 0.77 V, 0 C
     - 77,099
     - 347.4 pF
     - 1.06 uW

The south third of the die, where the worst drop lies, holds 125.4 pF of
it at TT. The figures leave out the capacitance of the cells' own devices,
the wells, the grid and the SRAMs, so plan the chip's decoupling with the
block's figure as a lower bound. The decaps' leakage is not in sign-off's
power, since Liberty has no decap cell, and adds 0.90 uW at TT.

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
parasitics (run S6, an estimate on the SRAM's typical view, with each SRAM
taken to at least 3 mW):

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - SRAMs
     - 36.98 mW
   * - Registers
     - 7.07 mW
   * - Combinational cells
     - 8.33 mW
   * - Clock tree
     - 2.59 mW
   * - Total
     - 54.97 mW

The decaps' leakage, 0.90 uW at TT (see Decoupling), is not in sign-off's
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
(layout r16). Chains 2, 4, 7, 9, 12, 14 and 15 invert, since the kit's scan
flop has only an inverted output. To shift:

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
       are up to 18 ps harsher, and a top with propagated clocks counts the
       derate margin of up to 24 ps twice (see Views).
   * - DRC of the decap fill
     - Sign-off's deck runs on 100 of the die's 496 windows. Two further
       draws of 100 passed on r16, and no run has covered every window.

Release 1.2: spare cells
------------------------

Release 1.2's layout r17 has release 1.1's outline, pins, pin order, bumps
and SRAM row, and drops into the same slot; its figures are in the README
(release run S25) and the record of r17, and the figures above that name
r16 are release 1.1's. It holds 814 spare and tie cells in 37 clusters for
a later fix made in metal and vias alone (specification, section "Spare
cells: release 1.2").

``make views`` writes ``build/views/haiphong_mpt.spares.csv``, one row per
cell: instance, cell, cluster (the cluster's tie-low cell names it), x and
y in um at the DEF's placement point, and orientation. The list holds every
cell of the final DEF whose inputs all sit on a tie cell's net and whose
outputs drive nothing, and the tie cells whose loads are all such cells;
it is found by connection, not by name, so after a fix a spare in use
drops out of it. ``make check-spare-list`` checks it against the final DEF
cell by cell, and ``make check-spare-list-bad`` shows the check failing on
a list with one spare a site off its place.

For the top, the spares change nothing: they are in no scan chain, on no
clock net and on no port's path; their clocks and inputs are tied, so they
draw leakage only (0.09 uW at TT in S25's power report). The views,
checked with ``make check-views`` on r17, time the same ports within the
same bounds as r16's. The 1.2 GHz grade holds no spares, so after a metal
fix of r17 it is no longer a drop-in for that release until it is laid
out again with the same fix.
