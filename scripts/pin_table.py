#!/usr/bin/env python3
"""Tables of the top's pin order and positions on each die edge, from a DEF, as reStructuredText."""

import argparse
import re
import sys
import textwrap

BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
EDGE_NAMES = {"south": "South", "north": "North", "west": "West", "east": "East"}


class DefError(Exception):
    pass


def read_pin_section(path):
    """Units, die box and the statements of the PINS section; stops at END PINS."""
    units = None
    die = None
    count = None
    statements = []
    text = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if count is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise DefError(f"DIEAREA is not a rectangle: {line.strip()}")
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    count = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                if text:
                    raise DefError(f"statement without its end before END PINS: {' '.join(text)[:80]}")
                break
            for word in words:
                if word == ";":
                    statements.append(text)
                    text = []
                else:
                    text.append(word)
        else:
            if count is None:
                raise DefError("no PINS section")
            raise DefError("the PINS section has no END PINS")
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS before the PINS section")
    if die is None:
        raise DefError("no DIEAREA before the PINS section")
    if len(statements) != count:
        raise DefError(f"PINS {count} announced, {len(statements)} read")
    return units, die, statements


def parse_pin(words):
    """Name, net use and absolute shapes (layer, x0, y0, x1, y1) of one pin statement."""
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"unparsed pin statement: {' '.join(words)[:80]}")
    name = words[1]
    use = "SIGNAL"
    shapes = []
    ports = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise DefError(f"pin {name}: unparsed word {words[index]}")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        if keyword in ("NET", "DIRECTION"):
            index += 3
        elif keyword == "USE":
            use = words[index + 2]
            index += 3
        elif keyword == "SPECIAL":
            index += 2
        elif keyword == "PORT":
            ports.append([])
            index += 2
        elif keyword == "LAYER":
            layer = words[index + 2]
            box = words[index + 3:index + 11]
            if len(box) != 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                raise DefError(f"pin {name}: unparsed LAYER shape")
            if not ports:
                ports.append([])
            if ports[-1] is None:
                raise DefError(f"pin {name}: a shape after the port's location")
            ports[-1].append((layer, int(box[1]), int(box[2]), int(box[5]), int(box[6])))
            index += 11
        elif keyword in ("FIXED", "PLACED", "COVER"):
            point = words[index + 2:index + 6]
            orientation = words[index + 6] if index + 6 < len(words) else ""
            if len(point) != 4 or point[0] != "(" or point[3] != ")":
                raise DefError(f"pin {name}: unparsed location")
            if orientation != "N":
                raise DefError(f"pin {name}: orientation {orientation} is not handled")
            if not ports or not ports[-1]:
                raise DefError(f"pin {name}: location without a shape")
            x = int(point[1])
            y = int(point[2])
            shapes.extend((layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in ports[-1])
            ports[-1] = None
            index += 7
        else:
            raise DefError(f"pin {name}: unparsed keyword {keyword}")
    if not ports or any(port is not None for port in ports):
        raise DefError(f"pin {name}: a port without a location")
    return name, use, shapes


def edge_of(name, shapes, die):
    """The die edge that the pin's shape touches, its centre along that edge, and its size."""
    if len(shapes) != 1:
        raise DefError(f"pin {name}: {len(shapes)} shapes, one expected for a signal pin")
    layer, x0, y0, x1, y1 = shapes[0]
    size = (x1 - x0, y1 - y0)
    die_x0, die_y0, die_x1, die_y1 = die
    if y0 == die_y0:
        return "south", layer, (x0 + x1) / 2, size
    if y1 == die_y1:
        return "north", layer, (x0 + x1) / 2, size
    if x0 == die_x0:
        return "west", layer, (y0 + y1) / 2, size
    if x1 == die_x1:
        return "east", layer, (y0 + y1) / 2, size
    raise DefError(f"pin {name}: not on a die edge")


def groups(pins):
    """Runs of neighbouring pins of one bus, or single pins, in order along the edge."""
    runs = []
    for position, name, layer in pins:
        match = BUS_BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        last = runs[-1] if runs else None
        if last and bit is not None and last["base"] == base and last["layer"] == layer:
            last["bits"].append(bit)
            last["positions"].append(position)
        else:
            runs.append({"base": base, "layer": layer, "bits": [bit], "positions": [position]})
    return runs


def bit_order(bits):
    if bits == [None]:
        return "single"
    if bits == list(range(bits[0], bits[0] + len(bits))):
        return f"{bits[0]} to {bits[-1]}"
    if bits == list(range(bits[0], bits[0] - len(bits), -1)):
        return f"{bits[0]} down to {bits[-1]}"
    return "out of order: " + ", ".join(str(bit) for bit in bits)


def pitch_text(positions, units):
    steps = sorted({round(b - a) for a, b in zip(positions, positions[1:])})
    if not steps:
        return "single"
    if len(steps) == 1:
        return f"{steps[0] / units:.3f}"
    return f"{steps[0] / units:.3f} to {steps[-1] / units:.3f}"


def table(runs, units, axis):
    out = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 22 10 20 10 13 13 12",
        "",
        "   * - Pins",
        "     - Count",
        "     - Bits in order",
        "     - Layer",
        f"     - {axis} first (um)",
        f"     - {axis} last (um)",
        "     - Pitch (um)",
    ]
    for run in runs:
        out += [
            f"   * - ``{run['base']}``",
            f"     - {len(run['positions'])}",
            f"     - {bit_order(run['bits'])}",
            f"     - {run['layer']}",
            f"     - {run['positions'][0] / units:.3f}",
            f"     - {run['positions'][-1] / units:.3f}",
            f"     - {pitch_text(run['positions'], units)}",
        ]
    return out


