#!/usr/bin/python3
"""Draws a placed or routed level from the text of scripts/layout_dump.tcl.

usage: layout_picture.py DUMP OUT.png [WIDTH]
"""
import sys

from PIL import Image, ImageDraw

COLOURS = {
    "logic": (70, 110, 200, 110),
    "register": (220, 60, 40, 160),
    "buffer": (40, 160, 60, 140),
    "tap": (150, 150, 150, 120),
}
LAYERS = {
    "M1": (90, 90, 90),
    "M2": (0, 90, 255),
    "M3": (255, 120, 0),
    "M4": (0, 150, 150),
    "M5": (140, 70, 0),
    "M6": (190, 150, 0),
    "M7": (0, 0, 120),
}
CHANGED = (255, 0, 255)

rows = [line.split() for line in open(sys.argv[1]) if line.strip()]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
die = next([float(value) for value in row[1:5]] for row in rows if row[0] == "die")
windows = [[float(value) for value in row[1:5]] for row in rows if row[0] == "window"]
view = windows[0] if windows else die
scale = width / (view[2] - view[0])
height = int((view[3] - view[1]) * scale) + 1
image = Image.new("RGB", (width, height), "white")
draw = ImageDraw.Draw(image, "RGBA")


def rectangle(row):
    x0, y0, x1, y1 = (float(value) for value in row[1:5])
    return [(x0 - view[0]) * scale, height - (y1 - view[1]) * scale, (x1 - view[0]) * scale, height - (y0 - view[1]) * scale]


def visible(box):
    return box[2] >= 0 and box[0] <= width and box[3] >= 0 and box[1] <= height


# Cells, then macros and partitions over them, then the core and the pins
# In a window close enough to tell cells apart each one gets an outline, and
# fill cells fade so that the logic stands out.
outlined = bool(windows) and scale >= 12
for row in rows:
    if row[0] in COLOURS:
        box = rectangle(row)
        if not visible(box):
            continue
        colour = COLOURS[row[0]]
        if outlined and row[5].startswith("FILLER"):
            draw.rectangle(box, fill=(235, 235, 235), outline=(215, 215, 215))
        elif outlined:
            draw.rectangle(box, fill=colour, outline=tuple(value // 2 for value in colour[:3]) + (200,))
        else:
            draw.rectangle(box, fill=colour)
for row in rows:
    if row[0] == "macro" and visible(rectangle(row)):
        box = rectangle(row)
        draw.rectangle(box, fill=(250, 210, 120, 255), outline=(120, 80, 0), width=2)
        if box[2] - box[0] > 60:
            draw.text((max(box[0], 0) + 3, max(box[1], 0) + 3), f"{row[5]} {row[6]}", fill=(0, 0, 0))
for row in rows:
    if row[0] == "core":
        draw.rectangle(rectangle(row), outline=(0, 0, 0), width=1)
    elif row[0] == "pin":
        x0, y0, x1, y1 = rectangle(row)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        draw.ellipse([x - 1.5, y - 1.5, x + 1.5, y + 1.5], fill=(200, 0, 200))

# Changed nets as centre lines by layer, vias as small squares
line = 2 if scale >= 12 else 1
layers = set()
for row in rows:
    if row[0] == "wire":
        x0, y0, x1, y1 = rectangle(row)
        colour = LAYERS.get(row[5], (0, 0, 0))
        layers.add(row[5])
        if x1 - x0 >= y1 - y0:
            draw.line([x0, (y0 + y1) / 2, x1, (y0 + y1) / 2], fill=colour, width=line)
        else:
            draw.line([(x0 + x1) / 2, y0, (x0 + x1) / 2, y1], fill=colour, width=line)
for row in rows:
    if row[0] == "via":
        x0, y0, x1, y1 = rectangle(row)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        draw.rectangle([x - line / 2, y - line / 2, x + line / 2, y + line / 2], fill=(40, 40, 40))

# Changed cells on top, numbered for the list under the picture
# A cell smaller than a few pixels also gets a ring around it so that it
# can be found in a crowded window or on a whole-die picture.
changed = [row for row in rows if row[0] == "changed"]
numbered = len(changed) <= 40
labels = []
for number, row in enumerate(changed, 1):
    box = rectangle(row)
    draw.rectangle(box, fill=CHANGED + (230,), outline=(0, 0, 0))
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    reach = 2
    if box[2] - box[0] < 20 or box[3] - box[1] < 20:
        reach = 9 if outlined else 14
        draw.rectangle([x - reach + 2, y - reach + 2, x + reach - 2, y + reach - 2], outline=CHANGED, width=3 if reach > 10 else 2)
        draw.rectangle([x - reach, y - reach, x + reach, y + reach], outline=(0, 0, 0), width=1)
    if numbered:
        # Labels of close cells step down until they no longer overlap
        text = str(number)
        left, top = max(box[2], x + reach) + 3, min(box[1], y - reach)
        right = left + 7 * len(text) + 4
        while any(left < other[2] and other[0] < right and top < other[3] and other[1] < top + 13 for other in labels):
            top += 13
        labels.append((left, top, right, top + 13))
        draw.rectangle(labels[-1], fill=(255, 255, 255, 230), outline=CHANGED)
        draw.text((left + 2, top + 1), text, fill=(0, 0, 0))
draw.rectangle([0, 0, width - 1, height - 1], outline=(0, 0, 0))

# Key under the picture
nets = {row[-1] for row in rows if row[0] in ("wire", "via")}
if changed or nets:
    kinds = {}
    for row in changed:
        kinds[row[6]] = kinds.get(row[6], 0) + 1
    summary = f"changed cells {len(changed)}"
    if kinds:
        summary += " (" + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + ")"
    summary += f", changed nets {len(nets)}, "
    summary += f"window {view[0]:.1f} {view[1]:.1f} {view[2]:.1f} {view[3]:.1f} um" if windows else "whole die"
    entries = [f"{number} {row[5]} {row[6]} {row[7]}" for number, row in enumerate(changed, 1)] if numbered else []
    column = 6 * max((len(entry) for entry in entries), default=0) + 16
    columns = max(1, width // column)
    lines = -(-len(entries) // columns)
    band = 26 + 14 * lines + 6
    keyed = Image.new("RGB", (width, height + band), "white")
    keyed.paste(image, (0, 0))
    image = keyed
    draw = ImageDraw.Draw(image, "RGBA")
    draw.text((8, height + 8), summary, fill=(0, 0, 0))
    x = 8 + 6 * len(summary) + 20
    for name in sorted(layers, key=lambda name: (len(name), name)):
        draw.line([x, height + 14, x + 14, height + 14], fill=LAYERS.get(name, (0, 0, 0)), width=3)
        draw.text((x + 17, height + 8), name, fill=(0, 0, 0))
        x += 40
    for index, entry in enumerate(entries):
        draw.text((8 + column * (index // lines), height + 26 + 14 * (index % lines)), entry, fill=(0, 0, 0))
    if windows:
        # Scale bar of a round length near a sixth of the picture
        length = next((value for value in (100, 50, 20, 10, 5, 2, 1, 0.5) if value * scale <= width / 6), 0.2)
        x0, y0 = width - 20 - length * scale, height + 14
        draw.line([x0, y0, width - 20, y0], fill=(0, 0, 0), width=3)
        draw.text((x0 - 8 - 6 * len(f"{length:g} um"), y0 - 6), f"{length:g} um", fill=(0, 0, 0))
image.save(sys.argv[2])
