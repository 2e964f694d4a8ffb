# ============================================================================
# test_tpe_ref.py : unit tests of the reference model
# ============================================================================

import unittest

import tpe_ref
from tpe_ref import (Engine, encode_arrival, encode_descriptor, decode_completion,
                     compare_generation, IDLE, OPEN, DONE, NEWER, EQUAL, OLDER)


def arrive(engine, msg_id, gen, pkt, count, ctr=0, tag=0, unused=0):
    before = len(engine.events)
    engine.arrival(encode_arrival(msg_id, gen, pkt, count, ctr, tag, unused))
    return [decode_completion(word) for word in engine.events[before:]]


def post(engine, counter_id, threshold, payload=0):
    before = len(engine.released)
    descriptor = encode_descriptor(counter_id, threshold, payload)
    engine.post(descriptor)
    return engine.released[before:]


def thresholds(descriptors):
    return [tpe_ref.decode_descriptor(word).threshold for word in descriptors]


def payloads(descriptors):
    return [word >> 30 for word in descriptors]


def complete_one(engine, msg_id, gen, ctr):
    return arrive(engine, msg_id, gen, 0, 1, ctr)


# ============================================================================
# Outcome table
# ============================================================================

class OutcomeTable(unittest.TestCase):

    def setUp(self):
        self.engine = Engine()
        self.slice = self.engine.slices[1]
        self.msg_id = 0x105
        self.slot = self.slice.slots[5]

    def test_idle_opens_with_any_generation(self):
        for gen in (0, 77, 255):
            engine = Engine()
            events = arrive(engine, 0x105, gen, 3, 4, ctr=9, tag=0xBEEF)
            slot = engine.slices[1].slots[5]
            self.assertEqual(events, [])
            self.assertEqual((slot.state, slot.gen, slot.expected, slot.received, slot.ctr, slot.tag),
                             (OPEN, gen, 4, 1, 9, 0xBEEF))
            self.assertEqual(slot.bitmap, 1 << 3)

    def test_open_equal_bit_clear_counts(self):
        arrive(self.engine, self.msg_id, 4, 0, 3)
        arrive(self.engine, self.msg_id, 4, 2, 3)
        self.assertEqual((self.slot.state, self.slot.received), (OPEN, 2))
        events = arrive(self.engine, self.msg_id, 4, 1, 3, ctr=0)
        self.assertEqual(self.slot.state, DONE)
        self.assertEqual(len(events), 1)
        self.assertEqual(events[0]["aborted"], 0)
        self.assertEqual(events[0]["received"], 3)
        self.assertEqual(self.slice.counters[0].count, 1)

    def test_open_equal_bit_set_is_duplicate(self):
        arrive(self.engine, self.msg_id, 4, 1, 3)
        events = arrive(self.engine, self.msg_id, 4, 1, 3)
        self.assertEqual(events, [])
        self.assertEqual(self.slot.received, 1)
        self.assertEqual((self.slice.duplicates, self.slice.stale), (1, 0))

    def test_open_newer_aborts_and_opens(self):
        arrive(self.engine, self.msg_id, 4, 0, 3, ctr=2, tag=0x11)
        arrive(self.engine, self.msg_id, 4, 1, 3, ctr=2, tag=0x11)
        events = arrive(self.engine, self.msg_id, 5, 7, 8, ctr=3, tag=0x22)
        self.assertEqual(len(events), 1)
        self.assertEqual(events[0], {"msg_id": 0x105, "gen": 4, "counter_id": 0x102, "tag": 0x11,
                                     "count": 3, "aborted": 1, "received": 2})
        self.assertEqual(self.slice.counters[2].count, 0)
        self.assertEqual(self.slice.aborts, 1)
        self.assertEqual((self.slot.state, self.slot.gen, self.slot.received, self.slot.bitmap),
                         (OPEN, 5, 1, 1 << 7))
        self.assertEqual((self.engine.completions, len(self.engine.events)), (0, 1))

    def test_open_older_is_stale(self):
        arrive(self.engine, self.msg_id, 4, 0, 3)
        events = arrive(self.engine, self.msg_id, 3, 1, 3)
        self.assertEqual(events, [])
        self.assertEqual((self.slot.gen, self.slot.received), (4, 1))
        self.assertEqual((self.slice.stale, self.slice.duplicates), (1, 0))

    def test_done_newer_opens(self):
        complete_one(self.engine, self.msg_id, 4, 0)
        events = arrive(self.engine, self.msg_id, 5, 0, 2)
        self.assertEqual(events, [])
        self.assertEqual((self.slot.state, self.slot.gen, self.slot.received), (OPEN, 5, 1))
        self.assertEqual(self.slice.aborts, 0)

    def test_done_equal_is_duplicate(self):
        complete_one(self.engine, self.msg_id, 4, 0)
        before = self.slot.word()
        self.assertEqual(complete_one(self.engine, self.msg_id, 4, 0), [])
        self.assertEqual(self.slot.word(), before)
        self.assertEqual((self.slice.duplicates, self.slice.stale), (1, 0))
        self.assertEqual(self.slice.counters[0].count, 1)

    def test_done_equal_with_other_fields_is_error(self):
        arrive(self.engine, self.msg_id, 4, 1, 2, ctr=3, tag=0x44)
        arrive(self.engine, self.msg_id, 4, 0, 2, ctr=3, tag=0x44)
        before = self.slot.word()
        self.assertEqual(arrive(self.engine, self.msg_id, 4, 5, 9, ctr=8, tag=0x99), [])
        self.assertEqual(arrive(self.engine, self.msg_id, 4, 0, 1, ctr=3, tag=0x44), [])
        self.assertEqual(arrive(self.engine, self.msg_id, 4, 1, 2, ctr=3, tag=0x44), [])
        self.assertEqual(self.slot.word(), before)
        self.assertEqual((self.slice.duplicates, self.slice.stale, self.slice.errors), (1, 0, 2))
        self.assertEqual(self.slice.counters[3].count, 1)
        self.assertEqual(self.slice.counters[8].count, 0)

    def test_done_older_is_stale(self):
        complete_one(self.engine, self.msg_id, 4, 0)
        self.assertEqual(arrive(self.engine, self.msg_id, 3, 0, 1), [])
        self.assertEqual(arrive(self.engine, self.msg_id, 4 + 128, 0, 1), [])
        self.assertEqual(self.slot.state, DONE)
        self.assertEqual((self.slice.stale, self.slice.duplicates), (2, 0))
        self.assertEqual(self.slice.counters[0].count, 1)

    def test_reopened_slot_resends(self):
        complete_one(self.engine, self.msg_id, 4, 0)
        arrive(self.engine, self.msg_id, 5, 0, 2, ctr=1)
        arrive(self.engine, self.msg_id, 4, 0, 1)
        arrive(self.engine, self.msg_id, 5, 0, 2, ctr=1)
        self.assertEqual((self.slice.stale, self.slice.duplicates), (1, 1))
        arrive(self.engine, self.msg_id, 5, 1, 2, ctr=1)
        arrive(self.engine, self.msg_id, 5, 1, 2, ctr=1)
        arrive(self.engine, self.msg_id, 4, 0, 1)
        self.assertEqual((self.slice.stale, self.slice.duplicates), (2, 2))
        self.assertEqual(self.engine.outcomes["duplicate on done slot"], 1)

    def test_completion_fields(self):
        events = arrive(self.engine, 0x3FF, 200, 0, 1, ctr=0xAB, tag=0xCAFE)
        self.assertEqual(events[0], {"msg_id": 0x3FF, "gen": 200, "counter_id": 0x3AB, "tag": 0xCAFE,
                                     "count": 1, "aborted": 0, "received": 1})
        self.assertEqual(self.engine.counter(0x3AB).count, 1)

    def test_full_message_of_256_packets(self):
        for pkt in range(255, -1, -1):
            events = arrive(self.engine, self.msg_id, 9, pkt, 256)
        self.assertEqual(events[0]["count"], 256)
        self.assertEqual(events[0]["received"], 256)

    def test_unused_arrival_bits_are_ignored(self):
        arrive(self.engine, self.msg_id, 4, 0, 2, unused=(1 << 69) - 1)
        self.assertEqual((self.slot.state, self.slot.expected), (OPEN, 2))

    def test_state_word_fields(self):
        arrive(self.engine, self.msg_id, 0x5A, 130, 200, ctr=0x33, tag=0x1234)
        arrive(self.engine, self.msg_id, 0x5A, 3, 200, ctr=0x33, tag=0x1234)
        word = self.slot.word()
        self.assertEqual(tpe_ref.field(word, 0, 2), OPEN)
        self.assertEqual(tpe_ref.field(word, 2, 8), 0x5A)
        self.assertEqual(tpe_ref.field(word, 10, 9), 200)
        self.assertEqual(tpe_ref.field(word, 19, 9), 2)
        self.assertEqual(tpe_ref.field(word, 28, 8), 0x33)
        self.assertEqual(tpe_ref.field(word, 36, 16), 0x1234)
        self.assertEqual(tpe_ref.field(word, 52, 4), 0b0101)
        self.assertEqual(word >> 56, 0)

    def test_completion_order_follows_arrivals(self):
        arrive(self.engine, 0x010, 1, 0, 2)
        arrive(self.engine, 0x011, 1, 0, 2)
        arrive(self.engine, 0x011, 1, 1, 2)
        arrive(self.engine, 0x010, 1, 1, 2)
        self.assertEqual([decode_completion(word)["msg_id"] for word in self.engine.events],
                         [0x011, 0x010])


