First whole sign-off run of the top
===================================

``signoff run signoff/dpc_top.toml --record -j 8`` ran on the routed top of
the flow at commit 85ccdf3, with the tile's views from ``signoff_tile_02``,
took 75 minutes and wrote the top's figures to ``runs/signoff.csv``. Its
checks ended as follows (times from the start of the run)::

    PASS  size, placement, structure, design, equiv, grid, bench
    FAIL  crossings    10 of 11 items passed, 256 s
    PASS  parasitics, electrical
    OPEN  slack        68 of 69 items passed, 492 s
    PASS  corners, power, coverage
    FAIL  gatesim      0 of 24 items passed, 789 s
    PASS  routing, macros, rtl, exceptions, constrained, clocks, sdc, lvs
    FAIL  ir           0 of 2 items passed, 1116 s
    PASS  mutants      2 of 2 items passed, 2637 s
    PASS  drc          3 of 3 items passed, 4441 s
    FAIL  levels       0 of 1 items passed
      fail dpc_tile: no run of its own has judged this GDS
    SIGNOFF FAIL dpc_top (not signed off): 24 passed; failed: gatesim,
      crossings, ir, levels; open: slack

Slack passes in shift and capture at SS, TT and FF, and in func at TT and
FF. The one miss is setup at SS::

    fail setup/func/SS: -0.000204 ns (at least 0), dose_ready to
      u_output.row_sent$_SDFF_PP0_/D; 1 of 25442 endpoints miss

The flow's own timer reads that path 0.3 ps positive, so its ECO stage, which
aims 3 ps above zero, never takes it up. It stays listed.

Crossings
---------

::

    fail reset/core_rst_n: apb_rst_n to u_apb.abort: stage 1 of 2 (u_apb.abort)
      must feed one flip-flop of its own clock and nothing else ... and 817 more

In ``func`` the APB registers take their reset from ``dpc_reset_sync``,
whose scan bypass selects ``apb_rst_n`` when ``scan_mode`` is 1. Synthesis
merged that mux with the registers' next-state logic into an OA222 whose
other inputs the case analysis leaves unknown, so the timer keeps an arc from
the raw reset through it (``report_checks`` shows apb_rst_n to
``u_apb.abort/D`` in func). The equivalence proof with ``scan_mode`` = 0
shows that the function takes only the synchronized reset, but the netlist's
form defeats the check. The bypass needs a form that the case analysis can
follow, kit cells as in the APB clock mux. The tile's bypass mapped to a form
that the check follows, and the tile passed.

Gate-level simulation
---------------------

All 24 runs failed at the first edge on the tile's latency assertion::

    %Error: dpc_tile.sv:332: Assertion failed in dpc_tb.dut.u_g_tile[10].u_tile

The run of the top's synthesized netlist uses the tile's RTL, and starts
from random and all-ones states. The assertion judged ``wr_valid`` before any
reset had acted. Commit c738550 disables the tile's two latency assertions
until a reset has been seen; synthesis leaves the flag out, and both
netlists stayed bit for bit the same. ``signoff run --only gatesim`` then
passed 24 of 24 on the same layout.

IR drop
-------

::

    fail drop/VDD: 5.7839 % (at most 1.6), 40.5 mV at g_tile[6].u_bank_b.u_ram
    note: static, with ideal supplies: VDD over its 19 pin shapes on M9

This run fed each rail over its 19 M9 pin shapes, which are whole straps, so
M9 itself counted as ideal. With the specification's bump sites instead (54
feed points a rail on the M9 straps, ``signoff run --only ir``), the drop is
14.3% on VDD and 9.4% on VSS, worst at the banks in the spine. The banks put
72 mW into the spine, and even with ideal M9 the grid below it drops 5.8%.
The top's grid needs denser straps from M5 to M8 over the spine and a
firmer path into the banks' M4 pins.

Levels
------

The tile's GDS was streamed again after ``signoff_tile_02`` by a later make
run (same layout, new file), and the tile's RTL then changed in its
assertions, so no PASS of the tile stood for this GDS and RTL. A new whole
run of the tile on them, ``signoff_tile_03``, says PASS, so the next top run
has the tile's run that the check wants.

Figures
-------

=========================  =============================  =========
Figure                     Value                          Limit
=========================  =============================  =========
setup slack, worst (SS)    -0.2 ps, one endpoint          0
hold slack, worst          +6.6 ps                        0
test modes                 pass at SS, TT and FF          0
coverage                   lines and branches pass        90%
mutants caught             86.7%, control 80.0%           85%, 70%
power, workload            280.4 mW (247.7 in macros)     none
DRC                        0 on 308 of 1,536 windows      0
static IR drop, VDD        5.8% (pins), 14.3% (bumps)     1.6%
=========================  =============================  =========

Every figure at the top rests on the typical-only bank view and the tile's
views. The DRC deck ran on 308 of the die's 1,536 windows and left 159,979
markers in 16 rules that stock blocks break too unjudged; the banks have no
layout and were taken as their LEF pins.
