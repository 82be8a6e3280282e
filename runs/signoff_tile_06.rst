Tile sign-off in the third release run
======================================

``signoff run signoff/dpc_tile.toml -j 8 --record`` inside ``make signoff``
on a clean clone of commit be525c2 (release run ``release_03``). The tile's
DEF has the checksum of the layout of ``signoff_tile_05``
(e6ea5c0d2449b4a078eb59917e84e2b9), since the clock rule change of
``route_top_09`` leaves the tile unchanged, and its GDS is the one that the
top's run that followed placed. Its slowest check (``mutants``) ended at
622 s, and the run ended::

    SIGNOFF PASS dpc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Every figure equals that of ``signoff_tile_05``:

=================================  ===============================  ======================
Figure                             Result                           Limit
=================================  ===============================  ======================
Setup, func at SS                  +14.7 ps                         0
Hold, worst corner (FF)            +7.7 ps                          0
Static IR drop, VDD / VSS          0.229% / 0.237% (1.66 mV)        0.4%
Mutants caught, all / control      29 of 30 / 20 of 20              85% / 70%
Lines, branches                    100%, 98.4%                      90%
Router violations, DRC             0 and 0 (36 of 70 windows)       0
=================================  ===============================  ======================

Excerpts of the report::

    setup/func/SS   0.014711 ns (at least 0), g_lane[1].u_lane.vrow_down2_q[2]$_DFF_P_/QN to g_lane[1].u_lane.vprod_down2_q[14]$_DFF_P_/D
    hold/func/FF    0.007696 ns (at least 0), u_halo.hrow_centre_q[5]$_DFF_P_/QN to u_linebuf.dose_q[469]$_DFFE_PP_/SI
    drop/VSS        0.23714 % (at most 0.4), 1.66 mV at clkbuf_3_0__f__04385_ (17.766, 20.52)
    mutants all     96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    drc note        the deck ran on 36 of the die's 70 windows; --seed draws others

``lock`` is not applicable in the clone, which has no locked limits beside
it (see ``release_03`` for the workspace run). The surviving mutant is the
Booth negate term that ``make equiv-booth`` proves no input can tell apart.
