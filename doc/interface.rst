=====================================
Cassowary-JRP Interface Specification
=====================================

.. sectnum::

Overview
========

The ``jrp`` block has seven interfaces: the descriptor stream from the
job-ring DMA and the AXI4 read manager on the west edge, the dispatch bus
and the engine status bus on the east edge, the completion stream on the
north edge, and the register port with clocks, resets and scan on the south
edge. Every interface except the register port runs on ``core_clk``. The
register port runs on ``cfg_clk``. Every output is driven from a flop and
every input goes into a flop, so no combinational path runs from an input
to an output.

All transfers on valid/ready pairs happen in a cycle in which both are high.
While the core logic is in reset (``core_rst_n`` low, and until the
synchronized release), ``s_desc_tready``, ``m_axi_arvalid``,
``m_axi_rready``, ``dsp_valid``, ``sts_ready`` and ``m_cpl_tvalid`` are low
and pulses on ``dsp_credit`` are not counted.

Ports
=====

Clocks, resets and test
-----------------------

The clock, reset and test ports are on the south edge and are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 140 MHz
   * - ``cfg_clk``
     - in
     - 1
     - Register port clock, 50 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - Register port reset, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - Bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs. Chains 0 to 6 are on ``core_clk``, chain 7 on
       ``cfg_clk``.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

Descriptor stream
-----------------

The descriptor stream is an AXI4-Stream subordinate on the west edge, with a
port budget of 2.9 ns. Its ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_desc_tvalid``
     - in
     - 1
     - Beat valid
   * - ``s_desc_tready``
     - out
     - 1
     - Beat accepted when high with ``s_desc_tvalid``
   * - ``s_desc_tdata``
     - in
     - 64
     - Descriptor beat (Section `Descriptor`_)
   * - ``s_desc_tlast``
     - in
     - 1
     - Last beat of a descriptor

AXI4 read manager
-----------------

