# ----------------------------------------------------------------------------
# solver.py : right-hand side and block floating-point CG solve
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Geometry and pipeline constants
# ----------------------------------------------------------------------------

GRID_COLS      = 16
GROUPS         = 4
PAIRS          = 16
ROW_SLOTS      = 256
RING_ROWS      = 6
ROW_LAG        = 3
KERNEL_NORMAL  = 64
LIST_LINES     = 4
CLASSES        = 16
U_EXPONENT     = 4
GATHER_DRAIN   = 11
PASS_DRAIN     = 8
REDUCE_CYCLES  = 3
DIVIDE_CYCLES  = 20
SETUP_CYCLES   = 3
FINISH_CYCLES  = 1
LAUNCH_CYCLES  = 1
EXPONENT_MIN   = -128
EXPONENT_MAX   = 127
EXPONENT_LIMIT = 1 << 15

# ----------------------------------------------------------------------------
# Integer arithmetic
# ----------------------------------------------------------------------------


def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def shift_right(value, amount):
    return value >> amount if amount >= 0 else value << -amount


def top_bit(value):
    """Highest set bit plus one of the magnitude bits of a 40-bit value."""
    return (value if value >= 0 else ~value).bit_length()


def check_exponent(exponent):
    assert -EXPONENT_LIMIT <= exponent < EXPONENT_LIMIT, exponent
    return exponent


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


# ----------------------------------------------------------------------------
# Kernel entries
# ----------------------------------------------------------------------------


