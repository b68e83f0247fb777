# Flat timing driver

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = f"{FLOW_HOME}/platforms/ihp-sg13g2"
SRAM = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram"
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
MODES = ["func", "shift", "bist"]

# Kit files of each corner
CORNERS = {
    "slow": {
        "signoff": "slow_1p08V_125C",
        "cells": f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        "macros": "slow_1p08V_125C",
    },
    "fast": {
        "signoff": "fast_1p32V_m40C",
        "cells": f"{PLATFORM}/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
        "macros": "fast_1p32V_m55C",
    },
}

# The kit's minimum and maximum rules for the extractor give three to four
# times the capacitance of its pattern rules, which the flow and sign-off use.
# A level that has no SPEF yet is extracted here with the pattern rules, at
# nominal RC for both corners.
RULES = f"{PDK_ROOT}/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
LINE = re.compile(r"^flat: (.*)$")
TIMEOUT = 3600


def log(text):
    print(text, flush=True)


def level_files(level, flow, corner, out, signoff, part_lef):
    """Netlist and SPEF of one level, the sign-off run's where it has both."""
    netlist = f"{signoff}/layout/final.v"
    spef = f"{signoff}/parasitics/{CORNERS[corner]['signoff']}.spef"
    if os.path.exists(netlist) and os.path.exists(spef):
        definition = f"{flow}/final.def"
        stale = os.path.exists(definition) and os.path.getmtime(definition) > os.path.getmtime(netlist)
        return netlist, spef, "sign-off" + (", older than the flow's final.def" if stale else "")
    spef = f"{flow}/{level}_{corner}.spef"
    if os.path.exists(spef):
        return f"{flow}/final.v", spef, "flow"
    return f"{flow}/final.v", extract(level, flow, out, part_lef), "flow, extracted here at nominal RC"


