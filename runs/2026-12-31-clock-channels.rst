==============================================
Release 1.5, clock tree channels and pad sharing
==============================================

.. sectnum::

Runs
====

The release run of 3e191fa left 27 ``core_clk`` tree pins over the 160 ps
clock-path limit at slow, each corner measured on its own extraction, 16
clock connections that ran round an SRAM, and 61.622 mW of power against
60 mW. Its build folder was lost with its machine, so it was built again,
the causes were found on that build, and the mends were laid out in one
release run. The runs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Run
     - Commit
     - What it is
   * - Rebuild
     - 54c7b3a
     - ``make signoff THREADS=8`` in a clean clone with an empty build
       folder, stopped in the first pass of the ECO stage once the clock
       tree, global route and routed database had been read; its stage
       figures repeat those of the release run of 3e191fa exactly
       (clock tree +0.037 ns, global route after its repair -0.515 ns)
   * - Trial C
     - the clock tree change of 9a53c37 alone, its ECO change from the
       second ECO pass
     - the rebuild's placement, clock tree stage onwards with
       ``THREADS=6`` (``make finish``) in a clone of its own
   * - Release run
     - 9a53c37, brought to 054bd7b before its clock tree stage and to
       dd3488b before its ECO stage
     - ``make signoff THREADS=8`` in a clean clone beside the project
       folder with an empty build folder, from 31 December 2026,
       05:48 UTC

Causes
======

Tree buffers across an SRAM
---------------------------

On the rebuild's clock tree four buffers of ``clock_region_east_2``
(``clkbuf_1_1_0``, ``clkbuf_3_4_0``, ``clkbuf_3_5_0`` and ``clkbuf_3_6_0``)
and one pad stood at y = 1,022.6 um, in ``east_3``, while every register
below them lay in ``east_2`` (y = 810.1 to 913.7 um). The legalizer had put
them on the nearest free site, which was across the key-store macro
between the two channels, although the channel itself was filled to only
50 to 68%. Their nets ran round the column on 696 to 961 um of Metal5
guides, and the global-route estimate of ``clknet_0_clock_region_east_2_net``
was 0.185 ns at slow. These were the nets over the limit and the detours of
the release run. The clock tree stage now moves every tree cell whose
registers all lie in one channel back into it after each legalization
(Cassowary-JRP Specification, Section Clock distribution).

Trial C moved 5 cells after the tree and 1 after the second trim round.
At global route its worst tree pin was 0.146 ns at slow on the
global-route estimate (rebuild: 0.185 ns), no tree cell stood in another
channel than its registers, and the global route after its repair gave
-0.394 ns (rebuild: -0.515 ns).

A resized buffer moved from its gate
------------------------------------

The ECO stage took ``clkbuf_0_u_cpl_tracker.g_entry[11].status_clk``, the
first buffer behind the status gate of window entry 11, from
``sg13g2_buf_8`` to ``sg13g2_buf_16`` (FLW-111, net at 0.170 ns). It locks
every unchanged cell before legalizing, so the wider buffer itself moved.
In trial C, whose first ECO pass ran the stage's earlier code, it moved
from (1,831.3, 1,139.5) beside its gate to (1,874.2, 1,063.9), 119 um
away; the rebuild's legalization moved one cell 134.4 um. The gate then
drove the wire to the buffer, 0.241 ns at slow in the release run of
3e191fa. A resized clock buffer now
keeps its site and the unchanged cells that it covers move aside
(FLW-130). Applied alone to the rebuild's routed database, the buffer kept
its site, three cells moved aside and the farthest moved 49.6 um.

Power
-----

The workload power probe (``make probe-power PROBE_STAGE=cts``) on the
rebuild's clock tree gave 43.60 mW at typical on the placement estimate,
without the SRAM access power that the sign-off adds (clock 15.50,
sequential 11.89, combinational 8.34, SRAM 7.87 mW). By instance name,
the 2,794 pad buffers of the arrival trim took 5.65 mW and the 3,749 other
tree buffers 8.59 mW. The interpreter's 1,354 flops took 2.36 mW, of which
the 144 flops of the JUMP targets took 0.27 mW.

Of the pads, 961 stood alone ahead of one register, on 233 nets, and 728
of them beside another register of the same net that took the same number
of pads. The trim now puts one chain of pads ahead of each such group
(Section Clock distribution, row Arrival trim). In the release run the
trim placed 1,442 pads (869 and 573 in its two rounds) against 2,794, of
which 817 ahead of no clock gate against 1,207.

Trial C
=======

