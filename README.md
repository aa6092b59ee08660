# Cassowary-JRP job-ring descriptor processor

`jrp` is the job-ring descriptor processor of a secure industrial gateway SoC. It takes 32-byte job
descriptors from the job-ring DMA, looks up each job's shared descriptor in a 64-line cache, runs its
command words, fetches missing keys and scatter-gather tables over a 128-bit AXI4 read port, and
dispatches every job to one of eight cipher engines as a four-beat message. Engine status returns out of
order and is retired in ring order as completion records. The block is implemented flat in IHP SG13G2
with ten SRAM macros and the fab's approved cell list. Main is the 160 MHz grade, release 1.5 (`core_clk`
at 6.25 ns); release 1.3 is the 140 MHz grade (7.142 ns), built from its own commit. Both have a 50 MHz
register port (`cfg_clk`).

![Final layout of jrp, release 1.5](doc/layout.png)

The picture is the final layout of release 1.5, drawn by `scripts/layout_image.py` from the final
database of its release run (Section Status). The descriptor-cache and prefetch macros form the west
column, the key-store and record macros the east column, and the hit path runs west to east between
them. The clock distribution of the same layout, drawn by `scripts/clock_image.py`, is in
`doc/clock_tree.png`.

## Status

Release 1.6 (main from 8d7ac95, with its present RTL from abf73dd) is **not signed off yet**. Its RTL
mends the rate of command lists on cache and key hits in three places: a JUMP first in a pair runs with
its target while the job's line is landing (8d7ac95), a KEY_LOAD no longer waits in the cycle in which
the key store takes the last key request (b816e25), and a job no longer waits to end in the cycle in
which the dispatch takes the last command (abf73dd). `make check-jump-pairs` gives 4.000 cycles per job
on all twelve segments, and `make probe-jump-pairs` 4.000 on all 468 random segments. Release 1.5 stays
the signed-off release of the 160 MHz grade (below).

No layout of the present RTL has been completed. A clean run of abf73dd (`make signoff THREADS=8` in a
clean clone beside the project folder with an empty build folder, brought to b9ba432 in its route stage,
which changes only the ECO stage's script among the stages' inputs) began on 1 January 2027 at 14:46 UTC
and reached its routed layout at 17:48 UTC: routed and extracted -0.156 ns at slow on the flow
constraints, hold +0.021 ns at fast, 3,261 hold buffers (1.77% of the cell area). Its ECO stage began
at 17:50 UTC and read -0.436 ns at slow in functional mode on 107 endpoints. Its first pass routed
with no violation but left one gate over the antenna ratio after three rounds of diodes, each of which
failed to count on Metal3, and was not kept. The ECO stage now holds such a gate's net below the
violating layer around the pin and its diode (e6716e6), and the run, brought to e6716e6, began again
at its ECO stage at 19:23 UTC on the same routed database (run record Release 1.6 runs); it had not
ended when this README was last changed.

Release 1.6's last complete release run is that of **32c7f2b**, on the RTL of 8d7ac95 (before the two
reload mends): `make signoff THREADS=8` in the clone of c899de0's run beside the project folder, which
redid the ECO stage and every stage after it on c899de0's routed database, 1 January 2027 (build
7,033 s). Its sign-off gave **SIGNOFF FAIL** with 27 checks passed: setup -0.031 ns at slow on 5
endpoints, one split buffer's output at 305.3 fF against 300 fF, and the views not committed. The ECO
stage was mended (776fe2d). A clean run of 776fe2d, on the same RTL, routed the same layout as c899de0's
run (routed and extracted -0.158 ns at slow), kept its first ECO pass at -0.024 ns at slow on 8
endpoints, and was stopped with the machine in its second pass, whose detailed route had ended with no
violation. The figures below come from the run of 32c7f2b, except those of the rate, which come from the
RTL of abf73dd.

Open items of release 1.6, each also a row of the pending list (`signoff/pending`) with its figure:

- The layout of the present RTL: setup (-0.031 ns) and one capacitance (305.3 fF) on the last complete
  release run, and the views, which stay release 1.5's until release 1.6's release run gives its own.
