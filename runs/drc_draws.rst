DRC draws of the release GDS
============================

Release 2.3
-----------

Every one of the top's 648 windows has been read, with no violation in any
draw: 582 by the 29 full draws of run r33 and the other 66 by the earlier
seed draws listed further below. The tile's GDS is release 2.1's,
whose 48 windows were all read.

Run r33 read the GDS of the same layout, rebuilt from commit 4d0b507 with an
empty build folder on another machine of the same kind (top DEF
``ebee02c2...``, GDS ``47cd0b56...``; tile GDS ``6753a9a3...``, equal to
release 2.3's by digest), since the folders of the earlier draws were gone.
A draw cuts its windows from the GDS first and then checks each, and the
same seed cuts the same windows of the same GDS. Seeds 2 to 151 of
``signoff run signoff/mcs_top_900.toml --only drc --seed N -j 2`` were each
started with its own folder and stopped once its window files were cut;
``flow/checks/drc_seed_choice.py`` located the windows of each cut and chose
the seeds to run in full. Eight full draws started first (seeds 4, 9, 16,
21, 26, 36, 41 and 44) stopped when the cuts' window files, about 750 MB a
cut, filled the disk; the window files were then removed once located.
Given seed 2's full draw, seeds 3 to 31 as the earlier draws and the 7
seeds started next (``--full``, ``--passed`` and ``--keep``), the script
chose 19 more; seed 4, among those 7, adds no window to the earlier draws.
Those 26 and seeds 2, 3 and 5 ran in full, seven side by side, about 48
minutes each. Every full draw passed with no violation and read exactly the
windows of its seed's cut, and seeds 2 to 5 gave the stock-marker counts of
their earlier draws. The earlier draws of seeds 6 to 31, not run again, are
counted from their cuts with the violations and stock markers recorded
below (``flow/checks/drc_windows.py --earlier``). The count below is
the output of ``flow/checks/drc_windows.py`` over the 29 full draws and those
26 cuts, with ``--unread`` on the GDS and DEF.

.. code-block:: text

   drc windows: build/drc23/seed2: 130 of 648 windows, 130 not read before, 130 in all (20.1%), 0 violations, 152617 stock markers
   drc windows: build/drc23/seed4: 130 of 648 windows, 73 not read before, 203 in all (31.3%), 0 violations, 146770 stock markers
   drc windows: build/drc23/seed69: 130 of 648 windows, 50 not read before, 253 in all (39.0%), 0 violations, 150600 stock markers
   drc windows: build/drc23/seed96: 130 of 648 windows, 39 not read before, 292 in all (45.1%), 0 violations, 149888 stock markers
   drc windows: build/drc23/seed61: 130 of 648 windows, 30 not read before, 322 in all (49.7%), 0 violations, 150870 stock markers
   drc windows: build/drc23/seed125: 130 of 648 windows, 27 not read before, 349 in all (53.9%), 0 violations, 149877 stock markers
   drc windows: build/drc23/seed137: 130 of 648 windows, 23 not read before, 372 in all (57.4%), 0 violations, 149411 stock markers
   drc windows: build/drc23/seed36: 130 of 648 windows, 21 not read before, 393 in all (60.6%), 0 violations, 145877 stock markers
   drc windows: build/drc23/seed35: 130 of 648 windows, 17 not read before, 410 in all (63.3%), 0 violations, 148646 stock markers
   drc windows: build/drc23/seed124: 130 of 648 windows, 17 not read before, 427 in all (65.9%), 0 violations, 148873 stock markers
   drc windows: build/drc23/seed135: 130 of 648 windows, 17 not read before, 444 in all (68.5%), 0 violations, 150769 stock markers
   drc windows: build/drc23/seed95: 130 of 648 windows, 12 not read before, 456 in all (70.4%), 0 violations, 150234 stock markers
   drc windows: build/drc23/seed44: 130 of 648 windows, 11 not read before, 467 in all (72.1%), 0 violations, 146454 stock markers
   drc windows: build/drc23/seed75: 130 of 648 windows, 7 not read before, 474 in all (73.1%), 0 violations, 151039 stock markers
   drc windows: build/drc23/seed150: 130 of 648 windows, 10 not read before, 484 in all (74.7%), 0 violations, 150237 stock markers
   drc windows: build/drc23/seed64: 130 of 648 windows, 10 not read before, 494 in all (76.2%), 0 violations, 151039 stock markers
   drc windows: build/drc23/seed76: 130 of 648 windows, 5 not read before, 499 in all (77.0%), 0 violations, 153448 stock markers
   drc windows: build/drc23/seed51: 130 of 648 windows, 5 not read before, 504 in all (77.8%), 0 violations, 152334 stock markers
   drc windows: build/drc23/seed74: 130 of 648 windows, 10 not read before, 514 in all (79.3%), 0 violations, 148007 stock markers
   drc windows: build/drc23/seed107: 130 of 648 windows, 10 not read before, 524 in all (80.9%), 0 violations, 150799 stock markers
   drc windows: build/drc23/seed108: 130 of 648 windows, 11 not read before, 535 in all (82.6%), 0 violations, 151178 stock markers
   drc windows: build/drc23/seed82: 130 of 648 windows, 9 not read before, 544 in all (84.0%), 0 violations, 146066 stock markers
   drc windows: build/drc23/seed105: 130 of 648 windows, 7 not read before, 551 in all (85.0%), 0 violations, 152571 stock markers
   drc windows: build/drc23/seed112: 130 of 648 windows, 8 not read before, 559 in all (86.3%), 0 violations, 148151 stock markers
   drc windows: build/drc23/seed142: 130 of 648 windows, 5 not read before, 564 in all (87.0%), 0 violations, 151139 stock markers
   drc windows: build/drc23/seed151: 130 of 648 windows, 8 not read before, 572 in all (88.3%), 0 violations, 152090 stock markers
   drc windows: build/drc23/seed46: 130 of 648 windows, 4 not read before, 576 in all (88.9%), 0 violations, 149597 stock markers
   drc windows: build/drc23/seed3: 130 of 648 windows, 2 not read before, 578 in all (89.2%), 0 violations, 149687 stock markers
   drc windows: build/drc23/seed5: 130 of 648 windows, 4 not read before, 582 in all (89.8%), 0 violations, 148658 stock markers
   drc windows: build/drcpre/seed6 (earlier draw, windows from its cut): 130 of 648 windows, 2 not read before, 584 in all (90.1%), 0 violations recorded, 146987 stock markers recorded
   drc windows: build/drcpre/seed7 (earlier draw, windows from its cut): 130 of 648 windows, 4 not read before, 588 in all (90.7%), 0 violations recorded, 150687 stock markers recorded
   drc windows: build/drcpre/seed8 (earlier draw, windows from its cut): 130 of 648 windows, 4 not read before, 592 in all (91.4%), 0 violations recorded, 150495 stock markers recorded
   drc windows: build/drcpre/seed9 (earlier draw, windows from its cut): 130 of 648 windows, 3 not read before, 595 in all (91.8%), 0 violations recorded, 148888 stock markers recorded
   drc windows: build/drcpre/seed10 (earlier draw, windows from its cut): 130 of 648 windows, 4 not read before, 599 in all (92.4%), 0 violations recorded, 151276 stock markers recorded
   drc windows: build/drcpre/seed11 (earlier draw, windows from its cut): 130 of 648 windows, 1 not read before, 600 in all (92.6%), 0 violations recorded, 150623 stock markers recorded
   drc windows: build/drcpre/seed12 (earlier draw, windows from its cut): 130 of 648 windows, 0 not read before, 600 in all (92.6%), 0 violations recorded, 148813 stock markers recorded
   drc windows: build/drcpre/seed13 (earlier draw, windows from its cut): 130 of 648 windows, 3 not read before, 603 in all (93.1%), 0 violations recorded, 148284 stock markers recorded
   drc windows: build/drcpre/seed14 (earlier draw, windows from its cut): 130 of 648 windows, 3 not read before, 606 in all (93.5%), 0 violations recorded, 148325 stock markers recorded
   drc windows: build/drcpre/seed15 (earlier draw, windows from its cut): 130 of 648 windows, 5 not read before, 611 in all (94.3%), 0 violations recorded, 145405 stock markers recorded
   drc windows: build/drcpre/seed16 (earlier draw, windows from its cut): 130 of 648 windows, 3 not read before, 614 in all (94.8%), 0 violations recorded, 149904 stock markers recorded
   drc windows: build/drcpre/seed17 (earlier draw, windows from its cut): 130 of 648 windows, 5 not read before, 619 in all (95.5%), 0 violations recorded, 151253 stock markers recorded
   drc windows: build/drcpre/seed18 (earlier draw, windows from its cut): 130 of 648 windows, 2 not read before, 621 in all (95.8%), 0 violations recorded, 149754 stock markers recorded
   drc windows: build/drcpre/seed19 (earlier draw, windows from its cut): 130 of 648 windows, 4 not read before, 625 in all (96.5%), 0 violations recorded, 149107 stock markers recorded
   drc windows: build/drcpre/seed20 (earlier draw, windows from its cut): 130 of 648 windows, 2 not read before, 627 in all (96.8%), 0 violations recorded, 149676 stock markers recorded
   drc windows: build/drcpre/seed21 (earlier draw, windows from its cut): 130 of 648 windows, 5 not read before, 632 in all (97.5%), 0 violations recorded, 148380 stock markers recorded
   drc windows: build/drcpre/seed22 (earlier draw, windows from its cut): 130 of 648 windows, 1 not read before, 633 in all (97.7%), 0 violations recorded, 152346 stock markers recorded
   drc windows: build/drcpre/seed23 (earlier draw, windows from its cut): 130 of 648 windows, 3 not read before, 636 in all (98.1%), 0 violations recorded, 149509 stock markers recorded
   drc windows: build/drcpre/seed24 (earlier draw, windows from its cut): 130 of 648 windows, 1 not read before, 637 in all (98.3%), 0 violations recorded, 151409 stock markers recorded
   drc windows: build/drcpre/seed25 (earlier draw, windows from its cut): 130 of 648 windows, 2 not read before, 639 in all (98.6%), 0 violations recorded, 149185 stock markers recorded
   drc windows: build/drcpre/seed26 (earlier draw, windows from its cut): 130 of 648 windows, 1 not read before, 640 in all (98.8%), 0 violations recorded, 154278 stock markers recorded
   drc windows: build/drcpre/seed27 (earlier draw, windows from its cut): 130 of 648 windows, 3 not read before, 643 in all (99.2%), 0 violations recorded, 148359 stock markers recorded
   drc windows: build/drcpre/seed28 (earlier draw, windows from its cut): 130 of 648 windows, 1 not read before, 644 in all (99.4%), 0 violations recorded, 148828 stock markers recorded
   drc windows: build/drcpre/seed29 (earlier draw, windows from its cut): 130 of 648 windows, 1 not read before, 645 in all (99.5%), 0 violations recorded, 152286 stock markers recorded
   drc windows: build/drcpre/seed30 (earlier draw, windows from its cut): 130 of 648 windows, 2 not read before, 647 in all (99.8%), 0 violations recorded, 150639 stock markers recorded
   drc windows: build/drcpre/seed31 (earlier draw, windows from its cut): 130 of 648 windows, 1 not read before, 648 in all (100.0%), 0 violations recorded, 151660 stock markers recorded
   drc windows: 0 windows never read

The earlier draws of the 2.3 top follow.

The top of release 2.3 is a new layout (run r31; GDS ``47cd0b56...``, which
the release build of run r32 repeats bit for bit), so none of release 2.1's
draws read it. The draws below read the working build's GDS: its own
sign-off draw at 900 MHz and 30 seed draws (``signoff run
signoff/mcs_top_900.toml --only drc --seed N -j 2``, seeds 2 to 31, each
with its own folder), counted by ``flow/checks/drc_windows.py``. The
release build's own draw read the same 130 windows as the first row. Every
draw passed, with no violation. They read 550 of the 648 windows; run r33's draws
above read the other 98. Each
later draw found fewer new windows (3 to 14 from seed 10 on, 4 to 9 from
seed 24). The tile's GDS is release 2.1's, whose 48 windows were all read.

.. code-block:: text

   drc windows: build/signoff/mcs_top_900_release: 130 of 648 windows, 130 not read before, 130 in all (20.1%), 0 violations, 154341 stock markers
   drc windows: build/drc23/seed2: 130 of 648 windows, 57 not read before, 187 in all (28.9%), 0 violations, 152617 stock markers
   drc windows: build/drc23/seed3: 130 of 648 windows, 37 not read before, 224 in all (34.6%), 0 violations, 149687 stock markers
   drc windows: build/drc23/seed4: 130 of 648 windows, 49 not read before, 273 in all (42.1%), 0 violations, 146770 stock markers
   drc windows: build/drc23/seed5: 130 of 648 windows, 24 not read before, 297 in all (45.8%), 0 violations, 148658 stock markers
   drc windows: build/drc23/seed6: 130 of 648 windows, 26 not read before, 323 in all (49.8%), 0 violations, 146987 stock markers
   drc windows: build/drc23/seed7: 130 of 648 windows, 17 not read before, 340 in all (52.5%), 0 violations, 150687 stock markers
   drc windows: build/drc23/seed8: 130 of 648 windows, 12 not read before, 352 in all (54.3%), 0 violations, 150495 stock markers
   drc windows: build/drc23/seed9: 130 of 648 windows, 14 not read before, 366 in all (56.5%), 0 violations, 148888 stock markers
   drc windows: build/drc23/seed10: 130 of 648 windows, 12 not read before, 378 in all (58.3%), 0 violations, 151276 stock markers
   drc windows: build/drc23/seed11: 130 of 648 windows, 11 not read before, 389 in all (60.0%), 0 violations, 150623 stock markers
   drc windows: build/drc23/seed12: 130 of 648 windows, 10 not read before, 399 in all (61.6%), 0 violations, 148813 stock markers
   drc windows: build/drc23/seed13: 130 of 648 windows, 11 not read before, 410 in all (63.3%), 0 violations, 148284 stock markers
   drc windows: build/drc23/seed14: 130 of 648 windows, 11 not read before, 421 in all (65.0%), 0 violations, 148325 stock markers
   drc windows: build/drc23/seed15: 130 of 648 windows, 9 not read before, 430 in all (66.4%), 0 violations, 145405 stock markers
   drc windows: build/drc23/seed16: 130 of 648 windows, 14 not read before, 444 in all (68.5%), 0 violations, 149904 stock markers
   drc windows: build/drc23/seed17: 130 of 648 windows, 7 not read before, 451 in all (69.6%), 0 violations, 151253 stock markers
   drc windows: build/drc23/seed18: 130 of 648 windows, 8 not read before, 459 in all (70.8%), 0 violations, 149754 stock markers
   drc windows: build/drc23/seed19: 130 of 648 windows, 12 not read before, 471 in all (72.7%), 0 violations, 149107 stock markers
   drc windows: build/drc23/seed20: 130 of 648 windows, 7 not read before, 478 in all (73.8%), 0 violations, 149676 stock markers
   drc windows: build/drc23/seed21: 130 of 648 windows, 10 not read before, 488 in all (75.3%), 0 violations, 148380 stock markers
   drc windows: build/drc23/seed22: 130 of 648 windows, 3 not read before, 491 in all (75.8%), 0 violations, 152346 stock markers
   drc windows: build/drc23/seed23: 130 of 648 windows, 9 not read before, 500 in all (77.2%), 0 violations, 149509 stock markers
   drc windows: build/drc23/seed24: 130 of 648 windows, 9 not read before, 509 in all (78.5%), 0 violations, 151409 stock markers
   drc windows: build/drc23/seed25: 130 of 648 windows, 8 not read before, 517 in all (79.8%), 0 violations, 149185 stock markers
   drc windows: build/drc23/seed26: 130 of 648 windows, 4 not read before, 521 in all (80.4%), 0 violations, 154278 stock markers
   drc windows: build/drc23/seed27: 130 of 648 windows, 9 not read before, 530 in all (81.8%), 0 violations, 148359 stock markers
   drc windows: build/drc23/seed28: 130 of 648 windows, 4 not read before, 534 in all (82.4%), 0 violations, 148828 stock markers
   drc windows: build/drc23/seed29: 130 of 648 windows, 5 not read before, 539 in all (83.2%), 0 violations, 152286 stock markers
   drc windows: build/drc23/seed30: 130 of 648 windows, 4 not read before, 543 in all (83.8%), 0 violations, 150639 stock markers
   drc windows: build/drc23/seed31: 130 of 648 windows, 7 not read before, 550 in all (84.9%), 0 violations, 151660 stock markers

Release 2.2 (ECO 2)
-------------------

The draws below read the GDS of the top with ECO 2 in the working build (run
r28; digest ``3d537f77...``), by ``signoff run signoff/mcs_top_eco2_900.toml
--only drc --seed N``, each with its own folder. The first row is that
configuration's own sign-off draw. ``flow/checks/drc_windows.py --changed``
compares this GDS with release 2.1's (``ef36455c...``): every cell below the
top and every instance of the top are the same apart from 397 vias, and the
top's own shapes differ in 30 of the 648 windows, on M2 to M7 and their vias.
Every other window is release 2.1's, whose draws are below.
``runs/drc_changed_eco2.txt`` lists each changed window with its place,
layers and whether a draw read it. After 22 draws every one of the 30
changed windows was read, with no violation in any draw. The draws are the
same windows for the same seed as release 2.1's (the counts of each seed
agree).

