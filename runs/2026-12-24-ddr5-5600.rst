DDR5-5600 grade
===============

The DDR5-5600 grade is the same RTL on the same outline at 714 ps (1.4 GHz),
built with ``GRADE=5600`` in ``build/5600`` (specification, section Speed
grades). This record holds the first measurement at 714 ps, the failing classes
at each level, each fix with its cause, the attempts on what is left, and the
layouts that the grade's sign-off read. Slacks are in ps, setup at SS and hold at
FF unless a line says otherwise; all layout runs use 4 threads.

Measurement with the release 1.0 flow
-------------------------------------

Commit b002410 set only the period and the build folder by grade. Every level
was synthesized and laid out to routing with release 1.0's scripts at 714 ps.

.. list-table:: First layout at 714 ps
   :header-rows: 1

   * - level
     - synthesis
     - placement
     - global route
     - routed (setup / hold)
   * - gje_bank
     - 13,915 cells (13,779 at 833 ps), met by the estimate with 1 ps
     - +44.7
     - -7.4 (TNS -63.9)
     - -0.8 / -12.1 at SS
   * - gje_combine
     - 43,854 cells (44,093 at 833 ps), missed by the estimate by 1 ps
     - +39.7
     - +0.2
     - +7.3 / +2.7
   * - gje_top
     - 27,371 cells, missed by the estimate by 87 ps (a scan-out path)
     - 0.0 (latches)
     - -68.5 after the tree (TNS -480)
     - -36.2 / -75.9; after the ECO stage -15.6 / -43.7

The starting utilization held at 714 ps: gje_bank 62.20% and gje_combine 62.24%
of the same cores, so no partition grew.

Failing endpoints by path class
-------------------------------

gje_bank: every failing end was a victim input (``vic_data`` into
``input_data``), 18 ends after routing; the merge into the accumulators
(SRAM read, forward mux, 64-bit add) kept +6.9 ps and the drain read-out +6.2 ps.
Its sign-off slack on that layout was +4.9 ps setup and -5.9 ps hold at SS on
``vic_data[38]``. The input registers are clocked between 263 and 326 ps, up to
60 ps from the port reference, so the inputs need hold delay at SS that the 214
ps inside (70% outside) could not hold as well.

gje_combine: the port inputs (``vic_grant``, ``lane_*``) were its worst ends at
+7.3 ps; the hit select into the 48-bit merge kept +48 ps from the S1 operand
flops and +50 ps from the column code flops.

gje_top, flat timing across the levels after the ECO stage (63 failing ends):

.. list-table::
   :header-rows: 1

   * - class
     - worst
     - ends
   * - result buffer read pointer and count into the output stage's plain register (south band along the strip)
     - -15.6
     - 141
   * - lock-up latch at each chain's exit into its scan-out flop
     - -8.4
     - 6
   * - output arbiter into a result buffer's read pointer
     - -4.1
     - 1
   * - south band credit into u_bank0 (band to partition)
     - -0.9
     - 1
   * - hold: ``m_axis_tready`` into ``m_axis_tvalid`` and the hold count, at SS
     - -40.7
     - 3

The null-skipping ECO on that base started at -183.5 ps (patched) and ended at
-42.8 ps after its repair: the select patch found only 45 of its 48 select nets,
because the repair after the tree had remapped one column's decode, and the S1
null and code bit 2 flops, which the base does not read, stood up to 120 um from
the cells that the ECO gates.

Fixes
-----

Each setting that differs by grade is in ``flow/common/grade.tcl`` with its
cause; at 4800 each keeps release 1.0's value.

1. Partition inputs keep 250 ps inside at 5600 (65% of 714 ps outside, 464 ps),
   as at 4800. A fix stage after routing (``flow/common/fix.tcl``) repairs only
   negative slack on the extracted wires and passes a layout without any on
   unchanged; it repaired the bank's hold at SS (522 cells added, all delay
   cells on the victim inputs) and found nothing to do in the combining
   partition, nor at 4800.
