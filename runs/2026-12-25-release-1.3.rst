Release 1.3: the victim store, a 288-bit result port at every column count, and scan_en timed in shift mode
===========================================================================================================

Release 1.3 mends three faults. Bursts of victims for one bank from one slice
stalled the input below the specified throughput, ``m_axis_tdata`` narrowed with
COLUMNS, and ``scan_en`` had a port budget that no mode timed. Every level of both
grades and both revisions was laid out again from one RTL and one set of
constraints. The layouts were built in the main build folder at 4 threads, and the
sign-off runs with ``--record`` ran on those files, up to four side by side at
``-j 3`` to ``-j 5``.

Victim bursts
-------------

A victim queue place turns over in five cycles at best: a tuple issued from S0 in
cycle i reserves it, S1 pushes the victim at the end of i + 1, the level shows it in
i + 2, the top's register in i + 3, the grant register in i + 4, and the slice's
grant register pops it in i + 5. With three places per queue, a slice that sent
three victims to one bank within five cycles, or fewer while that bank served other
slices, left S0 waiting, and a lane that gets a tuple in every cycle never wins the
cycles back. Three generated cases (GJE engine test plan, section Victim bursts)
replay such streams, and ``make probes`` holds each to its probe's figure:

.. list-table:: make probes (Verilator), tuples per cycle
   :header-rows: 1

   * - case
     - bar
     - three places per queue (2d9a2a2)
     - four places per queue (8fc1c1a)
     - victim store (82f0a77)
   * - all_miss_burst, from empty slices
     - 3.0
     - 2.981
     - 3.222
     - 3.364
   * - all_miss_full_burst, from full slices
     - 3.0
     - 2.947
     - 3.153
     - 3.287
   * - workload_burst
     - 4.0
     - 3.998
     - 4.000
     - 4.000

Over wider searches on the three-place RTL, 26 of 4,000 empty-slice streams ran
below 3.0 (least 2.981), 286 of 1,000 full-slice streams (least 2.945) and 6 of
6,000 workload streams at 3.998. On the victim store the least of 2,000, 1,000 and
3,000 such streams were 3.311, 3.267 and 4.000. The search script is not in the
repository; the cases are.

The first mend added a fourth place to every queue and a fourth level bit for the
matcher (8fc1c1a). Its 3,584 flip-flops took u_combine from 62.3% to 69.6% at the
start of placement in its 171 um outline, and 62% needs 191.7 um, more than the
188 um that the banks' 20 um grid leaves between u_bank1 and u_bank2 in the locked
strip. A 184 um partition centred off the grid, with its supply pins shifted to
match, started at 64.6%, and the top's detailed route then stopped on 12
``vic_waiting`` pins with no access point (DRT-0073). The design review found the
same area fault (V-1) and showed that four places still cap one slice-bank pair at
four victims in five cycles (V-2).

The victim store (82f0a77) keeps the flip-flops of three places per bank: the four
queues of a slice share twelve places, and each queue orders up to five of them, so
one slice can feed one bank in every cycle. Synthesis of u_combine::

  three places per queue  44,093 cells, 17,785 registers, area 11,001.2 um2
  victim store            46,200 cells, 18,233 registers, area 11,272.3 um2

The store's ordering logic still took the partition to 63.8% at 171 um, so
u_combine is 175 um wide and starts at 62.31% (4800) and 62.39% (5600); the
channel to u_bank2 is 5 um and the banks keep their places.

.. list-table:: Testbench figures (Verilator, make verilate-all and column_figures)
   :header-rows: 1

   * - figure
     - three places (2d9a2a2)
     - victim store (82f0a77)
   * - tuples_per_cycle (workload)
     - 4.000
     - 4.000
   * - tuples_per_cycle_all_miss
     - 3.063
     - 3.439
   * - tuples_per_cycle_one_bank
     - 1.036
     - 1.037
   * - tuples_per_cycle_miss_spread, rotating order
     - 4.000
     - 4.000
   * - other spread orders (test plan)
     - 1.005 to 4.000
     - 4.000 in every order

``scripts/compare_streams --records`` between the two RTLs found the records of
eleven runs the same in content and order; the workload run fails on the store
(below), and its 327 records, compared from the same traces, are the same too.

The workload's last record
--------------------------

The locked workload case fixes the cycle of its last record at 4339. The store's
flush walk waits less for queue places, so the drain starts sooner and the record is
taken in cycle 4330 (4331 with four places). The case cannot change, so the run
fails its cycle check at every level, with every record and its figure right. In
sign-off that failure also stops the checks that need every run to pass::

  OPEN  bench     fail run/test=workload: last record taken in cycle 4330, the reference revision took it in cycle 4339
  OPEN  coverage  error run: run test=workload of gje_tb does not pass
  OPEN  mutants   error run: with no mutant on, run test=workload of gje_tb does not pass on the RTL as Yosys reads it
  OPEN  gatesim   fail synth/test=workload, final/test=workload
  ERROR power, ir: the workload test=workload fails on the final netlist

