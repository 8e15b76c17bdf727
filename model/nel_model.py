#!/usr/bin/env python3
import argparse
import struct
import sys

MULTIPLIER = (0x9E3779B1, 0x85EBCA77)

REASON_IDLE = 1
REASON_ACTIVE = 2
REASON_EVICTED = 3
REASON_COUNT = 4
REASON_FLUSH = 5

CODE_MERGED = 0
CODE_FREE = 1
CODE_REPLACED = 2
CODE_NOT_LOGGED = 3

KIND_CREATE = 1
KIND_DELETE = 2

CTRL = 0x000
STATUS = 0x004
TICK_SHIFT = 0x008
HASH_SEED = 0x00C
IDLE_TIMEOUT = 0x010
ACTIVE_TIMEOUT = 0x014
OBS_DOMAIN = 0x018
MAX_RECORDS = 0x01C
MAX_AGE = 0x020
TMPL_INTERVAL_MSGS = 0x024
TMPL_INTERVAL_SEC = 0x028
TMPL_WORDS = 0x02C
DATA_SET_ID = 0x030
TMPL_BASE = 0x100

CTRL_ENABLE = 1
CTRL_FLUSH = 2
CTRL_COMMIT = 4

COUNTER_NAMES = (
    "events", "creates", "deletes", "hits", "inserts", "evictions",
    "expiries", "records", "dropped", "messages", "templates", "spill_high_water",
)


# hashes

def h3_row(side):
    return [(((i + 1) * MULTIPLIER[side]) & 0xFFFFFFFF) >> 24 for i in range(48)]


H3_ROWS = (h3_row(0), h3_row(1))


def byte_tables(side):
    rows = H3_ROWS[side]
    tables = []
    for position in range(6):
        table = []
        for value in range(256):
            h = 0
            for bit in range(8):
                if value >> bit & 1:
                    h ^= rows[8 * position + bit]
            table.append(h)
        tables.append(table)
    return tables


H3_TABLES = (byte_tables(0), byte_tables(1))


def h3(key, side, seed):
    tables = H3_TABLES[side]
    h = seed
    for position in range(6):
        h ^= tables[position][key >> (8 * position) & 0xFF]
    return h


def hash_pair(key, hash_seed):
    return (h3(key, 0, hash_seed & 0xFF), h3(key, 1, hash_seed >> 8 & 0xFF))


# events

def make_event(kind, vrf, inside, outside, inside_port=0, outside_port=0, protocol=6, reserved=0):
    return ((kind & 3) << 126 | (reserved & 0x3F) << 120 | (protocol & 0xFF) << 112
            | (vrf & 0xFFFF) << 96 | (inside & 0xFFFFFFFF) << 64 | (inside_port & 0xFFFF) << 48
            | (outside & 0xFFFFFFFF) << 16 | (outside_port & 0xFFFF))


def event_kind(data):
    return data >> 126 & 3


def event_key(data):
    return data >> 64 & 0xFFFFFFFFFFFF


def event_tag(data):
    return (data >> 96 & 0xFFFF, data >> 64 & 0xFFFFFFFF, data >> 16 & 0xFFFFFFFF)


# table entry

class Entry:
    __slots__ = ("overdue", "vrf", "inside", "outside", "first", "last", "serial", "creates", "deletes")

    def __init__(self, tag, now, serial, kind):
        self.overdue = False
        self.vrf, self.inside, self.outside = tag
        self.first = now
        self.last = now
        self.serial = serial
        self.creates = 1 if kind == KIND_CREATE else 0
        self.deletes = 1 if kind == KIND_DELETE else 0

    def tag(self):
        return (self.vrf, self.inside, self.outside)

    def bits(self):
        return (1 << 127 | int(self.overdue) << 126 | self.vrf << 110 | self.inside << 78
                | self.outside << 46 | self.first << 34 | self.last << 22 | self.serial << 10
                | self.creates << 5 | self.deletes)


def make_record(entry, close_time, reason, side, index, tick_shift):
    flags = side << 7 | int(entry.overdue)
    return (struct.pack(">QHIIHHBB", close_time, entry.vrf, entry.inside, entry.outside,
                        entry.first, entry.last, entry.creates, entry.deletes)
            + struct.pack(">BBBHB", reason, flags, index, entry.serial, tick_shift)
            + bytes(2))