.. code-block:: text

   default: 130 of 648 windows, 130 not read before, 130 in all (20.1%), 0 violations, 151547 stock markers
   seed2: 130 of 648 windows, 59 not read before, 189 in all (29.2%), 0 violations, 151616 stock markers
   seed3: 130 of 648 windows, 36 not read before, 225 in all (34.7%), 0 violations, 147896 stock markers
   seed4: 130 of 648 windows, 44 not read before, 269 in all (41.5%), 0 violations, 145978 stock markers
   seed5: 130 of 648 windows, 22 not read before, 291 in all (44.9%), 0 violations, 147222 stock markers
   seed6: 130 of 648 windows, 28 not read before, 319 in all (49.2%), 0 violations, 145520 stock markers
   seed7: 130 of 648 windows, 20 not read before, 339 in all (52.3%), 0 violations, 148645 stock markers
   seed8: 130 of 648 windows, 13 not read before, 352 in all (54.3%), 0 violations, 148673 stock markers
   seed9: 130 of 648 windows, 14 not read before, 366 in all (56.5%), 0 violations, 147208 stock markers
   seed10: 130 of 648 windows, 12 not read before, 378 in all (58.3%), 0 violations, 150247 stock markers
   seed11: 130 of 648 windows, 12 not read before, 390 in all (60.2%), 0 violations, 147193 stock markers
   seed12: 130 of 648 windows, 12 not read before, 402 in all (62.0%), 0 violations, 147313 stock markers
   seed13: 130 of 648 windows, 11 not read before, 413 in all (63.7%), 0 violations, 145877 stock markers
   seed14: 130 of 648 windows, 11 not read before, 424 in all (65.4%), 0 violations, 147144 stock markers
   seed15: 130 of 648 windows, 8 not read before, 432 in all (66.7%), 0 violations, 144613 stock markers
   seed16: 130 of 648 windows, 16 not read before, 448 in all (69.1%), 0 violations, 148358 stock markers
   seed17: 130 of 648 windows, 7 not read before, 455 in all (70.2%), 0 violations, 149515 stock markers
   seed18: 130 of 648 windows, 8 not read before, 463 in all (71.5%), 0 violations, 147581 stock markers
   seed19: 130 of 648 windows, 10 not read before, 473 in all (73.0%), 0 violations, 147676 stock markers
   seed20: 130 of 648 windows, 8 not read before, 481 in all (74.2%), 0 violations, 147601 stock markers
   seed21: 130 of 648 windows, 9 not read before, 490 in all (75.6%), 0 violations, 146711 stock markers
   seed22: 130 of 648 windows, 4 not read before, 494 in all (76.2%), 0 violations, 149041 stock markers

