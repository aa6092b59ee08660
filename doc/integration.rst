=================================
Cassowary-JRP Integration Notes
=================================

.. sectnum::

Block
=====

The ``jrp`` block is delivered as a hard macro with GDS, an abstract LEF,
Liberty timing views and SPEF at the slow, typical and fast corners, a
netlist and its pin order. It connects the job-ring DMA, the AXI4
interconnect, the eight cipher engines and the output-ring writer of the
chip. Its ports, formats and registers are given in the Cassowary-JRP
Interface Specification, and its function, timing and floorplan in the
Cassowary-JRP Specification.

The die is 2,364.48 x 1,402.38 um. The block uses Metal1 to Metal5 for
signals and its grid, and TopMetal1 for its supply pins, and leaves
TopMetal2 to the chip.
Its pins stand on the technology LEF's routing grid from the block's origin,
so the block is placed on a 3.36 um grid (a multiple of the 0.48 um and
0.42 um track pitches).

The measured figures in these notes come from release 1.5, the 160 MHz
grade (``core_clk`` at 6.25 ns), from its release run of 9a53c37 in a clean
clone with an empty build folder, whose ECO stage and later stages were run
again at 0f3e5e2 on the same routed database: its final layout, the
hand-off views written from it, its own clock, scan and hold-buffer checks,
and the sign-off of that layout. Release 1.5 is signed off (README,
Status). Where a figure comes from an earlier release, its run is named.
Release 1.3, the 140 MHz grade, is signed off on its release run of
f948063, and its figures are given in the Cassowary-JRP Release Notes.
Figures that rest on an abstract or a typical-only SRAM model are
estimates, as listed in Section `Estimates`_.

Pins
====

The pins are grouped by edge as listed in the following table. The budgets
are the share of the period outside the block, with external drivers of
``sg13g2_buf_2`` strength on every input, clocks included.

.. list-table::
   :header-rows: 1
   :widths: 10 32 16 14 28

   * - Edge
     - Interfaces
     - Budget
     - Load
     - Connected to
   * - West
     - ``s_desc_``, ``m_axi_``
     - 2.9 ns
     - 10 fF
     - Ring DMA (abutting), AXI4 interconnect
   * - East
     - ``dsp_``, ``sts_``
     - 3.2 ns
     - 20 fF
     - Engine cluster, across a channel
   * - North
     - ``m_cpl_``
     - 3.9 ns
     - 30 fF
     - Output-ring writer, across the die
   * - South
     - ``csr_``, clocks, resets, ``scan_``, ``test_mode``
     - 8.0 ns (``csr_``), 20% of the chain clock's period (``scan_``)
     - 10 fF
     - Register master, clock and reset sources, test controller

The pin order is the block's own and is carried in the abstract. Each group
is spread evenly over its span of the edge in the order below, buses in
index order. West and east pins are Metal3 and run south to north, and north
and south pins are Metal4 and run west to east. The spans are given in the
following table as distances along the edge from the die's south-west
corner.

.. list-table::
   :header-rows: 1
   :widths: 10 56 18 16

   * - Edge
     - Group, in order
     - Span (um)
     - Pins
   * - West
     - ``s_desc_tvalid``, ``tready``, ``tlast``, ``tdata[63:0]``
     - 196 to 617
     - 67
   * - West
     - ``m_axi_arvalid``, ``arready``, ``arid``, ``arlen``, ``arsize``,
       ``arburst``, ``araddr``
     - 673 to 870
     - 59
   * - West
     - ``m_axi_rvalid``, ``rready``, ``rlast``, ``rid``, ``rresp``,
       ``rdata``
     - 898 to 1,346
     - 137
   * - East
     - ``dsp_valid``, ``ready``, ``last``, ``engine``, ``credit``,
       ``data``
     - 168 to 1,010
     - 142
   * - East
     - ``sts_valid``, ``ready``, ``data``
     - 1,122 to 1,346
     - 26
   * - North
     - ``m_cpl_tvalid``, ``tready``, ``tlast``, ``tdata``
     - 993 to 1,371
     - 67
   * - South
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[3]``, ``scan_out[3]``
     - 95 to 851
     - 8
   * - South
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - 946 to 1,088
     - 4
   * - South
     - ``cfg_clk``, ``cfg_rst_n``, ``scan_in[7]``, ``scan_out[7]``,
       ``csr_req``, ``we``, ``ack``, ``err``, ``addr``, ``wdata``,
       ``rdata``
     - 1,135 to 1,466
     - 82
   * - South
     - ``scan_in[4]``, ``scan_out[4]`` to ``scan_in[6]``, ``scan_out[6]``
     - 1,561 to 2,270
     - 6

