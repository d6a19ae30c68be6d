
import pathlib
import re

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "cbt_pkg.sv"

WAYS = 4
KEY_BITS = 44
DATA_BITS = 120
STASH_SLOTS = 8
STASH_RESIDENTS_MAX = 6
WALK_MOVES_MAX = 8

LEARNED = 1
MOVED = 2
AGED_OUT = 3
INSERT_FAILED = 4
UNCORRECTABLE = 5

KIND_DHCP = 0
KIND_ARP = 1
KIND_ROAM = 2

MASK44 = (1 << 44) - 1


# TABLE SIZE

def package_way_entries(path=PACKAGE):
    match = re.search(r"parameter\s+int\s+WAY_ENTRIES\s*=\s*(\d+)\s*;", pathlib.Path(path).read_text())
    if not match:
        raise ValueError(f"no WAY_ENTRIES in {path}")
    return int(match.group(1))


def set_way_entries(entries):
    global WAY_ENTRIES, INDEX_BITS
    if entries < 512 or entries > 1536 or entries % 256:
        raise ValueError(f"WAY_ENTRIES {entries} is not 512 to 1536 in steps of 256")
    WAY_ENTRIES = entries
    INDEX_BITS = (entries - 1).bit_length()


set_way_entries(package_way_entries())


# H3 HASH

def _hash_rows():
    rows = []
    state = 0x2545F491
    for _ in range(WAYS * KEY_BITS):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        rows.append(state & 0xFFFF)
    return [rows[w * KEY_BITS:(w + 1) * KEY_BITS] for w in range(WAYS)]


HASH_ROWS = _hash_rows()


def hash16(way, key):
    value = 0
    for bit in range(KEY_BITS):
        if (key >> bit) & 1:
            value ^= HASH_ROWS[way][bit]
    return value


def index(way, key):
    value = hash16(way, key) & ((1 << INDEX_BITS) - 1)
    if value >= WAY_ENTRIES:
        value -= WAY_ENTRIES
    return value


def make_key(vlan, ipv4):
    return ((vlan & 0xFFF) << 32) | (ipv4 & 0xFFFFFFFF)


def collision_basis():
    """Basis of the keys whose low INDEX_BITS hash bits are zero in every way, so they share every folded index too."""
    rows = []
    for way in range(WAYS):
        for bit in range(INDEX_BITS):
            row = 0
            for k in range(KEY_BITS):
                if (HASH_ROWS[way][k] >> bit) & 1:
                    row |= 1 << k
            rows.append(row)

    # row reduction over GF(2)
    pivots = []
    reduced = []
    for row in rows:
        for pivot, prow in zip(pivots, reduced):
            if (row >> pivot) & 1:
                row ^= prow
        if row == 0:
            continue
        pivot = row.bit_length() - 1
        for i, prow in enumerate(reduced):
            if (prow >> pivot) & 1:
                reduced[i] = prow ^ row
        pivots.append(pivot)
        reduced.append(row)

    free = [k for k in range(KEY_BITS) if k not in pivots]
    basis = []
    for f in free:
        vector = 1 << f
        for pivot, prow in zip(pivots, reduced):
            if (prow >> f) & 1:
                vector |= 1 << pivot
        basis.append(vector)
    return basis


# SEC-DED (128,120)

def _positions():
    positions = []
    position = 2
    for _ in range(DATA_BITS):
        position += 1
        if position & (position - 1) == 0:
            position += 1
        positions.append(position)
    return positions


POSITIONS = _positions()


def _parity(value):
    return bin(value).count("1") & 1


def secded_check(data):
    check = 0
    for i in range(7):
        bit = 0
        for j, position in enumerate(POSITIONS):
            if (position >> i) & 1 and (data >> j) & 1:
                bit ^= 1
        check |= bit << i
    overall = _parity(data) ^ _parity(check & 0x7F)
    return check | (overall << 7)


def secded_decode(data, check):
    """Return (status, data) with status 'clean', 'sbe' or 'dbe'."""
    syndrome = (secded_check(data) ^ check) & 0x7F
    error = _parity(data) ^ _parity(check)
    if syndrome == 0 and error == 0:
        return "clean", data
    if error == 1:
        if syndrome in POSITIONS:
            data ^= 1 << POSITIONS.index(syndrome)
        return "sbe", data
    return "dbe", data


# ENTRY LAYOUT

def pack_entry(key, mac, tag, ap, age):
    return (age << 118) | (ap << 108) | (tag << 92) | (mac << 44) | key


def unpack_entry(data):
    return {
        "key": data & MASK44,
        "mac": (data >> 44) & ((1 << 48) - 1),
        "tag": (data >> 92) & 0xFFFF,
        "ap": (data >> 108) & 0x3FF,
        "age": (data >> 118) & 0x3,
    }


