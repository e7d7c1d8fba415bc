#!/usr/bin/env python3
"""Power of a sign-off power run by part, in mW, added up to the sign-off figure."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_CELL = "fakeregfile_128x64"
MACRO_CLOCK_PINS = ("rclk", "wclk")
CORE_CLOCK_HZ = 1.0625e9
CLOCK_PORT = "clk"
TOLERANCE_MW = 0.01
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w")
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Clock tree by instance name. The tree builder names its buffers and
# inverters clkbuf_*, clkload* and delaybuf_* (latency buffers on the
# ungated clock). The way's clock stage names its own buffers after the
# register file, or the bank's clock gate, that they drive, flattened as
# in the database (u_store_g_bank_0_g_macro_0_u_sram_u_macro_clock), with
# a _clock suffix, and the port registers' buffers port_clock*. Clock
# gates are taken by their cell (ICG*). The rule is held against the clock
# network that the sign-off's clock session lists in clocks.log.
TREE_PREFIXES = ("clkbuf_", "clkload", "delaybuf_", "port_clock")

PARTS = (
    ("macro_clock", "Register file clock pins"),
    ("macro_other", "Other register file power"),
    ("macro_allowance", "Register file allowance (power.macro_mw)"),
    ("registers", "Registers"),
    ("clock_tree", "Clock tree"),
    ("logic", "Other logic"),
    ("leakage", "Leakage"),
)


class BreakdownError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")


# Instance table

def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines:
        raise BreakdownError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise BreakdownError(f"{path} has no column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}

    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise BreakdownError(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
        try:
            watts = [float(fields[index[column]]) for column in COLUMNS[2:]]
        except ValueError:
            raise BreakdownError(f"{path} line {number}: a power field is not a number")
        rows.append((fields[index["instance"]], fields[index["cell"]], *watts))
    if not rows:
        raise BreakdownError(f"{path} has no instance")
    return rows


# Liberty clock pin energy

def strip_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def groups(text, kind):
    """(argument, body) of every group of the given kind, at any depth of text."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        if depth:
            raise BreakdownError(f"unbalanced braces in the {kind} group {match.group(1).strip()}")
        found.append((match.group(1).strip().strip('"'), text[match.end():position - 1]))
    return found


