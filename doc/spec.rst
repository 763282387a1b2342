Haiphong-MPT specification
==========================

Haiphong-MPT is the flow-state table of a switch ASIC: 512 entries of 128
bits, read by three lookup ports and written by two update ports, all able to
act in every cycle at 1.0 GHz. Three ingress pipelines share it and abut its
south edge, and the die carries eight copies. The block is built in ASAP7
from twelve single-port 256x128 SRAMs (``fakeram_256x128``) in two XOR-coded
levels, after the scheme of "Multi-ported Memories for FPGAs via XOR"
(sections "2W/2R XOR Design" and "Generalized XOR Design"). This document is
the plan of the block. The ports, registers and the outcome of every request
are in the interface document, which you need to use the block.

Function
--------

Level one: a two-read memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four level-one memories (``mpt_l1_mem``) holds 512 x 128 in three
SRAMs: half 0 (H0, address bit 8 clear), half 1 (H1) and their parity
P[r] = H0[r] ^ H1[r], where the row r is address bits 7:0. It has two read
ports and one write port.

Two reads of different halves read H0 and H1 directly and leave P free. Two
reads of the same half serve port 0 directly and rebuild port 1 from the
other half and P, which takes all three SRAMs. A lone read of half h is
served directly (H_h busy, the other half and P free) or rebuilt (the other
half and P busy, H_h free). The scheduler picks the way that frees the SRAM
that the most urgent drain step needs. While a drain has a data write left,
the urgent step is the next step of the oldest drain: its data write frees
its half, and its parity write needs only P, which a direct read leaves
free. Only when no drain has a data write left is the capture of the oldest
waiting entry urgent, and it then goes ahead of any parity write. Parity
writes also issue in every cycle without reads, while a capture held back
by lone reads on its half stops the drains behind it.

Writes go through a write cache of ``CACHE_DEPTH`` entries (half, row and
data). A write to a half and row that has an entry whose drain has not
started replaces that entry's data. Otherwise it takes a free entry. The
oldest entry drains first, in three steps, each on an SRAM that no read needs
in that cycle:

#. Capture: read the opposite half at the row. The SRAM output is loaded into
   the drain's captured-row register at the end of the next cycle.
#. Data write: write the entry's data into its own half, from the cycle
   after the capture.
#. Parity write: write data ^ captured row into P, once the captured row is
   loaded.

At most two drains are in flight. A drain of the same half on the row keeps
a capture waiting until it leaves, and a drain of the opposite half on the
row keeps it waiting until that drain's data write has issued. The capture
then reads the new word of the other half, and the older drain's parity
write goes first, so P ends as the XOR of both new words. An entry whose
last write issues in cycle L forwards up to the end of cycle L + 1 and then
leaves the cache. Its drain slot and its row take a new capture from cycle
L + 1, because no step of the old drain remains, and a read issued with the
last write cannot use the SRAM being written.

A read returns the youngest cache entry of its half and row, else the
captured row of an in-flight drain of the opposite half at that row, else
the SRAM result (direct, or the other half ^ P when rebuilt). The 9-bit
compares run in the read's issue cycle, from the registered read address, in
parallel with the SRAM access, so the SRAM path is one XOR and one select
into the result register. A captured row is selected only for a read issued
after its capture cycle, whose result is formed in the cycle after the row
is loaded. A read issued with the capture gets the SRAM result, which the
drain's writes cannot yet have changed.

The captured row is what keeps rebuilt reads right during a drain. Between
the data write and the parity write the SRAMs of a row disagree, and a
rebuilt read of the opposite half would return garbage from them. Capture
comes first so that a lone read in every cycle can never block a drain: a
read of either half can be served so as to free the opposite half for the
capture, then its own half for the data write, then P. With one read in
every cycle each step still issues in its turn, a parity write waits at most
two cycles behind the next drain's capture and data write, and entries leave
at one every three cycles. With no reads the two drain slots give two entries
every three cycles.

A memory that holds an entry and has issued no drain step for 8 cycles is
starved. It tells the lookup ports that read it, and a lookup port above its
rate then loses ready for that cycle (see the interface document), so that
lookups beyond their rate cannot stop the updates.

Level two: two write ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank 0 belongs to update port 0 and bank 1 to update port 1. Each bank is
held in two level-one memories, which gives four reads of each bank per
cycle.

