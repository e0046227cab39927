"""Turn the stitcher's chain table into an include for the scan shift testbench."""

import re
import sys

COLUMNS = ["chain", "clock", "length", "first", "last", "parity"]
CHAINS = 16
CHAIN_LIMIT = 1100
CLOCKS = ("clk", "ring_clk")


def fail(message):
    sys.exit(f"chain table: {message}")


def read_table(table):
    try:
        with open(table) as text:
            lines = [line.rstrip("\n") for line in text if line.strip()]
    except OSError as error:
        fail(str(error))
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{table} does not start with the columns {' '.join(COLUMNS)}")

    chains = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{table} line {number} has {len(fields)} columns")
        row = dict(zip(COLUMNS, fields))
        try:
            for column in ("chain", "length", "parity"):
                row[column] = int(row[column])
        except ValueError:
            fail(f"{table} line {number} is not a chain row: {line}")
        if row["chain"] != len(chains):
            fail(f"{table} line {number} holds chain {row['chain']}, expected {len(chains)}")
        if row["clock"] not in CLOCKS:
            fail(f"chain {row['chain']} is on clock '{row['clock']}'")
        if not 1 <= row["length"] <= CHAIN_LIMIT:
            fail(f"chain {row['chain']} has length {row['length']}")
        if row["parity"] not in (0, 1):
            fail(f"chain {row['chain']} has parity {row['parity']}")
        chains.append(row)
    if len(chains) != CHAINS:
        fail(f"{table} has {len(chains)} chains, the testbench drives {CHAINS}")
    return chains


def scan_flops(netlist):
    # A free spare flip-flop, whose scan input is still on its group's tie
    # net, is on no chain.
    try:
        with open(netlist) as text:
            content = text.read()
    except OSError as error:
        fail(str(error))
    count = 0
    for match in re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", content, re.M | re.S):
        name, pins = match.groups()
        scan_in = re.search(r"\.SI\(\s*(\S+?)\s*\)", pins)
        if name.startswith("spare_") and scan_in and re.fullmatch(r"spare_\d+_\d+_low", scan_in.group(1)):
            continue
        count += 1
    return count


def main():
    if len(sys.argv) != 4:
        fail("usage: chain_table.py SCAN_CHAINS_TSV NETLIST OUTPUT_SVH")
    table, netlist, output = sys.argv[1:]
    chains = read_table(table)

    # every scan flip-flop of the netlist is on a chain
    flops = scan_flops(netlist)
    total = sum(row["length"] for row in chains)
    if flops != total:
        fail(f"the chains hold {total} flip-flops, {netlist} has {flops} scan flip-flops other than free spares")

    lengths = ", ".join(str(row["length"]) for row in chains)
    parities = ", ".join(f"1'b{row['parity']}" for row in chains)
    ring = ", ".join(f"1'b{int(row['clock'] == 'ring_clk')}" for row in chains)
    with open(output, "w") as text:
        text.write(f"localparam int CHAINS = {CHAINS};\n")
        text.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        text.write(f"localparam bit CHAIN_PARITY [CHAINS] = '{{{parities}}};\n")
        text.write(f"localparam bit CHAIN_ON_RING_CLOCK [CHAINS] = '{{{ring}}};\n")
        text.write("wire [CHAINS-1:0] first_flop_qn;\n")
        text.write("wire [CHAINS-1:0] last_flop_qn;\n")
        for row in chains:
            text.write(f"assign first_flop_qn[{row['chain']}] = dut.\\{row['first']} .QN;\n")
            text.write(f"assign last_flop_qn[{row['chain']}] = dut.\\{row['last']} .QN;\n")
    print(f"chain table: {CHAINS} chains, {total} flip-flops, equal to the scan flip-flops of {netlist}")


if __name__ == "__main__":
    main()
