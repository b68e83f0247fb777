# Decoupling capacitance report

import argparse
import collections
import csv
import json
import math
import os
import re
import shutil
import subprocess
import sys
import textwrap
import tomllib

KIT = "ihp-sg13g2"
DEFAULT_POWER_CORNER = "typ_1p20V_25C"
MODEL_SECTIONS = {"typ": "mos_tt", "slow": "mos_ss", "fast": "mos_ff"}
POWER_PREFIXES = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
LOW_FREQUENCY_HZ = 1e6
SIMULATION_TIMEOUT_S = 120
OUTPUTS = ("decap_report.txt", "decap_cells.csv", "decap_levels.csv")


class ReportError(Exception):
    pass


def log(text):
    print(f"decap report: {text}", flush=True)


def kit_path(*parts):
    return os.path.join(os.environ["PDK_ROOT"], KIT, *parts)


def load_toml(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing sign-off configuration {path}")
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"cannot read {path}: {error}")


def power_corner(config_path):
    """The corner of the sign-off power check: power.corner if set, else the typical corner."""
    config = load_toml(config_path)
    includes = config.get("include", [])
    tables = [config] + [load_toml(name) for name in ([includes] if isinstance(includes, str) else includes)]
    named = [table["power"]["corner"] for table in tables if "corner" in table.get("power", {})]
    if named:
        return named[0], "power.corner"
    corners = [entry for table in tables for entry in table.get("corner", [])]
    if not corners:
        return DEFAULT_POWER_CORNER, "the kit's typical corner, sign-off's default"
    typical = [entry["name"] for entry in corners
               if entry.get("role", "typical" if entry["name"].startswith("typ") else "") == "typical"]
    if len(typical) != 1:
        raise ReportError(f"{config_path}: no single typical corner among its [[corner]] entries, and no power.corner")
    return typical[0], "the configuration's typical corner"


def read_liberty(path):
    """Supply, temperature and the leakage in W of every decap cell of a Liberty file."""
    if not os.path.isfile(path):
        raise ReportError(f"missing Liberty {path}")
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'\bleakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*([munpf]?)W\s*"?\s*;', text)
    volts = re.search(r"\bnom_voltage\s*:\s*([-0-9.eE+]+)\s*;", text)
    celsius = re.search(r"\bnom_temperature\s*:\s*([-0-9.eE+]+)\s*;", text)
    if not (unit and volts and celsius):
        raise ReportError(f"{path}: no leakage_power_unit, nom_voltage or nom_temperature")
    watts_per_unit = float(unit.group(1)) * POWER_PREFIXES[unit.group(2)]

    # Take each cell's own attributes up to the next cell group
    starts = list(re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text))
    leakage = {}
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end():end]
        if not re.search(r"\bis_decap_cell\s*:\s*true\b", body):
            continue
        value = re.search(r"\bcell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;", body)
        if not value:
            raise ReportError(f"{path}: decap cell {start.group(1)} has no cell_leakage_power")
        leakage[start.group(1)] = float(value.group(1)) * watts_per_unit
    if not leakage:
        raise ReportError(f"{path}: no cell with is_decap_cell")
    return float(volts.group(1)), float(celsius.group(1)), f"{unit.group(1)}{unit.group(2)}W", leakage


def read_corner(name):
    match = re.fullmatch(r"(typ|slow|fast)_\d+p\d+V_m?\d+C", name)
    if not match:
        raise ReportError(f"corner {name} is not named as the kit's standard-cell Liberty files end")
    liberty = kit_path("libs.ref", "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{name}.lib")
    volts, celsius, unit, leakage = read_liberty(liberty)
    log(f"{name}: {volts:g} V, {celsius:g} C, models {MODEL_SECTIONS[match.group(1)]}, "
        f"leakage unit {unit} from {liberty}")
    return {"name": name, "section": MODEL_SECTIONS[match.group(1)], "volts": volts, "celsius": celsius,
            "leakage": leakage}


