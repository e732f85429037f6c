.. ===========================================================================
.. signoff_full_4.rst : clean-checkout make signoff of the closure layout
.. ===========================================================================

===================================================
Clean-checkout sign-off of the closure layout
===================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
8b0b3a2 with an empty build folder and an empty HOME. It built synthesis,
the layout of run route_full_7 and the hand-off views, ran the sign-off
command with ``-j 4`` and then the project's own checks. Threads were
pinned at every step (flow 4 up to placement and 8 after it, sign-off 4).

================================  ===============
Stage                             Wall time
================================  ===============
Synthesis to hand-off views       14 min
Sign-off command                  1 h 28 min
Own checks (make signoff-checks)  17 min
Total                             1 h 59 min 21 s
================================  ===============

The largest process held 20.1 GB. The pending list was empty, and the
locked limits held the die area goal of 45,700 um2.

The sign-off command's last lines:

::

    PASS  rtl          7 of 7 items passed, 2829 s
    ...
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  faults       9 of 10 items passed, 345 s
            fail bank_adder_compare: the command exited with 2 and did not print 'never taken'
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kamacite_dnr (not signed off): 27 passed; failed: faults; not applicable: lock, frozen, antenna, rebuilt, levels, record

The own checks all passed (``signoff-checks: PASS``).

2. Cause and fix
================

The faults check planted the testbench's forwarding fault (a bank that
never compares a request with the add stage) and saw the dense run fail,
but ``make bench-dense`` prints only the log's first three error lines,
which on this fault are output mismatches, so the zero-count message did
not reach the check. The fault's command now prints the log's 'never
taken' lines when the run fails (commit 2f2d18d), and the faults check
alone on the same clone then caught all 10 faults in 334 s. The lock check
read N/A because the clone's folder has no locked copy beside it. Both
items passed in the whole run that followed on the same layout (run
record signoff_full_5).

3. The rtl check
================

The run before on the frozen RTL (signoff_full_3, and the rtl check alone
on route_full_6) failed 120 registers, and its points.txt held these
lines, among others:

::

    only in the RTL: u_match.partial[0][0]
    only in the RTL: u_match.partial[0][47]
    only in the final netlist: u_match.partial[0][0][0]
    differs registers u_match.difference_sign[0][0]
    unmatched registers u_match.sum[0][0]

The 120 failures were of three kinds:

* The 192 bits of ``logic [11:0] partial [4][4]`` were named
  ``partial[c][0..47]`` in the check's reading of the RTL, which joins the
  row with the bit, and ``partial[c][row][bit]`` by synthesis, so none was
  paired. They are not counted in the 120, and were listed as having no
  partner.
* The 56 bits of ``sum[c]`` (14 bits each) read ``partial``. With their
  inputs unpaired, their next states could not be compared, so they were
  unmatched. These failed only because ``partial`` was unpaired.
* The 64 bits of ``logic difference_sign [4][16]`` (one bit each) carried
  names of the same form in both, ``difference_sign[c][p]``, and were
  paired by name, but each next state differed. Their next state reads
  only the issue stage's differences, not ``partial``, so they did not
  fail because of it. All 64 differed, which fits a reading that numbers
  the inner unpacked dimension from the other end (element p against
  15 - p). The report does not print which bit was compared with which,
  so that cause is inferred, not read.

Synthesis keeps every register under its source name already. The
declarations were changed instead, with no functional effect: the signs
became one 16-bit word per candidate and the row sums one 12-bit word per
candidate and row, ``partial[4 * candidate + row]`` (commit a503d2c; the
specification's RTL freeze section states the change and its reason).
Synthesis then names them ``u_match.partial[i][bit]`` and
``u_match.difference_sign[c][bit]``, as the check's reading does. The
equivalence job proved the new synthesized netlist equal to the new RTL,
and the rtl check alone on the new layout passed before the pending row
was removed. No register is listed under [[retimed]], because synthesis
moved none.

=====================================  ==============  ==============
rtl check                              signoff_full_3  signoff_full_4
=====================================  ==============  ==============
Registers failed                       120             0
RTL registers with no partner          332             140
Netlist registers with no partner      192             0
Compare points on random cycles        1,080           1,278
Verdict of the check                   FAIL            PASS (7 of 7)
=====================================  ==============  ==============

The 140 RTL registers without a partner are five 28-bit block counters
(``fg_block_y``, ``ma_block_y``, ``u_gather.work_block_y``,
``u_inverse.fields_second``, ``u_inverse.fields_third``) that synthesis
removed. The 1,278 points resting on 64 random runs of 20,000 cycles are
mostly the multipliers' partial products of the shrink and aggregation
units and the matcher's sums, whose structure synthesis changed.

4. Results
==========

The main figures against the run before:

===================================  ==============  ==============
Figure                               signoff_full_3  signoff_full_4
===================================  ==============  ==============
Layout                               route_full_6    route_full_7
Setup slack, SS, func                +55.3 ps        +33.3 ps
Setup slack, SS, shift               +564.6 ps       +593.4 ps
Hold slack, FF (func and shift)      +5.4 ps         +7.2 ps
Clock-pin slew, TT                   24.2 ps         27.6 ps
Port skew, clk, SS                   26.0 ps         23.5 ps
Static IR drop, VDD / VSS            0.85 / 0.86 %   0.81 / 0.86 %
Power, TT (macros)                   76.4 (25.5) mW  75.3 (25.5) mW
Placed cells                         129,908         132,053
Cell area                            20,809 um2      20,979 um2
DRC beyond stock classes             0               0
Throughput                           24.0 cycles     24.0 cycles
Checks passed / failed               27 / 1 (rtl)    27 / 1 (faults)
===================================  ==============  ==============

The worst path of each mode, corner and check:

=====  ======  ========  =========  ==========================================================
Mode   Corner  Check     Slack      Path
=====  ======  ========  =========  ==========================================================
func   SS      setup     +33.3 ps   u_shrink.sigma2[0] to u_shrink.g_weight_lane[3].denominator[27]
func   TT      setup     +244.2 ps  out_ready to u_normalize.queue_read[2]
func   FF      setup     +296.2 ps  out_ready to u_normalize.queue_read[3]
func   SS      hold      +18.7 ps   u_match.result_guide[47] to u_gather.work_guide[377]
func   TT      hold      +13.0 ps   u_forward.color_hold[1113] to u_gather.fg_color[1333]
func   FF      hold      +7.2 ps    u_stack.sram_write_data[107] to the stack buffer macro
shift  SS      setup     +593.4 ps  rst_n to u_rst_n_sync.stage1
shift  SS/FF   hold      as func    the same paths as in func
=====  ======  ========  =========  ==========================================================

The own checks on the same layout, from the same make run:

==========================  =============================================
Own check                   Result
==========================  =============================================
Scan shift, 9 chains        every chain flushed
Four-state reset            RTL and final netlist, 0 unknown control outputs
Aggregation loop, SS        setup +251.7 ps, hold +36.1 ps
Aggregation loop, FF        setup +585.2 ps, hold +12.7 ps
Clock skew, clk             43.1 ps SS, 27.5 ps FF (insertion 274.6 to 317.6 ps SS)
Floorplan                   passed
Equivalence job             synthesized netlist equal to the RTL
SLVT share                  3.0 % of 132,053 cells
==========================  =============================================

5. Not checked
==============

Every macro path rests on the macros' typical-only timing views, so those
slacks are estimates. The DRC deck ran on 98 of the 486 windows (run
record drc_seeds gives two further draws). The rtl check leaves 1,278
compare points to random runs, and compares only with scan_en held at 0.
