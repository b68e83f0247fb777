# Partition budget margins

import argparse
import csv
import fnmatch
import re
import sys
import tomllib


def fail(message):
    print(f"budget-margin: FAIL, {message}", flush=True)
    sys.exit(1)


def port_rules(config):
    # Read the partition's port budgets, as its sign-off configuration gives them
    try:
        with open(config, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"can't read {config}: {error}")
    rules = []
    for port in data.get("timing", {}).get("port", []):
        for key, direction in (("input_ns", "input"), ("output_ns", "output")):
            if key in port:
                rules.append((port["name"], direction, port.get("modes"), float(port[key][1])))
    if not rules:
        fail(f"{config} gives no port budget")
    return rules


def budget_of(rules, pin, direction, mode):
    # Take the first rule whose name, direction and modes match, as the configuration lists them
    base = re.sub(r"\[.*$", "", pin)
    for name, rule_direction, modes, budget in rules:
        if rule_direction != direction or (modes and mode not in modes):
            continue
        if fnmatch.fnmatchcase(base, name) or fnmatch.fnmatchcase(pin, name):
            return name, budget
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/cns_part.toml")
    parser.add_argument("--table", action="append", required=True, help="MODE=FILE, a table of make boundary-budget")
    args = parser.parse_args()
    rules = port_rules(args.config)
    failures = 0
    for entry in args.table:
        mode, _, path = entry.partition("=")
        if not path:
            fail(f"{entry} is not MODE=FILE")
        try:
            with open(path) as handle:
                rows = list(csv.DictReader(handle, delimiter="\t"))
        except OSError as error:
            fail(f"can't read {path}: {error}")
        if not rows:
            fail(f"{path} holds no pin")

        # Find the worst top share and partition room of each budget
        groups = {}
        for row in rows:
            name, budget = budget_of(rules, row["pin"], row["direction"], mode)
            if name is None:
                fail(f"{mode}: no budget in {args.config} for {row['partition']}/{row['pin']}")
            try:
                top = float(row["top_share_ns"])
                room = float(row["partition_room_ns"])
            except (KeyError, ValueError):
                fail(f"{path}: unreadable row {row}")
            group = groups.setdefault(name, {"budget": budget, "top": -1e9, "room": 1e9, "pins": 0})
            group["pins"] += 1
            if top > group["top"]:
                group["top"], group["top_pin"] = top, f"{row['partition']}/{row['pin']}"
            if room < group["room"]:
                group["room"], group["room_pin"] = room, f"{row['partition']}/{row['pin']}"

        # Report each budget's margins, and fail on a side without one
        print(f"budget-margin: {mode}, {len(rows)} pins against {args.config}", flush=True)
        for name, group in groups.items():
            top_margin = group["budget"] - group["top"]
            room_margin = group["room"] - group["budget"]
            verdict = "ok" if top_margin > 0 and room_margin > 0 else "MISS"
            print(f"budget-margin: {mode} {name:12s} {group['pins']:4d} pins, budget {group['budget']:.3f} ns, "
                  f"top share {group['top']:.3f} ({group['top_pin']}), margin {top_margin:+.3f}, "
                  f"partition room {group['room']:.3f} ({group['room_pin']}), margin {room_margin:+.3f}, {verdict}",
                  flush=True)
            failures += verdict != "ok"
    if failures:
        fail(f"{failures} budgets without margin on one side")
    print("budget-margin: PASS", flush=True)


if __name__ == "__main__":
    main()