Release 2.1
-----------

The draws below read the GDS of release 2.1 (run r27; tile digest
``6753a9a3...``, top ``ef36455c...``). The first row of each level is the
clean build's own sign-off draw (``mcs_tile_900`` and ``mcs_top_900``). The
others ran in this checkout's build of run r25, attempt 4, whose GDS of both
levels has the same digests. The top's rows are in seed order, and each
counts the windows that no row above it read. Every window of the tile was
read by the ninth of 11 draws, and 646 of the top's 648 in 104 draws, with
no violation in any draw. The draws are not uniform: the windows over the
band and along the north edge came up in most draws, those over the middle
rows of the tiles in few, so the new windows per draw fell from 59 to one or
none. The last new window came in the draw of seed 102, and the ten draws
after it added none, so the draws were stopped by the rule of ten draws in a
row without a new window, with two windows unread.

.. code-block:: text

   tile (48 windows)
   default: 36 of 48 windows, 36 not read before, 36 in all (75.0%), 0 violations, 16183 stock markers
   seed2: 36 of 48 windows, 8 not read before, 44 in all (91.7%), 0 violations, 16475 stock markers
   seed3: 36 of 48 windows, 2 not read before, 46 in all (95.8%), 0 violations, 16052 stock markers
   seed4: 36 of 48 windows, 1 not read before, 47 in all (97.9%), 0 violations, 16008 stock markers
   seed5: 36 of 48 windows, 0 not read before, 47 in all (97.9%), 0 violations, 16386 stock markers
   seed6: 36 of 48 windows, 0 not read before, 47 in all (97.9%), 0 violations, 16293 stock markers
   seed7: 36 of 48 windows, 0 not read before, 47 in all (97.9%), 0 violations, 16130 stock markers
   seed8: 36 of 48 windows, 0 not read before, 47 in all (97.9%), 0 violations, 15632 stock markers
   seed9: 36 of 48 windows, 1 not read before, 48 in all (100.0%), 0 violations, 16037 stock markers
   seed10: 36 of 48 windows, 0 not read before, 48 in all (100.0%), 0 violations, 16810 stock markers
   seed11: 36 of 48 windows, 0 not read before, 48 in all (100.0%), 0 violations, 16249 stock markers

   top (648 windows)
   default: 130 of 648 windows, 130 not read before, 130 in all (20.1%), 0 violations, 151554 stock markers
   seed2: 130 of 648 windows, 59 not read before, 189 in all (29.2%), 0 violations, 151618 stock markers
   seed3: 130 of 648 windows, 36 not read before, 225 in all (34.7%), 0 violations, 147902 stock markers
   seed4: 130 of 648 windows, 44 not read before, 269 in all (41.5%), 0 violations, 145982 stock markers
   seed5: 130 of 648 windows, 22 not read before, 291 in all (44.9%), 0 violations, 147225 stock markers
   seed6: 130 of 648 windows, 28 not read before, 319 in all (49.2%), 0 violations, 145524 stock markers
   seed7: 130 of 648 windows, 20 not read before, 339 in all (52.3%), 0 violations, 148649 stock markers
   seed8: 130 of 648 windows, 13 not read before, 352 in all (54.3%), 0 violations, 148679 stock markers
   seed9: 130 of 648 windows, 14 not read before, 366 in all (56.5%), 0 violations, 147216 stock markers
   seed10: 130 of 648 windows, 12 not read before, 378 in all (58.3%), 0 violations, 150253 stock markers
   seed11: 130 of 648 windows, 12 not read before, 390 in all (60.2%), 0 violations, 147203 stock markers
   seed12: 130 of 648 windows, 12 not read before, 402 in all (62.0%), 0 violations, 147273 stock markers
   seed13: 130 of 648 windows, 11 not read before, 413 in all (63.7%), 0 violations, 145883 stock markers
   seed14: 130 of 648 windows, 11 not read before, 424 in all (65.4%), 0 violations, 147148 stock markers
   seed15: 130 of 648 windows, 8 not read before, 432 in all (66.7%), 0 violations, 144625 stock markers
   seed16: 130 of 648 windows, 16 not read before, 448 in all (69.1%), 0 violations, 148362 stock markers
   seed17: 130 of 648 windows, 7 not read before, 455 in all (70.2%), 0 violations, 149519 stock markers
   seed18: 130 of 648 windows, 8 not read before, 463 in all (71.5%), 0 violations, 147585 stock markers
   seed19: 130 of 648 windows, 10 not read before, 473 in all (73.0%), 0 violations, 147679 stock markers
   seed20: 130 of 648 windows, 8 not read before, 481 in all (74.2%), 0 violations, 147605 stock markers
   seed21: 130 of 648 windows, 9 not read before, 490 in all (75.6%), 0 violations, 146721 stock markers
   seed22: 130 of 648 windows, 4 not read before, 494 in all (76.2%), 0 violations, 149049 stock markers
   seed23: 130 of 648 windows, 8 not read before, 502 in all (77.5%), 0 violations, 148806 stock markers
   seed24: 130 of 648 windows, 9 not read before, 511 in all (78.9%), 0 violations, 148750 stock markers
   seed25: 130 of 648 windows, 8 not read before, 519 in all (80.1%), 0 violations, 148369 stock markers
   seed26: 130 of 648 windows, 4 not read before, 523 in all (80.7%), 0 violations, 151578 stock markers
   seed27: 130 of 648 windows, 10 not read before, 533 in all (82.3%), 0 violations, 146092 stock markers
   seed28: 130 of 648 windows, 4 not read before, 537 in all (82.9%), 0 violations, 147224 stock markers
   seed29: 130 of 648 windows, 5 not read before, 542 in all (83.6%), 0 violations, 150862 stock markers
   seed30: 130 of 648 windows, 5 not read before, 547 in all (84.4%), 0 violations, 149239 stock markers
   seed31: 130 of 648 windows, 7 not read before, 554 in all (85.5%), 0 violations, 149734 stock markers
   seed32: 130 of 648 windows, 3 not read before, 557 in all (86.0%), 0 violations, 151908 stock markers
   seed33: 130 of 648 windows, 6 not read before, 563 in all (86.9%), 0 violations, 148877 stock markers
   seed34: 130 of 648 windows, 2 not read before, 565 in all (87.2%), 0 violations, 149418 stock markers
   seed35: 130 of 648 windows, 6 not read before, 571 in all (88.1%), 0 violations, 147460 stock markers
   seed36: 130 of 648 windows, 3 not read before, 574 in all (88.6%), 0 violations, 144973 stock markers
   seed37: 130 of 648 windows, 3 not read before, 577 in all (89.0%), 0 violations, 148681 stock markers
   seed38: 130 of 648 windows, 4 not read before, 581 in all (89.7%), 0 violations, 147107 stock markers
   seed39: 130 of 648 windows, 4 not read before, 585 in all (90.3%), 0 violations, 149804 stock markers
   seed40: 130 of 648 windows, 3 not read before, 588 in all (90.7%), 0 violations, 144700 stock markers
   seed41: 130 of 648 windows, 1 not read before, 589 in all (90.9%), 0 violations, 146580 stock markers
   seed42: 130 of 648 windows, 3 not read before, 592 in all (91.4%), 0 violations, 149035 stock markers
   seed43: 130 of 648 windows, 2 not read before, 594 in all (91.7%), 0 violations, 147176 stock markers
   seed44: 130 of 648 windows, 5 not read before, 599 in all (92.4%), 0 violations, 145090 stock markers
   seed45: 130 of 648 windows, 2 not read before, 601 in all (92.7%), 0 violations, 147223 stock markers
   seed46: 130 of 648 windows, 4 not read before, 605 in all (93.4%), 0 violations, 149362 stock markers
   seed47: 130 of 648 windows, 1 not read before, 606 in all (93.5%), 0 violations, 147489 stock markers
   seed48: 130 of 648 windows, 1 not read before, 607 in all (93.7%), 0 violations, 147173 stock markers
   seed49: 130 of 648 windows, 1 not read before, 608 in all (93.8%), 0 violations, 147005 stock markers
   seed50: 130 of 648 windows, 2 not read before, 610 in all (94.1%), 0 violations, 145610 stock markers
   seed51: 130 of 648 windows, 2 not read before, 612 in all (94.4%), 0 violations, 150264 stock markers
   seed52: 130 of 648 windows, 4 not read before, 616 in all (95.1%), 0 violations, 150320 stock markers
   seed53: 130 of 648 windows, 2 not read before, 618 in all (95.4%), 0 violations, 146991 stock markers
   seed54: 130 of 648 windows, 2 not read before, 620 in all (95.7%), 0 violations, 147512 stock markers
   seed55: 130 of 648 windows, 3 not read before, 623 in all (96.1%), 0 violations, 144882 stock markers
   seed56: 130 of 648 windows, 0 not read before, 623 in all (96.1%), 0 violations, 152020 stock markers
   seed57: 130 of 648 windows, 0 not read before, 623 in all (96.1%), 0 violations, 146946 stock markers
   seed58: 130 of 648 windows, 1 not read before, 624 in all (96.3%), 0 violations, 151008 stock markers
   seed59: 130 of 648 windows, 1 not read before, 625 in all (96.5%), 0 violations, 149008 stock markers
   seed60: 130 of 648 windows, 1 not read before, 626 in all (96.6%), 0 violations, 148768 stock markers
   seed61: 130 of 648 windows, 0 not read before, 626 in all (96.6%), 0 violations, 149029 stock markers
   seed62: 130 of 648 windows, 0 not read before, 626 in all (96.6%), 0 violations, 145771 stock markers
   seed63: 130 of 648 windows, 3 not read before, 629 in all (97.1%), 0 violations, 150518 stock markers
   seed66: 130 of 648 windows, 1 not read before, 630 in all (97.2%), 0 violations, 148901 stock markers
   seed67: 130 of 648 windows, 0 not read before, 630 in all (97.2%), 0 violations, 148621 stock markers
   seed68: 130 of 648 windows, 1 not read before, 631 in all (97.4%), 0 violations, 147417 stock markers
   seed69: 130 of 648 windows, 1 not read before, 632 in all (97.5%), 0 violations, 148649 stock markers
   seed70: 130 of 648 windows, 0 not read before, 632 in all (97.5%), 0 violations, 151897 stock markers
   seed72: 130 of 648 windows, 1 not read before, 633 in all (97.7%), 0 violations, 149437 stock markers
   seed73: 130 of 648 windows, 0 not read before, 633 in all (97.7%), 0 violations, 149337 stock markers
   seed74: 130 of 648 windows, 0 not read before, 633 in all (97.7%), 0 violations, 146182 stock markers
   seed75: 130 of 648 windows, 2 not read before, 635 in all (98.0%), 0 violations, 149639 stock markers
   seed76: 130 of 648 windows, 2 not read before, 637 in all (98.3%), 0 violations, 150653 stock markers
   seed78: 130 of 648 windows, 0 not read before, 637 in all (98.3%), 0 violations, 149747 stock markers
   seed79: 130 of 648 windows, 0 not read before, 637 in all (98.3%), 0 violations, 149409 stock markers
   seed80: 130 of 648 windows, 0 not read before, 637 in all (98.3%), 0 violations, 146498 stock markers
   seed81: 130 of 648 windows, 0 not read before, 637 in all (98.3%), 0 violations, 146118 stock markers
   seed82: 130 of 648 windows, 0 not read before, 637 in all (98.3%), 0 violations, 144329 stock markers
   seed84: 130 of 648 windows, 1 not read before, 638 in all (98.5%), 0 violations, 148787 stock markers
   seed85: 130 of 648 windows, 0 not read before, 638 in all (98.5%), 0 violations, 147785 stock markers
   seed86: 130 of 648 windows, 0 not read before, 638 in all (98.5%), 0 violations, 149331 stock markers
   seed87: 130 of 648 windows, 1 not read before, 639 in all (98.6%), 0 violations, 142867 stock markers
   seed88: 130 of 648 windows, 0 not read before, 639 in all (98.6%), 0 violations, 145137 stock markers
   seed90: 130 of 648 windows, 0 not read before, 639 in all (98.6%), 0 violations, 150040 stock markers
   seed91: 130 of 648 windows, 1 not read before, 640 in all (98.8%), 0 violations, 145465 stock markers
   seed92: 130 of 648 windows, 1 not read before, 641 in all (98.9%), 0 violations, 148378 stock markers
   seed93: 130 of 648 windows, 0 not read before, 641 in all (98.9%), 0 violations, 149944 stock markers
   seed94: 130 of 648 windows, 1 not read before, 642 in all (99.1%), 0 violations, 148174 stock markers
   seed96: 130 of 648 windows, 0 not read before, 642 in all (99.1%), 0 violations, 147004 stock markers
   seed97: 130 of 648 windows, 1 not read before, 643 in all (99.2%), 0 violations, 150687 stock markers
   seed98: 130 of 648 windows, 1 not read before, 644 in all (99.4%), 0 violations, 148058 stock markers
   seed99: 130 of 648 windows, 0 not read before, 644 in all (99.4%), 0 violations, 148503 stock markers
   seed100: 130 of 648 windows, 1 not read before, 645 in all (99.5%), 0 violations, 149995 stock markers
   seed102: 130 of 648 windows, 1 not read before, 646 in all (99.7%), 0 violations, 148041 stock markers
   seed103: 130 of 648 windows, 0 not read before, 646 in all (99.7%), 0 violations, 149967 stock markers
   seed104: 130 of 648 windows, 0 not read before, 646 in all (99.7%), 0 violations, 145018 stock markers
   seed105: 130 of 648 windows, 0 not read before, 646 in all (99.7%), 0 violations, 150471 stock markers
   seed106: 130 of 648 windows, 0 not read before, 646 in all (99.7%), 0 violations, 148071 stock markers
   seed107: 130 of 648 windows, 0 not read before, 646 in all (99.7%), 0 violations, 149268 stock markers
   seed108: 130 of 648 windows, 0 not read before, 646 in all (99.7%), 0 violations, 148429 stock markers
   seed109: 130 of 648 windows, 0 not read before, 646 in all (99.7%), 0 violations, 146464 stock markers
   seed110: 130 of 648 windows, 0 not read before, 646 in all (99.7%), 0 violations, 152703 stock markers
   seed111: 130 of 648 windows, 0 not read before, 646 in all (99.7%), 0 violations, 146210 stock markers
   seed112: 130 of 648 windows, 0 not read before, 646 in all (99.7%), 0 violations, 145848 stock markers

