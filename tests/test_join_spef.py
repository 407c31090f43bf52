#!/usr/bin/env python3
"""Joined parasitics of a top and one partition."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
JOINER = HERE.parent / "flow/join_spef.py"
CASE = HERE / "cases/join_spef_edge"

# Expected figures of the case, in the top's units (fF, ohm). The partition is written in pF and kohm.
CLOCK_TOTAL_FF = 12.5 + 1.2
CLOCK_CHAIN_OHM = 30 + 40 + 25 + 10 + 20
CLOCK_JOIN_FF = 1.5 + 0.2
MASK_TOTAL_FF = 7.0 + 1.7
MASK_CHAIN_OHM = 15 + 25 + 5 + 20 + 35 + 10
MASK_JOIN_FF = 0.5 + 0.3
INNER_CLOCK_FF = 0.8
INNER_CLOCK_OHM = (12, 18)

failures = []


def check(condition, text):
    print(f"test_join_spef: {'ok  ' if condition else 'FAIL'} {text}", flush=True)
    if not condition:
        failures.append(text)


def near(value, expected):
    return abs(value - expected) <= 1e-6 * max(1.0, abs(expected))


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Nets of a joined file, every name resolved through its name map and unescaped."""
    names = {}
    header = {}
    nets = {}
    net = None
    section = None
    for line in path.read_text().splitlines():
        tokens = line.split("//")[0].split()
        if not tokens:
            continue
        if tokens[0] in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
            section = tokens[0]
        elif tokens[0] in ("*C_UNIT", "*R_UNIT"):
            header[tokens[0]] = " ".join(tokens[1:])
        elif tokens[0] == "*D_NET":
            net = {"total": float(tokens[2]), "conn": [], "ground": {}, "coupling": [], "res": []}
            nets[resolve(names, tokens[1])] = net
        elif tokens[0] == "*END":
            net = None
        elif section == "*NAME_MAP":
            names[tokens[0]] = tokens[1]
        elif net is not None and section == "*CONN":
            net["conn"].append((tokens[0], resolve(names, tokens[1])))
        elif net is not None and section == "*CAP" and len(tokens) == 3:
            node = resolve(names, tokens[1])
            net["ground"][node] = net["ground"].get(node, 0.0) + float(tokens[2])
        elif net is not None and section == "*CAP":
            net["coupling"].append((resolve(names, tokens[1]), resolve(names, tokens[2]), float(tokens[3])))
        elif net is not None and section == "*RES":
            net["res"].append((resolve(names, tokens[1]), resolve(names, tokens[2]), float(tokens[3])))
    return header, nets


def resolve(names, token):
    prefix, colon, suffix = token.rpartition(":")
    if not colon:
        prefix, suffix = token, None
    name = unescape(names.get(prefix, prefix))
    return name if suffix is None else f"{name}:{suffix}"


def chain(net, start, end):
    """Resistance and nodes of the resistor path between two nodes of a tree."""
    links = {}
    for first, second, ohms in net["res"]:
        links.setdefault(first, []).append((second, ohms))
        links.setdefault(second, []).append((first, ohms))
    paths = {start: (0.0, [start])}
    pending = [start]
    while pending:
        node = pending.pop()
        for other, ohms in links.get(node, []):
            if other not in paths:
                paths[other] = (paths[node][0] + ohms, paths[node][1] + [other])
                pending.append(other)
    return paths.get(end, (None, []))


def join(top, partition, out, top_def=None):
    extra = ["--top-def", str(top_def)] if top_def else []
    return subprocess.run([sys.executable, str(JOINER), "--top", str(top), "--out", str(out), *extra,
                           f"u_zs0={partition}"], capture_output=True, text=True)


def check_edge_net(nets, name, driver, load, total, ohms, join_ff, partition_port):
    net = nets.get(name)
    check(net is not None, f"{name} is one net in the joined file")
    if net is None:
        return
    check(near(net["total"], total), f"{name} total {net['total']:.4g} fF, expected {total:.4g} (top + partition)")
    caps = sum(net["ground"].values()) + sum(value for _, _, value in net["coupling"])
    check(near(caps, total), f"{name} capacitors add up to {caps:.4g} fF, its total")
    resistance, nodes = chain(net, driver, load)
    check(resistance is not None and near(resistance, ohms),
          f"{name} resistor chain {driver} to {load}: {resistance} ohm, expected {ohms}")
    inner = nodes[1:-1]
    check(bool(inner) and all(node.startswith(f"{name}:") for node in inner),
          f"{name} chain runs through its own nodes only: {' '.join(inner)}")
    joins = [node for node in inner if net["ground"].get(node) is not None and near(net["ground"][node], join_ff)]
    check(len(joins) == 1, f"{name} has one join node holding both sides' pin capacitance ({join_ff:.4g} fF)")
    check(all(kind != "*P" for kind, _ in net["conn"]), f"{name} keeps no partition port in *CONN")
    check(f"u_zs0:{partition_port}" not in {node for _, node in net["conn"]},
          f"{name} keeps no u_zs0:{partition_port} pin in *CONN")


