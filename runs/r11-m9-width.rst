Run r11: M9 straps within the deck's width
==========================================

The whole sign-off of r06 (record s1-first-signoff) failed the kit's deck
on M9: ``rule/M9.W.5`` allows no strap over 2 um, and the grid of r04 drew
them 6 um wide. Narrow straps alone raise the drop, since a bump's current
then enters one thin strap. Each rail on M8 and M9 is now a 2 um strap of a
pair repeated every 6.25 um (eight pairs a bump pitch, 16 um of metal per
rail and layer where r04 had 12 on M9 and 8 on M8), and the feed points sit
on each of a bump's own straps under its 16 um pad, two or three of them.
Placed, at the stand-in load of r04:

========================================================  ===========  ===========
grid                                                      VDD drop     VSS drop
========================================================  ===========  ===========
r04: M9 6 um every 25 um, M8 2 um every 12.5 um            1.31%        1.38%
M9 2 um every 10 um, one strap a bump fed                  1.71%        1.58%
r11: M8 and M9 2 um every 6.25 um, every bump strap fed    1.01%        1.20%
========================================================  ===========  ===========

Run r11 (flow 39a96e2, RTL of commit 7c970fe) reached the GDS in three
minutes from the netlist:

===================  ==========  =========  =========  ======  ===========  =======
stage                setup WNS   setup TNS  hold WNS   cells   cell area    util.
===================  ==========  =========  =========  ======  ===========  =======
global placement     (ideal)     (ideal)    (ideal)    49,834  7,999.5 um2  55.9%
placement            +113.4 ps   0          (ideal)    50,697  8,062.3 um2  56.1%
tree built           +5.7 ps     0          -25.5 ps   51,559  8,201.7 um2  56.4%
tree repaired        +61.6 ps    0          +15.0 ps   50,736  8,177.2 um2  56.3%
global route         +95.5 ps    0          +15.0 ps   51,680  8,288.7 um2  56.6%
detailed route       +114.2 ps   0          +14.3 ps   51,680  8,288.7 um2  56.6%
ECO and final        +114.2 ps   0          +14.3 ps   51,680  8,288.6 um2  56.6%
===================  ==========  =========  =========  ======  ===========  =======

Global routing ended with no gcell edge over its reserve for the first time
(the tightest spot at 103% of what detailed routing can fill), and detailed
routing with no violation. The clk tree reaches its 10,626 registers in 307
to 325 ps; hold repair added 2,266 cells.

The worst setup path is now the level-one forwarding of memory 1: from the
registered read row (``u_l1_1.compare_row[3]``) through the compares
against the cache entries to ``u_l1_1.result_forward[0]``, +114.2 ps, with
46 ps of clock skew against it. The worst hold path is a lookup's output
register, +14.3 ps.

Sign-off's drc, slack and electrical checks passed on this layout
(``signoff run --only slack,electrical,drc``, 24 minutes beside other runs):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   figures: period_ns=1 setup_slack_ns=0.1015 hold_slack_ns=0.01152

The drop at the virus power was not run on this grid.
