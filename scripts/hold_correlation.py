#!/usr/bin/env python3
# ============================================================================
# hold_correlation.py
# Hold slack of the flow against sign-off and flat timing
# ============================================================================

"""Usage: hold_correlation.py LIMIT FLOW SIGNOFF FLAT [FLOW SIGNOFF FLAT ...]

Each argument after LIMIT is a pin list from boundary_hold.tcl (pin, label,
slack in ps), taken in threes for each mode. Pins whose slack is below LIMIT
ps in any of the three are the hold-critical ones. The spreads are printed
over those pins: the flow's extraction against sign-off's on the same views,
the views against flat timing, and the flow against flat timing."""

import statistics
import sys


def fail(message):
    print(f"hold_correlation: FAIL {message}")
    sys.exit(1)


def load(path):
    pins = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}:{number}: unread line '{line.rstrip()}'")
                try:
                    pins[fields[0]] = (fields[1], float(fields[2]))
                except ValueError:
                    fail(f"{path}:{number}: slack '{fields[2]}' is not a number")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not pins:
        fail(f"{path} holds no pins")
    return pins


if len(sys.argv) < 5 or (len(sys.argv) - 2) % 3:
    fail("usage: hold_correlation.py LIMIT FLOW SIGNOFF FLAT [...]")
limit = float(sys.argv[1])

rows = []
for start in range(2, len(sys.argv), 3):
    flow, signoff, flat = (load(path) for path in sys.argv[start:start + 3])
    if set(flow) != set(signoff) or set(flow) != set(flat):
        fail(f"pin lists of {sys.argv[start]} and the two after it differ")
    for pin, (label, slack) in flow.items():
        values = (slack, signoff[pin][1], flat[pin][1])
        if min(values) < limit:
            rows.append((pin, label, *values))
if not rows:
    fail(f"no pin has a hold slack below {limit} ps")

# Spreads over the critical pins
print(f"{len(rows)} pin checks below {limit} ps")
print(f"{'spread':<28} {'min':>7} {'mean':>7} {'max':>7}")
for name, first, second in (("flow - sign-off extraction", 2, 3),
                            ("sign-off views - flat", 3, 4),
                            ("flow - flat", 2, 4)):
    gaps = [row[first] - row[second] for row in rows]
    print(f"{name:<28} {min(gaps):7.2f} {statistics.mean(gaps):7.2f} {max(gaps):7.2f}")

# Worst pins by flat slack
print()
print(f"{'pin':<56} {'flow':>7} {'sign-off':>8} {'flat':>7}")
for pin, label, flow_slack, signoff_slack, flat_slack in sorted(rows, key=lambda row: row[4])[:20]:
    name = pin if label == "register" else f"{pin} ({label})"
    print(f"{name[:56]:<56} {flow_slack:7.2f} {signoff_slack:8.2f} {flat_slack:7.2f}")
print(f"hold_correlation: PASS worst flat {min(row[4] for row in rows):.2f} ps, "
      f"largest flow - flat {max(row[2] - row[4] for row in rows):.2f} ps")
