=======================================================
Run 10: release 2.1, workload power cut by clock gating
=======================================================

Commit: ``3367759`` (layout), recorded by ``make signoff`` with ``--record`` at ``46c31c6``.
Stage reached: synthesis to GDS, the hand-off views with their read-back, and the whole sign-off run of
``signoff/osmanthus_mhp_1300.toml`` with the project's own checks.
The verdict was SIGNOFF PASS (29 passed; frozen, antenna, rebuilt, levels and record not applicable,
the record being written), with faults 22 of 22, and every own check passed.
A ``make signoff`` with ``--release`` from a clean clone of ``46c31c6``, with an empty HOME, rebuilt every
stage from synthesis, gave a final DEF identical to this run's (SHA-256 ``a9fb7d4e...``), record 18 of 18
and SIGNOFF PASS with the release bars (30 passed), and every own check passed.
``make ci`` through ``.ci/run`` passed 10 of 10 in a fresh clone of ``46c31c6`` with an empty HOME and a
bare environment in 4 minutes.

Release 2.1 is release 2.0 with its workload power cut, as a drop-in for it: the same function, register
map, ``ID``, outline, pins and pin order, ``clk_core`` at 769.23 ps and the grade's locked limits, which
gain two goals for this release: at most 50 mW at TT on the locked workload, and setup at SS of at least
+10 ps.
The testbench and its cases are release 2.0's, locked, so the workload is the one that run 09 measured.

Power of release 2.0
====================

``make power-breakdown`` (``scripts/power_breakdown.py``) splits the sign-off power table of a run by
class, by unit and by clock gate.
On run 09 it gives 70.1 mW, of which the six RAMs take 47.6 mW: 18.6 mW of stated power, which the limits
add to each instance, and 27.9 mW on their clock pins.
The kit's RAM Liberty charges each clock edge in full whatever the enable, while the workload accesses
each buffer RAM in 32% of the cycles and each template RAM port in 2.5%.

.. list-table:: Workload power at TT by class (``make power-breakdown``)
   :header-rows: 1

   * - class
     - run 09 (release 2.0)
     - trial 1
     - trial 2
     - run 10 (release 2.1)
   * - stated RAM power
     - 18.620
     - 18.620
     - 18.620
     - 18.620
   * - RAM clock pins
     - 27.947
     - 4.894
     - 4.894
     - 4.894
   * - RAM data pins and leakage
     - 1.072
     - 0.920
     - 0.917
     - 0.935
   * - registers, ungated clock, D under 10%
     - 1.840 (1,243)
     - 1.852 (1,251)
     - 1.211 (853)
     - 1.212 (853)
   * - registers, ungated clock, D 10% or more
     - 0.432 (155)
     - 0.413 (147)
     - 0.408 (147)
     - 0.410 (147)
   * - registers, gated clock, D under 10%
     - 1.083 (4,177)
     - 1.080 (4,176)
     - 1.087 (4,458)
     - 1.085 (4,458)
   * - registers, gated clock, D 10% or more
     - 6.691 (4,314)
     - 6.719 (4,315)
     - 6.729 (4,431)
     - 6.672 (4,431)
   * - clock gates
     - 0.345 (193)
     - 0.386 (201)
     - 0.401 (223)
     - 0.409 (223)
   * - clock tree buffers
     - 5.947 (760)
     - 6.387 (942)
     - 6.120 (988)
     - 5.427 (759)
   * - combinational
     - 5.907
     - 5.906
     - 5.824
     - 5.932
   * - leakage of cells
     - 0.171
     - 0.179
     - 0.175
     - 0.159
   * - total
     - 70.056
     - 47.358
     - 46.386
     - 45.755

Figures are in mW with the cell count in parentheses, from each run's sign-off power table (the trials by
``signoff run --only power,ir,slack,electrical,clocks,goals`` on their own layouts).
They are estimates, since the RAMs have typical-only Liberty and the stated power.

