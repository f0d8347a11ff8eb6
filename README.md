# GJE hash groupjoin engine

The GJE engine computes a hash groupjoin with eager pre-aggregation for an analytics
accelerator, one engine per DDR5 channel. It takes four tuples (32-bit key, 32-bit
measure, null flag) per 256-bit beat, one beat per cycle, combines them in four
direct-mapped slices, sends evicted partials over a crossbar to four join banks of
1,024 dimension keys each, and drains SUM, COUNT, MIN or MAX per column for every
built key. It is laid out in ASAP7 in two levels, a combining partition
(`u_combine`), a join bank placed four times (`u_bank0` to `u_bank3`) and the top,
on a 5:1 strip of 892 x 178.47 um with 148 SRAM macros.

The same RTL comes in two speed grades, DDR5-4800 at 1.2 GHz (the default) and
DDR5-5600 at 1.4 GHz (`GRADE=5600`), and in two revisions. The base treats nulls as
values, and the null-skipping revision makes column codes 4 to 7 skip null tuples.
From release 1.2 the null-skipping revision is a metal-only change of the base on
spare cells, so both revisions share one set of base masks per grade.

![The whole engine from every level's final layout: the top's cells (orange), the partitions' cells (light blue) and their 148 SRAMs (dark blue)](doc/images/gje_engine.png)

## Status

Release 1.2. The layouts come from commit ce4fe99 (the CI rehearsal rebuilt every
level's DEF and GDS from a clean clone of it byte for byte); the figures are the
sign-off runs with `--record` on those files, recorded in
`runs/2026-12-24-release-1.2.rst`.

- DDR5-4800: all five configurations (gje_bank, gje_combine, gje_top, gje_combine_eco, gje_top_eco) SIGNOFF PASS with `--record`, and all 18 own checks PASS.
- DDR5-5600: all five configurations SIGNOFF PASS with `--record`; 17 of 18 own checks PASS, and flat timing of the null-skipping revision misses setup by 4.6 ps at one output, listed in `signoff/pending` (flat_timing_eco_5600).

Open at both grades: the release runs with `--release` from a clean checkout were
not made for release 1.2; drc judges only the windows that the sign-off command
draws at each top; SRAM timing and power are estimates from typical-only views and
the specification's figures; four mutants survive with their reasons (run
2026-12-23-coverage-mutants).

The sign-off command's cell figures count every instance, spares included. The
project's own counts (the SLVT check and the spare report) list the spares apart.

## Targets and measured results

| target (specification) | DDR5-4800, 833 ps | DDR5-5600, 714 ps |
|---|---|---|
| every sign-off check, both modes, SS, TT and FF, five configurations | SIGNOFF PASS (28, 28, 29, 29, 29 checks) | SIGNOFF PASS (27, 27, 29, 29, 29 checks) |
| setup at SS (5% OCV, 25 ps uncertainty), base | bank +18.7, combine +17.7, top 0.0 at the lock-up latches | bank +14.8, combine +16.1, top 0.0 at the lock-up latches |
| setup at SS, null-skipping combining partition | +17.6 | +14.9 |
| hold at FF (8 ps uncertainty) | bank +8.0, combine +4.5 (both revisions), top +4.6 | bank +7.9, combine +4.5 (both revisions), top +3.0 |
| flat timing across the levels (own check) | both revisions: setup 0.0 at the latches, +14.3 at a flip-flop; hold +4.4 | base: setup 0.0 and +5.8, hold +3.0; null-skipping: one output 4.6 ps short at SS (open) |
| null-skipping ECO at most 400 cells added or moved; from release 1.2 in metal only | 0 added, moved, resized or removed; 185 nets routed again | 0 added, moved, resized or removed; 184 nets routed again |
| spares within 20 um of every partition register, 30 um at the top | 17.1 bank, 18.1 combine, 25.5 top | 18.4 bank, 17.5 combine, 25.3 top |
| SLVT at most 25% of cells (both revisions alike) | 6.5% bank, 4.1% combine, 6.5% top, 5.7% engine | 11.2% bank, 14.7% combine, 10.9% top, 12.2% engine |
| static IR drop (1.5% top, 1.0% per partition) | 0.68% bank, 0.84% combine, 1.04% top | 0.60% bank, 0.52% combine, 1.19% top |
| 62% starting utilization per partition | final 64.8% bank, 71.0% combine | final 64.9% bank, 70.0% combine |
| 5:1 strip, channels at most 12 um | 892 x 178.47 um, 4.998:1, channels 8 and 9 um | the same strip, pins and bumps |
| about 270,000 placed cells | 195,191 (6,728 of them spares): bank 20,246, combine 65,381, top 48,826 | 194,755 (6,728 spares): bank 19,926, combine 63,289, top 51,762 |
| power at the sustained workload | 270.7 mW | 314.9 mW |
| throughput in tuples per cycle | 4.000 workload and miss spread, 3.439 all miss, 1.037 one bank (bench in Verilator, RTL of 82f0a77) | the same RTL and cycles |

Slack is in ps. The engine's spares are 864 in each bank, 1,148 in the combining
partition (52 of them for null skipping) and 2,124 in the top; pictures of each
level's spares are in `doc/images/*_spares.png`.

Timing that touches an SRAM rests on the SRAMs' typical-only views and is an
estimate. Release 1.0's full table of targets stands in its record,
`runs/2026-12-23-release-1.0.rst`, and release 1.1's figures in
`runs/2026-12-24-release-1.1.rst`.

## Where things are

The specification, interface, test plan, design review and integration notes
are in `doc/`, the run table and a record of every run that decided something in
`runs/`, and the tools behind each make target with their versions in
`tools/README.rst`.

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

    make signoff     every level of both revisions to GDS, the sign-off command on each,
                     and the own checks (GRADE=5600 builds the DDR5-5600 grade in build/5600)
    make handoff     GDS, LEF, Liberty, netlist, SPEF, DEF, stand-alone SDC and timing
                     reports of each level of both revisions, with a manifest
    make eco         the null-skipping revision on the routed combining partition

Tools needed: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD (pictures and the floorplan checks), KLayout's Python module (GDS
streaming), Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
under `/opt/orfs/flow`. `build/` is a link to a folder outside the checkout,
made by hand.
