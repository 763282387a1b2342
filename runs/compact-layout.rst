Compact derivative: layouts c1 and c2, sign-off runs C1, S8 and S9
===================================================================

The compact derivative is built with ``make CONFIG=haiphong_mpt_compact``
into ``build/compact``. Layout c1 is trial t6 of the depth record
(``compact-depth.rst``), taken on to GDS. It was built from the working
copy of commit 7781d94 with the synthesis and equivalence defines that the
next commit, 3006808, holds; 7781d94 alone stops in synthesis, which it
does not yet give the define. A clean clone of 3006808 rebuilt c1 in 5
minutes 16 seconds with the figures below. Layout c2 adds the BIST repair
stage (commit 6fa54b5). Every figure below names its run.

Floorplan
---------

The derivative keeps release 1.1's SRAM row, its order and mirroring, the
channels between the memories (at least 15 um), the south pin order and the
bands. Only the height shrinks: the die is 304.56 x 146.88 um
(44,733.8 um2), the core 300.24 x 142.56 um, with the SRAM row flush with
the core's top from y = 60.72 to 144.72 um. The core height moves in steps
of 2.16 um (eight rows), so that the SRAMs' pins stay on the M4 tracks; the
step taken gives 53.34% starting utilization from the synthesized cells.

Three parts were derived again for the new die rather than copied.

* Bumps. ``make CONFIG=haiphong_mpt_compact power-sources`` writes
  sign-off's feed points from the grid of the new die, with the bumps at
  (25 + 50i, 25 + 50j) um from its lower-left corner, VDD where i + j is
  even. The die still holds three bump rows (y = 25, 75 and 125 um, the
  last 21.88 um inside the north edge) and six columns, so the bumps, and
  the 125 VDD and 130 VSS feed points under their pads, come out at the
  same places as in release 1.1. The generated file
  ``signoff/haiphong_mpt_compact.power.toml`` says which command wrote it.
* Straps. The own drop map of layout c1 at 1.25 times the virus power read
  7.24 mV on VSS (1.15% of 0.63 V) and 5.58 mV on VDD (0.89%), the same as
  c2's in run S9 (``runs/compact/ir_map_VSS.png``), worst in the
  south band at y of about 4 to 6 um, where the lookup and update pipelines
  switch, as in release 1.1 (1.02%). With the drop at about a third of the
  3% limit, the release straps stand; denser or wider straps were not
  tried. Sign-off's drop on c2 is 5.795 mV (0.83% of 0.7 V, run S8).
* Channels and routing reserves. ``make CONFIG=haiphong_mpt_compact
  congestion`` maps the global routes of the tree's database over the south
  third (``runs/compact/congestion-south.png``, layout c2; release 1.1's is
  ``runs/congestion-south.png``). No gcell is over its tracks in either.
  The derivative's band of busy horizontal edges, y = 8 to 20 um, is wider
  than release 1.1's, and the hottest gcells lie under level-one memory 1's
  group, about (197, 38) um. The first global route of c1 had 8 edges over the reserve
  and none over the tracks, and the detailed route ended with no violation,
  so the reserves (25% on the signal layers, 15% on the horizontal ones) and
  the channels stand as in release 1.1.

The layout picture is ``runs/compact/layout.png`` (layout c2, M5 and up
without the supply grid).

Starting utilization
~~~~~~~~~~~~~~~~~~~~

``make check-layout`` holds the starting utilization within 1% of 53%
(52.47% to 53.53%), also where the SRAM row sets the width. The derivative
starts at 53.34%. ``make CONFIG=haiphong_mpt_compact check-outline-bad``
puts the derivative's netlist into the depth-8 outline and expects the
check to fail there; it does:

.. code-block:: text

   pass: die 304.560 x 153.360 um against the fixed 304.56 x 153.36 um
   FAIL: starting utilization 51.02% against 53.0%, within 52.47% to 53.53%
   pass: core aspect 2.01 against 2.00
   PASS: the outline check rejected haiphong_mpt_compact's netlist in the haiphong_mpt outline

