Top placement with the tiles as macros
======================================

The top was placed from its synthesized netlist (25,582 cells, 10,244
registers) with the tile's abstract and a slow timing view written from the
placed tile. Timing at the top therefore rests on an ideal-clock estimate of
the tile and on the typical-only bank view, and every figure here is an
estimate.

Floorplan
---------

The first try kept the top's cells out of the tile rows with hard placement
blockages. Detailed placement then stopped on the 9,128 tap and end cells
that the blockages covered::

    [WARNING DPL-9532] 9128 of them are fixed and lie under a placement blockage
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The rows beside the tiles are now removed before the taps go in, so the
channels hold no cells, and the check counts none there.

Timing
------

The worst paths fall into three groups.

- The APB registers are timed on core_clk as well as apb_clk. The clock
  mux wrapper is synthesized as one OA222 with a consensus term, so the case
  analysis on scan_mode does not stop core_clk. The crossing bound of 680 ps
  then applies to APB input paths that start 5 ns into the cycle::

      Startpoint: apb_pwdata[18] (input port clocked by apb_clk)
      Endpoint: u_apb.pslverr$_DFFE_PP_
      -4979.95   slack (VIOLATED)

  The fix is in the wrapper, which should instantiate its cells so that the
  select blocks the unused clock.
- The reset assertion gates dose_valid at the east edge and bm_ready at the
  west edge from one synchronizer, 470 um apart. Within the 680 ps bound
  less the output budgets, dose_valid misses by 60 ps and bm_ready by 40 ps.
  The figures move by 15 ps or so between runs with the synchronizer's place.
- On core_clk alone only dose_valid misses, by 4 ps.

The first run of the top, before the spine took a registered copy of the core
reset per column, missed by 132 ps at the tile reset pins and by 188 ps from
the synchronized reset to dose_valid. The registered copies removed the first
group.

A later netlist gave tiles 0.1 um narrower, and rounding the tile pitch to the
site grid then left one channel at 10.08 um once place_macro had put the
tiles on track. The pitch is now rounded down with 0.1 um in hand, and the
widest channel is 9.94 um.

=====================================  ==========  ==========
Figure                                 First run   Now
=====================================  ==========  ==========
Worst core_clk slack                   -188 ps     -4.3 ps
Worst tile core_rst_n slack            -132 ps     +115.9 ps
Worst reset assertion to a port        not timed   -59.7 ps
APB paths on core_clk                  -4,980 ps   -4,974 ps
Scan chains                            4 of 2,557  4 of 2,560
Widest tile channel                    9.97 um     9.94 um
Floorplan check                        21 of 21    21 of 21
=====================================  ==========  ==========

The goal of -34 ps at placement is not met at the top. The early sign-off
passed on the DEF placed before the channel fix. Not checked here: hold, clock
tree, routing, congestion and IR drop.
