#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_m7_tracks.py   Free M7 tracks of the routed block and abstract
# ----------------------------------------------------------------------

import argparse
import re
import sys

LAYER = "M7"
LEAST_SHARE = 1.0 / 3.0

failures = 0


def verdict(ok, name, detail):
    global failures
    print("%s  %-26s %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failures += 1


def fail_input(message):
    print("FAIL  input                      %s" % message)
    print("M7 TRACK CHECK FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------
# Via shapes on M7
# ----------------------------------------------------------------------

def tech_vias(lef_text, dbu):
    vias = {}
    for match in re.finditer(r"^VIA (\S+)(.*?)^END \1", lef_text, re.S | re.M):
        rects = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer == LAYER:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                rects.append((round(x1 * dbu), round(x2 * dbu)))
        vias[match.group(1)] = rects
    return vias


def def_vias(def_text):
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if not section:
        return vias
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        text = " ".join(words[2:])
        rects = [(int(a), int(c)) for a, b, c, d in
                 re.findall(r"\+ RECT %s \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % LAYER, text)]
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
        if layers and LAYER in (layers.group(1), layers.group(2)):
            cut_x, cut_y = (int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", text).groups())
            space_x, space_y = (int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", text).groups())
            enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text).groups()]
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            columns = int(rowcol.group(2)) if rowcol else 1
            span = columns * cut_x + (columns - 1) * space_x
            margin = enclosure[0] if layers.group(1) == LAYER else enclosure[2]
            half = span // 2 + margin
            rects.append((-half, half))
        vias[name] = rects
    return vias


# ----------------------------------------------------------------------
# M7 shapes of the routed DEF, as x ranges
# ----------------------------------------------------------------------

POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def route_shapes(lines, default_width, vias, special):
    shapes = []
    for line in lines:
        statement = re.match(r"\s*(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW|- \S+.*?\+ ROUTED) (\S+)(.*)", line)
        if not statement:
            continue
        layer = statement.group(1)
        rest = statement.group(2)
        width = default_width
        if special:
            width_match = re.match(r"\s*(\d+)", rest)
            if width_match:
                width = int(width_match.group(1))
        points = []
        last_x = last_y = None
        for x, y in POINT.findall(rest):
            x = last_x if x == "*" else int(x)
            y = last_y if y == "*" else int(y)
            points.append((x, y))
            last_x, last_y = x, y
        if layer == LAYER:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append((min(x1, x2) - width // 2, max(x1, x2) + width // 2))
            patch = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
            if patch and points:
                shapes.append((points[-1][0] + int(patch.group(1)), points[-1][0] + int(patch.group(3))))
        tail = rest.split(")")[-1].split()
        if points and tail and tail[0] in vias:
            for low, high in vias[tail[0]]:
                shapes.append((points[-1][0] + low, points[-1][0] + high))
        elif points and tail and tail[0] not in ("RECT", "VIRTUAL", "+", ";", "MASK") and not special:
            raise ValueError("unknown via %s" % tail[0])
    return shapes


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("no %s section" % name)
    return match.group(1)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--extra-routes", default="")
args = parser.parse_args()

try:
    def_text = open(args.def_file).read()
    lef_text = open(args.lef).read()
    tech_text = open(args.tech_lef).read()

    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", def_text, re.M).groups()]
    tracks = re.search(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER %s ;" % LAYER, def_text, re.M)
    track_origin, track_count, track_pitch = (int(v) for v in tracks.groups())
    layer_block = re.search(r"^LAYER %s\b(.*?)^END %s" % (LAYER, LAYER), tech_text, re.S | re.M).group(1)
    width = round(float(re.search(r"^\s*WIDTH ([0-9.]+) ;", layer_block, re.M).group(1)) * dbu)

    vias = tech_vias(tech_text, dbu)
    vias.update(def_vias(def_text))

    reserved_bands = [(int(a), int(c)) for a, b, c, d in re.findall(
        r"- LAYER %s RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % LAYER, section(def_text, "BLOCKAGES"))]

    net_lines = section(def_text, "NETS").splitlines()
    if args.extra_routes:
        net_lines += open(args.extra_routes).read().splitlines()
    shapes = route_shapes(net_lines, width, vias, False)
    shapes += route_shapes(section(def_text, "SPECIALNETS").splitlines(), width, vias, True)
    for a, b, c, d in re.findall(r"\+ LAYER %s \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % LAYER, section(def_text, "PINS")):
        shapes.append((int(a), int(c)))
except (OSError, AttributeError, ValueError) as error:
    fail_input(error)

if not shapes:
    fail_input("no %s shape in %s" % (LAYER, args.def_file))

# ----------------------------------------------------------------------
# Tracks of the routed block
# ----------------------------------------------------------------------

half = width // 2
centres = [track_origin + index * track_pitch for index in range(track_count)]
used = [False] * track_count
for low, high in shapes:
    first = max(0, -(-(low + half - track_origin) // track_pitch))
    last = min(track_count - 1, (high - half - track_origin) // track_pitch)
    for index in range(first, last + 1):
        if low < centres[index] + half and high > centres[index] - half:
            used[index] = True
    for index in (first - 1, last + 1):
        if 0 <= index < track_count and low < centres[index] + half and high > centres[index] - half:
            used[index] = True

reserved = [any(low <= centre - half and centre + half <= high for low, high in reserved_bands) for centre in centres]
free_count = used.count(False)
reserved_count = reserved.count(True)
reserved_used = [index for index in range(track_count) if reserved[index] and used[index]]

verdict(free_count >= LEAST_SHARE * track_count, "m7_free_tracks",
        "%d of %d tracks hold no shape of the block (%.1f%%, at least 33.3%%)"
        % (free_count, track_count, 100.0 * free_count / track_count))
verdict(reserved_count >= LEAST_SHARE * track_count, "m7_reserved_tracks",
        "%d of %d tracks in %d bands (%.1f%%, at least 33.3%%)"
        % (reserved_count, track_count, len(reserved_bands), 100.0 * reserved_count / track_count))
verdict(not reserved_used, "m7_reserved_clear",
        "%d reserved tracks hold a shape of the block%s"
        % (len(reserved_used), "".join(" %.3f" % (centres[i] / dbu) for i in reserved_used[:3])))

bands_text = ", ".join("%.3f-%.3f" % (low / dbu, high / dbu) for low, high in sorted(reserved_bands))
print("      bands (um): %s" % bands_text)

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

macro = re.search(r"^MACRO (\S+)(.*?)^END \1", lef_text, re.S | re.M)
if not macro:
    fail_input("no MACRO in %s" % args.lef)
lef_shapes = []
layer = None
for line in macro.group(2).splitlines():
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer = words[1]
    elif words and words[0] in ("PIN", "OBS", "END"):
        layer = None
    elif words and words[0] == "RECT" and layer == LAYER:
        lef_shapes.append((round(float(words[1]) * dbu), round(float(words[3]) * dbu)))

blocked = [index for index in range(track_count) if reserved[index] and any(
    low < centres[index] + half and high > centres[index] - half for low, high in lef_shapes)]
verdict(bool(lef_shapes), "abstract_m7_obstruction", "%d %s rectangles in the abstract" % (len(lef_shapes), LAYER))
verdict(reserved_count > 0 and not blocked, "abstract_m7_open",
        "%d of %d reserved tracks covered in the abstract%s"
        % (len(blocked), reserved_count, "".join(" %.3f" % (centres[i] / dbu) for i in blocked[:3])))

if failures:
    print("M7 TRACK CHECK FAIL (%d)" % failures)
    sys.exit(1)
print("M7 TRACK CHECK PASS")
