===========================
Cassowary-JRP Specification
===========================

.. sectnum::

Design
======

The job-ring descriptor processor (``jrp``) sits between the job-ring DMA and
eight cipher engines of the secure gateway SoC. It takes 32-byte job
descriptors, finds each job's shared descriptor in a cache, runs the command
words of that shared descriptor, fetches missing keys and scatter-gather
tables over a 128-bit AXI4 read port, and dispatches each job to its engine
as a four-beat message. Engines return status out of order. The block retires
one completion record per descriptor, in ring order, to the output-ring
writer.

The block is implemented flat in IHP SG13G2 on the approved cell list, with
one top module ``jrp``, about 44,000 standard cells and ten SRAM macros. The
core logic runs on ``core_clk`` at 160 MHz (6.25 ns) in the 160 MHz grade,
and at 140 MHz (7.142 ns) in release 1.3. The register port runs
on ``cfg_clk`` at 50 MHz, asynchronous to ``core_clk``. Every port, format and
register is defined in the Cassowary-JRP Interface Specification. This
document gives the function, pipeline, rates, memories, clocks, resets, test
modes and floorplan.

The units are listed in the following table, one module per file.

.. list-table::
   :header-rows: 1
   :widths: 18 52 14 16

   * - Unit
     - Function
     - Macros
     - Planned cells
   * - ``jrp_ingress``
     - Assembles the four descriptor beats, looks up the line from beat 1,
       holds the 8-entry descriptor queue and reserves each table in the
       prefetch buffer
     - none
     - 3,700
   * - ``jrp_desc_cache``
     - 16 sets of 4 ways of 64-byte lines, tags, valid and filling marks in
       flops, pseudo-LRU replacement, line fill, four reads per job
     - 2 x 256x64
     - 5,000
   * - ``jrp_interp``
     - Runs the command words two per cycle, issues the key request and the
       command to dispatch
     - none
     - 3,500
   * - ``jrp_key_store``
     - 64 key slots of 256 bits, slot tag is the key address, key fill
     - 4 x 64x64
     - 4,500
   * - ``jrp_axi_read``
     - AXI4 read manager, fixed priority of line, key and table reads,
       R beats registered and broadcast
     - none
     - 2,000
   * - ``jrp_prefetch``
     - One ring of 32 table entries per engine, reservation, arrival and
       free of entries
     - 2 x 256x64
     - 2,000
   * - ``jrp_dispatch``
     - Four-beat message, credits and enables per engine, window allocation
     - none
     - 3,000
   * - ``jrp_cpl_tracker``
     - Window of ``WINDOW_DEPTH`` entries, status match, one-cycle retire,
       completion stream
     - 2 x 64x64
     - 5,500
   * - ``jrp_csr``
     - Register port on ``cfg_clk``, handshake into the core domain,
       counters
     - none
     - 3,000

The planned units add up to about 32,200 cells at a window of 64 entries.
``WINDOW_DEPTH`` (32 to 64, default 64) was to be set after the first
synthesis to come nearest 31,000 cells. The trial synthesis counted 42,471
cells at 64 entries and 40,581 at 32, most of the excess in the tag flops of
the descriptor cache and key store, so the window stays at 64, which holds
the full rate for engine latencies under 256 cycles. The netlist of the RTL
freeze has 43,990 cells.

Operation
=========

Job flow
--------

A descriptor is accepted on ``s_desc_`` in four beats. Beat 1 carries the
shared-descriptor address, and the ingress starts the tag lookup as soon as
that beat is sampled. When the last beat is sampled the descriptor enters the
descriptor queue with its lookup result, and the ingress reserves space for
its scatter-gather table in the engine's prefetch ring and issues the table
read. The table therefore arrives while the descriptor waits in the queue.

The queue head is handed to the cache. On a hit the cache reads the line,
two command words per cycle, into a line buffer of the interpreter, the
first two beats ahead while the job waits at the queue head for a free
buffer. On a miss the cache claims a way, fills it with one burst,
and reads it after the fill. The interpreter executes the command words,
issues at most one key request per job and passes one command per job to
dispatch. The key store returns the key from its slot or fills the slot
first. Dispatch waits for the key, sends the header, key and table entry
beats to the engine, and allocates the job's window entry when beat 3 is
accepted. The engine's status completes the entry, and records retire in
ring order.

Every stage is in order. A cache or key miss blocks the jobs behind it, and
no hit is served under a miss.

Stopped jobs
------------

A job that ends with an error before dispatch (FORMAT, LINE_ERROR,
MALFORMED, STEP_LIMIT, KEY_ERROR or DISABLED) sends no message. It still
passes every later stage in order, takes its window entry as done with its
error code when it leaves dispatch, frees its table entries, and retires in
ring order. A job whose selected table entry came back with a read error
sends its message with the abort flag in beat 3 and retires with
TABLE_ERROR. Section `Error handling`_ gives the detection points.

Pipeline
========

Hit path
--------

The hit path runs from the west pins through the tag compare, the
descriptor macros, the interpreter and the key macros to the dispatch output
register at the east pins. Cycle 0 is the cycle in which the descriptor's
last beat is on the west pins. The count ends in the cycle in which the
header beat is on the east pins, with an empty pipeline, a hit in both
caches, the engine enabled with a credit, KEY_LOAD in word 0 or 1, and
OPERATION and END in words 0 to 3. The steps are given in the following
table, one clock edge per row.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Unit
     - Step
   * - 1
     - ingress
     - Last beat sampled in the west input register
   * - 2
     - ingress
     - Descriptor written to the queue with its registered lookup result
       (tag compare started from beat 1)
   * - 3
     - desc cache
     - Queue head handed to the cache, data macros sample row 0 of the line
   * - 4
     - desc cache
     - Words 0 and 1 captured in the flops beside the macros
   * - 5
     - interp
     - Words 0 and 1 decoded (key slot, key address, operation)
   * - 6
     - key store
     - Key macros sample the slot address, slot tag compare registered in
       parallel
   * - 7
     - key store
     - 256-bit key captured beside the macros, discarded on a tag miss
   * - 8
     - dispatch
     - Key moved to the pack register at the east edge, header formed,
       enable and credit checked
   * - 9
     - dispatch
     - Header beat in the output register, on the east pins in cycle 9

The hit latency is 9 cycles pin to pin against the specification's limit of
11 cycles. The two spare cycles are kept for pipeline stages that placement
may need on the long west-to-east wires. Words 2 and 3 are decoded at edge
6, so END is known before the header leaves.

Other command lists give a hit latency of the larger of e(KEY_LOAD) + 4 and
e(END) + 2, where e is the edge at which the word executes. Words 2k and
2k + 1 reach the interpreter at edge 5 + k and execute from then on, two a
cycle, so a list without a JUMP gives 9 plus the beat that holds KEY_LOAD or
7 plus the beat that holds END, whichever is larger (10 cycles for END in
word 6 or 7, and 12 for KEY_LOAD in word 6, since a KEY_LOAD in word 7 is
MALFORMED). A JUMP first in a pair executes with its target only when the
JUMP arrived two edges and the target one edge before (Section
`Throughput`_), which on an empty pipeline happens only after a backward
JUMP. Otherwise the JUMP takes an edge of its own.

Lookup and claims
-----------------

The tags, valid bits and filling marks are in flops. A lookup compares the
line address with the four ways of its set in one cycle and registers the
result. It reports a hit with its way when a valid way matches, a miss when
no valid or filling way matches, and no result when the line matches a way
that is being filled.

Two lookups share the tag port. The ingress lookup from beat 1 has priority.
The cache makes its own lookup for the job at its head when that job has no
usable result, in the first cycle without an ingress lookup.

A fill claims its victim way in one cycle. The claim writes the new tag,
clears the valid bit and sets the filling mark at the end of that cycle, and
``claim_valid`` with ``claim_set`` is high in the same cycle. A stored result
can refer to the way that the claim takes, so the claim removes every result
that may be stale. In the claim's cycle the ingress:

* clears the stored result of every queued descriptor in the claimed set,
* clears the stored result of the descriptor being assembled,
* discards a lookup result arriving in that cycle for the claimed set, and
* marks a lookup made in that cycle in the claimed set as not usable
  (``lookup_usable`` low).

These four rules cover the whole life of a result, from the lookup cycle to
the cycle in which its descriptor leaves the queue. A lookup made in the cycle
after a claim already sees the new tag.

On an invalidation (CONTROL.INVALIDATE) the descriptor cache waits until no
line fill is in progress, and the key store until no key fill is in progress.
Each then clears its valid bits in one cycle (the cache also every stored
lookup result, which counts as a claim of every set for the four rules above),
and makes no claim of its own while it waits. The write is acknowledged once
both have cleared. Claims of the unit that has cleared go on while the other
waits.

Only the job at the cache head claims. A job that reaches the head with a
hit goes to the read stage. A job with a stored miss claims in its next
cycle. A job with no result is looked up again. If that lookup matches a
filling way, the job waits and looks up again every cycle until the fill
ends, then reads the line. A line is therefore never filled into two ways.

Line fill and read stage
------------------------

The line fill is one burst of four beats (AXI ID 0). Each R beat writes one
row of the two data macros in the cycle after it is sampled at the west pins.
The way becomes valid when the last beat is written without an error. A read
error on any beat leaves the way invalid and stops the job with LINE_ERROR.

