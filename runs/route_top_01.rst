Top routed with the banks on their gates
========================================

The top went from its placement (built on the routed tile's views) through
the tree, global routing and detailed routing. The banks' clock pins were
taken off their nets while the tree was built and put back onto their gate's
output afterwards.

- The tree has 689 buffers. The builder counts 352 to 551 ps of latency and
  198 ps of skew, and it reached the tile clock pins at about 350 ps at SS,
  against the top's share of 300 ps.
- Each bank gate (ICGx2) then drove the two bank clock pins (25 fF each) as
  well as its own subtree. Its delay rose from about 40 ps to 142 ps, so the
  banks were clocked about 130 ps after the tile registers, and the bank
  wrappers' registers were later still.
- Hold repair then padded the write data into the banks and the wrappers'
  registers, 7,231 buffers after the tree and 4,312 on the global routes.
- The detailed router stopped at 1,701 violations, all but 20 of them on M4
  at the pin edges of six banks::

      violation type: Corner Spacing
        srcs: net:_13369_ net:VDD
        bbox = (184.6760, 105.7680) - (184.6930, 105.7920) on Layer M4

Global routing had left 4 tracks of overflow on 2 gcell edges of M3, and the
flow went on to detailed routing regardless. It was let run, to see the detailed
router's markers, but the run counts as failed.

The fix for the clock was a buffer of its own for each bank's two clock pins
at the gate output (route_top_02). The violations are followed in
route_top_02 and route_top_03.

==============================  ==========  ==========
Figure                          Tree        Global
==============================  ==========  ==========
Setup WNS, SS (ps)              +0.8        +4.0
Hold WNS (ps)                   +5.0        +6.5
Hold buffers added              7,231       4,312
Overflow                        n/a         4 tracks
Router violations               n/a         1,701
Cell area (um2)                 93,460      94,210
==============================  ==========  ==========
