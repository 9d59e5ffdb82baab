#!/usr/bin/env python3
# ============================================================================
# registers_kept.py
# Registers that only the keep policy holds
# ============================================================================

# python3 scripts/registers_kept.py LEVEL KEPT.v FREE.v [LEVEL KEPT.v FREE.v ..]
# KEPT.v is a level's netlist as the flow synthesizes it, FREE.v the same RTL
# synthesized with REGISTER_POLICY=free. The tables go to standard output as
# reStructuredText. Every register that only KEPT.v holds must match a row of
# CLASSES, so a new one stops the script until it has been read and classed.
import re
import sys
from collections import defaultdict

# Output pins of the kit's cells and of the register file macros
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2",
              "CI", "CLK", "D", "E", "ENA", "SE", "raddr_in", "rclk", "ren_in",
              "waddr_in", "wclk", "wdata_in", "wen_in", "wmask_in"}
REGISTER_CELL = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_\w+$")
REGISTER_NAME = re.compile(r"(.+?)\$_\w+_$")


def tag_bits(match):
    return f"{match.group(1)}.ac_line[{int(match.group(2)) - 5}]"


def entry_bits(match):
    return f"{match.group(1)}.data[{int(match.group(2)) - 39}]"


# Register classes
# pattern, class, reason, twin (a substitution on the name, for duplicates)
CLASSES = [
    (r"u_cfg\.cfg_rdata\[\d+\]", "constant",
     "read data above the widest field of the map", None),
    (r"u_meter\.meter_rdata\[\d+\]", "constant",
     "reserved read data bits of the meter registers", None),
    (r"u_snoop\.taken_tag_q\[0\]\[[0-4]\]", "duplicate",
     "delayed head tag of port 0, equal to the lane 0 entry",
     (r"u_snoop\.taken_tag_q\[0\]\[(\d)\]", r"u_snoop.snp_entry[\1]")),
    (r"u_snoop\.u_queue[01]\.ac_tag\[[56]\]", "duplicate",
     "bank bits of the snoop tag, equal to line address bits 1:0",
     (r"(u_snoop\.u_queue[01])\.ac_tag\[(\d)\]", tag_bits)),
    (r"u_snoop\.u_queue[01]\.g_entry\[\d\]\.data\[4[34]\]", "duplicate",
     "bank bits of the queued snoop tag, equal to line address bits 1:0",
     (r"(u_snoop\.u_queue[01]\.g_entry\[\d\])\.data\[(\d+)\]", entry_bits)),
]


def fail(text):
    sys.exit(f"registers_kept: FAIL {text}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")

    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        fail(f"{path}: does not end with endmodule, the file is cut short")

    cells = {}
    ports = set()
    header = statements[0].strip()
    if not re.match(r"module\s+\w+\s*\(", header):
        fail(f"{path}: no module header")
    for number, statement in enumerate(statements[1:-1], 2):
        statement = " ".join(statement.split())
        words = statement.split(" ", 1)
        if words[0] in ("input", "output", "inout"):
            ports.update(re.findall(r"(\w+)\s*(?:,|$)", words[1]))
            continue
        if words[0] == "wire":
            continue
        instance = re.fullmatch(r"(\w+) (\\\S+|[A-Za-z_][\w$]*) \((.*)\)", statement)
        if not instance:
            fail(f"{path}: statement {number} not parsed: {statement[:80]}")
        cell, name, body = instance.groups()
        pins = {}
        for pin in re.split(r"\s*,\s*(?![^{]*\})", body.strip()):
            connection = re.fullmatch(r"\.(\w+)\(\s*(\{[^{}]*\}|[^{},()]*?)\s*\)", pin)
            if not connection:
                fail(f"{path}: pin {pin[:60]!r} of {name} not parsed")
            pin_name, net = connection.groups()
            if pin_name not in OUTPUT_PINS and pin_name not in INPUT_PINS:
                fail(f"{path}: pin {pin_name} of cell {cell} has no known direction")
            pins[pin_name] = [bit.strip() for bit in net.strip("{}").split(",") if bit.strip()]
        cells[name.lstrip("\\")] = (cell, pins)
    return cells, ports


def registers_of(path, cells):
    registers = {}
    for name, (cell, _) in cells.items():
        if not REGISTER_CELL.match(cell):
            continue
        found = REGISTER_NAME.fullmatch(name)
        if not found:
            fail(f"{path}: register {name} does not carry its RTL name")
        if found.group(1) in registers:
            fail(f"{path}: two registers named {found.group(1)}")
        registers[found.group(1)] = name
    return registers


