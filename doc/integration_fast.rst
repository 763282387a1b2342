Integration notes: 1.2 GHz grade
================================

Release 3.0.1 of the 1.2 GHz grade is the block of release 1.2.1, the same
RTL at write-cache depth 8 with its reset and BIST repair, laid out anew as
layout f5 to run ``clk`` at 0.833 ns. Its outline, pins, pin order, bump
sites, SRAM row, registers and the cycle timing at every port are those of
releases 1.1 to 1.2.1, so a copy drops into their slot, and the integration
notes of release 1.x hold for it except where this guide gives other
figures. CONFIG reads 0x0000_0068 (latency 6, depth 8), as in release 1.x.
Every figure names the run or the make target that made it, and the record
"Layout runs" lists the runs.

The drop-in holds for releases 1.1 to 1.2.1. Release 1.2.1's layout r18
holds spare cells for a later fix in metal and vias alone, and the grade
holds none. A fix that a later release makes in r18's metal changes that
release's function at the ports, so the grade would then need a new layout
of its own with the same fix. Until then it is not a drop-in for that
release, although its frozen check, which compares ports, pins, pin order
and outline with r18, still passes.

You build the grade's views with ``make CONFIG=haiphong_mpt_fast views``
into ``build/fast/views``, with the same file names as release 1.x. ``make
CONFIG=haiphong_mpt_fast check-views`` checks them against the layout in
``build/fast/flow`` and holds the periods in their SDC to the locked
0.833 ns and 4.0 ns.

