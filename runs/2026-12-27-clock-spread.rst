=================================
Clock spread on the routed layout
=================================

.. sectnum::

Cause
=====

The flow run of 0c4cccb left the ``core_clk`` registers 0.466 ns apart at
the slow corner on its final layout (``make check-clock-tree``: 2.976 to
3.441 ns), against 0.32 ns on the placement estimate of the clock tree stage
and 0.38 ns on the global-route estimate. The clock tree is the same in all
three databases. Its pins were timed with the clock tree check's own walk,
Liberty and functional constraints, once on each estimate and once on the
check's extracted SPEF of the final layout, and the arrivals were compared
pin by pin.

Below the leaf buffers the estimate holds: the leaf cell and wire delays
differ from the extracted ones by 5 ps and 2 ps (standard deviation over
the registers). The error lies between the region roots and the leaf
buffers, in the Metal4 and Metal5 nets that the ``sg13g2_buf_8`` and
``sg13g2_buf_16`` stages drive. Their extracted ground capacitance is about
0.08 to 0.10 fF/um everywhere, but their coupling to the signal wiring
depends on the region, as the following table shows with the change of
the delay from each region root to its registers.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 22 24

   * - Region
     - Registers
     - Coupling of the upper clock nets (fF/um)
     - Their total capacitance (fF/um)
     - Root to register, extracted less estimated (ns)
   * - east_3
     - 1,001
     - 0.127
     - 0.207
     - +0.098
   * - east_2
     - 649
     - 0.113
     - 0.193
     - +0.066
   * - west_1
     - 756
     - 0.107
     - 0.187
     - +0.066
   * - west_3
     - 535
     - 0.091
     - 0.173
     - +0.031
   * - middle_1
     - 1,296
     - 0.057
     - 0.154
     - +0.023
   * - east_4
     - 190
     - 0.075
     - 0.156
     - +0.015
   * - west_2
     - 215
     - 0.066
     - 0.149
     - +0.003
   * - middle_2
     - 768
     - 0.048
     - 0.141
     - +0.001
   * - middle_0
     - 1,344
     - 0.038
     - 0.130
     - -0.016
   * - east_1
     - 467
     - 0.056
     - 0.141
     - -0.041
   * - east_0
     - 1,415
     - 0.033
     - 0.124
     - -0.055
   * - west_0
     - 3,040
     - 0.046
     - 0.134
     - -0.059

The channels between facing SRAMs (east_2, east_3, west_1, west_3) carry the
dense signal wiring into the macros, and their clock wires couple to it.
The open regions at the south edge carry little. The estimate gives every
clock wire 0.145 fF/um, so the trim balanced the tree for a uniform wire
that the layout does not have. For example, the net that
``clkbuf_0_clock_region_east_2_net`` drives runs 452 um on Metal5 and
extracts at 107.6 fF (82.4 fF of it coupling) against 68.4 fF estimated,
while the net of the ``clock_region_west_0`` root extracts at 23.5 fF with
no coupling against 40.6 fF.

No estimate in the flow sees coupling, so neither a better wire constant
nor a trim on the global route would have predicted the extraction. The
following table gives the error of each estimate as the extracted arrival
less the estimated one, over the registers of the final layout.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Estimate
     - Deviation (ns)
     - 1st to 99th percentile (ns)
   * - Placement, platform clock wire (as the trim sees it)
     - 0.053
     - -0.170 to +0.044
   * - Global route, Metal5 at 1.84e-4 pF/um
     - 0.053
     - -0.185 to +0.029
   * - Placement, clock wire 1.2 ohm/um and 0.150 fF/um
     - 0.054
     - -0.086 to +0.133
   * - Placement, clock wire 0.65 ohm/um and 0.160 fF/um
     - 0.055
     - -0.084 to +0.140

A constant moves the mean but not the spread of the error.

Fix
===

