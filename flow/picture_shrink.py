"""Shrinks a layout picture by a whole factor, keeping cells visible."""

import sys

import klayout.lay as lay

# Averaging would blur single cells into grey noise that compresses badly,
# so a block of pixels turns into the cell colour once it is mostly covered.
CELL_COLOUR = 0xFFB0B0B0
THRESHOLD = 90

source = lay.PixelBuffer.read_png(sys.argv[1])
factor = int(sys.argv[3])
width = source.width() // factor
height = source.height() // factor
target = lay.PixelBuffer(width, height)

for y in range(height):
    for x in range(width):
        total = 0
        for dy in range(factor):
            for dx in range(factor):
                pixel = source.pixel(x * factor + dx, y * factor + dy)
                total += ((pixel >> 16) & 255) + ((pixel >> 8) & 255) + (pixel & 255)
        if total // (factor * factor) > THRESHOLD:
            target.set_pixel(x, y, CELL_COLOUR)
        else:
            target.set_pixel(x, y, source.pixel(x * factor, y * factor))

target.write_png(sys.argv[2])
