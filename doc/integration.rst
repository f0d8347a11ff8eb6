==============================
GJE engine integration notes
==============================

The GJE engine is handed to the chip as one hard block, gje_top, which holds
the combining partition and four join banks inside it. The chip places eight of
them, one per DDR5-4800 channel, each between its channel's table-scan unit on
the north long edge and its result writer on the south. The block is a strip
892 x 178.47 um, 5.0:1. Its LEF gives the size, which is a goal of the
sign-off. These notes say what the chip must provide at the engine's pins.

Each figure below names the run that gave it. Run 2026-12-25-release-1.4 stands
for the runs on the layouts of release 1.4, built at four threads and rebuilt
byte for byte from a clean clone of commit 75030b2: the sign-off command, the
project's own checks (flat timing, the clock report, the scan shift simulation
and the spare report) and the layout stages' logs. The hand-off run of release
1.4 is ``make handoff THREADS=4`` and ``make handoff GRADE=5600 THREADS=4`` at
that commit, on those layouts.
At each grade the base top and the null-skipping top give the same sign-off
figures for timing, clocks and IR drop, because the two revisions differ only in
u_combine.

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
arrival at one reference register, the one nearest that mean, which each
stand-alone SDC names in its first lines. The chip's clock tree must therefore
treat the engine's ``clk`` pin as a sink whose registers lie one insertion delay
further on, and drive it that much earlier than its own flip-flops, so that the
engine's port registers and the neighbouring blocks' registers see the same
edge.

.. list-table:: Clock arrival at the engine's registers after the edge at ``clk`` (ps, the same in both modes)
   :header-rows: 1

   * - grade
     - corner
     - mean of all registers (sign-off)
     - port registers (clock report)
     - reference register, early to late (hand-off run of release 1.4)
   * - 4800
     - SS
     - 563.0
     - 526.0 to 576.8
     - 526.1 to 600.0
   * - 4800
     - TT
     - 404.9
     - not reported
     - 377.9 to 432.0
   * - 4800
     - FF
     - 314.1
     - 284.4 to 327.2
     - 292.8 to 335.6
   * - 5600
     - SS
     - 565.1
     - 535.7 to 569.7
     - 527.2 to 603.0
   * - 5600
     - TT
     - 401.9
     - not reported
     - 375.2 to 428.9
   * - 5600
     - FF
     - 310.4
     - 290.2 to 317.8
     - 290.8 to 330.2

The means come from the sign-off of gje_top and gje_top_5600,
and the port registers from the project's clock report of the base top, which
gives the slow and fast corners only (both run 2026-12-25-release-1.4). The early
and late arrivals differ by the 5% derates on the tree. The mean of the reference
register's early and late arrival lies within 0.2 ps of the mean over all
registers at every corner of both grades, so the chip's clock tree is asked for
the same insertion delay whichever of the two figures it takes. The top's own
trunk and the partitions' trees are described in the GJE engine specification,
section Clock tree.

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
   * - ``s_axis_*``, ``m_axis_tready``, ``rst_n``, ``scan_in``
     - func
     - 330 ps, 0 ps
     - (inputs)
   * - ``scan_en``
     - func
     - held at 0
     - (input)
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

``scan_en`` is held at 0 in function mode, at-speed capture included. It is timed
in shift mode with the budget of every port there, setup at SS and hold at SS and
FF, into each scan flop's SE pin and each clock gate's test enable. The chip's
test controller therefore changes it no earlier than the clock edge at the
reference register and at most 2.0 ns after it, and the first capture edge follows
the last shift edge by at least one shift period (10 ns). The top's hand-off
Liberty views are written with ``scan_en`` free, so they carry its setup and hold
arcs against the rising edge at ``clk``, at every corner and in both revisions. In
the slow views the setup arc is longer than the function-mode period at both
grades, so the chip's own function-mode timing must hold ``scan_en`` at 0, as the
engine's constraints do, and time it in shift mode only.

