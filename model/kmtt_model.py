#!/usr/bin/env python3
# ============================================================================
# kmtt_model.py : reference model of the cache and directed cases
# ============================================================================
"""Usage: python3 model/kmtt_model.py tests/cases/basic.txt tests/cases/basic.hex"""

import sys

# ----------------------------------------------------------------------------
# Sizes and register map
# ----------------------------------------------------------------------------
WAYS     = 4
SETS     = 256
BANKS    = 2
MQ_DEPTH = 16
LFSR_SEED = 0xACE1

PERM_BITS = {"lr": 0, "lw": 1, "rr": 2, "rw": 3}

REGISTERS = [
    ("CTRL",         0x000),
    ("STATUS",       0x001),
    ("MQ_HWM",       0x002),
    ("PARITY_LOC",   0x003),
    ("CNT_RX",       0x010),
    ("CNT_TX",       0x011),
    ("CNT_HIT",      0x012),
    ("CNT_MISS",     0x013),
    ("CNT_FILL",     0x014),
    ("CNT_PROMOTE",  0x015),
    ("CNT_SPLIT",    0x016),
    ("CNT_INV",      0x017),
    ("CNT_FAULT",    0x018),
    ("CNT_PARITY",   0x019),
    ("CNT_CONFLICT", 0x01A),
]

# Record opcodes, as the bench decodes them
OP_END       = 0x00
OP_MAP       = 0x01
OP_LOOKUP    = 0x02
OP_PAIR      = 0x03
OP_INV       = 0x04
OP_UPSET     = 0x05
OP_WRITE     = 0x06
OP_READ      = 0x07
OP_POISON    = 0x08
OP_RESETWALK = 0x09
OP_BADFILL   = 0x0A


def parity(value):
    return bin(value).count("1") & 1


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Way words
# ----------------------------------------------------------------------------
def tag_word(valid, dom, vtag):
    return (valid << 31) | (dom << 23) | vtag


def data_word(tag, kind, frame, head, count, perm):
    body = (kind << 55) | (frame << 15) | (head << 11) | (count << 7) | (perm << 3)
    return body | (parity(tag) << 2) | (parity(body >> 3) << 1)


class Entry:
    """Decoded view of one way."""

    def __init__(self, tag, data):
        self.valid = field(tag, 31, 1)
        self.dom   = field(tag, 23, 8)
        self.vtag  = field(tag, 0, 23)
        self.kind  = field(data, 55, 1)
        self.frame = field(data, 15, 40)
        self.head  = field(data, 11, 4)
        self.count = field(data, 7, 4)
        self.perm  = field(data, 3, 4)
        self.parity_good = (field(data, 2, 1) == parity(tag)
                            and field(data, 1, 1) == parity(field(data, 3, 53)))

    def last(self):
        return self.head + self.count

    def covers(self, dom, vtag, offset):
        return (self.valid and self.dom == dom and self.vtag == vtag
                and self.head <= offset <= self.head + self.count)


def index(dom, page):
    bank = field(page, 4, 1)
    row  = field(page, 5, 8) ^ dom
    vtag = field(page, 13, 23)
    return bank, row, vtag, field(page, 0, 4)


def lfsr_next(value):
    feedback = (value ^ (value >> 2) ^ (value >> 3) ^ (value >> 5)) & 1
    return (value >> 1) | (feedback << 15)


