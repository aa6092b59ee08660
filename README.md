# Cassowary-JRP job-ring descriptor processor

`jrp` is the job-ring descriptor processor of a secure industrial gateway SoC. It takes 32-byte job
descriptors from the job-ring DMA, looks up each job's shared descriptor in a 64-line cache, runs its
command words, fetches missing keys and scatter-gather tables over a 128-bit AXI4 read port, and
dispatches every job to one of eight cipher engines as a four-beat message. Engine status returns out of
order and is retired in ring order as completion records. The block is implemented flat in IHP SG13G2 at
140 MHz (`core_clk`, 7.142 ns) with a 50 MHz register port (`cfg_clk`), ten SRAM macros and the fab's
approved cell list.

![Placement of jrp](doc/layout.png)

The placement above is from the flow run recorded in `runs/2026-12-25-first-placement.rst`: the
descriptor-cache and prefetch macros form the west column, the key-store and record macros the east
column, and the hit path runs west to east between them.

## Status

The design is **not signed off**. This is the trial netlist: the full-size RTL, testbench, constraints
and the flow through placement. A first clock tree and route (runs/2026-12-25-first-route.rst) ends
with no router or antenna violation, but setup misses by 0.9 ns at global route and the routed database
has not been extracted or timed. No whole `signoff run` has been made, so the RTL is not frozen. Figures below come
from the commit that last changed this table (see `git log README.md`) unless a row names another run.
Every miss stands in `signoff/pending`.

The following table gives each target of the specification against its measured result.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained rate on hits (`bench_cycles_per_job`) | at most 4.0 cycles per job | 4.000 | `signoff --only bench`, +test=workload | met |
| Hit latency (`bench_hit_latency_cycles`) | at most 11 cycles | 9 | `signoff --only bench`, +test=latency | met |
| Rate at engine latency 255, window 64 | 4.0 cycles per job | 4.000 | +test=latency255 | met |
| Placed setup, slow corner, 7.142 ns, 5% OCV, 0.21 ns uncertainty | WNS no worse than -0.36 ns (trial goal), 0 at sign-off | +0.047 ns (ideal clocks) | runs/2026-12-25-first-placement.rst | met for the trial |
| Placed hold, slow and fast | 0 ns | +0.030 / +0.033 ns (ideal clocks) | same | open until routed |
| Setup and hold in every mode after routing | 0 ns | not run | none | open |
| Cell count (`cells` ceiling 62,000) | about 31,000 planned | 43,725 (2,421 of them buffers) | `make synth`, CI run | open, see below |
| Approved list | no withdrawn cell | none in the synthesized and placed netlists | `make check-approved` | met up to placement |
| Outline | about 1.7:1 at 53% starting utilization | 2356.80 x 1398.60 um die, 1.70:1, 52.9% (140 um macro channels) | `make check-floorplan` | met (not yet frozen) |
| Hold buffers | under 8% of cell area | not measured | none | open |
| Static IR drop | 2% per rail | not run | none | open |
| DRC, LVS, antennas | clean | router and check_antennas clean on the second route; KLayout DRC and LVS not run | runs/2026-12-25-first-route.rst | open |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | `make ci` | met |
| Coverage | 90% of lines and branches | 100% of 1,103 lines, 100% of 490 branches | `signoff --only coverage` | met (joins CI at RTL freeze) |
| Table read round trip covered at the full rate | 32 cycles | 31 cycles (4.02 cycles per job at 32) | trace of +test=workload | open |

The cell count is over the plan's estimate. The trial synthesis counted 42,471 cells at
`WINDOW_DEPTH` 64 and 40,581 at 32 (43,725 at 64 on the current RTL), so no window depth comes near 31,000. The excess is in the tag flops of
the descriptor cache and key store (about 9,600 and 9,100 cells against 5,000 and 4,500 planned). The
window stays at 64, because 32 entries would save 5% of the cells but hold the full rate only for engine
latencies under 128 cycles. The corrected planned size is about 43,700 cells.

## Tools

The project needs the installed `signoff` command, which is the project's sign-off. Only SIGNOFF PASS
counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator, Python 3, KLayout and,
for `make model`, Debian's `rumur`. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the flow
platform from `$FLOW_HOME/platforms/ihp-sg13g2`. No kit file is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: lock, design, bench and mutants, then synthesis through global placement with its checks and `signoff run --early` |
| `make place` | Synthesis, floorplan, scan flop swap, power grid, placement with stitched chains and repair |
| `make model` | Both Murphi models (outside CI) |
| `python3 model/make_vectors.py` | Regenerates the test vectors in `tests/cases/` |
| `signoff run signoff/jrp.toml` | The whole sign-off (needs a routed database and GDS) |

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
| signoff/pending | Items not met yet |
