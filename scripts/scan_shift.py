#!/usr/bin/env python3
# Scan shift simulation of a routed netlist

import argparse
import os
import re
import subprocess
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

# Cells that pass a chain link through: buffers and inverters from A to Y,
# lockup latches from D to Q
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")

# Cells with models of their own outside the Liberty
OWN_MODELS = re.compile(r"^(ICG|fakeregfile_)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    # Net bits of an expression, most significant first
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            nets = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                nets += self.expression(module)
            self.take("}")
            return nets
        token = self.peek()
        if token[0].isdigit():
            self.take()
            return [None]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                return bits(name, (first, second))
            self.take("]")
            return [f"{name}[{first}]"]
        return bits(name, module.widths.get(name))

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.name())
            self.take("(")
            while self.take() != ")":
                pass
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        keyword = self.peek()
        if keyword in ("input", "output", "inout", "wire"):
            self.take()
            width = self.range()
            while True:
                name = self.name()
                module.widths[name] = width
                if keyword != "wire":
                    module.ports[name] = (keyword, width)
                if self.take() == ";":
                    break
        elif keyword == "assign":
            self.take()
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            module.aliases += zip(left, right)
        else:
            master = self.name()
            name = self.name()
            pins = {}
            self.take("(")
            while self.peek() != ")":
                self.take(".")
                pin = self.name()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances.append((master, name, pins))


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            for name, module in Parser(handle.read()).modules().items():
                if name not in modules or module.instances:
                    modules[name] = module
    return modules


class Chain:
    def __init__(self, index, start):
        self.index = index
        self.start = start
        self.length = 0
        self.inverters = 0
        self.end = None
        self.segments = []
        self.flops = []
        self.errors = []


