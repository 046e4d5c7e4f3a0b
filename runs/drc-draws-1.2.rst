DRC draws of the final layouts of release 1.2
=============================================

The sign-off checks a die of over 36 windows on 36 of them or a fifth, drawn
by its seed: 36 of the slice's 110 windows and 226 of the top's 1,128. The
specification asks for no marker. These runs draw more windows of the final
layouts of release 1.2, whose 6_final.def and 6_final.gds (MD5 checked before
and after the draws) equal those of the release run.

Commands
--------

Each draw has its own output folder, two threads, and ran beside others:

.. code-block:: sh

   signoff run signoff/crb_slice.toml -j 2 --only drc --seed N --out DIR   # N = 1 to 31
   signoff run signoff/crb_top.toml -j 2 --only drc --seed N --out DIR     # N = 1 to 3

The default draws are those of the record runs (s12/slice-record and
s12/top-record in runs/README.rst). ``scripts/drc_windows.py`` placed every
clip of every draw in its window and listed them
(``runs/drc-windows/crb_slice.txt`` and ``crb_top.txt``, generated). The
sign-off cuts the die evenly into as many columns and rows as its sides hold
10 um, rounded up (the clips' edges show it): the slice into 11 by 10 windows
of 9.769 by 9.882 um, the top into 47 by 24 of 9.996 by 9.697 um.

Results
-------

Every draw passed: no marker of a rule that the sign-off judges. The sign-off
leaves the markers of rules that stock blocks break unjudged (11 rules in the
slice, 18 at the top) and lists them in each run's violations.txt.

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - time a draw (-j 2)
     - result
     - windows drawn
   * - slice
     - default and ``--seed 1`` to ``31`` (32 draws)
     - 675 to 998 s
     - pass, every draw
     - 105 of 110
   * - top
     - default and ``--seed 1`` to ``3`` (4 draws)
     - 5,976 to 6,162 s
     - pass, every draw
     - 548 of 1,128

New windows per slice draw: 36 (default), then 23, 13, 7, 7, 5, 3, 4, 1, 0,
1, 1, 2, and none from ``--seed 13`` on except ``--seed 18`` (2). New windows
per top draw: 226, 125, 106, 91.

Windows the slice's draws did not reach
----------------------------------------

After 32 draws, five slice windows were never drawn, all on the die's west and
east edges over a register file:

.. list-table::
   :header-rows: 1

   * - column, row
     - window (um)
     - what lies in it
   * - 0, 7 and 0, 9
     - (0, 69.174) to (9.769, 79.056); (0, 88.938) to (9.769, 98.82)
     - ``u_sym_mem``'s register file, its pins and the router's wires into
       them, grid straps and vias
   * - 10, 6
     - (97.691, 59.292) to (107.46, 69.174)
     - ``u_bin_mem``'s register file from y = 64.1 um, rows of cells below it
   * - 10, 8 and 10, 9
     - (97.691, 79.056) to (107.46, 88.938); (97.691, 88.938) to (107.46, 98.82)
     - ``u_bin_mem``'s register file, its pins and wires, grid straps and vias

If each draw took 36 of the 110 windows alike, a given window would stay
undrawn after 32 draws with a chance of (74/110)^32, about 3 in a million. The
draws evidently do not reach these five: the limit is the command's, not the
layout's. The item stays open as a ``tool:`` item in the README. The sign-off's
drc passes, so a row in signoff/pending would be stale and fail, and none was
added.

The top's four draws reached 548 windows, fewer than the 666 that four draws of
a fifth each would reach on average if alike. The top was drawn with
``--seed 1`` to ``3`` only, each draw taking over an hour and a half.

Stand-in on the five windows
----------------------------

``make drc-stand-in-slice`` (``scripts/drc_stand_in.py``) runs the flow's
KLayout deck for ASAP7, as installed, on each window never drawn: a flat clip
of the routed GDS with every shape that touches the window grown by 1 um, and
the register files' LEF pins drawn as metal (their obstructions are not drawn;
the GDS holds the register files as empty cells). Only markers inside the
window count. A marker that the deck also finds on the register files' pins
alone, at the same place and by the same rule, lies between two pins of one
abstract and is counted apart; so are markers of the rules that the sign-off's
own run of the slice lists as unjudged. Any other marker fails the check.

Result on the final slice (run of this record, commit given in
runs/README.rst, row s12/slice-drc-stand-in):

.. code-block:: text

   column 10 row 6 (97.691, 59.292) to (107.46, 69.174): 29321 shapes, 58 register-file pin shapes; markers judged 0, of unjudged rules 718, the abstracts' own 51, outside the window 129
   column 0 row 7 (0.0, 69.174) to (9.769, 79.056): 2215 shapes, 111 register-file pin shapes; markers judged 0, of unjudged rules 1033, the abstracts' own 90, outside the window 329
   column 10 row 8 (97.691, 79.056) to (107.46, 88.938): 2901 shapes, 107 register-file pin shapes; markers judged 0, of unjudged rules 1131, the abstracts' own 85, outside the window 268
   column 0 row 9 (0.0, 88.938) to (9.769, 98.82): 1820 shapes, 80 register-file pin shapes; markers judged 0, of unjudged rules 958, the abstracts' own 65, outside the window 130
   column 10 row 9 (97.691, 88.938) to (107.46, 98.82): 2218 shapes, 80 register-file pin shapes; markers judged 0, of unjudged rules 988, the abstracts' own 65, outside the window 140
   PASS: 0 judged markers in 5 windows

The abstracts' own markers are M4.S.2 and M4.S.3 between a register file's
power pin and the signal pins 24 nm beyond its end, inside the abstract. The
unjudged ones are mostly V4.M5.AUX.2 and V5.M6.AUX.2 on the grid's vias.

``make check-drc-stand-in-case`` draws an M2 wire 10 nm wide into the clips;
the check fails on it (``FAIL M2.W.1: 1``), as it should. Before the window
list was final, the stand-in was tried on two boxes of 10 by 10 um, (0, 80) to
(10, 90) and (50, 50) to (60, 60), most of which lie in windows that the
sign-off drew clean: no judged marker there either. The first try of that
kind counted 73 markers of a category with a blank name (the deck's M1.S.2)
and 28 M4.S.2 markers inside the abstract as failures; the rule names and the
abstract's own markers are now read as above.

What the stand-in is not: the sign-off's drc. It does not hold the GDS to the
database, its clips and margins are its own, and its judgement of the
unjudged rules follows the sign-off's list for this layout. The five windows
stay open in the README until the sign-off itself draws them.
