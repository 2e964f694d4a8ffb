#!/usr/bin/env python3
# ============================================================================
# tpe_ref.py : transaction-level reference model of the engine
# ============================================================================

import argparse
import bisect
import os
import sys
from collections import Counter as Tally, namedtuple

# ============================================================================
# Sizes and field positions
# ============================================================================

NUM_SLICES    = 4
MSG_SLOTS     = 256
COUNTERS      = 256
STORE_ENTRIES = 64
NUM_BANKS     = 4
BANK_BITS     = 256 // NUM_BANKS
COUNT_MAX     = 0xFFFFF
MAX_PACKETS   = 256
WORD_MASK     = 0xFFFFFFFF

IDLE = 0
OPEN = 1
DONE = 2

NEWER = 1
EQUAL = 0
OLDER = -1

KIND_END     = 0
KIND_ARRIVAL = 1
KIND_POST    = 2
KIND_DRAIN   = 3
KIND_WRITE   = 4

ADDR_ID          = 0x0000
ADDR_STATUS      = 0x0004
ADDR_ARRIVALS    = 0x0010
ADDR_POSTS       = 0x0014
ADDR_COMPLETIONS = 0x0018
ADDR_RELEASES    = 0x001C
ADDR_SLICE_BASE  = 0x0100
ADDR_COUNT_BASE  = 0x2000
# ID: bits 31:8 name the engine and bits 7:0 give its revision, which a
# metal-only revision may change. Case files leave the revision byte at 0
# (ID_REVISION_MASK): the bench takes it from the design file.
ID_NAME          = 0x545045
ID_REVISION      = 0x05
ID_REVISION_MASK = 0xFF
ID_VALUE         = ID_NAME << 8 | ID_REVISION
STATUS_READY     = 0x1

SLICE_STATUS_NAMES = ("DUPLICATES", "STALE", "ERRORS", "ABORTS")

Arrival = namedtuple("Arrival", "msg_id gen pkt count ctr tag")
Descriptor = namedtuple("Descriptor", "counter_id threshold")


class CreditError(Exception):
    pass


class BusError(Exception):
    pass


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


# ============================================================================
# Formats
# ============================================================================

def decode_arrival(data):
    return Arrival(msg_id=field(data, 0, 10),
                   gen=field(data, 10, 8),
                   pkt=field(data, 18, 8),
                   count=field(data, 26, 9),
                   ctr=field(data, 35, 8),
                   tag=field(data, 43, 16))


def encode_arrival(msg_id, gen, pkt, count, ctr, tag, unused=0):
    return ((msg_id & 0x3FF)
            | (gen & 0xFF) << 10
            | (pkt & 0xFF) << 18
            | (count & 0x1FF) << 26
            | (ctr & 0xFF) << 35
            | (tag & 0xFFFF) << 43
            | (unused & ((1 << 69) - 1)) << 59)


def decode_descriptor(data):
    return Descriptor(counter_id=field(data, 0, 10), threshold=field(data, 10, 20))


def encode_descriptor(counter_id, threshold, payload=0):
    return ((counter_id & 0x3FF)
            | (threshold & COUNT_MAX) << 10
            | (payload & ((1 << 226) - 1)) << 30)


def encode_completion(msg_id, gen, counter_id, tag, count, aborted, received):
    return ((msg_id & 0x3FF)
            | (gen & 0xFF) << 10
            | (counter_id & 0x3FF) << 18
            | (tag & 0xFFFF) << 28
            | (count & 0x1FF) << 44
            | (aborted & 1) << 53
            | (received & 0x1FF) << 54)


def decode_completion(word):
    return {"msg_id": field(word, 0, 10),
            "gen": field(word, 10, 8),
            "counter_id": field(word, 18, 10),
            "tag": field(word, 28, 16),
            "count": field(word, 44, 9),
            "aborted": field(word, 53, 1),
            "received": field(word, 54, 9)}


def compare_generation(gen, stored):
    difference = (gen - stored) % 256
    if difference == 0:
        return EQUAL
    if difference <= 127:
        return NEWER
    return OLDER


