=========================
GJE engine design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each finding came with a case that fails. A
second pass over the fixed plan found six more cases (SR-1 to SR-6). The rules
that fix them now stand in the GJE engine specification and the GJE engine
interface. Later changes to the architecture were reviewed the same way, each
with a table of its own below: the crossbar revision (CR-1 to CR-6), the DDR5-5600
grade (G-1 to G-5), the spare cells of release 1.2 (S-1 to S-5) and the victim
store and scan enable timing of release 1.3 (V-1 to V-8). Each table
keeps the failing case, its severity, the fix and the test or run that covers
it.

Bench runs are named by their plus-arguments, exactly as the design's list of
runs gives them, and layout runs by their record in runs/. A run marked planned
does not exist yet. The latency
assertions named below are in the RTL and are checked in every bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 40 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-1
     - Each slice offered only its oldest victim. With keys uniform over 4,096
       built keys nearly every tuple misses, and four heads aimed at random
       banks block each other. A 4 x 4 switch with head-of-line blocking moves
       0.655 victims per input, so the engine ran at about 2.6 tuples per
       cycle, and any victim rate above 65% missed four per cycle.
     - high
     - One victim queue per bank in each slice, one request bit per queue, a
       round-robin matcher at the top with registered grants, and no queue
       granted twice for one victim.
     - ``+test=workload`` (tuples_per_cycle), ``+test=all_miss``
       (tuples_per_cycle_all_miss, against at least 3.0), ``+test=one_bank
       +then=miss_spread`` (tuples_per_cycle_one_bank and
       tuples_per_cycle_miss_spread)
   * - DR-2
     - A drain with no flush began six cycles later while up to 32 victims still
       waited in slice queues. Slots read before their victim landed changed
       with ``m_axis_tready``, so one input stream gave two results. Tuples or
       a flush during a readout changed slots not yet read.
     - high
     - Every drain is a barrier. No beat is taken until the slices' pipelines
       and queues are empty, the timer runs 14 cycles after the last victim
       left, and no beat is taken until the last result has left. Partials that
       no flush sent are discarded, as the specification says.
     - ``+test=phases +ready=stretch +seed=7`` (a drain with victims queued,
       ``m_axis_tready`` held low for long stretches); the same drain with
       ``m_axis_tready`` always high (planned)
   * - DR-3
     - A column-operation packet changed SUM to MAX while a slice held a sum,
       and the drain gave neither. A build released during a drain wrote keys
       among the previous query's results, and tuples after a build were looked
       up before their key was written.
     - high
     - Fixed query phases, enforced by the input stage. Column operations only
       while no key is built, builds only in setup, the first tuple held until
       every bank has written its last key, error replies out of phase, and
       the table cleared by each drain.
     - ``+test=phases +ready=stretch +seed=7``
   * - DR-4
     - The key SRAM has no write mask, so writing one way rewrites the whole
       set. Two build keys for one set in consecutive cycles lost the first. A
       bank stores at most one key every two cycles, and no port allowed for
       that.
     - medium
     - A build reads the set, takes the lowest free way and writes the row, and
       a later key for the same set waits for that write. Builds travel on the
       victim bus under credits per bank.
     - ``+test=build +ready=random +seed=6``
   * - DR-5
     - A fifth key for a full set, or a key built twice, had no outcome. With a
       uniform hash about a fifth of 1,024 keys per bank find their set full,
       and a duplicate would fill two ways and be drained twice.
     - medium
     - Each build key ends as stored, duplicate or rejected. The outcomes are
       counted, reported in the build reply and in the bank summary, and the
       specification gives the load at which rejections start.
     - ``+test=build +ready=random +seed=6``
   * - DR-6
     - ``m_axis_tready`` fell during a drain. With registered ports on both
       sides the bank saw the stall two cycles late, and reads already issued
       overran a two-entry skid buffer, so three results were lost.
     - medium
     - Every handshake across a level is grant-based or credit-based, with
       buffers at least as deep as the round trip. A bank reads a slot only
       while it holds a result credit, and no ready crosses a level
       combinationally.
     - ``+test=random_a +ready=random +seed=8``, ``+test=random_b +ready=mixed
       +seed=9``, ``+test=phases +ready=stretch +seed=7``
   * - DR-7
     - At 152 x 122 um the bank's 33 macros filled 124 um of its width and
       left channels of 4.6 um for 864 SRAM signals. The bank could not be
       placed and routed at that size.
     - high
     - Utilization counts cells, taps and macros over the core, as the
       sign-off does, which gives a bank near 21,100 um2. Its macros are placed
       first in stacks of three, pin edges facing channels of about 12 um.
     - gje_bank placed with the floorplan check at 62.12%
       (2026-12-22-gje_bank-place), routed with no overflow and no router
       marker (2026-12-22-gje_bank-route), the layout picture
       ``doc/images/gje_bank.png``, and its whole sign-off, SIGNOFF PASS
       (2026-12-23-signoff)
   * - DR-8
     - A 20 um north band gave 600 horizontal tracks where the crossbar's centre
       cut carries 896 victim wires plus control, and the south band's 576
       result wires left no room for its buffers.
     - high
     - Bands sized from their worst cut plus their cells, about 40 um north
       and 30 um south, which makes the strip near 930 x 186 um.
     - gje_top placed and globally routed with no overflow on any layer, in
       either band (2026-12-22-gje_top-place; the global route at the end of
       the last placement used at most 21.5% of any layer, with no overflow,
       2026-12-23-signoff), routed with no router marker
   * - DR-9
     - The plan's own counts gave 220,500 placed cells against the stated
       270,000, and named hold buffers that its clock plan avoids.
     - medium
     - The specification states its own estimate and that the first synthesis
       measures the count. The planned size is corrected, never padded, and
       hold cells are budgeted inside the partition area.
     - first synthesis of each level (2026-12-22-gje_bank-synth,
       2026-12-22-gje_combine-synth), and the counts of the signed-off layouts
       in the specification's Sizing section (2026-12-23-signoff)
   * - DR-10
     - Partitions were fed over whole M6 straps, so the drop along M6 between
       the top's M7 straps (18 mV at an 80 um pitch) fell in neither level's
       share of the IR budget.
     - medium
     - M7 straps at a 20 um pitch, and partition supply pins only at the M7
       landing spots.
     - sign-off ir at each level on the same pin positions, each within its
       share (2026-12-23-signoff): gje_bank 0.73%, gje_combine 0.97%
       (1.0% each), gje_top 1.45% (1.5%), with the bumps as the top's
       sources and the specification's SRAM power
   * - DR-11
     - With 80% of the period outside, a partition output had 148 ps inside for
       a port register and port buffer that take 152 to 167 ps at SS in RVT.
     - medium
     - Partition outputs get 60% outside (0.50 ns) and inputs 80% (0.66 ns),
       later 70% (see DR-13).
     - sign-off slack at gje_bank (setup +20.7, hold +6.0 ps) and
       gje_combine (setup +18.3, hold +3.6 ps)
       (2026-12-23-signoff), and flat timing across the hierarchy
       (2026-12-23-flat-timing)
   * - DR-12
     - "A victim waits at most three cycles for a grant" held only at the head
       of a queue, which invited counting the 14 cycles from eviction.
     - low
     - A victim leaves its slice when it is driven out of the partition after
       its grant, and the 14 cycles count from there.
     - latency assertions in the north band (two stages) and in the bank
       (input register to B3), in every run; exercised by ``+test=one_bank
       +then=miss_spread`` and ``+test=phases +ready=stretch +seed=7``
   * - SR-1
     - A tuple sent right after a flush could meet its entry before or after
       the flush walk reached it. Merged before, it was flushed and counted.
       Merged after, it stayed in the slice and the drain discarded it. The
       result depended on how fast the input arrived.
     - high
     - A flush is a barrier. No later beat is taken until every slice has
       emptied its FIFO and pipeline, walked all 64 entries and queued every
       valid partial.
     - ``+test=phases +ready=stretch +seed=7`` (the tuple after a flush)
   * - SR-2
     - A drain right after builds waited only for slices and victims. A build
       key still in a bank's build FIFO was written after the readout passed
       its slot, or after the clear, and stood valid in the next query.
     - high
     - The drain also waits until every bank has the outcome of every build
       key, and a bank reports an outcome no earlier than its key SRAM write.
     - ``+test=phases +ready=stretch +seed=7`` (a drain right after builds),
       ``+test=build +ready=random +seed=6``
   * - SR-3
     - MIN started at all ones and every other code at zero, so a build's
       starting values and a slice's fresh partial depended on the code. A
       null-skipping MIN then needed an all-ones operand where the other codes
       need zero, and gating the operand to zero made a null MIN tuple set the
       minimum to 0.
     - medium
     - Zero is the neutral value of every operation. MIN is kept as the MAX of
       the complemented measures and complemented at readout, so the
       null-skipping change gates only the per-column selects.
     - ``+test=overflow`` (MIN of 0xFFFFFFFF and 0), ``+test=phases
       +ready=stretch +seed=7`` (neutral values of keys no tuple reached),
       ``+test=nulls +ready=random +seed=10`` (codes 4 to 7 in the base
       revision); the null-skipping revision's runs ``+test=nullskip
       +ready=random +seed=21``, ``+test=nullskip_overflow`` and
       ``+test=nullskip_random +ready=mixed +seed=23`` (own check nullskip,
       run 2026-12-23-release-1.0)
   * - SR-4
     - With the stall decided at the input stage, a lane could keep only as many
       tuples in flight as its two victim-queue places allowed, against a credit
       round trip of several cycles through registered ports. A lane then
       could not take one tuple per cycle.
     - high
     - A tuple FIFO of LANE_CREDITS (8) places in each slice absorbs the round
       trip. A tuple leaves the FIFO only when its potential victim queue has a
       free place, and the input stage only counts FIFO places.
     - ``+test=workload`` (tuples_per_cycle 4.0), ``+test=forwarding
       +ready=random +seed=4`` (runs of one key), ``+test=one_bank
       +then=miss_spread``
   * - SR-5
     - The plan did not say whether measures are signed. A measure of
       0xFFFFFFFF is 4,294,967,295 unsigned or -1 signed, so SUM, MIN and MAX
       differed between the model and the RTL on every measure with bit 31 set.
     - medium
     - Keys and measures are 32-bit unsigned and are zero-extended.
     - ``+test=overflow`` (measures around the sign bit)
   * - SR-6
     - The 420 ps output delay, counted from the ``clk`` pin, left the engine's
       insertion delay and its port register and buffer (about 150 ps at SS)
       inside 833 - 420 - 25 = 388 ps, which a tree of a few hundred
       picoseconds leaves too short.
     - high
     - Port budgets count from the mean clock arrival at the port registers, as
       the sign-off measures them. The chip's clock tree delivers ``clk`` to
       the engine early by the engine's insertion delay, which its timing view
       gives.
     - sign-off slack (port budgets) and clocks (port skew) at gje_top
       (2026-12-23-signoff)
   * - DR-13
     - With 80% of the period outside, a partition input register kept 167 ps,
       which 25 ps of uncertainty, about 25 ps of derate on the tree and 40 to
       75 ps of scan-flop setup at SS used up. With 0 ps outside as the minimum,
       hold at FF needed another 20 ps of delay in the same window. Both routed
       partitions missed setup (-20.6 and -20.7 ps) and hold (-24.0 and
       -25.1 ps) at their input registers.
     - medium
     - Partition inputs get 70% outside (0.58 ns) with a minimum of 20 ps, the
       top's flops and latches driving every partition input. The 224-bit
       victim select is taken off the grant port by a register at the pin.
     - sign-off slack at gje_combine and gje_bank on the routed layouts, and
       sign-off slack at gje_top on their views (see runs/)

