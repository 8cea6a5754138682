#!/usr/bin/env python3
# Level hash independence study

"""Joint member choices of levels in series, old and new level hash.

Usage: level_hash_study.py [old|new|two-round] [flows] [seed]

Each case draws random mixed signatures T, hashes them on every level with
that level's seed, reduces H[31:16] to the member count as the level does,
and compares the joint counts with the product of the members' shares. It
prints the chi-square of each case as a z value, (chi2 - df) / sqrt(2 df).
"""

import sys

import numpy as np

MASK32 = np.uint64(0xFFFFFFFF)
MASK16 = np.uint64(0xFFFF)


def field_multiply(multiplier, values):
    # shift-and-add product modulo x^32 + x^7 + x^3 + x^2 + 1
    product = np.zeros_like(values)
    term = values.copy()
    for k in range(32):
        if (multiplier >> k) & 1:
            product ^= term
        carry = (term >> np.uint64(31)) & np.uint64(1)
        term = ((term << np.uint64(1)) & MASK32) ^ (carry * np.uint64(0x8D))
    return product


def rotate(values, amount, width):
    mask = np.uint64((1 << width) - 1)
    return ((values << np.uint64(amount)) | (values >> np.uint64(width - amount))) & mask


def linear_hash(mixed, seed):
    return (mixed & MASK32) ^ field_multiply(0x9E3779B9 ^ seed, mixed >> np.uint64(32))


def round_function(x):
    def r(amount):
        return rotate(x, amount, 16)
    return ((r(1) & r(5)) | (r(3) & r(10)) | (r(6) & r(13))) ^ r(7)


def hash_old(mixed, seed):
    linear = linear_hash(mixed, seed)
    return linear ^ (~rotate(linear, 31, 32) & rotate(linear, 30, 32) & MASK32)


def hash_new(mixed, seed, rounds=3):
    linear = linear_hash(mixed, seed)
    halves = [linear & MASK16, linear >> np.uint64(16)]
    for i in range(rounds):
        halves.append(halves[i] ^ round_function(halves[i + 1]))
    return (halves[-1] << np.uint64(16)) | halves[-2]


def member_index(hash_value, count):
    return ((hash_value >> np.uint64(16)) * np.uint64(count)) >> np.uint64(16)


def member_shares(count):
    upper = np.arange(65536, dtype=np.uint64) << np.uint64(16)
    return np.bincount(member_index(upper, count).astype(np.int64), minlength=count) / 65536.0


def joint_z(hash_function, seeds, counts, flows, rng):
    mixed = rng.integers(0, 2**64, size=flows, dtype=np.uint64)
    cell = np.zeros(flows, dtype=np.int64)
    expected = np.ones(1)
    for seed, count in zip(seeds, counts):
        cell = cell * count + member_index(hash_function(mixed, seed), count).astype(np.int64)
        expected = np.outer(expected, member_shares(count)).ravel()
    observed = np.bincount(cell, minlength=expected.size)
    due = expected * flows
    chi2 = ((observed - due) ** 2 / due).sum()
    freedom = expected.size - 1
    return (chi2 - freedom) / np.sqrt(2 * freedom)


def main():
    name = sys.argv[1] if len(sys.argv) > 1 else "new"
    flows = int(sys.argv[2]) if len(sys.argv) > 2 else 1 << 22
    rng = np.random.default_rng(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    hash_function = {
        "old": hash_old,
        "new": hash_new,
        "two-round": lambda mixed, seed: hash_new(mixed, seed, rounds=2),
    }[name]
    random_seeds = [int(x) for x in rng.integers(0, 1 << 24, size=4)]
    cases = [
        ((0, 1, 2), (4, 4, 4)),
        ((1, 2, 3), (4, 4, 4)),
        ((0x10, 0x20, 0x30), (4, 4, 4)),
        ((0x000000, 0xFFFFFF, 0x555555), (4, 4, 4)),
        ((0, 1, 2, 3), (4, 4, 4, 4)),
        ((0x000000, 0xFFFFFF, 0x555555, 0xAAAAAA), (4, 4, 4, 4)),
        ((0, 1, 2), (16, 16, 16)),
        ((0, 1, 2, 3), (2, 2, 2, 2)),
        ((0, 1, 2), (64, 64, 2)),
        ((1, 2, 3, 4), (16, 16, 4, 4)),
        ((0, 1, 2), (255, 255, 3)),
        ((0, 1, 2, 3), (16, 16, 16, 16)),
        ((0, 1, 2, 3), (3, 5, 7, 255)),
        (tuple(random_seeds), (4, 4, 4, 4)),
        (tuple(random_seeds[:3]), (64, 64, 16)),
    ]
    print(f"hash {name}, {flows} flows a case")
    worst = 0.0
    for seeds, counts in cases:
        z = joint_z(hash_function, seeds, counts, flows, rng)
        worst = max(worst, abs(z))
        seed_text = ",".join(f"{seed:06x}" for seed in seeds)
        count_text = "x".join(str(count) for count in counts)
        print(f"seeds {seed_text:<30} members {count_text:<12} z {z:8.1f}", flush=True)
    print(f"worst |z| {worst:.1f}")


if __name__ == "__main__":
    main()
