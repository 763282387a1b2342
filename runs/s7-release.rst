Sign-off runs S6 and S7: release 1.1
====================================

Release 1.1 keeps the RTL and the layout of release 1.0 up to the fill, and
changes the timing views, the fill, the bench and the IR map's supply.

Record run S6
-------------

S6 was ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in the working
copy at commit b5a2dc8, on layout r16 (run record ``r16-decap-fill.rst``).
It gave SIGNOFF PASS with 28 checks passed, and every own check passed, in
42 minutes 54 seconds. ``runs/signoff.csv`` came out unchanged, since the
decaps touch no recorded figure. The mutation check caught every mutant:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1799 s
         all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
         control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1829 s
         note: the deck ran on 100 of the die's 496 windows; --seed draws others
         note: 125303 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2062 s
   SIGNOFF PASS haiphong_mpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS ir_map: 1.02% of 0.63 V on VSS at 1.25 times the virus power (limit 3%, 18.9 mV; VDD 0.90%, VSS 1.02%)

Release run S7
--------------

S7 was one command in a clean checkout of commit aa9f12c, with ``build/``
linked to an empty folder and an empty HOME:

.. code-block:: sh

   env HOME=$(mktemp -d) make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

It synthesized and laid out the block (layout r16, its DEF and netlist
identical byte for byte to the working copy's), ran the whole sign-off under
the release bars and then every own check, in 58 minutes 23 seconds:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2112 s
   PASS  drc          3 of 3 items passed, 2130 s
   PASS  clocks       24 of 24 items passed, 2569 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS haiphong_mpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS clock_skew: 55.0 ps at SS (limit 80 ps; SS 55.0, TT 50.6, FF 48.2; extracted parasitics)
   PASS slvt_share: 0.06% SLVT (31 of 50684 instances, limit 32%)
   PASS reset_x: rtl, 0 unknown in 3560 control output samples after reset
   PASS reset_x: netlist, 0 unknown in 3560 control output samples after reset
   PASS scan_shift: 16 chains of 10707 flops shifted, 1661 bits compared, none wrong
   PASS bist_netlist: 2 of 2 BIST runs passed on the netlist
   PASS ir_map: 1.02% of 0.63 V on VSS at 1.25 times the virus power (limit 3%, 18.9 mV; VDD 0.90%, VSS 1.02%)

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (r15, release 1.0)
     - S7 (r16, release 1.1)
   * - Worst setup slack
     - +99.1 ps (bist, SS, at an SRAM data pin)
     - +99.1 ps (bist, SS, at an SRAM data pin)
   * - Worst hold slack
     - +14.2 ps (FF, scan path)
     - +14.2 ps (FF, scan path)
   * - Power at the virus
     - 54.97 mW
     - 54.97 mW, and 0.90 uW of decap leakage outside it
   * - Static drop at 1.25 times the virus power, worst rail
     - 6.4 mV (0.92% of 0.70 V)
     - 6.40 mV (1.02% of 0.63 V, 0.91% of 0.70 V)
   * - Decap between VDD and VSS, TT
     - none
     - 292.0 pF
   * - Placed cells
     - 50,672
     - 50,672
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Coverage, lines and branches
     - 100%, 99.0%
     - 100%, 99.0%
   * - Timing views, largest gain over the flat timing
     - +68.2 ps (SS, input hold)
     - +0.4 ps

Every figure that sign-off records is as in S5, since the database before
the fill is r15's. The power, the IR drop and the slack at SRAM pins are
estimates on the SRAM's typical-only view, and the drc check ran on 100 of
the die's 496 windows.

In the same checkout after S7, ``make views``, ``make check-views``
(``PASS check_views: lef, netlist, timing agree with the layout``, no port
more than 0.4 ps kinder in a view than in the flat timing), ``make
check-views-bad`` (all three bad inputs rejected), ``make insertion``,
``make virus`` (``PASS virus_stimulus: 4096 cycles, every port within its
rule, every level-one memory rebuilding``), ``make ir-figures``, ``make
decap-figures`` (``PASS decap_figures: 77099 decaps``, 292.0 pF at TT) and
``make decap-figures-bad`` all passed, in 4 minutes 35 seconds. The IR maps
``ir_map_VDD.png`` and ``ir_map_VSS.png`` are S6's, which S7 gave again.
