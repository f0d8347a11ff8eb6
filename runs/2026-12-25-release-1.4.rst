Release 1.4: the corrected workload case, u_combine back at 171 um, and port paths with setup in hand at the top
================================================================================================================

Release 1.3 ended with every configuration SIGNOFF OPEN. Release 1.4 mends the
four causes: the locked workload case fixed a last-record cycle that the victim
store no longer gave, the combining partition had grown to 175 um and missed its
4800 die-area goal, flat timing of the null-skipping revision at 5600 missed
setup at seven outputs, and the 5600 top's hand-off timing report read one output
0.9 ps short. Every level of both grades and both revisions was laid out again in
the main build folder at 4 threads, and the sign-off runs with ``--record`` ran on
those files, up to four side by side at ``-j 2`` to ``-j 4``.

The workload case
-----------------

The locked workload case now fixes its last record at cycle 4330, the cycle in
which the victim store of commit 82f0a77 takes it, and ``make cases`` writes the
locked file byte for byte with ``REFERENCE_LAST_RECORD["workload"] = 4330``. With
the run passing, ``workload_activity`` and the three ``activity_`` configurations
went: power and IR drop take the workload run's activity again, the
null-skipping runs play the workload itself, and coverage and mutants run on the
design's twelve runs in sign-off and CI. ``store_reuse`` moved into those runs as
the second case of all_miss. signoff/pending lost the rows of the workload run
and the top's tuples_per_cycle goal (commit a96a300)::

  PASS  bench        15 of 15 items passed, 638 s      (gje_combine)
  figures: bench_tuples_per_cycle=4 ... bench_cycles=4729

Die area of the combining partition
-----------------------------------

The store of twelve places per slice took u_combine to 63.8% at the start of
placement in 171 um, so release 1.3 drew it 175 um wide (21,168 um2 against the
goal of 20,685). The store's places are most of the partition's area: one place
in each slice is 896 scan flops, 327 um2 at the start of placement, against the
157 um2 that would bring 63.8% under the window's 63%. The
ordering logic that the store added (about 450 flip-flops) could not be made small
enough to give that back, so the store keeps eleven places per slice (commit
dceccbc):

.. list-table:: u_combine at 4800, synthesis and the start of placement at 171 um
   :header-rows: 1

   * - store
     - cells
     - registers
     - area (um2)
     - starting utilization
   * - twelve places (release 1.3)
     - 46,200
     - 18,233
     - 11,272.3
     - 63.8%
   * - eleven places
     - 44,660
     - 17,333
     - 10,977.0
     - 61.99% (62.07% at 5600)

Throughput in Verilator, twelve places against eleven:

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - twelve places
     - eleven places
   * - tuples_per_cycle (workload), last record
     - 4.0
     - 4.000, cycle 4330
     - 4.000, cycle 4330
   * - tuples_per_cycle_all_miss
     - 3.0
     - 3.439
     - 3.413
   * - tuples_per_cycle_one_bank
     - 1.0
     - 1.037
     - 1.037
   * - tuples_per_cycle_miss_spread, and 16 other per-beat orders
     - 4.0
     - 4.000
     - 4.000
   * - all_miss_burst, all_miss_full_burst, workload_burst (make probes)
     - 3.0, 3.0, 4.0
     - 3.364, 3.287, 4.000
     - 3.392, 3.303, 4.000
   * - least of 1,500 streams of each burst definition
     - 3.0, 3.0, 4.0
     - 3.311, 3.257, 4.000
     - 3.299, 3.255, 4.000

The same figures hold at two and three columns (``scripts/column_figures``).
Against twelve places nine of the twelve bench runs are the same cycle for cycle
(``scripts/compare_streams``), and in the other three every record is the same in
content and order (``--records``). ``store_reuse`` now fixes its last record at
cycle 4721. Copies of the RTL with the store's assertions off, each changed in all
four slices, take it in cycles 4723 to 4735 when a place N (0 to 10) is never
given back after a hit, in 4724 or 4728 when it is never freed after a pop, and
end early with a leak on every hit.

The design review of the change (GJE engine design review, rows P-1 to P-5)
found no deadlock or lost victim, and showed that misses even only over several
beats need the twelfth place: bank rounds give 3.575 with eleven places and
4.000 with twelve, staggered rounds of six 2.823 and 3.266. The specification's
even spread is per beat, and it now gives the derivation and these figures. Both
are weaknesses of this release.

Port paths at the top
---------------------

