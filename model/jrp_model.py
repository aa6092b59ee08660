# ============================================================================
# jrp_model.py  Reference model of the job-ring descriptor processor
# ============================================================================

import sys

# ============================================================================
# Codes and field layouts
# ============================================================================

ERROR_NONE = 0x00
ERROR_FORMAT = 0x01
ERROR_LINE = 0x02
ERROR_KEY = 0x03
ERROR_TABLE = 0x04
ERROR_DISABLED = 0x05
ERROR_MALFORMED = 0x06
ERROR_STEP_LIMIT = 0x07

OPCODE_END = 0x0
OPCODE_KEY_LOAD = 0x1
OPCODE_TABLE_FETCH = 0x2
OPCODE_OPERATION = 0x3
OPCODE_STORE = 0x4
OPCODE_JUMP = 0x5

STEP_LIMIT = 16
RING_LOG2_MAX = 16
RESET_CREDIT = 4
CREDIT_MAX = 15

KIND_LINE = 0
KIND_KEY = 1
KIND_TABLE = 2

ADDRESS_MASK = (1 << 40) - 1


def mask(width):
    return (1 << width) - 1


class AmbiguousCase(Exception):
    """Raised for inputs whose outcome the specification leaves open."""


# ============================================================================
# Memory image
# ============================================================================

class Memory:
    """Sparse image of 16-byte granules: address[39:4] -> (data, rresp, kind)."""

    def __init__(self):
        self.granules = {}

    def write(self, address, data, response=0, kind=KIND_TABLE):
        self.granules[(address & ADDRESS_MASK) >> 4] = (data & mask(128), response & 3, kind)

    def read(self, address):
        granule = (address & ADDRESS_MASK) >> 4
        if granule not in self.granules:
            raise KeyError("read outside the image at 0x%010x" % (granule << 4))
        data, response, kind = self.granules[granule]
        return data, response >= 2

    def copy(self):
        other = Memory()
        other.granules = dict(self.granules)
        return other


# ============================================================================
# Descriptor framing
# ============================================================================

def frame_descriptors(beats):
    """Split (tdata, tlast) beats into descriptors; each ends at its tlast beat."""
    descriptors = []
    current = []
    for data, last in beats:
        current.append(data & mask(64))
        if last:
            descriptors.append(current)
            current = []
    if current:
        raise ValueError("beat stream ends without tlast")
    return descriptors


# ============================================================================
# Command interpreter
# ============================================================================

def interpret(words, table_count):
    """Run the command words of one shared descriptor.

    Returns (error, operation, store_address, key, table_index) where key is
    (slot, address) or None and table_index is None without TABLE_FETCH.
    """
    index = 0
    steps = 0
    key = None
    table_index = None
    operation = None
    store_address = 0

    while True:
        if steps == STEP_LIMIT:
            return ERROR_STEP_LIMIT, None, None, key, None
        if index > 7:
            return ERROR_MALFORMED, None, None, key, None
        word = words[index]
        steps += 1
        opcode = (word >> 60) & 0xF

        if opcode == OPCODE_END:
            if operation is None:
                return ERROR_MALFORMED, None, None, key, None
            return ERROR_NONE, operation, store_address, key, table_index
        elif opcode == OPCODE_KEY_LOAD:
            if key is not None:
                return ERROR_MALFORMED, None, None, key, None
            key = ((word >> 48) & 0x3F, word & ADDRESS_MASK & ~0x1F)
        elif opcode == OPCODE_TABLE_FETCH:
            entry = word & 0x7
            if entry >= table_count:
                return ERROR_MALFORMED, None, None, key, None
            table_index = entry
        elif opcode == OPCODE_OPERATION:
            operation = word & mask(32)
        elif opcode == OPCODE_STORE:
            store_address = word & ADDRESS_MASK
        elif opcode == OPCODE_JUMP:
            index = word & 0x7
            continue
        else:
            return ERROR_MALFORMED, None, None, key, None
        index += 1


# ============================================================================
# Output formats
# ============================================================================