The two windows never read are listed in ``runs/drc_unread_2.1.txt`` with
their place, the part of the top under each and the GDS layers there. They
lie over tiles 5 and 6 (windows 52,5 over tile 5, 60,7 over tile 6, counted
in columns and rows of the 72 by 9 grid from the south-west corner). Each
holds that tile's own cells and wiring on M1 to M6 and the top's M7 to M9
above it. The tile's own draws read all 48 windows of the tile's GDS, which
is the same cell placed eight times, so the tile's shapes in those windows
were read at the tile level. The top's straps, vias and wires over them were
not. Every window over the band, the center, the channels and the row's ends
has been read.

Release 2.0
-----------

The draws below read the GDS of release 2.0 (run r24; tile digest
``0232eecd...``, top ``2617171b...``). The first row of each level is the
sign-off run's own draw in the clean build (``mcs_tile_900`` and
``mcs_top_900``, whose default draw is that of the 800 MHz runs too). The
others ran in this checkout's build of the same commit, whose GDS of both
levels has the same digests. Every window of the tile has been read, and 334
of the top's 648.

.. code-block:: text

   tile (48 windows)
   default: 36 of 48 windows, 36 not read before, 36 in all (75.0%), 0 violations, 16250 stock markers
   seed 2: 36 of 48 windows, 7 not read before, 43 in all (89.6%), 0 violations, 16437 stock markers
   seed 3: 36 of 48 windows, 2 not read before, 45 in all (93.8%), 0 violations, 16267 stock markers
   seed 4: 36 of 48 windows, 0 not read before, 45 in all (93.8%), 0 violations, 16045 stock markers
   seed 5: 36 of 48 windows, 0 not read before, 45 in all (93.8%), 0 violations, 16186 stock markers
   seed 6: 36 of 48 windows, 0 not read before, 45 in all (93.8%), 0 violations, 16475 stock markers
   seed 7: 36 of 48 windows, 0 not read before, 45 in all (93.8%), 0 violations, 15993 stock markers
   seed 8: 36 of 48 windows, 1 not read before, 46 in all (95.8%), 0 violations, 16119 stock markers
   seed 9: 36 of 48 windows, 1 not read before, 47 in all (97.9%), 0 violations, 16009 stock markers
   seed 10: 36 of 48 windows, 0 not read before, 47 in all (97.9%), 0 violations, 16532 stock markers
   seed 11: 36 of 48 windows, 0 not read before, 47 in all (97.9%), 0 violations, 16082 stock markers
   seed 12: 36 of 48 windows, 0 not read before, 47 in all (97.9%), 0 violations, 16137 stock markers
   seed 13: 36 of 48 windows, 1 not read before, 48 in all (100.0%), 0 violations, 16277 stock markers
   seed 14: 36 of 48 windows, 0 not read before, 48 in all (100.0%), 0 violations, 16830 stock markers

   top (648 windows)
   default: 130 of 648 windows, 130 not read before, 130 in all (20.1%), 0 violations, 152480 stock markers
   seed 2: 130 of 648 windows, 58 not read before, 188 in all (29.0%), 0 violations, 151081 stock markers
   seed 3: 130 of 648 windows, 35 not read before, 223 in all (34.4%), 0 violations, 148098 stock markers
   seed 4: 130 of 648 windows, 45 not read before, 268 in all (41.4%), 0 violations, 146142 stock markers
   seed 5: 130 of 648 windows, 23 not read before, 291 in all (44.9%), 0 violations, 146936 stock markers
   seed 6: 130 of 648 windows, 25 not read before, 316 in all (48.8%), 0 violations, 145924 stock markers
   seed 7: 130 of 648 windows, 18 not read before, 334 in all (51.5%), 0 violations, 149308 stock markers

