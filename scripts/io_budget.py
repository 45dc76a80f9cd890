#!/usr/bin/env python3
"""I/O timing budget of every external interface, from the SDF and netlist of a routed nextpnr-ecp5 run."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_paths import Failure, default_trellis, emit, load_sdf, read_json, shown_path  # noqa: E402

REPO = Path(__file__).resolve().parent.parent
ASSUMED_TITLE = "Assumed part, board and clock-network figures"

# Every top-level port is in exactly one interface, or here with the reason
# it has no budget.
STATIC_PORTS = {
    "sram_bw_n": "tied low in the SRAM controller",
    "sram_adv_ld_n": "tied low in the SRAM controller",
    "sram_cke_n": "tied low in the SRAM controller",
    "sram_oe_n": "tied low in the SRAM controller",
    "sram_zz": "tied low in the SRAM controller",
    "led": "status light",
    "adc_pdn": "power-down level from a register bit",
    "phy_rst_n": "level, 10 ms reset pulse",
    "phy_int_n": "interrupt level, read as a status bit",
    "reboot_n": "1 us pulse into PROGRAMN",
    "osc_25m": "reference of PLL_ETH, no data captured against it",
}

INTERFACES = {
    "adc": ["adc_h_dco", "adc_h_data", "adc_v_dco", "adc_v_data", "adc_b_dco", "adc_b_data"],
    "sram": ["sram_clk", "sram_a", "sram_ce_n", "sram_we_n", "sram_dq"],
    "rgmii_tx": ["rgmii_txc", "rgmii_txd", "rgmii_tx_ctl"],
    "rgmii_rx": ["rgmii_rxc", "rgmii_rxd", "rgmii_rx_ctl"],
    "mdio": ["phy_mdc", "phy_mdio"],
    "adc_spi": ["adc_sclk", "adc_sdio", "adc_cs_n"],
    "flash": ["flash_cs_n", "flash_mosi", "flash_miso"],
    "ssi": ["ssi_clk", "ssi_data"],
    "timing": ["trig_out", "blank_out"],
    "clocks": ["osc_48m"],
}

# I/O logic register modes of the Trellis timing database, by the PIO mux
# that selects them and by the IOLOGIC MODE that nextpnr writes
OUTPUT_MODES = {"DATAMUX_OREG": "OREG", "DATAMUX_ODDR": "ODDRX1F"}
INPUT_MODES = {"IREG_OREG": ("IREG", "INFF"), "IDDRX1_ODDRX1": ("IDDRX1F", "RXDATA0")}

CLOCK_TO_OUT = {"TRELLIS_FF": ("CLK", "Q")}

# assumed figures that another check reads from the same table
USED_ELSEWHERE = {"adc_dco_skew": "scripts/adc_window.py", "adc_pattern_delay": "rtl/capture/adc_align.sv"}


class Delay:
    """Earliest and latest delay in ps, the minimum and maximum corners of the model."""

    def __init__(self, early=0, late=0):
        if early > late:
            raise Failure(f"delay with its minimum {early} ps above its maximum {late} ps")
        self.early = early
        self.late = late

    def __add__(self, other):
        return Delay(self.early + other.early, self.late + other.late)

    def __repr__(self):
        return f"{self.early / 1000:.3f} to {self.late / 1000:.3f}"


def ns(value):
    return f"{value / 1000:.3f}"


# Trellis timing database
class Database:
    def __init__(self, folder, speed):
        path = folder / "ECP5" / "timing" / f"speed_{speed}" / "cells.json"
        if not path.is_file():
            raise Failure(f"Trellis timing database {path} is missing")
        self.path = path
        self.cells = read_json(path)

    def entries(self, cell):
        if cell not in self.cells:
            raise Failure(f"{self.path} has no cell {cell}")
        return self.cells[cell]

    def path_delay(self, cell, source, target):
        for entry in self.entries(cell):
            if entry.get("type") == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == target:
                return Delay(min(entry["rising"][0], entry["falling"][0]),
                             max(entry["rising"][2], entry["falling"][2]))
        raise Failure(f"{self.path}: {cell} has no arc {source} -> {target}")

    def setup_hold(self, cell, pin):
        for entry in self.entries(cell):
            if entry.get("type") == "SetupHold" and entry["pin"] == pin:
                return max(entry["setup"]), max(entry["hold"])
        raise Failure(f"{self.path}: {cell} has no setup and hold on {pin}")

    def pad_out(self, io_type, enable=False):
        return self.path_delay(f"PIO:IOTYPE={io_type}", "PADDT" if enable else "PADDO", "PAD")

    def pad_in(self, io_type):
        return self.path_delay(f"PIO:IOTYPE={io_type}", "PAD", "PADDI")


# Assumed figures, read from the one table of the I/O timing document
def read_assumed(document):
    if not document.is_file():
        raise Failure(f"{document} is missing")
    lines = document.read_text().splitlines()
    start = next((n for n, line in enumerate(lines) if line.strip() == f".. list-table:: {ASSUMED_TITLE}"), None)
    if start is None:
        raise Failure(f"{document} has no list-table '{ASSUMED_TITLE}'")
    rows, row = [], None
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        text = line.strip()
        if text.startswith("* - "):
            row = [text[4:]]
            rows.append(row)
        elif text.startswith("- ") and row is not None:
            row.append(text[2:])
    if not rows or rows[0][:3] != ["Name", "Figure", "Value ns"]:
        raise Failure(f"{document}: '{ASSUMED_TITLE}' must start with the columns Name, Figure, Value ns")
    figures = {}
    for row in rows[1:]:
        if len(row) != 4:
            raise Failure(f"{document}: row {row} of '{ASSUMED_TITLE}' does not have four cells")
        name = row[0].strip("`")
        match = re.fullmatch(r"(-?[\d.]+)(?: to (-?[\d.]+))?", row[2].replace(",", ""))
        if match is None:
            raise Failure(f"{document}: value '{row[2]}' of {name} is not a number or a range")
        low = round(float(match.group(1)) * 1000)
        high = round(float(match.group(2) or match.group(1)) * 1000)
        if name in figures or low > high:
            raise Failure(f"{document}: {name} is given twice or as a falling range")
        figures[name] = Delay(low, high)
    return figures


class Assumed:
    def __init__(self, figures):
        self.figures = figures
        self.used = set()

    def __call__(self, name):
        if name not in self.figures:
            raise Failure(f"assumed figure {name} is not in the table '{ASSUMED_TITLE}'")
        self.used.add(name)
        return self.figures[name]


# Routed design
class Design:
    def __init__(self, run, sdf_path, database):
        for name in ("routed.json", "report.json"):
            if not (run / name).is_file():
                raise Failure(f"{run / name} is missing")
        if not sdf_path.is_file():
            raise Failure(f"{sdf_path} is missing; make route writes it")
        data = read_json(run / "routed.json")
        tops = [m for m in data.get("modules", {}).values() if m.get("cells")]
        if len(tops) != 1:
            raise Failure(f"{run / 'routed.json'} must hold exactly one module with cells")
        self.module = tops[0]
        self.cells = self.module["cells"]
        self.report = read_json(run / "report.json")
        self.database = database

        wires, paths, checks, types = load_sdf(sdf_path)
        for name, cell in self.cells.items():
            if types.get(name) != cell["type"]:
                raise Failure(f"cell {name} is {cell['type']} in routed.json but {types.get(name)} in the SDF")
        self.wires_in = collections.defaultdict(list)
        self.wires_out = collections.defaultdict(list)
        for source, sink, late, early in wires:
            self.wires_in[sink].append((source, Delay(early, late)))
            self.wires_out[source].append((sink, Delay(early, late)))
        self.arcs_in = collections.defaultdict(list)
        self.arcs_out = collections.defaultdict(list)
        for instance, arcs in paths.items():
            for source, target, late, early in arcs:
                self.arcs_in[(instance, target)].append((source, Delay(early, late)))
                self.arcs_out[(instance, source)].append((target, Delay(early, late)))
        self.checks = checks

        self.pio = {}
        bit_owner = {}
        for name, port in self.module["ports"].items():
            bits = port["bits"]
            for index, bit in enumerate(bits):
                bit_owner[bit] = name if len(bits) == 1 else f"{name}[{index}]"
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO":
                bits = cell["connections"].get("B", [])
                if len(bits) == 1 and bits[0] in bit_owner:
                    self.pio[bit_owner[bits[0]]] = name
        self.ports = self.module["ports"]

    def port_bits(self, port):
        if port not in self.ports:
            raise Failure(f"port {port} is not in the routed design")
        width = len(self.ports[port]["bits"])
        names = [port] if width == 1 else [f"{port}[{index}]" for index in range(width)]
        missing = [name for name in names if name not in self.pio]
        if missing:
            raise Failure(f"port {missing[0]} has no I/O cell in the routed design")
        return names

    def io_type(self, bit):
        cell = self.cells[self.pio[bit]]
        io_type = cell["attributes"].get("IO_TYPE")
        if io_type is None:
            raise Failure(f"port {bit} has no IO_TYPE on its I/O cell")
        return io_type

    def wire_into(self, cell, port):
        wires = self.wires_in.get((cell, port), [])
        if len(wires) != 1:
            raise Failure(f"{cell}.{port} has {len(wires)} SDF interconnects into it, expected one")
        return wires[0]

    def is_constant(self, cell, port):
        kind = self.cells[cell]["type"]
        if kind != "TRELLIS_COMB":
            return False
        connected = [p for p, bits in self.cells[cell]["connections"].items()
                     if self.cells[cell]["port_directions"].get(p) == "input" and bits and isinstance(bits[0], int)]
        return not connected and not self.arcs_in.get((cell, port))

    # clock of a register pin, back through DCCAs to a pad, a PLL or fabric
    def clock(self, cell, port="CLK"):
        total = Delay()
        steps = []
        while True:
            (source, source_port), wire = self.wire_into(cell, port)
            total = total + wire
            kind = self.cells[source]["type"]
            if kind == "DCCA":
                arcs = self.arcs_in.get((source, "CLKO"), [])
                if len(arcs) != 1:
                    raise Failure(f"DCCA {source} has no CLKI -> CLKO arc in the SDF")
                total = total + arcs[0][1]
                steps.append(source)
                cell, port = source, "CLKI"
                continue
            if kind == "TRELLIS_IO":
                bit = next((b for b, name in self.pio.items() if name == source), None)
                if bit is None:
                    raise Failure(f"clock pad {source} is not a top-level port")
                total = total + self.database.pad_in(self.io_type(bit))
                return Clock(f"pad {bit}", total, steps)
            if kind == "EHXPLLL":
                return Clock(f"{source}.{source_port}", total, steps)
            return Clock(f"fabric {source}.{source_port}", total, steps)

    def clock_inverted(self, cell, mux):
        return self.cells[cell]["parameters"].get(mux, "CLK").strip() == "INV"

    # launching registers behind an output pin, through any logic
    def sources(self, cell, port, depth=0):
        if depth > 12:
            raise Failure(f"more than 12 levels of logic before {cell}.{port}")
        found = []
        for (source, source_port), wire in self.wires_in.get((cell, port), []):
            kind = self.cells[source]["type"]
            if kind in CLOCK_TO_OUT and source_port == CLOCK_TO_OUT[kind][1]:
                clock_to_q = self.arcs_for(source, *CLOCK_TO_OUT[kind])
                inverted = self.clock_inverted(source, "CLKMUX")
                found.append(Register(source, "fabric flop", clock_to_q + wire, self.clock(source), inverted))
            elif self.is_constant(source, source_port):
                found.append(Register(source, "constant", wire, None, False))
            elif kind == "TRELLIS_COMB":
                for input_port, arc in self.arcs_in.get((source, source_port), []):
                    for register in self.sources(source, input_port, depth + 1):
                        found.append(register.after(arc + wire))
            else:
                raise Failure(f"{cell}.{port} is driven by {kind} {source}.{source_port}, which has no rule here")
        if not found:
            raise Failure(f"{cell}.{port} has no driver in the SDF")
        return found

    def arcs_for(self, cell, source, target):
        arcs = [arc for port, arc in self.arcs_in.get((cell, target), []) if port == source]
        if len(arcs) != 1:
            raise Failure(f"{cell} has {len(arcs)} SDF arcs {source} -> {target}")
        return arcs[0]

    # capturing registers behind an input pin, through any logic
    def sinks(self, cell, port, depth=0):
        if depth > 12:
            raise Failure(f"more than 12 levels of logic after {cell}.{port}")
        found = []
        for (sink, sink_port), wire in self.wires_out.get((cell, port), []):
            kind = self.cells[sink]["type"]
            checks = self.checks.get(sink, {})
            timed = [(setup, hold) for (pin, clock, edge), (setup, hold) in checks.items() if pin == sink_port]
            if kind == "TRELLIS_FF" and timed:
                setup = max(s for s, _ in timed)
                hold = max(h for _, h in timed)
                inverted = self.clock_inverted(sink, "CLKMUX")
                found.append(Capture(sink, "fabric flop", wire, setup, hold, self.clock(sink), inverted))
            elif kind == "TRELLIS_COMB":
                for target, arc in self.arcs_out.get((sink, sink_port), []):
                    for capture in self.sinks(sink, target, depth + 1):
                        found.append(capture.before(wire + arc))
            elif kind == "TRELLIS_FF":
                raise Failure(f"{sink}.{sink_port} is reached from a pad but has no setup check in the SDF")
            else:
                raise Failure(f"{cell}.{port} drives {kind} {sink}.{sink_port}, which has no rule here")
        return found


Clock = collections.namedtuple("Clock", "root delay steps")


class Register(collections.namedtuple("Register", "cell kind delay clock inverted")):
    def after(self, extra):
        return self._replace(delay=self.delay + extra)


class Capture(collections.namedtuple("Capture", "cell kind delay setup hold clock inverted")):
    def before(self, extra):
        return self._replace(delay=extra + self.delay)


# taps is the count of a fixed input delay, None where there is none or it moves
PortTiming = collections.namedtuple("PortTiming", "bit direction io_type register clock edge data setup hold "
                                                  "model note taps", defaults=(None,))


def output_timing(design, bit, enable=False):
    """Clock pin of the launching register to the pad, and the register's clock."""
    pio = design.pio[bit]
    cell = design.cells[pio]
    io_type = design.io_type(bit)
    pad = design.database.pad_out(io_type, enable)
    pio_port = "IOLTO" if enable else "IOLDO"
    mux = cell["parameters"]
    selected = [mode for key, mode in OUTPUT_MODES.items() if mux.get(key, "").strip() == "IOLDO"]
    if enable and mux.get("TRIMUX_TSREG", "").strip() == "IOLTO":
        selected = ["TSREG"]
    elif enable:
        selected = []

    if selected:
        (iol, iol_port), wire = design.wire_into(pio, pio_port)
        mode = selected[0]
        clock_to_out = design.database.path_delay(f"IOLOGIC:MODE={mode}", "CLK", iol_port)
        model = [arc for port, arc in design.arcs_in.get((iol, iol_port), []) if port == "CLK"]
        note = "nextpnr: none" if not model else f"nextpnr: {model[0]}"
        clock = design.clock(iol)
        inverted = design.clock_inverted(iol, "CLKOMUX")
        return PortTiming(bit, "enable" if enable else "out", io_type, f"IOLOGIC {mode}", clock,
                          "fall" if inverted else "rise", clock_to_out + wire + pad, None, None,
                          f"{mode} {clock_to_out} (database), pad {pad}", note)

    registers = design.sources(pio, "T" if enable else "I")
    if all(register.kind == "constant" for register in registers):
        return None
    clocked = [register for register in registers if register.kind != "constant"]
    roots = {(register.clock.root, register.inverted) for register in clocked}
    if len(roots) != 1:
        raise Failure(f"{bit} is launched from {len(roots)} clocks or edges: {sorted(roots)}")
    clock = clocked[0].clock._replace(delay=spread([register.clock.delay for register in clocked]))
    return PortTiming(bit, "enable" if enable else "out", io_type, f"{len(clocked)} fabric flops", clock,
                      "fall" if clocked[0].inverted else "rise",
                      spread([register.delay for register in clocked]) + pad, None, None,
                      f"fabric route and flop (SDF), pad {pad}", "nextpnr: route, no pad buffer")


