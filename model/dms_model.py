# ----------------------------------------------------------------------
# dms_model.py    Bit-exact reference model of Gorai-DMS
# ----------------------------------------------------------------------

# ======================================================================
# Register map
# ======================================================================

ADDR_ID = 0x0000
ADDR_FRAME_W = 0x0001
ADDR_FRAME_H = 0x0002
ADDR_BLACK = 0x0003
ADDR_FRONT = 0x0004
ADDR_NET_SHIFT = 0x0005
ADDR_STATUS = 0x0006
ADDR_WEIGHT = 0x8000
WEIGHT_SPAN = 0x1000

ID_VALUE = 0x474D0100

SETTING_RESET = {
    ADDR_FRAME_W:   0x00000800,
    ADDR_FRAME_H:   0x00000800,
    ADDR_BLACK:     0x00000000,
    ADDR_FRONT:     0x00000401,
    ADDR_NET_SHIFT: 0x04060808,
}

SETTING_MASK = {
    ADDR_FRAME_W:   0x00000FFF,
    ADDR_FRAME_H:   0x00000FFF,
    ADDR_BLACK:     0x00000FFF,
    ADDR_FRONT:     0x00000FFF,
    ADDR_NET_SHIFT: 0x071F1F1F,
}

SHORT_LINE = 1 << 0
LONG_LINE = 1 << 1
EARLY_SOF = 1 << 2
NO_FRAME = 1 << 3
STATUS_MASK = 0xF

PHASES = 16
WORDS = 32
LANES = 32
BANKS = 4
BANK_WORDS = 256
WORD_BASE = {1: 0, 2: 16, 3: 24}
LAYER_INPUTS = {1: 32, 2: 16, 3: 16}
NEURONS = 16
ALL_ONES_256 = (1 << 256) - 1


# ======================================================================
# Front-end conversion
# ======================================================================

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def convert_sample(sample, black, gain, shift):
    difference = max(sample - black, 0)
    return min(255, round_shift(difference * gain, shift))


def frame_size(frame_w, frame_h):
    width = min(2048, max(64, frame_w & ~31))
    height = min(2048, max(8, frame_h))
    return width, height


class FrameSettings:
    def __init__(self, registers):
        self.width, self.height = frame_size(registers[ADDR_FRAME_W], registers[ADDR_FRAME_H])
        self.black = registers[ADDR_BLACK] & 0xFFF
        front = registers[ADDR_FRONT]
        self.gain = front & 0xFF
        self.shift = (front >> 8) & 0xF
        net = registers[ADDR_NET_SHIFT]
        self.shift1 = net & 0x1F
        self.shift2 = (net >> 8) & 0x1F
        self.shift3 = (net >> 16) & 0x1F
        self.res_gain = (net >> 24) & 0x7


# ======================================================================
# Windows and guidance
# ======================================================================

def reflect(index, size):
    if index < 0:
        return index + 4
    if index >= size:
        return index - 4
    return index


def window(frame, row, col):
    height = len(frame)
    width = len(frame[0])
    rows = [frame[reflect(row + i, height)] for i in range(-2, 3)]
    cols = [reflect(col + j, width) for j in range(-2, 3)]
    return [[line[c] for c in cols] for line in rows]


def sub_window_means(win):
    def mean(top, left):
        total = sum(win[top + i][left + j] for i in range(4) for j in range(4))
        return (total + 8) >> 4
    return mean(0, 0), mean(0, 1), mean(1, 0), mean(1, 1)


def sat8(value):
    return min(127, max(-128, value))


def differences(m_tl, m_tr, m_bl, m_br):
    d_h = sat8(((m_tr + m_br) - (m_tl + m_bl)) >> 1)
    d_v = sat8(((m_bl + m_br) - (m_tl + m_tr)) >> 1)
    d_d = sat8(((m_tl + m_br) - (m_tr + m_bl)) >> 1)
    return d_h, d_v, d_d


def network_inputs(win):
    means = sub_window_means(win)
    samples = [win[i][j] for i in range(5) for j in range(5)]
    return samples + list(means) + list(differences(*means))


# ======================================================================
# Network
# ======================================================================

def requantize(total, shift):
    return round_shift(total, shift)


def relu8(value):
    return min(255, max(0, value))


def layer_sum(weights, inputs):
    return sum(w * x for w, x in zip(weights, inputs))


