#!/usr/bin/env python3
"""Lane read latency from the merger's request register to its data capture, counted in register stages."""

import argparse
import collections
import sys

import netlist
import views

LIMIT_CYCLES = 7
PLANNED_CYCLES = 7
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
# Clock, scan and test pins carry no read data
SKIPPED_PINS = {"CLK", "SI", "SE", "clk", "clk_enc", "scan_en", "test_mode"}


def is_stage(master):
    return netlist.is_register(master) or netlist.is_memory(master)


def data_inputs(graph, name):
    return [net for pin, net in graph.inputs(name) if pin.split("[")[0] not in SKIPPED_PINS]


def forward(graph, start_nets, stop):
    """Fewest register stages from the start nets to each instance or output port that stop() accepts.

    A register or SRAM counts one stage and is counted when reached; gates count none."""
    best = {net: 0 for net in start_nets}
    queue = collections.deque((net, 0) for net in start_nets)
    found = {}
    while queue:
        net, stages = queue.popleft()
        if stages > best.get(net, 1 << 30):
            continue
        for name, pin in graph.loads.get(net, []):
            if pin.split("[")[0] in SKIPPED_PINS:
                continue
            master = graph.instances[name].master if name else None
            if name is None or master == "jenc_lane":
                key = pin if name is None else f"{name}/{pin}"
                if stop(name, master, pin):
                    found[key] = min(found.get(key, 1 << 30), stages)
                continue
            if netlist.is_clock_gate(master):
                continue
            cost = 1 if is_stage(master) else 0
            if cost and stop(name, master, pin):
                found[name] = min(found.get(name, 1 << 30), stages + 1)
                continue
            for _, out in graph.outputs(name):
                if stages + cost < best.get(out, 1 << 30):
                    best[out] = stages + cost
                    if cost:
                        queue.append((out, stages + cost))
                    else:
                        queue.appendleft((out, stages))
    return found


def backward(graph, start_net, stop):
    """Fewest register stages back from a net to an instance that stop() accepts, that instance counted."""
    best = {start_net: 0}
    queue = collections.deque([(start_net, 0)])
    found = {}
    while queue:
        net, stages = queue.popleft()
        if stages > best.get(net, 1 << 30):
            continue
        name, pin = graph.driver.get(net, (None, None))
        if name is None:
            continue
        master = graph.instances[name].master
        if master == "jenc_lane" or netlist.is_clock_gate(master):
            continue
        cost = 1 if is_stage(master) else 0
        if cost and stop(name):
            found[name] = min(found.get(name, 1 << 30), stages + 1)
            continue
        for net_in in data_inputs(graph, name):
            if stages + cost < best.get(net_in, 1 << 30):
                best[net_in] = stages + cost
                if cost:
                    queue.append((net_in, stages + cost))
                else:
                    queue.appendleft((net_in, stages))
    return found


def lane_pin_net(graph, lane, pin_bit):
    net = graph.net_of(lane, pin_bit)
    if net is None:
        raise netlist.NetlistError(f"{lane} has no connection on {pin_bit}")
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scratch", default="build/checks/read_latency")
    parser.add_argument("--top-netlist", help="in place of the resolved view")
    parser.add_argument("--lane-netlist", help="in place of the resolved view")
    args = parser.parse_args()
    try:
        paths = {}
        if args.top_netlist and args.lane_netlist:
            paths = {"jenc": args.top_netlist, "jenc_lane": args.lane_netlist}
        else:
            for level, view in views.resolve_all(args.scratch).items():
                print(f"view  {view.describe()}")
                paths[level] = view.netlist
        directions = netlist.lef_directions()
        lane_modules = netlist.parse(paths["jenc_lane"])
        top_modules = netlist.parse(paths["jenc"])
        if "jenc_lane" not in lane_modules or "jenc" not in top_modules:
            raise netlist.NetlistError("the netlists do not hold modules jenc_lane and jenc")
        lane = lane_modules["jenc_lane"]
        top_modules["jenc_lane"] = lane
        lane_graph = netlist.Graph(lane, directions)
        top_graph = netlist.Graph(top_modules["jenc"], directions, {"jenc_lane": lane})

        # Lane, pin to pin
        data_bits = lane.bits("rd_data")
        request_bits = {"rd_req": lane.bits("rd_req"), "rd_addr": lane.bits("rd_addr")}
        lane_stages = {}
        for name, bits in request_bits.items():
            reached = forward(lane_graph, [lane_graph.resolve(bit) for bit in bits],
                              lambda inst, master, pin: inst is None and pin in data_bits)
            if sorted(reached) != sorted(data_bits):
                missing = sorted(set(data_bits) - set(reached))
                raise netlist.NetlistError(f"the lane's rd_data bits {missing[:4]} are not reached from {name}")
            lane_stages[name] = (min(reached.values()), max(reached.values()))

        # Top, merger request register to each lane pin
        merger = lambda name: name.startswith("u_merger.")
        request_stages = collections.defaultdict(list)
        return_stages = collections.defaultdict(list)
        for lane_name in LANES:
            if lane_name not in top_graph.instances:
                raise netlist.NetlistError(f"the top has no {lane_name}")
            for name, bits in request_bits.items():
                for bit in bits:
                    found = backward(top_graph, lane_pin_net(top_graph, lane_name, bit), merger)
                    if not found:
                        raise netlist.NetlistError(f"{lane_name}/{bit} is not driven from a merger register")
                    # The merger's own register is cycle 0, so each stage after it is one cycle.
                    request_stages[name].append(min(found.values()) - 1)

            # Top, lane pin to the merger's capture register
            for bit in data_bits:
                found = forward(top_graph, [lane_pin_net(top_graph, lane_name, bit)],
                                lambda inst, master, pin: inst is not None and merger(inst))
                if not found:
                    raise netlist.NetlistError(f"{lane_name}/{bit} reaches no merger register")
                return_stages[lane_name].append(min(found.values()))
    except (netlist.NetlistError, views.ViewError, OSError, KeyError) as error:
        print(f"FAIL  read latency could not run: {error}")
        return 2

    print(f"{'part':44} {'fewest':>6} {'most':>5}")
    rows = []
    for name in request_bits:
        rows.append((f"top: merger register to lane pin ({name})", min(request_stages[name]),
                     max(request_stages[name])))
    for name in request_bits:
        rows.append((f"lane: pin to pin ({name} to rd_data)", *lane_stages[name]))
    every_return = [stages for values in return_stages.values() for stages in values]
    rows.append(("top: rd_data pin to merger capture", min(every_return), max(every_return)))
    for label, low, high in rows:
        print(f"{label:44} {low:6} {high:5}")

    # Each part's slowest bit binds the read
    request = max(max(values) for values in request_stages.values())
    inside = max(high for _, high in lane_stages.values())
    back = max(every_return)
    total = request + inside + back
    spread = [label for label, low, high in rows if low != high]
    verdict = "pass" if total <= LIMIT_CYCLES else "FAIL"
    note = "" if total == PLANNED_CYCLES else f", not the planned {PLANNED_CYCLES}"
    print(f"{verdict}  lane read latency {request} + {inside} + {back} = {total} cycles, limit {LIMIT_CYCLES}{note}")
    if spread:
        print(f"      note: bits differ in depth in: {', '.join(spread)}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
