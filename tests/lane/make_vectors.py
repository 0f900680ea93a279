#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import lane_vectors as V
import smx_model as M

SCALE_ONE = 0x3F80
CAP_RESET = 0x41F0
CAP_MAX = 0x427F


# ROW SUM CASES
def random_prob(generator):
    """An E4M3 code of at most 1.0."""
    if generator.random() < 0.2:
        return generator.choice([0x00, 0x01, 0x07, 0x08, 0x37, 0x38])
    return generator.randint(0x00, 0x38)


def random_rescale(generator):
    """A BF16 code in (0, 1], or zero."""
    kind = generator.random()
    if kind < 0.1:
        return 0x0000
    if kind < 0.3:
        return 0x3F80
    if kind < 0.35:
        return generator.choice([0x0080, 0x0081, 0x00FF, 0x3F7F])
    return (generator.randint(0x60, 0x7E) << 7) | generator.getrandbits(7)


def sum_lines(count, generator):
    """Blocks of 16 probabilities with their rescale factor, and the FP32 sum at each pass end."""
    lines = ["# rescale last prob0..prob15 sum"]
    written = 0
    while written < count:
        blocks = generator.choice([1, 1, 2, 3, 5, 16, generator.randint(1, 40)])
        row_sum = 0
        for block in range(blocks):
            rescale = 0x0000 if block == 0 else random_rescale(generator)
            if generator.random() < 0.1:
                probs = [M.FP8_ONE] * 16
            else:
                probs = [random_prob(generator) for _ in range(16)]
            block_sum = sum(M.fp8_units(code) for code in probs)
            row_sum = M.row_sum_step(row_sum, rescale, block_sum)
            last = block == blocks - 1
            expected = M.fp32_from_fixed(row_sum, -M.LSF) if last else 0
            fields = [f"{rescale:04x}", f"{int(last)}"] + [f"{code:02x}" for code in probs] + [f"{expected:08x}"]
            lines.append(" ".join(fields))
            written += 1
    return lines


