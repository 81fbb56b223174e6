"""Bit-exact reference model of the Gopak-KWS datapath."""

from dataclasses import dataclass, field
from operator import mul

LANES = 16
W_LINES = 2048
LINE_BYTES = 16
BANK_BYTES = 4096
F_SLOTS = 128
BANDS = 32
FRAME_SAMPLES = 160
REWIND_SAMPLES = 8192
MAX_INPUTS = 511
EMBEDDING_SIZE = 64
VOICEPRINT_SLOTS = 4
VOICEPRINT_LINES = 4
ENERGY_MAX = (1 << 32) - 1

OP_END = 0
OP_CONV = 1
OP_DEPTHWISE = 2
OP_POOL = 3

BANK_F = 0
BANK_A0 = 1
BANK_A1 = 2

ERROR_OPERATION = 1
ERROR_INPUTS = 2
ERROR_LANES = 3
ERROR_BANKS = 4
ERROR_FEATURE_CHANNELS = 5
ERROR_STEPS = 6
ERROR_DEPTHWISE = 7
ERROR_ALIGNMENT = 8

NO_MATCH = 7

A0_ADDRESS = 0x008000
A1_ADDRESS = 0x009000
F_ADDRESS = 0x00A000
FB_ADDRESS = 0x00B000
RB_ADDRESS = 0x010000
REGISTER_ADDRESS = 0x020000

POOL_LUT = (32768, 31379, 30048, 28774, 27554, 26386, 25268, 24196,
            23170, 22188, 21247, 20347, 19484, 18658, 17867, 17109)


# Integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sat16(value):
    return saturate(value, 16)


def sat8(value):
    return saturate(value, 8)


def bytes_to_int(data):
    return int.from_bytes(bytes(data), "little")


# Filterbank

def biquad_step(b0, a1, a2, x, x2, y1, y2):
    acc = b0 * (x - x2) - a1 * y1 - a2 * y2
    return sat16((acc + (1 << 13)) >> 14)


def energy_step(energy, y):
    return min(energy + ((y * y) >> 8), ENERGY_MAX)


def coefficient_word(b0, a1, a2):
    return (b0 & 0xFFFF) | ((a1 & 0xFFFF) << 16) | ((a2 & 0xFFFF) << 32)


def decode_coefficient_word(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16), to_signed(word >> 32, 16))


def state_word(y1, y2, energy):
    return (y1 & 0xFFFF) | ((y2 & 0xFFFF) << 16) | ((energy & ENERGY_MAX) << 32)


class Filterbank:
    def __init__(self, coefficients):
        if len(coefficients) != BANDS:
            raise ValueError("the filterbank has 32 bands")
        self.coefficients = [tuple(band) for band in coefficients]
        self.clear()

    def clear(self):
        self.y1 = [0] * BANDS
        self.y2 = [0] * BANDS
        self.energy = [0] * BANDS
        self.x1 = 0
        self.x2 = 0
        self.count = 0

    def push_sample(self, x):
        """Filters one sample; returns the 32 energies after the 160th sample of a frame, else None."""
        for band, (b0, a1, a2) in enumerate(self.coefficients):
            y = biquad_step(b0, a1, a2, x, self.x2, self.y1[band], self.y2[band])
            self.energy[band] = energy_step(self.energy[band], y)
            self.y2[band] = self.y1[band]
            self.y1[band] = y
        self.x2 = self.x1
        self.x1 = x

        self.count += 1
        if self.count < FRAME_SAMPLES:
            return None
        self.count = 0
        energies = self.energy
        self.energy = [0] * BANDS
        return energies

    def state_words(self):
        return [state_word(self.y1[band], self.y2[band], self.energy[band]) for band in range(BANDS)]

    def frames(self, samples):
        """Feature frames completed while the samples are pushed."""
        result = []
        for sample in samples:
            energies = self.push_sample(sample)
            if energies is not None:
                result.append(frame_features(energies))
        return result


# Log energy

def log_energy_feature(energy):
    if not 0 <= energy <= ENERGY_MAX:
        raise ValueError("energy is an unsigned 32-bit value")
    if energy == 0:
        q = 0
    else:
        p = energy.bit_length() - 1
        f = ((energy << (31 - p)) >> 28) & 7
        q = 8 * p + f
    return q - 128


