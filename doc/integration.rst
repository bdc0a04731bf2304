===========================
Osmanthus-MHP integration
===========================

Osmanthus-MHP is delivered as one ASAP7 hard macro, ``osmanthus_mhp``, with six RAM macros inside it.
It abuts the motion-compensation and reconstruction partition on its north edge, which carries every
stream port, and takes its AHB-Lite register port, scan, clocks and resets on its west edge.
It is supplied through its M9 straps.

The chip clocks ``clk_core`` at 1.188 GHz (841.75 ps), and the faster speed grade at 1.30 GHz
(769.23 ps).
Release 2.2 is the layout of release 2.1, unchanged, signed off at both clocks, with hand-off timing
views for each (section "Release 2.2"), and commit ``abf87d6`` rebuilds it.
Release 2.1 is the layout of run 10, laid out at the 1.30 GHz grade with its workload power cut by
clock gating, as a drop-in for release 2.0 (section "Release 2.1").
Release 2.0, the layout of run 09, has the function and register map of release 1.2 and was laid out
anew as a drop-in for it, with the outline, pins and pin order of release 1.2 (section "Release 2.0").
Releases 1.0 to 1.2 run at 1.188 GHz and are rebuilt from their commits.
Release 1.0 is the layout of commit ``e049a86`` (rebuilt by ``f8c55a5`` and ``535e045``), release 1.1
that of ``cdc5c9e`` (rebuilt by ``162f902``), which adds spare cells for metal-only changes, and release
1.2, a metal-only change on release 1.1, that of ``ce10f4f``, which also rebuilds it.
Every figure below is taken from run 11, the sign-off of release 2.2 at both clocks, whose layout and
grade figures are run 10's, unless a release is named.
Power and IR drop rest on the RAMs' typical-only Liberty and their stated power, so they are estimates.

.. list-table:: Release figures (run 11)
   :header-rows: 1

   * - figure
     - value
   * - die
     - 211.842 x 106.380 um, every shape inside it
   * - core
     - 0.216 um inside the west and east edges and 0.27 um inside the south and north edges
   * - placed cells, cell area
     - 43,348 and 4,546 tap cells, 7,346.6 um2
   * - SLVT cells
     - 16.5% of the cells (limit 32%)
   * - spare cells
     - 89 clusters, 1,246 spares and 89 tie cells, 150.5 um2
   * - setup slack, functional mode
     - +102.6 ps, +216.8 ps, +269.1 ps (SS, TT, FF) at 1.188 GHz; +30.1 ps, +144.3 ps, +196.6 ps at
       1.30 GHz
   * - hold slack, both modes
     - +21.4 ps (+15.7 ps in shift), +14.5 ps, +8.2 ps (SS, TT, FF)
   * - clock skew, registers on port paths
     - 23.6 ps at SS (limit 42.1 ps at 1.188 GHz, 38.5 ps at 1.30 GHz)
   * - workload power at TT
     - 41.9 mW at 1.188 GHz, 45.8 mW at 1.30 GHz (estimate), section "Release 2.2"

Pins
====

.. list-table::
   :header-rows: 1

   * - edge, layer
     - ports
     - count
   * - north, M5
     - ``hyp_*``, ``reftpl_*``, ``rectpl_*``, ``desc_*``, ``pred_*``
     - 530
   * - west, M4
     - ``ahb_*``, ``scan_in[16:0]``, ``scan_out[16:0]``, ``scan_en``, ``test_mode``, ``clk_core``,
       ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``
     - 153
   * - top, M9
     - ``VDD``, ``VSS``
     - 2

Each signal pin is 0.5 um long and touches the die edge, so the neighbor's pins meet them by abutment.
The north pins are spread over the free tracks of each lane's column, lane 0 at the west end.

Pin order
---------

The north-edge order is written by ``scripts/pin_order.py`` from the port list of the top module into
``pins/osmanthus_mhp.pins``, one line a pin with its edge and group, the north edge listed west to east
and the west edge north to south.
That file is handed to the owner of the neighboring partition at the RTL freeze, who places the matching
pins in the same order.
The order was fixed at the freeze and has not changed since.
The spacing of the lane pins follows the lane columns and can change with the floorplan, but the order
cannot.

Power
=====

