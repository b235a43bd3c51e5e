import json
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import fbc_model as fbc  # noqa: E402

CASE_DIR = Path(__file__).resolve().parent / "cases" / "model"
CASE_FILES = sorted(CASE_DIR.glob("*.json"))


def load(name):
    case = json.loads((CASE_DIR / f"{name}.json").read_text())
    case["pixels"] = [int(pixel, 16) for pixel in case["pixels"]]
    case["words"] = [int(word, 16) for word in case["words"]]
    if "palette" in case:
        case["palette"]["centroids"] = [int(value, 16) for value in case["palette"]["centroids"]]
        case["palette"]["residuals"] = [tuple(triple) for triple in case["palette"]["residuals"]]
    return case


def case_ids():
    return [path.stem for path in CASE_FILES]


def l1(a, b):
    return sum(abs(x - y) for x, y in zip(fbc.rgb(a), fbc.rgb(b)))


# YCOCG-R

@pytest.mark.parametrize("pixel, expected", [
    ((0, 0, 0), (0, 0, 0)),
    ((255, 255, 255), (255, 0, 0)),
    ((255, 0, 0), (63, 255, -127)),
    ((0, 0, 255), (63, -255, -127)),
    ((0, 255, 0), (127, 0, 255)),
    ((255, 0, 255), (127, 0, -255)),
    ((100, 100, 6), (76, 94, 47)),
    ((60, 100, 0), (65, 60, 70)),
    ((0, 0, 1), (0, -1, 0)),
])
def test_yccg_known_values(pixel, expected):
    assert fbc.yccg(*pixel) == expected


def test_yccg_round_trip_and_ranges():
    levels = sorted(set(range(0, 256, 15)) | {1, 2, 127, 128, 253, 254, 255})
    for r in levels:
        for g in levels:
            for b in levels:
                y, co, cg = fbc.yccg(r, g, b)
                assert 0 <= y <= 255
                assert -255 <= co <= 255
                assert -255 <= cg <= 255

                t = y - (cg >> 1)
                green = cg + t
                blue = t - (co >> 1)
                red = blue + co
                assert (red, green, blue) == (r, g, b)


# RESIDUAL WIDTHS

@pytest.mark.parametrize("values, expected", [
    ([], 0),
    ([0, 0, 0], 0),
    ([-1], 1),
    ([1], 2),
    ([0, -1], 1),
    ([-2], 2),
    ([2], 3),
    ([127], 8),
    ([-128], 8),
    ([128], 9),
    ([-129], 9),
    ([-256, 255], 9),
    (list(range(-256, 256)), 9),
    ([256], 10),
    ([-510, 510], 10),
])
def test_width(values, expected):
    assert fbc.width(values) == expected


# MODE DECISION

@pytest.mark.parametrize("sizes, mode", [
    ((768, 768, 900), fbc.RAW),
    ((768, 900, 768), fbc.RAW),
    ((768, 768, 768), fbc.RAW),
    ((768, 767, 900), fbc.DPCM),
    ((768, 500, 500), fbc.DPCM),
    ((768, 900, 767), fbc.PALETTE),
    ((768, 501, 500), fbc.PALETTE),
])
def test_mode_decision_and_ties(sizes, mode):
    assert fbc.choose_mode(*sizes) == mode


def test_size_formulas():
    assert fbc.dpcm_bits(0, 0, 0) == 36
    assert fbc.dpcm_bits(9, 10, 10) == 935
    assert fbc.palette_bits(0) == 292
    assert fbc.palette_bits(9) == 1156


# HAND-WORKED BLOCKS