The read stage takes a job from the queue only when the interpreter has a
free line buffer (``line_ready``), and a job that waited for its own fill
starts its reads in the cycle after the last fill write. While a hit or a
job with an error waits at the queue head, its beats 0 and 1 are read ahead
from the head's line and way. Beat 0 waits in the line register until
``line_ready``, which the interpreter needs to take it, and beat 1 in the
data macros' outputs, which hold while the macros are idle. No read is
issued while a beat waits there. The job is taken in the cycle in which its
beat 0 is, and the stage reads on from the next beat, so beats 1 to 3 land
on consecutive cycles. An invalidation drops the beats read ahead for a head
that is not taken in its cycle, and the head looks up again. A miss is read
after its fill once a buffer is free, without a read ahead. The data macros
have one port and the R channel cannot be stalled, so a fill write never
meets a read by construction, and no fill is made while a beat waits in the
macros' outputs, since only the job being read can fill. The claim is made
no earlier than one cycle after the previous job's first read, and the first
fill write comes no earlier than four cycles after the claim (line request
register, AR output register, the memory's answer and the R input register),
so the previous job's four reads end before the first write. The RTL must keep
both delays.

A job with an error (FORMAT or LINE_ERROR) passes to the interpreter as a
single beat with its error set and takes a line buffer like any other job.

Key store
---------

The key store takes key requests in job order. A request compares the slot
tag (the key address) in parallel with the macro read of the slot. On a hit
the key is captured beside the macros. On a miss the slot is claimed (new
tag, valid cleared, filling set) and filled with one burst of two beats
(AXI ID 1). Beat 0 writes key bits [127:0] into macros 0 and 1, beat 1 writes
bits [255:128] into macros 2 and 3. The key is read after the fill. A read
error leaves the slot invalid and returns the key with ``key_error``, which
stops the job with KEY_ERROR.

The interpreter holds one key request at a time in its request register,
which the key store takes while it has no read in progress or its last key
has left its output register (``key_req_ready``). A KEY_LOAD waits only
while the register holds a request that the key store does not take in that
cycle, so the register is loaded again in the cycle in which its request
leaves. The KEY_LOADs of two jobs that meet in consecutive cycles, one in
the last cycle of a job and one in the first cycle of the next, therefore
cost no cycle.

Two jobs can name one key slot with different key addresses. The requests are
served in order, and a request is not taken until the previous key has been
read from the macros, so the older job always reads its own key before the
younger job's miss claims the slot. Each job receives the key at its own
address. Alternating jobs on one slot refill it every time, which costs rate
but never correctness.

Table prefetch
--------------

Each engine has a ring of 32 entries of 16 bytes in the prefetch macros. The
ingress makes one table request per queued descriptor, in queue order. The
prefetch accepts the request only when the engine's ring has
``table_count`` free slots and the AR request can be queued. It returns the
start slot, which the job carries to dispatch with its count. Space is thus
reserved before the read is issued, every R beat of a table read has its slot,
and ``m_axi_rready`` never drops. A descriptor leaves the queue only after its
table request was accepted, so a full ring holds the descriptor at the queue
head, and the descriptors behind it wait too.

R beats of a table read are written in slot order. Their writes have priority
over entry reads on the prefetch macros. Dispatch reads the entry at
``start + index`` once it has arrived.

When a job leaves dispatch, however it ended, dispatch frees exactly its
``table_count`` entries. Frees are applied in ring order, one entry per cycle,
and only to entries that have arrived. A free of an entry still in flight
waits for its beat. A stopped job's entries are therefore neither left to the
next job of the engine nor released under an arriving beat.

Dispatch and window
-------------------

Dispatch takes the jobs in order. A job that reached dispatch without an
error sends its header when:

* its engine is enabled,
* its engine has a credit,
* the interpreter finished the job without error, and
* its key, if it has one, is in hand.

Each engine has a 4-bit credit counter, which its CREDIT register loads and
which starts at 4 after reset. One credit is taken when a header beat is
accepted, and one is returned by each pulse on the engine's ``dsp_credit``
bit. Both events are registered at the pins and reach the counter one cycle
later. A pulse and a header acceptance for one engine in the same cycle
therefore leave the count unchanged. The count stops at 15, and a pulse that
would take it past 15 is dropped. A CREDIT write loads the written value in
one core cycle between ``csr_req`` and ``csr_ack``, and a pulse or a header
acceptance that would reach the counter in that cycle is lost. Release 1.1
wrapped the count from 15 to 0 instead. The saturating count of release 1.2
adds no register, port or flop.

Beats 1 and 2 carry the key. Beat 3 carries the selected table entry, the
abort flag and the window tag. It waits until the entry has arrived and a window entry is free, and the
window entry is allocated in the cycle after beat 3 is accepted. The window check is made
at beat 3 and not at the header, which is what lets the window cover every
engine latency under 256 cycles (Section `Window size`_). Beats of one message
are never interleaved with another message, and gaps may occur between
beats.

Only the dispatch output register and a one-beat skid register in front of it
see ``dsp_ready``. A beat goes straight to the output register when that
register is free, so the skid adds no latency. A beat leaves the dispatch head
whenever the skid register is empty, and waits there while the output register
holds a beat not yet taken. A job's table entries are freed
in the cycle after its window entry is allocated.

A job whose engine enable bit is low in any cycle in which it is at the
dispatch head before its header beat enters the output register or the skid
register is stopped with DISABLED. It does not wait for the engine. A change
of the enable bit after the header has entered has no effect on that
message, even while the header waits on the pins for ``dsp_ready``.

A TABLE_FETCH job whose selected entry came back with a read error still
sends its message, with abort set in beat 3, whether or not the error was
known before the header. Its window entry is allocated as done with
TABLE_ERROR. The engine discards the message, returns the credit and sends no
status. A read error on an entry that the job does not select has no effect.

Completion tracker
------------------

The window holds ``WINDOW_DEPTH`` entries in ring order. Each entry is free,
waiting for a status, or done. A status word is sampled into the east input
register and matched in the next cycle. If its entry is then waiting, the
status completes that job. Otherwise (entry free, done or aborted, or a tag
at or above ``WINDOW_DEPTH``) the word is dropped and counted in STRAY. The
retire decision takes one cycle. It selects the oldest entry, retires it when
done, and writes its record to the completion stream. The status and done
bits are in flops, and the rest of the record is in the record macros.

A status word on the ``sts_`` pins in the cycle after the one in which beat 3
of a message is accepted, or later, is matched against that message's entry. The block cannot
tell a stray word for that tag from the engine's own status, so an engine
must send a status only for a message it holds.

Rates and bounds
================

Throughput
----------

The block sustains one job every 4 core cycles on cache and key hits, which
is 40 M jobs/s at 160 MHz (35 M jobs/s in release 1.3 at 140 MHz). Each
stream takes exactly four cycles per job, as shown in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Resource
     - Cycles per job
     - Use
   * - ``s_desc_`` beats
     - 4
     - Four 64-bit beats
   * - Descriptor data macros
     - 4
     - Four 128-bit reads
   * - ``dsp_`` beats
     - 4
     - Header, two key beats, table entry
   * - Key macros
     - 1
     - One 256-bit read
   * - Record macros
     - 2
     - One write at allocation, one read at retire
   * - ``m_cpl_`` beats
     - 2
     - Two 64-bit beats
   * - Interpreter
     - 4
     - At most 8 executed steps, END and JUMP included, two a cycle

The interpreter executes word pc and the word after it in one cycle, which
is the target when word pc is a JUMP. A JUMP pairs with its target only when
the JUMP arrived two cycles and the target one cycle before, since the
target's opcode is looked up a cycle ahead. At the full rate a hit waits at
the queue head with its first two beats read ahead (Section `Line fill and
read stage`_), so its line lands in the four cycles after the job two
places ahead has ended. A job behind a job of 4 cycles or more then finds
its whole line landed before its first cycle, and every JUMP first in a
pair runs with its target. A job whose line lands later, behind a shorter
job or while the interpreter waits for descriptors, can take a fifth cycle,
and the lines behind it then land a cycle further ahead of their jobs, up
to the four cycles that the read ahead gives. Every list of at most 8
executed steps therefore holds one job every 4 cycles (``make
check-jump-pairs``: 4.000 cycles a job on each of its ten lists, on the ten
lists in turn, and on two lists in turn whose KEY_LOADs meet in consecutive
cycles, Section `Key store`_). A mix of lists can lose a few cycles in all
while its lines move ahead (``make probe-jump-pairs``: 4.000 cycles a job on
each of 36 random mixes of 11 lists in turn).

The interpreter's command register holds the command of the last job until
the dispatch takes it with ``cmd_ready``. A job ends only while the register
is empty or its command leaves in that cycle, so the register is loaded
again in the cycle in which it empties and no job waits a cycle for the
command ahead of it to leave. The key request register is loaded again in
the same way (Section `Key store`_).

The rate holds while the engine latency stays under 256 cycles at
``WINDOW_DEPTH`` 64 and the table read round trip stays within the bound of
32 cycles (Section `Table round trip`_).
A cache or key miss stops the pipeline for the fill. A window of 32 entries
holds the rate for engine latencies under 128 cycles.

Window size
-----------

Engine latency L is counted from the cycle in which the header beat is
accepted (cycle H) to the cycle in which the status word is on the east pins.
The following table gives the life of one window entry.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Event
   * - H
     - Header beat accepted
   * - H + 3
     - Beat 3 accepted
   * - H + 4
     - ``alloc_valid`` high, entry allocated at the end of the cycle
   * - H + L
     - Status word on the east pins
   * - H + L + 1
     - Status matched, entry done at the end of the cycle
   * - H + L + 2
     - Retire decision, entry freed at the end of the cycle
   * - H + L + 3
     - Dispatch sees ``window_free`` and loads beat 3 of a waiting job
   * - H + L + 4
     - That beat 3 accepted
   * - H + L + 5
     - ``alloc_valid`` high, entry allocated again at the end of the cycle

At one job every 4 cycles, the job 64 places behind has its header at H + 256
and its beat 3 at H + 259, so its beat 3 is loaded in cycle H + 258. It is not
delayed when dispatch sees the free entry by then, that is when
H + L + 3 <= H + 258, for every L up to 255. The window therefore needs 64
entries for an engine latency under 256 cycles, and 256 / 4 = 64 sets
``WINDOW_DEPTH``. No cycle is spare at L = 255, so the match, retire and
allocation timing above is a requirement on the tracker and dispatch.

A retire decision that falls in a cycle with ``alloc_valid`` high waits one
cycle, because the allocation writes the record macros in that cycle. At one
job every 4 cycles the allocations fall in cycles H + 4k + 4, so a retire at
H + L + 2 meets one only when L + 2 is a multiple of 4. The largest such L
under 256 is 254, for which the free one cycle later still comes in time.

Table round trip
----------------

The table read round trip is counted from the cycle in which the AR beat is
accepted on the west pins to the cycle in which the first R beat of that read
is on the west pins. The R beat is registered at the pins, and the prefetch
buffer passes the entry to dispatch straight from the arriving beat or from a
hold slot, so a beat 3 that waits for its entry is on the east pins 3 cycles
after the R beat. A table reservation is accepted only together with its AR
request, which it loads into the AR output register. With an empty pipeline
the read is reserved in cycle 1 after the last descriptor beat and is on the
west pins in cycle 2, and beat 3 of the message is on the east pins in cycle
12. The R beat of the selected entry must therefore be on the pins by cycle 9,
which is a round trip of 7 cycles with no wait. A table read and its
reservation wait behind pending line and key reads for the AR channel.

At the full rate a job waits behind the jobs queued ahead of it, and the
descriptor queue holds 6 to 7 descriptors, the job's own included. With the
first R beat of every table read a fixed number of cycles after its AR beat
and ``m_axi_arready`` high, the rate holds up to the bound of 32 cycles, for
which the selected entries arrive 32 to 34 cycles after their AR beats.
Longer round trips lower the rate as given in the following table, for tables
of one to three entries with the selected entry anywhere in the table (the job
mix of the workload run).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Round trip to the first R beat (cycles)
     - Cycles per job
   * - 32 or less
     - 4.00
   * - 33
     - 4.02
   * - 34
     - 4.05
   * - 38
     - 4.32

The queue fills after the first stall of a burst of jobs, and the rate holds
from then on. With every job to one engine the rate holds at this bound for
tables of one or two entries, since a job holds its ring entries from its
reservation until after its allocation.

The bound is a number of core cycles, so it shortens with the period. It is
200 ns in the 160 MHz grade and was 228.5 ns in release 1.3. A memory whose
first R beat comes 210 ns after its AR beat keeps 4.0 cycles per job at
140 MHz (29.4 cycles) and gives 4.02 to 4.05 at 160 MHz (33.6 cycles). The
engine latency bound of 255 cycles (Section `Window size`_) is likewise
1.59 us at 160 MHz and 1.82 us at 140 MHz.

Latency
-------

The hit latency is 9 cycles (Section `Hit path`_). With the R beat of a fill
in the cycle after its AR beat and no other traffic, a line miss gives
19 cycles, one of them because the read stage starts in the cycle after the
last fill write, and each further cycle of memory latency adds one. A key
miss alone gives 15 cycles, because the key fill has two beats, and a line
and key miss together give 25.
``s_desc_tready`` is high at most 4 core cycles after the core reset ends.

Memories
========

The ten macros and their contents are listed in the following table. Every
macro output goes straight to a flop beside the macro.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - Use
     - Macro
     - Count
     - Row layout
   * - Descriptor cache data
     - 256x64
     - 2
     - Row {set[3:0], way[1:0], row[1:0]}. Macro 0 holds command word 2j,
       macro 1 holds word 2j+1 of row j.
   * - Table prefetch
     - 256x64
     - 2
     - Row {engine[2:0], slot[4:0]}. Macro 0 holds entry bits [63:0], macro 1
       bits [127:64].
   * - Key store
     - 64x64
     - 4
     - Row = key slot. Macro k holds key bits [64k+63:64k]. All four are read
       in parallel.
   * - Completion records
     - 64x64
     - 2
     - Row = window tag. Macro 0 holds job_id, error code and engine of record
       beat 0, macro 1 holds record beat 1 (descriptor address). The engine
       status and the done flag are kept in flops.

The macros are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and
``RM_IHPSG13_1P_64x64_c2_bm_bist`` behind the wrappers ``jrp_sram_256x64`` and
``jrp_sram_64x64``. The bit masks are tied high, the BIST inputs low and
``A_DLY`` high. Read data appears after the edge that samples a read and holds
until the next read. With ``WINDOW_DEPTH`` below 64 the upper rows of the
record macros are not used.

The flop tables are the cache tags (64 ways of line address [39:10] with
valid and filling bits), the key slot tags (64 slots of key address [39:5]
with valid and filling bits), the descriptor queue, the prefetch ring
pointers and arrival bits, the credit counters, and the window's state, status
and done bits.

Clocks and crossings
====================

The two clocks are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Clock
     - Frequency
     - Shift mode
     - Domain
   * - ``core_clk``
     - 160 MHz
     - 25 MHz
     - Every unit but the register port's cfg side
   * - ``cfg_clk``
     - 50 MHz
     - 25 MHz
     - Register port (``csr_``) and its side of the handshake

The ``core_clk`` frequency is that of the 160 MHz grade (6.25 ns). Release
1.3 is the 140 MHz grade (7.142 ns) of the same design, and every other
clock figure is the same in both.

The clocks are asynchronous. Configuration crosses from ``cfg_clk`` by a
request and acknowledge handshake on held data. The cfg side holds the
address, write flag and write data in registers without reset, raises a
request flop, and the core side samples the request through ``jrp_sync``,
performs the access, holds the read data and error in registers without
reset, and raises its acknowledge flop, which returns through ``jrp_sync``.
Only the request and acknowledge flops are reset. A new transfer starts only
after both flops are seen low. Held data therefore never changes while the
other clock samples it, even when one side is reset in mid-transfer.

A counter read returns a snapshot taken in the core domain while the access
is performed there. The core reset state crosses to the cfg side through
``jrp_sync`` so that the register port can end an access with ``csr_err``
while the core is in reset. No other signal crosses between the clocks.

Crossing bound
--------------

Every path from one clock to the other is bounded by ``set_max_delay`` of
one ``core_clk`` period, with clock latency ignored and no hold check. The
constraints take the bound from the core period, so it is 6.25 ns in the
160 MHz grade and was 7.142 ns in release 1.3. The shorter of the two
periods serves both directions, for the following reasons.

* The held address, write flag and write data stop changing at least one
  ``cfg_clk`` cycle before the request rises, because the request flop is
  raised only after the held registers have loaded the master's stable
  values. The core registers that use them load no earlier than two
  ``core_clk`` edges after the first synchronizer stage takes the request.
  Data that settles within one core period is therefore settled at every
  register that takes it, at any phase of the two clocks.
* The read data and error are loaded at the same core edge as the
  acknowledge flop, and the cfg side takes them two ``cfg_clk`` edges after
  its first stage takes the acknowledge, so that direction needs far less
  than the bound.
* The request, the acknowledge and the core reset state reach their first
  synchronizer stage within one core period. Each crossing then takes its
  two synchronizer edges and at most one cycle of phase, which the
  latencies of Section `Minimum length`_ assume.

Release 1.3's sign-off (run of f948063) met the bound at 7.142 ns with
1.721 ns to spare on ``u_csr.held_address[2]`` to
``u_csr.core_read_data[23]``, a decode of the held address that takes
4.996 ns. The same layout keeps 0.829 ns at 6.25 ns.

A first synchronizer stage has one period, less its clock-to-output and the
setup of the second stage, to resolve. That is about 5.5 ns on ``core_clk``
at 160 MHz (6.4 ns at 140 MHz) and 19 ns on ``cfg_clk`` at the slow corner.
The kit's Liberty gives no metastability time constant for its flops, so no
failure rate is computed.

Port budgets
------------

The specification's limits give every interface the share of the period
outside the block, with an ``sg13g2_buf_2`` driver and a load at each pin
(Cassowary-JRP Integration Notes, Section Pins). The constraints count each
budget from the clock arrival at the register nearest the mean arrival of
its clock, which they name as the reference pin of every input and output
delay at every corner. A port register at the mean arrival therefore keeps
the rest of the period, less the setup uncertainty of 0.21 ns and its own
setup (input) or clock-to-output (output). A port register whose clock
arrives later than the mean gains the difference on an input and loses it
on an output.

That share at the slow corner is derived in the following table for the
160 MHz grade and for release 1.3. It takes 0.42 ns of setup and 0.44 ns
of clock-to-output into 20 fF, with the 5% derate, for
``sg13g2_sdfrbpq_1`` (kit Liberty, slow corner, 0.3 ns data slew and 0.1 ns
clock slew). The last two columns give the worst slack of each group in
release 1.3 (port files of the run of f948063) and that slack less the
change of the share, which is the same layout's slack at 6.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 10 11 11 11 27 16

   * - Interface
     - Direction
     - Outside (ns)
     - Inside at 6.25 ns
     - Inside at 7.142 ns
     - Release 1.3 worst slack at 7.142 ns
     - Same layout at 6.25 ns
   * - ``s_desc_``
     - input
     - 2.9
     - 2.72
     - 3.61
     - 2.331 (``s_desc_tvalid``)
     - 1.439
   * - ``s_desc_``
     - output
     - 2.9
     - 2.70
     - 3.59
     - 2.890 (``s_desc_tready``)
     - 1.998
   * - ``m_axi_``
     - input
     - 2.9
     - 2.72
     - 3.61
     - 1.522 (``m_axi_arready``)
     - 0.630
   * - ``m_axi_``
     - output
     - 2.9
     - 2.70
     - 3.59
     - 3.176 (``m_axi_araddr[24]``)
     - 2.284
   * - ``dsp_``
     - input
     - 3.2
     - 2.42
     - 3.31
     - 1.138 (``dsp_ready``)
     - 0.246
   * - ``dsp_``
     - output
     - 3.2
     - 2.40
     - 3.29
     - 2.651 (``dsp_engine[0]``)
     - 1.759
   * - ``sts_``
     - input
     - 3.2
     - 2.42
     - 3.31
     - 2.128 (``sts_valid``)
     - 1.236
   * - ``sts_``
     - output
     - 3.2
     - 2.40
     - 3.29
     - 3.169 (``sts_ready``)
     - 2.277
   * - ``m_cpl_``
     - input
     - 3.9
     - 1.72
     - 2.61
     - 0.794 (``m_cpl_tready``)
     - -0.098
   * - ``m_cpl_``
     - output
     - 3.9
     - 1.70
     - 2.59
     - 2.046 (``m_cpl_tdata[0]``)
     - 1.154
   * - ``csr_`` (``cfg_clk``)
     - input
     - 8.0
     - 11.37
     - 11.37
     - 10.675 (``csr_req``)
     - 10.675
   * - ``csr_`` (``cfg_clk``)
     - output
     - 8.0
     - 11.35
     - 11.35
     - 11.005 (``csr_rdata[31]``)
     - 11.005
   * - ``scan_in[6:0]``
     - input
     - 1.25 (1.43 at 7.142 ns)
     - 4.37
     - 5.08
     - 4.219 (``scan_in[2]``)
     - 3.505
   * - ``scan_out[6:0]``
     - output
     - 1.25 (1.43 at 7.142 ns)
     - 4.35
     - 5.06
     - 4.658 (``scan_out[2]``)
     - 3.944

Every ``core_clk`` interface loses 0.892 ns of its share against release
1.3. The ``core_clk`` scan ports lose 0.714 ns in functional mode, since
their budget is a fifth of the period there. The register port keeps its
share, because ``cfg_clk`` is unchanged. Hold at the ports does not depend
on the period, and the budgets' minimum of 0 ns stays. On release 1.3's
layout ``m_cpl_tready`` would miss its budget by 0.098 ns at 6.25 ns, so the
160 MHz grade must shorten that path.

Resets
======

Each reset is asynchronous and active low. It asserts at once and is
released through a two-stage ``jrp_reset_sync`` in its own domain, which is
bypassed when ``test_mode`` is 1. The effect of each reset is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every core register returns to its reset value. The window, queue,
       caches, key slots and prefetch rings are emptied, credits reload to 4,
       counters clear and the registers take their reset values. While it is
       low, ``s_desc_tready``, ``m_axi_arvalid``, ``m_axi_rready``,
       ``dsp_valid``, ``sts_ready`` and ``m_cpl_tvalid`` are low and
       ``dsp_credit`` pulses are not counted. A register access other than ID
       during the reset, or one that the reset overtakes, ends with
       ``csr_err``. The ring DMA, the AXI4 port, the engines and the
       output-ring writer are reset with it.
   * - ``cfg_rst_n`` alone
     - Only the cfg side of the register port is reset, and ``csr_ack`` stays
       low. Core registers and traffic continue. An access in flight
       completes in the core or not at all.
   * - Both together
     - Both domains return to reset. The order of release is free.

Minimum length
--------------

Each reset must be held low for at least 8 ``cfg_clk`` cycles (160 ns) with
both clocks running, alone or together with the other. Assertion needs no
clock. The reset must last long enough for the other domain to see it where
the register port depends on that. The demands are derived in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - What the reset must clear
     - ``core_rst_n``
     - ``cfg_rst_n``
   * - Flops with asynchronous reset (pipelines, queue, window, request and
       acknowledge flops)
     - no clock needed
     - no clock needed
   * - Core reset state seen on the cfg side through ``jrp_sync`` (two stages
       and one cycle of phase)
     - 3 cfg cycles
     - none
   * - Access in flight ended with ``csr_err``
     - 1 cfg cycle
     - none
   * - Request flop low seen by the core through ``jrp_sync``, acknowledge
       flop returned low
     - none
     - 4 core cycles (25 ns at 160 MHz)
   * - Longest demand
     - 4 cfg cycles (80 ns)
     - 25 ns

The minimum of 8 cfg cycles is twice the longest demand. It is 25 core
cycles at 160 MHz (22 at 140 MHz), so every core pipeline stage and the core side of the handshake see
at least 20 clock edges while the reset is held. Held data registers have no
reset and keep their value through either reset, and a new transfer starts
only after both handshake flops are seen low, so no length is needed for the
handshake to return to idle after the release. Both resets together need the
same minimum, and their order of release is free. The reset synchronizers
need two edges of their own clock after the release, during which the ports
stay not ready.

After either reset ends, the first access or transfer may come in the next
cycle of its clock. Each port stays not ready until the logic behind it is out
of reset. The register port learns of the core's release through
``jrp_reset_sync``, two settle cycles of the core side and ``jrp_sync``, which
take at most 5 core and 3 cfg cycles (91.25 ns at 160 MHz). An access other than ID whose
``csr_req`` rises within 5 ``cfg_clk`` cycles after ``core_rst_n`` rises may
therefore still end with ``csr_err``, and a later one completes.

Error handling
==============

Errors are detected at the points listed in the following table. The first
error in pipeline order stops the job, and later checks are not made.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Code
     - Name
     - Detected in
     - Cause
   * - 0x01
     - FORMAT
     - ingress
     - tlast not on the fourth beat, or a table crossing a 4 KB boundary.
       No memory read is made.
   * - 0x02
     - LINE_ERROR
     - desc cache
     - SLVERR or DECERR on any beat of the line fill
   * - 0x06
     - MALFORMED
     - interp
     - Command list error (Cassowary-JRP Interface Specification, Section Command words)
   * - 0x07
     - STEP_LIMIT
     - interp
     - A 17th executed word
   * - 0x03
     - KEY_ERROR
     - key store
     - SLVERR or DECERR on either beat of the key fill
   * - 0x05
     - DISABLED
     - dispatch
     - Engine enable low before the header
   * - 0x04
     - TABLE_ERROR
     - dispatch
     - SLVERR or DECERR on the selected table entry

The interpreter errors rank ahead of KEY_ERROR because the interpreter
finishes the job before its key is checked. A job that issued a key request
and then stops still takes its key from the key store, which keeps the keys
in job order. The request is issued when KEY_LOAD executes, so a job that
stops later in the interpreter still fetches its key on a miss. A FORMAT job
makes no table request and no memory read, its ``table_count`` is 0, and the
result of its lookup is ignored.

A status word for an entry that is free, done or aborted, or with a tag at or
above ``WINDOW_DEPTH``, is dropped and counted in STRAY. A status word for a
waiting entry always completes it (Section `Completion tracker`_).

Scan and test modes
===================

The block has two modes, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - Mode
     - Pins
     - Behaviour
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - Normal operation at 160 MHz (140 MHz in release 1.3) and 50 MHz
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - Both clocks at 25 MHz (40 ns), chains shift from ``scan_in`` to
       ``scan_out``

Every register is replaced by a scan flop after synthesis. The flops form 8
chains. Chains 0 to 6 hold ``core_clk`` flops and chain 7 holds ``cfg_clk``
flops. No chain crosses a clock, since the approved list has no latch outside
the clock gate to use as a lockup latch, and no chain ends on the first stage
of a synchronizer. Chains are stitched by location after global placement.
``scan_out`` is tied low in the RTL and driven by the chains after
stitching.

``test_mode`` bypasses both reset synchronizers, so the reset pins control
the flops directly during test. Clock gates are ``sg13g2_slgcp_1`` cells
behind ``jrp_clock_gate``, placed on banks of 16 bits or more with a common
enable, and ``scan_en`` drives their test enable so that every flop shifts.
The SRAM macros are not in the chains. Their BIST inputs are tied low, and
their outputs are observed through the flops beside them.

In shift mode the functional ports keep their functional delays, and
``scan_in`` and ``scan_out`` are timed on their chain's clock in both modes.
Both resets are asynchronous inputs with a ``set_max_delay`` bound and no hold
check in both modes.

Power
=====

Power is judged at the typical corner on the testbench's sustained hit
workload (``+test=workload``, 4.0 cycles per job, 6,204 ``core_clk`` cycles
at 6.25 ns in the 160 MHz grade and 5,964 at 7.142 ns in release 1.3),
with the activity of every pin from a simulation of the final netlist and
extracted parasitics, and with the SRAM accesses counted as Section `SRAM
access power`_ gives. The block must draw at most 60 mW there.

Release 1.2 drew 71.2 mW (sign-off run of 1f00de2). The run record titled
Power of release 1.2 on the bench workload traces it to the following
causes.

* The ``core_clk`` tree above the clock gates runs in every cycle. It holds
  1,454 buffers (337 ``sg13g2_buf_16``, 512 ``sg13g2_buf_8`` and 605
  ``sg13g2_buf_2`` arrival pads) and draws 20.9 mW of the clock network's
  24.8 mW. Its sinks are 1,430 ungated flops, 467 gate copies and the ten
  SRAM clock taps. The 4,084 buffers behind the gates draw 2.7 mW.
* 1,448 flops have no gate and are clocked in every cycle, at about 5.4 uW
  each for the clock pin alone. Most of them hold state that changes
  seldom (valid, busy and done vectors, one-hot pointers, ring pointers,
  configuration copies).
* The data pin of a scan flop costs about 40 fJ a toggle, twice the clock
  pin's 19 fJ, even while its clock is stopped. The testbench drives random
  data on ``m_axi_rdata``, ``m_axi_rid``, ``m_axi_rresp``, ``m_axi_rlast``
  and ``sts_data`` while their valid is low, as a bus may. The read-data
  registers of the AXI read unit and the status word of the completion
  tracker capture these pins in every cycle, so half their bits toggle in
  every cycle and the toggles reach the data pins of the banks behind them
  (1,152 status flops of the window alone). Data pins account for 8.5 mW of
  the registers' 21.1 mW.
* The SRAM macros draw 11.3 mW. Their accesses are those that the function
  needs, and they are not changed.

Clock gating rules
------------------

Release 1.3 applies the following rules. The function at the pins, the
pipeline and the cycle of every output are those of release 1.2.

* A register that captures an input bus is loaded only on that bus's
  handshake. The read-data bank (``r_data``, ``r_id``, ``r_error``,
  ``r_last``) is loaded on ``m_axi_rvalid && m_axi_rready``, and the status
  word on ``sts_valid && sts_ready``. Their contents are used only in the
  cycle after such a handshake (``r_valid`` and ``status_valid``), so a
  value held from an older beat is never read.
* A bank is a group of flops with one load condition. Every bank of 16
  bits or more gets a gate. Its enable is asserted in every cycle in which
  any bit can change (the OR of the bits' load conditions, or a registered
  superset of it), and each bit keeps its own condition in its data logic.
  A bank whose bits load in every cycle from other registers (a
  configuration copy or a sum registered a cycle ahead) is enabled when
  its next value differs from its current one.
* Flops that clear themselves or are recomputed in every cycle (load and
  event pulses, valid flags of a pipeline stage) are not part of a bank
  and keep the ungated clock, since a closed gate would hold them. So do
  banks under 16 bits, state machines, synchronizers and banks whose
  enable is high in more than about 70% of the workload's cycles.
* The gate's clock arrives about 0.8 ns before its flops' clock at the slow
  corner, and its latch needs 0.2 ns of setup. An enable whose paths had
  less than 1.0 ns of setup slack at the bank's flops in release 1.2 is
  therefore replaced by a superset taken from flops. An enable is never
  the output of an SRAM macro.
* ``scan_en`` drives every gate's test enable, so that every chain shifts.
  Resets are asynchronous and reach gated flops without a clock.

Gates stay at the bank level in the RTL and are copied into each clock
region by the flow, as described in Section `Clock distribution`_. The
following table gives the budget by part, and beside it the power probe's
estimate for the clock tree stage of the release 1.3 RTL (run record
Release 1.3 RTL at the clock tree stage). The probe reads about 3.6 mW low
at that stage, mostly in logic that the later stages add.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Part
     - Release 1.2 (mW)
     - Budget (mW)
     - Probe, clock tree stage (mW)
   * - Clock network
     - 24.8
     - 13.0
     - 19.3
   * - Registers
     - 21.1
     - 11.0
     - 11.4
   * - Combinational cells
     - 14.1
     - 11.0
     - 7.6
   * - SRAM macros
     - 11.3
     - 11.3
     - 7.1
   * - Total
     - 71.2
     - 46.3
     - 45.4

The 13.7 mW between the budget and the 60 mW limit is left for routing,
hold buffers and the repair on extracted parasitics. The clock network
stayed over its part. The trees below the region roots lost 60% of their
clock pins (743 against 1,897), but the arrival trim padded the ungated
registers and gates beside the new gated branches with more pads than
before (1,570 against 1,452), and every pad ahead of a gate runs in every
cycle. The registers, the logic and the SRAMs came out under their parts,
because the held read data no longer reaches the SRAM inputs. With the
probe's offset the estimate is about 49 mW, and the release run went ahead
on that figure.
The sign-off of release 1.3 (run of f948063) measured 47.3 mW: clock
network 19.7 mW, registers 11.6 mW, combinational cells 8.9 mW and SRAM
macros 7.2 mW.

Each changed unit is proved equal to release 1.2's at its ports in
functional mode (``make check-power-equivalence``). Both sides start from
reset with ``scan_en`` and ``test_mode`` low, clock gates become enables,
and the SRAM macros become ports whose pins are compared while the macro
is enabled. The read-data and descriptor-beat outputs, which now hold
between beats, are compared only while their valid is high, and each unit
that reads them is proved to ignore them while it is low. The AXI read
unit's proof assumes that ``table_ar_valid`` comes only with
``table_req_valid``, and a separate proof shows that the prefetch unit
keeps to it.

SRAM access power
-----------------

The power check counts an SRAM access from the conditional ``A_CLK`` arcs
of the macro's Liberty view, and weights each condition by the product of
the duties of ``A_MEN``, ``A_REN`` and ``A_WEN``, as if the three pins were
independent. In this design ``A_REN`` and ``A_WEN`` are asserted only with
``A_MEN`` and never together, so a read or a write is counted at about the
``A_MEN`` duty of its energy, which is 11% to 45% on the workload. The rest
of the access energy is added to every instance of a macro by the entries
``[power] macro_mw`` of the sign-off configuration. The check adds it to
``power_mw``, to ``macro_power_mw`` and to the instance's current in the
IR-drop analysis, and leaves the internal, switching and leakage figures
and its table of instances as they were.

Every read and write is taken at its ``A_CLK`` energy at the typical corner
(1.20 V, 25 C), given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Macro
     - Read (pJ)
     - Write (pJ)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 49.634
     - 63.437
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 39.051
     - 50.498

At 6.25 ns the workload runs 6,204 ``core_clk`` cycles (38,783 ns), as the
power check's bench log gives it (``SIGNOFF clock core_clk 6.250000
6204``). That is 240 cycles more than the 5,964 at 7.142 ns, because about
12.0 us of the workload do not scale with the period. A fit of the two
lengths gives that fixed time, and it matches the register writes at the
start of each segment, which run on ``cfg_clk``. The workload retires the
same 672 jobs at both periods, with the same accesses, except that each
prefetch macro is read 219 times in place of 205.