.. list-table:: Workload power at TT by unit, in mW (``make power-breakdown``)
   :header-rows: 1

   * - unit
     - run 09
     - run 10
   * - intermediate buffer (``u_ibuf``, four RAMs with their stated power)
     - 30.763
     - 21.169
   * - statistics unit (``u_stats``, two template RAMs with their stated power)
     - 18.036
     - 4.319
   * - clock tree buffers
     - 5.994
     - 5.476
   * - logic without hierarchy (synthesis, repair, hold and port buffers)
     - 5.991
     - 6.005
   * - blend (``u_blend``)
     - 1.643
     - 1.643
   * - eight lanes
     - 5.840
     - 5.825
   * - output queue, descriptor queue, scheduler, register file, bridge, AHB slave, solver, distributor,
       reset synchronizers
     - 1.788
     - 1.317

The RAM clock gates pass 32.4% of the edges at each buffer RAM and 2.7% at each template RAM port, the
share of cycles in which that RAM or port is accessed.

Attempts
========

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - change
     - power at TT
     - setup SS
     - hold FF
   * - run 09
     - ``5b0831e``
     - release 2.0
     - 70.06 mW
     - +21.5 ps
     - +8.3 ps
   * - trial 1
     - ``33eda61``
     - a clock gate on each buffer RAM clock and each template RAM read and write clock, enabled by the
       registered enable pin it serves; the buffer RAM's address loads only with an access; the gates
       take the RAM buffers' place in the tree
     - 47.36 mW (-22.70)
     - +18.9 ps
     - +8.2 ps
   * - trial 2
     - ``6d5e3a3``
     - 22 gates on the 26 register banks that ``make bank-selection`` picks
     - 46.39 mW (-0.97)
     - +20.5 ps
     - +7.9 ps
   * - run 10
     - ``3367759``
     - no hold mux behind the last-tag and scratch gates, and the descriptor entries and block tags as
       registers of their own (``fa6f968``, ``3367759``)
     - 45.76 mW (-0.63)
     - +30.1 ps
     - +8.2 ps

The RAM gates gave what the plan expected: the RAM clock pins fell from 27.9 mW to 4.9 mW, and the gates
cost 0.04 mW.
The bank gates saved 0.6 mW of register clock power (390 flops off ungated clocks), and the clock-tree
figure of each layout moved more than that with placement: the tree builder made 930 buffers in trial 1,
976 in trial 2 and 747 in run 10 for the same sinks (9,761 on ``clk_core``), and 906 and 753 at seeds 2
and 3 of run 10's netlist, so the last 0.6 mW of run 10 is mostly its smaller tree.
The tree, and with it up to 1 mW, follows the placement and not the gating.
What limits the power now is the stated RAM power (18.6 mW, fixed by the limits), the registers on
gated clocks that load in most cycles (the lane and blend pipelines, 6.7 mW), the clock tree (5.4 mW)
and the combinational logic (5.9 mW).

The first sign-off run of run 10's RTL (commit ``673e73f``) failed the rtl check with an error: its RTL
reading saw the descriptor entries and block tags, each written in a generate block on its own gated
clock, as one memory with a write port on each clock, which it cannot map (``$mem_v2``).
Commit ``3367759`` makes each entry a register of its own inside its generate block; the function is the
same, and the check passes.

RAM clock taps and hold
=======================

The tree log of run 10 lists each gated RAM clock pin with its arrival at FF and its target, 40 ps ahead
of the registers' mean arrival of 134.4 ps:

