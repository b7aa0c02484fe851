#!/usr/bin/env python3
# ============================================================================
# compare.py
# Host record stream against the reference records
# ============================================================================

import argparse
import sys

NAMES = {
    0x01: "PACKET", 0x02: "GAP_START", 0x03: "GAP_END", 0x04: "SLIP", 0x05: "RING_DROP",
    0x06: "CONN_CREATE", 0x07: "CONN_RELEASE", 0x08: "TABLE_FULL", 0x09: "PHY_LEFT",
    0x0A: "RX_PRESENCE", 0x10: "L2CAP_SDU", 0x11: "L2CAP_FRAG", 0x20: "TRIGGER",
    0xF0: "REG_RESPONSE",
}
SHELL_TYPES = {0x02, 0x03, 0x04, 0x05, 0x0A}

# Least and most words of each record type, header included (Interface
# Description, Record types)
RECORD_WORDS = {
    0x01: (8, 71), 0x02: (5, 5), 0x03: (6, 6), 0x04: (4, 4), 0x05: (7, 7), 0x06: (10, 10),
    0x07: (5, 5), 0x08: (5, 5), 0x09: (6, 6), 0x0A: (4, 4), 0x0B: (17, 17), 0x10: (6, 262),
    0x11: (6, 262), 0x20: (6, 6), 0xF0: (5, 5),
}
RESPONSE = 0xF0
WORD_NAMES = {0x01: ["header", "ts_lo", "ts_hi", "chan/seen/slot/flags", "counter/rssi", "aa"]}
COPY_SPAN = 88
COMBINER_COUNTERS = ("MATCHED", "SINGLES", "QUEUE_DROPS", "INPUT_DROPS")


class Record:
    def __init__(self, words, after_mark, line, optional=False):
        self.words = list(words)
        self.after_mark = after_mark
        self.line = line
        self.optional = optional

    @property
    def kind(self):
        return self.words[0] >> 24

    @property
    def name(self):
        return NAMES.get(self.kind, f"type 0x{self.kind:02x}")

    @property
    def ts(self):
        return self.words[1] | (self.words[2] << 32)


# ----------------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------------
def header_valid(word):
    limits = RECORD_WORDS.get(word >> 24)
    return limits is not None and limits[0] <= word & 0xFFFF <= limits[1]


def read_records(path):
    """Records of a stream file: 8-digit words, framed by the header length.
    A reference record whose comment line ends in "optional" may be absent,
    or differ in the fields of the receiver copies."""
    records = []
    problems = []
    current = []
    after_mark = False
    optional = False
    start_line = 0
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("#"):
                if line == "# MARK":
                    after_mark = True
                elif line.startswith("# CUT"):
                    current = []
                elif not current:
                    optional = line.split()[-1] == "optional"
                continue
            try:
                word = int(line, 16)
            except ValueError:
                problems.append(f"{path}:{number}: unparsed line {line!r}")
                continue
            if len(line) != 8:
                problems.append(f"{path}:{number}: word {line!r} is not 8 digits")
            if not current:
                start_line = number
            current.append(word)
            length = current[0] & 0xFFFF
            if length < 3 or length > 518:
                problems.append(f"{path}:{number}: record length {length}")
                current = []
                continue
            if len(current) == length:
                records.append(Record(current, after_mark, start_line, optional))
                current = []
                optional = False
    if current:
        problems.append(f"{path}: last record cut after {len(current)} words")
    return records, problems


def read_testbench(path):
    result = {"checks": [], "shell": {}, "excuse": [], "segments": [], "ts0": {}, "end": False,
              "combiner": None, "chan_starts": {"A": [], "B": []}, "problems": []}
    try:
        handle = open(path)
    except OSError as error:
        result["problems"].append(f"testbench result missing ({error})")
        return result
    with handle:
        for raw in handle:
            fields = raw.split()
            if not fields:
                continue
            key = fields[0]
            if key == "CHECK" and len(fields) >= 3:
                result["checks"].append((fields[1] == "PASS", fields[2], " ".join(fields[3:])))
            elif key == "SHELL" and len(fields) == 3:
                result["shell"][fields[1]] = None if fields[2] == "any" else int(fields[2])
            elif key == "EXCUSE" and len(fields) == 3:
                result["excuse"].append((int(fields[1]), int(fields[2])))
            elif key == "SEGMENT" and len(fields) == 4 and fields[1] in ("A", "B"):
                result["segments"].append((fields[1], int(fields[2]), int(fields[3])))
            elif key in ("TS0_A", "TS0_B") and len(fields) == 2:
                result["ts0"][key] = int(fields[1])
            elif key == "CHAN_START" and len(fields) == 3 and fields[1] in ("A", "B"):
                result["chan_starts"][fields[1]].append(int(fields[2]))
            elif key == "COMBINER" and len(fields) == 1 + len(COMBINER_COUNTERS):
                result["combiner"] = {name: None if value == "error" else int(value)
                                      for name, value in zip(COMBINER_COUNTERS, fields[1:])}
            elif key == "END":
                result["end"] = True
            elif key in ("TB", "GAP"):
                pass
            else:
                result["problems"].append(f"unparsed testbench line {raw.strip()!r}")
    return result


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def describe(record):
    return f"{record.name} ts {record.ts}"


