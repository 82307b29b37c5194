"""Splice the changed nets' wiring from the scratch route into the open layout.

The open layout is the eco's database written before routing, with the changed nets' wires taken
up; the scratch layout is the same design routed with every other net held as special wires. The
result is the open layout with the changed nets' entries (and any new via definitions) of the
scratch layout, and every other line unchanged.
"""

import argparse
import hashlib
import sys


def sections(lines):
    found = {}
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if start is None and words[0] in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
            start = (words[0], index)
        elif start is not None and words[:2] == ["END", start[0]]:
            found[start[0]] = (start[1], index)
            start = None
    return found


def entries(lines, section):
    first, last = section
    items = {}
    order = []
    name = None
    for index in range(first + 1, last):
        stripped = lines[index].strip()
        if name is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise SystemExit(f"splice: unparsed line {index + 1}: {stripped[:60]}")
            name = stripped.split()[1]
            begin = index
        if stripped.endswith(";"):
            if name in items:
                raise SystemExit(f"splice: {name} twice")
            items[name] = (begin, index + 1)
            order.append(name)
            name = None
    if name is not None:
        raise SystemExit(f"splice: entry {name} not closed")
    return items, order


def digest(lines, section):
    return hashlib.sha256("".join(lines[section[0]:section[1] + 1]).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--open", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    opened = open(arguments.open).readlines()
    scratch = open(arguments.scratch).readlines()
    changed = [name for name in open(arguments.nets).read().split() if name]
    open_sections = sections(opened)
    scratch_sections = sections(scratch)
    for name in ("COMPONENTS", "NETS"):
        if name not in open_sections or name not in scratch_sections:
            raise SystemExit(f"splice: no {name} section")
    if digest(opened, open_sections["COMPONENTS"]) != digest(scratch, scratch_sections["COMPONENTS"]):
        raise SystemExit("splice: the scratch route changed the components")

    open_nets, open_order = entries(opened, open_sections["NETS"])
    scratch_nets, _ = entries(scratch, scratch_sections["NETS"])
    replacement = {}
    for name in changed:
        if name not in open_nets:
            raise SystemExit(f"splice: {name} not in the open layout")
        if name not in scratch_nets:
            raise SystemExit(f"splice: {name} not routed in the scratch layout")
        begin, end = scratch_nets[name]
        text = scratch[begin:end]
        if not any("+ ROUTED" in line for line in text):
            raise SystemExit(f"splice: {name} has no wiring in the scratch layout")
        replacement[name] = text

    new_vias = []
    if "VIAS" in scratch_sections:
        scratch_vias, scratch_via_order = entries(scratch, scratch_sections["VIAS"])
        open_vias = {}
        if "VIAS" in open_sections:
            found, _ = entries(opened, open_sections["VIAS"])
            open_vias = {name: "".join(opened[b:e]) for name, (b, e) in found.items()}
        for name in scratch_via_order:
            begin, end = scratch_vias[name]
            text = "".join(scratch[begin:end])
            if name in open_vias:
                if open_vias[name] != text:
                    raise SystemExit(f"splice: via {name} differs")
            else:
                new_vias.append(text)
    if new_vias and "VIAS" not in open_sections:
        raise SystemExit("splice: new vias but no VIAS section to take them")

    out = []
    nets_first, nets_last = open_sections["NETS"]
    vias_last = open_sections["VIAS"][1] if "VIAS" in open_sections else None
    index = 0
    while index < len(opened):
        line = opened[index]
        if vias_last is not None and index == open_sections["VIAS"][0] and new_vias:
            words = line.split()
            out.append(f"VIAS {int(words[1]) + len(new_vias)} ;\n")
        elif index == vias_last:
            out.extend(new_vias)
            out.append(line)
        elif nets_first < index < nets_last:
            for name in open_order:
                begin, end = open_nets[name]
                out.extend(replacement.get(name, opened[begin:end]))
            index = nets_last
            out.append(opened[index])
        else:
            out.append(line)
        index += 1
    with open(arguments.out, "w") as result:
        result.writelines(out)
    print(f"splice: {len(replacement)} nets and {len(new_vias)} vias taken from the scratch route")


if __name__ == "__main__":
    sys.exit(main())
