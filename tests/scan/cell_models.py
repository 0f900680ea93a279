#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="the kit's folder of RVT models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flop-delay", default="0.02", help="ns, in the models' time unit")
    arguments = parser.parse_args()

    sources = sorted(Path(arguments.models).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        print(f"no cell models in {arguments.models}")
        return 1
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Every clock pin sees its edge in the same time step, but a flop behind a
    # clock gate sees it some events later than one on the bare clock. Without
    # a delay on the flop outputs a gated flop could take its neighbour's new
    # value and the chain would skip a bit.
    delayed = 0
    for source in sources:
        text = source.read_text()
        text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                              rf"buf #({arguments.flop_delay}) (\1, \2);", text)
        delayed += count
        (out / source.name).write_text(text)
        for flavor, suffix in (("LVT", "L"), ("SLVT", "SL")):
            (out / source.name.replace("_RVT_", f"_{flavor}_")).write_text(
                re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
    if delayed == 0:
        print("no flop output found to delay")
        return 1
    print(f"{3 * len(sources)} model files in {out}, {delayed} sequential cells with a "
          f"{arguments.flop_delay} ns output delay")
    return 0


if __name__ == "__main__":
    sys.exit(main())
