#!/usr/bin/env python3
"""Write the supply feed points of the top's bumps, or of the M9 strap ends, as sign-off's power.sources or as
voltage-source files for our own drop analysis."""

import argparse
import os
import re
import sys

# The top's flip-chip bumps (specification, section Power grid and routing):
# each rail on a 50 um square lattice, VDD at (25 + 50i, 50j) and VSS at
# (50i, 25 + 50j) from the die's centre, 16 um pads.
PITCH = 50.0
PAD = 16.0
STEP = 2.0
OFFSETS = {"VDD": (PITCH / 2, 0.0), "VSS": (0.0, PITCH / 2)}

# Measured from the die's edges instead (specification, section Compact derivative rsd_compact, and design review
# C5): in each axis the lines of both rails, 25 um apart, are centred on the die, with VSS on the first line from the
# west and from the south, as rsd's centred pattern has them. On rsd's die this gives rsd's pattern.
ORIGINS = ("centre", "edges")


def lattice_origin(die, net, origin):
    """Position of one bump of the net's lattice, in um from the die's lower left corner."""
    width, height = die
    if origin == "centre":
        return width / 2 + OFFSETS[net][0], height / 2 + OFFSETS[net][1]
    half = PITCH / 2
    first_x = (width - half * int(width / half)) / 2
    first_y = (height - half * int(height / half)) / 2
    if net == "VSS":
        return first_x, first_y
    return first_x + half, first_y + half


def band_depths(die, net, origin):
    """Depth of the band between each die edge and the nearest bump column or row of the net, in um."""
    width, height = die
    x0, y0 = lattice_origin(die, net, origin)
    xs = [x0 + PITCH * i for i in range(-int(width / PITCH) - 2, int(width / PITCH) + 3) if 0 <= x0 + PITCH * i <= width]
    ys = [y0 + PITCH * j for j in range(-int(height / PITCH) - 2, int(height / PITCH) + 3)
          if 0 <= y0 + PITCH * j <= height]
    if not xs or not ys:
        return {"west": width, "east": width, "south": height, "north": height}
    return {"west": min(xs), "east": width - max(xs), "south": min(ys), "north": height - max(ys)}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="the routed DEF")
    parser.add_argument("--ends", action="store_true",
                        help="feed each M9 strap at its two ends only, as a top with no bumps over the block")
    parser.add_argument("--write", nargs="+", metavar="CONFIG", default=[],
                        help="put the lists into these sign-off configurations in place of theirs")
    parser.add_argument("--check", nargs="+", metavar="CONFIG", default=[],
                        help="fail if the lists of any of these sign-off configurations differ")
    parser.add_argument("--vsrc", metavar="FOLDER",
                        help="write the points as OpenROAD voltage-source files FOLDER/VDD.vsrc and FOLDER/VSS.vsrc")
    parser.add_argument("--shift", nargs=2, type=float, metavar=("DX", "DY"), default=(0.0, 0.0),
                        help="move the bump pattern by DX, DY um, for --vsrc and --moved-copy only")
    parser.add_argument("--moved-copy", nargs=2, metavar=("CONFIG", "COPY"),
                        help="write a copy of the sign-off configuration CONFIG to COPY whose lists feed the pattern "
                             "moved by --shift, for a drop measurement; nothing else of the copy differs")
    parser.add_argument("--size", type=float, default=STEP,
                        help="side of the square that each point feeds in the voltage-source files, in um")
    parser.add_argument("--supply", type=float, default=0.7, help="voltage of the VDD sources, in V")
    parser.add_argument("--origin", choices=ORIGINS, default="centre",
                        help="measure the bump lattices from the die's centre (rsd) or from its edges (rsd_compact)")
    parser.add_argument("--max-band", type=float, metavar="UM",
                        help="fail if the band from any die edge to the nearest bump row or column of either rail is "
                             "deeper than this")
    arguments = parser.parse_args()
    if arguments.shift != (0.0, 0.0) and (arguments.write or arguments.check
                                          or (arguments.vsrc is None and arguments.moved_copy is None)):
        parser.error("--shift is for --vsrc and --moved-copy alone; sign-off's lists keep the centred pattern")
    if arguments.moved_copy is not None and (arguments.write or arguments.check or arguments.ends):
        parser.error("--moved-copy goes with --shift alone")
    return arguments


