===========================
Osmanthus-MHP integration
===========================

Osmanthus-MHP is delivered as one ASAP7 hard macro, ``osmanthus_mhp``, with six RAM macros inside it.
It abuts the motion-compensation and reconstruction partition on its north edge and takes its register
port, scan, clocks and resets on its west edge.

Pin order
=========

The north-edge pin order is written by ``scripts/pin_order.py`` into ``pins/osmanthus_mhp.pins`` from
the port list of the top level.
That file is the one handed to the owner of the neighboring partition, who places the matching pins
of the motion-compensation and reconstruction partition in the same order.
The order is fixed at the RTL freeze.
The spacing of the lane pins follows the lane columns and may change with the floorplan, but the order
does not.

Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - file
   * - GDS
     - ``make views``
     - ``build/osmanthus_mhp/osmanthus_mhp.gds``
   * - LEF
     - ``make views``
     - ``build/osmanthus_mhp/osmanthus_mhp.lef``
   * - Liberty, one file for each corner
     - ``make views``
     - ``build/osmanthus_mhp/osmanthus_mhp_<corner>.lib``
   * - netlist
     - ``make views``
     - ``build/osmanthus_mhp/osmanthus_mhp.v``
   * - SPEF
     - ``make views``
     - ``build/osmanthus_mhp/osmanthus_mhp_<corner>.spef``
   * - SDC
     - none
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - pin order
     - ``make pins``
     - ``pins/osmanthus_mhp.pins``
   * - slice placement script
     - none
     - ``scripts/slice_sites.py`` and ``flow/slice_place.tcl``

Clocks and resets
=================

``clk_core`` and ``clk_fabric`` are asynchronous to each other and each is balanced inside the macro.
Port budgets count from the mean clock arrival at the port registers, so the chip-level clock tree must
deliver ``clk_core`` to the macro pin with the insertion delay that the macro's Liberty view reports.
``rst_core_n`` and ``rst_fabric_n`` may be asserted and released at any time, each for at least its
minimum length (the specification, section "Resets").
``test_mode`` and ``scan_en`` must be held low in functional operation.

Power
=====

The macro's power pins are its M9 straps (``VDD`` and ``VSS``), 1.6 um wide every 10.8 um.
The static IR drop limit of 2% of the supply is shared between the chip grid and the macro grid, since
their drops add.
With ideal supplies at its M9 pins the macro drops 1.72% on VDD and 1.52% on VSS at the workload's power
of 64 mW, with 3.5 mW on each 256x128 RAM and 1.5 mW on each 128x64 RAM, so the chip grid must deliver
the supply to the M9 pins within 0.28% of the supply.
The M9 straps reach about 0.55 um past the die's north edge, which the chip floorplan must allow for.
