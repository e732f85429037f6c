# kamacite-dnr

kamacite-dnr is the cross-spectral block-matching denoiser of a dual-sensor
camera SoC. It cleans 10-bit YCbCr 4:4:4 video from the color sensor in
vertical stripes, using the monochrome near-infrared image as the guide: a
matcher picks the best four 4x4 blocks around each reference block by SAD on
the guide, a Walsh-Hadamard and lifting-Haar transform of the guide gives
Wiener weights that shrink the color stack, and the filtered blocks are
averaged back into each pixel with their stack weights. It is hardened as
one flat ASAP7 block with ten SRAM macros: releases 1.0 to 1.2 at 1.0 GHz,
and release 2.0, the 1.2 GHz speed grade, which main builds.

<img src="runs/route_1g2_4_floorplan.png" alt="Floorplan of run route_1g2_4, release 2.0: macros, cells by unit, reserved M7 bands and pin sides" width="480">

The picture is drawn by `make floorplan-image` (scripts/floorplan_image.py)
from the final and placed DEF of run route_1g2_4.

## Status

**Releases 1.0, 1.1, 1.2 and 2.0 are signed off at commits 091e0bc,
7bc48ae, 1e89e75 and e139ec6: SIGNOFF PASS with the release bars in a
clean-checkout `make signoff` of each (run records release_1_0,
release_1_1, release_1_2 and release_2_0).** Each is rebuilt and signed
off again from a clean checkout of its own commit by the command below.
Main builds release 2.0's layout; it no longer makes the 1.x layouts.

| Release | Commit | Command in a clean checkout of the commit | Layouts built and judged | Run record |
|---|---|---|---|---|
| 1.0 | 091e0bc | `make signoff SIGNOFF_FLAGS=--release` | route_full_7 | release_1_0 (3 h 15 min) |
| 1.1 | 7bc48ae | `make signoff SIGNOFF_FLAGS=--release` | route_gates_4 | release_1_1 (2 h 5 min) |
| 1.2 | 1e89e75 | `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2 SIGNOFF_J=6` | route_gates_4, then ECO 1 on its routed database (eco1_route_2) | release_1_2 (2 h 5 min) |
| 2.0 | e139ec6 | `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2 SIGNOFF_J=8` | route_1g2_4 | release_2_0 (38 min) |

Release 1.2 added one configuration field, OUTPUT_RANGE in ring bit 30,
which clamps every output pixel to narrow-range YCbCr (Y 64 to 940, Cb and
Cr 64 to 960; interface specification, sections 2.2 and 3.2). With the
field clear, the block is release 1.1 bit for bit. Release 1.2 was made as
an ECO on the routed release 1.1 database, with its RTL, model and bench
changes kept as patches on a copy of the sources.

Release 2.0, the 1.2 GHz speed grade, is main's build. It runs `clk` at
833 ps in `func` with release 1.2's function, pins, pin order, outline and
bump feed points, new base layers from synthesis to GDS, and spare cells
for metal-only fixes. It keeps reserved M7 bands 0 to 20 where release 1.2
has them and adds band 21 near the east edge, so that 1,372 of the 4,081
M7 tracks (33.6%), at least a third, are kept free for the chip
(specification, section 6.3; integration notes, section 7). Main's one
sign-off configuration is signoff/kamacite_dnr_1g2.toml, which includes
the locked 1.2 GHz limits; the 1.0 GHz configuration stays at the release
commits, and every locked limits file keeps its copy. The released layout
is route_1g2_4, built from the layout inputs of commit b32dfa8; commits
after it up to e139ec6 change documents and run records only, and the
release run rebuilt the same final DEF and netlist (run record
release_2_0, section 2).

The RTL changes of release 2.0 are two output registers behind
`out_ready` (design review R1), the beat counter copied into each unit
that decodes it, and registered lane selects in the forward transform, each
called for by the placed path classes of run record trial_1g2. The 2.0 RTL
is frozen from commit f3b594b: a later RTL change needs a reason from a
report, a review or a failing test. Release 2.0's targets are given below
with their figures and runs.

