"""SAIF by nets, as the simulator writes it, turned into SAIF by cell pins, as the timer reads it."""

import re

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")


class ActivityError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read(path):
    """Duration and the nets of each scope, as {scope path: {net: (T0, T1, TX, TC)}}."""
    tokens = TOKEN.findall(open(path).read())
    scopes = {}
    duration = None
    stack = []
    position = 0
    path_now = []
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            if keyword == "DURATION":
                duration = int(tokens[position + 2])
            if keyword == "INSTANCE":
                path_now.append(unescape(tokens[position + 2]))
                stack.append("INSTANCE")
                position += 3
                continue
            if keyword == "NET" and path_now:
                position += 2
                nets = scopes.setdefault("/".join(path_now), {})
                while tokens[position] == "(":
                    name = unescape(tokens[position + 1])
                    values = {}
                    position += 2
                    while tokens[position] == "(":
                        values[tokens[position + 1]] = int(tokens[position + 2])
                        position += 4
                    position += 1
                    nets[name] = tuple(values.get(key, 0) for key in ("T0", "T1", "TX", "TC"))
                position += 1
                continue
            stack.append(keyword)
            position += 2
            continue
        if token == ")":
            if stack and stack.pop() == "INSTANCE":
                path_now.pop()
        position += 1
    if duration is None or not scopes:
        raise ActivityError(f"{path} has no duration or no nets")
    return duration, scopes


def pin_entries(graph, nets, prefix, skip_lanes):
    """{instance path: {pin: values}} for the driver and loads of every net of one module."""
    cells = {}
    for name, values in nets.items():
        net = graph.resolve(name)
        pins = list(graph.loads.get(net, []))
        if net in graph.driver:
            pins.append(graph.driver[net])
        for instance, pin in pins:
            if instance is None:
                continue
            if skip_lanes and graph.instances[instance].master == "jenc_lane":
                continue
            cells.setdefault(prefix + instance, {})[pin] = values
    return cells


def write_pin_saif(path, duration, scopes, top_scope, top_graph, lane_graph):
    """Pin SAIF of the top and its lanes; returns the share of nets found in the netlists."""
    top_nets = scopes.get(top_scope)
    if not top_nets:
        raise ActivityError(f"no nets under {top_scope}")
    cells = pin_entries(top_graph, top_nets, "", True)
    ports = {name: values for name, values in top_nets.items() if name in top_graph.module.directions}
    found = sum(1 for name in top_nets if top_graph.resolve(name) in top_graph.driver
                or top_graph.resolve(name) in top_graph.loads)
    total = len(top_nets)
    lane_cells = {}
    for lane in LANES:
        lane_nets = scopes.get(f"{top_scope}/{lane}")
        if not lane_nets:
            raise ActivityError(f"no nets under {top_scope}/{lane}")
        lane_cells[lane] = pin_entries(lane_graph, lane_nets, "", False)
        found += sum(1 for name in lane_nets if lane_graph.resolve(name) in lane_graph.driver
                     or lane_graph.resolve(name) in lane_graph.loads)
        total += len(lane_nets)

    def entry(pin, values):
        t0, t1, tx, tc = values
        return f"({escape(pin)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))"

    lines = ["(SAIFILE", "(SAIFVERSION \"2.0\")", "(DIRECTION \"backward\")", "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    scope_names = top_scope.split("/")
    lines += [f"(INSTANCE {escape(name)}" for name in scope_names]
    lines.append("(NET")
    lines += [entry(name, values) for name, values in ports.items()]
    lines.append(")")
    for instance, pins in cells.items():
        lines.append(f"(INSTANCE {escape(instance)} (NET " + " ".join(entry(pin, values) for pin, values in pins.items())
                     + "))")
    for lane, lane_pins in lane_cells.items():
        lines.append(f"(INSTANCE {lane}")
        for instance, pins in lane_pins.items():
            lines.append(f"(INSTANCE {escape(instance)} (NET "
                         + " ".join(entry(pin, values) for pin, values in pins.items()) + "))")
        lines.append(")")
    lines += [")" for _ in scope_names]
    lines.append(")")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return found / total


def net_values(scopes, scope, net):
    nets = scopes.get(scope, {})
    if net not in nets:
        raise ActivityError(f"no net {net} under {scope}")
    return nets[net]