def input_timing(design, bit, step=None):
    """Pad to the capturing register's data pin, with its setup and hold.

    nextpnr packs a DELAYG as the IOLOGIC's delay with LOADN, MOVE and
    DIRECTION tied to its constant net, so a DELAYG and a DELAYF whose LOADN
    and MOVE are tied look alike in the routed design. Either keeps its
    DEL_VALUE, which adds that many steps when a step is given. A delay that
    the fabric moves adds nothing here, because its tap is found at run time.
    """
    pio = design.pio[bit]
    io_type = design.io_type(bit)
    pad = design.database.pad_in(io_type)
    for (sink, sink_port), wire in design.wires_out.get((pio, "O"), []):
        if design.cells[sink]["type"] in ("IOLOGIC", "SIOLOGIC") and sink_port == "PADDI":
            parameters = design.cells[sink]["parameters"]
            mode_name = parameters.get("MODE", "").strip()
            if mode_name not in INPUT_MODES:
                raise Failure(f"{bit}: I/O logic {sink} in mode '{mode_name}', which has no rule here")
            mode, output = INPUT_MODES[mode_name]
            if (sink, output) not in design.wires_out:
                continue
            setup, hold = design.database.setup_hold(f"IOLOGIC:MODE={mode}", "DI")
            data = pad + wire
            note = "nextpnr: setup 0.100, hold 0 (placeholders)"
            delayed = design.wires_in.get((sink, "DI"))
            register = f"IOLOGIC {mode}"
            taps = None
            if delayed:
                (source, source_port), internal = delayed[0]
                if (source, source_port) != (sink, "INDD"):
                    raise Failure(f"{bit}: DI of {sink} is driven from {source}.{source_port}")
                data = data + internal
                tied = all(design.is_constant(*design.wire_into(sink, port)[0]) for port in ("LOADN", "MOVE"))
                if tied and step is not None:
                    value = str(parameters.get("DELAY.DEL_VALUE", "")).strip()
                    if not value or set(value) - {"0", "1"}:
                        raise Failure(f"{bit}: DELAY.DEL_VALUE '{value}' of {sink} is not a binary number")
                    taps = int(value, 2)
                    data = data + Delay(taps * step.early, taps * step.late)
                    register += " + DELAYG"
                    note += f", fixed delay (DELAYG or tied DELAYF) at {taps} taps of the assumed step"
                else:
                    register += " + DELAYF"
                    note += ", DELAYF moved at run time, taps not counted"
            inverted = design.clock_inverted(sink, "CLKIMUX")
            return PortTiming(bit, "in", io_type, register,
                              design.clock(sink), "fall" if inverted else "rise", data, setup, hold,
                              f"pad {pad}, {mode} setup {ns(setup)} hold {ns(hold)} (database)", note, taps)
    captures = design.sinks(pio, "O")
    if not captures:
        raise Failure(f"{bit}: no register captures this pad")
    roots = {(capture.clock.root, capture.inverted) for capture in captures}
    if len(roots) != 1:
        raise Failure(f"{bit} is captured on {len(roots)} clocks or edges: {sorted(roots)}")
    setup = max(capture.setup for capture in captures)
    hold = max(capture.hold for capture in captures)
    clock = captures[0].clock._replace(delay=spread([capture.clock.delay for capture in captures]))
    return PortTiming(bit, "in", io_type, f"{len(captures)} fabric flops", clock,
                      "fall" if captures[0].inverted else "rise",
                      pad + spread([capture.delay for capture in captures]), setup, hold,
                      f"pad {pad}, route and flop (SDF)", "nextpnr: route, no pad buffer")


