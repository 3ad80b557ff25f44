#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py
# Shift simulation through every scan chain of a netlist
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

# the kit's cell models, one Vt flavor, renamed for the others at run time
KIT_VERILOG  = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES    = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
KIT_FLAVORS  = ["R", "L", "SL"]

# name of the check in its verdicts, which a script that imports this one may change
CHECK = "scan_shift"

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


# ============================================================================
# Netlist
# ============================================================================

class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.vectors   = {}
        self.instances = []
        self.assigns   = []
        self.drivers   = None


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for escaped, word, sized, number, symbol in TOKEN.findall(text):
        if escaped:
            yield ("name", escaped)
        elif word:
            yield ("name", word)
        elif sized:
            yield ("const", sized)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def constant_bits(text):
    width, _, rest = text.partition("'")
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    width = int(width) if width else len(bits)
    return [("const", bit) for bit in bits.rjust(width, "0")[-width:]]


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            stream = list(tokens(Path(path).read_text()))
        except OSError as error:
            fail(f"cannot read the netlist: {error}")
        position = 0
        module = None

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek(offset=0):
            return stream[position + offset] if position + offset < len(stream) else ("end", "")

        def skip_to(symbol):
            while take() != ("symbol", symbol):
                pass

        def range_of():
            if peek() != ("symbol", "["):
                return None
            take()
            msb = int(take()[1])
            take()
            lsb = int(take()[1])
            take()
            return (msb, lsb)

        def expression():
            kind, value = take()
            if (kind, value) == ("symbol", "{"):
                bits = []
                while True:
                    bits += expression()
                    if take() == ("symbol", "}"):
                        return bits
            if kind == "const":
                return constant_bits(value)
            if kind != "name":
                raise ValueError(f"unexpected {value!r} in an expression")
            if peek() == ("symbol", "["):
                take()
                index = int(take()[1])
                if peek() == ("symbol", ":"):
                    take()
                    lsb = int(take()[1])
                    take()
                    step = 1 if index >= lsb else -1
                    return [(value, i) for i in range(index, lsb - step, -step)]
                take()
                return [(value, index)]
            if value in module.vectors:
                msb, lsb = module.vectors[value]
                step = 1 if msb >= lsb else -1
                return [(value, i) for i in range(msb, lsb - step, -step)]
            return [(value, None)]

        try:
            while position < len(stream):
                kind, value = take()
                if value == "module":
                    module = Module(take()[1])
                    skip_to(";")
                elif value == "endmodule":
                    modules[module.name] = module
                    module = None
                elif value in ("input", "output", "inout", "wire"):
                    bits = range_of()
                    while True:
                        name = take()[1]
                        if bits:
                            module.vectors[name] = bits
                        if value != "wire":
                            module.ports[name] = (value, bits)
                        if take() == ("symbol", ";"):
                            break
                elif value == "assign":
                    left = expression()
                    take()
                    right = expression()
                    skip_to(";")
                    module.assigns.append((left, right))
                elif kind == "name" and module is not None:
                    master, name = value, take()[1]
                    take()
                    connections = {}
                    while peek() == ("symbol", "."):
                        take()
                        pin = take()[1]
                        take()
                        connections[pin] = [] if peek() == ("symbol", ")") else expression()
                        take()
                        if peek() == ("symbol", ","):
                            take()
                    skip_to(";")
                    module.instances.append((master, name, connections))
        except (ValueError, IndexError) as error:
            fail(f"cannot parse {path} near token {position}: {error}")
    return modules


def port_bits(module, port):
    bits = module.ports[port][1]
    if bits is None:
        return [(port, None)]
    msb, lsb = bits
    step = 1 if msb >= lsb else -1
    return [(port, i) for i in range(msb, lsb - step, -step)]


def drivers(modules, module):
    if module.drivers is not None:
        return module.drivers
    found = {}
    for port, (direction, _) in module.ports.items():
        if direction == "input":
            for bit in port_bits(module, port):
                found[bit] = ("port", bit)
    for left, right in module.assigns:
        for target, source in zip(left, right):
            found[target] = ("assign", source)
    for master, name, connections in module.instances:
        child = modules.get(master)
        for pin, bits in connections.items():
            if child is None and pin in CELL_OUTPUTS and bits:
                found[bits[0]] = ("cell", master, name, pin, connections)
            elif child is not None and child.ports.get(pin, ("",))[0] == "output":
                for bit, inner in zip(bits, port_bits(child, pin)):
                    found[bit] = ("block", master, name, inner, connections)
    module.drivers = found
    return found


