=========================================
Run 09: release 2.0, clk_core at 1.30 GHz
=========================================

Commit: ``5b0831e`` (layout), recorded by ``make signoff`` with ``--record`` and run again with the release bars;
the testbench's phase read at ``a7f13d7``; rebuilt from a clean clone of ``63e52b8`` with the release bars.
Stage reached: synthesis to GDS, the hand-off views with their read-back, and the whole sign-off run of
``signoff/osmanthus_mhp_1300.toml`` with the project's own checks.
On the layout's commit the verdict was SIGNOFF OPEN (25 passed; open: bench, coverage, mutants, gatesim,
each on a pending row that starts with 'tool:'), and SIGNOFF FAIL with the release bars, which allow
nothing open (26 passed, the same four failed, record 18 of 18).
A ``make signoff`` from a clean clone of ``dc4a35a``, with an empty HOME, rebuilt every stage from
synthesis, gave a final DEF identical to this run's and the same figures (record 18 of 18), SIGNOFF OPEN
on the same four rows, and every own check passing.
With the testbench's phase read (section "Sign-off with the testbench's phase read" below) the layout
is unchanged and release 2.0 is signed off: SIGNOFF PASS (30 passed) at ``a7f13d7``, and SIGNOFF PASS
with the release bars (30 passed) from a clean clone of ``63e52b8``.

Release 2.0 is the faster speed grade: ``clk_core`` at 769.23 ps, laid out anew with the function of
release 1.2 (``CTRL.HALT``, ``STATUS.HALTED``, ``ID`` 0x4D485032), now ordinary RTL, and with release
1.2's outline, pins and pin order.
The grade's locked limits differ from release 1.2's only in the period and in the RAM power of the
IR-drop analysis.
Release 1.2's hold margin at FF (+6.1 ps, both modes) and the macro's 1.0% share of the static drop are
goals of the configuration; its +24.4 ps setup bar belonged to 1.188 GHz and is not carried.

Census at the first placement
=============================

The first layout of the grade was release 1.2's RTL and flow with only the period changed (commit
``6c97ea9``, attempt 0 below).
``make census`` (``flow/census.tcl``) sorts the setup endpoints under a slack limit by the class of
their logic at SS.
At detailed placement the clocks are ideal, so no endpoint failed: the worst slack was +25.9 ps, with
235 endpoints within 60 ps, the clock loss that the tree was expected to take.
After the tree (placement parasitics) and on sign-off's parasitics of the routed layout the classes
were as follows.
Data is the data path from the launch clock's arrival, clock loss is the launch arrival after the
capture arrival less the reconvergence credit, and each cell gives the worst path, then the mean of
the class.

.. list-table:: Attempt 0, endpoints under +60 ps at placement (ideal clocks, ps)
   :header-rows: 1

   * - class
     - count
     - worst slack
     - data, worst / mean
     - stages
   * - statistics squares and cross products
     - 44
     - +33.4
     - 681.9 / 664.7
     - 20 / 17.8
   * - statistics, other
     - 11
     - +42.2
     - 664.8 / 661.0
     - 14 / 16.2
   * - solver
     - 26
     - +25.9
     - 689.4 / 670.7
     - 19 / 16.7
   * - lane products and scaling
     - 127
     - +32.3
     - 689.2 / 663.5
     - 20 / 17.2
   * - blend
     - 27
     - +26.5
     - 694.9 / 671.4
     - 22 / 20.7
   * - RAM reads, ports, control and crossings
     - 0
     -
     -
     -

.. list-table:: Attempt 0, endpoints under +40 ps on sign-off's SS parasitics of the routed layout (ps)
   :header-rows: 1

   * - class
     - count
     - worst slack
     - data, worst / mean
     - stages
     - clock loss, worst / mean
   * - statistics squares and cross products
     - 2
     - +17.6
     - 678.9 / 666.9
     - 17
     - 18.5 / 19.3
   * - solver
     - 2
     - +36.6
     - 655.3 / 657.1
     - 17
     - 27.9 / 28.1
   * - lane products and scaling
     - 3
     - +33.1
     - 664.3 / 657.4
     - 20 / 19.0
     - 18.0 / 21.6
   * - blend
     - 15
     - +19.6
     - 685.2 / 665.7
     - 20 / 21.0
     - 14.2 / 23.8
   * - ports
     - 1
     - +5.0
     - 763.2 (with the 340 ps input delay)
     - 4
     - none
   * - statistics, other, RAM reads, control and crossings
     - 0
     -
     -
     -
     -

