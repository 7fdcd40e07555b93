#!/usr/bin/env python3
import random
import sys

RUN_DEPTH = 24
MAP_CODES = 2048
TAIL_SLOTS = 512

# MAP STATUS
INVALID = 0
EXACT = 1
ABSENT = 2
UNMAPPED = 3

# OPCODES
REG_WRITE = 1
MAP_WRITE = 2
TAIL_WRITE = 3
REG_TAIL_BASE = 0x00

# RECORD TYPES
OUT_OF_RANGE = 1
INVALID_ENTRY = 2
PREFIX_TIE = 3
RUN_OVERFLOW = 4
OVERFLOW_TUPLE = 5
MISPLACED_CONFIG = 6
NO_CONFIG = 7
BAD_CONFIG = 8

# EVENT TAGS
# The order between records of different classes is free, so the testbench matches each class on its own.
TAG_PAIR = 1
TAG_END = 2
TAG_LEFT_PLAIN = 3    # NO_CONFIG and MISPLACED_CONFIG, in left stream order
TAG_LEFT_KEYED = 4    # RUN_OVERFLOW, in key order
TAG_RIGHT = 5         # every record caused by a right tuple, in right stream order
TAG_CONFIG = 6        # BAD_CONFIG between joins
TAG_EOF = 15

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1


class UnspecifiedCase(Exception):
    """Raised where the specification does not fix the outcome, so that no case depends on it."""


class UnwrittenEntry(Exception):
    """Raised when a join reads a map entry or tail prefix that the model has not seen written."""


def make_record(kind, left_code=0, right_code=0, row=0):
    return (kind << 124) | ((left_code & MASK32) << 92) | ((right_code & MASK32) << 60) | (row & MASK48)


def make_pair(left_row, right_row, left_code):
    return ((left_code & MASK32) << 96) | ((right_row & MASK48) << 48) | (left_row & MASK48)


def pack_tuples(tuples):
    data = 0
    for lane, (code, row) in enumerate(tuples):
        data |= ((row & MASK48) << 32 | (code & MASK32)) << (80 * lane)
    return data


def unpack_tuples(data, mask):
    tuples = []
    for lane in range(4):
        if mask >> lane & 1:
            word = data >> (80 * lane) & ((1 << 80) - 1)
            tuples.append((word & MASK32, word >> 32))
    return tuples


# CONFIGURATION BEATS

def config_reg_write(address, value):
    return REG_WRITE | (address & 0xff) << 8 | (value & MASK32) << 32


def config_map_write(row, entries):
    """entries: {bank: (status, field)}"""
    data = MAP_WRITE | (row & 0xff) << 8
    for bank, (status, field) in entries.items():
        data |= 1 << (16 + bank)
        data |= ((status & 3) << 32 | (field & MASK32)) << (32 + 34 * bank)
    return data


def config_tail_write(side, pair, prefixes):
    """prefixes: {0: prefix of slot 2p, 1: prefix of slot 2p+1}"""
    data = TAIL_WRITE | (side & 1) << 8 | (pair & 0xff) << 16
    for half, prefix in prefixes.items():
        data |= 1 << (24 + half)
        data |= (prefix & ((1 << 128) - 1)) << (64 + 128 * half)
    return data


class Join:
    def __init__(self, configured):
        self.configured = configured
        self.left = []
        self.right = []
        self.left_ended = False
        self.right_ended = False
        self.plain_records = []