``VDD`` and ``VSS`` are the M9 straps, 1.6 um wide, each net every 10.8 um with 1 um between neighbors,
running over the core from 0.26 um above the south die edge to 0.26 um below the north one.
Below them the macro has an M8 and M9 mesh at the same pitch, M7 straps every 10.8 um, M5 and M6
straps every 5.4 um, more M5 straps over and beside each RAM, and M1 and M2 rails on the rows.
The chip grid must join every M9 strap.

The static IR-drop limit of 2% of the supply is shared between the chip grid and the macro, since their
drops add.
The macro plans for at most 1.0% on each rail and leaves 1.0% to the chip grid (the specification,
section "Power grid").
The macro's share is measured with ideal supplies at its M9 pins, at the workload power with the RAM
power of the release's clock on each RAM.
The measured figures of releases 1.1 and 2.0 are given in section "Release 2.0", and those of release 2.1
in section "Release 2.1".

Clocks
======

The two clocks are asynchronous to each other, and each has its own tree inside the macro.
The port budgets of the constraints count from the mean clock arrival at the macro's registers, so the
neighbor's 340 ps and 420 ps input budgets and 340 ps output budget are measured from the clock as it
reaches the registers, that is from the pin arrival plus the insertion delay below.
They assume that the registers on port paths lie within 30 ps of that mean at every corner.

.. list-table:: Clock insertion delay, mean arrival at the port registers, from which the port budgets count (run 11, both clocks)
   :header-rows: 1

   * - clock
     - period, functional
     - period, shift
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 841.75 ps in the chip, 769.23 ps in the faster grade
     - 10 ns
     - 227.9 ps
     - 175.8 ps
     - 148.3 ps
   * - ``clk_fabric``
     - 2.5 ns
     - 10 ns
     - 79.8 ps
     - 59.1 ps
     - 47.9 ps

These arrivals include a ``BUFx2`` driving the clock pin, as the constraints set it.
Release 2.0 builds its trees of SLVT buffers where releases 1.0 to 1.2 used LVT, so its insertion delays
are shorter than release 1.2's, and a chip-level tree must be balanced to them again.
The Liberty views give the insertion delay without that driver, as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin against the slew at the pin, so a chip-level tree can be
balanced to them directly.

Resets
======

Both resets are active low and asynchronous at the pins.
Each passes a two-stage synchronizer of its own clock, so it takes effect at the second rising edge after
the pin falls and is released at the second rising edge after it rises.
Either may be asserted and released at any time, alone or together and in either order, for at least
its minimum length (the specification, section "Resets").

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone, it
   * - ``rst_core_n``
     - 16 clk_core cycles (13.5 ns at 1.188 GHz, 12.3 ns at 1.30 GHz)
     - clears the datapath, every queue, the core registers and the core side of the register bridge,
       holds every ready output and ``pred_valid`` low, and has the AHB slave answer every transfer
       with ERROR; the neighbor restarts its streams with a new descriptor
   * - ``rst_fabric_n``
     - 4 clk_fabric cycles (10 ns)
     - clears the AHB slave and drops its request to the core, while the core keeps its registers and
       carries out once a request that it has already seen

Test
====

Every register but the synchronizer stages is a scan flop with a synchronous reset.
``scan_en`` high selects shift, and ``test_mode`` high bypasses the reset synchronizers and enables every
clock gate, so that the scan clocks and reset pins control every scan flop directly.
Both must be held low in functional operation.
Shift runs at 100 MHz on both clocks.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 15
     - ``clk_core``
     - 609 (chain 0) or 610
   * - 16
     - ``clk_fabric``
     - 120

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.
ASAP7 scan flops have an inverting output, so the data held in each flop alternates in polarity along a
chain, and the scan listing gives the polarity of every flop and whether each chain inverts its data at
``scan_out`` (release 2.0: chain 0 alone).

Timing exceptions
=================