def clock_input_timing(design, bit):
    """Clock pad to the clock pins of the registers it reaches, as nextpnr models it."""
    pio = design.pio[bit]
    pins = []
    pending = [(pio, "O", Delay())]
    while pending:
        cell, port, delay = pending.pop()
        for (sink, sink_port), wire in design.wires_out.get((cell, port), []):
            kind = design.cells[sink]["type"]
            if kind == "DCCA" and sink_port == "CLKI":
                pending.append((sink, "CLKO", delay + wire + design.arcs_for(sink, "CLKI", "CLKO")))
            else:
                pins.append((sink, sink_port, delay + wire))
    if not pins:
        raise Failure(f"clock {bit} reaches no clock pin")
    pad = design.database.pad_in(design.io_type(bit))
    spread = Delay(min(d.early for _, _, d in pins), max(d.late for _, _, d in pins))
    kinds = collections.Counter(design.cells[cell]["type"] for cell, _, _ in pins)
    return pad + spread, pins, kinds


def spread(delays):
    return Delay(min(d.early for d in delays), max(d.late for d in delays))


def combine(timings):
    """Clock root to pad of outputs, or pad to register against its clock of inputs, over several pins."""
    if timings[0].direction == "in":
        return Delay(min(t.data.early - t.clock.delay.late for t in timings),
                     max(t.data.late - t.clock.delay.early for t in timings))
    return spread([t.data + t.clock.delay for t in timings])