# ============================================================================
# Chains traced backwards from each scan output
# ============================================================================

def trace(modules, top, index):
    """The chain's source, flops, inversions and lockup latches, or the reason it is broken."""
    frames = []
    module = modules[top]
    bit = ("scan_out", index)
    flops, inversions, latches, steps = [], 0, 0, 0
    while True:
        steps += 1
        if steps > 10_000_000:
            return None, flops, inversions, latches, "the chain loops"
        found = drivers(modules, module).get(bit)
        if bit[0] == "const" or found is None:
            where = "/".join(frame[1] for frame in frames) or top
            reason = f"tied to {bit[1]}" if bit[0] == "const" else f"on the undriven net {bit[0]}"
            return None, flops, inversions, latches, f"a scan input in {where} is {reason}"
        kind = found[0]
        if kind == "port":
            if not frames:
                if bit[0] == "scan_in":
                    return bit[1], flops, inversions, latches, None
                return None, flops, inversions, latches, f"the chain starts at the input {bit[0]}[{bit[1]}]"
            parent, name, connections = frames.pop()
            bit = connections[bit[0]][port_bits(module, bit[0]).index(bit)]
            module = parent
        elif kind == "assign":
            bit = found[1]
        elif kind == "block":
            _, master, name, inner, connections = found
            frames.append((module, name, connections))
            module = modules[master]
            bit = inner
        else:
            _, master, name, pin, connections = found
            path = "/".join([frame[1] for frame in frames] + [name])
            if master.startswith("SDF"):
                flops.append(path)
                inversions += pin == "QN"
                bit = connections["SI"][0]
            elif master.startswith(("INV", "CKINV")):
                inversions += 1
                bit = connections["A"][0]
            elif master.startswith(("BUF", "HB")):
                bit = connections["A"][0]
            elif master.startswith("TIE"):
                return None, flops, inversions, latches, f"the chain is tied by {master} {path}"
            elif master.startswith(("DLL", "DHL")):
                latches += 1
                bit = connections["D"][0]
            else:
                return None, flops, inversions, latches, f"the chain passes through {master} {path}"


def scan_flops(modules, name):
    module = modules[name]
    return sum(scan_flops(modules, master) if master in modules else master.startswith("SDF")
               for master, _, _ in module.instances)


# ============================================================================
# Simulation
# ============================================================================

def kit_models(folder):
    folder.mkdir(parents=True, exist_ok=True)
    text = ""
    for name in KIT_FILES:
        try:
            text += (KIT_VERILOG / name).read_text() + "\n"
        except OSError as error:
            fail(f"cannot read the kit's cell models: {error}")

    # The kit ships its models for RVT alone. Every flavor has the same function, so the
    # other flavors are copies under their own names, without a second copy of the primitives.
    paths = []
    for flavor in KIT_FLAVORS:
        path = folder / f"asap7_{flavor}.v"
        flavored = text if flavor == "R" else re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", flavored))
        paths.append(path)
    return paths


BENCH = """`timescale 1ns / 1ps

module scan_shift_tb;

{declarations}
  logic [{chains}:0] pattern [{cycles}];

  {top} dut (
{connections}
  );

  // the pattern enters before each rising edge, and scan_out is read before the next
  initial begin
    $readmemb("{pattern_file}", pattern);
{holds}
    for (int t = 0; t < {cycles}; t++) begin
      #4;
      $display("shift %0d %b", t, scan_out);
      scan_in = pattern[t];
      #1 {clock} = 1;
      #5 {clock} = 0;
    end
    $finish;
  end

endmodule
"""


