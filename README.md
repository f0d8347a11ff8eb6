# GJE hash groupjoin engine

The GJE engine computes a hash groupjoin with eager pre-aggregation for an analytics
accelerator, one engine per DDR5-4800 channel. It takes four tuples (32-bit key, 32-bit
measure, null flag) per 256-bit beat at 1.2 GHz, combines them in four direct-mapped
slices of 64 partials, sends evicted partials over a crossbar to four join banks of
1,024 dimension keys each, and drains SUM, COUNT, MIN or MAX per column for every
built key. It is built in ASAP7 as a two-level layout: a combining partition
(`u_combine`), a join bank partition placed four times (`u_bank0` to `u_bank3`) and a
top level with the stream stages, the crossbar and the bands. At four columns the
engine holds 148 SRAM macros.

![Top level, routed: the partition row between the north and south bands](doc/images/gje_top.png)

![The north band's centre over u_combine, with its signal and clock wires (x 356 to 536 um, y 100 to 191 um)](doc/images/gje_top_centre.png)

Every level is laid out at full size to GDS, and the installed sign-off command
ends in SIGNOFF PASS at each of them: gje_bank, gje_combine and gje_top (run
2026-12-23-signoff). One figure of the specification is missed and stands in
`signoff/pending`: with all misses spread uniformly the engine takes 2.331 tuples
per cycle against the 3.0 stated.

The RTL is frozen at commit df011d4 (the specification, section RTL freeze, gives
the rule for later changes and the outline of each level). The null-skipping
revision, an ECO on the combining partition, is not built yet.

## Targets and measured results

Figures of the whole sign-off runs of each level (run 2026-12-23-signoff),
made from commit af41f20 (the partitions' layouts are the same, byte for byte, as
at commit df011d4); timing that touches an SRAM rests on the SRAMs'
typical-only views and is an estimate.

| target (specification) | measured | run (its record is in `runs/`) |
|---|---|---|
| sign-off (the installed command, every check, both modes, SS, TT and FF) | gje_bank SIGNOFF PASS, gje_combine SIGNOFF PASS, gje_top SIGNOFF PASS | run 2026-12-23-signoff |
| core clock 833 ps, setup at SS with 5% OCV and 25 ps uncertainty | gje_bank +20.7 ps, gje_combine +18.3 ps, gje_top 0.0 ps (lock-up latches, which borrow) | run 2026-12-23-signoff |
| hold at SS, TT and FF with 8 ps uncertainty | gje_bank +6.0 ps, gje_combine +3.6 ps, gje_top +7.5 ps | run 2026-12-23-signoff, run 2026-12-23-top-hold-at-eco |
| timing across the levels (flat, final netlists and SPEF) | met in both modes at SS and FF: setup +16.4 ps at a flip-flop (+0.0 at lock-up latches, which borrow), hold +3.9 ps at FF | run 2026-12-23-flat-timing, run 2026-12-23-top-hold-at-eco |
| scan shift 100 MHz | shift mode met at every level, setup above 2.7 ns; every chain shifts in simulation (8 per level, top chains through all partitions) | run 2026-12-23-signoff, run 2026-12-23-scan-shift |
| static IR drop within 2.5% per rail (1.5% top, 1.0% per partition) | gje_bank 0.73%, gje_combine 0.97%, gje_top 1.45%, at the specification's SRAM power | run 2026-12-23-signoff |
| SLVT at most 25% of cells | 6.9% gje_bank, 5.6% gje_combine, 4.0% gje_top, 5.7% over the engine (`scripts/check_slvt`) | run 2026-12-23-signoff |
| starting utilization 62% per partition | 62.12% gje_bank, 62.34% gje_combine (`make check-floorplan`) | run 2026-12-22-input-budget |
| partition channels at most 12 um | 8 and 9 um; strip 892 x 190.89 um (4.67:1) | run 2026-12-22-gje_top-route |
| partitions route to M6, top to M7 | routed with no router marker at every level; sign-off routing, DRC and LVS pass | run 2026-12-23-signoff |
| SRAM clock pins ahead of the registers that feed them, by about 40 ps | every SRAM ahead of all its feeding registers; 45 of 49 lead their mean by 30 to 50 ps, 4 lie between 27.9 and 52.7 ps | run 2026-12-23-sram-clock-lead |
| 4 tuples per cycle while misses spread (sustained workload) | 4.000 | run 2026-12-22-rtl-revisions |
| never below 1 tuple per cycle (all misses to one bank) | 1.036 | run 2026-12-22-rtl-revisions |
| all misses spread uniformly (stated in the specification: 3.0) | 2.331, open in `signoff/pending` | run 2026-12-22-rtl-revisions |
| 148 SRAM macros | 148 (16 in u_combine, 33 in each bank) | run 2026-12-22-gje_bank-place, run 2026-12-22-gje_combine-place |
| about 270,000 placed cells | 184,875 standard cells without taps and fill; the specification's size is corrected | the specification, section Sizing |
| equivalence of every level's netlists with the RTL | proved for the synthesis and final netlists of each level, and by the sign-off's equiv and rtl checks | run 2026-12-23-equivalence |
| coverage and mutants at the sign-off bars | lines and branches 100% / 100% (bank, combine), 99.8% / 98.8% (top); mutants 29 of 30 at each level | run 2026-12-23-coverage-mutants |
| no control output unknown after reset (four-state) | none, on the RTL and on the routed netlists | run 2026-12-23-reset-xcheck |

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
simulation. The layout lane lays out every level at full size through detailed
routing, the top's ECO stage and the GDS, proves each final netlist equal to the RTL,
shifts every scan chain, times the levels flat, and runs the early sign-off, the
floorplan checks and sign-off slack on each level. A router marker, an undecided or
failed proof, or negative slack that `signoff/pending` does not list fails it.

    make signoff     every level to GDS, the sign-off command on each level, the own checks
    make handoff     GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, DEF and SDC
                     of each level under build/handoff/, with a manifest
    make sram-views  the SRAM views that sign-off reads (kit timing, the specification's power)
    make pictures    the layout pictures in doc/images, generated from each level's final DEF

Layout stages run per level, for example `make route LEVEL=gje_bank` or
`make top-route`, and are redone only when the content of their inputs changes.
`make verilate-all` and `make sim-all` run the twelve bench runs in Verilator and in
the simulator, and `scripts/compare_streams BEFORE AFTER` compares two revisions
cycle for cycle. `tools/README.rst` lists every target, the tool behind it and the
versions. `build/` is a link to a folder outside the checkout, made by hand.

Tools needed: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD (pictures and the floorplan checks), KLayout's Python module (GDS
streaming), Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
under `/opt/orfs/flow`.
