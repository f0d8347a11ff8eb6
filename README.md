# GJE hash groupjoin engine

The GJE engine computes a hash groupjoin with eager pre-aggregation for an analytics
accelerator, one engine per DDR memory channel. It takes four tuples (32-bit key, 32-bit
measure, null flag) per 256-bit beat, one beat per cycle, combines them in four direct-mapped
slices of 64 partials, sends evicted partials over a crossbar to four join banks of
1,024 dimension keys each, and drains SUM, COUNT, MIN or MAX per column for every
built key. It is built in ASAP7 as a two-level layout: a combining partition
(`u_combine`), a join bank partition placed four times (`u_bank0` to `u_bank3`) and a
top level with the stream stages, the crossbar and the bands, in a 5:1 strip of
892 x 178.47 um. At four columns the engine holds 148 SRAM macros. A null-skipping
revision, an ECO on the combining partition, maps column-operation codes 4 to 7 to
SUM, COUNT, MIN and MAX that skip null tuples.

The engine comes in two speed grades of the same RTL on the same strip, so that either
drops into the chip's engine slot: the DDR5-4800 grade at 1.2 GHz (833 ps, release 1.0,
the default) and the DDR5-5600 grade at 1.4 GHz (714 ps, `GRADE=5600`, built in
`build/5600`). The port budgets (330 ps in, 420 ps out), the uncertainty, the derates,
the outline, the pins and the bumps are the same at both; the specification's section
Speed grades derives what differs.

![The whole engine from every level's final layout: the top's cells (orange), the partitions' cells (light blue) and their 148 SRAMs (dark blue)](doc/images/gje_engine.png)

Both revisions of both grades are laid out at full size to GDS on the 5:1 strip
and signed off; release 1.1 holds both grades (section The DDR5-5600 grade). At the
DDR5-4800 grade, one `make signoff` from a clean checkout with an empty build folder built every
level of both revisions and ran the sign-off command on each: gje_bank,
gje_combine and gje_top end in SIGNOFF PASS, and so do the null-skipping
revision's partition and top, gje_combine_eco and gje_top_eco (run
2026-12-23-release-1.0, commit 6199cac). Nothing stands in `signoff/pending`.
Flat timing across the levels of both revisions and every own check pass. The
null-skipping revision is an ECO of 121 added cells, none moved, on the frozen
combining partition, proved equal to the patched RTL; the banks' and the top's
netlist, DEF and SPEF are the base's files. Release 1.0 is recorded in
`runs/2026-12-23-release-1.0.rst`: every configuration also passes the sign-off
command's release bars (`--release`, against the recorded figures), and the
record lists what was not run.

Still open: the drc check judges only the windows that the sign-off command draws
at the top (324 of 1,620), SRAM timing and power are estimates from
typical-only views and the specification's figures, and four mutants survive
with their reasons (run 2026-12-23-coverage-mutants), among them bank SUM bit 60,
which only a run of about 2^26 beats reaches.

![Top level, routed: the partition row between the north and south bands](doc/images/gje_top.png)

The RTL was frozen at commit df011d4; two changes followed with their reasons,
the operand selects kept as nets for the ECO and the crossbar revision that
brings all-miss throughput from 2.331 to 3.063 tuples per cycle (the
specification, section RTL freeze).

## The DDR5-5600 grade

Both revisions of the 5600 grade are laid out at full size on the same 892 x 178.47 um
strip with the same RTL (run 2026-12-24-ddr5-5600). The partitions start at 62.20%
(gje_bank) and 62.24% (gje_combine) of the 4800 grade's cores, so no outline moved.
The grade's layout settings, each with the cause that the first layout at 714 ps
showed, are in `flow/common/grade.tcl`; at 4800 they keep release 1.0's values.

Release 1.1 holds both grades from one commit, 467f0af, and is recorded in
`runs/2026-12-24-release-1.1.rst`. `make signoff GRADE=5600 SIGNOFF_FLAGS=--record` from a
fresh clone with an empty build folder built every level of both revisions and
gave SIGNOFF PASS for all five configurations of the grade (gje_bank_5600 27
checks, gje_combine_5600 27, gje_top_5600 29, gje_combine_eco_5600 29,
gje_top_eco_5600 29), and every own check passed, flat timing of both revisions
among them. The 4800 layouts built from the same commit in a second fresh clone
are release 1.0's byte for byte; there, `make signoff SIGNOFF_FLAGS=--release`
gave SIGNOFF PASS for all five 4800 configurations against release 1.0's record,
and every own check passed.
Each of the five configurations of the 5600 grade then passed the sign-off command's release bars (`--release`, against that record). `make handoff GRADE=5600` gave both revisions' views of the
grade with a manifest; the integration notes give the grade's clock arrival by
corner, port budgets and IR shares. Nothing stands in `signoff/pending`. The
commit after 467f0af that changes a script, 2358ba6, only dates the fix stage's
unchanged copy of the routed database, so that a second make runs nothing; the
layouts are the same files.

Open at 5600: the bank keeps only +3.2 ps of setup at SS; the rest is as at 4800
(the drc windows, the SRAM estimates, the four mutant survivors).

## Targets and measured results

Timing that touches an SRAM rests on the SRAMs' typical-only views and is an
estimate, at both grades.

The figures of both grades side by side. The 4800 column is release 1.0's
(commit 6199cac); the 4800 layouts of commit 467f0af are the same files byte for
byte. The 5600 column comes from the layouts of commit 467f0af and the sign-off
and own checks of run 2026-12-24-release-1.1.

| target (specification) | DDR5-4800, release 1.0 (commit 6199cac) | DDR5-5600, release 1.1 (commit 467f0af) | run |
|---|---|---|---|
| sign-off, every check, both modes, SS, TT and FF | all five configurations SIGNOFF PASS; again with the release bars at commit 467f0af (run 2026-12-24-release-1.1) | all five configurations SIGNOFF PASS: gje_bank_5600, gje_combine_5600, gje_top_5600, gje_combine_eco_5600, gje_top_eco_5600 | run 2026-12-23-release-1.0, run 2026-12-24-release-1.1 |
| core clock, setup at SS with 5% OCV and 25 ps uncertainty | 833 ps: gje_bank +20.7, gje_combine +20.8, gje_combine_eco +5.2, gje_top 0.0 at lock-up latches | 714 ps: gje_bank +3.2, gje_combine +17.6, gje_combine_eco +17.6, gje_top 0.0 at lock-up latches, which borrow | as above |
| hold at SS, TT and FF | gje_bank +6.0, gje_combine +1.5, gje_combine_eco +2.0, gje_top +6.1 ps | gje_bank +10.7, gje_combine +3.3, gje_combine_eco +3.3, gje_top +5.9 ps (at FF; +19.0 ps at SS) | as above |
| flat timing across the levels (own check) | met, both revisions: +9.2 and +5.3 ps at a flip-flop, hold +1.4 and +2.0 ps | met, both revisions: 0.0 ps at the lock-up latches, +2.4 ps at the worst flip-flop at SS, hold +3.3 ps at FF and +16.1 ps at SS | as above |
| null-skipping ECO: at most 400 cells added or moved, base keeps 20 ps on the lengthened paths | 121 added, 0 moved; +5.2 ps after 966 threshold swaps | 119 added, 0 moved, 462 resized; patched -77.1 ps, repaired +17.4 ps setup and +3.3 ps hold in its stage; the base keeps +28.5 ps at SS from the column code flops and +33.7 ps from the S1 operand flops into the merges (a timing query on the final netlist and SPEF, run 2026-12-24-ddr5-5600, not an own check); proved equal to the patched RTL (own check equiv-eco) | run 2026-12-24-ddr5-5600, run 2026-12-24-release-1.1 |
| SLVT at most 25% of cells in each revision | 6.9% gje_bank, 2.2% gje_combine, 4.4% gje_top; engine 4.7% (base), 5.1% (null-skipping) | base 10.4% gje_bank, 11.3% gje_combine, 12.3% gje_top, 11.3% over the engine; null-skipping 12.0% gje_combine_eco, 11.5% over the engine | own check slvt |
| IR drop (1.5% top, 1.0% per partition), SRAM power scaled to the clock | 0.73 / 0.82 / 1.09-1.13% | gje_bank 0.54%, gje_combine 0.67% (M5 and M6 straps every 2.7 um at 5600), gje_top 1.13% | as above |
| power at the sustained workload | 58.0 mW bank, 29.6 mW combine, 266.8 mW engine | 68.1 mW bank, 36.2 mW combine, 315.1 mW engine (both revisions) | as above |
| placed cells | 18,948 bank, 62,171 combine, 48,812 top; 186,775 over the engine | 19,494 bank, 61,956 combine (62,075 null-skipping), 61,349 top; 201,281 over the engine | as above |
| starting utilization 62% per partition, the 4800 strip | 62.12%, 62.34%; 892 x 178.47 um | 62.20%, 62.24%; the same strip (159,195 um2, 4.998:1), pins and bumps | run 2026-12-24-ddr5-5600 |
| throughput in tuples per cycle | 4.000 workload and miss spread, 1.036 one bank | the same RTL and cycles: 4.000, 4.000, 1.036 (5.6 G tuples per second) | run 2026-12-23-crossbar |
| clock arrival at the registers (mean, func mode) | 547.8 ps SS, 306.0 ps FF | 529.1 ps SS, 377.0 ps TT, 291.6 ps FF | run 2026-12-24-release-1.1 |

