==================================
Run 05: whole sign-off, PASS
==================================

Commit: ``2af8fc1``, with the RTL at ``5b11df8`` (the freeze at ``31ec9cb`` with one change after it)
and the flow with the ``test_mode`` tree of run 04's fix.
Stage reached: GDS, hand-off views and the whole sign-off run with the project's own checks, by
``make signoff --record``, verdict SIGNOFF PASS.

The ``test_mode`` net now has a tree of eight buffers with at most 40 pins a net, and the electrical
check passes in both modes.
Every other check passed as in run 03, and the run wrote ``runs/signoff.csv`` for later runs to be
compared against.

::

   PASS  electrical   13 of 13 items passed, 115 s
   PASS  slack        36 of 36 items passed, 119 s
   SIGNOFF PASS osmanthus_mhp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS scan-sim
   PASS reset-sim
   PASS slvt_share 9.1% (4322 of 47423 cells, limit 32%)
   PASS core_outline 211.842 x 106.380 um, 1.991:1, long edge north (target 2:1 within 5%, long edge north)
   PASS start_utilization 54.00% (5989.8 um2 of cells and 6179.7 um2 of RAMs in 22535.8 um2, target 54% within 0.5 points)
   PASS template_latency 16 cycles, largest of 11 runs (run.test=workload.log, limit 24)
   PASS slice placement: 5584 registers in their lane columns, at most 0.00 um from their sites (limit 2.0 um)

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 05
   * - setup WNS, func (ps)
     - +35.4 SS, +197 TT, +253 FF
     - +41.4 SS, +190 TT, +250 FF
   * - hold WNS (ps)
     - +26.8 SS, +17.5 TT, +10.9 FF
     - +21.5 SS, +14.1 TT, +7.0 FF
   * - IR drop VDD / VSS
     - 1.71% / 1.54%
     - 1.72% / 1.52%
   * - placed cells
     - 48,470
     - 47,423
   * - cell area (um2)
     - 7,736
     - 7,650
   * - clock skew, port skew (ps)
     - 22.6, 12.6
     - 19.2, 10.1
   * - power, workload at TT (mW)
     - 64.2
     - 63.9
   * - DRC, router markers
     - 0, 0
     - 0, 0

The record check was not applicable in this run, because ``--record`` writes the figures instead of
comparing them.
DRC ran on the windows that the sign-off command draws, the RAMs are black boxes for DRC and LVS, and
power and IR drop rest on the RAMs' stated power and typical-only Liberty, so they are estimates.
The sign-off's RTL comparison rested 1,252 of 30,242 points, in the lane products, on random simulation.

A second ``make signoff`` from a clean clone of commit ``2af8fc1`` rebuilt every stage from synthesis
and gave the same verdict, with the record check passing against ``runs/signoff.csv``
(``SIGNOFF PASS osmanthus_mhp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels``);
the lock check was not applicable there only because that clone had no locked limits beside it.
