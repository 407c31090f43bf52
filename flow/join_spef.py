#!/usr/bin/env python3
"""Joined parasitics of the assembled block."""

import argparse
import re
import sys
import time
from pathlib import Path

# units in farads, ohms and seconds, as OpenSTA reads them
CAP_UNITS = {"PF": 1e-12, "FF": 1e-15}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}
TIME_UNITS = {"NS": 1e-9, "PS": 1e-12}
INDUCTANCE_UNITS = {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}

HEADER_KEYWORDS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                   "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")

# sections that a joined file cannot carry over
UNSUPPORTED = {"*R_NET": "reduced nets", "*D_PNET": "physical nets", "*R_PNET": "physical nets",
               "*DEFINE": "hierarchical references", "*PDEFINE": "hierarchical references",
               "*PHYSICAL_PORTS": "physical ports", "*INDUC": "inductances"}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')


class SpefError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def split_node(token, delimiter):
    """Prefix and suffix of a node at its last unescaped delimiter; no delimiter gives a port."""
    position = token.rfind(delimiter)
    while position > 0:
        backslashes = 0
        while position - 1 - backslashes >= 0 and token[position - 1 - backslashes] == "\\":
            backslashes += 1
        if backslashes % 2 == 0:
            return token[:position], token[position + 1:]
        position = token.rfind(delimiter, 0, position)
    return token, None


def parse_value(text, where):
    try:
        return tuple(float(part) for part in text.split(":"))
    except ValueError:
        raise SpefError(f"{where}: '{text}' is not a value") from None


def format_value(values):
    return ":".join(f"{value:.8g}" for value in values)


def add_values(first, second, where):
    if len(first) != len(second):
        raise SpefError(f"{where}: a single value and a triple cannot be added")
    return tuple(a + b for a, b in zip(first, second))


def scale_text(text, scale, where):
    if scale == 1.0:
        return text
    return format_value(tuple(value * scale for value in parse_value(text, where)))


class Net:
    """One *D_NET as read: name token, total, connections, capacitors and resistors."""

    def __init__(self, name, total, line):
        self.name = name
        self.total = total
        self.line = line
        self.has_conn = False
        self.ports = []
        self.pins = []
        self.coordinates = []
        self.caps = []
        self.resistors = []


def read_nets(spef):
    """D_NET sections of one file, one at a time."""
    net = None
    mode = None
    for number, tokens in spef.lines(spef.body_start):
        where = f"{spef.path}:{number}"
        keyword = tokens[0]
        if keyword in UNSUPPORTED:
            raise SpefError(f"{where}: {keyword} ({UNSUPPORTED[keyword]}) cannot be joined")
        if keyword == "*D_NET":
            if net is not None:
                raise SpefError(f"{where}: *D_NET before the *END of {net.name}")
            if len(tokens) != 3:
                raise SpefError(f"{where}: *D_NET needs a name and a total capacitance")
            net = Net(tokens[1], tokens[2], number)
            mode = None
            continue
        if net is None:
            raise SpefError(f"{where}: '{keyword}' outside a *D_NET")
        if keyword == "*END":
            yield net
            net = None
            continue
        if keyword in ("*CONN", "*CAP", "*RES"):
            mode = keyword
            net.has_conn |= keyword == "*CONN"
            continue
        if mode == "*CONN" and (keyword in ("*P", "*I") and len(tokens) >= 3 or keyword == "*N" and len(tokens) >= 2):
            {"*P": net.ports, "*I": net.pins, "*N": net.coordinates}[keyword].append((tokens, number))
        elif mode == "*CAP" and len(tokens) in (3, 4) and tokens[0].isdigit():
            net.caps.append((tokens[1:], number))
        elif mode == "*RES" and len(tokens) == 4 and tokens[0].isdigit():
            net.resistors.append((tokens[1:], number))
        else:
            raise SpefError(f"{where}: '{' '.join(tokens)}' is not understood in {mode or 'a *D_NET'}")
    if net is not None:
        raise SpefError(f"{spef.path}: {net.name} has no *END")