2. The top's placement repair keeps 60 ps on ideal clocks for the 5% derates on
   its 600 ps tree, and its repair after the tree and at global route keeps
   20 ps. That removed the result-buffer class.
3. The lock-up latch at each chain's exit stands beside the scan-out flop at the
   port, so that the 400 um wire from u_bank3 lies ahead of the latch. That
   removed the exit class.
4. The scan hops between partitions (u_combine to u_bank0, u_bank1 to u_bank2)
   run 200 to 435 um through a lock-up latch in one cycle and missed by up to
   25 ps in function mode. A first attempt put a relay latch and flop of the
   top at each partition's scan input; the lock-up latch behind the relay flop
   then left the partition half a cycle, and the hop into u_bank2 missed by
   26.6 ps. That attempt was dropped. In function mode scan_en is 0, so a
   partition's scan_in reaches only its first scan flop's SI pin, which no
   register samples; the top's constraints make setup through those pins false
   in function mode at 5600 (shift mode still checks them), and the own check
   scan-inputs (``scripts/check_scan_inputs``) proves on each partition's
   final netlist that every scan input reaches only SI pins and every such
   flop's SE is scan_en. The check failed, as it must, on a copy of the bank's
   netlist with one scan input moved to a D pin and on one with an SE pin on
   another net.
5. The top's ECO stage: the registers and clock gates on failing paths take
   the SLVT flavour before the first repair (a matcher flop took 115 ps from
   clock to output in LVT; DC clock gates, which need 60 to 94 ps of enable
   setup, become ICGx5); while setup stays negative, up to three setup rounds
   on the routed wires size those registers up and repair again; a clock gate
   whose gated flops keep 40 ps takes a clock buffer; hold pads are sized to the
   setup room (a whole pad where 50 ps remain, a small buffer where 35 remain)
   or go on the input port where the failing hold path starts; a hold buffer
   in the scan enable tree steps up to a plain buffer for the shift slew.
   The crossbar matcher's grant paths (-12.7 ps after routing, a 17-gate
   round-robin cone) closed with these rounds.
6. The combining partition holds its 48 select decode cells through every
   repair, the ECO patch finds a renamed select net by its synthesized driver,
   and the S1 null and code bit 2 flops are placed at the select cells after
   the first placement and made SDFHx3 SLVT (feeds for the ECO from the start).
   With the flops placed but still small RVT ones, the patched layout stood at
   -161 ps (a code flop took 160 ps from clock to output behind its scan wire);
   with strong SLVT feed flops it stood at -71.0 ps patched, and the ECO's repair
   closed it at +21.2 ps setup and +3.0 ps hold, with 141 cells added, 0 moved
   and 259 resized. The base keeps +25.3 ps setup and +3.0 ps hold.

7. IR at the grade's scaled SRAM power: sign-off on the first complete 5600
   layouts found the bank at 1.24% of VDD (root clock buffer) and the combining
   partition at 1.03% of VDD and 1.37% of VSS (an SRAM clock buffer), against
   1.0%. The check belonged at the first placement (finding G-4) and ran only at
   sign-off. Both partitions' M5 and M6 straps now stand every 2.7 um at 5600;
   the bank's IR then passed (sign-off, IR alone, on that layout), and both
   partitions were laid out again before their whole sign-off. The bank's setup
   after routing fell from +2.1 to +0.4 ps with the denser straps; the combining
   partition kept +17.7 ps and +3.3 ps hold.

Partition views of the fix stage
--------------------------------

