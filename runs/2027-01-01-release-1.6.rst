=====================
Release 1.6 runs
=====================

.. sectnum::

Runs
====

Release 1.6 is the third mend of the JUMP rate (run record Line landing
and the JUMP pairs): while a hit waits at the queue head for a free line
buffer, the cache reads its beats 0 and 1 ahead. Its layout comes from one
run, listed in the following table with the commits it was brought to.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Part
     - Commit
     - What it is
   * - Synthesis to route
     - c899de0, whose RTL, flow and Makefile equal 8d7ac95's
     - ``make signoff THREADS=8`` in a clean clone beside the project
       folder with an empty build folder, from 31 December 2026,
       22:06 UTC; it was in the ECO stage's first pass when the round of
       that day ended
   * - ECO stage, first attempt
     - 8d7ac95
     - ``make signoff THREADS=8`` in the same clone, 1 January 2027,
       01:35 UTC; the content stamps of every stage up to route matched,
       so the run began at the ECO stage. Stopped at 02:25 UTC, once its
       sizing had left the worst endpoint at -0.392 ns (below)
   * - ECO stage and everything after it
     - 32c7f2b
     - ``make signoff THREADS=8`` in the same clone from 02:25 UTC, with
       the ECO stage's launch registers (below); SIGNOFF FAIL
   * - ECO stage and everything after it, again
     - 776fe2d
     - ``make signoff THREADS=8`` in a clone beside the project folder
       whose build folder holds a copy of the same run's databases up to
       the routed one, from 04:40 UTC, with the weak drivers' split
       buffers beside their drivers (below)

The RTL then changed again (Section `Key request and command register`_),
and the layout of the present RTL comes from the clean run of abf73dd
(last section).

Route stage
===========

The stage figures of the run up to the routed layout are those of the run
record Line landing and the JUMP pairs (c899de0): placement -0.035 ns,
clock tree +0.042 ns, global route -0.296 ns after its repair and
-0.280 ns after the route stage's last repair (slow, flow constraints).
The netlist fills 54.3% of the frozen core. The route stage took 7,629 s,
of which detailed routing took 1 h 28 min: its sixth iteration, the
first on guides tiles, alone took 35 min with 71 violations left. The
route ended with no violation after three antenna rounds (116, 7 and 1
diodes), and the routed and extracted layout gave -0.158 ns at slow on the
flow constraints.

Clock-gate enables of the prefetch
==================================

Timed on the functional-mode constraints (extracted, slow), the routed
layout was short by 0.417 ns at 60 endpoints (TNS -9.131 ns). Release
1.5's final layout had +0.119 ns on the same endpoint. Every short
endpoint was in the prefetch: the clock gates of its two hold slots and
of its forward register, and their copies, whose enables come from the
dispatch's entry request registers (``u_dispatch.entry_req_engine``,
``entry_req_slot``) through the prefetch's pointer compare, about 20
logic levels and 1 mm of wire from the middle strip to the west column.
The worst path is given in the following table against release 1.5's
final layout (slow, timed by the same script on each database).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part of the path
     - Release 1.5
     - Routed, release 1.6
   * - Launch clock at ``entry_req_engine``
     - 3.251 ns
     - 3.382 ns
   * - Data path to the gate's enable
     - 4.683 ns
     - 5.334 ns
   * - Capture clock at the gate (``g_held[1]``)
     - 1.910 ns
     - 2.157 ns
   * - Slack
     - +0.119 ns
     - -0.417 ns

The data path is 0.651 ns longer, 1.062 ns of it in one
``sg13g2_nand2_2`` driving 0.163 pF at 0.794 ns of slew and the buffer
after it. The gate is clocked 1.2 ns before its 121 registers, because it
leads their tree of five levels, and the request registers stand behind
three arrival pads of the clock tree stage, so they launch 1.1 ns after
the gate is clocked. The ECO stage of 8d7ac95 split the weak driver and
sized the paths, and by its own estimate left the gate at -0.392 ns: a
capture pad was barred, since the registers below the gate have 0.082 ns
of hold slack, and the paths into the request registers had 2.7 ns of
setup slack that nothing used.

