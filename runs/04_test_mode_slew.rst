=====================================================
Run 04: solver change after the freeze, slew on test_mode
=====================================================

Commits: RTL at ``5b11df8`` (the one change after the freeze), flow of ``a3ba0bf``.
Stage reached: GDS and the whole sign-off run, verdict SIGNOFF FAIL on one check.

The solver change moved the synthesized area from 5,931 to 5,990 um2 of cells, so the outline grew to
211.8 x 106.4 um and every stage was rebuilt.
Timing, IR drop, DRC, LVS, equivalence and the faults all passed, but the electrical check failed:

::

   fail slew/func/SS: 26 pins over; worst g_lane[7].u_lane.u_port_gate.u_icg/SE 0.3369 ns (at most 0.32)
   fail slew/shift/SS: 26 pins over; worst g_lane[7].u_lane.u_port_gate.u_icg/SE 0.3369 ns (at most 0.32)

``test_mode`` drives the test enable of all 185 clock gates.
The flow's functional view holds it constant by case analysis, and repair leaves constant nets alone,
so its fan-out never got a buffer tree; in run 03 the same net had met the limit by chance of placement.
A first fix freed ``test_mode`` beside ``scan_en`` in every repair of the flow.
That cleared the slew (electrical passed), but with the test bypass of the reset synchronizers no longer
constant, the flow's timing view saw the raw ``rst_core_n`` reach every register through the bypass
multiplexer, at -330 ps, and repair spent itself there:

::

   fail setup/func/SS: -0.048451 ns (at least 0), u_solver.held_sum_y[10]$_DFF_P_/QN to u_solver.m1_product_high[26]$_DFF_P_/D; 98 of 20352 endpoints miss

That attempt was stopped before its sign-off ended.
A second attempt lifted the case analysis for the one electrical repair of the clock-tree stage only.
Sign-off then failed exactly as before, with the same 26 pins: the flow's own estimate put the net just
inside its limit (``1 nets meet their limits too narrowly for what routing may add``), and the hold
repair's clean-up removed buffers from nets that it sees as constant.
The clock-tree stage now builds the ``test_mode`` tree with a 20% slew margin, with the case analysis
lifted for that repair only, and marks the tree's buffers and nets as not to be touched, so the timing
repairs keep it; the trial gave a tree of eight buffers with at most 40 pins on a net.
Run 05 is the same netlist with that change.
