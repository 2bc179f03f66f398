#!/usr/bin/env python3
# Clock-crossing check
import argparse
import csv
import json
import re
import sys
import time
import traceback

CROSSING_FAULT = 1
INPUT_FAULT = 2

# Combinational cells: output port and the inputs it depends on
CARRY_LOW = ["A0", "B0", "C0", "D0", "CIN"]
CARRY_ALL = CARRY_LOW + ["A1", "B1", "C1", "D1"]
COMBINATIONAL = {
    "LUT4": {"Z": ["A", "B", "C", "D"]},
    "PFUMX": {"Z": ["ALUT", "BLUT", "C0"]},
    "L6MUX21": {"Z": ["D0", "D1", "SD"]},
    "CCU2C": {"S0": CARRY_LOW, "S1": CARRY_ALL, "COUT": CARRY_ALL},
    "INV": {"Z": ["A"]},
}

# Buffers pass a signal without logic
BUFFERS = {
    "DELAYF": {"Z": ["A"]},
    "TRELLIS_IO": {"O": ["B"]},
}


# Clocked cells: clock port, the inputs it samples and the outputs it drives
CLOCKED = {
    "TRELLIS_FF": [("CLK", ["DI", "CE", "LSR", "M"], ["Q"])],
    "DP16KD": [],  # groups from block_ram_groups
    "TRELLIS_DPR16X4": [("WCK", ["DI", "WAD", "WRE"], [])],
    "IDDRX2F": [("ECLK", ["D"], []), ("SCLK", ["RST", "ALIGNWD"], ["Q0", "Q1", "Q2", "Q3"])],
    "ODDRX2F": [("SCLK", ["D0", "D1", "D2", "D3", "RST"], ["Q"])],
    "ODDRX1F": [("SCLK", ["D0", "D1", "RST"], ["Q"])],
    "CLKDIVF": [("CLKI", ["RST", "ALIGNWD"], [])],
    "ECLKSYNCB": [("ECLKI", ["STOP"], [])],
}

