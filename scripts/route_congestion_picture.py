# ==============================================================================
#  route_congestion_picture.py  Map of the global route's congestion
# ==============================================================================
"""Usage: route_congestion_picture.py DATA.txt PICTURE.png"""

import struct
import sys
import zlib

import numpy as np

SCALE = 2
GAP = 12

# Colour bands of usage over capacity, with the reserved and blocked tracks
# counted as used
BANDS = [
    (0.50, (20, 30, 90)),
    (0.70, (40, 90, 200)),
    (0.85, (60, 170, 90)),
    (0.95, (230, 210, 60)),
    (1.00, (240, 140, 40)),
    (1.0001, (220, 40, 40)),
    (np.inf, (255, 0, 255)),
]
BLOCKED = (90, 90, 90)
OUTLINE = (255, 255, 255)


def fail(message):
    print(f"ROUTE CONGESTION FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Data
# ------------------------------------------------------------------------------
def read_data(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    data = {"layers": [], "macros": [], "obstructions": []}
    cells = []
    ended = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key == "design":
                data["design"] = words[1]
            elif key == "dbu":
                data["dbu"] = int(words[1])
            elif key == "die":
                data["die"] = [int(word) for word in words[1:5]]
            elif key == "layer":
                if words[2] not in ("H", "V"):
                    raise ValueError(words[2])
                data["layers"].append((words[1], words[2]))
            elif key == "macro":
                data["macros"].append([int(word) for word in words[1:5]])
            elif key == "obstruction":
                data["obstructions"].append(([int(word) for word in words[1:5]], words[5]))
            elif key == "columns":
                data["columns"] = [int(word) for word in words[1:]]
            elif key == "rows":
                data["rows"] = [int(word) for word in words[1:]]
            elif key == "end":
                ended = int(words[1])
            elif ended is None and key.isdigit():
                values = [int(word) for word in words]
                if len(values) != 2 + 2 * len(data["layers"]):
                    raise ValueError(f"{len(values)} fields")
                cells.append(values)
            else:
                raise ValueError(key)
        except (ValueError, IndexError) as error:
            fail(f"{path}, line {number}: cannot parse ({error}): {line[:80]}")

    for key in ("design", "dbu", "die", "columns", "rows"):
        if key not in data:
            fail(f"{path} has no '{key}' line")
    if not data["layers"]:
        fail(f"{path} names no layer")
    expected = len(data["columns"]) * len(data["rows"])
    if ended is None:
        fail(f"{path} ends without its 'end' line after {len(cells)} gcells (truncated)")
    if ended != len(cells) or ended != expected:
        fail(f"{path} holds {len(cells)} gcells, its 'end' line {ended}, its grid {expected}")

    table = np.array(cells, dtype=np.int64)
    shape = (len(data["columns"]), len(data["rows"]), len(data["layers"]))
    data["capacity"] = np.zeros(shape)
    data["usage"] = np.zeros(shape)
    data["capacity"][table[:, 0], table[:, 1]] = table[:, 2::2]
    data["usage"][table[:, 0], table[:, 1]] = table[:, 3::2]
    if data["usage"].sum() == 0:
        fail(f"{path} has no usage on any layer")
    return data


# ------------------------------------------------------------------------------
#  Blocked layers
# ------------------------------------------------------------------------------
# Under a macro a layer counts as blocked where nine in ten of the macro's
# gcells are full on it (the gcells at its pins are not), and in an
# obstruction box where the box names the layer and holds the gcell's centre.
# Gcells that a box only partly covers stay open, as they do for the router. Blocked layers are left out
# of the worst of a direction, so that the wires over the SRAMs can be read.
def blocked_layers(data):
    columns = np.array(data["columns"] + [data["die"][2]])
    rows = np.array(data["rows"] + [data["die"][3]])
    centre_x = (columns[:-1] + columns[1:]) / 2
    centre_y = (rows[:-1] + rows[1:]) / 2
    blocked = np.zeros(data["capacity"].shape, dtype=bool)
    names = [name for name, _ in data["layers"]]

    def inside(box):
        within_x = (centre_x > box[0]) & (centre_x < box[2])
        within_y = (centre_y > box[1]) & (centre_y < box[3])
        return np.outer(within_x, within_y)

    for box in data["macros"]:
        mask = inside(box)
        for index in range(len(names)):
            full = data["usage"][mask, index] >= data["capacity"][mask, index]
            if mask.any() and full.mean() >= 0.9:
                blocked[mask, index] = True
    for box, layer in data["obstructions"]:
        if layer in names:
            blocked[inside(box), names.index(layer)] = True
    return blocked


# ------------------------------------------------------------------------------
#  Worst of each direction
# ------------------------------------------------------------------------------
def worst(data, blocked, direction):
    indices = [index for index, (_, way) in enumerate(data["layers"]) if way == direction]
    capacity = data["capacity"][:, :, indices]
    usage = data["usage"][:, :, indices]
    ratio = np.where(capacity > 0, usage / np.maximum(capacity, 1), np.nan)
    ratio[blocked[:, :, indices]] = np.nan
    return np.nanmax(np.where(np.isnan(ratio), -1, ratio), axis=2), [data["layers"][i][0] for i in indices]


def summary(name, ratio):
    open_cells = ratio >= 0
    over = int((ratio > 1).sum())
    full = int((ratio >= 1).sum())
    print(f"route congestion: {name}: {open_cells.sum()} gcells open, {full} full "
          f"({100 * full / open_cells.sum():.2f} %), {over} over capacity")


# The three densest windows of 4 by 4 gcells, the size of the router's
# tightest area, each at least 20 gcells from the others. Windows with a
# blocked layer anywhere are passed by, because the partly covered gcells at
# the edges of macros and of the quarter are full by their blockage alone.
def densest_windows(data, blocked, dbu):
    capacity = np.where(blocked, 0, data["capacity"]).sum(axis=2)
    usage = np.where(blocked, 0, data["usage"]).sum(axis=2)
    kernel = np.ones(4)
    window_capacity = np.apply_along_axis(lambda a: np.convolve(a, kernel, "valid"), 0, capacity)
    window_capacity = np.apply_along_axis(lambda a: np.convolve(a, kernel, "valid"), 1, window_capacity)
    window_usage = np.apply_along_axis(lambda a: np.convolve(a, kernel, "valid"), 0, usage)
    window_usage = np.apply_along_axis(lambda a: np.convolve(a, kernel, "valid"), 1, window_usage)
    share = np.where(window_capacity > 0, window_usage / np.maximum(window_capacity, 1), 0)
    window_blocked = np.apply_along_axis(lambda a: np.convolve(a, kernel, "valid"), 0, blocked.any(axis=2) * 1.0)
    window_blocked = np.apply_along_axis(lambda a: np.convolve(a, kernel, "valid"), 1, window_blocked)
    share[window_blocked > 0] = 0
    columns = data["columns"] + [data["die"][2]]
    rows = data["rows"] + [data["die"][3]]
    for _ in range(3):
        column, row = np.unravel_index(np.argmax(share), share.shape)
        print(f"route congestion: densest 4x4 window ({columns[column] / dbu:.1f}, {rows[row] / dbu:.1f}) "
              f"({columns[column + 4] / dbu:.1f}, {rows[row + 4] / dbu:.1f}) um, "
              f"{100 * share[column, row]:.1f} % of its tracks used or kept back")
        share[max(column - 20, 0):column + 20, max(row - 20, 0):row + 20] = 0


# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------
def panel(data, ratio):
    image = np.zeros(ratio.shape + (3,), dtype=np.uint8)
    image[:] = BLOCKED
    lower = -np.inf
    for upper, colour in BANDS:
        image[(ratio >= max(lower, 0)) & (ratio < upper)] = colour
        lower = upper
    image = np.repeat(np.repeat(image, SCALE, axis=0), SCALE, axis=1)

    # Outlines in picture pixels, with x along the columns
    columns = data["columns"]
    rows = data["rows"]

    def pixel(value, grid):
        return SCALE * (int(np.searchsorted(grid, value, side="right")) - 1)

    boxes = [data["die"]] + data["macros"]
    quarter = [box for box, layer in data["obstructions"] if layer == data["layers"][0][0]]
    for box in boxes + quarter:
        x0, x1 = pixel(box[0], columns), min(pixel(box[2] - 1, columns) + SCALE - 1, image.shape[0] - 1)
        y0, y1 = pixel(box[1], rows), min(pixel(box[3] - 1, rows) + SCALE - 1, image.shape[1] - 1)
        image[x0:x1 + 1, y0] = OUTLINE
        image[x0:x1 + 1, y1] = OUTLINE
        image[x0, y0:y1 + 1] = OUTLINE
        image[x1, y0:y1 + 1] = OUTLINE
    for box in quarter:
        x0, x1 = pixel(box[0], columns), pixel(box[2] - 1, columns)
        y0, y1 = pixel(box[1], rows), pixel(box[3] - 1, rows)
        for x in range(x0, x1):
            for y in range(y0, y1):
                if (x + y) % 16 == 0:
                    image[x, y] = OUTLINE

    # A gcell over capacity is two pixels wide, so it gets a ring that shows
    for column, row in zip(*np.nonzero(ratio > 1)):
        x0, y0 = max(SCALE * column - 4, 0), max(SCALE * row - 4, 0)
        x1, y1 = min(SCALE * column + 5, image.shape[0] - 1), min(SCALE * row + 5, image.shape[1] - 1)
        image[x0:x1 + 1, y0] = BANDS[-1][1]
        image[x0:x1 + 1, y1] = BANDS[-1][1]
        image[x0, y0:y1 + 1] = BANDS[-1][1]
        image[x1, y0:y1 + 1] = BANDS[-1][1]

    # Rows of the PNG run from the top of the die down
    return np.transpose(image, (1, 0, 2))[::-1]


def legend(width):
    strip = np.zeros((3 * GAP, width, 3), dtype=np.uint8)
    colours = [colour for _, colour in BANDS] + [BLOCKED]
    for index, colour in enumerate(colours):
        left = GAP + index * 3 * GAP
        strip[GAP:2 * GAP, left:left + 2 * GAP] = colour
    return strip


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------
def main():
    if len(sys.argv) != 3:
        fail(__doc__)
    data = read_data(sys.argv[1])
    blocked = blocked_layers(data)
    panels = []
    for direction, name in (("H", "horizontal"), ("V", "vertical")):
        ratio, layers = worst(data, blocked, direction)
        summary(f"{name} ({' '.join(layers)})", ratio)
        panels.append(panel(data, ratio))
    densest_windows(data, blocked, data["dbu"])

    width = panels[0].shape[1]
    gap = np.zeros((GAP, width, 3), dtype=np.uint8)
    write_png(sys.argv[2], np.concatenate([panels[0], gap, panels[1], legend(width)]))
    print(f"route congestion: {data['design']}, picture {sys.argv[2]}")


if __name__ == "__main__":
    main()
