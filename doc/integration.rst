==============================
GJE engine integration notes
==============================

The GJE engine is handed to the chip as one hard block, gje_top, which holds
the combining partition and four join banks inside it. The chip places eight of
them, one per DDR5-4800 channel, each between its channel's table-scan unit on
the north long edge and its result writer on the south. The block is a strip
892 x 178.47 um, 5.0:1. Its LEF gives the size, which is a goal of the
sign-off. These notes say what the chip must provide at the engine's pins.
Each figure below names the run that gave it. The figures marked "hand-off run"
come from ``make handoff`` at commit 6199cac, on the layouts with the top's second
strap pair and the null-skipping ECO (run 2026-12-23-top-grid-slew).

Placement
=========

The engine is placed at R0 with its origin on the chip's 40 um bump lattice,
because its power grid is drawn for that lattice (see Power). The input stream,
``clk``, ``rst_n`` and the scan inputs enter on the north edge, the input
stream over the middle of the strip. The output stream and ``scan_out`` leave on
the south edge at the centre. Signals inside the engine route up to M7, and M7
to M9 carry its power grid, so the chip should not route across the engine.

Clock
=====

``clk`` is the only clock, with 833 ps in function mode and 10 ns in shift mode.
It enters at the centre of the north edge. Uncertainty is 25 ps for setup and
8 ps for hold, and the engine is signed off at SS (0.63 V, 100 C) with maximum
RC, and at FF with minimum RC for hold.

The engine's constraints count its port budgets from the mean clock arrival at
its registers, not from its ``clk`` pin. More exactly, they count from the clock
arrival at one reference register, the one nearest that mean. The chip's clock
tree must therefore treat the engine's ``clk`` pin as a sink whose registers lie
one insertion delay further on, and drive it that much earlier than its own
flip-flops, so that the engine's port registers and the neighbouring blocks'
registers see the same edge.

.. list-table:: Clock arrival at the engine's registers after the edge at ``clk``
   :header-rows: 1

   * - corner
     - mean of all registers
     - port registers
     - reference register, early to late
     - run
   * - SS
     - 547.8 ps
     - 518.1 to 561.3 ps
     - 509.1 to 586.4 ps
     - clock report and hand-off run
   * - TT
     - 393.4 ps
     - not measured
     - 367.7 to 419.3 ps
     - sign-off clocks check (run 2026-12-23-top-grid-slew) and hand-off run
   * - FF
     - 306.0 ps
     - 282.3 to 330.9 ps
     - 284.5 to 327.5 ps
     - clock report and hand-off run

The early and late arrivals differ by the 5% derates on the tree. The mean of a
reference register's early and late arrival is 547.8 ps at SS and 306.0 ps at FF
on the hand-off run, so the chip's clock tree is asked for the same insertion
delay whichever of the two figures it takes. The table is release 1.0's. With the
spares of release 1.2 the mean of all registers is 549.4 ps at SS, 390.5 ps at TT
and 301.9 ps at FF (sign-off of gje_top, run 2026-12-24-release-1.2); the port and
reference columns were not measured again. The top's own trunk and the
partitions' trees are described in the GJE engine specification, section Clock
tree.

Reset
=====

``rst_n`` is active low and must be synchronous to ``clk``. It is timed like
any other input, so the chip's reset controller drives it from a register on
the engine's clock. The engine registers it again, so it needs no synchronizer.
A reset must hold ``rst_n`` low for at least 16 cycles. ``s_axis_tready`` and
``m_axis_tvalid`` are low during reset, and ``s_axis_tready`` stays low for at
least four cycles after the engine's reset register releases. A reset discards
every beat and record in flight, including a record offered and not yet taken
(GJE engine specification, section Reset).

Port budgets
============

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay, max and min
     - output delay, max and min
   * - ``s_axis_*``, ``m_axis_tready``, ``rst_n``, ``scan_en``, ``scan_in``
     - func
     - 330 ps, 0 ps
     - (inputs)
   * - ``s_axis_tready``, ``m_axis_*``, ``scan_out``
     - func
     - (outputs)
     - 420 ps, 0 ps
   * - every port
     - shift
     - 2.0 ns, 0 ns
     - 2.0 ns, 0 ns

Every delay in this table counts from the reference register's clock arrival.
Inputs are driven by a BUFx4 and outputs drive 3 fF. The engine keeps
``s_axis_tready`` and ``m_axis_*`` on registers with no combinational path from
any input, and the stream rules it keeps and expects are in the GJE engine
interface, section AXI rules.