# Inputs with no clock of their own, checked like sampled inputs of domain "unclocked"
UNCLOCKED = {
    "DELAYF": ["LOADN", "MOVE", "DIRECTION"],
    "EHXPLLL": ["RST", "STDBY", "PHASESEL1", "PHASESEL0", "PHASEDIR", "PHASESTEP", "PHASELOADREG",
                "PLLWAKESYNC", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3"],
    "TRELLIS_IO": [],  # I and T drive pins
}

CLOCK_OUTPUTS = {
    "EHXPLLL": ["CLKOP", "CLKOS", "CLKOS2", "CLKOS3"],
    "CLKDIVF": ["CDIVX"],
    "ECLKSYNCB": ["ECLKO"],
}
CLOCK_BUFFERS = {"DCCA": ("CLKO", "CLKI")}
LOCK_OUTPUTS = {"EHXPLLL": ["LOCK", "INTLOCK"]}


# A 36-bit block RAM writes DIA and DIB on CLKA and reads DOA and DOB on CLKB
def block_ram_groups(cell):
    def width(side):
        value = cell["parameters"].get(f"DATA_WIDTH_{side}", "0")
        return int(value, 2) if re.fullmatch(r"[01]+", value) else int(value)

    groups = {}
    for side in "AB":
        inputs = [f"AD{side}{i}" for i in range(14)] + [f"CE{side}", f"OCE{side}", f"WE{side}", f"RST{side}"]
        groups[side] = (f"CLK{side}", inputs + [f"CS{side}{i}" for i in range(3)], [])
    for side in "AB":
        data_in = "A" if width("A") == 36 else side
        data_out = "B" if width("B") == 36 else side
        groups[data_in][1].extend(f"DI{side}{i}" for i in range(18))
        groups[data_out][2].extend(f"DO{side}{i}" for i in range(18))
    return [groups["A"], groups["B"]]


def clocked_groups(cell):
    return block_ram_groups(cell) if cell["type"] == "DP16KD" else CLOCKED.get(cell["type"], [])


KINDS = ["gray", "level", "handshake", "reset", "ram", "pin", "control"]
SYNCHRONIZER_KINDS = ["gray", "level"]
TABLE_FIELDS = ["crossing", "kind", "source", "destination", "cell", "source_register", "ports", "logic", "bound",
                "reason"]


class InputError(Exception):
    pass


def bit_label(name, width, offset, upto, index):
    if width == 1:
        return name
    return f"{name}[{offset + (width - 1 - index if upto else index)}]"


def lut_inputs(cell):
    init = cell["parameters"].get("INIT", "")
    if not re.fullmatch(r"[01xz]{16}", init):
        return ["A", "B", "C", "D"]
    table = [init[15 - i] for i in range(16)]
    used = []
    for position, port in enumerate(["A", "B", "C", "D"]):
        if any(table[i] != table[i ^ (1 << position)] for i in range(16)):
            used.append(port)
    return used


def strip_index(port_bit):
    return re.sub(r"\[\d+\]$", "", port_bit)


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise InputError(f"cannot read netlist {path}: {error}")
        modules = design.get("modules")
        if not isinstance(modules, dict):
            raise InputError(f"{path} has no modules")
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise InputError(f"{path} has {len(tops)} top modules, expected 1")
        self.top = tops[0]
        module = modules[self.top]
        self.cells = module.get("cells", {})
        self.ports = module.get("ports", {})
        self.names = {}
        self.aliases = {}
        self.driver = {}
        self.loads = {}

        # Name every bit after its shortest public net name
        for name, net in module.get("netnames", {}).items():
            if net.get("hide_name", 0):
                continue
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                label = bit_label(name, len(bits), net.get("offset", 0), net.get("upto", 0), index)
                self.aliases.setdefault(bit, []).append(label)
                known = self.names.get(bit)
                if known is None or (label.count("."), len(label)) < (known.count("."), len(known)):
                    self.names[bit] = label

        # Find the driver and the loads of every bit
        self.pin_outputs = set()
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int) and port["direction"] in ("input", "inout"):
                    self.driver[bit] = ("pin", name, bit_label(name, len(port["bits"]), 0, 0, index))
                if isinstance(bit, int) and port["direction"] in ("output", "inout"):
                    self.pin_outputs.add(bit)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                direction = directions.get(port)
                if direction is None:
                    raise InputError(f"cell {name} ({cell.get('type')}) has no direction for port {port}")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    port_bit = port if len(bits) == 1 else f"{port}[{index}]"
                    if direction == "output":
                        if bit in self.driver and self.driver[bit][0] != "pin":
                            raise InputError(f"net {self.net_name(bit)} has two drivers")
                        self.driver[bit] = ("cell", name, port_bit)
                    elif direction == "input":
                        self.loads.setdefault(bit, []).append((name, port_bit))

    def net_name(self, bit):
        return self.names.get(bit, f"${bit}")

    def port_bits(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        if len(bits) == 1:
            return [(port, bits[0])]
        return [(f"{port}[{i}]", bit) for i, bit in enumerate(bits)]


class Analysis:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_names = {}
        self.clock_sources = {}
        self.cones = {}

    # Follow a clock net back to a PLL, divider, edge-clock or pin
    def clock_of(self, bit, user):
        netlist = self.netlist
        seen = set()
        while True:
            if not isinstance(bit, int):
                raise InputError(f"clock of {user} is the constant {bit}")
            if bit in seen:
                raise InputError(f"clock of {user} is a loop")
            seen.add(bit)
            origin = netlist.driver.get(bit)
            if origin is None:
                raise InputError(f"clock of {user} ({netlist.net_name(bit)}) has no driver")
            if origin[0] == "pin":
                self.clock_sources.setdefault(origin[2], f"pin {origin[2]}")
                return origin[2]
            cell = netlist.cells[origin[1]]
            kind = cell["type"]
            port = strip_index(origin[2])
            if kind in CLOCK_BUFFERS and port == CLOCK_BUFFERS[kind][0]:
                bit = cell["connections"][CLOCK_BUFFERS[kind][1]][0]
                continue
            if kind == "TRELLIS_IO" and port == "O":
                bit = cell["connections"]["B"][0]
                continue
            if kind in CLOCK_OUTPUTS and port in CLOCK_OUTPUTS[kind]:
                name = netlist.net_name(bit)
                self.clock_sources.setdefault(name, f"{origin[1]} {port}")
                return name
            raise InputError(f"clock of {user} ({netlist.net_name(bit)}) is driven by {kind} {origin[1]}")

    def group_clock(self, cell_name, clock_port):
        bits = self.netlist.cells[cell_name]["connections"].get(clock_port, [])
        if len(bits) != 1:
            raise InputError(f"{cell_name} has no {clock_port} connection")
        key = bits[0]
        if key not in self.clock_names:
            self.clock_names[key] = self.clock_of(key, f"{cell_name}.{clock_port}")
        return self.clock_names[key]

    # Domains reaching a net: domain -> [longest logic depth, source cell, next net on that path]
    def cone(self, start):
        netlist = self.netlist
        stack = [(start, False)]
        visiting = set()
        while stack:
            bit, expanded = stack.pop()
            if not isinstance(bit, int) or bit in self.cones:
                continue
            if not expanded and bit in visiting:
                raise InputError(f"combinational loop through net {netlist.net_name(bit)}")
            origin = netlist.driver.get(bit)
            if origin is None:
                raise InputError(f"net {netlist.net_name(bit)} has no driver")
            if origin[0] == "pin":
                domain = "pin:" + origin[1]
                self.cones[bit] = {(domain, None): [0, origin[2], None]}
                continue
            cell_name = origin[1]
            cell = netlist.cells[cell_name]
            kind = cell["type"]
            port = strip_index(origin[2])
            inputs, depth, result = [], 0, {}
            if kind in COMBINATIONAL:
                names = lut_inputs(cell) if kind == "LUT4" else COMBINATIONAL[kind][port]
                inputs, depth = names, 1
            elif kind in BUFFERS and port in BUFFERS[kind]:
                inputs = BUFFERS[kind][port]
            elif kind == "TRELLIS_DPR16X4" and port == "DO":
                inputs, depth = ["RAD"], 1
                domain = self.group_clock(cell_name, "WCK")
                result[(domain, cell_name)] = [1, cell_name, None]
            elif kind in LOCK_OUTPUTS and port in LOCK_OUTPUTS[kind]:
                result[("lock:" + netlist.net_name(bit), None)] = [0, cell_name, None]
            elif kind in CLOCK_OUTPUTS and port in CLOCK_OUTPUTS[kind]:
                result[("clock:" + netlist.net_name(bit), None)] = [0, cell_name, None]
            elif kind in CLOCKED:
                groups = [g for g in clocked_groups(cell) if port in g[2]]
                if not groups:
                    raise InputError(f"{kind} {cell_name} output {port} has no clock")
                domain = self.group_clock(cell_name, groups[0][0])
                result[(domain, None)] = [0, cell_name, None]
            else:
                raise InputError(f"unknown cell type {kind} ({cell_name}) driving {netlist.net_name(bit)}")
            input_bits = [b for name in inputs for _, b in netlist.port_bits(cell_name, name)]
            pending = [b for b in input_bits if isinstance(b, int) and b not in self.cones]
            if pending:
                if expanded:
                    raise InputError(f"combinational loop through {cell_name}")
                visiting.add(bit)
                stack.append((bit, True))
                stack.extend((b, False) for b in pending)
                continue
            visiting.discard(bit)
            for b in input_bits:
                if not isinstance(b, int):
                    continue
                for key, (longest, source, _) in self.cones[b].items():
                    known = result.get(key)
                    if known is None or longest + depth > known[0]:
                        result[key] = [longest + depth, source, b]
            self.cones[bit] = result
        return self.cones.get(start, {})

    # Every source cell of one domain in the cone of a net
    def sources(self, start, key):
        found, seen, stack = set(), set(), [start]
        while stack:
            bit = stack.pop()
            if bit in seen or key not in self.cones.get(bit, {}):
                continue
            seen.add(bit)
            origin = self.netlist.driver[bit]
            cell = self.netlist.cells.get(origin[1]) if origin[0] == "cell" else None
            kind = cell["type"] if cell else None
            port = strip_index(origin[2])
            if kind in COMBINATIONAL:
                names = lut_inputs(cell) if kind == "LUT4" else COMBINATIONAL[kind][port]
            elif kind in BUFFERS and port in BUFFERS[kind]:
                names = BUFFERS[kind][port]
            elif kind == "TRELLIS_DPR16X4" and port == "DO" and key[1] is None:
                names = ["RAD"]
            else:
                found.add(origin[1])
                continue
            stack.extend(b for name in names for _, b in self.netlist.port_bits(origin[1], name) if isinstance(b, int))
        return found

    def path(self, bit, key):
        steps = []
        while isinstance(bit, int):
            origin = self.netlist.driver.get(bit)
            steps.append(self.netlist.net_name(bit))
            entry = self.cones[bit].get(key)
            if entry is None or entry[2] is None:
                if origin is not None:
                    steps.append(origin[1])
                break
            bit = entry[2]
        return " <- ".join(steps)


class Row:
    def __init__(self, record, line):
        self.line = line
        for field in TABLE_FIELDS:
            value = (record.get(field) or "").strip()
            if not value:
                raise InputError(f"crossing table line {line}: empty field {field}")
            setattr(self, field, value)
        if self.kind not in KINDS:
            raise InputError(f"crossing table line {line}: unknown kind {self.kind}")
        if self.logic not in ("none", "allowed"):
            raise InputError(f"crossing table line {line}: logic must be none or allowed")
        if not re.fullmatch(r"(skew|delay) [0-9.]+|-", self.bound):
            raise InputError(f"crossing table line {line}: bad bound {self.bound}")
        try:
            self.source_pattern = re.compile(self.source)
            self.destination_pattern = re.compile(self.destination)
            self.cell_pattern = re.compile(self.cell)
            self.source_register_pattern = None if self.source_register == "*" else re.compile(self.source_register)
        except re.error as error:
            raise InputError(f"crossing table line {line}: {error}")
        self.port_list = self.ports.split()
        self.hits = 0

    def matches(self, hit):
        if not self.source_pattern.fullmatch(hit["source"]):
            return False
        if not self.destination_pattern.fullmatch(hit["destination"]):
            return False
        if self.kind == "ram":
            if hit["ram"] is None or not self.cell_pattern.fullmatch(hit["ram"]):
                return False
            hit["group"] = group_name(hit["ram"])
            return True
        if hit["ram"] is not None:
            return False
        if self.port_list != ["*"] and hit["port"] not in self.port_list:
            return False
        for name in hit["names"]:
            if self.cell_pattern.fullmatch(name):
                hit["group"] = group_name(name)
                return True
        return False


def read_table(path):
    try:
        with open(path, newline="") as handle:
            numbered = [(n, line) for n, line in enumerate(handle, start=1) if not line.startswith("#")]
    except OSError as error:
        raise InputError(f"cannot read crossing table {path}: {error}")
    if not numbered:
        raise InputError(f"crossing table {path} is empty")
    reader = csv.DictReader(line for _, line in numbered)
    if reader.fieldnames != TABLE_FIELDS:
        raise InputError(f"crossing table {path} must have the columns {','.join(TABLE_FIELDS)}")
    rows = []
    for index, record in enumerate(reader, start=1):
        number = numbered[index][0]
        if None in record or any(value is None for value in record.values()):
            raise InputError(f"crossing table line {number}: expected {len(TABLE_FIELDS)} fields")
        rows.append(Row(record, number))
    if not rows:
        raise InputError(f"crossing table {path} is empty")
    return rows


# Name a crossing after its instance: no bit index, register suffix or RAM tile
def group_name(name):
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name)
    return re.sub(r"\.(inferred_storage|registered_storage|storage)\..*$", "", name)


