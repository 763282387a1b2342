===============
First synthesis
===============

This is the record of the first synthesis of the full RTL (commit c825072,
``CACHE_DEPTH`` = 8), built by ``make synth`` at the slow corner (SS, 0.63 V,
100 C) under ``constraints/func.sdc``. The netlist is
``build/synth/haiphong_mpt.v``. All three thresholds were offered, every
register kept its name and polarity, and flops were mapped only to cells
that have a scan twin.

Cells
=====

===================================  ======
Kind                                  Count
===================================  ======
Flip-flops (``DFFHQNx1`` to ``x3``)  10,643
Clock gates (``ICGx1``, as written)      68
Buffers                                 122
Inverters                             8,197
Other logic                          23,903
Tie cells                                 1
SRAMs (``fakeram_256x128``)              12
Total                                42,946
===================================  ======

The plan estimated about 9,000 flip-flops and 23,000 other cells. The
inverters are mostly those behind flip-flops, whose only output is the
inverted one. Buffers of high-fanout nets are left to the layout.

The cell area is 23,256 um2, of which the twelve SRAMs take 16,511 um2 and
the standard cells 6,745 um2.

Threshold mix
=============

=========  =========  =====
Threshold  Instances  Share
=========  =========  =====
RVT           41,636  97.0%
LVT              767   1.8%
SLVT             531   1.2%
=========  =========  =====

The shares count the 42,934 standard-cell instances. Synthesis prices the
leakier twin of a cell higher, so SLVT is taken only where a path needs it.
The synthesis script fails, and writes no netlist, when the SLVT share
exceeds the specification's 32%. Repair in the layout adds cells, so the
share is measured again there.

Timing at SS
============

The netlist was timed in OpenSTA with the functional constraints, at SS,
with ideal clocks and no wire load. The slacks below are setup slacks.

===========================================  ================================================  ==========
Startpoint                                   Endpoint                                          Slack (ps)
===========================================  ================================================  ==========
``u_l1_3.result_row[9]``                     ``u_l1_3.g_result[1].result_q[58]``                     77.8
``u_l1_2.slot_row[11]``                      ``u_l1_2.waiting_count[3]``                            104.0
``u_l1_1.slot_row[10]``                      ``u_l1_1.waiting_count[3]``                            104.7
``u_l1_1.slot_row[10]``                      ``u_l1_1.u_sram_h1.u_ram/addr_in[1]``                  154.8
``up0_valid``                                ``u_update_0.credits[7]``                              321.7
``u_update_0.up_ready``                      ``up0_ready``                                          375.8
``u_l1_0.u_sram_h0.u_ram`` (``rd_out[36]``)  ``u_l1_0.g_result[0].result_q[36]``                    490.6
``u_core_status.snapshot_data[16]`` (clk)    ``u_regs.init_busy_q`` (reg_clk, 1,000 ps bound)       830.3
``reg_req``                                  ``u_regs.command_toggle``                            1,530.1
===========================================  ================================================  ==========

The worst path is the level-one memory's result select. One of its
selects drives a net of 94 pins through a single inverter, which the layout
will buffer. With a load for each fan-out pin and no buffers, the synthesis
report puts this path at -176.8 ps, and its estimate of the laid-out block,
with those buffers, meets the clock by 3 ps. The SRAM read path is far from
critical. After the clock-to-output of 240 ps (218 ps derated by 10%), the
parity XOR and the forwarding select, it still has 490 ps to spare.

Hold at SS with ideal clocks misses by 10 ps from ``lk0_addr`` into
``u_lookup_0.read_addr``, where the port's minimum input delay of 0 meets a
flip-flop without logic between. It is left to the layout's hold repair.

Checks on this netlist
======================

The equivalence check proved the netlist equal to the RTL with ``scan_en``
held at 0 and ``scan_out`` left out, in 14 s. A copy with one XOR gate
turned into an XNOR was found not equivalent (``make equiv-bad``).

The early sign-off run on the netlist passed the lock, exceptions and
constrained checks in all three modes. Its sdc check failed on the shift
mode only, because the configuration did not yet give budgets for that
mode's ports. The raw resets ``rst_n`` and ``reg_rst_n`` are noted as timed
by their maximum delay alone, with no port budget, as intended.