# ============================================================================
# Field errors
# ============================================================================

class FieldErrors(unittest.TestCase):

    def setUp(self):
        self.engine = Engine()
        self.slice = self.engine.slices[2]
        self.msg_id = 0x2C0
        self.slot = self.slice.slots[0xC0]

    def assertError(self, gen, pkt, count, ctr=1, tag=7):
        before = self.slot.word()
        events = arrive(self.engine, self.msg_id, gen, pkt, count, ctr, tag)
        self.assertEqual(events, [])
        self.assertEqual(self.slot.word(), before)

    def test_count_zero(self):
        self.assertError(3, 0, 0)
        self.assertEqual(self.slice.errors, 1)
        self.assertEqual(self.slot.state, IDLE)

    def test_count_above_256(self):
        self.assertError(3, 0, 257)
        self.assertError(3, 0, 511)
        self.assertEqual(self.slice.errors, 2)

    def test_packet_at_or_above_count(self):
        self.assertError(3, 4, 4)
        self.assertError(3, 255, 200)
        self.assertEqual(self.slice.errors, 2)

    def test_open_equal_generation_mismatch(self):
        arrive(self.engine, self.msg_id, 3, 0, 4, ctr=1, tag=7)
        self.assertError(3, 1, 5)
        self.assertError(3, 1, 4, ctr=2)
        self.assertError(3, 1, 4, tag=8)
        self.assertEqual(self.slice.errors, 3)
        self.assertEqual(self.slot.received, 1)

    def test_error_comes_before_duplicate(self):
        arrive(self.engine, self.msg_id, 3, 0, 4, ctr=1, tag=7)
        self.assertError(3, 0, 4, tag=9)
        self.assertEqual((self.slice.errors, self.slice.duplicates), (1, 0))

    def test_error_comes_before_stale(self):
        complete_one(self.engine, self.msg_id, 3, 1)
        self.assertError(3, 0, 0)
        self.assertError(2, 1, 1)
        self.assertEqual((self.slice.errors, self.slice.stale), (2, 0))

    def test_mismatch_only_checked_for_equal_generation(self):
        arrive(self.engine, self.msg_id, 3, 0, 4, ctr=1, tag=7)
        arrive(self.engine, self.msg_id, 2, 0, 9, ctr=5, tag=1)
        self.assertEqual((self.slice.errors, self.slice.stale), (0, 1))
        events = arrive(self.engine, self.msg_id, 4, 0, 9, ctr=5, tag=1)
        self.assertEqual(self.slice.errors, 0)
        self.assertEqual(events[0]["aborted"], 1)
        complete_one(self.engine, 0x2C1, 1, 0)
        arrive(self.engine, 0x2C1, 0, 0, 3, ctr=4, tag=4)
        arrive(self.engine, 0x2C1, 1, 0, 3, ctr=4, tag=4)
        self.assertEqual((self.slice.errors, self.slice.stale, self.slice.duplicates), (1, 2, 0))

    def test_done_equal_each_field(self):
        arrive(self.engine, self.msg_id, 3, 1, 2, ctr=1, tag=7)
        arrive(self.engine, self.msg_id, 3, 0, 2, ctr=1, tag=7)
        self.assertEqual(self.slot.state, DONE)
        self.assertError(3, 0, 3)
        self.assertError(3, 1, 2, ctr=2)
        self.assertError(3, 1, 2, tag=8)
        self.assertError(3, 0, 1, ctr=9, tag=9)
        self.assertEqual([self.engine.outcomes["error: %s differs from the completed message" % name]
                          for name in ("count", "ctr", "tag")], [2, 1, 1])
        self.assertEqual(arrive(self.engine, self.msg_id, 3, 1, 2, ctr=1, tag=7), [])
        self.assertEqual((self.slice.errors, self.slice.duplicates, self.slice.stale), (4, 1, 0))
        self.assertEqual(self.slice.counters[1].count, 1)

    def test_done_mismatch_with_packet_beyond_the_count(self):
        complete_one(self.engine, self.msg_id, 3, 1)
        self.assertError(3, 200, 256)
        self.assertError(3, 1, 1)
        self.assertEqual((self.slice.errors, self.slice.duplicates), (2, 0))
        self.assertEqual(self.engine.outcomes["error: count differs from the completed message"], 1)
        self.assertEqual(self.engine.outcomes["error: packet at or above count"], 1)

    def test_reopened_slot_mismatches(self):
        arrive(self.engine, self.msg_id, 3, 0, 1, ctr=1, tag=7)
        arrive(self.engine, self.msg_id, 4, 0, 2, ctr=2, tag=8)
        arrive(self.engine, self.msg_id, 3, 0, 2, ctr=5, tag=5)
        self.assertError(4, 1, 2, ctr=3, tag=8)
        arrive(self.engine, self.msg_id, 4, 1, 2, ctr=2, tag=8)
        self.assertEqual(self.slot.state, DONE)
        self.assertError(4, 1, 2, ctr=2, tag=9)
        arrive(self.engine, self.msg_id, 3, 0, 1, ctr=1, tag=7)
        arrive(self.engine, self.msg_id, 4, 0, 2, ctr=2, tag=8)
        self.assertEqual((self.slice.errors, self.slice.stale, self.slice.duplicates), (2, 2, 1))
        self.assertEqual(self.engine.outcomes["error: ctr differs from the open message"], 1)
        self.assertEqual(self.engine.outcomes["error: tag differs from the completed message"], 1)

    def test_error_comes_before_duplicate_on_done(self):
        complete_one(self.engine, self.msg_id, 3, 1)
        self.assertError(3, 0, 0)
        self.assertError(3, 0, 257)
        self.assertError(3, 2, 2)
        self.assertEqual((self.slice.errors, self.slice.duplicates, self.slice.stale), (3, 0, 0))

    def test_errors_are_still_arrivals(self):
        self.assertError(3, 0, 0)
        self.assertEqual(self.engine.read(tpe_ref.ADDR_ARRIVALS), 1)
        self.assertEqual(self.engine.read(tpe_ref.slice_status_address(2, 2)), 1)


