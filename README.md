# kamacite-dnr

kamacite-dnr is the cross-spectral block-matching denoiser of a dual-sensor
camera SoC. It cleans 10-bit YCbCr 4:4:4 video from the color sensor in
vertical stripes, using the monochrome near-infrared image as the guide: a
matcher picks the best four 4x4 blocks around each reference block by SAD on
the guide, a Walsh-Hadamard and lifting-Haar transform of the guide gives
Wiener weights that shrink the color stack, and the filtered blocks are
averaged back into each pixel with their stack weights. It is hardened as
one flat ASAP7 block at 1.0 GHz with ten SRAM macros.

<img src="runs/route_gates_4_floorplan.png" alt="Floorplan of run route_gates_4: macros, cells by unit, reserved M7 bands and pin sides" width="480">

## Status

**Release 1.2 (ECO 1) is signed off at commit 1e89e75: SIGNOFF PASS with
the release bars on both configurations, release 1.1 and ECO 1, in a
clean-checkout `make signoff` (run record release_1_2). Release 1.1 stays
signed off at commit 7bc48ae and release 1.0 at commit 091e0bc.** Release
1.2 adds one configuration field, OUTPUT_RANGE in ring bit 30, which clamps
every output pixel to narrow-range YCbCr (Y 64 to 940, Cb and Cr 64 to 960;
interface specification, sections 2.2 and 3.2). With the field clear,
release 1.2 is release 1.1 bit for bit. It is made as an ECO on the routed
release 1.1 database (specification, section 8): the release's RTL, tests
and scripts are unchanged, the RTL, model and bench changes are patches in
eco/ that make applies to a copy, and a make stage edits the release's
routed database. `make` still rebuilds release 1.1 unchanged (same final
DEF SHA-256 2a0b5086... as route_gates_4).

The ECO layout (run record eco1_route_2, final DEF SHA-256 d11ed000...)
adds 80 cells, removes 23 and moves or resizes no release cell. Its whole
sign-off run with --record gave SIGNOFF PASS with 30 checks (run record
eco1_signoff, section 6), and the project's own checks passed on it
(section 5). The clean-checkout `make signoff` with the release bars
rebuilt both layouts from commit 1e89e75, with the same final DEFs, and
passed on both (run record release_1_2). The figures of this README come
from the layout built at commit 7b7206c and the runs named below.

The main figures of the three releases are given below.

| Figure | Release 1.0 (release_1_0) | Release 1.1 (release_1_1) | Release 1.2, ECO 1 (release_1_2) |
|---|---|---|---|
| Commit | 091e0bc | 7bc48ae | 1e89e75 (layout of eco1_route_2) |
| Sign-off verdict | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars |
| Power at TT, sustained workload | 75.3 mW, macros 25.5 mW | 61.5 mW, macros 25.5 mW | 61.5 mW (61.506), macros 25.5 mW |
| Synthesized cells | 113,388 | 90,850 | 90,873 (trial; the layout takes only the ECO's cones) |
| Placed cells | 132,053 | 105,246 | 105,303 |
| Hold buffers | 11,454 | 8,060 | 8,060 and 5 more from the ECO |
| Utilisation of the same outline | 57.3% | 51.6% | 51.6% |
| Setup at SS, func | +33.3 ps | +44.8 ps | +44.8 ps |
| Hold at FF, func / shift | +7.2 / +7.2 ps | +3.6 / +4.5 ps | +5.8 / +4.6 ps |
| Static IR drop, worst rail | 0.86% | 1.00% | 1.00% |
| Mutants caught, all / control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |

### ECO 1 targets

The ECO's targets stand as goals in its own sign-off configuration
(signoff/kamacite_dnr_eco1.toml), beside the block's locked limits, which it
includes unchanged. Each is given below with its figure and run.

| Target | Release 1.1 | ECO 1 target | ECO 1 measured | Run |
|---|---|---|---|---|
| Cells added | - | at most 1,000 | 80 (69 cone cells, 6 flip-flops, 5 hold buffers) | eco1_signoff section 6, frozen and goals |
| Release cells moved | - | 0 | 0 (none resized, 23 removed) | eco1_signoff section 6, frozen and goals |
| Ports, pins, pin order, outline | route_gates_4 | unchanged | unchanged, and the clock tree but for the 6 new sinks | eco1_signoff section 6, frozen |
| M7 bands, keep-outs, routing layers | route_gates_4 | unchanged | unchanged; floorplan and views checks pass | eco1_signoff section 5, make eco-signoff-checks |
| Power at TT, sustained, OUTPUT_RANGE clear | 61.5 mW | at most 62.0 mW | 61.506 mW (macros 25.5) | eco1_signoff section 6, power and goals |
| Every limit of release 1.1, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 31 checks, nothing open, record 19 of 19 | release_1_2 |
| Aggregation loop, no exception | +261.7 / +39.6 ps SS, +590.4 / +13.3 ps FF (setup / hold) | slack >= 0 | the same | eco1_signoff section 5, loop slack |
| Throughput | 24 cycles per block | 24 | 24 | eco1_signoff section 6, goals |
| SLVT share | 3.5% | at most 32% | 3.5% (of 105,303 cells) | eco1_signoff section 5, size script |

The trial synthesis of the patched RTL gave 90,873 cells, proved equal to
the patched RTL, with 169 changed and 6 new registers whose cones hold 69
cells (run record eco1_trial). The ECO judged every endpoint of the block
at SS and FF in both modes after its route: none fails, and the worst
slack of each view is the release's or better (run record eco1_route_2,
section 4; design review, E1).

