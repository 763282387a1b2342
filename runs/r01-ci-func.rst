Run r01: CI flow on the first full netlist
==========================================

The first full synthesis (commit c825072, 42,946 cells, 10,643 registers,
6,744.8 um2 of standard cells) was taken through ``make ci-flow`` with the
functional constraints (``constraints/func.sdc``) and the flow at commit
43da4f7. The floorplan, scan swap and power grid ran, and global placement
stopped on its constraint check, as it should:

.. code-block:: text

   Error: global_place.tcl, 65 Unconstrained endpoints: Warning: There are 2 unconstrained endpoints.
     u_core_reset.u_sync.first_q$_DFF_P_/D
     u_reg_reset.u_sync.first_q$_DFF_P_/D

Diagnosis
---------

The constraints bound the raw resets into their synchronizers with
``set_max_delay -from [get_ports rst_n]`` (and ``reg_rst_n``) but give the two
ports no input delay. Without an arrival at the port the timer has no path
to bound, so the first stage of each reset synchronizer is an unconstrained
endpoint. The check is right to stop here. The fix belongs in the
constraints (an input delay on ``rst_n`` against ``clk`` and on ``reg_rst_n``
against ``reg_clk``, to which the existing ``set_max_delay`` then applies).

Until the constraints gained these delays (commit da996ba), the layout runs
r02 to r05 used a run-time constraint file in the build folder that reads
``constraints/func.sdc`` and adds exactly these two lines, so that the rest
of the flow could be brought up:

.. code-block:: tcl

   set_input_delay 0 -clock clk [get_ports rst_n]
   set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

With the delays in the constraints, run r06 passed the check with no
run-time file.

Floorplan
---------

The floorplan derived from this netlist is the one that every later run kept:

=========================  ===========================================
cells (synthesized)        6,744.8 um2
SRAMs                      12 x 16.72 x 84 um = 16,853.8 um2
core area at 53%           (6,744.8 + 16,853.8) / 0.53 = 44,526 um2
core width                 sqrt(2 x 44,526) = 298.4, up to 300.24 um
core height                44,526 / 300.24 = 148.3, to 149.04 um
die                        304.56 x 153.36 um (2.16 um margin)
starting utilization       52.7%
=========================  ===========================================

Both sides are multiples of 2.16 um (8 rows, 40 sites, 45 M4 and M5 tracks),
so the SRAM row, flush with the core top, puts the SRAMs' M4 pins on tracks.
The six channels are (300.24 - 12 x 16.72) / 6 = 16.66 um wide.
