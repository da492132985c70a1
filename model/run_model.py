#!/usr/bin/env python3
"""Murphi model runner"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

RULE = re.compile(r'^Rule "([^"]+)"(.*) fired\.$')
PARAMETER = re.compile(r"(\w+): (\w+)")
ASSIGNMENT = re.compile(r"^([\w\[\]\.]+):(.*)$")
STATES = re.compile(r"(\d+) states, (\d+) rules fired in (\d+)s")


# Counterexample traces

def parse_trace(lines):
    """Return the error message and a list of (rule, parameters, before, after)."""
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
    return message, steps


def link_dword(state, link, slot):
    prefix = f"links[{link}].dwords[{slot}]"
    kind = state.get(prefix + ".kind", "Undefined")
    if kind == "PAYLOAD":
        good = state.get(prefix + ".good") == "true"
        return f"PAYLOAD f{state.get(prefix + '.frame')}" + ("" if good else " bad")
    if kind == "FILL":
        return "OPEN"
    return kind


def cycle_event(parameters, before):
    fields = [f"rx={parameters['input'][2:]}"]
    if parameters["slot"] == "true":
        kind = before.get("tx_register.kind", "O_NONE")[2:]
        frame = before.get("tx_register.frame", "Undefined")
        taken = kind if frame == "Undefined" else f"{kind}/f{frame}"
        fields.append(f"slot tx={taken}")
    for name, word in (("answer", "answer"), ("arrive", "frame_ready"),
                       ("bad", "corrupt"), ("deliver", "deliver")):
        if parameters[name] == "true":
            fields.append(word)
    return "cycle " + " ".join(fields)


def trace_events(steps):
    for rule, parameters, before, after in steps:
        lane = parameters.get("l")
        if rule == "start":
            continue
        if rule == "cycle":
            yield cycle_event(parameters, before)
        elif rule == "send":
            count = int(after[f"links[{lane}].count"])
            yield f"send {lane} {link_dword(after, lane, count - 1)}"
        elif rule.startswith("receive"):
            sent = link_dword(before, 1 - int(lane), 0)
            if rule in ("receive", "receive OPEN of a fill"):
                yield f"recv {lane} {sent}"
            elif rule == "receive corrupted":
                received = sent + " bad" if sent.startswith("PAYLOAD") else "INVALID"
                yield f"recv {lane} {received} corrupted from {sent}"
            else:
                yield f"recv {lane} DATA corrupted from {sent}"
        elif rule == "deliver to transport":
            yield f"deliver {lane}"
        elif rule in ("disable at end of traffic", "disable in OPENING"):
            yield f"disable {lane}"
        elif rule == "far end ready":
            yield "enable 1"
        elif rule == "enable again":
            yield f"enable {lane}"
        elif rule == "reset":
            yield f"reset {lane}"
        elif rule == "link loss":
            yield f"link down {lane}"
        elif rule == "ready again":
            yield f"ready {lane}"
        elif rule == "open again":
            yield "open"
        elif rule.endswith("timeout"):
            yield f"timeout {lane if lane is not None else 0} {rule.split()[0].lower()}"
        else:
            raise SystemExit(f"no trace event for rule {rule!r}")


# Model run

def set_constants(source, settings):
    for setting in settings:
        name, _, value = setting.partition("=")
        pattern = re.compile(rf"^(\s*{re.escape(name)}:\s*)[^;]+;", re.MULTILINE)
        source, count = pattern.subn(rf"\g<1>{value};", source)
        if count != 1:
            raise SystemExit(f"constant {name} found {count} times")
    return source


def run(command, log=None, limit=None):
    print("  " + " ".join(shlex.quote(part) for part in command), flush=True)
    try:
        result = subprocess.run(command, stdout=log or subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=limit)
    except FileNotFoundError:
        raise SystemExit(f"FAIL {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise SystemExit(f"FAIL {command[0]} ran past {limit} s")
    return result


def main():
    parser = argparse.ArgumentParser(description="check a Murphi model with rumur")
    parser.add_argument("model", help="Murphi source")
    parser.add_argument("--build", default="build/model", help="folder for the generated files")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--limit", type=int, default=300, help="seconds allowed for the verifier")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="change a constant of the model")
    parser.add_argument("--expect", metavar="MESSAGE", help="pass only if this error is found")
    parser.add_argument("--trace", metavar="FILE", help="write the error trace as a dword trace")
    args = parser.parse_args()

    if not os.path.isfile(args.model):
        raise SystemExit(f"FAIL {args.model} not found")
    name = os.path.splitext(os.path.basename(args.model))[0]
    if args.set:
        name += "-" + "-".join(setting.split("=")[0].lower() + setting.split("=")[1] for setting in args.set)
    os.makedirs(args.build, exist_ok=True)
    base = os.path.join(args.build, name)
    print(f"model {name}", flush=True)

    # Write the model with its constants
    with open(args.model) as source:
        text = set_constants(source.read(), args.set)
    with open(base + ".m", "w") as out:
        out.write(text)

    # Generate and compile the verifier
    result = run(["rumur", "--deadlock-detection", "stuck", "--threads", str(args.threads),
                  "--output", base + ".c", base + ".m"])
    if result.returncode != 0:
        print(result.stdout)
        raise SystemExit(f"FAIL rumur could not read {args.model}")
    result = run(["cc", "-O2", "-mcx16", "-o", base, base + ".c", "-lpthread"])
    if result.returncode != 0:
        print(result.stdout)
        raise SystemExit("FAIL verifier did not compile")

    # Run the verifier
    started = time.time()
    with open(base + ".log", "w") as log:
        result = run([base], log=log, limit=args.limit)
    seconds = time.time() - started
    with open(base + ".log") as log:
        lines = [line.rstrip("\n") for line in log]
    message, steps = parse_trace(lines)
    summary = [STATES.search(line) for line in lines]
    summary = [match for match in summary if match]
    if not summary:
        raise SystemExit(f"FAIL no state count in {base}.log")
    states = int(summary[-1].group(1))
    print(f"  {states} states, {seconds:.0f} s, exit {result.returncode}", flush=True)

    # Judge the outcome
    if args.expect is None:
        clean = result.returncode == 0 and message is None and any("No error found" in line for line in lines)
        if not clean:
            raise SystemExit(f"FAIL {name}: {message or 'verifier exit ' + str(result.returncode)}")
        print(f"PASS {name}")
        return 0
    if message is None or args.expect not in message:
        raise SystemExit(f"FAIL {name}: expected error {args.expect!r}, got {message!r}")
    print(f"  found: {message}")

    # Write the trace
    if args.trace:
        command = "python3 " + " ".join(shlex.quote(part) for part in sys.argv)
        out_lines = [f"# {command}", f"# error: {message}"]
        for number, event in enumerate(trace_events(steps), start=1):
            out_lines.append(f"{number} {event}")
        with open(args.trace, "w") as out:
            out.write("\n".join(out_lines) + "\n")
        print(f"  wrote {args.trace} ({len(out_lines) - 2} events)")
    print(f"PASS {name} shows its counterexample")
    return 0


if __name__ == "__main__":
    sys.exit(main())
