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
     - every kind of malformed descriptor, the ``ERROR`` register; from release 1.2 the halt: the
       descriptor's offer swept across a ``CTRL.HALT`` write (at most one descriptor after the malformed
       one when the write is received at or before its transfer edge, two when one edge later),
       ``ERROR`` cleared in that cycle, ``ENABLE`` and ``HALT`` written together, a core reset while
       halted, both releases of the halt
   * - ``test=core_reset``
     - core resets in mid-traffic at random times within a cycle, access in the first cycle after release
   * - ``test=fabric_reset``
     - the fabric reset in each cycle of a register write and read
   * - ``test=reset_min``
     - both resets at their minimum length from a random start, alone and together in mid-traffic, and in
       each cycle of a register write and read
   * - ``test=regs``
     - every register over AHB, with ``CTRL.HALT`` read back, ``STATUS.HALTED`` while halted on a
       malformed descriptor, and the release by ``ERROR``
   * - ``test=latency``
     - the template latency at the ports, compared with the limit and with ``LATENCY.LAST``

Every run reads ``LATENCY`` at its end and fails when the template latency exceeded 24 cycles, and every
run checks that no transfer completes on any port while the core is in reset and that ``ahb_hrdata``
changes only at an edge at which ``ahb_hreadyout`` rises.
The read-data check starts at the third ``clk_fabric`` edge of the first reset, where the interface
description defines the port.
It started at the first edge before, and the sign-off command's gate-level runs of release 1.1's final
netlist from a random start (seed 2, every test) failed on a change at 5.37 ns, two fabric edges before
the reset reached the slave.
The RTL holds assertions that each template accumulator adds its addend in one cycle and that no buffer
RAM is read and written in one cycle.

From release 2.1 each RAM wrapper also holds its clock gate to the RAM's enable, both ways:

.. list-table::
   :header-rows: 1

   * - assertion
     - module
     - holds
   * - ``edge_only_when_enabled``
     - ``mhp_buf_ram``
     - an edge reaches the RAM only at the end of a cycle in which ``chip_enable`` is set
   * - ``edge_whenever_enabled``
     - ``mhp_buf_ram``
     - exactly one edge reaches the RAM at the end of every cycle in which ``chip_enable`` is set
   * - ``read_edge_only_when_enabled``, ``read_edge_whenever_enabled``
     - ``mhp_tpl_ram``
     - the same for the read clock against ``read_enable``
   * - ``write_edge_only_when_enabled``, ``write_edge_whenever_enabled``
     - ``mhp_tpl_ram``
     - the same for the write clock against ``write_enable``

The edges at the RAM are counted between falling edges of ``clk`` and compared with the enable that the
rising edge between them sampled.
The assertions are off when that rising edge is in reset, in test mode and before the first reset.

From release 1.2 every run checks in each cycle that ``desc_ready`` is low while ``CTRL.HALT`` and
``ERROR.DESC`` are both set, and the release runs check ``ID`` 0x4D485032.
The bench sees only the ports, so it cannot tell the edge at which the core receives a write.
It takes the edge that a ``CTRL.CLEAR`` in the same write shows as the earliest, and requires one edge
between that and the response at which every halt trial of the sweep fits.
A halt that acts one edge late still fits that window in the sweep, and is caught only where ``ENABLE``
and ``HALT`` are written together with an error recorded.

The run ``test=latency`` measures the template latency without the ``LATENCY`` register.
It holds the last reconstructed beat of each LIC block without extra hypotheses until every earlier
prediction has been transferred and a hypothesis beat of the block is queued, so that only the
parameters hold the block's first beat.
That beat is issued at the first edge after the shadow load, every lane loads its active set at the
second, and ``pred_valid`` rises nine edges later (Osmanthus-MHP specification, section Template
latency).
The template latency is therefore the number of edges from the transfer of the last reconstructed beat
to the rise of ``pred_valid``, less 11.
The run compares it for each of the 15 such blocks of its case with the limit and with ``LATENCY.LAST``,
read before the next block's last beat is sent.
The first beat is checked bit for bit, and both bi-prediction weights are nonzero at every weight index,
so a lane that had kept an old scale or offset of either list would show in the beat, unless the old
and the new value happen to be equal.

Clocks
======

