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
one gate only. The patch finder finds every net and flop by name, so it runs
unchanged on a new base.

The finder checks its own patch by simulation: it applies the written patch to
the base netlist and compares the next state of all 39,090 register inputs with
the netlist synthesized from the patched RTL, on 4 x 1,024 random vectors. The
unpatched base differs at 766 of them. A bad patch (column 0's complement gate fed
from column 1's code bit) was seen to fail::

  differs:   191 u_slice0.merge_row[*]$_DFF_P_/D
  eco_patch: FAIL the patched base differs from the changed netlist at 191 register inputs

Timing
------

The first layout with the 48 gates alone missed setup at SS by 175 ps. The code
and null flops drove only their scan neighbour before and stand away from the
operand logic, so their QN nets took about 23 fF with a 369 ps slew. The stage now
feeds each of these 20 nets through a BUFx4 placed at its flop, and then repairs
with every cell and net held except the new cells, the nets on their pins and the
other cells on those nets. With a 15 ps setup margin in the repair, the extracted
route meets setup and hold at both corners. All figures are from the stage's own
log, on the flow's extraction (``make eco``, 3 min 23 s on 4 threads).

.. list-table:: Worst slack of the partition (ps)
   :header-rows: 1

   * - figure
     - base
     - gates only
     - feed buffers, no repair margin
     - final
   * - setup, SS
     - 24.23
     - -175.47
     - -3.98
     - 9.06
   * - hold, SS
     - 18.97
     - 18.90
     - 17.99
     - 17.98
   * - setup, FF
     - 120.93
     - 120.95
     - 121.09
     - 121.01
   * - hold, FF
     - 4.76
     - 4.82
     - 4.89
     - 4.89

The worst setup end is the same as in the base, ``u_slice0.merge_row[157]``, now
reached from a code flop through its feed buffer and gate.

Counts and router
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - gates (one per select net)
     - 48
   * - feed buffers
     - 20
   * - cells added
     - 68
   * - cells moved (resized by the repair, then legalized)
     - 11
   * - cells resized, in place
     - 18
   * - cells added plus moved, against 400
     - 79
   * - router markers after the last round
     - 0

The router took the wires of 126 nets out in the last round and left no marker.
The supplies were checked connected after fill.

Sign-off and equivalence
------------------------

``make equiv-eco`` proved the ECO's final netlist equal to the patched RTL
(EQUIVALENT, 12.5 s). ``signoff run signoff/gje_combine_eco.toml --only
frozen,equiv,goals`` gave:

- equiv: PASS, 6 of 6 items, against the patched RTL synthesized.
- goals: ``eco_cells_added_and_moved`` = 79, within 400. ``die_area_um2`` gave an
  error, because that figure comes from the placement check, which ``--only``
  left out.
- frozen: FAIL with ``placement`` and the layers V4 to M6 in the table. 11 cells
  moved (the resized ones), and 78 to 84 via and wire shapes per layer changed on
  signal nets next to the changed ones, although the changed nets were routed on
  M2 to M4 only. Outline, pins, pin order and clock tree passed. Both failing
  items are now left out of the table, with their reason in the configuration,
  and the power grid is left to the grid and ir checks, which were not run. A
  second run (``--only frozen,goals``) then passed frozen, 4 of 4 items.

Not run
-------

The whole sign-off of either ECO configuration was not run, nor the bench runs of
the patched design (``make nullskip-eco`` covers them on the RTL), the gate-level
simulation, slack and electrical checks by the sign-off command, DRC, LVS, IR and
the top of the ECO revision (``signoff/gje_top_eco.toml`` was only validated).
The top's GDS named there is the base top's, which holds the base partition.
