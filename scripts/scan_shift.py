#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELLS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
# The kit has Verilog models for the RVT cells only. The other flavors share their function.
FLAVOR = re.compile(r"_ASAP7_75t_(?:L|SL|SRAM)\b")
SEQUENTIAL = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_R$")
# A zero-delay clock tree lets a flop's new output reach a later-clocked neighbour in the same
# time step, so every flop gets 20 ps from clock to output.
CLOCK_TO_OUTPUT = "0.02"
# With scan_en at 1 these inputs of a cell with SE don't matter (a flop's D, a clock gate's ENA).
BYPASSED = {"D", "ENA"}
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def run(command, log, env=None, cwd=ROOT):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env, cwd=cwd).returncode


def tail(log, lines=15):
    with open(log) as text:
        for line in text.readlines()[-lines:]:
            print(f"  {line.rstrip()}")


def read_trace(path):
    trace = {"flops": 0, "chains": {}, "problems": {}, "loose": []}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[0] == "flops":
                trace["flops"] = int(words[1])
            elif words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                trace["chains"][int(words[1])] = {
                    "length": int(fields["length"]),
                    "inverters": int(fields["inverters"]),
                    "end": fields["end"],
                    "first": fields["first"],
                    "last": fields["last"],
                }
            elif words[0] == "problem":
                trace["problems"].setdefault(int(words[1]), []).append(" ".join(words[2:]))
            elif words[0] == "loose":
                trace["loose"].append(words[1])
    return trace


def read_record(path):
    record = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^chain (\d+): (\d+) flops, (\S+) to (\S+)$", line.strip())
            if not match:
                raise RuntimeError(f"{path}: unparsed line '{line.strip()}'")
            record[int(match.group(1))] = {
                "length": int(match.group(2)),
                "first": match.group(3),
                "last": match.group(4),
            }
    return record


# {module: (ports, outputs)} from the kit's models and the project's
def module_ports(paths):
    ports = {}
    for path in paths:
        with open(path) as text:
            source = text.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", source, re.M | re.S):
            name, header, body = match.groups()
            header = header or ""
            outputs = set(re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header + body))
            for declaration in re.findall(r"^\s*output\s+([^;]*);", body, re.M):
                outputs.update(re.sub(r"\[[^\]]*\]", "", item).strip() for item in declaration.split(","))
            names = re.findall(r"(\w+)\s*(?:,|$)", re.sub(r"\[[^\]]*\]", "", header))
            ports[name] = (names, outputs)
    return ports


