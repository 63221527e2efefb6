#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


class DefError(Exception):
    pass


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS statement")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise DefError("no rectangular DIEAREA")
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        raise DefError("no PINS section")

    scale = int(units.group(1))
    die_box = [int(value) for value in die.groups()]
    pins = [parse_pin(statement) for statement in split_statements(section.group(2))]
    if len(pins) != int(section.group(1)):
        raise DefError(f"PINS declares {section.group(1)} pins, {len(pins)} found")
    return design.group(1) if design else "", scale, die_box, pins


def split_statements(body):
    statements = []
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk:
            continue
        if not chunk.startswith("-"):
            raise DefError(f"unparsed text in PINS: {chunk[:60]}")
        statements.append(chunk)
    return statements


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = tokens[1]
    pin = {"name": name, "special": False, "use": "SIGNAL", "direction": "", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        if keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "USE":
            pin["use"] = tokens[index + 2]
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index + 2]
        elif keyword == "PORT" or port is None and keyword in ("LAYER", "PLACED", "FIXED", "COVER"):
            port = {"layers": [], "location": None}
            pin["ports"].append(port)
            if keyword == "PORT":
                index += 2
                continue
        if keyword == "LAYER":
            port["layers"].append(tokens[index + 2])
        elif keyword in ("PLACED", "FIXED", "COVER"):
            open_at = tokens.index("(", index)
            port["location"] = (int(tokens[open_at + 1]), int(tokens[open_at + 2]))
        index += 2
    return pin


def edge_and_offset(location, die_box):
    x, y = location
    x0, y0, x1, y1 = die_box
    distances = {"west": abs(x - x0), "east": abs(x1 - x), "south": abs(y - y0), "north": abs(y1 - y)}
    edge = min(distances, key=distances.get)
    offset = y - y0 if edge in ("west", "east") else x - x0
    return edge, offset


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def runs(pins, gap):
    pins = sorted(pins, key=lambda pin: pin["offset"])
    groups = [[pins[0]]]
    for pin in pins[1:]:
        if pin["offset"] - groups[-1][-1]["offset"] > gap:
            groups.append([pin])
        else:
            groups[-1].append(pin)
    return groups


def pitch_text(offsets, scale):
    steps = sorted({later - earlier for earlier, later in zip(offsets, offsets[1:])})
    if not steps:
        return ""
    if steps[0] == steps[-1]:
        return f"{steps[0] / scale:.3f}"
    return f"{steps[0] / scale:.3f} to {steps[-1] / scale:.3f}"


def bus_label(bus, indices):
    if indices[0] is None:
        return bus
    if len(indices) == 1:
        return f"{bus}[{indices[0]}]"
    if indices[-1] - indices[0] + 1 == len(indices) or len(indices) > 8:
        return f"{bus}[{indices[-1]}:{indices[0]}]"
    return f"{bus}[{','.join(str(index) for index in reversed(indices))}]"


def table(headers, rows):
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="pins of a DEF by bus, edge and layer, as a reStructuredText table")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--gap-um", type=float, default=5.0, help="a larger gap between pins of one bus starts a new row")
    parser.add_argument("--command", default="make pin-table")
    args = parser.parse_args()

    try:
        design, scale, die_box, pins = read_def(args.def_file)
    except (OSError, DefError) as error:
        sys.exit(f"pin table: {args.def_file}: {error}")

    # signal pins by bus, edge and layer
    groups = defaultdict(list)
    supplies = []
    for pin in pins:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if len(pin["ports"]) != 1 or pin["ports"][0]["location"] is None or len(pin["ports"][0]["layers"]) != 1:
            sys.exit(f"pin table: {args.def_file}: pin {pin['name']} is not one placed shape on one layer")
        port = pin["ports"][0]
        edge, offset = edge_and_offset(port["location"], die_box)
        bus, index = bus_of(pin["name"])
        groups[(bus, edge, port["layers"][0])].append({"index": index, "offset": offset, "direction": pin["direction"]})
    if not groups:
        sys.exit(f"pin table: {args.def_file}: no signal pins")

    # rows in edge order, then by position along the edge
    edge_order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = []
    for (bus, edge, layer), members in groups.items():
        for run in runs(members, args.gap_um * scale):
            offsets = [pin["offset"] for pin in run]
            indices = sorted((pin["index"] for pin in run), key=lambda value: -1 if value is None else value)
            directions = sorted({pin["direction"].lower() for pin in run})
            rows.append((edge_order[edge], offsets[0], [
                bus_label(bus, indices), "/".join(directions), edge, layer, str(len(run)),
                f"{offsets[0] / scale:.3f}", f"{offsets[-1] / scale:.3f}", pitch_text(offsets, scale)]))
    rows.sort(key=lambda row: (row[0], row[1], row[2][0]))

    supply_rows = []
    for pin in supplies:
        layers = defaultdict(int)
        for port in pin["ports"]:
            for layer in port["layers"]:
                layers[layer] += 1
        for layer, count in sorted(layers.items()):
            supply_rows.append([pin["name"], pin["use"].lower(), layer, str(count)])

    width = (die_box[2] - die_box[0]) / scale
    height = (die_box[3] - die_box[1]) / scale
    signal_count = sum(len(members) for members in groups.values())
    title = args.title or f"Pins of {design}"
    lines = [title, "=" * len(title), "",
             f"Generated by ``scripts/pin_table.py`` (``{args.command}``) from ``{args.def_file}``. "
             f"The die is {width:.3f} by {height:.3f} um with {signal_count} signal pins. Offsets are in um "
             "from the die's lower left corner, along the edge, to the pin's centre. A row holds the pins of one "
             f"bus on one edge and layer with no gap above {args.gap_um:g} um between them.", ""]
    lines += table(["pins", "direction", "edge", "layer", "count", "first", "last", "pitch"], [row[2] for row in rows])
    if supply_rows:
        lines += ["", "Supply pins:", ""]
        lines += table(["net", "use", "layer", "shapes"], supply_rows)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin table: {design}, {signal_count} signal pins in {len(rows)} rows, {args.out}")


if __name__ == "__main__":
    main()