Attempt 0 signed off its slack at +5.0 ps at SS.
Its worst path was no datapath: ``rst_core_n`` to the first stage of the core reset synchronizer, a
``set_max_delay`` of one core period whose start counts from the registers' mean clock arrival.
The synchronizer sat on a leaf clocked 28 ps after that mean at FF, so the pin's 0 ps minimum input
delay in shift mode needed three hold cells (106 ps at SS), and those lengthened the functional path.
The next were the sum of the four cross products in the statistics unit (677 ps of cells in 18
stages, mostly full adders) and the blend sum (``sum_quarter`` to ``blend_sum``, 681 ps in 21 stages),
each losing 14 to 19 ps net to the clock (44 to 48 ps before the reconvergence credit).

Attempts
========

.. list-table::
   :header-rows: 1

   * - attempt
     - change, and its reason
     - SS setup
     - gain and what then limited
   * - 0 (``6c97ea9``)
     - release 1.2's RTL and flow at 769.23 ps
     - +5.0
     - reset pin to its synchronizer, behind 106 ps of hold cells
   * - 1
     - blend: the read term (8 - c) * v formed in the read stage, where the beat's mode is known, so the
       sum adds two operands (``1853f62``); SLVT clock-tree buffers, which took the registers' mean
       arrival at FF from 149 to 130 ps and with it the derated clock loss; both stages of each reset
       synchronizer tapped at the registers' mean arrival (``0900ae1``)
     - +28.0
     - reset path +83.8; then the solver (``held_sum_y`` to ``m1_product_high``) and the statistics
       unit's cross sums
   * - 2
     - the four cross products of each list added over two register stages (``57e6975``), template
       latency 16 to 17 cycles
     - +33.5
     - the classes within 3 ps of each other (squares, blend, cross pairs, solver); the synthesized
       netlist started at 54.81% utilization, outside the 54% (within 0.5 points) of the outline
   * - 3
     - synthesis without its further 5% derate (``33d6ecd``), which at this clock cost 72 um2 of logic
     - +19.0
     - utilization 54.48%; the scan order after the tree lost 3,439 flops from the chains (below)
   * - 4, run 09
     - the scan order follows inverters (``404c0d2``); every test-mode tree buffer at least a BUFx6f
       (``5b0831e``)
     - +21.5
     - the solver (``held_sum_y`` to ``m1_product_low``) and the statistics squares, within 3 ps of each other

Attempts 1 to 3 were judged on their routed layouts with the slack group of the sign-off command
(``--only slack`` with ``-D layout=FOLDER``), after placement and global routing had shown the same
order.
The threshold voltage was left to the repairs: the final share of SLVT cells is 18.9% (8,323 of 44,122 cells) of the 32%
allowed.
Placement was not changed.

Attempt 3's layout failed the read-back of the scan listing (17 chains and 6,440 flops, where the netlist
has 9,879 scan flops) and the scan shift check.
Timing repair at placement had rebuffered some flops' outputs with an inverter pair that also fed the
next scan input, and the reordering of the chains after the tree followed buffers only, so it lost the
rest of each such chain.
It now follows inverters, and the chains are joined output to input again.
Its first sign-off run then failed the slew check on 26 clock-gate test enables (351 ps at SS against
320 ps): a BUFx2 that placement repair had put in the test-mode tree drove a net across three lane
columns, which the placement estimate gave 75 ps.
The test-mode tree is kept as built at the clock-tree stage, so every buffer of it is now at least a
BUFx6f.

Census after
============

The same census on run 09's layout, at detailed placement and on sign-off's SS parasitics.
Removing the synthesis derate (attempt 3) left more endpoints near the limit at placement than attempt 0
had, but every class now keeps at least 21 ps on the routed layout.

