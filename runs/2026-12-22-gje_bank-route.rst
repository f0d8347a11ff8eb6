gje_bank, clock tree, routing and views
=======================================

``make route LEVEL=gje_bank`` and ``make views LEVEL=gje_bank VIEWS_SOURCE=route``
took the placement of ``2026-12-22-gje_bank-place`` through the clock tree, global
routing with repair and SLVT recovery, and detailed routing. Slacks are at SS with
5% derates, the SRAMs' 10% and 25 ps of uncertainty; hold is at FF with 8 ps.

Results
-------

=========== ========= =========== ========= ==================== ===== ============ =========================
Stage       WNS (ps)  TNS (ps)    Hold (ps) Overflow             DRC   Area (um2)   Logic cells (SLVT)
=========== ========= =========== ========= ==================== ===== ============ =========================
place       +25.7     0           0.0       -                    -     12,792       17,054 (23.3%)
cts         -138.8    -11,058.2   +0.2      -                    -     12,906       17,881 (21.7%)
groute      -146.4    -8,967.6    0.0       0 over real capacity -     12,993       18,914 (19.2%)
route       -124.4    -7,586.5    -3.4      -                    0     12,993       18,914, with fillers
=========== ========= =========== ========= ==================== ===== ============ =========================

Global routing leaves 56 gcell edges over the capacity that the flow's adjustments
allow (0.4 on M2 and M3, 0.2 above), by 56 tracks, and none over the real capacity.
Detailed routing ends with no violation and 244,404 um of wire. The clock tree has
a latency of 252 to 264 ps by the tree builder's own model, and the SRAM clock
buffers put the SRAMs at 238 to 271 ps against a register mean of 270 ps.

Every one of the 176 endpoints that miss setup at routing starts at an input port:
168 from ``vic_data``, 5 from ``scan_in``, and one each from ``vic_valid``,
``cfg_ops`` and ``res_credit``. No path between registers or SRAMs misses.

Worst paths and their causes
----------------------------

``vic_valid`` to the clock gate ``u_input_gate.u_icg`` (-124.4 ps). The gate's enable
comes straight from the port, so it has the 167 ps that the 80% input budget leaves,
less the uncertainty, less the clock gate's setup of 77 ps at SS, and the gate's own
clock arrives about 150 ps before the registers' mean, against which the input delay
counts. This cannot close in layout. The input register needs a plain clock, or a
gate whose enable comes from a register.

``vic_data`` to ``input_data`` (-108.5 ps and up). These are port-to-register paths
with a buffer between, but ``input_data`` sits behind that same gate. At SS its clock
comes about 40 ps before the mean, which setup loses. At FF it comes about 20 ps
after the mean, so hold needs delay behind every one of these ports, and the repair
gave it by sizing the port buffer down to a delay cell, which costs about 100 ps at
SS. With the 5% derates on a 260 ps tree (about 27 ps) and the scan flop's setup of
65 to 75 ps at SS, an ungated input register would keep about 45 ps for its port
buffer and wire, and the hold delay needs about 40 ps of that.

``scan_in`` to the first flop of a chain (5 endpoints) has the same window: the
input delay is 80% of the period in the functional mode too, where the SI check
stays because scan_en is held low by case analysis only.

Views
-----

``build/gje_bank/views/`` holds ``gje_bank.lef``, ``gje_bank.v`` and
``gje_bank_slow.lib``, ``_fast.lib`` and ``_typical.lib``, written from the routed
database with extracted parasitics, one corner per session, from the SDC without
``set_driving_cell``. The clock's insertion delay in the timing views
(``max_clock_tree_path``) runs from 259 to 312 ps at SS, 143 to 183 ps at FF and 182
to 232 ps at typical, over the input slew range.

What was not run
----------------

No sign-off check beyond the early run was run on this layout: slack with the
sign-off extraction, clocks, electrical, IR drop and DRC are unchecked. The hold
figure is the flow's. The figures rest on the SRAMs' typical-only views and are
estimates.