class Spef:
    """Header, name map and ports of one file; its nets are read again when needed."""

    def __init__(self, path):
        self.path = Path(path)
        self.header = {}
        self.name_map = {}
        self.ports = {}
        self.port_lines = []
        self.power_lines = []
        self.body_start = None
        self.read_head()

    def lines(self, start=1):
        comment = False
        with open(self.path, encoding="ascii", errors="strict") as stream:
            for number, line in enumerate(stream, 1):
                if number < start:
                    continue
                if comment or "/*" in line:
                    kept = []
                    rest = line
                    while rest:
                        if comment:
                            end = rest.find("*/")
                            if end < 0:
                                rest = ""
                            else:
                                comment = False
                                rest = rest[end + 2:]
                        else:
                            opening = rest.find("/*")
                            if opening < 0:
                                kept.append(rest)
                                rest = ""
                            else:
                                kept.append(rest[:opening])
                                comment = True
                                rest = rest[opening + 2:]
                    line = " ".join(kept)
                if "//" in line:
                    line = line[:line.find("//")]
                tokens = TOKEN.findall(line) if '"' in line else line.split()
                if tokens:
                    yield number, tokens
        if comment:
            raise SpefError(f"{self.path}: unterminated comment")

    def read_head(self):
        section = "header"
        for number, tokens in self.lines():
            where = f"{self.path}:{number}"
            keyword = tokens[0]
            if keyword in HEADER_KEYWORDS:
                if section != "header":
                    raise SpefError(f"{where}: {keyword} after the header")
                self.header[keyword] = tokens[1:]
            elif keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
            elif keyword in ("*POWER_NETS", "*GROUND_NETS"):
                section = keyword
                self.power_lines.append(tokens)
            elif keyword in UNSUPPORTED:
                raise SpefError(f"{where}: {keyword} ({UNSUPPORTED[keyword]}) cannot be joined")
            elif keyword == "*D_NET":
                self.body_start = number
                break
            elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+", keyword) and len(tokens) == 2:
                index = int(keyword[1:])
                if index in self.name_map:
                    raise SpefError(f"{where}: name map index {keyword} given twice")
                self.name_map[index] = tokens[1]
            elif section == "*PORTS" and len(tokens) >= 2 and not keyword.startswith("*"):
                self.ports[unescape(self.resolve(keyword, where))] = keyword
                self.port_lines.append(tokens)
            elif section in ("*POWER_NETS", "*GROUND_NETS") and not keyword.startswith("*"):
                self.power_lines[-1] = self.power_lines[-1] + tokens
            else:
                raise SpefError(f"{where}: '{keyword}' is not a section or entry that can be read here")
        missing = [keyword for keyword in HEADER_KEYWORDS[:-1] if keyword not in self.header]
        if missing:
            raise SpefError(f"{self.path}: header lacks {', '.join(missing)}")
        self.design = self.header["*DESIGN"][0].strip('"')
        self.divider = self.single_character("*DIVIDER")
        self.delimiter = self.single_character("*DELIMITER")
        self.bus = "".join(self.header["*BUS_DELIMITER"])
        self.time_unit = self.unit("*T_UNIT", TIME_UNITS)
        self.cap_unit = self.unit("*C_UNIT", CAP_UNITS)
        self.res_unit = self.unit("*R_UNIT", RES_UNITS)
        if "*L_UNIT" in self.header:
            self.unit("*L_UNIT", INDUCTANCE_UNITS)

    def single_character(self, keyword):
        value = self.header[keyword]
        if len(value) != 1 or len(value[0]) != 1:
            raise SpefError(f"{self.path}: {keyword} must be one character, not '{' '.join(value)}'")
        return value[0]

    def unit(self, keyword, units):
        value = self.header[keyword]
        if len(value) != 2 or value[1].upper() not in units:
            raise SpefError(f"{self.path}: {keyword} '{' '.join(value)}' is not a unit that can be converted"
                            f" ({', '.join(units)})")
        try:
            return float(value[0]) * units[value[1].upper()]
        except ValueError:
            raise SpefError(f"{self.path}: {keyword} '{' '.join(value)}' has no number") from None

    def nets(self):
        if self.body_start is None:
            return iter(())
        return read_nets(self)

    def resolve(self, token, where):
        if token.startswith("*") and token[1:].isdigit():
            name = self.name_map.get(int(token[1:]))
            if name is None:
                raise SpefError(f"{where}: {token} is not in the name map")
            return name
        return token


