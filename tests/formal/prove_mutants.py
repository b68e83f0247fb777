# Proofs that the top's surviving mutants change no output

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# Units outside each argument, left free and shared by both copies
COMMON_BOXES = [
    "output_buffer",
    "frame_info_queue",
    "uplink_framer",
    "buffer_bist",
    "tap_controller",
    "sram_sp_256x32",
    "sram_2p_256x32",
]

# Lost resets follow the mutant check: the register loads its input on every
# clock edge, reset or not, and starts from any value.
MUTANTS = [
    {
        "name": "stat_ready",
        "number": 20,
        "change": "rtl/cns_top.sv:389: stat_ready is never reset",
        "file": "rtl/cns_top.sv",
        "module": "cns_top",
        "edits": [
            ("            stat_ready    <= 4'b0000;\n", ""),
            ("            stat_ready    <= part_stat_ready;\n", ""),
            ("        slot_data <= part_out_data;\n",
             "        slot_data <= part_out_data;\n        stat_ready <= part_stat_ready;\n"),
        ],
        "free_start": ["u_mutant.stat_ready"],
        "boxes": COMMON_BOXES + ["cns_part", "downlink_decoder", "config_regs", "bist_sequencer"],
        "damage": ("stat_ready_stuck_1", "stat_ready stuck at 1 with no reset",
                   [("            stat_ready    <= 4'b0000;\n", ""),
                    ("            stat_ready    <= part_stat_ready;\n", ""),
                    ("        slot_data <= part_out_data;\n",
                     "        slot_data <= part_out_data;\n        stat_ready <= 4'b1111;\n")]),
    },
    {
        "name": "dispatch_busy",
        "number": 23,
        "change": "rtl/frame_path.sv:171: dispatch_busy stuck at 0 in the idle term",
        "file": "rtl/frame_path.sv",
        "module": "frame_path",
        "edits": [
            ("    assign idle = !holding && !dispatch_busy;\n", "    assign idle = !holding && !1'b0;\n"),
        ],
        "free_start": [],
        "boxes": COMMON_BOXES + ["adc_fifo", "downlink_decoder", "config_regs",
                                 "fir_lms", "notch_filter", "write_buffer", "part_bist"],
        "damage": ("dispatch_busy_stuck_1", "dispatch_busy stuck at 1 in the idle term",
                   [("    assign idle = !holding && !dispatch_busy;\n", "    assign idle = !holding && !1'b1;\n")]),
    },
    {
        "name": "cmd_valid",
        "number": 102,
        "change": "rtl/downlink_decoder.sv:50: cmd_valid is never reset",
        "file": "rtl/downlink_decoder.sv",
        "module": "downlink_decoder",
        "edits": [
            ("            cmd_opcode   <= 2'd0;\n            cmd_valid    <= 1'b0;\n",
             "            cmd_opcode   <= 2'd0;\n"),
            ("        end else begin\n            cmd_valid    <= 1'b0;\n            opcode_error <= 1'b0;\n",
             "        end else begin\n            opcode_error <= 1'b0;\n"),
            ("                    cmd_valid <= 1'b1;\n", ""),
            ("    // Collect the address",
             "    always_ff @(posedge clk) begin\n"
             "        cmd_valid <= byte_valid && in_packet && (byte_index == last_index);\n"
             "    end\n\n    // Collect the address"),
        ],
        "free_start": ["u_mutant.u_downlink_decoder.cmd_valid"],
        "boxes": COMMON_BOXES + ["cns_part", "adc_fifo", "median_unit", "dispatch", "bist_sequencer"],
        "damage": ("cmd_valid_kept", "cmd_valid kept through reset instead of reloaded",
                   [("            cmd_opcode   <= 2'd0;\n            cmd_valid    <= 1'b0;\n",
                     "            cmd_opcode   <= 2'd0;\n")]),
    },
]

# Steps of the global clock, two or more for each cycle of clk
PROOF_DEPTH = 2

# Stop a proof after this many seconds, which counts as a failure
PROOF_SECONDS = 900