| Figure | Release 1.2 | Release 2.0 target | Release 2.0 measured | Run |
|---|---|---|---|---|
| `clk` period in `func` at SS | 1,000 ps | 833 ps (locked) | sign-off setup +24.5 ps, hold +4.0 ps; SIGNOFF PASS with the release bars | release_2_0 on route_1g2_4 |
| Power at TT, sustained, `OUTPUT_RANGE` clear | 61.5 mW | at most 72.0 mW (cells at most 46.5 mW) | 67.96 mW (macros 25.5 mW, cells 42.5 mW) | release_2_0 |
| Placed cells, spares included | 105,303 | at most 115,000 | 110,612 | route_1g2_4 |
| Outline, signal pins, pin order, bump feed points | release 1.2 | unchanged | unchanged: pin table line for line, 128 signal pins on their tracks, 192 feed points | route_1g2_4, floorplan and views checks (checks_1g2_4) |
| M7 tracks kept free for the chip | 1,344 of 4,081 (32.9%), 21 bands | at least a third (1,361) | 1,372 (33.6%): bands 0 to 20 in their places and band 21 of 28 tracks | route_1g2_4, floorplan check "M7 share" (checks_1g2_4) |
| Clock-pin slew, each corner and mode | 62.2 ps SS | at most 60 ps | 55.0 ps SS, 43.3 ps TT, 41.5 ps FF (every pin of the tree) | route_1g2_4, clock report (checks_1g2_4) |
| Port register spread | 29.3 ps | within 41.7 ps of the mean | -11.7 to +3.5 ps at SS | route_1g2_4, clock report (checks_1g2_4) |
| Spare cells | none | a group within 20 um of every cell, about 0.5% | 70 groups, 490 cells and 140 tie cells (0.44%, 0.57% with ties), worst cell 16.54 um from a group | route_1g2_4, spare check (checks_1g2_4) |
| Aggregation loop, no exception | +227.4 ps (compare, SS) | not negative | +121.6 ps (compare, SS), +12.8 ps hold at FF | route_1g2_4, loop report (checks_1g2_4) |
| Throughput within one stripe | 24 cycles per block | 24 | 24 (6,144 cycles for 256 blocks) | release_2_0, goals |
| SLVT share | 3.5% | at most 32% | 9.3% of 109,982 standard cells | route_1g2_4, size check (checks_1g2_4) |

Main's sources carry release 1.2's function. The testbench's reset sweep
follows the ratio of the two clocks (design review, R2), and the testbench
is locked for release 2.0. The checks on main's sources are given below.

| Check on main's sources | Result | Run |
|---|---|---|
| Every testbench run at 0.833 ns, RTL | 12 of 12 pass | commit f3b594b |
| Sign-off lock, design, bench, coverage, mutants at 0.833 ns | PASS; lines 1,426 of 1,426, branches 527 of 527, mutants 30 of 30 and control 20 of 20 | func_1g2, commit 9635d16 |
| Own checks on the layout and their bad inputs | every check passes on route_1g2_4, and 16 of 16 bad inputs are caught on it | checks_1g2_4 and checkfaults_1g2_4, commit b32dfa8; own checks again in release_2_0 |
| Equivalence of the synthesized netlist with the RTL | proved | release_2_0 (make signoff-checks) |
| Four-state reset of the RTL and of the final netlist | pass; the planted fault output_valid_reset fails it | release_2_0 (make signoff-checks); planted fault at commit f9329e4 |

The main figures of the four signed-off releases are given below, each
from its release run.