Release 1.2
-----------

The draws below read the GDS of the top with ECO 1 (run r22; digest
``0595c0dd...``). The first row is the sign-off run's own draw; the others ran
in this checkout's build, whose ECO'd GDS has the same digest as the clean
build's. The tile is release 1.1's, whose 48 windows have all been read (below).

.. code-block:: text

   top with ECO 1 (648 windows)
   default: 130 of 648 windows, 130 not read before, 130 in all (20.1%), 0 violations, 148906 stock markers
   seed 2:  130 of 648 windows, 64 not read before, 194 in all (29.9%), 0 violations, 147199 stock markers
   seed 3:  130 of 648 windows, 34 not read before, 228 in all (35.2%), 0 violations, 145152 stock markers
   seed 4:  130 of 648 windows, 44 not read before, 272 in all (42.0%), 0 violations, 144645 stock markers

Release 1.1
-----------

The draws below read the GDS of release 1.1 (run r20; tile GDS digest
``bb71c8eb...``, top ``b7b7c058...``). The first row of each level is the
release run's own draw in the clean build. The other draws ran in this
checkout's build of the commit before, whose GDS of both levels has the same
digests. The smaller tile has the same 48 windows, and the shorter top 648.

.. code-block:: text

   tile (48 windows)
   default: 36 of 48 windows, 36 not read before, 36 in all (75.0%), 0 violations, 14794 stock markers
   seed 2:  36 of 48 windows, 8 not read before, 44 in all (91.7%), 0 violations, 15565 stock markers
   seed 3:  36 of 48 windows, 3 not read before, 47 in all (97.9%), 0 violations, 15236 stock markers
   seed 4:  36 of 48 windows, 0 not read before, 47 in all (97.9%), 0 violations, 15286 stock markers
   seed 5:  36 of 48 windows, 0 not read before, 47 in all (97.9%), 0 violations, 15698 stock markers
   seed 6:  36 of 48 windows, 0 not read before, 47 in all (97.9%), 0 violations, 15549 stock markers
   seed 7:  36 of 48 windows, 0 not read before, 47 in all (97.9%), 0 violations, 14808 stock markers
   seed 8:  36 of 48 windows, 0 not read before, 47 in all (97.9%), 0 violations, 14944 stock markers
   seed 9:  36 of 48 windows, 1 not read before, 48 in all (100.0%), 0 violations, 15091 stock markers

   top (648 windows)
   default: 130 of 648 windows, 130 not read before, 130 in all (20.1%), 0 violations, 149314 stock markers
   seed 2:  130 of 648 windows, 60 not read before, 190 in all (29.3%), 0 violations, 146754 stock markers
   seed 3:  130 of 648 windows, 33 not read before, 223 in all (34.4%), 0 violations, 144335 stock markers
   seed 4:  130 of 648 windows, 44 not read before, 267 in all (41.2%), 0 violations, 143166 stock markers
   seed 5:  130 of 648 windows, 21 not read before, 288 in all (44.4%), 0 violations, 142645 stock markers
   seed 6:  130 of 648 windows, 25 not read before, 313 in all (48.3%), 0 violations, 141955 stock markers
   seed 7:  130 of 648 windows, 17 not read before, 330 in all (50.9%), 0 violations, 146463 stock markers
   seed 8:  130 of 648 windows, 13 not read before, 343 in all (52.9%), 0 violations, 143377 stock markers
   seed 9:  130 of 648 windows, 14 not read before, 357 in all (55.1%), 0 violations, 143021 stock markers
   seed 10: 130 of 648 windows, 9 not read before, 366 in all (56.5%), 0 violations, 146078 stock markers

