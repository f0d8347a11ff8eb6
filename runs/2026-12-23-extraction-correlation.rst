Extraction: the flow's parasitics brought into line with sign-off's
===================================================================

The top's ECO stage padded hold to a 15 ps margin because sign-off read some top
clock trunks with up to a fifth more capacitance than the flow did. We compared
the two SPEF files of the same layouts net by net at every level, found the
cause, and moved the flow onto the sign-off's extractor and settings. The flow's
SPEF now equals the sign-off's net for net, and the ECO's hold margin goes to 3
ps.

Layouts
-------

"Before" is the build of commit b33742d (the scripts and RTL are the same at
dc7b997): the partitions of 2026-12-23-signoff and a top routed from them. The
partitions' "after" figures come from commit cd2766c, whose route stage wrote
the same DEF byte for byte (gje_bank 50687a74, gje_combine 67fa23ff, sha256
prefixes), so for them only the extraction changed. The top was laid out twice
after the change. First its route and ECO stages ran again on the old placement
and clock tree, from the work tree of commit 0e132fc, whose scripts differ from
the later commits in comments only. The route came out with the same wire and
via counts, and this is the top's "after" in the tables. Then the top was built
from synthesis at commit 5971110, because the partitions' new timing views
change its synthesis inputs.

Sign-off's parasitics were read from ``signoff run signoff/LEVEL.toml --only
slack -j 4 --out build/so-LEVEL`` (``parasitics/SS.spef``; FF and TT are the
same file, because ASAP7 has one set of rules). Nets were compared with
``scripts/spef_compare FLOW.spef SIGNOFF.spef``.

Cause
-----

Both sides read the platform's ``rcx_patterns.rules`` with model 0 and the same
via resistances (17.2, 11.8, 8.2 and 6.3 ohm per cut, as the platform's
``setRC.tcl`` gives them). Sign-off runs OpenROAD's extractor on the final DEF
with its default coupling threshold (0.1 fF) and merge limit (50 ohm). The flow
ran the router's own extractor, which reads the same rules with a capacitance
model of its own. Resistance agreed within 3%, capacitance did not, and the
error follows the shape of the net:

.. list-table:: Flow over sign-off, nets of 1 fF or more, before
   :header-rows: 1

   * - level
     - clock nets: median (min, max)
     - clock total (fF)
     - signal nets: median (p5, p95)
     - signal total (fF)
     - resistance, median
   * - gje_bank
     - 1.132 (1.016, 1.363)
     - 1,049.7 / 935.9
     - 1.064 (1.018, 1.151)
     - 43,255 / 40,666
     - 0.978 clock, 0.988 signal
   * - gje_combine
     - 1.094 (0.957, 1.348)
     - 7,919.2 / 7,267.8
     - 1.083 (1.029, 1.229)
     - 59,654 / 54,176
     - 0.981, 0.984
   * - gje_top
     - 1.130 (0.815, 1.428)
     - 6,056.8 / 5,531.2
     - 1.079 (0.963, 1.260)
     - 159,573 / 147,680
     - 0.983, 0.988

Short nets and leaf clock nets read high in the flow. The top's trunks in the
bands read low: they are long M6 runs between dense victim and result wires, and
the flow gave them less coupling to their neighbours. On ``clknet_1_1_0_clk``
the ground capacitance was 18.3 fF in the flow and 19.2 fF at sign-off, the
coupling 14.1 fF against 18.2 fF, and all but one of its 25 largest neighbours
coupled 4% to 25% less in the flow. The partitions' trunks are short: their
clock nets read at most 4% low (gje_combine ``clknet_0_clk``) and mostly high.

These were tried on the router's extractor, on the bank's route and the top's
ECO database, and none moved the trunks: ``-context_depth`` 1, 2, 3, 5 and 8,
``-cc_model`` 3, 10 and 20, ``-coupling_threshold 0.1``, and the router's own
settings of effort and engine version (the best of them left
``clknet_2_3__f_clk`` at 0.862 and the clock median at 1.076). The figures of
each are in ``tools/logs/2026-12-23-extraction-correlation.txt``. The kit's
``setRC.tcl`` before extraction leaves the parasitics unchanged when the Liberty
files are read first, as every stage does. The top's M8 and M9 mesh is not the
cause either: sign-off's extractor with every M8, M9, V8 and V9 shape of the
supply nets taken out moved the trunks by 3% at most, either way, and the clock
total by 0.1%.

