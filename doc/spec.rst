=========================
GJE engine specification
=========================

The GJE engine computes a hash groupjoin with eager pre-aggregation. An
upstream table-scan unit sends tuples of a 32-bit key and a 32-bit measure,
four per beat. For every dimension key that was built into its hash table, the
engine keeps the SUM, COUNT, MIN or MAX of the measures of the tuples with that
key, one operation per column. A drain then streams every built key with its
aggregates to the result writer. The victims of a key that was never built
(partials that the slices evict) are dropped and counted.

The chip carries eight engines, one per DDR5-4800 channel. One 256-bit beat per
cycle at 1.2 GHz is 32 bytes x 1.2 GHz = 38.4 GB/s, which is the channel's
4,800 MT/s x 8 bytes, so the engine must take a beat in every cycle. The process
is ASAP7 and the layout has two levels, two hardened partitions and a top.

In this document "table-scan unit" is the upstream block, and "scan" alone means
the test scan chains. Ports, packet formats and record formats are given in the
GJE engine interface. This specification refers to it by section.

What the engine computes
========================

A query has four parts. Column operations choose the aggregate of each column.
Build packets load dimension keys into the hash table. Tuple beats (the probe)
add their measures into the aggregates of their keys. A drain reads out every
built key with its aggregates and empties the table for the next query. A flush
can be sent before the drain so that partials still held in the slices are
counted (see Data semantics).

Example. Columns 0 to 3 are set to SUM, COUNT, MIN and MAX. Keys 7 and 9 are
built. The probe sends (key, measure) pairs (7, 5), (7, 3), (9, 10), (12, 4)
and (7, 0xFFFFFFFF), then a flush and a drain. The drain gives:

.. list-table::
   :header-rows: 1

   * - key
     - SUM
     - COUNT
     - MIN
     - MAX
   * - 9
     - 10
     - 1
     - 10
     - 10
   * - 7
     - 0x1_0000_0007
     - 3
     - 3
     - 0xFFFFFFFF

Key 12 was not built, so its victim is dropped and counted in its bank's summary.
Keys 7 and 9 both hash to bank 0, key 9 to set 32 (slot 128) and key 7 to set
224 (slot 896), so key 9 leaves first, because a bank reads out in slot order.
The SUM of key 7 shows that measures are unsigned and that sums carry into 64
bits.

Units and levels
================

.. list-table::
   :header-rows: 1

   * - level
     - placed as
     - contents
   * - gje_top
     - the block
     - input stream stage, configuration decode and phase control, crossbar
       matcher, victim pipelines along the north band, result pipelines along
       the south band, output arbiter and stream stage, drain timer, reset
       registers
   * - gje_combine
     - u_combine
     - four slices (u_slice0 to u_slice3), 16 register files
   * - gje_bank
     - u_bank0 to u_bank3
     - key lookup and build, four accumulator columns, drain reader, 33 SRAMs

Lane i of the input stream always feeds slice i. Partitions are instantiated
with no parameter override, so a bank does not know its own number. Every SRAM
sits behind a wrapper (``gje_sram_*``) and every clock gate behind
``gje_clock_gate``.

Pipeline
========

All cycle numbers below are at 833 ps, the 4800 grade (see Speed grades). SRAM figures rest on the kit's
typical-only views and are estimates (see Memories).

Slice
-----

Each slice is a direct-mapped cache of 64 partials. A partial holds a key and
one 48-bit aggregate per column (32 + 4 x 48 = 224 bits) and lives in four
64x64 register files. The slice keeps the valid bit and the 2-bit bank of each
entry's stored key in flip-flops, so validity never depends on SRAM contents.

.. list-table:: Slice stages
   :header-rows: 1

   * - stage
     - work
   * - tuple FIFO
     - The tuple waits in a FIFO of LANE_CREDITS (8) places.
   * - S0
     - The tuple is registered and its key hashed. Its set index goes to the
       four read ports at once if the tuple cannot make a victim. Otherwise it
       waits until the slice's victim store has a free place and the queue of
       its potential victim bank has room (see below).
   * - S1
     - SRAM data arrives (240 ps, estimate). The stored key is compared. The
       merge units compute both outcomes in parallel, the tuple merged into the
       stored partial and a fresh partial from the tuple alone, and the hit
       selects one into the merge register. A displaced partial goes to its
       victim queue.
   * - S2
     - The merge register is written back.

A tuple whose index matches a partial in S2, or in the cycle after its write,
takes that value by forwarding, so a run of one key merges one tuple per cycle.
Two forward sources are needed because a read that meets a write to the same
row on one edge returns the old contents. The loop from the merge register
through the forward mux and a 48-bit add or compare back to the merge register
is the first timing risk.

A miss on a valid entry displaces the stored partial as a victim, and the tuple
takes the entry with its fresh partial. A miss on an invalid entry makes no
victim. A hit that would bring a SUM or COUNT partial near overflow also makes a
victim (see Data semantics). Each slice has one victim queue per bank, so a
victim for an idle bank never waits behind one for a busy bank while its
slice's store has a free place. The store is shared, so it limits the slice as
a whole: a slice whose store holds victims for busy banks stalls a tuple for an
idle bank until one of them leaves.

The four queues of a slice keep their victims in one store of
VICTIM_STORE_PLACES (11) places of 224 bits. Each queue keeps the order of up
to VICTIM_QUEUE_DEPTH (5) places as a ring of place numbers with a head and a
tail pointer, and its level as a five-bit thermometer, so that the request and
level bits come from flops. A place goes through these steps:

1. An operation that may evict (a tuple that reserves, see below, or a flush
   step on a valid entry) takes the lowest free place as it issues from S0.
2. S1 loads the stored partial into that place whether or not it evicts. With a
   victim the place joins the tail of its bank's queue. Without one it is free
   again in the next cycle.
3. The slice's registered grant pops the oldest place of the queue into the
   boundary victim register, and the place is free again in the next cycle.

The places are shared, so a burst of victims for one bank can take more than
its even share, up to the five that its queue can order.

The potential victim bank of a tuple is known before the SRAM read, from the
entry's bank flops, with the tuple in S1 forwarded for the same index. This lets
the stall happen in S0, inside the slice, instead of at the input stage. A tuple
in S0 reserves a place for that bank as it issues, and only if it can make a
victim:

* A tuple whose entry is invalid makes no victim and reserves nothing.
* A tuple with the same key as the last tuple issued is sure to hit, because
  that tuple left its key in the entry whether it hit, missed or evicted near
  overflow. It reserves nothing unless the slice's near-overflow watch is set.
* Every other tuple on a valid entry reserves.

The near-overflow watch is a flag per slice. It is set when a partial leaving
S1 has bits [47:32] of a column at 0xFFFC or above, and cleared with the
entries at the end of a drain. A merge adds less than 2^32, so those bits grow
by at most one per tuple, and a partial at 0xFFFC reaches 0xFFFF at the third
hit after it at the earliest. The watch is registered and can lag the partial that a
repeated key meets by two merges, so it is always set before a repeated key can
evict. An RTL assertion checks that every victim has a reserved place.

An operation that may evict waits in S0 while the store has no free place, or
while its bank's queue holds five victims, or four with S1 holding a
reservation for that bank. The two queue conditions lapse when that queue pops
in this cycle (its grant register is set), because the pop makes room for the
push from S1. The store condition does not, because a popped place is free only
in the next cycle. S1 therefore never holds a reservation on a full queue, and
the places taken are always those in S1 and in the queues, which RTL assertions
check. A run of one key merges one tuple per cycle whatever its bank's queue
holds, and only the first tuple of the run may wait. For example, a run of key
7 behind a miss that sent a victim to bank 0 waits at most at its first tuple,
even while bank 0's queue of that slice is full.

The FIFO absorbs the credit round trip. The input stage holds LANE_CREDITS
credits per lane and spends one for each present lane of a beat it accepts. The
slice returns a credit (``lane_credit``) when a tuple leaves the FIFO for S0, so
S0 holds a tuple beyond the credits. The round trip crosses registered ports in
both directions, so a lane could not run at one tuple per cycle if the input
stage had to reserve victim places itself. Note that the FIFO only delays the
cost of a stall. A lane that receives a tuple in every cycle can never catch up,
so every cycle that S0 waits is a cycle that the stream loses once the FIFO is
full.