Crossbar revision
=================

The change that raised tuples_per_cycle_all_miss from 2.331 to 3.063 (the level
bits ``vic_waiting``, grants while the level exceeds the grants in flight, a
second match pass, and S0 counting this cycle's pop; the GJE engine
specification, sections Crossbar and Throughput) was reviewed before its RTL by
a reviewer who had only the requirements, the specification, the interface and
the change. No case gave a wrong result, a loss, a deadlock or an overflow. The
cases below were found and are settled as shown.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 40 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - CR-1
     - The proposed issue rule kept a term for a reservation in S1 on a full
       queue that pops. S0 issues only when level + reservation - pop is at
       most VICTIM_QUEUE_DEPTH - 1 (four), so one cycle later a queue with a
       reservation holds at most four victims and is not full, and the term can
       never be true. A mutant that removed it could not be killed.
     - low
     - The queue's part of the rule is the old one gated by the pop: ``~grant &
       (full | (s1_reserve & last_free))``. The victim store adds a wait while
       it has no free place, which a pop does not lift. An assertion
       (``a_reserve_not_full``) checks that S1 never reserves on a full queue.
     - every bench run (the assertion), ``+test=all_miss``
   * - CR-2
     - The stated timing fallback, registering the count of grants in flight a
       cycle ahead, cannot be built: the count includes the grant of the
       previous match, which exists only at the grant register's input.
     - medium if the match misses timing, low otherwise
     - Only the two older grants could be registered ahead, with the newest
       one selecting between two precomputed eligibilities. It is not needed:
       the top met setup with the two passes in one cycle.
     - run 2026-12-23-signoff-strip (top setup at SS)
   * - CR-3
     - The documents left the old rule in place: the interface said the top
       never grants a pair again within three cycles, the bit layout of
       ``vic_waiting`` was not defined, and the specification's Throughput and
       Crossbar sections disagreed (once every three or every four cycles; a
       fifth of the period against 70% outside).
     - low
     - The interface's Partition ports and Handshakes between levels and the
       specification's Slice, Crossbar and Throughput sections were rewritten.
     - this document set
   * - CR-4
     - After RTL freeze a change must match its predecessor cycle for cycle,
       and this one cannot: the all_miss window drops from 3,513 to 2,674
       cycles and the workload's last record moves from cycle 4371 to 4339.
       The null-skipping ECO stands on the frozen combining partition.
     - low
     - The specification's RTL freeze section records that this revision
       replaces the base, is compared by the records of each stream in content
       and order (``scripts/compare_streams --records``), and that every level
       and the ECO are laid out and signed off again.
     - run 2026-12-23-crossbar
   * - CR-5
     - The workload's reference cycle in its case (4339) comes from the RTL
       itself, since the model has no cycles, so it catches later changes, not
       errors.
     - low
     - The generator says that the figure is a regression value. The case now
       holds 4330, the cycle in which the victim store of commit 82f0a77 takes
       the last record.
     - ``+test=workload``
   * - CR-6
     - "The derivation allows close to 3.1" overstated it: the turnover alone
       bounded the rate at about 3.8, and the rest of the drop came from the
       wait for grants, which no derivation gave.
     - low
     - The specification derives what the turnover and the queue depth allow
       and gives the measured all_miss figure beside it, with the run that
       made it.
     - the specification, section Throughput; ``+test=all_miss``

