# ============================================================================
# fxr_model.py : reference model of the receive frame parser
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Frame format
# ----------------------------------------------------------------------------

LANE_BITS = 160
WORD_BITS = 128
FRAME_WORDS = 4112
HEADER_WORDS = 8
PACKED_WORDS = 5130
INSTANCES = 4
SLICES = 4
SLOTS = 20
MULTIFRAME_WORDS = 2 * INSTANCES * PACKED_WORDS
SIGNATURE = 0x3AC5F62897
SIGNATURE_BITS = 40
LOSS_TIMEOUT_CYCLES = 8192
AM_ERRORS_TO_LOSE = 3

LANE_MASK = (1 << LANE_BITS) - 1
WORD_MASK = (1 << WORD_BITS) - 1
SIGNATURE_MASK = (1 << SIGNATURE_BITS) - 1
MASK32 = 0xFFFFFFFF

assert FRAME_WORDS - HEADER_WORDS == PACKED_WORDS * WORD_BITS // LANE_BITS
assert MULTIFRAME_WORDS == 41040


def accepted_count(count):
    """A map is accepted when its in-use count divides the multiframe."""
    return 0 < count <= SLICES * SLOTS and MULTIFRAME_WORDS % count == 0


# ----------------------------------------------------------------------------
# Payload content
# ----------------------------------------------------------------------------

GOLDEN = 0x9E3779B9


def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def payload_word(multiframe, k):
    """Compacted word k of a multiframe, as a 128-bit integer."""
    seed = (multiframe * MULTIFRAME_WORDS + k) & MASK32
    word = 0
    for part in range(4):
        word |= mix32(seed ^ ((part * GOLDEN) & MASK32)) << (32 * part)
    return word


def mix32_array(value):
    value = value.astype(np.uint32)
    value ^= value >> np.uint32(16)
    value *= np.uint32(0x7FEB352D)
    value ^= value >> np.uint32(15)
    value *= np.uint32(0x846CA68B)
    value ^= value >> np.uint32(16)
    return value


def payload_fold_array(multiframe, k):
    """XOR of the four 32-bit parts of payload words, for many k at once."""
    seed = (np.uint64(multiframe) * np.uint64(MULTIFRAME_WORDS)
            + k.astype(np.uint64)) & np.uint64(MASK32)
    seed = seed.astype(np.uint32)
    fold = np.zeros_like(seed)
    for part in range(4):
        fold ^= mix32_array(seed ^ np.uint32((part * GOLDEN) & MASK32))
    return fold


def fold32(word):
    return ((word ^ (word >> 32) ^ (word >> 64) ^ (word >> 96))) & MASK32


# ----------------------------------------------------------------------------
# Lane stream
# ----------------------------------------------------------------------------

def am_word(instance, frame, signature=SIGNATURE):
    parity = frame & 1
    return (signature & SIGNATURE_MASK) | ((instance & 3) << 40) | (parity << 42)


def packed_word(instance, frame, index):
    """Packed word index (0 to 5129) of one instance's frame."""
    multiframe = frame >> 1
    position = index + PACKED_WORDS * (frame & 1)
    return payload_word(multiframe, INSTANCES * position + instance)


def aligned_word(instance, position, am_override=None):
    """Aligned word at global position (frame x 4112 + word) of a lane.

    am_override maps a frame number to the AM word to send instead.
    """
    frame, word = divmod(position, FRAME_WORDS)
    if word == 0:
        if am_override and frame in am_override:
            return am_override[frame] & LANE_MASK
        return am_word(instance, frame)
    if word < HEADER_WORDS:
        return 0
    payload = word - HEADER_WORDS
    first = (5 * payload) >> 2
    shift = 32 * (payload & 3)
    pair = packed_word(instance, frame, first)
    if first + 1 < PACKED_WORDS:
        pair |= packed_word(instance, frame, first + 1) << WORD_BITS
    return (pair >> shift) & LANE_MASK