def spread_at_corner(delays):
    """Largest difference between paths taken at the same corner of the model."""
    return max(max(d.late for d in delays) - min(d.late for d in delays),
               max(d.early for d in delays) - min(d.early for d in delays))


def corner_skew(first, second):
    """Largest difference of two paths taken at the same corner of the model."""
    return max(abs(first.late - second.late), abs(first.early - second.early))


class Budget:
    def __init__(self, assumed):
        self.assumed = assumed
        self.sections = []
        self.margins = []
        self.ports = []

    def section(self, title, text):
        self.sections.append(("section", title, text))

    def line(self, text):
        self.sections.append(("line", text))

    def margin(self, interface, name, value, rule):
        self.margins.append((interface, name, value, rule))
        self.sections.append(("margin", interface, name, value, rule))

    def port(self, timing):
        self.ports.append(timing)


def period(design, clock):
    """Constrained period in ps of a clock net, or of the clock entering on a pad."""
    fmax = design.report.get("fmax", {})
    names = [clock, f"$glbnet${clock}", f"$glbnet${clock}$TRELLIS_IO_IN"]
    entry = next((fmax[name] for name in names if name in fmax), None)
    if entry is None:
        raise Failure(f"clock {clock} is not in report.json")
    return round(1e6 / entry["constraint"])


