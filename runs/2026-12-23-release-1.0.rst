Release 1.0: both revisions from a clean checkout
=================================================

Release 1.0 is the base revision (gje_bank, gje_combine, gje_top) and the
null-skipping revision (gje_combine_eco, gje_top_eco) of commit 6199cac. Its
figures come from one ``make signoff`` in a fresh clone of that commit with an
empty build folder, run on 4 threads for layout and 12 for each sign-off::

  make signoff THREADS=4 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record

It ran from 19:27 to 21:13 (1 h 46 min): every level of both revisions to GDS in
25 minutes, the five sign-off runs one after the other in 75 minutes, then the
own checks in 6 minutes. A first attempt with ``SIGNOFF_FLAGS="--release --record"`` built the
layouts and was then refused by every sign-off run::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the build folder was emptied and the command run again with ``--record``
alone. The runs with the release bars followed, each against that record.

Verdicts
--------

::

  SIGNOFF PASS gje_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gje_combine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gje_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS gje_combine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gje_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS scan-shift-all
  PASS reset-xcheck
  PASS equiv-all
  PASS flat-timing
  PASS clock-report-gje_bank
  PASS clock-report-gje_combine
  PASS clock-report-gje_top
  PASS floorplan-gje_bank
  PASS floorplan-gje_combine
  PASS floorplan-gje_top
  PASS slvt
  PASS equiv-eco
  PASS eco-grid-check
  PASS flat-timing-eco
  PASS nullskip

``signoff/pending`` is empty. ``runs/signoff.csv`` holds the figures that these
runs recorded.

.. list-table:: Sign-off figures (ps for slack; setup at SS, hold at FF)
   :header-rows: 1

   * - level
     - setup
     - hold
     - IR drop
     - placed cells
     - power
   * - gje_bank
     - +20.7
     - +6.0
     - 0.73%
     - 18,948
     - 58.0 mW
   * - gje_combine
     - +20.8
     - +1.5
     - 0.82%
     - 62,171
     - 29.6 mW
   * - gje_top
     - 0.0 (lock-up latches, which borrow)
     - +6.1
     - 1.09% VDD, 1.13% VSS
     - 48,812
     - 266.8 mW (engine)
   * - gje_combine_eco
     - +5.2
     - +2.0
     - 0.82%
     - 62,292
     - 29.7 mW
   * - gje_top_eco
     - 0.0 (lock-up latches)
     - +6.1
     - 1.09% VDD, 1.13% VSS
     - 48,812
     - 266.8 mW (engine)

Flat timing across the levels gives the worst flip-flop at +9.2 ps at SS and
hold +1.4 ps at FF for the base, and +5.3 ps and +2.0 ps for the null-skipping
revision. SLVT is 4.7% of the engine's 186,775 cells. The scan chains shift in
simulation at every level (87,672 bits over 21,732 shifts at the top), and the
four-state reset run of the routed netlists checked 2,706 cycles.

The same layouts
----------------

The layouts of this run are the same files as those of the separate build of
the same scripts that 2026-12-23-top-grid-slew and the hand-off used, byte for
byte (first 12 hex digits of sha256)::

  50687a7425e3 gje_bank/final/gje_bank.def
  9ee49494fbbe gje_combine/final/gje_combine.def
  20eb955a212a gje_top/final/gje_top.def
  33e9a6495a64 gje_top/final/gje_top.v
  4fd6943296c1 gje_combine_eco/final/gje_combine.def
  8bdd1d2ea4f8 gje_combine_eco/final/gje_combine.v
  495fd6320e37 gje_top/final/gje_top.gds
  12ffc5daac71 gje_top_eco/final/gje_top.gds

Untouched levels of the null-skipping revision
----------------------------------------------

The null-skipping revision's sign-off reads the base's files for the top's
netlist, DEF and parasitics and for the banks, by the same paths, so they are
the base's byte for byte (sha256, first 16 hex digits)::

  33e9a6495a64c8db gje_top/final/gje_top.v
  20eb955a212a9583 gje_top/final/gje_top.def
  c064ecc2c345278b gje_top/final/gje_top.spef
  4cfddbdf10257e28 gje_bank/final/gje_bank.v
  50687a7425e3fa8c gje_bank/final/gje_bank.def
  27288b4c9c8e8e6e gje_bank/final/gje_bank.gds

