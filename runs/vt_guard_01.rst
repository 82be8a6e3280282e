Guard band for the threshold swap
=================================

The threshold swap of release 1.4 judges slack with the flow's own timer,
while the release must pass sign-off and flat timing. The three were
compared endpoint by endpoint on release 1.3's layouts: the tile of ``route_tile_02``
and the ECO 1 top of ``eco1_01``, whose netlists and DEFs match those of
release run ``release_04`` byte for byte. Sign-off's figures are that run's
timing tables (``timing/MODE/CORNER/sta.tsv``), setup and hold rows with the
port endpoints included.

The endpoints are the 500 worst of each check, mode and corner in sign-off,
and every other endpoint within 60 ps of the worst. Hold slack is bunched,
so the hold lists are long (4,310 endpoints at SS and 7,865 at FF in the
tile, up to 21,077 at the top).

- Flow: ``scripts/compare_slack.tcl`` on each level's final database, one
  session for each level and mode with both corners, the flow's own
  extraction (``-for_timing``, with via resistance) and the mode's SDC read
  after it. The same sessions on the level's SPEF, which the swap reads,
  gave the same slack on every endpoint but 6 at the tile and 12 at the top
  in each mode, and those by 0.1 ps.
- Flat: ``scripts/flat_timing.tcl`` with the new endpoint list, which is
  read after the check's own port reference step. Tile endpoints were listed
  for all twelve instances and the worst taken. A tile pin ends no path in
  the flat design, so a tile output port, and a top endpoint on a tile pin,
  take the worst path through that pin. The six flat verdicts and reports
  are identical to those of ``release_04``.

Differences are in ps and positive where the flow reads more slack. The
endpoint lists and the merged tables were made by short scripts outside the
repository; ``make vt-guard`` now makes them from committed files and gives
the same figures (run record ``vt_guard_02``). In shortened form, with
``$REL`` the clean clone of ``release_04``::

  make PLACE_CORES=4 --eval="guard-compare: ; env $(dpc_tile_ENV) \
      RESULTS_DIR=build/dpc_tile/layout SDC_FILE=constraints/dpc_tile.func.sdc \
      SIGNOFF_TIMING=$REL/build/signoff/dpc_tile/timing/func \
      COMPARE_CHECKS='setup hold' COMPARE_CORNERS='SS FF' ENDPOINTS=500 ENDPOINT_WINDOW_PS=60 \
      SPEF_FILE= COMPARE_REPORT=dpc_tile.func.extract.tsv \
      $(PNR) scripts/compare_slack.tcl" guard-compare
  # and so for shift; at the top dpc_top_ENV, build/dpc_top_eco1/layout,
  # signoff/dpc_top_eco1/timing/MODE, func, shift and capture

  env PLATFORM_DIR=... TOP_NETLIST=build/dpc_top_eco1/layout/dpc_top.v \
      TOP_SPEF=build/dpc_top_eco1/layout/dpc_top.spef \
      TILE_NETLIST=build/dpc_tile/layout/dpc_tile.v TILE_SPEF=build/dpc_tile/layout/dpc_tile.spef \
      FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=constraints/dpc_top.func.sdc \
      FLAT_SLACK_MIN=0 FLAT_PATHS=20 FLAT_REPORT=func.SS.rpt \
      FLAT_ENDPOINTS=func.SS.list FLAT_ENDPOINT_SLACK=func.SS.endpoints.tsv \
      $(PNR) scripts/flat_timing.tcl
  # each of func, shift and capture at SS and FF, with $(PNR) the timer's
  # command line from the make include in tools/

Results
-------

The comparison script's summary for setup and hold at SS in ``func``, tile
then top::

  compare setup SS 913 of 913 endpoints: flow minus sign-off mean -4.4 ps, median -4.6, 90th percentile -1.1, 99th 0.3, largest 3.3
  compare hold SS 4310 of 4310 endpoints: flow minus sign-off mean 1.3 ps, median 1.3, 90th percentile 2.2, 99th 3.1, largest 4.4
  compare setup SS 500 of 500 endpoints: flow minus sign-off mean -5.5 ps, median -4.2, 90th percentile -0.7, 99th 2.3, largest 3.6
  compare hold SS 12313 of 12313 endpoints: flow minus sign-off mean 0.9 ps, median 1.0, 90th percentile 2.3, 99th 4.3, largest 11.6