DDR5-5600 grade
===============

The grade's targets and locked limits (1.4 GHz on the same strip) were reviewed
before they were filed, against the requirements, the specification as built, the
release figures and the grade's plan and limits.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 40 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - G-1
     - The combining partition starts at 62.27% of a 20,105 um2 core; a 714 ps synthesis that grows its cells by 1.7% would leave the 62 +/- 1% window, and the partition die-area goal left no room to hold 62%.
     - high
     - The grade's partition limits carry no die-area goal and a partition may widen into its channel; the top's strip stays. At 714 ps the cells did not grow: gje_bank starts at 62.20% and gje_combine at 62.24% of the same cores, so no outline moved at either grade.
     - floorplan checks of each level at the grade (own checks ``floorplan-*``); run 2026-12-24-ddr5-5600
   * - G-2
     - An ECO at 5600 on a base that spends its SLVT on the merge paths would have neither slack nor SLVT room, and the SLVT check never read the ECO's layout.
     - medium
     - The ECO's feed flops stand at the select cells from the first placement, and the SLVT check reads both revisions at both grades. The final 5600 base keeps +28.5 ps at SS from the column code flops and +33.7 ps from the S1 operand flops into the merges (a timing session, not an own check), and the ECO closed at +17.4 ps setup and +3.3 ps hold in its stage with 119 cells added, 0 moved and 462 resized.
     - run 2026-12-24-ddr5-5600; own check slvt of both revisions (run 2026-12-24-release-1.1)
   * - G-3
     - Port budgets scaled with the period (283 / 360 ps) would have assumed that the neighbours' clock-to-output and wires shrink with the clock.
     - medium
     - The requirements' 330 / 420 ps stand at 714 ps in the constraints and the locked limits; the engine's share is 359 ps in and 269 ps out. The input stage's head register first missed setup from the s_axis ports by up to 7.9 ps at that budget; gje_top_5600 passed its sign-off on the final layouts, and nothing stands in pending.
     - sign-off slack of gje_top_5600 and flat timing (runs 2026-12-24-ddr5-5600 and 2026-12-24-release-1.1)
   * - G-4
     - Scaling the combining partition's 0.82% drop by 1.4 / 1.2 gives about 0.96% against its 1.0% share.
     - medium
     - IR is checked by sign-off at each level of the grade with the scaled SRAM power; the 1.5 / 1.0% split stays.
     - sign-off ir at each level of the grade (run 2026-12-24-ddr5-5600)
   * - G-5
     - Two layout lanes could push CI from 30 to 45 minutes.
     - low
     - CI runs the RTL lane once and a layout lane per grade side by side; the RTL-side runs are not repeated per grade.
     - CI run time in the run table

