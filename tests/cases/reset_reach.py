#!/usr/bin/env python3
"""Find every register that the asynchronous assertion of a reset pin reaches."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from collections import defaultdict

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bwmux",
           "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NOT_", "$_BUF_", "$_NAND_", "$_NOR_"}

# cell types whose outputs are registered, with their clear pins
REGISTERS = {
    "$dff": (), "$dffe": (), "$sdff": (), "$sdffe": (), "$sdffce": (), "$ff": (),
    "$adff": ("ARST",), "$adffe": ("ARST",), "$aldff": ("ALOAD",), "$aldffe": ("ALOAD",),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
    "$dlatch": (), "$adlatch": ("ARST",), "$dlatchsr": ("SET", "CLR"), "$sr": ("SET", "CLR"),
    "$memwr_v2": (), "$mem_v2": (),
}

PER_BIT_PORTS = {"D", "Q", "AD", "SET", "CLR"}


class Design:
    def __init__(self, module):
        self.cells = module["cells"]
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((net["hide_name"], len(name), name, index, len(net["bits"])))
        self.ports = module["ports"]
        self.readers = defaultdict(list)
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port, "input")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (name, port, index)
                    else:
                        self.readers[bit].append((name, port, index))

    def name(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        if not self.names[bit]:
            return f"bit {bit}"
        hidden, _, name, index, width = sorted(self.names[bit])[0]
        return name if width == 1 else f"{name}[{index}]"

    def base_name(self, bit):
        if not isinstance(bit, int) or not self.names[bit]:
            return None
        hidden, _, name, index, width = sorted(self.names[bit])[0]
        return None if hidden else name

    def is_register(self, cell):
        kind = cell["type"]
        if kind in REGISTERS:
            return True
        if kind == "$memrd_v2":
            return int(cell["parameters"].get("CLK_ENABLE", "0"), 2) != 0
        return not kind.startswith("$")

    # a constant select turns a multiplexer into a wire
    def resolve(self, bit):
        seen = 0
        while isinstance(bit, int) and bit in self.drivers and seen < 64:
            name, port, index = self.drivers[bit]
            cell = self.cells[name]
            connections = cell["connections"]
            if cell["type"] == "$mux" and connections["S"][0] in ("0", "1"):
                bit = connections["B" if connections["S"][0] == "1" else "A"][index]
            elif cell["type"] in ("$pos", "$buf", "$_BUF_") and index < len(connections["A"]):
                bit = connections["A"][index]
            else:
                break
            seen += 1
        return bit

    def affected(self, name, port, index):
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        outputs = [p for p, d in cell["port_directions"].items() if d == "output"]
        result = []
        if kind == "$mux" and connections["S"][0] in ("0", "1") and port != ("B" if connections["S"][0] == "1" else "A"):
            return result
        if kind in BITWISE or (kind in ("$mux", "$pmux") and port != "S"):
            out = connections["Y"]
            width = len(out)
            if kind == "$pmux" and port == "B":
                index %= width
            if index < width:
                result.append(out[index])
            if index == len(connections[port]) - 1:
                result.extend(out[index + 1:])
        else:
            for output in outputs:
                result.extend(connections[output])
        return [bit for bit in result if isinstance(bit, int)]


def clear_bits(cell, port, index):
    width = len(cell["connections"].get("Q", [None]))
    if port in PER_BIT_PORTS:
        return [index]
    return list(range(width))


def constant_clear(cell, port):
    if port != "ALOAD":
        return True
    return all(not isinstance(bit, int) for bit in cell["connections"]["AD"])


def analyse(design, sources):
    origin = defaultdict(frozenset)
    roots = defaultdict(frozenset)
    queue = []
    for source in sources:
        for bit in design.ports[source]["bits"]:
            origin[bit] = frozenset([source])
            roots[bit] = frozenset([source])
            queue.append(bit)

    def spread(out, pins, labels):
        if origin[out] >= pins and roots[out] >= labels:
            return
        origin[out] = origin[out] | pins
        roots[out] = roots[out] | labels
        queue.append(out)

    cleared = {}
    hits = defaultdict(list)
    while queue:
        bit = queue.pop()
        for name, port, index in design.readers[bit]:
            cell = design.cells[name]
            if design.is_register(cell):
                clears = REGISTERS.get(cell["type"], ())
                if port in clears and constant_clear(cell, port):
                    for position in clear_bits(cell, port, index):
                        key = (name, position)
                        merged = cleared.get(key, frozenset()) | origin[bit]
                        if merged != cleared.get(key):
                            cleared[key] = merged
                        out = cell["connections"]["Q"][position]
                        if isinstance(out, int):
                            spread(out, merged, frozenset([design.name(out).rsplit(".", 1)[0]]))
                else:
                    hits[name].append((port, index, bit))
                continue
            for out in design.affected(name, port, index):
                spread(out, origin[bit], roots[bit])

    # stages: a constant D, or the previous stage on the same clock and clear
    def clock(cell):
        return design.resolve(cell["connections"]["CLK"][0]) if "CLK" in cell["connections"] else None

    stage_of_q = {}
    for (name, position) in cleared:
        out = design.cells[name]["connections"]["Q"][position]
        stage_of_q[out] = (name, position)

    valid = set()
    changed = True
    while changed:
        changed = False
        for key, key_sources in cleared.items():
            if key in valid:
                continue
            name, position = key
            cell = design.cells[name]
            data = design.resolve(cell["connections"]["D"][position]) if "D" in cell["connections"] else None
            enables = [p for p in ("EN", "SRST", "CE") if p in cell["connections"]]
            if enables:
                continue
            if data is not None and not isinstance(data, int):
                valid.add(key)
                changed = True
            elif data in stage_of_q:
                previous = stage_of_q[data]
                previous_cell = design.cells[previous[0]]
                if previous in valid and clock(previous_cell) == clock(cell) and cleared[previous] == key_sources:
                    valid.add(key)
                    changed = True

    offences = []
    for key, key_sources in cleared.items():
        if key not in valid:
            name, position = key
            cell = design.cells[name]
            out = cell["connections"]["Q"][position]
            offences.append((design.name(out), ("ARST", position), design.name(out).rsplit(".", 1)[0],
                             ", ".join(sorted(key_sources))))

    output_stages = []
    for name, cell_hits in hits.items():
        cell = design.cells[name]
        for port, index, bit in cell_hits:
            if (name, index) in cleared and port == "D":
                previous = stage_of_q.get(design.resolve(bit))
                if (name, index) in valid and previous in valid:
                    continue
            if cell["type"] == "$dff" and port == "D":
                previous = stage_of_q.get(design.resolve(bit))
                if previous in valid and clock(design.cells[previous[0]]) == clock(cell):
                    output_stages.append((design.name(cell["connections"]["Q"][index]), design.name(bit)))
                    continue
            if "Q" in cell["connections"] and index < len(cell["connections"]["Q"]) and port in PER_BIT_PORTS:
                register = design.name(cell["connections"]["Q"][index])
            elif "Q" in cell["connections"]:
                register = design.base_name(cell["connections"]["Q"][0]) or name
            else:
                register = cell["parameters"].get("MEMID", name) if "parameters" in cell else name
            offences.append((register, (port, index), ", ".join(sorted(roots[bit])), ", ".join(sorted(origin[bit]))))

    stages = sorted(design.name(design.cells[name]["connections"]["Q"][position]) for name, position in valid)
    return stages, output_stages, offences, cleared


def register_group(name):
    return name.split("[")[0]


def run_yosys(files, top, ties, work):
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "netlist.json")
    script = os.path.join(work, "reach.ys")
    lines = [f"read_slang --top {top} " + " ".join(files), f"hierarchy -top {top}", "proc", "flatten", f"cd {top}"]
    for port, value in ties:
        lines.append(f"delete -port w:{port}")
        lines.append(f"connect -set {port} 1'b{value}")
    lines += ["cd ..", "opt_clean", f"write_json {netlist}"]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log = os.path.join(work, "yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-s", script], stdout=handle, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        with open(log) as handle:
            lines = handle.readlines()
        print("".join([line for line in lines if "error" in line.lower()][-20:]))
        return None
    with open(netlist) as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top")
    parser.add_argument("--extra", nargs="*", default=[])
    parser.add_argument("--tie", nargs="*", default=["test_mode=0", "scan_en=0"])
    parser.add_argument("--work", default="build/checks/reset_reach")
    args = parser.parse_args()

    def fail(text):
        print(text)
        print("RESET-REACH FAIL")
        sys.exit(1)

    if shutil.which("yosys") is None:
        fail("yosys is not on PATH")
    try:
        with open(args.design) as handle:
            design_file = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")
    root = os.path.dirname(os.path.abspath(args.design))
    files = [os.path.join(root, name) for name in design_file["files"]]
    models = [name for name in design_file.get("bench", {}).get("files", []) if name.startswith("rtl/models/")]
    files += [os.path.join(root, name) for name in models]
    files += [os.path.abspath(name) for name in args.extra]
    top = args.top or design_file["top"]
    sources = [design_file["reset"]["port"]] + [reset["port"] for reset in design_file.get("more_resets", [])]
    ties = [tuple(item.split("=")) for item in args.tie]

    netlist = run_yosys(files, top, ties, args.work)
    if netlist is None or top not in netlist.get("modules", {}):
        fail(f"no netlist of {top}")
    design = Design(netlist["modules"][top])
    missing = [source for source in sources if source not in design.ports]
    if missing:
        fail(f"reset pins {', '.join(missing)} are not ports of {top}")
    registers = sum(1 for cell in design.cells.values() if design.is_register(cell))
    if registers == 0:
        fail(f"{top} has no register")

    stages, output_stages, offences, cleared = analyse(design, sources)
    print(f"{registers} register cells in {top}, reset pins {', '.join(sources)}")
    for stage in stages:
        print(f"synchronizer stage {stage}")
    for register, net in sorted(set(output_stages)):
        print(f"output stage {register} from {net}")
    for source in sources:
        if not any(source in origin for origin in cleared.values()):
            print(f"no synchronizer clears from {source}")
            offences.append((source, ("pin", 0), source, source))

    groups = defaultdict(list)
    for register, port, net, origin in offences:
        groups[register_group(register)].append((port, net, origin))
    for register in sorted(groups):
        pins = {port for port, _, _ in groups[register]}
        ports = sorted({port for port, _ in pins})
        nets = sorted({name for _, net, _ in groups[register] for name in net.split(", ")})
        origins = sorted({name for _, _, origin in groups[register] for name in origin.split(", ")})
        print(f"OFFENDING {register}: {len(pins)} {'/'.join(ports)} pins from {', '.join(nets)}"
              f" ({', '.join(origins)})")
    if not stages:
        fail("no synchronizer stage found")
    if groups:
        print(f"{len(groups)} offending registers")
        print("RESET-REACH FAIL")
        sys.exit(1)
    print("RESET-REACH PASS")


if __name__ == "__main__":
    main()
