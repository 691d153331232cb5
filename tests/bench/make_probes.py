#!/usr/bin/env python3
# ============================================================================
# make_probes.py  Probe fail maps for the top testbench
# ============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from btr_model import (GROUPS, ROWS, COLUMNS, REGULAR_ROWS, REGULAR_COLUMNS, REGULAR_MASK,
                       SPARE_ROW_COUNT, MUST_ROW_FAILS, MUST_COL_FAILS, allocate_map,
                       config_rows, repair_word, write_hex)

SPARE_BITS = {32: 0b01, 33: 0b10}
SLOT_LIMIT = 12
CHOICES = {0: (0,), 1: (0b01, 0b10), 2: (0b11,)}


# ----------------------------------------------------------------------------
# Allocation with faults
# ----------------------------------------------------------------------------

# A repairable group never fills more than 12 slots (4 replaced rows, 4 rows in
# each of up to two extra columns or 4 rows at each usable spare column), so the
# fault runs use 12 and a 13th slot is an overflow.
def allocate_faulty(fail_map, rows, fault=None):
    kind = fault[0] if fault else None
    last = ROWS // rows - 1
    if kind == "late":
        fail_map = [0 if row >= ROWS - fault[1] else flags for row, flags in enumerate(fail_map)]
    totals = [0] * COLUMNS
    for pass_index in range(ROWS // rows):
        for column in range(COLUMNS):
            count = 0
            for local in range(rows):
                row = pass_index * rows + local
                if pass_index == last and local >= rows - SPARE_ROW_COUNT:
                    if not (kind == "count_spare" and fault[1] == column):
                        continue
                count += (fail_map[row] >> column) & 1
            if kind == "column_bit" and fault[1] == column:
                bit, value = fault[2], fault[3]
                count = (count & ~(1 << bit)) | (value << bit)
            if kind == "last_counts" and pass_index == last:
                count = 0
            totals[column] += count

    must_rows = []
    overflow = False
    spare_counts = [0, 0]
    read = []
    for row in range(ROWS):
        flags = fail_map[row]
        if not flags:
            continue
        if row >= REGULAR_ROWS:
            read.append(row)
            continue
        if (flags & REGULAR_MASK).bit_count() > MUST_ROW_FAILS:
            if len(must_rows) < SPARE_ROW_COUNT:
                must_rows.append(row)
            else:
                overflow = True
            continue
        read.append(row)
        for spare in range(2):
            if flags >> (REGULAR_COLUMNS + spare) & 1:
                spare_counts[spare] += 1
    for spare in range(2):
        spare_counts[spare] = min(spare_counts[spare], 7)
        if kind == "wrap" and fault[1] == spare:
            spare_counts[spare] = sum(1 for row in range(REGULAR_ROWS)
                                      if row not in must_rows and fail_map[row] >> (32 + spare) & 1) % 8

    threshold = [MUST_COL_FAILS] * REGULAR_COLUMNS
    if kind == "threshold":
        threshold[fault[1]] = fault[2]
    must_columns = 0
    for column in range(REGULAR_COLUMNS):
        if totals[column] > threshold[column]:
            must_columns |= 1 << column
    mr = len(must_rows)
    mc = must_columns.bit_count()
    if overflow or mr > SPARE_ROW_COUNT or mc > 2:
        return 1 << 46

    usable = 0
    for spare in range(2):
        limit = SPARE_ROW_COUNT - mr + (fault[2] if kind == "usable" and fault[1] == spare else 0)
        if spare_counts[spare] <= limit:
            usable |= 1 << spare

    spare_rows = [0] * SPARE_ROW_COUNT
    slots = []
    limit = fault[1] if kind == "slots" else SLOT_LIMIT
    for row in read:
        flags = fail_map[row]
        if row >= REGULAR_ROWS:
            if not (kind == "spare_row" and fault[1] == row - REGULAR_ROWS):
                spare_rows[row - REGULAR_ROWS] = flags
            continue
        regular = flags & REGULAR_MASK & ~must_columns
        spare = (flags >> REGULAR_COLUMNS) & usable
        if regular or spare:
            if len(slots) == limit:
                if kind == "slots_drop":
                    continue
                return 1 << 46
            slots.append((row, regular, spare))

    candidates = 0
    for row, regular, spare in slots:
        candidates |= regular
    for flags in spare_rows:
        regular = flags & REGULAR_MASK & ~must_columns
        if regular.bit_count() <= 2 - mc:
            candidates |= regular
    if kind == "candidate":
        if fault[2]:
            candidates |= 1 << fault[1]
        else:
            candidates &= ~(1 << fault[1])

    columns = [column for column in range(REGULAR_COLUMNS) if candidates >> column & 1]
    sets = [0]
    if 2 - mc >= 1 and kind != "no_singles":
        sets += [1 << column for column in columns]
    if 2 - mc >= 2 and kind != "no_pairs":
        sets += [(1 << a) | (1 << b) for i, a in enumerate(columns) for b in columns[i + 1:]]
    if kind == "no_empty":
        sets = sets[1:]
    for extra in sets:
        replaced = must_columns | extra
        order = CHOICES[replaced.bit_count()]
        if kind == "spare_order":
            order = tuple(reversed(order))
        for used in order:
            size = (extra & ~must_columns).bit_count()
            loose = kind == "ignore_usable" or (kind == "set_ignores_usable" and fault[1] == size)
            if used & ~usable and not loose:
                continue
            needed = [row for row, regular, spare in slots if regular & ~replaced or spare & used]
            usable_rows = [index for index, flags in enumerate(spare_rows)
                           if not flags & REGULAR_MASK & ~replaced and not (flags >> REGULAR_COLUMNS) & used]
            if mr + len(needed) <= len(usable_rows):
                replaced_rows = sorted(must_rows + needed)
                replaced_columns = [column for column in range(REGULAR_COLUMNS) if replaced >> column & 1]
                spare_columns = [spare for spare in range(2) if used >> spare & 1]
                return repair_word(list(zip(usable_rows, replaced_rows)), list(zip(spare_columns, replaced_columns)))
    return 1 << 46


def fault_list():
    faults = []
    for column in range(REGULAR_COLUMNS):
        for bit in range(6):
            for value in (0, 1):
                faults.append(("column_bit", column, bit, value))
        faults.append(("candidate", column, 0))
        faults.append(("count_spare", column))
        for level in (3, 5):
            faults.append(("threshold", column, level))
    for spare in range(2):
        faults.append(("wrap", spare))
        faults.append(("usable", spare, 1))
        faults.append(("usable", spare, -1))
    for count in (1, 2, 3, 4, 5, 8, 16, 32):
        faults.append(("late", count))
    for index in range(SPARE_ROW_COUNT):
        faults.append(("spare_row", index))
    for limit in (8, 10, 11):
        faults.append(("slots", limit))
    faults += [("slots_drop",), ("last_counts",), ("no_singles",), ("no_pairs",), ("no_empty",),
               ("spare_order",), ("ignore_usable",), ("set_ignores_usable", 1), ("set_ignores_usable", 2)]
    return faults


# ----------------------------------------------------------------------------
# Group builders
# ----------------------------------------------------------------------------

def blank():
    return [0] * ROWS


def free_rows(fail_map, rng, count, rows=range(REGULAR_ROWS)):
    pool = [row for row in rows if not fail_map[row]]
    return rng.sample(pool, count)


def other_columns(rng, taken, count):
    pool = [column for column in range(REGULAR_COLUMNS) if column not in taken]
    return rng.sample(pool, count)


def column_in_passes(fail_map, rng, column, counts, rows):
    # Place counts[k] fails of a column in pass k, regular rows only
    for pass_index, count in enumerate(counts):
        span = [row for row in range(pass_index * rows, min((pass_index + 1) * rows, REGULAR_ROWS))
                if (fail_map[row] & REGULAR_MASK).bit_count() < 2 and not fail_map[row] >> column & 1]
        for row in rng.sample(span, count):
            fail_map[row] |= 1 << column


def build_must_one(rng, rows, column, counts):
    # One must column beside 8 other slots, so a lost count overflows the slots
    fail_map = blank()
    column_in_passes(fail_map, rng, column, counts, rows)
    for row, other in zip(free_rows(fail_map, rng, 4), other_columns(rng, {column}, 4)):
        fail_map[row] |= 1 << other
    spare = rng.choice((32, 33))
    for row in free_rows(fail_map, rng, 4):
        fail_map[row] |= 1 << spare
    return fail_map


def build_must_two(rng, rows, columns, counts):
    fail_map = blank()
    for column, column_counts in zip(columns, counts):
        column_in_passes(fail_map, rng, column, column_counts, rows)
    for row, other in zip(free_rows(fail_map, rng, 4), other_columns(rng, set(columns), 4)):
        fail_map[row] |= 1 << other
    return fail_map


def build_near_must(rng, rows, column, counts):
    # Four single fails in one column: spare rows first, a column only if counted high
    fail_map = blank()
    column_in_passes(fail_map, rng, column, counts, rows)
    if rng.random() < 0.5:
        second = other_columns(rng, {column}, 1)[0]
        for row in range(REGULAR_ROWS):
            if fail_map[row]:
                fail_map[row] |= 1 << second
    return fail_map


def build_slots(rng, rows, count):
    # Mc = 0, E = {A}, U = {32}: 4 rows in A, replaced rows and rows at 33 only
    fail_map = blank()
    column_a, column_b = other_columns(rng, set(), 2)
    plan = ["a"] * 4 + ["replace"] * 4 + ["33"] * 4
    rng.shuffle(plan)
    for kind in plan[:count]:
        row = free_rows(fail_map, rng, 1)[0]
        if kind == "a":
            fail_map[row] |= 1 << column_a
        elif kind == "replace":
            fail_map[row] |= (1 << column_b) | (1 << rng.randrange(REGULAR_COLUMNS))
            if rng.random() < 0.3:
                fail_map[row] |= 1 << 32
        else:
            fail_map[row] |= 1 << 33
    for _ in range(count - 12):
        row = free_rows(fail_map, rng, 1)[0]
        fail_map[row] |= 1 << rng.randrange(REGULAR_COLUMNS)
    return fail_map


def build_spare_count(rng, rows, spare, count):
    fail_map = blank()
    for row in free_rows(fail_map, rng, count):
        fail_map[row] |= 1 << spare
    for row in free_rows(fail_map, rng, rng.randint(0, 3)):
        fail_map[row] |= 1 << rng.randrange(REGULAR_COLUMNS)
    if rng.random() < 0.5:
        for row in free_rows(fail_map, rng, rng.randint(1, 2)):
            fail_map[row] |= 0b111 << rng.randrange(REGULAR_COLUMNS - 2)
    return fail_map


def build_candidates(rng, rows):
    # Two extra columns found among many candidates
    fail_map = blank()
    first, second = sorted(other_columns(rng, set(), 2))
    for column in (first, second):
        for row in free_rows(fail_map, rng, rng.randint(2, 4)):
            fail_map[row] |= 1 << column
    for row in free_rows(fail_map, rng, rng.randint(2, 4)):
        fail_map[row] |= 1 << rng.randrange(REGULAR_COLUMNS)
    for index in range(rng.randint(0, 2)):
        row = REGULAR_ROWS + rng.randrange(SPARE_ROW_COUNT)
        fail_map[row] |= 1 << rng.choice((first, second, rng.randrange(COLUMNS)))
    return fail_map


def build_late(rng, rows):
    fail_map = blank()
    for row in rng.sample(range(REGULAR_ROWS - 8, ROWS), rng.randint(2, 6)):
        fail_map[row] |= 1 << rng.randrange(COLUMNS)
        if rng.random() < 0.3:
            fail_map[row] |= 1 << rng.randrange(COLUMNS)
    if rng.random() < 0.5:
        column = rng.randrange(REGULAR_COLUMNS)
        for row in range(REGULAR_ROWS - 5, REGULAR_ROWS):
            fail_map[row] |= 1 << column
    return fail_map


def build_no_spare_column(rng, rows):
    # Both spare columns unusable, so a repair that needs a column does not exist
    fail_map = blank()
    for spare in (32, 33):
        for row in free_rows(fail_map, rng, rng.randint(5, 8)):
            fail_map[row] |= 1 << spare
    column = rng.randrange(REGULAR_COLUMNS)
    column_in_passes(fail_map, rng, column, [rng.randint(3, 4), rng.randint(0, 1)], rows)
    for row in free_rows(fail_map, rng, rng.randint(0, 2)):
        fail_map[row] |= 1 << rng.randrange(REGULAR_COLUMNS)
    return fail_map


def build_single_no_spare_column(rng, rows):
    # Both spare columns unusable, no must column, and one column short of the
    # must threshold, so only a single extra column could have helped
    fail_map = blank()
    for spare in (32, 33):
        for row in free_rows(fail_map, rng, rng.randint(5, 6)):
            fail_map[row] |= 1 << spare
    columns = other_columns(rng, set(), 3)
    column_in_passes(fail_map, rng, columns[0], [rng.randint(2, 4), 0], rows)
    for column in columns[1:rng.randint(2, 3)]:
        for row in free_rows(fail_map, rng, 1):
            fail_map[row] |= 1 << column
    return fail_map


def build_spare_row_column(rng, rows, column):
    # Spare row fails in a column that is near the must threshold
    fail_map = blank()
    column_in_passes(fail_map, rng, column, [rng.randint(1, 3), rng.randint(0, 2)], rows)
    for spare_row in rng.sample(range(REGULAR_ROWS, ROWS), rng.randint(1, 3)):
        fail_map[spare_row] |= 1 << column
    for row in free_rows(fail_map, rng, rng.randint(0, 2)):
        fail_map[row] |= 1 << rng.randrange(REGULAR_COLUMNS)
    return fail_map


def build_late_spare(rng, rows, spare_row):
    # Must rows only, and one failing spare row flushed last: the spare row
    # decides the result, and nothing else is read before it
    fail_map = blank()
    for row in free_rows(fail_map, rng, rng.choice((3, 4))):
        fail_map[row] |= 0b111 << rng.randrange(REGULAR_COLUMNS - 2)
    fail_map[spare_row] |= 1 << rng.randrange(COLUMNS)
    return fail_map


def build_full_slots(rng, rows):
    # Twelve slots, then spare rows read after them, failing in the replaced column
    fail_map = build_slots(rng, rows, 12)
    column = max(range(REGULAR_COLUMNS), key=lambda c: sum(flags >> c & 1 for flags in fail_map))
    for spare_row in rng.sample(range(REGULAR_ROWS, ROWS), rng.randint(1, 4)):
        fail_map[spare_row] |= 1 << column
    return fail_map


def forced(rng, rows):
    maps = []
    for spare_row in range(REGULAR_ROWS, ROWS):
        for _ in range(2):
            maps.append(build_late_spare(rng, rows, spare_row))
    for _ in range(8):
        maps.append(build_full_slots(rng, rows))
    return maps


def pool(rng, rows):
    passes = ROWS // rows
    maps = []
    low = [(5, 0), (6, 0), (3, 3), (2, 3), (1, 4), (4, 1), (0, 5), (0, 6), (3, 2)]
    high = [(8, 1), (1, 8), (16, 1), (1, 16), (32, 0), (0, 32), (17, 0), (9, 0), (0, 9)]
    for column in range(REGULAR_COLUMNS):
        for counts in low:
            maps.append(build_must_one(rng, rows, column, list(counts[:passes]) + [0] * (passes - 2)))
        for counts in ((4, 0), (2, 2), (0, 4)):
            maps.append(build_near_must(rng, rows, column, list(counts[:passes]) + [0] * (passes - 2)))
    for _ in range(300):
        columns = other_columns(rng, set(), 2)
        counts = [list(rng.choice(high)) + [0] * (passes - 2) for _ in columns]
        maps.append(build_must_two(rng, rows, columns, counts))
    for count in (10, 11, 12, 12, 12, 13, 13, 14):
        for _ in range(6):
            maps.append(build_slots(rng, rows, count))
    for spare in (32, 33):
        for count in list(range(3, 14)) * 3:
            maps.append(build_spare_count(rng, rows, spare, count))
    for _ in range(200):
        maps.append(build_candidates(rng, rows))
    for _ in range(60):
        maps.append(build_late(rng, rows))
    for _ in range(60):
        maps.append(build_no_spare_column(rng, rows))
    for _ in range(40):
        maps.append(build_single_no_spare_column(rng, rows))
    for column in range(REGULAR_COLUMNS):
        for _ in range(4):
            maps.append(build_spare_row_column(rng, rows, column))
    return maps


# ----------------------------------------------------------------------------
# Selection and files
# ----------------------------------------------------------------------------

def select(maps, rows, faults):
    kills = []
    for fail_map in maps:
        good = allocate_map(fail_map).word
        if allocate_faulty(fail_map, rows) != good:
            raise AssertionError("fault-free allocation disagrees with the model")
        kills.append({index for index, fault in enumerate(faults)
                      if allocate_faulty(fail_map, rows, fault) != good})
    chosen = []
    left = set().union(*kills)
    while left:
        best = max(range(len(maps)), key=lambda index: len(kills[index] & left))
        chosen.append(best)
        left -= kills[best]
    missed = [faults[index] for index in range(len(faults)) if not any(index in kill for kill in kills)]
    return [maps[index] for index in chosen], missed


def main(arguments):
    directory = arguments[0] if arguments else os.path.join(HERE, "..", "cases")
    rows = config_rows()
    rng = random.Random(4242)
    faults = fault_list()
    chosen, missed = select(pool(rng, rows), rows, faults)
    chosen += forced(rng, rows)

    # Every group sees every probe map: case i holds map (i + g) mod K in group g
    count = len(chosen)
    cases = [[chosen[(index + group) % count] for group in range(GROUPS)] for index in range(count)]
    words = [[allocate_map(fail_map).word for fail_map in case] for case in cases]
    for index in range(1, count):
        if words[index] == words[index - 1]:
            raise AssertionError("cases %d and %d give the same repair map" % (index - 1, index))

    # Columns with five fails or more go in one line, the rest row by row
    lines = []
    for index, case in enumerate(cases):
        for group, fail_map in enumerate(case):
            rest = list(fail_map)
            for column in range(COLUMNS):
                rows_hit = sum(1 << row for row in range(ROWS) if fail_map[row] >> column & 1)
                if rows_hit.bit_count() >= 5:
                    lines.append((index << 116) | (group << 112) | (1 << 108) | (column << 100) | rows_hit)
                    rest = [flags & ~(1 << column) for flags in rest]
            for row, flags in enumerate(rest):
                if flags:
                    lines.append((index << 116) | (group << 112) | (row << 100) | flags)
    with open(os.path.join(directory, "probes.fail.hex"), "w") as handle:
        handle.write("// generated by tests/bench/make_probes.py\n")
        handle.write("// case[127:116] group[115:112] column_line[108] index[107:100] mask[95:0]\n")
        for line in lines:
            handle.write("%032x\n" % line)
        handle.write("%032x\n" % ((1 << 128) - 1))
    write_hex(os.path.join(directory, "probes.rmap.hex"), [word for case in words for word in case], 12)

    print("%d probe cases, %d fail lines, R = %d" % (count, len(lines), rows))
    for fault in missed:
        print("not covered:", fault)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
