Haiphong-MPT interface
======================

Haiphong-MPT is a flow-state table of 512 entries of 128 bits. Three lookup
ports read it and two update ports write it, every cycle, at 1.0 GHz, or
1.2 GHz in release 3.x. This document gives what you see at the ports and
registers, complete enough to verify the block from. The inner workings are
in the specification (the plan of the block); nothing here depends on them.

Ports
-----

A transfer on a valid/ready port happens at a rising edge of ``clk`` at
which valid and ready are both high. Cycle 0 of a request is the cycle that
ends with that edge. Before the transfer, a requester may lower valid or
change the address and data. Every output comes straight from a flip-flop.
An output is high or low at an edge by the value sampled there, as for a
transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Signal
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - Core clock, 1.000 ns (0.833 ns in release 3.x)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``lkN_valid`` (N = 0 to 2)
     - in
     - ``clk``
     - Lookup request
   * - ``lkN_ready``
     - out
     - ``clk``
     - Lookup port can take a request
   * - ``lkN_addr[8:0]``
     - in
     - ``clk``
     - Entry address
   * - ``lkN_rsp_valid``
     - out
     - ``clk``
     - Response, high for one cycle per accepted lookup
   * - ``lkN_rsp_data[127:0]``
     - out
     - ``clk``
     - Entry contents, valid with ``lkN_rsp_valid``
   * - ``upN_valid`` (N = 0, 1)
     - in
     - ``clk``
     - Update request
   * - ``upN_ready``
     - out
     - ``clk``
     - Update port can take a request
   * - ``upN_addr[8:0]``
     - in
     - ``clk``
     - Entry address
   * - ``upN_data[127:0]``
     - in
     - ``clk``
     - New entry contents
   * - ``reg_clk``
     - in
     -
     - Register clock, 4.000 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - async
     - Register-port reset, active low
   * - ``reg_req``
     - in
     - ``reg_clk``
     - Register request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - ``reg_clk``
     - Byte address; bits 1:0 are ignored
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - High for exactly one ``reg_clk`` cycle per request
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - Read data, valid with ``reg_ack``
   * - ``test_mode``
     - in
     - static
     - 0 in operation; 1 bypasses the reset synchronizers for scan test
   * - ``scan_en``
     - in
     - static
     - 0 in operation; 1 shifts the scan chains
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - Scan chains, 15 on ``clk`` and chain 15 on ``reg_clk``

The lookup and update pins sit on the south edge in the pipelines' order,
west to east: lookup 0, 1, 2, update 0, 1. Within a lookup port the order is
valid, ready, address bits 0 to 8, response valid, response data bits 0 to
127. Within an update port it is valid, ready, address bits 0 to 8, data bits
0 to 127. The register port is on the west edge, and the clock, reset and
test pins are on the east edge.

Lookups
-------

A lookup accepted in cycle 0 returns its entry with ``lkN_rsp_valid`` high in
cycle 6. The latency is fixed at 6 cycles, so responses on a port return in
request order and one per accepted lookup. ``lkN_rsp_data`` holds its last
value while ``lkN_rsp_valid`` is low and is unknown before the first
response after power-up.

The entry returned is the table as left by every update accepted before
cycle 0 of the lookup, in the order given under Ordering. An update accepted
in the same cycle as the lookup is not seen. Every entry reads zero after a
core reset or a BIST run until it is updated.

Lookup traffic rule
~~~~~~~~~~~~~~~~~~~

A lookup port is within its rate when it carries at most 4 + floor(n/2)
lookups in any n consecutive cycles. This allows bursts of 8 back-to-back
lookups and one lookup every two cycles sustained. ``lkN_ready`` is high in
every cycle in which one more lookup keeps the port within this rate, except
during a core reset, the table clear that follows it, and BIST.

A port above its rate can hold up the drains of the write caches of the
memories that it reads. The block meters each port with a level L, counted
in half-lookups from 0 to 9 and set to 9 by a core reset. In each cycle
A = min(9, L + 1), and the new level is max(0, A - 2) if a lookup is
accepted, else A. The port is above its rate in a cycle where A < 2. In a
cycle where the port is above its rate and a write cache that it reads has
had a waiting entry and no drain step for 8 or more cycles, ``lkN_ready`` is
low. Lookups 0 and 1 read level-one memories 0 and 2, and lookup 2 reads
memories 1 and 3. Requests above the rate are otherwise accepted and answered
like any other.

