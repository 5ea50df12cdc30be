# Omolon-L1I

Omolon-L1I is the 32 KB, four-way set-associative instruction cache of one core of an eight-core application
processor. It returns one 32-byte fetch block with 32 predecode bits per cycle on a hit, fetches misses from the
cluster L2 as two 256-bit beats, critical beat first, and keeps itself coherent with data-side writes through a
credited snoop channel and a mirror of its tags: a snoop invalidates the line and squashes every in-flight fetch,
fill and queue entry on it in the cycle its mirror lookup resolves, so no stale block leaves after the
acknowledge. It is one flat block, `omolon_l1i`, on the ASAP7 kit at 850 MHz, with 14 SRAM macros, twelve
fetch-queue entries and 49,526 placed standard cells on a 232.848 x 174.960 um die, the outline fixed at RTL
freeze. The RTL is frozen. Release 1.0 is run `release-1`: `make signoff FLOW_CORES=14 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--release` in a fresh clone of commit b94b156 with an empty build folder built every stage from
synthesis to the GDS and the hand-off views, then ran the installed `signoff` command with its release bars and
the project's own checks. The verdict was SIGNOFF PASS, 31 checks passed (the planted faults, the committed
hand-off views and the record among them), and every own check passed (runs/release-1.rst). Its layout is that of
run `route-6`, to the last digit of every recorded figure. Release 1.1 adds a parity error location register
by functional ECO on that layout, with its own sign-off configuration and hand-off set; it is not signed off
yet, with one equivalence item open (see Release 1.1). Release 2.1 is the 1 GHz grade of release 1.1 with the
repair of three faults that releases 1.0 and 1.1 keep, on release 1.0's outline and pins, a layout of its own
(see Release 2.1).

![Routed and filled layout of run route-6, 232.848 x 174.960 um](doc/images/routed.png)

The picture (`make layout-image IMAGE_RESOLUTION=0.25`) is the layout of run `route-6`, which release-1 rebuilt
unchanged, after detailed routing,
the ECO stage and fill, with the power grid hidden: the eight data macros stand in facing pairs along the south
edge, the tag and predecode macros above their middle, the mirror macros in the north-east corner, the fetch,
refill, miss and snoop pins along the north edge, and the AXI4-Lite, control and test pins on the west edge.

## Targets and results

Sign-off figures are from run `release-1`, variant `base` (runs/release-1.rst), and equal those of `route-6`
(runs/route-6.rst), whose layout it rebuilt. From an empty build folder it took 3 hours 43 minutes, 2 hours of
it in detailed routing at 14 threads.