.. list-table:: Run 09, endpoints under +60 ps at placement (ideal clocks) and under +40 ps signed off (ps)
   :header-rows: 1

   * - class
     - placement: count, worst slack
     - signed off: count, worst slack
     - signed off: data, worst / mean
     - signed off: stages
     - signed off: clock loss, worst / mean
   * - statistics squares and cross products
     - 72, +22.4
     - 33, +23.9
     - 682.8 / 672.3
     - 18 / 18.8
     - 14.3 / 13.1
   * - statistics, other
     - 7, +46.2
     - 2, +37.4
     - 666.5 / 665.4
     - 16
     - 17.0 / 17.1
   * - solver
     - 56, +23.2
     - 14, +21.4
     - 690.5 / 672.0
     - 18 / 17.4
     - 13.7 / 18.4
   * - lane products and scaling
     - 464, +19.5
     - 80, +28.7
     - 678.8 / 666.0
     - 21 / 20.7
     - 16.4 / 18.6
   * - blend
     - 16, +23.7
     - 6, +31.7
     - 669.5 / 668.1
     - 22 / 21.3
     - 23.9 / 17.4
   * - ports
     - 0
     - 1, +36.2 (``rst_core_n`` to its synchronizer, 340 ps input delay included)
     - 784.6
     - 5
     - none
   * - control and crossings
     - 2, +32.3
     - 0
     -
     -
     -
   * - RAM reads and writes
     - 0
     - 0
     -
     -
     -


Lane stages
===========

The lanes keep their depth from scale and offset to the output, and ``LATENCY`` counts to the shadow
load (design review, row G2).
The testbench's ``test=latency`` measures 17 cycles at the ports, equal to ``LATENCY``.

.. list-table:: Lane and blend stages, release 1.2 and release 2.0
   :header-rows: 1

   * - stage
     - release 1.2
     - release 2.0
   * - lane 1
     - samples of the issued beat from its queue slot (``sample_l0``, ``sample_l1``)
     - the same
   * - lane 2
     - nibble products of the scale, with offset and rounding folded into the high part (``product_*``)
     - the same
   * - lane 3
     - sum of the parts, shift by 5 and saturation (``scaled_*``)
     - the same
   * - lane 4
     - weight as one or two shifted copies (``weighted_*``)
     - the same
   * - lane 5
     - bi-prediction sum, rounding by 3 and saturation (``lane_result``)
     - the same
   * - blend read, beside lane 5
     - the buffer word (``read_sample``)
     - the read term (8 - c) * v of the beat's mode, zero for a pass (``read_term``)
   * - blend sum
     - read term as two shifted copies, lane term, 4 and a carry, three operands (``blend_sum``)
     - ``read_term``, lane term, 4 and a carry, two operands (``blend_sum``)
   * - blend value, result
     - saturation (``blend_value``), then rounding and clip or the write word (``slice_result``)
     - the same

Signed-off layout
=================

.. list-table:: Slack of run 09 (ps)
   :header-rows: 1

   * - mode
     - setup SS, TT, FF
     - hold SS, TT, FF
   * - func
     - +21.5, +136.7, +191.1
     - +24.2, +14.5, +8.3
   * - shift
     - +612, +662, +688
     - +24.2, +14.5, +8.3

