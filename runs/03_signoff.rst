==================================
Run 03: whole sign-off, PASS
==================================

Commits: RTL at ``31ec9cb`` (the freeze), flow and configuration of ``e73eb4a`` with the two fault
entries corrected as below.
Stage reached: GDS, hand-off views and the whole sign-off run with the project's own checks, by
``make signoff``, verdict SIGNOFF PASS.

Run 02 had failed the IR drop at 3.81%.
With the M7 straps every 10.8 um the drop fell to 1.71% on VDD and 1.54% on VSS.
The first sign-off of the new layout then failed only on its pending rows, which had nothing left to
cover, and on two of the four deliberate faults, for reasons in their entries: the scan fault's damaged
netlist was not copied into the fault's project copy, which the sign-off command leaves out for built
files over 1 MB unless the fault names them, and the reset fault's expected message also appeared in
the clean run's summary line.
The scan fault now names the netlist it needs, the reset fault expects
``unknown control output: ahb_hreadyout``, and the pending rows were removed.
That run also wrote ``runs/signoff.csv``, against which this run's figures were compared.

::

   PASS  slack        36 of 36 items passed, 176 s
   PASS  clocks       16 of 16 items passed, 624 s
   PASS  ir           2 of 2 items passed, 492 s
   PASS  drc          3 of 3 items passed, 430 s
   PASS  mutants      2 of 2 items passed, 449 s
   PASS  faults       4 of 4 items passed, 90 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS osmanthus_mhp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS scan-sim
   PASS reset-sim
   PASS slvt_share 9.0% (4345 of 48470 cells, limit 32%)
   PASS core_outline 211.896 x 105.840 um, 2.002:1, long edge north (target 2:1 within 5%, long edge north)
   PASS start_utilization 54.00% (5930.6 um2 of cells and 6179.7 um2 of RAMs in 22427.1 um2, target 54% within 0.5 points)
   PASS template_latency 16 cycles, largest of 11 runs (run.test=workload.log, limit 24)
   PASS slice placement: 5584 registers in their lane columns, at most 0.00 um from their sites (limit 2.0 um)
   PASS final-floorplan

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - setup WNS, func (ps)
     - +31.0 SS
     - +35.4 SS, +197 TT, +253 FF
   * - hold WNS (ps)
     - +8.3 FF
     - +26.8 SS, +17.5 TT, +10.9 FF
   * - IR drop VDD / VSS
     - 3.81% / 3.73%
     - 1.71% / 1.54%
   * - placed cells
     - 47,390
     - 48,470
   * - cell area (um2)
     - 7,660
     - 7,736
   * - clock skew, port skew (ps)
     - 21.9, 12.5
     - 22.6, 12.6
   * - power, workload at TT (mW)
     - 64.0
     - 64.2
   * - DRC, router markers
     - 0, 0
     - 0, 0

The sign-off ran DRC on 49 of the die's 242 windows, as it draws them, and took the RAMs as black boxes
for DRC and LVS.
Power and IR drop rest on the RAMs' stated power and their typical-only Liberty, so they are estimates.
The sign-off's RTL comparison proved 29,027 of 30,281 points and rested 1,254, in the lane products, on
random simulation.