def pll_phase(design, clock_period):
    """Lead of CLKOS on CLKOP in ps, from the PLL's phase settings."""
    plls = [cell for cell in design.cells.values() if cell["type"] == "EHXPLLL"
            and "CLKOS" in cell["connections"] and cell["connections"]["CLKOS"]]
    if len(plls) != 1:
        raise Failure(f"expected one PLL with CLKOS in use, found {len(plls)}")
    parameters = plls[0]["parameters"]
    try:
        values = {name: int(str(parameters[name]).strip(), 2 if set(str(parameters[name]).strip()) <= {"0", "1"}
                             and len(str(parameters[name]).strip()) > 8 else 10)
                  for name in ("CLKOP_DIV", "CLKOP_CPHASE", "CLKOP_FPHASE", "CLKOS_CPHASE", "CLKOS_FPHASE")}
    except (KeyError, ValueError) as error:
        raise Failure(f"PLL phase setting not readable: {error}")
    eighths = (values["CLKOS_CPHASE"] - values["CLKOP_CPHASE"]) * 8 + values["CLKOS_FPHASE"] - values["CLKOP_FPHASE"]
    vco_period = clock_period / values["CLKOP_DIV"]
    return round(eighths * vco_period / 8) % clock_period, eighths


def budget_adc(design, budget):
    assumed = budget.assumed
    for letter in "hvb":
        data = [input_timing(design, bit) for bit in design.port_bits(f"adc_{letter}_data")]
        for timing in data:
            budget.port(timing)
        clock, pins, _ = clock_input_timing(design, f"adc_{letter}_dco")
        captures = [t for t in data if t.clock.root == f"pad adc_{letter}_dco"]
        if len(captures) != len(data):
            raise Failure(f"ADC {letter.upper()}: not every lane is captured on adc_{letter}_dco")
        if not all("DELAYF" in t.register for t in data):
            raise Failure(f"ADC {letter.upper()}: a lane has no DELAYF before its capture register")
        lane = spread([t.data for t in data])
        lane_skew = spread_at_corner([t.data for t in data])
        clock_skew = spread_at_corner([t.clock.delay for t in data])
        setup, hold = data[0].setup, data[0].hold
        bit_time = period(design, f"adc_{letter}_dco") // 2
        window = 2 * assumed("adc_valid").early
        board = assumed("adc_lane_skew").late + assumed("adc_drift").late
        step = assumed("delay_step").late
        eye = window - setup - hold - 2 * board - step - lane_skew - clock_skew
        budget.section(f"ADC {letter.upper()} capture",
                       f"lanes pad to IDDRX1F {lane} ns, lane-to-lane {ns(lane_skew)}, DCO pad to the "
                       f"{len(data)} capture clocks {data[0].clock.delay} ns (nextpnr), clock pin skew "
                       f"{ns(clock_skew)}, bit {ns(bit_time)}")
        budget.margin("adc", f"{letter.upper()} sampling eye", eye,
                      "2 x adc_valid - setup - hold - 2 x (adc_lane_skew + adc_drift) - delay_step - routed skews")
        coverage = assumed("delay_range").early + (window - setup - hold) - bit_time
        budget.margin("adc", f"{letter.upper()} delay range", coverage,
                      "delay_range + (2 x adc_valid - setup - hold) - bit")