- The clock-path slew: two gated `core_clk` nets at 0.176 and 0.167 ns at slow against 160 ps on the run
  of 32c7f2b, on which `make signoff` fails through `make check-clock-tree`; the ECO stage's mends of both
  (5013e2a, b9ba432) passed the check's script on the first ECO pass of a copy of 776fe2d's routed
  layout (Section Known weaknesses).
- The `cfg_clk` register spread (0.665 ns at slow) is over the aim of about 0.3 ns: the CSR's `cfg_clk`
  clock gates delay their 75 registers by about 0.6 ns against the 18 ungated ones. No check judges it,
  and the `cfg_clk` paths meet setup and hold.
- The cell count: 47,874 synthesized at abf73dd against the plan's 31,000 (Release Notes, Section Cell
  count).

The following table gives release 1.6's targets as the run of 32c7f2b measured them.

| Target | Limit | Release 1.6 | State |
|---|---|---|---|
| Sustained rate on hits | at most 4.0 cycles per job | 4.000 (40.0 jobs per us at 160 MHz) | met |
| Hit latency | at most 11 cycles | 9 | met |
| Rate at engine latency 255, window 64 | 4.0 cycles per job | 4.000 | met |
| Rate of command lists of at most 8 executed steps (`make check-jump-pairs`, RTL of abf73dd) | at most 4.0 cycles per job | 4.000 on all twelve segments (ten lists with JUMPs or none, the ten in turn, and two lists in turn whose KEY_LOADs meet); `make probe-jump-pairs`: 4.000 on all 468 random segments | met |
| Power, typical, workload (`power_mw`, SRAM accesses counted) | at most 60 mW | 58.831 mW | met |
| Setup, every mode and corner, extracted, 5% OCV | 0 ns | -0.031 ns (5 endpoints) | **open** |
| Hold, every mode and corner | 0 ns | +0.040 ns | met |
| Clock-path slew at every tree pin, each corner on its own extraction, both modes | 160 ps | `core_clk` 0.176 ns at slow (two gated nets over 160 ps) | **open** |
| Clock-pin slew at typical, port-register skew | 150 ps, 0.5 ns | 96.0 ps; port skew 0.122 ns (core_clk), 0.491 ns (cfg_clk, limit 0.6 ns) | met |
| SRAM clock pins ahead of the registers | 0.6 ns +- 0.1 ns at slow | 0.602 ns; registers 3.038 to 3.650 ns | met |
| Register arrival spread of each clock at slow | about 0.3 ns | `core_clk` 0.611 ns with the moved launch registers, `cfg_clk` 0.665 ns | over the aim |
| Clock detour round an SRAM | 50 um or less | none over | met |
| `scan_en` to every scan flop and clock-gate enable, final layout | 20 ns | 8.486 ns from the pin at slow (slack 1.926 ns) | met |
| Slew, capacitance and fanout | Liberty and SDC limits | `eco_split_144162/X` at 305.3 fF against 300 fF at slow | **open** |
| DRC and LVS (kit decks, no waiver) | clean | clean (SRAMs as the kit's black boxes; density not checked) | met |
| Antennas, routing, power grid | clean | no antenna net, 0 router violations, grid clean; strict variant: no marker | met |
| Hold buffers | under 8% of cell area | 1.54% (2,826) | met |
| Top-level acceptance of the views, slow and fast | within the derived tolerance | release 1.5's committed views: least margins +0.0008 ns (slow), +0.0015 ns (fast) | met |
| Static IR drop | 2% per rail | 0.110% (VDD), 0.092% (VSS) | met |
| Approved list | no withdrawn cell | none in the synthesized, placed and final netlists and the final database | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | met |
| Coverage | 90% of lines and branches | 100% of 1,184 lines, 99.2% of branches (525 of 529) | met |
| Scan shift through every chain | no lost or extra bit | 9 passed, 0 failed | met |
| Four-state reset | no unknown control output | 21 passed, 0 failed | met |
| Resets from a random start state | every scenario passes | 24 passed, 0 failed | met |
| Synthesized cells | about 31,000 planned | 47,874 (synthesis of abf73dd in its clean run) | open |

Release 1.5, built from 0f3e5e2 to 25b2a08, is **signed off**: SIGNOFF PASS with 31 checks under
`--release` at e6aa7c5 on its release run (Section Release 1.5). Release 1.4 is built from 3604f3f
(setup -0.033 ns, SIGNOFF FAIL under `--release` at 392bcab). Release 1.3, the 140 MHz grade, is
**signed off**: SIGNOFF PASS with 31 checks under `--release` at 1eeef01 on its release run of f948063,
47.3 mW.

## Release 1.6

Release 1.6 keeps the 160 MHz grade, the outline, the pins and every target of release 1.5, and mends
the rate of command lists with JUMPs (Design Review Record, finding 79). While a hit waits at the queue
head for a free line buffer, the cache reads its first two beats ahead and holds them, so at the full rate
its line lands before its first cycle and every JUMP first in a pair runs with its target (Cassowary-JRP
Specification, Sections Line fill and read stage, Throughput). Release 1.5 gave 4.397 to 5.000 cycles per
job on seven of the first eleven segments of `make check-jump-pairs`. The hit latency stays 9 cycles,
and the long table read case runs at 6.182 cycles per job on the RTL of abf73dd (the sign-off's bench in
a CI run of 8fb1b36; 8d7ac95: 6.273; release 1.5: 6.288). The change adds 155 synthesized cells (47,863
at 8d7ac95).

The interpreter's key request register and command register are each loaded again in the cycle in which
their request leaves (Design Review Record, finding 81): a KEY_LOAD waits only while `key_req_valid` is
high and `key_req_ready` low (b816e25), and a job ends only while `cmd_valid` is low or `cmd_ready` high
(abf73dd). Two lists whose KEY_LOADs meet in consecutive cycles, one in a job's last cycle and one in
the next job's first, ran at 4.492 cycles per job in turn (segment 12 of `make check-jump-pairs`) and
now run at 4.000, and the mix of lists in turn that `make probe-jump-pairs` found at 4.016 with the
command register waiting now runs at 4.000 (Cassowary-JRP Specification, Sections Key store,
Throughput). Both ready signals come from registers of the key store and the dispatch.

Three mends of the JUMP rate were built and laid out (run record Line landing and the JUMP pairs):

| Mend | Rate (`make check-jump-pairs`, its first eleven segments) | Outcome |
|---|---|---|
| A third line buffer in the interpreter (cdf0be9) | 4.000 on all eleven segments | withdrawn: the netlist fills 55.9% of the frozen core, outside 51.5% to 54.5%, and the floorplan stage stops (FLW 23) |
| The cache reads a hit's line ahead of a free buffer (5ffdeb8) | 4.000 on all eleven segments | withdrawn: the hit leaves the queue, so the testbench's backpressure case, which is locked and needs the hit to wait in the queue, fails |
| Beats 0 and 1 read ahead while the hit waits at the queue head (8d7ac95) | 4.000 on all eleven segments; `make probe-jump-pairs`: 1 of 432 random segments at 4.016, which the command register mend removed | release 1.6 |

The route stage's last repair round keeps buffer removal off (1ea352c), since the incremental router
stopped that round with GRT-0229 on the netlist of ea24592. On the routed layout of release 1.6 the
enables of the prefetch's clock gates were 0.417 ns short (Design Review Record, finding 80): the gates
lead trees of up to 121 registers and are clocked 1.1 ns before the dispatch's request registers that
launch the enables, which stand behind three arrival pads. The ECO stage now moves such a launch register
ahead of its pads while the paths into it keep the setup margin and the functional paths it launches keep
the hold margin (32c7f2b), and splits a weak driver's net with a buffer beside the driver (776fe2d), since
the halfway buffer of a net round an SRAM was legalized beside its loads (Cassowary-JRP Specification,
Section Clock tree of the 160 MHz grade; run record Release 1.6 runs).


## Release 1.5

Release 1.5 keeps the 160 MHz grade, the outline, the pins and every target of release 1.4. A JUMP first
in an execution pair now runs with its target, the clock tree check times each corner on its own
extraction, and `scan_en` is timed on the final layout and carried in the views (Release Notes, Section
Release 1.5). Its first release run (3e191fa) missed power and the clock-path slew at slow. The clock
tree stage now keeps tree cells in the channel of their registers and lets registers share arrival pads,
and the ECO stage keeps resized clock buffers on their sites, splits nets near their slew limit and
routes again a net whose extraction is split (run record Release 1.5, clock tree channels and pad sharing). The clock
repeater stage tried after the run of 3e191fa was not needed; it stays on the branch `clock-repeaters`
at 33a5625, outside the flow and CI.

Release 1.4 against release 1.5, each from its release run (3604f3f, and 9a53c37 with the ECO stage
of 0f3e5e2):

| Figure | Release 1.4 | Release 1.5 |
|---|---|---|
| Setup slack, slow, functional | -0.033 ns (3 endpoints) | +0.0298 ns |
| Hold slack, fast | +0.021 ns | +0.0328 ns |
| `core_clk` insertion at slow, min, mean, max | 3.210, 3.329, 3.479 ns | 3.157, 3.266, 3.435 ns |
| `core_clk` register spread at slow | 0.269 ns | 0.278 ns |
| Worst clock tree pin at slow, own extraction | not measured (154 ps on the nominal extraction) | 0.149 ns |
| Power (`power_mw`) | 59.7 mW | 58.999 mW |
| of which clock network, registers, combinational | 16.3, 12.8, 10.2 mW | 14.6, 13.1, 10.8 mW |
| of which SRAMs, weighted and added | 7.7 and 12.7 mW | 7.7 and 12.7 mW |
| Arrival pads of the clock tree stage | 1,982 | 1,442 (shared chains) |
| Synthesized cells | 44,462 | 47,708 |
| Cell area | 1.3102 mm2 | 1.3527 mm2 |
| Wire length | 4.86 m | 5.01 m |
| Bench rate on hits | 4.000 cycles per job | 4.000 cycles per job |

## Release 1.4

Release 1.4 is the 160 MHz speed grade (`core_clk` at 6.25 ns) with release 1.3's function at the pins,
the same outline and floorplan, and every other target unchanged. Release 1.3's RTL and flow at 6.25 ns
lost the time on interpreter paths behind the tree builder's delay chains, and no path class called for
a pipeline stage (run record Release 1.3 at 6.25 ns: where the time goes), so the RTL is unchanged. The
grade changes the clock tree (Cassowary-JRP Specification, Section Clock tree of the 160 MHz grade) and
the ECO stage (weak-driver splits and capture pads, in two passes), and the sign-off counts the SRAM
access power through `[power] macro_mw` (Section SRAM access power). Setup was attempted three times
(slow, functional mode):

| Attempt | Setup | What limited it |
|---|---|---|
| Release 1.3's RTL and flow at 6.25 ns (72f6e4e) | -0.255 ns at global route, 81 endpoints | the tree builder's delay chains put the interpreter's launch clock 0.51 ns after its capture clock |
| The grade's clock tree, first release run (0c3b730) | -0.097 ns signed off, 12 endpoints | a weak gate on the key-store request (0.95 ns of slew); interpreter paths captured 0.31 ns before their launch |
| Two-pass ECO with driver splits and capture pads (release run of 3604f3f) | -0.033 ns signed off, 3 endpoints | interpreter command fetch from `pc_q[0]`, middle to east clock region; capture pads at the latest register, 0.127 ns of slack at the launch register's own input |

Release 1.3 against release 1.4, each from its release run (f948063 and 3604f3f):

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| `core_clk` period | 7.142 ns (140 MHz) | 6.25 ns (160 MHz) |
| Setup slack, slow, functional | +0.045 ns | -0.033 ns (3 endpoints) |
| Hold slack, fast | +0.040 ns | +0.021 ns |
| `core_clk` insertion at slow, min, mean, max | 3.189, 3.366, 3.533 ns | 3.210, 3.329, 3.479 ns |
| `core_clk` register spread at slow | 0.344 ns | 0.269 ns |
| Arrival pads of the clock tree stage (rounds 1 and 2) | 1,570 (in the clock tree trial of its RTL) | 1,982 (and 237 added by the ECO stage) |
| Power table of the sign-off (SRAMs as its check weights them) | 47.3 mW | 47.0 mW |
| SRAM access power that the table misses | 11.4 mW, not in its sign-off | 12.7 mW, added by `macro_mw` |
| Power with the SRAM accesses counted (corrected) | 58.7 mW | 59.7 mW (`power_mw`) |
| of which clock network, registers, combinational | 19.7, 11.6, 8.9 mW | 16.3, 12.8, 10.2 mW |
| of which SRAMs, weighted and added | 7.2 and 11.4 mW | 7.7 and 12.7 mW |
| Synthesized cells | 44,462 | 44,462 |
| Cell area | 1.3093 mm2 | 1.3102 mm2 |
| Bench rate on hits | 4.000 cycles per job, 35.0 jobs per us | 4.000 cycles per job, 40.0 jobs per us |

Release 1.4's targets as its release run of 3604f3f measured them are given in the following table.

| Target | Limit | Measured | State |
|---|---|---|---|
| Sustained rate on hits | at most 4.0 cycles per job | 4.000 (40.0 jobs per us at 160 MHz) | met |
| Hit latency | at most 11 cycles | 9 | met |
| Rate at engine latency 255, window 64 | 4.0 cycles per job | 4.000 | met |
| Power, typical, workload (`power_mw`, SRAM accesses counted) | at most 60 mW | 59.7 mW | met |
| Setup, every mode and corner, extracted, 5% OCV | 0 ns | **-0.033 ns** (slow, func, 3 endpoints); typical +0.991 ns; fast +1.422 ns; shift +3.158 ns at slow | **open** |
| Hold, every mode and corner | 0 ns | +0.021 ns (fast), +0.079 ns (typical), +0.154 ns (slow) | met |
| Clock-pin slew at typical, port-register skew | 150 ps, 0.5 ns | 86.1 ps; port skew 0.123 ns (core_clk), 0.406 ns (cfg_clk, limit 0.6 ns) | met |
| SRAM clock pins ahead of the registers | 0.6 ns +- 0.1 ns at slow | 0.590 ns; registers 3.210 to 3.479 ns, mean 3.329 ns | met |
| Register arrival spread of each clock at slow | about 0.3 ns | core_clk 0.269 ns, cfg_clk 0.549 ns | cfg_clk over the aim |
| Clock-path slew at every tree pin, every corner and mode | 160 ps | 154 ps at slow | met |
| Clock detour round an SRAM, global route | 50 um or less | none over | met |
| Slew, capacitance and fanout | Liberty and SDC limits | no pin over | met |
| DRC and LVS (kit decks, no waiver) | clean | clean (SRAMs as the kit's black boxes, extra rules included; density not checked) | met |
| Antennas, routing, power grid | clean | no antenna net, 0 router violations, grid clean; strict variant: no marker | met |
| Static IR drop | 2% per rail | 0.156% (VSS), 0.088% (VDD) | met |
| Hold buffers | under 8% of cell area | 1.67% (2,969 buffers) | met |
| Approved list | no withdrawn cell | none in the synthesized, placed and final netlists and the final database | met |
| Mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | met |
| Coverage | 90% of lines and branches | 100% of 1,122 lines, 99.4% of 497 branches | met |
| Scan shift through every chain | no lost or extra bit | 9 passed, 0 failed | met |
| Four-state reset | no unknown control output | 21 passed, 0 failed | met |
| Resets from a random start state | every scenario passes | 24 passed, 0 failed | met |
| Top-level acceptance of the views, slow and fast | within the derived tolerance | least margins +0.0008 ns (slow), +0.0009 ns (fast) | met |
| Cell count | about 31,000 planned | 44,462 synthesized | open, see Release Notes, Section Cell count |

## Building the releases

Each release is built by `make signoff THREADS=8` in a clean checkout of the commit that the following
table gives, with `build/` empty. A run that compares the lock (the 160 MHz limits) must be in a checkout
beside the project folder; release 1.3 is judged by its own committed limits, in a checkout that is not.

| Release | Grade | Commit | What the run builds and signs off |
|---|---|---|---|
| 1.1 | 140 MHz | 1f00de2 | Release 1.1 in `build/jrp/` |
| 1.2 | 140 MHz | 1f00de2 | In the same run, the credit ECO on release 1.1's final database in `build/jrp_credit_eco/` |
| 1.3 | 140 MHz | 6dee4f5 | Release 1.3 in `build/jrp/`, in a checkout not beside the project folder |
| 1.4 | 160 MHz | 3604f3f | Release 1.4 in `build/jrp/`, beside the project folder |
| 1.5 | 160 MHz | 0f3e5e2 (main from 8bdf42c to 25b2a08 has the same RTL, constraints and flow) | Release 1.5 in `build/jrp/`, beside the project folder (11,268 s at 0f3e5e2) |
| 1.6 | 160 MHz | abf73dd or later on main | Release 1.6 in `build/jrp/`, beside the project folder (no complete clean run yet; Section Status) |

The repeat run of 28 December 2026 built releases 1.1 and 1.2 from 1f00de2 in 3 h 34 min and rebuilt
every database and view of both releases bit for bit. Release 1.3's rebuild of 29 December 2026 took
2 h 51 min. Release 1.4's release run took 19,136 s (5 h 19 min); its build took 15,069 s, twice the 7,523 s of
the first release run of the grade on an earlier machine of the same kind, with the same stage results.
Release 1.5's release run of 9a53c37 took 16,415 s, and the repeat of its ECO stage and everything after
it at 0f3e5e2 took 5,442 s (build 3,125 s).

## Tools

The project needs the installed `signoff` command, which is the project's sign-off. Only SIGNOFF PASS
counts as signed off. It also needs Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, Python 3 with NumPy (for `scripts/fit_layer_rc.py`), KLayout and, for `make model`, Debian's
`rumur`. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2` and the flow platform from
`$FLOW_HOME/platforms/ihp-sg13g2`. No kit file is copied into the repository.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: lock, design, bench, coverage and mutants, then synthesis through global placement with its checks and `signoff run --early`, the top-level acceptance, the directed cases, the JUMP-pair check's cases and vectors, the vectors and the credit-counter proof |
| `make route` | Synthesis, floorplan, scan, power grid, placement, clock trees, global and detailed routing |
| `make route finish gds` | The final database and GDS |
| `make views` | The hand-off views, from the final database |
| `make eco` | Repair on extracted parasitics of the routed database, kept only when no figure gets worse |
| `make signoff` | The block from a clean checkout to GDS and its views, then the sign-off and two groups of own checks side by side, outside CI; the build's thread count is pinned at `THREADS=8` (the default), the sign-off takes 5 cores (`SIGNOFF_CORES`) and the own checks 4 threads (`CHECK_THREADS`) |
| `make accept-top check-accept-cases` | The top level takes the committed abstract and timing views (in CI), and fails on two bad abstracts, on chip straps that break TM2.bR and on views with nominal clock-to-output |
| `make check-reset-random check-reset-random-cases` | Resets from a random start state at the minimum length (in CI), and the same runs failing on a lost reset |
| `make check-directed check-directed-cases` | The directed cases `errors`, `enable_held`, `reset_window` and `credit_wrap` at seeds 1 and 3 on the RTL (in CI), and `+test=credits` failing on release 1.1's wrapping counter, which a one-line edit restores |
| `make check-jump-pairs check-jump-pairs-cases check-jump-pairs-vectors` | The rate of ten command lists with JUMPs or none on cache and key hits, each on its own and all in turn, and of two lists in turn whose KEY_LOADs meet, failing over 4.0 cycles per job (in `make signoff`; it passes on release 1.6 and fails on release 1.5); the check failing on an interpreter whose JUMP runs alone, on a line read that waits for a free buffer and on a KEY_LOAD that waits while the key store takes the last request, and the case's vectors equal to the model's (both in CI) |
| `make probe-jump-pairs probe-jump-pairs-cases` | 396 random command lists of at most 8 executed steps with a JUMP, 11 to a segment and then in turn, and the two KEY_LOAD lists in turn, failing on any segment over 4.0 cycles per job (outside the sign-off and CI, about 5 min; it fails on release 1.5 and passes on release 1.6); the probe finding slow lists with a line read that waits for a free buffer and a slow mix with a job end that waits while the dispatch takes the last command |
| `make check-scan-enable check-scan-enable-cases` | `scan_en` against its 20 ns bound on the final layout, slow and fast, in shift mode with the case analysis lifted (in `make signoff`); the check failing on a 1 ns bound and on missing parasitics |
| `make check-vectors check-vectors-cases` | The model's self-test, and its vectors equal to the committed ones byte for byte; the comparison failing on a changed and on a missing vector file (in CI) |
| `make check-credit-proof` | Proof that the credit counters equal a counter written from the specification's rules in every reachable state, and that release 1.1's counter and one that adds a pulse to a load differ from it (in CI, about 15 s) |
| `make check-power-equivalence` | Proofs that every unit changed since release 1.2 equals release 1.2's at its ports in functional mode, the interpreter with its JUMP pairs switched off by a one-line edit, and that eight control edits differ (in CI, about 3 min) |
| `make power-breakdown` | The sign-off's workload power by unit, kind, clock gate and pin (`POWER_SIGNOFF` and `POWER_NETLIST` choose the run); `make check-power-breakdown-cases` shows it failing on a cut power table |
| `make probe-power PROBE_STAGE=cts` | An estimate of the workload power of a stage's database before routing, from a simulation of its netlist (a probe for ranking ideas; the sign-off's power check gives the release figure); `make probe-power-cases` shows it failing without activity and with too few pins annotated |
| `make strict-antenna strict-antenna-cases` | The per-layer diode variant of the kit's antenna deck on the final GDS, generated at run time, with each flagged gate's ratio, pin and net (in `make signoff`), and the check failing on five bad inputs |
| `make check-macro-power check-macro-power-cases` | The SRAM access power added by `[power] macro_mw` derived again from the sign-off's power run, failing beyond 5% and on a halved entry (in `make signoff`, after the sign-off) |
| `make global_route` and `scripts/timing_classes.tcl` | A stage's setup endpoints under a slack, grouped by unit and path class with `scripts/timing_classes.py` |
| `make check-mutant-proofs` | Proofs of the equivalent mutant survivors, and of the cfg reset synchronizer's release at the second edge, each with a control that must fail (outside CI, about 12 min) |
| `make clock-image` | Draws `doc/clock_tree.png` from the final database |
| `make commit-views` | Copies the built hand-off views into `views/`, which are generated files |
| `make model` | Both Murphi models (outside CI) |
| `python3 model/make_vectors.py` | Regenerates the test vectors in `tests/cases/`; `python3 model/make_vectors.py --out tests/jump_pairs jump_pairs` those of the JUMP-pair case |

Build results go to `build/`, which may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | Function, pipeline, rates, memories, clocks, resets, scan, floorplan |
| doc/interface.rst | Ports, formats, registers and collision outcomes |
| doc/design_review.rst | Review findings, fixes and the runs that cover them |
| doc/integration.rst | Integration notes |
| doc/release_notes.rst | Releases 1.0 to 1.6 with their runs and figures, and the known weaknesses in full |
| runs/ | Run table and records |
| runs/signoff.csv | Main figures of the last whole sign-off of each level, written by `signoff run --record`: `jrp` from release 1.5's release run (ECO stage and later at 0f3e5e2), `jrp_credit_eco` from release 1.2's release run of 7c73e4a |
| signoff/pending | Items not met yet, a row each with its figure (Section Status) |

## Known weaknesses

Each is given in full in the Cassowary-JRP Release Notes, Section Known weaknesses.

- Release 1.6's clock tree has two gated nets over 160 ps at slow on the final layout of 32c7f2b (0.176 ns
  behind the west copy of ingress entry 3's gate, whose first buffer stands 80 um away, and 0.167 ns
  behind an interpreter beat gate whose first buffer the ECO stage took up to `sg13g2_buf_16`).
  `make signoff` fails on it through `make check-clock-tree`. The ECO stage now gives a gate whose net
  is over its ceiling, with no `sg13g2_buf_16` load to shed, an `sg13g2_buf_4` beside it (abf73dd and
  5013e2a, FLW 138), and keeps a resized clock buffer beside its gate (b9ba432): the beat gate's buffer
  had been legalized 19 um away, since the adjacent buffer of another beat gate was resized too, and the
  gate's wire grew from 2.0 to 8.5 fF after the stage had judged it with the old wire. On a copy of the
  routed layout of 776fe2d the first pass at b9ba432 buffered the two ingress gates, and the script of
  `make check-clock-tree` passed on its output (worst tree pin 0.154 ns at slow). No final layout with
  these changes has been measured.
- `make check-jump-pairs` has no segment that fails with the command register mend undone; only `make
  probe-jump-pairs-cases`, outside the sign-off and CI, shows the probe finding a slow mix then.
- The ECO stage's launch moves are useful skew: release 1.6's `core_clk` registers spread over
  0.611 ns at slow with the moved launch registers on the run of 32c7f2b. A moved register's own inputs and its functional paths keep the ECO stage's margins,
  and the sign-off times every path as it is; the scan inputs that it feeds rely on the hold repair.
- Release 1.6's `cfg_clk` registers spread over 0.665 ns at slow (release 1.3: 0.109 ns). The 75 registers
  behind the CSR's `cfg_clk` clock gates arrive about 0.6 ns after the 18 ungated ones (1.201 to 1.248 ns
  against 0.583 to 0.651 ns, extracted at slow on the clean run of 776fe2d after its first ECO pass), and
  the clock tree stage pads neither group to the other. No check judges the spread.
- Release 1.6's power is within 60 mW by 1.2 mW. Its registers (13.3 mW) and combinational cells
  (10.6 mW) run over their budget lines, and the clock network (14.5 mW) is within its own.
- The top-level acceptance of release 1.5's views passes with least margins of +0.0008 and +0.0015 ns.
  Its tolerance is derived, but it counts the budget's drive twice by design of the views, whose input
  values are scalars.
- The ECO stage's capture pads are judged on its own timing estimates (one pad at 0.12 ns at slow), and
  its clock trim does not protect clock-gate enables on an unpadded branch. Its acceptance lets a fixed
  and a new antenna net cancel, and a capacitance miss read over 3% low or a slew miss over 5% low
  would pass it. A net whose extraction leaves a pin apart is routed again, and one the router lays out
  the same way again is only warned of (FLW 133).
- Release 1.3's strict antenna variant flags 4 SRAM inputs (202.1 to 212.4 against 200), which
  OpenROAD's check passes; release 1.3 is not rebuilt with the 160 MHz flow's protection. Release 1.6's
  GDS has no marker.
- `[power] macro_mw` adds the SRAM access power that the sign-off's power check misses as one mean per
  macro, derived at 6.25 ns, so each record macro is given 0.38 mW too little and each key macro 0.19 mW
  too much. The power probe models the cells from the typical Liberty.
- Dropping `invalidate_request` from a gate enable is caught only by `make check-power-equivalence`,
  the `STAGE_CLAIM` term by nothing, and three `else` branches are unreachable. A fourth, the read
  stage's hold of a later beat (`rtl/jrp_desc_cache.sv` line 395, new in release 1.6), is not reached by
  the bench and not analysed (99.2% branch coverage, 525 of 529).
- The fill pipeline model of release 1.6 does not reach a read ahead behind a line-error beat at two
  jobs, and leaves invalidation out, so the beats that an invalidation drops are tested by the bench only.
- `make check-power-equivalence` proves by signal correspondence from zero-start flops with tables kept
  by hand, and leaves scan mode out. `status_gate_read` of `make check-mutant-proofs` needs a property.
- A second mutant draw catches 24 of 30. Four survivors are proved equivalent, one is caught by an own
  proof, and the interpreter's key stall has neither a test nor a proof.
- Some credit-counter cases, a header held in the skid register and a required `csr_err` inside the
  reset window are not tested at the pins. `make check-credit-proof` covers the counter on the RTL.
- Release 1.2's credit ECO script depends on release 1.1's netlist names, and its repair path has not
  run. Release 1.2's `make signoff` is estimated, not measured, at 6.7 h on a slower machine.
- The random-start reset runs pass with resets under the 160 ns minimum and miss a lost valid-bit reset.