The access power of an instance is its reads and writes, each at its
energy, over the workload's length. The missing power is the access power
less the weighted ``A_CLK`` power that the check counts. The ``A_DIN`` and
address pins are left as the check counts them, since taking all their
toggles with ``A_MEN`` high, or all with it low, moves the total by only
-0.05 to +0.25 mW. The following table gives each group of instances at
6.25 ns (power check of release 1.3's final database under the 160 MHz
constraints, run record SRAM access power in the sign-off).

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 10 10 11 11 10

   * - Instances
     - Reads
     - Writes
     - Reads a job
     - Writes a job
     - Access (mW)
     - Counted (mW)
     - Missing (mW)
   * - ``u_desc_cache`` (2 x 256x64)
     - 2,688
     - 128
     - 4.000
     - 0.190
     - 3.649
     - 1.643
     - 2.006
   * - ``u_prefetch`` (2 x 256x64)
     - 219
     - 1,462
     - 0.326
     - 2.176
     - 2.671
     - 0.726
     - 1.946
   * - ``u_key_store`` (4 x 64x64)
     - 671
     - 16
     - 0.999
     - 0.024
     - 0.696
     - 0.082
     - 0.615
   * - ``u_cpl_tracker`` (2 x 64x64)
     - 672
     - 672
     - 1.000
     - 1.000
     - 1.552
     - 0.360
     - 1.191
   * - Total of the ten macros
     -
     -
     -
     -
     - 18.53
     - 5.79
     - 12.74

