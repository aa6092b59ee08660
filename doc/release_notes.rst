============================
Cassowary-JRP Release Notes
============================

.. sectnum::

Releases
========

Every release of ``jrp`` is the flat block with a 50 MHz register port, at
140 MHz (``core_clk``, 7.142 ns) up to release 1.3 and at 160 MHz
(6.25 ns) from release 1.4 on, the 160 MHz grade, on the outline that was fixed by the
first synthesis and frozen with the RTL at 16e0f82 (core 2344.32 x
1379.70 um, die 2364.48 x 1402.38 um, 3.316 mm2). Later RTL changes need a
reason from a report, a review or a failing test. The releases are listed in
the following table with the commit of the run that their figures come
from.

.. list-table::
   :header-rows: 1
   :widths: 9 35 20 36

   * - Release
     - Change
     - Figures from
     - Sign-off
   * - 1.0
     - First release of the frozen RTL
     - Run of 1318d68
     - SIGNOFF FAIL, 25 checks passed (setup and capacitance open)
   * - 1.1
     - ECO stage repairs setup and capacitance, RTL unchanged
     - Run B of ee3e287, rebuilt bit for bit by the closing run of e4debd4
     - SIGNOFF PASS, 29 passed, and 31 with the lock at 35ff1d1
   * - 1.2
     - Saturating credit counter, an ECO on release 1.1's final database
     - Release run of 7c73e4a
     - SIGNOFF PASS for ``jrp`` (29) and ``jrp_credit_eco`` (31)
   * - 1.3
     - Power recovered by clock gates and registers loaded on handshakes
     - Release run of f948063
     - SIGNOFF PASS, 31 passed with ``--release`` at 1eeef01
   * - 1.4
     - 160 MHz grade: clock tree without delay chains, two-pass ECO, SRAM
       access power counted
     - Release run of 3604f3f
     - SIGNOFF OPEN, 28 passed, setup -0.033 ns pending; ``--release`` at
       392bcab: SIGNOFF FAIL, 30 passed, ``slack`` failed
   * - 1.5
     - JUMP pairs in the interpreter; clock tree cells kept in their
       channel, ECO stage mends nets near their slew limit and nets that
       extract apart
     - Release run of 9a53c37, its ECO stage and every stage after it
       redone at 0f3e5e2 on the same routed database
     - SIGNOFF PASS, 31 passed with ``--release`` at e6aa7c5 (the clean run
       of 0f3e5e2: SIGNOFF PASS, 30 passed); ``make check-jump-pairs``
       fails on the rate of lists with JUMPs
   * - 1.6
     - Beats 0 and 1 of a hit read ahead at the queue head (the JUMP
       rate); the key request and command registers reloaded as they
       empty; ECO stage moves late launch registers ahead of their pads
       and buffers weak clock gates
     - Run of 32c7f2b from the ECO stage on the routed database of
       c899de0
     - SIGNOFF FAIL, 27 passed (``slack`` -0.031 ns, ``electrical``,
       ``rebuilt``); not signed off

Release 1.0 was built from 1318d68. Releases 1.1 and 1.2 are built
together from 1f00de2, release 1.3 from 6dee4f5, release 1.4 from 3604f3f,
release 1.5 from 0f3e5e2 and release 1.6 from main (abf73dd or
later), each by ``make signoff
THREADS=8`` in a clean checkout with an empty build folder. A run that
compares the lock must be in a checkout beside the project folder.

Release 1.0
===========

Release 1.0 is one ``make signoff THREADS=8`` from a clean clone of 1318d68
(3 h 50 min), followed by ``signoff run signoff/jrp.toml --release`` on the
same build (run record Release 1.0, run of 1318d68). Both sign-offs ended
SIGNOFF FAIL with 25 checks passed, and all 18 own checks passed. DRC and
LVS were clean, hold was met (+0.030 ns at fast) and no antenna net was
left.

Two misses stayed open. Setup missed by 0.021 ns at slow in functional mode
at one endpoint, the enable of the clock gate ``u_ingress.u_pending_gate``,
and was met in shift mode. The ECO stage's clock trim had moved the worst
path to that enable, and its sizing-only repair left the last 21 ps.
Eleven data nets were over 0.30 pF at slow (worst 326.8 fF), after a 25%
repair margin on the global-route estimate had cut them from 28.

The block's own slack at its ports in release 1.0 is given in the following
table (functional mode, setup at slow, hold at fast, worst port of each
interface), from the port files that ``make views`` wrote in that run.

.. list-table::
   :header-rows: 1
   :widths: 16 18 33 33

   * - Interface
     - Budget
     - Setup slack at slow
     - Hold slack at fast
   * - ``s_desc_``
     - 2.9 ns
     - 2.723 ns (``s_desc_tdata[7]``)
     - 0.057 ns (``s_desc_tdata[3]``)
   * - ``m_axi_``
     - 2.9 ns
     - 1.842 ns (``m_axi_arready``)
     - 0.034 ns (``m_axi_rdata[115]``)
   * - ``dsp_``
     - 3.2 ns
     - 1.285 ns (``dsp_ready``)
     - 0.066 ns (``dsp_credit[7]``)
   * - ``sts_``
     - 3.2 ns
     - 2.194 ns (``sts_data[8]``)
     - 0.104 ns (``sts_data[18]``)
   * - ``m_cpl_``
     - 3.9 ns
     - 0.899 ns (``m_cpl_tready``)
     - 0.103 ns (``m_cpl_tready``)
   * - ``csr_``
     - 8.0 ns
     - 10.705 ns (``csr_req``)
     - 0.096 ns (``csr_wdata[22]``)
   * - ``scan_in``, ``scan_out``
     - 20% of the chain clock's period
     - 4.210 ns (``scan_in[4]``)
     - 0.049 ns (``scan_in[3]``)
   * - ``core_rst_n``, ``cfg_rst_n``
     - 5.0 ns maximum delay
     - 4.537 ns (``core_rst_n``)
     - no hold check

The other figures of release 1.0 (power 71.2 mW, 1.304 mm2 of cells, 4.79 m
of wire, ``core_clk`` register spread 0.264 ns and SRAM lead 0.674 ns at
slow) are given in its run record.

Release 1.1
===========

Sign-off
--------

Release 1.1 is release 1.0's RTL and route with the ECO stage changed, and
it is signed off. Its RTL is the frozen RTL of 16e0f82 without change. One
``make signoff THREADS=8`` from a clean checkout of e4debd4 (27 December
2026, 2 h 22 min, run record Closing run of e4debd4) gave SIGNOFF PASS with
29 checks passed, the kit's extra DRC rules included, and every one of its
18 own checks passed. Its synthesized netlist and its placed, routed, ECO
and final databases have the MD5 of release 1.1 (run B for the ECO and final
databases), and its five rebuilt views and recorded figures equal the
committed ones, so the figures of release 1.1 below are those of the
signed-off layout.

The lock is not compared in a clone outside the project folder, so
``signoff run signoff/jrp.toml --release`` then ran on the same build from a
clone of 35ff1d1 beside the project folder. It gave SIGNOFF PASS with 31
checks passed, the lock among them, and frozen, levels and faults not
applicable (nothing frozen, no hardened macro, no listed fault). Commits
after e4debd4 change the testbench, the reference model, its vectors, the
Makefile and documents, but no RTL, constraint or flow script. A second
``make signoff THREADS=8`` from a clean checkout of 0d4a7c9 (2 h 24 min)
rebuilt the same databases and gave SIGNOFF PASS with 29 checks passed and
all 20 of its own checks, the two directed checks that 35ff1d1 adds
(``make check-directed check-directed-cases``) among them. CI (``.ci/run``
from an empty environment, ``make ci``) passed at 35ff1d1 in 630 s.

