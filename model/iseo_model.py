# ====================================================================
# iseo_model.py
# Iseo-TCN reference model at the port level
# ====================================================================

import json
import random
from dataclasses import dataclass, field
from operator import mul

# Sizes
MAX_LAYERS = 16
MAX_CHANNELS = 32
MAX_TAPS = 4
MAX_DILATION = 64
WEIGHT_ROWS = 512
ROW_BYTES = 16
ROW_WORDS = ROW_BYTES // 4
HISTORY_ROWS = 512
BANK_SETS = 2

# Revisions and their ID values
REVISIONS = ("base", "final", "metal")
IDENTITY = {"base": 0x15E07C01, "final": 0x15E07C07, "metal": 0x15E07C05}

# Feature bits, ID bits 7:0
FEATURE_BASE = 0x01
FEATURE_RESIDUAL = 0x02
FEATURE_RESULTS_SENT = 0x04
FEATURE_MASK = 0xFF

# Register addresses
ADDRESS_ID = 0x0000
ADDRESS_CONFIG = 0x0008
ADDRESS_IRQ_STATUS = 0x0010
ADDRESS_IRQ_ENABLE = 0x0014
ADDRESS_DESC_A = 0x0100
ADDRESS_DESC_B = 0x0104
ADDRESS_DESC_C = 0x0180
ADDRESS_WEIGHT = 0x2000

# Residual scale in Q1.6
RESIDUAL_FRACTION = 6

# IRQ_STATUS and IRQ_ENABLE bits
IRQ_FRAME_DONE = 0x1
IRQ_ERROR = 0x2
IRQ_RESULTS_SENT = 0x4

# Result FIFO entries, not counting the output register
FIFO_DEPTH = 16


class ConfigError(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision}, not one of {REVISIONS}")
    return revision


def features(revision):
    """Feature bits of the revision's ID."""
    return IDENTITY[check_revision(revision)] & FEATURE_MASK


def has_residual(revision):
    return bool(features(revision) & FEATURE_RESIDUAL)


def has_results_sent(revision):
    return bool(features(revision) & FEATURE_RESULTS_SENT)


def irq_bits(revision):
    """IRQ_STATUS and IRQ_ENABLE bits that the revision implements."""
    bits = IRQ_FRAME_DONE | IRQ_ERROR
    return bits | IRQ_RESULTS_SENT if has_results_sent(revision) else bits


# --------------------------------------------------------------------
# Streams
# --------------------------------------------------------------------