The worst setup paths at SS (``flow/path_trace.tcl`` on sign-off's SS parasitics, within 0.1 ps of
sign-off's slack).
Launch and capture are the late and early clock arrivals at the two registers.

.. list-table:: Worst setup paths at SS, functional mode (ps)
   :header-rows: 1

   * - endpoint
     - slack
     - launch, capture, credit
     - cells, wires (stages)
   * - ``u_solver.m1_product_low[24]`` from ``held_sum_y[2]``
     - +21.4
     - 242.8, 207.0, 22.1
     - 686.9, 3.6 (19)
   * - ``u_solver.m1_product_low[23]`` from ``held_sum_y[2]``
     - +23.8
     - 242.8, 205.8, 22.1
     - 678.3, 3.6 (18)
   * - ``u_stats.ref_square[0][0][19]`` from ``ref_data_q[1]``
     - +23.9
     - 245.9, 210.0, 21.7
     - 679.0, 3.8 (19)

Each leaves the tree through a clock gate on both sides (``u_block_gate`` and ``u_m1_gate`` in the
solver), so the capture register is clocked 36 ps before the launch register, 14 ps after the credit.
The worst hold paths at FF, from sign-off's report:

.. code-block:: text

   u_out_fifo.g_entry[13].entry_data[62] -> u_out_fifo.g_entry[10].entry_data[66]
     launch clock 133.0 ps, capture clock 155.7 ps, uncertainty 8.0, credit -10.2, hold 5.8   slack +8.3
   u_stats.ref_square[0][0][0] -> u_stats.sum_x[0][16]
     launch clock 139.3 ps, capture clock 160.4 ps, credit -13.2, hold 4.9                    slack +8.8

Both are register-to-register ends whose capture register is clocked 21 to 23 ps after the launch.
The static drop is 0.945% on VDD (6.61 mV) and 0.835% on VSS (5.84 mV), both at the east template
RAM, within the macro's 1.0% share and the 2% limit.
Port skew is 10.4 ps at SS (limit 38.5 ps), and the clock slew 23.3 ps at TT.
On the layout's commit the 20 faults of the configuration all failed as they should, and every own
check passed: scan shift (16 chains of 609 to 610 flops and one of 120), four-state reset and the reset
rules in traffic, targets (SLVT 18.9%, starting utilization 54.48%, template latency 17), the floorplan,
slice (5,616 registers at 0.00 um) and spare check (89 clusters, farthest register 13.85 um), the port
budgets of the hand-off SDC, the abstract against release 1.2's, and the stand-ins of the four tool rows
of that time (the testbench in the project's simulator build, ``test=malformed`` on both netlists, and
coverage and mutants on the other eleven runs: 100% lines, 99.4% branches; 29 of 30 mutants, 17 of 20 in
control).
The stand-ins and their fault left with the tool rows; the faults and own checks of the signed-off
runs are in the next section.


Sign-off with the testbench's phase read
========================================

The sign-off command's simulator forms a product with ``$realtime`` on the whole nanoseconds, while it
keeps the fraction where the time is assigned to a real (the probe and its results are in the
verification plan, section "Sign-off simulator and the write sweep").
Release 1.2's testbench took the phase of its register-write sweep from such a product, so the four
items of ``test=malformed`` failed there.
Commit ``a7f13d7`` reads the time into a real before it scales it, removes the four pending rows (the
list is empty), and adds the fault ``phase_from_time_product``, which puts the old product back and
fails sign-off's bench on ``test=malformed`` (the write's data counted at core cycle 4 against 3).
Nothing else changed in the testbench, the RTL, the constraints or the flow.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - what changed since the run before
   * - whole run at ``5b0831e`` (``--record``)
     - SIGNOFF OPEN, 25 passed; bench, gatesim, coverage, mutants open on 'tool:' rows
     -
   * - release run at ``5b0831e``
     - SIGNOFF FAIL, 26 passed, the same four failed
     - the release bars
   * - whole run at ``a7f13d7``, ``make signoff``
     - SIGNOFF PASS, 30 passed (frozen, antenna, rebuilt, levels not applicable); every own check passes
     - the phase read; pending list empty; fault ``phase_from_time_product`` (21 faults)
   * - release run from a clean clone of ``63e52b8``, ``make signoff SIGNOFF_ARGS=--release``, empty HOME
     - SIGNOFF PASS with the release bars, 30 passed; every own check passes
     - own check ``regs-edge`` and its fault ``ctrl_clear_late`` in place of ``gate-bench``,
       ``coverage-standin`` and the fault ``gate_desc_bit_swapped``; every stage rebuilt from synthesis