Runs
----

The signed-off layout came from four runs (run record Release 1.1, runs of
3e4127f and ee3e287):

* Run A, one ``make signoff THREADS=8`` from a clean checkout of 3e4127f
  (27 December 2026, 3 h 26 min). It gave SIGNOFF FAIL with 26 checks
  passed. Setup, hold, clocks, DRC (with the kit's extra rules), LVS,
  antennas, IR drop and the rest were met, and one SRAM output
  (``u_prefetch.u_entry_high.u_macro/A_DOUT[51]``) was at 64.62 fF against
  its 64 fF. The ECO stage had not counted it, because OpenSTA leaves misses
  under about 1 fF out of its violators. Every own check of ``make signoff``
  passed (18 of 18).
* Run B, ``make signoff THREADS=8`` of ee3e287, which judges capacitance in
  the ECO stage with a 3% margin. It ran in a clean clone holding run A's
  databases up to the route, so that the ECO stage and everything after it
  ran again. Setup was +0.020 ns and hold +0.032 ns, and no pin was over its
  capacitance limit (worst SRAM output 60.5 fF). It failed only on the two
  pending rows, which nothing failed under any more, and on the views
  committed from release 1.0.
* Run C, ``make views`` of ee3e287 from the same databases, gave the same
  ECO and final databases (MD5) and the same five views that the sign-off
  compares.
* Run D, the sign-off of run B's build at c938674, which commits run B's
  views and figures and removes the pending rows, gave SIGNOFF PASS whole
  and with ``--release``.

Figures
-------

The figures below come from release 1.1 (run B, of ee3e287, and its own
checks), whose layout the closing run of e4debd4 rebuilt bit for bit,
unless a row names another run. Release 1.2's sign-off in the release run
of 7c73e4a read the same setup slack (+0.0199 ns), hold +0.0316 ns,
1,304,180 um2 of cells, 4.797 m of wire and 71.2 mW, and every own check of
both levels passed, so the table stands for release 1.2 as well. The
sign-off's own timing is flat, because the block is one level. Each target
of the specification is given in the following table against its measured
result.

.. list-table::
   :header-rows: 1
   :widths: 20 16 28 22 14

   * - Target
     - Limit
     - Measured
     - Run
     - State
   * - Sustained rate on hits (``bench_cycles_per_job``)
     - at most 4.0 cycles per job
     - 4.000
     - release 1.1, bench ``+test=workload``
     - met
   * - Hit latency (``bench_hit_latency_cycles``)
     - at most 11 cycles
     - 9
     - release 1.1, bench ``+test=latency``
     - met
   * - Rate at engine latency 255, window 64
     - 4.0 cycles per job
     - 4.000
     - release 1.1, bench ``+test=latency255``
     - met
   * - Table read round trip at the full rate
     - 32 cycles
     - 4.000 cycles per job at 32
     - release 1.1, bench ``+test=workload``
     - met
   * - Setup, every mode and corner, extracted, 5% OCV
     - 0 ns
     - +0.020 ns (slow, func), typical +1.772 ns, fast +2.256 ns, shift
       +1.488 ns at slow
     - release 1.1 (run A: +0.020 ns)
     - met
   * - Hold, every mode and corner
     - 0 ns
     - +0.032 ns (fast), +0.100 ns (typical), +0.184 ns (slow)
     - release 1.1
     - met
   * - Clock-pin slew at typical, port-register skew
     - 150 ps, 0.5 ns
     - 85.9 ps, port skew 0.121 ns
     - release 1.1
     - met
   * - SRAM clock pins ahead of the registers
     - 0.6 ns +- 0.1 ns at slow
     - 0.674 ns, registers 3.151 to 3.410 ns, mean 3.282 ns
     - release 1.1, ``make check-clock-tree``
     - met
   * - Clock detour round an SRAM, global route
     - 50 um or less
     - none over (181 on 3d1f985)
     - release 1.1, ``make check-clock-detour``
     - met
   * - Register arrival spread of each clock at slow
     - about 0.3 ns
     - ``core_clk`` 0.259 ns, ``cfg_clk`` 0.099 ns
     - release 1.1, ``make check-clock-tree``
     - met
   * - Clock-path slew at every tree pin, every corner and mode
     - 160 ps
     - 155 ps at slow
     - release 1.1, ``make check-clock-tree``
     - met
   * - Clock fanout
     - at most 8
     - no pin over
     - release 1.1
     - met
   * - Global routing without overflow
     - no overflow
     - none
     - release 1.1 (run A's route)
     - met
   * - Slew, capacitance and fanout
     - Liberty and SDC limits
     - no pin over. Worst capacitance an SRAM output at 60.5 fF against
       64 fF, worst slew an SRAM input at 0.402 ns against 0.595 ns, both
       at slow.
     - release 1.1 (run A: 1 SRAM output at 64.62 fF)
     - met
   * - DRC and LVS (kit decks, no waiver)
     - clean
     - clean (SRAMs as the kit's black boxes, DRC with the extra rules
       2,337 s, density not checked, since the block carries no metal fill)
     - release 1.1
     - met
   * - Antennas, routing, power grid
     - clean
     - no antenna net, routing and grid clean
     - release 1.1
     - met
   * - Static IR drop
     - 2% per rail
     - 0.162% (VSS), 0.145% (VDD)
     - release 1.1, feed points of the Cassowary-JRP Integration Notes
     - met
   * - Cell count (``cells`` ceiling 62,000)
     - about 31,000 planned
     - 43,962 synthesized, 41,475 with buffers and ties aside
     - release 1.1
     - open, see Section `Cell count`_
   * - Approved list
     - no withdrawn cell
     - none in the synthesized, placed and final netlists and the final
       database
     - release 1.1, ``make check-approved``
     - met
   * - Outline
     - about 1.7:1 at 53% starting utilization
     - 2364.48 x 1402.38 um die, 1.70:1, 53.0%
     - ``make floorplan``, frozen
     - met
   * - Hold buffers
     - under 8% of cell area
     - 1.81% (3,212 buffers)
     - release 1.1, ``make check-hold-buffers``
     - met
   * - Mutants
     - 26 of 30 and 14 of 20
     - 30 of 30 and 20 of 20
     - release 1.1
     - met
   * - Coverage
     - 90% of lines and branches
     - 100% of 1,104 lines and 492 branches
     - release 1.1
     - met
   * - Scan shift through every chain
     - no lost or extra bit
     - 8 chains pass (9 passed, 0 failed)
     - release 1.1, ``make check-scan-final``
     - met
   * - Four-state reset
     - no unknown control output
     - 21 passed, 0 failed
     - release 1.1, ``make check-four-state-final``
     - met
   * - Resets from a random start state
     - every scenario passes
     - 24 passed, 0 failed (3 scenarios, 8 seeds)
     - release 1.1, ``make check-reset-random``
     - met
   * - Power, typical, workload
     - reported
     - 71.2 mW
     - release 1.1
     - reported

Cell count
----------

The cell count is over the plan's estimate. The trial synthesis counted
42,471 cells at ``WINDOW_DEPTH`` 64 and 40,581 at 32, so no window depth
comes near 31,000. The excess is in the tag flops of the descriptor cache
and key store (about 9,600 and 9,100 cells against 5,000 and 4,500
planned). The window stays at 64, because 32 entries would save 5% of the
cells but hold the full rate only for engine latencies under 128 cycles.
The corrected planned size is about 44,000 cells.

Closure of the last misses
--------------------------

Two misses of release 1.0 were closed in the ECO stage.

Capacitance was closed in four steps. A 10% repair margin on the
global-route estimate left 28 pins over 0.30 pF (flow run of 0c4cccb), and
25% left 11 (release 1.0). Buffer splits in the ECO stage, tried on the
routed database of 0c4cccb, left 1 but cost setup. The global-route
estimate reads these nets' extracted slow capacitance 1.6 to 3.3 times low,
so the ECO stage now splits them on extracted parasitics with buffers
chosen by the loads' slack (3e4127f). It judges every net against its limit
less 3%, and each SRAM output against its own limit (ee3e287, run record
ECO stage: capacitance with a margin). Run A (3e4127f) left one SRAM output
at 64.62 fF against 64, and run B (ee3e287) left none.

Setup was closed in the same stage. On release 1.0 its clock trim had moved
the worst path to a clock-gate enable, and its sizing-only repair left
21 ps. The stage now repairs setup to +0.03 ns on its own timing and trims
the clock only when the spread is 0.05 ns over its goal. Runs A and B met
setup at +0.020 ns.

Release 1.2
===========

Change
------

Release 1.2 is release 1.1 with one functional ECO. Each engine's credit
counter stops at 15 in place of wrapping to 0 (Cassowary-JRP Design Review
Record, finding 41). The RTL, testbench, model and vector changes were
patches applied to a copy, and an ECO script made the gate change on release
1.1's final database. The sign-off configuration of the ECO level was
``signoff/jrp_credit_eco.toml`` of 1f00de2, and release 1.2's hand-off views
were committed from that level.

Sign-off
--------

Release 1.2 is signed off at both levels. The latest ``make signoff
THREADS=8``, from a clean checkout of 1f00de2 (28 December 2026, 3 h 34 min
with CI beside it for 16 minutes, run record Release 1.2: credit-counter
ECO, Section Repeat of the release run at 1f00de2), gave SIGNOFF PASS for
``jrp`` (29 passed) and ``jrp_credit_eco`` (31 passed), both with the lock.
All 29 own checks of both levels passed, the new ``check-eco-credit-proof``,
``check-eco-vectors-cases`` and the reset-synchronizer proof of
``check-mutant-proofs`` among them. Every database and view came out with
the MD5 of the release run below, so its figures stand, and both releases
are rebuilt bit for bit from that commit. CI passed at 1f00de2 in 964 s.

The release run was one ``make signoff THREADS=8`` from a clean checkout of
7c73e4a (28 December 2026, 3 h 15 min with other runs beside it, run record
Release 1.2: credit-counter ECO). It gave SIGNOFF PASS for ``jrp``
(29 passed) and for ``jrp_credit_eco`` (31 passed, ``frozen``, ``equiv``
against the patched RTL's synthesis and the ``[[rebuilt]]`` views among
them), both with the lock, and all 27 own checks of both levels passed.
Release 1.1's databases came out with the MD5 of the closing run, and the
ECO's final database and the five views equal those committed.
``signoff run --release`` on that build then gave SIGNOFF PASS for both
(``jrp`` 30 passed, ``jrp_credit_eco`` 32 passed, the record compared). The
build took 8,366 s, and the two sign-offs and own-check groups, side by
side, 3,304 s. On the machine of the same kind where release 1.1 alone took
5 h 27 min, the same run is estimated at about 6.7 h, not under five hours.
That was not measured. Later commits change documents, run records and a
printed line of the acceptance only. CI (``.ci/run`` from an empty
environment) passed at 7c73e4a in 1,065 s, with the release run's build
beside it.

ECO figures
-----------

The ECO added 26 cells (24 approved gates, three for each counter, and two
buffers on counter bits that were at the fanout limit) in the sites of 39
fillers. It removed, moved and resized none, and rerouted 82 nets. These are
the sign-off's frozen figures, within the goals of 80, 0, 0, 0 and 304 set
before the run. The ECO stage's own extracted timing is given in the
following table. Every slack is the same before and after the change,
because the worst paths are elsewhere. The paths through the new cells have
at least 3.579 ns of setup at slow and 0.303 ns of hold at fast.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 18 19 19

   * - Mode
     - Corner
     - Setup WNS before
     - Setup WNS after
     - Hold WNS before
     - Hold WNS after
   * - func
     - slow
     - +0.0199 ns
     - +0.0199 ns
     - +0.1837 ns
     - +0.1837 ns
   * - func
     - typical
     - +1.7716 ns
     - +1.7716 ns
     - +0.1000 ns
     - +0.1000 ns
   * - func
     - fast
     - +2.2567 ns
     - +2.2567 ns
     - +0.0310 ns
     - +0.0310 ns
   * - shift
     - slow
     - +1.4876 ns
     - +1.4876 ns
     - +0.1837 ns
     - +0.1837 ns
   * - shift
     - typical
     - +2.8806 ns
     - +2.8806 ns
     - +0.1000 ns
     - +0.1000 ns
   * - shift
     - fast
     - +3.6333 ns
     - +3.6333 ns
     - +0.0310 ns
     - +0.0310 ns

Sources after the merge
-----------------------

The credit-counter change was later merged into the sources (c516cba).
``rtl/``, the reference model, the vectors and the testbench are release
1.1's with the saturating counter, and the sign-off bench runs
``+test=credits`` in place of the second ``errors`` seed, which ``make
check-directed`` runs instead. The merged RTL synthesizes to the netlist of
release 1.2's patched copy bit for bit (``build/jrp/synth.v``, MD5
97e56537, which the sign-off's ``equiv`` of release 1.2 proved against the
ECO's final netlist). Release 1.3 starts from these sources.

Release 1.3
===========

Change
------

Release 1.3 is release 1.2's function, unchanged at the pins, with its power
recovered. The power analysis of release 1.2 (run record Power of release
1.2 on the bench workload, ``make power-breakdown``) found 20.9 mW in the
always-on clock tree above the gates and 9.2 mW in 1,448 flops with no gate.
About 18 mW more was caused by two registers that captured the testbench's
idle random data on ``m_axi_rdata`` and ``sts_data`` in every cycle. The
Cassowary-JRP Specification (Section Power) gives the rules and the budget,
and the Cassowary-JRP Design Review Record (findings 50 to 59) refined them
before any RTL change.

The RTL of 19a37dc puts 20 new clock gates on the seldom-written banks of
16 bits or more, so about 1,100 flops leave the always-on clock, and loads
the read-data, status-word and descriptor-beat registers only on their
handshakes. ``make check-power-equivalence`` proves every changed unit equal
to release 1.2's at its ports in functional mode. At the clock tree stage
the power probe (``make probe-power``) read 45.4 mW against 67.6 mW for
release 1.2 (run record Release 1.3 RTL at the clock tree stage).

Sign-off
--------

Release 1.3 is signed off. Its figures come from its release run,
``make signoff THREADS=8`` of f948063 (28 December 2026, run record Release
1.3 release runs). In a clean clone holding the databases of the first
release run of 81abb67 up to the route, the ECO stage and everything after
it ran again in 3,701 s. It gave SIGNOFF OPEN with 29 checks passed and only
``rebuilt`` open, because the committed views were still release 1.2's, and
all 24 own checks passed. Its views were then committed (1eeef01), and
``signoff run signoff/jrp.toml --release`` on the same build, from a clone
of 1eeef01 beside the project folder, gave SIGNOFF PASS with 31 checks
passed, the lock, the rebuilt views and the record among them. CI
(``.ci/run`` from an empty environment) passed at cd3698d in 700 s.

Release 1.3 was then built from nothing (run record Release 1.3 rebuilt
from an empty build): ``make signoff THREADS=8`` in a clean clone of
6dee4f5 with an empty build folder, away from the project folder so that
the limits committed at 6dee4f5 judged it, took 10,235 s (2 h 51 min) on
29 December 2026. It gave SIGNOFF PASS with 29 checks passed, all 23 own
checks passed, and its figures equal the release run's. Every database,
netlist and view equals the release run's by MD5, except one stored list
of object ids in ``global_route.odb`` (whose DEF, guides and access points
are identical, as is the ``routed.odb`` built from it) and the time stamps
in the SPEF and GDS files.

The first release run (81abb67) took 9,544 s (2 h 39 min) from an empty
build folder, and f948063 reused its synthesis through routing. It gave 47.3
mW but failed ``check-clock-tree`` (four clock pins at 0.176 ns against 160
ps) and left the SRAM lead at 0.756 ns. The ECO stage of f948063 sizes that
pad buffer and pads the SRAM taps for the trim's lift.

Power and size
--------------

The power by part and the size of releases 1.2 and 1.3 are given in the
following table, each from its release run (release 1.2 of 7c73e4a, release
1.3 of f948063).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Release 1.2
     - Release 1.3
   * - Clock network
     - 24.8 mW
     - 19.7 mW
   * - Registers
     - 21.1 mW
     - 11.6 mW
   * - Combinational cells
     - 14.1 mW
     - 8.9 mW
   * - SRAM macros
     - 11.3 mW
     - 7.2 mW
   * - Total (``power_mw``)
     - 71.2 mW
     - 47.3 mW
   * - Synthesized cells (``synth_cells``)
     - 43,962
     - 44,462
   * - Cell area
     - 1,304,180 um2
     - 1,309,306 um2
   * - Clock gates in the RTL
     - 257
     - 277

Figures
-------

Each target of the specification is given in the following table against
release 1.3's release run of f948063 and its own checks.

.. list-table::
   :header-rows: 1
   :widths: 26 20 40 14

   * - Target
     - Limit
     - Measured
     - State
   * - Sustained rate on hits
     - at most 4.0 cycles per job
     - 4.000
     - met
   * - Hit latency
     - at most 11 cycles
     - 9
     - met
   * - Rate at engine latency 255, window 64
     - 4.0 cycles per job
     - 4.000
     - met
   * - Power, typical, workload (``power_mw``)
     - at most 60 mW
     - 47.3 mW
     - met
   * - Setup, every mode and corner, extracted, 5% OCV
     - 0 ns
     - +0.045 ns (slow, func), typical +1.708 ns, fast +2.217 ns, shift
       +1.439 ns at slow
     - met
   * - Hold, every mode and corner
     - 0 ns
     - +0.040 ns (fast), +0.093 ns (typical), +0.165 ns (slow)
     - met
   * - Clock-pin slew at typical, port-register skew
     - 150 ps, 0.5 ns
     - 88.6 ps, port skew 0.170 ns
     - met
   * - SRAM clock pins ahead of the registers
     - 0.6 ns +- 0.1 ns at slow
     - 0.622 ns, registers 3.189 to 3.533 ns, mean 3.366 ns
     - met
   * - Register arrival spread of each clock at slow
     - about 0.3 ns
     - ``core_clk`` 0.344 ns, ``cfg_clk`` 0.109 ns
     - over the aim, see Section `Build and clocks`_
   * - Clock-path slew at every tree pin, every corner and mode
     - 160 ps
     - 139 ps at slow
     - met
   * - Clock detour round an SRAM, global route
     - 50 um or less
     - none over
     - met
   * - Slew, capacitance and fanout
     - Liberty and SDC limits
     - no pin over
     - met
   * - DRC and LVS (kit decks, no waiver)
     - clean
     - clean (SRAMs as the kit's black boxes, extra rules included, density
       not checked)
     - met
   * - Antennas, routing, power grid
     - clean
     - no antenna net, 0 router violations, grid clean
     - met
   * - Static IR drop
     - 2% per rail
     - 0.161% (VSS), 0.085% (VDD)
     - met
   * - Hold buffers
     - under 8% of cell area
     - 1.81% (3,225 buffers)
     - met
   * - Approved list
     - no withdrawn cell
     - none in the synthesized, placed and final netlists and the final
       database
     - met
   * - Mutants
     - 26 of 30 and 14 of 20
     - 30 of 30 and 20 of 20
     - met
   * - Coverage
     - 90% of lines and branches
     - 100% of 1,122 lines, 99.4% of 497 branches
     - met
   * - Scan shift through every chain
     - no lost or extra bit
     - 9 passed, 0 failed
     - met
   * - Four-state reset
     - no unknown control output
     - 21 passed, 0 failed
     - met
   * - Resets from a random start state
     - every scenario passes
     - 24 passed, 0 failed
     - met
   * - Cell count
     - about 31,000 planned
     - 44,462 synthesized
     - open, see Section `Cell count`_

Release 1.4
===========

Change
------

Release 1.4 is the 160 MHz grade: ``core_clk`` at 6.25 ns with release
1.3's function at the pins, the same outline and floorplan, and every
other target of release 1.3. Release 1.3's RTL and flow at 6.25 ns met
setup at the clock tree stage and missed by 0.255 ns at global route, on
75 interpreter paths whose launch clock came 0.51 ns after their capture
clock behind the tree builder's delay chains (run record Release 1.3 at
6.25 ns: where the time goes). No path class called for a pipeline stage,
so the RTL is unchanged. The grade changes the clock tree (Cassowary-JRP
Specification, Section Clock tree of the 160 MHz grade): no delay chains,
smaller buffers above the gates, and the slew repair again after the taps.
The ECO stage splits weak drivers on long wires and pads the clock pins of
registers still short after its sizing, in two passes. The sign-off now
counts the SRAM access power through ``[power] macro_mw`` (Section SRAM
access power), and the antenna rounds protect the SRAM inputs with the
ratio inside the macro and every gate within 2.0 of its limit.

Attempts at 160 MHz
-------------------

Setup at 6.25 ns was attempted three times, each with a different cause
taken from the reports, as the following table gives (slow corner,
functional mode).

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Attempt
     - Setup
     - What limited it
   * - Release 1.3's RTL and flow at 6.25 ns (72f6e4e)
     - -0.255 ns at global route, 81 endpoints
     - the tree builder's delay chains put the interpreter's launch clock
       0.51 ns after its capture clock
   * - The grade's clock tree, first release run (0c3b730)
     - -0.097 ns signed off, 12 endpoints
     - a weak gate on the key-store request (0.95 ns of slew) and
       interpreter paths captured 0.31 ns before their launch
   * - Two-pass ECO with driver splits and capture pads (dfe2825; release
       run of 3604f3f)
     - -0.033 ns signed off, 3 endpoints
     - the interpreter's command fetch from ``u_interp.pc_q[0]`` to
       ``cmd[34]``, ``cmd[66]`` and ``cmd[61]``: about 30 gates and 5.5 ns
       of logic from the middle clock region to the east one, where the
       5% derate on the unshared clock path costs about 0.26 ns; the
       capture pads reach the latest register, and the launch register has
       0.127 ns of slack at its own input

Sign-off
--------

Release 1.4 is not signed off: setup at slow in functional mode misses by
0.033 ns, and the item stays in ``signoff/pending``. Its figures come from
its release run, ``make signoff THREADS=8`` of 3604f3f in a clean clone
beside the project folder with an empty build folder (29 to 30 December
2026, 19,136 s, of which the build took 15,069 s; run record Release 1.4
release runs). The sign-off gave SIGNOFF OPEN with 28 checks passed, the
lock among them, and ``slack`` and ``rebuilt`` open, both listed as
pending at that commit (the views of the release were not yet
committed). Of the run's 29 steps, 28 passed, among them
``strict-antenna`` with no marker on the new GDS. ``accept-top`` failed on
the views committed in that checkout, which were release 1.3's. The run's
views were committed at 2525c71, and ``make accept-top`` passed on them
with least margins of +0.0008 ns at slow and +0.0009 ns at fast. The
figures of every stage up to the first ECO pass equal those of the first
release run, and those of the second ECO pass equal the ECO trial's
(-0.033 ns at 3 endpoints); no database was compared by MD5, as the first
run's were not kept.

``signoff run signoff/jrp.toml --release`` on the same build, from a
clone of 392bcab (which holds the run's views and ``runs/signoff.csv``)
beside the project folder, gave SIGNOFF FAIL with 30 checks passed, the
lock, the rebuilt views and the record among them, and only ``slack``
failed, since the release bars allow no open item (1,593 s).

Release 1.3 against release 1.4
-------------------------------

The following table gives release 1.3 against release 1.4, each from its
release run (f948063 and 3604f3f).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Release 1.4
   * - ``core_clk`` period
     - 7.142 ns (140 MHz)
     - 6.25 ns (160 MHz)
   * - Setup slack, slow, functional
     - +0.045 ns
     - -0.033 ns (3 endpoints)
   * - Hold slack, fast
     - +0.040 ns
     - +0.021 ns
   * - ``core_clk`` insertion at slow, min, mean, max
     - 3.189, 3.366, 3.533 ns
     - 3.210, 3.329, 3.479 ns
   * - ``core_clk`` register spread at slow
     - 0.344 ns
     - 0.269 ns
   * - ``cfg_clk`` register spread at slow
     - 0.109 ns
     - 0.549 ns
   * - SRAM lead at slow
     - 0.622 ns
     - 0.590 ns
   * - Arrival pads of the clock tree stage (rounds 1 and 2)
     - 1,570 (in the clock tree trial of its RTL, run record Release 1.3
       RTL at the clock tree stage)
     - 1,982, and 237 added by the ECO stage
   * - Power table of the sign-off (SRAMs as its check weights them)
     - 47.3 mW
     - 47.0 mW
   * - SRAM access power that the table misses
     - 11.4 mW, not in its sign-off
     - 12.7 mW, added by ``macro_mw``
   * - Power with the SRAM accesses counted
     - 58.7 mW
     - 59.7 mW (``power_mw``)
   * - Clock network
     - 19.7 mW
     - 16.3 mW (budget 16.0)
   * - Registers
     - 11.6 mW
     - 12.8 mW (budget 12.0)
   * - Combinational cells
     - 8.9 mW
     - 10.2 mW (budget 10.0)
   * - SRAMs as the check weights them
     - 7.2 mW
     - 7.7 mW (budget 8.0)
   * - Synthesized cells (``synth_cells``)
     - 44,462
     - 44,462
   * - Cell area
     - 1.3093 mm2
     - 1.3102 mm2
   * - Hold buffers
     - 1.81% (3,225)
     - 1.67% (2,969)
   * - Bench rate on hits
     - 4.000 cycles per job, 35.0 jobs per us
     - 4.000 cycles per job, 40.0 jobs per us

Release 1.3's figure with the SRAM accesses counted is the power run of
its layout with the entries derived at 7.142 ns (run record SRAM access
power in the sign-off). Each part of release 1.4 but the SRAMs runs a
little over its line of the Cassowary-JRP Specification's budget (Section
Power budget of the 160 MHz grade), and the total stays within 60 mW by
0.27 mW. The 1,982 pads of release 1.4's clock tree stage exceed release
1.3's 1,570. The clock network draws less because the grade's tree has no
delay chains and smaller buffers above the gates.

Release 1.6
===========

Change
------

Release 1.6 keeps the 160 MHz grade, the outline, the pins and every
target of release 1.5, and mends the rate of command lists with JUMPs
(Cassowary-JRP Design Review Record, finding 79).

* While a hit or a job with an error waits at the queue head for a free
  line buffer, the cache reads its beats 0 and 1 ahead and holds them, beat
  0 in the line register and beat 1 in the macros' outputs. The job is
  taken with ``line_ready`` and its line lands before its first cycle at
  the full rate, so every JUMP first in a pair runs with its target and
  every list of at most 8 executed steps holds 4 cycles a job
  (Cassowary-JRP Specification, Sections Line fill and read stage and
  Throughput). The interpreter takes beat 0 only with ``line_ready``. The
  hit latency stays 9 cycles.
* A KEY_LOAD waits only while the interpreter's key request register holds
  a request that the key store does not take in that cycle, so the
  register is loaded again in the cycle in which its request leaves. Two
  jobs whose KEY_LOADs meet in consecutive cycles, one in a job's last
  cycle and one in the next job's first, ran at 4.5 cycles a job in turn
  and now run at 4.0 (Cassowary-JRP Specification, Section Key store;
  Cassowary-JRP Design Review Record, finding 81). A job likewise ends
  only while the command register is empty or its command leaves in that
  cycle; one random mix of lists in turn ran at 4.016 cycles a job with
  the old job end and now runs at 4.0 (Cassowary-JRP
  Specification, Section Throughput).
* The ECO stage gives a clock gate whose net is over its ceiling, with no
  ``sg13g2_buf_16`` load to shed, an ``sg13g2_buf_4`` beside it, and a
  resized clock buffer keeps its site over other changed cells, or stands
  just past a kept neighbour.
* The ECO stage moves the launch register of a short endpoint's worst
  path ahead of the arrival pads of its own clock chain while the paths
  into it keep the setup margin and the functional paths it launches keep
  the hold margin, and puts a weak driver's split buffer beside the driver
  (Cassowary-JRP Design Review Record, finding 80). On the routed layout
  the enables of the prefetch's clock gates were 0.417 ns short.
* The route stage's last repair round keeps buffer removal off. On the
  netlist of ea24592 the incremental router failed to restore a removed
  buffer's net from its guides and stopped the round with GRT-0229.

A third line buffer and a read ahead that took the hit from the queue were
laid out first and withdrawn (run record Line landing and the JUMP pairs).

Runs
----

The run of 32c7f2b redid the ECO stage and every stage after it on the
routed database of c899de0. Its sign-off gave SIGNOFF FAIL with 27 checks
passed: setup -0.031 ns at slow on 5 endpoints, the output of one split
buffer at 305.3 fF against 300 fF, and the views not committed. Its power
is 58.831 mW and its hold slack +0.040 ns. The ECO stage of 776fe2d kept a
second pass on the same routed database (setup +0.033 ns, hold +0.042 ns),
and that run was stopped in the finish stage. Release 1.6 is not signed
off (run record Release 1.6 runs).

The key request and command register mends changed the RTL after that run
(b816e25 and abf73dd), so no complete layout of the present RTL exists yet.
A clean run of abf73dd began on 1 January 2027 at 14:46 UTC.

Release 1.5
===========

Change
------

Release 1.5 keeps the 160 MHz grade, the outline, the pins and every
target of release 1.4, and mends three faults in one layout (Cassowary-JRP
Design Review Record, findings 70 to 72).

* A JUMP first in an execution pair now runs with its target, so a list of
  at most 8 executed steps fits in 4 cycles (Cassowary-JRP Specification,
  Section Throughput) once its line has landed. The target's opcode and
  value are held in flops a cycle ahead for every word of both line
  buffers. At the full rate a job's line is still landing in its first two
  cycles, so a JUMP early in the job whose own word or target is in words 4
  to 7 still runs alone, and such lists take 4.397 to 5.000 cycles a job
  (``make check-jump-pairs``). The hit latency stays 9 cycles. The change adds 3,274 synthesized cells
  (47,736), and the netlist fills 54.3% of the frozen core.
* The clock tree check times each corner on its own extraction (slow at
  1.12 and fast at 0.88 times the nominal capacitance), and the ECO stage
  mends every tree net over 145 ps at slow, nets behind clock gates and
  the pads included.
* ``make check-scan-enable`` times ``scan_en`` against its 20 ns bound on
  the final layout at slow and fast, and the views carry its setup and
  hold against both clocks.

The route stage also routes the design globally again when
``repair_antennas`` stops on the incremental route (GRT-0228, met on a
trial layout of the new netlist; run record Release 1.5 runs).

The first release run of the new netlist missed power (61.622 mW) and the
clock-path slew at slow (27 pins), and its layout put clock buffers across
the key-store column (Design Review Record, findings 73 to 78). Release 1.5
therefore also changes the clock tree and ECO stages.

* The clock tree stage keeps every tree cell in the channel of its
  registers, and registers of one net that need the same number of arrival
  pads share one pad chain (1,442 pads at the stage against 2,794).
* The ECO stage keeps a resized clock buffer on its site, takes the first
  buffer behind a gate up a size when that lowers the worse of the two
  nets, counts only register clock pins as sinks of its trim, splits every
  net within 5% of its slew limit at slow, and routes again every net whose
  extraction leaves a pin apart.
* The port files give ``scan_en`` its slack at register checks only, as the
  views' arcs do.

Sign-off
--------

Release 1.5's layout comes from the release run of 9a53c37 (``make signoff
THREADS=8`` in a clean clone beside the project folder with an empty build
folder; the clone was brought to 054bd7b before the clock tree stage and to
9698146 during the ECO stage). That run gave SIGNOFF FAIL with 27 checks
passed. One tie net was partly extracted, two SRAM outputs were at
69.8 fF against 64 fF, and 5 clock tree pins were at 0.177 ns at slow,
because the second ECO pass, which mended them, was refused for one SRAM
input 1 ps over its slew limit. The ECO stage was mended at 0f3e5e2, and
``make signoff THREADS=8`` in the same clone redid the ECO stage and every
stage after it on the same routed database. Its sign-off passed 29 checks
and failed ``rebuilt`` alone, since the views were committed (052ed61)
after it had started. ``signoff run signoff/jrp.toml --release`` at e6aa7c5
on that build then gave SIGNOFF PASS with 31 checks passed, the lock,
the rebuilt views and the record among them. Release 1.5 is signed off,
with the JUMP rate of Section Known weaknesses listed as a miss. A clean
run of 0f3e5e2 (``make signoff THREADS=8`` in a clean clone beside the
project folder with an empty build folder, 11,268 s) rebuilt the same
routed and final databases bit for bit and the same views, and its
sign-off passed 30 checks.

