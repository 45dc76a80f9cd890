#!/usr/bin/env python3
"""Sampling phase of each ADC crossing's write pointer in proc_clk, from the SDF and netlist of a routed run."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from io_budget import Assumed, Database, Delay, Design, ns, period, read_assumed, run_check  # noqa: E402
from timing_paths import Failure, shown_path  # noqa: E402

CHANNELS = "hvb"

# distance in ps the pointer must keep from either proc_clk edge
GUARD = 2500


def negative(delay):
    return Delay(-delay.late, -delay.early)


def clock_path(design, cell, port="CLK"):
    """Segments from a clock pin back to its pad or PLL output, leaf first."""
    segments = []
    while True:
        (source, source_port), wire = design.wire_into(cell, port)
        segments.append((f"{source}.{source_port} -> {cell}.{port}", wire))
        kind = design.cells[source]["type"]
        if kind == "DCCA":
            segments.append((f"{source} CLKI -> CLKO", design.arcs_for(source, "CLKI", "CLKO")))
            cell, port = source, "CLKI"
        elif kind == "TRELLIS_IO":
            bit = next((b for b, name in design.pio.items() if name == source), None)
            if bit is None:
                raise Failure(f"clock pad {source} is not a top-level port")
            segments.append((f"{bit} input buffer", design.database.pad_in(design.io_type(bit))))
            return f"pad {bit}", segments
        elif kind == "EHXPLLL":
            return f"{source}.{source_port}", segments
        else:
            raise Failure(f"{cell}.{port} is clocked from {kind} {source}.{source_port}, which has no rule here")


def through_network(segments):
    return any(label.endswith("CLKI -> CLKO") for label, _ in segments)


def total(segments):
    result = Delay()
    for _, delay in segments:
        result = result + delay
    return result


def drop_common(first, second):
    """Removes the segments that two clock paths share from their root."""
    first, second = first[::-1], second[::-1]
    shared = 0
    while shared < min(len(first), len(second)) and first[shared][0] == second[shared][0]:
        shared += 1
    return first[shared:][::-1], second[shared:][::-1], first[:shared][::-1]


def pointer_flops(design, letter):
    """The write_gray flops of one channel, by the bits of the routed net."""
    pattern = re.compile(rf"capture_{letter}\.core\.crossing\.write_gray(\[\d+\])?")
    bits = {bit for name, net in design.module["netnames"].items() if pattern.fullmatch(name)
            for bit in net["bits"] if isinstance(bit, int)}
    if not bits:
        raise Failure(f"ADC {letter.upper()}: no net capture_{letter}.core.crossing.write_gray in the routed design")
    flops = sorted(name for name, cell in design.cells.items()
                   if cell["type"] == "TRELLIS_FF" and cell["connections"].get("Q", [None])[0] in bits)
    if len(flops) != len(bits):
        raise Failure(f"ADC {letter.upper()}: {len(bits)} write_gray bits but {len(flops)} flops driving them")
    return flops


def pointer_captures(design, flop, depth=0, cell=None, port="Q"):
    """Registers reached from a write_gray flop, with their clock pin and the data path from its Q pin."""
    cell = cell or flop
    if depth > 4:
        raise Failure(f"more than four LUTs after {flop}")
    found = []
    for (sink, sink_port), wire in design.wires_out.get((cell, port), []):
        kind = design.cells[sink]["type"]
        checked = any(key[0] == sink_port for key in design.checks.get(sink, {}))
        if kind == "TRELLIS_FF":
            if not checked:
                raise Failure(f"{sink}.{sink_port} has no setup check in the SDF")
            found.append((sink, "CLK", wire))
        elif kind == "TRELLIS_COMB" and checked:
            found.append((sink, "WCK", wire))
        elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            for target, arc in design.arcs_out.get((sink, sink_port), []):
                found += [(capture, clock, wire + arc + rest)
                          for capture, clock, rest in pointer_captures(design, flop, depth + 1, sink, target)]
        else:
            raise Failure(f"{cell}.{port} drives {kind} {sink}.{sink_port}, which has no rule here")
    return found


def setting(parameters, name):
    text = str(parameters.get(name, "")).strip()
    try:
        return int(text, 2 if set(text) <= {"0", "1"} and len(text) > 8 else 10)
    except ValueError:
        raise Failure(f"PLL setting {name} is not readable: {text!r}")


def pll_reference(design, pll, output, clock_period):
    """A PLL output against the reference pad: the reference path, the
    feedback route and the output's phase delay on the feedback output."""
    parameters = design.cells[pll]["parameters"]
    path = str(parameters.get("FEEDBK_PATH", "")).strip()
    if path not in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        raise Failure(f"{pll} has feedback {path or 'none'}, only an output fed back over the fabric has a rule here")
    (source, source_port), feedback = design.wire_into(pll, "CLKFB")
    if (source, source_port) != (pll, path):
        raise Failure(f"{pll}.CLKFB comes from {source}.{source_port}, not from its own {path}")
    if str(parameters.get(f"{path}_ENABLE", "")).strip() != "ENABLED":
        raise Failure(f"{pll} is fed back from {path}, which is not enabled")

    # Outputs at the reference frequency only, so that a phase is a delay
    # within one period.
    divider = setting(parameters, f"{output}_DIV")
    if setting(parameters, f"{path}_DIV") != divider or setting(parameters, "CLKFB_DIV") != 1 \
            or setting(parameters, "CLKI_DIV") != 1:
        raise Failure(f"{pll}: {output} and the feedback {path} must both run at the reference frequency")
    eighths = ((setting(parameters, f"{output}_CPHASE") - setting(parameters, f"{path}_CPHASE")) * 8
               + setting(parameters, f"{output}_FPHASE") - setting(parameters, f"{path}_FPHASE")) % (divider * 8)
    shift = round(eighths * clock_period / (divider * 8))
    root, segments = clock_path(design, pll, "CLKI")
    return root, segments, feedback, path, eighths, shift


