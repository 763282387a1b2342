Release 1.2: layout r17 with spare cells, runs S23 to S25
=========================================================

Release 1.2 is release 1.1's RTL laid out again as layout r17, with spare
cells for a later fix in metal alone and the SRAM timed by the kit's cell
ratios with the OCV on top (specification, section "Spare cells: release
1.2"; timing constraints, section "SRAM timing of release 1.2"). It is
built with ``make`` into ``build/``, as r16 was. Commit f899386 is the last
that builds r16.

.. image:: spares.png
   :width: 640
   :alt: Layout r17 with the 37 spare clusters marked in red

``runs/spares.png`` is drawn by ``make spare-picture`` from the final DEF
of r17 and its spare-cell list (``scripts/spare_picture.py``,
``scripts/spare_list.py``), at commit 56fb296. ``runs/layout.png`` is r17
drawn as the earlier layouts were.

The spare plan as built
-----------------------

The stage ``4_spares`` (``flow/spares.tcl``) runs after global placement.
It finds the six channels from the SRAMs, lists the clusters from the
configuration's flow settings, and inserts each cluster's cells in rows of
about 4 um around its centre; ``5_place`` legalizes them with the other
cells before the clock tree and the decap fill.

.. list-table::
   :header-rows: 1

   * - Item
     - Layout r17
   * - Clusters
     - 37: 25 in the south band (rows at 5, 30 and 57 um, 8, 9 and 8
       clusters; the middle row staggered and closed 8 um from each core
       edge), 12 in the channels (two each, at a quarter and three quarters
       of the SRAM height)
   * - Cells
     - 814: 740 spares and 74 tie cells; 50 ``SDFHx1`` flops, all in the
       band; 90.4 um2
   * - Band cluster
     - 3 ``INVx2``, ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AND2x2``,
       2 ``OR2x2``, ``AO22x1``, ``AOI22x1``, ``OAI22x1``, ``AO21x1``,
       ``OA21x2``, ``OA332x1``, ``XOR2x1``, 2 ``SDFHx1``, ``TIEHIx1``,
       ``TIELOx1``
   * - Channel cluster
     - the same gates with 3 ``NAND2x1`` and 3 ``NOR2x1``, and no flop
   * - Farthest standard-cell site from a full cluster
     - 29.38 um (Manhattan), at the top of the westmost channel; bound
       30 um
   * - Farthest site from a cluster with flops
     - 113.2 um, at the top of a channel
   * - Connection
     - every input on the cluster's tie-high or tie-low net (flops' ``CLK``,
       ``D``, ``SI``, ``SE`` low), every output open; gates and tie nets
       dont_touch; no spare on a chain or on the clock tree

``make own-spares`` on the final DEF and netlist of run S24 printed::

   PASS spare_check: 37 clusters (25 band, 12 channel) of 740 spares and 74 tie cells,
   every input tied, every output open, every site within 29.38 um of a full cluster (reach 30 um)

and ``make check-spare-list`` checked the 814 rows of
``build/views/haiphong_mpt.spares.csv`` against the same DEF. On the same
outputs, ``make own-spares-bad`` rejected a copy with cluster b13 removed
("24 band clusters against 25 expected") and one with a spare output
loaded; ``make own-scan-spare-bad`` rejected a functional flop taken off
chain 3 and a spare flop moved into a channel; ``make
check-spare-list-bad`` rejected a list with one spare a site off its
place. CI's floorplan step saw ``check-layout-spare-bad`` reject the same
two flop edits on r17's placement (``runs/release-1.2.rst``, section CI).

