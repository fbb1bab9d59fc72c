import ast
import re
import subprocess
from pathlib import Path

from simulate import HELD_PORTS


def smt_of_function(text, pins):
    """A Liberty function as an SMT-LIB term over the terms given for its pins."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    tree = ast.parse(expression, mode="eval").body

    def term(node):
        if isinstance(node, ast.Name):
            return pins[node.id]
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {term(node.operand)})"
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {term(node.left)} {term(node.right)})"
        raise ValueError(f"unexpected term in {text}")

    return term(tree)


class Prover:
    """Equivalence of nets of two netlists over shared free variables, by an SMT solver. Each query is one
    check-sat in a single solver run."""

    def __init__(self, netlists, work, solver="z3", timeout_ms=20000):
        self.netlists = netlists
        self.work = Path(work)
        self.solver = solver
        self.timeout_ms = timeout_ms
        self.names = {}
        self.definitions = []
        self.free = {}
        self.defined = set()
        self.forced = {}
        self.rewires = {}
        self.register_keys = {}
        self.port_bits = {}
        for netlist in netlists.values():
            for name, port in netlist.ports.items():
                if port["direction"] == "input":
                    for index, bit in enumerate(port["bits"]):
                        self.port_bits[(id(netlist), bit)] = (name, index)

    def add_view(self, tag, of, forced):
        """Another view of netlist tag 'of', with the bits of forced (bit -> 0 or 1) held constant."""
        self.netlists[tag] = self.netlists[of]
        self.forced[tag] = forced

    def add_rewire_view(self, tag, of, cell, pin, replacement, affected):
        """Another view of netlist tag 'of', in which one input pin of a cell is driven by replacement (an item as
        prove() takes them) instead of its net. Only the bits in affected (those that the cell reaches) differ from
        'of'; every other bit is the same term as there."""
        self.netlists[tag] = self.netlists[of]
        self.rewires[tag] = (of, cell, pin, replacement, set(affected))

    def expression(self, item):
        if item[0] in ("or", "and"):
            return f"({item[0]} {self.expression(item[1])} {self.expression(item[2])})"
        tag, bit, inverted = item
        term = self.term(tag, bit)
        return f"(not {term})" if inverted else term

    def symbol(self, key):
        if key not in self.names:
            self.names[key] = f"s{len(self.names)}"
        return self.names[key]

    def free_variable(self, key):
        name = self.symbol(("free",) + key)
        if name not in self.free:
            self.free[name] = key
        return name

    def leaf(self, tag, bit):
        """The term of a bit that no combinational cell drives, or None."""
        netlist = self.netlists[tag]
        if isinstance(bit, str):
            return "true" if bit == "1" else "false"
        if tag in self.rewires and bit not in self.rewires[tag][4]:
            return self.term(self.rewires[tag][0], bit)
        if bit in self.forced.get(tag, {}):
            return "true" if self.forced[tag][bit] else "false"
        if (id(netlist), bit) in self.port_bits:
            name, index = self.port_bits[(id(netlist), bit)]
            if name in HELD_PORTS:
                return "true" if HELD_PORTS[name] else "false"
            return self.free_variable(("port", name, index))
        driver = netlist.drivers.get(bit)
        if driver is None:
            return "false"
        cell_name, pin, index = driver
        kind = netlist.cells[cell_name]["type"]
        if kind in netlist.blocks:
            return self.free_variable(("block", cell_name, pin, index))
        if kind.startswith(("DFFHQN", "SDFH")):
            keys = self.register_keys.get(id(netlist))
            if keys is None:
                keys = self.register_keys[id(netlist)] = {cell: key for key, cell in netlist.registers.items()}
            return f"(not {self.free_variable(('register', keys[cell_name]))})"
        if kind.startswith("ICG"):
            return self.free_variable(("clock", cell_name))
        return None

    def term(self, tag, bit):
        """The SMT term of a bit, defining its cone first."""
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            key = (tag, current)
            if key in self.defined:
                continue
            leaf = self.leaf(tag, current)
            if leaf is not None:
                self.definitions.append(f"(define-fun {self.symbol(key)} () Bool {leaf})")
                self.defined.add(key)
                continue
            netlist = self.netlists[tag]
            cell_name, pin, _ = netlist.drivers[current]
            cell = netlist.cells[cell_name]
            library = netlist.library[cell["type"]]
            inputs = [cell["connections"][name][0] for name in library["inputs"]]
            rewire = self.rewires.get(tag)
            rewired_pin = rewire[2] if rewire and rewire[1] == cell_name else None
            if not expanded:
                stack.append((current, True))
                for name, other in zip(library["inputs"], inputs):
                    if name != rewired_pin and (tag, other) not in self.defined:
                        stack.append((other, False))
                continue
            pins = {name: self.symbol((tag, other)) for name, other in zip(library["inputs"], inputs)
                    if name != rewired_pin}
            if rewired_pin:
                pins[rewired_pin] = self.expression(rewire[3])
            body = smt_of_function(library["outputs"][pin], pins)
            self.definitions.append(f"(define-fun {self.symbol(key)} () Bool {body})")
            self.defined.add(key)
        return self.symbol((tag, bit))

    def prove(self, queries, name):
        """queries: ((tag, bit, inverted), (tag, bit, inverted)) pairs. Returns True (equal), False (differ) or
        None (undecided) for each."""
        checks = []
        for left, right in queries:
            terms = [self.expression(left), self.expression(right)]
            checks.append(f"(push 1)\n(assert (not (= {terms[0]} {terms[1]})))\n(check-sat)\n(pop 1)")
        lines = [f"(set-option :timeout {self.timeout_ms})"]
        lines += [f"(declare-const {name} Bool)" for name in self.free]
        lines += self.definitions
        lines += checks
        path = self.work / f"{name}.smt2"
        path.write_text("\n".join(lines) + "\n")
        result = subprocess.run([self.solver, "-smt2", str(path)], capture_output=True, text=True)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(queries):
            raise RuntimeError(f"{self.solver} answered {len(answers)} of {len(queries)} queries: "
                               f"{result.stderr.strip()[:300]} {result.stdout.strip()[-300:]}")
        return [True if answer == "unsat" else False if answer == "sat" else None for answer in answers]
