Bench checks for the completion outcome, the top's survivors and scan after idle
================================================================================

The RTL is unchanged. The bench gained one check in ``done_sweep``, the top's
scan harness an idle period before the shift, and the six surviving mutants
of the top that had no better test were traced to the ports.

Completion outcome
------------------

``done_sweep`` passed a bad input before (``bench_02``): an APB block in
which a core reset turns DONE into ABORT while ``done_ack`` is still high.
That copy only moves the first offset that gives DONE from 12 to 57 cycles
after the last beat, and the outcome stays monotonic over the sweep.

The core reset part of the sweep now polls STATUS from the START write until
the core has left reset. The interface description lets only the first
outcome that the APB block sees set DONE or ABORT, and both stay until they
are written, so the first DONE or ABORT that a poll reads must hold to the
end. A read with both set fails as well.

======================================================  =============================================
Input                                                   ``done_sweep``
======================================================  =============================================
RTL                                                     BENCH PASS, DONE from 12 cycles after the
                                                        last beat, as before
APB block copy: a core reset while ``done_ack`` is      BENCH FAIL, 77 errors, the first one
high sets ABORT and clears DONE (outside the            "the outcome changed" from STATUS
repository)                                             0000000a to 0000000c
======================================================  =============================================

Both were run in the simulator in four states. In sign-off's Verilator build
the run takes 3.7 s of wall time for 125 us.

Surviving mutants of the top
----------------------------

``signoff run signoff/dpc_top.toml --only mutants -j 4`` before the change
(folder ``mutants_top_before``, 840 s) and ``--only bench,coverage,mutants
-j 4`` after it (folder ``top_after``, 872 s for the mutants) drew the same
mutants and gave the same verdicts. The bench passed 16 of 16 items and
coverage stayed at 99.4% of lines and 98.7% of branches. At the tile,
``--only bench,coverage,mutants -j 4`` (folder ``tile_after``) passed with
29 of 30 and 20 of 20 mutants, the survivor being the Booth term as before.

==========================  ====================  ====================
Figure                      before                after
==========================  ====================  ====================
all, caught of 30           27 (90%), 1 set       27 (90%), 1 set
                            aside                 aside
control, caught of 20       16 (80%)              16 (80%)
survivors                   0, 17, 27, 92, 99,    0, 17, 27, 92, 99,
                            102, 104              102, 104
==========================  ====================  ====================

None of the six survivors besides the Booth term (27) can be told apart at
the ports, so none got a test. The specification's Test plan section gives
the reason for each. The traces behind them:

- 0 (``u_spine_write.east_inner`` without its reset). The stage loads the
  sequencer's write stream, which its own reset clears at the first
  datapath edge of a reset. The next spine edge then loads zero, and the
  column stages after it are reset as usual, so nothing differs once two
  edges of the reset have passed.
- 99 (the tile's ``age_q`` without its reset). ``job_valid_q`` is cleared at
  the first tile edge of a reset and the six ages shift it in, so they are
  zero after seven edges. ``write_age_q`` keeps its reset, so no write comes
  of the ages in between. The incoming row that they may load is loaded
  again by every job before the line buffer takes it, and the line buffer
  shifts only for the pass in ``pass_r``, which keeps its reset.
- 102 (the refill counter's carry without its clear). The carry differs
  only after a clearing edge in which the counter steps from row 63, and it
  changes the count only if the next edge does not clear.
- 17 and 92 (the column clock enable). With the enable's reset term
  inverted it reads ``clk_en || rst_n``, which is 1 out of reset, and held
  on it is 1 always, so both leave the tiles clocked between swaths. The
  tile's gate already opens on its own reset. A tile with no jobs on its
  pins writes nothing.
- 104 (``load_word1`` held on in ``u_write``). ``load_word0`` and
  ``load_word1`` come in consecutive cycles, W - 1 and W after a job that
  writes, and jobs are at least J apart, so the write words are unchanged in
  every cycle in which ``wr_valid`` is high. The bank's ``a_engine_write_in_slot``
  assertion holds that a tile word is written exactly then.

To test the traces for 0, 99, 102 and 104, each of the four modules was
copied outside the repository with a probe, and the twelve named runs were
run on the copies in the simulator:

==========================  ===========================================  ==========  ============
Probe                       Fires when                                   Named runs  Antecedent
                                                                                     seen
==========================  ===========================================  ==========  ============
spine broadcast             a reset edge with a nonzero stream is        12 pass,    3 times in
                            followed by an edge out of reset             0 fires     ``u_spine_write``
                                                                                     (random_reset)
refill and other counters   a clearing edge steps from row 63 and the    12 pass,    never
                            next edge does not clear                     0 fires
tile ages                   out of reset, ``age_q`` differs from a       12 pass,    every cycle
                            copy that runs without its reset             0 fires
write packing               ``wr_valid`` high and ``wr_b`` differs from  12 pass,    every write
                            a copy with ``load_word1`` held on           0 fires
==========================  ===========================================  ==========  ============

The last column comes from a second copy with each probe's expectation
inverted, run on ``core_reset`` and ``random_reset``. It shows that each
probe was reached, except the counter's, whose antecedent never occurs.

Scan shift after idle
---------------------

``make check-scan`` on the netlists built in this work tree from commit
54a359a (same RTL as the release) ran the new idle run beside the other
two:

===========================  ======  =========================================  ======  ======
Run                          Chains  Conditions                                 Result  Time
===========================  ======  =========================================  ======  ======
``check-scan-tile``          16      X start, ``clk_en`` low                    pass    1 s
``check-scan-top``           196     X start                                    pass    3 s
``check-scan-top-idle``      196     both resets, 2 us idle in func mode, then  pass    3 s
                                     ``scan_mode`` and ``scan_en``
idle run, harness copy with  196     the same, ``scan_mode`` left low           FAIL,   6 s
``scan_mode`` left low                                                          196 of
                                                                                196
===========================  ======  =========================================  ======  ======

The failing copy returns an unknown sample on every chain, so the gates are
closed after the idle period and only ``scan_mode`` opens them in the
passing run.

Not run and open
----------------

- Gate-level simulation ran at the top only: ``signoff run
  signoff/dpc_top.toml --only gatesim -j 4`` on the synthesized and final
  netlists of this work tree passed 24 of 24 items in 179 s. The tile's
  gate-level runs were not repeated.
- The idle scan run starts from both resets and idle, not from the end of a
  swath. After a swath the enables fall the same way, but no netlist run
  covers that.
- The sequencer's row count reaches its band bit 14 only after 16,384 bands,
  as before.
