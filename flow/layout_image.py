# Small PNG of a placed database from the boxes that flow/layout_dump.tcl writes
import struct
import sys
import zlib

boxes_path, image_path = sys.argv[1], sys.argv[2]
width = 900

boxes = []
with open(boxes_path) as handle:
    for line in handle:
        kind, *numbers = line.split()
        boxes.append((kind, [float(value) for value in numbers]))
die = next(numbers for kind, numbers in boxes if kind == "die")
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1

# Cell area per pixel, drawn from white (empty) to black (full)
density = [[0.0] * width for _ in range(height)]
for kind, numbers in boxes:
    if kind != "cell":
        continue
    x0, y0, x1, y1 = numbers
    column = min(int((x0 + x1) / 2 * scale), width - 1)
    row = min(int((y0 + y1) / 2 * scale), height - 1)
    density[row][column] += (x1 - x0) * (y1 - y0) * scale * scale

pixels = [[(255, 255, 255)] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        fill = min(density[row][column], 1.0)
        if fill > 0.0:
            shade = int(235 - 200 * fill)
            pixels[row][column] = (shade, shade, shade)


def paint(box, colour, outline_only=False):
    x0, y0, x1, y1 = (int(value * scale) for value in box)
    for row in range(max(y0, 0), min(y1 + 1, height)):
        for column in range(max(x0, 0), min(x1 + 1, width)):
            edge = row in (y0, y1) or column in (x0, x1)
            if edge or not outline_only:
                pixels[row][column] = colour


for kind, box in boxes:
    if kind == "macro":
        paint(box, (70, 110, 200))
    elif kind == "blockage":
        paint(box, (210, 60, 60), outline_only=True)
    elif kind == "core":
        paint(box, (150, 150, 150), outline_only=True)
for kind, numbers in boxes:
    if kind == "pin":
        x0, y0, x1, y1 = numbers
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        paint((middle[0] - 1, middle[1] - 1, middle[0] + 1, middle[1] + 1), (0, 150, 0))

# Clock wires: trunk and branch wires dark, wires to the clock pins light
def line(x0, y0, x1, y1, colour):
    steps = int(max(abs(x1 - x0), abs(y1 - y0)) * scale) + 1
    for step in range(steps + 1):
        column = int((x0 + (x1 - x0) * step / steps) * scale)
        row = int((y0 + (y1 - y0) * step / steps) * scale)
        if 0 <= row < height and 0 <= column < width:
            pixels[row][column] = colour


colours = {"wire_sys": ((120, 160, 255), (0, 40, 200)), "wire_ho": ((255, 150, 120), (200, 30, 0))}
for branch_pass in (0, 1):
    for kind, numbers in boxes:
        if kind in colours and int(numbers[4]) == branch_pass:
            line(*numbers[:4], colours[kind][branch_pass])

# North up: PNG rows run from the top
raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel)
               for row in reversed(range(height)))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))


with open(image_path, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
