Release 3.0: release run S18, and runs S19 to S21 at the release commit
=======================================================================

The bench's locked copy was renewed with its register-period option, so
the lock now passes for every configuration. Commit b5ae355 took the lock
step off CI's listed misses and made the early step judge the lock with the
other early groups. It is the release commit of 3.0, the 1.2 GHz grade.

Each run below ran in a clean clone of commit b5ae355 beside the project's
folder, so that the lock is compared, with ``build/`` linked to an empty
folder and an empty HOME. Release 3.0's run was one command in one clone.
The three other configurations ran in a second clone, where ``make
CONFIG=haiphong_mpt_compact_eco eco-final`` first built layouts c2 and e2
while S18 built its layouts. The whole sign-off runs then went one at a
time, each as one command:

.. code-block:: sh

   make CONFIG=haiphong_mpt_fast signoff SIGNOFF_ARGS=--release   # S18, release 3.0, layouts f4 and r16
   make CONFIG=haiphong_mpt_compact signoff                       # S19, release 2.0, layout c2
   make signoff                                                   # S20, release 1.1, layout r16 (S18's clone)
   make CONFIG=haiphong_mpt_compact_eco signoff                   # S21, release 2.1, layout e2 on c2

Release run S18
---------------

S18 gave SIGNOFF PASS under the release bars in 71 min 58 s, layouts
included, with ``PASS lock`` among its lines (``runs/fast/signoff_s18.txt``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 283 s
   PASS  slack        54 of 54 items passed, 1010 s
   PASS  ir           2 of 2 items passed, 2034 s
   PASS  drc          3 of 3 items passed, 2606 s
   PASS  mutants      2 of 2 items passed, 2677 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS haiphong_mpt_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check that the command runs after the sign-off passed
(``runs/fast/own_s18.txt``): the floorplan, pin order and scan check, the
views against the layout, the virus stimulus, skew (56.9 ps at SS), SLVT
(0.00%), outputs after reset on the RTL and the netlist, scan shift (16
chains), BIST on the netlist (2 of 2), the IR map (1.30% on VSS) and CONFIG
(0x68). The one sign-off ran with 6 jobs, and the machine's memory in use
peaked at 17.0 GB.

Rebuilt layouts
~~~~~~~~~~~~~~~

Every layout came out byte for byte as recorded:

.. list-table::
   :header-rows: 1

   * - Layout
     - Rebuilt by
     - DEF md5
     - Netlist md5
   * - f4, release 3.0
     - S18
     - 1e5ee1360d794cb8dafe142f40ae54ac, equal to S14's
     - ba723fe27da84afd6748ee71ae69cd38, equal to S14's
   * - r16, release 1.1
     - S18's start of the frozen check
     - eb30d74d4894cdebdf2e1eb8e1a9467b, as recorded
     - 751c56d3d9607605461e26eae54c2229, as recorded
   * - c2, release 2.0
     - ``eco-final``, whose start check printed ``OK`` for both
     - c950dba4616d3ce9019bd5127699b49a, as recorded
     - 85a4a848cf1369a7d80b3b1ccfcd9dcb, as recorded
   * - e2, release 2.1 (the ECO's final database)
     - ``eco-final``, in 6 minutes with c2
     - 7dc7887ef72f761e74c86b2fe398f372, as recorded
     - 19c33ac664ca723600432b36182d17bf, as recorded

S18's extraction of f4 equals S14's but for its date line, so the figures
that ``make min-period``, ``make corner-paths`` and ``make sram-stacked``
gave on S14's extraction hold for S18.

Against S14
~~~~~~~~~~~

S14 signed off the same layout in the working copy of commit ecdc5fd and
failed on the lock alone. Every figure in S18's report equals S14's; only
the bench's run time differs.

.. list-table::
   :header-rows: 1

   * - Figure
     - S14 (ecdc5fd)
     - S18 (b5ae355, release run)
   * - Verdict
     - SIGNOFF FAIL, lock failed, 28 passed
     - SIGNOFF PASS, 30 passed
   * - Setup at SS, func and bist
     - +17.0 ps, +23.0 ps
     - +17.0 ps, +23.0 ps
   * - Setup at TT and FF
     - +154.7 ps, +198.1 ps
     - +154.7 ps, +198.1 ps
   * - Hold at FF, TT and SS
     - +20.3 ps, +33.0 ps, +48.7 ps
     - +20.3 ps, +33.0 ps, +48.7 ps
   * - Power at the virus
     - 65.24 mW
     - 65.24 mW
   * - IR drop at the virus, worst rail
     - 6.549 mV
     - 6.549 mV
   * - Cells placed, cell area
     - 53,838, 8,368.1 um2
     - 53,838, 8,368.1 um2
   * - Clock skew (own check, SS)
     - 56.9 ps
     - 56.9 ps

The views
~~~~~~~~~

S18's own checks built the hand-off views in ``build/fast/views``: the GDS,
the LEF abstract, Liberty at SS, TT and FF (each written in a session with
one corner loaded), the netlist, the router's SPEF, an SDC for each of
``func``, ``bist`` and ``shift``, and the virus stimulus. ``check-views``
passed on them, with no port more than 0.4 ps kinder in a view than in the
flat layout and the outputs up to 26.9 ps harsher. The integration notes of
the grade list each file with its checksum.

Releases 2.0, 1.1 and 2.1 at the release commit
-----------------------------------------------

Each ran ``make signoff`` for its configuration with the lock compared,
without the release bars, and each was the only sign-off on the machine.

.. code-block:: text

   S19  PASS  lock         3 of 3 items passed, 0 s
   S19  PASS  slack        54 of 54 items passed, 1122 s
   S19  PASS  drc          3 of 3 items passed, 2728 s
   S19  PASS  record       22 of 22 items passed, 0 s
   S19  SIGNOFF PASS haiphong_mpt_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   S20  PASS  lock         3 of 3 items passed, 0 s
   S20  PASS  slack        54 of 54 items passed, 1349 s
   S20  PASS  drc          3 of 3 items passed, 2815 s
   S20  PASS  record       22 of 22 items passed, 0 s
   S20  SIGNOFF PASS haiphong_mpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   S21  PASS  lock         3 of 3 items passed, 0 s
   S21  PASS  slack        54 of 54 items passed, 1132 s
   S21  PASS  drc          3 of 3 items passed, 2492 s
   S21  PASS  record       22 of 22 items passed, 0 s
   S21  SIGNOFF PASS haiphong_mpt_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed after each run: skew, SLVT, outputs after reset on
the RTL and the netlist, scan shift, BIST on the netlist, the IR map and
CONFIG after all three, and after S21 also the virus stimulus, the decap
figures, the ECO's range check (0 of 9 depths failed), its index, credit,
premise and starved proofs (each proved, in 31, 49, 25 and 135 s), and
equivalence of its final netlist with the patched RTL. The runs took 53 min 53 s (S19),
53 min 31 s (S20) and 55 min 27 s (S21). Every figure in each report equals
that of the same configuration's run at commit 7c8d30d; only the bench's
run time differs.

.. list-table::
   :header-rows: 1

   * - Run, layout
     - Verdict
     - Setup, worst
     - Hold, worst
     - Power at the virus
     - Earlier run, same figures
   * - S19, c2 (release 2.0)
     - SIGNOFF PASS, 29 passed
     - +35.9 ps
     - +12.0 ps
     - 54.44 mW
     - S17, SIGNOFF FAIL on the lock alone
   * - S20, r16 (release 1.1)
     - SIGNOFF PASS, 29 passed
     - +99.1 ps
     - +14.2 ps
     - 54.97 mW
     - S15, SIGNOFF FAIL on the lock alone
   * - S21, e2 (release 2.1)
     - SIGNOFF PASS, 30 passed
     - +36.0 ps
     - +12.0 ps
     - 54.47 mW
     - S16, SIGNOFF FAIL on the lock alone

Not run here: the release bars on S19 to S21 (their releases have release
runs of their own, S7, S10 and S11), and the views of releases 1.1, 2.0 and
2.1, which these runs do not build.

CI
--

``.ci/run`` at commit b599e2b, in a clean clone beside the project's folder
with an empty HOME, passed in 15 min 33 s, after the four runs above:

.. code-block:: text

   haiphong_mpt: 7 passed, 0 failed, 0 listed misses
   haiphong_mpt_compact: 7 passed, 0 failed, 0 listed misses
   haiphong_mpt_fast: 7 passed, 0 failed, 0 listed misses

Each early step printed PASS for the lock, placement, constrained,
exceptions and sdc groups and SIGNOFF PARTIAL, and the verdict reader
rejected its three bad logs first. The later commits change only records.

Release run again on a replaced machine: S22
--------------------------------------------

The machine was replaced after the runs above, with an empty cache. In a
clean clone of commit accf7cb beside the project's folder, with ``build/``
linked to an empty folder and an empty HOME:

- ``.ci/run`` passed in 19 min 32 s, with 7 passed, 0 failed and 0 listed
  misses in each configuration.
- Then S22, the release command of 3.0 as one command, ``make
  CONFIG=haiphong_mpt_fast signoff SIGNOFF_ARGS=--release``, gave SIGNOFF
  PASS under the release bars with ``PASS lock``, 30 passed and 4 not
  applicable, in 88 min 9 s, layouts included (``runs/fast/signoff_s22.txt``).
  Every own check after it passed (``runs/fast/own_s22.txt``); each of
  S18's own verdict lines appears in S22's unchanged.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 376 s
   PASS  slack        54 of 54 items passed, 1851 s
   PASS  drc          3 of 3 items passed, 3183 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS haiphong_mpt_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The replaced machine rebuilt f4's DEF (1e5ee1360d794cb8dafe142f40ae54ac)
and netlist (ba723fe27da84afd6748ee71ae69cd38), and r16's DEF
(eb30d74d4894cdebdf2e1eb8e1a9467b) and netlist
(751c56d3d9607605461e26eae54c2229), byte for byte as S14, S18 and the
record of r16 give them. The line of figures that sign-off prints is
S18's, character for character (setup +16.971 ps, hold +20.343 ps, power
65.245 mW, 8,368.1 um2). Commits after b5ae355 add make targets and records
and change no layout input. Layouts c2 and e2 were not rebuilt on this
machine, and S19 to S21 were not repeated there.
