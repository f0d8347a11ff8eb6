gje_combine, clock tree, routing and views
==========================================

``make views LEVEL=gje_combine VIEWS_SOURCE=route THREADS=3`` took the last placement
of ``2026-12-22-gje_combine-place`` (171 um) through the clock tree, global routing
with repair and SLVT recovery, detailed routing and the views. Slacks are the flow's
at SS with 5% derates, the SRAMs' 10% and 25 ps of uncertainty; hold is at FF.

Results
-------

=========== ========= ========= ========= ==================== ===== ============ ===================
Stage       WNS (ps)  TNS (ps)  Hold (ps) Overflow             DRC   Area (um2)   Logic cells (SLVT)
=========== ========= ========= ========= ==================== ===== ============ ===================
place       +16.7     0         -0.3      -                    -     12,920       50,199 (10.2%)
cts         -26.5     -6,067.6  -25.2     -                    -     13,485       55,408 (7.2%)
groute      -30.0     -6,832.0  -32.2     0 over real capacity -     13,568       56,836 (7.0%)
route       -20.8     -2,805.7  -34.9     -                    0     13,568       56,836, and fillers
=========== ========= ========= ========= ==================== ===== ============ ===================

Global routing leaves 56 gcell edges over the adjusted capacity, by 58 tracks, and
none over the real capacity. Detailed routing ends with no violation and 395,771 um
of wire. The tree builder gives a latency of 317 to 331 ps; the SRAM clock buffers
put the SRAMs at 295 to 315 ps against a register mean of 341 ps.

The sign-off command on the routed DEF (``--only slack,clocks,electrical``) gave::

   PASS  electrical   13 of 13 items passed
   FAIL  slack  setup/func/SS: -0.02066 ns, lane_measure[68] to u_slice2.input_measure[4]/D;
                317 of 36786 endpoints miss, by 3.097 ns in all
                hold/func/SS: -0.025066 ns, cfg_ops[0] to u_slice0.ops[0]/D
                hold/func/FF: -0.017335 ns, cfg_ops[0] to u_slice0.ops[0]/D;
                291 of 36786 endpoints miss, by 1.506 ns in all
   PASS  clocks       10 of 10 items passed

``--only routing,macros,grid`` on the same DEF passed routing (6 of 6), macros (7 of
7) and grid (7 of 7).

Of the 310 endpoints that miss setup in the flow, 309 start at input ports (123
``lane_key``, 120 ``lane_measure``, 25 ``cfg_ops``, 16 ``vic_grant``, and the lane
valid and null, flush, clear, reset and scan inputs) and one at
``u_slice1.vic_data``. The slice merge loop meets.

Cause and fixes
---------------

================================================= ======== ========= ========== =========
Run (route stage)                                 Width    WNS (ps)  TNS (ps)   Hold (ps)
================================================= ======== ========= ========== =========
RTL 70a6bac, hold repair free on port buffers     149 um   -151.2    -121,960   -6.9
RTL 36cb74c, as above                             149 um   -103.5    -95,099    +0.3
RTL ba12202, port buffers held, clock M5 and M6   149 um   -13.9     -739.0     -31.8
same RTL at 62%, clock M4 to M6                   171 um   -20.8     -2,805.7   -34.9
================================================= ======== ========= ========== =========

The first two rows were bound by the grant's 224-bit select (see the placement
record) and by a clock gate enabled from the grant; the RTL of ba12202 registers the
grant at the pin and the paths are gone. What remains is the window of every input
port, as in the bank: 167 ps outside budget less uncertainty, derates on a 330 ps
tree and the scan flop's setup on one side, and about 20 ps of delay that hold needs
at FF, with 0 ps outside, on the other. The tuple input registers are on the plain
clock, whose leaves come about 50 ps before the registers' mean at SS, because most
registers sit behind the queue and FIFO clock gates; setup loses those 50 ps.

Views
-----

``build/gje_combine/views/`` holds ``gje_combine.lef``, ``gje_combine.v`` and
``gje_combine_slow.lib``, ``_fast.lib`` and ``_typical.lib``, from the routed database
with extracted parasitics, one corner per session, from the SDC without
``set_driving_cell``. The clock's insertion delay in the views runs from 295 to 346 ps
at SS, 166 to 188 ps at FF and 212 to 248 ps at typical.

What was not run
----------------

Of the sign-off checks only those named above were run; IR drop, antennas, DRC,
LVS, power and equivalence are unchecked on this layout. The
figures rest on the SRAMs' typical-only views and are estimates.
