Sign-off run S2: layout r11
===========================

The second whole ``signoff run signoff/haiphong_mpt.toml`` judged the layout
of run r11 (flow 39a96e2, RTL of commit 7c970fe, ``CACHE_DEPTH`` 8) from a
kept copy, in a checkout of commit e7a8927. It took 55 minutes on 6
processes. Every check passed except ``record``, which had no figures to
compare with yet:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   ERROR record       runs/signoff.csv has no row for haiphong_mpt: run once with --record, and commit it
   SIGNOFF FAIL haiphong_mpt (not signed off): 28 passed; failed: record

.. list-table:: Figures, against run S1
   :header-rows: 1

   * - Figure
     - S1 (r06)
     - S2 (r11)
   * - Setup slack, worst (bist, SS)
     - +64.5 ps
     - +101.5 ps
   * - Setup slack, func at SS
     - not kept
     - +135.4 ps
   * - Hold slack, worst (FF)
     - +13.5 ps
     - +11.5 ps
   * - Clock skew (sign-off's)
     - 51.9 ps
     - 28.2 ps
   * - Clock slew at TT
     - 33.9 ps
     - 30.9 ps
   * - Power at the virus
     - 87.2 mW (SRAMs at Liberty + 3 mW)
     - 55.3 mW (SRAMs at 3.0 to 3.1 mW)
   * - IR drop at the virus, worst rail
     - 9.2 mV, 1.31%
     - 5.4 mV, 0.78%
   * - Placed cells
     - 52,646
     - 51,680
   * - Utilization at the end
     - 56.5%
     - 56.6%
   * - DRC markers beyond a stock block
     - 22 (M9.W.5)
     - 0
   * - Mutants caught
     - 24 of 30
     - 27 of 30, 18 of 20 in control
   * - Line and branch coverage
     - not kept
     - 100%, 99.0%

The fixes between the two runs are in the record of run S1 and in the layout
records r07 to r11. The 2 um M8 and M9 strap pairs of r11 took the drop from
1.31% to 0.78% together with the SRAM power brought down to 3 mW each. The
drop at 1.25 times the virus power is 0.97%, against 3%.

Not judged by this run: the core clock skew over every sink with the SRAM
clock pins, the SLVT share, the scan chains, BIST on the final netlist and
the IR map at 1.25 times, which are the project's own checks.
