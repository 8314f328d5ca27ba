#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

from layout import read_def, read_lef_sizes
from spares import read_lef_pins, read_nets

SPARE = re.compile(r"u_spare_(\d+)_(\w+)")


def centre(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="the spare cells that a level's metal-only patch uses, "
                                                 "with their distance to the cells they serve")
    parser.add_argument("level")
    parser.add_argument("--def", dest="final", type=Path, required=True)
    parser.add_argument("--patch", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        used = re.findall(r"^patch_spare (\S+)", args.patch.read_text(), re.M)
        sizes, _ = read_lef_sizes(args.lef)
        pins = read_lef_pins(args.lef)
        _, _, components, text = read_def(args.final)
        nets = read_nets(text)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"cannot read the inputs: {error!r}")
        sys.exit(1)
    if not used:
        print(f"{args.patch} takes no spare into use")
        sys.exit(1)

    places = {plain(name): (master, location) for name, master, location in components if location}
    on = {}
    for net, (pairs, _) in nets.items():
        for instance, pin in pairs:
            on.setdefault(plain(instance), {})[pin] = plain(net)
    members = {}
    for net, (pairs, _) in nets.items():
        members[plain(net)] = [(plain(instance), pin) for instance, pin in pairs]

    faults = []
    rows = []
    for name in used:
        if name not in places:
            faults.append(f"{name} is not in {args.final}")
            continue
        master, location = places[name]
        x, y = centre(location, sizes[master])
        served = []
        output = None
        # the drivers of its inputs and the loads of its output
        for pin, net in sorted(on.get(name, {}).items()):
            if net.startswith("u_spare_"):
                continue
            drives = pins[master].get(pin, {}).get("direction") == "OUTPUT"
            if drives:
                output = net
            for other, other_pin in members[net]:
                if other == name or other not in places:
                    continue
                other_drives = pins[places[other][0]].get(other_pin, {}).get("direction") == "OUTPUT"
                if drives != other_drives:
                    served.append((math.dist((x, y), centre(places[other][1], sizes[places[other][0]])), other))
        if output is None:
            faults.append(f"{name} drives no net")
            continue
        far, cell = max(served) if served else (0.0, "-")
        rows.append((name, master.replace("sg13g2_", ""), output, far, cell))

    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Spare cell", "     - Cell", "     - Drives", "     - Farthest driver or load (um)"]
    for name, master, output, far, cell in rows:
        lines += [f"   * - ``{name}``", f"     - {master}", f"     - ``{output}``", f"     - {far:.0f} (``{cell}``)"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