Spare cells and one set of base masks
=====================================

The plan's spare cells for release 1.2 were reviewed before they were filed,
against the requirements, the plan, the project as built and the sign-off
command's help. The first draft added general spares only and froze
the base layers of the three base levels. The fixes below stand in the GJE
engine specification, section Spare cells and the metal-only revision.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 40 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - S-1
     - Spare scan flops with SE tied low and on no chain fail the project's
       scan tracer ("not driven by scan_en", "scan flops on no chain") and its
       floorplan check ("scan flops off the chains") at every level, in CI and
       in make signoff. A change that used one would also have to restitch a
       chain in metal.
     - high
     - Spare flops go in before the scan stitch and are stitched like any scan
       flop (SE on ``scan_en``, SI from the chain), with D tied low and the
       clock pin on the tree. They are FIXED but not dont_touch, because the
       tree builder stops on a dont_touch sink.
     - scan tracer and scan-shift bench on every level with spares, and the
       floorplan checks (run 2026-12-24-release-1.2)
   * - S-2
     - The spares could not carry the change they were sized by. The
       null-skipping ECO used 48 OA21 gates, none of them in the cluster, and
       up to 73 buffers, and it closed only by resizing 462 to 1,040 cells, 966
       of them threshold swaps at 4800. The frozen check with base_layers fails
       on any resize, so the same change in metal only would not close.
     - high
     - 48 OA21 SLVT spares stand beside the select decode cells, with a
       BUFx4f SLVT spare beside each slice's S1 null flop. The feed flops stand
       at the selects at both grades. AO21, OA21 and a stronger buffer join the
       general cluster. A trial patch at placement measures the patch's cost per
       select, and the base keeps that cost plus 20 ps on the paths through the
       select's driver, so that the patched layout closes by routing alone.
     - the metal-only null-skipping ECO at each grade: no cell added, moved,
       removed or resized, the frozen check with base_layers and placement, and
       setup and hold at sign-off (run 2026-12-24-release-1.2)
   * - S-3
     - Only the base levels were to be frozen. The null-skipping revision's
       combining partition (119 or 121 cells added, 462 or 1,040 resized) has
       other base masks, so the two revisions that ship needed two mask sets,
       a late change on that revision would fail base_layers before it began,
       and an approval of null skipping after the masks were made would need new
       base masks.
     - high
     - The null-skipping revision becomes a metal-only change of the base, so
       both revisions share one set of base masks per grade. Its final files
       are recorded with the base's at the freeze.
     - gje_combine_eco and gje_combine_eco_5600 signed off with base_layers and
       placement kept against the base, and the sha256 of both revisions' files
       in the release record (run 2026-12-24-release-1.2)
   * - S-4
     - 70 to 90 clusters along the top's 892 um bands (31.05 and 26.46 um
       tall) leave registers at a band's edge about 26.5 um from the nearest
       cluster, against the plan's 20 um. In a bank, a lattice not aligned to
       the 8.1 um channels between SRAM stacks misses whole channels. A
       percentage of cells could not give both.
     - medium
     - Reach is the design figure, 20 um in the partitions and 30 um at the
       top. Each level's places, pitch and count follow from its geometry,
       found by query, and the reach achieved is reported.
     - the own spares check per level (reach, count by function, share of
       cells) and the floorplan checks (run 2026-12-24-release-1.2)
   * - S-5
     - The 5600 work guarded the 4800 grade by release 1.0's sha256. Spares
       change those bytes by design, so the guard would fail and "buildable as
       released" could not hold on the main line.
     - medium
     - Release 1.2's sha256 replace release 1.0's and 1.1's as the reference.
       Earlier releases stay buildable from their own commits.
     - release record of 1.2 with both grades' sha256, and a second clean
       rebuild that gives the same files (run 2026-12-24-release-1.2)

