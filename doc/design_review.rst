==================================
Cassowary-JRP Design Review Record
==================================

.. sectnum::

Findings
========

The plan was reviewed before design work by reviewers who worked concrete
cases through it, and reviewed again after the protocol changes that the
model checking and later work brought. Each finding is listed in the
following table with its failing case, its severity, the fix or the reason
for none, and the test or run that covers it. The fixes are stated in the
Cassowary-JRP Specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Job A misses and its fill takes the way that queued job B had as a
       hit. B reads A's line and runs A's commands and key. A stale miss
       fills one line into two ways.
     - Serious
     - A claim clears every stored result in its set. A lookup on a line
       being filled gives no result, and the job waits for the fill at the
       cache head.
     - ``+test=stale``, fill pipeline model
   * - 2
     - A table fetched by the interpreter arrives late at dispatch. At a
       20-cycle round trip a table job takes about 8.7 cycles instead of 4.
     - Serious
     - The table is fetched when the descriptor is queued. The 8-entry queue
       covers a round trip of 32 cycles.
     - ``+test=workload``
   * - 3
     - At an engine latency of 255 cycles each window entry is held 258
       cycles, 4.03 cycles per job.
     - Serious
     - The window tag travels in beat 3, and the entry is checked and
       allocated when beat 3 is accepted. Every latency up to 255 cycles
       holds 4 cycles per job at 64 entries.
     - ``+test=latency255``, job lifecycle model
   * - 4
     - A job stopped before dispatch (read error, disabled engine,
       malformed word, step limit) gets no window entry, so its record has no
       place in ring order.
     - Serious
     - Every job takes a window entry at dispatch. A stopped job's entry is
       done with its error code, and it sends no message.
     - ``+test=errors``, job lifecycle model
   * - 5
     - A core reset alone with 40 jobs in flight. Afterwards a stale status
       retires a new job that reuses its tag, and stale credits overrun an
       engine.
     - Serious
     - ``sts_ready`` is low and credit pulses are not counted while the core
       is in reset. ``core_rst_n`` also resets the ring DMA, the AXI4 port,
       the engines and the output-ring writer.
     - ``+test=reset_core``, ``+test=reset_both`` (stray words for every
       tag and credits at 4 after the reset), Section `Reset coverage`_
   * - 6
     - Scan flops are swapped after the power grid exists, which the flow
       does not support on this kit, so the first run stops.
     - Minor
     - Scan flops are swapped before the grid. Chains are stitched by
       location after global placement.
     - Run record First placement at 7.142 ns, and every flow run since
   * - 7
     - ``scan_out`` is driven in functional mode with no output delay, an
       unconstrained endpoint. The resets have no bound.
     - Minor
     - Both resets get a maximum delay and no hold check in both modes.
       ``scan_in`` and ``scan_out`` are timed on their chain's clock in both
       modes.
     - ``signoff run --early`` on the placed database in CI (``make ci``)
   * - 8
     - The hit path was counted from the edge after the last beat, so its 9
       cycles were 10 pin to pin.
     - Minor
     - Counted pin to pin. The key macros sample the slot address at the edge
       the slot is known, with the slot tag compare in parallel, for 9 cycles
       pin to pin.
     - ``+test=latency``
   * - 9
     - The cell ceiling of 62,000 allows twice the planned cells, more than
       the outline can place.
     - Minor
     - None. The ceiling guards against synthesis settings. The planned size
       is held by the cell count per unit, ``WINDOW_DEPTH`` and the die-area
       goal at RTL freeze.
     - Run record Trial synthesis and window depth (cell count per unit)
   * - 10
     - With 5% OCV on 5.3 ns clock-to-output the read slack is about 1.6 ns,
       not 1.8 ns, and macro inputs need two to three hold buffers, not two.
     - Minor
     - Figures corrected. Hold buffers stay near 2% of cell area against the
       cap of 8%.
     - ``make check-hold-buffers`` on the flow run of 0c4cccb: 1.82% of cell
       area
   * - 11
     - A stopped job leaves its prefetched table entries in the ring, and the
       next job of that engine reads them as its own.
     - Serious
     - Each job carries its ring start and count and frees exactly its
       entries when it leaves dispatch, however it ended. Frees apply only
       once the entries have arrived.
     - ``+test=errors``, fill pipeline model
   * - 12
     - A table read error arrives after the header was dispatched. The job
       cannot take back its header, and the engine waits for beat 3.
     - Serious
     - Beat 3 is sent with the abort flag. The engine discards the message,
       returns its credit and sends no status. The entry is done with
       TABLE_ERROR.
     - ``+test=errors``, job lifecycle model
   * - 13
     - A lookup made from beat 1, before the descriptor is queued, keeps a
       hit on a way that a claim then takes, and the job reads another line.
     - Serious
     - The claim clears the result of the descriptor being assembled, a
       result arriving in the claim's cycle, and a lookup made in that cycle,
       from its lookup to its queue write.
     - ``+test=stale``, fill pipeline model
   * - 14
     - Table prefetches fill an engine's ring. The next table beat cannot be
       written, ``m_axi_rready`` drops, and the key fill behind it never
       arrives (deadlock).
     - Serious
     - Ring space is reserved before the read is issued, so every R beat is
       taken and ``m_axi_rready`` never drops.
     - ``+test=backpressure``, fill pipeline model
   * - 15
     - Software changes a key or shared descriptor in memory, and the block
       keeps using the cached copy.
     - Serious
     - CONTROL.INVALIDATE clears every cache line and key slot. Jobs
       accepted after the write's acknowledge see only memory read after it.
     - ``+test=registers``
   * - 16
     - An asynchronous reset of one domain changes held data while the other
       clock samples it, and a register is written with a corrupted value.
     - Serious
     - Held data registers have no reset. Only the request and acknowledge
       flops are reset, and a new transfer starts only after both sides are
       seen idle.
     - ``+test=reset_core``, ``+test=reset_cfg``, ``+test=reset_both``
   * - 17
     - While table beats arrive every cycle, a beat parked in a prefetch hold
       slot is not written back. Its entry is used, freed and reserved again,
       the new beat is written, and the old held beat then overwrites it.
     - Serious
     - A beat for a row cancels any older held copy of that row, and the
       forward path answers only with the newest arrived copy.
     - ``+test=backpressure``, whose segment of 2,800 jobs with 8-entry
       tables keeps R beats arriving every cycle across many ring wraps and
       checks every beat 3. With the fix reverted it fails with 17 errors.
   * - 18
     - At the full rate with table read round trips of 32 cycles, beat 3
       waits for its entry and the rate drops to 4.02 cycles per job.
     - Minor
     - The table read is loaded into the AR output register in the cycle of
       its reservation, one cycle earlier than before, so the 8-entry queue
       covers 32 cycles.
     - ``+test=workload``, which answers every table read of its measured
       segment after exactly 32 cycles

