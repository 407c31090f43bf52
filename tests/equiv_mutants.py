#!/usr/bin/env python3
"""Equivalence runs for mutants that no bench run can tell from the design.

Each check builds a view of one module twice, as written and with one change, and compares the two in a miter
with Yosys. The proof is bounded: from the all-zero state, which is the reset state, every input sequence of the
check's depth in clock cycles gives the same outputs. A check's control change, which alters what the view shows,
must give a counterexample within the same bound, so a run that proves everything cannot pass.

Checks marked with the engine "abc" hand the miter to ABC as an AIG instead of Yosys's SAT solver: signal
correspondence first, then bounded model checking of the same depth, then PDR, which may prove the check for
every depth. Their views hold the block in reset in the first cycle and model its neighbours by the interface
rules that each view names.
"""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

PACKAGE = ["rtl/pkg/kite_pkg.sv"]
CLOCK_GATE = ["tests/equiv_icg.sv", "rtl/common/kite_clock_gate.sv"]
TIMEOUT_S = 300
BMC_TIMEOUT_S = 1200
PDR_TIMEOUT_S = 120

RELEASE_ORDER = ["rtl/zs/kite_zs_credit_count.sv", "rtl/fe/kite_fe_queue.sv", "rtl/fe/kite_fe_credit_return.sv",
                 "rtl/fe/kite_fe_slice_link.sv", "rtl/fe/kite_fe_prefix_or.sv", "rtl/fe/kite_fe_encode.sv",
                 "rtl/fe/kite_fe_first_set.sv", "rtl/fe/kite_fe_round_robin.sv", "rtl/fe/kite_fe_allocate.sv",
                 "rtl/fe/kite_fe_release.sv", "tests/equiv_release_view.sv"]
# The first eviction buffer write can come at cycle 8 (the controls' counterexamples), so 14 cycles cover only the
# first few releases of each sending slice. PDR does not close, so these stay bounded proofs.
DEPTH_RELEASE = 14

DELIVERY = ["rtl/zs/kite_zs_pkg.sv", "rtl/zs/kite_zs_credit_return.sv", "rtl/zs/kite_zs_fill.sv",
            "rtl/fe/kite_fe_prefix_or.sv", "rtl/fe/kite_fe_encode.sv", "rtl/fe/kite_fe_first_set.sv",
            "rtl/fe/kite_fe_round_robin.sv", "rtl/fe/kite_fe_deliver.sv", "tests/equiv_deliver_view.sv"]

CHECKS = [
    {
        "name": "input_head",
        "mutant": "gen_input[0].u_input.write stuck at 1 as the condition of 'head_next = write_slot;'",
        "top": "input_buffer_view",
        "files": PACKAGE + CLOCK_GATE + ["rtl/zc/kite_zc_input.sv", "tests/equiv_input_view.sv"],
        "changed": "rtl/zc/kite_zc_input.sv",
        "equivalent": ("end else if (write) begin\n      head_next = write_slot;",
                       "end else if (1'b1) begin\n      head_next = write_slot;"),
        # the head stays on the older entry when the younger one leaves alone: a control that breaks pipe order
        "control": ("end else if (head ? remain[0] : remain[1]) begin\n      head_next = tail;",
                    "end else if (head ? remain[0] : remain[1]) begin\n      head_next = head;"),
        # every state of the two entries, head and ready is reached within 3 cycles of reset
        "depth": 8,
    },
    {
        "name": "release_head_evict",
        "mutant": "u_fe.u_release: 'head_evict[pick]' stuck at 1 in the buffer write",
        "top": "release_view",
        "files": PACKAGE + CLOCK_GATE + RELEASE_ORDER,
        "changed": "rtl/fe/kite_fe_release.sv",
        "equivalent": ("assign write = found && release_dirty[pick] && head_evict[pick];",
                       "assign write = found && release_dirty[pick] && 1'b1;"),
        # only eviction-only releases are written: a control that loses the data of a fill's dirty victim
        "control": ("assign write = found && release_dirty[pick] && head_evict[pick];",
                    "assign write = found && release_dirty[pick] && pick_id[SLOT_W];"),
        "depth": DEPTH_RELEASE,
        "engine": "abc",
        # rewriting the AIG once more shortens the release runs, and would lengthen the delivery one
        "rewrite": "dc2",
    },
    {
        "name": "release_dirty",
        "mutant": "u_fe.u_release: 'release_dirty[pick]' stuck at 1 in the buffer write",
        "top": "release_view",
        "files": PACKAGE + CLOCK_GATE + RELEASE_ORDER,
        "changed": "rtl/fe/kite_fe_release.sv",
        "equivalent": ("assign write = found && release_dirty[pick] && head_evict[pick];",
                       "assign write = found && 1'b1 && head_evict[pick];"),
        # only fills' victims are written: a control that loses the data of a flush's eviction-only request
        "control": ("assign write = found && release_dirty[pick] && head_evict[pick];",
                    "assign write = found && !pick_id[SLOT_W] && head_evict[pick];"),
        "depth": DEPTH_RELEASE,
        "engine": "abc",
        "rewrite": "dc2",
    },
    {
        "name": "deliver_room",
        "mutant": "u_fe.u_deliver: slice 2 compared with 0 in 'slot_slice == 2'(s)' of line_room",
        "top": "deliver_view",
        "files": PACKAGE + CLOCK_GATE + DELIVERY,
        "changed": "rtl/fe/kite_fe_deliver.sv",
        "equivalent": ("      if (first_q && slot_slice == 2'(s)) begin",
                       "      if (first_q && slot_slice == ((s == 2) ? 2'd0 : 2'(s))) begin"),
        # the line in delivery is a candidate again in its upper beat's cycle: a control that sends a line twice
        # The bound reaches a slice's second line, picked at cycle 21 at the earliest, with every credit of its
        # slice back; PDR does not close, so it stays a bounded proof.
        "control": ("!((first_q || second_q) && slot_onehot_q[f])", "!(second_q && slot_onehot_q[f])"),
        "depth": 24,
        "engine": "abc",
    },
    {
        "name": "write_order",
        "mutant": "u_fe.u_write.u_slot_arbiter: above[12] inverted in 'request & above'",
        "top": "arbiter_view",
        "files": PACKAGE + ["rtl/fe/kite_fe_prefix_or.sv", "rtl/fe/kite_fe_encode.sv", "rtl/fe/kite_fe_first_set.sv",
                            "rtl/fe/kite_fe_round_robin.sv", "tests/equiv_arbiter_view.sv"],
        "changed": "rtl/fe/kite_fe_round_robin.sv",
        "equivalent": ("    .request (request & above),", "    .request (request & (above ^ (N'(1) << 12))),"),
        # the first search leaves out the request: a control that can grant a slot with nothing to write
        "control": ("    .request (request & above),", "    .request (above),"),
        "depth": 8,
        "engine": "abc",
    },
]


