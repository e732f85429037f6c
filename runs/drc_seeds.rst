.. ===========================================================================
.. drc_seeds.rst : DRC of the closure layout on further windows
.. ===========================================================================

=============================================
DRC of the closure layout on further windows
=============================================

1. Run
======

The sign-off DRC deck runs on 98 of the 486 windows of the die, drawn by a
seed. Besides the draw of the whole run signoff_full_4 (default seed), the
drc check alone was run four more times on the GDS of layout route_full_7,
with seeds 2 to 5 and an output folder each:

::

    signoff run signoff/kamacite_dnr.toml --only drc --seed 2 -j 4 --out build/signoff/drc_seed2
    signoff run signoff/kamacite_dnr.toml --only drc --seed 3 -j 4 --out build/signoff/drc_seed3
    signoff run signoff/kamacite_dnr.toml --only drc --seed 4 -j 4 --out build/signoff/drc_seed4
    signoff run signoff/kamacite_dnr.toml --only drc --seed 5 -j 4 --out build/signoff/drc_seed5

Both ran on the GDS of the working checkout at commit 8b0b3a2, whose DEF
and netlist are byte for byte those of the clean build of route_full_7;
the two GDS files differ only in the structures' time stamps. Each run
took about 32 to 35 minutes beside the whole run. Seeds 4 and 5 ran side
by side at commit 9656184, on the same GDS, beside the release run
release_1_0; each took about 37 minutes and 4.4 GB.

2. Results
==========

Each run passed its three items, with no marker outside the rule classes
that stock blocks break too. The table gives each draw's markers.

=====================  ================  ===========  ===========  ===========  ===========
Figure                 default (whole)   seed 2       seed 3       seed 4       seed 5
=====================  ================  ===========  ===========  ===========  ===========
Windows checked        98                98           98           98           98
Violations             0                 0            0            0            0
Stock-class markers    62,290            62,921       64,729       64,935       64,055
Stock classes seen     14                13           14           13           13
Wall time              in the whole run  34 min 55 s  31 min 38 s  36 min 49 s  36 min 53 s
=====================  ================  ===========  ===========  ===========  ===========

The report lines of seed 3:

::

    PASS  drc          3 of 3 items passed, 1895 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 64729 markers lie in 14 rules that stock blocks break too, and are not judged

The stock classes are the spacing rules of the cells' local interconnect
and first metal (LIG.S.4-5, LIG.LISD.S.7, M1.S.2, V0.S.1, GATE.S.1), of
M4 and M5 (M4.S.3, M4.S.4, M4.S.5, M5.S.5), and the deck's auxiliary via
rules V2.M3, V4.M5, V5.M6, V6.M7 and V7.M8 .AUX.2. Seeds 2, 4 and 5 drew
no window with a GATE.S.1 marker.

The report lines of seed 4:

::

    PASS  drc          3 of 3 items passed, 2204 s
            note: the deck ran on 98 of the die's 486 windows; --seed draws others
            note: 64935 markers lie in 13 rules that stock blocks break too, and are not judged

3. Windows drawn
================

The windows form a grid of 27 columns by 18 rows over the die (about
9.67 x 9.72 um each). Each window is named below as column/row, counted
from the south-west corner. The positions were read from each window's
GDS in the check's folder (the middle of its clipped M3 extent across and
of its clipped M2 extent up). The first three draws share 28 (default
and 2), 22 (default and 3) and 25 (2 and 3) windows, and together cover
226 of the 486 windows. Seed 4 shares 21, 22, 21 and 32 windows with the
default draw and seeds 2, 3 and 5; seed 5 shares 28, 31 and 27 with the
default draw and seeds 2 and 3. All five draws together cover 301 of the
486 windows.

Default seed, whole run signoff_full_4:

::

    0/9 1/8 1/10 1/13 2/6 2/11 2/16 3/4 3/10 3/12 4/5 4/7 5/6 5/7 5/10
    6/6 6/12 6/14 7/3 7/7 7/9 7/13 7/14 8/2 8/11 8/15 9/2 9/4 9/6 9/8
    9/9 9/11 9/14 9/17 10/3 10/7 10/10 10/16 11/9 11/14 11/16 12/7 12/8
    12/11 13/9 13/13 13/15 13/16 13/17 14/11 14/16 15/0 15/4 15/5 15/11
    15/14 16/0 16/3 16/7 16/8 16/12 16/14 16/15 16/16 17/1 17/3 17/4
    18/1 18/2 18/4 18/13 18/17 19/0 19/9 19/10 19/11 19/12 19/16 20/3
    20/7 20/9 20/17 21/2 22/1 22/8 22/9 22/10 23/4 23/6 23/13 24/0 24/2
    25/4 25/11 26/0 26/5 26/7 26/13

Seed 2:

::

    0/3 0/4 1/9 1/10 1/13 2/2 2/3 2/8 2/10 2/11 2/13 3/2 3/4 3/5 3/11
    3/12 3/13 3/14 4/10 4/11 5/4 5/6 5/14 6/2 6/5 6/7 6/8 6/13 7/2 7/6
    7/7 7/9 7/13 7/14 7/15 8/6 8/8 8/12 8/13 8/14 8/15 8/16 8/17 9/14
    10/7 10/11 10/14 11/7 11/13 11/16 12/5 12/7 12/12 12/13 13/14 13/15
    14/7 14/8 14/10 14/12 14/13 15/12 15/14 15/17 16/2 16/8 16/12 16/15
    17/1 17/3 17/13 18/0 18/2 18/4 18/7 19/2 19/4 19/11 19/16 20/1 20/8
    20/13 20/14 21/15 22/2 22/10 22/12 22/13 22/14 23/10 23/15 24/1
    24/11 24/15 24/17 25/1 25/10 26/13

Seed 3:

::

    0/6 1/12 1/13 1/14 2/5 2/8 2/12 2/14 2/15 3/9 3/11 4/3 4/4 4/11 4/13
    4/14 5/4 5/11 6/3 6/6 6/7 6/13 7/5 7/15 8/3 8/4 8/17 9/2 9/7 9/14
    10/6 10/8 10/12 10/14 11/8 11/9 11/12 11/13 11/14 11/15 12/8 12/9
    12/11 12/13 12/14 12/15 12/16 12/17 13/5 13/6 13/17 14/6 14/8 14/11
    14/12 14/15 14/17 15/2 15/6 15/9 15/10 15/11 16/6 16/7 16/8 16/11
    17/1 17/3 17/14 17/15 18/3 18/4 18/10 18/14 19/4 19/6 19/11 20/2
    20/5 20/9 20/12 20/14 21/2 21/9 22/4 22/13 22/16 23/2 23/4 23/8
    23/15 24/0 24/1 24/7 25/0 25/5 25/17 26/0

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

4. Not checked
==============

185 of the 486 windows were in none of the five draws. The macros are
black boxes with only their LEF pins, so their inside is not checked.