``macro_mw`` is set per macro and added to every instance of it, so each
macro is given the mean missing power of its instances. That is 1.976 mW
for ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (1.946 to 2.006 mW) and 0.807 mW
for ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (0.615 to 1.191 mW), and with them
``power_mw`` holds the access energy to 0.002 mW. Every 256x64 macro is in
the west column and every 64x64 macro in the east column, so each column's
current is also right. Within the east column each record macro is given
0.38 mW too little and each key macro 0.19 mW too much. The whole addition
moved the VDD drop from 0.0966% to 0.0971% of the supply and left the VSS
drop at 0.1787%, since the worst drop is at standard cells.

The values hold only for this workload at 6.25 ns. The counted part rises
with the clock rate and falls with the enable duties, so a change to the
period, the workload or the macro enables needs them derived again.
``make check-macro-power`` derives the means from a power run and fails
when an entry is more than 5% from its macro's mean. At 5% the two entries
together can be 0.64 mW off, about 1% of the limit.

The same count applies to release 1.3 at 140 MHz, whose means are 1.753 mW
and 0.729 mW (11.39 mW missing). The following table gives ``power_mw``
of the release 1.3 layout without and with the entries at both periods
(power checks of its final database, run record SRAM access power in the
sign-off).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Period
     - Without (mW)
     - Added (mW)
     - With (mW)
     - Against 60 mW
   * - 7.142 ns (release 1.3)
     - 47.34
     - 11.39
     - 58.73
     - 1.27 under
   * - 6.25 ns
     - 52.62
     - 12.75
     - 65.37
     - 5.37 over

Release 1.3 was signed off at 47.34 mW and draws 58.73 mW with its
accesses counted, under the limit. At 6.25 ns the same layout is 5.37 mW
over the limit once its accesses are counted.

Power budget of the 160 MHz grade
---------------------------------

Release 1.3's 47.3 mW scales to about 54 mW at 160 MHz by frequency alone,
and its SRAM accesses add 12.7 mW at that rate, so the grade must find its
margin in the clock network (Section `Clock tree of the 160 MHz grade`_).
The budget by part is given in the following table, beside the power probe
at the clock tree stage of release 1.3's tree and of the grade's tree, on
the same placed database at 6.25 ns. The probe counts the SRAMs as the
power check does without ``macro_mw``, and it read 2.0 mW under the
sign-off on release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part
     - Budget (mW)
     - Probe, release 1.3's tree (mW)
     - Probe, the grade's tree (mW)
   * - Clock network
     - 16.0
     - 22.1
     - 15.4
   * - Registers
     - 12.0
     - 11.6
     - 11.6
   * - Combinational cells
     - 10.0
     - 7.8
     - 7.8
   * - SRAM macros, as the check weights them
     - 8.0
     - 7.9
     - 7.9
   * - SRAM accesses not weighted (``macro_mw``)
     - 12.7
     - not in the probe
     - not in the probe
   * - Total
     - 58.7
     - 49.4
     - 42.6

The combinational part holds 2.2 mW for the logic that routing, hold and
the ECO stage add, and 1.3 mW is left to the 60 mW limit.

Floorplan and clocking
======================

The figures in this section are those of release 1.0 (run of 1318d68,
Section `Flow run figures`_), read from its floorplan, clock tree stage log
and final layout, unless a figure names another run. The final layout of
release 1.5 (release run of 9a53c37, ECO stage and later of 0f3e5e2) is
shown in the following figure.

.. figure:: layout.png
   :width: 100%

   Final layout of release 1.5. Macros are hatched with their
   halos, and the standard cells are coloured by unit.

Outline
-------

