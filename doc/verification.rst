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
any n < R cycles and ``CACHE_DEPTH`` + floor((n - R)/4) in any n >= R
cycles, with R = 20 as the interface document gives it.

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
- ``lkN_ready`` of a port above its rate kept high in the three cycles
  after a directed hold of a memory that it reads (see below);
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
the edge that takes the request, as the interface document gives it, and to
11 within 16 ``reg_clk`` cycles of a register reset. The interface document
gives up to 12 there, for a start taken at one of the first edges after the
reset. No run starts BIST that soon after a register reset, so the bench
never applies that limit.

Whether a write cache has starved is not visible at the ports, so the bench
predicts it only where it holds a memory itself. In a directed hold, two
reads of one half on different rows are accepted in each of 8 cycles, which
takes all three SRAMs of the memory in the read-issue cycles (cycle 2 of each
read), while update entries enter its write cache as the hold begins. No
drain step can issue in those 8 cycles, so the memory has starved when they
end. A port above its rate on that memory must then lose ready in one of the
three cycles after the hold, and a port back within its rate must keep it.
The bench expects the drop only if every read of the hold was taken in its
planned cycle. In the RTL the drop comes in the second of those cycles, the
one after the port's lookup above the rate.

Every cycle in which ``upN_ready`` is low while the port keeps to its rule
and the lookups keep to theirs gives a slack, the number of cycles until the
rule would let the port send its next update. A slack of 0 is the failure
above. The ``turns`` run prints the lowest slack of each round, the cache
headroom (``CACHE_DEPTH`` less the highest CACHE_HWM mark of the port's two
memories, read after each round) and the longest wait of an update for ready.
Together they are the bench's margin on the update rule, measured at the
ports.

No output is judged before the power-up reset has acted. Both resets are low
from time zero, and the monitors start 8 ``clk`` cycles later. The bench's
own random numbers come from one generator seeded by ``+seed`` and shared
by all its processes. In the four-state simulator the bench's setting of
``clk`` to 0 at time zero is a falling edge, so the request driver runs once
more there than in Verilator, and every later draw takes the number nine
places further along the generator's sequence than in Verilator. The two simulators therefore take different traffic in every run that
draws from the generator after that, at 1.0 ns as at 0.833 ns, and each
such run is judged on its own traffic in each simulator.

Clocks and options
------------------

