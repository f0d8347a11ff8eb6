Null-skipping ECO of the combining partition
============================================

The null-skipping revision changes only the three column selects of each slice's
operand logic: a column whose code is 4 to 7 gives a zero operand when the S1 null
flag is set. The RTL change is ``eco/null_skip.patch``. ``make eco`` applies it to
a copy of the RTL under ``build/eco/rtl``, synthesizes that copy with the base's
script, finds the patch between the base's final netlist and the new one
(``scripts/eco_patch``), lays it into the base's routed database
(``flow/gje_combine/eco.tcl``) and writes the final files, GDS and views into
``build/gje_combine_eco``.

Why the first try needed 1,138 cells
------------------------------------

In the first try, synthesis had dissolved the three select nets into the operand
gates of each bit, so there was no single net per column to gate. The patch
finder had to gate the operand nets themselves, 60 to 72 per column, and the
patch came to 1,138 cells, far over the 400 allowed. The slice RTL now declares
``select_measure``, ``select_complement`` and ``select_one`` as kept nets, so the
base netlist has ``u_sliceN.u_operand.select_*[c]`` by name, also after routing
(repair buffers hang behind them, but the driver's net keeps its name).

The patch
---------

Each kept select net gets one OA21 cell, select AND (null_n OR code2_n), which is
select AND NOT skip with skip = null AND code bit 2. The inputs come from the QN
outputs of the existing ``s1_null`` flop and the column's ``ops`` bit 2 flop, so no
new flop is needed. The specification expected one flop per slice; we found that
both terms of skip are already registered in S1, where the operand is formed.
Loads that decode another select stay on the ungated net, so the null flag passes
one gate only. The patch finder finds every net and flop by name.

The finder checks its own patch by simulation: it applies the written patch to
the base netlist and compares the next state of all 39,090 register inputs with
the netlist synthesized from the patched RTL, on 4 x 1,024 random vectors. The
unpatched base differs at 766 of them. A bad patch (column 0's complement gate fed
from column 1's code bit) was seen to fail::

  differs:   191 u_slice0.merge_row[*]$_DFF_P_/D
  eco_patch: FAIL the patched base differs from the changed netlist at 191 register inputs

Rebuild on the crossbar revision
--------------------------------

The crossbar revision added ``vic_waiting`` to the combining partition and moved
its pins to the north edge, and every stage now extracts with the sign-off's
settings. The base partition was rebuilt from synthesis to views on 4 threads
(3 min 34 s), and ``make eco`` was run on it unchanged. It stopped at the patch
finder's own check::

  new cells: 48; load pins moved to gated nets: 137
    differs:   191 u_slice0.merge_row[*]$_DFF_P_/D
  eco_patch: FAIL the patched base differs from the changed netlist at 191 register inputs

The new base's repair had put a buffer and two inverters between the decoder of
``u_slice0.u_operand.select_complement[3]`` and the kept net, and moved part of the
loads onto the inverted net in the middle. The name now sat on the complement of
the select, so gating it was wrong and some loads stayed ungated. The finder now
walks up from each kept net through buffers and inverters to the decoder, then
down to the first net that carries the select itself (checked by simulation
against the changed netlist where skip is clear) and gates that net. It fails
when the select's polarity is only found behind a net with other loads. On the
new base the patch checks equal at all 39,122 register inputs with 116 load pins
moved.

Placement and repair
--------------------

The frozen table now holds placement again, so no start cell may move. The
ECO stage locks every start cell for both legalizations. After each repair pass,
a start cell that the repair moved goes back to its place, and one that it
resized keeps the new size only where it fits there (inside its row, clear of
every other start cell and macro). The rest get their start master back and are
held in the next pass. With the repair limited to cells on the new nets, setup
stayed 3.19 ps short at SS, so cells on the failing paths (up to 200 ends within
the 15 ps margin) may now be sized in place too. Three passes were needed::

  [INFO RSZ-0051] Resized 251 instances: 39 up, 0 up match, 52 down, 160 VT
  eco repair pass 1: 5 start cells moved back or given their size back
  [INFO RSZ-0051] Resized 709 instances: 65 up, 0 up match, 46 down, 598 VT
  eco repair pass 2: 26 start cells moved back or given their size back
  [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 2 down, 3 VT
  eco repair pass 3: 12 start cells moved back or given their size back

The 12 cells of the last pass were set back without a further repair, and the
extracted route still meets setup and hold at both corners. Most of the resized
cells are threshold swaps, which keep their footprint. The netlist then holds
2,155 SLVT instances against 1,599 in the base. The SLVT check itself was not
run on the ECO layout.

.. list-table:: Worst slack of the partition (ps), from the stage's log
   :header-rows: 1

   * - figure
     - base
     - gates and feed buffers
     - first repair, cells moved
     - final
   * - setup, SS
     - 26.87
     - -104.59
     - 3.23
     - 5.08
   * - hold, SS
     - 15.58
     - 15.36
     - 15.52
     - 15.54
   * - setup, FF
     - 114.02
     - 113.08
     - 114.15
     - 114.09
   * - hold, FF
     - 3.20
     - 3.23
     - 3.26
     - 3.21

.. list-table:: Counts against the base
   :header-rows: 1

   * - figure
     - first base
     - crossbar base
   * - gates (one per select net)
     - 48
     - 48
   * - feed buffers
     - 20
     - 20
   * - other cells added by the repair
     - 0
     - 23
   * - cells added
     - 68
     - 91
   * - start cells moved
     - 11
     - 0
   * - start cells resized in place
     - 18
     - 695
   * - cells added plus moved, against 400
     - 79
     - 91
   * - nets rerouted in the last round
     - 126
     - 1,904
   * - router markers after the last round
     - 0
     - 0

Grid and layers
---------------

The frozen table can hold only layers that the router leaves alone. The global
route of the changed nets is held to M2 to M4, but the detailed router takes long
ones up to M6 and reroutes neighbouring nets on every layer up to M6. Counted from the NETS sections of the two final DEFs, 364 nets
changed shapes on M6 and 511 on M5. So the table holds the layers above M6 and
lists M1 to M6 as not held, with that reason. The supply wiring on those layers
is compared by ``make eco-grid-check`` (``scripts/eco_grid_check``), which
requires the SPECIALNETS sections of the base and ECO final DEFs to be equal::

  eco_grid_check: PASS 2 special nets equal (VDD, VSS), 630178 words

It was seen to fail on a missing file, on a DEF without the section, and on one
M5 strap shifted by 0.27 um::

  eco_grid_check: VDD differs (311455 and 311455 words, 1 distinct words on one side only)
  eco_grid_check: FAIL 1 of 2 special nets differ

Keeping the router off M5 and M6 was not tried. Turning every other net into
special wiring in a scratch session, routing the changed nets there and splicing
their wires back might hold those layers, and is left open.

Sign-off, equivalence and benches
---------------------------------

``signoff run signoff/gje_combine_eco.toml --only
frozen,equiv,goals,placement,slack`` gave SIGNOFF PARTIAL with all five checks
passing:

- placement: PASS, 4 of 4 items.
- frozen: PASS, 11 of 11 items, with outline, pins, pin order, clock tree and
  placement kept and V6 to M9 held.
- equiv: PASS, 6 of 6 items (compared with ``scan_en`` at 0, scan outputs not
  compared).
- slack: PASS, 36 of 36 items (setup 5.11 ps, hold 3.22 ps). Paths through the
  register files rest on typical-only views and are estimates.
- goals: PASS, 2 of 2 (``eco_cells_added_and_moved`` = 91, die 20,684 um2).

``make equiv-eco`` proved the ECO's final netlist equal to the patched RTL
(EQUIVALENT, 11.2 s). ``make nullskip-eco`` passed 12 of 12 bench runs on the
patched RTL, with the three null-skipping cases played as second cases, and
``make nullskip-compare`` found 0 of 11 runs different between the base and the
patched RTL. The RTL patch was refreshed for the new line numbers of main's RTL.

Not run
-------

The whole sign-off of either ECO configuration was not run. Left out are the
gate-level simulation, the electrical, grid, IR, routing and antenna checks of
the sign-off command, DRC and LVS, the SLVT check, and the top of the ECO
revision, whose GDS still holds the base partition.

On the final base
-----------------

The figures above come from a base combining partition laid out before its
constraints gave ``vic_waiting`` the victim outputs' budget. The final base
(commit 78db76f's pins and the constraint of the next commit, signed off in run
2026-12-23-signoff-strip) was rebuilt here from synthesis to views on 4 threads,
and its ``route.odb`` has the same SHA-256 as the one that run signed off.

The miss
~~~~~~~~

On that base the stage ended 2.29 ps short of setup at SS, on one gated merge
path, and wrote no final files. Larger repair margins did not help:

.. list-table::
   :header-rows: 1

   * - repair setting
     - cells added / moved / resized
     - setup SS after routing (ps)
     - hold FF (ps)
   * - 15 ps margin, three passes
     - 68 / 0 / 414
     - -2.63
     - +1.71
   * - 20 ps margin, up to six passes
     - 68 / 0 / 373
     - -2.29
     - +1.59
   * - 30 ps margin, up to six passes
     - 68 / 2 / 399
     - -8.44
     - +1.97

The failing path, timed at SS on the stage's extracted route, starts at the code
flop of column 2 in slice 0::

  u_slice0.ops[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)          100.09   403.26 v
  eco_feed_3/Y (BUFx6f_ASAP7_75t_SL)          26.61 fF     29.86   433.29 v
  eco_skip_u_slice0_measure_2/A2 (OA21x2)     slew 120.35  38.81   472.10 v
  eco_skip_u_slice0_measure_2/Y               fanout 4     51.74   523.84 v
  ...
  u_slice0.merge_row[161]$_DFF_P_/D                                1049.25 ^
  slack (VIOLATED)                                                   -2.29

In the base that flop drove only its scan neighbour, so placement put it with
the other code flops of columns 2 and 3, at the north edge in slice 3's quarter
(134, 118). The slice's gates stand at (24, 48). The feed buffer sits at the flop,
and its wire runs 186 um on M5 and M6 to the three gates of the column. It arrives
39 ps after the buffer with a 120 ps slope, which also slows the OA21. The repair
can only size cells, and the estimate it times by put the path near +1 ps, so it
stopped there. Of the 20 feeds, the code flops of columns 2 and 3 in slices 0
and 1 (140 to 180 um from their gates) had the four lowest slacks (-2.29, +2.80,
+2.84 and +3.99 ps).

The fix
~~~~~~~

A feed whose flop stands more than 100 um (Manhattan, to the middle of its gates)
from its gates now gets a second buffer halfway there, so each half of the wire
carries about a quarter of the RC delay and the gates see a sharp edge. Eight
feeds qualify (columns 0 and 1 of slices 0 and 3, columns 2 and 3 of slices 0
and 1). The repair then runs as before, with the 20 ps margin and up to six
passes that set back moved or overgrown start cells (five were needed).

.. list-table:: Worst slack of the partition (ps), from the stage's log
   :header-rows: 1

   * - figure
     - base
     - gates, feeds and repeaters
     - after repair and routing, without repeaters
     - after repair and routing, with repeaters
   * - setup, SS
     - 21.58
     - -149.93
     - -2.29
     - 5.24
   * - hold, SS
     - 19.74
     - 19.73
     - 19.73
     - 19.73
   * - setup, FF
     - 106.62
     - 106.62
     - 106.52
     - 106.95
   * - hold, FF
     - 1.42
     - 1.39
     - 1.59
     - 2.00

Before the repair the repeaters start as ``BUFx4_ASAP7_75t_R``, one more RVT stage
than before, which is why the patched layout starts worse (-149.93 against
-116.16 ps). The repair made seven of them ``BUFx12f`` and one ``BUFx6f``, in
SLVT.

.. list-table:: Counts against the final base
   :header-rows: 1

   * - figure
     - without repeaters (failed)
     - with repeaters
   * - gates (one per select net)
     - 48
     - 48
   * - feed buffers
     - 20
     - 20
   * - repeaters
     - 0
     - 8
   * - buffers added by the repair
     - 0
     - 45
   * - cells added
     - 68
     - 121
   * - start cells moved
     - 0
     - 0
   * - start cells resized in place (threshold only)
     - 373
     - 1,040 (966)
   * - cells added plus moved, against 400
     - 68
     - 121
   * - nets rerouted in the last round
     - 1,197
     - 2,832
   * - router markers after the last round
     - 0
     - 0
   * - SLVT instances in the final netlist (base 1,352)
     - not written
     - 2,152 of 62,292

The repair resized nearly three times as many cells as before, mostly by
threshold. Every one keeps its place and footprint, and the SLVT share stays near
3.5%, but the SLVT check of the sign-off command was not run on this layout.

Sign-off and checks on the final base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` wrote the final files, GDS and views. ``make eco-grid-check`` and
``make equiv-eco`` passed::

  eco_grid_check: PASS 2 special nets equal (VDD, VSS), 630178 words
  PASS equiv gje_combine eco: exit 0, Verdict: EQUIVALENT, 16.8 s

``signoff run signoff/gje_combine_eco.toml --only
frozen,equiv,goals,placement,slack,electrical,clocks,antenna,routing -j 4``
gave::

  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 43 s
  PASS  frozen       11 of 11 items passed, 146 s
  PASS  equiv        6 of 6 items passed, 161 s
          note: compared only with scan_en = 0
  PASS  electrical   13 of 13 items passed, 329 s
  PASS  slack        36 of 36 items passed, 332 s
          note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
  PASS  routing      6 of 6 items passed, 386 s
  PASS  clocks       10 of 10 items passed, 895 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: die_area_um2=20684 ... setup_slack_ns=0.005192 hold_slack_ns=0.002039 eco_cells_added_and_moved=121
  SIGNOFF PARTIAL gje_combine_eco (not signed off): 8 passed; not applicable: antenna

The slack check read setup +5.19 ps and hold +19.72 ps at SS, setup +108.59 ps and
hold +2.04 ps at FF, in the functional mode. Paths that touch the register files
rest on typical-only views and are estimates. The frozen check passed against the
configuration's table (outline, pins, pin order, clock tree and placement, and
V6 to M9). The kit has no antenna rules, so that check does not apply. The run
took 15 minutes on 4 threads.

Not run on the final base
~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of the ECO configuration was not run. Left out are the
sign-off command's checks outside the list above (among them the gate-level
simulation, the grid and IR checks, DRC, LVS and the SLVT share), and the top of
the ECO revision, whose GDS still holds the base partition. The null-skipping
bench runs and the stream comparison were not repeated here, because the RTL
patch did not change.