The top's GDS holds the partitions' layouts, so the null-skipping top has a GDS
of its own, streamed from the same DEF with the ECO partition (``make
eco-top``). ``scripts/compare_gds_cells`` compared the two GDS files cell by
cell on this build: 362 cells, the top cell and both partitions' other cells
among them, are the same, and only ``gje_combine`` and five library cells placed
only inside it differ::

  differs: gje_combine (may differ)
  compare_gds_cells: PASS 362 cells the same in both

Without ``--differs gje_combine`` the same comparison fails, as it must::

  gje_combine differs (1428471 and 1436402 shapes and instances)
  compare_gds_cells: FAIL 6 cells differ; 362 cells are the same

This comparison was run by hand after the make run and is an own check
(``make eco-top-check``) from commit 47235e8 on.

The ECO partition itself: 121 cells added, none moved, and the frozen check
found no change in outline, pins, pin order, clock tree, placement, or the
wires on V6 to M9. Its netlist is proved equal to the patched RTL (16.1 s), and
its supply wiring equals the base's (``make eco-grid-check``).

Hand-off
--------

``make handoff`` ran in the same clone after the sign-off (its only local change
is ``runs/signoff.csv``, written by ``--record``) and gathered both revisions'
views with a manifest. Each stand-alone SDC agrees with the project's
constraints within 0.001 ps on every port path of every level, mode and corner.
The two revisions' top views have the same LEF pins and the same stand-alone SDC;
their Liberty files differ in arc values.

Runs with the release bars
--------------------------

After the make run, each configuration was run again in the same clone with
``signoff run signoff/LEVEL.toml --release -j 12``, one at a time, in the order
gje_bank, gje_combine, gje_combine_eco, gje_top, gje_top_eco. Each compares its
figures with the record (its record check now passes rather than standing as
not applicable)::

  SIGNOFF PASS gje_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gje_combine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gje_combine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS gje_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS gje_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They ran from 21:13 to 22:32. Release 1.0 passes the release bars at every level
of both revisions.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 6199cac with an empty home folder passed
26 of 26 steps in 36 minutes, while other runs shared the machine.

README table at release 1.0
---------------------------

This table of targets and measured results stood in the README at release 1.0.
Its figures come from the whole sign-off runs of this release (``make signoff``
at commit 6199cac from a clean checkout) unless the row names another run.