def frame_features(energies):
    return [log_energy_feature(energy) for energy in energies]


# Feature window

class FeatureWindow:
    def __init__(self):
        self.memory = bytearray(F_SLOTS * BANDS)
        self.newest = 0
        self.valid = 0

    def clear(self):
        self.memory = bytearray(F_SLOTS * BANDS)
        self.newest = 0
        self.valid = 0

    def write_slot(self, slot, features):
        for band, value in enumerate(features):
            self.memory[BANDS * slot + band] = value & 0xFF

    def write_frame(self, features, dropped=False):
        """Writes a frame to slot newest + 1; a frame that replaced a held one restarts the count first."""
        if dropped:
            self.valid = 0
        slot = (self.newest + 1) % F_SLOTS
        self.write_slot(slot, features)
        self.newest = slot
        self.valid = min(self.valid + 1, F_SLOTS)
        return slot

    def restart(self):
        self.valid = 0

    def detector_due(self, det_frames):
        return self.valid >= det_frames

    def frame(self, slot):
        start = BANDS * slot
        return [to_signed(value, 8) for value in self.memory[start:start + BANDS]]

    def word(self, index):
        return bytes_to_int(self.memory[8 * index:8 * index + 8])

    def frames_register(self):
        return (self.valid & 0xFF) | ((self.newest & 0x7F) << 8)

    def write_frames_register(self, value):
        self.valid = value & 0xFF
        self.newest = (value >> 8) & 0x7F

    def input_slot(self, step, input_steps):
        return (self.newest - input_steps + 1 + step) % F_SLOTS


# Layer descriptors

DESCRIPTOR_FIELDS = (
    ("op", 0, 4),
    ("src", 4, 2),
    ("dst", 6, 2),
    ("relu", 8, 1),
    ("posterior", 9, 1),
    ("cin", 10, 10),
    ("cout", 20, 10),
    ("taps", 30, 4),
    ("stride", 34, 2),
    ("steps", 36, 8),
    ("src_base", 44, 12),
    ("dst_base", 56, 12),
    ("weights", 68, 11),
    ("params", 79, 11),
    ("count", 91, 4),
)

# POOL reuses bits 90:79 as the embedding address, one bit wider than params
EMBEDDING_FIELD = ("embedding", 79, 12)