Release 3.0.1's views were built and checked in its release run S31, from
a clean checkout of commit 6b0e126, by the own checks that ``make
CONFIG=haiphong_mpt_fast signoff SIGNOFF_ARGS=--release`` runs after the
sign-off. ``make check-views`` passed on them (LEF, netlist, period and
timing agree with layout f5), and ``make virus`` held the stimulus to the
locked period. The checksums below were taken from the files that S31
wrote.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/fast/views``
     - md5 in run S31
   * - Layout (GDS)
     - ``haiphong_mpt.gds``
     - 6d5ac9a248c5816e323258766706d14d
   * - Abstract (LEF)
     - ``haiphong_mpt.lef``
     - 56d662d0ead34086977e5ad52d855e56
   * - Liberty at SS, TT and FF
     - ``haiphong_mpt_SS.lib``, ``haiphong_mpt_TT.lib``, ``haiphong_mpt_FF.lib``
     - ebfd68507917ebb08d55e0b0267b9bec, 451e9e1765a502a499a7ecf8e5434e54,
       4d9bbf0f5291927b92bb3e9b241c1fdb
   * - Netlist
     - ``haiphong_mpt.v``
     - 2152e6dd0ee7eb9d7781976985407b62 (layout f5's final netlist)
   * - Parasitics (SPEF), the router's extraction
     - ``haiphong_mpt.spef``
     - 662efd794365dfa15b513328759206fc
   * - Constraints for ``func``, ``bist`` and ``shift``
     - ``haiphong_mpt_func.sdc``, ``haiphong_mpt_bist.sdc``,
       ``haiphong_mpt_shift.sdc``
     - b3c0d2c0791b02d424d95da88005ac97, 249d696f9b2208807134b5e263b0664e,
       079633388e3b4a86c54fabed801919d2
   * - Power virus at the ports
     - ``haiphong_mpt_virus.vcd``, ``haiphong_mpt_virus.saif``,
       ``haiphong_mpt_virus.window``
     - a190250393c39f91acbbad627dc90ebd, 5719ede2874df1a5e003e09cafc622cc,
       f22befabd04bcadb5a15881b2c6943d0

Each Liberty view was written in a session of its own, with one corner
loaded. The views are built by make and are not committed.

Placing a copy
--------------

Place a copy exactly as a copy of release 1.x. The abstract (LEF) of layout
f5 is the same file as release 3.0's, byte for byte, with the outline of
304.56 x 153.36 um, the same 819 signal pins at the same places on the same
layers, and the same metal obstructions (M1 to M7 over the whole block, M8
and M9 closed to signals), which cover the whole block, so the new wiring
does not show. It differs from layout r18's abstract in one place only: r18
obstructs the SLVT implant layers (SLVTN and SLVTP) over the whole block,
for its 159 SLVT cells (``own-slvt`` after run S30), and f5, which holds no
SLVT cell, has no such obstruction. A top that checks implant spacing
against the abstract therefore sees fewer obstructions, never more. The
two abstracts were compared as ``make views`` wrote them at commit 6b0e126,
r18's in its build folder and f5's in run S31.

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
the clock ports and no derates (layout f5, commit 6b0e126):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, mean over the registers
     - 288.6 ps
     - 214.4 ps
     - 171.7 ps
   * - ``clk``, earliest register to latest SRAM pin
     - 270.9 to 331.4 ps
     - 202.5 to 250.8 ps
     - 162.1 to 204.7 ps
   * - ``reg_clk``, mean over the registers
     - 55.7 ps
     - 42.1 ps
     - 34.3 ps

The latest SRAM clock pin comes 10.6 ps after the latest register at SS,
12.8 ps at TT and 13.8 ps at FF, an estimate on the SRAM's typical view.

The block meets 0.833 ns with 29.1 ps of setup slack in ``func`` and
54.2 ps in ``bist`` at SS, and 17.9 ps of hold slack at FF (sign-off run
S31, release 3.0.1's release run, on layout f5). ``make
CONFIG=haiphong_mpt_fast min-period`` with
``PERIOD_SPEF=build/signoff/haiphong_mpt_fast/parasitics/SS.spef`` gives
the minimum period at SS on S31's extraction, once with the grade's SRAM
derates and once without:

.. list-table::
   :header-rows: 1

   * - SRAM derates
     - ``func``
     - ``bist``
   * - The kit's corner ratios (1.59 late, 0.67 early)
     - 804.4 ps
     - 779.2 ps
   * - Release 1.1's 10%, or none beyond the 5% OCV
     - 775.8 ps
     - 775.8 ps

With the kit's ratios the SRAMs' pins bind: an SRAM address pin in
``func``, and read data into BIST's compare registers in ``bist``. Without
them both modes reach 775.8 ps, so a faster SRAM would gain at most 28.6 ps.
The SRAM figures stay estimates until the memory has views of its own
corners. The router's timer, which these figures come from, reads 0.5 ps
less setup slack than sign-off in ``func`` (28.6 against 29.1 ps), so
sign-off's own slack gives 803.9 ps there.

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

The block is fed only from the bump array over it, as in release 1.x, and
its grid and decap fill follow the same rules. ``make
CONFIG=haiphong_mpt_fast virus`` writes the power virus at 1.2 GHz, with
``reg_clk`` at 4.0 ns, into ``build/fast/views``, with release 1.x's file
names, and holds its clock period to the locked 0.833 ns. The bench's
timescale rounds the half period to 417 ps, so the stimulus runs at
0.834 ns, and the window's 3,412 ns hold 4,091 cycles. Sign-off's power over
the window, at TT from the final netlist with its parasitics (run S31 on
layout f5, an estimate on the SRAM's typical view, with each SRAM taken to
at least 3.6 mW):

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - SRAMs
     - 43.62 mW
   * - Registers
     - 8.19 mW
   * - Combinational cells
     - 10.49 mW
   * - Clock tree
     - 3.14 mW
   * - Total
     - 65.44 mW

That is 10.1 mW more than release 1.2.1's 55.30 mW at 1.0 GHz (run S30 on
r18). The 18 bumps over the block carry 93.4 mA on each rail at the virus
power. The most loaded VDD bump, at (275, 75) um, carries 13.7 mA, and the
most loaded VSS bump, at (75, 125) um, 12.6 mA, against a mean of 10.5 mA
on both rails.

The block's own static drop is 5.39 mV on VDD and 6.43 mV on VSS at the
virus power (sign-off run S31, solved at TT's 0.70 V), and 6.73 mV and
8.04 mV at 1.25 times, which is 1.07% and 1.28% of the slow corner's
0.63 V against the specification's 3%. Both worst nodes lie in the south
band within 5 um of the south edge, VDD's under a hold buffer and VSS's
under a clock leaf buffer, about 41 um from the nearest bump of their rail.
Release 1.2.1 reaches 1.09% on VSS (run S30). With the drop at less than
half of the limit, the straps and the decap fill stay as in release 1.x.
``make CONFIG=haiphong_mpt_fast ir-figures`` gives these figures from S31's
solve, and ``runs/fast/ir_map_VDD.png`` and ``runs/fast/ir_map_VSS.png``
show its maps at 1.25 times.

The fill holds 75,449 decaps, 289.2 pF between VDD and VSS at TT (251.0 pF
at SS, 343.9 pF at FF), against r18's 76,328 and 290.1 pF, since the
grade's hold buffers (4,456 in f5's DEF, 1,590 in r18's) took some of the
row gaps (``make CONFIG=haiphong_mpt_fast decap-figures`` on layout f5,
commit 6b0e126).
Their leakage, 0.90 uW at TT, is not in sign-off's power.