REGISTER_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
    "$sdff", "$sdffe", "$sdffce", "$dlatch", "$adlatch", "$dlatchsr", "$ff",
}


def fail(message):
    print(f"mutants: FAIL, {message}", flush=True)
    sys.exit(1)


def sram_liberty():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    files = [
        os.path.join(kit, "RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"),
        os.path.join(kit, "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"),
    ]
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    return files


def substitute(text, edits, where):
    for old, new in edits:
        if text.count(old) != 1:
            fail(f"'{old.strip()}' is not found exactly once in {where}")
        text = text.replace(old, new)
    return text


def write_copies(folder, mutant, edits):
    with open(os.path.join(ROOT, "design.json")) as handle:
        gold = [os.path.join(ROOT, file) for file in json.load(handle)["files"]]

    # Derive the mutant copy, renamed, and a top that instantiates it
    module = mutant["module"]
    with open(os.path.join(ROOT, mutant["file"])) as handle:
        text = handle.read()
    text = substitute(text, edits, mutant["file"])
    text = substitute(text, [(f"module {module} (", f"module {module}_mutant (")], mutant["file"])
    copies = {f"{module}_mutant.sv": text}
    if module != "cns_top":
        with open(os.path.join(ROOT, "rtl/cns_top.sv")) as handle:
            top = handle.read()
        top = substitute(top, [("module cns_top (", "module cns_top_mutant ("),
                               (f"    {module} u_", f"    {module}_mutant u_")], "rtl/cns_top.sv")
        copies["cns_top_mutant.sv"] = top
    paths = []
    for name, body in copies.items():
        path = os.path.join(folder, name)
        with open(path, "w") as handle:
            handle.write(body)
        paths.append(path)
    # Copy the harness beside them, so that its checks are found by file name
    harness = []
    for name in ("mutant_clock_gate.sv", "mutant_miter.sv"):
        shutil.copy(os.path.join(HERE, name), os.path.join(folder, name))
        harness.append(name)
    return gold + paths + harness


