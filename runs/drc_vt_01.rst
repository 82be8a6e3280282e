DRC draws on release 1.4.1's tile
=================================

Sign-off's DRC runs the flow's KLayout deck on a draw of the die's windows
of 10 um, 36 of them or a fifth, whichever is more. The tile has 70, so a
draw reads about half of it, and release 1.4.1's own two draws (the default
in ``signoff_vt_02`` and seed 13 in ``release_06``) covered 51 of 70
windows (run record ``vt_02``). The threshold swap changed implant shapes
across the whole tile, so more draws were run on the same layout until the
union came near the whole die.

Run
---

In the project's workspace, on release 1.4.1's tile as ``make vt-gds``
built it on this machine (DEF md5 75c2d8d233625d2978b52bee52f65a15, the
checksum of ``release_06``), beside a release run and a CI run:

- ``make drc-draws DRC_SEEDS="default 13 17 19 23 29"`` at commit ff9c8fd
  with ``scripts/drc_draws.mk`` as committed in 1c186c5 but for the
  ``DRC_UNION_SEEDS`` setting, from 21:43 to 23:26 UTC;
- ``make drc-draws DRC_SEEDS="31 37" DRC_UNION_SEEDS="default 13 17 19 23 29 31 37"``
  at 1c186c5, from 23:27 to 00:13 UTC.

Each draw is ``signoff run signoff/dpc_tile_vt.toml --only drc [--seed N]
-j 4`` in a folder of its own; ``scripts/drc_windows.py`` places each
window on the tile's 7 by 10 grid by its small shapes. The default draw and
seed 13 drew the same windows as in ``release_06``: their union is 51, as
``vt_02`` gives.

Results
-------

=========  ==============  =========  ====================
Draw       Result          Time (s)   Union (of 70)
=========  ==============  =========  ====================
default    PASS, 3 of 3    944        36
13         PASS, 3 of 3    1,047      51
17         PASS, 3 of 3    1,063      55
19         PASS, 3 of 3    778        62
23         PASS, 3 of 3    779        65
29         PASS, 3 of 3    872        69
31         PASS, 3 of 3    923        69
37         PASS, 3 of 3    877        69
=========  ==============  =========  ====================

Every draw passed. The union of the eight draws is 69 of 70 windows; the
one that no draw took is the die's upper right corner, column 7 and row 10
of the grid counted from the lower left (``drc_windows.py`` lists the grid
places that no draw covered, a line added after the second call and run
again on all eight folders with the same union). Each also noted markers in the 12 rules that the
command leaves unjudged because stock blocks break them too (25,899 in the
default draw), as every earlier draw did.

Not done
--------

- The top was not drawn again: one draw takes about 32 minutes there
  (1,943 s in ``release_06``) and covers 308 of 1,536 windows, so the
  whole die would take about ten more. Release 1.4.1's own two draws at
  the top cover 454 of 1,536 windows (30%), 647 (42%) with the earlier
  releases' draws on their layouts (``vt_02``).
- The tile's upper right window was never drawn, so DRC has not read the
  whole tile.