class Partition:
    """One partition file: its ports and the nets that cross its edge."""

    def __init__(self, spef):
        self.spef = spef
        self.port_nets = {}
        self.net_of_port = {}
        port_names = set(spef.ports)
        print(f"join_spef: reading {spef.path} ({spef.design})", flush=True)
        for net in spef.nets():
            where = f"{spef.path}:{net.line}"
            if not net.has_conn:
                raise SpefError(f"{where}: {net.name} has no *CONN, so its partition edge is unknown")
            name = unescape(spef.resolve(net.name, where))
            if not net.ports:
                if name in port_names:
                    raise SpefError(f"{where}: {name} is named as a port but has no *P connection")
                continue
            for tokens, number in net.ports:
                port = unescape(spef.resolve(tokens[1], f"{spef.path}:{number}"))
                if port not in port_names:
                    raise SpefError(f"{spef.path}:{number}: *P {port} is not in *PORTS")
                self.net_of_port[port] = net
            net.node_ids = node_ids(net, net.name, spef)
            self.port_nets[net.name] = net


def node_ids(net, net_token, spef):
    """Highest internal node number of a net, from its capacitors, resistors and coordinates."""
    highest = 0
    nodes = [tokens[:-1] for tokens, _ in net.caps] + [tokens[:-1] for tokens, _ in net.resistors] \
        + [[tokens[1]] for tokens, _ in net.coordinates]
    for group in nodes:
        for node in group:
            prefix, suffix = split_node(node, spef.delimiter)
            if suffix is not None and suffix.isdigit() and prefix == net_token:
                highest = max(highest, int(suffix))
    return highest


