Sign-off run S1: the first whole sign-off
=========================================

The first whole ``signoff run signoff/haiphong_mpt.toml`` judged the layout of
run r06 (flow dde2248, netlist of commit c825072, ``CACHE_DEPTH`` 8) from a
kept copy, in a checkout of commit ba7f2bd with the bump feed points added. It
took 56 minutes on 6 processes and ended SIGNOFF FAIL with 21 checks passed.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/M9.W.5: 22 of 'Max. width of M9 : 2000nm' at (146.50, 76.68) ...
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 22 ports meet logic with no buffer or pad between ...
   FAIL  crossings    5 of 8 items passed
         fail unlisted/func: u_regs.reg_rdata[31] (reg_clk) to scan_out[15] (clk)
   FAIL  structure    6 of 7 items passed
         fail listed: 3 [[allow]] names that match no finding ...
   FAIL  mutants      24 of 30 caught (at least 85%)
   FAIL  rtl          6799 of 10426 registers' next states differ from the RTL
   ERROR record       runs/signoff.csv has no row for haiphong_mpt

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +64.5 ps
   * - Hold slack
     - +13.5 ps
   * - Clock skew (sign-off's, registers on port paths)
     - 51.9 ps
   * - Clock slew at TT
     - 33.9 ps
   * - Power at the virus
     - 87.2 mW, of which SRAMs 70.9 mW
   * - IR drop at the virus
     - 9.2 mV, 1.31% against 2.4%
   * - Placed cells
     - 52,646, utilization 56.5%

Causes and fixes
----------------

- M9 straps were drawn 6 um wide, and the kit's deck allows at most 2 um on
  M9. The grid is redrawn with straps of 2 um or less.
- 22 ports reached logic directly. The flow now buffers every port before
  placement repair (flow 41fd6ef).
- Scan chain 15 runs on ``reg_clk``, but its ports were timed against
  ``clk``. The constraints now time ``scan_in[15]`` and ``scan_out[15]``
  against ``reg_clk``, and a crossing entry for the shift mode, which the
  crossing check does not search, was removed.
- The final netlist has no constant outputs, so the allowances for three
  register bits were removed.
- The mutant check ran the bench as it was before the survivors were
  answered. The bench of commit 992a446 catches 27 of 30 and 18 of 20.
- The checkout held the level-one memory rewritten for timing (015fc03),
  newer than the layout's netlist, so the rtl check compared different
  designs. It is rerun on a layout of the same RTL.
- SRAM power was counted as Liberty's figure plus 3 mW. Liberty gives 2.88 to
  2.96 mW on the workload, so the configuration now adds 0.12 mW, which puts
  each SRAM at the specification's 3 mW. The drop at the virus was 1.31%
  with the larger figure.