Every window of the tile was read, in 9 draws, and 366 of the top's 648
(56.5%) in 10 draws, with no violation in any draw. Each new draw of the top
read fewer new windows (9 in the tenth), and the other 282 windows of the
top's 1.1 GDS have not been read by the deck.

Release 1.0
-----------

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
   default: 36 of 48 windows,  36 not read before, 36 in all (75.0%), 0 violations, 16068 stock markers
   seed 2:  36 of 48 windows,  10 not read before, 46 in all (95.8%), 0 violations, 16464 stock markers
   seed 3:  36 of 48 windows,   1 not read before, 47 in all (97.9%), 0 violations, 16189 stock markers
   seed 4:  36 of 48 windows,   0 not read before, 47 in all (97.9%), 0 violations, 16434 stock markers
   seed 5:  36 of 48 windows,   0 not read before, 47 in all (97.9%), 0 violations, 16518 stock markers
   seed 6:  36 of 48 windows,   0 not read before, 47 in all (97.9%), 0 violations, 16592 stock markers
   seed 7:  36 of 48 windows,   0 not read before, 47 in all (97.9%), 0 violations, 16204 stock markers
   seed 8:  36 of 48 windows,   0 not read before, 47 in all (97.9%), 0 violations, 16314 stock markers
   seed 9:  36 of 48 windows,   1 not read before, 48 in all (100.0%), 0 violations, 16101 stock markers
   seed 10: 36 of 48 windows,   0 not read before, 48 in all (100.0%), 0 violations, 16427 stock markers
   seed 11: 36 of 48 windows,   0 not read before, 48 in all (100.0%), 0 violations, 16495 stock markers
   seed 12: 36 of 48 windows,   0 not read before, 48 in all (100.0%), 0 violations, 16733 stock markers
   seed 13: 36 of 48 windows,   0 not read before, 48 in all (100.0%), 0 violations, 16341 stock markers
   seed 14: 36 of 48 windows,   0 not read before, 48 in all (100.0%), 0 violations, 16566 stock markers
   seed 15: 36 of 48 windows,   0 not read before, 48 in all (100.0%), 0 violations, 16830 stock markers
   seed 16: 36 of 48 windows,   0 not read before, 48 in all (100.0%), 0 violations, 16073 stock markers
   seed 17: 36 of 48 windows,   0 not read before, 48 in all (100.0%), 0 violations, 16593 stock markers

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
   seed 11: 132 of 657 windows,  11 not read before, 379 in all (57.7%), 0 violations, 152084 stock markers
   seed 12: 132 of 657 windows,  11 not read before, 390 in all (59.4%), 0 violations, 150911 stock markers
   seed 13: 132 of 657 windows,  10 not read before, 400 in all (60.9%), 0 violations, 149962 stock markers
   seed 14: 132 of 657 windows,  13 not read before, 413 in all (62.9%), 0 violations, 148783 stock markers
   seed 15: 132 of 657 windows,   9 not read before, 422 in all (64.2%), 0 violations, 150103 stock markers
   seed 16: 132 of 657 windows,  14 not read before, 436 in all (66.4%), 0 violations, 150941 stock markers
   seed 17: 132 of 657 windows,   8 not read before, 444 in all (67.6%), 0 violations, 155933 stock markers
   seed 18: 132 of 657 windows,   8 not read before, 452 in all (68.8%), 0 violations, 152138 stock markers
   seed 19: 132 of 657 windows,  11 not read before, 463 in all (70.5%), 0 violations, 152667 stock markers
   seed 20: 132 of 657 windows,   8 not read before, 471 in all (71.7%), 0 violations, 152520 stock markers
   seed 21: 132 of 657 windows,  12 not read before, 483 in all (73.5%), 0 violations, 150613 stock markers
   seed 22: 132 of 657 windows,   3 not read before, 486 in all (74.0%), 0 violations, 154902 stock markers
   seed 23: 132 of 657 windows,   8 not read before, 494 in all (75.2%), 0 violations, 150061 stock markers
   seed 24: 132 of 657 windows,   7 not read before, 501 in all (76.3%), 0 violations, 154718 stock markers
   seed 25: 132 of 657 windows,   7 not read before, 508 in all (77.3%), 0 violations, 152012 stock markers

Every draw passed: no marker in a rule that stock blocks keep clean. The
stock markers lie in the rules that the sign-off command does not judge.

Windows read in all: the tile 48 of 48 in seventeen draws (the last one,
the north-west corner window at x 0 to 9.2 um and y 50 to 60 um, first in
seed 9), and the top 508 of 657 (77.3%) in twenty-five. The draws are not
uniform, and at the top each later draw found fewer new windows (3 to 14
from seed 10 on). By region of the top, by the window's center: the spine
band 201 of 219, the center 37 of 42, the channels and strip ends 39 of 60,
and the windows over the tiles 231 of 336. The inside of a tile is the
tile's own GDS, which its draws read in every window. So 149 windows of the
top have not been read by the deck, and nothing is known of them beyond
what the router's own checks report.
