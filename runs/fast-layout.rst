1.2 GHz grade: layouts f1 and f2
================================

The grade is built with ``make CONFIG=haiphong_mpt_fast`` into
``build/fast``, from release 1.1's RTL at depth 8 on release 1.1's
floorplan. Layout f1 was built from the working copy of commit de090c1 and
layout f2 from that of commit 894175c, in ``build/fast/f2``
(``make CONFIG=haiphong_mpt_fast final B=build/fast/f2``). Runs F1 and F2
are partial sign-off runs of them, each with its own ``--out``.

Synthesis
---------

Synthesis at 0.833 ns with LVT and RVT gave 43,437 cells (23,273 um2 by its
own count), 96.5% of them RVT and 3.5% LVT, and no SLVT. Its estimate of
the layout met the clock, and its own report at ideal clocks and wires by
fan-out put the worst path at -90.3 ps (``u_l1_0.slot_half`` to
``head_match``), which placement's repair took back. No report of either
layout showed a path that LVT could not close, so SLVT stayed out of
synthesis and repair, and the final netlist holds none.

Worst paths by cause
--------------------

``make CONFIG=haiphong_mpt_fast path-classes`` groups each mode's worst
paths by what they touch. After f1's placement (ideal clocks) every mode's
worst setup path at SS lay within 25 ps of +22.3 ps, so placement's
electrical repair alone met the period there. After the clock tree and its
repair, with propagated clocks, the endpoints within 40 ps of the worst
were:

.. list-table::
   :header-rows: 1

   * - Cause
     - ``func`` at SS
     - ``bist`` at SS
   * - SRAM pins
     - 242, worst +7.2 ps (``u_l1_1.u_sram_p`` ``wd_in[103]``)
     - 37, worst +16.4 ps (``u_l1_0.u_sram_p`` ``we_in``)
   * - BIST fan-out of ``test_addr_q[0]``
     - none
     - 22, worst +30.0 ps
   * - Level-one forwarding and cache
     - 23, worst +32.2 ps
     - 42, worst +32.2 ps
   * - Port inputs and outputs
     - 2, worst +39.4 ps
     - 11, worst +39.4 ps
   * - Hold at FF
     - 438 within 40 ps, worst +15.0 ps (the repair's margin)
     - the same

The SRAM pins bind, as the derates predict: the late derate of 1.59 makes
the clock-to-output 346.6 ps and the setup check 79.5 ps, so the SRAM's
write-data and address paths have about 200 ps less than in release 1.1.
Every class closed in the repairs of the placement, the tree and the global
routes, in all three modes together, without an RTL change, SLVT or a new
floorplan. The BIST fan-out of ``test_addr_q[0]``, the known candidate for
an RTL fix, closed by buffering with 30 ps to spare, so no patch was
needed.

Sign-off's first reading
------------------------

F1 judged f1 with ``--only timing,frozen,power,ir``. The slack passed in
every mode and corner (setup +13.4 ps in ``func`` and +15.4 ps in ``bist``
at SS, hold +1.6 ps at FF), frozen, power and IR passed, but electrical
failed on nine items:

::

   fail slew/func/SS: 5 pins over; worst rebuffer4107/A 0.9155 ns (at most 0.32), input11534/Y 0.8965 ns (at most 0.32)

Every pin over its limit lay on ``test_mode``'s net. The port is held
constant in every mode, so the router's timer gave its net no slew, and its
port buffer had been left as a delay cell (``HB1xp67``) driving 160 um of
wire to an ``INVx11``. The worst hold path ran from ``lk1_addr[5]``, whose
budget counts from the mean clock arrival, and sign-off read it 12.6 ps
below the router (+1.6 against +14.2 ps).

Fixes (commit 894175c):

* Each ``repair_design`` of the grade, and a new one after routing, lifts
  ``test_mode``'s case analysis (setting ``electrical_free_ports``) and
  reads the constraints again after it.
* Setup is repaired with 10 ps of margin and hold with 25 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - f1 (F1)
     - f2 (F2)
   * - Router: setup WNS, hold WNS after routing
     - +7.4 ps, +14.2 ps
     - +9.3 ps, +22.2 ps
   * - Sign-off setup at SS, ``func`` / ``bist``
     - +13.4 ps / +15.4 ps
     - +20.1 ps / +38.3 ps
   * - Sign-off hold at FF
     - +1.6 ps
     - +20.3 ps
   * - Electrical
     - 10 of 19 items
     - 19 of 19
   * - Cells after fill (no taps or fill)
     - 52,455
     - 55,263
   * - Standard-cell area
     - 8,340.5 um2
     - 8,463.7 um2
   * - Overflow after the first global route, detailed-route violations
     - 0, 0
     - 0, 0

The hold margin cost about 2,800 cells of hold buffers. The minimum period
of f2 with sign-off's SS extraction (``make min-period``) is 813.8 ps in
``func`` and 794.5 ps in ``bist`` with the kit's SRAM derates. With release
1.1's 10% or with no SRAM derate it is 784.6 ps in both, where a path away
from the SRAMs binds.

Not checked in F1 and F2: DRC, LVS, the function checks and the own
checks. F2 ran ``--only timing``.