Crossbar
--------

Each slice posts one request bit per bank, high while that queue holds a victim,
and three more bits per bank (``vic_waiting``), high with at least two, three
and four victims, all from the queue's level flops. Every cycle the top's
matcher pairs slices with banks in two round-robin passes: each bank offers its
grant to one eligible slice, each slice accepts one offer, and a second pass
does the same among the banks and slices that the first left unmatched. The
accepted grants are registered. A slice registers its grant at the pin in cycle
t, pops that queue in cycle t + 1 and drives the victim from a boundary register
in cycle t + 2. That is the cycle in which the victim leaves its slice. The
grant is registered before it selects a queue head because the 224-bit select
does not fit in the 250 ps that a partition input has inside the partition (see
Clocking).

The top registers the level bits again before the match, so a match in cycle m
sees the level of cycle m - 1, which still counts the victims of the grants in
the match's own grant register and the two before it. A pair is therefore
eligible only while that level exceeds its grants in flight (0 to 3). A pair
with three grants in flight stays eligible at a level of four, so a slice that
sends every victim to one bank can be granted in every cycle, and a bank can
take one victim in every cycle.

The top remembers which bank it granted and steers the victim into that bank's
crossbar register. Two register stages then carry each bank's 224-bit victim bus
along the north band, the same number for every bank.

Bank
----

A bank is a four-way hash table of 256 sets (1,024 slots). The keys of a set
share one row of the 256x128 key SRAM. Each column keeps 64-bit accumulators in
eight 128x64 register files, one per way and half of the sets. The bank keeps
1,024 valid flops.

Victims arrive one per cycle at most and are never stalled.

.. list-table:: Victim latency, counted from the cycle the victim leaves its slice
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - slice boundary register
   * - 1
     - crossbar register
   * - 2, 3
     - two north-band stages
   * - 4
     - bank input register
   * - 5
     - B0, key SRAM read of the set
   * - 6
     - B1, way compare, hit way registered, read enabled in one register file
       of eight per column
   * - 7
     - B2, 48-bit partials merge into the 64-bit accumulators
   * - 8
     - B3, write

B2 forwards from B3 and from the cycle after it, as in the slice, so victims of
one key merge one per cycle. A victim whose key is absent is dropped and
counted. The bank's merge (SRAM read, forward mux, 64-bit add or compare) is the
second timing risk.

Build
-----

Build keys reach the banks on the victim bus, marked as builds, under
BUILD_CREDITS (4) credits per bank. The key SRAM has one port and no write
mask, so a build reads the set, compares the key with the four stored keys,
takes the lowest-numbered free way from the valid flops and writes the whole row
back. A build takes two cycles and a bank stores at most one key every two
cycles. A key for a set whose write is still pending waits for that write. A
build also writes zero into the new slot of every column.

Every build key ends as stored, duplicate (already present, nothing changes) or
rejected (set full), and the bank counts each outcome. It reports the outcome no
earlier than its key SRAM write.

The load at which rejections start follows from the set size. A set rejects its
fifth key. With a uniform hash, the number of keys per set is close to Poisson
with mean n / 256 for n keys in a bank, and the expected share of keys
rejected is E[max(X - 4, 0)] / (n / 256).

.. list-table:: Expected share of build keys rejected, uniform hash
   :header-rows: 1

   * - keys per bank
     - 256
     - 512
     - 768
     - 1,024
   * - rejected
     - 0.4%
     - 3.8%
     - 10.7%
     - 19.5%

Rejections therefore start to matter above about 256 keys per bank (1,024 per
engine). Any bank rejects at the fifth key of one set, whatever the load.

Timed drain
-----------

A victim is written eight cycles after it leaves its slice, and nothing on that
path stalls. The drain timer therefore waits DRAIN_WAIT (14) cycles after the
last cycle in which any victim left a slice, which leaves six cycles of margin,
and no counter of victims in flight exists.

Output
------

Each bank's drain reader walks its 1,024 slots in order and emits every built
key with its aggregates (32 + 4 x 64 = 288 bits at four columns), then one bank
summary. It issues a slot read only while it holds a result credit. Two register
stages carry each bank's result bus along the south band into a result buffer of
RESULT_CREDITS (4) places per bank at the top. A round-robin arbiter takes
records from the four buffers and from the reply queue, and an output register
drives ``m_axis_*``. ``m_axis_tdata`` is RESULT_PORT_WIDTH (288) bits at
every column count, and columns at or above COLUMNS read zero. Below four
columns those bits are tied low, not registered. The order of results between
banks is free, and within a bank it is slot order.

Memories
========

.. list-table::
   :header-rows: 1

   * - use
     - master
     - size (um)
     - per instance
     - total at 4 columns
     - ports
     - power for IR
   * - slice partials (224 of 256 bits)
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 4 per slice
     - 16
     - 1 read, 1 write
     - 1.0 mW
   * - bank keys (256 sets x 4 ways x 32 bits)
     - fakeram_256x128
     - 16.72 x 84.0
     - 1 per bank
     - 4
     - 1 read/write
     - 3.5 mW
   * - bank accumulators (4 ways x 2 set halves of 128 x 64 bits)
     - fakeregfile_128x64
     - 8.36 x 33.6
     - 8 per column per bank
     - 128
     - 1 read, 1 write
     - 1.5 mW

The engine holds 16 + 4 x (1 + 8 x 4) = 148 SRAMs at four columns. Sizes are
from the kit's LEF views. The power figures are the specification's values for
the IR-drop analysis, not measurements.

The kit's Liberty for these masters is typical only, with 218 ps access and
50 ps setup and hold. Sign-off derates a typical-only view by 10%, so we plan
with 240 ps access. Every figure that rests on these views (SRAM access, the S1
and B1 paths, the clock offsets of SRAMs and all slack on SRAM paths) is an
estimate.

The kit ships no usable behavioural model of the register files, so the project
writes its own with the kit's module and pin names. A read of a row that is
written on the same edge returns the old contents. A read with the read enable
low leaves the output unchanged. Write masks are tied to all ones. The
fakeram_256x128 model stores the written word (it replaces, never ORs) and
returns the old contents on a write cycle. Valid bits are never kept in SRAM,
because reset must clear them.

Data semantics
==============

Keys and measures are 32-bit unsigned. Every key value is legal, 0 and
0xFFFFFFFF included. Column operation codes are three bits. Codes 0 to 3 are
SUM, COUNT, MIN and MAX. In the base revision code bit 2 is ignored, so codes 4
to 7 act as 0 to 3.

Zero is the neutral value of every operation in the slices, in the banks and in
the starting value that a build writes. To make that true for MIN, MIN is kept
everywhere as the MAX of the complemented measures.

