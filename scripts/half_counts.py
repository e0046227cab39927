import re
import sys

BANKS = 2
SLICES = 5
HALVES = 2

HALF_LINE = re.compile(r"HALF (\S+) half=(\d+) reads=(\d+) writes=(\d+)")
SRAM_LINE = re.compile(r"SRAM (\S+) reads=(\d+) writes=(\d+)")
PLACE = re.compile(r"\.g_bank\[(\d+)\]\.g_slice\[(\d+)\]\.u_sram\.")


def fail(message):
    print(f"half counts: FAIL, {message}")
    sys.exit(1)


def place_of(path):
    place = PLACE.search(path)
    if not place:
        fail(f"no bank and slice in {path}")
    return int(place.group(1)), int(place.group(2))


if len(sys.argv) != 2:
    fail("usage: half_counts.py LOG")

try:
    lines = open(sys.argv[1]).read().splitlines()
except OSError as error:
    fail(f"cannot read {sys.argv[1]} ({error.strerror})")

# a run that failed or stopped early proves nothing
if "BENCH PASS" not in lines:
    fail("the log has no BENCH PASS line")
if any(line.startswith("BENCH FAIL") for line in lines):
    fail("the log has a BENCH FAIL line")

# macro pin counts by bank, slice and half, port counts by bank and slice
counts = {}
totals = {}
for line in lines:
    if line.startswith("HALF"):
        match = HALF_LINE.fullmatch(line.strip())
        if not match:
            fail(f"unparsed line: {line}")
        path, half, reads, writes = match.groups()
        key = (*place_of(path), int(half))
        if key in counts:
            fail(f"bank {key[0]} slice {key[1]} half {key[2]} appears twice")
        counts[key] = (int(reads), int(writes))
    elif line.startswith("SRAM"):
        match = SRAM_LINE.fullmatch(line.strip())
        if not match:
            fail(f"unparsed line: {line}")
        path, reads, writes = match.groups()
        key = place_of(path)
        if key in totals:
            fail(f"bank {key[0]} slice {key[1]} appears twice")
        totals[key] = (int(reads), int(writes))

print(f"{'bank':>4} {'slice':>5} {'half':>4} {'reads':>8} {'writes':>8}")
for key in sorted(counts):
    print(f"{key[0]:>4} {key[1]:>5} {key[2]:>4} {counts[key][0]:>8} {counts[key][1]:>8}")

# exactly the expected instances and halves
expected = {(bank, slice_, half) for bank in range(BANKS) for slice_ in range(SLICES) for half in range(HALVES)}
unknown = sorted(set(counts) - expected)
missing = sorted(expected - set(counts))
if unknown:
    fail(f"unexpected bank, slice and half {unknown[0]}")
if missing:
    fail(f"{len(counts)} of {len(expected)} instance halves found, first missing bank {missing[0][0]} slice {missing[0][1]} half {missing[0][2]}")
instances = {(bank, slice_) for bank, slice_, _ in expected}
unknown = sorted(set(totals) - instances)
missing = sorted(instances - set(totals))
if unknown:
    fail(f"unexpected bank and slice {unknown[0]}")
if missing:
    fail(f"{len(totals)} of {len(instances)} instance totals found, first missing bank {missing[0][0]} slice {missing[0][1]}")

# every half read and written
idle = [key for key in sorted(counts) if counts[key][0] == 0 or counts[key][1] == 0]
for bank, slice_, half in idle:
    print(f"half counts: bank {bank} slice {slice_} half {half} has {counts[(bank, slice_, half)][0]} reads and {counts[(bank, slice_, half)][1]} writes")

# An enable that reaches both halves, or neither, breaks these sums while
# each half can still look busy.
unbalanced = []
for bank, slice_ in sorted(instances):
    reads, writes = totals[(bank, slice_)]
    half_reads = sum(counts[(bank, slice_, half)][0] for half in range(HALVES))
    half_writes = sum(counts[(bank, slice_, half)][1] for half in range(HALVES))
    if half_reads != reads or half_writes != writes:
        unbalanced.append((bank, slice_))
        print(f"half counts: bank {bank} slice {slice_} has {reads} reads and {writes} writes at its ports, {half_reads} and {half_writes} at its macros")

if idle:
    fail(f"{len(idle)} of {len(expected)} instance halves are not both read and written")
if unbalanced:
    fail(f"{len(unbalanced)} of {len(instances)} instances count other reads or writes at their macros than at their ports")

print(f"half counts: PASS, {len(expected)} instance halves each read and written, macro counts add up to port counts in all {len(instances)} instances")
