# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through a gate netlist
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

SCAN_REGISTER = re.compile(r"sg13g2_sdf\w+")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq_\d+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
STATEMENT = re.compile(r"^(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)


class Netlist:
    def __init__(self, path):
        self.modules = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            name = re.match(r"\s*(\\\S+|\w+)", body).group(1).lstrip("\\")
            self.modules[name] = Module(name, body)


def net_name(text):
    return re.sub(r"\s+", "", text).replace("\\", "")


class Module:
    def __init__(self, name, body):
        self.name = name
        self.cells = {}
        self.loads = {}
        self.ports = {}
        statements = body.split(";")[1:]
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                self.add_ports(keyword, statement)
                continue
            if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            if keyword == "assign":
                target, source = statement[len("assign"):].split("=", 1)
                self.add_cell("assign " + net_name(target), "assign", {"A": net_name(source), "X": net_name(target)})
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise ValueError(f"{name}: unparsed statement: {statement[:120]}")
            cell_type, instance, connections = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    # Concatenations list the most significant bit first
                    items = [net_name(item) for item in net[1:-1].split(",")]
                    for bit, item in enumerate(reversed(items)):
                        pins[f"{pin}[{bit}]"] = item
                elif net:
                    pins[pin] = net_name(net)
            self.add_cell(instance.lstrip("\\"), cell_type, pins)

    def add_ports(self, direction, statement):
        declaration = statement.split(None, 1)[1]
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", declaration, re.S)
        names = width.group(3) if width else declaration
        for port in [net_name(item) for item in names.split(",")]:
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{port}[{bit}]"] = direction
            else:
                self.ports[port] = direction

    def add_cell(self, instance, cell_type, pins):
        self.cells[instance] = (cell_type, pins)
        for pin, net in pins.items():
            self.loads.setdefault(net, []).append((instance, pin))


def next_stops(module, net, block_chains):
    """Scan inputs reached from a net through buffers and inverters."""
    stops = []
    seen = {net}
    queue = [(net, False)]
    while queue:
        current, inverted = queue.pop(0)
        if module.ports.get(current) == "output" and current.startswith("scan_out["):
            stops.append(("port", current, inverted))
        for instance, pin in module.loads.get(current, []):
            cell_type, pins = module.cells[instance]
            if SCAN_REGISTER.fullmatch(cell_type) and pin == "SCD":
                stops.append(("register", instance, inverted))
            elif LOCKUP_LATCH.fullmatch(cell_type) and pin == "D":
                stops.append(("latch", instance, inverted))
            elif cell_type in block_chains and pin.startswith("scan_in"):
                stops.append(("block", (instance, pin), inverted))
            elif (BUFFER.fullmatch(cell_type) or cell_type == "assign") and pin == "A":
                output = pins.get("X")
                if output and output not in seen:
                    seen.add(output)
                    queue.append((output, inverted))
            elif INVERTER.fullmatch(cell_type) and pin == "A":
                output = pins.get("Y")
                if output and output not in seen:
                    seen.add(output)
                    queue.append((output, not inverted))
    return stops


def trace(module, scan_in, block_chains):
    net = scan_in
    registers = 0
    own = 0
    latches = 0
    members = []
    inverted = False
    through = []
    while True:
        stops = next_stops(module, net, block_chains)
        if len(stops) != 1:
            names = ", ".join(str(stop[1]) for stop in stops) or "nothing"
            raise ValueError(f"{module.name} {scan_in}: net {net} reaches {names}")
        kind, target, flip = stops[0]
        inverted ^= flip
        if kind == "port":
            return {"input": scan_in, "output": target, "registers": registers, "own": own,
                    "latches": latches, "inverted": inverted, "through": through, "members": members}
        if kind == "block":
            instance, pin = target
            cell_type, pins = module.cells[instance]
            chain = block_chains[cell_type][pin]
            registers += chain["registers"]
            latches += chain["latches"]
            inverted ^= chain["inverted"]
            through.append(f"{instance}/{pin}")
            net = pins.get(chain["output"])
            if net is None:
                raise ValueError(f"{module.name} {scan_in}: {instance}/{chain['output']} is not connected")
            continue
        cell_type, pins = module.cells[target]
        if kind == "register":
            registers += 1
            own += 1
            members.append((registers, target))
        else:
            latches += 1
        net = pins["Q"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST:MODULE")
    parser.add_argument("--json", required=True)
    parser.add_argument("--lengths", required=True, help="chain lengths in hex, one a line")
    arguments = parser.parse_args()

    block_chains = {}
    for item in arguments.block:
        path, name = item.rsplit(":", 1)
        block = Netlist(path).modules[name]
        inputs = sorted((port for port, direction in block.ports.items()
                         if direction == "input" and port.startswith("scan_in[")),
                        key=lambda port: int(port[8:-1]))
        block_chains[name] = {port: trace(block, port, {}) for port in inputs}
        for chain in block_chains[name].values():
            print(f"{name} {chain['input']} -> {chain['output']}: {chain['registers']} registers, "
                  f"{chain['latches']} latches{', inverted' if chain['inverted'] else ''}")

    top = Netlist(arguments.netlist).modules[arguments.top]
    inputs = sorted((port for port, direction in top.ports.items()
                     if direction == "input" and port.startswith("scan_in[")),
                    key=lambda port: int(port[8:-1]))
    if not inputs:
        raise ValueError(f"{arguments.top} has no scan inputs")
    chains = [trace(top, port, block_chains) for port in inputs]
    for chain in chains:
        print(f"{arguments.top} {chain['input']} -> {chain['output']}: {chain['registers']} registers, "
              f"{chain['latches']} latches{', inverted' if chain['inverted'] else ''}"
              f"{', through ' + ' '.join(chain['through']) if chain['through'] else ''}")

    registers = sum(1 for cell_type, _ in top.cells.values() if SCAN_REGISTER.fullmatch(cell_type))
    retiming = sorted(name for name, (cell_type, _) in top.cells.items()
                      if SCAN_REGISTER.fullmatch(cell_type) and re.search(r"u_resets\.\w+_retime", name))
    chained = sum(chain["own"] for chain in chains)
    print(f"{arguments.top}: {registers} scan registers of its own, {chained} of them on the chains")
    for chain in chains:
        for position, name in chain["members"]:
            if name in retiming:
                print(f"{chain['input']} passes the retiming register {name} as register {position}")
    if chained != registers:
        raise ValueError(f"{registers - chained} scan registers of {arguments.top} are on no chain")

    for chain in chains:
        del chain["members"]
    json.dump({"chains": chains, "registers": registers, "retiming": retiming}, open(arguments.json, "w"), indent=1)
    with open(arguments.lengths, "w") as lengths:
        for chain in chains:
            lengths.write(f"{chain['registers']:x}\n")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        sys.exit(1)
