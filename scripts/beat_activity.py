#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

KINDS = ("valid", "masked", "stalled", "idle")
CLOCKS = ("clk", "clk_fill", "clk_store0", "clk_store1", "clk_drain", "clk_stat")
LANES = 2
CAPPED_WIDTH = 16


class Fail(Exception):
    pass


# BEATS
# What each stage holds: its valid flag and its mask flag. A block-level
# register (swap, rescale, row sum) holds no column, so it is never masked.
BEATS = {
    "in": ("in_valid", "in_mask"),
    "swap": ("swap", "0"),
    "drain_counter": ("swap or s14_valid", "not swap and s14_valid and read_mask"),
    "s14": ("s14_valid", "read_mask"),
    "s18": ("s18_valid", "s18_masked"),
    "block": ("1", "0"),
    "stat": ("stat_active", "0"),
    "tile": ("tile_busy", "0"),
}
for stage in range(13):
    BEATS[f"s{stage:02d}"] = (f"s{stage:02d}_valid", f"bit(s{stage:02d}_beat, 2)")
for stage in (15, 16, 17):
    BEATS[f"s{stage}"] = (f"s{stage}_valid", f"bit(s{stage}_beat, 2)")
for stage in range(14, 19):
    BEATS[f"r{stage}"] = (f"s{stage}_rescale_valid", "0")


def fill_stage(stage):
    return f"s{stage:02d}"


def entries(name, enable, count=16):
    return [(f"{name}[{entry}]", enable.format(entry=entry)) for entry in range(count)]


