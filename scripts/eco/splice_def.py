#!/usr/bin/env python3
# Metal-only change: splice routed nets into a frozen DEF

import argparse
import collections
import json
import pathlib
import re
import sys

VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}


def fail(message):
    print(f"splice: FAIL, {message}")
    sys.exit(1)


def sections(text):
    """Header, net entries by name (in order) and trailer of a DEF."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail("no NETS section")
    body = text[start.end():end.start()]
    entries = collections.OrderedDict()
    for match in re.finditer(r"^    - (\S+).*?;\n", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
    if len(entries) != int(start.group(1)):
        fail(f"{len(entries)} net entries read where the section says {start.group(1)}")
    return text[:start.start()], entries, text[end.start():]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n.*?^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match.group(0)


def pins(entry):
    head = entry.split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def wiring(entry, units):
    """Wire length (um) by layer, and the via and cut layers, of a net entry."""
    length = collections.Counter()
    layers = set()
    routed = entry.split("+ ROUTED", 1)
    if len(routed) < 2:
        return length, layers
    for piece in re.split(r"\bNEW\b", routed[1]):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        layers.add(layer)
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece)
        previous = None
        for x, y in points:
            if previous:
                px, py = previous
                x = px if x == "*" else x
                y = py if y == "*" else y
                length[layer] += (abs(int(x) - int(px)) + abs(int(y) - int(py))) / units
            previous = (x, y)
        for via in re.findall(r"\b(Via\d|TopVia\d)\w*", piece):
            layers.add(via)
            layers.update(VIA_LAYERS[via])
    return length, layers


def main():
    parser = argparse.ArgumentParser(description="Take the touched nets of a routed scratch DEF into a frozen DEF")
    parser.add_argument("--start", required=True, help="the frozen layout's DEF")
    parser.add_argument("--routed", required=True, help="the scratch DEF with the touched nets routed")
    parser.add_argument("--touched", required=True, help="names of the touched nets, one a line")
    parser.add_argument("--layers", required=True, help="layers the change may use, comma-separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start_text = pathlib.Path(args.start).read_text()
    routed_text = pathlib.Path(args.routed).read_text()
    touched = [line.strip() for line in pathlib.Path(args.touched).read_text().splitlines() if line.strip()]
    allowed = set(args.layers.split(","))
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", start_text, re.M).group(1))
    print(f"splice: {len(touched)} touched nets from {args.routed} into {args.start}")

    # The scratch copy must hold the same cells, vias and supply wiring
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if section(start_text, name) != section(routed_text, name):
            fail(f"the scratch DEF's {name} section differs from the start's")
    print("splice: COMPONENTS, VIAS and SPECIALNETS of the scratch copy equal the start's")

    # Replace the touched entries, add the new nets after the old ones
    head, start_nets, tail = sections(start_text)
    _, routed_nets, _ = sections(routed_text)
    if set(start_nets) - set(routed_nets):
        fail(f"nets missing from the scratch DEF: {sorted(set(start_nets) - set(routed_nets))[:5]}")
    unexpected = [name for name in routed_nets if name not in start_nets and name not in touched]
    if unexpected:
        fail(f"new nets that the change does not name: {unexpected[:5]}")
    records = []
    nets = collections.OrderedDict(start_nets)
    for name in touched:
        if name not in routed_nets:
            fail(f"touched net {name} is not in the scratch DEF")
        entry = routed_nets[name]
        if "+ ROUTED" not in entry and len(pins(entry)) > 1:
            fail(f"touched net {name} has {len(pins(entry))} pins and no routing")
        old = start_nets.get(name)
        old_length, _ = wiring(old, units) if old else (collections.Counter(), set())
        new_length, layers = wiring(entry, units)
        if layers - allowed:
            fail(f"net {name} is routed on {sorted(layers - allowed)}")
        nets[name] = entry
        records.append({"net": name, "state": "changed" if old else "new",
                        "pins_before": len(pins(old)) if old else 0, "pins_after": len(pins(entry)),
                        "length_before_um": round(sum(old_length.values()), 2),
                        "length_after_um": round(sum(new_length.values()), 2),
                        "layers": sorted(layers)})

    # Every other net keeps its entry byte for byte
    for name, entry in start_nets.items():
        if name not in touched and nets[name] != entry:
            fail(f"untouched net {name} changed")
    text = head + f"NETS {len(nets)} ;\n" + "".join(nets.values()) + tail
    pathlib.Path(args.out).write_text(text)

    # Report
    added = sum(r["length_after_um"] - r["length_before_um"] for r in records)
    by_layer = collections.Counter()
    for name in touched:
        length, _ = wiring(nets[name], units)
        by_layer.update(length)
    summary = {"touched_nets": len(touched), "new_nets": sum(r["state"] == "new" for r in records),
               "changed_nets": sum(r["state"] == "changed" for r in records),
               "untouched_nets_identical": len(start_nets) - sum(r["state"] == "changed" for r in records),
               "wire_length_added_um": round(added, 2),
               "touched_length_by_layer_um": {layer: round(value, 2) for layer, value in sorted(by_layer.items())},
               "layers_used": sorted(set().union(*(r["layers"] for r in records))),
               "nets": records}
    pathlib.Path(args.report).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"splice: {summary['changed_nets']} nets rerouted, {summary['new_nets']} new, "
          f"{summary['untouched_nets_identical']} untouched nets identical")
    print(f"splice: wire length added {added:.1f} um, layers {', '.join(summary['layers_used'])}")
    print(f"splice: PASS, wrote {args.out}")


if __name__ == "__main__":
    main()
