Release 1.1: both grades from clean checkouts of one commit
===========================================================

Release 1.1 adds the DDR5-5600 grade (714 ps) to the DDR5-4800 grade of release
1.0 (833 ps), both revisions of each, from one commit: 467f0af. The RTL, the
testbench and the scripts are the same for both grades; ``GRADE`` chooses the
period, the port budgets inside the partitions and the layout settings of
``flow/common/grade.tcl``.

Each grade was built in a fresh clone of commit 467f0af beside the locked limits
(so the lock check is judged), with an empty build folder, 4 threads for layout
and one sign-off run at a time.

DDR5-5600: make signoff with the record
---------------------------------------

::

  make signoff GRADE=5600 THREADS=4 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record

It ran from 14:19 to 16:27 (2 h 8 min): every level of both revisions to GDS in 23
minutes, the five sign-off runs one after the other in 97 minutes, then the own
checks in 8 minutes. Verdicts as the command printed them::

  SIGNOFF PASS gje_bank_5600: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS gje_combine_5600: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS gje_top_5600: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS gje_combine_eco_5600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gje_top_eco_5600: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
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
  PASS eco-top-check
  PASS flat-timing-eco
  PASS nullskip
  PASS scan-inputs

``signoff/pending`` is empty. The figures that these runs recorded are the
``*_5600`` rows of ``runs/signoff.csv``.

