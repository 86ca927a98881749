import math
import random

import pytest

import cal_model as cm


# fixed-width arithmetic

def test_signed_and_unsigned_views():
    assert cm.to_signed(0xFFFF, 16) == -1
    assert cm.to_signed(0x8000, 16) == -32768
    assert cm.to_signed(0x7FFF, 16) == 32767
    assert cm.to_unsigned(-2, 16) == 0xFFFE
    assert cm.to_unsigned(-1, 34) == 0x3_FFFF_FFFF


def test_saturation_edges():
    assert cm.sat16(32767) == 32767
    assert cm.sat16(32768) == 32767
    assert cm.sat16(-32768) == -32768
    assert cm.sat16(-32769) == -32768
    assert cm.sat32(0x7FFF_FFFF) == 0x7FFF_FFFF
    assert cm.sat32(0x8000_0000) == 0x7FFF_FFFF
    assert cm.sat32(-0x8000_0000) == -0x8000_0000
    assert cm.sat32(-0x8000_0001) == -0x8000_0000


def test_weight_width_range():
    assert [cm.weight_shift(w) for w in (12, 13, 14, 15)] == [4, 3, 2, 1]
    with pytest.raises(ValueError):
        cm.weight_shift(11)
    with pytest.raises(ValueError):
        cm.weight_shift(16)


# nominal weights

def test_nominal_codes():
    assert cm.nominal_codes(14) == [1, 2, 4, 8, 16, 32, 64, 128, 256, 512, 1024, 2048, 4096, 0, 0, 0]
    assert cm.nominal_codes(12) == [0, 0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 512, 1024, 0, 0, 0]
    assert cm.nominal_codes(13) == [0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 512, 1024, 2048, 0, 0, 0]
    assert cm.nominal_codes(15) == [2, 4, 8, 16, 32, 64, 128, 256, 512, 1024, 2048, 4096, 8192, 0, 0, 0]


def test_nominal_accumulators():
    assert cm.nominal_accumulator(12, 14) == 0x4000_0000
    assert cm.nominal_accumulator(0, 14) == 0x0004_0000
    assert cm.nominal_accumulator(12, 12) == 0x4000_0000
    assert cm.nominal_accumulator(2, 12) == 0x0010_0000
    assert cm.nominal_accumulator(0, 15) == 0x0004_0000
    assert cm.nominal_accumulator(15, 14) == 0


def test_weight_code_is_top_bits():
    assert cm.weight_code(0x4000_0000, 14) == 4096
    assert cm.weight_code(0x0003_FFFF, 14) == 0
    assert cm.weight_code(0x0004_0000, 14) == 1
    assert cm.weight_code(-1, 14) == -1
    assert cm.weight_code(-0x0004_0000, 14) == -1
    assert cm.weight_code(-0x0004_0001, 14) == -2
    assert cm.weight_code(0x1234_5678, 12) == 0x123
    assert cm.weight_code(0x1234_5678, 15) == 0x1234_5678 >> 17


@pytest.mark.parametrize("width", [12, 13, 14, 15])
def test_weight_code_full_scale(width):
    assert cm.weight_code(0x7FFF_FFFF, width) == (1 << (width - 1)) - 1
    assert cm.weight_code(-0x8000_0000, width) == -(1 << (width - 1))
    for index in range(cm.WEIGHTS):
        assert cm.weight_code(cm.nominal_accumulator(index, width), width) == cm.nominal_code(index, width)


# sample formation

def test_slice_decision_bits():
    word = (0x1ABC << 39) | (0x0001 << 13) | 0x1000
    assert cm.slice_decisions(word, 3) == 0x1ABC
    assert cm.slice_decisions(word, 1) == 0x0001
    assert cm.slice_decisions(word, 0) == 0x1000
    assert cm.slice_decisions(word, 2) == 0
    assert cm.slice_decisions(0x1FFF << 91, 7) == 0x1FFF


def test_memory_bits_come_from_decisions_12_and_11():
    assert cm.memory_bits(0x1000) == (1, 0)
    assert cm.memory_bits(0x0800) == (0, 1)
    assert cm.memory_bits(0x07FF) == (0, 0)
    assert cm.memory_bits(0x1FFF) == (1, 1)


