Release 1.2: spare cells, and the null-skipping revision in metal only
======================================================================

Release 1.2 gives every level of both grades spare cells for late metal-only
changes, and makes the null-skipping revision such a change: it reconnects spares
that the base already holds, so both revisions of a grade share one set of base
masks. The RTL and the testbench are those of release 1.1; every output stream of
both revisions is the same cycle for cycle, as the locked testbench holds.

The layouts below were built in the main build folder at 4 threads and are the
same files, byte for byte, as the clean-clone rebuild of commit ce4fe99 that the CI
rehearsal made (section Freeze). The sign-off runs with ``--record`` ran on those
files, up to three side by side at ``-j 5``.

Spares
------

Each level's clusters follow from its geometry (GJE engine specification, section
Spare cells and the metal-only revision). The first layout gave, at both grades::

  spares: 48 clusters (29 in 6 channels, 14 in 2 bands, 5 for the rest) of 864 cells        gje_bank
  spares: 58 clusters (27 in 9 channels, 28 in 1 bands, 3 for the rest) of 1044 cells       gje_combine
  nullskip spares: 104 cells beside 48 select drivers and 4 null flops                      gje_combine
  spares: 118 clusters (16 in 4 channels, 102 in 2 bands, 0 for the rest) of 2124 cells     gje_top

A first try of the combining partition's band rows, with the odd rows centred on
their own rather than shifted by half a pitch from the even ones, needed 24
clusters for the rest (77 in all); with the stagger kept, 3.

The own check spares (``make own-spares``) on the final files:

.. list-table:: Spares at release 1.2 (4800; 5600 in brackets where it differs)
   :header-rows: 1

   * - level
     - clusters and cells
     - worst reach, 95%
     - share of the level's cells
   * - gje_bank
     - 48, 864
     - 17.1 um (18.4), 14.2 um (limit 20)
     - 4.3%
   * - gje_combine
     - 58 and the 52 null-skipping spares, 1,148
     - 18.1 um (17.5), 15.9 um (limit 20)
     - 1.8%
   * - gje_top
     - 118, 2,124
     - 25.5 um (25.3), 19.8 um (limit 30)
     - 4.4%

That is 6,728 spares in the engine at either grade, 368 of them scan flops. Every
spare is FIXED where the placement put it, every input is on its cluster's own tie,
every spare flop reaches ``clk`` through the tree (5 to 11 clock cells) and sits
on a chain. In the null-skipping partition all 52 null-skipping spares are used
and the 1,044 cluster cells match the base pin by pin. The check failed, as it
must, on three broken copies of the bank (``make spares-broken``): an open spare
input (``tied FAIL ... spare_c024_nand2_0/A is open``), a removed cluster
(``clusters FAIL ... spare_c024 is missing``, and reach 23.2 um) and a spare flop
taken off its chain (``chains FAIL 47 of 48``).

Final utilization with spares (cells, taps and macros over the core after the fix
stage): gje_bank 64.8% (64.9% at 5600), gje_combine 71.0% (70.0%), against the
62% at which each partition starts. The spares take 0.54% and 0.69% of the core.

Every spare, with function, master and place, is listed in
``2026-12-24-release-1.2-spares-4800.csv`` and ``...-5600.csv`` beside this
record (written by ``make spares-list``).

Weaknesses found. At the top 68 of the 118 spare flops sit on clock leaf nets of
their own, so the tree has buffers for spares alone (6 of 48 in the bank). The
check finds a lost cluster by the gap in its numbering, by the comparison with the
placed DEF and by reach; a cluster that never existed at the end of the numbering
would show only in reach.

Null-skipping ECO in metal only
-------------------------------

A trial patch at placement put the worst select's cost at 22.2 ps (4800) and 28.8
ps (5600). The base kept that cost plus 20 ps on the gated selects through routing.
The ECO stage then laid the patch finder's 48 gates on their spares, in the first
attempt at both grades::

  4800  eco before slow: setup 17.58 ps, hold 14.66 ps   eco before fast: hold 4.44 ps
        eco patch: 48 gates on spares, 105 load pins moved to gated nets
        eco feed buffers on spares: 4
        eco nets routed again: 120 changed and 52 new
        eco patched slow: setup 17.55 ps, hold 14.65 ps   eco patched fast: hold 4.45 ps
        eco cells: 0 added, 0 moved, 0 resized, 0 removed
  5600  eco before slow: setup 14.55 ps   eco before fast: hold 4.56 ps
        eco patch: 48 gates on spares, 140 load pins moved to gated nets
        eco patched slow: setup 14.53 ps   eco patched fast: hold 4.55 ps
        eco cells: 0 added, 0 moved, 0 resized, 0 removed

