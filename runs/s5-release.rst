Sign-off runs S4 and S5: release 1.0 from a clean checkout
==========================================================

Release 1.0 was judged from clean checkouts, each cloned into an empty
folder with ``build/`` linked to an empty folder and an empty HOME.

The first attempt combined ``--release`` with ``--record``, which sign-off
refuses (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), after ``make final`` had rebuilt the
layout in 4 minutes. The own checks then failed for want of sign-off's
outputs, as they must.

Record run S4, in a clean checkout of commit c5d44cd, took the checks that
carry recorded figures (bench, size, placement, routing, slack, constrained,
exceptions, power) with ``--record`` in 28 minutes on 12 processes, and
renewed ``runs/signoff.csv`` (commit a34fd63).

Release run S5 was one command in a clean checkout of commit a34fd63:

.. code-block:: sh

   env HOME=$(mktemp -d) make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

It synthesized and laid out the block (layout r15, identical byte for byte
to the netlist and DEF of the working copy's run r15), ran the whole
sign-off under the release bars and then every own check, in 50 minutes 39
seconds:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1549 s
   PASS  drc          3 of 3 items passed, 1643 s
   PASS  power        4 of 4 items passed, 1778 s
   PASS  clocks       24 of 24 items passed, 2001 s
   PASS  ir           2 of 2 items passed, 2199 s
   PASS  routing      5 of 5 items passed, 2220 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS haiphong_mpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS clock_skew: 55.0 ps at SS (limit 80 ps; SS 55.0, TT 50.6, FF 48.2; extracted parasitics)
   PASS slvt_share: 0.06% SLVT (31 of 50684 instances, limit 32%)
   PASS reset_x: rtl, 0 unknown in 3560 control output samples after reset
   PASS reset_x: netlist, 0 unknown in 3560 control output samples after reset
   PASS scan_shift: 16 chains of 10707 flops shifted, 1661 bits compared, none wrong
   PASS bist_netlist: 2 of 2 BIST runs passed on the netlist
   PASS ir_map: 0.92% on VSS at 1.25 times the virus power (limit 3%; VDD 0.82%, VSS 0.92%)

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (r11)
     - S5 (r15)
   * - Worst setup slack
     - +101.5 ps (bist, SS)
     - +99.1 ps (bist, SS, at an SRAM data pin)
   * - Worst hold slack
     - +11.5 ps (FF)
     - +14.2 ps (FF, scan path)
   * - Power at the virus
     - 55.35 mW
     - 54.97 mW
   * - Static drop at the virus, worst rail
     - 0.78%
     - 0.73% (VSS)
   * - Placed cells
     - 51,680
     - 50,672
   * - Clock skew, own check at SS
     - 35.2 ps
     - 55.0 ps
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - Coverage, lines and branches
     - 100%, 99.0%
     - 100%, 99.0%

The skew rose with the scan stitch by clock gate (record of runs r12 to
r14). The power, the IR drop and the slack at SRAM pins are estimates on the
SRAM's typical-only view. The one surviving mutant is the same-half term of
``head_blocked`` in level-one memory 2 (test plan, section "Mutation
testing").

BIST on the final netlist, the deliverable run, from ``build/own/bist``:

.. code-block:: text

   run +test=bist +seed=6 +period_ns=1.0 (exit 0)
   [1748] BIST start acknowledged after 7 reg_clk cycles
   [7121] BIST released the ports in cycle 7121 after 5398 cycles
   [7566] swept all 512 entries (after BIST: cleared entries): 0 errors
   BENCH PASS
   run +test=bist_fault +stuck_mem=2 +stuck_sram=p +stuck_bit=37 +stuck_all=1 +stuck_window_ns=12000 +period_ns=1.0 (exit 0)
   [388] stuck bit 37 in memory 2 macro p: expecting BIST_STATUS 0x01000002
   BENCH PASS

In the same checkout, after S5, ``make views``, ``make check-views``
(``PASS check_views: lef, netlist, timing agree with the layout``, the views
up to 67 ps above the flat port slack at SS), ``make insertion``, ``make
virus`` (``PASS virus_stimulus: 4096 cycles, every port within its rule,
every level-one memory rebuilding``) and ``make ir-figures`` all passed. The
IR maps ``ir_map_VDD.png`` and ``ir_map_VSS.png`` are S5's.
