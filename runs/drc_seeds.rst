.. ===========================================================================
.. drc_seeds.rst : DRC of the closure layout on further windows
.. ===========================================================================

=============================================
DRC of the closure layout on further windows
=============================================

1. Run
======

The sign-off DRC deck runs on 98 of the 486 windows of the die, drawn by a
seed. Besides the draw of the whole runs (default seed), the drc check
alone was run ten more times on the GDS of layout route_full_7, with seeds
2 to 11 and an output folder each, at four threads:

::

    signoff run signoff/kamacite_dnr.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN

All ran in the working checkout on one GDS file (SHA-256 778b7bbc...,
the GDS that the release run release_1_0 read), whose DEF and netlist are
byte for byte those of the clean builds of route_full_7; the GDS files
differ only in the structures' time stamps. Seeds 2 and 3 ran at commit
8b0b3a2 beside the whole run signoff_full_4, seeds 4 and 5 at commit
9656184 beside release_1_0, and seeds 6 to 11, two at a time, at commit
091e0bc beside CI and the clean-checkout release run. Each took 32 to 39
minutes and at most 4.4 GB.

2. Results
==========

Each run passed its three items, with no marker outside the rule classes
that stock blocks break too. The table gives each draw's markers.

========  ========  ===========  ====================  ==============  =================
Draw      Windows   Violations   Stock-class markers   Stock classes   Wall time
========  ========  ===========  ====================  ==============  =================
default   98        0            62,290                14              in the whole run
2         98        0            62,921                13              34 min 55 s
3         98        0            64,729                14              31 min 38 s
4         98        0            64,935                13              36 min 49 s
5         98        0            64,055                13              36 min 53 s
6         98        0            63,656                14              39 min 14 s
7         98        0            63,265                14              38 min 55 s
8         98        0            65,427                13              38 min 39 s
9         98        0            64,837                13              38 min 31 s
10        98        0            61,614                13              36 min 28 s
11        98        0            63,637                13              36 min 19 s
========  ========  ===========  ====================  ==============  =================

The report lines of seed 11:

::

    PASS  drc          3 of 3 items passed, 2173 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 63637 markers lie in 13 rules that stock blocks break too, and are not judged

The stock classes are the spacing rules of the cells' local interconnect
and first metal (LIG.S.4-5, LIG.LISD.S.7, M1.S.2, V0.S.1, GATE.S.1), of
M4 and M5 (M4.S.3, M4.S.4, M4.S.5, M5.S.5), and the deck's auxiliary via
rules V2.M3, V4.M5, V5.M6, V6.M7 and V7.M8 .AUX.2. The draws with 13
classes drew no window with a GATE.S.1 marker.

3. Windows drawn
================

The windows form a grid of 27 columns by 18 rows over the die (about
9.67 x 9.72 um each), named column/row from the south-west corner.
scripts/drc_windows.py placed each window from its GDS in the check's
folder (the middle of its clipped M3 extent across and of its clipped M2
extent up) and wrote the lists below:

::

    drc_windows.py --die 261.198 174.960 --grid 27 18 default=FOLDER seed2=FOLDER ... seed11=FOLDER

The default draw was read from the folder of signoff_full_4; the folder of
release_1_0 gives the same 98 windows.

Default seed (signoff_full_4, signoff_full_5 and release_1_0 drew the same windows):

::

    0/9 1/8 1/10 1/13 2/6 2/11 2/16 3/4 3/10 3/12 4/5 4/7 5/6 5/7 5/10
    6/6 6/12 6/14 7/3 7/7 7/9 7/13 7/14 8/2 8/11 8/15 9/2 9/4 9/6 9/8
    9/9 9/11 9/14 9/17 10/3 10/7 10/10 10/16 11/9 11/14 11/16 12/7
    12/8 12/11 13/9 13/13 13/15 13/16 13/17 14/11 14/16 15/0 15/4 15/5
    15/11 15/14 16/0 16/3 16/7 16/8 16/12 16/14 16/15 16/16 17/1 17/3
    17/4 18/1 18/2 18/4 18/13 18/17 19/0 19/9 19/10 19/11 19/12 19/16
    20/3 20/7 20/9 20/17 21/2 22/1 22/8 22/9 22/10 23/4 23/6 23/13
    24/0 24/2 25/4 25/11 26/0 26/5 26/7 26/13

Seed 2:

::

    0/3 0/4 1/9 1/10 1/13 2/2 2/3 2/8 2/10 2/11 2/13 3/2 3/4 3/5 3/11
    3/12 3/13 3/14 4/10 4/11 5/4 5/6 5/14 6/2 6/5 6/7 6/8 6/13 7/2 7/6
    7/7 7/9 7/13 7/14 7/15 8/6 8/8 8/12 8/13 8/14 8/15 8/16 8/17 9/14
    10/7 10/11 10/14 11/7 11/13 11/16 12/5 12/7 12/12 12/13 13/14
    13/15 14/7 14/8 14/10 14/12 14/13 15/12 15/14 15/17 16/2 16/8
    16/12 16/15 17/1 17/3 17/13 18/0 18/2 18/4 18/7 19/2 19/4 19/11
    19/16 20/1 20/8 20/13 20/14 21/15 22/2 22/10 22/12 22/13 22/14
    23/10 23/15 24/1 24/11 24/15 24/17 25/1 25/10 26/13

Seed 3:

::

    0/6 1/12 1/13 1/14 2/5 2/8 2/12 2/14 2/15 3/9 3/11 4/3 4/4 4/11
    4/13 4/14 5/4 5/11 6/3 6/6 6/7 6/13 7/5 7/15 8/3 8/4 8/17 9/2 9/7
    9/14 10/6 10/8 10/12 10/14 11/8 11/9 11/12 11/13 11/14 11/15 12/8
    12/9 12/11 12/13 12/14 12/15 12/16 12/17 13/5 13/6 13/17 14/6 14/8
    14/11 14/12 14/15 14/17 15/2 15/6 15/9 15/10 15/11 16/6 16/7 16/8
    16/11 17/1 17/3 17/14 17/15 18/3 18/4 18/10 18/14 19/4 19/6 19/11
    20/2 20/5 20/9 20/12 20/14 21/2 21/9 22/4 22/13 22/16 23/2 23/4
    23/8 23/15 24/0 24/1 24/7 25/0 25/5 25/17 26/0

Seed 4:

::

    0/8 0/11 0/12 1/2 1/8 1/9 1/10 1/11 2/9 2/11 2/14 3/5 3/7 4/2 4/6
    4/12 5/2 5/5 5/12 5/14 6/3 6/9 6/11 6/13 6/15 7/3 7/4 7/11 7/14
    8/4 8/5 8/6 8/7 8/12 8/13 8/14 9/5 9/7 9/8 9/14 10/10 10/13 10/16
    10/17 11/6 11/13 11/14 11/15 12/6 12/7 12/10 12/11 12/14 13/8
    13/12 14/12 14/14 14/15 14/17 15/8 15/12 15/13 15/14 15/15 15/16
    15/17 16/0 16/3 16/4 16/6 16/12 16/14 16/17 17/1 17/15 17/16 18/5
    18/10 19/1 19/13 19/14 20/5 20/8 20/11 21/1 21/2 22/7 22/9 22/10
    22/11 25/5 25/13 25/15 25/16 26/1 26/2 26/6 26/8

Seed 5:

::

    0/6 0/10 0/11 1/10 1/14 2/3 2/11 2/14 3/2 3/4 3/7 4/6 4/12 4/13
    5/4 5/10 5/12 6/2 6/5 6/7 6/10 7/3 7/4 7/14 7/16 8/2 8/5 8/6 8/7
    8/8 8/15 9/1 9/2 9/7 9/8 9/10 9/13 9/14 10/5 11/8 11/9 11/11 11/12
    11/15 11/16 12/6 12/12 12/17 13/8 13/14 13/15 13/17 14/11 14/12
    14/14 14/16 15/11 15/13 15/14 16/0 16/5 16/6 16/8 16/12 16/15
    16/17 17/2 17/8 17/15 18/4 18/8 18/10 18/14 18/16 18/17 19/5 19/11
    19/13 20/10 20/13 20/15 20/16 21/13 21/15 22/1 22/3 22/16 23/14
    24/1 24/11 24/15 24/16 25/7 25/9 25/10 25/14 25/15 26/7

Seed 6:

