#!/usr/bin/env python3
"""Scan shift simulation through every chain of one level."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

# model files of the standard cells; dff.v repeats the plain flops of the sequential file
CELL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")

# levels and the partitions that each contains
PARTITIONS = {"kite_zc": ("kite_zs", "kite_fe"), "kite_zs": (), "kite_fe": ()}

# shift clock, 200 MHz
SHIFT_PERIOD_NS = 5.0

# pattern bits beyond the longest chain
PATTERN_MARGIN = 64

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\dxp)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)\b")


# Sequential cells for the shift. The kit's models update their outputs in the active region, so a flop on
# a gated clock, whose edge comes a few zero-delay gates later, samples its neighbour's new value and the
# chain loses a stage. These update with nonblocking assignments, after every clock edge has settled.
SEQUENTIAL_MODELS = {
    r"DFFHQNx\d": ("QN, D, CLK", "output reg QN; input D, CLK;", "always @(posedge CLK) QN <= ~D;"),
    r"DFFHQx\d": ("Q, D, CLK", "output reg Q; input D, CLK;", "always @(posedge CLK) Q <= D;"),
    r"DFFLQNx\d": ("QN, D, CLK", "output reg QN; input D, CLK;", "always @(negedge CLK) QN <= ~D;"),
    r"DFFLQx\d": ("Q, D, CLK", "output reg Q; input D, CLK;", "always @(negedge CLK) Q <= D;"),
    r"SDFHx\d": ("QN, D, SE, SI, CLK", "output reg QN; input D, SE, SI, CLK;",
                 "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    r"SDFLx\d": ("QN, D, SE, SI, CLK", "output reg QN; input D, SE, SI, CLK;",
                 "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    r"DFFASRHQNx\d": ("QN, D, RESETN, SETN, CLK", "output reg QN; input D, RESETN, SETN, CLK;",
                      "always @(posedge CLK or negedge RESETN or negedge SETN) "
                      "if (!SETN) QN <= 1'b0; else if (!RESETN) QN <= 1'b1; else QN <= ~D;"),
    r"DHLx\d": ("Q, D, CLK", "output reg Q; input D, CLK;", "always @(CLK or D) if (CLK) Q <= D;"),
    r"DLLx\d": ("Q, D, CLK", "output reg Q; input D, CLK;", "always @(CLK or D) if (!CLK) Q <= D;"),
    r"ICGx\w+": ("GCLK, ENA, SE, CLK", "output GCLK; input ENA, SE, CLK; reg open;",
                 "always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE; assign GCLK = CLK & open;"),
}


def sequential_models(cells, target):
    """Write a model for every sequential cell of the kit; fail on one without a model."""
    names = re.findall(r"^module\s+(\w+)", (cells / "asap7sc7p5t_SEQ_RVT_TT_220101.v").read_text(), re.M)
    lines = ["// Sequential cells for the scan shift, written by tests/scan_shift.py", "", "`timescale 1ns/1ps", ""]
    for name in names:
        base = name.replace("_ASAP7_75t_R", "")
        model = next((value for pattern, value in SEQUENTIAL_MODELS.items() if re.fullmatch(pattern, base)), None)
        if model is None:
            raise SystemExit(f"scan_shift: no shift model for {name}")
        ports, declarations, body = model
        lines += [f"module {name} ({ports});", f"  {declarations}", f"  {body}", "endmodule", ""]
    target.write_text("\n".join(lines))
    return [str(cells / name) for name in CELL_FILES if "_SEQ_" not in name] + [str(target)]


class ChainError(Exception):
    pass


def cell_files(cells):
    return [str(cells / name) for name in CELL_FILES]


def model_ports(cells):
    """Output pins of every cell model: {cell: set of outputs}."""
    outputs = {}
    for path in cell_files(cells):
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(3), re.M):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


def netlist_copy(source, target, cells):
    """Copy a netlist with every cell on its RVT model, which has the same function. Returns missing cells."""
    text = VT_SUFFIX.sub(r"_ASAP7_75t_R", Path(source).read_text())
    target.write_text(text)
    known = set(model_ports(cells))
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_R)\s", text, re.M))
    return used - known


class Module:
    """One netlist module: ports, instances and their pin nets."""

    def __init__(self, name):
        self.name = name
        self.ports = []
        self.instances = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def bits(direction, width, name):
    if not width:
        return [(direction, name)]
    high, low = (int(value) for value in width.strip("[]").split(":"))
    step = 1 if high >= low else -1
    return [(direction, f"{name}[{index}]") for index in range(low, high + step, step)]


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def read_netlist(path):
    """Modules of a netlist that OpenROAD wrote: one cell instance a statement, bit nets only."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for found in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
        module = Module(found.group(1))
        body = found.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout)\s*(\[\d+:\d+\])?\s*(.+)$", statement, re.S)
            if declaration:
                for name in declaration.group(3).split(","):
                    module.ports += bits(declaration.group(1), declaration.group(2), name.strip())
                continue
            if statement.startswith("wire") or statement.startswith("supply"):
                continue
            assign = re.match(rf"^assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER}|1'b[01])$", statement, re.S)
            if assign:
                module.alias[assign.group(1).strip()] = assign.group(2).strip()
                continue
            instance = re.match(rf"^(\w+)\s+({IDENTIFIER})\s*(?:\((.*)\))?$", statement, re.S)
            if instance is None:
                raise SystemExit(f"scan_shift: cannot read statement in {path}: {statement[:120]}")
            pins = {}
            connections = instance.group(3) or ""
            for pin in re.finditer(rf"\.(\w+)\s*\(\s*(\{{[^}}]*\}}|{IDENTIFIER}|1'b[01])?\s*\)", connections):
                net = (pin.group(2) or "").strip()
                if net.startswith("{"):
                    # a bus pin, most significant bit first
                    parts = [part.strip() for part in net.strip("{}").split(",")]
                    for position, part in enumerate(parts):
                        pins[f"{pin.group(1)}[{len(parts) - 1 - position}]"] = part
                elif net:
                    pins[pin.group(1)] = net
            module.instances[instance.group(2).strip()] = (instance.group(1), pins)
        modules[module.name] = module
    return modules


