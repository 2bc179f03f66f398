#!/usr/bin/env python3
# Overflow lines of a tracker table with a given number of lines
import math
import sys

LINES = int(sys.argv[1]) if len(sys.argv) > 1 else 4096
BUCKETS = 2048
NODES = 8
TERMS = 48


def convolve(a, b):
    c = [0.0] * TERMS
    for i, x in enumerate(a):
        if x:
            for j in range(TERMS - i):
                c[i + j] += x * b[j]
    return c


# Share out the lines of one bucket, binomially
p = 1 / BUCKETS
bucket = [math.comb(LINES, k) * p ** k * (1 - p) ** (LINES - k) for k in range(NODES + TERMS)]
over = [sum(bucket[:NODES + 1])] + bucket[NODES + 1:NODES + TERMS]
print(f"{LINES} lines in {BUCKETS} buckets of {NODES} nodes")
print(f"bucket overflows with probability {sum(over[1:]):.3e}")

# Add the overflow of every bucket, taken as independent
total = [1.0] + [0.0] * (TERMS - 1)
power = over
count = BUCKETS
while count:
    if count & 1:
        total = convolve(total, power)
    power = convolve(power, power)
    count >>= 1

mean = BUCKETS * sum(k * x for k, x in enumerate(over))
print(f"expected overflow lines {mean:.3f}")
print("N    P(more than N lines overflow)")
for n in range(NODES * 2 + 1):
    print(f"{n:<4} {sum(total[n + 1:]):.3e}")
