#!/usr/bin/env python3
"""Join the copies' sides of the column's edge-crossing nets to the column's SPEF.

Usage: flat_spef.py BLOCK_SPEF COLUMN_SPEF COLUMN_NETLIST OUT_SPEF

Flat timing reads the block's SPEF once for each copy (read_spef -path) and
the column's SPEF. A net that crosses a copy's edge is one net in the flat
netlist, but its wire is in two files: the column's part up to the copy's
pin, and the copy's port net from the pin to its loads or from its driver.
OpenSTA keeps one parasitic network a net, so the copy's part was lost: on
the clock a column buffer saw 7.2 fF where the views give 39.4 fF.

This script writes the column's SPEF again with every such net whole. For
each net of the column that meets a copy's port (from the column's netlist),
the copy's port net (the block's D_NET that holds *P PORT) is appended: its
pins under the copy's instance path, its internal nodes renumbered under the
column's net, its port node taken as the column's node at the copy's pin.
Coupling capacitance of the copy's part goes to ground at its local node, as
read_spef does by default. Nets that join two copies by abutment, which have
no wire in the column, get a D_NET of their own that joins both copies'
port nets at one node.

The script fails on a line that it cannot parse, on a column net whose
copy pin the netlist does not list, and on a copy port whose net it cannot
find in the block's SPEF.
"""
import re
import sys


def fail(message):
    sys.exit(f"flat_spef: {message}")


def read_spef(path, only_ports=False):
    """Header lines, name map (index -> name), and D_NET records.

    A record is a dict with the net token, the total capacitance, and the
    CONN, CAP and RES lines split into fields. With only_ports, nets that
    no *P connection names are parsed but not kept."""
    header = []
    name_map = {}
    nets = []
    in_header = True
    in_map = False
    net = None
    part = None
    with open(path) as spef:
        for number, raw in enumerate(spef, 1):
            line = raw.rstrip("\n")
            text = line.strip()
            if in_header and not text.startswith("*D_NET"):
                header.append(line)
                if text == "*NAME_MAP":
                    in_map = True
                elif in_map and text.startswith("*") and not re.match(r"\*\d", text):
                    in_map = False
                elif in_map and text:
                    match = re.fullmatch(r"\*(\d+)\s+(\S+)", text)
                    if not match:
                        fail(f"{path}:{number}: cannot parse the name map line '{text}'")
                    name_map[match.group(1)] = match.group(2)
                continue
            in_header = False
            # nets
            if not text:
                continue
            if text.startswith("*D_NET"):
                fields = text.split()
                if len(fields) != 3:
                    fail(f"{path}:{number}: cannot parse '{text}'")
                net = {"token": fields[1], "total": float(fields[2]), "conn": [], "cap": [], "res": []}
                part = None
                continue
            if net is None:
                fail(f"{path}:{number}: line outside a D_NET: '{text}'")
            if text in ("*CONN", "*CAP", "*RES"):
                part = text[1:].lower()
                if part == "cap" and only_ports and not any(f[0] == "*P" for f in net["conn"]):
                    net["skip"] = True
                continue
            if text == "*END":
                if not net.get("skip"):
                    nets.append(net)
                net = None
                part = None
                continue
            if part is None:
                fail(f"{path}:{number}: cannot parse '{text}'")
            fields = text.split()
            if net.get("skip"):
                if part == "cap" and len(fields) not in (3, 4) or part == "res" and len(fields) != 4:
                    fail(f"{path}:{number}: cannot parse '{text}'")
                continue
            if part == "conn":
                if fields[0] not in ("*I", "*P") or len(fields) < 3:
                    fail(f"{path}:{number}: cannot parse the connection '{text}'")
            elif part == "cap":
                if len(fields) not in (3, 4):
                    fail(f"{path}:{number}: cannot parse the capacitance '{text}'")
            elif part == "res":
                if len(fields) != 4:
                    fail(f"{path}:{number}: cannot parse the resistance '{text}'")
            net[part].append(fields)
    if net is not None:
        fail(f"{path}: the last D_NET has no *END")
    return header, name_map, nets


def resolve(token, name_map):
    """A name map index (*12) becomes its name; other names stay."""
    if token.startswith("*") and token[1:] in name_map:
        return name_map[token[1:]]
    return token


def split_node(node):
    """'*12:A' -> ('*12', 'A'); a port node has no ':'."""
    if ":" in node:
        owner, _, rest = node.rpartition(":")
        return owner, rest
    return node, None


def read_copies(path):
    """The column netlist's bergamot_rdo instances: {instance: {port bit: net}}."""
    text = open(path).read()
    copies = {}
    for match in re.finditer(r"\bbergamot_rdo\s+(\S+)\s*\((.*?)\);", text, re.S):
        instance = match.group(1)
        ports = {}
        for port in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", match.group(2), re.S):
            name, expr = port.group(1), port.group(2).strip()
            if not expr:
                continue
            if expr.startswith("{"):
                bits = [bit.strip() for bit in expr.strip("{}").split(",")]
                width = len(bits)
                for index, bit in enumerate(bits):
                    ports[f"{name}[{width - 1 - index}]"] = bit
            else:
                ports[name] = expr
        copies[instance] = ports
    if not copies:
        fail(f"{path}: no bergamot_rdo instance")
    return copies


