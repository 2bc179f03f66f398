#!/usr/bin/env python3
"""Check the pin constraints of the bridge top level against the device database."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# bank plan of each port group, first match wins
BANK_PLAN = [
    (re.compile(r"^req0_"), {7}),
    (re.compile(r"^req1_"), {6}),
    (re.compile(r"^fab0_"), {2}),
    (re.compile(r"^fab1_"), {3}),
    (re.compile(r"^(sram_|mgmt_|ref_clk$)"), {0, 1, 4}),
    (re.compile(r"^(reset_n$|led_)"), {8}),
]
LVDS_BANKS = {2, 3, 6, 7}
LVCMOS33_BANKS = {0, 1, 4, 8}
CONFIG_BANK = 8
BANK_VCCIO = {"LVDS": "2.5", "LVCMOS33": "3.3"}
IOBUF_KEYS = {"IO_TYPE", "PULLMODE", "DRIVE", "SLEWRATE", "DIFFRESISTOR", "OPENDRAIN", "HYSTERESIS"}
LINK_PORT = re.compile(r"^(req|fab)[01]_(rx|tx)_(clk|data)_p$")
FORWARDED_CLOCK = re.compile(r"^(req|fab)[01]_rx_clk_p$")
COMPLEMENT = {"A": "B", "C": "D"}

LOCATE_RE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$')
IOBUF_RE = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)$')
# Clock frequencies of the specification, by LPF net or port name
CLOCK_FREQUENCIES = [
    (r"ref_clk", 25.0),
    (r"core_clk", 90.0),
    (r"sram_clk|sram_cap_clk", 120.0),
    (r"tx_clk|tx_clk_left", 150.0),
    (r"mgmt_clk", 50.0),
    (r"u_clocks\.tx_pll_(left|right)_eclk", 300.0),
    (r"(req|fab)[01]_rx_clk_p", 300.0),
    (r"rx_clk\[[0-3]\]", 150.0),
]

FREQUENCY_RE = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHz$')
PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")
DOC_PIN_RE = re.compile(r"^(\w+(?:\[\d+\])?)\s+([A-Z]{1,2}\d{1,2})\s+(\S+)\s+(\d)\s+(LVDS|LVCMOS33)\s+(.+?)\s*$")
DOC_BANK_RE = re.compile(r"^(\d)\s+(?:top|bottom|left|right)\s+([\d.]+) V\s+(\d+)\s+(\d+)\s")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def parse_lpf(path):
    locate, iobuf, frequency = {}, {}, {}
    text = read_text(path)
    statement, start_line = "", 0
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not statement:
            start_line = number
        statement = f"{statement} {line}".strip()
        if not statement.endswith(";"):
            continue
        body = statement[:-1].strip()
        statement = ""
        if match := LOCATE_RE.match(body):
            port, site = match.groups()
            if port in locate:
                raise CheckError(f"line {start_line}: {port} located twice")
            locate[port] = site
        elif match := IOBUF_RE.match(body):
            port = match.group(1)
            attributes = dict(item.split("=", 1) for item in match.group(2).split())
            unknown = set(attributes) - IOBUF_KEYS
            if unknown:
                raise CheckError(f"line {start_line}: unknown IOBUF attribute {sorted(unknown)}")
            if port in iobuf:
                raise CheckError(f"line {start_line}: IOBUF for {port} given twice")
            iobuf[port] = attributes
        elif match := FREQUENCY_RE.match(body):
            kind, name, value = match.groups()
            frequency[(kind, name)] = float(value)
        else:
            raise CheckError(f"line {start_line}: unparsed LPF statement: {body}")
    if statement:
        raise CheckError(f"line {start_line}: statement without a closing semicolon")
    return locate, iobuf, frequency


def parse_ports(path, module):
    text = read_text(path)
    match = re.search(rf"\bmodule\s+{module}\s*\((.*?)\);", text, re.S)
    if not match:
        raise CheckError(f"no port list of module {module} in {path}")
    ports = {}
    for raw in match.group(1).splitlines():
        line = raw.split("//", 1)[0]
        if not line.strip():
            continue
        port = PORT_RE.match(line)
        if not port:
            raise CheckError(f"unparsed port declaration in {path}: {line.strip()}")
        direction, _, msb, lsb, name = port.groups()
        if msb is None:
            ports[name] = direction
        else:
            high, low = int(msb), int(lsb)
            for index in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{index}]"] = direction
    if not ports:
        raise CheckError(f"module {module} in {path} has no ports")
    return ports


def load_package(path):
    try:
        database = json.loads(read_text(path))
        package = database["packages"][PACKAGE]
        metadata = database["pio_metadata"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"{path} is not a usable iodb: {error}")
    by_site = {(m["row"], m["col"], m["pio"]): m for m in metadata}
    pins = {}
    for pin, location in package.items():
        key = (location["row"], location["col"], location["pio"])
        if key not in by_site:
            raise CheckError(f"pin {pin} has no PIO metadata")
        pins[pin] = dict(by_site[key], pin=pin)
    by_pio = {(p["row"], p["col"], p["pio"]): name for name, p in pins.items()}
    return pins, by_pio


def pin_function(pin):
    parts = [part for part in (pin.get("function"), pin.get("dqs")) if part]
    return ", ".join(parts) if parts else "-"


def check_document(path, expected_rows, expected_banks, fail):
    rows, banks = {}, {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if match := DOC_PIN_RE.match(line):
            port = match.group(1)
            if port in rows:
                fail(f"{path}:{number}: {port} listed twice")
            rows[port] = match.groups()[1:]
        elif match := DOC_BANK_RE.match(line):
            bank, voltage, used, size = match.groups()
            banks[int(bank)] = (voltage, int(used), int(size))
    for port, row in expected_rows.items():
        if port not in rows:
            fail(f"{path}: no table row for {port}")
        elif rows[port] != row:
            fail(f"{path}: row of {port} reads {' '.join(rows[port])}, expected {' '.join(row)}")
    for port in rows:
        if port not in expected_rows:
            fail(f"{path}: table row for {port}, which has no constraint")
    for bank, expected in expected_banks.items():
        if banks.get(bank) != expected:
            fail(f"{path}: bank {bank} reads {banks.get(bank)}, expected {expected}")


def group_of(port):
    base = port.split("[", 1)[0]
    for pattern, banks in BANK_PLAN:
        if pattern.search(base):
            return base, banks
    return base, None


def check(args):
    failures = []
    doc_rows = {}

    def fail(message):
        failures.append(message)
        print(f"  FAIL {message}")

    print(f"reading {args.lpf}")
    locate, iobuf, frequency = parse_lpf(args.lpf)
    print(f"  {len(locate)} LOCATE, {len(iobuf)} IOBUF, {len(frequency)} FREQUENCY")
    print(f"reading ports of {args.module} in {args.top}")
    ports = parse_ports(args.top, args.module)
    print(f"  {len(ports)} port bits")
    print(f"reading {args.iodb}")
    pins, by_pio = load_package(args.iodb)
    print(f"  {len(pins)} pins in {PACKAGE}")

    print("checking that every port has a pin and an I/O standard")
    for port in ports:
        if port not in locate:
            fail(f"{port}: no LOCATE")
        if "IO_TYPE" not in iobuf.get(port, {}):
            fail(f"{port}: no IO_TYPE")
    for port in sorted(set(locate) | set(iobuf)):
        if port not in ports:
            fail(f"{port}: constrained but not a port of {args.module}")

    print("checking pins against the package and the bank plan")
    used = {}
    bank_pins = Counter()
    bank_standards = defaultdict(set)
    for port, site in sorted(locate.items()):
        if port not in ports:
            continue
        pin = pins.get(site)
        if pin is None:
            fail(f"{port}: pin {site} does not exist in {PACKAGE}")
            continue
        bank = pin["bank"]
        base, planned = group_of(port)
        if planned is None:
            fail(f"{port}: no bank plan for port group {base}")
        elif bank not in planned:
            fail(f"{port}: pin {site} is in bank {bank}, the plan puts {base} in bank {sorted(planned)}")
        io_type = iobuf.get(port, {}).get("IO_TYPE")
        occupied = [site]

        pair = "-"
        if io_type == "LVDS":
            if bank not in LVDS_BANKS:
                fail(f"{port}: LVDS on pin {site} in bank {bank}")
            if pin["pio"] not in COMPLEMENT:
                fail(f"{port}: LVDS on pin {site}, PIO {pin['pio']} is not the true side of a pair")
            else:
                partner = by_pio.get((pin["row"], pin["col"], COMPLEMENT[pin["pio"]]))
                if partner is None:
                    fail(f"{port}: complement of pin {site} is not bonded in {PACKAGE}")
                else:
                    occupied.append(partner)
                    pair = partner
            if ports[port] == "output" and not (bank in LVDS_BANKS and pin["pio"] == "A"):
                fail(f"{port}: LVDS output on pin {site} (PIO {pin['pio']}), true LVDS drivers are on PIO A only")
            if ports[port] != "input" and "DIFFRESISTOR" in iobuf[port]:
                fail(f"{port}: DIFFRESISTOR on an output")
        elif io_type == "LVCMOS33":
            if bank not in LVCMOS33_BANKS:
                fail(f"{port}: LVCMOS33 on pin {site} in bank {bank}")
        elif io_type is not None:
            fail(f"{port}: IO_TYPE {io_type} is not used on this board")

        if LINK_PORT.match(base) and io_type != "LVDS":
            fail(f"{port}: link port must be LVDS")
        if not LINK_PORT.match(base) and io_type == "LVDS":
            fail(f"{port}: only link ports are LVDS")
        if FORWARDED_CLOCK.match(base) and not pin.get("function", "").startswith("PCLKT"):
            fail(f"{port}: forwarded clock on pin {site} ({pin.get('function', 'no function')}), needs a PCLK pair")
        if base == "ref_clk" and not re.match(r"^(\w+_GPLL\dT_IN|PCLKT\d_\d)$", pin.get("function", "")):
            fail(f"{port}: reference clock on pin {site} is not a PLL or PCLK input")
        if bank == CONFIG_BANK and not re.match(r"^(reset_n|led_\w+)$", base):
            fail(f"{port}: bank {CONFIG_BANK} holds only the reset input and LEDs")

        for taken in occupied:
            if taken in used:
                fail(f"{port}: pin {taken} already used by {used[taken]}")
            else:
                used[taken] = port
                bank_pins[pins[taken]["bank"]] += 1
        if io_type in BANK_VCCIO:
            bank_standards[bank].add(BANK_VCCIO[io_type])
        doc_rows[port] = (site, pair, str(bank), str(io_type), pin_function(pin))

    print("checking bank VCCIO")
    for bank, voltages in sorted(bank_standards.items()):
        if len(voltages) > 1:
            fail(f"bank {bank}: standards need VCCIO {sorted(voltages)}")

    print("checking clock frequencies")
    for port, direction in ports.items():
        if port == "ref_clk" or FORWARDED_CLOCK.match(port):
            if ("PORT", port) not in frequency:
                fail(f"{port}: clock input without FREQUENCY")
    for key, value in sorted(frequency.items()):
        expected = next((mhz for pattern, mhz in CLOCK_FREQUENCIES if re.fullmatch(pattern, key[1])), None)
        if expected is None:
            fail(f"{key[1]}: FREQUENCY for a clock the specification does not name")
        elif abs(value - expected) > 0.01:
            fail(f"{key[1]}: FREQUENCY {value} MHz, the specification's clock is {expected} MHz")

    print("pins used per bank")
    bank_size = Counter(p["bank"] for p in pins.values())
    for bank in sorted(bank_size):
        voltage = "/".join(sorted(bank_standards.get(bank, []))) or "-"
        print(f"  bank {bank}: {bank_pins[bank]:3d} of {bank_size[bank]:3d}, VCCIO {voltage}")
    print(f"  total  : {sum(bank_pins.values()):3d} of {len(pins):3d}")

    if args.doc:
        print(f"checking the tables of {args.doc}")
        doc_banks = {bank: ("/".join(sorted(bank_standards[bank])), bank_pins[bank], bank_size[bank])
                     for bank in bank_standards}
        check_document(args.doc, doc_rows, doc_banks, fail)
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--module", default="bridge_top")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--doc", help="pin and bank plan whose tables must match")
    args = parser.parse_args()
    try:
        failures = check(args)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    if failures:
        print(f"FAIL {len(failures)} problem(s)")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
