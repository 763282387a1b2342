Design review
=============

The plan of the block was reviewed before design work by reviewers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show. A
second reading of the plan and the requirements added the cases R-1 to R-3.
Each fault below was fixed in the plan, and the specification is the fixed
version. The last column names the test or run that covers the case. Bench
runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Under the virus, lookups 0 and 1 read one half in 8 of every 16
       cycles. Drains done one at a time (capture, parity two cycles later,
       then the next) finish 3 entries in 16 cycles, an update rate of
       18.75% against 25%, at every depth.
     - high
     - Pipelined drain: at most two drains in flight, never two on one row,
       each forwarding its captured row, so that a free cycle can finish an
       entry.
     - Level-one model; bench ``workload`` (update_rate_pct, goal at least
       25); bench ``turns``.
   * - DR-2
     - Lookups 0 and 1 go on at one a cycle after their burst. Memory 0
       never has a free SRAM for a drain, its cache fills and ``up0_ready``
       stays low although update 0 keeps to its rate.
     - high
     - A rate meter on each lookup port. A port above its rate loses ready
       for one cycle whenever a memory that it reads has been starved for 8
       cycles. Within their rate lookups never stall.
     - Bench ``overrate``; level-one model (progress).
   * - DR-3
     - At depth 4 the rule ceil(3D/4) + floor(n/4) admits updates in cycles
       0 to 3 and 7, but the first entry is free no earlier than cycle 8, so
       ready falls within the rule. Depths 5 to 7 fail alike.
     - medium
     - The update rule is derived from the credit round trip R: D updates in
       any n < R cycles, D + floor((n - R)/4) in any n >= R, for every depth
       from 4 to 12.
     - Pipeline model (R); bench ``workload`` and ``random`` drive both
       update ports at the edge of the rule. At depths 6 and 7 the workload
       stalled the update ports within the rule until the row rule changed
       (C-1 to C-4). ``make sim-depths`` now passes every run at depths 6 to
       12; depth 4 cannot carry one update every four cycles (C-2), which
       the record of the write-cache depth lists.
   * - DR-4
     - A lookup accepted in the cycle of a BIST start reaches the SRAM pins
       when BIST owns them, and a cache entry captured before the start
       writes stale parity over cleared rows. The select, held by case
       analysis, is timed only in shift mode.
     - high
     - A start lowers every ready and waits until the pipelines are empty
       and the caches drained. SRAM enables are low two cycles either side
       of each select change, which is the reason for the case analysis. The
       table is cleared after BIST.
     - Bench ``bist`` (start in mid-traffic, then lookups of cleared
       entries); assertion on the enables around select changes.
   * - DR-5
     - If an update takes the other port's same-cycle X, X0 and X1 form a
       loop. If neither does, the next lookup returns D0 ^ D1 ^ B0 ^ B1.
     - high
     - One-sided rule: update 1 takes update 0's X of the same cycle, never
       the reverse. The pair is flagged in cycle 1 and the serial path in
       cycle 4 is budgeted.
     - Bench ``collisions``; pipeline model; placed timing of cycle 4.
   * - DR-6
     - A poll a few ``reg_clk`` cycles after a BIST start reads the previous
       run's done and fail bits. Initialization status can read done through
       a core reset alone.
     - medium
     - A write that crosses to ``clk`` is acknowledged only once a snapshot
       echoing its command toggle has arrived. The core's reset state is
       synchronized into the register block.
     - Bench ``registers`` (poll right after each start); bench
       ``core_reset`` (status read during the reset).
   * - DR-7
     - ``rst_n`` falls 300 ps after an edge with ``lk0_valid`` high.
       ``lk0_ready`` stays high to the next edge, where the upstream counts a
       transfer that the reset then drops. Update ports and ``reg_ack``
       alike.
     - high
     - Ready outputs and ``reg_ack`` fall from the synchronized reset
       request one edge before the logic reset acts, so no transfer is taken
       at an edge where the logic is in reset (see R-3 for why the gate is
       not asynchronous).
     - Bench ``core_reset``, ``reg_reset`` and ``reset_edges``.
   * - DR-8
     - Each SRAM clock pin is at the top of its macro, 84 um from the nearest
       register. The wire gives 73 to 115 ps of slew against ASAP7's 60 ps,
       and its lateness eats the 80 ps skew budget.
     - medium
     - A clock buffer at the north end of each channel drives the two facing
       SRAM clock pins.
     - Sign-off clocks check (clock slew); the project's skew script.
   * - DR-9
     - With checkerboard bumps no one-net strap lies under every bump. The
       SRAM row draws about 1.4 W/mm2 and its drop, scaled from a measured
       ASAP7 case, is about 2.5% against 2.4%.
     - high
     - Paired VDD and VSS straps under every bump column on M9 and every
       bump row on M8, each bump on its own rail's strap. Strap widths over
       the SRAM row and the south third are set from the drop map.
     - Sign-off ir at the virus power; the project's IR map at 1.25 times.
   * - R-1
     - Lookup 0 in every even cycle and lookup 1 in every odd cycle, each
       within its rate, give memory 0 one read every cycle. A drain that
       needs both halves in one cycle (capture one, write the other) never
       starts, and ``up0_ready`` stays low. The meter does not help because
       neither port is above its rate.
     - high
     - The capture and the data write are separate steps, capture first. A
       lone read is served directly or rebuilt so that each step gets its
       SRAM, and the captured row forwards from the capture on.
     - Level-one model; bench ``turns``.
   * - R-2
     - After one BIST start the command toggle and the core's copy are both
       1. A core reset alone clears the copy, the core sees a difference and
       runs BIST that nobody asked for. A register reset alone clears the
       toggle, with the same effect during live traffic.
     - high
     - After a reset of either domain the core adopts the synchronized
       toggle without acting. A start written during a core reset is
       acknowledged and dropped.
     - Bench ``reset_bist``.
   * - R-3
     - An asynchronous gate on ``lk0_ready`` changes it inside the setup
       window of the running ingress pipeline, and the synchronous-reset
       flops take an asynchronously asserted reset as data, so
       ``lk0_rsp_valid`` can go metastable. No timing check sees either.
     - high
     - Both resets assert through their synchronizers too. Ready falls from
       a flop one edge before the logic reset acts, so every output changes
       only at a clock edge.
     - Bench ``reset_edges``; sign-off timing of the ready outputs against
       their 450 ps budget.

