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
