"""Liberty port check of urc_lane."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMITS = ROOT / "signoff" / "urc_lane.limits.toml"
CONFIG = ROOT / "signoff" / "urc_lane.toml"
CELL = "urc_lane"
VIEWS = (("slow", "SS"), ("fast", "FF"))

# Ports by interface, as doc/interface.rst lists them
INTERFACES = (
    ("ingress", "clk",
     ["in_valid", "in_data[255:0]", "in_count[5:0]", "in_ctx[5:0]", "in_sop", "in_eop"],
     ["in_ready"]),
    ("egress", "clk",
     ["out_ready"],
     ["out_valid", "out_data[255:0]", "out_count[5:0]", "out_ctx[5:0]", "out_sop", "out_eop", "out_flags[7:0]"]),
    ("AXI4-Lite", "ctrl_clk",
     ["axil_awvalid", "axil_awaddr[11:0]", "axil_wvalid", "axil_wdata[31:0]", "axil_wstrb[3:0]", "axil_bready",
      "axil_arvalid", "axil_araddr[11:0]", "axil_rready"],
     ["axil_awready", "axil_wready", "axil_bvalid", "axil_bresp[1:0]", "axil_arready", "axil_rvalid",
      "axil_rdata[31:0]", "axil_rresp[1:0]"]),
)

TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\n|[^\s{}();:,"]+')


class CheckError(Exception):
    pass


def expand(names):
    bits = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if match:
            bits += [f"{match.group(1)}[{i}]" for i in range(int(match.group(3)), int(match.group(2)) + 1)]
        else:
            bits.append(name)
    return bits


# Liberty reader

def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return [token for token in TOKEN.findall(text) if token != ","]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_group(tokens, position, kind, arguments):
    group = {"kind": kind, "arguments": arguments, "attributes": {}, "complex": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token in ("\n", ";"):
            position += 1
            continue
        if token == "}":
            return group, position + 1
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == ":":
            # A simple attribute ends at a semicolon or, as OpenSTA writes area, at the line's end
            position += 1
            values = []
            while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                values.append(unquote(tokens[position]))
                position += 1
            group["attributes"][name] = " ".join(values)
        elif position < len(tokens) and tokens[position] == "(":
            position += 1
            values = []
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != "\n":
                    values.append(unquote(tokens[position]))
                position += 1
            position += 1
            while position < len(tokens) and tokens[position] == "\n":
                position += 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = parse_group(tokens, position + 1, name, values)
                group["groups"].append(child)
            else:
                group["complex"].setdefault(name, []).append(values)
        else:
            raise CheckError(f"unexpected '{token}' after '{name}'")
    raise CheckError(f"{kind} group is not closed")


def read_liberty(path):
    if not path.is_file():
        raise CheckError(f"no Liberty file {path}")
    tokens = tokenize(path.read_text())
    while tokens and tokens[0] == "\n":
        tokens.pop(0)
    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise CheckError(f"{path} does not start with a library group")
    end = tokens.index(")")
    start = end + 1
    while tokens[start] == "\n":
        start += 1
    if tokens[start] != "{":
        raise CheckError(f"{path}: library group has no body")
    library, _ = parse_group(tokens, start + 1, "library", [unquote(token) for token in tokens[2:end]])
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def library_units(library, path):
    time_unit = library["attributes"].get("time_unit", "").replace(" ", "")
    if time_unit not in TIME_UNITS:
        raise CheckError(f"{path}: time_unit '{time_unit}' is not 1ps or 1ns")
    load = library["complex"].get("capacitive_load_unit")
    if not load or len(load[0]) != 2 or load[0][1].lower() not in CAPACITANCE_UNITS:
        raise CheckError(f"{path}: no capacitive_load_unit in fF or pF")
    return TIME_UNITS[time_unit], float(load[0][0]) * CAPACITANCE_UNITS[load[0][1].lower()]


def find_cell(library, path):
    for cell in children(library, "cell"):
        if cell["arguments"] and cell["arguments"][0] == CELL:
            return cell
    raise CheckError(f"{path}: no cell {CELL}")


def cell_pins(library, cell):
    """Every bit's pin group, with timing that a bus gives to all its bits"""
    widths = {}
    for bus_type in children(library, "type"):
        attributes = bus_type["attributes"]
        if "bit_from" in attributes and "bit_to" in attributes:
            low, high = sorted((int(attributes["bit_from"]), int(attributes["bit_to"])))
            widths[bus_type["arguments"][0]] = (low, high)
    pins = {}
    for pin in children(cell, "pin"):
        pins[pin["arguments"][0]] = {"direction": pin["attributes"].get("direction", ""),
                                     "attributes": pin["attributes"], "timing": children(pin, "timing")}
    for bus in children(cell, "bus"):
        name = bus["arguments"][0]
        bus_type = bus["attributes"].get("bus_type", "")
        if bus_type not in widths:
            raise CheckError(f"bus {name} has no type with bit_from and bit_to")
        low, high = widths[bus_type]
        members = {member["arguments"][0]: member for member in children(bus, "pin")}
        for index in range(low, high + 1):
            bit = f"{name}[{index}]"
            member = members.get(bit, {"attributes": {}, "groups": []})
            pins[bit] = {"direction": member["attributes"].get("direction", bus["attributes"].get("direction", "")),
                         "attributes": member["attributes"],
                         "timing": children(member, "timing") + children(bus, "timing")}
    return pins


