Integration notes
=================

Haiphong-MPT is one flat hard block with twelve SRAMs inside. The die carries
eight copies. This document gives what you need to place, connect, time and
power a copy. The port behaviour is in the interface document.

Views
-----

``make views`` builds the hand-off views of the final layout into
``build/views``. None of them is committed.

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

Each timing view is written in a session with only its own corner loaded,
from constraints without the port driving cells, so that the fast view
carries fast clock-to-output delays.

Outline and pins
----------------

The die is 304.56 x 153.36 um, with the core 2.16 um inside it on every side
(300.24 x 149.04 um), and the SRAM row runs along its north edge.
All 698 lookup and update pins are on the south edge in the ingress
pipelines' order, so that the pipelines can abut there. The register port is
on the west edge, and the core clock, core reset and test pins are on the
east edge. Signal pins and wires use M1 to M7. M8 and M9 are the block's
power straps and must be left to the bumps.

Clocks and timing
-----------------

``clk`` runs at 1.0 GHz and ``reg_clk`` at 250 MHz, asynchronous to each
other. Give both the same clock in scan shift, at up to 100 MHz. The block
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

Every output comes straight from a flip-flop. The block's clock insertion
delay is given by its timing view, and the top's tree must be balanced to
it.

Resets
------

Each reset must be held low for at least 4 cycles of its running clock. The
two resets are independent: a core reset alone leaves the register port
working, and a register reset alone leaves lookups and updates working. After
a core reset the block clears its table in 256 cycles before it raises ready.

Power
-----

The block is fed from the bump array over it: a 50 um pitch, bumps at
(25 + 50i, 25 + 50j) um from the block's lower-left corner, VDD where i + j
is even. Each bump lands on its own rail's strap on M9 and M8. Static IR drop
inside the block is held to 2.4% of the supply at the virus power (3% at 1.25
times). The bump array and package drops of the chip add to it, so the chip
budget above the bumps has to be set with the block's own figure, which sign-off
reports, taken off the whole allowance.

Test
----

Scan uses 16 chains, ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 14 on
``clk`` and chain 15 on ``reg_clk``. Hold ``test_mode`` at 1 while scan
testing, which bypasses the reset synchronizers, and at 0 in operation.
``scan_en`` also enables every clock gate during shift. Memory BIST is run
from the register port (BIST_CTRL, BIST_STATUS) and takes about 5,400 core
cycles.