def budget_sram(design, budget):
    assumed = budget.assumed
    clock_period = period(design, "proc_clk")
    lead, eighths = pll_phase(design, clock_period)

    forwarded = output_timing(design, "sram_clk")
    command = [output_timing(design, bit) for name in ("sram_a", "sram_ce_n", "sram_we_n")
               for bit in design.port_bits(name)]
    data_bits = design.port_bits("sram_dq")
    write = [output_timing(design, bit) for bit in data_bits]
    enable = [output_timing(design, bit, enable=True) for bit in data_bits]
    read = [input_timing(design, bit) for bit in data_bits]
    for timing in [forwarded] + command + write + enable + read:
        if timing is None:
            raise Failure("an SRAM pin in the budget is driven by a constant")
        budget.port(timing)
    if forwarded.register != "IOLOGIC ODDRX1F" or any(t.register != "IOLOGIC OREG" for t in command + write):
        raise Failure("SRAM: the clock must leave from an ODDRX1F and every command and data pin from an "
                      "output register")
    if any(t.register != "IOLOGIC TSREG" for t in enable) or any(t.register != "IOLOGIC IREG" for t in read):
        raise Failure("SRAM: every data pin needs its tristate and input register in the I/O cell")
    proc_roots = {t.clock.root for t in command + write + enable + read}
    if len(proc_roots) != 1:
        raise Failure(f"SRAM pins on {len(proc_roots)} clocks: {sorted(proc_roots)}")

    trace = assumed("sram_trace")
    skew = assumed("clock_skew").late
    out_command = combine(command)
    out_data = combine(write)
    out_enable = combine(enable)
    data_in = combine(read)
    setup = max(t.setup for t in read)
    hold = max(t.hold for t in read)
    clock_out = combine([forwarded])

    k_early = lead + clock_out.early + trace.early - skew
    k_late = lead + clock_out.late + trace.late + skew
    budget.section("ZBT SRAM",
                   f"sram_clk leads proc_clk by {ns(lead)} ns ({eighths} eighths of the VCO), forwarded clock "
                   f"{clock_out} ns, command {out_command}, write data {out_data}, bus enable {out_enable}, "
                   f"read data to its register {data_in} (setup {ns(setup)}, hold {ns(hold)}), so the clock "
                   f"reaches the SRAM at K = {ns(k_early)} to {ns(k_late)} ns")
    tkq, toh = assumed("sram_tkq").late, assumed("sram_toh").early

    # Each margin grows or shrinks one for one with the PLL phase lead, so the
    # margins also give the window the lead may move in.
    release_fpga = 3 * clock_period + out_enable.late + trace.late
    drive_fpga = 4 * clock_period + out_enable.early + trace.early
    rising = [
        ("command setup", k_early - (out_command.late + trace.late) - assumed("sram_tas").late,
         "K min - command max - sram_tas"),
        ("write data setup", k_early - (out_data.late + trace.late) - assumed("sram_tds").late,
         "K min - write data max - sram_tds"),
        ("read hold", k_early + 2 * clock_period + toh + trace.early + data_in.early - 3 * clock_period - hold,
         "K min + 2T + sram_toh + trace + pad to register - 3T - hold"),
        ("write to read turnaround",
         k_early + 3 * clock_period + assumed("sram_tlz").early + trace.early - release_fpga,
         "K min + 3T + sram_tlz - (3T + bus enable max), one idle cycle"),
    ]
    falling = [
        ("command hold", clock_period + out_command.early + trace.early - k_late - assumed("sram_tah").late,
         "T + command min - K max - sram_tah"),
        ("write data hold", clock_period + out_data.early + trace.early - k_late - assumed("sram_tdh").late,
         "T + write data min - K max - sram_tdh"),
        ("read setup", 3 * clock_period - (k_late + clock_period + tkq + trace.late + data_in.late + setup),
         "3T - (K max + T + sram_tkq + trace + pad to register + setup)"),
        ("read to write turnaround",
         drive_fpga - (k_late + 2 * clock_period + assumed("sram_thz").late + trace.late),
         "4T + bus enable min - (K max + 2T + sram_thz), one idle cycle"),
    ]
    for name, value, rule in rising + falling:
        budget.margin("sram", name, value, rule)
    low = lead - min(value for _, value, _ in rising)
    high = lead + min(value for _, value, _ in falling)
    degrees = 360 / clock_period
    budget.line(f"sram_clk phase window {ns(low)} to {ns(high)} ns ({low * degrees:.0f} to {high * degrees:.0f} "
                f"degrees), set at {lead * degrees:.0f} degrees")


def budget_rgmii(design, budget):
    assumed = budget.assumed
    half = period(design, "eth_tx_clk") // 2
    forwarded = output_timing(design, "rgmii_txc")
    data = [output_timing(design, bit) for name in ("rgmii_txd", "rgmii_tx_ctl") for bit in design.port_bits(name)]
    for timing in [forwarded] + data:
        budget.port(timing)
    if any(t.register != "IOLOGIC ODDRX1F" for t in [forwarded] + data):
        raise Failure("RGMII transmit: TXC and every data pin must leave from an ODDRX1F")
    skew = max(corner_skew(t.data + t.clock.delay, forwarded.data + forwarded.clock.delay) for t in data)
    board = assumed("rgmii_tx_board_skew").late
    phy_delay = assumed("phy_txc_delay")
    budget.section("RGMII transmit", f"TXC {combine([forwarded])} ns, data {combine(data)} ns after eth_tx_clk, "
                                     f"data against TXC at one corner {ns(skew)} ns, half period {ns(half)}")
    budget.margin("rgmii_tx", "PHY setup", phy_delay.early - skew - board - assumed("phy_setup").late,
                  "phy_txc_delay min - skew - rgmii_tx_board_skew - phy_setup")
    budget.margin("rgmii_tx", "PHY hold", half - skew - board - phy_delay.late - assumed("phy_hold").late,
                  "T/2 - skew - rgmii_tx_board_skew - phy_txc_delay max - phy_hold")

    step = assumed("delay_step")
    data = [input_timing(design, bit, step) for name in ("rgmii_rxd", "rgmii_rx_ctl")
            for bit in design.port_bits(name)]
    for timing in data:
        budget.port(timing)
    clock, _, _ = clock_input_timing(design, "rgmii_rxc")
    if any(t.clock.root != "pad rgmii_rxc" for t in data):
        raise Failure("RGMII receive: every data pin must be captured on rgmii_rxc")
    undelayed = [t.bit for t in data if t.taps is None]
    if undelayed:
        raise Failure(f"RGMII receive: {undelayed[0]} has no fixed input delay before its IDDRX1F")
    capture = spread([t.clock.delay for t in data]) + assumed("global_insertion")
    arrival = spread([t.data for t in data])
    base = spread([Delay(t.data.early - t.taps * step.early, t.data.late - t.taps * step.late) for t in data])
    taps = sorted({t.taps for t in data})
    valid = assumed("phy_rx_valid").early
    setup = max(t.setup for t in data)
    hold = max(t.hold for t in data)
    budget.section("RGMII receive", f"data pad to IDDRX1F {arrival} ns with DELAYG at {', '.join(map(str, taps))} "
                                    f"taps ({base} ns without them), RXC pad to the capture clocks {capture} ns "
                                    f"with the assumed global insertion, data valid {ns(valid)} ns each side of "
                                    f"RXC at the pins")

    # The delay must lie between the hold and the setup limit; the tap count
    # that balances the two margins over the assumed step range is reported.
    lowest = capture.late + hold - valid - base.early
    highest = valid - base.late + capture.early - setup
    balanced = (lowest + highest) / (step.early + step.late)
    budget.line(f"input delay window {ns(lowest)} to {ns(highest)} ns, margins balanced at {balanced:.1f} taps "
                f"of delay_step {step}")
    budget.margin("rgmii_rx", "setup", valid - arrival.late + capture.early - setup,
                  "phy_rx_valid - (data + taps x delay_step) max + RXC min (global_insertion included) - setup")
    budget.margin("rgmii_rx", "hold", valid + arrival.early - capture.late - hold,
                  "phy_rx_valid + (data + taps x delay_step) min - RXC max (global_insertion included) - hold")


