# ----------------------------------------------------------------------------
# eco_picture.py : new ECO cells against their fan-in and fan-out
# ----------------------------------------------------------------------------
import argparse
import re
import struct
import zlib

BACKGROUND = (255, 255, 255)
START_CELL = (222, 222, 222)
MACRO = (90, 90, 90)
NEIGHBOUR = (40, 110, 220)
NEW_CELL = (220, 30, 30)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = text.split("COMPONENTS", 1)[1].split("END COMPONENTS")[0]
    places = {}
    for name, cell, x, y in re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
        places[name] = (cell, int(x), int(y))
    nets = text.split("\nNETS", 1)[1].split("END NETS")[0]
    members = []
    for body in nets.split(";"):
        members.append(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", body))
    return units, die, places, members


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + \
        struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the new cells of an ECO and the start cells beside them.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--new", required=True, help="names of the new cells, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    units, die, places, members = read_def(args.def_file)
    new = {line.strip() for line in open(args.new) if line.strip()}
    missing = new - set(places)
    if missing:
        raise SystemExit(f"eco_picture: {len(missing)} new cells not in the layout, such as {sorted(missing)[0]}")

    # Start cells on the new cells' nets; clock, scan and other wide nets
    # reach the whole block and are left out
    neighbours = set()
    for names in members:
        if len(names) > 40 or not new.intersection(names):
            continue
        neighbours.update(name for name in names if name not in new and name in places)

    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def plot(x, y, colour, size):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        for dy in range(size):
            for dx in range(size):
                if 0 <= column + dx < width and 0 <= row - dy < height:
                    pixels[(row - dy) * width + column + dx] = colour

    for name, (cell, x, y) in places.items():
        if cell.startswith("fakeram"):
            continue
        if not cell.startswith(("FILLER", "TAPCELL")):
            plot(x, y, START_CELL, 1)
    for name, (cell, x, y) in places.items():
        if cell.startswith("fakeram"):
            for dy in range(0, int(84 * units * scale) + 1):
                for dx in range(0, int(16.72 * units * scale) + 1):
                    plot(x + dx / scale, y + dy / scale, MACRO, 1)
    for name in neighbours:
        plot(places[name][1], places[name][2], NEIGHBOUR, 3)
    for name in new:
        plot(places[name][1], places[name][2], NEW_CELL, 4)

    write_png(args.out, pixels, width, height)
    print(f"eco_picture: {len(new)} new cells, {len(neighbours)} start cells beside them, {args.out}")


if __name__ == "__main__":
    main()
