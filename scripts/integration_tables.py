"""Integration tables of urc_lane."""

import argparse
import json
import re
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_liberty  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("SS", "TT", "FF")
VIEW_OF_CORNER = {"SS": "slow", "FF": "fast"}
CLOCKS = ("clk", "ctrl_clk")


class TableError(Exception):
    pass


def rst_list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines)


# Pins from the abstract or the routed DEF

def lef_pins(path):
    """{name: [(layer, x0, y0, x1, y1)]} and the die size, in um"""
    pins = {}
    size = None
    name = layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and name is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = []
        elif words[0] == "END" and name is not None and words[1:2] == [name]:
            name = None
        elif name is not None and words[0] == "LAYER":
            layer = words[1]
        elif name is not None and words[0] == "RECT":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            pins[name].append((layer, x0, y0, x1, y1))
    if size is None or not pins:
        raise TableError(f"{path} has no macro size or no pins")
    return pins, size


def def_pins(path):
    pins = {}
    size = None
    units = 1000.0
    with path.open() as handle:
        text = []
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                size = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("PINS"):
                text = []
            elif line.startswith("END PINS"):
                break
            else:
                text.append(line)
    for entry in " ".join(text).split(" ;"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        shapes = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            origin = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", port)
            if origin is None:
                raise TableError(f"{path}: pin {match.group(1)} is not placed north-facing")
            ox, oy = int(origin.group(1)), int(origin.group(2))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                shapes.append((layer, (ox + int(x0)) / units, (oy + int(y0)) / units,
                               (ox + int(x1)) / units, (oy + int(y1)) / units))
        pins[match.group(1)] = shapes
    if size is None or not pins:
        raise TableError(f"{path} has no die area or no pins")
    return pins, size


def edge_of(shapes, size):
    _, x0, y0, x1, y1 = shapes[0]
    if abs(y1 - size[1]) < 1e-3:
        return "north"
    if abs(y0) < 1e-3:
        return "south"
    if abs(x0) < 1e-3:
        return "west"
    if abs(x1 - size[0]) < 1e-3:
        return "east"
    return "inside"


def split_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_runs(pins, size, edge):
    """Runs of neighbouring pins of one bus, in order along the edge"""
    along = 0 if edge in ("north", "south") else 1
    placed = []
    for name, shapes in pins.items():
        if name in ("VDD", "VSS") or not shapes or edge_of(shapes, size) != edge:
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        placed.append(((x0 + x1) / 2 if along == 0 else (y0 + y1) / 2, name, layer))
    placed.sort()
    runs = []
    for position, name, layer in placed:
        base, index = split_bit(name)
        if runs:
            run = runs[-1]
            step = index - run["last_index"] if index is not None and run["last_index"] is not None else None
            if base == run["base"] and step in (1, -1) and run.get("step", step) == step:
                run.update(last_index=index, last=position, count=run["count"] + 1, step=step)
                run["layers"].add(layer)
                continue
        runs.append({"base": base, "first_index": index, "last_index": index, "first": position, "last": position,
                     "count": 1, "layers": {layer}})
    return runs


def run_row(run, start_word):
    base, first, last = run["base"], run["first_index"], run["last_index"]
    if first is None:
        label, order = f"``{base}``", ""
    else:
        low, high = sorted((first, last))
        label = f"``{base}[{high}:{low}]``" if high != low else f"``{base}[{low}]``"
        if run["count"] > 8 and low % 8 == 0 and run["count"] % 8 == 0:
            first_byte, last_byte = first // 8, last // 8
            order = f"bytes {first_byte} to {last_byte}, byte {first_byte} {start_word}"
        elif run["count"] > 1:
            order = f"bit {first} {start_word}"
        else:
            order = ""
    return [label, str(run["count"]), f"{run['first']:.3f}", f"{run['last']:.3f}",
            ", ".join(sorted(run["layers"])), order]


def pin_tables(pins, size, source, caption):
    parts = {}
    for edge, axis, start_word in (("north", "x", "at the west"), ("south", "x", "at the west"),
                                   ("west", "y", "at the south")):
        runs = pin_runs(pins, size, edge)
        if not runs:
            raise TableError(f"{source} has no pins on the {edge} edge")
        header = ["Pin or bus", "Pins", f"First {axis} (um)", f"Last {axis} (um)", "Layer", "Order"]
        total = sum(run["count"] for run in runs)
        title = f"{edge.capitalize()} edge, {total} pins, {caption}"
        parts[f"pins-{edge}"] = rst_list_table(title, header, [run_row(run, start_word) for run in runs])
    east = pin_runs(pins, size, "east")
    inside = pin_runs(pins, size, "inside")
    if east or inside:
        raise TableError(f"{source} has pins off the north, south and west edges")
    return parts


def strap_table(pins, source, caption):
    rows = []
    for net in ("VDD", "VSS"):
        if net not in pins:
            raise TableError(f"{source} has no {net} pin")
        for layer in ("M8", "M9"):
            shapes = [shape for shape in pins[net] if shape[0] == layer]
            if not shapes:
                raise TableError(f"{source}: {net} has no shape on {layer}")
            vertical = (shapes[0][4] - shapes[0][2]) > (shapes[0][3] - shapes[0][1])
            centres = sorted(((x0 + x1) / 2 if vertical else (y0 + y1) / 2) for _, x0, y0, x1, y1 in shapes)
            width = (shapes[0][3] - shapes[0][1]) if vertical else (shapes[0][4] - shapes[0][2])
            pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
            axis = "x" if vertical else "y"
            rows.append([f"``{net}``", layer, "north to south" if vertical else "west to east", str(len(centres)),
                         f"{width:.2f}", f"{axis} = {centres[0]:.2f} to {centres[-1]:.2f}", f"{pitch:.2f}"])
    header = ["Net", "Layer", "Straps run", "Straps", "Width (um)", "Centres (um)", "Pitch (um)"]
    return rst_list_table(f"Power pins, {caption}", header, rows)


# Sign-off figures

def signoff_report(signoff_dir):
    path = signoff_dir / "report.json"
    if not path.is_file():
        raise TableError(f"no sign-off report {path}")
    return json.loads(path.read_text())


def check_items(report, check):
    if check not in report.get("checks", {}):
        raise TableError(f"the sign-off report has no check {check}")
    return {item["name"]: item for item in report["checks"][check].get("items", [])}


def clock_table(report, trees, caption):
    figures = report.get("figures", {})
    skews = check_items(report, "clocks")
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in figures:
                raise TableError(f"the sign-off report has no figure {key}")
            item = skews.get(f"port_skew/func/{corner}/{clock}")
            if item is None:
                raise TableError(f"the sign-off report has no port_skew/func/{corner}/{clock}")
            match = re.match(r"([\d.e-]+) ns \(at most ([\d.]+)\)", item["text"])
            if match is None:
                raise TableError(f"cannot read port_skew/func/{corner}/{clock}: {item['text']}")
            tree = trees.get((clock, corner))
            tree_text = f"{tree[0]:.1f} to {tree[1]:.1f}" if tree else "no view at this corner"
            rows.append([f"``{clock}``", corner, f"{figures[key] * 1000:.1f}", tree_text,
                         f"{float(match.group(1)) * 1000:.1f} (at most {float(match.group(2)) * 1000:.0f})"])
    header = ["Clock", "Corner", "Mean register arrival (ps)", "Clock tree path in the view (ps)",
              "Port registers, farthest from the mean (ps)"]
    return rst_list_table(f"Clock insertion delay, {caption}", header, rows)


def ir_table(report, limit_pct, caption):
    items = check_items(report, "ir")
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
        raise TableError("the sign-off report has no ir_drop_pct or ir_drop_mv")
    supply_mv = figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100.0
    rows = []
    for net in ("VDD", "VSS"):
        item = items.get(f"drop/{net}")
        if item is None:
            raise TableError(f"the sign-off report has no drop/{net}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item["text"])
        if match is None:
            raise TableError(f"cannot read drop/{net}: {item['text']}")
        lane_pct = float(match.group(1))
        left_pct = limit_pct - lane_pct
        rows.append([f"``{net}``", f"{lane_pct:.2f} ({float(match.group(3)):.1f} mV)", f"``{match.group(4)}``",
                     f"{limit_pct:g}", f"{left_pct:.2f} ({left_pct * supply_mv / 100:.1f} mV)"])
    header = ["Rail", "Lane's drop, % (mV)", "Worst point", "Limit (%)", "Left to the chip grid, % (mV)"]
    return rst_list_table(f"Static IR drop at {supply_mv / 1000:.2f} V, an estimate, {caption}", header, rows)


def scan_table(path, caption):
    if not path.is_file():
        raise TableError(f"no chain list {path}")
    chains = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"number": words[1], "in": words[2], "out": words[3], "length": int(words[4]),
                           "clocks": set(), "flops": 0})
        elif chains and len(words) == 3:
            # Every SDFHx1 passes the chain on from QN, so a chain of odd length inverts
            if not words[1].startswith("SDFHx1_"):
                raise TableError(f"{path}: {words[0]} is a {words[1]}, not an SDFHx1")
            chains[-1]["clocks"].add(words[2])
            chains[-1]["flops"] += 1
        else:
            raise TableError(f"{path}: cannot read '{line}'")
    rows = []
    for chain in chains:
        if chain["flops"] != chain["length"] or len(chain["clocks"]) != 1:
            raise TableError(f"{path}: chain {chain['number']} lists {chain['flops']} flops on "
                             f"{sorted(chain['clocks'])} and declares {chain['length']}")
        rows.append([chain["number"], f"``{chain['in']}``", f"``{chain['out']}``",
                     f"``{chain['clocks'].pop()}``", f"{chain['length']:,}",
                     "inverted" if chain["length"] % 2 else "as shifted in"])
    total = sum(chain["length"] for chain in chains)
    header = ["Chain", "In", "Out", "Clock", "Flops", "Data at the output"]
    return rst_list_table(f"Scan chains, {total:,} flops, {caption}", header, rows)


