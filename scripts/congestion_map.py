#!/usr/bin/env python3
"""A congestion map of a routed layout (R18 of the design review).

    congestion_map.py ROUTED.def TECH.lef OUT.png [--layers M2 ...] [--bin-um 2] [--scale 4]

Every routed signal wire of the DEF's NETS section (not the supply nets)
is cut into square bins of the given side; in each bin and layer its
length along the layer, over the length that the layer's tracks there give
(the bin's side times the bin's side over the layer's PITCH in the
technology LEF), is the share of tracks used. The map gives each bin's
largest share over the layers: black is empty, blue a quarter, green half,
yellow three quarters, red all tracks. The router's global-route overflow
table stands beside it in the record. Unread wire statements, a layer
without a pitch, or no wire fail.
"""
import argparse
import re
import struct
import sys
import zlib

import numpy


def fail(text):
    print(f"FAIL  {text}")
    print("Congestion map: FAIL (could not run)")
    sys.exit(1)


def pitches(lef):
    found = {}
    layer = None
    try:
        text = open(lef).read()
    except OSError as error:
        fail(f"cannot read {lef}: {error}")
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "PITCH" and layer:
            found[layer] = float(words[1].rstrip(";"))
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return found


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(numpy.uint8).tobytes() for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--bin-um", type=float, default=2.0)
    parser.add_argument("--scale", type=int, default=4, help="pixels a bin")
    args = parser.parse_args()
    pitch = pitches(args.lef)
    for layer in args.layers:
        if layer not in pitch:
            fail(f"{args.lef} gives no PITCH for {layer}")
    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not (units and die and nets):
        fail(f"{args.def_file}: no UNITS, DIEAREA or NETS section")
    dbu = float(units.group(1))
    x_low, y_low, x_high, y_high = (int(value) for value in die.groups())
    size = args.bin_um * dbu
    columns = int((x_high - x_low) // size) + 1
    rows = int((y_high - y_low) // size) + 1
    length = {layer: numpy.zeros((rows, columns)) for layer in args.layers}
    segment = re.compile(r"(?:ROUTED|NEW) (\w+)(?: TAPER| STYLE \d+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    wires = 0
    for statement in nets.group(1).split(";"):
        for match in segment.finditer(statement):
            layer = match.group(1)
            if layer not in length:
                continue
            x0, y0 = int(match.group(2)), int(match.group(3))
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
            wires += 1
            if y0 == y1:
                start, end = sorted((x0, x1))
                row = int((y0 - y_low) // size)
                position = start
                while position < end:
                    column = int((position - x_low) // size)
                    step = min(end, x_low + (column + 1) * size) - position
                    length[layer][row, column] += step
                    position += step
            elif x0 == x1:
                start, end = sorted((y0, y1))
                column = int((x0 - x_low) // size)
                position = start
                while position < end:
                    row = int((position - y_low) // size)
                    step = min(end, y_low + (row + 1) * size) - position
                    length[layer][row, column] += step
                    position += step
            else:
                fail(f"a diagonal wire on {layer}: {match.group(0)}")
    if wires == 0:
        fail(f"no routed signal wire in {args.def_file}")
    share = numpy.zeros((rows, columns))
    print(f"{wires} routed segments, bins of {args.bin_um} um, {columns} x {rows} bins")
    for layer in args.layers:
        tracks = size / (pitch[layer] * dbu)
        layer_share = length[layer] / (size * tracks)
        print(f"{layer}: pitch {pitch[layer]} um, {tracks:.1f} tracks a bin, mean share {layer_share.mean():.3f}, "
              f"largest {layer_share.max():.2f}, {int((layer_share >= 0.9).sum())} bins at 90% or more")
        share = numpy.maximum(share, layer_share)
    stops = numpy.array([0.0, 0.25, 0.5, 0.75, 1.0])
    colours = numpy.array([[0, 0, 0], [0, 0, 255], [0, 200, 0], [255, 230, 0], [255, 0, 0]])
    value = numpy.clip(share, 0.0, 1.0)
    rgb = numpy.stack([numpy.interp(value, stops, colours[:, channel]) for channel in range(3)], axis=-1)
    write_png(args.out, numpy.repeat(numpy.repeat(rgb[::-1], args.scale, axis=0), args.scale, axis=1))
    print(f"Congestion map: PASS ({args.out}, largest share {share.max():.2f}, "
          f"{int((share >= 0.9).sum())} bins at 90% or more of a layer's tracks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
