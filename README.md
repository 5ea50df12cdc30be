# Omolon-L1I

Omolon-L1I is the 32 KB, four-way set-associative instruction cache of one core of an eight-core application
processor. It returns one 32-byte fetch block with 32 predecode bits per cycle on a hit, fetches misses from the
cluster L2 as two 256-bit beats, critical beat first, and keeps itself coherent with data-side writes through a
credited snoop channel and a mirror of its tags: a snoop invalidates the line and squashes every in-flight fetch,
fill and queue entry on it in the cycle its mirror lookup resolves, so no stale block leaves after the
acknowledge. It is one flat block, `omolon_l1i`, on the ASAP7 kit at 850 MHz, with 14 SRAM macros, twelve
fetch-queue entries and 49,526 placed standard cells on a 232.848 x 174.960 um die. The RTL is frozen. One
`make signoff`, from an empty build folder on commit 3633374, built the block from the RTL to the GDS and then ran
the installed `signoff` command and the project's own checks (run `route-5`). The signoff command gave SIGNOFF
PASS, with 28 checks passed and six not applicable, and every own check passed.

![Routed and filled layout of run route-5, 232.848 x 174.960 um](doc/images/routed.png)

The picture (`make layout-image IMAGE_RESOLUTION=0.25`) is the layout of run `route-5` after detailed routing,
the ECO stage and fill, with the power grid hidden: the eight data macros stand in facing pairs along the south
edge, the tag and predecode macros above their middle, the mirror macros in the north-east corner, the fetch,
refill, miss and snoop pins along the north edge, and the AXI4-Lite, control and test pins on the west edge.

## Targets and results

Sign-off figures are from the whole run of `make signoff FLOW_CORES=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`
on commit 3633374, variant `base`, from an empty build folder (run `route-5`; runs/signoff.csv is its record).
It took 4 hours 2 minutes to SIGNOFF PASS, 2 hours 9 minutes of it in detailed routing at 14 threads, and about
ten minutes more for the own checks.

