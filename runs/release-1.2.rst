Release 1.2: release run S25, and runs S26 to S28 at the release commit
=======================================================================

Commit 56fb296 is the release commit of 1.2, layout r17 with spare cells
(``runs/r17-spares.rst``). It holds run S24's recorded figures in
``runs/signoff.csv``. Commit f899386 is the last that builds r16.

Each run below ran in a clean clone of commit 56fb296 beside the project's
folder, so that the lock is compared, with ``build/`` linked to an empty
folder and an empty HOME. Release 1.2's run was one command in one clone.
The other configurations ran in three more clones, where the layouts were
built while the run before them signed off (``make CONFIG=haiphong_mpt_fast
final frozen-start``, ``make CONFIG=haiphong_mpt_compact_eco eco-final``);
the whole sign-off runs then went one at a time, each as one command:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--release                 # S25, release 1.2, layout r17
   make CONFIG=haiphong_mpt_fast signoff               # S26, release 3.0, layout f4, frozen against r17
   make CONFIG=haiphong_mpt_compact signoff            # S27, release 2.0, layout c2
   make CONFIG=haiphong_mpt_compact_eco signoff        # S28, release 2.1, layout e2 on c2

Release run S25
---------------

S25 gave SIGNOFF PASS under the release bars in 32 min 30 s, the layout
included, with ``PASS lock`` and ``PASS record`` among its lines
(``runs/signoff_s25.txt``):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  slack        54 of 54 items passed, 662 s
   PASS  constrained  26 of 26 items passed, 1406 s
   PASS  drc          3 of 3 items passed, 1471 s
   PASS  mutants      2 of 2 items passed, 1476 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS haiphong_mpt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clean checkout rebuilt r17 with S24's DEF (d760f853…) and netlist
(8532d4af…) byte for byte, so S25's figures equal S24's: setup +51.5 ps
(func, SS) and +82.1 ps (bist, SS), hold +14.8 ps (FF), 54.86 mW, 8,337.5
um2 of cells, 52,212 placed. Every own check passed after it
(``runs/own_s25.txt``): the spare-cell list against the DEF, skew 67.9 ps
at SS, SLVT 0.11%, outputs after reset on the RTL and the netlist, scan
shift through 16 chains of 10,707 flops, both BIST runs on the netlist, IR
1.10% on VSS at 1.25 times the virus power, CONFIG depth 8, and the spare
check (37 clusters, every site within 29.38 um of a full cluster).

The views of r17 were built and checked in the working copy at commit
476b85e, whose layout is the same (``make views``, ``make check-views``):
LEF, netlist, periods and the port timing at SS, TT and FF agree with the
layout, no port more than 0.4 ps kinder in the view, outputs up to 15.1 ps
harsher. The spare-cell list ``haiphong_mpt.spares.csv`` lists 814 cells.

Runs at the same commit
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration, layout
     - Verdict
     - Layout rebuilt
   * - S26
     - ``haiphong_mpt_fast``, f4
     - SIGNOFF PASS, 30 passed, ``PASS frozen`` against r17, in 31 min 54 s
       with the own checks; figures equal S18's
     - f4's DEF 1e5ee136… and netlist ba723fe2…, S18's, byte for byte
   * - S27
     - ``haiphong_mpt_compact``, c2
     - SIGNOFF PASS, 29 passed, in 26 min 30 s with the own checks;
       figures equal S10's (setup +35.9 ps, hold +12.0 ps, 54.44 mW)
     - c2's DEF c950dba4… and netlist 85a4a848…, the recorded start,
       byte for byte
   * - S28
     - ``haiphong_mpt_compact_eco``, e2
     - SIGNOFF PASS, 30 passed, in 30 min 22 s with the own checks;
       figures equal E2's and S11's (setup +36.0 ps, hold +12.0 ps,
       54.47 mW)
     - e2's DEF 7dc7887e… and netlist 19c33ac6…, byte for byte

Every own check passed after S26 (``runs/fast/own_s26.txt``: the
floorplan and scan check, the views, the virus stimulus, skew 56.9 ps, IR
1.30%, scan, BIST, reset, CONFIG) and after S27
(``runs/compact/own_s27.txt``), and after S28 (``runs/compact_eco/own_s28.txt``:
the folder check ``eco-split`` with its bad inputs, the range check, the
four proofs, equivalence of e2 with the patched RTL, the virus stimulus,
skew, SLVT, reset, scan, BIST, IR and CONFIG). The sign-off lines are in
``runs/fast/signoff_s26.txt``, ``runs/compact/signoff_s27.txt`` and
``runs/compact_eco/signoff_s28.txt``.

CI
--

``.ci/run`` passed in a clean clone of commit ebf8841 beside the project's
folder, with an empty HOME, in 7 min 13 s: release 2.1's folder check and
its bad inputs passed, and each of the three configurations passed 7 steps
with no failure and no listed miss. For ``haiphong_mpt`` the floorplan
step ran on r17's placement with the spares, and saw the check fail on a
spare flop moved into a channel and on a functional flop taken off its
chain; the early sign-off of the placed layout passed its lock,
placement, constrained, exceptions and sdc groups with the spares in.
