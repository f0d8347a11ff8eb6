gje_bank, clock tree, routing and views
=======================================

``make views LEVEL=gje_bank VIEWS_SOURCE=route THREADS=3`` took the last placement
of ``2026-12-22-gje_bank-place`` through the clock tree, global routing with repair
and SLVT recovery, detailed routing and the views. Slacks are the flow's at SS with
5% derates, the SRAMs' 10% and 25 ps of uncertainty; hold is at FF with 8 ps.

Results
-------

=========== ========= ========= ========= ==================== ===== ============ ===================
Stage       WNS (ps)  TNS (ps)  Hold (ps) Overflow             DRC   Area (um2)   Logic cells (SLVT)
=========== ========= ========= ========= ==================== ===== ============ ===================
place       +34.6     0         -0.9      -                    -     12,793       17,038 (20.7%)
cts         0.0       0         -32.7     -                    -     12,897       17,835 (19.9%)
groute      -10.0     -433.5    -22.0     0 over real capacity -     12,935       18,486 (19.2%)
route       -14.3     -66.6     -28.6     -                    0     12,935       18,486, and fillers
=========== ========= ========= ========= ==================== ===== ============ ===================

Global routing leaves 27 gcell edges over the capacity that the flow's adjustments
allow (0.4 on M2 and M3, 0.2 above), by 27 tracks, and none over the real capacity.
Detailed routing ends with no violation and 242,104 um of wire. The tree builder
gives a latency of 236 to 250 ps; the SRAM clock buffers put the SRAMs at 197 to
267 ps against a register mean of 255 ps.

The sign-off command on the routed DEF (``--only slack,clocks,electrical``, then
``--only routing`` and ``--only macros,grid`` on an earlier routing of the same
floorplan) gave::

   FAIL  slack  setup/func/SS: -0.020584 ns, scan_in[1] to keys_duplicate[13]/SI;
                64 of 9267 endpoints miss, by 0.2173 ns in all
                hold/func/FF: -0.023111 ns, vic_data[197] to input_data[197]/D;
                161 of 9267 endpoints miss, by 1.438 ns in all
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed

Every failing endpoint, setup and hold alike, starts at an input port. No path
between registers or SRAMs misses.

Cause and fixes
---------------

=================================================== ========= ========= =========
Run (route stage)                                   WNS (ps)  TNS (ps)  Hold (ps)
=================================================== ========= ========= =========
hold repair free to resize port buffers, RTL 63822a9 -124.4    -7,586.5  -3.4
port buffers held during hold repair                -12.9     -259.5    -28.6
as above, clock on M4 to M6, RTL cd609f9            -25.5     -2,820.5  -14.1
scan_en tree repaired with its case analysis lifted -14.3     -66.6     -28.6
=================================================== ========= ========= =========

Every input port has a window that is nearly closed. Its delay is 80% of the period
outside, counted from the registers' mean clock arrival, which leaves 167 ps. Of
those, 25 ps go to uncertainty, about 25 ps to the 5% derates on a 250 ps tree, and
40 to 75 ps to the scan flop's setup at SS. Hold counts the same input with 0 ps
outside, so at FF, where the derates and 8 ps of uncertainty work the other way,
each input register needs about 20 ps of delay in front of it, which costs about
40 ps at SS. The first runs repaired hold by sizing the port buffer down to a delay
cell that then drove the whole wire to its register, 100 to 130 ps at SS. Holding
the port buffers during hold repair puts the delay beside the register; what is
left is the overlap of the two needs, about 40 ps split between setup and hold.

The early runs also missed by 124 to 144 ps from ``vic_valid`` to the enable of a
clock gate on the input register. The RTL of cd609f9 loads the input registers every
cycle without that gate, and the path is gone.

Views
-----

``build/gje_bank/views/`` holds ``gje_bank.lef``, ``gje_bank.v`` and
``gje_bank_slow.lib``, ``_fast.lib`` and ``_typical.lib``, written from the routed
database with extracted parasitics, one corner per session, from the SDC without
``set_driving_cell``. The clock's insertion delay in the views
(``max_clock_tree_path``) runs from 243 to 297 ps at SS, 142 to 166 ps at FF and 176
to 214 ps at typical, over the input slew range.

What was not run
----------------

Of the sign-off checks only those named above were run. IR drop, antennas, DRC and
LVS, power and the equivalence checks are unchecked. The figures rest on the SRAMs'
typical-only views and are estimates.
