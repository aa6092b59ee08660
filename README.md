# Cassowary-JRP job-ring descriptor processor

`jrp` is the job-ring descriptor processor of a secure industrial gateway SoC. It takes 32-byte job
descriptors from the job-ring DMA, looks up each job's shared descriptor in a 64-line cache, runs its
command words, fetches missing keys and scatter-gather tables over a 128-bit AXI4 read port, and
dispatches every job to one of eight cipher engines as a four-beat message. Engine status returns out of
order and is retired in ring order as completion records. The block is implemented flat in IHP SG13G2 at
140 MHz (`core_clk`, 7.142 ns) with a 50 MHz register port (`cfg_clk`), ten SRAM macros and the fab's
approved cell list.

![Routed layout of jrp](doc/layout.png)

The picture is the final layout of the flow run of 0c4cccb (`runs/2026-12-27-clock-regions.rst`), drawn
by `scripts/layout_image.py`: the descriptor-cache and prefetch macros form the west column, the
key-store and record macros the east column, and the hit path runs west to east between them. Its
clock distribution, drawn by `scripts/clock_image.py` from the same database, is in
`doc/clock_tree.png`.

## Status

The design is **not signed off**. The RTL is frozen at commit 16e0f82, and the outline with it (core
2344.32 x 1379.70 um, die 2364.48 x 1402.38 um, 3.316 mm2). Later RTL changes need a reason from a
report, a review or a failing test. None has been made.

The clock is now distributed by regions that no SRAM divides (Cassowary-JRP Specification, Section
Clock distribution), which removed the cause of release run 3d1f985's hold, clock-slew and clock
capacitance misses. Ties are shared, the retire status register is placed beside its select logic,
the SRAM inputs keep a slew margin, antenna diodes go in without disturbing other nets, and an ECO
stage repairs the last timing misses on the routed database.

The latest whole sign-off is that of the flow run of 0c4cccb (27 December 2026): the committed flow,
run stage by stage on one machine at 4 to 6 OpenROAD threads (synthesis to global route at the
content of 6440283, detailed route and three antenna rounds with the code of 0c4cccb), then
`signoff run signoff/jrp.toml --record` on its routed layout without the ECO stage, in both modes at
the slow, typical and fast corners, and the own clock and hold-buffer checks. It ended SIGNOFF FAIL with
24 checks passed, DRC (2,892 s) and LVS clean among them. Hold was met at every corner in both modes
(+0.019 ns at fast, against -0.285 ns on 3d1f985), every clock pin was within its slew limit, and no
clock connection detoured round an SRAM. Open were setup (-0.074 ns at slow, 4 endpoints), 28 data
pins over 0.30 pF at slow, one antenna net into an SRAM address pin, the committed views (from
3d1f985) and the stale pending row of the cleared clocks. The ECO stage then repaired that database
(3 gates resized, 1 hold buffer, 9 nets rerouted without violation). A sign-off of the final layout
written from it, with every check but DRC, the bench, coverage and mutants (`signoff run --only`),
met setup (+0.003 ns at slow) and hold (+0.028 ns at fast) in both modes at every corner, and the
clocks, LVS, equivalence and gate simulation passed; the capacitance misses and the antenna net
remain. The repair margin that should clear the capacitance misses (1cd4a9c) and the fifth antenna
round (2341843) have not been routed yet. Every miss stands in `signoff/pending` with its figure and
cause.

`make signoff` from a clean checkout has not been run with this flow. The stage times of the flow run
add up to about 3 h 50 min at 4 to 6 threads: synthesis to placement 12 min, clock trees 9 min,
global route 18 min, detailed route 43 min, antenna rounds 40 min, ECO 19 min, finishing, GDS and
views 12 min, the sign-off 48 min (DRC most of it) and the own checks about 25 min.

Figures below come from the commit that last changed this table (see `git log README.md`) unless a row
names another run. The sign-off's own timing is flat, because the block is one level.

