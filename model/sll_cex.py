#!/usr/bin/env python3
"""Link model counterexample to dword trace"""

import argparse
import re
import sys

RULE = re.compile(r'^Rule "([^"]+)"(.*) fired\.$')
PARAMETER = re.compile(r"(\w+): (\w+)")
ASSIGNMENT = re.compile(r"^([\w\[\]\.]+):(.*)$")


def parse(log_path):
    """Return the error message and a list of (rule, parameters, before, after)."""
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]
    message = None
    steps = []
    state = {}
    current = None
    for index, line in enumerate(lines):
        if line.startswith("The following is the error trace"):
            message = lines[index + 2].strip()
        if line.startswith("Startstate"):
            current = ("start", {}, dict(state))
            continue
        match = RULE.match(line)
        if match:
            if current is not None:
                steps.append(current + (dict(state),))
            current = (match.group(1), dict(PARAMETER.findall(match.group(2))), dict(state))
            continue
        if current is None:
            continue
        if line.startswith("End of the error trace"):
            break
        match = ASSIGNMENT.match(line)
        if match:
            state[match.group(1)] = match.group(2)
    if current is not None:
        steps.append(current + (dict(state),))
    if message is None:
        raise SystemExit(f"{log_path}: no error trace found")
    return message, steps


def dword(state, link, slot):
    prefix = f"links[{link}].dwords[{slot}]"
    kind = state.get(prefix + ".kind", "Undefined")
    if kind == "PAYLOAD":
        good = state.get(prefix + ".good") == "true"
        return f"PAYLOAD f{state.get(prefix + '.frame')}" + ("" if good else " bad")
    return kind


def events(steps):
    """Turn the rule firings into one event line each."""
    for rule, parameters, before, after in steps:
        lane = parameters.get("l")
        if rule == "start":
            continue
        if rule == "send":
            count = int(after[f"links[{lane}].count"])
            yield f"send {lane} {dword(after, lane, count - 1)}"
        elif rule.startswith("receive"):
            far = str(1 - int(lane))
            sent = dword(before, far, 0)
            if rule == "receive":
                yield f"recv {lane} {sent}"
            elif rule == "receive corrupted":
                received = sent + " bad" if sent.startswith("PAYLOAD") else "INVALID"
                yield f"recv {lane} {received} corrupted from {sent}"
            else:
                yield f"recv {lane} DATA corrupted from {sent}"
        elif rule == "deliver to transport":
            yield f"deliver {lane}"
        elif rule == "disable at end of traffic":
            yield f"disable {lane}"
        elif rule.endswith("timeout"):
            yield f"timeout {lane} {rule.split()[0].lower()}"
        else:
            yield f"# {rule}"


def main():
    parser = argparse.ArgumentParser(description="write a link model counterexample as a dword trace")
    parser.add_argument("log", help="verifier output with its error trace")
    parser.add_argument("output", help="trace file to write")
    parser.add_argument("--command", required=True, help="command line recorded in the first line")
    parser.add_argument("--note", action="append", default=[], help="comment line to add")
    args = parser.parse_args()

    message, steps = parse(args.log)
    lines = [f"# {args.command}", f"# error: {message}"]
    lines += [f"# {note}" for note in args.note]
    for number, event in enumerate(events(steps), start=1):
        lines.append(f"{number} {event}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrote {args.output} ({len(lines) - 2 - len(args.note)} events, {message})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
