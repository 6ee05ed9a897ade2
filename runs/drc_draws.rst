DRC draws of the release GDS
============================

Sign-off's ``drc`` check cuts the die into windows of about 10 um and runs
the deck on a sample of them: 36 of the tile's 48 windows and 132 of the
top's 657 in each run. ``--seed N`` draws another sample. Every draw below
ran ``signoff run CONFIG --only drc --seed N`` on the same GDS, that of the
release build (tile GDS digest ``6cfd0324...``, top ``423e8dc7...``, equal
to runs r07, r12 and r13), except the first row of each level, which is the
whole release run with the default draw. ``flow/checks/drc_windows.py``
locates each window that a draw read from the window's own GDS and counts
the windows read in all. Its lines:

.. code-block:: text

   tile (48 windows)
   default: 36 of 48 windows, 36 not read before, 36 in all (75.0%), 0 violations, 16068 stock markers
   seed 2:  36 of 48 windows, 10 not read before, 46 in all (95.8%), 0 violations, 16464 stock markers
   seed 3:  36 of 48 windows,  1 not read before, 47 in all (97.9%), 0 violations, 16189 stock markers
   seed 4:  36 of 48 windows,  0 not read before, 47 in all (97.9%), 0 violations, 16434 stock markers
   seed 5:  36 of 48 windows,  0 not read before, 47 in all (97.9%), 0 violations, 16518 stock markers
   seed 6:  36 of 48 windows,  0 not read before, 47 in all (97.9%), 0 violations, 16592 stock markers
   seed 7:  36 of 48 windows,  0 not read before, 47 in all (97.9%), 0 violations, 16204 stock markers
   seed 8:  36 of 48 windows,  0 not read before, 47 in all (97.9%), 0 violations, 16314 stock markers

   top (657 windows)
   default: 132 of 657 windows, 132 not read before, 132 in all (20.1%), 0 violations, 154428 stock markers
   seed 2:  132 of 657 windows,  61 not read before, 193 in all (29.4%), 0 violations, 148581 stock markers
   seed 3:  132 of 657 windows,  28 not read before, 221 in all (33.6%), 0 violations, 152707 stock markers
   seed 4:  132 of 657 windows,  41 not read before, 262 in all (39.9%), 0 violations, 151775 stock markers
   seed 5:  132 of 657 windows,  22 not read before, 284 in all (43.2%), 0 violations, 150521 stock markers
   seed 6:  132 of 657 windows,  28 not read before, 312 in all (47.5%), 0 violations, 146214 stock markers
   seed 7:  132 of 657 windows,  18 not read before, 330 in all (50.2%), 0 violations, 153758 stock markers
   seed 8:  132 of 657 windows,  13 not read before, 343 in all (52.2%), 0 violations, 152355 stock markers
   seed 9:  132 of 657 windows,  16 not read before, 359 in all (54.6%), 0 violations, 150897 stock markers
   seed 10: 132 of 657 windows,   9 not read before, 368 in all (56.0%), 0 violations, 153421 stock markers

Every draw passed: no marker in a rule that stock blocks keep clean. The
stock markers lie in the rules that the sign-off command does not judge.

Windows read in all: the tile 47 of 48 in eight draws, and the top 368 of
657 (56%) in ten. The draws are not uniform. The tile's north-west corner
window (x 0 to 9.2 um, y 50 to 60 um) was never drawn in eight draws, and at
the top each later draw found fewer new windows. By region of the top, by
the window's center: the spine band 178 of 219, the center 29 of 42, the
channels and strip ends 25 of 60, and the windows over the tiles 136 of 336.
The inside of a tile is the tile's own GDS, which its draws read in 47 of 48
windows. So 289 windows of the top, and one of the tile, have not been read
by the deck, and nothing is known of them beyond what the router's own
checks report.