.. code-block:: text

   clock tree: u_ibuf.g_ram\[0\].u_buf_ram.u_ram/clk at 91.2 ps, target 94.4 ps, from clknet_1_0_0_clk_core
   clock tree: u_ibuf.g_ram\[1\].u_buf_ram.u_ram/clk at 85.8 ps, target 94.4 ps, from clknet_1_0_0_clk_core
   clock tree: u_ibuf.g_ram\[2\].u_buf_ram.u_ram/clk at 91.7 ps, target 94.4 ps, from clknet_1_0_0_clk_core
   clock tree: u_ibuf.g_ram\[3\].u_buf_ram.u_ram/clk at 99.5 ps, target 94.4 ps, from clknet_1_0_0_clk_core
   clock tree: u_stats.g_queue\[0\].u_queue.u_ram.u_macro/wclk at 108.3 ps, target 94.4 ps, from clknet_1_0_0_clk_core
   clock tree: u_stats.g_queue\[0\].u_queue.u_ram.u_macro/rclk at 108.9 ps, target 94.4 ps, from clknet_1_0_0_clk_core
   clock tree: u_stats.g_queue\[1\].u_queue.u_ram.u_macro/wclk at 115.7 ps, target 94.4 ps, from clknet_2_2__f_clk_core
   clock tree: u_stats.g_queue\[1\].u_queue.u_ram.u_macro/rclk at 116.1 ps, target 94.4 ps, from clknet_1_0_0_clk_core

The first tree of the gated RAMs kept each RAM's buffer and put the gate, at its smallest size, behind
it: the buffer RAMs came 21 to 46 ps after their target and the template RAMs 56 to 62 ps after it.
The gate now takes the buffer's place as an SLVT ``ICGx4``, which brought the buffer RAMs within 9 ps.
The template RAMs lie farthest from the trunk and miss the target by 14 to 22 ps; the same tree of
release 2.0, run again on its placement, put them 13 to 20 ps late behind their buffers (106.0 to
113.5 ps against 93.3 ps), so the gates cost them about 2 ps.

.. list-table:: Hold buffers by endpoint class (``make hold-breakdown``)
   :header-rows: 1

   * - class
     - run 09
     - trial 1
     - trial 2
     - run 10
   * - scan input
     - 300
     - 289
     - 320
     - 271
   * - RAM input pin
     - 0
     - 0
     - 0
     - 6
   * - port register
     - 794
     - 719
     - 732
     - 659
   * - register to register
     - 72
     - 23
     - 9
     - 91
   * - total
     - 1,166 (85.9 um2)
     - 1,031 (79.8 um2)
     - 1,061 (82.1 um2)
     - 1,027 (80.1 um2)

Run 10 needs six hold buffers on RAM inputs, where release 2.0 and both trials needed none.
The review's aim of no growth there is therefore missed by six cells (0.3 um2); hold at FF is +8.2 ps in
both modes against the +6.1 ps goal.

Bank selection
==============

``make bank-selection`` (``scripts/select_banks.py``) reads the synthesized netlist of run 09, its
activity, power and SS setup slack, and lists each candidate bank: at least eight flops of one RTL
register on an ungated clock, whose D changes in under 10% of cycles.
It left out the registers without reset, the registers that load every cycle, and banks whose D slack
at SS is under 60 ps (about 50 ps on the load condition, with 10 ps in hand because a gate is clocked
ahead of its bank).

.. code-block:: text

   u_stats.g_queue[1].u_queue.write_data_q     40  clk_core      0.96%    0.0641      290.7  GATE     reset and load condition
   u_regs.scratch                              32  clk_core      0.00%    0.0522      223.7  GATE     reset and load condition
   u_desc_fifo.entry[0]                        26  clk_core      0.01%    0.0424      250.3  GATE     reset and load condition
   u_bridge.held_rdata                         32  clk_core      0.04%    0.0522      266.9  LEAVE    no reset
   u_bridge.reg_wdata                          32  clk_core      0.01%    0.0521      397.0  LEAVE    no reset
   u_regs.blocks                               32  clk_core      0.06%    0.0517       56.2  LEAVE    D slack under 60 ps
   u_ahb.port_wdata                            32  clk_fabric    0.18%    0.0161     1057.3  LEAVE    no reset, no load condition
   u_bridge.held_wdata                         32  clk_fabric    0.03%    0.0161     1935.5  LEAVE    no reset
   u_blend.pipe_valid                           8  clk_core      0.02%    0.0129      337.3  LEAVE    no load condition
   u_stats.g_queue[0].u_queue.count             8  clk_core      2.17%    0.0126       37.4  LEAVE    D slack under 60 ps
   u_out_fifo.blk_done_tag                      8  clk_core      0.05%    0.0126       58.3  LEAVE    D slack under 60 ps
   gated 26 banks, 370 flops, 0.5964 mW

