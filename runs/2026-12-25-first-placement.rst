==========================================
First placement at 7.142 ns
==========================================

.. sectnum::

Run
===

``make place`` with eight OpenROAD threads on the RTL of commit ef753d7 and
the flow of commit a0de450: synthesis onto the approved list, floorplan with
the macros and pins placed by query, scan flop swap, power grid, global
placement, eight chains stitched by location, then detailed placement and
repair at the slow and fast corners. Clocks are ideal at this stage; the
constraints are the functional ones with scan_en and test_mode left free.
Stage times were 3 s (floorplan), 1 s (scan), 2 s (power grid), 110 s (global
placement), 6 s (stitch) and 87 s (repair and detailed placement).

Floorplan
=========

The outline was sized from the synthesized area at 53% starting
utilization, with every flop counted at the scan flop's 64 um2. The floorplan
check gives the following lines.

::

   pass outline aspect: core 2323.20 x 1368.36 um, 1.698:1, long side east-west
   pass floorplan utilization: 52.9% (1007002 um2 of cells with scan flops, 675657 um2 of macros)
   pass every flop is a scan flop: 11330 scan flops
   pass chain 0 on one clock: core_clk, 1606 flops
   pass chain 7 on one clock: cfg_clk, 93 flops
   pass core_clk chains balanced: 1605 to 1606 flops
   119 passed, 0 failed

The die is 2346.24 x 1391.04 um. After repair the placed design area is
1,852,575 um2, 58% of the core.

Timing
======

The worst slack after each step is given in the following table, from
build/jrp/reports/timing_summary.txt.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS slow
     - Setup TNS slow
     - Hold WNS slow
     - Hold WNS fast
   * - Chains stitched
     - -0.267 ns
     - -5.363 ns
     - -0.679 ns
     - -0.282 ns
   * - repair_design
     - -0.631 ns
     - -83.152 ns
     - -0.679 ns
     - -0.282 ns
   * - repair_timing, setup
     - +0.047 ns
     - 0
     - -0.679 ns
     - -0.282 ns
   * - Placed (hold repaired)
     - +0.047 ns
     - 0
     - +0.030 ns
     - +0.033 ns

The trial goal (setup WNS no worse than -0.36 ns at the slow corner with scan
flops, clock gates, 5% OCV and 0.21 ns uncertainty) is met with ideal clocks.
The hold figures rest on ideal clocks and say little until the tree is built.

What was not checked
====================

Timing here has no clock tree, no extracted parasitics and no shift mode
run. The clock tree and routing scripts were tried after this run: at global
route the slow corner fell to -1.72 ns setup, and -0.90 ns after repair, so
the clock tree and routing are not closed (see the pending list).
