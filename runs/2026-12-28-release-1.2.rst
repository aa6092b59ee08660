===================================================
Release 1.2: credit-counter ECO
===================================================

.. sectnum::

Change
======

Release 1.2 is release 1.1 with one functional ECO. An engine's 4-bit
credit counter wrapped from 15 to 0 on one more credit pulse (design review
finding 41), and now saturates. The RTL change is ``eco/credit/rtl.patch``:

.. code-block:: systemverilog

    assign full  = &credit_q[e];
    assign pulse = credit_pulse_q[e] && !(full && !taken);
    credit_q[e] <= credit_q[e] + 4'(pulse) - 4'(taken);

The pulse is dropped only when the count is 15 and no header of the engine
is taken in the same cycle, so the adder of release 1.1 is kept and only
its pulse input changes. The testbench, model and vectors are changed by
the other patches in ``eco/credit/``, which ``make eco-source`` applies to a
copy in ``build/jrp_credit_eco/source``. ``rtl/``, the flow scripts and the
constraints of release 1.1 are unchanged, so ``make route finish gds``
rebuilds release 1.1's databases.

Gate change
===========

Synthesis kept each counter's adder and named its flops after the register
bits, so the change is made on the pulse input alone. The counters reset to
4, and every flop of the kit resets to 0, so the flop of weight 2 holds its
bit inverted (``z``). With ``b0``, ``b1`` and ``b3`` the other three bits,
``full && !taken`` is ``b0 & b1 & b3 & !z & !taken``. Each engine gains
three approved gates:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Gate
     - Cell
     - Function
   * - ``credit_partial_gate_e``
     - ``sg13g2_nor2_1`` or ``sg13g2_nor2b_1``
     - ``!z & !taken``, from the taken term or its complement, whichever
       the adder reads beside the pulse
   * - ``credit_drop_gate_e``
     - ``sg13g2_and4_1``
     - ``b0 & b1 & b3`` and that term, the drop condition
   * - ``credit_pulse_gate_e``
     - ``sg13g2_nor2b_1``
     - the pulse unless it is dropped, to the adder's pins that read the
       pulse

The scan input of the next flop in the chain stays on the pulse register's
own net. ``flow/eco_credit.tcl`` finds the pulse flops, the counters' bits,
their weights and the inverted bit, and the taken term, by tracing the
netlist. It evaluates the Liberty functions of each counter's next-state
cone for all 16 counts, with and without a pulse and a header, and compares
them with the wrapping function before the change and with the saturating
function after it. It stops on any mismatch. Two counter bits (``credit_q[5]``
and ``credit_q[9]``) already drove the Liberty fanout limit of 8, so each
feeds its new gate through an ``sg13g2_buf_1``, which also takes the next
flop's scan input.

Bounds before the run
=====================

The ECO's own targets in ``signoff/jrp_credit_eco.toml`` were set from the
change's size before the release run:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 80
     - 24 gates, at most 32 bit buffers (one for each counter bit), at most
       16 hold buffers and 8 antenna diodes. Fill is not counted.
   * - ``cells_removed``
     - 0
     - new cells take the sites of fillers only
   * - ``cells_moved``
     - 0
     - existing cells are locked during legalization
   * - ``cells_resized``
     - 0
     - the repair may size only new cells
   * - ``nets_rerouted``
     - 304
     - 9 changed nets for each counter (72), one for each buffer (48), and
       one neighbour for each new signal pin (88 and 96)

First run
=========

``make credit-eco`` ran at 7c73e4a in the project folder, on a build folder
that holds release 1.1's final database (MD5 a7cbc5a7...). The synthesis of
the patched RTL took 33 s (43,994 cells, 32 more than release 1.1's, since
synthesis re-optimises the whole netlist), and the ECO stage took 1,110 s at
8 threads. Its stages, from its log::

    [INFO FLW-0140] start extracted and timed          at   185 s
    [INFO FLW-0140] counters found                     at   277 s
    [INFO FLW-0140] gates changed                      at   323 s
    [INFO FLW-0140] changed paths repaired             at   341 s
    [INFO FLW-0140] placed                             at   351 s
    [INFO FLW-0140] globally routed                    at   355 s
    [INFO FLW-0140] detailed route, 0 violations       at   829 s
    [INFO FLW-0140] routed, filled and written         at   919 s
    [INFO FLW-0140] result extracted and timed         at  1109 s

