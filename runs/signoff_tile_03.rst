Third whole sign-off run of the tile
====================================

``signoff run signoff/dpc_tile.toml --record -j 6`` ran again on the same
routed tile as ``signoff_tile_02``, after the tile's latency assertions were
changed to wait for a reset (commit c738550) and the tile's GDS was streamed
again. The top's ``levels`` check wants a tile run on the present GDS and
RTL. It took 22 minutes and ended::

    SIGNOFF PASS dpc_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

Every figure is the same as in ``signoff_tile_02``: setup +16.2 ps at SS,
hold +8.2 ps at FF, IR drop 0.32%, workload power 13.89 mW, mutants 96.7%
with control 100%, and no DRC violation. ``runs/signoff.csv`` was written
again with these figures.
