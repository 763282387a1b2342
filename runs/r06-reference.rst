Run r06: the reference layout
=============================

Run r06 is the first layout from the repository alone: ``make ci-flow`` and
``make final`` at commit dde2248, with ``constraints/func.sdc`` and the
netlist of ``make synth`` (42,530 cells, 10,687 registers, 6,707.8 um2 of
standard cells). It reached the GDS with no router violation.

Floorplan and scan
------------------

The outline is that of r01: a core of 300.24 x 149.04 um in a die of
304.56 x 153.36 um, (6,707.8 + 16,853.8) / 44,747.8 = 52.7% at the start.
The fourteen clk chains hold 707 flops and one holds 708; the reg_clk chain
holds 81. ``make check-layout`` passed, and failed as it should on
``tests/cases/layout_broken.tcl``.

Results by stage
----------------

Slacks are the worst over both corners (setup at SS, hold at FF), on
placement estimates up to the clock tree, on global routes at global route,
and on extracted wires from detailed routing on.

================  ==========  =========  =========  ======  ===========  =======  =====
stage             setup WNS   setup TNS  hold WNS   cells   cell area    util.    time
================  ==========  =========  =========  ======  ===========  =======  =====
global placement  (ideal)     (ideal)    (ideal)    48,805  7,937.3 um2  55.8%    35 s
placement         +24.3 ps    0          (ideal)    48,834  7,939.6 um2  55.8%    9 s
clock tree        +84.7 ps    0          +15.0 ps   50,708  8,162.0 um2  56.3%    35 s
global route      +80.1 ps    0          +15.1 ps   52,616  8,278.8 um2  56.5%    24 s
detailed route    +87.0 ps    0          +11.0 ps   52,616  8,278.8 um2  56.5%    32 s
ECO               +87.0 ps    0          +14.3 ps   52,646  8,280.1 um2  56.5%    25 s
final             +87.0 ps    0          +14.3 ps   52,646  8,280.1 um2  56.5%    19 s
================  ==========  =========  =========  ======  ===========  =======  =====

Floorplan, scan swap and grid took 2 s each, synthesis under a minute, and
the GDS merge about a minute: the whole flow ran in about five minutes on
six threads. Global routing used 26% of the tracks (899,622 um of wire).

The clk tree reaches its 10,606 sinks in 297 to 319 ps (22 ps of skew, 45 ps
of slew at the registers), the SRAMs in about the same time through their
channel buffers, and reg_clk's 81 sinks in 202 to 203 ps. Hold repair added
1,945 cells behind the tree and 1,895 at global route.

Worst paths
-----------

The worst setup path runs from the read scheduling of level-one memory 1 to
an SRAM address pin (+87.0 ps):

.. code-block:: text

   u_l1_1.request_valid[1]$_DFF_P_/CLK     333.9
   ... 8 gates ...                          945.1 v _51261_/Y (AO221x1_ASAP7_75t_R)
     30.9  975.9 v hold14643/Y (HB1xp67_ASAP7_75t_R)
     31.4 1007.3 v hold15089/Y (HB1xp67_ASAP7_75t_R)
     66.3 1073.6 v rebuffer3594/Y (BUFx2_ASAP7_75t_R)
    115.2 1188.8 v hold11759/Y (HB1xp67_ASAP7_75t_R)
          1189.1 v u_l1_1.u_sram_h0.u_ram/addr_in[7] (fakeram_256x128)
                87.0   slack (MET)

The SRAMs' address and control pins sit at the top of their edge, about 80 um
up the channel from the logic, and need 50 ps of hold at every corner. The
hold cells that the fast corner needs on these pins cost 3 to 4 times their
delay at the slow corner, where they stand on the setup path too. Of the
hundred worst clk endpoints, 74 are SRAM inputs; the first register comes
at +108 ps (``u_l1_2.head_match[0]``). The read paths, the plan's concern,
have more room: the worst from an SRAM output ends in the wrapper's BIST
compare with +147 ps.

The worst hold slack (+14.3 ps) is on shift paths into SI pins, and on the
SRAM address pins +17.7 ps.

What failed or was not run
--------------------------

- Global routing left 71 gcell edges over the router's 25% reserve (61 after
  repair), in the south band, all with free tracks; detailed routing then
  ended with no violation. The flow does not yet reach zero against the
  reserve (r05).
- Sign-off was not run on this layout. The sign-off configuration names
  ``build/flow/6_final.def`` and ``build/flow/6_final.gds``, while the flow
  writes ``build/flow/haiphong_mpt.def`` and ``build/flow/haiphong_mpt.gds``.
- The static drop was only estimated (r04); the virus power and the map at
  1.25 times were not computed here.
- The skew above is the tree builder's figure, not the project's skew script.