Layouts and runs
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Run
     - Commit
     - What it was and what it showed
   * - r17a
     - 64f8ebe
     - First layout with 35 clusters and 770 cells. The BIST repair
       stage still read the shared BIST constraints, with the 10% derate.
       Router's timer: setup +111.2 ps (func), hold +14.3 ps. A partial
       sign-off (slack, electrical, structure, constrained and others, own
       folder) read setup +57.2 ps in bist at SS and hold +1.9 ps at FF in
       bist and shift, from the BIST chip-enable register into an SRAM's
       ``ce_in``, and the 46 spare flops' clock pins undriven.
   * - trial
     - not kept
     - BIST repair under r17's own constraints with a 40 ps setup margin:
       BIST setup +21.4 to +42.9 ps by the router's timer.
   * - trial
     - not kept
     - BIST hold repair at the placement stages' 15 ps margin: 1,014 delay
       cells, most on paths that sign-off already passed, and the
       functional setup down from +111.2 to +35.7 ps by the router's
       timer. The margin became 8 ps, which covers the 4.8 ps by which
       sign-off read that hold below the router.
   * - r17d
     - 199f95d
     - BIST setup and hold repair: 169 cells added by the BIST stage,
       52,156 cells.
   * - S23
     - 199f95d
     - Whole sign-off of r17d with ``--record``: SIGNOFF OPEN, 27 passed.
       Setup +49.2 ps (func, SS), +76.3 ps (bist, SS), hold +15.0 ps
       (FF). Its structure and constrained checks found the 46 spare
       flops' clock pins undriven and the flops clocked in no mode. They
       were open: the spare stage tied only pins of signal use, and the
       kit's views give a flop's clock pin clock use. The allow entry and
       pending rows written for them in this run took them for tied pins
       and were removed.
   * - r17
     - 64b762b
     - Clock pins tied, and the middle row closed at the core edges (37
       clusters, 814 cells). Router's timer at the last stage: setup
       +43.4 ps, hold +15.5 ps, 52,212 cells, no routing violation. DEF
       md5 d760f8536748b93afef905a5380fea1b, netlist
       8532d4afbbb3d4bff08bafb0f5a13a47. The flow files did not change
       after 64b762b; clean checkouts of 56fb296 rebuilt both byte for byte
       twice (runs S25 and S26).
   * - S24
     - 746eddb
     - Whole sign-off of r17 with ``--record``: 27 passed, structure
       failed on the allow entry that matched nothing once the clocks were
       tied; the entry was removed and structure alone then passed on the
       same layout. Every own check passed after it (below).
   * - S25
     - 56fb296
     - Release run, below.

First placement and routed worst paths
--------------------------------------

At the first placement (``5_place``, ideal clocks, the router's timer),
r16's worst path was ``u_l1_3.parity_pending[1]`` into
``u_l1_3.u_sram_p`` at +58.5 ps, and r17's is the same register into
``u_l1_3.u_sram_h1`` at +37.2 ps. The 21 ps are the SRAM setup check,
50 ps typical, now derated by 1.6695 to 83.5 ps; the spares moved no worst
path, and placement legalized them with an average displacement of 0.1 um
and at most 1.8 um over all cells. Utilization after placement is 56.2%
against r16's 56.0%.

On sign-off's extraction (run S24), worst paths by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, check, corner
     - Slack
     - Path
   * - func setup, SS
     - +51.5 ps
     - ``u_l1_1.head_half`` to ``u_l1_1.u_sram_p`` address, through two
       delay cells of the BIST hold repair
   * - bist setup, SS
     - +82.1 ps
     - ``u_l1_0.u_sram_h1.test_addr_q[0]`` to the SRAM's write data (the
       checkerboard fan-out)
   * - shift setup, SS
     - +5,380.2 ps
     - ``reg_req`` to ``u_regs.command_toggle``
   * - hold, FF, every mode
     - +14.8 ps
     - ``u_lookup_2.lk_rsp_data[18]`` to ``lk_rsp_data[13]`` (scan path)
   * - hold, SS, every mode
     - +36.0 ps
     - ``u_update_0.insert_addr[3]`` to ``u_inflight.lookup_select2[10]``

The functional worst path is where the BIST hold repair put its delay
cells: on the SRAM address pins' segment that the functional and the BIST
paths share. It costs the functional setup about 60 ps against r17d
before that repair, and leaves +51.5 ps. A repair that places hold delay on
the BIST-only branch would give it back; that was not tried.

Minimum period and stacked SRAM slack
-------------------------------------

``make min-period`` with S24's SS extraction
(``PERIOD_SPEF=build/signoff/haiphong_mpt/parasitics/SS.spef``, and
``PERIOD_SDC`` for bist), the router's timer:

.. list-table::
   :header-rows: 1

   * - SRAM derates (late, early, setup check)
     - func
     - bist
   * - kit ratios with OCV, r17's constraints (1.6695, 0.6365, 1.6695)
     - 946.0 ps
     - 917.6 ps
   * - kit ratios (1.59, 0.67, 1.59)
     - 942.1 ps
     - 913.6 ps
   * - release 1.1 (1.10, 0.90, 1.00)
     - 912.6 ps
     - 884.1 ps