def read_straps(path):
    """Die size, and the M9 supply straps of VDD and VSS as (layer, x, bottom, top)."""
    die = None
    units = None
    straps = {"VDD": [], "VSS": []}
    net = None
    wire = re.compile(r"(?:ROUTED|NEW) (M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    with open(path) as stream:
        in_special = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    net = found.group(1)
                    continue
                found = wire.search(line)
                if found and net in straps:
                    layer, _, x1, y1, x2, y2 = found.groups()
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    if x1 == x2:
                        straps[net].append(("M9", x1, min(y1, y2), max(y1, y2)))
    if units is None or die is None:
        sys.exit("bumps: %s has no UNITS or DIEAREA" % path)
    scale = 1.0 / units
    for net in straps:
        straps[net] = [(layer, centre * scale, low * scale, high * scale) for layer, centre, low, high in straps[net]]
        if not straps[net]:
            sys.exit("bumps: no M9 straps on %s in %s" % (net, path))
    return (die[0] * scale, die[1] * scale), straps


def bump_points(die, net, straps, shift=(0.0, 0.0), origin="centre"):
    """Points every 2 um along each M9 strap of the net under a pad, where the pad's V9 cuts would land."""
    width, height = die
    base_x, base_y = lattice_origin(die, net, origin)
    steps = [STEP * (k + 0.5) - PAD / 2 for k in range(int(PAD / STEP))]
    points = []
    columns = int(width / PITCH) + 2
    rows = int(height / PITCH) + 2
    for i in range(-columns, columns + 1):
        for j in range(-rows, rows + 1):
            bump_x = base_x + shift[0] + PITCH * i
            bump_y = base_y + shift[1] + PITCH * j
            for _, x, y_low, y_high in straps:
                if abs(x - bump_x) > PAD / 2:
                    continue
                points += [(x, bump_y + step) for step in steps if y_low <= bump_y + step <= y_high]
    return sorted(set(points))


def end_points(straps):
    points = []
    for _, x, y_low, y_high in straps:
        points += [(x, y_low + 0.1), (x, y_high - 0.1)]
    return points


# one line for each run of points along a strap
def runs(points):
    group = []
    for point in points:
        if group and (point[0] != group[-1][0] or point[1] - group[-1][1] > STEP + 0.01):
            yield group
            group = []
        group.append(point)
    if group:
        yield group


def feed_points(die, straps, ends, shift=(0.0, 0.0), origin="centre"):
    feeds = {}
    for net in ("VDD", "VSS"):
        if ends:
            feeds[net] = end_points(straps[net])
        else:
            feeds[net] = bump_points(die, net, straps[net], shift, origin)
        if not feeds[net]:
            sys.exit("bumps: no feed points on %s" % net)
    return feeds


def source_lines(die, straps, ends, shift=(0.0, 0.0), origin="centre"):
    lines = []
    feeds = feed_points(die, straps, ends, shift, origin)
    for net in ("VDD", "VSS"):
        points = feeds[net]
        lines.append("sources.%s = [" % net)
        for group in runs(points):
            lines.append("  " + " ".join('["M9", %.3f, %.3f],' % point for point in group))
        lines.append("]")
        print("bumps: %d points on %s" % (len(points), net), file=sys.stderr)
    return lines


# The lists of a configuration run from the line that opens sources.VDD to the line that closes sources.VSS.
def source_block(lines, path):
    starts = [index for index, line in enumerate(lines) if line.startswith("sources.VDD = [")]
    vss = [index for index, line in enumerate(lines) if line.startswith("sources.VSS = [")]
    if len(starts) != 1 or len(vss) != 1 or vss[0] < starts[0]:
        sys.exit("bumps: %s has no single sources.VDD list followed by a sources.VSS list" % path)
    ends = [index for index in range(vss[0], len(lines)) if lines[index] == "]"]
    if not ends:
        sys.exit("bumps: the sources.VSS list of %s is not closed" % path)
    return starts[0], ends[0] + 1


# One source a line: x, y and the side of its square in um, then volts. The format has no room for a comment.
def write_vsrc(folder, die, straps, ends, shift, size, supply, origin="centre"):
    os.makedirs(folder, exist_ok=True)
    feeds = feed_points(die, straps, ends, shift, origin)
    for net, volts in (("VDD", supply), ("VSS", 0.0)):
        path = os.path.join(folder, "%s.vsrc" % net)
        with open(path, "w") as stream:
            for x, y in feeds[net]:
                stream.write("%.3f, %.3f, %.3f, %.3f\n" % (x, y, size, volts))
        print("bumps: %d points on %s, pattern moved by %g, %g um, in %s"
              % (len(feeds[net]), net, shift[0], shift[1], path))


def write_moved_copy(path, copy, die, straps, shift, origin="centre"):
    with open(path) as stream:
        text = stream.read().splitlines()
    start, end = source_block(text, path)
    lines = source_lines(die, straps, False, shift, origin)
    directory = os.path.dirname(copy)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(copy, "w") as stream:
        stream.write("\n".join(text[:start] + lines + text[end:]) + "\n")
    print("bumps: wrote %s, the lists of %s moved by %g, %g um" % (copy, path, shift[0], shift[1]))


def main():
    arguments = parse_arguments()
    die, straps = read_straps(arguments.def_file)
    origin = arguments.origin
    if arguments.max_band is not None:
        deep = []
        for net in ("VDD", "VSS"):
            bands = band_depths(die, net, origin)
            print("bumps: %s bands from the %s: %s" % (net, origin if origin == "edges" else "centre's pattern",
                  ", ".join("%s %.2f um" % (edge, depth) for edge, depth in bands.items())))
            deep += ["%s %s %.2f um" % (net, edge, depth) for edge, depth in bands.items()
                     if depth > arguments.max_band]
        if deep:
            sys.exit("bumps: FAIL, bands deeper than %g um: %s" % (arguments.max_band, ", ".join(deep)))
        print("bumps: PASS, no band deeper than %g um" % arguments.max_band)
    if arguments.vsrc is not None:
        write_vsrc(arguments.vsrc, die, straps, arguments.ends, arguments.shift, arguments.size, arguments.supply,
                   origin)
        if not arguments.write and not arguments.check and arguments.moved_copy is None:
            return
    if arguments.moved_copy is not None:
        write_moved_copy(arguments.moved_copy[0], arguments.moved_copy[1], die, straps, arguments.shift, origin)
        return
    lines = source_lines(die, straps, arguments.ends, (0.0, 0.0), origin)
    if not arguments.write and not arguments.check:
        feed = "the M9 strap ends" if arguments.ends else "the top's bumps"
        print("# feed points at %s, written by flow/bumps.py from %s" % (feed, arguments.def_file))
        print("\n".join(lines))
        return
    for path in arguments.write:
        with open(path) as stream:
            text = stream.read().splitlines()
        start, end = source_block(text, path)
        with open(path, "w") as stream:
            stream.write("\n".join(text[:start] + lines + text[end:]) + "\n")
        print("bumps: wrote the feed points into %s" % path)
    differing = []
    for path in arguments.check:
        with open(path) as stream:
            text = stream.read().splitlines()
        start, end = source_block(text, path)
        if text[start:end] != lines:
            differing.append(path)
    if differing:
        sys.exit("bumps: FAIL, the feed points of %s differ from those of %s; run flow/bumps.py %s --write %s"
                 % (" and ".join(differing), arguments.def_file, arguments.def_file, " ".join(arguments.check)))
    if arguments.check:
        print("bumps: PASS, %s feed the points of %s" % (" and ".join(arguments.check), arguments.def_file))


if __name__ == "__main__":
    main()
