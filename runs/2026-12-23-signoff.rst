Whole sign-off of every level
=============================

The sign-off command (``signoff run signoff/LEVEL.toml -j 4``) ran on each
level in turn, the partitions first, every check in both modes (``func`` and
``shift``) at SS, TT and FF. The first runs of each level found the faults
below; each was fixed and the level laid out and run again. The last runs,
with ``--record``, are those whose figures the README and the specification
quote, and their reports are under ``build/signoff/LEVEL/``.

First runs and what they found
------------------------------

gje_bank, first run (layout of commit ad36177, GDS from the new streaming
stage): 25 checks passed; failed gatesim, ir and record.

- gatesim, 0 of 24 runs: the top units' checks fired at time 0, before the
  reset register had taken ``rst_n``, from the random and all-ones starts::

    %Error: gje_north_band.sv:168: Assertion failed in gje_tb.dut.g_band[0].u_north_band

  Fixed in the RTL (commit d2b2783): each top unit disables its checks until
  reset has been seen, as the slices did. No logic changes (0 of 12 runs differ
  cycle for cycle). gatesim then passed 24 of 24.
- ir, VDD 2.04% and VSS 3.59% against the bank's 1.0% share, at the register
  files. The SRAMs drew 6.6 mW each, because the limits' ``power.macro_mw``
  (the specification's 1.5 mW) is added to the kit's Liberty power (6.5 mW of
  clock power per 128x64 register file at 1.2 GHz). The SRAM views that
  sign-off reads are now run-time copies with the kit's timing and no power of
  their own (``make sram-views``), so that each SRAM draws the specification's
  figure. The bank then drew 57.8 mW (from 272 mW) and its drop was 0.68%.
  A trial with the bank's M6 straps at 2.7 um in place of 5.4 um, made while
  the SRAM power was still counted twice, is not kept.
- record: no row in ``runs/signoff.csv`` yet; the last runs write it.

gje_combine, first run: SIGNOFF PASS, but with the SRAMs counted twice in
power and IR (2 mW each), so it was run again.

gje_top, first run (partitions as above): 25 checks passed; failed structure,
equiv, rtl and drc.

- structure: ``s_axis_tlast`` is unread, which the interface states (section
  Packets); it is now listed under ``[[allow]]``.
- equiv and rtl: 40 of 1,297 partition inputs differ, the partitions'
  ``scan_in`` pins, which the top's scan stitch feeds through lock-up latches.
  They are now held in the comparison, since no partition reads ``scan_in``
  while ``scan_en`` is 0, which each partition's own equivalence shows; equiv
  then passed 6 of 6.
- drc: rule V6.S.1-2-3, 30,512 markers in the bands, at the via stacks from
  the M2 rails to the 0.544 um M7 straps, whose wide power vias put V6 cuts
  34 nm apart against 45 nm. The stacks now have a 78 nm cut pitch.
- Everything else passed, among them lvs, ir, gatesim (24 of 24), mutants,
  slack, clocks, electrical, levels and the outline goals. drc ended the run at
  52 minutes, on 360 of the die's 1,800 windows.

Between those runs the SRAM clock step changed (2026-12-23-sram-clock-lead), so
the last runs are on partitions with the new step and a top laid out again on
their views.

Last runs
---------

Each level as ``make layout-all`` builds it (synthesis to GDS, the top through
its ECO stage), with the RTL of commit df011d4, whose slices keep their checks
off for four cycles after every reset. That change came from a gate-level run of
the top in an earlier try of this run, where ``a_grant_requested`` fired at
1000 ps from the random start (0 of 24 items, all from one seed). The partitions
carry the SRAM clock step of 2026-12-23-sram-clock-lead. The top was laid out
again on their views, with the 78 nm cut pitch in its grid and with hold
repaired only by its ECO stage (2026-12-23-top-hold-at-eco, commit af41f20).
Each level ran ``signoff run signoff/LEVEL.toml -j 4 --record``, one at a time;
the partitions' runs were made at commits 9b3d411 and 23d74e6 on layouts that
are the same, byte for byte, as at af41f20 (DEF, GDS and netlists by sha256).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - placed cells
     - utilization
     - setup / hold (ps)
     - clock skew / latency (ps)
     - power (mW)
     - IR drop
   * - gje_bank
     - SIGNOFF PASS, 28 checks
     - 18,948
     - 64.13%
     - +20.7 / +6.0
     - 24.9 / 276.7
     - 58.0
     - 0.73% (5.1 mV), share 1.0%
   * - gje_combine
     - SIGNOFF PASS, 28 checks
     - 60,904
     - 68.88%
     - +18.3 / +3.6
     - 21.3 / 310.9
     - 29.7
     - 0.97% (6.8 mV), share 1.0%
   * - gje_top
     - SIGNOFF PASS, 29 checks
     - 48,179
     - 65.44%
     - 0.0 (lock-up latches) / +7.5
     - 55.0 / 591.5
     - 266.6
     - 1.45% (10.2 mV), share 1.5%

The partitions' runs took 19 and 35 minutes, the top's 119 minutes, of which
drc took most (360 of the die's 1,800 windows). Not applicable at every
level: frozen, antenna, rebuilt, faults and record (the partitions also levels,
which only the top judges). Parts of these runs shared the machine with layout
trials and the CI rehearsal, so their times are long. The top's power is mostly the 148 SRAMs at the
specification's figure (261.7 mW).

Excerpts of the top's report::

  PASS  slack        36 of 36 items passed, 774 s
          note: timed by the project's Liberty views as given, not flat: gje_combine, gje_bank
  PASS  lvs          7 of 7 items passed, 1285 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
          note: traced to their pins, and not checked inside: gje_bank, gje_combine
  PASS  ir           2 of 2 items passed, 1559 s
          note: static, with ideal supplies: VDD at the 208 points of power.sources; VSS at the 198 points of power.sources
  PASS  routing      5 of 5 items passed, 1712 s
  PASS  gatesim      24 of 24 items passed, 1789 s
  PASS  drc          3 of 3 items passed, 7149 s
          note: the deck ran on 360 of the die's 1800 windows; --seed draws others
          note: 232950 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS gje_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst items: ``setup/func/SS`` 0 ns at ``u_bank3/scan_out[2]`` to
``scan_lockup_out_2/D``; ``hold/func/FF`` +7.486 ps from
``u_input_stage.u_head.q[80]`` to ``u_phase_control.u_tuple.q[48]``;
``output_setup/func/SS`` +162.4 ps at ``scan_out[4]``; ``min_period/func/SS``
+16.1 ps at ``u_bank0/clk``. The V6.S.1-2-3 markers of the first top run are
gone with the 78 nm cut pitch.

Not run
-------

drc judged 360 of the top's 1,800 windows, as the command draws them; the other
windows were not checked. The partitions are traced to their pins at the top,
and each is checked inside by its own run. Timing that touches an SRAM rests on
the SRAMs' typical-only views and is an estimate.
