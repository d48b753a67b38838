import argparse
import random
from collections import namedtuple
from pathlib import Path

from occ_model import (
    COMMIT, CONTROL, FRAME, INFO, PENALTY, RELAX, STATUS, TILE_COLUMNS, TILE_ROWS,
    Beat, Config, OccModel, RegisterWrite, configuration_writes, encode_beat, frame_word,
    penalty_words, relax_word,
)

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
LANES = 4
TILE_OVERHEAD_CYCLES = 36

Case = namedtuple("Case", "name summary writes beats revision")


# FIELD GENERATORS

def clip_vector(components):
    return tuple(max(-256, min(255, value)) for value in components)


def smooth_curve(rng):
    start = rng.randint(12, 24)
    step = rng.randint(1, 2)
    return tuple(max(0, min(63, start - step * k + rng.randint(-2, 2))) for k in range(16))


def random_penalty(rng, low=1, high=15):
    return tuple(tuple(0 if own == neighbour else rng.randint(low, high)
                       for neighbour in range(4)) for own in range(4))


class MotionScene:
    def __init__(self, rng, width_blocks, height_blocks, objects=3):
        self.rng = rng
        self.background = (rng.randint(-12, 12), rng.randint(-6, 6))
        self.objects = []
        for _ in range(objects):
            width = rng.randint(16, max(16, min(120, width_blocks // 2)))
            height = rng.randint(6, max(6, min(24, height_blocks // 2)))
            left = rng.randint(0, max(0, width_blocks - width))
            top = rng.randint(0, max(0, height_blocks - height))
            motion = (rng.choice([-1, 1]) * rng.randint(8, 60), rng.randint(-24, 24))
            self.objects.append([left, top, width, height, motion])

    def advance(self):
        for item in self.objects:
            item[0] += item[4][0] // 4
            item[1] += item[4][1] // 4

    def motion_at(self, x, y):
        inside = None
        region = None
        for item in self.objects:
            left, top, width, height, motion = item
            if left <= x < left + width and top <= y < top + height:
                inside = motion
                region = None
            elif inside is None and top <= y < top + height:
                band = max(1, abs(motion[0]) // 4)
                leading = left + width if motion[0] > 0 else left - band
                trailing = left - band if motion[0] > 0 else left + width
                if leading <= x < leading + band:
                    region = 1
                elif trailing <= x < trailing + band:
                    region = 2
        return inside or self.background, region or 0

    def block(self, x, y, ignored=0):
        rng = self.rng
        motion, region = self.motion_at(x, y)
        forward = (motion[0] + rng.randint(-2, 2), motion[1] + rng.randint(-2, 2))
        backward = (-motion[0] + rng.randint(-2, 2), -motion[1] + rng.randint(-2, 2))
        if rng.random() < 0.04:
            region = 3

        terms = [rng.randint(250, 650), rng.randint(250, 650), rng.randint(250, 650), rng.randint(180, 350)]
        if region == 3:
            terms = [rng.randint(500, 1000) for _ in range(3)] + [rng.randint(300, 500)]
        else:
            terms[region] = rng.randint(10, 150)

        # Noisy estimates so that the passes have something to smooth
        if rng.random() < 0.15:
            rng.shuffle(terms)
        return encode_beat(terms, clip_vector(forward + backward), ignored)


# STREAM BUILDERS

def frame_tiles(config, block_at):
    tiles = []
    tile_rows = -(-config.height_rows // TILE_ROWS)
    for tile_row in range(tile_rows):
        rows = min(TILE_ROWS, config.height_rows - TILE_ROWS * tile_row)
        for tile_column in range(config.width_tiles):
            beats = []
            for row in range(rows):
                for column in range(TILE_COLUMNS):
                    data = block_at(TILE_COLUMNS * tile_column + column, TILE_ROWS * tile_row + row)
                    last = row == rows - 1 and column == TILE_COLUMNS - 1
                    beats.append(Beat(data, last, not tiles and not beats))
            tiles.append(beats)
    return tiles


def flatten(tiles):
    return [beat for tile in tiles for beat in tile]


def retag(beat, last=None, user=None):
    return Beat(beat.data, beat.last if last is None else last, beat.user if user is None else user)


def scene_frames(rng, config, frames, ignored_bits=False):
    scene = MotionScene(rng, TILE_COLUMNS * config.width_tiles, config.height_rows)
    beats = []
    for _ in range(frames):
        ignored = (lambda: rng.getrandbits(52)) if ignored_bits else (lambda: 0)
        beats += flatten(frame_tiles(config, lambda x, y: scene.block(x, y, ignored())))
        scene.advance()
    return beats


def setup_writes(config, control=0):
    return ([RegisterWrite(STATUS, 1), RegisterWrite(CONTROL, control)]
            + configuration_writes(config) + [RegisterWrite(COMMIT, 1)])


# CASES

def workload_case():
    rng = random.Random(101)
    config = Config(8, 32, 4, 2, smooth_curve(rng), random_penalty(rng, 2, 9))
    return Case("workload", "Sustained stream, two frames of 8 x 2 tiles at 4 passes",
                setup_writes(config), scene_frames(rng, config, 2), 0)


def passes1_case():
    rng = random.Random(102)
    config = Config(2, 32, 1, 2, smooth_curve(rng), random_penalty(rng))
    return Case("passes1", "One pass",
                setup_writes(config), scene_frames(rng, config, 1), 0)


def passes12_case():
    rng = random.Random(103)
    config = Config(2, 20, 12, 3, smooth_curve(rng), random_penalty(rng))
    return Case("passes12", "Twelve passes, second tile row of 4 rows",
                setup_writes(config), scene_frames(rng, config, 1), 0)


def wide32_case():
    rng = random.Random(104)
    config = Config(32, 16, 1, 1, smooth_curve(rng), random_penalty(rng))
    return Case("wide32", "Frame 32 tiles wide, one tile row, one pass",
                setup_writes(config), scene_frames(rng, config, 1), 0)


def short_last_row_case():
    rng = random.Random(105)
    config = Config(3, 24, 4, 2, smooth_curve(rng), random_penalty(rng))
    return Case("short_last_row", "Height 24, so the second tile row has 8 rows, two frames",
                setup_writes(config), scene_frames(rng, config, 2), 0)


def tie_block(rng, x, y):
    palette = ((0, 0, 0, 0), (1, 0, 0, 0), (0, 1, -1, 0), (1, 1, 0, 1))
    terms = [rng.randint(0, 3) for _ in range(4)]
    return encode_beat(terms, rng.choice(palette), rng.getrandbits(52))


def ties_case():
    rng = random.Random(106)
    curve = (0, 1, 2, 1) + tuple(rng.randint(0, 2) for _ in range(12))
    penalty = tuple(tuple(rng.randint(0, 3) for _ in range(4)) for _ in range(4))
    config = Config(2, 16, 3, 0, curve, penalty)
    beats = flatten(frame_tiles(config, lambda x, y: tie_block(rng, x, y)))
    return Case("ties", "Data terms 0 to 3 and small weights, so that costs tie everywhere",
                setup_writes(config), beats, 0)


ROW0_ABOVE_VECTOR = (10, 0, 0, 0)
ROW0_VECTOR = (30, 20, 0, 0)
ROW0_CHECK_COLUMNS = 31


def row0_clip_block(rng, x, y):
    column = x % TILE_COLUMNS
    stress_vector = clip_vector((rng.randint(-250, 250), rng.randint(-250, 250), 0, 0))
    near_full = [rng.randint(1000, 1023) for _ in range(4)]

    if column < 32:
        if y == 15:
            return encode_beat((600, 600, 0, 600), ROW0_ABOVE_VECTOR)
        if y == 16:
            return encode_beat((1000, 1010, 1023, 1023), ROW0_VECTOR)
        if y > 16:
            return encode_beat(near_full, ROW0_VECTOR)
        return encode_beat(near_full, stress_vector)

    # Stress columns have large weights and no above label of 2
    if y == 15:
        terms = [600, 600, 600, 600]
        terms[rng.choice((0, 1, 3))] = 0
        return encode_beat(terms, stress_vector)
    return encode_beat(near_full, stress_vector)


def row0_clip_case():
    rng = random.Random(107)
    curve = [rng.randint(40, 63) for _ in range(16)]
    curve[0] = 0
    curve[10] = 4
    curve[15] = 63
    penalty = [[15] * 4 for _ in range(4)]
    for own, value in enumerate((10, 5, 2, 2)):
        penalty[own][2] = value
    penalty[0][0] = 0
    config = Config(2, 32, 2, 2, tuple(curve), tuple(tuple(row) for row in penalty))
    beats = flatten(frame_tiles(config, lambda x, y: row0_clip_block(rng, x, y)))
    return Case("row0_clip", "Row 0 with data terms near 1,023 and large up weights",
                setup_writes(config), beats, 0)


def eco_pair_costs(rng):
    yield (5, 9, 5, 8), 3
    for previous in range(4):
        for mask in range(1, 16):
            yield eco_costs(rng, previous, mask), previous
    while True:
        yield eco_costs(rng, rng.randint(0, 3), rng.randint(1, 15)), rng.randint(0, 3)


def eco_costs(rng, previous, mask):
    lowest = rng.randint(5, 40)
    costs = []
    for label in range(4):
        if mask >> label & 1:
            costs.append(lowest)
        elif label == previous:
            costs.append(lowest + rng.randint(1, 3))
        else:
            costs.append(lowest + rng.randint(1, 9))
    return tuple(costs)


def eco_ties_case():
    rng = random.Random(108)
    curve = (0, 1) + tuple(rng.randint(0, 2) for _ in range(14))
    penalty = tuple(tuple(4 if own == neighbour else 0 for neighbour in range(4)) for own in range(4))
    config = Config(2, 16, 2, 0, curve, penalty)
    near = (0, 0, 0, 0)
    far = (1, 0, 0, 0)

    # Each directed block sits right of an anchor that holds its previous label, at weight 1
    pairs = eco_pair_costs(rng)
    directed = {}
    for row in range(TILE_ROWS):
        for pair in range(TILE_COLUMNS // 2):
            directed[row, pair] = next(pairs)

    def block_at(x, y):
        if x >= TILE_COLUMNS:
            return tie_block(rng, x, y)
        costs, previous = directed[y, x // 2]
        vector = near if x % 4 in (0, 3) else far
        if x % 2 == 0:
            terms = [1023] * 4
            terms[previous] = 0
        else:
            terms = list(costs)
            terms[previous] -= 4
        return encode_beat(terms, vector)

    beats = flatten(frame_tiles(config, block_at))
    return Case("eco_ties", "Tie rule of the ECO revision (CONTROL.TIE_PREVIOUS set)",
                setup_writes(config, control=1), beats, 1)


def framing_case():
    rng = random.Random(109)
    config = Config(2, 6, 2, 1, smooth_curve(rng), random_penalty(rng))
    scene = MotionScene(rng, 2 * TILE_COLUMNS, 6)

    def frame():
        scene.advance()
        return frame_tiles(config, lambda x, y: scene.block(x, y, rng.getrandbits(52)))

    def junk(count):
        return [Beat(rng.getrandbits(128), rng.random() < 0.1, False) for _ in range(count)]

    # Not framed yet after reset
    beats = junk(37) + [Beat(rng.getrandbits(128), True, False)]

    beats += flatten(frame())

    # Early TLAST in tile 1
    tiles = frame()
    tiles[1][99] = retag(tiles[1][99], last=True)
    beats += flatten(tiles)

    # TLAST missing on the last beat of tile 0, one beat late instead
    tiles = frame()
    tiles[0][-1] = retag(tiles[0][-1], last=False)
    beats += tiles[0] + [Beat(rng.getrandbits(128), True, False)] + tiles[1][:40]

    # TUSER missing after a complete frame
    beats += flatten(frame())
    tiles = frame()
    tiles[0][0] = retag(tiles[0][0], user=False)
    beats += flatten(tiles)

    # TUSER in mid tile restarts without error
    tiles = frame()
    beats += tiles[0] + tiles[1][:50]
    beats += flatten(frame())

    # Early TLAST on the first beat of tile 1
    tiles = frame()
    tiles[1][0] = retag(tiles[1][0], last=True)
    beats += flatten(tiles)

    # TUSER where tile 1 should start
    beats += frame()[0]
    beats += flatten(frame())

    # TLAST missing on the frame's last beat, then a clean frame at once
    tiles = frame()
    tiles[1][-1] = retag(tiles[1][-1], last=False)
    beats += flatten(tiles)
    beats += flatten(frame())
    return Case("framing", "Misplaced TLAST and TUSER, and the frames that recover",
                setup_writes(config), beats, 0)


def config_commit_case():
    rng = random.Random(110)
    committed = Config(3, 8, 3, 2, smooth_curve(rng), random_penalty(rng))
    writes = setup_writes(committed)

    # Staged writes after COMMIT still count, because the set is taken at the frame start
    later_penalty = random_penalty(rng)
    writes += [
        RegisterWrite(RELAX, relax_word(15, 1)),
        RegisterWrite(PENALTY[1], penalty_words(later_penalty)[1]),
        RegisterWrite(COMMIT, 0),
    ]

    # Address decode ignores reg_addr[1:0] and nothing else
    writes += [
        RegisterWrite(FRAME | 2, frame_word(2, 8)),
        RegisterWrite(0x50, relax_word(1, 0)),
        RegisterWrite(0x8C, frame_word(1, 1)),
        RegisterWrite(0xFC, 0xFFFFFFFF),
        RegisterWrite(INFO, 0xFFFFFFFF),
        RegisterWrite(STATUS, 0),
    ]
    penalty = committed.penalty[:2] + later_penalty[2:]
    config = Config(2, 8, 12, 1, committed.curve, penalty)
    return Case("config_commit", "Writes after COMMIT and before the first frame, passes clamped to 12",
                writes, scene_frames(rng, config, 2, ignored_bits=True), 0)


def config_uncommitted_case():
    rng = random.Random(111)
    staged = Config(1, 16, 1, 0, smooth_curve(rng), random_penalty(rng))
    writes = [RegisterWrite(STATUS, 1), RegisterWrite(CONTROL, 0)]
    writes += configuration_writes(staged) + [RegisterWrite(COMMIT, 0)]

    scene = MotionScene(rng, 30 * TILE_COLUMNS, 1080)

    # The reset frame is 30 x 68 tiles, so we send its first two tiles and cut it with the next TUSER
    first_tiles = Config(2, 16, 8, 2, None, None)

    def frame():
        return frame_tiles(first_tiles, lambda x, y: scene.block(x, y))

    beats = flatten(frame())
    tiles = frame()
    beats += tiles[0] + tiles[1][:100]
    beats += frame()[0]
    return Case("config_uncommitted", "Staged writes without COMMIT, frames run with the reset values",
                writes, beats, 0)


def clamp_case():
    rng = random.Random(112)
    curve = (5,) + tuple(rng.randint(0, 63) for _ in range(15))
    config = Config(32, 1, 1, 15, curve, random_penalty(rng))
    writes = setup_writes(config)
    writes[2] = RegisterWrite(FRAME, frame_word(40, 0))
    writes[3] = RegisterWrite(RELAX, relax_word(0, 15))
    return Case("clamp", "Width 40, height 0 and passes 0 clamp to 32, 1 and 1",
                writes, scene_frames(rng, config, 2, ignored_bits=True), 0)


CASE_BUILDERS = (
    workload_case, passes1_case, passes12_case, wide32_case, short_last_row_case, ties_case,
    row0_clip_case, eco_ties_case, framing_case, config_commit_case, config_uncommitted_case,
    clamp_case,
)


# FILES

def regs_text(writes):
    lines = ["%02x%08x" % (write.address & 0xFF, write.data & 0xFFFFFFFF) for write in writes]
    return "\n".join(lines + ["f" * 10]) + "\n"


def input_text(beats):
    lines = ["%033x" % ((int(beat.user) << 129) | (int(beat.last) << 128) | beat.data) for beat in beats]
    return "\n".join(lines + ["f" * 33]) + "\n"


def output_text(beats):
    lines = ["%017x" % ((int(beat.user) << 65) | (int(beat.last) << 64) | beat.data) for beat in beats]
    return "\n".join(lines + ["f" * 17]) + "\n"


def pass_cycles(rows):
    return -(-rows // LANES) * TILE_COLUMNS


def summarize(case, outputs, error, passes):
    tile_rows = []
    count = 0
    for beat in outputs:
        count += 1
        if beat.last:
            tile_rows.append(count // 2)
            count = 0
    frames = sum(1 for beat in outputs if beat.user)
    stall = 0
    for rows in tile_rows:
        relax = passes * pass_cycles(rows) + TILE_OVERHEAD_CYCLES
        stall += max(0, relax - rows * TILE_COLUMNS)
    if tile_rows:
        rows = tile_rows[-1]
        stall += passes * pass_cycles(rows) + TILE_OVERHEAD_CYCLES + 2 * rows
    return {
        "name": case.name,
        "summary": case.summary,
        "frames": frames,
        "tiles": len(tile_rows),
        "input": len(case.beats),
        "output": len(outputs),
        "cycles": len(case.beats) + stall,
        "error": int(error),
    }


README_HEAD = """\
Test cases
==========

These files are written by ``model/make_cases.py`` from the reference model
``model/occ_model.py`` with fixed seeds. They must not be edited by hand. We
regenerate them with ``python3 model/make_cases.py`` from the repository root,
and ``tests/test_model.py`` fails when the committed files differ from what the
script writes.

Every case is a set of three files read with ``$readmemh``. Each file ends with
a line of all ``f`` digits, which no real line can produce because the two top
bits of every real line are zero.

=================  ===========  ==========================================================
file               hex digits   line contents
=================  ===========  ==========================================================
``NAME.regs.hex``  10           register write ``{addr[7:0], data[31:0]}``
``NAME.in.hex``    33           input beat ``{2'b00, tuser, tlast, tdata[127:0]}``
``NAME.out.hex``   17           expected output beat ``{2'b00, tuser, tlast, tdata[63:0]}``
=================  ===========  ==========================================================

The register writes are applied in order after a core reset and before the
first input beat. A case that changes the configuration writes COMMIT itself.
The input beats are sent in order, and the output beats must come out in the
same order. The last column gives STATUS.FRAMING_ERROR after the last beat.

Cycle counts are estimates for LANES = 4 with no stalls on either stream.
The 8K height (1,080 rows, 68 tiles at width 1) is checked in the model tests
only, because it would take about 70,000 cycles in the testbench.
Case ``eco_ties`` holds the outputs of the ECO revision, so it fails on the base
revision, where CONTROL is reserved.

"""


def readme_text(rows):
    header = ("case", "stimulus", "frames", "tiles", "input beats", "output beats", "cycles", "error")
    table = [header] + [
        (row["name"], row["summary"], str(row["frames"]), str(row["tiles"]), str(row["input"]),
         str(row["output"]), str(row["cycles"]), str(row["error"]))
        for row in rows
    ]
    table[1:] = [("``%s``" % row[0],) + row[1:] for row in table[1:]]
    widths = [max(len(row[index]) for row in table) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Cases", "-----", "", rule]
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in table[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return README_HEAD + "\n".join(lines) + "\n"


def case_files(case):
    model = OccModel(case.revision)
    for write in case.writes:
        model.write_register(*write)
    outputs = model.run(case.beats)
    files = {
        case.name + ".regs.hex": regs_text(case.writes),
        case.name + ".in.hex": input_text(case.beats),
        case.name + ".out.hex": output_text(outputs),
    }
    return files, summarize(case, outputs, model.framing_error, model.frame.passes)


def generate():
    files = {}
    rows = []
    for builder in CASE_BUILDERS:
        case_file_texts, row = case_files(builder())
        files.update(case_file_texts)
        rows.append(row)
    files["README.rst"] = readme_text(rows)
    return files, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=CASES_DIRECTORY)
    arguments = parser.parse_args()

    files, rows = generate()
    arguments.output.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (arguments.output / name).write_text(text, newline="\n")
    for row in rows:
        print("%-20s frames %2d  tiles %3d  in %6d  out %5d  cycles %7d  error %d" % (
            row["name"], row["frames"], row["tiles"], row["input"], row["output"],
            row["cycles"], row["error"]))


if __name__ == "__main__":
    main()