.. list-table::
   :header-rows: 1

   * - Memory
     - Bank
     - Read port 0
     - Read port 1
     - Written by
   * - 0
     - 0
     - lookup 0
     - lookup 1
     - update 0
   * - 1
     - 0
     - lookup 2
     - update 1 (reads bank 0)
     - update 0
   * - 2
     - 1
     - lookup 0
     - lookup 1
     - update 1
   * - 3
     - 1
     - lookup 2
     - update 0 (reads bank 1)
     - update 1

An update on port u to address a reads the other bank and stores
X = data ^ B(1-u)[a] into both memories of bank u, in the same cycle. A
lookup returns B0[a] ^ B1[a], which is the data of the last update.

An update becomes visible in the level-one memories three cycles after it is
accepted, when its cache entry is present at the compare of a read accepted
three cycles later. Updates one and two cycles older than a read are
forwarded from the in-flight table (``mpt_inflight``):

- A lookup that matches one takes the youngest matching update's plain data.
  Of two updates in one cycle, update 1 is the younger.
- Update u's read of the other bank takes the youngest matching coded value
  X of the other port. Update 1 also takes update 0's X of the same cycle
  (X1 = data1 ^ X0). Update 0 never takes update 1's, which would close a
  loop. This orders same-cycle updates as update 0, then update 1.

The matches are found from the port registers in cycles 1 to 3 and
registered, so cycle 4 holds only the selects and XORs. The serial path in
cycle 4 is update 0's select and XOR followed by update 1's.

Pipelines
---------

Cycle 0 is the cycle in which the request transfers.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lookup
     - Update
   * - 1
     - port register at the south edge
     - port register at the south edge
   * - 2
     - read issue at the level-one memory, SRAM pins set up
     - read issue of the other bank at memory 1 or 3
   * - 3
     - SRAM access, parity XOR and cache forwarding into the level-one
       result register
     - same, giving B(1-u)[a]
   * - 4
     - B0 ^ B1, or the forwarded update data, into the level-two result
       register
     - X = data ^ B(1-u)[a] with in-flight forwarding
   * - 5
     - return wire to the output register at the south edge
     - X travels to both memories of bank u and enters their caches at the
       end of the cycle
   * - 6
     - ``lkN_rsp_valid`` and ``lkN_rsp_data``
     -

The lookup latency is 6 cycles against a limit of 7. The seventh cycle is
held in reserve for one repeater stage.

Traffic rules
-------------

Lookups
~~~~~~~

A lookup port may carry 4 + floor(n/2) lookups in any n cycles. Within this
rate lookups never stall, because reads always have their SRAMs and drains
use only what reads leave free. The meter that finds a port above its rate is
a token bucket in half-lookups: it gains one each cycle up to 9 and a lookup
costs two. Starting full, 8 lookups in 8 cycles empty it, and the ninth must
wait two cycles, which is exactly the rule.

Updates
~~~~~~~

The write caches return a credit for each freed or merged entry. Each update
port keeps one credit count for each of its two memories and is ready when
both are positive. The credit round trip runs from the transfer to the first
cycle in which the freed entry's credit can be used by a new transfer. With
no lookups it is 10 cycles: the entry enters the cache at the end of cycle 5,
is captured in cycle 6, written in cycles 7 and 8, leaves the cache at the end
of cycle 9, and ready is high again in cycle 10.

Reads hold up drains in three kinds of cycle. Two reads of one half take
all three SRAMs and block every step, and two reads of different halves
leave only P. A cycle with one read gives at least one step, because the
lone read is steered to free the most urgent one, and a cycle without reads
lets both drains step. Two lookup ports within their rate read together in
at most 8 cycles in a row, and in any stretch the cycles in which both read
outnumber the cycles without reads by at most 8. On memories 1 and 3 the
second read port belongs to the other update port, whose reads keep to its
own rule, so two reads come together there only while that port's burst
meets lookup 2.

The first entry of a burst enters the cache at the end of cycle 5 and meets
at most 8 cycles with two reads. It captures in cycle 14 and writes its data
in cycle 15. Its parity write can then wait behind the next entry's capture
and behind cycles with two reads of one half. If the next entry's data write
also went first, as design review case C-6 assumed, the parity write would
wait until cycle 20, the entry would leave at the end of cycle 21 and its
credit would be usable in cycle 22. The rule admits the update after a
burst in cycle R + 3 = 23, so R = 20 covers that order with one cycle to
spare. The memory issues the older entry's parity write ahead of the next
entry's data write, so the reads of C-6 return the credit in cycle 19, and
the bench measures four cycles to spare at every depth from 6 to 12 (test
plan, section "First credit behind a lookup burst").