# Collect every sampled input whose cone holds another domain
def find_crossings(netlist, analysis):
    hits = []
    count = 0
    started = time.time()
    for cell_name, cell in netlist.cells.items():
        kind = cell["type"]
        groups = []
        if kind in CLOCKED:
            for clock_port, inputs, _ in clocked_groups(cell):
                groups.append((analysis.group_clock(cell_name, clock_port), inputs))
        if kind in UNCLOCKED:
            groups.append(("unclocked", UNCLOCKED[kind]))
        if not groups and kind not in COMBINATIONAL and kind not in BUFFERS and kind not in CLOCK_BUFFERS:
            raise InputError(f"unknown cell type {kind} ({cell_name})")
        for destination, inputs in groups:
            for port in inputs:
                for port_bit, bit in netlist.port_bits(cell_name, port):
                    if not isinstance(bit, int):
                        continue
                    for (source, ram), (longest, origin, _) in analysis.cone(bit).items():
                        if source == destination:
                            continue
                        hits.append({"cell": cell_name, "names": register_names(netlist, cell_name), "port": port,
                                     "port_bit": port_bit, "bit": bit, "source": source, "destination": destination,
                                     "ram": ram, "depth": longest, "origin": origin, "key": (source, ram)})
        if kind == "DP16KD":
            hits.extend(block_ram_crossings(netlist, analysis, cell_name))
        count += 1
        if count % 20000 == 0:
            print(f"cdc: {count} of {len(netlist.cells)} cells traced, {time.time() - started:.0f} s")
    return hits