The drain scheduling was changed after RTL freeze, so that a capture may
follow a drain of the opposite half on its row once that drain's data write
has issued. The change was reviewed in the same way, by a reader given only
the requirements and the specification, who found the cases C-1 to C-4 and
no fault in data or parity with two drains on one row.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - As written, a read that meets a drain slot in the cycle after its
       capture could take the slot's captured-row register before the
       register is loaded, and return the previous drain's row.
     - medium
     - None needed in the RTL: the compare runs in the read's issue cycle
       against the slots as they will be in the SRAM cycle, so only a read
       issued after the capture selects the captured row, and its result is
       formed after the load. The specification now says so.
     - Level-one model (planted fault 1 shows the captured-row forward is
       needed); every bench run through the level-one memories.
   * - C-2
     - At depth 5, updates at cycles 0, 4, ..., 20 are 6 in 21 cycles, above
       the 5 that the rule allows with R = 20. At depth 4, lookups 0 and 1
       together in cycles 6 to 13 hold the first entry to cycle 18, so the
       update in cycle 16 of a one-in-four stream finds no credit.
     - medium
     - R depends on the depth: 20 for 6 to 12 and 17 at depth 5, the
       largest that admits a one-in-four stream there (16 failed on the
       bench by one cycle). At depth 4 no R carries one update every four
       cycles, so the accepted range of the depth starts at 5.
     - ``make sim-depths`` (record of the write-cache depth); the bench's
       ``turns`` run drives one update every four cycles and pairs at the
       edge of the rule.
   * - C-3
     - The derivation counted only two reads of one half as blocking, and
       claimed cycles with every SRAM free. Behind a burst of 12 of update
       1's reads on memory 1, the first entry of update 0 returns its credit
       in cycle 20, not 18.
     - low
     - Count cycles with at most one read, three for a drain. The first
       credit is usable in cycle 20 at worst, 3 cycles before the rule
       needs it.
     - Specification, section Updates; the level-one rate model.
   * - C-4
     - The cycle in which a drain slot takes a new capture was unclear, and
       the stated halving of the drain rate held only for one reading.
     - low
     - The specification gives the cycles: last write in L, the entry leaves
       after L + 1, and the slot takes a capture from L + 1.
     - Bench ``workload`` at depths 6 to 12.

