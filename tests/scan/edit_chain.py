#!/usr/bin/env python3
"""Copy of a stitched netlist with one scan chain edited, for the test cases of the scan shift check"""

import argparse
import re
import sys
from pathlib import Path

SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("fault", choices=["swap", "tie", "invert"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    inputs = list(SCAN_INPUT.finditer(text))
    if len(inputs) < 3:
        sys.exit(f"{arguments.netlist} has {len(inputs)} scan inputs, too few for this case")

    # Flops are picked by their place in the netlist
    if arguments.fault == "swap":
        first = inputs[len(inputs) // 3]
        second = inputs[2 * len(inputs) // 3]
        if first.group(1) == second.group(1):
            sys.exit("the two scan inputs picked share a net")
        edits = [(first, second.group(1)), (second, first.group(1))]
    elif arguments.fault == "tie":
        edits = [(inputs[len(inputs) // 2], "1'b0")]
    else:
        # The chain still shifts, with the other polarity, so this case must pass.
        net = inputs[len(inputs) // 4].group(1)
        declaration = text.index("\n wire ")
        end = text.rindex("endmodule")
        text = (text[:declaration] + "\n wire scan_test_inverted;" + text[declaration:end]
                + f" INVx1_ASAP7_75t_R scan_test_inverter (.A({net}), .Y(scan_test_inverted));\n"
                + text[end:])

        # The inserted lines moved every offset, so the scan inputs are found again.
        inputs = list(SCAN_INPUT.finditer(text))
        edits = [(inputs[len(inputs) // 4], "scan_test_inverted")]

    # Replace from the end, so that earlier offsets stay valid
    for match, net in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:match.start(1)] + net + text[match.end(1):]
        print(f"SI at offset {match.start()} now on {net.strip()} (was {match.group(1).strip()})")
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
