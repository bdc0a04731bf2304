=====================================================
Run 08: release 1.2, a change made in metal on spares
=====================================================

Commit: ``ce10f4f``, recorded by ``make signoff`` with ``--record`` and run again with the release bars.
Stage reached: release 1.1 rebuilt and held to its recorded final DEF, the change routed on it, GDS,
hand-off views with their read-back, and the whole sign-off run of ``signoff/osmanthus_mhp_eco.toml``
with the project's own checks, verdict SIGNOFF PASS.
A ``make signoff`` from a clean clone of ``ce10f4f``, with an empty HOME, rebuilt release 1.1 from
synthesis on (the base check passed), gave a changed final DEF identical to this run's and the same
figures, and SIGNOFF PASS.

Release 1.2 adds ``CTRL.HALT``, ``STATUS.HALTED`` and ``ID`` 0x4D485032 (design review, row C1) without
touching a base layer of release 1.1.
``rtl/`` and the flow still build release 1.1, and the change is a patch of the RTL and bench in
``eco/``, applied to a copy, with a script on release 1.1's routed database.

The change
==========

The patch logic states the change as terms in front of five pins of release 1.1, all register
outputs or existing next-state terms: ``CTRL.HALT`` joins the descriptor queue's ready register
through the buffered ``CTRL.ENABLE`` term, and the three new read-data bits join the bridge's
read-data register at its data pins.
Synthesis maps it onto the cells that a spare cluster holds, and each mapped cell goes to the nearest
free spare of its cell in the listing.

The first layout put the halt term at the data pin of the ready register, behind two spare gates 13 um
from the cell that drives it.
Sign-off timing failed at SS by 76.5 ps on ``td_pointer[1]`` to ``ready_q``: the halt gates added
124 ps to the slowest path of the queue count.
Folding the halt into the ``CTRL.ENABLE`` term of the same register, which comes straight from a
register, took the added gates off that path and left its slack where release 1.1 had it.

The equivalence check first left the halt register unpaired, and four registers that read it differed
from the changed RTL.
The taken flip-flop now takes the name that synthesis of the changed RTL gives the register
(``u_regs.ctrl_halt$_DFF_P_``), and both equiv and rtl pass.

