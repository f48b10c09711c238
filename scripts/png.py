# ============================================================================
# png.py : minimal RGB PNG writer for report pictures
# ============================================================================

import struct
import zlib


def _chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def write_png(path, pixels):
    """Write rows of (r, g, b) tuples, top row first."""
    height = len(pixels)
    width = len(pixels[0])
    rows = b"".join(b"\x00" + bytes(c for pixel in line for c in pixel) for line in pixels)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(_chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(_chunk(b"IEND", b""))
