Haiphong-MPT verification
=========================

The block is verified at its ports by one self-checking testbench,
``haiphong_mpt_tb`` in ``tb/haiphong_mpt_tb.sv``, written from the interface
document without reference to the RTL's inner workings. The bench instantiates
the top once as ``dut``, never reaches inside it and never overrides its
parameters. It reads ``CACHE_DEPTH`` from the CONFIG register at the start of
every run.

Bench structure
---------------

The reference model (``tb/mpt_ref_model.sv``, package ``mpt_tb_pkg``) holds
the 512 entries and applies each cycle's requests in the order of the
interface document: lookups read the table as left by earlier cycles, then
update 0 is applied, then update 1. Each accepted lookup is queued with its
expected data and is due exactly 6 cycles after its transfer. The model also
keeps the lookup meter of every port (level 0 to 9, set to 9 by a core reset)
and the update rule of both update ports: at most ``CACHE_DEPTH`` updates in
any n < 20 cycles and ``CACHE_DEPTH`` + floor((n - 20)/4) in any n >= 20
cycles.

The drivers change requests a half period after each ``clk`` edge. A request
that was not taken stays on its port unchanged until it is. The generators
keep to the rates and rules by asking the model before they raise a request,
except in the phases that break them on purpose. The register requester raises
``reg_req`` a half period after a ``reg_clk`` edge and drops it after the
edge at which it sees ``reg_ack``.

A monitor samples every port at each rising edge and reports ``BENCH FAIL``
with the cycle, the port, the address and the expected and received data for
any of the following:

- a response whose data differs from the model, a response that is missing
  in the cycle in which it is due, or a response that no lookup explains;
- ``lkN_rsp_data`` changing while ``lkN_rsp_valid`` is low;
- ``lkN_ready`` low in a cycle in which the port is within its rate, outside
  a core reset, the table clear and BIST;
- ``upN_ready`` low in a cycle in which an update would keep the port within
  its rule, while every lookup port has kept to its rate, and in the
  workload any update that waits for ready at all;
- ``lkN_ready`` of a port above its rate low while every write cache is
  known to be empty, or low for more than one cycle in a row;
- ``lk0_ready`` low above its rate while lookup 1 is also above its rate
  and keeps ready, or the reverse, since both read the same write caches;
- an update request that waits 300 cycles while the core runs;
- any core output that changes away from a ``clk`` edge, or ``reg_ack`` or
  ``reg_rdata`` away from a ``reg_clk`` edge;
- readies that do not fall together 3 or 4 cycles after ``rst_n`` falls, that
  rise before the reset ends, or that do not rise together 258 to 262 cycles
  after ``rst_n`` rises;
- a transfer taken while the core is held by a reset or BIST;
- a response that arrives after the logic reset, which drops every lookup not
  answered by the cycle in which the readies fall;
- a ready still high when a BIST start is acknowledged, or readies that stay
  low for less than 5,300 or more than 6,200 cycles;
- ``reg_ack`` high for more than one cycle, without a request, at another
  edge than the one after the edge that takes the request (6 to 8 edges
  after it for a BIST start, up to 11 within 16 ``reg_clk`` cycles of a
  register reset), or in a ``reg_clk`` cycle from the fourth after
  ``reg_rst_n`` falls until the register block has left reset;
- a register request held through a register reset that is not acknowledged
  3 to 6 ``reg_clk`` cycles after ``reg_rst_n`` rises;
- an unknown value on any ready, response valid or ``reg_ack`` once reset has
  acted.

The acknowledge of a BIST start is held to 6 to 8 ``reg_clk`` edges after
the edge that takes the request, and up to 11 just after a register reset,
as the interface document gives it.

No output is judged before the power-up reset has acted. Both resets are low
from time zero, and the monitors start 8 ``clk`` cycles later. The bench's
own random numbers come from a generator seeded by ``+seed``, so a run
repeats exactly in both simulators.

Clocks and options
------------------

``clk`` runs at ``+period_ns`` (1.0 ns in every run). ``reg_clk`` runs at
4.01 times that period, 0.25% slower than four core cycles, so that the two
clocks pass through every phase of each other during a run. The test is
chosen with ``+test=NAME``. A watchdog ends any run after 200,000 core
cycles with ``BENCH FAIL``.

Runs
----