# ============================================================================
# Generations
# ============================================================================

class SerialNumbers(unittest.TestCase):

    def test_compare_at_the_wrap(self):
        self.assertEqual(compare_generation(0, 255), NEWER)
        self.assertEqual(compare_generation(255, 0), OLDER)
        self.assertEqual(compare_generation(126, 255), NEWER)
        self.assertEqual(compare_generation(127, 255), OLDER)
        self.assertEqual(compare_generation(127, 0), NEWER)
        self.assertEqual(compare_generation(128, 0), OLDER)
        self.assertEqual(compare_generation(0, 0), EQUAL)
        self.assertEqual(compare_generation(200, 200), EQUAL)

    def test_arrivals_across_the_wrap(self):
        engine = Engine()
        arrive(engine, 0x007, 250, 0, 2)
        events = arrive(engine, 0x007, 2, 0, 2)
        self.assertEqual(events[0]["gen"], 250)
        self.assertEqual(events[0]["aborted"], 1)
        arrive(engine, 0x007, 250, 1, 2)
        self.assertEqual(engine.slices[0].stale, 1)
        self.assertEqual(engine.slices[0].slots[7].gen, 2)
        self.assertEqual(engine.outcomes["newer generation across the wrap"], 1)
        self.assertEqual(engine.outcomes["older generation across the wrap"], 1)

    def test_difference_of_128_is_older(self):
        engine = Engine()
        arrive(engine, 0x007, 10, 0, 2)
        arrive(engine, 0x007, 138, 0, 2)
        arrive(engine, 0x007, 137, 0, 2)
        self.assertEqual(engine.slices[0].stale, 1)
        self.assertEqual(engine.slices[0].aborts, 1)
        self.assertEqual(engine.slices[0].slots[7].gen, 137)


