gje_combine, floorplan and placement
====================================

Floorplan
---------

The combining partition is 171.000 x 120.960 um, the height of every partition. Its
width is 180 - 9 um, so that with a 9 um channel the next partition starts on a
multiple of 20 um. With the last RTL, macros, taps and cells after scan insertion
take 12,488 um2, which at 62% needs a core of 20,142 um2. The core is 169.3 x 118.8
um (20,105 um2) between margins of 0.864 and 1.08 um, which gives 62.11%. The first
runs of the day, before the victim queues grew to three places, used 149 um (160 -
11) at 62.40%.

Each slice owns a quarter of the core width (42.3 um), lane 0 at the west. Its four
register files (8.36 x 28 um) form two facing pairs at the south edge, files 0 and 2
at MY with their pins east, files 1 and 3 at R0 with their pins west, 12 um apart,
so that the merge unit can sit in the channel between them. The pairs stand at 2.16
and 30.24 um, on the grid where the 0.27 um rows meet the 0.048 um M4 tracks, and
leave the north 60 um of each quarter for the tuple FIFO, the victim queues and the
boundary registers. Rows are cut 1.08 um around every macro.

Every port faces the north band. Lane i and the victim ports of slice i sit over
quarter i, the configuration, reset and scan ports anywhere on the north edge, all on
M3 or M5. ``clk`` is on M5 at x = 85.500 um, the M5 track nearest the centre. The grid
is the bank's: M1 and M2 rails, M5 and M6 straps at 5.4 um, M5 straps over each
SRAM, and 374 supply pins only as M6 spots at x = 20k + 5 um (VDD) and 20k + 15 um
(VSS).

Placement
---------

The last run used the netlist of commit ba12202's working tree (43,652 cells, 17,785
flops), in which the grant is registered at the pin and the victim queues have three
places.

=========================== ============================================
Figure                      Value
=========================== ============================================
Utilization after scan      62.11% (12,487.7 of 20,105.2 um2)
Cells placed                50,199 logic, 5,014 taps and endcaps
SLVT share of logic cells   10.2%
Setup WNS / TNS (SS)        +16.7 ps / 0
Hold (no repair yet)        -0.3 ps
Scan chains                 8, of 2,223 to 2,224 flops
=========================== ============================================

================================================= ======== ========== =========
Run                                               Width    WNS (ps)   TNS (ps)
================================================= ======== ========== =========
RTL 70a6bac, grant selects the boundary register  149 um   -72.4      -55,506
RTL 36cb74c, no clock gate on the grant           149 um   -68.4      -50,308
RTL ba12202, grant registered at the pin          149 um   +29.4      0
same RTL at 62%                                   171 um   +16.7      0
================================================= ======== ========== =========

In the first runs nearly every failing endpoint started at ``vic_grant``: the grant
bit selected, in the cycle it arrived, which queue head was loaded into the 224-bit
boundary register ``vic_data``, and the port buffer, an AND, a tree of four inverter
levels to 224 loads and a 4:1 mux did not fit in the 167 ps that the 80% input
budget leaves. Registering the grant at the pin removed that path. The wider die
costs 13 ps at placement, mostly on ``cfg_ops``, whose registers in the four slices
now lie further apart.

Checks
------

The floorplan check passed on the last placement (utilization, outline and channel,
macros, keep-outs, 1,241 signal pins on the north edge, supply pins, routing layers,
eight chains holding all 17,785 scan flops). The sign-off early run on the last
``build/gje_combine/place.def`` gave::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL gje_combine (not signed off): 5 passed

The SRAMs' views are typical only, so every slack here is an estimate.
