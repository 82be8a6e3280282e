Both levels placed after the link reset and clock mux fixes
===========================================================

The run of ``make place`` at commit 82c5285 took both levels from a fresh
synthesis through detailed placement in 80 s on eight threads. Two RTL
changes came from ``place_top_01``: each link edge now has its own reset
synchronizer, and the clock mux wrapper is built from an inverter and three
NAND cells, so the case analysis on ``scan_mode`` stops ``core_clk`` at the
APB registers.

Worst paths at the top now come from the reset port, under the one-period
bound on reset assertion::

    Startpoint: core_rst_n (input port)
    Endpoint: bm_ready (output port clocked by core_clk)
      53.86   53.86 ^ core_rst_n (in)
      71.71  253.03 v _28814_/Y (OA222x2_ASAP7_75t_L)
            -19.20   slack (VIOLATED)

The OA222 is the scan bypass mux of the synchronizer, which carries the
reset port to the west edge 240 um away. The tile's worst path runs from one
lane's vertical sum to the horizontal products of a lane two slices away::

    Startpoint: g_lane[1].u_lane.vsum_q[4]$_DFF_P_
    Endpoint: g_lane[3].u_lane.hprod_right2_q[20]$_DFF_P_
            -14.10   slack (VIOLATED)

=====================================  ==============  ==============
Figure                                 place_*_01      place_02
=====================================  ==============  ==============
Tile worst setup slack                 +17.5 ps        -14.1 ps
Tile total negative slack              0               -797.5 ps
Top worst setup slack                  -4,974 ps       -19.2 ps
Top total negative slack               -602,138 ps     -32.4 ps
APB paths on core_clk                  -4,974 ps       not timed
=====================================  ==============  ==============

Both levels are inside the -34 ps that placement allows. The tile lost 32 ps
against ``place_tile_01``, whose netlist came from an earlier tile RTL
without the registered tap selection's last change; the cross-lane sums are
the next place to look. Not checked here: hold, the clock tree and routing.