class AbortWithOnePacket(unittest.TestCase):

    def test_two_events_and_one_increment(self):
        engine = Engine()
        arrive(engine, 0x155, 5, 0, 3, ctr=4, tag=0xA)
        events = arrive(engine, 0x155, 6, 0, 1, ctr=6, tag=0xB)
        self.assertEqual(events, [
            {"msg_id": 0x155, "gen": 5, "counter_id": 0x104, "tag": 0xA,
             "count": 3, "aborted": 1, "received": 1},
            {"msg_id": 0x155, "gen": 6, "counter_id": 0x106, "tag": 0xB,
             "count": 1, "aborted": 0, "received": 1}])
        self.assertEqual(engine.counter(0x104).count, 0)
        self.assertEqual(engine.counter(0x106).count, 1)
        self.assertEqual(engine.slices[1].aborts, 1)
        self.assertEqual(engine.completions, 1)
        self.assertEqual(engine.read(tpe_ref.ADDR_COMPLETIONS), 1)
        self.assertEqual(engine.slices[1].slots[0x55].state, DONE)


# ============================================================================
# Counters and descriptors
# ============================================================================

class Counters(unittest.TestCase):

    def setUp(self):
        self.engine = Engine()

    def test_threshold_order_with_posting_order_among_equals(self):
        released = []
        for number, threshold in enumerate((30, 10, 20, 10, 30)):
            released += post(self.engine, 0x042, threshold, payload=number)
        self.assertEqual(released, [])
        self.assertEqual(self.engine.read(tpe_ref.threshold_address(0x042)), 10 | 1 << 31)
        for _ in range(30):
            complete_one(self.engine, 0x001, len(self.engine.events) % 128, 0x42)
        self.assertEqual(payloads(self.engine.released), [1, 3, 2, 0, 4])
        self.assertEqual(self.engine.read(tpe_ref.threshold_address(0x042)), 0)

    def test_post_at_or_below_count_is_released_at_once(self):
        self.engine.write_count(0x210, 12)
        self.assertEqual(thresholds(post(self.engine, 0x210, 12)), [12])
        self.assertEqual(thresholds(post(self.engine, 0x210, 3)), [3])
        self.assertEqual(thresholds(post(self.engine, 0x210, 0)), [0])
        self.assertEqual(post(self.engine, 0x210, 13), [])
        self.assertEqual(self.engine.slices[2].occupancy(), 1)

    def test_count_write_releases_and_lowers(self):
        for threshold in (20, 50, 150):
            post(self.engine, 0x3F0, threshold)
        self.engine.write(tpe_ref.count_address(0x3F0), 100)
        self.assertEqual(thresholds(self.engine.released), [20, 50])
        self.engine.write(tpe_ref.count_address(0x3F0), 3)
        self.assertEqual(self.engine.read(tpe_ref.count_address(0x3F0)), 3)
        self.assertEqual(self.engine.read(tpe_ref.threshold_address(0x3F0)), 150 | 1 << 31)

    def test_saturation_and_sticky_overflow(self):
        self.engine.write_count(0x0C0, 0xFFFFD)
        post(self.engine, 0x0C0, 0xFFFFF)
        msg_gen = 0
        for expected in (0xFFFFE, 0xFFFFF, 0xFFFFF | 1 << 20, 0xFFFFF | 1 << 20):
            complete_one(self.engine, 0x000, msg_gen, 0xC0)
            msg_gen += 1
            self.assertEqual(self.engine.read(tpe_ref.count_address(0x0C0)), expected)
            if expected == 0xFFFFF:
                self.assertEqual(thresholds(self.engine.released), [0xFFFFF])
        self.assertEqual(thresholds(post(self.engine, 0x0C0, 0xFFFFF)), [0xFFFFF])
        self.engine.write_count(0x0C0, 0xFFFFF)
        self.assertEqual(self.engine.read(tpe_ref.count_address(0x0C0)), 0xFFFFF)
        self.engine.write_count(0x0C0, 0x100005)
        self.assertEqual(self.engine.read(tpe_ref.count_address(0x0C0)), 0x100005)
        complete_one(self.engine, 0x000, msg_gen, 0xC0)
        self.assertEqual(self.engine.read(tpe_ref.count_address(0x0C0)), 0x100006)

    def test_walk_against_release(self):
        counter_id = 0x1A0
        for msg in range(9):
            complete_one(self.engine, 0x100 + msg, 0, 0xA0)
        post(self.engine, counter_id, 10, payload=0xA)
        post(self.engine, counter_id, 30, payload=0xB)
        self.assertEqual(post(self.engine, counter_id, 20, payload=0xC), [])
        complete_one(self.engine, 0x110, 0, 0xA0)
        self.assertEqual(payloads(self.engine.released), [0xA])
        for msg in range(9):
            complete_one(self.engine, 0x120 + msg, 0, 0xA0)
        self.assertEqual(payloads(self.engine.released), [0xA])
        complete_one(self.engine, 0x130, 0, 0xA0)
        self.assertEqual(payloads(self.engine.released), [0xA, 0xC])
        self.assertEqual(self.engine.read(tpe_ref.threshold_address(counter_id)), 30 | 1 << 31)

    def test_descriptor_returned_whole(self):
        payload = (1 << 226) - 12345
        descriptor = encode_descriptor(0x301, 0, payload)
        self.engine.post(descriptor)
        self.assertEqual(self.engine.released, [descriptor])

    def test_aborted_message_does_not_count(self):
        post(self.engine, 0x005, 1)
        arrive(self.engine, 0x009, 1, 0, 2, ctr=5)
        arrive(self.engine, 0x009, 2, 0, 2, ctr=6)
        self.assertEqual(self.engine.released, [])
        self.assertEqual(self.engine.counter(0x005).count, 0)