# ----------------------------------------------------------------------------
# Cache
# ----------------------------------------------------------------------------
class Cache:

    def __init__(self):
        self.reset()

    def reset(self):
        self.tags = [[[0] * WAYS for _ in range(SETS)] for _ in range(BANKS)]
        self.data = [[[0] * WAYS for _ in range(SETS)] for _ in range(BANKS)]
        self.lfsr = [LFSR_SEED] * BANKS
        self.regs = {name: 0 for name, _ in REGISTERS}
        self.regs["CTRL"] = 1
        self.regs["STATUS"] = 1 | (MQ_DEPTH << 8)

    def count(self, name, amount=1):
        self.regs[name] = (self.regs[name] + amount) & 0xFFFFFFFF

    def entry(self, bank, row, way):
        return Entry(self.tags[bank][row][way], self.data[bank][row][way])

    # Way updates
    def remove(self, bank, row, way):
        # Valid cleared and vtag bit 0 inverted; the data word is not written
        self.tags[bank][row][way] ^= (1 << 31) | 1

    def write(self, bank, row, way, dom, vtag, kind, frame, head, count, perm):
        tag = tag_word(1, dom, vtag)
        self.tags[bank][row][way] = tag
        self.data[bank][row][way] = data_word(tag, kind, frame, head, count, perm)

    def record_parity(self, bank, row, way):
        self.count("CNT_PARITY")
        self.regs["PARITY_LOC"] = (1 << 31) | (bank << 16) | (row << 8) | way

    def maintenance_check(self, bank, row):
        for way in range(WAYS):
            entry = self.entry(bank, row, way)
            if entry.valid and not entry.parity_good:
                self.record_parity(bank, row, way)
                self.remove(bank, row, way)

    def victim(self, bank, row, avoid=None):
        for way in range(WAYS):
            if not self.entry(bank, row, way).valid:
                return way
        way = self.lfsr[bank] & 3
        self.lfsr[bank] = lfsr_next(self.lfsr[bank])
        if way == avoid:
            way = (way + 1) % WAYS
        return way

    # Cut pages lo..hi of one region out of every way of the domain
    def cut(self, bank, row, dom, vtag, lo, hi):
        for way in range(WAYS):
            entry = self.entry(bank, row, way)
            if not (entry.valid and entry.dom == dom and entry.vtag == vtag):
                continue
            if entry.last() < lo or entry.head > hi:
                continue
            if lo <= entry.head and entry.last() <= hi:
                self.remove(bank, row, way)
                continue
            self.count("CNT_SPLIT")
            keep_low = entry.head < lo
            keep_high = entry.last() > hi
            if keep_low:
                self.write(bank, row, way, dom, vtag, 0, entry.frame, entry.head,
                           lo - entry.head - 1, entry.perm)
            if keep_high:
                upper = way if not keep_low else self.victim(bank, row, avoid=way)
                self.write(bank, row, upper, dom, vtag, 0,
                           entry.frame + (hi + 1 - entry.head), hi + 1,
                           entry.last() - hi - 1, entry.perm)

    # Fill install, section 4.4
    def install(self, dom, page, frame, perm):
        bank, row, vtag, offset = index(dom, page)
        self.maintenance_check(bank, row)
        for way in range(WAYS):
            entry = self.entry(bank, row, way)
            if entry.covers(dom, vtag, offset):
                same = (entry.frame + offset - entry.head == frame and entry.perm == perm)
                if same:
                    return
                self.cut(bank, row, dom, vtag, offset, offset)
                break
        if self.regs["CTRL"] & 1:
            for way in range(WAYS):
                entry = self.entry(bank, row, way)
                if not (entry.valid and entry.kind == 0 and entry.dom == dom
                        and entry.vtag == vtag and entry.perm == perm):
                    continue
                if entry.last() + 1 != offset or entry.frame + entry.count + 1 != frame:
                    continue
                count = entry.count + 1
                kind = 1 if (count == 15 and entry.head == 0 and entry.frame & 15 == 0) else 0
                if kind:
                    self.count("CNT_PROMOTE")
                self.write(bank, row, way, dom, vtag, kind, entry.frame, entry.head, count, perm)
                return
        way = self.victim(bank, row)
        self.write(bank, row, way, dom, vtag, 0, frame, offset, 0, perm)

    # Invalidation, section 5.2
    def invalidate(self, dom, page, pages):
        last = page + pages - 1
        region = page >> 4
        while region <= last >> 4:
            lo = max(page, region << 4) & 15
            hi = min(last, (region << 4) | 15) & 15
            bank, row, vtag, _ = index(dom, region << 4)
            self.maintenance_check(bank, row)
            self.cut(bank, row, dom, vtag, lo, hi)
            region += 1
        self.count("CNT_INV")

    def invalidate_all(self, dom):
        for bank in range(BANKS):
            for row in range(SETS):
                self.maintenance_check(bank, row)
                for way in range(WAYS):
                    entry = self.entry(bank, row, way)
                    if entry.valid and entry.dom == dom:
                        self.remove(bank, row, way)
        self.count("CNT_INV")

    # Lookup read path: returns (hit, fault, perm, pa)
    def read(self, dom, va, typ):
        page = va >> 12
        bank, row, vtag, offset = index(dom, page)
        for way in range(WAYS):
            entry = self.entry(bank, row, way)
            if not entry.covers(dom, vtag, offset):
                continue
            if not entry.parity_good:
                self.record_parity(bank, row, way)
                return None
            frame = entry.frame + offset - entry.head
            return answer(frame, entry.perm, False, typ, va)
        return None


def answer(frame, perm, no_translation, typ, va):
    if no_translation:
        return (2, 0, 0)
    if not (perm >> typ) & 1:
        return (1, perm, 0)
    return (0, perm, (frame << 12) | (va & 0xFFF))


