Whole sign-off of the crossbar revision on the 5:1 strip
========================================================

Every level was laid out again from a clean build folder on a new machine with
the crossbar revision (run 2026-12-23-crossbar), the flow extracting as sign-off
does (run 2026-12-23-extraction-correlation) and the top as a 5:1 strip (run
2026-12-23-strip). The layouts come from commit 94eebab. Later commits change no
RTL, constraint or layout step of the base levels; they add the null-skipping
ECO's own procedures to the shared ECO script, which the top's ECO stage reads
but does not call (``make synth floorplan place cts groute route final gds views`` for each
partition and ``make top-synth`` to ``top-views`` for the top, 4 threads). Each
level then ran ``signoff run signoff/LEVEL.toml --record``, one at a time,
gje_bank and gje_combine with ``-j 4`` and gje_top with ``-j 6``, every check
in both modes at SS, TT and FF, and the project's own checks ran with
``make own-checks``.

What the first runs found
-------------------------

- gje_combine, first run: 27 checks passed and ``constrained`` failed. The 32
  outputs of the new ``vic_waiting`` port had no output delay, because the
  constraints named the victim outputs one by one. They now take the victim
  outputs' budget, and the partition and the top were laid out again. The
  floorplan check had found the same port's pins on the west edge before that,
  and the pin script now puts them over their slice's quarter of the north edge.
- gje_top, flow: the lock-up latches had been pulled off the partitions' scan
  pins by the timed placement (-92 ps at ``u_bank2/scan_in[7]``), and flat
  timing missed hold at the top's input and output ports (-4.2 and -4.5 ps),
  which it counts from the mean clock arrival over every register of the engine.
  The latches now go back beside their pins, and the top's ECO stage keeps 25 ps
  of hold on every port path.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - placed cells
     - utilization
     - setup / hold (ps)
     - clock skew / latency (ps)
     - power (mW)
     - IR drop
   * - gje_bank
     - SIGNOFF PASS, 28 checks
     - 18,948
     - 64.13%
     - +20.7 / +6.0
     - 24.9 / 276.7
     - 58.0
     - 0.73% (5.1 mV), share 1.0%
   * - gje_combine
     - SIGNOFF PASS, 28 checks
     - 62,171
     - 69.23%
     - +20.8 / +1.5
     - 25.6 / 278.9
     - 29.6
     - 0.82% (5.7 mV), share 1.0%
   * - gje_top
     - SIGNOFF OPEN, 27 checks passed, ir and electrical open
     - 49,383
     - 70.08%
     - 0.0 (lock-up latches) / +6.0
     - 64.6 / 543.0
     - 266.7
     - 1.55% (10.9 mV), share 1.5%

The bank's layout did not change with the crossbar revision (its RTL is the
same), so its run is on the layout rebuilt at the start of this work and was
made at commit f0c8ec7, before the crossbar revision; its bench figures in
``runs/signoff.csv`` include the miss-spread figure and the old all_miss figure
(2.331), because its bench ran the top's RTL of that hour. gje_combine's hold of
+1.5 ps is at FF on a scan path inside the partition.