Both modes set 5% on-chip variation on cells and nets, and 10% on the RAMs, which have a typical view
only.
The exceptions below are all that the constraints set, and each stands in the SDC with its reason beside
it.
The bounds of one clk_core period are 841.75 ps in the views of the chip's clock and 769.23 ps in those
of the faster grade, in both modes.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``test_mode`` and ``scan_en`` held at 0
     - func
     - scan shift and the test bypasses are off, and the scan flops capture their functional data
   * - ``test_mode`` and ``scan_en`` held at 1
     - shift
     - test mode bypasses the reset synchronizers and opens every clock gate, and every scan flop takes
       its scan input
   * - ``set_max_delay`` of one clk_core period, ``-ignore_clock_latency``, from ``rst_core_n`` and
       ``rst_fabric_n``
     - func
     - the reset pins are asynchronous and reach only the first stages of their synchronizers
   * - ``set_false_path -hold`` from ``rst_core_n`` and ``rst_fabric_n``
     - func
     - a synchronizer input has no hold relation to its clock
   * - ``set_max_delay`` of one clk_core period, ``-ignore_clock_latency``, from clk_fabric to clk_core
     - func, shift
     - the request synchronizer and the held address and write data, which are stable while the core
       captures them
   * - ``set_max_delay`` of one clk_core period, ``-ignore_clock_latency``, from clk_core to clk_fabric
     - func, shift
     - the acknowledge and reset-state synchronizers and the held read data
   * - ``set_false_path -hold`` between the two clocks, both ways
     - func, shift
     - the clocks are asynchronous, so the crossing has no hold relation

Slice placement
===============

Each lane's datapath registers are placed by script before global placement, in bit order, in a column
under that lane's pins, and held fixed.
``scripts/slice_sites.py`` gives every register its site from the floorplan's lane columns, and
``flow/slice_place.tcl`` collects the registers, runs it and places them.
``make slice`` reruns that stage on the scan-swapped floorplan, and ``make route`` carries the layout on
to the final database.
``make final-floorplan`` then checks that every register lies in its lane's column and within 2 um of its
site (run 09: 5,616 registers, all at 0.00 um from their sites).

Hand-off views
==============

``make views`` writes every view from the final database, ``build/osmanthus_mhp/13_fill.odb`` and its
DEF, into ``build/osmanthus_mhp``, and reads each one back as integration will read it.
The target fails if a view does not read or breaks its check.
``make gds`` writes the GDS alone.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
     - read back with
   * - GDS
     - ``osmanthus_mhp.gds``
     - the layout viewer, merging the filled DEF with the kit's cell layouts through the platform's
       technology file and layer map (``flow/gds.py``); the RAMs have no drawn layout
     - the layout viewer: one top cell, the platform's layers only, a label on every port and every shape
       inside the die
   * - LEF
     - ``osmanthus_mhp.lef``
     - the die as its size, the signal pins on M5 and M4, ``VDD`` and ``VSS`` as the M9 straps, and
       obstructions over M1 to M8 with a hole one spacing wide around each pin (``flow/abstract.tcl``)
     - the place-and-route tool with the kit's technology, cell and RAM LEFs
   * - netlist
     - ``osmanthus_mhp.v``
     - the final netlist with scan chains, clock trees and taps, without fill cells
       (``flow/abstract.tcl``)
     - linked against the kit's LEF and Liberty
   * - Liberty
     - ``osmanthus_mhp_CLOCK_SS.lib``, ``_TT.lib``, ``_FF.lib`` for each clock, ``CLOCK`` being
       ``1188mhz`` or ``1300mhz``
     - one timing session per clock and corner on the extracted layout with propagated clocks, from the
       functional constraints at that clock without their input drivers (``flow/timing_views.tcl``)
     - the three corners of one clock beside the kit's Liberty of each corner, on a top that holds the
       macro, with its pins compared to the LEF's
   * - SPEF
     - ``osmanthus_mhp_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted from the final database in one session per corner; the kit has one set of extraction
       rules, so the three agree, and both clocks' Liberty views read them
     - read into each Liberty view's session before the view is written
   * - SDC
     - ``osmanthus_mhp_CLOCK_MODE_CORNER.sdc``, for each clock, mode (``func``, ``shift``) and corner
     - the signed-off constraints at that clock evaluated on the final layout in one session for each
       mode and corner, with that corner's libraries alone and the parasitics that sign-off extracts
       from the final DEF (``flow/view_parasitics.tcl``), and written with every list and clock
       reference resolved and the comments kept (``flow/sdc_views.tcl``)
     - on the linked netlist with every warning counted and compared with the constraints that its
       session applied, then after sign-off against the constraints and reference registers of that
       clock's sign-off run (``make views-budgets LEVEL=...``)
   * - scan listing
     - ``osmanthus_mhp.scan``
     - traced from the final netlist (``scripts/scan_chains.py``): each chain's ports, clock, length and
       inversion, then every flop in shift order with its polarity
     - against the linked netlist's scan flops
   * - spare listing
     - ``osmanthus_mhp.spares``
     - every spare cell and tie cell of the final database with its place and state
       (``flow/spare_listing.tcl``)
     - against the linked netlist's cells and tie nets and the final DEF's placements
   * - pin order
     - ``pins/osmanthus_mhp.pins``
     - ``scripts/pin_order.py`` from the RTL's port list
     - the floorplan, which places the pins from it
   * - slice placement script
     - ``scripts/slice_sites.py``, ``flow/slice_place.tcl``
     - in the repository
     - the floorplan check

