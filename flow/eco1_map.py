#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco1_map.py
# Counter taps of ECO 1 in the routed top netlist
# ----------------------------------------------------------------------------
"""Finds, for each counter of the register unit, the nets of the routed top
that carry its clear and its event, and the net that drives bit 0's D pin.

ECO 1 puts one AND-OR gate in front of bit 0 of each counter:
D = clear & event | D_old. With the clear asserted the old logic gives 0, so
the counter loads 1 when an event meets the clear, and every other outcome
is unchanged. Synthesis left no names on the clear and event terms, so they
are found by function: the combinational logic is simulated bit-parallel on
random register states, with the register unit's access and address
registers held near the counter addresses, and a net is taken when its
values equal the term's on every pattern. The sign-off's equivalence check
proves the result against the resynthesized RTL.
"""

import argparse
import random
import re
import sys

COUNTERS   = 23
PATTERNS   = 4096
MAX_FANOUT = 8
MASK       = (1 << PATTERNS) - 1

ACCESS  = "\\u_packet.reg_access"
WRITE   = "\\u_packet.reg_write"
ADDRESS = "\\u_packet.reg_address[%d]"
QUEUE   = "\\u_regs.queue_count[%d]"
COUNTER = "\\u_regs.counters[%d][%d]"

# Event register of each counter; counter 5 (REG_ERRORS) also counts reads
# dropped with the reply queue full
EVENTS = {0: "\\u_framer.evt_lock_loss", 1: "\\u_merge.drop", 2: "\\u_packet.evt_packet",
          3: "\\u_packet.evt_crc_error", 4: "\\u_packet.evt_drop", 6: "\\u_packet.evt_align_error"}
for lane_level in range(8):
    EVENTS[7 + 2 * lane_level] = "\\u_merge.sts_corrected[%d]" % lane_level
    EVENTS[8 + 2 * lane_level] = "\\u_merge.sts_double[%d]" % lane_level

OUTPUT_PINS = ("X", "Y", "Q", "Q_N")


def counter_address(counter):
    return 8 + counter if counter < 7 else 9 + counter


def read_functions(liberty):
    functions = {}
    cell = pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = compile(text, cell, "eval")
    return functions


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+|fdec_lane)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S | re.M):
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[name] = (cell, pins)
    return instances


