#!/usr/bin/env python3
"""Worst-case fit window in core cycles for TAPS 7, 9 and 11."""

import argparse
import sys

CHANNELS = 16
WORDS_PER_SLOT = 256
CONTEXT_SWITCH = 16
PIPELINE = 15
SOLVE = 48
SOLVER_SPACING = 49
FINISH = 40
LAST_ROWS = 4
LIMIT = 4800


def dump_spread(slot_cycles):
    # Dump 0 at the last word of slot 0, dump 15 at the first word of slot 15
    return (CHANNELS - 1) * slot_cycles - (WORDS_PER_SLOT - 1)


def window(taps, iterations, slot_cycles):
    read_pass = 5 * taps + 1

    # The other context's pass, or the solver's spacing of the passes, may outlast a loop.
    # A loop ends when d1 is written, and the last one waits for a1 as well.
    loop = max(read_pass + PIPELINE + SOLVE, 2 * max(read_pass, SOLVER_SPACING))
    service = iterations * loop / 2 + FINISH + LAST_ROWS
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
    over = []
    for taps in (7, 9, 11):
        loop, service, fit_window = window(taps, args.iterations, tight)
        _, _, relaxed = window(taps, args.iterations, loose)
        mark = "  over" if fit_window > LIMIT else ""
        print(f"{taps:4d}  {loop:12d}  {service:10.0f}  {fit_window:10.0f}  {relaxed:13.0f}  {LIMIT}{mark}")
        if fit_window > LIMIT:
            over.append(taps)

    # Every TAPS that the architecture accepts must fit
    if over:
        print(f"FAIL: fit window over {LIMIT} cycles at TAPS {', '.join(map(str, over))}")
        sys.exit(1)


if __name__ == "__main__":
    main()