The outline is a rectangle of 1.70 to 1, long side east-west, at 53%
starting utilization. Utilization is the synthesized cell area, with every
flop counted at 64 um2 as the scan flop that replaces it
(``sg13g2_sdfrbpq_1``, 16.80 x 3.78 um), plus the macro area, over the core
area. The outline was sized from the netlist of the RTL freeze and is
frozen with it, as derived in the following table. The floorplan stage
stops when a netlist fills the frozen core to more than 1.5 points away from
53%, outside the 51.5% to 54.5% that ``make check-floorplan`` accepts.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Netlist at the RTL freeze
     - 43,990 cells, 11,797 flops
   * - Cells, flops at 64 um2
     - 1.038 mm2
   * - Macros, 4 x 784.48 x 118.78 um and 6 x 784.48 x 64.36 um
     - 0.676 mm2
   * - Core area at 53.0%
     - 3.234 mm2
   * - Core at 1.70 to 1
     - 2,344.32 x 1,379.70 um
   * - Margin, 21 sites west and east, 3 rows south and north
     - 10.08 um and 11.34 um
   * - Die
     - 2,364.48 x 1,402.38 um, 3.316 mm2

Release 1.0 (run of 1318d68) filled the core to 53.0% (1,037,986 um2 of
cells with 11,769 flops, 675,657 um2 of macros). Coordinates below are die
coordinates in um, with the origin at the south-west corner. The core spans
x = 10.08 to 2,354.40 and y = 11.34 to 1,391.04.

Macro placement
---------------

Each macro is 784.48 um wide, with all its signal pins (346 on the 256x64
macro, 342 on the 64x64) on Metal2 along one long edge and its supply pins
on Metal4. The
macros are placed unrotated in two columns of pairs. In each pair the lower
macro is mirrored (MX) and the upper one is not (R0), so that both face
their pins across a shared channel. The floorplan script finds the macros
by their unit and places them as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 22 22

   * - Macro
     - Orient
     - x
     - y, south to north edge
     - Pair and channel
   * - ``u_desc_cache.u_data_high``
     - MX
     - 160.32
     - 514.08 to 632.86
     - Descriptor cache, 142.04 um
   * - ``u_desc_cache.u_data_low``
     - R0
     - 160.32
     - 774.90 to 893.68
     -
   * - ``u_prefetch.u_entry_high``
     - MX
     - 160.32
     - 1,009.26 to 1,128.04
     - Prefetch, 142.04 um
   * - ``u_prefetch.u_entry_low``
     - R0
     - 160.32
     - 1,270.08 to 1,388.86
     -
   * - ``u_key_store`` macro 0
     - MX
     - 1,419.84
     - 412.02 to 476.38
     - Key store low, 143.54 um
   * - ``u_key_store`` macro 1
     - R0
     - 1,419.84
     - 619.92 to 684.28
     -
   * - ``u_key_store`` macro 2
     - MX
     - 1,419.84
     - 725.76 to 790.12
     - Key store high, 143.54 um
   * - ``u_key_store`` macro 3
     - R0
     - 1,419.84
     - 933.66 to 998.02
     -
   * - ``u_cpl_tracker.u_record_high``
     - MX
     - 1,419.84
     - 1,175.58 to 1,239.94
     - Records, 83.06 um
   * - ``u_cpl_tracker.u_record_low``
     - R0
     - 1,419.84
     - 1,323.00 to 1,387.36
     -

The descriptor-cache pair and the two key-store pairs are centred, to
within a row, on the core's mid-height (701.19 um), so the hit path runs west to east along the
middle of the die. The prefetch pair and the record pair stand against the
north core edge, within one row of it. The two key-store pairs are two halos
apart (41.48 um). Channels are set to a whole number of rows, so they come
out up to one row wider than the settings below.

The main sizes of the floorplan are derived in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Size
     - Value
     - Derivation
   * - Halo
     - 20 um
     - No row lies within 20 um of a macro. The band gives the Metal2 pin
       stubs of a macro edge (346 pins over 784 um, one every 2.3 um) about
       47 horizontal tracks at the 0.42 um pitch to turn into the channel
       before the first cell. The tie cells of the tied macro pins stand
       outside the halo, and sharing one tie among pins within 40 um leaves
       each tie about 20 um of macro edge. The SRAM clock buffer stands
       6 um outside the halo.
   * - Pair channel
     - 140 um
     - Two halos and 100 um of rows (26 rows) for the first stage of every
       macro pin: 128 capture flops, the input hold buffers, the shared tie
       cells of the 2 x 206 tied pins (bit masks, BIST inputs, ``A_DLY``)
       and the two SRAM clock buffers. No vertical layer crosses an SRAM
       (Metal1 to Metal4 are blocked, Metal5 runs east-west), so the 2 x 139
       address, data and enable nets of a 256x64 pair leave the channel by
       its two ends on Metal3 and Metal5. With 110 um global routing of the
       first placed database overflowed by about 1,280 round the prefetch
       pair, and with 140 um (commit 59b12ad) it had no overflow.
   * - Record channel
     - 80 um
     - The record pair stands against the north edge, so its channel is
       open only at its two ends. At 140 um it held 100 um of rows, which
       placement filled with the tracker's status array, and the wires
       from there overflowed global routing at those ends. At 80 um it
       holds 40 um of rows, enough for the pins' first stage and the clock
       buffers, and the tracker is placed in the 178 um band between the
       record pair and the key-store pairs, where vertical wires are free
       (run record Frozen RTL: routed and signed off whole).
   * - Column inset
     - 150 um
     - The strips between the columns and the west and east core edges
       hold the pin-side logic (ingress and AXI4 read manager, dispatch
       pack) and give every west and east pin a straight path to the rows.
   * - Centre strip
     - 475.04 um
     - What is left between the columns: 2,344.32 - 2 x 150 - 2 x 784.48,
       snapped to sites. The floorplan stage stops below 300 um. The strip
       holds the hit path between the columns (half of the interpreter and
       the key store's slot tags), the west part of the tracker, the clock
       trunk and the region roots.

The cells of each unit lie as listed in the following table, which gives
the centroid of the cells that carry the unit's name in the final layout
(repair buffers carry none).

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Centroid (x, y)
     - Place
   * - ``jrp_ingress``
     - 530, 423
     - West column, south of the descriptor-cache pair
   * - ``jrp_desc_cache``
     - 614, 226
     - South-west corner below the ingress (tag flops)
   * - ``jrp_interp``
     - 815, 746
     - Descriptor-cache channel and the centre strip at mid-height
   * - ``jrp_axi_read``
     - 234, 905
     - West strip, beside the ``m_axi_`` pins
   * - ``jrp_prefetch``
     - 575, 1,133
     - Prefetch channel
   * - ``jrp_key_store``
     - 1,449, 407
     - South half of the centre strip and south of the key-store pairs
       (slot tags)
   * - ``jrp_dispatch``
     - 1,701, 814
     - Between the two key-store pairs and in their channels
   * - ``jrp_cpl_tracker``
     - 1,694, 1,106
     - Between the key-store and record pairs, and the north of the
       centre strip
   * - ``jrp_csr``
     - 1,736, 72
     - South edge, east of the ``csr_`` pins

Pins
----

Pins are placed from the pin order of the flow (``flow/pin_order.txt``),
which gives each group an edge and a span as a fraction of that edge. Pins
of a group are spread evenly over the span, in the order listed, with buses
in index order, and snapped to the track pitch. West and east pins are
Metal3 shapes of 1.0 x 0.2 um, and north and south pins Metal4 shapes of
0.2 x 1.0 um. West and east spans run south to north, and north and south
spans west to east. The groups are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 9 45 16 10 20

   * - Edge
     - Group, in order
     - Span
     - Pins
     - Pitch
   * - West
     - ``s_desc_tvalid``, ``tready``, ``tlast``, ``tdata``
     - 0.14 to 0.44
     - 67
     - 6.28 um
   * - West
     - ``m_axi_arvalid``, ``arready``, ``arid``, ``arlen``, ``arsize``,
       ``arburst``, ``araddr``
     - 0.48 to 0.62
     - 59
     - 3.33 um
   * - West
     - ``m_axi_rvalid``, ``rready``, ``rlast``, ``rid``, ``rresp``,
       ``rdata``
     - 0.64 to 0.96
     - 137
     - 3.28 um
   * - East
     - ``dsp_valid``, ``ready``, ``last``, ``engine``, ``credit``,
       ``data``
     - 0.12 to 0.72
     - 142
     - 5.93 um
   * - East
     - ``sts_valid``, ``ready``, ``data``
     - 0.80 to 0.96
     - 26
     - 8.63 um
   * - North
     - ``m_cpl_tvalid``, ``tready``, ``tlast``, ``tdata``
     - 0.42 to 0.58
     - 67
     - 5.65 um
   * - South
     - ``scan_in`` and ``scan_out`` of chains 0 to 3, alternating
     - 0.04 to 0.36
     - 8
     - 94.6 um
   * - South
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - 0.40 to 0.46
     - 4
     - 35.5 um
   * - South
     - ``cfg_clk``, ``cfg_rst_n``, ``scan_in[7]``, ``scan_out[7]``,
       ``csr_req``, ``we``, ``ack``, ``err``, ``addr``, ``wdata``,
       ``rdata``
     - 0.48 to 0.62
     - 82
     - 4.04 um
   * - South
     - ``scan_in`` and ``scan_out`` of chains 4 to 6, alternating
     - 0.66 to 0.96
     - 6
     - 118 um

The status pins sit at the north end of the east edge, beside the tracker,
and the ``m_axi_`` R channel at the north end of the west edge, beside the
prefetch pair. ``core_clk`` is at x = 963.26 um on the south edge, below
the west end of the centre strip, and ``cfg_clk`` at x = 1,137.02 um.

Power grid
----------

The grid uses Metal1 rails (0.44 um) along every row, vertical TopMetal1
straps of 2.2 um in VDD and VSS pairs at a pitch of 75.6 um, which are the
block's supply pins, and horizontal Metal5 straps of 1.2 um at a pitch of
12 um over every macro, which join its Metal4 supply pins (VDD!, VDDARRAY!
and VSS!) to the TopMetal1 straps. The 12 um pitch puts each net over the
narrowest supply region of a macro (19 um of VDDARRAY!) at least once.
Signals route on Metal2 to Metal5. TopMetal2 is left to the chip. Static IR
drop is at most 2% per rail and is analysed with supply feed points only
where the chip's TopMetal2 straps are assumed to cross the block's
TopMetal1 straps. The integration notes state that assumption.

Clocking and SRAM timing
------------------------

The SRAM read path binds the clock. The macros' clock-to-output at the slow
corner is 5.15 ns at the fastest clock edge without load, and 5.23 ns
(rising) at the clock-path limit of 160 ps with 10 fF, the flop beside the
macro and its wire. The 5.3 ns taken below covers up to about 40 fF. The
macro clock pins are therefore tapped earlier in the ``core_clk`` tree than
the registers, by 0.6 ns at the slow corner. The read slack is derived in
the following table for the 160 MHz grade and for release 1.3 at 140 MHz.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Term
     - 160 MHz grade (ns)
     - Release 1.3, 140 MHz (ns)
   * - Period
     - 6.25
     - 7.142
   * - Early macro clock
     - + 0.60
     - + 0.60
   * - Setup uncertainty
     - - 0.21
     - - 0.21
   * - Clock-to-output with 5% OCV (5.3 x 1.05)
     - - 5.57
     - - 5.57
   * - Capture flop setup and wire to it
     - - 0.35
     - - 0.35
   * - Read slack
     - about 0.72
     - about 1.6

Release 1.3's sign-off (run of f948063) measured read slacks of 1.183 to
1.721 ns at 7.142 ns on nine macros. Key-store macro 1 had 0.608 ns, because
its capture flops for key bits [127:64] stand behind four repeaters
(1.01 ns of wire) and a clock gate that leaves only 0.41 ns of lead there.
That read would miss by 0.284 ns at 6.25 ns, so its capture flops must
stand beside the macro as this section requires.

The macro inputs need up to 1.08 ns of hold at the slow corner and 0.42 ns
at the fast corner (``A_DIN``, with ``A_ADDR`` up to 0.97 and 0.40 ns), at
clock slews up to 160 ps and data slews up to 0.4 ns (0.25 ns at fast). The
early macro clock eases that hold too. A flop launched about 0.6 ns after
the macro clock, with about 0.35 ns clock-to-output derated by 5%, arrives
about 0.93 ns after the macro edge against 1.13 ns required with the 50 ps
uncertainty. The period does not enter, so the 0.2 ns shortfall is the same
in both grades. It takes two to three buffers per macro input at the slow
corner, and about one at the fast corner. The ten macros have about 730
address, data and control inputs, so about 1,800 buffers of 7.3 um2
(``sg13g2_buf_1``) or 0.013 mm2 are added. With the scan path hold buffers
this is about 2% of cell area against the specification's cap of 8%.

The cost of the lead falls on the setup of the macro inputs. In the same
slew ranges the address and data pins need -0.26 to -0.96 ns of setup at
slow, but the controls ``A_MEN``, ``A_WEN`` and ``A_REN`` need up to
+0.77 ns. A register at the mean arrival launches one lead after the macro
edge that it feeds, so its wire and logic get the period less the lead, the
uncertainty, its derated clock-to-output of 0.37 ns and the macro's setup.
At 6.25 ns and the largest lead of 0.7 ns that is 4.20 ns to a control pin
and 5.23 ns to an address or data pin (5.09 and 6.12 ns at 7.142 ns).

The lead moves slack between the read of a macro, which gains it, and the
paths into the macro, which lose it. For each macro the sum of its worst
read and input slack therefore does not depend on the lead, and the
160 MHz grade takes 2 x 0.892 = 1.784 ns from that sum. The lead stays at
0.6 ns +- 0.1 ns. At 0.5 ns the read slack falls to about 0.62 ns and the
hold shortfall grows by 0.1 ns, one more buffer per macro input at slow. A
lead over 0.7 ns is not taken, because in release 1.3's sign-off the macro
inputs were the tighter side. The write enables of the prefetch pair from
``u_dispatch.entry_req_engine`` had +0.108 ns at 7.142 ns and the enable
of the descriptor-cache pair +0.565 ns, against reads of +0.608 ns and
more. On that layout the sum stays under 1.784 ns for the prefetch pair
(1.346 and 1.628 ns), the low descriptor-cache macro (1.748 ns) and
key-store macro 1 (1.779 ns), so no lead closes those four macros at
6.25 ns, and their paths must be shortened.

Release 1.3 (run of f948063) measured a lead of 0.622 ns at slow on its
final layout, with register arrivals of 3.189 to 3.533 ns (mean 3.366 ns),
and its hold buffers took 1.81% of cell area (3,225 buffers). Release 1.0
(run of 1318d68) measured 0.674 ns and 1.81% (3,212 buffers) with ``make
check-clock-tree``.

Clock gates are ``sg13g2_slgcp_1`` on register banks of 16 bits or more, by
the rules of Section `Clock gating rules`_.

Clock distribution
------------------

Metal1 to Metal4 are blocked over the SRAMs, and Metal5, the only free layer
there, runs east-west. A clock wire between two points on either side of an
SRAM column must therefore run round the end of the column. With a tree built
by Manhattan distance alone, 181 clock connections of release run 3d1f985
took such a detour of more than 50 um, up to 1,109 um, on its global route,
and the ``core_clk`` register arrivals spread over 1.29 ns at the slow
corner once routed. The clock is therefore distributed by regions that no
SRAM divides. The tree as built is shown in the following figure.

.. figure:: clock_tree.png
   :width: 100%

   Clock distribution of the final layout of release 1.5 (release run of
   9a53c37, ECO stage of 0f3e5e2): trunk, branches, region roots, SRAM
   clock buffers, clock gates and the tree buffers below them.

The clock tree stage finds the regions from the macro boxes, so they follow
any change of the macro placement. Macros that overlap in x form a column,
and each macro is widened by its halo. A region is one of the following.

* A column channel: the free height between two macros of a column, or
  between the core edge and the first macro, at least 10 um high, across
  the column's width. Clock pins in the strip on the column's outer side
  join the channel nearest to them in y, which they reach along the strip.
* A middle band: one of three equal bands of the centre strip.

The regions of release 1.0 (run of 1318d68) are listed in the following table
(clock tree stage, FLW-76 and FLW-79). Boxes are halo to halo, and each
root buffer stands 40 um into the centre strip from its channel's mouth.
Above the prefetch and record pairs and between the two key-store pairs
(1.48 um between halos) no region is formed.

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 12 32

   * - Region
     - Box y
     - Root (x, y)
     - Clock pins
     - Contents
   * - ``west_0``
     - 11.3 to 494.1
     - 1,004.6, 241.9
     - 393
     - South-west block below the cache pair
   * - ``west_1``
     - 652.9 to 754.9
     - 1,004.6, 703.1
     - 139
     - Cache pair channel
   * - ``west_2``
     - 913.7 to 989.3
     - 1,003.7, 952.6
     - 192
     - Between the cache and prefetch pairs
   * - ``west_3``
     - 1,148.0 to 1,250.1
     - 1,004.6, 1,198.3
     - 94
     - Prefetch pair channel
   * - ``east_0``
     - 11.3 to 392.0
     - 1,359.8, 200.3
     - 305
     - South-east block below the key pairs
   * - ``east_1``
     - 496.4 to 599.9
     - 1,359.8, 551.9
     - 28
     - Key store low channel
   * - ``east_2``
     - 810.1 to 913.7
     - 1,361.8, 861.8
     - 56
     - Key store high channel
   * - ``east_3``
     - 1,018.0 to 1,155.6
     - 1,358.4, 1,088.6
     - 288
     - Between the key and record pairs
   * - ``east_4``
     - 1,259.9 to 1,303.0
     - 1,358.9, 1,281.4
     - 56
     - Record pair channel
   * - ``middle_0``
     - 11.3 to 471.2
     - 1,182.2, 241.9
     - 101
     - Centre strip, south band
   * - ``middle_1``
     - 471.2 to 931.1
     - 1,181.3, 703.1
     - 149
     - Centre strip, middle band
   * - ``middle_2``
     - 931.1 to 1,391.0
     - 1,182.2, 1,164.2
     - 96
     - Centre strip, north band

West channels span x = 140.3 to 964.8 and east channels x = 1,399.8 to
2,224.3, each with its outer strip, and the middle bands span x = 964.8 to
1,399.8. The clock pins counted are those on the net of ``core_clk`` or of
a ``core_clk`` gate before the tree is built. The channels between facing
macros hold the SRAM clock pins.

Every ``core_clk`` gate drives registers of one region only. A gate whose
registers lie in several regions is copied into each of them, with the same
clock, enable and test enable, so the copies are logically the same gate and
all pass the clock in shift mode. Release 1.0 (run of 1318d68) added 212
copies. Each gate is placed at the centre of its registers, and the enable
nets are repaired once the copies are placed.

The ``core_clk`` pin feeds a trunk of ``sg13g2_buf_16`` buffers up the
middle of the centre strip to a hub at mid-height. Buffers are spaced
evenly along the trunk's path, at most 250 um apart. On release 1.0 (run of
1318d68) the path ran 219 um east and 610 um north, so the trunk has a root
buffer beside the pin (963.8, 18.9) and four buffers at (1,170.7, 90.7),
(1,182.2, 287.3), (1,182.2, 491.4) and the hub (1,183.7, 706.9). The hub
drives one ``sg13g2_buf_16`` branch buffer for each half of each column and
one for the middle bands, five in all, each at the centre of its roots, and
each branch drives the ``sg13g2_buf_16`` root buffers of its regions. Branch
and region counts are held to the fanout limit of 8, or the stage stops
(FLW-82, FLW-83). Every trunk and branch wire thus runs in the centre strip,
and every net below a region root stays inside its region, the channel
placement step below keeping the legalizer from moving a tree cell out.

