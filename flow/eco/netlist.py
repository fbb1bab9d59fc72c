import gzip
import json
import re
import subprocess
from pathlib import Path

# LIBERTY FUNCTIONS

SEQUENTIAL = re.compile(r"^(DFFHQN|SDFH|ICG|DHL|DLL|DFFL|ASYNC)")


def read_liberty_functions(paths):
    """Cell name -> {"inputs": [...], "outputs": {pin: function}} for every cell of the libraries."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as stream:
            for line in stream:
                line = line.strip()
                match = re.match(r"^cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
                    pin = None
                    continue
                match = re.match(r"^pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    direction = None
                    continue
                if pin is None:
                    continue
                match = re.match(r"^direction\s*:\s*\"?(\w+)\"?", line)
                if match:
                    direction = match.group(1)
                    if direction == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    if direction == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"^function\s*:\s*\"(.*)\"", line)
                if match and direction == "output":
                    cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text):
    """A Liberty function (!, *, +, ^, parentheses, 0, 1) as a Python expression over a dict of pin values."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "-1", expression)
    return compile(expression, text, "eval")


# NETLISTS

def netlist_json(verilog, liberty_paths, work, name, yosys="yosys"):
    """Read a structural netlist with the libraries' cells as black boxes and return yosys's JSON of its top."""
    script = [f"read_liberty -lib {path}" for path in liberty_paths]
    script += [f"read_verilog {verilog}", "hierarchy -top mmu_top", f"write_json {work}/{name}.json"]
    (Path(work) / f"{name}.ys").write_text("\n".join(script) + "\n")
    subprocess.run([yosys, "-q", "-s", f"{work}/{name}.ys"], check=True)
    return json.load(open(f"{work}/{name}.json"))["modules"]["mmu_top"]


def bit_names(module):
    """Bit id -> preferred name (visible names first, single-bit names as written)."""
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
        bits = net["bits"]
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, str) or bit in names:
                continue
            if len(bits) == 1 and offset == 0:
                names[bit] = odb_name(name)
            else:
                position = offset + (len(bits) - 1 - index if upto else index)
                names[bit] = f"{name}[{position}]"
    return names


def odb_name(name):
    """A name as OpenDB holds it: brackets that are part of an escaped Verilog name carry a backslash."""
    return name.replace("[", "\\[").replace("]", "\\]")


def register_key(cell_name):
    """A register's name without the cell-type suffix that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell_name)