::

    1/5 1/13 2/8 2/12 2/13 3/2 3/7 3/11 4/7 5/7 5/11 5/12 5/14 6/0
    6/10 6/12 6/13 6/16 7/2 7/8 7/12 7/16 8/5 8/6 8/11 9/2 9/4 9/16
    10/6 10/11 10/15 11/6 11/8 11/10 11/11 11/14 11/15 12/5 12/6 12/7
    12/16 13/5 13/10 13/13 13/14 13/17 14/12 14/15 14/16 14/17 15/8
    15/9 15/11 15/12 15/13 15/14 15/16 16/2 16/3 16/8 16/13 16/15 17/1
    17/7 17/14 17/17 18/2 18/9 18/14 19/0 19/10 19/11 19/13 19/14
    19/16 19/17 20/0 20/6 20/9 20/16 22/5 22/16 23/2 23/4 23/9 23/11
    23/14 24/2 24/8 25/0 25/3 25/7 25/9 25/10 25/16 26/2 26/3 26/11

Seed 7:

::

    0/7 1/0 1/3 1/15 2/2 2/10 2/14 3/7 3/13 4/12 4/13 5/4 5/10 5/13
    6/1 6/5 6/10 6/13 6/14 7/2 7/16 8/8 9/9 9/10 9/14 9/15 9/16 10/0
    10/8 10/11 11/10 11/12 11/13 11/14 11/17 12/14 13/10 13/11 13/14
    13/16 14/5 14/7 14/11 14/15 15/8 15/12 15/14 15/15 15/16 16/0 16/1
    16/3 16/12 16/17 17/1 17/3 17/4 17/11 17/15 18/1 18/5 18/6 18/7
    18/9 18/10 18/13 18/15 19/0 19/3 19/14 19/16 20/8 20/10 20/13
    20/16 21/1 21/2 21/4 21/14 22/1 22/5 22/9 22/14 23/4 23/6 23/12
    23/15 24/2 24/3 24/10 25/2 25/7 25/8 25/9 26/4 26/5 26/6 26/16

Seed 8:

::

    0/4 0/5 0/11 0/12 1/3 1/4 1/11 1/12 1/14 2/9 2/16 3/4 3/10 4/4 4/7
    4/11 4/16 5/5 5/7 5/10 5/17 6/3 6/6 7/3 7/7 7/12 7/14 8/7 8/8 8/12
    9/8 9/12 9/16 10/6 10/10 10/15 11/5 11/9 11/10 11/13 11/16 12/9
    12/11 12/13 12/14 12/15 12/16 13/11 13/14 13/15 13/16 14/11 14/12
    14/14 14/15 14/16 14/17 15/2 15/8 15/10 15/12 16/0 16/2 16/5 16/10
    16/11 16/12 16/13 16/14 16/16 17/0 17/4 17/8 17/15 18/7 18/10
    18/14 19/7 19/8 20/1 20/10 20/13 20/14 20/17 22/2 22/11 23/0 24/2
    24/3 24/13 24/16 25/10 25/13 25/17 26/4 26/8 26/12 26/13

Seed 9:

::

    0/8 0/11 1/9 1/14 2/2 2/5 2/7 2/9 2/10 2/12 3/2 3/4 3/10 3/13 3/14
    4/12 5/14 6/5 6/6 6/12 7/3 7/7 8/1 8/8 8/13 8/14 9/4 10/1 10/10
    10/12 10/17 11/1 11/3 11/4 11/5 11/14 11/16 11/17 12/5 12/6 12/11
    12/14 12/15 12/16 13/5 13/13 13/14 13/16 14/5 14/8 14/13 14/14
    14/15 15/1 15/5 15/12 15/14 15/16 16/3 16/4 16/6 16/8 16/12 16/13
    16/15 17/0 17/5 17/13 17/14 18/3 18/5 18/6 18/9 18/11 18/15 19/8
    19/11 19/12 19/13 20/5 20/15 20/16 21/1 21/5 21/14 22/1 22/7 22/13
    22/15 23/2 23/14 24/13 24/14 24/15 25/4 25/9 25/12 26/15

Seed 10:

::

    0/4 0/5 0/8 0/12 1/8 2/3 2/4 2/6 3/10 4/4 4/10 5/4 5/7 5/10 5/12
    5/14 6/4 6/10 6/11 6/12 7/1 7/3 7/4 7/15 8/1 8/7 8/11 8/14 8/15
    9/10 9/11 9/14 9/16 10/12 10/15 11/8 11/16 12/8 12/9 12/10 12/11
    12/14 13/5 13/11 13/15 14/6 14/8 14/10 14/11 14/12 14/13 14/15
    14/16 14/17 15/3 15/7 15/8 15/9 15/13 16/2 16/3 16/5 16/7 16/13
    16/15 17/2 17/9 17/11 17/12 17/13 18/0 18/3 18/10 19/6 19/7 19/8
    19/14 20/4 20/12 20/13 21/0 21/4 21/14 22/1 22/4 22/5 22/13 22/15
    23/9 23/14 24/0 24/9 24/10 24/12 24/17 25/6 25/7 26/15

