import sys

import klayout.lay as lay

# four levels per colour channel and no alpha, which compresses several times better
pixels = lay.PixelBuffer.read_png(sys.argv[1])
for y in range(pixels.height()):
    for x in range(pixels.width()):
        pixels.set_pixel(x, y, pixels.pixel(x, y) & 0xc0c0c0 | 0xff000000)
pixels.transparent = False
pixels.write_png(sys.argv[2])
