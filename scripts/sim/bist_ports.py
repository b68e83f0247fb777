# Macro port monitors for the BIST bench

import argparse

PARTITION_MACROS = ["u_coef0", "u_coef1", "u_coef2", "u_notch"]
BUFFER_MACROS = ["u_obuf0", "u_obuf1"]


# Macro path below the bench's dut, as the netlist or the RTL names it
def macro_path(partition, macro, style):
    if style == "netlist":
        local = "\\" + macro + "/u_mem "
    else:
        local = macro + ".u_mem"
    return f"dut.{partition}.{local}" if partition else f"dut.{local}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--style", choices=["netlist", "rtl"], default="netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Fail bit order: each partition's macros, port A then B, then the buffer macros
    ports = []
    for partition in args.partitions:
        for macro in PARTITION_MACROS:
            for port in "AB":
                ports.append((f"{partition}/{macro} port {port}", macro_path(partition, macro, args.style), port, 2))
    for macro in BUFFER_MACROS:
        ports.append((f"{macro} port A", macro_path("", macro, args.style), "A", 2))

    with open(args.out, "w") as out:
        out.write("// Macro ports in fail bit order\n\n")
        names = ",\n    ".join(f'"{name}"' for name, _, _, _ in ports)
        out.write(f"localparam string PORT_NAME [{len(ports)}] = '{{\n    {names}\n}};\n\n")
        passes = ", ".join(str(count) for _, _, _, count in ports)
        out.write(f"localparam int PASSES [{len(ports)}] = '{{{passes}}};\n\n")

        for index, (_, path, port, _) in enumerate(ports):
            pins = ["    .clk      (clk)", "    .counting (counting)", f"    .men      ({path}.{port}_MEN)"]
            pins += [f"    .bist_{pin:<4}({path}.{port}_BIST_{pin.upper()})" for pin in ["en", "men", "wen", "ren"]]
            out.write(f"bist_port_monitor u_port{index} (\n" + ",\n".join(pins) + "\n);\n\n")

        for field in ["writes", "reads", "unknown", "enabled", "busy_at_switch"]:
            out.write(f"function automatic int port_{field}(int index);\n")
            out.write("    case (index)\n")
            for index in range(len(ports)):
                out.write(f"        {index}: return u_port{index}.{field};\n")
            out.write("        default: return -1;\n")
            out.write("    endcase\n")
            out.write("endfunction\n\n")

    print(f"bist ports: {len(ports)} macro ports written to {args.out}")


if __name__ == "__main__":
    main()