def kernel_taps(kernel, first_line, count):
    taps = []
    for t in range(count):
        line = int(kernel[first_line + t // 8])
        entry = (line >> (32 * (t % 8))) & 0xFFFFFFFF
        coef = signed(entry, 16)
        dq = signed(entry >> 16, 4)
        dr = signed(entry >> 20, 3)
        skip = (entry >> 23) & 0xF
        taps.append((coef, dq, dr, skip))
    return taps


def word_class(row, rows, group):
    """{row == rows-1, row == 0, east word, west word} of an output word."""
    row_class = (row == rows - 1) << 1 | (row == 0)
    col_class = 1 if group == 0 else (2 if group == GROUPS - 1 else 0)
    return row_class << 2 | col_class


def tap_count(taps):
    return max(int(taps), 1)


# ----------------------------------------------------------------------------
# Gather with group exponents
# ----------------------------------------------------------------------------


def cell_sum(rows, r, c, source, taps):
    total = 0
    for coef, dq, dr, skip in taps:
        sr = r - dr
        sc = c - dq
        if abs(dr) <= 2 and 0 <= sr < rows and 0 <= sc < GRID_COLS and not (skip >> (c % 4)) & 1:
            total += coef * source[sr * GRID_COLS + sc]
    return total


def gather(rows, sources, tap_lists):
    """Exact cell sums of coef * source[row - dr][col - dq] over every source."""
    exact = []
    for r in range(rows):
        for c in range(GRID_COLS):
            total = sum(cell_sum(rows, r, c, source, taps) for source, taps in zip(sources, tap_lists))
            assert -(1 << 39) <= total < (1 << 39)
            exact.append(total)
    return exact


def normal_product(rows, vector, kernel, normal_taps):
    """Exact N p, each output word taking the tap list of its position class."""
    count = tap_count(normal_taps)
    lists = [kernel_taps(kernel, KERNEL_NORMAL + LIST_LINES * k, count) for k in range(CLASSES)]
    exact = []
    for r in range(rows):
        for c in range(GRID_COLS):
            total = cell_sum(rows, r, c, vector, lists[word_class(r, rows, c // 4)])
            assert -(1 << 39) <= total < (1 << 39)
            exact.append(total)
    return exact


def group_normalize(exact):
    """Per-group mantissas, then one vector shift applied on read."""
    groups = len(exact) // 4
    group_top = []
    stored = []
    for g in range(groups):
        cells = exact[4 * g:4 * g + 4]
        top = max(top_bit(v) for v in cells)
        group_top.append(top)
        stored += [shift_right(v, top - 15) for v in cells]
    vector_top = max(group_top)
    mantissas = []
    for g in range(groups):
        shift = min(vector_top - group_top[g], 15)
        mantissas += [m >> shift for m in stored[4 * g:4 * g + 4]]
    assert mantissas == [shift_right(v, vector_top - 15) for v in exact]
    return mantissas, vector_top - 15


# ----------------------------------------------------------------------------
# Vector update, dot product and divider
# ----------------------------------------------------------------------------


def update(base, base_exp, vector, vector_exp, scale, scale_exp, base_zero):
    term_exp = scale_exp + vector_exp
    if base_zero:
        common = term_exp - 8
    else:
        common = max(min(base_exp, term_exp), base_exp - 23, term_exp - 8)
    d1 = base_exp - common
    d2 = term_exp - common
    exact = []
    for i in range(len(vector)):
        b = 0 if base_zero else base[i]
        b = b << d1 if d1 >= 0 else b >> min(-d1, 15)
        t = scale * vector[i]
        t = t << d2 if d2 >= 0 else t >> min(-d2, 31)
        exact.append(b + t)
        assert -(1 << 39) <= exact[-1] < (1 << 39)
    top = max(top_bit(v) for v in exact)
    mantissas = [shift_right(v, top - 15) for v in exact]
    return mantissas, check_exponent(common + top - 15)


def dot(first, second):
    total = sum(a * b for a, b in zip(first, second))
    assert -(1 << 40) <= total < (1 << 40)
    return total


def divide(numerator, denominator):
    """Quotient mantissa in [2^14, 2^15) and its binary scale."""
    n1 = numerator.bit_length()
    n2 = denominator.bit_length()
    num = numerator << (40 - n1)
    den = denominator << (40 - n2)
    quotient = (num << 15) // den
    if quotient >> 15:
        return quotient >> 1, n1 - n2 - 14
    return quotient, n1 - n2 - 15


# ----------------------------------------------------------------------------
# First pass schedule
# ----------------------------------------------------------------------------


def step_cycles(reader, gather_items, bubble_in):
    """Cycles of one first-pass step and whether its last read's empty
    gather cycle falls into the next step."""
    if not reader and not gather_items:
        return 1, False
    cycle = 0
    issued = 0
    bubble = bubble_in
    while True:
        read_slot = reader and cycle < ROW_SLOTS
        if not bubble and issued < gather_items:
            issued += 1
        bubble = read_slot and ((cycle >> 4) & 3) == 3
        cycle += 1
        if (not reader or cycle >= ROW_SLOTS) and issued >= gather_items:
            return cycle, bubble


def first_pass_cycles(rows, forward_taps):
    total = 0
    bubble = False
    for step in range(rows + ROW_LAG):
        reader = step < rows
        items = 64 * forward_taps if step >= ROW_LAG else 0
        cycles, bubble = step_cycles(reader, items, bubble)
        total += cycles
    return LAUNCH_CYCLES + total + GATHER_DRAIN


def pass_cycles(words, per_word):
    return LAUNCH_CYCLES + per_word * words + PASS_DRAIN


def normal_cycles(words, normal_taps):
    return LAUNCH_CYCLES + words * normal_taps + GATHER_DRAIN


# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------


def solve(measurements, rows, kernel, iterations, forward_taps, normal_taps,
          mag_threshold):
    """measurements: 256*rows 39-bit words in slot order; kernel: 256 lines."""
    cells = GRID_COLS * rows
    words = cells // 4
    forward = tap_count(forward_taps)
    normal = tap_count(normal_taps)

    # Masked measurements per pair
    images = [[0] * cells for _ in range(PAIRS)]
    for slot in range(ROW_SLOTS * rows):
        word = int(measurements[slot])
        u = signed(word, 20)
        mag = (word >> 20) & 0x7FFFF
        row = slot // ROW_SLOTS
        col = (slot % ROW_SLOTS) // PAIRS
        pair = slot % PAIRS
        images[pair][row * GRID_COLS + col] = (u >> 4) if mag >= mag_threshold else 0

    # Right-hand side
    forward_lists = [kernel_taps(kernel, 4 * j, forward) for j in range(PAIRS)]
    b_exact = gather(rows, images, forward_lists)
    r, shift = group_normalize(b_exact)
    r_exp = check_exponent(U_EXPONENT + shift)
    p, p_exp = list(r), r_exp
    x, x_exp, x_written = [0] * cells, 0, False

    cycles = first_pass_cycles(rows, forward)
    cycles += pass_cycles(words, 2)
    cycles += pass_cycles(words, 1) + REDUCE_CYCLES
    x_access = cycles
    rr = dot(r, r)
    rr_exp = 2 * r_exp
    done = 0
    stop = "zero residual" if rr == 0 else ("iterations" if iterations == 0 else "")

    while not stop:
        # Normal product
        q_exact = normal_product(rows, p, kernel, normal)
        q, shift = group_normalize(q_exact)
        q_exp = check_exponent(p_exp + shift)
        cycles += normal_cycles(words, normal)

        # Step length
        pq = dot(p, q)
        cycles += pass_cycles(words, 1) + REDUCE_CYCLES
        if pq <= 0:
            stop = "curvature"
            break
        alpha, scale = divide(rr, pq)
        alpha_exp = check_exponent(rr_exp - p_exp - q_exp + scale)
        cycles += DIVIDE_CYCLES + SETUP_CYCLES

        # Solution update
        x, x_exp = update(x, x_exp, p, p_exp, alpha, alpha_exp, not x_written)
        x_written = True
        done += 1
        cycles += pass_cycles(words, 1) + pass_cycles(words, 2)
        if done == iterations:
            stop = "iterations"
            break

        # Residual update
        r, r_exp = update(r, r_exp, q, q_exp, -alpha, alpha_exp, False)
        cycles += SETUP_CYCLES + pass_cycles(words, 1) + pass_cycles(words, 2)
        rr_new = dot(r, r)
        rr_new_exp = 2 * r_exp
        cycles += pass_cycles(words, 1) + REDUCE_CYCLES
        if rr_new == 0:
            stop = "zero residual"
            break

        # Direction update
        beta, scale = divide(rr_new, rr)
        beta_exp = check_exponent(rr_new_exp - rr_exp + scale)
        p, p_exp = update(r, r_exp, p, p_exp, beta, beta_exp, False)
        cycles += DIVIDE_CYCLES + SETUP_CYCLES
        cycles += pass_cycles(words, 1) + pass_cycles(words, 2)
        rr, rr_exp = rr_new, rr_new_exp

    if not x_written:
        x, x_exp = [0] * cells, 0
        cycles += pass_cycles(words, 1)
    cycles += FINISH_CYCLES

    exponent = max(EXPONENT_MIN, min(EXPONENT_MAX, x_exp))
    out = [sat32(shift_right(m, -(exponent + 16))) for m in x]
    return {
        "x": x,
        "exponent": exponent,
        "out": out,
        "cycles": cycles,
        "x_access": x_access,
        "iterations": done,
        "stop": stop,
    }


def iteration_cycles(rows, normal_taps):
    """Cycles of one full iteration (normal product through direction update)."""
    words = GRID_COLS * rows // 4
    return (normal_cycles(words, normal_taps)
            + pass_cycles(words, 1) + REDUCE_CYCLES
            + DIVIDE_CYCLES + SETUP_CYCLES
            + pass_cycles(words, 1) + pass_cycles(words, 2)
            + SETUP_CYCLES + pass_cycles(words, 1) + pass_cycles(words, 2)
            + pass_cycles(words, 1) + REDUCE_CYCLES
            + DIVIDE_CYCLES + SETUP_CYCLES
            + pass_cycles(words, 1) + pass_cycles(words, 2))


def solve_cycles(rows, forward_taps, normal_taps, iterations):
    """Solve length without early stop and without waiting for the map."""
    words = GRID_COLS * rows // 4
    total = (first_pass_cycles(rows, tap_count(forward_taps))
             + pass_cycles(words, 2) + pass_cycles(words, 1) + REDUCE_CYCLES)
    if iterations == 0:
        return total + pass_cycles(words, 1) + FINISH_CYCLES
    last = (normal_cycles(words, tap_count(normal_taps))
            + pass_cycles(words, 1) + REDUCE_CYCLES
            + DIVIDE_CYCLES + SETUP_CYCLES
            + pass_cycles(words, 1) + pass_cycles(words, 2))
    return (total + (iterations - 1) * iteration_cycles(rows, tap_count(normal_taps))
            + last + FINISH_CYCLES)
