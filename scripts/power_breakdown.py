#!/usr/bin/env python3
# Power breakdown by cell class

import argparse
import gzip
import json
import math
import re
import sys
import textwrap
import tomllib
from pathlib import Path

TOLERANCE_MW = 0.01

# Name patterns of the resizer's buffers, matched on the last part of an instance name
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_BUFFERS = [
    ("place", re.compile(r"^place\d+$")),
    ("fanout", re.compile(r"^fanout\d+$")),
    ("load_slew", re.compile(r"^load_slew\d+$")),
    ("wire", re.compile(r"^wire\d+$")),
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
    ("split", re.compile(r"^split\d*$")),
]
PORT_BUFFER = re.compile(r"^(input|output)(\d+|_.+_buffer\d*)$")

# Register groups whose output changes in fewer cycles than this are listed as gating candidates
QUIET_CHANGE_RATE = 0.05

CLASSES = [
    ("sram_clock", "SRAM macros, clock pin"),
    ("sram_rest", "SRAM macros, other pins and leakage"),
    ("sram_fixed", "SRAM macros, fixed figure of the limits"),
    ("block", "Hardened lanes"),
    ("clock_root", "Clock tree, free-running"),
    ("clock_gated", "Clock tree, behind a clock gate"),
    ("clock_load", "Clock tree, dummy loads"),
    ("clock_gate", "Clock gates"),
    ("flop_gated", "Flops behind a clock gate"),
    ("flop_free", "Flops on the free-running clock"),
    ("hold", "Hold buffers"),
    ("repair", "Other repair buffers"),
    ("port", "Port buffers"),
    ("logic", "Logic"),
    ("fill", "Fill and taps"),
]


class BreakdownError(Exception):
    pass


def say(message):
    print(f"power_breakdown: {message}", flush=True)


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"{what} {path} is missing")
    return path


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LEF sizes

def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open_text(need_file(path, "LEF")):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"area": None, "class": ""}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE":
                try:
                    macros[name]["area"] = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    raise BreakdownError(f"{path}: cannot read the size of {name}: {line.strip()}")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not macros:
        raise BreakdownError("no LEF macro was read")
    return macros


# Liberty cells

LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
LIBERTY_UNIT = re.compile(r"^\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)")
CAPACITANCE_UNITS = {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}
VOLTAGE_UNITS = {"1V": 1.0, "1mV": 1e-3}