# Cells whose every reader is a dropped register or another such cell
def own_logic(cells, ports, dropped):
    readers = defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in INPUT_PINS:
                for net in nets:
                    readers[net].append(name)

    owner = dict(dropped)
    changed = True
    while changed:
        changed = False
        for name, (_, pins) in cells.items():
            if name in owner:
                continue
            outputs = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
            if not outputs or any(net.split("[")[0] in ports for net in outputs):
                continue
            loads = [reader for net in outputs for reader in readers[net]]
            if loads and all(reader in owner for reader in loads):
                classes = {owner[reader] for reader in loads}
                owner[name] = classes.pop() if len(classes) == 1 else ("shared", "shared")
                changed = True
    return owner


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def classify(name, free_registers):
    for pattern, kind, reason, twin in CLASSES:
        if re.fullmatch(pattern, name):
            if twin:
                other = re.sub(twin[0], twin[1], name)
                if other not in free_registers:
                    fail(f"{name} is classed a duplicate of {other}, which the free netlist lacks")
            return kind, reason
    fail(f"register {name} is dropped without the keep policy but has no class")


# Names as templates with their indices, e.g. a.g[{}].q[{}] and (0, 43)
def group_names(names):
    groups = defaultdict(list)
    for name in names:
        indices = tuple(int(index) for index in re.findall(r"\[(\d+)\]", name))
        groups[re.sub(r"\[\d+\]", "[{}]", name)].append(indices)

    lines = []
    for template, rows in sorted(groups.items()):
        columns = list(zip(*rows))
        spans = []
        for column in columns:
            values = sorted(set(column))
            if values != list(range(values[0], values[-1] + 1)):
                spans = None
                break
            spans.append(str(values[0]) if len(values) == 1 else f"{values[-1]}:{values[0]}")
        product = 1
        for column in columns:
            product *= len(set(column))
        if spans and product == len(rows):
            lines.append(template.format(*spans))
            continue

        # Runs of the last index under each value of the others
        runs = defaultdict(list)
        for row in rows:
            runs[row[:-1]].append(row[-1])
        for head, last in sorted(runs.items()):
            last.sort()
            first = previous = last[0]
            for value in last[1:] + [None]:
                if value is not None and value == previous + 1:
                    previous = value
                    continue
                span = str(first) if first == previous else f"{previous}:{first}"
                lines.append(template.format(*head, span))
                first = previous = value
    return lines


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def list_table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines) + "\n"


def number(value):
    return f"{value:+,}" if value else "0"


def main():
    arguments = sys.argv[1:]
    if not arguments or len(arguments) % 3:
        sys.exit("usage: registers_kept.py LEVEL KEPT.v FREE.v [LEVEL KEPT.v FREE.v ..]")

    totals = [["level", "cells, kept", "registers, kept", "cells, free",
               "registers, free", "cells, kept less free",
               "registers, kept less free"]]
    classes = [["level", "unit", "class", "registers", "cells"]]
    groups = [["level", "registers", "class", "reason"]]
    for start in range(0, len(arguments), 3):
        level, kept_path, free_path = arguments[start:start + 3]
        kept_cells, kept_ports = read_netlist(kept_path)
        free_cells, _ = read_netlist(free_path)
        kept = registers_of(kept_path, kept_cells)
        free = registers_of(free_path, free_cells)

        extra = sorted(set(free) - set(kept))
        if extra:
            fail(f"{level}: {len(extra)} registers only in the free netlist, such as {extra[0]}")

        dropped = {}
        reasons = {}
        for name in sorted(set(kept) - set(free)):
            kind, reason = classify(name, free)
            unit = name.split(".")[0]
            dropped[kept[name]] = (unit, kind)
            reasons.setdefault((kind, reason), []).append(name)

        owner = own_logic(kept_cells, kept_ports, dropped)
        registers = defaultdict(int)
        held = defaultdict(int)
        for cell, key in owner.items():
            if cell in dropped:
                registers[key] += 1
            held[key] += 1

        totals.append([level, f"{len(kept_cells):,}", f"{len(kept):,}",
                       f"{len(free_cells):,}", f"{len(free):,}",
                       number(len(kept_cells) - len(free_cells)),
                       number(len(kept) - len(free))])
        for (unit, kind) in sorted(held):
            classes.append([level, unit, kind, str(registers[(unit, kind)]),
                            str(held[(unit, kind)])])
        classes.append([level, "all", "all", str(len(dropped)), str(len(owner))])
        for (kind, reason), names in sorted(reasons.items()):
            for line in group_names(names):
                groups.append([level, f"``{line}``", kind, reason])

    print(list_table(totals))
    print(list_table(classes))
    print(list_table(groups), end="")


if __name__ == "__main__":
    main()
