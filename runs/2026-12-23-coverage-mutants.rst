Coverage and surviving mutants
==============================

Coverage already passed at every level on the committed bench, so no stimulus
and no exclusion were added for it. The mutant check passed at every level too,
but left six survivors. Two of them, at the top, change only when records
leave the engine, by a few cycles. We answered those with a timing reference
in the workload run (commit 2b0852a). The other four cannot be reached by any
run of the bench, for the reasons below, and stay listed.

Commands, each with its own output folder, whose name is the run's name below::

  signoff run signoff/gje_bank.toml --only coverage -j 4 --out .../cov-bank
  signoff run signoff/gje_bank.toml --only mutants -j 4 --out .../mut-bank
  signoff run signoff/gje_top.toml --only bench,mutants -j 4 --out .../mut-top2
  signoff run signoff/gje_bank.toml --only bench,coverage,mutants -j 4 --out .../final-bank

and the same for the other levels. Every run is on the RTL of commit d2b2783,
except cov-top, which read the RTL of commit ba12202, before the top's checks
were made to wait for reset (no change in function).

Coverage
--------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - lines
     - branches
   * - gje_bank
     - cov-bank, final-bank
     - 100% (235 of 235)
     - 100% (91 of 91)
   * - gje_combine
     - cov-combine, final-combine
     - 100% (173 of 173)
     - 100% (91 of 91)
   * - gje_top
     - cov-top
     - 99.785% (929 of 931)
     - 98.724% (387 of 392)
   * - gje_top
     - final-top-cov
     - 99.793% (965 of 967)
     - 98.78% (405 of 410)

The top's last run leaves these unreached, and we believe no input reaches any
of them. They are not excluded, because the level passes without that.

* ``gje_phase_control.sv:242``, the first tuple beat held for build outcomes.
  A build beat is answered only when all its keys have outcomes, so none is
  outstanding when the next beat is read.
* ``gje_phase_control.sv:244``, the first tuple beat held for lane credits.
  A drain or reset returns every credit before the phase is setup again.
* ``gje_phase_control.sv:303``, a build key held for a bank credit. A beat
  carries at most four keys and a bank has four credits, which return before
  the keys' outcomes do.
* ``gje_phase_control.sv:359``, the default state of a seven-state machine.
* ``gje_output_stage.sv:94``, a new record arriving while two wait in the
  hold queue, which the arbiter's space rule prevents (and an assertion checks).

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - gje_bank
     - mut-bank, before
     - 29 of 30
     - 19 of 20
     - 28, 100
   * - gje_bank
     - final-bank, after
     - 29 of 30
     - 19 of 20
     - 28, 100
   * - gje_combine
     - mut-combine, before
     - 29 of 30
     - 20 of 20
     - 0
   * - gje_combine
     - final-combine, after
     - 29 of 30
     - 20 of 20
     - 0
   * - gje_top
     - mut-top, before
     - 27 of 30 (2 proved equivalent)
     - 20 of 20
     - 1, 4, 17
   * - gje_top
     - mut-top2, after
     - 29 of 30 (2 proved equivalent)
     - 20 of 20
     - 4

Caught by the new check
~~~~~~~~~~~~~~~~~~~~~~~

* gje_top 1, ``u_phase_control.settle[1]`` inverted. The status settle counter
  then runs 4, 5, 6, 3, 0, 1, 2 and reads zero after six cycles instead of
  four, so every flush and drain waits two cycles longer. The results do not
  change, and the workload took 4,772 cycles instead of 4,770.
* gje_top 17, bit 2 of the matcher's ``bank_above`` pointer stuck at 0. The
  round-robin order changes, so victims are granted in another order. The
  results do not change, the workload took 4,766 cycles and all_miss fell from
  2.331 to 2.323 tuples per cycle.

The specification fixes the results and their order but not the cycle in which
they leave, so no check of records could see these two. The project does
require every revision to keep the output streams cycle for cycle, so the
workload case now carries the cycle in which the RTL of commit d2b2783 takes
its last record (4,371), and the bench fails a run that differs by a cycle.
Both mutants failed that run in mut-top2. A copy of the case with the reference
set one cycle early failed as well::

  ERROR cycle 4770: last record taken in cycle 4371, the reference revision took it in cycle 4370
  BENCH FAIL 1 errors in test workload

A revision that changes the timing on purpose must update the reference in
``model/gen_cases.py``. The check compares one cycle only, so a change that
moves earlier records and still ends on the same cycle passes it.

Left as survivors
~~~~~~~~~~~~~~~~~

* gje_bank 28, ``build_free`` stuck at 1 in ``build_stored``. When a build finds
  its set full, the mutant sets the valid bit of way 0, which is already set.
  It would differ only if ``cfg_clear`` arrived between a build key's set read
  and its write, leaving a stale full row. The top never sends that, because a
  drain waits for every build outcome before its readout and clears only after
  it. A bench of the bank alone could reach it, but such a bench does not count
  at a release and would test a port sequence that the top never makes.
