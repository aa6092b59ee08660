=========================================
Frozen RTL: routed and signed off whole
=========================================

.. sectnum::

Runs
====

The frozen RTL (16e0f82) was carried from a clean clone through
``make signoff`` (flow b687c8f). The clone was made at b3c6db9 and took the
three later flow commits by ``git pull`` while it ran; the content stamps
reran each stage whose inputs those commits changed (global route, then
route). Synthesis to the clock tree ran with 4 OpenROAD threads, global
route onwards with 8; a scratch run of the same flow with 6 threads gave the
same slack at every stage up to global route. That clone reached the
41st iteration of detailed routing, with one router violation left, when
its machine was replaced and the run ended; its figures up to global route
are those below. The whole run was then repeated from a new clean clone at
b687c8f with 8 threads at every stage (section Release run). The following
runs decided the flow.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Flow
     - Change
     - Result
   * - 2bbb334 with the router's default congestion iterations
     - The second global route of the repaired design with 50 congestion
       iterations, not 30, on the old floorplan (clock tree of the e16fb37
       run)
     - Pin access 234 s, first route 110 s, repair 642 s. The second route
       had not ended after 28 minutes and was stopped.
   * - b3c6db9
     - Record pair channel 80 um instead of 140 um
     - Placement +0.115 ns, clock tree +0.004 ns setup and +0.188 / +0.100
       ns hold. First global route 76 s, no overflow; second route 81 s, no
       overflow. Setup -0.589 ns after the repair at global route.
   * - d4f206b
     - A last incremental repair round (design, setup, hold) on the clean
       global route, before detailed routing
     - Trial on the b3c6db9 route: 22 s, setup +0.023 ns.
   * - b687c8f
     - The last round bounds slew at 1.0 ns
     - Setup +0.056 ns, hold +0.260 ns slow and +0.033 ns fast; the seven
       SRAM input slew misses cleared (next section).

Diagnosis
=========

Congestion. The congestion report of the 2bbb334 run named the tracker's
status array and its retire selection in every overflowing gcell:

::

   violation type: Horizontal congestion
     srcs: ... net:u_cpl_tracker.entry_status\[1141\]$_DFF_P_.Q ...
           net:clknet_2_2__leaf_u_cpl_tracker.g_entry\[35\].status_clk ...
     comment: capacity:29 usage:30 overflow:1
     bbox = (1584.0000, 1231.2000) - (1591.2000, 1238.4000) on Layer -

The record pair stands against the north edge, so its channel is open only
at its west and east ends: Metal1 to Metal4 are blocked over the SRAMs and
Metal5 runs east-west. At 140 um the channel held 100 um of rows, which the
placer filled with the tracker's status array, and every wire from there to
the rest of the block left by those two ends. At 80 um the channel holds 40 um
of rows, enough for the SRAM pins' first stage and the clock buffers in front
of the macros, and the tracker is placed in the 188 um between the record
pair and the key pairs, where vertical wires are free.

Setup at global route. The first global route reads 4 ns worse than the
clock tree. The worst path of the b3c6db9 run, reported at the clock tree
(placement parasitics) and after the first global route:

::

   placement    _46865_/Y (sg13g2_nor2_1)  fanout 2  0.016 pF  ...  slack +0.668 ns
   global route _46865_/Y (sg13g2_nor2_1)  fanout 2  0.197 pF  ...  slack -4.046 ns

The driver stands at (520, 389) um, below the descriptor-cache pair, and its
loads at (518, 658) and (510, 661) um, in that pair's channel. The placement
estimate runs the wire straight through the lower SRAM; the router goes round
by an end of the channel, about 1 mm. Every pair's channel is such a pocket,
and the repair at global route buffers these nets.

SRAM input slew. After the repair at global route, seven SRAM enable and
address pins were over their 0.60 ns limit, for example:

::

   u_key_store.g_macro[0].u_sram.u_macro/A_MEN    0.60    0.71   -0.12 (VIOLATED)

   4    0.23    1.45    1.18    6.25 ^ place29071/X (sg13g2_buf_1)
   2    0.03    0.53    0.81    7.06 v _52995_/Y (sg13g2_nand2b_1)
                0.71    0.00    7.06 v u_key_store.g_macro[0].u_sram.u_macro/A_MEN

The gate that drives the pin has a light load; its input slew of 1.45 ns
comes from a buffer within its own Liberty limit of 2.51 ns, which
repair_design leaves alone. A design-wide bound of 1.0 ns in the last repair
round resized 492 cells and added 336 buffers, and no SRAM pin was left
over.

Overflow record. The router writes its congestion report only when overflow
is left, so the last global route now runs without ``-allow_congestion``,
catches GRT-0116 and writes build/jrp/reports/global_route_overflow.txt;
route.tcl stops unless it reads ``overflow none``. Both refusals were seen:
a missing record (FLW-0061, on the first pass of this clone, whose global
route predated the record) and a record of overflow written into a scratch
copy (``[ERROR FLW-0062] the global route is not clean: overflow 3 gcells:
GRT-0116``).

