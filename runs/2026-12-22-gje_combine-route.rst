gje_combine, clock tree, routing and views
==========================================

``make views LEVEL=gje_combine VIEWS_SOURCE=route THREADS=3`` took the placement of
``2026-12-22-gje_combine-place`` through the clock tree, global routing with repair
and SLVT recovery, detailed routing and the views. Slacks are at SS with 5% derates,
the SRAMs' 10% and 25 ps of uncertainty; hold is at FF with 8 ps.

Results
-------

=========== ========= ============ ========= ==================== ===== ============ ===================
Stage       WNS (ps)  TNS (ps)     Hold (ps) Overflow             DRC   Area (um2)   Logic cells (SLVT)
=========== ========= ============ ========= ==================== ===== ============ ===================
place       -68.4     -50,308      -0.2      -                    -     11,391       44,006 (23.9%)
cts         -102.5    -92,750      0.0       -                    -     11,801       47,572 (22.2%)
groute      -106.3    -93,934      0.0       0 over real capacity -     11,885       49,009 (19.4%)
route       -103.5    -95,099      +0.3      -                    0     11,885       49,009, with fillers
=========== ========= ============ ========= ==================== ===== ============ ===================

Global routing leaves 77 gcell edges over the adjusted capacity, by 79 tracks, and
none over the real capacity. Detailed routing ends with no violation and 347,919 um
of wire. The tree builder gives a latency of 266 to 282 ps; the SRAM clock buffers
put the SRAMs at 242 to 266 ps against a register mean of 288 ps.

Of the 1,287 failing endpoints at routing, 1,284 start at input ports: 948 from
``vic_grant``, 256 from ``lane_key`` and ``lane_measure``, 48 from ``cfg_ops``, and the
lane valid, null, flush, clear, reset and scan inputs. Three start at registers: two
from ``u_slice1.s1_measure`` (the merge loop, -8.8 ps) and one from
``u_slice3.vic_data``.

Worst paths and their causes
----------------------------

``vic_grant[5]`` to ``u_slice1.vic_data[223]`` (-103.5 ps). The path is the port
buffer, an AND2, four inverter levels fanning out to the 224 bits and a 4:1 mux of
three gates, 168 ps after the port, against 167 ps less 25 ps of uncertainty and
23 ps of setup. The boundary register is on the ungated clock, which arrives about
50 ps before the registers' mean, most of which are behind the queue clock gates;
setup loses that too. The cause is in the RTL: a 224-bit select from an input port
in the cycle it arrives. It needs the grant registered before the select, or a
boundary register loaded without a select from the port, which changes the victim
timing between the levels.

``lane_key`` and ``lane_measure`` to ``input_key`` and ``input_measure`` (-54.5 and
-51.2 ps), and ``lane_valid`` to the enable of ``u_input_gate`` (-47.7 ps).
These are port-to-register paths, but the registers sit behind each slice's
``u_input_gate``. Their clock comes about 55 ps before the mean at SS and about 30 ps
after it at FF, so hold at FF needs delay behind every lane input, which costs about
80 ps at SS. An input register on the plain clock would avoid the skew of the gated
branch.

``cfg_ops`` to each slice's ``ops`` (-74.1 ps) passes an AND gate and fans out to the
four slices across the partition, so its input buffer drives the whole width.

Views
-----

``build/gje_combine/views/`` holds ``gje_combine.lef``, ``gje_combine.v`` and
``gje_combine_slow.lib``, ``_fast.lib`` and ``_typical.lib``, from the routed database
with extracted parasitics, one corner per session, from the SDC without
``set_driving_cell``. The clock's insertion delay in the views runs from 256 to 310 ps
at SS, 143 to 168 ps at FF and 184 to 222 ps at typical.

What was not run
----------------

No sign-off check beyond the early run was run on this layout. The hold figure is
the flow's. The figures rest on the SRAMs' typical-only views and are estimates.
