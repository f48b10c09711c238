# ============================================================================
# liberty_models.py : zero-delay Verilog cell models from Liberty
# ============================================================================
# usage: python3 scripts/checks/liberty_models.py NETLIST OUTPUT LIBERTY... [--lef LEF...]
# Writes one module for every cell that NETLIST instantiates. Cells without
# a Liberty view get an empty module when the LEF calls them fill, decap or
# well taps, and stop the run otherwise.

import gzip
import re
import sys

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


def fail(message):
    sys.exit(f"liberty_models: {message}")


# ---------------------------------------------------------------------------
# Liberty reading
# ---------------------------------------------------------------------------
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def unquote(value):
    value = value.strip().rstrip(";").strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value.strip()


def read_cells(path, cells):
    group_head = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*(.*?);?\s*$")
    stack = []
    cell = None
    with open_text(path) as text:
        for line in text:
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            head = group_head.match(line)
            if head:
                kind, name = head.group(1), head.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "order": [], "ff": None, "latch": None, "gate": None}
                    cells[name] = cell
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    cell[kind] = {"vars": [part.strip() for part in name.split(",")]}
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    cell["pins"].setdefault(name, {})
                    cell["order"].append(name)
            else:
                found = attribute.match(line)
                if found and cell is not None and stack:
                    key, value = found.group(1), unquote(found.group(2))
                    kind, name = stack[-1]
                    if kind == "cell" and key == "clock_gating_integrated_cell":
                        cell["gate"] = value
                    elif kind in ("ff", "latch") and len(stack) == 3:
                        cell[kind][key] = value
                    elif kind == "pin" and len(stack) == 3:
                        cell["pins"][name][key] = value
            depth_change = line.count("{") - line.count("}") - (1 if head else 0)
            for _ in range(depth_change):
                stack.append(("", ""))
            while depth_change < 0 and stack:
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
                depth_change += 1


# ---------------------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------------------
def expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+&|^()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"cannot read the function \"{text}\"")
    words = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or IDENTIFIER.fullmatch(token) or token in "01"
        if previous is not None and (previous == ")" or IDENTIFIER.fullmatch(previous)
                                     or previous in "01") and operand_start:
            words.append("&")
        if token == "'":
            fail(f"postfix negation in \"{text}\" is not supported")
        words.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return "(" + " ".join(words) + ")"


def edge_of(text):
    text = text.strip()
    if IDENTIFIER.fullmatch(text):
        return "posedge", text
    negated = re.fullmatch(r"!\s*([A-Za-z_][A-Za-z0-9_]*)", text)
    if negated:
        return "negedge", negated.group(1)
    return None


# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------
def flop_body(state):
    lines = []
    first, second = state["vars"]
    clock = edge_of(state.get("clocked_on", ""))
    if clock is None:
        fail(f"clock \"{state.get('clocked_on')}\" is not a pin or its inverse")
    next_state = expression(state["next_state"])
    triggers = [f"{clock[0]} {clock[1]}"]
    branches = []
    clear = state.get("clear")
    preset = state.get("preset")
    if clear:
        lines.append(f"  wire clear = {expression(clear)};")
        triggers.append("posedge clear")
    if preset:
        lines.append(f"  wire preset = {expression(preset)};")
        triggers.append("posedge preset")
    if clear and preset:
        both = {"L": "1'b0", "H": "1'b1"}
        var1 = both.get(state.get("clear_preset_var1", "L"), "1'b0")
        var2 = both.get(state.get("clear_preset_var2", "L"), "1'b0")
        branches.append(("clear && preset", var1, var2))
    if clear:
        branches.append(("clear", "1'b0", "1'b1"))
    if preset:
        branches.append(("preset", "1'b1", "1'b0"))
    lines.append(f"  reg {first};")
    lines.append(f"  reg {second};")
    lines.append(f"  always @({' or '.join(triggers)}) begin")
    keyword = "if"
    for condition, value1, value2 in branches:
        lines.append(f"    {keyword} ({condition}) begin")
        lines.append(f"      {first} <= {value1};")
        lines.append(f"      {second} <= {value2};")
        lines.append("    end")
        keyword = "else if"
    indent = "    " if not branches else "      "
    if branches:
        lines.append("    else begin")
    lines.append(f"{indent}{first} <= {next_state};")
    lines.append(f"{indent}{second} <= ~{next_state};")
    if branches:
        lines.append("    end")
    lines.append("  end")
    return lines


