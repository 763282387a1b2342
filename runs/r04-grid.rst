Run r04: sizing the power grid
==============================

The grid first followed the plan's minimum: the stock M1 and M2 rails, M5
straps 0.12 um wide every 5.4 um, M6 straps every 5.4 um, M7 straps every
10.8 um, and one VDD and VSS pair under each bump row on M8 (2 um wide) and
each bump column on M9 (6 um wide). Each bump (i, j) sits at (25 + 50 i,
25 + 50 j) um from the die's corner, VDD where i + j is even, and lands on
its own rail's strap of the pair; ``make power-sources`` writes five feed
points on that strap, spread over a 16 um pad, into
``signoff/haiphong_mpt.power.toml``.

Each variant was placed (``make place``) from the same netlist, and the
static drop was estimated with the router's own solver at the feed points
above, the kit's layer resistances (the flow's ``setRC.tcl``, with M8 and M9
at 8.4e-3 and 8.9e-3 kOhm/um), the slow corner's cell powers at an activity
of 0.25 (0.5 at the inputs) and 0.7 V. This load, 63 mW with 35 mW in the
SRAMs, is a stand-in, not the virus power, so the figures compare grids and
are estimates. Sign-off's own IR check and the project's map at 1.25 times
the virus power were not run here.

======================================================  ===========  ===========
grid                                                    VDD drop     VSS drop
======================================================  ===========  ===========
A: pairs under the bumps only, M5 every 5.4 um           2.15%        2.05%
B: M8 pairs every 12.5 um, M9 every 25 um, SRAM M5/M6    1.51%        1.71%
C: B with M5 every 2.7 um                                1.31%        1.38%
======================================================  ===========  ===========

Diagnosis
---------

With grid A, making one layer ideal at a time showed the drop spread over
M5 to M9 in series, with M8 the largest part: an M8 pair every 50 um makes
the M7 straps carry current up to 25 um, and the 2 um M8 straps (the layer's
widest) carry it up to 25 um to the next M9 pair. More pairs on M8 and M9,
which carry no signals, cost no routing. The SRAMs got dense M5 (0.408 um
every 2.16 um) and M6 (0.544 um every 4.32 um) straps over their M4 supply
pins, since the row draws the most per area.

With grid B the worst point moved to a cluster of busy cells in the south
band (a clock gate and the buffers around it, near x = 150 um, y = 17 um):
an ideal M1 or M2 alone halved the drop there, because the rails carried the
cluster's current sideways up to 2.7 um to the next M5 strap. Halving the M5
pitch (grid C) took 12% more M5 tracks, where global routing used 18%.

Grid C is the flow's grid. The routed run r04 (flow 55bd628, netlist
re-synthesized at 43,433 cells) still routed with no violation:
setup +29.2 ps, hold +7.8 ps, 52,772 cells, 8,346.4 um2.

The load at sign-off is larger (the virus workload and 3 mW added to each
SRAM), so the margin to the specification's 2.4% is not shown by these runs.
