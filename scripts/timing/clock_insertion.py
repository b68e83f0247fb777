# Clock insertion delay of the core clock at both levels

import argparse
import concurrent.futures
import json
import math
import os
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
PLATFORM = f"{FLOW_HOME}/platforms/ihp-sg13g2"
SRAM = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram"
MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
PARTITIONS = "u_part0,u_part1,u_part2,u_part3"
CORE_CLOCK = "clk"
TIMEOUT = 1800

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
LEFS = [f"{PLATFORM}/lef/sg13g2_tech.lef", f"{PLATFORM}/lef/sg13g2_stdcell.lef"]
LEFS += [f"{SRAM}/lef/{macro}.lef" for macro in MACROS]


def log(text):
    print(text, flush=True)


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


def run_tool(command, environment, log_file, prefix):
    """Run one session; its verdict is its one PASS or FAIL line."""
    start = time.time()
    with open(log_file, "w") as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            returncode = None
    with open(log_file) as handle:
        lines = [line[len(prefix):] for line in handle.read().splitlines() if line.startswith(prefix)]
    verdicts = [line for line in lines if line == "PASS" or line.startswith("FAIL")]
    if returncode is None:
        verdict = f"FAIL, no verdict after {TIMEOUT} s"
    elif len(verdicts) != 1:
        verdict = f"FAIL, no verdict in {log_file} (exit {returncode})"
    elif verdicts[0] == "PASS" and returncode != 0:
        verdict = f"FAIL, exit {returncode} after PASS"
    else:
        verdict = verdicts[0]
    return verdict, lines, time.time() - start


def read_record(verdict, record):
    """The session's record, or None where it failed or wrote none."""
    if verdict != "PASS" or not os.path.isfile(record):
        return None
    with open(record) as handle:
        return json.load(handle)


def timing_session(corner, files, args):
    """Walk the core clock at one corner, with both levels flat."""
    settings = CORNERS[corner]
    libraries = [settings["cells"]] + [f"{SRAM}/lib/{macro}_{settings['macros']}.lib" for macro in MACROS]
    record = f"{args.out}/{corner}.json"
    if os.path.exists(record):
        os.remove(record)
    environment = dict(os.environ, CLOCK_CORNER=corner, CLOCK_LIBS=" ".join(libraries),
                       CLOCK_TOP_NETLIST=files["top_netlist"], CLOCK_PART_NETLIST=files["part_netlist"],
                       CLOCK_TOP_SPEF=files[f"top_spef_{corner}"], CLOCK_PART_SPEF=files[f"part_spef_{corner}"],
                       CLOCK_SDC=files["sdc"], CLOCK_PARTITIONS=" ".join(args.partitions),
                       CLOCK_CORE=CORE_CLOCK, CLOCK_MACROS=" ".join(MACROS), CLOCK_RECORD=record)
    command = [args.timer, "-threads", "1", "-no_splash", "-no_init", "-exit", "scripts/timing/clock_insertion.tcl"]
    verdict, lines, seconds = run_tool(command, environment, f"{args.out}/{corner}.log", "clock: ")
    return corner, verdict, lines, seconds, record


def wire_session(name, definition, lefs, nets, args):
    """Measure the routed wire of each listed net in one level."""
    table = f"{args.out}/{name}_nets.tsv"
    with open(table, "w") as handle:
        for net, driver, load in nets:
            handle.write(f"{net}\t{driver}\t{load}\n")
    record = f"{args.out}/{name}_wires.json"
    if os.path.exists(record):
        os.remove(record)
    environment = dict(os.environ, WIRES_LEFS=" ".join(lefs), WIRES_DEF=definition, WIRES_NETS=table,
                       WIRES_RECORD=record)
    command = [args.layout_tool, "-threads", "1", "-no_splash", "-no_init", "-exit", "scripts/timing/clock_wires.tcl"]
    verdict, lines, seconds = run_tool(command, environment, f"{args.out}/{name}_wires.log", "wires: ")
    return name, verdict, lines, seconds, record


def wire_key(stage):
    return (stage["net"], stage["output"], stage["crossing"] or stage["load"])


def trunk_nets(record):
    """Nets of every trunk as (net, driver, load), the load at the end being the partition pin."""
    nets = []
    for trunk in record["trunks"]:
        port = trunk["port"]
        nets.append((port["net"], port["port"], port["load"]))
        nets += [wire_key(stage) for stage in trunk["stages"]]
    return list(dict.fromkeys(nets))


def top_nets(records):
    """The trunk's nets and those to the top's latest register at each corner."""
    nets = trunk_nets(next(iter(records.values())))
    for record in records.values():
        nets += [wire_key(stage) for stage in record["top"]["latest"]["stages"]]
    return list(dict.fromkeys(nets))


def partition_nets(records):
    """The first partition's wire from its clk pin to its first cells and to its latest register."""
    nets = []
    for record in records.values():
        trunk = record["trunks"][0]
        prefix = trunk["partition"] + "/"
        nets += [(CORE_CLOCK, CORE_CLOCK, root["pin"][len(prefix):]) for root in trunk["roots"]]
        for stage in record["partitions"][0]["latest"]["stages"]:
            nets.append(tuple(name[len(prefix):] for name in wire_key(stage)))
    return list(dict.fromkeys(nets))


def ns(value):
    return f"{round(value, 3) + 0.0:.3f}"


def spread_text(spread, digits=3):
    return f"{spread['min']:.{digits}f} / {spread['mean']:.{digits}f} / {spread['max']:.{digits}f}"


def stage_lines(stages, wires, prefix=""):
    """One line a cell: place, arrival, cell and wire delay, fanout, wire on the way and the net's length."""
    lines = [f"    {'cell':<28} {'type':<20} {'at (um)':<18} {'in':>6} {'cell':>6} {'wire':>6} {'out':>6} "
             f"{'fanout':>6} {'way':>6} {'net':>6} {'fF':>6}"]
    for stage in stages:
        wire = wires[tuple(name[len(prefix):] if name.startswith(prefix) else name for name in wire_key(stage))]
        lines.append(f"    {stage['cell']:<28} {stage['ref']:<20} "
                     f"{'(%.1f, %.1f)' % (wire['driver_x'], wire['driver_y']):<18} "
                     f"{stage['arrival_in']:6.3f} {stage['arrival_out'] - stage['arrival_in']:6.3f} "
                     f"{stage['arrival_load'] - stage['arrival_out']:6.3f} {stage['arrival_out']:6.3f} "
                     f"{stage['fanout']:6d} {wire['path']:6.0f} {wire['total']:6.0f} {stage['wire_cap'] * 1000:6.1f}")
    return lines


def trunk_geometry(trunk, wires):
    """Wire on the way, the straight and the Manhattan distance from the port to the partition pin."""
    port = trunk["port"]
    first = wires[(port["net"], port["port"], port["load"])]
    last = wires[wire_key(trunk["stages"][-1])]
    on_way = first["path"] + sum(wires[wire_key(stage)]["path"] for stage in trunk["stages"])
    dx = last["load_x"] - first["driver_x"]
    dy = last["load_y"] - first["driver_y"]
    return on_way, math.hypot(dx, dy), abs(dx) + abs(dy), first, last