# A register is known by its cell name, every name of its output net and its RTL line, because
# synthesis renames many registers after nets of the logic around them
def register_names(netlist, cell_name):
    cell = netlist.cells[cell_name]
    names = [cell_name]
    if cell["type"] == "TRELLIS_FF":
        output = cell["connections"].get("Q", [None])[0]
        names += netlist.aliases.get(output, [])
    for place in str(cell.get("attributes", {}).get("src", "")).split("|"):
        if place.startswith("rtl/"):
            names.append("src:" + place.split(".sv:")[0] + ".sv:" + place.split(".sv:")[-1].split(".")[0])
    return names


def display_name(netlist, cell_name):
    cell = netlist.cells[cell_name]
    if cell["type"] == "TRELLIS_FF":
        return group_name(netlist.net_name(cell["connections"]["Q"][0]))
    return group_name(cell_name)


# A block RAM written through one port and read through the other
def block_ram_crossings(netlist, analysis, cell_name):
    cell = netlist.cells[cell_name]
    connections = cell["connections"]
    writers, readers = [], []
    for (clock_port, _, outputs), side in zip(block_ram_groups(cell), "AB"):
        domain = analysis.group_clock(cell_name, clock_port)
        if connections.get(f"WE{side}") != ["0"] and connections.get(f"CE{side}") != ["0"]:
            writers.append(domain)
        if any(isinstance(b, int) and b in netlist.loads for port in outputs for b in connections.get(port, [])):
            readers.append(domain)
    return [{"cell": cell_name, "names": [cell_name], "port": "memory", "port_bit": "memory", "bit": None,
             "source": writer, "destination": reader, "ram": cell_name, "depth": 0,
             "origin": cell_name, "key": None}
            for writer in writers for reader in readers if writer != reader]


