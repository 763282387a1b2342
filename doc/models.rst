Protocol models
===============

Two Murphi models check the protocols of the level-one memory and the
level-two pipeline at the smallest sizes at which requests collide. Both run
with ``make model``, which is not part of CI. It needs rumur, compiles the
generated C with ``-O2 -mcx16``, runs each verifier on two threads from
``build/model/`` with a limit of five minutes, and fails if a model finds an
error, does not finish, or no longer catches its planted fault. You can run it
alone with ``make -f model/model.mk model``.

Every model advances one clock cycle per rule. Inputs are nondeterministic and
idle fields are undefined so that empty pipeline stages and cache entries do
not multiply the states.

Level-one memory model
----------------------

``model/l1_mem.m`` holds one level-one memory with two rows, both halves and
one-bit data (``DATA_BITS`` can be raised to 2), three single-port SRAMs (H0,
H1, P) whose read data is registered, a write cache of two entries and the
two read ports. Each cycle it takes zero, one or two reads and at most one
insert, and it issues drain steps exactly as the RTL is to do:

* reads are compared in the cycle after their issue against the cache of that
  cycle, taking the youngest entry of the same half and row, else the
  captured row of a drain of the opposite half on that row, else the SRAM
  result (direct, or the other half XOR P when rebuilt)
* two reads of different halves are both direct, and two reads of one half
  serve port 1 rebuilt
* a lone read is steered to free the SRAM of the most urgent drain step
* drain steps go oldest drain first and, within a drain, data write before
  parity write, into SRAMs that reads leave free
* the oldest waiting entry captures when a drain slot is free and no drain is
  in flight on its row, and no younger entry overtakes it
* the data write follows the capture cycle, the parity write waits for the
  loaded captured-row register, and the entry is freed one cycle after its last
  write
* an insert coalesces into an entry of the same half and row whose drain had
  not started at the start of the cycle, and otherwise takes a free entry

The start state picks one of two read environments. With two reads a cycle
the steering of a lone read is free, so that data and parity are checked for
either steering. With at most one read a cycle (two lookup ports taking turns,
each within its rate) the steering follows the policy above and every entry
carries a counter of the cycles it has been in the cache.

The model checks that every read returns the latest insert made at an edge
before its compare cycle, that P equals H0 XOR H1 on every row with no drain
in flight, that no SRAM is used twice in a cycle, that an insert always finds
its entry, and that no entry stays longer than ``WAIT_LIMIT`` cycles in the
one-read environment. Reads are never stalled by construction, since drain
steps only take SRAMs that reads leave free.

Pipeline model
--------------

``model/pipeline.m`` holds both update ports, one lookup port, two addresses
and one-bit data, with the cycle numbers of the microarchitecture. An update
reads the other bank in cycle 3, forms X in cycle 4 and inserts it at the end
of cycle 5. Update 1 takes update 0's X of the same cycle, then X at distance
1, then distance 2, else the level-one result, and update 0 never takes update
1's X of the same cycle. A lookup takes the level-one results in cycle 3 and
in cycle 4 forwards the plain data of the youngest matching update at distance
1 or 2 (port 1 younger within a cycle), else bank 0 XOR bank 1. The caches are
reduced to the visibility rule: an X inserted at the end of cycle 5 is seen
by level-one results from cycle 6 on.

The start state again picks one of two parts:

* The data part enters requests directly into cycle 3, because the port
  register and the read issue delay every request alike. At most three updates
  are in flight from cycle 3 to the end of the forwarding window. It checks
  each lookup result against a reference table that applies the updates of
  each cycle in port order, and that B0 XOR B1 equals the table at every
  address once no update is in flight.
* The credit part carries addresses only, through all five update stages. One
  replica per bank keeps a cache of two entries that start and free in order
  at any time allowed, with an entry freed no earlier than three cycles after
  its capture. It checks that the credit counter plus the cache occupancy plus
  the updates not yet inserted always equals the depth, so that the counter
  never goes negative and ready falls only when the cache is full counting
  reserved entries, and that an insert never finds the cache full.

The second replica of a bank receives the same inserts and only lowers ready
further, so it is left out.

Results
-------

The figures are from ``make model`` on this machine with two threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - level-one memory
     - 204,000
     - 15,548,320
     - 103 s
     - pass
   * - pipeline
     - 524,977
     - 3,942,153
     - 51 to 59 s
     - pass

No counterexample was found against the rules as written. The worst wait in
the one-read environment is 8 cycles from the insert edge to the edge that
frees the entry (``WAIT_LIMIT`` 7 fails, 8 passes). An entry alone needs 4
cycles (capture, data write, parity write, free), and the 8 are reached by an
entry that waits for an earlier entry on the same row. Reads do not lengthen
either figure while at most one read arrives a cycle.