Own checks (``make own-checks``): every scan chain shifts at every level, the
four-state reset simulation passes on the RTL and the routed netlists, every
level's synthesis and final netlist are proved equal to the RTL, and the
clock, floorplan and SLVT checks pass (SLVT 6.9% gje_bank, 2.2% gje_combine,
4.3% gje_top, 4.7% over the engine's 187,346 cells).

Flat timing of the final netlists and SPEF (``make flat-timing``)::

  flat func  fast setup +119.3 ps (+219.2 without latches, TNS +0.0, 0 ends)  hold +1.4 ps (TNS +0.0, 0 ends)  PASS
  flat func  slow setup +0.0 ps (+14.8 without latches, TNS +0.0, 0 ends)  hold +13.7 ps (TNS +0.0, 0 ends)  PASS
  flat shift fast setup +4702.8 ps (+4814.5 without latches, TNS +0.0, 0 ends)  hold +1.4 ps (TNS +0.0, 0 ends)  PASS
  flat shift slow setup +4505.8 ps (+4677.3 without latches, TNS +0.0, 0 ends)  hold +13.7 ps (TNS +0.0, 0 ends)  PASS

The worst flip-flop endpoint in func at SS is +14.8 ps across the levels; the
top's own setup figure is 0.0 ps at lock-up latches, which borrow.

The top's first whole run (26 checks passed) failed ir, electrical and levels.
levels failed because gje_bank's recorded run predated the crossbar RTL; the
bank ran again on the current RTL and passed (SIGNOFF PASS, 28 checks, its
layout unchanged), and the top ran again after it. Its lines::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 24 pins over; worst rebuffer3984/A 0.3479 ns (at most 0.32), rebuffer344/A 0.3422 ns (at most 0.32)
  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 1.5523 % (at most 1.5), 10.9 mV at clkbuf_leaf_8_clk (435.024, 12.69)
  PASS  drc          3 of 3 items passed, 2206 s
          note: the deck ran on 324 of the die's 1620 windows; --seed draws others
  PASS  goals        6 of 6 items passed      (die_aspect 4.998, die area 159,195 um2)
  SIGNOFF OPEN gje_top (not signed off): 27 passed; open: ir, electrical

IR drop. The drop is local: along the row at y = 12.69 um it is 2 to 3 mV
everywhere but between the VDD straps at x = 425 and 445 um, where it rises to
10.9 mV at the clock buffer ``clkbuf_leaf_8_clk`` and the band flops beside it.
The rail segment there carries the current of the output stage's clock buffer
and a row of flops from the middle of a 20 um run between straps. The first
strip's 1.00% (run 2026-12-23-strip) came from a run without the power check and
is not a valid figure, so the 5:1 strip raised the drop from the 1.45% of the
40 / 30 um bands. A second pair of M7 straps (VDD at 20k + 10, VSS at 20k + 20
um, meeting no partition pin) was laid out as a trial: the router first left 14
violations at pins hemmed in by the new straps, and with the pins kept clear of
every strap it routed clean. Judged with ``--only bench,power,ir`` beside the
partitions' recorded runs (266.8 mW, the same power as the whole run), its drop
is 1.09% on VDD and 1.13% on VSS, inside the 1.5% share. The trial's ECO left
hold at -5.7 ps on scan inputs of a result buffer after its incremental route,
though the repair had reached +7.6 ps before it. A second round of pads on the
routed wires brought it to +3.0 ps with no router marker, but flat timing of
that trial then missed setup by 0.5 ps at one flip-flop at SS, and the top's
floorplan check still expects straps at 20k + 5 and 20k + 15 only. The grid
change is therefore not kept in this run, and the drop stands in
``signoff/pending``. Two runs with
``--only power,ir`` alone had given 1.00% and an invalid figure, because without
the partitions' runs the top counts only its own 5 mW.

Slew. 24 pins of the scan enable tree, two scan-path buffers and a few scan
inputs reach 336 to 348 ps at SS in both modes. The flow held ``scan_en`` by
case analysis in its electrical report and did not see them; the ECO stage now
reports with the case lifted and reads the same pins (348.06 ps at
``rebuffer3984/A``). A slew repair in the ECO stage with the case lifted added
about 1,700 buffers and 1,950 resized cells, counting the bands' long wires too,
and lost setup (-39.2 ps with a 10% margin, -6.2 ps with 3%), so it was taken out
again. The misses stand in ``signoff/pending``.

Not run
-------

drc judged 324 of the top's 1,620 windows, as the command draws them; the rest
were not checked. The null-skipping revision's sign-off (partition and top) was
not run, because its ECO misses setup on the final base (run 2026-12-23-eco).
The trial grid's IR was not measured validly. Timing that touches an SRAM rests
on the SRAMs' typical-only views and is an estimate.
