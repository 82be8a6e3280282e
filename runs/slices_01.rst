Update pipeline in the lane slices
==================================

The slice script placed the lane modules' registers only (1,240 flops). The
read capture registers, the incoming row and the line buffer were left to
global placement. It put most capture registers along the spine edge and the
line buffer in the far third of the tile, with the incoming row anywhere
from 18 to 76 um. The script now takes these registers by strip column as
well (3,144 flops). The slice check now fails on any such register that has
no slot, and on a line of the plan that it cannot read.

The tile ran from a fresh synthesis through the ECO stage, the final
database and GDS, with four threads and the slice script and check of this
change on e5745ac. The route check ran in ``func`` and ``shift``, then the
floorplan check and sign-off's ``slack`` and ``electrical`` checks on the
final DEF. The same flow without the change, also at four threads, rebuilt
the layout of ``route_tile_02`` with every figure the same, so the table
compares with that run directly.

A first layout was dropped that stacked every slice register from the spine
edge, with the line buffer behind the residue stage and each tier as tall
as its tallest word. Placement read -38.4 ps on the cross-lane products
(``g_lane[1].u_lane.vsum_q[5]`` to ``g_lane[3].u_lane.hprod_right2_q[20]``).
Repair then took the SLVT share to 32.6%, over the 25% limit, and the
routed wire grew by 17%.

In the kept layout the capture registers form a tier of their own at the
spine edge. The lane stages keep their former slots, 4.86 um further in. The
incoming row and the line buffer form a block against the far edge, from
69.9 to 90.7 um, by pass, column and row. The slice check::

    slice flops planned 3144 of 3144 that need a slot, lanes 0 1 2 3
    without a slot 0
    unparsed lines 0, missing 0, beyond one row 0
    largest displacement 0.000 um, one row is 0.270 um
    pass

The route check::

    dpc_tile func worst setup 12.9 ps, worst hold 8.9 ps
    dpc_tile func clean
    dpc_tile shift worst setup 2246.1 ps, worst hold 8.9 ps
    dpc_tile shift clean

Sign-off, ``--only slack,electrical``::

    PASS  electrical   13 of 13 items passed, 236 s
    PASS  slack        30 of 30 items passed, 237 s
    setup/func/SS   0.017105 ns, cfg_k1[0] to cfg_k1_q[0]$_DFF_P_/D
    hold/func/FF    0.008799 ns, u_halo.k0_q[3]$_DFF_P_/QN to u_halo.k0_q[4]$_DFF_P_/SI

==================================  ==================  ==================
Figure                              route_tile_02       this run
==================================  ==================  ==================
Slice flops, beyond one row         1,240, 0            3,144, 0
Slice check, former script          pass                pass
Slice check, new script             FAIL (1,904         pass
                                    without a slot)
Placement WNS / TNS                 -14.2 / -273.0 ps   -3.7 / -3.7 ps
Route check, func setup / hold      +9.5 / +8.2 ps      +12.9 / +8.9 ps
Route check, shift setup / hold     +2240.5 / +8.2 ps   +2246.1 / +8.9 ps
Sign-off setup, func SS             +16.2 ps            +17.1 ps
Sign-off hold, func FF              +8.2 ps             +8.8 ps
First global routes over capacity   246 on 149 edges    124 on 80 edges
Global route overflow, final        0                   0
Global route wirelength             217,494 um          225,859 um
Routed wirelength                   163,056 um          170,356 um
Cells (without fill and taps)       32,909              33,998
Cell area                           4,780 um2 (76%)     4,849 um2 (77%)
SLVT share                          21.6%               15.4%
Clock tree buffers                  142                 115
Router violations                   0                   0
==================================  ==================  ==================

The sign-off figures of ``route_tile_02`` are those of its whole sign-off
run. Most of the 1,089 extra cells are repair buffers after placement (3,092
against 2,374), probably on the longer wires from the capture registers to
the incoming row and from the line buffer to the lanes. A timing query by
endpoint group on the ECO database (flow's extraction, worst of SS and FF)
shows where the slack went:

=====================================  ==============  ==========
Paths                                  route_tile_02   this run
=====================================  ==============  ==========
Capture registers to the incoming row  +28.3 ps        +20.8 ps
Into ``vrow_down2_q``                  +35.1 ps        +23.0 ps
Into the line buffer                   +81.5 ps        +75.4 ps
Out of the line buffer                 +117.9 ps       +38.1 ps
Into ``vprod_*``                       +14.7 ps        +13.8 ps
=====================================  ==============  ==========

The new check failed as it should on four bad inputs: the plan of
``route_tile_02`` (1,904 flops without a slot), this plan with one flop
moved by two rows (beyond one row 1), this plan with a line cut short
(unparsed lines 1), and a missing plan (error, exit 1). The floorplan check
passes (17 of 17, chains of 274).

Not checked here: sign-off's ``clocks`` check, so the port registers' spread
about their mean clock (5.6 ps in the last whole run, limit 34 ps) is
unmeasured after the capture registers moved into the lane columns. Also
unchecked are the early sign-off on the placed DEF, the rest of sign-off,
equivalence, the scan shift simulation, the tile's views and the top with
them, and flat timing. The tile's worst sign-off setup path is now the
``cfg_k1[0]`` input. Its register stands 55 um from the pin, near the lanes'
coefficient copies, as it did in ``route_tile_02``, and flat timing may read
that path tighter than the tile's port budget does.