def count_address(counter_id):
    return ADDR_COUNT_BASE + 8 * counter_id


def threshold_address(counter_id):
    return ADDR_COUNT_BASE + 8 * counter_id + 4


def slice_status_address(slice_index, which):
    return ADDR_SLICE_BASE + 0x10 * slice_index + 4 * which


# ============================================================================
# Slice state
# ============================================================================

class Slot:

    def __init__(self):
        self.state = IDLE
        self.gen = 0
        self.expected = 0
        self.received = 0
        self.ctr = 0
        self.tag = 0
        self.bitmap = 0

    def word(self):
        word_valid = 0
        for bank in range(NUM_BANKS):
            if field(self.bitmap, bank * BANK_BITS, BANK_BITS):
                word_valid |= 1 << bank
        return (self.state
                | self.gen << 2
                | self.expected << 10
                | self.received << 19
                | self.ctr << 28
                | self.tag << 36
                | word_valid << 52)


class Counter:

    def __init__(self):
        self.count = 0
        self.overflow = 0
        self.pending = []

    def threshold_register(self):
        if not self.pending:
            return 0
        return self.pending[0][0] | 1 << 31

    def count_register(self):
        return self.count | self.overflow << 20


class Slice:

    def __init__(self, index):
        self.index = index
        self.slots = [Slot() for _ in range(MSG_SLOTS)]
        self.counters = [Counter() for _ in range(COUNTERS)]
        self.store = [None] * STORE_ENTRIES
        self.free = list(range(STORE_ENTRIES - 1, -1, -1))
        self.post_sequence = 0
        self.arrivals = 0
        self.events = 0
        self.duplicates = 0
        self.stale = 0
        self.errors = 0
        self.aborts = 0

    def occupancy(self):
        return STORE_ENTRIES - len(self.free)

    def status(self, which):
        return (self.duplicates, self.stale, self.errors, self.aborts)[which] & WORD_MASK


# ============================================================================
# Engine
# ============================================================================

