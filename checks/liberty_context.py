#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_context.py
# Context of the top's Liberty view, and its port slack against flat
# ----------------------------------------------------------------------------
#
# 'wrap' writes a netlist that holds the top as its Liberty cell with each
# port passed straight through, and constraints taken from the top's
# stand-alone SDC. clk_sym is propagated, and the generated clocks are ideal
# and only serve the port delays. A port delay that counts from a reference
# register takes the clock arrival that the flat top measured at its own
# reference register. Two sets are written: as they are (raw), and with what
# a Liberty view cannot hold put back (cycles), which are the periods of the
# divided clocks, the latency of the forwarded clock, the clock latency
# inside the reset bounds and the setup uncertainty of the far clock.
#
# 'compare' tabulates port slack in the context against the flat top by
# port group, the cycles set against the flat slack without the credit for
# shared clock paths, and fails where a port differs there by more than the
# limit.
#
# Usage: liberty_context.py wrap NETLIST SDC FLAT OUT_DIR
#        liberty_context.py compare FLAT RAW CYCLES TABLE [--limit NS] [--expect-fail]

import argparse
import math
import re
import sys

DESIGN = "fdec"
CONTEXT = "fdec_context"
BUFFER = ("sg13g2_buf_1", "A", "X")
BASE_PERIOD = 7.5

# Divided clocks of the top, rebuilt in the context from clk_sym
ROOTS = {
    "u_clocks.u_dec_buf.u_cell/X": "u_dec_root/X",
    "u_clocks.u_pkt_buf.u_cell/X": "u_pkt_root/X",
}
KEPT = ("create_clock", "set_propagated_clock", "set_clock_uncertainty", "set_max_delay", "set_false_path",
        "set_case_analysis", "set_driving_cell", "set_load", "set_timing_derate", "set_max_transition",
        "set_max_capacitance", "set_max_fanout")
PERIODS = {"clk_sym": 7.5, "clk_dec": 15.0, "clk_pkt": 30.0, "clk_pkt_out": 30.0}

GROUPS = [
    ("samples", r"rx\d_"),
    ("resets", r"rst_"),
    ("pkt_ready", r"pkt_ready$"),
    ("packet outputs", r"pkt_"),
    ("scan_in", r"scan_in"),
    ("scan_out", r"scan_out"),
]