Fix
---

``flow/common/extraction.tcl`` holds the extraction settings (rules, model, cut
resistances) and ``extract_def``, which runs OpenROAD's extractor in a session
of its own (``flow/common/extract.tcl``) on a DEF of the layout and fails on a
failed session or a SPEF without a net. Every stage that extracted now writes
its DEF and calls ``extract_def``: the partitions' route, final and view stages,
and the top's route, ECO (before and after its repair), final and view stages.
All but the final stages then read the SPEF for timing. An extraction takes
about 8 s for gje_bank and 30 s for the top. Given a DEF with no die area,
``extract_def`` stopped with ``extraction of broken.def failed, see
.../extract_broken.log: child process exited abnormally``.

With the flow's SPEF identical to sign-off's, the timers still differ at the
ports and at one clock gate. At FF the flow reads hold up to 1.3 ps better than
sign-off at gje_bank's input port registers (``rst_n``, ``vic_data``,
``scan_in``). At SS it reads setup 3.0 ps better at gje_bank's ``vic_data``
registers, 2.2 to 2.4 ps worse at gje_combine's ends listed below and 1.0 to 3.5
ps worse at the top's, and on the old top layout 7 ps worse at the enable of
``u_input_stage.u_tail.u_clock_gate``. Setup at gje_bank's internal ends and
hold at every other end listed below agree to 0.1 ps. The ECO's ``hold_margin``
is therefore 3 ps. The partitions' ``-hold_margin 5`` in ``flow/common/cts.tcl``
and ``flow/common/groute.tcl`` is left as it is, because those stages repair on
estimated wires and never saw this extraction. Their estimates lose 2.1 to 3.6
ps of hold to sign-off (gje_combine 5.7 ps at global route against 3.6 ps at
sign-off, gje_bank 9.6 ps against 6.0 ps), which 5 ps still covers.

Results
-------

After the change, the final SPEF of every level equals sign-off's for every net
(ratio 1.000 for capacitance and resistance, clock and signal, on 21,468, 62,374
and 50,640 nets).

.. list-table:: Top clock from ``clk`` to the partitions' ``clk`` pins: capacitance (fF)
   :header-rows: 1

   * - net
     - flow before
     - sign-off
     - flow after
   * - clknet_0_clk
     - 29.97
     - 33.16
     - 33.16
   * - clknet_1_0_0_clk (u_bank0, u_bank1)
     - 26.54
     - 29.63
     - 29.63
   * - clknet_1_1_0_clk (u_bank2, u_bank3, u_combine)
     - 32.41
     - 37.36
     - 37.35
   * - clknet_2_0__f_clk (u_bank0)
     - 22.41
     - 25.13
     - 25.13
   * - clknet_2_1__f_clk (u_bank1)
     - 34.68
     - 38.09
     - 38.03
   * - clknet_2_2__f_clk (u_combine)
     - 17.76
     - 19.37
     - 19.37
   * - clknet_2_3__f_clk (u_bank2, u_bank3)
     - 24.61
     - 28.53
     - 28.53
   * - clk, and each clknet_leaf_N_clk to a pin
     - 5.28, 0.25 to 0.37
     - 5.25, 0.24 to 0.33
     - 5.24, 0.24 to 0.33

The "flow after" column is of the redone ECO, whose new hold buffers sit beside
two trunks (``clknet_2_1__f_clk`` 38.03 fF). Sign-off's SPEF of that layout
gives the same figures to the last digit. The clock now reaches the partitions
as late in the flow's timing as at sign-off:

.. list-table:: Clock arrival at the partitions' ``clk`` pins, old route (ps)
   :header-rows: 1

   * - pin
     - SS late: flow before / sign-off wires / flow after
     - FF early: flow before / sign-off wires / flow after
   * - u_bank0/clk
     - 313.5 / 336.5 / 336.5
     - 155.8 / 170.8 / 170.8
   * - u_bank1/clk
     - 292.2 / 309.5 / 309.4
     - 138.8 / 149.9 / 149.9
   * - u_bank2/clk
     - 311.8 / 341.7 / 341.7
     - 155.4 / 175.9 / 175.9
   * - u_bank3/clk
     - 309.2 / 338.9 / 338.9
     - 153.2 / 173.7 / 173.7
   * - u_combine/clk
     - 284.4 / 301.4 / 301.4
     - 134.7 / 145.1 / 145.1