The release's figures from that run are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup slack, slow, functional
     - -0.033 ns
     - +0.0298 ns
   * - Hold slack, fast
     - +0.021 ns
     - +0.0328 ns
   * - Power (``power_mw``)
     - 59.7 mW
     - 58.999 mW
   * - Clock network, registers, combinational cells
     - 16.3, 12.8, 10.2 mW
     - 14.6, 13.1, 10.8 mW
   * - Worst clock tree pin, slow, own extraction
     - not measured
     - 0.149 ns
   * - Worst clock tree pin, fast, own extraction
     - not measured
     - 0.087 ns
   * - ``core_clk`` registers at slow, min, mean, max
     - 3.210, 3.329, 3.479 ns
     - 3.157, 3.266, 3.435 ns
   * - ``scan_en`` to the last enable, slow and fast
     - not timed on the final layout
     - 7.951 and 2.922 ns (slack 2.374 ns)
   * - Synthesized cells
     - 44,462
     - 47,708
   * - Cell area
     - 1.3102 mm2
     - 1.3527 mm2

Known weaknesses
================

Release 1.6
-----------

* Two gated ``core_clk`` nets are over 160 ps at slow on the final layout
  of the run of 32c7f2b (0.176 and 0.167 ns): the net of the west copy of
  ingress entry 3's gate, whose first buffer stands 80 um from the gate,
  which the clock tree stage left and that run's ECO stage could not
  mend, since that buffer is an ``sg13g2_buf_8`` already, and the net of
  an interpreter beat gate, whose first buffer the ECO stage took up to
  ``sg13g2_buf_16`` to mend its own net while the gate's net stayed under
  the ceiling by the stage's own timing. ``make check-clock-tree`` fails
  on them, so ``make signoff`` ends with a failure. The beat gate's
  buffer had been legalized 19 um from the gate, since an adjacent resized
  buffer held its site, and the gate's wire grew from 2.0 to 8.5 fF. The
  ECO stage now buffers a gate with no ``sg13g2_buf_16`` load to shed
  (abf73dd and 5013e2a) and keeps a resized clock buffer beside its gate
  (b9ba432); on a copy of the routed layout of 776fe2d its first pass
  left every tree pin within 160 ps by the script of ``make
  check-clock-tree`` (worst 0.154 ns at slow). No final layout with these
  changes has been measured.
