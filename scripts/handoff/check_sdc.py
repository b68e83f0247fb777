#!/usr/bin/env python3
# Hand-off constraints against sign-off

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from signoff_run import changed_inputs, digest  # noqa: E402

SESSION = pathlib.Path(__file__).resolve().parent / "time_sdc.tcl"
TIME_LIMIT_S = 1800
MESSAGE = re.compile(r"^\s*\[?(error|warning)\b", re.IGNORECASE)
WORST = re.compile(r"^worst slack (max|min) (-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$")


def plant(sdc, fault, folder):
    """Copy the hand-off SDC with one planted fault and return the copy."""
    text = sdc.read_text()
    if fault == "period":
        text, count = re.subn(r"(create_clock .*-period )([0-9.]+)", lambda m: f"{m[1]}{float(m[2]) * 1.01:.6f}", text, count=1)
        if not count:
            raise ValueError(f"{sdc} creates no clock")
    elif fault == "line":
        text += "set_input_delay 1.0 -clock [get_clocks {clk}] [get_ports {no_such_port}]\n"
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / sdc.name
    copy.write_text(text)
    return copy


def signoff_slacks(run, mode, corner):
    """Return the sign-off run's worst setup and hold slack in ns, from its report and its timing folder."""
    figures = json.loads((run / "report.json").read_text())["figures"]
    report = {side: figures[f"{check}_slack_{mode}_{corner}_ns"] for side, check in (("max", "setup"), ("min", "hold"))}
    facts = run / "timing" / mode / corner / "sta.tsv"
    timing = {}
    with open(facts) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                timing[fields[1]] = float(fields[2])
    for side in ("max", "min"):
        if side not in timing:
            raise ValueError(f"{facts} has no worst {side} slack")
        if abs(timing[side] - report[side]) > 1e-6:
            raise ValueError(f"{facts} gives worst {side} {timing[side]}, the report {report[side]}")
    return report