.. list-table:: Operand and merge per operation
   :header-rows: 1

   * - code
     - operand (zero-extended to 48 bits)
     - merge
     - readout at drain
   * - SUM
     - measure
     - add
     - accumulator
   * - COUNT
     - 1
     - add
     - accumulator
   * - MIN
     - ~measure (32-bit complement)
     - unsigned maximum
     - {32'b0, ~accumulator[31:0]}
   * - MAX
     - measure
     - unsigned maximum
     - accumulator

A slice's fresh partial is merge(0, operand), which is the operand itself. A hit
gives merge(stored, operand). A bank merges a zero-extended 48-bit partial into
its 64-bit accumulator, and SUM and COUNT wrap modulo 2^64. A built key that no
tuple reached reads SUM 0, COUNT 0, MIN 0xFFFFFFFF and MAX 0. The slice selects
its operand as an AND-OR of three per-column selects decoded from the registered
code (measure, complemented measure, one).

Near overflow. After computing merge(stored, operand) on a hit, if any SUM or
COUNT column's result has bits [47:32] all ones, the hit is treated as an
eviction. The stored, unmerged partial becomes a victim and the entry takes the
tuple's fresh partial. A stored partial therefore never has bits [47:32] all
ones, and no 48-bit partial overflows.

Hash and index bits. The hash is h = key XOR rotl(key, 13) XOR rotl(key, 23),
which is a bijection on 32 bits. The slice index is h[5:0], the victim's bank is
h[7:6] and the bank's set is h[15:8].

Slots. A slot's number in its bank is set x 4 + way. A build takes the
lowest-numbered free way, and the drain reads slots 0 to 1,023 in order.

Partials not flushed. A drain discards partials that are still held in slices.
Only partials that were evicted or flushed before the drain count. To count
every tuple, send a flush before the drain.

Drops. A victim whose key is not built in its bank is dropped and counted in
that bank's summary. Nulls are values in the base revision, so a null flag
changes nothing there.

Query phases and ordering
=========================

A query runs in a fixed order, and the input stage enforces it, so every order of
packets has exactly one outcome. Packet and reply formats are in the GJE engine
interface, sections Packets and Records.

Setup. The engine is in setup after reset and after every drain, with an empty
table and empty slices. Column-operation packets are accepted while no build
key has been accepted since the last drain or reset, and get an out-of-phase
reply otherwise, with no change. A build beat sends its keys one per cycle, in
lane order, to their banks. Its reply is queued once every key of the beat has
an outcome, and the input stage takes no further beat until then.

Probe. The first tuple beat ends setup. The input stage holds it until every
bank has reported the outcome of every build key sent to it, and then the phase
is probe. A column-operation or build packet in probe gets an out-of-phase reply
and changes nothing.

Flush. A flush is accepted in any phase and is a barrier. No later beat is
accepted until every slice has emptied its FIFO and pipeline and visited all 64
entries. The walk puts every valid partial into its victim queues and leaves
every entry invalid. The flush reply then follows, and the phase does not
change. Victims may still wait in the queues when the next beat is taken. They
count, because the drain waits for them.

Drain. A drain is accepted in any phase and is a barrier. The input stage stops
taking beats and waits until every bank has the outcome of every build key,
until every slice is idle with empty queues, and then DRAIN_WAIT cycles after the
last victim left a slice. The banks then read out their results and summaries.
When every bank's summary has left ``m_axis``, the drain reply follows, the
slices and banks are cleared (valid flops, counters, slice entries) and the
phase is setup again. No beat is taken between the drain beat and the end of the
clear.

Unknown packet types get an error reply in any phase and have no effect.

The barriers make the results independent of ``m_axis_tready`` and of the timing
of the input. A drain waits for builds as well as victims, because a build key
written after the readout had passed its slot, or after the clear, would be
missed by this query and found valid in the next one.

Example of phases. After reset, this sequence of packets gives the records
below in order.

.. list-table::
   :header-rows: 1

   * - packet
     - phase
     - outcome
   * - column operations
     - setup
     - reply ok
   * - build, keys 7 and 23
     - setup
     - reply ok, two stored (both bank 0, set 224, ways 0 and 1)
   * - column operations
     - setup
     - reply out of phase, because a key is built
   * - tuples for keys 7 and 23
     - setup, then probe
     - no reply, held until both keys are stored
   * - build, key 9
     - probe
     - reply out of phase
   * - flush
     - probe
     - reply ok
   * - drain
     - probe, then setup
     - bank 0's results for slots 896 and 897, four bank summaries, and the
       drain reply last

Reset
=====

``rst_n`` is active low and synchronous to ``clk``. The top registers it once
and drives every partition's ``rst_n`` from that register, and each partition
registers it again before its own buffered tree. Flip-flops have no
asynchronous reset, because ASAP7's scan flops have none.

Reset clears the phase (to setup), the column codes (to 0, SUM), the credits (to
full), every valid flop (64 in each slice, 1,024 in each bank), the victim
queues and tuple FIFOs, the counters, the pipeline valids and the output valid.
SRAM contents are not cleared, because validity lives in flops.

The minimum reset is 16 cycles of ``rst_n`` low. The reset needs far fewer. At
the first edge with ``rst_n`` low the top's register takes it. At the second the
top's flip-flops are cleared and each partition's register takes it. At the third
every partition flip-flop, the valid bits included, is cleared in one edge. By
the fourth, any credit or request pulse launched before reset has landed in a
register that is itself held in reset. Sixteen cycles is four times that, so the
reset tree can gain a pipeline stage at layout without a change here.

``s_axis_tready`` and ``m_axis_tvalid`` are low in every cycle after an edge
at which ``rst_n`` was sampled low, until the reset ends. ``s_axis_tready``
stays low for at least four cycles after the top's reset register releases,
which covers the partitions' later release and their port registers. A beat
taken at the edge at which reset is first sampled is discarded with everything
else. The first
beat taken after reset sees setup, all column codes SUM, an empty table and full
credits. A tuple beat as the first beat ends setup at once, and its victims are
all dropped, since no key is built. A reset in mid-traffic discards everything
in flight, including a record offered on ``m_axis`` and not yet taken.

Clocking and modes
==================

.. list-table::
   :header-rows: 1

   * - mode
     - clock ``clk``
     - ``scan_en``
     - purpose
   * - func
     - 833 ps (1.2 GHz)
     - 0, held by case analysis
     - function and at-speed capture
   * - shift
     - 10 ns (100 MHz)
     - 1 while shifting, timed as an input
     - scan shift

There is one clock and no asynchronous clock. Uncertainty is 25 ps for setup and
8 ps for hold. Timing is signed off at SS (0.63 V, 100 C) with maximum RC, and
at FF with minimum RC for hold, with 5% derates on cells and nets and 10% on the
typical-only SRAM views. SLVT cells are at most 25% of the cells of each level,
because eight engines share the chip's leakage.

Port budgets. The engine's ports are timed against the neighbouring blocks with
330 ps of input delay and 420 ps of output delay. Both are counted from the mean
clock arrival at the engine's port registers, as the sign-off measures them, and
not from the ``clk`` pin. Inside the engine, an input then has
833 - 330 - 25 = 478 ps to reach its first register, and an output has
833 - 420 - 25 = 388 ps from its register's clock to the pin.

Counted from the ``clk`` pin, the engine's insertion delay would come out of
these budgets. A tree over a block of this size is expected to take a few
hundred picoseconds, which would leave an output with less than the 150 ps that
a port register and port buffer take at SS. Counting from the mean arrival
removes the engine's insertion delay from the budget, so the chip's clock tree
must supply it. The chip must deliver ``clk`` to the engine's pin early by the
engine's insertion delay to its port registers (given by the engine's timing
view), so that those registers, the table-scan unit's and the result writer's
see the same edge. Port registers are held close to their mean arrival by the
sign-off's clock check.

Partition ports get 70% of the period outside for inputs (0.58 ns, at least
20 ps) and 60% for outputs (0.50 ns). An output gets more inside because a port
register and port buffer take about 150 ps at SS. An input register needs room
too: inside 833 - 583 = 250 ps go the 25 ps of uncertainty, about 25 ps of 5%
derate on a tree of 250 to 330 ps, 40 to 75 ps of scan-flop setup at SS, and the
port buffer and wire. At first the plan gave inputs 80% outside (167 ps inside),
and both partitions then missed setup at their input registers by about 20 ps
after routing. The minimum outside is 20 ps rather than 0 because every
partition input but ``scan_en`` is driven by a flip-flop or lock-up latch of
the top, whose clock-to-output at FF is larger. With 0 the hold delay at FF took
another 20 ps from the same window. The top sees the partitions through their
timing views, and the flat timing across the levels checks both ends of every
path. Every partition port but ``clk`` and ``scan_en`` is driven by a
flip-flop or feeds one with at most a gate or two between, and every handshake
that crosses a level is grant-based or credit-based. No ready signal crosses a
level combinationally.

Scan enable. Function mode holds ``scan_en`` at 0 by case analysis at every
level. Shift mode leaves it free, so it is timed as an input at the shift
period, setup at SS and hold at FF, into every scan flop's SE pin and every
clock gate's test enable. At the top its budget is the shift budget of every
port, 2.0 ns at most and 0 at least outside. A partition gives it the usual
input share of the period with a minimum of 0 ps outside, because the top
drives it from a buffer tree and not from a register. The partitions' timing
views and the top's hand-off Liberty are written with ``scan_en`` free, so that
they carry its arcs. The first capture edge must follow the last shift edge by
at least one shift period (10 ns), which is the time in which ``scan_en`` is
timed to fall.

Speed grades
============