.. list-table:: Arcs of ``scan_en`` against ``clk`` in the top's Liberty views (ns, over the slew tables, hand-off run of release 1.4, the same in both revisions)
   :header-rows: 1

   * - grade
     - view
     - setup
     - hold
   * - 4800
     - slow
     - 1.54 to 1.76
     - 0.39 to 0.52
   * - 4800
     - typical
     - 1.08 to 1.18
     - 0.28 to 0.38
   * - 4800
     - fast
     - 0.80 to 0.90
     - 0.22 to 0.30
   * - 5600
     - slow
     - 1.70 to 1.91
     - 0.39 to 0.54
   * - 5600
     - typical
     - 1.19 to 1.29
     - 0.27 to 0.38
   * - 5600
     - fast
     - 0.87 to 0.98
     - 0.21 to 0.29

The hand-off SDC gives the same budgets as plain numbers that count from the
clock edge at the engine's ``clk`` pin, one file per mode and corner
(``gje_top_func_ss.sdc`` and so on), because the reference register's arrival
differs by corner. An input's number is its budget plus the reference register's
late arrival for setup and its early arrival for hold. An output's number is its
budget less the early arrival for setup and less the late arrival for hold, and
it also takes the clock reconvergence credit that the timer gives the port's
worst path, because the port's register and the reference register share part
of the tree. For example, ``m_axis_tdata`` at SS in function mode at 4800 gets
420 - 526.1 - 25.9 = -132.0 ps. Where the credit differs between the ports of a
group, the tables below give the range. Both revisions have the same files at the
top.

.. list-table:: Port delays of the hand-off SDC in function mode at 4800 (ps, from the edge at ``clk``, hand-off run of release 1.4)
   :header-rows: 1

   * - ports
     - delay
     - SS
     - TT
     - FF
   * - every input of function mode (``s_axis_*``, ``m_axis_tready``, ``rst_n``, ``scan_in``)
     - input max / min
     - 930.0 / 526.1
     - 762.0 / 377.9
     - 665.6 / 292.8
   * - ``m_axis_*``
     - output max
     - -132.0 to -114.0
     - 18.7 to 37.1
     - 102.2 to 123.7
   * - ``m_axis_*``
     - output min
     - -592.2 to -574.1
     - -427.0 to -408.6
     - -332.1 to -310.6
   * - ``s_axis_tready``
     - output max / min
     - -114.0 / -592.2
     - 37.1 / -427.0
     - 123.7 / -332.1
   * - ``scan_out``
     - output max
     - -139.3 to -124.9
     - 23.6 to 28.7
     - 113.0 to 116.8
   * - ``scan_out``
     - output min
     - -581.3 to -566.8
     - -418.6 to -413.5
     - -325.2 to -321.4

.. list-table:: Port delays of the hand-off SDC in function mode at 5600 (ps, from the edge at ``clk``, hand-off run of release 1.4)
   :header-rows: 1

   * - ports
     - delay
     - SS
     - TT
     - FF
   * - every input of function mode (``s_axis_*``, ``m_axis_tready``, ``rst_n``, ``scan_in``)
     - input max / min
     - 933.0 / 527.2
     - 758.9 / 375.2
     - 660.2 / 290.8
   * - ``m_axis_*``
     - output max
     - -139.9 to -114.6
     - 21.5 to 40.1
     - 106.8 to 125.9
   * - ``m_axis_*``
     - output min
     - -595.6 to -570.4
     - -424.2 to -405.6
     - -326.8 to -307.8
   * - ``s_axis_tready``
     - output max / min
     - -114.6 / -595.6
     - 40.1 / -424.2
     - 115.3 / -316.2
   * - ``scan_out``
     - output max
     - -114.6
     - 40.1
     - 115.3 to 120.2
   * - ``scan_out``
     - output min
     - -595.6
     - -424.2
     - -321.2 to -316.2