"Sign-off wires" is the flow's timer on sign-off's SPEF of the same layout.

The paths below are the six worst setup ends at SS and the six worst hold ends
at FF of each level in sign-off's "before" run. "Flow" is the flow's own timer
on the flow's extraction of the same layout. The partitions' sign-off figures
hold before and after, because their layouts did not change. The top's "after"
columns are the ECO redone on the old route, with the 3 ps margin.

.. list-table:: gje_bank (ps)
   :header-rows: 1

   * - end
     - flow before
     - sign-off
     - flow after
   * - setup column[2].u_column.b3_accumulator[25]
     - +16.8
     - +20.7
     - +20.6
   * - setup input_data[214] (port)
     - +20.6
     - +20.9
     - +23.9
   * - setup column[2].u_column.b3_accumulator[21]
     - +18.4
     - +22.6
     - +22.5
   * - setup column[1].u_column.b3_accumulator[14]
     - +19.3
     - +23.7
     - +23.6
   * - setup column[1].u_column.b3_accumulator[15]
     - +21.6
     - +24.4
     - +24.3
   * - setup input_data[32] (port)
     - +25.9
     - +24.6
     - +27.6
   * - hold reset (port)
     - +9.3
     - +7.5
     - +8.7
   * - hold valid[392] SI
     - +11.8
     - +10.5
     - +11.8
   * - hold input_data[153] (port)
     - +12.2
     - +10.9
     - +12.1
   * - hold column[3].u_column.b3_accumulator[30] SI
     - +11.4
     - +11.3
     - +11.3
   * - hold column[3].u_column.b3_accumulator[49] SI
     - +11.4
     - +11.5
     - +11.4
   * - hold column[0].u_column.b1_partial[12] SI
     - +11.8
     - +11.6
     - +11.6

.. list-table:: gje_combine (ps)
   :header-rows: 1

   * - end
     - flow before
     - sign-off
     - flow after
   * - setup u_slice3.input_key[8] (port)
     - +14.6
     - +18.3
     - +15.9
   * - setup u_slice0.u_fifo.g_entry[3].value[28] SI
     - +20.7
     - +24.0
     - +21.8
   * - setup u_slice3.input_key[29] (port)
     - +23.8
     - +25.7
     - +23.4
   * - setup u_slice3.input_key[12] (port)
     - +23.7
     - +26.4
     - +24.0
   * - setup u_slice3.input_measure[5] (port)
     - +22.3
     - +26.8
     - +24.6
   * - setup u_slice3.input_key[16] (port)
     - +18.8
     - +27.5
     - +25.2
   * - hold u_slice1.u_fifo.g_entry[6].value[53] SI
     - +3.9
     - +3.6
     - +3.6
   * - hold u_slice0.g_bank[1].u_queue.g_slot[2].value[132] SI
     - +5.8
     - +4.9
     - +4.9
   * - hold u_slice0.g_bank[0].u_queue.g_slot[0].value[212] SI
     - +5.7
     - +5.3
     - +5.2
   * - hold u_slice0.g_bank[1].u_queue.g_slot[2].value[101] SI
     - +5.9
     - +5.3
     - +5.3
   * - hold u_slice0.g_bank[1].u_queue.g_slot[2].value[106] SI
     - +6.5
     - +5.5
     - +5.4
   * - hold u_slice0.g_bank[3].u_queue.g_slot[0].value[38] SI
     - +5.9
     - +5.5
     - +5.4