The Liberty views leave out the exceptions between the two clocks, which lie inside the macro, so their
internal checks can only be tighter than sign-off's.

Constraints by corner
---------------------

A chip times each corner and mode with its own file, ``osmanthus_mhp_1188mhz_func_SS.sdc`` for the
functional mode at SS at the chip's clock, ``osmanthus_mhp_1188mhz_shift_FF.sdc`` for scan shift at FF,
and so on.
The port budgets of a file count from one reference register for each clock, the register nearest the
mean clock arrival at that file's corner.
Sign-off reads the constraints one corner at a time and picks this register again at each corner, and
the register nearest the mean at one corner can lie more than a picosecond from the mean at another.
A file used at another corner than its own would therefore move every port budget of the clock against
the figures that sign-off used.
Each file is resolved with its corner's libraries alone and on the parasitics that sign-off extracts,
and its header lists each reference register with the clock arrival there in ps.
Where several registers lie equally near the mean, the file may name another register than sign-off,
whose clock arrives at sign-off within 1 ps of sign-off's own.
``make views-budgets`` runs after the sign-off command of a level and fails where a file's reference
register or its clock arrival lies more than 1 ps from sign-off's at that corner.
It also fails where a file's clock periods or ``set_max_delay`` bounds differ by more than 0.01 ps from
the constraints that sign-off read at that level, so a file of the other clock cannot pass for it.
The files read in any SDC reader without files of the sign-off installation.

The core stands inside the die (release figures above), so the rails, the strap ends, their vias
and the cells' own shapes end inside it.
The GDS read-back and the floorplan check (``make final-floorplan``, item "die boundary") both find
every shape of the layout inside the die.

Spare cells
===========

The macro carries clusters of spare cells for metal-only changes, each of fourteen spares and one tie
cell abutted in one row (the specification, section "Spare cells").
Release 1.1 has 89 clusters, and release 2.0 places them again for its own netlist by the same rules.
Every input of a spare is on its cluster's tie net ``spare_cNNN_lo``, which the tie cell
``spare_cNNN_tie`` holds low, and every output is open.
The spares, the tie cells and the tie nets are dont_touch and placed FIRM, and the spare flip-flops are
on no clock tree and no scan chain.

``make views`` lists them in ``osmanthus_mhp.spares``, one line a cell after a comment header, cluster
by cluster with the tie cell first.

.. list-table:: Spare listing
   :header-rows: 1

   * - column
     - content
   * - cluster
     - ``cNNN``, numbered along the lattice rows from the south-west, then the clusters added beside
       the RAMs (``c085`` to ``c088`` in release 1.1)
   * - instance
     - ``spare_cNNN_ROLE`` (``dff0``, ``inv1``, ``tiehi0`` and the like), or ``spare_cNNN_tie``
   * - cell
     - the kit's cell
   * - x, y
     - placement origin in um, as the DEF gives it
   * - orientation
     - DEF orientation
   * - state
     - ``tie`` for the tie cell, ``free`` for a spare with every input on the tie net and every output
       open, ``used`` for a spare that a change has taken

The read-back finds every listed cell in the hand-off netlist with its cell and state and in the final
DEF at its place, and fails on any spare of the netlist or the DEF that the listing lacks.

A metal-only change is made on the final database and keeps every cell where it is and every base
layer.

