Write-cache depth
=================

``CACHE_DEPTH`` is the parameter that moves area most, and the plan sets it
within 4 to 12 to come nearest 48,000 placed cells. Each depth was
synthesized from the RTL of commit 7c970fe with only the parameter's default
changed, in a copy under ``build/``. Depths 7 and 8 were also placed, and
depth 8 was taken to GDS as run r11. The bench ran at each depth in Verilator.

.. list-table::
   :header-rows: 1

   * - Depth
     - Registers
     - Cells after synthesis
     - Cells after placement
     - Cells at the end of the flow
     - Bench
   * - 12
     - not run
     - not run
     - not run
     - not run
     - all 12 runs pass
   * - 8
     - 10,707
     - 42,576
     - 50,697
     - 51,680 (r11)
     - all 12 runs pass
   * - 7
     - 10,119
     - 41,309
     - 47,704
     - not run
     - workload fails
   * - 6
     - 9,535
     - 38,502
     - not run
     - not run
     - workload fails
   * - 5
     - 8,951
     - 36,675
     - not run
     - not run
     - not run
   * - 4
     - not run
     - not run
     - not run
     - not run
     - workload: update rate under 25%

At depths 6 and 7 the workload run, which drives the traffic of design review
case DR-1 with both update ports at the edge of their rule (R = 20), sees
``up0_ready`` and ``up1_ready`` low within the rule:

.. code-block:: text

   depth 7: BENCH FAIL cycle 557 (557.500 ns): up0_ready low within the update rule (40 updates since the rule restarted)
   depth 6: BENCH FAIL cycle 509 (509.500 ns): up0_ready low within the update rule (27 updates since the rule restarted)

At depth 4 no ready falls, but a rule of 4 updates in any 20 cycles carries
less than one update every four cycles over the workload's bursts, so the
update rate goal fails there.

The stall comes once the first burst and the lookups' first aligned bursts
have filled the caches, so depth 8 holds the deficit that smaller depths do
not. The update rule therefore does not hold at every depth from 4 to 12
with R = 20, as the plan asked: the worst drain delay under the virus is
longer than the pipeline model's 18 cycles, which assumed an entry with no
queue ahead of it. This stays listed as a weakness of the design.

Depth 8 is kept. It is the smallest depth at which the bench passes, and its
51,680 cells at the end of the flow are 8% over the estimate of 48,000.
Depth 7 would come nearest (about 48,700 at the end, its placement count
plus the 983 cells that the clock tree and repair added at depth 8) but
breaks the update rule under the virus.
