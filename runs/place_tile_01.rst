Tile placement on the first full netlist
========================================

The tile was taken from the synthesized netlist (28,038 cells, 4,352
registers) through floorplan, scan swap, grid, slice placement, global
placement, scan stitching and detailed placement at 680 ps. Timing is at SS
with the functional constraints and estimated parasitics, clocks ideal.

- The outline came out at 69.12 x 96.12 um, larger than the plan's 55 x 76 um,
  because the netlist averages 0.14 um2 a cell after scan against the plan's
  0.1.
- Every flop has a scan twin, so all 4,352 were swapped and stitched into 16
  chains of 272 flops. The slice script placed 1,208 lane registers, and none
  moved in legalization.
- Repair added 1,796 buffers, which took the cells from 68% to 75% of the core.

Worst paths after repair::

    Startpoint: g_lane[0].u_lane.hprod_right2_q[6]$_DFF_P_
    Endpoint: g_lane[0].u_lane.residue_q[1]$_DFF_P_
              17.52   slack (MET)

================================  ==========
Figure                            Placed
================================  ==========
Worst setup slack (SS)            +17.5 ps
Total negative slack              0
Scan chains                       16, 272 each
Slice flops beyond one row        0 of 1,208
Floorplan check                   17 of 17 pass
Early sign-off                    PARTIAL, all early checks pass
================================  ==========

An earlier netlist of the same tile, in which the lanes' tap selection was not
yet registered, placed at -73 ps from the job age registers through the
selection into the products. The registered selection removed that path.

Not checked here: hold, clock tree, routing and congestion. The early
sign-off ran on the DEF of the previous netlist's placement.
