Protocol models
===============

Two Murphi models check the protocols of the level-one memory and the
level-two pipeline at the smallest sizes at which requests collide, and a
third checks the level-one memory's drain rate against the update traffic
rule. All three run with ``make model``, which is not part of CI. It needs rumur, compiles the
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

Drain rate model
----------------

``model/l1_rate.m`` checks the update traffic rule on one level-one memory.
It holds the write cache in age order, the three SRAMs as busy flags, the
drain slots, the credit count and registered ready of the update port, the
port's update rule and the two read ports, and no data, which the level-one
model checks. The drain steps follow ``mpt_l1_mem``: merges into waiting
entries, captures by the oldest waiting entry only, the row rule, data
writes from the cycle after the capture, parity writes once the captured row
is loaded, older drain first, a slot taken again in the freeing cycle of its
last drain, and the steering of a lone read. An update accepted in cycle 0
enters the cache at the end of cycle 5, with its half and row chosen then.
The start state picks memory 0 (lookups 0 and 1, each with its meter) or
memory 1 (lookup 2 with its meter, and the other update port's reads under
the same rule). The rule is kept with bounded state: the accepts of the last
R - 2 cycles and the least slack of the longer windows. The model fails when
the rule allows an update in a cycle in which ready is low, and checks that
credits, entries, merges and updates on their way add up to the depth.

Both update sources run at the edge of their rule from a start cycle of the
model's choice: a burst of ``CACHE_DEPTH``, then an update whenever the rule
allows. A source that holds back within the rule is not checked, since the
whole rule grows past 6.8 million states in five minutes at depth 4. Rows are
relabelled in order of use and halves swapped so that the oldest entry is in
half 0, which merges only states that the scheduling cannot tell apart.
``PAIRED_READS`` lets the read ports read only together on one half, as the
virus does, which reaches larger depths.

.. list-table::
   :header-rows: 1

   * - Depth, reads
     - Steering and row rule of the RTL
     - Earlier row rule (fault 1)
     - Parity ahead of the capture (fault 2)
   * - 4, free (``make model``)
     - pass, 484,421 states, 52 s
     - fails in 32 s
     - fails in 31 s
   * - 5, free
     - pass, 1,733,297 states, 209 s
     -
     - fails in 119 s
   * - 5, paired
     - pass, 108,425 states, 8 s
     - fails in 6 s
     -
   * - 6, paired
     - pass, 333,134 states, 30 s
     - fails in 16 s
     -
   * - 7, paired
     - pass, 1,279,976 states, 115 s
     - fails in 65 s
     -
   * - 5, paired, R = 17
     - fails in 5 s
     -
     -

Fault 2 is the steering of the RTL before the drain change: a lone read freed
a pending parity write ahead of the capture. Lookups 0 and 1 then repeat two
cycles without reads, one lone read on the half that the next capture reads
and two cycles with both reads on one half, 5 reads in 10 cycles on each
port, and memory 0 drains one entry every 5 cycles. A copy of the RTL with
that steering stalled update port 0 within the rule from cycle 83 at depths
6, 7, 8 and 12, and the bench now drives the pattern. With the capture ahead
of parity writes the model passes with free reads at depths 4 and 5, and
with paired reads up to 7. Depth 8 does not finish in five minutes.

With paired reads a queue of D entries needs at most 2D + 1 cycles free of
reads, and the k-th of them after cycle 6 comes by cycle 2k + 12, so the last
entry of a burst returns its credit in cycle 4D + 16, a round trip of 3D + 17
cycles, three cycles before the rule admits the update that needs it. The
model confirms 3D + 17 at depths 4 to 7 (``TRIP_LIMIT`` 29, 32, 35 and 38
pass, one less fails). At depth 5, R = 17, the largest R that admits one
update every four cycles there, fails in a steady state, so no rule serves
depth 5.

What the models leave out
-------------------------

* The drain rate model drives the update ports only at the edge of their
  rule, and reaches depth 5 with free reads and 7 with paired reads; the
  built depth of 8 rests on the bench.
* The level-one model has two entries, so the limit of two drains in flight
  never binds, and it checks the greedy drain order, not every legal order.
* The pipeline model has one lookup port, one replica per bank, at most three
  updates in flight for the data checks, and lookups end at the level-two
  result register (cycles 5 and 6 only delay it).
* Reset, initialization, BIST and the starvation counter are not modelled,
  and no lookup port goes above its rate in the drain rate model.
