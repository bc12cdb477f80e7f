#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains traced in a netlist, shift harness written
# ============================================================================

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Reader:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token not in (",", "input", "output", "inout", "wire"):
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                while True:
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    module.aliases.extend(zip(source, target))
                    if self.take() == ";":
                        break
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            span = self.span()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if span is not None:
                module.ranges[name] = span
            if self.take() == ";":
                return

    def span(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    # Bits of an expression, most significant first; constants become None.
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        self.take()
        if "'" in token:
            width = int(token.split("'")[0] or 1)
            return [None] * width
        if self.peek() == "[":
            msb, lsb = self.span()
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits(token)


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Link:
    """One step of a chain: a flop, a buffer, an inverter or a block."""

    def __init__(self, kind, instance, output, detail=None):
        self.kind = kind
        self.instance = instance
        self.output = output
        self.detail = detail


class Tracer:
    def __init__(self, modules, scan_prefix="scan_in"):
        self.modules = modules
        self.scan_prefix = scan_prefix
        self.loads = {}
        self.memo = {}

    def loads_of(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}

        def add(net, link):
            if net is not None:
                loads.setdefault(net, []).append(link)

        for source, target in module.aliases:
            add(source, Link("buffer", None, target))
        for instance in module.instances:
            pins = instance.pins
            if SCAN_FLOP.match(instance.cell):
                add(self.single(instance, "SI"), Link("flop", instance, self.single(instance, "QN")))
            elif BUFFER.match(instance.cell):
                add(self.single(instance, "A"), Link("buffer", instance, self.single(instance, "Y")))
            elif INVERTER.match(instance.cell):
                add(self.single(instance, "A"), Link("inverter", instance, self.single(instance, "Y")))
            elif instance.cell in self.modules:
                block = self.modules[instance.cell]
                for pin, bits in pins.items():
                    if bits and len(bits) != len(block.bits(pin)):
                        raise NetlistError(f"{module.name} {instance.name}: {pin} connects {len(bits)} bits"
                                           f" to a port of {len(block.bits(pin))}")
                    if not pin.startswith(self.scan_prefix):
                        continue
                    for port_bit, net in zip(block.bits(pin), bits):
                        add(net, Link("block", instance, None, port_bit))
        self.loads[module.name] = loads
        return loads

    def scan_flops(self, module_name):
        total = 0
        for instance in self.modules[module_name].instances:
            if SCAN_FLOP.match(instance.cell):
                total += 1
            elif instance.cell in self.modules:
                total += self.scan_flops(instance.cell)
        return total

    @staticmethod
    def single(instance, pin):
        bits = instance.pins.get(pin, [])
        return bits[0] if bits else None

    def block_output(self, instance, port_bit):
        block = self.modules[instance.cell]
        name = port_bit.split("[")[0]
        position = block.bits(name).index(port_bit)
        bits = instance.pins.get(name, [])
        return bits[position] if position < len(bits) else None

    # The next element that the scan data at net reaches, through buffers
    # and inverters: exactly one scan input, block scan input or scan output.
    def next_stage(self, module, net, outputs):
        frontier = [(net, 0)]
        seen = {net}
        found = []
        while frontier:
            current, inversions = frontier.pop()
            if current in outputs:
                found.append(("port", current, inversions))
            for link in self.loads_of(module).get(current, []):
                if link.kind in ("buffer", "inverter"):
                    if link.output is None or link.output in seen:
                        continue
                    seen.add(link.output)
                    frontier.append((link.output, inversions + (link.kind == "inverter")))
                else:
                    found.append((link.kind, link, inversions))
        return found

    def trace(self, module_name, start):
        key = (module_name, start)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        outputs = set(module.bits("scan_out"))
        flops = []
        inversions = 0
        net = start
        visited = set()
        while True:
            found = self.next_stage(module, net, outputs)
            if len(found) != 1:
                where = ", ".join(self.describe(item) for item in found) or "nothing"
                raise NetlistError(f"{module_name} {start}: net {net} after {len(flops)} flops reaches {where}")
            kind, item, parity = found[0]
            inversions += parity
            if kind == "port":
                result = (item, flops, inversions % 2)
                self.memo[key] = result
                return result
            if item.instance.name in visited:
                raise NetlistError(f"{module_name} {start}: loop at {item.instance.name}")
            visited.add(item.instance.name)
            if kind == "flop":
                flops.append(item.instance.name)
                inversions += 1
                net = item.output
            else:
                inner_end, inner_flops, inner_parity = self.trace(item.instance.cell, item.detail)
                flops.extend(f"{item.instance.name}/{flop}" for flop in inner_flops)
                inversions += inner_parity
                net = self.block_output(item.instance, inner_end)
            if net is None:
                raise NetlistError(f"{module_name} {start}: open output after {len(flops)} flops")

    @staticmethod
    def describe(item):
        kind, detail, _ = item
        if kind == "port":
            return f"port {detail}"
        return f"{kind} {detail.instance.name}"


# ----------------------------------------------------------------------------
# Stitch report
# ----------------------------------------------------------------------------

def read_report(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split(" ", 4)
        if len(fields) < 4:
            continue
        names = re.findall(r"\{([^}]*)\}|(\S+)", fields[4]) if len(fields) > 4 else []
        names = [(braced or bare).replace("\\", "") for braced, bare in names]
        chains[fields[0]] = (fields[1], int(fields[3]), names)
    return chains


def plain(name):
    return name.replace("\\", "").strip()


def compare_report(module_name, port, end, flops, report):
    if port not in report:
        return []
    expected_end, expected_length, expected_names = report[port]
    problems = []
    if expected_end != end:
        problems.append(f"{module_name} {port}: ends at {end}, stitch report says {expected_end}")
    if expected_length != len(flops):
        problems.append(f"{module_name} {port}: {len(flops)} flops, stitch report says {expected_length}")
    elif expected_names and [plain(name) for name in flops] != expected_names:
        problems.append(f"{module_name} {port}: flop order differs from the stitch report")
    return problems


# ----------------------------------------------------------------------------
# Harness files
# ----------------------------------------------------------------------------

def write_chains(path, chains):
    count = len(chains)
    lengths = ", ".join(str(len(flops)) for _, _, flops, _ in chains)
    outputs = ", ".join(str(output) for _, output, _, _ in chains)
    inverts = ", ".join(f"1'b{parity}" for _, _, _, parity in chains)
    longest = max(len(flops) for _, _, flops, _ in chains)
    path.write_text(
        f"localparam int CHAINS  = {count};\n"
        f"localparam int LONGEST = {longest};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam int OUTPUT [CHAINS] = '{{{outputs}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n"
    )


def write_wrapper(path, module, clock, enable, ties):
    scan_width = len(module.bits("scan_in"))
    lines = [
        "module scan_dut (",
        "  input  logic clock,",
        "  input  logic scan_enable,",
        f"  input  logic [{scan_width - 1}:0] chain_in,",
        f"  output logic [{scan_width - 1}:0] chain_out",
        ");",
        "",
        f"  {module.name} u_dut (",
    ]
    connections = []
    for port in module.ports:
        if port == clock:
            value = "clock"
        elif port == enable:
            value = "scan_enable"
        elif port == "scan_in":
            value = "chain_in"
        elif port == "scan_out":
            value = "chain_out"
        elif port in ties:
            value = ties[port]
        elif module.direction[port] == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def cut_netlist(source, target, flop):
    text = source.read_text()
    pattern = re.compile(r"(?<=\s)" + re.escape(flop) + r"\s+\(")
    match = pattern.search(text)
    if match is None:
        raise NetlistError(f"cannot find {flop} in {source}")
    end = text.index(";", match.end())
    body = text[match.end():end]
    cut = re.sub(r"\.SI\s*\([^)]*\)", ".SI(1'b0)", body, count=1)
    if cut == body:
        raise NetlistError(f"{flop} has no SI connection")
    target.write_text(text[:match.end()] + cut + text[end:])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist and write the shift harness")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, top level first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True, help="clock port used for the shift")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--report", action="append", default=[], help="MODULE=FILE stitch report to compare")
    parser.add_argument("--cut", action="store_true", help="simulate a copy with one scan input tied low")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    modules = {}
    for path in args.netlist:
        if not pathlib.Path(path).exists():
            print(f"scan: no netlist {path}", file=sys.stderr)
            return 1
        modules.update(Reader(pathlib.Path(path).read_text()).modules())
    if args.top not in modules:
        print(f"scan: no module {args.top} in the netlists", file=sys.stderr)
        return 1
    top = modules[args.top]
    reports = {}
    for item in args.report:
        module_name, path = item.split("=", 1)
        if pathlib.Path(path).exists():
            reports[module_name] = read_report(path)
        else:
            print(f"scan: no stitch report {path}, {module_name} is traced in the netlist alone")

    # Chains, in scan input order
    tracer = Tracer(modules)
    chains = []
    problems = []
    for port_bit in top.bits("scan_in"):
        try:
            end, flops, parity = tracer.trace(args.top, port_bit)
        except NetlistError as error:
            problems.append(str(error))
            continue
        outputs = top.bits("scan_out")
        chains.append((port_bit, len(outputs) - 1 - outputs.index(end), flops, parity))
        print(f"scan: {port_bit} to {end}: {len(flops)} flops, {'inverting' if parity else 'true'}")
    chains.reverse()

    chained = sum(len(chain[2]) for chain in chains)
    if not problems and chained != tracer.scan_flops(args.top):
        problems.append(f"{tracer.scan_flops(args.top) - chained} scan flops are in no chain")

    # Block chains are checked against the block's own stitch report.
    for (module_name, start), (end, flops, _) in tracer.memo.items():
        if module_name in reports:
            problems += compare_report(module_name, start, end, flops, reports[module_name])

    if problems:
        for problem in dict.fromkeys(problems):
            print(f"scan: {problem}", file=sys.stderr)
        return 1

    ties = dict(item.split("=", 1) for item in args.tie)
    write_chains(out / "scan_chains.svh", chains)
    write_wrapper(out / "scan_dut.sv", top, args.clock, args.enable, ties)

    netlist = pathlib.Path(args.netlist[0]).resolve()
    if args.cut:
        chain = chains[len(chains) // 2]
        flop = chain[2][len(chain[2]) // 2]
        if "/" in flop:
            print("scan: the cut must fall in a flop of the top module", file=sys.stderr)
            return 1
        netlist = out / "netlist_cut.v"
        cut_netlist(pathlib.Path(args.netlist[0]), netlist, flop)
        print(f"scan: {chain[0]} cut at flop {len(chain[2]) // 2} of {len(chain[2])}, {plain(flop)}")
    files = [str(netlist)] + [str(pathlib.Path(path).resolve()) for path in args.netlist[1:]]
    files.append(str((out / "scan_dut.sv").resolve()))
    (out / "netlist.f").write_text("\n".join(files) + "\n")

    print(f"scan: {len(chains)} chains, {chained} flops, longest {max(len(chain[2]) for chain in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
