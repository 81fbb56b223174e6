"""Checks of the reference model against hand-computed cases, and of the committed vectors."""

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors  # noqa: E402
import gopak_model as gm  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_vectors.HEADER.strip()
    return [int(line, 16) for line in lines[1:]]


# Biquads and energy

def test_biquad_step():
    # acc = 1000 * 800 + 30000 * 1200 - 15000 * -800 = 48,800,000
    assert gm.biquad_step(1000, -30000, 15000, 500, -300, 1200, -800) == 2979


def test_biquad_rounding_is_half_up():
    assert gm.biquad_step(1, 0, 0, 8191, 0, 0, 0) == 0
    assert gm.biquad_step(1, 0, 0, 8192, 0, 0, 0) == 1
    assert gm.biquad_step(1, 0, 0, -8192, 0, 0, 0) == 0
    assert gm.biquad_step(1, 0, 0, -8193, 0, 0, 0) == -1


def test_biquad_saturates():
    assert gm.biquad_step(32767, 0, 0, 32767, -32768, 0, 0) == 32767
    assert gm.biquad_step(32767, 0, 0, -32768, 32767, 0, 0) == -32768
    assert gm.biquad_step(0, -32768, 0, 0, 0, 32767, 0) == 32767


def test_energy_step():
    assert gm.energy_step(100, 2979) == 100 + 34665
    assert gm.energy_step(100, -2979) == 100 + 34665
    assert gm.energy_step(2**32 - 10, 1000) == 2**32 - 1


def test_filterbank_frame():
    # b0 = 1.0 and no feedback, so y = x - x2: two samples of 256, then zero
    filterbank = gm.Filterbank([(16384, 0, 0)] * gm.BANDS)
    for _ in range(159):
        assert filterbank.push_sample(256) is None
    energies = filterbank.push_sample(256)
    assert energies == [512] * gm.BANDS
    assert filterbank.energy == [0] * gm.BANDS
    assert filterbank.state_words()[0] == 0
    assert gm.frame_features(energies)[0] == 8 * 9 - 128


def test_filterbank_words():
    assert gm.coefficient_word(-2, 1, -32768) == 0x0000_8000_0001_FFFE
    assert gm.decode_coefficient_word(0x0000_8000_0001_FFFE) == (-2, 1, -32768)
    assert gm.state_word(-1, 2, 0x1234_5678) == 0x1234_5678_0002_FFFF


# Log energy

@pytest.mark.parametrize("energy, feature", [
    (0, -128),
    (1, -128),
    (3, 12 - 128),
    (0b1011 << 20, 8 * 23 + 3 - 128),
    (2**31, 248 - 128),
    (2**32 - 1, 127),
])
def test_log_energy(energy, feature):
    assert gm.log_energy_feature(energy) == feature


def test_log_energy_range():
    with pytest.raises(ValueError):
        gm.log_energy_feature(2**32)


# Requantization

@pytest.mark.parametrize("acc, bias, scale, shift, relu, expected", [
    (100, 0, 1, 0, 0, 100),
    (200, 0, 1, 0, 0, 127),
    (-200, 0, 1, 0, 0, -128),
    (-5, 0, 1, 0, 1, 0),
    (-10, 15, 1, 0, 1, 5),
    (3, 0, 1, 1, 0, 2),
    (-3, 0, 1, 1, 0, -1),
    (5, 0, 1, 2, 0, 1),
    (6, 0, 1, 2, 0, 2),
    (-6, 0, 1, 2, 0, -1),
    (254, 0, 1, 1, 0, 127),
    (255, 0, 1, 1, 0, 127),
    (-256, 0, 1, 1, 0, -128),
    (-257, 0, 1, 1, 0, -128),
    (2**23 - 1, 2**23 - 1, 65535, 31, 0, 127),
    (-(2**23), -(2**23), 65535, 31, 0, -128),
    (-(2**23), -(2**23), 65535, 31, 1, 0),
    (1000, 24, 3, 5, 0, 96),
])
def test_requantize(acc, bias, scale, shift, relu, expected):
    assert gm.requantize(acc, bias, scale, shift, relu) == expected