Sign-off kept outline, pins, pin order, clock tree, placement and base_layers
against the base's final DEF (frozen 12 of 12 items), with nets_rerouted 185 at
4800 and 184 at 5600, and proved the netlist equal to the patched RTL (equiv, and
the own check equiv-eco). The GDS comparison (own check eco-top-check) found the
combining partition's 118,727 base shapes and cell placements the same in both
revisions at 5600 and every other cell of the top the same::

  metal only: gje_combine has the same 118727 base shapes and cells in both; 1386674 and 1387604 metal shapes and via placements
  compare_gds_cells: PASS 379 cells the same in both

On release 1.1's cell-adding ECO the same comparison fails:
``gje_combine differs below M1 (119068 and 119150 base shapes and cells)``.

The top
-------

Three changes of the top's ECO came from the spared layouts:

* At 5600 two INVxp67 drove shift-mode slews over 320 ps at SS and failed the
  stage, because the sizing ladder started at INVx1. It now starts at INVxp67.
* At 4800 flat timing missed hold at the outputs by up to 0.8 ps at FF (19 ends)
  with the grade's 25 ps output margin: the spares moved the register that flat
  timing takes as the engine's mean clock arrival. The 4800 grade keeps 15 ps more
  (both revisions then +4.4 ps).
* At 5600 that reference register differs between the two revisions and between
  layouts by up to 25 ps at SS and 9 ps at FF. With the grade's margin the base
  passes and the null-skipping revision misses setup by 4.6 ps at one output. With
  10 ps less margin the base missed by 11.1 ps (77 ends) and the null-skipping
  revision by 1.7 ps; with 5 ps less, 8.8 and 13.1 ps. The grade's margin stays,
  and the miss is listed in ``signoff/pending`` (flat_timing_eco_5600).

Sign-off
--------