Each load condition got one gate, so the 26 banks take 22 gates, with the small registers that share a
bank's load condition (the scheduler's descriptor fields, ``ERROR``'s flag and code).

Worst paths of run 10
=====================

Setup at SS, +30.1 ps: ``u_stats.rec_data_q[22]`` to ``u_stats.cross_sample_sum[10]``, a chain of ten
full adders.
The launch clock arrives at 248.8 ps through the ``rec_port`` gate, the capture clock at 208.9 ps (after
the period) through the ``cross_product`` gate, 23.4 ps of which the reconvergence credit gives back, and
the data path takes 665.8 ps.

Hold at FF, +8.2 ps: ``g_lane[7].u_lane.g_queue[1].queue_sample[2]`` to the scan input of
``u_solver.o1_total[21]``, a scan path with no cell between the flops.
The launch clock arrives at 136.2 ps and the capture clock at 166.2 ps, less 13.1 ps of reconvergence
credit.

Placement seeds
===============

.. list-table:: Run 10's netlist and flow at three placement seeds
   :header-rows: 1

   * - seed
     - setup SS
     - hold FF
   * - 1 (run 10)
     - +30.1
     - +8.2
   * - 2
     - +25.1
     - +7.6
   * - 3
     - +25.1
     - +8.2

Every seed meets the +10 ps goal by 15 ps or more; the spread is 5 ps.
The netlist of commit ``673e73f``, one commit before, gave +26.7 ps and +9.6 ps at seeds 2 and 3, so one
seed of that netlist missed the goal by 0.4 ps, which is the case that the review's three seeds guard
against.

Release 2.0 and release 2.1
===========================

.. list-table:: Release 2.0 (run 09) and release 2.1 (run 10)
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - power at TT on the workload
     - 70.1 mW
     - 45.8 mW
   * - setup SS, TT, FF
     - +21.5, +136.7, +191.1 ps
     - +30.1, +144.3, +196.6 ps
   * - hold SS, TT, FF, both modes
     - +24.2, +14.5, +8.3 ps
     - +21.4 (+15.7 in shift), +14.5, +8.2 ps
   * - logic cells
     - 38,218, 6,766.8 um2
     - 37,882, 6,720.1 um2
   * - repair, hold, port buffers
     - 2,013 (168.0 um2), 1,166 (85.9), 630 (45.9)
     - 1,717 (152.7 um2), 1,027 (80.1), 636 (46.1)
   * - clock-tree buffers
     - 760, 199.5 um2
     - 751, 197.1 um2
   * - clock gates
     - 193
     - 223
   * - placed cells, sign-off's count and area
     - 44,122, 7,416.6 um2
     - 43,348, 7,346.6 um2
   * - SLVT share
     - 18.9%
     - 16.5%
   * - static drop VDD / VSS
     - 0.945% / 0.835%
     - 0.86% / 0.90%

Power and drop are estimates.
The drop is set by the RAMs' stated power, which is unchanged, so it stays near release 2.0's.

Open items and weaknesses
=========================

- The kit's RAM Liberty charges a clock edge in full with the enable low, so the 23 mW saved on the RAM
  clocks is larger than a RAM in silicon would show.
- The template RAMs' clock pins stay 14 to 22 ps short of their lead, as in release 2.0, and six hold
  buffers now stand on RAM inputs.
- The clock tree's size follows the placement (747 to 976 buffers over this release's layouts), which
  moves the power by up to 1 mW.
- The four mutant survivors of release 2.0 remain, and the top-level testbench still cannot tell the
  edge at which the core receives a write.
- 659 hold buffers remain at the port registers, set by the 0 ps minimum input delay.
- Power and IR drop are estimates, DRC is judged on the windows that the sign-off command draws, the RAMs
  are black boxes, and the SPEFs are identical at every corner.