def bench(top, module, clock, holds, cycles, pattern_file):
    ports = module.ports.items()
    return BENCH.format(
        declarations="\n".join(f"  logic {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{port};" for port, (_, bits) in ports),
        chains=len(port_bits(module, "scan_in")) - 1, cycles=cycles, top=top, pattern_file=pattern_file, clock=clock,
        connections=",\n".join(f"    .{port}({port})" for port in module.ports),
        holds="\n".join(f"    {port} = {holds.get(port, 0)};" for port, (direction, _) in ports if direction == "input"))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="gate netlist; repeat for each level")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--clock", required=True, help="clock port pulsed in shift")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift; other inputs are 0")
    parser.add_argument("--work", required=True, help="folder for the bench, pattern and log")
    parser.add_argument("--simulate", required=True, help="command: FILE_LIST TOP LOG")
    parser.add_argument("--balance", type=int, default=1, help="largest difference of chain lengths in flops")
    args = parser.parse_args()

    modules = read_netlists(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {', '.join(args.netlist)}")
    top = modules[args.top]
    for port in ("scan_in", "scan_out", args.clock):
        if port not in top.ports:
            fail(f"{args.top} has no port {port}")
    chains = len(port_bits(top, "scan_in"))
    if len(port_bits(top, "scan_out")) != chains:
        fail("scan_in and scan_out differ in width")

    # structure of each chain
    problems = []
    expected = {}
    traced = set()
    for index in range(chains):
        source, flops, inversions, latches, broken = trace(modules, args.top, index)
        traced.update(flops)
        if broken:
            problems.append(f"chain {index} is broken after {len(flops)} flops: {broken}")
            print(f"scan_shift chain {index}: broken after {len(flops)} flops, {broken}")
            continue
        if source != index:
            problems.append(f"chain {index} starts at scan_in[{source}]")
        expected[index] = (source, len(flops), inversions % 2)
        print(f"scan_shift chain {index}: scan_in[{source}] to scan_out[{index}], "
              f"{len(flops)} flops, {inversions} inversions, {latches} lockup latches")

    total = scan_flops(modules, args.top)
    print(f"scan_shift flops on chains {len(traced)} of {total}")
    if len(traced) != total:
        problems.append(f"{total - len(traced)} scan flops are on no chain")
    lengths = [length for _, length, _ in expected.values()]
    if lengths and max(lengths) - min(lengths) > args.balance:
        problems.append(f"chains of {min(lengths)} to {max(lengths)} flops, not balanced within {args.balance}")

    # pattern long enough to pass every flop with as many bits again
    longest = max(lengths, default=0)
    if longest == 0 and not problems:
        fail("no chain holds a flop")
    cycles = max(2 * longest + 64, 128)
    generator = random.Random(7)
    pattern = [[generator.getrandbits(1) for _ in range(chains)] for _ in range(cycles)]

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    pattern_file = work / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bits[k]) for k in reversed(range(chains))) + "\n" for bits in pattern))
    holds = dict(item.split("=", 1) for item in args.hold)
    (work / "scan_shift_tb.sv").write_text(bench(args.top, top, args.clock, holds, cycles, pattern_file))
    file_list = work / "files.f"
    file_list.write_text("\n".join(map(str, [work / "scan_shift_tb.sv", *args.netlist, *args.model, *kit_models(work / "models")])) + "\n")

    log = work / "shift.log"
    run = subprocess.run([*args.simulate.split(), str(file_list), "scan_shift_tb", str(log)])
    try:
        observed = {int(t): bits for t, bits in re.findall(r"^shift (\d+) ([01xXzZ]+)$", log.read_text(), re.M)}
    except OSError as error:
        fail(f"cannot read the simulation log: {error}")
    if run.returncode != 0 or len(observed) != cycles:
        fail(f"the simulation gave {len(observed)} of {cycles} cycles (exit {run.returncode}); see {log}")

    # every bit shifted in must leave the chain, after its length, with the chain's parity
    for index in range(chains):
        output = [observed[t][chains - 1 - index] for t in range(cycles)]
        if index not in expected:
            tail = output[cycles // 2:]
            print(f"scan_shift chain {index}: last {len(tail)} bits out are {tail.count('0')} zeros, "
                  f"{tail.count('1')} ones, {len(tail) - tail.count('0') - tail.count('1')} unknown")
            continue
        source, length, parity = expected[index]
        lost = flipped = 0
        for t in range(length, cycles):
            bit = output[t]
            if bit not in "01":
                lost += 1
            elif int(bit) != pattern[t - length][source] ^ parity:
                flipped += 1
        print(f"scan_shift chain {index}: {cycles - length} bits through, {lost} lost, {flipped} flipped")
        if lost or flipped:
            problems.append(f"chain {index} lost {lost} and flipped {flipped} of {cycles - length} bits")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} {'fault' if len(problems) == 1 else 'faults'} in {chains} chains")
    print(f"PASS scan_shift: {chains} chains of {min(lengths)} to {max(lengths)} flops shift without loss")


if __name__ == "__main__":
    main()