The status pins are at the north end of the east edge, beside the tracker.

Port budgets as met
===================

The block's own slack at its ports, in functional mode with the parasitics
of each view's corner and the block's derates, is given in the following
table (setup at slow, hold at fast, worst timed port of each interface).
These are run figures of the final layout of release 1.5 (release run of
9a53c37, ECO stage and later of 0f3e5e2), taken from the port files that
``make views`` wrote in that run
(``views/jrp_slow_ports.txt`` and ``views/jrp_fast_ports.txt``), which list
every port.

.. list-table::
   :header-rows: 1
   :widths: 16 18 33 33

   * - Interface
     - Budget
     - Setup slack at slow
     - Hold slack at fast
   * - ``s_desc_``
     - 2.9 ns
     - 1.381 ns (``s_desc_tvalid``)
     - 0.123 ns (``s_desc_tvalid``)
   * - ``m_axi_``
     - 2.9 ns
     - 0.840 ns (``m_axi_arready``)
     - 0.036 ns (``m_axi_rdata[104]``)
   * - ``dsp_``
     - 3.2 ns
     - 0.295 ns (``dsp_ready``)
     - 0.055 ns (``dsp_ready``)
   * - ``sts_``
     - 3.2 ns
     - 1.208 ns (``sts_valid``)
     - 0.123 ns (``sts_data[18]``)
   * - ``m_cpl_``
     - 3.9 ns
     - 0.156 ns (``m_cpl_tready``)
     - 0.119 ns (``m_cpl_tready``)
   * - ``csr_``
     - 8.0 ns
     - 10.104 ns (``csr_req``)
     - 0.124 ns (``csr_wdata[1]``)
   * - ``scan_in``, ``scan_out``
     - 20% of the chain clock's period
     - 3.497 ns (``scan_in[2]``)
     - 0.080 ns (``scan_in[5]``)
   * - ``core_rst_n``, ``cfg_rst_n``
     - 5.0 ns maximum delay
     - 4.592 ns (``core_rst_n``)
     - no hold check
   * - ``scan_en``
     - 20.0 ns maximum delay, 20% of the ``core_clk`` period outside
     - 9.133 ns (against the bound)
     - 0.098 ns

Every budget is met. The 25 inputs that reach no register (24 bits of
``s_desc_tdata`` and ``m_axi_rresp[0]``) and the 32 outputs driven by tie
cells (18 bits of ``m_cpl_tdata`` and 14 of the ``m_axi_`` read address
channel) have no timed path. The sign-off of the same layout, with
extracted parasitics at every corner and 5% OCV, met setup (+0.0298 ns at
slow) and hold (+0.0328 ns at fast) in both modes.

Clocks
======

``core_clk`` (160 MHz, 6.25 ns, in the 160 MHz grade, and 140 MHz,
7.142 ns, in release 1.3) and ``cfg_clk`` (50 MHz, 20.0 ns) are
asynchronous to each other. Every path between them is bounded by one
``core_clk`` period (Cassowary-JRP Specification, Section Crossing bound).
In shift mode both run at 25 MHz (40 ns).
``core_clk`` enters at x = 963.26 um and ``cfg_clk`` at x = 1,137.02 um on the
south edge. Each clock is taken to be driven by an ``sg13g2_buf_2``, and the
block holds every clock-tree pin, its clock ports included, to 160 ps of
transition at the slow corner, so the chip must deliver each clock with at
most 160 ps at the pin at slow.

