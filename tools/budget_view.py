#!/usr/bin/env python3

import argparse
import json
import sys


def scalar(group, value):
    return f"{group} (scalar) {{ values (\"{value:g}\"); }}"


def pin_body(direction, clock, setup, clock_to_output, capacitance):
    lines = [f"direction : {direction};"]
    if direction == "input":
        lines.append(f"capacitance : {capacitance:g};")
        lines += [
            "timing () {",
            f"  related_pin : \"{clock}\";",
            "  timing_type : setup_rising;",
            "  " + scalar("rise_constraint", setup),
            "  " + scalar("fall_constraint", setup),
            "}",
            "timing () {",
            f"  related_pin : \"{clock}\";",
            "  timing_type : hold_rising;",
            "  " + scalar("rise_constraint", 0),
            "  " + scalar("fall_constraint", 0),
            "}",
        ]
    else:
        lines += [
            "max_capacitance : 50;",
            "timing () {",
            f"  related_pin : \"{clock}\";",
            "  timing_type : rising_edge;",
            "  " + scalar("cell_rise", clock_to_output),
            "  " + scalar("cell_fall", clock_to_output),
            "  " + scalar("rise_transition", 20),
            "  " + scalar("fall_transition", 20),
            "}",
        ]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ports", help="port list of the block, as written by the synthesis tool")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period", type=float, required=True, help="ps")
    parser.add_argument("--input-budget", type=float, required=True, help="ps outside the block")
    parser.add_argument("--output-budget", type=float, required=True, help="ps outside the block")
    parser.add_argument("--area", type=float, required=True, help="um2")
    parser.add_argument("--capacitance", type=float, default=1.0, help="fF on each input")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.ports) as stream:
        modules = json.load(stream)["modules"]
    if args.cell not in modules:
        sys.exit(f"budget_view: {args.cell} is not in {args.ports}")
    ports = modules[args.cell]["ports"]
    if ports.get(args.clock, {}).get("direction") != "input":
        sys.exit(f"budget_view: {args.cell} has no input {args.clock}")

    # The block's own share of the period is what the budget leaves over.
    setup = args.period - args.input_budget
    clock_to_output = args.period - args.output_budget

    out = [
        f"library ({args.cell}_budget) {{",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ps\";",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1mA\";",
        "  pulling_resistance_unit : \"1kohm\";",
        "  leakage_power_unit : \"1nW\";",
        "  capacitive_load_unit (1, ff);",
        "  nom_process : 1;",
        "  nom_voltage : 0.63;",
        "  nom_temperature : 100;",
        "  default_max_transition : 320;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
    ]
    widths = sorted({len(port["bits"]) for port in ports.values() if len(port["bits"]) > 1})
    for width in widths:
        out += [
            f"  type (bus{width}) {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {width};",
            f"    bit_from : {width - 1};",
            "    bit_to : 0;",
            "    downto : true;",
            "  }",
        ]
    out += [
        f"  cell ({args.cell}) {{",
        f"    area : {args.area:g};",
        "    is_macro_cell : true;",
        "    interface_timing : true;",
    ]
    for name, port in ports.items():
        direction = port["direction"]
        if direction not in ("input", "output"):
            sys.exit(f"budget_view: {name} is {direction}, which the view does not take")
        if name == args.clock:
            body = ["direction : input;", "clock : true;", f"capacitance : {args.capacitance:g};"]
        else:
            body = pin_body(direction, args.clock, setup, clock_to_output, args.capacitance)
        width = len(port["bits"])
        if width > 1:
            out.append(f"    bus ({name}) {{")
            out.append(f"      bus_type : bus{width};")
        else:
            out.append(f"    pin ({name}) {{")
        out += ["      " + line for line in body]
        out.append("    }")
    out += ["  }", "}"]

    with open(args.output, "w") as stream:
        stream.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
