# Row block layout picture
import csv
import struct
import sys
import zlib

SCALE = 1.5  # pixels per micron
COLORS = {
    "router": (200, 200, 205),
    "tap": (150, 150, 150),
    "cell": (40, 80, 190),
    "port_buffer": (30, 150, 60),
    "spine_stage": (220, 120, 20),
}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main(boxes_path, png_path):
    print(f"image: reading {boxes_path}")
    with open(boxes_path) as handle:
        boxes = [(row["kind"], *(float(row[key]) for key in ("x0", "y0", "x1", "y1"))) for row in csv.DictReader(handle)]
    die = [box for box in boxes if box[0] == "die"]
    if len(die) != 1:
        sys.exit("image: the box file has no die outline")
    _, die_x0, die_y0, die_x1, die_y1 = die[0]
    width = int((die_x1 - die_x0) * SCALE) + 1
    height = int((die_y1 - die_y0) * SCALE) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    # Paint routers first, then the cells over the rows, north up
    order = ["router", "tap", "cell", "port_buffer", "spine_stage"]
    for kind in order:
        color = bytes(COLORS[kind])
        for box_kind, x0, y0, x1, y1 in boxes:
            if box_kind != kind:
                continue
            left = int((x0 - die_x0) * SCALE)
            right = max(left + 1, int((x1 - die_x0) * SCALE))
            top = height - max(int((y1 - die_y0) * SCALE), 1)
            bottom = height - int((y0 - die_y0) * SCALE)
            for y in range(max(top, 0), min(bottom, height)):
                start = (y * width + left) * 3
                pixels[start:start + (min(right, width) - left) * 3] = color * (min(right, width) - left)

    # Frame the die and the routers
    for kind, x0, y0, x1, y1 in boxes:
        if kind not in ("die", "router"):
            continue
        left, right = int((x0 - die_x0) * SCALE), min(int((x1 - die_x0) * SCALE), width - 1)
        top, bottom = height - 1 - min(int((y1 - die_y0) * SCALE), height - 1), height - 1 - int((y0 - die_y0) * SCALE)
        for x in range(left, right + 1):
            for y in (top, bottom):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\x00\x00\x00"
        for y in range(top, bottom + 1):
            for x in (left, right):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = b"\x00\x00\x00"

    write_png(png_path, width, height, pixels)
    print(f"image: wrote {png_path} ({width} x {height} pixels)")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/noc_row/reports/place_boxes.csv",
         sys.argv[2] if len(sys.argv) > 2 else "runs/noc_row_place.png")