.. list-table:: gje_top (ps)
   :header-rows: 1

   * - end
     - flow before
     - sign-off before
     - flow after
     - sign-off after
   * - setup u_input_stage.u_tail.u_clock_gate.u_icg/ENA
     - +4.0
     - +19.4
     - +30.2
     - +31.5
   * - setup u_bank0/scan_in[5] (lock-up latch)
     - +28.4
     - +22.7
     - +20.2
     - +22.7
   * - setup u_input_stage.s_axis_tready
     - +9.7
     - +26.4
     - +60.4
     - +61.6
   * - setup u_input_stage.barrier
     - +18.1
     - +33.6
     - +49.8
     - +50.8
   * - setup u_output_stage.u_pre_record.q[31]
     - +16.4
     - +38.9
     - +64.9
     - +68.3
   * - setup u_output_stage.u_pre_record.q[285]
     - +20.6
     - +40.7
     - +70.5
     - +74.0
   * - hold u_phase_control.u_tuple.q[48]
     - +21.9
     - +7.5
     - +34.1
     - +34.1
   * - hold g_band[1].u_north_band.u_xbar_data.q[8] SI
     - +29.1
     - +7.6
     - +30.4
     - +30.4
   * - hold u_phase_control.u_tuple.q[200]
     - +23.1
     - +7.8
     - +28.9
     - +28.9
   * - hold g_band[1].u_north_band.u_xbar_data.q[97] SI
     - +29.0
     - +8.0
     - +30.2
     - +30.2
   * - hold u_phase_control.u_tuple.q[157] SI
     - +31.5
     - +8.1
     - +40.7
     - +40.7
   * - hold g_band[1].u_north_band.u_xbar_data.q[24] SI
     - +29.1
     - +8.1
     - +30.8
     - +30.8

Before the change the flow read these top hold ends 14 to 23 ps better than
sign-off did. On the same layout with sign-off's SPEF, the flow's timer gave
+7.5 to +8.1 ps on them, within 0.1 ps of sign-off, so the whole gap was in the
extraction. Setup mostly went the other way: the flow read up to 23 ps worse
than sign-off, and 5.7 ps better only at the lock-up latch into u_bank0. After
the change the flow and sign-off agree on every hold end above, and the setup
ends differ by at most 3.5 ps, the flow reading lower. The top's ECO stage on
the old route::

  before the change (15 ps margin)          after the change (3 ps margin)
  eco before fast: hold -47.98 ps           eco before fast: hold -56.44 ps
  eco after fast: setup 126.57, hold 16.25  eco after fast: setup 128.49, hold 8.30
  eco cells: 9448 added                     eco cells: 9438 added
  sign-off: hold_slack_ns=0.007486          sign-off: hold_slack_ns=0.008292

With 3 ps of margin the repair still ended at +8.3 ps, because it pads each end
past the margin, and sign-off read +8.29 ps where the flow read +8.30 ps.

Top from synthesis at commit 5971110
------------------------------------

The partitions' new views read their outputs 4 to 6 ps sooner at SS (gje_bank
``res_valid`` 406.8 ps against 413.3 ps) and moved their input setup values by
up to 2.3 ps. From them the top came out with another netlist and clock tree
(latency 285.5 to 620.0 ps, against 297.2 to 652.1 ps before). Its route stage
ended at -24.72 ps of setup at SS, and its ECO stage failed on its own rule::

  eco before slow: setup -24.72 ps, hold -48.83 ps
  eco after slow: setup -24.78 ps, hold 16.18 ps
  eco after fast: setup 107.33 ps, hold 7.44 ps
  router violations: 0
  Error: eco.tcl, 126 ECO failed: max slack at slow from -24.72 to -24.78 ps

The path runs from the lock-up latch ``scan_lockup_u_bank2_4`` (clock at 1,041.5
ps, the falling edge plus 625.0 ps of tree) into ``u_bank2/scan_in[4]`` (clock
pin at 279.4 ps in the next cycle). With the final files written from
``eco_failed.odb``, sign-off read the same miss::

  fail setup/func/SS: -0.023492 ns (at least 0), scan_lockup_u_bank2_4/Q to u_bank2/scan_in[4]; 1 of 25772 endpoints miss, by 0.02349 ns in all
  figures: period_ns=0.833 setup_slack_ns=-0.023492 hold_slack_ns=0.007414

So the flow and sign-off agree on this layout too (setup -24.78 against
-23.49 ps, hold +7.44 against +7.41 ps). The miss belongs to this top's clock
tree at one lock-up latch, and this top layout is not fit to hand off. It stays
open for the next layout of the top, whose outline is changing.


Not checked
-----------

Only the sign-off's slack check ran (``--only slack``), at every level before,
and on both top layouts after. No whole sign-off, flat timing, CI run or GDS was
made after the change, and the top's view stage ran once, at SS, on
``eco_failed.odb``. The partitions' GDS are unchanged, because their DEF is. The
shift mode, the TT corner and hold at SS were not compared path by path,
although the worst hold at SS was read (gje_bank +6.0 ps at sign-off, +2.3 ps in
the flow, at the ``rst_n`` port register, with the flow lower). The timer
differences that remain on port paths and at the clock gate were not traced.
