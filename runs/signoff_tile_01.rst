First whole sign-off run of the tile
====================================

``signoff run signoff/dpc_tile.toml -j 4`` ran on the routed tile of the
flow at commit 4833d4a (tile RTL and flow as at bd819c3) and took 35 minutes.
The verdict was SIGNOFF FAIL, but every failing check failed only because
its pending row had nothing left under it. The items that are really open
are these::

    OPEN  structure    4 of 6 items passed
      fail unread_input: 4 unread inputs ...: halo_hi[15], halo_hi[31], halo_lo[15], halo_lo[31]
      fail drivers: 16 nets with drivers that can fight ...: scan_out[0], scan_out[10], ...
    OPEN  electrical   10 of 13 items passed
      fail slew/func/SS: 104 pins over; worst rebuffer4124/A 0.2137 ns (at most 0.16)
      fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_en, job_write

Diagnosis:

- The unread halo bits are the target bits of the halo pixels, which the
  window never needs. They want an ``[[allow]]`` entry with that reason.
- The scan outputs come from the stitched chains' last flops, with the RTL's
  tie-low cells still on them. The scan stitching should remove the ties.
- The slew misses sit on one pair of repair buffers and their fan-out; the
  flow's electrical repair after routing does not yet hold the SDC's 160 ps
  limit.
- ``clk_en`` drives the root clock gate and ``job_write`` the job pipeline
  directly. Both need an input buffer from the flow's port buffering.

==========================  ====================  ==========================
Figure                      Value                 Limit
==========================  ====================  ==========================
setup slack, worst          +16.1 ps              0
hold slack, worst           +7.0 ps               0
static IR drop              0.22% (1.57 mV)       0.4%
power, workload             13.76 mW              none
DRC violations              0                     0
lines and branches covered  100% and 98.4%        90%
mutants caught              96.7%, control 100%   85% and 70%
RTL against routed netlist  passed                see below
==========================  ====================  ==========================

The DRC deck ran on 36 of the die's 70 windows, and 23,524 markers lay in
rules that stock blocks break too. The RTL check proved all but 879 of
13,281 compare points, which rest on 20,000 random cycles.

All other checks passed: placement, routing, grid, LVS by trace, clocks,
slack in both modes at SS and FF, sdc, constrained, exceptions, crossings,
gatesim, equivalence with the synthesized netlist, power and IR. The pending
list now holds only the three open tile items.
