============
Verification
============

The RTL is verified by one self-checking testbench, written from the specification and the interface
description, against a reference model in Python that implements the specification's arithmetic and
sequencing.
The model generates the stimulus and the expected predictions of every run into ``tests/cases``
(``model/gen_cases.py``, fixed seeds), and the testbench drives the streams with its own pacing and
checks every prediction beat bit for bit.
The sign-off command runs the same testbench on the RTL, on the synthesized and the final netlists,
for coverage and for mutants.

Testbench runs
==============

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``test=workload``
     - eight 64x64 blocks with two extra hypotheses, back to back; prints ``samples_per_cycle``
   * - ``test=random``, seeds 1 and 2
     - random sizes, passes, weights, LIC enables and template counts, random gaps and backpressure
   * - ``test=extremes``
     - extreme samples, flat templates, N = 4 and 256, saturating scale and offset, both clip ends
   * - ``test=short``
     - short blocks back to back, gapless and with one-cycle gaps; hypothesis queue capacity
   * - ``test=tpl_ahead``
     - reference templates two blocks and a full queue ahead, N = 4 templates far ahead of late hypotheses
   * - ``test=malformed``
     - every kind of malformed descriptor, the ``ERROR`` register
   * - ``test=core_reset``
     - core resets in mid-traffic at random times within a cycle, access in the first cycle after release
   * - ``test=fabric_reset``
     - the fabric reset in each cycle of a register write and read
   * - ``test=reset_min``
     - both resets at their minimum length, alone and together
   * - ``test=regs``
     - every register over AHB

Every run reads ``LATENCY`` at its end and fails when the template latency exceeded 24 cycles, and every
run checks that no transfer completes on any port while the core is in reset.
The RTL holds assertions that each template accumulator adds its addend in one cycle and that no buffer
RAM is read and written in one cycle.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - shown to fail on
   * - scan shift through all 17 chains of a netlist, 100 MHz on both clocks
     - ``scan-sim``
     - a netlist with one chain's scan input crossed to another chain
   * - no control output unknown after each reset at its minimum length, four-state, from an unknown
       start
     - ``reset-sim``
     - an AHB slave whose ``hreadyout`` register has no reset
   * - SLVT share, outline and starting utilization, template latency
     - ``targets``
     - an all-SLVT netlist, a tall outline, a larger die, a 25-cycle latency
   * - floorplan, pins, chains, layers, slice placement
     - ``ci-floorplan``
     - a DEF with one slice register moved by 3 um

The faults are listed in the sign-off configuration and planted by the sign-off command in a copy of the
project.

Mutants
=======

The mutant check catches 28 of the 30 drawn mutants and 16 of the 20 drawn in control logic, against bars
of 26 and 14.
The survivors and the reason that no test at the ports catches them:

.. list-table::
   :header-rows: 1

   * - place
     - change
     - why it is not seen
   * - ``mhp_lane``, stage valid reset
     - ``product_valid`` of one lane resets to 1
     - one stray load of a pipeline register after reset, whose data no later stage uses
   * - ``mhp_lane``, stage valid reset
     - ``sample_valid`` of one lane loses its reset
     - the valid clears during the 16-cycle minimum reset, so only a shorter reset would show it
   * - ``mhp_reg_bridge``, read data load
     - ``fabric_rdata`` loads in every cycle of a handshake
     - the word changes only inside a read's wait states, where AHB-Lite leaves ``HRDATA`` undefined
   * - ``mhp_clock_gate``, enable
     - one lane's gate always open
     - costs power only
   * - ``mhp_clock_gate``, reset term
     - one slice's read-capture gate not opened during reset
     - those registers have no reset and are read only when scheduled
   * - ``mhp_blend``, read load
     - one slice's read capture loads in every cycle
     - the capture is used only at its fixed read latency