def pack_beats(values):
    if len(values) % 4:
        raise ValueError("a frame holds a multiple of 4 channels")
    return [sum((values[4 * beat + i] & 0xFF) << (8 * i) for i in range(4))
            for beat in range(len(values) // 4)]


def unpack_beats(words):
    return [to_signed(word >> (8 * i), 8) for word in words for i in range(4)]


# --------------------------------------------------------------------
# Network and registers
# --------------------------------------------------------------------

@dataclass
class Layer:
    cout: int
    taps: int
    dilation: int
    shift: int = 0
    relu: int = 0
    weight_base: int = 0
    scale_base: int = 0
    res_scale: int = 0
    residual: int = 0


@dataclass
class Network:
    in_channels: int
    layers: list = field(default_factory=list)

    def cin(self, index):
        return self.in_channels if index == 0 else self.layers[index - 1].cout

    @property
    def out_channels(self):
        return self.layers[-1].cout


def pack_config(in_channels, layer_count):
    return ((layer_count - 1) & 0xF) | ((in_channels & 0x3F) << 8)


def unpack_config(word):
    return (word >> 8) & 0x3F, (word & 0xF) + 1


def pack_desc_a(layer):
    return ((layer.cout & 0x3F)
            | (layer.taps & 0x7) << 8
            | (layer.dilation & 0x7F) << 16
            | (layer.shift & 0x1F) << 24
            | (layer.relu & 0x1) << 31)


def pack_desc_b(layer):
    return (layer.weight_base & 0x1FF) | (layer.scale_base & 0x1FF) << 16


def pack_desc_c(layer):
    return (layer.res_scale & 0xFF) | (layer.residual & 0x1) << 8


def unpack_desc(word_a, word_b, word_c=0):
    """Layer fields of DESC_A, DESC_B and, in the final revision, DESC_C."""
    return Layer(cout=word_a & 0x3F,
                 taps=(word_a >> 8) & 0x7,
                 dilation=(word_a >> 16) & 0x7F,
                 shift=(word_a >> 24) & 0x1F,
                 relu=(word_a >> 31) & 0x1,
                 weight_base=word_b & 0x1FF,
                 scale_base=(word_b >> 16) & 0x1FF,
                 res_scale=to_signed(word_c, 8),
                 residual=(word_c >> 8) & 0x1)


def desc_c_address(index):
    return ADDRESS_DESC_C + 4 * index


def network_from_registers(config, descriptors):
    """descriptors holds (DESC_A, DESC_B) or (DESC_A, DESC_B, DESC_C) per layer."""
    in_channels, count = unpack_config(config)
    return Network(in_channels, [unpack_desc(*words) for words in descriptors[:count]])


def register_writes(network, memory, revision="base"):
    """AXI writes (address, data) that load the weights, descriptors and CONFIG."""
    check_revision(revision)
    writes = []
    for row in range(WEIGHT_ROWS):
        for word, data in enumerate(memory.row_words(row)):
            writes.append((ADDRESS_WEIGHT + ROW_BYTES * row + 4 * word, data))
    for index, layer in enumerate(network.layers):
        writes.append((ADDRESS_DESC_A + 8 * index, pack_desc_a(layer)))
        writes.append((ADDRESS_DESC_B + 8 * index, pack_desc_b(layer)))
        if has_residual(revision):
            writes.append((desc_c_address(index), pack_desc_c(layer)))
    writes.append((ADDRESS_CONFIG, pack_config(network.in_channels, len(network.layers))))
    return writes


# --------------------------------------------------------------------
# Weight memory
# --------------------------------------------------------------------

def pack_row(values):
    return bytes(value & 0xFF for value in values)


def row_to_words(row):
    return [int.from_bytes(row[4 * word:4 * word + 4], "little") for word in range(ROW_WORDS)]


def words_to_row(words):
    return b"".join((word & 0xFFFFFFFF).to_bytes(4, "little") for word in words)


class WeightMemory:
    def __init__(self):
        self.rows = [bytearray(ROW_BYTES) for _ in range(WEIGHT_ROWS)]

    def row_words(self, row):
        return row_to_words(self.rows[row % WEIGHT_ROWS])

    def write_word(self, row, word, data, strobes=0xF):
        for i in range(4):
            if strobes >> i & 1:
                self.rows[row % WEIGHT_ROWS][4 * word + i] = (data >> (8 * i)) & 0xFF

    def weight(self, layer, cin, out, tap, channel):
        row = (layer.weight_base + out * (cin // 4) + channel // 4) % WEIGHT_ROWS
        return to_signed(self.rows[row][4 * tap + channel % 4], 8)

    def scale(self, layer, out):
        row = self.rows[(layer.scale_base + out // 8) % WEIGHT_ROWS]
        j = out % 8
        return to_signed(row[2 * j] | row[2 * j + 1] << 8, 16)

    def store_layer(self, layer, cin, weights, scales):
        """weights[o][k][c] for k < TAPS, scales[o]; unused tap bytes are left as they are."""
        groups = cin // 4
        for out in range(layer.cout):
            for group in range(groups):
                row = self.rows[(layer.weight_base + out * groups + group) % WEIGHT_ROWS]
                for tap in range(layer.taps):
                    for i in range(4):
                        row[4 * tap + i] = weights[out][tap][4 * group + i] & 0xFF
        for out in range(layer.cout):
            row = self.rows[(layer.scale_base + out // 8) % WEIGHT_ROWS]
            j = out % 8
            row[2 * j] = scales[out] & 0xFF
            row[2 * j + 1] = (scales[out] >> 8) & 0xFF


# --------------------------------------------------------------------
# Checks on enable
# --------------------------------------------------------------------

def legal_channels(value):
    return value % 4 == 0 and 4 <= value <= MAX_CHANNELS


def set_usage(network):
    """History rows used in each bank of set 0 and set 1."""
    usage = [0] * BANK_SETS
    for index, layer in enumerate(network.layers):
        usage[index % BANK_SETS] += layer.dilation * (network.cin(index) // 4)
    return usage


def check_network(network, revision="base"):
    check_revision(revision)
    errors = []
    if not 1 <= len(network.layers) <= MAX_LAYERS:
        errors.append(f"{len(network.layers)} layers, not 1 to {MAX_LAYERS}")
    if not legal_channels(network.in_channels):
        errors.append(f"IN_CHANNELS {network.in_channels} is not a multiple of 4 from 4 to 32")
    for index, layer in enumerate(network.layers):
        if not legal_channels(layer.cout):
            errors.append(f"layer {index} COUT {layer.cout} is not a multiple of 4 from 4 to 32")
        if not 1 <= layer.taps <= MAX_TAPS:
            errors.append(f"layer {index} TAPS {layer.taps} is not 1 to 4")
        if not 1 <= layer.dilation <= MAX_DILATION:
            errors.append(f"layer {index} DILATION {layer.dilation} is not 1 to 64")
        if has_residual(revision) and layer.residual and layer.cout != network.cin(index):
            errors.append(f"layer {index} RESIDUAL with COUT {layer.cout} "
                          f"and CIN {network.cin(index)}")
    for bank_set, rows in enumerate(set_usage(network)):
        if rows > HISTORY_ROWS:
            errors.append(f"bank set {bank_set} overflows with {rows} rows")
    return errors


# --------------------------------------------------------------------
# Layer arithmetic
# --------------------------------------------------------------------

def residual_term(x, res_scale):
    """e = (x * RES_SCALE + 32) >> 6, floor, for the layer's own input x."""
    return (x * res_scale + (1 << (RESIDUAL_FRACTION - 1))) >> RESIDUAL_FRACTION


def rounding_shift(product, shift):
    if shift:
        return (product + (1 << (shift - 1))) >> shift
    return product


def output_value(r, e, relu):
    value = min(max(r + e, -128), 127)
    return max(value, 0) if relu else value


def requantize(acc, scale, shift, relu, residual=0):
    """residual is e, 0 for a layer without the residual add."""
    return output_value(rounding_shift(acc * scale, shift), residual, relu)


def layer_weights(network, memory, index):
    """Per output channel, the weights flattened in tap-major order, and the scales."""
    layer = network.layers[index]
    cin = network.cin(index)
    weights = [[memory.weight(layer, cin, out, tap, channel)
                for tap in range(layer.taps) for channel in range(cin)]
               for out in range(layer.cout)]
    scales = [memory.scale(layer, out) for out in range(layer.cout)]
    return weights, scales


class Engine:
    """One enable of the engine: frames in, result frames out, history zero at t < 0."""

    def __init__(self, network, memory, revision="base"):
        errors = check_network(network, revision)
        if errors:
            raise ConfigError("; ".join(errors))
        self.network = network
        self.residual = [has_residual(revision) and layer.residual == 1 for layer in network.layers]
        self.weights = [layer_weights(network, memory, index)
                        for index in range(len(network.layers))]
        self.frame_beats = network.in_channels // 4
        self.restart()

    def restart(self):
        """Enable, or a core reset: history zero, a partial feature frame dropped.

        After a core reset the front end restarts at a frame boundary, and the
        result receiver drops its partial result frame (ResultReceiver.reset).
        """
        self.time = 0
        self.history = []
        for index, layer in enumerate(self.network.layers):
            depth = (layer.taps - 1) * layer.dilation + 1
            self.history.append([[0] * self.network.cin(index) for _ in range(depth)])
        self.pending = []

    def frame(self, features):
        if len(features) != self.network.in_channels:
            raise ValueError("feature frame size differs from IN_CHANNELS")
        x = [to_signed(value, 8) for value in features]
        t = self.time
        for index, layer in enumerate(self.network.layers):
            history = self.history[index]
            depth = len(history)
            history[t % depth] = x
            taps = []
            for tap in range(layer.taps):
                taps.extend(history[(t - tap * layer.dilation) % depth])
            weights, scales = self.weights[index]
            y = []
            for out in range(layer.cout):
                acc = sum(map(mul, weights[out], taps))

                # Widths of interface section 3.2
                assert -(1 << 23) <= acc < (1 << 23)
                assert -(1 << 39) <= acc * scales[out] < (1 << 39)

                # Tap 0 of channel o at time step t, whatever K is
                e = residual_term(x[out], layer.res_scale) if self.residual[index] else 0
                y.append(requantize(acc, scales[out], layer.shift, layer.relu, e))
            x = y
        self.time += 1
        return x

    def beat(self, word):
        """Feature beat in; the result beats of a completed frame out."""
        self.pending.append(word)
        if len(self.pending) < self.frame_beats:
            return []
        features = unpack_beats(self.pending)
        self.pending = []
        return pack_beats(self.frame(features))


class ResultReceiver:
    """Receiver of the result stream, which carries no frame marker.

    It shares rst_n with the block (Iseo-TCN interface, section 5.3): a core
    reset drops the beats of a partial result frame and the beat count
    restarts at 0.
    """

    def __init__(self, out_channels):
        self.frame_beats = out_channels // 4
        self.pending = []

    def reset(self):
        self.pending = []

    def beat(self, word):
        """Result beat in; the channels of a completed frame out, else None."""
        self.pending.append(word)
        if len(self.pending) < self.frame_beats:
            return None
        values = unpack_beats(self.pending)
        self.pending = []
        return values


# --------------------------------------------------------------------
# Result path and interrupts, one clk cycle a step
# --------------------------------------------------------------------

class ResultPath:
    """Result FIFO, output register and RESULTS_SENT event of the write-back.

    step() takes the inputs of one clk cycle and leaves the state after its
    rising edge. A push puts a beat into the FIFO at that edge, and last marks
    the last beat of a result frame. The engine reserves room for a whole
    result frame before it starts one, so a push into a full FIFO is an error.

    In the final revision the residual add's extra pipeline cycle delays the
    push, and the pending flag and event move with it. The rule is stated at
    the FIFO, so the same steps hold for the final and metal revisions.
    """

    def __init__(self, revision="base"):
        self.sends_event = has_results_sent(revision)
        self.reset()

    def reset(self):
        """Core reset."""
        self.fifo = 0
        self.res_valid = False
        self.pending = False
        self.event = False

    @property
    def inside(self):
        """Beats in the FIFO and the output register."""
        return self.fifo + int(self.res_valid)

    def step(self, push=False, last=False, res_ready=False):
        """One rising edge of clk. Returns True when a beat was transferred."""
        if last and not push:
            raise ValueError("last without a push")
        transfer = self.res_valid and res_ready
        drained = transfer and not push and self.fifo == 0

        # Event registered like FRAME_DONE
        self.event = self.sends_event and drained and self.pending
        if push and last:
            self.pending = True
        elif drained:
            self.pending = False

        if not self.res_valid or res_ready:
            self.res_valid = self.fifo > 0
            if self.fifo:
                self.fifo -= 1
        if push:
            if self.fifo == FIFO_DEPTH:
                raise OverflowError("push into a full result FIFO")
            self.fifo += 1
        return transfer


class InterruptRegisters:
    """IRQ_STATUS, IRQ_ENABLE and irq, one clk cycle a step.

    events holds the IRQ_STATUS bits whose event registers are 1 in the cycle,
    clear the data of an IRQ_STATUS write (RW1C) and enable that of an
    IRQ_ENABLE write. A new event wins over a clear, and irq is registered
    from the next IRQ_STATUS and IRQ_ENABLE.
    """

    def __init__(self, revision="base"):
        self.bits = irq_bits(revision)
        self.reset()

    def reset(self):
        """Core reset. The AXI reset leaves these registers alone."""
        self.status = 0
        self.enable = 0
        self.irq = False

    def step(self, events=0, clear=None, enable=None):
        status = self.status & ~(clear or 0)
        status = (status | events) & self.bits
        if enable is not None:
            self.enable = enable & self.bits
        self.status = status
        self.irq = bool(self.status & self.enable)


# --------------------------------------------------------------------
# Test networks
# --------------------------------------------------------------------

EXTREME_BYTES = (-128, -127, -1, 0, 1, 126, 127)
EXTREME_SCALES = (-32768, -32767, -1, 0, 1, 32766, 32767)


def fill_memory(network, rng, style="random"):
    memory = WeightMemory()
    if style == "extreme":
        byte = lambda: rng.choice(EXTREME_BYTES)
        scale = lambda: rng.choice(EXTREME_SCALES)
    else:
        byte = lambda: rng.randint(-128, 127)
        scale = lambda: rng.randint(-32768, 32767)
    for index, layer in enumerate(network.layers):
        cin = network.cin(index)
        weights = [[[byte() for _ in range(cin)] for _ in range(layer.taps)]
                   for _ in range(layer.cout)]
        scales = [scale() for _ in range(layer.cout)]
        memory.store_layer(layer, cin, weights, scales)
    return memory


def random_frames(network, rng, count, style="random"):
    if style == "extreme":
        return [[rng.choice(EXTREME_BYTES) for _ in range(network.in_channels)]
                for _ in range(count)]
    return [[rng.randint(-128, 127) for _ in range(network.in_channels)]
            for _ in range(count)]


def load_case(path):
    """A network description: the network, its weight memory and feature frames."""
    with open(path) as handle:
        case = json.load(handle)
    layers = [Layer(**{key: entry.get(key, 0) for key in Layer.__dataclass_fields__})
              for entry in case["layers"]]
    network = Network(case["in_channels"], layers)
    rng = random.Random(case.get("seed", 1))
    style = case.get("style", "random")
    case["network"] = network
    case["revision"] = check_revision(case.get("revision", "base"))
    if check_network(network, case["revision"]):
        case["memory"], case["frames"] = WeightMemory(), []
    else:
        case["memory"] = fill_memory(network, rng, style)
        case["frames"] = random_frames(network, rng, case.get("frame_count", 0), style)
    return case