``clk`` runs at ``+period_ns`` (1.0 ns in every run of releases 1.x and
2.x). ``reg_clk`` runs at 4.01 times that period, 0.25% slower than four
core cycles, so that the two clocks pass through every phase of each other
during a run, unless ``+reg_period_ns`` gives its period (section "1.2 GHz
grade" below). The test is chosen with ``+test=NAME``, and several run in order with
``+test=NAME,NAME``. A watchdog ends any
run after 200,000 core cycles with ``BENCH FAIL``.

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
       Then four cache-forwarding cases, for memories 1 and 3 and both
       halves. One update port fills the memory's write cache with five
       entries (``CACHE_DEPTH`` if fewer) while lookup 2 and the other
       update port hold its SRAMs with reads of that half. The other port
       then updates each waiting entry's address, the newest second, so
       that its read of the other bank is forwarded from every cache entry
       in turn, and lookups 0 and 1 read the addresses. Then eight same-row
       drain cases (see below), one for each memory and half. Then 8,000
       cycles of dense traffic on eight addresses.
     - DR-5, ordering table, cache forwarding, two drains on one row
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
       every entry. Then 12 directed holds, four each of memories 0 and 2
       (lookups 0 and 1), memory 1 (lookup 2 and update 1) and memory 3
       (lookup 2 and update 0), on both halves. The first waiting entry has
       only its parity write left as the hold begins. The holding lookup port
       goes on above its rate and must lose ready, and lookup 1, idle for
       two cycles after its burst of 8, takes one more lookup within its rate
       and must keep ready.
     - DR-2, starvation and the lookup meters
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
     - Both update ports at the edge of the update rule with update pairs,
       the two halves of one row back to back, each round from a core
       reset. In 16 rounds lookups 0 and 1 read one half on different rows
       (a burst of 8, then one each in every second cycle) and the pairs
       start 8 cycles before to 7 cycles after the burst. In 16 more lookup 2
       reads at the same rate on the half that both update ports read. Two
       stretches of 2,048 cycles pause the pairs often enough for whole
       bursts to come back, and 2,048 cycles run at the edge without pauses.
       Then 32 rounds of the virus with the pairs started at each cycle of
       its 16-cycle period, on the lookups' half and on the other half.
       Then 20 rounds of 400 cycles of lone reads (see below), on memory 0
       with update 0 and on memory 2 with update 1. Then 18 first-credit
       rounds (design review case C-6, see below) on memories 0 and 2, and
       at depths 11 and 12 another 18 each on memories 1 and 3.
       ``upN_ready`` may not be low in a cycle in which one more update
       keeps the port within its rule, and the
       run prints the slack, headroom and longest wait. Then, after a read of
       every entry, lookup 0 in every even cycle and lookup 1 in every odd
       cycle, while update 0 sends one update every four cycles: on the
       lookups' half, on the other half, and on random halves.
       ``upN_ready`` must never fall, and 40% of the lookups read the last
       updated address.
     - Case (a), R-1, C-6, the update rule
   * - ``+test=reset_bist +seed=9``
     - One BIST run, then a core reset alone in mid-traffic and a register
       reset alone in mid-traffic. No BIST may start after either, which the
       stall checks and polls of BIST_STATUS watch, and the register reset
       must erase nothing.
     - Case (b), R-2
   * - ``+test=reset_edges,bist_in_reset,reset_hold +seed=10``
     - Three tests in one run, ``reset_edges`` and then the two below,
       because sign-off takes at most 12 runs. ``reset_edges``: core resets
       of exactly 4 cycles that fall 0.95 and 0.05 of a period after an
       edge, and register resets of 4 cycles likewise, each with requests
       held on every port. Outputs must change only at edges, no
       transfer may be taken in reset, and every held request must be taken
       in the first ready cycle after the reset.
     - Case (c), DR-7, R-3
   * - ``bist_in_reset``, in the run above
     - 12 core resets of exactly 4 cycles in mid-traffic, each with a BIST
       start taken at the first or second ``reg_clk`` edge after ``rst_n``
       falls. The fall lands 0 to 2 core cycles plus a random fraction of a
       period after a ``reg_clk`` edge, so the rounds meet both clocks at
       different phases. Each start must be acknowledged within 8 edges,
       the readies must rise at the end of the clear, and BIST_STATUS must
       read zero and INIT_STATUS 0x2 afterwards.
     - Interface, requests meeting a reset or BIST
   * - ``reset_hold``, in the run above
     - 6 core resets of 6 cycles, each after a burst of 8 lookups of
       distinct entries on all three ports, with ``rst_n`` falling in the
       cycle that ends 1, 2 or 3 edges after the edge that takes the last
       lookup. The reset drops the lookups in flight. From the last response
       before the reset until the first one after it, ``lkN_rsp_data`` must
       keep its value in every cycle.
     - Interface, lookups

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
Its monitor stops comparing ``lkN_rsp_data`` with the held value at a core
reset. The ``reset_hold`` run carries that comparison through the reset, since
the interface document (section "Lookups") has the data hold its last value
while ``lkN_rsp_valid`` is low. After
a register reset it waits 16 ``reg_clk`` cycles before it reads status, since
the status copies restart then and a read in between may return a value from
before the reset. The high-water mark is checked only against bounds (at
least 4 after a burst of 8 back-to-back updates, at most ``CACHE_DEPTH``),
since its exact value depends on drain order.

Power-up bench
--------------

The main bench starts from both resets held at time zero and never reaches
inside the design, because it also runs on netlists. A power-up can leave
the register block in any state until ``reg_rst_n`` acts, and a state in
which it sends a command before then is reached only by setting its flops.
``tb/powerup_tb.sv`` does this. It runs ``clk`` and ``reg_clk`` from time
zero (``reg_clk`` first rising at three quarters of its period), holds
``rst_n`` low over the first 4 ``clk`` edges and ``reg_rst_n`` low for 10
``reg_clk`` periods, and makes no request. It fails unless all five readies
rise together 257 to 260 ``clk`` edges after the first edge after ``rst_n``
rises and stay high for 300 cycles, and BIST_STATUS then reads zero and
INIT_STATUS 0x2. At the default periods (1.0 and 4.0 ns) the readies rise at
263.5 ns.

Each run starts from one of these states:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Flops at time zero
   * - ``given``
     - Every flop at 0, except the register block's start-wait flag
       (``u_regs.start_wait_q``) and the output of its snapshot-toggle
       synchronizer (``u_regs.u_snapshot_sync.q``), which are at 1
   * - ``zero``
     - Every flop at 0
   * - ``random:N``
     - Every flop random, from Verilator's seed N

The design's assertions are held off until ``rst_n`` rises, because a random
state can break their invariants before the reset acts.

``make sim-powerup`` builds the bench in Verilator with the configuration's
depth and periods and runs the states ``given``, ``zero`` and ``random:1``
to ``random:6``. ``make sim-powerup-bad`` runs the ``given`` state on the
core side of the register crossings as it was before the command was held
off through the table clear (``tests/cases/powerup/``), and passes only if
the bench fails there on the readies. In that state the old module starts
BIST before the clear ends, so the readies are still low at the 261st edge
and BIST_STATUS reads 0x1. Both run in CI and in every configuration's own
checks.

Results
-------

The results are for the RTL of commit f53fdb1, in which a lone read frees
the capture of the oldest waiting entry ahead of a parity write
(specification, section "Level one: a two-read memory"), with
``CACHE_DEPTH`` = 8 read from CONFIG, and the forwarding fix that follows
it. Every run passes in Verilator and in the simulator. The times are
wall-clock seconds of the run alone, on one thread in Verilator and with the
simulator's default options. Verilator's build takes under two minutes, and
the twelve Verilator runs take 3.9 s together against the 40 s allowed.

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
     - 0.07
     - 1.31
     - pass
   * - ``+test=random +seed=1``
     - 28,967
     - 0.57
     - 3.38
     - pass
   * - ``+test=collisions +seed=2``
     - 15,289
     - 0.29
     - 3.22
     - pass
   * - ``+test=overrate +seed=3``
     - 14,386
     - 0.19
     - 3.85
     - pass
   * - ``+test=core_reset +seed=4``
     - 5,957
     - 0.08
     - 1.89
     - pass
   * - ``+test=reg_reset +seed=5``
     - 9,393
     - 0.17
     - 2.22
     - pass
   * - ``+test=bist +seed=6``
     - 14,832
     - 0.26
     - 2.29
     - pass
   * - ``+test=bist_fault`` (plusargs as above)
     - 65,510
     - 0.70
     - 3.54
     - pass
   * - ``+test=registers +seed=7``
     - 13,353
     - 0.14
     - 2.40
     - pass
   * - ``+test=turns +seed=8``
     - 60,814
     - 1.16
     - 3.76
     - pass
   * - ``+test=reset_bist +seed=9``
     - 11,124
     - 0.21
     - 2.91
     - pass
   * - ``+test=reset_edges +seed=10``
     - 3,133
     - 0.07
     - 1.28
     - pass

The simulator's times include its compilation. The lone-read rounds added
14,677 cycles and about 0.3 s to ``turns``. The bench of commit 72771fa adds
the same-row drain cases to ``collisions`` (15,785 cycles, 0.28 s in
Verilator) and the first-credit rounds to ``turns`` (68,320 cycles, 1.18 s);
the table's other figures are from before them. The sign-off bench check, run
before them with these twelve entries as its plusargs, passed every run and
found the applied periods of ``clk`` and ``reg_clk`` (1.0 ns and 4.01 ns)
and the reset level as stated. It has not been run on the RTL of commit
f53fdb1.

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

In all 12 directed holds the holding port lost ready in the expected window
and lookup 1 kept it. The four cache-forwarding cases each built five
waiting entries and returned the reader's data for all of them.

Update rule at its edge
~~~~~~~~~~~~~~~~~~~~~~~

At the built depth of 8 no update waited for ready in any round of the
``turns`` run. Outside the first-credit rounds (below), which give 5, the
lowest slack was 6 cycles, first seen with lookups 0 and
1 on memories 0 and 2 and the pairs starting 6 cycles before the lookup
burst. The pairs' first entries then enter the cache just as the burst takes
every SRAM for 8 cycles. The virus gave the same 6 cycles with its pairs
started 10 or 12 cycles into the period, on either half, and lookup 2 with
the update ports on memories 1 and 3 gave 10. The write cache of memory 0
filled to the last entry (headroom 0) in the rounds with the lowest slack, so
the margin lies in the round trip and not in spare entries.

The lone-read rounds aim at the drains of one memory with lookups that keep
to their rate. Lookups 0 and 1 repeat a period of 5 cycles: two cycles
without a lookup, one cycle with a single lookup, taken by the two ports in
turn, and two cycles in which both read one half on different rows, which
takes every SRAM of memories 0 and 2. Each port carries 5 lookups in 10
cycles. The update port of the memory sends at the edge of the rule on fresh
rows, with halves that alternate, so that each capture reads the half that
the entry before it writes. The single lookup reads the half that the next
capture needs, the opposite of the oldest entry still waiting. The drains
are not visible at the ports, so the bench counts them from its own record
of accepted updates: one capture in the idle cycles of each period, of the
oldest entry accepted at least 5 cycles before the single lookup. Half of
the rounds read the half for one entry further on, in case the count is one
short, and the updates start at each of the 5 cycles of the period.

Before a lone read could free the capture ahead of a parity write, this
pattern drained one entry in 5 cycles and brought ``upN_ready`` low within
the rule in all 20 rounds, 75 to 110 cycles after the round began, at
depths 6, 8 and 12. That RTL (commit 9ac625a) was built outside the
repository, with a copy of the bench that runs only these rounds and does
not stop at 20 errors. With the bench itself the ``turns`` run fails in its
first lone-read round at the built depth::

  [39704] lone reads on memory 0 from cycle 39714, up0 from cycle 39714
  BENCH FAIL cycle 39789 (39789.500 ns): up0_ready low within the update rule
  (21 updates since the rule restarted)

With the steering of commit f53fdb1 every round passes. The lowest slack of
the lone reads is 9 cycles at depths 6, 7, 8 and 12, with the updates
starting 4 cycles into the period and the count as the bench makes it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Depth
     - RTL of commit 9ac625a
     - RTL of commit f53fdb1 (lowest slack)
   * - 6
     - fails in all 20 rounds
     - passes (9 cycles)
   * - 7
     - not run
     - passes (9 cycles)
   * - 8
     - fails in all 20 rounds
     - passes (9 cycles)
   * - 12
     - fails in all 20 rounds
     - passes (9 cycles)

First credit behind a lookup burst
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first-credit rounds drive design review case C-6, the worst first
credit that the specification derives. In cycle 0 the update port starts a
burst of ``CACHE_DEPTH`` updates on fresh rows, with halves that alternate
from the first entry's half. It then sends each further update in the first
cycle that the rule allows, which is cycle R + 3 = 23 and then one every
four cycles, 16 in all after the burst. The reads of the memory are planned
in its read-issue cycles, two cycles after their transfer:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Cycles
     - Reads
     - Intent
   * - 6 to 13
     - two, of half 0 on different rows
     - Every SRAM is taken, so the first entry, in the cache from cycle 6,
       waits.
   * - 14, 15
     - none
     - The first entry captures in 14 and writes its data in 15.
   * - 16
     - one, of the first entry's half
     - The second entry's capture reads that half, so the read is rebuilt
       and takes P.
   * - 17
     - one, of the second entry's half
     - The second entry's data write is the urgent step, so the read is
       rebuilt and takes P again.
   * - 18, 19
     - two, of half 0
     - Every SRAM is taken. The first entry's parity write is left for
       cycle 20.

On memories 0 and 2 the reads are lookups 0 and 1, which read both memories,
so update 0 and update 1 send the same burst in the same cycles and one round
drives both memories. Lookup 0 takes the single read of cycle 16 and lookup
1 that of cycle 17, which leaves both meters at 0 after cycle 19, exactly
within the rate. On memory 1 the reads are lookup 2 and the reads of bank 0
that update 1 makes, while update 0 sends the burst. Memory 3 is the mirror
image, read by lookup 2 and update 0. The reading update port then sends 11
updates in 14 cycles, which its rule allows only from a depth of 11, so at
lower depths the run skips memories 1 and 3 with a note. Each memory runs 18 rounds from a core reset:
the first entry on either half, and the reads moved from 4 cycles early to 4
cycles late (shift), since the worst alignment can differ by depth.

``upN_ready`` may not fall in a cycle in which the rule allows an update,
and a round fails if any update waited for ready at all. The planned lookups
and updates are checked against the meters and the rule, and the bench
fails if it did not offer the update after the burst in cycle R + 3. The run
prints one line for each round and then the lowest slack of these rounds,
with the slack of the rounds at the C-6 alignment (shift 0)::

  [61606] first credit: lowest slack 5 cycles (up0, memory 0, shift 0, half 0), 5 at the C-6 alignment

A slack of s means that the credit came back s - 1 cycles before the rule
needed it. The specification's schedule, with the first credit usable in
cycle 22 and the next update admitted in 23, would give a slack of 2. To see
that the rounds fail on a slow return, a copy of the RTL that delays every
freed entry's credit was built outside the repository at depth 8, with a
copy of the bench that runs only these rounds. With a delay of 4 cycles the
rounds passed with a slack of 1, and with 5 the round at the C-6 alignment
failed at the update after the burst::

  BENCH FAIL cycle 2372 (2372.500 ns): up0_ready low within the update rule
  (8 updates since the rule restarted)

With the whole ``turns`` run, a delay of 5 already fails in the edge rounds
before it.

On the RTL of commit 8fc3bc6 the first credit is usable in cycle 19, not 22.
The reads meet the memory as planned, but in cycle 17 the level-one memory
serves the single read directly and issues the first entry's parity write,
and the second entry's data write waits until cycle 20. The memory takes
the oldest drain's next step first, which is that parity write, where the
specification's order (a data write first, then the capture, then a parity
write) would rebuild the read and hold the parity write to cycle 20. The
bench therefore cannot bring the first credit to the one cycle to spare of
C-6 on this RTL. You see the cycles with ``make drain-trace TRACE_DEPTH=8
TRACE_TEST="+test=turns +seed=8" TRACE_FROM=56074 TRACE_TO=56080``, which
covers cycles 14 to 20 of the first round at the C-6 alignment. The trace
prints the time of the edge that ends each cycle, rounded up, which is one
more than the bench's cycle number. The path of the bound trace module is
cut back to the memory's instance below:

.. code-block:: text

   TRACE 56074 haiphong_mpt_tb.dut.u_l1_0 reads -- busy ..... ins ---- cache 8/8 head 0:30  cap C slot0 idle           slot1 idle           credit 0 STARVED
   TRACE 56075 haiphong_mpt_tb.dut.u_l1_0 reads -- busy ..... ins ---- cache 8/7 head 1:31  cap - slot0 0:30 dDp- slot1 idle           credit 0
   TRACE 56076 haiphong_mpt_tb.dut.u_l1_0 reads 0- busy ..H1P ins ---- cache 8/7 head 1:31  cap C slot0 0:30 --p- slot1 idle           credit 0
   TRACE 56077 haiphong_mpt_tb.dut.u_l1_0 reads -1 busy ..H1. ins ---- cache 8/6 head 0:32  cap - slot0 0:30 --pP slot1 1:31 d-p- credit 0
   TRACE 56078 haiphong_mpt_tb.dut.u_l1_0 reads 00 busy H0H1P ins ---- cache 8/6 head 0:32  cap - slot0 idle           slot1 1:31 d-p- credit 1
   TRACE 56079 haiphong_mpt_tb.dut.u_l1_0 reads 00 busy H0H1P ins ---- cache 7/6 head 0:32  cap - slot0 idle           slot1 1:31 d-p- credit 0
   TRACE 56080 haiphong_mpt_tb.dut.u_l1_0 reads -- busy ..... ins ---- cache 7/6 head 0:32  cap - slot0 idle           slot1 1:31 dDpP credit 0

The slack was the same at every depth from 6 to 12, on memories 0 and 2
and, at depths 11 and 12, on memories 1 and 3. It is lowest at the C-6
alignment:

