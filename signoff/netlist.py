"""Structural Verilog of the layout (write_verilog's subset) with pin directions from the kit's LEFs."""

import glob
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SRAMS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}  # pin bit name -> net bit name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []  # port bit names in declaration order
        self.directions = {}  # port bit name -> input, output or inout
        self.ranges = {}  # bus name -> (msb, lsb)
        self.instances = []
        self.assigns = []  # (target bit, source bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def lef_directions(paths=None):
    """Pin directions of every kit cell and SRAM, as {master: {pin bit: direction}}."""
    paths = paths or (glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
                      + [os.path.join(PLATFORM, "lef", f"{sram}.lef") for sram in SRAMS])
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing LEF {path}")
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                masters[master][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    if not masters:
        raise NetlistError("no cell in the kit's LEFs")
    return masters


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse(path):
    """Modules of a structural netlist, as {name: Module}."""
    if not os.path.isfile(path):
        raise NetlistError(f"missing netlist {path}")
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"{path}: expected '{value}' near token {position}: {' '.join(tokens[position:position + 8])}")
        position += 1

    def signal(module):
        """One item of a connection: a net, a bit of a bus, a constant or a concatenation, as bit names."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += signal(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        position += 1
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        name = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] != "]":
                raise NetlistError(f"{path}: part select of {name} not understood")
            position += 3
            return [f"{name}[{index}]"]
        return module.bits(name)

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: statement outside a module: {' '.join(tokens[position:position + 6])}")
        module = Module(name_of(tokens[position + 1]))
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = name_of(tokens[position])
                    position += 1
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        for bit in module.bits(name):
                            module.ports.append(bit)
                            module.directions[bit] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                targets = signal(module)
                expect("=")
                sources = signal(module)
                expect(";")
                if len(targets) != len(sources):
                    raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(targets, sources))
            else:
                instance = Instance(name_of(keyword), name_of(tokens[position + 1]))
                position += 2
                expect("(")
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    bits = signal(module) if tokens[position] != ")" else []
                    expect(")")
                    instance.pins[pin] = bits
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append(instance)
        position += 1
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def pin_bits(instance, pin, bits, width_of):
    """Bit names of one pin connection, the first bit being the most significant."""
    if len(bits) == 1 and width_of(instance.master, pin) is None:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]


class Graph:
    """Drivers and loads of every net bit in one module, with each instance's pin directions."""

    def __init__(self, module, directions, submodules=None):
        self.module = module
        self.directions = directions
        self.submodules = submodules or {}
        self.driver = {}
        self.loads = {}
        self.instances = {}
        alias = {}
        for target, source in module.assigns:
            alias[target] = source
        self.alias = alias

        for instance in module.instances:
            self.instances[instance.name] = instance
            if instance.master in self.submodules:
                ports = self.submodules[instance.master]
                for pin, bits in instance.pins.items():
                    if len(bits) != len(ports.bits(pin)) or ports.bits(pin)[0] not in ports.directions:
                        raise NetlistError(f"{instance.name} connects {len(bits)} bits to {pin} of "
                                           f"{instance.master}, whose netlist has {len(ports.bits(pin))}")
            for pin, bits in instance.pins.items():
                for pin_bit, net in pin_bits(instance, pin, bits, self.width):
                    net = self.resolve(net)
                    direction = self.direction(instance.master, pin_bit)
                    if direction == "output":
                        self.driver[net] = (instance.name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin_bit))
        for port in module.ports:
            net = self.resolve(port)
            if module.directions[port] == "input":
                self.driver[net] = (None, port)
            else:
                self.loads.setdefault(net, []).append((None, port))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def direction(self, master, pin_bit):
        if master in self.submodules:
            return self.submodules[master].directions.get(pin_bit, "input")
        pins = self.directions.get(master)
        if pins is None:
            raise NetlistError(f"cell {master} has no LEF and no module")
        base = re.sub(r"\[\d+\]$", "", pin_bit)
        return pins.get(pin_bit, pins.get(base, "input"))

    def net_of(self, instance_name, pin_bit):
        instance = self.instances[instance_name]
        for pin, bits in instance.pins.items():
            for candidate, net in pin_bits(instance, pin, bits, self.width):
                if candidate == pin_bit:
                    return self.resolve(net)
        return None

    def width(self, master, pin):
        if master in self.submodules:
            return self.submodules[master].ranges.get(pin)
        return None if pin in self.directions.get(master, {}) else True

    def outputs(self, instance_name):
        instance = self.instances[instance_name]
        found = []
        for pin, bits in instance.pins.items():
            for pin_bit, net in pin_bits(instance, pin, bits, self.width):
                if self.direction(instance.master, pin_bit) == "output":
                    found.append((pin_bit, self.resolve(net)))
        return found

    def inputs(self, instance_name):
        instance = self.instances[instance_name]
        found = []
        for pin, bits in instance.pins.items():
            for pin_bit, net in pin_bits(instance, pin, bits, self.width):
                if self.direction(instance.master, pin_bit) != "output":
                    found.append((pin_bit, self.resolve(net)))
        return found


def is_register(master):
    return re.match(r"(S?DFF|SDF|DHL|DLL|DFH)", master) is not None


def is_memory(master):
    return master.startswith(SRAMS)


def is_clock_gate(master):
    return master.startswith("ICG")


def is_physical(master):
    return re.match(r"(TAPCELL|FILLER|FILL|DECAP)", master) is not None
