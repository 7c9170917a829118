# ----------------------------------------------------------------------------
# kernel.py : kernel lines from the explicit normal matrix
# ----------------------------------------------------------------------------

import numpy as np

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

GRID_COLS      = 16
KERNEL_LINES   = 256
KERNEL_NORMAL  = 64
LIST_LINES     = 4
LIST_ENTRIES   = 32
NORMAL_MAX     = 31
CLASSES        = 16
ROW_REACH      = 2
WINDOW         = 2
COEF_MAX       = (1 << 15) - 1

# Representative word of each class: (rows of the grid, row, group)
ROW_PLACES     = {0: (5, 2), 1: (5, 0), 2: (5, 4), 3: (1, 0)}
GROUP_PLACES   = {0: 1, 1: 0, 2: 3}


def entry(coef, dq, dr, skip=0):
    assert -(1 << 15) <= coef <= COEF_MAX and -8 <= dq <= 7 and -4 <= dr <= 3 and 0 <= skip <= 15
    return (coef & 0xFFFF) | (dq & 0xF) << 16 | (dr & 0x7) << 20 | skip << 23


def place(kernel, first_line, taps):
    """Write up to 32 taps, (coef, dq, dr) or (coef, dq, dr, skip), zero-padded."""
    assert len(taps) <= LIST_ENTRIES
    entries = [entry(*tap) for tap in taps] + [0] * (LIST_ENTRIES - len(taps))
    for n in range(LIST_LINES):
        line = 0
        for e in range(8):
            line |= entries[8 * n + e] << (32 * e)
        kernel[first_line + n] = line


def word_class(row, rows, group):
    row_class = (row == rows - 1) << 1 | (row == 0)
    col_class = 1 if group == 0 else (2 if group == 3 else 0)
    return row_class << 2 | col_class


def class_line(code):
    return KERNEL_NORMAL + LIST_LINES * code


# ----------------------------------------------------------------------------
# Explicit operators
# ----------------------------------------------------------------------------


def tap_fields(tap):
    coef, dq, dr = tap[:3]
    skip = tap[3] if len(tap) > 3 else 0
    return coef, dq, dr, skip


def forward_matrix(rows, taps):
    """A with m[s] = sum over cells of A[s][cell] x[cell], the transpose of
    the first-pass gather b[r][c] += coef u[r - dr][c - dq]."""
    cells = GRID_COLS * rows
    matrix = np.zeros((cells, cells), dtype=np.int64)
    for s in range(cells):
        sr, sc = divmod(s, GRID_COLS)
        for tap in taps:
            coef, dq, dr, skip = tap_fields(tap)
            tr = sr + dr
            tc = sc + dq
            if abs(dr) <= ROW_REACH and 0 <= tr < rows and 0 <= tc < GRID_COLS and not (skip >> (tc % 4)) & 1:
                matrix[s, tr * GRID_COLS + tc] += coef
    return matrix


def normal_matrix(rows, forward_lists, ridge=0):
    """A^T W A + ridge I, with the pair weights folded into the forward taps."""
    cells = GRID_COLS * rows
    normal = ridge * np.eye(cells, dtype=np.int64)
    for taps in forward_lists:
        matrix = forward_matrix(rows, taps)
        normal += matrix.T @ matrix
    return normal


def interior_centre(forward_lists):
    return sum(tap[0] * tap[0] for taps in forward_lists for tap in taps if abs(tap[2]) <= ROW_REACH)


def scaled(value, target, peak):
    """Coefficient of a normal-matrix value, rounded half up."""
    if target is None:
        return int(value)
    return int((2 * int(value) * target + peak) // (2 * peak))


# ----------------------------------------------------------------------------
# Class lists
# ----------------------------------------------------------------------------


def cell_row(normal, rows, row, col):
    """Offsets (dq, dr) of one output cell with their values, and the offsets
    whose source cell lies inside the grid."""
    values = {}
    inside = set()
    for dr in range(-ROW_REACH, ROW_REACH + 1):
        for dq in range(-WINDOW, WINDOW + 1):
            sr = row - dr
            sc = col - dq
            if 0 <= sr < rows and 0 <= sc < GRID_COLS:
                inside.add((dq, dr))
                values[(dq, dr)] = int(normal[row * GRID_COLS + col, sr * GRID_COLS + sc])
    return values, inside


def offset_entries(offset, cells, scale):
    """Entries of one offset: one per distinct value, skipping the cells that
    hold another value. Cells whose source is outside the grid read zero, so
    they take any entry."""
    groups = {}
    for m, (values, inside) in enumerate(cells):
        if offset in inside:
            groups.setdefault(scale(values[offset]), []).append(m)
    present = [m for members in groups.values() for m in members]
    entries = []
    for coef, members in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
        if coef == 0:
            continue
        skip = sum(1 << m for m in present if m not in members)
        entries.append((coef, offset[0], offset[1], skip))
    return entries


def class_list(normal, rows, row, group, scale, limit):
    cells = [cell_row(normal, rows, row, 4 * group + m) for m in range(4)]
    offsets = sorted({o for _, inside in cells for o in inside}, key=lambda o: (abs(o[0]) + abs(o[1]), o[1], o[0]))
    taps = []
    for offset in offsets:
        entries = offset_entries(offset, cells, scale)
        if len(taps) + len(entries) > limit:
            # Larger forward kernels: one value for the offset, taken from its most common cells
            entries = entries[:1]
            if entries:
                entries = [(entries[0][0], offset[0], offset[1], 0)]
        if len(taps) + len(entries) <= limit:
            taps += entries
    return sorted(taps, key=lambda t: (t[2], t[1], t[3]))


def normal_lists(forward_lists, ridge=0, target=None, limit=NORMAL_MAX):
    """Tap list of every used class, from A^T W A + ridge I of a grid that
    holds the class. target scales the largest value to that coefficient."""
    matrices = {rows: normal_matrix(rows, forward_lists, ridge) for rows in {r for r, _ in ROW_PLACES.values()}}
    peak = max(int(np.abs(m).max()) for m in matrices.values())
    if target is None:
        assert peak <= COEF_MAX, peak

    def scale(value):
        return scaled(value, target, peak)

    lists = {}
    for row_class, (rows, row) in ROW_PLACES.items():
        for col_class, group in GROUP_PLACES.items():
            code = row_class << 2 | col_class
            lists[code] = class_list(matrices[rows], rows, row, group, scale, limit)
    return {"lists": lists, "taps": max(len(t) for t in lists.values()), "target": target, "peak": peak,
            "ridge": ridge}


def kernel_image(forward_lists, normal):
    """Forward taps of every pair in lines 4j..4j+3, class lists in 64 + 4k."""
    kernel = [0] * KERNEL_LINES
    for j, taps in enumerate(forward_lists):
        place(kernel, LIST_LINES * j, taps)
    for code, taps in normal["lists"].items():
        place(kernel, class_line(code), taps)
    return kernel
