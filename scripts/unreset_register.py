#!/usr/bin/env python3
"""Take the reset out of one register of a yosys netlist, for a planted fault."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: unreset_register.py NETLIST REGISTER OUTPUT")
    netlist, register, output = sys.argv[1:]
    text = open(netlist).read()

    # Tie LSR low in every flip-flop named after the register, one per bit
    instance = re.compile(r"(TRELLIS_FF #\([^;]*?\)\s+\\" + re.escape(register) + r"(?:_\d+)?\s+\([^;]*?)\.LSR\([^)]*\)",
                          re.S)
    changed, count = instance.subn(lambda match: match.group(1) + ".LSR(1'b0)", text)
    if count == 0:
        sys.exit(f"unreset_register: no flip-flop {register} with a reset in {netlist}")
    open(output, "w").write(changed)
    print(f"unreset_register: reset taken out of {count} flip-flops of {register}")


if __name__ == "__main__":
    main()