Seed 11:

::

    1/3 1/7 1/8 1/12 2/2 3/7 3/8 3/12 3/13 4/3 4/5 5/2 5/4 5/5 6/9
    6/10 6/14 7/4 7/6 7/11 7/12 7/13 8/0 8/3 8/10 9/0 9/4 9/5 9/15
    10/4 10/9 10/10 10/12 10/13 10/15 11/9 11/11 11/14 11/17 12/6
    12/10 12/15 13/5 13/10 13/12 13/14 13/16 13/17 14/10 14/13 14/15
    15/4 15/6 15/9 15/10 15/11 15/12 15/14 15/16 16/7 16/9 16/10 16/11
    16/13 16/16 16/17 17/5 17/6 17/16 18/5 19/1 19/2 19/3 19/5 19/9
    19/13 19/15 20/0 20/1 20/6 20/7 21/3 21/16 22/6 22/11 22/14 23/0
    23/7 23/9 23/11 23/12 23/13 25/4 25/12 25/17 26/5 26/7 26/10

Windows that two draws share:

::

    default and seed2: 28
    default and seed3: 22
    default and seed4: 21
    default and seed5: 28
    default and seed6: 26
    default and seed7: 25
    default and seed8: 27
    default and seed9: 23
    default and seed10: 22
    default and seed11: 22
    seed2 and seed3: 25
    seed2 and seed4: 22
    seed2 and seed5: 31
    seed2 and seed6: 24
    seed2 and seed7: 24
    seed2 and seed8: 23
    seed2 and seed9: 27
    seed2 and seed10: 22
    seed2 and seed11: 14
    seed3 and seed4: 21
    seed3 and seed5: 27
    seed3 and seed6: 29
    seed3 and seed7: 19
    seed3 and seed8: 27
    seed3 and seed9: 21
    seed3 and seed10: 26
    seed3 and seed11: 18
    seed4 and seed5: 32
    seed4 and seed6: 25
    seed4 and seed7: 28
    seed4 and seed8: 29
    seed4 and seed9: 29
    seed4 and seed10: 22
    seed4 and seed11: 24
    seed5 and seed6: 30
    seed5 and seed7: 27
    seed5 and seed8: 28
    seed5 and seed9: 25
    seed5 and seed10: 26
    seed5 and seed11: 15
    seed6 and seed7: 28
    seed6 and seed8: 20
    seed6 and seed9: 28
    seed6 and seed10: 26
    seed6 and seed11: 24
    seed7 and seed8: 25
    seed7 and seed9: 27
    seed7 and seed10: 22
    seed7 and seed11: 23
    seed8 and seed9: 26
    seed8 and seed10: 30
    seed8 and seed11: 21
    seed9 and seed10: 27
    seed9 and seed11: 23
    seed10 and seed11: 15

4. Not checked
==============

The eleven draws together cover 403 of the 486 windows. These 83 were in
no draw:

::

    0/0 0/1 0/2 0/13 0/14 0/15 0/16 0/17 1/1 1/6 1/16 1/17 2/0 2/1
    2/17 3/0 3/1 3/3 3/6 3/15 3/16 3/17 4/0 4/1 4/8 4/9 4/15 4/17 5/0
    5/1 5/3 5/8 5/9 5/15 5/16 6/17 7/0 7/10 7/17 8/9 9/3 10/2 11/0
    11/2 12/0 12/1 12/2 12/3 12/4 13/0 13/1 13/2 13/3 13/4 13/7 14/0
    14/1 14/2 14/3 14/4 14/9 17/10 18/12 21/6 21/7 21/8 21/10 21/11
    21/12 21/17 22/0 22/17 23/1 23/3 23/5 23/16 23/17 24/4 24/5 24/6
    26/9 26/14 26/17

Eleven independent draws of 98 windows, each window equally likely,
would leave about 41 windows out; 83 were left out, and they gather along
the die's edges and in columns 12 to 14 of rows 0 to 4. The draw is the
sign-off command's; why it favours some windows was not looked into. The
macros are black boxes with only their LEF pins, so their inside is not
checked.

Release 1.1 layouts
===================

