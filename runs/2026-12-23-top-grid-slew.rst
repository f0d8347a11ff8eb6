Top level: second strap pair, shift slew and port margins
=========================================================

The whole sign-off of the 5:1 strip (2026-12-23-signoff-strip) left gje_top
OPEN on two items: a static drop of 1.55% on VDD against the top's 1.5% share,
and 24 pins of the scan enable tree and scan paths at up to 348 ps of slew at SS
against 320 ps. This record covers the fix of both and of a flat-timing miss
that a trial of the grid fix showed. The layout comes from commit b2ba744, laid
out in a separate build on 4 threads; the figures below are from that build.

IR drop
-------

The worst point sat on one VDD rail segment between two VDD straps 20 um apart,
under the south band's output stage, where a clock buffer and a row of flops
draw from the middle of the segment. We added a second pair of M7 straps, VDD at
x = 20k + 10 and VSS at 20k + 20 um, which halves the run along the M1 and M2
rails to the nearest strap. They touch no partition pin. The top's signal pins
now keep 1 um clear of a strap every 5 um instead of every 10, and the top
floorplan check expects both pairs (it fails on the one-pair layout)::

  FAIL grid: 2 faults, such as VDD has no second M7 straps at 20k + 10 um; VSS has no second M7 straps at 20k + 20 um

Shift-mode slew
---------------

Every stage before the top's ECO holds ``scan_en`` at 0 by case analysis, so
repair never sees the scan enable tree. With the case lifted, the ECO's routed
database had SE pins of the north band at up to 362.6 ps at SS, all on one
buffer's net. The ECO stage now lists the drivers of every pin over 300 ps at
SS with the case lifted and sizes each up two steps of its drive ladder in the
same threshold flavour, ahead of the timing repair. One driver was sized here,
and no pin in shift is over 300 ps afterwards. The stage fails if any pin is over
320 ps at its end. An earlier attempt ran the design-rule repair with the case
lifted and added about 1,700 buffers and lost setup, so it was not kept.

Port paths and flat timing
--------------------------

The first trial of the new grid missed flat setup by 0.5 ps on one path,
``rst_n`` to ``u_output_stage.m_axis_tvalid``. Flat timing counts the port
budgets from the mean clock arrival over every register of the engine, which lies
up to 24 ps from the top's own mean, and the hold buffers on that path had used
up its margin in the top's own timing. The ECO now repairs setup with 25 ps more
outside on every port path, the same margin that its hold pads keep, and sets the
SDC's budgets back before its figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (2026-12-23-signoff-strip)
     - after
   * - static drop VDD / VSS (sign-off ir)
     - 1.55% (10.9 mV) / 1.34% (9.36 mV)
     - 1.09% (7.61 mV) / 1.13% (7.91 mV)
   * - worst slew at SS, shift mode (sign-off electrical)
     - 347.9 ps, 24 pins over 320
     - 300.5 ps, none over
   * - top setup at SS (sign-off)
     - 0.0 at lock-up latches
     - 0.0 at lock-up latches
   * - top hold at FF (sign-off)
     - +6.0 ps
     - +6.1 ps
   * - flat setup at SS, worst flip-flop
     - +14.8 ps
     - +9.2 ps
   * - flat hold at FF
     - +1.4 ps
     - +1.4 ps
   * - ECO cells added / resized
     - 9,651 / 9
     - 9,472 / 1
   * - router markers after the ECO
     - 0
     - 0

The flat timing of the null-skipping revision on the same top gives setup +5.3 ps
at a flip-flop (the ECO partition's own +5.2) and hold +2.0 ps, and passes every
mode and corner.

A whole sign-off of this layout, run before the two pending rows were removed,
passed every check but ir and electrical, and those two failed only because
their pending rows were no longer needed::

  FAIL  ir           2 of 3 items passed, 1014 s
          fail pending/drop/VDD: nothing fails under the pending row gje_top:ir:drop/VDD: remove the row
  FAIL  electrical   13 of 14 items passed, 392 s
          fail pending/slew/*/SS: nothing fails under the pending row gje_top:electrical:slew/*/SS: remove the row
  PASS  drc          3 of 3 items passed, 2690 s
  SIGNOFF FAIL gje_top (not signed off): 27 passed; failed: ir, electrical

The rows are removed, and the sign-off runs of release 1.0 judge the layout
again from a clean checkout. The drc check ran its deck on 324 of the die's 1,620
windows, as it does at this size; the other windows were not checked.