Reset coverage
==============

Findings 5 and 16 are covered by the reset runs of the testbench. Every
reset in them is held for exactly the specification's minimum of 8
``cfg_clk`` cycles (160 ns) from its assertion at the pin, with both clocks
running, and the testbench checks at every core edge that no core port is
ready or valid while ``core_rst_n`` is low, that ``s_desc_tready`` rises
within 4 cycles of the release, and that every record, message and counter
matches the reference model afterwards. The sign-off's gate simulation
repeats every run on the synthesized and final netlists from three random
start states and from all ones. ``make check-reset-random`` runs the
testbench on the RTL with every flop, latch and memory drawn from a seed, and
applies each reset alone and both together to that state, each scenario from
eight seeds. Each scenario that the reset requirement names is listed in the
following table with the runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Scenario
     - Runs
     - What is applied and checked
   * - Core reset alone, in mid-traffic
     - ``+test=reset_core``
     - Reset at a cycle drawn from 300 to 700 of a segment of 100 jobs with
       25% errors and mixed credits, while the engines drive random credit
       pulses and status words. A register read during the reset must end
       with ``csr_err``. Afterwards every engine sends a word for every tag
       (each must count in STRAY), and a segment of 24 jobs checks that
       credits restart at 4.
   * - Cfg reset alone, in mid-traffic
     - ``+test=reset_cfg``
     - 32 cfg resets while 200 jobs run on the core side with counter
       reads, one with no access in flight and one at each offset below.
       Core traffic must be undisturbed and the write must land whole or
       not at all.
   * - Both resets together, in mid-traffic
     - ``+test=reset_both``
     - Reset at a cycle drawn from 50 to 900 of a segment of 100 jobs, with
       the engines driving random credits and status words, then stray
       words for every tag.
   * - Each reset and both at the minimum length
     - All runs, ``make check-reset-random``
     - Every reset above, and the power-on reset of every run (both
       together, about 161 ns), is held for the minimum length and no
       longer. The random-start runs hold each reset for exactly 160 ns
       from its assertion and print its length.
   * - From a random start state
     - ``make check-reset-random``, gate simulation of all runs,
       ``make check-four-state-final``, ``+test=reset_core`` and
       ``+test=reset_both``
     - Each reset alone and both together meet a state that the simulator
       draws (next row). The power-on reset (both together, minimum length)
       starts from three random states and all ones on both netlists. The
       four-state simulation applies each reset alone and both together to
       the final netlist from unknown flop values and checks that no control
       output stays unknown. The mid-traffic resets start from a state
       reached by random traffic at a drawn cycle.
   * - In each cycle of a transfer between clocks
     - ``+test=reset_core``, ``+test=reset_both``, ``+test=reset_cfg``
     - Core reset, and both resets, at each of 32 offsets of 0 to 31 core
       cycles (0 to 221 ns) after ``csr_req`` rises, alternating a
       RING_LOG2 read and an ENGINE_ENABLE write. Cfg reset at each of 31
       offsets of 0 to 30 core cycles during a CREDIT_7 write. The offsets
       span the request crossing, the access, the acknowledge crossing and
       the return to idle: ``csr_ack`` comes 14 to 17 core cycles after
       ``csr_req`` in these runs, and the handshake is idle again about 10
       cycles later. An access
       cut by a core reset must end with ``csr_err`` and no data, or
       complete with the right value.
   * - Access in the first cycle after each reset ends
     - ``+test=reset_core``, ``+test=reset_both``, ``+test=reset_cfg``
     - After a core reset: a RING_LOG2 read rises in the first ``cfg_clk``
       cycle (``csr_err`` with 0 or the value 8, then 8 once the release
       has crossed), the ring DMA offers its first beat in the first
       ``core_clk`` cycle, and stray status words come from the first
       cycle. After both: a read of ID in the first ``cfg_clk`` cycle and
       the first descriptor beat in the first ``core_clk`` cycle. After each
       cfg reset: a CREDIT_7 read in the first ``cfg_clk`` cycle, which must
       return the old or the new value without error.
   * - One reset alone at the minimum length from an arbitrary state
     - ``make check-reset-random``: ``+test=random_core``,
       ``+test=random_cfg`` and ``+test=random_both``, seeds 1 to 8 each
     - The RTL starts with both resets high and runs 12 to 40 core cycles
       with idle inputs. ``test_mode`` is high until then, so that the
       reset synchronizers' start values reset nothing. The core reset
       alone follows a cfg reset, so that the register port is defined. The
       cfg reset alone comes 1 to 12 core cycles after a core reset, in the
       first traffic, with the register port never reset before. While the
       core is in reset no core port may be ready or valid and the engines
       drive random credit pulses and status words. During the core reset
       alone a register read must end with ``csr_err``, and during every
       cfg reset ``csr_ack`` must stay low. Afterwards ``s_desc_tready``
       must rise within 4 cycles, the first access comes in the first
       ``cfg_clk`` cycle (a read of ID after both, of RING_LOG2 after either
       alone, which after the cfg reset must return 8 without error), every
       register must read its reset value, a word for every unused tag must
       count in STRAY, credits must be 4, and 60 descriptors must give the
       reference model's 47 messages and 60 records, with every line and
       key fill checked. With the reset of the window busy bits removed from
       a copy of the RTL, 9 of the 24 runs fail (``make
       check-reset-random-cases``).

The random-start runs leave some cases out. They run on the RTL only, so no
netlist meets a single reset from a random state. The state is the one that
the simulator draws, after 12 to 40 cycles with idle inputs, and no start is
chosen to reach a particular hazard. A lost reset of the descriptor-cache
valid bits, for one, is not detected. From a random start the valid bits
that survive sit beside random tags that no job's address matches, and from
an all-ones start (tried outside the check) the cache's invalidation flop
clears them at the first edge. A lost reset of the key-slot valid bits also
passed every run and an all-ones start. Resets of 1, 2, 4 and 7 ``cfg_clk``
cycles, in a copy of the testbench, pass every run too, so the runs do not
show that the minimum length is needed.

