Reset and BIST repair: layouts r18, c3, e3 and f5
=================================================

Every release up to 3.0 carried three faults of the reset and BIST logic,
all seen at the ports at depths 8 and 6:

- A BIST start taken while a short core reset acted ran BIST after the
  table clear, at some phases of the two clocks.
- At power-up, the register block could send a BIST start from its
  unknown state before its own reset acted, and BIST ran after the clear.
- ``lkN_rsp_data`` took the result of a lookup that the core reset
  dropped, at the edge at which the logic reset acted.

The first two had one cause. The core's status block acted on any change of
the command toggle once its own reset had ended, and the register block
sends from a lagging copy of the core's busy level, or from its power-up
state. Such a start arrived during the clear, the idle BIST engine held it,
and BIST ran after the clear. Commit 38bd593 makes the core follow the
toggle without acting while its registered busy level is high, which covers
its reset and the clear after it. The third came from the lookup output
register's clock gate, enabled by ``valid5`` alone, which the logic reset
clears only at the edge where it acts. The gate's enable now excludes the
logic reset. The two changes add four gates.

Tests
-----

Two bench tests and a directed power-up bench were added (commits 6e8cdc5
and 4a94add). Each fails on the RTL before commit 38bd593 and passes on it.
The figures below are from their first form, one run each (seeds 11 and
12):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Test
     - Depth 8, 1.0 ns
     - Depth 6, 1.0 ns
     - Depth 8, 0.833 ns
   * - ``bist_in_reset`` (12 resets of 4 cycles, start taken at the 1st or
       2nd ``reg_clk`` edge after ``rst_n`` falls)
     - FAIL at 3,631.75 ns: readies still low 283 cycles after ``rst_n``
       rose, back after 5,647 with BIST_STATUS 0x6; passes after
     - FAIL at 3,450.75 ns; passes after
     - FAIL at 2,973.8 ns; passes after
   * - ``reset_hold`` (6 resets of 6 cycles after bursts on all three
       lookup ports)
     - FAIL at 1,454.5 ns on all three ports; passes after
     - FAIL at 1,462.5 ns; passes after
     - FAIL at 1,237.2 ns; passes after
   * - ``make sim-powerup``, the given power-up state
     - FAIL at 265.5 ns, BIST_STATUS 0x1; readies at 263.5 ns after
     - FAIL at 265.5 ns; passes after
     - FAIL at 221.4 ns; readies at 219.8 ns after

In the simulator at depth 8 the two bench runs fail before the repair too
(3,731.75 and 1,454.5 ns) and pass after. The twelve earlier runs pass on
the repaired RTL in both simulators at depth 8 and in Verilator at depth 6
and 0.833 ns.

Sign-off's design check takes at most 12 bench runs, and CI's function
step failed on the 14 ("bench/runs: 14 runs (at most 12)"). Commit 1b17af7
runs the two tests after ``reset_edges`` in its run,
``+test=reset_edges,bist_in_reset,reset_hold +seed=10``. That run fails on
the RTL before the repair in ``bist_in_reset`` (round 3, readies still low
283 cycles after ``rst_n`` rose, BIST_STATUS 0x6 at 11,754.6 ns), and on
the repaired status block with the old lookup path in ``reset_hold`` (all
three ports, from 12,252.5 ns). On the repaired RTL the 12 runs pass in
Verilator at depths 8 and 6 and at 0.833 ns, and in the simulator at depth
8. Sign-off's design, bench, coverage and mutants checks passed on it at
depth 8, with 30 of 30 mutants caught over all modules and 20 of 20 in
control logic.

Weaknesses of these tests:

- In ``bist_in_reset`` only the starts taken at the second ``reg_clk``
  edge after ``rst_n`` falls catch the fault. A start at the first edge
  reaches the core while its logic reset still acts.
- In ``reset_hold`` only resets that fall one or two edges after the last
  lookup catch the fault.
- The power-up bench catches the fault only from the given state. None of
  200 random start states failed before the repair. It runs on the RTL
  only, not on a netlist.
- The new bench runs were run on netlists only as sign-off's gate-level
  check runs the bench.

Layouts
-------