.. list-table:: Targets and measured results at release 1.0
   :header-rows: 1

   * - target (specification)
     - measured
     - run
   * - sign-off (the installed command, every check, both modes, SS, TT and FF)
     - base: gje_bank, gje_combine and gje_top SIGNOFF PASS; null-skipping:
       gje_combine_eco and gje_top_eco SIGNOFF PASS
     - run 2026-12-23-release-1.0
   * - core clock 833 ps, setup at SS with 5% OCV and 25 ps uncertainty
     - gje_bank +20.7 ps, gje_combine +20.8 ps, gje_combine_eco +5.2 ps, gje_top
       0.0 ps at lock-up latches, which borrow, and +9.2 ps at the worst
       flip-flop across the levels (flat timing; +5.3 ps for the null-skipping
       revision)
     - run 2026-12-23-release-1.0
   * - hold at SS, TT and FF with 8 ps uncertainty
     - gje_bank +6.0 ps, gje_combine +1.5 ps, gje_combine_eco +2.0 ps, gje_top
       +6.1 ps
     - run 2026-12-23-release-1.0
   * - timing across the levels (flat, final netlists and SPEF)
     - met in both modes at SS and FF for both revisions: setup 0.0 ps at
       lock-up latches (which borrow), +9.2 ps (base) and +5.3 ps
       (null-skipping) at a flip-flop, hold +1.4 and +2.0 ps at FF
     - run 2026-12-23-release-1.0
   * - scan shift 100 MHz
     - shift mode met at every level; every chain shifts in simulation (8 per
       level, top chains through all partitions)
     - run 2026-12-23-release-1.0
   * - static IR drop within 2.5% per rail (1.5% top, 1.0% per partition)
     - gje_bank 0.73%, gje_combine 0.82%, gje_combine_eco 0.82%, gje_top 1.09%
       on VDD and 1.13% on VSS, at the specification's SRAM power
     - run 2026-12-23-release-1.0
   * - SLVT at most 25% of cells
     - 6.9% gje_bank, 2.2% gje_combine, 4.4% gje_top, 4.7% over the engine of
       186,775 cells (``scripts/check_slvt``)
     - run 2026-12-23-release-1.0
   * - starting utilization 62% per partition
     - 62.12% gje_bank, 62.34% gje_combine (``make check-floorplan``)
     - run 2026-12-22-input-budget
   * - 5:1 strip, partition channels at most 12 um
     - 892 x 178.47 um, 5.0:1 (goal 4.95 to 5.05), 159,195 um2 (goal at most
       170,274); channels 8 and 9 um
     - run 2026-12-23-strip
   * - partitions route to M6, top to M7
     - routed with no router marker at every level; sign-off routing, DRC and
       LVS pass
     - run 2026-12-23-release-1.0
   * - SRAM clock pins ahead of the registers that feed them, by about 40 ps
     - every SRAM ahead of all its feeding registers; 47 of 49 lead their mean
       by 30 to 50 ps, two bank SRAMs by 23.8 and 51.2 ps
     - run 2026-12-23-sram-clock-lead
   * - 4 tuples per cycle while misses spread (sustained workload; every tuple a
       miss with the victims of each beat on four banks)
     - 4.000 and 4.000 at 4, 3 and 2 columns
     - run 2026-12-23-crossbar
   * - never below 1 tuple per cycle (all misses to one bank)
     - 1.036
     - run 2026-12-23-crossbar
   * - all misses spread uniformly (at least 3.0)
     - 3.063
     - run 2026-12-23-crossbar
   * - 148 SRAM macros
     - 148 (16 in u_combine, 33 in each bank)
     - run 2026-12-22-gje_bank-place, run 2026-12-22-gje_combine-place
   * - about 270,000 placed cells
     - 186,775 standard cells without taps and fill (48,812 top, 62,171
       u_combine, 18,948 each bank); the specification's size is corrected
     - the specification, section Sizing
   * - equivalence of every level's netlists with the RTL
     - proved for the synthesis and final netlists of each level, and by the
       sign-off's equiv and rtl checks; the ECO netlist proved equal to the
       patched RTL
     - run 2026-12-23-release-1.0
   * - coverage and mutants at the sign-off bars
     - pass at every level of both revisions; four survivors listed with their
       reasons
     - run 2026-12-23-release-1.0, run 2026-12-23-coverage-mutants
   * - no control output unknown after reset (four-state)
     - none, on the RTL and on the routed netlists
     - run 2026-12-23-release-1.0
   * - null-skipping revision: ECO of at most 400 cells on the frozen combining
       partition
     - 121 cells added and none moved; proved equal to the patched RTL;
       placement, pins, outline, clock tree and V6 to M9 unchanged, the supply
       wiring unchanged; its cases pass and the base's twelve runs keep their
       output streams cycle for cycle
     - run 2026-12-23-eco, run 2026-12-23-release-1.0
   * - hand-off views of both revisions
     - GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, DEF, stand-alone
       SDC and timing reports per mode and corner, with a manifest; the
       stand-alone SDC agrees with the project's within 0.001 ps on every port
       path
     - ``make handoff``, run 2026-12-23-release-1.0

Not checked
-----------

* The drc check runs the deck on 324 of the top's 1,620 windows, which the
  command draws; the other windows of the two tops were not checked.
* Timing and power of the SRAMs rest on their typical-only views and the
  specification's power figures, so those figures are estimates.
* Four mutants survive, with reasons in 2026-12-23-coverage-mutants: bank SUM
  bit 60 (needs about 2^26 beats), bank 28 and 100, and the inverted clock of
  one victim queue slot's gate. Stuck-at faults on accumulator bits 49 to 63 are
  reached by no bench run.