.. list-table::
   :header-rows: 1

   * - Shift
     - -4
     - -3
     - -2
     - -1
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Lowest slack, depths 6 to 10
     - 9
     - 8
     - 7
     - 6
     - 5
     - 7
     - 6
     - 13 or 14
     - 13 or 14
   * - Lowest slack, depths 11 and 12
     - 9
     - 8
     - 7
     - 6
     - 5
     - 7
     - 6
     - no ready low
     - no ready low

The first-credit rounds add 7,506 cycles and about 0.1 s to ``turns`` at
depth 8, where the run now takes 68,320 cycles and 1.2 s in Verilator.
At depths 11 and 12 the rounds of memories 1 and 3 add about 15,000
cycles more.

Bench at each depth
^^^^^^^^^^^^^^^^^^^

``make sim-depths`` runs every line of the run list at depths 6 to 12, the
accepted range. Each depth gets its own copy of the RTL with ``CACHE_DEPTH``
changed and its own Verilator build, in ``build/depths/depthN``, and
``build/depths/depthN/result.txt`` lists the verdict of each run with the
update rate and the lowest slacks that it printed. You run the depths below
the range with ``make sim-depths DEPTHS="4 5"``, where ``workload`` and
``turns`` fail as the rule's capacity requires (see the table further
down). ``BENCH_JOBS`` sets how many depths build and run at once, three by
default, and each build takes two threads.

On the RTL of commit 8fc3bc6 every run passed at every depth from 6 to 12,
and no update waited for ready. On the repaired RTL of release 1.2.1, at
commit 67d468c, every run passed again at every depth, with the same update
rate (25%) and the same lowest slacks of first credit (5), lone reads (9)
and the whole bench (5); the other edge rounds' slack is not printed alone. The whole bench's lowest slack is the
``update rule edge`` line of ``turns``, which includes the first-credit
rounds.

.. list-table::
   :header-rows: 1

   * - Depth
     - Runs passed
     - First credit (C-6 rounds)
     - Other edge rounds
     - Lone reads
     - Whole bench
   * - 6 to 10
     - 12 of 12
     - 5
     - 6
     - 9
     - 5
   * - 11, 12
     - 12 of 12
     - 5 (memories 0 and 2, 1 and 3)
     - 6
     - 9
     - 5

The seven depths took 8.5 minutes with two at a time. The ``turns`` run
took 1.1 to 1.6 s at depths 6 to 10 and 12, and 2.3 s at depth 11, on a
shared machine.

Earlier depth results
^^^^^^^^^^^^^^^^^^^^^

The other depths were run from a copy of the RTL with the default of
``CACHE_DEPTH`` changed, outside the repository, with
``scripts/depth_bench.sh``. The bench read each depth from CONFIG. On the
RTL of commit f53fdb1 depths 6, 7, 8 and 12 were run again and gave the
same lowest slack. The other depths were not run again.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 54

   * - Depth
     - Lowest slack (cycles)
     - Sustained rate (per 4 cycles)
     - Runs
   * - 4
     - 6
     - 0.697
     - ``workload`` fails (update_rate_pct 17), ``turns`` fails in case (a)
       where its one-in-four stream breaks the rule, holds of memories 1
       and 3 not made, the rest pass
   * - 5 (R = 17)
     - 1
     - 1.002
     - all pass, holds of memories 1 and 3 not made
   * - 6, 7
     - 6
     - 1.002, 1.004
     - all pass, holds of memories 1 and 3 not made
   * - 8
     - 6
     - 1.006
     - all pass
   * - 9 to 12
     - 6
     - 1.008 to 1.014
     - all pass

The sustained rate is what the rule itself lets through at the edge. At
depth 4 it falls below one update in four cycles, as finding C-2 of the
design review records. At depth 5 a one-in-four stream keeps to the rule only
with R = 17 or less. With R = 16 the virus with its pairs started 12 cycles
into the lookup period made both update ports wait one cycle for ready within
the rule, at the ninth update of the round, with all four write caches full::

  BENCH FAIL cycle 27675 (27675.500 ns): up0_ready low within the update rule
  (8 updates since the rule restarted)

With R = 17, which the interface document then gave for depth 5, every run
passed there with 1 cycle to spare, at the same start, but the drain rate
model later found R = 17 failing at depth 5, so no R serves depths 4 and 5
and the interface document gives R = 20 for depths 6 to 12. The table above
is from the RTL before the steering change; on the released RTL and bench
(the record of the write-cache depth) R = 20 holds at every depth from 6 to
12 with 6 cycles to spare at the edge of the rule and 9 in the lone-read
pattern. The first-credit rounds, added after the release, lower the edge
to a slack of 5 at every depth from 6 to 12 (see above). These slacks are
measured over the bench's patterns and do not prove the rule for every
pattern.

Coverage in release run S5 is 100% of 470 lines and 202 of 204 branches.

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

A forwarding fault found by the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of commit f53fdb1 ``random +seed=1`` returned wrong data for one
lookup in the simulator at depth 8, in Verilator at depth 8 with every
register starting from random values (``--x-initial unique``,
``+verilator+rand+reset+2 +verilator+seed+5``), and in Verilator at depth 12:

.. code-block:: text

   BENCH FAIL cycle 10658 (10658.500 ns): lk1 response for addr 0x011 accepted in cycle 10652: expected b1a4055584f6f401f37fdd94dd268e5d got be85077105737e3ff27ed504fee74e5e

``make drain-trace TRACE_DEPTH=12 TRACE_TEST="+test=random +seed=1"
TRACE_FROM=10560 TRACE_TO=10660`` shows entry 1:11 (half 1, row 0x11) with
its data write in cycle 10653 and its parity write in 10655, and entry 0:11 on
the same row captured in 10654, between the two. A read of 0:11 in 10655
matched both the draining entry 0:11 and the older drain's captured row,
which holds the old word of half 0, and the level-one memory ORs its
forwarding sources. The captured row was masked only by waiting entries.
From commit 8fc3bc6 it is masked by any entry that forwards, and every run
passes in both simulators at depths 6, 8 and 12. The level-one model did not
show the fault, because it takes the youngest source instead of combining
them.

Mutation testing
----------------

