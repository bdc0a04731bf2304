=============
Design review
=============

The plan was reviewed against the requirements before the RTL was written, by working concrete cases
through it: pin and area counts against the floorplan, the timing budgets across boundaries and corners,
the clock, reset and power plans, and the design's own hazards.
A second pass over the plan and the requirements added the cases B1 to B4, a review of the register
map of release 1.1 added C1, and a review of the plan of release 2.0 (the 1.30 GHz grade, its locked
limits and its locked testbench, read against the budgets) added G1 to G5.
A review of the plan of release 2.1 (clock gating for power, read with the grade's limits and the RTL,
specification and tree script of release 2.0) added P1 to P6, and a review of the plan of release 2.2
(release 2.1's layout signed off at the chip's clock beside the grade, read with both levels' limits,
the sign-off configurations, the design description, both constraint files, the Makefile and the view
scripts) added Q1 to Q5.
Each row gives the failing case, its severity, the fix and the test or run that covers it.
Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 32x32 block with two extra hypotheses: pass 1 still writes words 123 to 127 of a RAM in the
       cycles in which pass 2 reads words 0 to 4 of the same RAM, and a 4x4 block reads words before
       they are written.
     - serious
     - Word ``w`` in RAM ``w mod 2`` of the pair, read and write latencies from issue with an odd
       difference, a beat held at issue when its read would meet a write of the same RAM, and held
       until the previous pass has written the word it reads.
     - ``test=short`` (4x4, 8x8, 16x16 and 64x32 back to back, one and two extra hypotheses, gapless
       and with random one-cycle gaps), bit-exact; the RAM wrapper's assertion that no RAM is read and
       written in one cycle, on every run
   * - R2
     - Two N = 256 blocks in the usual order: block n+1's reference sums overwrite block n's before block
       n's reconstruction ends. With N = 4 and late hypotheses, two parameter sets reach one shadow set.
     - serious
     - Four-entry reference result queue; one parameter set reserved at a time, the next block's last
       reconstructed beat held until the swap.
     - ``test=tpl_ahead``, bit-exact
   * - R3
     - ``rst_core_n`` falls just after an edge with ``hyp_valid`` and ``hyp_ready`` high; the registered
       ready stays high and a transfer is counted on the first edge of the reset.
     - serious
     - Each ready output and ``pred_valid`` is its register ANDed with the synchronized reset, which
       changes only after a clock edge (see B3).
     - ``test=core_reset`` and ``test=reset_min``: no transfer counted in a cycle in which the core is in
       reset
   * - R4
     - The bridge loads address and data and raises a request; a fabric reset then clears them before the
       core captures them, and the core writes a wrong register with mixed bits.
     - serious
     - Held words take no reset and load only with a new request; a fabric reset drops only the request,
       and the core completes the handshake.
     - ``test=fabric_reset``: the fabric reset in each fabric cycle of a write and of a read; old or new
       value, never a mix; the next access completes
   * - R5
     - A clock-gated stage keeps a stale valid from power-up, because its clock is off through the reset,
       and writes the buffer or the output queue after release.
     - serious
     - Each clock gate's enable is ORed with its domain's reset; the reset's minimum length covers the
       synchronizer and one edge.
     - sign-off gate-level simulation from random and all-ones starts; the four-state reset simulation
   * - R6
     - At 54% and 2:1 an 84 um RAM row leaves a 24 um band, so a 22 um lane column above it would be 85%
       full.
     - serious
     - Lane columns sized to equal free area, the RAM row under lanes 5 to 7 beside the control field,
       lanes 0 to 4 narrower at full height, pin spacing following the columns.
     - the first floorplan and placement: each lane column's utilization and the congestion map
   * - R7
     - Four open 64x64 blocks at N = 256, and a neighbor that sends every reference template before any
       reconstruction: the queues fill and the streams wait on each other.
     - minor
     - The interface states that the template streams are independent; each queue holds two blocks at
       N = 256.
     - ``test=tpl_ahead``: reference templates as far ahead as the queue accepts
   * - R8
     - 841.75 ps less uncertainty, setup and OCV leaves about 655 ps of logic a stage, not 700.
     - minor
     - 655 ps planned; the 18x18 and 37x16 solver products and the lane scale products take two stages.
     - first placed timing at the slow corner
   * - R9
     - Port register, read address register, RAM edge and capture register make three cycles for the
       first latency row, not two.
     - minor
     - The template queue is read one word ahead, which keeps that row at two cycles.
     - ``LATENCY.MAX`` read back and held to 24 at the end of every bench run
   * - R10
     - 50 ps of RAM input hold at every corner needs three to five buffers on each of about 670 RAM
       inputs, in pin channels that the strap pitch can miss.
     - minor
     - The buffers are in the cell budget, and every RAM has a pin channel of at least 10 um with its own
       straps.
     - hold at the fast corner after the clock tree; the power grid check
   * - B1
     - Blocks with N = 4 finish their reconstructed templates in cycles 0, 1 and 2; the shared solver
       and the single shadow set would take all three before ready falls, and a block is predicted with
       another block's parameters. Reference blocks in consecutive cycles also meet in the denominator
       path.
     - serious
     - The parameter set is reserved at a LIC block's last reconstructed beat and freed at the swap; the
       next block's last beat waits. Reference blocks enter at least two cycles apart.
     - ``test=tpl_ahead`` and ``test=random``: N = 4 blocks back to back, bit-exact
   * - B2
     - It was not defined whether a block with LIC off has template beats, so the template units and the
       neighbor could count beats differently and give one block's beats to another.
     - serious
     - A block with both LIC enables clear has no template beats and does not use a parameter set; with
       one enable set, beats carry both lists.
     - ``test=random``: LIC on both, one and neither list, mixed
   * - B3
     - A ready gate driven by the raw, asynchronously asserted reset changes a handshake output inside the
       running neighbor's setup window.
     - serious
     - The reset synchronizer synchronizes assertion as well as release, and the output gates use the
       synchronized reset, so they are timed as normal clk_core output paths.
     - ``test=core_reset`` (reset asserted at random times within a cycle); sign-off timing of the
       ready outputs
   * - B4
     - ``hyp_ready`` is a register loaded at the edge that first sees ``hyp_valid``, so the scheduler cannot
       withhold it in time after a one-cycle gap to avoid a buffer read meeting a write.
     - serious
     - A hypothesis queue behind the port register; ``hyp_ready`` follows only its free space, and the
       scheduler holds beats at issue, where every write slot is known.
     - ``test=short`` with random one-cycle gaps; the RAM wrapper's assertion
   * - C1
     - Review of the register map of release 1.1: a malformed descriptor sets ``ERROR.DESC`` once and the
       block goes on accepting and processing every later descriptor. Where the neighbor has fallen out
       of step, every later block is predicted from misaligned beats, and the firmware sees only the
       first error and cannot stop the stream at it.
     - serious
     - ``CTRL.HALT`` stops the descriptor port from the edge after a malformed descriptor's transfer
       until ``ERROR.DESC`` or ``CTRL.HALT`` is cleared, ``STATUS.HALTED`` shows it, and ``ID`` reads
       0x4D485032 (release 1.2, made in metal on the spares of release 1.1; ordinary RTL from release 2.0,
       with the same function and ``ID``).
     - ``test=malformed``: the halt with the descriptor's offer swept across the write, ``ERROR`` cleared
       in the same cycle, ``ENABLE`` and ``HALT`` together, a core reset while halted; ``test=regs``:
       the register bits and both releases of the halt
   * - G1
     - A pending row ``*:*`` would match every configuration and check, so a 1.188 GHz configuration broken
       by the new testbench, or any miss of the grade, would read SIGNOFF OPEN with no figure.
     - serious
     - The only allowed pending row is ``osmanthus_mhp_1300:*``. The 1.188 GHz configurations leave the
       tree, and releases 1.0 to 1.2 are rebuilt from their commits. From the testbench's phase read
       (commit ``a7f13d7``) the pending list is empty.
     - ``signoff lock``, which fails on a pending row outside the grade (run 09); the release run of
       run 09, which allows nothing open
   * - G2
     - The testbench takes the lane-to-output depth (9) and the shadow-to-active depth (2) off the port
       measurement and only holds ``LATENCY`` equal to the result, so a deeper lane with a ``LATENCY``
       counter that counts one more would pass.
     - serious
     - The lanes keep their depth from scale and offset to the output, ``LATENCY`` counts to the shadow
       load as section "Template latency" of the specification defines it, and the run record maps each
       lane stage's content before and after.
     - ``test=latency``; the lane stage map of run 09
   * - G3
     - Scaled by 841.75/769.23, release 1.2's drop of 0.86% and 0.76% becomes about 0.94% and 0.83% before
       any added cells, close to the macro's 1.0% share, while the requirements' bar is 2%.
     - moderate
     - The 1.0% share stays a goal of the grade's sign-off configuration, and the integration notes say
       whether the chip grid's share holds at the higher current.
     - the drop check of run 09
   * - G4
     - Release 1.2's configuration held setup at SS to +24.4 ps. The grade names only hold, so its setup
       bar would fall to 0 while the worst slack of one layout moves by about 10 ps with the placement
       seed.
     - moderate
     - The +24.4 ps bar belonged to 1.188 GHz and is not carried. Setup is met under the 25 ps
       uncertainty, hold at FF stays at least +6.1 ps in both modes, and the record gives the final
       flow's worst setup slack at three placement seeds.
     - sign-off of run 09 and its three-seed trial
   * - G5
     - Checked, no fault: the port budgets leave 404 ps (324 ps on the reconstructed template) to a port
       register, RAM reads keep their capture register beside the RAM and two stages across, and the
       template latency has 8 of 24 cycles free for the statistics unit and the solver.
     - none
     - none needed
     - port budgets and template latency of run 09
   * - P1
     - A buffer RAM's gate enabled by ``read_request | write_request``, the term that loads
       ``chip_enable``, passes the edge after the request and blocks the next one, at which the RAM acts.
       A lone access and the last of each run of accesses are lost, a pass with an access in every other
       cycle loses all its reads and writes, and the last reference word of a template burst (the only
       one at N = 4) is never written.
     - serious
     - Each RAM gate is enabled by the registered pin that it serves (``chip_enable``, the template
       RAM's ``read_enable`` and ``write_enable``), and each RAM wrapper asserts both ways that an edge
       reaches the RAM exactly when its enable is set.
     - ``test=short`` and ``test=tpl_ahead``, bit-exact on the RTL and both netlists; the wrapper
       assertions on every run; the fault ``buf_ram_gate_from_request``, which fails the testbench
   * - P2
     - The bridge's held address, data and read words take no reset and change rarely, so the bank
       selection picks them. The gate's enable is ORed with the reset, so ``held_wdata`` reloads from the
       AHB write data at every edge of a fabric reset and the core writes a changed value, which breaks
       R4.
     - serious
     - Registers without a reset and registers with no load condition are never gated, nor are banks
       with under 60 ps of D slack at SS (about 50 ps on the load condition, with 10 ps in hand).
     - ``test=fabric_reset`` and ``test=core_reset`` on the gated netlists; the listing of
       ``make bank-selection``, which gives each bank left out and the reason
   * - P3
     - The tree script finds RAM clock pins only on the clock-port nets and taps them 40 ps ahead of the
       registers' mean arrival for the RAMs' 50 ps of input hold. Behind a gate it finds none, so each
       RAM is clocked at a leaf arrival plus the gate delay, and about 670 RAM inputs lose 40 ps of hold
       plus that delay at FF, where run 09 has +8.3 ps against the +6.1 ps goal.
     - serious
     - Each RAM gate takes the RAM's place in the tap scheme. The tree script takes the gate's clock pin
       off the tree builder, places the gate beside the RAM as an SLVT ``ICGx4`` and taps it so that the
       RAM clock pin, measured through the gate, is 40 ps ahead of the mean.
     - run 10: the tree log, which lists each gated RAM clock pin with its arrival and target, and
       ``make hold-breakdown``. The buffer RAMs' pins lie within 9 ps of their target, while the
       template RAMs' pins lie 14 to 22 ps after it, as they did behind their buffers in release 2.0
       (13 to 20 ps), and six hold buffers (0.3 um2) stand on RAM inputs, where run 09 had none
   * - P4
     - The +10 ps setup goal at SS of release 2.1 is closer than the 13 ps spread of the worst setup
       slack over three placement seeds in run 09, so one layout can meet or miss it by chance.
     - moderate
     - The new netlist is laid out at three placement seeds.
     - run 10: the slack check at each seed, in the run record's seed table (+30.1, +25.1 and
       +25.1 ps at SS)
   * - P5
     - The new gates add their test enables to the ``test_mode`` tree, whose buffers were sized after a
       slew of 351 ps against 320 ps on routed wires (run 09).
     - moderate
     - The tree's slew is checked again on routed wires.
     - run 10: the electrical check in shift mode, whose worst slew is 240 ps against 320 ps at a
       test enable (``u_solver.u_m2_gate``)
   * - P6
     - The estimate of about 46 mW leaves out the new gates' own clock power and assumes the share of
       the register bank gates, so it cannot show that the 50 mW goal is met.
     - moderate
     - Both are measured on a trial layout before the goal is judged.
     - run 10: the power check and ``make power-breakdown`` of two trial layouts (47.4 mW with the RAM
       gates, 46.4 mW with the bank gates too) and of the release (45.8 mW)
   * - Q1
     - The port budgets in a view follow the layout and the corner, not the period, so the budget check
       passes a view resolved at 769.23 ps and labelled 1.188 GHz, and the constraint read-back compares
       a view with the constraints of its own session. A chip given the grade's views would time the
       macro at the wrong clock.
     - serious
     - The views are written for each clock, named by it, with the period from the level's
       configuration. ``make views-budgets`` holds each view's clock periods and ``set_max_delay``
       bounds to the constraints that sign-off read at that level.
     - the fault ``grade_view_at_chip_clock`` of the chip clock's level, which puts the grade's
       functional view at SS in place of the chip clock's and fails the read-back; ``make
       views-budgets`` at both levels in run 11
   * - Q2
     - Both levels read one design description with clk_core at 769.23 ps, so at the chip's clock the
       sdc check finds its target unmet, the bench runs the workload at 769.23 ps and the power check
       finds the workload 9.4% off the constraints' period. Editing the one description breaks the grade
       and changes the synthesis stamp.
     - serious
     - The chip clock's level has its own description, written by ``scripts/levels.py`` from the grade's
       with clk_core's period alone changed; ``make level-descriptions`` fails when the two drift apart
       or a level's modes give another period.
     - ``tests/test_levels.py`` and the fault ``drifted_chip_description``; the bench, gate simulation,
       coverage, mutants, power and drop of both levels in run 11
   * - Q3
     - Synthesis and every layout stage hash the functional constraints into their stamps, and the modes
       sit in the file that both levels include. A period given per level there either stops the flow or
       repairs at 841.75 ps, so a clean ``make signoff`` builds another layout, and nothing compares its
       final DEF with run 10's.
     - serious
     - The constraints take clk_core's period from the level, the flow keeps 769.23 ps as its own, the
       modes with their period move to each level's configuration, and ``make same-layout`` holds the
       final DEF to run 10's hash.
     - the clean rebuild from synthesis of run 11, whose final DEF is run 10's byte for byte, and the
       fault ``changed_final_def``, which fails ``make same-layout``
   * - Q4
     - The locked limits give clk_core's longest period, so a configuration that silently receives
       769.23 ps signs off as the chip clock's level and, recorded, overwrites its rows with the grade's
       power and drop.
     - serious
     - The chip clock's configuration holds ``period_clk_core_ns`` at 0.8415 ns or more as a goal, and
       the recorded period and bounds are read before the record is committed.
     - a run of the level's slack and goals with the grade's period and description
       (``-D core_period_ps=769.23 -D description=design.json``), in which the goal fails (run 11); the
       recorded rows of run 11, which give 0.84175 ns as the period and the longest ``set_max_delay``
   * - Q5
     - The specification, interface and integration notes give the core reset as 16 cycles in ns at
       769.23 ps and their clock tables at the grade only.
     - minor
     - Both clocks in those tables.
     - none; the documents
