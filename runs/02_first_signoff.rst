=====================================================
Run 02: first routed layout and whole sign-off
=====================================================

Commits: RTL at ``31ec9cb``, flow of ``e2a84ff`` with the M7 strap pitch at 21.6 um.
Stage reached: GDS and the whole sign-off run, verdict SIGNOFF OPEN.

The flow was extended past placement with the clock trees, repair in both modes at the slow and fast
corners, global and detailed routing, an ECO stage, fill and the GDS.
Three problems were met and fixed on the way, before the sign-off run:

- Every detailed route left 174 to 603 router markers at the pin edge of the template RAMs, where a
  via from M5 onto a pin lands against the RAM's own M4 supply strap. A V4 keep-out along that edge
  cleared them all.
- The electrical check failed on 123 ports without a buffer; the ports are now buffered at the
  clock-tree stage.
- Two first stages of the reset synchronizers missed hold by 41 ps in the shift mode only, which the
  flow did not time. The flow now times both modes after the tree, with ``scan_en`` free.

The sign-off command passed 27 checks, among them setup and hold in both modes at SS, TT and FF,
gate-level simulation, equivalence, crossings, DRC, LVS, routing and power.
It failed the static IR drop:

::

   fail drop/VDD: 3.807 % (at most 2), 26.6 mV at u_stats.g_queue[1].u_queue.u_ram.u_macro (205.114, 16.68)
   fail drop/VSS: 3.7279 % (at most 2), 26.1 mV at u_stats.g_queue[1].u_queue.u_ram.u_macro (205.114, 17.064)

The M7 straps that join M6 to the M8 and M9 mesh stood 21.6 um apart, and the last one was at
x = 197.3 um, so both template RAMs and the east 13 um of the core drew their current sideways on M6
from that one column.
The buffer RAMs, which lie under M7 straps, dropped 4.7 mV at most.
A trial with M7 straps every 10.8 um dropped 1.71% on VDD and 1.54% on VSS, with no router marker and
timing met, so the pitch was changed for the next run.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route
     - sign-off
   * - setup WNS (ps)
     - +23.1 SS, +218 FF
     - +15.9 SS, +229 FF
     - +31.0 SS, +180 TT, +236 FF
   * - hold WNS (ps)
     - +16.7 SS, +10.0 FF
     - +22.1 SS, +10.0 FF
     - +22.8 SS, +14.8 TT, +8.3 FF
   * - router markers
     -
     -
     - 0
   * - placed cells
     -
     -
     - 47,390 (7,660 um2, 62.3%)
   * - IR drop
     -
     -
     - 3.81% VDD, 3.73% VSS

About 7,100 of the cells are hold buffers, which come from the 0 ps minimum input delays against the
mean clock arrival, the 5% derates and the RAMs' 50 ps hold requirement.
DRC ran on 49 of the die's 242 windows, as the sign-off command draws them.