# EXHAUSTIVE SWEEPS
def sweep_files(prefix):
    """Every magnitude of |x| through the fill chain, every clamped difference and every rescale delta."""
    width = M.W.MAGNITUDE_INTEGER + M.XF
    lines = [V.header(V.LANE_FIELDS)]
    for magnitude in range(2 ** width):
        score = M.fp32_code(magnitude * 2.0 ** -M.XF)
        if magnitude & 1:
            score |= 0x80000000
        cap = (V.CAP_MAX, V.CAP_RESET, 0x3F80, 0x4000)[(magnitude >> 1) & 3]
        trace = M.lane_trace(score, V.SCALE_ONE, cap)
        values = {"score": score, "scale": V.SCALE_ONE, "cap": cap, **trace}
        lines.append(" ".join(V.hex_field(values[name], bits) for name, bits in V.LANE_FIELDS))
    with open(f"{prefix}_lane.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    lines = [V.header(V.EXP_FIELDS)]
    for difference in range(M.DMIN - 64, 1):
        values = {"d": difference, **M.exp_trace(difference)}
        lines.append(" ".join(V.hex_field(values[name], bits) for name, bits in V.EXP_FIELDS))
    with open(f"{prefix}_exp.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    lines = [V.header(V.RESCALE_FIELDS)]
    for delta in range(-65535, 1):
        trace = M.rescale_trace(delta)
        lines.append(" ".join(V.hex_field(trace[name], bits) for name, bits in V.RESCALE_FIELDS))
    with open(f"{prefix}_rescale.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote sweeps of {2 ** width} magnitudes, {1 - M.DMIN + 64} differences and 65536 deltas to {prefix}_*.txt")


# TILE STREAM
def random_score(generator, spread):
    kind = generator.random()
    if kind < 0.02:
        return generator.choice([0x7FC00000, 0xFF800000, 0x7F800000, 0x00000000, 0x80000001])
    if kind < 0.05:
        return generator.getrandbits(32)
    return M.fp32_code(generator.uniform(-spread, spread))


def tile_pass(generator, key_len, lanes, scale, cap, shape):
    blocks = (key_len + 15) // 16
    scores = []
    for _ in range(lanes):
        if shape == "equal":
            row = [M.fp32_code(1.0)] * (16 * blocks)
        elif shape == "rising":
            row = [M.fp32_code(column / 4.0 - 4.0) for column in range(16 * blocks)]
        else:
            spread = generator.choice([0.5, 4.0, 40.0, 400.0])
            row = [random_score(generator, spread) for _ in range(16 * blocks)]
        scores.append(row)
    result = M.run_pass(scores, key_len, scale, cap)
    return scores, result


def tile_files(prefix, lanes, key_lens, seed, change_config):
    generator = random.Random(seed)
    stream = []
    probs = []
    stats = []
    configs = [(SCALE_ONE, CAP_RESET), (0x3E80, CAP_MAX), (0x3D00, 0x4100)]
    config_index = 0
    for number, key_len in enumerate(key_lens):
        if change_config and number > 0 and number % 3 == 0:
            config_index = (config_index + 1) % len(configs)
            drain = 1
        else:
            drain = 0
        scale, cap = configs[config_index]
        shape = ["random", "equal", "rising", "random"][number % 4]
        scores, result = tile_pass(generator, key_len, lanes, scale, cap, shape)
        blocks = (key_len + 15) // 16
        for column in range(16 * blocks):
            block = column // 16
            fields = [
                str(drain if column == 0 else 0),
                f"{column % 16:x}",
                str(int(column >= key_len)),
                str(int(block == 0)),
                str(int(block == blocks - 1)),
                f"{scale:04x}",
                f"{cap:04x}",
            ] + [f"{scores[lane][column]:08x}" for lane in range(lanes)]
            stream.append(" ".join(fields))
            probs.append(" ".join([str(int(column == 0)), str(int(column == 16 * blocks - 1))]
                                  + [f"{code:02x}" for code in result["prob"][column]]))
        for block in range(blocks):
            stats.append(" ".join(["0"] + [f"{code:04x}" for code in result["rescale"][block]]))
        stats.append(" ".join(["1"] + [f"{code >> 16:04x}" for code in result["sum"]]))
        stats.append(" ".join(["2"] + [f"{code & 0xFFFF:04x}" for code in result["sum"]]))
    for name, lines in (("stream", stream), ("prob", probs), ("stat", stats)):
        with open(f"{prefix}_{name}.txt", "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(key_lens)} passes, {len(stream)} beats to {prefix}_*.txt")


# MASKED COLUMNS
NAN = 0x7FC00000
POS_INF = 0x7F800000

# Column 0 of a block reaches the output register 19 cycles without stall
# after the block's column 15 was in the input register, and the sum halves
# follow the last column of a pass by 4 and 5 cycles.
DRAIN_LATENCY = 19
SUM_HIGH_DELAY = 4
SUM_LOW_DELAY = 5

# Without stall, the low sum word of a last block is loaded 54 - p cycles
# after its column p was first offered, so stalls run to offset 56 - p.
LAST_OFFSET = 56
STALL_LENGTHS = (1, 3)
ROLES = ("one", "first", "middle", "last")


def score_for(capped, scale, cap):
    """FP32 score whose capped value is near the wanted one."""
    ratio = max(min(capped / M.bf16_value(cap), 0.999), -0.999)
    return M.fp32_code(math.atanh(ratio) / M.bf16_value(scale))


class MaskedStream:
    """Passes with masked columns, idle cycles and stalls tied to beats.

    Every item is a beat or a run of idle cycles. A stall event (offset,
    length) on a beat raises stall_in for length cycles from offset cycles
    after the cycle in which the beat is first offered (-1 is the cycle
    before it)."""

    def __init__(self, lanes, scale, cap, seed):
        self.lanes = lanes
        self.scale = scale
        self.cap = cap
        self.generator = random.Random(seed)
        self.items = []
        self.passes = 0

    def idle(self, count):
        if count > 0:
            self.items.append(("idle", count, []))

    def masked_score(self, top):
        kind = self.generator.randrange(7)
        if kind == 0:
            return POS_INF
        if kind == 1:
            return NAN
        if kind == 2:
            return self.generator.getrandbits(32)
        offset = (0.5, 0.0, -0.7, 3.0)[kind - 3]
        return score_for(top + offset, self.scale, self.cap)

    def add_pass(self, masks, events=None, idle=None):
        """masks: the masked columns of each block; events and idle: keyed by (block, column)."""
        events = events or {}
        idle = idle or {}
        # Consecutive passes sit at different levels, so a maximum or a sum
        # carried over a boundary shows in every word of the next pass.
        level = 3.0 if self.passes % 2 == 0 else -3.0
        self.passes += 1
        blocks = len(masks)
        for block, masked in enumerate(masks):
            centre = level + self.generator.uniform(-1.5, 1.5)
            for column in range(16):
                self.idle(idle.get((block, column), 0))
                scores = []
                for _ in range(self.lanes):
                    if column in masked:
                        scores.append(self.masked_score(centre + 2.5))
                    else:
                        scores.append(score_for(centre + self.generator.uniform(-2.5, 2.5), self.scale, self.cap))
                beat = {"column": column, "mask": int(column in masked), "first": int(block == 0),
                        "last": int(block == blocks - 1), "scale": self.scale, "cap": self.cap, "scores": scores}
                self.items.append(("beat", beat, events.get((block, column), [])))

    def beats(self):
        return [item[1] for item in self.items if item[0] == "beat"]


def last_live(takes):
    return takes[-1] + DRAIN_LATENCY + 15 + SUM_LOW_DELAY if takes else 0


def schedule(stream, tail):
    """Inputs of every cycle, and the live edge of every beat taken.

    An edge is live when stall_in was low in the cycle before it, and a beat
    is taken at a live edge. last_edge[n] is the last cycle whose edge count
    is n, after which a word loaded at live edge n is presented."""
    stall = set()
    inputs = []
    takes = []
    last_edge = [-1]
    live = 0
    position = 0
    idle_left = 0

    def start(index, cycle):
        nonlocal idle_left
        if index >= len(stream.items):
            return
        kind, payload, events = stream.items[index]
        if kind == "idle":
            idle_left = payload
            return
        for offset, length in events:
            assert offset >= -1 and cycle + offset >= len(inputs), "a stall event lies in the past"
            stall.update(range(cycle + offset, cycle + offset + length))

    start(0, 0)
    cycle = 0
    while position < len(stream.items) or live < last_live(takes) + tail:
        frozen = (cycle - 1) in stall
        if not frozen:
            live += 1
            last_edge.append(cycle)
        else:
            last_edge[live] = cycle
        item = stream.items[position] if position < len(stream.items) else ("idle", 0, [])
        if item[0] == "beat":
            beat = item[1]
            fields = (1, beat["column"], beat["mask"], beat["first"], beat["last"], beat["scores"])
            if not frozen:
                takes.append(live)
                position += 1
                start(position, cycle + 1)
        else:
            generator = stream.generator
            fields = (0, generator.randrange(16), generator.randrange(2), generator.randrange(2), generator.randrange(2),
                      [generator.getrandbits(32) for _ in range(stream.lanes)])
            if position < len(stream.items):
                idle_left -= 1
                if idle_left == 0:
                    position += 1
                    start(position, cycle + 1)
        inputs.append((int(cycle in stall),) + fields)
        cycle += 1
    assert not any(index >= len(inputs) for index in stall), "a stall runs past the end"
    return inputs, takes, last_edge


def model_result(beats, lanes, leak):
    if leak is not None:
        # Fault option: one masked beat counts as unmasked in the expected streams.
        masked = [index for index, beat in enumerate(beats) if beat["mask"]]
        beats = [dict(beat) for beat in beats]
        beats[masked[leak % len(masked)]]["mask"] = 0
    return M.tile_stream(beats, lanes)


def expected_cycles(stream, takes, last_edge, leak):
    """Probability beats and statistics words by the cycle in which they are presented."""
    beats = stream.beats()
    result = model_result(beats, stream.lanes, leak)
    probs = iter(result["prob"])
    stats = iter(result["stat"])
    prob_at, stat_at = {}, {}
    sum_low = None
    for block in range(len(beats) // 16):
        close = takes[16 * block + 15]
        column0 = close + DRAIN_LATENCY
        for column in range(16):
            prob_at[last_edge[column0 + column]] = next(probs)
        rescale = column0
        if beats[16 * block]["first"] and sum_low is not None and sum_low >= column0:
            rescale = sum_low + 1
        stat_at[last_edge[rescale]] = next(stats)
        if beats[16 * block]["last"]:
            sum_low = column0 + 15 + SUM_LOW_DELAY
            stat_at[last_edge[column0 + 15 + SUM_HIGH_DELAY]] = next(stats)
            stat_at[last_edge[sum_low]] = next(stats)
    assert next(probs, None) is None and next(stats, None) is None
    assert len(prob_at) == len(result["prob"]) and len(stat_at) == len(result["stat"]), "two words in one cycle"
    return prob_at, stat_at


def write_replay(path, stream, tail=40, leak=None):
    inputs, takes, last_edge = schedule(stream, tail)
    prob_at, stat_at = expected_cycles(stream, takes, last_edge, leak)
    lines = [f"{stream.lanes} {len(inputs)}"]
    for cycle, (stall, valid, column, mask, first, last, scores) in enumerate(inputs):
        fields = [stall, valid, f"{column:x}", mask, first, last, f"{stream.scale:04x}", f"{stream.cap:04x}"]
        fields += [f"{score:08x}" for score in scores]
        if cycle in prob_at:
            prob_first, prob_last, codes = prob_at[cycle]
            fields += [1, prob_first, prob_last] + [f"{code:02x}" for code in codes]
        else:
            fields += [0, 0, 0] + ["00"] * stream.lanes
        if cycle in stat_at:
            kind, words = stat_at[cycle]
            fields += [1, kind] + [f"{word:04x}" for word in words]
        else:
            fields += [0, 0] + ["0000"] * stream.lanes
        lines.append(" ".join(str(field) for field in fields))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    stalled = sum(line[0] for line in inputs)
    masked = sum(beat["mask"] for beat in stream.beats())
    print(f"wrote {len(inputs)} cycles, {len(takes)} beats ({masked} masked), {stalled} stall cycles, "
          f"{len(prob_at)} probability beats and {len(stat_at)} statistics words to {path}")


def write_stream(prefix, stream, leak=None):
    """The same beats as stream, probability and statistics files for the random stall runs."""
    beats = stream.beats()
    result = model_result(beats, stream.lanes, leak)
    lines = [" ".join(["0", f"{beat['column']:x}", str(beat["mask"]), str(beat["first"]), str(beat["last"]),
                       f"{beat['scale']:04x}", f"{beat['cap']:04x}"] + [f"{score:08x}" for score in beat["scores"]])
             for beat in beats]
    probs = [" ".join([str(first), str(last)] + [f"{code:02x}" for code in codes]) for first, last, codes in result["prob"]]
    stats = [" ".join([str(kind)] + [f"{word:04x}" for word in words]) for kind, words in result["stat"]]
    for name, content in (("stream", lines), ("prob", probs), ("stat", stats)):
        with open(f"{prefix}_{name}.txt", "w") as handle:
            handle.write("\n".join(content) + "\n")


def role_scene(stream, role, masked, events=None, idle=None):
    """Four blocks with the masked columns in the second; events and idle keyed by column."""
    events = events or {}
    idle = idle or {}
    if role == "one":
        layout, place = ([1, 1, 2], (1, 0))
    elif role == "first":
        layout, place = ([1, 3], (1, 0))
    elif role == "middle":
        layout, place = ([3, 1], (0, 1))
    else:
        layout, place = ([2, 2], (0, 1))
    for number, blocks in enumerate(layout):
        masks = [set() for _ in range(blocks)]
        if number == place[0]:
            masks[place[1]] = set(masked)
            stream.add_pass(masks, {(place[1], column): value for column, value in events.items()},
                            {(place[1], column): value for column, value in idle.items()})
        else:
            stream.add_pass(masks)


def masked_plain(lanes, seed):
    """Every masked position in every block role, tails, pass boundaries and random masks, without stall."""
    stream = MaskedStream(lanes, SCALE_ONE, CAP_RESET, seed)
    for position in range(16):
        for number, role in enumerate(ROLES):
            idle = {position: number % 3, (position + 1) % 16: (number + 1) % 3} if number else {}
            role_scene(stream, role, {position}, idle=idle)
    # tails from every column, then a pass whose column 0 is masked, with 0 to 7 idle cycles between
    for start in range(16):
        stream.add_pass([set(), set(range(start, 16))])
        stream.idle(start % 8)
        stream.add_pass([{0}, set()])
        stream.idle((start + 3) % 8)
    stream.add_pass([set(range(16))])
    stream.add_pass([set(range(16)), set(range(16))])
    stream.add_pass([set(range(16)), set(), {15}])
    generator = random.Random(seed + 1)
    for blocks in (1, 3, 2, 1, 4, 1, 2, 3, 1, 2):
        stream.add_pass([{column for column in range(16) if generator.random() < 0.3} for _ in range(blocks)])
        stream.idle(generator.randrange(8))
    stream.add_pass([set()])
    return stream


def masked_stall(lanes, seed):
    """One masked column at every position, with a stall from every offset of its way through the tile."""
    stream = MaskedStream(lanes, 0x3E80, CAP_MAX, seed)
    count = 0
    for length in STALL_LENGTHS:
        for position in range(16):
            for offset in range(-1, LAST_OFFSET - position + 1):
                roles = ROLES if offset <= 1 else (ROLES[count % 4],)
                for role in roles:
                    role_scene(stream, role, {position}, events={position: [(offset, length)]})
                    count += 1
    stream.add_pass([set()])
    return stream


def masked_tail(lanes, seed):
    """A last block masked from every column on, and the masked column 0 of the next pass, with stalls."""
    stream = MaskedStream(lanes, SCALE_ONE, CAP_RESET, seed)
    stream.add_pass([set()])
    for length in STALL_LENGTHS:
        for start in range(16):
            for offset in range(-1, LAST_OFFSET - start + 1):
                stream.add_pass([set(), set(range(start, 16))], events={(1, start): [(offset, length)]})
                stream.add_pass([{0}, set()])
    stream.add_pass([set()])
    return stream


MASKED_KINDS = {"masked": masked_plain, "masked_stall": masked_stall, "masked_tail": masked_tail}


def main():
    parser = argparse.ArgumentParser(description="Row sum vectors and tile streams from the reference model.")
    parser.add_argument("--kind", choices=("sum", "tile", "sweep") + tuple(MASKED_KINDS), required=True)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=1)
    parser.add_argument("--key-lens", default="1,16,17,40,1,1,33,16,64,5,100,17")
    parser.add_argument("--change-config", action="store_true")
    parser.add_argument("--leak", type=int, help="count this masked beat as unmasked in the expected streams")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.kind == "sum":
        lines = sum_lines(arguments.count, random.Random(arguments.seed))
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"wrote {len(lines) - 1} row sum blocks to {arguments.out}")
    elif arguments.kind == "sweep":
        sweep_files(arguments.out)
    elif arguments.kind in MASKED_KINDS:
        stream = MASKED_KINDS[arguments.kind](arguments.lanes, arguments.seed)
        write_replay(f"{arguments.out}_replay.txt", stream, leak=arguments.leak)
        if arguments.kind == "masked":
            write_stream(arguments.out, stream, arguments.leak)
    else:
        key_lens = [int(value) for value in arguments.key_lens.split(",")]
        tile_files(arguments.out, arguments.lanes, key_lens, arguments.seed, arguments.change_config)


if __name__ == "__main__":
    main()
