Design review
=============

The architecture plan was reviewed before any design work against the
requirements alone. Each finding below was worked through as a concrete case.
The first nine come from the first round, the last three from a second round
on the same plan. The fixes are part of the specification, and the last
column names the test or run that covers each one.

========  ===================================================  ========  ===================================================  ==========================================
Id        Failing case                                         Severity  Fix or reason for none                               Covered by
========  ===================================================  ========  ===================================================  ==========================================
DR1       A job must update and filter 20 columns (16 own,     high at   A halo unit with its own update and vertical        ``test=workload`` (jobs every frame with
          4 halo) in 16 / LANES cycles; at LANES = 2 the       LANES=2   filter takes the halo columns one a cycle. The       live halo data across every strip edge);
          read-to-write latency would reach 17 cycles                    latency is 8 + J cycles, 16 at LANES = 2             write-latency assertion in the tile
DR2       Rows outside each band taken as zero make a          high      The window crosses band boundaries inside a          ``test=workload`` and ``test=fill``
          uniform fill of 200 come out as 255, 206, 194 on               swath; the banks are a ring of 64 rows and each      (uniform fill over two bands, patterns
          rows 0 to 2 of every band                                      pass's line buffer runs on across bands             across band edges, against the model)
DR3       A core or APB reset alone flips the START toggle     high      Four-phase START request and acknowledge; an APB     ``test=resets`` (resets alone after odd
          and starts a swath that nobody asked for                       reset clears only an untaken request                 and even START counts)
DR4       The tile's root gate can't reopen once ``clk_en``    high      ``clk_en``, ``core_rst_n``, ``scan_en`` and          ``test=idle`` (two swaths with idle
          falls, because its inputs are registered behind it             ``scan_mode`` are not registered behind the gate;    between, core reset in idle); scan shift
                                                                         gates open in reset and in scan mode                 simulation after idle
DR5       A port takes a transfer on the edge at which its     high      ``bm_ready``, ``dose_valid`` and ``apb_pready`` are  assertions in the testbench on every
          logic's reset asserts, and the beat is lost                    gated by the reset synchronizer's output;            handshake at reset assertion and release
                                                                         ``apb_pready`` stays low until release
DR6       STATUS reads busy 0 with the old DONE right after    high      BUSY is set by the START write; one completion       ``test=apb`` (STATUS in the first access
          START, or busy 0 and done 0 at completion                      handshake carries the outcome                        after START and around completion)
DR7       Link port budgets against insertion delay            rejected  Budgets count from the mean clock arrival at the     sign-off ``sdc`` and ``clocks`` checks
                                                                         port registers, so insertion does not come out of
                                                                         them. Port registers stay within 30 ps of the mean
DR8       Banks clocked with the registers put about 30 ps of  medium    Bank clock pins run 60 to 100 ps ahead of the        hold at FF in the routed top; hold buffer count
          hold shortfall on each of 1,920 bank inputs at FF              registers                                            (``route_top_04``: lead 26 ps, not yet 60,
                                                                                                                              4,731 hold buffers; open)
DR9       The top's IR share leaves no margin with the banks   medium    0.4% in the tile, 1.6% at the top, top fed at the    sign-off ``ir`` at both levels (not yet
          at 3 mW each                                                   specification's bump sites                          run: needs the routed grid)
DR10      A core reset lands after the core took START but     high      An abort clears the request on the APB side, and     ``test=resets`` (core reset swept over
          before the APB block saw ``ack``; after the reset              START is refused until the core is out of reset      every cycle of the START handshake, then
          the core sees ``req`` high and runs a swath that               and both handshakes are closed. The core reset's     no swath may start and ``bm_ready`` stays
          the host was told had aborted                                  minimum length covers the APB block clearing         low)
                                                                         ``req``
DR11      An APB reset asserts just before the edge of a       high      The configuration registers reset from a registered  assertion in the APB block (configuration
          START write; skew clears some configuration flops              copy of the APB reset, one edge after the request    never changes at the edge where the
          while the request flop sets, and the core samples              register; ``apb_pready`` waits for that copy         request rises under reset); ``test=resets``
          a damaged configuration                                                                                             (APB reset at each edge around START)
DR12      Scan capture clocks the APB registers and the core   medium    A third timing analysis, ``capture``                 capture analysis at SS and FF (open until
          from ``core_clk``; their paths are crossings in                (``scan_mode = 1``, ``scan_en = 0``, ``core_clk``    routed; listed in the pending items)
          func and blocked in shift, so their hold is timed              at 5 ns) with the crossings timed as single-clock
          in no mode                                                     paths
========  ===================================================  ========  ===================================================  ==========================================

Notes
-----

DR10 and DR11 were present in the plan and are settled in the specification
before the APB block was written, so the design never had them. RTL simulation
has no reset skew, so DR11 is held by structure and by the assertion
``configuration_held`` in the APB block, which requires the configuration to
stay unchanged in every cycle after one with the request high. With the
configuration registers reset straight from the synchronized reset, the
assertion fails in ``test=reset_sweep``, which was run once to show it.