The tree builder then starts at ``core_clk``. It keeps the single-load
trunk nets as placed, builds the leaf trees inside the regions with
clusters of at most 8 sinks within 60 um (the Liberty fanout limit of 8
binds clock nets too) and buffers every 200 um, and balances the regions
and gated branches with delay buffers. The first buffer of every tree is an
``sg13g2_buf_8``. ``cfg_clk`` reaches only the register block at the south
edge, so its tree is built by the tree builder alone. The SRAM clock pins
are taken off the net while the tree is built, because the tree builder
balances every sink, and are tapped afterwards. Clock nets route on Metal4
and Metal5, whose resistance is a quarter of Metal2's, because on the lower
layers the routed tree drifted 2 ns from the one that was built.

The steps listed in the following table follow the tree builder, because it
places the first buffer of a tree at the centre of the sinks and balances on
its own delay model. The counts are those of release 1.0 (run of 1318d68).

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - Step
     - Action
     - Count
   * - Gate outputs
     - The first buffer of each gated tree is moved beside its gate, and the
       first buffer behind each clock pin beside the pin. The gate then
       drives about 8 fF, or 0.10 ns of slew at the slow corner, against
       0.31 ns when the buffer stood at the centre of the sinks.
     - 469 moved
   * - Region roots
     - The first buffer below a region root is brought to within 250 um of
       the root, so that the root does not drive the whole width of a
       channel.
     - (in the above)
   * - Clock fanout
     - A buffer that the tree builder left driving more than 8 loads has
       its loads split west to east into groups of at most 8, each behind a
       new ``sg13g2_buf_8``.
     - 10 added
   * - Channel placement
     - The legalizer puts a tree cell on the nearest free site, which can be
       across the SRAM that bounds its channel. A buffer, pad or gate whose
       registers all lie in one channel and that stands in another is
       moved to the mean of its loads, within the channel's height, and
       placed again, after the tree is built, after each trim round and
       after the SRAM taps (FLW-128; FLW-129 warns of any left).
     - 5 and 1 moved (release run of 054bd7b)
   * - Clock-path slew
     - The resizer does not touch clock nets, so a tree pin over the
       clock-path limit less 15 ps (145 ps) is mended by sizing. A buffer
       behind a gate sheds load by making its ``sg13g2_buf_16`` loads
       ``sg13g2_buf_8``, and any other ``sg13g2_buf_8`` that drives such a
       pin becomes an ``sg13g2_buf_16``.
     - 87 resized
   * - Arrival trim
     - Every subtree whose latest register arrives early against the latest
       register of ``core_clk`` gets ``sg13g2_buf_2`` pad buffers ahead of
       it, at the widest point where the whole subtree is early. The
       registers that share their net with a later subtree are padded apart
       from it, those that need the same number of pads behind one chain of
       pads. A second
       round pads what the first left, with the pad delay that the first
       measured (0.122 ns, against 0.12 ns assumed).
     - 494 and 958 pads
   * - SRAM taps
     - Each SRAM clock pin gets an ``sg13g2_buf_8`` in the channel in front
       of it, 6 um outside the halo. Its input is tapped on an ungated
       ``core_clk`` buffer of the same region with room for one more load,
       chosen for the arrival closest to the region's mean register arrival
       less 0.6 ns, with 0.1 ns charged for every 200 um of wire to the
       tap. A second round corrects each choice by the error of the first,
       and an SRAM that no tap reaches late enough is padded.
     - 10 buffers

The placement estimate gives every clock wire the same capacitance per um
(0.145 fF/um), but extracted, the Metal4 and Metal5 clock wires above the
leaf level differ by region. In the open south of the die they carry 0.12
to 0.13 fF/um, and in the channels between facing SRAMs, where the signal
wiring into the macros is dense, coupling raises them to about 0.19 to
0.21 fF/um. The buffers that drive them are slower in the channels and
faster in the open regions than the estimate, so a tree balanced on the
estimate spreads again once routed. The global-route estimate has no
coupling either and does not predict the extracted arrivals better.

The ECO stage therefore trims ``core_clk`` once more, on the extracted
parasitics of the routed layout and before its timing repair. Every subtree
whose earliest register arrives more than 0.25 ns before the latest
register gets ``sg13g2_buf_2`` pads ahead of it, as many as it takes
without passing that latest register, so the pads stand as high in the tree
as they can. A subtree that holds an SRAM clock pin is not padded as a
whole, so the SRAM clock pins keep their arrival, and a register that
shares its net with a later subtree is padded alone. The lead of the SRAMs
grows by the mean lift of the registers (0.11 ns on the flow run of
0c4cccb). The register spread at the slow corner is
one of the figures by which the ECO result is kept or refused, with a
tolerance of 5 ps, since routing the changed nets moves the coupling of
the clock wires beside them.