def decode_record(record):
    fields = struct.unpack(">QHIIHHBBBBBHBH", record)
    names = ("close_time", "vrf", "inside", "outside", "first", "last", "creates", "deletes",
             "reason", "flags", "index", "serial", "tick_shift", "zero")
    return dict(zip(names, fields))


def make_ticket(code, side=0, index=0, serial=0, first=0):
    if code == CODE_NOT_LOGGED:
        return CODE_NOT_LOGGED << 30
    return code << 30 | side << 29 | index << 21 | serial << 9 | (first & 0x1FF)


# registers

class Registers:
    RESET = {
        CTRL: 0, TICK_SHIFT: 28, HASH_SEED: 0, IDLE_TIMEOUT: 960, ACTIVE_TIMEOUT: 1920,
        OBS_DOMAIN: 0, MAX_RECORDS: 46, MAX_AGE: 250, TMPL_INTERVAL_MSGS: 64,
        TMPL_INTERVAL_SEC: 0, TMPL_WORDS: 0, DATA_SET_ID: 256,
    }
    SHADOW = (MAX_RECORDS, MAX_AGE, TMPL_INTERVAL_MSGS, TMPL_INTERVAL_SEC, TMPL_WORDS, DATA_SET_ID)

    def __init__(self):
        self.active = dict(self.RESET)
        for k in range(32):
            self.active[TMPL_BASE + 4 * k] = 0
        self.shadow = {a: v for a, v in self.active.items() if self.is_shadow(a)}
        self.refused = []

    @classmethod
    def is_shadow(cls, address):
        return address in cls.SHADOW or TMPL_BASE <= address < TMPL_BASE + 128

    @staticmethod
    def in_range(address, value):
        if value >> 32:
            return False
        limits = {
            CTRL: (0, 7), TICK_SHIFT: (16, 40), HASH_SEED: (0, 0xFFFF), IDLE_TIMEOUT: (1, 2047),
            ACTIVE_TIMEOUT: (1, 2047), OBS_DOMAIN: (0, 0xFFFFFFFF), MAX_RECORDS: (1, 255),
            MAX_AGE: (0, 0xFFFF), TMPL_INTERVAL_MSGS: (0, 0xFFFF), TMPL_INTERVAL_SEC: (0, 0xFFFF),
            TMPL_WORDS: (0, 32), DATA_SET_ID: (0, 0xFFFF),
        }
        if TMPL_BASE <= address < TMPL_BASE + 128 and address % 4 == 0:
            return True
        if address not in limits:
            return False
        low, high = limits[address]
        return low <= value <= high

    def write(self, address, value, table_empty=True):
        if not self.in_range(address, value):
            self.refused.append((address, value))
            return False
        if address in (TICK_SHIFT, HASH_SEED):
            if self.active[CTRL] & CTRL_ENABLE or not table_empty:
                self.refused.append((address, value))
                return False
        if self.is_shadow(address):
            self.shadow[address] = value
            return True
        if address == CTRL:
            self.active[CTRL] = value & (CTRL_ENABLE | CTRL_FLUSH)
            if value & CTRL_COMMIT:
                self.active.update(self.shadow)
            return True
        self.active[address] = value
        return True

    def __getitem__(self, address):
        return self.active[address]

    def template_words(self):
        return [self.active[TMPL_BASE + 4 * k] for k in range(self.active[TMPL_WORDS])]


# core: table, merge and scanner in sequential semantics