.. list-table:: The change's own figures
   :header-rows: 1

   * - figure
     - value
   * - cells moved, resized
     - 0, 0 (sign-off's frozen check)
   * - cells added, removed
     - 1 and 1 in sign-off's count: the taken flip-flop under its register name, same cell and place;
       the base-layer item of the frozen check passes
   * - spares taken
     - 26 in 8 clusters: 1 DFFHQNx1, 6 INVx2, 7 NAND2x1, 6 NOR2x1, 3 AOI21x1, 3 OAI21x1
   * - pins rewired
     - 5: ``_69870_`` C and ``_69866_`` B (the ready register's ``CTRL.ENABLE`` term),
       ``u_bridge.held_rdata[2:0]`` D
   * - nets rerouted
     - 50 (26 new, 24 existing that gained or lost a pin), 1,048 um on M2 to M4, 1,114 vias
   * - router markers
     - 0
   * - GDS layers changed
     - M1 to M7 and V1 to V6 (M1 in shape count only, with no change of area)
   * - GDS layers unchanged
     - 29, among them every base layer, V7, M8, V8 and M9; the frozen check holds V7, M8, V8 and M9

.. list-table:: Spares taken (``build/eco/change_record.txt``)
   :header-rows: 1

   * - cluster
     - cells
     - function in the change
   * - c039
     - dff0, inv0, nand0, nand1, nor0, nor1
     - ``CTRL.HALT`` itself, its load term and hold loop, the error term of the halt
   * - c038, c048
     - aoi0; nand1
     - the next state of ``CTRL.HALT`` with the core reset
   * - c028, c029
     - aoi0, nand0, nand1, nor1, oai0; aoi0, inv0, inv1, nand0, nand1, nor0, nor1, oai0
     - address decode of ``ID``, ``CTRL`` and ``STATUS``, read-data terms of bits 0 to 2
   * - c019
     - inv0, inv1
     - drivers of the read-data bits 0 and 2
   * - c058, c068
     - nor1; inv1, oai0
     - the halt term folded into ``CTRL.ENABLE`` at the ready register

The new routes stay on M2 to M4, but five existing nets that gained a load had wires on M5 to M7:
``net1180`` (the buffered ``CTRL.ENABLE``, on M5 to M7), the reset-tree net ``net1456``, the clock leaf
``clknet_leaf_55_clk_core`` and two register outputs.
The router takes up again every net that it routes, so their old wires went and M5 to M7 changed.
Keeping those five nets' wires and routing only a branch to each new load would have held the change
to M1 to M4 and V1 to V3; taking the enable term from a net on M4 and below would have spared M6 and
M7.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, run 07
     - release 1.2, run 08
     - bar of release 1.0
   * - setup, func, SS / TT / FF
     - +38.7 / +175 / +237 ps
     - +38.7 / +175 / +238 ps
     - at least +24.4 ps at SS
   * - hold, func, SS / TT / FF
     - +14.6 / +14.3 / +8.1 ps
     - +14.2 / +14.3 / +7.9 ps
     - at least +6.1 ps at FF
   * - setup, shift, SS
     - +687 ps
     - +687 ps
     -
   * - static drop VDD / VSS
     - 0.86% / 0.76%
     - 0.86% / 0.76%
     - at most 1.0%
   * - clock skew / port skew
     - 22.2 / 12.8 ps
     - 22.2 / 12.8 ps
     - 30 ps
   * - placed cells, cell area
     - 43,918, 7,409.7 um2
     - 43,918, 7,409.7 um2
     -
   * - signal wire
     - 347.0 mm
     - 347.8 mm
     -
   * - power at TT (estimate)
     - 63.49 mW
     - 63.50 mW
     -
   * - coverage, mutants
     - 100% / 99.4%, 29 of 30, 16 of 20
     - 100% / 99.4%, 29 of 30, 16 of 20
     - 90%, 26 of 30, 14 of 20

The worst paths through the taken cells (``make eco-timing``, on sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - ``u_desc_fifo.port_data[44]`` to ``u_desc_fifo.ready_q`` (the halt's error term)
     - +63.2 ps
     - 
   * - ``u_bridge.reg_addr[2]`` to ``u_bridge.held_rdata[0]``
     - +277.4 ps
     -
   * - ``u_bridge.reg_wdata[2]`` to ``u_regs.ctrl_halt``
     -
     - +37.9 ps
   * - ``u_bridge.held_rdata[0]`` to itself, through its read-data term
     -
     - +53.0 ps

The worst paths of the whole design are release 1.1's: setup at SS from ``u_desc_fifo.td_pointer[1]``
to ``ready_q``, hold at FF in the output queue.
The hold at FF fell by 0.2 ps, from the clock leaf ``clknet_leaf_55_clk_core`` that now also clocks
the taken flip-flop and was routed again.

Checks
======

The record run gave SIGNOFF PASS (30 passed, lock included) and the run with ``--release`` SIGNOFF PASS
(31 passed, record 18 of 18).
The own checks passed on the changed layout: scan shift with the change record (9,751 flops on 17
chains, 177 tied spare flip-flops and the taken one off them), the four-state reset run and the reset
rules in traffic on the changed RTL and bench, the targets, the floorplan check with the record (26
taken spares), the port budgets against sign-off (within 0.06 ps), the base check, the abstract equal
to release 1.1's and the GDS comparison.
Each new own check was seen to fail on a damaged input (the faults of the change's configuration and
the GDS comparison on a moved shape).

Open
====

- The patch logic is written from the RTL change by hand and proved equal to the resynthesized RTL by
  sign-off's equiv and rtl; no tool derives it from the netlists.
- The taken flip-flop is counted by sign-off as one cell removed and one added, because it takes its
  register's name; the frozen base-layer item, which compares cells and places, passes.
- M5 to M7 changed through the old wires of five rerouted nets (above).
- ``CTRL.HALT`` is on no scan chain; the 42 stuck-at faults that only it observes are lost, and no ATPG
  run states the coverage of the changed layout.
- A halt that acts one edge late is caught only by the ``ENABLE`` and ``HALT`` case, since the
  testbench cannot see the edge at which the core receives a write.
