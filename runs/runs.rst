Runs
====

Figures are at SS with estimated parasitics and ideal clocks unless a record
says otherwise. Top figures rest on the placed tile's views and the
typical-only bank view, so they are estimates.

=====================  ============  ========  ===========  ======  =========  =====  ===========
Run                    Stage         WNS (ps)  TNS (ps)     Hold    Overflow   DRC    Area (um2)
=====================  ============  ========  ===========  ======  =========  =====  ===========
`place_tile_01`_       placement     +17.5     0            n/a     n/a        n/a    4,720
`place_top_01`_        placement     -4,974    -602,138     n/a     n/a        n/a    92,856
`place_02`_ (tile)     placement     -14.1     -797.5       n/a     n/a        n/a    4,720
`place_02`_ (top)      placement     -19.2     -32.4        n/a     n/a        n/a    92,856
=====================  ============  ========  ===========  ======  =========  =====  ===========

.. _place_tile_01: place_tile_01.rst
.. _place_top_01: place_top_01.rst
.. _place_02: place_02.rst
