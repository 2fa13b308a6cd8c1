#!/usr/bin/env python3
"""Write every test case folder beside this script, with the model's expected streams."""

import argparse
import dataclasses
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import dsc_model  # noqa: E402
from case_files import write_case  # noqa: E402

# Default rate control for 10 bpc at 12 bpp. The thresholds are DSC's customary
# fullness points for an 8,192-bit model (896 to 8,064 bits in steps that close
# up near the top), in units of 64 bits. The QP ranges follow the shape of DSC's
# 10 bpc tables on this design's QP scale of 0 to 19. The lowest range lets a
# flat area fall to QP 0. The top range forces QP 16 or more, where no group
# costs more than 20 bits against the 36-bit target, so the fullness falls.
DEFAULT = dsc_model.Params(
    slice_groups=640,
    slice_height=6,
    bpp=192,
    initial_qp=4,
    line_buf_depth=10,
    rc_model_size=8192,
    rc_tgt_offset_hi=3,
    rc_tgt_offset_lo=3,
    rc_buf_thresh=(14, 28, 42, 56, 70, 84, 98, 105, 112, 119, 121, 123, 125, 126),
    rc_min_qp=(0, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 16),
    rc_max_qp=(4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19),
)


# Picture content, as integer arrays of shape (height, width, 3) in 0 .. 1023

