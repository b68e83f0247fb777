# RTL copies for the top's bench

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

DELAY_STAGES = 10

# Release 1.2's frame assembly, with its 67-cycle window
RELEASE_1_2 = "fb07231"
ASSEMBLY_FILES = ["rtl/adc_fifo.sv", "rtl/frame_assembler.sv", "rtl/frame_path.sv"]

# A window that closes when another port's next frame has begun, about one frame period
WINDOW_WORDS = "({2'b00, count[p]} + level[p] >= WINDOW_WORDS)) || state[p] == DONE;"
WINDOW_NEXT = "({2'b00, count[p]} + level[p] >= 6'd17)) || (state[p] == DONE && level[p] != 6'd0);"

# The first frame after a core reset, closed to every port whose sync word is not at its FIFO head
# as the frame opens
FIRST_FRAME = """
    logic first_frame;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_frame <= 1'b1;
        end else if (settled) begin
            first_frame <= 1'b0;
        end
    end
"""

# NOTCH taken into the sections one frame late
NOTCH_DECLARED = "    logic [14:0] work_notch;\n"
NOTCH_RESET = "            work_notch <= {3'b000, 4'd4, 4'd5, 4'd5};\n"
NOTCH_TAKEN = "            work_notch <= notch_register;\n"

# CTRL.RUN cleared, with input still taken for 300 cycles
RUN_LATE = """
    logic [8:0] run_wait;
    logic       run_late;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_wait <= '0;
            run_late <= 1'b1;
        end else if (run) begin
            run_wait <= '0;
            run_late <= 1'b1;
        end else if (run_wait != 9'd300) begin
            run_wait <= run_wait + 9'd1;
        end else begin
            run_late <= 1'b0;
        end
    end

    assign drop = !run_late || !parts_ready || hold;
"""

# The uplink's output register reset at a clock edge instead of at once
OUTPUT_REGISTER = "    // Output register\n    always_ff @(posedge clk or negedge rst_n) begin\n"
OUTPUT_REGISTER_SYNC = "    // Output register\n    always_ff @(posedge clk) begin\n"

# The notch settings loaded in every cycle instead of as slot 0 reaches the section step
SETTINGS_STEP = "            if (slot_phase[10] && final_chan == 4'd0) begin\n                adapt_step"
SETTINGS_EVERY_CYCLE = "            if (1'b1) begin\n                adapt_step"

# A direct write held off while port A reads the other coefficient set
GUARD = "coef_busy_sets[head_addr[7]];"
GUARD_OTHER = "coef_busy_sets[~head_addr[7]];"

# A case's expected word that the case folder of the copy changes
CASE_NAME = "workload"
CASE_LINE = 40

WRAPPER = """
// Partition with its outputs delayed

module cns_part (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        smp_valid,
    input  logic [3:0]  smp_chan,
    input  logic        smp_absent,
    input  logic [12:0] smp_data,
    input  logic [12:0] med_value,
    output logic        out_valid,
    output logic [3:0]  out_chan,
    output logic [15:0] out_data,
    input  logic        cfg_valid,
    input  logic [1:0]  cfg_target,
    input  logic [7:0]  cfg_addr,
    input  logic [95:0] cfg_data,
    output logic        stat_ready,
    output logic        stat_idle,
    output logic        stat_cfg_drop,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_port,
    input  logic [7:0]  bist_addr,
    input  logic        bist_inv,
    input  logic        bist_chk,
    input  logic        bist_clr,
    output logic [7:0]  bist_fail,
    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out
);

    localparam int STAGES = {stages};
    localparam int WIDTH = 1 + 4 + 16 + 3 + 8;

    logic [WIDTH-1:0] core_out;
    logic [WIDTH-1:0] stage [STAGES];

    cns_part_core u_core (
        .clk           (clk),
        .rst_n         (rst_n),
        .smp_valid     (smp_valid),
        .smp_chan      (smp_chan),
        .smp_absent    (smp_absent),
        .smp_data      (smp_data),
        .med_value     (med_value),
        .out_valid     (core_out[0]),
        .out_chan      (core_out[4:1]),
        .out_data      (core_out[20:5]),
        .cfg_valid     (cfg_valid),
        .cfg_target    (cfg_target),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .stat_ready    (core_out[21]),
        .stat_idle     (core_out[22]),
        .stat_cfg_drop (core_out[23]),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_port     (bist_port),
        .bist_addr     (bist_addr),
        .bist_inv      (bist_inv),
        .bist_chk      (bist_chk),
        .bist_clr      (bist_clr),
        .bist_fail     (core_out[31:24]),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Shift every output through the stages, from the reset values of the core's outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < STAGES; s++)
                stage[s] <= '0;
        end else begin
            stage[0] <= core_out;
            for (int s = 1; s < STAGES; s++)
                stage[s] <= stage[s - 1];
        end
    end

    assign {{bist_fail, stat_cfg_drop, stat_idle, stat_ready, out_data, out_chan, out_valid}} = stage[STAGES - 1];

endmodule
"""


def release_file(path):
    return subprocess.run(["git", "show", f"{RELEASE_1_2}:{path}"], check=True, capture_output=True,
                          text=True).stdout


