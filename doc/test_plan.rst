=====================
GJE engine test plan
=====================

The engine is verified at its ports by one self-checking top-level testbench.
Each run replays a case, a stream of beats and resets written by a case
generator from the reference model, and compares every record on ``m_axis``
with the records that the model expects. The model and the generator are
written from the GJE engine specification and the GJE engine interface, not
from the RTL. The generator also checks the specification's worked examples
against the model before it writes anything.

Sign-off takes at most twelve runs, so two throughput probes share one run.
The second case starts after the first has ended, with the minimum reset of
16 cycles that starts every run, and is checked and reported as a run of its
own.

A record is accepted in any interleaving of the four banks that keeps each
bank's own order, as the interface allows. Replies must arrive in packet order,
and each reply and each bank record is checked against the number of records of
the other streams that must come before it, so a drain reply that overtakes its
bank summaries fails. A case cut short by a reset in mid-traffic is checked as
far as its records arrived before the reset, and then from the reset on.

Checks in every run
===================

These hold in every case of every run.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - every record, in order per stream
     - GJE engine interface, sections Records and Order on m_axis
   * - ``m_axis_tvalid`` stays high and the record unchanged until taken
     - GJE engine interface, section AXI rules
   * - no unknown value on ``m_axis_tvalid``, ``s_axis_tready`` or a valid
       record after the first reset
     - GJE engine specification, section Reset
   * - ``s_axis_tready`` and ``m_axis_tvalid`` low from the second cycle of a
       reset, and ``s_axis_tready`` low for five cycles after ``rst_n`` rises
     - GJE engine specification, section Reset
   * - a record of an unknown kind, or a record that no case expects
     - GJE engine interface, section Records
   * - the fixed latencies of the north band (two stages) and of the bank
       (input register to B3), by assertions in the RTL
     - GJE engine specification, section Pipeline
   * - no FIFO overflow or underflow, credits within their bounds, no victim
       steered during a build, by assertions in the RTL
     - GJE engine interface, section Handshakes between levels
   * - every taken place of a victim store is in S1 or in a queue, no free
       place is loaded, no victim queue overflows or underflows, and S1 never
       holds a reservation on a full queue, by assertions in the RTL
     - GJE engine specification, section Slice
   * - a watchdog stops a run with no transfer for 40,000 cycles
     - a hang is a failure, never a pass

Bench runs
==========

Runs are named by their plus-arguments. ``+ready`` sets how ``m_axis_tready``
behaves: ``always`` high (the default), ``random`` (high in half the cycles),
``stretch`` (long low stretches of up to 700 cycles) or ``mixed`` (bursts of
both with random gaps).

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - specification section
   * - ``+test=workload``
     - The sustained workload of 2,048 timed beats, then a flush and a drain.
       Prints tuples_per_cycle, which must reach 4.0. Its activity gives the
       power figures.
     - Throughput
   * - ``+test=one_bank +then=miss_spread``
     - First one_bank: 2,048 timed beats of distinct keys, every victim for
       bank 0. Prints tuples_per_cycle_one_bank, at least 1.0. Then, after a
       reset, miss_spread: 64 untimed beats that fill every slice entry, then
       2,048 timed beats in which every tuple evicts a valid partial and each
       beat's four victims go to four different banks in a rotating order,
       then a flush and a drain. Prints tuples_per_cycle_miss_spread, which
       must reach 4.0.
     - Throughput, Reset
   * - ``+test=all_miss +then=store_reuse``
     - 2,048 timed beats of distinct keys over all banks. Prints
       tuples_per_cycle_all_miss, stated as at least 3.0. Then store_reuse,
       whose last record is fixed at cycle 4721 (see Cases with a fixed
       last-record cycle).
     - Throughput, Slice
   * - ``+test=forwarding +ready=random +seed=4``
     - One key per lane at slice distances 1, 2 and 3 with 0 to 2 idle
       cycles, two keys on one slice index, victims of one key from all four
       slices back to back into one bank, and four keys of one bank set.
     - Pipeline (Slice, Bank)
   * - ``+test=overflow``
     - SUM partials driven to the near-overflow rule by 65,540 beats of
       maximum measures, measures around the sign bit in SUM, MIN and
       MAX, and a last query of 131,072 beats that takes one key per bank
       to 2^49 - 2^17 in all four columns.
     - Data semantics
   * - ``+test=build +ready=random +seed=6``
     - Build keys back to back into one set and one bank, a full set, duplicates
       in one beat and across beats, keys 0 and 0xFFFFFFFF, a build beat with no
       key and a drain with nothing built.
     - Pipeline (Build), Query phases and ordering
   * - ``+test=phases +ready=stretch +seed=7``
     - The worked examples, each out-of-phase packet, unknown types, the tuple
       after a flush, a drain with victims queued, a build right after a drain,
       a drain right after builds, and tuples with nothing built.
     - Query phases and ordering
   * - ``+test=random_a +ready=random +seed=8``
     - Four random queries with random codes 0 to 7, partial beats, idle gaps,
       flushes and stray configuration packets.
     - Data semantics, Query phases and ordering
   * - ``+test=random_b +ready=mixed +seed=9``
     - Three random queries as above under bursty back-pressure.
     - Output, Query phases and ordering
   * - ``+test=nulls +ready=random +seed=10``
     - Null flags with codes 4 to 7 and mixed codes. The base revision must
       treat nulls as values. The null-skipping revision has its own
       expectation (see Null-skipping revision).
     - Data semantics, Null-skipping revision
   * - ``+test=reset +ready=random +seed=11``
     - Resets of the minimum length in mid-traffic (during builds, during
       tuples with victims queued, during a drain), a longer one, one with the
       engine idle, and a beat offered in the first cycle after a reset.
     - Reset
   * - ``+test=reset +ready=stretch +seed=12``, random start state
     - The same case from a random start state of every register and memory
       model.
     - Reset