Clock-net capacitance
=====================

After the last repair round two core_clk buffers of the top levels of the
tree were over the SDC's design-wide capacitance limit of 0.30 pF (the
limit is set for the SRAM outputs, whose views give theirs in farads):

::

   clkbuf_4_11__f_core_clk/X               0.30    0.43   -0.13 (VIOLATED)
   clkbuf_4_14__f_core_clk/X               0.30    0.31   -0.01 (VIOLATED)

Both are sg13g2_buf_16, whose own Liberty limit is 4.8 pF. The tree builder
judged its wires by the placement estimate; clkbuf_4_11 at (1801, 548) um
drives four leaf buffers, one of them at (1655, 1104) um, 560 um away, and
the global route goes round the east SRAM column. Two fixes were tried on
copies of the release run's global route database, in scratch sessions with
4 threads, and neither went into the flow:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Attempt
     - Result
   * - A twin of the buffer on its input net, placed at the centre of the
       half of the loads farther from it, so that no sink gains a stage;
       repeated while a clock driver is over the limit (in the global route
       stage, since the resizer in the same session stopped with EST-0104
       on the new nets)
     - The long wire moved up the tree: clkbuf_3_5_1 then drove 0.49 pF,
       clkbuf_3_5_0 0.46 pF and clkbuf_2_2_0 0.34 pF, and after four passes
       two clock nets were still over. The latest register arrival rose from
       3.266 to 3.328 ns at slow (global route estimate).
   * - A repeater (sg13g2_buf_16, insert_buffer) halfway to the far half of
       the loads, before the last repair round (the first try stopped with
       signal 8 in dpl::Opendp::pointOffMacro, since no detailed placement
       had run in that session; a detailed placement ahead of it cured that)
     - No clock net over the limit after one pass and no electrical miss
       after the repair round; setup +0.006 ns (was +0.056), hold +0.021 ns
       at fast (was +0.033). But the repeated branch holds the latest
       registers already: the key store's key_data and the dispatcher's
       pack_key_q moved from 0.420 to 0.523 ns after the mean core_clk
       register arrival, beyond the 0.5 ns that sign-off allows a register
       on a port path.

The two capacitance misses therefore stay in the release run; a fix must
take the far leaf buffers onto an earlier branch rather than add a stage.

Release run
===========

A clean clone of b687c8f ran ``make signoff THREADS=8`` from 09:48 UTC.
Each stage gave the same slack as the earlier clone, which had run with 4
threads up to the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Stage
     - Start (UTC)
     - Result
   * - synthesis to scan
     - 09:48
     - 43,990 cells; scan 11,769 flops
   * - global placement, stitch
     - 09:49
     - 6 min
   * - placement
     - 09:55
     - setup +0.115 ns, hold +0.034 / +0.024 ns
   * - clock tree
     - 09:56
     - 14 buffers added for the fanout limit; mean register arrival 2.763
       ns, SRAM target 2.163 ns; setup +0.004 ns, hold +0.188 / +0.100 ns
   * - global route
     - 09:58
     - pin access 131 s, first route 72 s (setup -4.046 ns), repair to
       483 s, second route 94 s with no overflow, antenna repair 39 s;
       setup -0.589 ns, hold +0.243 / -0.012 ns
   * - route: last repair round
     - 10:09
     - setup +0.056 ns, hold +0.260 / +0.033 ns; no electrical miss but the
       two clock buffers of the previous section
   * - route: detailed route
     - 10:12
     - 37,711 violations after iteration 0, 887 after 5, 177 after 9, 7
       after 17, 2 from 21, 1 from 33; iteration 41 took 28 minutes and
       left none. 2 h 54 min in all, 10 h 57 min of CPU.
   * - route: antennas
     - 13:06
     - 166 nets and 178 pins over the antenna ratio after detailed routing,
       although the global route stage had repaired antennas with a ratio
       margin of 20; 311 diodes inserted. The second detailed route started
       from 2,443 violations (816 after iteration 4, 156 after iteration 7
       at 13:56, 22 at 14:21, 8 from 14:55 to iteration 41 at 15:20). The
       run had not ended when this record was last changed; it would run
       to iteration 64, and a third antenna round if antennas remain.

Routing time. Most of the detailed route is in its tail: from iteration 21
the router worked on one or two violations with one thread, about two
minutes an iteration, and each antenna round reroutes from thousands of
violations, because the diodes move cells. Diodes placed at global route
with a larger ratio margin, and the platform's lighter layer adjustments
(0.65 on Metal2, 0.5 on Metal3), are the next steps to judge at global route.
