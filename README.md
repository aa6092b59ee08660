# Cassowary-JRP job-ring descriptor processor

`jrp` is the job-ring descriptor processor of a secure industrial gateway SoC. It takes 32-byte job
descriptors from the job-ring DMA, looks up each job's shared descriptor in a 64-line cache, runs its
command words, fetches missing keys and scatter-gather tables over a 128-bit AXI4 read port, and
dispatches every job to one of eight cipher engines as a four-beat message. Engine status returns out of
order and is retired in ring order as completion records. The block is implemented flat in IHP SG13G2 at
140 MHz (`core_clk`, 7.142 ns) with a 50 MHz register port (`cfg_clk`), ten SRAM macros and the fab's
approved cell list.

![Final layout of jrp, release 1.3](doc/layout.png)

The picture is the final layout of release 1.3 (release run of f948063; run record Release 1.3 release
runs), drawn by `scripts/layout_image.py`. The descriptor-cache and prefetch macros form the west column,
the key-store and record macros the east column, and the hit path runs west to east between them. Its
clock distribution, drawn by `scripts/clock_image.py` from the same database, is in
`doc/clock_tree.png`.

## Status

Main holds release 1.2's function with the credit-counter change merged into the sources: `rtl/`, the
reference model, the vectors and the testbench are release 1.1's with the saturating counter, and the
sign-off bench runs `+test=credits` in place of the second `errors` seed, which `make check-directed`
runs instead. The merged RTL synthesizes to the netlist of release 1.2's patched copy, bit for bit
(`build/jrp/synth.v`, MD5 97e56537, which the sign-off's `equiv` of release 1.2 proved against the ECO's
final netlist).

### Release 1.3 (power recovery)

Release 1.3 is release 1.2's function, unchanged at the pins, with its power recovered: **47.3 mW**
at the testbench's sustained workload against release 1.2's 71.2 mW and the specification's 60 mW.
Its release run is `make signoff THREADS=8` of **f948063** (28 December 2026; run record Release 1.3
release runs): in a clean clone holding the databases of the first release run of 81abb67 up to the
route, the ECO stage and everything after it ran again in 3,701 s, and gave SIGNOFF OPEN with 29 checks
passed and only `rebuilt` open, because the committed views were still release 1.2's, and all 24 own
checks passed. The first run, whose synthesis through routing it reused, took 9,544 s (2 h 39 min)
from an empty build folder. Its views were then committed (1eeef01) and `signoff run signoff/jrp.toml --release` on the same build, from a clone of 1eeef01 beside the project folder, gave **SIGNOFF PASS** with 31 checks passed, the lock, the rebuilt views and the record among them. Release 1.3 is **signed off**. CI (`.ci/run` from an empty
environment) passed at cd3698d in 700 s.

The power analysis of release 1.2 (run record Power of release 1.2 on the bench workload, `make
power-breakdown`) found 20.9 mW in the always-on clock tree above the gates, 9.2 mW in 1,448 flops with
no gate, and about 18 mW caused by two registers that captured the testbench's idle random data on
`m_axi_rdata` and `sts_data` in every cycle. The specification's Section Power gives the rules and the
budget, and the design review of the plan (findings 50 to 59) refined them before any RTL change. The
RTL of 19a37dc puts 20 new clock gates on the seldom-written banks of 16 bits or more (about 1,100 flops
leave the always-on clock) and loads the read-data, status-word and descriptor-beat registers only on
their handshakes. `make check-power-equivalence` proves every changed unit equal to release 1.2's at
its ports in functional mode. At the clock tree stage the power probe (`make probe-power`) read 45.4 mW
against 67.6 mW for release 1.2 (run record Release 1.3 RTL at the clock tree stage). The first release
run (81abb67) gave 47.3 mW but failed `check-clock-tree` (four clock pins at 0.176 ns against 160 ps)
and left the SRAM lead at 0.756 ns; the ECO stage of f948063 sizes that pad buffer and pads the SRAM
taps for the trim's lift.

The following table gives the power by part and the size, before and after, each from its release run
(release 1.2: 7c73e4a; release 1.3: f948063).