def delayed_flops(masters, ports):
    lines = ["// written by scripts/scan_shift.py", "`timescale 1ns/10ps"]
    for master in sorted(masters):
        pins, outputs = ports[master]
        lines.append(f"module {master}_shift ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"    {'output' if pin in outputs else 'input'} {pin};")
        lines.append(f"    wire {', '.join(f'{pin}_flop' for pin in pins if pin in outputs)};")
        connections = ", ".join(f".{pin}({pin}_flop)" if pin in outputs else f".{pin}({pin})" for pin in pins)
        lines.append(f"    {master} flop ({connections});")
        for pin in pins:
            if pin in outputs:
                lines.append(f"    assign #{CLOCK_TO_OUTPUT} {pin} = {pin}_flop;")
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


def signals(text):
    return [item.strip() for item in text.strip().strip("{}").split(",") if item.strip()]


class Netlist:
    def __init__(self, path, ports):
        with open(path) as text:
            source = FLAVOR.sub("_ASAP7_75t_R", text.read())
        self.head = source[:source.index(");") + 2]
        body = source[len(self.head):]
        self.ports = re.findall(r"^ (?:input|output)\b[^;]*;$", body, re.M)
        self.wires = re.findall(r"^ wire\b[^;]*;$", body, re.M)
        self.assigns = re.findall(r"^ assign (\S+) = (\S+);$", body, re.M)
        self.cells = []
        self.driver = {}
        self.unknown = set()
        for master, name, connections in INSTANCE.findall(body):
            pins = CONNECTION.findall(connections)
            if master not in ports:
                self.unknown.add(master)
                continue
            outputs = ports[master][1]
            index = len(self.cells)
            self.cells.append((master, name, pins, "SE" in ports[master][0]))
            for pin, nets in pins:
                if pin in outputs:
                    for net in signals(nets):
                        self.driver[net] = index
        self.alias = dict(self.assigns)
        self.top = re.search(r"^module\s+(\w+)", self.head, re.M).group(1)
        self.declarations = [(direction, (bits or "").strip(), name) for direction, bits, name in
                             re.findall(r"^ (input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M)]

    def masters(self):
        return {cell[0] for cell in self.cells}

    # cells in the fan-in of some nets, passing no bypassed input
    def cone(self, nets, ports):
        kept = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.alias:
                pending.append(self.alias[net])
            index = self.driver.get(net)
            if index is None or index in kept:
                continue
            kept.add(index)
            master, _, pins, scan = self.cells[index]
            for pin, connected in pins:
                if pin not in ports[master][1] and not (scan and pin in BYPASSED):
                    pending.extend(signals(connected))
        return kept

    def write(self, path, kept, flops):
        lines = ["// written by scripts/scan_shift.py", self.head, *self.ports, *self.wires]
        for index in sorted(kept):
            master, name, pins, _ = self.cells[index]
            master = master + "_shift" if master in flops else master
            connections = ",\n    ".join(f".{pin}({nets})" for pin, nets in pins)
            lines.append(f" {master} {name} ({connections});")
        lines += [f" assign {target} = {source};" for target, source in self.assigns]
        lines.append("endmodule")
        with open(path, "w") as text:
            text.write("\n".join(lines) + "\n")


def testbench(top, declarations, clocks, held_high, cycles, width, stimulus, response):
    lines = ["// written by scripts/scan_shift.py", "`timescale 1ns/10ps", "module scan_shift_tb;"]
    for direction, bits, name in declarations:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"    {kind} {bits + ' ' if bits else ''}{name};")
    lines.append(f"    reg [{width - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("    integer cycle, response;")
    lines.append("")
    lines.append(f"    {top} dut (")
    lines.append(",\n".join(f"        .{name}({name})" for _, _, name in declarations))
    lines.append("    );")
    lines.append("")
    lines.append("    initial begin")
    for direction, bits, name in declarations:
        if direction != "input" or name == "scan_in":
            continue
        value = "1" if name == "scan_en" else ("~0" if name in held_high else "0")
        lines.append(f"        {name} = {value};")
    lines.append(f'        $readmemb("{stimulus}", stimulus);')
    lines.append(f'        response = $fopen("{response}", "w");')
    lines.append("        #5;")
    lines.append(f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("            scan_in = stimulus[cycle];")
    lines.append('            #4 $fdisplay(response, "%b", scan_out);')
    lines.append("            " + " ".join(f"{clock} = 1;" for clock in clocks))
    lines.append("            #5 " + " ".join(f"{clock} = 0;" for clock in clocks))
    lines.append("            #1;")
    lines.append("        end")
    lines.append("        $fclose(response);")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def simulate(folder, sources, libraries):
    executable = os.path.join(folder, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", executable, "-s", "scan_shift_tb", *sources]
    for library in libraries:
        command += ["-l", library]
    if run(command, os.path.join(folder, "compile.log")) != 0:
        return "compile"
    if run(["vvp", "-n", executable], os.path.join(folder, "simulation.log"), cwd=folder) != 0:
        return "simulation"
    return ""


def measure(response, pattern, cycles):
    # delay and inversion for which scan_out repeats the whole pattern, or None
    source = pattern + "0" * (cycles - len(pattern))
    inverted = source.translate(str.maketrans("01", "10"))
    for delay in range(cycles - len(pattern) + 1):
        window = response[delay:]
        if window == source[:cycles - delay]:
            return delay, False
        if window == inverted[:cycles - delay]:
            return delay, True
    return None


def mismatch(response, pattern, cycles, delay, inverted):
    source = pattern + "0" * (cycles - len(pattern))
    for cycle in range(delay, cycles):
        expected = source[cycle - delay]
        if inverted:
            expected = "1" if expected == "0" else "0"
        if response[cycle] != expected:
            return f"cycle {cycle} shows {response[cycle]} where {expected} was due"
    return "no mismatch"


def polarity(inverted):
    return "inverted" if inverted else "true"


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a database in simulation")
    parser.add_argument("database", help="an .odb with stitched chains")
    parser.add_argument("--record", help="the chain list written by the stitching step (scan_chains.txt)")
    parser.add_argument("--out", help="work folder, build/scan_shift/<database name> by default")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "cfg_clk"])
    parser.add_argument("--held-high", nargs="+", default=["core_rst_n", "cfg_rst_n"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--whole", action="store_true",
                        help="simulate every cell at once, not each chain's fan-in through SI, SE and CLK")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    database = os.path.abspath(args.database)
    name = os.path.splitext(os.path.basename(database))[0]
    out = os.path.abspath(args.out or os.path.join(ROOT, "build/scan_shift", name))
    os.makedirs(out, exist_ok=True)
    if not os.path.exists(database):
        fail(f"{database} not found")
        return 1
    started = time.time()
    steps = []

    # netlist and traced chains
    mark = time.time()
    env = dict(os.environ, SCAN_DB=database, SCAN_NETLIST=os.path.join(out, "export.v"),
               SCAN_CHAINS=os.path.join(out, "chains.txt"))
    if run(["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(ROOT, "scripts/scan_trace.tcl")],
           os.path.join(out, "trace.log"), env) != 0:
        fail("openroad did not write the netlist and chains")
        tail(os.path.join(out, "trace.log"))
        return 1
    steps.append(("export and trace", time.time() - mark))
    trace = read_trace(env["SCAN_CHAINS"])
    record = read_record(args.record) if args.record else {}

    chains = sorted(trace["chains"])
    if not chains:
        fail("no scan_in ports")
        return 1
    for chain in chains:
        traced = trace["chains"][chain]
        for problem in trace["problems"].get(chain, []):
            fail(f"chain {chain} is broken: {problem}")
        if traced["end"] not in ("-", f"scan_out[{chain}]"):
            fail(f"chain {chain} ends at {traced['end']}")
        if traced["inverters"] % 2:
            count = traced["inverters"]
            fail(f"chain {chain} has {count} inverter{'s' if count > 1 else ''} on its scan path, so it shifts "
                 f"{polarity(traced['length'] % 2 == 0)} where QN-to-SI stitching of {traced['length']} flops "
                 f"gives {polarity(traced['length'] % 2 == 1)}")
        if chain in record:
            for key in ("length", "first", "last"):
                if record[chain][key] != traced[key]:
                    fail(f"chain {chain}: {key} {traced[key]} in the netlist, {record[chain][key]} when stitched")
    if record and sorted(record) != chains:
        fail(f"chains {sorted(record)} stitched, {chains} in the netlist")
    if trace["loose"]:
        fail(f"{len(trace['loose'])} scan flops on no chain, such as {trace['loose'][0]}")

    # netlists for Icarus
    mark = time.time()
    libraries = sorted(glob.glob(os.path.join(CELLS, "asap7sc7p5t_*.v"))) + [os.path.join(CELLS, "empty.v")]
    models = sorted(glob.glob(os.path.join(ROOT, "models/*.v")))
    if len(libraries) < 6 or not all(os.path.exists(path) for path in libraries):
        fail(f"cell models missing in {CELLS}")
        return 1
    ports = module_ports(libraries + models)
    netlist = Netlist(env["SCAN_NETLIST"], ports)
    if netlist.unknown:
        fail(f"no model for {', '.join(sorted(netlist.unknown))}")
        return 1
    widths = {name: bits for _, bits, name in netlist.declarations}
    for port in ("scan_en", "scan_in", "scan_out", *args.clocks):
        if port not in widths:
            fail(f"the netlist has no port {port}")
            return 1
    flops = {master for master in netlist.masters() if SEQUENTIAL.match(master)}
    with open(os.path.join(out, "flops.v"), "w") as text:
        text.write(delayed_flops(flops, ports))
    if args.whole:
        runs = [("whole", chains, set(range(len(netlist.cells))))]
    else:
        runs = [(f"chain{chain}", [chain], netlist.cone([f"scan_out[{chain}]"], ports)) for chain in chains]
    for label, _, kept in runs:
        os.makedirs(os.path.join(out, label), exist_ok=True)
        netlist.write(os.path.join(out, label, "netlist.v"), kept, flops)

    # walking one, then random bits, each longer than the longest chain
    width = len(chains)
    longest = max([trace["chains"][chain]["length"] for chain in chains]
                  + [entry["length"] for entry in record.values()]) or trace["flops"]
    randoms = random.Random(args.seed)
    patterns = {chain: "1" + "0" * longest + "".join(randoms.choice("01") for _ in range(longest + 1))
                for chain in chains}
    length = len(patterns[chains[0]])
    cycles = length + longest + 16
    stimulus = os.path.join(out, "stimulus.txt")
    with open(stimulus, "w") as text:
        for cycle in range(cycles):
            bits = ["0"] * width
            for chain in chains:
                if cycle < length:
                    bits[width - 1 - chain] = patterns[chain][cycle]
            text.write("".join(bits) + "\n")
    for label, _, _ in runs:
        folder = os.path.join(out, label)
        if os.path.exists(os.path.join(folder, "response.txt")):
            os.remove(os.path.join(folder, "response.txt"))
        with open(os.path.join(folder, "scan_shift_tb.v"), "w") as text:
            text.write(testbench(netlist.top, netlist.declarations, args.clocks, args.held_high, cycles, width,
                                 stimulus, os.path.join(folder, "response.txt")))
    steps.append(("netlists", time.time() - mark))

    # shift
    mark = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        stopped = dict(zip([label for label, _, _ in runs], pool.map(
            lambda item: simulate(os.path.join(out, item[0]), [
                os.path.join(out, item[0], "scan_shift_tb.v"), os.path.join(out, "flops.v"),
                os.path.join(out, item[0], "netlist.v"), *models], libraries), runs)))
    steps.append(("simulation", time.time() - mark))

    # compare
    rows = []
    for label, checked, kept in runs:
        folder = os.path.join(out, label)
        if stopped[label]:
            fail(f"{label}: Icarus stopped in the {stopped[label]}")
            tail(os.path.join(folder, f"{stopped[label]}.log"))
            continue
        responses = []
        if os.path.exists(os.path.join(folder, "response.txt")):
            with open(os.path.join(folder, "response.txt")) as text:
                responses = [line.strip().lower() for line in text if line.strip()]
        if len(responses) != cycles or any(len(line) != width for line in responses):
            fail(f"{label}: the simulation stopped after {len(responses)} of {cycles} cycles")
            continue
        for chain in checked:
            traced = trace["chains"][chain]
            expected_inverted = (traced["length"] + traced["inverters"]) % 2 == 1
            response = "".join(line[width - 1 - chain] for line in responses)
            found = measure(response, patterns[chain], cycles)
            if found is None:
                fail(f"chain {chain}: scan_out[{chain}] never repeats the pattern; against the traced "
                     f"{traced['length']} flops, "
                     f"{mismatch(response, patterns[chain], cycles, traced['length'], expected_inverted)}")
                simulated = "no copy"
            else:
                delay, inverted = found
                simulated = f"{delay}, {polarity(inverted)}"
                if delay != traced["length"]:
                    fail(f"chain {chain}: scan_out[{chain}] follows scan_in[{chain}] by {delay} cycles, "
                         f"the netlist has {traced['length']} flops")
                if inverted != expected_inverted:
                    fail(f"chain {chain}: scan_out[{chain}] is {polarity(inverted)}, the netlist traces "
                         f"{polarity(expected_inverted)}")
            stitched = record[chain]["length"] if chain in record else "-"
            rows.append((chain, traced["length"], traced["inverters"], stitched,
                         f"{traced['length']}, {polarity(traced['length'] % 2 == 1)}", simulated, len(kept)))

    scope = "every cell in one run" if args.whole else "each chain's fan-in through SI, SE and CLK in a run of its own"
    print(f"scan shift of {database}: {trace['flops']} scan flops, {len(netlist.cells)} cells, {cycles} cycles "
          f"at scan_en 1, {scope}")
    header = ("chain", "traced flops", "inverters", "stitched flops", "expected", "simulated", "cells simulated")
    table = [header] + [tuple(str(item) for item in row) for row in rows]
    sizes = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        print("  ".join(item.ljust(size) for item, size in zip(row, sizes)).rstrip())
    print("run time: " + ", ".join(f"{step} {seconds:.0f} s" for step, seconds in steps)
          + f", total {time.time() - started:.0f} s")
    if failures:
        print(f"scan shift FAILED with {len(failures)} faults")
        return 1
    print("scan shift passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
