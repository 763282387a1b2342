Runs r09 and r10: port buffers and the SRAM clock
=================================================

Port buffers
------------

Sign-off's electrical check on r06 found ports that met logic directly:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 22 ports meet logic with no buffer or pad between: lk0_valid, reg_addr[10], ...

Placement repair had buffered most ports for load, but not these. The
placement stage now puts a BUFx2 on every port before repair (flow
41fd6ef); 340 inputs and 441 outputs got one. Its first try took the
library's smallest buffer, a delay cell (HB1xp67), and was redone with
BUFx2. Run r09 reached the GDS with +99.9 ps of setup and +13.1 ps of
hold, and sign-off then passed both checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   figures: period_ns=1 setup_slack_ns=0.044562 hold_slack_ns=0.002958

Sign-off reads 55 ps less setup and 10 ps less hold than the flow's own
report on the same layout (r06: 23 ps less setup). The 15 ps hold margin of
the flow's repair is therefore not generous.

SRAM clock
----------

The project's skew check on r09's clock tree failed:

.. code-block:: text

   registers 272.5 to 309.2 ps
   SRAM clock pins 337.4 to 368.6 ps
   FAIL clock_skew: 106.2 ps at SS (limit 80 ps; SS 106.2, TT 96.0, FF 90.8; placement estimate)

Each channel's north-end buffer hung on the net above the nearest leaf
buffer, so the channel's 85 um wire loaded a net of the tree and the SRAMs
came 30 to 60 ps after the latest register. Tapping one level higher with
the same single buffer still left 85.5 ps of skew at SS. Run r10 (flow
021ec22) drives the wire from a BUFx12 repeater at the channel's mouth and
joins the tree three levels above the registers, so that the SRAMs pass two
buffers and the wire where the registers pass their last buffers:

=====  =====================  ===================  ============  ===========
run    SRAM clock at TT       registers at TT      skew (SS)     hold cells
=====  =====================  ===================  ============  ===========
r09    337.4 to 368.6 ps      272.5 to 309.2 ps    106.2 ps      2,886
r10    284.4 to 310.5 ps      272.5 to 301.6 ps    36.2 ps       2,342
=====  =====================  ===================  ============  ===========

The skew is that of the project's check on the clock-tree stage's placement
estimate; hold cells are those of the clock tree, global route and ECO
stages. r10 reached the GDS with +115.3 ps of setup, +13.3 ps of hold,
53,589 cells and 8,317.2 um2, with no router violation. Its worst setup path
is now the occupancy count of memory 3 into its high-water mark (through
three full adders), and no longer an SRAM input.