In shift mode every input, ``scan_en`` included, gets the larger budget on the
same arrivals. At 4800 that is 2600.0 ps max and 526.1 ps min at SS, 2432.0 and
377.9 ps at TT, and 2335.6 and 292.8 ps at FF. At 5600 it is 2603.0 and 527.2 ps,
2428.9 and 375.2 ps, and 2330.2 and 290.8 ps. The outputs keep their
function-mode minimum, and each maximum moves by the larger budget, so
``m_axis_*`` gets 1448.0 to 1466.0, 1598.7 to 1617.1 and 1682.2 to 1703.7 ps at
4800, and 1440.1 to 1465.4, 1601.5 to 1620.1 and 1686.8 to 1705.9 ps at 5600.

``make handoff`` reads each stand-alone SDC back with the final netlist and SPEF
and compares the worst slack of every port path with the one that the project's
own constraints give, within 0.5 ps (``sdc_check.txt``). On the hand-off run of
release 1.4 all 30 levels, modes and corners of each grade passed, both
revisions included, with every port path within 0.001 ps. The comparison fails on
a stand-alone SDC with one input delay raised by 114 ps, and on one that still
sources the procedures that the project's constraints use.

Scan
====

The engine has eight chains, from ``scan_in[i]`` on the north edge to
``scan_out[i]`` on the south. Chain i runs through the top's own scan flops,
then u_combine, then u_bank0, u_bank1, u_bank2 and u_bank3, with a lock-up
latch wherever it leaves a level (48 latches in all). It ends in one more
flip-flop of the top, a plain flop (not a scan flop) placed at the ``scan_out``
port, so a chain shifts one bit more than it has scan flops. The scan flop
(SDFH) and the port flop have only an inverted output, so every flip-flop on a
chain inverts, and a chain whose length is odd returns the complement of what was
shifted in. The chip's pattern
tools must allow for each chain's length and parity. ``scan_en`` is 0 in
function mode and 1 in shift, and also enables the clock gates in test, so every
register shifts.

.. list-table:: Scan chains at the top, the same at both grades (flip-flops, scan shift simulation, run 2026-12-25-release-1.4)
   :header-rows: 1

   * - chain
     - the top's own scan flops
     - u_combine
     - each bank
     - length, with the port flop
     - inverts
   * - 0
     - 1,544
     - 2,173
     - 414
     - 5,374
     - no
   * - 1, 3, 4, 6 and 7
     - 1,545
     - 2,174
     - 415
     - 5,380
     - no
   * - 2 and 5
     - 1,544
     - 2,174
     - 415
     - 5,379
     - yes

The chains hold 43,024 scan flip-flops in all, 12,357 of them the top's own and
368 of them spares (section Spare cells). The table is the scan shift
simulation's trace of the chains. The simulation passed through every chain of
every level at both grades, with 87,520 bits checked over 21,696 shifts at the
top.

Power
=====

The engine has one supply pair, VDD and VSS. It is fed from bumps on a 40 um
lattice aligned to its origin. The bump at (40i, 40j) in the engine's
coordinates is VDD when i + j is even and VSS otherwise, and each bump lands on
the engine's M9 straps under a 16 um pad, VDD at x = 40i + 5 um and VSS at
x = 40i - 5 um. The engine's IR budget, 2.5% of the supply from the bumps down,
is split as 1.5% for the top and 1.0% for each partition. Drop in the package
and above the bumps is the chip's. At 4800 the IR analysis takes 3.5 mW per
fakeram_256x128, 1.5 mW per fakeregfile_128x64 and 1.0 mW per
fakeregfile_64x64, which are the specification's values and not measurements.

