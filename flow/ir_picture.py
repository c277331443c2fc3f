import csv
import sys

import numpy
import klayout.lay as lay

nominal = 1.2
panel = 230
margin = 14
bar_height = 10
width = 2 * panel + 3 * margin
height = panel + bar_height + 6 * margin

background = (255, 255, 255)
empty = (228, 228, 228)
ink = (0, 0, 0)
ramp = numpy.array(((48, 18, 59), (70, 107, 227), (40, 188, 235), (50, 241, 152), (164, 252, 60),
                    (238, 207, 58), (251, 128, 34), (208, 47, 5), (122, 4, 3)), dtype=float)

# glyphs five rows high, one string a row
glyphs = {
    "0": "111 101 101 101 111", "1": "010 110 010 010 111", "2": "111 001 111 100 111",
    "3": "111 001 111 001 111", "4": "101 101 111 001 001", "5": "111 100 111 001 111",
    "6": "111 100 111 101 111", "7": "111 001 010 010 010", "8": "111 101 111 101 111",
    "9": "111 101 111 001 111", ".": "0 0 0 0 1", " ": "00 00 00 00 00", "%": "101 001 010 100 101",
    "m": "00000 11110 10101 10101 10101", "V": "101 101 101 101 010", "D": "110 101 101 101 110",
    "S": "111 100 111 001 111",
}


def fail(message):
    raise SystemExit(f"FAIL ir_picture: {message}")


def read_rail(path, rail):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"{rail}: cannot read {path} ({error.strerror})")
    points = []
    names = []
    with handle:
        content = handle.read()
        # a file cut inside a number still parses, so a last line without its newline fails
        if content and not content.endswith("\n"):
            fail(f"{rail}: {path} ends inside a line")
        rows = csv.reader(content.splitlines())
        header = next(rows, None)
        if header is None or [name.strip() for name in header[3:6]] != ["X location", "Y location", "Voltage"]:
            fail(f"{rail}: {path} has no header line with X location, Y location and Voltage")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                points.append((float(row[3]), float(row[4]), float(row[5])))
                names.append(row[0])
            except ValueError:
                fail(f"{rail}: cannot parse line {number} of {path}: {','.join(row)}")
    if not points:
        fail(f"{rail}: {path} holds no voltages")
    points = numpy.array(points)
    if not numpy.all(numpy.isfinite(points)):
        fail(f"{rail}: {path} holds a value that is not a number")
    drop = nominal - points[:, 2] if rail == "VDD" else points[:, 2]
    return points[:, 0], points[:, 1], drop, names


def colour(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(ramp) - 1)
    return numpy.stack([numpy.interp(position, numpy.arange(len(ramp)), ramp[:, channel])
                        for channel in range(3)], axis=-1)


def text_width(string, scale=2):
    return sum(len(glyphs[character].split()[0]) + 1 for character in string) * scale


def text(image, string, left, top, scale=2):
    for character in string:
        pattern = glyphs[character].split()
        for row, line in enumerate(pattern):
            for column, bit in enumerate(line):
                if bit == "1":
                    image[top + row * scale:top + (row + 1) * scale,
                          left + column * scale:left + (column + 1) * scale] = ink
        left += (len(pattern[0]) + 1) * scale


def main(vdd_file, vss_file, png_file):
    rails = {"VDD": read_rail(vdd_file, "VDD"), "VSS": read_rail(vss_file, "VSS")}

    for rail, (x, y, drop, names) in rails.items():
        # of the nodes at the worst drop, a logic cell is named before a filler
        tied = numpy.flatnonzero(drop == drop.max())
        logic = [index for index in tied if not names[index].startswith("FILLER")]
        worst = int((logic or tied)[0])
        print(f"ir {rail}: worst drop {drop[worst] * 1000:.2f} mV ({drop[worst] / nominal * 100:.2f}% of {nominal} V)"
              f" at ({x[worst]:.1f}, {y[worst]:.1f}) um on {names[worst]}, mean drop {drop.mean() * 1000:.2f} mV"
              f" over {len(drop)} nodes")

    # one scale for both rails, from 0 to the larger worst drop
    top_drop = max(rail[2].max() for rail in rails.values())
    x_low = min(rail[0].min() for rail in rails.values())
    y_low = min(rail[1].min() for rail in rails.values())
    x_high = max(rail[0].max() for rail in rails.values())
    y_high = max(rail[1].max() for rail in rails.values())
    span = max(x_high - x_low, y_high - y_low)
    pixel = span / (panel - 1)

    image = numpy.zeros((height, width, 3))
    image[:, :] = background
    for index, (rail, (x, y, drop, _)) in enumerate(rails.items()):
        left = margin + index * (panel + margin)
        top = 3 * margin

        # worst drop of the nodes under each pixel
        columns = ((x - x_low) / pixel).astype(int)
        rows = panel - 1 - ((y - y_low) / pixel).astype(int)
        worst = numpy.full((panel, panel), -1.0)
        numpy.maximum.at(worst, (rows, columns), drop)
        covered = worst >= 0
        image[top:top + panel, left:left + panel] = numpy.where(covered[:, :, None],
                                                                colour(worst / top_drop), empty)
        text(image, f"{rail} {drop.max() * 1000:.1f} mV {drop.max() / nominal * 100:.2f}%", left, margin)

    # scale bar with its ends and middle
    bar_top = 3 * margin + panel + margin
    bar_left = margin
    bar_width = width - 2 * margin
    image[bar_top:bar_top + bar_height, bar_left:bar_left + bar_width] = colour(numpy.linspace(0, 1, bar_width))
    for fraction in (0.0, 0.5, 1.0):
        column = bar_left + int(fraction * (bar_width - 1))
        image[bar_top + bar_height:bar_top + bar_height + 4, column] = ink
        label = f"{fraction * top_drop * 1000:.1f} mV"
        offset = min(max(margin, column - text_width(label) // 2), width - margin - text_width(label))
        text(image, label, offset, bar_top + bar_height + 6)

    buffer = lay.PixelBuffer(width, height)
    rgb = image.astype(numpy.int64)
    packed = (0xFF000000 | (rgb[:, :, 0] << 16) | (rgb[:, :, 1] << 8) | rgb[:, :, 2]).tolist()
    for row in range(height):
        for column in range(width):
            buffer.set_pixel(column, row, packed[row][column])
    buffer.write_png(png_file)


if len(sys.argv) != 4:
    fail("usage: ir_picture.py VDD.voltage.csv VSS.voltage.csv picture.png")
main(*sys.argv[1:])
