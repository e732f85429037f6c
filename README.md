# kamacite-dnr

kamacite-dnr is the cross-spectral block-matching denoiser of a dual-sensor
camera SoC. It cleans 10-bit YCbCr 4:4:4 video from the color sensor in
vertical stripes, using the monochrome near-infrared image as the guide: a
matcher picks the best four 4x4 blocks around each reference block by SAD on
the guide, a Walsh-Hadamard and lifting-Haar transform of the guide gives
Wiener weights that shrink the color stack, and the filtered blocks are
averaged back into each pixel with their stack weights. It is hardened as
one flat ASAP7 block at 1.0 GHz with ten SRAM macros.

<img src="runs/route_full_7_floorplan.png" alt="Floorplan of run route_full_7: macros, cells by unit, reserved M7 bands and pin sides" width="480">

## Status

**Release 1.0: signed off.** The sign-off run with the release bars,
release_1_0 (`signoff run signoff/kamacite_dnr.toml --release`), gave
SIGNOFF PASS on the layout of run route_full_7: 30 checks passed, the rest
had nothing to judge, nothing was open, and the record check found all 17
figures of runs/signoff.csv equal to the measured ones. The layout is the
one that a clean checkout built from an empty build folder (run record
signoff_full_4, make signoff, layout in 14 minutes), and the project's own
checks (make signoff-checks) passed on it. A fresh clone of commit
091e0bc (tag v1.0) with an empty build folder then ran `make signoff
SIGNOFF_FLAGS=--release` end to end: the same layout, SIGNOFF PASS with
the release bars and the own checks passed, in 3 h 15 min (run record
release_1_0, section 6).

Release 1.0 is the commit that first carries this statement. Its figures
come from these runs, all on one layout:

| Run | What | Commit |
|---|---|---|
| route_full_7 | layout, built from a clean checkout | layout inputs of 8b0b3a2 |
| signoff_full_4 | clean-checkout make signoff, every stage | 8b0b3a2 |
| signoff_full_5 | whole sign-off run with --record (runs/signoff.csv) | b881d19 |
| make signoff-checks | the project's own checks | bd0a87c |
| release_1_0 | whole sign-off run with --release; clean-checkout make signoff with --release | 9656184; 091e0bc |
| drc_seeds | ten more DRC draws of the drc check alone | 8b0b3a2, 9656184, 091e0bc |

RTL freeze is declared on the RTL of commit 52170d8 (specification,
section 6.1), with the outline frozen at 261.198 x 174.960 um (die_area
45,699.2 um2, core 259.038 x 172.800 um at 52.98% utilization). One change
followed, naming only: the matcher's sign and row-sum registers are
declared with one unpacked dimension, so that the sign-off rtl check pairs
them with the netlist (commit a503d2c, run record signoff_full_4).

### Open

Nothing is open in signoff/pending. These items stand, and are stated by
the sign-off command or by the run records:

- Every macro slack, and the macros' share of power and IR drop, rests on
  typical-only macro views and is an estimate (release_1_0, slack and
  power notes).
- The rtl check leaves 1,278 of 88,896 compare points to 20,000 random
  cycles, and the rtl and equiv checks compare with scan_en = 0 only
  (release_1_0). Scan shift is checked by the project's own flush of all
  nine chains.
- The DRC deck samples windows: eleven clean draws cover 403 of the 486
  windows, and 83 were never checked, most along the die's edges; the
  macros are black boxes (run record drc_seeds). The kit has no LVS deck, so LVS traces metal to the
  cells' pins only.
- The Liberty models' clock-to-output arcs are written without the 5%
  derate; the integration notes (section 5) ask the chip to apply it (run
  record views_check).
- The locked cell plan (104,000 cells, of which the size check allows up
  to 1.5 times) is twice the requirements' about 52,000; the block has
  113,388 synthesized cells (113,110 with buffers and ties aside, the size
  check's count) and 132,053 placed cells (release_1_0). The
  specification (section 7) gives the reasons; the plan is left as
  locked.

### Targets

Targets against measured results. Each figure names the run that made it
(runs/runs.csv and the run records). The figures of release_1_0 equal
those of signoff_full_4 and signoff_full_5.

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
| Clock skew, clk | measured | 43.1 ps SS, 27.5 ps FF (insertion 274.6 to 317.6 ps SS); the sign-off command's own figure 36.2 ps at 267.5 ps latency | route_full_7, make signoff-checks; release_1_0, clocks |
| Static IR drop | <= 2% per rail | 0.81% VDD, 0.86% VSS | release_1_0, ir |
| Power at TT | measured | 75.3 mW, of which macros 25.5 mW | release_1_0, power |
| Line and branch coverage | >= 90% | 100% and 100% | release_1_0, coverage |
| Mutants caught | >= 85% and 70% | 30 of 30, control 20 of 20 | release_1_0, mutants |
| DRC | no class beyond a stock block's | 0 on 98 windows; 0 on ten more draws (403 of 486 windows in all) | release_1_0, drc_seeds |
| RTL against the final netlist | proved | 7 of 7 items; 1,278 of 88,896 points on random runs | release_1_0, rtl |
| Planted faults | each caught | 10 of 10 | release_1_0, faults |
| Outline | 1.5:1 at 53% | 261.198 x 174.960 um, 52.98% | route_full_7 |
| Size | about 52,000 cells (locked plan 104,000, at most 156,000) | 113,110 by the size check (113,388 synthesized) and 132,053 placed cells; 112,458 by the project's size script | release_1_0, size and placement; route_full_7 |

The block is about twice the requirements' size estimate. The block
specification (section 7) gives the reasons. The macros have typical
timing views only, so every slack of a macro path is an estimate.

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
and its SPEF alone. `make check-views` checks the views against the routed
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
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table and run records |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Tools

The project needs the `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, Yosys with read_slang, SymbiYosys with Z3,
Verilator, KLayout and Python 3. The synthesis, layout, four-state
simulation and equivalence tools, and which step each runs, are listed in
tools/README.rst.

## Use

    make ci              # the checks run on every landing (CI calls this)
    make bench           # every testbench run
    make signoff         # the whole layout and the full sign-off
    make views           # hand-off views in build/views
    make check-views     # the views against the routed block
    make floorplan-image # the floorplan picture of the final layout

`make signoff` builds every level from a clean checkout, runs the sign-off
command and then the project's own checks; `make signoff-check-faults` runs
each own check on a bad input that it must refuse. `make signoff
SIGNOFF_FLAGS=--release` runs the sign-off command with the release bars,
as release_1_0 did (that run called the command directly, with its own
output folder).

The test command is `make ci`. It runs the sign-off command's function
checks (lock, design, bench, coverage, mutants), the model's self-check, the
proofs and their planted faults, synthesis and the flow through placement
with the floorplan check, equivalence of the placed netlist with the RTL,
the sign-off command's early check on the placed layout, and the four-state
reset check.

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

A fresh clone of commit 9a62075 with an empty HOME passed `.ci/run` in
16 min 32 s (layout lane 990 s, function 725 s, formal 662 s) while a
whole sign-off run held four other cores and 20 GB.
