#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = sorted((ROOT / "tb/models").glob("*.sv"))
BENCH = ROOT / "tb/gate/scan_shift_tb.sv"
FLOP_DELAY = ROOT / "tb/gate/flop_delay.v"

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")

SIM_TIMEOUT_S = 3600
PROBLEMS_SHOWN = 20

# The alternating and random bits travel as one short burst. With every flop toggling in every cycle, a
# cycle simulates about ten times slower.
BURST = 64


class Failure(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    for escaped, word, number, mark in TOKEN.findall(text):
        if escaped:
            yield escaped
        elif word:
            yield word
        elif number:
            yield number
        else:
            yield mark


class Parser:
    def __init__(self, text):
        self.tokens = list(tokenize(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Failure(f"netlist: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def bits(self):
        if self.peek() == "{":
            self.take("{")
            items = []
            while self.peek() != "}":
                items += self.bits()
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return items
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = self.take()
            if self.peek() == ":":
                self.take(":")
                low = self.take()
                self.take("]")
                step = 1 if int(high) >= int(low) else -1
                return [f"{name}[{index}]" for index in range(int(high), int(low) - step, -step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return [name]

    def statement_rest(self):
        while self.take() != ";":
            pass

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            name = self.take()
            module = {"ports": {}, "instances": [], "assigns": []}
            while self.take() != ";":
                pass
            while (keyword := self.take()) != "endmodule":
                if keyword in ("input", "output", "inout"):
                    width = None
                    if self.peek() == "[":
                        self.take("[")
                        high = int(self.take())
                        self.take(":")
                        low = int(self.take())
                        self.take("]")
                        width = (high, low)
                    while True:
                        module["ports"][self.take()] = (keyword, width)
                        if self.take() == ";":
                            break
                elif keyword in ("wire", "supply0", "supply1", "tri"):
                    self.statement_rest()
                elif keyword == "assign":
                    target = self.bits()
                    self.take("=")
                    source = self.bits()
                    self.take(";")
                    module["assigns"] += zip(target, source)
                else:
                    instance = self.take()
                    pins = {}
                    self.take("(")
                    while self.peek() != ")":
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        pins[pin] = self.bits() if self.peek() != ")" else []
                        self.take(")")
                        if self.peek() == ",":
                            self.take(",")
                    self.take(")")
                    self.take(";")
                    module["instances"].append((keyword, instance, pins))
            modules[name] = module
        return modules


def model_outputs():
    outputs = {}
    for path in sorted(KIT.glob("*.v")) + MACRO_MODELS:
        text = re.sub(r"//[^\n]*", " ", path.read_text())
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)", body)
            outputs[name] = {pin.strip() for group in names for pin in group.split(",")}
    if not outputs:
        raise Failure(f"no cell models found under {KIT}")
    return outputs


def kit_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def read_netlist(path):
    modules = Parser(Path(path).read_text()).modules()
    if "pucch_det" not in modules:
        raise Failure(f"{path} holds no module pucch_det")
    if len(modules) > 1:
        raise Failure(f"{path} is hierarchical ({len(modules)} modules); the shift check reads the flat netlist of the layout")
    top = modules["pucch_det"]
    outputs = model_outputs()
    instances = {}
    drivers = {}
    for name, (direction, width) in top["ports"].items():
        if direction != "input":
            continue
        bits = [name] if width is None else [f"{name}[{index}]" for index in range(min(width), max(width) + 1)]
        for bit in bits:
            drivers[bit] = ("port", bit, None)
    for cell, name, pins in top["instances"]:
        model = kit_name(cell)
        if model not in outputs:
            raise Failure(f"no simulation model for cell {cell} ({name})")
        instances[name] = (cell, pins)
        for pin in outputs[model]:
            for bit in pins.get(pin, []):
                if bit in drivers:
                    raise Failure(f"net {bit} has two drivers: {drivers[bit][1]} and {name}")
                drivers[bit] = ("cell", name, pin)
    for target, source in top["assigns"]:
        drivers[target] = ("assign", source, None)
    return top, instances, drivers


# CHAIN TRACE
def pin_net(pins, pin):
    bits = pins.get(pin)
    return bits[0] if bits else None


def trace(net, instances, drivers, through_gates=False):
    """Follow a net back through buffers, inverters and assigns to its first other driver."""
    inversions = 0
    for _ in range(10000):
        source = drivers.get(net) if net is not None else None
        if source is None:
            return ("none", net, None), inversions
        kind, name, pin = source
        if kind == "assign":
            net = name
            continue
        if kind == "port":
            return source, inversions
        cell, pins = instances[name]
        if BUFFER.match(cell):
            net = pin_net(pins, "A")
        elif INVERTER.match(cell):
            net = pin_net(pins, "A")
            inversions += 1
        elif through_gates and CLOCK_GATE.match(cell):
            net = pin_net(pins, "CLK")
        else:
            return source, inversions
    raise Failure(f"net {net} lies on a loop of buffers")


def describe(source, instances):
    kind, name, pin = source
    if kind == "cell":
        return f"{instances[name][0]} {name} pin {pin}"
    if kind == "none":
        return f"undriven net {name}" if name else "an unconnected pin"
    return f"port {name}"


def find_chains(top, instances, drivers):
    problems = []
    scan_flops = sorted(name for name, (cell, pins) in instances.items() if SCAN_FLOP.match(cell))
    if not scan_flops:
        raise Failure("the netlist holds no scan flop")
    width = top["ports"].get("scan_in", (None, None))[1]
    if width is None or top["ports"].get("scan_out", (None, None))[1] != width:
        raise Failure("scan_in and scan_out are missing or differ in width")
    chain_count = max(width) - min(width) + 1

    successors = defaultdict(list)
    link_inversions = {}
    domains = {}
    for flop in scan_flops:
        cell, pins = instances[flop]
        if not cell.startswith("SDFH"):
            problems.append(f"{flop} is a negative-edge scan flop ({cell}), which the shift check does not model")
        source, inversions = trace(pin_net(pins, "SI"), instances, drivers)
        kind, name, pin = source
        if kind == "cell" and SCAN_FLOP.match(instances[name][0]) and pin == "QN":
            successors[name].append(flop)
        elif kind == "port" and name.startswith("scan_in["):
            successors[name].append(flop)
        else:
            problems.append(f"SI of {flop} comes from {describe(source, instances)}")
        link_inversions[flop] = inversions
        enable, enable_inversions = trace(pin_net(pins, "SE"), instances, drivers)
        if enable[:2] != ("port", "scan_en") or enable_inversions % 2:
            problems.append(f"SE of {flop} comes from {describe(enable, instances)}, not from scan_en")
        clock, _ = trace(pin_net(pins, "CLK"), instances, drivers, through_gates=True)
        domains[flop] = clock[1] if clock[0] == "port" else describe(clock, instances)

    chains = []
    placed = set()
    for index in range(chain_count):
        chain = {"index": index, "flops": [], "inversions": 0, "domains": set()}
        chains.append(chain)
        current = f"scan_in[{index}]"
        while True:
            following = successors.get(current, [])
            if len(following) > 1:
                problems.append(f"chain {index} forks after {current} into {', '.join(following[:4])}")
            if not following:
                break
            current = following[0]
            if current in placed:
                problems.append(f"chain {index} reaches {current} twice or shares it with another chain")
                break
            placed.add(current)
            chain["flops"].append(current)
            chain["inversions"] += link_inversions[current] + 1
            chain["domains"].add(domains[current])
        source, inversions = trace(f"scan_out[{index}]", instances, drivers)
        last = chain["flops"][-1] if chain["flops"] else None
        if source[0] != "cell" or source[1] != last or source[2] != "QN":
            problems.append(f"scan_out[{index}] comes from {describe(source, instances)}, not from the QN of the "
                            f"chain's last flop {last}")
        chain["inversions"] += inversions
        if len(chain["domains"]) > 1:
            problems.append(f"chain {index} mixes clock domains {sorted(chain['domains'])}")
    missing = [flop for flop in scan_flops if flop not in placed]
    if missing:
        problems.append(f"{len(missing)} scan flops lie on no chain, for example {', '.join(missing[:4])}")
    return chains, scan_flops, problems


# STIMULUS
def streams(chains):
    segment = max(len(chain["flops"]) for chain in chains) + 2 * len(chains) + BURST + 16
    cycles = 5 * segment
    patterns = []
    for chain in chains:
        index = chain["index"]
        bits = [0] * cycles
        walking_one = segment + 2 * index
        bits[walking_one] = 1
        walking_zero = 3 * segment + 2 * index
        for cycle in range(2 * segment, 4 * segment):
            bits[cycle] = int(cycle != walking_zero)
        burst = 4 * segment + 2 * index
        noise = random.Random(index)
        for offset in range(BURST):
            bits[burst + offset] = (offset + index) % 2 if offset < BURST // 2 else noise.getrandbits(1)
        patterns.append({"bits": bits, "walking_one": walking_one, "walking_zero": walking_zero})
    return cycles, segment, patterns


def measure(observed, start, stop, marker, value):
    """Cycles from the marker bit to its lone sample at scan_out, and whether it arrives inverted."""
    window = observed[start:stop]
    for background in "01":
        lone = [cycle for cycle, sample in enumerate(window) if sample != background]
        if len(lone) == 1 and window[lone[0]] in "01":
            return start + lone[0] - marker + 1, window[lone[0]] != str(value)
    return None, None


def kit_files():
    files = sorted(KIT.glob("asap7sc7p5t_*.v")) + [KIT / "empty.v"]
    for path in files:
        if not path.exists():
            raise Failure(f"kit model {path} is missing")
    return files


def simulation_netlist(source, target):
    """Copy the netlist with every cell on the kit's RVT model, which has the same function, and every
    flop on its twin with a clock-to-output delay."""
    text = Path(source).read_text()
    text = re.sub(r"\b((?:SDF|DFF)\w*?)_ASAP7_75t_(?:L|SL|R)\b", r"\1_ASAP7_75t_R_delayed", text)
    text = re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text)
    Path(target).write_text(text)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timeout"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build/flow/final/final.v"))
    parser.add_argument("--build", help="work folder, by default build/gatesim/scan_shift/ and the netlist's name")
    arguments = parser.parse_args()
    build = Path(arguments.build or ROOT / "build/gatesim/scan_shift" / Path(arguments.netlist).stem)
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # STRUCTURE
    if not Path(arguments.netlist).is_file():
        raise Failure(f"no netlist {arguments.netlist}")
    top, instances, drivers = read_netlist(arguments.netlist)
    chains, scan_flops, problems = find_chains(top, instances, drivers)
    print(f"netlist {arguments.netlist}: {len(instances)} instances, {len(scan_flops)} scan flops, "
          f"{sum(len(chain['flops']) for chain in chains)} on {len(chains)} chains")
    for problem in problems[:PROBLEMS_SHOWN]:
        print(f"FAIL structure: {problem}")
    if len(problems) > PROBLEMS_SHOWN:
        print(f"FAIL structure: {len(problems) - PROBLEMS_SHOWN} more problems")

    # SIMULATION
    cycles, segment, patterns = streams(chains)
    netlist_copy = build / "netlist.v"
    simulation_netlist(arguments.netlist, netlist_copy)
    with open(build / "stimulus.hex", "w") as stimulus:
        for cycle in range(cycles):
            value = sum(pattern["bits"][cycle] << index for index, pattern in enumerate(patterns))
            stimulus.write(f"{value:02x}\n")
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(build / "sim.vvp"),
                       str(BENCH), str(FLOP_DELAY), str(netlist_copy), *map(str, MACRO_MODELS), *map(str, kit_files())]
    status = run(compile_command, build / "compile.log", SIM_TIMEOUT_S)
    if status != 0:
        raise Failure(f"iverilog stopped ({status}), see {build / 'compile.log'}")
    simulate_command = ["vvp", "-n", str(build / "sim.vvp"), f"+stimulus={build / 'stimulus.hex'}",
                        f"+cycles={cycles}"]
    status = run(simulate_command, build / "sim.log", SIM_TIMEOUT_S)
    log = (build / "sim.log").read_text()
    if status != 0 or "SHIFT DONE" not in log:
        raise Failure(f"vvp stopped ({status}) before the end of the shift, see {build / 'sim.log'}")
    observed = [[] for _ in chains]
    for line in log.splitlines():
        if line.startswith("SO "):
            _, cycle, value = line.split()
            if int(cycle) != len(observed[0]):
                raise Failure(f"sim.log skips to cycle {cycle}")
            for index in range(len(chains)):
                observed[index].append(value[len(chains) - 1 - index])
    if len(observed[0]) != cycles:
        raise Failure(f"sim.log holds {len(observed[0])} of {cycles} cycles")

    # RESULTS
    print(f"shifted {cycles} cycles at 10 ns with scan_en = 1 and scan_mode = 1")
    print("chain  clock   flops  inverting  polarity  measured  mismatches  result")
    failed = bool(problems)
    for chain, pattern, samples in zip(chains, patterns, observed):
        length = len(chain["flops"])
        inverted = chain["inversions"] % 2 == 1
        mismatches = []
        if not length:
            print(f"FAIL chain {chain['index']}: no flop hangs on scan_in[{chain['index']}]")
        for cycle in range(length - 1 if length else cycles, cycles):
            expected = str(pattern["bits"][cycle - length + 1] ^ inverted)
            if samples[cycle] != expected:
                mismatches.append(cycle)
        one_length, one_inverted = measure(samples, pattern["walking_one"], 2 * segment, pattern["walking_one"], 1)
        zero_length, zero_inverted = measure(samples, pattern["walking_zero"], 4 * segment, pattern["walking_zero"], 0)
        passed = (length > 0 and not mismatches and one_length == length == zero_length
                  and one_inverted == inverted == zero_inverted)
        failed |= not passed
        clock = ",".join(sorted(chain["domains"])) or "-"
        measured = f"{one_length}" if one_length == zero_length else f"{one_length}/{zero_length}"
        print(f"{chain['index']:5d}  {clock:6s}  {length:5d}  {chain['inversions']:9d}  "
              f"{'inverted' if inverted else 'true':8s}  {measured:>8s}  {len(mismatches):10d}  "
              f"{'pass' if passed else 'FAIL'}")
        if mismatches:
            first = mismatches[0]
            print(f"FAIL chain {chain['index']}: scan_out[{chain['index']}] differs in {len(mismatches)} cycles, "
                  f"first at cycle {first} (got {samples[first]}, expected "
                  f"{pattern['bits'][first - length + 1] ^ inverted})")
        if one_inverted is not None and one_inverted != inverted:
            print(f"FAIL chain {chain['index']}: the walking one arrives "
                  f"{'inverted' if one_inverted else 'true'}, the netlist gives {'inverted' if inverted else 'true'}")
    print(f"run time {time.time() - started:.0f} s")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as failure:
        print(f"FAIL: {failure}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
