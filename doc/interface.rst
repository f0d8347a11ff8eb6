======================
GJE engine interface
======================

The engine is seen through one 256-bit AXI4-Stream input, one 288-bit
AXI4-Stream output, a clock, a synchronous reset and eight scan chains. Tuples
and configuration packets share the input, and results, bank summaries and
replies share the output. This document gives every port, packet, record and
port-visible register, and the outcome wherever two requests meet on one address
or resource, so that the RTL and the testbench can be checked against it. The
function, phases and reset are explained in the GJE engine specification.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north, centre
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - north, centre
     - reset, active low, synchronous to ``clk``
   * - ``s_axis_tdata``
     - in
     - 256
     - north, over u_combine
     - lane i: key [64i+31:64i], measure [64i+63:64i+32]
   * - ``s_axis_tkeep``
     - in
     - 32
     - north
     - one byte each, eight per lane
   * - ``s_axis_tuser``
     - in
     - 8
     - north
     - [3:0] null flag of lane 0 to 3, [7:4] packet type
   * - ``s_axis_tlast``
     - in
     - 1
     - north
     - not used
   * - ``s_axis_tvalid``
     - in
     - 1
     - north
     - beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - north
     - beat taken when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 288
     - south, centre
     - record (see Records)
   * - ``m_axis_tuser``
     - out
     - 4
     - south, centre
     - [1:0] bank, [3:2] record kind
   * - ``m_axis_tlast``
     - out
     - 1
     - south, centre
     - high on replies only
   * - ``m_axis_tvalid``
     - out
     - 1
     - south, centre
     - record offered
   * - ``m_axis_tready``
     - in
     - 1
     - south
     - record taken when high with ``m_axis_tvalid``
   * - ``scan_en``
     - in
     - 1
     - north
     - 1 in shift mode, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - chain outputs

Port timing (330 ps in, 420 ps out, from the mean clock arrival at the port
registers) is given in the GJE engine specification, section Clocking and modes.
It is the same at both speed grades, 833 ps (4800) and 714 ps (5600); inside the
engine an input then has 359 ps and an output 269 ps at 714 ps (specification,
section Speed grades).

Packets
=======

Every beat on ``s_axis`` is one packet, and its type is ``s_axis_tuser[7:4]``.
Lane i is present when all eight bits ``s_axis_tkeep[8i+7:8i]`` are set, and
empty otherwise. ``s_axis_tlast`` is ignored. Every beat of a type other than 0
is a configuration packet and gets exactly one reply. Tuple beats get none.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - fields read
   * - 0
     - tuples
     - each present lane is one tuple (key, measure, null flag)
   * - 1
     - column operations
     - ``tdata[3c+2:3c]`` is column c's code, for c = 0 to COLUMNS - 1
   * - 2
     - build
     - each present lane's key field is one build key (0 to 4 keys)
   * - 3
     - flush
     - none
   * - 4
     - drain
     - none
   * - 5 to 15
     - unknown
     - none

Fields not listed are ignored, including ``tkeep`` and the null flags of every
packet but tuples and build, the measure fields of a build beat, and the null
flags of a build beat. A tuple beat with no present lane carries no tuple but is
still a tuple beat (it ends setup). A build beat with no present lane gets a
reply with all counts zero, and it does not count as a build key accepted.

Column codes are 0 SUM, 1 COUNT, 2 MIN and 3 MAX. In the base revision codes 4
to 7 act as 0 to 3. In the null-skipping revision they are the null-skipping
variants (GJE engine specification, section Null-skipping revision).

The keys of a build beat go to their banks (bank = h[7:6] of the key hash) one
per cycle in lane order, lane 0 first.

Records
=======

``m_axis_tuser[3:2]`` gives the record kind and ``m_axis_tuser[1:0]`` the bank
(0 for replies). Bits not listed are zero.

.. list-table::
   :header-rows: 1

   * - kind
     - record
     - ``m_axis_tlast``
   * - 0
     - result
     - 0
   * - 1
     - bank summary
     - 0
   * - 2
     - reply
     - 1

Result
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - key
   * - [32+64c+63:32+64c]
     - column c, c = 0 to 3

A SUM, COUNT or MAX column carries its 64-bit accumulator. A MIN column carries
{32'b0, minimum}. A built key that no victim reached reads SUM 0, COUNT 0, MIN
0xFFFFFFFF and MAX 0. Columns at or above COLUMNS read zero.

Bank summary
------------

One per bank per drain, after that bank's last result. Counts are since the
previous drain or reset and wrap at their width.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:0]
     - victims merged
   * - [63:32]
     - victims dropped (key not built)
   * - [79:64]
     - build keys stored
   * - [95:80]
     - build keys duplicate
   * - [111:96]
     - build keys rejected
   * - [127:112]
     - results emitted by this bank in this drain

