import sys
from pathlib import Path

SLOT = 512
WINDOW = 6 * SLOT        # three half-load periods
BLOCK_BEATS = 288
PACKET_BEATS = 209


def fail(message):
    print(f"power window: {message}", file=sys.stderr)
    sys.exit(1)


def read_hex(path):
    try:
        return [int(line, 16) for line in path.read_text().split()]
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def bit(word, index):
    return (word >> index) & 1


case = Path(sys.argv[1])
kind = sys.argv[2]
stimulus = read_hex(case / "stim.hex")
expected = read_hex(case / "expect.hex")

# EVENTS IN THE VECTORS
last_reset = max((x for x, word in enumerate(stimulus) if not bit(word, 35)), default=None)
if last_reset is None:
    fail(f"{case} never resets the slice")
block_starts = [x for x, word in enumerate(stimulus) if bit(word, 34) and bit(word, 32)]
packet_starts = [x for x, word in enumerate(stimulus) if bit(word, 34) and bit(word, 33) and not bit(word, 32)]
first_beats = [x for x, word in enumerate(expected) if bit(word, 36) and bit(word, 35)]
output_beats = [x for x, word in enumerate(expected) if bit(word, 36)]

# LOADED RUNS
# From the first output beat every unit is busy, and stays so while blocks still arrive.
if kind == "loaded":
    if not first_beats or not block_starts:
        fail(f"{case} gives no output block")
    start = first_beats[0]
    end = start + WINDOW
    if end > block_starts[-1] + BLOCK_BEATS:
        fail(f"{case}: blocks stop arriving at edge {block_starts[-1] + BLOCK_BEATS}, before {end}")

# IDLE RUN
# From the first slot boundary after reset and configuration, up to the first block start.
elif kind == "idle":
    first_start = block_starts[0] if block_starts else len(stimulus)
    settled = max([last_reset] + [x + PACKET_BEATS for x in packet_starts if x < first_start])
    start = (settled // SLOT + 1) * SLOT
    end = start + WINDOW
    events = block_starts + packet_starts + output_beats
    if any(start <= x < end for x in events):
        fail(f"{case}: traffic between edges {start} and {end}")

else:
    fail(f"unknown kind {kind}, expected loaded or idle")

if end > len(stimulus):
    fail(f"{case} holds {len(stimulus)} edges, the window ends at {end}")
print(f"+from={start} +to={end}")
