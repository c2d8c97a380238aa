#!/usr/bin/env python3
# Scan chain trace of a netlist

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFER_CELL = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER_CELL = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP_CELL = re.compile(r"^sg13g2_sdf\w+$")
REPORT_LINE = re.compile(r"^chain (\d+) on (\S+): (\d+) flops\s*$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


# Split a connection expression into single bits, most significant first
def expand(expression, module):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"unparsed concatenation in {module.name}: {expression[:60]}")
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(part, module))
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xzXZ]+)", expression)
    if constant:
        return ["const:" + value for value in constant.group(2).rjust(int(constant.group(1)), "0")]
    if expression.startswith("\\"):
        return [expression.split()[0]]
    select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)\]", expression)
    if select:
        return [f"{select.group(1)}[{select.group(2)}]"]
    part = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", expression)
    if part:
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{part.group(1)}[{index}]" for index in range(high, low + step, step)]
    if re.fullmatch(r"[A-Za-z_][\w$]*", expression):
        if expression in module.widths:
            high, low = module.widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]
    raise NetlistError(f"unparsed expression in {module.name}: {expression[:60]}")


# Split on commas outside braces and escaped names
def split_top(text):
    parts, depth, current, index = [], 0, [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


# Cut a statement into tokens, keeping escaped names whole
def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    current, index = [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        yield "".join(current).strip()


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        module = None
        for statement in statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword == "module":
                name = re.match(r"module\s+(\S+?)\s*(\(|$)", statement).group(1)
                module = Module(name)
                modules[name] = module
                continue
            if statement.startswith("endmodule"):
                module = None
                rest = statement[len("endmodule"):].strip()
                if rest.startswith("module"):
                    name = re.match(r"module\s+(\S+?)\s*(\(|$)", rest).group(1)
                    module = Module(name)
                    modules[name] = module
                continue
            if module is None:
                continue
            if keyword in ("input", "output", "inout", "wire"):
                declaration = re.fullmatch(r"(input|output|inout|wire)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                if not declaration:
                    raise NetlistError(f"unparsed declaration in {module.name}: {statement[:60]}")
                for name in split_top(declaration.group(5)):
                    name = name.strip()
                    if declaration.group(2):
                        module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if keyword != "wire":
                        module.ports[name] = keyword
                continue
            if keyword == "assign":
                target, source = statement[len("assign"):].split("=", 1)
                module.assigns.append((target.strip(), source.strip()))
                continue
            instance = re.fullmatch(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)", statement, re.S)
            if not instance:
                raise NetlistError(f"unparsed statement in {module.name}: {statement[:60]}")
            connections = {}
            for part in split_top(instance.group(3)):
                pin = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", part, re.S)
                if not pin:
                    raise NetlistError(f"unparsed connection of {instance.group(2).strip()} in {module.name}")
                connections[pin.group(1)] = pin.group(2)
            module.instances.append((instance.group(1), instance.group(2).strip(), connections))
    return modules


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.pins = {}
        for module in modules.values():
            self.index(module)

    # Map every bit to the one thing that drives it
    def index(self, module):
        drivers = {}
        pins = {}

        def drive(bit, source):
            if bit in drivers:
                raise NetlistError(f"{bit} in {module.name} has two drivers")
            drivers[bit] = source

        for name, direction in module.ports.items():
            if direction == "input":
                for bit in expand(name, module):
                    drive(bit, ("port", bit))
        for target, source in module.assigns:
            targets, sources = expand(target, module), expand(source, module)
            if len(targets) != len(sources):
                raise NetlistError(f"assign of unequal widths in {module.name}: {target}")
            for bit, origin in zip(targets, sources):
                drive(bit, ("assign", origin))
        for cell, name, connections in module.instances:
            child = self.modules.get(cell)
            for pin, expression in connections.items():
                if child is not None:
                    bits = expand(expression, module)
                    pin_bits = expand(pin, child)
                    if len(bits) != len(pin_bits):
                        raise NetlistError(f"{name}.{pin} in {module.name} has {len(bits)} bits for {len(pin_bits)}")
                    for bit, pin_bit in zip(bits, pin_bits):
                        pins[(name, pin_bit)] = bit
                        if child.ports.get(pin) == "output":
                            drive(bit, ("child", name, cell, pin_bit))
                    continue
                bits = expand(expression, module)
                if len(bits) == 1:
                    pins[(name, pin)] = bits[0]
                if cell.startswith("sg13g2_") and pin in OUTPUT_PINS and len(bits) == 1:
                    drive(bits[0], ("cell", name, cell, pin))
        self.drivers[module.name] = drivers
        self.pins[module.name] = pins

    def scan_flops(self, module_name):
        return {name for cell, name, _ in self.modules[module_name].instances if SCAN_FLOP_CELL.match(cell)}

    # Walk back from a scan output to the scan input that feeds it
    def trace(self, module_name, out_bit):
        drivers = self.drivers[module_name]
        pins = self.pins[module_name]
        bit = out_bit
        own = []
        segments = []
        inverted = 0
        seen = set()
        while True:
            if bit in seen:
                raise NetlistError(f"loop at {bit} in {module_name}")
            seen.add(bit)
            source = drivers.get(bit)
            if source is None:
                raise NetlistError(f"{bit} in {module_name} has no driver")
            kind = source[0]
            if kind == "port":
                return bit, own, segments, inverted
            if kind == "assign":
                bit = source[1]
                continue
            if kind == "child":
                _, instance, cell, pin_bit = source
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin_bit)
                if not match:
                    raise NetlistError(f"chain runs into {instance}.{pin_bit} in {module_name}")
                start, child_own, child_segments, child_inverted = self.trace(cell, pin_bit)
                segments.append((instance, cell, int(match.group(1)), len(child_own)))
                segments.extend(child_segments)
                inverted ^= child_inverted
                bit = pins.get((instance, start))
                if bit is None:
                    raise NetlistError(f"{instance}.{start} in {module_name} is not connected")
                continue
            _, instance, cell, pin = source
            if BUFFER_CELL.match(cell):
                bit = pins.get((instance, "A"))
            elif INVERTER_CELL.match(cell):
                inverted ^= 1
                bit = pins.get((instance, "A"))
            elif SCAN_FLOP_CELL.match(cell) and pin in ("Q", "Q_N"):
                if pin == "Q_N":
                    inverted ^= 1
                own.append(instance)
                bit = pins.get((instance, "SCD"))
            else:
                raise NetlistError(f"chain runs into {cell} {instance} pin {pin} in {module_name}")
            if bit is None:
                raise NetlistError(f"{instance} in {module_name} has an open input on the chain")


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = REPORT_LINE.match(line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise NetlistError(f"no chain lines in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and compare them with the flow's stitching report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=LOG")
    parser.add_argument("--chains", required=True, help="file written for the testbench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    # Read netlists and reports
    try:
        design = Design(parse(options.netlists))
    except (NetlistError, OSError) as error:
        print(f"FAIL trace: {error}")
        return 1
    if options.top not in design.modules:
        print(f"FAIL trace: no module {options.top} in {' '.join(options.netlists)}")
        return 1
    reports = {}
    for item in options.report:
        module_name, path = item.split("=", 1)
        try:
            reports[module_name] = read_report(path)
        except (NetlistError, OSError) as error:
            print(f"FAIL report: {error}")
            return 1
    for module_name in design.modules:
        if design.scan_flops(module_name) and module_name not in reports:
            print(f"FAIL report: no stitching report for {module_name}")
            return 1

    top = design.modules[options.top]
    if "scan_out" not in top.widths:
        print(f"FAIL trace: {options.top} has no scan_out bus")
        return 1
    high, low = top.widths["scan_out"]
    failures = 0
    rows = []
    covered = {}

    # Trace each chain and add up the expected length from the reports
    for index in range(low, high + 1):
        clock, expected, traced, inverted, note = "-", None, None, 0, ""
        try:
            start, own, segments, inverted = design.trace(options.top, f"scan_out[{index}]")
            for flop in own:
                covered.setdefault((options.top, flop), []).append(index)
            if start != f"scan_in[{index}]":
                raise NetlistError(f"chain starts at {start}")
            traced = len(own) + sum(segment[3] for segment in segments)
            expected = 0
            if own or not segments:
                if index not in reports[options.top]:
                    raise NetlistError(f"chain {index} is missing from the report of {options.top}")
                clock, count = reports[options.top][index]
                expected += count
            for instance, cell, child_chain, _ in segments:
                if child_chain not in reports[cell]:
                    raise NetlistError(f"chain {child_chain} is missing from the report of {cell}")
                child_clock, count = reports[cell][child_chain]
                clock = child_clock if clock == "-" else clock
                expected += count
                note = f"{instance} chain {child_chain}"
        except NetlistError as error:
            note = str(error)
            failures += 1
        if expected is None:
            if options.top in reports and index in reports[options.top]:
                clock, expected = reports[options.top][index]
            else:
                expected = 0
        if traced is not None and traced != expected:
            failures += 1
            note = (note + ", " if note else "") + "trace differs from report"
        rows.append((index, clock, expected, traced, inverted, note))

    # Check that each module's chains hold every one of its scan flops once
    for module_name in sorted(design.modules):
        flops = design.scan_flops(module_name)
        if not flops:
            continue
        if module_name != options.top:
            chains = {}
            child_high, child_low = design.modules[module_name].widths.get("scan_out", (-1, 0))
            for child_index in range(child_low, child_high + 1):
                try:
                    _, own, _, _ = design.trace(module_name, f"scan_out[{child_index}]")
                except NetlistError:
                    continue
                for flop in own:
                    chains.setdefault(flop, []).append(child_index)
        else:
            chains = {flop: indices for (owner, flop), indices in covered.items() if owner == module_name}
        missing = len(flops - set(chains))
        doubled = sum(1 for indices in chains.values() if len(indices) > 1)
        status = "ok" if missing == 0 and doubled == 0 else "FAIL"
        if status != "ok":
            failures += 1
        print(f"coverage {module_name}: {len(flops)} scan flops, {missing} on no chain, {doubled} on two chains: {status}")

    # Table and file for the testbench
    print(f"{'chain':>5} {'clock':<8} {'report':>6} {'traced':>6} {'inv':>3}  note")
    with open(options.chains, "w") as handle:
        for index, clock, expected, traced, inverted, note in rows:
            print(f"{index:>5} {clock:<8} {expected:>6} {traced if traced is not None else '-':>6} {inverted:>3}  {note}")
            handle.write(f"{index} {expected} {inverted} {clock} {traced if traced is not None else -1}\n")
    if failures:
        print(f"FAIL trace: {failures} findings")
        return 1
    print(f"trace ok: {len(rows)} chains agree with the report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