def subckt_pins(netlist, cell):
    if not os.path.isfile(netlist):
        raise ReportError(f"missing cell netlist {netlist}")
    with open(netlist) as handle:
        match = re.search(rf"^\.subckt\s+{re.escape(cell)}\s+(.*)$", handle.read(), re.IGNORECASE | re.MULTILINE)
    if not match:
        raise ReportError(f"no subcircuit {cell} in {netlist}")
    pins = match.group(1).split()
    if sorted(pins) != ["VDD", "VSS"]:
        raise ReportError(f"{cell} in {netlist} has pins {' '.join(pins)}, not VDD and VSS")
    return pins


def simulate(cell, pins, corner, netlist, folder, core_hz):
    """Small-signal capacitance and DC current of one cell between VDD and VSS."""
    stem = f"{cell}_{corner['name']}"
    nodes = {"VDD": "vdd", "VSS": "0"}
    lines = [
        f"* {cell} between VDD and VSS at {corner['name']}",
        f".lib {kit_path('libs.tech', 'ngspice', 'models', 'cornerMOSlv.lib')} {corner['section']}",
        f".include {netlist}",
        f".temp {corner['celsius']:g}",
        f"vsupply vdd 0 dc {corner['volts']:g} ac 1",
        f"xdecap {' '.join(nodes[pin] for pin in pins)} {cell}",
        ".control",
        "op",
        "let leakage = -i(vsupply)",
        'echo "result leakage_a $&leakage"',
    ]
    for label, hertz in (("core", core_hz), ("low", LOW_FREQUENCY_HZ)):
        lines += [
            f"ac lin 1 {hertz:g} {hertz:g}",
            "let capacitance = imag(-i(vsupply)) / (2 * pi * real(frequency))",
            f'echo "result {label}_f $&capacitance"',
        ]
    lines += [".endc", ".end"]
    deck = os.path.join(folder, f"{stem}.cir")
    with open(deck, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Run beside the kit's .spiceinit, which loads the OSDI models
    environment = dict(os.environ, PDK=KIT)
    try:
        result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=SIMULATION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise ReportError(f"ngspice did not finish {deck} in {SIMULATION_TIMEOUT_S} s")
    output = result.stdout + result.stderr
    transcript = os.path.join(folder, f"{stem}.log")
    with open(transcript, "w") as handle:
        handle.write(output)
    errors = [line.strip() for line in output.splitlines() if re.match(r"\s*error", line, re.IGNORECASE)]
    if result.returncode != 0 or errors:
        detail = errors[0].rstrip(":") if errors else f"exit {result.returncode}"
        raise ReportError(f"ngspice failed on {deck} ({detail}), see {transcript}")
    values = dict(re.findall(r"^result (\w+) (\S+)\s*$", output, re.MULTILINE))
    try:
        figures = {key: float(values[key]) for key in ("leakage_a", "core_f", "low_f")}
    except (KeyError, ValueError):
        raise ReportError(f"ngspice gave no readable result in {deck}")
    if not all(math.isfinite(value) for value in figures.values()) or figures["core_f"] <= 0:
        raise ReportError(f"ngspice gave no positive capacitance for {cell} at {corner['name']}")
    return figures


def read_components(path):
    """Design name and the number of components of each master in a DEF."""
    if not os.path.isfile(path):
        raise ReportError(f"missing DEF {path}")
    design = declared = None
    counts = collections.Counter()
    statement = ""
    section = finished = False
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if not section:
                    if words[0] == "DESIGN" and len(words) > 1:
                        design = words[1]
                    elif words[0] == "COMPONENTS" and len(words) > 1:
                        declared = int(words[1])
                        section = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    finished = True
                    break
                statement += " " + line.strip()
                while ";" in statement:
                    head, statement = statement.split(";", 1)
                    tokens = head.split()
                    if len(tokens) < 3 or tokens[0] != "-":
                        raise ReportError(f"{path}: unreadable component '{head.strip()[:80]}'")
                    counts[tokens[2]] += 1
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if not finished or statement.strip():
        raise ReportError(f"{path}: no complete COMPONENTS section")
    if sum(counts.values()) != declared:
        raise ReportError(f"{path}: COMPONENTS declares {declared} and lists {sum(counts.values())}")
    return design, counts


def read_level(name, path, decaps):
    design, counts = read_components(path)
    if design != name:
        raise ReportError(f"{path} holds design {design}, not {name}")
    found = {cell: counts.get(cell, 0) for cell in decaps}
    summary = ", ".join(f"{count} {cell}" for cell, count in found.items())
    log(f"{name}: {sum(counts.values())} components in {path}, {summary}")
    if not any(found.values()):
        raise ReportError(f"{path} holds no decap cell ({', '.join(decaps)})")
    return found, counts


def read_power(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise ReportError(f"missing sign-off report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    value = report.get("figures", {}).get("power_mw") if isinstance(report, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not value > 0:
        raise ReportError(f"no positive power_mw figure in {path}")
    log(f"power {value:g} mW from {path}")
    return float(value)


def level_row(level, scope, counts, parts, power_w, corner, slow, cells, core_hz):
    """Figures of one row: counts is {cell: n}, parts a list of (counts, corner) for included partitions."""
    groups = [(counts, corner)] + parts
    total = {cell: sum(group[cell] for group, _ in groups) for cell in counts}
    capacitance = sum(group[cell] * cells[cell, where["name"]]["core_f"] for group, where in groups for cell in group)
    capacitance_slow = sum(group[cell] * cells[cell, slow["name"]]["core_f"] for group, _ in groups for cell in group)
    leakage = sum(group[cell] * where["leakage"][cell] for group, where in groups for cell in group)
    volts = corner["volts"]
    cycle_charge = power_w / (volts * core_hz)
    decap_charge = capacitance * volts
    return {
        "level": level, "scope": scope, "counts": total, "corner": corner["name"],
        "capacitance_pf": capacitance * 1e12, "capacitance_slow_pf": capacitance_slow * 1e12,
        "power_mw": power_w * 1e3, "volts": volts, "cycle_charge_pc": cycle_charge * 1e12,
        "decap_charge_pc": decap_charge * 1e12, "ratio": decap_charge / cycle_charge,
        "droop_mv": cycle_charge / capacitance * 1e3, "leakage_uw": leakage * 1e6,
    }


def text_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(item).rjust(width) for item, width in zip(line, widths)) for line in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def method_text(core_mhz, slow_name, power_corners, netlist):
    corners = " and ".join(sorted(set(power_corners)))
    paragraphs = [
        f"Each decap cell's transistor netlist is taken from the kit ({netlist}) and simulated in ngspice with "
        "the kit's low-voltage MOS models (cornerMOSlv.lib) and its .spiceinit. VSS is ground and VDD is a "
        "source at the corner's supply with a unit AC term, so the analysis is linearized at the bias. The "
        f"capacitance is Im(I) / (2 pi f V) at the core clock of {core_mhz:g} MHz, and again at "
        f"{LOW_FREQUENCY_HZ / 1e6:g} MHz to show whether it falls with frequency. The operating point gives the "
        "cell's DC current, for comparison with the Liberty leakage. The workload's corner is sign-off's power "
        f"corner ({corners}), and {slow_name} is the slow corner. A level's capacitance is the sum over its "
        "decap cells in the DEF, and the top's total adds that of each partition instance.",
        "The workload draws Q = P / (V f) in each core cycle, with P the sign-off run's power_mw, V the power "
        f"corner's supply and f = {core_mhz:g} MHz. For the top alone P is the top's figure less its partitions'. "
        "C V is the decaps' charge at the supply. Q / C is the droop if the decaps alone gave one cycle's charge, "
        "with the grid and the package cut off. It leaves out the capacitance of idle cells, wells and the grid, "
        "the supply's refill within the cycle and its inductance, so it is only an estimate of the decaps' weight "
        "and not a dynamic drop. Leakage is the Liberty's cell_leakage_power at the power corner times the count.",
    ]
    lines = []
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 100, break_on_hyphens=False, break_long_words=False) + [""]
    return lines[:-1]


def write_outputs(out, header_lines, cell_rows, level_rows, decaps):
    cell_header = ["cell", "corner", "supply_v", "temperature_c", "capacitance_ff", "capacitance_low_ff",
                   "leakage_simulated_pw", "leakage_liberty_pw"]
    level_header = (["level", "scope", "corner"] + [f"count_{cell}" for cell in decaps]
                    + ["capacitance_pf", "capacitance_slow_pf", "power_mw", "supply_v", "cycle_charge_pc",
                       "decap_charge_pc", "decap_to_cycle_charge", "droop_estimate_mv", "leakage_uw"])
    cell_lines = [[row["cell"], row["corner"], f"{row['volts']:.2f}", f"{row['celsius']:g}",
                   f"{row['core_f'] * 1e15:.3f}", f"{row['low_f'] * 1e15:.3f}",
                   f"{row['leakage_a'] * row['volts'] * 1e12:.2f}", f"{row['liberty_w'] * 1e12:.2f}"]
                  for row in cell_rows]
    level_lines = [[row["level"], row["scope"], row["corner"]] + [str(row["counts"][cell]) for cell in decaps]
                   + [f"{row['capacitance_pf']:.3f}", f"{row['capacitance_slow_pf']:.3f}", f"{row['power_mw']:.2f}",
                      f"{row['volts']:.2f}", f"{row['cycle_charge_pc']:.2f}", f"{row['decap_charge_pc']:.2f}",
                      f"{row['ratio']:.4f}", f"{row['droop_mv']:.1f}", f"{row['leakage_uw']:.3f}"]
                   for row in level_rows]

    with open(os.path.join(out, "decap_cells.csv"), "w", newline="") as handle:
        csv.writer(handle).writerows([cell_header] + cell_lines)
    with open(os.path.join(out, "decap_levels.csv"), "w", newline="") as handle:
        csv.writer(handle).writerows([level_header] + level_lines)
    text = header_lines + ["", "Decap cells between VDD and VSS", ""]
    text += text_table(cell_header, cell_lines)
    text += ["", "Levels", ""] + text_table(level_header, level_lines)
    with open(os.path.join(out, "decap_report.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    return text


def main():
    parser = argparse.ArgumentParser(description="Decap count, capacitance, charge per cycle and leakage of both levels")
    parser.add_argument("--part-def", default="build/flow/cns_part/final.def")
    parser.add_argument("--top-def", default="build/flow/cns_top/final.def")
    parser.add_argument("--part-run", default="build/signoff/cns_part", help="the partition's sign-off run folder")
    parser.add_argument("--top-run", default="build/signoff/cns_top", help="the top's sign-off run folder")
    parser.add_argument("--part-config", default="signoff/cns_part.toml")
    parser.add_argument("--top-config", default="signoff/cns_top.toml")
    parser.add_argument("--slow-corner", default="slow_1p08V_125C")
    parser.add_argument("--clock-mhz", type=float, required=True, help="the core clock of the design's constraints")
    parser.add_argument("--out", default="build/handoff/power/decap")
    args = parser.parse_args()
    if not os.environ.get("PDK_ROOT"):
        log("FAIL, PDK_ROOT is not set")
        sys.exit(1)

    # Clear the last tables, so that a failed run leaves none behind
    spice = os.path.join(args.out, "spice")
    os.makedirs(spice, exist_ok=True)
    for name in OUTPUTS:
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    problems = []

    def problem(text):
        problems.append(text)
        log(f"problem: {text}")

    def attempt(step, *arguments):
        try:
            return step(*arguments)
        except ReportError as error:
            problem(str(error))
            return None

    core_hz = args.clock_mhz * 1e6

    # Find the power corner of each level
    corner_names = {}
    for level, config in (("cns_part", args.part_config), ("cns_top", args.top_config)):
        found = attempt(power_corner, config)
        if found:
            corner_names[level] = found[0]
            log(f"{level}: power corner {found[0]}, {found[1]} in {config}")

    # Read the kit's Liberty of each corner
    corners = {}
    for name in sorted(set(corner_names.values()) | {args.slow_corner}):
        corner = attempt(read_corner, name)
        if corner:
            corners[name] = corner
    decaps = sorted(set().union(*(corner["leakage"] for corner in corners.values()))) if corners else []

    # Simulate each decap cell at each corner
    netlist = kit_path("libs.ref", "sg13g2_stdcell", "spice", "sg13g2_stdcell.spice")
    spiceinit = kit_path("libs.tech", "ngspice", ".spiceinit")
    cells = {}
    if decaps:
        if not shutil.which("ngspice"):
            problem("ngspice is not on PATH")
        elif not os.path.isfile(spiceinit):
            problem(f"missing {spiceinit}")
        else:
            shutil.copy(spiceinit, os.path.join(spice, ".spiceinit"))
            for cell in decaps:
                pins = attempt(subckt_pins, netlist, cell)
                if not pins:
                    continue
                for name, corner in corners.items():
                    if cell not in corner["leakage"]:
                        problem(f"{cell} is not a decap cell at {name}")
                        continue
                    figures = attempt(simulate, cell, pins, corner, netlist, spice, core_hz)
                    if figures:
                        figures.update(cell=cell, corner=name, volts=corner["volts"], celsius=corner["celsius"],
                                       liberty_w=corner["leakage"][cell])
                        cells[cell, name] = figures
                        log(f"{cell} at {name}: {figures['core_f'] * 1e15:.3f} fF at {args.clock_mhz:g} MHz, "
                            f"{figures['low_f'] * 1e15:.3f} fF at {LOW_FREQUENCY_HZ / 1e6:g} MHz, "
                            f"{figures['leakage_a'] * corner['volts'] * 1e12:.2f} pW simulated against "
                            f"{corner['leakage'][cell] * 1e12:.2f} pW in the Liberty")

    # Count the decap cells of each level and read its power
    part_cells = attempt(read_level, "cns_part", args.part_def, decaps) if decaps else None
    top_cells = attempt(read_level, "cns_top", args.top_def, decaps) if decaps else None
    part_power = attempt(read_power, args.part_run)
    top_power = attempt(read_power, args.top_run)
    partitions = 0
    if top_cells:
        partitions = top_cells[1].get("cns_part", 0)
        log(f"cns_top: {partitions} instances of cns_part")
        if not partitions:
            problem(f"{args.top_def} holds no instance of cns_part")
    if part_power and top_power and top_power <= partitions * part_power:
        problem(
            f"the top's power {top_power:g} mW is not above its {partitions} partitions' {partitions * part_power:g} mW")

    if problems:
        log(f"FAIL, {len(problems)} problems, no tables written")
        sys.exit(1)

    # Build the rows: one partition, the top alone, the top with its partitions
    slow = corners[args.slow_corner]
    part_corner = corners[corner_names["cns_part"]]
    top_corner = corners[corner_names["cns_top"]]
    rows = [
        level_row("cns_part", "one partition", part_cells[0], [], part_power * 1e-3, part_corner, slow, cells,
                  core_hz),
        level_row("cns_top", "own cells", top_cells[0], [], (top_power - partitions * part_power) * 1e-3,
                  top_corner, slow, cells, core_hz),
        level_row("cns_top", f"with {partitions} partitions", top_cells[0], [(part_cells[0], part_corner)] * partitions,
                  top_power * 1e-3, top_corner, slow, cells, core_hz),
    ]
    header = ["Decoupling capacitance, charge per cycle and decap leakage", "",
              f"partition: {args.part_def}, run {args.part_run}",
              f"top: {args.top_def}, run {args.top_run}", ""]
    header += method_text(args.clock_mhz, args.slow_corner, corner_names.values(),
                          os.path.relpath(netlist, os.environ["PDK_ROOT"]))
    text = write_outputs(args.out, header, [cells[key] for key in sorted(cells)], rows, decaps)
    for line in text[len(header):]:
        print(line)
    log(f"done, tables in {args.out}")


if __name__ == "__main__":
    main()
