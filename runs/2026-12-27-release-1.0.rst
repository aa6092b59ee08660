==========================
Release 1.0, run of 1318d68
==========================

.. sectnum::

Run
===

Release 1.0 is one ``make signoff THREADS=8`` from a clean clone of
1318d68 on one machine, started at 06:07 UTC, followed by
``signoff run signoff/jrp.toml --release`` on the same build folder. Every
stage ran from the committed files. The stage times are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Time
   * - Synthesis to detailed placement
     - 14 min
   * - Clock trees
     - 9 min
   * - Global route and its repair
     - 15 min
   * - Detailed route (51 min) and three antenna rounds (32 min)
     - 83 min
   * - ECO stage
     - 17 min
   * - Final database, GDS and views
     - 9 min
   * - Whole sign-off (``--record``, DRC 2,817 s)
     - 47 min
   * - Own checks (18)
     - 47 min

The build took 8,735 s and the whole ``make signoff`` 13,802 s (3 h 50 min). The release sign-off on the same database took
992 s, since a release leaves out the kit's extra DRC rules above 10,000
cells.

Sign-off
========

Both sign-offs ended SIGNOFF FAIL with 25 checks passed. DRC (with and
without the extra rules), LVS, equivalence, gate simulation, routing, grid,
IR drop, power, clocks, crossings, coverage and mutants passed. The
remaining lines are these.

::

    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.021397 ns (at least 0), u_ingress.pending_valid/Q to
                 u_ingress.u_pending_gate.u_gate/GATE; 1 of 24664 endpoints miss, by 0.0214 ns in all
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 11 pins over; worst wire40463/X 326.8 fF (at most 300)
    FAIL  antenna      1 of 2 items passed
            pass nets: 0 nets break an antenna rule
            fail pending/*: nothing fails under the pending row jrp:antenna: remove the row
    FAIL  rebuilt      1 of 5 items passed
            pass views/jrp.lef: equals build/jrp/views/jrp.lef
    SIGNOFF FAIL jrp (not signed off): 25 passed; failed: antenna, slack, electrical, rebuilt, record

The antenna item failed only on its stale pending row. ``rebuilt`` failed
because the committed Liberty views were those of the flow run of 0c4cccb,
and ``record`` because the recorded figures were, too (excepted endpoints
3,904 against 3,902). The views and figures of this run are now committed.

The main figures are given in the following table against the flow run of
0c4cccb after its ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 0c4cccb, after the ECO
     - Release 1.0
   * - Setup WNS, slow, functional
     - +0.003 ns
     - -0.021 ns (1 endpoint)
   * - Hold WNS, fast / typical / slow
     - +0.028 ns / - / -
     - +0.030 / +0.093 / +0.170 ns
   * - Pins over 0.30 pF, slow / typical
     - 28 / 7
     - 11 / 0
   * - Antenna nets
     - 1
     - 0
   * - ``core_clk`` registers at slow, spread
     - 2.976 to 3.441 ns, 0.466 ns
     - 3.151 to 3.416 ns, 0.264 ns
   * - SRAM clock lead at slow
     - 0.573 ns
     - 0.674 ns
   * - Worst clock-path slew, slow / register pin at typical
     - 154 ps / 93.8 ps
     - 155 ps / 85.9 ps
   * - Port skew, ``core_clk`` at slow
     - 0.131 ns
     - 0.123 ns
   * - IR drop, VSS
     - 0.165%
     - 0.162%
   * - Power, typical, workload
     - 70.9 mW
     - 71.2 mW
   * - Cell area, wire
     - 1.296 mm2, 4.78 m
     - 1.304 mm2, 4.79 m
   * - Hold buffers
     - 1.82%
     - 1.81% (3,212)

Causes of the misses
====================

The setup miss is a clock-gating check. The ECO stage's clock trim put two
pads ahead of the ``core_clk`` subtree of ``u_ingress.pending_valid`` in
region west_0, which lifted its launch to 3.431 ns, while the gate's own
clock comes off the unpadded branch. The stage kept the result because every
figure improved (setup -0.230 to -0.021 ns, spread 0.457 to 0.278 ns on its
extraction), and its sizing-only setup repair did not recover the last
21 ps of a path of 28 cells.

::

    [INFO FLW-0105] clock trim: registers 3.025 to 3.482 ns extracted, 34 pad buffers at 34 places lift those before 3.232 ns
    [INFO FLW-0097] eco          func  slow setup WNS  -0.021 TNS   -0.021 (  1)  hold WNS   0.170 ...  cap 11  spread 0.278
    [INFO FLW-0104] ECO kept, better in func/slow/setup_wns, func/slow/setup_tns, func/slow/spread, shift/slow/spread

The 11 capacitance misses are long data nets (``wire*`` buffers of the
global-route repair) whose extracted slow capacitance is above the
global-route estimate that the 25% margin was set against. The margin cut
them from 28 to 11. Buffer splits in the ECO stage, tried on the routed
database of 0c4cccb, cut 28 to 1 but cost setup (-0.028 ns on a split of a
multi-load enable net) and are not in the flow.

Own checks
==========

The own checks of ``make signoff`` on the final database are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Check
     - Result
     - Figure
   * - ``check-approved``, ``check-floorplan``
     - pass
     - no withdrawn cell in any netlist or the final database
   * - ``check-scan-final``
     - pass
     - 9 passed, 0 failed; chains of 1,668 (7) and 93 flops
   * - ``check-four-state-final``
     - pass
     - 21 passed, 0 failed
   * - ``check-hold-buffers``
     - pass
     - 1.81% of cell area in 3,212 hold buffers
   * - ``check-clock-tree``
     - pass
     - ``core_clk`` at slow 3.151 to 3.416 ns (0.264 ns), lead 0.674 ns,
       worst tree slew 155 ps against 160
   * - ``check-clock-detour``
     - pass
     - no clock connection detours over 50 um round an SRAM
   * - ``check-cases``, ``check-simulation-cases``, ``check-own-cases``
     - pass
     - every bad case failed for its planted reason
   * - ``check-mutant-proofs``
     - pass
     - 5 proved, 5 controls told apart (956 s)
   * - ``check-views``
     - pass
     - every hand-off view present and complete
   * - ``accept-top``, ``check-accept-cases``
     - pass
     - the top level accepts the committed views, and fails on both bad
       abstracts
   * - ``clock-image``
     - pass
     - doc/clock_tree.png drawn from the final database
   * - ``check-reset-random``, ``check-reset-random-cases``
     - pass
     - 24 passed, 0 failed; the lost reset failed as it must

``accept-top`` and ``check-views`` judged the views committed at 1318d68,
those of the flow run of 0c4cccb, and the views built here. The views of
this run are committed with its record.

Not run
=======

The kit's extra DRC rules ran in the ``--record`` sign-off only. Density was
not checked. The strict antenna deck of the KLayout rules was not run on the
GDS.