The drain rate model then found case C-5, which changed the steering of a
lone read, and that change was reviewed the same way (C-6 to C-8). The
bench found C-9 and C-10 after it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-5
     - Lookups 0 and 1 within their rate repeat two cycles without reads, a
       lone read on the half that the next capture reads, and two cycles of
       two reads on one half. The lone read freed the oldest drain's parity
       write, the capture waited, memory 0 drained one entry every five
       cycles, and ``up0_ready`` fell within the rule at every depth.
     - high
     - A lone read frees a data write first, then the capture of the oldest
       waiting entry, then a parity write.
     - Drain rate model at depths 4 and 5 with free reads (planted fault 2
       is the old steering); bench ``turns``.
   * - C-6
     - With the capture and data write of the next entry ahead of a parity
       write, lookups 0 and 1 on H0 in cycles 6 to 13, none in 14 and 15,
       one read in 16 and 17 and two in 18 and 19 hold the first entry's
       parity write to cycle 20, so its credit is usable in cycle 22, not
       20, and R = 20 leaves one cycle instead of three.
     - medium
     - None in the RTL: the rule still holds. The specification gives the
       first credit in cycle 22 for that order and the margin of one cycle.
       The RTL issues the parity write first (C-10), so the credit returns
       in cycle 19.
     - Drain rate model with free reads at depths 4 and 5. Bench ``turns``,
       first-credit rounds at the C-6 reads and 4 cycles either side, at
       depths 6 to 12: no update waited, lowest slack 5 cycles (4 to
       spare), at the C-6 alignment.
   * - C-7
     - The derivation assumed cycles free of reads, but lookup 0 in even
       cycles and lookup 1 in odd cycles leave none, and the queue then
       drains through lone reads alone.
     - low
     - The specification counts three kinds of cycle, and bounds the cycles
       with two reads against those without.
     - Level-one model, one-read environment (every entry leaves within 8
       cycles); drain rate model.
   * - C-8
     - "One entry a cycle when successive entries share a half" cannot hold
       with two drains in flight, each holding its slot for three cycles.
     - low
     - The specification gives two entries every three cycles.
     - None needed beyond the text.
   * - C-9
     - Found by the bench, not the review: with two drains on one row, a read
       of the younger entry's half matched that draining entry and the older
       drain's captured row, the old word of that half, and the forwarding
       sources are ORed, so the lookup returned a mix of both.
     - high
     - A captured row forwards only where no entry of the read's half and
       row forwards (commit 8fc3bc6).
     - Bench ``random`` (seed 1) in the simulator at depth 8 and in
       Verilator at depth 12.
   * - C-10
     - Found by the bench, not the review: the specification gave the
       steering order as a data write first, oldest drain first. The RTL and
       the drain rate model take the oldest drain's next step first, so in
       the reads of C-6 the older entry's parity write issues in cycle 17,
       ahead of the younger entry's data write, and the schedule of C-6 does
       not occur.
     - low
     - The specification now states the order that the RTL has. The rule
       keeps R = 20, which covers the slower order of C-6 too.
     - Bench ``turns``, first-credit rounds, and the drain trace of the
       first round (test plan, section "First credit behind a lookup
       burst").

The reviewers also noted that the kit's SRAM model ORs each write into the
old word, so every simulation of the project uses its own behavioural model
of ``fakeram_256x128``.

Found sound by the reviewers: captured-row forwarding keeps parity right with
either write first, merging only into entries not yet draining, the
level-two coding over sequences of updates on both ports, the 6-cycle
latency, 53% utilization with about 7,000 um2 of cells, the macro row at
291 of 300 um, 0.43 um a
south-edge pin, and 3% / 1.25 = 2.4%.

Compact derivative
------------------

The plan of the compact derivative (specification, section Compact
derivative, first written for depth 7) was read by one reviewer with the
requirements, the plan, the limits and the released project, hunting in turn
ordinary operation, limits and mode changes, and the budgets. The four faults
below were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CD-1
     - The release core is row-limited, and the layout check accepted any
       starting utilization below 53% in that case, so the depth-8 outline
       or one a little smaller passed every check with the smaller netlist
       and recovered no area.
     - high
     - The derivative's limits hold the die below 46,700 um2 until its
       outline is pinned at freeze. The layout check holds the starting
       utilization within 1% of 53% (52.47% to 53.53%) also where the SRAM
       row sets the width.
     - Sign-off goal on ``die_area_um2``; ``make check-layout``;
       ``make CONFIG=haiphong_mpt_compact check-outline-bad``, which fails
       the depth-6 netlist in the depth-8 outline at 51.02% (record of the
       compact derivative's layout).
   * - CD-2
     - A missing or misspelt define fell back to the RTL's default of 8, and
       synthesis, bench, gate-level runs, coverage, mutants and equivalence
       all saw one consistent depth-8 design. The bench accepts any depth
       from CONFIG.
     - high
     - The RTL has no default for ``MPT_CACHE_DEPTH``, so a build without
       the define stops, and both design descriptions set it. An own check
       reads CONFIG from the derivative's final netlist.
     - ``make own-config`` on the final netlist, and ``make own-config-bad``,
       which fails on the depth-8 netlist; ``make own-define-bad``, which
       shows make and the RTL read stopping on a misspelt define.
   * - CD-3
     - The equivalence reference was written from the RTL files alone, so
       the derivative's netlist would be compared with a depth-8 reference
       and fail.
     - medium
     - Every reader takes the define from the design description:
       synthesis, the equivalence reference, every simulation, the reference
       model, the virus stimulus and the views.
     - CI's equivalence of the derivative's placed netlist, the same
       equivalence job on the final netlist of layout c2 (verdict kept in
       ``tools/logs/equiv_final_compact.txt``), and sign-off's equivalence
       of its final netlist (release run S10).
   * - CD-4
     - Depth 7's 47,591 placed cells came from an older RTL in the depth-8
       outline. With the released flow depth 7 would land near 48,700 and
       depth 6 between about 46,800 and 47,800, so depth 6 might come nearer
       48,000.
     - medium
     - Depths 6 and 7 from the released RTL were each taken through the
       clock tree and the repairs in their own 53% outline, and the count
       after the last repair decided.
     - Runs t6 and t7 (record of the compact derivative's depth): 46,863
       and 49,410 cells, so depth 6.

The reviewer also noted that bursts fall to the chosen depth, which the
derivative's integration notes state, that the virus stimulus took depth 8
by default, and that the power, flow and synthesis settings were fixed to
one configuration. The virus stimulus now takes the depth from the design
description and checks it against CONFIG, and each configuration has its
own settings under ``config/`` and ``flow/config/``.

Found sound by the reviewer: the update rule at depth 7, the 6-cycle
latency, no depth dependence in reset, BIST, scan or CONFIG, channels of at
least 15 um, south pins about 0.42 um apart, and the bump columns and rows
in the smaller die.

Functional ECO of the compact derivative
----------------------------------------

The plan of release 2.1 (specification, section Functional ECO of the
compact derivative) was read by one reviewer with the requirements, the
plan, the locked limits and the released project, hunting ordinary
operation, limits and mode changes, and the budgets. The five faults below
were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - The RTL changed in place. Both configurations read
       ``rtl/mpt_l1_mem.sv``, so at depth 6 the change would give other
       logic, layout c2 could no longer be rebuilt with release 2.0's
       checksums, and neither the ECO's start nor the released RTL that the
       proof compares against could be rebuilt from a clean checkout.
     - high
     - ``rtl/`` and the frozen scripts stay as released. The change is a
       patch in ``eco/compact_eco/`` that make applies to a copy, and the
       copy feeds the ECO's synthesis, reference, bench and proofs.
     - The ECO's start check (``eco-start``) against c2's recorded DEF and
       netlist checksums in every build of the ECO, release run S11
       included; r16 and c2 rebuilt byte for byte from a clean clone of the
       release commit (record of release run S11, section Rebuilds of
       releases 1.1 and 2.0). ``eco-split``, before every patched copy and
       in CI and ``own-checks``, fails if a patch lies in ``eco/`` itself or
       the patch list names a file outside ``eco/compact_eco/``, so no
       other ECO's patch reaches the copy (``eco-split-bad`` shows both).
   * - EC-2
     - The equivalence default restored for both configurations. The job
       is shared by both and by CI, and with the frozen RTL's x no longer
       free the released depth-6 proof ends undecided, so every landing
       fails CI.
     - high
     - The frozen job stays. The ECO has its own job at the checker's
       default, run against the patched copy.
     - CI on both frozen configurations; ``eco-equiv`` of the ECO's final
       netlist (proved) and ``eco-equiv-bad`` (rejected).
   * - EC-3
     - A hollow proof of a survivor. Survivor 14 changes ``step_issued`` of
       memory 1, which drives its own ``wait_count`` and ``starved``, so a
       proof that ``starved`` never rises in the unmutated RTL says nothing
       of the mutant.
     - medium
     - Prove the premise that the mutants share with the RTL (at depth 6 an
       update port takes at most 7 transfers in any 8 cycles, so memories 1
       and 3 never have two reads in 8 cycles in a row), or prove each
       mutant equal to the RTL at the ports.
     - ``eco-proof-premise``, and ``eco-proof-premise-bad``, which fails at
       depth 8 (verification plan, section Functional ECO of the compact
       derivative). The premise covers survivor 100. For survivor 14 it is
       not enough (``eco-proof-mutant14-module``), and the tighter window
       of ``eco-proof-window``, with ``eco-proof-mutant14-window``, covers
       it; both fail on their bad inputs.
   * - EC-4
     - The ECO's size unbounded. An ECO's detailed route also opens
       untouched nets, the frozen list holds no wiring, and no goal bounds
       cells moved or nets rerouted, so any amount of change passes, and a
       moved clock or neighbour can lose hold (+12.0 ps at FF) with no
       repair.
     - medium
     - The changed nets are routed with the other wiring held and the
       opened nets counted. The ECO's configuration has goals on the frozen
       figures, set from the patch's size before the first run, and the
       repair takes any endpoint that misses.
     - Sign-off's frozen check and goals in run E2 and the release run; the
       record's list of missed endpoints (none).
   * - EC-5
     - DRC misses the change. The deck draws 93 of c2's 465 windows, and
       the patch sits in the caches of four memories, so one draw almost
       never holds every changed window.
     - medium
     - Further draws until every window that holds a changed cell or net
       has been checked, or the record says which were not.
     - ``drc`` runs with further seeds, each with its own output, and
       ``eco/drc_windows.py``'s list of the changed windows with the draw
       that checked each (record of the ECO, section DRC).

The reviewer also noted that the ECO's configuration needs locked limits
under its own name, which the lock now holds with the compact limits.

Found sound by the reviewer: the reads named match the RTL, the checker's
default for the RTL's x is the strict setting that a proof of
unreachability needs, the frozen kinds named match sign-off's, keeping
neither logic nor netlist suits a functional change, the result is proved
against the patched copy and its synthesis, the functional and BIST modes
are repaired together, and the outline lies inside the pinned die area.

Speed grade: 1.2 GHz
--------------------

The plan of release 3.x (specification, section "Speed grade: 1.2 GHz") was
reviewed with the requirements, the plan, release 1.1's locked limits and
the released project, hunting ordinary operation, limits, errors and mode
changes, and the budgets. The five faults below were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FG-1
     - The bench runs ``reg_clk`` too fast. It sets the register period to
       4.01 core periods, so every run at 0.833 ns clocks ``reg_clk`` at
       3.34 ns, faster than the specification's 4.0 ns, and the real 4.8:1
       ratio is never simulated.
     - high
     - The bench gains a register-period option whose default is today's,
       the grade's runs set 4.0 ns from its description, and the interface
       states the register windows at 4.8:1.
     - The grade's 12 bench runs at 0.833 and 4.0 ns in Verilator and
       four-state in the simulator, and sign-off's bench check in run S14;
       the released configurations' runs at 4.01 core periods; 240 further
       runs, and ``make sim-windows``, which holds a directed bench to the
       interface's windows at both grades and fails with a longer
       synchronizer (test plan, section "1.2 GHz grade").
   * - FG-2
     - An added lookup stage fails the locked bench, which expects each
       response exactly 6 cycles after acceptance, and moves the update
       rule's R = 20 and CONFIG's latency field.
     - high
     - No fix may add a cycle at any port: only duplicated registers,
       logic moved within a stage, or stages inside BIST.
     - The grade runs release 1.1's RTL unchanged, no patch was needed
       (record of layouts f1 and f2); the locked bench on that RTL and
       CONFIG read from the final netlist (``own-config``) after run S14.
   * - FG-3
     - The SRAM is timed on its typical view with a 10% derate and an
       undrated 50 ps setup check, while the kit's cells are 1.37 to 1.58
       times slower at SS than at TT, which hides 20 to 30 ps at every SRAM
       pin at 0.833 ns.
     - high
     - Late derate of clock-to-output and setup check by the kit's SS-to-TT
       ratio, early derate of clock-to-output by its FF-to-TT ratio, hold
       check typical; the minimum period given with and without.
     - The grade's constraints (1.59 late, 0.67 early, from
       ``scripts/sram_derates.py``; timing constraints, section "SRAM
       derates"); sign-off timing in runs S14 and S18; ``make
       min-period``; ``make sram-stacked`` with the 5% OCV stacked on the
       derates.
   * - FG-4
     - No single source for the period. The constraints, synthesis, the
       views, insertion, skew, check-views and the bench's make targets
       read 1.0 ns, so views and a virus stimulus built at 1.0 GHz pass
       their own checks and only sign-off sees 0.833 ns.
     - medium
     - Every reader takes both periods from the grade's design
       description, and check-views and the virus check compare the period
       that they read with the locked 0.833 ns.
     - ``check-views-period-bad`` and ``virus-period-bad``, each failing on
       release 1.1's 1.0 ns build; check-views and the virus check passing
       in runs S14 and S18.
   * - FG-5
     - An RTL fix in ``rtl/`` breaks the frozen ECO's readers: its proofs
       read ``rtl/`` with only the depth define, and its planted copies
       and netlist patch depend on the exact text.
     - medium
     - Release 1.1's RTL stays unchanged; any fix is a patch in its own
       folder applied to a copy.
     - ``rtl/`` is unchanged; r16, c2 and the ECO's layout rebuilt byte
       for byte from main and the ECO's proofs run again (record of runs
       S12 to S14, section "Releases rebuilt"), and again from the clean
       clones of release 3.0's commit (record of release 3.0).

Spare cells: release 1.2
------------------------

The plan of release 1.2 (specification, section "Spare cells: release 1.2")
was reviewed with the requirements, the plan and the released project,
hunting ordinary operation, limits, errors and mode changes, and the
budgets. The four faults below were fixed in the plan. The record of layout
r17 (``runs/r17-spares.rst``) gives the runs named here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - Shared ECO folder. The ECO's make applied every patch in ``eco/``
       to release 2.1's copy of the RTL, so a later ECO's patch would
       break e2's rebuild, its netlist patch, its proofs and its bench,
       and the recorded files would collide.
     - high
     - Each ECO configuration takes its patches and recorded files from a
       folder of its own: release 2.1's are in ``eco/compact_eco``.
     - e2 and c2 rebuilt byte for byte after the move, and the ECO's
       proofs, range check, equivalence and depth bench ended as recorded
       before; ``make eco-split`` fails on a patch left in ``eco/`` itself
       or a patch list that names another folder (``eco-split-bad``), and
       runs in CI and in the ECO's own checks.
   * - SP-2
     - Drop-in broken by a later metal fix. The 1.2 GHz grade holds
       release 1.1's RTL and no spares, so after a fix in r17's metal it
       would differ from the 1.x line at the ports while its frozen check
       against r17 still passes.
     - high
     - The grade's drop-in claim covers releases 1.1 and 1.2 only, and a
       metal fix of r17 needs a new layout of the grade.
     - README (releases and grade sections) and the grade's integration
       notes, section on placing a copy.
   * - SP-3
     - Spare flops in the checks. Spare scan flops off the chains, with
       ``SE`` tied, would fail CI's floorplan and scan check and the own
       scan check on every landing, and a spare flop in a channel would
       be a register where none may go.
     - high
     - Only gates in the channels; every check recognises a spare by its
       connections, every input tied and every output unloaded.
     - ``make check-layout`` and ``own-scan`` on r17 count the 10,707
       functional flops of r16; ``check-layout-spare-bad`` and
       ``own-scan-spare-bad`` each fail on a spare flop moved into a
       channel and on a functional flop taken off its chain.
   * - SP-4
     - Shared constraints. The 10% SRAM derate sits in the constraint file
       that the compact line reads, so changing it there would rebuild c2
       differently, stop the ECO's start check and sign c2 off under
       figures it was not released with.
     - high
     - Release 1.2 has a constraint folder of its own,
       ``constraints/default``, which sources the shared files and adds
       the kit's SRAM ratios with the OCV on top.
     - c2 and e2 rebuilt byte for byte with r17 in the tree; r17 signed
       off under its own constraints (sign-off's effective constraints
       show the SRAM at 1.6695 late and on its setup check, 0.6365 early).

Also noted and taken into the plan: spare flops are not dont_touch; the
kit's only flop with an asynchronous reset has no scan pins, so the reserve
holds none; the rows between the south band and the SRAM row get clusters
of their own; the reserve is sized against release 2.1's fix; clusters are
moved off the south band's hot spots; the stacked SRAM slack has a make
target for the configuration (``make sram-stacked``); the recorded sign-off
figures of ``haiphong_mpt`` are renewed from r17's run.

Found in the work, beyond the review:

- The review held that sign-off needs no entry for tied spares. That holds
  for r17 (runs S24 and the release run). On the first layouts, whose spare
  flop clocks were open (below), sign-off's structure check found them
  undriven and its constrained check found 46 registers with no clock in
  every mode (run S23).
- The first layouts of r17 left every spare flop's clock pin open: the
  spare stage tied only pins of signal use, and the kit's views give the
  clock pin clock use. Sign-off's structure and constrained checks
  reported the 46 pins (run S23), and the spare check found them open. An
  allow entry and two pending rows written for them at first took the open
  pins for tied ones, wrongly, and were removed with the fix. The stage and
  every stage's save check now tie and check every pin but supply pins.
- The review's estimate of about 70 ps of setup at 1.0 GHz under the new
  SRAM figures held for the functional paths until BIST hold repair put
  delay cells on the SRAM address pins' shared segment; the functional
  setup is then about 50 ps (record of r17).