class Joiner:
    def __init__(self, top_path, instances, connected=None):
        # connected: the (instance, pin) pairs that the top's layout wires, or None. With it, a partition port
        # that the top leaves unconnected keeps its net inside the partition instead of stopping the join.
        self.connected = connected
        self.open_ports = set()
        self.open_nets = {}
        self.top = Spef(top_path)
        self.files = {}
        self.instances = []
        for instance, path in instances:
            path = Path(path)
            if path not in self.files:
                self.files[path] = Partition(Spef(path))
            self.instances.append((instance, self.files[path]))
        self.check_conventions()
        self.plan_names()
        self.plan_joins()

    def check_conventions(self):
        for partition in self.files.values():
            spef = partition.spef
            for keyword, mine, theirs in (("*DIVIDER", spef.divider, self.top.divider),
                                          ("*DELIMITER", spef.delimiter, self.top.delimiter),
                                          ("*BUS_DELIMITER", spef.bus, self.top.bus)):
                if mine != theirs:
                    raise SpefError(f"{spef.path}: {keyword} '{mine}' differs from the top's '{theirs}'")
            partition.cap_scale = spef.cap_unit / self.top.cap_unit
            partition.res_scale = spef.res_unit / self.top.res_unit
            partition.time_scale = spef.time_unit / self.top.time_unit

    def plan_names(self):
        """Name map offsets, so that each partition copy keeps its own indices."""
        offset = max(self.top.name_map, default=0)
        self.offsets = {}
        for instance, partition in self.instances:
            self.offsets[instance] = offset
            offset += max(partition.spef.name_map, default=0)

    def plan_joins(self):
        """Top nets that reach a partition pin, and the node numbers of their joined networks."""
        by_name = {unescape(instance): (instance, partition) for instance, partition in self.instances}
        self.instance_names = {name: instance for name, (instance, _) in by_name.items()}
        designs = {partition.spef.design for _, partition in self.instances}
        top = self.top
        self.top_nets = {}
        self.joins = {}
        self.attached = {}
        seen = set()
        print(f"join_spef: reading {top.path} ({top.design})", flush=True)
        for net in top.nets():
            where = f"{top.path}:{net.line}"
            if not net.has_conn:
                raise SpefError(f"{where}: {net.name} has no *CONN, so its partition pins are unknown")
            edge_pins = []
            kept_pins = []
            for tokens, number in net.pins:
                prefix, pin = split_node(tokens[1], top.delimiter)
                instance_name = unescape(top.resolve(prefix, f"{top.path}:{number}"))
                cell = tokens[tokens.index("*D") + 1] if "*D" in tokens[:-1] else None
                if instance_name in by_name:
                    instance, partition = by_name[instance_name]
                    if cell is not None and cell != partition.spef.design:
                        raise SpefError(f"{top.path}:{number}: {instance_name} is a {cell}, but its file is"
                                        f" {partition.spef.design}")
                    if unescape(pin) not in partition.spef.ports:
                        raise SpefError(f"{top.path}:{number}: {instance_name}{top.delimiter}{pin} is not a port"
                                        f" of {partition.spef.path}")
                    edge_pins.append((instance, partition, unescape(pin), number))
                    seen.add(instance)
                elif cell in designs:
                    raise SpefError(f"{top.path}:{number}: {instance_name} is a {cell}, but no file is given for it")
                else:
                    kept_pins.append((tokens, number))
            if not edge_pins:
                continue
            net.kept_pins = kept_pins
            net.edge_pins = edge_pins
            net.top_highest = node_ids(net, net.name, top)
            highest = net.top_highest
            net.parts = []
            for instance, partition, pin, number in edge_pins:
                inner = partition.net_of_port.get(pin)
                if inner is None:
                    continue
                key = (instance, inner.name)
                if key in self.attached:
                    if self.attached[key][0] is not net:
                        raise SpefError(f"{partition.spef.path}: {inner.name} of {instance} joins two top nets,"
                                        f" {self.attached[key][0].name} and {net.name}")
                    continue
                self.attached[key] = (net, highest)
                net.parts.append((instance, partition, inner))
                highest += inner.node_ids
            for instance, partition, pin, number in edge_pins:
                highest += 1
                self.joins[(instance, pin)] = (net, highest)
            self.top_nets[net.name] = net
        missing = [instance for instance, _ in self.instances if instance not in seen]
        if missing:
            raise SpefError(f"{top.path}: no top net reaches {', '.join(missing)}")
        for instance, partition in self.instances:
            self.open_nets[instance] = {}
            for port, inner in partition.net_of_port.items():
                if (instance, port) in self.joins:
                    continue
                if self.connected is not None and (unescape(instance), port) not in self.connected:
                    self.open_ports.add((instance, port))
                    self.open_nets[instance][inner.name] = port
                    continue
                raise SpefError(f"{partition.spef.path}: port {port} of {instance} has no matching top pin"
                                f" in {top.path}")

    # node names of the joined file

    def top_node(self, token, where):
        prefix, suffix = split_node(token, self.top.delimiter)
        if suffix is None:
            return token
        if prefix in self.top_nets and suffix.isdigit() and int(suffix) > self.top_nets[prefix].top_highest:
            raise SpefError(f"{where}: node {token} lies beyond its net's own nodes")
        instance = self.instance_names.get(unescape(self.top.resolve(prefix, where)))
        if instance is not None:
            return self.join_node((instance, unescape(suffix)), where)
        return token

    def join_node(self, key, where):
        join = self.joins.get(key)
        if join is None:
            raise SpefError(f"{where}: {key[0]}{self.top.delimiter}{key[1]} has no joined net")
        net, number = join
        return f"{net.name}{self.top.delimiter}{number}"

    def partition_name(self, instance, token):
        if token.startswith("*") and token[1:].isdigit():
            return f"*{int(token[1:]) + self.offsets[instance]}"
        return f"{escape(instance)}{self.top.divider}{token}"

    def partition_node(self, instance, partition, token, where):
        prefix, suffix = split_node(token, partition.spef.delimiter)
        if suffix is None:
            port = unescape(partition.spef.resolve(token, where))
            if (instance, port) in self.open_ports:
                # an open port becomes one more node of its own net inside the partition
                inner = partition.net_of_port[port]
                return f"{self.partition_name(instance, inner.name)}{self.top.delimiter}{inner.node_ids + 1}"
            return self.join_node((instance, port), where)
        inner = partition.port_nets.get(prefix)
        if inner is not None and suffix.isdigit() and prefix not in self.open_nets[instance]:
            if int(suffix) > inner.node_ids:
                raise SpefError(f"{where}: node {token} lies beyond its net's own nodes")
            net, offset = self.attached[(instance, prefix)]
            return f"{net.name}{self.top.delimiter}{int(suffix) + offset}"
        return f"{self.partition_name(instance, prefix)}{self.top.delimiter}{suffix}"

    def partition_pin(self, instance, partition, tokens, where):
        """A *I entry of a partition with its node renamed and its load and slew in the top's units."""
        out = ["*I", self.partition_node(instance, partition, tokens[1], where)]
        position = 2
        while position < len(tokens):
            token = tokens[position]
            out.append(token)
            if token == "*L":
                out.append(scale_text(tokens[position + 1], partition.cap_scale, where))
                position += 2
            elif token == "*S":
                out += [scale_text(text, partition.time_scale, where) for text in tokens[position + 1:position + 3]]
                position += 3
            else:
                position += 1
        return out

    # writing

    def write(self, out_path):
        top = self.top
        out_path = Path(out_path)
        out_path.parent.mkdir(parents=True, exist_ok=True)
        temporary = out_path.with_name(out_path.name + ".partial")
        self.counts = {"top": 0, "joined": 0, "partition": 0}
        try:
            with open(temporary, "w", encoding="ascii") as out:
                self.write_head(out)
                print("join_spef: writing the top's nets", flush=True)
                for net in top.nets():
                    if net.name in self.top_nets:
                        self.write_joined(out, self.top_nets[net.name])
                        self.counts["joined"] += 1
                    else:
                        self.write_top(out, net)
                        self.counts["top"] += 1
                for instance, partition in self.instances:
                    print(f"join_spef: writing {instance} ({partition.spef.design})", flush=True)
                    for net in partition.spef.nets():
                        if net.name not in partition.port_nets or net.name in self.open_nets[instance]:
                            self.write_partition(out, instance, partition, net)
                            self.counts["partition"] += 1
        except BaseException:
            temporary.unlink(missing_ok=True)
            raise
        temporary.replace(out_path)

    def write_head(self, out):
        top = self.top
        out.write(f"*SPEF {' '.join(top.header['*SPEF'])}\n")
        out.write(f'*DESIGN "{top.design}"\n')
        out.write(f'*DATE "{time.strftime("%a %b %d %H:%M:%S %Y")}"\n')
        out.write(f"*VENDOR {' '.join(top.header['*VENDOR'])}\n")
        out.write('*PROGRAM "join_spef.py"\n')

        # keep the top's conventions and units, in the order that the standard gives
        for keyword in HEADER_KEYWORDS[5:]:
            if keyword in top.header:
                out.write(f"{keyword} {' '.join(top.header[keyword])}\n")
        out.write(f"// top {top.path}\n")
        for instance, partition in self.instances:
            out.write(f"// {instance} {partition.spef.path}\n")

        out.write("\n*NAME_MAP\n")
        for index in sorted(top.name_map):
            out.write(f"*{index} {top.name_map[index]}\n")
        for instance, partition in self.instances:
            for index in sorted(partition.spef.name_map):
                if f"*{index}" not in partition.port_nets or f"*{index}" in self.open_nets[instance]:
                    out.write(f"*{index + self.offsets[instance]} "
                              f"{escape(instance)}{top.divider}{partition.spef.name_map[index]}\n")
        for tokens in top.power_lines:
            out.write(" ".join(tokens) + "\n")
        out.write("\n*PORTS\n")
        for tokens in top.port_lines:
            out.write(" ".join(tokens) + "\n")

    def write_net(self, out, name, total, connections, coordinates, ground, coupling, resistors):
        out.write(f"\n*D_NET {name} {total}\n*CONN\n")
        for tokens in connections + coordinates:
            out.write(" ".join(tokens) + "\n")
        out.write("*CAP\n")
        number = 0
        for node, value in ground:
            number += 1
            out.write(f"{number} {node} {value}\n")
        for first, second, value in coupling:
            number += 1
            out.write(f"{number} {first} {second} {value}\n")
        out.write("*RES\n")
        for number, (first, second, value) in enumerate(resistors, 1):
            out.write(f"{number} {first} {second} {value}\n")
        out.write("*END\n")

    def write_top(self, out, net):
        top = self.top
        path = top.path
        caps = [[self.top_node(node, f"{path}:{number}") for node in tokens[:-1]] + [tokens[-1]]
                for tokens, number in net.caps]
        self.write_net(out, net.name, net.total, [tokens for tokens, _ in net.ports + net.pins],
                       [tokens for tokens, _ in net.coordinates],
                       [tuple(entry) for entry in caps if len(entry) == 2],
                       [tuple(entry) for entry in caps if len(entry) == 3],
                       [(self.top_node(tokens[0], f"{path}:{number}"), self.top_node(tokens[1], f"{path}:{number}"),
                         tokens[2]) for tokens, number in net.resistors])

    def write_joined(self, out, net):
        top = self.top
        path = top.path
        where = f"{path}:{net.line}"
        total = parse_value(net.total, where)
        connections = [tokens for tokens, _ in net.ports] + [tokens for tokens, _ in net.kept_pins]
        coordinates = [[tokens[0], self.top_node(tokens[1], f"{path}:{number}")] + tokens[2:]
                       for tokens, number in net.coordinates]
        ground = {}
        coupling = []
        resistors = []

        # add the top's own network, its partition pins turned into join nodes
        for tokens, number in net.caps:
            nodes = [self.top_node(node, f"{path}:{number}") for node in tokens[:-1]]
            if len(nodes) == 1:
                value = parse_value(tokens[-1], f"{path}:{number}")
                ground[nodes[0]] = add_values(ground[nodes[0]], value, where) if nodes[0] in ground else value
            else:
                coupling.append((nodes[0], nodes[1], tokens[-1]))
        for tokens, number in net.resistors:
            resistors.append((self.top_node(tokens[0], f"{path}:{number}"),
                              self.top_node(tokens[1], f"{path}:{number}"), tokens[2]))

        # add each partition's network behind its port
        for instance, partition, inner in net.parts:
            inner_path = partition.spef.path
            where = f"{inner_path}:{inner.line}"
            scaled = tuple(value * partition.cap_scale for value in parse_value(inner.total, where))
            total = add_values(total, scaled, where)
            connections += [self.partition_pin(instance, partition, tokens, f"{inner_path}:{number}")
                            for tokens, number in inner.pins]
            coordinates += [[tokens[0], self.partition_node(instance, partition, tokens[1], f"{inner_path}:{number}")]
                            + tokens[2:] for tokens, number in inner.coordinates]
            for tokens, number in inner.caps:
                where = f"{inner_path}:{number}"
                nodes = [self.partition_node(instance, partition, node, where) for node in tokens[:-1]]
                value = tuple(value * partition.cap_scale for value in parse_value(tokens[-1], where))
                if len(nodes) == 1:
                    ground[nodes[0]] = add_values(ground[nodes[0]], value, where) if nodes[0] in ground else value
                else:
                    coupling.append((nodes[0], nodes[1], format_value(value)))
            for tokens, number in inner.resistors:
                where = f"{inner_path}:{number}"
                resistors.append((self.partition_node(instance, partition, tokens[0], where),
                                  self.partition_node(instance, partition, tokens[1], where),
                                  scale_text(tokens[2], partition.res_scale, where)))

        self.write_net(out, net.name, format_value(total), connections, coordinates,
                       [(node, format_value(value)) for node, value in ground.items()], coupling, resistors)

    def write_partition(self, out, instance, partition, net):
        path = partition.spef.path
        rename = self.partition_node
        caps = [[rename(instance, partition, node, f"{path}:{number}") for node in tokens[:-1]]
                + [scale_text(tokens[-1], partition.cap_scale, f"{path}:{number}")] for tokens, number in net.caps]
        self.write_net(out, self.partition_name(instance, net.name),
                       scale_text(net.total, partition.cap_scale, f"{path}:{net.line}"),
                       [self.partition_pin(instance, partition, tokens, f"{path}:{number}")
                        for tokens, number in net.pins],
                       [[tokens[0], rename(instance, partition, tokens[1], f"{path}:{number}")] + tokens[2:]
                        for tokens, number in net.coordinates],
                       [tuple(entry) for entry in caps if len(entry) == 2],
                       [tuple(entry) for entry in caps if len(entry) == 3],
                       [(rename(instance, partition, tokens[0], f"{path}:{number}"),
                         rename(instance, partition, tokens[1], f"{path}:{number}"),
                         scale_text(tokens[2], partition.res_scale, f"{path}:{number}"))
                        for tokens, number in net.resistors])