def energy_unit_j(text, path):
    volts = re.search(r'\bvoltage_unit\s*:\s*"?1\s*(m?V)"?\s*;', text)
    farads = re.search(r"\bcapacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
    if not (volts and farads):
        raise BreakdownError(f"{path}: no voltage_unit or capacitive_load_unit, so the energy unit is not known")
    volt = 1e-3 if volts.group(1) == "mV" else 1.0
    farad = float(farads.group(1)) * (1e-15 if farads.group(2).lower() == "ff" else 1e-12)
    return volt * volt * farad


def clock_pin_energy_j(path):
    text = strip_liberty(read_text(path))
    unit = energy_unit_j(text, path)
    cells = [body for name, body in groups(text, "cell") if name == MACRO_CELL]
    if len(cells) != 1:
        raise BreakdownError(f"{path}: {len(cells)} cell groups named {MACRO_CELL}")

    energy = {}
    for pin in MACRO_CLOCK_PINS:
        bodies = [body for name, body in groups(cells[0], "pin") if name == pin]
        if len(bodies) != 1:
            raise BreakdownError(f"{path}: {len(bodies)} pin groups named {pin} in {MACRO_CELL}")
        tables = groups(bodies[0], "internal_power")
        if len(tables) != 1:
            raise BreakdownError(f"{path}: pin {pin} has {len(tables)} internal_power groups, expected one")
        body = tables[0][1]
        if re.search(r"\bwhen\s*:", body):
            raise BreakdownError(f"{path}: the internal_power of pin {pin} has a when condition")

        edges = []
        for kind in ("rise_power", "fall_power"):
            table = groups(body, kind)
            values = re.search(r'\bvalues\s*\(\s*"([^)]*)"\s*\)', table[0][1]) if len(table) == 1 else None
            if not values:
                raise BreakdownError(f"{path}: pin {pin} has no single {kind} table with values")
            numbers = [float(value) for value in re.split(r'[\s,"]+', values.group(1)) if value]
            if not numbers or max(numbers) != min(numbers):
                raise BreakdownError(f"{path}: the {kind} table of pin {pin} is not flat ({values.group(1)})")
            edges.append(numbers[0] * unit)

        # Edges alternate, so each transition costs the mean of the two.
        energy[pin] = sum(edges) / 2
    return energy


# Activity

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')


def read_activity(path):
    densities = {}
    unparsed = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        name = re.match(r'set "::so::activity\((.+?)\)"', line)
        if not name:
            unparsed.setdefault(None, number)
            continue
        pin = re.sub(r"\\(.)", r"\1", name.group(1))
        match = ACTIVITY_LINE.match(line)
        try:
            densities[pin] = float(match.group(2)) if match else None
        except ValueError:
            densities[pin] = None
        if densities[pin] is None:
            unparsed[pin] = number
    return densities, unparsed


# Sign-off figures and configuration

def signoff_power_mw(path):
    try:
        report = json.loads(read_text(path))
        return report["name"], float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise BreakdownError(f"{path}: no name or figures.power_mw")


def macro_allowance_mw(path, seen=None):
    """power.macro_mw of a sign-off configuration and of the files it includes."""
    seen = seen or set()
    if path in seen:
        return {}
    seen.add(path)
    try:
        config = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError(f"{path}: {error}")
    allowance = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        allowance |= macro_allowance_mw(ROOT / name, seen)
    return allowance


def clock_network(path):
    names = re.findall(r"^GROUP clock (\S+)$", read_text(path), re.M)
    if not names:
        raise BreakdownError(f"{path} lists no clock network")
    return set(names)


# Classes

def flat_name(instance):
    return re.sub(r"[.\[]", "_", instance).replace("]", "")


def classify(rows):
    owners = {flat_name(name) for name, cell, *_ in rows if cell == MACRO_CELL or cell.startswith("ICG")}
    classes = {}
    for name, cell, *_ in rows:
        owner = name.removesuffix("_clock")
        if cell == MACRO_CELL:
            classes[name] = "macro"
        elif cell.startswith("ICG") or name.startswith(TREE_PREFIXES):
            classes[name] = "clock_tree"
        elif owner != name and any(owner == flat or owner.startswith(flat + "_") for flat in owners):
            classes[name] = "clock_tree"
        elif cell.startswith(REGISTER_PREFIXES):
            classes[name] = "registers"
        elif KIT_CELL.search(cell):
            classes[name] = "logic"
        else:
            raise BreakdownError(f"instance {name} ({cell}) belongs to no class")
    return classes


def breakdown(args):
    power = Path(args.power)
    activity_path = Path(args.activity) if args.activity else power.parent / "activity" / "activity.tcl"
    report_path = Path(args.report) if args.report else power.parent / "report.json"

    rows = read_instances(power / "instances.tsv")
    energy = clock_pin_energy_j(power / "macro0.lib")
    densities, unparsed = read_activity(activity_path)
    run, signoff_mw = signoff_power_mw(report_path)
    config = Path(args.config) if args.config else ROOT / "signoff" / f"{run}.toml"
    allowance = macro_allowance_mw(config)
    classes = classify(rows)

    # Hold the name rule to the timer's own clock network
    network = clock_network(power / "clocks.log")
    tree = {name for name, part in classes.items() if part == "clock_tree"}
    macros = {name for name, part in classes.items() if part == "macro"}
    if tree != network - macros:
        extra = sorted(tree - network)
        lost = sorted(network - macros - tree)
        differences = [f"{len(names)} {kind} (first {names[0]})"
                       for kind, names in (("off the network", extra), ("missed", lost)) if names]
        raise BreakdownError(f"the clock tree rule differs from clocks.log: {', '.join(differences)}")

    # Register file clock pins
    clock_mw = 0.0
    edges_per_cycle = 0.0
    pins = 0
    for name in sorted(macros):
        for pin in MACRO_CLOCK_PINS:
            full = f"{name}.{pin}"
            if full in unparsed:
                raise BreakdownError(f"{activity_path} line {unparsed[full]}: cannot read the activity of {full}")
            if full not in densities:
                where = ""
                if unparsed:
                    where = f" ({len(unparsed)} unreadable lines, the first at line {min(unparsed.values())})"
                raise BreakdownError(f"{activity_path} has no activity line for {full}{where}")
            clock_mw += energy[pin] * densities[full] * 1e3
            edges_per_cycle += densities[full] / 2 / CORE_CLOCK_HZ
            pins += 1
    bench_cycles_s = densities.get(CLOCK_PORT, 0) / 2

    # Sums by class
    parts = dict.fromkeys((key for key, _ in PARTS), 0.0)
    for name, cell, internal, switching, leakage in rows:
        part = classes[name]
        parts["leakage"] += leakage * 1e3
        parts["macro_other" if part == "macro" else part] += (internal + switching) * 1e3
        if part == "macro":
            parts["macro_allowance"] += allowance.get(cell, 0.0)
    parts["macro_other"] -= clock_mw
    parts["macro_clock"] = clock_mw

    total = sum(parts.values())
    return {
        "parts": parts, "total": total, "signoff": signoff_mw, "pins": pins, "edges": edges_per_cycle,
        "bench_edges": edges_per_cycle * CORE_CLOCK_HZ / bench_cycles_s if bench_cycles_s else None,
        "allowance": allowance, "config": config, "report": report_path,
        "energy": energy, "tree": len(tree),
    }


def table_rows(result):
    total = result["total"]
    rows = [(label, result["parts"][key], 100 * result["parts"][key] / total) for key, label in PARTS]
    rows.append(("Total", total, 100.0))
    rows.append(("Sign-off power_mw", result["signoff"], None))
    rows.append(("Difference", total - result["signoff"], None))
    return rows


def shown(path):
    path = Path(path).resolve()
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power", help="the power folder of a sign-off run")
    parser.add_argument("--activity", help="default: ../activity/activity.tcl beside the power folder")
    parser.add_argument("--report", help="default: ../report.json beside the power folder")
    parser.add_argument("--config", help="configuration for power.macro_mw, default: signoff/NAME.toml of the run")
    parser.add_argument("--tsv", metavar="OUT", help="also write the table as tab-separated lines")
    args = parser.parse_args()

    try:
        result = breakdown(args)
        rows = table_rows(result)
        if abs(result["total"] - result["signoff"]) > TOLERANCE_MW:
            raise BreakdownError(f"the parts add up to {result['total']:.4f} mW, the sign-off figure is "
                                 f"{result['signoff']:.4f} mW ({result['report']})")
    except BreakdownError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1

    width = max(len(label) for label, _, _ in rows)
    lines = [f"{'Part':{width}}  {'mW':>9}  {'%':>6}"]
    for label, milliwatts, percent in rows:
        if label == "Total":
            lines.append("-" * (width + 19))
        percent = "" if percent is None else f"{percent:6.2f}"
        lines.append(f"{label:{width}}  {milliwatts:+9.4f}  {percent:>6}" if label == "Difference"
                     else f"{label:{width}}  {milliwatts:9.4f}  {percent:>6}")
    energy = ", ".join(f"{pin} {1e12 * joules:.4g} pJ" for pin, joules in result["energy"].items())
    allowance = ", ".join(f"{cell} {milliwatts:g} mW" for cell, milliwatts in result["allowance"].items()) or "none"
    bench = f", {result['bench_edges']:.3f} per cycle of {CLOCK_PORT} in the workload" if result["bench_edges"] else ""
    lines += [
        "",
        f"Register file clock pins: {result['pins']}, {energy} per edge",
        f"Active edges per cycle: {result['edges']:.3f} at {CORE_CLOCK_HZ / 1e9:g} GHz{bench}",
        f"Clock tree: {result['tree']} instances, as clocks.log lists the clock network",
        f"Allowance per macro from {shown(result['config'])}: {allowance}",
    ]
    print("\n".join(line.rstrip() for line in lines))

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("part\tmw\tpercent\n")
            for label, milliwatts, percent in rows:
                percent = "" if percent is None else f"{percent:.4f}"
                handle.write(f"{label}\t{milliwatts:.6f}\t{percent}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
