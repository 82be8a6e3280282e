Link, APB and reset timing in RTL simulation
============================================

The specification and the interface description give figures for the first
dose beat, the band time, the output row buffers, the dose link after a
stall, and the APB status and reset timing. ``make rtl-timing``
(``tests/timing/dpc_timing_tb.sv`` with ``tests/timing/run_timing.tcl``)
measures them on ECO 2's sources, at LANES = 4 and on two copies with LANES
edited to 3 and 2, and compares each with the value that the documents
state. It runs outside CI.

Run
---

``make rtl-timing`` in the project's workspace, with the harness as
committed beside this record and ECO 2's sources of commit 995e9f6: 16
simulations, two at a time with four threads each, 4 s (5 s for the make
call). ``core_clk`` 680 ps, ``apb_clk`` 10 ns. The APB
edges fall 1.307 ns after the core edges, and the latency runs repeat with
a 6.5 ns offset, which gave the same figures.

================================================  ==========================  ==========================
Figure                                            Measured                    Setting
================================================  ==========================  ==========================
First dose beat after ``bm_ready`` first rises    136, 208, 280 cycles        LANES 4, PASSES 1, 2, 3
                                                  136, 208, 304 cycles        LANES 3 and 2
The same after the edge that accepts START        142, 214, 286 / 310         ``bm_ready`` rises 6
                                                                              cycles after that edge
Band time, every band                             1,536 cycles                18 runs of 3 bands
Bitmap beats taken with ``dose_ready`` low        204, then none in 3,000     PASSES 1 and 3
from swath start                                  cycles
Dose beats sent when row 68's first beat is       22, two in the port stage   PASSES 1 and 3
taken
Read data, PSLVERR, write acceptance              at the setup-phase edge     48 reads, 48 writes
Accepted write lands                              at the access edge          41 writes
DONE after the last dose beat                     edge 3 or 4                 16 phases
ABORT after ``core_rst_n`` asserts in mid-swath   edge 3                      14 phases
CORE_RESET rise, fall                             edge 2; edge 2 or 3         14 phases each
``apb_pready``, first transfer after APB reset    edge 3; edge 4              14 phases
START refused after an APB reset in mid-swath,    2 to 6 cycles               28 placements
from the later of BUSY's fall and the release
Gaps after a ``dose_ready`` stall                 at most one, at most 13     stalls of 1 to 300
                                                  cycles, ending within 63    cycles, 144 in all
                                                  cycles of the rise
Bitmap beat held offered across a core reset      taken first after the next  waiting and offered
                                                  START
Core reset after an APB reset in mid-swath        no DONE, no ABORT, BUSY     4 runs
                                                  falls
================================================  ==========================  ==========================

Lines from ``build/timing/summary.txt``::

  FIGURE first_beat lanes=3 passes=3 from_ready=304 from_start=310 ready_after_start=6
  FIGURE row_buffers passes=3 taken_at_stall=204 quiet_cycles=3000 next_row=68 sent_at_next_take=22 port_stage_beats=2
  FIGURE start_refused samples=28 min=2 max=6
  FIGURE stall_gap length=1-300 samples=144 gaps_max=1 gap_max=13 end_max=63
  8 passed, 0 failed

The runner fails on a missing or unparsed figure line, on a simulator exit
other than 0 and on a LANES edit that matches no line. Each was seen once on
a bad input (an expected value changed, a wrong top, a malformed line, a
package without the line), with exit 1 or 2.

Method
------

- The APB phase runs write GAIN and read STATUS back to back across BUSY's
  fall, one edge later in each of six swaths, so that one read and one write
  see BUSY change between their setup and access edges.
- The START refusal places the APB reset from 120 ns before the last dose
  beat to 48 ns after it, and four times early in the swath. The first
  accepting edge is read from the APB block's START condition, its
  synchronized reset and ``apb_pready``, not from a START write at every
  edge.
- A gap is a run of cycles with ``dose_ready`` high and ``dose_valid`` low.
  Twelve stall lengths (1, 2, 3, 5, 7, 10, 13, 24, 30, 50, 100 and 300
  cycles) each start at twelve beats of a row.
- The bench reads registers inside the APB block and the output streamer,
  so it runs on the RTL only.

Not measured: the figures beyond the first beat and the band time at LANES
3 and 2, any netlist, unknown values (every run starts from a power-up
reset and nothing checks for X), Verilator, and APB phases other than the
two of the latency runs and the one of the others.
