Flat timing and the clock across the tiles
==========================================

The top and its twelve tiles were timed as one design for the first time. The
top's final netlist was read with the tile's final netlist, so every tile was
timed from its own cells, and the tile's parasitics were read once for each
instance into its place in the hierarchy. Each mode of the top (func, shift
and capture) ran at SS and at FF in a session of its own, with the top's SDC
of the mode and propagated clocks. The layout was that of route_top_04 and
route_tile_01, copied before the tile was laid out again. The shift and
capture constraints carried the 2 ns budgets for the test ports.

Every net with a load was annotated. 1,489 drivers have no parasitics, and
every one of them drives a net with no load. Most are unused full adder
outputs (1,036 CON and 252 SN pins, nearly all in the tiles). The others are
the 16 scan-out port buffers of each tile and the 4 of the top, which the
stitched chains bypass, and 5 leaf buffers of the top's tree. In func the
ten unused APB inputs (``apb_paddr[1:0]``, ``apb_pwdata[31:24]``) connect to
nothing and are the only ports that the timer lists as unconstrained.

Slack
-----

Worst slack in ps, flat, with the tiles from their own cells::

    flat func     SS  setup_worst                          10.0  >= 0           pass
    flat func     SS  boundary_setup_worst                 68.4  >= 0           pass
    flat func     FF  hold_worst                            7.1  >= 0           pass
    flat func     FF  bank_hold_worst                      11.8  >= 0           pass
    flat shift    FF  hold_worst                          -18.8  >= 0           FAIL
    flat shift    SS  removal_worst                       -40.0  >= 0           FAIL

==========  ======  ========  ========  ========  ========
Mode        Corner  Setup     Hold      Recovery  Removal
==========  ======  ========  ========  ========  ========
func        SS      +10.0     +7.5      +485.0    no path
func        FF      +157.3    +7.1      +583.8    no path
shift       SS      +510.5    -16.7     +2,728.1  -40.0
shift       FF      +724.3    -18.8     +2,852.0  -36.4
capture     SS      +510.5    -16.7     +2,728.1  -40.0
capture     FF      +724.3    -18.8     +2,852.0  -36.4
==========  ======  ========  ========  ========  ========

- In func the worst setup path is the tile's own (``hprod_right1_q[8]`` to
  ``residue_q[4]`` in lane 2, the same in all twelve tiles). Flat timing
  finds it at the 10.0 ps of the tile alone, so no tile's place in the top
  costs it anything.
- The worst path that crosses a tile boundary runs from the sequencer's
  ``cfg_k2`` copy into tile 6, with +68.4 ps at SS. At FF the worst
  crossing hold is +20.6 ps, from a tile's write register to its bank.
- Hold into the banks keeps +11.8 ps at FF (``ren_in`` of tile 6's bank B)
  and setup +36.5 ps at SS (refill data of tile 7's bank B), so the bank
  pins meet both ways even with the short bank lead below.
- The test modes fail on paths that stay in the top. Hold fails on 14 scan
  inputs between the sequencer and the APB registers, both ways (-18.8 ps at
  FF), and removal on the reset synchronizers from both reset ports (-40.0 ps
  at SS, from ``apb_rst_n``). Both are in the pending list, and the flat run
  does not change them.

=============================  ==================  ======
Figure (func)                  Tile views          Flat
=============================  ==================  ======
Setup WNS, SS (ps)             +31.6 top, +10.0    +10.0
                               tile
Hold WNS, SS and FF (ps)       +7.1 top, +7.3      +7.1
                               tile
Paths across a tile boundary   not timed           +68.4
=============================  ==================  ======

Clock
-----

Arrivals are the midpoint of the early and late arrival, and insertion is the
late one, with the 5% derate.

=================================  ==========  ==========
Figure (ps)                        SS          FF
=================================  ==========  ==========
Tile clock pins (top's share)      258 (253    147 (144
                                   to 262)     to 153)
Tile registers, mean               431.0       252.3
Tile's share, worst tile           174.9       106.2
Insertion to a tile register       470.9       280.2
Spread, all tile registers         15.0        15.7
Spread, worst tile                 6.8         6.5
Bank clock pins, mean              412.3       233.0
Bank lead, all banks               35.6        24.9
Bank lead, per bank                20.8 to     14.8 to
                                   51.5        35.4
bm registers from their mean       3.8         8.6
dose registers from their mean     9.9         10.3
=================================  ==========  ==========

- Insertion is 470.9 ps against the 650 ps limit. With extracted parasitics
  the top takes at most 262 ps and the tile 175 ps, both inside their shares
  of 300 and 250 ps. The 318 ps to the tile pins in route_top_04 came from
  placement estimates and overstated the top's part.
- The banks lead the registers that drive or take their data by 35.6 ps at
  SS and 24.9 ps at FF, against 60 to 100 ps. At SS the best banks (tiles
  2, 3 and 7) lead by 45 to 52 ps and the worst (tiles 4 and 6) by 21 to
  25 ps. The 64 write registers in each tile arrive about 30 ps before the
  bank wrapper's own registers, so the lead counted against them is smaller
  than against the wrapper alone. This check fails and stays open.
- The link registers lie within 10.3 ps of their own mean at both corners.
  The farthest is the reset synchronizer stage that gates ``bm_ready`` or
  ``dose_valid``.

Fault seen in the tool
----------------------

The timer's fan-in walk stops at a tile's output pins on the flat design,
so the first count of the registers behind each bank missed the 64 tile
write registers and gave a bank lead of 46.7 ps at SS. The check now takes
each walk again from every tile pin on the nets that it meets, in both
directions, and the lead came out at 35.6 ps.

Each check was fed bad inputs, and failed on every one of them (Own checks,
Seen to fail).

Not checked here: the tile and top of the later layout runs, crosstalk, the
idle clock with the tile gates closed, and the typical corner. Every figure
rests on the typical-only bank view and is an estimate. The limits for the
bank lead and the link registers were applied at both corners, and
insertion at SS only.