* ``make check-jump-pairs`` has no segment that fails when a job end waits
  in the cycle in which the dispatch takes the last command. ``make
  probe-jump-pairs-cases``, outside the sign-off and CI, shows the probe
  finding a mix of lists in turn at 4.016 cycles per job then.
* The ECO stage moves launch registers ahead of their arrival pads, which
  is useful skew: the ``core_clk`` registers spread over 0.611 ns
  at slow with the moved registers. The scan inputs that a moved register
  feeds rely on the hold repair that follows.
* The read stage's hold of a later beat (``rtl/jrp_desc_cache.sv`` line
  395) is a branch that the bench does not reach, and it was not analysed
  whether it can be reached (99.2% branch coverage). The fill pipeline
  model does not reach a read ahead behind a line-error beat at two jobs
  and leaves invalidation out, so the beats that an invalidation drops are
  tested by the bench only.
* The ``cfg_clk`` register arrivals spread over 0.665 ns at slow on the
  run of 32c7f2b. Timed on the layout of the clean run of 776fe2d after
  its first ECO pass (extracted, slow), the 93 ``cfg_clk`` registers
  arrive in two groups: 18 ungated ones (the reset synchronizer and the
  port handshake of ``u_csr``) at 0.583 to 0.651 ns, and the 75 registers
  behind the CSR's ``cfg_clk`` clock gates (``u_held_gate`` among them) at
  1.201 to 1.248 ns. The clock tree stage pads neither group to the
  other, as it does the ``core_clk`` subtrees. No check judges the spread.