class Engine:

    def __init__(self):
        self.slices = [Slice(index) for index in range(NUM_SLICES)]
        self.arrivals = 0
        self.posts = 0
        self.completions = 0
        self.releases = 0
        self.events = []
        self.released = []
        self.outcomes = Tally()

        # Credit and ordering checks
        self.peak_store = [0] * NUM_SLICES
        self.store_bound = [0] * NUM_SLICES
        self.segment_start = [0] * NUM_SLICES
        self.segment_posts = [0] * NUM_SLICES
        self.segment_changed = set()
        self.segment_thresholds = []
        self.segment_traffic = False
        self.segment_writes = False
        self.records = 0
        self.drained = True
        self.hazards = []

    # Arrivals

    def arrival(self, data):
        self.arrivals += 1
        self.segment_traffic = True
        self.drained = False
        arrival = decode_arrival(data)
        slice_ = self.slices[arrival.msg_id >> 8]
        slice_.arrivals += 1
        slot = slice_.slots[arrival.msg_id & 0xFF]

        error = self._field_error(arrival, slot)
        if error:
            slice_.errors += 1
            self.outcomes[error] += 1
            return

        if slot.state == IDLE:
            self.outcomes["idle slot opened"] += 1
            self._open(slice_, slot, arrival)
            return

        order = compare_generation(arrival.gen, slot.gen)
        if order != EQUAL and (arrival.gen < slot.gen) == (order == NEWER):
            self.outcomes["%s generation across the wrap" % ("newer" if order == NEWER else "older")] += 1

        if slot.state == OPEN and order == EQUAL:
            if slot.bitmap >> arrival.pkt & 1:
                slice_.duplicates += 1
                self.outcomes["duplicate"] += 1
                return
            slot.bitmap |= 1 << arrival.pkt
            slot.received += 1
            if slot.received == slot.expected:
                self._complete(slice_, arrival.msg_id, slot)
            return

        # A resent packet of a completed message, with its fields
        if slot.state == DONE and order == EQUAL:
            slice_.duplicates += 1
            self.outcomes["duplicate on done slot"] += 1
            return

        if order != NEWER:
            slice_.stale += 1
            self.outcomes["stale on %s slot" % ("open" if slot.state == OPEN else "done")] += 1
            return

        if slot.state == OPEN:
            self._send_event(slice_, arrival.msg_id, slot, aborted=1)
            slice_.aborts += 1
            self.outcomes["open message aborted"] += 1
            if arrival.count == 1:
                self.outcomes["abort and one-packet completion"] += 1
        else:
            self.outcomes["done slot reopened"] += 1
        self._open(slice_, slot, arrival)

    def _field_error(self, arrival, slot):
        if arrival.count == 0:
            return "error: count 0"
        if arrival.count > MAX_PACKETS:
            return "error: count above 256"
        if arrival.pkt >= arrival.count:
            return "error: packet at or above count"
        # A done slot compares its fields as an open one does
        if slot.state != IDLE and compare_generation(arrival.gen, slot.gen) == EQUAL:
            message = "open" if slot.state == OPEN else "completed"
            for name, value, expected in (("count", arrival.count, slot.expected),
                                          ("ctr", arrival.ctr, slot.ctr),
                                          ("tag", arrival.tag, slot.tag)):
                if value != expected:
                    return "error: %s differs from the %s message" % (name, message)
        return None

    def _open(self, slice_, slot, arrival):
        slot.state = OPEN
        slot.gen = arrival.gen
        slot.expected = arrival.count
        slot.received = 1
        slot.ctr = arrival.ctr
        slot.tag = arrival.tag
        slot.bitmap = 1 << arrival.pkt
        if slot.expected == 1:
            self._complete(slice_, arrival.msg_id, slot)

    def _complete(self, slice_, msg_id, slot):
        self.outcomes["message completed"] += 1
        slot.state = DONE
        self._send_event(slice_, msg_id, slot, aborted=0)
        self._increment(slice_, slot.ctr)

    def _send_event(self, slice_, msg_id, slot, aborted):
        counter_id = slice_.index << 8 | slot.ctr
        self.events.append(encode_completion(msg_id, slot.gen, counter_id, slot.tag,
                                             slot.expected, aborted, slot.received))
        # Aborted events count in ABORTS alone
        if not aborted:
            self.completions += 1
        slice_.events += 1

    # Counter changes

    def _increment(self, slice_, ctr):
        counter = slice_.counters[ctr]
        if counter.count == COUNT_MAX:
            counter.overflow = 1
        else:
            counter.count += 1
        self.segment_changed.add(slice_.index << 8 | ctr)
        self._release_met(slice_, counter)

    def post(self, data):
        self.posts += 1
        self.segment_traffic = True
        self.drained = False
        descriptor = decode_descriptor(data)
        slice_ = self.slices[descriptor.counter_id >> 8]
        if not slice_.free:
            raise CreditError("post %d finds the store of slice %d full"
                              % (self.posts, slice_.index))

        entry = slice_.free.pop()
        slice_.store[entry] = data
        counter = slice_.counters[descriptor.counter_id & 0xFF]
        bisect.insort(counter.pending, (descriptor.threshold, slice_.post_sequence, entry))
        slice_.post_sequence += 1

        self.segment_posts[slice_.index] += 1
        self.segment_thresholds.append((self.posts, descriptor.counter_id, descriptor.threshold))
        occupancy = slice_.occupancy()
        self.peak_store[slice_.index] = max(self.peak_store[slice_.index], occupancy)
        self._release_met(slice_, counter)

    def write_count(self, counter_id, value):
        if self.segment_traffic:
            self.hazards.append("record %d: COUNT write without a drain before it" % self.records)
        self.segment_writes = True
        self.drained = False
        slice_ = self.slices[counter_id >> 8]
        counter = slice_.counters[counter_id & 0xFF]
        counter.count = value & COUNT_MAX
        counter.overflow = value >> 20 & 1
        self._release_met(slice_, counter)

    def _release_met(self, slice_, counter):
        while counter.pending and counter.count >= counter.pending[0][0]:
            entry = counter.pending.pop(0)[2]
            self.released.append(slice_.store[entry])
            slice_.store[entry] = None
            slice_.free.append(entry)
            self.releases += 1

    # Drains and ordering hazards

    def drain(self):
        # A post whose threshold is met in the segment where its counter also
        # counts can leave before or after that counter's other releases,
        # depending on how the two drivers interleave.
        for number, counter_id, threshold in self.segment_thresholds:
            count = self.slices[counter_id >> 8].counters[counter_id & 0xFF].count
            if counter_id in self.segment_changed and threshold <= count:
                self.hazards.append("post %d: threshold %d on counter %d is met in the"
                                    " segment that counts it" % (number, threshold, counter_id))
        for index, slice_ in enumerate(self.slices):
            bound = self.segment_start[index] + self.segment_posts[index]
            self.store_bound[index] = max(self.store_bound[index], bound)
            self.segment_start[index] = slice_.occupancy()
            self.segment_posts[index] = 0
        self.segment_changed = set()
        self.segment_thresholds = []
        self.segment_traffic = False
        self.segment_writes = False
        self.drained = True

    def _check_traffic_after_write(self, kind):
        if self.segment_writes and kind in (KIND_ARRIVAL, KIND_POST):
            self.hazards.append("record %d: traffic after a COUNT write without a drain"
                                % self.records)

    def apply(self, kind, arg, data):
        self.records += 1
        self._check_traffic_after_write(kind)
        if kind == KIND_ARRIVAL:
            self.arrival(data & ((1 << 128) - 1))
        elif kind == KIND_POST:
            self.post(data)
        elif kind == KIND_DRAIN:
            self.drain()
        elif kind == KIND_WRITE:
            self.write_count(arg & 0x3FF, data & 0x1FFFFF)
        elif kind != KIND_END:
            raise ValueError("record %d has unknown kind %d" % (self.records, kind))

    def run(self, records):
        for kind, arg, data in records:
            self.apply(kind, arg, data)
            if kind == KIND_END:
                break
        if not self.drained:
            self.hazards.append("the stimulus does not end with a drain")
            self.drain()

    # Registers

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_STATUS:
            return STATUS_READY
        totals = {ADDR_ARRIVALS: self.arrivals,
                  ADDR_POSTS: self.posts,
                  ADDR_COMPLETIONS: self.completions,
                  ADDR_RELEASES: self.releases}
        if address in totals:
            return totals[address] & WORD_MASK
        if ADDR_SLICE_BASE <= address < ADDR_SLICE_BASE + 0x10 * NUM_SLICES and address % 4 == 0:
            offset = address - ADDR_SLICE_BASE
            return self.slices[offset >> 4].status(offset >> 2 & 3)
        if ADDR_COUNT_BASE <= address < ADDR_COUNT_BASE + 8 * NUM_SLICES * COUNTERS and address % 4 == 0:
            counter_id = (address - ADDR_COUNT_BASE) >> 3
            counter = self.counter(counter_id)
            if address & 4:
                return counter.threshold_register()
            return counter.count_register()
        raise BusError("no register at 0x%04x" % address)

    def write(self, address, value):
        if ADDR_COUNT_BASE <= address < ADDR_COUNT_BASE + 8 * NUM_SLICES * COUNTERS and address % 8 == 0:
            self.write_count((address - ADDR_COUNT_BASE) >> 3, value & 0x1FFFFF)
            return
        raise BusError("no writable register at 0x%04x" % address)

    def counter(self, counter_id):
        return self.slices[counter_id >> 8].counters[counter_id & 0xFF]

    def register_addresses(self, counter_ids):
        # The slice status counters, which release 1.1 changed, come first, so
        # that a miscount is the first difference that a case file shows
        addresses = []
        for index in range(NUM_SLICES):
            addresses += [slice_status_address(index, which) for which in range(4)]
        addresses += [ADDR_ID, ADDR_STATUS, ADDR_ARRIVALS, ADDR_POSTS,
                      ADDR_COMPLETIONS, ADDR_RELEASES]
        for counter_id in sorted(counter_ids):
            addresses += [count_address(counter_id), threshold_address(counter_id)]
        return addresses


