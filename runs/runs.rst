Runs
====

Figures are at SS with estimated parasitics and ideal clocks unless a record
says otherwise. From the clock tree on, setup is at SS and hold is the worst
of SS and FF on the built tree. Rows that end in detailed routing give the
timing of global routing, and rows marked final that of the flow's own
extraction. Top figures rest on the tile's views (of the placed tile up to
place_02, of the routed tile from route_top_01 on) and on the typical-only
bank view, so they are estimates.

=====================  ============  ========  ===========  ======  =========  =====  ===========
Run                    Stage         WNS (ps)  TNS (ps)     Hold    Overflow   DRC    Area (um2)
=====================  ============  ========  ===========  ======  =========  =====  ===========
`place_tile_01`_       placement     +17.5     0            n/a     n/a        n/a    4,720
`place_top_01`_        placement     -4,974    -602,138     n/a     n/a        n/a    92,856
`place_02`_ (tile)     placement     -14.1     -797.5       n/a     n/a        n/a    4,720
`place_02`_ (top)      placement     -19.2     -32.4        n/a     n/a        n/a    92,856
`cts_tile_01`_         clock tree    +13.7     0            +8.1    n/a        n/a    4,754
`route_tile_01`_       final         +10.0     0            +7.3    0          0      4,782
`route_top_01`_        detail route  +4.0      0            +6.5    4 tracks   1,701  94,210
`route_top_02`_        detail route  +21.3     0            +6.6    4 tracks   1,613  93,710
`route_top_03`_        detail route  +20.2     0            +6.7    4 tracks   3,318  93,582
`route_top_04`_        final         +31.6     0            +7.1    4 tracks   0      93,567
`signoff_tile_01`_     sign-off      +16.1     0            +7.0    n/a        0      4,751
`route_tile_02`_       final         +9.5      0            +8.2    0          0      4,750
`signoff_tile_02`_     sign-off      +16.2     0            +8.2    n/a        0      4,750
`signoff_tile_03`_     sign-off      +16.2     0            +8.2    n/a        0      4,750
`route_top_05`_        final         +0.5      0            +6.6    4 tracks   0      93,626
`flat_timing_02`_      flat          -1.4      n/a          +6.6    n/a        n/a    n/a
`signoff_top_01`_      sign-off      -0.2      -0.2         +6.6    n/a        0      93,626
`flat_timing_03`_      flat          -2.2      -4.6         +6.6    n/a        n/a    n/a
`route_top_06`_        final         +16.2     0            +7.4    6 tracks   0      93,571
`route_top_07`_        final         +16.6     0            +10.0   6 tracks   0      93,747
`signoff_tile_04`_     sign-off      +14.7     0            +7.7    n/a        0      4,805
`signoff_top_02`_      sign-off      +19.0     0            +7.8    n/a        0      93,747
`route_top_08`_        final         +19.2     0            +10.0   6 tracks   0      93,739
`signoff_tile_05`_     sign-off      +14.7     0            +7.7    n/a        0      4,805
`signoff_top_03`_      sign-off      +20.6     0            +5.7    n/a        0      93,739
`route_top_09`_        final         +32.1     0            +9.3    0          0      93,671
`signoff_tile_06`_     sign-off      +14.7     0            +7.7    n/a        0      4,805
`signoff_top_04`_      sign-off      +35.4     0            +8.3    n/a        0      93,671
`eco1_01`_ (output)    final         -305.5    n/a          n/a     0          0      n/a
`eco1_01`_ (spine)     final         -673.3    -229,831     +7.6    0          0      n/a
`eco1_01`_ (copies)    final         -317.6    -54,414      +8.8    0          0      n/a
`eco1_01`_ (split)     final         +5.4      0            +8.4    0          0      94,113
`signoff_eco1_01`_     sign-off      +8.8      0            +6.0    n/a        0      94,113
`release_04`_ (ECO)    sign-off      +8.8      0            +6.0    n/a        0      94,113
`vt_01`_ (tile)        final         +9.7      0            +7.9    n/a        0      4,805
`vt_01`_ (top)         final         +5.1      0            +9.2    n/a        0      94,113
`signoff_vt_01`_ tile  sign-off      +14.9     0            +7.7    n/a        0      4,805
`signoff_vt_01`_ top   sign-off      +8.7      0            +6.0    n/a        0      94,113
`release_05`_ (top)    sign-off      +8.7      0            +6.0    n/a        0      94,113
`vt_02`_ (tile)        final         +9.7      0            +7.9    n/a        0      4,805
`vt_02`_ (top)         final         +5.1      0            +9.3    n/a        0      94,113
`signoff_vt_02`_ tile  sign-off      +14.9     0            +7.7    n/a        0      4,805
`signoff_vt_02`_ top   sign-off      +8.7      0            +6.1    n/a        0      94,113
`eco2_01`_ (top)       final         +6.1      0            +9.3    n/a        0      94,111
`signoff_eco2_01`_     sign-off      +8.7      0            +5.8    n/a        0      94,111
`release_06`_ (top)    sign-off      +8.7      0            +6.1    n/a        0      94,113
`release_08`_ (top)    sign-off      +8.7      0            +5.8    n/a        0      94,111
=====================  ============  ========  ===========  ======  =========  =====  ===========

