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

Release 1.4. It takes the corrected workload case, whose last record is now fixed
at cycle 4330, and wins back what release 1.3 had lost: the victim store keeps
eleven places per slice (twelve before), so the combining partition is 171 um wide
again and meets the 4800 grade's die-area goal; and the top's ECO keeps 25 ps of
setup on port paths through every round of hold pads, so the 5600 hand-off timing
reports and flat timing of the null-skipping revision pass. Every level of both
grades and both revisions was laid out again, and a CI rehearsal on a clean clone
of commit 75030b2 rebuilt every level's final DEF and GDS byte for byte (53 of 53
steps in 14 minutes). The figures are the sign-off runs with `--record` on those
layouts, recorded in `runs/2026-12-25-release-1.4.rst`.

All ten configurations are signed off, and `signoff/pending` is empty:

- DDR5-4800: gje_bank, gje_combine, gje_top, gje_combine_eco, gje_top_eco SIGNOFF PASS; all 20 own checks PASS.
- DDR5-5600: the same five SIGNOFF PASS; all 20 own checks PASS.

`make handoff` at both grades gives every level's views of both revisions, and every
timing report in it meets setup and hold at every port and register.

Weaknesses: with eleven places, misses that are even only over several beats run
below 4.0 (bank rounds 3.575, 4.000 with twelve places; GJE engine specification,
section Throughput), and the all-miss bar holds for keys drawn at random, not for
keys aimed at one bank for several beats. Sign-off's mutants leave the bank's two
known survivors (a term of its build outcome and the key SRAM's read enable) and
the top's one (bit 60 of a bank's sum, which no short run reaches). The top's ECO
inserts about 10,000 hold buffers at scan inputs, where chains stitched by
location run from flops on early clock leaves into gated registers whose clock
comes later, by up to 61 ps of hold at FF before the ECO (read from its reports,
not traced further). Runs with `--release` on the same files passed at nine
configurations; that of gje_top_eco had not ended, and `make signoff` from a clean
checkout was not run. drc judges only the windows that the sign-off command draws
at each top, and SRAM timing and power are estimates from typical-only views and
the specification's figures.

Both ECO stages, the null-skipping change of the combining partition and the
top's timing ECO, still run on the new layouts, so no ECO script or patch went
out of the build.

The sign-off command's cell figures count every instance, spares included. The
project's own counts (the SLVT check and the spare report) list the spares apart.

## Targets and measured results

| target (specification) | DDR5-4800, 833 ps | DDR5-5600, 714 ps |
|---|---|---|
| every sign-off check, both modes, SS, TT and FF, five configurations | SIGNOFF PASS | SIGNOFF PASS |
| setup at SS (5% OCV, 25 ps uncertainty), base | bank +12.6, combine +23.0, top 0.0 at the lock-up latches | bank +3.8, combine +33.1, top 0.0 at the lock-up latches |
| setup at SS, null-skipping combining partition | +21.9 | +34.6 |
| hold at FF (8 ps uncertainty), worst of both modes | bank +3.4, combine +4.4 (both revisions), top +7.5 (both revisions) | bank +12.4, combine +3.4 (both revisions), top +2.9 (both revisions) |
| flat timing across the levels (own check) | both revisions: setup 0.0 at the latches, +5.9 at a flip-flop; hold +4.4 | both revisions: setup 0.0 at the latches, +12.8 at a flip-flop; hold +3.0 |
| scan_en in shift mode, flat timing | setup +5656.7, hold +49.8 at SS and +20.7 at FF (43,273 ends) | setup +5513.9, hold +42.4 at SS and +25.5 at FF |
| null-skipping ECO at most 400 cells added or moved, in metal only | 0 added, moved, resized or removed; 179 nets routed again | 0 added, moved, resized or removed; 182 nets routed again |
| spares within 20 um of every partition register, 30 um at the top | 17.3 bank, 17.8 combine, 25.4 top | 17.9 bank, 17.4 combine, 25.6 top |
| SLVT at most 25% of cells (both revisions alike) | 3.8% bank, 8.2% combine, 4.1% top, 5.3% engine | 18.4% bank, 18.3% combine, 10.0% top, 16.3% engine |
| static IR drop (1.5% top, 1.0% per partition) | 0.81% bank, 0.44% combine, top 1.03% | 0.55% bank, 0.65% combine, top 1.10% |
| 62% starting utilization per partition | 62.12% bank, 61.99% combine; final 64.8% and 68.9% | 62.06% bank, 62.07% combine; final 65.1% and 69.7% |
| 5:1 strip, channels at most 12 um | 892 x 178.47 um, 4.998:1, channels 8, 8, 9 and 8 um | the same strip, pins and bumps |
| about 270,000 placed cells | 194,555 (6,728 of them spares): bank 20,120, combine 61,799, top 52,276 | 196,046 (6,728 spares): bank 20,917, combine 63,132, top 49,246 |
| power at the sustained workload | 270.4 mW | 315.9 mW |
| throughput in tuples per cycle | 4.000 workload and miss spread in every per-beat order measured, 3.413 all miss, 1.037 one bank; burst probes 3.392, 3.303 and 4.000 | the same RTL and cycles |

Slack is in ps. The engine's spares are 864 in each bank, 1,148 in the combining
partition (104 of them, 52 gates and their tie cells, for null skipping) and 2,124 in the top; pictures of each
level's spares are in `doc/images/*_spares.png`.

Timing that touches an SRAM rests on the SRAMs' typical-only views and is an
estimate. Earlier releases' figures stand in their run records in `runs/`.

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
    make probes      the victim-burst cases held to their throughput figures
    make probes-columns   the testbench at COLUMNS = 2 with the top's port widths checked

Tools needed: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD (pictures and the floorplan checks), KLayout's Python module (GDS
streaming), Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
under `/opt/orfs/flow`. `build/` is a link to a folder outside the checkout,
made by hand.