Clock distribution
==================

The clock distribution by regions (Cassowary-JRP Specification, Section
Clock distribution) replaced the stock tree after release run 3d1f985, whose
clock wires ran round the SRAM columns. It was reviewed before its runs, with
failing cases worked through the plan on trial databases built from that
run's placement. The findings are listed in the following table. Figures are
at the slow corner on the placement or global-route estimate, and the run
that covers each is named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 19
     - Each region net, each gate net and ``cfg_clk`` given to the tree
       builder as a separate root. Nothing balances one region against
       another or gated against ungated registers: no delay buffer is
       inserted, the registers arrive from 1.542 to 2.767 ns, and the hub
       drives 0.35 pF.
     - Serious
     - The tree builder starts at ``core_clk``. It keeps the single-load
       trunk nets, rebuffers the hub and branch nets in the centre strip
       and balances with delay buffers (271 on the trial), 2.606 to
       3.047 ns.
     - Clock-regions run record
   * - 20
     - Every gate is ``sg13g2_slgcp_1``, the kit's only clock gate, and the
       tree builder puts the first buffer of a gated tree at the centre of
       its sinks, up to 230 um from the gate. 218 gate outputs are over
       150 ps at global route, worst 314 ps.
     - Serious
     - That buffer is moved beside its gate after the tree is built, and
       the first buffer of every tree is an ``sg13g2_buf_8``, whose 8 fF
       input the gate drives at about 0.10 ns.
     - Clock-regions run record, ``make check-clock-tree``
   * - 21
     - The gate copies load the enable and ``scan_en`` nets: 67 buffers over
       the fanout limit of 8 and 27 gate enables over the 2.51 ns slew limit
       until global route.
     - Minor
     - ``repair_design`` runs once the copies are placed, before the tree is
       built.
     - Electrical report of the clock tree stage, flow run of 0c4cccb
   * - 22
     - An SRAM whose region has no ungated buffer with room for a load left
       the tap code with an empty choice and a bare Tcl error.
     - Minor
     - The stage stops with FLW-84 naming the macro and region.
     - Clock tree stage (FLW-84). Every SRAM found a tap on the flow run of
       0c4cccb, so the stop has not been seen.
   * - 23
     - No flow step measured the plan's first target, the clock detour round
       an SRAM.
     - Minor
     - ``make check-clock-detour`` on the global route, in ``make signoff``.
       It fails on release run 3d1f985 (181 connections over 50 um).
     - ``make check-clock-detour``
   * - 24
     - The SRAM lead was aimed at the mean of all registers, while the read
       setup and input hold it protects depend on the registers beside each
       macro. One macro fell outside 0.6 ns +- 0.1 ns of its own region.
     - Minor
     - Each SRAM is aimed at the mean arrival of its own region.
     - Clock tree stage log (FLW-71, FLW-73), ``make check-clock-tree``
   * - 25
     - The spread of about 0.3 ns is not met at the placement estimate
       (0.44 ns on the trial), and the region means move by about 0.1 ns
       between the placement and global-route estimates.
     - Minor
     - Per-region arrivals are reported at the clock tree stage (FLW-71).
       The routed spread is measured and listed where it misses.
     - ``make check-clock-tree`` on the flow run of 0c4cccb: 0.466 ns.
       The ECO stage's trim on extracted parasitics (finding 44) gives
       0.264 ns on release 1.0
   * - 26
     - ``cfg_clk`` gates were copied by the ``core_clk`` regions, contrary
       to the plan. The branch count had no fanout cap, the trunk spacing
       was counted in y only, and the fanout split skipped the trunk
       buffers.
     - Note
     - Only ``core_clk`` gates are copied. The stage stops with FLW-82 or
       FLW-83 when a branch would exceed the fanout limit. The trunk is
       spaced along its path, and the split covers every clock buffer.
     - Clock tree stage log of the flow run of 0c4cccb (FLW-80, 5 branches
       and a trunk of 4 buffers, and FLW-74, 10 split buffers)
   * - 27
     - A gate copy and the equivalence check, scan and shift mode. Regions
       with no or one clock pin. Hold between regions, antennas on the
       trunk and the port-register skew.
     - Note
     - Copies share CLK, GATE and SCE, so they are the same gate and pass
       the clock in shift. An empty region loses its root (FLW-78). Fast
       hold before repair improved from -0.147 to +0.018 ns at global route,
       no clock net broke an antenna rule, and the earliest port registers
       are within 0.3 ns of the mean.
     - Sign-off equivalence, ``make check-scan-final``, sign-off clocks and
       antennas

Mutant survivors
================

The second mutant draw (``signoff run signoff/jrp.toml --only mutants
--seed 2``) catches 24 of 30. Its six survivors were worked through against
the specification. Four are equivalent in functional mode and are proved so
by ``make check-mutant-proofs`` (``tests/proofs/mutant_proofs.py``, a Yosys
miter of the module against its mutant with ABC, each case with a control
edit that must be told apart). Two change only timing that the
specification leaves free, and no test built on specified values can catch
them. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Mutant
     - Severity
     - Reason
     - Covered by
   * - 28
     - The tag gate of key slot 31 opens in every state but REQUEST.
     - None
     - The tag is reloaded only with the stored tag while the slot is
       valid, and the load missed in REQUEST is made in the first FILL
       cycle, before the slot becomes valid.
     - ``key_tag_gate``, whole key store with the macro pins
   * - 29
     - The register-port request synchronizer output has no reset.
     - None
     - The core side reads it only two ``core_clk`` edges after its reset
       ends, by which time it has been reloaded from the first stage.
     - ``request_sync_reset``, ``request_sync_hold``, whole register block
       with both clocks free
   * - 30
     - The sticky core-down term of the register port is stuck at 0.
     - None
     - Under the specified clock ratio (2 to 3 ``core_clk`` cycles a
       ``cfg_clk`` cycle), reset length and master protocol the core reset
       state is already low at the next decision point. The proof also
       holds with resets of 2 and 0 edges, so the term is not reached within
       the specification at all.
     - ``core_down_sticky`` in ``register_port_environment.v``
   * - 31
     - The status flop of window entry 16 loads on the falling edge.
     - None
     - It captures the same registered status word half a cycle early, and
       no retire samples entry 16 in the cycle it is written. It differs
       only in shift mode.
     - ``status_gate_read``
   * - 32
     - The cfg reset synchronizer releases one ``cfg_clk`` edge early.
     - Minor
     - The block behaves as under a cfg reset one cycle shorter, which still
       covers the specified minimum, and only the first access after the
       reset ends a cycle sooner. The specification gives no register-port
       latency, so no bench test can require the later release. Not killed
       by the bench.
     - ``reset_sync_release`` in ``make check-mutant-proofs``: a proof that
       the synchronizer releases exactly at the second rising edge after
       its pin rises in functional mode, which the mutant breaks at the
       first edge
   * - 33
     - The interpreter's stall for a key load in the second command word is
       inverted.
     - Minor
     - The dropped stall coincides with the key store taking the pending
       request in the same cycle, and the added one delays the end of a
       malformed job by one cycle. No specified value, order, rate or
       counter changes. Argument only, not proved. Not killed.
     - No test. Listed among the known weaknesses.

Closure findings
================

Reading the layout, run records and flow scripts of release run 3d1f985
gave the findings in the following table, besides the clock distribution
above. Each names the run that shows its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 34
     - The constraints set no clock-path transition limit, so the clock
       tree check reported clock slew without judging it.
     - Minor
     - ``set_max_transition -clock_path 0.160`` for both clocks, derived
       from the lowest slow-to-typical ratio at the clock pins. A mode
       without a limit fails the check, and the clock tree stage sizes the
       tree to the limit, since the resizer leaves clock nets alone.
     - ``make check-own-cases`` (``unlimited_clock_slew.sdc``), ``make
       check-clock-tree`` on the flow run of 0c4cccb (worst 154 ps at slow)
   * - 35
     - Setup -0.698 ns at the retire status register: its D wire ran round
       the lower record SRAM (0.93 mm routed for 0.23 mm), with none of
       the miss in clock skew.
     - Serious
     - The retire status register and its gate are placed beside the
       status select after global placement.
     - Flow run of 0c4cccb: the path is not among the failing endpoints
   * - 36
     - No working ECO stage: the earlier one re-routed 9,700 nets and made
       setup worse.
     - Serious
     - Extraction and timing in both modes at every corner, sizing and hold
       buffers at the failing endpoints only, bounded, changed nets routed
       again, and the result kept only when no figure gets worse.
     - Flow run of 0c4cccb: 4 cells and 9 nets, setup -0.074 to +0.003 ns
   * - 37
     - Nine SRAM inputs over their slew limit, up to 1.48 times the
       estimate that repair worked on.
     - Minor
     - The run-time SRAM views hold data, address and control inputs to
       0.7 of the kit's limit. A set_max_transition on pins is refused by
       this OpenSTA.
     - Flow run of 0c4cccb: no SRAM input over its limit
   * - 38
     - One tie cell per tied pin: 12,320 ties, 7.49% of cell area.
     - Minor
     - Up to 8 pins within 40 um share a tie after stitching: 2,291 ties,
       1.48%.
     - Placement and flow run of 0c4cccb (cell area 1.413 to 1.296 mm2)
   * - 39
     - Each antenna round after detailed routing reopened up to 8,451
       router violations, because repair_antennas in the router's session
       destroyed the wires of about 1,400 untouched nets.
     - Serious
     - A diode is placed beside each gate over the ratio and only those
       nets lose their wires. Up to five rounds.
     - Flow run of 0c4cccb: three rounds in about 40 min (2 h 46 min on
       3d1f985); one net left (finding 45). Release 1.0: three rounds in
       32 min, no net left
   * - 40
     - 28 data pins over 0.30 pF at the sign-off's slow extraction after a
       10% repair margin on the global-route estimate.
     - Minor
     - Repair on the global route with a 25% margin.
     - Global route of the flow run of 0c4cccb with the new margin: 22 to 8
       violations. Release 1.0: 11 pins over at slow, none at typical.
       Closed by splits in the ECO stage on extracted parasitics (findings
       47 and 48): release 1.1 run B, no pin over.

Documentation findings
======================

Checking the interface document against the RTL for the hand-off gave the
findings in the following table. The RTL is frozen, so each is either a
correction of the documents or a weakness that stays listed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 41
     - An engine's 4-bit credit counter at 15 that receives a credit pulse
       wraps to 0, and the engine then gets no header until it returns
       further credits. The documents had said that the counter stays at
       15. The case needs a CREDIT write during traffic, or an engine that
       returns more credits than it received messages.
     - Minor
     - The release 1.2 ECO makes the count saturate at 15, and a CREDIT
       load wins over a pulse in its cycle. Release 1.1 keeps the wrap,
       which its interface document states.
     - ``+test=credits`` in the release 1.2 bench: the pulse after a credit
       returned beyond the messages and after CREDIT writes with messages
       in flight, where the next job must go out at once and 15 messages
       fill the count, an excess pulse from 2 cycles before to 2 cycles
       after a header acceptance, and two excess pulses stepped across a
       CREDIT write of 15. ``+test=credit_wrap`` runs the first part alone
       in ``make check-directed``, and ``make check-directed-cases``
       shows ``+test=credits`` failing on release 1.1's counter. The pins cannot show which pulse met the
       load, so ``make check-credit-proof`` proves the counters
       equal to a counter block written from the specification's rules in
       every reachable state: a load of any value wins over a pulse and an
       acceptance, a pulse at 15 is dropped, and an acceptance at 0 wraps to
       15. Release 1.1's counter and one that adds a pulse to the load
       differ from it.
   * - 42
     - DISABLED was documented as decided before the header is accepted.
       The RTL decides it when the header enters the output or skid
       register, so an enable that falls while the header waits for
       ``dsp_ready`` does not stop that message.
     - Minor
     - The interface document now states the RTL's rule.
     - ``+test=enable_held`` in ``make check-directed``: the enable falls while the header waits on
       the pins, the message goes out whole, and the engine's later jobs
       end with DISABLED without waiting for its credit. A header held in
       the skid register cannot be told apart at the pins.
   * - 43
     - A register access other than ID whose ``csr_req`` rises within 5
       ``cfg_clk`` cycles after ``core_rst_n`` rises may still end with
       ``csr_err``. No document stated it.
     - Minor
     - The interface document and the integration notes state the rule.
       The figure is derived from the RTL (two synchronizer stages on each
       side of the handshake). ``+test=reset_window`` measures where the
       errors stop.
     - ``+test=reset_window`` in ``make check-directed``: 68 accesses from 19.5 ns before to 140 ns
       after the release. Those started in reset end with ``csr_err``, and
       those after the window complete. Either outcome passes inside it.
       On the RTL the last ``csr_err`` came 52 to 56 ns after the release.

Release findings
================

The runs toward release 1.0 gave the findings in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 44
     - The clock tree is balanced on an estimate that gives every clock
       wire the same capacitance per um, but extracted, the upper clock
       wires in the SRAM channels carry two to three times the coupling of
       those in the open south, so the routed spread was 0.466 ns.
     - Minor
     - A clock trim in the ECO stage on the extracted slow parasitics, and
       the spread as one of the stage's keep figures.
     - Run record Clock spread on the routed layout; release 1.0 (0.264 ns)
   * - 45
     - Diodes for an SRAM input stood beyond the halo and were joined to
       the pin through a Metal4 hop, so they never counted on the Metal3
       run that broke the ratio (net40136, 395.95 after three diodes).
     - Minor
     - Around such a pin the net keeps only the layers up to the
       violating one, so the pin, the diode and the run meet below it.
     - Rounds on copies of the 0c4cccb route (103, 9, 2, 0); release 1.0,
       no antenna net
   * - 46
     - The route stage placed fillers over the antenna diodes, since the
       placer kept the rows of the session's last placement (DPL-0033),
       which stopped the whole run of 41664d5.
     - Serious
     - A placement ahead of the fillers in the route and ECO stages, which
       stops if a routed cell would move.
     - Run record Whole run of 41664d5; release 1.0
   * - 47
     - The ECO stage's clock trim lifted the launching register of a clock
       gate's enable while the gate stayed on an unpadded branch, and left
       setup -0.021 ns on that enable.
     - Minor
     - The ECO stage repairs setup to +0.03 ns on its own timing, which
       leaves room for the new nets of the trim that it times on
       estimates; the trim runs only when the spread is 0.05 ns over its
       goal.
     - Run record ECO stage on the release 1.0 database (+0.043 ns);
       release 1.1 (+0.020 ns, runs A and B)
   * - 48
     - The ECO stage read capacitance misses from OpenSTA's violator
       report, which leaves out a miss under about 1 fF (its fuzzy zero),
       so ``A_DOUT[51]`` of ``u_prefetch.u_entry_high`` at 64.62 fF
       against 64 fF passed the stage and failed the sign-off, once on a
       second ECO pass and once in release 1.1 run A.
     - Minor
     - The stage judges every net against its limit less 3% and compares
       the SRAM outputs with their Liberty limit one by one, for its splits
       and for its keep figure alike (``flow/eco_capacitance.tcl``).
     - Run record ECO stage: capacitance with a margin; release 1.1 run B
       (worst SRAM output 60.5 fF)
   * - 49
     - A second ECO pass on a database that the stage had changed stopped
       at its first antenna diode, because the name that it gave was the
       first pass's and ``dbInst_create`` returned NULL.
     - Minor
     - Diodes of a later pass carry the labels ``eco2``, ``eco3`` and so
       on.
     - Run record ECO stage: capacitance with a margin (passes 2 and 3)

Power review findings
=====================

The power plan of release 1.3 (specification, Section Power) was reviewed
against the RTL of release 1.2 before any RTL change. Slack figures are
release 1.2's sign-off figures at the slow corner, less about 0.78 ns for
the gate's earlier clock and its latch's setup, as measured on the worst
gate enable of release 1.2 (``u_ingress.u_pending_gate``). The review ran
no simulation or timing run of its own. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 50
     - Taken exactly, the load conditions of the AXI read address bank
       (``output_load`` with ``m_axi_arready`` and the table reservation),
       the prefetch allocate pointers (``reserve_accept``), the cache LRU
       (``lru_update``) and the key-slot valid bits would reach their gates
       with about -0.58, -0.32, -0.14 and -0.05 ns at slow.
     - Serious
     - An enable whose paths had less than 1.0 ns of slack at the bank's
       flops is replaced by a superset taken from flops, and each bit keeps
       its exact condition in its data logic.
     - Setup at slow in the sign-off; the equivalence proof of each unit
   * - 51
     - The plan did not define a bank. Gated as a whole block on a write
       strobe, the register block's ``credit_load`` pulse would stay high
       after a CREDIT write, so engine 3's counter would reload in every
       cycle and the engine would be overrun. In the dispatch unit a gate on
       ``pack_leave || send_key_high`` would hold ``alloc_valid`` high and
       would miss ``send_entry``, which loads ``alloc_done`` and
       ``alloc_error``.
     - Serious
     - A bank is a group of flops with one load condition. Pulses and flops
       that are recomputed in every cycle keep the ungated clock.
     - ``+test=credits``, ``+test=credit_wrap`` and ``+test=errors``; the
       equivalence proof and its control cases
   * - 52
     - The prefetch's free and pending counts are assigned in every cycle,
       so a gate on ``free_valid`` alone would leave a ring short by the
       frees that wait for their entries to arrive.
     - Minor
     - Their enable is ``free_valid`` or any pending count not zero; the
       arrival pointers load on a table beat.
     - The equivalence proof; ``+test=backpressure``
   * - 53
     - Capture of the read data and the status word on their handshakes
       could be read in a cycle without a beat.
     - None
     - Every reader of ``r_data``, ``r_id``, ``r_last``, ``r_error`` and
       ``status_word`` qualifies it with ``r_valid`` or ``status_valid``,
       which are set by the same handshakes.
     - The equivalence proof of the AXI read unit and the completion
       tracker; ``make check-four-state-final``
   * - 54
     - The worst hold endpoints at fast are the read-data flops from
       ``m_axi_rdata`` (+0.032 ns). Behind a gate their clock comes from a
       new branch.
     - Minor
     - The hold repair runs after the gates exist, and the hold buffers
       stay under 8% of cell area.
     - Hold at fast in the sign-off; ``make check-hold-buffers``
   * - 55
     - ``descriptor_address`` has no reset. A registered enable would be
       low through a core reset, so the first record after it would carry
       the sequence number from before the reset.
     - Minor
     - The bank is enabled when its next value differs from its current
       one, which opens the gate during the reset.
     - ``+test=reset_core`` and ``+test=reset_both``
   * - 56
     - A gate whose test enable is not ``scan_en`` stops its chain in shift
       mode. The AXI read unit has no ``scan_en`` input yet.
     - Minor
     - The unit takes ``scan_en``, as every other gate does.
     - ``make check-scan-final``
   * - 57
     - The equivalence check was not specified closely enough to run or to
       fail: the capture banks differ from release 1.2's by design, and
       the SRAMs and gates need models.
     - Minor
     - The check compares each changed unit with release 1.2's at its
       ports, with gates as enables, and must fail on the bad cases of
       findings 51 and 52.
     - ``make check-power-equivalence`` and its control cases
   * - 58
     - The clock budget counted sinks but not the delay buffers ahead of
       the gates (306 buffers, 4.57 mW in release 1.2, about 0.45 for each
       gate copy), and some planned banks are enabled in most cycles
       (``entry_busy`` and ``entry_done`` about 3/4, the AXI skid about 1).
     - Minor
     - Banks enabled in more than about 70% of the cycles keep the ungated
       clock. The power probe judges the clock tree by part before
       routing.
     - ``make probe-power`` at the clock tree stage; the sign-off's power
       check
   * - 59
     - The SRAM macros' clock energy could be charged while they are idle.
     - None
     - In every wrapper a write implies the enable, and the macro's
       Liberty charges clock energy only with the enable or the write, so
       the 11.3 mW is access power.
     - ``make check-four-state-final``; ``make check-clock-tree`` for the
       SRAM lead

Release 1.4 review findings
===========================

The plan for release 1.4, the 160 MHz grade (``core_clk`` at 6.25 ns) on the
same outline and pins, was reviewed before its runs. It keeps release 1.3's
RTL and changes only the clock tree. As reviewed, the tree builder was run
with ``-delay_buffer_derate 0``, every tree buffer was then taken one size
down while its loads stayed within 0.130 ns at slow, the arrival trim did
the balancing, and the SRAM taps stayed 0.6 ns ahead of the registers. The
fixes below changed that plan before the release run. The
figures come from the 6.25 ns flow run of release 1.3's RTL (clock tree
stage and global route), from the clock tree probe of the downsized tree,
and from release 1.3's release run of f948063. Each was timed at the slow
corner on the placement or global-route estimate unless a row says
otherwise. The testbench was run at 6.25 ns by ``signoff run --only
bench``. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 60
     - The probe runs the tree builder with ``-delay_buffer_derate 0``, and
       its log still reads 358 delay buffers for ``core_clk`` (CTS-0036),
       361 in all, as many as the 6.25 ns run. The installed tree builder
       does not read the derate in its latency balancing. The launch clock
       of ``u_interp.exec_q`` still passes ``delaybuf_343`` to
       ``delaybuf_351``, now ``sg13g2_buf_4`` and 1.18 ns long against
       0.91 ns, and the probe's worst path at the clock tree stage
       (``u_ingress.read_entry[2]`` to ``A_MEN`` of
       ``u_desc_cache.u_data_low``, +0.016 ns after repair) launches behind
       ten of them.
     - Serious
     - The tree builder runs with ``-no_insertion_delay``. On the placed
       database of the 6.25 ns run this leaves no delay buffer and no
       separate macro tree (no CTS-0011 or CTS-0036 line). The clock tree
       stage stops when a ``delaybuf_`` instance remains (FLW 115), and the
       trim's pads and the insertion are measured again.
     - Clock tree stage of the clock tree trial of 29 December 2026: no
       delay buffer, ``core_clk`` registers at 3.16 to 3.46 ns
   * - 61
     - On the probe's database 223 tree pins are over the 0.160 ns
       clock-path limit (worst 0.188 ns at the eight loads of
       ``clkbuf_0_u_ingress.table_clock``) and 475 over the 0.130 ns that
       the downsizing states. 212 of the 223 are driven by the first buffer
       of a gated tree, taken to ``sg13g2_buf_4`` (27 trees), which the ECO
       stage never sizes up. The 6.25 ns run had none over 0.160 ns (worst
       0.154 ns). Routed and extracted, release 1.3's tree pins read a
       median 1.07 and at most 1.58 times their estimate, so more pins
       follow. Each ungated buffer that the ECO stage sizes up moves
       arrivals that its trim and SRAM pads have already measured. The
       probe's 13.6 mW is that of this tree.
     - Serious
     - Only the ``clkbuf_`` buffers above every gate are taken down. No
       buffer behind a gate and no trunk, branch or region root is. The
       clock tree stage's slew repair, which now also takes an
       ``sg13g2_buf_4`` up, runs again after the trim and the SRAM taps
       against the limit less 15 ps. The ECO stage's own clock-path sizing
       (limit less its margin, ``sg13g2_buf_4`` included) still follows
       its trim, as in release 1.3, so a buffer that it sizes up moves
       arrivals that the trim has measured. Neither a stop at about
       0.119 ns nor a second arrival measurement in the ECO was added, and
       the routed ratio is judged by the check on the final layout alone.
     - ``make check-clock-tree`` on the final layout (160 ps at every tree
       pin, every corner and mode)
   * - 62
     - Five gate enables fail at global route of the 6.25 ns run
       (``u_dispatch.u_out_gate`` copies to -0.173 ns,
       ``u_ingress.u_pending_gate`` -0.111 ns, ``u_interp.u_store_gate``
       -0.045 ns), and the plan changes only the gate's lead, which the
       smaller buffers lengthen: median 0.507 to 0.590 ns, largest 0.969 to
       1.259 ns, 248 gates over 0.6 ns against 132, and
       ``u_dispatch.u_key_low_gate`` from 0.910 to 0.486 ns of slack at the
       clock tree stage. With each gate's loss between the clock tree stage
       and global route of the 6.25 ns run, six enables of the probe still
       fail, ``u_dispatch.u_out_gate_east_3`` by about 0.08 ns and
       ``u_ingress.u_pending_gate`` by 0.07 ns.
     - Serious
     - Gated trees keep their buffer sizes (finding 61), and without the
       delay chains the gates' clocks no longer come later than the
       registers around them. No enable was moved to flops: the RTL is
       release 1.3's, and an enable that still fails after the ECO stage
       is listed as a setup miss with its path rather than changed in
       this release.
     - Setup at slow in the sign-off
   * - 63
     - The added insertion falls below the common point of two regions,
       the hub's first buffer, now at 1.21 ns against 0.82 ns. On the
       paths from ``u_interp.exec_q`` the unshared launch and capture
       clocks grow from 2.60 and 2.17 ns (6.25 ns run, global route) to
       3.33 and 3.00 ns (probe), and the 5% derate takes about 0.32 ns of
       them instead of 0.24 ns, on the path class whose 75 endpoints fail
       by up to 0.255 ns. The SRAM read keeps 0.72 ns before this term at
       6.25 ns (6.25 + 0.6 - 0.21 - 5.57 - 0.35), not the 1.6 ns derived
       at 7.142 ns, and key-store macro 1 read with +0.027 ns at global
       route.
     - Serious
     - The trunk, branch and region root buffers keep their size and the
       delay chains go (finding 60), so the insertion stays near 3.4 ns.
       The read slack of the Cassowary-JRP Specification, Section Clocking
       and SRAM timing, is derived again at 6.25 ns with the derate on the
       unshared clock path.
     - Setup at slow in the sign-off; timing table by path class
   * - 64
     - The table round trip and the engine latency are bounded in core
       cycles. 32 cycles are 200 ns at 6.25 ns against 228.5 ns at
       7.142 ns, and 255 cycles 1.59 us against 1.82 us. A memory whose
       first R beat comes 210 ns after its AR beat holds the 140 MHz grade
       at 4.0 cycles per job (29.4 cycles) and drops the 160 MHz grade to
       4.02 to 4.05 (33.6 cycles).
     - Minor
     - The Cassowary-JRP Specification and the Cassowary-JRP Integration
       Notes state both bounds in ns for each grade.
     - ``+test=workload`` and ``+test=latency255`` at 6.25 ns (4.000
       cycles per job each)
   * - 65
     - The proof that the register port's sticky core-down term is never
       reached (finding 30) lets a ``cfg_clk`` cycle hold 2 to 3
       ``core_clk`` cycles. At 160 and 50 MHz it holds 3.2.
     - Minor
     - The proof's clocks allow a ``cfg_clk`` phase of two to four steps,
       covering both grades. With three or four steps (3 to 4 cycles) the
       mutant is still proved equivalent and the control differs at frame
       75, so the new ratio has no failing case.
     - ``core_down_sticky`` in ``make check-mutant-proofs``
   * - 66
     - ``macro_mw`` is a fixed addition. Doubling the prefetch writes
       (1,462 per macro on the workload) adds about 2.4 mW of access
       power per macro, and the duty-weighted count rises by about 1.7 mW,
       so about 0.7 mW per macro goes unseen. Only ``make
       check-macro-power`` derives the entries from a run, and ``make
       signoff`` does not run it. Release 1.4 changes no access count
       (same RTL, 6,204 workload cycles at 6.25 ns).
     - Minor
     - ``make signoff`` runs ``make check-macro-power`` on its own power
       results once the sign-off run has ended.
     - ``make check-macro-power`` and ``make check-macro-power-cases``
   * - 67
     - A table read one cycle before the job ahead writes it (cache tags
       and LRU, key-slot tags and valid bits, window entries, credits,
       prefetch ring), or an invalidation or register write in flight.
     - None
     - The RTL, testbench, vectors and model are release 1.3's (no
       difference from 6dee4f5), so every table and handshake keeps its
       cycles. The bench at 6.25 ns passes 16 of 16 items with 4.000
       cycles per job, a hit latency of 9 and 4.000 at an engine latency
       of 255.
     - ``signoff run --only bench`` at 6.25 ns; sign-off equivalence
   * - 68
     - The crossings and resets at 160 to 50 MHz.
     - None
     - At global route of the 6.25 ns run the first stages of the request
       and core reset synchronizers have 5.3 ns of slack to the second.
       The held data are loaded a ``cfg_clk`` cycle before the request
       rises and reach the core's snapshot register in 5.12 ns of the
       5.86 ns that the 6.25 ns bound leaves. The error window after a core
       reset is 5 core and 3 cfg cycles (91 ns), within the 5 cfg cycles
       stated. The reset offsets of 0 to 31 core cycles span 194 ns, past
       the handshake's return to idle, which the RTL puts near 160 ns.
       Recovery from the core reset synchronizer has +2.17 ns.
     - Reset runs at 6.25 ns; sign-off crossings and timing
   * - 69
     - Hold on the new branches and scan shift through the smaller trees.
     - None
     - At the probe's clock tree stage hold is +0.095 ns at fast in both
       modes and shift setup +1.411 ns, with 3,205 hold buffers (1.90% of
       cell area, against 2,918 and 1.67%). The fast register spread
       (0.130 ns) stays under the slow one. Gate copies share ``SCE``, so
       every chain still shifts.
     - Hold at fast in the sign-off; ``make check-hold-buffers``; ``make
       check-scan-final``