* The registers (13.3 mW) and combinational cells (10.6 mW) run
  over their lines of the power budget (12.0 and 10.0 mW), and the total
  is within 60 mW by 1.2 mW.

Release 1.5
-----------

* Lists with a JUMP early in the job whose own word or target is in words
  4 to 7 take 4.397 to 5.000 cycles per job on hits against 4.0 (seven of
  the eleven segments of ``make check-jump-pairs``, 23 of 432 random
  segments of ``make probe-jump-pairs``). The read stage starts a line only
  once a line buffer is free, so at the full rate a job's last two beats
  land in its first two cycles, and the target's opcode is looked up a
  cycle ahead (Cassowary-JRP Specification, Section Throughput). ``make
  check-jump-pairs`` fails on it, so ``make signoff`` ends with a failure.
  Release 1.6 mends it (Cassowary-JRP Design Review Record, finding 79).
* The ``cfg_clk`` register arrivals spread over 0.661 ns at slow. The cause
  was not analysed, and no check judges the spread.
* The registers (13.1 mW) and combinational cells (10.8 mW) run over their
  lines of the power budget (12.0 and 10.0 mW), and the total is within
  60 mW by 1.0 mW.
* The ECO stage's own timing leaves two gated clock nets at 0.147 and
  0.152 ns at slow against its 145 ps aim, under the 160 ps limit, and the
  clock tree check read 0.149 ns at worst on the final layout.