Other checks
============

The sign-off repeats every run on the synthesized and final netlists, from three
random start states and from all ones, measures line and branch coverage over
all runs, and draws mutants that the runs must catch. Besides the bench, the
project needs its own scripts for a shift simulation through each of the eight
chains at every level, allowing for the inverting scan flops (GJE engine
specification, section Scan), a short four-state simulation in which no control
output is unknown after reset, and flat timing across the hierarchy. These
are the own checks scan-shift-all, reset-xcheck and flat-timing of ``make
own-checks``, which ``make signoff`` runs at each grade; CI runs the shift per
level, the four-state run of the routed netlists and flat timing at each grade.
The spare flip-flops of release 1.2 are chain members like any other scan flop, so
the shift runs through them, and the own check spares reports them apart.

Null-skipping revision
======================

The reference model takes the revision as a switch (``base`` or ``nullskip``),
and the generator runs every case through both. In the base, codes 4 to 7 act
as 0 to 3 and a null tuple is a value. In the null-skipping revision a null
tuple gets a zero operand in every column with code 4 to 7, so it still takes
its entry and may displace a victim, but adds nothing (GJE engine
specification, section Null-skipping revision). Where the two revisions expect
different records, the generator writes the revision's own expectation beside
the base's as ``NAME.eco.expect.hex``. Of the existing cases only ``nulls``
gets one, because it is the only one with null flags on tuples. Every existing
case file stays as it was.

The ECO's copy of the testbench is patched (``eco/tb/``) to take
``+expect=eco``, which reads ``NAME.eco.expect.hex`` instead of
``NAME.expect.hex``, and ``+then_expect=eco``, which does the same for the
second case of a run. There is no fallback to the base file, so a missing
expectation fails the run.

