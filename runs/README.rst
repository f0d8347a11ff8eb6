Runs
====

Every run that decided something, newest last. Slacks are at SS for setup and
FF for hold, in ps, from the flow's own reports unless the stage says sign-off.
Overflow is over the real routing capacity at global routing, DRC is the
router's violation count, area is the standard cells' and macros' area of the
level in um2. A dash means the figure does not apply to that stage; "not run"
means it was not measured. Each record holds the paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 2026-12-22-gje_bank-synth
     - gje_bank
     - synthesis (13,579 cells)
     - +3 (estimate)
     - 0
     - not run
     - \-
     - \-
     - 11,927
   * - 2026-12-22-gje_combine-synth
     - gje_combine
     - synthesis (35,313 cells)
     - 0 (estimate)
     - 0
     - not run
     - \-
     - \-
     - 9,428
   * - 2026-12-22-gje_bank-place
     - gje_bank
     - placement
     - +25.7
     - 0
     - 0.0
     - \-
     - \-
     - 12,792
   * - 2026-12-22-gje_combine-place
     - gje_combine
     - placement
     - -68.4
     - -50,308
     - -0.2
     - \-
     - \-
     - 11,391
   * - 2026-12-22-gje_top-place
     - gje_top
     - placement, partitions as blocks
     - -142.7, then 0.0
     - -721.3, then 0
     - -10.0
     - 0
     - not run
     - 107,756
   * - 2026-12-22-gje_bank-route (first)
     - gje_bank
     - detailed routing
     - -124.4
     - -7,587
     - -3.4
     - 0
     - 0
     - 12,993
   * - 2026-12-22-gje_combine-route (first)
     - gje_combine
     - detailed routing
     - -103.5
     - -95,099
     - +0.3
     - 0
     - 0
     - 11,885
   * - 2026-12-22-gje_bank-route (input gate removed)
     - gje_bank
     - detailed routing, sign-off slack
     - -14.3 (sign-off -20.6)
     - -66.6
     - -28.6 (sign-off -24.0)
     - 0
     - 0
     - 12,935
   * - 2026-12-22-gje_combine-route (grant registered)
     - gje_combine
     - detailed routing, sign-off slack
     - -20.8 (sign-off -20.7)
     - -2,806
     - -34.9 (sign-off -25.1)
     - 0
     - 0
     - 13,858
   * - 2026-12-22-gje_top-route
     - gje_top
     - detailed routing, sign-off slack
     - sign-off +2.1
     - 0
     - sign-off -20.5, then met
     - 0
     - 0
     - not counted
   * - 2026-12-22-input-budget
     - gje_bank
     - detailed routing, sign-off slack
     - sign-off +18.1
     - 0
     - sign-off +10.6
     - 0
     - 0
     - 12,959
   * - 2026-12-22-input-budget
     - gje_combine
     - detailed routing, sign-off slack
     - sign-off +23.4
     - 0
     - sign-off +3.2
     - 0
     - 0
     - 13,858
   * - 2026-12-22-input-budget
     - gje_top
     - detailed routing, sign-off slack
     - sign-off 0.0 (latches borrow)
     - 0
     - sign-off +6.1
     - 0
     - 0
     - not counted
   * - 2026-12-23-equivalence
     - all three
     - equivalence of synthesis and final netlists with the RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2026-12-23-scan-shift
     - all three
     - scan shift through every chain of the final netlists
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2026-12-23-reset-xcheck
     - gje_top
     - four-state reset simulation, RTL and final netlists
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2026-12-23-coverage-mutants
     - all three
     - sign-off coverage and mutants on the RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2026-12-23-flat-timing
     - all three, flat
     - flat timing of the final netlists and SPEF
     - flat +0.0 (latches borrow); last run +16.4 at a flip-flop
     - 0
     - flat +0.9; last run +3.9
     - \-
     - \-
     - \-
   * - 2026-12-23-sram-clock-lead
     - gje_bank, gje_combine
     - detailed routing, sign-off slack and clocks
     - sign-off +20.7, +18.3
     - 0
     - sign-off +6.0, +3.6
     - \-
     - 0
     - \-
   * - 2026-12-23-top-eco
     - gje_top
     - ECO on the routed database, sign-off slack
     - sign-off 0.0 (latches borrow)
     - 0
     - sign-off +11.7
     - \-
     - 0
     - \-
   * - 2026-12-23-top-hold-at-eco
     - gje_top, flat
     - CTS and route stages without hold repair, ECO, flat timing, sign-off slack
     - flat +16.4 at a flip-flop (latches +0.0); sign-off 0.0 (latches borrow)
     - 0
     - flat +3.9, sign-off +7.5
     - \-
     - 0
     - \-
   * - 2026-12-23-signoff
     - all three
     - whole sign-off, GDS, SIGNOFF PASS at every level
     - sign-off +20.7, +18.3, 0.0 (latches borrow)
     - 0
     - sign-off +6.0, +3.6, +7.5
     - \-
     - 0
     - \-
   * - 2026-12-23-extraction-correlation
     - all three
     - extraction compared net by net; top ECO with the new extraction, sign-off slack
     - sign-off +20.7, +18.3, 0.0 (latches borrow)
     - 0
     - sign-off +6.0, +3.6, +8.3 (top ECO on the old route); top from synthesis: setup -23.5 at a lock-up latch, ECO failed
     - \-
     - 0
     - \-
   * - 2026-12-23-strip
     - gje_top
     - floorplan to ECO and GDS on 31.05 / 26.46 um bands; sign-off slack
     - sign-off 0.0 (latches borrow)
     - 0
     - sign-off +0.2, with the ECO's pads +8.8
     - none after rerouting (89 before)
     - 0
     - \-
   * - 2026-12-23-crossbar
     - RTL, all levels' benches
     - bench at 4, 3 and 2 columns; bench, coverage and mutants by the sign-off command
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 2026-12-23-eco
     - gje_combine (null-skipping ECO)
     - ECO on the routed partition; on the final base sign-off frozen, equiv, goals, placement, slack, electrical, clocks and routing
     - first base +5.1; final base -2.29 before the feed repeaters, then +5.2 (sign-off)
     - \-
     - +3.2; final base +2.0 (sign-off)
     - \-
     - 0
     - \-
   * - 2026-12-23-signoff-strip
     - all three
     - whole sign-off at every level, flat timing, own checks
     - sign-off +20.7, +20.8, 0.0 (latches borrow); flat +14.8 at a flip-flop
     - 0
     - sign-off +6.0, +1.5, +6.0; flat +1.4; gje_top OPEN (IR 1.55%, slew)
     - \-
     - 0
     - \-
   * - 2026-12-23-top-grid-slew
     - gje_top
     - second M7 strap pair, shift-slew sizing and port margins in the ECO; whole sign-off
     - sign-off 0.0 (latches borrow); flat +9.2 at a flip-flop
     - 0
     - sign-off +6.1; flat +1.4; IR 1.09% / 1.13%
     - \-
     - 0
     - \-
   * - 2026-12-23-release-1.0
     - all five configurations of both revisions
     - make signoff from a clean checkout; sign-off with --record at every level, own checks, release runs
     - sign-off +20.7, +20.8, 0.0 (latches), +5.2 (gje_combine_eco); flat +9.2 and +5.3 at a flip-flop
     - 0
     - sign-off +6.0, +1.5, +6.1, +2.0; flat +1.4 and +2.0
     - \-
     - 0
     - \-
   * - 2026-12-24-ddr5-5600
     - all levels, DDR5-5600 grade (714 ps), first layout with release 1.0's scripts
     - routed; top through its ECO stage
     - gje_bank -0.8, gje_combine +7.3, gje_top -15.6 (flat, 63 ends), null-skipping ECO -42.8
     - gje_top -306 (flat)
     - gje_bank -12.1 at SS; gje_top -40.7 at SS (flat)
     - \-
     - 0
     - \-
   * - 2026-12-24-ddr5-5600
     - all levels, DDR5-5600 grade, final layouts
     - sign-off with --record: gje_bank_5600 and gje_combine_5600 SIGNOFF PASS; own checks; flat timing
     - sign-off +3.2 (gje_bank), +17.6 (gje_combine); top 0.0 at latches in its ECO stage; flat +0.3 at a flip-flop; ECO +17.4 (flow)
     - 0
     - sign-off +10.7, +3.3; flat: m_axis_tdata outputs -13.9 at SS against the engine-wide mean (pending)
     - \-
     - 0
     - \-
   * - 2026-12-24-ddr5-5600
     - gje_top, DDR5-5600 grade
     - 45 ps hold margin on the paths to the output ports in the top's ECO stage (commit 467f0af); flat timing of both revisions
     - flat 0.0 at the latches, +2.4 at a flip-flop
     - 0
     - ECO stage +5.9 (FF), +19.0 (SS); flat +3.3 (FF), +16.1 (SS); pending empty
     - \-
     - 0
     - \-
   * - 2026-12-24-release-1.1
     - all five configurations of both grades
     - make signoff GRADE=5600 with --record from a clean checkout of 467f0af, own checks, hand-off; 4800 layouts equal release 1.0's, own checks; runs with the release bars
     - sign-off at 5600 +3.2, +17.6, 0.0 (latches), +17.6 (gje_combine_eco)
     - 0
     - sign-off at 5600 +10.7, +3.3, +5.9, +3.3
     - \-
     - 0
     - \-
   * - 2026-12-24-release-1.2
     - every level of both grades and revisions
     - spares in every level, null-skipping ECO in metal only (0 cells added, moved, resized or removed), sign-off with --record; CI 51 of 51 in 24 minutes beside sign-off runs and 18 minutes alone, layouts rebuilt byte for byte from a clean clone
     - sign-off 4800 +18.7, +17.7, 0.0 (latches), +17.6 (gje_combine_eco); 5600 +14.8, +16.1, 0.0 (latches), +14.9
     - 0
     - sign-off 4800 +8.0, +4.5, +4.6; 5600 +7.9, +4.5, +3.0; flat 5600 null-skipping -4.6 ps setup at one output (pending)
     - \-
     - 0
     - \-
   * - 2026-12-25-release-1.3
     - every level of both grades and revisions
     - victim store (twelve places per slice, queues of five), m_axis_tdata at 288 bits, scan_en timed in shift mode; sign-off with --record, all ten OPEN on pending rows only (the locked workload case's fixed cycle and what it stops); CI 56 of 56 in 28 minutes beside sign-off runs, layouts rebuilt byte for byte from a clean clone
     - sign-off 4800 +12.6, +15.9, 0.0 (latches), +18.4 (gje_combine_eco); 5600 +3.8, +35.6, 0.0 (latches), +33.8
     - 0
     - sign-off 4800 +3.4, +4.6, +10.3; 5600 +12.4, +4.5, +3.1; flat 5600 null-skipping -10.8 ps setup at seven outputs (pending)
     - \-
     - 0
     - u_combine 175 x 120.96 um (21,168 um2, pending at 4800)
   * - 2026-12-25-release-1.4
     - every level of both grades and revisions
     - workload case at cycle 4330, victim store of eleven places, u_combine at 171 um, top ECO pads keeping the ports' 25 ps; sign-off with --record, all ten SIGNOFF PASS with signoff/pending empty; own checks 20 of 20 at each grade
     - sign-off 4800 +12.6, +23.0, 0.0 (latches), +21.9 (gje_combine_eco); 5600 +3.8, +33.1, 0.0 (latches), +34.6
     - 0
     - sign-off 4800 +3.4, +4.4, +7.5; 5600 +12.4, +3.4, +2.9; flat timing 5600 null-skipping +12.8 setup, +3.0 hold
     - \-
     - 0
     - u_combine 171 x 120.96 um (20,684 um2)

The throughput figures of the bench and the cycle-for-cycle comparisons of the
RTL restructurings are in 2026-12-22-rtl-revisions and, for the crossbar
revision, in 2026-12-23-crossbar.

``signoff.csv`` is generated: the sign-off command writes it when a level runs
with ``--record`` (``signoff run signoff/LEVEL.toml --record``), one row for each
figure of that level's last recorded run.