def write_variant(check, kind, folder):
    """Copy the changed file with one substitution, and return the file list that uses it."""
    old, new = check[kind]
    source = open(os.path.join(ROOT, check["changed"])).read()
    if source.count(old) != 1:
        sys.exit(f"{check['name']}: the {kind} text is not found exactly once in {check['changed']}")
    path = os.path.join(folder, f"{kind}_{os.path.basename(check['changed'])}")
    with open(path, "w") as handle:
        handle.write(source.replace(old, new))
    return [path if name == check["changed"] else os.path.join(ROOT, name) for name in check["files"]]


def read_block(files, top, name):
    return "\n".join([
        "design -reset",
        f"read_slang --top {top} " + " ".join(files),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "opt_clean",
        f"rename {top} {name}",
        f"design -stash {name}",
    ])


def run_yosys(script, folder, kind):
    script_path = os.path.join(folder, f"{kind}.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    log_path = os.path.join(folder, f"{kind}.log")
    with open(log_path, "w") as log:
        subprocess.run(["yosys", "-q", "-l", log_path + ".full", "-s", script_path], cwd=folder, stdout=log,
                       stderr=subprocess.STDOUT)
    return open(log_path + ".full").read()


def miter_script(check, kind, folder, assertions):
    gold = [os.path.join(ROOT, name) for name in check["files"]]
    gate = write_variant(check, kind, folder)
    return [
        read_block(gold, check["top"], "gold"),
        read_block(gate, check["top"], "gate"),
        "design -reset",
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        # Every output bit is compared. The solvers are two-valued, so masking the design's unknown bits would read
        # each 0 as unknown and hide every difference in which the design's output is 0.
        "miter -equiv -flatten" + (" -make_assert" if assertions else "") + " gold gate miter",
        "hierarchy -top miter",
        # gated clocks and the gate's latch are kept as logic of the sampled clock
        "clk2fflogic",
    ]


def run_sat(check, kind, folder):
    """Yosys's SAT solver over the miter; True when proved, False on a counterexample."""
    script = "\n".join(miter_script(check, kind, folder, True) + [
        "opt -fast",
        "stat",
        # the clock falls and rises in turn, two time steps a cycle; held in reset for the first cycle
        f"sat -seq {2 * check['depth']} -prove-asserts -set-init-zero -verify-no-timeout -timeout {TIMEOUT_S} "
        + " ".join(f"-set-at {step} in_clk {step % 2}" for step in range(1, 2 * check["depth"] + 1))
        + f" -dump_vcd {kind}_trace.vcd",
    ]) + "\n"
    text = run_yosys(script, folder, kind)
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return True, ""
    if "SAT proof finished - model found: FAIL!" in text:
        return False, ""
    return None, ""


def clocked_wrapper(ports):
    """Verilog top that drives the miter's clock from a register that toggles in every time step."""
    lines = ["module equiv_clocked ("]
    names = [name for name in ports if name != "in_clk"]
    for index, name in enumerate(names):
        direction, width = ports[name]
        separator = "," if index + 1 < len(names) else ""
        lines.append(f"  {direction} [{width - 1}:0] {name}{separator}")
    lines += [
        ");",
        "  reg clock;",
        "  initial clock = 1'b0;",
        "  always @($global_clock) clock <= !clock;",
        "  miter u_miter (",
        "    .in_clk (clock)," if "in_clk" in ports else "",
    ]
    lines += [f"    .{name} ({name}){',' if index + 1 < len(names) else ''}" for index, name in enumerate(names)]
    lines += ["  );", "endmodule", ""]
    return "\n".join(line for line in lines if line)


def run_abc(check, kind, folder):
    """ABC over the miter as an AIG: signal correspondence, bounded model checking of the check's depth, then PDR
    for every depth. The clock rises in every second time step from the first, as in the sat runs. Returns True
    when the bound is proved and False on a counterexample, with a note of what PDR found."""
    script = "\n".join(miter_script(check, kind, folder, False)[:-1] + [
        f"write_rtlil {kind}_miter.il",
        f"write_json {kind}_miter.json",
    ]) + "\n"
    run_yosys(script, folder, kind + "_miter")
    ports_path = os.path.join(folder, f"{kind}_miter.json")
    if not os.path.exists(ports_path):
        return None, f"the miter did not build ({kind}_miter.log.full)"
    with open(ports_path) as handle:
        module = json.load(handle)["modules"]["miter"]
    ports = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
    with open(os.path.join(folder, f"{kind}_clocked.v"), "w") as handle:
        handle.write(clocked_wrapper(ports))
    script = "\n".join([
        f"read_rtlil {kind}_miter.il",
        f"read_verilog -formal {kind}_clocked.v",
        "hierarchy -top equiv_clocked",
        "proc",
        "flatten",
        # gated clocks and the gate's latch are kept as logic of the sampled clock
        "clk2fflogic",
        # every register starts at zero, as in the sat runs; the views hold their blocks in reset in cycle 1
        "setundef -zero -init",
        "opt -fast",
        "techmap",
        "opt -fast",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -zinit {kind}.aig",
    ]) + "\n"
    run_yosys(script, folder, kind)
    frames = 2 * check["depth"] + 1
    prepare = f"read_aiger {kind}.aig; print_stats; &get; &scorr; &put; {check.get('rewrite', '')}; print_stats"
    text = run_abc_commands(folder, f"{kind}.bmc", f"{prepare}; bmc3 -F {frames} -T {BMC_TIMEOUT_S}")
    asserted = re.search(r"was asserted in frame (\d+)", text)
    if asserted:
        return False, f"first difference at time step {asserted.group(1)}, cycle {(int(asserted.group(1)) + 1) // 2}"
    if f"No output asserted in {frames} frames" not in text:
        return None, "the bounded run did not finish"
    text = run_abc_commands(folder, f"{kind}.pdr", f"{prepare}; pdr -T {PDR_TIMEOUT_S}")
    if "Property proved" in text:
        return True, "PDR also proves it for every depth"
    if re.search(r"was asserted in frame (\d+)", text):
        return False, "PDR finds a difference beyond the bound"
    return True, "PDR did not close, so it stays a bounded proof"


def run_abc_commands(folder, name, commands):
    log_path = os.path.join(folder, f"{name}.log")
    with open(log_path, "w") as log:
        subprocess.run(["yosys-abc", "-c", commands], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    return open(log_path).read()


def run_pair(check, kind, folder):
    """Prove the design against one variant; return (True when proved, False on a counterexample, note)."""
    if check.get("engine") == "abc":
        return run_abc(check, kind, folder)
    return run_sat(check, kind, folder)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "equiv_mutants"))
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    failed = 0
    for check in CHECKS:
        if arguments.names and check["name"] not in arguments.names:
            continue
        folder = os.path.join(os.path.abspath(arguments.out), check["name"])
        os.makedirs(folder, exist_ok=True)
        print(f"{check['name']}: {check['mutant']}", flush=True)
        proved, note = run_pair(check, "equivalent", folder)
        print(f"  mutant: {'no difference' if proved else 'NOT proved'} within {check['depth']} cycles of reset"
              f"{'; ' + note if note else ''} ({folder})", flush=True)
        caught, note = run_pair(check, "control", folder)
        print(f"  control change: {'counterexample found' if caught is False else 'NO counterexample'}"
              f"{'; ' + note if note else ''} ({folder})", flush=True)
        if proved is not True or caught is not False:
            failed += 1
    if failed:
        print(f"EQUIV FAIL: {failed} checks")
        return 1
    print("EQUIV PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