| Figure | Release 1.0 (release_1_0) | Release 1.1 (release_1_1) | Release 1.2, ECO 1 (release_1_2) | Release 2.0 (release_2_0) |
|---|---|---|---|---|
| Commit | 091e0bc | 7bc48ae | 1e89e75 (layout of eco1_route_2) | e139ec6 (layout of route_1g2_4) |
| `clk` period | 1,000 ps | 1,000 ps | 1,000 ps | 833 ps |
| Sign-off verdict | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars |
| Power at TT, sustained workload | 75.3 mW, macros 25.5 mW | 61.5 mW, macros 25.5 mW | 61.5 mW (61.506), macros 25.5 mW | 68.0 mW (67.956), macros 25.5 mW |
| Synthesized cells | 113,388 | 90,850 | 90,873 (trial; the layout takes only the ECO's cones) | 91,841 |
| Placed cells | 132,053 | 105,246 | 105,303 | 110,612 |
| Hold buffers | 11,454 | 8,060 | 8,060 and 5 more from the ECO | 12,166 |
| Utilisation of the same outline | 57.3% | 51.6% | 51.6% | 52.6% |
| Setup at SS, func | +33.3 ps | +44.8 ps | +44.8 ps | +24.5 ps |
| Hold at FF, func / shift | +7.2 / +7.2 ps | +3.6 / +4.5 ps | +5.8 / +4.6 ps | +4.3 / +4.0 ps |
| Static IR drop, worst rail | 0.86% | 1.00% | 1.00% | 1.04% |
| Mutants caught, all / control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |

### ECO 1 targets

The ECO's targets stood as goals in its own sign-off configuration
(signoff/kamacite_dnr_eco1.toml at commit 1e89e75), beside the block's
locked limits, which it included unchanged. Each is given below with its
figure and run; the make goals named there are those of that commit.

| Target | Release 1.1 | ECO 1 target | ECO 1 measured | Run |
|---|---|---|---|---|
| Cells added | - | at most 1,000 | 80 (69 cone cells, 6 flip-flops, 5 hold buffers) | eco1_signoff section 6, frozen and goals |
| Release cells moved | - | 0 | 0 (none resized, 23 removed) | eco1_signoff section 6, frozen and goals |
| Ports, pins, pin order, outline | route_gates_4 | unchanged | unchanged, and the clock tree but for the 6 new sinks | eco1_signoff section 6, frozen |
| M7 bands, keep-outs, routing layers | route_gates_4 | unchanged | unchanged; floorplan and views checks pass | eco1_signoff section 5, make eco-signoff-checks |
| Power at TT, sustained, OUTPUT_RANGE clear | 61.5 mW | at most 62.0 mW | 61.506 mW (macros 25.5) | eco1_signoff section 6, power and goals |
| Every limit of release 1.1, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 31 checks, nothing open, record 19 of 19 | release_1_2 |
| Aggregation loop, no exception | +261.7 / +39.6 ps SS, +590.4 / +13.3 ps FF (setup / hold) | slack >= 0 | the same | eco1_signoff section 5, loop slack |
| Throughput within one stripe | 24 cycles per block | 24 | 24 | eco1_signoff section 6, goals |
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

- The testbench's reset sweep misses one edge at the lowest clock ratio
  that the interface specification allows. With `clk` at 200 MHz against
  `cfg_clk` at 100 MHz (`make bench-reset_ring BENCH_PERIOD=5`, seeds 1
  and 2, run bench_ratio2_1) the ring reset run ends in BENCH FAIL:
  "reset sweep: no point acts on ring edge 6, ring edges hit 2..5,
  7..12", with no protocol failure. No point of the sweep lands on that
  ring edge of the acknowledge at this ratio, so the specification's
  clock range down to twice the `cfg_clk` frequency rests on the other
  runs and on reasoning for that edge. The run stays in as a listed miss;
  the testbench is locked for release 2.0.
- Synthesis rebuilds the output and input flow control by slack, so the
  RTL's last select on `out_ready` and `in_valid` is not kept: on the
  placed layout `out_ready` passes 2 cells to the valid flags and 4 to the
  read select and stripe release, and `in_valid` 7 to `in_ready`, with
  +124.3 and +28.3 ps at SS (run record trial_1g2, section 3). A module
  with fixed borders kept one select cell but cost 4,500 cells, and was
  dropped. Commit 72ff041's message says that `out_ready` meets one gate;
  the placed depth is the one given here.
- Release 2.0 spends 12,166 hold buffers (route_1g2_4) against release
  1.1's 8,060 at the same 10 ps repair margin. The margin derived in the
  specification (section 5.3) is 12 ps; a route at 12 ps bought 792 more
  buffers and no slack at the worst endpoint, so 10 ps stays. Sign-off
  hold at FF is +4.3 ps in `func` and +4.0 ps in `shift`, both at scan
  inputs (release_2_0), under the 6 ps that the specification (section
  5.3) keeps for the chip's flat timing, which reads hold inside a block
  4 to 6 ps worse: the chip may see those endpoints up to 2 ps short.
- The worst clock-tree pin at SS reads 55.0 ps against the 60 ps limit
  (route_1g2_4), and the macro clock branches lead their registers by 0.8
  to 54.9 ps against the flow's 20 ps aim (route_1g2_2, loop-margin note);
  no check holds the lead.
- Synthesis still joins the four per-field copies of each bank's halving
  decision into one net of 68 to 72 loads. At 833 ps the loop's worst
  class is +121.6 ps at SS and its worst hold +12.8 ps at FF on
  route_1g2_4 (checks_1g2_4), resting on the typical-only macro view
  (loop-margin note).
- Band 21 of the M7 reservation is 28 tracks wide, not 64, because it
  lies between the last VDD and VSS M9 straps; the chip gets 1,372
  tracks, 11 more than a third (run record route_1g2_4).
- A ring reset alone cannot act on core edges 0 and 1 of a configuration
  transfer, because the request and the ring's synchronized reset pass
  synchronizers of the same depth into the core (interface specification,
  section 4). The ring reset run therefore judges the apply edge and the
  ring edges of the acknowledge, and the core reset and both-resets runs
  judge core edges 0 to 3 (run record bench_sweep_1).
- The testbench and the case generator repeat some code of the same shape
  (the steps after a reset in the scan and sweep tasks, the two range
  cases beside the random case), which came in with the output range and
  is left as the signed-off ECO had it. The reset sweep's two edge-wait
  tasks, one for each clock, have the same shape as well.
- Release 1.1's final layout has seven synchronizer first stages followed
  in their scan chains by another flip-flop instead of their second stage
  (the chain restitch of its clock tree step), so each drives one more
  scan input; its floorplan check read the placed layout and did not see
  it. Release 1.1 is frozen and keeps them; the ECO stage relinks all
  seven, and the ECO layout passes the check (run record eco1_route_2).
  The check's line names at most four such links, and the earlier record
  of this item named four. Release 2.0's restitch keeps every synchronizer
  whole, and the floorplan check reads the final layout as well (run
  records route_1g2, section 3, and release_2_0).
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
  layout and route_1g2_4 were checked on the windows of the sign-off's
  own draw only (98 of 486 windows for route_1g2_4, release_2_0).
- Every macro slack, and the macros' share of power and IR drop, rests on
  typical-only macro views and is an estimate.
- The rtl check leaves about 1,300 of 89,000 compare points to 20,000
  random cycles (1,291 of 89,121 in release_1_1, 1,305 of 89,139 in
  eco1_signoff section 6, 1,310 of 89,382 in release_2_0), and the rtl and equiv checks compare
  with scan_en = 0 only. Scan shift is checked by the project's own flush
  of all nine chains.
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
| Throughput within one stripe | 24 cycles per block | 24 | 24 | release_1_1, goals |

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
| Throughput within one stripe | <= 24.0 cycles per block | 24.0 (6,144 cycles for 256 blocks) | release_1_0, goals |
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
| signoff/ | sign-off configuration of the block, the locked limits of the block and of ECO 1, and the pending list |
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
    make signoff            # the layout from a clean checkout, and the full sign-off
    make views              # hand-off views in build/views
    make check-views        # the views against the routed block
    make floorplan-image    # the floorplan picture of the final layout

`make signoff` builds the layout from a clean checkout, runs the sign-off
command and the project's own checks; `make signoff-check-faults` runs
each own check on a bad input that it must refuse. `make signoff
SIGNOFF_FLAGS=--release` runs the sign-off command with the release bars,
as the clean-checkout runs of release_1_0, release_1_1, release_1_2 and
release_2_0 did (their
working-checkout runs called the command directly, with their own output
folders).

The test command is `make ci`. It runs the sign-off command's function
checks (lock, design, bench, coverage, mutants), the model's self-check, the
proofs and their planted faults, synthesis and the flow through placement
with the floorplan check, equivalence of the placed netlist with the RTL,
the sign-off command's early check on the placed layout, and the
four-state reset check.

`make ci` runs these checks in three lanes side by side. Each lane is a
make of its own that takes its goals in order, and only the layout lane
builds synthesis and placement, so every stage is built once. Threads are
pinned so that the lanes together hold 8 of the machine's 15 cores:

| Lane | Goals in order | Threads |
|---|---|---|
| layout | four-state reset check, synthesis, floorplan and placement, floorplan check, equivalence, early sign-off | 4 |
| function | sign-off function checks | 3 |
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

A fresh clone of commit 9a62075 with an empty HOME passed `.ci/run` in 16
min 32 s (layout lane 990 s, function 725 s, formal 662 s) while a whole
sign-off run held four other cores and 20 GB. With ECO 1, the function lane
also builds the ECO's patched copy and runs the sign-off command's lock,
design and bench checks on it; a fresh clone of commit 3442a09 with an
empty HOME passed `.ci/run` in 13 min 22 s (layout lane 801 s, function 768
s, formal 557 s) beside a whole sign-off run of four threads. Since the
output range joined the sources, the function lane runs the block's
configuration only. A fresh clone of commit 5952b5a with an empty HOME
passed `.ci/run` in 9 min 52 s (layout lane 580 s, function 591 s, formal
395 s) with nothing else running. On release 2.0's configuration, a fresh
clone of commit d4390b0 with an empty HOME passed `.ci/run` in 7 min 23 s
(layout lane 335 s, function 443 s, formal 168 s) with nothing else
running (run ci_2_0); its lock check read N/A, as that clone had no locked
copy beside it. The steps within each lane were not timed on 2.0.
