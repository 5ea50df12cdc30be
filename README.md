# Omolon-L1I

Omolon-L1I is the 32 KB, four-way set-associative instruction cache of one core of an eight-core application
processor. It returns one 32-byte fetch block with 32 predecode bits per cycle on a hit, fetches misses from the
cluster L2 as two 256-bit beats, critical beat first, and keeps itself coherent with data-side writes through a
credited snoop channel and a mirror of its tags: a snoop invalidates the line and squashes every in-flight fetch,
fill and queue entry on it in the cycle its mirror lookup resolves, so no stale block leaves after the
acknowledge. It is one flat block, `omolon_l1i`, on the ASAP7 kit at 850 MHz, with 14 SRAM macros, twelve
fetch-queue entries and 49,526 placed standard cells on a 232.848 x 174.960 um die. The RTL is frozen. The block
is routed and streamed to GDS (run `route-4`), and every one of the project's own checks passes, utilization
included. The installed `signoff` command gives SIGNOFF OPEN, so the design is not signed off: setup and hold
meet in both modes at both corners, routing, DRC and LVS pass and static IR drop meets its limit with room to
spare, but 14 load pins of one net are up to 27 ps over the 320 ps slew limit (below). The previous layout (run
`eco-2`, scan chains in placement order) had SIGNOFF PASS but missed utilization at 57.1%.

![Routed and filled layout of run route-4, 232.848 x 174.960 um](doc/images/routed.png)

The picture is the layout of run `route-4` after detailed routing, the ECO stage and fill, with the power grid
hidden: the eight data macros stand in facing pairs along the south edge, the tag and predecode macros above their
middle, the mirror macros in the north-east corner, the fetch, refill, miss and snoop pins along the north edge, and
the AXI4-Lite, control and test pins on the west edge.

## Targets and results

Sign-off figures are from the whole run on the layout of commit edb2285, variant `reorder` (run `route-4`;
runs/signoff.csv is its record). That run built the stages one by one from base's placed database with
`make cts`, `global-route`, `route`, `eco` and `final`, and then ran scripts/signoff.sh, as `make signoff` does
after the final stage. The ECO stage's last session was replaced by a copy made by hand (runs/route-4.rst). One
uninterrupted `make signoff` from a clean checkout, about five hours, has not been run.