The testbench runs ``clk_core`` at the period that the sign-off level's design description gives it
(``+period_ns``) and ``clk_fabric`` at 2.5 ns.
The sign-off command therefore runs every testbench run, the gate-level runs, coverage, mutants and
the power workload at both clocks, 841.75 ps at the chip's level (``signoff/osmanthus_mhp.toml``) and
769.23 ps at the faster grade's (``signoff/osmanthus_mhp_1300.toml``).
The reset rules in traffic (``make reset-sim LEVEL=...``) take the period from the same description.
Up to release 2.1 they ran at the testbench's default of 841.75 ps at the grade too.
The four-state reset simulation without traffic keeps its own clocks of 842 ps and 2.5 ns at both levels,
because it checks only that no control output is unknown after a reset.

The faults of the checks that read a clock are planted at both levels, the others at the grade's, on the
same build.
The fault ``phase_from_time_product`` is planted at the grade's level alone.
Release 1.2's testbench took its phase in that way and passed at 841.75 ps (section "Sign-off
simulator and the write sweep"), so the fault cannot be expected to fail the testbench at the chip's clock, and it was not
tried there.

Resets
======

The requirements ask for each reset alone in mid-traffic with an access in the first cycle after it
ends, and for both resets at their minimum length, alone and together, from a random start and in each
cycle of a transfer between the clocks, with the minimum lengths of the Osmanthus-MHP specification,
section Resets.

.. list-table::
   :header-rows: 1

   * - case
     - covered by
   * - core reset alone in mid-traffic
     - ``test=core_reset``, up to six resets of 16 to 60 cycles at random times within a cycle with every
       stream and backpressure running; ``test=reset_min``, at the minimum length
   * - fabric reset alone in mid-traffic
     - ``test=fabric_reset`` and ``test=reset_min``, each inside a register transfer while the streams run
   * - access in the first cycle after the core reset
     - ``test=core_reset`` and ``test=reset_min``: a descriptor is offered in the first clk_core cycle
       after the release, where the ready outputs are checked, and a register write starts in the first
       clk_fabric cycle
   * - access in the first cycle after the fabric reset
     - ``test=fabric_reset`` and ``test=reset_min``: a register read starts in the first clk_fabric cycle
       after the release
   * - both at their minimum length, alone
     - ``test=reset_min``; the four-state reset simulation
   * - both at their minimum length, together
     - ``test=reset_min``, at power-up, in mid-traffic and in every cycle of a register write and read;
       the four-state reset simulation, released apart
   * - from a random start
     - ``test=reset_min``, from random register and memory contents (seed 7); the four-state reset
       simulation, from an unknown start; the sign-off command's gate-level runs, every run on both
       netlists from three random starts and from all ones
   * - fabric reset in each cycle of a transfer
     - ``test=reset_min`` at the minimum length and ``test=fabric_reset`` at up to two cycles more, in
       each clk_fabric cycle of a register write and of a read and three cycles beyond
   * - core reset in each cycle of a transfer
     - ``test=reset_min``, at the minimum length in each clk_core cycle of a register write and of a read,
       alone and with the fabric reset

