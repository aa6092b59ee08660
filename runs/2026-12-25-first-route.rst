==========================================
First clock tree and route
==========================================

.. sectnum::

Run
===

The placement of the first-placement record was carried on with
``make cts``, ``make global_route`` and ``make route`` (flow of commit
a0de450, eight threads). This run made no sign-off database: parasitics
were not extracted, no GDS was streamed and the sign-off command was not run
on it.

Result
======

The worst slack after each step is given in the following table, from
build/jrp/reports/timing_summary.txt (estimated parasitics at global route).

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS slow
     - Setup TNS slow
     - Hold WNS slow
     - Hold WNS fast
   * - Clock tree, before repair
     - -1.389 ns
     - -1910.050 ns
     - -0.280 ns
     - -0.252 ns
   * - Clock tree, repaired
     - -0.182 ns
     - -153.050 ns
     - +0.029 ns
     - +0.026 ns
   * - Global route
     - -1.718 ns
     - -461.515 ns
     - -0.227 ns
     - -0.381 ns
   * - Global route, repaired
     - -0.898 ns
     - -2074.990 ns
     - +0.056 ns
     - -0.246 ns

Detailed routing converged to no router violation:

::

   [INFO DRT-0199]   Number of violations = 24003.
   [INFO DRT-0199]   Number of violations = 7178.
   [INFO DRT-0199]   Number of violations = 5842.
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 4687746 um.
   [INFO ANT-0002] Found 47 net violations.

Signals use Metal2 to Metal5 and nothing is drawn on TopMetal1 or TopMetal2 by
the router. 47 nets still break the antenna rule after the repair at global
route.

Diagnosis
=========

The worst paths at global route fall in two groups:

::

   slack    startpoint            endpoint                          cells logic
   -0.898   u_interp.exec_q/CLK   u_interp.cmd[57]/D                  24    11
   -0.765   u_interp.exec_q/CLK   u_interp.operation_q[12]/D          21     9
   -0.709   dsp_ready             u_dispatch.dsp_data[32]/D           25     9
   -0.692   u_interp.exec_q/CLK   u_interp.key_req_address[12]/D      20     9

The interpreter's execution state fans out to the command, operation and key
request registers through about 20 cells, and its flops sit 100 to 200 um
from their loads. ``dsp_ready`` arrives 3.2 ns after the edge and steers the
output register, the pack register and the beat counter, which takes 20 to
25 cells once buffered across the east edge.

Second route
============

flow/route.tcl was changed to repair antennas after detailed routing, in up to
three rounds of ``repair_antennas`` and ``detailed_route``, and to place fill
after the router. The next run ended with:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 2051553 um^2 64% utilization.

Timing of that routed database was not extracted in this run.

Next steps
==========

Both groups need RTL changes: the interpreter's command outputs registered
one step earlier from a decoded copy of the execution state, and
``dsp_ready`` used only as the enable of the output register behind a
two-entry skid buffer, so that no other logic depends on it in the same
cycle. These are the first items of the next pass.