# ----------------------------------------------------------------------------
# Records for the bench
# ----------------------------------------------------------------------------
class Record:
    """One 256-bit line of the hex file; field positions match the bench."""

    FIELDS = {
        "op":        (248, 8),
        "dom":       (240, 8),
        "va":        (192, 48),
        "port":      (191, 1),
        "type":      (189, 2),
        "type2":     (187, 2),
        "count":     (183, 4),
        "all":       (182, 1),
        "frame":     (142, 40),
        "perm":      (138, 4),
        "noxlate":   (137, 1),
        "exp_miss":  (136, 1),
        "exp_fault": (134, 2),
        "exp_perm":  (130, 4),
        "exp_pa":    (78, 52),
        "exp2_fault": (76, 2),
        "exp2_perm": (72, 4),
        "exp2_pa":   (20, 52),
        "tag":       (14, 6),
        "macro":     (240, 8),
        "row":       (232, 8),
        "mask":      (0, 128),
        "address":   (230, 10),
        "compare":   (32, 32),
        "value":     (0, 32),
    }

    def __init__(self, op, **values):
        self.word = 0
        self.set("op", op)
        for name, value in values.items():
            self.set(name, value)

    def set(self, name, value):
        low, width = self.FIELDS[name]
        if value >> width:
            raise ValueError(f"{name} = {value:#x} does not fit {width} bits")
        self.word |= value << low

    def hex(self):
        return f"{self.word:064x}"


# ----------------------------------------------------------------------------
# Case interpreter
# ----------------------------------------------------------------------------
def number(text):
    return int(text.replace("_", ""), 0)


def access_type(text):
    return PERM_BITS[text] if text in PERM_BITS else number(text)