The same review corrected four facts of the plan. ASAP7 draws a gate layer, not
poly, and each cell draws its pins and wiring on M1, so a metal-only change may use
M1 to M9 and their vias but no layer below M1. The sign-off command's base_layers
check compares cells, places and fill, not mask shapes. Chip integration cannot
use the engine's spares, which lie inside its abstract, so they are the block
owner's. The sign-off command's cell figures count every instance, so only the
project's own counts list spares apart.

Victim store and scan enable timing
===================================

Release 1.3 mends three faults: bursts of victims for one bank stalled the input
below the specified throughput, ``m_axis_tdata`` narrowed with COLUMNS, and
``scan_en`` was timed in no mode. The first change, a fourth place in every victim
queue with a fourth level bit for the matcher, was reviewed by a reviewer who had
only the requirements, the plan and the change, and who checked its throughput
claims with a cycle model of their own. V-1 replaced that change with the victim
store, which a second reviewer, who had no part in either, reviewed in the same
way (V-6 to V-8).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 40 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - V-1
     - A fourth place per queue adds 3,584 flip-flops to u_combine. At 171 um
       the partition started placement at 69.6%, and 62% needs 191.7 um, more
       than the 188 um that the banks' 20 um grid leaves between u_bank1 and
       u_bank2 in the locked strip. A taller partition does not help, because
       both bands' widest cuts lie above and beside u_combine.
     - high
     - The four queues of a slice share one store of eleven places, and each
       queue orders up to five of them. A store of twelve took the partition to
       63.8% at 171 um with its ordering logic. With eleven, u_combine keeps its
       171 um outline and starts at 61.99% at 4800 and 62.07% at 5600.
     - floorplan check of u_combine at both grades, sign-off goals (run
       2026-12-25-release-1.4)
   * - V-2
     - With four places one slice-bank pair moves at most four victims in five
       cycles, so an order that sends every victim of a lane to one bank ran at
       3.2 tuples per cycle, and a random permutation of the banks per beat at
       about 3.5, although both spread the misses evenly.
     - medium
     - Five places per queue cover the five-cycle turnover. The matcher's
       three level bits (two, three, four victims) suffice, because it never
       has more than three grants in flight.
     - victim orders of the GJE engine test plan, each at 4.000 on the store
       (run 2026-12-25-release-1.4)
   * - V-3
     - If the partitions' function mode left ``scan_en`` free, they would time
       a signal that is constant there at full speed into every SE and test
       enable pin, with 80 to 160 ps inside against a 270 ps tree.
     - medium
     - Every level holds ``scan_en`` at 0 in function mode. Only shift mode
       leaves it free, and the timing views are written with it free so that
       they carry its arcs.
     - sign-off slack and constrained at every level
   * - V-4
     - The partitions' minimum outside of 20 ps assumes a register drives the
       input. ``scan_en`` comes from the top's buffer tree, so with 20 ps the
       partitions' own hold check on it would be too easy.
     - low
     - The partitions give ``scan_en`` 0 ps of minimum outside, and the flow
       pads its hold ends in shift mode.
     - sign-off hold in shift mode at SS and FF at every level
   * - V-5
     - At COLUMNS 2 or 3 the upper bits of ``m_axis_tdata`` are constant, so
       tie cells drive those ports, which the rule that output ports come from
       flip-flops does not allow for.
     - low
     - The interface says that those bits are tied low, not registered.
     - ``make probes-columns`` (COLUMNS = 2)
   * - V-6
     - Every victim leaves at another cycle, so the workload's last record
       moves and the locked case, which fixes it at cycle 4339, fails.
     - high
     - No fix in the design: the record is taken in cycle 4330, nine cycles
       sooner, with every record the same, and the case was corrected to that
       cycle.
     - ``+test=workload``, ``scripts/compare_streams --records`` on the other
       eleven runs
   * - V-7
     - "The same flip-flop count" holds for the 224-bit places only. The place
       numbers, pointers, levels, free flags and S1's place add about 450
       flip-flops and 900 cells, some 1% of u_combine's core, with 0.73% left
       in the utilization window.
     - medium
     - Measured by synthesis (18,233 registers against 17,785, 11,272 um2
       against 11,001 with twelve places) and met by the eleventh place's
       removal (17,333 registers, 10,977 um2), see V-1.
     - floorplan check of u_combine
   * - V-8
     - A take rule that left out the near-overflow watch would let a repeated
       key evict with no place, and the victim would be lost.
     - medium
     - The take rule is the issue rule's own "may evict" term, which includes
       the watch, and an assertion counts the places taken against those in S1
       and in the queues in every cycle.
     - ``+test=overflow`` (65,536 tuples of one key), the store's assertions in
       every run