The top's ECO padded hold on output paths in its later rounds with the SDC's own
budgets, while its first round and its setup repair kept 25 ps more outside. At
714 ps the last pads of those rounds took the output paths to 0 ps: the hand-off
report, with the flow's extraction, read ``m_axis_tdata[17]`` at -0.9 ps, six
delay cells behind its register::

  52.9  591.7 ^ u_output_stage.u_out_record.q[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
  ...   hold34988, hold38935, hold_pad43468 (HB1xp67), hold_pad43972, hold_pad44340, hold_pad45385 (BUFx2)
  0.4  789.2 v m_axis_tdata[17] (out)      required 788.3, slack -0.9

Flat timing takes its reference register from the whole engine, in u_bank1 for
the null-skipping revision, whose clock path parts from the output stage's at
the tree's first level, so its pessimism removal was 12.5 ps against 21.7 ps and
the same path read -10.8 ps. The pads now judge setup room with the ports' 25 ps
in every round (commit 02e22e1). The first 4800 ECO on the new floorplan then
stopped, because a hold pad for ``scan_out[4]`` stood beside its driver in the
9 um channel east of u_combine and gave the port 347 ps of slew in shift mode; the
shift-mode slew sizing now also runs after each round of pads.

.. list-table:: Port paths, release 1.3 against 1.4 (ps)
   :header-rows: 1

   * - check
     - release 1.3
     - release 1.4
   * - 5600 hand-off report, worst port setup at SS (both revisions)
     - -0.9 (m_axis_tdata[17])
     - +24.6 (scan_out[6]); m_axis_tdata[17] +46.1
   * - 5600 hand-off report, worst port hold at FF
     - +10.5 (s_axis_tkeep[9])
     - +9.7 (m_axis_tdata[216])
   * - flat timing 5600, null-skipping, setup at SS without latches
     - -10.8 (seven outputs)
     - +12.8
   * - flat timing 5600, base, setup / hold
     - +0.3 / +3.1
     - +12.8 / +3.0

Layout
------

The banks' layouts did not change: their final DEF and GDS at both grades are
byte for byte those of release 1.3. The combining partitions were laid out again
at 171 um, and the null-skipping ECO closed in metal only at both grades: 48 OA21
and 4 buffer spares used, no cell added, moved, resized or removed, 179 (4800) and
182 (5600) nets routed again by sign-off's count. The tops were laid out again on
the new partitions:

.. list-table:: The top's repair, release 1.3 against 1.4 (4800)
   :header-rows: 1

   * - step
     - release 1.3
     - release 1.4
   * - route stage: setup ends failing before repair
     - 44
     - 39
   * - route stage: buffers inserted, cells resized
     - 14,565, 12,509
     - 3,342, 5,043
   * - ECO: hold buffers by the repair, pads
     - 12,175, 419
     - 9,913, 419
   * - placed cells of the top (spares included)
     - 65,943
     - 52,276

At 5600 the top has 49,246 cells (66,051 in release 1.3). The ECO's hold buffers
stand in front of scan inputs: the twenty worst ends before the ECO are SI pins
of the bands' gated result registers at both grades (at FF, -60.8 ps at
``g_band[1].u_result_buffer.g_entry[1].u_entry.q[94]/SI`` at 4800, -53.9 ps at
``g_band[2].u_south_band.u_capture_data.q[90]/SI`` at 5600), whose clock comes
later than that of the flop before them on the chain. The chains are stitched by
location, not by clock arrival; this was read from the ECO's reports and not
traced further.

Sign-off
--------

Each configuration ran ``signoff run signoff/NAME.toml --record -j 2`` to ``-j 4``
on its final files, up to four side by side. All ten end SIGNOFF PASS, with
signoff/pending empty::

  SIGNOFF PASS gje_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gje_combine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gje_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS gje_combine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gje_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS gje_bank_5600: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS gje_combine_5600: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS gje_combine_eco_5600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gje_top_5600: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS gje_top_eco_5600: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Two runs did not count. The first gje_top run was stopped by the kernel when
memory ran out beside four other sign-off runs, and ran again. The first
gje_top_5600 run started while its partitions' runs were still going, and failed
``levels`` (``no run of its own has judged this GDS``); it ran again after they
had passed.