The AXI4 read manager is on the west edge with a port budget of 2.9 ns. It has
no write channels and no ``arlock``, ``arcache`` or ``arprot`` ports. Its ports
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_axi_arid``
     - out
     - 4
     - Read ID: 0 line fill, 1 key fill, 8 + engine table read. IDs 2 to 7
       are never used.
   * - ``m_axi_araddr``
     - out
     - 40
     - Byte address
   * - ``m_axi_arlen``
     - out
     - 8
     - Beats minus one
   * - ``m_axi_arsize``
     - out
     - 3
     - Always 4 (16 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - Always 1 (INCR)
   * - ``m_axi_arvalid``
     - out
     - 1
     - Address valid
   * - ``m_axi_arready``
     - in
     - 1
     - Address accepted
   * - ``m_axi_rid``
     - in
     - 4
     - Read ID of the beat
   * - ``m_axi_rdata``
     - in
     - 128
     - Read data, little-endian (byte 0 is ``rdata[7:0]``)
   * - ``m_axi_rresp``
     - in
     - 2
     - 0 OKAY or 1 EXOKAY is good, 2 SLVERR or 3 DECERR is an error
   * - ``m_axi_rlast``
     - in
     - 1
     - Last beat of a burst
   * - ``m_axi_rvalid``
     - in
     - 1
     - Beat valid
   * - ``m_axi_rready``
     - out
     - 1
     - High whenever the core logic is out of reset

Dispatch bus
------------

The dispatch bus is on the east edge with a port budget of 3.2 ns. Its ports
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``dsp_valid``
     - out
     - 1
     - Beat valid
   * - ``dsp_ready``
     - in
     - 1
     - Beat taken by the engine named by ``dsp_engine``
   * - ``dsp_data``
     - out
     - 128
     - Message beat (Section `Dispatch message`_)
   * - ``dsp_engine``
     - out
     - 3
     - Target engine, constant over a message
   * - ``dsp_last``
     - out
     - 1
     - High on beat 3
   * - ``dsp_credit``
     - in
     - 8
     - One bit per engine, a one-cycle pulse per returned credit. A bit
       high in n consecutive cycles returns n credits.

Engine status
-------------

The engine status bus is on the east edge with a port budget of 3.2 ns. Its
ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``sts_valid``
     - in
     - 1
     - Status word valid
   * - ``sts_ready``
     - out
     - 1
     - High whenever the core logic is out of reset
   * - ``sts_data``
     - in
     - 24
     - Status word (Section `Status word`_)

Completion stream
-----------------

The completion stream is an AXI4-Stream manager on the north edge with a port
budget of 3.9 ns. Its ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_cpl_tvalid``
     - out
     - 1
     - Beat valid
   * - ``m_cpl_tready``
     - in
     - 1
     - Beat taken by the output-ring writer
   * - ``m_cpl_tdata``
     - out
     - 64
     - Record beat (Section `Completion record`_)
   * - ``m_cpl_tlast``
     - out
     - 1
     - High on beat 1

Register port
-------------

The register port is on the south edge, on ``cfg_clk``, with a port budget of
8.0 ns. Its ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``csr_req``
     - in
     - 1
     - Access request
   * - ``csr_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 10
     - Byte address, bits [1:0] zero
   * - ``csr_wdata``
     - in
     - 32
     - Write data
   * - ``csr_ack``
     - out
     - 1
     - One-cycle pulse that ends the access
   * - ``csr_rdata``
     - out
     - 32
     - Read data, valid with ``csr_ack``, 0 on an error or a write
   * - ``csr_err``
     - out
     - 1
     - Access error, valid with ``csr_ack``

Formats
=======

Descriptor
----------

A descriptor is four beats of 64 bits, beat 0 first, with ``s_desc_tlast`` on
beat 3. Its fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Beat
     - Bits
     - Field
   * - 0
     - [15:0]
     - job_id, passed to the engine header and the record
   * - 0
     - [18:16]
     - engine (0 to 7)
   * - 0
     - [23:19]
     - reserved, ignored
   * - 0
     - [26:24]
     - table_count_m1. The scatter-gather table has table_count_m1 + 1
       entries (1 to 8).
   * - 0
     - [63:27]
     - reserved, ignored
   * - 1
     - [39:0]
     - Shared-descriptor address. Bits [5:0] are ignored (64-byte line).
   * - 1
     - [63:40]
     - reserved, ignored
   * - 2
     - [39:0]
     - Table address. Bits [3:0] are ignored (16-byte entries).
   * - 2
     - [63:40]
     - reserved, ignored
   * - 3
     - [31:0]
     - data_length, passed to the engine header
   * - 3
     - [63:32]
     - reserved, ignored

A descriptor ends at the beat with ``s_desc_tlast``. A descriptor with tlast
on a beat other than the fourth, or without tlast on the fourth (every beat up
to and including the next tlast then belongs to it), is malformed. It takes
exactly one ring slot and one record with error FORMAT, makes no memory read
and sends no message. A table that would cross a 4 KB boundary
(address[11:4] + table_count_m1 > 255) is also FORMAT, with no reads. The job_id
and engine of every record come from beat 0, which every descriptor has.

Memory layout
-------------

The block reads three kinds of data over AXI4. Each is read as one INCR burst
of 16-byte beats (``arsize`` 4), as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 24 38

   * - Data
     - arid
     - arlen
     - araddr
     - Beats
   * - Shared descriptor
     - 0
     - 3
     - line address, bits [5:0] zero
     - Beat j carries command word 2j in ``rdata[63:0]`` and word 2j + 1 in
       ``rdata[127:64]``.
   * - Key
     - 1
     - 1
     - key address, bits [4:0] zero
     - Beat 0 is key[127:0], beat 1 is key[255:128].
   * - Scatter-gather table
     - 8 + engine
     - table_count_m1
     - table address, bits [3:0] zero
     - Beat k is entry k (128 bits). Bits [119:0] go to the engine, bits
       [127:120] are reserved and replaced by the block.

Responses for one ID come in order. Responses for different IDs may
interleave beat by beat. The block has space for every read it issues, so it
takes an R beat in every cycle while it is out of reset.

Command words
-------------

A shared descriptor is a list of eight command words of 64 bits with the
opcode in bits [63:60]. The opcodes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Opcode
     - Name
     - Fields
   * - 0x0
     - END
     - Ends the command list
   * - 0x1
     - KEY_LOAD
     - [53:48] key slot, [39:0] key address ([4:0] ignored)
   * - 0x2
     - TABLE_FETCH
     - [2:0] entry index, which must be below table_count
   * - 0x3
     - OPERATION
     - [31:0] operation word for the engine
   * - 0x4
     - STORE
     - [39:0] store address for the engine
   * - 0x5
     - JUMP
     - [2:0] target word index (0 to 7) in the same line
   * - other
     - none
     - Malformed

Bits outside a word's listed fields are ignored.

Execution starts at word 0 and advances by one word unless a JUMP moves it.
Each executed word is one step, END and JUMP included. The rules are:

* A job executes at most 16 steps. Executing a 17th word ends the job with
  STEP_LIMIT.
* Running past word 7 without END, an unknown opcode, a TABLE_FETCH index of
  table_count or more, a second executed KEY_LOAD, or reaching END without an
  executed OPERATION ends the job with MALFORMED.
* A later TABLE_FETCH, OPERATION or STORE replaces an earlier one of the same
  kind.
* Without STORE the store address is 0. Without TABLE_FETCH beat 3 carries
  zeros in bits [119:0]. Without KEY_LOAD both key beats are zero.
* The first error in execution order ends the job.

Dispatch message
----------------

A message is four beats of 128 bits with ``dsp_last`` on beat 3. Its fields
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Beat
     - Bits
     - Field
   * - 0 (header)
     - [31:0]
     - operation
   * - 0
     - [71:32]
     - store address
   * - 0
     - [87:72]
     - job_id
   * - 0
     - [119:88]
     - data_length
   * - 0
     - [127:120]
     - zero
   * - 1
     - [127:0]
     - key[127:0]
   * - 2
     - [127:0]
     - key[255:128]
   * - 3
     - [119:0]
     - Selected table entry, bits [119:0]
   * - 3
     - [120]
     - zero
   * - 3
     - [121]
     - abort
   * - 3
     - [127:122]
     - Window tag, the sequence number modulo ``WINDOW_DEPTH``. Upper bits
       are zero when ``WINDOW_DEPTH`` is below 64.

Status word
-----------

A status word is 24 bits, with the window tag in ``sts_data[5:0]`` and the
18-bit engine status in ``sts_data[23:6]``. The engine status is copied into
the record.

Completion record
-----------------

A record is two beats of 64 bits with ``m_cpl_tlast`` on beat 1. Every
descriptor gets exactly one record, in ring order. The fields are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Beat
     - Bits
     - Field
   * - 0
     - [15:0]
     - job_id
   * - 0
     - [23:16]
     - Error code (Section `Error codes`_)
   * - 0
     - [26:24]
     - engine
   * - 0
     - [27]
     - zero
   * - 0
     - [45:28]
     - Engine status, zero when the engine sent none
   * - 0
     - [63:46]
     - zero
   * - 1
     - [39:0]
     - Descriptor address, RING_BASE + 32 x slot modulo 2^40
   * - 1
     - [63:40]
     - zero

The slot is the sequence number modulo 2^RING_LOG2. The sequence number counts
accepted descriptors (beats with tlast) from zero after the core reset.
RING_BASE and RING_LOG2 are the values in force two core cycles before the
job takes its window entry.

Error codes
-----------

The error codes of the record are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Code
     - Name
     - Meaning
   * - 0x00
     - OK
     - Engine status received
   * - 0x01
     - FORMAT
     - Malformed descriptor or table across a 4 KB boundary
   * - 0x02
     - LINE_ERROR
     - Shared-descriptor read error
   * - 0x03
     - KEY_ERROR
     - Key read error
   * - 0x04
     - TABLE_ERROR
     - Selected table entry read error, message sent with abort
   * - 0x05
     - DISABLED
     - Engine disabled while the job waited for its header
   * - 0x06
     - MALFORMED
     - Command list error
   * - 0x07
     - STEP_LIMIT
     - More than 16 steps

A job that ends with 0x01, 0x02, 0x03, 0x05, 0x06 or 0x07 sends no message.
Its record retires in ring order with engine status zero. When a job meets
more than one error, the code is the first in this order: FORMAT, LINE_ERROR,
MALFORMED or STEP_LIMIT, KEY_ERROR, DISABLED, TABLE_ERROR.

Protocols
=========

Descriptor and completion streams
---------------------------------

Both streams follow AXI4-Stream. ``s_desc_tready`` is low while the
descriptor queue is full and while the core is in reset. A record's beats
are held on ``m_cpl_`` until taken, and a record is withdrawn only by a core
reset (Section `Resets and transfers`_). When
``m_cpl_tready`` stays low, retire stops, the window fills, and dispatch
stops at beat 3 of the next message. Status words are still taken.

AXI4 reads
----------

An AR request is held until ``m_axi_arready``. When a line fill, a key fill
and a table read are ready in one cycle, the line fill goes first, then the
key fill, then the table read. At most one line fill and one key fill are
outstanding. Table reads are issued in descriptor order, one per descriptor
that is not FORMAT, and several may be outstanding per engine ID.
``m_axi_rready`` stays high, so the memory must never be required to wait
for it.

Line fills
----------

The descriptor cache holds 16 sets of 4 ways, and the line at address bits
[39:6] belongs to set [9:6]. Jobs reach the cache head in descriptor order,
and every job except a FORMAT job reads its line there, so the line fills on
the AXI4 port follow from the job order alone. A job whose line is valid in
its set makes no read. Any other job fills the line into a victim way with
one burst, and the way becomes valid unless a beat of the burst returns an
error.

The victim is the lowest-numbered invalid way of the set. When all four ways
are valid, three tree bits of the set choose it. The victim is way (bit 1)
when bit 0 is 0, and way (2 + bit 2) when bit 0 is 1. Each use of way w sets
bit 0 to the inverse of w[1], and bit 1 (for w[1] = 0) or bit 2 (for
w[1] = 1) to the inverse of w[0]. A way is used when a fill claims it and
when a job without LINE_ERROR reads it. INVALIDATE clears the valid bits and
keeps the tree bits. The core reset clears both.

Dispatch
--------

The header of a job is offered only when its engine is enabled and has a
credit, the interpreter has finished the job without error, and the key, if
any, is in hand. A job whose engine enable is low in a cycle in which its
header waits at the dispatch head ends with DISABLED and sends no message.
The block takes one credit when the header beat is accepted. Beat 3 is
offered once the selected table entry has arrived and a window entry is
free, and the entry is allocated in the cycle after beat 3 is accepted.
Beats of one message are never interleaved with another message, and
``dsp_valid`` may be low between beats. A beat stays unchanged on ``dsp_``
until ``dsp_ready`` is high. The initial credit count of each engine is the
CREDIT register, 4 after reset, and the count stops at 15
(Section `Credits and registers`_).

An engine must:

* return one credit, as a one-cycle pulse on its ``dsp_credit`` bit, for each
  message it has taken, aborted ones included,
* send exactly one status word for each message without abort, with the
  message's window tag, no earlier than the cycle after that message's beat 3
  was accepted, and
* discard a message with abort set and send no status for it.

An engine may return a credit before or after the status of the same message,
and may send statuses in any order.

Status
------

The block takes a status word in every cycle while it is out of reset. A word
is matched in the cycle after it is sampled. If its entry is then waiting for a
status, it completes that job. Otherwise (entry free, done or aborted, or a tag
at or above ``WINDOW_DEPTH``) it is dropped and counted in STRAY.

Register port
-------------

The master raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata``
stable and holds them until ``csr_ack`` is high for one cycle with
``csr_rdata`` and ``csr_err``. It drops ``csr_req`` in the cycle after
``csr_ack`` and keeps it low for at least one cycle before the next request.
An access ends within 16 ``cfg_clk`` cycles of ``csr_req``, except a CONTROL
write with INVALIDATE, which ends within 16 cycles after the end of the last
line or key fill in progress when the core side takes the request, at most
4 ``cfg_clk`` cycles after ``csr_req``. A fill is in progress from its claim to its last
beat. An access after a cfg reset that abandoned an INVALIDATE the core has
started also waits for that invalidation.

An access ends with ``csr_err`` = 1, ``csr_rdata`` = 0 and no effect when:

* the address is not listed in Section `Registers`_,
* it writes a read-only register,
* ``csr_addr[1:0]`` is not zero, or
* it is not to ID and the core logic is in reset, or enters reset before
  the access completes, or its ``csr_req`` rises within 5 ``cfg_clk`` cycles
  after ``core_rst_n`` rises (the core's release is still crossing).

An access whose ``csr_req`` rises less than one ``cfg_clk`` cycle before
``core_rst_n`` rises may end either way.

Registers
=========

Every register except ID is in the ``core_clk`` domain and is reached through
the handshake of the register port. A write takes effect in the core domain
before ``csr_ack``. Bits not listed read as 0 and are ignored on a write. The
registers are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x4A525001
     - Constant. Readable while the core is in reset.
   * - 0x004
     - CONTROL
     - WO
     - none
     - [0] INVALIDATE. Writing 1 invalidates every descriptor-cache line and
       key slot, and the write is acknowledged when that is done. Reads
       return 0 without error.
   * - 0x008
     - RING_BASE_LO
     - RW
     - 0
     - [31:5] ring base[31:5]. Bits [4:0] read as 0.
   * - 0x00C
     - RING_BASE_HI
     - RW
     - 0
     - [7:0] ring base[39:32]
   * - 0x010
     - RING_LOG2
     - RW
     - 8
     - [4:0] ring size of 2^n entries. A write above 16 stores 16.
   * - 0x014
     - ENGINE_ENABLE
     - RW
     - 0x00
     - [7:0] one enable bit per engine
   * - 0x020 + 4e
     - CREDIT_e (e = 0 to 7)
     - RW
     - 4
     - [3:0] initial credits of engine e. A write also loads the engine's
       credit counter. A read returns the written value, not the counter.
   * - 0x040 + 4e
     - DISPATCHED_e
     - RO
     - 0
     - Headers accepted by engine e, aborted messages included
   * - 0x060
     - ACCEPTED
     - RO
     - 0
     - Descriptors accepted (beats with tlast)
   * - 0x064
     - RETIRED
     - RO
     - 0
     - Records whose last beat was accepted
   * - 0x068
     - ERRORS
     - RO
     - 0
     - Retired records with an error code other than 0
   * - 0x06C
     - STRAY
     - RO
     - 0
     - Status words dropped

Counters are 32 bits and wrap. A counter read returns a snapshot taken in the
core domain during the access. Every core register returns to its reset value
on the core reset. A cfg reset alone changes no register.

Resets at the ports
===================

A reset of one domain affects the ports as listed in the following table. The
minimum reset length is given in the Cassowary-JRP Specification, Section
Resets.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Behaviour at the ports
   * - ``core_rst_n``
     - ``s_desc_tready``, ``m_axi_arvalid``, ``m_axi_rready``, ``dsp_valid``,
       ``sts_ready`` and ``m_cpl_tvalid`` are low, and ``dsp_credit`` pulses
       are not counted. Accesses other than ID end with ``csr_err``.
       ``s_desc_tready`` rises at most 4 core cycles after the reset ends.
       The sequence number, credits, window and counters restart.
   * - ``cfg_rst_n``
     - ``csr_ack`` is low. Core registers and traffic continue. An access in
       flight completes in the core or not at all.
   * - Both
     - Both of the above. The order of release is free.

After either reset ends, the first transfer or access may come in the next
cycle of its clock, and the port stays not ready until the logic behind it is
out of reset.

Concurrent requests
===================

Wherever two requests can meet on one address or resource, the outcome is
given in the tables below, or the order is stated to be free. Cases inside
the block are listed too, because they set the order and timing seen at the
pins.

Cache lines and key slots
-------------------------

Requests that meet on a descriptor-cache line, a key slot or the memories
behind them have the outcomes in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Fill against a hit on one line: a lookup matches a line being filled
     - The lookup gives no result. The job looks up again at the cache head,
       waits until the fill ends, then reads the line. The line is filled
       once.
   * - A fill claims a way that queued or arriving results point to
     - Every stored result in the set is cleared (queued descriptors, the
       descriptor being assembled, a result arriving in the claim's cycle,
       and a lookup made in that cycle). Those jobs look up again at the
       cache head.
   * - Ingress lookup and cache-head lookup in one cycle
     - The ingress lookup from beat 1 goes first. The head looks up in the
       first cycle without one.
   * - Line fill write and a read of the data macros
     - They never meet. A claim comes at least one cycle after the previous
       job's first read, and the first fill write at least four cycles after
       the claim.
   * - Line fill error while later jobs name the same line
     - The job that filled ends with LINE_ERROR and the way stays invalid.
       Later jobs miss and fill again.
   * - Two jobs name one key slot with different key addresses
     - Served in job order. A key request is taken only after the previous
       key has been read from the macros, so the older job reads its key
       first, then the slot is refilled for the younger job. Each message
       carries the key at its own job's address.
   * - Two jobs name one key address in different slots
     - Each slot is filled and used separately.
   * - Key fill error while later jobs name the same slot and address
     - The job that filled ends with KEY_ERROR and the slot stays invalid.
       Later jobs miss and fill again.
   * - Line fill, key fill and table read ready in one cycle
     - Issued on the AR channel in that order.
   * - R beats of different IDs interleaved
     - Each beat goes to its owner in the cycle after it is sampled.
   * - Table R beat and a read of the same prefetch entry in one cycle
     - The write goes first. A beat 3 waiting for its entry takes it from
       the arriving beat, and a newer beat for a row replaces any older
       held copy of that row.
   * - Read error on a table entry that the job does not select
     - No effect.
   * - Stopped job before its table beats have arrived
     - Its entries are freed once the beats arrive. The next job of the
       engine uses its own entries.
   * - Prefetch region of an engine full
     - The descriptor's table request waits at the queue in queue order, and
       every descriptor behind it waits too. ``s_desc_tready`` drops once the
       queue is full. R beats are always taken.

Window entries and status words
-------------------------------

Requests that meet on a window entry or the record macros have the outcomes
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A status word for a tag against the reallocation of that tag
     - A status word on the pins in the cycle after beat 3 of the new
       message is accepted, or later, completes the new job. A word in that
       acceptance cycle or earlier finds the entry free or done and is
       counted in STRAY.
   * - Two status words for one tag
     - The first completes a waiting entry. The second is counted in STRAY.
   * - A status word for an aborted message's tag
     - The entry is done with TABLE_ERROR, so the word is counted in STRAY.
   * - Allocation and retire in one cycle
     - The retire waits one cycle, because the allocation writes the record
       macros. The full rate still holds (Cassowary-JRP Specification,
       Section Window size).
   * - Window full when a job reaches beat 3 or stops
     - The job waits for the oldest entry to retire. Jobs stay in order.
   * - ``m_cpl_tready`` low while statuses arrive
     - Retire stops and the window fills, but status words are still taken
       and complete their entries.

Credits and registers
---------------------

A register write that meets the core's own use of the same value, and
events that meet on a counter, have the outcomes in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A credit pulse and a header acceptance for one engine in one cycle
     - Both apply, and the count is unchanged, even at 15.
   * - A credit pulse with the counter at 15
     - The pulse is dropped and the count stays at 15. This can happen
       only after a CREDIT write during traffic or when an engine returns
       more credits than messages. Release 1.1 wrapped the count to 0
       instead, so that the engine got no header until it returned further
       credits.
   * - CREDIT write against messages in flight
     - The counter is loaded with the written value, and credits returned
       later are added to it up to 15. The load takes precedence, so a
       pulse or a header acceptance that the counter would apply in the
       cycle of the load is not counted. The count does not stop at 0, so a
       header accepted after a load of 0 takes it to 15. Software writes
       CREDIT only while the engine has no message in flight.
   * - ENGINE_ENABLE write against jobs in flight
     - A job accepted after ``csr_ack`` sees the new value. For jobs accepted
       before, the order is free. The enable is sampled in every cycle in
       which a job's header waits at the dispatch head, and low in any such
       cycle ends the job with DISABLED, without waiting for a credit. Once
       the header has left the head, it is on the pins in the next cycle or
       after the previous message's beat 3, and the message completes
       whatever the enable does.
   * - RING_BASE or RING_LOG2 write against jobs in flight
     - A record's descriptor address uses the values in force two core
       cycles before its window entry is allocated, so a job accepted after
       ``csr_ack`` uses the new value. For jobs accepted before, the order
       is free. RING_BASE_LO and RING_BASE_HI are separate writes, and a job
       between them may see either half new. Software changes the ring only
       while the block is idle.
   * - INVALIDATE against fills in progress
     - The descriptor cache waits until no line fill is in progress, and
       the key store until no key fill is in progress. Each then clears its
       valid bits in one cycle (the cache also every stored lookup result,
       which counts as a claim of every set), and makes no claim of its own
       while it waits. The write is acknowledged once both have cleared.
       Claims of the unit that has cleared go on while the other waits.
   * - INVALIDATE against jobs in flight
     - Jobs accepted after ``csr_ack`` see only memory read after the
       invalidation. Jobs accepted before may use either. A lookup made in
       the clearing cycle is not used. Software invalidates before it reuses
       a changed key or shared-descriptor address.
   * - Counter read against a counted event
     - The snapshot is taken in one core cycle of the access, so an event
       in the cycles of the access may or may not be included (order
       free). No event is lost.
   * - CREDIT_e read
     - Returns the last value written (the initial count), not the counter.

Resets and transfers
--------------------

A reset that meets a transfer in progress has the outcome in the following
table. Each reset is held for at least the minimum length of the
Cassowary-JRP Specification, Section Resets.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Core reset during a descriptor
     - Beats already taken are dropped, and the descriptor gets no record.
       ``s_desc_tready`` falls at once. The ring DMA is reset with the block,
       and the block's sequence number restarts at 0.
   * - Core reset during an AR request or with reads outstanding
     - ``m_axi_arvalid`` and ``m_axi_rready`` fall at once, so a pending AR
       request is withdrawn and later R beats are not taken. The AXI4 port
       of the interconnect must be reset with the block.
   * - Core reset during a message
     - ``dsp_valid`` falls at once, even between beats of one message or
       with a beat not yet taken. The engines are reset with the block.
   * - Core reset during a record
     - ``m_cpl_tvalid`` falls at once, even between the two beats of a
       record. The output-ring writer is reset with the block.
   * - Status words and credit pulses during a core reset
     - ``sts_ready`` is low and no word is taken, and credit pulses are not
       counted, until the block's synchronized release two ``core_clk``
       edges after ``core_rst_n`` rises. ``sts_ready`` and
       ``m_axi_rready`` rise at the next edge, and every credit counter
       starts at 4.
   * - Status word after a core reset for a tag used before it
     - The window is empty after the reset, so the word is counted in STRAY.
   * - Register access while the core is in reset
     - Ends with ``csr_err``, except a read of ID.
   * - Core reset during a register access
     - An access that the reset overtakes ends with ``csr_err`` and
       ``csr_rdata`` 0, whether or not the core had performed it, and every
       core register holds its reset value. An access whose acknowledge had
       already crossed to the cfg side ends normally (order free). Only an
       access whose ``csr_ack`` comes within 3 ``cfg_clk`` cycles after
       ``core_rst_n`` falls may end normally.
   * - Register access in the first cycles after a core reset
     - An access other than ID whose ``csr_req`` rises within 5
       ``cfg_clk`` cycles after ``core_rst_n`` rises may end with
       ``csr_err``. A later one completes.
   * - Cfg reset during a register access
     - The access completes in the core or not at all. No ``csr_ack`` is
       given for it. A CONTROL write with INVALIDATE that the core has
       started completes there without an acknowledge.
   * - Register access in the first cycle after a cfg reset
     - It is held until the cfg side has settled and the core side is seen
       idle, then completes normally. When the cfg reset abandoned an
       INVALIDATE that the core has started, the access also waits for that
       invalidation.
   * - Cfg reset during core traffic
     - No effect on the core registers or on any core port.
   * - Both resets together
     - Both sets of outcomes above. The order of release is free.