Release 1.0's full table, from the whole sign-off runs of release 1.0 (run
2026-12-23-release-1.0, `make signoff` at commit 6199cac from a clean checkout)
unless the row names another run:

| target (specification) | measured | run (its record is in `runs/`) |
|---|---|---|
| sign-off (the installed command, every check, both modes, SS, TT and FF) | base: gje_bank, gje_combine and gje_top SIGNOFF PASS; null-skipping: gje_combine_eco and gje_top_eco SIGNOFF PASS | run 2026-12-23-release-1.0 |
| core clock 833 ps, setup at SS with 5% OCV and 25 ps uncertainty | gje_bank +20.7 ps, gje_combine +20.8 ps, gje_combine_eco +5.2 ps, gje_top 0.0 ps at lock-up latches, which borrow, and +9.2 ps at the worst flip-flop across the levels (flat timing; +5.3 ps for the null-skipping revision) | run 2026-12-23-release-1.0 |
| hold at SS, TT and FF with 8 ps uncertainty | gje_bank +6.0 ps, gje_combine +1.5 ps, gje_combine_eco +2.0 ps, gje_top +6.1 ps | run 2026-12-23-release-1.0 |
| timing across the levels (flat, final netlists and SPEF) | met in both modes at SS and FF for both revisions: setup 0.0 ps at lock-up latches (which borrow), +9.2 ps (base) and +5.3 ps (null-skipping) at a flip-flop, hold +1.4 and +2.0 ps at FF | run 2026-12-23-release-1.0 |
| scan shift 100 MHz | shift mode met at every level; every chain shifts in simulation (8 per level, top chains through all partitions) | run 2026-12-23-release-1.0 |
| static IR drop within 2.5% per rail (1.5% top, 1.0% per partition) | gje_bank 0.73%, gje_combine 0.82%, gje_combine_eco 0.82%, gje_top 1.09% on VDD and 1.13% on VSS, at the specification's SRAM power | run 2026-12-23-release-1.0 |
| SLVT at most 25% of cells | 6.9% gje_bank, 2.2% gje_combine, 4.4% gje_top, 4.7% over the engine of 186,775 cells (`scripts/check_slvt`) | run 2026-12-23-release-1.0 |
| starting utilization 62% per partition | 62.12% gje_bank, 62.34% gje_combine (`make check-floorplan`) | run 2026-12-22-input-budget |
| 5:1 strip, partition channels at most 12 um | 892 x 178.47 um, 5.0:1 (goal 4.95 to 5.05), 159,195 um2 (goal at most 170,274); channels 8 and 9 um | run 2026-12-23-strip |
| partitions route to M6, top to M7 | routed with no router marker at every level; sign-off routing, DRC and LVS pass | run 2026-12-23-release-1.0 |
| SRAM clock pins ahead of the registers that feed them, by about 40 ps | every SRAM ahead of all its feeding registers; 47 of 49 lead their mean by 30 to 50 ps, two bank SRAMs by 23.8 and 51.2 ps | run 2026-12-23-sram-clock-lead |
| 4 tuples per cycle while misses spread (sustained workload; every tuple a miss with the victims of each beat on four banks) | 4.000 and 4.000 at 4, 3 and 2 columns | run 2026-12-23-crossbar |
| never below 1 tuple per cycle (all misses to one bank) | 1.036 | run 2026-12-23-crossbar |
| all misses spread uniformly (at least 3.0) | 3.063 | run 2026-12-23-crossbar |
| 148 SRAM macros | 148 (16 in u_combine, 33 in each bank) | run 2026-12-22-gje_bank-place, run 2026-12-22-gje_combine-place |
| about 270,000 placed cells | 186,775 standard cells without taps and fill (48,812 top, 62,171 u_combine, 18,948 each bank); the specification's size is corrected | the specification, section Sizing |
| equivalence of every level's netlists with the RTL | proved for the synthesis and final netlists of each level, and by the sign-off's equiv and rtl checks; the ECO netlist proved equal to the patched RTL | run 2026-12-23-release-1.0 |
| coverage and mutants at the sign-off bars | pass at every level of both revisions; four survivors listed with their reasons | run 2026-12-23-release-1.0, run 2026-12-23-coverage-mutants |
| no control output unknown after reset (four-state) | none, on the RTL and on the routed netlists | run 2026-12-23-release-1.0 |
| null-skipping revision: ECO of at most 400 cells on the frozen combining partition | 121 cells added and none moved; proved equal to the patched RTL; placement, pins, outline, clock tree and V6 to M9 unchanged, the supply wiring unchanged; its cases pass and the base's twelve runs keep their output streams cycle for cycle | run 2026-12-23-eco, run 2026-12-23-release-1.0 |
| hand-off views of both revisions | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, DEF, stand-alone SDC and timing reports per mode and corner, with a manifest; the stand-alone SDC agrees with the project's within 0.001 ps on every port path | `make handoff`, run 2026-12-23-release-1.0 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, test plan, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file, package `gje_pkg.sv` |
| `macros/` | behavioural models of the three SRAM macros |
| `model/` | transaction-level reference model and the case generator |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its cases, the reset and scan benches |
| `constraints/` | SDC per level, both modes (`func`, `shift`) chosen by `SIGNOFF_MODE` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, final and view scripts |
| `signoff/` | sign-off configurations per level, the locked limits, `pending` |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | the project's own checks and helpers (GDS streaming, SRAM views, scan tracing, flat timing, clock report, SLVT, floorplan checks, pictures) |
| `mk/` | make targets that call none of the proprietary tools: CI, sign-off, hand-off, views |
| `runs/` | table of runs, a record of each run that decided something, and `signoff.csv` |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs three lanes side by side: the RTL lane and a layout lane for each speed
grade (the RTL and testbench are the same at both, so the RTL lane runs once). The RTL lane runs, per level, the sign-off
command's lock, design, bench, coverage and mutant checks, then the four-state reset
simulation of the RTL and the null-skipping revision's bench runs with their
comparison against the base. The layout lane lays out every level at full size
through detailed routing, the top's ECO stage and the GDS, proves each final netlist
equal to the RTL, shifts every scan chain, runs the four-state reset simulation of
the routed netlists, times the levels flat, and runs the early sign-off, the
floorplan checks and sign-off slack on each level. A router marker, an undecided or
failed proof, or negative slack that `signoff/pending` does not list fails it. The
layout lane also runs the null-skipping ECO (`make eco`, `make equiv-eco`,
`make eco-grid-check`).

    make signoff     every level of both revisions to GDS, the sign-off command on each
                     (GRADE=5600 for the DDR5-5600 grade, whose files are in build/5600)
                     (SIGNOFF_FLAGS=--record writes runs/signoff.csv; a later run with
                     --release compares with it), the own checks
    make handoff     GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, DEF,
                     stand-alone SDC and timing reports per mode and corner of each level
                     of both revisions under build/handoff/ (build/5600/handoff/ with
                     GRADE=5600), with a manifest
    make eco-top     the null-skipping top's GDS (the base top with the ECO partition)
                     and its views
    make flat-timing REVISION=eco
                     flat timing of the null-skipping revision
    make sram-views  the SRAM views that sign-off reads (kit timing, the specification's power)
    make pictures    the layout pictures in doc/images, generated from each level's final DEF
    make eco         the null-skipping revision: the RTL patch in eco/ on a copy of rtl/,
                     its synthesis, and the ECO stage on the routed combining partition
    make nullskip-base nullskip-eco nullskip-compare
                     the null-skipping cases on both revisions, and the base's runs
                     compared cycle for cycle with the patched RTL
    make column-figures COLUMN_COUNT=N
                     the bench runs and throughput figures at another column count

Layout stages run per level, for example `make route LEVEL=gje_bank` or
`make top-route`, and are redone only when the content of their inputs changes.
`make verilate-all` and `make sim-all` run the twelve bench runs in Verilator and in
the simulator, and `scripts/compare_streams BEFORE AFTER` compares two revisions
cycle for cycle (with `--records`, each output stream's records in content and
order). `tools/README.rst` lists every target, the tool behind it and the
versions. `build/` is a link to a folder outside the checkout, made by hand.

Tools needed: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD (pictures and the floorplan checks), KLayout's Python module (GDS
streaming), Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
under `/opt/orfs/flow`.
