# ============================================================================
# drc_gaps.py
# Corner-to-corner and tip gaps on M1 to M3 over the whole of a GDS
# ============================================================================

# python3 scripts/drc_gaps.py GDS TOP [THREADS]
#
# Measures every gap under 31 nm on M1, M2 and M3 (GDS layers 19, 20 and 30)
# over the whole layout, partitions and cells included, and holds it to the
# spacing rules of the ASAP7 design rule manual, section 3.12 (M1-M3 Design
# Rules, which apply to M2 and M3 as well):
#
#   S.1  18 nm  facing edges, both over 36 nm
#   S.2  25 nm  one edge of 36 nm or less, the other over 36 nm
#   S.3  27 nm  both edges from 24 to 36 nm
#   S.4  31 nm  both edges under 24 nm
#   S.5  31 nm  one edge under 24 nm, the other from 24 to 36 nm
#   S.6  20 nm  corner to corner
#
# Two facing edges whose projections overlap are an edge gap (S.1 to S.5),
# measured square to the edges; two that don't are a corner gap (S.6),
# measured from corner to corner. The edge lengths are those of the merged
# polygons. Every gap under its rule is printed with its place, and the last
# line is "drc_gaps: PASS" or "drc_gaps: FAIL". A layout that can't be read,
# or has none of the three layers, fails.
import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30}
SEARCH_NM = 31
CORNER_NM = 20
SHOWN = 12


def edge_rule(long_a, long_b):
    """Rule and spacing (nm) for two facing edges of the given lengths (nm)."""
    lengths = sorted((long_a, long_b))
    short, other = lengths
    if short > 36:
        return "S.1", 18
    if other > 36:
        return "S.2", 25
    if short >= 24:
        return "S.3", 27
    if other < 24:
        return "S.4", 31
    return "S.5", 31


def overlap(first, second):
    """Length along the first edge over which the two edges face each other."""
    d = first.d()
    length = first.length()
    if length == 0:
        return 0.0
    ux, uy = d.x / length, d.y / length
    b = sorted(((p.x - first.p1.x) * ux + (p.y - first.p1.y) * uy) for p in (second.p1, second.p2))
    return min(length, b[1]) - max(0.0, b[0])


def nearest(point, edge):
    """The point of an edge nearest to a point, in database units."""
    dx, dy = edge.p2.x - edge.p1.x, edge.p2.y - edge.p1.y
    span = dx * dx + dy * dy
    t = 0.0 if span == 0 else max(0.0, min(1.0, ((point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy) / span))
    return (edge.p1.x + t * dx, edge.p1.y + t * dy)


def gap(first, second):
    """Shortest distance between two edges, and the two points that give it,
    in database units."""
    best = None
    for point, edge, flip in ((first.p1, second, False), (first.p2, second, False),
                              (second.p1, first, True), (second.p2, first, True)):
        x, y = nearest(point, edge)
        distance = ((point.x - x) ** 2 + (point.y - y) ** 2) ** 0.5
        ends = ((x, y), (point.x, point.y)) if flip else ((point.x, point.y), (x, y))
        if best is None or distance < best[0]:
            best = (distance, ends)
    return best


def check(layout, top, name, number, threads):
    index = layout.find_layer(number, 0)
    if index is None:
        return None
    store = db.DeepShapeStore()
    store.threads = threads
    region = db.Region(top.begin_shapes_rec(index), store)
    region.merge()
    dbu_nm = layout.dbu * 1000.0
    pairs = region.space_check(round(SEARCH_NM / dbu_nm), True, db.Metrics.Euclidian)
    # a deep collection lists only the top cell's pairs: take them all, in
    # the top's coordinates
    pairs.flatten()
    misses = {}
    for pair in pairs.each():
        first, second = pair.first, pair.second
        distance, ends = gap(first, second)
        distance *= dbu_nm
        if overlap(first, second) > 0:
            rule, limit = edge_rule(first.length() * dbu_nm, second.length() * dbu_nm)
            key = (rule, tuple(sorted((str(first), str(second)))))
        else:
            # a corner gap is found from both pairs of its edges: count it once
            rule, limit = "S.6", CORNER_NM
            key = (rule, tuple(sorted(ends)))
        if distance < limit - 1e-6:
            x = (ends[0][0] + ends[1][0]) / 2 * layout.dbu
            y = (ends[0][1] + ends[1][1]) / 2 * layout.dbu
            misses[key] = (f"{name}.{rule}", distance, limit, x, y)
    misses = list(misses.values())
    return region.count(), misses


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: drc_gaps.py GDS TOP [THREADS]")
    gds, top_name = sys.argv[1], sys.argv[2]
    threads = int(sys.argv[3]) if len(sys.argv) > 3 else 4
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        print(f"drc_gaps: FAIL {gds} has no cell {top_name}")
        sys.exit(1)
    box = top.dbbox()
    print(f"drc_gaps: {gds}, cell {top_name}, {box.width():.3f} by {box.height():.3f} um, whole layout")
    failed = False
    total = 0
    counts = {}
    for name, number in LAYERS.items():
        result = check(layout, top, name, number, threads)
        if result is None:
            print(f"drc_gaps: {name} (layer {number}) is missing")
            failed = True
            continue
        count, misses = result
        total += len(misses)
        rules = {}
        for miss in misses:
            rules[miss[0]] = rules.get(miss[0], 0) + 1
        counts.update(rules)
        summary = ", ".join(f"{rule} {n}" for rule, n in sorted(rules.items())) or "none"
        print(f"drc_gaps: {name}: {count} merged polygons, gaps under their rule: {summary}")
        for rule in sorted(rules):
            listed = sorted((miss for miss in misses if miss[0] == rule), key=lambda m: (m[3], m[4]))
            for rule, distance, limit, x, y in listed[:SHOWN]:
                print(f"  {rule}: {distance:.1f} nm against {limit} nm at ({x:.3f}, {y:.3f}) um")
            if len(listed) > SHOWN:
                print(f"  {rule}: ... {len(listed) - SHOWN} more")
    if failed or total:
        listed = ", ".join(f"{rule} {n}" for rule, n in sorted(counts.items()))
        print(f"drc_gaps: FAIL {total} gaps under their rule on M1 to M3" + (f" ({listed})" if listed else ""))
        sys.exit(1)
    print("drc_gaps: PASS no gap under its rule on M1 to M3")


if __name__ == "__main__":
    main()
