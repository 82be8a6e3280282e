Top with a buffer for each bank clock
=====================================

The banks' clock pins were hung on a BUFx12f of their own at each gate
output, so the gate kept the load that the tree was built with. Everything
else was as in route_top_01.

Arrivals at SS after the tree (mean, placement estimates):

=================================  ==========
Pins                               Arrival
=================================  ==========
Tile clock pins                    378 ps
Bank gate clock input              466 ps
Bank gate output                   504 ps
Bank clock pins                    574 ps
Bank wrapper registers             597 ps
Other top registers                570 ps
=================================  ==========

The tile registers sit about 180 ps behind the tile clock pin (the view's
clock tree path), so at about 558 ps. The banks were still about level with
the registers, not 60 to 100 ps ahead, and hold repair still added 3,135
buffers after the tree and 2,993 on the global routes.

The router left 1,613 violations, nearly the same places and kinds as in
route_top_01, so they did not come from the hold buffers. Counted by bank,
they sat at 6 of the 24 banks, and at every bank of those columns. The banks
are placed on whole sites, so the offset of their pin edge to the M5 tracks
differs from column to column. Banks with the pin edge at 36 or 44 nm
(modulo the 48 nm M5 pitch) had 135 to 456 violations each, those at 0, 8,
20 and 32 nm had none, and those at 12 and 24 nm had 4 to 10.

==============================  ==========  ==========
Figure                          Tree        Global
==============================  ==========  ==========
Setup WNS, SS (ps)              +15.1       +21.3
Hold WNS (ps)                   +6.7        +6.6
Hold buffers added              3,135       2,993
Overflow                        n/a         4 tracks
Router violations               n/a         1,613
Cell area (um2)                 93,110      93,710
==============================  ==========  ==========

The next run moved the bank gates up the tree and the banks to the offsets
that had routed clean (route_top_03).
