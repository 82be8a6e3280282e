Flat timing and the clock on the final layout
=============================================

``make flat-timing`` and ``make check-clock-tree`` ran on the last layout of
the flow at commit 85ccdf3 (route_top_05, route_tile_02), with the tiles
timed from their own cells and parasitics. Every loaded net was annotated
and no endpoint was unconstrained in any session. Figures rest on the
typical-only bank view, so they are estimates.

Slack
-----

===========  ======  ========  ========  ========  ========
Mode         Corner  Setup     Hold      Recovery  Removal
===========  ======  ========  ========  ========  ========
func         SS      -1.4      +21.9     +427.9    no path
func         FF      +127.7    +6.6      +547.8    no path
shift        SS      +522.4    +21.9     +2,688.0  +38.2
shift        FF      +744.1    +6.6      n/a       +10.5
capture      SS      +522.4    +21.9     +2,688.0  +38.2
capture      FF      +744.1    +6.6      n/a       +10.5
===========  ======  ========  ========  ========  ========

- The test-mode misses of ``flat_timing_01`` (hold -18.8 ps, removal
  -40.0 ps) are closed.
- The only miss is 1.4 ps of setup at SS from the core reset synchronizer
  to ``dose_valid``. The output budget counts from the mean arrival of the
  clock's registers, and in the flat session that mean takes in every tile
  register, which lie about 45 ps later than the top's, so the reference
  moves. Sign-off, which times the top against the tile's views, reads that
  path with margin, and its only miss is another path by 0.2 ps. The flat
  session's reference is the check's own weakness and is listed.
- Paths across a tile's edge keep +53.3 ps of setup at SS and +24.4 ps of
  hold at FF. The bank pins keep +64.9 ps of setup at SS and +24.9 ps of
  hold at FF.

Clock
-----

====================================  ============  ==========
Figure (ps)                           SS            FF
====================================  ============  ==========
Insertion to tile registers, max      554.3         310.0
Top's share, max                      329.3         174.8
Tile's share, max                     182.4         110.6
Spread over all tile registers        41.2          26.9
Bank lead, mean                       91.0          51.9
Bank lead, least to most              75.2 - 112.3  34.9 - 64.2
``bm_*`` registers from their mean    32.4          14.8
``dose_*`` registers from their mean  24.7          18.6
====================================  ============  ==========

The check fails at SS on two figures. One bank leads its registers by
112.3 ps, over the 100 ps bound, and the ``bm_*`` port registers spread
32.4 ps about their mean, over 30 ps. Insertion is inside the 650 ps limit,
and the top's share is 29 ps over its 300 ps budget. At FF every figure
passes, the bank lead against its 30 ps floor.

Not checked here: crossings, glitches, and any path through the inside of
the bank macros.
