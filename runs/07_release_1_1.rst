==========================================================
Run 07: release 1.1, spare cells and the setup loss traced
==========================================================

Commit: layout of ``cdc5c9e`` (RTL unchanged since ``5b11df8``, same outline and pin order as release
1.0), recorded by ``make signoff`` with ``--record`` and run again with the release bars.
Stage reached: GDS, hand-off views with their read-back, and the whole sign-off run with the project's
own checks, verdict SIGNOFF PASS.

Release 1.1 is a new base layer with spare cells for a later metal-only change.
It also fixes the cause of half the setup loss between runs 05 and 06 and hands over the port budgets
of each corner as sign-off resolves them.
Two trial layouts led to it (07a and 07b below).

Spare cells
===========

The plan is in the specification, section "Spare cells".
The scripted placement stage creates 89 clusters of fourteen spares and one tie cell before global
placement, holds them FIRM and dont_touch, and the floorplan check's new "spare cells" item measures
them on the placed and on the routed layout.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - measured, run 07
   * - clusters
     - lattice of 26 x 13 um, staggered, plus clusters beside the RAMs
     - 85 on the lattice and 4 beside the RAMs, 89
   * - clusters by lane column 0 to 7, control field
     - at least one each
     - 9, 4, 5, 4, 8, 10, 10, 12 and 27
   * - spare cells
     - 14 a cluster
     - 1,246 (178 flip-flops, 1,068 gates and tie cells), 146.6 um2
   * - tie cells holding the inputs
     - 1 a cluster
     - 89, 3.9 um2
   * - spare cell area
     - 1.5% to 3% of the logic cell area
     - 150.5 um2, 2.25% of 6,700.6 um2
   * - farthest register from a cluster
     - at most 15 um
     - 13.85 um, ``g_lane[5].u_lane.scaled_l0[12]`` from ``c060``
   * - clusters within 26 um of a register
     -
     - 4 at the median, at least 1
   * - leakage of the spares and tie cells at TT
     -
     - 1.45 uW, 0.17% of the macro's 0.87 mW

Every spare input is on its cluster's tie net, every output is open, and every spare and tie cell
stands where the scripted placement put it in both layouts.
The spares added 1,335 instances and 0.7 points of utilization, and each lane column's local
utilization rose by at most one point.
The item fails on a layout with one cluster removed (fault ``removed_spare_cluster``) and on one spare
input taken off its tie net (fault ``open_spare_input``).
The spare listing, a new hand-off view, is written from the routed layout and read back against the
netlist and the final DEF (fault ``dropped_spare_line``).

The flow's check of unclocked register pins now accepts the spare flops' tied clock pins, and the scan
shift check accepts a register outside the chains only if it is a synchronizer stage or a spare flop
whose clock is on a tie-low cell.
The sign-off command needed no entry for the spares: its structure, equivalence, RTL comparison,
crossing and constraint checks pass with them.

The setup loss of release 1.0
=============================

Setup at SS fell from +41.4 ps in run 05 (layout of ``2af8fc1``) to +24.4 ps in run 06 (layout of
``e049a86``).
Both layouts were rebuilt here from their commits and timed again by the sign-off command's slack
group, with the same figures, and ``make path-trace`` (``flow/path_trace.tcl``) took the worst paths
apart on sign-off's SS parasitics, within 0.6 ps of the sign-off slacks.
Launch and capture are the late and early clock arrivals at the two registers, and CRPR is the credit
for their shared clock path.

.. list-table:: Worst setup paths at SS, functional mode (ps, um)
   :header-rows: 1

   * - run, endpoint
     - slack
     - launch, capture, CRPR
     - cells, wires (stages)
     - added buffers
     - start, end, field
   * - 05 ``u_solver.m1_product_high[20]``
     - +41.4
     - 277.6, 232.0, 25.0
     - 725.6, 3.9 (19)
     - none
     - (146.2, 70.7), (141.1, 79.9), lane 7
   * - 05 ``g_lane[6].u_lane.product_high_l0[18]``
     - +43.2
     - 282.2, 239.5, 29.3
     - 733.3, 3.3 (19)
     - none
     - (114.0, 97.2), (115.8, 93.2), lane 6 slice sites
   * - 05 ``u_stats.ref_square_sum[1][20]``
     - +43.7
     - 271.4, 232.5, 15.6
     - 718.3, 2.3 (25)
     - none
     - (195.3, 76.7), (202.9, 67.0), control field
   * - 06 ``g_lane[4].u_lane.scaled_l0[3]``
     - +24.4
     - 290.6, 245.2, 12.4
     - 739.4, 3.2 (25)
     - two HB1xp67 hold cells, 46.7
     - (62.2, 67.0), (57.0, 62.1), lane 4 slice sites
   * - 06 ``u_stats.cross_product[1][3][19]``
     - +26.2
     - 289.0, 243.3, 23.2
     - 740.4, 4.4 (23)
     - none
     - (177.9, 47.5), (184.2, 37.3), control field
   * - 06 ``u_stats.cross_product[0][3][19]``
     - +31.2
     - 289.0, 243.6, 23.2
     - 736.7, 3.6 (22)
     - none
     - (177.9, 47.5), (175.3, 38.1), control field
   * - 07 ``u_stats.d2_square_high[21]``
     - +38.7
     - 283.0, 236.8, 17.0
     - 724.5, 4.8 (18)
     - none
     - (182.7, 100.7), (200.3, 99.6), control field
   * - 07 ``g_lane[0].u_lane.product_high_l0[18]``
     - +42.5
     - 275.6, 235.9, 29.9
     - 734.0, 5.0 (19)
     - none
     - (9.0, 80.7), (9.0, 69.4), lane 0 slice sites
   * - 07 ``u_stats.d2_square_high[25]``
     - +43.1
     - 283.0, 236.9, 17.0
     - 715.0, 4.5 (18)
     - none
     - (182.7, 100.7), (196.6, 96.9), control field

