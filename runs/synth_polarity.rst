.. ===========================================================================
.. synth_polarity.rst : register polarity trials for release 1.1
.. ===========================================================================

========================
Register polarity trials
========================

1. Runs
=======

Every register of the block is a flip-flop of the kit with an inverted
output only. Release 1.0 synthesizes each register to store its source
value, so its readers need the complement and most registers drive an
inverter. Release 1.1 was to let synthesis move that inversion to the D
side wherever the logic before the register can absorb it, on condition
that the equivalence rule and the sign-off command's equiv and rtl checks
pair the inverted registers. Where one of them could not, the change was to
be dropped and the check left as it is.

The trials synthesized the RTL of commit f4d0344 at the slow corner with the
functional constraints on four threads. That RTL is the RTL of release 1.0
with the register-group clock gate wrapper added but not instantiated. Trial
A is the synthesized netlist of release 1.0, the one that the sign-off run
release_1_0 read (SHA-256 4e74028b...), counted again with the size script.
Trial B takes out the same-polarity rule alone and leaves the other two
register settings in. Trials C to E took out one or both of those settings
as well, to find which of them holds the polarity. The trials differ only in
the settings below, whose names in the synthesis script are listed in Tools,
section 6.

=====  ========================  ==================================  ===================
Trial  Register pairing by name  Constant and duplicate bits kept    Same-polarity rule
=====  ========================  ==================================  ===================
A      yes                       yes                                 yes
B      yes                       yes                                 no
C      no                        yes                                 no
D      yes                       no                                  no
E      no                        no                                  no
=====  ========================  ==================================  ===================

2. Size
=======

The cell counts of the size script and the register record of synthesis
are given below for each trial. An inverted register stores the complement
of its source value, so its output pin gives the source polarity and its
readers need no inverter.

=================================  ========  ========  ========  ========  ========
Figure                             A         B         C         D         E
=================================  ========  ========  ========  ========  ========
Cells, 10 macros included          113,398   113,398   113,357   114,180   107,956
Flip-flops                         29,137    29,137    29,137    28,555    28,491
Inverted registers                 0         0         0         0         7,149
Inverters                          28,960    28,960    29,344    29,769    24,218
Logic and adder cells              55,007    55,007    54,568    55,489    54,861
Buffers                            272       272       286       345       364
Register bits merged               0         0         0         352       455
Register bits removed              381       381       381       611       572
Cell area (um²)                    21,450.7  21,450.7  21,478.3  21,342.8  20,985.9
SLVT share                         4.4%      4.4%      4.2%      4.6%      4.7%
Estimated margin at 1,000 ps (ps)  +1        +1        +3        +3        +2
=================================  ========  ========  ========  ========  ========

The netlist of trial B is byte for byte the netlist of release 1.0, with
the same SHA-256. Taking out the same-polarity rule alone changes nothing,
because pairing registers by name and keeping constant and duplicate bits
each hold the polarity on their own (trials C and D, and a small test
design that showed the same). The figures of 29,060 inverters and 28,908
registers come from the first synthesis at eight lanes (run record
synth_first_lanes8), and the release netlist has 28,960 inverters and
29,137 registers.

Only trial E, with neither setting, let registers store the complement.
7,149 register bits did so, and the netlist lost 4,742 inverters, 646
flip-flops and 5,442 cells (4.8%), while 24,218 inverters remain. Trial E
also merged 455 register bits and removed 191 more than release 1.0, which
is no part of the polarity change. Among the merged bits are the per-field
copies of each aggregation bank's four forwarding selects
(``select_last[3:1]`` joined to ``select_last[0]``, and alike for the
others), which the RTL keeps so that no loop register drives more than 16
multiplexer inputs.

3. Equivalence
==============

``make equiv-synth`` proved trial B equal to the RTL in 117 s (4.0 GB) and
trial E in 169 s (5.1 GB). The rule compares registers freely and not one
to one. It proves the 44 output bits and the 1,219 macro input pins from
the state correspondence that its search finds, so the inverted registers
of trial E needed no setting of their own. The checker's closing lines are
kept in Tools, section 6.

4. Sign-off checks
==================

The macro views were built with ``make macro-views``, and then the two
checks were run on trials B and E with
``signoff run signoff/kamacite_dnr.toml --only equiv,rtl -j 4 --out
build/signoff/polarity``. Both runs ended alike, and trial B gave these
lines:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 0 s
           error run: files.def: there is no file build/flow/final/kamacite_dnr.def
   ERROR equiv        0 of 1 items passed, 74 s
           error run: files.def: there is no file build/flow/final/kamacite_dnr.def
   SIGNOFF FAIL kamacite_dnr (not signed off): 0 passed; failed: equiv, rtl; ...

Both checks compare the final netlist, which the sign-off command writes
from the routed layout's DEF (``build/flow/final/kamacite_dnr.def``), with
the synthesized netlist (equiv) and with the RTL (rtl). No layout was built
for these trials, so neither check ran, and nothing shows whether they pair
inverted registers.

The sign-off command's help on the two checks lists the register changes
that they handle: renamed, merged and cloned registers, recoded state
machines, latches, three-state drivers and clock gates. Registers that
store the complement are not listed. Its ``[[retimed]]`` row is meant for
registers that synthesis moved, and what the listed registers feed then
rests on random runs instead of proof. Listing 7,149 registers there would
weaken the rtl check, so it was not tried. No other row covers inverted
registers.

5. Conclusion
=============

The register polarity change is dropped for release 1.1. With the register
settings that 1.1 keeps so that registers pair by name, synthesis holds the
polarity of every register, and the change gains nothing (trial B). Freeing
the polarity takes both settings out (trial E), which also merges and
removes registers and undoes the loop's select copies. The sign-off equiv
and rtl checks could not judge such a netlist without a layout, and their
help documents no case of inverted registers.

The synthesis script keeps the same-polarity rule beside the two settings,
and it gives the release 1.0 netlist again. Each direct copy at the beat
edge (the ``fg_`` and ``ma_`` buses) therefore keeps its inverter between
the flip-flops, and the release 1.1 cell target of 122,000 rests on the
removed hold multiplexers and hold buffers alone.

6. Not checked
==============

* The sign-off equiv and rtl checks did not run on any trial, because they
  need the routed layout's DEF.
* Trials C to E were not simulated with the testbench and not placed. Their
  margins are estimates of synthesis.
* The equivalence rule ran on trials B and E only.
* Trial D ran from a copy of the synthesis script outside make, and trials
  C and E from the script edited in place, which was then restored.