def run_checks(case):
    with tempfile.TemporaryDirectory() as scratch:
        out = Path(scratch) / "joined.spef"
        result = join(case / "kite_zc.spef", case / "kite_zs.spef", out)
        print(result.stdout, end="")
        check(result.returncode == 0, f"joiner exits 0 on {case} ({result.stderr.strip()})")
        if result.returncode != 0:
            return
        header, nets = read_spef(out)

    # check the units and the names
    check(header.get("*C_UNIT") == "1 FF" and header.get("*R_UNIT") == "1 OHM", "the top's units are kept")
    nodes = [node for net in nets.values() for _, node in net["conn"]] \
        + [node for net in nets.values() for node in net["ground"]] \
        + [node for net in nets.values() for entry in net["coupling"] + net["res"] for node in entry[:2]]
    check(nodes and not [node for node in nodes if node.startswith("u_zs0:")],
          "no pin of the partition instance itself is left")
    check(set(nets) == {"clk", "clk_zs0", "zs0_res_mask[0]", "res_out", "u_zs0/u_clock.clk_g", "u_zs0/res_q"},
          f"nets are the top's and the partition's under u_zs0/: {' '.join(sorted(nets))}")

    # check the two edge nets
    check_edge_net(nets, "clk_zs0", "u_clkroot:Y", "u_zs0/u_clkbuf:A", CLOCK_TOTAL_FF, CLOCK_CHAIN_OHM,
                   CLOCK_JOIN_FF, "clk")
    check_edge_net(nets, "zs0_res_mask[0]", "u_zs0/u_outbuf:Y", "res_q_reg:D", MASK_TOTAL_FF, MASK_CHAIN_OHM,
                   MASK_JOIN_FF, "res_mask[0]")

    # check a partition net kept whole, in the top's units
    inner = nets.get("u_zs0/u_clock.clk_g", {"total": 0.0, "res": [], "conn": []})
    check(near(inner["total"], INNER_CLOCK_FF), f"u_zs0/u_clock.clk_g total {inner['total']:.4g} fF")
    check(sorted(ohms for _, _, ohms in inner["res"]) == sorted(INNER_CLOCK_OHM),
          f"u_zs0/u_clock.clk_g resistors {sorted(ohms for _, _, ohms in inner['res'])} ohm")
    check({node for _, node in inner["conn"]} == {"u_zs0/u_clkbuf:Y", "u_zs0/u_read.res_q_reg[0]:CLK"},
          "u_zs0/u_clock.clk_g pins take the instance path")

    # check that each coupling capacitor is seen from both of its nets
    coupling = [(owner, first, second, value) for owner, net in nets.items() for first, second, value in net["coupling"]]
    owner_of = {}
    for owner, net in nets.items():
        for first, second, _ in net["res"]:
            owner_of.setdefault(first, owner)
            owner_of.setdefault(second, owner)
        for node in net["ground"]:
            owner_of.setdefault(node, owner)
    unmatched = [entry for entry in coupling
                 if not any(near(entry[3], other[3]) and (entry[1], entry[2]) == (other[2], other[1])
                            and other[0] == owner_of.get(entry[2]) for other in coupling)]
    check(len(coupling) == 8 and not unmatched,
          f"{len(coupling)} coupling capacitor entries, each matched in its other net"
          + (f" (unmatched {unmatched})" if unmatched else ""))