1. Take the free spares nearest the changed logic from the listing.
2. Disconnect each chosen spare's inputs from its tie net, and connect them and its output to the new
   wiring.
3. Clock a chosen flip-flop from the nearest leaf net of the clock tree.
4. Route the changed nets alone, with every untouched wire kept.
5. Write the views again (``make views``), which lists the taken spares as used.

The checks to run again are equivalence of the changed netlist with the changed RTL, setup and hold at
every corner in both modes with the changed leaf nets, the scan shift simulation, and the test notes.
A spare flip-flop is no scan flop, so the faults of the logic that only it observes are lost to test,
and the test coverage is stated again for the changed layout.

Release 2.2
===========

Release 2.2 is release 2.1's layout, unchanged, signed off at the chip's clock of 1.188 GHz beside the
1.30 GHz grade.
The final DEF is run 10's byte for byte (``make same-layout``), so the GDS, the LEF, the netlist, the
SPEF, the scan and spare listings and the pin-order file are release 2.1's, and so are the outline,
the pins, the register map and ``ID``.
The timing views are written for each clock and named by it.

.. list-table:: Hand-off views by clock
   :header-rows: 1

   * - view
     - chip, 1.188 GHz
     - faster grade, 1.30 GHz
   * - Liberty
     - ``osmanthus_mhp_1188mhz_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``osmanthus_mhp_1300mhz_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - SDC, functional mode
     - ``osmanthus_mhp_1188mhz_func_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``
     - ``osmanthus_mhp_1300mhz_func_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``
   * - SDC, scan shift
     - ``osmanthus_mhp_1188mhz_shift_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``
     - ``osmanthus_mhp_1300mhz_shift_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``
   * - signed off by
     - ``signoff/osmanthus_mhp.toml``, on the requirements' limits
     - ``signoff/osmanthus_mhp_1300.toml``, on the grade's limits
   * - GDS, LEF, netlist, SPEF, scan and spare listings
     - the same files for both clocks
     - the same files for both clocks

The constraint views of the two clocks differ in ``clk_core``'s period and in the bounds of one
``clk_core`` period on the reset pins and the register bridge (section "Timing exceptions").
The port budgets, the reference registers and the clock uncertainties are the same at both clocks,
because the budgets are absolute and the clock trees are the same.
The Liberty views of the two clocks hold the same arcs and differ in their library name, apart from a
rounding of 0.1 fs in ``clk_core``'s minimum period (747.76 ps at SS).
``make views-budgets LEVEL=osmanthus_mhp`` holds each view of the chip's clock, and
``LEVEL=osmanthus_mhp_1300`` each view of the grade, to the clock periods, bounds and reference registers of that clock's sign-off
run, so a view of one clock fails when it is used at the other.

The workload power falls with the clock, and the figures below are estimates for the locked workload
at TT, with the RAMs' typical-only Liberty and the stated RAM power of each level's limits (3.5 mW and
1.5 mW at 1.188 GHz, scaled with the clock to 3.83 mW and 1.65 mW at 1.30 GHz).
The testbench rounds its half period to 1 ps, so the workload runs at 842 ps and 770 ps, which the
power check accepts against the signed-off periods.
The kit's RAM Liberty charges a clock edge in full with the enable low (section "Release 2.1").

.. list-table:: Workload power at TT and static IR drop at each clock (run 11, ``make power-breakdown``, estimate)
   :header-rows: 1

   * - figure
     - 1.188 GHz
     - 1.30 GHz
   * - workload power at TT
     - 41.9 mW
     - 45.8 mW
   * - stated RAM power, added to the six RAMs
     - 17.0 mW
     - 18.6 mW
   * - RAM clock pins, data pins and leakage
     - 5.4 mW
     - 5.8 mW
   * - registers
     - 8.6 mW
     - 9.4 mW
   * - clock gates and clock tree
     - 5.3 mW
     - 5.8 mW
   * - combinational logic
     - 5.4 mW
     - 5.9 mW
   * - of which leakage, cells and RAMs
     - 0.93 mW
     - 0.93 mW
   * - macro drop on VDD, planned at most 1.0%
     - 0.79% (5.52 mV)
     - 0.86% (6.03 mV)
   * - macro drop on VSS, planned at most 1.0%
     - 0.82% (5.75 mV)
     - 0.90% (6.29 mV)

