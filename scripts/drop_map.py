#!/usr/bin/env python3
"""Drop map of one supply rail."""
import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def colour(fraction):
    # Blue through green and yellow to red
    stops = np.array([[40, 60, 160], [40, 170, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = np.clip(fraction, 0, 1) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage (V)")
    parser.add_argument("--ground", action="store_true", help="the rail is ground")
    parser.add_argument("--width", type=float, required=True, help="die width (um)")
    parser.add_argument("--height", type=float, required=True, help="die height (um)")
    parser.add_argument("--scale", type=float, default=14.0, help="drop at full red (mV)")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size (um)")
    parser.add_argument("--zoom", type=int, default=3, help="pixels a bin")
    args = parser.parse_args()

    # Read the drop at every pin
    columns = int(np.ceil(args.width / args.bin))
    rows = int(np.ceil(args.height / args.bin))
    drop = np.full((rows, columns), np.nan)
    count = 0
    with open(args.voltages) as stream:
        for record in csv.DictReader(stream):
            volts = float(record["Voltage"])
            millivolts = 1000 * (volts if args.ground else args.supply - volts)
            column = min(columns - 1, int(float(record["X location"]) / args.bin))
            row = min(rows - 1, int(float(record["Y location"]) / args.bin))
            if np.isnan(drop[row, column]) or millivolts > drop[row, column]:
                drop[row, column] = millivolts
            count += 1
    if count == 0:
        sys.exit(f"drop_map: no pins in {args.voltages}")
    worst = np.nanmax(drop)
    print(f"drop_map: {count} pins, worst {worst:.2f} mV ({100 * worst / 1000 / args.supply:.2f}%), "
          f"full scale {args.scale} mV")

    # Draw north up, empty bins grey, with a scale bar on the right
    image = colour(np.nan_to_num(drop, nan=0) / args.scale)
    image[np.isnan(drop)] = [200, 200, 200]
    image = image[::-1]
    image = np.repeat(np.repeat(image, args.zoom, axis=0), args.zoom, axis=1)
    bar = colour(np.linspace(1, 0, image.shape[0])[:, None].repeat(12, axis=1))
    gap = np.full((image.shape[0], 4, 3), 255, dtype=np.uint8)
    write_png(args.output, np.ascontiguousarray(np.concatenate([image, gap, bar], axis=1)))
    print(f"drop_map: wrote {args.output}")


if __name__ == "__main__":
    main()