def run_refusals(case):
    """The joiner must stop, with a message, on inputs that it cannot join."""
    top = (case / "kite_zc.spef").read_text()
    partition = (case / "kite_zs.spef").read_text()
    clock_net = re.search(r"\*D_NET \*2 .*?\*END\n", top, re.S).group(0)
    refusals = [
        ("an unknown section", top, partition.replace("*CAP\n1 *3:1", "*CAPS\n1 *3:1"), "is not understood"),
        ("a reduced net", top, partition + "\n*R_NET *4 0.0009\n*END\n", "*R_NET (reduced nets) cannot be joined"),
        ("a unit that cannot be converted", top, partition.replace("*C_UNIT 1 PF", "*C_UNIT 1 AF"),
         "is not a unit that can be converted"),
        ("a divider that differs", top, partition.replace("*DIVIDER /", "*DIVIDER ."), "*DIVIDER '.' differs"),
        ("a port with no matching top pin", top.replace(clock_net, "").replace("6 *3:2 *6:clk 1.0\n", ""), partition,
         "port clk of u_zs0 has no matching top pin"),
        ("a top pin that is no port", top, partition.replace("*P clk I", "*P clk2 I").replace("clk I\nres", "clk2 I\nres")
         .replace("1 clk 0.0002", "1 clk2 0.0002").replace("1 clk *1:1", "1 clk2 *1:1"), "is not a port of"),
        ("a name map index that is missing", top.replace("*7 res_q_reg\n", ""), partition, "is not in the name map"),
    ]
    with tempfile.TemporaryDirectory() as scratch:
        for text, top_text, partition_text, message in refusals:
            top_path = Path(scratch) / "kite_zc.spef"
            partition_path = Path(scratch) / "kite_zs.spef"
            out = Path(scratch) / "joined.spef"
            top_path.write_text(top_text)
            partition_path.write_text(partition_text)
            out.unlink(missing_ok=True)
            result = join(top_path, partition_path, out)
            check(result.returncode != 0 and message in result.stderr,
                  f"joiner refuses {text}: exit {result.returncode}, '{result.stderr.strip()}'")
            check(not out.exists(), f"no joined file is left after {text}")


def run_open_port(case):
    """A partition port that the top's DEF leaves unconnected keeps its partition net; one that the DEF wires and
    the top's parasitics lack still stops the join."""
    top = (case / "kite_zc.spef").read_text()
    partition = (case / "kite_zs.spef").read_text()
    clock_net = re.search(r"\*D_NET \*2 .*?\*END\n", top, re.S).group(0)
    top_open = top.replace(clock_net, "").replace("6 *3:2 *6:clk 1.0\n", "")
    open_def = ("NETS 2 ;\n- zs0_res_mask[0] ( u_zs0 res_mask[0] ) ( res_q_reg D ) ;\n"
                "- clk_zs0 ( u_zs0 clk ) ;\nEND NETS\n")
    wired_def = ("NETS 2 ;\n- zs0_res_mask[0] ( u_zs0 res_mask[0] ) ( res_q_reg D ) ;\n"
                 "- clk_zs0 ( u_clkroot Y )\n  ( u_zs0 clk ) + USE CLOCK ;\nEND NETS\n")
    with tempfile.TemporaryDirectory() as scratch:
        top_path = Path(scratch) / "kite_zc.spef"
        partition_path = Path(scratch) / "kite_zs.spef"
        def_path = Path(scratch) / "kite_zc.def"
        out = Path(scratch) / "joined.spef"
        top_path.write_text(top_open)
        partition_path.write_text(partition)
        def_path.write_text(open_def)
        result = join(top_path, partition_path, out, def_path)
        check(result.returncode == 0 and "u_zs0/clk" in result.stdout,
              f"joiner keeps the partition net of a port that the DEF leaves open: exit {result.returncode},"
              f" '{result.stderr.strip()}'")
        if result.returncode == 0:
            _, nets = read_spef(out)
            inner = nets.get("u_zs0/clk", {"total": 0.0, "res": [], "conn": [], "ground": {}})
            check(near(inner["total"], 1.2) and sorted(ohms for _, _, ohms in inner["res"]) == [10.0, 20.0],
                  f"u_zs0/clk is the partition's clock net whole: {inner['total']:.4g} fF,"
                  f" {sorted(ohms for _, _, ohms in inner['res'])} ohm")
            check("u_zs0/clk:2" in inner["ground"] and not any(
                node.startswith("u_zs0:") for net in nets.values() for node in net["ground"]),
                "the open port is a node of its own net, and no u_zs0: pin is left")
        def_path.write_text(wired_def)
        out.unlink(missing_ok=True)
        result = join(top_path, partition_path, out, def_path)
        check(result.returncode != 0 and "port clk of u_zs0 has no matching top pin" in result.stderr,
              f"joiner refuses a port that the DEF wires and the top's parasitics lack: exit {result.returncode}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", type=Path, default=CASE, help="folder with kite_zc.spef and kite_zs.spef")
    args = parser.parse_args()

    run_checks(args.case)
    run_refusals(args.case)
    run_open_port(args.case)
    if failures:
        print(f"test_join_spef: FAIL, {len(failures)} checks failed")
        sys.exit(1)
    print("test_join_spef: PASS")


if __name__ == "__main__":
    main()
