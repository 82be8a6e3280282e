Tile clock tree and the SLVT swap
=================================

The first clock tree of the tile was built from the placed tile (32,800
cells after placement repair) with a skew limit of 25 ps and the tree
stopped at the root clock gate. The tree came out at five levels, 128 buffers
and 185 to 190 ps of insertion at SS, well inside the tile's 250 ps. Timing
repair after the tree left the tile short::

    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path ran from ``g_lane[3].u_lane.g_hold.vsum_prev2_q[5]`` to
``g_lane[0].u_lane.hprod_left1_q[21]``, with slack -29.8 ps. The repair
stopped because the miss was over 4% of the period.

Diagnosis
---------

The failing paths are the horizontal filter's sums that cross from one
lane's vertical sums into another lane's products, about twenty cells of
full adders and AOI logic. The same paths met at placement by +17 ps on an
earlier netlist and missed by 14 ps on the current one with ideal clocks.
The tree adds about 16 ps more, because the 5% derate acts on the 100 ps of
each branch below the common point. Sizing and buffering gained nothing, and
the repair stopped on its own price of area for period.

Three ways were tried on the same tree, judged after the tree stage:

=================================================  ========  ===========  ==========
Repair after the tree                              WNS (ps)  TNS (ps)     SLVT share
=================================================  ========  ===========  ==========
Sizing and buffering, LVT and RVT only             -29.8     -6,412       0%
Same, with a setup margin of 10 ps                 -29.9     -6,228       0%
All moves with SLVT allowed                        +16.3     0            37%
Threshold swaps only, SLVT allowed                 +13.7     0            22.8%
=================================================  ========  ===========  ==========

Freeing SLVT for every move also let the repair resize cells down for area,
and the share rose over the specification's 25%. A power recovery pass
afterwards did not bring it back.

Fix
---

The flow keeps SLVT in the don't-use list for placement, and after the
clock tree it runs the ordinary setup repair first and then a pass of
threshold swaps alone with SLVT allowed. Each later stage does the same. The
share is printed in each stage report. It was 22.8% after the tree and 19.4%
after global routing, since the repair on the routes gave some back.

Not checked here: the idle power ratio, which the higher leakage of the SLVT
cells moves the wrong way, and the SLVT share at the top, which is counted by
the same report there.
