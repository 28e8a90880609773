# =============================================================================
# netlist_eval.py: bitwise random evaluation of a mapped netlist
# =============================================================================

import glob
import gzip
import os
import random
import re
import sys


def cell_functions():
    """Output functions of the kit's cells, by cell name without its Vt."""
    functions = {}
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    for path in sorted(glob.glob(f"{library}/*_RVT_TT_*.lib*")):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+?)_ASAP7_75t_R"?\s*\)', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*(?=pin|\}|bus)', body, re.S):
                found = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if found:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = found.group(1)
    if not functions:
        sys.exit(f"netlist_eval: no cell functions in {library}")
    return functions


def kind(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def instances(text):
    """Each cell of a flat netlist's text: its cell, its name and its pins'
    nets (escaped names without the backslash), and the span of its
    connection list in the text."""
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin.group(1): pin.group(2).strip().lstrip("\\")
                for pin in re.finditer(r"\.(\w+)\((\\\S+ |[^()]*?)\)", body)}
        yield cell, name.lstrip("\\"), pins, match.span(3)


class Netlist:
    """Cells of a flat netlist. Every register output, port and macro output
    is a source, drawn at random unless set; the gates are evaluated over
    all vectors at once as the bits of one integer."""

    def __init__(self, path, functions, width, seed=1):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.rng = random.Random(seed)
        self.values = {}
        self.drivers = {}
        self.registers = {}
        self.sources = {}
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"netlist_eval: {error}")
        for cell, name, pins, _ in instances(text):
            base = kind(cell)
            outputs = functions.get(base, {})
            for pin, net in pins.items():
                if pin in outputs or (base.startswith(("SDFH", "DFFHQN", "ICG")) and pin in ("QN", "GCLK")) \
                        or pin.startswith("rd_out"):
                    self.drivers[net] = (name, cell, pin, pins)
                    if base.startswith("fake"):
                        self.sources[net] = f"{name}/{pin}"
            if base.startswith(("SDFH", "DFFHQN")):
                self.registers[name.split("$")[0]] = (name, pins)
                self.sources[pins["QN"]] = name.split("$")[0]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.drivers:
                self.values[current] = self.rng.getrandbits(self.width)
                stack.pop()
                continue
            name, cell, pin, pins = self.drivers[current]
            base = kind(cell)
            if base.startswith(("SDFH", "DFFHQN", "ICG", "fake")):
                self.values[current] = self.rng.getrandbits(self.width)
            elif base.startswith("TIEHI"):
                self.values[current] = self.mask
            elif base.startswith("TIELO"):
                self.values[current] = 0
            else:
                missing = [other for key, other in pins.items()
                           if key not in self.functions[base] and other not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {key: self.values[other] for key, other in pins.items() if key not in self.functions[base]}
                expression = self.functions[base][pin].replace("!", " ~").replace("*", "&").replace("+", "|")
                self.values[current] = eval(expression, {}, inputs) & self.mask
            stack.pop()
        return self.values[net]