@dataclass
class Descriptor:
    op: int = OP_END
    src: int = 0
    dst: int = 0
    relu: int = 0
    posterior: int = 0
    cin: int = 0
    cout: int = 0
    taps: int = 0
    stride: int = 0
    steps: int = 0
    src_base: int = 0
    dst_base: int = 0
    weights: int = 0
    params: int = 0
    count: int = 0
    embedding: int = 0

    def encode(self):
        fields = [entry for entry in DESCRIPTOR_FIELDS if entry[0] != "params"]
        if self.op == OP_POOL:
            fields.append(EMBEDDING_FIELD)
        else:
            fields.append(("params", 79, 11))
        value = 0
        for name, low, width in fields:
            item = int(getattr(self, name))
            if not 0 <= item < (1 << width):
                raise ValueError(f"descriptor field {name} = {item} does not fit {width} bits")
            value |= item << low
        return value

    def to_bytes(self):
        return self.encode().to_bytes(LINE_BYTES, "little")

    @classmethod
    def decode(cls, value):
        if isinstance(value, (bytes, bytearray)):
            value = bytes_to_int(value)
        items = {}
        for name, low, width in DESCRIPTOR_FIELDS + (EMBEDDING_FIELD,):
            items[name] = (value >> low) & ((1 << width) - 1)
        return cls(**items)

    def input_steps(self):
        return (self.steps - 1) * self.stride + self.taps

    def inputs_per_output(self):
        if self.op == OP_DEPTHWISE:
            return self.taps
        return self.taps * self.cin

    def groups(self, lanes=LANES):
        return self.cout // lanes

    def macs(self):
        if self.op == OP_CONV:
            return self.cout * self.steps * self.taps * self.cin
        if self.op == OP_DEPTHWISE:
            return self.cout * self.steps * self.taps
        return 0

    def multiply_cycles(self, lanes=LANES):
        """Weight-issue cycles: one a weight word, and a tap of DEPTHWISE takes one cycle per row word."""
        if self.op == OP_CONV:
            return self.groups(lanes) * self.steps * self.taps * self.cin
        if self.op == OP_DEPTHWISE:
            return self.groups(lanes) * self.steps * self.taps * (lanes // 8)
        return 0


def descriptor_errors(descriptor, lanes=LANES):
    """Every error code that the descriptor breaks, in code order."""
    d = descriptor
    if d.op == OP_END:
        return []
    if d.op > OP_POOL:
        return [ERROR_OPERATION]

    codes = []
    if d.op == OP_POOL:
        if d.cin != EMBEDDING_SIZE or d.count > VOICEPRINT_SLOTS:
            codes.append(ERROR_LANES)
        if d.src not in (BANK_A0, BANK_A1) or d.dst not in (BANK_A0, BANK_A1) or d.src == d.dst:
            codes.append(ERROR_BANKS)
        if d.steps == 0:
            codes.append(ERROR_STEPS)
        return codes

    if d.op == OP_CONV and d.taps * d.cin > MAX_INPUTS:
        codes.append(ERROR_INPUTS)
    if d.cout % lanes:
        codes.append(ERROR_LANES)
    if d.src == 3 or d.dst not in (BANK_A0, BANK_A1) or d.src == d.dst:
        codes.append(ERROR_BANKS)
    if d.src == BANK_F and d.cin != BANDS:
        codes.append(ERROR_FEATURE_CHANNELS)
    if d.steps == 0 or d.taps == 0 or d.stride == 0:
        codes.append(ERROR_STEPS)
    if d.op == OP_DEPTHWISE and (d.stride != 1 or d.cin != d.cout):
        codes.append(ERROR_DEPTHWISE)
    if d.dst_base % 4 or (d.op == OP_DEPTHWISE and d.src in (BANK_A0, BANK_A1) and d.src_base % 8):
        codes.append(ERROR_ALIGNMENT)
    return codes


def descriptor_error(descriptor, lanes=LANES):
    """The code that the sequencer reports: the lowest one broken, 0 if none."""
    codes = descriptor_errors(descriptor, lanes)
    return codes[0] if codes else 0


# Requantization

def encode_parameters(bias, scale, shift):
    if not -(1 << 23) <= bias < (1 << 23):
        raise ValueError("bias is a signed 24-bit value")
    if not 0 <= scale < (1 << 16):
        raise ValueError("scale is an unsigned 16-bit value")
    if not 0 <= shift < 32:
        raise ValueError("shift is 5 bits")
    value = (bias & 0xFFFFFF) | (scale << 24) | (shift << 40)
    return value.to_bytes(8, "little")


def decode_parameters(data):
    value = bytes_to_int(data)
    return (to_signed(value, 24), (value >> 24) & 0xFFFF, (value >> 40) & 0x1F)


def requantize(acc, bias, scale, shift, relu):
    value = acc + bias
    if relu and value < 0:
        value = 0
    product = value * scale
    if shift > 0:
        product = (product + (1 << (shift - 1))) >> shift
    return sat8(product)


# Layers

def conv_sums(inputs, weights, taps, stride, steps):
    """acc[t][o] with weights[o][k * cin + c] and inputs[step][c]."""
    result = []
    for t in range(steps):
        window = []
        for k in range(taps):
            window.extend(inputs[t * stride + k])
        result.append([sum(map(mul, row, window)) for row in weights])
    return result


def depthwise_sums(inputs, weights, taps, steps):
    """acc[t][c] with weights[c][k] and inputs[step][c]."""
    result = []
    for t in range(steps):
        row = []
        for channel, channel_weights in enumerate(weights):
            row.append(sum(channel_weights[k] * inputs[t + k][channel] for k in range(taps)))
        result.append(row)
    return result


def requantize_rows(sums, parameters, relu):
    return [[requantize(acc, *parameters[o], relu) for o, acc in enumerate(row)] for row in sums]


def conv_layer(inputs, weights, parameters, taps, stride, steps, relu):
    return requantize_rows(conv_sums(inputs, weights, taps, stride, steps), parameters, relu)


def depthwise_layer(inputs, weights, parameters, taps, steps, relu):
    return requantize_rows(depthwise_sums(inputs, weights, taps, steps), parameters, relu)


# W image

def weight_byte_address(weights, word, lane, lanes=LANES):
    """Host byte address of byte lane of weight word word, counted from line weights."""
    return LINE_BYTES * weights + lanes * word + lane


def parameter_byte_address(params, channel):
    return LINE_BYTES * params + 8 * channel


class WeightMemory:
    def __init__(self, data=None):
        self.data = bytearray(W_LINES * LINE_BYTES) if data is None else bytearray(data)

    def line(self, address):
        start = LINE_BYTES * address
        return bytes(self.data[start:start + LINE_BYTES])

    def set_line(self, address, data):
        if len(data) != LINE_BYTES:
            raise ValueError("a W line is 16 bytes")
        start = LINE_BYTES * address
        self.data[start:start + LINE_BYTES] = data

    def line_value(self, address):
        return bytes_to_int(self.line(address))

    def lines_used(self):
        last = 0
        for address in range(W_LINES):
            if any(self.line(address)):
                last = address + 1
        return last

    def store_byte(self, address, value):
        if self.data[address]:
            raise ValueError(f"W byte {address:#06x} is written twice")
        self.data[address] = value & 0xFF

    # Descriptors
    def descriptor(self, line):
        return Descriptor.decode(self.line(line))

    def store_descriptor(self, line, descriptor):
        self.set_line(line, descriptor.to_bytes())

    # CONV weights w[o][k * cin + c]
    def conv_weights(self, descriptor, lanes=LANES):
        inputs = descriptor.taps * descriptor.cin
        result = []
        for o in range(descriptor.cout):
            group, lane = divmod(o, lanes)
            row = []
            for i in range(inputs):
                address = weight_byte_address(descriptor.weights, group * inputs + i, lane, lanes)
                row.append(to_signed(self.data[address], 8))
            result.append(row)
        return result

    def store_conv_weights(self, weights_line, weights, lanes=LANES):
        inputs = len(weights[0])
        for o, row in enumerate(weights):
            group, lane = divmod(o, lanes)
            for i, value in enumerate(row):
                self.store_byte(weight_byte_address(weights_line, group * inputs + i, lane, lanes), value)

    # DEPTHWISE weights w[c][k]
    def depthwise_weights(self, descriptor, lanes=LANES):
        result = []
        for channel in range(descriptor.cout):
            group, lane = divmod(channel, lanes)
            row = []
            for k in range(descriptor.taps):
                address = weight_byte_address(descriptor.weights, group * descriptor.taps + k, lane, lanes)
                row.append(to_signed(self.data[address], 8))
            result.append(row)
        return result

    def store_depthwise_weights(self, weights_line, weights, lanes=LANES):
        taps = len(weights[0])
        for channel, row in enumerate(weights):
            group, lane = divmod(channel, lanes)
            for k, value in enumerate(row):
                self.store_byte(weight_byte_address(weights_line, group * taps + k, lane, lanes), value)

    # Parameters, 8 bytes a channel
    def parameters(self, params_line, channels):
        result = []
        for channel in range(channels):
            address = parameter_byte_address(params_line, channel)
            result.append(decode_parameters(self.data[address:address + 8]))
        return result

    def store_parameters(self, params_line, parameters):
        for channel, (bias, scale, shift) in enumerate(parameters):
            address = parameter_byte_address(params_line, channel)
            for offset, value in enumerate(encode_parameters(bias, scale, shift)):
                self.store_byte(address + offset, value)

    # Voiceprints, 64 bytes at four lines each
    def voiceprint(self, first_line, index):
        start = LINE_BYTES * (first_line + VOICEPRINT_LINES * index)
        return [to_signed(value, 8) for value in self.data[start:start + EMBEDDING_SIZE]]

    def store_voiceprint(self, first_line, index, values):
        if len(values) != EMBEDDING_SIZE:
            raise ValueError("a voiceprint has 64 entries")
        start = LINE_BYTES * (first_line + VOICEPRINT_LINES * index)
        for offset, value in enumerate(values):
            self.store_byte(start + offset, value)


# Pooling and scoring

def pool_weight(distance):
    return POOL_LUT[distance % 16] >> (distance // 16)


def rounded_ratio(numerator, denominator):
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    value = -magnitude if numerator < 0 else magnitude
    return sat8(value)


def attention_pool(h, a):
    """Embedding e[c], weight sums S[c] and weighted sums P[c] from h[t][c] and a[t][c]."""
    steps = len(h)
    channels = len(h[0])
    embedding = []
    sums = []
    weighted = []
    for c in range(channels):
        peak = max(a[t][c] for t in range(steps))
        weights = [pool_weight(peak - a[t][c]) for t in range(steps)]
        total = sum(weights)
        product = sum(weights[t] * h[t][c] for t in range(steps))
        embedding.append(rounded_ratio(product, total))
        sums.append(total)
        weighted.append(product)
    return embedding, sums, weighted


def accept_rule(dot, ee, vv, theta):
    return dot > 0 and dot * dot * (1 << 16) >= theta * ee * vv


@dataclass
class PoolResult:
    embedding: list
    weight_sums: list
    weighted_sums: list
    dots: list
    ee: int
    vv: list
    accepts: list
    accept: bool
    match_index: int
    compared: int


def score_embedding(embedding, voiceprints, theta):
    ee = sum(value * value for value in embedding)
    dots = []
    norms = []
    accepts = []
    for voiceprint in voiceprints:
        dot = sum(map(mul, embedding, voiceprint))
        vv = sum(value * value for value in voiceprint)
        dots.append(dot)
        norms.append(vv)
        accepts.append(accept_rule(dot, ee, vv, theta))
    match_index = accepts.index(True) if True in accepts else NO_MATCH
    return dots, ee, norms, accepts, match_index


def pool_and_score(h, a, voiceprints, theta):
    embedding, sums, weighted = attention_pool(h, a)
    dots, ee, norms, accepts, match_index = score_embedding(embedding, voiceprints, theta)
    return PoolResult(embedding, sums, weighted, dots, ee, norms, accepts,
                      match_index != NO_MATCH, match_index, len(voiceprints))


# Sequencer

@dataclass
class JobResult:
    error: int = 0
    error_line: int = 0
    posterior: int = None
    layers: list = field(default_factory=list)
    macs: int = 0
    dense_cycles: int = 0
    pool: PoolResult = None

    @property
    def accept(self):
        return self.error == 0 and self.pool is not None and self.pool.accept

    def dot_registers(self):
        """DOT0 to DOT3; slots beyond the compared count read zero."""
        dots = [] if self.pool is None else list(self.pool.dots)
        return (dots + [0] * VOICEPRINT_SLOTS)[:VOICEPRINT_SLOTS]


class Sequencer:
    """W, A0, A1 and F as seen by the sequencer and verifier_post."""

    def __init__(self, memory, window, lanes=LANES):
        if lanes not in (8, 16):
            raise ValueError("LANES is 8 or 16")
        self.memory = memory
        self.window = window
        self.lanes = lanes
        self.banks = {BANK_A0: bytearray(BANK_BYTES), BANK_A1: bytearray(BANK_BYTES)}

    def read_steps(self, bank, base, input_steps, channels):
        if bank == BANK_F:
            rows = []
            for step in range(input_steps):
                frame = self.window.frame(self.window.input_slot(step, input_steps))
                rows.append(frame[:channels])
            return rows
        data = self.banks[bank]
        return [[to_signed(data[(base + step * channels + c) % BANK_BYTES], 8) for c in range(channels)]
                for step in range(input_steps)]

    def write_steps(self, bank, base, rows):
        data = self.banks[bank]
        channels = len(rows[0]) if rows else 0
        for step, row in enumerate(rows):
            for c, value in enumerate(row):
                data[(base + step * channels + c) % BANK_BYTES] = value & 0xFF

    def run_layer(self, descriptor):
        d = descriptor
        inputs = self.read_steps(d.src, d.src_base, d.input_steps(), d.cin)
        parameters = self.memory.parameters(d.params, d.cout)
        if d.op == OP_CONV:
            weights = self.memory.conv_weights(d, self.lanes)
            outputs = conv_layer(inputs, weights, parameters, d.taps, d.stride, d.steps, d.relu)
        else:
            weights = self.memory.depthwise_weights(d, self.lanes)
            outputs = depthwise_layer(inputs, weights, parameters, d.taps, d.steps, d.relu)
        self.write_steps(d.dst, d.dst_base, outputs)
        return outputs

    def run_pool(self, descriptor, theta):
        d = descriptor
        h = self.read_steps(d.src, d.src_base, d.steps, d.cin)
        a = self.read_steps(d.dst, d.dst_base, d.steps, d.cin)
        voiceprints = [self.memory.voiceprint(d.weights, j) for j in range(d.count)]
        result = pool_and_score(h, a, voiceprints, theta)
        data = self.banks[d.src]
        for c, value in enumerate(result.embedding):
            data[(d.embedding + c) % BANK_BYTES] = value & 0xFF
        return result

    def run_job(self, first_line, theta=0x8000):
        result = JobResult()
        line = first_line
        while True:
            descriptor = self.memory.descriptor(line)
            if descriptor.op == OP_END:
                break

            code = descriptor_error(descriptor, self.lanes)
            if code:
                result.error = code
                result.error_line = line
                break

            result.layers.append((line, descriptor))
            if descriptor.op == OP_POOL:
                result.pool = self.run_pool(descriptor, theta)
            else:
                outputs = self.run_layer(descriptor)
                result.macs += descriptor.macs()
                if descriptor.op == OP_CONV:
                    result.dense_cycles += descriptor.multiply_cycles(self.lanes)
                if descriptor.posterior:
                    result.posterior = outputs[-1][0]
            line = (line + 1) % W_LINES
        return result

    def run_detector(self, det_schedule):
        return self.run_job(det_schedule)

    def run_verifier(self, ver_schedule, theta):
        return self.run_job(ver_schedule, theta)

    def bank_bytes(self, bank, address, length):
        return bytes(self.banks[bank][address:address + length])


# Smoother

class Smoother:
    def __init__(self, register=0x0040_0004):
        self.history = []
        self.last_posterior = 0
        self.last_sum = 0
        self.configure(register)

    def configure(self, register):
        self.window = min(max(register & 0xF, 1), 8)
        self.threshold = to_signed(register >> 16, 12)

    def clear(self):
        self.history = []

    def push(self, posterior):
        """Adds a posterior; returns True when the smoother triggers."""
        self.history.append(posterior)
        if len(self.history) > self.window:
            self.history.pop(0)
        self.last_posterior = posterior
        self.last_sum = sum(self.history)
        if len(self.history) == self.window and self.last_sum >= self.threshold:
            self.history = []
            return True
        return False


def smooth_register(window, threshold):
    return (window & 0xF) | ((threshold & 0xFFF) << 16)


def result_register(accept, match_index, compared, last_posterior, last_sum):
    return (int(accept)
            | ((match_index & 7) << 1)
            | ((compared & 0xF) << 8)
            | ((last_posterior & 0xFF) << 16)
            | (((last_sum >> 3) & 0xFF) << 24))


# Rewind buffer

class RewindBuffer:
    def __init__(self):
        self.samples = [0] * REWIND_SAMPLES
        self.pointer = 0
        self.valid = 0
        self.trigger_position = 0
        self.frozen = False

    def write(self, sample, record=True):
        if not record or self.frozen:
            return
        self.samples[self.pointer] = to_signed(sample, 16)
        self.pointer = (self.pointer + 1) % REWIND_SAMPLES
        self.valid = min(self.valid + 1, REWIND_SAMPLES)

    def trigger(self):
        if not self.frozen:
            self.trigger_position = self.pointer

    def accept(self):
        self.frozen = True

    def release(self):
        self.frozen = False
        self.valid = 0

    def restart(self):
        self.valid = 0

    def snapshot(self):
        """The valid samples, oldest first, ending just before the write pointer."""
        first = self.pointer - self.valid
        return [self.samples[(first + n) % REWIND_SAMPLES] for n in range(self.valid)]

    def word(self, index):
        value = 0
        for field_index in range(4):
            value |= (self.samples[4 * index + field_index] & 0xFFFF) << (16 * field_index)
        return value

    @staticmethod
    def host_address(sample):
        return RB_ADDRESS + 2 * sample
