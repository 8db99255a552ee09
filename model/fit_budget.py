#!/usr/bin/env python3
"""Worst-case fit window in core cycles for TAPS 7, 9 and 11."""

import argparse
import sys

CHANNELS = 16
WORDS_PER_SLOT = 256
CONTEXT_SWITCH = 16
PIPELINE = 15
SOLVE = 35
FINISH = 40
LIMIT = 4800


def dump_spread(slot_cycles):
    # Dump 0 at the last word of slot 0, dump 15 at the first word of slot 15
    return (CHANNELS - 1) * slot_cycles - (WORDS_PER_SLOT - 1)


def window(taps, iterations, slot_cycles):
    read_pass = 5 * taps + 1

    # From TAPS 11 the other context's pass outlasts the pipeline and the solve
    loop = max(read_pass + PIPELINE + SOLVE, 2 * read_pass)
    service = iterations * loop / 2 + FINISH
    return loop, service, CHANNELS * service - dump_spread(slot_cycles)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iterations", type=int, default=8)
    args = parser.parse_args()

    # The tight case hides the context switch, which packs the dumps closest together
    tight = WORDS_PER_SLOT
    loose = WORDS_PER_SLOT + CONTEXT_SWITCH
    print(f"dump spread {dump_spread(tight)} cycles ({dump_spread(loose)} with {CONTEXT_SWITCH}-cycle switches)")
    print(f"service limit per channel {(LIMIT + dump_spread(tight)) / CHANNELS:.0f} cycles")
    print("TAPS  context loop  F (cycles)  fit window  with switches  limit")
    worst = 0
    for taps in (7, 9, 11):
        loop, service, fit_window = window(taps, args.iterations, tight)
        _, _, relaxed = window(taps, args.iterations, loose)
        worst = max(worst, fit_window)
        print(f"{taps:4d}  {loop:12d}  {service:10.0f}  {fit_window:10.0f}  {relaxed:13.0f}  {LIMIT}")
    if worst > LIMIT:
        print(f"FAIL: fit window {worst:.0f} cycles over {LIMIT}")
        sys.exit(1)


if __name__ == "__main__":
    main()