Once the fix stage came in, the partitions' views were written from its
database, and the view script timed only a database named ``route`` on its
extraction: from commit 127aa7f to 2c71d56 the views were timed on placement
estimates. That moved the 4800 top off release 1.0's bytes (found by the sha256
comparison below; the top's placement and tree were the same with release 1.0's
scripts and these views) and steered the 5600 top's repairs toward paths that
flat timing did not confirm, such as the input stage's head register, which
missed setup by 7.9 ps in sign-off on those views. Commit 4498e46 times the fix
stage's database on its extraction too; the 4800 layouts are then release 1.0's
again, and the 5600 top was laid out anew against the true views.

What is left
------------

On the final 5600 layouts (dense partition straps, partition views on their
extraction) the top's own repair ends with setup 0.0 ps at the lock-up latches
and positive at every flip-flop, and hold +8.2 ps at FF. Flat timing across the
levels, the project's own check, counts the top's port budgets from the mean
clock arrival over every register of the engine, partition flops included, and
not over the top's own registers. Flat setup meets everywhere (+0.3 ps at the
worst flip-flop at SS), every path between and inside the levels meets hold,
and only the ``m_axis_tdata`` outputs miss hold against that reference: by up
to 13.9 ps at SS (35 ends) and 8.7 ps at FF (168 ends). At 4800 the top's repair
keeps 25 ps of port margin for that reference; at 714 ps the references lie
further apart. flat_timing_5600 stands in signoff/pending with these figures.
On the earlier layouts, whose partition views were timed on placement
estimates, three attempts on the input stage's ends (SLVT and sizing of the
registers and clock gate on failing paths, hold pads sized to each end's setup
room, useful skew on the clock gate) moved a miss of up to 7.9 ps between
setup and hold of the same ends; with the true views those ends meet.

Sign-off of the final 5600 layouts
----------------------------------

Layouts of commit 6c13216 (``GRADE=5600 make layout-all THREADS=4``), each
configuration run alone with ``signoff run signoff/NAME.toml -j 8`` or ``-j 10``
and ``--record``, one after the other, while CI rehearsals ran beside them::

  SIGNOFF PASS gje_bank_5600: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS gje_combine_5600: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS gje_top_5600: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS gje_combine_eco_5600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures at 714 ps (ps for slack; setup at SS, hold at the worst corner)
   :header-rows: 1

   * - level
     - setup
     - hold
     - IR drop
     - power
   * - gje_bank_5600
     - +3.2
     - +10.7
     - 0.54%
     - 68.1 mW (60.1 mW of it the SRAMs)
   * - gje_combine_5600
     - +17.6
     - +3.3
     - 0.67%
     - 36.2 mW (18.8 mW the SRAMs)
   * - gje_top_5600
     - 0.0 at the lock-up latches, which borrow
     - +8.2
     - 1.13%
     - 315.1 mW, the engine at the sustained workload

gje_top_5600 also gives the strip's goals (159,195 um2, 4.998:1), throughput
4.000 on the workload and while misses spread and 1.036 on one bank, and a mean
clock arrival of 529.0 ps. The earlier sign-off runs on the layouts before the
denser straps gave gje_bank_5600 and gje_combine_5600 SIGNOFF FAIL on ir alone
(1.24% and 1.37%).

Own checks at 5600 (``GRADE=5600 make own-checks``): all pass, flat timing of both
revisions as OPEN under flat_timing_5600 (null-skipping revision: hold -11.2 ps
at SS and -8.2 ps at FF on the same outputs, setup met). SLVT: 12.0% gje_bank,
11.8% gje_combine, 7.0% gje_top, 10.7% over the engine; null-skipping revision
12.3% gje_combine_eco, 10.9% over the engine.

The null-skipping ECO on the final base: patched -77.1 ps, repaired +17.4 ps setup
and +3.3 ps hold in its stage, 119 cells added, 0 moved, 462 resized; proved
equal to the patched RTL (own check equiv-eco); supply wiring equal to the
base's, and the null-skipping top's GDS equal to the base top's in 364 cells
but the combining partition. The final base keeps +28.5 ps at SS from the column
code flops and +33.7 ps from the S1 operand flops into the merges, measured by a
timing session on the final netlist and SPEF (not an own check).