def test_parameters_layout():
    data = gm.encode_parameters(-2, 0x1234, 17)
    assert data == bytes([0xFE, 0xFF, 0xFF, 0x34, 0x12, 0x11, 0x00, 0x00])
    assert gm.decode_parameters(data) == (-2, 0x1234, 17)
    with pytest.raises(ValueError):
        gm.encode_parameters(2**23, 1, 0)


# Descriptors

SPEC_FIELDS = {
    "op": (3, 0), "src": (5, 4), "dst": (7, 6), "relu": (8, 8), "posterior": (9, 9),
    "cin": (19, 10), "cout": (29, 20), "taps": (33, 30), "stride": (35, 34), "steps": (43, 36),
    "src_base": (55, 44), "dst_base": (67, 56), "weights": (78, 68), "params": (89, 79),
    "count": (94, 91),
}


@pytest.mark.parametrize("name", sorted(SPEC_FIELDS))
def test_descriptor_field_position(name):
    high, low = SPEC_FIELDS[name]
    ones = (1 << (high - low + 1)) - 1
    if name == "op":
        descriptor = gm.Descriptor(op=ones)
        expected = ones
    else:
        descriptor = gm.Descriptor(op=gm.OP_CONV, **{name: ones})
        expected = gm.OP_CONV | (ones << low)
    assert descriptor.encode() == expected
    assert getattr(gm.Descriptor.decode(expected), name) == ones


def test_pool_embedding_field():
    pool = gm.Descriptor(op=gm.OP_POOL, embedding=0xFC0, count=2)
    assert pool.encode() == gm.OP_POOL | (0xFC0 << 79) | (2 << 91)
    decoded = gm.Descriptor.decode(pool.to_bytes())
    assert decoded.embedding == 0xFC0
    assert decoded.count == 2


def test_descriptor_field_overflow():
    with pytest.raises(ValueError):
        gm.Descriptor(op=gm.OP_CONV, taps=16).encode()


def test_descriptor_round_trip():
    rng = gen_vectors.Random(7)
    for _ in range(200):
        items = {name: rng.next() % (1 << (high - low + 1)) for name, (high, low) in SPEC_FIELDS.items()}
        items["op"] = gm.OP_CONV
        descriptor = gm.Descriptor(**items)
        assert gm.Descriptor.decode(descriptor.encode()).encode() == descriptor.encode()


# Layers

def test_conv_2x2():
    inputs = [[1, 2], [3, 4], [5, 6], [7, 8]]
    weights = [[1, -1, 2, 0], [0, 1, 0, 1]]
    sums = gm.conv_sums(inputs, weights, taps=2, stride=2, steps=2)
    assert sums == [[5, 6], [13, 14]]
    outputs = gm.conv_layer(inputs, weights, [(0, 1, 0), (1, 3, 1)], taps=2, stride=2, steps=2, relu=1)
    assert outputs == [[5, 11], [13, 23]]


def test_depthwise():
    inputs = [[1, -2], [3, 4], [-5, 6], [7, 8]]
    weights = [[1, 2, 3], [-1, 0, 1]]
    assert gm.depthwise_sums(inputs, weights, taps=3, steps=2) == [[-8, 8], [14, 4]]
    outputs = gm.depthwise_layer(inputs, weights, [(0, 1, 0), (0, 1, 0)], taps=3, steps=2, relu=1)
    assert outputs == [[0, 8], [14, 4]]


def test_511_inputs_fit_the_accumulator():
    sums = gm.conv_sums([[-128] * 511], [[-128] * 511], taps=1, stride=1, steps=1)
    assert sums == [[511 * 16384]]
    assert sums[0][0] < 2**23


def test_weight_placement():
    memory = gm.WeightMemory()
    weights = [[(o * 7 + i) % 256 - 128 for i in range(6)] for o in range(32)]
    memory.store_conv_weights(100, weights, 16)
    # channel 17 is lane 1 of group 1, input 3 is word 1 x 6 + 3
    assert gm.to_signed(memory.data[16 * (100 + 6 + 3) + 1], 8) == weights[17][3]

    memory8 = gm.WeightMemory()
    memory8.store_conv_weights(100, weights, 8)
    # at 8 lanes channel 17 is lane 1 of group 2, in 8-byte words from byte 16 x 100
    assert gm.to_signed(memory8.data[16 * 100 + 8 * (2 * 6 + 3) + 1], 8) == weights[17][3]