def pack_header(operation, store_address, job_id, data_length):
    return ((operation & mask(32))
            | ((store_address & ADDRESS_MASK) << 32)
            | ((job_id & mask(16)) << 72)
            | ((data_length & mask(32)) << 88))


def pack_entry_beat(entry, abort):
    """Beat 3 without its window tag, which the block chooses."""
    if abort:
        return 1 << 121
    return entry & mask(120)


def pack_record(job_id, error, engine, status, descriptor_address):
    beat0 = ((job_id & mask(16))
             | ((error & 0xFF) << 16)
             | ((engine & 0x7) << 24)
             | ((status & mask(18)) << 28))
    beat1 = descriptor_address & ADDRESS_MASK
    return beat0, beat1


# ============================================================================
# Descriptor cache
# ============================================================================

CACHE_SETS = 16
CACHE_WAYS = 4


class DescriptorCache:
    """Tags, valid bits and pseudo-LRU tree bits; None marks an unknown value."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.tags = [[None] * CACHE_WAYS for _ in range(CACHE_SETS)]
        self.valid = [[False] * CACHE_WAYS for _ in range(CACHE_SETS)]
        self.tree = [[0, 0, 0] for _ in range(CACHE_SETS)]
        self.known = True

    def invalidate(self):
        self.valid = [[False] * CACHE_WAYS for _ in range(CACHE_SETS)]
        self.known = True

    def forget(self):
        """Contents unknown, for example after an invalidation at a free time."""
        self.tags = [[None] * CACHE_WAYS for _ in range(CACHE_SETS)]
        self.valid = [[None] * CACHE_WAYS for _ in range(CACHE_SETS)]
        self.tree = [[None, None, None] for _ in range(CACHE_SETS)]
        self.known = False

    def victim(self, index):
        for way in range(CACHE_WAYS):
            if not self.valid[index][way]:
                return way
        tree = self.tree[index]
        choice = tree[1] if tree[0] == 0 else tree[2]
        if tree[0] is None or choice is None:
            raise AmbiguousCase("victim from an unknown tree bit in set %d" % index)
        return 2 * tree[0] + choice

    def use(self, index, way):
        tree = self.tree[index]
        tree[0] = 1 - (way >> 1)
        tree[1 + (way >> 1)] = 1 - (way & 1)

    def access(self, line_address, error):
        """One job at the cache head; returns True when it fills its line."""
        index = (line_address >> 6) % CACHE_SETS
        tag = line_address >> 10
        for way in range(CACHE_WAYS):
            if self.valid[index][way] and self.tags[index][way] == tag:
                self.use(index, way)
                return False
        way = self.victim(index)
        self.use(index, way)
        self.tags[index][way] = tag
        self.valid[index][way] = not error
        return True


# ============================================================================
# Credit counter
# ============================================================================

def credit_next(count, pulse, taken, load=None):
    """An engine's credit count after one core cycle of its events.

    pulse is a credit pulse and taken a header acceptance, each as the
    counter sees it, and load the value of a CREDIT write loaded in that cycle.
    """
    if load is not None:
        return load & 0xF
    if pulse and not taken and count == CREDIT_MAX:
        return count
    return (count + int(pulse) - int(taken)) & 0xF


def credit_run(count, cycles):
    """The count after a list of (pulse, taken, load) cycles."""
    for pulse, taken, load in cycles:
        count = credit_next(count, pulse, taken, load)
    return count


def credit_around(count, offsets, load=None):
    """Credit pulses at the given offsets from a header acceptance or a load.

    A header acceptance is the event when load is None. Offsets are in
    cycles, negative before the event.
    """
    cycles = []
    for cycle in range(min([0] + offsets) - 1, max([0] + offsets) + 2):
        event = cycle == 0
        cycles.append((cycle in offsets, event and load is None, load if event else None))
    return credit_run(count, cycles)


# ============================================================================
# Block model
# ============================================================================

class Registers:
    """Register values that the model needs, as stored after a write."""

    def __init__(self):
        self.ring_base = 0
        self.ring_log2 = 8
        self.engine_enable = 0
        self.credit = [RESET_CREDIT] * 8

    def write_ring_base_lo(self, value):
        self.ring_base = (self.ring_base & ~mask(32)) | (value & 0xFFFFFFE0)

    def write_ring_base_hi(self, value):
        self.ring_base = (self.ring_base & mask(32)) | ((value & 0xFF) << 32)

    def write_ring_log2(self, value):
        self.ring_log2 = min(value & 0x1F, RING_LOG2_MAX)

    def write_engine_enable(self, value):
        self.engine_enable = value & 0xFF


class Counters:
    def __init__(self):
        self.accepted = 0
        self.retired = 0
        self.errors = 0
        self.stray = 0
        self.dispatched = [0] * 8

    def words(self):
        return [self.accepted, self.retired, self.errors, self.stray] + self.dispatched


class Message:
    def __init__(self, sequence, engine, header, key, entry_beat, abort, status, duplicate,
                 key_address=None, entry_address=None):
        self.key_address = key_address
        self.entry_address = entry_address
        self.record_index = 0
        self.sequence = sequence
        self.engine = engine
        self.header = header
        self.key = key
        self.entry_beat = entry_beat
        self.abort = abort
        self.status = status
        self.duplicate = duplicate

    def beats(self):
        return [self.header, self.key & mask(128), self.key >> 128, self.entry_beat]


class JobResult:
    def __init__(self):
        self.job_id = 0
        self.engine = 0
        self.error = ERROR_NONE
        self.message = None
        self.table_read = None


class Block:
    """State that persists across a run: sequence number, counters, registers."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.sequence = 0
        self.counters = Counters()
        self.registers = Registers()
        self.cache = DescriptorCache()
        self.line_fills = []

    def job(self, beats, memory):
        """Expected outcome of one descriptor, ignoring the engine's status."""
        result = JobResult()
        result.job_id = beats[0] & mask(16)
        result.engine = (beats[0] >> 16) & 0x7

        if len(beats) != 4:
            result.error = ERROR_FORMAT
            return result

        table_count_m1 = (beats[0] >> 24) & 0x7
        table_count = table_count_m1 + 1
        line_address = beats[1] & ADDRESS_MASK & ~0x3F
        table_address = beats[2] & ADDRESS_MASK & ~0xF
        data_length = beats[3] & mask(32)

        if ((table_address >> 4) & 0xFF) + table_count_m1 > 255:
            result.error = ERROR_FORMAT
            return result

        result.table_read = (result.engine, table_address, table_count_m1)

        # Shared descriptor
        words = []
        line_error = False
        for beat in range(4):
            data, error = memory.read(line_address + 16 * beat)
            line_error |= error
            words.append(data & mask(64))
            words.append(data >> 64)
        if self.cache.known and self.cache.access(line_address, line_error):
            self.line_fills.append(line_address)
        if line_error:
            result.error = ERROR_LINE
            return result

        error, operation, store_address, key, table_index = interpret(words, table_count)

        # Key fetch
        key_data = 0
        key_error = False
        if key is not None:
            slot, key_address = key
            low, low_error = memory.read(key_address)
            high, high_error = memory.read(key_address + 16)
            key_data = low | (high << 128)
            key_error = low_error or high_error

        enabled = (self.registers.engine_enable >> result.engine) & 1

        # Table entry
        entry = 0
        entry_error = False
        entry_address = None
        if error == ERROR_NONE and table_index is not None:
            entry_address = table_address + 16 * table_index
            entry, entry_error = memory.read(entry_address)

        # The precedence of errors found in different units is not specified
        if error != ERROR_NONE:
            if key_error:
                raise AmbiguousCase("key read error on a job that the interpreter stops")
            result.error = error
            return result
        if key_error:
            if not enabled:
                raise AmbiguousCase("key read error on a disabled engine")
            if entry_error:
                raise AmbiguousCase("key read error and table read error")
            result.error = ERROR_KEY
            return result
        if not enabled:
            if entry_error:
                raise AmbiguousCase("table read error on a disabled engine")
            result.error = ERROR_DISABLED
            return result

        header = pack_header(operation, store_address, result.job_id, data_length)
        result.error = ERROR_TABLE if entry_error else ERROR_NONE
        result.message = Message(None, result.engine, header, key_data,
                                 pack_entry_beat(entry, entry_error), entry_error, 0, False,
                                 None if key is None else key[1], entry_address)
        return result

    def segment(self, beats, memory, statuses, duplicates, enable_from=None):
        """Run one segment of descriptors.

        statuses and duplicates give, for each message in order, the engine's
        18-bit status word and whether the engine repeats it as a stray.
        enable_from maps the index of a descriptor in the segment to an
        ENGINE_ENABLE value that is in force from that job on.
        Returns (messages, records, table_reads); the line fills in job order
        are in line_fills while the cache contents are known.
        """
        self.line_fills = []
        messages = []
        records = []
        table_reads = []
        for number, descriptor in enumerate(frame_descriptors(beats)):
            if enable_from and number in enable_from:
                self.registers.write_engine_enable(enable_from[number])
            result = self.job(descriptor, memory)
            slot = self.sequence % (1 << self.registers.ring_log2)
            descriptor_address = (self.registers.ring_base + 32 * slot) & ADDRESS_MASK
            self.sequence += 1
            self.counters.accepted += 1

            if result.table_read is not None:
                table_reads.append(result.table_read)

            status = 0
            if result.message is not None:
                message = result.message
                index = len(messages)
                message.sequence = self.sequence - 1
                message.record_index = len(records)
                message.duplicate = bool(duplicates[index])
                if not message.abort:
                    message.status = statuses[index] & mask(18)
                    status = message.status
                messages.append(message)
                self.counters.dispatched[message.engine] += 1
                if message.duplicate:
                    self.counters.stray += 1

            records.append(pack_record(result.job_id, result.error, result.engine,
                                       status, descriptor_address))
            self.counters.retired += 1
            if result.error != ERROR_NONE:
                self.counters.errors += 1
        return messages, records, table_reads


