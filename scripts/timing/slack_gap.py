# Flow and sign-off slack gap

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
import time
import tomllib

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = f"{FLOW_HOME}/platforms/ihp-sg13g2"
SRAM = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram"
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
RULES = os.environ.get("RCX_RULES", f"{PLATFORM}/rcx_patterns.rules")
RC_SCRIPT = os.environ.get("RC_SCRIPT", f"{PLATFORM}/setRC.tcl")
SCRIPT = "scripts/timing/slack_gap.tcl"
TIMEOUT = 1800

# Kit files of each corner, and the side that sign-off judges there
CORNERS = {
    "slow": {"signoff": "slow_1p08V_125C", "cells": "slow_1p08V_125C", "macros": "slow_1p08V_125C", "side": "max"},
    "fast": {"signoff": "fast_1p32V_m40C", "cells": "fast_1p32V_m40C", "macros": "fast_1p32V_m55C", "side": "min"},
}
NOMINAL = "typ_1p20V_25C"
FIGURE = {"max": "setup", "min": "hold"}

# A stage is at its limit when its slew or load reaches this share of the
# limit that the flow repairs against.
LIMIT_SHARE = 0.8
LIMIT_COUNT = 50000
AGREEMENT = 0.030


def log(text):
    print(text, flush=True)


class Failure(Exception):
    pass


def need(path):
    if not os.path.exists(path):
        raise Failure(f"missing input {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Levels, modes and files

def level_setup(level, flow, signoff):
    """Modes, libraries, layout and runs of one level, from its configuration."""
    with open(need(f"signoff/{level}.toml"), "rb") as handle:
        config = tomllib.load(handle)
    with open(need(config["design"])) as handle:
        design = json.load(handle)
    run = f"{signoff}/{level}"
    setup = {
        "level": level,
        "run": run,
        "modes": {mode["name"]: [os.path.abspath(need(sdc)) for sdc in mode["sdc"]] for mode in config["mode"]},
        "flow_sdc": [os.path.abspath(need(design["flow"]["sdc"][0]))],
        "def": need(f"{flow}/{level}/final.def"),
        "odb": need(f"{flow}/{level}/final.odb"),
        "lefs": [need(f"{PLATFORM}/lef/sg13g2_tech.lef"), need(f"{PLATFORM}/lef/sg13g2_stdcell.lef")]
        + [need(f"{SRAM}/lef/{macro}.lef") for macro in MACROS],
        "libs": {},
        "report": need(f"{run}/report.json"),
        "spef": {},
    }
    views = [macro for macro in config.get("macro", []) if "lib" in macro]
    for view in views:
        setup["lefs"].append(need(view["lef"].replace("build/flow", flow, 1)))
    for corner, kit in CORNERS.items():
        libs = [f"{PLATFORM}/lib/sg13g2_stdcell_{kit['cells']}.lib"]
        libs += [f"{SRAM}/lib/{macro}_{kit['macros']}.lib" for macro in MACROS]
        libs += [view["lib"][corner].replace("build/flow", flow, 1) for view in views]
        setup["libs"][corner] = [need(lib) for lib in libs]
    for corner in [kit["signoff"] for kit in CORNERS.values()] + [NOMINAL]:
        setup["spef"][corner] = need(f"{run}/parasitics/{corner}.spef")

    # Check that the run timed this layout
    with open(setup["report"]) as handle:
        report = json.load(handle)
    recorded = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(f"{level}/final.def")]
    if len(recorded) != 1:
        raise Failure(f"{setup['report']} records no final.def of {level}")
    if recorded[0] != sha256(setup["def"]):
        raise Failure(f"{run} timed another layout than {setup['def']}")
    setup["figures"] = report["figures"]
    return setup


# SPEF files

def spef_unit(path):
    """Capacitance unit in pF and path divider from a SPEF header."""
    unit = divider = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[name.upper()]
            elif line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    if unit is None or divider != "/":
        raise Failure(f"{path}: no C_UNIT, or a divider other than /")
    return unit


