Integration notes: 1.2 GHz grade
================================

The 1.2 GHz grade is release 1.1's block, the same RTL at write-cache depth
8, laid out anew to run ``clk`` at 0.833 ns. Its outline, pins, pin order,
bump sites, SRAM row, registers and the cycle timing at every port are those
of release 1.1, so a copy drops into the slot of release 1.1 or 1.2, and the
integration notes of release 1.x hold for it except where this guide gives
other figures.

The drop-in holds for releases 1.1 and 1.2 only. Release 1.2's layout r17
holds spare cells for a later fix in metal and vias alone; the grade holds
none. A fix that a later release makes in r17's metal changes that
release's function at the ports, and the grade would then need a new
layout of its own with the same fix: until then it is not a drop-in for
that release, although its frozen check, which compares ports, pins, pin
order and outline with r17, still passes. CONFIG reads 0x0000_0068 (latency 6, depth 8), as in release 1.1.
Every figure names the run that made it; the runs are listed in
``runs/runs.rst``.

You build the grade's views with ``make CONFIG=haiphong_mpt_fast views``
into ``build/fast/views``, with the same file names as release 1.x. ``make
CONFIG=haiphong_mpt_fast check-views`` checks them against the layout in
``build/fast/flow`` and holds the periods in their SDC to the locked
0.833 ns and 4.0 ns.

