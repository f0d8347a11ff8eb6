Top level placement with the partitions as blocks
=================================================

The top was synthesized, floorplanned and placed by ``make top-place`` with the
partitions as hardened blocks, and its congestion was read from a global route at
the end of placement. The partition flow did not yet write views, so we wrote the
LEF and the slow, typical and fast Liberty of both partitions in a scratch session
from their placed databases of 22 December (about 20:10 UTC), one corner a session,
with the same commands as the partition flow's view step. Those databases have no
clock tree, so the partitions' arcs count from an ideal clock, and so do the top's.
Every timing figure here is therefore an estimate.

The die came out at 872 x 190.89 um (4.57:1), from partitions of 172 x 120.96 um
(banks) and 149 x 120.96 um (u_combine) at x = 0, 180, 360, 520 and 700 um, with
channels of 8, 8, 11 and 8 um, a south band of 29.97 um and a north band of 39.96 um.

Scan output budget
------------------

The first placement with these views missed setup at every ``scan_out`` port in
function mode::

  Startpoint: u_bank3 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[1] (output port clocked by clk)
   234.17  234.17 v u_bank3/scan_out[1] (gje_bank)
   ...
   11.50  530.68 v scan_out[1] (out)
  -420.00  388.00   output external delay
          -142.68   slack (VIOLATED)

u_bank3 drives ``scan_out`` from its north edge about 234 ps after the clock, and
the port lies on the south edge some 400 um away. The 420 ps output budget leaves
388 ps, which no buffering can meet. Each chain now ends in a lock-up latch beside
u_bank3 and a flop of the top at the port (``scan_out_stage_*``). The chains are
one bit longer and invert once more, which the shift simulation must count.

Pin access on the partitions
----------------------------

A trial detailed route of the placed top (not part of the flow yet) stopped in pin
access::

  [ERROR DRT-0073] No access point for u_bank3/res_summary (gje_bank). 2132 pins have none
  1100 pins of blocks lie on no track of their layer ..., or fixed metal shuts them in

There were two causes. The LEF written with ``write_abstract_lef
-bloat_occupied_layers`` obstructs M1 to M6 over the whole partition, pins
included, and 0.25 um beyond its north edge. With ``-edge_detail 2`` instead, or
with the obstruction kept 0.4 um inside the edges, every pin had an access point.
Then the router left 2662 violations, most of them at the dense pin rows of u_bank2
and u_bank3 ("more nets than tracks" at x = 710 and 530 um). Those two start at
520 and 700 um, which is 0.016 um off the top's M3 (0.036 um) and M5 (0.048 um)
track phase, because the 20 um origin grid is no multiple of either pitch. The
floorplan now adds a second M3 and M5 track set at every phase that a partition
origin gives. That left 31 violations, all at top pins beside the supply straps'
via stacks, so pins keep 1 um clear of the straps, and ``clk`` moved onto an M5
track. The same trial then routed with no violations.

Clock tree trial
----------------

``make top-cts`` on these views built a tree with 1.5 to 1.7 ns of latency and a
slew of 3.3 ns at one leaf, and repair then missed setup by 244 ps at
``u_bank0/scan_in[1]``. A partition's clk pin in a view written before its own
tree loads every flop of the partition, so this stage waits for views from the
partitions' tree databases.

With the partitions' own views
------------------------------

The partition flow then wrote views from its routed databases (21:20 UTC), and
``make top-place`` and ``make top-cts`` ran on them in the project's build. The
LEFs no longer reach past the partitions' edges, and the router found an access
point for every pin. The tree has 825 buffers in 10 levels and clocks the top's
flops 287 to 569 ps after the port, to match the partitions' own insertion delay::

  [INFO CTS-0901]  Latency 287.5 - 568.6 ps, skew 281.2 ps, largest slew at a register 38.2 ps
  u_input_stage.u_head.q[108]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1328.82 1298.54   30.28 (MET)

The worst flop endpoint after the tree has 30 ps of setup slack, behind the input
stage's wide head register. The lock-up latches report zero slack because they
borrow time. Hold repair added 1,889 buffers and left 11.5 ps of slack. A trial
detailed route of the database after the tree ended with no violations and
817 mm of wire in 53 s.

Figures
-------

All at the slow corner, from the stage reports and the global route at the end of
placement. Placement times with ideal clocks, and the tree stage with the built
tree and estimated wires. Setup WNS leaves out the lock-up latches, whose slack is
zero by borrowing.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - area (um2)
     - instances
   * - first placement
     - -142.68
     - -721.32
     - -10.01
     - 0
     - not run
     - 107,756
     - not counted
   * - with the scan output stage
     - 0.00
     - 0.00
     - -9.79
     - 0
     - 2132 pins without access
     - 107,756
     - not counted
   * - edge-detail views, track sets, strap clearance
     - 0.00
     - 0.00
     - -10.00
     - 0
     - 0
     - 107,762
     - 45,026
   * - the partition flow's views, placement
     - 0.00
     - 0.00
     - -8.86
     - 0
     - not run
     - 107,978
     - 45,103
   * - the partition flow's views, after the tree
     - 30.28
     - 0.00
     - 11.51
     - not run
     - 0 (trial route)
     - 107,972
     - 46,203

Area counts the five partitions (101,244 um2) and the top's cells over a core of
166,455 um2. In the last placement the 45,103 instances hold 12,215 flops and
latches, 9,714 repair buffers and 8,397 taps. Synthesis gave 26,935 cells, 12,159
of them registers.
The tightest global-route spot is in the north band above u_bank1 and u_combine,
at 112% of what detailed routing can fill, with 0.6% of the die above 100%.

Not checked
-----------

Nothing here was extracted, and only the slow corner was timed in the flow. The
skew between the top's port registers, which sign-off holds to 30 ps of their mean,
was not measured. The trial detailed routes had no timing repair after routing,
and the flow has no routing stage yet. An early sign-off run on the placed top
passed its constraint and tap checks with the partition flow's views. DRC with the
kit's deck, LVS, IR drop and the fast corner were not run.