The engine comes in two speed grades of the same RTL on the same outline, so that
either drops into the chip's engine slot. One 256-bit beat per cycle is the full
rate of the channel that the engine serves, so the clock follows the channel:

.. list-table::
   :header-rows: 1

   * - grade
     - channel rate
     - beats per second
     - ``clk`` in func
     - shift
   * - 4800 (release 1.0)
     - 4800 MT/s x 8 bytes = 38.4 GB/s
     - 38.4 GB/s / 32 bytes = 1.2 G
     - 833 ps (1.2 GHz)
     - 10 ns
   * - 5600
     - 5600 MT/s x 8 bytes = 44.8 GB/s
     - 44.8 GB/s / 32 bytes = 1.4 G
     - 714 ps (1.4 GHz; 1 / 1.4 GHz = 714.3 ps)
     - 10 ns

Everything else in the section Clocking and modes holds at both grades: 25 ps
of setup and 8 ps of hold uncertainty, 5% derates and 10% on the typical-only
SRAM views, setup at SS and hold at SS, TT and FF, scan shift at 100 MHz.

Port budgets. The engine's ports keep 330 ps of input delay and 420 ps of
output delay at both grades. They stand for the neighbours' clock-to-output and
the wires between them and the engine, which a faster clock does not shorten, so
the outside keeps its time and the engine's share shrinks. Inside the engine an
input has 714 - 330 - 25 = 359 ps to reach its first register at the 5600 grade
(478 ps at 4800), and an output 714 - 420 - 25 = 269 ps from its register's
clock to the pin (388 ps at 4800).

Partition ports. The time inside a partition's input path (port buffer and
wire, a scan flop's setup at SS, the uncertainty and about 25 ps of derate on the
tree) does not shrink with the clock either. At 4800, 70% of the period outside
leaves 250 ps inside. The 5600 grade keeps those 250 ps: 65% of 714 ps (464 ps)
outside, at least 20 ps. At 70% the bank's victim inputs kept no setup at SS after
routing, and no room for the hold delay that the same inputs need at SS, where
the registers that they feed are clocked up to 60 ps after the mean. Outputs keep
60% outside (428 ps), which leaves 286 ps for a port register and port buffer
that take about 150 ps. The top's band paths into the partitions get the 464 ps,
and flat timing across the levels checks both ends.

SRAM power. An SRAM's power for the IR analysis is mostly switching power, so it
scales with the clock: 3.5 x 1.4 / 1.2 = 4.08 mW per fakeram_256x128,
1.5 x 1.4 / 1.2 = 1.75 mW per fakeregfile_128x64 and 1.0 x 1.4 / 1.2 = 1.17 mW
per fakeregfile_64x64, that is 18.7 mW in u_combine and 4.08 + 32 x 1.75 =
60.1 mW in each bank. The IR shares stay 1.5% for the top and 1.0% for each
partition. Scaling alone takes the combining partition's drop of 0.82% at 4800 to
about 0.82 x 1.4 / 1.2 = 0.96%. On the grade's first routed layouts with the 4800
grid, the bank dropped 1.24% of VDD at its root clock buffer and the combining
partition 1.03% of VDD and 1.37% of VSS at an SRAM clock buffer, where the clock's
power, which also grows with the clock, adds to the SRAMs'. At the 5600 grade both
partitions therefore have their M5 and M6 straps every 2.7 um instead of 5.4 um,
which halves the runs along the rails and straps to each cell (section Power
plan); the top's grid and the partitions' supply pins under the top's M7 straps
are those of the 4800 grade.

SLVT. SLVT cells stay at most 25% of the cells of each level, in each revision,
and the share is checked on both revisions' final layouts at both grades. Up to
release 1.1 the null-skipping ECO resized cells of the combining partition, and
the base had to leave it room. From release 1.2 the ECO changes metal only, so
the two revisions hold the same cells and the same SLVT share.

Outline. The 5600 grade keeps the 4800 grade's strip of 892 x 178.47 um, its pins
and its bump lattice, so the top's die-area and aspect goals are those of release
1.0. Each partition starts at the specification's 62% utilization with the 5600
grade's cells. A partition may grow into its channel inside the strip (channels
of at most 12 um, origins on the 20 um strap grid) if the grade's cells need more
room, and the grade's partition limits carry no die-area goal for that reason.

Throughput. The RTL and its cycles are the same at both grades, so every bench
figure in tuples per cycle is the same (section Throughput). At 4.0 tuples per
cycle, on the workload and in the miss-spread order, the 5600 grade takes 5.6 G
tuples per second against 4.8 G.

The null-skipping ECO is laid at each grade on that grade's routed combining
partition, with its frozen table taken from that grade's base. In release 1.1 the
5600 base kept at least 20 ps of setup at SS on the paths that the ECO lengthens
(those from the column code flops and the S1 operand flops through each slice's
operand selects into its merge). From release 1.2 the base of both grades keeps
the measured cost of the patch plus 20 ps on those paths instead (section Spare
cells and the metal-only revision).

The grade is chosen with ``make GRADE=5600``. The 4800 grade is the default and
keeps release 1.0's targets. Each grade builds in its own folder and has its own
sign-off configurations (``gje_bank_5600`` and so on), whose limits the 5600
grade's locked limits give. The layout flow takes a few settings by grade, each
for a cause that the 5600 grade's first layout showed (run record "DDR5-5600
grade"). Through release 1.1 the 4800 grade kept release 1.0's values, so that
its layouts stayed the same byte for byte. Release 1.2 changes every layout of
both grades with its spares, and two of those settings now hold at both grades:
the null-skipping feed flops placed at the select cells, and the select decode
cells held through every repair. Release 1.2's files are the reference from then
on (section Spare cells and the metal-only revision, Freeze).

Throughput
==========

The engine takes four tuples per cycle, one full beat, at any column count, on
the sustained workload and while misses spread evenly over the banks, that is,
while the four victims of every beat go to four different banks. It never
falls below one tuple per cycle, even with every victim aimed at one bank. The
bench figures and the sustained workload are defined in the GJE engine
interface, section Throughput figures.

.. list-table::
   :header-rows: 1

   * - figure
     - specified
     - measured
   * - tuples_per_cycle (sustained workload)
     - 4.0
     - 4.000
   * - tuples_per_cycle_one_bank
     - at least 1.0
     - 1.037
   * - tuples_per_cycle_miss_spread (every tuple a miss, the four victims of
       a beat to four banks, rotating)
     - 4.0
     - 4.000
   * - tuples_per_cycle_all_miss (victims uniform over the banks)
     - at least 3.0
     - 3.413

The measured column comes from the twelve bench runs in Verilator that
``scripts/column_figures 4`` makes on the RTL with eleven store places, the same
runs as ``make verilate-all``. The same RTL gives the same four figures at two
and three columns (``scripts/column_figures 2`` and ``3``).

With every tuple a miss, every tuple makes a victim, so the rate is the number
of victims that the crossbar moves per cycle. Each bank takes at most one, so
four is the ceiling.

Turnover. A place is held for five cycles at best. An operation issued from S0
in cycle i takes its place, and S1 pushes the victim at the end of cycle i + 1.
The level shows it in cycle i + 2 and the top's register in cycle i + 3, where
the match runs. The grant register follows in i + 4 and the slice's grant
register in i + 5, when the queue pops. The place is free again in cycle i + 6.

Queue depth. Take a slice that sends a victim to one bank in every cycle. When
the victim of cycle i pops in cycle i + 5, the queue holds it and the victims
of cycles i + 1 to i + 3, and S1 holds the reservation of cycle i + 4. S0 may
issue because the queue pops, so five places per queue let one slice feed one
bank in every cycle. With four, S0 would wait in one cycle of five, and a lane
that receives a tuple in every cycle never wins such a cycle back.

Matcher levels. A match sees the level of the cycle before, which does not yet
show the pops of its last three grants. To grant the same pair in every cycle
it must see a level of four with three grants in flight, so each slice shows
three level bits beside its request bit. A bit for five victims would change
no match, because at most three grants are in flight.

