==========================================
Release 1.3 RTL at the clock tree stage
==========================================

.. sectnum::

Run
===

The RTL of release 1.3 (commit 19a37dc) was built with ``make cts
THREADS=8`` in the project's build folder and then judged with ``make
probe-power PROBE_STAGE=cts``. The flow scripts and constraints are those
of release 1.2. The run stopped at the clock tree stage, as planned, to
judge the gating before routing. Release 1.2's own clock tree database,
from the build of the repeat release run at 1f00de2, was probed in the same
way for the comparison.

The probe simulates the stage's netlist on the workload, reads the
activity into OpenROAD at the typical corner and uses placement estimates
for the wires. On release 1.2 it read 67.58 mW at the clock tree stage and
71.08 mW on the final database with its extracted parasitics, against the
sign-off's 71.22 mW. Its figure at the clock tree stage is therefore about
3.6 mW low, mostly in combinational logic added after the stage.

Result
======

The following table compares the two clock tree databases.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2 (1f00de2)
     - Release 1.3 (19a37dc)
   * - Probe power at the clock tree stage
     - 67.58 mW
     - 45.38 mW
   * - Clock network
     - 24.57 mW
     - 19.28 mW
   * - Registers
     - 20.96 mW
     - 11.41 mW
   * - Combinational cells
     - 10.85 mW
     - 7.61 mW
   * - SRAM macros
     - 11.22 mW
     - 7.09 mW
   * - Synthesized cells, of them flops and clock gates
     - 43,990, 11,797 and 257
     - 44,490, 11,797 and 277
   * - Clock pins in the regions before the tree
     - 1,897
     - 743
   * - Gate copies added by region (FLW-77)
     - 212
     - 223
   * - Arrival pads, rounds 1 and 2 (FLW-85)
     - 494 and 958
     - 501 and 1,069
   * - Setup WNS at slow, placed and clock tree
     - \+0.123 ns and \+0.043 ns
     - \+0.122 ns and \+0.056 ns
   * - Hold WNS at the clock tree stage, slow and fast
     - \+0.250 ns and \+0.100 ns
     - \+0.252 ns and \+0.099 ns

Release 1.2's column is read from the logs of release 1.1's flow in that
build, since release 1.2 was an ECO on release 1.1's final database. The
merged RTL of release 1.2 synthesizes to 43,994 cells.

Findings
========

The registers fell by 9.6 mW, as the analysis of release 1.2 expected:
about 1,100 flops left the ungated clock, and the status, read-data and
beat registers no longer pass the testbench's idle random data to the data
pins behind them. The SRAM figure fell by 4.1 mW because the write data of
the prefetch and cache macros follows the read-data registers, which now
hold between beats.

The clock network fell by only 5.3 mW. The region trees have 743 clock
pins in place of 1,897, but the arrival trim added more pads than
before (1,570 against 1,452), since every new gated branch is later than
the ungated registers beside it and the trim pads the early side. Pads
ahead of a gate run in every cycle. Moving them behind the gates would
save most of their power, but it would bring each gate's clock earlier and
take setup from its enable, so it was not tried in this release.

With the probe's offset of about 3.6 mW, the estimate for the final layout
is about 49 mW, inside the 60 mW limit with 11 mW to spare, and setup and
hold were met at the clock tree stage. The RTL therefore went to the
release run without a second attempt.

Not checked
===========

This run did not route. Its timing is that of the clock tree stage with
placement estimates, and the power is the probe's, not the sign-off's.