class CreditRule(unittest.TestCase):

    def test_store_holds_64_per_slice(self):
        engine = Engine()
        for number in range(64):
            post(engine, 0x2F0 + number % 4, 5 + number)
        self.assertEqual(engine.slices[2].occupancy(), 64)
        post(engine, 0x000, 5)
        with self.assertRaises(tpe_ref.CreditError):
            post(engine, 0x2F0, 100)
        engine.write_count(0x2F0, 5)
        self.assertEqual(thresholds(engine.released), [5])
        post(engine, 0x2F0, 100)
        self.assertEqual(engine.slices[2].occupancy(), 64)

    def test_store_bound_over_segments(self):
        engine = Engine()
        records = [(tpe_ref.KIND_POST, 0, encode_descriptor(0x100, 50 + n)) for n in range(30)]
        records.append((tpe_ref.KIND_DRAIN, 0, 0))
        records += [(tpe_ref.KIND_ARRIVAL, 0, encode_arrival(0x100 + n, 0, 0, 1, 0, 0))
                    for n in range(20)]
        records += [(tpe_ref.KIND_POST, 0, encode_descriptor(0x100, 90 + n)) for n in range(20)]
        records += [(tpe_ref.KIND_DRAIN, 0, 0), (tpe_ref.KIND_END, 0, 0)]
        engine.run(records)
        self.assertEqual(engine.peak_store[1], 50)
        self.assertEqual(engine.store_bound[1], 50)
        self.assertEqual(engine.slices[1].occupancy(), 50)
        self.assertEqual(engine.hazards, [])


