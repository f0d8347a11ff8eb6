Top level: hold repaired on extracted wires only
================================================

Flat timing of the signed-off layouts of the previous run (2026-12-23-flat-timing,
section Run on the signed-off layouts) missed setup at SS by 6.6 ps on three bits
of ``g_band[0].u_north_band.u_xbar_data.q``, fed from u_combine's victim
registers through three hold buffers (HB3, HB2, HB3: 227 ps at SS). On the same
files, timed by the partitions' views at FF, the least hold at that register was
+135.7 ps, so neither timing needed the buffers. We found where they came from,
moved the top's hold repair to its ECO stage in two steps, and laid the top out
again after each.

Cause
-----

The top's CTS and route stages each repaired setup and then hold with a 5 ps
margin, on wires estimated from the placement and from the global routes. Read
on the top's CTS database with the partitions' views at FF, the clock of one
crossbar register (``g_band[1].u_north_band.u_xbar_data.q[59]``) arrives as
follows:

.. list-table:: Clock arrival at FF (ps), by how the wires are read
   :header-rows: 1

   * - wires
     - u_combine clk pin
     - crossbar register
     - hold of the path from u_combine, no hold buffers
   * - estimated from the placement, clock wires as M5 (CTS stage)
     - 149.2
     - 387.6
     - +22.6
   * - estimated from the global routes (route stage)
     - 171.7
     - 473.9
     - -25.5
   * - extracted, routed top
     - 136.6
     - 345.6
     - about +31

Most of the difference lies in the long trunk nets across the 892 um strip
(``clkbuf_2_3__f_clk``: 92.2 ps on global routes, 55.3 ps extracted;
``clkbuf_5_4__f_clk``: 92.8 against 54.7). The partitions' clock-to-output
comes from their views, so the top's own registers read up to about 130 ps late
against them, and hold from the partitions into the top looked short where it is
not. The CTS stage had inserted 7,146 hold buffers, the route stage 11,185 (1,931
of them inside its setup repair) and the ECO stage 2,124: the final netlist held
20,423.

Sign-off extracts the routed top again and reads some clock trunks higher than
the flow does (``clknet_2_3__f_clk``: 28.3 fF against 23.9 fF, with the same
2.7 kohm), so a top register pair can lose up to 14 ps of hold between the flow's
timing and sign-off's.

Changes
-------

1. The route stage repairs setup alone on the global routes (commit 23d74e6).
   Its setup repair still pads hold where its own moves break it.
2. The CTS stage repairs setup alone too, and the ECO stage, which times the
   routed top on extracted wires, pads hold to 15 ps instead of 5 ps
   (commit af41f20). With 5 ps, sign-off read -2.1 ps of hold at FF on
   ``u_input_stage.u_head.q[76]`` to ``u_phase_control.u_tuple.q[44]``, where
   the flow read +12.0 ps.

Runs
----

``make top-route top-final top-gds top-views THREADS=4`` after each change, on
the partitions of ``make layout-all`` at the RTL of commit df011d4, in a copy of
the build folder and then in ``build/``. The copy and ``build/`` gave the same
final netlist and DEF each time. ``signoff run signoff/gje_top.toml --only
slack,electrical,routing -j 4`` ran on the copies, each with its own ``--out``.

.. list-table:: The top's stages, flat timing and sign-off slack (ps)
   :header-rows: 1

   * - figure
     - before
     - step 1
     - step 2, 5 ps margin
     - step 2, 15 ps margin
   * - hold buffers inserted: CTS / route / ECO stage
     - 7,146 / 11,185 / 2,124
     - 7,146 / 1,931 / 5,487
     - 26 / 161 / 9,451
     - 26 / 161 / 9,448
   * - route stage, extracted: worst setup SS / hold FF
     - -50.61 / +1.60
     - -16.69 / -4.22
     - 0.00 / -47.98
     - 0.00 / -47.98
   * - ECO stage after: worst setup SS / hold FF
     - -10.46 / +12.46
     - 0.00 / +12.46
     - 0.00 / +10.39
     - 0.00 / +16.25
   * - hold buffers in the final netlist
     - 20,423
     - 14,550
     - 9,635
     - 9,626
   * - top cells without taps and fill
     - 59,041
     - 53,150
     - 48,182
     - 48,179
   * - flat setup SS, worst flip-flop end inside the top
     - not read
     - +0.2
     - +22.3
     - +16.4
   * - flat setup SS, u_combine into the top
     - -6.6
     - +5.6
     - +39.1
     - +37.3
   * - flat hold, worst (FF, inside u_combine)
     - +3.9
     - +3.9
     - +3.9
     - +3.9
   * - sign-off hold/func/FF
     - +11.7
     - +10.7
     - -2.1 (10 ends)
     - +7.5
   * - sign-off setup/func/SS (lock-up latches, which borrow)
     - 0
     - 0
     - 0
     - 0
   * - router markers, route and ECO stages
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Setup at SS reads 0 in both timings because the lock-up latches at the
partitions' scan outputs borrow. ``make flat-timing THREADS=4`` on the last
column passed every mode and corner::

  flat func  fast setup +129.1 ps (TNS +0.0, 0 ends)  hold +3.9 ps (TNS +0.0, 0 ends)  PASS
  flat func  slow setup +0.0 ps (TNS +0.0, 0 ends)  hold +21.0 ps (TNS +0.0, 0 ends)  PASS
  flat shift fast setup +4712.6 ps (TNS +0.0, 0 ends)  hold +3.9 ps (TNS +0.0, 0 ends)  PASS
  flat shift slow setup +4509.9 ps (TNS +0.0, 0 ends)  hold +21.0 ps (TNS +0.0, 0 ends)  PASS

The flat timing miss is closed, and its row is taken off ``signoff/pending``.
The whole sign-off of the last column's layout is in 2026-12-23-signoff.

Not run
-------

The whole sign-off of the step-1 layout passed 26 checks and was stopped in drc
(148 of 360 windows, none with a V6.S.1-2-3 marker), because the last column
replaced that layout. The flow's own extraction was not brought closer to
sign-off's; the 15 ps margin stands for that gap. Setting the cut layers'
resistance before the flow's extraction left its parasitics unchanged byte for
byte, so it was not kept.