# SNOOP FRAMES

def _put(frame, offset, value, length):
    for n in range(length):
        if offset + n < len(frame):
            frame[offset + n] = (value >> (8 * (length - 1 - n))) & 0xFF


def frame_base(rng, vlan, ethertype, dst_mac=None, tpid=0x8100):
    frame = bytearray(rng.getrandbits(8) for _ in range(64))
    _put(frame, 0, dst_mac if dst_mac is not None else rng.getrandbits(48), 6)
    _put(frame, 6, rng.getrandbits(48), 6)
    _put(frame, 12, tpid, 2)
    _put(frame, 14, (rng.getrandbits(4) << 12) | vlan, 2)
    _put(frame, 16, ethertype, 2)
    return frame


def frame_arp(rng, vlan, ipv4, mac):
    frame = frame_base(rng, vlan, 0x0806)
    _put(frame, 18, 0x0001_0800_0604_0001, 8)
    _put(frame, 26, mac, 6)
    _put(frame, 32, ipv4, 4)
    return frame


def frame_ipv4_udp(rng, vlan, ihl, dst_ip, port, dst_mac=None, version=4, protocol=17):
    frame = frame_base(rng, vlan, 0x0800, dst_mac)
    frame[18] = (version << 4) | ihl
    frame[27] = protocol
    _put(frame, 34, dst_ip, 4)
    udp = 18 + 4 * ihl
    _put(frame, udp, 67, 2)
    _put(frame, udp + 2, port, 2)
    return frame


def frame_dhcp(rng, vlan, ihl, ipv4, mac, **faults):
    return frame_ipv4_udp(rng, vlan, ihl, ipv4, faults.pop("port", 68), dst_mac=mac, **faults)


def frame_roam(rng, vlan, ihl, ipv4, mac, ap, **faults):
    frame = frame_ipv4_udp(rng, vlan, ihl, rng.getrandbits(32), faults.pop("port", 5246), **faults)
    payload = 18 + 4 * ihl + 8
    _put(frame, payload, (rng.getrandbits(6) << 10) | ap, 2)
    _put(frame, payload + 2, mac, 6)
    _put(frame, payload + 8, ipv4, 4)
    return frame


def _field(frame, offset, length):
    return int.from_bytes(frame[offset:offset + length], "big")


def extract(frame, meta):
    """Return ('event', key, mac, ap), ('malformed',) or ('truncated',)."""
    kind = (meta >> 10) & 3
    if kind == 3 or _field(frame, 12, 2) != 0x8100:
        return ("malformed",)
    vlan = _field(frame, 14, 2) & 0xFFF
    ethertype = _field(frame, 16, 2)

    if kind == KIND_ARP:
        if ethertype != 0x0806:
            return ("malformed",)
        return ("event", make_key(vlan, _field(frame, 32, 4)), _field(frame, 26, 6), meta & 0x3FF)

    if ethertype != 0x0800 or frame[18] >> 4 != 4 or frame[18] & 15 < 5 or frame[27] != 17:
        return ("malformed",)
    udp = 18 + 4 * (frame[18] & 15)
    if udp + 3 > 63:
        return ("truncated",)
    port = _field(frame, udp + 2, 2)

    if kind == KIND_DHCP:
        if port != 68:
            return ("malformed",)
        return ("event", make_key(vlan, _field(frame, 34, 4)), _field(frame, 0, 6), meta & 0x3FF)

    payload = udp + 8
    if payload + 11 > 63:
        return ("truncated",)
    if port != 5246:
        return ("malformed",)
    ap = _field(frame, payload, 2) & 0x3FF
    return ("event", make_key(vlan, _field(frame, payload + 8, 4)), _field(frame, payload + 2, 6), ap)


# TABLE SEMANTICS

