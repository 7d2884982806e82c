#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_network.py
# Clock network of the routed top by sink group
# ----------------------------------------------------------------------------
"""Clock network of the routed top by sink group, read from its DEF.

Usage: clock_network.py DEF [--power INSTANCES.tsv] [--out FILE]
"""

import argparse
import collections
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
REPEATERS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_slgcp_")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ROOTS = {
    "clk_sym": "u_clocks.u_sym_mux.u_cell",
    "clk_dec": "u_clocks.u_dec_mux.u_cell",
    "clk_pkt": "u_clocks.u_pkt_mux.u_cell",
}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = 1000.0
    components = {}
    nets = {}
    section = None
    current = None
    # END lines carry no semicolon, so each becomes a statement of its own
    text = re.sub(r"^\s*END\s+(\w+)\s*$", r";END \1;", open(path).read(), flags=re.M)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                words = words[2:]
                if not words:
                    continue
            else:
                continue
        if words[0] == "END":
            section = None
            continue
        if words[0] != "-":
            raise SystemExit(f"clock_network: unparsed statement in {section}: {' '.join(words[:8])}")
        if section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            x = y = None
            if "PLACED" in words or "FIXED" in words:
                index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
            components[name] = (master, x, y)
        else:
            current = parse_net(words, units)
            nets[current["name"]] = current
    if not components or not nets:
        raise SystemExit("clock_network: no COMPONENTS or NETS section in " + path)
    return components, nets, units


def parse_net(words, units):
    net = {"name": unescape(words[1]), "pins": [], "use": "SIGNAL", "rule": "", "wire": collections.Counter()}
    index = 2
    while index < len(words) and words[index] == "(":
        net["pins"].append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    layer = None
    last = None
    while index < len(words):
        word = words[index]
        if word == "+":
            key = words[index + 1]
            if key == "USE":
                net["use"] = words[index + 2]
                index += 3
                continue
            if key == "NONDEFAULTRULE":
                net["rule"] = words[index + 2]
                index += 3
                continue
            if key in ("ROUTED", "FIXED", "COVER"):
                layer = words[index + 2]
                last = None
                index += 3
                continue
            index += 2
            continue
        if word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "RECT":
            index += 6
            continue
        if word == "(":
            end = words.index(")", index)
            coords = words[index + 1:end]
            if last is None:
                x, y = float(coords[0]), float(coords[1])
            else:
                x = last[0] if coords[0] == "*" else float(coords[0])
                y = last[1] if coords[1] == "*" else float(coords[1])
                net["wire"][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            index = end + 1
            continue
        # TAPER, TAPERRULE name, MASK n, via names, SHAPE and other words
        # carry no wire length
        index += 1
    return net


def build_graph(components, nets):
    drivers = {}
    loads = collections.defaultdict(list)
    for net in nets.values():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                if net["pins"][0] == (inst, pin):
                    drivers[net["name"]] = (inst, pin)
                continue
            if pin in OUTPUTS:
                drivers[net["name"]] = (inst, pin)
            else:
                loads[net["name"]].append((inst, pin))
    outputs = collections.defaultdict(list)
    for name, (inst, pin) in drivers.items():
        outputs[inst].append(name)
    return drivers, loads, outputs


def is_repeater(master):
    return master.startswith(REPEATERS)


def trace(root_net, components, nets, loads, outputs):
    sinks = []
    stack = [(root_net, [root_net], [])]
    while stack:
        net, path_nets, path_cells = stack.pop()
        for inst, pin in loads.get(net, []):
            master = components.get(inst, ("?", None, None))[0]
            if is_repeater(master) and pin in ("A", "CLK"):
                for out in outputs.get(inst, []):
                    stack.append((out, path_nets + [out], path_cells + [inst]))
                continue
            sinks.append((inst, pin, master, path_nets, path_cells))
    return sinks


def group_of(clock, inst, master, components, band_y, band_parts):
    if inst.startswith("u_lane") and "." not in inst:
        return f"{inst}/{clock}"
    x, y = components[inst][1], components[inst][2]
    if clock == "clk_pkt" and y is not None and y >= band_y:
        part = min(int((x - band_parts[0]) / (band_parts[1] - band_parts[0]) * 5), 4)
        return f"band part {part + 1} of 5"
    return f"top {clock}"


def wire_of(net_names, nets):
    total = collections.Counter()
    for name in net_names:
        total.update(nets[name]["wire"])
    return total


def power_share(path, network, components):
    """Power of the clock network's cells against the whole table."""
    total = 0.0
    clock = collections.Counter()
    count = collections.Counter()
    found = set()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise SystemExit(f"clock_network: {path} is no instance power table")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"clock_network: unparsed line in {path}: {line.strip()}")
            watts = float(fields[column])
            total += watts
            if fields[0] in network:
                kind = "root multiplexers" if fields[0] in ROOTS.values() else \
                    ("clock gates" if fields[1].startswith("sg13g2_slgcp") else "buffers and inverters")
                clock[kind] += watts
                count[kind] += 1
                found.add(fields[0])
    missing = network - found
    if missing:
        raise SystemExit(f"clock_network: {len(missing)} clock cells not in {path}, such as {sorted(missing)[0]}")
    lines = ["", f"Clock network power from {path} (mW)", f"{'cells':<24} {'count':>6} {'power':>8} {'share':>7}"]
    for kind in sorted(clock):
        lines.append(f"{kind:<24} {count[kind]:>6} {clock[kind] * 1e3:>8.3f} {clock[kind] / total:>7.2%}")
    lines.append(f"{'clock network':<24} {sum(count.values()):>6} {sum(clock.values()) * 1e3:>8.3f} "
                 f"{sum(clock.values()) / total:>7.2%}")
    lines.append(f"{'whole table':<24} {'':>6} {total * 1e3:>8.3f} {1:>7.2%}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--band-y", type=float, default=2407.86)
    parser.add_argument("--band-x", type=float, nargs=2, default=[12.48, 3573.12])
    parser.add_argument("--power", help="instance power table of the sign-off's power run")
    parser.add_argument("--out")
    args = parser.parse_args()

    components, nets, _ = read_def(args.def_file)
    drivers, loads, outputs = build_graph(components, nets)
    lines = [f"Clock network of {args.def_file}. Generated by flow/clock_network.py.", ""]

    # Shared trunk from the clk_sym pin to the root
    network = set(ROOTS.values())
    trunk = [name for name, net in nets.items() if ("PIN", "clk_sym") in net["pins"]]
    if len(trunk) != 1:
        raise SystemExit("clock_network: the clk_sym pin's net was not found")
    sinks = trace(trunk[0], components, nets, loads, outputs)
    to_mux = [s for s in sinks if s[0] == ROOTS["clk_sym"]]
    if not to_mux:
        raise SystemExit("clock_network: the clk_sym pin does not reach the root multiplexer")
    _, _, _, path_nets, path_cells = to_mux[0]
    network.update(path_cells)
    wire = wire_of(path_nets, nets)
    lines.append("Shared trunk, clk_sym pin to the clk_sym multiplexer")
    lines.append(f"  cells {len(path_cells)}, nets {len(path_nets)}, wire "
                 + ", ".join(f"{layer} {wire[layer]:.0f}" for layer in LAYERS if wire[layer])
                 + f", total {sum(wire.values()):.0f} um")
    lines.append("")

    header = (f"{'group':<22} {'sinks':>5} {'levels':>9} {'cells':>9} {'balance':>7} "
              + " ".join(f"{layer[:3] + layer[-1]:>6}" for layer in LAYERS) + f" {'total':>7}")
    lines.append("Paths from each root multiplexer output to its sinks: levels are cells on the path (min-max),")
    lines.append("cells the distinct repeaters over the group's paths, balance the balance and delay cells on the")
    lines.append("path (mean), wire the routed length of the nets on the path by layer (mean over the group, um)")
    lines.append("")
    lines.append(header)
    clock_wire = {}
    for clock, mux in ROOTS.items():
        root_nets = outputs.get(mux, [])
        if len(root_nets) != 1:
            raise SystemExit(f"clock_network: {mux} drives {len(root_nets)} nets")
        sinks = trace(root_nets[0], components, nets, loads, outputs)
        groups = collections.defaultdict(list)
        for inst, pin, master, path_nets, path_cells in sinks:
            network.update(path_cells)
            if inst.startswith("u_clocks.") and "_level" in inst:
                group = "root dividers"
            elif master.startswith("sg13g2_buf") or master.startswith("sg13g2_inv"):
                continue
            else:
                group = group_of(clock, inst, master, components, args.band_y, args.band_x)
            groups[group].append((path_nets, path_cells))
        all_nets = set()
        for group in sorted(groups):
            paths = groups[group]
            levels = [len(cells) for _, cells in paths]
            distinct = set(c for _, cells in paths for c in cells)
            balance = sum(sum(1 for c in cells if "_balance" in c or "_delay" in c) for _, cells in paths) / len(paths)
            wire = collections.Counter()
            for path_nets, _ in paths:
                wire.update(wire_of(path_nets, nets))
                all_nets.update(path_nets)
            lines.append(f"{group:<22} {len(paths):>5} {min(levels):>4}-{max(levels):<4} {len(distinct):>9} "
                         f"{balance:>7.1f} "
                         + " ".join(f"{wire[layer] / len(paths):>6.0f}" for layer in LAYERS)
                         + f" {sum(wire.values()) / len(paths):>7.0f}")
        clock_wire[clock] = all_nets
    lines.append("")
    lines.append("Wire of each clock by layer (um): trunk nets carry the trunk rule")
    lines.append(f"{'clock':<8} {'nets':<6} {'count':>6} " + " ".join(f"{l[:3] + l[-1]:>7}" for l in LAYERS)
                 + f" {'total':>8}")
    for clock, names in clock_wire.items():
        for kind in ("trunk", "other"):
            chosen = [n for n in names if (nets[n]["rule"] == "clock_trunk") == (kind == "trunk")]
            wire = wire_of(chosen, nets)
            lines.append(f"{clock:<8} {kind:<6} {len(chosen):>6} "
                         + " ".join(f"{wire[layer]:>7.0f}" for layer in LAYERS) + f" {sum(wire.values()):>8.0f}")
    if args.power:
        lines.extend(power_share(args.power, network, components))
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