The tile's hold rows are the same in ``func`` and ``shift``, and the top's
``shift`` and ``capture`` rows are the same on every line, so each pair
stands as one row. The tile has no capture mode.

=====  ==============  =====  ======  =========  ======  ======  =======  ======  ======  =======
Level  Mode            Check  Corner  Endpoints  Flow less sign-off (ps)  Flow less flat (ps)
-----  --------------  -----  ------  ---------  -----------------------  -----------------------
..                                               Median  p99     Largest  Median  p99     Largest
=====  ==============  =====  ======  =========  ======  ======  =======  ======  ======  =======
tile   func            setup  SS      913        -4.6    0.3     3.3      0.0     0.0     0.1
tile   func            setup  FF      500        -1.2    1.4     5.4      -233.4  2.4     6.7
tile   shift           setup  SS      500        -4.8    -0.1    0.5      0.0     296.7   333.5
tile   shift           setup  FF      500        -1.1    1.4     5.4      -233.4  154.4   164.2
tile   func, shift     hold   SS      4,310      1.3     3.1     4.4      0.0     0.0     0.1
tile   func, shift     hold   FF      7,865      0.8     2.1     4.2      0.0     0.0     12.0
top    func            setup  SS      500        -4.2    2.3     3.6      0.0     14.5    14.5
top    func            setup  FF      500        -1.3    1.9     4.0      0.0     8.2     8.3
top    func            hold   SS      12,313     1.0     4.3     11.6     0.0     0.1     5.8
top    func            hold   FF      21,077     0.6     3.7     8.2      0.0     0.0     1.8
top    shift, capture  setup  SS      500        -8.8    1.5     2.8      -1.3    21.1    21.4
top    shift, capture  setup  FF      500        -3.4    2.0     4.1      1.8     8.3     8.3
top    shift, capture  hold   SS      12,362     1.0     4.5     13.6     0.0     0.1     6.8
top    shift, capture  hold   FF      20,800     0.5     3.8     8.3      0.0     0.0     1.8
=====  ==============  =====  ======  =========  ======  ======  =======  ======  ======  =======

In the tile's rows at FF flat timing has one endpoint fewer (499 and 7,864),
because ``wr_valid`` reaches nothing at the top and so has no flat value.

Causes
------

Inside the tile the flow and flat timing agree within 0.1 ps, because they
use the same timer and the same extracted wires. The largest differences
come from the boundary and from how port delays are referenced:

=========  =====  ===============  =======  =============================================
Flow over  Level  Check            Largest  Endpoint and cause
=========  =====  ===============  =======  =============================================
sign-off   tile   setup SS, func   3.3      ``rd_b_q[6]/D`` from port ``rd_b[6]``, not
                                            traced
sign-off   top    setup SS, func   3.6      ``g_tile[0].u_tile/cfg_k0[7]`` from
                                            ``u_seq.cfg_k0[7]``, not traced
flat       top    setup SS, func   14.5     ``u_input.beat_data[9,46,32,60,42]/D`` from
                                            ``bm_data[*]``, flat port reference
sign-off   top    hold FF, shift   8.3      ``g_tile[8].u_tile/scan_in[15]`` from port
                                            ``scan_tile_in[143]``, port reference
flat       tile   hold FF          12.0     ``u_write.wr_b_q[46,23,44]/D``, each from its
                                            own QN, output load
sign-off   top    hold SS, shift   13.6     ``u_apb.dose_max[1,5]/D`` and
                                            ``u_apb.kernel_k0[3]/D`` from
                                            ``apb_pwdata[*]``, port reference
=========  =====  ===============  =======  =============================================

Every port delay counts from one register clock pin, which the SDC picks at
the mean clock arrival as it is read. Sign-off times one corner per run and
so picks a pin for each corner: at the top in ``shift``,
``g_tile[9].u_bank_a.read_word[45]/CLK`` at SS and
``u_output.row_buffer[1][954]/CLK`` at FF. The flow's session holds both
corners and picks one pin for both, so APB and scan port paths move by up to
13.6 ps at SS and 8.3 ps at FF. The flat check instead counts each link's
delays from the register nearest the mean of that link's own registers. The
``bm`` registers are clocked 17.7 ps later than the mean of every register
(543.1 against 525.5 ps at SS in the flat report), which costs the
``beat_data`` paths 14.5 ps of setup in flat timing alone.

