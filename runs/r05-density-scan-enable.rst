Run r05: placement density, the scan enable budget and the SRAM clock tap
=========================================================================

Runs r05a to r05e were judged at global route (``make global-route``) on the
netlist of r04, with the run-time constraint file of r01.

Placement density
-----------------

In r04 global routing left 58 gcell edges over the router's 25% reserve,
all in the middle of the south band (x = 115 to 180 um, y = 17 to 32 um),
horizontal, on M4, M6 and M2. That is where the in-flight table and the
level-two logic gather the wires of every port. At a target density of 0.62
the placer packed them there. Run r05a (flow b9926d6) placed at 0.50:

.. code-block:: text

   r04   [INFO GRT-9010] 58 gcell edges exceed the adjusted capacity by 58 tracks; all have free tracks.
   r05a  [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

The gain did not hold across runs. With the same density, r05b to r05e and
r06 left 8, 10, 52, 15 and 71 edges over the reserve, as placement moved with the
other changes. No run had an edge over the layer's tracks, and every
detailed route ended with no violation. The 0.50 density stays, but the
overflow against the reserve is not solved (see what failed, in r06).

Scan enable budget
------------------

The flow frees ``scan_en`` so that the SI paths get hold repair. Given the
400 ps budget of ``scan_in`` (r05b, then r05c from the registers' mean
clock arrival as the port budgets are counted), its tree of some 10,700 loads
first took hold cells and then broke the 1 ns bound of the clk to reg_clk
crossing at the reg_clk chain's SE pins:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_regs.captured_q$_DFFE_PP_ (rising edge-triggered flip-flop clocked by reg_clk)
   Path Group: path delay
                             -54.0   slack (VIOLATED)

Sign-off holds ``scan_en`` constant in every mode, so the flow now lets it
arrive with the registers' mean clock and no budget (flow dde2248).

SRAM clock tap
--------------

Each channel's SRAM clock buffer joins the tree on the net above the leaf
buffer nearest the channel's mouth. One level higher (r05d) the SRAMs were
clocked earlier, but setup at global route was no better and overflow rose:

=====  ==========================  ===========  ========  ===========  ========
run    change                      setup WNS    cells     cell area    overflow
=====  ==========================  ===========  ========  ===========  ========
r05a   density 0.50                +0.2 ps      53,867    8,484.6 um2  5
r05b   + tap one level up          +3.4 ps      54,113    8,484.5 um2  8
r05c   + budget from mean clock    -54.0 ps     52,667    8,340.4 um2  10
r05d   + scan_en with no budget    +62.1 ps     53,506    8,395.2 um2  52
r05e   tap back on the leaf's net  +77.5 ps     52,695    8,325.2 um2  15
=====  ==========================  ===========  ========  ===========  ========

Figures are at global route after repair, hold repaired to +15 ps in each;
overflow counts gcell edges over the reserve at the first global route.
r05a and r05b gave ``scan_en`` 400 ps against the ideal clock, r05c the same
from the mean clock arrival. r05e is the flow's setting.