The ECO stage now moves the launch register of a short endpoint's worst
path ahead of the pads of its own clock chain (32c7f2b; Cassowary-JRP
Specification, Section Clock tree of the 160 MHz grade). Tried on the
routed database up to the sizing after the short endpoints, the first
version moved only the first register and let the hold slack of its scan
successors bind: ``entry_req_engine[1]`` passed 2 of its 3 pads, limited by
0.035 ns of hold at the scan input of ``u_interp.g_target[1].g_position[6].
held[6]``. The stage as committed takes the registers of one endpoint in
turn and leaves scan inputs to the hold repair; it moved
``entry_req_engine[0]`` and ``[1]`` ahead of all three pads (3.372 and
3.363 ns to 3.014 ns) and ``u_interp.exec_q`` ahead of one, and its
estimate of the worst endpoint went from -0.409 to -0.03 ns.

ECO stage
=========

The ECO stage of 32c7f2b took 6,764 s. Its figures are given in the
following table (functional mode, extracted, slow setup and fast hold).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Database
     - Setup
     - Hold
     - Changes
   * - Routed
     - -0.417 ns, 60 endpoints
     - -0.011 ns
     -
   * - First pass
     - -0.031 ns, 5 endpoints
     - +0.039 ns
     - 251 cells and 533 nets (242 clock nets): the trim, 6 splits of
       nets near their capacitance limit, 2 weak drivers split, 3 launch
       registers moved ahead of 7 pads, 1 capture pad; detailed route
       3,073 s, one antenna round (13 diodes)
   * - Second pass, not kept
     - -0.259 ns, 6 endpoints
     - +0.041 ns
     - 135 cells and 207 nets: the ``sg13g2_nand2_2`` of the first pass's
       weak driver split once more; detailed route 2,227 s

The first pass left 5 endpoints short by 0.094 ns in all:
``u_desc_cache.line_valid`` to two target registers of the interpreter
(-0.031 and -0.02 ns), ``u_prefetch.free_pointer[3]`` to the gate of hold
slot 1 and its copy (-0.02 and -0.01 ns), and ``u_interp.odd_beat[1]`` to
``u_interp.cmd[54]`` (-0.01 ns). None of their launch registers stands
behind a pad. The first pass's weak-driver split had put its buffer at
(702.7, 1152.9) um, beside the loads, since the site halfway was taken,
and the gate at (719.5, 979.0) still drove the wire round the SRAM at
0.663 ns of slew. The second pass split that single-load net again, the
endpoints went to -0.259 ns, and the pass was not kept, so the stage's
output is the first pass's.

Sign-off of 32c7f2b
===================

``make signoff THREADS=8`` ended after 8,927 s (build 7,033 s). The
sign-off gave SIGNOFF FAIL with 27 checks passed and three failed:

* ``slack``: -0.03125 ns at slow in functional mode, 5 endpoints;
* ``electrical``: the output of ``eco_split_144162``, a buffer that the
  first pass put on a net near its capacitance limit, at 305.3 fF against
  300 fF at slow (the ECO stage's own figure counts the pins within 3% of
  the limit, one after the pass against six before, and so kept it);
* ``rebuilt``: the views were not yet committed.

Of the own checks only ``make check-clock-tree`` failed: two gated clock
nets at 0.176 and 0.167 ns at slow against 160 ps. The first is the net of
the west copy of ingress entry 3's gate, whose first buffer stands 80 um
from the gate (0.176 ns already on the routed layout, which the ECO stage
cannot mend, since that buffer is an ``sg13g2_buf_8`` already); the second
is that of an interpreter beat gate, whose first buffer the ECO stage took
up to ``sg13g2_buf_16`` to mend its own net. ``make check-jump-pairs``
passed with 4.000 cycles a job on all eleven segments.

The figures of that sign-off are given in the following table against
release 1.5's.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.5
     - 32c7f2b
   * - Setup slack, slow, functional
     - +0.0298 ns
     - -0.0313 ns (5 endpoints)
   * - Hold slack, fast
     - +0.0328 ns
     - +0.0400 ns
   * - Power (``power_mw``)
     - 58.999 mW
     - 58.831 mW
   * - Clock network, registers, combinational cells
     - 14.6, 13.1, 10.8 mW
     - 14.5, 13.3, 10.6 mW
   * - ``core_clk`` registers at slow, min, mean, max
     - 3.157, 3.266, 3.435 ns
     - 3.038, 3.490, 3.650 ns (the three moved launch registers
       earliest)
   * - Worst clock tree pin at slow, own extraction
     - 0.149 ns
     - 0.176 ns
   * - ``scan_en`` to the last enable, slow, and slack
     - 7.951 ns, 2.374 ns
     - 8.486 ns, 1.926 ns
   * - Hold buffers
     - 1.62% of cell area
     - 1.54% (2,826 buffers)
   * - Synthesized cells
     - 47,708
     - 47,863
   * - Cell area
     - 1.3527 mm2
     - 1.3481 mm2
   * - Wire length
     - 5.01 m
     - 5.04 m
   * - Long table read case
     - 6.288 cycles a job
     - 6.273 cycles a job
   * - Branch coverage
     - 99.4%
     - 99.2%