Release 1.5 review findings
===========================

Release 1.5 keeps the 160 MHz grade, outline and pins of release 1.4 and
mends three faults found in it (70 to 72), three found in its first
release run (73 to 75) and three in its second (76 to 78), given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 70
     - A JUMP first in an execution pair ran alone, because the second word
       was always word pc + 1. Lists of 8 executed steps with such JUMPs
       took 6.0 and 5.0 cycles a job on cache and key hits, against 4.
     - Serious
     - The JUMP's target is the second word of its pair, with its opcode
       and value held a cycle ahead for every stored word. A JUMP in word 0
       still pairs only with a target in words 0 to 5 at the full rate
       (Specification, Section Throughput), so one of the three lists
       stays at 5.0 cycles a job.
     - ``make check-jump-pairs``, ``make check-jump-pairs-cases``
   * - 71
     - The clock tree check read one nominal extraction at every corner, so
       no clock-path slew was measured at the slow corner's maximum RC, and
       the ECO stage left every net behind a clock gate and the trim pads
       unjudged.
     - Serious
     - Each corner is timed on its own extraction, and the ECO stage mends
       every tree net over 145 ps at slow, gated nets by shedding load.
     - ``make check-clock-tree``, ``make check-own-cases``
   * - 72
     - ``scan_en`` was timed against its 20 ns bound only before detailed
       routing, and the views gave it no arc.
     - Serious
     - ``make check-scan-enable`` times it on the final layout at slow and
       fast, and the views carry its setup and hold against both clocks.
     - ``make check-scan-enable``, ``make check-scan-enable-cases``,
       ``make check-views``, ``make accept-top``
   * - 73
     - The legalizer put clock tree buffers on the nearest free site, across
       the SRAM that bounds their channel, so their nets ran round the
       column: 27 tree pins over 160 ps at slow and 16 detours over 50 um
       in the release run of 3e191fa.
     - Serious
     - The clock tree stage brings every tree cell whose registers lie in
       one channel back into it after each legalization.
     - ``make check-clock-tree``, ``make check-clock-detour``
   * - 74
     - The ECO stage locked every unchanged cell, so a clock buffer taken a
       size up was itself moved, 119 um from the gate that drives it on a
       trial, and the gate's net went over the limit.
     - Serious
     - A resized clock buffer keeps its site and the cells it covers move
       aside.
     - ``make check-clock-tree``
   * - 75
     - The arrival trim gave every early register on a net shared with a
       later subtree a pad of its own: 961 such pads, 728 of them beside a
       register of the same net and count. Release 1.5 was 1.6 mW over its
       60 mW power limit.
     - Moderate
     - Registers of one net that need the same number of pads share one
       chain.
     - the sign-off's ``power`` check
   * - 76
     - The block's port figure for ``scan_en`` took an antenna diode on its
       tree as the worst endpoint, whose required time lacks the capture
       clock latency, while the view's arc counts register checks only. The
       top-level acceptance failed by 0.773 ns.
     - Moderate
     - The port figure, like the arc, is taken over register checks, and
       the scan-enable check names the worst scan flop or clock gate.
     - ``make accept-top``, ``make check-scan-enable``
   * - 77
     - The ECO stage split only nets over their slew limit, so a pin left
       just under it by the first pass went over in the second, which was
       then refused with three SRAM outputs over their capacitance limit.
     - Serious
     - A pin within 5% of its slew limit at slow has its net split.
     - the sign-off's ``electrical`` check, ``make check-clock-tree``
   * - 78
     - The extractor left the ``A_BIST_ADDR[0]`` stub of a tie net apart
       from the rest of a net routed whole, and the sign-off failed it as
       partly extracted.
     - Moderate
     - The ECO stage routes again every net whose extraction leaves a pin
       apart, and warns when its result still holds one.
     - the sign-off's ``parasitics`` check

