Release run S11: release 2.1
============================

Release 2.1 is the compact derivative after its functional ECO,
``CONFIG=haiphong_mpt_compact_eco`` (layout e2). S11 was one command in a
clean checkout of commit 4433a8d, with ``build/`` linked to an empty folder
and an empty HOME:

.. code-block:: sh

   env HOME=$(mktemp -d) make CONFIG=haiphong_mpt_compact_eco signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8

It built layout c2 by the compact configuration's rules from the frozen
files, held it to release 2.0's checksums, synthesized the patched RTL,
derived the netlist patch and found it equal to the committed one, applied
it on c2's routed database, ran the repair stages, the whole sign-off under
the release bars, and then every own check, in 60 minutes 51 seconds, while
DRC draws with further seeds ran beside it on the working copy's layout:

.. code-block:: text

   haiphong_mpt.def: OK
   haiphong_mpt.v: OK
   derive_patch: 168 cells and 168 nets added, 84 cells removed; wrote build/compact_eco/layout/netlist_patch.tcl.new
   eco_repair_func: no endpoint misses, the database stays as it is
   eco_repair_bist: no endpoint misses, the database stays as it is
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  frozen       7 of 7 items passed, 413 s
   PASS  equiv        6 of 6 items passed, 568 s
   PASS  rtl          6 of 6 items passed, 881 s
   PASS  slack        54 of 54 items passed, 895 s
   PASS  drc          3 of 3 items passed, 2510 s
   PASS  mutants      2 of 2 items passed, 2558 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS haiphong_mpt_compact_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The two ``OK`` lines are the ECO's start check: the clean checkout rebuilt
c2's DEF and netlist byte for byte (md5 c950dba4616d3ce9019bd5127699b49a and
85a4a848cf1369a7d80b3b1ccfcd9dcb). Its ECO layout equals the working copy's
layout e2 byte for byte too (DEF 7dc7887ef72f761e74c86b2fe398f372, netlist
19c33ac664ca723600432b36182d17bf), so every figure equals run E2's and the
record check passed on all 22 of them. The lock check has nothing to
compare in a checkout outside the project's folder; ``signoff run --only
lock`` passed for each of the three configurations in the working copy of
the same commit.

The own checks that ``make signoff`` ran after it:

.. code-block:: text

   eco-range: 0 of 9 depths failed
   PASS: index proof proved in 35 s
   PASS: credit proof of the write cache proved in 42 s
   PASS: premise proof at the block proved in 23 s
   PASS: starved proof proved in 125 s
   eco-proofs: 3 proved, 0 failed
   equiv: passed
   PASS virus_stimulus: 4096 cycles, every port within its rule, every level-one memory rebuilding
   PASS decap_figures: 71968 decaps, 45 simulations in 2.4 s
   PASS clock_skew: 57.9 ps at SS (limit 80 ps; SS 57.9, TT 45.0, FF 37.4; extracted parasitics)
   PASS slvt_share: 0.73% SLVT (345 of 46959 instances, limit 32%)
   PASS reset_x: rtl, 0 unknown in 3560 control output samples after reset
   PASS reset_x: netlist, 0 unknown in 3560 control output samples after reset
   PASS scan_shift: 16 chains of 9535 flops shifted, 1585 bits compared, none wrong
   PASS bist_netlist: 2 of 2 BIST runs passed on the netlist
   PASS ir_map: 1.15% of 0.63 V on VSS at 1.25 times the virus power (limit 3%, 18.9 mV; VDD 0.89%, VSS 1.15%)
   PASS config_depth: the netlist reads CONFIG 00000066, depth 6

Rebuilds of releases 1.1 and 2.0
--------------------------------

A second clean checkout of commit 4433a8d ran ``make final`` for the
default configuration in 5 minutes 34 seconds. Its DEF and netlist equal
layout r16's byte for byte (md5 eb30d74d4894cdebdf2e1eb8e1a9467b and
751c56d3d9607605461e26eae54c2229). Layout c2 was rebuilt inside S11, as
above. So releases 1.1 and 2.0 both build unchanged from the release commit.

Hand-off
--------

``make CONFIG=haiphong_mpt_compact_eco views`` wrote the views from layout
e2, and ``check-views`` passed on them: no port more than +0.4 ps kinder
than the flat timing at any corner, outputs up to 25.8 ps harsher.
``check-views-bad`` rejected all three bad views. ``eco-equiv-bad`` found
the ECO's final netlist with one XOR made an XNOR not equivalent (exit 1)
in 1 minute 55 seconds. The views' differences from release 2.0 are in the
compact integration notes, section "Release 2.1".

CI on both frozen configurations
--------------------------------

``.ci/run`` in a clean clone of commit 4433a8d, with an empty HOME, ran
``make ci`` for both frozen configurations side by side, while a DRC draw
and a proof ran beside it. Each passed its six steps, the proof of its placed
netlist by the frozen equivalence job included, in 9 minutes 38 seconds of
wall time, within CI's aim of 20 minutes:

.. code-block:: text

   haiphong_mpt: 6 passed, 0 failed
   haiphong_mpt_compact: 6 passed, 0 failed
