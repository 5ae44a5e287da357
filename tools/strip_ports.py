"""Copy a flat netlist for a functional comparison: some output ports of the top become inner wires, and
some input pins of a black box are tied low."""

import argparse
import re
import sys


def strip_outputs(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"module {top} not found")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(ports) - len(kept) != len(names):
        sys.exit(f"{top} lacks some of the ports {' '.join(names)}")
    start, end = header.span(1)
    body_end = text.index("endmodule", end)
    body = text[end:body_end]
    for name in names:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;")
        body, count = declaration.subn(r"wire\1" + name + ";", body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {name}")
    return text[:start] + ", ".join(kept) + body + text[body_end:]


def pin_widths(boxes, module, pins):
    with open(boxes) as handle:
        text = handle.read()
    found = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule", text, re.S)
    if not found:
        sys.exit(f"{boxes} does not declare {module}")
    widths = {}
    for pin in pins:
        declaration = re.search(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?" + re.escape(pin) + r"\s*;", found.group(1))
        if not declaration:
            sys.exit(f"{module} has no input {pin}")
        high, low = declaration.groups()
        widths[pin] = abs(int(high) - int(low)) + 1 if high else 1
    return widths


def tie_box_pins(text, module, widths):
    instance = re.compile(r"^\s*" + re.escape(module) + r"\s+\S+\s*\((.*?)\)\s*;", re.S | re.M)
    tied = 0

    def tie(match):
        nonlocal tied
        block = match.group(0)
        for pin, width in widths.items():
            block, count = re.subn(r"\." + re.escape(pin) + r"\s*\([^()]*\)", f".{pin}({width}'b0)", block)
            tied += count
        return block

    text = instance.sub(tie, text)
    if tied == 0:
        sys.exit(f"no pin of {module} was tied")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("top")
    parser.add_argument("outputs", nargs="*")
    parser.add_argument("--box", nargs="+", metavar=("BOXES MODULE", "PIN"))
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text = handle.read()
    if arguments.outputs:
        text = strip_outputs(text, arguments.top, arguments.outputs)
    if arguments.box:
        boxes, module, *pins = arguments.box
        text = tie_box_pins(text, module, pin_widths(boxes, module, pins))
    with open(arguments.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
