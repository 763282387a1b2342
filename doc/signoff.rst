Own sign-off checks
===================

The sign-off command judges most of the specification's targets. Seven
targets that it does not measure are checked by the project's own scripts in
``scripts/``, and ``scripts.mk`` gives each one a make target. A
configuration with spare cells (``SPARES := 1`` in its ``config/*.mk``,
release 1.2 on) has an eighth, the spare cells. Every script
reports its progress, ends with one ``PASS`` or ``FAIL`` line that carries
its figure, and exits non-zero on a failure. A missing input, a missing
report section, a tool that is not installed or a simulation that stops
early is a failure.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Make target
     - Reads
   * - Core clock skew
     - 80 ps at SS, TT and FF
     - ``own-skew``
     - the routed DEF, sign-off's ``parasitics/CORNER.spef``, ``constraints/func.sdc``
   * - SLVT share
     - 32% of the instances
     - ``own-slvt``
     - the final netlist
   * - Control outputs after reset
     - no unknown value
     - ``own-reset-x``
     - the RTL of ``design.json`` and the final netlist
   * - Scan shift
     - every chain shifts true
     - ``own-scan``
     - the final netlist and the flow's chain report
   * - BIST on the netlist
     - both BIST runs pass
     - ``own-bist``
     - the final netlist and the testbench
   * - IR drop at 1.25 times the virus power
     - 3% per rail
     - ``own-ir``
     - sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
   * - Built write-cache depth
     - CONFIG reads the configuration's depth
     - ``own-config``
     - the final netlist and the design description
   * - Spare cells, where the configuration has them
     - every input tied, every output open, each cluster's mix, every
       site within ``spare_reach`` of a full cluster
     - ``own-spares``
     - the final DEF and netlist, the configuration's flow settings and
       the kit's LEF

Running the checks
------------------

Run the checks after a whole sign-off run, from the project's root:

.. code-block:: sh

   make -k own-checks

Without ``-k``, make stops at the first check that fails. The final netlist
is sign-off's own export of the layout,
``build/signoff/haiphong_mpt/layout/final.v``, which holds no tap or filler
cell. With ``CONFIG=haiphong_mpt_compact`` the defaults below move to the
derivative's folders (``build/signoff/haiphong_mpt_compact``,
``build/compact/flow``, ``runs/compact``). With
``CONFIG=haiphong_mpt_compact_eco`` they move to the ECO's
(``build/signoff/haiphong_mpt_compact_eco``, ``build/compact_eco/layout``,
``runs/compact_eco``), and ``own-checks`` also runs the check that the
ECO's patch list and recorded files come from its own folder
``eco/compact_eco/`` alone, with that check's bad inputs, the ECO's range
check, its proofs, the final netlist's equivalence with the patched RTL, the
virus stimulus and the decap figures. You can point the checks at other
inputs with these make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``OWN_NETLIST``
     - ``build/signoff/$(CONFIG)/layout/final.v``
   * - ``OWN_DEF``
     - ``$(OWN_FLOW)/haiphong_mpt.def``
   * - ``OWN_SIGNOFF``
     - ``build/signoff/$(CONFIG)``
   * - ``OWN_FLOW``
     - ``$(BUILD)/flow``
   * - ``OWN_CHAIN_REPORT``
     - ``$(OWN_FLOW)/scan_chains.rpt``

Outputs go to ``build/own/``, and the IR maps to ``runs/``. The IR check
draws with matplotlib. ``own-deps``, which the IR targets run first,
installs it with the checks' Python where it is missing (pip, else Debian's
``python3-matplotlib``), and fails if it still cannot be imported.

Each check has a second target, ending in ``-bad``, that runs it on a bad
input and passes only when the check fails with the expected reason.
``make own-bad`` runs them all, with ``own-define-bad`` below.

Core clock skew
---------------

``scripts/clock_skew.py`` times the layout in one OpenROAD session per
corner, with the corner's Liberty files of all three thresholds, the
functional constraints and propagated clocks. The sinks are the clock pins
of every ``clk`` register and the twelve SRAM clock pins. Clock gates are
not sinks. The skew is the latest rising arrival minus the earliest, over
all sinks, and the check fails when any sink has no arrival or when an SRAM
clock pin is missing. Arrivals include the mode's 5% late derate, so the
figure is about 5% pessimistic.

The check takes sign-off's extracted parasitics for each corner. Before
sign-off has run, ``make own-skew-cts`` times the flow's clock-tree
database on the flow's own placement estimate (the kit's wire values, with
clock nets on M5) and says so on its last line. That figure is an estimate
and does not sign off the target.

The bad input is ``tests/cases/own/skew_sram_on_root.tcl``, which moves one
SRAM's clock pin onto the clock root net before timing.

SLVT share
----------

``scripts/slvt_share.py`` counts the instances of the netlist by the
threshold suffix of their cell names (``_SL``, ``_L``, ``_R``). The twelve
SRAMs count in the total as instances of no threshold. Tap and filler cells are left out,
and the check also accepts a DEF, from which it drops them by name. The bad
input is a copy of the netlist with every RVT cell renamed to its SLVT twin.

Control outputs after reset
---------------------------

``scripts/reset_x.py`` simulates its own harness, ``scripts/reset_x_tb.sv``,
in the simulator in four states, on the RTL and on the netlist. Every
register and SRAM word starts unknown. The harness holds both resets from
time zero for 40 ``clk`` cycles, with every request input low and the test
inputs at 0, then releases them and runs 400 more cycles, past the table
clear. From the ninth ``clk`` cycle and the seventh ``reg_clk`` cycle on,
it samples these outputs between edges and counts every unknown value:

.. list-table::
   :header-rows: 1

   * - Output
     - Domain
   * - ``lk0_ready``, ``lk1_ready``, ``lk2_ready``
     - ``clk``
   * - ``up0_ready``, ``up1_ready``
     - ``clk``
   * - ``lk0_rsp_valid``, ``lk1_rsp_valid``, ``lk2_rsp_valid``
     - ``clk``
   * - ``reg_ack``
     - ``reg_clk``

``scan_out`` is left out, because each chain ends on a data register that
reset does not clear. Response data and ``reg_rdata`` are data, not
control. The bad input is a copy of ``rtl/mpt_reset_sync.sv`` whose logic
reset is tied low, so that reset never reaches the logic.

Scan shift
----------

``scripts/scan_shift.py`` traces each of the 16 chains in the netlist from
``scan_in[k]``, through buffers and inverters, to ``scan_out[k]``. Each scan
flop has only an inverted output, so a chain inverts when it holds an odd
number of flops and inverters. A chain that breaks, forks, loops or ends on
another chain's output fails, and so does a scan flop on no chain. The trace
is compared with the flow's chain report, whose length and polarity are
used for a chain that the trace could not follow.

Where the configuration has spare cells, the script takes the kit's LEF
and the final DEF too. It knows the spares by their connections, as the
spare check below does, leaves them out, and requires every other scan flop
of the netlist, the functional ones, on a chain; on release 1.2 these are
the 10,707 flops of release 1.1. A flop of any kind, spare or functional,
whose centre lies over one of the six channels' soft blockages in the DEF
fails too, since only gates may sit between the SRAM pairs. The bad inputs
of ``own-scan-spare-bad`` are made by ``tests/cases/spare/flop_off_chain.py``,
which takes the 100th flop of chain 3 off its chain (the 101st takes its
scan input, and its own is left open), and by
``tests/cases/spare/flop_in_channel.py``, which moves a spare flop into the
first channel of a copy of the DEF.

The script then writes a bench with each chain's length and polarity and
simulates the netlist with ``test_mode`` and ``scan_en`` at 1 and both
clocks driven together at 10 ns. Each chain takes a pseudo-random pattern 64
bits longer than the longest chain, and every bit that leaves ``scan_out[k]``
after the chain's length is compared. The bad input is made by
``tests/cases/own/cut_scan.py``, which leaves the scan input of the 100th
scan flop of the netlist unconnected.

Spare cells
-----------

``scripts/spare_check.py`` holds the spare cells of the final DEF and
netlist to the specification, section "Spare cells". A spare is known by
its connections, not by its name or cell: every connected input on a tie
cell's net, at least one of them, and every output driving nothing. A
spare that a later fix puts into use is therefore logic. An open input does
not make a spare logic; the check fails on it instead. A tie cell whose
every load is a spare, or that has none, belongs to the reserve. The spares
tied to one pair of tie cells form a cluster. The two tie cells of a pair
share no net, so a tie-low cell pairs with the tie-high cell nearest to it
when it is also the tie-low cell nearest to that one. A cluster's centre is
the mean of its cells' centres, and a cluster whose centre lies over a
channel is a channel cluster.

The script reads the expected mix, the tie cells, the band clusters' places
(for their number) and the channel fractions from the configuration's flow
settings (``flow/config/CONFIG.tcl``), and the reach, ``spare_reach``, from
the same file. It fails unless:

- the DEF and the netlist hold the same spares, tied to the same tie cells;
- every spare input is on a tie cell's net, and no cell with every input
  tied drives a load;
- each spare flop has ``CLK``, ``D``, ``SI`` and ``SE`` on a tie-low net, so
  that with its ``QN`` open it is on no chain and no clock, and none lies
  over a channel;
- there are as many band and channel clusters as the settings place, each
  with one tie-high and one tie-low cell and exactly its mix, and no tie
  cell that holds spares also drives logic;
- every standard-cell site of the DEF's rows, site by site from each
  site's centre and excluding none, lies within ``spare_reach`` (Manhattan
  distance) of the centre of a cluster that holds its whole mix.

It prints the farthest site and its cluster, the farthest site from a
cluster with spare flops for information, and writes the clusters by type
to ``build/own/spares/clusters.txt``. The bad inputs of ``own-spares-bad``
are copies of the DEF and the netlist made by
``tests/cases/spare/remove_cluster.py``, which removes the cluster nearest
the middle of the south band with its two tie nets, and by
``tests/cases/spare/load_spare_output.py``, which moves a functional
buffer's input onto a net driven by a spare inverter.

The other checks and the spare cells: the BIST runs and the reset check
count no flops, and the spares, whose inputs are tied and whose outputs
drive nothing, change none of their outputs. The skew check takes the
registers that ``clk`` reaches, which leaves out every spare flop, whose
clock is tied.

BIST on the netlist
-------------------

``scripts/bist_netlist.py`` takes the runs ``+test=bist`` and
``+test=bist_fault`` from ``tests/cases/bench_runs.txt`` and runs the
testbench with each on the netlist, with the clock period of 1.0 ns. A run
passes when the simulator exits 0 and the log ends with ``BENCH PASS``. The
lines about BIST, the figures and the verdicts of both runs are kept in
``build/own/bist/bist_excerpt.txt``. In the bad input the ``+test=bist``
run gets a stuck bit in one macro, which the run must not tolerate. It fails
on the lookup data that the stuck bit corrupts, ahead of BIST.

IR drop at 1.25 times the virus power
-------------------------------------

Sign-off solves the static drop at the virus power and writes the voltage of
every cell's supply pin. Static drop is linear in the load current, so
``scripts/ir_map.py`` multiplies each drop by 1.25. Drops are taken from the
0.70 V supply of the typical corner, at which sign-off computes power, and
from 0 V on ``VSS``. The worst drop of each rail is held to 3% of the slow
corner's 0.63 V (18.9 mV), the supply at which the specification sets the
targets, and is also given as a share of 0.70 V. Each rail's map is drawn to
``runs/ir_map_VDD.png`` and
``runs/ir_map_VSS.png``, with the largest drop in every 2 um square and the
worst node marked. The bad input is ``tests/cases/own/ir_deep``, with one
node 25 mV below the supply.

Built write-cache depth
-----------------------

``scripts/config_check.py`` simulates the final netlist with its own
harness, ``scripts/config_read_tb.sv``, from an unknown start, releases both
resets, reads the CONFIG register over the register port and compares its
fields with the lookup latency of 6 and the depth that the design
description sets (``MPT_CACHE_DEPTH``: 8 in ``design.json``, 6 in
``design_compact.json``). A netlist built with a missing or wrong define
therefore fails. The bad input is the other configuration's synthesized
netlist, which ``own-config-bad`` builds first: the derivative's check then
reads depth 8 where it expects 6, and release 1.x's reads 6 where it
expects 8.

``own-define-bad`` shows that a misspelt define stops the build. Make
refuses a design description without ``MPT_CACHE_DEPTH``
(``tests/cases/config/misspelt_define.json``), and the RTL read stops on
``-DMPT_CACHE_DEPT``, since the RTL gives the parameter no default.

Simulation models
-----------------

Netlists are simulated with run-time copies of the kit's cell models in
``build/own/cells/``, written by ``scripts/cell_models.py``. The kit ships
RVT models only, so the copies are renamed for LVT and SLVT. The clock tree
has no delay in such a simulation, so a register clocked a few buffers
after its neighbour would take that neighbour's new value. Every register
output in the copies is therefore delayed by 0.1 ps, which stays within the
testbench's 0.5 ps window for an output at its clock edge. The SRAMs use the
project's behavioural model, ``tb/fakeram_256x128.sv``.

Results as run
--------------

These results come from the outputs of sign-off run S2 on layout r11 (the
layout that S3 signed off), with ``make -k own-checks``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - Clock skew
     - 35.2 ps at SS, 24.8 at TT, 25.8 at FF
     - PASS
   * - SLVT share
     - 0.27% (141 of 51,692 instances)
     - PASS
   * - Reset
     - 0 unknown of 3,560 samples, on the RTL and on the netlist
     - PASS
   * - Scan shift
     - 16 chains, 10,707 flops, 1,661 bits compared, none wrong
     - PASS
   * - BIST
     - both runs ``BENCH PASS`` on the netlist
     - PASS
   * - IR drop at 1.25 times
     - 0.97% on VSS, 0.81% on VDD
     - PASS

Before the layout existed, the same skew check on a trial clock tree read
87.1 ps at SS, with the SRAM clock pins up to 36 ps after the latest
register. A repeater at the mouth of each SRAM channel, three levels up the
tree, brought them in.

Every check was seen to fail on its bad input:

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Failure
   * - ``own-skew-bad``
     - one SRAM clock pin on the root net, TT only
     - 305.3 ps
   * - ``own-slvt-bad``
     - every RVT cell renamed SLVT
     - 93.55%
   * - ``own-reset-x-bad``
     - logic reset tied low
     - 1,995 of 3,560 samples unknown
   * - ``own-scan-bad``
     - one scan input cut
     - chain 0 broken after 439 flops, 65 bits unknown
   * - ``own-bist-bad``
     - stuck bit in memory 0, half 1, bit 5
     - ``bist`` run fails
   * - ``own-ir-bad``
     - 25 mV drop on VDD
     - 4.46% on VDD