Reply
-----

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - packet type, echoed
   * - [7:4]
     - status
   * - [10:8]
     - build reply: keys of this beat stored
   * - [14:12]
     - build reply: keys of this beat duplicate
   * - [18:16]
     - build reply: keys of this beat rejected
   * - [63:32]
     - drain reply: results emitted in this drain, all banks

.. list-table:: Status codes
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - ok
   * - 1
     - out of phase, nothing changed
   * - 2
     - unknown packet type, nothing changed

An out-of-phase build reply has all counts zero.

Order on m_axis
---------------

Replies leave in packet order. A drain's results and summaries leave after the
replies of all earlier packets and before the drain's own reply. Within a bank,
results leave in slot order (slot = set x 4 + way) and then the bank's summary.
How the four banks' records interleave is free.

Registers visible at the ports
==============================

No register can be read directly. These determine what the ports show.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - reset
     - written by
     - seen as
   * - column code, one per column
     - 3
     - 0 (SUM)
     - an accepted column-operation packet, in setup before any build key
     - the aggregates in results
   * - phase
     - setup or probe
     - setup
     - first tuple beat (to probe), end of a drain (to setup)
     - reply status of column-operation and build packets
   * - build key accepted since drain
     - 1
     - 0
     - a build beat with a present lane (set), end of a drain (clear)
     - reply status of column-operation packets
   * - bank counters (five per bank)
     - as in the summary
     - 0
     - victims and build outcomes
     - bank summaries, cleared at the end of each drain

Flush and drain are barriers within any phase and do not change the phase until
the drain's clear.

Where requests meet
===================

The aggregates are commutative and associative (SUM and COUNT modulo 2^64), so
the order in which partials of one key reach a slot never changes a result.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes with one key in one beat
     - Each lane's slice keeps its own partial. Both reach the key's slot, in
       either order, and the result is the aggregate over both tuples.
   * - a run of one key in one lane
     - Each tuple merges into the partial of the one before by forwarding, one
       tuple per cycle, as if merged in order.
   * - two keys on one slice index in one lane
     - The later key displaces the stored partial as a victim and takes the
       entry. Alternating keys displace each other every time. The result is
       as if there were no cache.
   * - victims of one key from several slices
     - The matcher decides the order. Victims of one key merge one per cycle in
       their bank by forwarding. The order is free and the result is the same.
   * - build keys for one set back to back
     - The second waits for the first's write. Both are stored if ways are free,
       in the lowest free ways in lane order, which fixes their slot order.
   * - a key for a full set
     - Rejected and counted, nothing changes. The reply counts it as rejected.
       A key that is already present is a duplicate instead.
   * - a duplicate key (in one beat or a later one)
     - The later one in lane and packet order is the duplicate. Nothing changes,
       it is counted, and the key appears once in the drain.
   * - column operations after a build key was accepted
     - Status 1, codes unchanged.
   * - column operations or build in probe
     - Status 1, nothing changed.
   * - a tuple beat right after a build
     - Held (``s_axis_tready`` low) until every bank has the outcome of every
       build key, then taken. Its tuples see every stored key.
   * - a build right after a drain
     - Accepted: the drain ends in setup with an empty table.
   * - flush or drain in setup
     - Accepted as barriers. A flush in setup finds no partials.
   * - an unknown packet type
     - Status 2 in any phase, nothing changed.
   * - a drain without a flush
     - Victims already evicted, queued or in flight are counted, because the
       drain waits for them. Partials still held in slices are discarded.
   * - a flush followed at once by a tuple
     - The tuple is held until every slice has walked its entries and queued
       every valid partial. It then starts a fresh partial, and both count.
   * - a drain right after builds
     - The drain waits for every build key's outcome. Every stored key is
       emitted with neutral values (SUM 0, COUNT 0, MIN 0xFFFFFFFF, MAX 0).
   * - back-pressure on the output
     - Records wait in the output register and the result buffers, and a bank
       reads a slot only while it holds a result credit. A configuration
       packet is taken only when its reply has a place in the reply queue.
       Nothing is lost or reordered, and results do not depend on
       ``m_axis_tready``.
   * - a reset in mid-traffic
     - Everything in flight is discarded, a record offered and not yet taken
       included, and the engine starts as after any reset.

AXI rules
=========

The engine keeps these:

