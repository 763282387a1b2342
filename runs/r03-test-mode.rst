Runs r02 and r03: test_mode held in the flow
============================================

The flow frees ``scan_en`` from the functional constraints' case analysis,
so that the shift paths into the scan flops' SI pins are timed and get hold
repair (sign-off times the shift mode, the flow only one). Run r02 (flow
43da4f7) freed ``test_mode`` as well and gave both a 400 ps input budget.
It routed clean, but the worst setup paths of every group started at
``test_mode``:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_l1_2.head_entry[0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
      400.0  414.8 ^ test_mode (in)
       62.3  491.8 v hold8383/Y (HB2xp67_ASAP7_75t_R)
       34.3  526.1 v hold13724/Y (BUFx2_ASAP7_75t_R)
       ...
                2.1   slack (MET)

Diagnosis
---------

``test_mode`` selects the raw reset in the two reset synchronizers, so once
free it reaches every register's synchronous reset through the reset
fan-out. Sign-off never times that path: ``test_mode`` is held at 0 in the
functional and BIST modes and at 1 in the shift mode. The flow spent buffers
and hold cells on it. Run r03 (flow e789925) keeps ``test_mode`` under the
constraints' case analysis and frees only ``scan_en``.

Results
-------

Both runs used the netlist of commit c825072 and the run-time constraint
file of r01.

=====  ===========  ==========  ==========  ======  ===========  =======
run    setup WNS    setup TNS   hold WNS    cells   cell area    DRC
=====  ===========  ==========  ==========  ======  ===========  =======
r02    +2.1 ps      0           +6.3 ps     54,949  8,510.6 um2  0
r03    +14.6 ps     0           +12.9 ps    53,332  8,371.2 um2  0
=====  ===========  ==========  ==========  ======  ===========  =======

In r03 the worst path was the drain scheduling of level-one memory 0 into
an SRAM address pin, which carries a hold cell (the SRAM inputs need 50 ps
of hold at every corner).