signoff/pending lists the first four and the top's tuples_per_cycle goal, whose
figure comes from that run. ``workload_activity`` is the workload's stream beat for
beat without the fixed cycle: every configuration's ``[power]`` takes its activity
from it, and ``make activity-LEVEL`` runs coverage and mutants with it in place of
the workload run (configurations activity_gje_bank, activity_gje_combine and
activity_gje_top), which all pass.

m_axis_tdata at COLUMNS = 2
---------------------------

``m_axis_tdata`` was RESULT_WIDTH wide, 160 bits at COLUMNS = 2. It is now 288 bits
at every COLUMNS, with the columns above COLUMNS tied low. ``make probes-columns``
builds the testbench at COLUMNS = 2 with a bound module that checks the top's
stream port widths: on 2d9a2a2 all eleven runs stopped with ``m_axis_tdata is 160
bits, the interface gives 288``, and on the store all eleven pass.

scan_en in shift mode
---------------------

Every level's constraints held ``scan_en`` by case analysis in both modes, so no
path started at it. Shift mode now leaves it free, and the partitions give it 0 ps
of minimum outside. The bank's first sign-off on that layout failed two checks::

  FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
  FAIL  slack       hold/shift/SS: -0.040565 ns, scan_en to spare_c044_sdfh/SE
                    hold/shift/FF: -0.023737 ns, scan_en to spare_c044_sdfh/SE

buffer_ports passes by an input under case analysis, so every level now buffers
``scan_en`` with the case lifted. The spare flop stood beside the port on a clock
leaf 50 ps later than the port buffer. A first fix ran ``repair_timing -hold`` in
shift mode: it padded 948 ends, function-mode port paths among them, and the bank
routed at -21.6 ps of setup. The flow now pads only the scan enable ends under the
margin, with the shift-mode constraints read alone (``pad_scan_enable_hold``):
two ends in the 4800 bank, three in each combining partition, none in the 5600
bank. The top's ECO then failed at 4800 on two HB1xp67 cells in the scan enable
tree at 359 and 346 ps of slew in shift mode; hold buffers there are now sized at
both grades. Flat timing at 4800 gave ``scan_en`` -1.6 ps of hold at SS at an input
stage flop, because the top had padded its ends with 3 ps against its own reference
register; they now keep the input ports' 25 ps.

Flat timing requires constrained paths from ``scan_en`` in shift mode and reports
them (44,181 ends at every level of the engine):

.. list-table:: scan_en in shift mode, flat timing (ps)
   :header-rows: 1

   * - grade, revision
     - setup at SS
     - hold at SS
     - hold at FF
   * - 4800 base
     - +6047.3
     - +41.8
     - +25.3
   * - 4800 null-skipping
     - +6044.3
     - +38.8
     - +25.3
   * - 5600 base
     - +5034.4
     - +72.5
     - +35.9
   * - 5600 null-skipping
     - +5032.5
     - +70.6
     - +37.5

IR drop of the combining partition
----------------------------------

At 4800 the combining partition measured 1.2019% of VDD (limit 1.0) at the north
end of slice 2's channel between its register files, where the store's logic now
stands; the drop stood in the four channels at 7 to 8 mV and at 2 mV elsewhere. The
partition now takes the 5600 grade's M5 and M6 straps every 2.7 um at both grades.

Sign-off
--------

Every configuration of both grades ends SIGNOFF OPEN with ``--record``, and every
open item is a row of signoff/pending: the workload run's fixed cycle (bench,
gatesim), the checks that it stops (coverage, mutants), the top's
tuples_per_cycle goal, whose figure that run gives, the combining partition's die
area at 4800, and at the tops ``levels``, which takes the partitions' OPEN. Every
other check passes at every configuration. Slack in ps, worst of both modes
(setup at SS, hold at FF):