Both signed-off runs gave the recorded figures unchanged (record 18 of 18), so ``runs/signoff.csv`` was
not renewed.
The final DEF of the clean rebuild is byte for byte that of the run at ``a7f13d7`` (SHA-256
``dd927b51f5ea7168baae1d6cf918c88eed0811929d196e9e4a2a6591b9b21b93`` in the sign-off report's inputs),
and no layout input changed since ``5b0831e``.
The release run, from its log:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       21 of 21 items passed
   PASS  record       18 of 18 items passed
   setup_slack_ns=0.021476 hold_slack_ns=0.008268 power_mw=70.056 cell_area_um2=7416.6
   SIGNOFF PASS osmanthus_mhp_1300: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The bench passes all twelve runs on the RTL, and the netlist runs pass every run on the synthesized and
the final netlist from three random starts and from all ones.
Coverage is 100% of lines (1,034) and 99.4% of branches (330 of 332).
The mutant check catches 29 of 30 and 17 of 20 in control (bars 26 and 14); its four survivors are a
lane's ``product_valid`` reset to 1 (lane 3), a lane's sample gate always open (lane 2), a lane's
``sample_valid`` without its reset (lane 6) and a blend slice's read gate without its reset term
(slice 7), each of a kind that the four-state reset run catches and that its faults plant
(verification plan, section "Mutants").
The own checks of both runs pass: ``scan-sim``, ``reset-sim``, ``targets``, ``final-floorplan``,
``views-budgets``, ``same-abstract``; at ``a7f13d7`` also the stand-ins ``bench``, ``gate-bench`` and
``coverage-standin``, and in the clean run ``regs-edge`` in their place.

Two probes of the sweep with a register write a core cycle late both pass the top-level testbench: a
crossing that starts an access only at every other core edge, which the interface description allows,
and ``CTRL.CLEAR`` a cycle after the other fields of its write, which it does not and which
``make regs-edge`` catches (fault ``ctrl_clear_late``).


Seeds
=====

The final flow at three placement seeds (``PLACE_SEED``), each timed by the sign-off command's slack
and electrical groups:

.. list-table::
   :header-rows: 1

   * - seed
     - setup SS
     - hold FF
     - electrical
   * - 1 (run 09)
     - +21.5
     - +8.3
     - pass
   * - 2
     - +24.5
     - +8.0
     - pass
   * - 3
     - +34.6
     - +8.4
     - pass

The spread is 13 ps, and seed 1, the release, is the worst of the three.


Release 1.2 and release 2.0
===========================

.. list-table:: Release 1.2 (run 08) and release 2.0 (run 09)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - clk_core
     - 841.75 ps
     - 769.23 ps
   * - setup SS / hold FF
     - +38.7 / +7.9 ps
     - +21.5 / +8.3 ps
   * - logic cells
     - 38,213, 6,731.5 um2
     - 38,218, 6,766.8 um2
   * - repair, hold, port buffers
     - 1,461 (142.2 um2), 1,376 (102.0), 626 (45.4)
     - 2,013 (168.0 um2), 1,166 (85.9), 630 (45.9)
   * - clock-tree buffers
     - 907, 238.0 um2 (LVT)
     - 760, 199.5 um2 (SLVT)
   * - spare and tie cells
     - 1,246 and 89, 150.5 um2 (26 taken)
     - 1,246 and 89, 150.5 um2 (all free)
   * - placed cells, sign-off's count and area
     - 43,918, 7,409.7 um2
     - 44,122, 7,416.6 um2
   * - SLVT share
     - 8.2%
     - 18.9%
   * - registers (synthesis)
     - 9,762
     - 9,889
   * - template latency
     - 16 cycles
     - 17 cycles
   * - power at TT on the workload: total, logic (sequential and combinational), clock tree, RAMs,
       leakage
     - 63.5 mW: 14.4 (9.1, 5.3), 5.5, 43.6, 0.86 mW
     - 70.1 mW: 16.1 (10.1, 6.0), 6.3, 47.6, 0.94 mW
   * - static drop VDD / VSS
     - 0.86% / 0.76%
     - 0.945% / 0.835%

Power and drop are estimates, since the RAMs have typical-only Liberty and the stated power.
Release 1.2's cell figures are release 1.1's layout (``make hold-breakdown`` on it), which the change
kept.


Open items and weaknesses
=========================

- The top-level testbench cannot tell the edge at which the core receives a write: it passes
  ``CTRL.CLEAR`` a cycle late, which only ``make regs-edge`` catches on the register file alone, and a
  crossing that starts an access only at every other core edge.
- Four mutant survivors (lane stage valid resets and clock-gate enables), each of a kind that the
  four-state reset run catches, as in release 1.2.
- The worst setup slack moves by 13 ps over three seeds; the release layout is the worst of them.
- 794 hold buffers remain at the port registers, set by the 0 ps minimum input delay.
- Power and IR drop are estimates, DRC is judged on 49 of 242 windows, the RAMs are black boxes, and
  the SPEFs are identical at every corner.
- The clock trees' SLVT buffers raise the share of SLVT cells from 8.2% to 18.9% with the repairs,
  within the 32% allowed.