class OrderHazards(unittest.TestCase):

    def run_records(self, records):
        engine = Engine()
        engine.run(records + [(tpe_ref.KIND_DRAIN, 0, 0), (tpe_ref.KIND_END, 0, 0)])
        return engine.hazards

    def test_post_met_in_a_counting_segment(self):
        arrival = (tpe_ref.KIND_ARRIVAL, 0, encode_arrival(0x000, 0, 0, 1, 3, 0))
        self.assertEqual(len(self.run_records([arrival, (tpe_ref.KIND_POST, 0, encode_descriptor(3, 1))])), 1)
        self.assertEqual(self.run_records([arrival, (tpe_ref.KIND_POST, 0, encode_descriptor(3, 2))]), [])
        self.assertEqual(self.run_records([arrival, (tpe_ref.KIND_POST, 0, encode_descriptor(4, 0))]), [])

    def test_count_write_needs_drains(self):
        arrival = (tpe_ref.KIND_ARRIVAL, 0, encode_arrival(0x000, 0, 0, 2, 3, 0))
        write = (tpe_ref.KIND_WRITE, 3, 7)
        drain = (tpe_ref.KIND_DRAIN, 0, 0)
        self.assertEqual(len(self.run_records([arrival, write])), 1)
        self.assertEqual(len(self.run_records([write, arrival])), 1)
        self.assertEqual(self.run_records([arrival, drain, write, drain, arrival]), [])

    def test_missing_final_drain(self):
        engine = Engine()
        engine.run([(tpe_ref.KIND_POST, 0, encode_descriptor(3, 2)), (tpe_ref.KIND_END, 0, 0)])
        self.assertEqual(len(engine.hazards), 1)
        self.assertEqual(engine.store_bound[0], 1)