def summarize(records, top_wires, part_wires):
    """Stage lists of the trunk and of the latest registers, then the trees and their skew."""
    corners = list(records)
    lines = []
    top = {(item["net"], item["driver"], item["load"]): item for item in top_wires}
    part = {(item["net"], item["driver"], item["load"]): item for item in part_wires}

    # Stage lists of the trunk
    for corner in corners:
        record = records[corner]
        lines.append(f"Trunk at the {corner} corner: nominal arrivals and delays in ns, wire in um, "
                     "wire capacitance in fF")
        for trunk in record["trunks"]:
            partition = trunk["partition"]
            port = trunk["port"]
            on_way, straight, manhattan, first, last = trunk_geometry(trunk, top)
            lines.append(f"  {partition}/clk at ({last['load_x']:.1f}, {last['load_y']:.1f}), {trunk['cells']} cells, "
                         f"{on_way:.0f} um of wire on the way, straight {straight:.0f} um, Manhattan {manhattan:.0f} um, "
                         f"first cell inside at {trunk['arrival']:.3f} ns")
            lines.append(f"    port {port['port']} at ({first['driver_x']:.1f}, {first['driver_y']:.1f}): "
                         f"{port['arrival_load']:.3f} ns and slew {port['slew_load']:.3f} ns at {port['load']}, "
                         f"{first['path']:.0f} um on the way, net {first['total']:.0f} um, {port['fanout']} loads, "
                         f"{port['wire_cap'] * 1000:.1f} fF")
            lines += stage_lines(trunk["stages"], top)
            for root in trunk["roots"]:
                wire = part.get((CORE_CLOCK, CORE_CLOCK, root["pin"][len(partition) + 1:]))
                where = f", {wire['path']:.0f} um of wire from the pin" if wire else ""
                lines.append(f"    inside: {root['pin']} at {root['arrival']:.3f} ns{where}")
        lines.append("")

    # Paths to the latest registers
    for corner in corners:
        record = records[corner]
        first = record["partitions"][0]
        prefix = first["partition"] + "/"
        latest = first["latest"]
        lines.append(f"Latest register of {first['partition']} at the {corner} corner, {latest['sink']} at "
                     f"{latest['arrival']:.3f} ns, {latest['arrival'] - first['pin_arrival']:.3f} ns after its pin")
        lines += stage_lines(latest["stages"], part, prefix)
        latest = record["top"]["latest"]
        lines.append(f"Latest top register at the {corner} corner, {latest['sink']} at {latest['arrival']:.3f} ns")
        lines += stage_lines(latest["stages"], top)
        lines.append("")

    # Trees and skew
    for corner in corners:
        record = records[corner]
        lines.append(f"Trees at the {corner} corner: nominal arrivals in ns, min / mean / max (count)")
        for tree in record["partitions"]:
            lines.append(f"  {tree['partition']}: pin {tree['pin_arrival']:.3f}, registers "
                         f"{spread_text(tree['registers'])} from the pin ({tree['registers']['count']}, "
                         f"{tree['levels']['min']} to {tree['levels']['max']} cells), boundary registers "
                         f"{spread_text(tree['boundary'])} ({tree['boundary']['count']}), top registers facing them "
                         f"{spread_text(tree['facing'])} ({tree['facing']['count']})")
            skew = tree["boundary_absolute"]["mean"] - tree["facing"]["mean"]
            lines.append(f"    boundary skew, partition less top: {skew:+.3f} between means, "
                         f"{tree['boundary_absolute']['min'] - tree['facing']['max']:+.3f} to "
                         f"{tree['boundary_absolute']['max'] - tree['facing']['min']:+.3f} between extremes")
            for macro in tree["macros"]:
                lines.append(f"    {macro['name']}: clock {macro['min']:.3f} to {macro['max']:.3f} after the pin, "
                             f"lead {macro['lead']:.3f} over {macro['registers']} registers")
        own = record["top"]
        lines.append(f"  top: registers {spread_text(own['registers'])} ({own['registers']['count']}, "
                     f"{own['levels']['min']} to {own['levels']['max']} cells), port registers "
                     f"{spread_text(own['port_registers'])} ({own['port_registers']['count']}), the others "
                     f"{spread_text(own['other_registers'])}")
        for macro in own["macros"]:
            lines.append(f"    {macro['name']}: clock {macro['min']:.3f} to {macro['max']:.3f}, "
                         f"lead {macro['lead']:.3f} over {macro['registers']} registers")
        for clock in record["clocks"]:
            lines.append(f"  {clock['clock']}: registers {spread_text(clock['registers'])} "
                         f"({clock['registers']['count']}), port registers {spread_text(clock['port_registers'])} "
                         f"({clock['port_registers']['count']})")
        lines.append("")
    return lines