Third ECO attempt
=================

``make signoff THREADS=8`` at 776fe2d in a clone beside the project folder,
on a copy of the build folder of the run of 32c7f2b up to the routed
database, redid the ECO stage. The first pass gave -0.024 ns at slow (8
interpreter endpoints) and was kept; the second pass was kept with setup
+0.033 ns at slow in functional mode, hold +0.042 ns at fast and one pin
within 3% of its capacitance limit. The run was in the finish stage when
the machine was replaced, and every database of it was lost. No sign-off
of 776fe2d was made by this run.

Clean run of 776fe2d
====================

``make signoff THREADS=8`` at 776fe2d in a clean clone beside the project
folder with an empty build folder began on 1 January 2027 at 05:56 UTC, on
a new machine of the same kind. Its stage figures up to the routed layout
equal those of c899de0's run, given in the following table at slow on the
flow constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup WNS
     - Ended (UTC)
   * - Placement
     - -0.035 ns
     - 06:14
   * - Clock tree
     - +0.042 ns
     - 06:23
   * - Global route, after the last repair
     - -0.280 ns
     - 06:49
   * - Detailed route
     - not timed
     - 09:09
   * - Three antenna rounds (116, 7 and 1 diodes), routed and extracted
     - -0.158 ns (hold at fast -0.013 ns)
     - 10:21

The route stage took 12,728 s on this machine against 7,629 s for the same
work on the machine of c899de0's run; its detailed routing took 2 h 20 min
and its antenna rounds 72 min. The routed database holds 2,825 hold
buffers (1.54% of the cell area). The ECO stage began at 10:22 UTC.

The ECO stage's first pass read the routed layout at -0.417 ns at slow in
functional mode (60 endpoints), hold -0.011 ns, 6 pins near their
capacitance limit and a ``core_clk`` spread of 0.702 ns. Its clock repair
left two gate nets over the 0.145 ns ceiling (FLW 123): the west copies of
ingress entries 3 and 7, at 0.176 and 0.158 ns. It moved the launch
registers ``u_dispatch.entry_req_engine[0]`` and ``[1]`` ahead of three
pads each (FLW 135), rerouted 523 nets, and its detailed route ended with
no violation 3,843 s into the pass. Extracted again, the pass gave
-0.024 ns at slow in functional mode (8 endpoints, TNS -0.079 ns), hold
+0.042 ns at fast, 2 pins near their capacitance limit and a spread of
0.299 ns, and was kept (FLW 104), 6,335 s after the stage began: the same
figures as the first pass of 776fe2d on the earlier machine. The second
pass began at 12:08 UTC, and its detailed route ended with no violation
3,643 s into the pass. The run was stopped with the machine at about
13:16 UTC, while the second pass extracted its result, so no figure of the
second pass and no sign-off of 776fe2d were made. Its build folder,
which survived on the next machine, holds its databases up to the first
pass (``eco_first.odb``).

Clock gate buffers
==================

Commit 72333cd, on a branch that was never on main, gave a clock gate
whose net is over the ceiling, with no ``sg13g2_buf_16`` load to shed, an
``sg13g2_buf_4`` beside it that takes over its loads and wire (FLW 138). A
script that loaded the clean run's clock tree database, estimated its
parasitics from the placement and buffered the gates of ingress entry 3's
west copy and of interpreter buffer 1's beat 0 took their nets from 0.147
and 0.086 ns to 0.049 ns, with the buffer 3.8 um from the gate and the new
net marked as a clock net. ``make signoff THREADS=8`` at 72333cd, at the
lowest scheduling priority beside the clean run, on a copy of that run's
build folder up to the routed database, began its ECO stage at 10:23 UTC.
Its first pass buffered the gates of ingress entries 3 and 7 (FLW 138,
"2 gates buffered") and read neither net over the ceiling again.
Extracted again, the pass gave -0.030 ns at slow in functional mode (4
endpoints, TNS -0.070 ns), hold +0.043 ns at fast, no pin near its
capacitance limit and a spread of 0.307 ns, and was kept (FLW 104), 7,373 s
after the stage began; the clean run's first pass gave -0.024 ns on 8
endpoints. Its second pass stopped at its start with an error of the
branch's own script (``invalid command name "rt_step"``, eco.tcl line
1438) after the branch's last commit, 5c61497, had changed the message of
FLW 138 in the run's clone. The branch was not kept when the machine was
replaced.

The stage was written again on main (abf73dd). Its first version asked
for the new net by the name that it gave ``insert_buffer``, which names
the net itself when it moves a single load (RSZ-0069), and the first pass
on a copy of the clean run's build folder of 776fe2d stopped on it
(``invalid command name "NULL"``). The stage now takes the new net from
the load pin (5013e2a). Rerun on the same copy with 6 threads, its first
pass buffered the west copies of ingress entries 3 and 7 (0.176 and
0.158 ns at slow, with 18.1 and 15.0 fF of extracted wire moved to the new
nets) and left no clock net over the ceiling (no FLW 123). Extracted
again, the pass gave -0.031 ns at slow in functional mode (4 endpoints,
TNS -0.073 ns), hold +0.043 ns at fast, no pin near its capacitance limit
and a spread of 0.308 ns, and was kept (FLW 104), 8,753 s after it began.
``scripts/clock_tree.py`` on its output found the ingress nets within the
limit and one net over it in both modes: the interpreter beat gate's below,
at 0.167 ns at slow.

Clock buffers resized beside their gates
========================================

``scripts/clock_tree.py``, the script of ``make check-clock-tree``, run on
the clean run's ``eco_first.odb`` (776fe2d, first ECO pass, without the
gate buffers), failed on the same two nets as
the final layout of 32c7f2b: the west copy of ingress entry 3's gate at
0.176 ns and the gate of interpreter buffer 1, beat 0 (``u_gate_middle_1``)
at 0.167 ns, both at slow in both modes. The first pass had taken that
gate's first buffer and the adjacent first buffer of beat 2's gate up to
``sg13g2_buf_16`` (FLW 111), judging the gate's net at 0.131 ns with its
routed wire of 2.0 fF. Each buffer's wider footprint covered the other, a
changed cell, so neither kept its site (FLW 130), and the legalizer put beat
0's buffer 19 um from its gate: the gate's extracted wire grew to 8.5 fF.
The stage now lets a resized clock buffer keep its site over other changed
cells, which are legalized anyway, and puts one whose site a kept buffer
covers just past that buffer on the nearer side (b9ba432). Tried on the
routed database with both buffers resized, beat 2's buffer kept its site
and beat 0's stood 4 um from its gate. The whole stage at b9ba432, run on
another copy of the clean run's build folder, placed its first pass with
27 resized clock buffers on their sites, 2 of them just past a kept
neighbour, buffered the gates of ingress entries 3 and 7, and left no clock
net over the ceiling. Extracted again, the pass gave -0.011 ns at slow in
functional mode (3 endpoints, TNS -0.021 ns), hold +0.042 ns at fast, 2
pins near their capacitance limit and a spread of 0.308 ns, and was kept
(FLW 104), 7,228 s after it began. ``scripts/clock_tree.py`` on its output
passed: every tree pin of the 12 clock trees within its limit, the worst
at 0.154 ns at slow (a trim pad's input). The second pass was not run on
this copy.

Key request and command register
================================

Two further faults of the rate were mended on main after the runs above,
both in the interpreter's request registers (Cassowary-JRP Design Review
Record, finding 81). A KEY_LOAD waited whenever the key request register
was full, also in the cycle in which the key store took its request, so
two jobs whose KEY_LOADs met in consecutive cycles (lists P and Q of the
JUMP-pair case, segment 12) ran at 4.492 cycles per job in turn. The stall
now uses ``key_busy = key_req_valid && !key_req_ready`` (b816e25), and
segment 12 gives 4.000. With that mend alone, ``make probe-jump-pairs``
still gave one of its 468 segments over 4.0: set 35's eleven lists in turn
at 4.016 cycles per job. A job ended only while ``cmd_valid`` was low,
also in the cycle in which the dispatch took the waiting command; with the
job end waiting on ``cmd_busy = cmd_valid && !cmd_ready`` instead, the
probe gave 4.000 on all 468 segments, and ``make check-jump-pairs`` 4.000
on all twelve (abf73dd). ``make probe-jump-pairs-cases`` now shows the
probe finding set 35 at 4.016 with the old job end, restored by a one-line
edit.