Each run starts from power-up, reads ID, CONFIG and the status registers
while the core is still in reset, releases the core reset and waits for the
table clear. Every lookup in every run is compared with the model, and the
run ends with ``BENCH PASS`` only if no check failed and every response has
arrived.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Plusargs
     - What the run does and checks
     - Covers
   * - ``+test=workload``
     - The power virus of DR-1 for 4,096 cycles (256 whole bursts). All
       three lookup ports read in cycles 0 to 7 of every 16, on one half that
       changes with each burst. Lookups 0 and 1 read different rows, so
       memories 0 and 2 rebuild the second read, and lookup 2 reads the half
       that the updates read of the other bank in memories 1 and 3. Both
       update ports run at the edge of the update rule (``CACHE_DEPTH``
       updates, then one every four cycles) with data alternating between
       complementary patterns, in pairs on the two halves of one row, the
       half in burst cycles being the lookups'. No update may wait for
       ready. Prints the four figures and the window's start and end in ns,
       then reads every entry.
     - DR-1, DR-3, throughput and latency goals
   * - ``+test=random +seed=1``
     - 24 phases of 1,000 cycles of random traffic within the rates and
       rules, with different request mixes and either uniform addresses or
       a hot set of eight addresses. Every entry is read after each eighth
       phase. Then 3,000 cycles of ``CACHE_DEPTH`` updates on both ports
       every 3 x ``CACHE_DEPTH`` + 20 cycles, the edge of the rule, with
       lookups at 100% and 40% within their rates.
     - Ordering, DR-3
   * - ``+test=collisions +seed=2``
     - 208 directed scenarios: updates on both ports to one address in one
       cycle, and pairs in each order of ports at distances 1, 2 and 3, each
       with an update to the same row of the other half, then lookups of
       the address at distances 0 to 8 and on all three ports in one cycle.
       Then 8,000 cycles of dense traffic on eight addresses.
     - DR-5, ordering table
   * - ``+test=overrate +seed=3``
     - Lookups 0 and 1 at one a cycle on one half for 2,000 cycles, with
       lookup 2 within its rate and both update ports at their rule. Checks
       that ready drops last one cycle and come only above the rate, that
       lookup 2 never stalls and that each update port keeps taking updates.
       Then lookup 0 and then lookup 2 above its rate for 2,000 cycles, each
       beside the other two at the edge of their rate (bursts of 8, then one
       every two cycles, 16 cycles of rest in every 64) and both update ports
       at their rule, where each update port must take 100 updates. Then all
       three above their rate with no update and every write cache empty,
       where no ready may fall. Then updates on both ports in every cycle
       during virus bursts, which must see ``upN_ready`` low, and a read of
       every entry.
     - DR-2
   * - ``+test=core_reset +seed=4``
     - Fills the table, then ``rst_n`` falls 0.3 ns after an edge with a
       request on every port and is held 12 cycles. Reads INIT_STATUS,
       BIST_STATUS and CACHE_HWM throughout the reset and the clear. Checks
       that every port's held request is taken in the first ready cycle and
       that every entry reads zero. Then a BIST start written during a
       reset, which must have no effect, and a BIST run overtaken by a core
       reset.
     - DR-6, DR-7, core reset alone
   * - ``+test=reg_reset +seed=5``
     - ``reg_rst_n`` falls 0.3 of a ``reg_clk`` period after an edge with a
       register request raised, in mid-traffic. The request is served after
       the reset, lookups and updates go on and no entry is lost. Then a
       register reset during a BIST run, which must finish and report a pass.
     - DR-7, register reset alone
   * - ``+test=bist +seed=6``
     - Fills the table and starts BIST in dense traffic. The accepted
       lookups answer, the run passes (BIST_STATUS 0x6), every port's held
       request is taken in the first ready cycle, and every entry reads zero.
       Then a second start while updates on both ports fill every write
       cache and the lookups run at the edge of their rate, with a request
       on every port across the start.
     - DR-4
   * - ``+test=bist_fault +stuck_mem=2 +stuck_sram=p +stuck_bit=37
       +stuck_all=1 +stuck_window_ns=12000``
     - Bit 37 of memory 2's parity macro is stuck at 1 for the first
       12,000 ns. BIST must report done with only fail flag 24 set. A poll
       right after a second start must read busy alone. In each of the next
       four windows of 12,000 ns every macro has a bit stuck at 1 in one
       32-bit slice, a different slice in each window, and in the fifth in
       all four slices. One BIST run in each window must report all twelve
       fail flags (BIST_STATUS 0x0FFF_0002).
     - BIST fail flags, DR-6
   * - ``+test=registers +seed=7``
     - Every register, byte offsets, unmapped addresses, writes to
       read-only and unmapped addresses, the high-water marks after a burst
       on each update port, two BIST runs with a poll right after each
       start, and a start while BIST runs.
     - Register map, DR-6
   * - ``+test=turns +seed=8``
     - Lookup 0 in every even cycle and lookup 1 in every odd cycle, while
       update 0 sends one update every four cycles: on the lookups' half,
       on the other half, and on random halves. ``upN_ready`` must never
       fall, and 40% of the lookups read the last updated address.
     - Case (a), R-1
   * - ``+test=reset_bist +seed=9``
     - One BIST run, then a core reset alone in mid-traffic and a register
       reset alone in mid-traffic. No BIST may start after either, which the
       stall checks and polls of BIST_STATUS watch, and the register reset
       must erase nothing.
     - Case (b), R-2
   * - ``+test=reset_edges +seed=10``
     - Core resets of exactly 4 cycles that fall 0.95 and 0.05 of a period
       after an edge, and register resets of 4 cycles likewise, each with
       requests held on every port. Outputs must change only at edges, no
       transfer may be taken in reset, and every held request must be taken
       in the first ready cycle after the reset.
     - Case (c), DR-7, R-3

