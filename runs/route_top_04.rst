Top through fill and GDS
========================

The whole flow ran from the tile's placement to the top's GDS in one make
run, with the pin column obstruction of route_top_03 in global routing and
the Liberty fix below. The flow check of both levels passed::

    dpc_tile unrouted nets 0
    dpc_tile router violations 0
    dpc_tile worst setup 10.1 ps, worst hold 7.3 ps
    dpc_top unrouted nets 0
    dpc_top router violations 0
    dpc_top worst setup 31.7 ps, worst hold 7.1 ps

The fast corner had read a second SIMPLE RVT library of a later release
that lies in the same folder, and its XOR and XNOR arcs did not match the
cells (STA-1122). The flow now reads only the 2021 and 2022 libraries. The
figures did not move.

Clock
-----

Arrivals at SS after the tree, on placement estimates (mean, with the range
where it matters):

=================================  ====================
Pins                               Arrival
=================================  ====================
Tile clock pins                    318 ps (313 to 321)
Tile registers, by the view        about 498 ps
Top registers                      517 ps
Bank wrapper registers             545 ps
Bank clock pins                    491 ps (477 to 503)
=================================  ====================

- Insertion to the tile registers is about 500 ps, inside the 650 ps limit,
  but the top takes about 318 ps of it against its share of 300 ps.
- The banks are clocked only about 26 ps ahead of the registers' mean, and
  about level with the tile registers, against the 60 to 100 ps of the
  specification. The trial in route_top_03 had reached 70 ps, on another
  placement. The bank wrapper registers end about 28 ps late, because the
  last BUFx4 of the delay chain overshoots.
- Moving the bank gates up three buffers instead of two put them on nets
  with large loads. The tree then missed setup by 55 ps and hold repair
  added 4,664 buffers, so two stays.

Hold repair added 2,146 buffers after the tree and 2,585 on the global
routes, against 11,543 in route_top_01.

Routing
-------

Global routing still ends with 4 tracks of overflow on 2 gcell edges of M3,
at (274.7, 97.5) and (274.7, 219.5) um, where the clock leaf nets enter the
clock pins of tiles 6 and 7::

    violation type: Vertical congestion
      srcs: net:clknet_leaf_6_core_clk
      comment: capacity:2 usage:3 congestion:2

The detailed router cleared both and ended with no violation. Taking the
wide rule off the lower half of the tree did not change the overflow, so it
was not kept.

==============================  ==========  ==========  ==========
Figure                          Tree        Global      Final
==============================  ==========  ==========  ==========
Setup WNS, SS (ps)              +1.7        +22.2       +31.6
Hold WNS, SS and FF (ps)        +7.8        +8.3        +7.1
Hold buffers added              2,146       2,585       n/a
Overflow                        n/a         4 tracks    n/a
Router violations               n/a         n/a         0
SLVT share                      2.4%        0.8%        0.8%
Cell area (um2)                 93,006      93,567      93,567
==============================  ==========  ==========  ==========

Sign-off on the routed top (``--only placement,routing,slack``) passed
placement and routing apart from their stale pending rows (0 of 50,123
signal nets open, 0 router violations, 0 shorts, nothing above M7), and
every functional check::

    setup/func/SS   0.033573 ns, dose_ready to u_output.dose_data[19]$_DFFE_PP_/D
    hold/func/FF    0.008386 ns, u_output.mark_buffer[10]$_DFF_P_/QN
                    to u_output.row_buffer[1][947]$_DFFE_PP_/SI

Slack stays open in the test modes, on 18 of 69 items::

    output_setup/shift/SS  -0.42416 ns, core_rst_n to dose_valid
    removal/shift/SS       -0.035327 ns, apb_rst_n to
                           u_apb.u_reset_sync.stage1$_DFF_PN0_/RESETN
    hold/shift/FF          -0.020506 ns, u_seq.rows_total[8]$_DFFE_PP_/QN
                           to u_apb.level[4]$_DFFE_PP_/SI (16 endpoints)

The first two are the reset ports' paths under the 2.5 ns port budgets of
the test modes, which the layout cannot mend. The third is a scan path into
the APB block, which is on core_clk only in the test modes. The flow
repairs hold with the functional constraints alone, so it never sees it.

The top's timing rests on the routed tile's views and on the typical-only
bank view, so every figure here is an estimate. The GDS was merged with the
banks left empty, since they have no layout.

Not checked here: flat timing across the tiles, the clocks, electrical,
antenna, power and IR checks of sign-off, DRC and LVS on the GDS, and the
spread of the port registers about their mean arrival.