class Case:

    def __init__(self):
        self.cache = Cache()
        self.table = {}
        self.records = []
        self.notes = []

    def walk(self, dom, page):
        return self.table.get((dom, page), (0, 0, True))

    def expect(self, record, result, prefix="exp"):
        fault, perm, pa = result
        record.set(f"{prefix}_fault", fault)
        record.set(f"{prefix}_perm", perm)
        record.set(f"{prefix}_pa", pa)
        if fault:
            self.cache.count("CNT_FAULT")

    def fill(self, dom, page):
        frame, perm, no_translation = self.walk(dom, page)
        self.cache.count("CNT_FILL")
        if not no_translation:
            self.cache.install(dom, page, frame, perm)
        return frame, perm, no_translation

    def note_miss_queue(self, entries):
        self.cache.regs["MQ_HWM"] = max(self.cache.regs["MQ_HWM"], entries)

    def lookup(self, port, dom, va, typ):
        cache = self.cache
        cache.count("CNT_TX" if port else "CNT_RX")
        record = Record(OP_LOOKUP, port=port, dom=dom, va=va, type=typ)
        result = cache.read(dom, va, typ)
        if result is not None:
            cache.count("CNT_HIT")
        else:
            cache.count("CNT_MISS")
            self.note_miss_queue(1)
            frame, perm, no_translation = self.fill(dom, va >> 12)
            result = answer(frame, perm, no_translation, typ, va)
            record.set("exp_miss", 1)
        self.expect(record, result)
        self.records.append(record)
        return result

    def run(self, words):
        command, args = words[0], words[1:]
        cache = self.cache
        if command == "map":
            dom, page, frame, perm = (number(a) for a in args)
            self.table[(dom, page)] = (frame, perm, False)
            self.records.append(Record(OP_MAP, dom=dom, va=page << 12, frame=frame, perm=perm))
        elif command == "unmap":
            dom, page = (number(a) for a in args)
            self.table[(dom, page)] = (0, 0, True)
            self.records.append(Record(OP_MAP, dom=dom, va=page << 12, noxlate=1))
        elif command == "lookup":
            port = 1 if args[0] == "tx" else 0
            self.lookup(port, number(args[1]), number(args[2]), access_type(args[3]))
        elif command == "pair":
            dom, va = number(args[0]), number(args[1])
            types = (access_type(args[2]), access_type(args[3]))
            self.pair(dom, va, types)
        elif command == "inv":
            dom, page, pages = (number(a) for a in args)
            cache.invalidate(dom, page, pages)
            self.records.append(Record(OP_INV, dom=dom, va=page << 12, count=pages - 1))
        elif command == "invall":
            dom = number(args[0])
            cache.invalidate_all(dom)
            self.records.append(Record(OP_INV, dom=dom, all=1))
        elif command == "upset":
            self.upset(number(args[0]), number(args[1]), args[2], number(args[3]))
        elif command == "ctrl":
            value = number(args[0])
            cache.regs["CTRL"] = value & 3
            self.records.append(Record(OP_WRITE, address=0, value=value))
        elif command == "clear":
            name = args[0]
            cache.regs[name] = 0
            self.records.append(Record(OP_WRITE, address=dict(REGISTERS)[name], value=0))
        elif command == "poison":
            self.poison(args)
        elif command == "resetwalk":
            self.reset_walk(args)
        elif command == "badfill":
            tag, dom, page, frame, perm = (number(a) for a in args)
            cache.count("CNT_FILL")
            self.records.append(Record(OP_BADFILL, tag=tag, dom=dom, va=page << 12,
                                       frame=frame, perm=perm))
        elif command == "registers":
            self.check_registers()
        elif command == "read":
            name = args[0]
            self.records.append(Record(OP_READ, address=dict(REGISTERS)[name],
                                       compare=0xFFFFFFFF, value=cache.regs[name]))
        else:
            raise ValueError(f"unknown command {command}")

    # Read and write merged on one walk, each answered with its own type
    def pair(self, dom, va, types):
        cache = self.cache
        cache.count("CNT_RX")
        cache.count("CNT_TX")
        cache.count("CNT_CONFLICT")
        record = Record(OP_PAIR, dom=dom, va=va, type=types[0], type2=types[1])
        if cache.read(dom, va, types[0]) is not None:
            raise ValueError("pair needs a page that misses")
        cache.count("CNT_MISS", 2)
        self.note_miss_queue(2)
        frame, perm, no_translation = self.fill(dom, va >> 12)
        self.expect(record, answer(frame, perm, no_translation, types[0], va))
        self.expect(record, answer(frame, perm, no_translation, types[1], va), "exp2")
        record.set("exp_miss", 1)
        self.records.append(record)

    # Walk poisoned by an invalidation of its page, then walked again
    def poison(self, args):
        cache = self.cache
        port = 1 if args[0] == "tx" else 0
        dom, va, typ = number(args[1]), number(args[2]), access_type(args[3])
        frame, perm = number(args[4]), number(args[5])
        page = va >> 12
        if cache.read(dom, va, typ) is not None:
            raise ValueError("poison needs a page that misses")
        cache.count("CNT_TX" if port else "CNT_RX")
        cache.count("CNT_MISS")
        self.note_miss_queue(1)
        self.table[(dom, page)] = (frame, perm, False)
        cache.invalidate(dom, page, 1)
        cache.count("CNT_FILL")
        self.fill(dom, page)
        record = Record(OP_POISON, port=port, dom=dom, va=va, type=typ, frame=frame,
                        perm=perm, exp_miss=1)
        self.expect(record, answer(frame, perm, False, typ, va))
        self.records.append(record)

    # Walk outstanding across a core reset
    def reset_walk(self, args):
        port = 1 if args[0] == "tx" else 0
        dom, va, typ = number(args[1]), number(args[2]), access_type(args[3])
        if self.cache.read(dom, va, typ) is not None:
            raise ValueError("resetwalk needs a page that misses")
        self.cache.reset()
        self.records.append(Record(OP_RESETWALK, port=port, dom=dom, va=va, type=typ))

    # Single-bit upset of the way that holds a page
    def upset(self, dom, va, word, bit):
        cache = self.cache
        bank, row, vtag, offset = index(dom, va >> 12)
        for way in range(WAYS):
            entry = cache.entry(bank, row, way)
            stored = vtag if entry.valid else vtag ^ 1
            if entry.dom == dom and entry.vtag == stored and entry.head <= offset <= entry.last():
                break
        else:
            raise ValueError(f"no way holds page {va >> 12:#x} of domain {dom}")
        if word == "data":
            cache.data[bank][row][way] ^= 1 << bit
            macro, mask = way, 1 << bit
        else:
            cache.tags[bank][row][way] ^= 1 << bit
            macro, mask = 4, 1 << (32 * way + bit)
        self.notes.append(f"upset bank {bank} set {row:#04x} way {way} {word} bit {bit}")
        self.records.append(Record(OP_UPSET, macro=(bank << 4) | macro, row=row, mask=mask))

    def check_registers(self):
        for name, address in REGISTERS:
            self.records.append(Record(OP_READ, address=address, compare=0xFFFFFFFF,
                                       value=self.cache.regs[name]))


def translate(source, target):
    case = Case()
    with open(source) as text:
        for number_of_line, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            try:
                case.run(words)
            except (ValueError, KeyError, IndexError) as error:
                sys.exit(f"{source}:{number_of_line}: {error}")
    case.check_registers()
    case.records.append(Record(OP_END))
    with open(target, "w") as hexfile:
        hexfile.write(f"// generated by model/kmtt_model.py from {source}; do not edit\n")
        for note in case.notes:
            hexfile.write(f"// {note}\n")
        for record in case.records:
            hexfile.write(record.hex() + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: kmtt_model.py CASE.txt CASE.hex")
    translate(sys.argv[1], sys.argv[2])