.. list-table:: Static IR drop, worst rail (sign-off, run 2026-12-25-release-1.4)
   :header-rows: 1

   * - level
     - share
     - 4800
     - 5600
   * - gje_top, both revisions
     - 1.5%
     - 1.03% (7.22 mV)
     - 1.10% (7.68 mV)
   * - gje_combine, both revisions
     - 1.0%
     - 0.44% (3.08 mV)
     - 0.65% (4.53 mV)
   * - gje_bank
     - 1.0%
     - 0.81% (5.66 mV)
     - 0.55% (3.82 mV)

The combining partition has M5 and M6 straps every 2.7 um at both grades, and the
bank every 5.4 um at 4800 and 2.7 um at 5600.

The top has two pairs of M7 straps, VDD at x = 20k + 5 and 20k + 10 um and VSS at
20k + 15 and 20k + 20 um. The first pair lands on the partitions' supply pins.

Hand-off views
==============

Each level is handed off as these views, built by ``make`` from a clean
checkout. gje_top is the block the chip instantiates. The partitions' views come
with it for flat timing and for reference, since their layout is already inside
the top's GDS.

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

Each layout stage's stamp includes the thread count, so ``make handoff`` on
layouts that are already built must be given the ``THREADS`` with which they were
built, or it lays out every level again. The layouts of release 1.4 were built
with four threads at both grades.

The timing reports are made by the flow's timer on the final files, one per mode
and corner (SS, TT, FF), with the project's constraints. The top is timed with
the partitions' Liberty views, as the sign-off times it, and flat timing across
the levels (``make flat-timing``) reads all three netlists and SPEF. The
sign-off corners are SS for setup and FF for hold, and the TT reports are for
reference.

.. list-table:: Worst slack of release 1.4 (ps, setup at SS and hold at SS or FF over both modes, sign-off and flat timing from run 2026-12-25-release-1.4, hand-off reports from the hand-off run of release 1.4)
   :header-rows: 1

   * - level or run
     - 4800 setup / hold
     - 5600 setup / hold
   * - gje_bank, sign-off
     - +12.6 / +3.4
     - +3.8 / +12.4
   * - gje_bank, hand-off reports
     - +9.8 / +3.2
     - +4.3 / +12.4
   * - gje_combine, sign-off
     - +23.0 / +4.4
     - +33.1 / +3.4
   * - gje_combine, hand-off reports
     - +21.1 / +4.4
     - +23.3 / +3.7
   * - null-skipping gje_combine, sign-off
     - +21.9 / +4.4
     - +34.6 / +3.4
   * - null-skipping gje_combine, hand-off reports
     - +21.1 / +4.4
     - +24.2 / +3.7
   * - gje_top, both revisions, sign-off
     - 0.0 / +7.5
     - 0.0 / +2.9
   * - gje_top, both revisions, hand-off reports
     - 0.0 / +7.5
     - 0.0 / +3.0
   * - flat timing, both revisions
     - 0.0 / +4.4
     - 0.0 / +3.0

