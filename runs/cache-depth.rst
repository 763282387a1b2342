Write-cache depth
=================

``CACHE_DEPTH`` is the parameter that moves area most, and the plan sets it
within 4 to 12 to come nearest 48,000 placed cells. Depth 8 was built, and
every depth was run through the bench by ``make sim-depths``, which copies the
RTL with only the parameter's default changed and runs every bench run in
Verilator.

The depth-7 stall
-----------------

With the drain scheduling of the RTL frozen at commit 7c970fe, the workload
run, which drives the traffic of design review case DR-1 with both update
ports at the edge of their rule (R = 20), saw the update ports' ready fall
within the rule at depths 6 and 7:

.. code-block:: text

   depth 7: BENCH FAIL cycle 557 (557.500 ns): up0_ready low within the update rule (40 updates since the rule restarted)
   depth 6: BENCH FAIL cycle 509 (509.500 ns): up0_ready low within the update rule (27 updates since the rule restarted)

``make drain-trace`` (``TRACE_DEPTH=7 TRACE_FROM=400 TRACE_TO=600``) prints
each level-one memory and each update port cycle by cycle. The stall is on
memory 0, which lookups 0 and 1 read. In each line, ``reads`` gives the half
of each read port, ``busy`` the SRAMs that reads hold, ``ins`` the insert
(half:row), ``cache`` the entries held and waiting, ``head`` the oldest
waiting entry (``b`` when a drain on its row blocks it), ``cap`` a capture,
and each slot its entry with ``d``/``p`` for a data or parity write left and
``D``/``P`` for one issued:

.. code-block:: text

   541 reads -- busy ..... cache 5/5 head 1:12  cap C slot0 idle        slot1 idle
   542 reads -- busy ..... cache 5/4 head 1:13  cap C slot0 1:12 dDp-   slot1 idle
   543 reads -- busy ..... cache 5/3 head 0:13b cap - slot0 1:12 --pP   slot1 1:13 dDp-
   544 reads -- busy ..... cache 6/4 head 0:13b cap - slot0 idle        slot1 1:13 --pP
   545 reads -- busy ..... cache 5/4 head 0:13  cap C slot0 idle        slot1 idle
   546 reads -- busy ..... cache 4/3 head 1:14  cap - slot0 0:13 dDp-   slot1 idle
   547 reads -- busy ..... cache 4/3 head 1:14  cap C slot0 0:13 --pP   slot1 idle
   548 reads -- busy ..... cache 5/3 head 0:14b cap - slot0 idle        slot1 1:14 dDp-
   549 reads 11 busy H0H1P cache 4/3 head 0:14b cap - slot0 idle        slot1 1:14 --p-
   ...
   556 reads 11 busy H0H1P cache 6/5 head 0:14b cap - slot0 idle        slot1 1:14 --p-
   557 reads -- busy ..... cache 6/5 head 0:14b cap - slot0 idle        slot1 1:14 --pP
   558 reads -- busy ..... cache 6/5 head 0:14  cap C slot0 idle        slot1 idle

The lookups hold all three SRAMs in 8 of every 16 cycles (549 to 556 here),
and the virus's updates come in pairs on the two halves of one row. The
second entry of a pair (0:13, 0:14) waited for the first's drain to leave
the row: it captured only in the first's freeing cycle, so a pair took 5
cycles of free SRAMs, and the queue could not overtake it. In the free window
from 541 to 548 memory 0 finished three entries and stranded a fourth
(1:14) across the lookups' burst. Update 0's credit count for memory 0 fell
by about one every 30 cycles (memory 1 stayed at 4 or 5):

.. code-block:: text

   538 accept 0:15 credits 2 5
   542 accept 1:15 credits 1 5
   543 idle        credits 0 4 NOT-READY
   546 accept 0:16 credits 2 5
   550 accept 1:16 credits 2 5
   554 accept 1:17 credits 1 5
   555 idle        credits 0 4 NOT-READY
   557 idle        credits 0 5 NOT-READY

