==========================
Release 1.3 release runs
==========================

.. sectnum::

Run
===

``make signoff THREADS=8`` ran in a clean clone of 81abb67 beside the
project folder, with ``build/`` linked to an empty cache folder, from 17:55
to 20:34 on 28 December 2026 (9,544 s: build 7,189 s, sign-off 2,355 s with
the two groups of own checks beside it). At 18:33, during the build's
global placement, the clone was fast-forwarded to e5f3aae, which changes
only documents and ``tests/proofs/mutant_proofs.py``, so that the own
checks ran that commit's mutant proofs. RTL, constraints and flow scripts
are those of 81abb67. CI ran beside the build for its first 17 minutes.

Result
======

The sign-off gave SIGNOFF OPEN: 29 checks passed and the one open check was
``rebuilt``, which ``tb/pending`` lists because the committed views are
still release 1.2's. Of the 24 own checks 23 passed and
``check-clock-tree`` failed::

    core_clk func/slow  11676 registers  min 3.189  mean 3.367  max 3.533
                        skew 0.344  lead 0.756  slew 0.176  limit 0.160  over 4  fail
    clock_tree: FAIL func/slow core_clk: slew 0.176 ns over 0.160 at macro_clock_buffer_1/A (stage_input)
    clock_tree: FAIL func/slow core_clk: slew 0.175 ns over 0.160 at clock_pad_67037489/X (stage_output)

The sign-off's main figures are given in the following table against
release 1.2's release run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3, this run
   * - ``power_mw``
     - 71.22
     - 47.29
   * - ``clock_power_mw``
     - 24.81
     - 19.61
   * - ``sequential_power_mw``
     - 21.08
     - 11.59
   * - ``combinational_power_mw``
     - 14.06
     - 8.93
   * - ``macro_power_mw``
     - 11.28
     - 7.16
   * - Setup slack, func slow
     - \+0.0199 ns
     - \+0.0275 ns
   * - Hold slack, fast
     - \+0.0316 ns
     - \+0.0404 ns
   * - Synthesized cells (``synth_cells``)
     - 43,962
     - 44,462
   * - Cell area
     - 1,304,180 um2
     - 1,308,993 um2
   * - Wire
     - 4.80 m
     - 4.87 m
   * - Static IR drop, worst rail
     - 0.162%
     - 0.161%
   * - Hold buffers (``make check-hold-buffers``)
     - 1.81%
     - 1.81% (3,225 buffers)

DRC (with the kit's extra rules), LVS, antennas, routing, IR drop, gate
simulation, equivalence with the RTL, coverage (100% of lines, 99.4% of
branches) and the mutants (30 of 30, 20 of 20) passed.

Clock tree misses
=================

Two targets of the specification were missed on the final layout.

* Clock-path slew. One ``sg13g2_buf_2`` pad of the clock tree stage drives
  two SRAM tap buffers and a delay buffer across a channel, and at slow
  their inputs read 0.175 to 0.176 ns against 0.160. The resizer leaves
  clock nets alone, and the clock tree stage's slew repair runs before the
  pads are added.
* SRAM lead. The registers' mean arrival is 0.756 ns after the SRAM
  clocks, against 0.6 +- 0.1 ns. The routed spread was 0.477 ns, and the
  ECO stage's trim lifted the early registers by 54 pads, which left the
  spread at 0.344 ns. The trim never pads a subtree that holds an SRAM, so
  it widened every SRAM's lead by the mean lift of the registers.

The spread (about 0.3 ns in the specification) came out at 0.344 ns
against 0.259 ns in release 1.1.

Fix
===

The ECO stage now sizes up a clock-tree buffer whose net reaches a pin over
0.145 ns at slow, extracted, and after the trim puts pads ahead of each
SRAM's tap buffer for the lead it would have over 0.6 ns, computed from the
registers' mean lift. A trial of that stage on this run's routed database
sized three drivers, added 74 trim pads (mean lift 0.158 ns) and 14 pads
ahead of the SRAM taps (leads of 0.665 to 0.827 ns before them). Its own
timing read setup +0.054 ns at slow, hold +0.008 ns at fast and a spread
of 0.375 ns. ``make check-clock-tree`` on its final database gave a lead of
0.626 ns, but a slew of 0.210 ns at slow, because two of the three sized
buffers sat behind clock gates, which then drove an ``sg13g2_buf_16``.
The stage now leaves a buffer behind a gate as it is, as the clock tree
stage does; that version has not yet run. The trial's hold margin at fast
(+0.008 ns on the stage's own timing) is thinner than this run's.

Release run of f948063
======================

``make signoff THREADS=8`` ran in a clean clone of f948063 whose build
folder held the first run's databases, so that the ECO stage and everything
after it ran again, from 20:50 to 21:52 (3,701 s in all, of which the ECO
stage, final database, GDS and views took 1,507 s). Synthesis through routing were
the first run's, whose inputs f948063 leaves unchanged.

The ECO stage sized the one pad buffer (0.148 ns on its own extraction, made
``sg13g2_buf_4``), added 74 trim pads at 70 places (mean register lift
0.158 ns) and 14 pads ahead of the SRAM taps. Its own timing read setup
+0.045 ns at slow, hold +0.040 ns at fast and a spread of 0.365 ns.

The sign-off gave SIGNOFF OPEN with 29 checks passed and only ``rebuilt``
open, because the committed views were still release 1.2's. All 24 own
checks passed. ``make check-clock-tree`` read::

    core_clk func/slow  11676 registers  min 3.189  mean 3.366  max 3.533
                        skew 0.344  lead 0.622  slew 0.139  limit 0.160  over 0  pass

The main figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run of 81abb67
     - Run of f948063
   * - ``power_mw``
     - 47.29
     - 47.34
   * - ``clock_power_mw``
     - 19.61
     - 19.66
   * - Setup slack, func slow
     - \+0.0275 ns
     - \+0.0455 ns
   * - Hold slack, fast
     - \+0.0404 ns
     - \+0.0404 ns
   * - SRAM lead at slow
     - 0.756 ns
     - 0.622 ns
   * - Worst clock-path slew at slow
     - 0.176 ns
     - 0.139 ns
   * - Register arrival spread at slow
     - 0.344 ns
     - 0.344 ns
   * - Cell area
     - 1,308,993 um2
     - 1,309,306 um2

The views of this run were then committed (1eeef01), and ``signoff run
--release`` ran on the same build from a clone of that commit beside the
project folder, in 11 minutes::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS jrp: 31 passed; not applicable: frozen, levels, faults

The register arrival spread stays at 0.344 ns against the specification's
aim of about 0.3 ns (release 1.1 0.259 ns). The routed spread was 0.477 ns,
since the new gated branches end later than the ungated registers, and the
trim stops 0.05 ns over its 0.25 ns goal by design.

Strict antenna deck
===================

The stricter variant of the kit's antenna deck, which decides a gate's
diode from the net as built up to each layer, ran by hand on this run's
GDS in 13 minutes. It flags 4 gates (8 gate polygons, at x = 557.6,
1,580.1, 1,591.4 and 1,501.5 um), one of them from Metal2 up and the others
from Metal3 up, against 7 gates on release 1.1 and 1.2. Their ratios were
not extracted from the report. The kit's deck, OpenROAD's check and the
sign-off's antenna check pass.
