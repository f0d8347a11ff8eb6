# GJE hash groupjoin engine

The GJE engine computes a hash groupjoin with eager pre-aggregation for an analytics
accelerator, one engine per DDR5-4800 channel. It takes four tuples (32-bit key, 32-bit
measure, null flag) per 256-bit beat at 1.2 GHz, combines them in four direct-mapped
slices of 64 partials, sends evicted partials over a crossbar to four join banks of
1,024 dimension keys each, and drains SUM, COUNT, MIN or MAX per column for every
built key. It is built in ASAP7 as a two-level layout: a combining partition
(`u_combine`), a join bank partition placed four times (`u_bank0` to `u_bank3`) and a
top level with the stream stages, the crossbar and the bands, in a 5:1 strip of
892 x 178.47 um. At four columns the engine holds 148 SRAM macros. A null-skipping
revision, an ECO on the combining partition, maps column-operation codes 4 to 7 to
SUM, COUNT, MIN and MAX that skip null tuples.

![Top level, routed: the partition row between the north and south bands](doc/images/gje_top.png)

![The north band's centre over u_combine, with its signal and clock wires (x 356 to 536 um, y 88 to 178 um)](doc/images/gje_top_centre.png)

Every level is laid out at full size to GDS for the crossbar revision on a 5:1
strip. gje_bank and gje_combine end in SIGNOFF PASS; gje_top passes every check
but two, which stand in `signoff/pending`: its static IR drop on VDD is 1.55%
against its 1.5% share, at one rail segment under the south band's output stage,
and 24 pins of the scan enable tree and scan paths reach 348 ps of slew at SS
against 320 ps (run 2026-12-23-signoff-strip). The engine is therefore not signed
off. Flat timing across the levels and every own check pass. The null-skipping
revision is built as a patch and an ECO stage on the final base partition. It
passes its bench runs, its equivalence proof and the sign-off checks run on it,
but its whole sign-off and the top of that revision have not been run
(run 2026-12-23-eco).

The RTL was frozen at commit df011d4; two changes followed with their reasons,
the operand selects kept as nets for the ECO and the crossbar revision that
brings all-miss throughput from 2.331 to 3.063 tuples per cycle (the
specification, section RTL freeze).

## Targets and measured results

Figures of the whole sign-off runs of each level (run 2026-12-23-signoff-strip)
unless the row names another run. The layouts are made from commit 94eebab;
timing that touches an SRAM rests on the SRAMs' typical-only views and is an
estimate.

| target (specification) | measured | run (its record is in `runs/`) |
|---|---|---|
| sign-off (the installed command, every check, both modes, SS, TT and FF) | gje_bank SIGNOFF PASS, gje_combine SIGNOFF PASS, gje_top SIGNOFF OPEN (ir and electrical in `signoff/pending`) | run 2026-12-23-signoff-strip |
| core clock 833 ps, setup at SS with 5% OCV and 25 ps uncertainty | gje_bank +20.7 ps, gje_combine +20.8 ps, gje_top 0.0 ps at lock-up latches, which borrow, and +14.8 ps at the worst flip-flop across the levels (flat timing) | run 2026-12-23-signoff-strip |
| hold at SS, TT and FF with 8 ps uncertainty | gje_bank +6.0 ps, gje_combine +1.5 ps, gje_top +6.0 ps | run 2026-12-23-signoff-strip |
| timing across the levels (flat, final netlists and SPEF) | met in both modes at SS and FF: setup +0.0 ps at lock-up latches (which borrow) and +14.8 ps at a flip-flop, hold +1.4 ps at FF | run 2026-12-23-signoff-strip |
| scan shift 100 MHz | shift mode met at every level; every chain shifts in simulation (8 per level, top chains through all partitions) | run 2026-12-23-signoff-strip |
| static IR drop within 2.5% per rail (1.5% top, 1.0% per partition) | gje_bank 0.73%, gje_combine 0.82%, gje_top 1.55% on VDD, over its 1.5% share (open in `signoff/pending`), at the specification's SRAM power | run 2026-12-23-signoff-strip |
| SLVT at most 25% of cells | 6.9% gje_bank, 2.2% gje_combine, 4.3% gje_top, 4.7% over the engine (`scripts/check_slvt`) | run 2026-12-23-signoff-strip |
| starting utilization 62% per partition | 62.12% gje_bank, 62.34% gje_combine (`make check-floorplan`) | run 2026-12-22-input-budget |
| 5:1 strip, partition channels at most 12 um | 892 x 178.47 um, 5.0:1 (goal 4.95 to 5.05), 159,195 um2 (goal at most 170,274); channels 8 and 9 um | run 2026-12-23-strip |
| partitions route to M6, top to M7 | routed with no router marker at every level; sign-off routing, DRC and LVS pass | run 2026-12-23-signoff-strip |
| SRAM clock pins ahead of the registers that feed them, by about 40 ps | every SRAM ahead of all its feeding registers; 47 of 49 lead their mean by 30 to 50 ps, two bank SRAMs by 23.8 and 51.2 ps | run 2026-12-23-sram-clock-lead |
| 4 tuples per cycle while misses spread (sustained workload; every tuple a miss with the victims of each beat on four banks) | 4.000 and 4.000 at 4, 3 and 2 columns | run 2026-12-23-crossbar |
| never below 1 tuple per cycle (all misses to one bank) | 1.036 | run 2026-12-23-crossbar |
| all misses spread uniformly (at least 3.0) | 3.063 | run 2026-12-23-crossbar |
| 148 SRAM macros | 148 (16 in u_combine, 33 in each bank) | run 2026-12-22-gje_bank-place, run 2026-12-22-gje_combine-place |
| about 270,000 placed cells | 187,346 standard cells without taps and fill; the specification's size is corrected | the specification, section Sizing |
| equivalence of every level's netlists with the RTL | proved for the synthesis and final netlists of each level, and by the sign-off's equiv and rtl checks | run 2026-12-23-signoff-strip |
| coverage and mutants at the sign-off bars | pass at every level; survivors listed in the crossbar record | run 2026-12-23-crossbar, run 2026-12-23-signoff-strip |
| no control output unknown after reset (four-state) | none, on the RTL and on the routed netlists | run 2026-12-23-signoff-strip |
| null-skipping revision: ECO of at most 400 cells on the frozen combining partition | 121 cells added and none moved on the final base; proved equal to the patched RTL; placement, pins, outline, clock tree and V6 to M9 unchanged; setup +5.2 ps at SS; its sign-off checks frozen, equiv, goals, placement, slack, electrical, clocks and routing pass; whole sign-off not run | run 2026-12-23-eco |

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

It runs two lanes side by side. The RTL lane runs, per level, the sign-off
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

    make signoff     every level to GDS, the sign-off command on each level, the own checks
    make handoff     GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, DEF and SDC
                     of each level under build/handoff/, with a manifest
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
