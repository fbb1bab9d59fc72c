import random
import re

from netlist import SEQUENTIAL, compile_function, register_key

# Functional mode: scan and test inputs held, as the sign-off configuration holds them.
HELD_PORTS = {"scan_enable": 0, "test_mode": 0}


class Netlist:
    """A flat netlist of library cells and black boxes, evaluated on many random vectors at once. Each bit of a
    Python integer is one vector. Registers, black-box outputs and input ports are the free variables."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = module["cells"]
        self.library = cells
        self.blocks = blocks
        self.functions = {}
        self.drivers = {}
        self.loads = {}
        self.registers = {}
        self.clock_gates = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
            if re.match(r"^(DFFHQN|SDFH)", kind):
                self.registers[register_key(name)] = name
            elif kind.startswith("ICG"):
                self.clock_gates[name] = name
            elif kind not in blocks and SEQUENTIAL.match(kind):
                raise ValueError(f"{name}: sequential cell {kind} is not handled")
        self.ports = module["ports"]

    def pin_bit(self, cell, pin, index=0):
        return self.cells[cell]["connections"][pin][index]

    def clock_root(self, cell):
        """The input port that clocks a register: its clock pin's net traced back through the single-input cells of
        a clock tree (buffers, inverters, delay cells) and clock gates. None where the trace ends elsewhere."""
        bit = self.pin_bit(cell, "CLK")
        seen = set()
        while bit not in seen:
            seen.add(bit)
            for name, port in self.ports.items():
                if port["direction"] == "input" and bit in port["bits"]:
                    return name
            driver = self.drivers.get(bit)
            if driver is None:
                return None
            kind = self.cells[driver[0]]["type"]
            inputs = [pin for pin, direction in self.cells[driver[0]]["port_directions"].items() if direction == "input"]
            if kind.startswith("ICG"):
                bit = self.pin_bit(driver[0], "CLK")
            elif len(inputs) == 1 and re.match(r"^(BUF|INV|HB|CKINV)", kind):
                bit = self.pin_bit(driver[0], inputs[0])
            else:
                return None
        return None

    def free_inputs(self):
        """Keys of the free variables: ('port', name, index), ('register', key) and ('block', cell, pin, index)."""
        keys = []
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index in range(len(port["bits"])):
                    keys.append(("port", name, index))
        for key in self.registers:
            keys.append(("register", key))
        for name, cell in self.cells.items():
            if cell["type"] in self.blocks:
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        for index in range(len(bits)):
                            keys.append(("block", name, pin, index))
        return keys

    def evaluate(self, values, width):
        """Values of every bit for the free variables in values (key -> int)."""
        mask = (1 << width) - 1
        signal = {}
        for name, port in self.ports.items():
            if port["direction"] != "input":
                continue
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, str):
                    continue
                if name in HELD_PORTS:
                    signal[bit] = mask if HELD_PORTS[name] else 0
                else:
                    signal[bit] = values[("port", name, index)]
        for key, name in self.registers.items():
            bit = self.pin_bit(name, "QN")
            if not isinstance(bit, str):
                signal[bit] = ~values[("register", key)] & mask
        for name, cell in self.cells.items():
            if cell["type"] in self.blocks:
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        for index, bit in enumerate(bits):
                            if not isinstance(bit, str):
                                signal[bit] = values[("block", name, pin, index)]

        def constant(bit):
            return mask if bit == "1" else 0

        # Combinational cells in dependency order.
        pending = {}
        waiting = {}
        ready = []
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in self.blocks or kind.startswith(("DFFHQN", "SDFH", "ICG")):
                continue
            library = self.library.get(kind)
            if library is None:
                if not cell["connections"]:
                    continue
                raise ValueError(f"{name}: no library cell {kind}")
            if not library["outputs"]:
                continue
            count = 0
            for pin in library["inputs"]:
                bit = cell["connections"].get(pin, ["x"])[0]
                if not isinstance(bit, str) and bit not in signal:
                    count += 1
                    waiting.setdefault(bit, []).append(name)
            pending[name] = count
            if count == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            cell = self.cells[name]
            library = self.library[cell["type"]]
            pins = {}
            for pin in library["inputs"]:
                bit = cell["connections"].get(pin, ["x"])[0]
                pins[pin] = constant(bit) if isinstance(bit, str) else signal[bit]
            for pin, text in library["outputs"].items():
                bit = cell["connections"].get(pin, ["x"])[0]
                if isinstance(bit, str) or text is None:
                    continue
                code = self.functions.get(text)
                if code is None:
                    code = self.functions[text] = compile_function(text)
                signal[bit] = eval(code, {}, {"v": pins}) & mask
                for other in waiting.get(bit, []):
                    pending[other] -= 1
                    if pending[other] == 0:
                        ready.append(other)
        unfinished = [name for name, count in pending.items() if count > 0]
        if unfinished:
            raise ValueError(f"{len(unfinished)} cells not evaluated (loop or undriven input), e.g. {unfinished[:3]}")
        signal["0"] = 0
        signal["1"] = mask
        signal["x"] = 0
        signal["z"] = 0
        return signal

    def observed(self):
        """Observation points: key -> bit. Register D pins, clock-gate enables, output ports and black-box inputs."""
        points = {}
        for key, name in self.registers.items():
            points[("register", key)] = self.pin_bit(name, "D")
        for name in self.clock_gates:
            points[("clock_gate", name)] = self.pin_bit(name, "ENA")
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    points[("port", name, index)] = bit
        for name, cell in self.cells.items():
            if cell["type"] in self.blocks:
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        for index, bit in enumerate(bits):
                            points[("block", name, pin, index)] = bit
        return points


def random_values(keys, width, seed):
    generator = random.Random(seed)
    return {key: generator.getrandbits(width) for key in keys}