def spef_nets(path):
    """{net: [capacitance fF, coupling fF, resistance ohm]} of a SPEF file."""
    names = {}
    nets = {}
    unit = spef_unit(path) * 1e3
    ohms = 1.0
    section = net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*R_UNIT"):
                value, name = line.split()[1:3]
                ohms = float(value) * {"OHM": 1.0, "KOHM": 1e3}[name.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                index, total = line.split()[1:3]
                net = names.get(index, index).replace("\\", "")
                nets[net] = [float(total) * unit, 0.0, 0.0]
                section = "net"
            elif section == "map" and re.match(r"\*\d+\s", line):
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    nets[net][1] += float(fields[3]) * unit
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[net][2] += float(fields[3]) * ohms
    if not nets:
        raise Failure(f"{path}: no nets")
    return nets


def write_scaled(source, target, factor, kept=()):
    """A copy of a SPEF with its capacitance unit times factor, and the nets
    named in kept at their own values."""
    kept = set(kept)
    names = {}
    section = None
    scale = 1.0
    done = 0
    with open(source) as handle, open(target + ".new", "w") as out:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                line = f"*C_UNIT {float(value) * factor:.6g} {name}\n"
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"\*\d+\s", line):
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                fields = line.split()
                scale = 1.0 / factor if names.get(fields[1], fields[1]) in kept else 1.0
                done += scale != 1.0
                if scale != 1.0:
                    fields[2] = f"{float(fields[2]) * scale:.6g}"
                    line = " ".join(fields) + "\n"
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = "net"
            elif section == "cap" and scale != 1.0:
                fields = line.split()
                if len(fields) in (3, 4):
                    fields[-1] = f"{float(fields[-1]) * scale:.6g}"
                    line = " ".join(fields) + "\n"
            out.write(line)
    if done != len(kept):
        raise Failure(f"{target}: {len(kept) - done} of {len(kept)} kept nets are not in {source}")
    os.replace(target + ".new", target)
    return target


def quantiles(values):
    values = sorted(values)
    return [values[round(share * (len(values) - 1))] for share in (0.05, 0.5, 0.95)]


def compare_spefs(level, flow_spef, setup):
    """Totals and per-net ratios of the flow's and sign-off's extraction."""
    flow = spef_nets(flow_spef)
    nominal = spef_nets(setup["spef"][NOMINAL])
    common = set(flow) & set(nominal)
    if len(common) < 0.99 * max(len(flow), len(nominal)):
        raise Failure(f"{level}: the flow's and sign-off's SPEF share only {len(common)} nets")
    lines = [f"{level}: {len(flow)} nets in the flow's SPEF, {len(nominal)} in sign-off's, {len(common)} in both"]
    total = {name: sum(nets[net][0] for net in common) for name, nets in (("flow", flow), ("signoff", nominal))}
    coupling = sum(nominal[net][1] for net in common)
    ohms = {name: sum(nets[net][2] for net in common) for name, nets in (("flow", flow), ("signoff", nominal))}
    lines.append(f"{level}: nominal capacitance {total['flow'] / 1e3:.2f} pF in the flow, "
                 f"{total['signoff'] / 1e3:.2f} pF in sign-off ({total['signoff'] / total['flow']:.3f}), "
                 f"of which {coupling / 1e3:.2f} pF coupling")
    lines.append(f"{level}: resistance {ohms['flow'] / 1e6:.3f} Mohm in the flow, {ohms['signoff'] / 1e6:.3f} Mohm "
                 f"in sign-off ({ohms['signoff'] / ohms['flow']:.2f})")
    large = [net for net in common if flow[net][0] > 1.0]
    low, middle, high = quantiles([nominal[net][0] / flow[net][0] for net in large])
    lines.append(f"{level}: capacitance per net over 1 fF, sign-off over flow: {low:.3f}, {middle:.3f}, {high:.3f} "
                 f"(5%, median, 95%; {len(large)} nets)")
    wired = [net for net in common if flow[net][2] > 50.0]
    low, middle, high = quantiles([nominal[net][2] / flow[net][2] for net in wired])
    lines.append(f"{level}: resistance per net over 50 ohm, sign-off over flow: {low:.2f}, {middle:.2f}, {high:.2f} "
                 f"({len(wired)} nets)")
    for corner, kit in CORNERS.items():
        factor = spef_unit(setup["spef"][kit["signoff"]]) / spef_unit(setup["spef"][NOMINAL])
        lines.append(f"{level}: sign-off's {corner} SPEF holds the nominal extraction with capacitance times {factor:.3f}")
    return lines


def same_extraction(level, spef, reference):
    """How far an extraction of this script's lies from sign-off's nominal one."""
    ours = spef_nets(spef)
    theirs = spef_nets(reference)
    if set(ours) != set(theirs):
        raise Failure(f"{level}: {spef} and {reference} name different nets")
    farads = max(abs(ours[net][0] - theirs[net][0]) for net in ours)
    ohms = max(abs(ours[net][2] - theirs[net][2]) for net in ours)
    return (f"{level}: OpenROAD's extraction of the flow's final.def lies within {farads:.2g} fF and {ohms:.2g} ohm "
            f"of sign-off's nominal one on every net")


