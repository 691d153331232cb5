#!/usr/bin/env python3
# ============================================================================
# btr_model.py  Reference model of the bond test engine
# ============================================================================

import os
import re
import sys

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

GROUPS          = 8
ROWS            = 96
COLUMNS         = 34
REGULAR_ROWS    = 92
REGULAR_COLUMNS = 32
SPARE_ROW_COUNT = 4
WORDS_PER_PASS  = 64
SLOT_COUNT      = 20
MUST_ROW_FAILS  = 2
MUST_COL_FAILS  = 4

ROW_MASK     = (1 << COLUMNS) - 1
REGULAR_MASK = (1 << REGULAR_COLUMNS) - 1
LFSR_MASK    = (1 << 31) - 1

UNREPAIRABLE_WORD = 1 << 46

CONFIG_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                           "..", "rtl", "common", "btr_config.vh")


def config_rows(path=CONFIG_PATH):
    with open(path) as handle:
        match = re.search(r"`define\s+BTR_ROWS_PER_PASS\s+(\d+)", handle.read())
    if not match:
        raise ValueError("BTR_ROWS_PER_PASS not found in " + path)
    return int(match.group(1))


def check_rows(rows):
    if rows < 16 or rows > 48 or ROWS % rows:
        raise ValueError("rows per pass must divide 96 and lie in 16..48")
    return rows


# ----------------------------------------------------------------------------
# Pattern generator
# ----------------------------------------------------------------------------

def group_seed(base, group, pass_index):
    return base ^ ((pass_index & 7) << 27) ^ ((group & 7) << 24)


def lfsr_start(seed):
    return (seed & LFSR_MASK) or 1


def lfsr_step(state):
    feedback = ((state >> 30) ^ (state >> 27)) & 1
    return ((state << 1) & LFSR_MASK) | feedback


def expected_bit(state, toggle, word_index, row, column):
    return ((state >> ((7 * row + column) % 31)) & 1) ^ (toggle & word_index & 1)


def pattern_word(state, toggle, word_index, rows):
    # Bits (7r + c) mod 31 for c = 0..33 are a 34-bit window of L repeated
    periodic = state | (state << 31) | (state << 62)
    word = 0
    for row in range(rows):
        word |= ((periodic >> ((7 * row) % 31)) & ROW_MASK) << (row * COLUMNS)
    if toggle and word_index & 1:
        word ^= (1 << (rows * COLUMNS)) - 1
    return word


def expected_words(seed, rows):
    toggle = (seed >> 31) & 1
    state = lfsr_start(seed)
    words = []
    for word_index in range(WORDS_PER_PASS):
        words.append(pattern_word(state, toggle, word_index, rows))
        if not toggle:
            state = lfsr_step(state)
    return words


def capture_words(seed, fail_rows, fault_masks, rows):
    words = expected_words(seed, rows)
    for word_index in range(WORDS_PER_PASS):
        inverted = 0
        for row in range(rows):
            if fault_masks[row] >> word_index & 1:
                inverted |= fail_rows[row] << (row * COLUMNS)
        words[word_index] ^= inverted
    return words


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

class Flush:
    def __init__(self, rows, counts, column_counts):
        self.rows = rows
        self.counts = counts
        self.column_counts = column_counts


