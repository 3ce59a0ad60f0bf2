#!/usr/bin/env python3
"""Draws a placed database as a PNG: macros in grey, standard cells coloured by unit."""

import struct
import sys
import zlib

COLOURS = {
    "u_ingest": (230, 25, 75), "u_fingerprint": (245, 130, 48), "u_sketch": (255, 200, 25),
    "u_selector": (210, 245, 60), "u_prefetch": (60, 180, 75), "u_region_hash": (70, 240, 240),
    "u_builder": (0, 130, 200), "u_table_a": (145, 30, 180), "u_table_b": (145, 30, 180),
    "u_probe": (240, 50, 230), "u_verify": (128, 0, 0), "u_record_out": (170, 110, 40),
    "u_counters": (0, 0, 128), "u_apb_regs": (128, 128, 0), "u_control": (128, 128, 0),
}
OTHER = (150, 150, 150)


def unit_of(name):
    head = name.replace("\\", "").split("/")[0].split(".")[0]
    return head


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(listing, png, width=900):
    cells, macros = [], []
    for line in open(listing):
        fields = line.split()
        if fields[0] == "die":
            x0, y0, x1, y1 = map(int, fields[1:5])
        elif fields[0] == "macro":
            macros.append([int(value) for value in fields[3:7]])
        elif fields[0] == "cell":
            cells.append((unit_of(fields[1]), [int(value) for value in fields[3:7]]))
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(box, colour):
        left, bottom, right, top = (int((box[0] - x0) * scale), int((box[1] - y0) * scale),
                                    int((box[2] - x0) * scale), int((box[3] - y0) * scale))
        for y in range(max(bottom, 0), min(max(top, bottom + 1), height)):
            row = (height - 1 - y) * width
            for x in range(max(left, 0), min(max(right, left + 1), width)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for box in macros:
        fill(box, (90, 90, 90))
    for unit, box in cells:
        fill(box, COLOURS.get(unit, OTHER))
    fill([x0, y0, x1, y0 + 1 / scale], (0, 0, 0))
    fill([x0, y1 - 1 / scale, x1, y1], (0, 0, 0))
    fill([x0, y0, x0 + 1 / scale, y1], (0, 0, 0))
    fill([x1 - 1 / scale, y0, x1, y1], (0, 0, 0))
    write_png(png, width, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