No segment of ``make check-jump-pairs`` fails with the old job end. A
search for a small list set that does was tried and found none: each of
the ten runs of set 35 with one of its eleven lists left out that ran
gave 4.000 in turn (the eleventh failed in the bench because the search
script wrote two sets' vectors at once), and 40 random sets of 2 to 4
lists in turn gave 4.000 on every segment with the old job end.

Clean run of abf73dd
====================

``make signoff THREADS=8`` at abf73dd in a clean clone beside the project
folder with an empty build folder began on 1 January 2027 at 14:46 UTC. A
run of b816e25 begun at 14:23 UTC was stopped in its placement stage to
take in the command register mend. Synthesis counted 47,874 cells (b816e25:
47,763; 8d7ac95: 47,863). The clone was brought to b9ba432 in its route
stage, before the run reached its ECO stage; of the stages' inputs only
``flow/eco.tcl`` differs from abf73dd, and the Makefile differs only in
targets that ``make signoff`` does not run. Its stage figures up to the
routed layout are given in the following table at slow on the flow
constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup WNS
     - Ended (UTC)
   * - Placement
     - -0.076 ns (SRAM outputs to the line register)
     - 15:03
   * - Clock tree
     - +0.016 ns
     - 15:12
   * - Global route, after its repair and after the last repair
     - -0.496 ns and -0.305 ns
     - 15:36
   * - Detailed route
     - not timed
     - 16:54
   * - Three antenna rounds (187, 6 and 1 diodes), routed and extracted
     - -0.156 ns (hold at fast +0.021 ns)
     - 17:48

The route stage took about 2 h 12 min, against 12,728 s for the clean run
of 776fe2d on the same machine, and the routed database holds 3,261 hold
buffers (1.77% of the cell area). The worst path after the global route's
repair was the enable of the completion tracker's descriptor gate
(``u_cpl_tracker.u_descriptor_gate``), from ``base_copy`` through a 35-bit
sum and compare placed 540 um apart. The ECO stage began at 17:50 UTC and
read the routed layout at -0.436 ns at slow in functional mode (107
endpoints, TNS -13.192 ns), hold +0.021 ns at fast, 36 pins near their
capacitance limit and a ``core_clk`` spread of 0.758 ns. Its first pass
buffered no gate, left one tree net at 0.146 ns against the 0.145 ns
ceiling (the root net of descriptor-cache tag gate 10), placed 360 trim pads
at 351 places, and kept 69 resized clock buffers on their sites, 2 of them
just past a kept neighbour (FLW 130). Its detailed route ended with no
violation 1,649 s into the pass, and its antenna rounds found 12, 1 and 1
nets over the ratio: ``net34696`` stayed at 225.68 against 200 on Metal3 at
``_36395_/A`` after each round, although each round placed a diode for that
gate, so the pass was not kept (FLW 098, "0 router violations and 1
antenna nets after the ECO route", 19:22 UTC). Its second pass began again
on ``routed.odb`` and, being the same work on the same input at the same
thread count, was stopped.

The diode did not count on Metal3, as had been seen on SRAM inputs before
(flow/antenna.tcl). The ECO stage now gives a gate that is over the ratio
in a later round than the one that gave it a diode the SRAM inputs'
treatment: around the pin and its nearest diode of the round, the net keeps
only the layers up to the violating one (e6716e6, FLW 139). Tried on the
routed database of 776fe2d with a diode beside a gate input, the net's
guides in the window were held to Metal1 to Metal3. ``flow/antenna.tcl``,
an input of the route stage, is unchanged, so the run's routed database
stands: the clone was brought to e6716e6, and ``make signoff THREADS=8``
began again at 19:23 UTC with the ECO stage, the content stamps of every
earlier stage matching.
