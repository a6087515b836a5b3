#!/usr/bin/env python3
"""Write copies of RTL files in which each clock gate becomes a flip-flop enable.

The formal runs use one clock. The gate latches its enable while the clock is low, so a flip-flop
behind it loads at a rising edge exactly when the enable was true in the cycle before that edge,
which is what an enable on the ungated clock gives.
"""
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)clock_gate\s+\w+\s*\(\s*\n(.*?)\n\s*\);\s*$", re.M | re.S)
PORT = re.compile(r"\.(\w+)\s*\((.*)\),?\s*$")


def ungate(text):
    clocks = {}

    def replace(match):
        ports = {}
        for line in match.group(2).splitlines():
            found = PORT.search(line.strip())
            ports[found.group(1)] = found.group(2).strip()
        clocks[ports["gated_clk"]] = ports["clk"]
        return f"{match.group(1)}assign {ports['gated_clk']} = ({ports['enable']}) || ({ports['test_enable']});"

    text = INSTANCE.sub(replace, text)
    for gated, clock in clocks.items():
        pattern = re.compile(rf"always_ff @\(posedge {gated}\) begin")
        text, count = pattern.subn(f"always_ff @(posedge {clock}) if ({gated}) begin", text)
        if count == 0:
            sys.exit(f"ungate: no flip-flop on {gated}")
    if "clock_gate" in re.sub(r"//.*", "", text):
        sys.exit("ungate: a clock gate is left")
    return text


def main():
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        source = Path(name)
        (out_dir / source.name).write_text(ungate(source.read_text()))


if __name__ == "__main__":
    main()
