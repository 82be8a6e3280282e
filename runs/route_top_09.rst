Clock rules and the global route overflow
=========================================

Commit c780a7c. The top rebuilt from the clock tree stage with
``make gds views``, then ``make flat-timing check-clock-tree
check_floorplan ci-flow``. The tile's DEF keeps its checksum.

Cause
-----

Global routing of the top stood at 6 tracks over on 4 gcell edges from its
5th to its 31st extra round (``route_top_08``), two of them at the clock pins of tiles 6 and
7, and then ended clean only because the router dropped the clock tree's
double-spacing rule on four leaf nets::

    [INFO GRT-9039] 4 nets give up their rules.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_leaf_5_core_clk

The tree builder gives every level of the tree that rule when blocks cover
over a quarter of the core, as the tiles do here, and the nets into the
tiles' clock pins with it: 174 clock nets carried the rule after the clock
tree stage. Those nets meet the tile pins under the M7 supply straps, where
a gcell has two vertical tracks left, and a double-spaced wire takes both.
The earlier keep-out trial (``route_top_06``) treated the straps and not
the rule.

Fix
---

The clock tree stage now asks for the rule on the upper half of the tree
only (``-apply_ndr half``), which leaves 18 nets with it, the trunk along
the spine among them. Global routing then ends with no overflow after two
extra rounds, and no net gives up its rule. The tile, which has no blocks,
already took half by default, and its layout is unchanged.

Results
-------

=========================================  ================  ================
Figure                                     ``route_top_08``  this run
=========================================  ================  ================
Global route overflow, top                 6 tracks on 4     none
                                           edges until 4
                                           rules were
                                           dropped
Clock nets with double spacing             174               18
Setup / hold at global route (ps)          +7.7 / +6.6       +21.8 / +8.6
Top func setup / hold, route check (ps)    +19.2 / +10.0     +32.1 / +9.3
Top shift setup / hold, route check (ps)   +397.0 / +7.1     +375.1 / +8.9
Router violations after the ECO            0                 0
Flat timing, func setup at SS (ps)         +8.4              +9.6
Flat timing, worst hold at FF (ps)         +7.9              +7.9
Hold at the bank pins at FF (ps)           +21.4             +21.8
Bank lead at SS / FF (ps)                  69.7 to 87.7 /    72.2 to 87.0 /
                                           38.0 to 56.6      37.7 to 58.8
Insertion at SS, top / tile / sum (ps)     360 / 185 / 590   360 / 185 / 589
``bm_*`` / ``dose_*`` registers about      15.2 / 6.1        20.5 / 5.8
their mean at SS (ps)
SLVT share, top                            1.7%              1.5%
Top cell area after the ECO (um2)          93,739            93,671
Bank clock edits in the ECO                16                13
=========================================  ================  ================

Flat timing and the clock check pass in every mode at SS and FF, and the
route check passes in every mode.

Not checked in this record: sign-off and the other own checks, which the
release run (``release_03``) gives.