.. list-table:: Sign-off with --record, release 1.3
   :header-rows: 1

   * - configuration
     - checks passed, open
     - setup
     - hold
     - IR drop
     - power
   * - gje_bank
     - 24, 4
     - +12.6
     - +3.4
     - 0.81%
     - 58.3 mW
   * - gje_combine
     - 23, 5
     - +15.9
     - +4.6
     - 0.63%
     - 31.2 mW
   * - gje_top
     - 23, 6
     - 0.0 (latches)
     - +10.3
     - 1.17%
     - 270.9 mW (engine)
   * - gje_combine_eco (nets routed again 178)
     - 24, 5
     - +18.4
     - +4.6
     - 0.63%
     - 31.2 mW
   * - gje_top_eco
     - 23, 6
     - 0.0 (latches)
     - +10.3
     - 1.17%
     - 270.9 mW (engine)
   * - gje_bank_5600
     - 23, 4
     - +3.8
     - +12.4
     - 0.55%
     - 67.9 mW
   * - gje_combine_5600
     - 23, 4
     - +35.6
     - +4.5
     - 0.73%
     - 37.8 mW
   * - gje_top_5600
     - 23, 6
     - 0.0 (latches)
     - +3.1
     - 1.21%
     - 316.7 mW (engine)
   * - gje_combine_eco_5600 (nets routed again 184)
     - 25, 4
     - +33.8
     - +4.4
     - 0.73%
     - 37.8 mW
   * - gje_top_eco_5600
     - 23, 6
     - 0.0 (latches)
     - +3.1
     - 1.21%
     - 316.7 mW (engine)

The two top runs were first started beside the two null-skipping tops and four
partitions; the machine ran out of memory and the kernel stopped both, and they
were run again with at most three tops at a time.

Both grades' null-skipping ECOs closed in metal only at the first attempt: 48 OA21
and 4 buffer spares used, no cell added, moved, resized or removed (4800: setup
+14.9 ps, hold +11.2 ps in the stage; 5600: +5.5 and +11.1 ps). The top's ECO
closed at 0.0 ps at the lock-up latches at both grades, with hold +10.2 ps (4800)
and +3.1 ps (5600) at FF in the stage; its route stage's setup repair inserted
14,565 buffers and resized 12,509 cells at 4800 (13,958 buffers at 5600), which
takes the top to 65,943 cells against 48,826 at release 1.2. That growth was not
traced further.

Own checks
----------

``make own-checks`` ran all 21 own checks at each grade on the final files. At
4800 all pass. At 5600 all pass but flat-timing-eco, which stands in
signoff/pending (flat_timing_eco_5600): the null-skipping revision misses setup
at SS by up to 10.8 ps at seven outputs against the register that flat timing
takes as the engine's mean clock arrival, while the base passes (setup 0.0 ps at
the latches and +0.3 ps at a flip-flop, hold +3.1 ps at FF). At release 1.2 it
missed by 4.6 ps at one output. The own check nullskip first failed on release
1.3, because the ECO's workload run fails the same fixed cycle; its runs now take
workload_activity and all eleven compared runs are the same cycle for cycle.

Flat timing's new requirement was seen to fail on the constraints of release 1.2
(scan_en held in shift mode): ``no constrained setup path from scan_en in mode
shift``.

.. list-table:: Own figures of release 1.3 (4800 / 5600)
   :header-rows: 1

   * - check
     - figures
   * - spares
     - reach 17.3 / 17.9 um bank, 17.4 / 17.6 um combining partition, 25.5 / 25.6 um top; 6,800 spares, 372 scan flops
   * - slvt
     - engine 5.2% / 16.5% (213,186 / 217,529 cells), at most 19.1% in a level
   * - scan-shift-all
     - 43,928 scan flops on eight chains of 5,486 to 5,492 at the top, 372 of them spares
   * - equiv-all, equiv-eco
     - every level's synthesized and final netlist equivalent, both grades
   * - probes, probes-columns, activity
     - 3.364, 3.287 and 4.000; eleven runs at COLUMNS = 2; coverage and mutants pass on every level

Hand-off
--------

``make handoff THREADS=4`` and ``make handoff GRADE=5600 THREADS=4`` ran on the CI
rehearsal's clean clone of c47927a, whose layouts are the release files byte for
byte (the hand-off also rebuilt the null-skipping tops' GDS there, the same
again). Every stand-alone SDC agreed with the project's constraints on every port
path within 0.001 ps (30 of 30 level, mode and corner cases at each grade). The
reference register's clock arrival at SS is 633.0 ps late and 552.1 ps early at
4800 (586.4 and 509.1 at release 1.0), and 567.9 and 497.6 ps at 5600. The top's
hand-off Liberty carries ``scan_en``'s setup and hold arcs against ``clk`` at every
corner in both revisions. The timing report of the 5600 top, the flow's own timer
on the final files, misses setup by 0.9 ps at ``m_axis_tdata[17]`` at SS in
function mode, in both revisions, where sign-off's timing of the same files
passes; signoff/pending lists it (handoff_timing_5600). The hand-off's files were
lost when a second CI rehearsal reused the clone's folder; the figures above were
read before that.

Mutants and coverage
--------------------

