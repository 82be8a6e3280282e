Reset bypass, power grid, bank taps and tile slices through both levels
=======================================================================

This round took both levels through the flow with the changes that the
top's first whole sign-off run (``signoff_top_01``) and the review of its
results asked for. The layout is that of commit f5ccaec; later commits up to
b08b28e change no input of the flow. The next commit reads the tile's views'
SDC copy, without ``set_driving_cell``, in place of the full SDC; the slow
and fast Liberty views it writes are byte for byte those written before
(compared with ``cmp`` on this layout), so the top's inputs keep their
content.

- The reset synchronizer's scan bypass is built from kit cells (commit
  f9837cf), because synthesis had merged it into an OA222 that the case
  analysis on ``scan_mode`` could not follow, so that ``apb_rst_n`` showed
  as an unsynchronized input to 820 APB registers in ``signoff_top_01``.
  The tile does not use the module, and its netlist is unchanged.
- The top's grid is the one that ``ir_top_01`` derives.
- Bank clock gates are tapped again after setup repair.
- The ECO's setup margin is 5 ps (scripts/compare_slack.tcl on the layout of
  ``signoff_top_01``: the flow read the 27 endpoints within 20 ps of failing
  2.8 ps better than sign-off at most).
- The tile's slices take its update pipeline (``slices_01``).

The route check, which times each mode in a session of its own::

    dpc_tile func worst setup 9.5 ps, worst hold 7.9 ps
    dpc_tile shift worst setup 2245.3 ps, worst hold 7.9 ps
    dpc_top func worst setup 16.2 ps, worst hold 7.4 ps
    dpc_top shift worst setup 467.4 ps, worst hold 7.4 ps
    dpc_top capture worst setup 467.4 ps, worst hold 7.4 ps
    dpc_top macros 36, illegal 0
    dpc_top unconnected supplies 0
    dpc_top router violations 0

=====================================  ==============  ==============
Figure                                 route_top_05    this run
=====================================  ==============  ==============
Top func setup / hold (route check)    +0.5 / +6.6 ps  +16.2 / +7.4 ps
Tile func setup / hold (route check)   +9.5 / +8.2 ps  +9.5 / +7.9 ps
Top cell area after the ECO            93,626 um2      93,571 um2
Tile cell area after the ECO           4,780 um2       4,837 um2
SLVT share, tile / top                 21.6% / 6.6%    18.0% / 0.8%
Top global route overflow              4 tracks        6 tracks on 4 edges
Flat timing, func at SS                -1.4 ps         +9.4 ps
Insertion at SS, top / tile / sum      329 / 182 /     372 / 185 /
                                       554 ps          601 ps
Bank lead at SS                        75 to 112 ps    67 to 106 ps
``bm_*`` port registers about mean     32.4 ps         13.0 ps
=====================================  ==============  ==============

Flat timing now counts each link's budgets from its own port registers
(``flat_timing_03``), and passes in every mode at SS and FF: setup +9.4 ps
and hold +24.0 ps in ``func`` at SS, hold +7.4 ps at FF.

Bank clocks
-----------

Setup repair sizes the registers and moves their mean arrival later: by
14.6 ps here (583.8 to 598.4 ps at the tree's estimate). The gates are
therefore tapped a second time against the repaired mean, which moved 12 of
the 24. The flat clock check then reads the banks 67 to 106 ps ahead of their
registers at SS (84 ps on average) and 38 to 62 ps at FF. One bank,
``g_tile[9].u_bank_b``, stays over 100 ps: its registers are those of tile
9, whose clock pin is among the latest of the spine (370 ps against a mean
of 354 ps), while the tap targets the mean of every top register.

A target from each bank's own registers was tried instead, with a tile's
registers taken at its clock pin's arrival plus the tile's 178 ps. At the
tree's estimate the leads then spread from 49 to 96 ps, and the flat check
read 36 to 88 ps at SS (22 ps at FF), since a bank that needed an earlier tap
found none within reach. That is worse on the other side of the window, so
the change was not kept. Two more trials kept the top's mean as the
reference and widened the tap search to 12 buffers within 120 um:

=============================  ====================  ==================
Window at the tree             Lead at SS (flat)     Least at FF
=============================  ====================  ==================
75 to 95 ps, 6 within 80 um    67 to 106 ps          38 ps
72 to 88 ps, 12 within 120 um  56 to 85 ps           26 ps
80 to 92 ps, 12 within 120 um  55 to 106 ps          35 ps
=============================  ====================  ==================

The leads move by up to 16 ps between the tree's estimate and the routed
layout, bank by bank, so a window at the tree cannot hold all 24 inside 60 to
100 ps; the first row is the flow's setting, and its one bank over 100 ps
stays listed. A cure needs the taps set again on the routed clock nets.

The ``bm_*`` registers now lie within 13.0 ps of their mean, and the top's
share of insertion is 372 ps. The specification now splits the 650 ps as
450 ps in the top and 200 ps in the tile, from the tile's measured 185 ps.

Global route overflow
---------------------

Global routing ends with 6 tracks over on 4 gcell edges, which detailed
routing clears (0 router violations). Two of the edges are the vertical
ones at the clock pins of tiles 6 and 7 (``clknet_leaf_4`` and
``clknet_leaf_7``, capacity 2 and usage 3). The tile's ``core_clk`` pin is an
M3 pin at x = 32.84 um of the tile's spine edge, and with the tile pitch of
78.91 um and the M7 straps alternating every 2.7 um, the pins of column 3
(x = 275.05 um) lie 0.19 um from the centre of an M7 VDD strap, which takes
the gcell's remaining vertical tracks above the tile edge. No offset of the
M7 pattern clears all six columns (the best leaves 0.27 um). A trial that
kept the M7 straps 1 um clear of each tile clock pin (an obstruction during
the grid stage, removed after it) left the same two edges over and raised
the total to 13 tracks on 8 edges, so it was not kept, and the overflow
stays listed.

Not checked in this record: sign-off, which the release run gives.