The tile SDC puts 4 fF on every output port. On ``wr_b[46]`` the real net at
the top is 0.26 fF of wire into a BUFx2 beside the pin. The inverter that
drives the port also feeds the register's own enable loop, which the tile
reads slower than flat timing does. The data path of the hold check at FF
in each session (load in fF, slew, delay and arrival in ps)::

  tile  1.4   17.2   39.3  139.1 ^ u_write.wr_b_q[46]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
  tile  4.7   27.2   16.8  155.9 v _53409_/Y (INVx1_ASAP7_75t_R)
  tile  0.7    6.7   19.2  175.1 v _53412_/Y (AO22x1_ASAP7_75t_R)
  flat  1.4   17.2   39.3  317.4 ^ g_tile[0].u_tile/u_write.wr_b_q[46]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
  flat  1.4   11.3    8.9  326.3 v g_tile[0].u_tile/_53409_/Y (INVx1_ASAP7_75t_R)
  flat  0.7    6.7   15.0  341.4 v g_tile[0].u_tile/_53412_/Y (AO22x1_ASAP7_75t_R)

In both sessions launch and capture share the whole clock path and get full
reconvergence credit, so the difference, +57.7 against +45.7 ps of hold,
lies in the data path.

On internal paths the flow reads less setup slack than sign-off (median
-4.6 ps at the tile, -4.2 ps at the top in ``func``) and slightly more hold
slack (median +1.3 ps at SS, +0.5 to +0.8 ps at FF). Sign-off extracts the
layout itself and keeps coupling capacitance (417,462 coupling capacitors at
the tile), where the flow's ``-for_timing`` extraction keeps none. How much
of the offset comes from this and how much from the via resistance setting
was not traced.

Tile port paths
---------------

The tile's own reading of paths that begin at a tile input port or end at a
tile output port, against flat timing's worst reading of the same endpoints
across the boundary (ps, flow less flat):

=====  ===============  ==========  ========  ========================
Mode   Check, corner    Port paths  Median    Largest (flow more)
=====  ===============  ==========  ========  ========================
func   setup SS         144         -78.4     -3.0
func   hold FF          395         -35.6     -0.2
func   hold SS          219         -123.7    -28.9
shift  setup SS         36          +276.5    +333.5
shift  setup FF         419         -236.4    +164.2
=====  ===============  ==========  ========  ========================

In ``func`` every port path reads less slack in the tile than in flat
timing, so the tile's port budgets are pessimistic there. In ``shift`` the
budget on ``scan_out`` is short of the real top path: the tile reads up to
333.5 ps more setup slack on ``scan_out[7,4,9,12,14]`` (2,309.7 against
1,976.2 ps on ``scan_out[7]``), which still leaves more than 1.9 ns at
200 MHz.

Guard band
----------

For setup at SS the flow reads at most 3.6 ps more than sign-off, and
14.5 ps more than flat timing on the ``bm_data`` paths alone. Flat timing is
one of the release's checks, so the band covers it: 15 ps of setup at SS on
every path of both levels.

For hold the largest differences over sign-off are 13.6 ps at SS (APB
inputs) and 8.3 ps at FF (scan inputs), both from the port reference, and
over flat timing 12.0 ps at FF on the tile's output loops. The band takes 14 ps of
hold at SS and FF on every path of both levels. The output load is the
tile's own and adds to the rest, so at the tile the cells on a path to or
from a port, the port registers included, keep 12 ps more of hold. No extra
setup is needed there in ``func``, because the port budgets read at least
3.0 ps less than flat timing. The 334 ps that ``scan_out`` would need in
``shift`` is not set, because those paths keep more than 1.9 ns. The swap's
settings take these figures, and the specification derives them in its
section Leakage recovery (release 1.4).

Not compared
------------

- Only endpoints that sign-off ranks worst were compared. An endpoint that
  is worst in flat timing but not in sign-off is not in the tables.
- ``wr_valid`` has no flat value, since it reaches nothing at the top.
- The small tails where the flow reads more than sign-off (3.3 ps of setup
  at ``rd_b_q[6]``, 3.6 ps at the top's ``cfg_k0[7]``, 4.2 ps of hold at FF
  on ``u_halo.vprod_up2_q[15]``, 3.4 ps above the median offset) were not
  traced, nor were the shares of coupling capacitance and via resistance in
  the offset.