The hand-off SDC gives the same budgets as plain numbers that count from the
clock edge at the engine's ``clk`` pin, one file per mode and corner
(``gje_top_func_ss.sdc`` and so on), because the reference register's arrival
differs by corner. An input's number is its budget plus the reference register's
late arrival for setup and its early arrival for hold. An output's number is its
budget less the early arrival for setup and less the late arrival for hold. Each
output number also takes the clock reconvergence credit that the timer gives the
path from its launching register, because that register and the reference
register share part of the tree. For example, ``m_axis_tdata`` at SS in function
mode gets 420 - 509.1 - 40.6 = -129.6 ps. The credit differs by port, so each
group below gives the range over its ports.

.. list-table:: Port delays of the hand-off SDC in function mode (ps, from the edge at ``clk``, hand-off run)
   :header-rows: 1

   * - ports
     - delay
     - SS
     - TT
     - FF
   * - every input (``s_axis_*``, ``m_axis_tready``, ``rst_n``, ``scan_en``, ``scan_in``)
     - input max / min
     - 916.4 / 509.1
     - 749.3 / 367.7
     - 657.5 / 284.5
   * - ``m_axis_*``
     - output max
     - -129.6 to -95.8
     - 23.1 to 48.0
     - 112.7 to 132.4
   * - ``m_axis_*``
     - output min
     - -579.7 to -545.9
     - -415.0 to -390.1
     - -324.4 to -304.6
   * - ``s_axis_tready``
     - output max / min
     - -95.8 / -579.7
     - 48.0 / -415.0
     - 132.4 / -324.4
   * - ``scan_out``
     - output max
     - -120.8 to -103.0
     - 29.9 to 42.8
     - 118.1 to 128.3
   * - ``scan_out``
     - output min
     - -572.5 to -554.7
     - -409.8 to -396.9
     - -320.3 to -310.1

In shift mode the minimum delays are the same as in function mode, and each
maximum moves by the larger budget: inputs 2586.4, 2419.3 and 2327.5 ps at SS,
TT and FF, and ``m_axis_*`` outputs 1450.4 to 1484.2, 1603.1 to 1628.0 and
1692.7 to 1712.4 ps.

``make handoff`` reads each stand-alone SDC back with the final netlist and SPEF
and compares the worst slack of every port path with the one that the project's
own constraints give. Every level, mode and corner of both revisions agreed
within 0.001 ps on the hand-off run (the limit is 0.5 ps, and the comparison is
in ``sdc_check.txt``). A stand-alone SDC with one input delay raised by 114 ps
failed that comparison, as did one that sources the project's helper procedures.

Scan
====

The engine has eight chains, from ``scan_in[i]`` on the north edge to
``scan_out[i]`` on the south. Chain i runs through the top's own flip-flops,
then u_combine, then u_bank0, u_bank1, u_bank2 and u_bank3, with a lock-up
latch wherever it leaves a level. The scan flop has only an inverted output, so
each chain inverts once per flop, and the chip's pattern tools must allow for
each chain's parity. ``scan_en`` is 0 in function mode and 1 in shift, and also
enables the clock gates in test, so every register shifts.

.. list-table:: Scan chains at the top (own checks of release 1.0, run 2026-12-23-release-1.0)
   :header-rows: 1

   * - chain
     - length (flip-flops)
     - inverts
   * - 0
     - 5,383
     - yes
   * - 1 to 6
     - 5,388 each
     - no
   * - 7
     - 5,389
     - yes

Chain 0, for example, runs through 1,527 of the top's flip-flops, 2,223 of
u_combine's and 408 in each bank, then one more of the top's before
``scan_out[0]``. The chains hold 43,092 scan flip-flops in all, 12,223 of them
the top's own. Each chain has one lock-up latch per level that it enters.

Power
=====

The engine has one supply pair, VDD and VSS. It is fed from bumps on a 40 um
lattice aligned to its origin. The bump at (40i, 40j) in the engine's
coordinates is VDD when i + j is even and VSS otherwise, and each bump lands on
the engine's M9 straps under a 16 um pad, VDD at x = 40i + 5 um and VSS at
x = 40i - 5 um. The engine's IR budget, 2.5% of the supply from the bumps down,
is split as 1.5% for the top and 1.0% for each partition. Drop in the package
and above the bumps is the chip's. The IR analysis takes 3.5 mW per
fakeram_256x128, 1.5 mW per fakeregfile_128x64 and 1.0 mW per
fakeregfile_64x64, which are the specification's values and not measurements.