def table(records, wires):
    """The list-table for the integration notes, one column a corner."""
    corners = list(records)
    top = {(item["net"], item["driver"], item["load"]): item for item in wires}
    rows = []

    def row(label, function):
        rows.append([label] + [function(records[corner]) for corner in corners])

    def between(values):
        low, high = ns(min(values)), ns(max(values))
        return low if low == high else f"{low} to {high}"

    def over_partitions(key, field):
        return lambda record: between([tree[key][field] for tree in record["partitions"]])

    def macro_pins(macros):
        return between([macro[field] for macro in macros for field in ("min", "max")])

    def skew(spread):
        return spread["max"] - spread["min"]

    port = records[corners[0]]["trunks"][0]["port"]
    first = top[(port["net"], port["port"], port["load"])]
    row(f"Port ``clk`` to the top's root buffer ({first['path']:,.0f} um on the way, on a "
        f"{first['total']:,.0f} um net)", lambda record: ns(record["trunks"][0]["port"]["arrival_load"]))
    for index, trunk in enumerate(records[corners[0]]["trunks"]):
        on_way, straight, manhattan, _, _ = trunk_geometry(trunk, top)
        row(f"Trunk, ``clk`` to ``{trunk['partition']}/clk`` ({trunk['cells']} cells, {on_way:,.0f} um of wire, "
            f"{manhattan:,.0f} um Manhattan)", lambda record, index=index: ns(record["trunks"][index]["arrival"]))
    levels = records[corners[0]]["partitions"][0]["levels"]
    depth = f"{levels['min']} to {levels['max']} cells"
    row(f"Partition registers after its pin ({depth}), min", over_partitions("registers", "min"))
    row(f"Partition registers after its pin ({depth}), mean", over_partitions("registers", "mean"))
    row(f"Partition registers after its pin ({depth}), max", over_partitions("registers", "max"))
    row("Partition boundary registers after its pin, mean", over_partitions("boundary", "mean"))
    row("Partition macro clock pins after its pin",
        lambda record: macro_pins([macro for tree in record["partitions"] for macro in tree["macros"]]))
    row("Partition macro lead over their registers",
        lambda record: between([macro["lead"] for tree in record["partitions"] for macro in tree["macros"]]))
    row("Partition registers from ``clk``, min / mean / max",
        lambda record: " / ".join(ns(value) for value in (
            min(tree["pin_arrival"] + tree["registers"]["min"] for tree in record["partitions"]),
            sum(tree["pin_arrival"] + tree["registers"]["mean"] for tree in record["partitions"])
            / len(record["partitions"]),
            max(tree["pin_arrival"] + tree["registers"]["max"] for tree in record["partitions"]))))
    levels = records[corners[0]]["top"]["levels"]
    row(f"Top registers other than port registers ({levels['min']} to {levels['max']} cells), min / mean / max",
        lambda record: spread_text(record["top"]["other_registers"]))
    row("Top port registers, min / mean / max", lambda record: spread_text(record["top"]["port_registers"]))
    row("Top SRAM clock pins", lambda record: macro_pins(record["top"]["macros"]))
    row("Top SRAM lead over their registers",
        lambda record: between([macro["lead"] for macro in record["top"]["macros"]]))
    row("Skew of each partition's registers", lambda record: between([skew(tree["registers"])
                                                                      for tree in record["partitions"]]))
    row("Skew of the top's registers on ``clk``", lambda record: ns(skew(record["top"]["registers"])))
    row("Skew, partition boundary registers less the top registers facing them, between means",
        lambda record: between([tree["boundary_absolute"]["mean"] - tree["facing"]["mean"]
                                for tree in record["partitions"]]))
    for clock in records[corners[0]]["clocks"]:
        name = clock["clock"]
        row(f"Skew of the ``{name}`` registers",
            lambda record, name=name: ns(skew({item["clock"]: item for item in record["clocks"]}[name]["registers"])))

    text = [".. list-table:: Core clock insertion delay (ns, nominal)", "   :header-rows: 1", "",
            "   * - Sinks"]
    text += [f"     - {corner.capitalize()}" for corner in corners]
    for cells in rows:
        text.append(f"   * - {cells[0]}")
        text += [f"     - {cell}" for cell in cells[1:]]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/clock_insertion")
    parser.add_argument("--threads", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--lead", default="0.6,1.0", help="the macros' accepted clock lead at the first corner, ns")
    parser.add_argument("--partitions", default=PARTITIONS, help="partition instances, comma-separated")
    parser.add_argument("--top-run", default="build/signoff/cns_top", help="the top's sign-off run")
    parser.add_argument("--part-run", default="build/signoff/cns_part", help="the partition's sign-off run")
    parser.add_argument("--part-lef", default="build/flow/cns_part/cns_part.lef", help="the partition's abstract")
    parser.add_argument("--timer", default="sta", help="a timer that runs OpenSTA's Tcl on netlists alone")
    parser.add_argument("--layout-tool", default="openroad", help="a program that reads LEF and DEF into OpenDB")
    args = parser.parse_args()
    corners = args.corners.split(",")
    args.partitions = args.partitions.split(",")
    os.makedirs(args.out, exist_ok=True)

    # Check the inputs
    try:
        unknown = [corner for corner in corners if corner not in CORNERS]
        if unknown:
            raise InputError(f"unknown corner {unknown[0]}")
        files = {
            "top_netlist": need(f"{args.top_run}/layout/final.v"),
            "part_netlist": need(f"{args.part_run}/layout/final.v"),
            "top_def": need(f"{args.top_run}/layout/final.def"),
            "part_def": need(f"{args.part_run}/layout/final.def"),
            "part_lef": need(args.part_lef),
            "sdc": need(f"constraints/cns_top_{args.mode}.sdc"),
        }
        for corner in corners:
            name = CORNERS[corner]["signoff"]
            files[f"top_spef_{corner}"] = need(f"{args.top_run}/parasitics/{name}.spef")
            files[f"part_spef_{corner}"] = need(f"{args.part_run}/parasitics/{name}.spef")
        for lef in LEFS:
            need(lef)
    except InputError as error:
        log(f"clock insertion: FAIL, {error}")
        sys.exit(1)
    for key, path in files.items():
        log(f"clock insertion: {key} {path}")

    # Walk the clock at each corner
    log(f"clock insertion: {len(corners)} timing sessions, {args.threads} at once")
    records = {}
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        running = [pool.submit(timing_session, corner, files, args) for corner in corners]
        for future in concurrent.futures.as_completed(running):
            corner, verdict, lines, seconds, record = future.result()
            log(f"clock insertion: {corner} done in {seconds:.0f} s: {verdict}")
            records[corner] = read_record(verdict, record)
            if records[corner] is None:
                failed.append(corner)
    if failed:
        log(f"clock insertion: FAIL, timing sessions failed: {', '.join(failed)}")
        sys.exit(1)
    records = {corner: records[corner] for corner in corners}

    # The trunk must be the same at every corner
    nets = trunk_nets(records[corners[0]])
    for corner in corners[1:]:
        if trunk_nets(records[corner]) != nets:
            log(f"clock insertion: FAIL, the trunk at the {corner} corner differs from the {corners[0]} corner's")
            sys.exit(1)

    # Measure the wire on the way of each stage
    jobs = [("cns_top", files["top_def"], LEFS + [files["part_lef"]], top_nets(records)),
            ("cns_part", files["part_def"], LEFS, partition_nets(records))]
    wires = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        running = [pool.submit(wire_session, *job, args) for job in jobs]
        for future in concurrent.futures.as_completed(running):
            name, verdict, lines, seconds, record = future.result()
            log(f"clock insertion: wires of {name} done in {seconds:.0f} s: {verdict}")
            wires[name] = read_record(verdict, record)
            if wires[name] is None:
                failed.append(name)
    if failed:
        log(f"clock insertion: FAIL, wire sessions failed: {', '.join(failed)}")
        sys.exit(1)

    # Write the report and the table
    report = summarize(records, wires["cns_top"], wires["cns_part"])
    rows = table(records, wires["cns_top"])
    with open(f"{args.out}/report.txt", "w") as handle:
        handle.write("\n".join(report) + "\n")
    with open(f"{args.out}/table.rst", "w") as handle:
        handle.write("\n".join(rows) + "\n")
    for line in report:
        log(line)
    for line in rows:
        log(line)

    # Hold every macro's lead at the first corner to the accepted range
    low, high = (float(value) for value in args.lead.split(","))
    record = records[corners[0]]
    leads = [(macro["name"], macro["lead"])
             for tree in record["partitions"] for macro in tree["macros"]]
    leads += [(macro["name"], macro["lead"]) for macro in record["top"]["macros"]]
    outside = [f"{name} {lead:.3f} ns" for name, lead in leads if not low <= lead <= high]
    if not leads or outside:
        log(f"clock insertion: FAIL, macro lead outside {low:g} to {high:g} ns at the {corners[0]} corner: "
            f"{', '.join(outside) or 'no macro found'}")
        sys.exit(1)
    log(f"clock insertion: {len(leads)} macros lead by {min(lead for _, lead in leads):.3f} to "
        f"{max(lead for _, lead in leads):.3f} ns at the {corners[0]} corner, inside {low:g} to {high:g} ns")
    log(f"clock insertion: PASS, report in {args.out}/report.txt, table in {args.out}/table.rst")


if __name__ == "__main__":
    main()
