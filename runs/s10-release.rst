Release run S10: release 2.0
============================

Release 2.0 is the compact derivative, ``CONFIG=haiphong_mpt_compact``,
at write-cache depth 6 in the 304.56 x 146.88 um outline (layout c2). S10
was one command in a clean checkout of commit ca8c648, with ``build/``
linked to an empty folder and an empty HOME:

.. code-block:: sh

   env HOME=$(mktemp -d) make CONFIG=haiphong_mpt_compact signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8

It synthesized and laid out the derivative, ran the whole sign-off under the
release bars and then every own check, in 57 minutes 23 seconds, while the
drc check ran with two further seeds beside it on the working copy's
layout. The clean checkout's DEF and final netlist equal the working copy's
layout c2 byte for byte (md5 c950dba4616d3ce9019bd5127699b49a and
85a4a848cf1369a7d80b3b1ccfcd9dcb), so every figure equals run S9's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2639 s
         note: the deck ran on 93 of the die's 465 windows; --seed draws others
         note: 118211 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2711 s
         note: survivor 14 (all): rtl/mpt_l1_mem.sv:327: 'request_half[0] != request_half[1]' inverted in '(|parity_ready) & (request_half[0] != request_half[1])', in the logic of u_l1_1.step_issued
         note: survivor 100 (control): rtl/mpt_lookup_path.sv:50: bit 3 of a constant inverted in '(level_filled >= 4'd2) ? level_filled - 4'd2 : 4'd0', in the logic of u_lookup_2.level_next (Yosys's $mux, pin A, bit 3 of 4)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS haiphong_mpt_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS clock_skew: 57.8 ps at SS (limit 80 ps; SS 57.8, TT 45.0, FF 37.4; extracted parasitics)
   PASS slvt_share: 0.74% SLVT (345 of 46875 instances, limit 32%)
   PASS reset_x: rtl, 0 unknown in 3560 control output samples after reset
   PASS reset_x: netlist, 0 unknown in 3560 control output samples after reset
   PASS scan_shift: 16 chains of 9535 flops shifted, 1585 bits compared, none wrong
   PASS bist_netlist: 2 of 2 BIST runs passed on the netlist
   PASS ir_map: 1.15% of 0.63 V on VSS at 1.25 times the virus power (limit 3%, 18.9 mV; VDD 0.89%, VSS 1.15%)
   PASS config_depth: the netlist reads CONFIG 00000066, depth 6

.. list-table::
   :header-rows: 1

   * - Figure (run S10)
     - Value
   * - Setup, worst over modes and corners
     - +35.9 ps (BIST, SS, an SRAM data pin, estimate); +102.2 ps in func
   * - Hold, worst over modes and corners
     - +12.0 ps (FF)
   * - Power over the virus window (TT)
     - 54.44 mW (estimate)
   * - Static drop at the virus power
     - 5.795 mV, 0.83% of 0.7 V (estimate)
   * - Clock skew, sign-off's and own
     - 45.0 ps; 57.8 ps at SS with the SRAM clock pins
   * - Placed cells, synthesized cells
     - 46,863; 38,551
   * - Die
     - 304.56 x 146.88 um, 44,733.8 um2
   * - Coverage; mutants caught
     - 100% of lines and 99.0% of branches; 29 of 30 and 19 of 20

Two mutants survive, above both bars (test plan, section "Compact
derivative"). Sign-off's deck ran on its default draw of 93 of the 465
windows. Beside S10, the drc check alone passed with ``--seed 4`` and
``--seed 5`` on the working copy's layout c2, whose DEF is the same byte
for byte. The two GDS files differ as files, but KLayout's layout
comparison found no difference between them (115,142 and 118,355 markers in the stock rules, none beyond them, in 42 and 39 minutes).

Release 1.1 from the same commit
--------------------------------

In the same clean checkout after S10, ``make final`` for the default
configuration rebuilt layout r16 with release 1.1's DEF and final netlist
byte for byte (md5 eb30d74d4894cdebdf2e1eb8e1a9467b and
751c56d3d9607605461e26eae54c2229, as in runs S6 and S7), in 3 minutes 38
seconds.

CI on both configurations
-------------------------

``.ci/run`` in a clean clone of commit 1688716, with an empty HOME and no
other run on the machine, ran ``make ci`` for both configurations side by
side. Each passed its six steps (function, synthesis, flow check,
equivalence of the placed netlist, early sign-off and own checks), in 12
minutes 43 seconds of wall time, within CI's aim of 20 minutes:

.. code-block:: text

   haiphong_mpt: 6 passed, 0 failed
   haiphong_mpt_compact: 6 passed, 0 failed

The same run in a clean clone of commit f852fc9, after the documents and
the kept equivalence verdict had changed, passed both configurations again
in 16 minutes 42 seconds. The commits after f852fc9 change only run
records.
