#!/usr/bin/env python3
# Model values for the core smoke bench

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ofe_model as model  # noqa: E402


def read_hex(folder, name):
    with open(folder / name) as stream:
        return [int(line, 16) for line in stream if line.strip() and not line.startswith("//")]


def template_word(strip, template, gradient_x, gradient_y, y, word):
    value = 0
    for pixel in range(8):
        x = 8 * word + pixel
        if x < strip.width:
            packed = (model.to_unsigned(int(gradient_y[y, x]), 11) << 21
                      | model.to_unsigned(int(gradient_x[y, x]), 11) << 10 | int(template[y, x + 1]))
            value |= packed << (32 * pixel)
    return value


def tensor_word(strip, inverse, y, word):
    value = 0
    for pixel in range(4):
        x = 4 * word + pixel
        if x < strip.width:
            value |= model.tensor_word(inverse[y][x]) << (64 * pixel)
    return value


def flow_word(strip, u, v, y, word):
    value = 0
    for pixel in range(8):
        x = 8 * word + pixel
        if x < strip.width:
            value |= model.flow_pixel(int(u[y, x]), int(v[y, x])) << (32 * pixel)
    return value


def main():
    parser = argparse.ArgumentParser(description="Write template, tensor and iteration words of a case")
    parser.add_argument("case", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    info = read_hex(arguments.case, "info.hex")
    pixels = read_hex(arguments.case, "pix.hex")
    homography = read_hex(arguments.case, "homog.hex")
    coarse = read_hex(arguments.case, "cflow.hex")
    # BAND_ORIGIN_3 comes first in info.hex, and the model indexes the origins by level
    registers = model.Registers(info[4], info[5], info[6], info[7], tuple(info[11:7:-1]))
    reach = registers.reach_columns()

    templates = []
    tensors = []
    iterations = []
    pixel_start = 0
    coarse_start = 0
    for level in model.LEVELS:
        for strip in model.level_strips(registers, level):
            count = (strip.height + model.PAIRS_BEYOND_HEIGHT) * model.PAIR_BEATS
            band, template = model.load_strip(strip, pixels[pixel_start:pixel_start + count])
            pixel_start += count
            if level == 3:
                rows = model.load_homography(strip, homography[:strip.height * model.HOMOGRAPHY_PACKET_BEATS])
                u0, v0 = model.seed_strip(strip, rows)
            else:
                count = strip.height * model.COARSE_PACKET_BEATS
                packet = model.load_coarser_flow(strip, coarse[coarse_start:coarse_start + count])
                coarse_start += count
                u0, v0 = model.upsample_strip(strip, *packet)
            gradient_x, gradient_y, inverse = model.tensor_strip(template, registers.lam)
            result = model.run_strip(strip, band, template, u0, v0, registers.lam, reach)
            for y in range(strip.height):
                templates += [template_word(strip, template, gradient_x, gradient_y, y, word) for word in range(8)]
                tensors += [tensor_word(strip, inverse, y, word) for word in range(16)]
            for u, v in result.flows:
                for y in range(strip.height):
                    iterations += [flow_word(strip, u, v, y, word) for word in range(8)]
            print(f"dump_core: level {level} strip {strip.index}: {strip.height} rows of {strip.width}", flush=True)

    arguments.output.mkdir(parents=True, exist_ok=True)
    for name, words in (("tmpl.hex", templates), ("tens.hex", tensors), ("iter.hex", iterations)):
        with open(arguments.output / name, "w") as stream:
            stream.write("".join(f"{word:064x}\n" for word in words))
    print(f"dump_core: wrote {arguments.output}", flush=True)


if __name__ == "__main__":
    main()
