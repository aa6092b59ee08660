# ============================================================================
# make_vectors.py  Test vectors for the top-level testbench
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jrp_model as model
from jrp_model import mask

COMMAND = "python3 model/make_vectors.py"

# ============================================================================
# Segment header layout (32-bit words)
# ============================================================================

HEADER_WORDS = 48
COUNTER_WORDS = 12
WINDOW_DEPTH = 64

# Array sizes of the testbench package, in entries per file
MAX_SEGMENTS = 128
FILE_ENTRIES = {
    "seg": (MAX_SEGMENTS + 1) * HEADER_WORDS, "cnt": MAX_SEGMENTS * COUNTER_WORDS,
    "desc": 16384, "mem": 8192, "line": 8192, "msg": 8192, "rec": 8192, "tar": 8192,
    "fill": 4096,
}

FIELDS = [
    "desc_first", "desc_count", "msg_first", "msg_count", "rec_first", "rec_count",
    "mem_first", "mem_count", "tar_first", "tar_count",
    "enable", "credits", "base_lo", "base_hi", "log2", "flags",
    "int_lo", "int_hi",
    "mem_lat_min", "mem_lat_max", "eng_lat_min", "eng_lat_max",
    "credit_delay_min", "credit_delay_max",
    "dsp_ready_pct", "cpl_ready_pct", "ar_ready_pct", "r_gap_pct",
    "slow_mask", "slow_credit_delay",
    "dsp_low_period", "dsp_low_length", "cpl_low_period", "cpl_low_length",
    "measure_first", "measure_last", "figure", "stray_gap", "status_burst",
    "fill_first", "fill_count", "table_lat_min", "table_lat_max", "freeze", "edge_status",
    "key_fill_first", "key_fill_count", "access",
]

FLAG_INVALIDATE = 1 << 0
FLAG_AFTER_RESET = 1 << 1
FLAG_SKIP_SETUP = 1 << 2
FLAG_SKIP_CREDIT_WRITE = 1 << 3
FLAG_CHECK_CREDIT_PEAK = 1 << 4
FLAG_MID_INVALIDATE = 1 << 5
FLAG_COUNTER_READS = 1 << 6
FLAG_INTERRUPT_CORE = 1 << 8
FLAG_INTERRUPT_CFG = 2 << 8
FLAG_INTERRUPT_BOTH = 3 << 8
FLAG_DURING_ACCESS = 1 << 10
FLAG_NOISE = 1 << 11
FLAG_OFFSET_LOOP = 1 << 12
FLAG_CHECK_FILLS = 1 << 13
FLAG_FREEZE_BASE = 1 << 14
FLAG_FREEZE_MORE = 1 << 15
FLAG_STRAY_COVERAGE = 1 << 16
FLAG_CHECK_FORWARD = 1 << 17
FLAG_CHECK_ROW_REUSE = 1 << 18
FLAG_FROZEN_INVALIDATE = 1 << 19
FLAG_CHECK_KEY_FILLS = 1 << 20
FLAG_RESET_STRAYS = 1 << 21
FLAG_CREDIT_WRAP = 1 << 22
FLAG_ENABLE_HELD = 1 << 23
FLAG_RELEASE_ACCESS = 1 << 24
FLAG_CREDIT_HEADER = 1 << 25
FLAG_CREDIT_LOAD = 1 << 26

# Register access of a segment: [31] present, [30] write, [25:16] address, [15:0] data
ACCESS_PRESENT = 1 << 31
ACCESS_WRITE = 1 << 30

OUTCOME_EITHER = 0
OUTCOME_ERROR = 1
OUTCOME_DONE = 2

REGISTER_ID = 0x000
REGISTER_RING_BASE_LO = 0x008
REGISTER_RING_LOG2 = 0x010
REGISTER_ENGINE_ENABLE = 0x014
REGISTER_CREDIT = 0x020
REGISTER_DISPATCHED = 0x040
REGISTER_ACCEPTED = 0x060

FIGURE_NONE = 0
FIGURE_CYCLES_PER_JOB = 1
FIGURE_HIT_LATENCY = 2
FIGURE_FULL_RATE = 3
FIGURE_LONG_READ_RATE = 4

DEFAULT_KNOBS = dict(
    mem_lat_min=20, mem_lat_max=30, eng_lat_min=10, eng_lat_max=80,
    credit_delay_min=1, credit_delay_max=8,
    dsp_ready_pct=90, cpl_ready_pct=90, ar_ready_pct=90, r_gap_pct=5,
    slow_mask=0, slow_credit_delay=0,
    dsp_low_period=0, dsp_low_length=0, cpl_low_period=0, cpl_low_length=0,
    measure_first=0, measure_last=0, figure=FIGURE_NONE, stray_gap=4, status_burst=0,
    int_lo=0, int_hi=0, table_lat_min=0, table_lat_max=0, freeze=0, edge_status=0, access=0,
)


def fill(granule, version):
    """Data of a key or table granule, which the testbench derives the same way."""
    data = 0
    for lane in range(2):
        x = (granule * 0x9E3779B97F4A7C15 + version * 0xD1B54A32D192ED03 + lane) & mask(64)
        x ^= x >> 31
        x = (x * 0xBF58476D1CE4E5B9) & mask(64)
        x ^= x >> 27
        x = (x * 0x94D049BB133111EB) & mask(64)
        x ^= x >> 31
        data |= x << (64 * lane)
    return data


def word(opcode, value=0):
    return ((opcode & 0xF) << 60) | (value & mask(60))


