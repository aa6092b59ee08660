==========
Run table
==========

Each run that decided something is listed in the following table, with its
record. Timing is at the slow corner for setup and at both corners for hold.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 2026-12-25-trial-synthesis
     - ad4aaf3
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 875,677 um2 of cells without scan, 42,471 cells
   * - 2026-12-25-mutant-part-select
     - ad4aaf3 to ef753d7
     - function checks
     - none
     - none
     - none
     - none
     - none
     - none
   * - 2026-12-25-first-placement
     - ef753d7, flow a0de450
     - detailed placement
     - +0.047 ns
     - 0
     - +0.030 ns slow, +0.033 ns fast
     - not run
     - not run
     - 1,852,575 um2 placed, 58% of the core
   * - 2026-12-25-first-route
     - ef753d7, flow a0de450
     - detailed route, not extracted
     - -0.898 ns at global route
     - -2074.990 ns at global route
     - +0.056 ns slow, -0.246 ns fast at global route
     - none reported
     - 0 router violations, 47 antenna nets
     - not measured
   * - 2026-12-25-first-route, second route
     - ef753d7, flow 3e60939
     - detailed route with antenna repair, not extracted
     - not extracted
     - not extracted
     - not extracted
     - none reported
     - 0 router violations, 0 antenna nets
     - 2,051,553 um2, 64% of the core
   * - 2026-12-26-first-signoff
     - ef753d7, flow 59b12ad, configuration 424f0dc
     - whole sign-off run on the second route
     - -1.601 ns (extracted, 5% OCV)
     - -150.8 ns
     - -0.112 ns slow, -0.142 ns fast
     - none
     - 0 (kit decks), LVS clean
     - 1,395,493 um2 of cells, 64.4%
   * - 2026-12-26-frozen-rtl-route, clock tree
     - 16e0f82, flow af9c014
     - clock trees
     - +0.048 ns
     - 0
     - +0.206 ns slow, +0.098 ns fast
     - not run
     - not run
     - not measured
   * - 2026-12-26-frozen-rtl-route, global route
     - 16e0f82, flow e16fb37 and 2bbb334
     - global route, not finished
     - -3.177 ns before repair, +0.051 ns after setup repair
     - -807.9 ns before repair
     - -0.210 ns slow, -0.349 ns fast before repair
     - 8 gcells before repair, 1,395 after
     - not run
     - not measured
   * - 2026-12-26-frozen-rtl-signoff, release run
     - 16e0f82, flow b687c8f
     - detailed route, then antenna repair and a second detailed route (not ended at the record's commit)
     - +0.056 ns at global route (estimate)
     - 0 at global route
     - +0.260 ns slow, +0.033 ns fast at global route
     - none
     - 0 router violations after the first detailed route; 166 antenna nets, 311 diodes
     - 1,400,675 um2 of cells, 64% of the core with macros
   * - 2026-12-26-release-routing-time, run A
     - 16e0f82, flow 5f6ec6c
     - second detailed route (stopped at iteration 13, 123 violations)
     - +0.056 ns at global route (estimate)
     - 0 at global route
     - +0.260 ns slow, +0.033 ns fast at global route
     - none
     - 0 router violations after the first detailed route (2 h 10 min); 130 antenna nets, 226 diodes
     - as the b687c8f run
   * - 2026-12-26-release-routing-time, run B
     - 16e0f82, flow 2b68bd6
     - first global route (stopped on overflow)
     - not reached
     - not reached
     - not reached
     - 9 gcells
     - not run
     - not measured
   * - 2026-12-26-release-routing-time, run C (the release run)
     - 16e0f82, flow 3d1f985
     - whole sign-off: SIGNOFF FAIL, 25 checks passed; slack, clocks and electrical open
     - -0.698 ns (sign-off, slow, func)
     - -14.61 ns (103 endpoints)
     - -0.016 ns slow, -0.285 ns fast (sign-off)
     - none
     - DRC and LVS clean; 0 router violations after each of four detailed routes (125, 29 and 4 diodes); no antenna violation
     - 1,413,050 um2 of cells, 5.01 m of wire, 69.0 mW
   * - 2026-12-27-clock-regions, trials A to I
     - 16e0f82, placement of 3d1f985, clock stage 6440283 and its trials
     - clock trees, global route (B and H), detailed route (B)
     - B: +0.112 ns (flow's nominal extraction)
     - B: 0.000 ns
     - B: +0.245 ns slow, +0.060 ns fast (nominal extraction)
     - none
     - B: 0 router violations at iteration 5 (55 min, 5 threads); 104 antenna nets
     - not measured
   * - 2026-12-27-clock-regions, flow run of 0c4cccb
     - 16e0f82, flow 6440283 to global route, 0c4cccb route, aea5439 ECO
     - whole sign-off of the routed layout: SIGNOFF FAIL, 24 checks passed; slack, electrical open, antenna, rebuilt failed; ECO kept
     - -0.074 ns (sign-off, slow, func); +0.003 ns after the ECO
     - -0.260 ns (4 endpoints); 0 after the ECO
     - +0.202 ns slow, +0.019 ns fast (sign-off); +0.028 ns fast after the ECO
     - none
     - DRC and LVS clean; 0 router violations; 1 antenna net after three diode rounds
     - 1,296,369 um2 of cells, 4.78 m of wire, 70.9 mW
   * - 2026-12-27-clock-spread
     - 16e0f82, routed database of the flow run of 0c4cccb, ECO stage with the clock trim
     - ECO stage, kept; clock tree check on its database
     - +0.015 ns (ECO's extraction, slow, func)
     - 0
     - +0.163 ns slow, +0.016 ns fast (ECO's extraction)
     - none
     - 0 router violations; 1 antenna net, that of the input
     - 161 pad buffers added; core_clk register spread 0.300 ns (0.466 ns before)
   * - 2026-12-27-release-fillers
     - 41664d5, clean clone, ``make signoff THREADS=8``
     - route stage, stopped at fill (DPL-0033)
     - +0.055 ns at global route
     - 0 at global route
     - +0.309 ns slow, +0.100 ns fast at global route
     - none
     - 0 router violations; 168, 9 and 2 diodes, no antenna net left
     - not measured
   * - 2026-12-27-release-1.0
     - 1318d68, clean clone, ``make signoff THREADS=8`` and ``--release``
     - whole sign-off: SIGNOFF FAIL, 25 checks passed; slack, electrical open; 18 own checks pass
     - -0.021 ns (1 endpoint, clock-gate enable)
     - -0.021 ns
     - +0.170 ns slow, +0.030 ns fast
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1,303,600 um2 of cells, 4.79 m of wire, 71.2 mW
   * - 2026-12-27-eco-second-pass
     - ECO stage of this record on the final ECO database of release 1.0
     - ECO stage, kept; sign-off of timing and electrical only
     - +0.043 ns
     - 0
     - +0.175 ns slow, +0.030 ns fast (sign-off)
     - none
     - 0 router violations; no antenna net; not checked by DRC
     - 13 cells changed; 1 SRAM output pin at 64.62 fF against 64
   * - 2026-12-27-eco-capacitance-margin
     - 9104e3c and ee3e287, ECO stage three times on the second pass's database
     - ECO stage; the third pass kept; no sign-off
     - +0.043 ns (ECO's extraction)
     - 0
     - +0.175 ns slow, +0.031 ns fast (ECO's extraction)
     - none
     - 0 router violations; no antenna net; not checked by DRC
     - 7 nets within 3% of their limit split (3 SRAM outputs)
   * - 2026-12-27-release-1.1
     - 3e4127f, clean clone, ``make signoff THREADS=8`` (run A); ee3e287 from run A's route (run B)
     - run A: SIGNOFF FAIL, 26 checks passed, 1 SRAM output at 64.62 fF; run B: only stale pending rows and views of release 1.0 failed; 18 own checks pass in run A
     - +0.020 ns
     - 0
     - +0.184 ns slow, +0.032 ns fast (run B)
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1,303,900 um2 of cells, 4.80 m of wire, 71.2 mW (run B)
   * - 2026-12-27-closing-run
     - e4debd4, clean clone, ``make signoff THREADS=8``; release sign-off at 35ff1d1 on its build
     - SIGNOFF PASS, 29 passed, and all 18 own checks in one run of 8,510 s; release sign-off SIGNOFF PASS, 31 passed with the lock
     - +0.020 ns
     - 0
     - +0.184 ns slow, +0.032 ns fast (databases of release 1.1 run B)
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1,303,900 um2 of cells, 4.80 m of wire, 71.2 mW
   * - 2026-12-27-closing-run (repeat)
     - 0d4a7c9, clean clone, ``make signoff THREADS=8``
     - SIGNOFF PASS, 29 passed, and all 20 own checks in one run of 8,611 s; every database equal to that of e4debd4
     - +0.020 ns
     - 0
     - +0.184 ns slow, +0.032 ns fast
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1,303,900 um2 of cells, 4.80 m of wire, 71.2 mW
   * - 2026-12-28-release-1.2 (first run)
     - 7c73e4a, ``make credit-eco`` and ``signoff run signoff/jrp_credit_eco.toml``
     - ECO stage 1,110 s: 26 cells added, 0 removed or moved, 82 nets rerouted; sign-off 31 passed, record failed (no row yet)
     - +0.020 ns
     - 0
     - +0.184 ns slow, +0.032 ns fast
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1,304,180 um2 of cells, 4.80 m of wire, 71.2 mW
   * - 2026-12-28-release-1.2
     - 7c73e4a, clean clone, ``make signoff THREADS=8``
     - SIGNOFF PASS for jrp (29 passed) and jrp_credit_eco (31 passed), all 30 steps in 11,670 s; release sign-offs passed
     - +0.020 ns
     - 0
     - +0.184 ns slow, +0.032 ns fast
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1,304,180 um2 of cells, 4.80 m of wire, 71.2 mW
   * - 2026-12-28-release-1.2 (repeat)
     - 1f00de2, clean clone, ``make signoff THREADS=8``
     - SIGNOFF PASS for jrp (29 passed) and jrp_credit_eco (31 passed), all 32 steps in 12,840 s; every database and view equal to the release run's
     - +0.020 ns
     - 0
     - +0.184 ns slow, +0.032 ns fast
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1,304,180 um2 of cells, 4.80 m of wire, 71.2 mW
   * - 2026-12-28-power-analysis
     - 1f00de2 (build of the release 1.2 repeat run), ``make power-breakdown``
     - power breakdown of release 1.2's sign-off power; no flow stage run
     - none
     - none
     - none
     - none
     - none
     - 71.2 mW: clock 24.8 (ungated tree 21.0), sequential 21.1, combinational 14.1, SRAM 11.3
   * - 2026-12-28-release-1.3-clock-tree-trial
     - 19a37dc, ``make cts THREADS=8``, ``make probe-power PROBE_STAGE=cts``
     - clock tree
     - +0.056 ns
     - 0
     - +0.252 ns slow, +0.099 ns fast
     - not routed
     - not routed
     - 44,490 synthesized cells; probe 45.4 mW at the clock tree stage (release 1.2: 67.6 mW)
   * - 2026-12-28-release-1.3
     - 81abb67, clean clone, ``make signoff THREADS=8`` (own checks of e5f3aae)
     - SIGNOFF OPEN (29 passed, ``rebuilt`` pending); 23 of 24 own checks, ``check-clock-tree`` failed (4 pins at 0.176 ns against 0.160); SRAM lead 0.756 ns
     - +0.027 ns
     - 0
     - +0.164 ns slow, +0.040 ns fast
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1,308,993 um2 of cells, 4.87 m of wire, 47.3 mW
   * - 2026-12-28-release-1.3 (run of f948063)
     - f948063, clean clone with the first run's databases up to the route, ``make signoff THREADS=8``
     - SIGNOFF OPEN (29 passed, ``rebuilt`` pending until the views were committed); all 24 own checks passed; SRAM lead 0.622 ns, clock slew 0.139 ns
     - +0.045 ns
     - 0
     - +0.165 ns slow, +0.040 ns fast
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1,309,306 um2 of cells, 4.87 m of wire, 47.3 mW
   * - 2026-12-28-release-1.3 (release sign-off)
     - 1eeef01, ``signoff run --release`` on the build of f948063
     - SIGNOFF PASS (31 passed, lock, rebuilt views and record among them)
     - +0.045 ns
     - 0
     - +0.165 ns slow, +0.040 ns fast
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1,309,306 um2 of cells, 4.87 m of wire, 47.3 mW
   * - 2026-12-29-release-1.3-rebuild
     - 6dee4f5, clean clone with an empty build folder, ``make signoff THREADS=8`` (10,235 s)
     - SIGNOFF PASS (29 passed, limits of 6dee4f5); build, sign-off and all 23 own checks passed; every database, netlist and view equal to the release run's by MD5 except ``global_route.odb`` (one stored id list) and the time stamps of SPEF and GDS
     - +0.045 ns
     - 0
     - +0.165 ns slow, +0.040 ns fast
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1,309,306 um2 of cells, 4.87 m of wire, 47.3 mW
   * - 2026-12-29-sram-access-power
     - 6dee4f5 in two clones (``core_clk`` at 7.142 and 6.25 ns) on the build of f948063, ``signoff run signoff/jrp.toml --only power,ir -j 4`` without and with ``macro_mw``; ``make check-macro-power``
     - power and IR checks only, both passed; no flow stage run
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 7.142 ns: 47.3 mW without, 58.7 mW with the entries; 6.25 ns: 52.6 mW without, 65.4 mW with (12.74 mW of SRAM access power missing without them)
   * - 2026-12-29-160mhz-timing-table
     - 72f6e4e (release 1.3's RTL and flow at 6.25 ns), ``make global_route THREADS=4``
     - global route
     - -0.319 ns (-0.255 ns on the functional constraints)
     - -5.082 ns
     - +0.284 ns (slow), +0.096 ns (fast)
     - none
     - not run
     - 104 endpoints under 0 ns before the placement repair, none at the clock tree stage, 81 at global route (75 in the interpreter); probe 49.4 mW at the clock tree stage
   * - 2026-12-29-release-1.4 (first release run)
     - 0c3b730, clean clone with an empty build folder, ``make signoff THREADS=8`` (10,024 s)
     - SIGNOFF FAIL (28 passed; ``slack`` and ``rebuilt`` failed); own checks: ``accept-top`` failed on release 1.3's committed views, ``strict-antenna`` on one gate at 200.22, the rest passed
     - -0.097 ns (12 endpoints)
     - -0.311 ns
     - +0.154 ns slow, +0.013 ns fast
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1,309,659 um2 of cells, 4.86 m of wire, 59.7 mW (12.75 mW of it ``macro_mw``)
   * - 2026-12-29-release-1.4 (ECO trial)
     - dfe2825, the two-pass ECO stage on the first run's routed database in a build of its own, ``signoff run --only slack`` and ``--only power``
     - slack and power checks only; slack failed, power passed; ``strict-antenna`` passed
     - -0.033 ns (3 endpoints)
     - not recorded
     - +0.021 ns fast
     - none
     - not run by the sign-off
     - 59.7 mW
   * - 2026-12-29-release-1.4 (release run)
     - 3604f3f, clean clone beside the project folder with an empty build folder, ``make signoff THREADS=8`` (19,136 s)
     - SIGNOFF OPEN (28 passed; ``slack`` and ``rebuilt`` pending); 28 of 29 steps passed, ``accept-top`` failed on release 1.3's committed views and passed on the run's views at 2525c71; ``strict-antenna`` no marker
     - -0.033 ns (3 endpoints)
     - -0.056 ns
     - +0.154 ns slow, +0.021 ns fast
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1.3102 mm2 of cells, 4.86 m of wire, 59.7 mW (12.75 mW of it ``macro_mw``)
   * - 2026-12-29-release-1.4 (release sign-off)
     - 392bcab, ``signoff run --release`` on the build of 3604f3f (1,593 s)
     - SIGNOFF FAIL (30 passed, lock, rebuilt views and record among them; only ``slack`` failed)
     - -0.033 ns (3 endpoints)
     - -0.056 ns
     - +0.154 ns slow, +0.021 ns fast
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1.3102 mm2 of cells, 4.86 m of wire, 59.7 mW
   * - 2026-12-30-release-1.5 (release run)
     - 3e191fa, clean clone beside the project folder with an empty build folder, ``make signoff THREADS=8`` (build 9,514 s)
     - SIGNOFF FAIL (27 passed; ``goals`` on power, ``rebuilt`` on release 1.4's views, ``slack`` on its stale pending row); own checks ``check-clock-tree``, ``check-clock-detour`` and ``check-jump-pairs`` failed
     - +0.0288 ns
     - 0
     - +0.0187 ns
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1.3641 mm2 of cells, 5.04 m of wire, 61.6 mW
   * - 2026-12-31-clock-channels (rebuild)
     - 54c7b3a, clean clone, ``make signoff THREADS=8``, stopped in the ECO stage
     - ECO stage, first pass
     - -0.515 ns at global route after its repair (flow constraints)
     - -7.940 ns
     - +0.072 ns fast at global route
     - none
     - not reached
     - not reached
   * - 2026-12-31-clock-channels (trial C)
     - the clock tree change of 9a53c37 alone from the rebuild's placement, ``make finish THREADS=6``; the ECO change of 9a53c37 from the second ECO pass
     - final database; ``scripts/clock_tree.py`` and ``scripts/clock_detour.py`` run by hand
     - -0.073 ns after the first ECO pass (its extraction)
     - -0.134 ns
     - +0.036 ns fast (ECO's extraction)
     - none
     - not run
     - not recorded
   * - 2026-12-31-clock-channels (release run)
     - 9a53c37, clean clone beside the project folder with an empty build folder, brought to 054bd7b before the clock tree stage and to 9698146 during the ECO stage, ``make signoff THREADS=8`` (16,415 s)
     - SIGNOFF FAIL (27 passed; ``rebuilt``, ``parasitics`` on one tie net, ``electrical`` on two SRAM outputs); own checks ``check-clock-tree`` (5 pins, 0.177 ns), ``check-jump-pairs`` and ``accept-top`` (``scan_en``) failed
     - +0.0029 ns
     - 0
     - +0.0283 ns
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1.3522 mm2 of cells, 5.01 m of wire, 58.844 mW
   * - 2026-12-31-clock-channels (ECO repeat)
     - 0f3e5e2 in the same clone, ``make signoff THREADS=8``, ECO stage and later on the run's routed database (5,442 s)
     - SIGNOFF FAIL (29 passed; only ``rebuilt``, views committed after it started); own check ``check-jump-pairs`` failed
     - +0.0298 ns
     - 0
     - +0.0328 ns
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1.3527 mm2 of cells, 5.01 m of wire, 58.999 mW
   * - 2026-12-31-clock-channels (release sign-off)
     - e6aa7c5, ``signoff run --release`` on the build of the ECO repeat (about 23 min)
     - SIGNOFF PASS (31 passed, lock, rebuilt views and record among them)
     - +0.0298 ns
     - 0
     - +0.0328 ns
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1.3527 mm2 of cells, 5.01 m of wire, 58.999 mW
   * - 2026-12-31-clock-channels (clean run)
     - 0f3e5e2, clean clone beside the project folder with an empty build folder (brought to 6b23124, views and documents only, during the ECO stage), ``make signoff THREADS=8`` (11,268 s, build 8,935 s)
     - SIGNOFF PASS (30 passed); own check ``check-jump-pairs`` failed; routed and final databases and views equal to the release run's
     - +0.0298 ns
     - 0
     - +0.0328 ns
     - none
     - DRC and LVS clean; 0 router violations; no antenna net
     - 1.3527 mm2 of cells, 5.01 m of wire, 58.999 mW
   * - 2026-12-31-jump-landing (third line buffer)
     - cdf0be9, clean clone beside the project folder with an empty build folder, ``make signoff THREADS=8``
     - floorplan stopped: FLW 23, the netlist fills 55.9% of the frozen core
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - interpreter 177,588 um2 synthesized (release 1.5: 131,304)
   * - 2026-12-31-jump-landing (read ahead)
     - ea24592, clean clone beside the project folder with an empty build folder, ``make signoff THREADS=8``; route stage again at 854a64b
     - route stage stopped twice in its last repair round: GRT-0229 (usage 65535)
     - -0.713 ns after the global route stage's repair (flow constraints)
     - -123.400 ns
     - +0.288 ns slow
     - none
     - not reached
     - 47,619 cells synthesized
   * - 2026-12-31-jump-landing (trials of the last repair round)
     - the global route database of ea24592, and of the clean run of 0f3e5e2, ``openroad -threads 4`` on the route stage's first part
     - global route, last repair round
     - -0.634 to -0.656 ns on ea24592, or GRT-0229; -0.119 ns on 0f3e5e2 with buffer removal off
     - -97.3 to -107.0 ns on ea24592
     - +0.285 to +0.296 ns slow
     - none
     - not reached
     - not recorded
   * - 2026-12-31-jump-landing (read ahead, second netlist)
     - 5ffdeb8, clean clone beside the project folder with an empty build folder, ``make signoff THREADS=8``, brought to 1ea352c before the route stage
     - stopped in detailed routing: the locked testbench fails on this RTL
     - -0.069 ns after the route stage's last repair (flow constraints)
     - -0.382 ns
     - +0.246 ns slow
     - none
     - not reached
     - 54.4% of the frozen core
   * - 2026-12-31-jump-landing (read ahead from the queue head)
     - c899de0 (RTL and flow of 8d7ac95), clean clone beside the project folder with an empty build folder, ``make signoff THREADS=8``
     - ECO stage, first pass, when the round ended; detailed routing took one iteration of about 70 min
     - -0.158 ns routed and extracted (slow)
     - -0.565 ns
     - -0.013 ns fast
     - none
     - 0 router violations after three antenna rounds
     - 54.3% of the frozen core
   * - 2027-01-01-release-1.6 (ECO stage with launch registers)
     - 32c7f2b, the same clone and build folder as c899de0's run, ``make signoff THREADS=8`` from the ECO stage
     - sign-off: SIGNOFF FAIL, 27 passed (slack, electrical, rebuilt failed)
     - -0.031 ns (5 endpoints)
     - -0.094 ns
     - +0.040 ns fast
     - none
     - 0 router violations, DRC clean
     - 1.3481 mm2 of cells, 47,863 cells synthesized
   * - 2027-01-01-release-1.6 (ECO stage, weak-driver split beside the driver)
     - 776fe2d, a clone beside the project folder on a copy of the build folder of 32c7f2b's run up to the routed database, ``make signoff THREADS=8`` from the ECO stage
     - stopped in the finish stage when the machine was replaced; no sign-off
     - +0.033 ns after the ECO stage (slow, functional)
     - not measured
     - +0.042 ns fast after the ECO stage
     - not reached
     - not reached
     - not reached
   * - 2027-01-01-release-1.6 (clean run of 776fe2d)
     - 776fe2d, clean clone beside the project folder with an empty build folder, ``make signoff THREADS=8``, from 05:56 UTC
     - routed at 10:21 UTC (route stage 12,728 s); ECO first pass kept at -0.024 ns (8 endpoints); stopped with the machine in the second pass's extraction, no sign-off
     - -0.158 ns routed and extracted (slow)
     - -0.565 ns
     - -0.013 ns fast, routed (before the ECO stage's hold repair)
     - not reached
     - 0 router violations after three antenna rounds
     - 54.3% of the frozen core, 2,825 hold buffers (1.54%)
   * - 2027-01-01-release-1.6 (clock gate buffers)
     - 72333cd (a branch not on main), and 5013e2a; each on a copy of the build folder of the clean run of 776fe2d up to the routed database, ECO stage
     - ECO first pass kept at -0.030 ns (4 endpoints) at 72333cd, whose second pass stopped on its own script; at 5013e2a the first pass buffered both gates over the ceiling
     - -0.030 ns after the first pass (72333cd)
     - -0.070 ns
     - +0.043 ns fast
     - not reached
     - not reached
     - 2 gates buffered
   * - 2027-01-01-release-1.6 (clean run of abf73dd)
     - abf73dd, clean clone beside the project folder with an empty build folder, ``make signoff THREADS=8``, from 14:46 UTC, brought to b9ba432 in its route stage and to e6716e6 for its ECO stage (only ``flow/eco.tcl`` differs among the stages' inputs)
     - routed at 17:48 UTC (route stage about 2 h 12 min); ECO first pass not kept (one antenna net after three rounds); ECO stage begun again at e6716e6 at 19:23 UTC, running when this row was written
     - -0.156 ns routed and extracted (slow, flow constraints); -0.436 ns functional
     - -0.478 ns (flow constraints)
     - +0.021 ns fast, routed
     - none
     - 0 router violations after three antenna rounds
     - 47,874 cells synthesized, 3,261 hold buffers (1.77%)
