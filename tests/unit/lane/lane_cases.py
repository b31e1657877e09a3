#!/usr/bin/env python3
# Lane bench cases

import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ofe_model as model  # noqa: E402

PIXEL_SLOTS = 66
WINDOW_ROWS = 16
SLOTS = 32
RESET_CYCLES = 4

# cycles after the pixel slot t0
TEMPLATE_DELAY = 6
TENSOR_DELAY = 10
OLD_FLOW_DELAY = 12
RESULT_DELAY = 15
MISS_DELAY = 3


@dataclass
class StripPlan:
    height: int
    width: int
    reach: int
    x0: int
    ox: int
    oy: int
    gap_chance: float = 0.0
    tensor_mix: str = "mixed"


@dataclass
class Stream:
    lane: int
    iteration_set: int
    iteration: int
    u: np.ndarray = None
    v: np.ndarray = None
    template: np.ndarray = None
    gradient_x: np.ndarray = None
    gradient_y: np.ndarray = None
    inverse: list = None
    expected: dict = field(default_factory=dict)
    misses: set = field(default_factory=set)


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def flow_word(u, v):
    return to_unsigned(v, 16) << 16 | to_unsigned(u, 16)


def template_word(t, gx, gy):
    return to_unsigned(gy, 11) << 21 | to_unsigned(gx, 11) << 10 | to_unsigned(t, 10)


# Per-pixel data

def sample_flow(rng, dx, dy, reach):
    choice = rng.random()
    hx = rng.randint(-reach, reach)
    hy = rng.randint(-2, 2)
    fx = rng.randint(0, 31)
    fy = rng.randint(0, 31)
    if choice < 0.08:
        hx = rng.choice((-reach - 1, reach + 1))
    elif choice < 0.14:
        hy = rng.choice((-3, 3))
    elif choice < 0.18:
        return rng.randint(-32768, 32767), rng.randint(-32768, 32767)
    elif choice < 0.24:
        hx = rng.choice((-reach, reach))
        fx = 31
    u = 32 * (dx + hx) + fx
    v = 32 * (dy + hy) + fy
    return model.saturate(u, 16), model.saturate(v, 16)


def sample_inverse(rng, mix):
    choice = rng.random()
    if mix == "extreme" or choice < 0.15:
        return (rng.randint(-(1 << 17), (1 << 17) - 1), rng.randint(-(1 << 17), (1 << 17) - 1),
                rng.randint(-(1 << 17), (1 << 17) - 1), rng.randint(-2, 53))
    if choice < 0.35:
        # small shifts, where rounding ties are frequent
        return (rng.randint(-64, 64), rng.randint(-64, 64), rng.randint(-64, 64), rng.randint(8, 12))
    sxx = rng.randint(0, 408800) >> rng.randint(0, 18)
    syy = rng.randint(0, 408800) >> rng.randint(0, 18)
    bound = int((sxx * syy) ** 0.5)
    sxy = rng.randint(-bound, bound)
    lam = rng.choice((0, 1, 16, 64, 1024, 65535))
    return model.tensor_inverse(sxx, sxy, syy, lam)


def sample_gradient(rng):
    if rng.random() < 0.1:
        return rng.choice((-1023, 1023))
    return rng.randint(-1023, 1023)


# Schedules

def plan_passes(rng, lanes, strips):
    """Pass starts, pixel slots and fill cycles, back to back as the pass length allows."""
    passes = []
    cycle = RESET_CYCLES
    last_slot = -1
    for strip_index, plan in enumerate(strips):
        reach = plan.reach
        slot_delay = 2 * reach + 1
        for pass_index in range(plan.height + model.DRAIN_PASSES):
            # a change of reach between strips must not move a slot onto the pass before
            start = max(cycle, last_slot + 1 - slot_delay)
            if lanes == 4:
                slots = [(start + slot_delay + x, x, 0) for x in range(PIXEL_SLOTS)]
                fill_cycles = [start + column + reach for column in range(-reach, 65 + reach)]
                length = max(65 + 2 * reach, 66)
            else:
                slots = [(start + slot_delay + 2 * x + iteration_set, x, iteration_set)
                         for x in range(64) for iteration_set in range(2)]
                fill_cycles = None
                length = 128 + max(0, 4 * reach - 28)
            passes.append({"strip": strip_index, "index": pass_index, "start": start, "reach": reach,
                           "slots": slots, "fills": fill_cycles})
            last_slot = max(t0 for t0, _, _ in slots)
            cycle = start + length
            if rng.random() < plan.gap_chance:
                cycle += rng.randint(1, 9)
    if lanes == 2:
        fill_greedy(passes)
    return passes, cycle


