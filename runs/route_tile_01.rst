Routed tile
===========

The tile went from its placement through the clock tree, global routing,
detailed routing and fill in one make run, on M2 to M6 with the clock trunks
on M4 to M6. Setup and hold were repaired at SS and FF together in every
stage after the tree.

- The tree has 128 buffers at five levels below the root gate, with 185 to
  190 ps of insertion at SS by the tree builder's own count (197 ps on the
  late side with the derate), against the tile's share of 250 ps.
- Hold repair added 703 buffers after the tree and 115 more on the global
  routes. Most of them sit on scan-in pins, where a chain runs between
  neighbouring flops.
- Global routing ended without overflow. The fullest layer is M3 at 34%, and
  the tightest spot (19.4, 41.0 um) stands at 111% of what the detailed
  router can fill, on 0.8% of the die.
- The detailed router finished with no violation and found no antenna
  violation.

Sign-off on the routed tile (``--only placement,routing,slack``)::

    setup/func/SS   0.01607 ns, g_lane[2].u_lane.hprod_right1_q[8]$_DFF_P_/QN
                    to g_lane[2].u_lane.residue_q[4]$_DFF_P_/D
    hold/func/FF    0.006967 ns, u_halo.vprod_dose_q[1]$_DFF_P_/QN
                    to u_halo.dose_q[17]$_DFFE_PP_/SI
    opens           0 of 35505 signal nets open
    rules           0 violations
    top_layer       0 nets above M6
    taps            12.42 um (at most 30)

The three checks failed only on their rows in the pending list, under which
nothing fails now. A second run on the final make run gave the same figures.

==============================  ==========  ==========  ===========  ==========
Figure                          Placement   Tree        Global       Final
==============================  ==========  ==========  ===========  ==========
Setup WNS, SS (ps)              -14.1       +13.7       +8.6         +10.0
Hold WNS, SS and FF (ps)        n/a         +8.1        +8.1         +7.3
Cell area (um2)                 4,663       4,754       4,782        4,782
SLVT share                      0%          22.8%       19.4%        19.4%
==============================  ==========  ==========  ===========  ==========

Final figures are on the flow's own extraction. Sign-off read +16.1 ps of
setup and +7.0 ps of hold.

The tile's abstract and its slow, typical and fast views were written from
the routed tile, each corner in a session of its own and from a copy of the
functional SDC without the driving cell. The slow view gives the top a clock
tree path of 178 to 202 ps at the clock pin.

A separate sign-off run of the clock checks passed too, apart from its stale
pending row. The mean arrival at the registers is 177 ps at SS, the 392 port
registers lie within 3.9 ps of it (the limit is 34 ps), and the worst clock
slew at TT is 27 ps.

Not checked here: the electrical, antenna, power and IR checks of sign-off,
and DRC and LVS on the GDS.