Every release carries the repaired RTL in a new layout. Each was built by
the released flow and settings of its configuration, unchanged, so the
layouts differ from r17, c2 and f4 only as far as the four added gates
move placement, the clock tree and repair. Release 2.1's ECO was derived
again on c3 (below). The router's figures at the last stage, in the
functional mode (the ECO's after its BIST repair):

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 14 14 26

   * - Layout
     - Commit
     - Setup WNS
     - Hold WNS
     - Cells
     - Router violations, DEF
   * - r18 (default)
     - 38bd593
     - +48.1 ps
     - +15.0 ps
     - 51,617
     - 0, 3e324e43...
   * - c3 (compact)
     - 38bd593
     - +64.3 ps
     - +13.2 ps
     - 46,643
     - 0, 92c97306...
   * - e3 (ECO on c3)
     - 1fee007
     - +33.3 ps
     - +13.2 ps
     - 46,726
     - 0, bde55e4f...
   * - f5 (1.2 GHz)
     - 38bd593
     - +18.0 ps
     - +20.4 ps
     - 53,727
     - 0, 13186609...

Every layout was built twice, in a working clone and in the clean clone of
its release run, with the same DEF and netlist.

Release 2.1's ECO on c3
~~~~~~~~~~~~~~~~~~~~~~~

The netlist patch is derived from the start layout's netlist and the
patched RTL's synthesis, so it was derived again from c3's netlist
(commit 1fee007): 178 cells and 178 nets added and 95 cells removed, among
them four hold buffers on the old next-state cones, where c2's patch added
168 and removed 84. 530 nets change pins (c2: 498). The ECO's size goals
were set from this patch before its first sign-off run, with release 2.1's
margins for repair and the router: 210 cells added, 95 removed, 50 resized,
none moved and 632 nets rerouted. The frozen table excepts exactly the 95
removed cells, and the start checksums are c3's. On e3 sign-off's frozen
check counted 178 added, 95 removed, none resized or moved, and 590 nets
rerouted. c2's patch and checksums are kept in ``eco/compact_eco/c2/``.

The ECO's picture and its list of changed DRC windows skipped DEF
components written with ``+ SOURCE TIMING`` (hold and repair buffers), so
the first picture of e3 counted 91 removed cells, and counted 63 decaps
swapped for smaller decaps or fill as resized. Commit b907436 reads those
cells and leaves passive swaps out: 178 added, 95 removed, none resized.
The list was not read on e2 with the fix. On e2 the patch removed no hold
buffer and repair added and resized no cell (sign-off: 168, 84, 0), so its
list is expected to be unchanged, but that was not checked.

Sign-off
--------

Run S29 was a whole sign-off of r18 in the working clone at commit 38bd593,
before the new bench runs were added. It passed 28 checks and failed record
on one figure alone: ``excepted_endpoints`` 4290 against 4276 recorded
(``fail excepted_endpoints: 4290, recorded as 4276 (within 0.02)``). Runs
of the exceptions check alone with ``--record`` on r18, f5, c3 and e3
renewed that figure of each configuration (4290, 4294, 4258 and 4258, from
4276, 4284, 4252 and 4252), with every exception still matching paths and
carrying its reason. Every other figure of S29 lay within its recorded
bound.

The 14 endpoints were traced later, by sign-off timing runs with ``--only
timing`` on r17 (commit 200450d, DEF d760f853) and r18 and the router's
timer on the same extraction. Every one of them belongs to the bound on the
raw core reset (timing constraints, the ``set_max_delay`` and
``set_false_path -hold`` from ``rst_n``), which covers 2 endpoints on r17 and
4 on r18 in ``func`` and ``bist``, and 1,936 and 1,939 in ``shift``. The
other exceptions cover the same counts on both. The joined endpoints are
gate inputs on the path from ``rst_n`` through the scan bypass of the core
reset (``logic_reset = test_mode ? raw_reset : logic_reset_q``), where the
held ``test_mode`` ends the path. On r18 synthesis merged that bypass with
the repaired guard into one AO32 gate (``_54543_``), which drives
``core_busy_level``, ``bist_start`` and the ready registers and takes the raw
reset on two pins (A2 and A3). On r17 the reset met one NAND input there.

.. code-block:: text

   endpoints of paths from rst_n, SS func   r17                r18
                                            _44208_/A          _44179_/A
                                                               _54543_/A2
                                                               _54543_/A3
                                            first_q$_DFF_P_/D  first_q$_DFF_P_/D

CI at commit 684a451 failed its function step in every configuration:
sign-off's design check takes at most 12 bench runs, and the two new runs
made 14. Every other step passed. Commit 1b17af7 joined the two tests to
the ``reset_edges`` run (above).

Release runs
~~~~~~~~~~~~

Each release run ran ``make CONFIG=... signoff SIGNOFF_ARGS=--release`` in a
clean clone of its commit beside the project folder, so that the lock is
compared, with an empty ``build/`` and HOME, one at a time. S30 built its
layout inside the same command. For S31 to S35 ``make final`` (``make
eco-final`` for the ECO) built the layouts in the clean clone first, while
the run before was going, and the command then found every stage built.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Run
     - Release, layout
     - Commit
     - Verdict
   * - S30
     - 1.2.1, r18
     - 6b0e126
     - SIGNOFF PASS, 29 passed with lock and record; every own check passed
       (``runs/signoff_s30.txt``, ``runs/own_s30.txt``)
   * - S31
     - 3.0.1, f5
     - 6b0e126
     - SIGNOFF PASS, 30 passed with lock, frozen against r18 and record;
       every own check passed (``runs/fast/signoff_s31.txt``,
       ``runs/fast/own_s31.txt``)
   * - S32
     - 2.0.1, c3
     - 6b0e126
     - SIGNOFF FAIL on record alone: ``fail setup_slack_ns: 0.070112,
       recorded as 0.035858 (within 0.02)``. 28 passed and every own check
       passed (``runs/compact/signoff_s32.txt``)
   * - S33
     - 2.1.1, e3
     - e4ae076
     - stopped at its start, since its recorded slacks were e2's
   * - S34
     - 2.0.1, c3
     - fe1bb16
     - SIGNOFF PASS, 29 passed with lock and record; every own check passed
       (``runs/compact/signoff_s34.txt``, ``runs/compact/own_s34.txt``)
   * - S35
     - 2.1.1, e3
     - fe1bb16
     - SIGNOFF PASS, 30 passed with lock, frozen against c3, goals and
       record; every own check passed, the ECO's range check, proofs and
       equivalence included (``runs/compact_eco/signoff_s35.txt``,
       ``runs/compact_eco/own_s35.txt``)

S32 failed record because c3's worst setup path, functional into an SRAM
address pin at +70.1 ps, beats the +35.9 ps recorded for c2 (a BIST path
into an SRAM data pin) by more than the 20 ps bound. Runs of the slack
check alone with ``--record`` renewed the slacks of c3 (+70.1 ps setup,
+8.4 ps hold) and of e3 (+53.7 ps, +8.5 ps), commit fe1bb16, and S34 and
S35 ran at that commit. c3's hold slack is 3.6 ps less than c2's, on
lookup 0's address input at FF. S32 and S34 caught 29 of 30 mutants and 19
of 20 in control logic; the two survivors, 14 and 100, are release 2.0's,
listed in the README.

Figures
~~~~~~~

Sign-off's figures of each release run, against the release before the
repair (S25 on r17, S18 on f4, S10 on c2, S11 on e2). Slacks are the worst
over every mode at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Figure
     - r17 / r18
     - f4 / f5
     - c2 / c3
     - e2 / e3
   * - Setup
     - +51.5 / +62.2 ps
     - +17.0 / +29.1 ps
     - +35.9 / +70.1 ps
     - +36.0 / +53.7 ps
   * - Hold
     - +14.8 / +14.5 ps
     - +20.3 / +17.9 ps
     - +12.0 / +8.4 ps
     - +12.0 / +8.5 ps
   * - Skew at SS (own)
     - 67.9 / 53.3 ps
     - 56.9 / 54.7 ps
     - 57.8 / 56.8 ps
     - 57.9 / 56.8 ps
   * - IR on VSS at 1.25 times (own)
     - 1.10 / 1.09%
     - 1.30 / 1.28%
     - 1.15 / 1.10%
     - 1.15 / 1.10%
   * - Power
     - 54.86 / 55.30 mW
     - 65.24 / 65.44 mW
     - 54.44 / 54.61 mW
     - 54.47 / 54.64 mW
   * - Placed cells
     - 52,212 / 51,617
     - 53,838 / 53,727
     - 46,863 / 46,643
     - 46,947 / 46,726

DRC of the ECO's changes
~~~~~~~~~~~~~~~~~~~~~~~~

58 windows of e3 hold a changed cell or net. The deck's default draw in S35
checked 29 of them. Five further draws were run on e3 with their own
``--out`` and two jobs each (``signoff run
signoff/haiphong_mpt_compact_eco.toml --only drc --seed N -j 2``): seeds 31,
15, 11, 17 and 26, the draws that had covered e2's windows. Each passed,
with 3 of 3 items, in 28 to 31 minutes beside the release runs. Seeds 31
and 15 were run first. The windows that they and the default draw left
were matched against the draws that held them on e2, which chose 11, 17
and 26. Together the six draws checked all 58
(``runs/compact_eco/drc_windows.txt``: "58 windows hold a changed cell or
net, 0 not checked"). The windows that hold no change were checked only as
far as these draws reach.

Depth bench and models
~~~~~~~~~~~~~~~~~~~~~~

``make sim-depths`` and ``make model`` were run at commit 67d468c, whose RTL
is release 1.2.1's. Every line of the run list passed at every depth from 6
to 12, with the update rate and the lowest slacks of the earlier RTL. The
three models passed and caught their planted faults. They read no RTL, so
this run confirms only that they still build and pass.

.. code-block:: text

   depth 8:       FIGURE update_rate_pct 25
   depth 8:       update rule edge: lowest slack 5 cycles (up0, first credit on memories 0 and 2, shift 0, half 0), ...
   depth_bench: 0 of 7 depths failed
   model l1_mem: pass        202464 states, 15497120 rules fired in 71s.
   model pipeline: pass      524977 states, 3942153 rules fired in 41s.
   model l1_rate: pass       484421 states, 2870067 rules fired in 29s.

Delay on r18's worst functional path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's timer was run on r18 with the extraction of a sign-off run
with ``--only timing`` (setup +62.2 ps, hold +14.5 ps, as in S30), one corner
and mode a session (``flow/corner_paths.tcl``, then a report to and through
the pin). The worst setup path at SS in ``func`` reads +59.1 ps. It runs
from ``u_l1_2.slot_half[0]`` through 13 gates of the read issue and the
BIST select to ``u_l1_2.u_sram_h1.u_ram/addr_in[0]``. The last cell is
the hold buffer ``hold12943`` (HB1xp67), which takes 102 ps of the path at
SS. It is the only delay cell on the path.

The buffer sits on the pin's own segment, which the functional and BIST
paths share. At FF it delays the pin by 40.7 ps, and the pin's hold slack
with it is +40.3 ps in ``func`` (from ``u_l1_2.request_row[0]``) and
+65.4 ps in ``bist``. Without it the functional hold at the pin would be
about zero against the SRAM's 50 ps hold time. Unlike r17's, this delay is
needed by functional hold, not by BIST alone.

.. code-block:: text

   scene        pin            delay (ps)  arrival (ps)  slack (ps)
   SS func max  hold12943/A          21.0        1090.0
   SS func max  hold12943/Y         102.0        1192.0        59.1
   FF func min  hold12943/Y          40.7         317.0        40.3
   FF bist min  hold12943/Y          39.4         330.6        65.4

What was not run
~~~~~~~~~~~~~~~~

- DRC beyond the default draw on r18, c3 and f5, in these runs. Later draws
  are in the record of the further DRC draws.
- The views of e3 against c3 (``eco/compare_views.py``). The integration
  notes keep e2's comparison, marked as e2's.
- Sign-off's timer with release 1.2's SRAM figures on c3. The router's
  timer gives 969.1 ps (func) and 949.3 ps (bist) on its own extraction.
