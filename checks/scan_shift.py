#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from design_files import Design, Library, Netlist, Unreadable, read_text  # noqa: E402
from floorplan_targets import CHAIN_MAX, Connections, clock_domain, trace_chains  # noqa: E402

CELL_MODELS = "platforms/asap7/verilog/stdcell"


def port_bits(module, pin):
    """A module port's bits, most significant first, as a concatenation lists them."""
    if pin in module["ports"]:
        return [pin]
    bits = [int(match.group(1)) for port in module["ports"]
            for match in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", port)] if match]
    if not bits:
        raise Unreadable(f"no port {pin}")
    return [f"{pin}[{bit}]" for bit in sorted(bits, reverse=True)]


def flat_connections(netlist, top, library):
    """Connections of the top with every instance of a netlist module opened in place,
    its cells named by their hierarchical path (u_slice0/...)."""
    connections = Connections.__new__(Connections)
    connections.library = library
    connections.master = {}
    connections.port_direction = {port: direction.upper() for port, direction in netlist.modules[top]["ports"].items()}
    alias, members = {}, []

    def find(net):
        root = net
        while alias.get(root, root) != root:
            root = alias[root]
        while net != root:
            alias[net], net = root, alias[net]
        return root

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            alias[first] = second

    def constant(net):
        return "'" in net

    def expand(name, prefix, stack):
        module = netlist.modules[name]
        for left, right in module["assigns"]:
            if not constant(left) and not constant(right):
                join(prefix + left, prefix + right)
        for instance, (master, pins) in module["instances"].items():
            path = prefix + instance
            if master not in netlist.modules and master not in library.macros:
                raise Unreadable(f"{path} is a {master}, which neither the netlists nor the LEFs hold")
            if master not in netlist.modules:
                connections.master[path] = master
                for pin, nets in pins.items():
                    if len(nets) == 1 and not constant(nets[0]):
                        members.append((prefix + nets[0], path, pin))
                continue
            if master in stack:
                raise Unreadable(f"module {master} instantiates itself")
            inner = netlist.modules[master]
            for pin, nets in pins.items():
                bits = port_bits(inner, pin)
                if len(nets) == 1 and len(bits) > 1 and "[" not in nets[0]:
                    nets = [f"{nets[0]}{bit[len(pin):]}" for bit in bits]
                if len(nets) != len(bits) or any(":" in net for net in nets):
                    raise Unreadable(f"{path}/{pin}: {len(nets)} nets on {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    if not constant(net):
                        join(f"{path}/{bit}", prefix + net)
            expand(master, path + "/", stack | {master})

    expand(top, "", {top})
    for port in netlist.modules[top]["ports"]:
        members.append((port, "PIN", port))
    connections.nets = {}
    for net, instance, pin in members:
        connections.nets.setdefault(find(net), []).append((instance, pin))
    connections.net_of = {}
    for net, pins in connections.nets.items():
        for connection in pins:
            connections.net_of[connection] = net
    return connections


def model_wrappers(masters, model_dir, library):
    """The kit's models are RVT only. Each L or SL cell becomes a wrapper of its R twin,
    and a cell with no signal pin (fill, decap, tap) an empty module."""
    headers = {}
    for path in sorted(glob.glob(f"{model_dir}/*.v")):
        for name, ports in re.findall(r"^\s*module\s+(\w+)\s*\(([^)]*)\)", read_text(path), re.M):
            headers[name] = [port.strip() for port in ports.split(",") if port.strip()]
    lines, missing = [], []
    for master in sorted(masters):
        flavour = re.fullmatch(r"(\w+_ASAP7_75t_)(L|SL)", master)
        if master in headers or not re.search(r"_ASAP7_75t_", master):
            continue
        twin = flavour and f"{flavour.group(1)}R"
        if master in library.macros and not library.macros[master].signal_pins():
            lines += [f"module {master};", "endmodule", ""]
            continue
        if twin not in headers:
            missing.append(master)
            continue
        ports = headers[twin]
        lines.append(f"module {master} ({', '.join(ports)});")
        lines.append(f"  inout {', '.join(ports)};")
        lines.append(f"  {twin} base ({', '.join(f'.{port}({port})' for port in ports)});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise Unreadable(f"no model for {', '.join(missing[:3])}")
    return lines


def bench(top, ports, chains, domains, holds, shifts, seed):
    randomizer = random.Random(seed)
    count = len(chains)
    width = max(int(re.search(r"\[(\d+)\]", name).group(1)) for name in ports if name.startswith("scan_in[")) + 1
    clocks = sorted({domain for domain in domains.values()})
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             f"  localparam int SHIFTS = {shifts};", ""]

    # PORTS
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, -1])
        if bit is not None:
            entry[1] = max(entry[1], bit)
    for base, (direction, high) in sorted(buses.items()):
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {'[' + str(high) + ':0] ' if high >= 0 else ''}{base};")
    lines.append("")
    lines.append(f"  {top} dut (" + ", ".join(f".{base}({base})" for base in sorted(buses)) + ");")
    lines.append("")

    # PATTERNS
    lines.append(f"  logic [SHIFTS-1:0] pattern [{width}];")
    lines.append(f"  int length [{width}];")
    lines.append(f"  bit inverts [{width}];")
    lines.append("  initial begin")
    for number in range(width):
        bits = "".join(randomizer.choice("01") for _ in range(shifts))
        flops, _, inversions = chains.get(number, ([], None, 0))
        lines.append(f"    pattern[{number}] = {shifts}'b{bits};")
        lines.append(f"    length[{number}] = {len(flops) if number in chains else -1};")
        lines.append(f"    inverts[{number}] = 1'b{inversions % 2};")
    lines.append("  end")
    lines.append("")

    # SHIFT
    inputs = [base for base, (direction, _) in buses.items() if direction == "input"]
    lines.append("  int errors = 0;")
    lines.append("  int compared = 0;")
    lines.append("  string first_error = \"\";")
    lines.append("  initial begin")
    for base in sorted(inputs):
        value = holds.get(base, "0")
        if base in clocks or base == "scan_in":
            value = "0"
        lines.append(f"    {base} = {value};")
    lines.append("    #5;")
    lines.append("    for (int cycle = 0; cycle < SHIFTS; cycle++) begin")
    lines.append("      for (int chain = 0; chain < $size(pattern); chain++) begin")
    lines.append("        scan_in[chain] = pattern[chain][cycle];")
    lines.append("        if (length[chain] >= 0 && cycle >= length[chain]) begin")
    lines.append("          compared++;")
    lines.append("          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverts[chain])) begin")
    lines.append("            errors++;")
    lines.append("            if (first_error == \"\")")
    lines.append("              first_error = $sformatf(\"chain %0d shift %0d: scan_out %b, expected %b\", chain, cycle,")
    lines.append("                                      scan_out[chain], pattern[chain][cycle - length[chain]] ^ inverts[chain]);")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    lines.append("")
    longest = max(len(flops) for flops, _, _ in chains.values())
    lines.append("    if (errors == 0 && compared > 0) begin")
    lines.append(f"      $display(\"SCAN PASS: {count} chains, longest {longest}, %0d bits compared\", compared);")
    lines.append("      $display(\"BENCH PASS\");")
    lines.append("    end else begin")
    lines.append("      $error(\"scan shift mismatch\");")
    lines.append(f"      $display(\"SCAN FAIL: %0d of %0d bits wrong over {count} chains, first %s\", errors, compared, first_error);")
    lines.append("      $display(\"BENCH FAIL\");")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description="writes a bench that flushes a pattern through every scan chain")
    parser.add_argument("--netlist", nargs="+", type=Path, required=True, help="the stitched netlist and the models of its macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", nargs="*", type=Path, default=[],
                        help="netlists of the blocks that the top instantiates, traced through in place")
    parser.add_argument("--def", dest="def_file", type=Path, help="trace the chains in this DEF instead of the netlist")
    parser.add_argument("--lef", nargs="+", default=None)
    parser.add_argument("--hold", nargs="*", default=["scan_en=1", "scan_mode=1", "rst_core_n=1", "rst_fab_n=1"],
                        help="PORT=VALUE held through the shift; other inputs are 0")
    parser.add_argument("--out", type=Path, required=True, help="folder for the bench and its file list")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        lefs = args.lef or sorted(glob.glob("build/platform/asap7/lef/*.lef"))
        library = Library()
        for lef in lefs:
            library.read(lef)
        netlist = Netlist(args.netlist[:1] + args.part)
        if args.top not in netlist.modules:
            raise Unreadable(f"no module {args.top} in the netlist")
        if args.def_file:
            design = Design(args.def_file)
            connections = Connections(design, library)
        else:
            connections = flat_connections(netlist, args.top, library)
        chains = trace_chains(connections)
        if not chains:
            raise Unreadable("no chain starts at a scan_in port")
        broken = [f"{number} ({end})" for number, (_, end, _) in chains.items() if not str(end).startswith("scan_out")]
        if broken:
            raise Unreadable(f"chains that end elsewhere than a scan_out port: {', '.join(broken[:3])}")
        memo, domains = {}, {}
        for number, (flops, _, _) in chains.items():
            clocks = {clock_domain(connections, connections.net_of[(flop, "CLK")], memo) for flop in flops}
            if len(clocks) != 1 or next(iter(clocks)).startswith("?"):
                raise Unreadable(f"chain {number} is clocked from {sorted(clocks)}")
            domains[number] = clocks.pop()
        longest = max(len(flops) for flops, _, _ in chains.values())
        if longest > CHAIN_MAX:
            raise Unreadable(f"a chain of {longest} flops, over {CHAIN_MAX}")

        holds = dict(hold.split("=", 1) for hold in args.hold)
        ports = {port: direction for port, direction in netlist.modules[args.top]["ports"].items()}
        masters = {master for module in netlist.modules.values() for master, _ in module["instances"].values()}
        model_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / CELL_MODELS
        models = sorted(glob.glob(f"{model_dir}/*.v"))
        if not models:
            raise Unreadable(f"no cell models in {model_dir}")
        wrappers = model_wrappers(masters - set(netlist.modules), model_dir, library)
    except (Unreadable, KeyError, ValueError) as error:
        print(f"FAIL scan_shift: cannot write the bench, {error}")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "scan_shift_tb.sv").write_text("\n".join(bench(args.top, ports, chains, domains, holds, longest + 32, args.seed)) + "\n")
    (args.out / "cell_flavours.v").write_text("\n".join(wrappers) + "\n")
    files = [str(path.resolve()) for path in args.netlist + [part for part in args.part if part not in args.netlist]] + \
        [f"-v {model}" for model in models] + \
        [str((args.out / "cell_flavours.v").resolve()), str((args.out / "scan_shift_tb.sv").resolve())]
    (args.out / "scan_shift.f").write_text("\n".join(files) + "\n")
    runs = []
    for number, (flops, _, _) in sorted(chains.items()):
        if runs and runs[-1][2] == len(flops) and runs[-1][1] == number - 1:
            runs[-1][1] = number
        else:
            runs.append([number, number, len(flops)])
    lengths = ", ".join(f"{first}{'-' + str(last) if last > first else ''}: {length}" for first, last, length in runs)
    print(f"scan_shift: bench for {len(chains)} chains, longest {longest}, clocks {', '.join(sorted(set(domains.values())))}, "
          f"in {args.out}")
    print(f"scan_shift: flops a chain {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
