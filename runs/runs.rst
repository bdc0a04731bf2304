====
Runs
====

One row per run that decided something; each run's record is beside this table.
Slack is at the slow corner in ps; hold is at the fast corner once a clock tree exists.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area um2
   * - 01
     - c0db796
     - detailed placement
     - +22.3
     - 0
     - -11.6 (no tree)
     - 37 tracks (estimate)
     - not routed
     - 12,886
   * - 02
     - e2a84ff
     - GDS, sign-off OPEN (IR drop)
     - +31.0
     - 0
     - +8.3
     - 0
     - 0
     - 13,840
   * - 03
     - e73eb4a
     - GDS, sign-off PASS
     - +35.4
     - 0
     - +10.9
     - 0
     - 0
     - 13,916
   * - 04
     - a3ba0bf
     - GDS, sign-off FAIL (slew on test_mode)
     - +35.9
     - 0
     - +6.0
     - 0
     - 0
     - 13,840
   * - 05
     - 2af8fc1
     - GDS, sign-off PASS
     - +41.4
     - 0
     - +7.0
     - 0
     - 0
     - 13,830
   * - 06
     - e049a86
     - GDS, sign-off PASS, release bars PASS
     - +24.4
     - 0
     - +6.1
     - 0
     - 0
     - 13,469
   * - 07
     - cdc5c9e
     - GDS, sign-off PASS, release bars PASS
     - +38.7
     - 0
     - +8.1
     - 0
     - 0
     - 13,589
   * - 08
     - ce10f4f
     - metal-only change on run 07, GDS, sign-off PASS, release bars PASS
     - +38.7
     - 0
     - +7.9
     - 0
     - 0
     - 13,589
   * - 09a
     - 6c97ea9
     - 1.30 GHz, release 1.2's RTL and flow; GDS, slack group
     - +5.0
     - 0
     - +8.3
     - 0
     - not judged
     - not measured
   * - 09b
     - 1853f62 and the clock-tree change of 0900ae1
     - 1.30 GHz; GDS, slack group
     - +28.0
     - 0
     - +8.4
     - 0
     - not judged
     - not measured
   * - 09c
     - 0900ae1
     - 1.30 GHz; GDS, sign-off FAIL (test=malformed in the sign-off simulator, record), utilization target missed
     - +33.5
     - 0
     - +8.5
     - 0
     - 0
     - 13,680
   * - 09d
     - 33d6ecd
     - 1.30 GHz; GDS, slack group; scan chains broken by the reorder after the tree
     - +19.0
     - 0
     - +8.3
     - 0
     - not judged
     - not measured
   * - 09
     - 5b0831e
     - 1.30 GHz, GDS, sign-off OPEN on four simulator rows, release bars FAIL on the same
     - +21.5
     - 0
     - +8.3
     - 0
     - 0
     - 13,596
   * - 09, testbench's phase read
     - layout 5b0831e, testbench a7f13d7, rebuilt clean by 63e52b8
     - 1.30 GHz, GDS, sign-off PASS, and PASS with the release bars
     - +21.5
     - 0
     - +8.3
     - 0
     - 0
     - 13,596
   * - 10a
     - 33eda61
     - 1.30 GHz, RAM clock gates; GDS, trial groups (power 47.4 mW)
     - +18.9
     - 0
     - +8.2
     - 0
     - not judged
     - not measured
   * - 10b
     - 6d5e3a3
     - 1.30 GHz, RAM and bank clock gates; GDS, trial groups (power 46.4 mW)
     - +20.5
     - 0
     - +7.9
     - 0
     - not judged
     - not measured
   * - 10c
     - 673e73f
     - 1.30 GHz; GDS, sign-off stopped at an ERROR of the rtl check (gated arrays read as a memory);
       seeds 2 and 3 at +26.7 and +9.6
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
     - not measured
   * - 10
     - 3367759, recorded at 46c31c6
     - 1.30 GHz, release 2.1, GDS, sign-off PASS (power 45.8 mW); seeds 2 and 3 at +25.1 and +25.1
     - +30.1
     - 0
     - +8.2
     - 0
     - 0
     - 13,526
   * - 11
     - 8bf2dd7, faults mended at 732b7bb
     - release 2.2, run 10's layout rebuilt from synthesis (same final DEF); the grade's sign-off PASS,
       the chip clock's sign-off FAIL on a fault entry that the command does not take (goals), all else
       passed, its faults 7 of 7 after the fix; power 41.9 mW at 1.188 GHz
     - +102.6 at 1.188 GHz, +30.1 at 1.30 GHz
     - 0
     - +8.2
     - 0
     - 0
     - 13,526

Releases
========

A release names the commit whose flow made its layout and the commit whose ``make signoff`` from a
clean checkout rebuilt every stage and gave the same sign-off figures.
To build a release again, check out the second commit and run ``make signoff``.

.. list-table::
   :header-rows: 1

   * - release
     - run
     - layout commit
     - rebuilt by a clean ``make signoff`` of
     - verdict
   * - 1.0
     - 06 (`record <06_closure.rst>`__)
     - ``e049a86``
     - ``f8c55a5`` and ``535e045``
     - SIGNOFF PASS, with the release bars
   * - 1.1
     - 07 (`record <07_release_1_1.rst>`__)
     - ``cdc5c9e``
     - ``162f902``
     - SIGNOFF PASS, with the release bars
   * - 1.2
     - 08 (`record <08_release_1_2.rst>`__)
     - ``ce10f4f`` (change on the layout of release 1.1)
     - ``ce10f4f``
     - SIGNOFF PASS, with the release bars
   * - 2.0
     - 09 (`record <09_release_2_0.rst>`__)
     - ``5b0831e``; testbench's phase read ``a7f13d7``
     - ``63e52b8`` (``dc4a35a`` before the testbench change, SIGNOFF OPEN on four simulator rows)
     - SIGNOFF PASS, with the release bars
   * - 2.1
     - 10 (`record <10_release_2_1.rst>`__)
     - ``3367759``
     - ``46c31c6``
     - SIGNOFF PASS, with the release bars
   * - 2.2
     - 11 (`record <11_release_2_2.rst>`__)
     - ``3367759``, release 2.1's; reset rule of the gates ``f9ef13f``
     - ``f9ef13f`` (``abf87d6`` before the reset rule change)
     - SIGNOFF PASS at both clocks, with the release bars
