===================================================================
Run 11: release 2.2, release 2.1's layout at the chip's clock too
===================================================================

Commit: ``8bf2dd7``, the faults of the chip clock's level mended at ``732b7bb``; layout of ``3367759``
(release 2.1); the release rebuilt by a clean ``make signoff`` of ``abf87d6``.
Stage reached: synthesis to GDS again from a changed constraint source, the hand-off views of both
clocks with their read-back, and the whole sign-off run of both levels side by side
(``make signoff`` with ``--record``) with the project's own checks.

The chip clocks ``clk_core`` at 1.188 GHz (841.75 ps), and 1.30 GHz is the faster speed grade.
Release 2.1 was signed off at the grade alone, by ``signoff/osmanthus_mhp_1300.toml``, so its views gave
the chip's integrator timing and power at a clock that the chip does not run, and the level
``osmanthus_mhp``, whose limits are the requirements' own, still recorded release 1.1's figures.
Release 2.2 is release 2.1's layout, unchanged, signed off at both clocks from one build.

What changed
============

The functional and shift constraints take ``clk_core``'s period, and the crossing and reset bounds of
one period, from ``CLK_CORE_PERIOD_PS``.
Each level's configuration sets it in both modes (841.75 at ``signoff/osmanthus_mhp.toml``, 769.23 at
``signoff/osmanthus_mhp_1300.toml``), and the Makefile sets 769.23 for synthesis and every layout stage,
the period at which release 2.1 was laid out.
The chip clock's level reads its own design description, ``designs/osmanthus_mhp.json``, which
``scripts/levels.py`` writes from ``design.json`` with clk_core's period alone changed, so the sign-off
target, the testbench's clock and the power check's workload period follow the level.
``make level-descriptions`` holds both levels' modes and descriptions to ``design.json``.
The hand-off timing views are written for each clock and named by it (``osmanthus_mhp_1188mhz_*`` and
``osmanthus_mhp_1300mhz_*``), the SPEF once a corner.
``make views-budgets LEVEL=...`` now also holds each view's clock periods and ``set_max_delay`` bounds to
the constraints that sign-off read at that level.
``make same-layout`` holds the final DEF to run 10's SHA-256.
The reset rules in traffic take the level's period too; up to release 2.1 they ran at the testbench's
default of 841.75 ps at the grade.

The changed constraint source changed the stamp of every stage, so the flow ran again from synthesis.
The synthesized netlist and the floorplan DEF were equal to run 10's byte for byte, and so was the final
DEF (SHA-256 ``a9fb7d4e7e8ed3604fa19f438c3ddb3871185b518093cd472474007195a940ac``).

Sign-off
========