A random start is given to the RTL only in ``test=reset_min``, where both resets are applied together.
A reset of one domain alone from a random start is not run, because the other domain's state is then
undefined.
The rules on pipeline valids and clock gates around a reset are checked on internal registers by
checkers bound into every clock gate of the core (``tb/reset_rules.sv``).
The four-state reset simulation applies them without stream traffic, and ``make reset-sim`` also
compiles them with the testbench in ``test=core_reset``, ``test=fabric_reset`` and ``test=reset_min``,
from an unknown and from a random start, armed from the first reset on.
After a core reset every gate enable but the input ports', most of them pipeline valids, must stay low
until a stream transfer enters the core, and a gate may open outside a reset only in a cycle whose
enable it latched high.
The four gates of the register file (``u_regs``) load with a register write, so for them a write that
the core receives (``reg_access`` and ``reg_write`` at a core edge) also ends the quiet run, from the
edge that takes it; a register read, or an access that the core never receives, ends no quiet run.
Each run reports the core cycles after a release on which the quiet rule was judged, and
``make reset-sim`` fails a run that judged none.
At 841.75 ps these are 195 cycles in the four-state reset simulation, and 19, 15 and 11,878 in
``test=core_reset``, ``test=fabric_reset`` and ``test=reset_min`` (from either start); at 769.23 ps
195, 21, 18 and 12,674 (``make reset-sim`` at each level; run 11's record, section "Quiet rule of the
register file's gates").
The fault ``solver_gate_after_read`` opens the parameter solver's block gate three core cycles after
each register read; it fails the four-state reset simulation and ``test=reset_min`` at both levels.
No rule fired in traffic on the RTL of release 1.1 or 1.2 (14 core and 70 fabric resets in traffic
over the four runs), and the lane and blend faults of the own checks below fail the traffic runs too.
On the RTL of release 2.1, with its 223 gates, no rule fires in the three reset runs, and the gate
faults of the own checks below still fail ``make reset-sim``.
A fault of the fabric domain is not seen by these rules, because every clock gate is in the core.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - shown to fail on
   * - scan shift through all 17 chains of a netlist at 100 MHz on both clocks, with no register off
       the chains but the synchronizer stages and the spare flops whose clock is on a tie-low cell
     - ``scan-sim``
     - a netlist with one chain's scan input crossed to another chain, and one with a spare flop
       clocked from ``clk_core``
   * - no control output unknown after each reset at its minimum length, four-state, from an unknown
       start; every clock gate open in each cycle of the core reset, and after it, with no stream
       transfer, closed with its enable low, except the gates of the input port registers and, once the
       core has received a register write, those of the register file
     - ``reset-sim`` (and the same rules in the three reset runs of the testbench, in traffic)
     - an AHB slave whose ``hreadyout`` register has no reset; lane stage valids that reset to 1 or lose
       their reset; a lane gate that is always open; a blend read gate that is closed in reset or opens in
       every cycle; a solver gate that opens three core cycles after a register read
   * - SLVT share, outline and starting utilization, template latency
     - ``targets``
     - an all-SLVT netlist, a tall outline, a larger die, a 25-cycle latency
   * - floorplan, pins, chains, layers, slice placement
     - ``ci-floorplan``
     - a DEF with one slice register moved by 3 um
   * - spare-cell clusters, their tie nets and their reach to the registers
     - ``ci-floorplan``, ``final-floorplan``
     - a routed DEF without cluster c000, and one with a spare input taken off its tie net
   * - the spare listing against the final netlist and DEF
     - ``make views`` (read-back)
     - a listing without one spare of the netlist
   * - every field of a register write (``CTRL.ENABLE``, ``CTRL.HALT``, ``CTRL.CLEAR``, the clear of
       ``ERROR``) taking effect at the edge at which the register file receives it, against completions,
       latency reports and malformed descriptors one cycle before, in and one cycle after that cycle
     - ``regs-edge``
     - ``CTRL.CLEAR`` taking effect a cycle after the write (fault ``ctrl_clear_late``)
   * - the abstract against release 2.0's: macro size, and every pin's direction, use,
       layer and shapes
     - ``same-abstract``
     - a LEF with ``desc_ready`` moved 0.144 um along the north edge (fault ``moved_pin``)
   * - each constraint view of a clock against that clock's sign-off run: the reference register and
       its clock arrival within 1 ps, and every clock period and ``set_max_delay`` bound within 0.01 ps
     - ``views-budgets LEVEL=...``, at both levels
     - a functional view at FF that is the SS one (fault ``budgets_at_wrong_corner``), and the grade's
       functional view at SS in place of the chip clock's (fault ``grade_view_at_chip_clock``)
   * - the final DEF against release 2.1's, by its SHA-256
     - ``same-layout``
     - a DEF with one slice register moved (fault ``changed_final_def``)
   * - each level's modes giving one clk_core period, and its design description equal to
       ``design.json`` with that period
     - ``level-descriptions`` (tests in ``ci-pytest``)
     - a chip description with another bench time-out (fault ``drifted_chip_description``), one with
       the grade's period, and modes that give two periods
   * - workload power of a sign-off run by class, by unit and by clock gate (enable duty and passed
       edges), with the total held to the run's report
     - ``power-breakdown`` (tests in ``ci-pytest``)
     - a power table with a cut line, a text field or a renamed column, a missing activity file or run
       folder, a cut activity line, a register without activity, a RAM Liberty with no pin marked as a
       clock, and a total that disagrees with the report
   * - register banks that can take a clock gate, from a sign-off run's activity, power and SS slack,
       with each bank left out and the reason (the verdicts are tested on one bank of each kind)
     - ``bank-selection`` (tests in ``ci-pytest``)
     - an unparsed activity or slack line, a register clock pin without activity, a register of the
       power table missing from the netlist, a cell with no pin directions, and a missing power table

Release 1.2's metal-only change had checks of its own, which are in the tree at commit ``ce10f4f``
and run there when release 1.2 is rebuilt: the base of the change held to the final DEF of release 1.1
(``base-check``), the GDS compared with release 1.1's layer by layer (``eco-gds-compare``), and the
spare listing with the taken spares marked as used.
The floorplan check and the scan shift check still take a change record (``ECO_RECORD``) for a
metal-only change on the current layout.
The floorplan check then accepts the spares and rewired pins that the record lists as taken, and the
scan shift check accepts a taken flip-flop off the chains only where the record lists it.

The spare-cell item of the floorplan check runs on the placed layout in CI and on the routed layout at
sign-off.
It takes the clusters from the list that the flow writes when it places the spares, and the roles and
masters of a cluster from the flow settings.
A missing or unreadable list fails the item, as does an incomplete cluster, a cell with another master
or a spare of a cluster that the list does not name.
Each cluster must hold at least two flip-flops and one each of an inverter, a buffer, a 2-input NAND,
NOR and XOR, an AOI21, an OAI21, a tie-high and a tie-low cell.
The signal inputs of the spares are on the cluster's tie net, which the cluster's tie cell alone drives,
and no spare output reaches another pin.
The distance from each register other than the spares to the nearest cluster is measured Manhattan from
the register's centre to the centre of the cluster's cells and held to the limit of the Osmanthus-MHP
specification, section Spare cells.
Each lane column and the control field must hold at least one cluster.
The item prints the number of clusters, spare cells and tie cells with their area, the farthest register
and the clusters in each column.
A FIRM cell is written to the DEF as FIXED, so the item can only show that no spare is PLACED, where a
later stage could move it.

The faults are listed in the sign-off configuration and planted by the sign-off command in a copy of the
project.
The testbench itself is shown to fail on a ``LATENCY`` count that starts nine cycles late, on lanes that
load their shadow sets nine cycles late while ``LATENCY`` counts to the old load, and on a bridge read
data register that loads in every cycle.
From release 2.1 it also fails on a buffer RAM gate enabled by the request term that loads
``chip_enable`` (fault ``buf_ram_gate_from_request``), which passes the edge before each access and
blocks the access itself.
The two faults on the latency count (``template_latency_long`` and ``lane_load_late``) were rewritten
for release 2.1, in which ``latency_count`` and ``lat_cycles`` load through ``u_latency_gate`` of the
parameter distribution, and the lane fault also delays that gate's enable.

Mutants
=======

The sign-off command's mutant check, run on commit ``e2ddb8c``, catches 29 of the 30 drawn mutants and
16 of the 20 drawn in control logic, against bars of 26 and 14.
On the RTL and bench of release 1.2 (run 08) it gives the same figures, the four mutants drawn in the
changed registers and descriptor queue are caught, and the survivors are the five below.
On the RTL and testbench of release 2.0 (run 09, sign-off run at commit ``a7f13d7``) it runs on all
twelve runs and catches 29 of the 30 drawn mutants and 17 of the 20 drawn in control logic, and coverage
is 100% of lines (1,034) and 99.4% of branches (330 of 332; not the AHB slave waiting in ``WAIT_BRIDGE``
with the bridge's acknowledge still high at ``rtl/mhp_ahb_slave.sv`` line 92, nor the latency clear with a report in its cycle at
``rtl/mhp_regs.sv`` line 119, which ``make regs-edge`` runs); the four survivors are of the kinds below.
On the gated RTL of release 2.1 (run 10, commit ``3367759``) it gives the same 29 of 30 and 17 of 20 with
the same four survivors, and coverage is 100% of lines (1,079) and 99.4% of branches (339 of 341, the
same two, the latency clear now at line 139).
The check judges a mutant by the runs of the testbench, which sees only the ports.
The bridge's read data register, which loaded in every cycle of a handshake, is now caught in every run
by the check on ``ahb_hrdata``.
The five survivors change only internal registers, which the specification describes, so each is caught
by the four-state reset simulation and planted there as a fault, but no port shows them:

.. list-table::
   :header-rows: 1

   * - place
     - change
     - why no port shows it
   * - ``mhp_lane``, stage valid reset
     - ``product_valid`` of one lane resets to 1
     - the later stages of that lane load once after the reset, and the blend unit takes the lane result
       only in the slot of a valid beat
   * - ``mhp_lane``, stage valid reset
     - ``sample_valid`` of one lane loses its reset
     - the valid follows the issue, which is low from the first cycle of the reset, so it is clear
       before the 16-cycle minimum reset ends
   * - ``mhp_clock_gate``, enable
     - one lane's sample gate always open
     - the sample register loads in every cycle, but the next stage takes it only with a valid beat, so it
       costs power only
   * - ``mhp_clock_gate``, reset term
     - one slice's read-capture gate not opened during reset
     - the capture registers have no reset and are read only in their read slot
   * - ``mhp_blend``, read load
     - one slice's read capture loads in every cycle
     - the capture is used only in its read slot (from release 2.0 the read term ``read_term``, which
       every valid beat loads, and which the sum stage takes only with a valid beat)

Sign-off simulator and the write sweep
======================================

``test=malformed`` sweeps a register write against ``clk_core``: every trial starts the write at the
phase of ``clk_fabric`` at which the first one started, so that the write reaches the core at the same
core edge, and the testbench requires the same edge in every trial.
The phase is taken from ``$realtime``.

The sign-off command's simulator (Verilator 5.046) keeps the fraction of ``$realtime`` where the time
is printed, assigned to a real variable, or added to, subtracted from or divided by a real, but a
product with ``$realtime`` as an operand is formed on the whole time units.
The module ``tests/probes/realtime_probe.sv`` waits 2777.87 ns under a time unit of 1 ns and prints
each expression; ``make realtime-probe`` builds it in both simulators, with and without optimisation
alike:

.. list-table::
   :header-rows: 1

   * - expression
     - sign-off simulator
     - project's simulator build
   * - ``$realtime``, ``r = $realtime``, ``$realtime + 0.0``, ``$realtime / 1.0``
     - 2777.870
     - 2777.870
   * - ``$realtime - 0.5``
     - 2777.370
     - 2777.370
   * - ``$realtime * 1000.0``, ``1000.0 * $realtime``, ``$realtime * k`` with ``k`` a real variable
     - 2777000.000
     - 2777870.000
   * - ``r * 1000.0`` with ``r = $realtime`` before
     - 2777870.000
     - 2777870.000

Release 1.2's testbench took the phase as ``$rtoi($realtime * 1000.0 + 0.5)``, so in the sign-off
simulator at 769.23 ps the trials after the first started 20 ps before the falling core edge at which
the testbench counts cycles, and the first 290 ps before one, and it counted the write's data a core
cycle late (4 against 3); at 841.75 ps the phases of whole nanoseconds happened to fall on the same
edge.
From release 2.0 the testbench reads the time into a real variable before it scales it, which both
simulators compute alike.
This is the only change to release 1.2's testbench:

.. code-block:: diff

   @@ -1138,7 +1138,8 @@ module osmanthus_mhp_tb;
        int waited = 0;
        fabric_cycles(20);
        forever begin
   -      int phase = $rtoi($realtime * 1000.0 + 0.5) % period_ps;
   +      real now_ns = $realtime;
   +      int phase = $rtoi(now_ns * 1000.0 + 0.5) % period_ps;
          if (sweep_phase < 0 && phase > period_ps / 4 && phase < 3 * period_ps / 4) begin
            sweep_phase = phase;
          end

The other files of ``tb/`` were searched for ``$realtime``: ``tb/reset_rules.sv`` and
``tb/reset_x_tb.sv`` only print it, and ``tb/scan_shift_tb.sv`` and ``tb/regs_edge_tb.sv`` do not use
it, so none needed the change; outside the probe, no file of ``sim/`` or ``tests/`` uses it.
The fault ``phase_from_time_product`` puts the old product back, and the sign-off command's bench then
fails ``test=malformed`` in the sign-off simulator with the write's data counted a core cycle late
("a write at clock phase 380 ps has its data at core cycle 4 and response at 23, first 3 and 23").
With the change, all twelve runs pass in the sign-off command's bench, its netlist runs pass from every
start, and its coverage and mutant checks run on all twelve runs.

Two probes of the sweep by faults that delay a register write by a core cycle were run in the sign-off
command's bench, and the testbench passes both:

- a bridge that starts a register access only at every other core edge (a write reaches the core a
  cycle late in some trials).
  The interface description gives no fixed number of core cycles for the crossing, whose latency
  varies with the clock phase anyway, so this is not a fault of the specification; it is listed here
  because the sweep does not see it.
- ``CTRL.CLEAR`` taking effect a core cycle after the edge at which the core receives the write, while
  ``ENABLE`` and ``HALT`` take effect at that edge (fault ``ctrl_clear_late``).
  This breaks the interface description, section "Register accesses against core activity", under
  which every field of a write takes effect at one edge; the testbench takes the ``CLEAR`` threshold
  as the edge of the write (section "Testbench runs"), so the threshold moves with the fault.
  The own check ``regs-edge`` runs the register file alone, where the edge of the write is known, and
  holds ``CLEAR``, ``ENABLE``, ``HALT`` and the clear of ``ERROR`` to that edge against completions,
  latency reports and malformed descriptors one cycle before, in and one cycle after the write's cycle;
  it fails on ``ctrl_clear_late``, which the sign-off configuration plants as a fault.

