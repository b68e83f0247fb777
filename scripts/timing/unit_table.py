# Slack by unit

import argparse
import os
import re
import sys

UNITS = [
    "MAC",
    "LMS update",
    "notch",
    "BIST compare and fail bits",
    "sequencer",
    "partition boundary",
    "top boundary",
    "median loop",
    "SRAM pin registers",
    "scan enable, flow only",
    "others",
]

# Units that only one level holds
PARTITION_UNITS = {"MAC", "LMS update", "notch", "sequencer"}
TOP_UNITS = {"top boundary", "median loop"}

# Registers of the FIR and LMS module that belong to the update, by name
LMS_REGISTERS = re.compile(r"^(wb_|pending|error_sign|slot_pending|slot_sign|tap_past_sign|update|step|word_index)")
PARTITION_PIN = re.compile(r"^u_part\d/[^/]+$")
MACRO_PIN = re.compile(r"(^|/)u_mem/[^/]+$")


def log(text):
    print(text, flush=True)


def is_port(name):
    return "/" not in name


def register_name(pin):
    """The register's own name, without its hierarchy and pin."""
    parts = pin.split("/")
    return parts[-2] if len(parts) > 1 else parts[-1]


def unit_of(level, endpoint, startpoint):
    """The unit of one endpoint, by instance path, with its startpoint for the edges."""
    if startpoint == "scan_en":
        return "scan enable, flow only"
    if MACRO_PIN.search(endpoint) or MACRO_PIN.search(startpoint) or "dout_q" in register_name(endpoint):
        return "SRAM pin registers"
    if level == "cns_part":
        if is_port(endpoint) or is_port(startpoint):
            return "partition boundary"
    else:
        if PARTITION_PIN.match(endpoint) or PARTITION_PIN.match(startpoint):
            return "partition boundary"
        if is_port(endpoint) or is_port(startpoint):
            return "top boundary"
    path = re.sub(r"^u_part\d/", "", endpoint)
    if path.startswith("u_fir_lms/"):
        return "LMS update" if LMS_REGISTERS.match(register_name(endpoint)) else "MAC"
    if path.startswith("u_notch_filter/"):
        return "notch"
    if path.startswith(("u_bist/", "u_buffer_bist/", "u_tap_controller/fail_held", "part_fail")):
        return "BIST compare and fail bits"
    if path.startswith("u_sequencer/"):
        return "sequencer"
    if path.startswith("u_frame_path/u_median/"):
        return "median loop"
    return "others"


def read_endpoints(path, level):
    """{(check, corner): {unit: [slack, ...]}} from a stage's endpoint file."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: unparsed endpoint line")
            check, corner, slack, endpoint, startpoint = fields
            unit = unit_of(level, endpoint, startpoint)
            found.setdefault((check, corner), {}).setdefault(unit, []).append((float(slack), endpoint, startpoint))
    return found


def overflow(log_path, report_path):
    """Overflow of the first global route, from its summary in the log, and after
    repair, from the congestion report that the incremental route rewrites."""
    with open(log_path) as handle:
        text = handle.read()
    match = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", text)
    if not match:
        raise ValueError(f"{log_path}: no overflow summary of the global route")
    first = (int(match.group(2)), int(match.group(1)))
    tracks = edges = 0
    with open(report_path) as handle:
        for line in handle:
            found = re.search(r"congestion:(\d+)$", line.strip())
            if found:
                tracks += int(found.group(1))
                edges += 1
    return first, (tracks, edges)


def macro_leads(path):
    """{macro: (clock, read data lead)} from a macro skew report."""
    leads = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\S+): macro clock (\S+) ns, .* read data registers \S+ ns, lead (\S+) ns$", line.strip())
            if not match:
                raise ValueError(f"{path}: unparsed line '{line.strip()}'")
            leads[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not leads:
        raise ValueError(f"{path}: no macro")
    return leads


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def figures(entries):
    """WNS, TNS and failing count of one unit's endpoints, or a mark where none is near."""
    slacks = [entry[0] for entry in entries]
    if not slacks:
        return ["met", "0", "0"]
    failing = [slack for slack in slacks if slack < 0]
    return [f"{min(slacks):+.3f}", f"{sum(failing):.3f}", str(len(failing))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=FOLDER of a level's flow")
    parser.add_argument("--stage", action="append", default=[], help="stages to tabulate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    stages = args.stage or ["4_place", "6_grt"]
    text = []
    failed = False
    for entry in args.level:
        level, _, folder = entry.partition("=")
        found = {}
        for stage in stages:
            path = f"{folder}/reports/{stage}_endpoints.txt"
            try:
                found[stage] = read_endpoints(path, level)
            except (OSError, ValueError) as error:
                log(f"units: FAIL, {error}")
                failed = True
                continue
            count = sum(len(entries) for units in found[stage].values() for entries in units.values())
            log(f"units: {level} {stage}, {count} endpoints from {path}")
        for check, corner, near in (("setup", "slow", 1.0), ("hold", "fast", 0.3)):
            timed = [stage for stage in stages if stage in found
                     and (check == "setup" or any(key[1] == "fast" for key in found[stage]))]
            if not timed:
                continue
            header = ["Unit"]
            for stage in timed:
                header += [f"{stage} WNS", "TNS", "failing"]
            header.append(f"Worst endpoint at {timed[-1]}")
            rows = []
            for unit in UNITS:
                if unit in (TOP_UNITS if level == "cns_part" else PARTITION_UNITS):
                    continue
                row = [unit]
                for stage in timed:
                    entries = found[stage].get((check, corner), {}).get(unit, [])
                    row += figures(entries)
                    if row[-1] != "0":
                        log(f"units: {level} {stage} {check} {corner}: {unit} WNS {row[-3]} TNS {row[-2]}, {row[-1]} failing")
                worst = min(found[timed[-1]].get((check, corner), {}).get(unit, []), default=None)
                row.append(f"``{worst[1]}``" if worst else "")
                rows.append(row)
            title = f"{level}, {check} at the {corner} corner (ns, met: no endpoint within {near:g} ns)"
            text.append(table(title, header, rows))
        try:
            first, repaired = overflow(f"{folder}/logs/grt.log", f"{folder}/reports/6_route_congestion.rpt")
            line = (f"{level}: global route overflow of {first[0]} tracks on {first[1]} gcell edges,"
                    f" {repaired[0]} tracks on {repaired[1]} edges after repair")
            text.append(line + ".\n")
            log(f"units: {line}")
            for stage in ("", "_6_grt"):
                leads = macro_leads(f"{folder}/reports/macro_clock_skew{stage}.txt")
                values = [lead for _, lead in leads.values()]
                where = "at the clock stage" if not stage else "at global route"
                line = f"{level}: read data registers lead the macro clock by {min(values):.3f} to {max(values):.3f} ns {where}"
                text.append(line + ".\n")
                log(f"units: {line}")
        except (OSError, ValueError) as error:
            log(f"units: FAIL, {error}")
            failed = True
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    log(f"units: {'FAIL' if failed else 'PASS'}, tables in {args.out}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