* A net whose extraction leaves a pin apart is routed again once in each
  ECO pass. A route that the extractor misreads again is only warned of
  (FLW 133), and the sign-off's ``parasitics`` check would fail it.

Release 1.4
-----------

* Setup at 6.25 ns misses by 0.033 ns at slow in functional mode on 3
  paths from ``u_interp.pc_q[0]`` to the interpreter's command register
  (``cmd[34]``, ``cmd[66]``, ``cmd[61]``), after three attempts (Section
  Release 1.4). The capture side is within 0.044 ns of the latest
  ``core_clk`` register, and the launch register has 0.127 ns of slack at
  its own input. Placing the command register nearer the program counter
  or taking skew from the launch side's own fan-in were not tried.
* The ``cfg_clk`` register arrivals spread over 0.549 ns at slow (release
  1.3: 0.109 ns; the earliest port register, ``u_csr.request_pin``, at
  0.352 ns against a mean of 0.757 ns). The cause
  was not analysed; the grade's tree builder runs without its latency
  balancing. No check judges the spread, and the ``cfg_clk`` port skew
  (0.406 ns against 0.6 ns) and every timing figure pass.
* The clock network (16.3 mW), registers (12.8 mW) and combinational
  cells (10.2 mW) each run over their lines of the power budget (16.0,
  12.0 and 10.0 mW). The total is within 60 mW by 0.27 mW, which leaves
  no room for a workload with more activity than the bench's.
