SRAM clock lead in the partitions
=================================

The specification (Clock tree) hangs the SRAM clock pins on the register tree
about 40 ps ahead of the flip-flops that feed them, so that the tree meets
their 50 ps hold and their reads start early. The clock tree report in the run
record "Flat timing across the levels and the clock tree report" found the
SRAMs 10 to 52 ps ahead of the mean of their feeding flip-flops in a bank and
8 to 34 ps in u_combine at SS, with some of them behind their earliest feeding
flip-flop. This record covers the change to the SRAM clock step of the clock
tree stage and its figures before and after.

Cause
-----

The old step aimed every SRAM at the mean latency of all registers of the
level, less 40 ps and a 60 ps buffer delay, and picked the tree net whose
driver came closest, weighed by distance. Three things kept it off the plan:

* The target was the level's mean, not that of the registers feeding the SRAM.
* The levels of the tree lie about 40 ps apart and the buffer had one
  strength, so the nearest fitting tap missed by up to 20 ps, and the distance
  weight then often took a nearer tap at a worse time.
* The buffer stood beside the SRAM, so the wire from the tap (often 50 um and
  more, on a net two or three levels above the leaves) loaded that net and
  every level above it. The tree builder balanced a bank's registers to
  17.4 ps, but after routing they spread over 42.0 ps at SS, and the SRAMs
  moved with their taps after these were chosen. The old step's own log had
  already put the bank's SRAMs at 233.8 to 278.1 ps against a register mean of
  277.6 ps.

Fix
---

The step now finds, for each SRAM, the registers in the fan-in of its address,
data, enable and write pins, and aims at their mean late arrival at SS less
40 ps, and at least 5 ps ahead of the earliest of them. Each SRAM gets two
buffers. One stands beside the driver of its tap and drives the long wire, so
the tree sees one small input (BUFx4 to BUFx12f), and one stands beside the
clock pins and drives their 50 fF (BUFx4 to BUFx16f). The SRAMs are settled one
at a time on the placement estimate, in three sweeps. Each tries the tap and
pair of strengths that its measured delays foretell best and keeps the one that
came closest. The first routed try with this scheme gave leads 5.5 ps (bank) and
8.7 ps (u_combine) shorter than the estimate, so the step aims 7 ps further
ahead.

The tries below ran on the floorplan of that hour, with M6 straps at 2.7 um
(routed leads at SS, on the mean of the feeding flip-flops):

.. list-table::
   :header-rows: 1

   * - try
     - gje_bank (ps)
     - gje_combine (ps)
   * - old step
     - 9.4 to 72.1
     - 4.8 to 27.6
   * - feeding-register targets, one buffer beside each SRAM
     - not routed: -103 to +79 at the clock tree stage, and the registers' mean
       moved by up to 35 ps
     - not run
   * - two buffers, one strength at the tap and five at the pins
     - 23.8 to 43.5
     - 20.4 to 39.4
   * - four and seven strengths, three sweeps, 7 ps added to the aim
     - 36.3 to 48.9
     - 34.2 to 42.6

Runs
----

Both levels were laid out from the synthesized netlists in build/ (copied with
their stamps) on the floorplan of bd7b0a6 (M6 straps at 5.4 um), once with the
old step and once with the new one of 8e39c65::

  make synth floorplan place cts groute route final LEVEL=gje_bank BUILD=/var/cache/gje/scratch/sram THREADS=4
  make synth floorplan place cts groute route final LEVEL=gje_combine BUILD=/var/cache/gje/scratch/sram THREADS=4
  make clock-report LEVEL=gje_bank BUILD=/var/cache/gje/scratch/sram THREADS=4     (and gje_combine)
  signoff run signoff/gje_bank.toml --only slack,clocks -D build=/var/cache/gje/scratch/sram/gje_bank -j 4 --out /var/cache/gje/scratch/sram/so-bank
  signoff run signoff/gje_combine.toml --only slack,clocks -D build=/var/cache/gje/scratch/sram/gje_combine -j 4 --out /var/cache/gje/scratch/sram/so-combine

The runs before the change used the same commands on a copy of flow/ with the
old step (FLOW_DIR) and a build folder of their own, and the sign-off ran
``--only slack`` on them. Their clock report repeats the figures of the flat
timing run record to the tenth of a ps. With the new step the bank took 63 s
and u_combine 69 s from the floorplan to the final files, and the clock tree
stage printed::

  gje_bank     SRAM clocks, sweep 3: 161 tries, -14.3 to 9.9 ps from the aim
               SRAM clocks: leads 32.7 to 56.9 ps on the mean of the feeding registers, at least 26.5 ps on the earliest
  gje_combine  SRAM clocks, sweep 3: 34 tries, -3.1 to 2.4 ps from the aim
               SRAM clocks: leads 43.9 to 49.4 ps on the mean of the feeding registers, at least 35.4 ps on the earliest

Results
-------

Leads are from the clock report on the routed netlist and its parasitics. The
mean lead is against the mean of the feeding flip-flops, the least lead against
the earliest of them, and a negative lead means that the SRAM is behind.

