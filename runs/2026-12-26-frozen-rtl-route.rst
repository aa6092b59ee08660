=====================================
Routing the frozen RTL
=====================================

.. sectnum::

Runs
====

The frozen RTL (16e0f82) was carried through the flow several times while
the flow took the fixes of the first whole sign-off run. Each run used
``make route`` with six or eight OpenROAD threads. The following table gives
what each run reached, from build/jrp/reports/timing_summary.txt and the
global-route log (slow corner for setup, estimated parasitics).

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Flow
     - Change
     - Result
   * - 73d5cb2
     - Metal5 capacitance fitted to extraction at global route
     - Clock tree: setup -0.454 ns, TNS -2,444 ns. Global route stopped
       with congestion in 127 gcells.
   * - 0f39a83
     - SRAM clock taps, clock fanout split, hold margin 0.10 ns,
       routability-driven placement, Metal2 and Metal3 withholding 0.5 and
       0.3
     - Clock tree: setup -0.591 ns after hold repair, 6,516 endpoints on
       scan-enable pins. Stopped.
   * - ce78d22
     - scan_en bounded by half the shift period, test_mode untimed in the
       flow SDC
     - Clock tree: setup +0.048 ns, hold +0.227 ns slow and +0.097 ns fast.
       Global route stopped with congestion in 466 gcells.
   * - 599c409
     - Target density 0.60, Metal2 withholding 0.3
     - Placement did not converge: setup -7.8 ns after repair. Stopped.
   * - af9c014
     - Target density 0.70, Metal2 and Metal3 withholding 0.3 and 0.2
     - Placement +0.085 ns, clock tree +0.048 ns, hold +0.206 ns slow and
       +0.098 ns fast. Global route stopped with congestion in 8 gcells,
       each over by one track.
   * - e16fb37
     - Metal5 withholding 0.05 at global route
     - Global route before repair: setup -3.177 ns, hold -0.210 ns slow and
       -0.349 ns fast, no overflow. Repair reached +0.051 ns setup (790
       endpoints, 38 buffers, 134 resized) and inserted 77 hold buffers,
       -0.227 ns left on a scan link in the tracker. The incremental global
       route of the repaired design then ran for over 50 minutes in maze
       routing and was stopped.
   * - 2bbb334
     - The repaired design is routed again from scratch with 30 congestion
       iterations, and the router takes the last overflow
     - See Section `Final run`_.

Diagnosis
=========

Test controls. The flow SDC leaves ``scan_en`` and ``test_mode`` free, so
that one session repairs the functional and the shift paths. Timed as inputs
on both clocks, ``test_mode`` reached every core reset pin through the reset
bypass under the 7.142 ns cfg-to-core bound, and ``scan_en`` had to reach
every scan flop within a functional cycle. Neither path exists in any sign-off
mode, since both pins are held by case analysis there. The tool's line at the
clock tree:

::

   [INFO RSZ-0094] Found 9916 endpoints with setup violations.
       final | ... |   -0.194 | -146.2 | -478.0 | 6516 | u_cpl_tracker.status_word\[21\]/SCE

``test_mode`` now has no input delay, and ``scan_en`` is bounded by half the
40 ns shift period.

Congestion. The overflow lay in and below the channel of the record pair at
the north end of the east column, where the completion tracker is placed:

::

   violation type: Horizontal congestion
     comment: capacity:23 usage:24 overflow:1
     bbox = (2138.4000, 1296.0000) - (2145.6000, 1303.2000) on Layer -

Metal1 to Metal4 are blocked over the SRAMs, so a channel between the two
macros of a pair is left only at its ends, and only Metal5 crosses the
macros. The tracker grew at the freeze by its one-hot retire pointer and
the registered next-record address. Withholding more of Metal2 (0.5) turned
127 overflowing gcells into 466, and routability-driven placement alone did
not remove them. A target density of 0.60 made the placer inflate the cells
past what the core holds. With Metal2 and Metal3 withholding 0.3 and 0.2,
eight gcells remained over by one track, all horizontal by the record pair,
and Metal5, the only layer over the macros, was given more capacity.

Clock trees. The SRAM clock pins are taken off the tree while it is built
and driven afterwards from a buffer in front of each macro, on a tap of the
ungated tree. The arrivals at the clock tree of the ce78d22 run are given in
the following table (ns, estimated parasitics).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow, late (min / mean / max)
     - Fast, early (min / mean / max)
   * - 11,676 core_clk flops
     - 2.620 / 2.971 / 3.220
     - 1.102 / 1.339 / 1.521
   * - 10 SRAMs
     - 2.273 / 2.339 / 2.405
     - 1.049 / 1.094 / 1.140
   * - 93 cfg_clk flops
     - 1.020 / 1.041 / 1.061
     - 0.402 / 0.416 / 0.430

The SRAMs are clocked 0.63 ns ahead of the mean register arrival at slow.
Twelve buffers were added where the tree builder left a clock net over the
fanout limit of 8.

Final run
=========

The run of flow 2bbb334 started from the clock tree of the e16fb37 run. The
fresh global route of the repaired design ended with congestion, as the
flow now allows:

::

   [WARNING GRT-0115] Global routing finished with congestion.
   1,395 gcells over capacity: 967 by one track, 310 by two, 124 by three to seven
   [INFO GRT-0012] Found 250 antenna violations.
   [INFO GRT-0015] Inserted 134 diodes.

The overflow lies between x = 1,500 and 1,900 um and y = 1,100 and
1,400 um, around the record pair. The repair of antennas then reroutes the
nets of the new diodes incrementally, and that maze route had not ended
after 15 minutes when the session's time ran out. No detailed route,
extraction or sign-off run was made on the frozen RTL.

Next steps
==========

The completion tracker (5,317 cells, 1,756 flops, 64 gated status clocks)
sits in and below the channel of the record pair, which is open only at its
ends, at the north edge of the die. The capacity there does not survive
timing repair. The candidates, to be judged at global route, are:

* the record pair moved down from the north edge, so that the tracker can
  spread north of it and the channel is open on more sides;
* a partial placement blockage over the record-pair channel, so that only
  the macro-facing registers sit in it. One trial with a 40% density limit
  over the channel (not committed) placed and built its clock trees (setup
  -0.574 ns, hold +0.200 and +0.099 ns), but its first global route had not
  ended after 30 minutes, against 9 minutes without the blockage, and was
  stopped. It is not a fix as tried;
* one tie cell shared by up to eight nearby reset pins of flops without
  reset, which saves about 4.6% of the cell area, much of it in the
  tracker's status array.

The incremental global route after repair must end before detailed routing
starts, and its run time is the first thing to watch.
