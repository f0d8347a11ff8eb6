#!/usr/bin/env python3
"""Writes an equivalence job folder for one netlist against the RTL reference."""

import argparse
import hashlib
import os
import re
import shutil
import sys

# findings that leave values open in the reference, so that only golden_x: dont_care can pass
OPEN_VALUE_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def fail(message):
    print(f"eq_job: {message}", file=sys.stderr)
    sys.exit(1)


def skip_identifier(text, position):
    """Index after an escaped identifier that starts at position."""
    end = position
    while end < len(text) and not text[end].isspace():
        end += 1
    return end


def matching_paren(text, start):
    """Index of the ')' that closes the '(' at start."""
    depth = 0
    position = start
    while position < len(text):
        char = text[position]
        if char == "\\":
            position = skip_identifier(text, position)
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    fail("unbalanced parentheses in an instance")


def split_connections(body):
    """Splits a named port list at its top-level commas."""
    parts = []
    depth = 0
    begin = 0
    position = 0
    while position < len(body):
        char = body[position]
        if char == "\\":
            position = skip_identifier(body, position)
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(body[begin:position])
            begin = position + 1
        position += 1
    parts.append(body[begin:])
    return parts


def drop_instance_pins(text, module, pins):
    """Removes the named connections of pins from every instance of module.

    Returns the new text and the number of connections removed.
    """
    header = re.compile(r"(?<![\w$\\])" + re.escape(module) + r"\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
    pieces = []
    removed = 0
    position = 0
    for match in header.finditer(text):
        if match.start() < position:
            continue
        open_paren = match.end() - 1
        close_paren = matching_paren(text, open_paren)
        kept = []
        for connection in split_connections(text[open_paren + 1:close_paren]):
            name = re.match(r"\s*\.\s*(\\\S+|[\w$]+)", connection)
            if name and name.group(1) in pins:
                removed += 1
            else:
                kept.append(connection)
        pieces.append(text[position:open_paren + 1])
        pieces.append(",".join(kept))
        position = close_paren
    pieces.append(text[position:])
    return "".join(pieces), removed


def drop_box_ports(text, module, pins):
    """Removes pins from a box module's port list and declarations."""
    match = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        fail(f"box {module} is not in the reference's box file")
    ports = [port.strip() for port in match.group(1).split(",")]
    missing = [pin for pin in pins if pin not in ports]
    if missing:
        fail(f"box {module} has no pin {', '.join(missing)}")
    ports = [port for port in ports if port not in pins]
    body = match.group(2)
    for pin in pins:
        body, count = re.subn(r"\n\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?" + re.escape(pin) + r"\s*;", "", body)
        if count != 1:
            fail(f"box {module}: {count} declarations of {pin}")
    return text[:match.start(1)] + ", ".join(ports) + ");" + body + "endmodule" + text[match.end():]


def remove_top_ports(text, top, ports):
    """Turns output ports of the top module into plain wires."""
    match = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"module {top} is not in the netlist")
    names = [name.strip() for name in match.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist's {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:match.start(1)] + ",\n    ".join(kept) + text[match.end(1):]
    for port in ports:
        text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;",
                              lambda found: "wire " + (found.group(1) or "") + port + ";", text, count=1)
        if count != 1:
            fail(f"the netlist declares no output {port}")
    return text


def box_modules(boxes_text):
    return re.findall(r"\(\*\s*blackbox\s*\*\)\s*module.*?endmodule\n?", boxes_text, re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="folder with ref.v, ref.v.boxes and ref.findings")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-box-pin", action="append", default=[], help="MODULE.PIN")
    parser.add_argument("--golden-x", choices=("free", "dont_care"), default="free")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600)
    parser.add_argument("--memory", type=int, default=6)
    args = parser.parse_args()

    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(inputs)

    # reference and its findings
    reference = os.path.realpath(args.reference)
    with open(os.path.join(reference, "ref.findings")) as handle:
        findings = [line.rstrip("\n") for line in handle if line.strip()]
    kinds = {line.split(None, 1)[0] for line in findings}
    if "stop" in kinds:
        fail("the reference was not written (finding 'stop')")
    open_values = sorted(kinds.intersection(OPEN_VALUE_FINDINGS))
    # dont_care is only taken where the reference itself holds x, so that it can't
    # outlive its reason.
    if args.golden_x == "dont_care" and not open_values:
        fail("golden_x dont_care asked for, but the reference has no x, undriven or full_case finding")
    if args.golden_x == "free" and open_values:
        print(f"eq_job: note: the reference has findings {', '.join(open_values)} under golden_x free")
    shutil.copy(os.path.join(reference, "ref.findings"), inputs)

    box_pins = {}
    for item in args.drop_box_pin:
        module, _, pin = item.partition(".")
        box_pins.setdefault(module, set()).add(pin)

    with open(os.path.join(reference, "ref.v.boxes")) as handle:
        boxes = handle.read()
    for module, pins in box_pins.items():
        boxes = drop_box_ports(boxes, module, pins)
    with open(os.path.join(inputs, "ref.v.boxes"), "w") as handle:
        handle.write(boxes)

    with open(os.path.join(reference, "ref.v")) as handle:
        golden = handle.read()
    for module, pins in box_pins.items():
        golden, count = drop_instance_pins(golden, module, pins)
        if count == 0:
            fail(f"no pin {', '.join(sorted(pins))} of {module} in the reference")
    with open(os.path.join(inputs, "ref.v"), "w") as handle:
        handle.write(golden)

    # netlist copy, with the sum of the file as given, to name it in the result
    with open(os.path.realpath(args.netlist), "rb") as handle:
        raw = handle.read()
    with open(os.path.join(out, "netlist.sha256"), "w") as handle:
        handle.write(hashlib.sha256(raw).hexdigest() + "\n")
    netlist = raw.decode()
    netlist = remove_top_ports(netlist, args.top, args.remove_port)
    for module, pins in box_pins.items():
        netlist, count = drop_instance_pins(netlist, module, pins)
        if count == 0:
            fail(f"no pin {', '.join(sorted(pins))} of {module} in the netlist")
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    # Stage copies get the box modules, because the stages name the boxes without
    # defining them and the checker otherwise leaves the whole ladder out.
    stages = os.path.join(inputs, "stages")
    shutil.copytree(os.path.realpath(args.stages), stages)
    modules = box_modules(boxes)
    for name in sorted(os.listdir(stages)):
        if not name.endswith(".v"):
            continue
        path = os.path.join(stages, name)
        with open(path) as handle:
            text = handle.read()
        for module, pins in box_pins.items():
            text, _ = drop_instance_pins(text, module, pins)
        for definition in modules:
            module = re.search(r"module\s+([\w$]+)", definition).group(1)
            if not re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text):
                text += "\n" + definition
        with open(path, "w") as handle:
            handle.write(text)

    # job
    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: ['{args.clock}']",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(out, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