def analyse(args):
    assumed = Assumed(read_assumed(args.doc))
    insertion = assumed("global_insertion")
    skew = assumed("clock_skew").late
    dco_skew = assumed("adc_dco_skew")
    design_sdf = args.sdf or args.run / "routed.sdf"
    design = Design(args.run, design_sdf, Database(args.trellis, 8))
    clock_period = period(design, "proc_clk")
    for letter in CHANNELS:
        if period(design, f"adc_{letter}_dco") != clock_period:
            raise Failure(f"adc_{letter}_dco is not constrained to the proc_clk period")
    high = clock_period - GUARD

    lines = ["ADC crossing sampling window",
             f"Run: {shown_path(args.run)}, SDF {shown_path(design_sdf)}, assumed figures from "
             f"{shown_path(args.doc)}",
             f"Window {ns(GUARD)} to {ns(high)} ns from the pointer's arrival to the next proc_clk edge "
             f"(T {ns(clock_period)}), global_insertion {insertion}, clock_skew {ns(skew)}, "
             f"adc_dco_skew {dco_skew} (V and B against H)"]
    passed = failed = 0
    pll_seen = None
    summary = []
    for letter in CHANNELS:
        name = letter.upper()
        board = Delay() if letter == "h" else dco_skew
        lines.append("")
        phases = []
        for launch in pointer_flops(design, letter):
            if design.clock_inverted(launch, "CLKMUX"):
                raise Failure(f"{launch} is clocked on the falling edge, which has no rule here")
            launch_root, launch_clock = clock_path(design, launch)
            if launch_root != f"pad adc_{letter}_dco":
                raise Failure(f"{launch} is clocked from {launch_root}, not from adc_{letter}_dco")
            clock_to_q = design.arcs_for(launch, "CLK", "Q")
            captures = [(cell, data) for cell, clock, data in pointer_captures(design, launch)
                        if clock_path(design, cell, clock)[0] != launch_root]
            if len(captures) != 1:
                raise Failure(f"{launch} reaches {len(captures)} registers outside its own domain, expected one")
            capture, data = captures[0]
            if design.clock_inverted(capture, "CLKMUX"):
                raise Failure(f"{capture} is clocked on the falling edge, which has no rule here")

            # proc_clk back through the gate DCCA and the PLL to the H DCO pad
            pll_output, capture_clock = clock_path(design, capture)
            pll = pll_output.rsplit(".", 1)[0]
            if not pll_output.endswith(".CLKOP") or design.cells.get(pll, {}).get("type") != "EHXPLLL":
                raise Failure(f"{capture} is clocked from {pll_output}, not from a PLL's CLKOP")
            reference_root, reference, feedback, path, eighths, shift = \
                pll_reference(design, pll, "CLKOP", clock_period)
            if reference_root != "pad adc_h_dco":
                raise Failure(f"{pll} takes its reference from {reference_root}, not from adc_h_dco")
            pll_seen = (pll, feedback, path, eighths, shift)

            # Time starts at the H DCO pin. For H the launch clock and the
            # PLL reference share the pad, its route and the DCCA.
            launch_only, reference_only, shared = drop_common(launch_clock, reference)
            launch_edge = total(launch_only) + board
            capture_edge = total(reference_only) + negative(feedback) + Delay(shift, shift) + total(capture_clock)
            if through_network(reference):
                capture_edge = capture_edge + insertion
            # the two fabric networks are taken as equal within clock_skew
            networks = through_network(launch_clock) + through_network(capture_clock)
            if networks == 1:
                raise Failure(f"{launch} and {capture}: one clock on a primary network and one not")
            if networks == 2:
                capture_edge = capture_edge + Delay(-skew, skew)
            arrival = launch_edge + clock_to_q + data
            phase = capture_edge + negative(arrival)
            turns = round(((phase.early + phase.late) / 2 - clock_period / 2) / clock_period)
            phase = Delay(phase.early - turns * clock_period, phase.late - turns * clock_period)
            low_margin = phase.early - GUARD
            high_margin = high - phase.late
            verdict = "PASS" if min(low_margin, high_margin) >= 0 else "FAIL"
            passed += verdict == "PASS"
            failed += verdict == "FAIL"
            allowed = ""
            if letter != "h":
                allowed = (f", DCO skew allowed {ns(board.early - high_margin)} to "
                           f"{ns(board.late + low_margin)}")
            lines.append(f"{verdict}  {name} {launch} -> {capture}: {phase} ns, margins {ns(low_margin)} "
                         f"and {ns(high_margin)}{allowed}")
            phases.append(phase)
            lines.append(f"      launch clock {total(launch_only) + board} after the shared path "
                         f"({len(shared)} segments), clock to Q {clock_to_q}, route {data}, "
                         f"capture clock {capture_edge}")
        worst = Delay(min(p.early for p in phases), max(p.late for p in phases))
        low_margin = worst.early - GUARD
        high_margin = high - worst.late
        lowest, highest = board.early - high_margin, board.late + low_margin
        allowed = "on chip" if letter == "h" else f"{ns(lowest)} to {ns(highest)}" if lowest <= highest else "none"
        summary.append(f"  {name:7s} {str(worst):>16s} {ns(low_margin):>10s} {ns(high_margin):>11s}  {allowed}")

    if pll_seen:
        pll, feedback, path, eighths, shift = pll_seen
        lines += ["", f"{pll} feedback {path} -> CLKFB {feedback} ns over the fabric, CLKOP {eighths} eighths "
                      f"of the VCO ({ns(shift)} ns) after {path}"]
    lines += ["", "  channel  pointer to edge  low margin  high margin  DCO skew allowed"] + summary
    lines += ["", f"{passed} passed, {failed} failed"]
    return lines, failed > 0 or passed == 0


def main():
    return run_check("adc_window", __doc__, analyse)


if __name__ == "__main__":
    sys.exit(main())