def fill_greedy(passes):
    """Place every fill as early as the ring allows and check that each read finds its column."""
    order = []
    first_read = {}
    last_read = {}
    for number, record in enumerate(passes):
        reach = record["reach"]
        record["fills"] = []
        for column in range(-reach, 65 + reach):
            order.append((number, column))
        for t0, x, _ in record["slots"]:
            for column in range(x - reach, x + reach + 2):
                key = (number, column)
                first_read[key] = min(first_read.get(key, t0), t0)
                last_read[key] = max(last_read.get(key, t0 + 1), t0 + 1)

    previous = passes[0]["start"] - 1
    for position, key in enumerate(order):
        cycle = previous + 1
        if position >= SLOTS:
            # a slot may be rewritten at the edge that ends its last read
            cycle = max(cycle, last_read.get(order[position - SLOTS], 0))
        if key in first_read and cycle > first_read[key]:
            raise ValueError(f"fill of pass {key[0]} column {key[1]} at {cycle} misses its read at {first_read[key]}")
        passes[key[0]]["fills"].append(cycle)
        previous = cycle


def check_reads(passes, first_slot):
    """Check that every product slot finds each column it may need in the file at its read."""
    writes = sorted((cycle, number, column)
                    for number, record in enumerate(passes)
                    for column, cycle in zip(range(-record["reach"], 65 + record["reach"]), record["fills"]))
    history = {}
    for index, (cycle, number, column) in enumerate(writes):
        history.setdefault((first_slot + index) % SLOTS, []).append((cycle, (number, column)))
    where = {(number, column): (first_slot + index) % SLOTS for index, (_, number, column) in enumerate(writes)}
    for number, record in enumerate(passes):
        reach = record["reach"]
        for t0, x, _ in record["slots"]:
            if x >= 64:
                continue
            for column in range(x - reach, x + reach + 2):
                # the read sees every write made at or before the edge that ends cycle t0
                seen = [key for cycle, key in history[where[(number, column)]] if cycle <= t0]
                if not seen or seen[-1] != (number, column):
                    raise ValueError(f"pass {number} slot {x} at {t0} does not find column {column}")


# Case