Trial C ran the channel placement from the rebuild's placement. Its first
ECO pass ran the stage's earlier code, and its second pass the ECO change
of Section `A resized buffer moved from its gate`_. Its figures at slow (flow constraints, ns) were these.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Rebuild (54c7b3a)
     - Trial C
   * - Clock tree stage, setup
     - +0.037
     - -0.457
   * - Global route, after its repair
     - -0.515
     - -0.394
   * - ECO first pass, functional, slow (its extraction)
     - not reached
     - -0.073 (6 endpoints), spread 0.461
   * - Clock detour round an SRAM over 50 um, global route
     - 16 in the release run of 3e191fa
     - none (``scripts/clock_detour.py``)
   * - Tree pins over 160 ps at slow, final layout
     - 27 in the release run of 3e191fa
     - 13, worst 0.224 ns (``scripts/clock_tree.py``)

The clock tree stage's -0.457 ns lay on the enables of the descriptor
cache's tag gates, which the global route stage repaired. The 13 pins over
the limit were the moved buffer of entry 11, its four loads after the
second pass gave the buffer back its smaller size, and the subtree of
``u_interp.g_buffer[1].g_beat[3]``, whose first buffer had moved the same
way. Its fast corner was 0.097 ns at worst and ``cfg_clk`` 0.133 ns at slow.

Both ECO passes of trial C also read an antenna diode on the clock trunk
(``ANTENNA_ROUTE_eco_1_0`` on ``clknet_1_0_0_clock_trunk_hub_net`` in the
second) as a register at 1.492 and 1.019 ns, padded it (99 and 125 pads)
and took the latest register from 3.360 to 3.546 ns. The trim now takes
only register clock pins as sinks (dd3488b), and the release run's clone
was brought to that commit before its ECO stage.

Release run
===========

The release run's stage figures at slow (flow constraints) were these.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Setup WNS
   * - Clock tree stage
     - -0.414 ns (TNS -2.820 ns)
   * - Global route, after its repair
     - -0.536 ns (TNS -4.110 ns)
   * - Global route, after the last repair
     - -0.119 ns (TNS -0.185 ns)

The clock tree stage moved 5 tree cells back into their channel after the
tree and 1 after the second trim round, as in trial C. Its trim measured a
pad delay of 0.132 and 0.128 ns (0.115 and 0.116 ns on the rebuild, whose
pads each drove one register or subtree), and its register arrivals at
slow ran from 2.985 to 3.327 ns (rebuild: 3.008 to 3.193 ns).

The run's ECO stage kept its first pass. Its second pass took the three
SRAM outputs over their capacitance limit and the one clock pad net over
its slew limit below them, but moved
``u_cpl_tracker.u_record_high.u_macro/A_DIN[17]`` from 0.4156 to just over
its 0.4166 ns limit, so the pass was refused as a whole::

   [WARNING FLW-0098] ECO not kept, eco.odb is eco_first.odb: worse than the input in func/slow/slew, shift/slow/slew

``make signoff`` (16,415 s) ended with SIGNOFF FAIL, 27 checks passed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``rebuilt``
     - the run's views differ from the committed ones (those of 3e191fa)
   * - ``parasitics``
     - ``net12166`` partly extracted at every corner
   * - ``electrical``
     - ``u_desc_cache.u_data_high.u_macro/A_DOUT[39]`` at 69.83 fF and
       ``u_desc_cache.u_data_low.u_macro/A_DOUT[51]`` at 69.53 fF against
       64 fF, at slow in both modes
   * - ``goals``
     - passed, power 58.844 mW
   * - ``slack``
     - passed, setup +0.0029 ns, hold +0.0283 ns
   * - ``check-clock-tree``
     - 5 pins over 160 ps at slow, 0.177 ns on the net of
       ``clock_pad_34539898``; fast 0.087 ns, ``cfg_clk`` 0.107 ns at slow
   * - ``check-clock-detour``
     - passed, no detour over 50 um
   * - ``check-jump-pairs``
     - 5.000 cycles per job on the list that starts with JUMP 7
   * - ``accept-top``
     - ``scan_en`` 9.056 ns at the top against 8.282 ns in the block

Three causes lay behind the failures. The second ECO pass split only nets
already over their slew limit, so a pin that the first pass left just
under it could go over once the changed nets beside it were routed. The
extractor left the ``A_BIST_ADDR[0]`` stub of ``net12166``, the tie net of
the key-store SRAM 3's test inputs, apart from the rest of the net, whose
route is whole (LVS clean). The branch starts part way along a Metal2
segment, and the extractor's reordering of the net's wires lost it. Routing
that net alone again on the ECO database gave a connected extraction and
no router violation. The block's port figure for ``scan_en`` took an
antenna diode on its tree as the worst endpoint, whose required time is the
bare 20 ns bound, while the views' arc counts register checks only.