Release 1.6 review findings
===========================

Release 1.6 keeps the 160 MHz grade, outline and pins of release 1.5 and
mends two faults found after release 1.5 (79 and 81) and one found in its
release run (80), given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 79
     - A hit at the queue head waited for ``line_ready`` before its first
       read, so at the full rate a job's line began to land two cycles
       after the job two places ahead had ended, and behind a job of 4
       cycles its last two beats (words 4 to 7) landed in the job's first
       and second cycles. A JUMP early in the job whose own word or target
       was in words 4 to 7 ran alone, and lists with such a JUMP took 4.5
       or 5.0 cycles a job.
     - Serious
     - While a hit waits at the queue head for a free line buffer, its
       beats 0 and 1 are read ahead and held, so its line lands before its
       first cycle behind a job of 4 cycles. A third line buffer would
       also mend it but fills the frozen core to 55.9%, and a read ahead
       that takes the hit from the queue breaks the testbench's
       backpressure case.
     - ``make check-jump-pairs``, ``make check-jump-pairs-cases``,
       ``make probe-jump-pairs``, ``make check-power-equivalence``
   * - 80
     - The clock gates of the prefetch hold slots and of its forward
       register were short by up to 0.417 ns on their enables on the routed
       layout of release 1.6 (extracted, slow). The enables come from the
       dispatch's entry request registers through 20 logic levels and
       1 mm of wire, the request registers are clocked 1.1 ns after the
       gates, since each gate leads a tree of up to 121 registers, and the
       request registers stand behind three arrival pads. No capture pad
       could help, since the registers below the gates have 0.08 ns of
       hold slack.
     - Serious
     - The ECO stage moves the launch register of a short endpoint's worst
       path ahead of pads of its own clock chain while the paths into it
       keep the setup margin and the functional paths it launches keep the
       hold margin, and splits a weak driver's net with a buffer beside
       the driver, since the net ran round an SRAM and a buffer meant to
       stand halfway was legalized beside the loads (Specification,
       Section Clock tree of the 160 MHz grade). The RTL is unchanged.
     - Setup in the sign-off; the ECO stage's log (FLW 135)
   * - 81
     - The interpreter stalled a KEY_LOAD whenever its key request register
       was full, also in the cycle in which the key store took the
       request, and ended a job only while its command register was empty,
       also in the cycle in which the dispatch took the command, so
       neither register could be loaded in the cycle in which it emptied.
       Two jobs whose KEY_LOADs met in consecutive cycles, one with its
       KEY_LOAD and END in its last cycle and the next with its KEY_LOAD in
       its first, ran at 4.5 cycles a job in turn, and one random mix of
       lists in turn ran at 4.016 cycles a job on the command register.
     - Serious
     - A KEY_LOAD waits only while the register holds a request and
       ``key_req_ready`` is low, and a job ends only while ``cmd_valid`` is
       low or ``cmd_ready`` high (Specification, Sections Key store,
       Throughput). Both ready signals come from registers of the key store
       and the dispatch. The dispatch's table entry request already takes
       a new request in the cycle in which the last one is answered. The
       key store's output register, which holds off a new request while
       it holds a key, and the dispatch's pack register were left as they
       are: with both mends every segment of ``make check-jump-pairs`` and
       ``make probe-jump-pairs`` gives 4.000 cycles a job.
     - ``make check-jump-pairs`` (segment 12), ``make
       check-jump-pairs-cases``, ``make probe-jump-pairs-cases``, ``make
       check-power-equivalence``
