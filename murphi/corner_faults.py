"""Planted faults of the corner-turn model: each copy must fail with its own error."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
START = "  reset_unit();\n  in_reset := false;"

# The faults run on the cut of the model with cuts at any gate and the safety
# checks only, and a fault that only the progress property can find runs on
# the cut with cuts at pulse boundaries.
SAFETY = ("  PROGRESS : 1;", "  PROGRESS : 0;")
PROGRESS = ("  ANY_GATE : 1;", "  ANY_GATE : 0;")


def kept_at_reset(lines):
    """Drop lines from what proc_rst clears, but keep them at power-up."""
    return [(lines, ""), (START, "  reset_unit();\n" + lines + "  in_reset := false;")]


# name, fault, edits, text the run must print
FAULTS = [
    # proc_rst and the clock fault
    ("reset_half", "proc_rst leaves the buffer halves as they are",
     kept_at_reset("  for h : half_t do clear_half(half[h]); end;\n"),
     "radial out of dwell order"),
    ("reset_live", "reads in flight at proc_rst are still captured",
     [("  sram_cycle(false);\n  abandon(stage[2]);\n  abandon(stage[3]);", "  sram_cycle(false);"),
      ("  if capture & last.valid & !last.write & last.live then",
       "  if last.valid & !last.write & last.live then")],
     "word captured into a half not being loaded"),
    ("reset_queue", "proc_rst leaves the write queue as it is",
     kept_at_reset("  undefine queue;\n  queue_depth := 0;\n"),
     "write into a bank not being filled"),
    ("reset_reader", "proc_rst leaves the reader as it is",
     kept_at_reset("  reading := false;\n  issued_all := false;\n  undefine read_bank;\n"
                   "  undefine read_gate;\n  undefine read_word;\n"),
     "read of a bank not being drained"),
    ("reset_filling", "proc_rst leaves the writer's filling flags",
     [("    bank_filling[b] := false;\n    bank_stage[b] := FREE;", "    bank_stage[b] := FREE;"),
      (START, "  reset_unit();\n  for b : bank_t do bank_filling[b] := false; end;\n  in_reset := false;")],
     "read of undefined value in bank_"),
    ("stop_one_edge", "proc_clk may stop after one edge under proc_rst",
     [('rule "clock stopped"\n  in_reset & reset_edges = 2', 'rule "clock stopped"\n  in_reset')],
     "command on the pins while proc_clk is stopped"),
    ("abandoned_cleared", "a cover of a new command beside one abandoned at proc_rst",
     [('cover "cut dwell sent"',
       'cover "new command with an abandoned one in flight"\n'
       '  !in_reset & stage[1].valid & stage[1].live\n'
       '  & (stage[2].valid & !stage[2].live | stage[3].valid & !stage[3].live);\n\n'
       'cover "cut dwell sent"')],
     'cover "new command with an abandoned one in flight" not hit'),

    # cut dwells
    ("cut_valid", "a cut dwell is not marked invalid",
     [("    if cut & writer_active then\n      bank_invalid[writer_bank] := true;",
       "    if cut & writer_active then")],
     "beat of a cut dwell sent valid"),
    ("cut_keeps_bank", "the writer stays on the cut dwell's bank",
     [("        writer_active := true;\n        writer_bank := free_bank;\n        writer_id := fresh;",
       "        if !writer_active then\n          writer_bank := free_bank;\n          writer_id := fresh;\n"
       "        end;\n        writer_active := true;")],
     "cut dwell is not the latest accepted"),
    ("full_while_held", "a bank is full while the writer still holds it",
     [("    done[b] := bank_filling[b] & !(writer_active & writer_bank = b);",
       "    done[b] := bank_filling[b];")],
     "write into a bank not being filled"),
    ("full_last_gate", "a bank is full while its words are still queued",
     [("  for k : 0..QUEUE-1 do\n    if k < queue_depth & !(k = 0 & pop) then\n"
       "      done[queue[k].bank] := false;\n    end;\n  end;\n", "")],
     "write into a bank not being filled"),
    ("three_numbers", "three dwell numbers only",
     [("  IDS    : 4;", "  IDS    : 3;")],
     'invariant "a dwell number free for the next dwell" failed'),

    # bank order, tables_loading and the pipeline
    ("bank0_first", "the reader takes bank 0 first when both banks are full",
     [("    pick := old_older_full;\n    if drain then", "    pick := 0;\n    if drain then")],
     "younger of two full banks drained first"),
    ("older_follows", "older_full also follows the banks while both are full",
     [("  if !(old_bank_stage[0] = FULL & old_bank_stage[1] = FULL) then\n    older_full",
       "  if true then\n    older_full")],
     'invariant "older full bank" failed'),
    ("drain_loading", "a drain starts whatever tables_loading is",
     [("  drain := !old_reading & !loading &", "  drain := !old_reading &")],
     "drain started during a table load"),
    ("setting_latest", "a half takes the setting of the dwell being written",
     [("    half[capture_half].setting := bank_setting[read_bank];",
       "    if writer_active then\n      half[capture_half].setting := bank_setting[writer_bank];\n"
       "    else\n      half[capture_half].setting := bank_setting[read_bank];\n    end;")],
     "beat sent with another dwell's setting"),
    ("no_drain_both_full", "no drain starts while both banks are full",
     [PROGRESS,
      ("    pick := old_older_full;\n    if drain then", "    pick := old_older_full;\n    drain := false;\n    if drain then")],
     'liveness property "unit empties" violated'),
    ("turnaround", "a write directly after a read",
     [("    if !(stage[1].valid & stage[1].live & !stage[1].write) then\n      entry := queue[0];",
       "    if true then\n      entry := queue[0];")],
     'invariant "turnaround" failed'),
    ("contention", "a write directly after a read, turnaround invariant removed",
     [("    if !(stage[1].valid & stage[1].live & !stage[1].write) then\n      entry := queue[0];",
       "    if true then\n      entry := queue[0];"),
      ('invariant "turnaround"\n  !(stage[1].valid & stage[2].valid & stage[1].write != stage[2].write);', "")],
     'invariant "bus contention" failed'),
    ("other_bank", "reads go to the other bank",
     [("    c.bank := read_bank;\n", "    c.bank := 1 - read_bank;\n")],
     "read returned a word of another dwell"),
    ("half_stuck", "the output half never swaps",
     [("      clear_half(half[out_half]);\n      out_half := 1 - out_half;", "      clear_half(half[out_half]);")],
     "new radial before the last one ended"),
    ("gate0_only", "the reader stops after gate 0 of a dwell",
     [("      if read_gate = GATES - 1 then\n        issued_all := true;", "      if true then\n        issued_all := true;")],
     "new radial before the last one ended"),
    ("cover_halves", 'the cover "both halves loaded" made unreachable',
     [('  half[0].state = READY & half[1].state = READY;',
       '  half[0].state = READY & half[1].state = READY & half[0].state = EMPTY;')],
     'cover "both halves loaded" not hit'),
]


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=660).returncode


def main():
    out = os.path.join(ROOT, os.environ.get("MODEL_OUT", "build"), "corner", "murphi", "faults")
    threads = os.environ.get("THREADS", "4")
    os.makedirs(out, exist_ok=True)
    base = open(os.path.join(ROOT, "murphi", "corner_turn.m")).read()
    caught = missed = 0
    chosen = set(sys.argv[1:])
    for name, fault, edits, expected in FAULTS:
        if chosen and name not in chosen:
            continue
        text = base
        problem = None
        if PROGRESS not in edits:
            edits = [SAFETY] + edits
        for old, new in edits:
            if text.count(old) != 1:
                problem = f"edit found {text.count(old)} times: {old.splitlines()[0]!r}"
                break
            text = text.replace(old, new)
        model = os.path.join(out, name)
        if problem is None:
            with open(model + ".m", "w") as handle:
                handle.write(text)
            try:
                if run(["rumur", "--threads", threads, "--deadlock-detection", "off",
                        "--output", model + ".c", model + ".m"], model + ".rumur.log") != 0:
                    problem = "rumur failed"
                elif run(["cc", "-std=c11", "-O2", "-mcx16", "-o", model, model + ".c", "-lpthread"],
                         model + ".cc.log") != 0:
                    problem = "compile failed"
                else:
                    status = run(["timeout", "600", model], model + ".log")
                    log = open(model + ".log").read()
                    if status == 0:
                        problem = "no error found"
                    elif expected not in log:
                        problem = f"failed (status {status}) without {expected!r}"
            except (OSError, subprocess.TimeoutExpired) as error:
                problem = str(error)
        if problem is None:
            caught += 1
            states = log.split("State Space Explored:")[-1].split()[0] if "State Space Explored:" in log else "?"
            print(f"CAUGHT {name}: {fault}; {expected} ({states} states)")
        else:
            missed += 1
            print(f"MISSED {name}: {fault}; {problem}")
    print(f"{caught} caught, {missed} missed")
    sys.exit(1 if missed or caught == 0 else 0)


if __name__ == "__main__":
    main()
