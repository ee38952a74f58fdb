# ----------------------------------------------------------------------
# test_model.py    Checks of the reference model and its cases
# ----------------------------------------------------------------------

import filecmp
import os
import random
import subprocess
import sys
from types import SimpleNamespace

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases")
sys.path.insert(0, os.path.join(REPO, "model"))

import dms_model as dm
import gen_cases


def net_settings(shift1=0, shift2=0, shift3=0, res_gain=0):
    return SimpleNamespace(shift1=shift1, shift2=shift2, shift3=shift3, res_gain=res_gain)


def zero_weights():
    return {layer: [[0] * dm.LAYER_INPUTS[layer] for _ in range(16)] for layer in (1, 2, 3)}


def read_hex(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("//"):
                continue
            entries.append(int(line, 16))
    return entries


def load_regs(path):
    writes = []
    for entry in read_hex(path):
        if entry == 0xFFFFFFFFFFFF:
            break
        writes.append((entry >> 32, entry & 0xFFFFFFFF))
    return writes


def memory_from(writes):
    block = dm.Block()
    for addr, data in writes:
        block.write_register(addr, data)
    return block.memory


# ======================================================================
# Front-end conversion
# ======================================================================

def test_conversion_rounding():
    assert dm.convert_sample(110, 100, 3, 2) == 8
    assert dm.convert_sample(109, 100, 3, 2) == 7
    assert dm.convert_sample(24, 0, 1, 4) == 2
    assert dm.convert_sample(23, 0, 1, 4) == 1
    assert dm.convert_sample(200, 0, 1, 0) == 200


def test_conversion_saturation():
    assert dm.convert_sample(50, 100, 5, 0) == 0
    assert dm.convert_sample(1000, 100, 3, 2) == 255
    assert dm.convert_sample(4087, 0, 1, 4) == 255
    assert dm.convert_sample(4095, 0, 1, 4) == 255
    assert dm.convert_sample(4095, 0, 255, 15) == 32
    assert dm.convert_sample(300, 0, 1, 0) == 255


def test_frame_size_correction():
    assert dm.frame_size(100, 3) == (96, 8)
    assert dm.frame_size(31, 4095) == (64, 2048)
    assert dm.frame_size(4095, 8) == (2048, 8)
    assert dm.frame_size(2048, 2048) == (2048, 2048)


# ======================================================================
# Windows and guidance
# ======================================================================

def test_edge_reflection_table():
    height, width = 8, 64
    assert [dm.reflect(r, height) for r in (-2, -1, 8, 9)] == [2, 3, 4, 5]
    assert [dm.reflect(c, width) for c in (-2, -1, 64, 65)] == [2, 3, 60, 61]
    assert [dm.reflect(r, height) for r in range(8)] == list(range(8))


def test_window_at_corner():
    frame = [[(r, c) for c in range(64)] for r in range(8)]
    win = dm.window(frame, 0, 63)
    assert [line[0][0] for line in win] == [2, 3, 0, 1, 2]
    assert [entry[1] for entry in win[0]] == [61, 62, 63, 60, 61]


def test_means_and_differences():
    win = [[5 * i + j for j in range(5)] for i in range(5)]
    assert dm.sub_window_means(win) == (9, 10, 14, 15)
    assert dm.differences(9, 10, 14, 15) == (1, 5, 0)
    assert dm.differences(10, 9, 15, 14) == (-1, 5, 0)
    assert dm.differences(1, 0, 0, 0) == (-1, -1, 0)


def test_mean_rounding():
    win = [[0] * 5 for _ in range(5)]
    win[1][1] = 8
    assert dm.sub_window_means(win) == (1, 1, 1, 1)
    win[1][1] = 7
    assert dm.sub_window_means(win) == (0, 0, 0, 0)


def test_difference_saturation():
    assert dm.differences(0, 255, 0, 255) == (127, 0, 0)
    assert dm.differences(255, 0, 255, 0) == (-128, 0, 0)
    assert dm.differences(255, 255, 0, 0) == (0, -128, 0)
    assert dm.differences(255, 0, 0, 255) == (0, 0, 127)


def test_differences_stay_within_64():
    # The sub-windows share 12 samples, so a difference never reaches the
    # saturation bounds from a real window.
    for left, right in ((255, 0), (0, 255)):
        win = [[left] + [128] * 3 + [right] for _ in range(5)]
        d_h, d_v, d_d = dm.differences(*dm.sub_window_means(win))
        assert abs(d_h) <= 64 and abs(d_v) <= 64 and abs(d_d) <= 64
        win = [[left] * 5] + [[128] * 5] * 3 + [[right] * 5]
        d_h, d_v, d_d = dm.differences(*dm.sub_window_means(win))
        assert abs(d_v) == 64


def test_network_inputs_order():
    win = [[5 * i + j for j in range(5)] for i in range(5)]
    inputs = dm.network_inputs(win)
    assert inputs[:25] == list(range(25))
    assert inputs[25:] == [9, 10, 14, 15, 1, 5, 0]


# ======================================================================
# Network
# ======================================================================

def test_requantization_of_negative_sums():
    assert dm.requantize(-5, 1) == -2
    assert dm.requantize(-6, 2) == -1
    assert dm.requantize(-7, 2) == -2
    assert dm.requantize(-1, 1) == 0
    assert dm.requantize(-3, 0) == -3
    assert dm.requantize(-(1 << 30), 31) == 0
    assert dm.requantize(-(1 << 30) - 1, 31) == -1
    assert dm.requantize(5, 1) == 3


def test_signed_and_unsigned_inputs():
    weights = zero_weights()
    weights[1][0][29] = 1
    weights[1][1][29] = -1
    weights[1][2][0] = 1
    weights[2][0][0] = 1
    weights[2][1][1] = 1
    weights[2][2][2] = 1
    for n in range(3):
        weights[3][n][n] = 1
    inputs = [0] * 32
    inputs[0] = 200
    inputs[29] = -5
    bands = dm.network(weights, inputs, net_settings())
    assert bands[:3] == [0, 5, 200]


def test_residual_gain():
    weights = zero_weights()
    inputs = [0] * 32
    inputs[25:29] = [10, 20, 30, 40]
    assert dm.network(weights, inputs, net_settings(res_gain=4)) == [400] * 16
    assert dm.network(weights, inputs, net_settings(res_gain=0)) == [0] * 16
    inputs[25:29] = [255] * 4
    assert dm.network(weights, inputs, net_settings(res_gain=7)) == [4095] * 16


def test_residual_with_negative_layer3():
    weights = zero_weights()
    weights[1][0][0] = 1
    weights[2][0][0] = 1
    weights[3][3][0] = -1
    inputs = [0] * 32
    inputs[0] = 100
    inputs[25:29] = [100, 100, 100, 100]
    bands = dm.network(weights, inputs, net_settings(res_gain=1))
    assert bands[3] == 300
    assert bands[2] == 400
    bands = dm.network(weights, inputs, net_settings(res_gain=0))
    assert bands[3] == 0


def test_relu_saturation_and_shift():
    weights = zero_weights()
    weights[1][0][0] = 127
    weights[2][0][0] = 1
    weights[3][0][0] = 1
    inputs = [0] * 32
    inputs[0] = 255
    assert dm.network(weights, inputs, net_settings())[0] == 255
    assert dm.network(weights, inputs, net_settings(shift1=8))[0] == 127


# ======================================================================
# Weight layout
# ======================================================================

def write_word(block, bank, address, value):
    for quarter in range(4):
        addr = 0x8000 + 1024 * bank + 4 * address + quarter
        block.write_register(addr, (value >> (32 * quarter)) & 0xFFFFFFFF)


def test_weight_layout_read_by_network():
    block = dm.Block()

    # W[11][1][5][7] = 3: word 3, lane 21, bank 3, address 99, bits 47:40
    write_word(block, 3, 99, 3 << 40)
    # W[11][2][0][5] = 1: word 18, lane 16, bank 3, address 114, bits 7:0
    write_word(block, 3, 114, 1)
    # W[11][3][9][0] = -2: word 24, lane 9, bank 2, address 120, bits 79:72
    write_word(block, 2, 120, 0xFE << 72)

    assert dm.weight_location(11, 1, 5, 7) == (3, 99, 40)
    assert dm.weight_location(11, 2, 0, 5) == (3, 114, 0)
    assert dm.weight_location(11, 3, 9, 0) == (2, 120, 72)

    inputs = [0] * 32
    inputs[7] = 10
    inputs[25:29] = [50, 50, 50, 50]
    weights = block.memory.phase_weights(11)
    bands = dm.network(weights, inputs, net_settings(res_gain=1))
    assert bands[9] == 200 - 60
    assert bands[:9] == [200] * 9
    assert dm.network(block.memory.phase_weights(3), inputs, net_settings(res_gain=1)) == [200] * 16


def test_weight_staging_and_readback():
    block = dm.Block()
    block.write_register(0x8000 + 1024 * 1 + 4 * 7 + 0, 0x11111111)
    block.write_register(0x8000 + 1024 * 1 + 4 * 7 + 2, 0x33333333)
    block.write_register(0x8000 + 1024 * 1 + 4 * 7 + 1, 0x22222222)
    assert block.read_register(0x8000 + 1024 * 1 + 4 * 7 + 0) == 0
    block.write_register(0x8000 + 1024 * 1 + 4 * 7 + 3, 0x44444444)
    assert [block.read_register(0x8000 + 1024 + 28 + q) for q in range(4)] == [
        0x11111111, 0x22222222, 0x33333333, 0x44444444]

    # the staging register is shared, so a commit elsewhere takes it along
    block.write_register(0x8000 + 4 * 200 + 3, 0x55555555)
    assert block.read_register(0x8000 + 4 * 200 + 1) == 0x22222222
    assert block.read_register(0x8000 + 4 * 200 + 3) == 0x55555555


def test_register_masks_and_status():
    block = dm.Block()
    assert block.read_register(0x0000) == 0x474D0100
    assert block.read_register(0x0004) == 0x00000401
    assert block.read_register(0x0005) == 0x04060808
    block.write_register(0x0005, 0xFFFFFFFF)
    assert block.read_register(0x0005) == 0x071F1F1F
    block.write_register(0x0001, 0xFFFFFFFF)
    assert block.read_register(0x0001) == 0xFFF
    block.write_register(0x0000, 0)
    assert block.read_register(0x0000) == 0x474D0100
    assert block.read_register(0x0007) == 0
    block.front.status = 0xF
    block.write_register(0x0006, 0x5)
    assert block.read_register(0x0006) == 0xA


# ======================================================================
# Front-end repairs and frames
# ======================================================================

def settings_block(width=64, height=8):
    block = dm.Block()
    for addr, data in gen_cases.settings_writes(width, height, 0, 1, 0, (8, 8, 6), 4):
        block.write_register(addr, data)
    return block


def send_line(block, samples, sof=False, eol=True):
    for entry in gen_cases.line_beats(samples, sof=sof, eol=eol):
        block.mosaic_beat((entry >> 48) & 1, (entry >> 49) & 1, entry & ((1 << 48) - 1))


def capture_frames(block):
    frames = []
    original = block.front.beat

    def beat(*args):
        completed = original(*args)
        frames.extend(completed)
        return completed
    block.front.beat = beat
    return frames


def test_short_line_padding():
    block = settings_block()
    frames = capture_frames(block)
    send_line(block, list(range(64)), sof=True)
    send_line(block, [9, 8, 7, 6, 5, 4, 3, 2])
    for r in range(6):
        send_line(block, [r] * 64)
    assert block.status == dm.SHORT_LINE
    rows = frames[0][0]
    assert rows[1] == [9, 8, 7, 6, 5, 4, 3, 2] + [2] * 56


def test_long_line_drop():
    block = settings_block()
    frames = capture_frames(block)
    send_line(block, [1] * 64 + [200] * 8, sof=True)
    send_line(block, [2] * 64, eol=False)
    send_line(block, [201] * 4)
    for r in range(6):
        send_line(block, [3] * 64)
    assert block.status == dm.LONG_LINE
    rows = frames[0][0]
    assert rows[0] == [1] * 64 and rows[1] == [2] * 64 and rows[2] == [3] * 64


def test_early_sof_fill():
    block = settings_block()
    frames = capture_frames(block)
    send_line(block, [10] * 64, sof=True)
    send_line(block, [11] * 64)
    send_line(block, [12] * 20 + [13, 14, 15, 16], eol=False)
    send_line(block, [50] * 64, sof=True)
    assert block.status == dm.EARLY_SOF
    rows = frames[0][0]
    assert rows[2] == [12] * 20 + [13, 14, 15] + [16] * 41
    assert rows[3:] == [[16] * 64] * 5
    assert block.front.rows == [[50] * 64]


def test_no_frame_discard():
    block = settings_block()
    send_line(block, [7] * 8)
    assert block.status == dm.NO_FRAME
    block.write_register(dm.ADDR_STATUS, dm.NO_FRAME)
    for r in range(8):
        send_line(block, [r] * 64, sof=(r == 0))
    assert block.status == 0
    assert len(block.beats) == 512
    send_line(block, [7] * 8)
    assert block.status == dm.NO_FRAME
    assert len(block.beats) == 512


def test_settings_captured_at_sof():
    block = settings_block()
    frames = capture_frames(block)
    send_line(block, [0] * 64, sof=True)
    block.write_register(dm.ADDR_FRAME_W, 96)
    block.write_register(dm.ADDR_FRAME_H, 9)
    for r in range(7):
        send_line(block, [0] * 64)
    for r in range(9):
        send_line(block, [0] * 96, sof=(r == 0))
    assert [(s.width, s.height) for _, s in frames] == [(64, 8), (96, 9)]
    assert block.status == 0


def test_output_order_within_a_row():
    assert dm.group_columns(64)[1] == [32 + 4 * i for i in range(8)]
    order = dm.output_columns(64)
    assert order[:16] == list(range(0, 64, 4))
    assert order[16:32] == list(range(1, 64, 4))
    assert order[48:] == list(range(3, 64, 4))
    block = settings_block()
    for r in range(8):
        send_line(block, [r * 16] * 64, sof=(r == 0))
    rows = [b[0] for b in block.beats]
    assert rows == sorted(rows) and rows.count(0) == 64
    assert [b[1] for b in block.beats[64:128]] == order


def test_band_entry_packing():
    entry = dm.band_entry(0x7FF, 1, [1] + [0] * 14 + [0xABC])
    assert entry >> 203 == 0x7FF
    assert (entry >> 192) & 0x7FF == 1
    assert entry & 0xFFF == 1
    assert (entry >> 180) & 0xFFF == 0xABC
    assert len("%054x" % entry) == 54


# ======================================================================
# Generated cases
# ======================================================================

def test_cases_reproducible(tmp_path):
    subprocess.run([sys.executable, os.path.join(REPO, "model", "gen_cases.py"), str(tmp_path)],
                   check=True, capture_output=True)
    expected = sorted(name for name in os.listdir(CASES) if name.endswith(".hex"))
    assert sorted(os.listdir(tmp_path)) == expected
    match, mismatch, errors = filecmp.cmpfiles(CASES, tmp_path, expected, shallow=False)
    assert mismatch == [] and errors == []


def test_case_files_format():
    widths = {"regs": 12, "mos": 13, "band": 54, "status": 8}
    for name in os.listdir(CASES):
        if not name.endswith(".hex"):
            continue
        kind = name.split(".")[1]
        with open(os.path.join(CASES, name)) as handle:
            lines = handle.read().splitlines()
        assert lines[0].startswith("// Generated by model/gen_cases.py")
        assert all(len(line) == widths[kind] for line in lines[1:])
    assert read_hex(os.path.join(CASES, "peak.band.hex"))[-1] == dm.END_OF_BANDS
    assert read_hex(os.path.join(CASES, "edges.status.hex")) == [0xF]


def test_cases_replay():
    for case in gen_cases.CASES:
        regs = load_regs(os.path.join(CASES, case + ".regs.hex"))
        stream = read_hex(os.path.join(CASES, case + ".mos.hex"))
        beats, status, _ = dm.run_case(regs, stream)
        bands = read_hex(os.path.join(CASES, case + ".band.hex"))
        assert [dm.band_entry(*b) for b in beats] + [dm.END_OF_BANDS] == bands
        assert read_hex(os.path.join(CASES, case + ".status.hex")) == [status]


def case_frames(name):
    # frames as the front end completes them, with their settings
    regs = load_regs(os.path.join(CASES, name + ".regs.hex"))
    block = dm.Block()
    for addr, data in regs:
        block.write_register(addr, data)
    frames = []
    for entry in read_hex(os.path.join(CASES, name + ".mos.hex")):
        if entry & dm.END_OF_STREAM:
            break
        if entry & dm.REGISTER_ENTRY:
            block.write_register((entry >> 32) & 0xFFFF, entry & 0xFFFFFFFF)
            continue
        frames += block.front.beat((entry >> 48) & 1, (entry >> 49) & 1, entry & ((1 << 48) - 1),
                                   block.registers)
    return frames, block.memory


def layer3_cases(frame, settings, memory):
    for row in range(settings.height):
        for col in dm.output_columns(settings.width):
            weights = memory.phase_weights(dm.pixel_phase(row, col))
            inputs = dm.network_inputs(dm.window(frame, row, col))
            h1 = [dm.relu8(dm.requantize(dm.layer_sum(weights[1][n], inputs), settings.shift1))
                  for n in range(16)]
            h2 = [dm.relu8(dm.requantize(dm.layer_sum(weights[2][n], h1), settings.shift2))
                  for n in range(16)]
            residual = sum(inputs[25:29]) * settings.res_gain
            for n in range(16):
                yield dm.requantize(dm.layer_sum(weights[3][n], h2), settings.shift3), residual


def test_network_case_reaches_the_clip():
    # Layer-3 values past 16 bits after the shift in both directions, with a
    # residual strictly inside the band range so that a wrong clip shows.
    frames, memory = case_frames("network")
    frame, settings = frames[0]
    seen = set()
    for value, residual in layer3_cases(frame, settings, memory):
        if 0 < residual < 4095:
            if value >= 1 << 15:
                seen.add("high")
            if value < -(1 << 15):
                seen.add("low")
    assert seen == {"high", "low"}


def test_network_case_residual_follows_the_ramp():
    # Neighbouring groups of a row differ in their residual, and no band of
    # the ramp frame saturates.
    frames, memory = case_frames("network")
    frame, settings = frames[1]
    columns = dm.output_columns(settings.width)
    groups = [columns[8 * g:8 * g + 8] for g in range(settings.width // 8)]
    for row in range(settings.height):
        for first, second in zip(groups, groups[1:]):
            for a, b in zip(first, second):
                means_a = dm.network_inputs(dm.window(frame, row, a))[25:29]
                means_b = dm.network_inputs(dm.window(frame, row, b))[25:29]
                assert sum(means_a) != sum(means_b)
    bands = [band for value, residual in layer3_cases(frame, settings, memory)
             for band in [min(4095, max(0, value + residual))]]
    assert all(0 < band < 4095 for band in bands)


def test_gain_case_reaches_the_high_gain_bits():
    # Frames whose gain sets bit 7 and bit 6, with the converted samples
    # inside (0, 255), so that a wrong weight of either partial product
    # changes the samples and the bands.
    frames, _ = case_frames("gain")
    seen = set()
    for frame, settings in frames:
        samples = [v for line in frame for v in line]
        inside = sum(1 for v in samples if 0 < v < 255)
        if inside < 0.9 * len(samples):
            continue
        for bit in (6, 7):
            if settings.gain >> bit & 1:
                seen.add(bit)
    assert seen == {6, 7}


# ======================================================================
# Peak workload toggle
# ======================================================================

def test_read_order_of_a_period():
    reads = dm.read_order(64, 8)
    assert reads[:16] == [(0, w) for w in range(16)]
    assert reads[16:24] == [(0, w) for w in range(16, 24)]
    assert reads[24:40] == [(0, w) for w in range(16)]
    assert reads[40:48] == [(0, w) for w in range(24, 32)]
    start = 24 + 32 * 1
    assert reads[start:start + 16] == [(1, w) for w in range(16)]
    assert reads[start + 16:start + 24] == [(0, w) for w in range(24, 32)]
    assert reads[-8:] == [(15, w) for w in range(24, 32)]
    assert len(reads) == 32 * 64


def test_peak_weight_bus_toggles():
    memory = memory_from(load_regs(os.path.join(CASES, "peak.regs.hex")))
    reads = dm.read_order(256, 16)
    assert len(reads) == 32 * 512
    assert len({phase for phase, _ in reads}) == 16
    failures = dm.toggle_failures(memory, reads)
    assert not failures, "%d reads leave bits stuck, first at read %d (%s to %s)" % (
        len(failures), failures[0][0], failures[0][1], failures[0][2])


def bad_peak_weights(rng):
    # each phase draws its own first sign, the fault that the check must catch
    weights = []
    for _ in range(dm.PHASES):
        signs = [rng.choice((1, -1)) for _ in range(dm.LANES)]
        weights.append([[127 if s * (1 if w % 2 == 0 else -1) > 0 else -128 for s in signs]
                        for w in range(dm.WORDS)])
    return weights


def test_toggle_check_catches_per_phase_signs():
    memory = memory_from(dm.weight_writes(bad_peak_weights(random.Random(3))))
    failures = dm.toggle_failures(memory, dm.read_order(256, 16))
    assert failures
    assert all(before[0] != after[0] for _, before, after, _ in failures)
