Own checks on sign-off run S2
=============================

The project's own checks ran with ``make -k own-checks`` on the outputs of
sign-off run S2 (layout r11), in the same checkout. All six passed.

.. code-block:: text

   PASS clock_skew: 35.2 ps at SS (limit 80 ps; SS 35.2, TT 24.8, FF 25.8; extracted parasitics)
   PASS slvt_share: 0.27% SLVT (141 of 51692 instances, limit 32%)
   PASS reset_x: rtl, 0 unknown in 3560 control output samples after reset
   PASS reset_x: netlist, 0 unknown in 3560 control output samples after reset
   PASS scan_shift: 16 chains of 10707 flops shifted, 1661 bits compared, none wrong
   PASS bist_netlist: 2 of 2 BIST runs passed on the netlist
   PASS ir_map: 0.97% on VSS at 1.25 times the virus power (limit 3%; VDD 0.81%, VSS 0.97%)

The skew is taken over every sink of ``clk``, the twelve SRAM clock pins
included, with sign-off's extracted parasitics and the 5% late derate, so it
is slightly pessimistic. Sign-off's own figure, over the registers on port
paths, was 28.2 ps.

BIST on the final netlist, the deliverable run, from the simulator's log:

.. code-block:: text

   run +test=bist +seed=6 +period_ns=1.0 (exit 0)
   [1748] BIST start acknowledged after 7 reg_clk cycles
   [7121] BIST released the ports in cycle 7121 after 5398 cycles
   [7566] swept all 512 entries (after BIST: cleared entries): 0 errors
   BENCH PASS
   run +test=bist_fault +stuck_mem=2 +stuck_sram=p +stuck_bit=37 +stuck_all=1 +stuck_window_ns=12000 +period_ns=1.0 (exit 0)
   [388] stuck bit 37 in memory 2 macro p: expecting BIST_STATUS 0x01000002
   [12021] fault window 1: expecting BIST_STATUS 0x0fff0002
   BENCH PASS

The IR maps at 1.25 times the virus power are ``ir_map_VDD.png`` and
``ir_map_VSS.png``. The worst drop lies in the south band under the port
logic and the clock tree's leaf buffers, away from the SRAM row, where the
2 um strap pairs on M8 and M9 sit under every bump row and column.
