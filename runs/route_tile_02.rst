Tile through the ECO stage
==========================

The tile went through the flow of route_top_05 with the scan stitching that
removes the scan-out tie logic, port buffers, via resistance in extraction
and the ECO stage. Its layout has not changed since commit 5c914b2, and
later flow changes that apply to the top only were checked to leave the
tile's DEF the same. It was signed off in ``signoff_tile_02``.

=================================  ==============  ==============
Figure                             route_tile_01   this round
=================================  ==============  ==============
Placement WNS                      -14.1 ps        -14.2 ps
Setup, flow's final (SS)           +10.0 ps        +9.5 ps
Hold, flow's final (FF)            +7.3 ps         +8.2 ps
Setup, sign-off (SS)               +16.1 ps        +16.2 ps
Port buffers added                 0               224
SLVT share                         19.4%           20.1%
Router violations                  0               0
=================================  ==============  ==============

The flow's timer still reads setup about 7 ps under sign-off's at the tile,
and the tile's hold inside the top, in flat timing, is +6.6 ps at FF.
