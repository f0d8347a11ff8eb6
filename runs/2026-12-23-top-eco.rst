Top level ECO stage: hold to the flow's margin on the routed database
=====================================================================

The top's route stage repairs hold with a 5 ps margin on global routes, but once
the wires are extracted the margin is mostly gone: the route stage ended at
+0.94 ps of hold at FF, flat timing read +0.9 ps and sign-off +0.36 ps. The ECO
stage (``make top-eco``, ``flow/gje_top/eco.tcl`` with the shared steps in
``flow/common/eco.tcl``) reads ``route.odb``, times it on extracted wires, takes
out the fillers, repairs setup and then hold with the 5 ps margin inside an
incremental global route, legalizes the new and resized cells with every other
cell locked, takes out the wires of the nets whose pins changed or moved, routes
them, fills again and checks the supplies. It saves ``eco.odb`` and then writes
the final netlist, DEF and parasitics from it. It fails on any router marker, and
on a worst slack that is negative and worse than before the ECO. A failed run is
saved as ``eco_failed.odb``, so no final files are ever written from it.

Both runs were made on copies of the build folder, never on ``build/`` itself::

  make top-eco BUILD=<copy> THREADS=4 -o <copy>/gje_top/route.odb
  signoff run signoff/gje_top.toml --only slack,electrical,routing \
    -D build=<copy>/gje_top -D bank=<copy>/gje_bank -D combine=<copy>/gje_combine -j 4 --out <folder>

The ``-o`` keeps make from redoing the route stage in the copy.

First run, on the route of 00:37 UTC
------------------------------------

The copy held ``route.odb`` 3816476f (sha256 prefix) and the partitions' views
that it was routed with. Before the repair, 10 endpoints at FF were under the
margin, all of them scan inputs of the result buffers in the south band::

  g_band[2].u_result_buffer.g_entry[0].u_entry.q[257]$_DFF_P_/SI  308.56  309.50  0.94 (MET)
  g_band[2].u_result_buffer.g_entry[0].u_entry.q[286]$_DFF_P_/SI  308.40  311.56  3.16 (MET)

Setup repair found no violation. Hold repair inserted 2,389 hold buffers and
resized 2 cells, and aimed the ends at about 9.8 ps, well past the margin, so it
padded many ends that already met it. The repair itself took the wires off 2,247
of the nets that it changed, and the stage took them off 4 more. The router then
continued 411 nets from their remaining wires, and the detailed route took 46 s
with no marker left. The whole stage took 69 s with the final files, at a peak of
2.7 GB.

.. list-table:: First run, the stage's own figures (ps)
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup, SS (lock-up latches, which borrow)
     - 0.00
     - 0.00
   * - worst setup at a flip-flop or port, SS
     - +1.52
     - +0.88
   * - worst hold, SS
     - +17.77
     - +31.50
   * - worst setup, FF
     - +107.29
     - +107.28
   * - worst hold, FF
     - +0.94
     - +9.73
   * - router markers
     - 0
     - 0
   * - repair buffers
     - 27,991
     - 30,380
   * - fill and decap cells
     - 212,846
     - 212,625
   * - cell area without fill (um2)
     - 111,810
     - 111,949

The worst flip-flop or port end at SS moved from ``u_pre_record.q[246]`` (+1.52)
to ``m_axis_tdata[2]`` (+0.88 ps, +3.72 before), whose register also drives a
scan input that got a hold buffer. Sign-off, which times the output ports by the
specification's budgets, read that port group 0.9 ps better than before.

.. list-table:: First run, sign-off slack, electrical and routing
   :header-rows: 1

   * - item
     - before
     - after
   * - hold/func/FF (ps)
     - +0.36
     - +8.94
   * - hold/func/TT (ps)
     - +11.32
     - +18.55
   * - hold/func/SS (ps)
     - +17.53
     - +30.73
   * - setup/func/SS (ps, lock-up latch)
     - 0
     - 0
   * - output_setup/func/SS (ps)
     - +63.92
     - +64.79
   * - setup/func/FF (ps)
     - +96.40
     - +96.38
   * - electrical
     - 13 of 13
     - 13 of 13
   * - routing (opens, shorts, rules)
     - 0 of 57,895 nets open, 0, 0
     - 0 of 60,284 nets open, 0, 0
   * - wire length (um)
     - 893,927
     - 896,940

Shift mode gave the same hold figures as func at every corner. The sign-off
runs took 289 s for slack and 446 to 454 s for routing, with up to about 10 GB.