def read_flat(path):
    references, ports = {}, {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "reference":
                references[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "port" and len(words) == 10:
                ports[words[1]] = (words[2], float(words[3]), float(words[4]), float(words[5]), float(words[6]),
                                   words[7], float(words[8]), float(words[9]))
            else:
                sys.exit(f"liberty_context: cannot read '{line.strip()}' in {path}")
    return references, ports


def sdc_statements(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    return text.split("\n")


def wrap(args):
    references, flat_ports = read_flat(args.flat)

    # Port declarations of the top
    with open(args.netlist) as file:
        netlist = file.read()
    module = re.search(rf"^module {DESIGN}\b(.*?)^endmodule", netlist, re.S | re.M)
    if not module:
        sys.exit(f"liberty_context: no module {DESIGN} in {args.netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", module.group(1), re.M)
    names = [name for _, _, name in declarations]

    # Constraints, with the flat reference arrival in the port delays
    resolved = set()
    bounds = {}
    input_clocks = {}
    setup_uncertainty = {}
    port_clocks = set()
    lines = [f"# Written by checks/liberty_context.py from {args.sdc}", f"current_design {CONTEXT}"]
    for line in sdc_statements(args.sdc):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        command = stripped.split()[0]
        if command == "current_design":
            continue
        if command == "set_clock_uncertainty" and stripped.split()[1] == "-setup":
            setup_uncertainty[stripped.split()[3]] = float(stripped.split()[2])
        if command == "create_clock":
            port_clocks.add(re.search(r"-name (\S+)", stripped).group(1))
        if command == "set_propagated_clock" and re.search(r"\{(\S+)\}", stripped).group(1) not in port_clocks:
            continue
        if command == "create_generated_clock":
            for pin, root in ROOTS.items():
                stripped = stripped.replace("{" + pin + "}", "{" + root + "}")
        elif command in ("set_input_delay", "set_output_delay"):
            if command == "set_input_delay":
                clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", stripped).group(1)
                input_clocks[re.search(r"\[get_ports \{(\S+)\}\]\s*$", stripped).group(1)] = clock
            match = re.search(r" -reference_pin \[get_pins \{(\S+)\}\]", stripped)
            if match:
                clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", stripped).group(1)
                port = re.search(r"\[get_ports \{(\S+)\}\]\s*$", stripped).group(1)
                side = re.search(r" -(min|max) ", stripped)
                if clock not in references or not side:
                    sys.exit(f"liberty_context: no flat reference for '{stripped[:80]}'")
                resolved.add(port)
                early, late = references[clock]
                words = stripped.replace(match.group(0), "").split()
                if command == "set_input_delay":
                    shift = late if side.group(1) == "max" else early
                else:
                    shift = -early if side.group(1) == "max" else -late
                words[1] = f"{float(words[1]) + shift:.4f}"
                stripped = " ".join(words)
        elif command not in KEPT:
            sys.exit(f"liberty_context: no rule for '{stripped[:80]}'")
        if "get_pins" in stripped and command != "create_generated_clock" and "-reference_pin" not in stripped:
            sys.exit(f"liberty_context: '{stripped[:80]}' names a pin inside {DESIGN}")
        if command == "create_generated_clock" and re.search(r"u_clocks\.", stripped):
            sys.exit(f"liberty_context: '{stripped[:80]}' names a clock root that the context lacks")
        if command == "set_max_delay" and "-ignore_clock_latency" in stripped:
            bound = float(stripped.split()[-1])
            for port in re.findall(r"\[get_ports \{(\S+)\}\]", stripped):
                bounds[port] = bound
        lines.append(stripped)

    with open(f"{args.out}/context_raw.sdc", "w") as file:
        file.write("\n".join(lines) + "\n")

    # What the view cannot hold
    cycles = [line for line in lines if not (line.startswith("set_max_delay") and "-ignore_clock_latency" in line)]
    cycles.append("")
    early, late = references["clk_pkt_out"]
    cycles.append(f"set_clock_latency -source -min {early:.4f} [get_clocks clk_pkt_out]")
    cycles.append(f"set_clock_latency -source -max {late:.4f} [get_clocks clk_pkt_out]")

    # The view's setup arcs of the reset ports hold the clock latency of
    # their synchronizers, which the bound ignores in the flat top. Each
    # bound is cut by the early clock arrival there instead.
    for port, bound in sorted(bounds.items()):
        far_early = flat_ports[port][6]
        cycles.append(f"set_max_delay -ignore_clock_latency -from [get_ports {{{port}}}] {bound - far_early:.4f}")

    # Inputs whose far register is on a clock other than clk_sym take that
    # clock's setup uncertainty, where the view captures on clk_sym
    crossings = {}
    for port, (direction, _, _, _, _, clock, _, _) in sorted(flat_ports.items()):
        if direction == "input" and port in input_clocks and port not in bounds \
                and clock in setup_uncertainty and clock != "clk_sym":
            crossings.setdefault(input_clocks[port], set()).add(clock)
    for launch, clocks in sorted(crossings.items()):
        if len(clocks) > 1:
            sys.exit(f"liberty_context: inputs on {launch} reach registers on {sorted(clocks)}")
        value = setup_uncertainty[clocks.pop()]
        cycles.append(f"set_clock_uncertainty -setup {value:.4f} -from [get_clocks {launch}] -to [get_clocks clk_sym]")

    # Periods of the divided clocks at the far register
    for port, (direction, _, _, _, _, clock, _, _) in sorted(flat_ports.items()):
        if clock not in PERIODS or port in bounds:
            continue
        count = round(PERIODS[clock] / BASE_PERIOD)
        if count < 2:
            continue
        side, edge = ("-from", "-end") if direction == "input" else ("-to", "-start")
        cycles.append(f"set_multicycle_path -setup {edge} {count} {side} [get_ports {{{port}}}]")
        cycles.append(f"set_multicycle_path -hold {edge} {count - 1} {side} [get_ports {{{port}}}]")
    with open(f"{args.out}/context_cycles.sdc", "w") as file:
        file.write("\n".join(cycles) + "\n")

    # Netlist
    verilog = [f"// Written by checks/liberty_context.py from {args.netlist}",
               f"module {CONTEXT} ({', '.join(names)});"]
    verilog += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in declarations]
    verilog += ["  wire clk_dec;", "  wire clk_pkt;", ""]
    verilog.append(f"  {DESIGN} u_{DESIGN} (" + ", ".join(f".{name}({name})" for name in names) + ");")
    verilog.append(f"  {BUFFER[0]} u_dec_root (.{BUFFER[1]}(clk_sym), .{BUFFER[2]}(clk_dec));")
    verilog.append(f"  {BUFFER[0]} u_pkt_root (.{BUFFER[1]}(clk_sym), .{BUFFER[2]}(clk_pkt));")
    verilog.append("endmodule")
    with open(f"{args.out}/context.v", "w") as file:
        file.write("\n".join(verilog) + "\n")
    print(f"liberty_context: {len(names)} ports, {len(resolved)} port delays resolved, "
          f"{sum(line.startswith('set_multicycle_path -setup') for line in cycles)} multicycle ports")


def read_ports(path):
    ports = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "port":
                ports[words[1]] = (words[2], float(words[3]), float(words[4]))
    return ports


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def table(flat, model, limit):
    """Rows per port group, and the ports whose difference exceeds the limit."""
    rows, faults = [], []
    for name, _ in GROUPS + [("other", None)]:
        ports = [port for port in flat if group_of(port) == name]
        if not ports:
            continue
        row = [name, str(len(ports))]
        for index, kind in ((1, "setup"), (2, "hold")):
            pairs = [(port, flat[port][index], model[port][index]) for port in ports if port in model]
            timed = [(port, a, b) for port, a, b in pairs if math.isfinite(a) or math.isfinite(b)]
            if len(pairs) != len(ports):
                faults.append(f"{name}: {len(ports) - len(pairs)} ports missing in the context")
            if not timed:
                row += ["-", "-", "-", "-"]
                continue
            worst_flat = min(a for _, a, _ in timed)
            worst_model = min(b for _, _, b in timed)
            port, a, b = max(timed, key=lambda item: abs(item[2] - item[1]) if math.isfinite(item[2] - item[1]) else math.inf)
            delta = b - a
            row += [f"{worst_flat:.3f}", f"{worst_model:.3f}", f"{delta:+.3f}", port]
            if not math.isfinite(delta) or abs(delta) > limit:
                faults.append(f"{name} {kind}: {port} flat {a:.3f} view {b:.3f} ns")
        rows.append(row)
    return rows, faults


def compare(args):
    _, flat_ports = read_flat(args.flat)
    flat = {port: (values[0], values[1], values[2]) for port, values in flat_ports.items()}
    alone = {port: (values[0], values[3], values[4]) for port, values in flat_ports.items()}
    header = ["group", "ports", "flat_setup", "view_setup", "worst_diff", "port",
              "flat_hold", "view_hold", "worst_diff", "port"]
    widths = [15, 5, 10, 10, 10, 20, 9, 9, 10, 20]
    out = []
    failed = False
    for label, path, reference in (("raw", args.raw, flat), ("cycles", args.cycles, alone)):
        rows, faults = table(reference, read_ports(path), args.limit)
        against = "flat" if label == "raw" else "flat without the shared clock path credit"
        out.append(f"{label}: {path} against the {against}, limit {args.limit:.3f} ns")
        out.append(" ".join(f"{word:<{width}}" for word, width in zip(header, widths)).rstrip())
        out += [" ".join(f"{word:<{width}}" for word, width in zip(row, widths)).rstrip() for row in rows]
        out += [f"beyond the limit ({label}): {fault}" for fault in faults] or [f"within the limit ({label})"]
        out.append("")
        if label == "cycles":
            failed = bool(faults)
    with open(args.table, "w") as file:
        file.write("\n".join(out))
    print("\n".join(out))
    if args.expect_fail:
        print("FAIL expected and found" if failed else "PASS where a failure was expected")
        return 0 if failed else 1
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("wrap")
    one.add_argument("netlist")
    one.add_argument("sdc")
    one.add_argument("flat")
    one.add_argument("out")
    two = sub.add_parser("compare")
    two.add_argument("flat")
    two.add_argument("raw")
    two.add_argument("cycles")
    two.add_argument("table")
    two.add_argument("--limit", type=float, default=0.02 * BASE_PERIOD)
    two.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()
    if args.command == "wrap":
        wrap(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