.. list-table:: Static IR drop (gje_top: run 2026-12-23-top-grid-slew; partitions: run 2026-12-23-signoff-strip)
   :header-rows: 1

   * - level
     - worst drop
     - share
   * - gje_top
     - 1.09% (7.61 mV) on VDD, 1.13% (7.91 mV) on VSS
     - 1.5%
   * - gje_combine
     - 0.82% (5.7 mV)
     - 1.0%
   * - gje_bank
     - 0.73% (5.1 mV)
     - 1.0%

At release 1.2, with the spares, sign-off gives 1.04% at the top, 0.84% in the
combining partition and 0.68% in the bank at 4800 (run 2026-12-24-release-1.2).

The top has two pairs of M7 straps, VDD at x = 20k + 5 and 20k + 10 um and VSS at
20k + 15 and 20k + 20 um. The first pair lands on the partitions' supply pins.

Hand-off views
==============

Each level is handed off as these views, built by ``make`` from a clean
checkout. gje_top is
the block the chip instantiates. The partitions' views come with it for flat
timing and for reference, since their layout is already inside the top's GDS.

.. list-table::
   :header-rows: 1

   * - view
     - gje_top
     - gje_combine
     - gje_bank
   * - GDS
     - the whole engine, partitions merged
     - the partition
     - the partition (one, placed four times)
   * - LEF
     - outline, pins, obstructions
     - as placed in the top
     - as placed in the top
   * - Liberty
     - slow, typical and fast corners
     - slow, typical and fast corners
     - slow, typical and fast corners
   * - netlist
     - with scan, partitions as instances
     - with scan
     - with scan
   * - SPEF
     - the top's own nets
     - the partition's nets
     - the partition's nets
   * - SDC
     - stand-alone, per mode and corner
     - stand-alone, per mode and corner
     - stand-alone, per mode and corner
   * - timing reports
     - per mode and corner
     - per mode and corner
     - per mode and corner

``make handoff`` builds every level to GDS and collects these views under
``build/handoff/LEVEL/``, with the DEF beside them, the timing reports in
``timing/`` and one manifest that names the commit and the sha256 of each file.
The null-skipping revision's levels stand in ``gje_combine_eco`` and
``gje_top_eco``. The make step fails when any file is missing. The top's views
come from its ECO stage's database. Each Liberty file is written in a session of
its own corner, from the SDC without ``set_driving_cell``. The SPEF is one
extraction with the platform's rules, made by OpenROAD's extractor with the
sign-off's settings (``flow/common/extraction.tcl``), and each corner reads it
with that corner's Liberty.

The timing reports are made by the flow's timer on the final files, one per mode
and corner (SS, TT, FF), with the project's constraints. The top is timed with
the partitions' Liberty views, as the sign-off times it, and flat timing across
the levels (``make flat-timing``) reads all three netlists and SPEF. The
sign-off corners are SS for setup and FF for hold, and the TT reports are for
reference. On the hand-off run the top's worst setup slack at SS is 0.0 ps, at
its lock-up latches, which borrow time, and its worst hold slack at FF is
+6.1 ps. The partitions meet setup at SS by +20.6 ps (gje_bank), +19.4 ps
(gje_combine) and +5.2 ps (the null-skipping gje_combine), and hold at FF by
+7.1 ps, +1.4 ps and +2.0 ps. The null-skipping top reads the same as the base
top, 0.0 ps and +6.1 ps.