def read_liberty(path, cells):
    stack = []
    cell = None
    pin = None
    capacitance = None
    voltage = 1.0
    values = None
    for number, line in enumerate(open_text(need_file(path, "Liberty file")), 1):
        if values is not None:
            values[1].append(line)
            if ")" in line:
                finish_values(values, pin)
                values = None
            continue
        unit = LIBERTY_UNIT.match(line)
        if unit:
            capacitance = float(unit.group(1)) * CAPACITANCE_UNITS[unit.group(2).lower()]
        group = LIBERTY_GROUP.match(line)
        attribute = None if group else LIBERTY_ATTRIBUTE.match(line)
        if group:
            kind, name = group.group(1), group.group(2).strip()
            stack.append(kind)
            if kind == "cell":
                cell = {"pins": {}, "sequential": False, "gate": False, "memory": False,
                        "energy_unit": None, "library": str(path)}
                cells[name] = cell
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = {"direction": None, "clock": False, "function": None, "rise": [], "fall": []}
                cell["pins"][name] = pin
            elif kind in ("ff", "latch", "ff_bank", "latch_bank") and cell is not None:
                cell["sequential"] = True
            elif kind == "memory" and cell is not None:
                cell["memory"] = True
        elif attribute:
            key, value = attribute.group(1), attribute.group(2).strip()
            if key == "voltage_unit":
                voltage = VOLTAGE_UNITS.get(value, 1.0)
            elif cell is not None and key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif pin is not None and len(stack) == 3 and key in ("direction", "function"):
                pin[key] = value
            elif pin is not None and len(stack) == 3 and key == "clock":
                pin["clock"] = value == "true"
        elif line.lstrip().startswith("values") and pin is not None and stack[-1:] in (["rise_power"], ["fall_power"]):
            values = (stack[-1], [line])
            if ")" in line:
                finish_values(values, pin)
                values = None
        opened = line.count("{") - (1 if group else 0)
        stack.extend(["group"] * opened)
        for _ in range(line.count("}")):
            if not stack:
                raise BreakdownError(f"{path}:{number}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell":
                cell["energy_unit"] = capacitance * voltage * voltage if capacitance else None
                cell = None
            elif kind in ("pin", "bus") and len(stack) == 2:
                pin = None
    if stack:
        raise BreakdownError(f"{path}: file ends inside a group")


def finish_values(values, pin):
    numbers = re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", " ".join(values[1]).split("(", 1)[1])
    pin["rise" if values[0] == "rise_power" else "fall"].extend(float(n) for n in numbers)


def liberty_files(power_dir):
    script = need_file(power_dir / "power.tcl", "power script").read_text()
    found = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not found:
        raise BreakdownError(f"{power_dir}/power.tcl names no Liberty files")
    files = []
    for name in re.findall(r'"([^"]+)"', found.group(1)):
        path = Path(name)
        if not path.is_file() and (power_dir / path.name).is_file():
            path = power_dir / path.name
        files.append(need_file(path, "Liberty file"))
    return files


def is_buffer(cell):
    if not cell or cell["sequential"] or cell["gate"] or cell["memory"]:
        return False
    inputs = [p for p in cell["pins"].values() if p["direction"] == "input"]
    outputs = [p for p in cell["pins"].values() if p["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0]["function"]:
        return False
    return outputs[0]["function"].replace(" ", "").strip("()!") == next(
        n for n, p in cell["pins"].items() if p["direction"] == "input")


# Netlist

NETLIST_TOKEN = re.compile(
    r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens_of(statement):
    for match in NETLIST_TOKEN.finditer(statement):
        if match.group(1) is not None:
            yield "name", match.group(1)
        elif match.group(2) is not None:
            yield "name", re.sub(r"\s+", "", match.group(2))
        elif match.group(3) is not None or match.group(4) is not None:
            yield "constant", match.group(0)
        else:
            yield "symbol", match.group(5)


def read_netlist(path):
    text = need_file(path, "netlist").read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(?<!\\)//.*$", " ", text)
    ports = {}
    instances = {}
    aliases = []
    for statement in split_statements(text):
        words = list(tokens_of(statement))
        if not words:
            continue
        head = words[0][1]
        if head in ("module", "endmodule", "wire", "supply0", "supply1"):
            continue
        if head in ("input", "output", "inout"):
            for name, bits in declared_names(words[1:], statement):
                for bit in bits:
                    ports[bit] = head
            continue
        if head == "assign":
            names = [w[1] for w in words if w[0] in ("name", "constant")]
            if len(names) != 2:
                raise BreakdownError(f"{path}: cannot read assignment: {statement.strip()[:120]}")
            aliases.append(names)
            continue
        try:
            cell, name, connections = instance_of(words, statement, path)
        except IndexError:
            raise BreakdownError(f"{path}: statement ends early: {statement.strip()[:120]}")
        instances[name] = {"cell": cell, "pins": connections}
    if not instances:
        raise BreakdownError(f"{path}: no instance was read")
    return ports, instances, aliases


# Escaped names are split off whole, so a semicolon inside one never ends a statement
def split_statements(text):
    statement = []
    for piece in re.split(r"(\\\S+|;)", text):
        if piece == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(piece)
    if "".join(statement).strip():
        yield "".join(statement)


def declared_names(words, statement):
    width = None
    if len(words) >= 5 and words[0][1] == "[":
        try:
            high, low = int(words[1][1]), int(words[3][1])
        except ValueError:
            raise BreakdownError(f"cannot read port range: {statement.strip()[:120]}")
        width = (high, low)
        words = words[5:]
    for kind, value in words:
        if kind != "name":
            continue
        if width:
            step = 1 if width[1] >= width[0] else -1
            yield value, [f"{value}[{i}]" for i in range(width[0], width[1] + step, step)]
        else:
            yield value, [value]


def instance_of(words, statement, path):
    if len(words) < 3 or words[0][0] != "name" or words[1][0] != "name" or words[2][1] != "(":
        raise BreakdownError(f"{path}: cannot read statement: {statement.strip()[:120]}")
    cell, name = words[0][1], words[1][1]
    connections = {}
    position = 3
    while position < len(words) and words[position][1] == ".":
        pin = words[position + 1][1]
        if words[position + 2][1] != "(":
            raise BreakdownError(f"{path}: cannot read pin {pin} of {name}")
        position += 3
        nets = []
        while words[position][1] != ")":
            kind, value = words[position]
            if kind == "name":
                nets.append(value)
            elif kind == "constant":
                nets.append(None)
            position += 1
        connections[pin] = nets
        position += 1
        if words[position][1] == ",":
            position += 1
    if position >= len(words) or words[position][1] != ")":
        raise BreakdownError(f"{path}: cannot read the pins of {name}")
    return cell, name, connections


# Sign-off reports

def read_instances(path):
    rows = {}
    with open(need_file(path, "instance power table")) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            try:
                power = [float(f) * 1e3 for f in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot read the power figures")
            if any(math.isnan(p) for p in power) or abs(sum(power[:3]) - power[3]) > 1e-9 + 1e-6 * abs(power[3]):
                raise BreakdownError(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows[fields[0]] = {"cell": fields[1], "power": power}
    if not rows:
        raise BreakdownError(f"{path}: no instance rows")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need_file(path, "activity file")) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not found:
                raise BreakdownError(f"{path}:{number}: cannot read activity line")
            try:
                activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot read activity figures")
    if not activity:
        raise BreakdownError(f"{path}: no activity lines")
    return activity


def read_report(path):
    try:
        report = json.loads(need_file(path, "sign-off report").read_text())
        figures = report["figures"]
    except (json.JSONDecodeError, KeyError) as error:
        raise BreakdownError(f"{path}: cannot read figures ({error})")
    wanted = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "pad_power_mw", "workload_ns", "period_clk_ns"]
    missing = [w for w in wanted if w not in figures]
    if missing:
        raise BreakdownError(f"{path}: figures missing: {', '.join(missing)}")
    return report["top"], figures


def fixed_macro_power(limits_path):
    limits = tomllib.loads(need_file(limits_path, "limits file").read_text())
    return limits.get("power", {}).get("macro_mw", {})


def activity_name(instance, pin):
    return f"{instance.replace('/', '.')}.{pin}"


# Connectivity

def connect(ports, instances, cells, aliases):
    drivers = {}
    loads = {}
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for first, second in aliases:
        if first and second:
            parent[root(first)] = root(second)

    for name, instance in instances.items():
        cell = cells[instance["cell"]]
        for pin, nets in instance["pins"].items():
            info = cell["pins"].get(pin)
            if info is None:
                raise BreakdownError(f"cell {instance['cell']} has no pin {pin} (instance {name})")
            for net in nets:
                if net is None:
                    continue
                net = root(net)
                if info["direction"] == "output":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers.setdefault(root(port), (None, port))
    outputs = set(root(port) for port, direction in ports.items() if direction == "output")
    return root, drivers, loads, outputs


def output_nets(instance, cell, root):
    return [root(net) for pin, info in cell["pins"].items() if info["direction"] == "output"
            for net in instance["pins"].get(pin, []) if net]


# Clock network

def trace_clocks(instances, cells, connectivity):
    root, drivers, loads, _ = connectivity
    tree = {}
    sinks = {}
    roots = {}
    unresolved = []

    def climb(net, seen):
        if net in roots:
            return roots[net]
        if net in seen:
            raise BreakdownError(f"clock net {net} is part of a loop")
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            result = (None, False)
        elif driver[0] is None:
            result = (driver[1], False)
        else:
            name = driver[0]
            instance = instances[name]
            cell = cells[instance["cell"]]
            if cell["gate"]:
                clock_pin = next(p for p, i in cell["pins"].items() if i["clock"])
                port, _ = climb(root(instance["pins"][clock_pin][0]), seen)
                result = (port, True)
            elif is_buffer(cell):
                input_pin = next(p for p, i in cell["pins"].items() if i["direction"] == "input")
                port, gated = climb(root(instance["pins"][input_pin][0]), seen)
                tree[name] = {"gated": gated, "leaf": False, "sinks": 0}
                result = (port, gated)
            else:
                result = (None, False)
        roots[net] = result
        return result

    for name, instance in instances.items():
        cell = cells[instance["cell"]]
        if not (cell["sequential"] or cell["gate"] or cell["memory"] or not is_liberty_kit(cell)):
            continue
        for pin, info in cell["pins"].items():
            if not info["clock"] or pin not in instance["pins"]:
                continue
            nets = [n for n in instance["pins"][pin] if n]
            if not nets:
                continue
            net = root(nets[0])
            port, gated = climb(net, set())
            if port is None:
                unresolved.append(f"{name}/{pin}")
            sinks[name] = {"port": port, "gated": gated, "net": net}
            driver = drivers.get(net)
            if driver and driver[0] in tree:
                tree[driver[0]]["leaf"] = True
                tree[driver[0]]["sinks"] += 1

    # Mark buffers and inverters hanging on clock nets with no sink as dummy loads
    clock_nets = set(net for net in roots if roots[net][0] is not None)
    waiting = list(clock_nets)
    while waiting:
        net = waiting.pop()
        for name, pin in loads.get(net, []):
            cell = cells[instances[name]["cell"]]
            if name in tree or not is_buffer(cell):
                continue
            tree[name] = {"gated": roots[net][1], "leaf": False, "sinks": 0, "load": True}
            output = next(p for p, i in cell["pins"].items() if i["direction"] == "output")
            for out_net in instances[name]["pins"].get(output, []):
                if out_net and root(out_net) not in clock_nets:
                    clock_nets.add(root(out_net))
                    roots[root(out_net)] = roots[net]
                    waiting.append(root(out_net))
    for name, entry in tree.items():
        entry.setdefault("load", False)
        if entry["load"]:
            output = next(p for p, i in cells[instances[name]["cell"]]["pins"].items() if i["direction"] == "output")
            entry["load"] = not any(loads.get(root(n)) for n in instances[name]["pins"].get(output, []) if n)
    return tree, sinks, unresolved


def is_liberty_kit(cell):
    return "asap7sc7p5t" in Path(cell["library"]).name


# Hold buffer endpoints

def endpoint_kind(pin, cell):
    if cell["sequential"]:
        return {"SI": "scan input of a flop", "D": "data input of a flop"}.get(pin, f"{pin} of a flop")
    if cell["memory"]:
        return "SRAM input"
    if cell["gate"]:
        return "clock gate enable"
    if not is_liberty_kit(cell):
        return "lane input"
    return "logic input"


def hold_endpoints(names, instances, cells, connectivity):
    root, _, loads, outputs = connectivity
    kinds = {}
    for name in names:
        found = set()
        waiting = output_nets(instances[name], cells[instances[name]["cell"]], root)
        seen = set(waiting)
        while waiting:
            net = waiting.pop()
            if net in outputs:
                found.add("output port")
            for load, pin in loads.get(net, []):
                cell = cells[instances[load]["cell"]]
                if is_buffer(cell):
                    for out_net in output_nets(instances[load], cell, root):
                        if out_net not in seen:
                            seen.add(out_net)
                            waiting.append(out_net)
                else:
                    found.add(endpoint_kind(pin, cell))
        kind = " and ".join(sorted(found)) if found else "nothing"
        kinds[kind] = kinds.get(kind, 0) + 1
    return kinds


def hold_depths(names, instances, cells, connectivity):
    root, drivers, _, _ = connectivity
    names = set(names)
    depths = {}
    for name, instance in instances.items():
        cell = cells[instance["cell"]]
        if not cell["sequential"] or not instance["pins"].get("SI"):
            continue
        depth = 0
        net = root(instance["pins"]["SI"][0]) if instance["pins"]["SI"][0] else None
        while net and drivers.get(net, (None,))[0] in names:
            buffer = instances[drivers[net][0]]
            depth += 1
            inputs = [p for p, i in cells[buffer["cell"]]["pins"].items() if i["direction"] == "input"]
            net = root(buffer["pins"][inputs[0]][0]) if buffer["pins"].get(inputs[0]) else None
        depths[depth] = depths.get(depth, 0) + 1
    return depths


# One level

def analyse_level(report_dir, netlist_path, lef_macros, signoff_dir, levels):
    report_dir = Path(report_dir)
    power_dir = report_dir / "power"
    design, figures = read_report(report_dir / "report.json")
    say(f"{design}: reading {power_dir / 'instances.tsv'}")
    rows = read_instances(power_dir / "instances.tsv")
    say(f"{design}: {len(rows)} instances with power")
    activity = read_activity(report_dir / "activity" / "activity.tcl")
    say(f"{design}: {len(activity)} pins with activity")
    cells = {}
    for path in liberty_files(power_dir):
        read_liberty(path, cells)
    say(f"{design}: {len(cells)} Liberty cells")
    ports, instances, aliases = read_netlist(netlist_path)
    say(f"{design}: {len(instances)} instances in {netlist_path}")
    fixed = fixed_macro_power(Path(signoff_dir) / f"{design}.limits.toml")

    # Join netlist and power table
    missing = [n for n in instances if n not in rows]
    missing += [n for n in rows if n not in instances]
    if missing:
        raise BreakdownError(f"{design}: {len(missing)} instances are in only one of netlist and power table, "
                             f"first {missing[0]}")
    for name, row in rows.items():
        if name in instances and instances[name]["cell"] != row["cell"]:
            raise BreakdownError(f"{design}: {name} is {instances[name]['cell']} in the netlist, "
                                 f"{row['cell']} in the power table")
        if row["cell"] not in lef_macros or lef_macros[row["cell"]]["area"] is None:
            raise BreakdownError(f"{design}: no LEF size for {row['cell']}")

    # Set fill and taps aside, since they have no Liberty view
    physical = set()
    for name, instance in instances.items():
        if instance["cell"] in cells:
            continue
        if not lef_macros.get(instance["cell"], {}).get("class", "").startswith(("CORE SPACER", "CORE WELLTAP")):
            raise BreakdownError(f"{design}: {name} has cell {instance['cell']}, which no Liberty file holds")
        physical.add(name)
    instances = {n: i for n, i in instances.items() if n not in physical}

    placed = sum(1 for instance in instances.values() if is_liberty_kit(cells[instance["cell"]]))
    if "placed_cells" in figures and placed != figures["placed_cells"]:
        raise BreakdownError(f"{design}: the netlist holds {placed} cells, sign-off placed {figures['placed_cells']}")

    connectivity = connect(ports, instances, cells, aliases)
    tree, sinks, unresolved = trace_clocks(instances, cells, connectivity)
    if unresolved:
        raise BreakdownError(f"{design}: {len(unresolved)} clock pins trace to no clock port, first {unresolved[0]}")
    say(f"{design}: {len(tree)} clock tree cells, {len(sinks)} clock sinks")

    clock_port_activity = activity.get("clk")
    if not clock_port_activity or clock_port_activity[0] <= 0:
        raise BreakdownError(f"{design}: no activity on the clk port")
    clock_hz = clock_port_activity[0] / 2
    cycles = figures["workload_ns"] * 1e-9 * clock_hz

    # Classify every instance
    classes = {key: {"count": 0, "area": 0.0, "power": [0.0] * 4} for key, _ in CLASSES}
    repair = {}
    flops = []
    srams = []
    blocks = []

    def add(key, power, area, count=1):
        entry = classes[key]
        entry["count"] += count
        entry["area"] += area
        entry["power"] = [a + b for a, b in zip(entry["power"], power)]

    for name, row in rows.items():
        cell_name = row["cell"]
        power = row["power"]
        area = lef_macros[cell_name]["area"]
        cell = cells.get(cell_name)
        leaf = name.rsplit("/", 1)[-1]
        if name not in instances:
            if name not in physical:
                raise BreakdownError(f"{design}: {name} ({cell_name}) is in the power table but not the netlist")
            if any(power):
                raise BreakdownError(f"{design}: fill or tap {name} draws power")
            add("fill", power, area)
        elif cell["memory"]:
            gated = sinks.get(name, {}).get("gated", False)
            srams.append(sram_figures(design, name, cell_name, cell, power, activity, gated))
            clock_mw = srams[-1]["clock_mw"]
            add("sram_clock", [clock_mw, 0.0, 0.0, clock_mw], area)
            add("sram_rest", [power[0] - clock_mw, power[1], power[2], power[3] - clock_mw], 0.0, count=0)
            if cell_name not in fixed:
                raise BreakdownError(f"{design}: the limits give no fixed power for {cell_name}")
            add("sram_fixed", [0.0, 0.0, 0.0, fixed[cell_name]], 0.0, count=0)
        elif not is_liberty_kit(cell):
            if cell_name not in levels:
                raise BreakdownError(f"{design}: hardened block {cell_name} must be given as a level before {design}")
            blocks.append(name)
            add("block", power, area)
        elif cell["gate"]:
            add("clock_gate", power, area)
        elif cell["sequential"]:
            gated = sinks.get(name, {}).get("gated", False)
            add("flop_gated" if gated else "flop_free", power, area)
            flops.append(flop_figures(name, cell, power, gated, activity, clock_hz))
        elif name in tree:
            entry = tree[name]
            key = "clock_load" if entry["load"] else "clock_gated" if entry["gated"] else "clock_root"
            add(key, power, area)
        elif HOLD_BUFFER.match(leaf) and is_buffer(cell):
            add("hold", power, area)
        elif any(pattern.match(leaf) for _, pattern in REPAIR_BUFFERS) and is_buffer(cell):
            kind = next(k for k, pattern in REPAIR_BUFFERS if pattern.match(leaf))
            figures_of = repair.setdefault(kind, {"count": 0, "area": 0.0, "power": 0.0})
            figures_of["count"] += 1
            figures_of["area"] += area
            figures_of["power"] += power[3]
            add("repair", power, area)
        elif PORT_BUFFER.match(leaf) and is_buffer(cell):
            add("port", power, area)
        else:
            add("logic", power, area)

    # Hardened blocks count with the power of their own run
    if blocks:
        for name in blocks:
            block = levels[rows[name]["cell"]]
            entry = classes["block"]
            entry["power"] = [a + b for a, b in zip(entry["power"], [0.0, 0.0, 0.0, block["total_mw"]])]

    holds = [n for n in instances if HOLD_BUFFER.match(n.rsplit("/", 1)[-1]) and n not in tree
             and not cells[instances[n]["cell"]]["sequential"]]
    endpoints = hold_endpoints(holds, instances, cells, connectivity)
    depths = hold_depths(holds, instances, cells, connectivity)

    total = sum(entry["power"][3] for entry in classes.values())
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        raise BreakdownError(f"{design}: the classes add up to {total:.3f} mW, "
                             f"sign-off reports {figures['power_mw']:.3f} mW")
    say(f"{design}: classes add up to {total:.3f} mW, as sign-off reports")

    return {
        "design": design, "figures": figures, "classes": classes, "repair": repair, "flops": flops,
        "srams": srams, "blocks": blocks, "tree": tree, "hold_endpoints": endpoints, "hold_depths": depths,
        "rows": rows,
        "placed": placed, "total_mw": figures["power_mw"], "cycles": cycles,
    }


def sram_figures(design, name, cell_name, cell, power, activity, gated):
    clock_pin = next((p for p, i in cell["pins"].items() if i["clock"]), None)
    info = cell["pins"].get(clock_pin) if clock_pin else None
    if not info or not info["rise"] or not info["fall"] or not cell["energy_unit"]:
        raise BreakdownError(f"{design}: {cell_name} has no clock pin energy in its Liberty view")
    if max(info["rise"] + info["fall"]) - min(info["rise"] + info["fall"]) > 1e-9:
        raise BreakdownError(f"{design}: {cell_name} clock pin energy depends on slew, which is not handled")
    energy = (info["rise"][0] + info["fall"][0]) / 2 * cell["energy_unit"]
    clock_activity = activity.get(activity_name(name, clock_pin))
    enable = activity.get(activity_name(name, "ce_in"))
    if clock_activity is None or enable is None:
        raise BreakdownError(f"{design}: no activity for the clock or ce_in pin of {name}")
    clock_mw = energy * clock_activity[0] * 1e3
    if clock_mw > power[0] + 1e-9:
        raise BreakdownError(f"{design}: clock pin power of {name} exceeds its internal power")
    # A macro behind a clock gate already draws clock power only in its gated cycles
    saving = 0.0 if gated else clock_mw * (1 - enable[1])
    return {"name": name, "energy_pj": energy * 1e12, "clock_mw": clock_mw, "access": enable[1], "power": power,
            "gated": gated, "saving": saving}


def flop_figures(name, cell, power, gated, activity, clock_hz):
    outputs = [p for p, i in cell["pins"].items() if i["direction"] == "output"]
    changes = max((activity.get(activity_name(name, p), (0.0, 0.0))[0] for p in outputs), default=0.0)

    # Count changes against the flop's own clock, because reg_clk runs at a fifth of clk
    clock_pin = next((p for p, i in cell["pins"].items() if i["clock"]), None)
    own_clock = activity.get(activity_name(name, clock_pin), (0.0, 0.0))[0] / 2 if clock_pin else 0.0
    if not gated and own_clock > 0:
        clock_hz = own_clock
    group = re.sub(r"\[\d+\]", "[*]", name)
    group = re.sub(r"\$_\w+_$", "", group)
    enable = bool(re.search(r"\$_S?DFFC?E_", name))
    return {"name": name, "group": group, "gated": gated, "enable": enable,
            "change_rate": changes / clock_hz, "power": power}


# Tables

def paragraph(text):
    return textwrap.wrap(text, 79) + [""]


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for value in row[1:]:
            lines.append(f"     - {value}")
    lines.append("")
    return lines


def mw(value):
    return f"{value:.3f}"


def count(value):
    return f"{value:,}"


def level_section(level):
    design = level["design"]
    figures = level["figures"]
    total = level["total_mw"]
    lines = [design, "~" * len(design), ""]

    # Power by class
    rows = []
    for key, label in CLASSES:
        entry = level["classes"][key]
        if entry["count"] == 0 and not any(entry["power"]):
            continue
        split = entry["power"]
        if key in ("sram_fixed", "block"):
            parts = ["", "", ""]
        else:
            parts = [mw(split[0]), mw(split[1]), mw(split[2])]
        rows.append([label, count(entry["count"]) if entry["count"] else "",
                     f"{entry['area']:,.1f}" if entry["area"] else "", *parts, mw(split[3]),
                     f"{100 * split[3] / total:.1f}"])
    rows.append(["Total", "", "", "", "", "", mw(total), "100.0"])
    lines += list_table(f"Power of {design} by class (TT, workload, mW)",
                        ["Class", "Count", "Area (um2)", "Internal", "Switching", "Leakage", "Total", "Share (%)"],
                        rows, [30, 9, 11, 10, 10, 10, 10, 10])

    # Sign-off groups
    members = {
        "clock_power_mw": ("Clock", ["clock_root", "clock_gated", "clock_load", "clock_gate"]),
        "sequential_power_mw": ("Sequential", ["flop_gated", "flop_free"]),
        "combinational_power_mw": ("Combinational", ["hold", "repair", "port", "logic"]),
        "macro_power_mw": ("Macro", ["sram_clock", "sram_rest", "sram_fixed", "block"]),
        "pad_power_mw": ("Pad", []),
    }
    group_rows = []
    for key, (label, keys) in members.items():
        summed = sum(level["classes"][k]["power"][3] for k in keys)
        group_rows.append([label, mw(figures[key]), mw(summed), f"{100 * figures[key] / total:.1f}"])
    group_rows.append(["Total", mw(total), mw(total), "100.0"])
    lines += list_table(f"Sign-off groups of {design}",
                        ["Group", "report.json (mW)", "Sum of the classes (mW)", "Share (%)"],
                        group_rows, [30, 15, 15, 15])

    # Flops and clock gates
    flops = level["flops"]
    gated = sum(1 for f in flops if f["gated"])
    lines += paragraph(f"{design} holds {count(level['placed'])} standard cells besides fill and taps, "
                       f"{count(len(flops))} flops and {count(level['classes']['clock_gate']['count'])} clock "
                       f"gates. {count(gated)} flops ({100 * gated / max(len(flops), 1):.1f}%) are behind a "
                       f"clock gate.")

    # SRAM macros
    if level["srams"]:
        sram_rows = []
        for sram in level["srams"]:
            sram_rows.append([f"``{sram['name']}``", "yes" if sram["gated"] else "no",
                              f"{100 * sram['access']:.2f}", count(round(sram["access"] * level["cycles"])),
                              mw(sram["power"][3]), mw(sram["clock_mw"]), mw(sram["saving"])])
        first = level["srams"][0]
        lines += paragraph(
            f"Each macro's clock pin draws {first['energy_pj']:.3f} pJ a transition in its Liberty view, "
            f"whatever ce_in is. The access rate is the duty of ce_in in sign-off's activity file, the share "
            f"of the workload's {figures['workload_ns']:,.1f} ns ({count(round(level['cycles']))} cycles) "
            f"in which ce_in is high. The activity comes from a simulation without delays, where ce_in "
            f"changes only at rising clock edges, so the duty equals the share of cycles that sample ce_in "
            f"high. A clock gate opened by ce_in leaves the clock pin that share of its power.")
        lines += list_table(f"SRAM macros of {design} (estimate)",
                            ["Macro", "Clock gate", "Access rate (%)", "Cycles with ce_in high",
                             "Instance power (mW)", "Clock pin (mW)", "Saved by gating (mW)"],
                            sram_rows, [30, 8, 11, 12, 12, 12, 13])

    # Clock tree
    tree_rows = []
    kinds = {}
    for name, entry in level["tree"].items():
        role = "dummy load" if entry["load"] else "leaf" if entry["leaf"] else "trunk"
        branch = "gated" if entry["gated"] else "free-running"
        cell = level["rows"][name]["cell"]
        key = (branch, role, "" if entry["load"] else cell)
        figures_of = kinds.setdefault(key, {"count": 0, "sinks": 0, "internal": 0.0, "power": 0.0, "cells": set()})
        figures_of["cells"].add(cell)
        figures_of["count"] += 1
        figures_of["sinks"] += entry["sinks"]
        figures_of["internal"] += level["rows"][name]["power"][0]
        figures_of["power"] += level["rows"][name]["power"][3]
    for (branch, role, cell), figures_of in sorted(kinds.items(), key=lambda item: -item[1]["power"]):
        fanout = f"{figures_of['sinks'] / figures_of['count']:.1f}" if role == "leaf" else ""
        cell = f"``{cell}``" if cell else f"{len(figures_of['cells'])} inverter and buffer cells"
        tree_rows.append([branch, role, cell, count(figures_of["count"]), fanout,
                          mw(figures_of["internal"]), mw(figures_of["power"])])
    lines += list_table(f"Clock tree of {design}",
                        ["Branch", "Role", "Cell", "Count", "Sinks per leaf", "Internal (mW)", "Total (mW)"],
                        tree_rows, [14, 12, 26, 9, 10, 12, 12])

    # Register gating candidates
    lines += gating_table(level)

    # Hold and repair buffers
    repair_rows = []
    hold = level["classes"]["hold"]
    logic_area = sum(e["area"] for k, e in level["classes"].items()
                     if k not in ("fill", "block", "sram_clock", "sram_rest", "sram_fixed"))
    repair_rows.append(["``hold<N>``", count(hold["count"]), f"{hold['area']:,.1f}",
                        f"{100 * hold['area'] / logic_area:.1f}", mw(hold["power"][3])])
    for kind, figures_of in sorted(level["repair"].items(), key=lambda item: -item[1]["count"]):
        pattern = "``split``, ``split<N>``" if kind == "split" else f"``{kind}<N>``"
        repair_rows.append([pattern, count(figures_of["count"]), f"{figures_of['area']:,.1f}",
                            f"{100 * figures_of['area'] / logic_area:.1f}", mw(figures_of["power"])])
    lines += list_table(f"Resizer buffers of {design}",
                        ["Name", "Count", "Area (um2)", "Share of cell area (%)", "Power (mW)"],
                        repair_rows, [24, 10, 12, 14, 12])

    endpoint_rows = [[kind, count(number), f"{100 * number / max(hold['count'], 1):.1f}"]
                     for kind, number in sorted(level["hold_endpoints"].items(), key=lambda item: -item[1])]
    lines += list_table(f"Pins that the hold buffers of {design} lead to",
                        ["Pin reached through buffers", "Hold buffers", "Share (%)"], endpoint_rows, [40, 15, 15])

    depth_rows = [[str(depth), count(number)] for depth, number in sorted(level["hold_depths"].items())]
    lines += list_table(f"Scan inputs of {design} by the hold buffers directly in front",
                        ["Hold buffers in a row", "Scan inputs"], depth_rows, [20, 15])
    return lines


def gating_table(level):
    groups = {}
    for flop in level["flops"]:
        if flop["gated"]:
            continue
        entry = groups.setdefault(flop["group"], {"count": 0, "changes": 0.0, "internal": 0.0,
                                                  "power": 0.0, "enable": flop["enable"], "rates": []})
        entry["count"] += 1
        entry["changes"] = max(entry["changes"], flop["change_rate"])
        entry["internal"] += flop["power"][0]
        entry["power"] += flop["power"][3]
        entry["enable"] = entry["enable"] and flop["enable"]
    quiet = {g: e for g, e in groups.items() if e["changes"] < QUIET_CHANGE_RATE}
    if not groups:
        return []
    free = [f for f in level["flops"] if not f["gated"]]

    # Sort the free-running flops by how often their own output changes
    bins = [(0.0, 0.01), (0.01, 0.05), (0.05, 0.2), (0.2, 0.5), (0.5, math.inf)]
    bin_rows = []
    for low, high in bins:
        members = [f for f in free if low <= f["change_rate"] < high]
        label = f"{100 * low:.0f}% and more" if high == math.inf else f"{100 * low:.0f}% to {100 * high:.0f}%"
        bin_rows.append([label, count(len(members)), mw(sum(f["power"][0] for f in members)),
                         mw(sum(f["power"][3] for f in members))])
    bin_lines = list_table(f"Free-running flops of {level['design']} by the share of cycles with an output change",
                           ["Output changes", "Flops", "Internal (mW)", "Total (mW)"], bin_rows, [24, 12, 14, 14])

    quiet_flops = sum(e["count"] for e in quiet.values())
    bound = sum(e["internal"] * (1 - e["changes"]) for e in quiet.values())
    enabled = {g: e for g, e in quiet.items() if e["enable"]}
    enabled_bound = sum(e["internal"] * (1 - e["changes"]) for e in enabled.values())
    lines = paragraph(
        f"Of the {count(len(free))} flops on the free-running clock, {count(quiet_flops)} in "
        f"{count(len(quiet))} register groups change their output in fewer than "
        f"{100 * QUIET_CHANGE_RATE:.0f}% of cycles. Gating them could save at most {mw(bound)} mW of flop "
        f"internal power, {mw(enabled_bound)} mW of it in {count(sum(e['count'] for e in enabled.values()))} "
        f"flops that synthesis built with an enable. The largest groups follow.")
    lines = bin_lines + lines
    rows = []
    for group, entry in sorted(quiet.items(), key=lambda item: -item[1]["internal"])[:15]:
        rows.append([f"``{group}``", count(entry["count"]), "yes" if entry["enable"] else "no",
                     f"{1000 * entry['changes']:.1f}", mw(entry["power"]),
                     mw(entry["internal"] * (1 - entry["changes"]))])
    lines += list_table(f"Quiet registers on the free-running clock of {level['design']}",
                        ["Register group", "Flops", "Enable", "Changes per 1,000 cycles (most active bit)",
                         "Power (mW)", "Bound of saving (mW)"], rows, [40, 8, 8, 14, 10, 12])
    return lines


def summary_section(results):
    lines = ["SRAM clock gating", "~~~~~~~~~~~~~~~~~", ""]
    savings = {}
    for level in results:
        savings[level["design"]] = sum(sram["saving"] for sram in level["srams"])
    rows = []
    for level in results:
        saving = savings[level["design"]]
        for name in level["blocks"]:
            saving += savings[level["rows"][name]["cell"]]
        rows.append([level["design"], mw(level["total_mw"]), mw(saving), mw(level["total_mw"] - saving)])
    lines += list_table("Power with each SRAM clock gated by its ce_in (TT, workload, mW, estimate)",
                        ["Level", "Sign-off", "Saved", "With gating"], rows, [20, 15, 15, 15])
    return lines


# Main

def main():
    parser = argparse.ArgumentParser(description="Power breakdown of sign-off's TT workload power by cell class")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("REPORT_DIR", "NETLIST"),
                        help="a level's sign-off report folder and final netlist, blocks before the top")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the sizes of the cells and macros")
    parser.add_argument("--signoff-dir", default="signoff", help="folder of the NAME.limits.toml files")
    parser.add_argument("--out", required=True, help="reStructuredText fragment to write")
    arguments = parser.parse_args()

    try:
        lef_macros = read_lefs(arguments.lef)
        say(f"{len(lef_macros)} LEF macros")
        levels = {}
        results = []
        for report_dir, netlist in arguments.level:
            level = analyse_level(report_dir, netlist, lef_macros, arguments.signoff_dir, levels)
            levels[level["design"]] = level
            results.append(level)
        lines = []
        for level in results:
            lines += level_section(level)
        lines += summary_section(results)
    except BreakdownError as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        return 1

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines))
    say(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