.. list-table:: Sign-off figures at 714 ps (ps for slack; setup at SS, hold at the worst corner)
   :header-rows: 1

   * - level
     - setup
     - hold
     - IR drop
     - placed cells
     - power
   * - gje_bank_5600
     - +3.2
     - +10.7 (FF)
     - 0.54%
     - 19,494
     - 68.1 mW (60.1 mW of it the SRAMs)
   * - gje_combine_5600
     - +17.6
     - +3.3 (FF)
     - 0.67%
     - 61,956
     - 36.2 mW (18.8 mW the SRAMs)
   * - gje_top_5600
     - 0.0 at the lock-up latches, which borrow
     - +5.9 (FF), +19.0 at SS
     - 1.13%
     - 61,349
     - 315.1 mW, the engine at the sustained workload
   * - gje_combine_eco_5600
     - +17.6
     - +3.3 (FF)
     - 0.67%
     - 62,075
     - 36.2 mW
   * - gje_top_eco_5600
     - 0.0 at the lock-up latches
     - +5.9 (FF), +19.0 at SS
     - 1.13%
     - 61,349 (the base top's)
     - 315.1 mW, the engine

gje_top_5600 also gives the strip's goals (159,195 um2, 4.998:1), throughput
4.000 on the workload and while misses spread, 1.036 on one bank and 3.063 with
every tuple a miss, and a mean clock arrival at the registers of 529.1 ps at SS,
377.0 ps at TT and 291.6 ps at FF. gje_combine_eco_5600 records 119 cells added
and moved by the null-skipping ECO (limit 400).

Flat timing across the levels (own checks flat-timing and flat-timing-eco) gives,
for both revisions alike, setup 0.0 ps at the lock-up latches and +2.4 ps at the
worst flip-flop at SS, and hold +3.3 ps at FF and +16.1 ps at SS, in both modes.
SLVT (own check slvt): base 10.4% gje_bank, 11.3% gje_combine, 12.3% gje_top,
11.3% of the engine's 201,281 cells; null-skipping 12.0% gje_combine_eco, 11.5%
of 201,400 cells. The null-skipping ECO stage: 119 cells added, 0 moved, 462
resized, setup +17.35 ps at SS and hold +3.31 ps at FF after its repair.

DDR5-4800: the same layouts as release 1.0
------------------------------------------

In a second fresh clone of commit 467f0af, ``make layout-all THREADS=4`` built
every level of both revisions in 19 minutes. The files are release 1.0's byte for
byte (first 12 hex digits of sha256, as in 2026-12-23-release-1.0)::

  50687a7425e3 gje_bank/final/gje_bank.def
  9ee49494fbbe gje_combine/final/gje_combine.def
  20eb955a212a gje_top/final/gje_top.def
  33e9a6495a64 gje_top/final/gje_top.v
  4fd6943296c1 gje_combine_eco/final/gje_combine.def
  8bdd1d2ea4f8 gje_combine_eco/final/gje_combine.v
  495fd6320e37 gje_top/final/gje_top.gds
  12ffc5daac71 gje_top_eco/final/gje_top.gds

``make own-checks`` in that clone passed all 17 own checks, with release 1.0's
figures: flat timing +9.2 ps (base) and +5.3 ps (null-skipping) at the worst
flip-flop at SS, 0.0 ps at the lock-up latches, hold +1.4 and +2.0 ps at FF;
SLVT 4.7% (base) and 5.1% (null-skipping) over the engine.

Since the layouts are release 1.0's, the 4800 grade was not run again with
``--record``: its rows in ``runs/signoff.csv`` are release 1.0's, and the runs with
the release bars below compare these layouts with them.

Runs with the release bars
--------------------------

After the record run, each configuration of the 5600 grade ran alone in the same
clone with ``signoff run signoff/NAME.toml --release -j 12``, in the order bank,
combining partition, null-skipping partition, top, null-skipping top, each
comparing its figures with the record above (the clone's ``runs/signoff.csv``,
committed after it)::

  SIGNOFF PASS gje_bank_5600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS gje_combine_5600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS gje_combine_eco_5600: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS gje_top_5600: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS gje_top_eco_5600: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They ran from 16:28 to 17:55. The 5600 grade passes the release bars at every
level of both revisions.

The checks of gje_top_5600's run with the release bars, as the command printed
them (seconds from the run's start)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 40 s
  PASS  structure    7 of 7 items passed, 54 s
  PASS  design       14 of 14 items passed, 67 s
  PASS  placement    4 of 4 items passed, 73 s
  PASS  bench        15 of 15 items passed, 82 s
  PASS  crossings    2 of 2 items passed, 104 s
  PASS  coverage     3 of 3 items passed, 118 s
  PASS  equiv        6 of 6 items passed, 150 s
  PASS  rtl          6 of 6 items passed, 165 s
  PASS  electrical   13 of 13 items passed, 208 s
  PASS  parasitics   3 of 3 items passed, 212 s
  PASS  slack        36 of 36 items passed, 217 s
  PASS  corners      11 of 11 items passed, 218 s
  PASS  grid         7 of 7 items passed, 246 s
  PASS  gatesim      24 of 24 items passed, 408 s
  PASS  power        3 of 3 items passed, 447 s
  PASS  macros       11 of 11 items passed, 487 s
  PASS  exceptions   3 of 3 items passed, 537 s
  PASS  constrained  19 of 19 items passed, 545 s
  PASS  clocks       10 of 10 items passed, 545 s
  PASS  sdc          20 of 20 items passed, 547 s
  PASS  mutants      2 of 2 items passed, 616 s
  PASS  routing      5 of 5 items passed, 700 s
  PASS  ir           2 of 2 items passed, 759 s
  PASS  lvs          7 of 7 items passed, 879 s
  PASS  drc          3 of 3 items passed, 1660 s
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS gje_top_5600: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the 4800 clone, whose layouts ``make layout-all`` had built, one command ran
the five configurations with the release bars against release 1.0's record and
then every own check again::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12 THREADS=4

It ran from 17:55 to 19:17: the layout step found every level built (it ran the
partitions' fix stages again with the same result, the fault that commit 2358ba6
removes), the five sign-off runs took 75 minutes and the own checks 6::

  SIGNOFF PASS gje_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gje_combine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gje_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS gje_combine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS gje_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and all 17 own checks passed again. The 4800 grade passes the release bars at
every level of both revisions from commit 467f0af, with the same check counts as
release 1.0's runs with the release bars.

Hand-off of the DDR5-5600 grade
-------------------------------

``make handoff GRADE=5600 THREADS=4`` ran in the 5600 clone after the record run
(3 minutes) and gathered both revisions' views under ``build/5600/handoff`` with
a manifest of 104 files; the manifest names commit 467f0af with local changes,
which are the ``runs/signoff.csv`` rows that ``--record`` wrote. Each stand-alone
SDC agrees with the project's constraints within 0.001 ps on every port path of
every level, mode and corner (1,220 port paths at the top). The two revisions'
top views have the same LEF pins (615) and the same stand-alone SDC files; their
Liberty files differ in arc values, and the combining partitions' SDC files differ
by the mean clock arrival that their port delays are counted from (338.3 and
338.4 ps at SS).

Before make handoff, its layout step ran each partition's fix stage again,
although nothing had changed: a database that the fix stage copies unchanged from
the route stage kept the route stage's date, older than the stage's stamp. Its
content came out the same, so no later stage ran, and the sign-off beside it read
unchanged files. Commit 2358ba6 gives the copy the run's date; a second make then
runs nothing, and the 4800 bank's DEF is still 50687a7425e3.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 467f0af with an empty home folder passed 49
of 49 steps in 44 minutes, while the 5600 layouts and sign-off shared the
machine, and on a clean clone of commit 2358ba6 49 of 49 in 45 minutes, at the
lowest scheduling priority beside the 5600 runs with the release bars.

Not checked
-----------

* The 4800 grade's ``--record`` runs were not repeated; its record is release
  1.0's, on byte-equal layouts.
* The 5600 own checks ran in the record run, not again after the runs with the
  release bars (the files did not change between them).
* The drc check runs the deck on the windows that the command draws at each top
  (324 of 1,620); the other windows were not checked.
* Timing and power of the SRAMs rest on their typical-only views and the
  specification's power figures, scaled to the clock at 5600, so those figures
  are estimates.
* The bank keeps only +3.2 ps of setup at SS at 5600.
* Four mutants survive, with reasons in 2026-12-23-coverage-mutants; the RTL
  and testbench are release 1.0's, so they are the same at both grades.