The targets for the distribution and the results of release 1.0 (run of
1318d68) are given in the following table, at the slow corner on the final
layout unless stated.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Quantity
     - Target
     - Release 1.0 (run of 1318d68)
   * - Detour of any clock connection round an SRAM, global route (``make
       check-clock-detour``, from the net's route guides)
     - 50 um or less
     - none over 50 um
   * - ``core_clk`` register arrival (insertion delay), min, mean, max
     - none
     - 3.151, 3.280, 3.416 ns
   * - Register arrival spread of each clock
     - about 0.3 ns or less
     - ``core_clk`` 0.264 ns, ``cfg_clk`` 0.099 ns
   * - SRAM clock lead over the mean register arrival
     - 0.6 ns +- 0.1 ns
     - 0.674 ns
   * - Slew at every clock pin, typical corner
     - 150 ps or less
     - 85.9 ps
   * - Slew at every clock tree pin, every corner and mode
     - 160 ps or less
     - 155 ps
   * - Capacitance of every clock net
     - 0.30 pF or less
     - met (every pin over 0.30 pF was on a data net)

The arrival trim works on the placement estimate, where the ``core_clk``
spread was 0.27 ns on that run. Global routing and extraction move the
subtrees against it, to 0.38 ns at global route, and the trim of the ECO
stage brings it to 0.264 ns on the final layout.

Clock tree of the 160 MHz grade
-------------------------------

At 6.25 ns the 5% derate on the part of a clock path that launch and
capture do not share costs directly, and every picosecond of spread counts
against a period 0.892 ns shorter. Release 1.3's flow, run at 6.25 ns (run
record Release 1.3 at 6.25 ns: where the time goes), met setup at the clock
tree stage with +0.010 ns but missed by 0.255 ns at global route, mostly on
interpreter paths whose launch clock came 0.51 ns after their capture
clock. The tree builder's latency balancing had put 361 chains of
``sg13g2_buf_8`` above the gates to match the gated branches, nine deep on
those paths. They ran in every cycle and drew 6.0 mW of the clock
network's 22.1 mW on the probe at the clock tree stage.

The 160 MHz grade keeps the regions, the trunk and the taps of Section
`Clock distribution`_ and changes three things.

* The tree builder runs without its latency balancing
  (``-no_insertion_delay``), and the stage stops if it leaves a delay
  buffer. The arrival trim balances the subtrees with ``sg13g2_buf_2``
  pads, which draw about a fifth of the power of an ``sg13g2_buf_8`` for
  the same delay.
* The ``clkbuf_`` buffers above every gate are taken one size down at a
  time (``sg13g2_buf_16`` to ``sg13g2_buf_8`` to ``sg13g2_buf_4``) while
  every pin that they drive stays within 0.130 ns at slow, 30 ps under the
  clock-path limit for the routed wires. The trunk, the branch buffers and
  the region roots keep their size, because they carry the shared part of
  every path. Buffers behind a gate keep theirs, because they run only with
  the gate open and a slower gated branch would take its gate's clock
  earlier against the enable.
* The slew repair runs again after the trim and the SRAM taps, since a pad
  slows the input of the buffer below it, and it now takes an
  ``sg13g2_buf_4`` up as well.

The insertion is set by the latest gated branch, and the spread is
controlled at two places: by the trim at the clock tree stage on the
placement estimate, and by the ECO stage's trim on the extracted layout,
with the SRAM taps kept 0.6 ns ahead of the mean register arrival. The
branching stays that of the trunk (port, four trunk steps, hub), three
branch buffers and the region roots at the channel mouths, with leaf trees
of at most 8 sinks. Insertion and spread are measured on every run by the
clock tree stage (FLW 71) and by ``make check-clock-tree`` on the final
layout.

The trials at the clock tree stage, on the same placed database at
6.25 ns, are compared in the following table (slow corner, placement
estimate; probe power at typical).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Release 1.3's tree
     - Every buffer down, with chains
     - Every buffer down, no chains
     - 160 MHz grade
   * - Delay buffers from the tree builder
     - 361
     - 361
     - 0
     - 0
   * - Latest ``core_clk`` register
     - 3.47 ns
     - 4.64 ns
     - 4.34 ns
     - 3.46 ns
   * - Arrival pads
     - 1,508
     - 1,725
     - 2,358
     - 1,982
   * - Setup WNS after repair
     - +0.010 ns
     - +0.016 ns
     - +0.050 ns
     - -0.003 ns
   * - Probe power, clock network
     - 49.4 mW, 22.1 mW
     - 41.0 mW, 13.6 mW
     - 41.4 mW, 14.1 mW
     - 42.6 mW, 15.4 mW

Taking every buffer down saved about 1.3 mW more, but it lengthened the
unshared paths by more than 0.8 ns and took 212 gated-tree pins over the
slew limit (Cassowary-JRP Design Review Record, finding 61), so the grade keeps
the gated trees and the shared buffers at full size.

The grade's first release run (0c3b730) ended 0.097 ns short at 12
endpoints after the ECO stage's sizing-only repair, for two causes that
sizing cannot reach, and the ECO stage changed for them
(``flow/eco.tcl``, Section Endpoints that the sizing leaves short):

* A weak gate on a long wire. On the key-store request an
  ``sg13g2_nand2_2``, the kit's largest NAND2, drove 194.5 fF at 0.95 ns of
  slew. Each driver on the worst path of a short endpoint with more than
  0.5 ns of slew at slow has its net split by an ``sg13g2_buf_8`` beside
  the driver, which then drives the whole wire, since a wire round an SRAM
  is longer than the span of its pins (release 1.6: 0.163 pF over 175 um).
  A driver whose only load is such a buffer is not split again.
* An early capture clock. A short register gets ``sg13g2_buf_2`` pads ahead
  of its clock pin, as many as its shortfall takes, within three bounds: it
  stays 0.03 ns before the latest ``core_clk`` register, so the spread does
  not grow; every path that it launches keeps the ECO stage's setup margin;
  every path into it keeps the hold margin at every corner in both modes.
  A pad counts at its slow delay of 0.12 ns against each bound. For a
  clock gate the bounds cover every register below it.
* A late launch clock (release 1.6). The clock gates of the prefetch hold
  slots lead trees of up to 121 registers, so they are clocked about
  1.1 ns before those registers and before the dispatch's entry request
  registers that launch their enables, and the registers below them have
  too little hold slack for a capture pad. The launch register of a short
  endpoint's worst path has its clock pin moved ahead of the arrival pads
  of its own chain, one pad at a time, while every path into it keeps the
  setup margin, every functional path that it launches keeps the hold
  margin at every corner (a scan input that it feeds is left to the hold
  repair that follows, whose buffers on a scan path cost no functional
  path), and the net that it joins stays within the fanout limit of 8. The
  timer judges each step on the extracted parasitics. A register on a port
  path keeps its arrival, since the port budgets count from the mean. The
  registers moved are marked in the database, and the trim of the second
  pass and the stage's spread figure leave them out.

The stage runs in two passes, the second on the first's extracted
parasitics, because the first pass judges the nets that it changes on
their global route and read 3 endpoints short by 0.059 ns where the
extraction found 12 short by 0.097 ns. These pads are useful skew inside
one clock: they change no constraint and need no exception, and the
sign-off times the result as it times every other clock path. The same
holds for the launch registers moved ahead of their pads.

Clock-path slew limit
---------------------

Every register clock pin must have at most 150 ps of slew at the typical
corner. The trees are built, repaired and checked at the slow corner, so the
constraints state the limit as ``set_max_transition -clock_path`` for both
clocks at a value that keeps the typical figure within 150 ps. The limit
binds every pin of the trees in both modes: the clock ports, the inputs and
outputs of every buffer and clock gate (``CLK`` and ``GCLK``), and the
register and SRAM clock pins.

The slew at a pin is the output transition of the stage that drives it,
degraded by the wire to the pin. The stage part scales between corners as
the Liberty tables do, and the wire part scales only with the extraction.
The derivation reads one nominal extraction at every corner, so the pins
near the limit are those at the end of long wires, and the lowest ratio
found there binds, not the median. Pin figures come from the final layout of
release run 3d1f985 (``make check-clock-tree``, functional mode, which then
read the nominal extraction at every corner), and the derivation is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Figure
     - Value
   * - Register clock-pin slew at the typical corner, limit
     - 150 ps
   * - Output transition, slow over typical, of ``sg13g2_buf_8``,
       ``sg13g2_buf_16`` and ``sg13g2_slgcp_1`` (80 to 300 ps at typical,
       input transition up to 0.33 ns)
     - 1.51 to 1.55 rising, 1.56 to 1.65 falling
   * - Slew ratio, slow over typical, median of 11,769 register clock pins
     - 1.50
   * - Slew ratio at the 49 register clock pins over 100 ps at typical
     - 1.10 to 1.26, median 1.19
   * - Lowest ratio, ``u_cpl_tracker.base_copy[33]/CLK`` (250.0 ps slow,
       227.1 ps typical)
     - 1.10
   * - Limit at the slow corner, 150 ps x 1.10 = 165 ps, rounded down
     - 160 ps
   * - Typical slew of a pin at 160 ps with the lowest ratio
     - 145 ps
   * - Lowest ratio at which 160 ps still gives 150 ps
     - 1.067

On that layout every register clock pin at or under 160 ps at the slow
corner had at most 129 ps at the typical corner. Buffer and clock-gate
inputs at the end of the longest wires reached a ratio of 1.06
(``clkbuf_3_3_0_u_dispatch.key_low_clk/A``, 398 ps slow), so such an input
at the limit could show 151 ps at the typical corner. The typical limit
applies to register clock pins only, and those inputs are held to 160 ps
like every other tree pin. The sign-off extracts the slow corner at maximum
RC, which raises the lowest register ratio to 1.21 on the same pin, so the
ratio on the nominal extraction is the lower and safer basis for the limit.

The timer of the flow reads the limit but checks no pin of a propagated tree
against it, and the resizer does not touch clock nets. The clock tree stage
therefore sizes the tree to the limit less 15 ps itself (Section `Clock
distribution`_). The ECO stage mends it again on the slow extraction of the
routed layout, against the same 145 ps and before it measures the arrivals
for its trim, because a larger buffer moves every register below it. A
clock gate whose net is over sheds load (its ``sg13g2_buf_16`` loads become
``sg13g2_buf_8``). The first buffer behind a gate is taken one size up when
the gate's own net stays within 145 ps with the larger input, or else when
the worse of the two nets is then below the buffer's net as it was, and the
gate does not shed it again (FLW 131). Any other tree buffer is taken one
size up. A buffer taken a size up keeps its
site, and the unchanged cells that its footprint then covers move aside
(FLW 130), since the legalizer would otherwise move the buffer itself: 119 um
away from its gate on a trial of 9a53c37. The pads of the trim and the capture
pads are judged again once placed, and a net that stays over is listed in
the log (FLW 123).

The limit is judged by the project's clock tree check on the final layout,
at every corner and in both modes. Each corner is timed on its own
parasitics, extracted by ``flow/extract.tcl`` as in the ECO stage: the
kit's nominal rules at the typical corner, and 1.12 and 0.88 times the
extracted capacitance at the slow and fast corners. The report names the
SPEF that each scene read, and a scene without its SPEF fails, as does a
mode whose constraints set no clock-path limit.