ECO repeat
==========

The ECO stage now splits every net within 5% of its slew limit at slow,
routes again every net whose extraction leaves a pin apart (0f3e5e2), and
the port files take ``scan_en`` at register checks only (f2b57fa).
``make signoff THREADS=8`` was run again in the same clone at 0f3e5e2, which
redid the ECO stage and every stage after it on the run's routed database
(build 3,125 s).

.. code-block:: text

   [WARNING FLW-0132] extraction leaves pins apart on 1 nets, routed again: net12166
   [INFO FLW-0110] capacitance: 32 pins within 3.0% of their limit at slow, 1 within 5.0% of their slew limit
   [INFO FLW-0104] ECO kept, better in func/slow/cap, func/slow/setup_wns, ...
   [INFO FLW-0110] capacitance: 4 pins within 3.0% of their limit at slow, 0 within 5.0% of their slew limit
   [INFO FLW-0111] clock net clock_pad_345_net39895 reached 0.177 ns at slow, driver clock_pad_34539898 made sg13g2_buf_4
   [INFO FLW-0104] ECO kept, better in func/slow/cap, func/slow/setup_wns, ...

The stage figures on its own extraction (functional mode, slow) were these.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Database
     - Setup WNS
     - Capacitance pins
     - Register spread
   * - Routed
     - -0.158 ns (41)
     - 32
     - 0.633 ns
   * - First pass (416 cells, 865 nets)
     - -0.004 ns (1)
     - 4
     - 0.331 ns
   * - Second pass, kept (72 cells, 127 nets)
     - +0.030 ns
     - 0
     - 0.278 ns

The clock tree check passed at every corner in both modes. The worst
``core_clk`` tree pin was 0.149 ns at slow (the input of a buffer behind
the gate of ``u_interp.g_buffer[1].g_beat[1]``), 0.100 ns at typical and
0.087 ns at fast, and the worst ``cfg_clk`` pin 0.107 ns at slow. The
``core_clk`` registers arrived at 3.157 to 3.435 ns at slow (spread
0.278 ns, SRAM lead 0.614 ns), and the ``cfg_clk`` registers at 0.366 to
1.027 ns. No clock connection detoured round an SRAM by more than 50 um.
``scan_en`` reached its last enable 7.951 ns after the pin at slow and
2.922 ns at fast, with 2.374 ns of slack against the 20 ns bound at the
status gate of window entry 30 (12,373 scan flops and clock gates).
``check-jump-pairs`` still gave 5.000 cycles per job on the list that
starts with JUMP 7.

The repeat's sign-off passed 29 checks and failed ``rebuilt`` alone, since
it had started before the views were committed (052ed61). Its figures were
these::

   power_mw=58.999 setup_slack_ns=0.029781 hold_slack_ns=0.032833 cell_area_um2=1.3527e+06 wire_length_um=5.0076e+06
   SIGNOFF FAIL jrp (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

The power breakdown (``make power-breakdown``) gave 14.631 mW for the clock
network (16.847 mW in trial C), 13.148 mW for the registers and 10.808 mW
for the combinational cells, beside 20.412 mW for the SRAMs. The ungated
tree drew 8.79 mW in 1,154 cells and the gated tree 4.57 mW. The own checks
all passed but ``check-jump-pairs``, and the top level accepted the new
views with least margins of +0.0008 ns at slow and +0.0015 ns at fast
(``scan_en`` 9.1235 ns at the top against 9.1325 ns in the block).

Release sign-off
================

With the views and ``runs/signoff.csv`` of the repeat committed,
``signoff run signoff/jrp.toml --release`` at e6aa7c5 on the same build
gave this verdict::

   SIGNOFF PASS jrp: 31 passed; not applicable: frozen, levels, faults

Release 1.5 is signed off. ``make check-jump-pairs`` still fails on the list
that starts with JUMP 7, outside the sign-off.

Clean run
=========

``make signoff THREADS=8`` of 0f3e5e2 in a clean clone beside the project
folder with an empty build folder took 11,268 s (build 8,935 s, with the
release sign-off and other runs beside it). The clone was brought to
6b23124, which changes views and documents only, during its ECO stage.
Its ``routed.odb``, ``eco_first.odb`` and ``final.odb`` have the MD5 sums
of the release run's and its five committed views are equal to them
(``global_route.odb`` differs, as on earlier rebuilds, and the detailed
route is the same). Its sign-off gave SIGNOFF PASS with 30 checks passed,
and of the own checks only ``check-jump-pairs`` failed, on the list that
starts with JUMP 7 (5.000 cycles per job).
