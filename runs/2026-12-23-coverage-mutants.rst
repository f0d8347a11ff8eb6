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
