Top with early bank gates and moved banks
=========================================

Two changes went in together.

- Each bank gate was moved up the tree by two buffers, and buffers
  (BUFx4) went in between the gate and its registers until these were back
  within 10 ps of the mean register arrival. The bank clock buffer stays at
  the gate output, so the bank now sees the clock ahead of the registers.
- Each bank moves by at most a few sites to the nearest pin edge offset that
  had routed clean in route_top_02.

On a trial of the same clock script on the placement of route_top_02, the
bank clock pins came out at a mean of 508 ps at SS (474 to 530 ps) against
578 ps for the registers, so 48 to 104 ps ahead and 70 ps on average. The
tile registers sit at about 564 ps. Hold repair added 2,147 buffers after
the tree and 2,254 on the global routes. Most of the latter were padding to
the 5 ps margin on scan-in pins, since the worst hold slack before that
repair was -0.03 ps.

The router then left 3,318 violations. The banks that face east (A banks)
were all clean now, but every west-facing B bank had 307 to 344, except the
pair at x = 289.872 um::

    violation type: Cut Short
      srcs: net:_13587_ net:net18542
      bbox = (53.1360, 198.9760) - (53.1600, 199.0080) on Layer V5

Diagnosis
---------

At the offset of 0 nm an M5 track runs right over the pin column, inside the
bank's outline, and the router dropped its vias onto the pins from that
track. There they break spacing to the bank's own M4 and to each other. The
clean pair at 289.872 um has the same offset, but a VSS strap of the grid
covers that track. The offset only decides whether a track lies over the
pins.

Fix
---

The global routing stage puts an M5 obstruction over each bank's pin column,
from 36 nm outside the edge to 36 nm past the pins, before it routes. The
pins are then reached on M4 from outside the bank, as at the strapped pair.
Routed again from the same tree, the top had no router violation left.

==============================  ==========  ==========  ===============
Figure                          Tree        Global      With obstruction
==============================  ==========  ==========  ===============
Setup WNS, SS (ps)              +8.2        +20.2       n/a
Hold WNS (ps)                   +6.1        +6.7        n/a
Hold buffers added              2,147       2,254       n/a
Overflow                        n/a         4 tracks    4 tracks
Router violations               n/a         3,318       0
Cell area (um2)                 93,003      93,582      n/a
==============================  ==========  ==========  ===============

The bank offsets are kept, although the obstruction alone may be enough.
That was not tried.
