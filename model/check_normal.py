#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_normal.py : normal operator against the explicit A^T W A
# ----------------------------------------------------------------------------

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import gen_unit_solver  # noqa: E402
from sse_model import kernel, solver  # noqa: E402

GRID_ROWS   = range(1, 7)
PAIRS       = 16
TRUE_VALUE  = 1000
ITERATIONS  = 32
MAP_ERROR   = 0.01

failures = 0


def report(ok, text):
    global failures
    failures += not ok
    print(f"{'pass' if ok else 'FAIL'}  {text}")


def reach(forward_lists):
    return max((max(abs(t[1]), abs(t[2])) for taps in forward_lists for t in taps if t[0]), default=0)


def applied_matrix(rows, image, normal_taps):
    """Columns of the model's normal operator, one unit vector at a time."""
    cells = kernel.GRID_COLS * rows
    columns = []
    for i in range(cells):
        unit = [0] * cells
        unit[i] = 1
        columns.append(solver.normal_product(rows, unit, image, normal_taps))
    return np.array(columns, dtype=np.int64).T


def expected_matrix(rows, forward_lists, normal):
    exact = kernel.normal_matrix(rows, forward_lists, normal["ridge"])
    return np.vectorize(lambda v: kernel.scaled(v, normal["target"], normal["peak"]), otypes=[np.int64])(exact)


def compare(name, forward_lists, normal, image, normal_taps):
    """Exact match on every grid for forward reach 1; larger reach is truncated."""
    exact = reach(forward_lists) <= 1
    for rows in GRID_ROWS:
        applied = applied_matrix(rows, image, normal_taps)
        expected = expected_matrix(rows, forward_lists, normal)
        wrong = np.argwhere(applied != expected)
        if exact:
            detail = ""
            if len(wrong):
                i, j = wrong[0]
                detail = (f", first at cell {i} (row {i // 16}, column {i % 16}) from cell {j}: "
                          f"applied {applied[i, j]}, A^T W A {expected[i, j]}")
            report(len(wrong) == 0, f"{name}: {rows} rows, NT {normal_taps}, {len(wrong)} entries differ{detail}")
        elif rows == GRID_ROWS[-1]:
            print(f"info  {name}: forward reach {reach(forward_lists)}, truncated, "
                  f"{len(wrong)} of {np.count_nonzero(expected)} entries differ at {rows} rows")


# ----------------------------------------------------------------------------
# Two-tap row: one pair, m[i] = x[i] + x[i+1], one row of 16 cells
# ----------------------------------------------------------------------------

row_forward = [[(1, 0, 0), (1, 1, 0)]] + [[] for _ in range(PAIRS - 1)]
row_normal = kernel.normal_lists(row_forward)
row_image = kernel.kernel_image(row_forward, row_normal)
row_taps = row_normal["taps"]
compare("two-tap row", row_forward, row_normal, row_image, row_taps)

truth = np.ones(16, dtype=np.int64)
forward = kernel.forward_matrix(1, row_forward[0])
right = forward.T @ (forward @ truth)
applied = [int(v) for v in solver.normal_product(1, [int(v) for v in truth], row_image, row_taps)]
right = [int(v) for v in right]
report(applied == right, f"two-tap row: N x_true {applied[:3]}..., b {right[:3]}...")

# Solve for the true map through the model's first pass and CG
measurements = [0] * 256
values = forward @ (TRUE_VALUE * truth)
for patch in range(16):
    measurements[patch * 16] = (int(values[patch]) << 4) & 0xFFFFF | (1 << 20)
result = solver.solve(measurements, 1, row_image, ITERATIONS, 2, row_taps, 0)
cells = np.array(result["out"], dtype=np.float64) / 65536.0
scale = cells.mean()
worst = float(np.max(np.abs(cells / scale - 1.0)))
report(worst < MAP_ERROR, f"two-tap row: solved map within {100 * worst:.3f}% of a constant map "
                          f"(limit {100 * MAP_ERROR:.0f}%), stop '{result['stop']}'")

# ----------------------------------------------------------------------------
# Kernels of the benches
# ----------------------------------------------------------------------------

bench = gen_cases.cases(2, 1)
seen = set()
for name, case in bench.items():
    built = case["kernel"]
    if id(built) in seen:
        continue
    seen.add(id(built))
    compare(f"bench {name}", built["forward_lists"], built["normal"], built["image"], built["normal_taps"])

unit = gen_unit_solver.built_kernel()
compare("unit kernel 0", unit["forward_lists"], unit["normal"], unit["image"], unit["normal_taps"])

print("NORMAL PASS" if failures == 0 else f"NORMAL FAIL ({failures} checks)")
sys.exit(1 if failures else 0)
