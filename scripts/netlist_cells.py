"""Cell instances of a structural Verilog netlist."""

import re
import sys
from collections import Counter

DECLARATIONS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam",
}

INSTANCE = re.compile(
    r"^(?P<cell>[A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\(.*?\)\s*)?"
    r"(?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[[^\]]*\])?)\s*\(",
    re.S,
)


class NetlistError(Exception):
    pass


def statements(text):
    """Yield the statements of a netlist, without comments and attributes."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_cells(path):
    """Return a Counter of leaf cell names, and the set of modules defined in the file."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", text))
    if not modules:
        raise NetlistError(f"{path}: no module found")
    cells = Counter()
    for statement in statements(text):
        # A statement may begin with the endmodule of the previous module.
        statement = re.sub(r"^(endmodule\s*)+", "", statement).strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: cannot read statement: {statement[:120]}")
        cells[match.group("cell")] += 1
    hierarchy = [cell for cell in cells if cell in modules]
    if hierarchy:
        raise NetlistError(f"{path}: not flat, instances of {', '.join(sorted(hierarchy))}")
    if not cells:
        raise NetlistError(f"{path}: no cell instances")
    return cells


def main_guard(function):
    try:
        return function()
    except (NetlistError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