def test_sample_nominal_width_14():
    codes = cm.nominal_codes(14)
    assert cm.form_sample(codes, 0x1000, 0, 0, 14) == 4
    assert cm.form_sample(codes, 0x0FFF, 0, 0, 14) == -4
    assert cm.form_sample(codes, 0x1FFF, 1, 1, 14) == 32764
    assert cm.form_sample(codes, 0x0000, 0, 0, 14) == -32764
    assert cm.form_sample(codes, 0x1001, 0, 0, 14) == 12


def test_sample_memory_and_offset_terms():
    codes = cm.nominal_codes(14)
    codes[13] = 10
    codes[14] = -3
    codes[15] = 7
    assert cm.form_sample(codes, 0x1000, 0, 0, 14) == 4
    assert cm.form_sample(codes, 0x1000, 1, 0, 14) == 84
    assert cm.form_sample(codes, 0x1000, 0, 1, 14) == -20
    assert cm.form_sample(codes, 0x1000, 1, 1, 14) == 60


def test_sample_width_12():
    codes = cm.nominal_codes(12)
    assert cm.form_sample(codes, 0x1000, 0, 0, 12) == 16
    assert cm.form_sample(codes, 0x1003, 0, 0, 12) == 16
    assert cm.form_sample(codes, 0x1004, 0, 0, 12) == 48


def test_sample_accepts_unsigned_codes():
    codes = [0] * 16
    codes[15] = 0x3FFF
    assert cm.form_sample(codes, 0, 0, 0, 14) == -4


def test_sample_saturation():
    codes = [0] * 16
    codes[15] = 8191
    codes[0] = 1
    assert cm.form_sample(codes, 0x0000, 0, 0, 14) == 32760
    assert cm.form_sample(codes, 0x0001, 0, 0, 14) == 32767
    codes[15] = -8192
    assert cm.form_sample(codes, 0x0001, 0, 0, 14) == -32764
    assert cm.form_sample(codes, 0x0000, 0, 0, 14) == -32768
    assert cm.form_sample([8191] * 16, 0x1FFF, 1, 1, 14) == 32767
    assert cm.form_sample([8191] * 16, 0x0000, 0, 0, 14) == -32768


@pytest.mark.parametrize("width, nominal_full_scale", [(12, 32752), (13, 32760), (14, 32764), (15, 32764)])
def test_sample_full_scale_per_width(width, nominal_full_scale):
    shift = 16 - width
    highest = (1 << (width - 1)) - 1
    lowest = -(1 << (width - 1))

    single = [0] * 16
    single[15] = highest
    assert cm.form_sample(single, 0, 0, 0, width) == 32768 - (1 << shift)
    single[15] = lowest
    assert cm.form_sample(single, 0, 0, 0, width) == -32768
    single[15] = 0
    single[12] = lowest
    assert cm.form_sample(single, 0x0000, 0, 0, width) == 32767

    codes = cm.nominal_codes(width)
    assert cm.form_sample(codes, 0x1FFF, 0, 0, width) == nominal_full_scale
    assert cm.form_sample(codes, 0x0000, 0, 0, width) == -nominal_full_scale


def test_word_samples_use_previous_word():
    codes = cm.nominal_codes(14)
    codes[13] = 10
    codes[14] = -3
    codes[15] = 7
    slice_codes = [cm.nominal_codes(14)] * 8
    slice_codes[2] = codes
    lane = cm.Lane(14)
    for s in range(8):
        lane.load_slice(s, slice_codes[s])

    samples, _, _ = lane.convert(0x1000 << 26)
    assert samples[2] == 4
    samples, _, _ = lane.convert(0x1000 << 26)
    assert samples[2] == 84
    samples, _, _ = lane.convert(0x0800 << 26)
    assert samples[2] == -16300
    samples, _, _ = lane.convert(0)
    assert samples[2] == -32768
    assert samples[0] == -32764


# output entries and the output stream

def test_entry_packing():
    assert cm.pack_entry([1, -1, 0x1234, -32768]) == 0x8000_1234_FFFF_0001
    assert cm.unpack_entry(0x8000_1234_FFFF_0001) == [1, -1, 0x1234, -32768]


