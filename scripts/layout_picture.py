# ============================================================================
# layout_picture.py : small placement picture for the README
# ============================================================================

import argparse
import re
import struct
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--height", type=int, default=1000)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
BACKGROUND  = (255, 255, 255)
OUTSIDE     = (255, 255, 255)
KIND_COLOUR = {
    "fill":     (222, 222, 222),
    "logic":    (150, 170, 205),
    "register": (45, 80, 160),
    "repair":   (60, 160, 80),
    "clock":    (215, 50, 30),
}
MACRO       = (120, 120, 120)
MACRO_EDGE  = (40, 40, 40)
PIN_EDGE    = (245, 180, 0)
PORT        = (40, 40, 40)
CLOCK_PORT  = (215, 50, 30)

SUPERSAMPLE = 4
MARGIN      = 12

# ----------------------------------------------------------------------------
# LEF: sizes, classes and macro pin sides
# ----------------------------------------------------------------------------
masters = {}
for lef in arguments.lef:
    master = None
    pin_use = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": []}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "CLASS" and not master["class"]:
            master["class"] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin_use = "SIGNAL"
        elif words[0] == "USE" and pin_use is not None:
            pin_use = words[1]
        elif words[0] == "RECT" and pin_use in ("SIGNAL", "CLOCK"):
            master["pins"].append(tuple(float(word) for word in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
            master = None
        elif words[0] == "OBS":
            pin_use = None


def pin_side(master):
    """Edge of an unturned macro nearest to the centre of its signal pins"""
    if not master["pins"]:
        return None
    width, height = master["size"]
    x = numpy.mean([(pin[0] + pin[2]) / 2 for pin in master["pins"]])
    y = numpy.mean([(pin[1] + pin[3]) / 2 for pin in master["pins"]])
    gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(gaps, key=gaps.get)


FLIPS = {
    "N":  {},
    "FN": {"west": "east", "east": "west"},
    "FS": {"south": "north", "north": "south"},
    "S":  {"west": "east", "east": "west", "south": "north", "north": "south"},
}

# ----------------------------------------------------------------------------
# DEF: outline, components and pins
# ----------------------------------------------------------------------------
units = 1000.0
die = None
components = []
ports = []
section = None
statement = []
for line in open(arguments.def_file):
    words = line.split()
    if not words:
        continue
    if section is None:
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            die = [number / units for number in numbers[:4]]
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "NETS":
            break
        continue
    if words[0] == "END":
        section = None
        continue
    statement.extend(words)
    if statement[-1] != ";":
        continue
    text = " ".join(statement)
    statement = []
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not place:
        continue
    x, y = int(place.group(1)) / units, int(place.group(2)) / units
    if section == "COMPONENTS":
        components.append((text.split()[1], text.split()[2], x, y, place.group(3)))
    else:
        use = re.search(r"\+ USE (\w+)", text)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        ports.append((text.split()[1], x, y))

if die is None:
    raise SystemExit("no DIEAREA in " + arguments.def_file)


def kind_of(name, master):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill"
    if (name.startswith(("clkbuf", "clkload", "u_clk_mux.")) or master.startswith("ICG")
            or name.endswith("u_icg")):
        return "clock"
    if re.match(r"(rebuffer|hold|load_slew|eco_port_buf|split|scan_en_buffer|wire|max_)", name):
        return "repair"
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "register"
    return "logic"


# ----------------------------------------------------------------------------
# Raster
# ----------------------------------------------------------------------------
die_width = die[2] - die[0]
die_height = die[3] - die[1]
scale = (arguments.height - 2 * MARGIN) / die_height
width = int(round(die_width * scale)) + 2 * MARGIN
height = arguments.height


def to_pixels(x, y):
    return MARGIN + (x - die[0]) * scale, height - MARGIN - (y - die[1]) * scale


fine = SUPERSAMPLE
coverage = {kind: numpy.zeros((height * fine + 1, width * fine + 1), numpy.float32) for kind in KIND_COLOUR}
corners = {kind: [] for kind in KIND_COLOUR}
macros = []
for name, master_name, x, y, orientation in components:
    master = masters.get(master_name)
    if master is None:
        raise SystemExit("no LEF view of " + master_name)
    cell_width, cell_height = master["size"]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    if master["class"].startswith("BLOCK"):
        side = pin_side(master)
        macros.append((x, y, cell_width, cell_height, FLIPS.get(orientation, {}).get(side, side)))
        continue
    left, top = to_pixels(x, y + cell_height)
    right, bottom = to_pixels(x + cell_width, y)
    corners[kind_of(name, master_name)].append((top * fine, left * fine, bottom * fine, right * fine))

# Each kind's share of every pixel, from a summed-area table at a finer grid
shares = {}
for kind, boxes in corners.items():
    table = coverage[kind]
    if boxes:
        box = numpy.rint(numpy.array(boxes)).astype(int)
        box[:, [0, 2]] = box[:, [0, 2]].clip(0, height * fine)
        box[:, [1, 3]] = box[:, [1, 3]].clip(0, width * fine)
        numpy.add.at(table, (box[:, 0], box[:, 1]), 1)
        numpy.add.at(table, (box[:, 0], box[:, 3]), -1)
        numpy.add.at(table, (box[:, 2], box[:, 1]), -1)
        numpy.add.at(table, (box[:, 2], box[:, 3]), 1)
    dense = table.cumsum(0).cumsum(1)[:height * fine, :width * fine].clip(0, 1)
    shares[kind] = dense.reshape(height, fine, width, fine).mean(axis=(1, 3))

image = numpy.empty((height, width, 3), numpy.float32)
image[:] = OUTSIDE
core_left, core_top = to_pixels(die[0], die[3])
core_right, core_bottom = to_pixels(die[2], die[1])
image[int(core_top):int(core_bottom), int(core_left):int(core_right)] = BACKGROUND

# Each pixel takes the colour of the kind that covers most of it, at one of
# three strengths by how much of it is covered. Repair buffers are small and
# count twice, so that they show. Clock cells are few, so each is drawn whole.
kinds = ("fill", "logic", "register", "repair")
stack = numpy.stack([shares[kind] * (2.0 if kind == "repair" else 1.0) for kind in kinds])
dominant = stack.argmax(axis=0)
covered = numpy.minimum(sum(shares[kind] for kind in kinds), 1.0)
strength = numpy.ceil(covered * 3) / 3
for index, kind in enumerate(kinds):
    chosen = (dominant == index) & (covered > 0)
    colour = numpy.array(KIND_COLOUR[kind], numpy.float32)
    image[chosen] += strength[chosen][:, None] * (colour - image[chosen])
image[shares["clock"] > 0] = KIND_COLOUR["clock"]

# Macros with their pin edges
for x, y, macro_width, macro_height, side in macros:
    left, top = to_pixels(x, y + macro_height)
    right, bottom = to_pixels(x + macro_width, y)
    left, top, right, bottom = int(round(left)), int(round(top)), int(round(right)), int(round(bottom))
    image[top:bottom, left:right] = MACRO
    image[top:bottom, [left, right - 1]] = MACRO_EDGE
    image[[top, bottom - 1], left:right] = MACRO_EDGE
    band = 3
    if side == "west":
        image[top:bottom, left:left + band] = PIN_EDGE
    elif side == "east":
        image[top:bottom, right - band:right] = PIN_EDGE
    elif side == "south":
        image[bottom - band:bottom, left:right] = PIN_EDGE
    elif side == "north":
        image[top:top + band, left:right] = PIN_EDGE

# Die outline and the ports as ticks outside it
left, top, right, bottom = int(core_left), int(core_top), int(core_right), int(core_bottom)
image[top - 1:bottom + 1, [left - 1, right]] = MACRO_EDGE
image[[top - 1, bottom], left - 1:right + 1] = MACRO_EDGE
for name, x, y in ports:
    column, row = to_pixels(x, y)
    column, row = int(round(column)), int(round(row))
    colour = CLOCK_PORT if name in ("clk_link", "clk_mem", "scan_clk") else PORT
    reach = MARGIN - 3 if colour == CLOCK_PORT else MARGIN // 2
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(gaps, key=gaps.get)
    if side == "west":
        image[row, left - 1 - reach:left - 1] = colour
    elif side == "east":
        image[row, right + 1:right + 1 + reach] = colour
    elif side == "south":
        image[bottom + 1:bottom + 1 + reach, column] = colour
    else:
        image[top - 1 - reach:top - 1, column] = colour

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------
pixels = numpy.rint(image).clip(0, 255).astype(numpy.uint8)
colours, indices = numpy.unique(pixels.reshape(-1, 3), axis=0, return_inverse=True)
if len(colours) > 256:
    raise SystemExit(f"{len(colours)} colours do not fit a palette")
indices = indices.reshape(height, width).astype(numpy.uint8)
rows = b"".join(b"\x00" + row.tobytes() for row in indices)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(arguments.output, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    picture.write(chunk(b"PLTE", colours.astype(numpy.uint8).tobytes()))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
print(f"{arguments.output}: {width} x {height} px, {len(components)} cells, {len(macros)} macros, "
      f"{len(ports)} ports")