Store size. At one victim per cycle without any wait for a grant, a slice holds
five places (one in S1, four in queues), and the operation that issues needs a
sixth that is free. The store's eleven places therefore leave five more for
victims that wait for a grant, in whichever queues they are. Eleven places are
what the combining partition's outline holds at 62% utilization (section
Floorplan). In the all-miss probe the victims' banks are random, so several
slices often want one bank in the same cycle while another bank has no victim
waiting. Victims then wait and hold their places longer, and S0 waits when its
store has no free place or its queue is full, so the all_miss figure stays below
4.0. A twelfth place raises it from 3.413 to 3.439.

Misses that are even only over several beats need more places. In bank rounds,
every lane's victim goes to bank (t div 4) mod 4 in beat t, so a bank takes 16
victims in four cycles and one per cycle after. The places held then come to 11
per slice on average, and with the one that the issuing operation needs, 4.0
takes twelve. Measured for the GJE engine design review (row P-1), bank rounds give 3.575
with eleven places and 4.000 with twelve, and staggered rounds of six beats
(lane i on bank ((t + i) div 6) mod 4) give 2.823 and 3.266. Neither is a
figure of this specification, whose even spread is per beat.

The all_miss figure of at least 3.0 holds for keys drawn at random, as the
probe draws them. Over 40 streams from empty slices the review measured 3.342
to 3.469, and over 15 from full slices 3.311 to 3.386. Distinct keys chosen so
that all four lanes aim at one bank for eight or sixteen beats in a row give
2.290 and 1.397 with eleven or twelve places alike; only the one-bank floor
bounds such streams.

The miss-spread probe sends each slice's victims to the four banks in turn, so
each queue takes one victim in four cycles and every bank one victim per beat
from a different slice. The matcher serves that order with no conflict. The
GJE engine test plan, section Victim orders outside the miss-spread figure,
gives the other even orders that were measured, from one bank per slice to a
random permutation in every beat.

The sustained workload makes a victim for about one tuple in six, about 0.7
victims per cycle at full rate, well under the four that the crossbar moves, so
it must run at 4.0. A run of one key merges one tuple per cycle whatever its
bank's queue holds, and only a tuple that can make a victim waits for a
place. With every victim for one bank, that bank takes one per cycle from the
slices in turn, which gives the floor of one tuple per cycle.

Sizing
======

The sizing parameter is ``COLUMNS``, the number of columns per group, in the
package. It is planned at 4 and accepted from 2 to 4, and it is set once after
the first synthesis. Each column less removes eight accumulator register files
from each bank.

.. list-table:: Cells per level
   :header-rows: 1

   * - level
     - estimate, synthesized
     - planned size (limit)
     - measured, synthesized
     - measured, placed and routed
   * - gje_top
     - 25,000
     - 50,000
     - 26,968
     - 48,812
   * - gje_combine
     - 50,000
     - 100,000
     - 44,077
     - 62,171
   * - gje_bank (each of four)
     - 18,000
     - 36,000
     - 13,746
     - 18,948
   * - engine
     - 147,000
     - 294,000
     - 125,029
     - 186,775