# Connectivity of one module, with nets joined by assign statements
class Netlist:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            if left is not None and right is not None and self.root(left) != self.root(right):
                self.parent[self.root(left)] = self.root(right)
        self.loads = {}
        for index, (master, name, pins) in enumerate(module.instances):
            port_bits = self.pin_bits(master, pins)
            for pin, net in port_bits.items():
                if net is not None:
                    self.loads.setdefault(self.root(net), []).append((index, pin))
        self.ports = {}
        for port, (direction, width) in module.ports.items():
            if direction == "output":
                for bit in bits(port, width):
                    self.ports.setdefault(self.root(bit), []).append(bit)

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    # Pin bits of an instance mapped to nets, using the master's port widths
    def pin_bits(self, master, pins):
        definition = self.modules.get(master)
        mapped = {}
        for pin, nets in pins.items():
            width = definition.ports[pin][1] if definition and pin in definition.ports else None
            names = bits(pin, width) if len(nets) > 1 or width else [pin]
            for bit, net in zip(names, nets):
                mapped[bit] = net
        return mapped

    def net_of(self, index, pin):
        master, name, pins = self.module.instances[index]
        return self.pin_bits(master, pins).get(pin)

    # Chain sinks reachable from a net through buffers, inverters and latches
    def sinks(self, net):
        found = []
        queue = [(self.root(net), 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.ports.get(net, []):
                if port.startswith("scan_out"):
                    found.append(("port", port, inversions))
            for index, pin in self.loads.get(net, []):
                master = self.module.instances[index][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", index, inversions))
                elif master in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (index, pin), inversions))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.net_of(index, "Y")
                    if output is not None:
                        queue.append((self.root(output), inversions + bool(INVERTER.match(master))))
                elif pin == "D" and LATCH.match(master):
                    output = self.net_of(index, "Q")
                    if output is not None:
                        queue.append((self.root(output), inversions))
        return found


def trace(module, modules, blocks):
    netlist = Netlist(module, modules)
    instances = module.instances
    if "scan_in" not in module.ports:
        return [], 0, []
    width = module.ports["scan_in"][1]
    starts = [f"scan_in[{k}]" for k in range(min(width), max(width) + 1)] if width else ["scan_in"]
    chains = []
    on_chain = set()
    for k, start in enumerate(starts):
        chain = Chain(k, start)
        chains.append(chain)
        net = start
        last = "scan_in"
        while True:
            sinks = netlist.sinks(net)
            if not sinks:
                chain.errors.append(f"ends after {last} without reaching a scan output")
                break
            if len(sinks) > 1:
                names = ", ".join(describe(instances, sink) for sink in sinks[:4])
                chain.errors.append(f"branches after {last} to {names}")
                break
            kind, target, inversions = sinks[0]
            chain.inverters += inversions
            if kind == "port":
                chain.end = target
                break
            if kind == "flop":
                if target in on_chain:
                    chain.errors.append(f"meets {instances[target][1]} a second time")
                    break
                on_chain.add(target)
                chain.flops.append(target)
                chain.length += 1
                add_segment(chain, "own", 1)
                last = instances[target][1]
                net = netlist.net_of(target, "QN")
                if net is None:
                    chain.errors.append(f"{last} has no QN net")
                    break
                continue
            index, pin = target
            master, name, _ = instances[index]
            inner = blocks.get(master, {}).get(pin)
            if inner is None:
                chain.errors.append(f"enters {name}/{pin}, which has no traced chain")
                break
            if pin != start:
                chain.errors.append(f"enters {name} on {pin}")
            if inner.errors or inner.end is None:
                chain.errors.append(f"breaks inside {name} ({master} chain {inner.index})")
                break
            chain.length += inner.length
            chain.inverters += inner.inverters
            chain.segments.append([name, inner.length])
            last = f"{name}/{inner.end}"
            net = netlist.net_of(index, inner.end)
            if net is None:
                chain.errors.append(f"{name} leaves {inner.end} unconnected")
                break
        expected = f"scan_out[{k}]" if width else "scan_out"
        if chain.end is not None and chain.end != expected:
            chain.errors.append(f"reaches {chain.end} instead of {expected}")

        # Pass every block that has this chain's segment exactly once
        for master, name, _ in instances:
            passes = sum(1 for segment in chain.segments if segment[0] == name)
            if start in blocks.get(master, {}) and passes != 1 and not chain.errors:
                chain.errors.append(f"passes {name} {passes} times")
    scan_flops = [i for i, inst in enumerate(instances) if SCAN_FLOP.match(inst[0])]
    missing = [instances[i][1] for i in scan_flops if i not in on_chain]
    return chains, len(scan_flops), missing


def add_segment(chain, name, count):
    if chain.segments and chain.segments[-1][0] == name:
        chain.segments[-1][1] += count
    else:
        chain.segments.append([name, count])


def describe(instances, sink):
    kind, target, _ = sink
    if kind == "port":
        return target
    if kind == "flop":
        return instances[target][1]
    return f"{instances[target[0]][1]}/{target[1]}"


def run(command, log):
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    return status, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a routed netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    failed = False

    # Read every netlist
    started = time.time()
    for path in options.netlist:
        if not os.path.isfile(path):
            sys.exit(f"scan-sim: FAIL, netlist {path} not found")
    print(f"scan-sim: reading {', '.join(options.netlist)}", flush=True)
    modules = parse(options.netlist)
    if options.top not in modules:
        sys.exit(f"scan-sim: FAIL, no module {options.top} in the netlists")
    top = modules[options.top]
    print(f"scan-sim: {len(modules)} modules, {len(top.instances)} instances in {options.top} "
          f"({time.time() - started:.0f} s)", flush=True)

    # Trace the chains of every block below the top, then the top's own
    blocks = {}
    flops = {}
    used = set(inst[0] for inst in top.instances)
    for master in sorted(used):
        if master in modules and master != options.top:
            chains, count, missing = trace(modules[master], modules, {})
            blocks[master] = {chain.start: chain for chain in chains}
            flops[master] = count
            used |= set(inst[0] for inst in modules[master].instances)
            lengths = " ".join(str(chain.length) for chain in chains)
            print(f"scan-sim: {master} has {count} scan flops, chains of {lengths}")
            for chain in chains:
                for error in chain.errors:
                    print(f"scan-sim: {master} chain {chain.index} {error}")
                    failed = True
            if missing:
                print(f"scan-sim: {master} has {len(missing)} scan flops on no chain, "
                      f"first {', '.join(missing[:3])}")
                failed = True
    chains, count, missing = trace(top, modules, blocks)
    if not chains:
        sys.exit(f"scan-sim: FAIL, {options.top} has no scan_in port")
    print(f"scan-sim: {options.top} has {count} scan flops of its own and {len(chains)} chains")
    for chain in chains:
        segments = ", ".join(f"{name} {length}" for name, length in chain.segments)
        if len(chain.segments) > 1:
            segments = f" ({segments})"
        else:
            segments = ""
        state = "; ".join(chain.errors) if chain.errors else f"to {chain.end}"
        print(f"scan-sim: chain {chain.index}: {chain.length} flops{segments}, "
              f"{chain.inverters} inverters on links, {state}")
        failed |= bool(chain.errors)
    if missing:
        print(f"scan-sim: {len(missing)} scan flops of {options.top} on no chain, "
              f"first {', '.join(missing[:3])}")
        failed = True

    # Write the chain lengths for the testbench. A chain whose trace broke
    # gets length 0, which the testbench reports as a failure, and the shift
    # then covers every scan flop so that the testbench can name what the
    # chain carries instead.
    clocks = [port for port in ("core_clk", "cfg_clk") if port in top.ports]
    resets = [port for port in ("rst_n", "cfg_rst_n") if port in top.ports]
    connections = [f".{port}(clock)" for port in clocks] + [f".{port}(1'b1)" for port in resets]
    connections += [".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    lengths = [0 if chain.errors else chain.length for chain in chains]
    longest = max(lengths + [1])
    if 0 in lengths:
        longest = count + sum(flops.get(inst[0], 0) for inst in top.instances)
    with open(os.path.join(options.work, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};\n")
        handle.write(f"`define SCAN_DUT {options.top} dut ({', '.join(connections)});\n")

    # Build cell models from the Liberty of the cells used
    cells = sorted(cell for cell in used if cell not in modules and not OWN_MODELS.match(cell))
    models = os.path.join(options.work, "cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in options.liberty)
    script = f"{reads}; select {' '.join(cells)}; write_verilog -noattr -selected {models}"
    print(f"scan-sim: writing models of {len(cells)} cells with yosys", flush=True)
    status, seconds = run(["yosys", "-q", "-p", script], os.path.join(options.work, "yosys.log"))
    if status != 0:
        sys.exit(f"scan-sim: FAIL, yosys stopped (see {options.work}/yosys.log)")
    with open(models) as handle:
        written = set(re.findall(r"^module (\S+?)\(", handle.read(), re.M))
    if set(cells) - written:
        sys.exit(f"scan-sim: FAIL, no Liberty model for {', '.join(sorted(set(cells) - written))}")

    # Compile the netlist with Verilator
    binary = os.path.join(options.work, "obj", "Vscan_shift_tb")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["verilator", "--binary", "--timing", "-j", str(options.threads),
               "--build-jobs", str(options.threads), "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-PINMISSING",
               "-CFLAGS", "-O1", "--Mdir", os.path.join(options.work, "obj"),
               "-I" + options.work, models] + options.model + options.netlist + [options.testbench]
    print(f"scan-sim: compiling with Verilator on {options.threads} threads", flush=True)
    status, seconds = run(command, os.path.join(options.work, "verilator.log"))
    if status != 0 or not os.path.isfile(binary):
        sys.exit(f"scan-sim: FAIL, Verilator stopped (see {options.work}/verilator.log)")
    print(f"scan-sim: compiled in {seconds:.0f} s", flush=True)

    # Shift the patterns
    start = time.time()
    result = subprocess.run([binary], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "scan shift: PASS" not in result.stdout:
        failed = True
    if "scan shift:" not in result.stdout:
        print(result.stderr, end="")
        print("scan-sim: the simulation ended without a result")
    print(f"scan-sim: simulated in {time.time() - start:.0f} s")
    print("scan-sim: FAIL" if failed else "scan-sim: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
