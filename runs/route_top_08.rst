Bank clocks set on the routed wires
===================================

Commit abc2bce. Both levels rebuilt with ``make gds views`` on the layout of
``route_top_07`` (step 3), then ``make flat-timing check-clock-tree
check_floorplan`` and the route check in every mode. The tile's final DEF
and the top's routed DEF before the ECO have the checksums of the CI build
of commit c68dd3a; only the top's ECO stage changes the layout.

Cause
-----

``route_top_07`` left five of the 24 banks outside the specification's
bank lead window of 60 to 100 ps at SS. Two things put them there. The clock
tree stage taps each bank gate against the tree's estimate, and the leads
move by up to 16 ps on the routed wires. It also takes the mean of every top
register as the reference, while each bank's own registers (the 161 that
drive its macro or take its read data) arrive anywhere from 516 to 546 ps.

Fix
---

The ECO stage now measures each bank's lead on the extracted wires, against
its own registers, before timing repair (``flow/bank_clock.tcl``). The top
sees a tile through its timing view, so a tile register that drives a bank
input is counted at its tile's clock pin plus 178 ps, the mean tile share of
the flat clock check. On ``route_top_07``'s layout this reading came within
2.5 ps of the flat check on every bank.

A gate outside 70 to 90 ps then gets each of these edits in turn, placed,
routed in detail, extracted and taken back: a move to one of the six tree
buffers within 80 um whose arrival suits best, a delay buffer after the gate
where it leads too far, and every other size of the buffers between the gate
and its macro (``BUFx8`` to ``BUFx24``). Where no single edit lands inside
the window, the two moves that left it nearest above are tried with the delay
buffer or with each size. The best edit is kept. Of the 24 gates, 15 were
edited in the first pass and one in the second::

    g_tile\[1\].u_bank_a  lead 110.8 ps, delay buffer BUFx2_ASAP7_75t_R: 84.2 ps
    g_tile\[2\].u_bank_b  lead 56.8 ps, tap clknet_4_1_0_core_clk + delay buffer BUFx2_ASAP7_75t_R: 76.0 ps
    g_tile\[8\].u_bank_a  lead 66.5 ps, tap clknet_leaf_9_core_clk: 84.7 ps
    bank clock edits 15, delay buffers added 2

The router's own commands for these edits and for the timing repair stand in
the layout hooks of the tools folder. The window of 70 to 90 ps keeps 10 ps
on each side for the repairs that follow and for the final extraction. The
trials take about 9 minutes of the ECO stage.

Results
-------

=========================================  ================  ================
Figure                                     ``route_top_07``  this run
=========================================  ================  ================
Bank lead at SS, flat clock check (ps)     50.2 to 107.7     69.7 to 87.7
Banks outside 60 to 100 ps at SS           5 of 24           0 of 24
Bank lead at FF (ps)                       30.8 to 60.1      38.0 to 56.6
Flat timing, func setup at SS (ps)         +8.5              +8.4
Flat timing, worst hold at FF (ps)         +7.9              +7.9
Hold at the bank pins at FF (ps)           +21.4             +21.4
Setup into the banks at SS (ps)            +27.4             +28.4
Top func setup / hold, route check (ps)    +16.6 / +10.0     +19.2 / +10.0
Top shift setup / hold, route check (ps)   +398.0 / +8.3     +397.0 / +7.1
Insertion at SS, top / tile / sum (ps)     360 / 185 / 590   360 / 185 / 590
``bm_*`` / ``dose_*`` registers about      18.5 / 7.9        15.2 / 6.1
their mean at SS (ps)
SLVT share, top                            1.7%              1.7%
Top cell area after the ECO (um2)          93,747            93,739
Top global route overflow                  6 tracks on       6 tracks on
                                           4 edges           4 edges
Router violations after the ECO            0                 0
=========================================  ================  ================

``make check-clock-tree`` passes at SS and FF, and flat timing passes in
every mode at both corners. A second build after the ECO's repair call moved
into the layout hooks gave the same DEF checksums at both levels.

Not checked in this record: sign-off and the other own checks, which the
release run (``release_02``) gives. The global route overflow is unchanged.