.. list-table:: Cases for the null-skipping revision
   :header-rows: 1

   * - run
     - what it checks
   * - ``+test=nullskip +ready=random +seed=21``
     - A small query (codes 4 to 7, key 7 with measures 0xFFFFFFFF null, 5,
       0 null and 3), whose results the generator checks against figures worked
       out by hand: SUM 8, COUNT 2, MIN 3 and MAX 5 in the null-skipping
       revision, and 0x1_0000_0007, 4, 0 and 0xFFFFFFFF in the base. Then nine queries, the
       first with codes 4 to 7 and eight more that give every column all eight
       codes, mixing skipping and plain columns in each query. In each query,
       lane 0 starts four keys with a null and ends with two keys that see
       nulls only, lane 1 runs one key with nulls 1, 2 and 3 tuples apart,
       lane 2 lets nulls displace valid partials on one slice index and be
       displaced (one of them for a key that was never built), and lane 3
       sends lane 1's key from another slice with its own null pattern. All
       four lanes then run one key for 42 beats with a different null pattern
       in every beat, back to back and with one and two idle cycles, so that
       nulls meet both forwarding paths. Empty lanes carry random null flags.
   * - ``+test=nullskip_overflow``
     - Codes 4, 1, 7 and 6. Every lane sums 65,535 maximum measures into its
       key, one short of the near-overflow rule. Lane 0 then takes one null and
       lane 3 two, and both stop, so a null that evicts shows as one victim
       more in their bank's summary. Lane 1 takes a value, which evicts, and
       then a null. Lane 2 takes a null and then a value, which evicts.
   * - ``+test=nullskip_random +ready=mixed +seed=23``
     - Four queries of random codes 0 to 7 over 24 keys on 16 slice indices,
       in runs of one to six tuples per lane, with random null flags, empty
       lanes, idle gaps and measures at the extremes. The second query ends in a
       reset in mid-traffic instead of a drain.

Each of these expects different records in the two revisions, which the
generator checks before it writes them. On the base they run alone, with the
plus-arguments in the table above. Sign-off takes at most twelve bench runs, so
the ECO plays each of them as the second case of an existing run, with that
run's ready pattern and seed:

.. list-table:: Runs of the null-skipping revision that differ from the base
   :header-rows: 1

   * - run
     - expectations read
   * - ``+test=overflow +then=nullskip_overflow +then_expect=eco``
     - ``overflow.expect.hex``, ``nullskip_overflow.eco.expect.hex``
   * - ``+test=random_a +ready=random +seed=8 +then=nullskip_random +then_expect=eco``
     - ``random_a.expect.hex``, ``nullskip_random.eco.expect.hex``
   * - ``+test=nulls +ready=random +seed=10 +expect=eco +then=nullskip +then_expect=eco``
     - ``nulls.eco.expect.hex``, ``nullskip.eco.expect.hex``

The other nine runs are the base's own. The list is written by
``scripts/nullskip_runs`` from the design's runs and the pairs in
``mk/nullskip.mk``. The script fails when a case with its own expectation is
read by no run, when a new case is played by none, when a pair names a case that
no run plays alone, and when the list grows past twelve runs.