# ============================================================================
# Case files
# ============================================================================

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


def split_record(word):
    return word >> 284, field(word, 256, 28), field(word, 0, 256)


def join_record(kind, arg, data):
    return kind << 284 | (arg & 0xFFFFFFF) << 256 | data


def read_stimulus(path):
    return [split_record(word) for word in read_hex(path)]


def touched_counters(records):
    counter_ids = set()
    for kind, arg, data in records:
        if kind == KIND_ARRIVAL:
            arrival = decode_arrival(data)
            counter_ids.add((arrival.msg_id >> 8) << 8 | arrival.ctr)
        elif kind == KIND_POST:
            counter_ids.add(decode_descriptor(data).counter_id)
        elif kind == KIND_WRITE:
            counter_ids.add(arg & 0x3FF)
    return counter_ids


def case_file_value(address, value):
    # The ID's revision byte is left to the bench
    if address == ADDR_ID:
        return value & ~ID_REVISION_MASK & 0xFFFFFFFF
    return value


def expected_outputs(engine, records):
    counter_ids = touched_counters(records)
    for index in range(NUM_SLICES):
        counter_ids.add(index << 8)
        counter_ids.add(index << 8 | 0xFF)
    registers = [(address, case_file_value(address, engine.read(address)))
                 for address in engine.register_addresses(counter_ids)]
    return {"cpl": ["%016x" % word for word in engine.events],
            "rel": ["%064x" % word for word in engine.released],
            "regs": ["%04x%08x" % pair for pair in registers]}


