# Omolon-L1I

Omolon-L1I is the 32 KB, four-way set-associative instruction cache of one core of an eight-core application
processor. It returns one 32-byte fetch block with 32 predecode bits per cycle on a hit, fetches misses from the
cluster L2 as two 256-bit beats, critical beat first, and keeps itself coherent with data-side writes through a
credited snoop channel and a mirror of its tags: a snoop invalidates the line and squashes every in-flight fetch,
fill and queue entry on it in the cycle its mirror lookup resolves, so no stale block leaves after the
acknowledge. It is one flat block, `omolon_l1i`, on the ASAP7 kit at 850 MHz, with 14 SRAM macros and 38,359
placed standard cells at the present fetch-queue depth of eight entries. The block is not signed off: it is
placed, not yet routed.

![Placed trial, FQ_DEPTH 8, 226 x 170 um](doc/images/placed_trial.png)

The picture is the placed trial (run `trial-3` in runs/): the eight data macros stand in facing pairs along the
south edge, the tag and predecode macros above their middle, the mirror macros in the north-east corner, and the
fetch, miss, refill and snoop pins along the north edge.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| fetch throughput | 1 block a cycle (27.2 GB/s) | 1000 blocks per kcycle | signoff bench, workload run, commit 1fa1204 |
| snoop throughput | 1 lookup a cycle outside fill writes | 1000 lookups per kcycle | same |
| hit latency | at most 4 cycles | 3 cycles | same, latency run and every run |
| snoop acknowledge | at most 5 cycles | 3 cycles | same |
| same-cycle squash | every matching entry, hit or miss | RTL assertion, never fired in 12 runs | same |
| setup, slow corner | closed in both modes, with OCV | -2.5 ps WNS after placement, ideal clocks (gate: -59 ps) | `trial-3` |
| hold, fast corner | closed | not run: no clock tree yet | |
| SLVT share | at most 35% of cells | 20.5% | `trial-3`, scripts/vt_share.py |
| full scan | eight chains, none across a clock domain | 7 x 903 clk flops and 47 cfg_clk flops; shift simulation passes | `scan-1`, scripts/scan_shift_sim.py |
| utilization | 54% at freeze | 53.5% on 226 x 170 um | `trial-3`, scripts/check_floorplan.tcl |
| cells | about 48,000 | 38,359 placed at FQ_DEPTH 8; 45,695 at FQ_DEPTH 12, not yet adopted | `trial-3`, `trial-5`, scripts/cell_count.py |
| static IR drop | at most 3% at 1.25 x virus power (2.4% at virus power) | 3.0% VDD, 3.5% VSS at an activity-0.5 estimate (estimate, not a pass) | `ir-1` |
| function | bench passes, coverage 90%, mutants | 12 runs pass; 100% lines and branches; 29 of 30 and 20 of 20 mutants | signoff on commit ab7dcbe |

Figures that rest on the typical-only fakeram views, or on the assumed macro powers, are estimates.

## What is closed and open

Closed: the specification and interface, two Murphi models (`make model`), the RTL of every unit at full size, the
self-checking bench with twelve runs, constraints for both modes, and the flow through detailed placement on the
designed floorplan, with scan flops and eight chains stitched by placement.

Open: clock tree, routing, GDS and the whole sign-off run; hold; the static IR drop, which the estimate puts above
the limit; the final outline at RTL freeze. These stand in signoff/pending and are listed in runs/. The fetch
queue stays at eight entries although twelve come nearest the planned 48,000 cells: at twelve the bench passes,
but the F2 join path misses the trial gate by 52 ps on the 54% outline (runs/trial-4.rst). One mutant
survives the bench: `response_load` of the fetch queue stuck at 1 reloads the response register in cycles with
fetch_rsp_valid low, which changes only pins whose value the interface leaves open while valid is low.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the behavioural model of the 128 x 64 macro |
| tb/ | the self-checking testbench and its reference model |
| model/ | Murphi models of the snoop, miss and fill protocol and of the pipelines |
| constraints/ | SDC for the func and shift modes, and the flow's copy |
| flow/ | OpenROAD-flow-scripts configuration and the Tcl hooks: floorplan, pins, power grid, scan, IR estimate |
| scripts/ | the project's own checks: floorplan targets, scan shift, four-state reset, cell count, SLVT share |
| signoff/ | sign-off configuration, locked limits, bump feed points, pending items |
| doc/ | specification, interface, integration notes, models, design review |
| runs/ | the table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs on which each own check is seen to fail |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout and the ASAP7 kit as installed, the `rumur` Debian package for `make model`,
and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from it counts as
signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: signoff lock, design, bench, coverage and mutants; the four-state reset check; the flow through global placement with its checks; early sign-off of the placed database; the floorplan and scan targets |
| `make place` | synthesis, floorplan, power grid, scan and placement; `FQ_DEPTH=N` and `DIE_WIDTH`/`DIE_HEIGHT` may be set |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make bench` | the testbench on the RTL through signoff |
| `make signoff` | the whole sign-off; it needs the routed layout, which the flow does not build yet |

`build/` may be a link to a folder elsewhere; every stage is redone when the content of its inputs changes.