class Design:
    """Connectivity of the modules of one level and its partitions."""

    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.module_outputs = {}
        self.loads = {}
        self.drivers = {}
        for name, module in modules.items():
            loads = {}
            drivers = {}
            for port_direction, port in module.ports:
                net = module.net(port)
                if port_direction == "input":
                    drivers[net] = ("port", port)
                else:
                    loads.setdefault(net, []).append(("port", port))
            for instance, (cell, pins) in module.instances.items():
                for pin, net in pins.items():
                    net = module.net(net)
                    if self.is_output(cell, pin):
                        drivers[net] = (instance, pin)
                    else:
                        loads.setdefault(net, []).append((instance, pin))
            self.loads[name] = loads
            self.drivers[name] = drivers

    def is_output(self, cell, pin):
        if cell in self.modules:
            if cell not in self.module_outputs:
                ports = [port for direction, port in self.modules[cell].ports if direction == "output"]
                self.module_outputs[cell] = set(ports) | {re.sub(r"\[\d+\]$", "", port) for port in ports}
            return pin in self.module_outputs[cell]
        return pin in self.outputs.get(cell, ())

    def pin_net(self, module, instance, pin):
        net = self.modules[module].instances[instance][1].get(pin)
        return None if net is None else self.modules[module].net(net)

    def scan_flops(self, module):
        return [name for name, (cell, _) in self.modules[module].instances.items() if SCAN_FLOP.match(cell)]

    def clock_root(self, module, instance):
        """Clock port that reaches a flop through clock gates, buffers and inverters."""
        net = self.pin_net(module, instance, "CLK")
        for _ in range(64):
            if net is None:
                return None
            driver = self.drivers[module].get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            cell = self.modules[module].instances[driver[0]][0]
            if CLOCK_GATE.match(cell):
                net = self.pin_net(module, driver[0], "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin_net(module, driver[0], "A")
            else:
                return None
        return None

    def reach(self, module, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the parity."""
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, parity = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for load, pin in self.loads[module].get(net, []):
                if load == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, parity))
                    continue
                cell = self.modules[module].instances[load][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", load, parity))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("partition", (load, pin), parity))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                    output = self.pin_net(module, load, "Y")
                    if output is not None:
                        pending.append((output, parity ^ (1 if INVERTER.match(cell) else 0)))
        return found

    def trace(self, module, index, traced):
        """Chain INDEX of MODULE: (own flops, flops in partitions, parity). Fills traced[module]."""
        key = (module, index)
        if key in traced["chains"]:
            return traced["chains"][key]
        net = self.modules[module].net(f"scan_in[{index}]")
        flops = []
        partition_flops = 0
        parity = 0
        position = f"scan_in[{index}]"
        while True:
            found = self.reach(module, net)
            if not found:
                raise ChainError(f"{module} chain {index}: broken after {position}, whose output reaches no scan "
                                 f"input or scan output ({len(flops)} flops before the break)")
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                raise ChainError(f"{module} chain {index}: forks after {position} into {names}")
            kind, target, step = found[0]
            parity ^= step
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise ChainError(f"{module} chain {index}: ends at {target} after "
                                     f"{len(flops) + partition_flops} flops")
                break
            if kind == "flop":
                if (module, target) in traced["flops"]:
                    raise ChainError(f"{module} chain {index}: flop {target} is also on chain "
                                     f"{traced['flops'][(module, target)]}")
                traced["flops"][(module, target)] = index
                flops.append(target)
                parity ^= 1
                position = f"flop {target}"
                net = self.pin_net(module, target, "QN")
            else:
                instance, pin = target
                partition = self.modules[module].instances[instance][0]
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                own, deeper, inner_parity = self.trace(partition, inner, traced)
                partition_flops += len(own) + deeper
                parity ^= inner_parity
                position = f"{instance} scan_out[{inner}]"
                net = self.pin_net(module, instance, f"scan_out[{inner}]")
            if net is None:
                raise ChainError(f"{module} chain {index}: {position} drives no net")
        traced["chains"][key] = (flops, partition_flops, parity)
        return traced["chains"][key]


def flow_chains(level):
    """The {index: clock} list of a level's chains, from its flow settings."""
    config = (ROOT / "flow" / level / "config.mk").read_text()
    found = re.search(r"^export\s+KITE_SCAN_CHAINS\s*=\s*(.*)$", config, re.M)
    if found is None:
        raise SystemExit(f"scan_shift: no KITE_SCAN_CHAINS in flow/{level}/config.mk")
    return {int(index): clock for index, clock in re.findall(r"\{(\d+)\s+(\w+)\}", found.group(1))}


def flow_split(design, module):
    """Flops per chain as the flow splits each clock's scan flops into equal bands, and flops on no clock."""
    chains = flow_chains(module)
    by_clock = {}
    for flop in design.scan_flops(module):
        by_clock.setdefault(design.clock_root(module, flop), []).append(flop)
    expected = {}
    problems = []
    for clock, flops in by_clock.items():
        indices = [index for index, chain_clock in chains.items() if chain_clock == clock]
        if not indices:
            problems.append(f"{module}: {len(flops)} scan flops on clock {clock}, which has no chain")
            continue
        for position, index in enumerate(indices):
            expected[index] = ((position + 1) * len(flops)) // len(indices) - (position * len(flops)) // len(indices)
    for index in chains:
        expected.setdefault(index, 0)
    counts = ", ".join(f"{len(flops)} on {clock}" for clock, flops in by_clock.items())
    kept = [name for name, (cell, _) in design.modules[module].instances.items() if re.match(r"^(DFF|DHL|DLL)", cell)]
    print(f"scan_shift: {module}: {sum(len(flops) for flops in by_clock.values())} scan flops ({counts}), "
          f"{len(kept)} flops kept out, flow split {' '.join(str(expected[index]) for index in sorted(expected))}")
    return expected, problems


def results_folder(level):
    """A level's final results: a partition's from the variant that its sign-off views came from (the variant
    file of make signoff-views-LEVEL) where that variant has a final database, the top's from its ECO stage
    where that has run, else the flow's own."""
    flow = ROOT / "build" / "flow" / level
    results = flow / "results" / "asap7" / level
    chosen = flow / "signoff_views" / "variant"
    if level == "kite_zc" and (results / "eco" / "6_final.odb").exists():
        return results / "eco"
    if chosen.exists():
        variant = chosen.read_text().strip()
        if variant and (results / variant / "6_final.odb").exists():
            return results / variant
    return results / "base"


def level_netlist(level, stage, build):
    """Netlist of a level: the flow's final netlist, or one written from its database."""
    results = results_folder(level)
    if stage != "final":
        results = results.parent / "base"
    if stage == "final" and (results / "6_final.v").exists():
        return results / "6_final.v"
    database = results / ("6_final.odb" if stage == "final" else "3_place.odb")
    if not database.exists():
        raise SystemExit(f"scan_shift: no database {database}; build it first")
    netlist = build / f"{level}_{stage}.v"
    if netlist.exists() and netlist.stat().st_mtime > database.stat().st_mtime:
        return netlist
    print(f"scan_shift: writing the netlist of {database}")
    script = build / f"write_{level}.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\nexit\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit(f"scan_shift: openroad could not write {netlist}")
    return netlist


def bench_text(level, design, chains, cycles, pattern_file, output_file):
    """Bench: shift the pattern in at every falling edge and record the scan outputs before it."""
    widths = {}
    for direction, port in design.modules[level].ports:
        name = re.sub(r"\[\d+\]$", "", port)
        entry = widths.setdefault(name, [direction, None, None])
        index = re.search(r"\[(\d+)\]$", port)
        if index:
            value = int(index.group(1))
            entry[1] = value if entry[1] is None else min(entry[1], value)
            entry[2] = value if entry[2] is None else max(entry[2], value)
    clocks = {clock for clock in flow_chains(level).values()}
    lines = ["// Scan shift bench, written by tests/scan_shift.py", "", "`timescale 1ns/1ps", "",
             "module kite_scan_tb;", "", f"  localparam int CHAINS = {chains};", f"  localparam int CYCLES = {cycles};",
             "", "  logic shift_clk = 1'b0;", "  logic [CHAINS-1:0] pattern [CYCLES];", "  integer file;", ""]
    for name, (direction, low, high) in widths.items():
        width = "" if low is None else f"[{high}:{low}] "
        if direction == "output":
            lines.append(f"  wire {width}{name};")
        elif name in clocks:
            lines.append(f"  wire {name} = shift_clk;")
        elif name == "scan_en":
            lines.append("  logic scan_en = 1'b1;")
        elif name.endswith("rst_n") or name.endswith("resetn"):
            lines.append(f"  logic {name} = 1'b1;")
        else:
            lines.append(f"  logic {width}{name} = '0;")
    connections = ",\n".join(f"    .{name} ({name})" for name in widths)
    lines += ["", f"  {level} dut (", connections, "  );", "",
              f"  always #({SHIFT_PERIOD_NS / 2}) shift_clk = ~shift_clk;", "",
              "  initial begin",
              f"    $readmemb(\"{pattern_file}\", pattern);",
              f"    file = $fopen(\"{output_file}\", \"w\");",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      @(negedge shift_clk);",
              "      $fwrite(file, \"%b\\n\", scan_out);",
              "      scan_in = pattern[cycle];",
              "      if (cycle % 2000 == 0) begin",
              "        $display(\"- shift cycle %0d of %0d\", cycle, CYCLES);",
              "      end",
              "    end",
              "    $fclose(file);",
              "    $display(\"shift done\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def run_logged(command, log_path, show=False):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if show and (line.startswith("- shift") or line.startswith("shift done")):
                print("  " + line.rstrip())
        return process.wait()


def explain(chain, observed, patterns, cycles):
    """Which scan input, delay and parity reproduce an output stream, if any."""
    mask = (1 << cycles) - 1
    ones = bin(observed).count("1")
    if ones == 0 or ones == cycles:
        return f"scan_out[{chain}] stays {1 if ones else 0}"
    last_change = max(cycle for cycle in range(1, cycles) if (observed >> cycle & 1) != (observed >> (cycle - 1) & 1))
    if last_change < cycles - PATTERN_MARGIN:
        return (f"scan_out[{chain}] stays {observed >> last_change & 1} from cycle {last_change} on, as it does "
                f"when the chain is cut about {last_change} flops before its output")
    best = None
    for source in range(len(patterns)):
        for delay in range(1, cycles - PATTERN_MARGIN):
            window = mask & ~((1 << delay) - 1)
            shifted = (patterns[source] << delay) & window
            differences = bin((observed & window) ^ shifted).count("1")
            size = cycles - delay
            for parity, wrong in ((0, differences), (1, size - differences)):
                if wrong == 0:
                    return f"scan_out[{chain}] gives scan_in[{source}] back after {delay} cycles" + \
                        (", inverted" if parity else "")
                if best is None or wrong / size < best[0]:
                    best = (wrong / size, source, delay, parity)
    return (f"no scan input at any delay reproduces scan_out[{chain}]; the nearest is scan_in[{best[1]}] after "
            f"{best[2]} cycles{', inverted' if best[3] else ''}, with {100 * best[0]:.1f}% of bits different")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=sorted(PARTITIONS))
    parser.add_argument("--stage", choices=("place", "final"),
                        help="database to write the netlist from (default final when it exists, else place)")
    parser.add_argument("--netlist", type=Path, action="append", default=[],
                        help="netlist of the level, then of its partitions, in place of the flow's")
    parser.add_argument("--build", type=Path, help="scratch folder (default build/scan/LEVEL)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=3, help="Verilator build jobs")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    build = (args.build or ROOT / "build" / "scan" / args.level).resolve()
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # netlists of the level and its partitions
    levels = (args.level,) + PARTITIONS[args.level]
    if args.netlist:
        if len(args.netlist) != len(levels):
            raise SystemExit(f"scan_shift: {args.level} needs {len(levels)} netlists: {' '.join(levels)}")
        sources = dict(zip(levels, args.netlist))
    else:
        stage = args.stage or ("final" if all((results_folder(level) / "6_final.odb").exists()
                                              for level in levels) else "place")
        sources = {level: level_netlist(level, stage, build) for level in levels}
    netlists = []
    for level, source in sources.items():
        print(f"scan_shift: {level} netlist {source}")
        copy = build / f"{level}_sim.v"
        missing = netlist_copy(source, copy, CELLS)
        if missing:
            print(f"SCAN FAIL: no cell model for {', '.join(sorted(missing))}")
            return 1
        netlists.append(copy)

    # connectivity
    modules = {}
    for netlist in netlists:
        modules.update(read_netlist(netlist))
    missing = [level for level in levels if level not in modules]
    if missing:
        print(f"SCAN FAIL: no module {' '.join(missing)} in the netlists")
        return 1
    design = Design(modules, model_ports(CELLS))
    placed = [cell for cell, _ in modules[args.level].instances.values()]
    cells = len(placed) + sum(placed.count(level) * len(modules[level].instances) for level in levels[1:])
    print(f"scan_shift: {cells} instances, read in {time.time() - started:.1f} s")

    # trace every chain and hold it to the flow's split
    problems = []
    traced = {"chains": {}, "flops": {}}
    chain_count = len([port for direction, port in modules[args.level].ports if port.startswith("scan_in[")])
    lengths = {}
    parities = {}
    for index in range(chain_count):
        try:
            own, deeper, parity = design.trace(args.level, index, traced)
            lengths[index] = len(own) + deeper
            parities[index] = parity
        except ChainError as error:
            problems.append(str(error))
    expected = {}
    for level in levels:
        split, split_problems = flow_split(design, level)
        problems += split_problems
        expected[level] = split
        for (module, index), (own, _, _) in sorted(traced["chains"].items()):
            if module == level and len(own) != split.get(index, 0):
                problems.append(f"{level} chain {index}: {len(own)} flops, but the flow's split of the clock's "
                                f"scan flops gives {split.get(index, 0)}")
        off_chain = [flop for flop in design.scan_flops(level) if (level, flop) not in traced["flops"]]
        if off_chain:
            problems.append(f"{level}: {len(off_chain)} scan flops on no chain, for example {off_chain[0]}")

    # expected length: the level's own split plus the partition chains that the chain passes
    top_expected = {}
    for index in range(chain_count):
        if (args.level, index) in traced["chains"]:
            top_expected[index] = expected[args.level].get(index, 0) + traced["chains"][(args.level, index)][1]
        elif index in flow_chains(args.level):
            top_expected[index] = expected[args.level][index]
    for index in range(chain_count):
        print(f"scan_shift: chain {index}: traced {lengths.get(index, '-')} flops, "
              f"parity {parities.get(index, '-')}")
    for problem in problems:
        print(f"SCAN FAIL: {problem}")

    # pattern: an independent pseudo-random stream a chain
    longest = max(list(lengths.values()) + list(top_expected.values()) + [1])
    cycles = 2 * longest + PATTERN_MARGIN + 2
    generator = random.Random(args.seed)
    patterns = [generator.getrandbits(cycles) for _ in range(chain_count)]
    pattern_file = build / "pattern.txt"
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str((patterns[chain] >> cycle) & 1) for chain in reversed(range(chain_count))) + "\n")
    output_file = build / "scan_out.txt"
    if output_file.exists():
        output_file.unlink()
    bench = build / "kite_scan_tb.sv"
    bench.write_text(bench_text(args.level, design, chain_count, cycles, pattern_file, output_file))
    macros = sorted(str(path) for path in (ROOT / "rtl/macros").glob("*.v"))
    models = sequential_models(CELLS, build / "kite_scan_cells.v")
    sources = [str(bench)] + [str(netlist) for netlist in netlists] + macros + models
    print(f"scan_shift: {chain_count} chains, longest {longest} flops, {cycles} shift cycles")

    # build and run
    start = time.time()
    if args.simulator == "verilator":
        objects = build / "obj"
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", "kite_scan_tb", "-Mdir", str(objects),
                   "-j", str(args.threads)] + sources
        binary = [str(objects / "Vkite_scan_tb")]
    else:
        command = ["iverilog", "-g2012", "-o", str(build / "scan.vvp"), "-s", "kite_scan_tb"] + sources
        binary = ["vvp", "-n", str(build / "scan.vvp")]
    print(f"scan_shift: building with {args.simulator}")
    if run_logged(command, build / "build.log") != 0:
        print(f"SCAN FAIL: {args.simulator} build failed, see {build / 'build.log'}")
        return 1
    print(f"scan_shift: built in {time.time() - start:.1f} s")
    start = time.time()
    status = run_logged(binary, build / "run.log", show=True)
    print(f"scan_shift: simulated in {time.time() - start:.1f} s")
    if status != 0 or not output_file.exists():
        print(f"SCAN FAIL: the simulation stopped, see {build / 'run.log'}")
        return 1

    # compare every output stream with its own input stream
    rows = output_file.read_text().split()
    if len(rows) != cycles:
        print(f"SCAN FAIL: {len(rows)} output samples, {cycles} expected")
        return 1
    observed = []
    for chain in range(chain_count):
        value = 0
        for cycle, row in enumerate(rows):
            if row[chain_count - 1 - chain] == "1":
                value |= 1 << cycle
        observed.append(value)
    failed = len(problems)
    for chain in range(chain_count):
        if chain not in top_expected:
            failed += 1
            print(f"SCAN FAIL: chain {chain}: length unknown without a trace; "
                  f"{explain(chain, observed[chain], patterns, cycles)}")
            continue
        length = top_expected[chain]
        inverters = parities[chain] ^ (lengths[chain] % 2) if chain in parities else 0
        parity = inverters ^ (length % 2)
        wrong = []
        for cycle in range(length, cycles):
            bit = (patterns[chain] >> (cycle - length)) & 1
            sample = rows[cycle][chain_count - 1 - chain]
            if sample != str(bit ^ parity):
                wrong.append((cycle, cycle - length, bit ^ parity, sample))
        if wrong:
            failed += 1
            cycle, position, want, got = wrong[0]
            print(f"SCAN FAIL: chain {chain}: {len(wrong)} of {cycles - length} bits wrong; pattern bit {position} "
                  f"left scan_out[{chain}] as {got} at cycle {cycle}, expected {want} after {length} cycles"
                  f"{', inverted' if parity else ''}; {explain(chain, observed[chain], patterns, cycles)}")
        else:
            print(f"- chain {chain}: {cycles - length} bits returned after {length} cycles"
                  f"{', inverted' if parity else ''}")
    print(f"scan_shift: {time.time() - started:.1f} s in all")
    if failed:
        print(f"SCAN FAIL: {failed} problems")
        return 1
    print(f"SCAN PASS: {chain_count} chains of {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
