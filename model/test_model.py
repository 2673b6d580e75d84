# ============================================================================
# test_model.py : self-checks of the reference model
# ============================================================================

import unittest

import fxr_model as fm

# Streams open a few words before the odd AM of multiframe 0
FIRST_MULTIFRAME = 1
LEAD_WORDS = 5


def start_position():
    return (2 * FIRST_MULTIFRAME - 1) * fm.FRAME_WORDS - LEAD_WORDS


def receive(words, receiver=None):
    receiver = receiver or fm.LaneReceiver()
    packed = []
    for word in words:
        packed.extend(receiver.push(word))
    return receiver, packed


class FrameFormat(unittest.TestCase):

    def test_accepted_counts(self):
        listed = [1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 19, 20, 24, 27,
                  30, 36, 38, 40, 45, 48, 54, 57, 60, 72, 76, 80]
        self.assertEqual([n for n in range(1, 81) if fm.accepted_count(n)], listed)

    def test_am_fields(self):
        word = fm.aligned_word(2, 3 * fm.FRAME_WORDS)
        self.assertEqual(word & fm.SIGNATURE_MASK, 0x3AC5F62897)
        self.assertEqual((word >> 40) & 3, 2)
        self.assertEqual((word >> 42) & 1, 1)
        self.assertEqual(word >> 43, 0)
        for w in range(1, fm.HEADER_WORDS):
            self.assertEqual(fm.aligned_word(2, 3 * fm.FRAME_WORDS + w), 0)

    def test_payload_bits(self):
        # Frame bit 1280 + 128 j + b is bit b of packed word j
        frame = 5
        bits = 0
        for w in range(fm.HEADER_WORDS, fm.HEADER_WORDS + 12):
            bits |= fm.aligned_word(1, frame * fm.FRAME_WORDS + w) << (fm.LANE_BITS * (w - fm.HEADER_WORDS))
        for j in range(15):
            self.assertEqual((bits >> (128 * j)) & fm.WORD_MASK, fm.packed_word(1, frame, j))
        last = fm.aligned_word(1, frame * fm.FRAME_WORDS + fm.FRAME_WORDS - 1)
        self.assertEqual(last >> 32, fm.packed_word(1, frame, fm.PACKED_WORDS - 1))

    def test_compacted_order(self):
        # Packed word w of instance i is compacted word 4 w + i
        self.assertEqual(fm.packed_word(3, 4, 7), fm.payload_word(2, 4 * 7 + 3))
        self.assertEqual(fm.packed_word(0, 5, 0), fm.payload_word(2, 4 * fm.PACKED_WORDS))

    def test_lane_delay(self):
        # The frame start sits delay bits into a lane word
        for delay in (0, 1, 37, 121, 159):
            words = fm.lane_stream(0, fm.FRAME_WORDS - 1, 3, delay)
            window = (words[2] << fm.LANE_BITS) | words[1]
            self.assertEqual((window >> delay) & fm.SIGNATURE_MASK, fm.SIGNATURE)
            self.assertEqual(words[1], fm.lane_word(0, fm.FRAME_WORDS, delay))


class Receiver(unittest.TestCase):

    def test_lock_and_pack(self):
        delay = 77
        words = fm.lane_stream(3, start_position(), 2 * fm.FRAME_WORDS + 40, delay)
        receiver, packed = receive(words)
        self.assertTrue(receiver.locked)
        self.assertEqual(receiver.offset, delay)
        self.assertEqual(receiver.instance, 3)
        self.assertEqual(receiver.events, [("lock", 3)])
        data, sof, odd = packed[0]
        self.assertTrue(sof)
        self.assertEqual(odd, 0)
        for j in range(30):
            self.assertEqual(packed[j][0], fm.packed_word(3, 2 * FIRST_MULTIFRAME, j))

    def test_single_bit_errors(self):
        base = 2 * FIRST_MULTIFRAME
        override = {
            base + 1: fm.am_word(1, base + 1) ^ (1 << 42),
            base + 2: fm.am_word(1, base + 2) ^ (1 << 41),
        }
        words = fm.lane_stream(1, start_position(), 4 * fm.FRAME_WORDS, 5, override)
        receiver, packed = receive(words)
        self.assertEqual(receiver.events, [("lock", 1), ("am_error", None), ("am_error", None)])
        self.assertTrue(receiver.locked)
        odd_start = [p for p in packed if p[1]]
        self.assertEqual([p[2] for p in odd_start], [0, 1, 0])

    def test_three_bad_ams(self):
        base = 2 * FIRST_MULTIFRAME
        override = {base + n: fm.am_word(2, base + n, signature=0x123) for n in (1, 2, 3)}
        words = fm.lane_stream(2, start_position(), 7 * fm.FRAME_WORDS, 140, override)
        receiver, packed = receive(words)
        kinds = [event[0] for event in receiver.events]
        self.assertEqual(kinds, ["lock", "am_error", "am_error", "am_error", "lock_lost", "lock"])
        self.assertTrue(receiver.locked)

    def test_timeout(self):
        words = fm.lane_stream(0, start_position(), 2 * fm.FRAME_WORDS + 10, 3)
        receiver, _ = receive(words)
        receiver.timeout()
        self.assertFalse(receiver.locked)
        self.assertEqual(receiver.events[-1], ("lock_lost", "timeout"))


class EndToEnd(unittest.TestCase):

    slot_map = (0xFFFFF, 0x0F0F0, 0x00000, 0xFFFFF)

    def streams(self):
        packed_streams = []
        for instance, delay in zip(range(4), (0, 159, 64, 13)):
            count = 3 * fm.FRAME_WORDS + LEAD_WORDS + 4
            words = fm.lane_stream(instance, start_position() - instance, count, delay)
            _, packed = receive(words)
            packed_streams.append(packed)
        return packed_streams

    def test_streams_to_slices(self):
        words = fm.compacted_words(self.streams(), 1)[0]
        for k in (0, 1, 2, 3, 4, 20519, 20520, 41039):
            self.assertEqual(words[k], fm.payload_word(FIRST_MULTIFRAME, k))
        received = fm.output_words(self.slot_map, FIRST_MULTIFRAME, words)
        direct = fm.output_words(self.slot_map, FIRST_MULTIFRAME)
        self.assertEqual(received, direct)
        self.assertEqual(fm.digest_of_output(received),
                         fm.multiframe_digest(self.slot_map, FIRST_MULTIFRAME))

    def test_corrupt_word_is_seen(self):
        packed_streams = self.streams()
        index = next(n for n, p in enumerate(packed_streams[2]) if p[1]) + 100
        data, sof, odd = packed_streams[2][index]
        packed_streams[2][index] = (data ^ (1 << 77), sof, odd)
        words = fm.compacted_words(packed_streams, 1)[0]
        received = fm.output_words(self.slot_map, FIRST_MULTIFRAME, words)
        self.assertNotEqual(fm.digest_of_output(received),
                            fm.multiframe_digest(self.slot_map, FIRST_MULTIFRAME))

    def test_refused_map(self):
        with self.assertRaises(AssertionError):
            fm.output_schedule((0xFFFFF, 0xFFFFF, 0x003FF, 0))


if __name__ == "__main__":
    unittest.main()