class Nel:
    def __init__(self, fwd_depth=6, scan_start=0, room2=None):
        if not 4 <= fwd_depth <= 8:
            raise ValueError("FWD_DEPTH must be 4..8")
        self.fwd_depth = fwd_depth
        self.regs = Registers()
        self.table = [[None] * 256, [None] * 256]
        self.serial = 0
        self.pointer = scan_start % 512
        self.scanning = False
        self.history = [None] * fwd_depth
        self.room2 = room2
        self.slot = 0
        self.counters = [0] * 12
        self.tickets = []
        self.records = []
        self.record_slots = []
        self.trace = []

    def configure(self, writes):
        for address, value in writes:
            self.regs.write(address, value, self.occupancy() == 0)

    def occupancy(self):
        return sum(e is not None for side in self.table for e in side)

    def now_tick(self, time):
        return time >> self.regs[TICK_SHIFT] & 0xFFF

    def close(self, entry, time, reason, side, index):
        record = make_record(entry, time, reason, side, index, self.regs[TICK_SHIFT])
        self.records.append(record)
        self.record_slots.append(self.slot)
        self.counters[7] += 1
        return record

    def open_entry(self, side, index, tag, now, kind):
        entry = Entry(tag, now, self.serial, kind)
        self.serial = (self.serial + 1) & 0xFFF
        self.table[side][index] = entry
        self.counters[4] += 1
        return entry

    def merge(self, data, time, now, hashes):
        kind = event_kind(data)
        tag = event_tag(data)
        self.counters[1 if kind == KIND_CREATE else 2] += 1
        entries = [self.table[s][hashes[s]] for s in (0, 1)]
        matches = [e is not None and not e.overdue and e.tag() == tag for e in entries]

        if matches[0] or matches[1]:
            side = 0 if matches[0] else 1
            index = hashes[side]
            entry = entries[side]
            count = entry.creates if kind == KIND_CREATE else entry.deletes
            if count == 31:
                self.close(entry, time, REASON_COUNT, side, index)
                self.counters[5] += 1
                entry = self.open_entry(side, index, tag, now, kind)
                code = CODE_REPLACED
            else:
                entry.last = now
                if kind == KIND_CREATE:
                    entry.creates += 1
                else:
                    entry.deletes += 1
                self.counters[3] += 1
                code = CODE_MERGED
        elif entries[0] is None or entries[1] is None:
            side = 0 if entries[0] is None else 1
            index = hashes[side]
            entry = self.open_entry(side, index, tag, now, kind)
            code = CODE_FREE
        else:
            side = self.victim(entries, now)
            index = hashes[side]
            self.close(entries[side], time, REASON_EVICTED, side, index)
            self.counters[5] += 1
            entry = self.open_entry(side, index, tag, now, kind)
            code = CODE_REPLACED

        return make_ticket(code, side, index, entry.serial, entry.first), (side, index)

    @staticmethod
    def victim(entries, now):
        if entries[0].overdue:
            return 0
        if entries[1].overdue:
            return 1
        ages = [(now - e.last) & 0xFFF for e in entries]
        return 1 if ages[1] > ages[0] else 0

    def scan(self, time, now, logged, hashes):
        if not self.scanning:
            return None
        side = self.pointer >> 8
        index = self.pointer & 0xFF
        if logged and (hashes[side] & 1) == (index & 1):
            return None
        self.pointer = (self.pointer + 1) & 0x1FF
        if (side, index) in self.history:
            return "guard"
        entry = self.table[side][index]
        if entry is None:
            return "empty"

        flush = bool(self.regs[CTRL] & CTRL_FLUSH)
        idle_timeout = self.regs[IDLE_TIMEOUT]
        active_timeout = self.regs[ACTIVE_TIMEOUT]
        idle_age = (now - entry.last) & 0xFFF
        active_age = (now - entry.first) & 0xFFF
        idle = idle_timeout != 0 and idle_age >= idle_timeout
        active = active_timeout != 0 and active_age >= active_timeout
        room = True if self.room2 is None else self.room2(self.slot)

        if (flush or entry.overdue or idle or active) and room:
            if flush:
                reason = REASON_FLUSH
            elif entry.overdue or idle:
                reason = REASON_IDLE
            else:
                reason = REASON_ACTIVE
            self.close(entry, time, reason, side, index)
            self.table[side][index] = None
            self.counters[6] += 1
            return "expire"
        if not entry.overdue and idle_age >= 2048:
            entry.overdue = True
            return "overdue"
        return "keep"

    def step(self, valid, data, time):
        now = self.now_tick(time)
        enabled = bool(self.regs[CTRL] & CTRL_ENABLE)
        logged = False
        hashes = (0, 0)
        chosen = None
        ticket = None

        if valid:
            self.counters[0] += 1
            logged = enabled and event_kind(data) in (KIND_CREATE, KIND_DELETE)
            if logged:
                self.scanning = True
                hashes = hash_pair(event_key(data), self.regs[HASH_SEED])
                ticket, chosen = self.merge(data, time, now, hashes)
            else:
                ticket = make_ticket(CODE_NOT_LOGGED)
            self.tickets.append((data, ticket))

        action = self.scan(time, now, logged, hashes)
        self.trace.append((self.pointer, action))

        self.history.pop(0)
        self.history.append(chosen)
        self.slot += 1
        return ticket

    def run(self, cycles):
        for valid, data, time in cycles:
            self.step(valid, data, time)
        return self