def difference(expected, actual):
    names = WORD_NAMES.get(expected.kind, [])
    parts = []
    for k in range(max(len(expected.words), len(actual.words))):
        want = expected.words[k] if k < len(expected.words) else None
        got = actual.words[k] if k < len(actual.words) else None
        if want != got:
            label = names[k] if k < len(names) else f"w{k}"
            want_text = "-" if want is None else f"{want:08x}"
            got_text = "-" if got is None else f"{got:08x}"
            parts.append(f"{label} expected {want_text} got {got_text}")
    return ", ".join(parts[:4]) + (" ..." if len(parts) > 4 else "")


def closest(expected, candidates):
    best = None
    for record in candidates:
        if record.kind != expected.kind:
            continue
        score = abs(record.ts - expected.ts)
        if expected.kind == 0x01 and len(record.words) > 5 and record.words[5] != expected.words[5]:
            score += 1 << 40
        if best is None or score < best[0]:
            best = (score, record)
    return None if best is None else best[1]


# Words of a PACKET record without what the receiver copies decide: the
# timestamp, the seen and kept bits and the RSSI
def copy_free(words):
    free = list(words)
    free[1] = free[2] = 0
    free[3] &= ~((1 << 6) | (1 << 7) | (1 << 15))
    free[4] &= 0xFFFF
    return tuple(free)


def excused(ts, windows):
    return any(low <= ts <= high for low, high in windows)


def compare(expected_path, actual_path, testbench_path=None, out=sys.stdout, notes=(), checks=(),
            shell=None):
    passed = 0
    failed = 0

    def fail(text):
        nonlocal failed
        failed += 1
        print(f"MISMATCH {text}", file=out)


    for text in notes:
        fail(text)

    expected, problems = read_records(expected_path)
    for text in problems:
        fail(f"expected stream: {text}")
    actual, problems = read_records(actual_path)
    for text in problems:
        fail(f"host stream: {text}")

    testbench = read_testbench(testbench_path) if testbench_path else None

    # Shell records that the case's own host writes cause, which the
    # testbench does not count
    if testbench is not None and shell:
        testbench["shell"].update(shell)
    windows = testbench["excuse"] if testbench else []
    wanted = [record for record in expected if record.kind != RESPONSE]

    # Host records: shell records are counted, the rest are matched
    pool = {}
    unmatched = []
    shell_counts = {}
    for record in actual:
        if record.kind in SHELL_TYPES:
            if record.after_mark:
                shell_counts[record.name] = shell_counts.get(record.name, 0) + 1
            continue
        if record.kind == RESPONSE:
            fail(f"REG_RESPONSE in the record stream at line {record.line}")
            continue
        pool.setdefault(tuple(record.words), []).append(record)
        unmatched.append(record)

    used = set()
    excused_count = 0
    absent_count = 0
    optional_left = []
    for record in wanted:
        bucket = pool.get(tuple(record.words))
        if bucket:
            match = bucket.pop(0)
            used.add(id(match))
            passed += 1
            continue
        if excused(record.ts, windows):
            excused_count += 1
            continue
        if record.optional:
            optional_left.append(record)
            continue
        others = [r for r in unmatched if id(r) not in used]
        near = closest(record, others)
        if near is None:
            fail(f"{describe(record)} missing, no {record.name} record near it")
        else:
            fail(f"{describe(record)} missing, closest {describe(near)} (line {near.line}): "
                 f"{difference(record, near)}")

    # Either receiver's copy of an optional packet can be missing, so it
    # matches a record that differs only in the copy fields
    for record in optional_left:
        for candidate in unmatched:
            if id(candidate) not in used and candidate.kind == record.kind == 0x01 \
                    and len(candidate.words) == len(record.words) > 5 \
                    and abs(candidate.ts - record.ts) <= COPY_SPAN \
                    and copy_free(candidate.words) == copy_free(record.words):
                used.add(id(candidate))
                passed += 1
                break
        else:
            absent_count += 1

    for record in unmatched:
        if id(record) in used:
            continue
        if excused(record.ts, windows):
            excused_count += 1
            continue
        fail(f"{describe(record)} unexpected (line {record.line})")

    # Testbench checks
    if testbench is not None:
        for text in testbench["problems"]:
            fail(text)
        if not testbench["end"]:
            fail("testbench did not finish (no END line)")
        for ok, name, detail in testbench["checks"]:
            if ok:
                passed += 1
            else:
                fail(f"check {name}: {detail}")
        for name in sorted({NAMES[k] for k in SHELL_TYPES} | set(shell_counts)):
            want = testbench["shell"].get(name, 0)
            got = shell_counts.get(name, 0)
            if want is None or want == got:
                passed += 1
            else:
                fail(f"{name} records after setup: {got}, expected {want}")

    for ok, name, detail in checks:
        if ok:
            passed += 1
        else:
            fail(f"check {name}: {detail}")

    if excused_count:
        print(f"{excused_count} records inside reset or gap windows not compared", file=out)
    if absent_count:
        print(f"{absent_count} optional records absent", file=out)
    optional_count = sum(1 for record in wanted if record.optional)
    print(f"optional window: {optional_count} records of {len(wanted)}", file=out)
    print(f"{passed} passed, {failed} failed", file=out)
    return passed, failed


def main(argv=None):
    parser = argparse.ArgumentParser(prog="compare.py")
    parser.add_argument("--expected", required=True)
    parser.add_argument("--actual", required=True)
    parser.add_argument("--tb", help="testbench result file")
    args = parser.parse_args(argv)
    _, failed = compare(args.expected, args.actual, args.tb)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