* ``m_axis_tvalid`` never waits for ``m_axis_tready``. Once high, it stays high
  with ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` unchanged until
  the record is taken. Reset is the only exception.
* ``s_axis_tready`` is driven from a register and never depends combinationally
  on ``s_axis_tvalid`` or any other input. It may be low in any cycle.
* ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast`` and ``m_axis_tdata``
  are driven from the output register. At COLUMNS below 4 the bits of
  ``m_axis_tdata`` for columns at or above COLUMNS are tied low instead.
* In reset, meaning every cycle after an edge at which ``rst_n`` was sampled low
  and until that reset ends, ``s_axis_tready`` and ``m_axis_tvalid`` are low.
  ``s_axis_tready`` stays low for at least four cycles after the top's reset
  register releases. A beat taken at the edge at which reset is first sampled
  is discarded with everything else.

The engine expects these:

* A beat offered on ``s_axis`` stays unchanged until taken, as AXI4-Stream
  requires. The engine only reads a beat at its handshake.
* ``m_axis_tready`` may be low for any number of cycles and may change in any
  cycle.
* ``s_axis_tstrb``, ``tid`` and ``tdest`` do not exist. ``s_axis_tkeep`` is
  read per lane, and a lane with some but not all of its eight bits set is
  empty.

Throughput figures
==================

Each figure is the number of tuples in the accepted tuple beats of a probe,
divided by the number of cycles from the cycle in which the probe's first beat
is taken through the cycle in which its last beat is taken. Every beat of a
measured probe has all four lanes present and no null flag, measures are
uniform random 32-bit values, ``s_axis_tvalid`` is high throughout the probe
and ``m_axis_tready`` is high throughout the run. A probe has at least 2,048
beats, so that the eight places of the tuple FIFOs change a figure by less than
0.4%. The testbench prints each figure as ``FIGURE NAME VALUE`` with three
decimals, truncated, never rounded up.

.. list-table::
   :header-rows: 1

   * - figure
     - probe
     - specified
   * - tuples_per_cycle
     - the sustained workload
     - 4.0
   * - tuples_per_cycle_one_bank
     - every key distinct (no key repeats in the run), and every key's bank is
       bank 0
     - at least 1.0
   * - tuples_per_cycle_all_miss
     - every key distinct and drawn at random, so that banks fall as the hash
       gives them. The slices may hold valid partials when the probe starts,
       as after earlier traffic.
     - at least 3.0
   * - tuples_per_cycle_miss_spread
     - every tuple evicts a valid partial, and the four victims of each beat
       go to four different banks in an order that rotates by one bank per beat
     - 4.0

The sustained workload builds 256 keys, one for each pair of slice index (h[5:0])
and bank (h[7:6]), with no two in one set, so none is rejected. In the probe,
each lane independently sends runs of one key. A run's length is uniform from 1
to 8, and its key is uniform over the 256 built keys. About one tuple in six
then makes a victim (three quarters of the runs start with a miss on a valid
entry, and a run averages 4.5 tuples), spread evenly over the banks. The probe
is followed by a flush and a drain, whose results are checked.

The miss-spread probe needs the bank of every victim, and a victim is the
partial that a tuple displaces. Its bank is therefore the bank of the key that
last held the slice entry, not the bank of the new tuple's key. Lane i feeds
slice i, and a key's entry there is h[5:0]. Before the probe, 64 beats that are
not timed fill every entry of every slice, 16 entries with keys of each bank.
In timed beat t, lane i then sends a new key into an entry that holds a key of
bank (i + t) mod 4, so every tuple misses and each bank takes exactly one victim
per beat. For example, in beat 0 the victims of lanes 0 to 3 go to banks 0, 1,
2 and 3, and in beat 1 to banks 1, 2, 3 and 0. The new keys' banks are drawn so
that no slice holds more than 18 entries of one bank, and no entry is used
again within four beats. 256 of the run's keys are built, so some victims merge
and the others are dropped, and the probe ends with a flush and a drain, whose
results are checked.

Partition ports
===============

Every partition output port is driven directly by a flip-flop. Every input port
but ``clk`` and ``scan_en`` feeds a flip-flop with at most a gate or two
between. Pulses are one cycle wide. In packed vectors, element k of width W
lies at [W k + W - 1 : W k]. Partitions have no parameters. Widths are given at
four columns, and ``vic_data`` and ``res_data`` follow COLUMNS (VICTIM_WIDTH
and RESULT_WIDTH bits per slice or bank).

gje_combine (u_combine)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, reset from the top's reset register
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - unread in RTL, chains stitched in layout
   * - ``scan_out``
     - out
     - 8
     - tied to 0 in RTL
   * - ``lane_valid``
     - in
     - 4
     - a tuple for slice i in this cycle
   * - ``lane_key``
     - in
     - 128
     - key of lane i at [32i+31:32i]
   * - ``lane_measure``
     - in
     - 128
     - measure of lane i
   * - ``lane_null``
     - in
     - 4
     - null flag of lane i (unread in the base revision)
   * - ``lane_credit``
     - out
     - 4
     - pulse: one tuple left slice i's FIFO (LANE_CREDITS places)
   * - ``cfg_ops``
     - in
     - 12
     - three code bits per column, static outside setup
   * - ``cfg_flush``
     - in
     - 1
     - pulse: every slice flushes after its FIFO and pipeline are empty
   * - ``cfg_clear``
     - in
     - 1
     - pulse: invalidate every entry (end of a drain)
   * - ``sts_active``
     - out
     - 4
     - slice i has a tuple in its FIFO or pipeline, or a flush pending or
       walking
   * - ``sts_queued``
     - out
     - 4
     - slice i has a victim in a queue or in its boundary register, or a
       place reserved in S1
   * - ``vic_request``
     - out
     - 16
     - bit 4s+b: slice s has a victim for bank b
   * - ``vic_waiting``
     - out
     - 48
     - bits [12s+3b+2:12s+3b]: the level of slice s's queue for bank b beyond
       the first victim. Bit 12s+3b is high with at least two victims,
       12s+3b+1 with three and 12s+3b+2 with four
   * - ``vic_grant``
     - in
     - 16
     - bit 4s+b: registered grant, at most one per slice and one per bank
   * - ``vic_valid``
     - out
     - 4
     - slice s drives a victim in this cycle (two cycles after its grant)
   * - ``vic_data``
     - out
     - 896
     - slice s at [224s+223:224s]: key [31:0], column c partial at
       [32+48c+47:32+48c]

gje_bank (u_bank0 to u_bank3)
-----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - as for gje_combine
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - as for gje_combine
   * - ``vic_valid``
     - in
     - 1
     - a victim or build key in this cycle, never stalled
   * - ``vic_build``
     - in
     - 1
     - the key in ``vic_data[31:0]`` is a build key
   * - ``vic_data``
     - in
     - 224
     - victim (key and four 48-bit partials)
   * - ``vic_credit``
     - out
     - 1
     - pulse: one build key left the bank's build FIFO (BUILD_CREDITS places)
   * - ``cfg_ops``
     - in
     - 8
     - code[1:0] per column, static outside setup
   * - ``cfg_drain``
     - in
     - 1
     - pulse: start the readout
   * - ``cfg_clear``
     - in
     - 1
     - pulse: clear valid flops and counters
   * - ``sts_build_valid``
     - out
     - 1
     - pulse: one build key's outcome, no earlier than its key SRAM write
   * - ``sts_build_outcome``
     - out
     - 2
     - 0 stored, 1 duplicate, 2 rejected
   * - ``res_valid``
     - out
     - 1
     - a record in this cycle
   * - ``res_summary``
     - out
     - 1
     - the record is this bank's summary, its last of the drain
   * - ``res_data``
     - out
     - 288
     - result or summary, as on ``m_axis_tdata``
   * - ``res_credit``
     - in
     - 1
     - pulse: the top freed one place of this bank's result buffer
       (RESULT_CREDITS places)

Handshakes between levels
-------------------------

Tuples. The top holds LANE_CREDITS credits per lane and spends one for each
present lane of a beat it takes. A ``lane_credit`` pulse returns one.

Victims. A request bit is raised only for a queue that holds a victim. When the
slice sees grant bit (s, b) at its pin in cycle t, it registers it, pops queue b
in cycle t + 1 and drives ``vic_valid[s]`` and ``vic_data`` in cycle t + 2 from a
boundary register. ``vic_request`` and ``vic_waiting`` come from the queue's
level flops and show a pop one cycle after it. The top may therefore grant
(s, b) in consecutive cycles, but never more often than the level it last saw
allows: with n grants of (s, b) among the three before the current match (that
match's own register and the two before it, so n is 0 to 3), it grants again
only if the level was above n. The slice may issue a tuple into a queue that
pops in the same cycle. The top steers the victim in cycle t + 2 to the bank it
granted.

Builds. The top sends build keys to a bank only while it holds that bank's
build credits, at most one key per cycle per bank. Builds and victims never
reach a bank in the same phase, but a bank's own state must not depend on that.

Results. A bank issues a slot read only while it holds a result credit. The
top returns a credit with ``res_credit`` when a record leaves that bank's
result buffer.

Status. ``sts_active`` and ``sts_queued`` go high no later than STATUS_LAG (4)
cycles after the top's registered ``lane_valid`` or ``cfg_flush`` that causes
the activity, and stay high until it is over. The top waits STATUS_LAG cycles
after its last send before it trusts a low status.

Latency. A victim is written into its bank's accumulators eight cycles after it
leaves its slice (crossbar register 1, north band 2, bank input register 1, B0
to B3 4). The drain starts DRAIN_WAIT (14) cycles after the last cycle in which
any ``vic_valid`` was high at u_combine's boundary.