Release 3.0's views were built and checked in its release run S18, from a
clean checkout of commit b5ae355, by the own checks that ``make
CONFIG=haiphong_mpt_fast signoff SIGNOFF_ARGS=--release`` runs after the
sign-off. ``make check-views`` passed on them (LEF, netlist, period and
timing agree with the layout), and ``make virus`` held the stimulus to the
locked period.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/fast/views``
     - md5 in run S18
   * - Layout (GDS)
     - ``haiphong_mpt.gds``
     - c1bb5693f93ec4b160e5b5814920ea79
   * - Abstract (LEF)
     - ``haiphong_mpt.lef``
     - 56d662d0ead34086977e5ad52d855e56
   * - Liberty at SS, TT and FF
     - ``haiphong_mpt_SS.lib``, ``haiphong_mpt_TT.lib``, ``haiphong_mpt_FF.lib``
     - 35030b604ee2e6936772755422347015, d829af176c25c9928b7ba89db94d025d,
       663d981c13072661d8a9e9b1ac65aaf7
   * - Netlist
     - ``haiphong_mpt.v``
     - ba723fe27da84afd6748ee71ae69cd38 (layout f4's, as in run S14)
   * - Parasitics (SPEF), the router's extraction
     - ``haiphong_mpt.spef``
     - 4bdb8657ccd715a36e7e50ebbfa0da1d
   * - Constraints for ``func``, ``bist`` and ``shift``
     - ``haiphong_mpt_func.sdc``, ``haiphong_mpt_bist.sdc``,
       ``haiphong_mpt_shift.sdc``
     - e33c8c83ea5b81d4af2ddd661f678107, 52aa1fec9371d0b90c7921369f2f0393,
       88d37094079beba15dd9745ffd2b4cf2
   * - Power virus at the ports
     - ``haiphong_mpt_virus.vcd``, ``.saif`` and ``.window``
     - built by ``make virus`` in the same run

Each Liberty view was written in a session of its own, with one corner
loaded. The views are built by make and are not committed.

Placing a copy
--------------

Place a copy exactly as a copy of release 1.1. The abstract (LEF) of layout
f4 has release 1.1's outline of 304.56 x 153.36 um, the same 819 signal
pins at the same places on the same layers, and the same metal obstructions
(M1 to M7 over the whole block, M8 and M9 closed to signals), which cover
the whole block in both, so the new wiring does not show. It differs from
layout r16's in one place only: r16 obstructs the SLVT implant layers
(SLVTN and SLVTP) over the whole block, for its 31 SLVT cells, and f4, which
holds no SLVT cell, has no such obstruction. A top that checks implant
spacing against the abstract therefore sees fewer obstructions, never more.

Clocks and timing
-----------------

``clk`` runs at 1.2 GHz (0.833 ns) and ``reg_clk`` at 250 MHz, asynchronous
to each other, so the clocks run at 4.8:1. Scan shift stays at up to
100 MHz on both clocks. The port budgets are release 1.x's in
picoseconds and are not scaled with the period: a request input may arrive
up to 400 ps after the clock edge, a response must be valid by 450 ps before
the next edge, and the register port has 2.0 ns each way. The top keeps
those 400 and 450 ps, and the block's share of the cycle shrinks to 433 ps
after an input and 383 ps before an output.

``make CONFIG=haiphong_mpt_fast insertion`` gives the clock insertion
delays of the final database, one corner at a time, with an ideal edge at
the clock ports and no derates (layout f4):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, mean over the registers
     - 288.8 ps
     - 214.6 ps
     - 171.9 ps
   * - ``clk``, earliest register to latest SRAM pin
     - 269.2 to 334.6 ps
     - 198.4 to 253.2 ps
     - 157.9 to 205.9 ps
   * - ``reg_clk``, mean over the registers
     - 55.2 ps
     - 41.8 ps
     - 34.2 ps

The SRAM clock pins come 14.0 to 16.1 ps after the latest register at every
corner, an estimate on the SRAM's typical view.

The block meets 0.833 ns with 17.0 ps of setup slack in ``func`` and
23.0 ps in ``bist`` at SS, and 20.3 ps of hold slack at FF (sign-off run
S18, release 3.0's release run, on layout f4). ``make min-period`` gives the
minimum period at SS on sign-off's extraction, once with the grade's SRAM
derates and once without:

.. list-table::
   :header-rows: 1

   * - SRAM derates
     - ``func``
     - ``bist``
   * - The kit's corner ratios (1.59 late, 0.67 early)
     - 810.5 ps
     - 810.5 ps
   * - Release 1.1's 10%, or none beyond the 5% OCV
     - 794.4 ps
     - 794.4 ps

With the kit's ratios the SRAMs' pins bind: a write enable and address pins
in ``func``, and read data into BIST's compare registers in both modes.
Without them a path away from the SRAMs binds, so a faster SRAM would gain
at most 16 ps. The SRAM figures stay estimates until the memory has views
of its own corners. The router's timer, which these figures come from,
reads 5.4 ps more setup slack than sign-off in ``func``, so sign-off's own
slack gives 816.0 ps there.

Register port
-------------

The register port keeps its protocol and its windows in ``reg_clk`` edges.
A ``reg_clk`` cycle now holds 4.8 core cycles, so the windows that cross
into the core last more core cycles. The interface document gives each
window in edges, ns and ``clk`` cycles (section "1.2 GHz grade"). In short,
a BIST start is acknowledged 6 to 8 ``reg_clk`` edges after the edge that
takes it (28.8 to 38.4 ``clk`` cycles), up to 12 just after a register
reset, and the status registers are refreshed every 3 ``reg_clk`` edges.

Power
-----

The block is fed only from the bump array over it, as in release 1.1, and
its grid and decap fill are release 1.1's. ``make
CONFIG=haiphong_mpt_fast virus`` writes the power virus at 1.2 GHz, with
``reg_clk`` at 4.0 ns, into ``build/fast/views``, with release 1.x's file
names, and holds its clock period to the locked 0.833 ns. The bench's
timescale rounds the half period to 417 ps, so the stimulus runs at
0.834 ns, and the window's 3,412 ns hold 4,091 cycles. Sign-off's power over
the window, at TT from the final netlist with its parasitics (run S18, an
estimate on the SRAM's typical view, with each SRAM taken to at least
3.6 mW):

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - SRAMs
     - 43.58 mW
   * - Registers
     - 8.21 mW
   * - Combinational cells
     - 10.43 mW
   * - Clock tree
     - 3.02 mW
   * - Total
     - 65.24 mW

That is 10.3 mW more than release 1.1's 55.0 mW at 1.0 GHz (run S6). The 18
bumps over the block carry 93.1 mA on each rail at the virus power. The most
loaded VDD bump, at (275, 75) um, carries 13.7 mA, and the most loaded VSS
bump, at (75, 125) um, 12.6 mA, against a mean of 10.4 mA on both rails.

The block's own static drop is 5.76 mV on VDD and 6.55 mV on VSS at the
virus power (sign-off run S18, solved at TT's 0.70 V), and 7.20 mV and
8.19 mV at 1.25 times, which is 1.14% and 1.30% of the slow corner's
0.63 V against the specification's 3%. Both worst nodes lie in the south
band under clock leaf buffers, as in release 1.1 (1.02% on VSS). With the
drop at less than half of the limit, the straps and the decap fill stay as
in release 1.1. ``make CONFIG=haiphong_mpt_fast ir-figures`` gives these
figures, and ``runs/fast/ir_map_VDD.png`` and ``runs/fast/ir_map_VSS.png``
show the maps at 1.25 times.

The fill holds 75,540 decaps, 289.1 pF between VDD and VSS at TT (250.9 pF
at SS, 343.8 pF at FF), against release 1.1's 77,099 and 292.0 pF, since
the grade's hold buffers took some of the row gaps (``make
CONFIG=haiphong_mpt_fast decap-figures`` on layout f4). Their leakage,
0.90 uW at TT, is not in sign-off's power.
