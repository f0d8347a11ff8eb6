Crossbar: queue level, grants in flight and a second match pass
================================================================

Cause
-----

The all_miss run gave 2.331 tuples per cycle against the specification's 3.0.
Over its window (cycles 1133 to 4645) a bench monitor counted 2.247 grants per
cycle, 28.9% of bank-cycles idle because the single round-robin pass left a
declined bank unmatched, and 11.7% idle because the matcher masked a pair for
three cycles after its grant. Slices waited for a queue place in 24.0% of
slice-cycles, so lane credit ran out and the input stage waited in 41.7% of
cycles.

Change
------

Each slice posts its whole queue level (``vic_request`` for at least one victim,
``vic_waiting`` for two and three), driven by the queue's level flops. The top
registers it and treats a pair as eligible while its posted level exceeds its
grants in flight (``vic_grant``, ``grant_last``, ``grant_before_last``), which
replaces the three-cycle mask. The banks and slices left unmatched by the first
pass run a second offer and accept on the same pointers. S0 counts the pop of
the current cycle: ``bank_blocked = ~grant & (full | (s1_reserve & last_free))``.
The cycle model ``model/xbar_model.py`` predicted 3.062 for all_miss and 1.036
for one_bank.

Figures
-------

Verilator, ``make verilate-all`` and ``make column-figures COLUMN_COUNT=4``, all
twelve runs pass.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - tuples_per_cycle
     - 4.000
     - 4.000
   * - tuples_per_cycle_miss_spread
     - 4.000
     - 4.000
   * - tuples_per_cycle_all_miss
     - 2.331
     - 3.063
   * - tuples_per_cycle_one_bank
     - 1.036
     - 1.036
   * - workload last record (cycle)
     - 4371
     - 4339

The same figures come at every column count that the specification accepts
(``make column-figures COLUMN_COUNT=N``, all twelve runs passing at each, on
commit 53fe8b8):

.. list-table::
   :header-rows: 1

   * - COLUMNS
     - tuples_per_cycle
     - tuples_per_cycle_miss_spread
     - tuples_per_cycle_one_bank
     - tuples_per_cycle_all_miss
   * - 4
     - 4.000
     - 4.000
     - 1.036
     - 3.063
   * - 3
     - 4.000
     - 4.000
     - 1.036
     - 3.063
   * - 2
     - 4.000
     - 4.000
     - 1.036
     - 3.063

The workload's reference moved to 4339. That value is a regression value of this
RTL, because the model leaves out flushes.

Record comparison
-----------------

The change cannot match its predecessor cycle for cycle, so the records were
compared by content and by order within each ``m_axis_tuser`` stream
(``scripts/compare_streams --records``, base against this revision). Eleven of
twelve runs give the same records. The run ``+test=reset +ready=random
+seed=11`` differs: the new revision sends one more bank 3 result (cycle 2051)
before a reset that cuts the query at a fixed cycle, and the bench checks only
what arrived before such a reset, so both sides pass.

Synthesis
---------

The matcher alone, synthesized with the project's script at SS, meets 833 ps
with 608 cells (128 flops, area 74.2) against 328 cells (96 flops, area 45.4)
before. It also meets a 450 ps clock and misses 300 ps by 95 ps, so its
register-to-register path is about 400 ps by the synthesis estimate and no
timing fallback is built. gje_combine synthesizes to 44,262 cells (17,785
registers, area 11,012.5) and meets 833 ps with 6 ps to spare by the layout
estimate, its latest path being the slice merge as before.

Other runs
----------

``make sim-all`` (the simulator, four states) passes all twelve runs.
``make reset-xcheck-rtl`` passes (2,706 cycles, 30 records, 2 drain replies).
``make nullskip-base`` passes its three runs. ``make nullskip-compare`` fails
with "no RTL patch in eco/", because the null-skipping patch is not yet redone on
this base.

Not run
-------

The top's synthesis and layout with the new matcher are in run
2026-12-23-signoff-strip. Column figures at 3 and 2 columns first failed in case
generation, because the null-skipping worked example assumed four columns; the
generator now allows fewer columns (commit 53fe8b8), as the first worked example
already did. The reset bench on the netlist was not run on this revision.

Sign-off's bench, coverage and mutants checks pass at both levels (``--only
bench,coverage,mutants``). gje_top catches 29 of 30 mutants (2 more proved
equivalent) and 20 of 20 control mutants. The survivor is
``u_bank1.column[1].u_column.sum[60]`` stuck at 0. gje_combine catches 29 of 30
and 20 of 20, and its survivor is the clock of one queue slot's clock gate
inverted. Neither survivor lies in the changed logic, and neither has a new
test yet.