class Tile:
    def __init__(self, rows):
        self.rows = rows
        self.counting = False
        self.flags = 0
        self.word_count = 0
        self.state = 1
        self.toggle = 0
        self.last = False

    def load_seed(self, seed, last):
        self.state = lfsr_start(seed)
        self.toggle = (seed >> 31) & 1
        self.last = last
        self.flags = 0
        self.word_count = 0
        self.counting = True

    def compare(self, word):
        # Returns (any_fail, flush or None) for one valid capture word
        if not self.counting:
            return False, None
        expected = pattern_word(self.state, self.toggle, self.word_count, self.rows)
        mismatch = word ^ expected
        self.flags |= mismatch
        self.word_count += 1
        if not self.toggle:
            self.state = lfsr_step(self.state)
        flush = None
        if self.word_count == WORDS_PER_PASS:
            flush = self.flush(self.flags)
            self.flags = 0
            self.counting = False
        return mismatch != 0, flush

    def flush(self, buffer):
        rows = [(buffer >> (row * COLUMNS)) & ROW_MASK for row in range(self.rows)]
        counts = [(flags & REGULAR_MASK).bit_count() for flags in rows]
        counted = rows[:self.rows - SPARE_ROW_COUNT] if self.last else rows
        column_counts = [sum((flags >> column) & 1 for flags in counted)
                         for column in range(COLUMNS)]
        return Flush(rows, counts, column_counts)


# ----------------------------------------------------------------------------
# Run statistics
# ----------------------------------------------------------------------------

class RunStats:
    def __init__(self):
        self.fail_map = [0] * ROWS
        self.must_rows = []
        self.must_overflow = False
        self.column_totals = [0] * COLUMNS
        self.spare_column_counts = [0, 0]
        self.read_rows = 0

    def add_row(self, row, flags, count):
        self.fail_map[row] = flags
        if row >= REGULAR_ROWS:
            if flags:
                self.read_rows |= 1 << row
            return
        if count > MUST_ROW_FAILS:
            if len(self.must_rows) < SPARE_ROW_COUNT:
                self.must_rows.append(row)
            else:
                self.must_overflow = True
            return
        if flags:
            self.read_rows |= 1 << row
        for spare in range(2):
            if flags >> (REGULAR_COLUMNS + spare) & 1:
                self.spare_column_counts[spare] += 1

    def add_flush(self, pass_base, flush):
        for index, flags in enumerate(flush.rows):
            self.add_row(pass_base + index, flags, flush.counts[index])
        for column in range(COLUMNS):
            self.column_totals[column] += flush.column_counts[column]

    def summary(self):
        return (tuple(self.must_rows), self.must_overflow, tuple(self.column_totals),
                tuple(self.spare_column_counts), self.read_rows)


def stats_from_map(fail_map):
    stats = RunStats()
    for row in range(ROWS):
        flags = fail_map[row]
        stats.add_row(row, flags, (flags & REGULAR_MASK).bit_count())
        if row < REGULAR_ROWS:
            for column in range(COLUMNS):
                stats.column_totals[column] += (flags >> column) & 1
    return stats


# ----------------------------------------------------------------------------
# Run of the engine
# ----------------------------------------------------------------------------

def run_engine(maps, base_seed, rows, fault_masks=None):
    passes = ROWS // rows
    tiles = [Tile(rows) for _ in range(GROUPS)]
    stats = [RunStats() for _ in range(GROUPS)]
    fail_words = 0
    for pass_index in range(passes):
        pass_base = pass_index * rows
        for group in range(GROUPS):
            seed = group_seed(base_seed, group, pass_index)
            fail_rows = maps[group][pass_base:pass_base + rows]
            if fault_masks is None:
                masks = [(1 << WORDS_PER_PASS) - 1] * rows
            else:
                masks = fault_masks[group][pass_base:pass_base + rows]
            tile = tiles[group]
            tile.load_seed(seed, pass_index == passes - 1)
            flush = None
            for word in capture_words(seed, fail_rows, masks, rows):
                any_fail, done = tile.compare(word)
                fail_words += any_fail
                flush = done or flush
            stats[group].add_flush(pass_base, flush)
    words = [allocate(group_stats).word for group_stats in stats]
    return stats, words, fail_words


# ----------------------------------------------------------------------------
# Allocation
# ----------------------------------------------------------------------------

class Allocation:
    def __init__(self):
        self.word = UNREPAIRABLE_WORD
        self.reason = ""
        self.slots = 0
        self.rows_read = 0
        self.configurations = 0
        self.rows = []
        self.columns = []

    @property
    def repairable(self):
        return not self.word >> 46 & 1


