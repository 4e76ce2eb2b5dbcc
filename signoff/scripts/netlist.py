# Structural reader of gate-level netlists

import collections
import pathlib
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Failure(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Expression:
    """Bits of a connection, most significant first."""

    def __init__(self, module, items):
        self.module = module
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def bits(self):
        item = self.take()
        if item is None:
            return []
        if item == "{":
            found = []
            while True:
                found += self.bits()
                following = self.take()
                if following == "}":
                    return found
                if following != ",":
                    raise Failure(f"{self.module.name}: cannot parse connection {' '.join(self.items)}")
        if re.match(r"^\d+'[bB]", item):
            digits = item.split("'")[1][1:].replace("_", "")
            width = int(item.split("'")[0])
            return [f"const{digit}" for digit in digits.rjust(width, "0")[-width:]]
        if re.match(r"^\d+'", item):
            raise Failure(f"{self.module.name}: only binary constants are read, found {item}")
        name = name_of(item)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            if self.take() != "]":
                raise Failure(f"{self.module.name}: cannot parse index of {name}")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if "[" in name:
            return [name]
        width = self.module.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read(path):
    """Modules of a netlist file by name."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        statements = match.group(2).split(";")
        for statement in statements:
            items = tokens(statement)
            if not items:
                continue
            keyword = items[0]
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position = 1
                width = None
                if position < len(items) and items[position] == "[":
                    width = (int(items[position + 1]), int(items[position + 3]))
                    position += 5
                for item in items[position:]:
                    if item == ",":
                        continue
                    name = name_of(item)
                    if width:
                        module.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = keyword
                continue
            if keyword == "assign":
                body = statement.split("assign", 1)[1]
                left, right = body.split("=", 1)
                left_bits = Expression(module, tokens(left)).bits()
                right_bits = Expression(module, tokens(right)).bits()
                if len(left_bits) != len(right_bits):
                    raise Failure(f"{path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(left_bits, right_bits))
                continue
            if keyword in ("endmodule", "module", "parameter", "localparam", "reg", "initial", "always"):
                continue
            if len(items) < 3 or items[2] != "(":
                if len(items) >= 2 and items[1] == "#":
                    raise Failure(f"{path}: parameterized instance in {module.name}")
                continue
            master, instance = keyword, name_of(items[1])
            pins = {}
            position = 3
            while position < len(items):
                if items[position] == ".":
                    pin = name_of(items[position + 1])
                    if items[position + 2] != "(":
                        raise Failure(f"{path}: cannot parse pin {pin} of {instance}")
                    depth = 1
                    end = position + 3
                    while depth:
                        if end >= len(items):
                            raise Failure(f"{path}: unbalanced pin {pin} of {instance}")
                        depth += {"(": 1, ")": -1}.get(items[end], 0)
                        end += 1
                    pins[pin] = items[position + 3:end - 1]
                    position = end
                else:
                    position += 1
            module.instances.append((master, instance, pins))
        modules[module.name] = module
    if not modules:
        raise Failure(f"{path} holds no module")
    return modules


class Connectivity:
    """Loads of each bit-level net of one module, with assigns merged."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        for master, instance, pins in module.instances:
            for pin, items in pins.items():
                bits = Expression(module, items).bits()
                for index, bit in enumerate(reversed(bits)):
                    name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    net = self.find(bit)
                    self.loads[net].append((master, instance, name))
                    self.pin_net[(instance, name)] = net

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def union(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root != right_root:
            self.parent[left_root] = right_root

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))
