from typing import NamedTuple

WEIGHT_WIDTH = 14
WEIGHT_WIDTHS = range(12, 16)

SLICES = 8
DECISIONS = 13
WEIGHTS = 16
LANES = 8
SAMPLE_WIDTH = 16
ENTRY_WIDTH = 64
RECORD_WIDTH = 34
ACCUMULATOR_WIDTH = 32
ACCUMULATORS = SLICES * WEIGHTS
SRAM_WORDS = 2 * ACCUMULATORS
CHECK_KEY = 0xA5C3

FIRST_MEMORY = 13
SECOND_MEMORY = 14
OFFSET = 15


# fixed-width arithmetic

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value = to_unsigned(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat32(value):
    return saturate(value, 32)


def weight_shift(weight_width=WEIGHT_WIDTH):
    if weight_width not in WEIGHT_WIDTHS:
        raise ValueError(f"weight width {weight_width} is outside 12 to 15")
    return 16 - weight_width


# nominal weights

def nominal_code(index, weight_width=WEIGHT_WIDTH):
    exponent = index + weight_width - 14
    if index >= DECISIONS or exponent < 0:
        return 0
    return 1 << exponent


def nominal_codes(weight_width=WEIGHT_WIDTH):
    return [nominal_code(i, weight_width) for i in range(WEIGHTS)]


def nominal_accumulator(index, weight_width=WEIGHT_WIDTH):
    return nominal_code(index, weight_width) << (ACCUMULATOR_WIDTH - weight_width)


def weight_code(accumulator, weight_width=WEIGHT_WIDTH):
    weight_shift(weight_width)
    return to_signed(accumulator, ACCUMULATOR_WIDTH) >> (ACCUMULATOR_WIDTH - weight_width)


# sample formation

def slice_decisions(decision_word, slice_index):
    return (decision_word >> (DECISIONS * slice_index)) & ((1 << DECISIONS) - 1)


def memory_bits(previous_decisions):
    first = (previous_decisions >> 12) & 1
    second = (previous_decisions >> 11) & 1
    return first, second


def term_signs(decisions, first, second):
    signs = [1 if (decisions >> k) & 1 else -1 for k in range(DECISIONS)]
    signs.append(1 if first else -1)
    signs.append(1 if second else -1)
    signs.append(1)
    return signs


def form_sample(codes, decisions, first, second, weight_width=WEIGHT_WIDTH):
    shift = weight_shift(weight_width)
    signs = term_signs(decisions, first, second)
    total = 0
    for i in range(WEIGHTS):
        code = to_signed(codes[i], weight_width)
        total += signs[i] * code
    return sat16(total << shift)


def word_samples(slice_codes, decision_word, previous_word=0, weight_width=WEIGHT_WIDTH):
    samples = []
    for s in range(SLICES):
        decisions = slice_decisions(decision_word, s)
        first, second = memory_bits(slice_decisions(previous_word, s))
        samples.append(form_sample(slice_codes[s], decisions, first, second, weight_width))
    return samples


# output entries and the output stream

def pack_entry(samples):
    entry = 0
    for k, sample in enumerate(samples):
        entry |= to_unsigned(sample, SAMPLE_WIDTH) << (SAMPLE_WIDTH * k)
    return entry


def unpack_entry(entry):
    return [to_signed(entry >> (SAMPLE_WIDTH * k), SAMPLE_WIDTH) for k in range(4)]


def word_entries(samples):
    return pack_entry(samples[0:4]), pack_entry(samples[4:8])


def pack_dout(entries):
    if len(entries) != LANES:
        raise ValueError("the output word takes one entry from each of the eight lanes")
    data = 0
    for n, entry in enumerate(entries):
        data |= to_unsigned(entry, ENTRY_WIDTH) << (ENTRY_WIDTH * n)
    return data


def unpack_dout(data):
    return [unpack_entry(data >> (ENTRY_WIDTH * n)) for n in range(LANES)]


def dout_sample(data, lane, k):
    return to_signed(data >> (ENTRY_WIDTH * lane + SAMPLE_WIDTH * k), SAMPLE_WIDTH)


# records

class Record(NamedTuple):
    slice: int
    error: int
    decisions: int
    first: int
    second: int


def reference_error(reference, sample):
    return sat16(to_signed(reference, 16) - sample)


def pack_record(record):
    memory = (record.second << 1) | record.first
    value = record.slice & 0x7
    value = (value << 16) | to_unsigned(record.error, 16)
    value = (value << DECISIONS) | (record.decisions & ((1 << DECISIONS) - 1))
    value = (value << 2) | memory
    return value


def unpack_record(value):
    return Record(
        slice=(value >> 31) & 0x7,
        error=to_signed(value >> 15, 16),
        decisions=(value >> 2) & ((1 << DECISIONS) - 1),
        first=value & 1,
        second=(value >> 1) & 1,
    )


# sign-data lms update

def lms_delta(error, mu):
    if not 0 <= mu < 32:
        raise ValueError("mu is a 5-bit field")
    return (error << 16) >> mu


def lms_update(accumulators, record, mu):
    delta = lms_delta(record.error, mu)
    signs = term_signs(record.decisions, record.first, record.second)
    return [sat32(to_signed(acc, ACCUMULATOR_WIDTH) + sign * delta)
            for acc, sign in zip(accumulators, signs)]


# last-good copy

def check_field(accumulator, index):
    high = to_unsigned(accumulator, ACCUMULATOR_WIDTH) >> 16
    return high ^ CHECK_KEY ^ (index & 0x7F)


def last_good_word(accumulator, index):
    high = to_unsigned(accumulator, ACCUMULATOR_WIDTH) >> 16
    return (high << 16) | check_field(accumulator, index)


def passes_check(word, index):
    return (word & 0xFFFF) == check_field(word, index)


SAVE_WRITES = ACCUMULATORS + 1
SPOILED_WORD = ~(CHECK_KEY ^ (ACCUMULATORS - 1)) & 0xFFFF


def reload_accumulators(copy, weight_width=WEIGHT_WIDTH):
    if len(copy) != ACCUMULATORS:
        raise ValueError("a last-good copy has 128 words")
    if all(passes_check(word, j) for j, word in enumerate(copy)):
        return [to_signed(word & 0xFFFF0000, ACCUMULATOR_WIDTH) for word in copy], False
    nominal = [nominal_accumulator(j % WEIGHTS, weight_width) for j in range(ACCUMULATORS)]
    return nominal, True


class Channel:

    def __init__(self, words=None, weight_width=WEIGHT_WIDTH):
        weight_shift(weight_width)
        self.weight_width = weight_width
        if words is None:
            words = [0] * SRAM_WORDS
        if len(words) != SRAM_WORDS:
            raise ValueError("the channel SRAM has 256 words")
        self.words = [to_unsigned(word, ACCUMULATOR_WIDTH) for word in words]
        self.nominal = False

    def accumulator(self, slice_index, index):
        return to_signed(self.words[WEIGHTS * slice_index + index], ACCUMULATOR_WIDTH)

    def set_accumulator(self, slice_index, index, value):
        self.words[WEIGHTS * slice_index + index] = to_unsigned(value, ACCUMULATOR_WIDTH)

    def slice_codes(self, slice_index):
        return [weight_code(self.accumulator(slice_index, i), self.weight_width)
                for i in range(WEIGHTS)]

    def all_codes(self):
        return [self.slice_codes(s) for s in range(SLICES)]

    # The sweep first spoils copy word 127 and rewrites it last, so a SAVE
    # that a core reset stops after `writes` of its 129 writes leaves a copy
    # that fails.
    def save(self, writes=SAVE_WRITES):
        order = [(ACCUMULATORS - 1, SPOILED_WORD)]
        order += [(j, last_good_word(self.words[j], j)) for j in range(ACCUMULATORS)]
        for j, word in order[:writes]:
            self.words[ACCUMULATORS + j] = word

    # a reload follows a core reset, which has cleared the nominal bit
    def reload(self):
        accumulators, nominal = reload_accumulators(self.words[ACCUMULATORS:], self.weight_width)
        for j, value in enumerate(accumulators):
            self.words[j] = to_unsigned(value, ACCUMULATOR_WIDTH)
        self.nominal = nominal
        return nominal

    def apply_record(self, record, mu):
        base = WEIGHTS * record.slice
        accumulators = [self.accumulator(record.slice, i) for i in range(WEIGHTS)]
        for i, value in enumerate(lms_update(accumulators, record, mu)):
            self.words[base + i] = to_unsigned(value, ACCUMULATOR_WIDTH)
        return self.slice_codes(record.slice)


# lane

class Lane:

    def __init__(self, weight_width=WEIGHT_WIDTH):
        weight_shift(weight_width)
        self.weight_width = weight_width
        self.codes = [[0] * WEIGHTS for _ in range(SLICES)]
        self.reset()

    # weight flops have no reset, so only the valid bits and the pipeline state clear
    def reset(self):
        self.valid = [False] * SLICES
        self.previous_word = 0
        self.ref_slice = 0

    def load_slice(self, slice_index, codes):
        if len(codes) != WEIGHTS:
            raise ValueError("a slice has 16 weights")
        self.codes[slice_index] = [to_signed(code, self.weight_width) for code in codes]
        self.valid[slice_index] = True

    @property
    def all_loaded(self):
        return all(self.valid)

    def convert(self, decision_word, reference=0, strobe=False, record_enable=True):
        samples = word_samples(self.codes, decision_word, self.previous_word, self.weight_width)
        record = None
        if strobe:
            s = self.ref_slice
            if record_enable and self.valid[s]:
                first, second = memory_bits(slice_decisions(self.previous_word, s))
                record = Record(
                    slice=s,
                    error=reference_error(reference, samples[s]),
                    decisions=slice_decisions(decision_word, s),
                    first=first,
                    second=second,
                )
            self.ref_slice = (s + 1) % SLICES
        self.previous_word = decision_word
        return samples, word_entries(samples), record