class KeySlots:
    """Slot tags and valid bits of the key store, in job order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.tags = [None] * 64
        self.valid = [False] * 64
        self.known = True

    def invalidate(self):
        self.valid = [False] * 64
        self.known = True

    def forget(self):
        self.known = False

    def access(self, slot, address, error):
        """One key request; returns True when it fills the slot."""
        if self.valid[slot] and self.tags[slot] == address:
            return False
        self.tags[slot] = address
        self.valid[slot] = not error
        return True


def key_requests(beats, memory):
    """(slot, address, read error) of every key request, in job order.

    A KEY_LOAD that runs before the job stops still takes its key.
    """
    requests = []
    for descriptor in model.frame_descriptors(beats):
        if len(descriptor) != 4:
            continue
        count_m1 = (descriptor[0] >> 24) & 0x7
        if ((descriptor[2] >> 4) & 0xFF) + count_m1 > 255:
            continue
        line = descriptor[1] & model.ADDRESS_MASK & ~0x3F
        words = []
        line_error = False
        for beat in range(4):
            data, error = memory.read(line + 16 * beat)
            line_error |= error
            words += [data & mask(64), data >> 64]
        if line_error:
            continue
        key = model.interpret(words, count_m1 + 1)[3]
        if key is not None:
            slot, address = key
            error = memory.read(address)[1] or memory.read(address + 16)[1]
            requests.append((slot, address, error))
    return requests


# ============================================================================
# Case builder
# ============================================================================

class Segment:
    def __init__(self, enable, credits, base_lo, base_hi, log2, flags, knobs):
        self.enable = enable
        self.credits = credits
        self.base_lo = base_lo
        self.base_hi = base_hi
        self.log2 = log2
        self.flags = flags
        self.knobs = dict(DEFAULT_KNOBS)
        self.knobs.update(knobs)
        self.beats = []
        self.memory_writes = []
        self.duplicate_pct = 0
        self.enable_from = {}


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.memory = model.Memory()
        self.block = model.Block()
        self.used = set()
        self.cached = set()
        self.headers = []
        self.counters = []
        self.beats = []
        self.memory_entries = []
        self.messages = []
        self.records = []
        self.table_reads = []
        self.fills = []
        self.keys = KeySlots()
        self.segment = None
        self.engine_enable = 0
        self.versions = {}
        self.written_version = {}
        self.pool = []
        self.pool_keys = []
        self.pool_size = 48
        self.pool_pct = 75

    def pool_key(self):
        if len(self.pool_keys) < 24:
            self.pool_keys.append(self.key())
        return self.rng.choice(self.pool_keys)

    # ------------------------------------------------------------------------
    # Segments
    # ------------------------------------------------------------------------

    def begin(self, enable=0xFF, credits=None, base=None, log2=None, flags=0, duplicate_pct=0,
              **knobs):
        if credits is None:
            credits = [4] * 8
        if base is None:
            base = self.rng.getrandbits(40) & ~0x1F
        if log2 is None:
            log2 = self.rng.choice([2, 3, 4, 5, 6, 8])
        base_lo = (base & mask(32)) | self.rng.getrandbits(5)
        base_hi = (base >> 32) | (self.rng.getrandbits(24) << 8)

        # Line and key fills are checked while the model knows the tags of both
        if flags & FLAG_AFTER_RESET:
            self.block.reset()
            self.keys.reset()
            self.cached = set()
        cache = self.block.cache
        if flags & (FLAG_INVALIDATE | FLAG_FROZEN_INVALIDATE):
            cache.invalidate()
            self.keys.invalidate()
        if flags & FLAG_MID_INVALIDATE or (flags >> 8) & 3 in (1, 3):
            cache.forget()
            self.keys.forget()
        if cache.known:
            flags |= FLAG_CHECK_FILLS
        if self.keys.known:
            flags |= FLAG_CHECK_KEY_FILLS

        self.segment = Segment(enable, credits, base_lo, base_hi, log2, flags, knobs)
        self.segment.duplicate_pct = duplicate_pct
        registers = self.block.registers
        if not flags & FLAG_SKIP_SETUP:
            registers.write_ring_base_lo(base_lo)
            registers.write_ring_base_hi(base_hi)
            registers.write_ring_log2(log2)
            registers.write_engine_enable(enable)
            if not flags & FLAG_SKIP_CREDIT_WRITE:
                registers.credit = list(credits)
        if flags & (FLAG_INVALIDATE | FLAG_FROZEN_INVALIDATE):
            self.cached = set()
        self.engine_enable = registers.engine_enable
        return self.segment

    def end(self):
        segment = self.segment
        header = dict(segment.knobs)
        header.update(
            desc_first=len(self.beats), desc_count=len(segment.beats),
            mem_first=len(self.memory_entries), mem_count=len(segment.memory_writes),
            msg_first=len(self.messages), rec_first=len(self.records),
            tar_first=len(self.table_reads), fill_first=len(self.fills),
            enable=segment.enable,
            credits=sum((c & 0xF) << (4 * e) for e, c in enumerate(segment.credits)),
            base_lo=segment.base_lo, base_hi=segment.base_hi, log2=segment.log2,
            flags=segment.flags)

        for address, data, responses, kind, version in segment.memory_writes:
            for index in range(len(responses)):
                self.written_version[(address >> 4) + index] = version
            for index, response in enumerate(responses):
                self.memory.write(address + 16 * index, data[index], response, kind)
            self.memory_entries.append((address >> 4, data, responses, kind, version))

        key_fills = []
        for slot, address, error in key_requests([(d, l) for d, l, _ in segment.beats],
                                                 self.memory):
            if self.keys.access(slot, address, error):
                key_fills.append(address)
        if not segment.flags & FLAG_CHECK_KEY_FILLS:
            key_fills = []

        count = sum(1 for _, last, _ in segment.beats if last)
        statuses = [self.rng.getrandbits(18) for _ in range(count)]
        duplicates = [self.rng.randrange(100) < segment.duplicate_pct for _ in range(count)]
        messages, records, table_reads = self.block.segment(
            [(data, last) for data, last, _ in segment.beats], self.memory, statuses, duplicates,
            segment.enable_from)

        for message in messages:
            message.record_index += len(self.records)
            message.key_reference = self.reference(message.key_address)
            message.entry_reference = self.reference(message.entry_address)
        self.beats.extend(segment.beats)
        self.messages.extend(messages)
        self.records.extend(records)
        self.table_reads.extend(table_reads)
        fills = self.block.line_fills if segment.flags & FLAG_CHECK_FILLS else []
        self.fills.extend(fills)
        header.update(key_fill_first=len(self.fills))
        self.fills.extend(key_fills)
        header.update(msg_count=len(messages), rec_count=len(records), tar_count=len(table_reads),
                      fill_count=len(fills), key_fill_count=len(key_fills))
        self.headers.append(header)
        self.counters.append(self.block.counters.words())
        self.segment = None
        return messages, records

    # ------------------------------------------------------------------------
    # Memory contents
    # ------------------------------------------------------------------------

    def write(self, address, data, responses, kind):
        """A run of granules: data is the line data, or None for key and table granules."""
        first = address >> 4
        span = range(first, first + len(responses))
        version = 0
        if data is None:
            version = max(self.versions.get(g, -1) for g in span) + 1
            data = [fill(g, version) for g in span]
        for g in span:
            self.versions[g] = version
            self.used.add(g)
        self.segment.memory_writes.append((address, data, responses, kind, version))

    def free_address(self, alignment, granules, region_bits=40):
        for _ in range(1000):
            address = self.rng.getrandbits(region_bits) & ~(alignment - 1)
            span = range(address >> 4, (address >> 4) + granules)
            if all(g not in self.used for g in span) and address + 16 * granules < (1 << 40):
                return address
        raise RuntimeError("address space exhausted")

    def response(self, error=False):
        if error:
            return self.rng.choice([2, 3])
        return 1 if self.rng.randrange(100) < 10 else 0

    def line(self, words, address=None, error_beats=()):
        if address is None:
            address = self.free_address(64, 4)
        elif (address >> 6) in self.cached:
            raise RuntimeError("rewriting a cached line without invalidation")
        data = [words[2 * beat] | (words[2 * beat + 1] << 64) for beat in range(4)]
        self.write(address, data, [self.response(beat in error_beats) for beat in range(4)],
                   model.KIND_LINE)
        self.cached.add(address >> 6)
        return address

    def key(self, address=None, error_beats=()):
        if address is None:
            address = self.free_address(32, 2)
        elif (address >> 5) in self.cached_keys():
            raise RuntimeError("rewriting a cached key without invalidation")
        self.write(address, None, [self.response(beat in error_beats) for beat in range(2)],
                   model.KIND_KEY)
        self.cached.add(("key", address >> 5))
        return address

    def cached_keys(self):
        return {item[1] for item in self.cached if isinstance(item, tuple)}

    def table(self, count, address=None, error_entries=(), cross=False):
        if address is None:
            for _ in range(1000):
                address = self.free_address(16, count)
                offset = (address >> 4) & 0xFF
                if cross and offset + count - 1 > 255:
                    break
                if not cross and offset + count - 1 <= 255:
                    break
        if not cross:
            self.write(address, None, [self.response(entry in error_entries)
                                       for entry in range(count)], model.KIND_TABLE)
        return address

    # ------------------------------------------------------------------------
    # Command words
    # ------------------------------------------------------------------------

    def garbage(self):
        choice = self.rng.randrange(4)
        if choice == 0:
            return self.rng.getrandbits(64)
        if choice == 1:
            return word(self.rng.randrange(6, 16), self.rng.getrandbits(60))
        if choice == 2:
            # A key load that is never executed must cause no read
            return word(model.OPCODE_KEY_LOAD, self.rng.getrandbits(54))
        return word(self.rng.choice([model.OPCODE_OPERATION, model.OPCODE_STORE,
                                     model.OPCODE_TABLE_FETCH, model.OPCODE_END]),
                    self.rng.getrandbits(60))

    def layout(self, path, jump_pct=30, tail=None):
        """Place the words of path in execution order, with optional jumps."""
        return self.place(path, jump_pct, tail)[0]

    def place(self, path, jump_pct, tail):
        for _ in range(200):
            words = [None] * 8
            position = 0
            ok = True
            for index, command in enumerate(path):
                if position > 7 or words[position] is not None:
                    ok = False
                    break
                remaining = len(path) - index
                free = [p for p in range(8) if words[p] is None and p != position]
                if self.rng.randrange(100) < jump_pct and len(free) >= remaining:
                    target = self.rng.choice(free)
                    words[position] = word(model.OPCODE_JUMP, target | (self.rng.getrandbits(57) << 3))
                    position = target
                    if words[position] is not None:
                        ok = False
                        break
                words[position] = command
                position += 1
            if not ok:
                continue
            if tail == "past":
                if position != 8:
                    continue
            elif tail is None:
                if position <= 7 and words[position] is not None:
                    continue
            else:
                if position > 7 or words[position] is not None:
                    continue
                words[position] = tail
            occupied = [p for p in range(8) if words[p] is not None]
            return [w if w is not None else self.garbage() for w in words], position, occupied
        raise RuntimeError("no layout")

    def key_load(self, slot, address):
        # Fields the block ignores carry random bits
        ignored = (self.rng.getrandbits(6) << 54) | (self.rng.getrandbits(8) << 40)
        ignored |= self.rng.getrandbits(5)
        return word(model.OPCODE_KEY_LOAD, ((slot & 0x3F) << 48) | address | ignored)

    def table_fetch(self, index):
        return word(model.OPCODE_TABLE_FETCH, (self.rng.getrandbits(57) << 3) | index)

    def operation(self):
        return word(model.OPCODE_OPERATION, self.rng.getrandbits(60))

    def store(self):
        return word(model.OPCODE_STORE, self.rng.getrandbits(60))

    def end_word(self):
        return word(model.OPCODE_END, self.rng.getrandbits(60))

    def good_words(self, key=None, table_index=None, jump_pct=25, extra=True):
        path = []
        if key is not None:
            path.append(self.key_load(*key))
        if table_index is not None:
            path.append(self.table_fetch(table_index))
        path.append(self.operation())
        if self.rng.randrange(100) < 60:
            path.append(self.store())
        if extra and self.rng.randrange(100) < 20:
            path.append(self.rng.choice([self.operation(), self.store()]))
        first = path[0]
        self.rng.shuffle(path)
        if key is None and table_index is None and self.rng.randrange(2):
            path.remove(first)
            path.insert(0, first)
        if len(path) > 6:
            jump_pct = 0
        return self.layout(path, jump_pct, tail=self.end_word())

    def malformed_words(self, kind, key=None, table_count=1):
        rng = self.rng
        path = []
        if key is not None:
            path.append(self.key_load(*key))
        path.append(self.operation())
        if kind == "past":
            while len(path) < 8:
                path.append(rng.choice([self.operation(), self.store(), self.table_fetch(0)]))
            rng.shuffle(path)
            return self.layout(path, 0, tail="past")
        if kind == "unknown":
            path.insert(rng.randrange(len(path) + 1), word(rng.randrange(6, 16), rng.getrandbits(60)))
        elif kind == "index":
            path.insert(rng.randrange(len(path) + 1),
                        self.table_fetch(rng.randrange(table_count, 8)))
        elif kind == "second_key":
            path.insert(rng.randrange(len(path) + 1), self.key_load(*key))
        elif kind == "no_operation":
            path = [w for w in path if (w >> 60) != model.OPCODE_OPERATION]
            path.append(self.store())
        return self.layout(path, 25, tail=self.end_word())

    def loop_words(self, key=None):
        """A path that ends in a jump back into itself."""
        for _ in range(100):
            path = []
            if key is not None and self.rng.randrange(2):
                path.append(self.key_load(*key))
            path.append(self.operation())
            if self.rng.randrange(2):
                path.append(self.store())
            self.rng.shuffle(path)
            words, position, occupied = self.place(path, 20, None)
            if position > 7:
                continue
            target = self.rng.choice(occupied + [position])
            words[position] = word(model.OPCODE_JUMP, target | (self.rng.getrandbits(57) << 3))
            return words
        raise RuntimeError("no loop layout")

    def key_loop_words(self, key):
        """All eight words on one loop from word 0, with one KEY_LOAD that runs
        again at step 9 to 15, so the job is MALFORMED just under the step limit."""
        rng = self.rng
        for _ in range(1000):
            order = [0] + rng.sample(range(1, 8), 7)
            places = [i for i in range(7) if order[i + 1] == order[i] + 1]
            if places:
                break
        key_place = rng.choice(places)
        words = [None] * 8
        for index, position in enumerate(order):
            target = order[(index + 1) % 8]
            if index == key_place:
                words[position] = self.key_load(*key)
            elif target == position + 1 and rng.randrange(100) < 60:
                words[position] = rng.choice([self.operation(), self.store()])
            else:
                words[position] = word(model.OPCODE_JUMP, target | (rng.getrandbits(57) << 3))
        return words

    # ------------------------------------------------------------------------
    # Descriptors
    # ------------------------------------------------------------------------

    def descriptor(self, job_id, engine, count, line, table, length, gaps=(0, 0, 0, 0), last=None,
                   extra_beats=0):
        beat0 = (job_id & mask(16)) | ((engine & 7) << 16) | (((count - 1) & 7) << 24)
        beat0 |= (self.rng.getrandbits(5) << 19) | (self.rng.getrandbits(37) << 27)
        beat1 = line | (self.rng.getrandbits(6)) | (self.rng.getrandbits(24) << 40)
        beat2 = table | (self.rng.getrandbits(4)) | (self.rng.getrandbits(24) << 40)
        beat3 = (length & mask(32)) | (self.rng.getrandbits(32) << 32)
        beats = [beat0, beat1, beat2, beat3] + [self.rng.getrandbits(64) for _ in range(extra_beats)]
        if last is None:
            last = len(beats)
        beats = beats[:last]
        for index, data in enumerate(beats):
            gap = gaps[index] if index < len(gaps) else 0
            self.segment.beats.append((data, index == len(beats) - 1, gap))

    def job_id(self):
        return self.rng.getrandbits(16)

    def enable_change(self, value):
        """ENGINE_ENABLE written during the segment, in force from the next descriptor on."""
        count = sum(1 for _, last, _ in self.segment.beats if last)
        self.segment.enable_from[count] = value
        self.engine_enable = value

    def enabled_engines(self):
        return [e for e in range(8) if (self.engine_enable >> e) & 1]

    def disabled_engines(self):
        return [e for e in range(8) if not (self.engine_enable >> e) & 1]

    def good_job(self, engine=None, line=None, key=None, count=None, table_fetch=True, gaps=None,
                 table_error=False, length=None):
        """A job with its own table; line is (address, table index or None) or None."""
        rng = self.rng
        if engine is None:
            engine = rng.choice(self.enabled_engines())
        if count is None:
            count = rng.choice([1, 1, 1, 2, 2, 3, 4, 8])
        if line is None and key is None and table_fetch and rng.randrange(100) < self.pool_pct:
            if len(self.pool) < self.pool_size:
                key = (rng.randrange(64), self.pool_key()) if rng.randrange(100) < 85 else None
                index = rng.randrange(8)
                self.pool.append((self.line(self.good_words(key, index)), index))
            line = rng.choice(self.pool)
            count = max(count, line[1] + 1)
        if line is None:
            if key is None and rng.randrange(100) < 85:
                key = (rng.randrange(64), self.key())
            index = rng.randrange(count) if table_fetch else None
            line_address = self.line(self.good_words(key, index))
        else:
            line_address, index = line
        errors = ()
        if table_error and index is not None:
            errors = (index,)
        elif rng.randrange(100) < 10:
            errors = tuple(e for e in range(count) if e != index)[:1]
        table = self.table(count, error_entries=errors)
        if gaps is None:
            gaps = self.gaps()
        if length is None:
            length = rng.getrandbits(32)
        self.descriptor(self.job_id(), engine, count, line_address, table, length, gaps)

    def gaps(self, pct=None):
        knobs = self.segment.knobs
        pct = knobs.get("beat_gap_pct", 0) if pct is None else pct
        top = self.segment.knobs.get("beat_gap_max", 5)
        return [self.rng.randrange(1, top + 1) if self.rng.randrange(100) < pct else 0
                for _ in range(4)]

    # Error jobs, one cause each
    def error_job(self, kind, engine=None, count=None):
        rng = self.rng
        if count is None:
            count = rng.choice([1, 2, 3, 5, 8])
        gaps = self.gaps()
        any_engine = rng.randrange(8) if engine is None else engine
        if kind == "format_short":
            self.descriptor(self.job_id(), any_engine, count, self.free_address(64, 4),
                            self.free_address(16, 1), rng.getrandbits(32), gaps,
                            last=rng.randrange(1, 4))
            return
        if kind == "format_long":
            self.descriptor(self.job_id(), any_engine, count, self.free_address(64, 4),
                            self.free_address(16, 1), rng.getrandbits(32), gaps + [0] * 4,
                            extra_beats=rng.randrange(1, 4))
            return
        if kind == "format_4kb":
            count = max(count, 2)
            table = self.table(count, cross=True)
            self.descriptor(self.job_id(), any_engine, count, self.free_address(64, 4),
                            table, rng.getrandbits(32), gaps)
            return

        if engine is None:
            engine = rng.choice(self.disabled_engines() if kind == "disabled"
                                else self.enabled_engines())
        key = (rng.randrange(64), self.key()) if rng.randrange(100) < 80 else None
        table = None
        if kind == "table_edge":
            # Ends exactly on a 4 KB boundary, so it is a good job
            for _ in range(1000):
                table = (self.free_address(4096, 1) | ((256 - count) << 4))
                if all(((table >> 4) + g) not in self.used for g in range(count)):
                    break
            self.write(table, None, [self.response() for _ in range(count)], model.KIND_TABLE)
            line = self.line(self.good_words(key, rng.randrange(count)))
        elif kind == "line_error":
            engine = any_engine
            beats = tuple(b for b in range(4) if rng.randrange(3) == 0) or (rng.randrange(4),)
            line = self.line(self.good_words(key, rng.randrange(count)), error_beats=beats)
        elif kind == "key_error":
            beats = [(0,), (1,), (0, 1)][rng.randrange(3)]
            address = self.key(error_beats=beats)
            line = self.line(self.good_words((rng.randrange(64), address), rng.randrange(count)))
        elif kind == "table_error":
            index = rng.randrange(count)
            line = self.line(self.good_words(key, index))
            table = self.table(count, error_entries=(index,))
        elif kind == "disabled":
            assert not (self.engine_enable >> engine) & 1
            line = self.line(self.good_words(key, rng.randrange(count)))
        elif kind.startswith("malformed"):
            engine = any_engine
            sub = kind.split("_", 1)[1]
            if sub == "second_key" and key is None:
                key = (rng.randrange(64), self.key())
            if sub == "index" and count == 8:
                count = rng.randrange(1, 8)
            line = self.line(self.malformed_words(sub, key, count))
        elif kind == "step_limit":
            engine = any_engine
            line = self.line(self.loop_words(key))
        elif kind == "key_loop":
            engine = any_engine
            key = key or (rng.randrange(64), self.key())
            line = self.line(self.key_loop_words(key))
        else:
            raise ValueError(kind)
        if table is None:
            table = self.table(count)
        self.descriptor(self.job_id(), engine, count, line, table, rng.getrandbits(32), gaps)

    # ------------------------------------------------------------------------
    # Output files
    # ------------------------------------------------------------------------

    def reference(self, address):
        """A key or table granule as address[39:4] and version; the bench rebuilds its data."""
        if address is None:
            return 0
        granule = address >> 4
        return (self.written_version[granule] << 36) | granule

    def save(self, directory):
        def emit(suffix, width, values):
            if len(values) > FILE_ENTRIES[suffix]:
                raise RuntimeError("%s: %d %s entries, the testbench holds %d" % (
                    self.name, len(values), suffix, FILE_ENTRIES[suffix]))
            path = os.path.join(directory, "%s_%s.hex" % (self.name, suffix))
            digits = (width + 3) // 4
            with open(path, "w") as handle:
                handle.write("// Generated by %s; do not edit\n" % COMMAND)
                for value in values:
                    handle.write("%0*x\n" % (digits, value))
            return path

        header = [len(self.headers)] + [0] * (HEADER_WORDS - 1)
        for fields in self.headers:
            header += [fields[name] & mask(32) for name in FIELDS]
            header += [0] * (HEADER_WORDS - len(FIELDS))
        emit("seg", 32, header)
        emit("cnt", 32, [w for words in self.counters for w in words])
        emit("desc", 80, [(gap << 72) | (int(last) << 64) | data for data, last, gap in self.beats])
        runs = []
        lines = []
        for granule, data, responses, kind, version in self.memory_entries:
            codes = sum(r << (2 * i) for i, r in enumerate(responses))
            runs.append((kind << 63) | ((len(responses) - 1) << 60) | (codes << 44)
                        | (version << 36) | granule)
            if kind == model.KIND_LINE:
                lines.extend(data)
        emit("mem", 65, runs)
        emit("line", 128, lines)
        messages = []
        for message in self.messages:
            key = message.key_reference
            entry = message.entry_reference
            value = (message.header | (entry << 128) | (key << 172)
                     | (message.engine << 216) | (int(message.duplicate) << 219)
                     | (int(message.abort) << 220) | (int(message.key_address is not None) << 221)
                     | (int(message.entry_address is not None) << 222)
                     | (message.status << 224) | (message.record_index << 248))
            messages.append(value)
        emit("msg", 264, messages)
        emit("rec", 128, [(beat1 << 64) | beat0 for beat0, beat1 in self.records])
        emit("tar", 48, [(engine << 40) | (count_m1 << 36) | (address >> 4)
                         for engine, address, count_m1 in self.table_reads])
        emit("fill", 36, [address >> 4 for address in self.fills])


# ============================================================================
# Cases
# ============================================================================

ERROR_KINDS = ["format_short", "format_long", "format_4kb", "table_edge", "line_error",
               "key_error", "table_error", "disabled", "malformed_past", "malformed_unknown",
               "malformed_index", "malformed_second_key", "malformed_no_operation", "step_limit"]


def warm_pool(case, lines, keys, max_count=3, key_pct=90):
    """Lines that each load one of a few keys, for cache and key hits."""
    rng = case.rng
    slots = rng.sample(range(64), keys)
    key_list = [(slots[k], case.key()) for k in range(keys)]
    pool = []
    for index in range(lines):
        key = key_list[index % keys] if rng.randrange(100) < key_pct else None
        count = rng.randrange(1, max_count + 1)
        table_index = rng.randrange(count) if rng.randrange(100) < 85 else None
        # Spread the lines evenly over the sets
        for _ in range(1000):
            address = (case.free_address(64, 4) & ~(0xF << 6)) | ((index % 16) << 6)
            if all(((address >> 4) + g) not in case.used for g in range(4)):
                break
        case.line(case.good_words(key, table_index, jump_pct=10, extra=False), address)
        pool.append((address, table_index, max_count))
    return pool


def pool_job(case, pool, engine=None, gaps=(0, 0, 0, 0), warm=None):
    rng = case.rng
    address, index, max_count = warm if warm is not None else rng.choice(pool)
    low = (index or 0) + 1
    count = rng.randrange(low, max(low, max_count) + 1)
    if engine is None:
        engine = rng.choice(case.enabled_engines())
    case.descriptor(case.job_id(), engine, count, address, case.table(count), rng.getrandbits(32),
                    gaps)


def warm_segment(case, lines, keys, max_count=3, **settings):
    case.begin(**settings)
    pool = warm_pool(case, lines, keys, max_count)
    for entry in pool:
        pool_job(case, pool, warm=entry)
    case.end()
    return pool


# Table read round trip of the measured workload, the specification's bound
WORKLOAD_ROUND_TRIP = 32


def case_workload(case):
    pool = warm_segment(case, 32, 16, enable=0xFF, log2=6)

    # Every table read answers at the bound, with arready high. Jobs that select
    # the third of three entries come first to fill the descriptor queue to its
    # full depth before the measured jobs.
    latest = [entry for entry in pool if entry[1] == 2]
    assert latest, "no pool line selects a third table entry"
    case.begin(enable=0xFF, log2=6, mem_lat_min=20, mem_lat_max=30, eng_lat_min=20,
               eng_lat_max=120, credit_delay_min=2, credit_delay_max=12, dsp_ready_pct=100,
               cpl_ready_pct=85, ar_ready_pct=100, r_gap_pct=0,
               table_lat_min=WORKLOAD_ROUND_TRIP, table_lat_max=WORKLOAD_ROUND_TRIP,
               measure_first=48, measure_last=310, figure=FIGURE_CYCLES_PER_JOB,
               flags=FLAG_CHECK_FORWARD)
    for number in range(320):
        pool_job(case, pool, warm=latest[number % len(latest)] if number < 8 else None)
    case.end()

    # Round trips of 20 to 30 cycles and arready low at times bunch the R beats,
    # and dispatch then also takes entries from the hold slots
    case.begin(enable=0xFF, log2=6, mem_lat_min=20, mem_lat_max=30, eng_lat_min=20,
               eng_lat_max=120, credit_delay_min=2, credit_delay_max=12, dsp_ready_pct=100,
               cpl_ready_pct=85, ar_ready_pct=95, r_gap_pct=0)
    for _ in range(320):
        pool_job(case, pool)
    case.end()


def case_latency(case):
    rng = case.rng
    case.begin(enable=0xFF)
    slot = rng.randrange(64)
    key = case.key()
    shapes = [
        [case.key_load(slot, key), case.operation(), case.table_fetch(0), case.end_word()],
        [case.operation(), case.key_load(slot, key), case.end_word(), case.garbage()],
        [case.operation(), case.key_load(slot, key), case.store(), case.end_word()],
    ]
    lines = [case.line(words + [case.garbage() for _ in range(4)]) for words in shapes]
    for line in lines:
        case.descriptor(case.job_id(), rng.randrange(8), 1, line, case.table(1), 16)
    case.end()
    for variant, line in enumerate(lines):
        case.begin(enable=0xFF, mem_lat_min=24, mem_lat_max=24, eng_lat_min=30, eng_lat_max=30,
                   dsp_ready_pct=100, cpl_ready_pct=100, ar_ready_pct=100, r_gap_pct=0,
                   figure=FIGURE_HIT_LATENCY, flags=FLAG_CHECK_FORWARD)
        case.descriptor(case.job_id(), (3 * variant + 2) % 8, 1, line, case.table(1), 256)
        case.end()


def case_stale(case):
    rng = case.rng
    for round_number in range(5):
        case.begin(enable=0xFF, mem_lat_min=20, mem_lat_max=40, eng_lat_min=8, eng_lat_max=60,
                   dsp_ready_pct=90, cpl_ready_pct=90, ar_ready_pct=80, r_gap_pct=10,
                   flags=FLAG_INVALIDATE if round_number else 0)

        # Lines of one set: the low address bits agree, the high bits differ
        low = case.free_address(64, 4) & mask(20)
        keys = [(rng.randrange(64), case.key()) for _ in range(3)]
        lines = []

        def new_line():
            for _ in range(1000):
                address = (rng.getrandbits(20) << 20) | low
                if all(((address >> 4) + g) not in case.used for g in range(4)):
                    break
            count = rng.randrange(1, 4)
            table_index = rng.randrange(count)
            case.line(case.good_words(rng.choice(keys), table_index, jump_pct=20), address)
            lines.append((address, table_index, count))
            return len(lines) - 1

        def job(number, gaps=(0, 0, 0, 0)):
            address, index, count = lines[number]
            case.descriptor(case.job_id(), rng.randrange(8), count, address, case.table(count),
                            rng.getrandbits(32), gaps)

        # Four ways filled, then a miss with the lines it may evict queued behind it
        for _ in range(4):
            job(new_line())
        job(new_line())
        for number in rng.sample(range(4), 4):
            job(number)

        # A claim between beat 1 and the last beat, on an idle pipeline
        for victim in range(5):
            job(new_line(), (200, 0, 0, 0))
            job(rng.randrange(len(lines) - 1), (0, 0, rng.randrange(6, 30), rng.randrange(0, 6)))

        # Lookups of a line still being filled
        filled = new_line()
        job(filled, (200, 0, 0, 0))
        job(filled, (rng.randrange(2, 8), 0, 0, 0))
        job(filled, (rng.randrange(8, 20), 0, 0, 0))
        job(filled)

        # One key slot refilled behind older readers, on cached lines
        slot = rng.randrange(64)
        first, second = case.key(), case.key()
        key_lines = [case.line(case.good_words((slot, address), 0, jump_pct=0))
                     for address in (first, second, first)]
        for line in key_lines:
            case.descriptor(case.job_id(), rng.randrange(8), 1, line, case.table(1),
                            rng.getrandbits(32), (60, 0, 0, 0))
        for number, choice in enumerate([0, 1, 0, 2, 1, 1, 0, 0, 2, 1]):
            case.descriptor(case.job_id(), rng.randrange(8), 1, key_lines[choice], case.table(1),
                            rng.getrandbits(32), (120 if number == 0 else 0, 0, 0, 0))
        case.end()

    # Replacement in one set: four fills, hits in a chosen order, then misses
    # whose victims the line fills show
    case.begin(enable=0xFF, flags=FLAG_INVALIDATE, mem_lat_min=10, mem_lat_max=30)
    low = case.free_address(64, 4) & mask(10)
    lines = []
    for _ in range(8):
        for _ in range(1000):
            address = (rng.getrandbits(30) << 10) | low
            if all(((address >> 4) + g) not in case.used for g in range(4)):
                break
        lines.append(case.line(case.good_words(None, 0, jump_pct=0), address))
    for pattern in ([0, 1, 2, 3], [2, 0, 3, 1], [4, 0, 1, 5, 2, 3, 6], [0, 4, 5, 6, 7, 1, 2],
                    [3, 3, 7, 0, 6, 2, 5, 4, 1]):
        for number in pattern:
            case.descriptor(case.job_id(), rng.randrange(8), 1, lines[number], case.table(1),
                            rng.getrandbits(32), (rng.choice([0, 0, 40]), 0, 0, 0))
    case.end()

    # A fill's claim against the next descriptor's beat 1 at every offset. The
    # claim takes the way of a line that the next job names, or the next job
    # names the line being filled.
    case.begin(enable=0xFF, mem_lat_min=10, mem_lat_max=10, ar_ready_pct=100, r_gap_pct=0,
               dsp_ready_pct=100, cpl_ready_pct=100)
    history = lines[:]
    for delay in list(range(12)) * 3:
        for _ in range(1000):
            address = (rng.getrandbits(30) << 10) | low
            if all(((address >> 4) + g) not in case.used for g in range(4)):
                break
        fresh = case.line(case.good_words(None, 0, jump_pct=0), address)
        case.descriptor(case.job_id(), rng.randrange(8), 1, fresh, case.table(1),
                        rng.getrandbits(32), (200, 0, 0, 0))
        second = fresh if rng.randrange(3) == 0 else rng.choice(history[-5:])
        case.descriptor(case.job_id(), rng.randrange(8), 1, second, case.table(1),
                        rng.getrandbits(32), (0, delay, rng.randrange(0, 4), 0))
        history.append(fresh)
    case.end()

    # Every key slot filled and then read on a hit, first with one address and
    # then with its complement, so that a tag bit that does not hold its value
    # shows as a key fill on the hit
    pairs = []
    for side in range(2):
        case.begin(enable=0xFF, flags=FLAG_INVALIDATE, mem_lat_min=10, mem_lat_max=20,
                   dsp_ready_pct=100, cpl_ready_pct=100)
        while len(pairs) < 64:
            for _ in range(1000):
                address = case.free_address(32, 2)
                other = ~address & mask(40) & ~0x1F
                if all(g not in case.used for g in (other >> 4, (other >> 4) + 1)):
                    break
            pairs.append((case.key(address), case.key(other)))
        lines = []
        for slot in range(64):
            for _ in range(1000):
                address = (case.free_address(64, 4) & ~(0xF << 6)) | ((slot % 16) << 6)
                if all(((address >> 4) + g) not in case.used for g in range(4)):
                    break
            key = (slot, pairs[slot][side])
            lines.append(case.line(case.good_words(key, 0, jump_pct=0, extra=False), address))
        for line in lines + lines:
            case.descriptor(case.job_id(), rng.randrange(8), 1, line, case.table(1),
                            rng.getrandbits(32))
        case.end()


def case_errors(case):
    rng = case.rng
    settings = [
        dict(enable=0xBF, credits=[4, 3, 2, 4, 4, 1, 4, 4], eng_lat_min=4, eng_lat_max=300,
             status_burst=64),
        dict(enable=0x5A, credits=[4, 4, 4, 4, 2, 4, 4, 3], eng_lat_min=4, eng_lat_max=120),
        dict(enable=0xFE, credits=[4] * 8, eng_lat_min=30, eng_lat_max=260, status_burst=40),
    ]
    for number, setting in enumerate(settings):
        case.begin(duplicate_pct=12, dsp_ready_pct=80, cpl_ready_pct=70, ar_ready_pct=80,
                   r_gap_pct=15, mem_lat_min=8, mem_lat_max=40, beat_gap_pct=10,
                   flags=FLAG_COUNTER_READS, **setting)
        kinds = ERROR_KINDS * (3 if number == 0 else 2)
        kinds += ["good"] * (len(kinds) // 2)
        rng.shuffle(kinds)
        for kind in kinds:
            if kind == "good":
                case.good_job()
            else:
                case.error_job(kind)
        case.end()

    # Loops that end just under the step limit with a second KEY_LOAD, or at it
    case.begin(enable=0xFF, dsp_ready_pct=90, cpl_ready_pct=90, beat_gap_pct=10)
    kinds = ["key_loop"] * 32 + ["step_limit"] * 8 + ["good"] * 8
    rng.shuffle(kinds)
    for kind in kinds:
        if kind == "good":
            case.good_job()
        else:
            case.error_job(kind)
    case.end()

    # Stray words on free, done, aborted and stopped entries while retire is
    # held, and words on the pins in the cycle before and after beat 3
    case.begin(enable=0xBF, duplicate_pct=80, edge_status=40, stray_gap=2, eng_lat_min=4,
               eng_lat_max=60, dsp_ready_pct=90, cpl_ready_pct=90, cpl_low_period=1200,
               cpl_low_length=900, flags=FLAG_STRAY_COVERAGE | FLAG_COUNTER_READS)
    for _ in range(160):
        choice = rng.randrange(100)
        if choice < 50:
            case.good_job()
        elif choice < 70:
            case.error_job("table_error")
        else:
            case.error_job(rng.choice(["format_short", "disabled", "malformed_unknown",
                                       "step_limit", "line_error", "key_error"]))
    case.end()


def case_backpressure(case):
    rng = case.rng
    # Credits exhausted, window full, ready toggling
    case.begin(enable=0xFF, credits=[2, 4, 3, 4, 4, 15, 4, 1], slow_mask=0x20,
               slow_credit_delay=1500, eng_lat_min=250, eng_lat_max=600,
               credit_delay_min=1, credit_delay_max=30, dsp_ready_pct=50, cpl_ready_pct=30,
               ar_ready_pct=60, r_gap_pct=20, dsp_low_period=97, dsp_low_length=20,
               cpl_low_period=301, cpl_low_length=120, flags=FLAG_CHECK_CREDIT_PEAK,
               duplicate_pct=5)
    for number in range(110):
        case.good_job(engine=5 if number < 24 else None, count=rng.randrange(1, 4))
    case.end()

    # Prefetch region full while fills are needed, with stopped jobs in between
    case.begin(enable=0xFF, credits=[4, 4, 1, 4, 4, 4, 4, 4], slow_mask=0x04,
               slow_credit_delay=150, eng_lat_min=20, eng_lat_max=80, dsp_ready_pct=70,
               cpl_ready_pct=80, dsp_low_period=151, dsp_low_length=60)
    for number in range(40):
        case.good_job(engine=None if number % 5 == 4 else 2, count=8)
    for number in range(12):
        case.error_job(rng.choice(["malformed_past", "malformed_index", "line_error",
                                   "step_limit"]), engine=2, count=8)
        case.good_job(engine=2, count=8)
    case.end()

    # Disabled jobs with tables, then good jobs on the same engine
    case.begin(enable=0xFB, credits=[4] * 8)
    for number in range(12):
        case.error_job("disabled", engine=2, count=8)
    case.end()
    case.begin(enable=0xFF, credits=[4] * 8)
    for number in range(12):
        case.good_job(engine=2, count=8)
    case.end()

    # Longer table round trip on hits
    pool = warm_segment(case, 16, 8, enable=0xFF)
    case.begin(enable=0xFF, mem_lat_min=60, mem_lat_max=64, eng_lat_min=20, eng_lat_max=60,
               dsp_ready_pct=100, cpl_ready_pct=100, ar_ready_pct=100, r_gap_pct=0,
               measure_first=24, measure_last=90, figure=FIGURE_LONG_READ_RATE,
               flags=FLAG_CHECK_FORWARD)
    for _ in range(96):
        pool_job(case, pool)
    case.end()

    # Every stop kind followed by table jobs on the same engine, with slow table
    # reads, the engine's ring full and line misses
    case.begin(enable=0xFF, credits=[4] * 8, slow_mask=0x04, slow_credit_delay=150,
               table_lat_min=100, table_lat_max=180, eng_lat_min=20, eng_lat_max=80,
               dsp_ready_pct=80, cpl_ready_pct=80)
    kinds = ["format_short", "format_long", "format_4kb", "line_error", "key_error",
             "malformed_past", "malformed_unknown", "malformed_index", "malformed_second_key",
             "malformed_no_operation", "step_limit", "key_loop"] * 2
    rng.shuffle(kinds)
    for kind in kinds:
        case.error_job(kind, engine=2, count=8)
        for _ in range(2):
            case.good_job(engine=2, key=(rng.randrange(64), case.key()), count=8)
    case.end()

    # Dispatch frozen on hits, then on misses. A miss at the cache head fills
    # while the interpreter has no free line buffer, so one descriptor more is
    # taken than with hits.
    def cold_lines():
        lines = []
        for index in range(24):
            for _ in range(1000):
                address = (case.free_address(64, 4) & ~(0xF << 6)) | ((index % 16) << 6)
                if all(((address >> 4) + g) not in case.used for g in range(4)):
                    break
            lines.append(case.line(case.good_words(None, 0, jump_pct=0, extra=False), address))
        return lines

    def frozen(lines, flags):
        case.begin(enable=0xFF, flags=flags, freeze=800, mem_lat_min=10, mem_lat_max=10,
                   eng_lat_min=10, eng_lat_max=20, dsp_ready_pct=100, cpl_ready_pct=100,
                   ar_ready_pct=100, r_gap_pct=0)
        lines = lines or cold_lines()
        for line in lines:
            case.descriptor(case.job_id(), rng.randrange(8), 1, line, case.table(1),
                            rng.getrandbits(32))
        case.end()
        return lines

    warm = frozen(None, 0)
    frozen(warm, FLAG_FREEZE_BASE)
    frozen(None, FLAG_FREEZE_MORE)

    # INVALIDATE with dispatch frozen and all 12 descriptors held, 8 of them
    # queued with a stored hit. The first six name one cached line, so one of
    # them fills it after the clear whether or not it passed the cache head
    # before. The last six name cached lines of six other sets, and each must
    # fill its own. A queue entry whose stored hit survives the clear shows as
    # a missing fill. Each segment moves the queue position by 4, so two
    # segments put a line of its own in every queue entry.
    for _ in range(3):
        case.begin(enable=0xFF, flags=FLAG_FROZEN_INVALIDATE, freeze=800, int_lo=300,
                   mem_lat_min=10, mem_lat_max=10, eng_lat_min=10, eng_lat_max=20,
                   dsp_ready_pct=100, cpl_ready_pct=100, ar_ready_pct=100, r_gap_pct=0)
        for line in [warm[0]] * 6 + rng.sample(warm[1:7], 6):
            case.descriptor(case.job_id(), rng.randrange(8), 1, line, case.table(1),
                            rng.getrandbits(32))
        case.end()

    # Table beats in every cycle across many ring wraps. Two engines with
    # 8-entry tables keep the R channel busy, so beats wait in the prefetch
    # hold slots while rows are freed and refilled. Each table index is
    # selected by two lines, so a refilled row is soon the one that is read.
    case.begin(enable=0xFF)
    slots = rng.sample(range(64), 8)
    keys = [(slot, case.key()) for slot in slots]
    lines = []
    for number in range(16):
        for _ in range(1000):
            address = (case.free_address(64, 4) & ~(0xF << 6)) | (number << 6)
            if all(((address >> 4) + g) not in case.used for g in range(4)):
                break
        case.line(case.good_words(keys[number % 8], number % 8, jump_pct=10, extra=False), address)
        lines.append(address)
    for line in lines:
        case.descriptor(case.job_id(), rng.randrange(8), 8, line, case.table(8),
                        rng.getrandbits(32))
    case.end()
    case.begin(enable=0xFF, credits=[15] * 8, mem_lat_min=10, mem_lat_max=20, eng_lat_min=10,
               eng_lat_max=40, dsp_ready_pct=100, cpl_ready_pct=100, ar_ready_pct=100,
               r_gap_pct=0, flags=FLAG_CHECK_FORWARD | FLAG_CHECK_ROW_REUSE)
    engines = rng.sample(range(8), 2)
    for _ in range(2800):
        case.descriptor(case.job_id(), rng.choice(engines), 8, rng.choice(lines), case.table(8),
                        rng.getrandbits(32))
    case.end()


def case_registers(case):
    rng = case.rng
    # Counters with errors and strays
    case.begin(enable=0x7E, credits=[4, 1, 2, 3, 5, 6, 15, 4], log2=3, duplicate_pct=20,
               eng_lat_min=5, eng_lat_max=90, flags=FLAG_COUNTER_READS, status_burst=50)
    for kind in ERROR_KINDS + ["good"] * 30:
        if kind == "good":
            case.good_job()
        else:
            case.error_job(kind)
    case.end()

    # Keys and shared descriptors changed at the same addresses
    slots = rng.sample(range(64), 6)
    lines = [case.free_address(64, 4) for _ in range(6)]
    keys = []
    for round_number in range(3):
        flags = FLAG_INVALIDATE if round_number else 0
        case.begin(enable=0xFF, flags=flags | FLAG_COUNTER_READS, log2=[0, 16, 31][round_number],
                   base=[0xFF_FFFF_FFE0, 0x12_3456_7FE0, None][round_number])
        if round_number == 0:
            keys = [case.key() for _ in range(6)]
        else:
            for key in keys:
                case.key(key)
        for number, line in enumerate(lines):
            key = (slots[(number + round_number) % 6], keys[(number * 5 + round_number) % 6])
            case.line(case.good_words(key, 0, jump_pct=20), line)
        for number in range(24):
            case.descriptor(case.job_id(), rng.randrange(8), 1, lines[number % 6], case.table(1),
                            rng.getrandbits(32))
        case.end()

    # Invalidation in mid-traffic with unchanged memory
    case.begin(enable=0xFF, flags=FLAG_MID_INVALIDATE | FLAG_COUNTER_READS)
    pool = warm_pool(case, 24, 10)
    for _ in range(80):
        pool_job(case, pool)
    case.end()

    # A different credit per engine, each used up exactly. Each engine's jobs
    # come together, and its credits come back slowly.
    for credits in ([1, 2, 3, 4, 5, 6, 7, 8], [15, 14, 13, 12, 11, 10, 9, 3]):
        case.begin(enable=0xFF, credits=credits, slow_mask=0xFF, slow_credit_delay=1500,
                   eng_lat_min=10, eng_lat_max=60, dsp_ready_pct=100, cpl_ready_pct=100,
                   flags=FLAG_CHECK_CREDIT_PEAK)
        for engine in rng.sample(range(8), 8):
            for _ in range(credits[engine] + 2):
                case.good_job(engine=engine, count=1)
        case.end()


def traffic(case, jobs, error_pct=25):
    for _ in range(jobs):
        if case.rng.randrange(100) < error_pct:
            kind = case.rng.choice(ERROR_KINDS)
            if kind == "disabled" and not case.disabled_engines():
                kind = "malformed_index"
            case.error_job(kind)
        else:
            case.good_job()


def after_reset(case, jobs, strays=False):
    """First segment after a core reset: reset register values, traffic from the first cycle.

    With strays, the engines also send a word for every window tag that no job
    of the segment takes. The window is empty after the reset, so each is a
    stray, even for an entry that held a job before the reset.
    """
    case.begin(flags=FLAG_AFTER_RESET | FLAG_SKIP_SETUP | (FLAG_RESET_STRAYS if strays else 0))
    for number in range(jobs):
        case.error_job("format_short" if number % 3 == 2 else "disabled")
    if strays:
        case.block.counters.stray += WINDOW_DEPTH - jobs
    case.end()


def case_reset_core(case):
    case.begin(enable=0xEF, credits=[3, 4, 15, 2, 4, 4, 1, 4], log2=4, duplicate_pct=10,
               flags=FLAG_INTERRUPT_CORE | FLAG_NOISE, int_lo=300, int_hi=700)
    traffic(case, 100)
    case.end()
    after_reset(case, 6, strays=True)

    # Credits come back at their reset value
    case.begin(enable=0xFF, flags=FLAG_SKIP_CREDIT_WRITE | FLAG_CHECK_CREDIT_PEAK, slow_mask=0x01,
               slow_credit_delay=900)
    for number in range(24):
        case.good_job(engine=0 if number < 8 or number % 2 == 0 else None, count=2)
    case.end()

    for offset in range(32):
        case.begin(enable=0xFF, flags=FLAG_INTERRUPT_CORE | FLAG_DURING_ACCESS | FLAG_NOISE,
                   int_lo=offset, log2=5)
        traffic(case, 3)
        case.end()
        after_reset(case, 1)


def case_reset_cfg(case):
    case.begin(enable=0x7F, credits=[4, 4, 2, 4, 3, 4, 4, 4], duplicate_pct=10,
               flags=FLAG_INTERRUPT_CFG | FLAG_OFFSET_LOOP | FLAG_COUNTER_READS, int_lo=0,
               int_hi=30, beat_gap_pct=50, beat_gap_max=16)
    for _ in range(200):
        if case.rng.randrange(100) < 20:
            case.error_job(case.rng.choice(ERROR_KINDS))
        else:
            case.good_job(engine=case.rng.randrange(7))
    case.end()
    case.begin(enable=0xFF)
    traffic(case, 40)
    case.end()


def case_reset_both(case):
    case.begin(enable=0xDF, credits=[4, 2, 4, 4, 3, 4, 4, 4], duplicate_pct=10,
               flags=FLAG_INTERRUPT_BOTH | FLAG_NOISE, int_lo=50, int_hi=900)
    traffic(case, 100)
    case.end()
    after_reset(case, 6, strays=True)
    for offset in range(32):
        case.begin(enable=0xFF, flags=FLAG_INTERRUPT_BOTH | FLAG_DURING_ACCESS, int_lo=offset,
                   log2=6)
        traffic(case, 3)
        case.end()
        after_reset(case, 1)
    case.begin(enable=0xFF)
    traffic(case, 30)
    case.end()


def case_reset_random(case):
    """Traffic after a reset from a random start state.

    The first segment runs on the reset register values from the cycle after
    the release, with a stray word for every tag that its jobs leave free. The
    second holds the credits at their reset value, and the third fills lines
    and key slots, which the model expects to be empty.
    """
    after_reset(case, 6, strays=True)
    case.begin(enable=0xFF, flags=FLAG_SKIP_CREDIT_WRITE | FLAG_CHECK_CREDIT_PEAK, slow_mask=0x01,
               slow_credit_delay=900)
    for number in range(24):
        case.good_job(engine=0 if number < 8 or number % 2 == 0 else None, count=2)
    case.end()
    case.begin(enable=0xFF, credits=[4, 3, 4, 2, 4, 4, 1, 4])
    traffic(case, 30)
    case.end()


def case_mixed(case):
    rng = case.rng
    pool = warm_segment(case, 40, 20, max_count=8, enable=0xFF)
    for segment in range(4):
        enable = rng.choice([0xFF, 0xFF, 0xF7, 0x3F])
        case.begin(enable=enable, credits=[rng.randrange(1, 16) for _ in range(8)],
                   duplicate_pct=8, eng_lat_min=4, eng_lat_max=rng.choice([60, 200, 400]),
                   dsp_ready_pct=rng.choice([60, 90, 100]), cpl_ready_pct=rng.choice([40, 80, 100]),
                   ar_ready_pct=rng.choice([50, 100]), r_gap_pct=rng.choice([0, 20]),
                   mem_lat_min=rng.choice([2, 10, 20]), mem_lat_max=rng.choice([30, 50]),
                   beat_gap_pct=rng.choice([0, 10, 50]), status_burst=rng.choice([0, 30, 100]),
                   flags=(FLAG_INVALIDATE if segment == 2 else 0) | FLAG_MID_INVALIDATE
                   | FLAG_COUNTER_READS)
        for _ in range(55):
            choice = rng.randrange(100)
            if choice < 45:
                pool_job(case, pool, gaps=case.gaps())
            elif choice < 75:
                case.good_job()
            else:
                kind = rng.choice(ERROR_KINDS)
                if kind == "disabled" and not case.disabled_engines():
                    kind = "step_limit"
                case.error_job(kind)
        case.end()


def access_word(address, data=None):
    """A register access of a segment, a read when data is None."""
    word = ACCESS_PRESENT | (address << 16)
    if data is not None:
        word |= ACCESS_WRITE | (data & 0xFFFF)
    return word


def credit_jobs(case, engine, number):
    """Jobs of one engine on one line, so that all but the first hit."""
    rng = case.rng
    key = (rng.randrange(64), case.key())
    line = (case.line(case.good_words(key, 0)), 0)
    for _ in range(number):
        case.good_job(engine=engine, line=line, count=rng.randrange(1, 4))


def case_credit_wrap(case):
    """An engine's credit counter at 15 takes one more credit pulse, which is dropped.

    The first segment writes 15 with nothing in flight, and the engine then
    returns one credit more than it took. The other two load CREDIT while
    int_lo messages are in flight, so that their credits take the count past
    15. The job after the CREDIT write is held back at the ring DMA until
    those credits are back. The engine's next job must go out without
    waiting, and int_hi of its messages (the model's count) fill its credits.
    """
    rng = case.rng
    engines = rng.sample(range(8), 3)
    routes = [(engines[0], 15, 0, None), (engines[1], 4, 2, 14), (engines[2], 2, 1, 15)]
    for engine, initial, ahead, value in routes:
        credits = [4] * 8
        credits[engine] = initial
        others = [e for e in range(8) if e != engine]
        if value is None:
            access = 0
            count = model.credit_next(initial, True, False)
        else:
            access = access_word(REGISTER_CREDIT + 4 * engine, value)
            count = model.credit_run(value, [(True, False, None)] * ahead)
        case.begin(enable=0xFF, credits=credits, slow_mask=1 << engine, slow_credit_delay=500,
                   flags=FLAG_CREDIT_WRAP, int_lo=ahead, int_hi=count, access=access)
        for _ in range(ahead):
            case.good_job(engine=engine)
        case.good_job(engine=engine, gaps=(255, 255, 255, 0) if ahead else None)
        credit_jobs(case, engine, count)
        for _ in range(3):
            case.good_job(engine=rng.choice(others))
        case.end()


# Excess credit pulses from 2 cycles before a header acceptance to 2 after it
CREDIT_HEADER_OFFSETS = range(-2, 3)


def case_credit_header(case):
    """An excess credit pulse at a count of 15, placed against a header acceptance.

    The engine's first header waits on the pins with its count at 15 and no
    credit in flight. The bench takes it in a set cycle and sends one credit
    pulse int_lo cycles after that cycle. int_hi, from the model, is the most
    messages the engine may then have in flight: 15 when the pulse comes
    first and is dropped, 16 when it meets the header or follows it.
    """
    rng = case.rng
    for offset in CREDIT_HEADER_OFFSETS:
        engine = rng.randrange(8)
        credits = [4] * 8
        credits[engine] = 15
        count = model.credit_around(15, [offset])
        case.begin(enable=0xFF, credits=credits, slow_mask=1 << engine, slow_credit_delay=800,
                   dsp_ready_pct=100, freeze=3000, flags=FLAG_CREDIT_HEADER, int_lo=offset,
                   int_hi=1 + count)
        credit_jobs(case, engine, count + 2)
        case.end()


# Core cycles from csr_req to the first pulse, across the whole CREDIT write,
# and pulses in a row from there, as the testbench sends them
CREDIT_LOAD_OFFSETS = range(1, 25)
CREDIT_LOAD_PULSES = 2


def case_credit_load(case):
    """Excess credit pulses against a CREDIT write of 15, with nothing in flight.

    Two pulses in a row start int_lo core cycles after csr_req rises. The load
    crosses from cfg_clk in a cycle that the pins do not show, and that cycle
    moves by one with the phase of the clocks from one write to the next. The
    offsets step through the whole access, and a pair of pulses meets the
    load at either of its two cycles. The model gives one count wherever the
    load falls, which int_hi holds.
    """
    rng = case.rng
    span = len(CREDIT_LOAD_OFFSETS)
    counts = {model.credit_around(15, [shift + p for p in range(CREDIT_LOAD_PULSES)], 15)
              for shift in range(-span, span + 1)}
    if len(counts) != 1:
        raise model.AmbiguousCase("the count after a CREDIT load depends on the load's cycle")
    count = counts.pop()
    for offset in CREDIT_LOAD_OFFSETS:
        engine = rng.randrange(8)
        credits = [4] * 8
        credits[engine] = 15
        case.begin(enable=0xFF, credits=credits, slow_mask=1 << engine, slow_credit_delay=600,
                   dsp_ready_pct=100, flags=FLAG_CREDIT_LOAD, int_lo=offset, int_hi=count,
                   access=access_word(REGISTER_CREDIT + 4 * engine, 15))
        credit_jobs(case, engine, count + 1)
        case.end()


def case_credits(case):
    """The three credit cases in one run, for the sign-off's bench."""
    case_credit_wrap(case)
    case_credit_header(case)
    case_credit_load(case)


def case_enable_held(case):
    """ENGINE_ENABLE cleared while a header waits on the pins for dsp_ready.

    Dispatch is frozen from the segment's start, so the first job's header
    waits on the pins while the bench clears its engine's enable, and that
    message goes out whole. The engine's later jobs reach the dispatch head
    only after the write and end with DISABLED. With one credit, the second
    job is waiting at the head for it when the enable falls.
    """
    rng = case.rng
    for engine in rng.sample(range(8), 3):
        enable = 0xFF & ~(1 << engine)
        credits = [4] * 8
        credits[engine] = 1
        others = [e for e in range(8) if e != engine]
        case.begin(enable=0xFF, credits=credits, slow_mask=1 << engine, slow_credit_delay=1500,
                   freeze=500, flags=FLAG_ENABLE_HELD,
                   access=access_word(REGISTER_ENGINE_ENABLE, enable))
        case.good_job(engine=engine)
        case.enable_change(enable)
        case.good_job(engine=engine)
        for number in range(8):
            case.good_job(engine=engine if number % 3 == 0 else rng.choice(others))
        case.end()


# The core's release may still be crossing to the register port for 5 cfg_clk cycles
RELEASE_WINDOW_PS = 5 * 20000


def case_reset_window(case):
    """Register accesses whose csr_req rises at set times around a core reset's end.

    Each segment resets the core alone and releases it int_lo ps before
    csr_req rises (after it, when negative). An access other than ID made in
    reset ends with csr_err, one in the window may end either way, and one
    after it completes. A read of ID completes in every case. The offsets
    step through the window every 2.5 ns, so that the bench can report where
    the errors end, and crowd both of its ends.
    """
    rng = case.rng
    window = RELEASE_WINDOW_PS
    offsets = [-19500, -10000, -3000, -1000, -200, 200, 1000]
    offsets += [step * 2500 + rng.randrange(-1000, 1000) for step in range(1, 40)]
    offsets += [window - 1000, window - 500, window - 100]
    offsets += [window + 100, window + 200, window + 500]
    offsets += sorted(window + rng.randrange(100, 3000) for _ in range(12))
    offsets += [window + 5000, window + 10000, window + 20000, window + 40000]
    for offset in offsets:
        choice = rng.randrange(10)
        engine = rng.randrange(8)
        if choice == 0:
            address, data = REGISTER_ID, None
        elif choice < 4:
            address, data = rng.choice([REGISTER_RING_LOG2, REGISTER_RING_BASE_LO,
                                        REGISTER_ENGINE_ENABLE, REGISTER_CREDIT + 4 * engine,
                                        REGISTER_DISPATCHED + 4 * engine,
                                        REGISTER_ACCEPTED]), None
        else:
            address, data = rng.choice([
                (REGISTER_RING_LOG2, rng.choice([n for n in range(17) if n != 8])),
                (REGISTER_RING_BASE_LO, rng.getrandbits(11) << 5 | 0x20),
                (REGISTER_ENGINE_ENABLE, rng.randrange(1, 256)),
                (REGISTER_CREDIT + 4 * engine, rng.choice([n for n in range(16) if n != 4]))])
        if address == REGISTER_ID:
            outcome = OUTCOME_DONE
        elif offset < 0:
            outcome = OUTCOME_ERROR
        elif offset <= window:
            outcome = OUTCOME_EITHER
        else:
            outcome = OUTCOME_DONE
        case.begin(flags=FLAG_AFTER_RESET | FLAG_SKIP_SETUP | FLAG_RELEASE_ACCESS | FLAG_NOISE,
                   int_lo=offset, int_hi=outcome, access=access_word(address, data))
        case.end()
    case.begin(enable=0xFF)
    traffic(case, 30)
    case.end()


# Descriptors of each measured list, all on one cached line, and the first
# and last header of the measured run
JUMP_PAIR_JOBS = 80
JUMP_PAIR_MEASURE = (16, 79)


def jump_pair_lists(case, key):
    """Shared descriptors of 8 executed steps or fewer, by word.

    The first three put a JUMP first in a pair of executed words, the next two
    are controls: a straight list and one whose JUMPs are all second in a pair.
    The last five put a JUMP first in a pair in the cycles in which the job's
    line is still landing at the full rate, a JUMP whose own word or whose
    target's word is in the line's last two beats.
    """
    def jump(target):
        return word(model.OPCODE_JUMP, target | (case.rng.getrandbits(57) << 3))

    return [
        [jump(7), case.operation(), case.key_load(*key), jump(5), jump(1), case.store(),
         case.end_word(), jump(4)],
        [case.operation(), case.operation(), case.table_fetch(0), case.store(), jump(7),
         case.key_load(*key), case.end_word(), jump(5)],
        [jump(1), jump(2), jump(3), jump(4), case.operation(), case.end_word(), case.garbage(),
         case.garbage()],
        [case.key_load(*key), case.table_fetch(0), case.operation(), case.store(),
         case.operation(), case.operation(), case.store(), case.end_word()],
        [case.operation(), jump(4), case.store(), jump(6), case.key_load(*key), jump(2),
         case.table_fetch(0), case.end_word()],
        [case.operation(), jump(6), case.key_load(*key), case.store(), case.table_fetch(0),
         jump(7), jump(2), case.end_word()],
        [jump(4), case.operation(), case.store(), case.end_word(), case.key_load(*key),
         case.table_fetch(0), case.store(), jump(1)],
        [case.operation(), jump(7), case.key_load(*key), case.store(), case.table_fetch(0),
         case.store(), case.end_word(), jump(2)],
        [jump(1), jump(5), case.operation(), case.table_fetch(0), case.end_word(),
         case.table_fetch(0), case.table_fetch(0), jump(2)],
        [jump(6), case.key_load(*key), case.table_fetch(0), case.store(), case.store(),
         case.end_word(), case.operation(), jump(1)],
    ]


def key_pair_lists(case, key):
    """Two lists whose KEY_LOADs fall in consecutive cycles when they run in
    turn: the first executes its KEY_LOAD in its last cycle, with END, and the
    second in its first cycle. Both name the same key."""
    return [
        [case.operation(), case.table_fetch(0), case.store(), case.store(), case.store(),
         case.store(), case.key_load(*key), case.end_word()],
        [case.key_load(*key), case.operation(), case.table_fetch(0), case.store(), case.store(),
         case.store(), case.end_word(), case.garbage()],
    ]


def case_jump_pairs(case):
    """Cycles per job on cache and key hits for command lists with JUMPs.

    Each list has its own line in a set of its own, and one segment loads the
    lines and the key. Each JUMP list then runs on 80 descriptors back to back with
    every ready high, a table round trip of 10 cycles and an engine latency of
    60. The engines take the jobs in turn, so that credits never hold one back.
    A further segment runs the lists in turn on 80 descriptors, so that each
    list's line lands behind jobs of every other list, and a last segment runs
    the two lists of key_pair_lists in turn, whose KEY_LOADs of consecutive
    jobs fall in consecutive cycles.
    """
    rng = case.rng
    case.begin(enable=0xFF, log2=6)
    key = (rng.randrange(64), case.key())
    lines = []
    jump_lists = jump_pair_lists(case, key)
    for index, words in enumerate(jump_lists + key_pair_lists(case, key)):
        if model.interpret(words, 1)[0] != model.ERROR_NONE:
            raise RuntimeError("jump pair list %d does not end cleanly" % index)
        for _ in range(1000):
            address = (case.free_address(64, 4) & ~(0xF << 6)) | (index << 6)
            if all(((address >> 4) + g) not in case.used for g in range(4)):
                break
        lines.append(case.line(words, address))
    for line in lines:
        count = rng.randrange(1, 4)
        case.descriptor(case.job_id(), rng.randrange(8), count, line, case.table(count),
                        rng.getrandbits(32))
    case.end()

    first, last = JUMP_PAIR_MEASURE
    jump_lines = lines[:len(jump_lists)]
    for run in [[line] for line in jump_lines] + [jump_lines, lines[len(jump_lists):]]:
        case.begin(enable=0xFF, log2=6, eng_lat_min=60, eng_lat_max=60, dsp_ready_pct=100,
                   cpl_ready_pct=100, ar_ready_pct=100, r_gap_pct=0, table_lat_min=10,
                   table_lat_max=10, measure_first=first, measure_last=last,
                   figure=FIGURE_CYCLES_PER_JOB, flags=FLAG_CHECK_FORWARD)
        for number in range(JUMP_PAIR_JOBS):
            count = rng.randrange(1, 4)
            case.descriptor(case.job_id(), number % 8, count, run[number % len(run)],
                            case.table(count), rng.getrandbits(32))
        case.end()


CASES = {
    "workload": case_workload,
    "latency": case_latency,
    "stale": case_stale,
    "errors": case_errors,
    "backpressure": case_backpressure,
    "registers": case_registers,
    "reset_core": case_reset_core,
    "reset_cfg": case_reset_cfg,
    "reset_both": case_reset_both,
    "mixed": case_mixed,
    "reset_random": case_reset_random,
    "credit_wrap": case_credit_wrap,
    "enable_held": case_enable_held,
    "reset_window": case_reset_window,
    "credits": case_credits,
}

# Cases outside the default set, each written to a folder of its own with
# --out and its name
DIRECTED_CASES = {
    "jump_pairs": case_jump_pairs,
}

# Each case is seeded from its place in this list, so that a new case moves no other
SEED_ORDER = ["backpressure", "errors", "latency", "mixed", "registers", "reset_both", "reset_cfg",
              "reset_core", "stale", "workload", "reset_random", "credit_wrap", "enable_held",
              "reset_window", "credits", "jump_pairs"]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    builders = dict(CASES, **DIRECTED_CASES)
    for name in arguments.cases:
        if name not in builders:
            parser.error("no case %s" % name)
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.cases:
        case = Case(name, arguments.seed * 1000 + SEED_ORDER.index(name))
        builders[name](case)
        case.save(arguments.out)
        print("%-12s %3d segments %5d descriptors %5d messages" % (
            name, len(case.headers), len(case.records), len(case.messages)))


if __name__ == "__main__":
    main()
