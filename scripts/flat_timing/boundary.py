"""Joins the top's and the tiles' SPEF nets that cross a tile boundary."""

CAP_SCALE = {"FF": 1e-3, "PF": 1.0}
RES_SCALE = {"OHM": 1.0, "KOHM": 1e3}
HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "harrier_top"
*DATE ""
*VENDOR ""
*PROGRAM "flat_timing boundary.py"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, conns, caps, res):
        self.name = name
        self.conns = conns
        self.caps = caps
        self.res = res


def read_nets(path, wanted):
    """Yields the nets of a SPEF file for which wanted(conns) holds, with every name
    spelled out and values in pF and ohms."""
    names = {}
    units = {}
    section = None
    net = None

    def spell(token):
        head, colon, tail = token.partition(":")
        if head.startswith("*"):
            if head not in names:
                raise SpefError(f"{path}: {head} is not in the name map")
            head = names[head]
        return head + colon + tail

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                scales = CAP_SCALE if key == "*C_UNIT" else RES_SCALE
                if words[2] not in scales:
                    raise SpefError(f"{path}:{number}: unit {words[2]} is not handled")
                units[key] = float(words[1]) * scales[words[2]]
            elif key in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*D_NET":
                if len(units) != 2:
                    raise SpefError(f"{path}:{number}: a net comes before the units")
                net = Net(spell(words[1]), [], [], [])
                section = None
            elif key == "*END":
                if net is None:
                    raise SpefError(f"{path}:{number}: *END outside a net")
                if wanted(net.conns):
                    yield net
                net = None
                section = None
            elif section == "*NAME_MAP" and net is None and len(words) == 2:
                names[key] = words[1]
            elif net is None and (section == "*PORTS" or key.startswith("*") and section is None):
                continue
            elif section == "*CONN" and key in ("*P", "*I"):
                cell = words[words.index("*D") + 1] if "*D" in words else ""
                net.conns.append((key, spell(words[1]), words[2], cell))
            elif section == "*CAP" and len(words) in (3, 4):
                nodes = [spell(word) for word in words[1:-1]]
                net.caps.append((nodes, float(words[-1]) * units["*C_UNIT"]))
            elif section == "*RES" and len(words) == 4:
                value = float(words[3]) * units["*R_UNIT"]
                net.res.append((spell(words[1]), spell(words[2]), value))
            else:
                raise SpefError(f"{path}:{number}: unparsed line: {line.strip()}")


def write_boundary(top_spef, tile_spef, tile_cell, out):
    """Writes every top net that reaches a tile pin joined with the tile's port nets, and
    returns the count. OpenSTA looks a driver's parasitics up by the top net even when
    the driver sits inside a tile, so each joined net takes the top net's name."""
    ports = {}
    for net in read_nets(tile_spef, lambda conns: any(kind == "*P" for kind, *_ in conns)):
        for kind, name, _, _ in net.conns:
            if kind == "*P":
                ports[name.replace("\\", "")] = (name, net)
    top_nets = read_nets(top_spef, lambda conns: any(cell == tile_cell for *_, cell in conns))

    count = 0
    with open(out, "w") as stream:
        stream.write(HEADER)
        for top in top_nets:
            stream.write(joined(top, ports, tile_cell))
            count += 1
    if not count:
        raise SpefError(f"{top_spef} has no net that reaches a {tile_cell} pin")
    return count


def joined(top, ports, tile_cell):
    conns = []
    caps = []
    res = list(top.res)
    own = {name for _, name, _, _ in top.conns}
    caps += grounded(top, own)
    for kind, name, direction, cell in top.conns:
        conns.append((kind, name, direction, cell))
        if cell != tile_cell:
            continue
        instance, _, port = name.partition(":")
        if port.replace("\\", "") not in ports:
            continue
        tile_port, tile = ports[port.replace("\\", "")]
        rename = {tile_port: name}

        def inside(node):
            return rename.get(node) or f"{instance}/{node}"

        tile_own = {pin for _, pin, _, _ in tile.conns}
        for tile_kind, pin, tile_direction, tile_cell_name in tile.conns:
            if tile_kind == "*I":
                conns.append(("*I", inside(pin), tile_direction, tile_cell_name))
        caps += [(inside(node), value) for node, value in grounded(tile, tile_own)]
        res += [(inside(first), inside(second), value) for first, second, value in tile.res]
    total = sum(value for _, value in caps)
    lines = [f"*D_NET {top.name} {total:.6g}", "*CONN"]
    lines += [f"{kind} {name} {direction}" + (f" *D {cell}" if cell else "")
              for kind, name, direction, cell in conns]
    lines.append("*CAP")
    lines += [f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(caps, 1)]
    lines.append("*RES")
    lines += [f"{index} {first} {second} {value:.6g}"
              for index, (first, second, value) in enumerate(res, 1)]
    lines.append("*END\n\n")
    return "\n".join(lines)


# read_spef without -keep_capacitive_coupling grounds each coupling cap at the net's own node,
# and the joined net is given the same treatment.
def grounded(net, own):
    caps = []
    for nodes, value in net.caps:
        mine = [node for node in nodes
                if node in own or node.rpartition(":")[0] == net.name or node == net.name]
        if len(nodes) == 2 and len(mine) != 1:
            raise SpefError(f"net {net.name}: coupling cap {nodes} has no single own node")
        caps.append((mine[0] if len(nodes) == 2 else nodes[0], value))
    return caps
