Runs r07 and r08: a smaller reserve on the horizontal layers
============================================================

After r06 global routing still left 71 gcell edges over the router's 25%
reserve (61 after repair). Every one was horizontal, on M2, M4 or M6, in the
south band between x = 75 and 225 um and y = 10 and 30 um. The fixed south
pin order sends the ports' buses sideways there: update 0's data enters at
x = 182 to 242 um and is written into memories 0 and 1, update 1's at 242
to 302 um into memories 2 and 3, and every port reaches the in-flight table.
Halving the M5 pitch (r04) also took 4% of M4's capacity in the via stacks
between the rails and the straps. Every detailed route in r02 to r06 had
ended with no violation, so the reserve, not the tracks, was short.

The flow now keeps 15% instead of 25% of M2, M4 and M6 in reserve (flow
3d4f302). Run r07 used the netlist of r06; run r08 is the new reference,
with the RTL of commit 7c970fe (42,576 cells, 10,707 registers, 6,714.9 um2),
whose level-one read and drain logic had changed.

=====  ==========  =========  =========  ======  ===========  =======  ========  ===
run    setup WNS   setup TNS  hold WNS   cells   cell area    util.    overflow  DRC
=====  ==========  =========  =========  ======  ===========  =======  ========  ===
r06    +87.0 ps    0          +14.3 ps   52,646  8,280.1 um2  56.5%    71        0
r07    +70.7 ps    0          +12.2 ps   52,951  8,322.8 um2  56.6%    6         0
r08    +98.2 ps    0          +13.1 ps   54,441  8,370.4 um2  56.7%    6         0
=====  ==========  =========  =========  ======  ===========  =======  ========  ===

In r08 the six edges left over the reserve form one spot at x = 191 um,
y = 38 to 42 um, under level-one memory 1's half 1, where the router puts
the demand at 105% of what detailed routing can fill. Global placement with
``-routability_driven`` gave the same placement, since the placer's
congestion estimate (the top 1% of bins at 1.04 to 1.16 of its target) stays
under the point where it swells cells. They are not solved.

r08's worst setup path (+98.2 ps) runs from the drain selection of memory 1
(``u_l1_1.slot_entry[14]``) to a write-data pin of its parity SRAM
(``u_l1_1.u_sram_p.u_ram/wd_in[78]``), and its worst hold path (+13.1 ps) is
a shift path into an SI pin. It took 5 minutes
from synthesis to the GDS with another sign-off run beside it.