### Open

These items stand, and are stated by the sign-off command or by the run
records. signoff/pending holds no row.

- Release 1.1's final layout has seven synchronizer first stages followed
  in their scan chains by another flip-flop instead of their second stage
  (the chain restitch of its clock tree step), so each drives one more
  scan input; its floorplan check read the placed layout and did not see
  it. Release 1.1 is frozen and keeps them; the ECO stage relinks all
  seven, and the ECO layout passes the check (run record eco1_route_2).
  The check's line names at most four such links, and the earlier record
  of this item named four.
- Most of the 1.1 hold buffers (3,832 of 8,060) sit on direct copies
  between registers on two group gates, where 1.0 had 221. By estimate
  only 51 of them are needed at zero slack, so the flow's 10 ps repair
  margin buys the rest; no other fix was tried (run records hold_gates_4
  and route_gates_2).
- The DRC deck samples windows. 29 draws on route_gates_4, all clean,
  cover 419 of its 486 windows; every window with more than 200 standard
  cells was checked. Of the 67 never drawn, 50 hold no standard cell (34
  of them inside or partly under a macro, which the deck takes as a black
  box) and 17 hold 1 to 135 cells. The draw reaches windows with few cells
  seldom; how it draws was not looked into (run record drc_seeds). The ECO
  layout was checked on the 98 windows of the sign-off's draw only.
- The aggregation loop's thinnest margin is the write port hold at FF,
  +11.4 ps in bank 2, below 1.0's +12.6 ps, and it rests on the
  typical-only macro view. Synthesis joins the four per-field copies of
  each bank's halving decision into one net of about 70 loads, so the
  copies that the RTL keeps do not reach the netlist (loop-margin note,
  sections 3 to 5).
- Every macro slack, and the macros' share of power and IR drop, rests on
  typical-only macro views and is an estimate.
- The rtl check leaves about 1,300 of 89,000 compare points to 20,000
  random cycles (1,291 of 89,121 in release_1_1, 1,305 of 89,139 in
  eco1_signoff section 6), and the rtl and equiv checks compare with
  scan_en = 0 only. Scan shift is checked by the project's own flush of
  all nine chains.
- The kit has no LVS deck, so LVS traces metal to the cells' pins only.
- The locked cell plan (104,000 cells, of which the size check allows up
  to 1.5 times) is about twice the requirements' 52,000; release 1.1
  synthesizes to 90,850 cells by the size check. The specification
  (section 7) gives the reasons; the plan is left as locked.

### Release 1.1 targets

The release's targets are given below with the run of each figure.

| Target | 1.0 | 1.1 target | 1.1 measured | Run |
|---|---|---|---|---|
| Power at TT, sustained, macro views of 1.0 | 75.3 mW (macros 25.5) | at most 64.0 mW | 61.5 mW (macros 25.5) | release_1_1, power |
| Placed cells | 132,053 | at most 122,000 | 105,246 | release_1_1, placement |
| Outline, pins, M7 bands, bump points | 261.198 x 174.960 um | unchanged | unchanged; every signal pin on the layer and track of 1.0; utilisation 51.6% | route_gates_4, floorplan and views checks; release_1_1 |
| Every limit of 1.0, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 30 checks, nothing open, record 19 of 19 | release_1_1 |
| SLVT share | 3.0% | at most 32% | 3.5% | route_gates_4, size script |
| Throughput | 24 cycles per block | 24 | 24 | release_1_1, goals |

The trial synthesis before the layout gave 90,860 cells, proved equal to
its RTL (run record synth_1_1). The register polarity change was tried and
dropped, because synthesis keeps register polarity under the settings that
let the checks pair registers by name (run record synth_polarity). The
hold buffers of 1.1 are split by path class at FF beside 1.0's in run
record hold_gates_4 (design review, V1).

### Release 1.0

