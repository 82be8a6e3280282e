Design review
=============

The architecture plan was reviewed before any design work against the
requirements alone. Each finding below was worked through as a concrete case.
The first nine come from the first round, the last three from a second round
on the same plan. The fixes are part of the specification, and the last
column names the test or run that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR1
     - A job must update and filter 20 columns (16 own, 4 halo) in 16 / LANES cycles; at LANES = 2 the read-to-write latency would reach 17 cycles
     - high at LANES=2
     - A halo unit with its own update and vertical filter takes the halo columns one a cycle. The latency is 8 + J cycles, 16 at LANES = 2
     - ``test=workload`` (jobs every frame with live halo data across every strip edge); write-latency assertion in the tile
   * - DR2
     - Rows outside each band taken as zero make a uniform fill of 200 come out as 255, 206, 194 on rows 0 to 2 of every band
     - high
     - The window crosses band boundaries inside a swath; the banks are a ring of 64 rows and each pass's line buffer runs on across bands
     - ``test=workload`` and ``test=bands`` (uniform fill over two bands, patterns across band edges, against the model)
   * - DR3
     - A core or APB reset alone flips the START toggle and starts a swath that nobody asked for
     - high
     - Four-phase START request and acknowledge; an APB reset clears only an untaken request
     - ``test=core_reset`` and ``test=apb_reset`` (resets alone after odd and even START counts); ``test=power_up`` (each reset alone at its minimum length from the start state)
   * - DR4
     - The tile's root gate can't reopen once ``clk_en`` falls, because its inputs are registered behind it
     - high
     - ``clk_en``, ``core_rst_n``, ``scan_en`` and ``scan_mode`` are not registered behind the gate; gates open in reset and in scan mode
     - ``test=idle`` (two swaths with idle between, core reset in idle); ``make check-scan-top-idle`` (scan shift through every chain after both resets and 2 us of idle); ``make check-scan-top-swath`` (the same after a swath of one band)
   * - DR5
     - A port takes a transfer on the edge at which its logic's reset asserts, and the beat is lost
     - high
     - ``bm_ready``, ``dose_valid`` and ``apb_pready`` are gated by the reset synchronizer's output; ``apb_pready`` stays low until release
     - assertions in the testbench on every handshake at reset assertion and release; ``test=core_reset`` and ``test=apb_reset`` (an access in the first cycle after each reset ends)
   * - DR6
     - STATUS reads busy 0 with the old DONE right after START, or busy 0 and done 0 at completion
     - high
     - BUSY is set by the START write; one completion handshake carries the outcome
     - ``test=apb`` (STATUS in the first access after START and around completion); ``test=done_sweep`` (each reset over the completion handshake, one outcome each time)
   * - DR7
     - Link port budgets against insertion delay
     - rejected
     - Budgets count from the mean clock arrival at the port registers, so insertion does not come out of them. Port registers stay within 30 ps of the mean
     - sign-off ``sdc`` and ``clocks`` checks
   * - DR8
     - Banks clocked with the registers put about 30 ps of hold shortfall on each of 1,920 bank inputs at FF
     - medium
     - Bank clock pins run 60 to 100 ps ahead of the registers
     - bank lead and hold at the bank pins in flat timing (``release_03``: lead 72.2 to 87.0 ps at SS and 37.7 to 58.8 ps at FF, each bank set again on the routed wires; bank pin hold +21.8 ps at FF)
   * - DR9
     - The top's IR share leaves no margin with the banks at 3 mW each
     - medium
     - 0.4% in the tile, 1.6% at the top, top fed at the specification's bump sites
     - sign-off ``ir`` at both levels (``signoff_tile_06``: 0.24% of 0.4%; ``signoff_top_04``: 0.87% on VDD and 0.95% on VSS of 1.6%, with each bank at 10.3 mW)
   * - DR10
     - A core reset lands after the core took START but before the APB block saw ``ack``; after the reset the core sees ``req`` high and runs a swath that the host was told had aborted
     - high
     - An abort clears the request on the APB side, and START is refused until the core is out of reset and both handshakes are closed. The core reset's minimum length covers the APB block clearing ``req``
     - ``test=reset_sweep`` (core reset, and both resets together, in every core cycle of the START handshake, then no swath may start and ``bm_ready`` stays low)
   * - DR11
     - An APB reset asserts just before the edge of a START write; skew clears some configuration flops while the request flop sets, and the core samples a damaged configuration
     - high
     - The configuration registers reset from a registered copy of the APB reset, one edge after the request register; ``apb_pready`` waits for that copy
     - assertion ``configuration_held`` in the APB block (configuration unchanged while the request is high); ``test=reset_sweep`` (APB reset in every APB cycle of the START handshake; with ECO 1 the sweep runs again with a ceiling of 60 written first, and a swath that starts must use it)
   * - DR12
     - Scan capture clocks the APB registers and the core from ``core_clk``; their paths are crossings in func and blocked in shift, so their hold is timed in no mode
     - medium
     - A third timing analysis, ``capture`` (``scan_mode = 1``, ``scan_en = 0``, ``core_clk`` at 5 ns) with the crossings timed as single-clock paths
     - capture analysis at SS and FF in the routed top: ``route_top_04`` missed hold by 21 ps on 16 scan paths from core into APB registers; with the test modes in the flow's repair, sign-off passes slack in capture and shift at every corner (``route_top_05``)

Notes
-----