Both levels ran side by side with 7 cores each, and took 33.7 GB of memory at the peak.
The grade's level gave SIGNOFF PASS (29 passed, faults 24 of 24), with every figure equal to run 10's
record.
The chip clock's level passed every check but faults, which stopped with an error on one entry:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   ERROR faults       7 of 8 items passed, 1146 s
           error grade_period_at_chip_level: fails = 'goals' is not a check that can catch a fault; see 'signoff help checks'
   SIGNOFF FAIL osmanthus_mhp (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

That entry handed the level the grade's period and description and expected the period goal to fail.
The sign-off command takes no planted fault on its goals check, so the entry left the configuration at
``732b7bb``, and the goal's failure was shown by a run of its own with the grade's period and
description (``signoff run signoff/osmanthus_mhp.toml -D core_period_ps=769.23 -D
description=design.json --only slack,goals``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 118 s
   FAIL  goals        2 of 6 items passed, 0 s
           fail period_clk_core_ns: 0.76923 (at least 0.8415)

The three goals whose figures that run does not measure stopped with an error, as they should.
The chip clock's faults were then run again at ``732b7bb`` (``--only faults``) and passed 7 of 7.
The whole run at both levels is the release run below.

Every own check passed: ``level-descriptions``, ``same-layout``, ``scan-sim``, ``final-floorplan``,
``same-abstract`` and ``regs-edge`` once, and ``reset-sim``, ``targets`` and ``views-budgets`` at each
level.
The fault ``grade_view_at_chip_clock`` puts the grade's functional view at SS in place of the chip
clock's and fails the read-back:

.. code-block:: text

   VIEW FAIL constraints func SS: clk_core has the period 769.23 ps in osmanthus_mhp_1188mhz_func_SS.sdc, 841.75 ps at sign-off
   VIEW FAIL constraints func SS: set_max_delay -ignore_clock_latency -from {clock:clk_core} -to {clock:clk_fabric} is 769.23 ps in osmanthus_mhp_1188mhz_func_SS.sdc, 841.75 ps at sign-off

The recorded rows of ``osmanthus_mhp`` were read before they were committed: ``period_ns`` and
``max_delays_ns`` are 0.84175, and the power is 41.93 mW, where release 1.1's rows gave 63.49 mW.

Figures at both clocks
======================

.. list-table::
   :header-rows: 1

   * - figure
     - 1.188 GHz (``osmanthus_mhp``)
     - 1.30 GHz (``osmanthus_mhp_1300``)
   * - setup at SS, TT, FF, functional
     - +102.6, +216.8, +269.1 ps
     - +30.1, +144.3, +196.6 ps
   * - setup at SS, shift
     - +672.2 ps
     - +599.7 ps
   * - hold at SS, TT, FF, functional
     - +21.4, +14.5, +8.2 ps
     - +21.4, +14.5, +8.2 ps
   * - hold at SS, TT, FF, shift
     - +15.7, +14.5, +8.2 ps
     - +15.7, +14.5, +8.2 ps
   * - port skew at SS (limit)
     - 23.6 ps (42.1 ps)
     - 23.6 ps (38.5 ps)
   * - workload power at TT
     - 41.93 mW
     - 45.76 mW
   * - stated RAM power
     - 17.00 mW
     - 18.62 mW
   * - RAM clock pins, data pins and leakage
     - 4.48, 0.92 mW
     - 4.89, 0.94 mW
   * - registers
     - 8.59 mW
     - 9.38 mW
   * - clock gates, clock-tree buffers
     - 0.38, 4.97 mW
     - 0.41, 5.43 mW
   * - combinational logic
     - 5.43 mW
     - 5.93 mW
   * - leakage, cells and RAMs
     - 0.93 mW
     - 0.93 mW
   * - static drop VDD, VSS
     - 0.79%, 0.82%
     - 0.86%, 0.90%
   * - testbench on the RTL
     - 12 of 12 runs, 7.992 samples per cycle, template latency 17
     - 12 of 12 runs, 7.992 samples per cycle, template latency 17
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - coverage, lines and branches
     - 100% (1,079), 99.4% (339 of 341)
     - 100% (1,079), 99.4% (339 of 341)
   * - mutants
     - 29 of 30, 17 of 20 in control
     - 29 of 30, 17 of 20 in control
   * - reset rules in traffic
     - 223 gates, 4 runs, no fault
     - 223 gates, 4 runs, no fault

Power and drop are estimates, from the RAMs' typical-only Liberty and the stated RAM power of each
level's limits.
The power breakdown is ``make power-breakdown LEVEL=...`` on each level's run.
The switching classes at the chip's clock are 0.915 to 0.916 of the grade's, close to the ratio of the
workload's clock periods (770 / 842 = 0.914), because the workload and its activity per cycle are the
same; the stated RAM power is the limits' figure for each clock, and the leakage does not change.
The testbench rounds its half period to 1 ps, so the workload runs at 842 ps and 770 ps, which the power
check accepts against the signed-off periods.
The mutants that survive are the same four at both levels (2, 92, 93 and 101).

The testbench at 841.75 ps against the 2.5 ns fabric clock, with its reset and crossing runs, is new
evidence for this RTL, which had been simulated only at 769.23 ps by sign-off.
Every run passed, and the worst template latency stayed at 17 cycles.

Worst setup paths at SS
=======================

The worst functional path at SS is the same at both clocks, ``u_stats.rec_data_q[22]`` to
``u_stats.cross_sample_sum[10]``, the chain of full adders that release 2.1 left worst, and the slacks
differ by the 72.52 ps between the periods.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.188 GHz
     - 1.30 GHz
   * - launch clock at ``rec_data_q[22]/CLK``, through ``u_rec_port_gate``
     - 248.8 ps
     - 248.8 ps
   * - data arrival
     - 914.6 ps
     - 914.6 ps
   * - capture clock at ``cross_sample_sum[10]/CLK``, through ``u_cross_product_gate``, less the
       period
     - 208.9 ps
     - 208.9 ps
   * - uncertainty, reconvergence, setup time
     - -25.0, +23.4, -31.8 ps
     - -25.0, +23.4, -31.8 ps
   * - slack
     - +102.6 ps
     - +30.1 ps

Release 2.1's record gives release 2.1's path in full.

Release run
===========

A ``make signoff`` with ``SIGNOFF_ARGS=--release`` from a clean clone of ``abf87d6``, with an empty HOME
and the locked files beside it, rebuilt every stage from synthesis in the clone's own build folder and
took 43 minutes, while ``make ci`` ran beside it.

.. code-block:: text

   PASS  faults       7 of 7 items passed, 1207 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS osmanthus_mhp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       24 of 24 items passed, 567 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS osmanthus_mhp_1300: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The final DEF was run 10's (``make same-layout``), and every own check passed: the six that read the
layout once, and ``reset-sim``, ``targets`` and ``views-budgets`` at each level.
``make ci`` through ``.ci/run`` passed 11 of 11 in a fresh clone of ``abf87d6`` with an empty HOME and
a bare environment, in 11 minutes beside the release run.

After the release commit, ``scripts/levels.py`` gained a plain failure line for an unreadable
description and left the flow's shared inputs for the check scripts (``6599c40``), which changed every
stage's stamp; the flow rebuilt from synthesis there gave run 10's final DEF again.

Quiet rule of the register file's gates
=======================================

The specification, section "Resets", keeps every pipeline valid low from a core reset until a stream
transfer enters the domain, and section "Clock gating" lets a register write open the register file's
gates.
Up to ``033684d`` the reset rules ended the quiet run of all 223 gates on any AHB address phase, reads
and accesses answered ERROR included, and the testbench accesses a register in the first fabric cycle
after each core reset, so the rule was judged on few cycles.
From ``f9ef13f`` a gate outside ``u_regs`` leaves its quiet run only on a stream transfer, and the four
gates of the register file also on a register write that the core receives; each run reports the core
cycles on which the quiet rule was judged.
The RTL did not change.
Quiet core cycles judged, by ``make reset-sim`` at each level (``033684d`` with a cycle count added to
its checker in a scratch copy, and ``f9ef13f``), with no rule fault in any run:

.. list-table::
   :header-rows: 1

   * - run
     - 841.75 ps, before
     - 841.75 ps, after
     - 769.23 ps, before
     - 769.23 ps, after
   * - four-state reset, without traffic
     - 46
     - 195
     - 46
     - 195
   * - ``test=core_reset``
     - 6
     - 19
     - 4
     - 21
   * - ``test=fabric_reset``
     - 2
     - 15
     - 1
     - 18
   * - ``test=reset_min``, from either start
     - 456
     - 11,878
     - 487
     - 12,674

The core resets counted in traffic fall from 116 to 5 in ``test=reset_min``, since a reset that follows
only a register access is no longer one in traffic; each run still has the resets in traffic that it
asks for.
The fault ``solver_gate_after_read`` opens the parameter solver's block gate three core cycles after
each register read that the core receives.
With the earlier rule it passed every reset run at both levels, the testbench included; with the
restored rule the four-state run fails with 6 faults and ``test=reset_min`` with 369 at 841.75 ps and
365 at 769.23 ps:

::

   47.152 ns reset_x_tb.dut.u_solver.u_block_gate.u_reset_check: enable 1 after the reset with no transfer

It is planted in the grade's configuration.

A ``make signoff`` with ``SIGNOFF_ARGS=--release`` from a clean clone of ``f9ef13f``, with an empty HOME
and the locked files beside it, rebuilt every stage from synthesis to run 10's final DEF and took 50
minutes:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 1505 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS osmanthus_mhp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       25 of 25 items passed, 634 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS osmanthus_mhp_1300: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed, ``reset-sim`` at both levels with the counts above, and the recorded figures
did not move.
``make ci`` through ``.ci/run`` passed 11 of 11 in a fresh clone of ``395d832`` with an empty HOME and a
bare environment, beside the release run.

Not run
=======

- No layout was made at 841.75 ps: the flow keeps release 2.1's period, so the chip's clock has 72.5 ps
  of margin at SS that a layout of its own could spend on area or power.
- The placement seeds 2 and 3 of run 10 were not signed off at the chip's clock.
- The four-state reset simulation without traffic runs at its own 842 ps and 2.5 ns at both levels.
- The fault ``phase_from_time_product`` was not planted at the chip's clock.
- The faults of the checks that read no clock (scan, floorplan, spares, abstract, the hand-off LEF and
  Liberty reading, the register file) are planted at the grade's level alone, on the same build.

Open items and weaknesses
=========================

The open items of release 2.1 stand, since the layout is the same: the RAM Liberty charges an idle
clock edge in full, the template RAMs' clock pins are 14 to 22 ps short of their lead with six hold
buffers on RAM inputs, the clock tree's size follows the placement, four mutant survivors remain, the
top-level testbench cannot tell the edge at which the core receives a write, 659 hold buffers remain at
the port registers, DRC is judged on the sign-off windows, the RAMs are black boxes, and the SPEFs are
identical at every corner.
The hand-off Liberty views of the grade differ from release 2.1's by up to 0.01 ps, because the
parasitics are now written in a session of their own and read back for both clocks.
