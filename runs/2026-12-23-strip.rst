Top as a 5:1 strip
==================

The specification asks for a 5:1 strip between the table-scan unit on the north
edge and the result writer on the south. The top was 892 x 190.89 um (4.67:1),
because its bands had been given round heights of 40 um (north) and 30 um
(south) from the first estimates, and their cells fill only about 12% of them.
The width is fixed at 892 um by the partitions on the 20 um lattice with
channels of 8 and 9 um, so the strip can only reach 5:1 by lower bands, and the
outline's aspect goal (4.95 to 5.05) asks for 176.6 to 180.2 um.

Band demand
-----------

The routed top of commit af41f20 (rebuilt here byte for byte) was read for the
horizontal wires that cross each vertical line through a band, counted on M2, M4
and M6, the layers that run west to east (M7 runs north to south over the
partitions). The widest cuts:

.. list-table::
   :header-rows: 1

   * - band
     - widest cut
     - where
     - M2 / M4 / M6 at that height
   * - north, 39.96 um
     - 1,210 wires at x = 440 um
     - above u_combine's centre: input stage fan-out to the lanes and the
       four victim buses leaving the matcher
     - 34% / 57% / 57% of the tracks at the busiest line
   * - south, 29.97 um
     - 1,058 wires at x = 360 um
     - u_combine's west edge: two banks' result buses meet the result buffers
     - 34% / 73% / 69%

After the global router's adjustments (0.4 on M2, 0.2 above) the three layers
offer 45.8 tracks per micron, so the cuts need 26.4 um (north) and 23.1 um
(south). Bands of 115 rows (31.05 um) and 98 rows (26.46 um) fill 85% and 87% of
that and give 892 x 178.47 um, 5.0:1. The counts come from a short script on the
routed DEF, not committed (the specification, section Floorplan, keeps the
derivation).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - figure
     - bands 40 / 30 um (af41f20)
     - strip, first try (8d43ee6)
     - strip with the ECO hold pads (51df529)
   * - die
     - 892 x 190.89 um, 170,274 um2, 4.67:1
     - 892 x 178.47 um, 159,195 um2, 5.00:1
     - same
   * - global route
     - one gcell edge over its tracks before repair, none left after
     - one edge before repair; the incremental route after setup repair
       left an overflow of 89, which its rerouting cleared
     - same
   * - router violations (route, ECO)
     - 0, 0
     - 0, 0
     - 0, 0
   * - widest cut, share of M4 / M6 tracks (north, south)
     - 57% / 57%, 73% / 69%
     - 69% / 78%, 76% / 74%
     - 69% / 77%, 75% / 74%
   * - sign-off setup, func SS (ps)
     - 0.0 at lock-up latches
     - 0.0 at lock-up latches
     - 0.0 at lock-up latches
   * - sign-off hold, func FF (ps)
     - +7.5
     - +0.2
     - +8.8
   * - sign-off IR drop, worst rail
     - 1.45%
     - 1.00% in a run without the power check, so with almost no current (not
       a valid figure)
     - not run
   * - top cells with fill and taps
     - 272,024
     - 230,882
     - 231,519

The 1.00% of the first strip came from ``signoff run --only slack,goals,ir``,
which leaves out the power check, so the drop was computed for 4.9 mW instead
of the engine's 267 mW. It is not a valid figure. The whole sign-off of the
final strip gives 1.55% on VDD (run 2026-12-23-signoff-strip). The M7 straps
still land on the partitions' supply pins, since the origins stay on the 20 um
lattice.

The first strip layout left fast-corner hold at +1.1 ps in the flow and +0.2 ps
at sign-off. The ECO stage's hold repair had stopped short of its 15 ps margin
(RSZ-0064, "Unable to repair all hold checks within margin") at scan inputs of
the north band's port registers, whose drivers also feed a partition input with
little setup to spare. The ECO stage now puts a delay cell (HB1xp67) in front of
each such pin itself, where setup at SS has over 100 ps to spare: 457 cells in
two rounds, and fast-corner hold came to +14.7 ps in the flow and +8.8 ps at
sign-off.

Later runs
----------

The extraction correlation (run 2026-12-23-extraction-correlation) then moved
every stage to sign-off's extractor and the ECO's hold margin to 3 ps. The first
top rebuilt on the strip with it missed setup by 92 ps at ``u_bank2/scan_in[7]``:
the timed global placement had pulled the lock-up latch toward the top's flops
that feed it, so the 200 ps of wire and buffers lay behind the latch, where only
the half cycle after it opens is left. The latches now go back beside the pins
that they drive before legalization (commit c8b35a9), and the next layout
met setup (0.0 at the latches, borrowing) with hold +3.6 ps in the flow. The
figures of the final layout are in run 2026-12-23-signoff-strip.

Not checked
-----------

The band heights were judged from one routed layout's wire counts and the global
route. Timing-driven placement could load a cut differently on another RTL
revision. The IR drop of the padded layout and the drc check were not run on
these trial layouts.