def port_timing_table(handoff_dir, signoff_dir, caption):
    rows, problems = check_liberty.check(handoff_dir, signoff_dir)
    if problems:
        raise TableError("the Liberty views are incomplete: " + "; ".join(problems))
    table_rows = []
    for row in rows:
        setup_pin, hold_pin, output_pin = row["pins"]
        table_rows.append([row["interface"], row["corner"], f"{row['setup']:.1f} (``{setup_pin}``)",
                           f"{row['hold']:.1f} (``{hold_pin}``)", f"{row['output']:.1f} (``{output_pin}``)",
                           f"{row['setup_room']:.0f}, hold {row['hold_room']:.0f}", check_liberty.verdict(row)])
    header = ["Interface", "Corner", "Setup (ps)", "Hold (ps)", "Clock to output (ps)", "Budget (ps)", "Verdict"]
    return rst_list_table(f"Port timing of the Liberty views, {caption}", header, table_rows)


def view_trees(handoff_dir):
    trees = {}
    for corner, view in VIEW_OF_CORNER.items():
        path = handoff_dir / f"urc_lane_{view}.lib"
        library = check_liberty.read_liberty(path)
        time_scale, _ = check_liberty.library_units(library, path)
        pins = check_liberty.cell_pins(library, check_liberty.find_cell(library, path))
        for clock in CLOCKS:
            trees[clock, corner] = check_liberty.tree_paths(pins, clock, time_scale, path)
    return trees


