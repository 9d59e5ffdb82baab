#!/usr/bin/env python3
# ============================================================================
# changed_layers.py
# Routing layers whose wiring differs between two DEFs
# ============================================================================

import argparse
import collections
import re
import sys


def fail(message):
    print(f"changed_layers: FAIL {message}")
    sys.exit(1)


def wiring(path):
    """Per layer, the set of (net, segment) of regular and special wiring"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    shapes = collections.defaultdict(set)
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            fail(f"{path} has no {section} section")
        for block in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
            net = block.split(None, 1)[0]
            for line in block.splitlines():
                words = line.split()
                while words and words[0] == "+":
                    words = words[1:]
                if len(words) > 1 and words[0] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    layer = words[1]
                    shapes[layer].add((section, net, " ".join(words[2:])))
    return shapes


parser = argparse.ArgumentParser(description="Routing layers whose wiring differs between two DEFs")
parser.add_argument("start")
parser.add_argument("result")
args = parser.parse_args()

before = wiring(args.start)
after = wiring(args.result)
changed = 0
all_nets = set()
print(f"{'layer':<8} {'segments':>9} {'removed':>8} {'added':>8} {'nets':>6}")
for layer in sorted(set(before) | set(after), key=lambda name: (len(name), name)):
    removed = before[layer] - after[layer]
    added = after[layer] - before[layer]
    nets = {shape[1] for shape in removed | added}
    print(f"{layer:<8} {len(after[layer]):>9} {len(removed):>8} {len(added):>8} {len(nets):>6}")
    changed += bool(removed or added)
    all_nets |= nets
print(f"changed_layers: {changed} of {len(set(before) | set(after))} layers differ, on {len(all_nets)} nets")