# REGISTER GROUPS
# (section, group, scope, registers, clock, enable, beat). A register is a
# name or (name, enable); "name[N]" is an array entry or one bit of a vector.
# The enable is the RTL's load condition under its section clock; a register
# that assigns in every clocked cycle (reset or shift) has the enable 1.
LANE = "g_lane[{lane}].u_lane"
S12_COLUMN = "field(s12_beat, 6, 3)"
GROUPS = [
    ("lane input", "s00_score", LANE, ["s00_score"], "clk", "input_load", "in"),
    ("config", "config_scale, config_cap", "", ["config_scale", "config_cap"], "clk", "input_load", "in"),

    ("scale_convert", "s01_*", LANE + ".u_scale_convert",
     ["s01_product", "s01_exponent_sum", "s01_sign", "s01_special", "s01_zero"], "clk_fill", "s00_valid", "s00"),
    ("scale_convert", "s02_*", LANE + ".u_scale_convert",
     ["s02_magnitude", "s02_sign", "s02_saturated"], "clk_fill", "s01_valid", "s01"),

    ("tanh", "s03_*", LANE + ".u_tanh",
     ["s03_coeff_a", "s03_coeff_b", "s03_coeff_c", "s03_offset", "s03_sign", "s03_saturated"],
     "clk_fill", "s02_valid", "s02"),
    ("tanh", "s04_*", LANE + ".u_tanh",
     ["s04_product_a", "s04_product_c", "s04_coeff_b", "s04_sign", "s04_saturated"], "clk_fill", "s03_valid", "s03"),
    ("tanh", "s05_*", LANE + ".u_tanh",
     ["s05_numerator", "s05_denominator", "s05_sign", "s05_saturated"], "clk_fill", "s04_valid", "s04"),
    ("tanh", "s06_*", LANE + ".u_tanh", ["s06_numerator", "s06_sign", "s06_saturated"],
     "clk_fill", "s05_valid", "s05"),
    ("tanh", "s07_*", LANE + ".u_tanh", ["s07_numerator", "s07_sign", "s07_saturated"],
     "clk_fill", "s06_valid", "s06"),
    ("tanh", "s08_*", LANE + ".u_tanh", ["s08_numerator", "s08_sign", "s08_saturated"],
     "clk_fill", "s07_valid", "s07"),
    ("tanh", "s09_*", LANE + ".u_tanh",
     ["s09_quotient_low", "s09_quotient_high", "s09_sign", "s09_saturated"], "clk_fill", "s08_valid", "s08"),
    ("tanh", "s10_*", LANE + ".u_tanh", ["s10_quotient", "s10_sign"], "clk_fill", "s09_valid", "s09"),

    ("reciprocal", "s06_*", LANE + ".u_tanh.u_reciprocal", ["s06_seed", "s06_denominator"],
     "clk_fill", "s05_valid", "s05"),
    ("reciprocal", "s07_*", LANE + ".u_tanh.u_reciprocal", ["s07_newton_product", "s07_seed"],
     "clk_fill", "s06_valid", "s06"),
    ("reciprocal", "s08_*", LANE + ".u_tanh.u_reciprocal", ["s08_reciprocal_product"],
     "clk_fill", "s07_valid", "s07"),

    ("cap_round", "s11_*", LANE + ".u_cap_round", ["s11_cap_product", "s11_cap_shift", "s11_sign"],
     "clk_fill", "s10_valid", "s10"),
    ("cap_round", "s12_capped", LANE + ".u_cap_round", ["s12_capped"], "clk_fill", "s11_valid", "s11"),

    ("block_store", "store_half0", LANE + ".u_block_store",
     entries("store_half0", f"s12_valid and not fill_half and {S12_COLUMN} == {{entry}}"), "clk_store0", None, "s12"),
    ("block_store", "store_half1", LANE + ".u_block_store",
     entries("store_half1", f"s12_valid and fill_half and {S12_COLUMN} == {{entry}}"), "clk_store1", None, "s12"),
    ("block_store", "s13_block_max", LANE + ".u_block_store", ["s13_block_max"], "clk_fill",
     f"s12_valid and ({S12_COLUMN} == 0 or (not bit(s12_beat, 2)"
     f" and signed(own_s12_capped) > signed(own_s13_block_max)))", "s12"),
    ("block_store", "s14_max, s14_delta", LANE + ".u_block_store",
     [("s14_max", "swap and (swap_first or signed(own_s13_block_max) - signed(own_s14_max) > 0)"),
      ("s14_delta", "swap")], "clk_drain", None, "swap"),
    ("block_store", "s15_distance", LANE + ".u_block_store", ["s15_distance"], "clk_drain", "s14_valid", "s14"),

    ("exp_fp8", "s16_power", LANE + ".u_exp_fp8", ["s16_power"], "clk_drain", "s15_valid", "s15"),
    ("exp_fp8", "s17_*", LANE + ".u_exp_fp8", ["s17_value", "s17_integer"], "clk_drain", "s16_valid", "s16"),
    ("exp_fp8", "s18_prob", LANE + ".u_exp_fp8", ["s18_prob"], "clk_drain", "s17_valid", "s17"),

    ("rescale", "s15_rescale_product", LANE + ".u_rescale", ["s15_rescale_product"],
     "clk_drain", "s14_rescale_valid", "r14"),
    ("rescale", "s16_rescale_power", LANE + ".u_rescale", ["s16_rescale_power"],
     "clk_drain", "s15_rescale_valid", "r15"),
    ("rescale", "s17_rescale_*", LANE + ".u_rescale", ["s17_rescale_value", "s17_rescale_integer"],
     "clk_drain", "s16_rescale_valid", "r16"),
    ("rescale", "s18_rescale", LANE + ".u_rescale", ["s18_rescale"], "clk_drain", "s17_rescale_valid", "r17"),

    ("row_sum", "sum_block", LANE + ".u_row_sum", ["sum_block"], "clk_stat", "sum_accumulate", "s18"),
    ("row_sum", "sum_product*", LANE + ".u_row_sum", ["sum_product", "sum_product_shift", "sum_product_zero"],
     "clk_stat", "sum_product_load", "block"),
    ("row_sum", "sum_carried", LANE + ".u_row_sum", ["sum_carried"], "clk_stat", "sum_carry_load", "block"),
    ("row_sum", "sum_row", LANE + ".u_row_sum", ["sum_row"], "clk_stat", "sum_close", "block"),

    ("fp32_pack", "pack_*", LANE + ".u_row_sum.u_pack", ["pack_normal", "pack_exponent", "pack_zero"],
     "clk_stat", "sum_normalize", "block"),
    ("fp32_pack", "sum_fp32", LANE + ".u_row_sum.u_pack", ["sum_fp32"], "clk_stat", "sum_pack", "block"),

    ("lane output", "s19_prob", LANE, ["s19_prob"], "clk_drain", "s18_valid", "s18"),
    ("lane output", "s19_stat", LANE, ["s19_stat"], "clk_stat", "stat_load", "stat"),

    ("control", "stall_q, rst_q", "u_control", ["stall_q", "rst_q"], "clk", "1", "tile"),
    ("control", "gate_*_enable", "u_control",
     ["gate_fill_enable", "gate_store_enable", "gate_drain_enable", "gate_stat_enable"], "clk", "1", "tile"),
    ("control", "s19_*_offer", "u_control", ["s19_prob_offer", "s19_stat_offer"], "clk", "1", "tile"),
    ("control", "s00_valid, s00_beat", "u_control",
     [("s00_valid", "rst_q or not stall_q"), ("s00_beat", "input_load")], "clk", None, "in"),
    ("control", "fill valids s01-s13", "u_control",
     [(f"s{stage:02d}_valid", "1", fill_stage(stage - 1)) for stage in range(1, 14)], "clk_fill", None, None),
    ("control", "fill beats s01-s12", "u_control",
     [(f"s{stage:02d}_beat", f"s{stage - 1:02d}_valid", fill_stage(stage - 1)) for stage in range(1, 13)],
     "clk_fill", None, None),
    ("control", "s13_*", "u_control", ["s13_column", "s13_first_block", "s13_last_block", "s13_half"],
     "clk_fill", "s12_valid", "s12"),
    ("control", "fill_half", "u_control", ["fill_half"], "clk_fill",
     f"rst_q or (s12_valid and {S12_COLUMN} == 15)", "s12"),
    ("control", "store_mask_half0", "u_control",
     entries("store_mask_half0", f"s12_valid and not fill_half and {S12_COLUMN} == {{entry}}"), "clk_store0", None,
     "s12"),
    ("control", "store_mask_half1", "u_control",
     entries("store_mask_half1", f"s12_valid and fill_half and {S12_COLUMN} == {{entry}}"), "clk_store1", None,
     "s12"),
    ("control", "drain counter s14", "u_control", ["s14_valid", "s14_column"], "clk_drain",
     "rst_q or swap or s14_valid", "drain_counter"),
    ("control", "swap s14_*", "u_control", ["s14_half", "s14_first_block", "s14_last_block"],
     "clk_drain", "swap", "swap"),
    ("control", "drain valids s15-s19", "u_control",
     [("s15_valid", "1", "s14"), ("s16_valid", "1", "s15"), ("s17_valid", "1", "s16"), ("s18_valid", "1", "s17"),
      ("s19_prob_valid", "1", "s18")], "clk_drain", None, None),
    ("control", "drain beats s15-s18", "u_control",
     [("s15_beat", "s14_valid", "s14"), ("s16_beat", "s15_valid", "s15"), ("s17_beat", "s16_valid", "s16"),
      ("s18_column", "s17_valid", "s17"), ("s18_pass_first", "s17_valid", "s17"),
      ("s18_pass_last", "s17_valid", "s17")], "clk_drain", None, None),
    ("control", "s19_prob_first, s19_prob_last", "u_control", ["s19_prob_first", "s19_prob_last"],
     "clk_drain", "not rst_q and s18_valid", "s18"),
    ("control", "rescale valids s14-s18", "u_control",
     [("s14_rescale_valid", "1", "swap")]
     + [(f"s{stage}_rescale_valid", "1", f"r{stage - 1}") for stage in range(15, 19)], "clk_drain", None, None),
    ("control", "rescale flags s14-s18", "u_control",
     [(f"s14_rescale_{flag}", "swap", "swap") for flag in ("first", "last")]
     + [(f"s{stage}_rescale_{flag}", f"s{stage - 1}_rescale_valid", f"r{stage - 1}")
        for stage in range(15, 19) for flag in ("first", "last")], "clk_drain", None, None),
    ("control", "sum sequence sum_*_q", "u_control",
     ["sum_carry_q", "sum_close_q", "sum_final_q", "sum_normalize_q", "sum_pack_q", "sum_high_q", "sum_low_q"],
     "clk_stat", "1", "stat"),
    ("control", "statistics order", "u_control",
     [("stat_owed", "1"), ("stat_hold", "rst_q or rescale_wait or rescale_release"),
      ("stat_hold_last", "not rst_q and rescale_wait"), ("s19_stat_valid", "1"),
      ("s19_stat_kind", "rst_q or stat_load")], "clk_stat", None, "stat"),
]
# A masked beat still leaves its zero probability, the row sum's restart and
# the control's column and mask flags, which are read, so these groups stay
# out of the reach of an enable for masked beats.
MASKED_READ = {("exp_fp8", "s18_prob"), ("lane output", "s19_prob"), ("row_sum", "sum_block")} | {
    (section, group) for section, group, *_ in GROUPS if section == "control"}