def change(text, old, new, what):
    if old not in text:
        sys.exit(f"bench_copy: {what}: '{old}' not found")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["delay", "window67", "window76", "window_next", "first_absent", "no_fill",
                                           "notch_late", "run_late", "uplink_sync_reset", "cases",
                                           "notch_every_cycle", "guard_other_set"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--periods", nargs="+", type=float, required=True)
    args = parser.parse_args()

    # Copy the RTL
    out = Path(args.out)
    rtl = out / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree("rtl", rtl)

    # Change the copy
    if args.kind == "delay":
        part = rtl / "cns_part.sv"
        text = change(part.read_text(), "module cns_part\n", "module cns_part_core\n", "cns_part.sv")
        part.write_text(text + WRAPPER.format(stages=DELAY_STAGES))
        print(f"bench_copy: cns_part's outputs delayed by {DELAY_STAGES} register stages")
    elif args.kind in ("window67", "window76"):
        for path in ASSEMBLY_FILES:
            (out / path).write_text(release_file(path))
        if args.kind == "window76":
            assembler = out / "rtl/frame_assembler.sv"
            assembler.write_text(change(assembler.read_text(), "TIMEOUT = 7'd67;", "TIMEOUT = 7'd76;",
                                        "frame_assembler.sv"))
        print(f"bench_copy: frame assembly of {RELEASE_1_2}, window {args.kind[-2:]} cycles")
    elif args.kind == "window_next":
        assembler = rtl / "frame_assembler.sv"
        assembler.write_text(change(assembler.read_text(), WINDOW_WORDS, WINDOW_NEXT, "frame_assembler.sv"))
        print("bench_copy: the window closes when another port's next frame has begun")
    elif args.kind == "first_absent":
        assembler = rtl / "frame_assembler.sv"
        text = change(assembler.read_text(), "    assign drop = !run || !parts_ready || hold;\n",
                      "    assign drop = !run || !parts_ready || hold;\n" + FIRST_FRAME, "frame_assembler.sv")
        text = change(text, "        aged = 1'b0;\n", "        aged = first_frame && frame_open;\n", "frame_assembler.sv")
        assembler.write_text(text)
        print("bench_copy: the first frame after a core reset takes no sync word after its opening one")
    elif args.kind == "notch_late":
        sequencer = rtl / "part_sequencer.sv"
        text = change(sequencer.read_text(), NOTCH_DECLARED, NOTCH_DECLARED + "    logic [14:0] notch_late;\n",
                      "part_sequencer.sv")
        text = change(text, NOTCH_RESET, NOTCH_RESET + NOTCH_RESET.replace("work_notch", "notch_late"),
                      "part_sequencer.sv")
        text = change(text, NOTCH_TAKEN, "            work_notch <= notch_late;\n"
                      + NOTCH_TAKEN.replace("work_notch", "notch_late"), "part_sequencer.sv")
        sequencer.write_text(text)
        print("bench_copy: NOTCH reaches the notch sections one frame late")
    elif args.kind == "run_late":
        assembler = rtl / "frame_assembler.sv"
        assembler.write_text(change(assembler.read_text(), "    assign drop = !run || !parts_ready || hold;\n",
                                    RUN_LATE, "frame_assembler.sv"))
        print("bench_copy: input is taken for 300 cycles after CTRL.RUN is cleared")
    elif args.kind == "uplink_sync_reset":
        framer = rtl / "uplink_framer.sv"
        framer.write_text(change(framer.read_text(), OUTPUT_REGISTER, OUTPUT_REGISTER_SYNC, "uplink_framer.sv"))
        print("bench_copy: the uplink's output register is reset at the next clk edge")
    elif args.kind == "notch_every_cycle":
        sequencer = rtl / "part_sequencer.sv"
        sequencer.write_text(change(sequencer.read_text(), SETTINGS_STEP, SETTINGS_EVERY_CYCLE, "part_sequencer.sv"))
        print("bench_copy: the notch settings follow NOTCH in every cycle")
    elif args.kind == "guard_other_set":
        buffer = rtl / "write_buffer.sv"
        buffer.write_text(change(buffer.read_text(), GUARD, GUARD_OTHER, "write_buffer.sv"))
        print("bench_copy: a direct coefficient write is held off while port A reads the other set")
    elif args.kind == "cases":
        cases = out / "cases"
        if cases.exists():
            shutil.rmtree(cases)
        shutil.copytree("tests/cases", cases)
        expect = cases / CASE_NAME / "expect.hex"
        lines = expect.read_text().split("\n")
        lines[CASE_LINE] = f"{int(lines[CASE_LINE], 16) ^ 1:08x}"
        expect.write_text("\n".join(lines))
        print(f"bench_copy: {expect} line {CASE_LINE + 1} changed in its lowest bit")
    else:
        buffer = rtl / "write_buffer.sv"
        buffer.write_text(change(buffer.read_text(), "assign full = count[2];", "assign full = 1'b0;",
                                 "write_buffer.sv"))
        print("bench_copy: the write buffer never reports full")

    # Design file and sign-off configuration for each core period
    design = json.loads(Path("design.json").read_text())
    design["files"] = [str(out / path) if path.startswith("rtl/") else path for path in design["files"]]
    if args.kind == "cases":
        design["bench"]["data"] = [str(out / "cases")]
        design["bench"]["defines"]["CASE_FOLDER"] = f'"{out / "cases"}"'
    for period in args.periods:
        for clock in design["clocks"]:
            if clock["port"] == "clk":
                clock["period_ns"] = period
                clock["target_ns"] = period
        name = f"{args.kind}_{period:.3f}".replace(".", "p")
        (out / f"{name}.json").write_text(json.dumps(design, indent=1) + "\n")
        (out / f"{name}.toml").write_text(
            f'include = ["signoff/cns_top.limits.toml", "signoff/cns_top.shared.toml"]\n'
            f'design = "{out / name}.json"\n')
        print(f"bench_copy: {out / name}.toml at {period} ns")


if __name__ == "__main__":
    main()
