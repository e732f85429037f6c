.. ===========================================================================
.. loop_margin.rst : aggregation loop margin at SS and FF
.. ===========================================================================

======================================
kamacite-dnr aggregation loop margin
======================================

Each of the four aggregation banks updates its sums with a read-modify-write
around a two-port 128x64 macro. The read address is registered in stage 1.
In stage 2 the macro reads, and the request's address is compared with those
of the add stage, the write stage and the word written a cycle earlier. The
compare result is registered as one-hot bypass selects, one copy for each
16-bit field. In stage 3 the registered read data (``stage3_read_word``) or
one of the three forwarded words (``write_data``, ``last_word``,
``older_word``) passes the 4:1 AND-OR bypass mux, four 16-bit Ling adders
add the contribution, any carry out halves all four fields, and the result
is registered in ``write_data``, which drives the macro's write port in
stage 4. The loop closes in one 1,000 ps cycle from ``write_data`` through
the mux and adders back into ``write_data``. It carries no multicycle path,
false path or delay exception, and the loop report adds none.

1. Path classes
===============

The project's loop report (make loop-slack, which make signoff-checks also
runs) times the loop at SS and FF in two ways. Its summary line (``loop``)
takes the 256 ``write_data`` registers of the four banks, which are the bank
registers that feed themselves and add a word read from the macro, and gives
the worst setup and hold between any two of them. Its end points include the
scan inputs. Its class table (``loop_class``) times the three classes of path
below in each bank. End points are data pins, so the scan links between loop
registers are left out.

=========  ==============================================  ==================================
Class      From                                            To
=========  ==============================================  ==================================
read       macro read data                                 ``stage3_read_word``
           ``stage3_read_word``                            ``write_data``
           ``write_data``                                  macro write data pins
forward    ``write_data``, ``last_word``, ``older_word``   ``write_data``
compare    ``stage2_address``, ``stage3_address``,         the four selects
           ``write_address``, ``last_address``, update
           and valid flags
           the four selects                                ``write_data``
=========  ==============================================  ==================================

The summary line's setup figure is a forward path, and in both releases it
equals the worst forward setup of the class table. Its hold figure is the
scan link from the output of one ``write_data`` bit to the scan input of
the next flip-flop on the chain, which is not a path of the loop's
function. The functional hold of the loop is the class table's.

2. Stage budget at SS
=====================

The slack figures of this note are from the loop report of make
signoff-checks on the routed layout of run route_gates_4 (release 1.1,
layout inputs of commit 56c8253), with release 1.0's layout route_full_7
beside them. The stage splits, clock arrivals and wire delays were read
from timing sessions on the final netlists (route_gates_4 at SS and FF,
route_full_7 at SS), each with the SPEF of its corner and the functional
constraints, and these sessions give the loop report's slacks to the last
digit. Delays include the 5% OCV derate.

The worst loop path at SS runs in bank 2 from ``select_last[3]`` to
``write_data[34]`` (compare class). Its arrival is split by stage below,
beside the worst forward path (``write_data[21]``) and the worst read data
path (``stage3_read_word[16]``) of the same bank, which end at the same
register. The read data path is only 1.4 ps behind the select path. The
summary line's setup path is the worst forward path of bank 0, from
``write_data[57]`` to ``write_data[1]`` (+261.7 ps). The last column is the
worst loop path of route_full_7, in bank 1 from ``write_data[46]`` to
``write_data[48]``.

=======================================  ========  ========  =========  ============
Stage (ps)                               Select    Forward   Read data  Forward, 1.0
=======================================  ========  ========  =========  ============
Clock arrival at the launching register  312.1     312.0     310.0      303.6
Register clock to output                 126.1     79.2      118.4      70.3
Two inverters on ``write_data`` fan-out  none      none      none       71.4
Bypass mux                               122.3     104.2     111.5      106.3
Ling adder                               132.9     127.2     124.2      122.6
Carry out and halving decision           240.5     268.2     268.2      256.2
Halving select into ``write_data``       69.7      69.7      69.7       51.2
Arrival                                  1,003.5   960.5     1,002.0    981.6
Required                                 1,230.9   1,230.9   1,230.9    1,233.4
Slack                                    +227.4    +270.4    +228.9     +251.7
=======================================  ========  ========  =========  ============

