Top level routing and its first sign-off slack
==============================================

``make top-route`` took the top from its clock tree through repair on global
routes, detailed routing and fill, with the partitions' views from their routed
databases. Sign-off's slack check (``signoff run signoff/gje_top.toml --only
slack``) then timed the routed top with extracted parasitics, in both modes at
SS, TT and FF, with the partitions by their Liberty views. Timing inside the
partitions is not in these figures.

Hold at the fast corner
-----------------------

The first routed top was repaired at the slow corner alone. The router left no
violation and the flow's own report read 8.28 ps of setup miss at one flop, but
sign-off found the fast corner far off::

  fail setup/func/SS: -0.048383 ns (at least 0), m_axis_tready to u_output_stage.hold_count[1]$_DFFE_PP_/D; 5 of 25708 endpoints miss
  fail hold/func/FF: -0.036328 ns (at least 0), u_phase_control.u_tuple.q[81]$_DFF_P_/QN to u_combine/lane_key[81]; 1058 of 25708 endpoints miss, by 9.452 ns in all

The top's stages now load the slow and fast Liberty of the cells and of both
partitions, so that repair sees hold at the fast corner. The next routed top met
setup at sign-off and missed hold at one input register::

  fail hold/func/SS: -0.020537 ns (at least 0), s_axis_tkeep[25] to u_input_stage.u_tail.q[267]$_DFF_P_/D; 1 of 25772 endpoints miss
  figures: period_ns=0.833 setup_slack_ns=0.002116 hold_slack_ns=-0.020537

That register is clocked at 538 ps, behind its clock gate, while the input delay
counts from the mean arrival of the top's registers at 482 ps. So the input must
take 56 ps more than its hold time before it reaches the flop. That run, though,
read u_bank's views after the partition flow had written them again at 22:23 UTC,
halfway through it. The CI run of the same commit (354e168) in a clean clone,
where every view is built once before the top, passed all 36 slack items::

  PASS  slack        36 of 36 items passed, 226 s
  figures: period_ns=0.833 setup_slack_ns=0 hold_slack_ns=0.002928

The zero setup slack is that of the lock-up latches, which borrow time. The spread
of the top's register clocks is still what sign-off's clock check holds to 30 ps at
every port register, and the tree, which spans 254 to 582 ps to match the
partitions' own insertion delay, does not yet bring the port registers together.

Port buffers and the scan enable
--------------------------------

Sign-off's electrical check on the same layout failed twice::

  fail port_buffers: 33 ports meet logic with no buffer or pad between: m_axis_tready, s_axis_tkeep[0], ...
  fail slew/func/SS: 3 pins over; worst g_band[2].u_result_buffer.g_entry[2].u_entry.u_clock_gate.u_icg/SE 0.3238 ns (at most 0.32)

Placement now puts a buffer on every input before it starts. The clock gates'
test pins hang on ``scan_en``, which the SDC holds by case analysis, and repair
leaves such a net alone. So the placement stage repairs with the case lifted and
then sets it again. On the partitions' views of 23:04 UTC the routed top then
passed every electrical item and all 36 slack items, with 0.4 ps of hold slack.
The only electrical finding left is the pending row for port buffers, which no
longer fails and should go.

Partition views that change under a run
---------------------------------------

One sign-off slack run stopped on a parasitics file that it could not read::

  [ERROR STA-1670] .../parasitics/SS.spef line 1038874, syntax error
  [WARNING ODB-0395] cannot order _13395_

The combining partition's views had been written again while the top was laid
out, so the top's DEF no longer matched the LEF that sign-off read, and nets to
its moved pins had no connections. The top was laid out again on the new views
before the run above. Make redoes the top whenever a partition's Liberty changes,
but a run that starts while the partition flow writes its views can still mix
them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - router DRC
     - area (um2)
     - instances
   * - slow corner only, flow report
     - -8.28
     - -8.28
     - 12.07
     - 0
     - not read
     - not read
   * - slow corner only, sign-off
     - -48.38
     - -103.6
     - -36.33 (FF)
     - 0
     - not read
     - not read
   * - slow and fast corners, flow report
     - -8.60
     - -26.23
     - -1.17
     - 0
     - 111,862
     - 63,044
   * - slow and fast corners, sign-off on views rewritten during the run
     - 2.12
     - 0
     - -20.54 (SS)
     - 0
     - 111,862
     - 63,044
   * - slow and fast corners, sign-off in the clean CI run
     - 0.00
     - 0
     - 2.93
     - 0
     - 111,862
     - 63,044
   * - input buffers and scan_en repair, sign-off
     - 0.00
     - 0
     - 0.36
     - 0
     - 111,810
     - 63,947

Area is that of the cells and the five partitions without fill, 66% of the core.
In the last run the 63,947 instances leave out 212,846 fill and decap cells, and
hold 12,247 flops and latches, 27,991 repair and hold buffers, 814 clock buffers
and 8,520 taps. Detailed routing took 84 s and laid 894 mm of wire. Global routing at the end of
placement reported no overflow.

Not checked
-----------

The flow's slack and sign-off's differ by up to 11 ps in setup and 20 ps in hold,
because the flow estimates from its own extraction with both corners in one
session. Sign-off's clock check passed on the CI run's layout, before the input
buffers. Flat timing across the levels, DRC with the kit's deck, LVS, the grid,
IR drop and equivalence were not run. The top has no GDS yet.