# A row that names its source registers covers a crossing only if every source register matches
def source_registers_match(netlist, analysis, row, hit):
    if row.source_register_pattern is None:
        return True
    if hit["bit"] is None:
        return False
    groups = []
    for cell_name in analysis.sources(hit["bit"], hit["key"]):
        names = register_names(netlist, cell_name) if cell_name in netlist.cells else [cell_name]
        matched = [name for name in names if row.source_register_pattern.fullmatch(name)]
        if not matched:
            return False
        groups.append(group_name(matched[0]))
    if not groups:
        return False
    hit["group"] = min(groups)
    return True


# A first stage may feed only the next stage, directly and in its own domain
def stage_fault(netlist, analysis, hit):
    cell = netlist.cells[hit["cell"]]
    if cell["type"] != "TRELLIS_FF":
        return f"first stage {hit['cell']} is a {cell['type']}, not a flip-flop"
    if hit["port"] != "DI":
        return f"crossing enters {hit['cell']} at {hit['port']}, not DI"
    output = cell["connections"]["Q"][0]
    if output in netlist.pin_outputs:
        return f"first stage {hit['cell']} also drives a pin"
    for load, port_bit in netlist.loads.get(output, []):
        load_cell = netlist.cells[load]
        if load_cell["type"] != "TRELLIS_FF" or port_bit != "DI":
            return f"first stage {hit['cell']} also drives {load}.{port_bit}"
        if analysis.group_clock(load, "CLK") != hit["destination"]:
            return f"first stage {hit['cell']} drives {load} in another domain"
    return None