def read_def_pins(path):
    """The (instance, pin) pairs, unescaped, of the DEF's nets that join two connections or more (a net whose only
    connection is one partition pin, as the top's netlist keeps for an unused output, joins nothing)."""
    pairs = set()
    in_nets = False
    statement = ""
    with open(path, encoding="ascii", errors="replace") as stream:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return pairs
            statement += line
            if ";" not in line:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
            statement = ""
            if len(connections) >= 2:
                pairs.update((unescape(instance), unescape(pin)) for instance, pin in connections if instance != "PIN")
    raise SpefError(f"{path}: no complete NETS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, type=Path, help="the top's SPEF")
    parser.add_argument("--out", required=True, type=Path, help="joined SPEF")
    parser.add_argument("--top-def", type=Path, help="the top's DEF: a partition pin that none of its nets"
                        " reaches is taken as open, and its partition net is kept whole")
    parser.add_argument("instances", nargs="+", metavar="INSTANCE=SPEF", help="a partition instance and its SPEF")
    args = parser.parse_args()

    instances = []
    for pair in args.instances:
        instance, _, path = pair.partition("=")
        if not instance or not path:
            parser.error(f"'{pair}' is not INSTANCE=SPEF")
        if instance in [name for name, _ in instances]:
            parser.error(f"{instance} is given twice")
        instances.append((instance, path))

    # drop an earlier result first, so that a failed run leaves none behind
    try:
        args.out.unlink(missing_ok=True)
        connected = read_def_pins(args.top_def) if args.top_def else None
        joiner = Joiner(args.top, instances, connected)
        joiner.write(args.out)
    except (SpefError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"join_spef: FAIL: {error}")

    # report the pins whose port has no net inside its partition, where the top's wire ends at the join node
    open_pins = [f"{instance}/{pin}" for instance, pin in joiner.joins
                 if pin not in dict(joiner.instances)[instance].net_of_port]
    if open_pins:
        print(f"join_spef: {len(open_pins)} partition pins have no partition net: {' '.join(open_pins[:10])}")
    if joiner.open_ports:
        names = sorted(f"{instance}/{port}" for instance, port in joiner.open_ports)
        print(f"join_spef: {len(names)} partition ports that the top's DEF leaves unconnected keep their partition"
              f" nets: {' '.join(names[:10])}")
    print(f"join_spef: {joiner.counts['joined']} top nets joined at {len(joiner.joins)} partition pins,"
          f" {joiner.counts['top']} top nets and {joiner.counts['partition']} partition nets kept; wrote {args.out}")


if __name__ == "__main__":
    main()