In run 07 the six endpoints above of runs 05 and 06 have between +53 and +79 ps (``scaled_l0[3]``
+79.3, ``cross_product[1][3][19]`` +55.0, ``m1_product_high[20]`` +58.7), and none of run 07's worst
three carries a hold or repair buffer.

Every one of these paths leaves the tree through a clock gate on each side, so the capture register is
clocked 39 to 46 ps before the launch register, and the wires are 2 to 7 ps of every path.
Run 06's three worst endpoints had +83, +75 and +69 ps in run 05, and lost 38 to 58 ps in their
data-path cells, while run 05's worst three lost little or gained.
Over the 1,366 endpoints within 150 ps of failing, the mean slack fell by 18.5 ps from run 05 to run 06.
The data-path cells took 20.2 ps more, the clock arrivals gave 2.5 ps back, and the wires took 0.4 ps.
The clock tree, the RAM taps, the power grid and the wire lengths therefore do not explain the loss.

Two causes share it.
Hold repair kept slack in hand at every end that already met its margin.
At run 06's global-route stage it found one end under the 4 ps margin and added 1,256 hold buffers,
645 of them at ends with 15 ps of hold or more, and on ``scaled_l0[3]`` it took hold from +16.5 to
+37.2 ps and setup from +63.1 to +16.1 ps in the stage's own figures.
The worst path of each of three placement seeds of run 06's flow carries such delay cells, and none of
run 05's.
The rest is the scatter of placement and repair, which three seeds of each flow bound.

.. list-table:: Worst setup slack at SS over placement seeds (ps)
   :header-rows: 1

   * - flow
     - seed 1
     - seed 2
     - seed 3
     - mean
   * - run 05 (``2af8fc1``)
     - +41.4
     - +32.8
     - +37.4
     - +37.2
   * - run 06 (``535e045``)
     - +24.4
     - +34.4
     - +29.8
     - +29.5
   * - run 06 with hold repair on the ends under the 4 ps margin alone
     - +41.8
     - +37.3
     - +34.8
     - +38.0

About 7.7 ps of the 17.0 ps is the difference of the two flows' means, the hold padding, and the rest
is the draw: run 05 was the best of its seeds and run 06 the worst of its.
The seeds spread the worst slack over 8.6 and 10.0 ps, and the slack of one endpoint moves with a
standard deviation of 12 to 24 ps between layouts, so the worst slack of one layout is bounded only to
about 10 ps.
The scan order of run 06 also left 136 scan hops over 50 um, one of 181 um that loaded a functional
net, and made the clock-tree repair start at -149 ps, but buffering those hops moved the worst slack
only to +25.6 ps, so it was not taken.