At depth 8 the same pattern held memory 0's count at 1 at its lowest in every
256-cycle stretch of the 4,096-cycle window, so the built depth passed with
one entry to spare. The stall was a drain rate at the edge of the update
rate, not a round trip longer than R.

Fix and bound
-------------

A drain of the opposite half on the head's row now blocks the capture only
until its data write has issued (commit d23a615). A pair then takes 4 cycles
of free SRAMs, and the specification derives the bound again with queueing
(section "Updates"). The change was reviewed by a reader who had only the
requirements and the specification (design review cases C-1 to C-4). The
review showed that a stream of one update every four cycles keeps to the rule
only if R is at most 4 x depth - 3. The drain rate model then found a lookup
pattern within the rate that stalled the update ports at every depth through
the steering of lone reads (C-5), fixed in commit f53fdb1 and reviewed again
(C-6 to C-8), and found R = 17 failing at depth 5. R is therefore 20 for
depths 6 to 12, and no R serves depths 4 and 5.

Bench at every depth
--------------------

``make sim-depths`` on the RTL of commit 8fc3bc6 and the bench of commit
1a4d276, which drives both update ports at the edge of the rule with pairs
on one row against the worst lookup patterns found, and the lone-read
pattern of the drain rate model, and prints the lowest slack (cycles until
the rule would allow the next update) whenever ready is low. R is 20 at
every depth:

.. list-table::
   :header-rows: 1

   * - Depth
     - Runs passed
     - Lowest slack, edge phases and lone reads
     - Failing runs
   * - 6 to 12
     - 12 of 12 at each
     - 6 and 9 cycles
     -
   * - 5
     - 10 of 12
     - 6 and 9 cycles
     - ``workload`` (update rate 21%), ``turns`` (its one-in-four stream
       breaks the rule, which the bench reports as its own fault)
   * - 4
     - 10 of 12
     - 6 and 9 cycles
     - ``workload`` (update rate 17%), ``turns``, as at depth 5

No run saw ``upN_ready`` low within the rule at any depth. At depths 4 and
5 the rule with R = 20 carries less than one update every four cycles, and
no R serves there, as the specification shows: at depth 5 the drain rate
model finds R = 17 failing, and the bench found R = 16 failing at the ninth
update of a virus round:

.. code-block:: text

   BENCH FAIL cycle 27675 (27675.500 ns): up0_ready low within the update rule (8 updates since the rule restarted)

The accepted range of the depth therefore starts at 6. The slacks are
measured over the bench's patterns.

The bench of commit 72771fa adds the reads of the review's worst first
credit (design review C-6), swept 4 cycles either side. ``make sim-depths``
on it passed all 12 runs at every depth from 6 to 12 (8 min 33 s, two depths
at a time). Those rounds gave a lowest slack of 5 cycles at every depth, at
the C-6 alignment, the other edge rounds 6 and the lone reads 9. The memory
issues the older entry's parity write before the younger entry's data
write, so the credit returns in cycle 19 rather than the 22 that C-6
derives (C-10).

Cells
-----

.. list-table::
   :header-rows: 1

   * - Depth
     - Registers
     - Cells after synthesis
     - Cells after placement
     - Cells at the end of the flow
   * - 8
     - 10,707
     - 42,545
     - 49,548
     - 51,908 (r12)
   * - 7
     - 10,119
     - 41,625
     - 47,591
     - not run

Depth 7 was synthesized and placed from the RTL of commit d6181c5 with only
the parameter changed, in the outline of the built depth (54.9% utilization
after placement). Depth 8 is kept for this release with the outline fixed at
RTL freeze. Depth 7 now passes the whole bench and would come nearer the
estimate of 48,000 cells (about 49,900 at the end of the flow, its placement
count plus the 2,360 cells that the clock tree and repair added at depth 8),
but a smaller depth needs its own outline and is separate work.
