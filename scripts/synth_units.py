#!/usr/bin/env python3
# Resources per unit from the whole image's netlist

import argparse
import collections
import json
import re
import sys

# Units by the leading instance path of a cell's name, first match wins
UNITS = [
    (r"g_channel\[\d\]\.u_rx\.", "Receive chain", 4, 4),
    (r"g_channel\[\d\]\.u_tx\.", "Transmit chain", 4, 4),
    (r"g_channel\[\d\]\.u_cfr\.", "CFR", 4, 4),
    (r"g_fh\[\d\]\.", "Fronthaul port", 2, 2),
    (r"(g_port\[\d\]\.|u_port_pair\.)", "Sample port", 2, 2),
    (r"u_timebase\.", "Time base", 1, 1),
    (r"u_control\.", "Control unit", 1, 1),
    (r"u_snapshot\.", "Snapshot engine, SDRAM controller", 1, 1),
    (r"", "Top level (resets, bridges, register decode, I/O)", 1, 1),
]

COUNTED = ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def fail(message):
    print(f"synth_units: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rrh_top")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    # Read the flattened netlist
    try:
        with open(args.netlist) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    if args.top not in modules:
        fail(f"no module {args.top} in {args.netlist}")
    cells = modules[args.top]["cells"]
    if not cells:
        fail("the top module has no cells")

    # Count each cell against its unit
    # A CCU2C holds two LUT4 and a TRELLIS_DPR16X4 four, as nextpnr packs them.
    weights = {"LUT4": ("LUT4", 1), "CCU2C": ("LUT4", 2), "TRELLIS_DPR16X4": ("LUT4", 4),
               "TRELLIS_FF": ("TRELLIS_FF", 1), "DP16KD": ("DP16KD", 1), "MULT18X18D": ("MULT18X18D", 1)}
    patterns = [(re.compile(pattern), name) for pattern, name, _, _ in UNITS]
    counts = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        if cell["type"] not in weights:
            continue
        kind, weight = weights[cell["type"]]
        unit = next(unit for pattern, unit in patterns if pattern.match(name))
        counts[unit][kind] += weight

    # Print one row per unit, per instance and in total
    if args.title:
        print(args.title)
        print()
    print("| Unit | Instances | " + " | ".join(f"{kind} each" for kind in COUNTED) + " | "
          + " | ".join(f"{kind} total" for kind in COUNTED) + " |")
    print("|---|---|" + "---|" * (2 * len(COUNTED)))
    totals = collections.Counter()
    for _, unit, instances, _ in UNITS:
        found = counts.get(unit, collections.Counter())
        each = [f"{found[kind] / instances:,.0f}" for kind in COUNTED]
        total = [f"{found[kind]:,}" for kind in COUNTED]
        totals.update(found)
        print(f"| {unit} | {instances} | " + " | ".join(each) + " | " + " | ".join(total) + " |")
    print(f"| Total | | " + " | ".join("" for _ in COUNTED) + " | "
          + " | ".join(f"{totals[kind]:,}" for kind in COUNTED) + " |")


if __name__ == "__main__":
    main()
