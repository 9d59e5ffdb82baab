#!/usr/bin/env python3
# ============================================================================
# boundary_nets.py
# Wire capacitance of both halves of boundary nets
# ============================================================================

"""Wire of each half of a net that crosses a partition's edge, in fF.

The top's SPEF holds the wire up to a copy's pin, and each partition's SPEF
the wire of its port net. Folders are LEVEL:FOLDER entries as in
SIGNOFF_RUNS, with FOLDER/parasitics/CORNER.spef. Pin capacitance is not in
these files and is not counted."""

import argparse
import os
import re
import sys

# Capacitance units of *C_UNIT, in fF
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


def fail(message):
    print(f"boundary_nets: FAIL {message}")
    sys.exit(1)


def unescape(name):
    """SPEF name with its escapes (\\. \\[ \\$ ...) removed"""
    return re.sub(r"\\(.)", r"\1", name)


def value_of(token, triple, where):
    """A number or the chosen member of a min:typ:max triple"""
    parts = token.split(":")
    try:
        return float(parts[triple] if len(parts) == 3 else parts[0])
    except (ValueError, IndexError):
        fail(f"{where}: '{token}' is not a capacitance")


class Spef:
    """D_NET totals, *CAP sums and connections of one SPEF file"""

    def __init__(self, path, triple):
        self.path = path
        self.design = None
        self.delimiter = ":"
        self.scale = None
        self.name_map = {}
        self.nets = {}      # net name: dict(total, caps, conns)
        self.port_net = {}  # port name: name of the net with its *P entry
        self.pin_net = {}   # (instance, pin): net name, from *I entries
        self.read(triple)

    def name(self, token):
        if token.startswith("*") and token[1:].isdigit():
            if token not in self.name_map:
                fail(f"{self.path}: no *NAME_MAP entry for {token}")
            return self.name_map[token]
        return unescape(token)

    def node(self, token):
        """(instance, pin) of an instance pin, or (None, port) of a port"""
        head, delimiter, tail = token.rpartition(self.delimiter)
        if not delimiter:
            return None, self.name(token)
        return self.name(head), unescape(tail)

    def read(self, triple):
        try:
            handle = open(self.path)
        except OSError as error:
            fail(f"cannot read {error.filename}: {error.strerror}")
        section = "header"
        net = None
        with handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                keyword = fields[0]
                where = f"{self.path}:{number}"
                if keyword == "*D_NET":
                    if self.scale is None:
                        fail(f"{self.path}: no *C_UNIT before the first *D_NET")
                    name = self.name(fields[1])
                    if name in self.nets:
                        fail(f"{where}: second *D_NET for {name}")
                    net = dict(total=value_of(fields[2], triple, where) * self.scale,
                               caps=0.0, conns=[])
                    self.nets[name] = net
                    section = "conn"
                elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = keyword[1:].lower()
                elif keyword == "*END":
                    section, net = "between", None
                elif keyword == "*NAME_MAP":
                    section = "map"
                elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                    section = "between"
                elif section == "conn" and keyword in ("*P", "*I"):
                    instance, pin = self.node(fields[1])
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                    net["conns"].append((instance, pin, fields[2], cell))
                    if instance is None:
                        self.port_net[pin] = name
                    else:
                        self.pin_net[(instance, pin)] = name
                elif section == "cap" and len(fields) in (3, 4):
                    net["caps"] += value_of(fields[-1], triple, where) * self.scale
                elif section == "map" and keyword.startswith("*") and len(fields) == 2:
                    self.name_map[keyword] = unescape(fields[1])
                elif section == "header":
                    if keyword == "*DESIGN":
                        self.design = line.split(None, 1)[1].strip().strip('"')
                    elif keyword == "*DELIMITER":
                        self.delimiter = fields[1]
                    elif keyword == "*C_UNIT":
                        unit = fields[2].upper()
                        if unit not in CAP_UNITS:
                            fail(f"{where}: unknown capacitance unit {fields[2]}")
                        self.scale = float(fields[1]) * CAP_UNITS[unit]
        if not self.nets:
            fail(f"{self.path} holds no *D_NET")