Queued entries need at most two cycles free of reads each, plus one for the
last parity write, since each capture can wait for the data write before it
on the SRAM that it reads, as in pairs on the two halves of one row in the
order (h, r), (1 - h, r), (h, r'). With the lookups reading together, the
k-th cycle free of reads after cycle 6 comes by cycle 2k + 12, so the last
entry of a burst of D returns its credit by cycle 4D + 16, three cycles
before the rule admits the update that needs it. With lone reads the order
of the steps above matters. With a parity write ahead of the capture,
lookups repeating two cycles without reads, one lone read on the half that
the next capture reads and two cycles of two reads on one half, which is
within their rate, drained one entry every five cycles and stalled the
update ports within the rule at every depth. Under the earlier row rule,
which held a capture until any drain on its row had left, a same-row pair
took 5 cycles of free SRAMs instead of 4, and the virus stalled the update
ports within the rule at depths 6 and 7. The level-one rate model checks the
rule for every lookup pattern within the rate at depths 4 and 5, with the
update port at its edge (models record).

The rule allows ``CACHE_DEPTH`` updates in any n < R cycles and
``CACHE_DEPTH`` + floor((n - R)/4) in any n >= R cycles. It admits the update
after a burst no earlier than cycle R + 3, and each further one four cycles
later, while entries leave at least one every four cycles behind the first.
A stream of one update every four cycles keeps to the rule only if
R <= 4 x ``CACHE_DEPTH`` - 3, and the rule holds only if R covers the worst
round trip with queueing, which the bench measures at the edge of the rule
(the record of the write-cache depth).

.. list-table::
   :header-rows: 1

   * - ``CACHE_DEPTH``
     - Largest R for one update in four cycles
     - Outcome with lookups within their rate
   * - 6 to 12
     - 21 and more
     - R = 20 holds, with 1 cycle to spare for the first credit and 3 for a
       queue behind lookups that read together
   * - 5
     - 17
     - no R serves: R = 17 fails in the level-one rate model in a steady
       state with the lookups reading together
   * - 4
     - 13
     - no R serves: an entry that meets a lookup burst returns its credit in
       cycle 22, and a one-in-four stream needs it by cycle 16

At depths 4 and 5 no rule carries one update every four cycles under lookups
within their rate, so the accepted range of the depth starts at 6, where
R = 20 serves every depth up to 12. Release 1.x is built at depth 8 and the
compact derivative at depth 6 (section Compact derivative).

Reset and initialization
------------------------

Each reset is synchronized into its own domain by ``mpt_reset_sync``: two
flip-flops sample the raw reset, and a third delays it by one cycle. The
first output (the request) lowers the domain's ready outputs, or
``reg_ack``, at the next edge. The second (the logic reset) resets the
logic's control state synchronously from the edge after. Every output
therefore changes only at a clock edge, and no transfer is taken at an edge
where the logic behind the port is in reset. Core logic uses synchronous
reset because the ASAP7 scan flip-flop has no reset pin. ``test_mode``
bypasses both synchronizers for scan capture.

A core reset empties the caches and pipelines, drops responses in flight and
then clears the table: ``mpt_init`` writes zero to every row of all twelve
SRAMs in 256 cycles, with the ready outputs low until it ends. A register
reset alone resets the register block and its side of the crossings.
Lookups, updates and BIST go on.

Register block and crossings
----------------------------

The register block (``mpt_regs``) runs on ``reg_clk``, and its partner in
the core (``mpt_core_status``) on ``clk``. Commands cross as a toggle on a
two-flop synchronizer. The core starts BIST when the synchronized toggle
differs from its last-seen copy. Its copy follows the toggle without acting
in three cases:

* while the synchronized register-reset level is high,
* while the core's reset request or logic reset is high,
* while the core's busy level is high. This registered level covers the core
  reset and the table clear after it, and falls one cycle after that clear
  ends. It does not cover the clear after a BIST run.

The first two keep a reset of either domain alone from creating a command.
The register-reset level reaches the core (two flops, at most 3 ns) well
before the toggle can change after a register reset (one ``reg_clk`` cycle,
4 ns, and two more flops). The third covers a start that the register block
sends from a stale view of the core. It sends a start only when its
synchronized copy of the busy level is low and the last command has been
echoed, and that copy lags the core by up to three ``reg_clk`` edges, so a
start written just before a core reset reaches the core during the reset or
the clear. Until its own reset has acted at power-up, the register block can
also send from an unknown state. The BIST engine is idle during the clear
after a core reset, so without the third case it would take such a start and
run BIST once the clear ends. The power-up case relies on the register reset
acting before that clear ends, which the interface document requires of the
order of the resets.

Status crosses as held data qualified by a toggle. The core takes a snapshot
of its status (BIST busy, done, pass and fail flags, initialization, cache
high-water marks and the last command toggle that it acted on), flips the
snapshot toggle, and holds the snapshot until the register block echoes the
toggle back. A BIST start write is acknowledged only when a snapshot whose
command echo matches the new toggle has arrived, so a poll after the
acknowledge never reads the previous run's result. While the register
block's copy of the core's busy level is high, the status copies read zero,
INIT_STATUS.busy reads 1, and a BIST start write is acknowledged at once with
no effect.

BIST
----

``mpt_bist`` runs March C- (10 operations a row, 2,560 cycles a background)
with a solid and a checkerboard background on all twelve SRAMs in parallel.
A start lowers every ready and waits until no request is in flight and every
cache has drained. The engine then takes the SRAM pins through the mux in
each wrapper (``mpt_sram``). The SRAM enables are held low for two cycles on
either side of each change of the BIST select, which is why that select can
be set by case analysis in each mode. The wrapper makes write and expected
data locally from a two-bit background code and the row's parity, compares
each read in the next cycle and keeps one sticky fail flag. After the run the
select returns to the functional side, the table is cleared and the ports
become ready again.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters
     - Reaches
   * - ``clk``
     - 1.000 ns (shift 10.000 ns)
     - east edge
     - every core register and the twelve SRAM clock pins
   * - ``reg_clk``
     - 4.000 ns, asynchronous (shift 10.000 ns)
     - west edge
     - the register block

The modes are ``func``, ``bist`` (memory BIST at core speed) and ``shift``
(scan shift at 100 MHz). ``func`` and ``bist`` hold ``scan_en`` and
``test_mode`` at 0 and set the BIST select by case analysis (0 and 1).
Crossings between the clocks are bounded by ``set_max_delay`` and have no
hold check. Clock gates are ASAP7 ICG cells behind ``mpt_clock_gate``, with
their test enable on ``scan_en``.

Full scan uses 16 chains: 15 on ``clk``, balanced, and chain 15 on
``reg_clk``. Scan flip-flops are swapped in after the floorplan and stitched
by location after global placement. No chain ends on a synchronizer's first
stage.

Timing budget of the forwarding path
------------------------------------

The level-one forwarding path in cycle 3 is the block's critical path. At
the slow corner it is budgeted as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - SRAM clock to output (typical-only view, derated by 10%)
     - 240
   * - Up to 40 um of wire from the SRAM pin
     - 30
   * - Parity XOR
     - 35
   * - Forwarding select (match vector precomputed in parallel)
     - 80
   * - Result register setup
     - 30
   * - Clock uncertainty
     - 30
   * - Total
     - 445

This leaves about 550 ps of the period for clock skew and wire beyond the
40 um, so the level-one logic must stay within about 40 um of its SRAM pins.
The 9-bit compares against ``CACHE_DEPTH`` entries and the youngest-first
priority run from the registered read address and finish before the SRAM
data arrives.

Floorplan
---------

The twelve SRAMs (16.72 x 84 um, 16,854 um2 together) stand in one row
along the north edge, unrotated, so that their M4 pins leave sideways. They
are mirrored in pairs (MY, R0, MY, R0, ...) so that each pair's pin edges
face one channel. The groups run from west to east as level-one memories 0,
2, 1, 3, three macros each, so that the two memories that one lookup XORs
are neighbours. Each memory's cache and forwarding logic sits in the band
under its own macros. The south band holds the port registers, the
level-two XOR of lookups 0 and 1 under memories 0 and 2, that of lookup 2
under memories 1 and 3, and the update paths. The register block sits at the
west edge. The channels between SRAMs get soft placement blockages so that
their mouths stay routable.

The outline was fixed at RTL freeze from 53% starting utilization, cells
and macros over the core. The frozen RTL synthesized to 6,714.9 um2 of
standard cells, which with the SRAMs' 16,853.8 um2 gives a core of
44,469 um2 at 53%. At 2:1 that is 298.2 um wide. Both sides are rounded to
2.16 um (8 rows, 40 sites, 45 tracks of M4 and M5), which gives a core of
300.24 x 149.04 um, and a margin of 2.16 um on each side gives the die of
304.56 x 153.36 um (46,707 um2). The flow takes this outline as a setting
and reports the utilization that the current netlist gives in it. The row of twelve macros and six channels of about
15 um takes 12 x 16.72 + 6 x 15 = 291 um of the width. Each channel takes
the 534 signal pins of the two macros that face it, on M4 along 84 um of
macro edge.

The south edge carries 698 pins in the pipelines' fixed order, about 0.43 um
apart over 300 um, on the vertical layers M3 and M5.

Power
-----

Signals route on M1 to M7. M8 and M9 carry power from a bump array on a
50 um pitch over the block, alternating VDD and VSS in a checkerboard: the
bump in column i and row j lies at (25 + 50i, 25 + 50j) um from the die's
lower left corner and is VDD where i + j is even. Each bump column and row
therefore alternates between the rails, so the grid runs a VDD and a VSS
strap side by side under every bump column on M9 and every bump row on M8,
and each bump lands on its own rail's strap. Below them run M7, M6 and M5
straps and the M1 and M2 rails. The SRAMs join through M5 straps over their
M4 pins.

Static IR drop must stay within 3% per rail at 1.25 times the virus power.
Static drop is linear in load current, so the limit at the virus power is
2.4% (15 mV of 630 mV at the slow corner, 16.8 mV at TT's 0.7 V). Each SRAM
counts at no less than 3 mW. The SRAM row is the hottest band (about
1.4 W/mm2 at the virus power, 2.1 W/mm2 over each macro), and the south third
carries the port wiring and port logic, so strap widths and pitches over both
are set from the drop map.

Compact derivative
------------------

The compact derivative is the same block at write-cache depth 6 in a
smaller outline, to recover area. Its ports, registers, clocks, modes,
corners and targets are those of release 1.x. Each configuration has its
own design description, which sets the ``MPT_CACHE_DEPTH`` define (8 in
``design.json``, 6 in ``design_compact.json``). The RTL takes the depth
only from that define and has no default, so a build that misses it stops.
You select the configuration with ``make CONFIG=haiphong_mpt_compact``, and
the derivative then builds in ``build/compact``.

Depth 6 was chosen over depth 7 by taking both through the clock tree and
global routing with their repairs, each in its own outline at 53%. Depth 6
ended at 46,863 placed cells and depth 7 at 49,410, against the estimate of
48,000 (record of the compact derivative's depth). The smaller depth costs
the update ports two things:

* A burst on an update port is at most 6 updates, the depth.
* One update every four cycles keeps to the rule only while
  R <= 4 x ``CACHE_DEPTH`` - 3, which is 21 at depth 6. R = 20 therefore
  holds with one cycle to spare, against five at depth 7 and nine at
  depth 8. The bench's rounds at the edge of the rule measure a lowest slack
  of 5 cycles at depth 6, as at every depth from 6 to 12.

The outline was fixed at the derivative's netlist freeze from the same 53%
starting utilization. The depth-6 netlist synthesizes to 5,976.9 um2 of
standard cells, which with the SRAMs' 16,853.8 um2 needs a core of
43,077 um2. The SRAM row, its order and mirroring, the channels and the pin
order stay as in release 1.x, so the row sets the core width at 300.24 um
and only the height shrinks, to 143.5 um at exactly 53%. The SRAM row stands
flush with the core top and its M4 pins must stay on the tracks, so the
height moves in steps of 2.16 um. Of the two nearest steps, 142.56 um gives
53.34% and 144.72 um gives 52.54%, and the first is taken. The die is
304.56 x 146.88 um (44,733.8 um2), 1,973.5 um2 smaller than release 1.x,
and about 2.1:1. The channels stay 16.6 um wide, and the 698 south pins keep
their pitch of about 0.43 um. The bump array counts from the die's lower
left corner as before, so the bumps of release 1.x all stand over the
smaller die at the same places, and the grid's straps keep their widths and
pitches, which the derivative's drop map was read against (integration
notes of the compact derivative).

Functional ECO of the compact derivative
----------------------------------------

Release 2.1 is the compact derivative with one functional change, made as an
ECO on its released layout. Its ports, registers, timing and outline are
those of release 2.0.

At a depth that is not a power of two the write cache's index registers
are wider than the cache: at depth 6 the head's index, the index of the
queue's second place and the queue's place counters are three bits wide
for six entries. In the RTL of release 2.0 four reads took an entry at such
an index (the head's row, the second place's row and half, and the entry
index held in the queue's third place), and the language gives x for an
index past the last entry. In release 2.1 each of those reads, and the
queue's write, selects among the real entries only, and an index past the
last entry reads zero. Zero was chosen because it is defined at every depth
and is what a two-state simulation of the old reads already returned. No
register is added, so the index can still hold a value past the last entry
after power-up, before the reset has acted.

No reachable state reads past the last entry while the value read is used,
so the change is unseen at the ports (verification plan, section
"Functional ECO of the compact derivative"). At depths 4 and 8 the index
registers are exactly as wide as the cache, and the change alters no
function.

The frozen design stays as released: ``rtl/`` and the configurations
``haiphong_mpt`` and ``haiphong_mpt_compact`` build layouts r16 and c2 as
before. The change is a patch in ``eco/compact_eco/``, the ECO's own
folder, that make applies to a copy of the RTL; the copy takes no patch from
any other folder. ``make CONFIG=haiphong_mpt_compact_eco`` builds release
2.1 in ``build/compact_eco``:

#. Layout c2 is built by the compact configuration's own rules and held to
   release 2.0's DEF and netlist checksums (``eco/compact_eco/start.md5``).
#. The patched copy is synthesized as the frozen RTL is. The netlist patch
   (``eco/compact_eco/netlist_patch.tcl``) is derived from c2's netlist and
   that synthesis by ``eco/derive_patch.py``, and must match the committed
   copy. Each read multiplexer of the head's row and the second place's row
   and half is gated with a decode of the indexes past the last entry. The
   next state of the queue's second place, whose read the synthesis of
   release 2.0 had merged with other logic, takes the cone of the patched
   synthesis. The patch adds 168 cells and 168 nets and removes 84 gates.
#. The patch is applied on c2's routed database. Every cell of c2 stays
   where it is, new cells take the place of fill and decaps near their fan-in
   and fan-out, and only the nets whose pins changed are rerouted.
#. Timing repair follows in the functional and BIST modes, each on the
   routed wires.

Speed grade: 1.2 GHz
--------------------

Release 3.x is the full-size block closed at 1.2 GHz for the switch's
faster parts. It drops into release 1.1's slot of the die: the outline, the
pins and their order, the bump array and the SRAM row are those of release
1.1, and so is the cycle timing at every port. The RTL is release 1.1's at
``CACHE_DEPTH`` 8 (release 3.0.1: release 1.2.1's, with the reset and BIST
repair), so the lookup latency stays 6 cycles and the update rule's R stays
20. It is a new layout of that RTL, not an ECO of r16.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 3.x
   * - Configuration, build folder
     - ``haiphong_mpt``, ``build/``
     - ``haiphong_mpt_fast``, ``build/fast``
   * - ``clk`` in ``func`` and ``bist``
     - 1.000 ns
     - 0.833 ns (1.2 GHz rounded down to the picosecond)
   * - ``reg_clk``, scan shift
     - 4.000 ns, 10.000 ns
     - the same, so the clocks run at 4.8:1
   * - SRAM derates
     - 10% on clock to output, early and late
     - the kit's corner ratios (timing constraints, section "SRAM derates")
   * - Thresholds
     - every flavor in synthesis and repair
     - LVT and RVT; SLVT only where a report shows LVT short
   * - Timing repair
     - ``func``, then ``bist`` on the routed layout
     - ``func``, ``bist`` and ``shift`` together at every stage
   * - SRAM power for IR drop
     - 3 mW each
     - 3.6 mW each

You select the grade with ``make CONFIG=haiphong_mpt_fast``. Its design
description (``design_fast.json``) holds both clock periods, and every reader
takes them from it: the constraints of every mode, synthesis, the views, the
insertion and skew scripts, the bench runs, the virus stimulus and the power
window. Port budgets stay in picoseconds (400 ps in, 450 ps out, 2.0 ns on
the register port) and are not scaled with the period.

The testbench runs ``reg_clk`` at the description's 4.0 ns
(``+reg_period_ns``), so the register and BIST tests run at the real ratio.
Without the option the bench keeps its register clock at 4.01 core periods
(four periods, 0.25% slow), and the runs of the released configurations are
unchanged.

The level-one forwarding path at the slow corner is budgeted as before, with
the SRAM's clock-to-output derated by 1.59:

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - SRAM clock to output (typical view, derated by 1.59)
     - 347
   * - Up to 40 um of wire from the SRAM pin
     - 30
   * - Parity XOR
     - 35
   * - Forwarding select
     - 80
   * - Result register setup
     - 30
   * - Clock uncertainty
     - 30
   * - Total
     - 552

This leaves about 280 ps of the 833 ps period for clock skew and wire
beyond the 40 um, against about 550 ps in release 1.1.

The SRAM's energy per access is fixed, so at one access a cycle an SRAM
takes 3.6 mW at 1.2 GHz, against 3 mW at 1 GHz. The virus stimulus runs at
1.2 GHz with ``reg_clk`` at 4.0 ns, and the IR drop limit stays 3% per rail
at 1.25 times the virus power.

Spare cells: release 1.2
------------------------

Release 1.1's layout r16 holds no spare cells, so a fix found after tapeout
would need every mask again. Release 1.2 is release 1.1's RTL at
``CACHE_DEPTH`` 8, unchanged, laid out again as layout r17 with a reserve
of spare cells over the whole standard-cell area, so that a later fix can
be made in the metal and via layers alone. The fix is not known when the
spares are chosen, so the reserve is generic: its mix follows the design's
own cell usage and the usual content of a metal fix, and its spread follows
the floorplan and r16's congestion map.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (r16)
     - Release 1.2 (r17)
   * - Configuration, build folder, limits
     - ``haiphong_mpt``, ``build/``
     - the same; r17 replaces r16
   * - RTL, clocks, modes, ports, pin order, outline, bumps, SRAM row
     - as released
     - unchanged
   * - Constraints
     - ``constraints/``, shared with the compact line
     - ``constraints/default``, which sources the shared files and adds
       the SRAM figures (timing constraints, section "SRAM timing of
       release 1.2")
   * - SRAM timing
     - typical view derated by 10% late and early
     - the kit's cell ratios with the 5% OCV on top: 1.59 x 1.05 late on
       clock to output and setup check, 0.67 x 0.95 early on clock to
       output, hold check typical
   * - Spare cells
     - none
     - 814 cells in 37 clusters, about 1.6% of the placed cells

Release 1.1 builds from every commit up to the one before r17 landed; the
README names the last. Layouts c2, e2 and f4 rebuild byte for byte with
r17 in the tree, since the shared constraint files and their flows are
unchanged.

Mix
~~~

The final netlist of r16 holds 50,672 placed cells. Its logic is mostly
inverters (10,943), scan flops (10,707, all ``SDFHx1`` to ``SDFHx3``),
AND-OR and OR-AND gates (``OA332`` 6,996, ``AO32`` 4,641, ``AO221`` 3,108,
``OA22`` 1,149), buffers, XOR and wide AND gates. Release 2.1's functional
fix, the one metal-sized fix that the project has made, added 168 cells:
67 two-input AND and OR gates that gate a read, 30 ``OA332`` and 23 three-
and four-input OR gates of a next-state decode, 11 NOR2, 10 inverters and
27 other AND-OR gates. A metal fix usually needs an inverted or added
condition in a decode, a held bit or a select. Each cluster therefore
holds, all RVT and in sizes that drive a few hundred microns of wire:

.. list-table::
   :header-rows: 1

   * - Cell
     - Band cluster
     - Channel cluster
     - Use in a fix
   * - ``INVx2``
     - 3
     - 3
     - an inverted condition, a repeater
   * - ``BUFx2``
     - 1
     - 1
     - a repeater on a longer new wire
   * - ``NAND2x1``, ``NOR2x1``
     - 2 and 2
     - 3 and 3
     - any small function, with inverters
   * - ``AND2x2``, ``OR2x2``
     - 1 and 2
     - 1 and 2
     - a gated read or an added condition, as in release 2.1
   * - ``AO22x1``
     - 1
     - 1
     - a two-input select, with an inverter on the select
   * - ``AOI22x1``, ``OAI22x1``, ``AO21x1``, ``OA21x2``
     - 1 each
     - 1 each
     - AND-OR and OR-AND terms of a decode
   * - ``OA332x1``
     - 1
     - 1
     - the design's most used complex gate
   * - ``XOR2x1``
     - 1
     - 1
     - a parity or compare term
   * - ``SDFHx1``
     - 2
     - none
     - a held bit
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 and 1
     - 1 and 1
     - hold the spares' inputs; free for a fix that needs a constant

The flops are the design's own register, ``SDFHx1``, a scan flop without
reset: every register of the design is one, and its resets are synchronous
logic in front of the flop. The kit's only flop with an asynchronous reset
has no scan pins, so a fix that used one would leave a register off the
chains; the reserve holds none, and a fix that needs a reset puts an
``AND2`` or ``NOR2`` of the cluster in front of a spare ``SDFHx1``. The
channel clusters hold gates only, since no register may sit in a channel.

Size
~~~~

The reserve is sized against release 2.1's fix: 168 cells in four groups,
one under each level-one memory's queue logic, about 42 cells a group. In
metal, a cell that the reserve lacks is built from two-input gates: a
three- or four-input OR from two or three, an ``OA332`` from the cluster's
own or from three gates. About 60 spare gates then carry one group. The
band clusters stand 37.5 um apart, so each memory's logic, about 75 um
wide, has two columns of three rows of clusters within reach, 120 gates
and 12 flops, twice what a group of that fix needs. 25 band clusters and
12 channel clusters hold 740 spares and 74 tie cells (90.4 um2 of cell
area): 1.1% of r16's standard-cell area and 1.6% of its placed cells, and
0.20 points of core utilization on top of the 53% starting utilization
that the outline was fixed at.

Spread
~~~~~~

Band clusters stand in three rows of the south band. The bottom row, 5 um
above the core's south edge, sits below the horizontal congestion hot spots
of r16's global routes, which lie 10 to 22 um up under each level-one
memory's queue logic (``runs/congestion-south.png``). The middle row at
30 um is staggered by half a pitch, so that it falls between the hot spots
at 100, 160 and 240 um, and closed by a cluster 8 um from each core edge:
without those two, the first layout of r17 left sites on both edges
41.7 um from a cluster. The top row at 57 um sits in the rows just below
the SRAM row, next to the SRAM pins' paths, which keep the least setup
slack under the new SRAM figures. The west column at 21 um serves the
register block by the west edge, with the middle row's cluster at 8 um
beside it. Each of the six channels holds two
clusters of gates, a quarter and three quarters of the way up. Every
standard-cell site lies within 30 um, Manhattan, of a full cluster's
centre: on r17 the farthest is 29.38 um from one, at the top of the
westmost channel. The channel clusters hold no flop, so a held bit for
logic at the top of a channel comes from the band's top row, up to 113 um
away.

Connection
~~~~~~~~~~

Every spare input is tied to its cluster's tie-high or tie-low cell, and
every spare output is left unconnected. Each spare flop's ``CLK``, ``D``,
``SI`` and ``SE`` are tied low (the clock pin too, although its use in the
kit's views is clock rather than signal), so the flop draws no clock power, stays out
of the clock tree and is in no scan chain. Spares carry the name prefix
``spare_`` and their cluster's name (``b01`` to ``b25`` in the band,
``h01`` to ``h12`` in the channels). The spare stage inserts them after
global placement, and detailed placement legalizes them with the other
cells before the clock tree and the decap fill. Spare gates and the tie
nets are dont_touch; the flops are not, since a dont_touch flop stops the
clock tree builder, and are kept by two other means: they lie on no timing
path, so no repair sees them, and every stage stops before it saves a
database in which a spare is gone, resized, or has an input off its tie
net or a load on its output.

Checks
~~~~~~

A spare is recognised by its connections, every input on a tie cell's net
and every output unloaded, never by its name or cell type, so that a spare
that a fix puts into use counts as logic. The floorplan and scan check of
CI and the own scan, BIST, reset and skew checks count the same 10,707
functional flops as r16. The spare check reads the final DEF and netlist
and counts spares by type and cluster (a cluster is the set of spares on
one pair of tie nets). It fails on an input not tied, a loaded output, a
spare flop whose clock is not tied or that sits in a chain, and on any
standard-cell site farther from a full cluster's centre than the bound of
30 um (``spare_reach`` in the configuration's flow settings).

Reset and BIST repair: releases 1.2.1, 2.0.1, 2.1.1 and 3.0.1
---------------------------------------------------------------

The command guard of section "Register block and crossings" and the lookup
output register's enable, which holds ``lkN_rsp_data`` through the edge at
which the logic reset acts, go into every release. They add four gates and
change no port, cycle or register. Each release is laid out again by its
released flow and settings, unchanged. A fix in r17's metal would keep its
base layers, but the metal-only ECO's configuration and limits belong to
that later job, so r17 is not patched.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release
     - Layout
     - Earlier layout
   * - ``haiphong_mpt``
     - 1.2.1
     - r18, with release 1.2's spare plan
     - r17
   * - ``haiphong_mpt_fast``
     - 3.0.1
     - f5, frozen against r18
     - f4
   * - ``haiphong_mpt_compact``
     - 2.0.1
     - c3
     - c2
   * - ``haiphong_mpt_compact_eco``
     - 2.1.1
     - e3, the ECO on c3
     - e2

Release 2.1.1 takes the steps of section "Functional ECO of the compact
derivative" with c3 in place of c2. The netlist patch is derived from c3's
netlist, and adds 178 cells and 178 nets and removes 95 cells, four of them
hold buffers on the old next-state cones. The ECO's size goals are set from
that patch with release 2.1's margins (210 cells added, 95 removed, 50
resized, none moved, 632 nets rerouted). c2's patch and checksums stay in
``eco/compact_eco/c2/`` for the commit that last builds c2, which the README
names. The sections above give each release's plan with the layout that it
first shipped.
