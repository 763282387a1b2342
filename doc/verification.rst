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
except in the run that breaks them on purpose. The register requester raises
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
  its rule, while every lookup port has kept to its rate;
- an update request that waits 300 cycles while the core runs;
- any core output that changes away from a ``clk`` edge, or ``reg_ack`` or
  ``reg_rdata`` away from a ``reg_clk`` edge;
- readies that do not fall together 3 or 4 cycles after ``rst_n`` falls, that
  rise before the reset ends, or that do not rise together 258 to 262 cycles
  after ``rst_n`` rises;
- a transfer taken while the core is held by a reset or BIST;
- a response that arrives after the logic reset, which drops every lookup not
  answered by the cycle in which the readies fall;
- readies that do not fall together after a BIST start, or that stay low for
  less than 5,300 or more than 6,200 cycles;
- ``reg_ack`` high for more than one cycle, without a request, later than
  the edge after the request (3 to 12 cycles for a BIST start), or in a
  ``reg_clk`` cycle from the fourth after ``reg_rst_n`` falls until the
  register block has left reset;
- a register request held through a register reset that is not acknowledged
  3 to 6 ``reg_clk`` cycles after ``reg_rst_n`` rises;
- an unknown value on any ready, response valid or ``reg_ack`` once reset has
  acted.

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
     - The power virus for 4,096 cycles (256 whole bursts). All three lookup
       ports send bursts of 8 in every 16 cycles, lookups 0 and 1 on one half
       in the same cycles, lookup 2 on the half that both update ports read
       in those cycles, and the half changes with each burst. Both update
       ports run at the limit of the update rule with data alternating
       between complementary patterns. Prints the four figures and the
       window's start and end in ns, then reads every entry.
     - DR-1, DR-3, throughput and latency goals
   * - ``+test=random +seed=1``
     - 24 phases of 1,000 cycles of random traffic within the rates and
       rules, with different request mixes and either uniform addresses or
       a hot set of eight addresses. Every entry is read after each eighth
       phase.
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
       Then updates on both ports in every cycle during virus bursts, which
       must see ``upN_ready`` low, and a read of every entry.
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
     - DR-4
   * - ``+test=bist_fault +stuck_mem=2 +stuck_sram=p +stuck_bit=37``
     - Bit 37 of memory 2's parity macro is stuck at 1. BIST must report
       done with only fail flag 24 set. A poll right after a second start
       must read busy alone.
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

Every run passed in both simulators on the RTL of commit c825072, with
``CACHE_DEPTH`` = 8 read from CONFIG. The times are wall-clock seconds of the
run alone on one thread. Verilator's build takes about a minute, and the
twelve Verilator runs take 2.1 s together against the 40 s allowed.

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
     - 1.01
     - pass
   * - ``+test=random +seed=1``
     - 25,818
     - 0.48
     - 1.54
     - pass
   * - ``+test=collisions +seed=2``
     - 14,801
     - 0.27
     - 0.93
     - pass
   * - ``+test=overrate +seed=3``
     - 6,411
     - 0.12
     - 0.89
     - pass
   * - ``+test=core_reset +seed=4``
     - 5,957
     - 0.10
     - 0.94
     - pass
   * - ``+test=reg_reset +seed=5``
     - 9,393
     - 0.24
     - 1.07
     - pass
   * - ``+test=bist +seed=6``
     - 8,922
     - 0.14
     - 0.83
     - pass
   * - ``+test=bist_fault +stuck_mem=2 +stuck_sram=p +stuck_bit=37``
     - 11,303
     - 0.14
     - 1.18
     - pass
   * - ``+test=registers +seed=7``
     - 13,353
     - 0.18
     - 1.28
     - pass
   * - ``+test=turns +seed=8``
     - 6,757
     - 0.12
     - 1.05
     - pass
   * - ``+test=reset_bist +seed=9``
     - 11,124
     - 0.19
     - 1.49
     - pass
   * - ``+test=reset_edges +seed=10``
     - 3,133
     - 0.04
     - 0.78
     - pass

The simulator's times include its compilation. The sign-off bench check,
run with these twelve entries as its plusargs, passed every run in 2.3 s of
simulation and found the applied periods of ``clk`` and ``reg_clk`` (1.0 ns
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
5,391 to 5,400 cycles, and its start write was acknowledged 6 or 7
``reg_clk`` cycles after ``reg_req`` rose, or 1 cycle when the core was in
reset. CACHE_HWM read 5 for both memories of a port after a burst of 8
back-to-back updates. With lookups 0 and 1 above their rate, each lost
ready 284 times in 2,000 cycles for single cycles and each update port still
took 173 updates. Updates in every cycle saw ``upN_ready`` low in about
1,020 of 1,500 cycles, and no entry was lost.

Line and branch coverage of the RTL over the twelve runs, measured with
Verilator's coverage, is 100% of 471 lines and 185 of 187 branches. The two
branches not reached are in the reset synchronizer, whose scan bypass the
bench never selects because ``test_mode`` stays 0.

The bench was seen to fail on bad inputs. With a stuck bit planted in a
level-one memory during ``+test=random`` (memory 0 half 0 bit 5, memory 1
parity bit 100, memory 3 half 1 bit 127), each run ended with ``BENCH
FAIL`` at its first lookup of a corrupted entry, for example::

  BENCH FAIL cycle 397 (397.500 ns): lk1 response for addr 0x07f accepted in
  cycle 391: expected 00000000000000000000000000000000 got
  00000000000000000000000000000020

Before the RTL was available, a port-level stand-in with planted faults
(latency 7, update 0 stored over update 1, responses not dropped by a reset,
readies falling a cycle late, a BIST start acknowledged at once, a false BIST
after a core reset) failed the runs that target each of them. The stand-in
was kept out of the repository.

Four runs were also repeated in the simulator with every register starting
at 1 and from two random states; all passed. Mutation testing and gate-level
runs were not done here.