Release 1.0 was signed off by release_1_0 (`signoff run
signoff/kamacite_dnr.toml --release`): SIGNOFF PASS on the layout of run
route_full_7, 30 checks passed, nothing open, record 19 of 19. A fresh
clone of commit 091e0bc with an empty build folder ran `make signoff
SIGNOFF_FLAGS=--release` end to end with the same result in 3 h 15 min
(run record release_1_0, section 6). Its figures against its targets are
given below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off at SS and FF, release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 checks pass, 0 pending, record 19 of 19 | release_1_0 |
| Setup at SS, 1.0 GHz | slack >= 0 | +33.3 ps func, +593.4 ps shift | release_1_0, slack |
| Hold at FF | slack >= 0 | +7.2 ps (func and shift) | release_1_0, slack |
| Aggregation loop, no exception | slack >= 0 | SS +251.7 / +60.8 ps, FF +580.9 / +12.6 ps (setup / hold, worst of 4 banks and 3 path classes) | route_full_7, make signoff-checks |
| Throughput | <= 24.0 cycles per block | 24.0 (6,144 cycles for 256 blocks) | release_1_0, goals |
| Die area (goal) | <= 45,700 um2 | 45,699.2 um2 (261.198 x 174.960 um) | release_1_0, goals |
| SLVT share | <= 32% of cells | 3.0% | route_full_7, make signoff-checks |
| Clock-pin slew at TT | <= 60 ps | 27.6 ps | release_1_0, clocks |
| Port skew, clk | <= 50 ps | 23.5 ps SS | release_1_0, clocks |
| Static IR drop | <= 2% per rail | 0.81% VDD, 0.86% VSS | release_1_0, ir |
| Power at TT | measured | 75.3 mW, of which macros 25.5 mW | release_1_0, power |
| Line and branch coverage | >= 90% | 100% and 100% | release_1_0, coverage |
| Mutants caught | >= 85% and 70% | 30 of 30, control 20 of 20 | release_1_0, mutants |
| DRC | no class beyond a stock block's | 0 on 98 windows; 0 on ten more draws (403 of 486 windows in all) | release_1_0, drc_seeds |
| Planted faults | each caught | 10 of 10 | release_1_0, faults |
| Outline | 1.5:1 at 53% | 261.198 x 174.960 um, 52.98% | route_full_7 |

### Hand-off views

`make views` builds every view from the final database into build/views;
none is committed. Each file is also a make goal of its own:

| View | File | Built by |
|---|---|---|
| Layout | build/views/kamacite_dnr.gds | copy of the final GDS (`make final`) |
| LEF abstract | build/views/kamacite_dnr.lef | flow/handoff_block.tcl |
| Routed netlist | build/views/kamacite_dnr.v | flow/handoff_block.tcl, with the LEF |
| Liberty, SS | build/views/kamacite_dnr_ss.lib | flow/handoff_corner.tcl, slow corner alone in its session |
| Liberty, FF | build/views/kamacite_dnr_ff.lib | flow/handoff_corner.tcl, fast corner alone in its session |
| SPEF, SS and FF | build/views/kamacite_dnr_ss.spef, kamacite_dnr_ff.spef | flow/handoff_corner.tcl, with the Liberty of the corner |
| SDC, functional mode | build/views/kamacite_dnr.sdc | flow/handoff_corner.tcl, with the slow Liberty |
| SDC, shift mode | build/views/kamacite_dnr_shift.sdc | flow/handoff_sdc.tcl |

For example, `make build/views/kamacite_dnr_ff.lib` builds the fast model
and its SPEF alone. From release 1.1 the models carry the block's 5% derate
on their clock-to-output arcs as well as on their setup and hold arcs, so
the chip leaves the instance out of its own cell derate (integration notes,
section 5; run record views_check, section 5). `make check-views` checks the views against the routed
block (run record views_check); the integration notes (pin table, M7
bands, bumps, clock insertion, scan chains, reset, power) and the
loop-margin note are in doc/.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface specification, design review, integration notes with the generated pin table, loop-margin note |
| rtl/ | SystemVerilog RTL, one module per file; wrappers for SRAMs, clock gates and synchronizers |
| macros/ | behavioural models of the three SRAM macros |
| model/ | bit-exact Python reference model, its self-check, accuracy report and case generator |
| tests/ | testbench cases generated by model/generate_cases.py, planted faults (the sign-off faults check plants each), the four-state reset bench, and the bad inputs of the own checks |
| tb/ | self-checking top-level testbench |
| formal/ | forwarding and loop-adder proofs |
| constraints/ | SDC by mode (func, shift) |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing and hand-off scripts |
| scripts/ | the project's own checks (size and Vt share, floorplan, scan shift, four-state reset, loop slack, clock tree, hand-off views), bump feed points, the macro power views of the sign-off, the pin table and the floorplan picture |
| eco/ | ECO 1: the RTL, model and bench patches, the range cases, planted faults, the patched copy's design description, and the ECO stage's make rules and layout scripts |
| signoff/ | sign-off configurations of release 1.1 and ECO 1, locked limits and the pending list |
| runs/ | run table and run records |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Tools

