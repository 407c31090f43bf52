"""Routing use per layer from a global route's guides, as a picture and as counts at cuts.

python3 flow/guide_usage.py GUIDES --png OUT.png [--layers M2,M4,M6,M3,M5] [--gcell 0.57] [--from-y UM]
                            [--cuts-y UM,UM] [--cuts-x UM,UM,...]

Each net's guides mark the gcells that its route may use on each layer; a gcell's use on a layer is the number
of nets whose guides cover it there. The picture has one band per layer, north up, from --from-y to the top of
the guides: white is unused, red rises to the layer's track count in a gcell, black is above it. With --cuts-x,
the number of nets that cross each vertical cut between the two heights of --cuts-y is printed per layer beside
the tracks there. The guides give the router's corridor, not its wires, so the counts are upper bounds.
"""

import argparse
import struct
import sys
import zlib

import numpy

# ASAP7 routing pitches in um
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
DBU = 1000


def read_guides(path, gcell, layers):
    """Return {layer: array of use per gcell} and the grid's size."""
    nets = []
    boxes = []
    width = 0
    height = 0
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line == "(":
                boxes = []
            elif line == ")":
                nets.append(boxes)
            else:
                fields = line.split()
                if len(fields) == 5:
                    x1, y1, x2, y2 = (int(value) for value in fields[:4])
                    boxes.append((x1, y1, x2, y2, fields[4]))
                    width = max(width, x2)
                    height = max(height, y2)
    if not nets:
        sys.exit(f"guide_usage: no guides in {path}")
    step = int(round(gcell * DBU))
    columns = width // step + 1
    rows = height // step + 1
    use = {layer: numpy.zeros((rows, columns), numpy.int32) for layer in layers}
    for boxes in nets:
        marked = {}
        for x1, y1, x2, y2, layer in boxes:
            if layer not in use:
                continue
            cells = marked.setdefault(layer, set())
            for row in range(y1 // step, (y2 - 1) // step + 1):
                for column in range(x1 // step, (x2 - 1) // step + 1):
                    cells.add((row, column))
        for layer, cells in marked.items():
            index = numpy.array(list(cells))
            use[layer][index[:, 0], index[:, 1]] += 1
    return use, step, len(nets)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("guides")
    parser.add_argument("--png", required=True)
    parser.add_argument("--layers", default="M2,M4,M6,M3,M5")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--from-y", type=float, default=0.0, help="lowest height shown, um")
    parser.add_argument("--cuts-y", default="", help="lower and upper height of the cuts, um")
    parser.add_argument("--cuts-x", default="", help="x of each vertical cut, um")
    args = parser.parse_args()

    layers = args.layers.split(",")
    unknown = [layer for layer in layers if layer not in PITCH]
    if unknown:
        sys.exit(f"guide_usage: no pitch for {', '.join(unknown)}")
    use, step, count = read_guides(args.guides, args.gcell, layers)
    print(f"guide_usage: {count} nets, gcell {args.gcell} um")

    first = int(args.from_y * DBU) // step
    bands = []
    for layer in layers:
        tracks = args.gcell / PITCH[layer]
        ratio = use[layer][first:][::-1] / tracks
        level = numpy.clip(ratio, 0.0, 1.0)
        band = numpy.zeros(ratio.shape + (3,), numpy.uint8)
        band[..., 0] = 255
        band[..., 1] = (255 * (1.0 - level)).astype(numpy.uint8)
        band[..., 2] = (255 * (1.0 - level)).astype(numpy.uint8)
        band[ratio > 1.0] = (0, 0, 0)
        bands.append(band)
        bands.append(numpy.full((4, ratio.shape[1], 3), 128, numpy.uint8))
        print(f"guide_usage: {layer}: {int((ratio > 1.0).sum())} gcells above their track count")
    write_png(args.png, numpy.concatenate(bands[:-1]))

    if args.cuts_x:
        if not args.cuts_y:
            sys.exit("guide_usage: --cuts-x needs --cuts-y")
        low, high = (int(float(value) * DBU) // step for value in args.cuts_y.split(","))
        for layer in layers:
            tracks = (high - low) * args.gcell / PITCH[layer]
            counts = []
            for x in args.cuts_x.split(","):
                column = int(float(x) * DBU) // step
                counts.append(f"{float(x):.0f} um: {int(use[layer][low:high, column].sum())}")
            print(f"guide_usage: {layer} cuts ({tracks:.0f} tracks each): " + ", ".join(counts))


if __name__ == "__main__":
    main()