Two earlier runs of the same script in another folder gave a final database
with the same MD5 (97ec572f...). The stage found every counter with the bit
of weight 2 inverted, and added 26 cells (24 gates and 2 bit buffers) in the
sites of 39 fillers, which 42 fill cells replace round them. It removed,
moved and resized no cell and rerouted 82 nets (74 changed nets and 8
neighbours). The router left no violation and no antenna net. The repair of
the changed paths had nothing to do. Every slack of the stage's own timing
is unchanged, and the paths through the new cells have at least 3.579 ns
of setup at slow and 0.303 ns of hold at fast:

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Mode
     - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func
     - slow
     - +0.0199 ns
     - +0.0199 ns
     - +0.1837 ns
     - +0.1837 ns
   * - func
     - typ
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
     - typ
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

An earlier version of the gate change built ``full`` from the four flop
outputs. Routing and timing passed, and ``equiv`` failed on all 32 counter
registers, because the flop of weight 2 holds its bit inverted. The script
now finds each bit's weight and polarity and checks the counters' functions
itself before it writes a database.

``signoff run signoff/jrp_credit_eco.toml`` on that build, with the lock
(2,592 s at 4 cores), passed every check but ``record``, which had no row
for the new configuration yet::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 299 s
    PASS  equiv        6 of 6 items passed, 389 s
    PASS  bench        16 of 16 items passed, 734 s
    PASS  lvs          11 of 11 items passed, 745 s
    PASS  slack        39 of 39 items passed, 968 s
    PASS  coverage     3 of 3 items passed, 1409 s
    PASS  gatesim      24 of 24 items passed, 2284 s
    PASS  rtl          7 of 7 items passed, 2403 s
    PASS  mutants      2 of 2 items passed, 2537 s
    PASS  drc          3 of 3 items passed, 2586 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for jrp_credit_eco: run once with --record, and commit it
    SIGNOFF FAIL jrp_credit_eco (not signed off): 31 passed; failed: record; not applicable: levels, faults

Its frozen figures were cells_added 26, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 82, and its setup and hold slack +0.019904
and +0.031603 ns (release 1.1: +0.019904 and +0.031598 ns).

Release run
===========

One ``make signoff THREADS=8`` ran from a clean clone of 7c73e4a beside the
project folder, so that both sign-offs compare the lock, 04:31 to 07:45 UTC
on 28 December 2026 (11,670 s). Beside it ran the ECO's sign-off above and
one CI run until 05:15, and the release sign-off of ``jrp`` from 06:38, so
the build took 8,366 s against 4,867 s with the machine to itself at
0d4a7c9 (route 3,517 s, the post-route repair 1,418 s, the credit ECO 1,196
s, the views' three corners side by side 234 s). The sign-offs (5 cores
each) and the two groups of own checks (4 threads) then ran side by side for
3,304 s, with the kit's extra DRC rules the longest step of both sign-offs::

    build                      PASS    8366 s
    check-eco-scan             PASS     379 s
    check-scan-final           PASS     403 s
    check-eco-four-state       PASS      71 s
    check-four-state-final     PASS      66 s
    check-eco-clock-tree       PASS     346 s
    check-clock-tree           PASS     351 s
    check-eco-directed         PASS      41 s
    check-eco-directed-cases   PASS      39 s
    accept-top                 PASS      18 s
    check-accept-cases         PASS      77 s
    check-mutant-proofs        PASS     882 s
    signoff-jrp                PASS    3252 s  SIGNOFF PASS jrp
    signoff-jrp-credit-eco     PASS    3304 s  SIGNOFF PASS jrp_credit_eco
    signoff: 11670 s in all
    signoff: every step passed

