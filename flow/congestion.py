# ============================================================================
# congestion.py
# Picture of global-route demand against free tracks
# ============================================================================

import re
import pya

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Track pitches in um. M2 holds five tracks in a row of 0.27 um.
pitches = {"M2": 0.054, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
directions = {"M2": "h", "M3": "v", "M4": "h", "M5": "v", "M6": "h", "M7": "v"}
reduction = float(adjustment)

# ----------------------------------------------------------------------------
# Die and hardened blocks
# ----------------------------------------------------------------------------

def_text = open(def_file).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text).groups()]

# Obstructions of each block's abstract, by layer, in nm
obstructions = {}
sizes = {}
for path in lefs.split():
    text = open(path).read()
    macro = re.search(r"MACRO (\S+)", text).group(1)
    sizes[macro] = [float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups()]
    layer = None
    shapes = {}
    for line in text[text.index("  OBS"):].split("\n"):
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", line)
        if found and layer in pitches:
            x1, y1, x2, y2 = [int(round(float(value) * 1000)) for value in found.groups()]
            shapes.setdefault(layer, pya.Region()).insert(pya.Box(x1, y1, x2, y2))
    obstructions[macro] = shapes

blocked = {layer: pya.Region() for layer in pitches}
pattern = r"- (\S+) (%s) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)" % "|".join(sizes)
for name, macro, x, y, orient in re.findall(pattern, def_text):
    x = int(round(float(x) / dbu * 1000))
    y = int(round(float(y) / dbu * 1000))
    height = int(round(sizes[macro][1] * 1000))
    if orient == "FS":
        transform = pya.Trans(pya.Trans.M0, pya.Vector(x, y + height))
    else:
        transform = pya.Trans(pya.Vector(x, y))
    for layer, region in obstructions[macro].items():
        blocked[layer].insert(region.transformed(transform))

# ----------------------------------------------------------------------------
# Demand from the route guides
# ----------------------------------------------------------------------------

demand = {}
size = None
for line in open(guide_file):
    fields = line.split()
    if len(fields) != 5 or fields[4] not in pitches:
        continue
    x1, y1, x2, y2 = [int(value) for value in fields[:4]]
    if size is None:
        size = min(x2 - x1, y2 - y1)
    direction = directions[fields[4]]
    if (direction == "h" and x2 - x1 < 2 * size) or (direction == "v" and y2 - y1 < 2 * size):
        continue
    for column in range(x1 // size, x2 // size):
        for row in range(y1 // size, y2 // size):
            key = (direction, column, row)
            demand[key] = demand.get(key, 0) + 1

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

gcell = size / dbu
gcell_nm = int(round(gcell * 1000))
columns = int(die[2] / gcell) + 1
rows = int(die[3] / gcell) + 1

# Share of each gcell that a layer's obstructions cover
covered = {}
for layer, region in blocked.items():
    shares = {}
    for polygon in region.merged().decompose_trapezoids():
        box = polygon.bbox()
        for column in range(box.left // gcell_nm, (box.right - 1) // gcell_nm + 1):
            for row in range(box.bottom // gcell_nm, (box.top - 1) // gcell_nm + 1):
                width = min(box.right, (column + 1) * gcell_nm) - max(box.left, column * gcell_nm)
                height = min(box.top, (row + 1) * gcell_nm) - max(box.bottom, row * gcell_nm)
                if width > 0 and height > 0:
                    key = (column, row)
                    shares[key] = shares.get(key, 0.0) + width * height / float(gcell_nm * gcell_nm)
    covered[layer] = shares

def capacity(direction, column, row):
    tracks = 0.0
    for layer, pitch in pitches.items():
        if directions[layer] == direction:
            free = max(0.0, 1.0 - covered[layer].get((column, row), 0.0))
            tracks += free * gcell / pitch
    return tracks * (1.0 - reduction)

# Blue to green up to half the free tracks, yellow to 80 %, orange to the
# free tracks, red beyond them
def colour(ratio):
    if ratio > 1.0:
        return 0xffff0000
    if ratio >= 0.8:
        return 0xffffa000
    if ratio >= 0.5:
        return 0xffe0e000
    level = int(60 + 160 * ratio / 0.5)
    return 0xff000000 | (level // 3 << 8) | level

scale = int(magnify)
image = pya.PixelBuffer(columns * scale, rows * scale)
worst = 0.0
over = 0
for column in range(columns):
    for row in range(rows):
        ratio = 0.0
        for direction in "hv":
            use = demand.get((direction, column, row), 0)
            if use:
                free = capacity(direction, column, row)
                ratio = max(ratio, use / free if free > 0 else 9.99)
        worst = max(worst, ratio)
        over += ratio > 1.0
        pixel = colour(ratio) if ratio > 0 else 0xff101010
        for x in range(column * scale, (column + 1) * scale):
            for y in range((rows - 1 - row) * scale, (rows - row) * scale):
                image.set_pixel(x, y, pixel)
image.write_png(png_file)
print("congestion: %d x %d gcells of %.2f um, worst %.2f of the free tracks, %d gcells over"
      % (columns, rows, gcell, worst, over))