| Part | Release 1.2 | Release 1.3 |
|---|---|---|
| Clock network | 24.8 mW | 19.7 mW |
| Registers | 21.1 mW | 11.6 mW |
| Combinational cells | 14.1 mW | 8.9 mW |
| SRAM macros | 11.3 mW | 7.2 mW |
| Total (`power_mw`) | 71.2 mW | 47.3 mW |
| Synthesized cells (`synth_cells`) | 43,962 | 44,462 |
| Cell area | 1,304,180 um2 | 1,309,306 um2 |
| Clock gates in the RTL | 257 | 277 |

The following table gives each target of the specification against release 1.3's release run of
f948063 and its own checks.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sustained rate on hits | at most 4.0 cycles per job | 4.000 | met |
| Hit latency | at most 11 cycles | 9 | met |
| Rate at engine latency 255, window 64 | 4.0 cycles per job | 4.000 | met |
| Power, typical, workload (`power_mw`) | at most 60 mW | 47.3 mW | met |
| Setup, every mode and corner, extracted, 5% OCV | 0 ns | +0.045 ns (slow, func); typical +1.708 ns; fast +2.217 ns; shift +1.439 ns at slow | met |
| Hold, every mode and corner | 0 ns | +0.040 ns (fast), +0.093 ns (typical), +0.165 ns (slow) | met |
| Clock-pin slew at typical, port-register skew | 150 ps, 0.5 ns | 88.6 ps; port skew 0.170 ns | met |
| SRAM clock pins ahead of the registers | 0.6 ns +- 0.1 ns at slow | 0.622 ns; registers 3.189 to 3.533 ns, mean 3.366 ns | met |
| Register arrival spread of each clock at slow | about 0.3 ns | core_clk 0.344 ns, cfg_clk 0.109 ns | over the aim, see weaknesses |
| Clock-path slew at every tree pin, every corner and mode | 160 ps | 139 ps at slow | met |
| Clock detour round an SRAM, global route | 50 um or less | none over | met |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over | met |
| DRC and LVS (kit decks, no waiver) | clean | clean (SRAMs as the kit's black boxes, extra rules included; density not checked) | met |
| Antennas, routing, power grid | clean | no antenna net, 0 router violations, grid clean | met |
| Static IR drop | 2% per rail | 0.161% (VSS), 0.085% (VDD) | met |
| Hold buffers | under 8% of cell area | 1.81% (3,225 buffers) | met |
| Approved list | no withdrawn cell | none in the synthesized, placed and final netlists and the final database | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | met |
| Coverage | 90% of lines and branches | 100% of 1,122 lines, 99.4% of 497 branches | met |
| Scan shift through every chain | no lost or extra bit | 9 passed, 0 failed | met |
| Four-state reset | no unknown control output | 21 passed, 0 failed | met |
| Resets from a random start state | every scenario passes | 24 passed, 0 failed | met |
| Cell count | about 31,000 planned | 44,462 synthesized | open, see Release 1.1 |

### Building releases 1.1 and 1.2

Both releases are built from commit 1f00de2. In a clean checkout of it, with `build/` empty,
`make signoff THREADS=8` builds release 1.1 in `build/jrp/` and release 1.2 (the ECO on release 1.1's
final database) in `build/jrp_credit_eco/`, and signs off both. The repeat run of 28 December 2026
did exactly that in 3 h 34 min and rebuilt every database and view of both releases bit for bit.
A run that compares the lock must be in a checkout beside the project folder.

### Release 1.2

Release 1.2 was release 1.1 with one functional ECO: each engine's credit counter stops at 15 in
place of wrapping to 0 (design review finding 41). The RTL, testbench, model and vector changes were
patches applied to a copy, and an ECO script made the gate change on release 1.1's final database.
The sign-off configuration of the ECO level was `signoff/jrp_credit_eco.toml` of 1f00de2, and the
hand-off views in `views/` are release 1.2's.

Release 1.2 is **signed off** at both levels. The latest `make signoff THREADS=8`, from a clean
checkout of 1f00de2 (28 December 2026, 3 h 34 min with CI beside it for 16 minutes; run record
Release 1.2, section Repeat of the release run at 1f00de2), gave SIGNOFF PASS for `jrp` (29 passed) and
`jrp_credit_eco` (31 passed), both with the lock, and all 29 own checks of both levels passed, the new
`check-eco-credit-proof`, `check-eco-vectors-cases` and the reset-synchronizer proof of
`check-mutant-proofs` among them. Every database and view came out with the MD5 of the release run
below, so its figures stand. CI passed at 1f00de2 in 964 s. One `make signoff THREADS=8` from a clean checkout of
7c73e4a (28 December 2026, 3 h 15 min with other runs beside it; run record Release 1.2) gave SIGNOFF
PASS for `jrp` (29 passed) and for `jrp_credit_eco` (31 passed, `frozen`, `equiv` against the patched
RTL's synthesis and the `[[rebuilt]]` views among them), both with the lock, and all 27 own checks of
both levels passed. Release 1.1's databases came out with the MD5 of the closing run, and the ECO's
final database and the five views equal those committed. `signoff run --release` on that build then
gave SIGNOFF PASS for both (`jrp` 30 passed, `jrp_credit_eco` 32 passed, the record compared). The build took 8,366 s and the two
sign-offs and own-check groups, side by side, 3,304 s. On the machine of the same kind where release
1.1 alone took 5 h 27 min, the same run is estimated at about 6.7 h, not under five hours; that was not
measured. Later commits change documents, run records and a printed line of the acceptance only.
CI (`.ci/run` from an empty environment) passed at 7c73e4a in 1,065 s, with the release run's build
beside it.

The ECO added 26 cells (24 approved gates, three for each counter, and two buffers on counter bits
that were at the fanout limit) in the sites of 39 fillers, removed, moved and resized none, and
rerouted 82 nets (the sign-off's frozen figures, within the goals of 80, 0, 0, 0 and 304 set before the
run). The following table gives the ECO stage's own extracted timing. Every slack is the same
before and after the change, because the worst paths are elsewhere; the paths through the new cells have at
least 3.579 ns of setup at slow and 0.303 ns of hold at fast.

| Mode | Corner | Setup WNS before | after | Hold WNS before | after |
|---|---|---|---|---|---|
| func | slow | +0.0199 ns | +0.0199 ns | +0.1837 ns | +0.1837 ns |
| func | typical | +1.7716 ns | +1.7716 ns | +0.1000 ns | +0.1000 ns |
| func | fast | +2.2567 ns | +2.2567 ns | +0.0310 ns | +0.0310 ns |
| shift | slow | +1.4876 ns | +1.4876 ns | +0.1837 ns | +0.1837 ns |
| shift | typical | +2.8806 ns | +2.8806 ns | +0.1000 ns | +0.1000 ns |
| shift | fast | +3.6333 ns | +3.6333 ns | +0.0310 ns | +0.0310 ns |

### Release 1.1

Release 1.1 is **signed off**. One `make signoff THREADS=8` from a clean checkout of e4debd4 (27 December
2026, 2 h 22 min; run record Closing run of e4debd4) gave SIGNOFF PASS with 29 checks passed, the kit's
extra DRC rules included, and every one of its 18 own checks passed. Its synthesized netlist and its
placed, routed, ECO and final databases have the MD5 of release 1.1 (run B for the ECO and final
databases), and its five rebuilt views and recorded figures equal the committed ones, so the figures of
release 1.1 below are those of the signed-off layout. The lock is not compared in a clone outside the
project folder, so `signoff run signoff/jrp.toml --release` then ran on the same build from a clone of
35ff1d1 beside the project folder: SIGNOFF PASS with 31 checks passed, the lock among them, and frozen,
levels and faults not applicable (nothing frozen, no hardened macro, no listed fault). Commits after
e4debd4 change the testbench, the reference model, its vectors, the Makefile and documents, but no RTL,
constraint or flow script. A second `make signoff THREADS=8` from a clean checkout of 0d4a7c9 (2 h 24 min)
rebuilt the same databases and gave SIGNOFF PASS with 29 checks passed and all 20 of its own checks,
the two directed checks that 35ff1d1 adds (`make check-directed check-directed-cases`) among them.

CI (`.ci/run` from an empty environment, `make ci`) passed at 35ff1d1 in 630 s.

Release 1.1, whose layout was signed off, came from four runs (run record Release 1.1):

- Run A: one `make signoff THREADS=8` from a clean checkout of 3e4127f (27 December 2026, 3 h 26 min).
  SIGNOFF FAIL with 26 checks passed: setup, hold, clocks, DRC (with the kit's extra rules), LVS,
  antennas, IR drop and the rest met, and one SRAM output, `u_prefetch.u_entry_high.u_macro/A_DOUT[51]`,
  at 64.62 fF against its 64 fF, which the ECO stage had not counted (OpenSTA leaves misses under about
  1 fF out of its violators). Every own check of `make signoff` passed (18 of 18).
- Run B: `make signoff THREADS=8` of ee3e287, which judges capacitance in the ECO stage with a 3% margin,
  in a clean clone holding run A's databases up to the route, so that the ECO stage and everything
  after it ran again. Setup +0.020 ns, hold +0.032 ns, no pin over its capacitance limit (worst SRAM
  output 60.5 fF). It failed only on the two pending rows, which nothing failed under any more, and on
  the views committed from release 1.0.
- Run C: `make views` of ee3e287 from the same databases gave the same ECO and final databases (MD5)
  and the same five views that the sign-off compares.
- Run D: the sign-off of run B's build at c938674, which commits run B's views and figures and removes
  the pending rows, gave SIGNOFF PASS whole and with `--release`.

The RTL is frozen at commit 16e0f82, and the outline with it (core 2344.32 x 1379.70 um, die
2364.48 x 1402.38 um, 3.316 mm2). Later RTL changes need a reason from a report, a review or a failing
test. None has been made.

Figures below come from release 1.1 (run B, of ee3e287, and its own checks), whose layout the closing run of e4debd4 rebuilt bit for bit, unless a row names another run. Release 1.2's sign-off in the release run of 7c73e4a read the same setup slack (+0.0199 ns), hold
+0.0316 ns, 1,304,180 um2 of cells, 4.797 m of wire and 71.2 mW, and every own check of both levels
passed, so the table stands for release 1.2 as well. The sign-off's own timing is
flat, because the block is one level. The following table gives each target of the specification
against its measured result.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained rate on hits (`bench_cycles_per_job`) | at most 4.0 cycles per job | 4.000 | release 1.1, bench +test=workload | met |
| Hit latency (`bench_hit_latency_cycles`) | at most 11 cycles | 9 | release 1.1, bench +test=latency | met |
| Rate at engine latency 255, window 64 | 4.0 cycles per job | 4.000 | release 1.1, bench +test=latency255 | met |
| Table read round trip at the full rate | 32 cycles | 4.000 cycles per job at 32 | release 1.1, bench +test=workload | met |
| Setup, every mode and corner, extracted, 5% OCV | 0 ns | +0.020 ns (slow, func); typical +1.772 ns; fast +2.256 ns; shift +4.018 ns at slow | release 1.1 (run A: +0.020 ns) | met |
| Hold, every mode and corner | 0 ns | +0.032 ns (fast), +0.100 ns (typical), +0.184 ns (slow) | release 1.1 | met |
| Clock-pin slew at typical, port-register skew | 150 ps, 0.5 ns | 85.9 ps; port skew 0.121 ns | release 1.1 | met |
| SRAM clock pins ahead of the registers | 0.6 ns +- 0.1 ns at slow | 0.674 ns; registers 3.151 to 3.410 ns, mean 3.282 ns | release 1.1, `make check-clock-tree` | met |
| Clock detour round an SRAM, global route | 50 um or less | none over (181 on 3d1f985) | release 1.1, `make check-clock-detour` | met |
| Register arrival spread of each clock at slow | about 0.3 ns | core_clk 0.259 ns, cfg_clk 0.099 ns | release 1.1, `make check-clock-tree` | met |
| Clock-path slew at every tree pin, every corner and mode | 160 ps | 155 ps at slow | release 1.1, `make check-clock-tree` | met |
| Clock fanout | at most 8 | no pin over | release 1.1 | met |
| Global routing without overflow | no overflow | none | release 1.1 (run A's route) | met |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over; worst capacitance an SRAM output at 60.5 fF against 64 fF, worst slew an SRAM input at 0.402 ns against 0.595 ns, both at slow | release 1.1 (run A: 1 SRAM output at 64.62 fF) | met |
| DRC and LVS (kit decks, no waiver) | clean | clean (SRAMs as the kit's black boxes; DRC with the extra rules 2,337 s; density not checked, since the block carries no metal fill) | release 1.1 | met |
| Antennas, routing, power grid | clean | no antenna net, routing and grid clean | release 1.1 | met |
| Static IR drop | 2% per rail | 0.162% (VSS), 0.145% (VDD) | release 1.1, feed points of the integration notes | met |
| Cell count (`cells` ceiling 62,000) | about 31,000 planned | 43,962 synthesized; 41,475 buffers and ties aside | release 1.1 | open, see below |
| Approved list | no withdrawn cell | none in the synthesized, placed and final netlists and the final database | release 1.1, `make check-approved` | met |
| Outline | about 1.7:1 at 53% starting utilization | 2364.48 x 1402.38 um die, 1.70:1, 53.0% | `make floorplan`, frozen | met |
| Hold buffers | under 8% of cell area | 1.81% (3,212 buffers) | release 1.1, `make check-hold-buffers` | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | release 1.1 | met |
| Coverage | 90% of lines and branches | 100% of 1,104 lines and 492 branches | release 1.1 | met |
| Scan shift through every chain | no lost or extra bit | 8 chains pass (9 passed, 0 failed) | release 1.1, `make check-scan-final` | met |
| Four-state reset | no unknown control output | 21 passed, 0 failed | release 1.1, `make check-four-state-final` | met |
| Resets from a random start state | every scenario passes | 24 passed, 0 failed (3 scenarios, 8 seeds) | release 1.1, `make check-reset-random` | met |
| Power, typical, workload | reported | 71.2 mW | release 1.1 | reported |

The cell count is over the plan's estimate. The trial synthesis counted 42,471 cells at
`WINDOW_DEPTH` 64 and 40,581 at 32, so no window depth comes near 31,000. The excess is in the tag
flops of the descriptor cache and key store (about 9,600 and 9,100 cells against 5,000 and 4,500
planned). The window stays at 64, because 32 entries would save 5% of the cells but hold the full rate
only for engine latencies under 128 cycles. The corrected planned size is about 44,000 cells.

### Closure of the last misses

- Capacitance: a 10% repair margin on the global-route estimate left 28 pins over 0.30 pF (flow run of
  0c4cccb); 25% left 11 (release 1.0); buffer splits in the ECO stage, tried on the routed database of
  0c4cccb, left 1 but cost setup. The global-route estimate reads these nets' extracted slow
  capacitance 1.6 to 3.3 times low, so the ECO stage, on extracted parasitics, now splits them with
  buffers chosen by the loads' slack (3e4127f), and judges every net against its limit less 3%, SRAM
  outputs one by one (ee3e287; run record ECO stage: capacitance with a margin). Run A (3e4127f) left
  one SRAM output at 64.62 fF against 64; run B (ee3e287) left none.
- Setup: on release 1.0 the ECO stage's clock trim moved the worst path to a clock-gate enable, and
  its sizing-only repair left 21 ps. The stage now repairs setup to +0.03 ns on its own timing and
  trims the clock only when the spread is 0.05 ns over its goal. Runs A and B met setup at +0.020 ns.

## Known weaknesses

- Release 1.3's release run of f948063 started from the first run's databases up to the route, which
  f948063 does not change; a `make signoff` of f948063 from an empty build folder has not run. The
  first run (81abb67) built synthesis through routing from empty in the same session.
- The `core_clk` register arrivals of release 1.3 spread over 0.344 ns at slow against the
  specification's aim of about 0.3 ns (release 1.1: 0.259 ns). The new gated branches end later than
  the ungated registers beside them, the routed spread was 0.477 ns, and the ECO stage's trim stops
  0.05 ns over its 0.25 ns goal. No check judges the spread; the sign-off's clock checks and every
  setup and hold figure pass.
- The strict antenna variant on release 1.3's GDS flags 4 gates (7 on releases 1.1 and 1.2); their
  ratios were not extracted from its report (run record Release 1.3 release runs).
- Release 1.3's clock network stayed over its part of the budget (probe, 19.3 mW against 13.0). The
  arrival trim pads the registers and gates beside each gated branch, and a pad ahead of a gate runs
  in every cycle (1,570 pads against 1,452 in release 1.2). Pads behind the gates would save most of
  that but bring each gate's clock earlier, taking setup from its enable; this was not tried.
- The sign-off's power check gives each SRAM macro's clock energy from the duties of its enable, read
  and write pins taken as independent. For release 1.2 that counts 5.45 mW of access energy where
  every access at its Liberty energy gives 16.84 mW, so the macro figure reads about 11 mW low
  (`make power-breakdown`). The 60 mW goal is judged on the sign-off's figure.
- Dropping `invalidate_request` from the key store's valid-bit gate enable passes every bench run;
  only `make check-power-equivalence` catches it. The `STAGE_CLAIM` term of the cache's LRU gate
  enable appears to have no effect at the pins (the claim's LRU write is repeated later), so a mutant
  of it could not be caught by any test. Three `else` branches are unreachable now that their gate
  opens on exactly the `if`'s condition (`jrp_cpl_tracker.sv` lines 164 and 176,
  `jrp_desc_cache.sv` line 427); branch coverage is 99.4%.
- `make check-power-equivalence` closes every proof by signal correspondence; its PDR route has run
  only on the AXI read unit. Inputs are free apart from one stated assumption, flops without reset
  start at zero and equal on both sides, scan mode is not proved, and the tables of qualified outputs
  and readers are kept by hand (their wiring is checked against `jrp.sv`). A difference deeper than
  about 65 cycles at `WINDOW_DEPTH` 64 was not found within 900 s in a trial.
- With release 1.3's gated window, PDR no longer closes the `status_gate_read` case of `make
  check-mutant-proofs` alone. The case now proves, with the property, that the retire pointer has at
  most one bit set, and every case runs a bounded search (bmc3) before PDR.
- The power probe cannot use the kit's Verilog cell models under Verilator 5.046 (their flops never
  clock), so it writes its own from the typical Liberty functions; it runs the netlist inside a small
  wrapper because Verilator fails on the traced netlist driven straight from the testbench.
- A second mutant draw (`signoff run signoff/jrp.toml --only mutants --seed 2`) catches 24 of 30, two
  short of the bar of 85% that the default draw meets, and the same draw of the ECO's configuration
  (`signoff/jrp_credit_eco.toml`) leaves the same six survivors (run of e3ebea9, 2026-12-28; none
  is in the changed counter logic). No bench test built on the specification can catch them. Four are
  equivalent in functional mode, and `make check-mutant-proofs` proves each one (the sign-off's own
  prover gives up on them at its time limit): the key-store tag load of slot 31, the lost reset of the
  register-port request synchronizer, the sticky core-down term of the register port (under the
  specified clocks, resets and protocol), and a window status flop that loads on the falling edge but
  is never read before the next rising edge. The other two change only timing that the specification
  leaves free at the pins. The cfg reset synchronizer releasing one edge early is caught by an own
  check: `make check-mutant-proofs` proves that the synchronizer releases exactly at the second rising
  edge after its pin rises, as the specification's two-stage synchronizer does, and the mutant breaks
  that at the first edge. The interpreter's key stall for a key load in the second command word, which
  moves a key request or the end of a malformed job by one cycle, has no test and no proof, only an
  argument. The design review record (findings 28 to 33) gives the reasons.
- The antenna rounds keep an SRAM input's route below its violating layer near the pin only after a
  violation shows. Five SRAM inputs of the flow run of 0c4cccb stood at ratios of 180 to 190 against
  200 by the luck of the route, and this rule has been exercised only with Metal3 as the violating
  layer.
- `write_timing_model` leaves the 5% derate out of the hand-off views, so `flow/corner_views.tcl` times
  every port again with and without it and moves each setup, hold and clock-to-output arc by the
  difference. The input values are scalars found at the block's `sg13g2_buf_2` driver, and the slow
  view carries only the late clock-to-output and the fast view only the early one. The acceptance
  allows the drive slope of `sg13g2_buf_2` times the pin capacitance or load, plus 20 ps, between the
  top's port figures and the block's (specification, Section Timing views), and its least margin is
  11 ps at slow on `dsp_data[14]`. On the `m_axi_` inputs the worst hold at fast is +0.035 ns in the
  block and +0.039 ns through release 1.2's views (`make accept-top` at e3ebea9; +0.112 ns through
  release 1.1's nominal views of run B). The outputs read 2.7 to 2.9 ps per fF of budget load later
  at the top than in the block, and the cause is now known (run record of release 1.2, section Output
  offset of the views). The block's own timing, with OpenSTA's default delay calculator on the
  extracted port net, hardly counts the port's `set_load`: on `dsp_valid` at slow the arrival is
  4.1994 ns at 0, 10 and 20 fF and 4.2031 ns at 40 fF, while the Arnoldi calculator gives 4.1894,
  4.2160, 4.2424 and 4.2912 ns. The view gives the port the block's wire as an 18.0 fF pin
  capacitance, and the top looks its table up at that plus the load, 38 fF, which reads 53 ps over
  the table's value at the wire alone, within 10 ps of the Arnoldi arrival. The view is therefore the
  closer of the two, and the block's own output figures at the budget loads are optimistic by about
  the drive slope times the load (69 ps at slow on `m_cpl_tvalid` with its 30 fF), which the
  outputs' setup margin at slow (+0.72 ns at least, through the views) covers. The 20 ps in the
  tolerance is still set from the measured offsets, not derived. The inputs' values include the
  block's own `sg13g2_buf_2` driver, to which the top adds its driver's delay into the lumped pin
  capacitance once more, so they are pessimistic at slow and optimistic at fast by up to 53 ps on
  `m_cpl_tready`, whose 72.4 fF of pin capacitance gives it a tolerance of 0.201 ns at slow. The slow
  view carries only the late clock-to-output and the fast view only the early one, so hold at slow and
  setup at fast through them are off by about 5% of the clock-to-output.
- Release 1.1's credit counter wraps from 15 to 0 on a further credit pulse (design review finding 41),
  and release 1.2 makes it saturate. The load of a CREDIT write cannot be seen at the pins, so the
  load rounds of `+test=credits` send two pulses at each of 24 offsets after `csr_req` with a load
  value of 15. They show that the count never wraps, but with 15 a load that wins cannot be told from
  a load followed by a dropped pulse, and the bench cannot tell when an offset has met the load cycle.
  A load value below 15 meeting a pulse, and the count's downward wrap when a header is accepted after
  a load of 0 (the specification allows that load only with no message in flight), are not tested
  through the pins. `make check-credit-proof` covers them on the RTL instead: it proves the
  eight counters equal, in every state reached from any input sequence, to a counter block written from
  the specification's rules, with both events named as the RTL registers them (`credit_pulse_q` and
  `header_taken_q`), and it sees release 1.1's counter and a counter that adds a pulse to its load
  differ. The proof is of the RTL; a netlist carries it only through the sign-off's `equiv`.
  `+test=enable_held` clears an engine's enable while its header waits on the pins for
  `dsp_ready` (finding 42). The message goes out whole and the engine's later jobs end with DISABLED. A header held in the skid register is not
  visible at the pins, so that case is not tested on its own. `+test=reset_window` starts register
  accesses from 19.5 ns before to 140 ns after `core_rst_n` rises (finding 43). Accesses started in
  reset end with `csr_err` and every access after the five `cfg_clk` cycles completes. Inside them
  either outcome is allowed, so no test can require one. On the RTL at the nominal clocks the last
  `csr_err` came 52 to 56 ns after the release. The sign-off's bench takes at most 12 runs, so these
  cases run in `make check-directed`, in CI and in `make signoff`.
- Release 1.2's credit ECO script (`flow/eco_credit.tcl` of 1f00de2) finds the counters by the names of release 1.1's netlist
  (`credit_load`, `credit_init`, `count_engine`) and expects exactly one inverted flop in each counter
  (the bit of weight 2, since the counters reset to 4). It checks every counter against the wrapping and
  the saturating next-state functions by evaluating the cells' Liberty functions, and stops on any other
  structure. Its repair of the changed paths (sizing and hold buffers) had nothing to do on this
  database, so that path has not been exercised, and a miss found after extraction stops the script
  rather than being repaired.
- Release 1.2's `make signoff` took 3 h 15 min here with other runs beside it. On a machine of the same kind where
  release 1.1's build alone took 2.5 times as long, the run with the ECO level is estimated at about
  6.7 h, over the five hours planned for it. That estimate was not measured.
- The random-start reset runs (`make check-reset-random`) pass with resets shorter than the 160 ns
  minimum, down to 20 ns, so they do not show that the minimum is needed. A lost reset of the cache or
  key-slot valid bits passes them too, since random valid bits sit beside tags that no job matches.
  They run on the RTL only, and each single-reset scenario resets the other domain first.
- The ECO stage's clock trim lifts whole early regions, which moves the mean register arrival and so
  the SRAM lead (0.674 ns on release 1.0 and 1.1, 26 ps inside its 0.7 ns bound). It does not protect the
  enable paths of clock gates that stay on an unpadded branch, which is where release 1.0 missed
  setup.
- The ECO stage keeps a result when no figure is worse and one is better, and it counts antenna nets,
  so a fixed net and a new one would cancel. Its capacitance figure counts pins within 3% of their
  limit, because OpenSTA leaves misses under about 1 fF out of its violators; a miss that the
  extraction of the stage reads more than 3% low would still pass it.
- The kit's antenna deck decides whether a gate has a diode from the whole net. A stricter variant of
  it, which decides it from the net as built up to each layer, was run by hand on the GDS of release 1.0,
  of release 1.1 run B and of the release 1.2 ECO (8 to 20 minutes): on all three the same 7 gates read cumulative ratios of 200.2
  to 209.0 against 200 on Metal4 and above, none over 210; the kit's deck, OpenROAD's check and the
  sign-off pass them. The variant is not part of `make signoff`.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off. Only SIGNOFF PASS
counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, Python 3 with NumPy (for `scripts/fit_layer_rc.py`), KLayout and, for `make model`, Debian's
`rumur`. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the flow platform from
`$FLOW_HOME/platforms/ihp-sg13g2`. No kit file is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: lock, design, bench, coverage and mutants, then synthesis through global placement with its checks and `signoff run --early`, the top-level acceptance, the directed cases, the vectors and the credit-counter proof |
| `make route` | Synthesis, floorplan, scan, power grid, placement, clock trees, global and detailed routing |
| `make route finish gds` | The final database and GDS |
| `make views` | The hand-off views, from the final database |
| `make eco` | Repair on extracted parasitics of the routed database, kept only when no figure gets worse |
| `make signoff` | The block from a clean checkout to GDS and its views, then the sign-off and two groups of own checks side by side, outside CI; the build's thread count is pinned at `THREADS=8` (the default), the sign-off takes 5 cores (`SIGNOFF_CORES`) and the own checks 4 threads (`CHECK_THREADS`) |
| `make accept-top check-accept-cases` | The top level takes the committed abstract and timing views (in CI), and fails on two bad abstracts, on chip straps that break TM2.bR and on views with nominal clock-to-output |
| `make check-reset-random check-reset-random-cases` | Resets from a random start state at the minimum length (in CI), and the same runs failing on a lost reset |
| `make check-directed check-directed-cases` | The directed cases `errors`, `enable_held`, `reset_window` and `credit_wrap` at seeds 1 and 3 on the RTL (in CI), and `+test=credits` failing on release 1.1's wrapping counter, which a one-line edit restores |
| `make check-vectors check-vectors-cases` | The model's self-test, and its vectors equal to the committed ones byte for byte; the comparison failing on a changed and on a missing vector file (in CI) |
| `make check-credit-proof` | Proof that the credit counters equal a counter written from the specification's rules in every reachable state, and that release 1.1's counter and one that adds a pulse to a load differ from it (in CI, about 15 s) |
| `make check-power-equivalence` | Proofs that every unit changed since release 1.2 equals release 1.2's at its ports in functional mode, and that seven control edits differ (in CI, about 3 min) |
| `make power-breakdown` | The sign-off's workload power by unit, kind, clock gate and pin (`POWER_SIGNOFF` and `POWER_NETLIST` choose the run); `make check-power-breakdown-cases` shows it failing on a cut power table |
| `make probe-power PROBE_STAGE=cts` | An estimate of the workload power of a stage's database before routing, from a simulation of its netlist (a probe for ranking ideas; the sign-off's power check gives the release figure); `make probe-power-cases` shows it failing without activity and with too few pins annotated |
| `make check-mutant-proofs` | Proofs of the equivalent mutant survivors, and of the cfg reset synchronizer's release at the second edge, each with a control that must fail (outside CI, about 12 min) |
| `make clock-image` | Draws `doc/clock_tree.png` from the final database |
| `make commit-views` | Copies the built hand-off views into `views/`, which are generated files |
| `make model` | Both Murphi models (outside CI) |
| `python3 model/make_vectors.py` | Regenerates the test vectors in `tests/cases/` |

Build results go to `build/`, which may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | Function, pipeline, rates, memories, clocks, resets, scan, floorplan |
| doc/interface.rst | Ports, formats, registers and collision outcomes |
| doc/design_review.rst | Review findings, fixes and the runs that cover them |
| doc/integration.rst | Integration notes |
| runs/ | Run table and records |
| runs/signoff.csv | Main figures of the last whole sign-off (release 1.1, run B), written by `signoff run --record` |
| signoff/pending | Items not met yet (none at present, so the file is absent) |