# ============================================================================
# Command line
# ============================================================================

def case_path(case):
    if case.endswith(".stim.hex"):
        return case[:-len(".stim.hex")]
    if os.sep in case:
        return case
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    return os.path.join(root, "tests", "cases", case)


def summarize(case):
    base = case_path(case)
    records = read_stimulus(base + ".stim.hex")
    engine = Engine()
    engine.run(records)

    kinds = [record[0] for record in records]
    aborted = sum(decode_completion(word)["aborted"] for word in engine.events)
    print("case         %s" % os.path.basename(base))
    print("records      %d (arrivals %d, posts %d, drains %d, COUNT writes %d)"
          % (len(records), kinds.count(KIND_ARRIVAL), kinds.count(KIND_POST),
             kinds.count(KIND_DRAIN), kinds.count(KIND_WRITE)))
    print("events       %d (aborted %d, COMPLETIONS %d)" % (len(engine.events), aborted, engine.completions))
    print("releases     %d" % engine.releases)
    print()
    print("outcome                                          count")
    for name in sorted(engine.outcomes):
        print("%-45s %8d" % (name, engine.outcomes[name]))
    print()
    print("slice  arrivals  events  duplicates  stale  errors  aborts  store peak  store bound  stored")
    for slice_ in engine.slices:
        print("%5d  %8d  %6d  %10d  %5d  %6d  %6d  %10d  %11d  %6d"
              % (slice_.index, slice_.arrivals, slice_.events, slice_.duplicates,
                 slice_.stale, slice_.errors, slice_.aborts,
                 engine.peak_store[slice_.index], engine.store_bound[slice_.index],
                 slice_.occupancy()))
    print()

    failed = False
    for hazard in engine.hazards:
        print("HAZARD %s" % hazard)
        failed = True

    expected = expected_outputs(engine, records)
    for suffix in ("cpl", "rel", "regs"):
        path = "%s.%s.hex" % (base, suffix)
        if not os.path.exists(path):
            print("%-5s expected file missing" % suffix)
            failed = True
            continue
        committed = read_hex(path)
        model = [int(line, 16) for line in expected[suffix]]
        if suffix == "rel":
            committed = sorted(committed)
            model = sorted(model)
        same = committed == model
        print("%-5s %d lines, %s" % (suffix, len(committed), "match" if same else "DIFFER"))
        failed |= not same
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Run a case through the reference model.")
    parser.add_argument("case", help="case name in tests/cases, or a path without .stim.hex")
    arguments = parser.parse_args()
    return summarize(arguments.case)


if __name__ == "__main__":
    sys.exit(main())