Layout c1 and sign-off run C1
-----------------------------

Layout c1 reached GDS with 46,863 cells (7,383.3 um2), 0 router
violations, setup +84.7 ps and hold +14.4 ps at the router's estimate in
the functional mode. Its global route ended with 8 gcell edges over the
reserve and none short of tracks.
Run C1, the whole sign-off of c1, failed one check,
slack. In the BIST mode at SS the worst setup slack was -89.3 ps, from
``test_addr_q[0]`` to the write data pins (``wd_in``) of
``u_l1_2.u_sram_h1``, and 9 endpoints missed. Every other check passed.
C1's report was lost with its machine, so no lines of it are quoted here.

The flow repaired timing under the functional constraints only. In the BIST
mode each SRAM's wrapper writes a checkerboard whose phase follows bit 0 of
its own test address register, so ``test_addr_q[0]`` fans out to all 128
write data pins through the write data mux. On c1 those paths in the
wrapper of level-one memory 2's upper half (``u_l1_2.u_sram_h1``) missed
the period (router estimate -110.2 ps). Release 1.1 had +72.2 ps on the
same check, so the gap had not shown before.

Layout c2: the BIST repair stage
--------------------------------

Stage ``9_eco_bist`` (``flow/eco_bist.tcl``, commit 6fa54b5) loads the BIST
mode's constraints on the routed database, and repairs setup only where BIST
misses the margin of 20 ps (``bist_setup_margin``), then routes the changed
nets again. On the derivative it resized 11 cells and took the router's BIST
estimate from -110.2 to +21.2 ps; the functional figures stayed at +84.7 ps
setup and +14.4 ps hold, with 46,863 cells. On release 1.1 the stage finds
nothing to do (+72.2 ps) and leaves layout r16 unchanged.

Release 1.1 rebuilt
~~~~~~~~~~~~~~~~~~~

Layout r16 was rebuilt with ``make`` from clean clones of commits 3006808
and 6fa54b5, each with an empty ``build/``. Both gave r16's DEF
(md5 eb30d74d4894cdebdf2e1eb8e1a9467b) and final netlist
(md5 751c56d3d9607605461e26eae54c2229) byte for byte, so the configuration
plumbing and the new stage leave release 1.1 as it was.

Layout c2 was rebuilt again on a new machine at commit 6fa54b5 in 4 minutes
44 seconds, with the same figures (46,863 cells, +84.7 ps and +14.4 ps at
the final stage, +21.2 ps at the BIST stage).

Record run S8
-------------

S8 was ``make CONFIG=haiphong_mpt_compact signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=8`` in the working copy at commit 6fa54b5, on layout c2.
It gave SIGNOFF PASS with 28 checks passed, and frozen, antenna, rebuilt,
levels, faults and record not applicable. It wrote the derivative's 20 figures into ``runs/signoff.csv``.
Its own checks were cut short by the machine's shutdown, and its report
was lost with the machine, so its figures below are those noted at the
time; run S9 gave the same figures and ran the own checks.