gje_combine_eco_5600 gives +17.6 ps setup, +3.3 ps hold, IR 0.67% and 119 cells
added and moved against its limit of 400.

CI rehearsals on clean clones: 49 of 49 steps passed at commit 2c71d56 (45
minutes) and at commit 642b5cb (43 minutes), each while sign-off runs shared the
machine.

Not run on the layouts of commit 6c13216: gje_top_eco_5600's sign-off, the runs
with the release bars, ``make signoff`` from a clean checkout at either grade, the
sign-off of the 4800 grade (its layouts equal release 1.0's), and ``make handoff
GRADE=5600``. They ran on the layouts of commit 467f0af and are recorded in
2026-12-24-release-1.1.

The 4800 grade
--------------

The settings that differ by grade keep release 1.0's values at 4800, and the
4800 layouts, rebuilt from commit 4498e46, are release 1.0's byte for byte
(first 12 hex digits of sha256, the same as in run 2026-12-23-release-1.0)::

  50687a7425e3 gje_bank/final/gje_bank.def
  9ee49494fbbe gje_combine/final/gje_combine.def
  20eb955a212a gje_top/final/gje_top.def
  33e9a6495a64 gje_top/final/gje_top.v
  4fd6943296c1 gje_combine_eco/final/gje_combine.def
  8bdd1d2ea4f8 gje_combine_eco/final/gje_combine.v
  495fd6320e37 gje_top/final/gje_top.gds
  12ffc5daac71 gje_top_eco/final/gje_top.gds

Two settings were found acting at 4800 by this comparison and made 5600 ones:
the ECO's first-round SLVT step, which the top's port budgets of its first
repair set off, and the sizing of a hold buffer in the scan enable tree. The
4800 constraints evaluate as before (the false path and the 65% input budget
apply at 5600 only), but their files changed, so release 1.0's sign-off
verdicts rest on these equal layouts; the sign-off command was not run again
on the 4800 grade in this work.

Output hold against the engine-wide mean
----------------------------------------

Commit 467f0af. On the final layouts above, flat timing missed hold only at the
``m_axis_tdata`` outputs. The top's ECO kept 25 ps of hold on the port paths,
measured against the top's own mean clock arrival; flat timing counts the same
budgets from the mean over every register of the engine, which lay 33.6 ps
later at FF and 67.1 ps later at SS (``m_axis_tdata[103]``: +24.9 ps at FF in
the top's frame, -8.7 ps in flat timing; ``m_axis_tdata[224]``: +53.2 ps and
-13.9 ps at SS). Those outputs keep 57.8 ps or more of setup at SS, so the fix
is a wider hold margin on the output paths alone: ``top_output_hold_margin`` in
``flow/common/grade.tcl`` is 45 ps at 5600 and 25 ps at 4800, as before. The
top's ECO then placed 529 hold pads (100 before) and ended with setup 0.0 ps at
the lock-up latches and hold +19.0 ps at SS and +5.9 ps at FF in its stage.

Flat timing (own check, ``GRADE=5600 make flat-timing``, both revisions): setup
0.0 ps at the lock-up latches and +2.4 ps at the worst flip-flop at SS, hold
+3.3 ps at FF and +16.1 ps at SS, in both modes; the null-skipping revision gives
the same figures. flat_timing_5600 left signoff/pending, which is now empty.

The same commit moves the routed top's DEF out of ``final/``. The route stage
wrote it there, and when the ECO stage's database came out the same as before,
the final stage was not redone and ``final/`` kept the route's DEF: the 4800
top's DEF read 862b25f262a5 instead of 20eb955a212a after the route stage was
redone. The partitions and all other stages are unchanged; the 4800 layouts,
rebuilt from this commit in a clean clone, are release 1.0's byte for byte again
(the eight sha256 prefixes above).