* The top-level acceptance of release 1.4's views passes with least
  margins of +0.0008 ns at slow and +0.0009 ns at fast.
* The ECO stage's capture pads are judged on its own timing of the
  extracted layout, with one pad counted at 0.12 ns at slow against each
  bound; the sign-off's figures agreed on this run, but the bounds are not
  proved.
* Release 1.4's hold at fast is +0.021 ns (release 1.3: +0.040 ns), on
  ``dsp_credit[6]`` into the dispatch unit's credit pulse register.

Build and clocks
----------------

* Release 1.3's release run of f948063 started from the first run's
  databases up to the route, which f948063 does not change. The rebuild of
  6dee4f5 from an empty build folder reproduced it (Section Release 1.3),
  but for one stored id list in ``global_route.odb``, whose cause was not
  found; it does not reach the routed database.
* The ``core_clk`` register arrivals of release 1.3 spread over 0.344 ns at
  slow against the specification's aim of about 0.3 ns (release 1.1:
  0.259 ns). The new gated branches end later than the ungated registers
  beside them, the routed spread was 0.477 ns, and the ECO stage's trim
  stops 0.05 ns over its 0.25 ns goal. No check judges the spread. The
  sign-off's clock checks and every setup and hold figure pass.
* The ECO stage's clock trim lifts whole early regions, which moves the mean
  register arrival and so the SRAM lead (0.674 ns on releases 1.0 and 1.1,
  26 ps inside its 0.7 ns bound). It does not protect the enable paths of
  clock gates that stay on an unpadded branch, which is where release 1.0
  missed setup.
* The ECO stage keeps a result when no figure is worse and one is better,
  and it counts antenna nets, so a fixed net and a new one would cancel.
  Its capacitance figure counts pins within 3% of their limit, because
  OpenSTA leaves misses under about 1 fF out of its violators. A miss that
  the extraction of the stage reads more than 3% low would still pass it.
* Release 1.2's ``make signoff`` took 3 h 15 min here with other runs beside
  it. On a machine of the same kind where release 1.1's build alone took
  2.5 times as long, the run with the ECO level is estimated at about
  6.7 h, over the five hours planned for it. That estimate was not
  measured.

Antennas
--------

* The kit's antenna deck decides whether a gate has a diode from the whole
  net. A stricter variant of it, which decides it from the net as built up
  to each layer, was run by hand on the GDS of release 1.0, of release 1.1
  run B and of the release 1.2 ECO (8 to 20 minutes). On all three the same
  7 gates read cumulative ratios of 200.2 to 209.0 against 200 on Metal4 and
  above, none over 210. The kit's deck, OpenROAD's check and the sign-off
  pass them. The variant is not part of ``make signoff``.
* The strict variant on release 1.3's GDS flags 4 SRAM inputs (202.1 to
  212.4 against 200). The 160 MHz flow protects SRAM inputs with the ratio
  inside the macro and every gate within 2.0 of its limit, and the variant
  found no marker on release 1.4's GDS (in ``make signoff``). Release 1.3
  is not rebuilt with that protection.
* The antenna rounds keep an SRAM input's route below its violating layer
  near the pin only after a violation shows. Five SRAM inputs of the flow
  run of 0c4cccb stood at ratios of 180 to 190 against 200 by the luck of
  the route, and this rule has been exercised only with Metal3 as the
  violating layer.

Power
-----

* Release 1.3's clock network stayed over its part of the budget (probe,
  19.3 mW against 13.0). The arrival trim pads the registers and gates
  beside each gated branch, and a pad ahead of a gate runs in every cycle
  (1,570 pads against 1,452 in release 1.2). Pads behind the gates would
  save most of that but bring each gate's clock earlier, taking setup from
  its enable. This was not tried.
* The sign-off's power check gives each SRAM macro's clock energy from the
  duties of its enable, read and write pins taken as independent. For
  release 1.2 that counts 5.45 mW of access energy where every access at
  its Liberty energy gives 16.84 mW, so the macro figure reads about 11 mW
  low (``make power-breakdown``). The 60 mW goal is judged on the
  sign-off's figure.
* The power probe cannot use the kit's Verilog cell models under Verilator
  5.046 (their flops never clock), so it writes its own from the typical
  Liberty functions. It runs the netlist inside a small wrapper, because
  Verilator fails on the traced netlist driven straight from the
  testbench.

Function checks
---------------

* Dropping ``invalidate_request`` from the key store's valid-bit gate
  enable passes every bench run, and only ``make check-power-equivalence``
  catches it. The ``STAGE_CLAIM`` term of the cache's LRU gate enable
  appears to have no effect at the pins (the claim's LRU write is repeated
  later), so a mutant of it could not be caught by any test. Three ``else``
  branches of release 1.3's RTL are unreachable now that their gate opens
  on exactly the ``if``'s condition (``jrp_cpl_tracker.sv`` lines 164 and
  176, ``jrp_desc_cache.sv`` line 427), and branch coverage is 99.4%.
