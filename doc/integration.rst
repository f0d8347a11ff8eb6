==============================
GJE engine integration notes
==============================

The GJE engine is handed to the chip as one hard block, gje_top, which holds
the combining partition and four join banks inside it. The chip places eight of
them, one per DDR5-4800 channel, each between its channel's table-scan unit on
the north long edge and its result writer on the south. The block is a strip
892 x 178.47 um, 5.0:1. Its LEF gives the size, which is a goal of the
sign-off. These notes say what the chip must provide at the engine's pins.
They carry no results, and every figure that comes from a run will be given with
the hand-off.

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

The engine's port budgets count from the mean clock arrival at its port
registers, not from its ``clk`` pin. The chip's clock tree must therefore treat
the engine's ``clk`` pin as a sink whose registers lie one insertion delay
further on, and drive it that much earlier than its own flip-flops, so that the
engine's port registers and the neighbouring blocks' registers see the same
edge. The insertion delay comes with the engine's timing views. On the layout of
commit 94eebab the mean clock arrival at the engine's registers is 543 ps at SS
and 302 ps at FF after the edge at ``clk`` (the port registers lie between 517
and 547 ps at SS and between 277 and 309 ps at FF), so the chip must deliver
``clk`` that much ahead of its own flip-flops at each corner.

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

Every delay counts from the mean clock arrival at the engine's port registers.
Inputs are driven by a BUFx4 and outputs drive 3 fF. The engine keeps
``s_axis_tready`` and ``m_axis_*`` on registers with no combinational path from
any input, and the stream rules it keeps and expects are in the GJE engine
interface, section AXI rules.

Scan
====

The engine has eight chains, from ``scan_in[i]`` on the north edge to
``scan_out[i]`` on the south. Chain i runs through the top's own flip-flops,
then u_combine, then u_bank0, u_bank1, u_bank2 and u_bank3, with a lock-up
latch wherever it leaves a level. The scan flop has only an inverted output, so
each chain inverts once per flop, and the chip's pattern tools must allow for
each chain's parity. ``scan_en`` is 0 in function mode and 1 in shift, and also
enables the clock gates in test, so every register shifts. Chain lengths come
with the netlist.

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
     - func and shift modes
     - func and shift modes
     - func and shift modes

``make handoff`` builds every level to GDS and collects these views under
``build/handoff/LEVEL/``, with the DEF beside them and a manifest that names the
commit and the sha256 of each file. The top's views come from its ECO stage's
database. Each Liberty file is written in a session of its own corner, from the
SDC without ``set_driving_cell``. The SPEF is one extraction with the platform's
rules, made by OpenROAD's extractor with the sign-off's settings
(``flow/common/extraction.tcl``); each corner reads it with that corner's Liberty,
as the sign-off and the flat timing do. Flat timing across the levels (``make flat-timing``) reads the
netlists and SPEF of all three levels, each partition's under every instance of
it. Every timing figure that rests on the SRAMs' typical-only views is an
estimate.

Null-skipping revision
======================

The null-skipping revision is a second hand-off. It changes only u_combine, by
at most 400 added or moved cells, and keeps the floorplan, macros, power grid
and clock tree. Outline, pins and LEF are the same as the base revision's, so
the chip can swap it in without a new floorplan. It comes with its own GDS,
netlists, Liberty, SPEF and SDC. The only change seen at the ports is that
column codes 4 to 7 skip tuples whose null flag is set (GJE engine
specification, section Null-skipping revision). The base revision treats those
codes as 0 to 3, so software that sends only codes 0 to 3 sees no difference.