The project needs the `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Yosys with read_slang, SymbiYosys with Z3,
Verilator, KLayout and Python 3. The synthesis, layout, four-state
simulation and equivalence tools, and which step each runs, are listed in
tools/README.rst.

## Use

    make ci                 # the checks run on every landing (CI calls this)
    make bench              # every testbench run
    make signoff            # both layouts, release 1.1 and ECO 1, and the full sign-off
    make views              # hand-off views in build/views
    make check-views        # the views against the routed block
    make floorplan-image    # the floorplan picture of the final layout
    make eco-final          # the ECO 1 layout, made on the release 1.1 database
    make eco-views          # hand-off views of ECO 1 in build/eco/views
    make eco-route-report   # timing, slew and cells of the ECO 1 layout
    make eco-signoff-checks # the own checks on the ECO 1 layout

`make signoff` builds every level from a clean checkout, runs the sign-off
command and then the project's own checks; `make signoff-check-faults` runs
each own check on a bad input that it must refuse. `make signoff
SIGNOFF_FLAGS=--release` runs the sign-off command with the release bars,
as the clean-checkout runs of release_1_0, release_1_1 and release_1_2 did (their
working-checkout runs called the command directly, with their own output
folders).

The test command is `make ci`. It runs the sign-off command's function
checks (lock, design, bench, coverage, mutants), the model's self-check, the
proofs and their planted faults, synthesis and the flow through placement
with the floorplan check, equivalence of the placed netlist with the RTL,
the sign-off command's early check on the placed layout, the four-state
reset check, and the lock, design and bench checks of the ECO 1
configuration on the patched copy.

`make ci` runs these checks in three lanes side by side. Each lane is a
make of its own that takes its goals in order, and only the layout lane
builds synthesis and placement, so every stage is built once. Threads are
pinned so that the lanes together hold 8 of the machine's 15 cores:

| Lane | Goals in order | Threads |
|---|---|---|
| layout | four-state reset check, synthesis, floorplan and placement, floorplan check, equivalence, early sign-off | 4 |
| function | sign-off function checks, then the ECO's patched copy and its lock, design and bench checks | 3 |
| formal | model self-check, proofs, planted faults | 1 |

Each lane writes its output to build/ci/LANE.log. When every lane has
ended, the logs are printed whole in the order above, followed by one
summary line per lane. A lane goes on with every goal that does not depend
on a failed one, and `make ci` fails when any lane fails or leaves no exit
status. The early sign-off needs 4 cores to run its two slow-corner audits
side by side. With 3 it ran them one after the other, and the whole CI took
1,304 s (commit f7548ad, load average 13.6).

The wall time of each step before and after the change is given below.
Both runs are of commit f7548ad, each in a fresh clone with an empty build
folder and an empty HOME, on the shared machine while other jobs were
running. The 1-minute load average was 7.9 on average (15.4 at most) during
the run before and 18.1 (20.8 at most) during the run after. The peak of
the run's resident memory was 8.7 GB before and 11.3 GB after. In both runs
the lock check had no locked copy to compare with and read N/A.

| Step | Lane | Before (s) | After (s) |
|---|---|---:|---:|
| Macro power views | first | 1 | 1 |
| Sign-off function checks | function | 646 | 640 |
| Model self-check | formal | 5 | 4 |
| Forwarding and loop adder proofs | formal | 72 | 42 |
| Planted faults of the proofs | formal | 439 | 290 |
| Four-state reset check | layout | 1 | 2 |
| Synthesis | layout | 46 | 39 |
| Floorplan | layout | 20 | 16 |
| Placement | layout | 78 | 74 |
| Placement report and picture | layout | 20 | 17 |
| Floorplan check | layout | 12 | 11 |
| Equivalence of the placed netlist | layout | 108 | 81 |
| Early sign-off on the placed layout | layout | 635 | 470 |
| Total wall time | | 2,085 (34.8 min) | 711 (11.9 min) |

Before, the steps ran one after the other. After, the lanes took 708 s
(layout), 640 s (function) and 335 s (formal), so the layout lane sets
the total.

A fresh clone of commit 9a62075 with an empty HOME passed `.ci/run` in
16 min 32 s (layout lane 990 s, function 725 s, formal 662 s) while a
whole sign-off run held four other cores and 20 GB. With ECO 1, the
function lane also builds the ECO's patched copy and runs the sign-off
command's lock, design and bench checks on it; a fresh clone of commit
3442a09 with an empty HOME passed `.ci/run` in 13 min 22 s (layout lane
801 s, function 768 s, formal 557 s) beside a whole sign-off run of four
threads.