Each configuration ran ``signoff run signoff/NAME.toml --record -j 5`` on its final
files. The first runs of gje_top_eco, gje_top_5600 and gje_top_eco_5600 stopped
when the disk filled (``OSError: [Errno 28] No space left on device``, with the
release 1.1 builds still on it); after those were removed, the three ran again from
the start on the same files::

  SIGNOFF PASS gje_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gje_combine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gje_combine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gje_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS gje_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS gje_bank_5600: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS gje_combine_5600: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS gje_combine_eco_5600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS gje_top_5600: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS gje_top_eco_5600: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Their figures are the rows of ``runs/signoff.csv``. Beside release 1.1 (release
1.0's layouts at 4800):

.. list-table:: Sign-off figures (ps; setup at SS, hold at FF; release 1.1 in brackets)
   :header-rows: 1

   * - configuration
     - setup
     - hold
     - IR drop
     - placed cells
     - power
   * - gje_bank
     - +18.7 (+20.7)
     - +8.0 (+6.0)
     - 0.68% (0.73%)
     - 20,246 (18,948)
     - 58.4 mW (58.0)
   * - gje_combine
     - +17.7 (+20.8)
     - +4.5 (+1.5)
     - 0.84% (0.82%)
     - 65,381 (62,171)
     - 31.1 mW (29.6)
   * - gje_combine_eco
     - +17.6 (+5.2)
     - +4.5 (+2.0)
     - 0.84% (0.82%)
     - 65,381
     - 31.1 mW (29.7)
   * - gje_top
     - 0.0 at the lock-up latches (0.0)
     - +4.6 (+6.1)
     - 1.04% (1.09-1.13%)
     - 48,826 (48,812)
     - 270.7 mW, the engine (266.8)
   * - gje_top_eco
     - 0.0 at the lock-up latches (0.0)
     - +4.6 (+6.1)
     - 1.04%
     - 48,826 (the base top's)
     - 270.7 mW, the engine (266.8)
   * - gje_bank_5600
     - +14.8 (+3.2)
     - +7.9 (+10.7)
     - 0.60% (0.54%)
     - 19,926 (19,494)
     - 67.9 mW (68.1)
   * - gje_combine_5600
     - +16.1 (+17.6)
     - +4.5 (+3.3)
     - 0.52% (0.67%)
     - 63,289 (61,956)
     - 36.1 mW (36.2)
   * - gje_combine_eco_5600
     - +14.9 (+17.6)
     - +4.5 (+3.3)
     - 0.52% (0.67%)
     - 63,289 (62,075)
     - 36.1 mW (36.2)
   * - gje_top_5600
     - 0.0 at the lock-up latches (0.0)
     - +3.0 (+5.9)
     - 1.19% (1.13%)
     - 51,762 (61,349)
     - 314.9 mW, the engine (315.1)
   * - gje_top_eco_5600
     - 0.0 at the lock-up latches (0.0)
     - +3.0 (+5.9)
     - 1.19% (1.13%)
     - 51,762 (the base top's)
     - 314.9 mW, the engine (315.1)

At 4800 setup at SS fell by 2.0 ps in the bank and by 3.1 ps in the combining
partition, whose base now keeps the patch's cost on the gated merge paths; the
bank's loss was not traced to a path. The null-skipping partition gained 12.4 ps,
since its ECO no longer adds cells on those paths. At 5600 the bank rose from +3.2
to +14.8 ps. Hold and IR stay within their bars everywhere; the 5600 bank's drop
rose from 0.54% to 0.60% and the 5600 top's from 1.13% to 1.19% of its 1.5%
share, which was not traced either. The 5600 top's hold at FF fell from +5.9 to
+3.0 ps, the top's ECO margin. No figure crossed a bar, so
none needed a fix.

SLVT (own check slvt, spares counted, and apart): 4800 base 6.5% gje_bank, 4.1%
gje_combine, 6.5% gje_top, 5.7% of the engine's 195,191 cells; 5600 base 11.2%,
14.7%, 10.9%, 12.2% of 194,755. The null-skipping revision holds the same cells, so
its shares are the base's. Without spares the levels are at 6.7%, 4.1% and 6.8%
(4800) and 11.7%, 14.9% and 11.4% (5600).

Own checks
----------

``make own-checks GRADE=5600`` on the final files: every check PASS but
flat-timing-eco (above): scan-shift-all, reset-xcheck, equiv-all, flat-timing,
three clock reports, three floorplan checks, slvt, equiv-eco, eco-grid-check,
eco-top-check, nullskip, scan-inputs and spares. ``make own-checks`` at 4800:
every one of the 18 checks PASS, flat-timing-eco included. At 4800 the GDS
comparison found the combining partition's 119,406 base shapes and cell placements
the same in both revisions and 366 other cells of the top the same.

Flat timing: 4800 both revisions setup 0.0 ps at the lock-up latches and +14.3 ps
at a flip-flop at SS, hold +4.4 ps at FF and +19.0 ps at SS; 5600 base 0.0 and
+5.8 ps, hold +3.0 and +12.4 ps; 5600 null-skipping -4.6 ps at m_axis_tdata[181].

The scan chains of the top hold 5,429 to 5,435 flops at 4800, 43,460 in all with
368 spares, and the shift bench passes through every one.

Freeze
------

The final files of both grades and revisions. The top of the null-skipping
revision has only its GDS of its own; its DEF is the base top's.

.. list-table:: sha256 at release 1.2
   :header-rows: 1

   * - file
     - sha256
   * - 4800: gje_bank/final/gje_bank.def
     - ``a36b9d614f83e93d15dc133ff48b113cb8960dd5afebea502b5ff6cab32ac828``
   * - 4800: gje_bank/final/gje_bank.gds
     - ``bd8303ef470df8053d646128f0e374629b82ec1650e407c29f520038f316a231``
   * - 4800: gje_combine/final/gje_combine.def
     - ``0f4c474111dd12f8aaefc93b3d7e25a69386c88b72a9013079b49e0c5567b724``
   * - 4800: gje_combine/final/gje_combine.gds
     - ``31dd8ed6074429fa11b67eda25345cad4909b12691029f47fed6976dcf3d0a11``
   * - 4800: gje_combine_eco/final/gje_combine.def
     - ``e0372c81367913c4550299ddaee8bbd07d304b8650b05109db106ddb104309ee``
   * - 4800: gje_combine_eco/final/gje_combine.gds
     - ``310883e8c87b4f2245e9b3b90423604bc3be8f99f1cd1a30d990add00236231f``
   * - 4800: gje_top/final/gje_top.def
     - ``b303a71a5a9b794bb970e3c6833396767a8473b2d4f84395a775818cd2bf5096``
   * - 4800: gje_top/final/gje_top.gds
     - ``229933c88bdb3aeb8191098e3ae2a19b464348aec962ad8a4e917460f1a533b2``
   * - 4800: gje_top_eco/final/gje_top.gds
     - ``e60abd93cb7cbcd22544dbc2680e72e038a36521344a0606f7476111dfb34ce2``
   * - 5600: gje_bank/final/gje_bank.def
     - ``df83897a42ff1f052f99156b847b381e0ffd80db1deed9cdff056b40d9ae5ef6``
   * - 5600: gje_bank/final/gje_bank.gds
     - ``f5478b6425774a50ddfb49780dd62c7d6ecb03144982a5044ccf1f011c6a6afa``
   * - 5600: gje_combine/final/gje_combine.def
     - ``57b4d26fa17c6fd31fd7be6bdc2520d3df8fdb2b95b938c91d50e1b515103c2c``
   * - 5600: gje_combine/final/gje_combine.gds
     - ``cd08c8802355ad3f710e62a62357c3071d1b2b1b2a2547c0152013cc2595ad50``
   * - 5600: gje_combine_eco/final/gje_combine.def
     - ``3205acc3de8fb0769952baa88f5dff0aac7534a8b33369b4719a16ab070c00bb``
   * - 5600: gje_combine_eco/final/gje_combine.gds
     - ``1cf6177f1dffda57c282461c40ff2bb50445d83e581a8d440515c472f91853a2``
   * - 5600: gje_top/final/gje_top.def
     - ``8d5a3ee8f455b9c5e0c8cebaca5742673ef6d30cb1e09c5d526f04c15d80e053``
   * - 5600: gje_top/final/gje_top.gds
     - ``5b953808cdb06e8589c6cdb0cfa6e148dd13246399202f20d53e08febf006a69``
   * - 5600: gje_top_eco/final/gje_top.gds
     - ``1f82665c9a12dc964766972b499ef930036d76bb1a75c3449f228df78cd4519c``

The CI rehearsal on a clean clone of ce4fe99 (empty build folder and HOME)
rebuilt the 16 files that it makes (every level's DEF and GDS but the null-skipping
top's merged GDS) and each equals the list above. These sums replace release 1.0's
and 1.1's as the reference for byte-for-byte guards. gje_top_5600 gives a mean
clock arrival at the registers of 555.4 ps at SS, 401.6 ps at TT and 313.1 ps at
FF (549.4, 390.5 and 301.9 ps at 4800). From now on a commit that
changes a frozen level's cells or their places gives its reason from a report, a
review or a failing test.

CI
--

``.ci/run`` on a clean clone of ce4fe99 with an empty HOME: 51 of 51 steps passed
in 24 minutes, with three sign-off runs and a top ECO running beside it (load up
to 47 on 15 cores). Steps now start as soon as the files that they read exist; the
longest chain was the 5600 combining partition, the 5600 top and its slack. A
second rehearsal on a clean clone of a99fcdb, with no other run on the machine:
51 of 51 steps in 18 minutes (``CI took 18 minutes``), against the 30-minute aim,
and its 16 layout files again equal the list above.

Hand-off
--------

``make handoff`` and ``make handoff GRADE=5600`` gave both revisions' views (GDS,
LEF, Liberty by corner, netlist, SPEF, DEF, stand-alone SDC and timing reports by
mode and corner), with manifests of 104 and 104 lines. Every stand-alone SDC agreed
with the project's constraints within 0.001 ps on every port path (30 of 30 checks
at each grade). At 4800 the top's ECO stage ran again first, because its script had
changed since the layout; its database and every final file came out the same
bytes, and the whole list above was checked again after it.

Not done or open
----------------

* The release runs (``make signoff SIGNOFF_FLAGS=--release`` per grade from a
  clean checkout) were not run: each takes about two hours, and they did not fit
  after the record runs. The second clean rebuild of the layouts is the CI
  rehearsals' (twice, both equal).
* Flat timing of the null-skipping revision at 5600 misses setup by 4.6 ps at one
  output (pending row flat_timing_eco_5600).
* As before: drc judges only the windows that the sign-off command draws at each
  top; SRAM timing and power rest on typical-only views and the specification's
  figures; four mutant survivors with their reasons.