def test_parameter_placement():
    memory = gm.WeightMemory()
    parameters = [(o - 8, o + 1, o % 32) for o in range(32)]
    memory.store_parameters(40, parameters)
    # channel 19 is lane 3 of group 1: line 40 + 8 + 1, odd channel in bytes 8 to 15
    assert gm.decode_parameters(memory.line(49)[8:16]) == parameters[19]
    assert memory.parameters(40, 32) == parameters


def test_voiceprint_placement():
    memory = gm.WeightMemory()
    values = [c - 32 for c in range(64)]
    memory.store_voiceprint(1000, 1, values)
    assert gm.to_signed(memory.line(1004 + 2)[5], 8) == values[37]
    assert memory.voiceprint(1000, 1) == values


# Error codes

def conv(**fields):
    base = dict(op=gm.OP_CONV, src=gm.BANK_A0, dst=gm.BANK_A1, cin=16, cout=16, taps=1, stride=1, steps=1)
    base.update(fields)
    return gm.Descriptor(**base)


def test_511_input_rule():
    assert gm.descriptor_error(conv(cin=73, taps=7)) == 0
    assert gm.descriptor_error(conv(cin=64, taps=8)) == gm.ERROR_INPUTS
    assert gm.descriptor_error(conv(src=gm.BANK_F, cin=32, taps=15)) == 0


@pytest.mark.parametrize("descriptor, code", [
    (conv(op=9), 1),
    (conv(cin=512), 2),
    (conv(cout=40), 3),
    (conv(dst=gm.BANK_A0), 4),
    (conv(dst=gm.BANK_F), 4),
    (conv(src=3), 4),
    (conv(src=gm.BANK_F, cin=16), 5),
    (conv(steps=0), 6),
    (conv(op=gm.OP_DEPTHWISE, stride=2), 7),
    (conv(op=gm.OP_DEPTHWISE, cout=32), 7),
    (conv(cout=24, steps=0), 3),
])
def test_error_codes(descriptor, code):
    assert gm.descriptor_error(descriptor) == code


def test_error_lanes_at_8():
    assert gm.descriptor_error(conv(cout=24), lanes=8) == 0
    assert gm.descriptor_error(conv(cout=20), lanes=8) == gm.ERROR_LANES


def test_error_stops_the_job():
    memory = gm.WeightMemory()
    window = gm.FeatureWindow()
    memory.store_descriptor(0, conv(src=gm.BANK_F, cin=32, dst=gm.BANK_A0, weights=10, params=20))
    memory.store_parameters(20, [(5, 1, 0)] * 16)
    memory.store_descriptor(1, conv(src=gm.BANK_A0, dst=gm.BANK_A1, steps=0))
    memory.store_descriptor(2, gm.Descriptor())
    sequencer = gm.Sequencer(memory, window)
    sequencer.banks[gm.BANK_A1][0] = 0x55
    result = sequencer.run_job(0)
    assert (result.error, result.error_line) == (gm.ERROR_STEPS, 1)
    assert sequencer.banks[gm.BANK_A0][0:16] == bytes([5] * 16)
    assert sequencer.banks[gm.BANK_A1][0] == 0x55
    assert not result.accept


def test_committed_error_descriptors():
    lines = read_hex("descriptor_errors.hex")
    assert len(lines) == 8
    for code, value in enumerate(lines, start=1):
        assert gm.descriptor_errors(gm.Descriptor.decode(value)) == [code]


# Pooling and scoring

def test_pool_lut():
    assert gm.POOL_LUT == tuple(round(32768 * 2 ** (-j / 16)) for j in range(16))


@pytest.mark.parametrize("distance, weight", [(0, 32768), (1, 31379), (16, 16384), (17, 15689), (255, 0)])
def test_pool_weight(distance, weight):
    assert gm.pool_weight(distance) == weight