def test_word_gives_two_entries_oldest_first():
    first, second = cm.word_entries([0, 1, 2, 3, 4, 5, 6, 7])
    assert first == 0x0003_0002_0001_0000
    assert second == 0x0007_0006_0005_0004


def test_lane_entries_from_converter_word():
    lane = cm.Lane(14)
    for s in range(8):
        lane.load_slice(s, cm.nominal_codes(14))
    word = (0x1000 << 0) | (0x1001 << 13) | (0x0FFF << 65) | (0x1FFF << 91)
    samples, entries, _ = lane.convert(word)
    assert samples == [4, 12, -32764, -32764, -32764, -4, -32764, 32764]
    assert entries == (0x8004_8004_000C_0004, 0x7FFC_8004_FFFC_8004)


def test_dout_packing():
    entries = [0x0004_0003_0002_0001 + (n << 60) for n in range(8)]
    entries[7] = 0xBEEF_0000_0000_0000
    data = cm.pack_dout(entries)
    assert data >> 496 == 0xBEEF
    assert (data >> 144) & 0xFFFF == 0x0002
    assert (data >> 240) & 0xFFFF == 0x3004
    assert cm.dout_sample(data, 7, 3) == -0x4111
    assert cm.dout_sample(data, 2, 1) == 2
    assert data.bit_length() <= 512


def test_dout_round_trip():
    generator = random.Random(11)
    for _ in range(50):
        lanes = [[generator.randint(-32768, 32767) for _ in range(4)] for _ in range(8)]
        data = cm.pack_dout([cm.pack_entry(samples) for samples in lanes])
        assert cm.unpack_dout(data) == lanes
        for n in range(8):
            for k in range(4):
                assert cm.dout_sample(data, n, k) == lanes[n][k]


# records

def test_reference_error():
    assert cm.reference_error(1000, 900) == 100
    assert cm.reference_error(0xFFFF, 4) == -5
    assert cm.reference_error(32767, -32768) == 32767
    assert cm.reference_error(-32768, 32767) == -32768
    assert cm.reference_error(-32768, 0) == -32768


def test_record_packing():
    record = cm.Record(slice=5, error=-2, decisions=0x1555, first=1, second=0)
    assert cm.pack_record(record) == 0x2_FFFF_5555
    assert cm.pack_record(cm.Record(0, 6, 0x1000, 0, 0)) == 0x3_4000
    assert cm.pack_record(cm.Record(7, -32768, 0x1FFF, 1, 1)) == 0x3_C000_7FFF
    assert cm.pack_record(cm.Record(0, 0, 0, 0, 1)) == 0b10
    assert cm.unpack_record(0x2_FFFF_5555) == record


def test_record_round_trip():
    generator = random.Random(5)
    for _ in range(1000):
        record = cm.Record(
            slice=generator.randrange(8),
            error=generator.randint(-32768, 32767),
            decisions=generator.randrange(1 << 13),
            first=generator.randrange(2),
            second=generator.randrange(2),
        )
        value = cm.pack_record(record)
        assert 0 <= value < (1 << 34)
        assert cm.unpack_record(value) == record
    for _ in range(1000):
        value = generator.randrange(1 << 34)
        assert cm.pack_record(cm.unpack_record(value)) == value


def test_lane_record():
    lane = cm.Lane(14)
    for s in range(8):
        lane.load_slice(s, cm.nominal_codes(14))
    samples, _, record = lane.convert(0x1000, reference=10, strobe=True)
    assert samples[0] == 4
    assert record == cm.Record(slice=0, error=6, decisions=0x1000, first=0, second=0)
    assert cm.pack_record(record) == 0x3_4000

    word = 0x1801 << 13
    _, _, record = lane.convert(word, reference=0xFF00, strobe=True)
    assert record == cm.Record(slice=1, error=-256 - 16396, decisions=0x1801, first=0, second=0)

    _, _, record = lane.convert(0x0FFF << 26, reference=0, strobe=False)
    assert record is None
    _, _, record = lane.convert(0x1000 << 13, reference=0, strobe=False)
    _, _, record = lane.convert(0x0000 << 13, reference=100, strobe=True)
    assert record.slice == 2
    assert record.error == 32767
    assert record.decisions == 0


def test_record_memory_bits():
    lane = cm.Lane(14)
    for s in range(8):
        lane.load_slice(s, cm.nominal_codes(14))
    lane.convert(0x0800, reference=0, strobe=True)
    _, _, record = lane.convert(0x1000 << 13, reference=0, strobe=True)
    assert (record.slice, record.first, record.second) == (1, 0, 0)
    lane.convert(0x0800 << 26, reference=0, strobe=False)
    _, _, record = lane.convert(0, reference=0, strobe=True)
    assert (record.slice, record.first, record.second) == (2, 0, 1)
    assert cm.pack_record(record) & 0x3 == 0b10


def test_ref_slice_rotation():
    lane = cm.Lane(14)
    for s in range(8):
        lane.load_slice(s, cm.nominal_codes(14))
    slices = []
    for n in range(40):
        strobe = n % 3 == 0
        _, _, record = lane.convert(0, reference=0, strobe=strobe)
        if strobe:
            slices.append(record.slice)
    assert slices == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, 4, 5]
    lane.reset()
    assert lane.ref_slice == 0


def test_ref_slice_advances_without_record():
    lane = cm.Lane(14)
    for s in range(8):
        lane.load_slice(s, cm.nominal_codes(14))
    _, _, record = lane.convert(0, strobe=True, record_enable=False)
    assert record is None
    lane.reset()
    lane.load_slice(0, cm.nominal_codes(14))
    lane.load_slice(2, cm.nominal_codes(14))
    records = [lane.convert(0, strobe=True)[2] for _ in range(3)]
    assert records[0].slice == 0
    assert records[1] is None
    assert records[2].slice == 2
    assert lane.ref_slice == 3


def test_lane_reset_keeps_weights():
    lane = cm.Lane(14)
    codes = list(range(16))
    for s in range(8):
        lane.load_slice(s, codes)
    assert lane.all_loaded
    lane.convert(0x1FFF, strobe=True)
    lane.reset()
    assert not lane.all_loaded
    assert lane.valid == [False] * 8
    assert lane.codes[4] == codes
    assert lane.previous_word == 0


# sign-data lms update

def test_lms_delta():
    assert cm.lms_delta(3, 12) == 48
    assert cm.lms_delta(-3, 12) == -48
    assert cm.lms_delta(1, 20) == 0
    assert cm.lms_delta(-1, 20) == -1
    assert cm.lms_delta(-1, 31) == -1
    assert cm.lms_delta(32767, 0) == 0x7FFF_0000
    assert cm.lms_delta(-32768, 0) == -0x8000_0000
    assert cm.lms_delta(100, 4) == 409600
    with pytest.raises(ValueError):
        cm.lms_delta(1, 32)


def test_lms_update():
    record = cm.Record(slice=3, error=3, decisions=0x1000, first=1, second=0)
    updated = cm.lms_update([0] * 16, record, 12)
    assert updated == [-48] * 12 + [48, 48, -48, 48]

    record = cm.Record(slice=3, error=-5, decisions=0x0003, first=0, second=1)
    updated = cm.lms_update([1000] * 16, record, 10)
    assert updated == [680, 680] + [1320] * 11 + [1320, 680, 680]


def test_lms_update_saturates():
    high = 0x7FFF_FFFF
    low = -0x8000_0000
    record = cm.Record(slice=0, error=-32768, decisions=0x0001, first=1, second=0)
    updated = cm.lms_update([high, high, low, low] + [0] * 12, record, 0)
    assert updated[0] == low + high
    assert updated[1] == high
    assert updated[13] == low
    assert updated[14] == high
    assert updated[15] == low

    record = cm.Record(slice=0, error=16, decisions=0x1FFF, first=1, second=1)
    updated = cm.lms_update([0x7FFF_FFF0] * 16, record, 16)
    assert updated == [0x7FFF_FFFF] * 16
    updated = cm.lms_update([0x7FFF_FFF0] * 16, record, 17)
    assert updated == [0x7FFF_FFF8] * 16


def test_channel_update_sends_top_bits():
    channel = cm.Channel(weight_width=14)
    for j in range(128):
        channel.words[j] = cm.nominal_accumulator(j % 16, 14)
    record = cm.Record(slice=3, error=3, decisions=0x1000, first=1, second=0)
    codes = channel.apply_record(record, 12)
    assert codes == [0, 1, 3, 7, 15, 31, 63, 127, 255, 511, 1023, 2047, 4096, 0, -1, 0]
    assert channel.accumulator(3, 12) == 0x4000_0030
    assert channel.accumulator(3, 0) == 0x0003_FFD0
    assert channel.accumulator(3, 14) == -48
    assert channel.slice_codes(2) == cm.nominal_codes(14)


# last-good copy and reload

def test_check_field():
    assert cm.check_field(0x1234_5678, 0x45) == 0xB7B2
    assert cm.last_good_word(0x1234_5678, 0x45) == 0x1234_B7B2
    assert cm.passes_check(0x1234_B7B2, 0x45)
    assert not cm.passes_check(0x1234_B7B2, 0x44)
    assert not cm.passes_check(0x1234_B7B3, 0x45)
    assert cm.last_good_word(0, 0) == 0x0000_A5C3
    assert cm.last_good_word(-1, 127) == 0xFFFF_5A43
    assert not cm.passes_check(0, 0)


def test_saved_copy_always_passes():
    generator = random.Random(3)
    for width in (12, 13, 14, 15):
        for _ in range(25):
            words = [generator.randrange(1 << 32) for _ in range(256)]
            channel = cm.Channel(words, weight_width=width)
            accumulators = [channel.accumulator(s, i) for s in range(8) for i in range(16)]
            codes = channel.all_codes()
            channel.save()
            assert channel.words[:128] == [cm.to_unsigned(a, 32) for a in accumulators]
            assert all(cm.passes_check(channel.words[128 + j], j) for j in range(128))
            assert channel.reload() is False
            assert not channel.nominal
            for j in range(128):
                assert channel.words[j] == cm.to_unsigned(accumulators[j], 32) & 0xFFFF_0000
            assert channel.all_codes() == codes


def test_random_copy_never_passes():
    generator = random.Random(4)
    for _ in range(2000):
        copy = [generator.randrange(1 << 32) for _ in range(128)]
        accumulators, nominal = cm.reload_accumulators(copy, 14)
        assert nominal
        assert accumulators == [cm.nominal_accumulator(j % 16, 14) for j in range(128)]


def test_one_bad_word_replaces_whole_copy():
    generator = random.Random(9)
    channel = cm.Channel(weight_width=14)
    for j in range(128):
        channel.words[j] = generator.randrange(1 << 32)
    channel.save()
    channel.words[128 + 77] ^= 1 << 20
    assert channel.reload() is True
    assert channel.nominal
    assert channel.accumulator(0, 12) == 0x4000_0000
    assert channel.accumulator(4, 13) == 0
    assert channel.accumulator(7, 15) == 0
    assert channel.accumulator(2, 0) == 0x0004_0000
    for s in range(8):
        assert channel.slice_codes(s) == cm.nominal_codes(14)


def test_copy_check_depends_on_word_index():
    channel = cm.Channel(weight_width=14)
    for j in range(128):
        channel.words[j] = 0x0100_0000
    channel.save()
    channel.words[128], channel.words[129] = channel.words[129], channel.words[128]
    assert channel.reload() is True


def test_cut_save_reloads_nominal():
    generator = random.Random(12)
    channel = cm.Channel(weight_width=14)
    for j in range(128):
        channel.words[j] = generator.randrange(1 << 32)
    channel.save()
    first = list(channel.words)
    for j in range(128):
        channel.words[j] = generator.randrange(1 << 32)
    second = list(channel.words[:128])
    assert not cm.passes_check(cm.SPOILED_WORD, 127)
    for writes in (0, 1, 2, 50, 106, 128, 129):
        channel.words = second + first[128:]
        channel.save(writes)
        nominal = channel.reload()
        if writes == 0:
            assert nominal is False
            assert channel.words[:128] == [w & 0xFFFF_0000 for w in first[:128]]
        elif writes < cm.SAVE_WRITES:
            assert nominal is True
            for s in range(8):
                assert channel.slice_codes(s) == cm.nominal_codes(14)
        else:
            assert nominal is False
            assert channel.words[:128] == [w & 0xFFFF_0000 for w in second]


