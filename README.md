# Omolon-L1I

Omolon-L1I is the 32 KB, four-way set-associative instruction cache of one core of an eight-core application
processor. It returns one 32-byte fetch block with 32 predecode bits per cycle on a hit, fetches misses from the
cluster L2 as two 256-bit beats, critical beat first, and keeps itself coherent with data-side writes through a
credited snoop channel and a mirror of its tags: a snoop invalidates the line and squashes every in-flight fetch,
fill and queue entry on it in the cycle its mirror lookup resolves, so no stale block leaves after the
acknowledge. It is one flat block, `omolon_l1i`, on the ASAP7 kit at 850 MHz, with 14 SRAM macros, twelve
fetch-queue entries and 49,526 placed standard cells on a 232.848 x 174.960 um die. The RTL is frozen. The block
is not signed off: it is placed, its clock tree is built and it is globally routed, but detailed routing has not
finished (run `route-1`), so there is no GDS yet and the whole sign-off has not run.

![Base variant after the clock tree and global routing, 232.848 x 174.960 um](doc/images/global_routed.png)

The picture is the base variant after the clock tree and global routing (runs `cts-1` and `route-1`), with the
power grid hidden: the eight data macros stand in facing pairs along the south edge, the tag and predecode macros
above their middle, the mirror macros in the north-east corner, the fetch, refill, miss and snoop pins along the
north edge, and the AXI4-Lite, control and test pins on the west edge.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| fetch throughput | 1 block a cycle (27.2 GB/s) | 1000 blocks per kcycle | signoff bench, workload run, commit 2c2e0b6 |
| snoop throughput | 1 lookup a cycle outside fill writes | 1000 lookups per kcycle | same |
| hit latency | at most 4 cycles | 3 cycles (a join to a refill buffer: 4) | same, latency run and every run |
| snoop acknowledge | at most 5 cycles | 3 cycles | same |
| same-cycle squash | every matching entry, hit or miss | RTL assertion, never fired in 12 runs | same |
| function | bench passes, coverage 90%, mutants | 12 runs pass; 100% lines and branches; 29 of 30 and 20 of 20 mutants | same |
| cells | about 48,000 as placed | 49,526 placed (50,877 synthesized); 63,859 after the clock tree, hold repair and global routing | `base`, scripts/cell_count.py |
| utilization | 54% at freeze | 54.0% placed, 232.848 x 174.960 um | `fq12v` and `base`, scripts/outline.tcl, scripts/check_floorplan.tcl |
| SLVT share | at most 35% of cells | 16.0% placed, 12.6% after global routing | `base`, scripts/vt_share.py |
| setup, slow corner | closed in both modes, with OCV | +2.6 ps WNS after global routing, propagated clocks, global-route parasitics (flow figure, not sign-off) | `route-1` |
| hold | closed at SS and FF | met with the flow's 10 ps margin at both corners after global routing (flow figure), with 10,478 hold buffers | `cts-1`, `route-1` |
| clock tree | macros about 80 ps early, clk and cfg_clk balanced | at the tree: macros 74.3 ps ahead, clk skew 38.6 ps, cfg_clk 7.2 ps behind clk; with global-route parasitics: 116.1 ps (outside 60 to 100 ps), 49.2 ps and 0.1 ps | `cts-1`, scripts/clock_report.tcl |
| full scan | eight chains, none across a clock domain | 7 chains of 1,094 or 1,095 clk flops and one of 47 cfg_clk flops; shift simulation passes after hold repair | `scan-2`, scripts/scan_shift_sim.py |
| static IR drop | at most 3% at 1.25 x virus power (2.4% at virus power) | estimates at an activity-0.5 guess: 3.2% VDD, 5.9% VSS after global routing with the first grid (4.0% and 7.3% at 1.25 times); 2.6% and 2.8% on the placed netlist with the present grid (3.3% and 3.5% at 1.25 times), over the limit | `ir-2`, `ir-3` |
| sign-off | SIGNOFF PASS | not run: detailed routing has not finished; every check that needs the routed layout stands in signoff/pending | - |

Figures that rest on the typical-only fakeram views, or on the specification's macro powers, are estimates.

## What is closed and open

Closed: the specification and interface, two Murphi models (`make model`), the RTL of every unit at full size and
twelve fetch-queue entries, frozen at commit d2ef5ff, the self-checking bench with twelve runs, constraints for both
modes, and the flow through global routing on the designed floorplan: scan flops and eight chains stitched by
placement, the clock tree with its early macro branch and balanced leaves, and timing repair at both corners.
The outline at 54% is measured on the frozen netlist.

Open:

* Detailed routing (run `route-1`) did not finish: 23,115 violations after its first pass, mostly end-of-line
  and spacing on M2, then 3,585 and 2,837, and each pass takes about 45 minutes at eight threads and 25 GB. The
  final netlist, GDS, hand-off views and the whole sign-off run wait on it; every such check stands in
  signoff/pending.
* Static IR drop: the estimates are over the limit on both nets. A 40 mV VSS strip under the tag and predecode
  macros came from core straps that stopped short of the rails next to the macros (`ir-2`); the grid now reaches
  them and has twice the M5 straps, which brought the placed estimate from 3.1% VDD and 4.1% VSS to 2.6% and 2.8%
  (`ir-3`). The routed database behind route-1 still has the first grid, so the next full run starts at the
  floorplan.
* The macro branch leads the registers by 116 ps with global-route parasitics, against about 80 ps planned; it was
  tuned on the placement estimate (`cts-1`).
* Hold repair added about 1.6 buffers a flop, nearly all on scan paths. Freeing the kit's delay cells before
  repair did not change its choice of buffer (`cts-1`), so the scan paths' hold is still to be reworked.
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
| `make place`, `make cts`, `make global-route`, `make route`, `make final` | the flow by stage, to the GDS (`make final`, also `make`); `FLOW_VARIANT`, `FQ_DEPTH` and `FLOW_CORES` (default 8) may be set |
| `make signoff` | the flow to GDS, then `signoff run` and the own checks above (scripts/signoff.sh) |
| `make handoff` | GDS, netlist, LEF, SPEF, slow and fast Liberty, SDCs and pin order in build/handoff/ |
| `make model` | the Murphi models (outside CI, about five minutes each) |
| `make bench` | the testbench on the RTL through signoff |

`build/` may be a link to a folder elsewhere; every stage is redone when the content of its inputs changes.
