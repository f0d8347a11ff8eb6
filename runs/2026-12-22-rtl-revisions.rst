RTL revisions after the first layouts
=====================================

Each revision below was run through all twelve bench runs in Verilator
(``make verilate-all``). A restructuring that must not change behaviour was
compared with its predecessor cycle for cycle by ``scripts/compare_streams
BEFORE AFTER``, which traces every m_axis transfer and every change of
``s_axis_tready`` in every run.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cause
     - comparison with the predecessor
   * - de43e04
     - the first tuple beat passes on in the cycle the probe phase begins
     - one cycle lost at the start of the probe (workload 3.998)
     - changes the cycle of the first beat; workload 4.000
   * - 36cb74c
     - slice boundary victim register without a clock gate on the grant
     - 952 endpoints from ``vic_grant`` missed by up to 160 ps after the tree
       (gating check setup 72 ps)
     - 0 of 12 runs differ
   * - 0438d1a
     - bank key row built way by way with constant indices
     - synthesis read the indexed part-select differently from simulation and
       lost build keys in the netlist (found by the mutant check's netlist)
     - 0 of 12 runs differ
   * - cd609f9
     - both partitions' boundary input registers load every cycle, without a
       clock gate
     - ``vic_valid`` into a gate enable missed by 124 ps at routing in the bank,
       the lane inputs by about 50 ps in the slices
     - 0 of 12 runs differ
   * - ba12202
     - the slice registers ``vic_grant`` at the pin, the top steers a cycle
       later and masks a granted pair for three cycles; victim queues of three
       places
     - the 224-bit select from the grant port missed by 104 ps at routing
     - changes the timing between the levels by design, so the streams differ
       in cycle; every run passes and the figures are below

.. list-table:: Bench figures (Verilator)
   :header-rows: 1

   * - revision
     - tuples_per_cycle
     - tuples_per_cycle_all_miss
     - tuples_per_cycle_one_bank
   * - d5593ba (reservation only where a victim is possible)
     - 3.998
     - 2.292
     - 1.035
   * - de43e04
     - 4.000
     - 2.292
     - 1.035
   * - grant registered, two places (trial, not committed)
     - 3.996
     - 2.041
     - 1.035
   * - ba12202 (grant registered, three places)
     - 4.000
     - 2.331
     - 1.036

The all-miss figure is below the 3.0 that the specification states and is open
in signoff/pending.

The mutant check (``signoff run --only mutants``) passed at every level, at
gje_bank in 139 s and gje_top in 597 s on commit 0438d1a's RTL, and at
gje_combine in 79 s in the clean CI run of commit 354e168. The bars allow a few
survivors, but each one still needs a better test, which this revision has not
written:

* gje_bank 28: ``build_free`` stuck at 1 in the logic of ``build_stored``.
* gje_bank 100: ``input_victim`` stuck at 1 in the logic of ``key_enable``.
* gje_top 1: ``u_phase_control.settle[1]`` inverted.
* gje_top 4: bit 60 of a bank's 64-bit SUM stuck at 0, which no short run can
  reach (see the test plan).
* gje_top 17: bit 2 of the matcher's ``bank_above`` pointer stuck at 0.
* gje_combine 0: the clock of a queue slot's clock gate inverted, a half-cycle
  shift that a zero-delay simulation cannot show.