@pytest.mark.parametrize("width", [12, 13, 14, 15])
def test_first_power_up_loads_nominal(width):
    generator = random.Random(100 + width)
    channel = cm.Channel([generator.randrange(1 << 32) for _ in range(256)], weight_width=width)
    assert channel.reload() is True
    for s in range(8):
        assert channel.slice_codes(s) == cm.nominal_codes(width)
    channel.save()
    assert channel.reload() is False
    assert not channel.nominal


# convergence

class RedundantConverter:

    def __init__(self, generator):
        radix = 1.86
        base = 30000.0 * (radix - 1) / (radix ** 13 - 1)
        self.design = [base * radix ** k for k in range(13)]
        self.slices = []
        for _ in range(8):
            weights = [w * (1 + generator.uniform(-0.03, 0.03)) for w in self.design]
            first = generator.uniform(-60, 60)
            second = generator.uniform(-30, 30)
            offset = generator.uniform(-200, 200)
            self.slices.append((weights, first, second, offset))

    def ideal_codes(self, s, width):
        weights, first, second, offset = self.slices[s]
        scale = 1 << (16 - width)
        return [value / scale for value in weights + [-first, -second, -offset]]

    def convert(self, s, value, previous_decisions):
        weights, first, second, offset = self.slices[s]
        memory_first, memory_second = cm.memory_bits(previous_decisions)
        residue = value + offset
        residue += first if memory_first else -first
        residue += second if memory_second else -second
        decisions = 0
        for k in range(12, -1, -1):
            if residue >= 0:
                decisions |= 1 << k
                residue -= weights[k]
            else:
                residue += weights[k]
        return decisions

    def word(self, values, previous_word):
        word = 0
        for s, value in enumerate(values):
            word |= self.convert(s, value, cm.slice_decisions(previous_word, s)) << (13 * s)
        return word


def rms(values):
    return math.sqrt(sum(v * v for v in values) / len(values))


# the design start has the 3% slice mismatch alone, the nominal start also the binary
# weights of a first power-up against the converter's radix of 1.86
@pytest.mark.parametrize("start_weights", ["design", "nominal"])
def test_lms_converges(start_weights):
    width = 14
    mu = 6
    generator = random.Random(7)
    converter = RedundantConverter(generator)

    channel = cm.Channel(weight_width=width)
    lane = cm.Lane(width)
    scale = 1 << (16 - width)
    for s in range(8):
        for i in range(16):
            if start_weights == "design" and i < 13:
                value = round(converter.design[i] / scale) << (32 - width)
            else:
                value = cm.nominal_accumulator(i, width)
            channel.set_accumulator(s, i, value)
        lane.load_slice(s, channel.slice_codes(s))

    previous_word = 0
    baseline = []
    errors = []
    for n in range(800 + 6000):
        values = [generator.uniform(-28000, 28000) for _ in range(8)]
        word = converter.word(values, previous_word)
        reference = cm.sat16(round(values[lane.ref_slice]))
        _, _, record = lane.convert(word, cm.to_unsigned(reference, 16), strobe=True)
        previous_word = word
        if n < 800:
            baseline.append(record.error)
            continue
        errors.append(record.error)
        lane.load_slice(record.slice, channel.apply_record(record, mu))

    # the start error is about 300 LSB rms (design) or 2,700 (nominal), the residue about 8
    start = rms(baseline)
    assert start > 200
    windows = [rms(errors[i:i + 500]) for i in range(0, len(errors), 500)]
    assert windows[0] > start / 10
    assert all(w < start / 10 for w in windows[6:])
    assert rms(errors[3000:]) < start / 25

    for s in range(8):
        ideal = converter.ideal_codes(s, width)
        codes = channel.slice_codes(s)
        assert all(abs(codes[i] - ideal[i]) <= 2 for i in range(16))
