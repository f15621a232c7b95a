#!/usr/bin/env python3
# ===========================================================================
# pwe_sequencer_gold.py : Gold sequence vectors for the sequencer test
# ===========================================================================
"""Writes the QPSK reference bits of TS 38.211 section 5.2.1 for the seeds of
the sequencer testbench, or prints the start-state constants of the RTL."""

import argparse
import pathlib

NC = 1600
LENGTH = 1224
STATE = 31

# seeds of the two testbench occasions, symbols 0 to 3
SEEDS = [
    0x00000000, 0x00000001, 0x7FFFFFFF, 0x12345678,
    0x2AAAAAAA, 0x55555555, 0x00F0F0F1, 0x6B8B4567,
]


def gold(seed, length=LENGTH):
    total = NC + length
    x1 = [1] + [0] * 30
    x2 = [(seed >> i) & 1 for i in range(STATE)]
    for n in range(total):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + NC] + x2[n + NC]) % 2 for n in range(length)]


def start_states():
    # x1 is fixed, x2 is tracked as masks over the seed bits
    x1 = [1] + [0] * 30
    x2 = [1 << i for i in range(STATE)]
    for n in range(NC):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    x1_start = sum(bit << i for i, bit in enumerate(x1[NC:NC + STATE]))
    return x1_start, x2[NC:NC + STATE]


def print_constants():
    x1_start, masks = start_states()
    print(f"localparam logic [30:0] X1_START = 31'h{x1_start:08x};")
    for row, mask in enumerate(masks):
        print(f"      {row:<2} : return 31'h{mask:08x};")


def check_constants():
    # the closed form must give the same bits as the plain recurrence
    x1_start, masks = start_states()
    for seed in SEEDS:
        x2 = [bin(masks[i] & seed).count("1") & 1 for i in range(STATE)]
        x1 = [(x1_start >> i) & 1 for i in range(STATE)]
        bits = []
        for n in range(LENGTH):
            bits.append(x1[n] ^ x2[n])
            x1.append(x1[n + 3] ^ x1[n])
            x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
        assert bits == gold(seed), f"closed form differs for seed {seed:#x}"


def write_vectors(folder):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "pwe_sequencer_seeds.hex", "w") as seeds_file:
        for seed in SEEDS:
            seeds_file.write(f"{seed:08x}\n")
    with open(folder / "pwe_sequencer_gold.hex", "w") as gold_file:
        for seed in SEEDS:
            value = sum(bit << n for n, bit in enumerate(gold(seed)))
            gold_file.write(f"{value:0{LENGTH // 4}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/unit", help="vector folder")
    parser.add_argument("--constants", action="store_true",
                        help="print the start-state constants of the RTL")
    args = parser.parse_args()
    check_constants()
    if args.constants:
        print_constants()
    else:
        write_vectors(pathlib.Path(args.out))


if __name__ == "__main__":
    main()