| target | specification | measured | run |
|---|---|---|---|
| fetch throughput | 1 block a cycle (27.2 GB/s) | 1000 blocks per kcycle | signoff bench, workload run, `route-5` |
| snoop throughput | 1 lookup a cycle outside fill writes | 1000 lookups per kcycle | same |
| hit latency | at most 4 cycles | 3 cycles (a join to a refill buffer: 4) | same, latency run and every run |
| snoop acknowledge | at most 5 cycles | 3 cycles | same |
| same-cycle squash | every matching entry, hit or miss | RTL assertion, never fired in 12 runs | same |
| function | bench passes, coverage 90%, mutants | 12 runs pass on RTL and on the synthesized and final netlists; 100% of 387 lines and 188 branches; 29 of 30 mutants and 20 of 20 in control logic caught (one survivor, below) | `route-5` |
| cells | about 48,000 as placed | 49,526 placed (50,877 synthesized); 55,015 in the final layout | `base`, `route-5`, scripts/cell_count.py |
| utilization | 54% at freeze | 54.0% placed; 55.9% in the final layout | `base`, `route-5`, scripts/outline.tcl, scripts/check_floorplan.tcl |
| SLVT share | at most 35% of cells | 14.8% in the final layout | `route-5`, scripts/vt_share.py |
| setup | closed in both modes at SS, with OCV | met in both modes at SS, TT and FF, extracted: +7.6 ps worst (func, SS, fill_cycle register to a data macro's write data) | `route-5` |
| hold | closed at SS and FF | met in both modes at SS, TT and FF, extracted: +1.8 ps worst (FF, scan_in[4] to the first flop of chain 4) | `route-5` |
| slew | the kit's 320 ps limit | met at every corner in both modes, extracted: 298.2 ps worst (SS) | `route-5` |
| clock tree | macros about 80 ps early, clk and cfg_clk balanced | extracted, SS: macros 85.3 ps ahead (spread 33.4 ps), clk skew 50.3 ps at 482.1 ps insertion, cfg_clk 10.0 ps ahead of clk; clock slew 33.6 ps worst (TT) | `route-5`, scripts/clock_report.tcl, signoff clocks |
| full scan | eight chains, none across a clock domain | 7 chains of 1,094 or 1,095 clk flops and one of 47 cfg_clk flops, ordered by clock tree; shift simulation passed through every chain on the final netlist | `route-5`, scripts/check_floorplan.tcl, scripts/scan_shift_sim.py |
| power | (virus workload) | 63.1 mW at the workload's activity, typical corner, the specification's macro powers | `route-5` |
| static IR drop | at most 3% at 1.25 x virus power (2.4% at virus power) | 0.77% VDD and 0.86% VSS of 0.7 V at virus power (5.42 and 6.02 mV), fed at the 96 VDD and 84 VSS bump points; 0.97% and 1.07% at 1.25 times | `route-5` |
| routing | clean, M1 to M7 | signoff routing passes; the router left no marker | `route-5` |
| DRC, LVS | clean | DRC passes on the 87 windows of the default draw and on 87 of a second draw (`--seed 2`), of 432 (no rule beyond a stock block's); LVS passes | `route-5` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass; frozen, antenna, rebuilt, levels, faults and record not applicable | `route-5` |

Figures that rest on the typical-only fakeram views, or on the specification's macro powers, are estimates. The
1.25 times figures scale the static drop linearly with the load.

## What is closed and open

Closed: the specification and interface, two Murphi models (`make model`), the RTL of every unit at full size and
twelve fetch-queue entries, frozen at commit d2ef5ff, the self-checking bench with twelve runs, constraints for both
modes, and the flow to GDS on the designed floorplan: scan flops and eight chains stitched by placement and
reordered by clock tree once the tree is built, the clock tree with its early macro branch and balanced leaves,
timing repair at both corners, global routing with its repair aimed 30% under the slew limit, detailed routing on
M2 to M7, a metal-free ECO stage, fill and the GDS. The outline at 54% is measured on the frozen netlist, and the
final layout stays within 2% of it. `make signoff` on an empty build folder builds all of it and signs it off:
SIGNOFF PASS on the layout of `route-5`, and every own check passes on it. signoff/pending holds no row. The
hand-off views (`make handoff`: GDS, netlist, LEF, SPEF, slow and fast Liberty, each written in a session with
only its corner loaded, SDCs and pin order) and the virus-load IR map (`make ir-map`) were written from the layout
of `route-5`.

The ECO stage (`make eco`, flow/eco.tcl and flow/eco_reroute.tcl) runs in three sessions. It extracts the
routed database in a session of its own, with the kit's via resistances, and then swaps cells between
threshold-voltage flavours of one cell: the buffers of each macro's own clock branch toward the faster flavour
until the macro is 80 ps ahead of the registers, then the cells and launching flops of paths within 5 ps of a
setup or hold miss, and last, for a hold miss that those swaps leave, the capturing flop. Each swap is kept only if
setup and hold keep their margins (runs/eco-1.rst, runs/route-5.rst). These swaps change no wire. The last
session destroys the wires of the nets on the route stage's markers and runs the detailed router on the rest as
drawn, with the clock nets' double-spacing rule lifted while it runs, and keeps the result only if fewer markers
are left (runs/eco-2.rst). If the router stops with an error, the swapped database stands with its markers
(runs/route-4.rst).

Open, and left as they are:

* One mutant survives the bench: `response_load` of the fetch queue stuck at 1 reloads the response register in
  cycles with fetch_rsp_valid low, which changes only pins whose value the interface leaves open while valid is
  low. A second draw (`--seed 2`, runs/mutants-1.rst) left one survivor, the copy of entry 2 of the fetch queue
  on a flush, which no sequence at the ports reaches.
* In route-4 the ECO stage's reroute of the router's one marker net stopped on DRT-1231 (no access point at a
  flop's SE pin about 24 um away), at 14 and at 12 threads. In route-5 the router left no marker, so the reroute
  had nothing to do; the cause of the error is not known, and the stage keeps the swapped database if it comes
  back. With no marker, the reroute session prints that the reroute does not help, which is true but does not
  say that nothing was rerouted.
* Hold at FF keeps 1.8 ps on the scan-in path of chain 4 (scan_in[4] to its first flop), the least margin of
  any endpoint. It rests on the locked input budget of the scan inputs.
* The fakeram views are typical only, so macro timing, power and IR drop are estimates, and the signoff DRC
  deck samples windows of the die rather than the whole.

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
