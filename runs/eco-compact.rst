Functional ECO of the compact derivative: layouts e1 and e2, sign-off runs E1 and E2
=====================================================================================

Release 2.1 changes the write cache's reads past its last entry by an ECO on
layout c2 (specification, section "Functional ECO of the compact
derivative"). It is built with ``make CONFIG=haiphong_mpt_compact_eco`` into
``build/compact_eco``. Every figure below names its run.

The patch
---------

``eco/derive_patch.py`` compared c2's netlist with the synthesis of the
patched RTL copy and wrote the netlist patch before the stage first ran
(commit 4db5537). The patch lay in ``eco/`` then, and lies in
``eco/compact_eco/netlist_patch.tcl`` now, unchanged:

* 95 cells to gate the read multiplexers. Each of the 8 head-row bits, 8
  second-place row bits and the second place's half of the four memories
  got one AND or OR gate on its multiplexer's output (67 gates; the second
  place's half of memory 3 had no single multiplexer), and each memory got a
  decode of the indexes 6 and 7 for each index register, with an inverter
  where an AND needs it (28 cells).
* 73 cells copied from the patched synthesis into the next state of the 12
  ``second_index`` registers and of memory 3's ``head_half``, whose read
  synthesis had merged with other logic, and 84 gates of their old next
  state removed.
* 168 cells and 168 nets added, 84 cells removed, no cell resized, and 498
  nets whose pins change (the 168 new ones among them).

The ECO configuration's goals were set from these counts before its first
sign-off run: at most 200 cells added, 84 removed, 50 resized, 0 moved and
600 nets rerouted.

The stage
---------

The stage ``11_eco_function`` (``flow/eco_function.tcl``) reads c2's routed
and filled database, locks every cell, applies the patch, and puts each new
cell at the mean place of the cells it connects to. The fill and decaps
within 3 um of a new cell are freed, the new cells are legalized into the
freed sites with every other cell locked, each freed cell that no new cell
overlaps is put back under its own name, and the rest of the gaps is filled
again. Only the nets whose pins changed lose their wires, and the router
routes them with the other wiring in place. Stages ``12_eco_repair_func``
and ``13_eco_repair_bist`` time the result on its extracted wires in each
mode, setup at SS and hold at FF, and would repair any endpoint that
misses with every placed cell held.

Layout e1 and sign-off run E1
-----------------------------

Layout e1 (commit 4db5537) reached GDS. Run E1, its sign-off, stopped in the
structure and crossings checks, whose netlist reader refused a cell and a net
of one name::

   ERROR structure    0 of 1 items passed, 25 s
           error run: yosys exited with 1: .../layout/final.v:195395: ERROR: Cannot add cell
           `\eco_l1_0_head_index_past' because a signal with the same name was already created

The patch named each new net after its cell. Commit 26f593c names the nets
with ``_out`` and leaves the patch otherwise the same. Run E1 was stopped
there.

Layout e2
---------

Layout e2 (commit 26f593c) came out of the stage as follows:

.. code-block:: text

   eco_function: 168 cells added, 498 nets touched
   eco_function: 1037 fill and decap cells freed around the new cells
   eco_function: 140 fill and decap cells gave way, 897 put back
   [INFO DPL-0001] Placed 552 filler instances.
   eco_function: wires of 330 nets taken up
   [INFO DRT-0199]   Number of violations = 119.      (first pass)
   [INFO DRT-0199]   Number of violations = 0.        (fifth pass)
   eco_repair_func: no endpoint misses, the database stays as it is
   eco_repair_bist: no endpoint misses, the database stays as it is

The stage took 38 s on 6 threads and the two repair stages 14 s each. A
second run of the stage from the same inputs wrote a byte-identical
database. No endpoint missed in either mode, so the repair took none. The
picture ``runs/compact_eco/eco_cells.png`` marks the 168 new cells and the 84
removed ones: they stand in four groups in the south band, one under each
level-one memory's queue logic. ``runs/compact_eco/layout.png`` is the whole
layout, drawn as the others are.

The decaps that gave way leave 71,968 decaps (21 fewer than c2) with
274.0 pF between VDD and VSS at TT (274.3 pF before), 237.8 pF at SS and
325.9 pF at FF (``make CONFIG=haiphong_mpt_compact_eco decap-figures``).

Sign-off run E2
---------------

Run E2 was ``signoff run signoff/haiphong_mpt_compact_eco.toml --record``
on layout e2 (commit 26f593c), in 38 min 36 s:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 317 s
   PASS  equiv        6 of 6 items passed, 332 s
   PASS  rtl          6 of 6 items passed, 605 s
   PASS  slack        54 of 54 items passed, 730 s
   PASS  drc          3 of 3 items passed, 2237 s
   PASS  mutants      2 of 2 items passed, 2304 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS haiphong_mpt_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - c2, release 2.0 (run S9)
     - e2, release 2.1 (run E2)
   * - Setup, worst (bist SS)
     - +35.9 ps
     - +36.0 ps
   * - Setup, func SS
     - +102.2 ps
     - +70.5 ps
   * - Hold, worst (FF)
     - +12.0 ps
     - +12.0 ps
   * - Placed cells
     - 46,863
     - 46,947
   * - Cell area
     - 7,383.2 um2
     - 7,390.0 um2
   * - Synthesized cells
     - 38,551
     - 38,512
   * - Power at the virus
     - 54.44 mW
     - 54.47 mW
   * - Static IR drop
     - 5.795 mV
     - 5.806 mV
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - 100%, 99.0%
     - 100%, 99.0%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Cells added, removed, resized, moved
     - n/a
     - 168, 84, 0, 0 (goals 200, 84, 50, 0)
   * - Nets rerouted
     - n/a
     - 540 (goal 600)

Sign-off counts 540 rerouted nets: the 498 whose pins changed, and 42 more
whose wiring the router changed where it met the new wires. Its equiv check
proved the final netlist against the patched copy's synthesis, and its rtl
check against the patched copy. ``make CONFIG=haiphong_mpt_compact_eco
eco-equiv-final`` proved the final netlist against the patched copy at the
checker's default for the RTL's x.

Slack by mode and corner, setup and hold in picoseconds, from sign-off's
timing (S9 on c2, E2 on e2):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - func
     - +102.2, +39.4 before; +70.5, +39.4 after
     - +258.4, +25.4 before; +258.6, +25.4 after
     - +315.6, +12.0 before and after
   * - bist
     - +35.9, +39.4 before; +36.0, +39.4 after
     - +258.4, +25.4 before; +258.6, +25.4 after
     - +315.6, +12.0 before and after
   * - shift
     - +5,424.4, +39.4 before and after
     - +5,614.9, +25.4 before and after
     - +5,717.2, +12.0 before and after

Worst paths
-----------

The five worst paths of each kind, from sign-off's reports (S9 on c2, E2 on
e2), in picoseconds of slack:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - c2 (run S9)
     - e2 (run E2)
   * - func, setup at SS
     - 102.2, 103.7, 109.8 from a slot's half to the parity SRAM of memories
       2 and 0; 110.6 in memory 1's BIST compare; 111.2 to memory 1's H1
       SRAM
     - 70.5, 92.3, 94.2 from memory 3's ``head_half`` to its
       ``second_index``; 92.1 from memory 1's ``data_ready`` to its
       ``second_index``; 100.8 from memory 2's ``head_index`` to its
       ``head_match``
   * - bist, setup at SS
     - 35.9, 39.8, 42.0, 52.7, 64.5, all from memory 2's H1 wrapper's
       ``test_addr_q[0]`` to its SRAM
     - 36.0, 39.9, 42.1, 52.8, 64.6, the same paths
   * - func and bist, hold at FF
     - 12.0, 12.5, 12.6, 13.0, 13.5 from ``lk1_addr`` bits 3, 4, 7, 2 and 1
       to lookup 1's ``read_addr``
     - 12.0, 12.4, 12.6, 12.9, 13.5, the same paths

The functional setup paths now end at the registers whose next state the
patch copied in: the copied gates are the synthesis's small sizes, placed
into fill beside their fan-in, and the repair stage had nothing to mend at
+70.5 ps. The BIST and hold paths are those of c2, within 0.1 ps, since the
patch touches neither the SRAM wrappers nor the lookup ports.

DRC
---

The deck draws a fifth of the die's 465 windows. ``make
CONFIG=haiphong_mpt_compact_eco eco-drc-windows`` lists the 71 windows that
hold a changed cell or net (cells added or removed, fill and decaps changed,
and every segment of a changed net's wiring before and after) in
``runs/compact_eco/drc_windows.txt``, with the draw that checked each.

Run E2's default draw checked 37 of the 71 and found no marker beyond a
stock block's; release run S11 drew the same 93 windows on the same layout
and passed too. To reach the other 34, draws with seeds 11 to 33 were each
started with their own ``--out`` and stopped once they had written their
93 window clips, and the windows that each drew were read from those clips.
Seeds 31, 11, 17, 26 and 15 together hold the 34, and those five draws were
then run in full, each with its own ``--out`` and two jobs, beside run S11:

.. code-block:: text

   signoff run signoff/haiphong_mpt_compact_eco.toml --only drc --seed N --out DIR -j 2

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Draw
     - Changed windows drawn
     - Verdict
     - Run time
   * - default (E2, S11)
     - 37
     - PASS drc, 3 of 3 items
     - in the whole runs
   * - seed 31
     - 41
     - PASS drc, 3 of 3 items
     - 61 min
   * - seed 11
     - 30
     - PASS drc, 3 of 3 items
     - 59 min
   * - seed 17
     - 32
     - PASS drc, 3 of 3 items
     - 62 min
   * - seed 26
     - 30
     - PASS drc, 3 of 3 items
     - 60 min
   * - seed 15
     - 37
     - PASS drc, 3 of 3 items
     - 82 min, started last

The full draws drew the same windows as their stopped first starts. The
last window that only seed 15 holds is (21, 0), from x = 206.3 to 216.1 um
at the south edge, with a rerouted net and no changed cell. Every one of
the 71 changed windows has now been checked by at least one draw, and every
draw passed: ``make CONFIG=haiphong_mpt_compact_eco eco-drc-windows`` with
the seven folders ends with "71 windows hold a changed cell or net, 0 not
checked". ``runs/compact_eco/drc_windows.txt`` lists every changed window
with the draws that checked it. The windows that hold no change were drawn
only as far as these draws reach.

The ECO's own folder
--------------------

Release 2.1's RTL patch and recorded files moved from ``eco/`` into
``eco/compact_eco/``, which the configuration names as ``ECO_DIR``:
``mpt_l1_mem.patch``, ``start.md5`` (c2's checksums), ``netlist_patch.tcl``
and the proofs' own job files and checkers (``formal/*.sby`` and
``formal/*_check.sv``). Only the job files changed, in the paths of their
checkers. The scripts and make files that any ECO may use
stayed in ``eco/``, with the proofs' runner and their black boxes
(``eco/formal/run_proof.sh`` and ``eco/formal/cells.sv``). The copy of the
RTL takes the patches of ``ECO_DIR`` alone, and ``eco-split`` fails if a
patch, a checksum file or a file named as one of the records lies in
``eco/`` itself, or if the patch list names a file outside ``ECO_DIR``.

With the files in their new folder, in a clone with an empty build folder,
the layouts rebuilt byte for byte:

.. list-table::
   :header-rows: 1

   * - Layout
     - Command, wall time
     - DEF md5
     - Netlist md5
   * - c2, release 2.0
     - ``make CONFIG=haiphong_mpt_compact final``, synthesis included,
       116 s
     - c950dba4616d3ce9019bd5127699b49a, equal to ``start.md5``
     - 85a4a848cf1369a7d80b3b1ccfcd9dcb, equal to ``start.md5``
   * - e2, release 2.1
     - ``make CONFIG=haiphong_mpt_compact_eco eco-final`` after it, 74 s
     - 7dc7887ef72f761e74c86b2fe398f372, as recorded
     - 19c33ac664ca723600432b36182d17bf, as recorded

The start check printed ``OK`` for both of c2's files, the copy recorded
``eco/compact_eco/mpt_l1_mem.patch`` as its only patch, and the derived
netlist patch equalled the committed one (168 cells and 168 nets added, 84
removed). The ECO's checks that need no sign-off run all ended as recorded
above and in the test plan:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-split``, ``eco-split-bad``
     - passed; the bad inputs rejected (a patch copied into ``eco/`` of a
       scratch copy, and a patch list naming another folder's patch)
   * - ``eco-patch``
     - passed, the derived patch equal to the committed one, 25 s
   * - ``eco-proofs``
     - 3 proved, 0 failed: index 15 s, credit 37 s, premise 16 s,
       starved 121 s
   * - ``eco-proofs-bad``
     - all four refuted with a counterexample, as they should be
   * - ``eco-proof-window``, ``eco-proof-mutant14-window``
     - proved (held credit 24 s, window at the block 36 s; mutant 14 from
       windows of six 38 s)
   * - ``eco-proof-window-bad``, ``eco-proof-mutant14-module``,
       ``eco-proof-mutant14-bad``, ``eco-proof-mutant14-window-bad``
     - all refuted with a counterexample, as they should be
   * - ``eco-range``, ``eco-range-bad``
     - 0 of 9 depths failed; the frozen RTL rejected at depth 6
   * - ``eco-equiv-final``, ``eco-equiv-bad``
     - equivalent; the netlist with one XOR made an XNOR rejected
   * - ``eco-sim-depths``, ``eco-sim-depths-bad``
     - 0 of 7 depths failed; depth 4 failed in ``workload``
   * - ``eco-proof-mutant14``, ``eco-proof-window-direct``
     - undecided, so failed, as recorded in the test plan: time-outs after
       1,202 s at pdr frame 16 and after 1,502 s at frame 15

Not run: the whole sign-off and the own checks that read a sign-off run's
outputs (``eco-drc-windows`` among them), and ``virus`` and
``decap-figures``, which the move does not touch. Their results are those
of runs E2 and S11 on the same layout, which rebuilt byte for byte.