# ============================================================================
# Self-test on worked examples
# ============================================================================

def _line(memory, address, words, response=None):
    for beat in range(4):
        data = words[2 * beat] | (words[2 * beat + 1] << 64)
        memory.write(address + 16 * beat, data,
                     (response or [0, 0, 0, 0])[beat], KIND_LINE)


def _word(opcode, value=0):
    return (opcode << 60) | value


def _descriptor(job_id, engine, count_m1, line, table, length, last=(0, 0, 0, 1)):
    beats = [job_id | (engine << 16) | (count_m1 << 24), line, table, length]
    return [(beat, flag) for beat, flag in zip(beats, last)]


def self_test():
    failures = 0

    def check(name, got, expected):
        nonlocal failures
        if got != expected:
            failures += 1
            print("FAIL %s: got %r, expected %r" % (name, got, expected))

    # Interpreter rules
    END = _word(OPCODE_END)
    OP = _word(OPCODE_OPERATION, 0x1234)
    check("straight", interpret([OP, END] + [0] * 6, 1)[0], ERROR_NONE)
    check("no operation", interpret([END] * 8, 1)[0], ERROR_MALFORMED)
    check("past word 7", interpret([OP] * 8, 1)[0], ERROR_MALFORMED)
    check("unknown opcode", interpret([OP, _word(0x9), END] + [0] * 5, 1)[0], ERROR_MALFORMED)
    check("table index", interpret([_word(OPCODE_TABLE_FETCH, 2), OP, END] + [0] * 5, 2)[0],
          ERROR_MALFORMED)
    check("table index last", interpret([_word(OPCODE_TABLE_FETCH, 1), OP, END] + [0] * 5, 2)[4], 1)
    key = _word(OPCODE_KEY_LOAD, (5 << 48) | 0x40)
    check("second key", interpret([key, OP, key, END] + [0] * 4, 1)[0], ERROR_MALFORMED)
    check("loop", interpret([OP, _word(OPCODE_JUMP, 0)] + [0] * 6, 1)[0], ERROR_STEP_LIMIT)
    check("loop with key", interpret([key, _word(OPCODE_JUMP, 0)] + [0] * 6, 1)[0], ERROR_MALFORMED)
    words = [_word(OPCODE_JUMP, 7), END, 0, 0, 0, 0, OP, _word(OPCODE_JUMP, 6)]
    check("jump loop", interpret(words, 1)[0], ERROR_STEP_LIMIT)
    words = [_word(OPCODE_JUMP, 6), END, 0, 0, 0, 0, OP, _word(OPCODE_JUMP, 1)]
    check("jump forward and back", interpret(words, 1)[:2], (ERROR_NONE, 0x1234))
    words = [OP, _word(OPCODE_OPERATION, 0x99), _word(OPCODE_STORE, 0xAB_0000_0123), END] + [0] * 4
    check("replace", interpret(words, 1)[1:3], (0x99, 0xAB_0000_0123))
    words = [_word(OPCODE_KEY_LOAD, (0x3F << 48) | 0xFF_FFFF_FFFF), OP, END] + [0] * 5
    check("key fields", interpret(words, 1)[3], (0x3F, 0xFF_FFFF_FFE0))

    # One job end to end
    memory = Memory()
    _line(memory, 0x12_3456_7840, [
        _word(OPCODE_KEY_LOAD, (3 << 48) | 0x55_0000_0020),
        _word(OPCODE_OPERATION, 0xCAFE_F00D),
        _word(OPCODE_TABLE_FETCH, 1),
        _word(OPCODE_STORE, 0x77_1111_2222),
        END, 0, 0, 0])
    memory.write(0x55_0000_0020, 0x0102, 0, KIND_KEY)
    memory.write(0x55_0000_0030, 0x0304, 1, KIND_KEY)
    memory.write(0x66_0000_0100, 0xAAAA, 0, KIND_TABLE)
    memory.write(0x66_0000_0110, (0xEE << 120) | 0xBBBB, 0, KIND_TABLE)
    block = Block()
    block.registers.write_engine_enable(0x20)
    block.registers.write_ring_base_lo(0xFFFF_FFFF)
    block.registers.write_ring_base_hi(0x01)
    block.registers.write_ring_log2(1)
    beats = _descriptor(0xBEEF, 5, 1, 0x12_3456_7855, 0x66_0000_0107, 0x400)
    beats += _descriptor(0x0001, 5, 0, 0x12_3456_7840, 0x66_0000_0100, 0x10, (0, 1, 0, 0))[:2]
    beats += _descriptor(0x0002, 4, 1, 0x12_3456_7840, 0x66_0000_0100, 0x10)
    messages, records, reads = block.segment(beats, memory, [0x2ABCD], [False])
    check("messages", len(messages), 1)
    message = messages[0]
    check("header", message.header,
          0xCAFE_F00D | (0x77_1111_2222 << 32) | (0xBEEF << 72) | (0x400 << 88))
    check("key", message.key, 0x0102 | (0x0304 << 128))
    check("entry", message.entry_beat, 0xBBBB)
    check("record 0", records[0], (0xBEEF | (5 << 24) | (0x2ABCD << 28), 0x01_FFFF_FFE0))
    check("record 1", records[1], (0x0001 | (1 << 16) | (5 << 24), 0x02_0000_0000))
    check("record 2", records[2], (0x0002 | (5 << 16) | (4 << 24), 0x01_FFFF_FFE0))
    check("table reads", reads, [(5, 0x66_0000_0100, 1), (4, 0x66_0000_0100, 1)])
    check("counters", block.counters.words(), [3, 3, 2, 0, 0, 0, 0, 0, 0, 1, 0, 0])

    # Boundary of the 4 KB rule
    for entry in range(8):
        memory.write(0x66_0000_0F80 + 16 * entry, entry, 0, KIND_TABLE)
    check("4KB edge", Block().job([7 << 24, 0x12_3456_7840, 0x66_0000_0F80, 0], memory).error,
          ERROR_DISABLED)
    check("4KB cross", Block().job([7 << 24, 0x12_3456_7840, 0x66_0000_0F90, 0], memory).error,
          ERROR_FORMAT)
    check("long", Block().job([0] * 5, memory).error, ERROR_FORMAT)

    # Table error aborts after the header
    memory.write(0x66_0000_0110, 0xBBBB, 2, KIND_TABLE)
    block = Block()
    block.registers.write_engine_enable(0xFF)
    messages, records, reads = block.segment(
        _descriptor(0x0003, 5, 1, 0x12_3456_7840, 0x66_0000_0100, 0x10), memory, [0x1111], [True])
    check("abort", (messages[0].abort, messages[0].entry_beat, messages[0].status), (True, 1 << 121, 0))
    check("abort record", records[0][0], 0x0003 | (4 << 16) | (5 << 24))
    check("abort counters", block.counters.words(), [1, 1, 1, 1, 0, 0, 0, 0, 0, 1, 0, 0])

    # Enable cleared between two jobs of one engine
    memory.write(0x66_0000_0110, 0xBBBB, 0, KIND_TABLE)
    block = Block()
    block.registers.write_engine_enable(0xFF)
    beats = _descriptor(0x0004, 5, 1, 0x12_3456_7840, 0x66_0000_0100, 0x10)
    beats += _descriptor(0x0005, 5, 1, 0x12_3456_7840, 0x66_0000_0100, 0x10)
    messages, records, reads = block.segment(beats, memory, [0x1, 0x2], [False, False], {1: 0xDF})
    check("enable change", [(r[0] >> 16) & 0xFF for r in records], [ERROR_NONE, ERROR_DISABLED])
    check("enable change messages", len(messages), 1)

    # Victim choice: invalid ways in order, then the tree, which every use points away
    cache = DescriptorCache()
    lines = {name: (number << 10) | (5 << 6) for number, name in enumerate("ABCDE", 1)}
    fills = [name for name in "ABCDAECBD" if cache.access(lines[name], False)]
    check("victim order", "".join(fills), "ABCDECBD")
    check("victim tree", cache.tree[5], [1, 1, 0])
    cache.invalidate()
    fills = [name for name in "AB" if cache.access(lines[name], name == "A")]
    check("fill error", (fills, cache.valid[5]), (["A", "B"], [True, False, False, False]))
    check("refill after error", cache.access(lines["A"], False) and cache.valid[5][1], True)
    cache.forget()
    check("unknown contents", cache.known, False)

    # Credit counter stops at 15, and a load wins over a pulse or a header
    check("credit pulse", credit_next(14, True, False), 15)
    check("credit saturates", credit_next(15, True, False), 15)
    check("credit pulse and header at 15", credit_next(15, True, True), 15)
    check("credit header", credit_next(15, False, True), 14)
    check("credit load wins", credit_next(15, True, True, 3), 3)
    check("credit header after load of 0", credit_next(0, False, True), 15)
    check("credit pulse before header", credit_around(15, [-1]), 14)
    check("credit pulse with header", credit_around(15, [0]), 15)
    check("credit pulse after header", credit_around(15, [1]), 15)
    check("credit pulses around a load of 15",
          {credit_around(15, [offset, offset + 1], 15) for offset in range(-3, 3)}, {15})
    check("credit pulses around a load of 14",
          [credit_around(15, [offset, offset + 1], 14) for offset in range(-3, 2)],
          [14, 14, 14, 15, 15])

    check("ring log2 clamp", [Registers() for _ in range(1)][0].ring_log2, 8)
    registers = Registers()
    registers.write_ring_log2(31)
    check("ring log2 31", registers.ring_log2, 16)

    if failures:
        print("model self-test: %d failures" % failures)
        return 1
    print("model self-test: pass")
    return 0


if __name__ == "__main__":
    sys.exit(self_test())