The worst functional path at r17's figures is ``u_l1_1.head_half`` into
``u_l1_1.u_sram_p/addr_in[1]``, and the worst BIST path
``u_l1_0.u_sram_h0.test_addr_q[0]`` into ``u_l1_0.u_sram_h0/wd_in[95]``.

``make sram-stacked`` on the same extraction (``runs/sram_stacked.txt``)
times the SRAM paths at every corner and mode. r17's constraints already
stack the OCV, so both columns are the same: worst SRAM setup +54.0 ps
(SS, func, into the SRAM) and worst SRAM hold +22.9 ps (FF, func, into the
SRAM).

Layout c2 under the same SRAM figures (reported, release 2.x unchanged):
``make CONFIG=haiphong_mpt_compact min-period`` on layout c2 with
``PERIOD_SRAM_DERATES=constraints/default/sram_derates.tcl``, by the
router's timer:

.. list-table::
   :header-rows: 1

   * - Extraction
     - func
     - bist
   * - Sign-off's, run S27 at commit 56fb296 (c2 rebuilt byte for byte)
     - 943.8 ps
     - 998.3 ps
   * - The router's own
     - 948.7 ps
     - 1,013.1 ps

The worst BIST path is the checkerboard fan-out
``u_l1_2.u_sram_h1.test_addr_q[0]`` into ``wd_in[52]``; at release 1.1's
10% derate it stands at 964.8 ps. On sign-off's extraction c2 meets 1.0 ns
in bist by 1.7 ps, which is less than the 2.7 ps by which the router's
timer and sign-off's disagreed on r17's functional path (54.0 against
51.5 ps), and sign-off's own timer was not run on c2 with these figures.
The README therefore lists c2's BIST minimum period under release 1.2's
SRAM figures as open for release 2.x, which stays unchanged.

Before and after
----------------

r16's figures are those of its release run S7 (and S20, which equals it);
r17's those of S24 and its own checks, which the release run S25 repeats
(below).

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - Placed cells (final)
     - 50,672
     - 52,212, of them 814 spare and tie cells
   * - Cells after synthesis
     - 42,625
     - 42,618 (synthesis under the new SRAM figures)
   * - Utilization after placement, final
     - 56.0%, 56.3%
     - 56.2%, 56.7%
   * - Setup, SS
     - +99.1 ps (bist), +100.2 ps (func)
     - +82.1 ps (bist), +51.5 ps (func), under harder SRAM figures
   * - Hold
     - +14.2 ps (FF)
     - +14.8 ps (FF)
   * - Minimum period, func and bist
     - 900.7 and 900.4 ps (release 1.1's figures); 930.2 and 929.8 ps
       (kit ratios)
     - 912.6 and 884.1 ps (release 1.1's figures); 942.1 and 913.6 ps
       (kit ratios); 946.0 and 917.6 ps (its own, with OCV)
   * - Stacked SRAM slack, setup and hold
     - not run on r16
     - +54.0 ps and +22.9 ps
   * - Core clock skew, SS, TT, FF
     - 55.0 ps at SS
     - 67.9, 55.2 and 50.6 ps; the SRAM clock pins come last (377.2 ps at
       ``u_l1_3.u_sram_h1``, the earliest register at 309.3 ps)
   * - Static IR at 1.25 times the virus power
     - 6.40 mV, 1.02% (VSS); 0.90% (VDD)
     - 6.96 mV, 1.10% (VSS); 5.84 mV, 0.93% (VDD)
   * - Power at the virus
     - 54.97 mW (estimate)
     - 54.86 mW (estimate); sign-off's cell leakage 1.558 mW, of it
       0.09 uW in the 814 spare and tie cells
   * - DRC and LVS
     - clean on the deck's draw, LVS clean
     - clean on the deck's draw (drc 3 of 3), LVS 7 of 7
   * - SLVT share
     - 0.06%
     - 0.11%

r16's cell leakage was not measured on this machine, so the table gives
the spares' own share rather than a difference. The skew grew by 12.9 ps,
all at the SRAM clock pins, which the tree hangs on the channel buffers
(flow settings, ``sram_clock_tap_level``); it stays under the 80 ps limit.
