#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# schedule.py : cycle model of the strip and item schedule
# ----------------------------------------------------------------------------

import argparse
import math
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from sse_model.correlator import ITEMS, PAIRS, ROUND_CYCLES, STRIP_BEATS, round_plan, round_wraps  # noqa: E402

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

FRAME_STRIPS = 32
LANE_RANGE   = range(3, 11)

# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------


def simulate(lanes, strips, drain_interval=1):
    """Run a stream of `strips` strips that is always valid and then stops.

    The writer takes one beat a cycle into the bank it fills whenever that bank
    is free. A round starts at the base position (strip, item) when the base
    strip's bank is full and, at item 0, that strip's result bank is free. A
    round that would run into the next strip takes its items if that strip's
    bank is full, and then also waits for that strip's result bank; if the bank
    is not full, the round is partial: it ends at item 255 and the next round
    starts at item 0 of the next strip. A strip's result bank is free once the
    strip two before it has drained. A bank is released at the end of the
    round that reads its last item. The CORDIC drains one result every
    `drain_interval` cycles. The run ends when every result has drained or no
    progress is possible.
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

    def strip_full(strip):
        return strip in bank_strip and bank_full[bank_strip.index(strip)]

    def result_free(strip):
        return strip < 2 or results_drained[strip - 2] == ITEMS

    base_strip = 0
    base_item = 0
    round_end = None
    round_items = []
    rounds = []
    stalls_after_start = 0
    result_waits = 0
    spans = set()

    cycle = 0
    idle_cycles = 0
    while drain_strip < strips and idle_cycles < 4 * STRIP_BEATS:
        progress = False

        # round completion and bank release
        if round_end is not None and cycle == round_end:
            for strip, item in round_items:
                results_written[strip] += 1
                if item == ITEMS - 1:
                    bank = bank_strip.index(strip)
                    bank_full[bank] = False
                    bank_strip[bank] = None
            round_end = None
            progress = True

        # round issue
        if round_end is None and base_strip < strips:
            wraps = round_wraps(base_item, lanes)
            next_full = strip_full(base_strip + 1)
            ready = strip_full(base_strip) and (base_item > 0 or result_free(base_strip))
            if ready and wraps and next_full and not result_free(base_strip + 1):
                ready = False
                result_waits += 1
            if ready:
                round_items, next_base = round_plan(base_strip, base_item, lanes, next_full)
                round_end = cycle + ROUND_CYCLES
                rounds.append((cycle, base_strip, base_item, len(round_items)))
                spans.add((len({strip for strip, _ in round_items}),
                           len({(strip, item // PAIRS) for strip, item in round_items})))
                base_strip, base_item = next_base
                progress = True
            elif rounds:
                stalls_after_start += 1

        # writer, stream always valid until its last strip
        if not bank_full[fill_bank] and strip_in < strips:
            if beat == 0:
                bank_strip[fill_bank] = strip_in
            beat += 1
            progress = True
            if beat == STRIP_BEATS:
                tlast_cycles.append(cycle)
                bank_full[fill_bank] = True
                fill_bank ^= 1
                beat = 0
                strip_in += 1

        # CORDIC drain
        if drain_wait > 0:
            drain_wait -= 1
            progress = True
        elif drain_strip < strips and results_drained[drain_strip] < results_written[drain_strip]:
            results_drained[drain_strip] += 1
            drain_wait = drain_interval - 1
            progress = True
            if results_drained[drain_strip] == ITEMS:
                drain_strip += 1

        idle_cycles = 0 if (progress or round_end is not None) else idle_cycles + 1
        cycle += 1

    return {
        "tlast_cycles": tlast_cycles,
        "rounds":       rounds,
        "drained":      sum(results_drained[:strips]),
        "complete":     drain_strip == strips,
        "end_cycle":    cycle,
        "stalls":       stalls_after_start,
        "result_waits": result_waits,
        "spans":        spans,
    }


def partial_rounds(run, lanes):
    return sum(1 for *_, count in run["rounds"] if count < lanes)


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
    parser = argparse.ArgumentParser(description="strip interval and isolated frames for every lane count")
    parser.add_argument("--strips", type=int, default=64)
    parser.add_argument("--skip", type=int, default=2, help="strips left out as start-up")
    parser.add_argument("--drain-interval", type=int, default=0, help="CORDIC cycles a result; 0 takes 64 // lanes")
    arguments = parser.parse_args()

    failures = 0

    # Sustained stream
    print("Sustained stream")
    print(f"{'lanes':>5} {'target':>9} {'mean':>9} {'intervals':>9} {'min':>6} {'max':>6} {'stalls':>6} {'partial':>7}"
          f"  round spans (strips, patches)")
    for lanes in LANE_RANGE:
        drain = arguments.drain_interval or ROUND_CYCLES // lanes
        run = simulate(lanes, arguments.strips, drain)
        mean, intervals = steady_mean(run["tlast_cycles"], lanes, arguments.skip)
        target = Fraction(STRIP_BEATS * PAIRS, lanes)
        steps = [b - a for a, b in zip(run["tlast_cycles"][arguments.skip:], run["tlast_cycles"][arguments.skip + 1:])]
        partial = partial_rounds(run, lanes)
        ok = (run["complete"] and mean == target and run["stalls"] == 0
              and partial == (1 if arguments.strips * ITEMS % lanes else 0)
              and max(patches for _, patches in run["spans"]) <= 2)
        failures += not ok
        print(f"{lanes:>5} {float(target):>9.1f} {float(mean):>9.1f} {intervals:>9} {min(steps):>6} {max(steps):>6} "
              f"{run['stalls']:>6} {partial:>7}  {sorted(run['spans'])}{'' if ok else '  MISS'}")

    # Isolated frames: one frame, then nothing
    print()
    print("Isolated frame")
    print(f"{'lanes':>5} {'strips':>6} {'items':>6} {'drained':>7} {'rounds':>6} {'last round':>10} {'partial':>7} "
          f"{'end cycle':>9}")
    for lanes in LANE_RANGE:
        drain = arguments.drain_interval or ROUND_CYCLES // lanes
        for strips in (1, FRAME_STRIPS):
            run = simulate(lanes, strips, drain)
            items = strips * ITEMS
            partial = partial_rounds(run, lanes)
            last_count = run["rounds"][-1][3] if run["rounds"] else 0
            ok = (run["complete"] and run["drained"] == items and last_count == (items % lanes or lanes)
                  and partial == (1 if items % lanes else 0))
            failures += not ok
            print(f"{lanes:>5} {strips:>6} {items:>6} {run['drained']:>7} {len(run['rounds']):>6} {last_count:>10} "
                  f"{partial:>7} {run['end_cycle']:>9}{'' if ok else '  MISS'}")

    # Slow CORDIC: rounds wait for the next result bank, none is partial
    print()
    print("Slow CORDIC, 8 strips, drain interval 2 x 64 / lanes")
    print(f"{'lanes':>5} {'drained':>7} {'wait cycles':>11} {'partial':>7}")
    for lanes in LANE_RANGE:
        run = simulate(lanes, 8, 2 * ROUND_CYCLES // lanes)
        partial = partial_rounds(run, lanes)
        ok = (run["complete"] and partial == (1 if 8 * ITEMS % lanes else 0)
              and (run["result_waits"] > 0 or ITEMS % lanes == 0))
        failures += not ok
        print(f"{lanes:>5} {run['drained']:>7} {run['result_waits']:>11} {partial:>7}{'' if ok else '  MISS'}")

    print("SCHEDULE PASS" if failures == 0 else f"SCHEDULE FAIL ({failures} checks)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