# Sessions

def run_session(name, tool, out, environment):
    """One timer session; its records, or a failure with the log's path."""
    os.makedirs(out, exist_ok=True)
    result = f"{out}/{name}.tsv"
    logfile = f"{out}/{name}.log"
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, GAP_ROOT=os.getcwd(), GAP_OUT=os.path.abspath(result), **environment)
    command = shlex.split(tool) + [os.path.abspath(SCRIPT)]
    start = time.time()
    with open(logfile, "w") as handle:
        try:
            returncode = subprocess.run(command, cwd=out, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{name}: no result after {TIMEOUT} s, see {logfile}")
    if returncode != 0 or not os.path.exists(result):
        with open(logfile) as handle:
            failed = [line.strip() for line in handle if line.startswith("gap: FAIL") or "Error" in line]
        raise Failure(f"{name}: exit {returncode}, {failed[-1] if failed else 'no result'}, see {logfile}")
    records = [line.rstrip("\n").split("\t") for line in open(result)]
    if records[-1] != ["done"]:
        raise Failure(f"{name}: {result} is cut short")
    annotation = [record for record in records if record[0] == "annotation"]
    if annotation and (int(annotation[0][1]) or int(annotation[0][2])):
        raise Failure(f"{name}: {annotation[0][1]} drivers unannotated and {annotation[0][2]} partially")
    log(f"slack-gap: {name} done in {time.time() - start:.0f} s")
    return records


def run_all(jobs, threads):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        running = {pool.submit(run_session, *job[1:]): job[0] for job in jobs}
        for future in concurrent.futures.as_completed(running):
            results[running[future]] = future.result()
    return results


def endpoint_slacks(records, side):
    return {record[3]: float(record[2]) for record in records
            if record[0] in ("end", "worst_end") and record[1] == side}


def untimed(records, side):
    return sum(int(record[2]) for record in records if record[0] == "untimed" and record[1] == side)


def worst(records, side, corner="all"):
    found = [float(record[3]) for record in records if record[0] == "worst" and record[1] == side and record[2] == corner]
    if len(found) != 1:
        raise Failure(f"no worst {side} slack at {corner}")
    return found[0]


def write_list(path, names):
    with open(path, "w") as handle:
        handle.write("\n".join(sorted(names)) + "\n")
    return os.path.abspath(path)


def timer_environment(setup, corner, spef, sdc, mode):
    kit = CORNERS[corner]
    variables = []
    if mode != "flow":
        variables = ["SIGNOFF_CORNER", kit["signoff"], "SIGNOFF_ROLE", corner, "SIGNOFF_MODE", mode]
    return {"GAP_TASK": "time", "GAP_DESIGN": os.path.abspath(setup["def"]),
            "GAP_LEFS": " ".join(os.path.abspath(lef) for lef in setup["lefs"]),
            "GAP_LIBS": " ".join(os.path.abspath(lib) for lib in setup["libs"][corner]),
            "GAP_SPEF": os.path.abspath(spef), "GAP_SDC": " ".join(sdc), "GAP_VARS": " ".join(variables),
            "GAP_COUNT": "0"}


# Slew-bound stages

def limit_table(records):
    """{pin: largest share of a slew or load limit} from a flow-constraint session."""
    shares = {}
    for kind in ("slew", "capacitance"):
        listed = [record for record in records if record[0] == "limit" and record[1] == kind]
        if not listed:
            raise Failure(f"no {kind} limit checks listed")
        slacks = [float(record[3]) - float(record[4]) for record in listed]
        largest = max(float(record[3]) for record in listed)
        if len(listed) >= LIMIT_COUNT and max(slacks) < (1 - LIMIT_SHARE) * largest:
            raise Failure(f"the {kind} limit list ends at a slack of {max(slacks):.4f}, short of some pins at "
                          f"{LIMIT_SHARE:.0%} of their limit")
        for record in listed:
            if float(record[3]) > 0:
                shares[record[2]] = max(shares.get(record[2], 0.0), float(record[4]) / float(record[3]))
    return shares


def bound_stages(records, side, shares):
    """Endpoints whose path has a stage at a limit, those stages' nets, and
    the largest share of a limit on any path."""
    endpoints = set()
    nets = set()
    largest = 0.0
    for record in records:
        if record[0] != "stage" or record[1] != side:
            continue
        share = shares.get(record[3], 0.0)
        largest = max(largest, share)
        if share >= LIMIT_SHARE:
            endpoints.add(record[2])
            nets.add(record[4].replace("\\", ""))
    return endpoints, nets, largest


# The gap

def minimum(slacks, names):
    found = [slacks[name] for name in names if name in slacks]
    return min(found) if found else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow", help="the flow's run folder")
    parser.add_argument("--signoff", default="build/signoff", help="folder of both levels' sign-off runs")
    parser.add_argument("--out", default="build/slack_gap")
    parser.add_argument("--levels", default="cns_part,cns_top")
    parser.add_argument("--timer", default="openroad -no_splash -no_init -exit -threads 1")
    parser.add_argument("--pnr", required=True, help="the place-and-route tool's command line, one thread")
    parser.add_argument("--threads", type=int, default=4, help="sessions at once")
    parser.add_argument("--count", type=int, default=200, help="worst endpoints of each sign-off mode")
    args = parser.parse_args()

    try:
        table, notes = gap(args)
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        log(f"slack-gap: FAIL, {error}")
        sys.exit(1)
    with open(f"{args.out}/summary.txt", "w") as handle:
        handle.write("\n".join(notes + [""] + table) + "\n")
    log("")
    for line in notes + [""] + table:
        log(line)
    log(f"slack-gap: PASS, table in {args.out}/summary.txt")


def gap(args):
    # Check the inputs
    levels = args.levels.split(",")
    setups = {}
    for level in levels:
        setups[level] = level_setup(level, args.flow, args.signoff)
        log(f"slack-gap: {level}: modes {', '.join(setups[level]['modes'])}, run {setups[level]['run']}")
    need(SCRIPT)
    need(RULES)
    need(RC_SCRIPT)
    os.makedirs(args.out, exist_ok=True)
    notes = []

    # Time sign-off's extraction under each mode's constraints
    jobs = []
    for level, setup in setups.items():
        for mode, sdc in setup["modes"].items():
            for corner, kit in CORNERS.items():
                environment = timer_environment(setup, corner, setup["spef"][kit["signoff"]], sdc, mode)
                environment["GAP_COUNT"] = str(args.count)
                jobs.append(((level, "signoff", mode, corner), f"signoff_{mode}_{corner}", args.timer,
                             f"{args.out}/{level}", environment))
    log(f"slack-gap: {len(jobs)} sessions on sign-off's extraction, {args.threads} at once")
    signoff = run_all(jobs, args.threads)
    ends = {}
    for (level, _, mode, corner), records in signoff.items():
        side = CORNERS[corner]["side"]
        ends[level, mode, corner] = [record[3] for record in records if record[0] == "worst_end" and record[1] == side]
        if len(ends[level, mode, corner]) < args.count:
            raise Failure(f"{level} {mode} {corner}: {len(ends[level, mode, corner])} {side} endpoints listed")
        figure = setups[level]["figures"].get(f"{FIGURE[side]}_slack_{mode}_{CORNERS[corner]['signoff']}_ns")
        if figure is None:
            raise Failure(f"{setups[level]['report']} has no {FIGURE[side]} slack of {mode} at {corner}")
        here = worst(records, side)
        if abs(here - figure) > 0.001:
            raise Failure(f"{level} {mode} {corner}: {here:.4f} ns here against sign-off's {figure:.4f} ns")
        notes.append(f"{level} {mode} {corner}: sign-off's extraction read here {here:.4f} ns {FIGURE[side]}, "
                     f"sign-off {figure:.4f} ns")
    union = {}
    for (level, mode, corner), names in ends.items():
        union.setdefault((level, corner), set()).update(names)

    # Extract and time as the flow does, and write its SPEF
    factors = {}
    for level, setup in setups.items():
        os.makedirs(f"{args.out}/{level}", exist_ok=True)
        for corner, kit in CORNERS.items():
            factors[level, corner] = spef_unit(setup["spef"][kit["signoff"]]) / spef_unit(setup["spef"][NOMINAL])
            for mode in setup["modes"]:
                write_list(f"{args.out}/{level}/ends_{mode}_{corner}.txt", ends[level, mode, corner])
    jobs = []
    flow_spef = {}
    for level, setup in setups.items():
        folder = f"{args.out}/{level}"
        flow_spef[level] = f"{folder}/flow_nominal.spef"
        environment = {
            "GAP_TASK": "flow", "GAP_DESIGN": os.path.abspath(setup["odb"]), "GAP_CORNERS": " ".join(CORNERS),
            "GAP_LIBS": " ".join("{" + " ".join(os.path.abspath(lib) for lib in setup["libs"][corner]) + "}"
                                 for corner in CORNERS),
            "GAP_SDC": " ".join(setup["flow_sdc"]), "GAP_VARS": "", "GAP_COUNT": "0",
            "GAP_RULES": os.path.abspath(RULES), "GAP_RC_SCRIPT": os.path.abspath(RC_SCRIPT),
            "GAP_WRITE_SPEF": os.path.abspath(flow_spef[level]),
        }
        for corner, kit in CORNERS.items():
            side = kit["side"].upper()
            environment[f"GAP_{side}_ENDS"] = write_list(f"{folder}/ends_{corner}.txt", union[level, corner])
            environment[f"GAP_{side}_CORNER"] = corner
        jobs.append(((level, "flow"), "flow", args.pnr, folder, environment))
        for mode, sdc in [("flow", setup["flow_sdc"])] + list(setup["modes"].items()):
            proposal = dict(environment, GAP_TASK="proposal", GAP_SDC=" ".join(sdc),
                            GAP_TECH_LEF=os.path.abspath(setup["lefs"][0]),
                            GAP_FACTORS=" ".join(f"{factors[level, corner]:.6g}" for corner in CORNERS))
            for corner, kit in CORNERS.items():
                name = "" if mode == "flow" else f"_{mode}"
                proposal[f"GAP_{kit['side'].upper()}_ENDS"] = os.path.abspath(f"{folder}/ends{name}_{corner}.txt")
            jobs.append(((level, "proposal", mode), f"proposal_{mode}", args.pnr, folder, proposal))
        extract = {"GAP_TASK": "extract", "GAP_DESIGN": os.path.abspath(setup["def"]),
                   "GAP_LEFS": " ".join(os.path.abspath(lef) for lef in setup["lefs"]), "GAP_LIBS": "",
                   "GAP_SDC": "", "GAP_RULES": os.path.abspath(RULES),
                   "GAP_WRITE_SPEF": os.path.abspath(f"{folder}/extract_nominal.spef")}
        jobs.append(((level, "extract"), "extract", args.timer, folder, extract))
    log(f"slack-gap: {len(jobs)} sessions that extract, {args.threads} at once")
    flow = run_all(jobs, args.threads)
    for level, setup in setups.items():
        notes += compare_spefs(level, flow_spef[level], setup)
        notes.append(same_extraction(level, f"{args.out}/{level}/extract_nominal.spef", setup["spef"][NOMINAL]))

    # Scale the flow's extraction as sign-off scales its own
    for level, setup in setups.items():
        for corner, kit in CORNERS.items():
            write_scaled(flow_spef[level], f"{args.out}/{level}/flow_{corner}.spef", factors[level, corner])

    # Time the flow's extraction under the flow's and each mode's constraints
    jobs = []
    for level, setup in setups.items():
        folder = f"{args.out}/{level}"
        for corner, kit in CORNERS.items():
            side = kit["side"].upper()
            listed = os.path.abspath(f"{folder}/ends_{corner}.txt")
            environment = timer_environment(setup, corner, flow_spef[level], setup["flow_sdc"], "flow")
            environment[f"GAP_{side}_ENDS"] = listed
            jobs.append(((level, "pnr", "flow", corner), f"pnr_flow_{corner}", args.pnr, folder, environment))
            environment = dict(environment, GAP_LIMITS=str(LIMIT_COUNT))
            jobs.append(((level, "timer", "flow", corner), f"timer_flow_{corner}", args.timer, folder, environment))
            environment = timer_environment(setup, corner, setup["spef"][kit["signoff"]], setup["flow_sdc"], "flow")
            environment[f"GAP_{side}_ENDS"] = listed
            jobs.append(((level, "signoff_flow", corner), f"signoff_flow_{corner}", args.timer, folder, environment))
            for mode, sdc in setup["modes"].items():
                listed = os.path.abspath(f"{folder}/ends_{mode}_{corner}.txt")
                for name, spef in (("nominal", flow_spef[level]), ("scaled", f"{folder}/flow_{corner}.spef"),
                                   ("signoff_nominal", setup["spef"][NOMINAL]),
                                   ("proposal_timer", f"{folder}/proposal_{mode}_{corner}.spef")):
                    environment = timer_environment(setup, corner, spef, sdc, mode)
                    environment[f"GAP_{side}_ENDS"] = listed
                    environment["GAP_PATHS"] = "1" if name == "nominal" else "0"
                    jobs.append(((level, name, mode, corner), f"{name}_{mode}_{corner}", args.timer, folder,
                                 environment))
        for mode, sdc in [("flow", setup["flow_sdc"])] + list(setup["modes"].items()):
            proposal = {
                "GAP_TASK": "proposal", "GAP_DESIGN": os.path.abspath(setup["odb"]),
                "GAP_CORNERS": " ".join(CORNERS),
                "GAP_LIBS": " ".join("{" + " ".join(os.path.abspath(lib) for lib in setup["libs"][corner]) + "}"
                                     for corner in CORNERS),
                "GAP_SDC": " ".join(sdc), "GAP_VARS": "", "GAP_COUNT": "0",
                "GAP_RC_SCRIPT": os.path.abspath(RC_SCRIPT),
                "GAP_NOMINAL_SPEF": os.path.abspath(f"{folder}/extract_nominal.spef"),
                "GAP_FACTORS": " ".join(f"{factors[level, corner]:.6g}" for corner in CORNERS),
            }
            for corner, kit in CORNERS.items():
                name = "" if mode == "flow" else f"_{mode}"
                proposal[f"GAP_{kit['side'].upper()}_ENDS"] = os.path.abspath(f"{folder}/ends{name}_{corner}.txt")
                proposal[f"GAP_{kit['side'].upper()}_CORNER"] = corner
            jobs.append(((level, "extracted", mode), f"extracted_{mode}", args.pnr, folder, proposal))
    log(f"slack-gap: {len(jobs)} sessions on the flow's extraction, {args.threads} at once")
    timed = run_all(jobs, args.threads)

    # Keep the stages at a limit unscaled
    jobs = []
    bound = {}
    for level, setup in setups.items():
        folder = f"{args.out}/{level}"
        for corner, kit in CORNERS.items():
            side = kit["side"]
            shares = limit_table(timed[level, "timer", "flow", corner])
            for mode, sdc in setup["modes"].items():
                endpoints, nets, largest = bound_stages(timed[level, "nominal", mode, corner], side, shares)
                bound[level, mode, corner] = endpoints, nets, largest
                spef = write_scaled(flow_spef[level], f"{folder}/flow_{corner}_{mode}_bound.spef",
                                    factors[level, corner], nets)
                environment = timer_environment(setup, corner, spef, sdc, mode)
                environment[f"GAP_{side.upper()}_ENDS"] = os.path.abspath(f"{folder}/ends_{mode}_{corner}.txt")
                jobs.append(((level, "bound", mode, corner), f"bound_{mode}_{corner}", args.timer, folder,
                             environment))
    log(f"slack-gap: {len(jobs)} sessions with the stages at a limit unscaled")
    timed.update(run_all(jobs, args.threads))

    # Tool check on the same SPEF and constraints
    notes.append("")
    for level, setup in setups.items():
        for corner, kit in CORNERS.items():
            side = kit["side"]
            inside = worst(flow[level, "flow"], side, corner)
            pnr = worst(timed[level, "pnr", "flow", corner], side)
            timer = worst(timed[level, "timer", "flow", corner], side)
            notes.append(f"{level} {corner} flow constraints: worst {FIGURE[side]} {inside:.4f} ns in the flow's "
                         f"session, {pnr:.4f} on its SPEF in the place-and-route tool, {timer:.4f} in OpenROAD")
            pairs = (("the flow's session", flow[level, "flow"], "its SPEF", timed[level, "pnr", "flow", corner]),
                     ("the place-and-route tool", timed[level, "pnr", "flow", corner], "OpenROAD",
                      timed[level, "timer", "flow", corner]))
            for first_name, first, second_name, second in pairs:
                first, second = endpoint_slacks(first, side), endpoint_slacks(second, side)
                apart = sorted((first[name] - second[name], name) for name in set(first) & set(second))
                if not apart:
                    raise Failure(f"{level} {corner}: no endpoint timed in both {first_name} and {second_name}")
                notes.append(f"{level} {corner}   {first_name} less {second_name} on {len(apart)} endpoints: "
                             f"{apart[0][0] * 1e3:.1f} ps at {apart[0][1]} to {apart[-1][0] * 1e3:.1f} ps at "
                             f"{apart[-1][1]}")

    # Split the gap on each mode's worst endpoints
    header = (f"{'level':9} {'mode':6} {'corner':7} {'flow':>8} {'tool':>7} {'mode':>7} {'scale':>7} "
              f"{'bound':>7} {'vias':>7} {'extract':>7} {'signoff':>8} {'gap':>7}  {'endpoints at a limit':>10}")
    table = ["Gap by cause on the worst endpoints of each sign-off mode (ns; setup at slow, hold at fast)",
             header, "-" * len(header)]
    summary = []
    for level, setup in setups.items():
        for mode in setup["modes"]:
            for corner, kit in CORNERS.items():
                side = kit["side"]
                names = ends[level, mode, corner]
                values = {
                    "flow": minimum(endpoint_slacks(flow[level, "flow"], side), names),
                    "timer": minimum(endpoint_slacks(timed[level, "timer", "flow", corner], side), names),
                    "nominal": minimum(endpoint_slacks(timed[level, "nominal", mode, corner], side), names),
                    "bound": minimum(endpoint_slacks(timed[level, "bound", mode, corner], side), names),
                    "scaled": minimum(endpoint_slacks(timed[level, "scaled", mode, corner], side), names),
                    "vias": minimum(endpoint_slacks(timed[level, "proposal_timer", mode, corner], side), names),
                    "signoff": minimum(endpoint_slacks(signoff[level, "signoff", mode, corner], side), names),
                    "signoff_nominal": minimum(endpoint_slacks(timed[level, "signoff_nominal", mode, corner], side),
                                               names),
                }
                parts = {
                    "tool": values["timer"] - values["flow"],
                    "mode": values["nominal"] - values["timer"],
                    "scale": values["bound"] - values["nominal"],
                    "bound": values["scaled"] - values["bound"],
                    "vias": values["vias"] - values["scaled"],
                    "extract": values["signoff"] - values["vias"],
                }
                missing = untimed(flow[level, "flow"], side)
                endpoints, nets, largest = bound[level, mode, corner]
                table.append(f"{level:9} {mode:6} {corner:7} {values['flow']:8.4f} {parts['tool']:7.4f} "
                             f"{parts['mode']:7.4f} {parts['scale']:7.4f} {parts['bound']:7.4f} "
                             f"{parts['vias']:7.4f} {parts['extract']:7.4f} {values['signoff']:8.4f} "
                             f"{values['signoff'] - values['flow']:7.4f}  {len(endpoints):10d}")
                nominal = endpoint_slacks(timed[level, "nominal", mode, corner], side)
                scaled = endpoint_slacks(timed[level, "scaled", mode, corner], side)
                loss = {name: scaled[name] - nominal[name] for name in names if name in nominal and name in scaled}
                inside = [loss[name] for name in endpoints if name in loss]
                outside = [loss[name] for name in loss if name not in endpoints]
                summary.append({"level": level, "mode": mode, "corner": corner, "values": values, "parts": parts,
                                "bound_endpoints": len(endpoints), "bound_nets": len(nets),
                                "largest_share": largest,
                                "flow_untimed": missing,
                                "scale_loss_bound": [min(inside, default=float("nan")),
                                                     statistics.median(inside) if inside else float("nan")],
                                "scale_loss_other": [min(outside, default=float("nan")),
                                                     statistics.median(outside) if outside else float("nan")],
                                "factor": factors[level, corner]})
    table.append("")
    table.append("The merged mode on sign-off's extraction (ns, on each mode's worst endpoints)")
    for row in summary:
        level, mode, corner = row["level"], row["mode"], row["corner"]
        side = CORNERS[corner]["side"]
        merged = minimum(endpoint_slacks(timed[level, "signoff_flow", corner], side), ends[level, mode, corner])
        table.append(f"{level:9} {mode:6} {corner:7} flow constraints {merged:8.4f}, the mode's "
                     f"{row['values']['signoff']:8.4f}, mode part {row['values']['signoff'] - merged:7.4f}")
    table.append("")
    table.append("The same on sign-off's worst endpoint of each mode (ns)")
    table.append(header.replace("endpoints at a limit", "endpoint"))
    table.append("-" * len(header))
    for row in summary:
        level, mode, corner = row["level"], row["mode"], row["corner"]
        side = CORNERS[corner]["side"]
        name = ends[level, mode, corner][0]
        steps = [endpoint_slacks(records, side).get(name, float("nan")) for records in (
            flow[level, "flow"], timed[level, "timer", "flow", corner], timed[level, "nominal", mode, corner],
            timed[level, "bound", mode, corner], timed[level, "scaled", mode, corner],
            timed[level, "proposal_timer", mode, corner], signoff[level, "signoff", mode, corner])]
        parts = [after - before for before, after in zip(steps, steps[1:])]
        table.append(f"{level:9} {mode:6} {corner:7} {steps[0]:8.4f} " + " ".join(f"{part:7.4f}" for part in parts)
                     + f" {steps[-1]:8.4f} {steps[-1] - steps[0]:7.4f}  {name}")
    table.append("")
    table.append("flow: the router's extraction at nominal capacitance, in a two-corner session like the eco stage's; "
                 "tool: OpenROAD on that SPEF and the flow's constraints; mode: each mode's "
                 "constraints; scale: capacitance times sign-off's factor except on stages at a limit; bound: those "
                 "stages scaled too; vias: the technology LEF's cut resistance in place of the RC script's; extract: "
                 "sign-off's extractor in place of the flow's.")
    table.append("")
    table.append(f"Scaling loss per endpoint (ns, worst and median), endpoints with a stage at {LIMIT_SHARE:.0%} of "
                 f"the flow's slew or load limit against the rest")
    for row in summary:
        table.append(f"{row['level']:9} {row['mode']:6} {row['corner']:7} factor {row['factor']:.2f}: "
                     f"{row['bound_endpoints']:3d} endpoints on {row['bound_nets']:3d} nets at a limit "
                     f"{row['scale_loss_bound'][0]:7.4f} {row['scale_loss_bound'][1]:7.4f}, others "
                     f"{row['scale_loss_other'][0]:7.4f} {row['scale_loss_other'][1]:7.4f}; largest share of a limit "
                     f"{row['largest_share']:.2f}; sign-off's nominal extraction {row['values']['signoff_nominal']:.4f}; "
                     f"untimed in the flow {row['flow_untimed']}")

    # Compare the proposals with sign-off
    table.append("")
    table.append("Proposals against sign-off (ns, worst slack of a two-corner session like the eco stage's): own, the "
                 "router's extraction with the LEF's cut resistance; extracted, OpenROAD's extraction; both with "
                 "capacitance scaled per corner and the constraints read again after the parasitics")
    header = (f"{'level':9} {'mode':6} {'corner':7} {'signoff':>8} {'own':>8} {'apart':>7} {'tool':>7} "
              f"{'method':>7} {'extracted':>9} {'apart':>7}  {'flow sdc':>17}")
    table += [header, "-" * len(header)]
    agreement = []
    for level, setup in setups.items():
        for mode in setup["modes"]:
            for corner, kit in CORNERS.items():
                side = kit["side"]
                names = ends[level, mode, corner]
                figure = setups[level]["figures"][f"{FIGURE[side]}_slack_{mode}_{kit['signoff']}_ns"]
                own = worst(flow[level, "proposal", mode], side, corner)
                extracted = worst(timed[level, "extracted", mode], side, corner)
                own_ends = minimum(endpoint_slacks(flow[level, "proposal", mode], side), names)
                timer = minimum(endpoint_slacks(timed[level, "proposal_timer", mode, corner], side), names)
                merged = [worst(flow[level, "proposal", "flow"], side, corner),
                          worst(timed[level, "extracted", "flow"], side, corner)]
                row = {"level": level, "mode": mode, "corner": corner, "signoff": figure, "own": own,
                       "extracted": extracted, "flow_sdc": merged,
                       "own_within": abs(figure - own) <= AGREEMENT,
                       "extracted_within": abs(figure - extracted) <= AGREEMENT}
                agreement.append(row)
                table.append(f"{level:9} {mode:6} {corner:7} {figure:8.4f} {own:8.4f} {(figure - own) * 1e3:5.1f}ps "
                             f"{timer - own_ends:7.4f} {figure - timer:7.4f} {extracted:9.4f} "
                             f"{(figure - extracted) * 1e3:5.1f}ps  {merged[0]:8.4f} {merged[1]:8.4f}")
    table.append("")
    for kind in ("own", "extracted"):
        agreed = sum(row[f"{kind}_within"] for row in agreement)
        table.append(f"{kind}: {agreed} of {len(agreement)} cases within {AGREEMENT * 1e3:.0f} ps of sign-off")
    table.append("apart: sign-off less the proposal; tool: OpenROAD against the place-and-route tool on the own "
                 "proposal's SPEF; method: sign-off's extraction against the own proposal's; flow sdc: each proposal "
                 "under the flow's merged constraints.")
    with open(f"{args.out}/summary.json", "w") as handle:
        json.dump({"gap": summary, "proposal": agreement}, handle, indent=1)
    return table, notes


if __name__ == "__main__":
    main()
