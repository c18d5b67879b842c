#!/usr/bin/env python3
"""Cycle comparison of the RTL and model traces"""

import argparse
import collections
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import assemble

ISSUE_LATENCY = 1
LINE = re.compile(r"^@(\d+)\s+(\d+) (\S+)(?: (\S+))?")


def events(path):
    # Stamped lines of one side, background completions apart.
    result = []
    for text in pathlib.Path(path).read_text().splitlines():
        if not text.startswith("@") or " background done" in text:
            continue
        match = LINE.match(text)
        if not match:
            raise ValueError(f"{path}: unparsed line {text}")
        stamp, pc, name, word = match.groups()
        if name in ("BR", "BRBITS", "LOOP"):
            kind = "taken" if text.endswith(" taken") else "not taken"
        elif word in ("issue", "done", "background"):
            kind = word
        else:
            kind = "retire"
        result.append((int(stamp), int(pc), name, kind, text.split(" ", 1)[1]))
    return result


def main():
    parser = argparse.ArgumentParser(description="Split the cycles by which the RTL trace exceeds the model's.")
    parser.add_argument("rtl")
    parser.add_argument("model")
    parser.add_argument("--program", default=str(ROOT / "microcode" / "nudupl.ucode"))
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    phases = assemble.assemble_file(args.program).phases
    rtl = events(args.rtl)
    model = events(args.model)
    count = min(len(rtl), len(model))
    print(f"comparing {count} lines ({len(rtl)} RTL, {len(model)} model)")

    # Charge the gap before a completion to the operation's pipeline, one cycle of the gap before
    # an issue to the sequencer's operation register, and the rest of a gap after a taken branch
    # to the fetch redirect.
    by_cause = collections.Counter()
    by_phase = collections.Counter()
    occurrences = collections.Counter()
    phase = "idle"
    squarings = 0
    rtl_total = model_total = 0
    for index in range(1, count):
        stamp_rtl, pc, name, kind, text = rtl[index]
        stamp_model, model_pc, _, _, model_text = model[index]
        if (pc, text.split(" v=")[0]) != (model_pc, model_text.split(" v=")[0]):
            print(f"traces part at line {index + 1}, stopping there")
            break
        if pc in phases:
            phase = phases[pc]
        if name == "TICK":
            squarings += 1
        before = rtl[index - 1]
        if name in ("RECV", "SEND") or before[2] in ("RECV", "SEND"):
            continue
        extra = (stamp_rtl - before[0]) - (stamp_model - model[index - 1][0])
        rtl_total += stamp_rtl - before[0]
        model_total += stamp_model - model[index - 1][0]
        redirect = before[3] == "taken" or before[2] in ("JMP", "CALL", "RET")
        charges = []
        if kind == "done":
            charges.append((f"{name} issue to done", extra))
        else:
            if kind == "issue":
                charges.append(("operation register before issue", min(extra, ISSUE_LATENCY)))
                extra -= min(extra, ISSUE_LATENCY)
            if redirect:
                charges.append((f"redirect after {before[2]} {before[3]}", extra))
            else:
                charges.append((f"{before[2]} {before[3]} to {name} {kind}", extra))
        for cause, cycles in charges:
            by_cause[(phase, cause)] += cycles
            by_phase[phase] += cycles
            occurrences[(phase, cause)] += cycles != 0

    # A run that ends before its first squaring is split in whole cycles.
    unit = "a squaring" if squarings else "in all"
    scale = squarings or 1
    print(f"{squarings} squarings, RTL {rtl_total / scale:.0f} and model {model_total / scale:.0f} cycles "
          f"{unit} between the form transfers")
    print()
    print(f"phase       extra {unit}")
    for name, extra in sorted(by_phase.items(), key=lambda item: -item[1]):
        print(f"{name:10s} {extra / scale:10.1f}")
    print()
    print(f"largest differences {unit} (phase, cause, events, extra cycles)")
    for (name, cause), extra in sorted(by_cause.items(), key=lambda item: -abs(item[1]))[:args.top]:
        print(f"  {name:9s} {cause:38s} {occurrences[(name, cause)] / scale:7.1f} {extra / scale:8.1f}")
    print()
    print(f"largest differences {unit} over all phases")
    merged = collections.Counter()
    for (name, cause), extra in by_cause.items():
        merged[cause] += extra
    for cause, extra in sorted(merged.items(), key=lambda item: -abs(item[1]))[:args.top]:
        events_count = sum(occurrences[key] for key in occurrences if key[1] == cause)
        print(f"  {cause:48s} {events_count / scale:7.1f} {extra / scale:8.1f}")
    if not squarings:
        print("FAIL no squaring was counted")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