Updates
-------

An update accepted in cycle 0 changes the entry for every lookup accepted in
cycle 1 or later. There is no response. ``upN_ready`` is low when either of
the two write caches that take the port's updates is full, counting the
updates still on their way to it, and during a core reset, the table clear
and BIST.

Update traffic rule
~~~~~~~~~~~~~~~~~~~

Each write cache has ``CACHE_DEPTH`` entries, 8 in release 1.x and 6 in the
compact derivative, as the CONFIG register gives it. An update port is within its rule when it carries at
most ``CACHE_DEPTH`` updates in any n < R consecutive cycles, and at most
``CACHE_DEPTH`` + floor((n - R)/4) in any n >= R cycles, with R = 20. This
allows a burst of ``CACHE_DEPTH`` and one update every four cycles sustained.
Outside a core reset, the table clear that follows it and BIST, ``upN_ready``
is high in every cycle in which one more update keeps the port within its
rule, whatever the lookup ports do within their rates, while the other update
port keeps its own rule. R is the credit round trip, from the transfer to the
return of the write cache entry that it used, in the worst case under
lookups within their rates; the specification derives it.

Ordering
--------

The table behaves as if requests take effect in this order: all requests of
one cycle together, cycles in order; within a cycle, lookups first (they see
only earlier cycles), then update 0, then update 1. The outcome of every pair
of requests that meet on one address or resource is below. Distances are in
cycles from the first request's cycle 0 to the second's.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Update 0 and update 1 to one address in one cycle
     - Update 1's data is stored. A later lookup returns update 1's data.
   * - Update on either port, then update on the other port to the same
       address, at distance 1 or more
     - The later update's data is stored.
   * - Two updates on one port to the same address, at distance 1 or more
     - The later update's data is stored.
   * - Update, then lookup of the same address at distance 0
     - The lookup returns the entry as it was before the update.
   * - Update, then lookup of the same address at distance 1 to 8 or more
     - The lookup returns the update's data, or that of a later update
       accepted before the lookup.
   * - Lookups on several ports to one address in one cycle
     - Each returns the same entry.
   * - Lookup of an entry whose update is still in a write cache or being
       written to the SRAMs
     - The lookup returns the updated data. Drains are not visible.
   * - Update when a write cache is full
     - ``upN_ready`` is low and the update waits. An update that keeps its
       port within the update rule never waits (see Update traffic rule).
   * - Lookups above their rate while write caches wait
     - ``lkN_ready`` of a port above its rate falls for single cycles, so
       that the updates keep draining.

Reset
-----

Both resets are taken into their clock domains by synchronizers, at
assertion as well as at release, so every output changes only at a clock
edge. The clock of a domain must run during its reset, and the reset must be
held low for at least 4 cycles of that clock. ``reg_clk`` may stay stopped
from power-up if the register port is never used. The core, its reset
included, then works alone.

At power-up, ``reg_rst_n`` must be low from the start and ``reg_clk`` must be
running by the time ``rst_n`` rises, unless ``reg_clk`` stays stopped as
above. If ``reg_clk`` is started later, reset the core after the register
reset has acted. Until its own reset has acted, the register block can send
a BIST start, and the core ignores one only during its reset and the table
clear that follows it.

Core reset
~~~~~~~~~~

After ``rst_n`` falls, every ``lkN_ready`` and ``upN_ready`` is low from the
4th or 5th ``clk`` edge, the edge from which the core logic is reset. A
request transferred at an earlier edge and still in flight is dropped:
lookups whose response is due after that edge get none, so
``lkN_rsp_valid`` is low from the next edge on, and ``lkN_rsp_data`` keeps
its last value. No transfer is taken at an edge at which the logic is in
reset.

After ``rst_n`` rises, the logic is out of reset from the 4th or 5th edge,
and the table is then cleared to zero in 256 cycles. The ready outputs are
high from the cycle after the clear ends, the 260th or 261st edge, and the
first request may transfer at that edge. A core reset alone does not affect
the register port, which keeps answering. INIT_STATUS.busy reads 1 from
shortly after ``rst_n`` falls until the clear ends.

Register reset
~~~~~~~~~~~~~~

After ``reg_rst_n`` falls, ``reg_ack`` is low from the 4th or 5th ``reg_clk``
edge, the edge from which the register block is reset. A register request in
progress is dropped without an acknowledge. After ``reg_rst_n`` rises, the
register block takes a new request from the 4th or 5th edge, the first at
which its logic is out of reset. A register reset alone does not affect
lookups, updates or a BIST run in progress, and issues no command to the
core.