class Simulator:
    def __init__(self, instances, functions, seed):
        self.random    = random.Random(seed)
        self.values    = {}
        self.driver    = {}
        self.functions = functions
        for name, (cell, pins) in instances.items():
            cell_functions = functions.get(cell, {})
            outputs = [pin for pin in pins if pin in cell_functions]
            if cell.startswith("sg13g2_tiehi"):
                self.values[pins["L_HI"]] = MASK
            elif cell.startswith("sg13g2_tielo"):
                self.values[pins["L_LO"]] = 0
            elif outputs and not any("IQ" in cell_functions[pin].co_names for pin in outputs):
                for pin in outputs:
                    self.driver[pins[pin]] = (cell, pins, outputs)

    def word(self, probability=0.5):
        value = 0
        for bit in range(PATTERNS):
            if self.random.random() < probability:
                value |= 1 << bit
        return value

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = self.word()
                stack.pop()
                continue
            cell, pins, outputs = self.driver[current]
            missing = [pins[pin] for pin in pins if pin not in outputs and pins[pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: self.values[pins[pin]] for pin in pins if pin not in outputs}
            for pin in outputs:
                self.values[pins[pin]] = eval(self.functions[cell][pin], {}, inputs) & MASK
            stack.pop()
        return self.values[net]


def cone(instances, driver_of, net, limit=400):
    # Nets of the combinational fan-in of one net, nearest first
    seen = [net]
    index = 0
    while index < len(seen) and len(seen) < limit:
        driver = driver_of.get(seen[index])
        index += 1
        if driver is None:
            continue
        cell, pins = instances[driver]
        if "dfr" in cell or "dlh" in cell or "dll" in cell:
            continue
        for pin, other in pins.items():
            if pin not in OUTPUT_PINS and other not in seen:
                seen.append(other)
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    simulator = Simulator(instances, functions, arguments.seed)

    # Accesses are mostly writes near the counter addresses
    addresses = [counter_address(counter) for counter in range(COUNTERS)]
    chosen = [simulator.random.choice(addresses) if simulator.random.random() < 0.85
              else simulator.random.randrange(256) for _ in range(PATTERNS)]
    for bit in range(8):
        simulator.values[ADDRESS % bit] = sum(1 << index for index, address in enumerate(chosen) if address >> bit & 1)
    simulator.values[ACCESS] = simulator.word(0.9)
    simulator.values[WRITE] = simulator.word(0.7)

    # A counter often holds 0 or 0xFFFF, so that a net which only matches
    # away from those values (an increment enable, say) is not taken
    for counter in range(COUNTERS):
        full = simulator.word(0.25)
        empty = simulator.word(0.25) & ~full
        for bit in range(16):
            simulator.values[COUNTER % (counter, bit)] = (simulator.word() | full) & ~empty & MASK

    driver_of = {}
    flop_of = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver_of[net] = name
            else:
                loads[net] = loads.get(net, 0) + 1
        if "dfr" in cell and "Q" in pins:
            flop_of[pins["Q"]] = name

    for net in list(simulator.driver):
        simulator.value(net)
    by_value = {}
    for net, value in simulator.values.items():
        by_value.setdefault(value, []).append(net)

    write_access = simulator.value(ACCESS) & simulator.value(WRITE)
    read_access = simulator.value(ACCESS) & ~simulator.value(WRITE)
    queue_full = simulator.value(QUEUE % 1) & ~simulator.value(QUEUE % 0)

    lines = []
    failed = False
    for counter in range(COUNTERS):
        flop = flop_of[COUNTER % (counter, 0)]
        old_net = instances[flop][1]["D"]
        address = counter_address(counter)
        selected = sum(1 << index for index, value in enumerate(chosen) if value == address)
        clear = write_access & selected
        if counter in EVENTS:
            event = simulator.value(EVENTS[counter])
        else:
            event = (simulator.value("\\u_packet.evt_reg_error") | (read_access & queue_full)) & MASK

        # Prefer the nets that already feed this bit, nearest first
        # Prefer the nets that already feed this bit, nearest first, among
        # those that can take one more load within the fanout limit. A term
        # may only exist inverted (REG_ERRORS' event), which the gate then
        # takes through an inverting input.
        local = cone(instances, driver_of, old_net)
        taps = []
        for term, value in (("clear", clear), ("event", event)):
            found = None
            for polarity, wanted in (("true", value), ("inverted", ~value & MASK)):
                candidates = [net for net in by_value.get(wanted, []) if loads.get(net, 0) < MAX_FANOUT]
                if candidates and value not in (0, MASK):
                    near = [net for net in local if net in candidates]
                    found = (near[0] if near else sorted(candidates)[0], polarity)
                    break
            if found is None:
                print("eco1_map: no net carries the %s of counter %d" % (term, counter), file=sys.stderr)
                failed = True
                found = ("", "")
            taps.append(found)
        names = [name.lstrip("\\") for name in (flop, old_net, taps[0][0], taps[1][0])]
        lines.append("%d {%s} {%s} {%s} %s {%s} %s" % (counter, names[0], names[1], names[2], taps[0][1],
                                                       names[3], taps[1][1]))
        print("counter %2d (0x%02X): D %s, clear %s (%s), event %s (%s)" % (counter, address, old_net, *taps[0], *taps[1]))

    if failed:
        sys.exit(1)
    with open(arguments.output, "w") as handle:
        handle.write("# Written by flow/eco1_map.py: counter, bit 0 register, its D net, clear net and polarity, "
                     "event net and polarity\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
