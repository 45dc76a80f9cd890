#!/usr/bin/env python3
"""Check the RSP pin plan against the pinout document, the device database and the top-level netlist."""

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

PACKAGE = "CABGA381"
DEVICE = "LFE5U-85F"

# VCCIO each standard needs in this design. LVDS inputs with on-chip
# termination are kept to 2.5 V banks.
STANDARD_VCCIO = {
    "LVCMOS33": "3.3",
    "LVCMOS25": "2.5",
    "LVCMOS18": "1.8",
    "LVCMOS15": "1.5",
    "LVCMOS12": "1.2",
    "LVDS": "2.5",
}
IOBUF_KEYS = {"IO_TYPE", "DIFFRESISTOR", "PULLMODE", "DRIVE", "SLEWRATE",
              "TERMINATION", "HYSTERESIS", "OPENDRAIN", "CLAMP"}
SIDE_BANKS = {2, 3, 6, 7}
PLL_CORNERS = {"ULC": "UL", "URC": "UR", "LLC": "LL", "LRC": "LR"}


class Checker:
    def __init__(self):
        self.errors = []

    def fail(self, message):
        self.errors.append(message)


def default_iodb():
    if os.environ.get("TRELLIS_DB"):
        root = Path(os.environ["TRELLIS_DB"])
    else:
        tool = shutil.which("ecppack")
        if tool is None:
            return None
        root = Path(tool).resolve().parent.parent / "share" / "trellis" / "database"
    return root / "ECP5" / DEVICE / "iodb.json"


# constraint file
def parse_lpf(path, check):
    text = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].split("//", 1)[0]
        text.append(line)
    body = " ".join(text)
    statements = body.split(";")
    if statements[-1].strip():
        check.fail(f"lpf: text after the last semicolon: {statements[-1].strip()!r}")

    lpf = {"locate": {}, "iobuf": {}, "port_freq": {}, "net_freq": {}}
    for statement in statements[:-1]:
        words = statement.split()
        if not words:
            continue
        joined = " ".join(words)

        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', joined)
        if match:
            port, pin = match.groups()
            if port in lpf["locate"]:
                check.fail(f"lpf: {port} located twice")
            lpf["locate"][port] = pin
            continue

        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Za-z0-9_.]+)+)', joined)
        if match:
            port, settings = match.groups()
            if port in lpf["iobuf"]:
                check.fail(f"lpf: {port} has two IOBUF statements")
            attributes = {}
            for setting in settings.split():
                key, value = setting.split("=", 1)
                if key not in IOBUF_KEYS:
                    check.fail(f"lpf: {port} has unknown attribute {key}")
                attributes[key] = value
            lpf["iobuf"][port] = attributes
            continue

        match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ', joined)
        if match:
            kind, name, value = match.groups()
            table = lpf["port_freq"] if kind == "PORT" else lpf["net_freq"]
            table[name] = float(value)
            continue

        check.fail(f"lpf: cannot parse statement {joined!r}")
    return lpf


# reStructuredText simple tables
def parse_simple_tables(path):
    lines = path.read_text().splitlines()
    tables = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.fullmatch(r"=+( +=+)+", line) and index + 2 < len(lines) and lines[index + 2] == line:
            starts = [match.start() for match in re.finditer(r"=+", line)]
            border = line
            header = split_row(lines[index + 1], starts)
            rows = []
            index += 3
            while index < len(lines) and lines[index] != border:
                if lines[index].strip():
                    rows.append(split_row(lines[index], starts))
                index += 1
            tables.append((tuple(header), rows))
        index += 1
    return tables


def split_row(line, starts):
    cells = []
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(line)
        cells.append(line[start:end].strip())
    return cells


def read_doc(path, check):
    tables = parse_simple_tables(path)
    ports, banks, clocks = {}, {}, {}
    for header, rows in tables:
        if header == ("Port", "Pin", "Bank", "IO_TYPE", "Termination"):
            for port, pin, bank, standard, termination in rows:
                if port in ports:
                    check.fail(f"doc: {port} listed twice")
                ports[port] = {"pin": pin, "bank": bank, "standard": standard,
                               "termination": termination}
        elif header == ("Bank", "VCCIO", "Side", "Used", "Pins"):
            for bank, vccio, side, used, pins in rows:
                banks[bank] = {"vccio": vccio, "side": side, "used": used, "pins": pins}
        elif header == ("Port", "Pin", "Function", "Frequency"):
            for port, pin, function, frequency in rows:
                clocks[port] = {"pin": pin, "function": function, "frequency": frequency}
    if not ports:
        check.fail("doc: no port table found")
    if not banks:
        check.fail("doc: no bank table found")
    if not clocks:
        check.fail("doc: no clock input table found")
    return ports, banks, clocks