DR10 and DR11 were present in the plan and are settled in the specification
before the APB block was written, so the design never had them. RTL simulation
has no reset skew, so DR11 is held by structure and by the assertion
``configuration_held`` in the APB block, which requires the configuration to
stay unchanged in every cycle after one with the request high. With the
configuration registers reset straight from the synchronized reset, the
assertion fails in ``test=reset_sweep``, which was run once to show it.

ECO 1 review
------------

The dose ceiling's change to the interface and the output path was reviewed
against the requirements, the interface description and the ECO's plan, which
then put the cap on the output streamer's beat, ahead of its port stage. Each
finding below was worked through as a concrete case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Bringing in the whole fan-in cone of each changed port register rebuilds the one-hot beat select and the ``dose_ready`` paths, which the release's repair had sized, with new unsized cells, and turns a change of about 220 cells into more than a thousand
     - high
     - The stage takes every net of a changed cone that the routed design already computes, or its inverse, once an SMT proof shows the two equal, and builds only the rest. The cap moved to the east spine, so the output streamer's logic is not touched. Its ``dose_ready`` paths lost 27 ps all the same, to a hold buffer that the ECO's repair added at one port register (``dose_ready`` to ``dose_data`` +8.8 ps in sign-off, +35.4 ps in release 1.2)
     - ``eco1-equiv`` and sign-off ``equiv`` and ``rtl`` on the ECO's netlist; the run record's count of new gates and reused nets, and ``dose_ready`` to ``dose_data`` slack before and after
   * - E2
     - The cap in series after the beat select has no timing figure, and the release's beat paths have under 120 ps to spare at SS
     - medium
     - Measured: the beat reaches the skid and port registers with 65 to 72 ps at SS, and the first layout missed by 305 ps. The cap moved to the east spine, split into a nibble compare on the way into hop4 (in the banks for column 5) and a select on the way into hop5
     - route check and sign-off ``slack`` on the ECO's layout; the slack table of the run record
   * - E3
     - If the running level fell before the last beats left the row buffers, a new START could bring a new ceiling while the old swath's doses are still buffered
     - medium
     - None needed. The swath ends only once the last beat of the last row is taken (specification, Sequencer control), and the cap acts in the spine, before the row buffers, so every dose of a swath is capped before the swath can end
     - ``test=passes`` (whole swaths at ceilings 0, 254, 1, LEVEL minus 1 and 255, the ceiling changed between swaths); the specification's completion rule, covered by ``test=workload`` and ``test=done_sweep``
   * - E4
     - New APB-domain flops stitched among core flops break the chain if ``apb_clk`` is not pulsed in shift, or cross two clock trees without a lockup latch
     - medium
     - None needed for the clocks: in scan mode the APB block runs on ``core_clk`` through its clock mux, so every top chain has one clock. New flops join the chain of their nearest flop. Shift and capture are timed at SS and FF
     - ``eco1-check-scan`` (all 196 chains shifted on the ECO's netlists, after reset, idle and a swath); route check and sign-off ``slack`` in shift and capture
   * - E5
     - The released database is filled, so it has no free sites, and placing new cells would move placed ones
     - low
     - Fill stays movable while every base cell is locked, the router's edit session takes fill sites for the new cells, and the final stage fills again
     - sign-off ``frozen`` (placement, pins, outline and clock tree against the released DEF) and ``placement``
   * - E6
     - The plan ends at GDS, with no equivalence proof, testbench change or sign-off configuration, and the new register's crossing is not declared
     - medium
     - The ECO has a testbench patch, an equivalence proof against the patched RTL, its own sign-off configuration with a frozen table and goals, and DOSE_MAX in the qualified configuration crossing
     - ``eco1-equiv``; ``signoff run signoff/dpc_top_eco1.toml``
   * - E7
     - "At 0xFF every output equals release 1.2's" is not true at the APB port: 0x01C was unmapped (0 with PSLVERR) and now reads 0xFF
     - low
     - The claim is made for the dose stream only. The testbench's unmapped-address probe moves above the register map
     - ``test=apb`` of the patched testbench (DOSE_MAX read-back and refused writes; unmapped accesses at 0x020 and 0x03C)

ECO 2 review
------------

ECO 2's change to the APB block and its testbench cases were reviewed
against the requirements, the specification and the interface description,
by working cases through the patched RTL in simulation: power-up with both
resets at their minimum from an unknown state, an APB reset at each point of
the START and completion handshakes, core and APB resets in either order,
skew between the running and ``done`` synchronizers, scan mode, the KERNEL
sums, and a wrong mend of each part. One finding came of it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - A block that refuses START three or seven ``apb_clk`` cycles longer after each completion handshake passes all 12 runs, because ``apb_reset`` counted its 8-cycle bound from a STATUS read that came at least three accesses after the release
     - low
     - ``apb_reset`` writes a refused START again back to back and holds it to 8 cycles after the later of the release and the old swath's DONE bound (5 edges after its last dose beat). The three-cycle version then fails with 21 errors
     - ``test=apb_reset`` of ECO 2's testbench; ``make rtl-timing`` (START refused after an APB reset, at most 6 cycles)

Two cases the review worked through stand as facts rather than faults. The
``ack`` synchronizer's reset can't be seen at the ports, because the core
drops ``ack`` within four core cycles of the request's clear, long before
the APB reset's minimum ends, so a mend that left it would pass every run.
A core reset that asserts after the APB reset has released shows on
CORE_RESET within the interface's bound of 4 edges, not at the first access.