The measured columns come from the synthesis and the routed layouts that the
sign-off runs of release 1.0 judged (run 2026-12-23-release-1.0, base revision,
5:1 strip with the top's second strap pair). ``scripts/check_slvt`` counts the
routed cells without taps, fillers and decaps. The top's count includes the port
buffers of 2026-12-22-input-budget and the hold buffers that its ECO stage
inserts (2026-12-23-top-hold-at-eco). The planned sizes are the limits that
sign-off holds synthesis to (synthesized cells at most 1.5 times the planned size).
From release 1.2 every level also holds spare cells (section Spare cells and the
metal-only revision). The project's own counts list them apart, so that the
figures here stay comparable across releases, while the sign-off command's cell
figures count every instance, spares included.

The table has not been measured again since, except that synthesis of the RTL
with eleven store places gives gje_combine 44,660 cells, 17,333 of them
registers, in 10,977.0 um2 at the 4800 grade. Each slice's store of eleven
224-bit places holds 2,464 of those registers, 9,856 in the partition.

Four columns are kept. Synthesis gives about 125,000 cells and the layouts
about 187,000 placed cells, against the requirements' estimate of 270,000 and
the plan's 220,000. The difference is storage that the plan counted higher than
the RTL needs: a bank has 3,271 flops and 10,500 other cells rather than 18,000
in all, and the combining partition's victim stores, tuple FIFOs and pipelines
come to 17,333 flops. The specification's planned size is therefore about
187,000 placed cells at four columns, and the design is neither padded nor cut
to reach the earlier figure.

Floorplan
=========

The outline is a 5:1 strip with the table-scan unit on the north long edge and
the result writer on the south. Data flows north to south. A north band of top
logic takes the input stream and holds the crossbar matcher and muxes at its
centre, above u_combine, with the victim pipelines running west and east along
it. The partitions form one row, u_bank0, u_bank1, u_combine, u_bank2, u_bank3
from west to east, all at R0, with channels of at most 12 um. Each bank takes
victims on its north edge and gives results on its south edge. A south band
carries the result buses to the output arbiter at the centre.

Partition areas. Utilization counts standard cells, taps and macros over the
core, as the sign-off command's figure does, at the start of placement after
scan insertion. It is 62% in each partition. The spare cells go in after that
point, so they do not enter the 62%, and the final utilization with them is
reported beside it. With 0.09 um2 for a logic cell and
0.36 um2 for a scan flop, the estimates give about 7,200 um2 of cells in
u_combine and 2,700 um2 in a bank. Macros add 16 x 234.1 = 3,745 um2 and
1,404.5 + 32 x 280.9 = 10,393 um2.

.. list-table::
   :header-rows: 1

   * - partition
     - cells + macros
     - at 62%
     - first outline
   * - u_combine
     - 7,200 + 3,745 = 10,945 um2
     - 17,650 um2
     - 153 x 116 um
   * - u_bank0 to u_bank3
     - 2,700 + 10,393 = 13,093 um2
     - 21,120 um2
     - 183 x 116 um

Bands. The top routes horizontally only in the bands, because over the
partitions it has M7 alone, which runs north to south. A band's height is set
by its widest cut, the largest number of horizontal wires that cross one
vertical line through it, against the tracks that M2, M4 and M6 offer after
the global router's adjustments (0.4 on M2, 0.2 above): 27.8 x 0.6 + 20.8 x 0.8
+ 15.6 x 0.8 = 45.8 tracks per micron. The first layout, with bands of 40 um
(north) and 30 um (south) chosen from the estimates below, gave the counts.

.. list-table:: Band cuts on the routed top with 40 and 30 um bands
   :header-rows: 1

   * - band
     - widest cut
     - where
     - height at 45.8 tracks/um
     - band
     - share of the tracks
   * - north
     - 1,210 wires
     - above the centre of u_combine (x = 440 um), where the input stage fans
       out to the lanes and the four victim buses leave the matcher
     - 26.4 um
     - 115 rows, 31.05 um
     - 85%
   * - south
     - 1,058 wires
     - at the west edge of u_combine (x = 360 um), where two banks' result
       buses meet the result buffers
     - 23.1 um
     - 98 rows, 26.46 um
     - 87%

The first estimate was the north band's centre cut of 4 x 224 = 896 victim
wires plus requests, grants and control, and the south band's 2 x 288 = 576
result wires. The routed counts are higher, because the stream registers, the
result buffers and the band stages add local wires across the same cuts. On the
strip of 31.05 and 26.46 um bands the widest cuts take 69% to 78% of the M4 and
M6 tracks and about 42% of M2, the global route ends with no overflow, and the
router leaves no violation (run 2026-12-23-strip).

Strip. With the partitions on the 20 um lattice below, the width is
892 um, and the height is 26.46 + 120.96 + 31.05 = 178.47 um, so the strip is
892 x 178.47 um, 5.0:1, and 159,195 um2 against the 170,274 um2 of the
outline goal.

Lattice. Every partition's origin lies at an x that is a multiple of 20 um in
the engine's coordinates, so that the top's M7 straps land on the same local
positions in every partition (see Power plan). Widths are therefore 20n - c,
with c the channel east of the partition. All partitions share one height. On
the lattice the first outlines become 188 um for a bank (200 - 12) and 152 um
for u_combine (160 - 8), with origins at 0, 200, 400, 560 and 760 um above the
south band and a strip of about 948 x 186 um. At 116 um, u_combine is then at
10,945 / (152 x 116) = 62.1%. A bank's outline is larger than its 62% area, and
the difference, about 1.1 um around the core, goes into the margin between
outline and core, so that the core starts at 62%.

These are first figures. They are recomputed from the first synthesis and the
drawn macro placement, and the die area becomes a sign-off goal at RTL freeze.

Macros. SRAM pins all lie on the macro's west edge on M4, and obstructions cover
M1 to M4, so macros stay upright (R0 or MY) and are placed before anything else.
In a bank the 32 register files stand in stacks of three, in back-to-back pairs
whose pin edges face channels of about 12 um that hold each column's merge
logic. The key SRAM stands near the north edge, where victims enter. In
u_combine each slice takes one quarter of the width, lane 0 at the west, with
its four register files in two facing pairs beside its merge unit.

Pins. Partition pins toward the north band are on the north edge, a bank's
result pins on its south edge, and ``clk`` at the centre of the north edge.
``scan_in``, ``scan_out``, ``rst_n`` and ``scan_en`` are on the north edge.
Partition pins are on M5 or M3. At the top, the input stream and ``scan_*``
inputs are on the north edge over u_combine, and ``m_axis_*`` and
``scan_out`` on the south edge at the centre.

Power plan
==========

Signals route up to M6 in the partitions and up to M7 at the top. A partition's
grid has M1 and M2 rails, M5 straps north to south, M6 straps west to east, and
M5 straps over every SRAM's M4 supply pins. The top adds M7 straps over
everything at a 20 um pitch, VDD centred at x = 20k + 5 um and VSS at
x = 20k + 15 um in the engine's coordinates, 0.544 um wide, and an M8 and M9
mesh above. A second pair of M7 straps at x = 20k + 10 (VDD) and 20k + 20 (VSS)
halves the run along the M1 and M2 rails in the bands to 10 um. With one pair,
the top dropped 1.55% on VDD at one rail segment under the south band's output
stage, where a clock buffer and a row of flops draw from its middle. The second
pair meets no partition pin, and the top's signal pins keep 1 um clear of every
strap.

At the DDR5-5600 grade each partition's M5 and M6 straps stand every 2.7 um
(section Speed grades); every other figure of the grid is the same.

A partition's supply pins are only the M6 spots where the top's M7 straps cross
its M6 straps, at local x = 20k + 5 (VDD) and 20k + 15 (VSS). Its own IR run is
then fed at exactly the points where the top feeds it, and counts the drop along
its M6 straps between them. With whole M6 straps as pins, that drop would fall
in neither level's share.

The engine is fed from the chip's bumps on a 40 um lattice aligned to the
engine's origin, with VDD and VSS alternating, so the bump at (40i, 40j) is VDD
when i + j is even and VSS otherwise. Each bump is modelled as the points on the
M9 straps under a 16 um pad. A column of pads at x = 40i covers
40i - 8 to 40i + 8 um and carries both rails, so each such column needs a VDD
and a VSS M9 strap under it. M9 straps over the M7 straps at 40i + 5 (VDD) and
40i - 5 (VSS) meet that. The strip holds 24 x 5 = 120 bump sites, 60 a rail.

The IR budget is 2.5% per rail, split as 1.5% for the top and 1.0% for each
partition, because the drops of the levels add. SRAM power for IR is 3.5 mW per
fakeram_256x128, 1.5 mW per fakeregfile_128x64 and 1.0 mW per
fakeregfile_64x64, so 16 mW in u_combine and 3.5 + 32 x 1.5 = 51.5 mW in each
bank.

Clock tree
==========

``clk`` enters at the centre of the north edge. The top's tree runs a trunk
along the north band and drives each partition's ``clk`` pin at the centre of its
north edge. Each partition builds its own tree.

The trunk has four buffer stages from the port to every partition pin, all
BUFx12 but for BUFx8 at the last stage of four pins: a root beside the port, one
buffer for each half of the strip, one for each pair of partitions (u_bank0 and
u_bank1, u_combine, u_bank2 and u_bank3), and one beside each partition pin. Its
1,239 um of wire lie 66% on M6 along the band, 23% on M7 down to the pins, and the
rest on M4 and M5, with the tree's double-spaced rule. The pins see the edge at
263 to 316 ps at SS (layout of commit 94eebab). The top's own registers hang on
branches of the same tree five to nine stages deep, because they are balanced
against the partitions' registers, which lie a further 270 to 280 ps inside
their partitions. All registers of the top then see the edge at 517 to 581 ps
at SS (mean 543 ps) and 277 to 336 ps at FF (mean 302 ps), with the partitions'
registers within 34 ps of that mean.

Each stage covers about 130 um of the 390 um from the port to the outer banks at
60 to 70 ps, so the first three stages are what the reach needs. The stage
beside each pin keeps the pin's load off the shared branch and evens out the
near and far partitions. A trial with BUFx16f and BUFx24 allowed, and BUFx24 as
the root, built the same four stages, put the pins at 254 to 298 ps on the
placement estimate (280 to 311 ps on the routed tree before it) and lost 48 ps of
setup at the tree stage, so it was not kept. No stage is left that the reach or
the balance does not need (run 2026-12-23-signoff-strip).

Paths between levels run from a flip-flop in one level to a flip-flop in
another, so the top's own flip-flops, its port registers included, are clocked
at the partitions' insertion delay, which the partitions' timing views give.

SRAM clock pins hang on the register tree about 40 ps ahead of the flip-flops
that feed them. Their 50 ps hold is then met by the tree rather than by delay
cells, and their read data gains the same 40 ps. The address and write paths into
an SRAM lose those 40 ps, so they start at a register next to the macro with
little logic between (the slice's S0 register and hash, the bank's B0 and B1
registers). The 40 ps and the 50 ps hold rest on the typical-only views and are
estimates.

Clock gates (``gje_clock_gate`` on ICGx1, test enable on ``scan_en``) gate the
wide data registers of 32 flip-flops or more (victim, merge and result stages).
Skew and insertion delay are measured by the project's own script, and the
sign-off holds the port registers near their mean arrival.

Scan
====

Scan uses muxed flip-flops (SDFH), swapped in after the floorplan and stitched
by location after a first global placement. Every level has eight chains. In the
RTL the partitions' ``scan_in`` is unread and ``scan_out`` is tied to zero. At
the top, chain i runs from ``scan_in[i]`` through the top's own flip-flops, then
u_combine, then u_bank0, u_bank1, u_bank2 and u_bank3, to ``scan_out[i]``. A
lock-up latch (DLLx1) stands wherever a chain leaves a level, because the
levels' trees are balanced only to their mean.

ASAP7's scan flop has only an inverted output, so every flop on a chain inverts,
and a chain of n flops delivers its input inverted when n is odd. The shift
simulation allows for that parity in every chain. ``scan_en`` is the clock
gates' test enable, so gated registers shift, and it gets its own buffer tree,
which shift mode times (section Clocking and modes).
The spare flip-flops of every level are placed before the stitch and join the
chains like any other scan flop (section Spare cells and the metal-only revision).

RTL freeze
==========

The RTL of the base revision is frozen at commit df011d4. Its last two changes
made the top units' checks wait until reset has been seen (commit d2b2783) and
kept the slices' checks off for four cycles after every reset (commit df011d4),
because a gate-level run of the top from a random start tripped them. Neither
changes logic, and each was compared cycle for cycle with its predecessor over
the testbench (0 of 12 runs differ). From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, and is compared cycle for cycle with its predecessor
over the testbench (``scripts/compare_streams``); coverage and mutants run in
CI on every change.

Three changes followed the freeze. The slice's operand selects are kept as
nets through synthesis (commit 1ca9e08), so that the null-skipping ECO gates
each with one cell; it changes no logic (0 of 12 runs differ). The crossbar
change (queue level posted, grants in flight counted, second match pass, S0
counting the pop of its cycle, commit 6c37c08) replaces the base revision,
because the all_miss figure was below the 3.0 stated here. It cannot match its
predecessor cycle for cycle, because victims leave sooner, so it is compared by
the records of each output stream in content and order
(``scripts/compare_streams --records``). Every level is laid out and signed off again on it, and the
null-skipping ECO is redone on the new base.

The victim queues then change (commits 8fc1c1a and 82f0a77), because a slice
that sent several victims to one bank within the five-cycle turnover left S0
waiting for a queue place. The change brings the victim store and the five-deep
queues (section Slice), three level bits per queue (section Crossbar) and
``m_axis_tdata`` at 288 bits at every column count, which adds no logic at four
columns. Every bench run's records still match the reference model's, but
victims leave sooner again, and the workload's last record moves from cycle 4339
to 4330, the cycle that its case now holds. The store first had twelve places,
which took the combining partition beyond its 171 um outline at 62% utilization.
It now has eleven, which bring it back. Against twelve, nine of the twelve runs
are the same cycle for cycle. In the other three (workload, one_bank with
miss_spread, and all_miss) every record is the same in content and order
(``scripts/compare_streams --records``), the workload still takes its last record
in cycle 4330, and the all_miss figure goes from 3.439 to 3.413.

The floorplan gives these outlines. Their areas stand as sign-off goals
(``die_area_um2``) in each level's limits, and the top's aspect ratio as the
goal ``die_aspect`` (4.95 to 5.05):

.. list-table:: Outlines
   :header-rows: 1

   * - level
     - die
     - core
     - origin at the top
   * - gje_bank (u_bank0 to u_bank3)
     - 172 x 120.96 um
     - 170.27 x 118.80 um
     - x = 0, 180, 540 and 720 um; y = 26.46 um
   * - gje_combine (u_combine)
     - 171 x 120.96 um
     - 169.27 x 118.80 um
     - x = 360 um; y = 26.46 um
   * - gje_top
     - 892 x 178.47 um (5.0:1); 892 x 190.89 um (4.67:1) until the bands
       were sized by their cuts (see Floorplan)
     - the die less the rows' margin
     - the engine's origin

u_combine is 171 um wide, 180 - 9 on the lattice. With its victim stores of
eleven places it starts placement at 61.99% at the 4800 grade and 62.07% at the
5600 grade, and its die area of 20,684 um2 meets the 4800 grade's goal of
20,685 um2. The channel east of it is 9 um and the others 8 um.

Null-skipping revision
======================

Null skipping waits for the customer's approval, so the base revision
treats nulls as values and both revisions ship. The null-skipping revision maps
codes 4 to 7 to null-skipping SUM, COUNT, MIN and MAX. A null-skipping column
ignores every tuple whose lane null flag is set, and treats other tuples as
codes 0 to 3 do.

.. list-table:: A null tuple in a null-skipping column
   :header-rows: 1

   * - code
     - operation
     - effect of a null tuple
   * - 4
     - SUM
     - adds nothing
   * - 5
     - COUNT
     - is not counted
   * - 6
     - MIN
     - leaves the minimum unchanged
   * - 7
     - MAX
     - leaves the maximum unchanged

A null tuple still allocates its entry and may displace a victim as any tuple
does. Its partial is then zero in every null-skipping column, which is neutral,
so the results do not change.

Because zero is the neutral value of every operation and MIN is kept as the MAX
of complements, a null in a null-skipping column needs only a zero operand. The
change is to gate the three per-column selects (measure, complemented measure,
one) with the registered null flag and code bit 2, and the same gated operand
serves both the merge on a hit and the fresh partial on allocation. That is one
OA21 gate per select, 12 per slice and 48 in all. The flip-flop that registers the
null flag into S1 (``s1_null``) is already in the base revision, kept by name
although the base does not read it, so the change adds no flip-flop.
With a MIN starting at all ones, a null would need a per-code constant, and the
fresh partial and build values would depend on the code.

The base revision already carries every lane's null flag and all three code
bits to each slice's merge unit, and the combining partition's sign-off lists
those unread inputs with that reason. Banks decode only two code bits, because
the partials that reach them are the same in both revisions.

The revision is an ECO on the frozen combining partition, and from release 1.2 it
changes metal only. Its 48 gates and the buffers for its null feeds are spare
cells that the base already holds beside the cells that they connect to (next
section). Floorplan, macros, power grid, clock tree, scan chains, every cell and
every place stay as they are, so the requirements' bar of at most 400 cells added
or moved is met with none, and the banks and the top are untouched. Up to release
1.1 the ECO added cells: 121 added and 1,040 resized at 4800 (run
2026-12-23-eco), and 119 added and 462 resized at 5600 (run 2026-12-24-ddr5-5600).

Spare cells and the metal-only revision
=======================================

Once a layout's base layers have gone to the mask shop, a functional change can
only reconnect cells that are already placed, in metal. From release 1.2 every
level of both grades carries spare cells for such changes, and the null-skipping
revision is made that way. The two revisions then share one set of base masks
per grade, and an approval of null skipping after the base masks are made needs
new metal masks only. Up to release 1.1 the null-skipping revision added and
resized cells (section Null-skipping revision), so each revision needed base
masks of its own.

Base layers
-----------

For ASAP7 the base layers are everything below M1: wells, fins, active area,
gate, implants, the local interconnect and V0. Every ASAP7 cell draws its pins
and its own wiring on M1, so a metal-only change may use M1 to M9 and V1 to V8,
with the same cells in the same places. The sign-off command holds a change to
that rule when its frozen check keeps ``base_layers``. That item compares the
cells, their places and the fill with the start layout, not the mask shapes.

General spares
--------------

Spares are placed in clusters. Every cluster holds the same 18 cells, all LVT:

.. list-table:: One spare cluster
   :header-rows: 1

   * - cells
     - master
     - inputs held
   * - 2 inverters
     - INVx2
     - low
   * - buffer for about 100 um of wire
     - BUFx4f
     - low
   * - stronger buffer
     - BUFx12f
     - low
   * - 2 NAND2
     - NAND2x1
     - high
   * - 2 NOR2
     - NOR2x1
     - low
   * - NAND3
     - NAND3x1
     - high
   * - NOR3
     - NOR3x1
     - low
   * - AOI22
     - AOI22x1
     - high
   * - OAI22
     - OAI22x1
     - low
   * - AO21
     - AO21x1
     - high
   * - OA21
     - OA21x2
     - low
   * - XOR2
     - XOR2x1
     - low
   * - scan flip-flop
     - SDFHx1
     - D low, SE on ``scan_en``, SI on its chain, CLK on the clock tree
   * - tie-high and tie-low
     - TIEHIx1, TIELOx1
     - (hold the inputs of this cluster only)

The masters carry the kit's LVT suffix (``_ASAP7_75t_L``). The mix covers what a
late fix usually needs: an inversion, a buffer on a long or loaded net, two- and
three-input logic, a mux-like AND-OR, a compare bit and a register. The AO21, the
OA21 and the second, stronger buffer are there because the one change we know of
needs exactly those shapes (one OA21 per select and a buffer for a feed of twelve
loads). A cluster without them could not have carried it. LVT is fast enough for a
fix at 714 ps and adds nothing to the SLVT share. Each cluster has tie cells of
its own, so that a change which uses some of its cells never rewires another
cluster. The combinational outputs are left open. The spare instances are named
``spare_cNNN_FUNCTION`` (``spare_c012_nand2_0``, ``spare_c012_tiehi``), and the
run record of release 1.2 lists each level's spares with function, master and
location.

Reach
-----

The number of clusters follows from reach, not from a share of cells. Every
register of a partition must lie within 20 um (Manhattan) of every cell of some
cluster, and every register of the top within 30 um. A cluster laid in four rows
reaches about 1.9 um from its centre, and legalization may move a cell by up to
about 2 um, so a cluster's centre must lie within about 16 um of each register in
a partition and 26 um at the top.

Each level's places are found by query from its own geometry. Columns of
clusters stand at the middle of each channel between macros (or between a macro
and the core edge) narrower than twice the reach. Staggered rows stand in every
band that no macro crosses, the odd rows shifted by half a pitch, so that a point
midway between two rows is at most a quarter pitch along from a cluster. A place
that these still leave out of reach gets a cluster of its own at the nearest free
spot, worst place first. Each pitch is one setting, with its reason, in the
level's settings.

.. list-table:: Spare places by level
   :header-rows: 1

   * - level
     - channels between macros
     - bands free of macros
   * - gje_bank
     - 8.1 um wide between the SRAM stacks. A register at a wall is 4 um across
       from the column, which leaves 12 um along it, so a cluster every 24 um.
     - the strips north and south of the stacks (7.6 and 8.5 um), one row each,
       a cluster every 24 um
   * - gje_combine
     - 9.8 and 12.4 um wide between the register files. In the wider one a
       register at a wall is 6.2 um across, which leaves 9.8 um along, so a
       cluster every 20 um.
     - the open half north of the register files, 60 um tall: staggered rows
       every 24 um along, the outer rows 4 um in from its edges and the others
       20 um apart
   * - gje_top
     - 5 and 8 um wide between the partitions. A register at a wall is 4 um
       across, which leaves 22 um along, so a cluster every 40 um.
     - the bands of 26.46 and 31.05 um, two staggered rows each, 8 um in from
       the band's edges. A register at an edge is 8 um across, which leaves 18 um
       along, so a cluster every 36 um.

The spare report of each level gives the clusters by kind of place, the cells by
function, their share of the level's cells and the reach achieved:

.. list-table:: Spares at release 1.4 (own check spares, run 2026-12-25-release-1.4)
   :header-rows: 1

   * - level
     - clusters, 4800 / 5600
     - worst reach achieved, 4800 / 5600
     - share of cells, 4800
   * - gje_bank (each of four)
     - 48 / 48 (864 cells)
     - 17.3 / 17.9 um
     - 4.3%
   * - gje_combine
     - 58 / 58 (1,044 cells), and 104 null-skipping cells
     - 17.8 / 17.4 um
     - 1.9%
   * - gje_top
     - 118 / 118 (2,124 cells)
     - 25.4 / 25.6 um
     - 4.1%

Insertion
---------

Spares go in after the first global placement, which gives the logic its
places, and before the scan stitch and the clock tree. They are placed by the
rules above, legalized with the other cells and then FIXED. The combinational
spares, the tie cells and their tie nets are dont_touch, so that no repair sizes,
buffers or removes them. The spare flip-flops are FIXED but not dont_touch,
because the clock tree builder stops on a dont_touch sink. The timed placement,
the repairs, the tree and the router then work around the spares.

The starting utilization (section Floorplan) is measured before the spares and
stays 62%. The final utilization with the spares is
64.8% and 68.9% at 4800, 65.1% and 69.7% at 5600 (sign-off's utilisation of the bank and the combining partition, run 2026-12-25-release-1.4).

Spare flip-flops and scan
-------------------------

A spare flip-flop is an ordinary scan flop. It is placed before the stitch, so
the stitch takes it into a chain by location like any other: SE on ``scan_en``,
SI from the chain and its output to the next flop. Its D is tied low and its clock
pin is a sink of the level's clock tree. The project's scan tracer counts it as a
chain member and the scan-shift bench shifts through it. A change that uses it
connects D and reads its output, and leaves the chain and the tree as they are.
Each chain grows by the spare flops that it passes
(at release 1.4, 5,374 to 5,380 flops a chain at the top, 43,024 scan flops in all, 368 of them spares; own check scan-shift-all, run 2026-12-25-release-1.4).

Spares for null skipping
------------------------

The null-skipping change gates each of a slice's twelve selects (measure,
complement and one, for four columns) with one OA21: select AND (NOT null OR NOT
code bit 2), fed from the inverted outputs of the S1 null flop and of the
column's code bit 2 flop. A metal-only change needs those gates in place, and
close to the cells that they connect to. The combining partition therefore also
holds these spares:

.. list-table:: Null-skipping spares in gje_combine
   :header-rows: 1

   * - spare
     - master
     - count
     - placed
   * - ``spare_nullskip_u_sliceS_KIND_C``
     - OA21x2 SLVT
     - 48 (3 selects x 4 columns x 4 slices)
     - beside the select decode cell that drives the select it will gate
   * - ``spare_nullskip_u_sliceS_feed``
     - BUFx4f SLVT
     - 4 (one per slice)
     - beside the slice's S1 null flop, which feeds twelve gates across four
       columns

Each has a tie-low cell of its own (TIELOx1) that holds its inputs, so these are
52 spares and 52 tie cells. They are SLVT because they lie on the merge paths, the partition's longest.
The S1 null flop and the code bit 2 flops, which only the null-skipping revision
reads, are moved to their select cells after the first placement and made strong
SLVT scan flops (SDFHx3), and the select decode cells are dont_touch and held
through the timed placement. Up to release 1.1 this was done at 5600 only. It now
applies at both grades, so that every spare stays beside its select.

A metal-only patch can size and buffer nothing, so the base must already keep
the time that the patch adds. After the placement's timing repair a trial patch
connects the spares exactly as the change will, reads the worst setup slack at
each gated select with and without the patch, and is then taken out again. For
each select the base keeps that cost plus 20 ps for routing on every path through
the select's driver. The 20 ps come from release 1.1's ECO, whose gated merge
paths read 10 to 22 ps better by placement estimate than on the extracted route.
The flow writes the margin as a ``set_max_delay`` of the period less the cost
less 20 ps through each driver (``nullskip_margin.tcl`` in the level's build
folder, with each select's cost beside it), and only the layout stages after
placement read it: the clock tree, global routing, routing and the fix stage.
For example, a select whose trial costs 30 ps holds the paths through its driver
to 833 - 30 - 20 = 783 ps at 4800. The views and the sign-off read the SDC alone,
so the margin tightens the layout and changes no constraint that the design is
signed off with. The trial's cost was at most 22.2 ps at 4800 and 28.8 ps at
5600 for the worst select, and the routed base keeps +17.6 ps (4800) and +14.6 ps
(5600) of setup at SS over the whole partition with those margins (run
2026-12-24-release-1.2).

The metal-only ECO
------------------

The null-skipping ECO stage reads the base's routed database after its fix
stage. The patch finder gives the 48 gates, and each is mapped onto its OA21
spare by name. The gate's inputs leave their tie for the null feed, the code bit 2
flop's output and the select, and its output takes over the loads of the select
that the change gates (loads that decode another select stay on the ungated
net). Each
slice's null flop drives its twelve gates through its spare buffer. Only the
changed nets lose their wiring and are routed again. No cell is added, moved,
removed or resized, the fill stays as it is, and the stage fails otherwise.

The ECO's sign-off keeps outline, pins, pin order, clock tree, placement and
``base_layers`` against the base's final DEF, holds V6 to M9 as in the base, and
proves the netlist equal to the patched RTL. The router may move neighbouring
signal wires on M1 to M6, which a metal change allows, and ``make
eco-grid-check`` compares the supply wiring on those layers with the base's.

.. list-table:: The metal-only ECO at release 1.4 (run 2026-12-25-release-1.4)
   :header-rows: 1

   * - grade
     - spares used
     - cells added, moved, resized, removed
     - nets routed again (sign-off's figure)
     - setup at SS, hold at FF (sign-off), base and null-skipping
   * - 4800
     - 48 OA21, 4 buffers
     - 0, 0, 0, 0
     - 179
     - +23.0 / +21.9 ps, +4.4 / +4.4 ps
   * - 5600
     - 48 OA21, 4 buffers
     - 0, 0, 0, 0
     - 182
     - +33.1 / +34.6 ps, +3.4 / +3.4 ps

Both grades close in metal only, so neither keeps release 1.1's cell-adding ECO.

If a grade cannot close in metal only after three well-founded attempts, that
grade keeps release 1.1's cell-adding ECO, and the miss stands in
``signoff/pending`` with its figures and cause.

Spares belong to the block owner. They lie inside the engine's abstract, and chip
integration cannot reach them (GJE engine integration notes, section Spare
cells).

Freeze
------

At each release the final DEF and GDS of every level at each grade, of both
revisions, are recorded by sha256 in the release record, and a second rebuild
from a clean checkout of the release's commit must give the same files. The
latest release's files are the reference for every byte-for-byte guard, and
earlier releases stay buildable from their own commits. A commit that changes the
cells or the places of a frozen level gives its reason, which must come from a
report, a review or a failing test. Release 1.3 changed every level for the
failing throughput probes, the result port's width and the sign-off reports on
``scan_en`` (run record "Release 1.3"). Release 1.4 changed the combining
partition and the top at both grades, for the partition's die-area goal and the
top's port paths, and kept the banks' files of release 1.3 (run record
"Release 1.4").