def table_value(table, templates, load, time_scale, where):
    """The table at the given load, interpolated along its one load axis"""
    values_list = table["complex"].get("values")
    if not values_list:
        raise CheckError(f"{where}: table without values")
    values = [float(value) for text in values_list[0] for value in text.replace(",", " ").split()]
    if len(values) == 1:
        return values[0] * time_scale
    template = templates.get(table["arguments"][0] if table["arguments"] else "", {})
    variable = template.get("attributes", {}).get("variable_1", "")
    if variable != "total_output_net_capacitance" or "variable_2" in template.get("attributes", {}):
        raise CheckError(f"{where}: table is not indexed by output load alone")
    index_list = table["complex"].get("index_1") or template.get("complex", {}).get("index_1")
    if not index_list:
        raise CheckError(f"{where}: table without index_1")
    index = [float(value) for text in index_list[0] for value in text.replace(",", " ").split()]
    if len(index) != len(values) or len(index) < 2:
        raise CheckError(f"{where}: index_1 and values differ in length")
    span = 0
    while span < len(index) - 2 and load > index[span + 1]:
        span += 1
    x0, x1, y0, y1 = index[span], index[span + 1], values[span], values[span + 1]
    return (y0 + (y1 - y0) * (load - x0) / (x1 - x0)) * time_scale


# Specification's budgets

def clock_entry(limits, clock):
    for entry in limits["timing"]["clock"]:
        if "func" in entry.get("modes", ["func"]) and any(fnmatch.fnmatchcase(clock, name) for name in entry["name"]):
            return entry
    raise CheckError(f"{LIMITS.name} has no clock entry for {clock} in func")


def port_window(limits, port, key):
    for entry in limits["timing"]["port"]:
        if key not in entry or "func" not in entry.get("modes", ["func"]):
            continue
        if any(fnmatch.fnmatchcase(port, name) for name in entry["name"]):
            return entry[key]
    raise CheckError(f"{LIMITS.name} gives no {key} for {port} in func")


def budgets(limits, clock, inputs, outputs):
    """Setup and hold room inside the lane, in ps, and the clock uncertainty"""
    entry = clock_entry(limits, clock)
    period = entry["period_ns"] * 1000.0
    hold_uncertainty, setup_uncertainty = (value * 1000.0 for value in entry["uncertainty_ns"])
    windows = [port_window(limits, port, "input_ns") for port in inputs]
    windows += [port_window(limits, port, "output_ns") for port in outputs]
    setup_room = min(period - window[1] * 1000.0 for window in windows)
    hold_room = min(window[0] * 1000.0 for window in windows)
    return setup_room, hold_room, setup_uncertainty, hold_uncertainty


def port_load(limits):
    for entry in limits["timing"]["port"]:
        if "load_ff" in entry:
            return float(entry["load_ff"])
    raise CheckError(f"{LIMITS.name} gives no port load")


def allowed(kind):
    names = set()
    for entry in tomllib.loads(CONFIG.read_text()).get("allow", []):
        if entry.get("what") == kind:
            names.update(entry.get("names", []))
    return names