.. list-table:: Sign-off figures (ps; setup at SS, hold at FF, both modes; release 1.3 in brackets)
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - IR drop
     - placed cells
     - power
   * - gje_bank
     - +12.6 (+12.6)
     - +3.4 (+3.4)
     - 0.81% (0.81%)
     - 20,120
     - 58.3 mW
   * - gje_combine
     - +23.0 (+15.9)
     - +4.4 (+4.6)
     - 0.44% (0.63%)
     - 61,799
     - 31.0 mW
   * - gje_combine_eco
     - +21.9 (+18.4)
     - +4.4 (+4.6)
     - 0.44% (0.63%)
     - 61,799
     - 31.0 mW
   * - gje_top, gje_top_eco
     - 0.0 at the lock-up latches (0.0)
     - +7.5 (+10.3)
     - 1.03% (1.17%)
     - 52,276
     - 270.4 mW, engine (270.9)
   * - gje_bank_5600
     - +3.8 (+3.8)
     - +12.4 (+12.4)
     - 0.55% (0.55%)
     - 20,917
     - 67.9 mW
   * - gje_combine_5600
     - +33.1 (+35.6)
     - +3.4 (+4.5)
     - 0.65% (0.73%)
     - 63,132
     - 37.1 mW
   * - gje_combine_eco_5600
     - +34.6 (+33.8)
     - +3.4 (+4.4)
     - 0.65% (0.73%)
     - 63,132
     - 37.1 mW
   * - gje_top_5600, gje_top_eco_5600
     - 0.0 at the lock-up latches (0.0)
     - +2.9 (+3.1)
     - 1.10% (1.21%)
     - 49,246
     - 315.9 mW, engine (316.7)

The bank's two and the top's known mutant survivors remain (notes of the mutants
check, which passes): ``build_free`` stuck at 1 in the bank's ``build_stored``
term, the key SRAM's read enable stuck on, and at the top bit 60 of a bank
column's sum stuck at 0, which no run of under 40 seconds reaches (GJE engine test
plan, section What a short run cannot reach). The combining partition's store
survivor of release 1.3 no longer survives.

Own checks and hand-off
-----------------------

``make own-checks THREADS=4`` ran all 20 own checks at each grade on the final
files, before the hand-off runs below: all pass at both grades. Flat timing (ps):

.. list-table::
   :header-rows: 1

   * - grade, revision
     - setup at SS, latches / other ends
     - hold at FF / SS
     - scan_en hold at FF / SS (43,273 ends)
   * - 4800 base
     - 0.0 / +5.9
     - +4.4 / +14.3
     - +20.7 / +49.8
   * - 4800 null-skipping
     - 0.0 / +5.9
     - +4.4 / +14.3
     - +20.6 / +49.7
   * - 5600 base
     - 0.0 / +12.8
     - +3.0 / +17.4
     - +25.5 / +42.4
   * - 5600 null-skipping
     - 0.0 / +12.8
     - +3.0 / +12.8
     - +25.8 / +37.9

``make handoff THREADS=4`` and ``make handoff GRADE=5600 THREADS=4`` ran in the
main build folder on these layouts. Every timing report of every level, mode and
corner meets setup and hold, and every stand-alone SDC agrees with the project's
constraints within 0.001 ps (30 of 30 cases at each grade).

A first hand-off run was made with ``THREADS=2``. The layout stamps hold the
thread count, so it ran the partitions' and tops' stages again at two threads
before it was stopped, and a second run at four threads ran them again. The
partitions' route stage wrote its DEF into ``final/``, so where the fix stage's
database came out the same and the final stage did not run, the routed DEF
stood in place of the final one: the 5600 bank's final DEF no longer matched its
GDS (sha256 ad6cd53e... against the final 2b162eb9...). The route stage now
writes that DEF beside its parasitics (commit 75030b2), the final stage was run
again on every partition, and every file that each sign-off run read (the
``inputs`` of its report) was then compared with the build folder: all equal, at
every configuration.

Release runs
------------

After the recorded runs, each configuration ran again with the release bars
(``signoff run signoff/NAME.toml --release``, each with its own ``--out``), on the
same files in the main build folder, which compare every figure with the record.
Nine of the ten had ended when this record was written, all with the verdict
that release bars give only when nothing is open::

  SIGNOFF PASS gje_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gje_combine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gje_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS gje_combine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS gje_bank_5600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS gje_combine_5600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS gje_combine_eco_5600: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS gje_top_5600: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS gje_top_eco_5600: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release run of gje_top_eco was still in its drc windows (182 of 324 judged,
every check before them passed). The first release runs of gje_top and
gje_top_eco had been stopped by the kernel when memory ran out beside six other
runs, and were started again.

Freeze
------