def run_yosys(folder, script_name, lines):
    with open(os.path.join(folder, script_name), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log = script_name.replace(".ys", ".log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script_name], cwd=folder,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        fail(f"yosys stopped, see {os.path.join(folder, log)}")


def tie_copies(netlist, boxes, free_start):
    top = netlist["modules"]["mutant_miter"]
    cells = top["cells"]
    netnames = top["netnames"]

    # Name every bit, preferring visible names
    bit_name = {}
    bit_names = {}
    for name, net in sorted(netnames.items(), key=lambda item: item[1].get("hide_name", 0), reverse=True):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_name[bit] = (name, index)
                if not net.get("hide_name", 0):
                    bit_names.setdefault(bit, set()).add(name)
    next_bit = max(bit_name) + 1

    def gold_bits(bits):
        result = []
        for bit in bits:
            if not isinstance(bit, int):
                result.append(bit)
                continue
            name, index = bit_name.get(bit, ("", 0))
            if not name.startswith("u_mutant."):
                return None
            partner = "u_gold." + name[len("u_mutant."):]
            if partner not in netnames:
                return None
            result.append(netnames[partner]["bits"][index])
        return result

    # Feed the mutant copy's boxed units from the gold copy's
    replace = {}
    box_inputs = []
    for name in [cell for cell in cells if cell.startswith("u_mutant.")]:
        cell = cells[name]
        if cell["type"] not in boxes:
            continue
        partner = cells.get("u_gold." + name[len("u_mutant."):])
        if partner is None or partner["type"] != cell["type"]:
            fail(f"{name} has no gold partner")
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit, gold in zip(cell["connections"][port], partner["connections"][port]):
                    if isinstance(bit, int):
                        replace[bit] = gold
            else:
                box_inputs.append((f"{name}.{port}", partner["connections"][port], cell["connections"][port]))
        del cells[name]

    def mapped(bits):
        return [replace.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]

    for cell in cells.values():
        for port in cell["connections"]:
            cell["connections"][port] = mapped(cell["connections"][port])
    for net in netnames.values():
        net["bits"] = mapped(net["bits"])
    box_inputs = [(label, gold, mapped(mutant)) for label, gold, mutant in box_inputs]

    # Pair the registers of the two copies by name
    pairs = []
    unpaired = []
    for name, cell in cells.items():
        if cell["type"] not in REGISTER_TYPES:
            continue
        mutant_bits = cell["connections"]["Q"]
        label = bit_name.get(mutant_bits[0], (name, 0))[0] if isinstance(mutant_bits[0], int) else name
        if not label.startswith("u_mutant."):
            continue
        names = bit_names.get(mutant_bits[0], set()) if isinstance(mutant_bits[0], int) else set()
        gold = gold_bits(mutant_bits)
        if gold is None:
            unpaired.append(label)
            continue
        pairs.append((label, names, gold, mutant_bits))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def add(kind, label, connections, parameters=None, directions=None):
        cells[f"$mutants${len(cells)}"] = {
            "hide_name": 1,
            "type": kind,
            "parameters": parameters or {},
            "attributes": {"src": label},
            "port_directions": directions,
            "connections": connections,
        }

    def equal(label, gold, mutant):
        result = new_bit()
        width = len(gold)
        add("$eq", label, {"A": gold, "B": mutant, "Y": [result]},
            {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
            {"A": "input", "B": "input", "Y": "output"})
        return result

    # Assert equal inputs at the boxes and equal registers, and start the copies alike
    initial = new_bit()
    add("$initstate", "initial_step", {"Y": [initial]}, {}, {"Y": "output"})
    later = new_bit()
    add("$not", "initial_step", {"A": [initial], "Y": [later]},
        {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, {"A": "input", "Y": "output"})
    for label, gold, mutant in box_inputs:
        add("$assert", f"box_input:{label}", {"A": [equal(label, gold, mutant)], "EN": ["1"]},
            {}, {"A": "input", "EN": "input"})
    free = 0
    for label, names, gold, mutant in pairs:
        if names & set(free_start):
            free += 1
            continue
        same = equal(label, gold, mutant)
        add("$assert", f"register:{label}", {"A": [same], "EN": ["1"]}, {}, {"A": "input", "EN": "input"})
        start = new_bit()
        add("$or", f"start:{label}", {"A": [later], "B": [same], "Y": [start]},
            {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            {"A": "input", "B": "input", "Y": "output"})
        add("$assume", f"start:{label}", {"A": [start], "EN": ["1"]}, {}, {"A": "input", "EN": "input"})
    if free != len(free_start):
        fail(f"the mutated register is not among the paired ones ({free} of {len(free_start)} found)")
    return len(box_inputs), len(pairs), unpaired


def elaborate(folder, mutant, edits):
    os.makedirs(folder, exist_ok=True)
    files = write_copies(folder, mutant, edits)
    options = " ".join(f"--blackboxed-module {box}" for box in mutant["boxes"])

    # Read both copies, keep only the miter's checks, and flatten
    run_yosys(folder, "read.ys", [
        f"read_liberty -lib {' '.join(sram_liberty())}",
        f"read_slang --top mutant_miter -G MUTANT={mutant['number']} --single-unit --ignore-timing {options} "
        + " ".join(files),
        "hierarchy -top mutant_miter",
        "proc",
        "flatten",
        "chformal -remove t:$check a:src=mutant_miter.sv:* %d",
        "chformal -lower",
        "memory_collect",
        "memory_map",
        "opt_clean",
        "write_json flat.json",
    ])
    with open(os.path.join(folder, "flat.json")) as handle:
        netlist = json.load(handle)
    boxes, pairs, unpaired = tie_copies(netlist, set(mutant["boxes"]), mutant["free_start"])
    with open(os.path.join(folder, "tied.json"), "w") as handle:
        json.dump(netlist, handle)

    # Free the gold copy's boxed units, now shared by both
    run_yosys(folder, "tie.ys", [
        "read_json tied.json",
        "hierarchy -top mutant_miter",
        "cutpoint -blackbox",
        "select -assert-none t:$mem*",
        "opt_clean",
        "write_rtlil miter.il",
    ])
    return boxes, pairs, unpaired


def run_sby(folder, mode, depth, engine):
    with open(os.path.join(folder, "miter.sby"), "w") as handle:
        handle.write("[options]\n")
        handle.write(f"mode {mode}\n")
        handle.write(f"depth {depth}\n")
        handle.write("multiclock on\n")
        handle.write(f"timeout {PROOF_SECONDS}\n")
        handle.write("\n[engines]\n")
        handle.write(f"{engine}\n")
        handle.write("\n[script]\n")
        handle.write("read_rtlil miter.il\n")
        handle.write("prep -top mutant_miter\n")
        handle.write("\n[files]\n")
        handle.write("miter.il\n")
    subprocess.run(["sby", "-f", "miter.sby"], cwd=folder, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    status_file = os.path.join(folder, "miter", "status")
    if not os.path.isfile(status_file):
        return "ERROR", []
    with open(status_file) as handle:
        words = handle.read().split()
    status = words[0] if words else "ERROR"
    failed = []
    with open(os.path.join(folder, "miter", "logfile.txt")) as handle:
        for line in handle:
            if "Assert failed in" in line or "failed assertion" in line:
                message = line.split("  ", 1)[-1].strip()
                if message not in failed:
                    failed.append(message)
    return status, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/formal-mutants")
    parser.add_argument("--only", default="", help="comma-separated mutant names")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    for tool in ("yosys", "sby", "yices-smt2"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the path")
    chosen = [mutant for mutant in MUTANTS if not args.only or mutant["name"] in args.only.split(",")]
    good = True

    for mutant in chosen:
        name = mutant["name"]

        # Prove the mutant equal to the design at every output
        print(f"{name}: mutant {mutant['number']}, {mutant['change']}", flush=True)
        folder = os.path.join(out, name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        boxes, pairs, unpaired = elaborate(folder, mutant, mutant["edits"])
        print(f"{name}: {pairs} register pairs and {boxes} boxed inputs compared, "
              f"{len(unpaired)} registers unpaired", flush=True)
        for label in unpaired:
            print(f"  unpaired {label}", flush=True)
        print(f"{name}: k-induction, depth {PROOF_DEPTH}", flush=True)
        start = time.time()
        status, failed = run_sby(folder, "prove", PROOF_DEPTH, "smtbmc yices")
        seconds = time.time() - start
        for line in failed:
            print(f"  {line}", flush=True)
        if status == "PASS":
            print(f"{name}: proved equal in {seconds:.0f} s", flush=True)
        else:
            good = False
            word = {"UNKNOWN": "undecided", "TIMEOUT": "timed out"}.get(status, status)
            print(f"{name}: {word} after {seconds:.0f} s, see {os.path.join(folder, 'miter')}", flush=True)

        # Damage the mutant and expect a counterexample
        damage, meaning, edits = mutant["damage"]
        print(f"{damage}: {meaning}", flush=True)
        folder = os.path.join(out, damage)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        elaborate(folder, mutant, edits)
        print(f"{damage}: k-induction, depth {PROOF_DEPTH}", flush=True)
        start = time.time()
        status, failed = run_sby(folder, "prove", PROOF_DEPTH, "smtbmc yices")
        seconds = time.time() - start
        for line in failed:
            print(f"  {line}", flush=True)
        if status == "FAIL" and failed:
            print(f"{damage}: failed from reset as it must in {seconds:.0f} s", flush=True)
        elif status == "UNKNOWN" and failed:
            print(f"{damage}: not proved as it must, induction counterexample in {seconds:.0f} s", flush=True)
        else:
            good = False
            print(f"{damage}: {status} after {seconds:.0f} s, where a failed assertion was expected", flush=True)

    print(f"mutants: {'PASS' if good else 'FAIL'}")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