The ECO stage trims ``core_clk`` again on the extracted parasitics of the
routed layout, ahead of its timing repair (Cassowary-JRP Specification,
Section Clock distribution). Each subtree whose earliest register is more
than 0.25 ns before the latest gets ``sg13g2_buf_2`` pads ahead of it,
as high in the tree as they fit without passing the latest register. The
register spread at slow is now one of the ECO's figures, so a result that
spreads the clock further is refused.

The first ECO run with the trim stopped at its fillers. The antenna round
of the ECO had placed three diodes after the session's detailed placement,
and the placer, which keeps the rows as it last read them, laid fillers over
them (DPL-0033). A session that placed ``test_diode`` the same way showed
the overlap, and a second ``detailed_placement`` ahead of the fillers
cleared it without moving a cell. The ECO and the route stage, which places
diodes after its last repair in the same way, now place again ahead of the
fillers and stop if a routed cell would move.

Result
======

The ECO stage with the trim ran at 4 threads on a copy of the routed
database of the flow run of 0c4cccb (``make eco``, 45 min, two detailed
routes of the changed nets, the second after one diode round). It was kept:

::

   [INFO FLW-0105] clock trim: registers 3.029 to 3.528 ns extracted, 161 pad buffers at 161 places lift those before 3.278 ns
   [INFO FLW-0095] ECO changes 170 cells (170 new or resized, 0 moved) and 245 nets, 221 of them clock nets
   [INFO FLW-0097] eco          func  slow setup WNS   0.015 TNS    0.000 (  0)  hold WNS   0.163 TNS    0.000 (  0)  slew  1  cap 28  spread 0.311
   [INFO FLW-0097] eco          func  fast setup WNS   2.230 TNS    0.000 (  0)  hold WNS   0.016 TNS    0.000 (  0)  slew  0  cap  0
   [INFO FLW-0104] ECO kept, better in func/slow/setup_wns, func/slow/setup_tns, func/slow/spread, shift/slow/spread

The figures of the ECO's spread line use the slow SPEF with 12% more
capacitance. The clock tree check on the ECO's database gave the following,
against the final layout of the flow run of 0c4cccb and the estimates of
its clock tree and global route stages (same walk and constraints).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure, ``core_clk`` at slow
     - Clock tree, placement estimate
     - Global route estimate
     - Final layout, 0c4cccb
     - ECO with the trim
   * - Registers, min to max (ns)
     - 3.139 to 3.461
     - 3.131 to 3.512
     - 2.976 to 3.441
     - 3.179 to 3.479
   * - Spread (ns)
     - 0.323
     - 0.380
     - 0.466
     - 0.300
   * - SRAM lead over the mean register (ns)
     - 0.592
     - 0.616
     - 0.573
     - 0.686
   * - Worst clock-path slew (ps)
     - 153
     - 146
     - 154
     - 154
   * - Worst register or SRAM clock-pin slew at typical (ps)
     - not timed
     - not timed
     - 93.8
     - 93.8

The ECO kept setup at +0.015 ns at slow (+0.003 ns in the ECO of the flow
run) and hold at +0.016 ns at fast (+0.028 ns), +0.082 ns at typical and
+0.163 ns at slow. Hold buffers are 3,223, 1.82% of the cell area
(``scripts/hold_buffer_area.py``). The 28 capacitance violators and the
antenna net of the input remain, and no new one was added.

The SRAM lead grew by 0.11 ns, because the trim lifts whole early regions
(west_0 with 3,040 registers among them) while the SRAM taps stay. It is
within the 0.6 +- 0.1 ns target, with 14 ps to spare.

Not done
========

The clock tree and global route stages are unchanged, so their figures are
those of the flow run of 0c4cccb. The ECO's database was not taken through
the finishing stage or the sign-off, and the route stage's new placement
ahead of the fillers has been run only in a test session, not in a route.
The cause itself, the coupling of the clock wires in the SRAM channels,
could be reduced by giving those wires wider spacing, which would need a
detailed route to judge and was not tried.