.. list-table::
   :header-rows: 1

   * - target
     - RTL and testbench
     - runs
   * - ``make nullskip-base``
     - base RTL, base testbench
     - the three new cases alone, with the base's expectations
   * - ``make nullskip-eco``
     - RTL with ``eco/*.patch``, testbench with ``eco/tb/*.patch``
     - the nine other runs of the base and the three above, twelve in all,
       which the ECO's sign-off configuration is to list
   * - ``make nullskip-compare``
     - base and patched RTL, base testbench
     - the eleven runs of the base whose cases expect the same records in both
       revisions, compared cycle for cycle (``scripts/compare_streams``)

The comparison leaves out ``nulls``, because its codes 4 to 7 meet null flags
and its records differ by design. Its timing is not compared by this target.
The other eleven runs use codes 4 to 7 too (``phases``,
``random_a``, ``random_b``), but never with a null flag, so the two revisions
must give the same streams. The ECO's paired runs are not compared as such.
Their first cases ``overflow`` and ``random_a`` are compared as the base runs
them, alone, and their second cases differ by design. ``NULLSKIP_SIM=sim-all``
runs the first two targets in the four-state simulator instead of Verilator.

Victim orders outside the miss-spread figure
============================================

The miss-spread figure is defined for one rotating order. To see whether it
holds for others, we changed the victim order of the miss_spread generator in
``model/gen_cases.py`` on scratch copies, one order per copy, and ran the
miss_spread case of each on the RTL with eleven store places in Verilator. The
case was otherwise the same, and the generator's own check confirmed that every
timed tuple evicts into the planned bank. The random permutations were drawn
from a generator of their own, with seeds 1 to 12. Every run passed.

.. list-table::
   :header-rows: 1

   * - victim bank of lane i in timed beat t
     - tuples per cycle
   * - (i + t) mod 4, the bench run
     - 4.000
   * - (i - t) mod 4
     - 4.000
   * - (i + t div 2) mod 4
     - 4.000
   * - (i + 2 t) mod 4, two banks per slice
     - 4.000
   * - a random permutation of the four banks in every beat, 12 seeds
     - 4.000 for every seed
   * - i, one bank per slice
     - 4.000

Every row sends exactly one victim to each bank in every beat, so at 4.0 every
bank takes a victim in every cycle. With lane i always on bank i, each slice
feeds one bank in every cycle, which five places per queue allow (GJE engine
specification, section Throughput). In the other orders a victim that waits
for a grant holds its place a little longer, and the eleven places of each
store were enough in every order measured. These orders have no bench run, and
an order outside this table has not been measured.

Victim bursts
=============

A victim queue place turns over in five cycles at best (GJE engine
specification, section Throughput). When one slice sends several victims to one
bank within a few cycles, S0 waits for a place, and a lane whose input has a
tuple in every cycle never wins those cycles back. Such bursts are rare in a
uniform stream, so the figures of ``workload`` and ``all_miss`` hide them. Three
cases replay streams in which they happen. Each keeps every rule of its probe
(GJE engine interface, section Throughput figures) and ends with a flush and a
drain whose records are checked. Each comes from a fixed stream seed
(``STREAM_SEEDS`` in ``model/gen_cases.py``), found by a search over streams of
its definition for one that ran below its bar with three places per queue.

.. list-table::
   :header-rows: 1

   * - case
     - probe and stream
     - bar
     - figure
   * - ``all_miss_burst``
     - The all-miss probe from empty slices, built as ``all_miss`` is: 2,048
       timed beats of distinct keys, uniform over slice index, bank and set,
       256 of them built. Stream seed 1275.
     - at least 3.0
     - 3.392
   * - ``all_miss_full_burst``
     - The all-miss probe from full slices. 64 untimed beats of other distinct
       keys first fill all 64 entries of every slice, which the generator
       checks in the model, so every timed tuple evicts a valid partial. 256
       keys of the whole run are built. Stream seed 161.
     - at least 3.0
     - 3.303
   * - ``workload_burst``
     - The sustained workload as the interface defines it, with another
       stream. Stream seed 854.
     - 4.0
     - 4.000

The figures are those of ``make probes`` in Verilator on the RTL with eleven
store places. Over 1,500 further streams of each definition (stream seeds 1 to
1,500) that RTL gave at least 3.299, 3.255 and 4.000, against 3.311, 3.257 and
4.000 with twelve places. The search script is not in the repository.

The bench prints a ``FIGURE`` line only for the four figures of the
interface, so ``scripts/probe_figures`` works from the line ``gje_tb: N timed
tuples from cycle A to B`` of each run and gives N / (B - A + 1), truncated to
three decimals as the bench does. A case passes when its run ends in ``BENCH
PASS`` with no error and its figure reaches the bar. The script also reads the
case's stimulus, and fails when the probe has fewer than 2,048 timed beats, when
a timed beat lacks a lane, carries a null flag or waits an idle cycle, when an
untimed word lies between timed beats, or when the case holds ``m_axis_tready``
low anywhere. The timed tuples, beats taken and records checked in the log must
equal those of the case, and every line of the log must be one that the script
knows. ``make probes-broken`` breaks a copy of a passing log or stimulus in six
ways (the log cut after three lines, the window line removed or garbled, the
verdict removed or turned into ``BENCH FAIL``, one idle cycle before the first
timed beat) and passes only when the script fails on each.

Result port at two columns
--------------------------

``m_axis_tdata`` is 288 bits at every column count, and columns at or above
COLUMNS read zero (GJE engine interface, sections Top ports and Result). In
Verilator a narrower port leaves the upper bits of the bench's 288-bit net at
zero and passes, so ``make probes-columns`` copies the RTL, sets COLUMNS = 2 in
the copy's package, writes that count's cases with the generator, and builds
the testbench with ``tb/gje_port_widths.sv``. That module is bound into
``gje_top`` and stops the run at time zero when ``s_axis_tdata``,
``s_axis_tkeep``, ``s_axis_tuser``, ``m_axis_tdata`` or ``m_axis_tuser``
differs from the interface's width. The target then runs every bench run of the
design in the copy except ``+test=workload``, whose fixed last-record cycle
depends on the RTL's timing (see below). With the 160-bit port of COLUMNS = 2
every run stopped with ``m_axis_tdata is 160 bits, the interface gives 288``.

::

    make probes [SIM_ROOT=CHECKOUT]          the burst cases, each held to its bar
    make probes-broken                       the figure check on broken inputs
    make probes-columns [SIM_ROOT=CHECKOUT]  the testbench at COLUMNS = 2

CI and ``make signoff`` run all three. The burst cases are not in the design's
list of bench runs, which already holds the twelve that sign-off takes. Each case
holds one stream, so an RTL that stalls on other bursts can still pass all
three. The probes and the width check run in Verilator only, and COLUMNS = 3 is
not checked.

Cases with a fixed last-record cycle
------------------------------------

The workload case fixes the cycle in which its last record is taken at 4330,
and the bench fails a run that takes it in any other cycle, so a revision that
changes the timing shows even where every record is right.

``store_reuse`` is the second case of the all_miss run (``+test=all_miss
+then=store_reuse``). Its lanes first alternate two built keys of two slice
indices, so every tuple hits without repeating the key before it and takes a place
of the victim store that it gives back. Then new keys whose entries hold keys of
banks 0 to 2 alone send four victims a cycle to three banks, which fills the
store, then such keys mix with the two keys again, which now take whatever place
is free, and then the new keys fill the store once more. No record shows a store
that loses or leaks a place, so the case fixes the cycle of its last record at
4721, a regression value of the RTL with eleven places. We tried copies of that
RTL in Verilator with the store's assertions off (``+verilator+noassert``), each
changed in all four slices. A store that never gives back place N after a hit
took the record in cycles 4723 to 4735 (N = 0 to 10, each its own copy), one that
never frees place N after a pop in 4724 or 4728, and one that never gives back a
place after a hit ended the run early. Each fails the case. A change in one slice
alone was not tried.

What a short run cannot reach
=============================

.. list-table::
   :header-rows: 1

   * - behaviour
     - reason
     - what stands in
   * - 64-bit SUM or COUNT wrapping in a bank accumulator
     - It needs about 2^32 maximum measures into one key, over 10^9 beats, far
       beyond a run of under 40 seconds.
     - The 64-bit adder's carry into bit 48 is reached in every bank by
       ``+test=overflow``, and wrapping is plain modulo arithmetic.
   * - bits 49 to 63 of a bank accumulator
     - A key passes 2^k only after 2^(k-32) + 1 maximum measures, so every
       further bit doubles the last query. Bit 60 needs 2^28 + 1 tuples, at
       least 2^26 + 1 beats with all four lanes on one key. The bench runs
       about 83,000 cycles a second, so that is about 13 minutes.
     - None. These bits come from the same 16-bit incrementer as bit 48. A
       stuck-at-0 fault on one of them passes every run.
   * - near overflow of a COUNT partial
     - Bits [47:32] of a count reach all ones only after 2^48 - 2^32 tuples.
     - The same rule on SUM, which ``+test=overflow`` reaches.
   * - wrap of the 32-bit victim counters in a bank summary
     - It needs 2^32 victims in one query.
     - None. The counters are plain incrementers.
   * - wrap of the 16-bit duplicate and rejected counters
     - It needs 65,536 such keys in one setup, over 16,000 build beats, each
       waiting for its reply. All runs together must finish in about 40
       seconds, and ``+test=overflow`` already takes about 400,000 cycles of that.
     - None. The counters are plain incrementers.
   * - other settings of COLUMNS
     - The bench runs at the package's setting, which is fixed once after the
       first synthesis.
     - None. Cases are regenerated if the setting changes.
   * - SRAM timing
     - The project's register-file and SRAM models have no delays, and the
       kit's views are typical only.
     - Static timing with the derated views (estimates).
   * - two resets at once, or a reset during a transfer between clocks
     - The engine has one clock and one reset, so neither exists.
     - Not applicable.

A full table (1,024 keys in every bank, four in every set) can be reached in
a short run, but no case builds one yet, so the drain of a full table with the
output stalled is not tested. It is listed here as a gap to close.

No other figure stands in this document. The throughput figures, coverage and
mutant results come from the runs above and are recorded with the run that made
them.