def check(netlist_path, table_path, crossings_out):
    print(f"cdc: reading {netlist_path}")
    netlist = Netlist(netlist_path)
    rows = read_table(table_path)
    print(f"cdc: top {netlist.top}, {len(netlist.cells)} cells, {len(rows)} table rows from {table_path}")
    analysis = Analysis(netlist)
    hits = find_crossings(netlist, analysis)
    print("cdc: clocks")
    for name in sorted(set(analysis.clock_names.values())):
        print(f"  {name:32} {analysis.clock_sources[name]}")

    # Match every crossing input against the table
    faults = []
    unlisted = {}
    listed = {}
    for hit in hits:
        row = next((r for r in rows if r.matches(hit) and source_registers_match(netlist, analysis, r, hit)), None)
        if row is None:
            group = (hit["source"], hit["destination"], display_name(netlist, hit["cell"]), hit["port"])
            unlisted.setdefault(group, []).append(hit)
            continue
        row.hits += 1
        hit["row"] = row
        listed.setdefault((row.crossing, hit["source"], hit["destination"], hit.get("group", hit["cell"])),
                          []).append(hit)
        if row.logic == "none" and hit["depth"] > 0:
            faults.append(f"{row.crossing}: {hit['depth']} logic levels in front of {hit['cell']}.{hit['port_bit']}: "
                          + analysis.path(hit["bit"], hit["key"]))
        if row.kind in SYNCHRONIZER_KINDS:
            problem = stage_fault(netlist, analysis, hit)
            if problem:
                faults.append(f"{row.crossing}: {problem}")

    print("cdc: listed crossings")
    by_row = {}
    for (crossing, source, destination, group), members in sorted(listed.items()):
        by_row.setdefault(crossing, []).append((source, destination, group, members))
    for row in rows:
        entries = by_row.get(row.crossing, [])
        if not entries:
            continue
        inputs = sum(len(e[3]) for e in entries)
        pairs = sorted({f"{e[0]} -> {e[1]}" for e in entries})
        depth = max(h["depth"] for e in entries for h in e[3])
        print(f"  {row.crossing:28} {row.kind:9} {len(entries):4} crossings {inputs:6} inputs  "
              f"logic {depth}  {', '.join(pairs[:3])}{' ...' if len(pairs) > 3 else ''}")

    stale = [row for row in rows if row.hits == 0]
    for row in stale:
        faults.append(f"table line {row.line}: crossing {row.crossing} matches nothing in the netlist")

    if unlisted:
        print("cdc: UNLISTED crossings")
        for (source, destination, group, port), members in sorted(unlisted.items()):
            first = members[0]
            print(f"  {source} -> {destination}: {group} {port}, {len(members)} inputs, logic {first['depth']}, "
                  f"from {first['origin']}")
            if first["bit"] is not None:
                print(f"    path: {analysis.path(first['bit'], first['key'])}")
    for fault in faults:
        print(f"cdc: FAULT {fault}")

    if crossings_out:
        write_crossings(crossings_out, listed, netlist)

    kinds = {}
    for (crossing, _, _, _) in listed:
        row = next(r for r in rows if r.crossing == crossing)
        kinds[row.kind] = kinds.get(row.kind, 0) + 1
    print("cdc: crossings by kind: " + ", ".join(f"{kind} {kinds[kind]}" for kind in KINDS if kind in kinds))
    print(f"cdc: {len(listed) + len(unlisted)} crossings found, {len(listed)} listed, {len(unlisted)} unlisted, "
          f"{len(faults)} other faults")
    return CROSSING_FAULT if unlisted or faults else 0