You run them all with ``make sim``, which builds the bench in
``build/tb/`` and runs each line of ``tests/cases/bench_runs.txt`` in both
simulators with ``+period_ns=1.0``. Pass ``SIM_OPTIONS`` to cap the
simulator's threads. The RTL instantiates the kit's clock gate cell, which
signoff models itself. For ``make sim`` the bench adds its own model of that
cell, ``tb/icg_model.sv``, a latch open while the clock is low and an AND.

What the bench does not check
-----------------------------

The bench sees only the ports. It does not check the SRAM enables around
changes of the BIST select (DR-4 asks for an assertion there, which belongs
inside the design), the clock and power findings DR-8 and DR-9, or timing.
It does not compare ``lkN_rsp_data`` with a held value across a core reset,
because the interface document does not say whether a reset clears it. After
a register reset it waits 16 ``reg_clk`` cycles before it reads status, since
the status copies restart then and the interface document gives no value for
a read in between. The high-water mark is checked only against bounds (at
least 4 after a burst of 8 back-to-back updates, at most ``CACHE_DEPTH``),
since its exact value depends on drain order.

Results
-------

Every run passed in both simulators on the RTL of commit 4f56fa5, with
``CACHE_DEPTH`` = 8 read from CONFIG. The times are wall-clock seconds of the
run alone, on one thread in Verilator and two in the simulator. Verilator's
build takes about a minute, and the twelve Verilator runs take 3.3 s
together against the 40 s allowed.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Run
     - Cycles
     - Verilator (s)
     - Simulator (s)
     - Result
   * - ``+test=workload``
     - 4,853
     - 0.09
     - 0.90
     - pass
   * - ``+test=random +seed=1``
     - 28,967
     - 0.50
     - 1.63
     - pass
   * - ``+test=collisions +seed=2``
     - 14,801
     - 0.23
     - 1.61
     - pass
   * - ``+test=overrate +seed=3``
     - 13,066
     - 0.14
     - 1.33
     - pass
   * - ``+test=core_reset +seed=4``
     - 5,957
     - 0.09
     - 0.90
     - pass
   * - ``+test=reg_reset +seed=5``
     - 9,393
     - 0.21
     - 0.84
     - pass
   * - ``+test=bist +seed=6``
     - 14,832
     - 0.28
     - 0.91
     - pass
   * - ``+test=bist_fault`` (plusargs as above)
     - 65,510
     - 1.07
     - 1.97
     - pass
   * - ``+test=registers +seed=7``
     - 13,353
     - 0.24
     - 0.97
     - pass
   * - ``+test=turns +seed=8``
     - 6,757
     - 0.14
     - 0.97
     - pass
   * - ``+test=reset_bist +seed=9``
     - 11,124
     - 0.22
     - 1.03
     - pass
   * - ``+test=reset_edges +seed=10``
     - 3,133
     - 0.06
     - 0.58
     - pass

The simulator's times include its compilation. The sign-off bench check,
run with these twelve entries as its plusargs, passed every run and found the applied periods of ``clk`` and ``reg_clk`` (1.0 ns
and 4.01 ns) and the reset level as stated.

The workload run printed these figures against the specification's goals.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Measured
     - Goal
   * - ``lookup_latency_cycles``
     - 6
     - at most 7
   * - ``lookup_stalls``
     - 0
     - 0
   * - ``lookup_rate_pct``
     - 50
     - at least 50
   * - ``update_rate_pct``
     - 25
     - at least 25

Over the 4,096-cycle window each lookup port carried 2,048 lookups and each
update port 1,027 updates. The virus window runs from 402 ns to 4,498 ns.