Register port
-------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until it sees ``reg_ack`` high. The block takes
a request at an edge where ``reg_req`` is high, ``reg_ack`` is low and it is
not in reset, so a requester that drops ``reg_req`` at the edge where it sees
``reg_ack`` may raise it again in the next cycle. Reads are acknowledged at
the next edge with ``reg_rdata``. Writes are acknowledged at the next edge,
except a write that starts BIST, which is acknowledged once the core has
taken the command and reported status taken after it, so that a read that
follows returns status of the new run. Its acknowledge comes 6 to 8
``reg_clk`` edges after the edge that takes the request, depending on the
phase of the two clocks, and up to 12 just after a register reset, where
the write waits for the first status copy since the reset. Reads of
unmapped addresses return zero. Writes to unmapped or read-only addresses
are ignored and acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Address
     - Register
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4D50_0100
   * - 0x0004
     - CONFIG
     - RO
     - [3:0] ``CACHE_DEPTH`` (8 in release 1.x, 6 in the compact
       derivative); [7:4] lookup latency in cycles (6)
   * - 0x0008
     - BIST_CTRL
     - WO
     - Bit 0 written as 1 starts BIST; reads zero
   * - 0x000C
     - BIST_STATUS
     - RO
     - Bit 0 busy; bit 1 done; bit 2 pass (done with no fail flag); bits
       [27:16] fail flags, bit 16 + 3m + k for memory m and macro k (0 half
       0, 1 half 1, 2 parity)
   * - 0x0010
     - INIT_STATUS
     - RO
     - Bit 0 busy (core in reset or clearing the table); bit 1 done (the
       last table clear has ended and no clear is running)
   * - 0x0014
     - CACHE_HWM
     - RO
     - Highest write-cache occupancy since the last core reset: [3:0]
       memory 0, [7:4] memory 1, [11:8] memory 2, [15:12] memory 3

Status registers are copies of core status that the core sends across the
clock boundary about every 3 ``reg_clk`` cycles, so a change in the core
shows there within about 22 ns. They read zero, with INIT_STATUS.busy at 1,
while the core is in reset and while it clears the table after the reset.

Requests meeting a reset or BIST
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Lookup or update with valid high in the cycle in which ``rst_n``
       falls
     - Taken if ready is still high at that edge, and then dropped by the
       reset. Never taken once the logic reset acts.
   * - Lookup or update in the first cycle in which ready is high after a
       core reset
     - Taken and served normally. The table reads zero.
   * - Register request in the cycle in which ``reg_rst_n`` falls
     - Acknowledged if its acknowledge edge comes before ``reg_ack`` is held
       low, else dropped. The requester must raise it again after the reset,
       or hold it. A held request is taken as a new one from the first edge
       at which the register logic is out of reset.
   * - Register request in the first ``reg_clk`` cycle after its reset ends
     - Taken and served normally.
   * - Register read during a core reset
     - Served. BIST_STATUS, CACHE_HWM and INIT_STATUS.done read zero,
       INIT_STATUS.busy reads 1.
   * - BIST start written during a core reset or the table clear after
       it, or overtaken by a core reset
     - Acknowledged. BIST does not run. A start taken by the 3rd
       ``reg_clk`` edge after the ready outputs rise at the end of the clear
       may also be acknowledged without effect. A start taken once
       INIT_STATUS.done reads 1 runs.
   * - BIST start while BIST runs
     - Acknowledged as any start, and ignored. A start taken within 6 ``clk``
       cycles before the ready outputs rise at the end of the run may start a
       new run instead.
   * - Lookups and updates during a register reset
     - Served normally.
   * - BIST started with lookups and updates in flight
     - Every ready falls at once. Requests already accepted complete:
       lookups return their responses and updates reach the table. BIST then
       runs, the table is cleared to zero, and the ready outputs rise again.

BIST
----

Writing 1 to BIST_CTRL bit 0 runs March C- (up w0; up r0, w1; up r1, w0;
down r0, w1; down r1, w0; up r0) on all twelve SRAMs in parallel at core
speed, with a solid and then a checkerboard background. BIST_STATUS.busy is
1 from the start until the table has been cleared again, about 5,500 ``clk``
cycles later. done, pass and the fail flags then hold until the next start
or a core reset. The table reads zero after BIST.

