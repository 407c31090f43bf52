#!/usr/bin/env python3
"""Four-state reset simulation under Icarus Verilog."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

# control outputs by name; scan outputs toggle freely
CONTROL = re.compile(r"(valid|ready|credit|ack|empty|idle|err)$")

# Hold each reset low for 8 APB cycles, twice the minimum of the interface, and run 200 core cycles after
# it, past the 64-cycle tag invalidation that holds the ready outputs low.
HOLD_NS = 80.0
MINIMUM_HOLD_NS = 40.0
AFTER_CYCLES = 200

# Icarus notes that do not change the result
KNOWN_NOTES = ("constant selects in always_* processes", "ifnone with an edge-sensitive path")

# register-file models, named by words and bits
REGISTER_FILE = re.compile(r"fakeregfile_(\d+)x(\d+)$")

# Load the register files 0.1 ns after the start, before the first clock edge and the first reset.
LOAD_NS = 0.1


def design_description(root, level):
    path = root / ("design.json" if level == "kite_zc" else f"designs/{level}.json")
    if not path.exists():
        raise SystemExit(f"reset_4state: no design description {path}")
    return json.loads(path.read_text())


def module_ports(text, name):
    """Ports of module NAME as (direction, range, port) in order, ANSI or not."""
    found = re.search(rf"^\s*module\s+{name}\b(.*?)\bendmodule", text, re.S | re.M)
    if found is None:
        return None
    body = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*[^)]*\*\)", "", found.group(1), flags=re.S)
    header_end = re.search(r"\)\s*;", body)
    header = body[:header_end.end()]
    ports = []
    if re.search(r"\b(input|output)\b", header):
        for match in re.finditer(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)", header):
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
        return ports
    for statement in body[header_end.end():].split(";"):
        match = re.match(r"\s*(input|output)\s*(\[[^\]]*\])?\s*(.+)$", statement, re.S)
        if match:
            for port in match.group(3).split(","):
                ports.append((match.group(1), match.group(2) or "", port.strip()))
    return ports


def register_files(program):
    """Hierarchical path, words and bits of every register-file model in a compiled Icarus program."""
    scopes = {}
    found = []
    for line in program.read_text(errors="replace").splitlines():
        match = re.match(r'(S_0x[0-9a-f]+) \.scope (\w+), "([^"]*)" "([^"]*)".*?(?:, (S_0x[0-9a-f]+))?;$', line)
        if match is None:
            continue
        identity, kind, name, module, parent = match.groups()
        scopes[identity] = (kind, name, parent)
        if REGISTER_FILE.match(module):
            found.append((identity, module))
    instances = []
    for identity, module in found:
        names = []
        while identity in scopes:
            kind, name, identity = scopes[identity]

            # escape netlist names that hold dots or brackets; a generate block keeps its index
            plain = r"[A-Za-z_][\w$]*" + (r"(\[\d+\])?" if kind == "generate" else "")
            names.append(name if re.fullmatch(plain, name) else f"\\{name} ")
        words, bits = (int(value) for value in REGISTER_FILE.match(module).groups())
        instances.append((".".join(reversed(names)), words, bits))
    return sorted(instances)


def register_file_word(init, bits):
    """Expression for one word of the chosen starting contents."""
    if init == "ones":
        return "'1"
    return "{" + ", ".join(["$random(seed)"] * ((bits + 31) // 32)) + "}"


def load_text(instances, init, seed):
    """Task that writes the starting contents of every register file through hierarchical references."""
    lines = ["  task automatic load_register_files();", f"    integer seed = {seed};"]
    for path, words, bits in instances:
        lines += [f"    for (int word = 0; word < {words}; word++) begin",
                  f"      {path}.mem[word] = {register_file_word(init, bits)};", "    end"]
    lines += ["  endtask", ""]
    return lines


def survey_text(instances, init, seed):
    """Task that counts the unknown words and the words changed since loading in every register file."""
    lines = ["  task automatic survey_register_files(output int unknown_words, output int changed_words);",
             f"    integer seed = {seed};", f"    logic [{max(bits for _, _, bits in instances) - 1}:0] loaded;",
             "    int unknown_here;", "    int changed_here;",
             "    unknown_words = 0;", "    changed_words = 0;"]
    for path, words, bits in instances:
        name = re.sub(r"\\(\S+) ", r"\1", path)
        lines += ["    unknown_here = 0;", "    changed_here = 0;",
                  f"    for (int word = 0; word < {words}; word++) begin",
                  f"      loaded = {register_file_word(init, bits)};",
                  f"      if ($isunknown({path}.mem[word])) begin", "        unknown_here++;",
                  f"      end else if ({path}.mem[word] !== loaded[{bits - 1}:0]) begin", "        changed_here++;",
                  "      end", "    end",
                  f"    $display(\"- %s: {name} = %0d unknown, %0d changed of {words} words\","
                  " phase, unknown_here, changed_here);",
                  "    unknown_words += unknown_here;", "    changed_words += changed_here;"]
    lines += ["  endtask", ""]
    return lines


def bench_text(level, ports, description, package, instances=None, init="x", seed=1):
    """Bench that holds the inputs idle, applies the resets and watches the control outputs."""
    clocks = {clock["port"]: clock["period_ns"] for clock in description["clocks"]}
    resets = [description["reset"]] + description.get("more_resets", [])
    core_clock = description["clocks"][0]["port"]
    control = [port for direction, _, port in ports if direction == "output" and CONTROL.search(port)
               and not port.startswith("scan")]
    lines = ["// Reset bench, written by tests/reset_4state.py", "", "`timescale 1ns/1ps", "",
             "module kite_reset_tb;", ""]
    if package:
        lines += ["  import kite_pkg::*;", ""]

    # ports: clocks run, resets start unknown, other inputs idle at 0
    reset_ports = [reset["port"] for reset in resets]
    for direction, width, port in ports:
        if port in clocks:
            lines.append(f"  logic {port} = 1'b0;")
        elif port in reset_ports:
            lines.append(f"  logic {port};")
        elif direction == "input":
            lines.append(f"  logic {width + ' ' if width else ''}{port} = '0;")
        else:
            lines.append(f"  wire {width + ' ' if width else ''}{port};")
    lines += ["", "  string phase = \"power-up\";", "  bit checking = 1'b0;", "  int misses = 0;"]
    if instances:
        lines.append("  int load_misses = 0;")
    for port in control:
        lines.append(f"  bit unknown_{port} = 1'b0;")
    lines.append("")
    connections = ",\n".join(f"    .{port} ({port})" for _, _, port in ports)
    lines += [f"  {level} dut (", connections, "  );", ""]

    # clocks
    for port, period in clocks.items():
        lines.append(f"  always #({period / 2:.4f}) {port} = ~{port};")
    lines.append("")

    # report each control output when it turns unknown and when it is known again
    lines.append("  task automatic check_outputs();")
    for port in control:
        lines += [f"    if ($isunknown({port}) != unknown_{port}) begin",
                  f"      unknown_{port} = $isunknown({port});",
                  f"      if (unknown_{port}) begin",
                  "        misses++;",
                  f"        $display(\"RESET FAIL %0t ps %s: {port} is %b\", $time, phase, {port});",
                  "      end else begin",
                  f"        $display(\"- %0t ps %s: {port} is known again (%b)\", $time, phase, {port});",
                  "      end", "    end"]
    lines += ["  endtask", ""]
    lines += ["  always @(negedge " + core_clock + ") begin", "    if (checking) begin",
              "      check_outputs();", "    end", "  end", ""]
    for port in clocks:
        if port != core_clock:
            lines += [f"  always @(negedge {port}) begin", "    if (checking) begin",
                      "      check_outputs();", "    end", "  end", ""]

    # phases: power-up with every reset, then each reset alone
    period = clocks[core_clock]
    lines += ["  task automatic show_outputs();"]
    for port in control:
        lines.append(f"    $display(\"- %s: {port} = %b\", phase, {port});")
    lines += ["  endtask", ""]

    # register files: starting contents and a count of what the design left in them
    if instances:
        lines += load_text(instances, init, seed) + survey_text(instances, init, seed)
        total = sum(words for _, words, _ in instances)
        lines += ["  task automatic show_register_files();", "    int unknown_words;", "    int changed_words;",
                  "    survey_register_files(unknown_words, changed_words);",
                  f"    $display(\"%s: register files hold %0d unknown and %0d changed words of {total}\", phase,"
                  " unknown_words, changed_words);", "  endtask", ""]

        # the loaded contents must read back exactly before the first reset, or the load missed a word
        lines += ["  task automatic check_register_files();", "    int unknown_words;", "    int changed_words;",
                  "    survey_register_files(unknown_words, changed_words);",
                  "    load_misses = unknown_words + changed_words;", "    if (load_misses != 0) begin",
                  f"      $display(\"RESET FAIL %0t ps %s: register files hold %0d unknown and %0d changed words of"
                  f" {total} after loading\", $realtime, phase, unknown_words, changed_words);",
                  "    end else begin",
                  f"      $display(\"%s: {len(instances)} register files loaded with {init} contents, {total} words\","
                  " phase);", "    end", "  endtask", ""]
    lines += ["  task automatic reset_phase(string name, bit [31:0] which);", "    phase = name;",
              "    $display(\"%s: resets asserted at %0t ps\", phase, $time);"]
    for index, reset in enumerate(resets):
        lines.append(f"    if (which[{index}]) {reset['port']} = 1'b{0 if reset['active'] == 'low' else 1};")
    lines += [f"    #({MINIMUM_HOLD_NS});", "    checking = 1'b1;", f"    #({HOLD_NS - MINIMUM_HOLD_NS});"]
    for index, reset in enumerate(resets):
        lines.append(f"    if (which[{index}]) {reset['port']} = 1'b{1 if reset['active'] == 'low' else 0};")
    lines += ["    $display(\"%s: resets released at %0t ps\", phase, $time);",
              f"    #({AFTER_CYCLES * period:.3f});",
              "    show_outputs();"]
    if instances:
        lines.append("    show_register_files();")
    lines += ["  endtask", ""]
    lines += ["  initial begin"]
    if instances:
        lines += [f"    #({LOAD_NS});", "    load_register_files();", "    check_register_files();",
                  f"    #({1 - LOAD_NS});"]
    else:
        lines.append("    #1;")
    lines.append(f"    reset_phase(\"power-up\", 32'h{(1 << len(resets)) - 1:x});")
    if len(resets) > 1:
        for index, reset in enumerate(resets):
            lines.append(f"    reset_phase(\"{reset['port']} alone\", 32'h{1 << index:x});")
    if instances:
        lines += ["    if (misses == 0 && load_misses == 0) begin", "      $display(\"RESET PASS\");",
                  "    end else begin",
                  "      $display(\"RESET FAIL: control outputs turned unknown %0d times, %0d register-file words not"
                  " as loaded\", misses, load_misses);", "    end"]
    else:
        lines += ["    if (misses == 0) begin", "      $display(\"RESET PASS\");", "    end else begin",
                  "      $display(\"RESET FAIL: control outputs turned unknown %0d times\", misses);", "    end"]
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines), control


def compile_bench(build, sources, bench_path):
    """Compile the bench under Icarus; False when iverilog stops."""

    # packages, then the bench, so that its timescale holds for the sources without one
    start = time.time()
    compile_log = build / "compile.log"
    packages = [name for name in sources if name.endswith("_pkg.sv")]
    others = [name for name in sources if name not in packages]
    command = ["iverilog", "-g2012", "-o", str(build / "reset.vvp"), "-s", "kite_reset_tb"] + packages
    command += [str(bench_path)] + others
    with open(compile_log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    notes = [line for line in compile_log.read_text().splitlines() if line.strip()]
    unknown = [line for line in notes if not any(known in line for known in KNOWN_NOTES)]
    print(f"reset_4state: compiled in {time.time() - start:.1f} s, {len(notes) - len(unknown)} known Icarus notes, "
          f"{len(unknown)} other lines ({compile_log})")
    for line in unknown[:20]:
        print("  " + line)
    if status != 0:
        print("RESET FAIL: iverilog stopped")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", default="kite_zc")
    parser.add_argument("--root", type=Path, default=ROOT, help="tree that holds the RTL and design descriptions")
    parser.add_argument("--netlist", type=Path, help="gate netlist of the level in place of its RTL")
    parser.add_argument("--build", type=Path, help="scratch folder (default build/reset/LEVEL)")
    parser.add_argument("--macro-init", choices=("x", "random", "ones"), default="x",
                        help="starting contents of every register file (default x, as the models leave them)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random contents")
    args = parser.parse_args()
    root = args.root.resolve()
    build = (args.build or ROOT / "build" / "reset" / (args.level + ("_netlist" if args.netlist else ""))).resolve()
    build.mkdir(parents=True, exist_ok=True)
    description = design_description(root, args.level)

    # sources: RTL with the macro models, or the netlist with the cell models
    macros = sorted(str(path) for path in (root / "rtl/macros").glob("*.v"))
    if args.netlist:
        sys.path.insert(0, str(HERE))
        import scan_shift
        netlist = build / "netlist.v"
        missing = scan_shift.netlist_copy(args.netlist, netlist, CELLS)
        if missing:
            print(f"reset_4state: no cell model for {', '.join(sorted(missing))}")
            return 1
        sources = [str(netlist)] + macros + scan_shift.cell_files(CELLS)
        top_text = netlist.read_text()
        package = False
    else:
        sources = [str(root / name) for name in description["files"] if not name.startswith("rtl/macros/")]
        sources += macros + [str(CELLS / "asap7sc7p5t_SEQ_RVT_TT_220101.v"),
                             str(CELLS / "asap7sc7p5t_INVBUF_RVT_TT_201020.v")]
        top_text = Path(sources[[Path(name).stem for name in sources].index(args.level)]).read_text()
        package = True
    ports = module_ports(top_text, args.level)
    if not ports:
        print(f"reset_4state: no ports of {args.level} found")
        return 1

    # write the bench
    bench, control = bench_text(args.level, ports, description, package)
    bench_path = build / "kite_reset_tb.sv"
    bench_path.write_text(bench)
    print(f"reset_4state: {args.level} {'netlist ' + str(args.netlist) if args.netlist else 'RTL from ' + str(root)}")
    print(f"reset_4state: {len(control)} control outputs: {' '.join(control)}")
    if not compile_bench(build, sources, bench_path):
        return 1

    # find the register files in the compiled hierarchy, then load them from a second bench
    if args.macro_init != "x":
        instances = register_files(build / "reset.vvp")
        if not instances:
            print("RESET FAIL: no register-file model found in the design")
            return 1
        seed = f", seed {args.seed}" if args.macro_init == "random" else ""
        print(f"reset_4state: {len(instances)} register files start from {args.macro_init} contents{seed}")
        bench, control = bench_text(args.level, ports, description, package, instances, args.macro_init, args.seed)
        bench_path.write_text(bench)
        if not compile_bench(build, sources, bench_path):
            return 1

    # run
    start = time.time()
    run_log = build / "run.log"
    with open(run_log, "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(build / "reset.vvp")], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        verdict = None
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            if line.startswith("- ") and " = " in line:
                continue
            print(line)
            if line.startswith("RESET PASS") or line.startswith("RESET FAIL:"):
                verdict = line
        process.wait()
    print(f"reset_4state: ran in {time.time() - start:.1f} s ({run_log})")
    if process.returncode != 0 or verdict != "RESET PASS":
        if verdict is None:
            print("RESET FAIL: the simulation ended without a verdict")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