On the first run's final files, with the partitions' final files that Flat
timing across the levels and the clock tree report used (``gje_bank.v``
4f3e5042, ``gje_combine.v`` 2cd2714a, their parasitics 634d61c4 and 7dea98dc),
``make flat-timing`` passed every mode and corner. Paths within the top now have
+9.7 ps of hold at FF, against +0.9 ps before. The design's worst flat hold is
+3.6 ps at FF, inside u_combine, which the partition also gives alone and which
this stage does not touch. In the same copy ``make equiv LEVEL=gje_top
NETLIST=final`` proved the ECO's netlist (975bc4d2) equal to the RTL in 4.5 s,
``make scan-shift LEVEL=gje_top`` passed (87,608 bits over 21,716 shifts, 43,060
scan flops on chains), and ``scripts/check_slvt`` read 1,311 SLVT cells of
57,811 (2.3%), against 1,311 of 55,422 before.

Second run, on the route of 03:03 UTC
-------------------------------------

The top was laid out again with the partitions' views of 02:45 and 02:47 UTC and
a new top grid. The same stage ran on a copy of that ``route.odb`` (1c0068d3),
which the route stage had left with a setup miss in the north band at SS::

  g_band[1].u_north_band.u_xbar_data.q[192]$_DFF_P_/D  1336.44  1387.05  -50.61 (VIOLATED)

.. list-table:: Second run (ps)
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup, SS, the stage
     - -50.61 (21 ends, TNS -445.4)
     - -10.46 (3 ends)
   * - worst hold, FF, the stage
     - +1.60
     - +12.46
   * - worst hold, SS, the stage
     - +11.85
     - +33.95
   * - worst setup, FF, the stage
     - +151.36
     - +146.50
   * - cells added, resized
     - \-
     - 2,124, 36
   * - router markers
     - 0
     - 0
   * - sign-off setup/func/SS
     - not run
     - 0 (lock-up latch)
   * - sign-off hold/func/FF
     - not run
     - +11.72
   * - sign-off electrical, routing
     - not run
     - 13 of 13, 5 of 5 (0 of 61,514 nets open)

Setup repair resized 31 cells and reached +0.10 ps on the extracted wires of the
unchanged nets, but the new route of the resized cells' nets left three band
flip-flops at -10.46, -6.07 and -4.54 ps in the stage's own timing. Sign-off
read no setup miss on the same files. The flow and sign-off differ by up to
11 ps in setup at the top (Top level routing and its first sign-off slack,
section Not checked), so this gap is within what has been seen. Sign-off was
not run on the second route before the ECO.

Failing inputs
--------------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - no ``route.odb`` in the copy
     - make stops at the stage's hash (``sha256sum: ... route.odb: No such
       file or directory``, exit 2). The script run alone stops at ``read_db``
       with ORD-0007, exit 2
   * - routing obstructions on M1 to M3, V1 and V2 over the flip-flop
       ``g_band[2].u_result_buffer.g_entry[0].u_entry.q[257]``, whose scan
       input the repair rewires
     - ``router violations: 12``, ``ECO failed: the router left 12
       violations``, ``eco_failed.odb`` saved, no ``eco.odb``, make exit 2
   * - the whole wire of one untouched net (``net30470``, into
       ``u_pre_record.q[246]/D``) taken out
     - the extraction before the repair warned that the net was open, the router
       routed it again, and the stage passed with no open in the final
       extraction. The router mends such a cut, so this input did not fail
   * - one M4 segment cut out of ``_25841_`` (into
       ``g_band[3].u_north_band.u_xbar_data.q[100]/D``), in a database read
       back from the route stage's DEF
     - the router restored the segment, but ``u_pre_record.q[246]/D`` ended at
       -6.55 ps of setup at SS, and the first version of the stage passed it.
       The stage now fails on that: ``ECO failed: max slack at slow from 0.0 to
       -6.55 ps``, exit 2. The database read from DEF is not the same as
       ``route.odb`` (the repair added 2,391 cells there, not 2,389), and the
       cause of that setup loss was not traced

Open points
-----------

- The stage does not fail when hold stays under the margin. It reports the
  figure, and sign-off judges the slack.
- Hold repair padded many ends past the margin (2,389 buffers for 10 ends under
  it). Its option to pad only the ends that miss was not tried.
- On the route of 03:03 UTC the stage's own setup at SS stays at -10.46 ps. A
  second repair round after the route, or a setup margin, was not tried.
- The marker count covers what the router reports for its own route. A
  die-wide check of the router's rules on the final database was not made in the
  stage; sign-off's routing check read the whole die in both runs.
- Not run on the ECO's layout: DRC with the kit's deck, LVS, antennas, the grid
  and IR drop, and the gate-level testbench. Equivalence, scan shift and flat
  timing ran on the first run only.