def build_case(path, lanes, seed, strips):
    rng = random.Random(seed)
    sets = 4 // lanes
    passes, cycle = plan_passes(rng, lanes, strips)
    fills = {}
    fill_counter = rng.randint(0, SLOTS - 1)
    check_reads(passes, fill_counter)
    strip_data = []

    for strip_index, plan in enumerate(strips):
        strip = model.Strip(0, 0, plan.x0, plan.width, plan.height, plan.ox, plan.oy)
        band = np.array([[rng.randint(0, 1023) for _ in range(model.BAND_WIDTH)]
                         for _ in range(plan.height + model.PAIRS_BEYOND_HEIGHT)], dtype=np.int64)
        offsets = [(rng.randint(plan.reach - 32, 31 - plan.reach), rng.randint(-10, 11))
                   for _ in range(plan.height + model.DRAIN_PASSES)]

        # window columns into the ring of slots
        for record in (record for record in passes if record["strip"] == strip_index):
            dxc, dyc = offsets[record["index"]]
            rf_base = fill_counter
            for column, fill_cycle in zip(range(-plan.reach, 65 + plan.reach), record["fills"]):
                data = 0
                for row in range(WINDOW_ROWS):
                    data |= int(band[record["index"] + 10 + dyc + row, dxc + column + 32]) << (10 * row)
                assert fill_cycle not in fills
                fills[fill_cycle] = ((rf_base + column + plan.reach) % SLOTS, data)
            fill_counter = (fill_counter + 65 + 2 * plan.reach) % SLOTS
            record["params"] = {"rows": plan.height, "width": plan.width, "x0": plan.x0,
                                "dx": dxc + plan.ox, "dy": dyc + plan.oy, "reach": plan.reach,
                                "rf_base": rf_base}

        # lane data, expected products and updates
        streams = {}
        for lane in range(lanes):
            for iteration_set in range(sets):
                stream = Stream(lane, iteration_set, lane + lanes * iteration_set)
                shape = (plan.height, plan.width)
                stream.u = np.zeros(shape, dtype=np.int64)
                stream.v = np.zeros(shape, dtype=np.int64)
                stream.template = np.zeros(shape, dtype=np.int64)
                stream.gradient_x = np.zeros(shape, dtype=np.int64)
                stream.gradient_y = np.zeros(shape, dtype=np.int64)
                stream.inverse = [[None] * plan.width for _ in range(plan.height)]
                px = np.zeros(shape, dtype=np.int64)
                py = np.zeros(shape, dtype=np.int64)
                for y in range(plan.height):
                    dxc, dyc = offsets[y + model.LANE_ROW_STEP * stream.iteration]
                    dx, dy = dxc + plan.ox, dyc + plan.oy
                    for x in range(plan.width):
                        u, v = sample_flow(rng, dx, dy, plan.reach)
                        stream.u[y, x], stream.v[y, x] = u, v
                        stream.template[y, x] = rng.randint(0, 1023)
                        stream.gradient_x[y, x] = sample_gradient(rng)
                        stream.gradient_y[y, x] = sample_gradient(rng)
                        stream.inverse[y][x] = sample_inverse(rng, plan.tensor_mix)
                        px[y, x], py[y, x], beyond = model.lane_products(
                            band, strip, x, y, u, v, int(stream.template[y, x]),
                            int(stream.gradient_x[y, x]), int(stream.gradient_y[y, x]), (dx, dy), plan.reach)
                        if beyond:
                            stream.misses.add((x, y))
                bx, by = model.window_sum(px), model.window_sum(py)
                for y in range(plan.height):
                    for x in range(plan.width):
                        stream.expected[(x, y)] = model.update_flow(
                            int(stream.u[y, x]), int(stream.v[y, x]), stream.inverse[y][x],
                            int(bx[y, x]), int(by[y, x]))
                streams[(lane, iteration_set)] = stream
        strip_data.append((plan, streams))

    # a last pass of slots 0 and 1 completes the final columns with two lanes
    flush = None
    if lanes == 2:
        last_slot = max(t0 for t0, _, _ in passes[-1]["slots"])
        flush = [(last_slot + 1 + 2 * x + s, x, s) for x in range(2) for s in range(2)]
        cycle = last_slot + 5

    cycles = [{"lanes": [dict() for _ in range(lanes)]} for _ in range(cycle + RESULT_DELAY + 4)]
    for index in range(RESET_CYCLES):
        cycles[index]["rst"] = 1
    for fill_cycle, (slot, data) in fills.items():
        cycles[fill_cycle]["fill"] = (slot, data)

    counts = {"updates": 0, "misses": 0}
    previous = None
    for record in passes:
        plan, streams = strip_data[record["strip"]]
        pass_index = record["index"]
        for t0, x, iteration_set in record["slots"]:
            entry = cycles[t0]
            entry["pixel"] = (x, iteration_set, x == 0 and iteration_set == 0)
            if x == 0 and iteration_set == 0:
                entry["params"] = record["params"]
            for lane in range(lanes):
                stream = streams[(lane, iteration_set)]
                lane_entry = entry["lanes"][lane]
                lane_entry["row_y"] = pass_index - model.LANE_ROW_STEP * lane
                y = pass_index - model.LANE_ROW_STEP * stream.iteration

                # product pixel
                if 0 <= y < plan.height and x < plan.width:
                    lane_entry["flow"] = flow_word(int(stream.u[y, x]), int(stream.v[y, x]))
                    cycles[t0 + TEMPLATE_DELAY]["lanes"][lane]["tmpl"] = template_word(
                        int(stream.template[y, x]), int(stream.gradient_x[y, x]), int(stream.gradient_y[y, x]))
                    if (x, y) in stream.misses:
                        cycles[t0 + MISS_DELAY]["lanes"][lane]["miss"] = 1
                        counts["misses"] += 1

                # update pixel, two columns and two rows behind
                if x >= 2:
                    schedule_update(cycles, counts, t0, lane, iteration_set, (stream, plan, x - 2, y - 2))
                elif lanes == 2 and previous is not None:
                    before, before_plan, before_row = previous[(lane, iteration_set)]
                    schedule_update(cycles, counts, t0, lane, iteration_set, (before, before_plan, x + 62, before_row - 2))
        previous = {key: (stream, plan, pass_index - model.LANE_ROW_STEP * stream.iteration)
                    for key, stream in streams.items()}

    if flush is not None:
        for t0, x, iteration_set in flush:
            entry = cycles[t0]
            entry["pixel"] = (x, iteration_set, x == 0 and iteration_set == 0)
            if x == 0 and iteration_set == 0:
                entry["params"] = {"rows": 1, "width": 64, "x0": 0, "dx": 0, "dy": 0, "reach": 2, "rf_base": 0}
            for lane in range(lanes):
                entry["lanes"][lane]["row_y"] = -100
                before, before_plan, before_row = previous[(lane, iteration_set)]
                schedule_update(cycles, counts, t0, lane, iteration_set, (before, before_plan, x + 62, before_row - 2))

    write_case(path, rng, cycles, lanes, counts["updates"], counts["misses"])
    return len(cycles), counts["updates"], counts["misses"]