def main():
    if len(sys.argv) != 5:
        fail("usage: flat_spef.py BLOCK_SPEF COLUMN_SPEF COLUMN_NETLIST OUT_SPEF")
    block_path, column_path, netlist_path, out_path = sys.argv[1:]

    _, block_map, block_nets = read_spef(block_path, only_ports=True)
    port_nets = {}
    for net in block_nets:
        for fields in net["conn"]:
            if fields[0] == "*P":
                port_nets[fields[1]] = net
    header, column_map, column_nets = read_spef(column_path)
    copies = read_copies(netlist_path)

    # Column net name -> [(copy, port)] from the netlist. A netlist net name
    # may carry a backslash escape; the SPEF's name map escapes brackets.
    def plain(name):
        return name.replace("\\", "").strip()

    meets = {}
    for instance, ports in copies.items():
        for port, net_name in ports.items():
            meets.setdefault(plain(net_name), []).append((instance, port))

    copy_index = {instance: index for index, instance in enumerate(sorted(copies))}

    def block_part(instance, port, column_token, junction):
        """The copy's port net as CONN, CAP and RES lines under the column net."""
        net = port_nets.get(port)
        if net is None:
            return None
        base = 1000000 * (copy_index[instance] + 1)
        own = net["token"]
        pins = {fields[1] for fields in net["conn"] if fields[0] == "*I"}

        def rename(node):
            if node == port:
                return junction
            owner, rest = split_node(node)
            if owner == own and rest is not None and rest.isdigit():
                return f"{column_token}:{base + int(rest)}"
            if node in pins:
                return f"{instance}/{resolve(owner, block_map)}:{rest}"
            return None

        conn = []
        for fields in net["conn"]:
            if fields[0] == "*P":
                continue
            owner, pin = split_node(fields[1])
            conn.append(["*I", f"{instance}/{resolve(owner, block_map)}:{pin}"] + fields[2:])
        caps = []
        for fields in net["cap"]:
            if len(fields) == 3:
                node = rename(fields[1])
                if node is None:
                    fail(f"{block_path}: node {fields[1]} of {port} is not its own")
                caps.append((node, float(fields[2])))
            else:
                first, second = rename(fields[1]), rename(fields[2])
                node = first if first is not None else second
                if node is None:
                    fail(f"{block_path}: coupling {fields[1]} {fields[2]} of {port} has no node of its own")
                caps.append((node, float(fields[3])))
        res = []
        for fields in net["res"]:
            first, second = rename(fields[1]), rename(fields[2])
            if first is None or second is None:
                fail(f"{block_path}: resistor {fields[1]} {fields[2]} of {port} leaves its net")
            res.append((first, second, float(fields[3])))
        return conn, caps, res

    out_nets = []
    joined = 0
    missing_ports = []
    seen_nets = set()
    for net in column_nets:
        name = plain(resolve(net["token"], column_map))
        seen_nets.add(name)
        copy_pins = []
        for fields in net["conn"]:
            if fields[0] != "*I":
                continue
            owner, pin = split_node(fields[1])
            instance = resolve(owner, column_map)
            if instance in copies:
                copy_pins.append((instance, pin, fields[1]))
        listed = set(meets.get(name, []))
        for instance, pin, _ in copy_pins:
            if (instance, pin) not in listed:
                fail(f"{column_path}: net {name} meets {instance}/{pin}, which the netlist does not connect to it")
        caps = [(fields[1], float(fields[2])) if len(fields) == 3 else None for fields in net["cap"]]
        extra_conn, extra_caps, extra_res = [], [], []
        for instance, pin, node in copy_pins:
            part = block_part(instance, pin, net["token"], node)
            if part is None:
                missing_ports.append(f"{instance}/{pin}")
                continue
            extra_conn += part[0]
            extra_caps += part[1]
            extra_res += part[2]
            joined += 1
        net["extra"] = (extra_conn, extra_caps, extra_res)
        out_nets.append(net)

    # Nets that meet only copies' pins and have no D_NET: the abutted ones.
    abutted = 0
    for name, pins in sorted(meets.items()):
        if name in seen_nets or len(pins) < 2:
            continue
        token = name
        junction = f"{token}:1"
        net = {"token": token, "total": 0.0, "conn": [], "cap": [], "res": [], "extra": ([], [], [])}
        for instance, port in pins:
            part = block_part(instance, port, token, junction)
            if part is None:
                missing_ports.append(f"{instance}/{port}")
                continue
            net["extra"][0].extend(part[0])
            net["extra"][1].extend(part[1])
            net["extra"][2].extend(part[2])
        out_nets.append(net)
        abutted += 1

    if missing_ports:
        fail(f"{len(missing_ports)} copy ports have no net in {block_path}: {', '.join(missing_ports[:5])}")

    with open(out_path, "w") as out:
        for line in header:
            out.write(line + "\n")
        out.write("\n")
        for net in out_nets:
            extra_conn, extra_caps, extra_res = net["extra"]
            total = net["total"] + sum(value for _, value in extra_caps)
            out.write(f"*D_NET {net['token']} {total:.6g}\n*CONN\n")
            for fields in net["conn"] + extra_conn:
                out.write(" ".join(fields) + "\n")
            out.write("*CAP\n")
            count = 0
            for fields in net["cap"]:
                count += 1
                out.write(f"{count} " + " ".join(fields[1:]) + "\n")
            for node, value in extra_caps:
                count += 1
                out.write(f"{count} {node} {value:.6g}\n")
            out.write("*RES\n")
            count = 0
            for fields in net["res"]:
                count += 1
                out.write(f"{count} " + " ".join(fields[1:]) + "\n")
            for first, second, value in extra_res:
                count += 1
                out.write(f"{count} {first} {second} {value:.6g}\n")
            out.write("*END\n\n")
    print(f"flat_spef: {len(column_nets)} column nets, {joined} copy port nets joined to them, "
          f"{abutted} abutted nets joined across copies, written to {out_path}")


if __name__ == "__main__":
    main()