def test_pool_small_case():
    # d = 0, 16, 20: w = 32768, 16384, 27554 >> 1
    h = [[50, -50], [-20, 20], [7, -7]]
    a = [[10, 0], [-6, 0], [-10, 0]]
    embedding, sums, weighted = gm.attention_pool(h, a)
    assert sums == [62929, 3 * 32768]
    assert weighted == [1407159, -37 * 32768]
    assert embedding == [22, -12]


def test_pool_rounds_half_away_from_zero():
    assert gm.attention_pool([[1], [2]], [[0], [0]])[0] == [2]
    assert gm.attention_pool([[-1], [-2]], [[0], [0]])[0] == [-2]
    assert gm.attention_pool([[0], [1]], [[0], [0]])[0] == [1]
    assert gm.attention_pool([[0], [-1]], [[0], [0]])[0] == [-1]
    assert gm.attention_pool([[-128], [-128]], [[127], [-128]])[0] == [-128]


@pytest.mark.parametrize("dot, ee, vv, theta, accept", [
    (3, 4, 4, 36864, True),
    (3, 4, 4, 36865, False),
    (3, 4, 4, 0, True),
    (0, 4, 4, 0, False),
    (-5, 4, 9, 0, False),
    (64, 64, 64, 0xFFFF, True),
])
def test_accept_rule(dot, ee, vv, theta, accept):
    assert gm.accept_rule(dot, ee, vv, theta) == accept


def test_scoring():
    embedding = [1] * 64
    voiceprints = [[1] * 32 + [-1] * 32, [2] * 64, [1] * 64]
    dots, ee, norms, accepts, match = gm.score_embedding(embedding, voiceprints, 0xFFFF)
    assert (dots, ee, norms, accepts, match) == ([0, 128, 64], 64, [64, 256, 64], [False, True, True], 1)
    assert gm.score_embedding(embedding, voiceprints[:1], 0)[4] == gm.NO_MATCH


# Smoother, feature window, rewind buffer

def test_smoother_window():
    smoother = gm.Smoother(gm.smooth_register(2, 100))
    assert not smoother.push(40)
    assert smoother.push(70)
    assert smoother.last_sum == 110
    assert not smoother.push(90)
    assert not smoother.push(9)
    assert smoother.push(91)


def test_smoother_negative_threshold():
    smoother = gm.Smoother(0x0FF0_0001)
    assert smoother.threshold == -16
    assert not smoother.push(-17)
    assert smoother.push(-16)


def test_result_register():
    assert gm.result_register(True, 0, 2, -3, 100) == 0x0CFD_0201
    assert gm.result_register(False, gm.NO_MATCH, 2, 90, 90) == 0x0B5A_020E
    assert gm.result_register(False, gm.NO_MATCH, 0, -128, -256) == 0xE080_000E


def test_smoother_window_limits():
    assert gm.Smoother(gm.smooth_register(0, 5)).window == 1
    assert gm.Smoother(gm.smooth_register(15, 5)).window == 8


def test_zero_taps_stride_and_pool_shape():
    assert gm.descriptor_error(conv(taps=0)) == gm.ERROR_STEPS
    assert gm.descriptor_error(conv(stride=0)) == gm.ERROR_STEPS
    pool = gm.Descriptor(op=gm.OP_POOL, src=gm.BANK_A0, dst=gm.BANK_A1, cin=64, steps=60, count=5)
    assert gm.descriptor_error(pool) == gm.ERROR_LANES
    pool = gm.Descriptor(op=gm.OP_POOL, src=gm.BANK_A0, dst=gm.BANK_A1, cin=32, steps=60, count=2)
    assert gm.descriptor_error(pool) == gm.ERROR_LANES