On the final layout of release 1.0 (run of 1318d68), measured on the nominal
extraction at every corner, the worst tree pin was 155 ps at slow (a tree
buffer input in the tracker's status tree), 108 ps at typical and
81 ps at fast, and every register clock pin was within 150 ps at typical
(85.9 ps worst in the sign-off). Measured each on its own extraction, the
release run of 3e191fa had 27 ``core_clk`` tree pins over 160 ps at slow,
worst 0.241 ns at the output of the status gate of window entry 11, whose
resized buffer the ECO legalization had moved away, and most of the rest on the
nets of four ``clock_region_east_2`` buffers that the legalizer had put
across the key-store macro; its worst at fast was 0.131 ns. The final
layout of release 1.5 (release run of 9a53c37, ECO stage and later of
0f3e5e2) meets the limit at every corner in both modes, with its worst
``core_clk`` tree pin at 0.149 ns at slow, 0.100 ns at typical and
0.087 ns at fast, and its worst ``cfg_clk`` pin at 0.107 ns at slow.

Timing views
------------

The Liberty views are written from the final layout with
``write_timing_model``, one corner in each OpenROAD session. The command
leaves ``set_timing_derate`` out of its arcs. On the final layout of release
1.1 (run B) its slow model was the same byte for byte at derates of 1.0,
0.95 and 1.05, and 0.5 and 1.5, while the block's setup slack at
``m_axi_rdata[115]`` read 3.306, 2.978 and 0.033 ns. Every port is therefore
timed twice in the session of the view, with the constraints' derates and
without them, and each arc is moved by the difference. A setup value is the
capture edge less the uncertainty, the start arrival of the worst path
through the port and its slack, so it moves by the change in the last two,
and a hold value likewise. A clock-to-output table is scaled by the ratio of
the port's arrivals, which is exactly 1.05 at slow and 0.95 at fast, because
a derate scales every cell and net delay of the path. The slow view carries
the late clock-to-output, for setup at the chip, and the fast view the early
one, for hold. The views state derates of 1.0, and the chip applies none of
its own to the block. The insertion delays of the clock pins stay nominal.
On the final layout of release 1.1 (run B) the derates moved the setup
values by +0.008 to +0.231 ns at slow and +0.003 to +0.098 ns at fast, and
the hold values by +0.036 to +0.206 ns and +0.016 to +0.087 ns.

What is left between a view and the block is the drive at each pin, which
the views count twice. An input's setup and hold values hold the block's
own timing from the pin, including the delay that the budget's
``sg13g2_buf_2`` adds into the block's extracted port net, and a top level
that drives the pin adds its own driver's delay into the view's pin
capacitance. ``write_timing_model`` starts an output's clock-to-output
table at the block's arrival with the budget's load on the port, but gives
the pin only the block's wire as its capacitance, so a top level that loads
the pin reads the table at the wire plus its load and counts the load a
second time. The block's own timing counts the load when the load is set
before the parasitics are timed, as in every session of the flow. On the
final layout of release 1.3 (run of f948063) ``m_cpl_tdata[0]`` arrives at
4.038 ns with 0 fF and 4.119 ns with 30 fF at slow without derates, and a
model written with each load reads the same arrival at the pin's 1.9 fF. A load changed after the
parasitics have been timed is not timed again until they are read again,
which is why the probe of the run record Release 1.2: credit-counter ECO
(Section Output offset of the views) saw the same arrival at 0, 10 and
20 fF. Both terms make the views pessimistic for setup at slow and
optimistic for hold at fast, so a chip should take the hold margin at these
pins from the block's port files and not from the views.

The top-level acceptance drives every input of the views with an
``sg13g2_buf_2``, loads every output with its budget's load, and compares
each port's slack with the block's own. Its differences are derived term by
term in the following table, from the views of release 1.3 (run of
f948063) at 7.142 ns. The timer adds a driving cell's delay less its delay
at no load, and reads every table linearly between its axis points. Terms
1, 2 and 4 reproduce each of the 1,070 differences within 0.2 ps, for the
views of release 1.3 and for those of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - Term
     - Slow
     - Fast
     - Source
   * - 1. Input, the chip's driver counted again, from 0 to the view's pin
       capacitance (3.1 to 58.3 fF at slow)
     - 2.38 ns/pF rising, 2.50 with the 1.05 derate, 0.007 to 0.144 ns
     - 0.99 ns/pF, 0.94 with the 0.95 derate, 0.003 to 0.044 ns
     - kit's ``sg13g2_buf_2`` table, linear from 1 to 46.8 fF and flatter
       above
   * - 2. Output, the budget's load counted again, from the view's pin
       capacitance to that plus the load
     - 2.29 to 2.98 ns/pF, 0.023 to 0.084 ns
     - 0.86 to 1.08 ns/pF, 0.009 to 0.028 ns
     - view's own table, the output's ``sg13g2_buf_2`` at its own input
       slew
   * - 3. Part of term 2 over 2.50 ns/pF times the load
     - up to 9.3 ps (``m_cpl_tdata[0]``, 2.81 ns/pF, 30 fF), 8.6 ps in
       release 1.2 (``dsp_data[14]``)
     - none
     - as term 2
   * - 4. View writer (rounding, derate moves, clock reference)
     - under 0.2 ps
     - under 0.2 ps
     - block's port figures against the view's values
   * - 5. Block's wire as one capacitance, table interpolation
     - none
     - none
     - the wire is inside terms 1 and 2

The acceptance allows 2.50 ns/pF at slow and 1.00 ns/pF at fast times the
capacitance (the pin capacitance of an input, the budget's load of an
output), plus 20 ps. Only terms 3 and 4 use the 20 ps, and the least margins
(10.7 ps at slow on ``m_cpl_tdata[0]`` in release 1.3, 11.4 ps on
``dsp_data[14]`` in release 1.2, and 20.2 ps at fast) are the part left
over. Term 3 comes from the input slew of an output's ``sg13g2_buf_2``,
whose slope in the kit's table is 2.38 ns/pF at 19 ps, 2.77 ns/pF at
0.64 ns and 3.79 ns/pF at 2.51 ns (rising, slow, without the derate). The
20 ps therefore covers a north output (30 fF) whose buffer sees up to about
1.06 ns of input slew at slow, an east output (20 fF) up to about 1.6 ns,
and every output of 10 fF. No constraint holds that slew under the kit's
limit of 2.51 ns, at which term 3 reaches 44 ps on a north output, so the
20 ps cannot be derived from the constraints as a fixed term. It rests on
the slews of the layout, while terms 1 and 2 give each port's difference
exactly.

The views with nominal arcs of release 1.1 fail this tolerance at 1,005 of
the 1,070 port figures compared.

Flow run figures
----------------

The figures of this section come from release 1.0 (run of 1318d68), the
whole run of ``make signoff THREADS=8`` from a clean clone of 1318d68,
unless a figure names another run. Its run record is the one titled Release 1.0, run of 1318d68.
Its floorplan, placed and clock tree databases are the same as those of the
flow run of 0c4cccb, so the outline, macros, pins, regions, trunk and the
counts of the clock tree stage are those of both runs. The routed clock
figures (arrivals, spread, lead and slews) and the hold-buffer area are
those of its final layout, and the unit centroids of that layout agree with
the table within 1 um. The pictures of the final layout and of the clock
distribution are those of release 1.0, whose run record is the one titled
Release 1.0, run of 1318d68. The mean lift of the
ECO trim was measured by the ECO stage on a copy of the routed layout of
that run, as given in the run record titled Clock spread on the routed
layout.

Model checking
==============

The two protocols that the pipeline keeps in its tables were model-checked
in Murphi with Rumur before the RTL was written. ``make model`` runs both
models and ``make model-rules`` runs each model with one rule removed, which
must fail. Neither target runs in CI. The results of the last run are given
in the following table (four threads).

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 14 20

   * - Model
     - Sizes
     - States
     - Time
     - Result
   * - Job lifecycle
     - 2 engines, 2 credits each, window of 3, one job at dispatch
     - 3,755,412
     - 98 s
     - No error, drains to idle from every state
   * - Fill pipeline
     - 1 set of 2 ways, 3 lines, 4 rows per line, 1 key slot named by 2
       addresses, queue of 2, 1 engine ring of 2 slots, tables of 1 or 2
       entries, at most 2 jobs in flight
     - 5,033,760
     - 139 s
     - No error, no deadlock in the drain check

Job lifecycle model
-------------------

The job lifecycle model treats every transfer as a message: descriptor
acceptance, header and last beat, credit pulses, status words, stray status
words, register writes of ENGINE_ENABLE, record retire and record
acceptance. A message that a state does not expect is an error. It covers
dispatch with per-engine credits, the window tag in beat 3 and allocation
there, out-of-order status within and across engines, in-order retire,
stopped and disabled jobs taking a done entry, table read errors after the
header (abort flag, credit returned, no status), stray status words, and
window reuse. It checks that a tag belongs to one message and only while
its entry waits (ownership), that each record carries its own job's status
or none (data), that records retire in ring order (order), that credits at
dispatch plus messages held by the engine always equal the initial count
(credits), and that the block can drain to idle from every state (deadlock).

It leaves out the front end (any stopped job stands for FORMAT, LINE_ERROR,
KEY_ERROR, MALFORMED and STEP_LIMIT), the resets, CREDIT writes, and an
engine that sends a status before it returns the credit. Only engine 0's
enable is switched.

Fill pipeline model
-------------------

The fill pipeline model is cycle by cycle. It holds every table of the
pipeline: the tags, valid bits and filling marks, the data rows of each way,
the lookup result being registered, the descriptor being assembled with its
stored result, the queued descriptors with their results and reservations,
the cache head and its fill, the beats read ahead for the queue head and
held in the line register and the macros' outputs, the line buffer, the key
slot tag, valid and filling bits and its data, the key output register, the prefetch ring
pointer, reservation count, arrival bits and pending frees, the AXI4 AR
register, the outstanding reads and the R input register. It has only the
stalls and bypasses stated in Section `Pipeline`_. Descriptor beats, R beats
of any outstanding read (interleaved across IDs), read errors and engine
stalls come at any cycle.

It checks that every read of the data macros returns the job's own line,
that the beats read ahead are the queue head's, that a hit leaves the queue
only with a free line buffer and its beat 0 read ahead only with it,
that every key read returns the job's own key, that every table entry read
belongs to the job, that no line is valid or filling in two ways, that a fill
write never meets a read on the data macros, and that every R beat has its
slot. Deadlock freedom is checked by a drain. From any state the environment
may stop sending descriptors and answer every request, and a drain cycle
that leaves the state unchanged before the pipeline is idle is a deadlock.
The states explored include rings full while a line or key fill is needed.

It leaves out FORMAT errors, table read errors (which change only the abort
flag, covered by the job lifecycle model), invalidation, the interpreter's
command words (each line has fixed contents), credits and the window, and
more than two jobs in flight. Read errors are given on the last beat of a
fill only, since an error on any beat has the same outcome. With three jobs
in flight the model ran past five minutes and was cut to two. At two jobs
it does not reach a read ahead behind a line-error beat waiting in the line
register, or a fill write while a beat waits in the macros' outputs, so the
RTL's rule against a read while a beat waits there is not shown necessary.

Rules shown necessary
---------------------

Each rule below was removed in turn, and the model then failed as shown in
the following table. Every failure is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Rule removed
     - Failure found
     - Testbench case
   * - Claim clears queued results
     - A queued miss for a line that an older job then fills gives a second
       fill of that line into another way. With that check off, a queued hit
       reads the line that the fill put into its way.
     - ``+test=stale``, job behind a miss whose victim is its way
   * - Claim clears the descriptor being assembled
     - A descriptor held between beats 1 and 3 keeps a result for the set
       that the queue head then claims. A stale miss fills the line twice, and
       a stale hit reads another job's line.
     - ``+test=stale``, ``s_desc_tvalid`` low between beats 1 and 3 across
       the claim
   * - Claim discards a result arriving in its cycle
     - The result of a lookup made the cycle before the claim is stored
       stale, with the same two failures.
     - ``+test=stale``, beat 1 one cycle before the claim
   * - Lookup in the claim's cycle not usable
     - A lookup in the claim's cycle sees the old tag and keeps a stale
       result, with the same two failures.
     - ``+test=stale``, beat 1 in the claim's cycle
   * - Lookup on a filling line gives no result
     - A job reads a line before its fill has written it.
     - ``+test=stale``, second job on a line being filled
   * - Table space reserved before the read
     - A table beat for a full ring holds the R channel, the line fill behind
       it cannot arrive, and the job that holds the ring never leaves
       (deadlock).
     - ``+test=backpressure``, rings full with slow table reads and a miss
   * - Frees apply only to arrived entries
     - A stopped job frees an entry still in flight, the ring reserves it
       again, and the late beat lands in the new owner's slot.
     - ``+test=errors``, stopped job with a slow table read
   * - Stopped jobs free their entries
     - The ring fills with entries of stopped jobs and never empties
       (deadlock).
     - ``+test=errors``, every stop kind followed by table jobs on the same
       engine
   * - Stray word matched before the allocation of its tag
     - A stray status word sampled as beat 3 takes its tag completes the new
       job with the stray status.
     - ``+test=errors``, stray words on free, done and aborted entries, and
       one in the cycle of beat 3

Decisions
---------

The models settled the following rules, which this specification states in
the sections named.

* The window entry is checked and allocated at beat 3, not at the header
  (Section `Dispatch and window`_).
* A status word is matched against the entry state one cycle after it is
  sampled. A stray word on the pins in the cycle after beat 3 of its tag is
  accepted, or later, completes that job (Section `Completion tracker`_).
* A job whose engine is disabled while it is at the dispatch head, before its
  header, is stopped with DISABLED and does not wait.
* A TABLE_FETCH job with a read error on its selected entry always sends its
  message with abort set.
* The claim is made by the cache head only, at least one cycle after the
  previous job's first read, and the first fill write comes at least four
  cycles after the claim (Section `Line fill and read stage`_).
* A stored miss at the cache head claims directly. A lookup on a filling line
  gives no result, and the head looks up again each cycle until the fill ends.
* The prefetch frees one arrived entry per cycle in ring order, and a
  reservation counts entries with pending frees as used.
* A key request is taken only after the previous key has been read from the
  macros.