# Signals that the script keeps itself: s18 carries no mask flag, so the
# mask of the beat in s18 is the one that s17 held when s18 loaded.
DERIVED = {"s18_masked"}
HELPERS = {"bit", "field", "signed"}


def bit(value, index):
    return (value >> index) & 1


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width=CAPPED_WIDTH):
    return value - (1 << width) if value >> (width - 1) & 1 else value


# VCD
def read_vcd(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Fail(f"cannot read {path}: {error}")
    scopes = []
    variables = {}
    widths = {}
    with handle:
        number = 0
        for line in handle:
            number += 1
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "$scope":
                scopes.append(tokens[2])
            elif tokens[0] == "$upscope":
                if not scopes:
                    raise Fail(f"{path}:{number}: $upscope outside a scope")
                scopes.pop()
            elif tokens[0] == "$var":
                if len(tokens) < 6 or tokens[-1] != "$end":
                    raise Fail(f"{path}:{number}: cannot read the line {line.strip()!r}")
                name = ".".join(scopes + [tokens[4]])
                variables.setdefault(name, tokens[3])
                widths[tokens[3]] = int(tokens[2])
            elif tokens[0] == "$enddefinitions":
                break
        else:
            raise Fail(f"{path}: no $enddefinitions line")
        return variables, widths, number, handle.readlines()


def changes(path, lines, first, widths):
    time = None
    block = []
    in_comment = False
    for offset, line in enumerate(lines):
        number = first + offset + 1
        text = line.strip()
        if not text:
            continue
        if in_comment:
            in_comment = not text.endswith("$end")
            continue
        head = text[0]
        if head == "#":
            if time is not None:
                yield time, block
            try:
                time = int(text[1:])
            except ValueError:
                raise Fail(f"{path}:{number}: cannot read the line {text!r}")
            block = []
        elif head in "01xzXZ" and len(text) > 1 and " " not in text:
            block.append((text[1:], text[0].lower()))
        elif head in "bB":
            parts = text[1:].split()
            if len(parts) != 2 or parts[1] not in widths or not re.fullmatch(r"[01xzXZ]+", parts[0]):
                raise Fail(f"{path}:{number}: cannot read the line {text!r}")
            block.append((parts[1], parts[0].lower()))
        elif text in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
            continue
        elif text.startswith("$comment"):
            in_comment = not text.endswith("$end")
        else:
            raise Fail(f"{path}:{number}: cannot read the line {text!r}")
        if time is None and head != "$":
            raise Fail(f"{path}:{number}: a value before the first timestamp")
    if time is not None:
        yield time, block


def pad(value, width):
    if len(value) < width:
        value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
    return value[-width:]


def flipped(was, now):
    return sum(1 for a, b in zip(was, now) if a != b and a in "01" and b in "01")


def number_of(value):
    return int(value.replace("x", "0").replace("z", "0"), 2)


# REGISTERS
class Register:
    def __init__(self, section, group, path, vcd_id, lsb, width, clock, enable, beat):
        self.section = section
        self.group = group
        self.path = path
        self.id = vcd_id
        self.lsb = lsb
        self.width = width
        self.clock = clock
        self.enable = enable
        self.beat = beat
        self.loads = collections.Counter()
        self.toggles = collections.Counter()
        self.held = {"masked": None, "idle": None}
        self.held_toggles = collections.Counter()


def compile_expression(text, where):
    try:
        code = compile(text, where, "eval")
    except SyntaxError as error:
        raise Fail(f"{where}: cannot compile {text!r}: {error}")
    return code


def build(variables, widths):
    registers = []
    names = {}
    control = "smx_tile_tb.dut.u_control."
    top = "smx_tile_tb.dut."

    def lookup(name, own):
        if name.startswith("own_"):
            full = own + name[4:]
        elif control + name in variables:
            full = control + name
        else:
            full = top + name
        if full not in variables:
            raise Fail(f"signal {name} is not in the dump (in {own if name.startswith('own_') else control} or {top})")
        return full

    expressions = {}

    def expression(text, own, where):
        code = compile_expression(text, where)
        for name in code.co_names:
            if name in HELPERS or name in DERIVED:
                continue
            full = lookup(name, own)
            if name.startswith("own_") and widths[variables[full]] != CAPPED_WIDTH:
                raise Fail(f"{full} is {widths[variables[full]]} bits wide, the comparison takes {CAPPED_WIDTH}")
            names[(name, own if name.startswith("own_") else "")] = variables[full]
        key = (text, own if "own_" in text else "")
        expressions.setdefault(key, code)
        return key

    for section, group, scope, members, clock, enable, beat in GROUPS:
        found = 0
        lanes = range(LANES) if "{lane}" in scope else [None]
        for lane in lanes:
            path = top + scope.format(lane=lane) if scope else top[:-1]
            for member in members:
                if isinstance(member, str):
                    member = (member, enable, beat)
                elif len(member) == 2:
                    member = (member[0], member[1], beat)
                name, member_enable, member_beat = member
                full = f"{path}.{name}"
                entry = re.fullmatch(r"(\w+)\[(\d+)\]", name)
                if full in variables:
                    vcd_id, lsb, width = variables[full], 0, None
                elif entry and f"{path}.{entry.group(1)}" in variables:
                    vcd_id, lsb, width = variables[f"{path}.{entry.group(1)}"], int(entry.group(2)), 1
                else:
                    raise Fail(f"register {full} ({section}, {group}) is not in the dump")
                width = width or widths[vcd_id]
                if lsb >= widths[vcd_id]:
                    raise Fail(f"register {full} is past the width of its vector")
                where = f"{section}/{group}/{name}"
                valid, masked = BEATS[member_beat]
                keys = tuple(expression(text, path + ".", where) for text in (member_enable, valid, masked))
                registers.append(Register(section, group, full, vcd_id, lsb, width, clock, *keys[:1], keys[1:]))
                found += 1
        if found == 0:
            raise Fail(f"no registers found for {section}, {group}")
    clocks = {}
    for clock in ("clk", "clk_fill", "clk_drain", "clk_stat"):
        clocks[clock] = (variables[lookup(clock, "")], 0)
    store = variables[lookup("clk_store", "")]
    clocks["clk_store0"] = (store, 0)
    clocks["clk_store1"] = (store, 1)
    return registers, names, expressions, clocks


# REPLAY
def replay(path, variables, widths, first, lines):
    registers, names, expressions, clocks = build(variables, widths)
    watched = {register.id for register in registers} | set(names.values()) | {vcd_id for vcd_id, _ in clocks.values()}
    current = {vcd_id: "x" * widths[vcd_id] for vcd_id in watched}
    clock_id = clocks["clk"][0]
    lane_free = {key: code for key, code in expressions.items() if not key[1]}
    lane_bound = {key: code for key, code in expressions.items() if key[1]}
    own_names = collections.defaultdict(dict)
    for (name, own), vcd_id in names.items():
        if own:
            own_names[own][name] = vcd_id
    shared_names = {name: vcd_id for (name, own), vcd_id in names.items() if not own}
    derived = {"s18_masked": 0}
    cycles = 0
    stray = []

    def bit_of(value, index):
        return value[len(value) - 1 - index]

    for time, block in changes(path, lines, first, widths):
        before = {}
        for vcd_id, value in block:
            if vcd_id not in widths:
                raise Fail(f"{path}: a change of the unknown id {vcd_id!r} at {time}")
            if vcd_id in current:
                before.setdefault(vcd_id, current[vcd_id])
                current[vcd_id] = pad(value, widths[vcd_id])
        if time == 0:
            continue
        old = lambda vcd_id: before.get(vcd_id, current[vcd_id])
        if not (bit_of(old(clock_id), 0) != "1" and bit_of(current[clock_id], 0) == "1"):
            for register in registers:
                if register.id in before and old(register.id) != current[register.id]:
                    stray.append(f"{register.path} changes at {time} ps without a rising clock edge")
            continue
        cycles += 1
        pulse = {clock: bit_of(old(vcd_id), index) != "1" and bit_of(current[vcd_id], index) == "1"
                 for clock, (vcd_id, index) in clocks.items()}
        space = {name: number_of(old(vcd_id)) for name, vcd_id in shared_names.items()}
        space.update(derived)
        space.update(bit=bit, field=field, signed=signed)
        results = {key: bool(eval(code, space)) for key, code in lane_free.items()}
        for key, code in lane_bound.items():
            local = dict(space)
            local.update({name: number_of(old(vcd_id)) for name, vcd_id in own_names[key[1]].items()})
            results[key] = bool(eval(code, local))
        stalled = space["stall_q"] == 1
        reset = space["rst_q"] == 1
        for register in registers:
            low = widths[register.id] - register.lsb - register.width
            high = widths[register.id] - register.lsb
            was = old(register.id)[low:high]
            now = current[register.id][low:high]
            flips = flipped(was, now)
            if not (pulse[register.clock] and results[register.enable]):
                if was != now and "x" not in was:
                    stray.append(f"{register.path} changes at {time} ps with no load")
                continue
            if stalled:
                kind = "stalled"
            elif reset or not results[register.beat[0]]:
                kind = "idle"
            elif results[register.beat[1]]:
                kind = "masked"
            else:
                kind = "valid"
            register.loads[kind] += 1
            register.toggles[kind] += flips
            # What the register would toggle if it held through the loads of
            # one kind, against the value it last took otherwise.
            for skipped, value in register.held.items():
                if kind != skipped:
                    if value is not None:
                        register.held_toggles[skipped] += flipped(value, now)
                    register.held[skipped] = now
        if pulse["clk_drain"] and space["s17_valid"]:
            derived["s18_masked"] = bit(space["s17_beat"], 2)
    if stray:
        raise Fail(f"{len(stray)} register changes outside the load conditions, such as: {stray[0]}")
    if cycles == 0:
        raise Fail(f"{path}: no rising clock edge")
    return registers, cycles


# POWER JOIN
def read_power(path):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    total_clock = total_data = 0.0
    try:
        handle = open(path)
    except OSError as error:
        raise Fail(f"cannot read {path}: {error}")
    with handle:
        columns = None
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                continue
            fields = line.split("\t")
            if columns is None:
                columns = fields
                if columns != ["level", "instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w",
                               "clock_only_w"]:
                    raise Fail(f"{path}:{number}: unexpected columns {columns}")
                continue
            if len(fields) != 8:
                raise Fail(f"{path}:{number}: cannot read the row {line!r}")
            if fields[7] == "-" or fields[2].startswith("ICG"):
                continue
            try:
                power, clock = float(fields[6]), float(fields[7])
            except ValueError:
                raise Fail(f"{path}:{number}: cannot read the row {line!r}")
            name = fields[1].lstrip("\\").split("$")[0]
            match = re.fullmatch(r"(.*?)((?:\[\d+\])*)", name)
            base, indices = match.group(1), re.findall(r"\[(\d+)\]", match.group(2))
            groups[(base, tuple(indices))][0] += 1
            groups[(base, tuple(indices))][1] += clock
            groups[(base, tuple(indices))][2] += power - clock
            total_clock += clock
            total_data += power - clock
    if columns is None or not groups:
        raise Fail(f"{path}: no register rows")
    return groups, total_clock, total_data


def join_power(power_path, registers):
    cells, total_clock, total_data = read_power(power_path)
    owner = {}
    for register in registers:
        local = register.path[len("smx_tile_tb.dut."):]
        owner.setdefault(local, (register.section, register.group))
    joined = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for (base, indices), (count, clock, data) in cells.items():
        key = None
        for depth in (len(indices), 1, 0):
            if depth <= len(indices):
                candidate = base + "".join(f"[{index}]" for index in indices[:depth])
                if candidate in owner:
                    key = owner[candidate]
                    break
        if key is None:
            raise Fail(f"{power_path}: register {base}{''.join(f'[{index}]' for index in indices)} is in no group")
        joined[key][0] += count
        joined[key][1] += clock
        joined[key][2] += data
    if abs(sum(value[1] for value in joined.values()) - total_clock) > 1e-6 * total_clock or \
            abs(sum(value[2] for value in joined.values()) - total_data) > 1e-6 * abs(total_data):
        raise Fail(f"{power_path}: the groups' register power does not add up to the table's")
    return joined, total_clock, total_data


# TABLE
def summarize(registers, cycles, joined):
    rows = []
    by_group = collections.OrderedDict()
    for register in registers:
        by_group.setdefault((register.section, register.group), []).append(register)
    for (section, group), members in by_group.items():
        bits = sum(member.width for member in members)
        loads = {kind: sum(member.width * member.loads[kind] for member in members) for kind in KINDS}
        toggles = {kind: sum(member.toggles[kind] for member in members) for kind in KINDS}
        saved = {kind: sum(sum(member.toggles.values()) - member.held_toggles[kind] for member in members)
                 for kind in ("masked", "idle")}
        all_loads = sum(loads.values())
        all_toggles = sum(toggles.values())
        shares = {kind: loads[kind] / all_loads if all_loads else 0.0 for kind in KINDS}
        if all_loads and abs(sum(shares.values()) - 1.0) > 1e-9:
            raise Fail(f"{section}, {group}: the shares of loads add up to {sum(shares.values())}")
        row = {
            "section": section, "group": group, "bits": bits,
            "loads_per_cycle": all_loads / (bits * cycles),
            **{f"{kind}_share": shares[kind] for kind in KINDS},
            "toggles_per_bit_cycle": all_toggles / (bits * cycles),
            "masked_read": (section, group) in MASKED_READ,
            "masked_saved_share": saved["masked"] / all_toggles if all_toggles else 0.0,
            "idle_saved_share": saved["idle"] / all_toggles if all_toggles else 0.0,
        }
        if joined is not None:
            count, clock, data = joined.get((section, group), (0, 0.0, 0.0))
            row.update({
                "cells": count, "clock_mw": 1e3 * clock, "data_mw": 1e3 * data,
                "masked_reach_mw": 0.0 if row["masked_read"] else
                1e3 * (clock * shares["masked"] + data * row["masked_saved_share"]),
                "idle_reach_mw": 1e3 * (clock * shares["idle"] + data * row["idle_saved_share"]),
            })
        rows.append(row)
    total_bits = sum(register.width for register in registers)
    if sum(row["bits"] for row in rows) != total_bits:
        raise Fail("the groups' bits do not add up to the registers'")
    return rows


# SECTIONS OF THE BREAKDOWN
# The breakdown sorts a register by the module that holds it, so reciprocal
# falls under tanh and fp32_pack under row_sum.
BREAKDOWN_SECTIONS = {"lane input": "lane s00", "lane output": "lane s19", "reciprocal": "tanh",
                      "fp32_pack": "row_sum"}


def section_reach(path, registers):
    try:
        sections = json.load(open(path))["windows"]["workload"]["sections"]
    except (OSError, ValueError, KeyError) as error:
        raise Fail(f"cannot read the workload sections of {path}: {error}")
    loads = collections.defaultdict(collections.Counter)
    toggles = collections.defaultdict(collections.Counter)
    for register in registers:
        name = BREAKDOWN_SECTIONS.get(register.section, register.section)
        reached = (register.section, register.group) not in MASKED_READ
        for kind in KINDS:
            loads[name][kind] += register.width * register.loads[kind]
            toggles[name][kind] += register.toggles[kind]
        if reached:
            loads[name]["reached"] += register.width * register.loads["masked"]
            toggles[name]["saved"] += sum(register.toggles.values()) - register.held_toggles["masked"]
    rows = []
    for name in loads:
        if name not in sections:
            raise Fail(f"{path}: no section {name}")
        parts = sections[name]
        tree = parts.get("clock/tree buffers below gates", 0.0)
        logic = sum(value for key, value in parts.items() if key.startswith(("combinational/", "added/")))
        all_loads = sum(loads[name][kind] for kind in KINDS)
        masked_load = loads[name]["reached"] / all_loads if all_loads else 0.0
        all_toggles = sum(toggles[name][kind] for kind in KINDS)
        masked_toggle = toggles[name]["saved"] / all_toggles if all_toggles else 0.0
        rows.append({"section": name, "total_mw": 1e3 * sum(parts.values()), "tree_mw": 1e3 * tree,
                     "logic_mw": 1e3 * logic, "masked_load_share": masked_load, "masked_toggle_share": masked_toggle,
                     "masked_reach_mw": 1e3 * (tree * masked_load + logic * masked_toggle)})
    left = set(sections) - set(loads) - {"shared", "outputs"}
    if left:
        raise Fail(f"{path}: sections {sorted(left)} hold no register of a group")
    return sorted(rows, key=lambda row: -row["masked_reach_mw"])


def write_section_rst(path, rows):
    lines = [".. list-table:: Logic and gated clock tree that masked beats drive, by breakdown section",
             "   :header-rows: 1", "",
             "   * - Section\n     - Total (mW)\n     - Tree below gates (mW)\n     - Logic and added (mW)"
             "\n     - Masked loads (%)\n     - Toggles saved (%)\n     - Masked reach (mW)"]
    for row in rows:
        lines.append(f"   * - {row['section']}\n     - {row['total_mw']:.3f}\n     - {row['tree_mw']:.3f}"
                     f"\n     - {row['logic_mw']:.3f}\n     - {percent(row['masked_load_share'])}"
                     f"\n     - {percent(row['masked_toggle_share'])}\n     - {row['masked_reach_mw']:.4f}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


COLUMNS = ["section", "group", "bits", "loads_per_cycle", "valid_share", "masked_share", "stalled_share",
           "idle_share", "toggles_per_bit_cycle", "masked_saved_share", "idle_saved_share", "masked_read"]
POWER_COLUMNS = ["cells", "clock_mw", "data_mw", "masked_reach_mw", "idle_reach_mw"]


def write_tsv(path, rows, power):
    columns = COLUMNS + (POWER_COLUMNS if power else [])
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            values = []
            for column in columns:
                value = row[column]
                values.append(f"{value:.6f}" if isinstance(value, float) else str(value))
            handle.write("\t".join(values) + "\n")


def percent(value):
    return f"{100 * value:.1f}"


def write_rst(path, rows, cycles, power):
    headers = ["Section", "Group", "Bits", "Loads (% of bit-cycles)", "Valid (%)", "Masked (%)", "Stalled (%)",
               "Idle (%)", "Toggles (% of bit-cycles)", "Toggles saved, masked held (%)"]
    if power:
        headers += ["Clock pins (mW)", "Data (mW)", "Masked reach (mW)", "Idle reach (mW)"]
    lines = [f".. list-table:: Register loads by beat, tile bench workload replay ({cycles} cycles)",
             "   :header-rows: 1", ""]
    lines.append("   * - " + "\n     - ".join(headers))
    for row in rows:
        cells = [row["section"], f"``{row['group']}``" if "_" in row["group"] else row["group"], str(row["bits"]),
                 percent(row["loads_per_cycle"]), percent(row["valid_share"]), percent(row["masked_share"]),
                 percent(row["stalled_share"]), percent(row["idle_share"]), percent(row["toggles_per_bit_cycle"]),
                 percent(row["masked_saved_share"])]
        if power:
            cells += [f"{row[column]:.4f}" for column in ("clock_mw", "data_mw")]
            cells += ["read" if row["masked_read"] else f"{row['masked_reach_mw']:.4f}", f"{row['idle_reach_mw']:.4f}"]
        lines.append("   * - " + "\n     - ".join(cells))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Register loads by beat kind from a dump of the tile bench.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="the bench's log, for its cycle count")
    parser.add_argument("--power", help="a tile breakdown table (workload.tsv) to join")
    parser.add_argument("--breakdown", help="the breakdown's JSON beside the table, for the sections' logic")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()
    try:
        try:
            log = open(args.log).read()
        except OSError as error:
            raise Fail(f"cannot read {args.log}: {error}")
        if not re.search(r"^BENCH PASS$", log, re.M):
            raise Fail(f"{args.log}: no BENCH PASS line")
        figure = re.search(r"^FIGURE cycles (\d+)$", log, re.M)
        if not figure:
            raise Fail(f"{args.log}: no FIGURE cycles line")
        variables, widths, first, lines = read_vcd(args.vcd)
        registers, cycles = replay(args.vcd, variables, widths, first, lines)
        if cycles != int(figure.group(1)):
            raise Fail(f"{cycles} rising clock edges in the dump, the bench ran {figure.group(1)} cycles")
        joined = None
        if args.power:
            joined, total_clock, total_data = join_power(args.power, registers)
        rows = summarize(registers, cycles, joined)
        write_tsv(f"{args.out}/beat_activity.tsv", rows, joined is not None)
        write_rst(f"{args.out}/beat_activity.rst", rows, cycles, joined is not None)
        summary = {"cycles": cycles, "registers": len(registers), "bits": sum(row["bits"] for row in rows)}
        if joined is not None:
            summary.update({
                "register_clock_mw": 1e3 * total_clock, "register_data_mw": 1e3 * total_data,
                "masked_reach_mw": sum(row["masked_reach_mw"] for row in rows),
                "idle_reach_mw": sum(row["idle_reach_mw"] for row in rows),
            })
        sections = []
        if args.breakdown:
            sections = section_reach(args.breakdown, registers)
            write_section_rst(f"{args.out}/section_reach.rst", sections)
            summary["section_masked_reach_mw"] = sum(row["masked_reach_mw"] for row in sections)
        with open(f"{args.out}/beat_activity.json", "w") as handle:
            json.dump({"summary": summary, "rows": rows, "sections": sections}, handle, indent=1)
    except Fail as error:
        print(f"FAIL {error}")
        return 1
    print(f"Beat activity: PASS, {summary['cycles']} cycles, {summary['registers']} registers, "
          f"{summary['bits']} bits, {len(rows)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
