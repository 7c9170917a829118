#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# schedule.py : cycle model of the strip and item schedule
# ----------------------------------------------------------------------------

import argparse
import math
import sys
from fractions import Fraction

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

STRIP_BEATS  = 1024
ITEMS        = 256
PAIRS        = 16
ROUND_CYCLES = 64
LANE_RANGE   = range(3, 11)


def simulate(lanes, strips, drain_interval=1):
    """Run `strips` strips of an always-valid stream; return tlast cycles and correlator stalls.

    The writer takes one beat a cycle into the bank it fills whenever that bank is
    free. A round of `lanes` items starts when the banks of all its strips are full
    and the result bank of each of its strips has been drained of the strip two
    before it. A bank is released at the end of the round that reads its last item.
    The CORDIC drains one result every `drain_interval` cycles.
    """
    bank_strip = [None, None]
    bank_full = [False, False]
    fill_bank = 0
    beat = 0
    strip_in = 0
    tlast_cycles = []

    results_written = [0] * (strips + 2)
    results_drained = [0] * (strips + 2)
    drain_strip = 0
    drain_wait = 0

    total_rounds = math.ceil(strips * ITEMS / lanes)
    round_index = 0
    round_end = None
    round_strips = []
    stalls_after_start = 0
    spans = set()

    cycle = 0
    while round_index < total_rounds or round_end is not None:

        # round completion and bank release
        if round_end is not None and cycle == round_end:
            first = (round_index - 1) * lanes
            for index in range(first, min(first + lanes, strips * ITEMS)):
                strip, item = divmod(index, ITEMS)
                results_written[strip] += 1
                if item == ITEMS - 1:
                    bank = bank_strip.index(strip)
                    bank_full[bank] = False
                    bank_strip[bank] = None
            round_end = None

        # round issue
        if round_end is None and round_index < total_rounds:
            first = round_index * lanes
            last = min(first + lanes, strips * ITEMS) - 1
            needed = sorted({first // ITEMS, last // ITEMS})
            banks_ready = all(strip in bank_strip and bank_full[bank_strip.index(strip)] for strip in needed)
            results_ready = all(strip < 2 or results_drained[strip - 2] == ITEMS for strip in needed)
            if banks_ready and results_ready:
                round_end = cycle + ROUND_CYCLES
                round_strips = needed
                spans.add((len(needed), len({index // PAIRS for index in range(first, last + 1)})))
                round_index += 1
            elif round_index > 0:
                stalls_after_start += 1

        # writer, stream always valid
        if not bank_full[fill_bank] and strip_in < strips:
            if beat == 0:
                bank_strip[fill_bank] = strip_in
            beat += 1
            if beat == STRIP_BEATS:
                tlast_cycles.append(cycle)
                bank_full[fill_bank] = True
                fill_bank ^= 1
                beat = 0
                strip_in += 1

        # CORDIC drain
        if drain_wait > 0:
            drain_wait -= 1
        elif drain_strip < strips and results_drained[drain_strip] < results_written[drain_strip]:
            results_drained[drain_strip] += 1
            drain_wait = drain_interval - 1
            if results_drained[drain_strip] == ITEMS:
                drain_strip += 1

        cycle += 1

    return tlast_cycles, stalls_after_start, spans


def period_strips(lanes):
    """Strips after which the item-to-lane pattern repeats."""
    return lanes // math.gcd(lanes, ITEMS)


def steady_mean(tlast_cycles, lanes, skip):
    """Mean tlast interval over a whole number of schedule periods after `skip` strips."""
    period = period_strips(lanes)
    intervals = len(tlast_cycles) - 1 - skip
    intervals -= intervals % period
    if intervals <= 0:
        raise ValueError("too few strips for one schedule period")
    first = tlast_cycles[skip]
    return Fraction(tlast_cycles[skip + intervals] - first, intervals), intervals

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="strip interval for every lane count")
    parser.add_argument("--strips", type=int, default=64)
    parser.add_argument("--skip", type=int, default=2, help="strips left out as start-up")
    parser.add_argument("--drain-interval", type=int, default=0, help="CORDIC cycles a result; 0 takes 64 // lanes")
    arguments = parser.parse_args()

    failures = 0
    print(f"{'lanes':>5} {'target':>9} {'mean':>9} {'intervals':>9} {'min':>6} {'max':>6} {'stalls':>6}  round spans (strips, patches)")
    for lanes in LANE_RANGE:
        drain = arguments.drain_interval or ROUND_CYCLES // lanes
        tlast_cycles, stalls, spans = simulate(lanes, arguments.strips, drain)
        mean, intervals = steady_mean(tlast_cycles, lanes, arguments.skip)
        target = Fraction(STRIP_BEATS * PAIRS, lanes)
        steps = [b - a for a, b in zip(tlast_cycles[arguments.skip:], tlast_cycles[arguments.skip + 1:])]
        ok = mean == target and stalls == 0 and max(patches for _, patches in spans) <= 2
        failures += not ok
        print(f"{lanes:>5} {float(target):>9.1f} {float(mean):>9.1f} {intervals:>9} {min(steps):>6} {max(steps):>6} "
              f"{stalls:>6}  {sorted(spans)}{'' if ok else '  MISS'}")

    print("SCHEDULE PASS" if failures == 0 else f"SCHEDULE FAIL ({failures} lane counts)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