def slow_interface(design, budget, interface, title, clock_name, half_cycles, clock_pin, data_out, data_in,
                   figures, note=""):
    """Serial port whose data change with the falling clock edge and are sampled on the rising one."""
    assumed = budget.assumed
    cycle = period(design, clock_name)
    half = half_cycles * cycle
    clock = output_timing(design, clock_pin) if clock_pin else None
    outputs = [t for t in (output_timing(design, bit) for bit in data_out) if t is not None]
    inputs = [input_timing(design, bit) for bit in data_in]
    for timing in ([clock] if clock else []) + outputs + inputs:
        budget.port(timing)
    skew = assumed("clock_skew").late
    trace = assumed("slow_trace")
    clock_out = figures.get("clock_out") or combine([clock])
    out = combine(outputs)
    budget.section(title, f"clock pin {clock_out} ns, data out {out} ns, half period {ns(half)}{note}")
    budget.margin(interface, "write setup", half - (out.late - clock_out.early) - trace.late - skew
                  - figures["setup"].late, f"T/2 - (data max - clock min) - trace - clock_skew - setup")
    budget.margin(interface, "write hold", half - (clock_out.late - out.early) - trace.late - skew
                  - figures["hold"].late, f"T/2 - (clock max - data min) - trace - clock_skew - hold")
    if inputs:
        data_in_timing = combine(inputs)
        setup = max(t.setup for t in inputs)
        hold = max(t.hold for t in inputs)
        budget.margin(interface, "read setup", half - (clock_out.late + 2 * trace.late + figures["output"].late
                                                       + data_in_timing.late + setup + skew),
                      "T/2 - (clock max + 2 x trace + clock to output + pad to register + setup + clock_skew)")
        budget.margin(interface, "read hold", half + clock_out.early + figures["output"].early
                      + data_in_timing.early - hold - skew,
                      "T/2 + clock min + output hold + pad to register - hold - clock_skew")


def budget_control(design, budget):
    assumed = budget.assumed

    # PHY management: MDIO changes with MDC low, MDC high for ten ctrl_clk cycles
    slow_interface(design, budget, "mdio", "PHY management (MDIO)", "osc_48m", 10, "phy_mdc", ["phy_mdio"],
                   [], {"setup": assumed("mdio_setup"), "hold": assumed("mdio_hold")})
    mdio_read = input_timing(design, "phy_mdio")
    budget.port(mdio_read)
    mdc = combine([output_timing(design, "phy_mdc")])
    mdio_in = combine([mdio_read])
    trace = assumed("slow_trace")
    cycle = period(design, "osc_48m")
    budget.margin("mdio", "read setup", 20 * cycle - (mdc.late + 2 * trace.late + assumed("mdio_output").late
                                                      + mdio_in.late + mdio_read.setup
                                                      + assumed("clock_skew").late),
                  "T - (MDC max + 2 x trace + mdio_output max + pad to register + setup + clock_skew)")
    budget.margin("mdio", "read hold", mdc.early + assumed("mdio_output").early + mdio_in.early
                  - mdio_read.hold - assumed("clock_skew").late,
                  "MDC min + mdio_output min + pad to register - hold - clock_skew")

    # ADC SPI at ctrl_clk / 8
    selects = design.port_bits("adc_cs_n")
    for bit in selects:
        budget.port(output_timing(design, bit))
    slow_interface(design, budget, "adc_spi", "ADC SPI", "osc_48m", 4, "adc_sclk", ["adc_sdio"], ["adc_sdio"],
                   {"setup": assumed("adc_spi_setup"), "hold": assumed("adc_spi_hold"),
                    "output": assumed("adc_spi_output")})

    # configuration flash at ctrl_clk / 4, clock through USRMCLK
    mclk = [name for name, cell in design.cells.items() if cell["type"] == "USRMCLK"]
    if len(mclk) != 1:
        raise Failure(f"expected one USRMCLK, found {len(mclk)}")
    registers = design.sources(mclk[0], "PADDO")
    clocked = [register for register in registers if register.kind != "constant"]
    if not clocked:
        raise Failure("USRMCLK is driven by a constant")
    fabric = spread([register.delay + register.clock.delay for register in clocked])
    sclk = fabric + assumed("usrmclk_delay")
    budget.port(output_timing(design, "flash_cs_n"))
    slow_interface(design, budget, "flash", "Configuration flash", "osc_48m", 2, None, ["flash_mosi"],
                   ["flash_miso"], {"clock_out": sclk, "setup": assumed("flash_setup"),
                                    "hold": assumed("flash_hold"), "output": assumed("flash_output")},
                   f", clock flop to USRMCLK {fabric} ns (SDF) and USRMCLK to MCLK {assumed('usrmclk_delay')}")

    # SSI encoder: the data pass a two-flop synchronizer, so the sample lags by up to three cycles
    ssi_clk = output_timing(design, "ssi_clk")
    ssi_data = input_timing(design, "ssi_data")
    budget.port(ssi_clk)
    budget.port(ssi_data)
    half = 24 * cycle
    allowance = (half - 3 * cycle - combine([ssi_clk]).late - combine([ssi_data]).late
                 - assumed("ssi_encoder_delay").late)
    cable = assumed("ssi_cable_delay").late
    budget.section("SSI encoder", f"ssi_clk {combine([ssi_clk])} ns, ssi_data {combine([ssi_data])} ns, half period "
                                  f"{ns(half)} ns at the reset value")
    budget.margin("ssi", "cable round trip", allowance,
                  f"T/2 - 3 ctrl_clk - I/O - ssi_encoder_delay, {allowance / 2 / cable:.0f} m of cable "
                  f"at ssi_cable_delay per metre")

    # trigger and blanking: what matters is the spread, not the delay
    outputs = [output_timing(design, bit) for bit in ("trig_out", "blank_out")]
    for timing in outputs:
        budget.port(timing)
    pins = combine(outputs)
    insertion = assumed("global_insertion")
    sample = period(design, "proc_clk")
    placed = "" if all(t.register == "IOLOGIC OREG" for t in outputs) else \
        ", from fabric flops, so the delay changes with placement from one build to the next"
    budget.section("Trigger and blanking", f"proc_clk to the pins {pins} ns{placed}, global insertion assumed "
                                           f"{insertion} ns")
    budget.margin("timing", "delay spread", sample - (pins.late - pins.early)
                  - (insertion.late - insertion.early), "one sample - pin delay spread - insertion spread")