* ``make check-power-equivalence`` closes every proof by signal
  correspondence, and its PDR route has run only on the AXI read unit.
  Inputs are free apart from one stated assumption, flops without reset
  start at zero and equal on both sides, scan mode is not proved, and the
  tables of qualified outputs and readers are kept by hand (their wiring is
  checked against ``jrp.sv``). A difference deeper than about 65 cycles at
  ``WINDOW_DEPTH`` 64 was not found within 900 s in a trial.
* With release 1.3's gated window, PDR no longer closes the
  ``status_gate_read`` case of ``make check-mutant-proofs`` alone. The case
  now proves, with the property, that the retire pointer has at most one
  bit set, and every case runs a bounded search (bmc3) before PDR.
* A second mutant draw (``signoff run signoff/jrp.toml --only mutants --seed
  2``) catches 24 of 30, two short of the bar of 85% that the default draw
  meets, and the same draw of the ECO's configuration
  (``signoff/jrp_credit_eco.toml``) leaves the same six survivors (run of
  e3ebea9, 28 December 2026). None is in the changed counter logic, and no
  bench test built on the specification can catch them. Four are equivalent
  in functional mode, and ``make check-mutant-proofs`` proves each one,
  since the sign-off's own prover gives up on them at its time limit. They
  are the key-store tag load of slot 31, the lost reset of the
  register-port request synchronizer, the sticky core-down term of the
  register port (under the specified clocks, resets and protocol), and a
  window status flop that loads on the falling edge but is never read
  before the next rising edge. The other two change only timing that the
  specification leaves free at the pins. The cfg reset synchronizer
  releasing one edge early is caught by an own check. ``make
  check-mutant-proofs`` proves that the synchronizer releases exactly at
  the second rising edge after its pin rises, as the specification's
  two-stage synchronizer does, and the mutant breaks that at the first
  edge. The interpreter's key stall for a key load in the second command
  word, which moves a key request or the end of a malformed job by one
  cycle, has no test and no proof, only an argument. The Cassowary-JRP
  Design Review Record (findings 28 to 33) gives the reasons.
* Release 1.1's credit counter wraps from 15 to 0 on a further credit pulse
  (Cassowary-JRP Design Review Record, finding 41), and release 1.2 makes it
  saturate. The load of a CREDIT write cannot be seen at the pins, so the
  load rounds of ``+test=credits`` send two pulses at each of 24 offsets
  after ``csr_req`` with a load value of 15. They show that the count never
  wraps, but with 15 a load that wins cannot be told from a load followed
  by a dropped pulse, and the bench cannot tell when an offset has met the
  load cycle. A load value below 15 meeting a pulse, and the count's
  downward wrap when a header is accepted after a load of 0 (the
  specification allows that load only with no message in flight), are not
  tested through the pins. ``make check-credit-proof`` covers them on the
  RTL instead. It proves the eight counters equal, in every state reached
  from any input sequence, to a counter block written from the
  specification's rules, with both events named as the RTL registers them
  (``credit_pulse_q`` and ``header_taken_q``), and it sees release 1.1's
  counter and a counter that adds a pulse to its load differ. The proof is
  of the RTL, and a netlist carries it only through the sign-off's
  ``equiv``.
* ``+test=enable_held`` clears an engine's enable while its header waits on
  the pins for ``dsp_ready`` (finding 42). The message goes out whole and
  the engine's later jobs end with DISABLED. A header held in the skid
  register is not visible at the pins, so that case is not tested on its
  own.
* ``+test=reset_window`` starts register accesses from 19.5 ns before to
  140 ns after ``core_rst_n`` rises (finding 43). Accesses started in reset
  end with ``csr_err``, and every access after the five ``cfg_clk`` cycles
  completes. Inside them either outcome is allowed, so no test can require
  one. On the RTL at the nominal clocks the last ``csr_err`` came 52 to
  56 ns after the release. The sign-off's bench takes at most 12 runs, so
  these cases run in ``make check-directed``, in CI and in ``make
  signoff``.
* Release 1.2's credit ECO script (``flow/eco_credit.tcl`` of 1f00de2) finds
  the counters by the names of release 1.1's netlist (``credit_load``,
  ``credit_init``, ``count_engine``) and expects exactly one inverted flop
  in each counter (the bit of weight 2, since the counters reset to 4). It
  checks every counter against the wrapping and the saturating next-state
  functions by evaluating the cells' Liberty functions, and stops on any
  other structure. Its repair of the changed paths (sizing and hold
  buffers) had nothing to do on this database, so that path has not been
  exercised, and a miss found after extraction stops the script rather than
  being repaired.
* The random-start reset runs (``make check-reset-random``) pass with
  resets shorter than the 160 ns minimum, down to 20 ns, so they do not
  show that the minimum is needed. A lost reset of the cache or key-slot
  valid bits passes them too, since random valid bits sit beside tags that
  no job matches. They run on the RTL only, and each single-reset scenario
  resets the other domain first.

Hand-off views
--------------

* ``write_timing_model`` leaves the 5% derate out of the hand-off views, so
  ``flow/corner_views.tcl`` times every port again with and without it and
  moves each setup, hold and clock-to-output arc by the difference. The
  input values are scalars found at the block's ``sg13g2_buf_2`` driver,
  and the slow view carries only the late clock-to-output and the fast view
  only the early one, so hold at slow and setup at fast through them are
  off by about 5% of the clock-to-output.
* The acceptance allows the drive slope of ``sg13g2_buf_2`` times the pin
  capacitance or load, plus 20 ps, between the top's port figures and the
  block's (Cassowary-JRP Specification, Section Timing views), and its
  least margin is 11 ps at slow on ``dsp_data[14]``. The 20 ps is still set
  from the measured offsets, not derived. On the ``m_axi_`` inputs the
  worst hold at fast is +0.035 ns in the block and +0.039 ns through
  release 1.2's views (``make accept-top`` at e3ebea9), and +0.112 ns
  through release 1.1's nominal views of run B.
* The outputs read 2.7 to 2.9 ps per fF of budget load later at the top
  than in the block (run record Release 1.2: credit-counter ECO, Section
  Output offset of the views). The block's own timing, with OpenSTA's
  default delay calculator on the extracted port net, hardly counts the
  port's ``set_load``. On ``dsp_valid`` at slow the arrival is 4.1994 ns at
  0, 10 and 20 fF and 4.2031 ns at 40 fF, while the Arnoldi calculator
  gives 4.1894, 4.2160, 4.2424 and 4.2912 ns. The view gives the port the
  block's wire as an 18.0 fF pin capacitance, and the top looks its table
  up at that plus the load, 38 fF, which reads 53 ps over the table's value
  at the wire alone, within 10 ps of the Arnoldi arrival. The view is
  therefore the closer of the two. The block's own output figures at the
  budget loads are optimistic by about the drive slope times the load
  (69 ps at slow on ``m_cpl_tvalid`` with its 30 fF), which the outputs'
  setup margin at slow (+0.72 ns at least, through the views) covers.
* The inputs' values include the block's own ``sg13g2_buf_2`` driver, to
  which the top adds its driver's delay into the lumped pin capacitance
  once more. They are therefore pessimistic at slow and optimistic at fast
  by up to 53 ps on ``m_cpl_tready``, whose 72.4 fF of pin capacitance gives
  it a tolerance of 0.201 ns at slow.