class Table:
    """Bindings in four ways and an eight-slot stash, one operation at a time."""

    def __init__(self):
        self.ways = [dict() for _ in range(WAYS)]     # index -> entry dict with 'hit'
        self.stash = [None] * STASH_SLOTS                # entry dict with 'resident', 'hit'
        self.walk_counter = 0
        self.notes = []

    def _note(self, kind, key, way=0, idx=0, in_stash=False):
        self.notes.append({"type": kind, "key": key, "way": way, "index": idx, "stash": in_stash})

    def find(self, key):
        for slot, entry in enumerate(self.stash):
            if entry is not None and entry["key"] == key:
                return ("stash", slot)
        for way in range(WAYS):
            entry = self.ways[way].get(index(way, key))
            if entry is not None and entry["key"] == key:
                return ("way", way)
        return None

    def lookup(self, key):
        place = self.find(key)
        if place is None:
            return None
        if place[0] == "stash":
            entry = self.stash[place[1]]
        else:
            entry = self.ways[place[1]][index(place[1], key)]
        entry["hit"] = True
        return entry["tag"], entry["ap"]

    def residents(self):
        return [slot for slot, entry in enumerate(self.stash) if entry is not None and entry["resident"]]

    def learn(self, key, mac, tag, ap, notify=True):
        new = {"key": key, "mac": mac, "tag": tag, "ap": ap, "age": 3, "hit": False}
        place = self.find(key)
        if place is not None:
            if place[0] == "stash":
                old = self.stash[place[1]]
                location = (0, place[1], True)
            else:
                old = self.ways[place[1]][index(place[1], key)]
                location = (place[1], index(place[1], key), False)
            changed = old["tag"] != tag or old["ap"] != ap
            old.update(mac=mac, tag=tag, ap=ap, age=3)
            if place[0] == "way":
                old["hit"] = False
            if changed and notify:
                self._note(MOVED, key, *location)
            return "moved" if changed else "same"

        for way in range(WAYS):
            if index(way, key) not in self.ways[way]:
                self.ways[way][index(way, key)] = new
                if notify:
                    self._note(LEARNED, key, way, index(way, key))
                return "learned"

        free = [slot for slot, entry in enumerate(self.stash) if entry is None]
        if len(free) < 2 or len(self.residents()) >= STASH_RESIDENTS_MAX:
            if notify:
                self._note(INSERT_FAILED, key)
            return "failed"

        way = self.walk_counter
        self.walk_counter = (self.walk_counter + 1) & 3
        if notify:
            self._note(LEARNED, key, way, index(way, key))
        self._walk(new, way, free[0])
        return "learned"

    def _walk(self, entry, way, slot):
        """Place entry in way, then walk the victims, using stash slot 'slot' for the first."""
        moves = 0
        while True:
            idx = index(way, entry["key"])
            victim = self.ways[way][idx]
            self.stash[slot] = dict(victim, resident=False)
            entry = dict(entry)
            entry.pop("resident", None)
            entry["hit"] = False
            self.ways[way][idx] = entry
            moves += 1

            victim = self.stash[slot]
            for other in range(WAYS):
                if other != way and index(other, victim["key"]) not in self.ways[other]:
                    placed = dict(victim, hit=False)
                    placed.pop("resident")
                    self.ways[other][index(other, victim["key"])] = placed
                    self.stash[slot] = None
                    return True
            if moves >= WALK_MOVES_MAX:
                self.stash[slot]["resident"] = True
                return False
            nxt = (way + 1) % 4
            entry = self.stash[slot]
            self.stash[slot] = None
            free = [s for s, e in enumerate(self.stash) if e is None]
            slot = free[0]
            way = nxt

    def retry_resident(self):
        residents = self.residents()
        if not residents:
            return False
        slot = residents[0]
        entry = self.stash[slot]
        for way in range(WAYS):
            if index(way, entry["key"]) not in self.ways[way]:
                placed = dict(entry, hit=False)
                placed.pop("resident")
                self.ways[way][index(way, entry["key"])] = placed
                self.stash[slot] = None
                return True
        self.stash[slot] = None
        way = self.walk_counter
        self.walk_counter = (self.walk_counter + 1) & 3
        return self._walk(entry, way, slot)

    def delete(self, key):
        place = self.find(key)
        if place is None:
            return False
        if place[0] == "stash":
            self.stash[place[1]] = None
        else:
            del self.ways[place[1]][index(place[1], key)]
        return True

    def age_tick(self):
        """One sweep: refresh hit entries, count down the rest, remove those at zero."""
        for way in range(WAYS):
            for idx in sorted(self.ways[way]):
                entry = self.ways[way][idx]
                if entry["hit"]:
                    entry.update(age=3, hit=False)
                elif entry["age"] > 0:
                    entry["age"] -= 1
                else:
                    del self.ways[way][idx]
                    self._note(AGED_OUT, entry["key"], way, idx)
        for slot, entry in enumerate(self.stash):
            if entry is None:
                continue
            if entry["hit"]:
                entry.update(age=3, hit=False)
            elif entry["age"] > 0:
                entry["age"] -= 1
            else:
                self.stash[slot] = None
                self._note(AGED_OUT, entry["key"], 0, slot, True)

    def occupancy(self):
        return sum(len(way) for way in self.ways) + sum(entry is not None for entry in self.stash)


def notification_word(note):
    return ((note["type"] << 60) | (int(note["stash"]) << 59) | (note["way"] << 57)
            | (note["index"] << 46) | (note["key"] if note["type"] != UNCORRECTABLE else 0))