Sign-off run S3 (the RTL of commit 7c970fe) caught 27 of 30 mutants drawn
over all modules (bar 26) and 18 of 20 in control logic (bar 14). The draw
follows each expression's text. With the new capture rule and before the
directed cases above, the check caught 26 of 30 and 18 of 20. The five
survivors of S3 were still there, and the capture rule brought a sixth.
Release run S5 (the RTL of commit 8fc3bc6 and the bench of commit 1a4d276)
caught 29 of 30 and 20 of 20, with one mutant of each draw proved
equivalent and replaced. Record run S6 (the same RTL, the bench of commit
72771fa) caught 30 of 30 and 20 of 20. The survivors and what catches them
are below. The
survivor once described as the constant 2 of ``level_filled - 4'd2``
becoming 10 is, in the check's own words, bit 3 of the constant at the
multiplexer's A input. That is the ``4'd0`` of the other arm, so the mutant
meter reads 8 where it should read 0 after a lookup taken above the rate.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Caught by, or why no run can show it
   * - ``request_half[0] != request_half[1]`` inverted in the drain-step
       flag ``step_issued`` of ``u_l1_1``
     - Caught by ``overrate`` in the holds of memory 1. Under two reads of
       one half the mutant counts the waiting parity write as a drain step,
       so memory 1 never starves and lookup 2 keeps ready above its rate.
   * - ``u_l1_1.result_entry[12]`` stuck at 0 (one forwarding select of
       read port 1, which serves update 1's read of bank 0)
     - Caught by ``collisions`` in the cache-forwarding case where update 1
       reads update 0's entries. Its read of the fifth entry returns zero,
       and the lookups of that address differ from the model.
   * - ``level + 4'd1`` becomes ``level + 4'd0`` in ``u_lookup_1`` (meter
       never refills)
     - Caught by ``overrate`` in the holds of memories 0 and 2. Lookup 1
       takes one lookup two cycles after its burst, within its rate, and the
       mutant's empty meter drops its ready on the starved memory.
   * - Constant of ``u_lookup_2.level_next`` (see above)
     - Caught by ``overrate`` in the holds of memory 1. After lookup 2 takes
       a lookup above its rate the mutant meter reads 8, so lookup 2 keeps
       ready when the hold ends.
   * - The choice of the older drain slot inverted in ``u_l1_0.older_slot``
     - Caught in S5 by ``random``, as wrong lookup data from cycle 20,798.
       With the capture ahead of parity writes, two drains share a row more
       often, and the mutant's wrong choice of the older drain lets the
       younger one's parity write go first, which leaves P wrong for later
       rebuilt reads.
   * - Bit 0 of ``~(slot_half ^ {2{head_half}})`` stuck at 0 in
       ``u_l1_2.head_blocked`` (new with the capture rule)
     - Survived S5. It lets the head capture on a row where drain slot 0
       holds the same half once that slot's data write has issued. Since a
       lone read on the capture's half now frees the capture ahead of the
       slot's parity write, two drains of one half and row can then overlap
       for a cycle, and a read of that half and row ORs both entries' data.
       Caught by the same-row drain cases of ``collisions`` (below), in
       a copy of the RTL outside the repository.

The same-row drain cases of ``collisions`` run once for each memory and
half, from empty write caches. The updates come from update 0 for memories 0
and 1 and from update 1 for memories 2 and 3. The lookups come from lookup 0
for memories 0 and 2 and from lookup 2 for memories 1 and 3. Counted from
the first update's transfer, the cycles are:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Request and what it does in the memory
   * - 0
     - Update of address A. Its entry enters the cache at the end of cycle
       5, captures in 6 and writes its data in 7.
   * - 2
     - Update of A again. It enters the cache in cycle 7, after the first
       capture, so it takes an entry of its own and waits at the head of
       the queue from cycle 8.
   * - 6
     - Lookup of the other half, on another row. In cycle 8 it is the lone
       read. A capture allowed there is the urgent step, the read
       is rebuilt and the first entry's parity write has to wait.
   * - 7
     - Lookup of A, compared in cycle 9. It must return the second
       update's data.
   * - 24
     - Lookup of A once both drains have left.

The RTL holds the second capture while the first drain is on its row, so in
cycle 8 the read is served directly and the parity write issues. The cases
add 496 cycles to ``collisions``, which now takes 15,785. The mutant was
planted by hand in a copy of the RTL outside the repository, at depth 8.
Because the assertions of the level-one memory catch the overlap
themselves (``one_drain_a_row`` stopped ``collisions`` at 474 ns), they were
taken out of the copy, as the mutation check reads the RTL without them.
``mpt_l1_mem`` cannot select its instance, so the mutant was planted once in
the module, in all four memories, and once in a renamed copy instantiated
as ``u_l1_2`` alone. Both fail ``collisions`` and pass the other eleven
runs. With the mutant in all four memories each of the eight cases fails.
With ``u_l1_2`` alone the two cases of memory 2 fail, the first with::

  BENCH FAIL cycle 7216 (7216.500 ns): lk0 response for addr 0x0ac accepted in
  cycle 7210: expected 158e7f43a59e9e7d4e4e0e525a961611 got
  5faeff73f5fedefd6eceee7b5fffbeb5

The unmodified RTL passes every run. Sign-off run S6, on the RTL of commit
8fc3bc6 and the bench of commit 72771fa, caught 30 of 30 mutants over all
modules and 20 of 20 in control logic, with one mutant of each draw proved
equivalent and replaced, so no mutant survives.

Before the steering change, a comparison outside the repository drove the
RTL and each of the last two mutants with the same random traffic and
compared every output. Both differed from the RTL only in ready, so neither
is equivalent.

Compact derivative
------------------

The derivative runs the same bench, unchanged, at depth 6: every simulation
takes ``MPT_CACHE_DEPTH`` from ``design_compact.json``, and the bench reads
the depth from CONFIG as at depth 8. Sign-off run S8 (commit 6fa54b5) ran
every line of the run list at depth 6, on the RTL and on the netlist, and
reached 100% of the lines and 99.0% of the branches. The mutation check
caught 29 of 30 mutants over all modules (bar 26) and 19 of 20 in control
logic (bar 14). The two survivors are the ones that ``overrate`` catches at
depth 8 in the holds of memory 1:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor at depth 6
     - Why the bench does not catch it
   * - ``request_half[0] != request_half[1]`` inverted in the drain-step
       flag ``step_issued`` of ``u_l1_1``
     - The flag feeds only the count of cycles without a drain step, and so
       only ``starved`` of memory 1, which lookup 2 reads.
   * - Constant of ``u_lookup_2.level_next``
     - The meter's value matters only when lookup 2 runs empty on a starved
       memory 1 or 3.

Memory 1 starves only after 8 cycles in a row with two reads of one half
and no drain step, and its second read port serves update 1 (memory 3's
serves update 0). So a starved memory 1 needs 8 update transfers in a row.
An update port holds ``CACHE_DEPTH`` credits, 6 here, and gets one back
when an entry merges into an older one or drains from the target
memories. In the bench's hold of memory 1, update 1 delivers 6 of the 8
reads, and the bench then expects no drop and says so::

  memory 1 not held: 8 and 6 of the 8 reads taken on time

So neither mutant changes an output in any run of the bench at depth 6.

The RTL gives the reason. A transfer taken in cycle t reaches the write
cache as an insert in cycle t + 5; a merge returns its credit in cycle
t + 6, and ``upN_ready`` is registered, so that credit can carry a new
transfer in cycle t + 7 at the earliest. A freed entry's credit comes back
later still (specification, section "Updates"). In any 8 consecutive
cycles an update port therefore takes at most its 6 credits plus the one
that the window's first transfer returns in its last cycle, 7 transfers in
all. Memory 1's second read port is update 1's, one cycle after each
transfer. The proofs of release 2.1 (section "Functional ECO of the compact
derivative" below) machine-check this premise at the block, and find one
step of the argument above wrong by a cycle: an entry in its freeing cycle
gets no drain step, so a freeing cycle followed by 7 cycles of two reads
raises ``starved``, and a cycle with one read or none does not always give
a drain step. What keeps memories 1 and 3 from starving at depth 6 is the
tighter bound that the proofs also give: no update port takes 7 transfers
in 7 cycles, so there are at most 6 cycles of two reads in a row, and with
that ``starved`` of the RTL never rises. Lookup 2's meter acts only together
with ``starved``, so survivor 100 is invisible at the ports. Survivor 14
changes the counter behind ``starved`` itself, and whether its own
``starved`` can rise is not settled, which stays an open item.
No test at depth 6 can catch the two mutants; at depth 8 the bench's
``overrate`` does. By the same count, at depth 7 an update port could
take 8 transfers in a row if the first of them merged, so the bench's
comment that an update port cannot send 8 in a row below depth 8 holds at
depth 7 only without merges. The derivative is built at depth 6, where
it holds.

At depth 6 the write cache's index registers are three bits wide for six
entries, and synthesis warns that three reads of ``mpt_l1_mem`` (``queue``,
``entry_half`` and ``entry_row`` at an index held in a register) can address
entries 6 and 7, which do not exist. The four-state simulator gives x there,
and the netlist any value. All twelve bench runs at depth 6 passed in the
four-state simulator (``make CONFIG=haiphong_mpt_compact sim-simulator``,
after run S9), where such an x reaching a ready, a response or its
data would fail the run, and the own reset check found no unknown output.
The equivalence job lets those x take any value, so its proof does not
show that they never matter. The index proof of release 2.1 (below), which
runs on this RTL, shows that no reachable state uses a read past the last
entry.

The survivors cannot be listed in ``tb/pending``: the mutation check passes
its bars, and sign-off fails a pending row under which nothing fails. They
stand in the README's open items instead.

Functional ECO of the compact derivative
----------------------------------------

Release 2.1 patches a copy of the RTL (specification, section "Functional
ECO of the compact derivative"). Every check below runs with ``make
CONFIG=haiphong_mpt_compact_eco``, on the patched copy unless it says
otherwise. The bench is locked and unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it shows
   * - ``sim``
     - The twelve runs at depth 6 in Verilator and four-state in the
       simulator. All 24 passed, and the simulator's logs equal those of
       the frozen RTL line for line but for warnings.
   * - ``eco-sim-depths``
     - The whole bench in Verilator at every depth from 6 to 12. All seven
       depths passed every run, with a lowest slack of 5 cycles at the edge
       of the update rule. ``eco-sim-depths-bad`` runs depth 4, below the
       range, and passes only because ``workload`` fails there (update rate
       17%).
   * - ``eco-range``
     - Elaborates the copy at every depth from 4 to 12 and fails on any
       message of an index that can pass an end. It passed at all nine.
       ``eco-range-bad`` runs it on the frozen RTL at depth 6, which fails
       with the three reads past the end. The frozen RTL also fails at 5, 7
       and 9 to 12, and passes at 4 and 8.
   * - ``eco-proofs``
     - The index proof and the premise of the survivors, below.
       ``eco-proofs-bad`` passes only if both fail on their bad inputs.
   * - ``eco-equiv``
     - The ECO's final netlist against the patched copy, at the checker's
       default for the RTL's x. ``eco-equiv-bad`` fails on a copy with one
       XOR made an XNOR.

Synthesis gives no message for a write past the end of a register array,
even where the index is wider than the array, so the range check sees such
a write only where the synthesis tool reports it. The patched copy's only
indexed write, to the queue, is a loop over the real entries.

The proofs run SymbiYosys on the frozen RTL at depth 6. Every register may
start at any value, every x of the RTL may take any value in every cycle,
and the checks start in the cycle after the first logic reset, which may
last one cycle and may come again at any time. The SRAMs and clock gates
are black boxes, and each proof stops if a register clocked by anything but
``clk`` is left in its cone. At the block, ``test_mode`` and ``scan_en`` are
held at 0, and the BIST and table-clear inputs are free.

.. list-table::
   :header-rows: 1
   :widths: 20 52 14 14

   * - Proof
     - Property
     - Engine
     - Result
   * - Index (``mpt_l1_mem``)
     - A read past the last entry is never used. The queue's write and its
       third place stay within the entries where they act. The second
       place's index is within them when the head advances with several
       entries waiting, and the head's index whenever an idle slot takes
       the head or a capture drives an SRAM address. Two tracking bits
       follow a value read during a reset through both registers and show
       that it is never used either.
     - abc pdr
     - proved, 89 s
   * - Index, planted fault
     - The same proof with ``queue_second`` wrapping at N instead of N - 1
     - abc pdr
     - refuted at step 11
   * - Credits (``mpt_l1_mem``)
     - With inserts only while fewer than 6 credits are owed, no cycle
       returns more credits than are owed, and an allocating insert always
       finds a free entry.
     - k-induction, k = 4
     - proved, 72 s
   * - Premise (block)
     - Each memory gets an insert only while it owes fewer than 6 credits.
       Neither update port takes 8 transfers in 8 cycles, nor 7 in 7.
       Memories 1 and 3 never have two reads in each of 7 cycles in a row.
     - abc pdr
     - proved, 29 s
   * - Premise at depth 8
     - The same block at depth 8
     - abc pdr
     - refuted, steps 8 to 11
   * - Starved (``mpt_l1_mem``)
     - With at most 6 cycles of two reads in a row, ``starved`` never rises.
     - k-induction, k = 10
     - proved, 199 s
   * - Starved, 7 in a row
     - The same with 7 cycles of two reads in a row allowed
     - abc pdr
     - refuted at step 13

The conditions under which a read is used were derived by reading the RTL:
the queue's third place reaches only the second place's index, on a head
advance whose third place is not the tail. The second place's row and half
reach only the head's match flags and half, on a head advance with several
entries waiting. The head's row and entry reach only an idle slot's
registers, which are read only once the slot is busy or freeing, and the
SRAM address, where a capture selects them. That derivation is not
machine-checked. The proofs depend on one another in a circle (the block
assumes the credit bound, the credit proof assumes the block's limit, and
the index proof assumes the free entry that the credit proof shows). Each
assumption restricts only the current cycle's inputs and can always be met,
by sending no insert or returning no credit, so the circle is sound, but it
is argued and not machine-checked. The proofs read the frozen RTL, whose
reads past the end the patch replaces one for one, and not the patched
copy itself.

A tail that wraps at N instead of N - 1 still passes the index proof, as it
should: it breaks the queue's order but reads no entry past the last, which
is why the planted fault is in the second place's counter.

Survivor 100 is covered: the premise holds whatever lookup 2's meter does,
so memories 1 and 3 never starve and the meter, which acts only together
with ``starved``, reaches no output.

Survivor 14 needs more. It inverts the halves' comparison in
``step_issued``, which only ``wait_count`` reads, and ``wait_count`` drives
only memory 1's ``starved``, so the mutant is invisible if that flag never
rises. The premise holds for the mutant too, but it is not enough, as
``eco/mutant14.mk`` shows:

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Target
     - Property
     - Engine
     - Result
   * - ``eco-proof-mutant14-module``
     - The mutant's ``mpt_l1_mem`` under the starved proof's assumptions
       (credits, at most 6 cycles of two reads in a row) never starves.
     - abc pdr
     - refuted at step 12
   * - ``eco-proof-mutant14-bad``
     - The same with 7 cycles in a row allowed
     - abc pdr
     - refuted at step 12
   * - ``eco-proof-mutant14``
     - At the block, with the memories' own credits and only ``starved``
       and lookup 2's ready left free, memory 1's ``starved`` of the mutant
       never rises.
     - abc pdr
     - undecided (a fail): stopped at frame 15 after 16 minutes; a bounded
       check found no counterexample through step 21

The module's counterexample: a cycle with two reads of different halves
issues the last parity write of a drain, which the mutant does not count,
so ``wait_count`` starts from 1; the entry's freeing cycle adds one, and 6
cycles of two reads then raise ``starved``. At the block that needs update
1 to take 7 transfers in 8 cycles, which the premise allows.

A tighter window closes it (``eco/mutant14_window.mk``):

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Target
     - Property
     - Engine
     - Result
   * - ``eco-proof-window``, first part (``mpt_l1_mem``)
     - In the cycle after an insert, a memory returns fewer credits than it
       owes: the insert's own credit, or that of the entry it merged into,
       is still out.
     - k-induction, depth 4
     - proved, 70 s
   * - ``eco-proof-window``, second part (block)
     - With each memory's returned credits bounded by that and by the
       credit proof, neither update port takes more than 6 transfers in
       any 8 cycles, and ``read_two`` of memories 1 and 3 is high in at
       most 6 of any 8 cycles.
     - abc pdr
     - proved, 22 s
   * - ``eco-proof-window-bad``
     - The window at depth 8; the window with the premise's free credits;
       the first part with inserts merging into draining entries
     - abc pdr
     - all three refuted, steps 5 to 11
   * - ``eco-proof-mutant14-window``
     - The mutant's ``mpt_l1_mem`` with the credits and at most 6 two-read
       cycles in any 8 never starves (two strengthening invariants proved
       with it).
     - k-induction, depth 10
     - proved, 83 s
   * - ``eco-proof-mutant14-window-bad``
     - The same with 7 of 8 allowed
     - bounded check
     - refuted at step 12
   * - ``eco-proof-window-direct``
     - The window at the block with the memories' whole credit logic, no
       cut
     - abc pdr
     - undecided (a fail): time-out after 1,502 s at frame 15

Memory 1's ``read_two`` in cycle t needs update 1 and lookup 2 to have
taken a transfer in cycle t - 2, since both reads are the ports' accepts
registered twice, so the block proof asserts the bound on ``read_two``
itself. The mutated logic lies outside the block proof's cone, because
``starved`` is cut there, so the window holds for the mutant's block too,
and with it the mutant's memory 1 never starves. Survivor 14 is then
invisible at the ports. As with the other proofs, the block proof assumes
the credit bounds that the memory proofs show, and the memory proofs assume
the block's insert limit, which the block proof asserts; that circle is
argued, not machine-checked. The block proof also cuts the lookups' read
valids, every address, lookup 2's ready and the BIST and table-clear
inputs free, which only widens what it covers. The direct proof without
the cut did not finish and stays a listed miss.

1.2 GHz grade
-------------

The 1.2 GHz grade runs the same bench, unchanged, on release 1.2.1's RTL at
depth 8. ``make CONFIG=haiphong_mpt_fast sim`` runs the twelve lines of the
run list in both simulators with ``+period_ns=0.833 +reg_period_ns=4.0``,
both taken from the clocks of ``design_fast.json``, so the register and BIST
tests run at the real ratio of 4.8:1. The bench's timescale is 1ns/1ps, and
each half period of 0.4165 ns is rounded to 417 ps. ``clk`` therefore runs
at 0.834 ns in both simulators (1,000 cycles in 834.0 ns) and ``reg_clk`` at
4.000 ns, a ratio of 4.796, while the bench prints the 0.833 ns that it was
given. Every figure in ns below is at 0.834 ns.

Every run passes in both simulators, on the RTL and bench of commit 74bc437.
The times are wall-clock seconds of the run alone, on one thread in
Verilator and with the simulator capped at 4 threads through
``SIM_OPTIONS``. The simulator's times include its compilation. The twelve
Verilator runs take 4.8 s together against the 40 s allowed, and the
simulator's 15.9 s.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - Run
     - Cycles, Verilator
     - Cycles, simulator
     - Verilator (s)
     - Simulator (s)
     - Result
   * - ``+test=workload``
     - 4,890
     - 4,890
     - 0.12
     - 0.73
     - pass, pass
   * - ``+test=random +seed=1``
     - 29,002
     - 29,004
     - 0.70
     - 2.03
     - pass, pass
   * - ``+test=collisions +seed=2``
     - 15,814
     - 15,814
     - 0.24
     - 1.84
     - pass, pass
   * - ``+test=overrate +seed=3``
     - 14,416
     - 14,415
     - 0.29
     - 1.56
     - pass, pass
   * - ``+test=core_reset +seed=4``
     - 5,986
     - 5,986
     - 0.12
     - 0.79
     - pass, pass
   * - ``+test=reg_reset +seed=5``
     - 9,535
     - 9,473
     - 0.17
     - 0.93
     - pass, pass
   * - ``+test=bist +seed=6``
     - 14,816
     - 14,816
     - 0.27
     - 0.90
     - pass, pass
   * - ``+test=bist_fault`` (plusargs as above)
     - 77,470
     - 77,470
     - 1.11
     - 2.20
     - pass, pass
   * - ``+test=registers +seed=7``
     - 13,526
     - 13,526
     - 0.17
     - 0.98
     - pass, pass
   * - ``+test=turns +seed=8``
     - 68,522
     - 68,522
     - 1.41
     - 2.23
     - pass, pass
   * - ``+test=reset_bist +seed=9``
     - 11,214
     - 11,214
     - 0.17
     - 1.13
     - pass, pass
   * - ``+test=reset_edges +seed=10``
     - 3,191
     - 3,190
     - 0.06
     - 0.61
     - pass, pass

The workload printed the figures of release 1.1 in both simulators: a
lookup latency of 6 cycles, no stalls, 50% and 25%. Its window runs over
cycles 439 to 4,534. Note that ``virus_end_ns`` (3,778) is the start
(366 ns) plus 4,096 of the given 0.833 ns periods, so at the real 0.834 ns
the window ends at about 3,782 ns, 4 ns after the printed figure.

The two simulators repeat ``workload``, ``bist_fault`` and ``turns``
exactly, but for the name of the SRAM's scope in one message. The other nine
runs take different traffic in the two simulators, and four of them end 1 to
62 cycles apart. Release 1.x's twelve runs at 1.0 ns, run again at commit
8c7667b, split the same way: the same three repeat, the other nine differ
(``random`` with seed 1 ends at cycle 28,967 in Verilator and 28,968 in the
four-state simulator, with 13,175 and 13,671 lookups taken on port 0). The
cause is the falling edge at time zero (section "Bench structure").
``make trace-draws`` shows it on ``+test=random +seed=1``. It makes a copy
of the reference model in the build folder that prints the time of each
draw, and a second copy whose generator takes nine draws more when it is
made, and runs 200,000 draws.

- The four-state simulator draws 11 numbers at time zero and Verilator 2,
  at 1.0 ns and at 0.833 ns.
- Verilator's later draws come at the four-state run's times for only the
  first 3,553 draws at 1.0 ns (3,864 at 0.833 ns). From the random phase
  on, the traffic follows the shifted numbers, and the times part.
- Verilator with the generator nine draws ahead repeats the four-state run
  draw for draw, all 199,989 draws after time zero at both periods.

The check fails unless the offset is nine and the advanced run agrees
draw for draw, and ``make trace-draws-bad`` shows it failing against a
four-state run of seed 2. The bench is locked, so the fix (giving
``clk`` its 0 where it is declared, or holding the driver until the first
rising edge) waits for its next copy.

Register windows at 4.8:1
~~~~~~~~~~~~~~~~~~~~~~~~~

The windows of the interface document (section "1.2 GHz grade") were
measured in four ways. The directed bench is ``make sim-windows`` (below),
and the probe is ``make probe-windows``.

- The twelve runs above.
- 240 runs of ``registers``, ``bist``, ``reg_reset``, ``reset_bist``,
  ``reset_edges`` and ``core_reset`` with seeds 1 to 40, on the Verilator
  build of ``make sim``. All of them pass.
- The twelve runs and the same 240 runs with a probe bound into the design
  (``scripts/windows_probe.sv``) that watches the register block and its
  partner in the core and writes to a file of its own, so the bench's
  output is unchanged. ``scripts/windows_probe.py`` runs them, four at a
  time, and fails unless every run ends BENCH PASS and every figure lies in
  the interface document's window, with at least one sample in each window
  of the 240 runs. ``make probe-windows-bad`` shows it failing with a
  three-flop synchronizer.
- A directed bench that starts BIST 4,000 times in normal operation and
  4,000 times 0 to 13 edges after a register reset, with a core reset ending
  each run.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Window
     - Measured
     - Runs behind it
   * - BIST start write to ``reg_ack``
     - 6, 7 or 8 edges after the edge that takes it, in every start
     - 15 starts in the twelve runs (1 while BIST runs), 320 in the 240 runs
       (40 of them while BIST runs), 4,000 in the directed bench
   * - BIST start write just after a register reset
     - 6 to 12 edges. Every start taken from the 4th to the 9th edge after
       ``reg_rst_n`` rises is acknowledged at the 16th, so the 965 taken at
       the 4th take 12.
     - 4,000 starts in the directed bench, none in the bench's own runs
   * - BIST start write during a core reset
     - 1 edge
     - 1 start in the twelve runs, 40 in the 240 runs
   * - BIST start write to every ready low
     - the 6th ``clk`` edge after the edge that takes it
     - 14 starts in the twelve runs, 280 in the 240 runs
   * - Register reset
     - The request rises at the 2nd edge after ``reg_rst_n`` falls and the
       logic reset at the 3rd. After the rise the request falls at the 2nd
       edge and the logic reset at the 3rd, a held request is taken at the
       4th, and the first status copy comes at the 8th.
     - 200 falls and 440 rises (240 of them at power-up), 120 held requests
   * - Status copy interval
     - 3 edges
     - 159,814 intervals in the 240 runs
   * - Change in core status to its copy
     - 10.33 to 22.33 ns
     - 150,054 copies in the 240 runs
   * - ``rst_n`` falling to INIT_STATUS.busy in its copy
     - 10.2 to 14.2 ns
     - 240 core resets in the 240 runs, at each of which the copy rose
   * - BIST holding the ports
     - 5,391 to 5,407 ``clk`` cycles
     - 240 BIST runs in the 240 runs, and 40 more cut short by a core reset

The figures are those of ``make CONFIG=haiphong_mpt_fast probe-windows`` at
commit 8b07a94 (252 runs, 15 s). An earlier probe, run outside the
repository and not kept, gave other counts in five places (28 and 2 starts
in the twelve runs, 127,854 copies, 120 resets, 266 BIST runs), the ranges
being the same. Its definitions were not kept either, so the difference was
not traced, and the committed probe's counts replace them. In release 1.x
(``make probe-windows``, 1.0 and 4.01 ns) the copy interval is 3 edges, a
change reaches its copy in 10.03 to 22.05 ns, INIT_STATUS.busy rises in its
copy 10.43 to 14.68 ns after ``rst_n`` falls, and BIST holds the ports for
5,391 to 5,408 cycles.

Every figure lies within the interface document's bounds. The acknowledges,
the copy interval and the longest copy reach their bounds. The later edges
that the reset rows allow need a synchronizer that resolves late, and the
ends of INIT_STATUS.busy's 9.7 to 14.5 ns need phases that the 240 resets
did not hit. The directed bench gives the same acknowledges at 1.0 and 4.01
ns and at 1.0 and 4.0 ns, 12 edges after a register reset among them. The
bench still holds a start in the 16 cycles after a register reset to 11, one
edge short in either grade, so a test that started BIST that soon after a
register reset would fail on this RTL.

The directed bench was also built with a synchronizer whose first flop keeps
its old value half the time when its input changed within 250 ps of the
edge. The BIST start still took 6 to 8 edges, and 6 to 12 after a register
reset, the copy interval stayed 3 edges and the longest copy 22.33 ns. The
acknowledge after a register reset then came at the 17th edge in some
starts, where the register reset's own synchronizer resolved late.

``make sim-windows`` builds the directed bench (``scripts/windows_tb.sv``)
with the design's synchronizers and with the late-resolving model
(``scripts/windows_sync_late.sv``), runs seeds 1 and 2 of 2,000 starts each
at the configuration's periods, and fails unless every start falls in the
interface document's windows. These are an acknowledge 6 to 8 edges after
the edge that takes the start, 6 to 12 after a register reset, at the 16th
or 17th edge after ``reg_rst_n`` rises for a start taken by the 9th, a
status copy every 3rd edge (3rd or 4th in release 1.x) and a copy within 6
``reg_clk`` periods of the change. It passed in the 1.2 GHz grade (0.833 and
4.0 ns) and in release 1.x (1.0 and 4.01 ns) at commit 94962cf, which adds the
check, and in the compact derivative at depth 6 (1.0 and 4.01 ns) at commit
7c8d30d. ``make sim-windows-bad`` builds it with a three-flop synchronizer in
place of the design's and is seen to fail on the acknowledge window. The
check is not part of CI.

This section does not cover gate-level runs or the sign-off bench check.
