#!/usr/bin/env python3
"""Four-input XOR network for the CRC-32 step of rtl/common/crc32_d32.sv.

Prints the node and output tables that crc32_d32 elaborates. Each output bit
of the step is the XOR of 12 to 17 input bits. We take, greedily, the
four-input XOR that the most rows share (at least two, ties to the one met
first), make it a node and put it in those rows in place of its inputs, until
no four inputs are shared. Each row is then closed by a chain of four-input
nodes over what is left of it.
"""

import collections
import itertools

POLY = 0xEDB88320
ZERO = 0xFF


def step_columns():
    columns = []
    for j in range(32):
        c = 1 << j
        for _ in range(32):
            c = (c >> 1) ^ (POLY if c & 1 else 0)
        columns.append(c)
    return columns


def network():
    columns = step_columns()
    rows = [set(j for j in range(32) if columns[j] >> k & 1) for k in range(32)]
    nodes = []
    while True:
        count = collections.Counter()
        for row in rows:
            for group in itertools.combinations(sorted(row), 4):
                count[group] += 1
        if not count:
            break
        group, uses = count.most_common(1)[0]
        if uses < 2:
            break
        index = 32 + len(nodes)
        nodes.append(list(group))
        for row in rows:
            if set(group) <= row:
                row -= set(group)
                row.add(index)
    outputs = []
    for row in rows:
        terms = sorted(row)
        while len(terms) > 4:
            nodes.append(terms[:4])
            terms = terms[4:] + [31 + len(nodes)]
        nodes.append(terms)
        outputs.append(31 + len(nodes))
    return nodes, outputs


def main():
    nodes, outputs = network()
    assert len(nodes) + 32 < ZERO
    words = ["32'h" + "_".join(f"{x:02X}" for x in node + [ZERO] * (4 - len(node))) for node in nodes]
    ends = [f"8'h{x:02X}" for x in outputs]
    print(f"  localparam int NODES = {len(nodes)};")
    print()
    print("  localparam logic [32*NODES-1:0] NODE_TABLE = {")
    print(",\n".join("    " + ", ".join(words[i:i + 6]) for i in range(0, len(words), 6)))
    print("  };")
    print()
    print("  localparam logic [255:0] OUTPUT_TABLE = {")
    print(",\n".join("    " + ", ".join(ends[i:i + 8]) for i in range(0, 32, 8)))
    print("  };")


if __name__ == "__main__":
    main()
