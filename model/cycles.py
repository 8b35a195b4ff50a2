# ============================================================================
# cycles.py  Pair cycle count against the throughput budget
# ============================================================================

import sys
from fractions import Fraction

WARP_CYCLES      = 4400
CORRELATOR_EXTRA = 200
TAIL_CYCLES      = 353
BUDGET_PER_PAIR  = 64 * 73600
SITES            = 64
OFFSETS          = 256
TEMPLATE_PIXELS  = 256
COLUMN_RANGE     = range(8, 17)


class BudgetError(Exception):
    pass


def mac_cycles(columns):
    passes = -(-OFFSETS // columns)
    return TEMPLATE_PIXELS * passes


def pair_cycles(columns, warp=WARP_CYCLES, extra=CORRELATOR_EXTRA, tail=TAIL_CYCLES):
    correlator = mac_cycles(columns) + extra
    return warp + SITES * max(warp, correlator) + tail


def budget(columns):
    return Fraction(BUDGET_PER_PAIR, columns)


def cycle_table(warp=WARP_CYCLES, extra=CORRELATOR_EXTRA, tail=TAIL_CYCLES):
    rows = []
    for columns in COLUMN_RANGE:
        mac = mac_cycles(columns)
        pair = pair_cycles(columns, warp, extra, tail)
        limit = budget(columns)
        rows.append({"columns":    columns,
                     "mac":        mac,
                     "correlator": mac + extra,
                     "pair":       pair,
                     "budget":     limit,
                     "margin":     limit - pair,
                     "meets":      pair <= limit})
    return rows


def check_budget(warp=WARP_CYCLES, extra=CORRELATOR_EXTRA, tail=TAIL_CYCLES):
    """Returns the table, or raises BudgetError naming every column count that misses."""
    rows = cycle_table(warp, extra, tail)
    misses = [row for row in rows if not row["meets"]]
    if misses:
        text = ", ".join(f"{row['columns']} columns at {row['pair']} of {round(row['budget'])}"
                         for row in misses)
        raise BudgetError(f"pair exceeds its budget: {text}")
    return rows


def format_table(rows):
    lines = [f"{'Columns':>7} {'MAC':>6} {'K':>6} {'Pair':>8} {'Budget':>8} {'Margin':>7}"]
    for row in rows:
        lines.append(f"{row['columns']:>7} {row['mac']:>6} {row['correlator']:>6} "
                     f"{row['pair']:>8} {float(row['budget']):>8.0f} "
                     f"{float(row['margin']):>7.0f}")
    return "\n".join(lines)


def main():
    try:
        rows = check_budget()
    except BudgetError as error:
        print(format_table(cycle_table()))
        print(f"FAIL: {error}")
        return 1
    print(format_table(rows))
    print("PASS: every column count from 8 to 16 meets its budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