def extract(level, flow, out, part_lef):
    """Extract a level's routed DEF when neither sign-off nor the flow has its SPEF."""
    spef = f"{out}/{level}/parasitics/nominal.spef"
    definition = f"{flow}/final.def"
    if not os.path.exists(definition):
        raise FileNotFoundError(definition)
    if os.path.exists(spef) and os.path.getmtime(spef) > os.path.getmtime(definition):
        return spef
    os.makedirs(os.path.dirname(spef), exist_ok=True)
    lefs = [f"{PLATFORM}/lef/sg13g2_tech.lef", f"{PLATFORM}/lef/sg13g2_stdcell.lef"]
    lefs += [f"{SRAM}/lef/{macro}.lef" for macro in MACROS]
    if level == "cns_top":
        lefs.append(part_lef)
    environment = dict(os.environ, EXTRACT_LEFS=" ".join(lefs), EXTRACT_DEF=definition,
                       EXTRACT_RULES=RULES, EXTRACT_SPEF=spef + ".new")
    log(f"flat: extracting {definition} with {os.path.basename(RULES)}")
    with open(f"{out}/{level}/parasitics/nominal.log", "w") as handle:
        result = subprocess.run(["openroad", "-threads", "1", "-no_splash", "-no_init", "-exit",
                                 "scripts/timing/extract_level.tcl"],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    if result.returncode != 0 or not os.path.exists(spef + ".new"):
        raise RuntimeError(f"extraction of {level} failed, see {out}/{level}/parasitics/nominal.log")
    os.replace(spef + ".new", spef)
    return spef


def session(mode, corner, out, files, sdc):
    """One sta session: one mode, one corner."""
    name = f"{mode}_{corner}"
    libraries = [CORNERS[corner]["cells"]]
    libraries += [f"{SRAM}/lib/{macro}_{CORNERS[corner]['macros']}.lib" for macro in MACROS]
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_LIBS=" ".join(libraries),
                       FLAT_TOP_NETLIST=files["top"][0], FLAT_TOP_SPEF=files["top"][1],
                       FLAT_PART_NETLIST=files["part"][0], FLAT_PART_SPEF=files["part"][1],
                       FLAT_SDC=sdc, FLAT_PARTITIONS=" ".join(PARTITIONS), FLAT_PATHS="10",
                       FLAT_SKEW_CLOCK="clk", FLAT_REPORT=f"{out}/{name}.paths.rpt")
    start = time.time()
    with open(f"{out}/{name}.log", "w") as handle:
        try:
            result = subprocess.run(["sta", "-threads", "1", "-no_splash", "-no_init", "-exit",
                                     "scripts/timing/flat_timing.tcl"],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            returncode = None
    seconds = time.time() - start
    with open(f"{out}/{name}.log") as handle:
        lines = [match.group(1) for match in map(LINE.match, handle.read().splitlines()) if match]
    verdicts = [line for line in lines if line == "PASS" or line.startswith("FAIL")]
    if returncode is None:
        verdict = f"FAIL, no verdict after {TIMEOUT} s"
    elif len(verdicts) != 1:
        verdict = f"FAIL, no verdict in {out}/{name}.log (exit {returncode})"
    elif verdicts[0] == "PASS" and returncode != 0:
        verdict = f"FAIL, exit {returncode} after PASS"
    elif verdicts[0].startswith("FAIL") and returncode == 0:
        verdict = f"{verdicts[0]} (but exit 0)"
    else:
        verdict = verdicts[0]
    return name, verdict, lines, seconds


def damaged_spef(spef, out):
    """A copy of a SPEF without its first net that is driven by a cell, not a port.

    Returns the copy's path and the dropped net's name."""
    os.makedirs(out, exist_ok=True)
    copy = f"{out}/damaged_top.spef"
    names, dropped, inside, kept = {}, None, False, []
    with open(spef) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        if dropped is None and line.startswith("*D_NET "):
            end = lines.index("*END", index)
            if not any(entry.startswith("*P ") for entry in lines[index:end]):
                dropped = line.split()[1]
                index = end + 1
                continue
        kept.append(line)
        index += 1
    if dropped is None:
        raise ValueError(f"{spef} has no net driven by a cell")
    for line in lines:
        if line.startswith(dropped + " "):
            names[dropped] = line.split()[1]
            break
    with open(copy, "w") as handle:
        handle.write("\n".join(kept))
    return copy, names.get(dropped, dropped)


def damaged_constraints(fault, mode, out):
    """A copy of the mode's constraints with the fault's text replaced."""
    folder = f"{out}/constraints"
    os.makedirs(folder, exist_ok=True)
    with open("constraints/cns_top.sdc") as handle:
        text = handle.read()
    old, new = fault["sdc_replace"]
    if text.count(old) != 1:
        raise ValueError(f"'{old}' is not found once in constraints/cns_top.sdc")
    with open(f"{folder}/cns_top.sdc", "w") as handle:
        handle.write(text.replace(old, new))
    with open(f"constraints/cns_top_{mode}.sdc") as handle:
        text = handle.read()
    if text.count("source constraints/cns_top.sdc") != 1:
        raise ValueError(f"constraints/cns_top_{mode}.sdc does not source constraints/cns_top.sdc once")
    with open(f"{folder}/cns_top_{mode}.sdc", "w") as handle:
        handle.write(text.replace("source constraints/cns_top.sdc", f"source {folder}/cns_top.sdc"))
    return f"{folder}/cns_top_{mode}.sdc"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/flat_em/flat")
    parser.add_argument("--threads", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--top-run", default="build/signoff/cns_top", help="the top's sign-off run")
    parser.add_argument("--part-run", default="build/signoff/cns_part", help="the partition's sign-off run")
    parser.add_argument("--top-flow", default="build/flow/cns_top", help="the top's layout folder")
    parser.add_argument("--part-flow", default="build/flow/cns_part", help="the partition's layout folder")
    parser.add_argument("--fault", help="a damage from tests/faults/flat, which must fail")
    args = parser.parse_args()
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    fault = None
    extracted = os.path.dirname(args.out.rstrip("/"))
    if args.fault:
        with open(args.fault) as handle:
            fault = json.load(handle)
        modes, corners = [fault["mode"]], [fault["corner"]]
        args.out = os.path.join(args.out, "faults", os.path.splitext(os.path.basename(args.fault))[0])
        log(f"flat: fault {args.fault}: {fault['damage']}")
    os.makedirs(args.out, exist_ok=True)

    # Pick each level's files
    jobs = []
    for corner in corners:
        try:
            part_lef = f"{args.part_flow}/cns_part.lef"
            top = level_files("cns_top", args.top_flow, corner, extracted, args.top_run, part_lef)
            part = level_files("cns_part", args.part_flow, corner, extracted, args.part_run, part_lef)
        except (OSError, RuntimeError, subprocess.SubprocessError) as error:
            log(f"flat: FAIL, {error}")
            sys.exit(1)
        if fault and fault.get("top_spef") == "partition":
            top = (top[0], part[1], "the partition's SPEF")
        if fault and fault.get("top_spef") == "without a net":
            copy, dropped = damaged_spef(top[1], args.out)
            top = (top[0], copy, f"the top's SPEF without the net {dropped}")
        log(f"flat: {corner} top {top[0]}, {top[1]} ({top[2]})")
        log(f"flat: {corner} partition {part[0]}, {part[1]} ({part[2]})")
        files = {"top": top, "part": part}
        for mode in modes:
            sdc = f"constraints/cns_top_{mode}.sdc"
            if fault and "sdc_replace" in fault:
                sdc = damaged_constraints(fault, mode, args.out)
            jobs.append((mode, corner, files, sdc))

    # Run the sessions
    log(f"flat: {len(jobs)} sessions, {args.threads} at once")
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        running = [pool.submit(session, mode, corner, args.out, files, sdc) for mode, corner, files, sdc in jobs]
        for future in concurrent.futures.as_completed(running):
            name, verdict, lines, seconds = future.result()
            log(f"flat: {name} done in {seconds:.0f} s: {verdict}")
            results.append((name, verdict, lines, seconds))

    # Summarize
    results.sort()
    with open(f"{args.out}/summary.txt", "w") as handle:
        for name, verdict, lines, seconds in results:
            handle.write(f"{name} ({seconds:.0f} s)\n")
            for line in lines:
                handle.write(f"  {line}\n")
    for name, verdict, lines, seconds in results:
        crossed = set()
        for line in lines:
            crossing = re.match(r"crossing (\S+ \S+) ", line)
            if crossing and crossing.group(1) not in crossed:
                crossed.add(crossing.group(1))
                log(f"flat: {name} {line}")
            elif re.match(r"(setup|hold|annotation|skew) ", line):
                log(f"flat: {name} {line}")
    failed = [name for name, verdict, lines, seconds in results if verdict != "PASS"]

    # A fault must fail its session with the planned message
    if fault:
        caught = failed and any(fault["message"] in verdict for name, verdict, lines, seconds in results)
        if caught:
            log(f"flat: fault caught, the run failed with '{fault['message']}'")
        else:
            log(f"flat: fault missed, the run did not fail with '{fault['message']}'")
        sys.exit(0 if caught else 1)
    for name, verdict, lines, seconds in results:
        log(f"flat: {name} {verdict}")
    log(f"flat timing: {'FAIL' if failed else 'PASS'}, {len(results) - len(failed)} of {len(results)} sessions passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
