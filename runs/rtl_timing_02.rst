Dose link after a stall of any length, in RTL simulation
========================================================

The specification, Input assembler and output streamer, gives the gap that
the dose link may leave after ``dose_ready`` has been low. Run
``rtl_timing_01`` measured it for twelve stall lengths from 1 to 300 cycles.
This run measures every length up to 2,000 cycles, and the point after
which a stall no longer changes the block, which makes the bound hold for
any length.

Run
---

``make rtl-timing`` in the project's workspace, with the harness as
committed beside this record, on ECO 2's sources (release 1.5's RTL): 142
simulations, six at a time with two threads each, 521 s (8 min 42 s for
the make call, 55 min of processor time). ``core_clk`` 680 ps. The 16
runs of ``rtl_timing_01`` are among them and gave the same figure lines as
the harness before this change, run beside it on the same sources;
the other 126 are the stall sweep (``+test=stall_sweep``), 14 at each of
the nine pairs of ``LANES`` (4, 3, 2) and ``PASSES`` (1, 2, 3). The
harness of commit 31e5855, before its fixed-length stall test took the
sweep's stall task, gave every figure line of this run as well, and so did
the harness after its sweep picked each stall's start in one place (461 s).

=================  =======================================  ==========  ====  =========  ==========  ========
Start of the       Lengths, start beats                     Stalls      Gaps  Longest    Gap ends    Settle
stall                                                                         gap        within      within
=================  =======================================  ==========  ====  =========  ==========  ========
after the first    1 to 2,000 cycles, each at every beat    432,000     1     13 cycles  63 cycles   1,492
1 to 24 beats      of a row, a swath each
600 cycles after   the same                                 432,000     1     13 cycles  63 cycles   1,492
the first beat
running swath,     the same, one stall after another in     432,000     1     13 cycles  63 cycles   1,000
ring filled        one swath
after a first      1 to 64 cycles, every beat, after a      331,776     1     13 cycles  63 cycles   63
stall of 0 to 23   first stall of 0 to 23 cycles 400
                   cycles ahead
START              ``dose_ready`` low from the edge that    18,729      1     13 cycles  61 cycles   1,695
                   accepts START, 320 to 2,400 cycles
last three rows    1 to 2,000 cycles, one start beat a      18,000      1     13 cycles  55 cycles   34
                   length among the last 72
last 1,600 beats,  1 to 2,000 cycles, one start beat a      18,000      1     13 cycles  59 cycles   260
ring filled first  length among the last 1,600, after a
                   stall of 1,600 cycles
=================  =======================================  ==========  ====  =========  ==========  ========

Columns: the largest over the nine pairs. Gaps is the most gaps after one
stall; a gap ends within N cycles when its last cycle is at most N cycles
after ``dose_ready`` rises. Settle is the latest cycle of a stall, counted
from its first (from START's edge in the START row), in which anything
moved (see Method).

Settle by ``LANES`` and ``PASSES`` for stalls in a swath of their own,
after the first beat / from START (cycles):

======  =============  =============  =============
LANES   PASSES = 1     PASSES = 2     PASSES = 3
======  =============  =============  =============
4       1,488 / 1,627  1,444 / 1,655  1,400 / 1,683
3       1,490 / 1,629  1,448 / 1,659  1,382 / 1,689
2       1,492 / 1,631  1,452 / 1,663  1,388 / 1,695
======  =============  =============  =============

Lines from ``build/timing/summary.txt``::

  FIGURE stall_sweep lanes=2 passes=1 length=1501-2000 align=0 fresh=1 early=1 from_start=0 late=0 samples=12000 gaps_max=1 gap_max=13 end_max=63 settle_max=1492
  FIGURE stall_sweep lanes=2 passes=3 length=320-2400 align=0 fresh=1 early=0 from_start=1 late=0 samples=2081 gaps_max=1 gap_max=13 end_max=61 settle_max=1695
  check figure 9 stall_sweep : pass
  check figure 9 stall_sweep fresh 1 from_start 0 late 0: pass
  check figure 9 stall_sweep from_start 1: pass
  figure 9: pass (dose link gap after a dose_ready stall of every length)
  9 passed, 0 failed
  simulations: 142 in 521 s, 6 at a time, 0 failed

Figure 9 passes when every sweep line gives at most one gap, of at most 13
cycles, ending within 63 cycles, and when the largest settle plus 24 is at
most the longest length of its sweep (2,000, or 2,400 from START).

Any length
----------

During a stall the port stage and both row buffers fill, the sequencer
refills the ring until all 64 entries hold rows and runs each pass as far
as those rows allow, and the input assembler fills its two rows and drops
``bm_ready``. After that nothing is issued, taken or loaded, and the
registers that still change are the one-hot frame phase and the probe
registers that follow it, which repeat every 24 cycles. In every stall of
the run this point came by cycle 1,492 of a stall that starts after the
first beat, or by cycle 1,695 counted from START. A longer stall therefore
ends in the state of one from the same start that is shorter by a multiple
of 24 cycles and ends between the settle cycle and 24 cycles later. That
state depends only on the beat at which the stall began and on the frame
phase at its end, and the sweeps ran 24 consecutive lengths beyond the
settle cycle at every beat of a row, so every such end state was run. The
bound therefore holds for any length. This is an argument from the RTL and
the settle figures, not a formal proof. Near the swath's end, where no rows
are left to refill and the ring drains, the run took one start beat for
each length, so there not every end state was run.

Method
------

- A gap is a run of cycles with ``dose_ready`` high and ``dose_valid`` low
  in the 400 cycles after ``dose_ready`` rises, before the swath's last
  beat. ``bm_valid`` is high whenever ``bm_ready`` is, and no APB access
  runs during a stall.
- Settle is the last cycle of the stall in which a bitmap beat was taken, a
  beat entered a bitmap row, a refill ended, ``row_ready`` changed, a read,
  write or job word left the sequencer, an output read was issued or on its
  way along the spine, or a beat moved out of a row buffer.
- A swath of its own has two bands; the running swath has 65,535 and takes
  its first stall 600 cycles after the first beat. The stalls in the last
  three rows use one-band swaths and start ``(7 * length) mod 72`` beats
  before the last. Those in the last 1,600 beats use two-band swaths whose
  ring was filled by a stall of 1,600 cycles 600 cycles after the first
  beat, and start ``(7 * length) mod 1600`` beats before the last.
- The bench reads registers inside the sequencer, the input assembler and
  the output streamer, so it runs on the RTL only.

Seen to fail
------------

A copy of commit 31e5855's runner with the settle limits lowered to 1,400
and 1,600, run with that commit's bench on a copy of the sources whose
output streamer counts a row buffer as free only when both are
(``allocated == 0``), fails figure 9 on all three checks (every sweep run breaks the gap
bound, the lowered limits fail on the settle figures), and figures 1, 2 and
6 on the streamer change, with exit 1.

Not measured: any netlist; unknown values (every run starts from a
power-up reset); ``bm_valid`` low while ``bm_ready`` is high; a second stall
within 400 cycles of the end of a first, other than the first stall of 0
to 23 cycles in the table above; stalls that start between the 24th beat
and 600 cycles after the first beat, outside the running swath; and near
the swath's end, more than one start beat for each length.