# ipfix messages

def data_message(records, sequence, export_seconds, domain, set_id):
    length = 20 + 32 * len(records)
    header = struct.pack(">HHIII", 10, length, export_seconds, sequence, domain)
    return header + struct.pack(">HH", set_id, 4 + 32 * len(records)) + b"".join(records)


def template_message(words, sequence, export_seconds, domain):
    header = struct.pack(">HHIII", 10, 16 + 4 * len(words), export_seconds, sequence, domain)
    return header + b"".join(struct.pack(">I", w) for w in words)


def beats(message):
    result = []
    count = (len(message) + 31) // 32
    for k in range(count):
        chunk = message[32 * k:32 * k + 32]
        keep = (1 << len(chunk)) - 1
        data = int.from_bytes(chunk + bytes(32 - len(chunk)), "little")
        result.append((int(k == count - 1), keep, data))
    return result


def group_by_age(record_slots, max_records, max_age, margin):
    # the packer sees a record a few cycles after its slot, so an age close
    # within margin of a record cannot be placed and is reported instead
    groups = []
    problems = []
    start = 0
    n = len(record_slots)
    while start < n:
        first = record_slots[start]
        deadline = first + 256 * max_age if max_age else None
        end = start + 1
        while end < n and end - start < max_records:
            if deadline is not None and record_slots[end] >= deadline:
                break
            end += 1
        if deadline is not None:
            near = [s for s in record_slots if abs(s - deadline) < margin]
            if end - start < max_records and near:
                problems.append("age close at slot %d meets records at %s" % (deadline, near[:4]))
            if end - start == max_records and record_slots[end - 1] > deadline - margin:
                problems.append("count close at slot %d near age close %d" % (record_slots[end - 1], deadline))
        groups.append((start, end - start, end - start == max_records))
        start = end
    return groups, problems


def message_stream(records, regs, export_seconds):
    max_records = regs[MAX_RECORDS]
    if regs[MAX_AGE] != 0:
        raise ValueError("byte stream is predicted only for MAX_AGE = 0")
    if len(records) % max_records:
        raise ValueError("last data message would never close")
    words = regs.template_words()
    interval = regs[TMPL_INTERVAL_MSGS]
    domain = regs[OBS_DOMAIN]
    messages = []
    exported = 0
    since_template = 0
    if words:
        messages.append(("template", template_message(words, 0, export_seconds, domain)))
    for start in range(0, len(records), max_records):
        chunk = records[start:start + max_records]
        messages.append(("data", data_message(chunk, exported, export_seconds, domain, regs[DATA_SET_ID])))
        exported += len(chunk)
        since_template += 1
        if words and interval and since_template == interval:
            if start + max_records >= len(records):
                raise ValueError("template due after the last data message")
            messages.append(("template", template_message(words, exported, export_seconds, domain)))
            since_template = 0
    return messages


# self-test

