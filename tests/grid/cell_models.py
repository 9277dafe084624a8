#!/usr/bin/env python3
# Zero-delay cell models from Liberty
import re
import sys


def parse_cells(liberty_path):
    cells = {}
    name = None
    pin = None
    depth = 0
    test_depth = None
    for line in open(liberty_path):
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
        if match and depth == 1:
            name = match.group(1)
            cells[name] = {"pins": [], "functions": {}, "ff": {}}
            cell_depth = depth
        if name is not None:
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match and depth == cell_depth + 1:
                pin = match.group(1)
            match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
            if match and pin is not None and depth == cell_depth + 2 and match.group(1) in ("input", "output"):
                cells[name]["pins"].append((pin, match.group(1)))
            match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
            if match and pin is not None and depth == cell_depth + 2:
                cells[name]["functions"][pin] = match.group(1)
            if stripped.startswith("test_cell"):
                test_depth = depth
            match = re.match(r'(clear|preset|clocked_on|next_state|enable|data_in)\s*:\s*"([^"]*)"', stripped)
            if match and test_depth is None:
                cells[name]["ff"][match.group(1)] = match.group(2)
        depth += line.count("{") - line.count("}")
        if test_depth is not None and depth <= test_depth:
            test_depth = None
        if name is not None and depth <= cell_depth:
            name = None
            pin = None
    return cells


def expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r"\1", text)


def model(name, cell):
    ports = ", ".join(pin for pin, _ in cell["pins"])
    lines = [f"module {name} ({ports});"]
    for pin, direction in cell["pins"]:
        lines.append(f"    {direction} {pin};")
    ff = cell["ff"]
    if ff and "enable" in ff:
        lines.append("    reg IQ;")
        lines.append("    wire IQN = ~IQ;")
        clear = expression(ff.get("clear", "0"))
        lines.append(f"    wire clear_now = {clear};")
        lines.append("    always @*")
        lines.append("        if (clear_now) IQ = 1'b0;")
        lines.append(f"        else if ({expression(ff['enable'])}) IQ = {expression(ff['data_in'])};")
    elif ff:
        lines.append("    reg IQ;")
        lines.append("    wire IQN = ~IQ;")
        clear = expression(ff.get("clear", "0"))
        lines.append(f"    wire clear_now = {clear};")
        lines.append(f"    always @(posedge {ff['clocked_on']} or posedge clear_now)")
        lines.append("        if (clear_now) IQ <= 1'b0;")
        lines.append(f"        else IQ <= {expression(ff['next_state'])};")
    for pin, direction in cell["pins"]:
        if direction == "output" and pin in cell["functions"]:
            function = cell["functions"][pin]
            value = {"0": "1'b0", "1": "1'b1"}.get(function, expression(function))
            lines.append(f"    assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    liberty_path, output_path, *netlists = sys.argv[1:]
    used = set()
    for netlist in netlists:
        for line in open(netlist):
            match = re.match(r"\s*(sg13g2_\w+)\s", line)
            if match:
                used.add(match.group(1))
    cells = parse_cells(liberty_path)
    missing = sorted(used - set(cells))
    if missing:
        sys.exit(f"cell_models: no Liberty cell for {' '.join(missing)}")

    # Take the clock gate from the project's own model, since Liberty gives it no function
    used.discard("sg13g2_slgcp_1")
    with open(output_path, "w") as handle:
        handle.write("// Zero-delay cell models from Liberty\n")
        for name in sorted(used):
            if any(direction == "output" for _, direction in cells[name]["pins"]) and not (
                cells[name]["ff"] or cells[name]["functions"]
            ):
                sys.exit(f"cell_models: {name} has outputs but no function")
            handle.write(model(name, cells[name]) + "\n\n")
    print(f"cell_models: {len(used)} cells written to {output_path}")


if __name__ == "__main__":
    main()
