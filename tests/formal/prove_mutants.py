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

# Each number is the mutant's in the draw that it survived, and selects its
# miter. Lost resets follow the mutant check: the register loads its input on every
# clock edge, reset or not, and starts from any value.
MUTANTS = [
    {
        "name": "stat_ready",
        "number": 20,
        "change": "rtl/cns_top.sv:421: stat_ready is never reset, a survivor before the configuration stage moved the draw",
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
        "change": "rtl/frame_path.sv:177: dispatch_busy stuck at 0 in the idle term",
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
        "number": 107,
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

# Steps that reach past the reset and the synchronizers into the damage
DAMAGE_DEPTH = 40

# Stop a proof after this many seconds, which counts as a failure
PROOF_SECONDS = 900

# Register types whose pairs can be shared
SHARED_TYPES = {"$ff", "$dff", "$dffe", "$adff", "$aldff", "$dlatch"}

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

    # Share each register pair, so that both copies read the gold register.
    # Its inputs are compared instead, the data only outside an asynchronous
    # load or a closed latch, and logic that the mutant leaves alone merges.
    gold_register = {}
    for name, cell in cells.items():
        if cell["type"] in REGISTER_TYPES and not name.startswith("u_mutant."):
            gold_register[tuple(map(str, cell["connections"]["Q"]))] = name
    shared = []
    unpaired = []
    free = 0
    for name in list(cells):
        cell = cells[name]
        if cell["type"] not in REGISTER_TYPES:
            continue
        mutant_bits = cell["connections"]["Q"]
        label = bit_name.get(mutant_bits[0], (name, 0))[0] if isinstance(mutant_bits[0], int) else name
        if not label.startswith("u_mutant."):
            continue
        names = bit_names.get(mutant_bits[0], set()) if isinstance(mutant_bits[0], int) else set()
        if names & set(free_start):
            free += 1
            continue
        gold = gold_bits(mutant_bits)
        partner = gold_register.get(tuple(map(str, gold))) if gold is not None else None
        if partner == name:
            # A harness register seen through a port of both copies
            continue
        if partner is None:
            unpaired.append(label)
            continue
        partner_cell = cells[partner]
        if partner_cell["type"] != cell["type"] or partner_cell["parameters"] != cell["parameters"]:
            fail(f"{label} is a {cell['type']} and its gold partner a {partner_cell['type']}")
        if cell["type"] not in SHARED_TYPES:
            fail(f"{label} is a {cell['type']}, which the pairing does not handle")
        for bit, gold_bit in zip(mutant_bits, gold):
            if isinstance(bit, int):
                replace[bit] = gold_bit
        shared.append((label, cell, partner_cell))
        del cells[name]
    if free != len(free_start):
        fail(f"the mutated register is not among the paired ones ({free} of {len(free_start)} found)")

    def mapped(bits):
        return [replace.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]

    for cell in cells.values():
        for port in cell["connections"]:
            cell["connections"][port] = mapped(cell["connections"][port])
    for net in netnames.values():
        net["bits"] = mapped(net["bits"])
    box_inputs = [(label, gold, mapped(mutant)) for label, gold, mutant in box_inputs]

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

    def level(label, bit, high):
        if high:
            return bit
        result = new_bit()
        add("$not", label, {"A": [bit], "Y": [result]},
            {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, {"A": "input", "Y": "output"})
        return result

    def either(label, first, second):
        result = new_bit()
        add("$or", label, {"A": [first], "B": [second], "Y": [result]},
            {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            {"A": "input", "B": "input", "Y": "output"})
        return result

    def check(label, bit):
        add("$assert", label, {"A": [bit], "EN": ["1"]}, {}, {"A": "input", "EN": "input"})

    # Assert equal inputs at the boxes and at the shared registers
    for label, gold, mutant in box_inputs:
        check(f"box_input:{label}", equal(label, gold, mutant))
    for label, cell, partner in shared:
        ports = cell["connections"]
        gold_ports = partner["connections"]
        for port in ("CLK", "ARST", "ALOAD", "AD", "EN"):
            if port in ports:
                check(f"register_{port.lower()}:{label}", equal(label, gold_ports[port], mapped(ports[port])))
        same = equal(label, gold_ports["D"], mapped(ports["D"]))
        parameters = cell["parameters"]
        for port, polarity, ignored_when in (("ARST", "ARST_POLARITY", 1), ("ALOAD", "ALOAD_POLARITY", 1),
                                             ("EN", "EN_POLARITY", 0)):
            if port in ports:
                high = int(str(parameters[polarity]), 2) == ignored_when
                same = either(label, same, level(label, gold_ports[port][0], high))
        check(f"register:{label}", same)
    return len(box_inputs), len(shared), unpaired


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
        "opt_expr -keepdc",
        "opt_merge",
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
        print(f"{name}: {pairs} register pairs shared, their inputs and {boxes} boxed inputs compared, "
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

        # Damage the mutant and expect a trace from reset
        damage, meaning, edits = mutant["damage"]
        print(f"{damage}: {meaning}", flush=True)
        folder = os.path.join(out, damage)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        elaborate(folder, mutant, edits)
        print(f"{damage}: bounded check, depth {DAMAGE_DEPTH}", flush=True)
        start = time.time()
        status, failed = run_sby(folder, "bmc", DAMAGE_DEPTH, "smtbmc yices")
        seconds = time.time() - start
        for line in failed:
            print(f"  {line}", flush=True)
        if status == "FAIL" and failed:
            print(f"{damage}: failed from reset as it must in {seconds:.0f} s", flush=True)
        else:
            good = False
            print(f"{damage}: {status} after {seconds:.0f} s, where a failed assertion was expected", flush=True)

    print(f"mutants: {'PASS' if good else 'FAIL'}")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