def is_inside(target):
    stream, plan, x, y = target
    return 0 <= y < plan.height and 0 <= x < plan.width


def schedule_update(cycles, counts, t0, lane, iteration_set, target):
    stream, plan, x, y = target
    if not is_inside(target):
        return
    counts["updates"] += 1
    cycles[t0 + TENSOR_DELAY]["lanes"][lane]["tens"] = model.tensor_word(stream.inverse[y][x])
    cycles[t0 + OLD_FLOW_DELAY]["lanes"][lane]["old"] = flow_word(int(stream.u[y, x]), int(stream.v[y, x]))
    u_new, v_new, saturated = stream.expected[(x, y)]
    cycles[t0 + RESULT_DELAY]["lanes"][lane]["update"] = (iteration_set, x, flow_word(u_new, v_new), int(saturated))


def write_case(path, rng, cycles, lanes, expected_updates, expected_misses):
    def noise(width):
        return rng.getrandbits(width)

    lines = [f"{len(cycles)} {expected_updates} {expected_misses}"]
    for index in range(len(cycles)):
        entry = cycles[index]
        fields = [entry.get("rst", 0)]
        if "fill" in entry:
            slot, data = entry["fill"]
            fields += [1, slot, data]
        else:
            fields += [0, noise(5), noise(160)]
        if "pixel" in entry:
            x, iteration_set, start = entry["pixel"]
            fields += [1, int(start), x, iteration_set]
        else:
            fields += [0, noise(1), noise(7), noise(1)]
        params = entry.get("params")
        if params:
            fields += [params["rows"], params["width"], params["x0"], to_unsigned(params["dx"], 13),
                       to_unsigned(params["dy"], 13), params["reach"], params["rf_base"]]
        else:
            fields += [noise(13), noise(7), noise(12), noise(13), noise(13), noise(4), noise(5)]
        for lane in range(lanes):
            lane_entry = entry["lanes"][lane]
            fields.append(to_unsigned(lane_entry.get("row_y", rng.randint(-20, 200)), 14))
            fields.append(lane_entry.get("flow", noise(32)))
            fields.append(lane_entry.get("tmpl", noise(32)))
            fields.append(lane_entry.get("tens", noise(64)))
            fields.append(lane_entry.get("old", noise(32)))
            if "update" in lane_entry:
                iteration_set, x, word, saturated = lane_entry["update"]
                fields += [1, iteration_set, x, word, saturated]
            else:
                fields += [0, 0, 0, 0, 0]
            fields.append(lane_entry.get("miss", 0))
        lines.append(" ".join(f"{value:x}" for value in fields))
    Path(path).write_text("\n".join(lines) + "\n")


CASES = {
    4: [
        ("mixed", 11, [
            StripPlan(height=9, width=64, reach=2, x0=128, ox=5, oy=-3),
            StripPlan(height=6, width=32, reach=14, x0=448, ox=-20, oy=7, gap_chance=0.3),
            StripPlan(height=7, width=46, reach=0, x0=0, ox=0, oy=0),
            StripPlan(height=5, width=64, reach=7, x0=3968, ox=100, oy=-90, gap_chance=0.5),
        ]),
        ("extreme", 23, [
            StripPlan(height=8, width=64, reach=3, x0=64, ox=-128, oy=127, tensor_mix="extreme"),
            StripPlan(height=3, width=2, reach=1, x0=4032, ox=1, oy=-1, tensor_mix="extreme"),
        ]),
    ],
    2: [
        ("mixed", 31, [
            StripPlan(height=9, width=64, reach=2, x0=128, ox=5, oy=-3),
            StripPlan(height=6, width=32, reach=7, x0=448, ox=-20, oy=7, gap_chance=0.3),
            StripPlan(height=5, width=62, reach=10, x0=0, ox=0, oy=0, gap_chance=0.2),
        ]),
    ],
}


def main():
    import argparse
    parser = argparse.ArgumentParser(description="Write the lane bench cases.")
    parser.add_argument("--lanes", type=int, choices=(2, 4), required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, seed, strips in CASES[arguments.lanes]:
        path = arguments.out / f"{name}.txt"
        cycles, updates, misses = build_case(path, arguments.lanes, seed, strips)
        print(f"lane_cases: {path.name}: {cycles} cycles, {updates} updates, {misses} reach misses")


if __name__ == "__main__":
    main()
