"""Edits that bring the fan-in cones of an eco's changed registers into a routed database.

The new netlist is the patched rtl's synthesis. Each target (a register's data pin, or a clock
gate's enable) takes the whole cone that drives it there, copied gate by gate up to registers,
clock gates, macros and ports, which the routed netlist already holds under the same instance
names. Registers that the routed netlist lacks are created with the synthesized name. The output
is a Tcl script of database edits for the eco's layout stage, and a summary.
"""

import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|tme_)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_\[\]]*)\s*\(\s*([^()]*?)\s*\)")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def database_name(name):
    # the database keeps a bus index in an instance name escaped, as the netlist reader writes it
    return name.replace("[", "\\[").replace("]", "\\]")


def base_name(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output"):
                self.ports(keyword, statement)
                continue
            if keyword in ("wire", "reg") or keyword.startswith("//") or keyword.startswith("/*"):
                continue
            if keyword == "assign":
                sys.exit(f"{path}: assignments are not handled: {statement[:80]}")
            match = INSTANCE.match(statement)
            if not match:
                sys.exit(f"{path}: unparsed statement: {statement[:80]}")
            master, name, pins = match.groups()
            self.cells[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(pins) if net})
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.by_base = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                self.by_base.setdefault(base_name(name), []).append(name)

    def ports(self, keyword, statement):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        high, low = match.group(3), match.group(4)
        for port in match.group(5).split(","):
            port = clean(port)
            bits = [port] if high is None else [f"{port}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if keyword == "input" else self.outputs).update(bits)

    @staticmethod
    def is_output(master, pin):
        return pin in OUTPUT_PINS or pin.startswith("rd_out")

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


def read_targets(path, netlist):
    targets = []
    clocks = []
    for line in open(path):
        line = line.split("#")[0].split()
        if not line:
            continue
        kind = line[0]
        if kind == "clock":
            clocks.append((line[1], line[2]))
            continue
        matched = [name for name in netlist.cells if fnmatch.fnmatchcase(base_name(name), line[1])]
        if not matched:
            sys.exit(f"{path}: {line[1]} matches no cell of the new netlist")
        pin = {"register": "D", "gate": "ENA"}[kind]
        targets.extend((name, pin) for name in sorted(matched))
    return targets, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched rtl")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    new = Netlist(arguments.new)
    routed = Netlist(arguments.routed)
    targets, clocks = read_targets(arguments.targets, new)

    def routed_cell(name):
        names = routed.by_base.get(base_name(name), [])
        if len(names) > 1:
            sys.exit(f"{name}: several routed cells of that register: {names}")
        return names[0] if names else None

    # registers of the new netlist without a routed twin are created
    created = [name for name, pin in targets if routed_cell(name) is None]
    for name in created:
        if not new.sequential(name):
            sys.exit(f"{name}: a new cell that is no register")

    # cones: gates copied, leaves mapped to routed nets
    gates = {}
    leaves = {}
    nets = {}
    edits = []
    pending = [new.cells[name][1][pin] for name, pin in targets]
    while pending:
        net = pending.pop()
        if net in nets or net in leaves:
            continue
        if net in new.inputs:
            leaves[net] = ("port", net)
            continue
        if net not in new.driver:
            sys.exit(f"net {net} of the new netlist has no driver")
        cell, pin = new.driver[net]
        if new.sequential(cell):
            twin = routed_cell(cell)
            if twin is None:
                nets[net] = f"{arguments.prefix}_net_{len(nets)}"
            else:
                leaves[net] = ("cell", twin, pin)
            continue
        nets[net] = f"{arguments.prefix}_net_{len(nets)}"
        if cell not in gates:
            gates[cell] = f"{arguments.prefix}_cell_{len(gates)}"
            master, pins = new.cells[cell]
            for input_pin, input_net in pins.items():
                if not new.is_output(master, input_pin):
                    pending.append(input_net)

    # a routed leaf's net: the routed pin's net; a port's net is taken after its port buffer
    def routed_net(leaf):
        if leaf[0] == "cell":
            master, pins = routed.cells[leaf[1]]
            if leaf[2] not in pins:
                sys.exit(f"{leaf[1]} has no pin {leaf[2]} in the routed netlist")
            return pins[leaf[2]]
        loads = routed.loads.get(leaf[1], [])
        if len(loads) == 1 and routed.cells[loads[0][0]][0].startswith("BUF"):
            buffer = routed.cells[loads[0][0]][1]
            return [net for pin, net in buffer.items() if pin == "Y"][0]
        return leaf[1]

    def target_net(net):
        if net in nets:
            return ("new", nets[net])
        return ("old", routed_net(leaves[net]))

    lines = [f"# generated by scripts/eco_cones.py from {arguments.new} and {arguments.routed}"]
    lines.append(f"set eco_new_nets {{{' '.join(sorted(set(nets.values())))}}}")
    for net in sorted(set(nets.values())):
        lines.append(f"eco_net {net}")
    for cell, name in sorted(gates.items(), key=lambda item: item[1]):
        master, pins = new.cells[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            if new.is_output(master, pin):
                if net in nets:
                    connections.append(f"{pin} {{new {nets[net]}}}")
            else:
                connections.append(f"{pin} {{{' '.join(target_net(net))}}}")
        lines.append(f"eco_cell {name} {master} {{{' '.join(connections)}}}")
    for name in created:
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            kind, value = target_net(net) if not new.is_output(master, pin) else ("new", nets.get(net, ""))
            if value:
                connections.append(f"{pin} {{{kind} {value}}}")
        source = [routed_cell(cell) for pattern, cell in clocks if fnmatch.fnmatchcase(base_name(name), pattern)]
        if not source or source[0] is None:
            sys.exit(f"{name}: no clock source among the targets' clock lines")
        lines.append(f"eco_register {{{database_name(name)}}} {master} {{{' '.join(connections)}}} {{{source[0]}}}")
    for name, pin in targets:
        if name in created:
            continue
        kind, value = target_net(new.cells[name][1][pin])
        lines.append(f"eco_target {{{routed_cell(name)}}} {pin} {{{kind} {value}}}")
    open(arguments.out, "w").write("\n".join(lines) + "\n")

    masters = {}
    for cell in gates:
        masters[new.cells[cell][0]] = masters.get(new.cells[cell][0], 0) + 1
    print(f"targets {len(targets)}, registers created {len(created)}, gates copied {len(gates)}, "
          f"routed leaves {len(leaves)}, new nets {len(set(nets.values()))}")
    print("gates by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))


if __name__ == "__main__":
    main()
