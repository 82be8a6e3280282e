Second whole sign-off run of the tile
=====================================

``signoff run signoff/dpc_tile.toml --record -j 6`` ran on the routed tile
of the flow at commit 5c914b2 and took 22 minutes. The verdict was::

    SIGNOFF PASS dpc_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The run wrote the tile's figures to ``runs/signoff.csv``. The three items
that ``signoff_tile_01`` left open were closed as follows.

- Structure. The halo pixels' target bits are listed under ``[[allow]]``.
  The scan stitching now removes the tie cell and the port buffer that kept
  a second net named after each ``scan_out`` port.
- Electrical, port buffers. The flow gives every switching port a buffer
  after placement, ``clk_en`` and ``job_write`` among them.
- Electrical, slew. Extraction in the flow took no via resistance, so it
  read slews about 30% under sign-off's. With the platform's via
  resistances the flow found the 104 pins, and repair after the tree and on
  the global routes fixed them. A second run then showed 114 scan enable
  pins at 181 ps, which the flow never saw because the functional case
  analysis holds ``scan_en`` constant. The new ECO stage repairs with
  ``scan_en`` free and its paths false, and left none.

==========================  ====================  ==========================
Figure                      signoff_tile_01       signoff_tile_02
==========================  ====================  ==========================
setup slack, worst (SS)     +16.1 ps              +16.2 ps
hold slack, worst (FF)      +7.0 ps               +8.2 ps
slew pins over 160 ps       104                   0
static IR drop              0.22%                 0.32% (limit 0.4%)
power, workload             13.76 mW              13.89 mW
cell area                   4,751 um2             4,750 um2
DRC violations              0                     0
lines and branches covered  100% and 98.4%        100% and 98.4%
mutants caught              96.7%, control 100%   96.7%, control 100%
==========================  ====================  ==========================

Notes that the run printed, and what they leave unchecked:

- The DRC deck ran on 36 of the die's 70 windows, and 22,872 markers lay in
  11 rules that stock blocks break too and are not judged.
- The RTL check proved all but 877 of 13,281 compare points, which rest on
  20,000 random cycles. The equivalence check with the synthesized netlist
  and the RTL check both hold ``scan_en`` and ``scan_mode`` at 0.
- The surviving mutant is the Booth negate term of ``u_booth_k1``, which
  changes no output.
- Shift mode is timed but not searched for crossings. IR drop is static with
  ideal supplies on the 18 M6 pin shapes of each rail.