def network(phase_weights, inputs, settings):
    # phase_weights[layer][n] is the weight list of output neuron n
    h1 = [relu8(requantize(layer_sum(phase_weights[1][n], inputs), settings.shift1))
          for n in range(NEURONS)]
    h2 = [relu8(requantize(layer_sum(phase_weights[2][n], h1), settings.shift2))
          for n in range(NEURONS)]
    residual = sum(inputs[25:29]) * settings.res_gain
    bands = []
    for n in range(NEURONS):
        y = requantize(layer_sum(phase_weights[3][n], h2), settings.shift3)
        bands.append(min(4095, max(0, y + residual)))
    return bands


# ======================================================================
# Weight banks
# ======================================================================

def weight_location(phase, layer, neuron, index):
    word = WORD_BASE[layer] + index // 2
    lane = neuron + 16 * (index % 2)
    bank = 2 * (phase // 8) + lane // 16
    address = 32 * (phase % 8) + word
    return bank, address, 8 * (lane % 16)


def to_signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


class WeightMemory:
    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.staging = 0

    def write(self, offset, data):
        bank = (offset >> 10) & 0x3
        address = (offset >> 2) & 0xFF
        quarter = offset & 0x3
        if quarter < 3:
            self.staging &= ~(0xFFFFFFFF << (32 * quarter))
            self.staging |= (data & 0xFFFFFFFF) << (32 * quarter)
            return
        value = self.staging & ((1 << 96) - 1)
        value |= (data & 0xFFFFFFFF) << 96
        self.banks[bank][address] = value

    def read(self, offset):
        bank = (offset >> 10) & 0x3
        address = (offset >> 2) & 0xFF
        quarter = offset & 0x3
        return (self.banks[bank][address] >> (32 * quarter)) & 0xFFFFFFFF

    def bus_word(self, phase, word):
        pair = 2 * (phase // 8)
        address = 32 * (phase % 8) + word
        return self.banks[pair][address] | (self.banks[pair + 1][address] << 128)

    def lane_weight(self, phase, word, lane):
        return to_signed8(self.bus_word(phase, word) >> (8 * lane))

    def phase_weights(self, phase):
        words = [self.bus_word(phase, w) for w in range(WORDS)]
        layers = {}
        for layer in (1, 2, 3):
            matrix = []
            for n in range(NEURONS):
                row = []
                for i in range(LAYER_INPUTS[layer]):
                    bus = words[WORD_BASE[layer] + i // 2]
                    row.append(to_signed8(bus >> (8 * (n + 16 * (i % 2)))))
                matrix.append(row)
            layers[layer] = matrix
        return layers


def weight_writes(lane_weights):
    # lane_weights[p][w][l]: signed weight of lane l in word w of phase p
    writes = []
    for bank in range(BANKS):
        pair_base = 8 * (bank // 2)
        half = bank % 2
        for address in range(BANK_WORDS):
            phase = pair_base + address // 32
            word = address % 32
            value = 0
            for j in range(16):
                value |= (lane_weights[phase][word][16 * half + j] & 0xFF) << (8 * j)
            for quarter in range(4):
                offset = 1024 * bank + 4 * address + quarter
                writes.append((ADDR_WEIGHT + offset, (value >> (32 * quarter)) & 0xFFFFFFFF))
    return writes


# ======================================================================
# Sequencer order and weight-bus activity
# ======================================================================

def group_columns(width):
    groups = []
    for column_phase in range(4):
        for k in range(width // 32):
            first = 32 * k + column_phase
            groups.append([first + 4 * i for i in range(8)])
    return groups


def output_columns(width):
    return [c for group in group_columns(width) for c in group]


def pixel_phase(row, col):
    return 4 * (row % 4) + (col % 4)


def read_order(width, height):
    # The first period has no layer-3 slots and the flush period has only those.
    phases = [pixel_phase(r, group[0]) for r in range(height) for group in group_columns(width)]
    reads = []
    for n, phase in enumerate(phases):
        reads += [(phase, w) for w in range(0, 16)]
        if n > 0:
            reads += [(phases[n - 1], w) for w in range(24, 32)]
        reads += [(phase, w) for w in range(16, 24)]
    reads += [(phases[-1], w) for w in range(24, 32)]
    return reads


def toggle_failures(memory, reads):
    failures = []
    previous = memory.bus_word(*reads[0])
    for index in range(1, len(reads)):
        current = memory.bus_word(*reads[index])
        stuck = ~(previous ^ current) & ALL_ONES_256
        if stuck:
            failures.append((index, reads[index - 1], reads[index], stuck))
        previous = current
    return failures


# ======================================================================
# Frame processing
# ======================================================================

def process_frame(frame, settings, memory):
    beats = []
    weights = {}
    for row in range(settings.height):
        for col in output_columns(settings.width):
            phase = pixel_phase(row, col)
            if phase not in weights:
                weights[phase] = memory.phase_weights(phase)
            inputs = network_inputs(window(frame, row, col))
            beats.append((row, col, network(weights[phase], inputs, settings)))
    return beats


class FrontEnd:
    def __init__(self):
        self.status = 0
        self.settings = None
        self.frame_open = False
        self.dropping = False
        self.rows = []
        self.line = []
        self.last = 0

    def _close_line(self, completed):
        self.rows.append(self.line)
        self.line = []
        if len(self.rows) == self.settings.height:
            completed.append((self.rows, self.settings))
            self.frame_open = False

    def beat(self, sof, eol, data, registers):
        completed = []

        # start of frame, ending the open frame early
        if sof:
            if self.frame_open:
                self.status |= EARLY_SOF
                width = self.settings.width
                if self.line:
                    self.line += [self.line[-1]] * (width - len(self.line))
                    self.rows.append(self.line)
                while len(self.rows) < self.settings.height:
                    self.rows.append([self.last] * width)
                completed.append((self.rows, self.settings))
            self.settings = FrameSettings(registers)
            self.frame_open = True
            self.dropping = False
            self.rows = []
            self.line = []

        # tail of a long line
        elif self.dropping:
            self.status |= LONG_LINE
            if eol:
                self.dropping = False
            return completed

        # no frame open
        elif not self.frame_open:
            self.status |= NO_FRAME
            return completed

        # samples of the open line
        settings = self.settings
        for k in range(4):
            sample = (data >> (12 * k)) & 0xFFF
            self.line.append(convert_sample(sample, settings.black, settings.gain, settings.shift))
        self.last = self.line[-1]
        if len(self.line) == settings.width:
            if not eol:
                self.dropping = True
            self._close_line(completed)
        elif eol:
            self.status |= SHORT_LINE
            self.line += [self.line[-1]] * (settings.width - len(self.line))
            self._close_line(completed)
        return completed


# ======================================================================
# Whole block
# ======================================================================

class Block:
    def __init__(self):
        self.registers = dict(SETTING_RESET)
        self.memory = WeightMemory()
        self.front = FrontEnd()
        self.beats = []

    @property
    def status(self):
        return self.front.status

    def write_register(self, addr, data):
        data &= 0xFFFFFFFF
        if addr in SETTING_MASK:
            self.registers[addr] = data & SETTING_MASK[addr]
        elif addr == ADDR_STATUS:
            self.front.status &= ~data & STATUS_MASK
        elif ADDR_WEIGHT <= addr < ADDR_WEIGHT + WEIGHT_SPAN:
            self.memory.write(addr - ADDR_WEIGHT, data)

    def read_register(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr in SETTING_MASK:
            return self.registers[addr]
        if addr == ADDR_STATUS:
            return self.front.status
        if ADDR_WEIGHT <= addr < ADDR_WEIGHT + WEIGHT_SPAN:
            return self.memory.read(addr - ADDR_WEIGHT)
        return 0

    def mosaic_beat(self, sof, eol, data):
        # Frames are computed when their last line arrives, with the weights
        # held at that point, so weights must not change while a frame is open.
        for frame, settings in self.front.beat(sof, eol, data, self.registers):
            self.beats += process_frame(frame, settings, self.memory)

    @property
    def frame_pending(self):
        return self.front.frame_open


# ======================================================================
# Case streams
# ======================================================================

END_OF_STREAM = 1 << 51
REGISTER_ENTRY = 1 << 50
END_OF_BANDS = 1 << 215


def mosaic_entry(sof, eol, data):
    return (int(eol) << 49) | (int(sof) << 48) | (data & ((1 << 48) - 1))


def register_entry(addr, data):
    return REGISTER_ENTRY | (addr << 32) | (data & 0xFFFFFFFF)


def pack_samples(samples):
    return sum((s & 0xFFF) << (12 * k) for k, s in enumerate(samples))


def band_entry(row, col, bands):
    data = sum(b << (12 * k) for k, b in enumerate(bands))
    return (row << 203) | (col << 192) | data


def run_case(reg_writes, stream):
    block = Block()
    for addr, data in reg_writes:
        block.write_register(addr, data)
    for entry in stream:
        if entry & END_OF_STREAM:
            break
        if entry & REGISTER_ENTRY:
            block.write_register((entry >> 32) & 0xFFFF, entry & 0xFFFFFFFF)
        else:
            block.mosaic_beat((entry >> 48) & 1, (entry >> 49) & 1, entry & ((1 << 48) - 1))
    return block.beats, block.status, block