def pack_fields(fields):
    value = 0
    position = 0
    for field, bits in fields:
        value |= (field & ((1 << bits) - 1)) << position
        position += bits
    count = -(-position // 64)
    return position, [(value >> (64 * index)) & fbc.WORD_MASK for index in range(count)]


@pytest.mark.parametrize("name", case_ids())
def test_case_file_is_consistent(name):
    case = load(name)
    bits, words = pack_fields(case["fields"])
    assert bits == case["bits"] == case["sizes"][case["mode"]]
    assert words == case["words"]
    assert len(words) == case["length"]


@pytest.mark.parametrize("name", case_ids())
def test_case_encoding(name):
    case = load(name)
    block = fbc.encode_block(case["pixels"])
    assert block.sizes == tuple(case["sizes"])
    assert block.widths == case["widths"]
    assert block.mode == case["mode"]
    assert block.bits == case["bits"]
    assert block.length == case["length"]
    assert block.words == case["words"]


@pytest.mark.parametrize("name", [path.stem for path in CASE_FILES if "palette" in json.loads(path.read_text())])
def test_case_palette(name):
    case = load(name)
    expected = case["palette"]
    centroids, indices, residuals, w = fbc.palette(case["pixels"])
    assert centroids == expected["centroids"]
    assert indices == expected["indices"]
    assert residuals == expected["residuals"]
    assert w == expected["width"]


def test_case_dpcm_widths():
    for name in case_ids():
        case = load(name)
        wy, wco, wcg, residuals = fbc.dpcm(case["pixels"])
        assert (wy, wco, wcg) == (case["widths"]["y"], case["widths"]["co"], case["widths"]["cg"]), name
        assert len(residuals) == 31


def test_dpcm_predicts_column_zero_from_above():
    wy, wco, wcg, residuals = fbc.dpcm(load("dpcm_ramp")["pixels"])
    assert [residuals[index - 1][0] for index in (8, 16, 24)] == [0, 0, 0]
    assert all(residuals[index - 1] == (1, 0, 0) for index in range(1, 32) if index % 8)


def test_words_of_block():
    block = fbc.encode_block(load("palette_stripes")["pixels"])
    beats = fbc.words_of(block)
    assert [tlast for _, tlast, _ in beats] == [False, False, False, False, True]
    assert {tuser for _, _, tuser in beats} == {(5 << 2) | 2}
    assert [tdata for tdata, _, _ in beats] == load("palette_stripes")["words"]


def test_x_byte_is_ignored():
    case = load("raw_corners")
    block = fbc.encode_block([pixel | 0xA5000000 for pixel in case["pixels"]])
    assert block.words == case["words"]


# PALETTE RULES

def test_palette_seeds_are_every_fourth_pixel():
    case = load("raw_corners")
    centroids, _, _, _ = fbc.palette(case["pixels"])
    assert centroids == case["pixels"][0::4]


def test_palette_tie_goes_to_lower_index():
    centroids, indices, _, _ = fbc.palette(load("palette_tie")["pixels"])
    assert indices[1] == 0
    assert centroids[:3] == [0x00000A, 0x000014, 0x000000]


def test_empty_cluster_keeps_centroid():
    centroids, indices, _, _ = fbc.palette(load("flat")["pixels"])
    assert set(indices) == {0}
    assert centroids == [0x123456] * 8

    centroids, indices, _, _ = fbc.palette(load("palette_tie")["pixels"])
    assert not {3, 4, 5, 6, 7} & set(indices)
    assert centroids[3:] == [0x000014, 0x000000, 0x000014, 0x000000, 0x000014]


def test_palette_rounding():
    centroids, _, _, _ = fbc.palette(load("palette_rounding")["pixels"])
    assert centroids[:4] == [1, 33, 65, 96]


def test_final_pass_keeps_stored_index():
    case = load("stored_index")
    pixel = case["pixels"][1]
    centroids, indices, residuals, w = fbc.palette(case["pixels"])

    # index 1 is nearer after the second update, yet pixel 1 stays on index 0
    assert fbc.rgb(pixel) == (100, 100, 10)
    assert centroids[0] == 0x646405
    assert centroids[1] == 0x646507
    assert l1(pixel, centroids[1]) < l1(pixel, centroids[0])
    assert indices[1] == 0
    assert residuals[1] == (5, 0, 0)
    assert w == 4


# STREAM SET-UP

def flat(value):
    return [value] * 32


def send(stream, pixels, sof=False):
    for index, pixel in enumerate(pixels):
        stream.beat(pixel, index == 31, sof and index == 0)


def opened(across=2, down=2):
    stream = fbc.Stream()
    stream.set_frame_size(across, down)
    stream.set_enable(True)
    return stream


def counts(close):
    return close.raw, close.dpcm, close.palette


# FRAMES

def test_frame_of_four_blocks():
    stream = opened()
    for value in range(1, 5):
        send(stream, flat(value), sof=value == 1)

    assert [block.sof for block in stream.blocks] == [True, False, False, False]
    assert [block.words for block in stream.blocks] == [[value << 12] for value in range(1, 5)]
    assert fbc.words_of(stream.blocks[0]) == [(1 << 12, True, 0x85)]
    assert fbc.words_of(stream.blocks[1]) == [(2 << 12, True, 0x05)]
    assert len(stream.closes) == 1
    close = stream.closes[0]
    assert counts(close) == (0, 4, 0)
    assert (close.frames_closed, close.status, close.sent) == (1, 0, True)
    assert stream.status == 0


def test_counts_by_mode():
    stream = opened()
    send(stream, load("raw_corners")["pixels"], sof=True)
    send(stream, flat(7))
    send(stream, load("palette_stripes")["pixels"])
    assert stream.closes == []
    send(stream, flat(9))

    assert [block.mode for block in stream.blocks] == [fbc.RAW, fbc.DPCM, fbc.PALETTE, fbc.DPCM]
    assert stream.blocks[0].user == 0x80 | (12 << 2)
    assert counts(stream.closes[0]) == (1, 2, 1)


def test_beats_before_frame_start_are_discarded():
    stream = opened()
    stream.beat(0x111111, False, 0)
    stream.beat(0x222222, True, 0)
    stream.beat(0x333333, False, 0)
    assert stream.blocks == []
    assert stream.core_status == 0

    send(stream, flat(5), sof=True)
    assert stream.blocks[0].pixels == flat(5)
    assert stream.blocks[0].sof


def test_tdata_x_byte_is_dropped():
    stream = opened()
    send(stream, [0xFF000000 | 0x123456] * 32, sof=True)
    assert stream.blocks[0].pixels == flat(0x123456)


# FRAMING ERRORS

def test_tlast_early_pads_and_closes_frame():
    stream = opened()
    send(stream, flat(3), sof=True)
    for index in range(6):
        stream.beat(0x010203 + index, index == 5, 0)

    block = stream.blocks[1]
    assert block.pixels == [0x010203 + index for index in range(6)] + [0] * 26
    assert block.eof
    assert block.words == fbc.encode_block(block.pixels).words
    assert len(stream.closes) == 1
    modes = [0, 0, 0]
    for item in stream.blocks:
        modes[item.mode] += 1
    assert counts(stream.closes[0]) == tuple(modes)
    assert stream.closes[0].status == fbc.TLAST_ERROR

    # the input then waits for a frame start
    send(stream, flat(4))
    assert len(stream.blocks) == 2
    send(stream, flat(4), sof=True)
    assert len(stream.blocks) == 3
    assert stream.blocks[2].sof


def test_tlast_on_frame_first_pixel_makes_one_block_frame():
    stream = opened()
    stream.beat(0x0000FF, True, 1)
    assert len(stream.blocks) == 1
    block = stream.blocks[0]
    assert block.sof and block.eof
    assert block.pixels == [0x0000FF] + [0] * 31
    assert len(stream.closes) == 1
    assert stream.closes[0].status == fbc.TLAST_ERROR


def test_tlast_missing_on_pixel_31_closes_frame():
    stream = opened()
    pixels = [0x404040 + index for index in range(32)]
    for pixel in pixels:
        stream.beat(pixel, False, pixel == pixels[0])

    assert len(stream.blocks) == 1
    assert stream.blocks[0].pixels == pixels
    assert stream.blocks[0].eof
    assert stream.closes[0].status == fbc.TLAST_ERROR
    assert stream.closes[0].frames_closed == 1

    send(stream, flat(1))
    assert len(stream.blocks) == 1


def test_sof_inside_block_pads_and_restarts():
    stream = opened()
    send(stream, flat(1), sof=True)
    for index in range(10):
        stream.beat(0x202020 + index, False, 0)
    stream.beat(0x777777, False, 1)

    assert len(stream.blocks) == 2
    padded = stream.blocks[1]
    assert padded.pixels == [0x202020 + index for index in range(10)] + [0] * 22
    assert padded.eof
    assert len(stream.closes) == 1
    assert sum(counts(stream.closes[0])) == 2
    assert stream.closes[0].status == fbc.SOF_ERROR

    for index in range(1, 32):
        stream.beat(0x777777, index == 31, 0)
    assert stream.blocks[2].sof
    assert stream.blocks[2].pixels == flat(0x777777)
    assert not stream.blocks[2].closes_previous


def test_sof_on_tile_boundary_closes_old_frame_at_new_first_block():
    stream = opened(3, 2)
    send(stream, flat(1), sof=True)
    send(stream, flat(2))
    stream.set_frame_size(2, 2)
    send(stream, load("raw_corners")["pixels"], sof=True)

    assert stream.core_status == 0
    assert len(stream.closes) == 1
    first = stream.closes[0]
    assert counts(first) == (0, 2, 0)
    assert first.status == fbc.SOF_ERROR
    assert stream.blocks[2].sof and stream.blocks[2].closes_previous
    assert not stream.blocks[2].eof

    for value in range(3):
        send(stream, flat(value))
    assert len(stream.closes) == 2
    assert counts(stream.closes[1]) == (1, 3, 0)
    assert stream.closes[1].frames_closed == 2


def test_both_errors_mid_block_follow_sof_rule():
    stream = opened()
    send(stream, flat(1), sof=True)
    for index in range(7):
        stream.beat(0x303030, False, 0)
    stream.beat(0x505050, True, 1)

    assert stream.blocks[1].pixels == [0x303030] * 7 + [0] * 25
    assert stream.closes[0].status == fbc.TLAST_ERROR | fbc.SOF_ERROR
    for index in range(1, 32):
        stream.beat(0x505050, index == 31, 0)
    assert stream.blocks[2].pixels == flat(0x505050)
    assert stream.blocks[2].sof


def test_both_errors_on_tile_boundary_follow_sof_rule():
    stream = opened()
    send(stream, flat(1), sof=True)
    stream.beat(0x606060, True, 1)

    assert len(stream.blocks) == 1
    assert stream.core_status == fbc.TLAST_ERROR | fbc.SOF_ERROR
    for index in range(1, 32):
        stream.beat(0x606060, index == 31, 0)
    assert stream.blocks[1].pixels == flat(0x606060)
    assert stream.blocks[1].sof and stream.blocks[1].closes_previous
    assert counts(stream.closes[0]) == (0, 1, 0)


def test_sof_with_tlast_on_pixel_31_is_only_sof_error():
    stream = opened()
    for index in range(31):
        stream.beat(0x101010, False, index == 0)
    stream.beat(0x202020, True, 1)
    assert stream.blocks[0].pixels == [0x101010] * 31 + [0]
    assert stream.closes[0].status == fbc.SOF_ERROR


# FRAME SIZE

@pytest.mark.parametrize("across, down, tiles, error", [
    (0, 0, 4, True),
    (1, 1, 4, True),
    (1, 3, 6, True),
    (3, 1, 6, True),
    (2, 2, 4, False),
    (3, 2, 6, False),
    (4096 + 3, 2, 6, False),
])
def test_frame_size_clamp(across, down, tiles, error):
    stream = opened(across, down)
    for index in range(tiles - 1):
        send(stream, flat(index), sof=index == 0)
    assert stream.closes == []
    send(stream, flat(9))
    assert len(stream.closes) == 1
    assert counts(stream.closes[0]) == (0, tiles, 0)
    assert stream.closes[0].status == (fbc.SIZE_ERROR if error else 0)


def test_frame_size_is_taken_at_frame_start():
    stream = opened(2, 2)
    send(stream, flat(1), sof=True)
    stream.set_frame_size(3, 2)
    for value in range(3):
        send(stream, flat(value))
    assert len(stream.closes) == 1

    for value in range(6):
        send(stream, flat(value), sof=value == 0)
    assert len(stream.closes) == 2
    assert counts(stream.closes[1]) == (0, 6, 0)


# ENABLE

def test_input_is_closed_until_enabled():
    stream = fbc.Stream()
    stream.set_frame_size(2, 2)
    with pytest.raises(fbc.StreamError):
        stream.beat(0, False, 1)


def test_enable_clear_waits_for_block_boundary():
    stream = opened()
    for index in range(10):
        stream.beat(0x111111, False, index == 0)
    stream.set_enable(False)
    for index in range(10, 32):
        stream.beat(0x111111, index == 31, 0)
    assert len(stream.blocks) == 1
    with pytest.raises(fbc.StreamError):
        stream.beat(0x111111, False, 0)


def test_enable_cut_frame_closes_at_new_first_block():
    stream = opened()
    send(stream, flat(1), sof=True)
    stream.set_enable(False)
    stream.set_enable(True)

    # without a frame start the beats are dropped
    send(stream, flat(2))
    assert len(stream.blocks) == 1
    assert stream.closes == []

    send(stream, load("palette_stripes")["pixels"], sof=True)
    assert len(stream.closes) == 1
    assert counts(stream.closes[0]) == (0, 1, 0)
    assert stream.closes[0].status == 0
    for value in range(3):
        send(stream, flat(value))
    assert counts(stream.closes[1]) == (0, 3, 1)


# CLOSES AND STATUS

def test_two_closes_on_one_block_raise_count_overrun():
    stream = opened()
    send(stream, flat(1), sof=True)
    for index in range(4):
        stream.beat(0x0A0B0C, index == 3, index == 0)

    assert len(stream.blocks) == 2
    old, new = stream.closes
    assert counts(old) == (0, 1, 0) and old.sent
    assert old.status == fbc.SOF_ERROR | fbc.TLAST_ERROR
    assert not new.sent
    assert (old.frames_closed, new.frames_closed) == (1, 2)
    assert stream.core_status == fbc.COUNT_OVERRUN

    for value in range(4):
        send(stream, flat(value), sof=value == 0)
    last = stream.closes[2]
    assert last.sent and last.frames_closed == 3
    assert last.status == fbc.COUNT_OVERRUN
    assert stream.status == fbc.SOF_ERROR | fbc.TLAST_ERROR | fbc.COUNT_OVERRUN


def test_status_write_one_to_clear():
    stream = opened(1, 2)
    for value in range(4):
        send(stream, flat(value), sof=value == 0)
    assert stream.status == fbc.SIZE_ERROR
    stream.clear_status(fbc.TLAST_ERROR)
    assert stream.status == fbc.SIZE_ERROR
    stream.clear_status(fbc.SIZE_ERROR)
    assert stream.status == 0


# RAW-ONLY MODE

def raw_words(pixels):
    _, words = pack_fields([(pixel, 24) for pixel in pixels])
    return words


def test_force_raw_is_off_by_default():
    pixels = load("palette_stripes")["pixels"]
    assert fbc.encode_block(pixels) == fbc.encode_block(pixels, force_raw=False)
    assert not fbc.encode_block(pixels).forced

    stream = opened()
    send(stream, pixels, sof=True)
    assert stream.blocks[0].mode == fbc.PALETTE
    assert not stream.blocks[0].forced


@pytest.mark.parametrize("name", case_ids())
def test_forced_block_is_sent_raw(name):
    case = load(name)
    block = fbc.encode_block(case["pixels"], force_raw=True)
    assert block.mode == fbc.RAW
    assert block.bits == fbc.RAW_BITS
    assert block.length == 12
    assert block.words == raw_words(case["pixels"])
    assert block.sizes == tuple(case["sizes"])
    assert block.user == 12 << 2


def test_force_raw_applies_from_the_next_frame_start():
    stream = opened()
    send(stream, flat(1), sof=True)
    stream.set_force_raw(True)
    for value in range(2, 5):
        send(stream, flat(value))
    for value in range(4):
        send(stream, flat(value), sof=value == 0)
    stream.set_force_raw(False)
    send(stream, flat(8), sof=True)

    assert [block.mode for block in stream.blocks] == [fbc.DPCM] * 4 + [fbc.RAW] * 4 + [fbc.DPCM]
    assert [block.forced for block in stream.blocks[3:6]] == [False, True, True]
    assert stream.blocks[4].user == 0x80 | (12 << 2)
    assert counts(stream.closes[0]) == (0, 4, 0)
    assert counts(stream.closes[1]) == (4, 0, 0)


def test_raw_only_frame_keeps_its_mode_after_a_clear():
    stream = opened(3, 2)
    send(stream, load("palette_stripes")["pixels"], sof=True)
    stream.set_force_raw(True)
    for value in range(5):
        send(stream, flat(value))
    for value in range(6):
        send(stream, flat(value), sof=value == 0)
        if value == 2:
            stream.set_force_raw(False)
    assert [block.mode for block in stream.blocks] == [fbc.PALETTE] + [fbc.DPCM] * 5 + [fbc.RAW] * 6
    assert counts(stream.closes[0]) == (0, 5, 1)
    assert counts(stream.closes[1]) == (6, 0, 0)


def test_control_write_sets_enable_and_force_raw_together():
    stream = fbc.Stream()
    stream.set_frame_size(2, 2)
    stream.set_control(3)
    for value in range(4):
        send(stream, flat(value), sof=value == 0)
    assert all(block.forced for block in stream.blocks)

    # ENABLE cleared with FORCE_RAW set: the frame left open keeps its coding
    stream.set_control(1)
    send(stream, flat(5), sof=True)
    stream.set_control(2)
    with pytest.raises(fbc.StreamError):
        stream.beat(0, False, 1)
    stream.set_control(3)
    for value in range(4):
        send(stream, flat(value), sof=value == 0)
    assert [block.forced for block in stream.blocks[4:]] == [False] + [True] * 4
    assert stream.blocks[5].closes_previous
    assert counts(stream.closes[1]) == (0, 1, 0)
    assert counts(stream.closes[2]) == (4, 0, 0)


def test_padded_blocks_follow_their_frame():
    stream = opened()
    stream.set_force_raw(True)
    send(stream, flat(1), sof=True)
    for index in range(6):
        stream.beat(0x010203, index == 5, 0)
    assert stream.blocks[1].pixels == [0x010203] * 6 + [0] * 26
    assert stream.blocks[1].mode == fbc.RAW and stream.blocks[1].eof
    assert stream.closes[0].status == fbc.TLAST_ERROR
    assert counts(stream.closes[0]) == (2, 0, 0)

    # a frame start in mid-block pads the raw-only frame's block, and the new frame reads the cleared bit
    send(stream, flat(2), sof=True)
    for index in range(9):
        stream.beat(0x202020, False, 0)
    stream.set_force_raw(False)
    send(stream, flat(7), sof=True)
    assert [block.forced for block in stream.blocks[2:]] == [True, True, False]
    assert stream.blocks[3].pixels == [0x202020] * 9 + [0] * 23
    assert stream.blocks[4].mode == fbc.DPCM and stream.blocks[4].sof
    assert counts(stream.closes[1]) == (2, 0, 0)


# STOP ON ERROR

ENABLE = 1
FORCE_RAW = 2
STOP_ON_ERROR = 4


def stopping(control=ENABLE | STOP_ON_ERROR):
    stream = fbc.Stream(stop_on_error_bit=True)
    stream.set_frame_size(2, 2)
    stream.set_control(control)
    return stream


def send_frame(stream, value=1):
    for index in range(4):
        send(stream, flat(value + index), sof=index == 0)


def assert_stopped(stream):
    assert not stream.accepting
    with pytest.raises(fbc.StreamError):
        stream.beat(0, False, 1)


def raise_tlast_error(stream):
    send(stream, flat(1), sof=True)
    for index in range(6):
        stream.beat(0x010203, index == 5, 0)


def raise_sof_error(stream):
    send(stream, flat(1), sof=True)
    for index in range(10):
        stream.beat(0x202020, False, 0)
    stream.beat(0x777777, False, 1)
    assert stream.accepting
    for index in range(1, 32):
        stream.beat(0x777777, index == 31, 0)


def raise_size_error(stream):
    stream.set_frame_size(1, 2)
    send_frame(stream)
    stream.set_frame_size(2, 2)


def test_stop_on_error_is_ignored_without_the_option():
    for control in (ENABLE | FORCE_RAW, ENABLE | FORCE_RAW | STOP_ON_ERROR):
        stream = fbc.Stream(stop_on_error_bit=False)
        stream.set_frame_size(2, 2)
        stream.set_control(control)
        raise_tlast_error(stream)
        assert stream.closes[-1].status == fbc.TLAST_ERROR
        assert stream.accepting
        send_frame(stream)
        assert [close.status for close in stream.closes] == [fbc.TLAST_ERROR, 0]
        assert all(block.forced for block in stream.blocks)

    # the same write with the option stops the block, and the option is on by default
    for stream in (stopping(ENABLE | FORCE_RAW | STOP_ON_ERROR), fbc.Stream()):
        stream.set_frame_size(2, 2)
        stream.set_control(ENABLE | FORCE_RAW | STOP_ON_ERROR)
        raise_tlast_error(stream)
        assert_stopped(stream)


@pytest.mark.parametrize("raise_error, bit", [
    (raise_tlast_error, fbc.TLAST_ERROR),
    (raise_sof_error, fbc.SOF_ERROR),
    (raise_size_error, fbc.SIZE_ERROR),
])
def test_stop_on_each_framing_error(raise_error, bit):
    stream = stopping()
    raise_error(stream)
    assert stream.closes[-1].status == bit
    assert stream.status == bit
    assert_stopped(stream)

    # a new write opens the input, which waits for a frame start
    taken = len(stream.blocks)
    stream.set_control(ENABLE | STOP_ON_ERROR)
    send(stream, flat(5))
    assert len(stream.blocks) == taken
    send_frame(stream, 6)
    assert len(stream.blocks) == taken + 4
    assert stream.accepting


def test_stop_after_frame_start_in_mid_block_leaves_new_frame_open():
    stream = stopping()
    raise_sof_error(stream)

    # the block that the frame start opened was taken whole before the input closed
    assert len(stream.blocks) == 3
    assert stream.blocks[2].pixels == flat(0x777777)
    assert stream.blocks[2].sof and not stream.blocks[2].eof
    assert_stopped(stream)

    stream.set_control(ENABLE | STOP_ON_ERROR)
    send_frame(stream, 6)
    assert stream.blocks[3].closes_previous
    assert counts(stream.closes[1]) == (0, 1, 0)
    assert stream.closes[1].status == 0
    assert stream.accepting


def test_stop_on_count_overrun():
    stream = stopping()

    # a frame cut by ENABLE, then a one-block frame that closes both at one word
    send(stream, flat(1), sof=True)
    stream.set_control(STOP_ON_ERROR)
    stream.set_control(ENABLE | STOP_ON_ERROR)
    stream.beat(0x0A0B0C, True, 1)
    assert [close.sent for close in stream.closes] == [True, False]
    assert stream.closes[0].status == fbc.TLAST_ERROR
    assert stream.core_status == fbc.COUNT_OVERRUN
    assert_stopped(stream)

    stream.set_control(ENABLE | STOP_ON_ERROR)
    send_frame(stream)
    assert stream.closes[-1].status == fbc.COUNT_OVERRUN
    assert_stopped(stream)


def test_no_stop_without_status_bit():
    stream = stopping()
    for value in range(3):
        send_frame(stream, value)
    assert [close.status for close in stream.closes] == [0, 0, 0]
    assert stream.status == 0
    assert stream.accepting


def test_no_stop_on_bits_already_in_status():
    stream = stopping(ENABLE)
    raise_size_error(stream)
    assert stream.status == fbc.SIZE_ERROR
    assert stream.accepting

    # setting the bit with STATUS already set does not stop, nor does a close without bits
    stream.set_control(ENABLE | STOP_ON_ERROR)
    assert stream.accepting
    send_frame(stream)
    assert stream.closes[-1].status == 0
    assert stream.status == fbc.SIZE_ERROR
    assert stream.accepting

    # a transfer that brings a bit stops, even one that STATUS already holds
    raise_size_error(stream)
    assert stream.closes[-1].status == fbc.SIZE_ERROR
    assert_stopped(stream)


def test_no_stop_when_the_bit_is_set_at_the_update():
    stream = stopping(ENABLE)
    stream.set_control(ENABLE | STOP_ON_ERROR, at_update=True)
    raise_tlast_error(stream)
    assert stream.accepting

    raise_tlast_error(stream)
    assert_stopped(stream)


def test_write_meeting_the_clear_loses_enable_and_keeps_the_rest():
    stream = stopping()
    stream.set_control(ENABLE | FORCE_RAW | STOP_ON_ERROR, at_update=True)
    raise_tlast_error(stream)
    assert_stopped(stream)

    # FORCE_RAW and STOP_ON_ERROR were taken, as the next frame and error show
    stream.set_enable(True)
    send_frame(stream)
    assert all(block.forced for block in stream.blocks[2:])
    raise_tlast_error(stream)
    assert_stopped(stream)


def test_write_meeting_the_clear_can_clear_the_bit():
    stream = stopping()
    stream.set_control(ENABLE, at_update=True)
    raise_size_error(stream)
    assert_stopped(stream)

    stream.set_enable(True)
    raise_tlast_error(stream)
    assert stream.accepting


def test_write_at_the_update_is_taken_whole_without_the_option():
    stream = fbc.Stream(stop_on_error_bit=False)
    stream.set_frame_size(2, 2)
    stream.set_control(ENABLE)
    stream.set_control(ENABLE | FORCE_RAW | STOP_ON_ERROR, at_update=True)
    raise_tlast_error(stream)
    assert stream.accepting
    send_frame(stream)
    assert all(block.forced for block in stream.blocks[2:])


def test_ring_reset_clears_stop_on_error():
    stream = stopping(ENABLE | FORCE_RAW | STOP_ON_ERROR)
    raise_size_error(stream)
    assert_stopped(stream)
    assert (stream.status, stream.frames_closed) == (fbc.SIZE_ERROR, 1)

    stream.set_enable(True)
    stream.ring_reset()
    assert_stopped(stream)
    assert (stream.status, stream.frames_closed) == (0, 0)

    # ENABLE alone reaches the core again, and an error no longer stops the block
    stream.set_frame_size(2, 2)
    stream.set_enable(True)
    raise_tlast_error(stream)
    assert stream.accepting
    assert stream.closes[-1].frames_closed == 1
    assert not any(block.forced for block in stream.blocks[4:])


def test_ring_reset_mid_block_closes_input_at_the_boundary():
    stream = stopping()
    for index in range(10):
        stream.beat(0x111111, False, index == 0)
    stream.ring_reset()
    for index in range(10, 32):
        stream.beat(0x111111, index == 31, 0)
    assert len(stream.blocks) == 1
    assert_stopped(stream)