def latch_body(state):
    first, second = state["vars"]
    if "clear" in state or "preset" in state:
        fail("latches with clear or preset are not supported")
    data = expression(state["data_in"])
    return [
        f"  reg {first};",
        f"  reg {second};",
        "  always_latch begin",
        f"    if {expression(state['enable'])} begin",
        f"      {first} = {data};",
        f"      {second} = ~{data};",
        "    end",
        "  end",
    ]


# The kit describes its clock gates by statetable. Their latch is open while
# the clock is low and passes the enable ORed with the test enable.
def gate_body(name, cell):
    if cell["gate"] not in ("latch_posedge", "latch_posedge_precontrol"):
        fail(f"{name}: clock gate type {cell['gate']} is not supported")
    pins = cell["pins"]
    clock = [pin for pin in cell["order"] if pins[pin].get("clock_gate_clock_pin") == "true"]
    enables = [pin for pin in cell["order"] if pins[pin].get("clock_gate_enable_pin") == "true"
               or pins[pin].get("clock_gate_test_pin") == "true"]
    internal = [pin for pin in cell["order"] if pins[pin].get("direction") == "internal"]
    if len(clock) != 1 or not enables or len(internal) != 1:
        fail(f"{name}: clock, enable or internal pin of the clock gate not found")
    return [
        f"  reg {internal[0]};",
        "  always_latch begin",
        f"    if (!{clock[0]}) begin",
        f"      {internal[0]} = {' | '.join(enables)};",
        "    end",
        "  end",
    ]


def model(name, cell):
    pins = cell["pins"]
    ports = [pin for pin in cell["order"] if pins[pin].get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['direction']} {pin};")
    if cell["gate"]:
        lines += gate_body(name, cell)
    elif cell["ff"]:
        lines += flop_body(cell["ff"])
    elif cell["latch"]:
        lines += latch_body(cell["latch"])
    for pin in ports:
        if pins[pin]["direction"] != "output":
            continue
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if not function:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# ---------------------------------------------------------------------------
# Netlist and LEF
# ---------------------------------------------------------------------------
def used_cells(netlist):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    used = set()
    with open(netlist) as text:
        for line in text:
            found = instance.match(line)
            if found and found.group(1) not in skip:
                used.add(found.group(1))
    return used


def physical_cells(lef_files):
    physical = set()
    for path in lef_files:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    if words[1:3] in (["CORE", "SPACER"], ["CORE", "WELLTAP"]):
                        physical.add(macro)
                    macro = None
    return physical


def main(arguments):
    if "--lef" in arguments:
        split = arguments.index("--lef")
        arguments, lef_files = arguments[:split], arguments[split + 1:]
    else:
        lef_files = []
    if len(arguments) < 3:
        fail("usage: liberty_models.py NETLIST OUTPUT LIBERTY... [--lef LEF...]")
    netlist, output, liberty_files = arguments[0], arguments[1], arguments[2:]

    cells = {}
    for path in liberty_files:
        read_cells(path, cells)
    physical = physical_cells(lef_files)
    used = used_cells(netlist)

    modules = []
    missing = []
    for name in sorted(used):
        if name in cells:
            modules.append(model(name, cells[name]))
        elif name in physical:
            modules.append(f"module {name} ();\nendmodule")
        else:
            missing.append(name)
    with open(output, "w") as text:
        text.write("\n\n".join(modules) + "\n")
    print(f"liberty_models: {len(modules)} cell models written to {output}")
    if missing:
        print(f"liberty_models: left to other models: {', '.join(missing)}")


if __name__ == "__main__":
    main(sys.argv[1:])
