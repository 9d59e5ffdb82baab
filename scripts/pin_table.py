#!/usr/bin/env python3
# ============================================================================
# pin_table.py
# Pin table of the routed top from its DEF
# ============================================================================

import re
import sys
from collections import OrderedDict

EDGE_ORDER = ["north", "south", "east", "west"]


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = entry.split()[0]
        direction = re.search(r"DIRECTION (\w+)", entry).group(1)
        use = re.search(r"USE (\w+)", entry).group(1)
        shapes = [(layer, [int(value) for value in corners])
                  for layer, *corners in re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        x, y = (int(value) for value in re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry).groups())
        pins[name] = dict(direction=direction, use=use, shapes=shapes, x=x, y=y)
    return units, box, pins


def edge_of(pin, box):
    x, y = pin["x"], pin["y"]
    gaps = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(gaps, key=gaps.get)


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(units, box, pins):
    buses = OrderedDict()
    for name in sorted(pins, key=lambda name: (bus_of(name)[0], bus_of(name)[1] or 0)):
        pin = pins[name]
        if pin["use"] != "SIGNAL":
            continue
        bus, bit = bus_of(name)
        edge = edge_of(pin, box)
        along = pin["x"] if edge in ("north", "south") else pin["y"]
        entry = buses.setdefault((edge, bus), dict(bits=[], direction=pin["direction"], layers=set(), along=[]))
        if bit is not None:
            entry["bits"].append(bit)
        entry["layers"].update(layer for layer, _ in pin["shapes"])
        entry["along"].append(along / units)
        if entry["direction"] != pin["direction"]:
            sys.exit(f"pin_table: {bus} mixes directions")

    rows = []
    for (edge, bus), entry in buses.items():
        label = bus if not entry["bits"] else f"{bus}[{max(entry['bits'])}:{min(entry['bits'])}]"
        if entry["bits"] and len(entry["bits"]) == 1:
            label = f"{bus}[{entry['bits'][0]}]"
        axis = "x" if edge in ("north", "south") else "y"
        span = f"{axis} {min(entry['along']):.3f}" if len(entry["along"]) == 1 else \
            f"{axis} {min(entry['along']):.3f} to {max(entry['along']):.3f}"
        rows.append((EDGE_ORDER.index(edge), min(entry["along"]), edge, label,
                     entry["direction"].lower().replace("input", "in").replace("output", "out"),
                     ", ".join(sorted(entry["layers"])), str(len(entry["along"])), span))
    rows.sort()
    return [row[2:] for row in rows]


def supply_rows(units, pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        widths = sorted({(corners[2] - corners[0]) / units for _, corners in pin["shapes"]})
        lefts = sorted((pin["x"] + corners[0]) / units for _, corners in pin["shapes"])
        pitches = sorted({round(later - earlier, 3) for earlier, later in zip(lefts, lefts[1:])})
        lengths = sorted({(corners[3] - corners[1]) / units for _, corners in pin["shapes"]})
        rows.append((name, pin["use"].lower(), ", ".join(layers), str(len(pin["shapes"])),
                     " ".join(f"{width:.3f}" for width in widths),
                     " ".join(f"{pitch:.3f}" for pitch in pitches),
                     f"{lefts[0]:.3f} to {lefts[-1]:.3f}",
                     " ".join(f"{length:.3f}" for length in lengths)))
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pin_table.py BASE_DEF FINAL_DEF OUTPUT")
    base_def, final_def, output = sys.argv[1:]
    units, box, pins = read_pins(base_def)
    final_units, final_box, final_pins = read_pins(final_def)

    # The final revision must keep every pin of the base: name, direction,
    # shapes and place
    if (final_units, final_box) != (units, box) or final_pins != pins:
        changed = sorted(name for name in set(pins) | set(final_pins) if pins.get(name) != final_pins.get(name))
        sys.exit(f"pin_table: the final top's pins differ from the base's: {', '.join(changed[:10])}")

    signal = [(f"``{label}``", direction, edge, layers, count, span)
              for edge, label, direction, layers, count, span in signal_rows(units, box, pins)]
    supply = [(f"``{row[0]}``",) + row[1:] for row in supply_rows(units, pins)]
    text = "\n".join([
        "..",
        "   " + "=" * 76,
        "   pins.inc",
        "   Pin table of the routed top, generated by scripts/pin_table.py",
        "   " + "=" * 76,
        "",
        f"The signal pins are listed below by edge, from the routed tops' DEF",
        f"({sum(1 for pin in pins.values() if pin['use'] == 'SIGNAL')} pins, the same in both revisions). "
        "Positions are pin centres in um from the",
        "die's lower left corner, along the edge that the pin stands on.",
        "",
        table(("Pins", "Dir", "Edge", "Layers", "Count", "Position"), signal),
        "",
        "The supply pins are the top's M9 straps, which run the full height of",
        "the die. They are listed below, with the left edge of each strap in um.",
        "",
        table(("Pin", "Use", "Layer", "Straps", "Width", "Pitch", "Left edges", "Length"), supply),
        "",
    ])
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
