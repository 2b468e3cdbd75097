#!/usr/bin/env python3
"""Worst wait of a writeback word for its bank, over every reachable state of the crossbar rule."""

import argparse
import itertools
import sys
from collections import deque

PORTS = 3
BANKS = (0, 1)


def step(state, offered, edge):
    """One edge of the rule that the bench's crossbar reference follows; returns the new state and the waits."""
    registers, buffers = (list(part) for part in state)
    accepted = [offered[port] is not None and buffers[port] is None for port in range(PORTS)]
    buffer_writes = [False] * PORTS
    register_writes = [False] * PORTS
    waits = []

    # One write a bank: buffered words first, oldest then lowest port; then new words, lowest port
    for bank in BANKS:
        buffered = [port for port in range(PORTS) if buffers[port] and buffers[port][0] == bank]
        if buffered:
            buffer_writes[min(buffered, key=lambda port: (buffers[port][1], port))] = True
            continue
        waiting = [port for port in range(PORTS) if registers[port] and registers[port][0] == bank]
        if waiting:
            register_writes[min(waiting)] = True

    # A losing word moves to an empty or draining buffer, else stays; ready is an empty buffer
    for port in range(PORTS):
        if buffer_writes[port]:
            waits.append((edge - buffers[port][1] - 1, buffers[port][2]))
            buffers[port] = None
        if register_writes[port]:
            waits.append((edge - registers[port][1] - 1, registers[port][2]))
            registers[port] = None
        elif registers[port] and buffers[port] is None:
            buffers[port] = registers[port]
            registers[port] = None
        free = registers[port] is None and buffers[port] is None and not buffer_writes[port]
        if accepted[port]:
            registers[port] = (offered[port], edge, free)
    return (tuple(registers), tuple(buffers)), waits


def canonical(state, edge):
    def relative(word):
        return None if word is None else (word[0], edge - word[1], word[2])
    return tuple(tuple(relative(word) for word in part) for part in state)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bound", type=int, default=4, help="cycles a word that entered a free port may wait")
    args = parser.parse_args()
    start = ((None,) * PORTS, (None,) * PORTS)
    offers = list(itertools.product((None,) + BANKS, repeat=PORTS))
    seen = {canonical(start, 0)}
    queue = deque([(start, 0)])
    worst_free = 0
    worst_any = 0
    while queue:
        state, edge = queue.popleft()
        for offered in offers:
            following, waits = step(state, offered, edge + 1)
            for wait, free in waits:
                worst_any = max(worst_any, wait)
                if free:
                    worst_free = max(worst_free, wait)
            key = canonical(following, edge + 1)
            if key not in seen:
                seen.add(key)
                queue.append((following, edge + 1))
        if len(seen) % 500 == 0:
            print(f"{len(seen)} states so far", flush=True)
    print(f"{len(seen)} reachable states")
    print(f"longest wait of a word that entered a free port: {worst_free} cycles")
    print(f"longest wait of any word: {worst_any} cycles")
    if worst_free > args.bound:
        print(f"FAIL: above the bound of {args.bound} cycles")
        return 1
    print(f"PASS: within the bound of {args.bound} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
