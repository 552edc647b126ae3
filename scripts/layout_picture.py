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

rows = [line.split() for line in open(sys.argv[1]) if line.strip()]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
die = next([float(value) for value in row[1:5]] for row in rows if row[0] == "die")
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
image = Image.new("RGB", (width, height), "white")
draw = ImageDraw.Draw(image, "RGBA")


def rectangle(row):
    x0, y0, x1, y1 = (float(value) for value in row[1:5])
    return [(x0 - die[0]) * scale, height - (y1 - die[1]) * scale, (x1 - die[0]) * scale, height - (y0 - die[1]) * scale]


# Cells, then macros and partitions over them, then the core and the pins
for row in rows:
    if row[0] in COLOURS:
        draw.rectangle(rectangle(row), fill=COLOURS[row[0]])
for row in rows:
    if row[0] == "macro":
        box = rectangle(row)
        draw.rectangle(box, fill=(250, 210, 120, 255), outline=(120, 80, 0), width=2)
        if box[2] - box[0] > 60:
            draw.text((box[0] + 3, box[1] + 3), f"{row[5]} {row[6]}", fill=(0, 0, 0))
for row in rows:
    if row[0] == "core":
        draw.rectangle(rectangle(row), outline=(0, 0, 0), width=1)
    elif row[0] == "pin":
        x0, y0, x1, y1 = rectangle(row)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        draw.ellipse([x - 1.5, y - 1.5, x + 1.5, y + 1.5], fill=(200, 0, 200))
draw.rectangle([0, 0, width - 1, height - 1], outline=(0, 0, 0))
image.save(sys.argv[2])