def self_test():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append("%s: got %r, want %r" % (name, got, want))

    # hash rows and values worked by hand
    check("Q0[0]", H3_ROWS[0][0], 0x9E)
    check("Q0[1]", H3_ROWS[0][1], 0x3C)
    check("Q1[0]", H3_ROWS[1][0], 0x85)
    check("Q1[1]", H3_ROWS[1][1], 0x0B)
    check("h0 key 3", h3(3, 0, 0), 0xA2)
    check("h1 key 3", h3(3, 1, 0), 0x8E)
    check("seeded pair key 3", hash_pair(3, 0x1234), (0x96, 0x9C))
    check("Q0[47]", H3_ROWS[0][47], (48 * 0x9E3779B1 & 0xFFFFFFFF) >> 24)
    check("h0 key bit 47", h3(1 << 47, 0, 0), 0xAA)

    # ticket layout
    check("ticket", make_ticket(CODE_REPLACED, 1, 0x12, 0xABC, 0x3FF), 0xA25579FF)
    check("ticket not logged", make_ticket(CODE_NOT_LOGGED, 1, 5, 6, 7), 0xC0000000)

    # event on a fresh table, then eviction of the older side
    nel = Nel()
    nel.configure([(TICK_SHIFT, 16), (CTRL, CTRL_ENABLE)])
    tick = 1 << 16
    vrf, inside = 7, 0x0A000002
    a = make_event(KIND_CREATE, vrf, inside, 0xC6336401)
    b = make_event(KIND_CREATE, vrf, inside, 0xC6336402)
    c = make_event(KIND_CREATE, vrf, inside, 0xC6336403)
    h = hash_pair(event_key(a), 0)
    check("ticket free side 0", nel.step(1, a, 5 * tick), make_ticket(CODE_FREE, 0, h[0], 0, 5))
    check("ticket free side 1", nel.step(1, b, 6 * tick), make_ticket(CODE_FREE, 1, h[1], 1, 6))
    nel.step(1, a, 7 * tick)
    check("victim is side 1 (age 3 against 2)", nel.step(1, c, 9 * tick), make_ticket(CODE_REPLACED, 1, h[1], 2, 9))
    record = decode_record(nel.records[0])
    check("evicted record", (record["outside"], record["reason"], record["flags"], record["serial"], record["index"]),
          (0xC6336402, REASON_EVICTED, 0x80, 1, h[1]))
    check("tie goes to side 0", Nel.victim([Entry((0, 0, 0), 4, 0, 1), Entry((0, 0, 1), 4, 1, 1)], 9), 0)
    old = Entry((0, 0, 1), 4, 1, 1)
    old.overdue = True
    check("overdue side 1 first", Nel.victim([Entry((0, 0, 0), 0, 0, 1), old], 9), 1)

    # count rollover on the 32nd create
    nel = Nel()
    nel.configure([(CTRL, CTRL_ENABLE)])
    for k in range(32):
        ticket = nel.step(1, a, 0)
    check("rollover code", ticket >> 30, CODE_REPLACED)
    record = decode_record(nel.records[0])
    check("rollover record", (record["reason"], record["creates"], record["serial"]), (REASON_COUNT, 31, 0))
    check("counters after rollover", nel.counters[:8], [32, 32, 0, 30, 2, 1, 0, 1])

    # scanner: the event writes slot (0, h0) in slot 0 and the pointer reads it
    # in slot k when it starts k slots earlier (k odd, so slot 0 does not stall)
    def scan_after(distance, depth):
        nel = Nel(fwd_depth=depth, scan_start=h[0] - distance)
        nel.configure([(TICK_SHIFT, 16), (IDLE_TIMEOUT, 1), (CTRL, CTRL_ENABLE)])
        nel.step(1, a, 0)
        for k in range(distance):
            nel.step(0, 0, 3 * tick)
        return nel.trace[-1][1], len(nel.records)

    check("key for scanner checks", h[0] >= 8, True)
    check("distance 5 at FWD_DEPTH 6", scan_after(5, 6), ("guard", 0))
    check("distance 7 at FWD_DEPTH 6", scan_after(7, 6), ("expire", 1))
    check("distance 7 at FWD_DEPTH 8", scan_after(7, 8), ("guard", 0))
    check("distance 5 at FWD_DEPTH 4", scan_after(5, 4), ("expire", 1))
    nel = Nel(scan_start=h[0] - 7)
    nel.configure([(TICK_SHIFT, 16), (IDLE_TIMEOUT, 2), (ACTIVE_TIMEOUT, 3), (CTRL, CTRL_ENABLE)])
    nel.step(1, a, 0)
    for k in range(7):
        nel.step(0, 0, 3 * tick)
    record = decode_record(nel.records[0])
    check("idle before active", (record["reason"], record["close_time"], record["first"]), (REASON_IDLE, 3 * tick, 0))

    # message lengths and keep masks
    message = data_message([bytes(32)] * 3, 0, 1, 2, 256)
    check("data length", len(message), 116)
    check("data beats", [(last, keep) for last, keep, data in beats(message)],
          [(0, 0xFFFFFFFF)] * 3 + [(1, 0x000FFFFF)])
    check("template beats", [(last, keep) for last, keep, data in beats(template_message([1] * 5, 0, 1, 2))],
          [(0, 0xFFFFFFFF), (1, 0xF)])
    check("data header", data_message([bytes(32)], 0x11223344, 5, 6, 0x0123)[:20].hex(),
          "000a00340000000511223344000000060123" + "0024")

    for failure in failures:
        print("FAIL", failure)
    print("self-test: %d failures" % len(failures))
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