def time_case(case, args):
    """Time one level, mode and corner in a fresh session and return (passed, lines)."""
    level, mode, corner = case
    full = args.corners[corner]
    handoff = pathlib.Path(args.handoff)
    out = pathlib.Path(args.out) / level / mode / corner
    out.mkdir(parents=True, exist_ok=True)
    log = out / "sta.log"
    name = f"{level} {mode} {corner}"
    lines = []

    sdc = handoff / "constraints" / f"{level}_{mode}_{corner}.sdc"
    netlist = handoff / f"{level}.v"
    spef = handoff / f"{level}_{corner}.spef"
    libraries = args.libs[(level, corner)]
    missing = [str(path) for path in [sdc, netlist, spef, *map(pathlib.Path, libraries)] if not path.is_file()]
    if missing:
        return False, [f"FAIL {name}: missing {', '.join(missing)}"]
    if args.fault:
        sdc = plant(sdc, args.fault, out / "fault")
        lines.append(f"note {name}: planted fault '{args.fault}' in {sdc}")

    run = args.runs[level]
    try:
        expected = signoff_slacks(run, mode, full)
    except (OSError, ValueError, KeyError) as error:
        return False, lines + [f"FAIL {name}: cannot read the sign-off slacks of {run}: {error}"]
    extraction = run / "parasitics" / f"{full}.spef"
    if not extraction.is_file() or digest(extraction) != digest(spef):
        lines.append(f"note {name}: {spef} is not the extraction of {run}")

    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_NETLIST=str(netlist), CHECK_SDC=str(sdc),
                       CHECK_SPEF=str(spef), CHECK_LIBS=" ".join(libraries), CHECK_OUT=str(out))
    command = [args.sta, "-no_splash", "-threads", "1", "-exit", str(SESSION)]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=TIME_LIMIT_S).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, lines + [f"FAIL {name}: the timer did not finish: {error}"]
    try:
        text = log.read_text().splitlines()
    except OSError as error:
        return False, lines + [f"FAIL {name}: cannot read {log}: {error}"]

    messages = [line.strip() for line in text if MESSAGE.match(line)]
    found = {}
    for line in text:
        match = WORST.match(line)
        if match:
            found[match[1]] = float(match[2])
    problems = []
    if status != 0:
        problems.append(f"the timer exited with {status}")
    if messages:
        problems.append(f"{len(messages)} errors or warnings, first: {messages[0]}")
    if "timing session finished" not in text:
        problems.append("the session did not finish")
    if set(found) != {"max", "min"}:
        problems.append("no worst setup and hold slack in the log")
    if problems:
        return False, lines + [f"FAIL {name}: {'; '.join(problems)} (see {log})"]

    passed = True
    report = []
    for side, check in (("max", "setup"), ("min", "hold")):
        apart = abs(found[side] - expected[side]) * 1000
        passed = passed and apart <= args.tolerance_ps
        report.append(f"{check} {found[side]:.6f} ns (sign-off {expected[side]:.6f}, {apart:.3f} ps apart)")
    verdict = "PASS" if passed else "FAIL"
    return passed, lines + [f"{verdict} {name}: {', '.join(report)}"]


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off files and compare with the sign-off runs")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the runs, each named by its level")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a level's sign-off run, where it is not SIGNOFF/LEVEL")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs and reports")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True, help="SHORT=FULL, such as slow=slow_1p08V_125C")
    parser.add_argument("--libs", nargs=2, action="append", required=True, metavar=("LEVEL/CORNER", "FILES"),
                        help="Liberty files of a level at a corner, separated by spaces")
    parser.add_argument("--only", action="append", help="LEVEL/MODE/CORNER to time alone")
    parser.add_argument("--fault", choices=["period", "line"], help="plant a fault in a copy of each SDC")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    args.corners = dict(item.split("=", 1) for item in args.corner)
    args.libs = {tuple(key.split("/", 1)): files.split() for key, files in args.libs}
    args.runs = {level: pathlib.Path(args.signoff) / level for level in args.level}
    for item in args.run:
        level, _, folder = item.partition("=")
        if level not in args.runs or not folder:
            print(f"handoff sdc check: FAIL, --run {item} names no level of --level")
            return 1
        args.runs[level] = pathlib.Path(folder)
    cases = [(level, mode, corner) for level in args.level for mode in args.mode for corner in args.corners]
    if args.only:
        cases = [case for case in cases if "/".join(case) in args.only]
    if not cases:
        print("handoff sdc check: FAIL, no case to time")
        return 1
    if shutil.which(args.sta) is None:
        print(f"handoff sdc check: FAIL, no timer '{args.sta}'")
        return 1

    # Name the sign-off runs and what changed since
    for level in args.level:
        run = args.runs[level]
        try:
            report, layout, other = changed_inputs(run)
        except (OSError, ValueError, KeyError) as error:
            print(f"handoff sdc check: FAIL, cannot read {run}/report.json: {error}")
            return 1
        print(f"handoff sdc check: {level} against {run}, verdict {report['verdict']}")
        for path in layout + [path for path in other if path.startswith(("constraints/", "build/"))]:
            print(f"handoff sdc check: note, {path} has changed since that run")

    # Time every case in its own session
    sessions = f"{len(cases)} session{'' if len(cases) == 1 else 's'}"
    print(f"handoff sdc check: {sessions}, {args.threads} at a time, {args.tolerance_ps:g} ps allowed")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {pool.submit(time_case, case, args): case for case in cases}
        for future in concurrent.futures.as_completed(futures):
            try:
                passed, lines = future.result()
            except Exception as error:
                passed, lines = False, [f"FAIL {' '.join(futures[future])}: {error}"]
            results[futures[future]] = passed
            print("\n".join(lines), flush=True)

    failed = [case for case, passed in results.items() if not passed]
    verdict = "FAIL" if failed else "PASS"
    print(f"handoff sdc check: {verdict}, {len(cases) - len(failed)} of {len(cases)} cases within {args.tolerance_ps:g} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