# Write each listed crossing input with its source, for the routed-delay check
def write_crossings(path, listed, netlist):
    records = []
    for (crossing, source, destination, group), members in sorted(listed.items()):
        row = members[0]["row"]
        for hit in members:
            origin = hit["origin"]
            driver = netlist.driver.get(hit["bit"]) if hit["bit"] is not None else None
            records.append({"crossing": crossing, "kind": row.kind, "source": source, "destination": destination,
                            "group": group, "cell": hit["cell"], "port": hit["port_bit"], "depth": hit["depth"],
                            "origin": origin, "net": netlist.net_name(hit["bit"]) if driver else None,
                            "bound": row.bound})
    with open(path, "w") as handle:
        json.dump(records, handle, indent=1)
    print(f"cdc: wrote {len(records)} crossing inputs to {path}")


# Compare the routed delays of the bounded crossings with their bounds
def check_routed(crossings_path, report_path):
    try:
        with open(crossings_path) as handle:
            records = json.load(handle)
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read routed-delay inputs: {error}")
    bounded = [r for r in records if re.fullmatch(r"(skew|delay) [0-9.]+", r["bound"])]
    if report.get("detailed_net_timings"):
        faults, others = check_net_delays(bounded, report["detailed_net_timings"], report_path)
        if others:
            print(f"cdc: {len(others)} crossing inputs with logic in front or in packed I/O cells go by clock pairs")
            faults += check_pair_delays(others, report.get("critical_paths", []), report_path)
    elif report.get("critical_paths"):
        faults = check_pair_delays(bounded, report["critical_paths"], report_path)
    else:
        raise InputError(f"{report_path} has neither critical_paths nor detailed_net_timings")
    for fault in faults:
        print(f"cdc: FAULT {fault}")
    print(f"cdc: routed check of {len(bounded)} bounded crossing inputs, {len(faults)} faults")
    return CROSSING_FAULT if faults else 0


# Check each crossing input without logic in front by its own routed net delay, and hand back the
# others. The packer renames DDR cells and DELAYF after their pins, so their nets are not found here.
def check_net_delays(records, timings, report_path):
    # Index the slowest routed delay of every sink pin. The packer renames a flip-flop's DI to M
    # when no LUT of its slice drives it.
    delays = {}
    for net in timings:
        for endpoint in net.get("endpoints", []):
            figure = endpoint.get("delay")
            if isinstance(figure, list):
                figure = max(figure)
            port = "DI" if endpoint.get("port") == "M" else endpoint.get("port")
            delays[(net.get("driver"), endpoint.get("cell"), port)] = figure
    print(f"cdc: {len(delays)} routed sink delays in {report_path}")

    faults, groups, others = [], {}, []
    for record in records:
        kind, bound = record["bound"].split()
        port = re.sub(r"^(\w+)\[(\d+)\]$", r"\1\2", record["port"])
        delay = delays.get((record["origin"], record["cell"], port))
        if record["depth"] > 0 or delay is None:
            others.append(record)
            continue
        groups.setdefault((record["crossing"], record["group"], kind, float(bound)), []).append(delay)

    for (crossing, group, kind, bound), members in sorted(groups.items()):
        figure = max(members) - min(members) if kind == "skew" else max(members)
        state = "ok" if figure <= bound else "FAIL"
        print(f"  {crossing:28} {group[-60:]:60} {kind} {figure:6.2f} ns, bound {bound:6.2f} ns  {state}")
        if figure > bound:
            faults.append(f"{crossing}: {group} {kind} {figure:.2f} ns over its bound of {bound:.2f} ns")
    return faults, others