The sign-off and the flow's timer read the same layouts up to 2.8 ps apart at
4800 (the bank's setup), and up to 10.4 ps apart at 5600 (the combining
partition's setup). The top's worst setup slack of 0.0 ps lies at its lock-up
latches, which borrow time.

Every port path of the top meets its budget in the hand-off reports at both
grades, in both revisions. The least setup slack of a port path at SS is +41.5 ps
at 4800 (``m_axis_tready``) and +24.6 ps at 5600 (``scan_out[6]``). The least hold
slack is +17.3 ps at 4800 (``scan_en`` in shift mode) and +9.7 ps at 5600
(``m_axis_tdata[216]``), both at FF.

Without the lock-up latches, flat timing keeps +5.9 ps of setup at 4800 and
+12.8 ps at 5600, in both revisions. ``scan_en`` keeps at least +20.6 ps of hold at
4800 and +25.5 ps at 5600 in flat timing, in both revisions.

Every sign-off configuration (gje_bank, gje_combine, gje_top, gje_combine_eco and
gje_top_eco, and the same with ``_5600``) ends SIGNOFF PASS, and
``signoff/pending`` is empty.

Figures that rest on the SRAMs are estimates, because the kit gives their
Liberty at the typical corner only and every corner reads it with a 10% derate.
These are every slack of a path that starts or ends at an SRAM (the reports name
each path's ends), and the IR and power figures, which use the specification's
SRAM power. The clock arrivals and the port delays above count only flip-flops
and do not rest on the SRAMs.

Null-skipping revision
======================

The null-skipping revision is a second hand-off. It changes only u_combine, in
metal only (section Spare cells), and keeps the floorplan, macros, power grid and
clock tree. The top's netlist, DEF and SPEF are the base revision's. Its GDS is
the base top's layout with the null-skipping partition's GDS merged in, and its
Liberty views are written again from the base top's database with the
null-skipping partition's timing views. The partition keeps its outline, pins
and pin order, which its sign-off holds to the base layout.

The two revisions do not differ at the engine's ports. The top's netlist and
layout are the same files, and ``make handoff`` compares the two revisions'
LEF pins, Liberty files and stand-alone SDC files at the top and at the
combining partition (``revisions.txt``). That comparison must show the top's
views as the same. On the hand-off run of release 1.4, at both grades, the top's
LEF (615 pins), its three Liberty files and its six stand-alone SDC files are the
same in both revisions, and so is the combining partition's LEF (1,291 pins). The
partition's Liberty files differ in their arc values, because the ECO routes some
nets again and the arcs move with them and their neighbours. Its stand-alone SDC
files differ in every port number, because the register nearest the mean clock
arrival is another one in the ECO's layout. At 5600 in function mode at SS that
register's late arrival is 320.9 ps against 321.7 ps in the base.

The only change seen at the ports is that column codes 4 to 7 skip tuples whose
null flag is set (GJE engine specification, section Null-skipping revision).
The base revision treats those codes as 0 to 3, so software that sends only
codes 0 to 3 sees no difference.

Spare cells
===========

The engine carries spare cells for the block owner's metal-only changes. Every
level holds clusters of 18 LVT cells (inverters, two buffers, NAND, NOR, AOI22,
OAI22, AO21, OA21, XOR2 and a scan flop, with tie cells of their own), and
u_combine also holds 52 SLVT spares, each with a tie cell, beside the cells that
the null-skipping change connects. That is 6,728 spare cells in all at either
grade (864 in each of the four banks, 1,148 in u_combine and 2,124 in the top),
368 of them scan flops (spare report, run 2026-12-25-release-1.4). The spares
lie inside the engine's abstract, so chip integration cannot reach them. A
change that uses them is made by the block owner and handed over as a new
revision of the engine. The spare flops sit on the scan chains and are counted
in section Scan. The spares are in the hand-off netlist and in the sign-off
command's cell figures.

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

- Port budgets stay 330 ps in and 420 ps out, counted from the reference
  register as at 4800, so the neighbours keep their time. Inside the engine an
  input has 359 ps and an output 269 ps.
- The mean clock arrival lies within 4 ps of the 4800 grade's at every corner
  (565.1 against 563.0 ps at SS). The chip's tree delivers it early, as at 4800.
  The arrivals are in section Clock, and the stand-alone SDC numbers in section
  Port budgets.
- Hold at the output ports: the top keeps 45 ps of hold on its paths to the
  output ports at this grade (40 ps at 4800), so that flat timing across the
  levels, which counts the budgets from the register nearest the mean over every
  register of the engine, also meets in both revisions.
- IR shares stay 1.5% for the top and 1.0% for each partition, with the SRAM power
  scaled to the clock (4.08, 1.75 and 1.17 mW). The drops are in section Power.
- Engine power on the sustained workload's stream at TT is 315.9 mW (sign-off of
  gje_top_5600), against 270.4 mW at 4800 (sign-off of gje_top), both run
  2026-12-25-release-1.4. The two revisions differ by 0.001 mW at 4800 and by
  0.002 mW at 5600.