The bypass mux is three cells (OA22, OA331 and a NAND2 or OR2) and the
adder four cells on all three paths. The carry out and halving decision is
five cells on the forward and read data paths (AND2, AO221, an OR2x6 with
52 loads, a BUFx3 and an INVx1) and four on the select path, where the
adder's last cell drives the AO221 directly. The halving select is an OR2
and an OA21, where release 1.0 had one AO32.

The required time is the capture clock at ``write_data[34]`` (1,255.4 ps)
less the 30 ps setup uncertainty and the 23.0 ps setup time, plus 28.5 ps
of common clock path. At release 1.0 these were 1,250.2 ps, 15.7 ps and
28.8 ps. The compare runs a cycle earlier and has at least +526.8 ps from
the address and flag registers to a select (+534.3 ps at release 1.0). The
macro stages agree with the specification's timing section. The read takes
239.8 ps (218 ps typical with the 10% macro derate) and the write data
setup is 50.0 ps.

3. Slack by bank and class
==========================

The worst setup and hold slack of each class is given below in ps, from the
class table of run route_gates_4 (make signoff-checks) with its SS and FF
parasitics.

====  =======  ========  =======  ========  =======
Bank  Class    SS setup  SS hold  FF setup  FF hold
====  =======  ========  =======  ========  =======
0     read     +262.3    +81.1    +591.5    +14.7
0     forward  +261.7    +93.4    +591.0    +42.4
0     compare  +234.4    +90.8    +578.6    +40.6
1     read     +291.4    +72.4    +610.7    +12.0
1     forward  +337.4    +114.6   +631.4    +53.9
1     compare  +252.3    +99.5    +587.8    +47.7
2     read     +228.9    +70.0    +571.3    +11.4
2     forward  +270.4    +112.9   +590.4    +53.7
2     compare  +227.4    +91.8    +565.0    +42.8
3     read     +244.0    +69.3    +582.3    +13.8
3     forward  +304.2    +116.3   +609.7    +56.4
3     compare  +267.2    +98.4    +586.8    +46.4
====  =======  ========  =======  ========  =======

The read class's worst setup is always the read data to ``write_data`` and
its worst hold the macro's write port. The forward class's worst hold
starts at ``last_word``, except in bank 0 at SS, where it starts at
``older_word``. The compare class's worst setup ends at ``write_data`` and
its worst hold at a select.

The summary line and the class table give different figures because they
cover different paths. The summary line covers ``write_data`` to
``write_data`` only, and its hold is the scan link from ``write_data[54]``
to the scan input of ``write_data[61]`` in bank 3 at both corners. The
class table covers the functional paths of the read, forward and compare
classes. Both are compared below in ps, worst over the four banks, for
run route_gates_4 (make signoff-checks) and release 1.0's route_full_7.

========================  ================================  ===============  ===============
Figure                    Paths                             route_gates_4    route_full_7
                                                            SS / FF          SS / FF
========================  ================================  ===============  ===============
Summary line, setup       ``write_data`` to ``write_data``  +261.7 / +590.4  +251.7 / +585.2
Summary line, hold        scan link from ``write_data`` to  +39.6 / +13.3    +36.1 / +12.7
                          the next scan input
Class table, worst setup  read, forward and compare         +227.4 / +565.0  +251.7 / +580.9
Class table, worst hold   read, forward and compare         +69.3 / +11.4    +60.8 / +12.6
========================  ================================  ===============  ===============

At SS the scan link's hold is below every functional hold. At FF the write
ports of banks 1 and 2 (+12.0 and +11.4 ps) are below the scan link
(+13.3 ps).

4. What holds the margin
========================

The sum macros are clocked from a buffer each, tapped from the aggregation
clock gate's tree (run record route_first). In route_gates_4 every macro is
clocked ahead of its read data registers, by 14.5 to 19.4 ps at SS on late
arrivals and by 9.3 to 14.3 ps on early ones. Each lead is the mean clock
arrival at the bank's 64 ``stage3_read_word`` registers less the arrival at
the macro's read clock pin, and bank 2 has the smallest on both. Measured
the same way, the macros of release 1.0 led by 20.3 to 30.5 ps and 12.8 to
20.9 ps.