.. list-table::
   :header-rows: 1

   * - Figure (run S8)
     - Value
   * - Setup, worst over modes and corners
     - +35.9 ps (BIST, SS, memory 1's write data)
   * - Setup, functional mode at SS
     - +102.2 ps
   * - Hold, worst over modes and corners
     - +12.0 ps (FF, ``lk1_addr[3]`` to lookup 1's read address)
   * - Power over the virus window (TT)
     - 54.44 mW
   * - Static drop at the virus power
     - 5.795 mV, 0.83% of 0.7 V
   * - Clock skew (sign-off's)
     - 45.0 ps
   * - Port skew
     - 29.8 ps
   * - Placed cells, synthesized cells
     - 46,863; 38,551
   * - Die, utilization after the layout
     - 44,733.8 um2; 57.0%
   * - Coverage (lines, toggles)
     - 100%; 99.0%
   * - Mutants caught (all; control)
     - 29 of 30; 19 of 20
   * - DRC beyond a stock block; router violations
     - 0; 0

Worst paths
~~~~~~~~~~~

The five worst setup and hold paths of runs S8 and S9 at SS and FF, over
every mode, read from sign-off's timing reports of S9:

.. list-table::
   :header-rows: 1

   * - Corner, check
     - Paths (slack)
     - What limits them
   * - SS setup
     - ``u_l1_2.u_sram_h1.test_addr_q[0]`` to its SRAM's ``wd_in[52]``
       (+35.9 ps), ``[72]`` (+39.8), ``[68]`` (+42.0), ``[42]`` (+52.7),
       ``[38]`` (+64.5)
     - BIST mode only: the wrapper's test address bit 0 sets the
       checkerboard's phase of all 128 write data bits, a fanout that the
       repair buffered in a chain of about ten cells. The BIST repair stage
       sized these paths until they met its 20 ps margin at the router's
       estimate. The functional mode's worst is +102.2 ps, from a drain
       slot's half select in memory 2 to its parity SRAM.
   * - FF setup
     - ``u_l1_2.g_captured[0].captured_q[89]`` to ``scan_out[4]``
       (+315.6 ps), then ``scan_out[3]`` (+320.0), ``[0]`` (+326.8),
       ``[2]`` (+332.4), ``[1]`` (+333.9)
     - Output budgets of the scan outputs, from the last flop of each
       chain, in the functional and BIST modes; far from binding.
   * - SS hold
     - ``u_core_reset.logic_reset_q`` to ``u_init.running_q`` (+39.4 ps),
       update 1's insert address to the in-flight lookup select (+40.8),
       within the in-flight select (+41.1), and two BIST pattern registers
       of memories 3 and 2 (+43.1, +43.6)
     - Short register-to-register paths, the same in every mode, held by
       the hold repair's margin; at SS they are far from binding.
   * - FF hold
     - ``lk1_addr[3]`` (+12.0 ps), ``[4]`` (+12.5), ``[7]`` (+12.6),
       ``[2]`` (+13.0), ``[1]`` (+13.5) to ``u_lookup_1.read_addr``
     - Input hold budgets of lookup port 1 at the fast corner, into the
       registers of lookup 1's read address; the hold repair keeps them
       above its margin.

Run S9
------

S9 was ``make CONFIG=haiphong_mpt_compact signoff SIGNOFF_JOBS=8`` on
layout c2 as rebuilt on the new machine, in the working copy at commit
6fa54b5 (the equivalence job's change, committed next as 58c45b8, was in
the working copy; sign-off does not read it). It took 54 minutes 4 seconds
for the sign-off and the own checks, with the layout already built. Every
figure equalled S8's, and the record check now compared the derivative's
rows of ``runs/signoff.csv`` and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2697 s
         note: the deck ran on 93 of the die's 465 windows; --seed draws others
         note: 118211 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2726 s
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

The own skew, 57.8 ps at SS, counts the SRAM clock pins (362.0 to 379.8 ps
at SS, estimate) with the registers (321.9 to 366.2 ps); sign-off's own
clock skew figure, 45.0 ps, is its own measure. The survivors are discussed
in the test plan (section "Compact derivative").

Beside S9's own draw, the drc check alone ran twice more on layout c2, each
with its own ``--out``:

.. code-block:: sh

   signoff run signoff/haiphong_mpt_compact.toml --only drc --seed 2 -j 4 --out build/compact/drc-seed2
   signoff run signoff/haiphong_mpt_compact.toml --only drc --seed 3 -j 4 --out build/compact/drc-seed3

Both passed on 93 windows, with 123,075 and 114,161 markers in the stock
rules and none beyond them, in about 34 minutes each. The draws can
overlap, and how many of the 465 windows the three covered together was
not counted. Seeds 4 and 5 ran beside release run S10 and passed too
(``s10-release.rst``).

After S9, ``make CONFIG=haiphong_mpt_compact views check-views
check-views-bad insertion decap-figures decap-figures-bad ir-figures
virus`` ran on the same layout. The views passed the check, with no port
more than 0.4 ps kinder than the flat timing, and the bad views failed it.
Their figures are in the derivative's integration notes.