The second reviewer found no deadlock, no grant of an empty queue and no queue over
five in 2,000 random stress runs of their model, and no stream of the workload
below 4.000 in 3,000. Neither reviewer measured the matcher's or the store's
timing at 714 ps, which the layouts of release 1.3 answer.

Victim store of eleven places
=============================

Release 1.4 takes the store from twelve places per slice to eleven, so that the
combining partition starts at 62% in its 171 um outline again. One reviewer who
had no part in the change got the requirements and the specification and
interface as changed, and simulated streams of their own on the RTL with eleven
and with twelve places in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 40 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - P-1
     - Bank rounds: every lane's victim goes to bank (t div 4) mod 4 in timed
       beat t, so every bank takes 16 victims in every 16 beats. The places
       held come to 11 per slice on average, and the issuing operation needs
       one more, so 4.0 takes twelve places. Measured 4.000 with twelve and
       3.575 with eleven. Staggered rounds of six (lane i on bank ((t + i) div
       6) mod 4) give 3.266 and 2.823.
     - high
     - Eleven places stay. The specification defines an even spread per beat
       (four victims of a beat to four banks), as the miss-spread probe does,
       and gives the derivation and these figures under Throughput, Store
       size. Twelve places would miss the 4800 grade's die-area goal.
     - the review's streams (not in the repository); every per-beat order of
       the test plan at 4.000 (run 2026-12-25-release-1.4)
   * - P-2
     - The all-miss bar of 3.0 rests on random keys only. Distinct keys
       chosen so that all four lanes aim at one bank for 8 or 16 beats are a
       legal all-miss stream as the interface defined it, and give 2.290 and
       1.397 with eleven or twelve places.
     - medium
     - The interface's all-miss probe draws its keys at random, and the
       specification gives the spread over 40 and 15 random streams (3.342 to
       3.469 from empty slices, 3.311 to 3.386 from full ones) and says that
       aimed streams are bounded only by the one-bank floor.
     - ``+test=all_miss``, the burst probes (``make probes``)
   * - P-3
     - "Eleven places leave six more for victims that wait" counts one too
       many, because the operation that issues needs a free place of its own.
     - low
     - The specification says five, and why.
     - this document set
   * - P-4
     - "A victim for an idle bank never waits behind one for a busy bank"
       fails with a shared store. A slice holding 2, 4 and 4 victims for banks
       0 to 2, with S1 reserving bank 3, has all eleven places taken, and a
       tuple for bank 3 waits in S0 although that queue is empty.
     - low
     - The specification's Slice section says that this holds while the
       slice's store has a free place, and that the store limits the slice as
       a whole.
     - this document set
   * - P-5
     - A draft said that ten of the twelve bench runs match the twelve-place
       RTL cycle for cycle, the workload among them. Traced runs give nine,
       and the workload's flush reply moves by one cycle.
     - low
     - The specification names the nine and the three whose records match in
       content and order.
     - ``scripts/compare_streams`` and ``--records`` against the twelve-place
       RTL

The reviewer found no deadlock or lost victim: at most two queues can be full
with eleven places, grants never depend on S0, and every flush and drain of more
than 100 runs ended with every record checked and no assertion firing. The
14-cycle drain bound, the reset state and the four-bit place index (don't-care
for indices 11 to 15 in the equivalence setup) were read and found consistent.
The reviewer ran no synthesis, placement, equivalence proof or sign-off.
