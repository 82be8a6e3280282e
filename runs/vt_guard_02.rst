Guard band of the threshold swap, rebuilt by make
================================================

Run record ``vt_guard_01`` compared the flow's timer, sign-off and flat
timing endpoint by endpoint on release 1.3's layouts, and the specification
(Leakage recovery, Floors by mode and corner) derived the swap's windows
from its tables. The endpoint lists, the merged tables and the windows came
from scripts that were not kept. ``make vt-guard`` (``scripts/guard.mk``
with ``scripts/guard_tables.py``) now makes all of them from committed files,
and this run shows that it gives the same figures.

Run
---

``make vt-guard`` in the project's workspace at commit 862311d with the two
new files, on a machine that had just been replaced (15 cores, 47 GB), from
an empty build folder. ``make gds views eco1-gds`` first rebuilt release
1.2's levels and ECO 1's top with the DEF checksums of ``release_06``
(tile e6ea5c0d…, top 3aa9e679…, ECO 1 top 097c00d8…). The target then ran,
from about 20:46 to 21:01 UTC, 15 minutes, beside a CI run:

- sign-off's ``slack`` check alone (``signoff run --only slack``) at
  ``dpc_tile`` and ``dpc_top_eco1``, each in its own folder under
  ``build/guard/signoff``, for the timing tables
  (``timing/MODE/CORNER/sta.tsv``); both checks passed, 30 of 30 items at
  the tile (setup +14.7 ps, hold +7.7 ps) and 69 of 69 at the top (setup
  +8.8 ps, hold +6.0 ps), the figures of ``release_04``;
- ``scripts/compare_slack.tcl`` on each level's final database, one session
  for each level and mode with both corners, on the flow's own extraction,
  for the 500 worst endpoints of each check, mode and corner in sign-off and
  every other one within 60 ps of the worst;
- ``guard_tables.py lists``, which writes each flat session's endpoints: the
  top's as they are, and the tile's under each of the twelve tile instances;
- ``scripts/flat_timing.tcl`` for each of ``func``, ``shift`` and
  ``capture`` at SS and FF with those lists; all six verdicts pass;
- ``guard_tables.py tables``, which merges the three and writes
  ``build/guard/guard.txt``.

The table reader of ``guard_tables.py`` was then made one function for both
kinds of table; the committed script, run again on the same folder, writes
``guard.txt`` byte for byte the same, and the bad inputs below were fed to
it.

Results
-------

Every figure of ``vt_guard_01``'s main table and of its tile port path
table came out the same, to the 0.1 ps that the tables print, and so did
the endpoint counts (913 setup endpoints at SS in the tile's ``func``, 4,310
and 7,865 hold endpoints at SS and FF, 499 and 7,864 with a flat value at FF,
up to 21,077 at the top). ``wr_valid`` again has no flat value at FF, since
it reaches nothing at the top. The window table, a part of ``guard.txt``::

  Window above the worst (ps): flow's worst, sign-off's worst, their difference, largest flow less sign-off, window
       level     mode  check  corner  flow worst  sign-off worst  difference  largest  window
    dpc_tile     func  setup      SS         9.6            14.7        -5.1      3.3       8
    dpc_tile     func  setup      FF       141.2           142.7        -1.5      5.4       6
    dpc_tile     func   hold      SS        26.0            25.7         0.3      4.4       4
    dpc_tile     func   hold      FF         7.9             7.7         0.2      4.2       3
    dpc_tile    shift  setup      SS      2245.2          2263.6       -18.4      0.5      18
    dpc_tile    shift  setup      FF      2367.1          2377.9       -10.8      5.4      16
     dpc_top     func  setup      SS         5.0             8.8        -3.8      3.6       7
     dpc_top     func  setup      FF       137.9           139.2        -1.3      4.0       5
     dpc_top     func   hold      SS        26.9            26.1         0.8     11.6      10
     dpc_top     func   hold      FF         9.3             9.0         0.3      8.2       7
     dpc_top    shift  setup      SS       374.0           448.7       -74.7      2.8      77
     dpc_top    shift  setup      FF       670.9           710.8       -39.9      4.1      43
     dpc_top    shift   hold      SS        26.9            26.1         0.8     13.6      12
     dpc_top    shift   hold      FF         9.3             6.0         3.3      8.3       4

(The tile's ``shift`` hold rows and the top's ``capture`` rows equal the
rows above them and are left out here.) Each window equals the
specification's table, and so the stage's settings, which take that table.

Bad inputs
----------

``guard_tables.py tables`` was run on a copy of ``build/guard`` with one
fault at a time; it stopped with exit 1 and named the fault each time:

=================================================  =====================================================
Bad input                                          Message
=================================================  =====================================================
a slack in a compare table that is no number       ``dpc_top.func.tsv:5: 'x1.0' is not a number``
an endpoint's row dropped from a flat table        ``u_output.dose_data[22]$_DFFE_PP_/D: not in flat
                                                   timing's endpoint table``
a flat table missing                               ``No such file or directory: …/shift.FF.endpoints.tsv``
a compare row cut short                            ``dpc_tile.shift.tsv:3: 7 fields, not 8``
an endpoint with no path in the flow               ``dpc_top shift setup SS: no flow path at
                                                   u_apb.level[6]$_DFFE_PP_/D``
an endpoint that flat timing could not find        ``dose_valid: flat timing found no such pin or port``
=================================================  =====================================================

On the intact copy it wrote ``guard.txt`` again byte for byte.

Not done
--------

- The comparison still takes only the endpoints that sign-off ranks worst,
  as in ``vt_guard_01``.
- The target rebuilds the figures of release 1.3's layouts; it was not run
  on release 1.4.1's.
