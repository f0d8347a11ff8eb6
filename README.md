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

Release 1.3. It mends three faults of release 1.2: the victim queues of a slice
now share one store of twelve places, each queue up to five, so bursts of victims
for one bank no longer stall the input below the specified throughput;
`m_axis_tdata` is 288 bits at every column count; and `scan_en` is timed in shift
mode. Every level of both grades and both revisions was laid out again. The
layouts were built from the files of commit a15fadf, and a CI rehearsal on a clean
clone of c47927a, whose later changes touch no input of the layouts, rebuilt every
level's final DEF and GDS byte for byte (56 of 56 steps in 28 minutes). The figures
are the sign-off runs with `--record` on those files, recorded in
`runs/2026-12-25-release-1.3.rst`.

No configuration is signed off. Every one ends SIGNOFF OPEN, because the locked
workload case fixes the cycle of its last record at 4339 and the victim store takes
it in cycle 4330, with every record right. That failing run also leaves sign-off's
coverage, mutants and netlist runs open. `signoff/pending` lists each item, and
every other check passes at every configuration:

- DDR5-4800: gje_bank, gje_combine, gje_top, gje_combine_eco, gje_top_eco SIGNOFF OPEN (pending rows only); all 21 own checks PASS.
- DDR5-5600: the same five SIGNOFF OPEN (pending rows only); 20 of 21 own checks PASS, and flat timing of the null-skipping revision misses setup by 10.8 ps at seven outputs (flat_timing_eco_5600).

`workload_activity`, the workload's stream with no fixed cycle, gives sign-off the
activity for power and IR drop, and the `activity_` configurations run coverage and
mutants with it in place of the workload run (`make activity-LEVEL`): all pass. The
combining partition's outline grew to 175 um for the store, so the 4800 grade's
die-area goal of that partition is open too.

`make handoff` at both grades gives every level's views of both revisions; every
stand-alone SDC agrees with the constraints within 0.001 ps, and the 5600 top's
timing report, the flow's own timer, reads one output 0.9 ps short at SS where
sign-off passes it (handoff_timing_5600 in `signoff/pending`). A mutant that keeps
one place of the victim store after a hit, in one slice, survives the bench; an
RTL assertion catches it.

Open as before: the release runs with `--release` from a clean checkout were not
made; drc judges only the windows that the sign-off command draws at each top;
SRAM timing and power are estimates from typical-only views and the specification's
figures.

The sign-off command's cell figures count every instance, spares included. The
project's own counts (the SLVT check and the spare report) list the spares apart.

## Targets and measured results

| target (specification) | DDR5-4800, 833 ps | DDR5-5600, 714 ps |
|---|---|---|
| every sign-off check, both modes, SS, TT and FF, five configurations | SIGNOFF OPEN on pending rows only | SIGNOFF OPEN on pending rows only |
| setup at SS (5% OCV, 25 ps uncertainty), base | bank +12.6, combine +15.9, top 0.0 at the lock-up latches | bank +3.8, combine +35.6, top 0.0 at the lock-up latches |
| setup at SS, null-skipping combining partition | +18.4 | +33.8 |
| hold at FF (8 ps uncertainty), worst of both modes | bank +3.4, combine +4.6 (both revisions), top +10.3 (both revisions) | bank +12.4, combine +4.5 (+4.4 null-skipping), top +3.1 (both revisions) |
| flat timing across the levels (own check) | both revisions: setup 0.0 at the latches, +2.2 at a flip-flop; hold +4.6 | base: setup 0.0 and +0.3, hold +3.1; null-skipping: seven outputs up to 10.8 ps short at SS (open) |
| scan_en in shift mode, flat timing | setup +6047.3, hold +41.8 at SS and +25.3 at FF (44,181 ends) | setup +5034.4, hold +72.5 at SS and +35.9 at FF |
| null-skipping ECO at most 400 cells added or moved, in metal only | 0 added, moved, resized or removed; 178 nets routed again | 0 added, moved, resized or removed; 184 nets routed again |
| spares within 20 um of every partition register, 30 um at the top | 17.3 bank, 17.4 combine, 25.5 top | 17.9 bank, 17.6 combine, 25.6 top |
| SLVT at most 25% of cells (both revisions alike) | 3.8% bank, 5.6% combine, 6.5% top, 5.2% engine | 18.4% bank, 19.1% combine, 11.4% top, 16.5% engine |
| static IR drop (1.5% top, 1.0% per partition) | 0.81% bank, 0.63% combine, top 1.17% | 0.55% bank, 0.73% combine, top 1.21% |
| 62% starting utilization per partition | 62.12% bank, 62.31% combine; final 64.8% and 70.3% | 62.06% bank, 62.39% combine; final 65.1% and 71.0% |
| 5:1 strip, channels at most 12 um | 892 x 178.47 um, 4.998:1, channels 8, 8, 5 and 8 um | the same strip, pins and bumps |
| about 270,000 placed cells | 213,186 (6,800 of them spares): bank 20,120, combine 66,763, top 65,943 | 217,529 (6,800 spares): bank 20,917, combine 67,810, top 66,051 |
| power at the sustained workload | 270.9 mW | 316.7 mW |
| throughput in tuples per cycle | 4.000 workload and miss spread in every spread order, 3.439 all miss, 1.037 one bank; burst probes 3.364, 3.287 and 4.000 | the same RTL and cycles |

Slack is in ps. The engine's spares are 864 in each bank, 1,220 in the combining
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
    make activity-gje_top  coverage and mutants with workload_activity (also gje_bank, gje_combine)

Tools needed: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD (pictures and the floorplan checks), KLayout's Python module (GDS
streaming), Verilator, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
under `/opt/orfs/flow`. `build/` is a link to a folder outside the checkout,
made by hand.