The insertion delays from each clock pin to the register clock pins, and
the lead of the SRAM clock pins over the mean register arrival, are given in
the following table. They are run figures of the final layout of release
1.5 (release run of 9a53c37, ECO stage and later of 0f3e5e2) (``make
check-clock-tree``, each corner on its own extraction, functional and shift
mode alike).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` registers, min, mean, max
     - 3.157, 3.266, 3.435 ns
     - 1.974, 2.050, 2.147 ns
     - 1.314, 1.378, 1.442 ns
   * - ``core_clk`` SRAM lead
     - 0.614 ns
     - 0.390 ns
     - 0.261 ns
   * - ``cfg_clk`` registers, min, mean, max
     - 0.366, 0.871, 1.027 ns
     - 0.227, 0.544, 0.641 ns
     - 0.150, 0.360, 0.426 ns

The port budgets count from the clock arrival at the register pin nearest
the mean of each clock, which the views' port files give at their head
(``core_clk`` 2.874 to 3.177 ns at slow, 1.217 to 1.345 ns at fast,
``cfg_clk`` 0.822 to 0.909 ns at slow, 0.337 to 0.373 ns at fast, early to
late). The ``core_clk`` register spread of 0.278 ns at slow is within the
specification's aim of about 0.3 ns. The ``cfg_clk`` spread of 0.661 ns at
slow is over it (release 1.3: 0.109 ns). The ``csr_`` ports keep more
than 10 ns of setup slack at the 20 ns period, the sign-off's setup and hold
figures include every ``cfg_clk`` path, and the README lists the spread as
open.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each must
be held low for at least 8 ``cfg_clk`` cycles (160 ns) with both clocks
running, alone or together with the other, and either may be released
first. Assertion needs no clock, and neither pin has a hold relation to
either clock. Inside the block each pin reaches its synchronizer, and in
test mode every register, within 5.0 ns. Each is released through a two-stage
synchronizer, so the ports of that domain stay not ready for two edges of
its clock after the pin rises. A register access that starts within 5
``cfg_clk`` cycles after ``core_rst_n`` rises may still end with
``csr_err``.

``core_rst_n`` must also reset the job-ring DMA, the AXI4 interconnect port of
the block, the eight engines and the output-ring writer. The block drops every
transfer in flight on a core reset, withdraws any beat it is offering, and
restarts its sequence numbers, credits and window. A component that kept its
state through the reset would deliver stale beats, statuses or credits to the
new state. The block ignores credit pulses and takes no status word during
the reset, but it cannot recognize such traffic once the reset has ended.

``cfg_rst_n`` resets only the cfg side of the register port. The register
master is reset with ``cfg_rst_n`` or abandons an access in flight when it
asserts, because no ``csr_ack`` is given for that access.

Engine obligations
==================

Each engine connected to the dispatch bus must:

* take a message only when it has buffer space for it, which the block
  guarantees by its credits as long as the CREDIT register of the engine does
  not exceed that space,
* return one credit, a one-cycle pulse on its ``dsp_credit`` bit, for each
  message it has taken,
* send exactly one status word for each message without abort, after the
  message's last beat was accepted, carrying the message's window tag,
* discard a message that has abort set in beat 3, return its credit and send
  no status for it, and
* send no status word for a tag it does not hold.

The block detects a stray status word only when the entry it names is free,
done or aborted one cycle after the word is sampled. A stray word for a tag
that has just been allocated again completes the new job with the wrong
status. The 4-bit credit counter of an engine stops at 15 in release 1.2, and
a credit returned at 15 is dropped. Release 1.1 wraps the count to 0 instead,
so with that release an engine must never return more credits than messages.

Software writes CREDIT_e only while engine e has no message in flight, and
invalidates the cache (CONTROL.INVALIDATE) before it reuses a changed key or
shared-descriptor address.

Register port
=============

The register port runs on ``cfg_clk``. The master raises ``csr_req`` with the
address, write flag and write data, holds them until ``csr_ack`` is high for
one cycle, drops ``csr_req`` in the next cycle and keeps it low for at least
one cycle before the next request. An access ends with ``csr_err`` when the
address is unlisted or misaligned, when it writes a read-only register, or
when it is not to ID and the core is in reset or has just left it. A read of
ID works in every state.

Power and supplies
==================

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide, one
VDD and one VSS strap in every 75.6 um: 31 VDD straps at x = 61.48 um and
every 75.6 um after it, and 31 VSS straps at x = 23.68 um and every 75.6 um
after it, each running across the block from south to north. TopMetal2 is
left entirely to the chip, and the block has no shape on it.

The static IR drop of at most 2% per rail inside the block is analysed with
feed points only where the chip's TopMetal2 straps cross the block's
TopMetal1 straps, so the block's figure holds only with that connection.
The chip's TopMetal2 power straps are taken to run east-west over the block
at a pitch of 302.4 um, VDD at y = 75.6 um and VSS half a pitch above
(y = 226.8 um), each connected to every TopMetal1 strap of its net that it
crosses. That gives 155 VDD and 124 VSS feed points.

The chip's straps must keep the kit's wide-metal spacing. Where a TopMetal2
line is wider than 5.0 um and runs beside another for more than 50 um, the
two must be at least 5.0 um apart (TM2.bR), in straps and rings alike. At
the assumed positions a VDD and a VSS strap are 151.2 um apart centre to
centre, so straps up to 146 um wide keep the rule. The project's acceptance
of the abstract (``make accept-top``) places 10 um straps at these positions,
141.2 um apart, routes to every pin and measures the spacing against the
kit's rule.

The drops of the chip and the block add. The sign-off of release 1.5
measured 0.076% on VDD (0.91 mV) and 0.085% on VSS (1.02 mV) inside the
block at the workload's power (run figure, estimate),
so the chip's network down to the crossings may drop up to 1.8% for 2% at
the cells.

The power of release 1.5 is 59.0 mW at the typical corner (1.20 V, 25 C),
with the switching activity of the testbench's sustained workload run
(``+test=workload``, one job every 4 cycles on hits) at 160 MHz and 50 MHz,
on the final netlist with its parasitics (sign-off of release 1.5). It counts every SRAM access at its Liberty energy: the sign-off's
power table weights the SRAM enables as independent and misses 12.7 mW of
access power, which ``[power] macro_mw`` adds (Cassowary-JRP
Specification, Section SRAM access power). Release 1.3 drew 47.3 mW by its
sign-off's table at 140 MHz, and 58.7 mW with its accesses counted. It is a
run figure and an estimate. Its parts are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Release 1.5, 160 MHz (mW)
     - Release 1.3, 140 MHz (mW)
   * - Clock network
     - 14.6
     - 19.7
   * - Registers
     - 13.1
     - 11.6
   * - Combinational cells
     - 10.8
     - 8.9
   * - SRAM macros, as the power table weights them
     - 7.7
     - 7.2
   * - SRAM accesses that the table misses
     - 12.7
     - 11.4
   * - Leakage
     - 0.02
     - 0.02
   * - Total with the SRAM accesses counted
     - 59.0
     - 58.7

The read-data, status and descriptor-beat registers load only on their
handshakes, so the block's power does not depend on what a bus drives while
its valid is low. The SRAM part counts each macro's clock energy from the
duties of its enable, read and write pins taken as independent, which reads
the access energy low. The entries that add the rest are one mean per
macro, derived at 6.25 ns, so they hold for the 160 MHz grade only.

The activity comes from a simulation without cell delays, so glitch power is
left out.

Timing views
============

The Liberty views (``views/jrp_slow.lib``, ``views/jrp_fast.lib``) are
written from the final layout with the parasitics of their corner. The kit
has one set of extraction rules, so the slow corner takes 12% more and the
fast corner 12% less capacitance than that nominal extraction, as the block's
sign-off extraction counts its corners, and the SPEF of each corner carries
those values. The setup, hold and clock-to-output arcs of the views include
the derates that the block was signed off with (0.95 early and 1.05 late, on
clock and data). The slow view carries the late clock-to-output and the fast
view the early one. Each view states derates of 1.0 in an ``ocv_derate``
group of the cell, so the chip applies no derate of its own to the block.
Port budgets count from the block's register clock arrival given at the
head of ``views/jrp_slow_ports.txt`` and ``views/jrp_fast_ports.txt``, which
also list the block's own slack at every port. A top level that drives each
input with an ``sg13g2_buf_2`` and loads each output with its budget's load
agrees with those figures within the tolerance of the Cassowary-JRP
Specification (Section Timing views), which is 0.028 ns for a typical data
input and 0.095 ns for a north output at slow. The figures for the reset
inputs, which the block bounds by a maximum delay, are not comparable with
the block's.

``scan_en`` is held at 0 in functional mode, so the timing model alone would
give it no arc. Its setup and hold against ``core_clk`` and against
``cfg_clk``, whose flops and clock gates it also enables, are found with that
case analysis lifted, in the same way and with the same derates as the other
inputs' arcs, and are added to both views. The port files give its slack
against the bound of Section `Scan and test mode`_, together with that bound
and its input delays, and the acceptance times it at the top in the same way.

``VDD`` and ``VSS`` are ``pg_pin`` groups at the corner's voltage, and every
signal pin names them as its related supply pins. Every signal pin carries a
``max_transition``, taken from the pins that the port meets inside the block,
as the following table gives.

.. list-table::
   :header-rows: 1

   * - Pins
     - Limit at slow and fast
     - Source
   * - Data inputs
     - 2.4651 to 2.5074 ns
     - the kit's limit on the input buffer's pin (2.5074 ns, the top of its
       characterization), less the slew that the net to that pin adds
   * - Reserved inputs that reach no pin (25)
     - 2.5074 ns
     - the cell library's default limit
   * - ``core_clk``, ``cfg_clk``
     - 0.1568 to 0.1586 ns
     - the constraints' clock-path limit of 0.160 ns, less the slew that the
       net to the first clock buffer adds
   * - Outputs
     - 2.5074 ns
     - the kit's limit on the output pin of the driving buffer (270) or tie
       cell (32), which the block's slew check applies

The setup and hold values of the inputs are scalars, found with the
``sg13g2_buf_2`` driver of the block's constraints. A slower edge within the
limit is accepted by the block's cells, but those values do not cover it. The committed views
are those of release 1.5, whose port figures are
given in Section `Port budgets as met`_.

Scan and test mode
==================

The block has 8 scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``,
listed in the following table with the lengths of release 1.5 (``make
check-scan-final``, every chain shifted and compared on the final netlist).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Shift clock
     - Length
   * - 0 to 6
     - ``core_clk``, 25 MHz
     - 1,689 flops each, 1,688 in chain 6
   * - 7
     - ``cfg_clk``, 25 MHz
     - 93 flops

The 11,915 scan flops of the netlist are all in the chains. In shift mode
``scan_en`` and ``test_mode`` are both 1 and both clocks run at 25 MHz.
``scan_en`` also enables every clock gate so that every flop shifts.
``scan_in`` and ``scan_out`` are timed on their chain's clock in both modes,
with 20% of its period outside the block on each side, and ``scan_en`` must
settle within 20 ns, half the shift period. ``test_mode`` bypasses both reset synchronizers, so the
reset pins reach the flops directly and must be held high during shift and
capture. ``test_mode`` is held at 0 in functional operation. The SRAM macros
are outside the chains, their BIST inputs are tied low inside the block, and
no memory test is provided.

The 20 ns bound is the flow constraints' ``set_max_delay 20.0 -from
scan_en``, counted from the edge of ``core_clk`` that launches ``scan_en``,
with 20% of the clock's period as its input delay. ``make check-scan-enable``
times it on the final layout in shift mode with the case analysis on
``scan_en`` lifted, at the slow and fast corners with the parasitics of each
corner's view. It fails when a scan flop or clock gate is reached after the
bound or is not timed from ``scan_en``. The endpoint count, the worst slack
and the delay from the pin to the last enable at each corner are those that
this check reports on the final layout. On the final layout of release 1.5
(release run of 9a53c37, ECO stage and later of 0f3e5e2) ``scan_en``
reaches all 12,373 enables (11,915 scan flops and 458 clock gates) at
most 7.951 ns after the pin at slow and 2.922 ns at fast, and the least
slack against the bound is 2.374 ns at slow, at the status gate of window
entry 30.

Estimates
=========

The following figures rest on an abstract or a typical-only model of the
SRAMs and are estimates:

* power (59.0 mW), whose SRAM part comes from the typical-corner Liberty
  views of the macros, and the activity of a simulation without delays,
* static IR drop (0.076% and 0.085%), computed at that power with each
  SRAM's current drawn through its supply pins, since the macros are
  abstracts without their internal grid, and
* DRC and LVS, which are clean with each SRAM taken as the kit's black box,
  so the macro interiors are not checked.

Timing through the SRAMs uses the kit's Liberty views of the macros at the
slow, typical and fast corners and is not counted as an estimate.
