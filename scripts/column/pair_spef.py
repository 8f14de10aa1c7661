#!/usr/bin/env python3
"""Parasitics of the pair's top-level nets, stitched from the two instances' port nets in the block's SPEF.

OpenSTA keeps a net's parasitics with its driver. A port net of an
instance is part of a top-level net of the pair whose driver may lie in the
other instance or at the pair's port, so the instance's own SPEF, read with
-path, leaves it unannotated. This script writes one D_NET for each
top-level net of the pair: a seam net joins the south instance's n_* port
net and the north instance's s_* port net at the abutted pins; a shared
port's net (clk, pclk and the rest) joins both instances' port nets at the
pair's port; an open port's wire takes its instance's port net alone.
Coupling capacitance to other nets is kept as capacitance to ground.
"""

import re

HEADER_KEPT = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
JUNCTION = 99999


class SpefError(Exception):
    pass


def read_port_nets(path):
    """The header lines kept, and for each port: (net id, total cap, conn, cap, res) of its D_NET."""
    names = {}
    header = []
    port_nets = {}
    section = None
    net = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith(HEADER_KEPT):
                header.append(line)
                continue
            if line == "*NAME_MAP":
                section = "map"
                continue
            if line == "*PORTS":
                section = "ports"
                continue
            if line.startswith("*D_NET "):
                fields = line.split()
                if len(fields) != 3:
                    raise SpefError(f"{path}:{number}: D_NET not understood: {line}")
                net = {"id": fields[1], "total": float(fields[2]), "ports": [], "conn": [], "cap": [], "res": []}
                section = "net"
                continue
            if section == "map":
                found = re.match(r"^(\*\d+)\s+(\S+)$", line)
                if found is None:
                    if line.startswith("*") and not line[1:2].isdigit():
                        section = None
                    else:
                        raise SpefError(f"{path}:{number}: name map line not understood: {line}")
                else:
                    names[found.group(1)] = found.group(2)
                continue
            if section == "net":
                if line in ("*CONN", "*CAP", "*RES"):
                    net["part"] = line[1:].lower()
                elif line == "*END":
                    if net["ports"]:
                        if len(net["ports"]) != 1:
                            raise SpefError(f"{path}: net {net['id']} joins {len(net['ports'])} ports")
                        port = net["ports"][0]
                        if port in port_nets:
                            raise SpefError(f"{path}: port {port} has two nets")
                        port_nets[port] = net
                    net = None
                    section = None
                elif net.get("part") == "conn":
                    fields = line.split()
                    if fields[0] == "*P":
                        net["ports"].append(fields[1])
                    elif fields[0] != "*I":
                        raise SpefError(f"{path}:{number}: connection not understood: {line}")
                    net["conn"].append(fields)
                elif net.get("part") in ("cap", "res"):
                    net[net["part"]].append(line.split())
                else:
                    raise SpefError(f"{path}:{number}: line outside a net section: {line}")
    if not port_nets:
        raise SpefError(f"{path}: no port nets")
    return header, names, port_nets


def stitch(names, halves, top, top_port):
    """One D_NET from the halves [(instance, port, net)], joined at top_port or at an internal node of top."""
    junction = top_port if top_port else f"{top}:{JUNCTION}"
    conn = []
    caps = []
    ress = []
    total = 0.0
    if top_port:
        conn.append(f"*P {top_port} I")
    for index, (instance, port, net) in enumerate(halves, 1):
        total += net["total"]
        own = set()

        def node(text):
            if text == port:
                return junction
            if text.startswith("*"):
                key, _, suffix = text.partition(":")
                if key == net["id"]:
                    return f"{top}:{index * 100000 + int(suffix)}"
                if key not in names:
                    raise SpefError(f"{instance} {port}: node {text} is not in the name map")
                # The netlist is flat, so a divider inside the block's name is
                # part of the instance's name, and escaped below the pair.
                name = names[key].replace("/", "\\/")
                return f"{instance}/{name}:{suffix}" if suffix else f"{instance}/{name}"
            return None

        for fields in net["conn"]:
            if fields[0] == "*I":
                pin = node(fields[1])
                own.add(pin)
                conn.append(" ".join(["*I", pin] + fields[2:]))
        for fields in net["cap"]:
            if len(fields) == 3:
                caps.append((node(fields[1]), fields[2]))
            elif len(fields) == 4:
                # Coupling to another net, kept to ground on this net's node
                first, second = node(fields[1]), node(fields[2])
                mine = first if first is not None and (first in own or first.startswith(f"{top}:")
                                                        or first == junction) else second
                if mine is None:
                    raise SpefError(f"{instance} {port}: coupling {fields} touches no node of the net")
                caps.append((mine, fields[3]))
            else:
                raise SpefError(f"{instance} {port}: capacitance not understood: {fields}")
        for fields in net["res"]:
            if len(fields) != 4:
                raise SpefError(f"{instance} {port}: resistance not understood: {fields}")
            first, second = node(fields[1]), node(fields[2])
            if first is None or second is None:
                raise SpefError(f"{instance} {port}: resistance {fields} leaves the net")
            ress.append((first, second, fields[3]))
    lines = [f"*D_NET {top} {total:.6g}", "*CONN"] + conn + ["*CAP"]
    lines += [f"{number} {name} {value}" for number, (name, value) in enumerate(caps, 1)]
    lines += ["*RES"] + [f"{number} {a} {b} {value}" for number, (a, b, value) in enumerate(ress, 1)]
    lines += ["*END", ""]
    return "\n".join(lines)


def write_pair_spef(block_spef, out, shared, seam_suffixes, omit=()):
    """Writes the pair's SPEF without the nets in omit (a planted fault); returns the number of nets written."""
    header, names, port_nets = read_port_nets(block_spef)
    seams = set(seam_suffixes)

    def bit_base(port):
        return re.sub(r"\[\d+\]$", "", port)

    tops = {}
    for instance, side in (("u_south", "n_"), ("u_north", "s_")):
        for port, net in port_nets.items():
            base = bit_base(port)
            if base in shared:
                top, top_port = port, port
            elif base.startswith(side) and base[2:] in seams:
                top, top_port = "seam_" + port[2:], None
            else:
                top, top_port = f"{instance}_{port}", None
            tops.setdefault(top, {"port": top_port, "halves": []})["halves"].append((instance, port, net))
    for top in omit:
        if tops.pop(top, None) is None:
            raise SpefError(f"no top-level net {top} to leave out")
    for top, entry in tops.items():
        if top.startswith("seam_") and len(entry["halves"]) != 2:
            raise SpefError(f"seam net {top} has {len(entry['halves'])} port nets, expected 2")
    with open(out, "w") as handle:
        handle.write('*SPEF "ieee 1481-1999"\n*DESIGN "fhgw_pair"\n*DATE ""\n*VENDOR "Forcola-FHGW"\n')
        handle.write('*PROGRAM "scripts/column/pair_spef.py"\n*VERSION "1"\n')
        handle.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        handle.write("\n".join(header) + "\n\n*PORTS\n")
        handle.write("".join(f"{name} I\n" for name in sorted({e["port"] for e in tops.values() if e["port"]})))
        handle.write("\n")
        for top in sorted(tops):
            handle.write(stitch(names, tops[top]["halves"], top, tops[top]["port"]))
    return len(tops)