On route_gates_3 the draws were the whole run's own and one with seed 2,
168 of 486 windows, all clean. The final layout route_gates_4 was drawn
29 times: the whole runs' own draw (the default seed, which drew the same
windows in record_gates_4, release_1_1 and the clean-checkout run of
release_1_1) and the drc check alone with
seeds 2 to 10, 21 to 27, 31 to 36 and 41 to 46, each with its own output
folder, at four threads, two to four at a time beside the release runs:

::

    signoff run signoff/kamacite_dnr.toml --only drc --seed N -j 4 --out build/signoff/drc_gates4_seedN

Each took 27 to 38 minutes and at most 3.9 GB. Three more draws (seeds
11, 28 and 37) were stopped unfinished at the end of the session's time
for draws and are not counted. Every counted draw passed its three items
with no marker outside the stock rule classes.

==========  ===========  ====================  ==============  =================
Draw        Violations   Stock-class markers   Stock classes   Wall time
==========  ===========  ====================  ==============  =================
default     0            60,812                14              in the whole runs
2           0            62,592                14              30 min 28 s
3           0            60,734                14              28 min 35 s
4           0            63,021                13              29 min 21 s
5           0            60,491                13              30 min 49 s
6           0            62,205                14              27 min 7 s
7           0            60,314                13              29 min 33 s
8           0            61,554                14              37 min 41 s
9           0            62,171                14              33 min 7 s
10          0            60,318                14              35 min 31 s
21          0            63,226                13              30 min 15 s
22          0            62,585                14              30 min 54 s
23          0            63,129                14              27 min 14 s
24          0            61,448                13              31 min 9 s
25          0            62,849                13              38 min 9 s
26          0            63,555                14              32 min 31 s
27          0            60,416                14              35 min 4 s
31          0            63,283                13              31 min 12 s
32          0            62,861                13              27 min 3 s
33          0            61,737                14              29 min 46 s
34          0            60,651                14              36 min 41 s
35          0            63,493                13              34 min 32 s
36          0            63,114                13              35 min 10 s
41          0            63,983                14              30 min 0 s
42          0            63,655                13              27 min 34 s
43          0            63,563                14              32 min 9 s
44          0            59,620                13              36 min 35 s
45          0            61,016                13              33 min 1 s
46          0            60,570                14              36 min 37 s
==========  ===========  ====================  ==============  =================

The windows were counted with ``scripts/drc_windows.py``, which now also
reads the routed DEF and the macros' LEF files and gives each window's
share of macro area and the standard cells placed in it (by cell origin):

::

    $PYTHON_EXE scripts/drc_windows.py --die 261.198 174.960 --grid 27 18 \
        --def build/flow/final/kamacite_dnr.def --lef LEF ... default=FOLDER seed2=FOLDER ...

The 29 draws cover 419 of the 486 windows. Counted by the standard cells
in each window, they are these.

====================  =======  =======  ===================================
Standard cells        Windows  Covered  Release 1.0, eleven draws (covered)
====================  =======  =======  ===================================
None                  65       15       51 (6)
1 to 20               30       19       11 (4)
21 to 100             34       29       20 (11)
101 to 200            80       79       56 (48)
201 or more           277      277      348 (334)
====================  =======  =======  ===================================

The fewer cells a window holds, the less often a draw reaches it.
Every window with more than 200 cells was checked, and all but one with
more than 100. Of the 67 windows that no draw reached, 50 hold no
standard cell: 32 lie over half inside a macro, which the deck takes as a
black box, 2 more partly under one, and 16 are core area where no cell
was placed at 51.6% utilisation (8 of them in rows 16 and 17 of columns
16 to 21 on the north edge, the others single windows). The other 17 hold 1 to 135 cells, and 8 of them lie on the
die's edges. The 67 windows, as column/row from the south-west corner,
are these.

::

    0/0 0/1 0/2 0/10 0/11 0/16 0/17 1/1 1/16 2/14 3/0 3/1 3/16 3/17
    4/1 4/8 4/9 5/0 5/8 8/0 11/0 12/0 12/1 12/2 12/3 12/4 13/0 13/1
    13/2 13/3 13/4 14/0 14/1 14/2 14/3 14/4 14/9 14/10 14/12 15/17
    16/17 17/16 17/17 18/16 19/16 19/17 20/16 20/17 21/0 21/7 21/10
    21/11 21/12 21/13 21/14 21/15 21/16 22/0 23/0 23/5 24/0 25/0 25/13
    25/14 26/0 26/11 26/14

How the sign-off command draws its windows was not looked into; the
figures above are only what the draws show. The release 1.0 column is the
same count on the eleven draws of route_full_7 above, which shows the same
pattern.