The fix is in the flow: hold repair treats only the ends under its margin (``-hold_missed_only``,
through the layout tool's hook), with the margin at 9 ps, and the routed repair runs again while an end
is under the margin after detailed routing.
On run 06's flow with the 4 ps margin the option alone left 2.3 to 3.6 ps of hold at FF, below release
1.0's +6.1 ps, hence the larger margin and the routed repair.

.. list-table:: Trial layouts with spares (sign-off slack group, ps)
   :header-rows: 1

   * - run
     - hold repair
     - setup SS
     - hold FF
     - hold buffers
   * - 07a (``289b1bc``)
     - every end, 4 ps margin, as release 1.0
     - +34.1
     - +6.4
     - 2,493
   * - 07b
     - ends under the 9 ps margin, routed repair only on misses
     - +38.7
     - +1.6
     -
   * - 07
     - ends under the 9 ps margin, routed repair while an end is under it
     - +38.7
     - +8.1
     - 1,376

In 07b detailed routing took hold at FF from the repair's 9 ps to 0.8 ps in the flow's figures, and
the routed repair, which then ran only on a miss, left it there.

Release 1.0 and release 1.1
===========================

.. list-table:: Sign-off figures (ps, mW, um2)
   :header-rows: 1

   * - figure
     - release 1.0, run 06
     - release 1.1, run 07
     - bar of release 1.1
   * - setup slack, functional, SS / TT / FF
     - +24.4 / +173 / +239
     - +38.7 / +175 / +237
     - at least +24.4 at SS
   * - hold slack, SS / TT / FF
     - +22.5 / +13.6 / +6.1
     - +14.6 / +14.3 / +8.1
     - at least +6.1 at FF
   * - static drop VDD / VSS (estimate)
     - 0.86% / 0.76%
     - 0.86% / 0.76%
     - at most 1.0% each
   * - clock skew, port skew
     - 22.3, 12.9
     - 22.2, 12.8
     - 30
   * - placed cells (sign-off count), tap cells
     - 43,518, 4,546
     - 43,918, 4,546
     -
   * - of these logic, spares, spare tie cells
     - 38,192, none, none
     - 38,213, 1,246, 89
     -
   * - hold, repair, port, clock-tree buffers
     - 2,456, 1,388, 627, 855
     - 1,376, 1,461, 626, 907
     -
   * - cell area
     - 7,289
     - 7,410, of which 150.5 in the clusters
     -
   * - signal wire
     - 350 mm
     - 347 mm
     -
   * - workload power at TT (estimate), leakage
     - 63.5 mW, 0.87 mW
     - 63.5 mW, 0.86 mW, of which 1.45 uW in the clusters
     -
   * - slice placement, lane columns
     - 0.00 um, 39 to 62%
     - 0.00 um, 40 to 67%
     - 2 um, 80%
   * - coverage, mutants
     - 100% / 99.4%, 29 of 30 and 16 of 20
     - 100% / 99.4%, 29 of 30 and 16 of 20
     - 90%, 26 and 14

The hold slack at SS fell from +22.5 to +14.6 ps, since the repair no longer keeps slack in hand at the
ends that already meet its margin, and no bar applies to it.
Both runs are the same RTL, outline and pin order.
The clusters add 150.5 um2 of cells, while hold repair on the missed ends alone takes 61 um2 of hold
buffers away.

Port budgets at each corner
===========================

The hand-off SDC of release 1.0 was resolved with all three corners loaded, so its port budgets took
one reference register for SS, TT and FF, while sign-off picks one at each corner.
Release 1.1 hands over one file per mode and corner (``osmanthus_mhp_func_SS.sdc`` and so on), each
resolved with that corner's libraries alone on the parasitics that sign-off extracts.
``make views-budgets`` runs after the sign-off command and compares each file's reference register and
its clock arrival with sign-off's reference at that corner.
On run 07 every file's reference register lies within 0.03 ps of sign-off's at that corner at
sign-off, for example ``clk_core`` at SS at 260.652 ps against sign-off's 260.729 ps.
Where several registers lie equally near the mean the file may name another register than sign-off,
and the check judges it by its arrival at sign-off.
It fails on a file resolved at the wrong corner (fault ``budgets_at_wrong_corner``, the SS file in
place of the FF one).

Rebuild and sign-off runs
=========================

The record run (``make signoff`` with ``--record``) gave SIGNOFF PASS with 29 checks passed and the
project's own checks passing, and the run with the release bars gave SIGNOFF PASS with 30 passed, the
record among them with 18 of 18 figures.

.. code-block:: text

   figures: ... cell_area_um2=7409.7 wire_length_um=3.4702e+05 power_mw=63.492 period_ns=0.84175
            setup_slack_ns=0.038658 hold_slack_ns=0.008054 ...
   SIGNOFF PASS osmanthus_mhp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A ``make signoff`` from a clean clone of ``162f902``, with an empty home folder, rebuilt every stage
from synthesis on and gave a final DEF identical to run 07's, the same figures, the record check
passing and every own check passing.
The first record run of this layout failed the gate-level runs from a random start, on a testbench
check that began before the first reset had reached the register port (Verification, section
Testbench runs), and was run again after that fix.
``make ci`` in a clean clone of ``162f902`` failed at the flow step, whose layout check did not yet
allow the spare flops' tied clock pins.
``e5d5b86`` fixes that check and leaves the layout unchanged.

Not checked
===========

Only setup at SS in the functional mode was traced.
The seed runs and the trial layouts were timed by the sign-off command's slack group alone.
No metal-only change was made on the spares, so the steps of the integration notes are untried.
The spare flip-flops' clock pins are tied, so the clock check's count of clock pins leaves them out,
and their use in a change needs the leaf net's timing again.
