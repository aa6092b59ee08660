==========
Run table
==========

Each run that decided something is listed in the following table, with its
record. Timing is at the slow corner for setup and at both corners for hold.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 2026-12-25-trial-synthesis
     - ad4aaf3
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 875,677 um2 of cells without scan, 42,471 cells
   * - 2026-12-25-mutant-part-select
     - ad4aaf3 to ef753d7
     - function checks
     - none
     - none
     - none
     - none
     - none
     - none
   * - 2026-12-25-first-placement
     - ef753d7, flow a0de450
     - detailed placement
     - +0.047 ns
     - 0
     - +0.030 ns slow, +0.033 ns fast
     - not run
     - not run
     - 1,852,575 um2 placed, 58% of the core
   * - 2026-12-25-first-route
     - ef753d7, flow a0de450
     - detailed route, not extracted
     - -0.898 ns at global route
     - -2074.990 ns at global route
     - +0.056 ns slow, -0.246 ns fast at global route
     - none reported
     - 0 router violations, 47 antenna nets
     - not measured
   * - 2026-12-25-first-route, second route
     - ef753d7, flow 3e60939
     - detailed route with antenna repair, not extracted
     - not extracted
     - not extracted
     - not extracted
     - none reported
     - 0 router violations, 0 antenna nets
     - 2,051,553 um2, 64% of the core
