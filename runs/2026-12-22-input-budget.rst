Partition input budget and hold margin
======================================

After the grant register went in at the combining partition's pin, both routed
partitions still missed sign-off slack, and every failing path started at an
input port. The clean CI run at commit 354e168 (``make ci``, sign-off
``--only slack`` on each routed level) read::

  gje_bank     fail setup/func/SS: -0.008354 ns, vic_data[119] to input_data[119]; 86 of 9267 endpoints miss
  gje_bank     fail hold/func/FF:  -0.018857 ns, scan_in[4] to valid[43]/SI; 225 of 9267 endpoints miss
  gje_combine  fail setup/func/SS: -0.014388 ns, lane_null[1] to u_slice1.input_null; 143 of 36786 endpoints miss
  gje_combine  fail hold/func/FF:  -0.023299 ns, lane_measure[115] to u_slice3.input_measure[19]; 336 of 36786 endpoints miss

With 80% of the period outside, an input register has 167 ps. The uncertainty
(25 ps), the 5% derate on a tree of 250 to 330 ps (about 25 ps) and a scan
flop's setup at SS (40 to 75 ps) leave almost nothing for the port buffer and
its wire. With 0 ps as the minimum outside, hold at FF asks for about 20 ps of
delay in the same window, and the two needs overlap. Layout cannot close this.

Every partition input is driven by a flop or a lock-up latch of the top, so the
budget moved to 70% outside (0.583 ns) with a minimum of 20 ps outside, below
any of those cells' clock-to-output at FF (commit 4ebfec6, finding DR-13 of the
design review). The first rerun then left one scan path of the combining
partition 0.17 ps short of hold at FF, because the flow repaired hold with no
margin against its own estimate. Hold repair now keeps 5 ps in the clock-tree
and global-route stages. The top was laid out again on the new views.

Commands: ``make views LEVEL=gje_bank VIEWS_SOURCE=route THREADS=4``, the same
for gje_combine, ``make top-route THREADS=4``, then ``signoff run
signoff/LEVEL.toml --only slack,clocks,electrical`` on each level.

.. list-table:: Sign-off slack, worst over modes (ps)
   :header-rows: 1

   * - level
     - before: setup SS
     - before: hold FF
     - 70% inputs: setup SS
     - 70% inputs: hold FF
     - with 5 ps hold margin: setup SS
     - with 5 ps hold margin: hold FF
   * - gje_bank
     - -8.4
     - -18.9
     - +23.7
     - +11.0
     - +18.1
     - +10.6
   * - gje_combine
     - -14.4
     - -23.3
     - +17.5
     - -0.17 (one scan path)
     - +23.4
     - +3.2
   * - gje_top
     - passed
     - passed
     - not run
     - not run
     - 0.0 (lock-up latches borrow)
     - +6.1

All three levels pass the slack check in both modes at SS, TT and FF. The
partitions pass clocks and electrical too. The top fails electrical on
port_buffers: 38 of its input ports (``s_axis_tkeep``, ``m_axis_tready`` and
others) reach logic with no buffer between, which is open in signoff/pending.

The flow's own figures at routing for this layout are setup +19.2 ps and hold
+10.1 ps for the bank, and setup +14.7 ps and hold +3.6 ps for the combining
partition, with no router violation. The slacks rest on the SRAMs'
typical-only views, so they are estimates. IR drop, DRC, LVS, antennas, power,
gate-level simulation and equivalence were not run on these layouts.