The activity_ configurations pass coverage and mutants at every level. Their
first runs left two survivors in the victim store: a place never freed after a
take, and a place not given back after a hit in S1. No record shows either. The
case store_reuse, played after all_miss in those runs with its last record fixed
at cycle 4734, catches a store without place 11 (cycle 4722), one that never gives
back place 8 after a hit (4730) and a leak on every hit (the run hangs), tried on
copies of the RTL in Verilator. One that never gives back place 11 still takes it
in cycle 4734, so the second survivor may stand, depending on its place; the
store's assertion that counts the places taken (``a_places_counted``) catches
every such leak in every bench run, which mutant runs leave out. In the final activity runs that
survivor (a place of u_slice3's store after a hit) still stands, beside the bank's
two and the top's two known survivors.

Freeze
------

The sha256 of the final files of release 1.3, which replace release 1.2's as the
reference. The CI rehearsal on a clean clone of c47927a (empty HOME, 56 of 56
steps in 28 minutes beside two top sign-offs) rebuilt the sixteen files that CI
makes byte for byte, and ``make handoff`` in that clone rebuilt the null-skipping
tops' GDS, the same again, so all eighteen files match. The later commits change
no input of the layouts. A second rehearsal on fc6c928 passed 56 of 56 steps in 23
minutes and rebuilt the sixteen files the same again; the last change of
store_reuse after it was run through the three activity configurations, the CI
steps that play it, which all pass.

.. list-table:: sha256 at release 1.3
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
     - ``2dd186e9e18ef697b3880c55e040aa1552f49b6610b1996c0ca3372405576454``
   * - 4800
     - gje_combine/final/gje_combine.gds
     - ``191adbaeab7fb2e89ba0069e27cdc7c9d0eb1e4419dac5019b0a172889d7ae94``
   * - 4800
     - gje_top/final/gje_top.def
     - ``cc50561542334fe80ddebf32d4c1e73b565ef2df176882f3f2553445e3abd03e``
   * - 4800
     - gje_top/final/gje_top.gds
     - ``f581a82357ecde86f5414cfd828113967996d6f24864ae0b7fa4d82a463d49a4``
   * - 4800
     - gje_combine_eco/final/gje_combine.def
     - ``f475d62536741d828ccb2f521846facac04f1c53fb79c31c6b6793a3e6618805``
   * - 4800
     - gje_combine_eco/final/gje_combine.gds
     - ``f67bb5596f66ee906627680559243332ad2e3387adca062f681f20bd72aee19d``
   * - 4800
     - gje_top_eco/final/gje_top.gds
     - ``55becfedb2616636306335609b4f8177e773e7de989a6dcc6197bc95fb4535e6``
   * - 5600
     - gje_bank/final/gje_bank.def
     - ``2b162eb93bb0929d39792cbd5630c302eadc242a0765fcf6aaa48e75576cbee9``
   * - 5600
     - gje_bank/final/gje_bank.gds
     - ``a3e8aac544e31955b8d8af2170eb4abed870424fea45c464209e1d2023a1e5fe``
   * - 5600
     - gje_combine/final/gje_combine.def
     - ``432f647ba3ee37820aceb6245160e1feb8b3e2c08a15e608c7e2850ecf1b9cb1``
   * - 5600
     - gje_combine/final/gje_combine.gds
     - ``6a11be94dac413cfbcf575e7a0c25665bf6f47a7c663c5d7f2d8942d80bf393a``
   * - 5600
     - gje_top/final/gje_top.def
     - ``810ca13dbbb4d8219884ead1b7f0c4d0fd97848b06e594752fa142faa8fb69c9``
   * - 5600
     - gje_top/final/gje_top.gds
     - ``d4a6dd73e2535028bfb31c75748094d5b97c023f2f83197bcc613f671cc92e1c``
   * - 5600
     - gje_combine_eco/final/gje_combine.def
     - ``1f3a31ec7cfdafd525e314034953746db9b247a8835e5de7aada382b5fa8561d``
   * - 5600
     - gje_combine_eco/final/gje_combine.gds
     - ``e2a783ea60fcdfb313f5ae63d5bdb4889141456aafb80f64acba18c07b83b55e``
   * - 5600
     - gje_top_eco/final/gje_top.gds
     - ``493bd81025f6366584f6a5e3978fb321c0c23f6c0cb8b98835b1a8ec5d02298f``

Not done
--------

- No configuration is signed off: the locked workload case's fixed cycle keeps
  bench, gatesim, coverage and mutants open at every level, and the top's
  tuples_per_cycle goal with them (signoff/pending).
- The release runs with ``--release`` from a clean checkout were not made.
- Flat timing of the null-skipping revision at 5600 misses setup at seven outputs
  (flat_timing_eco_5600).
- The top's route-stage repair grew the top to 65,943 cells; not traced.
- The 5600 top's hand-off timing report misses setup by 0.9 ps at one output
  (handoff_timing_5600).
- A mutant that leaks one store place in one slice survives (see Mutants and
  coverage).
- As before: drc judges only the windows that the sign-off command draws at each
  top; SRAM timing and power are estimates from typical-only views; the bank's
  two and the top's two known mutant survivors.