* gje_bank 100, ``input_victim`` stuck at 1 in ``key_enable``. The key RAM then
  reads in every cycle. Every user of its data (B0's compare, the build's
  compare and row write, the drain record) reads it in the cycle after a read
  that the original also makes, at the same address, so no output changes.
  The sign-off check sets such mutants aside when its analysis finishes, and
  here it did not.
* gje_top 4, bit 60 of a bank's 64-bit SUM stuck at 0. The bit is reached only
  when one accumulator passes 2^60. With measures of 2^32 - 1 on all four lanes
  that takes about 2^26 cycles, far beyond the 40 s that the twelve runs may
  take together.
* gje_combine 0, the clock of one victim queue slot's clock gate inverted. The
  slot then loads on the falling edge, half a cycle early, with the same data
  and enable. It would differ only if the slot were read in the cycle in which
  it loads. A slot loads only while it is the free place at the tail, and a pop
  needs an occupied head, so no cycle does both. Only timing analysis and the
  equivalence check can see this change.

The bench still takes 6 s for its twelve runs in Verilator (``make
verilate-all``), and all twelve passed in the simulator (``make sim-all``) and
in sign-off's bench check at every level.

Second pass on the survivors
----------------------------

We went back to the four survivors to look for a test that kills them. One
of them pointed at a gap that a test could close, and the overflow case now
closes it (commit 58df522). None of the four mutants could be killed. Three
are unreachable from the engine's ports, and one needs a run about twenty
times longer than the whole bench budget. All four stay listed, for the
reasons below.

Commands, each with its own output folder::

  signoff run signoff/gje_top.toml --only bench,mutants -j 4 --out .../mut-top3
  signoff run signoff/gje_bank.toml --only bench,mutants -j 4 --out .../mut-bank3
  signoff run signoff/gje_combine.toml --only bench,mutants -j 4 --out .../mut-combine3

All three ran on commit 58df522. The mutant numbers below are the ones these runs
print. The top's SUM survivor is number 5 there, and was number 4 above.

SUM bit 60 (gje_top 5, and the same family at gje_bank)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant holds ``sum[60]`` of ``u_bank1.column[1]`` at 0. A build writes zero
accumulators, and a SUM accumulator then only adds the partials of its key. A
partial is the sum of the measures that merged into it, so the accumulator is
the sum of the measures of every tuple of that key that left the slices
before the drain. No operand form gets there faster. MIN and MAX stay below
2^32, and COUNT adds one per tuple. Measures are below 2^32, so the
accumulator reaches 2^60 only after at least

  ceil(2^60 / (2^32 - 1)) = 2^28 + 1 = 268,435,457 tuples

of one key. A beat carries four tuples, so that takes at least 2^26 + 1 =
67,108,865 beats, with all four lanes on one key. The bench's repeat command
would keep the case file small. The simulator, however, runs the bench at
about 83,000 cycles a second (the overflow run, 399,439 cycles in 4.8 s), so
the run alone would take about 13 minutes against 40 s for all twelve. The
reference model takes every tuple in turn, at about 120,000 tuples a second in
``make cases``, so writing the expected records would take about 37 minutes
more. The mutant therefore stays listed.

While checking how far the bench does go, we found that it was closer to the
edge than we had thought. The overflow case stopped the keys of lanes 0 to 2
at 65,536 x (2^32 - 1) = 2^48 - 2^16, one tuple short of the adder's carry
into bits 63:48. Only bank 3 passed 2^48, because its key took one tuple more.
A stuck-at-0 fault on bit 48 or on that carry in bank 0, 1 or 2 alone would
have passed every run. The top's mutant check mutates one bank instance, so
it could draw such a fault. gje_bank's check mutates the module in all four
banks, where bank 3 already caught it.

The overflow case now ends with a query in which each lane sends one key of
its own bank, with measure 0xFFFFFFFF in all four SUM columns, for 131,072
beats. Every key ends at 2^49 - 2^17, and its second victim takes the carry.

We checked this on a scratch copy of the RTL with bit 48 of every bank's
merge result held at 0, running only the overflow case:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - before (commit 0422e4d)
     - BENCH FAIL 4 errors, all in bank 3 (stream 3)
   * - after (commit 58df522)
     - BENCH FAIL 8 errors, the four new ones in banks 0 to 3 at cycles
       398,167 to 398,170

The lines of the second run for the new query::

  ERROR cycle 398167: record 59 of stream 0 (segment 0) differs
  ERROR cycle 398168: record 61 of stream 1 (segment 0) differs
  ERROR cycle 398169: record 63 of stream 2 (segment 0) differs
  ERROR cycle 398170: record 65 of stream 3 (segment 0) differs
  BENCH FAIL 8 errors in test overflow

