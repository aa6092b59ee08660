==============================
First whole sign-off run
==============================

.. sectnum::

Run
===

The second route of the first-route record (RTL ef753d7, flow 59b12ad) was
written as build/jrp/final.odb by flow/finish.tcl and streamed to
build/jrp/final.gds by scripts/stream_gds.py. The whole sign-off,
``signoff run signoff/jrp.toml``, then ran on it in both modes and at the
slow, typical and fast corners, with the configuration of commit 424f0dc.
The `[[crossing]]`, `[[allow]]` and feed-point entries were not yet written,
and the pending list still named checks that had nothing left to fail.

Result
======

Every check ran to its end. The DRC decks took 2,131 s, the rest under 9
minutes. The checks are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Result
     - Checks
   * - Passed
     - lock, design, size, bench, coverage, mutants, exceptions, constrained,
       sdc, goals
   * - Passed apart from a stale pending row
     - placement, antenna, grid, parasitics, corners, macros, equiv, gatesim,
       power, routing, rtl, ir, lvs, drc
   * - Failed on the design
     - slack, clocks, electrical
   * - Failed on missing entries
     - structure (constant outputs, unread inputs), crossings (707 crossings
       without an entry), record (no runs/signoff.csv)

DRC and LVS are clean with the kit's decks, with the SRAMs as black boxes.
The tool's own lines for the design misses:

::

   fail setup/func/slow_1p08V_125C: -1.6009 ns (at least 0), u_cpl_tracker.base_copy[16]/Q
        to u_cpl_tracker.high_write_data[33]/D; 413 of 24078 endpoints miss, by 150.8 ns in all
   fail hold/func/fast_1p32V_m40C: -0.14225 ns (at least 0), u_cpl_tracker.entry_busy[32]/Q
        to u_cpl_tracker.entry_status[35]/SCD; 726 of 24046 endpoints miss, by 33.49 ns in all
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.86329 ns (at most 0.5),
        u_dispatch.dsp_data[79]/CLK at 3.699, mean 2.836; 35 of 539 port registers over
   fail slew/func/typ_1p20V_25C: 216.82 ps (at most 150), u_dispatch.tail_valid_q/CLK
   fail capacitance/func/slow_1p08V_125C: 96 pins over; worst
        clkbuf_0_u_dispatch.g_entry[0].entry_clk/X 680.4 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 5 pins over; worst
        clkbuf_0_u_dispatch.g_entry[0].entry_clk/X 32 (at most 8)

Figures: 43,697 cells synthesized, 1,395,500 um2 of cells, 4.76 m of wire,
64.0 mW.

Diagnosis
=========

Setup. The failing endpoints fall in the groups of the following table
(extracted parasitics of the sign-off run, slow corner).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Group
     - Worst (ns)
     - Endpoints
   * - Completion tracker, base copy to record write data
     - -1.601
     - 8
   * - Completion tracker, retire pointer to retire status
     - -1.374
     - 17
   * - ``dsp_ready`` into dispatch counters, pack and output registers
     - -1.169
     - 96
   * - Ingress pending register and start slots
     - -1.075
     - 86
   * - Descriptor-cache and key-store tag state
     - -0.769
     - 135
   * - Others
     - -0.50 to 0
     - 71

The worst paths carry slews of 1 to 3 ns on nets of 150 to 340 fF driven by
single-strength gates. The net of the worst path runs 947.6 um for two pins
157 um apart: Metal1 to Metal4 are blocked over the SRAMs and Metal5 runs
east-west, so a net between logic above and below a macro must go round the
end of its column. The flow estimated such nets from their placement and
global route and did not buffer them. About 180 nets have over three times
the capacitance that their pin spread suggests.

``dsp_ready`` arrives 3.2 ns after the edge and passed through 8 to 10 gates
into 174 flops and gates. The completion tracker decoded its retire pointer
with fanouts of 6 to 7 at three levels.

Clocks. The clock gates in dispatch drive their 32 flops through a single
buffer, which breaks the fanout limit of 8, the capacitance limit and the
clock-pin slew at the typical corner, and puts the output registers 0.86 ns
late against the mean at slow.

Fix
===

* RTL (16e0f82): ``dsp_ready`` now drives only the output register, a
  one-beat skid and two capture flops (5 endpoints instead of 174), and the
  tracker keeps a one-hot retire pointer and sums the next record address a
  cycle ahead. The table read moved one cycle earlier (b0343a4), which also
  shortened the ingress pending paths.
* Flow: the platform's Metal5 capacitance was fitted to the extraction
  for global routing, and a scripted ECO stage (flow/eco.tcl) was tried on
  this layout. Its extraction matches the sign-off's (setup -1.601 ns, hold
  -0.112 ns at slow), but the resizer cannot buffer a routed design, and
  the 9,713 nets that the stage routed again detoured round the macros:

  ::

     [INFO FLW-0005] routed_extracted slow  setup WNS  -1.601 ns  hold WNS  -0.112 ns
     [INFO FLW-0070] ECO reroutes 9713 nets
     [INFO FLW-0005] eco_extracted    slow  setup WNS  -3.634 ns  hold WNS  -0.628 ns

  The worst path after it runs through buf_1 cells that drive 0.35 to
  0.39 pF. The stage stays out of the build of the final database.
* Configuration: crossings, constant outputs, unread inputs and IR feed
  points were written (acc68ee), and the stale pending rows removed.

Not run
=======

The ``--record`` option was not used, so runs/signoff.csv was not written.
