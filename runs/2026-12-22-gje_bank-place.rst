gje_bank, floorplan and placement
=================================

Floorplan
---------

The bank is 172.000 x 120.960 um. Its width is 180 - 8 um, so that with an 8 um
channel the next partition starts on a multiple of 20 um and the top's M7 straps land
on the supply pins. The height is shared by all partitions and is set here, because
the bank's macro stacks and its 62% utilization are the binding ones:

- A stack is three register files of 33.6 um on a 34.56 um pitch (the row grid of
  0.27 um meets the M4 track grid of 0.048 um every 2.16 um), so 102.72 um tall.
- The core is 118.8 um tall between margins of 1.08 um. The stacks stand from 8.64
  to 111.36 um, which leaves 7.56 um of rows below them and 8.52 um above them,
  where victims enter.
- Macros, taps and cells after scan insertion take 12,529 um2. At 62% that needs a
  core of 20,208 um2, so 170.1 um of core width at 118.8 um. With margins of 0.864 um
  this gives the 172 um die.

The 32 register files stand in 11 stacks (the last holds two), in column order from
the west, in back-to-back pairs: MY, channel, R0, MY, channel and so on, so that
pin edges face each other across each channel. The key RAM (16.72 x 84 um) closes
the row at the east edge, from 25.92 to 109.92 um (its top on the grid step below the
stacks' top), with its pins in the sixth channel. The six channels share what the macros leave, 10.26 um each. Each column's
eight files face at most two neighbouring channels. Rows are cut 1.08 um around every
macro (the keep-out).

Victims, configuration, status, reset and scan ports are on the north edge, results
on the south edge, all on M3 or M5. The 48 partial bits of column c sit over column
c's files, the key bits over the key RAM, and likewise the result bits on the south
edge. ``clk`` is on M5 at x = 85.980 um, the M5 track nearest the centre.

The grid has M1 and M2 rails, M5 straps (0.12 um, 5.4 um pitch) and M6 straps
(0.288 um, 5.4 um pitch), and M5 straps on a 2.7 um pitch over each SRAM joined to
its M4 supply pins. The only supply pins are 374 M6 rectangles of 0.544 um at
x = 20k + 5 um (VDD) and 20k + 15 um (VSS) on the straps of that net.

Placement
---------

``make place LEVEL=gje_bank`` swaps in the scan flops at the floorplan, places once
without pins, stitches eight chains by location, places the pins, then runs
timing-driven placement, port buffers, design repair and setup repair. The last run
used the netlist of commit cd609f9's working tree (13,134 cells, 3,271 flops).

============================ ===================================
Figure                       Value
============================ ===================================
Utilization after scan       61.94% (12,528.5 of 20,227.1 um2)
Cells placed                 17,038 logic, 4,971 taps and endcaps
SLVT share of logic cells    20.7%
Setup WNS / TNS (SS)         +34.6 ps / 0
Hold (no repair yet)         -0.9 ps
Scan chains                  8, of 408 to 409 flops
============================ ===================================

The worst paths at placement run from the accumulator register files through the
merge to ``b3_accumulator``, the bank's merge risk, met here with room.

============================================== ========= ========
Run                                            WNS (ps)  TNS (ps)
============================================== ========= ========
scan pins anywhere on the north edge           -12.8     -12.8
pins placed after stitching                    +27.8     0
RTL at cd609f9, scan_en tree repaired          +34.6     0
============================================== ========= ========

The first run lost 12.8 ps from ``scan_in[1]`` to a first flop far from the pin;
placing the pins after stitching put them at the chain ends. The port buffers were
at first the library's smallest buffer, a weak delay cell; they are ``BUFx4f`` LVT
cells now.

Checks
------

The floorplan check passed on the last placement (utilization, outline and channel,
macros upright and on grid, keep-outs, pin edges and layers, supply pins, routing
layers, eight chains holding all 3,271 scan flops). One run had first failed on
chain 6, which repair had led through a ``CKINVDCx16`` inverter that the check did not
count as a repeater; the check now takes any cell with one signal input and one
signal output. It was seen to fail on a copy
of the placed DEF with the key RAM turned to R180 (``FAIL macros: 33 found;
u_key_sram.u_macro at R180``) and on a missing DEF (``FAIL missing design``), exit 1
both times.

The sign-off early run on the last ``build/gje_bank/place.def`` gave::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL gje_bank (not signed off): 5 passed

The first early run had failed ``sdc`` on ``driver/func: clk: no set_driving_cell``;
the clock port now has the same driver as the other inputs.

The SRAMs' views are typical only, so every slack here is an estimate.