class MergeJoinModel:
    def __init__(self, run_depth=RUN_DEPTH, known_start=False):
        fill = (INVALID, 0) if known_start else None
        self.map = [fill] * MAP_CODES
        self.tails = [[0 if known_start else None] * TAIL_SLOTS for _ in range(2)]
        self.run_depth = run_depth
        self.tail_base = 0
        self.loaded = False
        self.packet_open = False
        self.packet_clean = False
        self.join = None
        self.events = []

    # RESETS AND BIST

    def reset(self):
        self.tail_base = 0
        self.loaded = False
        self.packet_open = False
        self.join = None

    def march(self):
        self.map = [(INVALID, 0)] * MAP_CODES
        self.tails = [[0] * TAIL_SLOTS for _ in range(2)]
        self.loaded = False
        # a packet that a march interrupts leaves the configuration unloaded at its end
        self.packet_clean = False

    # ACCEPTED BEATS

    def left_beat(self, data, user, last):
        if user >> 4 & 1:
            self._config_beat(data, last)
            return
        if self.join is None:
            self.join = Join(self.loaded)
            if not self.loaded:
                self.join.plain_records.append(make_record(NO_CONFIG))
        if self.join.left_ended:
            raise UnspecifiedCase("left data beat accepted after the left stream ended")
        self.join.left.extend(unpack_tuples(data, user & 0xf))
        if last:
            self.join.left_ended = True

    def right_beat(self, data, user, last):
        if self.join is None or self.join.right_ended:
            raise UnspecifiedCase("right beat accepted with no join waiting for it")
        self.join.right.extend(unpack_tuples(data, user & 0xf))
        if last:
            self.join.right_ended = True

    def join_complete(self):
        return self.join is not None and self.join.left_ended and self.join.right_ended

    def close_join(self):
        """Append the join's pairs, records and end marker to the events."""
        if not self.join_complete():
            raise UnspecifiedCase("join closed before both streams ended")
        join = self.join
        self.join = None
        pairs, keyed, right = ([], [], []) if not join.configured else self._merge(join)
        self.events += [(TAG_PAIR, p) for p in pairs]
        self.events += [(TAG_LEFT_PLAIN, r) for r in join.plain_records]
        self.events += [(TAG_LEFT_KEYED, r) for r in keyed]
        self.events += [(TAG_RIGHT, r) for r in right]
        self.events.append((TAG_END, 0))

    def _config_beat(self, data, last):
        if self.join is not None:
            self.join.plain_records.append(make_record(MISPLACED_CONFIG, right_code=data & MASK32))
            return
        if not self.packet_open:
            self.packet_open = True
            self.packet_clean = True
        opcode = data & 0xf
        if opcode == REG_WRITE and (data >> 8 & 0xff) == REG_TAIL_BASE:
            self.tail_base = data >> 32 & MASK32
        elif opcode == MAP_WRITE:
            row = data >> 8 & 0xff
            for bank in range(8):
                if data >> (16 + bank) & 1:
                    entry = data >> (32 + 34 * bank) & ((1 << 34) - 1)
                    self.map[8 * row + bank] = (entry >> 32, entry & MASK32)
        elif opcode == TAIL_WRITE:
            side = data >> 8 & 1
            pair = data >> 16 & 0xff
            for half in range(2):
                if data >> (24 + half) & 1:
                    self.tails[side][2 * pair + half] = data >> (64 + 128 * half) & ((1 << 128) - 1)
        else:
            self.events.append((TAG_CONFIG, make_record(BAD_CONFIG, right_code=data & MASK32)))
        if last:
            self.loaded = self.loaded or self.packet_clean
            self.packet_open = False

    # THE MERGE

    def _classify(self, code):
        if code >= MAP_CODES:
            return ("error", OUT_OF_RANGE)
        entry = self.map[code]
        if entry is None:
            raise UnwrittenEntry("map entry of right code %d" % code)
        status, field = entry
        if status == INVALID:
            return ("error", INVALID_ENTRY)
        if status == EXACT:
            return ("key", 2 * field + 1)
        if status == ABSENT:
            return ("key", 2 * field)
        return ("unmapped", field & (TAIL_SLOTS - 1))

    def _tail(self, side, slot):
        prefix = self.tails[side][slot]
        if prefix is None:
            raise UnwrittenEntry("tail prefix of side %d slot %d" % (side, slot))
        return prefix

    def _merge(self, join):
        runs = []
        for code, row in join.left:
            if runs and runs[-1][0] == code:
                runs[-1][1].append(row)
            else:
                runs.append((code, [row]))
        pairs, keyed, right = [], [], []
        window_end = self.tail_base + TAIL_SLOTS
        run_index = 0
        reported = -1
        for right_code, right_row in join.right:
            kind, value = self._classify(right_code)
            if kind == "error":
                right.append(make_record(value, right_code=right_code, row=right_row))
                continue
            while run_index < len(runs):
                left_code, rows = runs[run_index]
                overflow = len(rows) > self.run_depth
                if overflow and reported < run_index:
                    keyed.append(make_record(RUN_OVERFLOW, left_code=left_code, row=len(rows)))
                    reported = run_index
                if kind == "key":
                    if 2 * left_code + 1 < value:
                        run_index += 1
                        continue
                    if 2 * left_code + 1 == value:
                        if overflow:
                            right.append(make_record(OVERFLOW_TUPLE, left_code, right_code, right_row))
                        else:
                            pairs += [make_pair(left_row, right_row, left_code) for left_row in rows]
                    break
                if left_code < self.tail_base:
                    run_index += 1
                    continue
                if left_code >= window_end:
                    break
                right_prefix = self._tail(1, value)
                left_prefix = self._tail(0, left_code - self.tail_base)
                if right_prefix > left_prefix:
                    run_index += 1
                    continue
                if right_prefix == left_prefix:
                    right.append(make_record(PREFIX_TIE, left_code, right_code, right_row))
                break
        # runs that the merge reaches after the right stream ended
        for index in range(max(run_index, reported + 1), len(runs)):
            if len(runs[index][1]) > self.run_depth:
                keyed.append(make_record(RUN_OVERFLOW, left_code=runs[index][0], row=len(runs[index][1])))
        return pairs, keyed, right