def lane_word(instance, position, delay, am_override=None):
    """Lane word at a global position with the frame start delay bits late.

    Frame bit b of aligned word a lands on lane word bit 160 a + b + delay,
    so delay is the bit offset of the frame start inside a lane word.
    """
    previous = aligned_word(instance, position - 1, am_override) if position > 0 else 0
    current = aligned_word(instance, position, am_override)
    pair = (current << LANE_BITS) | previous
    return (pair >> (LANE_BITS - delay)) & LANE_MASK


def lane_stream(instance, start, count, delay, am_override=None):
    """Lane words start to start + count - 1, as lane_word gives them."""
    previous = aligned_word(instance, start - 1, am_override) if start > 0 else 0
    words = []
    for position in range(start, start + count):
        current = aligned_word(instance, position, am_override)
        pair = (current << LANE_BITS) | previous
        words.append((pair >> (LANE_BITS - delay)) & LANE_MASK)
        previous = current
    return words


# ----------------------------------------------------------------------------
# Lane receiver: hunt, lock, align and pack
# ----------------------------------------------------------------------------

class LaneReceiver:
    """Word-level model of one lane partition.

    Words are the valid lane words in order. Each call of push returns the
    packed words (data, sof, odd) completed by that word.
    """

    def __init__(self):
        self.previous = None
        self.locked = False
        self.candidate = None
        self.offset = 0
        self.instance = 0
        self.parity = 0
        self.count = 0
        self.errors = 0
        self.packing = False
        self.frame_word = 0
        self.gear = 0
        self.gear_bits = 0
        self.sof_next = False
        self.events = []

    def lose(self, cause):
        self.locked = False
        self.candidate = None
        self.packing = False
        self.events.append(("lock_lost", cause))

    def hunt(self, window):
        for offset in range(LANE_BITS):
            if (window >> offset) & SIGNATURE_MASK == SIGNATURE:
                return offset
        return None

    def fields(self, window, offset):
        signature = (window >> offset) & SIGNATURE_MASK
        instance = (window >> (offset + 40)) & 3
        parity = (window >> (offset + 42)) & 1
        return signature, instance, parity

    def push(self, word):
        out = []
        if self.previous is None:
            self.previous = word
            return out
        window = (word << LANE_BITS) | self.previous
        self.previous = word
        aligned = (window >> self.offset) & LANE_MASK

        if self.locked:
            self.count += 1
            if self.count == FRAME_WORDS:
                self.count = 0
                self.parity ^= 1
                signature, instance, parity = self.fields(window, self.offset)
                if (signature == SIGNATURE and instance == self.instance
                        and parity == self.parity):
                    self.errors = 0
                else:
                    self.errors += 1
                    self.events.append(("am_error", None))
                    if self.errors == AM_ERRORS_TO_LOSE:
                        self.lose("am_errors")
                        return out
            return out + self.pack(aligned, self.count)

        if self.candidate is not None:
            self.count += 1
            if self.count < FRAME_WORDS:
                return out
            offset, instance, parity = self.candidate
            signature, new_instance, new_parity = self.fields(window, offset)
            if (signature == SIGNATURE and new_instance == instance
                    and new_parity != parity):
                self.locked = True
                self.offset = offset
                self.instance = instance
                self.parity = new_parity
                self.count = 0
                self.errors = 0
                self.gear = 0
                self.gear_bits = 0
                self.events.append(("lock", instance))
                aligned = (window >> offset) & LANE_MASK
                return out + self.pack(aligned, 0)
            self.candidate = None

        offset = self.hunt(window)
        if offset is not None:
            _, instance, parity = self.fields(window, offset)
            self.candidate = (offset, instance, parity)
            self.count = 0
        return out

    def pack(self, aligned, frame_word):
        out = []
        if frame_word < HEADER_WORDS:
            if frame_word == 0:
                self.gear = 0
                self.gear_bits = 0
                self.sof_next = True
            return out
        self.gear |= aligned << self.gear_bits
        self.gear_bits += LANE_BITS
        while self.gear_bits >= WORD_BITS:
            out.append((self.gear & WORD_MASK, self.sof_next, self.parity))
            self.sof_next = False
            self.gear >>= WORD_BITS
            self.gear_bits -= WORD_BITS
        return out

    def timeout(self):
        """No word for 8,192 core cycles."""
        if self.locked:
            self.lose("timeout")
        self.candidate = None