.. list-table::
   :header-rows: 1

   * - figure
     - gje_bank before
     - gje_bank after
     - gje_combine before
     - gje_combine after
   * - mean lead at SS (ps)
     - 10.1 to 51.8
     - 27.9 to 52.7
     - 7.9 to 33.9
     - 29.4 to 38.3
   * - SRAMs outside 30 to 50 ps at SS
     - 19 of 33
     - 3 of 33
     - 12 of 16
     - 1 of 16
   * - least lead at SS (ps)
     - -5.9 (3 SRAMs behind)
     - +21.5
     - 0.0
     - +19.5
   * - mean lead at FF (ps)
     - 7.2 to 31.5
     - 21.9 to 35.1
     - 2.4 to 23.1
     - 18.1 to 28.4
   * - least lead at FF (ps)
     - -4.0 (8 SRAMs behind)
     - +15.2
     - -1.6 (2 SRAMs behind)
     - +14.4
   * - register skew at SS / FF (ps)
     - 42.0 / 26.6
     - 24.7 / 16.2
     - 26.0 / 21.9
     - 21.9 / 18.0
   * - register mean arrival at SS (ps)
     - 265.5
     - 281.1
     - 306.6
     - 309.9
   * - SRAM clock buffers
     - 33
     - 66
     - 16
     - 32
   * - flow, routed: setup WNS / hold (ps)
     - +19.2 / +10.1
     - +16.8 / +4.2
     - +14.7 / +3.6
     - +14.6 / +3.9
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - cell and macro area (um2)
     - 12,959
     - 12,971
     - 13,858
     - 13,849
   * - sign-off, worst setup / hold (ps)
     - +18.1 / +10.6
     - +20.7 / +6.0
     - +23.4 / +3.2
     - +18.3 / +3.6

The three bank SRAMs outside the window are the accumulator
``column[0].u_column.way[0].half[1]`` at 27.9 ps, ``column[3].u_column.way[3].half[0]``
at 51.6 ps and the key SRAM at 52.7 ps. In u_combine ``u_slice3.u_sram3`` leads
by 29.4 ps. Two of them are the bank SRAMs that the search left furthest from
the aim on the estimate (-14.3 and +9.9 ps), where no tap and pair of strengths
that it tried came closer. The other two were within 3.1 ps of the aim on the
estimate and moved by more than the 7 ps allowed for routing. At FF the leads
are about half of those at SS, as the tree's delays are. The bank's registers
sit 15.6 ps later than before, which the port budgets follow, since they count
from the mean arrival. The bank's least hold slack in the flow fell from 10.1
to 4.2 ps, on the path from rst_n to the reset register, which is such a port
path.

Sign-off, after the change::

  gje_bank     PASS  slack        36 of 36 items passed, 71 s
               PASS  clocks       10 of 10 items passed, 180 s
               figures: period_ns=0.833 setup_slack_ns=0.020706 hold_slack_ns=0.005973
               setup/func/SS 0.020706 ns, column[2].u_column.way[1].half[0].u_accumulator.u_macro/rdata_out[12]
                             to column[2].u_column.b3_accumulator[25]$_DFF_P_/D
               hold/func/SS  0.005973 ns, rst_n to reset$_DFF_P_/D
  gje_combine  PASS  slack        36 of 36 items passed, 224 s
               PASS  clocks       10 of 10 items passed, 585 s
               figures: period_ns=0.833 setup_slack_ns=0.018263 hold_slack_ns=0.003578
               setup/func/SS 0.018263 ns, lane_key[104] to u_slice3.input_key[8]$_DFF_P_/D
               hold/func/FF  0.003578 ns, u_slice1.vic_data[12]$_DFF_P_/QN
                             to u_slice1.u_fifo.g_entry[6].value[53]$_DFF_P_/SI

Both runs before the change passed slack as well (bank: setup +18.1 ps from
vic_data[136], hold +10.6 ps at FF on a scan path; u_combine: setup +23.4 ps,
hold +3.2 ps). Setup and hold pass at both levels before and after.

Not checked
-----------

The top was not rebuilt. The partitions' clock insertion changed (the bank's
registers by +15.6 ps at SS), so the top's partition views, the top's layout
and the flat timing must be redone before their figures stand again. The
sign-off ran slack and clocks only, and on the runs before the change slack
only. The electrical, routing and power checks were not run, while the flow's
own electrical report and the router listed no violation. The 7 ps between the
estimate and the routed lead was measured on one pair of runs on the earlier
floorplan. On this floorplan the routed leads came out 3.6 ps (bank) and
12.9 ps (u_combine) shorter than the estimate on average, so one figure does not
fit both levels, and it should be measured again whenever the tree or the
floorplan changes. The clock slew at the SRAM pins was judged only by the
flow's electrical report. These figures rest on the typical-only SRAM views and
are estimates. The typical corner was not read by the clock report.

Rebuilt layouts
---------------

The partitions were laid out again for the crossbar revision, with the flow
extracting as sign-off does (run 2026-12-23-extraction-correlation). The clock
report (``make clock-report``) at SS on the mean of the feeding flip-flops:

.. list-table::
   :header-rows: 1

   * - level
     - mean lead at SS (ps)
     - SRAMs outside 30 to 50 ps
     - least lead (ps)
   * - gje_bank (layout unchanged by the crossbar revision)
     - 23.8 to 51.2
     - 2 of 33
     - +17.3
   * - gje_combine (commit 53fe8b8 with the vic_waiting budget)
     - 32.4 to 41.1
     - 0 of 16
     - +24.9

The two bank SRAMs outside the window are the accumulator
``column[0].u_column.way[0].half[1]`` at 23.8 ps and the key SRAM at 51.2 ps,
the same two that the search left furthest from its aim on the placement
estimate (-14.3 and +9.9 ps, see above), where no tap and pair of buffer
strengths that it tried came closer. The key SRAM lies 1.2 ps beyond the
window's edge. Neither is brought into the window: both stay ahead of every feeding
register (by 17.3 ps and 42.1 ps at the earliest), hold passes at every corner in
the bank's sign-off, and a correction would need clock buffers changed on the
routed bank, which the flow does not do. The leads rest on the SRAMs'
typical-only views and are estimates.