def natural(width, height, rng):
    """Smooth gradients with texture, a striped patch, flat areas and two sharp edges."""
    y, x = np.mgrid[0:height, 0:width].astype(float)
    u = x / width
    red = 180 + 600 * u + 40 * np.sin(x / 37.0 + y / 5.0)
    green = 700 - 450 * u + 60 * np.cos(x / 91.0)
    blue = 300 + 200 * np.sin(np.pi * u) + 3 * y
    picture = np.stack([red, green, blue], axis=-1)

    # Fine texture over the middle third
    textured = (u > 0.25) & (u < 0.65)
    picture[textured] += rng.normal(0, 40, size=(int(textured.sum()), 3))

    # Stripes with a period of 6 pixels, which block prediction follows
    striped = (u > 0.45) & (u < 0.55)
    stripe = np.where((x.astype(int) // 3) % 2 == 0, 220.0, -220.0)
    picture[striped] += stripe[striped][:, None]

    # Coarse texture, like foliage
    rough = (u > 0.62) & (u < 0.68)
    picture[rough] += rng.normal(0, 110, size=(int(rough.sum()), 3))

    # Flat plate and bright box with sharp edges
    picture[(u > 0.70) & (u < 0.78)] = (512, 512, 512)
    box = (u > 0.84) & (u < 0.90)
    picture[box] = (1000, 940, 60)
    picture[:, int(0.2 * width):, 2] += 120
    return np.clip(np.rint(picture), 0, 1023).astype(int)


def gradient_edge(width, height, rng, phase=0):
    """Diagonal gradient with a sharp vertical edge and a little noise."""
    y, x = np.mgrid[0:height, 0:width].astype(float)
    base = 100 + 5 * x + 20 * y + 40 * phase
    picture = np.stack([base, 0.7 * base + 150, 900 - 0.5 * base], axis=-1)
    edge = int(width * (0.55 + 0.1 * phase))
    picture[:, edge:] = 1023 - picture[:, edge:]
    picture += rng.integers(-2, 3, size=picture.shape)
    return np.clip(np.rint(picture), 0, 1023).astype(int)


def palette(width, height, rng, colours=4):
    """Runs of a few colours, the runs of each line partly repeating the line above."""
    entries = rng.integers(0, 1024, size=(colours, 3))
    picture = np.zeros((height, width, 3), dtype=int)
    pattern = []
    while len(pattern) < width:
        pattern += [int(rng.integers(colours))] * int(rng.integers(1, 10))
    for line in range(height):
        if line % 3 == 0:
            start = int(rng.integers(0, 12))
            pattern = pattern[start:] + pattern[:start]
        picture[line] = entries[pattern[:width]]
    return picture


def gray_noise(width, height, rng, amplitude):
    """Grey pixels with noisy luma, which fill the Y substream far ahead of Co and Cg."""
    level = np.clip(512 + rng.integers(-amplitude, amplitude + 1, size=(height, width)), 0, 1023)
    return np.repeat(level[:, :, None], 3, axis=2)


def noise(width, height, rng):
    return rng.integers(0, 1024, size=(height, width, 3))


def to_rows(picture):
    return [[tuple(int(v) for v in pixel) for pixel in row] for row in picture]


# Cases

def case_list():
    small = dataclasses.replace(DEFAULT, slice_groups=16, slice_height=6)
    narrow = dataclasses.replace(DEFAULT, slice_groups=32, slice_height=12)
    cases = {}

    rng = np.random.default_rng(101)
    cases["workload"] = ([DEFAULT], None, [natural(3840, 6, rng)])

    rng = np.random.default_rng(102)
    half = natural(1920, 4, rng)
    half[:, 1290:1890] = gray_noise(600, 4, rng, 100)
    # From range 3 on the least QP is 16, so that the noise band lifts QP to a range minimum
    steep_min = (0, 0, 1, 16, 16, 16, 16, 16, 17, 17, 17, 18, 18, 18, 19)
    steep_max = tuple(max(low, high) for low, high in zip(steep_min, DEFAULT.rc_max_qp))
    steep = dataclasses.replace(DEFAULT, slice_height=4, rc_min_qp=steep_min, rc_max_qp=steep_max)
    cases["halves"] = ([steep], None, [np.concatenate([half, half], axis=1)])

    rng = np.random.default_rng(103)
    picture = natural(192, 12, rng)
    picture[3:, 96:] = noise(96, 9, rng)
    # A quarter-size rate model, so that the top range and the fullness clamp are reached
    quarter = tuple(threshold // 4 for threshold in DEFAULT.rc_buf_thresh)
    cases["lowbpp"] = ([dataclasses.replace(narrow, bpp=96, rc_model_size=2048, rc_buf_thresh=quarter)], None,
                       [picture])

    rng = np.random.default_rng(104)
    cases["ich"] = ([narrow], None, [palette(192, 12, rng)])

    rng = np.random.default_rng(105)
    cases["mpp"] = ([dataclasses.replace(narrow, slice_height=8)], None, [noise(192, 8, rng)])

    rng = np.random.default_rng(106)
    cases["small"] = ([small], None, [gradient_edge(96, 6, rng, phase) for phase in range(3)])

    rng = np.random.default_rng(107)
    second = dataclasses.replace(small, bpp=128, initial_qp=19, line_buf_depth=9, rc_tgt_offset_hi=2,
                                 rc_tgt_offset_lo=4, rc_max_qp=(19,) * 15)
    cases["commit"] = ([small, second], 0, [gradient_edge(96, 6, rng, 0), natural(96, 6, rng)])

    rng = np.random.default_rng(108)
    cases["highbpp"] = ([dataclasses.replace(small, slice_height=24, bpp=480, initial_qp=0)], None,
                        [noise(96, 24, rng)])

    rng = np.random.default_rng(106)
    # A steep ramp in each slice clips to white, so that reconstructed luma reaches the top of an
    # 8-bit line store in P mode
    column = np.arange(48)
    lift = np.where((column >= 6) & (column < 36), 40 * (column - 6), 0)
    picture = np.clip(gradient_edge(96, 6, rng, 0) + np.tile(lift, 2)[None, :, None], 0, 1023)
    cases["depth"] = ([dataclasses.replace(small, line_buf_depth=8)], None, [picture])

    rng = np.random.default_rng(109)
    # Every threshold is 0, so only the top range's QP limits count and a set takes nine writes
    # after a ring reset. The second set differs in two registers.
    short = dataclasses.replace(small, slice_height=2, rc_buf_thresh=(0,) * 14, rc_min_qp=(0,) * 15,
                                rc_max_qp=(0,) * 14 + (12,))
    faster = dataclasses.replace(short, bpp=128, initial_qp=10)
    pictures = [gradient_edge(96, 2, rng, phase) for phase in range(2)]
    cases["reset"] = ([short, faster], 1, pictures + pictures)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()
    here = pathlib.Path(__file__).resolve().parent

    header = (f"{'case':9} {'groups':>6} {'P_MMAP':>6} {'P_BP':>5} {'MPP':>5} {'ICH':>5} {'QPmin':>5} "
              f"{'QPmax':>5} {'r':>5} {'bpp':>6} {'bal_max':>7} {'rb_max':>6} {'stalls':>6}")
    print(header)
    for name, (params_list, commit_after, pictures) in case_list().items():
        if arguments.names and name not in arguments.names:
            continue
        frames = [to_rows(picture) for picture in pictures]
        results = []
        modes = {}
        qp_low = dsc_model.QP_MAX
        qp_high = 0
        band_low = 14
        band_high = 0
        bits = 0
        groups = 0
        balance = 0
        buffer_peak = 0
        stalls = 0
        for index, frame in enumerate(frames):
            params = params_list[1] if commit_after is not None and index > commit_after else params_list[0]
            result = dsc_model.encode_frame(frame, params)
            results.append(result)
            statistics = dsc_model.frame_statistics(result)
            for mode, count in statistics["modes"].items():
                modes[mode] = modes.get(mode, 0) + count
            qp_low = min(qp_low, statistics["qp_min"])
            qp_high = max(qp_high, statistics["qp_max"])
            band_low = min(band_low, statistics["band_min"])
            band_high = max(band_high, statistics["band_max"])
            for slice_result in result.slices:
                bits += sum(sum(counts) for counts in slice_result.group_bits)
                groups += len(slice_result.group_bits)
            balance = max(balance, statistics["balance_max"])
            buffers = dsc_model.rate_buffers(result)
            buffer_peak = max(buffer_peak, max(buffers.peak_words))
            stalls += buffers.stall_cycles
        write_case(here / name, params_list, commit_after, frames, results)
        print(f"{name:9} {groups:6} {modes.get('P_MMAP', 0):6} {modes.get('P_BP', 0):5} {modes.get('MPP', 0):5} "
              f"{modes.get('ICH', 0):5} {qp_low:5} {qp_high:5} {band_low:2}-{band_high:<2} {bits / (3 * groups):6.2f} {balance:7} "
              f"{buffer_peak:6} {stalls:6}")


if __name__ == "__main__":
    main()