Figures that rest on the SRAMs are estimates, because the kit gives their
Liberty at the typical corner only and every corner reads it with a 10% derate.
These are every slack of a path that starts or ends at an SRAM (the reports name
each path's ends), and the IR figures, which use the specification's SRAM power.
The clock arrivals and the port delays above count only flip-flops and do not
rest on the SRAMs.

Null-skipping revision
======================

The null-skipping revision is a second hand-off. It changes only u_combine and
keeps the floorplan, macros, power grid and clock tree. Up to release 1.1 it
added cells (at most 400 added or moved), and from release 1.2 it changes metal
only (section Spare cells). The top's netlist, DEF and SPEF are the base
revision's. Its GDS is the base top's layout with the null-skipping partition's
GDS merged in, and its Liberty views are written again from the base top's
database with the null-skipping partition's timing views. The partition keeps its outline, pins
and pin order, which its sign-off holds to the base layout.

The two revisions do not differ at the engine's ports. The top's netlist and
layout are the same files, and ``make handoff`` compares the two revisions'
LEF pins, Liberty files and stand-alone SDC files at the top and at the
combining partition (``revisions.txt``). That comparison must show the top's
views as the same. On the hand-off run the top's LEF pins (615) and its six
stand-alone SDC files are the same in both revisions, and so are the combining
partition's LEF pins (1,275). The Liberty files differ in their arc values at
both levels. Up to release 1.1 that was because the ECO resized cells near some
of the partition's ports; from release 1.2 the ECO changes metal only, and the arcs
move with the nets that it routes again and their neighbours. The combining
partition's stand-alone SDC files differ too, because the register nearest the
mean clock arrival can be another one in the ECO's layout, so every port number
moves by a few ps. At release 1.2 (``make handoff GRADE=5600``) the top's LEF pins,
slow Liberty and six SDC files are the same in both revisions, and its fast and
typical Liberty differ in arc values. The top's
netlist, DEF and SPEF are the same files in both hand-offs.

The only change seen at the ports is that column codes 4 to 7 skip tuples whose
null flag is set (GJE engine specification, section Null-skipping revision).
The base revision treats those codes as 0 to 3, so software that sends only
codes 0 to 3 sees no difference.

Spare cells
===========

From release 1.2 the engine carries spare cells for the block owner's metal-only
changes. Every level holds clusters of 18 LVT cells (inverters, two buffers,
NAND, NOR, AOI22, OAI22, AO21, OA21, XOR2 and a scan flop, with tie cells of their
own), and u_combine also holds 52 SLVT spares beside the cells that the
null-skipping change connects. That is
6,728 spare cells in all at either grade (864 in each of the four banks, 1,148 in u_combine and 2,124 in the top), 368 of them scan flops. The
spares lie inside the engine's abstract, so chip integration cannot reach them. A
change that uses them is made by the block owner and handed over as a new
revision of the engine. The spare flops sit on the scan chains, so each chain is
longer than the release 1.0 figures in section Scan
(at release 1.2, 5,429 to 5,435 flops a chain at the top, 43,460 scan flops in all, 368 of them spares; own check scan-shift-all, run 2026-12-24-release-1.2). The spares are in the
hand-off netlist and in the sign-off command's cell figures.

Both revisions share one set of base masks per grade. The null-skipping revision
differs from the base only in the wiring of u_combine on M1 and above, with the
same cells in the same places (GJE engine specification, section Spare cells and
the metal-only revision).

DDR5-5600 grade
===============

The DDR5-5600 grade (``GRADE=5600``) drops into the same slot: the same 892 x
178.47 um strip, pins, pin order and bump lattice as the 4800 grade, with ``clk``
at 714 ps in function mode and 10 ns in shift mode (GJE engine specification,
section Speed grades). What changes for integration:

- Port budgets stay 330 ps in and 420 ps out from the mean clock arrival at the
  port registers, so the neighbours keep their time; inside the engine an input
  has 359 ps and an output 269 ps.
- Clock arrival: the sign-off of the grade's top (release 1.2, run
  2026-12-24-release-1.2) gives a mean clock arrival at the registers of 555.4 ps
  at SS, 401.6 ps at TT and 313.1 ps at FF, the same in both modes, which the
  chip's tree delivers early, as at 4800 (549.4, 390.5 and 301.9 ps there at
  release 1.2). The stand-alone SDC files and timing reports per mode and corner
  come from ``make handoff GRADE=5600`` under ``build/5600/handoff``; each
  stand-alone SDC agrees with the project's constraints within 0.001 ps on every
  port path (run 2026-12-24-release-1.2).
- Hold at the output ports: the top keeps 45 ps of hold on its paths to the
  output ports at this grade (40 ps at 4800 from release 1.2), so that flat timing
  across the levels, which counts the budgets from the register nearest the mean
  over every register of the engine, also meets in the base (+3.0 ps at FF). In
  the null-skipping revision that register is another one, and one output misses
  setup by 4.6 ps at SS in flat timing (signoff/pending, flat_timing_eco_5600).
- IR shares stay 1.5% for the top and 1.0% for each partition, with the SRAM power
  scaled to the clock (4.08, 1.75 and 1.17 mW); sign-off gave 1.19% at the top,
  0.60% in the bank and 0.52% in the combining partition at release 1.2, whose M5
  and M6 straps stand every 2.7 um at this grade.
- Engine power at the sustained workload: 314.9 mW (sign-off of gje_top_5600,
  release 1.2).