At the chip's clock the macro takes at most 0.82% of the 2% drop limit, which leaves 1.18% to the chip
grid.
A chip that runs the faster grade budgets for the 1.30 GHz column and leaves 1.10% to its grid.

Release 2.1
===========

Release 2.1 is release 2.0 with clock gates added for power, laid out anew with the same flow and plans
as a drop-in for it.
Each RAM clock passes a clock gate of its own that opens only in a cycle in which the RAM is accessed,
and 26 register banks that load rarely take a gate on their load condition (the specification, section
"Clock gating").
The function, the register map and ``ID`` are release 2.0's.

For the chip nothing changes at the pins.

* The outline, the position and layer of every pin, the M9 supply straps and the pin-order file are
  release 2.0's.
  ``make same-abstract`` holds the abstract's size and every pin's direction, use, layer and shapes
  against ``pins/release_2_0.abstract``, written by the same script from release 2.0's abstract, which
  equals release 1.2's.
* The port budgets, the timing exceptions and their reasons, and the clock uncertainties are release
  2.0's, since the constraints are unchanged.
  The clock insertion delays of section "Clocks" are run 10's and lie within 3 ps of release 2.0's.
* The register map and ``ID`` are release 2.0's.

The power that the chip must budget for falls as follows.
The figures are estimates on the locked workload at TT, since the RAMs have typical-only Liberty and a
stated power that the limits add to each RAM.
The kit's RAM Liberty charges a clock edge in full with the enable low, so the saving on the RAM clock
pins (27.9 mW to 4.9 mW) is larger than a RAM in silicon would show: a chip budget that takes its RAM
power from the RAM maker's figures should not count this saving in full.

.. list-table:: Workload power at TT and static IR drop (estimate)
   :header-rows: 1

   * - figure
     - release 2.0 (run 09)
     - release 2.1 (run 10)
   * - workload power at TT
     - 70.1 mW
     - 45.8 mW
   * - stated RAM power, added to the six RAMs
     - 18.6 mW
     - 18.6 mW
   * - RAM clock pins, data pins and leakage
     - 29.0 mW
     - 5.8 mW
   * - registers
     - 10.0 mW
     - 9.4 mW
   * - clock gates and clock tree
     - 6.3 mW
     - 5.8 mW
   * - combinational logic
     - 5.9 mW
     - 5.9 mW
   * - of which leakage, cells and RAMs
     - 0.94 mW
     - 0.93 mW
   * - macro drop on VDD, planned at most 1.0%
     - 0.945% (6.61 mV)
     - 0.86% (6.03 mV)
   * - macro drop on VSS, planned at most 1.0%
     - 0.835% (5.84 mV)
     - 0.90% (6.29 mV)

The drop is set mostly by the RAMs' stated power, which is release 2.0's.
The macro's worse rail drops 0.90% against release 2.0's 0.945%, and the macro draws less current, so a
chip grid that holds its share of the 2% limit with release 2.0 holds it with release 2.1.

``make views`` writes every view of release 2.1 from its own final database and reads each back: the GDS,
the LEF, the netlist, the Liberty and SPEF views at SS, TT and FF, the SDC of each mode and corner with
its port budgets, and the scan and spare listings.
The LEF's pins, layers and size are release 2.0's, and the other views are new with the new layout.

Release 2.0
===========

Release 2.0 runs ``clk_core`` at 1.30 GHz (769.23 ps), where release 1.2 runs it at 1.188 GHz
(841.75 ps).
``clk_fabric`` stays at 400 MHz and scan shift at 100 MHz on both clocks.
Eight lanes then give 10.4 Gsamples/s, 16% above the 8.97 Gsamples/s of three passes over 8K60 4:2:0,
where release 1.2 leaves 6%.
The RTL, netlist and layout are new, but the function is release 1.2's.

For the chip, the clock, the supply current and the clock insertion delays change (section "Clocks"),
and nothing at the pins.

