Run r16: decaps in the fill
===========================

Layout r15 filled its rows with plain fillers, on the expectation that decap
cells added after routing break spacing to the wires. The block then had no
decoupling beyond its own devices and the SRAMs, while the virus switches
the south band and all twelve SRAMs every cycle.

Trial on r15
------------

The kit's decaps (``DECAPx1`` to ``DECAPx10`` in each threshold flavor) are
spacer cells with metal only on M1, and the block routes from M2 up, so the
trial filled the routed database of r15 (``9_eco.odb``) with them after
routing, widest first, and plain fillers in the gaps too narrow for one. The
filler placement matched each gap's flavor to its neighbours as before:

.. list-table::
   :header-rows: 1

   * - Fill
     - r15
     - Trial
     - r16
   * - Decaps (x10, x6, x4, x2, x1)
     - 0
     - 77,169 (42,445, 9,425, 6,544, 11,370, 7,385)
     - 77,099 (43,135, 9,363, 6,201, 11,341, 7,059)
   * - Plain fillers
     - 648,917
     - 34,447
     - 33,222

Sign-off's layout checks on the trial, run on its own database and GDS
(``-D layout=``), passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 46 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  macros       7 of 7 items passed, 436 s
   PASS  routing      5 of 5 items passed, 832 s
   PASS  drc          3 of 3 items passed, 2135 s
           note: the deck ran on 100 of the die's 496 windows; --seed draws others
           note: 125564 markers lie in 12 rules that stock blocks break too, and are not judged

The deck found no marker in a rule that a stock block does not break, so
the fill became the flow's (commit b5a2dc8), and r16 is r15 rebuilt with it:
its database before the fill is r15's byte for byte, and its fill differs a
little from the trial's (table above), so sign-off's drc on r16 is that of
the release run.
The deck ran on 100 of the die's 496 windows, as every sign-off run of the
project does. On r16 itself, after release run S7, two further draws of the
drc check alone (``--seed 2`` and ``--seed 3``, 100 windows each) passed as
well, with 120,259 and 118,651 markers in the stock rules and none beyond
them. The draws can overlap, and how many of the 496 windows the three
covered together was not counted.

Capacitance and leakage
-----------------------

Liberty has no decap cell, so neither the timing nor sign-off's power sees
them. ``make decap-figures`` simulates each decap master in ngspice from the
kit's transistor netlist and models, at each corner's supply and
temperature. A decap is N NMOS and N PMOS devices of three fins, whose gates
are held at the opposite rail through the other type's channels, so it
leaks almost only through the gate oxide:

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply, temperature
     - Capacitance between VDD and VSS, trial
     - r16
     - Leakage, r16
   * - SS
     - 0.63 V, 100 C
     - 251.3 pF
     - 253.5 pF
     - 1.07 uW
   * - TT
     - 0.70 V, 25 C
     - 289.5 pF
     - 292.0 pF
     - 0.90 uW
   * - FF
     - 0.77 V, 0 C
     - 344.4 pF
     - 347.4 pF
     - 1.06 uW

A ``DECAPx10_ASAP7_75t_R`` gives 5.36 fF at TT, about 0.09 fF a fin, and the
bare devices 0.94 fF per um of gate width. The leakage adds under 0.002% to
the block's power and nothing measurable to the drop. The cells' own
devices, the wells and the grid add capacitance that these figures leave
out.

The decaps fill whatever the placement left free. By the decaps' place at
TT in r16, the south third of the die (below y = 51 um), where the port
logic is and the drop is worst, holds 125.4 pF, the middle third 92.5 pF and
the north third, most of it SRAM, 74.1 pF. No decap was placed before
routing, since the fill after routing gave no new marker.
