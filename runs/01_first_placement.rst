==========================================
Run 01: first synthesis and placement
==========================================

Commits: RTL at ``a06a2c6``, flow at ``c0db796``.
Stage reached: detailed placement, with the 17 scan chains stitched.

The first synthesis of the whole RTL at eight lanes gave 36,271 cells with 9,244 registers, 15.2% of
them SLVT, and 5,737 um2 of standard-cell area.
Eight lanes is the planned count and the most that the requirements accept, and the cell count after
placement (37,550 without the 4,534 tap cells) lies below the planned size of about 49,000, before the
clock tree and hold buffers, so the lane count stays at 8.

The outline follows from that area: (5,737 + 6,180) / 0.54 = 22,068 um2 at 2:1 gives a core of
209.6 x 105.3 um.
The four 256x128 RAMs with their channels and halos take 115 um of the south edge, so lanes 5 to 7
start at the first RAM's channel and are 34.7 um wide, and lanes 0 to 4 are 12.6 um wide.

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - global placement
     - detailed placement
   * - setup WNS at SS, ideal clocks (ps)
     - -119.6
     - +19.4
     - +22.3
   * - setup TNS (ps)
     - -1,032
     - 0
     - 0
   * - hold WNS before the clock tree (ps)
     -
     -
     - -11.6
   * - design area with macros (um2)
     - 11,791
     - 12,875
     - 12,886
   * - utilization
     - 54% (planned)
     -
     - 58.5%

The synthesis figures are the tool's own estimate before repair.
The worst paths there started at ``reftpl_valid`` and ``rectpl_valid``, which reach the template beat
and queue counters through about 450 ps of logic behind 340 and 420 ps of input delay, and at the
solver's numerator and reciprocal product stages, which took 805 to 850 ps of logic before repair.
Repair during placement closed both, but with little margin for the clock tree, so the valid inputs are
to be registered before any logic and the two solver stages split.

The global-route estimate after placement used 19.6% of the routing resources, with 37 overflowing
tracks on 32 edges and a worst spot of 98% near the top of lane 7.
Placed lane column utilization was 38% to 46% for lanes 0 to 4 and 46% to 57% for lanes 5 to 7; the
south part of lanes 0 to 4 stays almost empty, because their logic clusters around the fixed slice
registers.
Every floorplan check passed, the placed netlist was proved equivalent to the RTL with scan enable held
low, and the early sign-off passed its tap rule but failed on three exceptions in the functional
constraints that had no written reason.

Not checked in this run: hold after a clock tree, routing, power and IR drop, and the shift mode's hold
repair, because the functional constraints hold ``scan_en`` low during placement.
