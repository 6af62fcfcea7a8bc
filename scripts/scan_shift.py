#!/usr/bin/env python3

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_GROUPS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101",
              "SIMPLE_RVT_TT_201020"]
FLAVOURS = ["L", "SL"]
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUFx\w+|HB[1-4]xp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"INVx\w+_ASAP7_75t_\w+$")
AND2 = re.compile(r"AND2x\w+_ASAP7_75t_\w+$")
FLOP_DELAY_NS = 0.05
EXTRA_CYCLES = 64
PERIOD_NS = 10


class NetlistError(Exception):
    pass


# NETLIST PARSING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port: (direction, msb, lsb) with msb None for a scalar
        self.widths = {}       # declared bus nets: (msb, lsb)
        self.instances = {}    # instance: (cell, {pin: expression tokens})
        self.assigns = []      # (left bits, right bits)

    def bits(self, name):
        """The bits of a port or net, MSB first."""
        if name in self.ports and self.ports[name][1] is not None:
            msb, lsb = self.ports[name][1:]
        elif name in self.widths:
            msb, lsb = self.widths[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def expression_bits(module, tokens):
    """Bits of a connection expression, MSB first. Escaped names keep their backslash."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth, part = 0, []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expression_bits(module, part)
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            part.append(token)
        return bits + expression_bits(module, part)
    if re.match(r"\d+'", tokens[0]):
        width, value = tokens[0].split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
    name = tokens[0].rstrip()
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 1:
        return module.bits(name)
    raise NetlistError(f"{module.name}: connection {' '.join(tokens)} is not parsed")


def parse_range(tokens, at):
    if tokens[at] != "[":
        return None, None, at
    msb, lsb = int(tokens[at + 1]), int(tokens[at + 3])
    return msb, lsb, at + 5


def parse_netlist(path):
    tokens = tokens_of(Path(path).read_text())
    modules = {}
    at = 0
    while at < len(tokens):
        if tokens[at] != "module":
            raise NetlistError(f"{path}: expected module, found {tokens[at]}")
        module = Module(tokens[at + 1])
        at = tokens.index(";", at) + 1
        while tokens[at] != "endmodule":
            end = tokens.index(";", at)
            statement = tokens[at:end]
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                msb, lsb, first = parse_range(statement, 1)
                for name in statement[first:]:
                    if name == ",":
                        continue
                    if keyword == "wire":
                        if msb is not None:
                            module.widths[name] = (msb, lsb)
                    else:
                        module.ports[name] = (keyword, msb, lsb)
            elif keyword == "assign":
                equals = statement.index("=")
                module.assigns.append((statement[1:equals], statement[equals + 1:]))
            else:
                cell, name = keyword, statement[1].rstrip()
                pins = {}
                position = 3
                while position < len(statement) - 1:
                    if statement[position] == ",":
                        position += 1
                        continue
                    if statement[position] != ".":
                        raise NetlistError(f"{path}: instance {name} has a connection by order")
                    pin = statement[position + 1]
                    depth, close = 0, position + 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(statement[close], 0)
                        if depth == 0:
                            break
                        close += 1
                    pins[pin] = statement[position + 3:close]
                    position = close + 1
                module.instances[name] = (cell, pins)
            at = end + 1
        modules[module.name] = module
        at += 1
    return modules


def model_outputs(paths):
    """Output pins of each cell or macro model, by module name."""
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;()]*?)(?:;|\)|,\s*input)", match.group(2)):
                for name in re.findall(r"(\w+)\s*(?:,|$)", declaration.group(1).strip()):
                    names.add(name)
            outputs[match.group(1)] = names
    return outputs


# CHAIN TRACING
class Design:
    def __init__(self, modules, outputs, top):
        self.modules = modules
        self.top = top
        self.drivers = {}
        for module in modules.values():
            drivers = {}
            for name, (cell, pins) in module.instances.items():
                for pin, expression in pins.items():
                    for bit_pin, bit in self.pin_bits(module, cell, pin, expression):
                        if self.is_output(cell, bit_pin, outputs):
                            drivers[bit] = (name, bit_pin)
            for left, right in module.assigns:
                for left_bit, right_bit in zip(expression_bits(module, left), expression_bits(module, right)):
                    drivers[left_bit] = ("assign", right_bit)
            self.drivers[module.name] = drivers

    def is_output(self, cell, pin, outputs):
        port = pin.split("[")[0]
        if cell in self.modules:
            return self.modules[cell].ports.get(port, ("",))[0] == "output"
        model = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
        if model not in outputs:
            raise NetlistError(f"no model for {cell}")
        return port in outputs[model]

    def pin_bits(self, module, cell, pin, expression):
        bits = expression_bits(module, expression)
        if cell in self.modules:
            pin_bits = self.modules[cell].bits(pin)
        elif len(bits) == 1:
            pin_bits = [pin]
        else:
            pin_bits = [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
        if len(pin_bits) != len(bits):
            raise NetlistError(f"{module.name}: {pin} of a {cell} has {len(pin_bits)} bits, connected to {len(bits)}")
        return list(zip(pin_bits, bits))

    def connection(self, module, instance, pin):
        cell, pins = module.instances[instance]
        for bit_pin, bit in self.pin_bits(module, cell, pin.split("[")[0], pins.get(pin.split("[")[0], [])):
            if bit_pin == pin:
                return bit
        raise NetlistError(f"{module.name}: {instance} has no connection on {pin}")

    def reaches_port(self, module, bit, port):
        """Whether bit is the port itself or follows it through buffers."""
        while bit != port:
            driver = self.drivers[module.name].get(bit)
            if driver is None:
                return False
            instance, pin = driver
            if instance == "assign":
                bit = pin
                continue
            if not BUFFER.match(module.instances[instance][0]):
                return False
            bit = self.connection(module, instance, "A")
        return True

    def trace(self, chain):
        """Walks back from scan_out[chain] to scan_in[chain]: flops in shift order, inversion, blocks passed."""
        stack = [(self.modules[self.top], "", None)]
        bit = f"scan_out[{chain}]"
        flops, inverted, blocks, seen = [], 0, [], set()
        while True:
            module, path, block = stack[-1]
            if (path, bit) in seen:
                raise NetlistError(f"chain {chain} loops at {path}{bit}")
            seen.add((path, bit))
            port = bit.split("[")[0]
            if port in module.ports and module.ports[port][0] == "input":
                if len(stack) == 1:
                    if bit != f"scan_in[{chain}]":
                        raise NetlistError(f"chain {chain} starts at {bit}")
                    flops.reverse()
                    blocks.reverse()
                    return flops, inverted, blocks
                stack.pop()
                parent = stack[-1][0]
                instance = path.rstrip("/").split("/")[-1]
                block["first"] = bit
                block["flops"] = len(flops) - block["flops"]
                bit = self.connection(parent, instance, bit)
                continue
            if bit not in self.drivers[module.name]:
                raise NetlistError(f"chain {chain} is cut: {path}{bit} has no driver")
            instance, pin = self.drivers[module.name][bit]
            if instance == "assign":
                bit = pin
                continue
            cell, _ = module.instances[instance]
            if cell in self.modules:
                blocks.append({"instance": f"{path}{instance}", "last": pin, "flops": len(flops)})
                stack.append((self.modules[cell], f"{path}{instance}/", blocks[-1]))
                bit = pin
            elif BUFFER.match(cell):
                bit = self.connection(module, instance, "A")
            elif INVERTER.match(cell):
                inverted ^= 1
                bit = self.connection(module, instance, "A")
            elif AND2.match(cell) and not path:
                # The slices' scan ports pass the top through gates that test_mode opens.
                inputs = [self.connection(module, instance, pin) for pin in ("A", "B")]
                held = [each for each in inputs if self.reaches_port(module, each, "test_mode")]
                if len(held) != 1:
                    raise NetlistError(f"chain {chain} is cut: {instance} ({cell}) is not opened by test_mode alone")
                bit = inputs[1 - inputs.index(held[0])]
            elif SCAN_FLOP.match(cell) and pin == "QN":
                flops.append((f"{path}{instance}", cell))
                inverted ^= 1
                bit = self.connection(module, instance, "SI")
            else:
                raise NetlistError(f"chain {chain} is cut: {path}{bit} is driven by {path}{instance}/{pin} ({cell})")


# TESTBENCH
def write_testbench(work, top, chains, clocks, seed):
    cycles = max(length for length, _ in chains.values()) + EXTRA_CYCLES
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port, (direction, msb, lsb) in sorted(top.ports.items()):
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if direction == "input":
            value = {"scan_en": "1'b1", "test_mode": "1'b1"}.get(port)
            if port in clocks:
                lines.append(f"  reg {port} = 1'b0;")
            elif port == "scan_in":
                lines.append(f"  reg {width}scan_in = 0;")
            elif value is None:
                value = "'1" if port in ("rst_n", "apb_presetn") else "'0"
            if value is not None:
                lines.append(f"  wire {width}{port} = {value};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")
    lines.append("  integer cycle;")
    lines.append(f"  integer mismatches [0:{max(chains)}];")
    for chain, (length, inverted) in sorted(chains.items()):
        pattern = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"  localparam [{cycles - 1}:0] PATTERN_{chain} = {cycles}'b{pattern[::-1]};")
    lines.append("  initial begin")
    for chain in sorted(chains):
        lines.append(f"    mismatches[{chain}] = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      if (cycle % 500 == 0) begin")
    lines.append(f'        $display("SHIFT cycle %0d of {cycles}", cycle);')
    lines.append("        $fflush;")
    lines.append("      end")
    for chain in sorted(chains):
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[cycle];")
    lines.append(f"      #{PERIOD_NS / 2} {' '.join(f'{clock} = 1;' for clock in clocks)}")
    lines.append(f"      #{PERIOD_NS / 2} {' '.join(f'{clock} = 0;' for clock in clocks)}")
    for chain, (length, inverted) in sorted(chains.items()):
        lines.append(f"      if (cycle + 1 >= {length} && scan_out[{chain}] !== "
                     f"(PATTERN_{chain}[cycle + 1 - {length}] ^ 1'b{inverted})) "
                     f"mismatches[{chain}] = mismatches[{chain}] + 1;")
    lines.append("    end")
    for chain, (length, _) in sorted(chains.items()):
        compared = cycles - length + 1
        lines.append(f'    $display("SHIFT chain {chain} length {length} compared {compared} mismatches %0d", '
                     f"mismatches[{chain}]);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (work / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")
    return cycles


def kit_models(work, flow_home):
    """The kit ships RVT models only, and Icarus gives its flops no clock-to-output delay. The other
    flavours get renamed copies, and every flavour's flops a delayed output, in the work folder."""
    kit = [Path(flow_home) / KIT_MODELS / f"asap7sc7p5t_{group}.v" for group in KIT_GROUPS]
    for path in kit:
        if not path.is_file():
            raise NetlistError(f"{path} is missing")
    models = []
    for flavour in ["R"] + FLAVOURS:
        for path in kit:
            sequential = "_SEQ_" in path.name
            if flavour == "R" and not sequential:
                models.append(path)
                continue
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", path.read_text())
            if sequential:
                text = re.sub(r"\bbuf \((QN?), ", rf"buf #({FLOP_DELAY_NS}) (\1, ", text)
            copy = work / path.name.replace("_RVT_", f"_{flavour}VT_")
            copy.write_text(text)
            models.append(copy)
    return kit, models


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of the final netlists and shifts a pattern through each.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", action="append", default=[])
    parser.add_argument("--models", nargs="*", default=[], help="macro models (tb/models)")
    parser.add_argument("--top", default="fpi_top")
    parser.add_argument("--chains", type=int, required=True, help="scan_in and scan_out width")
    parser.add_argument("--clocks", default="clk apb_pclk")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    try:
        kit, models = kit_models(work, flow_home)
        modules = {}
        for path in arguments.block_netlist + [arguments.top_netlist]:
            if not Path(path).is_file():
                raise NetlistError(f"{path} is missing")
            modules.update(parse_netlist(path))
        for path in arguments.models:
            if not Path(path).is_file():
                raise NetlistError(f"{path} is missing")
        if arguments.top not in modules:
            raise NetlistError(f"{arguments.top_netlist} holds no module {arguments.top}")
        design = Design(modules, model_outputs(kit + arguments.models), arguments.top)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1

    # CHAINS
    chains, flops, broken = {}, [], []
    print(f"{'Chain':>5} {'Flops':>6} {'Inverted':>8}  Through")
    for chain in range(arguments.chains):
        try:
            chain_flops, inverted, blocks = design.trace(chain)
        except NetlistError as error:
            broken.append(str(error))
            print(f"{chain:>5} {'-':>6} {'-':>8}  {error}")
            continue
        if not chain_flops:
            broken.append(f"chain {chain} holds no flop")
        chains[chain] = (len(chain_flops), inverted)
        flops += chain_flops
        through = ", ".join(f"{block['instance']} {block['first']} to {block['last']} ({block['flops']} flops)"
                            for block in blocks) or "spine"
        print(f"{chain:>5} {len(chain_flops):>6} {inverted:>8}  {through}")
    if len({name for name, _ in flops}) != len(flops):
        broken.append("a flop sits on more than one chain")
    if not chains or arguments.trace_only:
        for message in broken:
            print(f"FAIL: {message}")
        print(f"SCAN SHIFT {'FAIL' if broken else 'TRACED'}: {len(chains)} chains traced, {len(broken)} broken")
        return 1 if broken else 0

    # SIMULATION
    clocks = [clock for clock in arguments.clocks.split() if clock in modules[arguments.top].ports]
    cycles = write_testbench(work, modules[arguments.top], chains, clocks, arguments.seed)
    sources = [str(path) for path in models] + arguments.models + arguments.block_netlist + \
        [arguments.top_netlist, str(work / "scan_shift_tb.v")]
    compile_log = work / "compile.log"
    with open(compile_log, "w") as log:
        status = subprocess.call(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"),
                                  "-s", "scan_shift_tb"] + sources, stdout=log, stderr=subprocess.STDOUT)
    if status:
        print(f"FAIL: iverilog stopped, see {compile_log}")
        return 1
    simulation_log = work / "simulation.log"
    with open(simulation_log, "w") as log:
        status = subprocess.call(["vvp", "-n", "scan_shift.vvp"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    output = simulation_log.read_text()
    results = {}
    for line in output.splitlines():
        match = re.match(r"SHIFT chain (\d+) length (\d+) compared (\d+) mismatches (\d+)$", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    # Chains that traced are shifted even when others are broken, so that one run shows every fault.
    failures = broken + [line for line in output.splitlines() if "error" in line.lower()]
    for chain in chains:
        if chain not in results:
            failures.append(f"chain {chain} gave no result")
        elif results[chain][2]:
            failures.append(f"chain {chain}: {results[chain][2]} of {results[chain][1]} bits differ at scan_out[{chain}]")
    if status:
        failures.append(f"vvp exited with {status}")
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    lengths = [length for length, _ in chains.values()]
    print(f"{cycles} shift cycles, chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} flops in all")
    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'}: {len(chains)} of {arguments.chains} chains traced and shifted")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