def mean_arrivals(signoff_dir):
    report = signoff_dir / "report.json"
    if not report.is_file():
        raise CheckError(f"no sign-off report {report} for the mean register arrival")
    figures = json.loads(report.read_text()).get("figures", {})
    arrivals = {}
    for _, clock, _, _ in INTERFACES:
        for _, corner in VIEWS:
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in figures:
                raise CheckError(f"{report} has no figure {key}")
            arrivals[clock, corner] = figures[key] * 1000.0
    return arrivals


# Worst arcs of one view

def tree_paths(pins, clock, time_scale, path):
    if clock not in pins or pins[clock]["attributes"].get("clock") != "true":
        raise CheckError(f"{path}: no clock pin {clock}")
    found = {}
    for timing in pins[clock]["timing"]:
        kind = timing["attributes"].get("timing_type", "")
        for table in children(timing, "cell_rise"):
            found[kind] = table_value(table, {}, 0.0, time_scale, f"{path} {clock} {kind}")
    if "min_clock_tree_path" not in found or "max_clock_tree_path" not in found:
        raise CheckError(f"{path}: {clock} has no min and max clock tree path")
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


def worst_arcs(pins, templates, clock, inputs, outputs, load, time_scale, path, unread, constant):
    worst = {"setup": (None, ""), "hold": (None, ""), "output": (None, "")}
    problems = []

    def keep(kind, value, pin):
        if worst[kind][0] is None or value > worst[kind][0]:
            worst[kind] = (value, pin)

    for pin in inputs + outputs:
        direction = "input" if pin in inputs else "output"
        if pin not in pins:
            problems.append(f"no pin {pin}")
            continue
        if pins[pin]["direction"] != direction:
            problems.append(f"{pin} is '{pins[pin]['direction']}', not {direction}")
            continue
        seen = set()
        for timing in pins[pin]["timing"]:
            related = timing["attributes"].get("related_pin", "")
            kind = timing["attributes"].get("timing_type", "")
            if related != clock:
                problems.append(f"{pin} has a {kind} arc from {related}, not {clock}")
                continue
            where = f"{path} {pin} {kind}"
            if kind == "setup_rising":
                tables = children(timing, "rise_constraint") + children(timing, "fall_constraint")
                role = "setup"
            elif kind == "hold_rising":
                tables = children(timing, "rise_constraint") + children(timing, "fall_constraint")
                role = "hold"
            elif kind == "rising_edge":
                tables = children(timing, "cell_rise") + children(timing, "cell_fall")
                role = "output"
            else:
                problems.append(f"{pin} has an arc of type {kind}")
                continue
            if not tables:
                problems.append(f"{pin} {kind} arc has no table")
                continue
            for table in tables:
                keep(role, table_value(table, templates, load, time_scale, where), pin)
            seen.add(role)
        needed = {"setup", "hold"} if direction == "input" else {"output"}
        if pin in unread or pin in constant:
            continue
        for role in sorted(needed - seen):
            problems.append(f"{pin} has no {role} arc from {clock}")
    return worst, problems