All 30 steps passed (the build, 11 own checks of the ECO level and its views, 16 of release 1.1 and
both sign-offs). Release 1.1's synthesized netlist and its placed, routed,
ECO and final databases have the MD5 of the closing run (c0d491e0...,
909fffdf..., 463999df..., d1c97e02..., a7cbc5a7...). The ECO's final
database (97ec572f...), its synthesized netlist and the five committed views
equal those of the first run. The sign-offs::

    SIGNOFF PASS jrp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrp_credit_eco: 31 passed; not applicable: levels, faults, record

Both compared the lock, and both wrote their figures to
``runs/signoff.csv``, which gained its ``jrp_credit_eco`` rows. The ECO's
frozen figures were cells_added 26, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 82, inside their bounds, and its sign-off
slacks +0.019904 ns setup and +0.031603 ns hold.

``signoff run --release`` on the same build, in the same clone::

    SIGNOFF PASS jrp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jrp_credit_eco: 32 passed; not applicable: levels, faults

On a machine of the same kind where one ``make signoff THREADS=8`` of
2333d36 took 5 h 27 min (build 12,159 s, sign-off 4,698 s), the build here
took 2.5 times as long as the closing run's 4,867 s. Scaled by that
factor, release 1.1's build, the credit ECO and the views (1,430 s here)
come to about 4.4 h there, and the side-by-side sign-offs (3,304 s here)
to about 2.3 h more, so ``make signoff`` is not expected to stay under five
hours there. That estimate was not measured.

Checks added after the release run
==================================

These ran on the release run's build or on the working build of the
project folder, whose databases and views have the release run's MD5, at
e3ebea9 and the commit that records them.

Strict antenna deck on the ECO's GDS
------------------------------------

The stricter variant of the kit's antenna deck that the README gives ran on
the ECO's final GDS in 20 minutes. It reports the same 14 polygons of the
same 7 gates as on release 1.1 run B, at the same cumulative ratios of 200.2
to 209.0 against 200. The ECO's 26 cells and 82 rerouted nets added none.

Second mutant draw of both levels
---------------------------------

``signoff run ... --only mutants --seed 2`` in a clone of e3ebea9, 4 cores
each, for ``jrp`` (217 s) and ``jrp_credit_eco`` (221 s)::

    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Both draws left the same six survivors: ``jrp_interp.sv:271`` (the key stall
of the second command word), ``jrp_key_store.sv:181`` (the tag gate of slot
31), ``jrp_csr.sv:242`` (the sticky core-down term), ``jrp_sync.sv:16`` (the
request synchronizer without reset), ``jrp_reset_sync.sv:15`` (the cfg reset
synchronizer's first stage stuck at 1) and ``jrp_clock_gate.sv:12`` (the
status gate of window entry 16 on the inverted clock). None is in the
changed counter logic. ``make check-mutant-proofs`` proved the four
equivalent ones again, and its new case ``reset_sync_release`` proves that
the reset synchronizer releases exactly at the second rising edge after its
pin rises in functional mode; with the mutant's edit it fails at frame 1.
All six controls differ. The key stall stays without a test or a proof.

Credit counter proof
--------------------

``make check-eco-credit-proof`` (about 15 s)::

    PASS  patched_counter: PROVED (expected PROVED), the failure output stays low in every state reached from zero
    PASS  release_1_1_counter: DIFFERS (expected DIFFERS), outputs differ, frame 3
    PASS  pulse_added_to_load: DIFFERS (expected DIFFERS), outputs differ, frame 3

The miter compares ``jrp_dispatch`` of the patched RTL with a copy whose
counter block is written from the specification's rules. Signal
correspondence merged every register of the patched counter with the
reference (no flop left for the final check), and PDR found a difference
within three cycles for both controls.

Vector comparison seen to fail
------------------------------

``make check-eco-vectors-cases`` changes the first character of
``credit_wrap_msg.hex`` in a copy of the patched vectors and removes the
file in another; the comparison with the model's vectors fails on both.

Output offset of the views
--------------------------