def report_ports(design, budget):
    lines = ["", "Ports (ns; data is clock to pad for outputs, pad to register pin for inputs; clock is the "
                 "routed clock to the register, nextpnr's model)"]
    lines.append(f"  {'port':16s} {'dir':6s} {'standard':9s} {'register':26s} {'clock root':34s} "
                 f"{'clock':>13s} {'data':>15s}  figures")
    for timing in budget.ports:
        lines.append(f"  {timing.bit:16s} {timing.direction:6s} {timing.io_type:9s} {timing.register:26s} "
                     f"{timing.clock.root + ' ' + timing.edge:34s} {str(timing.clock.delay):>13s} "
                     f"{str(timing.data):>15s}  {timing.model}; {timing.note}")
    return lines


def coverage(design):
    covered = {name for names in INTERFACES.values() for name in names}
    missing = sorted(name for name in design.ports if name not in covered and name not in STATIC_PORTS)
    if missing:
        raise Failure(f"ports with neither a budget nor a reason: {', '.join(missing)}")
    unknown = sorted(name for name in list(covered) + list(STATIC_PORTS) if name not in design.ports)
    if unknown:
        raise Failure(f"ports named here but not in the routed design: {', '.join(unknown)}")
    for name in STATIC_PORTS:
        design.port_bits(name)


def run_check(name, description, analysis):
    """Command line shared with the ADC window check: 0 passed, 1 failed, 2 could not run."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("run", type=Path, help="routed run folder (routed.json, report.json)")
    parser.add_argument("--sdf", type=Path, help="SDF of the run (default: routed.sdf in the run folder)")
    parser.add_argument("--doc", type=Path, default=REPO / "doc" / "io_timing.rst",
                        help="document holding the table of assumed figures")
    parser.add_argument("--trellis", type=Path, help="Trellis database folder (default: beside nextpnr)")
    parser.add_argument("--output", type=Path, help="write the report here as well as to stdout")
    args = parser.parse_args()
    if args.trellis is None:
        args.trellis = default_trellis("nextpnr-ecp5")

    try:
        lines, failed = analysis(args)
    except Failure as error:
        print(f"{name}: {error}", file=sys.stderr)
        return 2
    emit(lines, args.output)
    return 1 if failed else 0


def main():
    return run_check("io_budget", __doc__, analyse)


def analyse(args):
    assumed = Assumed(read_assumed(args.doc))
    design_sdf = args.sdf or args.run / "routed.sdf"
    database = Database(args.trellis, 8)
    design = Design(args.run, design_sdf, database)
    coverage(design)

    budget = Budget(assumed)
    budget_adc(design, budget)
    budget_sram(design, budget)
    budget_rgmii(design, budget)
    budget_control(design, budget)

    for bit in design.port_bits("osc_48m"):
        delay, pins, kinds = clock_input_timing(design, bit)
        budget.line(f"ctrl_clk: osc_48m pad to {len(pins)} clock pins {delay} ns (nextpnr)")

    unused = sorted(set(assumed.figures) - assumed.used - set(USED_ELSEWHERE))
    if unused:
        raise Failure(f"assumed figures that no budget uses: {', '.join(unused)}")

    lines = ["I/O timing budgets",
             f"Run: {shown_path(args.run)}, SDF {shown_path(design_sdf)}, assumed figures from "
             f"{shown_path(args.doc)}, device figures from {shown_path(database.path)}"]
    for entry in budget.sections:
        if entry[0] == "section":
            lines += ["", f"{entry[1]}: {entry[2]}"]
        elif entry[0] == "line":
            lines.append(f"  {entry[1]}")
        else:
            _, interface, name, value, rule = entry
            verdict = "" if value >= 0 else "  NEGATIVE"
            lines.append(f"  {name:28s} {value / 1000:8.3f}  {rule}{verdict}")
    lines += report_ports(design, budget)

    negative = [(i, n, v) for i, n, v, _ in budget.margins if v < 0]
    worst = min(budget.margins, key=lambda item: item[2])
    lines.append("")
    lines.append(f"{len(budget.margins)} margins over {len(budget.ports)} port timings, worst "
                 f"{worst[2] / 1000:.3f} ns ({worst[0]} {worst[1]})")
    if negative:
        listing = ", ".join(f"{i} {n} {v / 1000:.3f}" for i, n, v in negative)
        lines.append(f"FAILED: {len(negative)} negative margins: {listing}")
    else:
        lines.append("Passed: no negative margin")
    return lines, bool(negative)


if __name__ == "__main__":
    sys.exit(main())