The runs also measured the following. Every ready fell 3 cycles after
``rst_n`` fell and rose 259 cycles after it rose. BIST held the ports for
5,391 to 5,405 cycles, and its start write was acknowledged 6, 7 or 8
``reg_clk`` edges after the edge that took it, or 1 when the core was in
reset. CACHE_HWM read 5 for both memories of a port after a burst of 8
back-to-back updates. With lookups 0 and 1 above their rate, each lost
ready 284 times in 2,000 cycles for single cycles and each update port still
took 173 updates. With lookup 0 alone above its rate beside lookups 1 and 2
at the edge of theirs, lookup 0 lost ready 31 times for single cycles and
each update port took 503 updates in 2,000 cycles. With lookup 2 alone
above its rate it never lost ready, and the update ports again took 503
each. With all three above their rate and no update, no ready fell. Updates
in every cycle saw ``upN_ready`` low in about 1,020 of 1,500 cycles, and no
entry was lost.

Line and branch coverage of the RTL, measured with Verilator's coverage on
the twelve runs before the fault windows, the virus pairs, the mixed-rate
phases and the update bursts were added to them, is 100% of 471 lines and
185 of 187 branches. The runs have only grown since. The two
branches not reached are in the reset synchronizer, whose scan bypass the
bench never selects because ``test_mode`` stays 0.

The bench was seen to fail on bad inputs. With a stuck bit planted in a
level-one memory during ``+test=random`` (memory 0 half 0 bit 5, memory 1
parity bit 100, memory 3 half 1 bit 127), each run ended with ``BENCH
FAIL`` at its first lookup of a corrupted entry, for example::

  BENCH FAIL cycle 397 (397.500 ns): lk1 response for addr 0x07f accepted in
  cycle 391: expected 00000000000000000000000000000000 got
  00000000000000000000000000000020

A copy of the level-one memory whose drain slot stays busy until its entry
has left the cache, one cycle longer than in the RTL, made the workload run
fail 91 cycles into the virus, while the RTL passes it::

  BENCH FAIL cycle 493 (493.500 ns): up0_ready low within the update rule
  (25 updates since the rule restarted)

The copy was kept out of the repository.

Before the RTL was available, a port-level stand-in with planted faults
(latency 7, update 0 stored over update 1, responses not dropped by a reset,
readies falling a cycle late, a BIST start acknowledged at once, a false BIST
after a core reset) failed the runs that target each of them. The stand-in
was kept out of the repository.

Four runs were also repeated in the simulator with every register starting
at 1 and from two random states; all passed. Gate-level runs were not done
here.

Mutation testing
----------------

Sign-off run S3 (the RTL of commit 7c970fe) caught 27 of 30 mutants drawn
over all modules (bar 26) and 18 of 20 in control logic (bar 14). The draw
follows each expression's text, so the rewrite of the level-one memory for
timing changed it from the earlier run on commit 4f56fa5, which also caught
27 and 18. The survivors of S3 are below, with what the bench lacks to show
them. Each one stays listed until a better test kills it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no run shows it
   * - ``request_half[0] != request_half[1]`` inverted in the drain-step
       flag ``step_issued`` of ``u_l1_1``
     - The flag only feeds the starvation count. A count that is wrong
       while drains go on makes a lookup port above its rate drop in cycles
       that the interface document allows whenever a cache has starved, and
       the ports do not show whether one has.
   * - ``u_l1_1.result_entry[12]`` stuck at 0 (one forwarding select of
       read port 1, which serves update 1's read of bank 0)
     - It needs update 1 to read an address of bank 0 whose update 0 entry
       sits in entry 4 of memory 1's cache when the read is compared. No run
       builds five waiting entries in memory 1 and then reads the newest
       from update 1. A directed case for it is not written yet.
   * - ``level + 4'd1`` becomes ``level + 4'd0`` in ``u_lookup_1`` (meter
       never refills)
     - A ready falls only when a cache has starved for 8 cycles, and
       memories 0 and 2 starve only while lookups 0 and 1 read one half
       together. Lookup 1 within its rate can do that for at most 8 cycles,
       so the count reaches 8 only as its burst ends, where its meter rightly
       reads above the rate.
   * - The constant 2 of ``level_filled - 4'd2`` becomes 10 in
       ``u_lookup_2``
     - Lookup 2 is the only lookup port on memories 1 and 3, and no cache
       there starved for 8 cycles even with lookup 2 above its rate, so its
       meter is never asked.
   * - The choice of the older drain slot inverted in ``older_slot``
     - It changes which of two drains takes a free SRAM first. Both orders
       keep the data and the parity right, which the level-one model also
       shows, so only the drain rate can move, and no run is tight enough
       for one cycle to show at the ports.