def parse_runs(text, option):
    runs = {}
    for entry in text.split():
        level, colon, folder = entry.partition(":")
        if not colon or not level or not folder:
            fail(f"{option}: '{entry}' is not LEVEL:FOLDER")
        runs[level] = folder
    return runs


def main():
    parser = argparse.ArgumentParser(
        description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True, help="the top level, e.g. iocb_top")
    parser.add_argument("--runs", default=os.environ.get("SIGNOFF_RUNS"),
                        help="LEVEL:FOLDER entries, as SIGNOFF_RUNS (default: $SIGNOFF_RUNS)")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], help="corners (default SS FF)")
    parser.add_argument("--net", action="append", default=[], help="a top net; repeatable")
    parser.add_argument("--pin", action="append", default=[],
                        help="INST/PORT, a copy's pin: the top net at it; repeatable")
    parser.add_argument("--triple", type=int, choices=(0, 1, 2), default=1,
                        help="member of min:typ:max values to use (default 1, typ)")
    args = parser.parse_args()

    if not args.runs:
        fail("no --runs and no SIGNOFF_RUNS")
    if not args.net and not args.pin:
        fail("name at least one --net or --pin")
    runs = parse_runs(args.runs, "--runs")
    if args.top not in runs:
        fail(f"--runs has no folder for the top {args.top}")

    cache = {}

    def spef(level, corner):
        path = os.path.join(runs[level], "parasitics", f"{corner}.spef")
        if path not in cache:
            if not os.path.isfile(path):
                fail(f"{path} is missing")
            cache[path] = Spef(path, args.triple)
            if cache[path].design != level:
                fail(f"{path} is for design {cache[path].design}, not {level}")
        return cache[path]

    rows = []
    for corner in args.corners:
        top = spef(args.top, corner)
        names = list(args.net)
        for pin in args.pin:
            instance, slash, port = pin.rpartition("/")
            if not slash or (instance, port) not in top.pin_net:
                fail(f"{corner}: no top net at pin {pin} in {top.path}")
            names.append(top.pin_net[(instance, port)])
        for name in names:
            net = top.nets.get(unescape(name))
            if net is None:
                fail(f"{corner}: no net {name} in {top.path}")
            halves = []
            for instance, pin, _, cell in net["conns"]:
                if instance is None or cell not in runs or cell == args.top:
                    continue
                inner = spef(cell, corner)
                if pin not in inner.port_net:
                    fail(f"{corner}: {cell} has no net at its port {pin} in {inner.path}")
                halves.append((instance, pin, cell, inner.port_net[pin],
                               inner.nets[inner.port_net[pin]]))
            if not halves:
                fail(f"{corner}: net {name} reaches no pin of a partition in --runs")
            for label, half in [(f"top {name}", net)] + [(f"{h[0]}/{h[1]}", h[4]) for h in halves]:
                if abs(half["total"] - half["caps"]) > max(0.01, 1e-3 * half["total"]):
                    print(f"boundary_nets: note {corner} {label}: D_NET total {half['total']:.3f} fF, "
                          f"its *CAP entries sum to {half['caps']:.3f} fF")
            rows.append((corner, name, net["total"], halves))

    # Table: one line per top net and corner, then one per partition half
    labels = [name for _, name, _, _ in rows] + \
        [f"  {h[0]}/{h[1]} ({h[2]} net {h[3]})" for row in rows for h in row[3]]
    width = max(len("net / half"), *(len(label) for label in labels))
    print(f"{'corner':<6} {'net / half':<{width}} {'top fF':>8} {'part fF':>8} {'sum fF':>8}")
    for corner, name, top_total, halves in rows:
        inner = sum(half[4]["total"] for half in halves)
        print(f"{corner:<6} {name:<{width}} {top_total:8.3f} {inner:8.3f} {top_total + inner:8.3f}")
        for instance, pin, cell, inner_name, half in halves:
            label = f"  {instance}/{pin} ({cell} net {inner_name})"
            print(f"{'':<6} {label:<{width}} {'':>8} {half['total']:8.3f}")
    print(f"boundary_nets: {len(rows)} nets, {len(cache)} SPEF files read")


if __name__ == "__main__":
    main()