def extra_column_sets(candidates, limit):
    columns = [column for column in range(REGULAR_COLUMNS) if candidates >> column & 1]
    yield 0
    if limit >= 1:
        for column in columns:
            yield 1 << column
    if limit >= 2:
        for index, first in enumerate(columns):
            for second in columns[index + 1:]:
                yield (1 << first) | (1 << second)


SPARE_CHOICES = {0: (0,), 1: (0b01, 0b10), 2: (0b11,)}


def allocate(stats, broken=False):
    result = Allocation()
    fail_map = stats.fail_map
    must_rows = stats.must_rows
    must_columns = 0
    for column in range(REGULAR_COLUMNS):
        if stats.column_totals[column] > MUST_COL_FAILS:
            must_columns |= 1 << column
    must_row_count = len(must_rows)
    must_column_count = must_columns.bit_count()

    if stats.must_overflow or must_row_count > SPARE_ROW_COUNT:
        result.reason = "must rows"
        return result
    if must_column_count > 2:
        result.reason = "must columns"
        return result

    usable_columns = 0
    for spare in range(2):
        if stats.spare_column_counts[spare] <= SPARE_ROW_COUNT - must_row_count:
            usable_columns |= 1 << spare

    # Scan
    spare_rows = [0] * SPARE_ROW_COUNT
    slots = []
    for row in range(ROWS):
        if not stats.read_rows >> row & 1:
            continue
        result.rows_read += 1
        flags = fail_map[row]
        if row >= REGULAR_ROWS:
            spare_rows[row - REGULAR_ROWS] = flags
            continue
        regular = flags & REGULAR_MASK & ~must_columns
        spare = (flags >> REGULAR_COLUMNS) & usable_columns
        if regular or spare:
            if len(slots) == SLOT_COUNT:
                result.reason = "slot overflow"
                result.slots = SLOT_COUNT + 1
                return result
            slots.append((row, regular, spare))
    result.slots = len(slots)

    # Deliberate fault for selftest --break, which must then fail
    if broken:
        spare_rows = [0] * SPARE_ROW_COUNT

    # Search
    candidates = 0
    for row, regular, spare in slots:
        candidates |= regular
    for flags in spare_rows:
        regular = flags & REGULAR_MASK & ~must_columns
        if regular.bit_count() <= 2 - must_column_count:
            candidates |= regular

    for extra in extra_column_sets(candidates, 2 - must_column_count):
        replaced = must_columns | extra
        for used in SPARE_CHOICES[replaced.bit_count()]:
            if used & ~usable_columns:
                continue
            result.configurations += 1
            needed = [row for row, regular, spare in slots
                      if regular & ~replaced or spare & used]
            usable_rows = [index for index, flags in enumerate(spare_rows)
                           if not flags & REGULAR_MASK & ~replaced
                           and not (flags >> REGULAR_COLUMNS) & used]
            if must_row_count + len(needed) <= len(usable_rows):
                result.rows = sorted(must_rows + needed)
                result.columns = [column for column in range(REGULAR_COLUMNS)
                                  if replaced >> column & 1]
                spare_columns = [spare for spare in range(2) if used >> spare & 1]
                row_pairs = list(zip(usable_rows, result.rows))
                column_pairs = list(zip(spare_columns, result.columns))
                result.word = repair_word(row_pairs, column_pairs)
                return result

    result.reason = "no configuration"
    return result


def allocate_map(fail_map, broken=False):
    return allocate(stats_from_map(fail_map), broken)


# ----------------------------------------------------------------------------
# Allocation time
# ----------------------------------------------------------------------------

# The allocator keeps 12 slots and stops its scan at the row that needs a
# 13th, and it skips the search when the candidates exceed 10 - Mc. The rows
# requested behind the 13th slot row before the scan stops count as read.
ALLOCATOR_SLOTS = 12
CANDIDATE_LIMIT = 10
ROWS_IN_FLIGHT  = 4

# Fixed cycles of each outcome, beyond the rows read and the flush writes
FIT_CYCLES      = 13
NO_FIT_CYCLES   = 12
NONE_TRIED      = 13
SCAN_END_CYCLES = 8

# A scan with no row to read waits for no read return, and W is then 0
READ_RETURN     = 4

# Flush writes in the dense case's scan when runs follow back to back
DENSE_WRITES    = 96


class Timing:
    def __init__(self):
        self.outcome = "fit"
        self.rows_read = 0
        self.place = 0
        self.placed = 0
        self.tried = 0

    def cycles(self, writes=0):
        if self.rows_read:
            base = self.rows_read + writes
        else:
            base = -READ_RETURN
        if self.outcome == "fit":
            return FIT_CYCLES + base + self.place + self.placed
        if self.outcome == "no fit":
            return NO_FIT_CYCLES + base + self.tried
        if self.outcome == "none tried":
            return NONE_TRIED + base
        return SCAN_END_CYCLES + base


# Column sets of size k are tried only when a spare column set of that size
# has no unusable column, and each set tried takes a search cycle
def column_set_tried(size, usable_columns):
    if size == 0:
        return True
    if size == 1:
        return usable_columns != 0
    return usable_columns == 0b11


def allocation_timing(stats):
    timing = Timing()
    fail_map = stats.fail_map
    must_rows = stats.must_rows
    must_columns = 0
    for column in range(REGULAR_COLUMNS):
        if stats.column_totals[column] > MUST_COL_FAILS:
            must_columns |= 1 << column
    must_row_count = len(must_rows)
    must_column_count = must_columns.bit_count()
    usable_columns = 0
    for spare in range(2):
        if stats.spare_column_counts[spare] <= SPARE_ROW_COUNT - must_row_count:
            usable_columns |= 1 << spare

    # Scan, which runs to its end even when the must lines already decide
    spare_rows = [0] * SPARE_ROW_COUNT
    slots = []
    for row in range(ROWS):
        if not stats.read_rows >> row & 1:
            continue
        timing.rows_read += 1
        flags = fail_map[row]
        if row >= REGULAR_ROWS:
            spare_rows[row - REGULAR_ROWS] = flags
            continue
        regular = flags & REGULAR_MASK & ~must_columns
        spare = (flags >> REGULAR_COLUMNS) & usable_columns
        if regular or spare:
            if len(slots) == ALLOCATOR_SLOTS:
                behind = (stats.read_rows >> (row + 1)).bit_count()
                timing.rows_read += min(behind, ROWS_IN_FLIGHT)
                timing.outcome = "slots"
                return timing
            slots.append((regular, spare))

    if stats.must_overflow or must_row_count > SPARE_ROW_COUNT:
        timing.outcome = "must rows"
        return timing
    if must_column_count > 2:
        timing.outcome = "must columns"
        return timing

    candidates = 0
    for regular, spare in slots:
        candidates |= regular
    for flags in spare_rows:
        regular = flags & REGULAR_MASK & ~must_columns
        if regular.bit_count() <= 2 - must_column_count:
            candidates |= regular
    if candidates.bit_count() > CANDIDATE_LIMIT - must_column_count:
        timing.outcome = "candidates"
        return timing

    # Search, one column set a cycle in the order of the word allocation
    for extra in extra_column_sets(candidates, 2 - must_column_count):
        replaced = must_columns | extra
        if not column_set_tried(replaced.bit_count(), usable_columns):
            continue
        timing.tried += 1
        for used in SPARE_CHOICES[replaced.bit_count()]:
            if used & ~usable_columns:
                continue
            needed = sum(1 for regular, spare in slots if regular & ~replaced or spare & used)
            usable_rows = sum(1 for flags in spare_rows
                              if not flags & REGULAR_MASK & ~replaced
                              and not (flags >> REGULAR_COLUMNS) & used)
            if must_row_count + needed <= usable_rows:
                timing.place = timing.tried - 1
                timing.placed = must_row_count + needed
                return timing
    timing.outcome = "no fit" if timing.tried else "none tried"
    return timing


def allocation_cycles(stats_list, writes=0):
    return max(allocation_timing(stats).cycles(writes) for stats in stats_list)


# ----------------------------------------------------------------------------
# Repair word
# ----------------------------------------------------------------------------

def repair_word(row_pairs, column_pairs):
    word = 0
    for spare, row in row_pairs:
        word |= 1 << spare
        word |= row << (4 + 7 * spare)
    for spare, column in column_pairs:
        word |= 1 << (32 + spare)
        word |= column << (34 + 6 * spare)
    return word


def decode_word(word):
    row_pairs = []
    column_pairs = []
    for spare in range(SPARE_ROW_COUNT):
        if word >> spare & 1:
            row_pairs.append((spare, (word >> (4 + 7 * spare)) & 0x7F))
    for spare in range(2):
        if word >> (32 + spare) & 1:
            column_pairs.append((spare, (word >> (34 + 6 * spare)) & 0x3F))
    return row_pairs, column_pairs


# ----------------------------------------------------------------------------
# Brute-force checker
# ----------------------------------------------------------------------------

def repair_is_valid(fail_map, word):
    if word >> 46:
        return False
    row_pairs, column_pairs = decode_word(word)
    if repair_word(row_pairs, column_pairs) != word:
        return False
    replaced_rows = [row for spare, row in row_pairs]
    replaced_columns = [column for spare, column in column_pairs]
    if len(set(replaced_rows)) != len(replaced_rows):
        return False
    if len(set(replaced_columns)) != len(replaced_columns):
        return False
    if any(row >= REGULAR_ROWS for row in replaced_rows):
        return False
    if any(column >= REGULAR_COLUMNS for column in replaced_columns):
        return False

    used_columns = REGULAR_MASK
    for spare, column in column_pairs:
        used_columns &= ~(1 << column)
        used_columns |= 1 << (REGULAR_COLUMNS + spare)
    used_rows = [row for row in range(REGULAR_ROWS) if row not in replaced_rows]
    used_rows += [REGULAR_ROWS + spare for spare, row in row_pairs]
    return all(not fail_map[row] & used_columns for row in used_rows)


def find_repair(fail_map):
    # Every set of at most two replaced columns with its spare columns;
    # each one forces the rows that still fail in a used column.
    column_rows = [0] * COLUMNS
    for row in range(REGULAR_ROWS):
        flags = fail_map[row]
        for column in range(COLUMNS):
            if flags >> column & 1:
                column_rows[column] |= 1 << row
    prefix = [0] * (REGULAR_COLUMNS + 1)
    suffix = [0] * (REGULAR_COLUMNS + 2)
    for column in range(REGULAR_COLUMNS):
        prefix[column + 1] = prefix[column] | column_rows[column]
    for column in range(REGULAR_COLUMNS - 1, -1, -1):
        suffix[column] = suffix[column + 1] | column_rows[column]
    spare_rows = fail_map[REGULAR_ROWS:]

    def attempt(forced, replaced, spares):
        if forced.bit_count() > SPARE_ROW_COUNT:
            return None
        used_columns = REGULAR_MASK & ~replaced
        for spare in spares:
            used_columns |= 1 << (REGULAR_COLUMNS + spare)
        usable = [index for index in range(SPARE_ROW_COUNT)
                  if not spare_rows[index] & used_columns]
        rows = [row for row in range(REGULAR_ROWS) if forced >> row & 1]
        if len(rows) > len(usable):
            return None
        columns = [column for column in range(REGULAR_COLUMNS) if replaced >> column & 1]
        return repair_word(list(zip(usable, rows)), list(zip(spares, columns)))

    found = attempt(prefix[REGULAR_COLUMNS], 0, ())
    if found is not None:
        return found
    for column in range(REGULAR_COLUMNS):
        others = prefix[column] | suffix[column + 1]
        for spare in range(2):
            found = attempt(others | column_rows[REGULAR_COLUMNS + spare], 1 << column, (spare,))
            if found is not None:
                return found
    spare_both = column_rows[REGULAR_COLUMNS] | column_rows[REGULAR_COLUMNS + 1]
    for first in range(REGULAR_COLUMNS):
        between = 0
        for second in range(first + 1, REGULAR_COLUMNS):
            forced = prefix[first] | between | suffix[second + 1] | spare_both
            found = attempt(forced, (1 << first) | (1 << second), (0, 1))
            if found is not None:
                return found
            between |= column_rows[second]
    return None


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

GENERATED = "// generated by model/btr_model.py"


def write_hex(path, values, digits, header=GENERATED, notes=()):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for note in notes:
            handle.write("// " + note + "\n")
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_map_file(path):
    values = read_hex(path)
    if len(values) != GROUPS * ROWS:
        raise ValueError("%s holds %d rows, expected %d" % (path, len(values), GROUPS * ROWS))
    return [values[group * ROWS:(group + 1) * ROWS] for group in range(GROUPS)]


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

USAGE = """usage:
  btr_model.py selftest [--break] [--maps N]
  btr_model.py cases DIR [--rows R]
  btr_model.py expected SEED PASS GROUP [--rows R]
  btr_model.py allocate MAPFILE
  btr_model.py time MAPFILE [--writes W]"""


def take_option(arguments, name, default=None):
    if name in arguments:
        index = arguments.index(name)
        value = arguments[index + 1]
        del arguments[index:index + 2]
        return value
    return default


def print_expected(base_seed, pass_index, group, rows):
    seed = group_seed(base_seed, group, pass_index)
    digits = (rows * COLUMNS + 3) // 4
    print("// seed %08x rows %d pass %d group %d" % (seed, rows, pass_index, group))
    for word_index, word in enumerate(expected_words(seed, rows)):
        print("%2d %0*x" % (word_index, digits, word))


def main(arguments):
    if not arguments:
        print(USAGE, file=sys.stderr)
        return 2
    command = arguments.pop(0)
    rows_option = take_option(arguments, "--rows")
    writes = int(take_option(arguments, "--writes", "0"))

    def rows():
        return check_rows(int(rows_option) if rows_option else config_rows())

    if command == "selftest":
        import btr_cases
        broken = "--break" in arguments
        maps = int(take_option(arguments, "--maps", "10000"))
        return btr_cases.selftest(maps, broken)
    if command == "cases" and len(arguments) == 1:
        import btr_cases
        command_line = "python3 model/btr_model.py cases " + arguments[0]
        if rows_option:
            command_line += " --rows " + rows_option
        btr_cases.write_cases(arguments[0], rows(), command_line)
        return 0
    if command == "expected" and len(arguments) == 3:
        print_expected(int(arguments[0], 0), int(arguments[1], 0), int(arguments[2], 0), rows())
        return 0
    if command == "allocate" and len(arguments) == 1:
        for group, fail_map in enumerate(read_map_file(arguments[0])):
            result = allocate_map(fail_map)
            print("%d %012x %s" % (group, result.word, result.reason))
        return 0
    if command == "time" and len(arguments) == 1:
        times = []
        for group, fail_map in enumerate(read_map_file(arguments[0])):
            timing = allocation_timing(stats_from_map(fail_map))
            times.append(timing.cycles(writes))
            print("%d N %2d k %2d p %d S %2d %-12s %3d" % (group, timing.rows_read, timing.place,
                                                          timing.placed, timing.tried, timing.outcome,
                                                          times[-1]))
        print("A %d" % max(times))
        return 0
    print(USAGE, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
