#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py
# Chain lengths, polarities and probes for the shift bench
# ----------------------------------------------------------------------

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("chain_file")
parser.add_argument("output_dir")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--max-length", type=int, default=1024)
args = parser.parse_args()


def fail(message):
    sys.exit(f"scan_chains: {args.chain_file}: {message}")


# Chain file
inverting = False
chains = [[] for _ in range(args.chains)]
seen = set()
for number, line in enumerate(open(args.chain_file), 1):
    if line.startswith("#"):
        if "QN" in line and "inverts at every position" in line:
            inverting = True
        continue
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 3:
        fail(f"line {number} is not 'chain position instance'")
    chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
    if not 0 <= chain < args.chains:
        fail(f"line {number} names chain {chain}")
    if position != len(chains[chain]):
        fail(f"line {number} gives position {position} where {len(chains[chain])} is next")
    if instance in seen:
        fail(f"line {number} repeats {instance}")
    seen.add(instance)
    chains[chain].append(instance)

# The file states the polarity once for all links, and the bench takes
# one bit per flop, so that a chain file with its own polarity column
# would need only this script changed.
if not inverting:
    fail("no statement of the link polarity in its header")
for chain, flops in enumerate(chains):
    if not flops:
        fail(f"chain {chain} is empty")
    if len(flops) > args.max_length:
        fail(f"chain {chain} has {len(flops)} flops, over {args.max_length}")

# Bench inputs
os.makedirs(args.output_dir, exist_ok=True)
with open(os.path.join(args.output_dir, "chain_lengths.hex"), "w") as out:
    for flops in chains:
        out.write(f"{len(flops):04x}\n")

with open(os.path.join(args.output_dir, "chain_inversions.hex"), "w") as out:
    for flops in chains:
        mask = (1 << len(flops)) - 1 if inverting else 0
        out.write(f"{mask:x}\n")

with open(os.path.join(args.output_dir, "chain_probes.svh"), "w") as out:
    out.write("// Flop outputs by chain and position\n")
    for chain, flops in enumerate(chains):
        for position, instance in enumerate(flops):
            out.write(f"assign flop_output[{chain}][{position}] = dut.\\{instance} .QN;\n")

lengths = sorted(len(flops) for flops in chains)
print(f"scan_chains: {len(seen)} flops in {args.chains} chains of {lengths[0]} to {lengths[-1]}")
