"""Congestion map of a global route from the dump of congestion.tcl."""
import struct
import sys
import zlib

# routing tracks per um of the top, by direction, in a strip and over a
# partition (kept M6 tracks across, M7 along)
STRIP = {"h": 18.5 + 20.8 + 15.6, "v": 27.8 + 20.8 + 13.7}
OVER_PARTITION = {"h": 4.3, "v": 13.7}
SCALE = 3


def colour(ratio):
    if ratio <= 0:
        return (255, 255, 255)
    if ratio < 0.5:
        return (255, 255, int(255 * (1 - ratio * 2)))
    if ratio < 1.0:
        return (255, int(255 * (1 - (ratio - 0.5) * 2)), 0)
    return (140, 0, 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(dump, png):
    blocks = []
    demand = {"h": {}, "v": {}}
    cut = None
    for line in open(dump):
        words = line.split()
        if words[0] == "die":
            die_w, die_h, bin_um = float(words[1]), float(words[2]), float(words[4])
            columns, rows = int(words[6]), int(words[8])
        elif words[0] == "block":
            blocks.append([float(v) for v in words[2:6]])
        elif words[0] in ("h", "v"):
            demand[words[0]][(int(words[1]), int(words[2]))] = int(words[3])
        elif words[0] == "cut":
            cut = float(words[1]), float(words[2])

    def over_partition(x, y):
        return any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blocks)

    width, height = columns * SCALE, rows * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    worst = 0.0
    for row in range(rows):
        for column in range(columns):
            x, y = (column + 0.5) * bin_um, (row + 0.5) * bin_um
            tracks = OVER_PARTITION if over_partition(x, y) else STRIP
            ratio = max(demand[d].get((column, row), 0) / (tracks[d] * bin_um) for d in ("h", "v"))
            worst = max(worst, ratio)
            for dy in range(SCALE):
                for dx in range(SCALE):
                    pixels[height - 1 - (row * SCALE + dy)][column * SCALE + dx] = colour(ratio)
    for x1, y1, x2, y2 in blocks:
        for x in range(int(x1 / bin_um * SCALE), int(x2 / bin_um * SCALE)):
            for y in (y1, y2):
                pixels[min(height - 1, height - 1 - int(y / bin_um * SCALE))][min(width - 1, x)] = (0, 0, 0)
        for y in range(int(y1 / bin_um * SCALE), int(y2 / bin_um * SCALE)):
            for x in (x1, x2):
                pixels[height - 1 - y][min(width - 1, int(x / bin_um * SCALE))] = (0, 0, 0)
    if cut:
        column = min(width - 1, int(cut[0] / bin_um * SCALE))
        for y in range(int(cut[1] / bin_um * SCALE), height):
            pixels[height - 1 - y][column] = (0, 0, 255)
    write_png(png, pixels, width, height)
    print(f"worst bin at {worst:.2f} of its tracks")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