def main():
    parser = argparse.ArgumentParser(description="Write the generated tables of the integration notes.")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "urc_lane",
                        help="build folder with 6_final.def and scan_chains.txt")
    parser.add_argument("--handoff", type=Path, help="hand-off folder (default: BUILD/handoff)")
    parser.add_argument("--signoff", type=Path, help="sign-off report folder (default: build/signoff/full)")
    parser.add_argument("--run", required=True, help="run name that labels every table")
    parser.add_argument("--commit", required=True, help="commit that the run was built from")
    parser.add_argument("--output", type=Path, default=ROOT / "doc" / "integration_tables.rst")
    arguments = parser.parse_args()
    handoff_dir = arguments.handoff or arguments.build / "handoff"
    signoff_dir = arguments.signoff or arguments.build.resolve().parent / "signoff" / "full"
    caption = f"{arguments.run} at {arguments.commit}"

    try:
        # Read the pins from the abstract, or else from the routed DEF
        lef = handoff_dir / "urc_lane.lef"
        source = lef if lef.is_file() else arguments.build / "6_final.def"
        if not source.is_file():
            raise TableError(f"neither {lef} nor {source} exists")
        print(f"tables: reading pins from {source}")
        pins, size = lef_pins(source) if source.suffix == ".lef" else def_pins(source)
        parts = pin_tables(pins, size, source, caption)
        parts["power-straps"] = strap_table(pins, source, caption)

        print(f"tables: reading {signoff_dir / 'report.json'}")
        report = signoff_report(signoff_dir)
        limits = check_liberty.tomllib.loads(check_liberty.LIMITS.read_text())
        print(f"tables: reading the Liberty views in {handoff_dir}")
        parts["clocks"] = clock_table(report, view_trees(handoff_dir), caption)
        parts["power-ir"] = ir_table(report, float(limits["limits"]["ir_drop_pct"]), caption)
        parts["ports"] = port_timing_table(handoff_dir, signoff_dir, caption)

        print(f"tables: reading {arguments.build / 'scan_chains.txt'}")
        parts["scan"] = scan_table(arguments.build / "scan_chains.txt", caption)
    except (TableError, check_liberty.CheckError, OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"tables: {error}")
        print("TABLES FAIL")
        sys.exit(1)

    command = "python3 scripts/integration_tables.py " + shlex.join(
        str(argument) for argument in sys.argv[1:])
    text = [".. Generated by scripts/integration_tables.py from run " + arguments.run + ", commit "
            + arguments.commit + ". Do not edit.",
            "   Regenerate with:",
            "   " + command, ""]
    for name, table in parts.items():
        text += [f".. begin {name}", "", table, "", f".. end {name}", ""]
    arguments.output.write_text("\n".join(text))
    print(f"tables: wrote {len(parts)} tables to {arguments.output}")


if __name__ == "__main__":
    main()