def test_feature_window_ring():
    window = gm.FeatureWindow()
    assert window.write_frame(list(range(32))) == 1
    assert window.word(4 * 1 + 1) & 0xFF == 8
    for _ in range(130):
        window.write_frame([0] * 32)
    assert window.valid == 128
    assert window.newest == 131 % 128
    window.write_frame([1] * 32, dropped=True)
    assert window.valid == 1
    window.write_frames_register(127 | (126 << 8))
    assert window.write_frame([2] * 32) == 127
    assert window.input_slot(0, 32) == 96
    assert window.input_slot(0, 128) == 0
    assert window.detector_due(32) is True


def test_rewind_buffer():
    buffer = gm.RewindBuffer()
    for sample in (1, 2, 3):
        buffer.write(sample)
    buffer.trigger()
    buffer.accept()
    buffer.write(4)
    buffer.trigger()
    assert (buffer.pointer, buffer.valid, buffer.trigger_position) == (3, 3, 3)
    assert buffer.snapshot() == [1, 2, 3]
    buffer.release()
    assert (buffer.pointer, buffer.valid, buffer.frozen) == (3, 0, False)
    for sample in range(8194):
        buffer.write(sample - 4000)
    assert (buffer.pointer, buffer.valid) == (5, 8192)
    assert buffer.snapshot()[0] == 2 - 4000
    assert buffer.word(1) & 0xFFFF == 8193 - 4000
    assert buffer.host_address(5) == 0x01000A


# Committed vectors

def test_vectors_regenerate_exactly(tmp_path):
    gen_vectors.generate(str(tmp_path))
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(name for name in os.listdir(CASES) if name.endswith(".hex"))
    for name in names:
        with open(os.path.join(CASES, name), "rb") as committed, open(tmp_path / name, "rb") as fresh:
            assert committed.read() == fresh.read(), name


@pytest.mark.parametrize("name, lines, digits", [
    ("w_image.hex", 2048, 32),
    ("w_image_lanes8.hex", 2048, 32),
    ("fb_coef.hex", 32, 16),
    ("f_preload.hex", 128, 64),
    ("audio.hex", 200, 4),
    ("workload.hex", 64, 8),
    ("frame_expected.hex", 32, 2),
    ("embedding_expected.hex", 64, 2),
    ("descriptor_errors.hex", 8, 32),
    ("stream_audio.hex", 320, 4),
    ("stream_expected.hex", 128, 2),
    ("pool_embedding_expected.hex", 128, 2),
    ("short_layers.hex", 31, 32),
    ("short_input.hex", 58, 2),
    ("short_expected.hex", 688, 2),
])
def test_vector_shapes(name, lines, digits):
    with open(os.path.join(CASES, name)) as handle:
        content = handle.read().splitlines()
    assert content[0] == "// generated by model/gen_vectors.py; do not edit"
    assert len(content) == lines + 1
    assert all(len(line) == digits for line in content[1:])


def test_vectors_replay_from_files():
    """Runs the model from the hex files alone and compares with the expected files."""
    workload = read_hex("workload.hex")
    coefficients = [gm.decode_coefficient_word(word) for word in read_hex("fb_coef.hex")]
    for b0, a1, a2 in coefficients:
        assert abs(a2) < 16384 and abs(a1) < 16384 + a2

    audio = [gm.to_signed(value, 16) for value in read_hex("audio.hex")]
    frame = gm.Filterbank(coefficients).frames(audio[:workload[18]])[0]
    assert frame == [gm.to_signed(value, 8) for value in read_hex("frame_expected.hex")]

    window = gm.FeatureWindow()
    for slot, value in enumerate(read_hex("f_preload.hex")):
        window.memory[32 * slot:32 * slot + 32] = value.to_bytes(32, "little")
    window.write_frames_register(workload[6])
    assert window.write_frame(frame) == workload[7]

    lines = read_hex("w_image.hex")
    assert not any(lines[workload[0]:])
    memory = gm.WeightMemory(b"".join(value.to_bytes(16, "little") for value in lines))
    sequencer = gm.Sequencer(memory, window)
    assert window.detector_due(workload[3])
    det = sequencer.run_detector(workload[1])
    assert det.error == 0
    assert det.posterior == gm.to_signed(workload[8], 32)
    assert det.macs == workload[19]

    smoother = gm.Smoother(workload[4])
    assert smoother.window == 1
    assert smoother.push(det.posterior)
    assert not gm.Smoother(workload[4] + (1 << 16)).push(det.posterior)

    ver = sequencer.run_verifier(workload[2], workload[5])
    assert ver.error == 0
    assert ver.accept == bool(workload[9])
    assert ver.pool.match_index == workload[10]
    assert ver.pool.compared == workload[11]
    assert [dot & 0xFFFF_FFFF for dot in ver.dot_registers()] == workload[12:16]
    assert ver.pool.ee == workload[16]
    assert ver.macs == workload[20]
    assert ver.dense_cycles == workload[21]
    assert ver.accept and ver.pool.accepts == [True, False]
    assert ver.pool.dots[1] > 0

    embedding = [gm.to_signed(value, 8) for value in read_hex("embedding_expected.hex")]
    assert ver.pool.embedding == embedding
    address = workload[17] - gm.A0_ADDRESS
    assert 0 <= address <= gm.BANK_BYTES - 64
    assert [gm.to_signed(value, 8) for value in sequencer.bank_bytes(gm.BANK_A0, address, 64)] == embedding

    pool_replay(workload, sequencer)

    rejected = sequencer.run_verifier(workload[2], workload[23])
    assert not rejected.accept
    assert rejected.pool.match_index == gm.NO_MATCH
    assert sequencer.run_verifier(workload[2], workload[23] - 1).accept
    assert not any(workload[53:])


def pool_replay(workload, sequencer):
    """The POOLs over 255 and over 2 steps, on the banks that the reference verifier left."""
    assert workload[25] >= 130 and workload[43] == 2
    assert workload[30] == sequencer.memory.descriptor(workload[2] + 6).count
    saved = {bank: bytearray(data) for bank, data in sequencer.banks.items()}
    # the bench clears the end of A1, which no reference layer writes
    assert not any(sequencer.banks[gm.BANK_A1][3968:])
    embeddings = read_hex("pool_embedding_expected.hex")
    for index, first in enumerate((25, 43)):
        pool = gm.Descriptor(op=gm.OP_POOL, src=gm.BANK_A0, dst=gm.BANK_A1, cin=64, steps=workload[first],
                             src_base=workload[first + 1], dst_base=workload[first + 2], weights=workload[29],
                             embedding=workload[first + 3], count=workload[30])
        assert gm.descriptor_error(pool) == 0
        results = workload[first + 6:first + 10] if index == 0 else workload[first + 4:first + 8]
        result = sequencer.run_pool(pool, workload[5])
        assert gm.result_register(result.accept, result.match_index, result.compared, 0, 0) == results[0]
        assert [dot & 0xFFFF_FFFF for dot in result.dots] == results[1:3]
        assert result.ee == results[3]
        embedding = [gm.to_signed(value, 8) for value in embeddings[64 * index:64 * index + 64]]
        assert result.embedding == embedding
        stored = sequencer.bank_bytes(gm.BANK_A0, workload[first + 3], 64)
        assert [gm.to_signed(value, 8) for value in stored] == embedding
    # rows past the end of the bank are read again from its start
    h = sequencer.read_steps(gm.BANK_A0, workload[26], workload[25], 64)
    assert h[64] == h[0]
    sequencer.banks = saved


def test_quiet_frame_and_stream():
    workload = read_hex("workload.hex")
    coefficients = [gm.decode_coefficient_word(word) for word in read_hex("fb_coef.hex")]
    audio = [gm.to_signed(value, 16) for value in read_hex("audio.hex")]
    samples = [gm.to_signed(value, 16) for value in read_hex("stream_audio.hex")]
    quiet = samples[:workload[18]]
    loud = samples[workload[18]:]
    assert max(abs(value) for value in quiet) <= 640
    assert sorted(set(loud)) == [-32768, 32767]
    frames = gm.Filterbank(coefficients).frames(quiet + audio[:160] * 2 + loud)
    expected = [gm.to_signed(value, 8) for value in read_hex("stream_expected.hex")]
    assert [value for frame in frames for value in frame] == expected

    # the quiet frame reaches every exponent from 0 to 12, and zero energy
    exponents = {(value + 128) // 8 for value in frames[0]}
    assert set(range(13)) <= exponents
    assert -128 in frames[0]
    filterbank = gm.Filterbank(coefficients)
    for sample in quiet:
        energies = filterbank.push_sample(sample)
    assert any(256 <= energy < 512 for energy in energies)
    assert 0 in energies

    # the frames after the quiet one start from its filter state
    assert frames[1] != [gm.to_signed(value, 8) for value in read_hex("frame_expected.hex")]

    # the loud frame saturates a band output at both ends
    filterbank = gm.Filterbank(coefficients)
    for sample in quiet + audio[:160] * 2:
        filterbank.push_sample(sample)
    outputs = set()
    for sample in loud:
        x2 = filterbank.x2
        for band, (b0, a1, a2) in enumerate(filterbank.coefficients):
            acc = b0 * (sample - x2) - a1 * filterbank.y1[band] - a2 * filterbank.y2[band]
            outputs.add((acc + (1 << 13)) >> 14)
        filterbank.push_sample(sample)
    assert max(outputs) > 32767 and min(outputs) < -32768


def test_short_schedule():
    """One-input layers: the same W lines at 8 and 16 lanes, outputs from the files."""
    workload = read_hex("workload.hex")
    lines = read_hex("short_layers.hex")
    assert len(lines) == workload[36]
    assert workload[35] + workload[36] <= workload[24]
    inputs = read_hex("short_input.hex")
    expected = read_hex("short_expected.hex")
    assert len(inputs) == workload[38]
    assert len(expected) == workload[40] + workload[42] + workload[52]
    image = gm.WeightMemory()
    for offset, value in enumerate(lines):
        image.set_line(workload[35] + offset, value.to_bytes(16, "little"))
    first = image.descriptor(workload[35])
    assert first.op == gm.OP_CONV and first.cout == 0
    for lanes in (16, 8):
        sequencer = gm.Sequencer(image, gm.FeatureWindow(), lanes)
        for offset, value in enumerate(inputs):
            sequencer.banks[gm.BANK_A0][workload[37] + offset] = value
        result = sequencer.run_job(workload[35])
        assert result.error == 0
        assert len(result.layers) == 4
        outputs = (sequencer.bank_bytes(gm.BANK_A1, workload[39], workload[40])
                   + sequencer.bank_bytes(gm.BANK_A0, workload[41], workload[42])
                   + sequencer.bank_bytes(gm.BANK_A1, workload[51], workload[52]))
        assert list(outputs) == expected
        for _, descriptor in result.layers:
            assert descriptor.inputs_per_output() <= 1

    # the layer with no inputs gives its requantized biases, and some of them
    # keep bit 2 of the product, which a larger shift would round away
    no_input = image.descriptor(workload[35] + 3)
    assert no_input.cin == 0
    parameters = image.parameters(no_input.params, 16)
    values = [gm.to_signed(value, 8) for value in expected[-16:]]
    assert values == [gm.requantize(0, *channel, 0) for channel in parameters]
    assert sum(1 for bias, scale, shift in parameters if shift == 0 and (bias * scale) & 4) >= 2


def test_lanes8_image_gives_the_same_results():
    workload = read_hex("workload.hex")
    results = []
    for name, lanes in (("w_image.hex", 16), ("w_image_lanes8.hex", 8)):
        lines = read_hex(name)
        memory = gm.WeightMemory(b"".join(value.to_bytes(16, "little") for value in lines))
        window = gm.FeatureWindow()
        for slot, value in enumerate(read_hex("f_preload.hex")):
            window.memory[32 * slot:32 * slot + 32] = value.to_bytes(32, "little")
        window.write_frames_register(workload[6])
        sequencer = gm.Sequencer(memory, window, lanes)
        det = sequencer.run_detector(workload[1])
        ver = sequencer.run_verifier(workload[2], workload[5])
        results.append((det.posterior, ver.pool.embedding, ver.pool.dots, ver.dense_cycles))
    assert results[0][:3] == results[1][:3]
    assert (results[0][3], results[1][3]) == (workload[21], workload[22])
