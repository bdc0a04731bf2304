=========================================================
Run 06: hold buffers, IR drop and outline at their causes
=========================================================

Commit: layout of ``e049a86`` (RTL unchanged since ``5b11df8``), recorded by ``make signoff`` with
``--record`` and run again with the release bars.
Stage reached: GDS, hand-off views with their read-back, and the whole sign-off run with the project's
own checks, verdict SIGNOFF PASS.

Run 05 passed sign-off with 6,722 hold buffers, 1.72% of static drop inside the macro and M9 straps
reaching past the die.
This run fixes each of these where it arises, with the RTL as it was.
Three trial runs on the working tree between ``5eb7eb7`` and ``e049a86`` (06a to 06c below) led to the
final layout.

Outline
=======

The die is the frozen 211.842 x 106.380 um, no longer derived from each synthesis, and the core stands
0.27 um inside the south and north edges and 0.216 um inside the west and east ones.
In run 05 the core equalled the die, so the rails on the die edges, their via stacks, the strap ends
and the cells of the first and last rows lay up to 23 nm past the die, and the M9 straps ran from
-0.009 to 106.389 um.
The floorplan check's new die-boundary item found 983 shapes outside the die in run 05's DEF and none in
this run's, and the GDS read-back of the hand-off views agrees.

Hold buffers
============

The hold buffers were counted by the endpoint that they serve (``make hold-breakdown``, on the routed
database with its extracted parasitics).
Each buffer counts for the endpoint with the least hold slack among those it drives, and every
buffer's least slack was at FF, in the functional mode but for a few in the shift mode.