The flow aims each macro clock pin 20 ps ahead of the mean late arrival of
the 144 registers that talk to the macro. Its macro clock report at the
clock tree stage gives the leads of the read clock pins below (ps, SS,
late arrival).

====  =============  ============  ============================================
Bank  route_gates_4  route_full_7  Buffer and tap, route_gates_4
====  =============  ============  ============================================
0     17.7           23.3          BUFx12f on a first-level buffer of the tree
1     18.5           30.6          BUFx6f on a first-level buffer of the tree
2     16.3           23.0          BUFx6f on a first-level buffer of the tree
3     17.1           28.9          BUFx6f on a first-level buffer of the tree
====  =============  ============  ============================================

The read data is registered before the mux, so the lead acts only on the
macro stages, which have 695.1 to 704.6 ps (read) and 682.3 to 698.2 ps
(write port) of setup slack at SS. It adds to the hold of the write port,
the smallest functional hold of the loop, and is paid for in read hold
(140.0 to 157.9 ps at SS). The write port's worst setup path carries one
or two hold buffers in each bank. Its worst hold path at FF carries none,
only the inverter in front of the data pin.

The four macros sit in two facing columns in the east third, each on an
open M7 band (block specification, section 6.2), with the bank logic
between their pin edges. The wires of the worst path add 14.2 ps in all
(9.6 ps at release 1.0), 12.1 ps of it on the three nets that carry the
halving decision to 52, 20 and 16 loads. No run has placed a bank under a
reserved band, so that cost is not measured.

The Ling adder keeps its prefix nodes, so it stays four cells deep on all
three paths (124.2 to 132.9 ps above, about an eighth of the cycle) and is
not rebuilt as a ripple chain. The selects are copied for each 16-bit
field, so the worst path's select register drives 17 loads. The RTL also
keeps a copy of the halving decision for each field, but synthesis joins
the four copies in both releases. Each bank of the synthesized netlist of
route_gates_4 has one halving decision net with 69 to 71 loads, and repair
then splits it with buffers, as on the worst path above.

5. What would consume it
========================

The items below have taken margin from the add stage, each with the run
that measured it.

=====================================================  ===========================  ==================
Item                                                   Figure                       Run
=====================================================  ===========================  ==================
Another synthesis and repair of the same bank RTL      worst +227.4 ps at SS,       route_gates_4,
                                                       against +251.7 and           route_full_7,
                                                       +188.8 ps                    route_full_6
Halving decision, bank 2 against bank 1                268.2 against 188.6 ps       route_gates_4
One select register and one halving net for 64 bits    361 ps, loop at -13.3 ps     synth_first_lanes8
Clock skew of the worst path after the common path     28.2 ps (24.6 ps at          route_gates_4,
                                                       release 1.0)                 route_full_7
=====================================================  ===========================  ==================

The carry out and halving decision is the largest stage on the forward and
read data paths (the halving figures above are those of each bank's worst
forward path), and its depth depends on the gates that synthesis and
repair choose. In route_full_6 it took 320.2 ps in bank 0, and that
layout's worst loop path (bank 0, ``select_read`` to ``write_data``) had
63 ps less than route_full_7's. In route_gates_4 the worst path is again a
select path. Its select register drives 17 loads (126.1 ps clock to
output), which with the slower mux and adder that follow costs 70.8 ps more
than the forward path up to the adder's output. The select path and the
read data path then share the halving decision of bank 2, whose last cell,
an INVx1 with 16 loads, takes 77.2 ps. The select register is also
clocked 28.2 ps later than ``write_data[34]`` after the common path, 3.6 ps
more than on the worst path of release 1.0. At FF the write port's hold
(11.4 to 14.7 ps, against 12.6 to 15.4 ps at release 1.0) is what a later
hold repair or clock change would take first.

6. Estimates
============

The macros have a typical view only, with a 10% derate. Every figure of a
path that starts at a macro output or ends at a macro input rests on that
view and is an estimate: the read class hold at SS and FF, the macro read
and write port figures of sections 2 and 4, and the macro clock lead. The
other figures (every setup column and the forward and compare hold) are
timed from register to register on the kit's SS and FF cell views.