# ----------------------------------------------------------------------------
# Top: deskew start and de-interleave
# ----------------------------------------------------------------------------

def compacted_words(packed_streams, multiframes):
    """Compacted words of whole multiframes from four packed streams.

    Each instance starts at its first even-frame start, so the streams must
    begin in the same multiframe. Returns one list of words a multiframe.
    """
    heads = []
    for stream in packed_streams:
        heads.append(next(n for n, (_, sof, odd) in enumerate(stream) if sof and not odd))
    result = []
    span = 2 * PACKED_WORDS
    for number in range(multiframes):
        words = []
        for w in range(span):
            for instance in range(INSTANCES):
                data, sof, odd = packed_streams[instance][heads[instance] + number * span + w]
                if w % PACKED_WORDS == 0:
                    assert sof and odd == (w // PACKED_WORDS), "frame start out of place"
                words.append(data)
        result.append(words)
    return result


# ----------------------------------------------------------------------------
# Slot map and output
# ----------------------------------------------------------------------------

def map_count(slot_map):
    return sum(bin(slot_map[s]).count("1") for s in range(SLICES))


def output_schedule(slot_map):
    """Output cycles of one multiframe: (slot, fill bits, k per slice).

    k is -1 for a fill slot.
    """
    count = map_count(slot_map)
    assert accepted_count(count), "map not accepted"
    cycles = []
    k = 0
    while k < MULTIFRAME_WORDS:
        for slot in range(SLOTS):
            fill = 0
            ks = []
            for s in range(SLICES):
                if (slot_map[s] >> slot) & 1:
                    ks.append(k)
                    k += 1
                else:
                    ks.append(-1)
                    fill |= 1 << s
            cycles.append((slot, fill, ks))
    assert k == MULTIFRAME_WORDS
    return cycles


def schedule_arrays(slot_map):
    """The schedule as numpy arrays: k (cycles x 4, -1 for fill)."""
    return np.array([ks for _, _, ks in output_schedule(slot_map)], dtype=np.int64)


FILL_FOLD = MASK32


def multiframe_digest(slot_map, multiframe):
    """Sum over items i = 4 x cycle + slice of fold x (2 i + 1), mod 2^32.

    fold is the XOR of the word's four 32-bit parts, or all ones for fill.
    """
    ks = schedule_arrays(slot_map).reshape(-1)
    folds = np.full(ks.shape, FILL_FOLD, dtype=np.uint64)
    used = ks >= 0
    folds[used] = payload_fold_array(multiframe, ks[used]).astype(np.uint64)
    weights = (2 * np.arange(ks.size, dtype=np.uint64) + 1) & np.uint64(MASK32)
    total = np.uint64(0)
    # Chunks keep the products below 2^64
    for start in range(0, ks.size, 4096):
        part = (folds[start:start + 4096] * weights[start:start + 4096]) & np.uint64(MASK32)
        total = (total + (part.sum() & np.uint64(MASK32))) & np.uint64(MASK32)
    return int(total)


def output_words(slot_map, multiframe, words=None):
    """Output cycles of one multiframe with data.

    words, when given, are the compacted words (from the lane streams);
    otherwise they are computed from the payload definition.
    """
    result = []
    for number, (slot, fill, ks) in enumerate(output_schedule(slot_map)):
        data = []
        for k in ks:
            if k < 0:
                data.append(0)
            elif words is not None:
                data.append(words[k])
            else:
                data.append(payload_word(multiframe, k))
        result.append((number == 0, fill, data))
    return result


def digest_of_output(cycles):
    total = 0
    item = 0
    for _, fill, data in cycles:
        for s in range(SLICES):
            fold = FILL_FOLD if (fill >> s) & 1 else fold32(data[s])
            total = (total + fold * (2 * item + 1)) & MASK32
            item += 1
    return total