The following table gives each target of the specification against its measured result.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained rate on hits (`bench_cycles_per_job`) | at most 4.0 cycles per job | 4.000 | `signoff --only bench`, +test=workload | met |
| Hit latency (`bench_hit_latency_cycles`) | at most 11 cycles | 9 | `signoff --only bench`, +test=latency | met |
| Rate at engine latency 255, window 64 | 4.0 cycles per job | 4.000 | +test=latency255 | met |
| Table read round trip at the full rate | 32 cycles | 4.000 cycles per job at 32 | +test=workload | met |
| Setup, every mode and corner, extracted, 5% OCV | 0 ns | +0.003 ns (slow, func) after the ECO stage; -0.074 ns, 4 endpoints, without it | sign-off of the ECO's final layout, flow run of 0c4cccb | met |
| Hold, every mode and corner | 0 ns | +0.028 ns (fast) after the ECO stage; +0.019 ns (fast), +0.091 ns (typical), +0.202 ns (slow) without it | sign-off of the ECO's final layout, flow run of 0c4cccb | met |
| Clock-pin slew at typical, port-register skew | 150 ps, 0.5 ns | 93.8 ps; port skew 0.131 ns | whole sign-off of the flow run of 0c4cccb | met |
| SRAM clock pins ahead of the registers | 0.6 ns +- 0.1 ns at slow | 0.573 ns; registers 2.976 to 3.441 ns, mean 3.228 ns | `make check-clock-tree`, flow run of 0c4cccb | met |
| Clock detour round an SRAM, global route | 50 um or less | none over (181 on 3d1f985) | `make check-clock-detour`, flow run of 0c4cccb | met |
| Register arrival spread of each clock at slow | about 0.3 ns | core_clk 0.466 ns, cfg_clk 0.111 ns | `make check-clock-tree`, flow run of 0c4cccb | open (core_clk) |
| Clock-path slew at every tree pin, every corner and mode | 160 ps | 154 ps at slow | `make check-clock-tree`, flow run of 0c4cccb | met |
| Clock fanout | at most 8 | no pin over | whole sign-off of the flow run of 0c4cccb | met |
| Global routing without overflow | no overflow | none | flow run of 0c4cccb | met |
| Slew, capacitance and fanout | Liberty and SDC limits | 28 pins over 0.30 pF at slow (worst place33149/X 360.6 fF), 7 at typical; slew and fanout met | whole sign-off of the flow run of 0c4cccb | open |
| DRC and LVS (kit decks, no waiver) | clean | clean (SRAMs as the kit's black boxes; DRC 2,892 s) | whole sign-off of the flow run of 0c4cccb | met |
| Antennas, routing, power grid | clean | one antenna net (net40136 into an SRAM address pin, ratio 395.95 against 200); routing and grid clean | whole sign-off of the flow run of 0c4cccb | open (antenna) |
| Static IR drop | 2% per rail | 0.165% | whole sign-off of the flow run of 0c4cccb, feed points of the integration notes | met |
| Cell count (`cells` ceiling 62,000) | about 31,000 planned | 43,990 (2,470 of them buffers) | `make synth` at the RTL freeze | open, see below |
| Approved list | no withdrawn cell | none in the synthesized, placed and final netlists and the final database | `make check-approved`, flow run of 0c4cccb | met |
| Outline | about 1.7:1 at 53% starting utilization | 2364.48 x 1402.38 um die, 1.70:1, 53.0% | `make floorplan`, frozen | met |
| Hold buffers | under 8% of cell area | 1.82% (3,220 buffers) | `make check-hold-buffers`, flow run of 0c4cccb | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | `make ci` | met |
| Coverage | 90% of lines and branches | 100% of 1,104 lines and 492 branches | `make ci` | met |
| Scan shift through every chain | no lost or extra bit | 8 chains pass (9 passed, 0 failed) | `make check-scan-final`, flow run of 0c4cccb | met |
| Four-state reset | no unknown control output | 21 passed, 0 failed | `make check-four-state-final`, flow run of 0c4cccb | met |

The cell count is over the plan's estimate. The trial synthesis counted 42,471 cells at
`WINDOW_DEPTH` 64 and 40,581 at 32, so no window depth comes near 31,000. The excess is in the tag
flops of the descriptor cache and key store (about 9,600 and 9,100 cells against 5,000 and 4,500
planned). The window stays at 64, because 32 entries would save 5% of the cells but hold the full rate
only for engine latencies under 128 cycles. The corrected planned size is about 44,000 cells.

## Known weaknesses

- A second mutant draw (`signoff run signoff/jrp.toml --only mutants --seed 2`) catches 24 of 30, two
  short of the bar that the default draw meets. No test built on the specification can catch the six
  survivors. Four are equivalent in functional mode, and `make check-mutant-proofs` proves each one
  (the sign-off's own prover gives up on them at its time limit): the key-store tag load of slot 31,
  the lost reset of the register-port request synchronizer, the sticky core-down term of the register
  port (under the specified clocks, resets and protocol), and a window status flop that loads on the
  falling edge but is never read before the next rising edge. The other two change only timing that
  the specification leaves free: the cfg reset synchronizer releasing one edge early, and the
  interpreter's key stall for a key load in the second command word, which moves a key request or
  the end of a malformed job by one cycle. The second is an argument, not a proof. The design review
  record (findings 28 to 33) gives the reasons.
- One net into an SRAM address pin (`u_desc_cache.u_data_high.u_macro/A_ADDR[6]`) stayed over the
  antenna ratio through three diode rounds of the route stage and three of the ECO stage on the flow
  run of 0c4cccb. Each round placed a diode within 40 um of the pin, and the ratio did not fall. The
  cause is not found.
- The `core_clk` register spread is 0.466 ns at slow on the routed layout, against about 0.3 ns. The
  arrival trim works on the placement estimate, where the spread is 0.27 ns.
- The arcs of the hand-off Liberty views are nominal, because the timing model is written without
  derates. The views state the 5% derate as an `ocv_derate` group for the chip to apply, which leaves
  the block's own variation out of the inputs' setup and hold values. The top-level acceptance
  therefore allows 5% of the clock insertion plus 1 ns, and 50 ps, between the view's port figures
  and the block's. On the `m_axi_` inputs the view hides a block hold figure of -0.019 ns at fast on
  release run 3d1f985 (+0.049 ns through the view). The acceptance's TopMetal2 spacing check has not
  been seen to fail.
- An engine's credit counter wraps from 15 to 0 on a further credit pulse (design review finding 41).
  It takes a CREDIT write during traffic or an engine that returns more credits than messages. The RTL
  is frozen and no test drives the case. No test drops an engine enable while a header waits for
  `dsp_ready` (finding 42), and none separates the two outcomes of a register access in the five
  `cfg_clk` cycles after a core reset (finding 43).
- The random-start reset runs (`make check-reset-random`) pass with resets shorter than the 160 ns
  minimum, down to 20 ns, so they do not show that the minimum is needed. A lost reset of the cache or
  key-slot valid bits passes them too, since random valid bits sit beside tags that no job matches.
  They run on the RTL only, and each single-reset scenario resets the other domain first.
- The ECO stage's clock trim lifts whole early regions, which moves the mean register arrival and so
  the SRAM lead (0.686 ns on the route of 0c4cccb, 14 ps inside its 0.7 ns bound).
- The ECO stage keeps a result when no figure is worse and one is better, and it counts antenna nets,
  so a fixed net and a new one would cancel. It does not repair capacitance or slew.
- `make signoff` has not been run from a clean checkout with this flow. The stage times of the flow run
  of 0c4cccb add up to about 3 h 50 min at 4 to 6 threads.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off. Only SIGNOFF PASS
counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, Python 3 with NumPy (for `scripts/fit_layer_rc.py`), KLayout and, for `make model`, Debian's
`rumur`. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the flow platform from
`$FLOW_HOME/platforms/ihp-sg13g2`. No kit file is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: lock, design, bench, coverage and mutants, then synthesis through global placement with its checks and `signoff run --early`, then the top-level acceptance |
| `make route` | Synthesis, floorplan, scan, power grid, placement, clock trees, global and detailed routing |
| `make finish gds views` | Final database, GDS and the hand-off views |
| `make eco` | Repair on extracted parasitics of the routed database, kept only when no figure gets worse |
| `make signoff` | Everything from a clean checkout to GDS, the whole sign-off and every own check, outside CI |
| `make accept-top check-accept-cases` | The top level takes the committed abstract and timing views (in CI), and fails on two bad abstracts |
| `make check-reset-random check-reset-random-cases` | Resets from a random start state at the minimum length (in CI), and the same runs failing on a lost reset |
| `make check-mutant-proofs` | Proofs of the equivalent mutant survivors (outside CI, about 12 min) |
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
| runs/signoff.csv | Main figures of the last whole sign-off (flow run of 0c4cccb), written by `signoff run --record` |
| signoff/pending | Items not met yet |
