gje_combine, floorplan and placement
====================================

Floorplan
---------

The combining partition is 149.000 x 120.960 um, the height of every partition. Its
width is 160 - 11 um, so that with an 11 um channel the next partition starts on a
multiple of 20 um. Macros, taps and cells after scan insertion take 10,917 um2, which
at 62% needs a core of 17,607 um2. The core is 147.3 x 118.8 um (17,494 um2) between
margins of 0.864 and 1.08 um, which gives 62.40%.

Each slice owns a quarter of the core width (36.8 um), lane 0 at the west. Its four
register files (8.36 x 28 um) form two facing pairs at the south edge, files 0 and 2
at MY with their pins east, files 1 and 3 at R0 with their pins west, 12 um apart,
so that the merge unit can sit in the channel between them. The pairs stand at 2.16
and 30.24 um, on the grid where the 0.27 um rows meet the 0.048 um M4 tracks, and
leave the north 60 um of each quarter for the tuple FIFO, the victim queues and the
boundary registers. Rows are cut 1.08 um around every macro.

Every port faces the north band. Lane i and the victim ports of slice i sit over
quarter i, the configuration, reset and scan ports anywhere on the north edge, all on
M3 or M5. ``clk`` is on M5 at x = 74.508 um, the M5 track nearest the centre. The grid
is the bank's: M1 and M2 rails, M5 and M6 straps at 5.4 um, M5 straps over each
SRAM, and 330 supply pins only as M6 spots at x = 20k + 5 um (VDD) and 20k + 15 um
(VSS).

Placement
---------

The RTL of this run was the working tree at commit 36cb74c, in which the boundary
victim register no longer has a clock gate on the grant. Synthesis gave 37,201 cells
with 14,137 flops (9,667.3 um2).

=========================== ============================================
Figure                      Value
=========================== ============================================
Utilization after scan      62.40% (10,916.9 of 17,494.3 um2)
Cells placed                44,006 logic, 4,901 taps and endcaps
SLVT share of logic cells   23.9%
Setup WNS / TNS (SS)        -68.4 ps / -50,308 ps
Hold (no repair yet)        -0.2 ps
Scan chains                 8, of 1,767 to 1,768 flops
=========================== ============================================

Nearly all failing endpoints start at ``vic_grant``. The grant bit selects, in the
cycle it arrives, which of the slice's four queue heads is loaded into the 224-bit
boundary register ``vic_data``. The port buffer, an AND with the queue state, a tree
of four inverter levels to 224 loads and a three-gate 4:1 mux must fit in the 167 ps
that the 80% input budget leaves, less 25 ps of uncertainty and the flop's setup.
The earlier run of the same day, with a clock gate on that register enabled from the
grant, placed at -91.0 ps; removing the gate brought it to -68.4 ps. What remains is
the fan-out itself, which layout can shorten only by the buffer tree it already has.

Smaller groups: ``cfg_ops`` into each slice's ``ops`` register through an AND gate
and a fan-out to the four slices (about -23 ps at placement), and a few merge paths
from ``s1_measure`` into ``merge_row``, the slice's merge risk (about -24 ps).

Checks
------

The floorplan check passed on this placement (utilization, outline and channel,
macros, keep-outs, 1,241 signal pins on the north edge, supply pins, routing layers,
eight chains holding all 14,137 scan flops). The sign-off early run on this
placement (``build/gje_combine/place.def``) gave::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL gje_combine (not signed off): 5 passed

The SRAMs' views are typical only, so every slack here is an estimate.
