"""Self-checks of the reference model against values worked by hand from the coding rules."""

import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import dsc_model  # noqa: E402
from case_files import read_case  # noqa: E402
from dsc_decoder import decode_slice  # noqa: E402

PARAMS = dsc_model.Params(
    slice_groups=16,
    slice_height=1,
    bpp=192,
    initial_qp=4,
    line_buf_depth=10,
    rc_model_size=8192,
    rc_tgt_offset_hi=3,
    rc_tgt_offset_lo=3,
    rc_buf_thresh=(14, 28, 42, 56, 70, 84, 98, 105, 112, 119, 121, 123, 125, 126),
    rc_min_qp=(0,) * 15,
    rc_max_qp=(19,) * 15,
)


@pytest.mark.parametrize("rgb, ycocg", [
    ((400, 400, 400), (400, 1024, 1024)),
    ((1023, 0, 0), (255, 2047, 513)),
    ((0, 1023, 0), (511, 1024, 2047)),
    ((0, 0, 1023), (255, 1, 513)),
])
def test_colour_conversion(rgb, ycocg):
    assert dsc_model.rgb_to_ycocg(*rgb) == ycocg


def test_colour_conversion_is_lossless():
    generator = random.Random(1)
    for _ in range(2000):
        rgb = tuple(generator.randrange(1024) for _ in range(3))
        ycocg = dsc_model.rgb_to_ycocg(*rgb)
        assert all(0 <= ycocg[c] <= dsc_model.MAX[c] for c in range(3))
        assert dsc_model.ycocg_to_rgb(*ycocg) == rgb


@pytest.mark.parametrize("q, bits", [
    (0, 0), (-1, 1), (1, 2), (-2, 2), (2, 3), (-3, 3), (3, 3), (4, 4),
    (-28, 6), (-32, 6), (31, 6), (32, 7), (1023, 11), (-1024, 11),
])
def test_size(q, bits):
    assert dsc_model.size(q) == bits


@pytest.mark.parametrize("e, ql, q", [
    (-112, 2, -28), (5, 2, 1), (6, 2, 1), (7, 2, 2), (-6, 2, -1), (-7, 2, -2),
    (3, 0, 3), (-3, 0, -3), (1, 1, 0), (-1, 1, 0), (3, 1, 1), (12, 3, 1), (13, 3, 2),
])
def test_quantizer(e, ql, q):
    assert dsc_model.quant(e, ql) == q


def test_quantizer_error_is_within_half_a_step():
    for ql in range(11):
        for e in range(-2047, 2048):
            error = e - dsc_model.dequant(dsc_model.quant(e, ql), ql)
            assert abs(error) <= (1 << ql) >> 1


@pytest.mark.parametrize("value, component, depth, restored", [
    (400, 0, 10, 400), (2047, 1, 10, 2046), (1, 1, 10, 2), (1023, 0, 8, 1020),
    (1021, 0, 8, 1020), (1017, 0, 8, 1016), (2047, 2, 9, 2044),
])
def test_line_store(value, component, depth, restored):
    assert dsc_model.line_store(value, component, depth) == restored


def test_worked_example():
    frame = [[(400, 400, 400)] * 96]
    first = dsc_model.encode_frame(frame, PARAMS).slices[0].trace[0]
    assert first.ql == (2, 3, 3)
    assert first.req == (6, 0, 0)
    assert first.pred == (0, 0, 0)
    assert not first.ich_possible
    assert first.mode == dsc_model.MODE_MPP
    assert first.q[0] == (-28, -28, -28)
    assert first.rec == ((400, 1024, 1024),) * 3
    assert first.substream_bits == (26, 24, 24)
    assert first.bits == 74


def test_mux_order():
    # Substream 0 takes 32 bits a group and the others 1 bit, so Co and Cg hold back word 1 of Y
    words = (0x0123456789ABCDEF, 0xFEDCBA9876543210, 0x0F1E2D3C4B5A6978)
    high = (words[0] << 128) | (words[1] << 64) | words[2]
    substreams = ([(high >> (191 - i)) & 1 for i in range(192)], [1, 0, 1, 1, 0, 1], [0, 1, 1, 1, 0, 0])
    group_bits = [(32, 1, 1)] * 6
    mux = dsc_model.multiplex(substreams, group_bits)
    assert mux.requests == [(0, 0, 0), (1, 0, 0), (2, 0, 0), (0, 1, 2), (0, 2, 4)]
    assert mux.words == [words[0], 0xB400000000000000, 0x7000000000000000, words[1], words[2]]
    assert mux.send_step == [1, 5, 5, 5, 5]
    assert mux.balance_max == (1, 0, 0)


def test_history_offer_limit():
    # Entry 26 matches, but is offered only when a recent group pushed new entries
    pixel = (300, 1000, 1100)
    row = [pixel] * 48
    for modes, expected in (([dsc_model.MODE_ICH, dsc_model.MODE_ICH], False),
                            ([dsc_model.MODE_ICH, dsc_model.MODE_P], True)):
        encoder = dsc_model.SliceEncoder(PARAMS)
        encoder.history = [(0, 0, 0)] * 26 + [pixel] + [None] * 5
        encoder.recent_modes.extend(modes)
        rec = [[0] * 48 for _ in range(3)]
        encoder.code_group(row, rec, None, None, 0, 0)
        record = encoder.trace[0]
        assert record.ich_possible == expected
        if expected:
            assert record.ich_index == (26, 26, 26)


@pytest.mark.parametrize("name", ["lowbpp", "commit", "reset"])
def test_cases_match_model_and_decode(name):
    frame_params, frames, expected = read_case(ROOT / "tests" / "cases" / name)
    for index, (params, frame) in enumerate(zip(frame_params, frames)):
        result = dsc_model.encode_frame(frame, params)
        for slice_index, slice_result in enumerate(result.slices):
            assert slice_result.words == expected[slice_index][index]
            picture = decode_slice(slice_result.words, params)
            rec = [pixel for record in slice_result.trace for pixel in record.rec]
            assert [pixel for row in picture for pixel in row] == rec


def test_every_mode_is_reached():
    frame_params, frames, _ = read_case(ROOT / "tests" / "cases" / "lowbpp")
    modes = set()
    for slice_result in dsc_model.encode_frame(frames[0], frame_params[0]).slices:
        for record in slice_result.trace:
            modes.add((record.mode, record.predictor))
    assert modes == {("P", "MMAP"), ("P", "BP"), ("MPP", "MMAP"), ("MPP", "BP"), ("ICH", "MMAP"), ("ICH", "BP")}