def spread(values, units):
    values = sorted(set(values))
    if len(values) <= 2:
        return " and ".join(f"{value / units:.3f}" for value in values)
    steps = pitch_text(values, units)
    kind = "steps" if " to " in steps else "pitch"
    return f"{values[0] / units:.3f} to {values[-1] / units:.3f}, {kind} {steps}"


def supply_rows(supplies, units):
    out = [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 10 8 8 18 28 28",
        "",
        "   * - Supply",
        "     - Layer",
        "     - Shapes",
        "     - Size, x by y (um)",
        "     - x centres (um)",
        "     - y centres (um)",
    ]
    for name in sorted(supplies):
        by_layer = {}
        for layer, x0, y0, x1, y1 in supplies[name]:
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
        for layer in sorted(by_layer, key=lambda text: (len(text), text)):
            boxes = by_layer[layer]
            sizes = sorted({(x1 - x0, y1 - y0) for x0, y0, x1, y1 in boxes})
            out += [
                f"   * - ``{name}``",
                f"     - {layer}",
                f"     - {len(boxes)}",
                "     - " + ", ".join(f"{x / units:.3f} x {y / units:.3f}" for x, y in sizes),
                "     - " + spread([(x0 + x1) / 2 for x0, y0, x1, y1 in boxes], units),
                "     - " + spread([(y0 + y1) / 2 for x0, y0, x1, y1 in boxes], units),
            ]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True, help="the run that wrote the DEF, named in the output")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        units, die, statements = read_pin_section(arguments.def_file)
        edges = {}
        supplies = {}
        sizes = set()
        for words in statements:
            name, use, shapes = parse_pin(words)
            if use in ("POWER", "GROUND"):
                supplies[name] = shapes
                continue
            edge, layer, position, size = edge_of(name, shapes, die)
            edges.setdefault(edge, []).append((position, name, layer))
            sizes.add((layer, size))
    except (OSError, ValueError, IndexError, DefError) as error:
        sys.exit(f"pin_table: {arguments.def_file}: {error}")
    if not edges:
        sys.exit(f"pin_table: {arguments.def_file}: no signal pin")

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    signal_count = sum(len(pins) for pins in edges.values())
    shapes = ", ".join(f"{x / units:.3f} x {y / units:.3f} um on {layer}" for layer, (x, y) in sorted(sizes))
    introduction = (
        f"This page is generated by ``scripts/pin_table.py`` (``make pin-table``) from the final DEF"
        f" of {arguments.run}. The die is {width:.3f} x {height:.3f} um, with {signal_count} signal"
        f" pins, each a shape of {shapes}. Positions are pin centres in um from the die's lower left"
        " corner. Each row is a run of neighbouring pins of one bus, with its bits in the order"
        " found along the edge, or a single pin."
    )
    out = [
        ".. generated by scripts/pin_table.py from the final DEF of the run named below; edit the",
        "   generator, not this file",
        "",
        "Pin positions",
        "=============",
        "",
        *textwrap.wrap(introduction, 100, break_on_hyphens=False),
        "",
    ]
    for edge in ("south", "north", "west", "east"):
        if edge not in edges:
            continue
        pins = sorted(edges[edge])
        axis = "x" if edge in ("south", "north") else "y"
        direction = "west to east" if axis == "x" else "south to north"
        title = f"{EDGE_NAMES[edge]} edge"
        out += [title, "-" * len(title), ""]
        out += [
            f"{len(pins)} pins from {axis} = {pins[0][0] / units:.3f} to {pins[-1][0] / units:.3f} um,"
            f" listed {direction}.",
            "",
        ]
        out += table(groups(pins), units, axis)
        out.append("")
    if supplies:
        out += ["Supply pins", "-----------", ""]
        out += supply_rows(supplies, units)
        out.append("")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"pin_table: {signal_count} signal pins on {len(edges)} edges written to {arguments.out}")


if __name__ == "__main__":
    main()