def check_view(path, corner, arrivals, limits, unread, constant):
    print(f"liberty: reading {path}")
    library = read_liberty(path)
    time_scale, load_scale = library_units(library, path)
    attributes = library["attributes"]
    print(f"liberty: {library['arguments'][0]} at {attributes.get('nom_voltage', '?')} V and "
          f"{attributes.get('nom_temperature', '?')} C, compared with sign-off's {corner} figures")
    cell = find_cell(library, path)
    pins = cell_pins(library, cell)
    templates = {template["arguments"][0]: template for template in children(library, "lu_table_template")}
    load = port_load(limits) / load_scale
    rows = []
    problems = []
    checked_clocks = set()
    for interface, clock, input_names, output_names in INTERFACES:
        inputs, outputs = expand(input_names), expand(output_names)
        setup_room, hold_room, setup_uncertainty, hold_uncertainty = budgets(limits, clock, inputs, outputs)
        arrival = arrivals[clock, corner]
        if clock not in checked_clocks:
            checked_clocks.add(clock)
            low, high = tree_paths(pins, clock, time_scale, path)
            print(f"liberty: {clock} mean register arrival {arrival:.1f} ps at {corner}, "
                  f"clock tree path {low:.1f} to {high:.1f} ps in the view")
            if not low <= arrival <= high:
                problems.append(f"{clock}'s mean arrival {arrival:.1f} ps lies outside the view's clock tree path, "
                                "so the sign-off report belongs to another database")
        worst, found = worst_arcs(pins, templates, clock, inputs, outputs, load, time_scale, path, unread, constant)
        problems += [f"{interface}: {problem}" for problem in found]
        if None in (value for value, _ in worst.values()):
            problems.append(f"{interface}: no setup, hold or clock-to-output arc at all in {path.name}")
            continue

        # Arcs count from the clock pin and budgets from the mean register arrival: setup plus that arrival, hold and
        # clock-to-output less it, each with the clock uncertainty that the view leaves out, must fit the budget.
        setup = worst["setup"][0] + arrival + setup_uncertainty
        hold = worst["hold"][0] - arrival + hold_uncertainty
        output = worst["output"][0] - arrival + setup_uncertainty
        print(f"liberty: {interface} {corner}: setup {worst['setup'][0]:.1f} ps at {worst['setup'][1]}, "
              f"hold {worst['hold'][0]:.1f} ps at {worst['hold'][1]}, clock to output {worst['output'][0]:.1f} ps "
              f"at {worst['output'][1]} into {port_load(limits):g} fF")
        misses = []
        if setup > setup_room:
            misses.append("setup")
        if hold > hold_room:
            misses.append("hold")
        if output > setup_room:
            misses.append("clock to output")
        rows.append({"interface": interface, "corner": corner, "setup": setup, "hold": hold, "output": output,
                     "setup_room": setup_room, "hold_room": hold_room, "misses": misses,
                     "pins": (worst["setup"][1], worst["hold"][1], worst["output"][1])})
    return rows, problems


def check(handoff_dir, signoff_dir):
    """Rows of the port table and the problems found; raises CheckError when the check can't run"""
    limits = tomllib.loads(LIMITS.read_text())
    unread = allowed("unread_input")
    constant = allowed("constant_output")
    arrivals = mean_arrivals(signoff_dir)
    rows = []
    problems = []
    for view, corner in VIEWS:
        view_rows, view_problems = check_view(handoff_dir / f"{CELL}_{view}.lib", corner, arrivals, limits,
                                              unread, constant)
        rows += view_rows
        problems += [f"{view} view: {problem}" for problem in view_problems]
    return rows, problems


def verdict(row):
    return "miss: " + ", ".join(row["misses"]) if row["misses"] else "pass"


def rst_table(rows):
    header = ["Interface", "Corner", "Setup (ps)", "Hold (ps)", "Clock to output (ps)", "Budget (ps)", "Verdict"]
    lines = [[row["interface"], row["corner"], f"{row['setup']:.1f}", f"{row['hold']:.1f}", f"{row['output']:.1f}",
              f"{row['setup_room']:.0f}, hold {row['hold_room']:.0f}", verdict(row)] for row in rows]
    widths = [max(len(line[i]) for line in [header] + lines) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return "\n".join(text + [rule])


def main():
    parser = argparse.ArgumentParser(description="Compare the port arcs of the Liberty views with the port budgets.")
    parser.add_argument("handoff", type=Path, help="folder with urc_lane_slow.lib and urc_lane_fast.lib")
    parser.add_argument("--signoff", type=Path,
                        help="sign-off report folder with the mean register arrivals (default: build/signoff/full "
                             "beside the build folder of HANDOFF)")
    arguments = parser.parse_args()
    signoff_dir = arguments.signoff or arguments.handoff.resolve().parent.parent / "signoff" / "full"
    try:
        rows, problems = check(arguments.handoff, signoff_dir)
    except (CheckError, OSError, ValueError, KeyError, IndexError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"liberty: {error}")
        print("LIBERTY FAIL: the check could not run")
        sys.exit(2)
    print(rst_table(rows))
    for problem in problems:
        print(f"liberty: {problem}")
    missed = [f"{row['interface']} {row['corner']} {', '.join(row['misses'])}" for row in rows if row["misses"]]
    if missed or problems:
        print(f"LIBERTY FAIL: {len(missed)} budget misses, {len(problems)} problems")
        sys.exit(1)
    print("LIBERTY PASS")


if __name__ == "__main__":
    main()