1.2 GHz grade
-------------

Release 3.x runs ``clk`` at 0.833 ns and ``reg_clk`` at 4.000 ns, so the
clocks run at 4.8:1 where release 1.x runs them at 4:1. Everything counted
in cycles of one clock stays as above: the lookup latency, the traffic rules,
the core reset, the table clear and the BIST run keep their ``clk`` cycles
and take a sixth less time, and the register reset keeps its ``reg_clk``
edges. The windows that cross between the clocks also keep their ``reg_clk``
edges, but a ``reg_clk`` cycle now holds 4.8 core cycles in place of 4, so
they last more core cycles. In the table, edges are counted from the event
in the first column, and ``clk`` cycles are at 0.833 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 22 26 22

   * - Window
     - ``reg_clk`` edges
     - 1.2 GHz grade
     - Release 1.x
   * - Read, or write that does not start BIST, to ``reg_ack``
     - 1 after the edge that takes it
     - 4.0 ns, 4.8 ``clk`` cycles
     - same edges, 4 ``clk`` cycles
   * - BIST start write to ``reg_ack``
     - 6 to 8 after the edge that takes it
     - 24 to 32 ns, 28.8 to 38.4 ``clk`` cycles
     - same edges, 24 to 32 ``clk`` cycles
   * - BIST start write taken by the 9th edge after ``reg_rst_n`` rises, to
       ``reg_ack``
     - the 16th or 17th edge after the rise, up to 12 after the edge that
       takes it
     - up to 48 ns, 57.6 ``clk`` cycles
     - same edges
   * - BIST start write during a core reset or the table clear, to
       ``reg_ack``
     - 1
     - 4.0 ns
     - same
   * - BIST start write to every ready low
     -
     - low from the 6th ``clk`` edge after the edge that takes the write
       (4.2 to 5.0 ns). A write taken by the 9th edge after ``reg_rst_n``
       rises: from the 6th ``clk`` edge after the 9th or 10th edge.
     - same ``clk`` edges
   * - ``reg_rst_n`` falling to ``reg_ack`` held low
     - from the 4th or 5th edge
     - 12 to 20 ns
     - same
   * - ``reg_rst_n`` rising to the first request taken
     - the 4th or 5th edge
     - 12 to 20 ns
     - same
   * - ``reg_rst_n`` rising to the first status copy
     - the 8th or 9th edge
     - 28 to 36 ns
     - same
   * - Status copy interval
     - exactly 3
     - 12 ns, 14.4 ``clk`` cycles
     - about 3 (a late synchronizer can make it 4)
   * - Change in core status to its copy in the status registers
     - fewer than 6 periods
     - at most 22.3 ns, 26.8 ``clk`` cycles
     - at most 22.0 ns
   * - ``rst_n`` falling to INIT_STATUS.busy in its copy
     - by the 4th edge
     - 9.7 to 14.5 ns, 11.6 to 17.4 ``clk`` cycles
     - 10.0 to 15.0 ns

Times are given at the nominal periods. The bench runs ``reg_clk`` at
4.01 ns in release 1.x, where the longest change to its copy reads 22.05 ns,
still within 6 periods.

A copy is taken at a ``reg_clk`` edge as a request is, and a read taken at a
later edge returns it. The figures are bounds, and they follow from the
crossings. Each direction has a two-flop synchronizer. The core answers each
status copy within three ``clk`` cycles, at most 2.5 ns, which is before the
next ``reg_clk`` edge, so the register block takes a copy at exactly every
third edge. A BIST start write is in the core's status from the fifth ``clk``
edge after the edge that takes it. The next copy that the core takes reaches
the register block 4, 5 or 6 ``reg_clk`` edges after the write, depending on
where the write falls among the copies, and ``reg_ack`` follows two edges
later. After a register reset the register block waits for the first copy
taken since the reset. Until that copy (the 8th or 9th edge after
``reg_rst_n`` rises), a status read may return a value from before the reset.

The rows that count from ``reg_rst_n`` allow for a synchronizer flop that
resolves one edge late, as the Reset section does. The other rows assume
that a synchronizer passes a change at the second edge of its clock. A late
flop there delays the readies by one ``clk`` edge and INIT_STATUS.busy by
one ``reg_clk`` edge, and moves no other figure, because even four ``clk``
cycles (3.3 ns) end before the next ``reg_clk`` edge. At 4:1 four ``clk``
cycles reach that edge, which is why the interval there is only about 3.