The sha256 of the final files of release 1.4, which replace release 1.3's as the
reference. Each equals the file that its configuration's sign-off run read. A CI
rehearsal on a clean clone of commit 75030b2 (empty HOME, 53 of 53 steps in 14
minutes) rebuilt the sixteen files that CI makes byte for byte, and ``make
eco-top`` at both grades in that clone rebuilt the two null-skipping tops' GDS,
the same again. The later commits change no input of the layouts.

.. list-table:: sha256 at release 1.4
   :header-rows: 1

   * - grade
     - file
     - sha256
   * - 4800
     - gje_bank/final/gje_bank.def
     - ``52b176583c6e9f41a96d6d689303e19b6b74ace5caa7c4caaaa38e35e4d35fdb``
   * - 4800
     - gje_bank/final/gje_bank.gds
     - ``f6ba990c3694cdcbf90b59eaffa974cf9a362cb75fb941b2e4dea05dcf340b2b``
   * - 4800
     - gje_combine/final/gje_combine.def
     - ``26b4f4afc980549ef040000d31db57d92a1719556631ef592fa2ac9f4308de67``
   * - 4800
     - gje_combine/final/gje_combine.gds
     - ``cab47066a11acbb2b0515f363918b441d903c4ca479bf67c97e6a700448cd45f``
   * - 4800
     - gje_top/final/gje_top.def
     - ``958d6a18977bfd36f77dc37b2b4de60f4e42075a541ea5110eaa18dd9d572d42``
   * - 4800
     - gje_top/final/gje_top.gds
     - ``16dc16b47b25c62b8daf205d7bbd26526949dc2d7963ed7bab15a4140930b105``
   * - 4800
     - gje_combine_eco/final/gje_combine.def
     - ``1b0d093eb51d210b9162e84a70d5a4a84977ebed6e0ad9669bdbe6d2a32701f7``
   * - 4800
     - gje_combine_eco/final/gje_combine.gds
     - ``7c0225dcf38a4eb12513bd71c193c5de5000346eaeb1a08dd97c2193e3d7d699``
   * - 4800
     - gje_top_eco/final/gje_top.gds
     - ``8f62658f34571ee24ceedc3b42baeb77ebafb1e951fc929d55e22db6ee55d683``
   * - 5600
     - gje_bank/final/gje_bank.def
     - ``2b162eb93bb0929d39792cbd5630c302eadc242a0765fcf6aaa48e75576cbee9``
   * - 5600
     - gje_bank/final/gje_bank.gds
     - ``a3e8aac544e31955b8d8af2170eb4abed870424fea45c464209e1d2023a1e5fe``
   * - 5600
     - gje_combine/final/gje_combine.def
     - ``935e2abacfc91cd4c15f99c4c9935e91a5e9f6eb3d3a5c61463be1a79e763fdd``
   * - 5600
     - gje_combine/final/gje_combine.gds
     - ``4282c2f77664a49279ba40d9489203695c074654a3f737bfd3e7976b5d30b969``
   * - 5600
     - gje_top/final/gje_top.def
     - ``1d1f70c53f6d586c73bd2194498c9632b035afff4d2a7de97d3f5538f94e14fd``
   * - 5600
     - gje_top/final/gje_top.gds
     - ``c38538064d1b4bc7ae870b158d8b6166911474fa47e0ca34ac35c21010737b03``
   * - 5600
     - gje_combine_eco/final/gje_combine.def
     - ``bbcfa302047dcec9a95ae93a50e5dac8ee5ab92782e30965ad1e53c315981694``
   * - 5600
     - gje_combine_eco/final/gje_combine.gds
     - ``fd38e1d904532cb9a38a03e23b1d6135dcf62533e66b657a006d54122bf9b1f2``
   * - 5600
     - gje_top_eco/final/gje_top.gds
     - ``68e1bc04b289f5d99b7a478b369ecaf05aeeede95da202819bacf159df8fc0b5``

Open and unchecked
------------------

- Misses that are even only over several beats need the twelfth place (bank
  rounds 3.575, staggered rounds of six 2.823), and the all-miss bar holds for
  keys drawn at random only (design review P-1, P-2). The review's streams are
  not in the repository.
- The top's ECO adds about 10,000 hold buffers at scan inputs (above).
- ``make signoff`` from a clean checkout with ``--release`` was not run; the
  release runs above read the main build folder's files, which the CI rehearsal
  rebuilt byte for byte. The release run of gje_top_eco had not ended (above).
- drc judges the windows that the sign-off command draws at each top; SRAM
  figures rest on typical-only views and the specification's power.
