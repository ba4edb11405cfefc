import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


class Netlist:
    """A flat structural netlist: instances with their pin connections, and ports."""

    def __init__(self, path, directions):
        self.directions = directions
        self.instances = {}
        self.ports = {}
        self.loads = {}
        self.drivers = {}
        self._read(path)
        self._connect()

    def _read(self, path):
        tokens = [token for token in TOKEN.findall(open(path).read())
                  if not token.startswith("/*") and not token.startswith("//")]
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        # the layout database escapes the brackets of an escaped name, and
        # keeps those of a bus bit
        def name(token):
            if token.startswith("\\"):
                return token[1:].replace("[", "\\[").replace("]", "\\]")
            return token

        while position < len(tokens):
            token = take()
            if token in ("module", "endmodule"):
                if token == "module":
                    while take() != ";":
                        pass
                continue
            if token in ("input", "output", "inout", "wire"):
                width = None
                names = []
                while True:
                    item = take()
                    if item == ";":
                        break
                    if item == "[":
                        high = int(take())
                        take()
                        low = int(take())
                        take()
                        width = (high, low)
                    elif item != ",":
                        names.append(name(item))
                if token != "wire":
                    for port in names:
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{port}[{bit}]"] = token
                        else:
                            self.ports[port] = token
                continue
            if token == "assign":
                raise ValueError(f"{path}: assign statements are not handled")
            master = token
            instance = name(take())
            if take() != "(":
                raise ValueError(f"{path}: unexpected text after {master} {instance}")
            pins = {}
            while True:
                item = take()
                if item == ")":
                    break
                if item == ",":
                    continue
                if item != ".":
                    raise ValueError(f"{path}: {instance}: unexpected {item}")
                pin = take()
                take()
                nets = []
                while True:
                    item = take()
                    if item == ")":
                        break
                    if item in ("{", "}", ","):
                        continue
                    if "'" in item:
                        raise ValueError(f"{path}: {instance}.{pin}: constant {item}")
                    nets.append(name(item))
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            take()
            self.instances[instance] = (master, pins)

    def _connect(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def direction(self, master, pin):
        try:
            return self.directions[master][pin]
        except KeyError:
            base = pin.split("[")[0]
            if base in self.directions.get(master, {}):
                return self.directions[master][base]
            raise KeyError(f"no direction for {master}/{pin}")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions
