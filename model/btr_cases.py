# ============================================================================
# btr_cases.py  Fail map cases, self-test and case files
# ============================================================================

import os
import random
import time

from btr_model import (GROUPS, ROWS, COLUMNS, REGULAR_ROWS, REGULAR_COLUMNS, ROW_MASK,
                       WORDS_PER_PASS, UNREPAIRABLE_WORD, DENSE_WRITES, allocate_map,
                       allocation_cycles, allocation_timing, decode_word,
                       expected_bit, expected_words, find_repair, lfsr_start,
                       lfsr_step, repair_is_valid, repair_word,
                       run_engine, stats_from_map, write_hex)

ALL_WORDS = (1 << WORDS_PER_PASS) - 1

# Longest group time at W = 0: 96 rows read, ninth single column, 4 spare rows
LONGEST_GROUP = 122


# ----------------------------------------------------------------------------
# Map building
# ----------------------------------------------------------------------------

class Group:
    def __init__(self):
        self.rows = [0] * ROWS

    def fail(self, row, column):
        self.rows[row] |= 1 << column
        return self

    def fail_row(self, row, columns):
        for column in columns:
            self.fail(row, column)
        return self

    def fail_column(self, column, rows):
        for row in rows:
            self.fail(row, column)
        return self

    def dead_row(self, row):
        self.rows[row] = ROW_MASK
        return self

    def dead_column(self, column, rows=range(ROWS)):
        return self.fail_column(column, rows)


def clean_groups():
    return [Group() for _ in range(GROUPS)]


# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------

def case_o1():
    return Group().fail_column(33, range(40, 45)).fail_column(7, range(1, 6))


def case_o1b():
    group = Group()
    group.fail_row(12, (2, 11, 25))
    group.fail_row(47, (4, 18, 30))
    group.fail_row(80, (6, 19, 27))
    return group.fail_row(95, (1, 9, 21))


def case_c3():
    group = Group().fail(92, 5).fail_column(5, (10, 11, 12))
    return group.fail_column(6, range(20, 24)).fail_column(7, range(20, 24))


def case_c4():
    group = Group().dead_row(10)
    return group.fail(20, 1).fail(30, 2).fail(40, 3).fail(50, 4)


def case_c4b():
    group = Group().dead_column(12)
    return group.fail(5, 3).fail(17, 20).fail(60, 30)


def case_all_fail():
    group = Group()
    for row in range(ROWS):
        group.dead_row(row)
    return group


# Six two-fail rows on ten columns, which fail every column set
def case_search_full():
    group = Group()
    for row, columns in ((3, (0, 1)), (17, (2, 3)), (30, (4, 5)), (52, (6, 7)), (66, (8, 9)), (80, (0, 2))):
        group.fail_row(row, columns)
    return group


def case_search_over_bound():
    return case_search_full().fail(88, 10)


def case_search_no_spare_column():
    group = case_search_full()
    for row in (3, 17, 30, 52, 66):
        group.fail_row(row, (32, 33))
    return group


# Column 26 with four regular fails and one in spare row 95; a fifth regular
# fail makes it a must column
def case_column_26(must):
    group = Group().fail_column(26, (5, 29, 61, 83, 95))
    if must:
        group.fail(90, 26)
    for row, columns in ((10, (0, 1)), (20, (2, 3)), (40, (4, 5)), (70, (6, 7))):
        group.fail_row(row, columns)
    return group


# A map in which the allocator's search tries the last of its 56 sets, with
# 16 rows read and 4 spare rows placed
def case_longest_search():
    group = Group()
    for index in range(4):
        group.fail(10 + index, 8).fail(20 + index, 9)
        group.fail_row(30 + index, (2 * index, 2 * index + 1))
        group.fail(92 + index, 8 + index % 2)
    return group


# Rows 0 to 4 fail at the pairs of columns 0 to 9 and every row at column
# 33, so column 33 is unusable, cand holds ten columns and no pair is tried
def case_pairs_unusable():
    group = Group().dead_column(33)
    for index in range(5):
        group.fail_row(index, (2 * index, 2 * index + 1))
    return group


# Column 5 a must column with neither spare column usable, so no column set
# can be tried
def case_no_set_tried():
    group = Group().fail_column(5, range(10, 15))
    return group.fail_column(32, range(20, 25)).fail_column(33, range(30, 35))


def case_five_dead_rows():
    group = Group()
    for row in (5, 25, 45, 65, 85):
        group.dead_row(row)
    return group


# Each entry: name, map, expected word (None when only repairability is stated)
def review_cases():
    return [
        ("O1", case_o1(), repair_word([], [(0, 7)])),
        ("O1b", case_o1b(), repair_word([(0, 12), (1, 47), (2, 80)], [])),
        ("C3", case_c3(), repair_word([(0, 20), (1, 21), (2, 22), (3, 23)], [(0, 5)])),
        ("C4", case_c4(), repair_word([(0, 10), (1, 30), (2, 40), (3, 50)], [(0, 1)])),
        ("C4b", case_c4b(), repair_word([(0, 5), (1, 17), (2, 60)], [(0, 12)])),
        ("all-fail", case_all_fail(), UNREPAIRABLE_WORD),
        ("clean", Group(), 0),
    ]


# ----------------------------------------------------------------------------
# Random maps near the edge of repairability
# ----------------------------------------------------------------------------

def random_group(rng):
    group = Group()
    for _ in range(rng.randint(0, 9)):
        feature = rng.randrange(11)
        if feature == 0:
            group.fail_row(rng.randrange(REGULAR_ROWS), rng.sample(range(COLUMNS), rng.randint(3, 5)))
        elif feature == 1:
            group.dead_row(rng.randrange(REGULAR_ROWS))
        elif feature == 2:
            group.fail_column(rng.randrange(REGULAR_COLUMNS), rng.sample(range(ROWS), rng.randint(2, 4)))
        elif feature == 3:
            group.fail_column(rng.randrange(REGULAR_COLUMNS), rng.sample(range(ROWS), rng.randint(5, 8)))
        elif feature == 4:
            group.dead_column(rng.randrange(REGULAR_COLUMNS), range(rng.choice((REGULAR_ROWS, ROWS))))
        elif feature == 5:
            group.fail_column(rng.choice((32, 33)), rng.sample(range(ROWS), rng.randint(1, 6)))
        elif feature == 6:
            group.dead_column(rng.choice((32, 33)))
        elif feature == 7:
            row = rng.randrange(REGULAR_ROWS, ROWS)
            group.fail_row(row, rng.sample(range(COLUMNS), rng.choice((1, 1, 2, 3))))
        elif feature == 8:
            group.dead_row(rng.randrange(REGULAR_ROWS, ROWS))
        elif feature == 9:
            # Clustered fails make rows and columns interact
            top = rng.randrange(ROWS - 8)
            left = rng.randrange(COLUMNS - 5)
            for _ in range(rng.randint(2, 7)):
                group.fail(top + rng.randrange(8), left + rng.randrange(5))
        else:
            group.fail(rng.randrange(ROWS), rng.randrange(COLUMNS))
    return group


def random_fault_masks(rng, fail_map):
    masks = []
    for flags in fail_map:
        if not flags:
            masks.append(0)
            continue
        chance = rng.random()
        if chance < 0.3:
            masks.append(1 << rng.randrange(WORDS_PER_PASS))
        elif chance < 0.5:
            masks.append(ALL_WORDS)
        else:
            masks.append(rng.getrandbits(WORDS_PER_PASS) or 1)
    return masks


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def selftest(map_count, broken):
    start = time.time()
    failures = []

    def fail(text):
        if len(failures) < 10:
            print("FAIL " + text)
        failures.append(text)

    longest = [0]

    def judge(name, fail_map, expected=None):
        result = allocate_map(fail_map, broken)
        witness = find_repair(fail_map)
        timing = allocation_timing(stats_from_map(fail_map))
        if (timing.outcome == "fit") != result.repairable:
            fail("%s: allocator flow ends with %s, allocation says repairable %s"
                 % (name, timing.outcome, result.repairable))
        elif timing.outcome == "fit" and timing.placed != len(result.rows):
            fail("%s: %d spare rows placed, allocation uses %d" % (name, timing.placed, len(result.rows)))
        if timing.cycles() > LONGEST_GROUP:
            fail("%s: group time %d over the longest case %d" % (name, timing.cycles(), LONGEST_GROUP))
        if timing.rows_read == ROWS and (timing.place + timing.placed > 13 or timing.tried > 11):
            fail("%s: 96 rows read with k + p = %d and %d sets tried"
                 % (name, timing.place + timing.placed, timing.tried))
        longest[0] = max(longest[0], timing.cycles())
        if result.repairable and not repair_is_valid(fail_map, result.word):
            fail("%s: invalid repair %012x" % (name, result.word))
        if result.repairable != (witness is not None):
            fail("%s: allocation says %s, exhaustive search says %s"
                 % (name, result.repairable, witness is not None))
        if witness is not None and not repair_is_valid(fail_map, witness):
            fail("%s: exhaustive witness %012x invalid" % (name, witness))
        if expected is not None and result.word != expected:
            fail("%s: word %012x, expected %012x" % (name, result.word, expected))
        return result

    for name, group, expected in review_cases():
        judge(name, group.rows, expected)

    rng = random.Random(20261224)
    repairable = 0
    most_slots = 0
    for index in range(map_count):
        fail_map = random_group(rng).rows
        result = judge("map %d" % index, fail_map)
        if result.repairable:
            repairable += 1
            most_slots = max(most_slots, result.slots)

    # Word-level runs against the statistics taken straight from the map
    runs = 6
    for index in range(runs):
        maps = [random_group(rng).rows for _ in range(GROUPS)]
        masks = [random_fault_masks(rng, fail_map) for fail_map in maps]
        base = rng.getrandbits(32)
        for rows in (16, 24, 32, 48):
            stats, words, fail_words = run_engine(maps, base, rows, masks)
            for group in range(GROUPS):
                name = "run %d rows %d group %d" % (index, rows, group)
                if stats[group].fail_map != maps[group]:
                    fail(name + ": flushed map differs")
                if stats[group].summary() != stats_from_map(maps[group]).summary():
                    fail(name + ": run statistics differ")
                if words[group] != allocate_map(maps[group]).word:
                    fail(name + ": repair word differs")

    # LFSR from L0 = 1, stepped by hand
    state = lfsr_start(0)
    for step in range(1, 32):
        state = lfsr_step(state)
        if step in (28, 31) and state != {28: 0x10000001, 31: 0x00000009}[step]:
            fail("LFSR step %d gives %08x" % (step, state))

    # Pattern words against the bit rule
    for seed, rows in ((0x00000000, 16), (0x5EED0001, 32), (0x81234567, 48), (0x7FFFFFFF, 24)):
        words = expected_words(seed, rows)
        state = lfsr_start(seed)
        toggle = seed >> 31
        for word_index, word in enumerate(words):
            for row in range(rows):
                for column in range(COLUMNS):
                    bit = expected_bit(state, toggle, word_index, row, column)
                    if (word >> (row * COLUMNS + column)) & 1 != bit:
                        fail("pattern seed %08x word %d row %d column %d" % (seed, word_index, row, column))
            if not toggle:
                state = lfsr_step(state)

    # Allocation time of maps worked out by hand from the group time formulas
    dense = cases_dense(48)[0]
    slots = cases_slot_overflow(48)[0]
    no_row = cases_no_row_to_read(48)[0]
    over = cases_must_rows_over(48)[0]
    no_set = cases_no_set_tried(48)[0]
    unrepairable = cases_unrepairable(48)[0]
    for name, group, writes, expected in (
            ("13th slot in the last row read", slots[0], 0, 21),
            ("13th slot with 17 rows behind it", slots[6], 0, 25),
            ("clean", Group(), 0, 9),
            ("clean with writes", Group(), DENSE_WRITES, 9),
            ("one dead row", Group().dead_row(40), 0, 10),
            ("one dead row with writes", Group().dead_row(40), DENSE_WRITES, 10),
            ("four must rows", no_row[4], 0, 13),
            ("five dead rows", case_five_dead_rows(), 0, 4),
            ("five dead rows with writes", case_five_dead_rows(), DENSE_WRITES, 4),
            ("every regular row dead", over[7], 0, 4),
            ("one must column, no usable spare column", case_no_set_tried(), 0, 28),
            ("two must columns, column 33 unusable", no_set[1], 0, 23),
            ("two must columns, column 33 unusable, 96 rows", unrepairable[5], 0, 109),
            ("two must columns, column 33 unusable, back to back", unrepairable[5], DENSE_WRITES, 205),
            ("one must column, column 33 unusable", no_set[4], 0, 23),
            ("pairs with column 33 unusable", case_pairs_unusable(), 0, 119),
            ("pairs with column 33 unusable back to back", case_pairs_unusable(), DENSE_WRITES, 215),
            ("dense group 2", dense[2], 0, 122),
            ("dense group 2 back to back", dense[2], DENSE_WRITES, 218),
            ("dense group 3", dense[3], 0, 87),
            ("longest search", case_longest_search(), 0, 88),
            ("full search", case_search_full(), 0, 74),
            ("over the candidate bound", case_search_over_bound(), 0, 15),
            ("no usable spare column", case_search_no_spare_column(), 0, 19),
            ("column 26 searched", case_column_26(False), 0, 35),
            ("column 26 a must column", case_column_26(True), 0, 27)):
        cycles = allocation_timing(stats_from_map(group.rows)).cycles(writes)
        if cycles != expected:
            fail("allocation time of %s: %d cycles, expected %d" % (name, cycles, expected))
    quadrant = allocation_cycles([stats_from_map(group.rows) for group in dense], DENSE_WRITES)
    if quadrant != LONGEST_GROUP + DENSE_WRITES:
        fail("dense case back to back: A %d, expected %d" % (quadrant, LONGEST_GROUP + DENSE_WRITES))

    # Sets tried: the empty set and ten singles, no pair
    timing = allocation_timing(stats_from_map(case_pairs_unusable().rows))
    if (timing.rows_read, timing.tried, timing.outcome) != (ROWS, 11, "no fit"):
        fail("pairs with column 33 unusable: %d rows read, %d sets tried, %s"
             % (timing.rows_read, timing.tried, timing.outcome))
    for name, build, expected in (("clean", cases_clean, 9), ("single", cases_single, 15),
                                  ("last_row", cases_last_row, 16), ("must_rows_over", cases_must_rows_over, 4),
                                  ("no_row_to_read", cases_no_row_to_read, 13)):
        quadrant = allocation_cycles([stats_from_map(group.rows) for group in build(48)[0]])
        if quadrant != expected:
            fail("case %s: A %d, expected %d" % (name, quadrant, expected))

    seconds = time.time() - start
    verdict = "FAIL (%d)" % len(failures) if failures else "PASS"
    print("selftest%s: %d review cases, %d random maps (%d repairable, most slots %d, "
          "longest allocation %d cycles), %d runs x 4 row counts, %.1f s: %s"
          % (" --break" if broken else "", len(review_cases()), map_count, repairable,
             most_slots, longest[0], runs, seconds, verdict))
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------

def cases_clean(rows):
    return clean_groups(), None, "No fails."


def cases_all_fail(rows):
    return [case_all_fail() for _ in range(GROUPS)], None, "Every bond fails."


def cases_single(rows):
    places = ((0, 0), (91, 31), (45, 17), (95, 33), (92, 0), (60, 32), (47, 33), (88, 12))
    groups = [Group().fail(row, column) for row, column in places]
    return groups, None, "One failing bond a group, spares included."


def cases_o1(rows):
    groups = clean_groups()
    groups[0] = case_o1()
    groups[1] = Group().fail_column(32, range(40, 45)).fail_column(7, range(1, 6))
    groups[2] = case_o1b()
    groups[3] = Group().dead_column(33).dead_column(20)
    groups[4] = (Group().fail_column(32, range(10, 15)).fail_column(33, range(50, 55))
                 .fail_column(3, range(60, 65)))
    groups[5] = Group().dead_row(70).fail_column(33, range(40, 44)).fail_column(7, range(1, 6))
    groups[6] = (Group().fail_column(33, range(40, 44)).fail_column(7, range(1, 6))
                 .fail_column(9, range(81, 86)))
    groups[7] = case_o1().fail_row(93, (7, 33))
    return groups, None, "Failing spare lines beside must-repair lines."


def cases_c3(rows):
    groups = clean_groups()
    groups[0] = case_c3()
    groups[1] = case_c3().fail(92, 6)
    groups[2] = case_c3().fail_column(5, range(93, 96))
    groups[3] = Group().fail_column(5, range(10, 14)).fail(92, 5)
    groups[4] = (Group().fail(95, 30).fail_column(30, range(60, 63))
                 .fail_column(28, range(70, 74)).fail_column(29, range(70, 74)))
    return groups, None, "Spare row fails in columns near the must-repair limit."


def cases_c4(rows):
    groups = clean_groups()
    groups[0] = case_c4()
    groups[1] = Group().dead_row(10).fail(20, 1).fail(30, 2).fail(40, 3)
    groups[2] = (Group().dead_row(10).dead_row(11)
                 .fail(20, 1).fail(30, 1).fail(40, 2).fail(50, 2))
    groups[3] = case_c4().dead_row(92)
    groups[4] = Group().dead_row(3).dead_row(33).dead_row(63).dead_row(91).fail(60, 5)
    groups[5] = Group().dead_row(3).dead_row(33).dead_row(50).dead_row(63).dead_row(91)
    return groups, None, "Dead rows with single fails."


def cases_c4b(rows):
    groups = clean_groups()
    groups[0] = case_c4b()
    groups[1] = (Group().dead_column(0).dead_column(31, range(REGULAR_ROWS))
                 .fail(8, 4).fail(19, 9).fail(44, 14).fail(71, 22))
    groups[2] = (Group().dead_column(12).fail(93, 3).fail_column(3, range(5, 8))
                 .fail(8, 20).fail(9, 21))
    groups[3] = Group().dead_column(33).dead_column(12)
    groups[4] = Group().dead_column(33).dead_column(12).dead_column(13)
    return groups, None, "Dead columns through the spare rows."


def cases_dense(rows):
    groups = clean_groups()
    groups[0] = (Group().dead_column(3).dead_column(17)
                 .fail(10, 5).fail(50, 8).fail(70, 21).fail(91, 30))
    groups[1] = (Group().dead_column(33).fail_column(9, range(0, 4))
                 .fail(40, 1).fail(41, 2).fail(42, 3).fail(43, 4))
    groups[2] = Group().dead_column(33).fail_column(31, range(0, 4))
    for index in range(4):
        groups[2].fail_row(4 + index, (2 * index, 2 * index + 1))
    groups[3] = Group().fail_column(30, range(0, 4)).fail_column(31, range(4, 8))
    for index in range(4):
        groups[3].fail_row(8 + index, (2 * index, 2 * index + 1))
    groups[3].fail(92, 30).fail(93, 31).fail_row(94, (30, 31))
    groups[4] = Group().dead_column(5)
    for row in (20, 40, 60, 80):
        groups[4].dead_row(row)
    groups[5] = (Group().dead_column(20).fail_column(33, range(30, 36))
                 .fail(40, 32).fail(41, 32).fail(50, 1).fail(51, 2))
    groups[6] = (Group().dead_column(7).dead_column(25, range(REGULAR_ROWS))
                 .fail(15, 32).fail(35, 33).fail_row(55, (32, 33)).fail(75, 32))
    groups[7] = (Group().dead_row(0).dead_row(91).fail_column(32, (30, 31))
                 .dead_column(15).fail(45, 9).fail(46, 10))
    return groups, None, "Dense maps, all repairable, up to 96 rows read or 12 slots."


def cases_unrepairable(rows):
    groups = clean_groups()
    for row in (5, 25, 45, 65, 85):
        groups[0].fail_row(row, (1, 2, 3))
    for index, column in enumerate((2, 9, 20)):
        groups[1].fail_column(column, range(30 * index, 30 * index + 5))
    for row in range(21):
        groups[2].fail(4 * row, row)
    for row in range(7):
        groups[3].fail(10 + 10 * row, row)
    for row in range(20):
        groups[4].fail(4 * row + 1, row + 4)
    groups[5].dead_column(10).dead_column(11).fail_column(33, range(40, 45))
    groups[6].dead_row(40)
    for row in range(REGULAR_ROWS, ROWS):
        groups[6].dead_row(row)
    for row in (10, 30, 50, 70):
        groups[7].fail_row(row, (6, 7, 8))
    groups[7].fail_row(94, (1, 2, 3))
    return groups, None, "A different cause of failure in each group."


def random_case(seed, with_faults):
    rng = random.Random(seed)
    good = []
    bad = []
    while len(good) < 4 or len(bad) < 4:
        group = random_group(rng)
        if allocate_map(group.rows).repairable:
            if len(good) < 4:
                good.append(group)
        elif len(bad) < 4:
            bad.append(group)
    groups = good + bad
    rng.shuffle(groups)
    masks = [random_fault_masks(rng, group.rows) for group in groups] if with_faults else None
    return groups, masks


def cases_random(number):
    def build(rows):
        groups, masks = random_case(1000 + number, number % 2 == 0)
        text = "Random maps from seed %d." % (1000 + number)
        if masks:
            text += " Rows fail on random words."
        return groups, masks, text
    return build


def cases_last_word(rows):
    groups = random_case(2000, False)[0]
    masks = [[1 << 63 if flags else 0 for flags in group.rows] for group in groups]
    return groups, masks, "Random maps failing on word 63 only."


def cases_last_row(rows):
    rng = random.Random(3000)
    patterns = (
        lambda index: 1 << (index % COLUMNS),
        lambda index: ROW_MASK,
        lambda index: 3 << 32,
        lambda index: 1 | 1 << 31,
        lambda index: 0b111 << (3 * index),
        lambda index: 1 << 33,
        lambda index: 1 << 5,
        lambda index: rng.getrandbits(COLUMNS) & rng.getrandbits(COLUMNS),
    )
    groups = clean_groups()
    for group, pattern in zip(groups, patterns):
        for index, row in enumerate(range(rows - 1, ROWS, rows)):
            group.rows[row] = pattern(index) & ROW_MASK
    return groups, None, "Fails in local row R-1 of each pass only."


def cases_search(build, text):
    def cases(rows):
        return [build() for _ in range(GROUPS)], None, text
    return cases


def cases_must_rows_only(rows):
    groups = clean_groups()
    groups[0].dead_row(40)
    groups[1].fail_row(7, (1, 2, 3)).fail_row(50, (4, 5, 6))
    for row in (2, 30, 60, 90):
        groups[2].fail_row(row, (10, 20, 30))
        groups[3].dead_row(row + 1)
    for row in (5, 25, 45, 65, 85):
        groups[4].dead_row(row)
    groups[5].dead_row(0).dead_row(91)
    groups[6].fail_row(48, (0, 15, 31, 32, 33))
    return groups, None, "Must rows and nothing else to read, up to five a group."


def cases_slot_overflow(rows):
    groups = clean_groups()
    for group, count in zip(groups, (13, 14, 15, 16, 17, 20, 30, 12)):
        for index in range(count):
            group.fail(3 * index, index)
    return groups, None, "Single fails in 12 to 30 rows, the scan stopped by a 13th slot."


# Groups with p = 0 to 4 must rows and no row to read
def cases_no_row_to_read(rows):
    groups = clean_groups()
    groups[1].dead_row(40)
    groups[2].fail_row(7, (1, 2, 3)).fail_row(50, (4, 5, 6))
    for row in (2, 30, 60):
        groups[3].fail_row(row, (10, 20, 30))
    for row in (0, 31, 62, 91):
        groups[4].dead_row(row)
    groups[5].fail_row(48, (0, 15, 31, 32, 33))
    groups[6].dead_row(rows - 1).dead_row(rows)
    for row in (11, 33, 55, 77):
        groups[7].fail_row(row, (29, 30, 31))
    return groups, None, "No row to read, up to four must rows a group."


def cases_must_rows_over(rows):
    groups = clean_groups()
    groups[0] = case_five_dead_rows()
    for row in (5, 25, 45, 65, 85):
        groups[1].fail_row(row, (1, 2, 3))
    for index, row in enumerate((0, 18, 36, 54, 72, 90)):
        groups[2].fail_row(row, (index, index + 10, index + 20))
    for row in range(40, 48):
        groups[3].dead_row(row)
    for row in (0, 1, rows - 1, rows, 91):
        groups[4].fail_row(row, (29, 30, 31))
    for row in range(10, 15):
        groups[5].fail_row(row, (0, 1, 2, 32, 33))
    for index in range(12):
        groups[6].fail_row(7 * index + 3, (index, index + 10, index + 20))
    for row in range(REGULAR_ROWS):
        groups[7].dead_row(row)
    return groups, None, "More than four must rows and no row to read."


def cases_no_set_tried(rows):
    groups = clean_groups()
    groups[0] = case_no_set_tried()
    groups[1] = Group().fail_column(5, range(10, 15)).fail_column(6, range(10, 15)).fail_column(33, range(30, 35))
    groups[2] = Group().fail_column(5, range(10, 15)).fail_column(6, range(10, 15)).fail_column(32, range(30, 35))
    groups[3] = (Group().dead_row(50).dead_row(60).fail_column(5, range(10, 15))
                 .fail_column(32, range(20, 23)).fail_column(33, range(30, 33)))
    groups[4] = Group().fail_column(5, range(10, 15)).fail_column(33, range(30, 35))
    groups[5] = Group().fail_column(5, range(10, 15)).fail_column(6, range(10, 15))
    groups[6] = case_no_set_tried().fail(70, 20)
    groups[7] = (Group().fail_column(32, range(20, 25)).fail_column(33, range(30, 35))
                 .fail_row(70, (3, 4)))
    return groups, None, "Must columns without the spare columns that their sets need."


def cases_pairs_unusable(rows):
    return ([case_pairs_unusable() for _ in range(GROUPS)], None,
            "Ten candidates in five rows, column 33 unusable, no pair tried.")


# Groups 1 and 5 scan all 96 rows, group 2 scans 80 and group 6 three
def cases_read_behind_scan(rows):
    groups = clean_groups()
    groups[1] = case_pairs_unusable()
    groups[2].fail_column(32, range(80))
    groups[5] = case_pairs_unusable()
    groups[6].fail_row(40, (12, 20)).fail(41, 3).fail(93, 7)
    return groups, None, "Scans of 96 rows in groups 1 and 5, 80 in group 2 and 3 in group 6."


# Repair words that differ from group to group in both halves
def cases_rmap_words(rows):
    groups = clean_groups()
    for index, group in enumerate(groups):
        column = 4 * index + 1
        group.fail_column(column, range(10 * index, 10 * index + 5)).fail(11 * index + 5, column + 2)
    groups[5] = case_five_dead_rows()
    return groups, None, "A must column and a spare row, different in every group."


# Four slot rows at the spare columns beside a must column, the third slot's
# spare flags unlike those of the last row read
def cases_spare_flags(rows):
    groups = clean_groups()
    for index, group in enumerate(groups):
        column = 3 * index + 2
        third, others = (33, 32) if index % 2 == 0 else (32, 33)
        group.fail_column(column, range(40, 45))
        group.fail(5 + index, others).fail(20 + index, others)
        group.fail(30 + index, third).fail(80 + index, others)
    return groups, None, "Spare flags on four slots, the third unlike the last row read."

CASES = [
    ("clean", cases_clean),
    ("all_fail", cases_all_fail),
    ("single", cases_single),
    ("o1", cases_o1),
    ("c3", cases_c3),
    ("c4", cases_c4),
    ("c4b", cases_c4b),
    ("dense", cases_dense),
    ("unrepairable", cases_unrepairable),
    ("random_1", cases_random(1)),
    ("random_2", cases_random(2)),
    ("random_3", cases_random(3)),
    ("random_4", cases_random(4)),
    ("last_word", cases_last_word),
    ("last_row", cases_last_row),
    ("must_rows_only", cases_must_rows_only),
    ("slot_overflow", cases_slot_overflow),
    ("search_full", cases_search(case_search_full, "Ten candidates in six rows, no column set fits.")),
    ("search_over_bound", cases_search(case_search_over_bound, "Eleven candidates, over the candidate bound.")),
    ("search_no_spare", cases_search(case_search_no_spare_column,
                                     "Ten candidates, neither spare column usable.")),
    ("column_26", cases_search(lambda: case_column_26(False), "Column 26 fits as the tenth column set.")),
    ("column_26_must", cases_search(lambda: case_column_26(True), "Column 26 is a must column.")),
    ("no_row_to_read", cases_no_row_to_read),
    ("must_rows_over", cases_must_rows_over),
    ("no_set_tried", cases_no_set_tried),
    ("pairs_unusable", cases_pairs_unusable),
    ("read_behind_scan", cases_read_behind_scan),
    ("rmap_words", cases_rmap_words),
    ("spare_flags", cases_spare_flags),
]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

REASONS = {"must rows": "U rows", "must columns": "U cols",
           "slot overflow": "U slots", "no configuration": "U search"}


def outcome(fail_map, word):
    if word >> 46:
        return REASONS[allocate_map(fail_map).reason]
    row_pairs, column_pairs = decode_word(word)
    return "%d/%d" % (len(row_pairs), len(column_pairs))