# ============================================================================
# Registers and records
# ============================================================================

class Registers(unittest.TestCase):

    def test_after_initialization(self):
        engine = Engine()
        self.assertEqual(engine.read(0x0000), 0x54504503)
        self.assertEqual(engine.read(0x0004), 0x1)
        for address in (0x0010, 0x0014, 0x0018, 0x001C, 0x0100, 0x013C, 0x2000, 0x3FFC):
            self.assertEqual(engine.read(address), 0)

    def test_case_files_leave_the_revision(self):
        engine = Engine()
        self.assertEqual(tpe_ref.case_file_value(0x0000, engine.read(0x0000)), 0x54504500)
        self.assertEqual(tpe_ref.case_file_value(0x0004, 0x1FF), 0x1FF)

    def test_unmapped_and_read_only(self):
        engine = Engine()
        for address in (0x0008, 0x0020, 0x0140, 0x0102, 0x4000, 0x1FFC):
            with self.assertRaises(tpe_ref.BusError):
                engine.read(address)
        for address in (0x0000, 0x0010, 0x0100, 0x2004):
            with self.assertRaises(tpe_ref.BusError):
                engine.write(address, 1)

    def test_status_counters(self):
        engine = Engine()
        arrive(engine, 0x301, 1, 0, 2)
        arrive(engine, 0x301, 1, 0, 2)
        arrive(engine, 0x301, 0, 0, 2)
        arrive(engine, 0x301, 1, 0, 0)
        arrive(engine, 0x301, 2, 0, 1)
        post(engine, 0x300, 0)
        values = [engine.read(tpe_ref.slice_status_address(3, which)) for which in range(4)]
        self.assertEqual(values, [1, 1, 1, 1])
        self.assertEqual([engine.read(address) for address in (0x10, 0x14, 0x18, 0x1C)], [5, 1, 1, 1])

    def test_completions_leave_aborted_events(self):
        engine = Engine()
        arrive(engine, 0x020, 1, 0, 3)
        arrive(engine, 0x020, 2, 0, 2)
        arrive(engine, 0x020, 3, 0, 1)
        arrive(engine, 0x021, 1, 0, 1)
        aborted = [decode_completion(word)["aborted"] for word in engine.events]
        self.assertEqual(aborted, [1, 1, 0, 0])
        self.assertEqual(engine.read(tpe_ref.ADDR_COMPLETIONS), 2)
        self.assertEqual(engine.read(tpe_ref.slice_status_address(0, 3)), 2)

    def test_totals_wrap_at_32_bits(self):
        engine = Engine()
        engine.arrivals = 0xFFFFFFFF
        arrive(engine, 0x000, 0, 0, 0)
        self.assertEqual(engine.read(tpe_ref.ADDR_ARRIVALS), 0)


class Records(unittest.TestCase):

    def test_record_fields(self):
        word = tpe_ref.join_record(4, 0x3FF, 0x1FFFFF)
        self.assertEqual("%072x" % word, "4" + "00003ff" + "0" * 58 + "1fffff")
        self.assertEqual(tpe_ref.split_record(word), (4, 0x3FF, 0x1FFFFF))

    def test_arrival_fields(self):
        data = encode_arrival(0x2AB, 0xCD, 0x12, 0x100, 0x34, 0x5678)
        self.assertEqual(tpe_ref.decode_arrival(data), (0x2AB, 0xCD, 0x12, 0x100, 0x34, 0x5678))
        self.assertEqual(data >> 59, 0)


if __name__ == "__main__":
    unittest.main()