# device database
def read_iodb(path):
    database = json.loads(path.read_text())
    package = database["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for pin, place in package.items():
        key = (place["row"], place["col"], place["pio"])
        meta = metadata.get(key, {})
        pins[pin] = {"key": key, "bank": meta.get("bank"), "function": meta.get("function", "")}
    by_place = {info["key"]: pin for pin, info in pins.items()}
    return pins, by_place


def complement_of(pin, pins, by_place):
    row, col, pio = pins[pin]["key"]
    partner = {"A": "B", "C": "D"}.get(pio)
    if partner is None:
        return None
    return by_place.get((row, col, partner))


# netlist
def read_netlist(path, top, check):
    design = json.loads(path.read_text())
    modules = design.get("modules", {})
    if top not in modules:
        check.fail(f"netlist: module {top} not found")
        return {}, set(), {}
    module = modules[top]
    port_bits = {}
    bit_owner = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        upto = port.get("upto", 0)
        for position, bit in enumerate(port["bits"]):
            if width == 1 and offset == 0:
                label = name
            else:
                index = offset + (width - 1 - position if upto else position)
                label = f"{name}[{index}]"
            port_bits[label] = port["direction"]
            bit_owner[bit] = label
    nets = set(module.get("netnames", {}))
    plls = {}
    for cell_name, cell in module.get("cells", {}).items():
        if cell["type"] == "EHXPLLL":
            clki = cell["connections"].get("CLKI", [])
            source = bit_owner.get(clki[0]) if clki else None
            plls[cell_name] = {"bel": cell.get("attributes", {}).get("BEL"), "source": source}
    return port_bits, nets, plls


def termination_of(attributes, direction):
    if attributes.get("DIFFRESISTOR") == "100":
        return "100 ohm on chip"
    pull = attributes.get("PULLMODE")
    if pull == "UP":
        return "pull-up"
    if pull == "DOWN":
        return "pull-down"
    if pull == "NONE":
        return "none"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", type=Path, required=True)
    parser.add_argument("--doc", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True,
                        help="Yosys JSON netlist of the top level")
    parser.add_argument("--top", default="rsp_top")
    parser.add_argument("--iodb", type=Path, default=None)
    args = parser.parse_args()

    check = Checker()
    iodb = args.iodb or default_iodb()
    for label, path in (("lpf", args.lpf), ("doc", args.doc), ("netlist", args.netlist),
                        ("iodb", iodb)):
        if path is None or not path.is_file():
            print(f"error: {label} file not found: {path}")
            return 1

    lpf = parse_lpf(args.lpf, check)
    doc_ports, doc_banks, doc_clocks = read_doc(args.doc, check)
    pins, by_place = read_iodb(iodb)
    port_bits, nets, plls = read_netlist(args.netlist, args.top, check)

    # every port has a pin and a standard, and nothing else is constrained
    for port in sorted(port_bits):
        if port not in lpf["locate"]:
            check.fail(f"{port}: no LOCATE")
        if "IO_TYPE" not in lpf["iobuf"].get(port, {}):
            check.fail(f"{port}: no IO_TYPE")
        if port not in doc_ports:
            check.fail(f"{port}: missing from the pinout tables")
    for port in sorted(set(lpf["locate"]) | set(lpf["iobuf"]) | set(lpf["port_freq"])):
        if port not in port_bits:
            check.fail(f"{port}: constrained but not a port of {args.top}")
    for port in sorted(doc_ports):
        if port not in port_bits:
            check.fail(f"{port}: in the pinout tables but not a port of {args.top}")

    # pins against the database and the document
    used_pins = {}
    bank_standards = {}
    bank_used = {}
    for port, pin in sorted(lpf["locate"].items()):
        if pin not in pins:
            check.fail(f"{port}: pin {pin} is not a {PACKAGE} user pin")
            continue
        if pin in used_pins:
            check.fail(f"{port}: pin {pin} already used by {used_pins[pin]}")
        used_pins[pin] = port
        bank = pins[pin]["bank"]
        attributes = lpf["iobuf"].get(port, {})
        standard = attributes.get("IO_TYPE")
        direction = port_bits.get(port)
        bank_used[bank] = bank_used.get(bank, 0) + 1
        if standard is not None:
            bank_standards.setdefault(bank, set()).add(standard)
            if standard not in STANDARD_VCCIO:
                check.fail(f"{port}: I/O standard {standard} is not in the plan")

        shown_pin = pin
        if standard == "LVDS":
            row, col, pio = pins[pin]["key"]
            complement = complement_of(pin, pins, by_place)
            if bank not in SIDE_BANKS:
                check.fail(f"{port}: LVDS on bank {bank}, only banks 2, 3, 6 and 7 have LVDS inputs")
            if pio not in ("A", "C") or complement is None:
                check.fail(f"{port}: {pin} is not the true pin of a differential pair")
            else:
                shown_pin = f"{pin}/{complement}"
                bank_used[bank] += 1
                if complement in used_pins or complement in lpf["locate"].values():
                    owner = used_pins.get(complement) or next(
                        p for p, q in lpf["locate"].items() if q == complement)
                    check.fail(f"{port}: complement pin {complement} is used by {owner}")
            if direction != "input":
                check.fail(f"{port}: LVDS is placed as an input standard only")
        if "DIFFRESISTOR" in attributes:
            if standard != "LVDS" or attributes["DIFFRESISTOR"] != "100":
                check.fail(f"{port}: DIFFRESISTOR is for LVDS inputs with value 100")
        # the device keeps its default pull where none is given, outputs too
        if "PULLMODE" not in attributes:
            check.fail(f"{port}: {direction} without an explicit PULLMODE")

        row = doc_ports.get(port)
        if row is None:
            continue
        if row["pin"] != shown_pin:
            check.fail(f"{port}: pin {shown_pin} in the constraints, {row['pin']} in the document")
        if row["bank"] != str(bank):
            check.fail(f"{port}: pin {pin} is on bank {bank}, the document says {row['bank']}")
        if row["standard"] != standard:
            check.fail(f"{port}: IO_TYPE {standard} in the constraints, {row['standard']} in the document")
        termination = termination_of(attributes, direction)
        if termination is not None and row["termination"] != termination:
            check.fail(f"{port}: termination {termination} in the constraints, "
                       f"{row['termination']} in the document")

    # each ADC clock shares its bank with its data lanes
    for clock in sorted(port for port in lpf["locate"] if port.endswith("_dco")):
        clock_pin = lpf["locate"][clock]
        if clock_pin not in pins:
            continue
        lanes = [port for port in lpf["locate"] if port.startswith(clock[:-3] + "data[")]
        for lane in sorted(lanes):
            lane_pin = lpf["locate"][lane]
            if lane_pin in pins and pins[lane_pin]["bank"] != pins[clock_pin]["bank"]:
                check.fail(f"{lane}: bank {pins[lane_pin]['bank']}, its clock {clock} "
                           f"is on bank {pins[clock_pin]['bank']}")

    # bank voltages and counts
    total_used = total_pins = 0
    for bank in sorted(set(bank_used) | {int(b) for b in doc_banks if b.isdigit()}):
        row = doc_banks.get(str(bank))
        in_bank = sum(1 for info in pins.values() if info["bank"] == bank)
        used = bank_used.get(bank, 0)
        total_used += used
        total_pins += in_bank
        if row is None:
            check.fail(f"bank {bank}: missing from the bank table")
            continue
        for standard in sorted(bank_standards.get(bank, ())):
            needed = STANDARD_VCCIO.get(standard)
            if needed is not None and needed != row["vccio"]:
                check.fail(f"bank {bank}: {standard} needs VCCIO {needed}, the bank is at {row['vccio']}")
        if row["used"] != str(used):
            check.fail(f"bank {bank}: {used} pins used, the document says {row['used']}")
        if row["pins"] != str(in_bank):
            check.fail(f"bank {bank}: {in_bank} pins in the package, the document says {row['pins']}")
    total = doc_banks.get("Total")
    if total is None:
        check.fail("bank table: no Total row")
    elif total["used"] != str(total_used) or total["pins"] != str(total_pins):
        check.fail(f"bank table: total {total_used} of {total_pins}, "
                   f"the document says {total['used']} of {total['pins']}")

    # clock inputs
    for port in sorted(set(lpf["port_freq"]) | set(doc_clocks)):
        row = doc_clocks.get(port)
        pin = lpf["locate"].get(port)
        if port not in lpf["port_freq"]:
            check.fail(f"{port}: clock input without a FREQUENCY constraint")
        if row is None:
            check.fail(f"{port}: FREQUENCY port missing from the clock input table")
            continue
        if pin is None or pin not in pins:
            continue
        function = pins[pin]["function"]
        if row["pin"] != pin or row["function"] != function:
            check.fail(f"{port}: {pin} ({function}) in the constraints, "
                       f"{row['pin']} ({row['function']}) in the document")
        if port in lpf["port_freq"] and float(row["frequency"]) != lpf["port_freq"][port]:
            check.fail(f"{port}: {lpf['port_freq'][port]} MHz in the constraints, "
                       f"{row['frequency']} in the document")
        on_pll_input = re.fullmatch(r"(ULC|URC|LLC|LRC)_GPLL\dT_IN", function)
        if not re.fullmatch(r"PCLKT\d_\d", function) and not on_pll_input:
            check.fail(f"{port}: {pin} is neither a PCLK true pin nor a PLL input")
        if on_pll_input:
            corner = PLL_CORNERS[on_pll_input.group(1)]
            fed = [name for name, pll in plls.items() if pll["source"] == port]
            if not fed:
                check.fail(f"{port}: on the {corner} PLL input but feeds no PLL")
            for name in fed:
                if not str(plls[name]["bel"] or "").endswith(f"EHXPLL_{corner}"):
                    check.fail(f"{port}: on the {corner} PLL input but {name} is at {plls[name]['bel']}")

    # PLL sites and derived clocks
    for name, pll in sorted(plls.items()):
        if not pll["bel"]:
            check.fail(f"{name}: PLL site not fixed")
    for net in sorted(lpf["net_freq"]):
        if net not in nets:
            check.fail(f"{net}: FREQUENCY NET names no net of the netlist")

    for message in check.errors:
        print(f"error: {message}")
    print(f"pin check: {len(port_bits)} port bits, {len(used_pins)} pins, "
          f"{total_used} of {total_pins} package pins, {len(check.errors)} errors")
    return 1 if check.errors else 0


if __name__ == "__main__":
    sys.exit(main())