Planted faults
--------------

Each model has a ``FAULT`` constant. ``make model`` builds a copy with fault 1
and fails unless that copy reports an error. The other values were run by
hand.

.. list-table::
   :header-rows: 1

   * - model and fault
     - outcome
     - rule for the RTL
   * - level-one memory, 1: no captured-row forward
     - stale read in 5 s
     - A read of half 1-e of row r compared after the data write of an
       entry (e, r) and before its parity write must return the captured row.
       The trace rebuilds it from the new H(e) and the old P in the cycle
       that holds off the parity write.
   * - level-one memory, 2: two drains on one row
     - passes
     - Not needed for data or parity while every step goes oldest drain
       first. The RTL still keeps two drains of one half and row apart,
       because a read would then match two draining entries, and lets a
       drain of the opposite half start once the other's data write has
       issued, so that both forwarding sources of the row hold the same
       word.
   * - level-one memory, 3: entry freed at the edge of its last write
     - passes
     - The extra cycle before freeing is not needed for data, because a read
       issued with the last write cannot use the SRAM being written.
   * - pipeline, 1: update 0 takes update 1's X of the same cycle
     - coding fails in 6 s
     - Only update 1 takes the other port's X of its own cycle.
   * - pipeline, 2: no same-cycle forward
     - coding fails in 7 s
     - X1 = D1 XOR X0 when both ports write one address in one cycle.
   * - pipeline, 3: lookup forward without distance 2
     - stale lookup in 4 s
     - The in-flight table keeps each update's address, data and X for the
       two cycles after its insert.

Decisions in the models
-----------------------

The following points were not fixed by the microarchitecture and are fixed
here for the RTL:

* An insert may coalesce into an entry whose capture issues in the same
  cycle, because the flag that the drain has started is read as registered.
  This is safe since the capture reads only the opposite half, and both writes
  use the entry's data from the next cycle on.
* A drain's data write has priority over its parity write, and an older drain
  over a younger one, for the urgency that steers a lone read.
* A drain slot is released in the cycle in which its entry is being freed,
  for both the limit of two and the row rule, while the entry itself still
  forwards in that cycle. A slot held until the entry has gone drains at most
  one entry every two free cycles, and the pattern of DR-1 (lookups 0 and 1
  in bursts of 8 on one half every 16 cycles) then stalled the update ports
  in 3,415 of 5,000 cycles of an RTL run. The early release is safe for the
  reason that makes fault 3 pass.

Credit round trip and update rule
---------------------------------

The minimum round trip R follows from the cycle numbers that the pipeline
model checks. An update accepted in cycle 0 inserts at the end of cycle 5, its
entry captures in cycle 6, writes data in cycle 7 and parity in cycle 8, is
freed at the end of cycle 9, and its credit lets an update in on cycle 10. So
R is 10 with no lookups.

Lookups delay a drain only in cycles in which they take all three SRAMs,
which needs two reads of one half. With one read the steering frees the SRAM
of the urgent step, which the one-read environment of the level-one model
confirms. Two lookup ports within their rate read at most 8 + n times in any
n cycles, so such cycles come at most 8 in a row, and every further one must
be paid for by a cycle without reads, in which all steps of the drain can
issue. An entry that meets no queue therefore waits at most 8 cycles more,
and R is 18 in the worst case. The interface states the rule with R = 20,
which leaves two cycles of margin. The same bound holds for memories 1 and 3,
where one read port belongs to an update port.

The update traffic rule is therefore: at most D updates in any n < R cycles,
and at most D + floor((n - R)/4) in any n >= R cycles, for every
``CACHE_DEPTH`` D from 4 to 12, with R = 18 at least.

What the models leave out
-------------------------

* The update traffic rule is derived above, not model-checked. Neither model
  holds a rate-limited traffic source, and the bench run at the edge of the
  rule covers it.
* An entry queued behind earlier entries of the same row waits 3 cycles for
  each (the row rule makes same-row drains exactly 3 cycles apart). Coalescing limits a row to three entries, and a same-row chain
  drains at one entry every 3 cycles, faster than the sustained update rate,
  so its delay is made up. This case lies outside R as derived and is left to
  the bench.
* The level-one model has two entries, so the limit of two drains in flight
  never binds, and it checks the greedy drain order, not every legal order.
* The pipeline model has one lookup port, one replica per bank, at most three
  updates in flight for the data checks, and lookups end at the level-two
  result register (cycles 5 and 6 only delay it).
* Reset, initialization, BIST, the starvation counter and the rate meters are
  not modelled.
