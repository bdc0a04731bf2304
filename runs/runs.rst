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