.. list-table::
   :header-rows: 1

   * - endpoint class
     - run 05
     - run 06
     - cause and fix
   * - scan inputs
     - 3,667
     - 770
     - Chains stitched by location linked flops of different branches, whose hold check at FF carries
       both branches' derates. After the tree each chain now takes a leaf net's flops in a row and
       moves to a leaf net clocked no later.
   * - RAM input pins
     - 1,070
     - 5
     - The RAMs need about 50 ps of hold and were clocked with the registers. They are now clocked
       about 40 ps ahead, through tap buffers up the tree, which their setup slack of 340 ps and more
       on both sides allows.
   * - port registers
     - 1,740
     - 1,060
     - The 0 ps minimum input delay of the limits against the late clock at FF. The delay cells and the
       4 ps margin cut the count; the rest follows from the limit.
   * - register to register
     - 245
     - 621
     - Buffers that served a scan input as well as a functional input counted as scan buffers before;
       these paths (blend results into the output queue, the scheduler's weights into the lanes) have
       launch and capture on different branches.
   * - all
     - 6,722 (563 um2)
     - 2,456 (163 um2)
     -

Two causes apply to every class.
The dont_use pattern ``*xp*`` barred the kit's delay cells HB1xp67 to HB4xp67, which give 2.6 times
the delay of a BUFx2 for 1.4 times its area; hold repair alone may now use them.
The repairs added a 10 ps margin to the 8 ps hold uncertainty; they now keep 4 ps, which covers the
difference between the flow's parasitics and sign-off's extraction.
With the smaller margin a third cause showed (run 06a): each stage read its constraints before its
parasitics, so the port budgets took another reference register than sign-off, and three scan inputs
missed hold at FF by up to 3.4 ps.
The stages now read the constraints again once their parasitics are in.

.. list-table:: Placed cells by origin
   :header-rows: 1

   * - cells
     - run 05
     - run 06
   * - logic (synthesis: 38,103)
     - 38,231
     - 38,192
   * - hold buffers
     - 6,722
     - 2,456
   * - repair buffers
     - 1,108
     - 1,388
   * - port buffers
     - 633
     - 627
   * - clock-tree buffers
     - 729
     - 855
   * - placed cells, the sign-off count
     - 47,423
     - 43,518
   * - tap cells, outside that count
     - 4,558
     - 4,546
   * - cell area (um2)
     - 7,650
     - 7,289
   * - workload power at TT (mW, estimate)
     - 63.9
     - 63.5

IR drop
=======

The macro plans for at most 1.0% on each rail and leaves 1.0% to the chip grid (the specification,
section "Power grid").
The sign-off run's voltage map put run 05's worst drop at the two template RAMs, and after the first fix
at the row ends beside the RAMs.

.. list-table::
   :header-rows: 1

   * - attempt
     - worst place
     - VDD
     - VSS
   * - run 05
     - template RAMs
     - 1.72%
     - 1.52%
   * - 06a, core inside the die
     - template RAMs, 12.4 mV at their centres
     - 1.77%
     -
   * - 06b, three more M5 pairs in every core pitch over each RAM
     - row ends beside the west template RAM, 9.5 mV
     - 1.35%
     -
   * - 06c and 06, an M5 pair just outside each side of every RAM's halo
     - east template RAM, 6.0 mV
     - 0.86%
     - 0.76%

A template RAM is 8.36 um wide and had one core M5 pair over it, so the whole RAM current ran on one
0.12 um M5 strap up to the M6 straps.
The rows beside a RAM end at its halo, where the nearest core strap could lie 5 um off, and the cells at
those row ends drew their current along the rails.

Trial runs
==========

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - 06a
     - 06b
     - 06c, 06
   * - verdict (the record aside)
     - PASS
     - FAIL, hold
     - PASS
     - PASS
   * - setup WNS, func (ps)
     - +41.4 SS
     - +33.0 SS
     - +34.3 SS
     - +24.4 SS, +173 TT, +239 FF
   * - hold WNS (ps)
     - +7.0 FF
     - -3.4 FF
     - +6.4 FF
     - +22.5 SS, +13.6 TT, +6.1 FF
   * - clock skew, port skew (ps)
     - 19.2, 10.1
     - 47.3, 26.8
     - 22.1, 12.9
     - 22.3, 12.9
   * - signal wire (mm)
     - 324
     - 355
     - 414
     - 350
   * - static drop VDD
     - 1.72%
     - 1.77%
     - 1.35%
     - 0.86%
   * - cell area (um2)
     - 7,650
     - 7,318
     - 7,313
     - 7,289

In 06a the RAM buffers hung straight on level-1 and level-2 trunk nets and slowed every register below
them, which raised the skew to 47 ps; the tap buffers beside the trunk drivers brought it back to 22 ps.
In 06b the chains took their leaf nets strictly by falling arrival, which lengthened the signal wire by
90 mm and added 700 repair buffers; taking the nearest leaf net clocked no later took back 64 mm of it,
for 405 more scan hold buffers (365 in 06b, 770 in 06c).

Worst paths
===========

From the sign-off timing reports of this run (slack in ps).

.. list-table:: Setup at SS, functional mode
   :header-rows: 1

   * - start
     - end
     - slack
     - stage
   * - ``g_lane[4].u_lane.product_low_l0[0]``
     - ``g_lane[4].u_lane.scaled_l0[3]``
     - +24.4
     - lane, scale product to scaled L0 sample
   * - ``u_stats.rec_data_q[32]``
     - ``u_stats.cross_product[1][3][19]``
     - +26.2
     - template statistics, cross product
   * - ``u_stats.rec_data_q[32]``
     - ``u_stats.cross_product[0][3][19]``
     - +31.2
     - template statistics, cross product

.. list-table:: Hold at FF, functional mode
   :header-rows: 1

   * - start
     - end
     - slack
     - stage
   * - ``ahb_haddr[4]``
     - ``u_ahb.port_addr[2]``
     - +6.1
     - AHB-Lite port register
   * - ``ahb_hwdata[30]``
     - ``u_ahb.port_wdata[30]``
     - +6.4
     - AHB-Lite port register
   * - ``ahb_hwdata[22]``
     - ``u_ahb.port_wdata[22]``
     - +6.6
     - AHB-Lite port register

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.86329 % (at most 2), 6.04 mV at u_stats.g_queue[1].u_queue.u_ram.u_macro
           drop/VSS 0.763 % (at most 2), 5.34 mV at u_stats.g_queue[1].u_queue.u_ram.u_macro
   PASS  faults       13 of 13 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS osmanthus_mhp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS scan-sim
   PASS reset-sim
   PASS targets
   PASS die boundary: wires, special wires, vias and pins within the die 211.842 x 106.380 um (0 outside)
   PASS final-floorplan

The same layout with the release bars (``signoff run signoff/osmanthus_mhp.toml --release``), which
compares every recorded figure::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS osmanthus_mhp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A ``make signoff`` from a clean clone of commit ``f8c55a5`` (the documents of release 1.0 on this
layout) rebuilt every stage from synthesis and gave the same figures, with the record check passing;
the lock check was not applicable there only because that clone had no locked limits beside it::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS osmanthus_mhp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   PASS scan-sim
   PASS reset-sim
   PASS targets
   PASS final-floorplan

``make ci`` in another clean clone, as the continuous integration runs it, passed its nine steps in
about five minutes.

Not checked, or checked in part: DRC ran on the windows that the sign-off command draws (49 of 242),
the RAMs are black boxes for DRC and LVS, and power and IR drop rest on the RAMs' stated power and
typical-only Liberty, so they are estimates.
The setup slack at SS fell from +41.4 to +24.4 ps.
Over the trial runs it moved between +24 and +34 ps with changes that do not touch the worst paths (lane
and statistics multiplies), which points to the scatter of placement and repair, but the loss was not
traced further.