# Without net timings, bound every crossing of a clock pair by the slowest path that nextpnr reports
# for the pair. A skew can be no larger than the slowest path, so both kinds of bound compare with it.
def check_pair_delays(records, paths, report_path):
    def clock(event):
        name = re.sub(r"^(pos|neg)edge \$glbnet\$", "", event)
        return re.sub(r"\$TRELLIS_IO_IN$", "", name)

    worst = {}
    for path in paths:
        source, destination = clock(path.get("from", "")), clock(path.get("to", ""))
        if source == destination or not path.get("path"):
            continue
        total = sum(segment["delay"] for segment in path["path"])
        end = path["path"][-1]["to"]
        worst[(source, destination)] = (total, f"{end['cell']}.{end['port']}", path["path"][0]["from"]["cell"])
    clocks = {pair[1] for pair in worst} | {pair[0] for pair in worst}
    print(f"cdc: {len(worst)} clock pairs with a cross-domain path in {report_path}")

    # A pin that is no clock of nextpnr's is timed to <async> or to the clock of its I/O logic, so such a
    # crossing takes the slowest path from its source
    faults, rows = [], {}
    for record in records:
        source, destination = record["source"], record["destination"]
        pairs = [(source, destination)] if destination in clocks else [p for p in worst if p[0] == source]
        if not pairs or any(pair not in worst for pair in pairs):
            faults.append(f"{record['crossing']}: no routed path from {source} to {destination} in the report")
            continue
        pair = max(pairs, key=lambda p: worst[p][0])
        rows.setdefault((record["crossing"], pair, record["bound"]), []).append(record)
    for (crossing, pair, bound_text), members in sorted(rows.items()):
        kind, bound = bound_text.split()
        source = pair[0]
        total, end, start = worst[pair]
        state = "ok" if total <= float(bound) else "FAIL"
        print(f"  {crossing:28} {source} -> {pair[1]:14} slowest path {total:6.2f} ns, "
              f"{kind} bound {float(bound):6.2f} ns  {state}")
        if total > float(bound):
            own = any(end.startswith(m["cell"] + ".") for m in members)
            where = "on this crossing" if own else "on another crossing of the pair, so this one is not bounded"
            faults.append(f"{crossing}: slowest {source} -> {pair[1]} path {total:.2f} ns from {start} to {end} "
                          f"is over the bound of {float(bound):.2f} ns, {where}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Clock-crossing check of a yosys ECP5 netlist")
    parser.add_argument("netlist", help="yosys JSON netlist after synth_ecp5")
    parser.add_argument("--table", required=True, help="crossing table (CSV)")
    parser.add_argument("--crossings", help="write the listed crossing inputs to this JSON file")
    parser.add_argument("--routed", help="nextpnr-ecp5 --report file, with or without --detailed-timing-report")
    arguments = parser.parse_args()
    try:
        status = check(arguments.netlist, arguments.table, arguments.crossings)
        if arguments.routed:
            if not arguments.crossings:
                raise InputError("--routed needs --crossings")
            status = max(status, check_routed(arguments.crossings, arguments.routed))
    except InputError as error:
        print(f"cdc: ERROR {error}")
        return INPUT_FAULT
    except (KeyError, IndexError, TypeError, ValueError, AttributeError):
        # Report a crash apart from a crossing fault, which also exits with 1
        traceback.print_exc()
        print("cdc: ERROR the check crashed")
        return INPUT_FAULT
    print("cdc: pass" if status == 0 else "cdc: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