At the top the outputs read 2.7 to 2.9 ps per fF of budget load later than
in the block. ``make probe-output-load`` times ``dsp_valid`` on the ECO's
final layout at slow, without derates, with the views' slow extraction::

    probe dmp_ceff_elmore  dsp_valid    load   0.0 fF  rise 4.1994 ns  fall 4.1395 ns
    probe dmp_ceff_elmore  dsp_valid    load  10.0 fF  rise 4.1994 ns  fall 4.1395 ns
    probe dmp_ceff_elmore  dsp_valid    load  20.0 fF  rise 4.1994 ns  fall 4.1395 ns
    probe dmp_ceff_elmore  dsp_valid    load  40.0 fF  rise 4.2031 ns  fall 4.1431 ns
    probe dmp_ceff_elmore  dsp_valid    load  80.0 fF  rise 4.2929 ns  fall 4.2212 ns
    probe arnoldi          dsp_valid    load   0.0 fF  rise 4.1894 ns  fall 4.1347 ns
    probe arnoldi          dsp_valid    load  10.0 fF  rise 4.2160 ns  fall 4.1585 ns
    probe arnoldi          dsp_valid    load  20.0 fF  rise 4.2424 ns  fall 4.1844 ns
    probe arnoldi          dsp_valid    load  40.0 fF  rise 4.2912 ns  fall 4.2280 ns
    probe arnoldi          dsp_valid    load  80.0 fF  rise 4.3784 ns  fall 4.2995 ns
    probe prima            dsp_valid    load   0.0 fF  rise 4.1546 ns  fall 4.0948 ns
    probe prima            dsp_valid    load  80.0 fF  rise 4.1546 ns  fall 4.0948 ns

(prima gives the same figures at every load.) OpenSTA's default calculator,
which the flow and the views use, counts almost nothing of the port's
``set_load`` up to 20 fF on this net, and prima counts none. The slow view
gives ``dsp_valid`` a pin capacitance of 18.0 fF, the block's wire, and a
table that rises 2.64 ps per fF from the arrival at that wire alone. At the
top its 20 fF budget load makes 38 fF, which reads 4.252 ns before the
derate, 53 ps over the block's own 4.1994 ns and 10 ps over the Arnoldi
arrival at 20 fF (4.2424 ns). ``make accept-top`` at e3ebea9 gives
``dsp_valid`` a setup slack of 2.6121 ns at the top against 2.6674 ns in the
block. The block's output figures are the optimistic side; no output is
near its budget at slow (+0.72 ns at least through the views). The
acceptance's tolerance is unchanged.

Repeat of the release run at 1f00de2
====================================

One ``make signoff THREADS=8`` from a clean clone of 1f00de2 beside the
project folder, 10:20 to 13:54 UTC on 28 December 2026 (12,840 s), with one
CI run beside it for its first 16 minutes. 1f00de2 adds two own checks of
the ECO level (``check-eco-vectors-cases`` and ``check-eco-credit-proof``)
and the case ``reset_sync_release`` of ``check-mutant-proofs``, and changes
no RTL, constraint, flow script or view generator. All 32 steps passed::

    build                      PASS    9543 s
    check-eco-vectors-cases    PASS       3 s
    check-eco-credit-proof     PASS      16 s
    check-mutant-proofs        PASS    1031 s
    signoff-jrp                PASS    3234 s  SIGNOFF PASS jrp
    signoff-jrp-credit-eco     PASS    3297 s  SIGNOFF PASS jrp_credit_eco
    signoff: 12840 s in all
    signoff: every step passed

(the other 26 steps as in the release run). Release 1.1's synthesized
netlist and its placed, routed, ECO and final databases, the ECO's
synthesized netlist and final database have the MD5 of the release run
(c0d491e0..., 909fffdf..., 463999df..., d1c97e02..., a7cbc5a7...,
97e56537..., 97ec572f...), the rebuilt views equal the committed ones, and
``runs/signoff.csv`` was written unchanged. Both sign-offs compared the lock::

    SIGNOFF PASS jrp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrp_credit_eco: 31 passed; not applicable: levels, faults, record

``signoff run --release`` was not run on this build; it passed for both
levels on the build of 7c73e4a, whose databases are the same. The build took
9,543 s here against 8,366 s in the release run, so the estimate for the
slower machine of the same kind (about 6.7 h) stands, not measured.

CI (``.ci/run`` from an empty environment) passed at 1f00de2 in 964 s.
