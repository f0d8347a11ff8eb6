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

The design is **not signed off yet**. Every level is laid out at full size through
detailed routing and passes the sign-off command's slack check, but no whole
sign-off run, GDS or hand-off view set exists yet, and the null-skipping revision
(an ECO on the combining partition) is not built. The open items are listed in
`signoff/pending` and below.

## Targets and measured results

| target (specification) | measured | run record |
|---|---|---|
| core clock 833 ps, setup at SS with 5% OCV and 25 ps uncertainty | sign-off slack met at every level in both modes: gje_bank +18.1 ps, gje_combine +23.4 ps, gje_top 0.0 ps (lock-up latches borrow) | `runs/2026-12-22-input-budget.rst` |
| hold at SS, TT and FF with 8 ps uncertainty | +10.6, +3.2 and +0.4 ps (worst over modes and corners) | `runs/2026-12-22-input-budget.rst`, `runs/2026-12-22-gje_top-route.rst` |
| scan shift 100 MHz | shift mode met, setup above 2.7 ns at every level | `runs/2026-12-22-input-budget.rst` |
| tuple input delay 330 ps, result output delay 420 ps | in the top's SDC; early sign-off of the constraints passes; slack met | `runs/2026-12-22-gje_top-route.rst` |
| SLVT at most 25% of cells | 12.3% gje_bank, 5.3% gje_combine, 3.1% gje_top, 7.4% over the engine (`scripts/check_slvt`) | `runs/2026-12-22-input-budget.rst` |
| starting utilization 62% per partition | 62.12% gje_bank, 62.34% gje_combine (`make check-floorplan`) | `runs/2026-12-22-input-budget.rst` |
| partition channels at most 12 um | 8 and 9 um; strip 892 x 190.89 um (4.67:1) | `runs/2026-12-22-gje_top-route.rst` |
| partitions route to M6, top to M7 | routed with no router violation at every level | `runs/2026-12-22-input-budget.rst` |
| static IR drop within 2.5% per rail (1.5% top, 1.0% per partition) | not run | open in `signoff/pending` |
| 4 tuples per cycle while misses spread (sustained workload) | 4.000 | `runs/2026-12-22-rtl-revisions.rst` |
| never below 1 tuple per cycle (all misses to one bank) | 1.036 | `runs/2026-12-22-rtl-revisions.rst` |
| all misses spread uniformly (stated in the specification: 3.0) | 2.331, open | `runs/2026-12-22-rtl-revisions.rst` |
| 148 SRAM macros | 148 (16 in u_combine, 33 in each bank, counted by `make check-floorplan`) | `runs/2026-12-22-gje_bank-place.rst`, `runs/2026-12-22-gje_combine-place.rst` |
| about 270,000 placed cells | 189,460 standard cells without taps and fill; the specification's size is corrected | `doc/spec.rst`, section Sizing |
| DRC, LVS, antennas, power, gate-level simulation, equivalence | not run | open in `signoff/pending` |

All figures come from the layouts that `make ci` builds from commit ad36177 in a
clean clone (15 of 15 steps passed in 24 minutes). Timing figures rest on the
SRAMs' typical-only views and are estimates.

Each figure names its run record in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, test plan, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file, package `gje_pkg.sv` |
| `macros/` | behavioural models of the three SRAM macros |
| `model/` | transaction-level reference model and the case generator |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its generated cases |
| `constraints/` | SDC per level, both modes (`func`, `shift`) chosen by `SIGNOFF_MODE` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts |
| `signoff/` | sign-off configurations per level, the locked limits, `pending` |
| `designs/` | design descriptions for the sign-off command |
| `scripts/` | the project's own checks and helpers |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs, per level, the sign-off command's lock, design, bench and mutant checks on
the RTL, the layout flow at full size through detailed routing, the early sign-off
of the constraints on each placed design, the project's floorplan and scan check,
and sign-off slack on each routed level. `make verilate-all` and `make sim-all` run
the twelve bench runs in Verilator and in the simulator, and
`scripts/compare_streams BEFORE AFTER` compares two revisions cycle for cycle.
Layout stages run per level, for example `make route LEVEL=gje_bank` or
`make top-route`; `tools/README.rst` lists every target, the tool behind it and the
versions. `build/` is a link to a folder outside the checkout, made by hand.

Tools needed: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD (pictures and the floorplan check), Verilator, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