| target | specification | measured | run |
|---|---|---|---|
| fetch throughput | 1 block a cycle (27.2 GB/s) | 1000 blocks per kcycle | signoff bench, workload run, `route-4` |
| snoop throughput | 1 lookup a cycle outside fill writes | 1000 lookups per kcycle | same |
| hit latency | at most 4 cycles | 3 cycles (a join to a refill buffer: 4) | same, latency run and every run |
| snoop acknowledge | at most 5 cycles | 3 cycles | same |
| same-cycle squash | every matching entry, hit or miss | RTL assertion, never fired in 12 runs | same |
| function | bench passes, coverage 90%, mutants | 12 runs pass on RTL and on the synthesized and final netlists; 100% lines and branches; mutants pass (one survivor, below) | `route-4` |
| cells | about 48,000 as placed | 49,526 placed (50,877 synthesized); 54,883 in the final layout | `base`, `route-4`, scripts/cell_count.py |
| utilization | 54% at freeze | 54.0% placed; 55.8% in the final layout | `fq12v`, `base`, `route-4`, scripts/outline.tcl, scripts/check_floorplan.tcl |
| SLVT share | at most 35% of cells | 14.7% in the final layout | `route-4`, scripts/vt_share.py |
| setup | closed in both modes at SS, with OCV | met in both modes at SS and FF, extracted: +10.7 ps worst | `route-4` |
| hold | closed at SS and FF | met in both modes at SS and FF, extracted: +5.4 ps worst | `route-4` |
| slew | the kit's 320 ps limit | 14 load pins of net13391 over it, at up to 346.9 ps at FF and 337.2 ps at SS, extracted; open | `route-4` |
| clock tree | macros about 80 ps early, clk and cfg_clk balanced | extracted, SS: macros 90.9 ps ahead (spread 37.6 ps), clk skew 50.5 ps at 481.2 ps insertion, cfg_clk 2.9 ps ahead of clk | `route-4`, scripts/clock_report.tcl |
| full scan | eight chains, none across a clock domain | 7 chains of 1,094 or 1,095 clk flops and one of 47 cfg_clk flops, ordered by clock tree; shift simulation passed through every chain on the final netlist | `route-4`, scripts/check_floorplan.tcl, scripts/scan_shift_sim.py |
| power | (virus workload) | 63.1 mW at the workload's activity, typical corner, the specification's macro powers | `route-4` |
| static IR drop | at most 3% at 1.25 x virus power (2.4% at virus power) | 0.78% VDD and 0.86% VSS of 0.7 V at virus power (5.5 and 6.0 mV), fed at the 96 VDD and 84 VSS bump points; 0.97% and 1.07% at 1.25 times | `route-4` |
| routing | clean, M1 to M7 | signoff routing passes; the router's own report keeps one M3 spacing marker, between a clock net and VDD, which the ECO reroute could not clear | `route-4` |
| DRC, LVS | clean | DRC passes on the 87 sampled windows (no rule beyond a stock block's); LVS passes | `route-4` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, electrical open on the slew above | `route-4` |

Figures that rest on the typical-only fakeram views, or on the specification's macro powers, are estimates.

## What is closed and open

Closed: the specification and interface, two Murphi models (`make model`), the RTL of every unit at full size and
twelve fetch-queue entries, frozen at commit d2ef5ff, the self-checking bench with twelve runs, constraints for both
modes, and the flow to GDS on the designed floorplan: scan flops and eight chains stitched by placement and
reordered by clock tree once the tree is built, the clock tree with its early macro branch and balanced leaves,
timing repair at both corners, global and detailed routing on M2 to M7, a metal-free ECO stage, fill and the GDS.
The outline at 54% is measured on the frozen netlist, and the final layout stays within 2% of it. On the routed
layout of `route-4`, the signoff command passes every check but electrical: the bench and gate-level simulation,
coverage and mutants, equivalence, crossings, placement, macros, grid, power and static IR drop, corners,
parasitics, clocks, SDC, constraint and exception checks, setup and hold at both corners in both modes, routing,
DRC and LVS. Every own check passes on it.
The hand-off views (`make handoff`: GDS, netlist, LEF, SPEF, slow and fast Liberty, SDCs and pin order) and the
virus-load IR map (`make ir-map`) were written from the layout of `eco-2`, and have not been written again from
`route-4`.

The ECO stage (`make eco`, flow/eco.tcl and flow/eco_reroute.tcl) runs in three sessions. It extracts the
routed database in a session of its own, with the kit's via resistances, and then swaps cells between
threshold-voltage flavours of one cell: the buffers of
each macro's own clock branch toward the faster flavour until the macro is 80 ps ahead of the registers, then the
cells and launching flops of paths within 5 ps of a setup or hold miss, each swap kept only if setup and hold keep
their margins (runs/eco-1.rst). These swaps change no wire. The last session destroys the wires of the nets on
the route stage's markers and runs the detailed router on the rest as drawn, with the clock nets' double-spacing
rule lifted while it runs, and keeps the result only if fewer markers are left (runs/eco-2.rst). If the router
stops with an error, the swapped database stands with its markers (runs/route-4.rst).

Open (signoff/pending holds each with its figure):

* Slew: 14 load pins of net13391 (a BUFx10 driving 41 loads in the valid-bit logic) reach 346.9 ps at FF and
  337.2 ps at SS against the kit's 320 ps, with extracted parasitics. The ECO stage has no slew step yet.
* The ECO stage's reroute of the router's one marker net stopped on DRT-1231 (no access point at a flop's SE pin
  about 24 um away), at 14 and at 12 threads, so the marker stands in the router's report. The signoff routing
  check, which holds the clock nets to the kit's spacing, passes. The cause of the router's error is not known.
* One mutant survives the bench: `response_load` of the fetch queue stuck at 1 reloads the response register in
  cycles with fetch_rsp_valid low, which changes only pins whose value the interface leaves open while valid is
  low.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the behavioural model of the 128 x 64 macro |
| tb/ | the self-checking testbench and its reference model |
| model/ | Murphi models of the snoop, miss and fill protocol and of the pipelines |
| constraints/ | SDC for the func and shift modes, and the flow's copy |
| flow/ | OpenROAD-flow-scripts configuration and the Tcl hooks: floorplan, pins, power grid, scan, clock tree, routing, hand-off views |
| scripts/ | the project's own checks and measurements (below), and scripts/signoff.sh, which `make signoff` runs |
| signoff/ | sign-off configuration, locked limits, bump feed points, pending items |
| doc/ | specification, interface, integration notes, models, design review |
| runs/ | the table of runs and a record of each run that decided something |
| tests/cases/ | bad inputs on which each own check is seen to fail |

## Own checks

The `signoff` command makes every check it knows. These scripts cover the rest, and each has been seen to fail on
the bad input named.

| check | script | bad input |
|---|---|---|
| floorplan and scan targets | scripts/check_floorplan.tcl (`make check-floorplan`) | tests/cases/pin_order_wrong_edge.txt, config_top_layer_m9.mk |
| scan shift through every chain | scripts/scan_shift_sim.py | tests/cases/scan_shift_broken_chain.v |
| no control output unknown after reset | scripts/x_after_reset.py | tests/cases/x_after_reset_unreset_ack.sv |
| cell count | scripts/cell_count.py | tests/cases/cell_count_unparsed.v |
| SLVT share | scripts/vt_share.py | tests/cases/vt_share_slvt_heavy.v |
| outline at 54% | scripts/outline.tcl (`make outline`) | tests/cases/outline_not_a_database.odb |
| clock insertion, skew and macro lead | scripts/clock_report.tcl (`make clock-report`) | a database before the tree (3_place of fq12v): FAIL on lead and balance |
| IR map | scripts/ir_map.py (`make ir-map`) | tests/cases/ir_map_old_header.voltage.csv |
| bench error injection | +fault_refill, +fault_l2_stale, +fault_tree | tests/cases/bench_bad_refill.txt, bench_bad_tree.txt |

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout and the ASAP7 kit as installed, the `rumur` Debian package for `make model`,
and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from it counts as
signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: signoff lock, design, bench, coverage and mutants; the four-state reset check; the flow through global placement with its checks; early sign-off of the placed database; the floorplan and scan targets |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final` | the flow by stage, to the GDS (`make final`, also `make`); `FLOW_VARIANT`, `FQ_DEPTH` and `FLOW_CORES` (default 8) may be set; `make eco` is the ECO stage on the routed database (threshold-voltage swaps for the macro clock lead, setup and hold on the extracted layout, a reroute of the nets on the router's markers, and the scan-input buffers renamed for sign-off) |
| `make signoff` | the flow to GDS, then `signoff run` and the own checks above (scripts/signoff.sh); `SIGNOFF_ARGS=--record` makes `signoff` write its figures to runs/signoff.csv |
| `make handoff` | GDS, netlist, LEF, SPEF, slow and fast Liberty, SDCs and pin order in build/handoff/ |
| `make model` | the Murphi models (outside CI, about five minutes each) |
| `make bench` | the testbench on the RTL through signoff |

`build/` may be a link to a folder elsewhere; every stage is redone when the content of its inputs changes.
