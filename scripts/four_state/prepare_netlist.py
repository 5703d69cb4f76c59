#!/usr/bin/env python3
# usage: prepare_netlist.py --kit DIR --out DIR [--bad NAME] [--flops random|unknown] NETLIST...
# Writes a copy of each netlist, the flop wrappers (cells.v) and files.f into OUT.
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", re.S | re.M)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)

# bad inputs that the check must reject: instance, pin, new connection
BAD_INPUTS = {
    # every step is taken as continuing a stream, the gate-level image of the
    # RTL edit of prepare_rtl.sh (the loader's first-step flag never set)
    "stream_start": ("\\u_loader.first$_DFFE_PP_ ", "D", "1'b0"),
}


def kit_ports(kit):
    ports = {}
    for source in sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")):
        for name, order, body in MODULE.findall(source.read_text()):
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[name] = [(port.strip(), directions[port.strip()]) for port in order.split(",")]
    return ports


def apply_bad_input(text, bad):
    instance, pin, connection = BAD_INPUTS[bad]
    start = text.find(instance + " (")
    if start < 0 or text.find(instance + " (", start + 1) >= 0:
        sys.exit(f"four-state: bad input {bad}: instance {instance.strip()} not found exactly once")
    end = text.index(");", start)
    cell = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\(([^()]*)\)", f".{pin}({connection})", cell)
    if count != 1:
        sys.exit(f"four-state: bad input {bad}: pin {pin} of {instance.strip()} not found")
    print(f"four-state: bad input {bad} applied to {instance.strip()} pin {pin}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--bad", default="")
    parser.add_argument("--flops", choices=("random", "unknown"), default="random",
                        help="start state of every flop (default: random)")
    parser.add_argument("netlists", type=Path, nargs="+")
    arguments = parser.parse_args()
    if arguments.bad and arguments.bad not in BAD_INPUTS:
        sys.exit(f"four-state: bad input {arguments.bad} has no netlist form")

    ports = kit_ports(arguments.kit)
    arguments.out.mkdir(parents=True, exist_ok=True)
    used = set()
    bad_applied = False

    # one model a cell: the kit gives RVT only, and the threshold voltage
    # changes no function
    def rename(match):
        name = match.group(1)
        if name not in ports:
            sys.exit(f"four-state: no kit model for {match.group(0)}")
        used.add(name)
        return f"{name}_four_state" if FLOP.match(name) else f"{name}_ASAP7_75t_R"

    copies = []
    for netlist in arguments.netlists:
        if not netlist.is_file():
            sys.exit(f"four-state: no netlist {netlist}")
        text = netlist.read_text()
        if arguments.bad and BAD_INPUTS[arguments.bad][0] + " (" in text:
            text = apply_bad_input(text, arguments.bad)
            bad_applied = True
        module = re.search(r"^module\s+(\w+)", text, re.M)
        if not module:
            sys.exit(f"four-state: {netlist} holds no module")
        copy = arguments.out / f"{module.group(1)}.v"
        copy.write_text("`timescale 1ns/10ps\n" + CELL.sub(rename, text))
        copies.append(copy)
    if arguments.bad and not bad_applied:
        sys.exit(f"four-state: bad input {arguments.bad} matched no netlist")

    # Flop outputs get 10 ps. In a zero-delay netlist a flop behind more buffers
    # of the clock tree would otherwise sample its neighbour's new value.
    # Every flop is clocked once at time 0 with a random value, as it powers up
    # in silicon, because the gate models turn an unknown unreset register into
    # unknown control logic even where the function does not depend on it.
    # Only the SRAM contents then start unknown.
    wrappers = ["`timescale 1ns/10ps\n"]
    for name in sorted(n for n in used if FLOP.match(n)):
        names = [port for port, _ in ports[name]]
        outputs = [port for port, direction in ports[name] if direction == "output"]
        inputs = [port for port, direction in ports[name] if direction == "input"]
        if arguments.flops == "random" and not {"D", "CLK"} <= set(inputs):
            sys.exit(f"four-state: flop {name} has no D or CLK pin")
        start = {"D": "start ? start_value : D", "SE": "start ? 1'b0 : SE", "CLK": "start ? start_clock : CLK"}
        connections = []
        for port in names:
            if port in outputs:
                connections.append(f".{port}({port}_cell)")
            elif arguments.flops == "random" and port in start:
                connections.append(f".{port}({start[port]})")
            else:
                connections.append(f".{port}({port})")
        wrappers.append(f"module {name}_four_state ({', '.join(names)});\n")
        wrappers.append(f"  output {', '.join(outputs)};\n  input {', '.join(inputs)};\n")
        wrappers.append(f"  wire {', '.join(port + '_cell' for port in outputs)};\n")
        if arguments.flops == "random":
            wrappers.append("  reg start = 1'b1;\n  reg start_clock = 1'b0;\n  reg start_value;\n\n")
            wrappers.append("  initial begin\n    start_value = $urandom;\n    #0.01 start_clock = 1'b1;\n"
                            "    #0.01 start_clock = 1'b0;\n    #0.01 start = 1'b0;\n  end\n\n")
        wrappers.append(f"  {name}_ASAP7_75t_R flop ({', '.join(connections)});\n")
        for port in outputs:
            wrappers.append(f"  assign #0.01 {port} = {port}_cell;\n")
        wrappers.append("endmodule\n\n")
    (arguments.out / "cells.v").write_text("".join(wrappers))

    with open(arguments.out / "files.f", "w") as files:
        for source in sorted(arguments.kit.glob("asap7sc7p5t_*_RVT_*.v")):
            files.write(f"-l {source}\n")
        files.write(f"{arguments.out / 'cells.v'}\n")
        for copy in copies:
            files.write(f"{copy}\n")
    print(f"four-state: {len(copies)} netlists, {len(used)} cell types, "
          f"{sum(1 for n in used if FLOP.match(n))} of them flops")


if __name__ == "__main__":
    main()