* The outline of 211.842 x 106.380 um, the position and layer of every pin, the M9 supply straps and the
  pin-order file are release 1.2's.
  ``make same-abstract`` (``scripts/abstract_pins.py``) holds the abstract's size and every pin's
  direction, use, layer and shapes against ``pins/release_1_2.abstract``, a table that the same script
  wrote from release 1.2's abstract, and fails on any difference.
  It is one of the own checks of ``make signoff`` and fails on a pin moved by 0.144 um.
* The port budgets are release 1.2's in ns: 340 ps on the stream inputs and outputs, 420 ps on the
  reconstructed template inputs and 1.25 ns each way on AHB, with the same clock uncertainties.
  They count from the mean clock arrival at the registers, which moves with the new trees.
* The register map and ``ID`` are release 1.2's (the interface description, section "Registers").

The current of the RAMs and the logic rises with the clock.
The IR-drop analysis scales the RAM power by 841.75 / 769.23, and the figures below are estimates.
Release 1.2 is release 1.1's layout with 26 spares taken, and the table gives release 1.1's measured
figures.

.. list-table:: Power and static IR drop against release 1.1 (estimate)
   :header-rows: 1

   * - figure
     - release 1.1 (run 07)
     - release 2.0 (run 09)
   * - ``clk_core``
     - 841.75 ps
     - 769.23 ps
   * - RAM power for the IR-drop analysis, each 256x128 and 128x64 RAM
     - 3.5 mW, 1.5 mW
     - 3.83 mW, 1.65 mW
   * - workload power at TT
     - 63.5 mW, of which 43.6 mW in the six RAMs
     - 70.1 mW, of which 47.6 mW in the six RAMs
   * - macro drop on VDD, planned at most 1.0%
     - 0.86% (6.0 mV, at the east template RAM)
     - 0.945% (6.61 mV, at the east template RAM)
   * - macro drop on VSS, planned at most 1.0%
     - 0.76% (5.3 mV, at the east template RAM)
     - 0.835% (5.84 mV, at the east template RAM)

The chip grid carries the same higher current down to the M9 pins, so its drop rises by the same
factor as the macro's, and its 1.0% share of the 2% limit has to be checked again at this current.
For release 2.0, the macro takes 0.945% of the 2%, which leaves 1.055% to the chip grid, so a chip grid that dropped at most 0.96% at the current of release 1.2 stays within it at 1.094 times that current, while one that used its whole 1.0% share then must be checked again (estimate).

``make views`` writes every view of release 2.0 from its own final database and reads each back (section
"Hand-off views"): the GDS, the LEF, the netlist, the Liberty and SPEF views at SS, TT and FF, the SDC of
each mode and corner with its port budgets, and the scan and spare listings.
No view is carried over from release 1.2, whose layout differs, and only the pin-order file is the same
file.

Release 1.2
===========

Release 1.2 is a metal-only change on the routed layout of release 1.1, which keeps its cells, its fill,
its pins and its outline.
Its abstract is the same file as release 1.1's, and the pin-order file is unchanged.
Every other view is written again from the changed layout.

For the firmware and the owner of the neighboring partition it adds the following (the interface
description, section "Halt on a malformed descriptor").

.. list-table:: Register changes of release 1.2
   :header-rows: 1

   * - register
     - field
     - release 1.1
     - release 1.2
   * - ``ID``
     - all
     - 0x4D485031
     - 0x4D485032
   * - ``CTRL``
     - bit 2 ``HALT``
     - reads 0, ignores writes
     - read-write, reset 0: with it set, ``desc_ready`` falls at the edge after a malformed descriptor's
       transfer and stays low while ``ERROR.DESC`` is set
   * - ``STATUS``
     - bit 1 ``HALTED``
     - reads 0
     - ``CTRL.HALT`` and ``ERROR.DESC`` both set

A firmware that writes ``CTRL`` with bit 2 clear sees the behaviour of release 1.1 in every case.
With ``HALT`` set, at most one descriptor is accepted after a malformed one, so the neighbor has to
expect ``desc_ready`` to stay low until the firmware has cleared ``ERROR.DESC`` or ``CTRL.HALT``.

The change flow of release 1.2 (the patches in ``eco/``, its sign-off configuration and its make
targets) is in the tree at commit ``ce10f4f``, which rebuilds release 1.1 as the base and the change on
it.
The spare listing of release 1.2 marks the 26 taken spares as used, the flip-flop under its register
name.