def write_cases(directory, rows, command_line):
    os.makedirs(directory, exist_ok=True)
    header = "// generated by " + command_line
    table = []
    times = []
    for name, build in CASES:
        groups, masks, text = build(rows)
        maps = [group.rows for group in groups]

        # Both pattern modes must give back the same map and words
        results = [run_engine(maps, seed, rows, masks) for seed in (0x2C5A0713, 0x9E3779B9)]
        words = results[0][1]
        for stats, run_words, fail_words in results:
            if [group_stats.fail_map for group_stats in stats] != maps or run_words != words:
                raise AssertionError(name + ": word-level run disagrees with the map")
        for group, fail_map in enumerate(maps):
            exists = find_repair(fail_map) is not None
            if exists != (not words[group] >> 46) or exists and not repair_is_valid(fail_map, words[group]):
                raise AssertionError("%s group %d: allocation not exact" % (name, group))

        timings = [allocation_timing(stats_from_map(fail_map)) for fail_map in maps]
        cycles = [timing.cycles() for timing in timings]
        dense_cycles = max(timing.cycles(DENSE_WRITES) for timing in timings)

        base = os.path.join(directory, name)
        write_hex(base + ".map.hex", [flags for fail_map in maps for flags in fail_map], 9, header)
        write_hex(base + ".rmap.hex", words, 12, header)
        write_hex(base + ".alloc.hex", cycles + [max(cycles), dense_cycles], 4, header, ALLOC_NOTES)
        fault_path = base + ".fault.hex"
        if masks:
            write_hex(fault_path, [mask for group_masks in masks for mask in group_masks], 16, header)
        elif os.path.exists(fault_path):
            os.remove(fault_path)
        table.append((name, text, masks is not None, [outcome(fail_map, word) for fail_map, word in zip(maps, words)]))
        times.append((name, cycles, max(cycles), dense_cycles))

    write_readme(os.path.join(directory, "README.rst"), rows, table, times, command_line)


ALLOC_NOTES = ("allocation time in cycles: group g at W = 0 on line g,",
               "A at W = 0 on line 8, A with W = %d for every group that reads a row on line 9" % DENSE_WRITES)


def rst_table(header, lines):
    widths = [max(len(str(line[index])) for line in [header] + lines)
              for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


README = """\
.. generated by {command}

==========================
Weka-BTR fail map cases
==========================

1 Files
=======

Each case is a set of fail maps for the eight groups of one run, written by the
reference model with rows per pass R = {rows}. The testbench drives every failing
bond with the inverse of its expected bit on the words selected by the fault mask,
and the expected bit otherwise, then compares the fail map in the SRAM, the
repair map registers and the allocation time against the files below.

{files}

Every file opens with a comment line that gives the command that wrote it.
Where no fault file is present, a failing bond fails on every word of its pass.

2 Cases
=======

The cases and their contents are listed in the table below.

{contents}

3 Expected outcome
==================

The outcome of each group is given below as the number of spare rows and spare
columns used (rows/columns). An unrepairable group is marked U with its cause:
more than four must rows (rows), more than two must columns (cols), more than
20 slots (slots), or no search configuration that succeeds (search).

{outcomes}

4 Allocation time
=================

The allocation time of each group at W = 0 and the allocation time A of the
quadrant, which is that of the slowest group, are given below in cycles, from
the group time formulas of Weka-BTR Specification, section 6. The last column
gives A with W = {writes} for every group that reads a row, which is the
dense case's A when runs follow back to back.

{times}

The files are regenerated with ``python3 model/btr_model.py cases tests/cases``.
The map of ``last_row`` depends on R, and the other maps do not.
"""


def write_readme(path, rows, table, times, command_line):
    contents = rst_table(("Case", "Fault file", "Contents"),
                         [(name, "yes" if faults else "no", text)
                          for name, text, faults, outcomes in table])
    outcomes = rst_table(("Case",) + tuple(str(group) for group in range(GROUPS)),
                         [(name,) + tuple(outcomes) for name, text, faults, outcomes in table])
    files = rst_table(("File", "Lines", "Contents"), [
        ("``<case>.map.hex``", 768, "fail flags of row a in group g at line 96g + a, bit c for column c"),
        ("``<case>.rmap.hex``", 8, "repair word of group g at line g"),
        ("``<case>.fault.hex``", 768, "words on which row a of group g fails, bit p for word p"),
        ("``<case>.alloc.hex``", 10, "allocation time of group g at line g, A at line 8, A with W = %d at line 9"
         % DENSE_WRITES),
    ])
    times = rst_table(("Case",) + tuple(str(group) for group in range(GROUPS)) + ("A", "A, W = %d" % DENSE_WRITES),
                      [(name,) + tuple(cycles) + (quadrant, dense) for name, cycles, quadrant, dense in times])
    with open(path, "w") as handle:
        handle.write(README.format(command=command_line, rows=rows, files=files, contents=contents,
                                   outcomes=outcomes, times=times, writes=DENSE_WRITES))