# SELF-TEST

def brute_force_pairs(left, right, mapping, run_depth):
    """Pairs of mapped codes by grouping, independent of the merge."""
    keys = sorted({2 * code + 1 for code, _ in left})
    pairs = []
    for key in keys:
        rows = [row for code, row in left if 2 * code + 1 == key]
        if len(rows) > run_depth:
            continue
        for code, right_row in right:
            status, field = mapping[code]
            if status == EXACT and 2 * field + 1 == key:
                pairs += [make_pair(left_row, right_row, key >> 1) for left_row in rows]
    return pairs


def self_test(rounds=300, seed=1):
    generator = random.Random(seed)
    for _ in range(rounds):
        model = MergeJoinModel(known_start=True)
        mapping = {}
        left_codes = sorted(generator.sample(range(0, 400), 60))
        right_codes = sorted(generator.sample(range(0, 256), 40))
        beats = []
        for code in right_codes:
            status = generator.choice([EXACT, EXACT, EXACT, ABSENT, INVALID])
            mapping[code] = (status, generator.choice(left_codes) if status != INVALID else 0)
        ordered = sorted(right_codes, key=lambda c: (mapping[c][1] * 2 + (mapping[c][0] == EXACT), c))
        for code in ordered:
            beats.append(config_map_write(code >> 3, {code & 7: mapping[code]}))
        for index, data in enumerate(beats):
            model.left_beat(data, 0x10, index == len(beats) - 1)
        left = []
        for code in left_codes:
            length = generator.choice([1, 1, 2, 3, RUN_DEPTH - 1, RUN_DEPTH, RUN_DEPTH + 1])
            left += [(code, generator.randrange(1 << 48)) for _ in range(length)]
        right = []
        for code in ordered:
            right += [(code, generator.randrange(1 << 48)) for _ in range(generator.choice([1, 1, 2, 5]))]
        # a closing right key above every left run keeps every run reachable by the merge
        mapping[300] = (EXACT, 1000)
        model.left_beat(config_map_write(300 >> 3, {300 & 7: mapping[300]}), 0x10, 1)
        right.append((300, 7))
        for stream, feed in ((left, model.left_beat), (right, model.right_beat)):
            for start in range(0, len(stream), 4):
                chunk = stream[start:start + 4]
                feed(pack_tuples(chunk), (1 << len(chunk)) - 1, start + 4 >= len(stream))
        model.close_join()
        got = [value for tag, value in model.events if tag == TAG_PAIR]
        want = brute_force_pairs(left, right, mapping, RUN_DEPTH)
        if got != want:
            raise AssertionError("merge and brute force disagree")
    print("model self-test: %d joins, merge equals grouping" % rounds)


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        self_test()
    else:
        print("usage: merge_join_model.py --self-test")
        sys.exit(2)
