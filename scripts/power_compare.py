#!/usr/bin/env python3
"""Release 1.1's power breakdown beside the build's, as rst tables.

    power_compare.py RELEASE_DIR BUILD_DIR

Each folder holds block/breakdown.json (the top bench's workload run: the
whole run and the busy window) and tile/breakdown.json (the tile bench's
workload replay), from tools/power_judge.sh. A missing file or figure stops
the script with exit 1.
"""
import json
import sys

GROUPS = [
    ("clock/tree buffers above gates", "Clock tree above the gates"),
    ("clock/tree buffers below gates", "Clock tree below the gates"),
    ("clock/clock gates", "Clock gates"),
    ("clock/register clock pins", "Register clock pins"),
    ("register/register data", "Register data"),
    ("combinational/synthesized logic", "Combinational logic (synthesized)"),
    ("added/slew and load repair", "Added: slew and load repair"),
    ("added/timing repair", "Added: timing repair"),
    ("added/hold repair", "Added: hold repair"),
    ("added/port buffers", "Added: port buffers"),
    ("added/scan buffers", "Added: scan buffers"),
]


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")


def figure(data, window, level, key):
    try:
        return 1e3 * data["windows"][window]["levels"][level].get(key, 0.0)
    except KeyError:
        sys.exit(f"FAIL  no {window}/{level} in a breakdown")


def table(title, columns, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [columns] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_compare.py RELEASE_DIR BUILD_DIR")
    release = {part: load(f"{sys.argv[1]}/{part}/breakdown.json") for part in ("block", "tile")}
    build = {part: load(f"{sys.argv[2]}/{part}/breakdown.json") for part in ("block", "tile")}
    out = []
    for window, label in (("workload", "the top bench's workload run, whole run"), ("full", "full load (the busy window)")):
        rows = []
        for level, name in (("top", "spine's own cells"), ("tile", "tile 7")):
            for key, group in GROUPS:
                before = figure(release["block"], window, level, key)
                after = figure(build["block"], window, level, key)
                if before == 0.0 and after == 0.0:
                    continue
                rows.append([f"{name}: {group}", f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}"])
            before = figure(release["block"], window, level, "total")
            after = figure(build["block"], window, level, "total")
            rows.append([f"**{name}: total**", f"**{before:.3f}**", f"**{after:.3f}**",
                         f"**{after - before:+.3f} ({100 * (after - before) / before:+.1f}%)**"])
        before = 1e3 * release["block"]["windows"][window]["total_w"]
        after = 1e3 * build["block"]["windows"][window]["total_w"]
        rows.append(["**block**", f"**{before:.3f}**", f"**{after:.3f}**",
                     f"**{after - before:+.3f} ({100 * (after - before) / before:+.1f}%)**"])
        out.append(table(f"Power at TT under {label} (mW)", ["Part", "Release 1.1", "Build", "Change"], rows))
    rows = []
    for key, group in GROUPS:
        before = figure(release["tile"], "workload", "tile", key)
        after = figure(build["tile"], "workload", "tile", key)
        if before == 0.0 and after == 0.0:
            continue
        rows.append([group, f"{before:.3f}", f"{after:.3f}", f"{after - before:+.3f}"])
    before = figure(release["tile"], "workload", "tile", "total")
    after = figure(build["tile"], "workload", "tile", "total")
    rows.append(["**total**", f"**{before:.3f}**", f"**{after:.3f}**",
                 f"**{after - before:+.3f} ({100 * (after - before) / before:+.1f}%)**"])
    out.append(table("The tile under its bench's workload replay, at TT (mW)", ["Part", "Release 1.1", "Build", "Change"], rows))
    rows = []
    sections_before = release["tile"]["windows"]["workload"]["sections"]
    sections_after = build["tile"]["windows"]["workload"]["sections"]
    for section in sorted(set(sections_before) | set(sections_after),
                          key=lambda name: -sum(sections_before.get(name, {}).values())):
        parts = []
        for sections in (sections_before, sections_after):
            values = sections.get(section, {})
            share = lambda prefix: 1e3 * sum(value for name, value in values.items() if name.startswith(prefix))
            parts.append((share("clock"), share("register"), share("combinational"), share("added"),
                          1e3 * sum(values.values())))
        rows.append([section] + [f"{a:.3f} / {b:.3f}" for a, b in zip(parts[0], parts[1])])
    out.append(table("The tile by pipeline section, workload replay at TT, release 1.1 / build (mW)",
                     ["Section", "Clock", "Register data", "Logic", "Added cells", "Total"], rows))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