.. _place_tile_01: place_tile_01.rst
.. _place_top_01: place_top_01.rst
.. _place_02: place_02.rst
.. _cts_tile_01: cts_tile_01.rst
.. _signoff_tile_01: signoff_tile_01.rst
.. _route_tile_01: route_tile_01.rst
.. _route_top_01: route_top_01.rst
.. _route_top_02: route_top_02.rst
.. _route_top_03: route_top_03.rst
.. _route_top_04: route_top_04.rst
.. _route_tile_02: route_tile_02.rst
.. _signoff_tile_02: signoff_tile_02.rst
.. _route_top_05: route_top_05.rst
.. _flat_timing_01: flat_timing_01.rst
.. _flat_timing_02: flat_timing_02.rst
.. _signoff_top_01: signoff_top_01.rst
.. _signoff_tile_03: signoff_tile_03.rst
.. _flat_timing_03: flat_timing_03.rst
.. _route_top_06: route_top_06.rst
.. _route_top_07: route_top_07.rst
.. _route_top_08: route_top_08.rst
.. _signoff_tile_05: signoff_tile_05.rst
.. _signoff_top_03: signoff_top_03.rst
.. _route_top_09: route_top_09.rst
.. _signoff_tile_06: signoff_tile_06.rst
.. _signoff_top_04: signoff_top_04.rst
.. _signoff_tile_04: signoff_tile_04.rst
.. _signoff_top_02: signoff_top_02.rst
.. _eco1_01: eco1_01.rst
.. _signoff_eco1_01: signoff_top_eco1_01.rst
.. _vt_01: vt_01.rst
.. _signoff_vt_01: signoff_vt_01.rst
.. _vt_02: vt_02.rst
.. _signoff_vt_02: signoff_vt_02.rst
.. _eco2_01: eco2_01.rst
.. _signoff_eco2_01: signoff_eco2_01.rst

Other records: `synth_lanes`_ (lane count from the first synthesis),
`slices_01`_ (the tile's slice plan with its update pipeline), `ir_top_01`_
(the top's power grid, derived and tried), `bench_02`_ (named runs and
mutants of the bench), `release_01`_, `release_02`_, `release_03`_, `release_04`_, `release_05`_, `release_06`_, `release_07`_ and `release_08`_ (the release runs,
``make signoff`` from a clean checkout) and `bench_03`_ (the completion outcome check, the
top's surviving mutants traced to the ports, scan shift after idle) and
`vt_guard_01`_ (the guard band of the threshold swap, the flow's timer against
sign-off and flat timing), `vt_guard_02`_ (the same tables and the swap's
windows rebuilt by ``make vt-guard``), `drc_vt_01`_ (more DRC draws on
release 1.4.1's tile), `rtl_timing_01`_ (link, APB and reset timing that
the documents state, measured in RTL simulation by ``make rtl-timing``) and
`rtl_timing_02`_ (the dose link's gap after a stall of every length up to
2,000 cycles, and why longer stalls add nothing).

.. _synth_lanes: synth_lanes.rst
.. _slices_01: slices_01.rst
.. _ir_top_01: ir_top_01.rst
.. _bench_02: bench_02.rst
.. _bench_03: bench_03.rst
.. _release_01: release_01.rst
.. _release_02: release_02.rst
.. _release_03: release_03.rst
.. _release_04: release_04.rst
.. _release_05: release_05.rst
.. _release_06: release_06.rst
.. _release_07: release_07.rst
.. _release_08: release_08.rst
.. _vt_guard_01: vt_guard_01.rst
.. _vt_guard_02: vt_guard_02.rst
.. _drc_vt_01: drc_vt_01.rst
.. _rtl_timing_01: rtl_timing_01.rst
.. _rtl_timing_02: rtl_timing_02.rst
