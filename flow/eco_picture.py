#!/usr/bin/env python3
# Marks of an ECO on a layout picture

import re
import sys


def read_def(path, nets, cells):
    """Return the database units, the places of the named cells and the wire segments of the named nets."""
    units = None
    places = {}
    segments = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith(("COMPONENTS", "NETS")):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
                net = None
            elif section == "COMPONENTS" and text.startswith("- "):
                name = text.split()[1]
                match = re.search(r"\( (-?\d+) (-?\d+) \)", text)
                if name in cells and match:
                    places[name] = (int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                    net = name if name in nets else None
                if net is None:
                    continue
                # Leave out pin patches, whose numbers are offsets and not points
                text = re.sub(r"RECT \( [^)]* \)", "", text)
                for statement in re.split(r"\+ ROUTED|NEW", text):
                    points = []
                    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", statement):
                        last = points[-1] if points else (0, 0)
                        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    if len(points) > 1:
                        segments.setdefault(net, []).append(points)
    if units is None:
        sys.exit(f"eco_picture: no UNITS in {path}")
    return units, places, segments


def main():
    layout, area_file, overlay, pixels = sys.argv[1:5]
    marked = sys.argv[5:]
    cells = {name for name in marked if not name.startswith("net:")}
    nets = {name[4:] for name in marked if name.startswith("net:")}
    units, places, segments = read_def(layout, nets, cells)

    # Take the picture's frame, in um, from the picture script
    with open(area_file) as handle:
        frame = [round(float(value) * units) for value in handle.read().split()]

    # Check that every name was found
    missing = sorted(cells - set(places)) + sorted(nets - set(segments))
    if missing:
        sys.exit(f"eco_picture: not placed or not routed in {layout}: {', '.join(missing)}")

    # Draw wires and cells in the picture's pixel frame
    scale = int(pixels) / (frame[2] - frame[0])

    def pixel(point):
        return (round((point[0] - frame[0]) * scale), round((frame[3] - point[1]) * scale))

    with open(overlay, "w") as handle:
        handle.write(f"viewbox 0 0 {pixels} {pixels}\n")
        for net in sorted(segments):
            for points in segments[net]:
                path = " ".join(f"{x},{y}" for x, y in map(pixel, points))
                handle.write(f"fill none stroke red stroke-width 3 polyline {path}\n")
        for name in sorted(places):
            x, y = pixel(places[name])
            handle.write(f"fill none stroke red stroke-width 3 circle {x},{y} {x + 9},{y}\n")
            if name.startswith("u_pad"):
                handle.write(f"fill white stroke none font 'DejaVu-Sans-Bold' font-size 14 "
                             f"text {x + 14},{y + 24} '{name}'\n")
    print(f"eco_picture: {len(places)} cells and {sum(len(s) for s in segments.values())} wire pieces of "
          f"{len(segments)} nets marked in {overlay}")


if __name__ == "__main__":
    main()