A copy with the carry into bits 63:48 removed gave the same 4 and 8 errors.
Bits 49 to 63 remain out of reach, since every further bit doubles the query,
and the test plan says so in its section on what a short run cannot reach.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - overflow run
     - 267,225 cycles, 3.6 s
     - 399,439 cycles, 4.8 s
   * - ``make verilate-all``, twelve runs
     - 5 s
     - 6 s
   * - wall time of the twelve runs in sign-off's bench check (top, bank,
       combine)
     - 5.2 s, 5.4 s, 5.0 s
     - 7.5 s, 7.5 s, 7.2 s

The new overflow case also passed in the simulator's four-state run (``make
sim TEST=overflow``, 399,439 cycles, 68 records checked, 0 errors). The other
eleven runs were not repeated there, because their cases did not change. The
null-skipping revision's bench passed with the new case as well (``make
nullskip-eco``, 12 runs in 9 s, 0 failed), and ``make nullskip-compare`` found
0 of 11 runs differing cycle for cycle from the base.

The sign-off figures are the sums of the runs' wall times in the bench logs,
without the build. The figures before come from the last sign-off bench
check on the earlier cases. Two earlier attempts at mut-top3 ended inside the
mutant check without a verdict, the first stopped on purpose to take the new
case, and the second for a reason its logs do not show.

Victim queue slot with an inverted clock (gje_combine 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant feeds the inverted clock to the clock gate of slot 0 in
``u_slice0``'s queue for bank 0. The gate's latch then follows the enable
while the clock is high, and the gated clock rises at the falling edge. So
the slot takes ``load_data`` in the middle of a cycle in which it is enabled,
not at the rising edge that ends it. Its enable and data come from flip-flops,
so it takes the same value half a cycle early.

The slot has one reader. ``head_data`` passes through an AND with the queue's
grant register into ``vic_data``, which is a register. The mutant can
therefore change ``vic_data`` only at a rising edge that ends a cycle in which
slot 0 both loads and is granted, that is with load, pop and head = tail = 0.
The queue's head equals its tail only when it is empty or full
(``a_request_nonempty``). A pop needs an occupied queue (``a_no_underflow``),
and a load never meets a full one (``a_reserve_not_full`` in the slice). So no
cycle does both, ``vic_data`` is the same at every edge, and no port of
gje_combine changes in any run that keeps those three assertions. They are
checked in every run of ``make verilate-all``.

A bench check inside the partition cannot see it either. In the mutant check
gje_combine is a flat netlist, so the bench has no path to the slot, and the
ports never differ. Only the equivalence check and timing analysis see this
change, so the mutant stays listed.

gje_bank 28 and 100
~~~~~~~~~~~~~~~~~~~

Neither could be killed. The reasons given above still hold on this revision.

* 28 sets a valid bit only when a build commit meets a full row. The row is
  read from the valid flops one cycle before the commit, and a victim in
  between makes the key read its set again. In that cycle the valid flops
  change only through a clear or a reset. A reset also drops the held key at
  the same edge, and the top sends a clear only after the drain, which waits
  for every build outcome. So the row is current at every commit, way 0 of a
  full row is already valid, and setting it again changes nothing.
* 100 reads the key RAM in every cycle. The only users of ``key_row`` are the
  build compare and row write, B0's compare and the drain record. Each uses it
  in the cycle after a read that the original also makes, at the same address,
  so the bank's ports are the same in every run.

Checks on scratch copies
~~~~~~~~~~~~~~~~~~~~~~~~

To confirm that the reasoning matches the RTL, each mutant was written into a
scratch copy of the RTL of commit 0422e4d and run through all twelve runs of
``make verilate-all``, where the RTL's assertions are checked. The copies are
not kept.

.. list-table::
   :header-rows: 1

   * - change in the copy
     - result
   * - slot 0 of every victim queue (16 queues) clocked on the inverted clock
     - 12 of 12 passed, no assertion failed
   * - ``build_free`` held at 1 in ``build_stored``
     - 12 of 12 passed
   * - ``input_victim`` held at 1 in ``key_enable``
     - 12 of 12 passed

Mutant runs
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - gje_top
     - mut-top3
     - 29 of 30 (2 proved equivalent)
     - 20 of 20
     - 5 (SUM bit 60)
   * - gje_bank
     - mut-bank3
     - 29 of 30
     - 19 of 20
     - 28, 100
   * - gje_combine
     - mut-combine3
     - 29 of 30
     - 20 of 20
     - 0

mut-combine3 was run the same way, with ``signoff/gje_combine.toml``. Every
level's bench check passed all twelve runs, and the scores and survivors are
those of the first pass. The new query killed no drawn mutant, because the only draw on bits 48
to 63 of a bank's merge is the bit 60 survivor.
