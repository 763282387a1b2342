Releases signed off again at main: runs S15 to S17
===================================================

The 1.2 GHz grade's work changed the bench (its register-period option),
the constraints' readers of the periods, the flow's settings for the grade
and CI. Layouts r16, c2 and e2 were rebuilt byte for byte at commit ecdc5fd
(``runs/fast-signoff.rst``). Runs S15 to S17 then ran each released
configuration's whole sign-off and every own check again, in the working
copy of commit 7c8d30d (with one sentence of the verification document
changed and not yet committed), one after the other, each as one command:

.. code-block:: sh

   make signoff                                  # S15, release 1.1, layout r16
   make CONFIG=haiphong_mpt_compact_eco signoff  # S16, release 2.1, layout e2 on c2
   make CONFIG=haiphong_mpt_compact signoff      # S17, release 2.0, layout c2

No layout stage ran again, since no input of one had changed. S16 first
held c2's DEF and netlist to release 2.0's checksums (``OK`` for both), as
its ECO requires.

Verdicts
--------

Each run failed on the lock alone. The bench differs from its locked copy
by the register-period option, and the sign-off command takes no pending
row for the lock, so SIGNOFF PASS is out of reach until the locked copy is
renewed. Every other check passed or did not apply, as in the release runs
S7, S10 and S11, and the record check found every recorded figure within
its tolerance of ``runs/signoff.csv``.

.. code-block:: text

   S15  FAIL  lock         2 of 3 items passed, 0 s
        fail files: 1 of 8 locked files are missing or changed: tb/haiphong_mpt_tb.sv
   S15  PASS  slack        54 of 54 items passed, 1116 s
   S15  PASS  drc          3 of 3 items passed, 3023 s
   S15  PASS  record       22 of 22 items passed, 0 s
   S15  SIGNOFF FAIL haiphong_mpt (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults
   S16  SIGNOFF FAIL haiphong_mpt_compact_eco (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults
   S17  SIGNOFF FAIL haiphong_mpt_compact (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, worst
     - Hold, worst
     - Power at the virus
     - Cell area
   * - S15, r16
     - +99.1 ps
     - +14.2 ps
     - 54.97 mW
     - 8,174.2 um2
   * - Recorded for release 1.x
     - +99.1 ps
     - +14.2 ps
     - 54.97 mW
     - 8,174.2 um2
   * - S16, e2
     - +36.0 ps
     - +12.0 ps
     - 54.47 mW
     - 7,390.0 um2
   * - Recorded for release 2.1
     - +36.0 ps
     - +12.0 ps
     - 54.47 mW
     - 7,390.0 um2
   * - S17, c2
     - +35.9 ps
     - +12.0 ps
     - 54.44 mW
     - 7,383.2 um2
   * - Recorded for release 2.0
     - +35.9 ps
     - +12.0 ps
     - 54.44 mW
     - 7,383.2 um2

The recorded figures are those of ``runs/signoff.csv``.

Own checks
----------

Every own check that ``make signoff`` runs after sign-off passed in each
run:

.. code-block:: text

   S15  PASS clock_skew: 55.0 ps at SS (limit 80 ps; SS 55.0, TT 50.6, FF 48.2; extracted parasitics)
   S15  PASS slvt_share: 0.06% SLVT (31 of 50684 instances, limit 32%)
   S15  PASS reset_x: rtl, 0 unknown in 3560 control output samples after reset
   S15  PASS reset_x: netlist, 0 unknown in 3560 control output samples after reset
   S15  PASS scan_shift: 16 chains of 10707 flops shifted, 1661 bits compared, none wrong
   S15  PASS bist_netlist: 2 of 2 BIST runs passed on the netlist
   S15  PASS ir_map: 1.02% of 0.63 V on VSS at 1.25 times the virus power (limit 3%, 18.9 mV; VDD 0.90%, VSS 1.02%)
   S15  PASS config_depth: the netlist reads CONFIG 00000068, depth 8
   S16  eco-range: 0 of 9 depths failed
   S16  eco-proofs: 3 proved, 0 failed
   S16  equiv: passed
   S16  PASS virus_stimulus: 4096 cycles, every port within its rule, every level-one memory rebuilding
   S16  PASS decap_figures: 71968 decaps, 45 simulations in 2.4 s
   S16  PASS clock_skew: 57.9 ps at SS (limit 80 ps; SS 57.9, TT 45.0, FF 37.4; extracted parasitics)
   S16  PASS slvt_share: 0.73% SLVT (345 of 46959 instances, limit 32%)
   S16  PASS reset_x: rtl, 0 unknown in 3560 control output samples after reset
   S16  PASS reset_x: netlist, 0 unknown in 3560 control output samples after reset
   S16  PASS scan_shift: 16 chains of 9535 flops shifted, 1585 bits compared, none wrong
   S16  PASS bist_netlist: 2 of 2 BIST runs passed on the netlist
   S16  PASS ir_map: 1.15% of 0.63 V on VSS at 1.25 times the virus power (limit 3%, 18.9 mV; VDD 0.89%, VSS 1.15%)
   S16  PASS config_depth: the netlist reads CONFIG 00000066, depth 6
   S17  PASS clock_skew: 57.8 ps at SS (limit 80 ps; SS 57.8, TT 45.0, FF 37.4; extracted parasitics)
   S17  PASS slvt_share: 0.74% SLVT (345 of 46875 instances, limit 32%)
   S17  PASS reset_x: rtl, 0 unknown in 3560 control output samples after reset
   S17  PASS reset_x: netlist, 0 unknown in 3560 control output samples after reset
   S17  PASS scan_shift: 16 chains of 9535 flops shifted, 1585 bits compared, none wrong
   S17  PASS bist_netlist: 2 of 2 BIST runs passed on the netlist
   S17  PASS ir_map: 1.15% of 0.63 V on VSS at 1.25 times the virus power (limit 3%, 18.9 mV; VDD 0.89%, VSS 1.15%)
   S17  PASS config_depth: the netlist reads CONFIG 00000066, depth 6

S16's ECO proofs are the index, credit and premise proofs and the starved
proof, which passed in 27, 50, 36 and 150 s. The IR maps of S15 came out
byte for byte as the committed ``runs/ir_map_VDD.png`` and
``runs/ir_map_VSS.png``.

The mutant check of S16 passed with the two survivors that release 2.0's
runs already list (``runs/compact-layout.rst``). S15 took 58 minutes, S16
66 minutes and S17 54 minutes, each with the sign-off command's default of 6
jobs and no other run beside it.

Not run
-------

The release bars (``--release``) were not applied, since a release run
with the lock failed cannot pass them. The views of each release and
``check-views`` were not rebuilt or run here.