| target | specification | measured | run |
|---|---|---|---|
| fetch throughput | 1 block a cycle (27.2 GB/s) | 1000 blocks per kcycle | signoff bench, workload run, `release-1` |
| snoop throughput | 1 lookup a cycle outside fill writes | 1000 lookups per kcycle | same |
| hit latency | at most 4 cycles | 3 cycles (a join to a refill buffer: 4) | same, latency run and every run |
| snoop acknowledge | at most 5 cycles | 3 cycles | same |
| same-cycle squash | every matching entry, hit or miss | RTL assertion, never fired in 12 runs | same |
| function | bench passes, coverage 90%, mutants | 12 runs pass on RTL and on the synthesized and final netlists; 100% of 387 lines and 188 branches; 29 of 30 mutants and 20 of 20 in control logic caught (one survivor, below) | `release-1` |
| cells | about 48,000 as placed | 49,526 placed (50,877 synthesized); 54,156 in the final layout | `base`, `release-1`, scripts/cell_count.py |
| outline | fixed at RTL freeze at 54% | 232.848 x 174.960 um, 40,739 um2, inside the goal of 40,700 to 40,820 um2; 54.0% placed, 55.6% in the final layout | `release-1`, signoff goals, scripts/check_floorplan.tcl |
| SLVT share | at most 35% of cells | 14.8% in the final layout | `release-1`, scripts/vt_share.py |
| setup | closed in both modes at SS, with OCV | met in both modes at SS, TT and FF, extracted: +15.7 ps worst (func, SS, fill_set register to way 3's chip enable) | `release-1` |
| hold | closed at SS and FF | met in both modes at SS, TT and FF, extracted: +8.8 ps worst (FF, scan_in[4] to the first flop of chain 4) | `release-1` |
| slew | the kit's 320 ps limit | met at every corner in both modes, extracted: 289.5 ps worst (SS) | `release-1` |
| clock tree | macros about 80 ps early, clk and cfg_clk balanced | extracted, SS: macros 84.2 ps ahead, clk skew 52.8 ps at 478.5 ps insertion, cfg_clk 7.2 ps ahead of clk; clock slew 34.8 ps worst (TT) | `release-1`, scripts/clock_report.tcl, signoff clocks |
| full scan | eight chains, none across a clock domain | 7 chains of 1,094 or 1,095 clk flops and one of 47 cfg_clk flops, ordered by clock tree; shift simulation passed through every chain on the final netlist | `release-1`, scripts/check_floorplan.tcl, scripts/scan_shift_sim.py |
| power | (virus workload) | 62.6 mW at the workload's activity, typical corner, the specification's macro powers; 4.3 mW of it in the clock tree | `release-1` |
| static IR drop | at most 3% at 1.25 x virus power (2.4% at virus power) | 0.75% VDD and 0.86% VSS of 0.7 V at virus power (5.22 and 5.99 mV), fed at the 96 VDD and 84 VSS bump points; 0.93% and 1.07% at 1.25 times | `release-1` |
| routing | clean, M1 to M7 | signoff routing passes; the router left no marker | `release-1` |
| DRC, LVS | clean | DRC passes on the 87 windows of the default draw, of 432 (no rule beyond a stock block's); LVS passes | `release-1` |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with --release from an empty build on commit b94b156: 31 checks pass, faults, rebuilt and record included; frozen, antenna and levels not applicable | `release-1` |

Figures that rest on the typical-only fakeram views, or on the specification's macro powers, are estimates. The
1.25 times figures scale the static drop linearly with the load.

## What is closed and open

Closed: the specification and interface, two Murphi models (`make model`), the RTL of every unit at full size and
twelve fetch-queue entries, frozen at commit d2ef5ff, the self-checking bench with twelve runs, constraints for both
modes, and the flow to GDS on the designed floorplan: scan flops and eight chains stitched by placement and
reordered by clock tree once the tree is built, the clock tree with its early macro branch and balanced leaves and
no dummy loads, timing repair at both corners, global routing with its repair aimed 30% under the slew limit,
detailed routing on M2 to M7, a metal-free ECO stage, fill and the GDS. The outline at 54% is measured on the
frozen netlist and held by a goal of the limits. `make signoff` builds all of it and judges it. The hand-off views
(`make handoff`: GDS, logic and physical netlists, an abstract with VDD and VSS pins on the M8 and M9 straps, one
SPEF, slow and fast Liberty models written from the block's own derated timing, SDCs, pin order and scan chains)
were written by `release-1` from an empty build, and both own checks of the views pass on them. The signoff command's
faults check plants five faults of the design's own risks (tests/faults/), and each is caught.

The ECO stage (`make eco`, flow/eco.tcl and flow/eco_reroute.tcl) runs in three sessions. It extracts the
routed database in a session of its own, with the kit's via resistances, and then swaps cells between
threshold-voltage flavours of one cell: the buffers of each macro's own clock branch toward the faster flavour
until the macro is 80 ps ahead of the registers, spending setup and hold down to 5 ps at most, then the cells and
launching flops of paths within 15 ps of a setup miss or 10 ps of a hold miss, and last, for a hold miss that
those swaps leave, the capturing flop (runs/eco-1.rst, route-5.rst, eco-3.rst). These swaps change no wire. The last
session destroys the wires of the nets on the route stage's markers, routes them and every net that has lost its
wire with the router on the rest as drawn, with the clock nets' double-spacing rule lifted while it runs, and
retries past a DRT-1231 stop by taking out the wire of the pin's net. With no marker and no lost wire it says that
nothing was rerouted (runs/route-6.rst). `make reroute-case` runs it on a planted case.

Open, and left as they are:

* One mutant survives the bench: `response_load` of the fetch queue stuck at 1 reloads the response register in
  cycles with fetch_rsp_valid low, which changes only pins whose value the interface leaves open while valid is
  low. A second draw (`--seed 2`, runs/mutants-1.rst) left one survivor, the copy of entry 2 of the fetch queue
  on a flush, which no sequence at the ports reaches.
* The cause of route-4's DRT-1231 stop in the ECO reroute is not known. The planted case of `make reroute-case`
  (runs/reroute-1.rst) rewired its four nets, the flop's SE net among them, with no marker left, and DRT-1231 did
  not come up, so the session's retry for it has not run. The reroute sweeps the whole die even for four nets:
  38 minutes at 12 threads.
* Hold at FF keeps 8.8 ps on the scan-in path of chain 4 (scan_in[4] to its first flop), the least margin of any
  endpoint. The scan_in pins stand at the south end of the west edge, 126 um or more from the flops of chains 3
  to 6, and moving them would change the floorplan after freeze.
* The fakeram views are typical only, so macro timing, power and IR drop are estimates, and the signoff DRC
  deck samples windows of the die rather than the whole.
* The requirements keep netlists, GDS and SPEF out of the repository, so they stay built by `make handoff`,
  with their sha256 in the manifest. Release 1.0's GDS and SPEF carried the date of their writing, so their
  digests in handoff/MANIFEST cannot be rebuilt. The hand-off writers now clear the GDS dates and fix the SPEF's
  date line, so release 1.1's digests can.

The three own steps added after release-1 (the model check, the port budgets and the IR map) ran inside a whole
`make signoff` in run `base-2`, which rebuilt release 1.0 on a new machine from an empty build folder: SIGNOFF
PASS, all twelve own steps passed, and every figure equal to release-1's (runs/base-2.rst).

## Release 1.0

Release 1.0 is the layout of run `release-1` (commit b94b156, SIGNOFF PASS with `--release`) with the hand-off
set in handoff/, which that build wrote: the abstract, the slow and fast Liberty models, both SDCs, the pin
order, the scan chains and the IR maps with their summary, committed, and the GDS, both netlists and the SPEF,
built by `make handoff` and listed by sha256 in handoff/MANIFEST. The release notes (doc/release_notes.rst) say
the same for the integrator, with the checks that judged nothing and the signoff command's notes, and the
integration notes say how to use each view, with the port budgets from release-1 (`make port-budgets`).
Release 1.0 stays as built, with the three faults that release 2.1 repairs; its release notes list them under
Known faults.

## Release 1.1

Release 1.1 adds one read-only register, PARITY_ERROR_LOG at offset 0x14, which holds the set, way and source
(fetch or snoop lookup) of the first parity error counted since reset or the last clear, so that field service
can tell a failing tag or mirror row from random upsets (interface document, section PARITY_ERROR_LOG). It went
in as a functional ECO on release 1.0's final database, which `make` rebuilds unchanged: eco/ holds the RTL and
bench patches, which `make eco-source` applies to a copy, and the ECO stage brings the changed cones into the
routed block with every start cell in its place (specification, section Release 1.1). Its own sign-off
configuration, signoff/omolon_l1i_eco.toml, has the same locked limits, a [frozen] table on release 1.0's
final database and goals on the ECO's size. Its hand-off set is in handoff/release-1.1/, with stand-alone SDCs,
shift-mode timing models, dateless GDS and SPEF digests and scan_en timed in shift.

**Release 1.1 is not signed off.** In run `eco-log-2` its configuration gives SIGNOFF OPEN: every check passes
but equivalence, where 8 of 1,558 macro inputs stay undecided. They are the parity bits of the tag and mirror
write rows, in a start cone that the ECO does not touch. Resynthesis of the patched RTL paired the 27 tag bits of
that exclusive-OR otherwise than release 1.0's netlist. A miter of the two trees needs more than the 50,000
conflicts that the check gives ABC, a limit that patience does not raise (runs/equiv-1.rst). The row stands in
signoff/pending as a fault of the command, and the own step eco-equiv-points (scripts/cone_equiv.py) stands in
for it: it proves all 8 cones equal by their algebraic normal forms. Release 1.0, built and judged in the same
`make signoff`, gives SIGNOFF PASS.

| target | specification | release 1.0 (`base-2`) | release 1.1 (`eco-log-2`) |
|---|---|---|---|
| function | bench passes, coverage, mutants | 12 runs pass | 12 runs pass on the patched RTL, `parity_log` among them, and on release 1.1's netlists; mutants drawn on the patched RTL |
| throughput, latency | 1 block and 1 snoop a cycle; hit 4 cycles; acknowledge 5 | 1000, 1000 per kcycle; 3; 3 | the same |
| setup | closed in both modes at SS | +15.7 ps (func, SS) | +10.0 ps (func, SS, the same path, fill_set[0] to way 3's chip enable) |
| hold | closed at SS and FF | +8.8 ps (FF) | +6.0 ps (FF, the scan link from predecode_held[43] to predecode_held[16]) |
| clock tree | clk and cfg_clk balanced, slew within the kit's | skew 52.7 ps, slew 34.8 ps | skew 52.7 ps, slew 43.7 ps, clk insertion 447.4 ps at SS |
| static IR drop | at most 2.4% at virus power | 0.86% (5.99 mV, VSS) | 0.86% (6.00 mV, VSS) |
| cells | about 48,000 placed | 54,156 | 54,674 |
| ECO size | goals of the specification's ECO section | - | 550 cells added (at most 612), 32 removed (at most 75), none resized or moved, 1,594 nets rerouted (at most 1,768) |
| equivalence | the command's equiv against the resynthesized patched netlist | - | every register and output proved; 8 macro inputs undecided (pending, a fault of the command), proved by scripts/cone_equiv.py (`equiv-1`) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` from a clean clone (`release-1-1`) | SIGNOFF OPEN (equiv:macros pending); with `--release`, SIGNOFF FAIL on that row alone (`release-1-1`) |

The record of the ECO runs is runs/eco-log-1.rst and runs/eco-log-2.rst, and the release notes for 1.1 are in
doc/release_notes_1_1.rst, which list under Known faults the three faults that release 2.1 repairs. Release 1.1
stays as built. The review of the change and the findings on release 1.0's hand-off set are rows E1
to E6, C1 to C5 and H1 to H4 of the design review. Run `release-1-1` (runs/release-1-1.rst) was
`make signoff FLOW_CORES=14 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release` in a fresh clone of commit 40d6242 with an
empty build folder, 2 hours 50 minutes for both releases. Release 1.0 gave SIGNOFF PASS again. Release 1.1 gave
SIGNOFF FAIL, since the release bars let no row stand open, with equivalence its only failed check and 30 checks
passed. Of the own steps 23 passed and only eco-signoff failed: the own proof of the 8 points and the manifest
check of release 1.1's 18 views, dateless GDS and SPEF included, passed. Every figure equalled `base-2`'s and
`eco-log-2`'s. Three more DRC draws of release 1.1's layout (`--seed` 2 to 4, 87 windows each) passed too.

## Release 2.1

Release 2.1 is the 1 GHz grade as delivered, for a faster part of the processor: release 1.1's function with one
repair patch on its RTL (grade/rtl.patch), on release 1.0's outline, pins, pin order and M8 and M9 straps, so
that it drops into the same place of the core's floorplan. The repair makes the block follow three rules of the
interface document that releases 1.0, 1.1 and 2.0 break: no line is valid in two ways of a set (a hit could
return the bitwise OR of two versions of a line), a refill beat counts only on an id that names an outstanding
miss in its pin cycle (a stray beat in the allocating F2's cycle was taken as the miss's data), and a COMMAND or
ERROR_INJECT write taken at a cfg_clk edge that samples rst_n low gets SLVERR (it was answered OKAY and lost).
The bench of the grade (grade/tb.patch) tests each repair inside its twelve runs, each test fails on release
2.0's RTL, and three planted faults that take back one repair each are caught by the faults check. The flow
variant `grade` (grade.mk, grade/) synthesizes the repaired RTL at 1 GHz and places, clocks and routes it with
release 1.0's scripts at a pinned eight threads (specification, section Release 2.0), and `make grade-rtl-equiv`
proves its RTL equal to release 1.1's with the repair at every output, macro input and clock-gate input in every
cycle. Its configuration is signoff/omolon_l1i_1ghz.toml with the locked 1 GHz limits, its hand-off set is in
handoff/release-2.1/, and its release notes are doc/release_notes_2_1.rst. Its layout picture, drawn like the
one above by `make grade-layout-image IMAGE_RESOLUTION=0.25` from run `repair-1`, is
doc/images/routed_1ghz.png.

Release 2.1 is signed off. Run `repair-2` (runs/repair-2.rst) was `make signoff FLOW_CORES=14 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--release` in a fresh clone of commit 442ec1d with an empty build folder, 5 hours 7 minutes for
all three releases. The grade's configuration gave **SIGNOFF PASS** with 32 checks passed, the four planted faults,
the 13 committed views and the record among them, and all 14 of its own steps passed. Release 1.0 gave SIGNOFF PASS again (31 checks,
every own step passing). Release 1.1 gave SIGNOFF FAIL on its equivalence tool row alone, as in every run since
`eco-log-2`, with every other own step passing. The layout is the one that run `repair-1` built stage by stage:
every hand-off view came out equal to the committed one, and the figures below are the same in both runs. The
repair's copy compare in l1i_miss is written out for each way since `repair-1`, whose four-state reset check
could not elaborate the loop form under Icarus. Both forms synthesize to the same database byte for byte.

| target | specification (1 GHz limits) | release 2.0 (`grade-route-1`) | release 2.1 (`repair-1`, `repair-2`) |
|---|---|---|---|
| function | bench passes, coverage, mutants | 12 runs pass | 12 runs pass at 1 GHz on the RTL and on the synthesized and final netlists, the three tests of the repair and four of the review's cases among them; 100% of 408 lines and 206 branches; 29 of 30 mutants and 20 of 20 in control logic caught |
| throughput, latency | 1 block and 1 snoop lookup a cycle (32 GB/s); hit within 4 cycles; acknowledge within 5 | 1000, 1000 per kcycle; 3; 3 | 1000, 1000 per kcycle; 3; 3 |
| equal to release 1.1 with the repair in every cycle | every output and macro input | proved against release 1.1 on 9,804 points | proved by induction on all 9,810 points (`make grade-rtl-equiv`); the planted late cache_enable fails it |
| setup | closed in both modes at SS with OCV | +0.46 ps | +11.9 ps (func, SS, fill_id to way 3's write data); +5,085 ps in shift |
| hold | closed at SS and FF | +0.62 ps (FF) | +4.5 ps (FF, refill_data[1] to beat_data[1]) |
| clock tree | macros about 80 ps early, clk and cfg_clk balanced | skew 50.7 ps, slew 43.0 ps | skew 50.6 ps, slew 51.5 ps, clk insertion 446.7 ps at SS, macros 84.9 ps ahead; cfg_clk may arrive 35.6 ps early to 22.1 ps late at its pin |
| static IR drop | at most 2.4% at virus power | 1.00% (7.02 mV, VSS) | 1.00% (6.97 mV, VSS), at the 1 GHz macro loads |
| SLVT share | at most 35% of cells | 16.0% | 14.4% |
| cells | at most 96,000 | 54,775 | 54,673 (51,159 synthesized) |
| footprint | release 1.0's outline, pins and pin order | release 1.0's | release 1.0's: frozen ports, pins, pin order and outline pass, the abstract is byte for byte release 1.0's, the feed points equal |
| power | (virus workload, estimate) | 73.6 mW | 74.0 mW |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` from a clean clone (`release-2-0`) | SIGNOFF PASS with `--release` from a clean clone (`repair-2`): 32 checks pass, faults, rebuilt and record included; every own step passes |

Release 2.0, the grade without the repair, was signed off in runs `grade-route-1` and `release-2-0` (commit
d01d1f9 holds its hand-off set in handoff/release-2.0/). Release 2.1 supersedes it, and its release notes list
the three faults under Known faults, as those of releases 1.0 and 1.1 do.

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
| tests/cases/ | bad inputs on which each own check is seen to fail, and the planted reroute case |
| tests/faults/ | the faults that the signoff command plants, each a patch |
| handoff/ | release 1.0's committed hand-off views and their manifest, release 1.1's in handoff/release-1.1/ and release 2.1's in handoff/release-2.1/ (scripts/handoff_manifest.py) |
| eco/ | release 1.1: the RTL and bench patches, its design file, shift constraints and flow settings, the netlist patch script and the ECO stage |
| grade/ | release 2.1: the repair (rtl.patch) and its bench (tb.patch) on release 1.1's, its design file, 1 GHz constraints for sign-off and for the flow, and flow settings; grade.mk holds its make targets |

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
| port budgets by interface, for the integration notes | scripts/port_budgets.py (`make port-budgets`) | tests/cases/port_budgets_no_insertion.tsv |
| bench error injection | +fault_refill, +fault_l2_stale, +fault_tree | tests/cases/bench_bad_refill.txt, bench_bad_tree.txt |
| abstract as a parent reads it | scripts/check_abstract.tcl (`make check-abstract`, also inside `make handoff`) | tests/cases/abstract_no_supply_pins.sed, abstract_pin_wrong_edge.sed, abstract_obstructed_supply.sed |
| timing models against the block's own timing, both pairs of release 1.1 | scripts/check_timing_model.tcl (`make check-timing-model`, `make check-timing-model-eco`) | tests/cases/timing_model_shifted_arcs.sed, timing_model_truncated.sed |
| hand-off views against their manifest | scripts/check_manifest.py (`make check-manifest`) | tests/cases/manifest_changed_digest.txt |
| release 1.1's macro inputs that equiv leaves undecided, in place of the command (signoff/pending) | scripts/cone_equiv.py (`make cone-equiv-eco`) | tests/cases/cone_equiv_wrong_leaf.sed |
| release 2.1's RTL equal to release 1.1's with the repair (grade/rtl.patch) at every output, macro input and clock-gate input in every cycle | scripts/rtl_equiv.py (`make grade-rtl-equiv`) | tests/faults/grade_cache_enable_late.patch, planted by the grade's faults check |
| window in which cfg_clk may arrive against clk at the pins, for the integration notes | scripts/clock_offset.tcl and clock_offset.py (`make clock-offset-grade`) | tests/cases/clock_offset_no_fast_hold.log |

scripts/timing_margins.py is a report, not a check: after each whole run it lists, per mode, corner and check,
the ten worst endpoints of each path group and the endpoints within 10 and 35 ps of a miss
(build/signoff-own/timing_margins.rst). It fails on a line that it cannot read
(tests/cases/timing_margins_cut_row.tsv). The signoff command's faults check plants the patches of
tests/faults/: five in release 1.0's configuration and four in release 2.1's, three of them taking back one part
of the repair each (signoff/omolon_l1i.toml and signoff/omolon_l1i_1ghz.toml name the run or check that must
catch each).

## Tools

The project needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout and the ASAP7 kit as installed, the `rumur` Debian package for `make model`,
SymbiYosys (`sby`) and `yosys-abc` as installed for `make grade-rtl-equiv`, and the installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from it counts as
signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: signoff lock, design, bench, coverage and mutants; the four-state reset check; the flow through global placement with its checks; early sign-off of the placed database; the floorplan and scan targets; and beside them release 1.1's lock, design and bench on the patched copy, and release 2.1's lock, design, bench, coverage and mutants, its flow through global placement, its floorplan check and its early sign-off, on a fixed split of the 15 cores (18 minutes 2 seconds in a rehearsal of .ci/run on a fresh clone of commit 1683ee8 with an empty HOME, with a sign-off run beside it) |
| `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final` | the flow by stage, to the GDS (`make final`, also `make`); `FLOW_VARIANT`, `FQ_DEPTH` and `FLOW_CORES` (default 8) may be set; `make eco` is the ECO stage on the routed database (threshold-voltage swaps for the macro clock lead, setup and hold on the extracted layout, a reroute of the nets on the router's markers, and the scan-input buffers renamed for sign-off) |
| `make signoff` | the flow to GDS, release 1.1's ECO on it and release 2.1's flow beside them, the hand-off views of all three releases, then `signoff run` and the own checks above for each (scripts/signoff.sh); `SIGNOFF_ARGS=--record` makes `signoff` write its figures to runs/signoff.csv, and `SIGNOFF_RELEASES` (for example `2.1`) judges only the releases named |
| `make eco-source`, `make eco-synth`, `make eco-patch`, `make eco-stage`, `make eco-final` | release 1.1: the patches of eco/ applied to a copy of rtl/ and tb/ in build/eco/source, its synthesis with the flow's script, the functional patch between the two netlists (eco/netlist_patch.py), the ECO stage on release 1.0's final database (eco/apply.tcl) and the flow's final steps to its GDS |
| `make handoff` | release 1.0's set: GDS, logic and physical netlists, LEF, SPEF, slow and fast Liberty, SDCs, pin order and scan chains in build/handoff/, with the abstract check |
| `make handoff-eco` | release 1.1's set in build/handoff-eco/: the same views of the ECO database, with shift-mode models and stand-alone SDCs by mode and corner |
| `make grade-source`, `make grade-place`, `make grade-global-route`, `make grade-final`, `make handoff-grade`, `make grade-rtl-equiv` | release 2.1: the patched copy in build/grade/source, the grade's flow stages (any stage of the base flow with the prefix `grade-`, at its pinned eight threads), its hand-off set in build/handoff-grade/, and the RTL equality proof against release 1.1 with the repair; `make grade-place-report REPORT_STAGE=5_1_grt` reports the timing classes on a placed or routed database |
| `make check-abstract`, `make check-timing-model`, `make port-budgets`, `make ir-map`, `make check-timing-model-eco`, `make ir-map-eco`, `make check-timing-model-grade`, `make port-budgets-grade`, `make ir-map-grade`, `make clock-offset-grade` | the hand-off abstract and timing models against the layout and the block's own timing, the IR maps, and the window of cfg_clk's arrival against clk |
| `make check-manifest` | every view of a set against its manifest (`HANDOFF_MANIFEST`, `HANDOFF_DIR`) |
| `make reroute-case` | the ECO stage's reroute session on a planted case: a copy of the routed block with the wires of four nets of one scan flop taken out (tests/cases/reroute_planted.tcl) |
| `make model` | the Murphi models (outside CI, about five minutes each) |
| `make bench` | the testbench on the RTL through signoff |

`build/` may be a link to a folder elsewhere; every stage is redone when the content of its inputs changes.
