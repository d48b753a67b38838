import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
import occ_model  # noqa: E402
from occ_model import (  # noqa: E402
    COMMIT, CONTROL, CURVE, FRAME, INFO, PENALTY, RELAX, STATUS, TILE_COLUMNS,
    Beat, Config, OccModel, OutputBeat, RegisterWrite, choose_label, configuration_writes,
    decode_beat, edge_weight, encode_beat, frame_word, initial_label, label_costs, relax_tile,
    relax_word, simulate, tile_weights,
)

R5_PENALTY = (
    (0, 15, 10, 15),
    (15, 15, 5, 15),
    (15, 15, 2, 15),
    (15, 15, 2, 15),
)


def potts(off_diagonal):
    return tuple(tuple(0 if own == neighbour else off_diagonal for neighbour in range(4)) for own in range(4))


def row_labels(beats):
    labels = []
    for beat in beats:
        labels += [(beat.data >> (2 * index)) & 3 for index in range(32)]
    return [labels[start:start + TILE_COLUMNS] for start in range(0, len(labels), TILE_COLUMNS)]


def tile_beats(blocks, first=True):
    beats = []
    for index, data in enumerate(blocks):
        beats.append(Beat(data, index == len(blocks) - 1, first and index == 0))
    return beats


def small_model(config, revision=0):
    model = OccModel(revision)
    for write in configuration_writes(config) + [RegisterWrite(COMMIT, 1)]:
        model.write_register(*write)
    return model


# BEAT FIELDS AND WEIGHTS

def test_beat_fields():
    data = (1 << 0) | (2 << 10) | (3 << 20) | (1023 << 30)
    data |= (0x1FF << 40) | (0x100 << 49) | (0x0FF << 58) | (0x005 << 67) | (0xABC << 116)
    block = decode_beat(data)
    assert block.data_terms == (1, 2, 3, 1023)
    assert block.vectors == (-1, -256, 255, 5)
    assert encode_beat(block.data_terms, block.vectors) == data & ((1 << 76) - 1)


def test_weight_curve_saturates_at_entry_15():
    curve = tuple(range(40, 56))
    assert edge_weight((255, 255, 255, 255), (-256, -256, -256, -256), curve, 0) == 55
    assert edge_weight((60, 0, 0, 0), (0, 0, 0, 0), curve, 2) == 55
    assert edge_weight((59, 0, 0, 0), (0, 0, 0, 0), curve, 2) == 54
    assert edge_weight((1, -1, 1, -1), (0, 0, 0, 0), curve, 0) == 44
    assert edge_weight((255, 255, 255, 255), (-256, -256, -256, -256), curve, 15) == 40


def test_initial_label_ties_to_lowest():
    assert initial_label((7, 3, 3, 9)) == 1
    assert initial_label((5, 5, 5, 5)) == 0
    assert initial_label((9, 8, 7, 6)) == 3


def test_weights_at_tile_edges():
    vectors = [[(column, 0, 0, 0) for column in range(TILE_COLUMNS)] for _ in range(2)]
    vectors[1] = [(column, 3, 0, 0) for column in range(TILE_COLUMNS)]
    above = [(column, -2, 0, 0) for column in range(TILE_COLUMNS)]
    curve = tuple(range(16))
    up, left, right, down = tile_weights(vectors, above, curve, 0)
    assert up[0][5] == 2 and up[1][5] == 3
    assert left[0][0] == 0 and left[0][1] == 1
    assert right[0][63] == 0 and right[0][62] == 1
    assert down[0][7] == 3 and down[1][7] == 0
    assert tile_weights(vectors, None, curve, 0)[0][0] == [0] * TILE_COLUMNS


# LABEL DECISION

def test_row0_costs_keep_full_width():
    costs = label_costs((1000, 1010, 1023, 1023), (4, 0, 0, 0), (2, 0, 0, 0), R5_PENALTY)
    assert costs == [1040, 1030, 1031, 1031]
    assert choose_label(costs) == 1


def test_zero_weight_ignores_neighbour_label():
    costs = label_costs((10, 20, 30, 40), (0, 3, 0, 0), (3, 1, 2, 0), potts(7))
    assert costs == [31, 20, 51, 61]


def test_eco_tie_rule():
    assert choose_label([5, 9, 5, 8], previous=3, tie_previous=True) == 0
    assert choose_label([5, 9, 5, 8], previous=2, tie_previous=True) == 2
    assert choose_label([5, 9, 5, 8], previous=2, tie_previous=False) == 0
    assert choose_label([6, 4, 4, 4], previous=3, tie_previous=True) == 3
    assert choose_label([6, 4, 4, 4], previous=0, tie_previous=True) == 1


def test_two_by_two_sweep_is_in_place():
    terms = [[(0, 50, 50, 50)] * TILE_COLUMNS for _ in range(2)]
    terms[0][0] = (0, 5, 50, 50)
    terms[0][1] = (6, 0, 50, 50)
    terms[1][0] = (6, 0, 50, 50)
    terms[1][1] = (0, 8, 50, 50)
    zero = [[0] * TILE_COLUMNS for _ in range(2)]
    up = [row[:] for row in zero]
    left = [row[:] for row in zero]
    right = [row[:] for row in zero]
    down = [row[:] for row in zero]
    up[1][0] = up[1][1] = down[0][0] = down[0][1] = 1
    left[0][1] = left[1][1] = right[0][0] = right[1][0] = 1

    # (0,1) sees the new label 1 on its left; a previous-pass update would choose 0
    labels = relax_tile(terms, (up, left, right, down), None, potts(10), 1)
    assert [row[:2] for row in labels] == [[1, 1], [1, 1]]
    assert all(label == 0 for row in labels for label in row[2:])


def test_two_by_two_sweep_through_the_stream():
    curve = (1,) + (0,) * 15
    model = small_model(Config(1, 2, 1, 0, curve, potts(10)))
    terms = [[(0, 50, 50, 50)] * TILE_COLUMNS for _ in range(2)]
    terms[0][0] = (0, 5, 50, 50)
    terms[0][1] = (6, 0, 50, 50)
    terms[1][0] = (6, 0, 50, 50)
    terms[1][1] = (0, 8, 50, 50)
    blocks = []
    for row in range(2):
        for column in range(TILE_COLUMNS):
            vector = (0, 0, 0, 0) if column < 2 else (100, 0, 0, 0)
            blocks.append(encode_beat(terms[row][column], vector))
    outputs = model.run(tile_beats(blocks))
    assert outputs == [
        OutputBeat(5, False, True),
        OutputBeat(0, False, False),
        OutputBeat(5, False, False),
        OutputBeat(0, True, False),
    ]


def test_row0_uses_initial_labels_of_tile_above():
    curve = [0] * 16
    curve[10] = 4
    curve[15] = 63
    model = small_model(Config(1, 17, 2, 2, tuple(curve), R5_PENALTY))

    # Row 15 starts at label 2 and relaxes to 0 under its strong up weight
    blocks = []
    for row in range(16):
        for _ in range(TILE_COLUMNS):
            if row < 15:
                blocks.append(encode_beat((0, 1023, 1023, 1023), (200, 0, 0, 0)))
            else:
                blocks.append(encode_beat((600, 600, 0, 600), (10, 0, 0, 0)))
    first = model.run(tile_beats(blocks))
    assert row_labels(first)[15] == [0] * TILE_COLUMNS

    blocks = [encode_beat((1000, 1010, 1023, 1023), (30, 20, 0, 0))] * TILE_COLUMNS
    second = model.run(tile_beats(blocks, first=False))
    assert second == [OutputBeat(0x5555555555555555, False, False), OutputBeat(0x5555555555555555, True, False)]


# FRAMING

def framing_model():
    return small_model(Config(1, 1, 1, 2, tuple(range(16)), potts(3)))


def single_row_tile(seed, first=True):
    blocks = [encode_beat(((seed * 7 + column) % 4 * 100, 150, 250, 350), (column % 5, 0, 0, 0))
              for column in range(TILE_COLUMNS)]
    return tile_beats(blocks, first)


def test_clean_frames():
    model = framing_model()
    outputs = model.run(single_row_tile(1) + single_row_tile(2))
    assert [(beat.last, beat.user) for beat in outputs] == [(False, True), (True, False)] * 2
    assert not model.framing_error


def test_discard_until_tuser_after_reset():
    model = framing_model()
    assert model.run(single_row_tile(1, first=False)) == []
    assert not model.framing_error
    reference = framing_model().run(single_row_tile(2))
    assert model.run(single_row_tile(2)) == reference


@pytest.mark.parametrize("beat_index, last", [(10, True), (0, True), (63, False)])
def test_misplaced_tlast_drops_tile_until_tuser(beat_index, last):
    model = framing_model()
    beats = single_row_tile(1)
    beats[beat_index] = Beat(beats[beat_index].data, last, beats[beat_index].user)
    assert model.run(beats) == []
    assert model.framing_error
    assert model.run(single_row_tile(3, first=False)) == []
    assert model.run(single_row_tile(2)) == framing_model().run(single_row_tile(2))


def test_missing_tuser_after_frame():
    model = framing_model()
    assert len(model.run(single_row_tile(1))) == 2
    model.push_beat(single_row_tile(2, first=False)[0])
    assert model.framing_error
    assert model.run(single_row_tile(2, first=False)) == []


def test_tuser_in_mid_tile_restarts_without_error():
    model = small_model(Config(2, 1, 1, 2, tuple(range(16)), potts(3)))
    beats = single_row_tile(1) + single_row_tile(2, first=False)[:30] + single_row_tile(3)
    outputs = model.run(beats)
    assert len(outputs) == 4
    assert [beat.user for beat in outputs] == [True, False, True, False]
    assert not model.framing_error


def test_status_clear_and_idle():
    model = framing_model()
    model.run(single_row_tile(1)[:5] + [Beat(0, True, False)])
    assert model.read_register(STATUS) == 3
    model.write_register(STATUS, 0)
    assert model.read_register(STATUS) == 3
    model.write_register(STATUS, 1)
    assert model.read_register(STATUS) == 2
    model.run(single_row_tile(1)[:5])
    assert model.read_register(STATUS) == 0


# CONFIGURATION

def test_reset_values():
    model = OccModel()
    assert model.active == Config(30, 1080, 8, 2, tuple(4 * k for k in range(16)), potts(4))
    assert model.read_register(CURVE[0]) == 0x0C080400
    assert model.read_register(PENALTY[0]) == 0x44044440
    assert model.read_register(PENALTY[1]) == 0x04444044
    assert model.read_register(INFO) == 4
    assert OccModel(revision=1, lanes=2).read_register(INFO) == 0x102


def test_register_decode():
    model = OccModel()
    model.write_register(FRAME | 3, frame_word(40, 0))
    model.write_register(0x50, 0xFFFFFFFF)
    model.write_register(INFO, 0xFFFFFFFF)
    model.write_register(CONTROL, 1)
    assert model.read_register(FRAME) == frame_word(40, 0)
    assert model.read_register(RELAX) == relax_word(8, 2)
    assert model.read_register(0x50) == 0
    assert model.read_register(CONTROL) == 0
    model.write_register(COMMIT, 1)
    model.push_beat(Beat(0, False, True))
    assert (model.frame.width_tiles, model.frame.height_rows) == (32, 1)


def test_commit_taken_at_frame_start():
    model = framing_model()
    assert model.read_register(COMMIT) == 1
    model.run(single_row_tile(1))
    assert model.read_register(COMMIT) == 0

    model.write_register(RELAX, relax_word(15, 0))
    model.write_register(COMMIT, 0)
    model.run(single_row_tile(1))
    assert model.read_register(COMMIT) == 0
    assert model.frame.passes == 1

    model.write_register(COMMIT, 1)
    model.run(single_row_tile(1, first=False)[:1])
    assert model.read_register(COMMIT) == 1
    assert model.frame.passes == 1
    model.run(single_row_tile(1))
    assert model.frame.passes == 12 and model.frame.curve_shift == 0
    assert model.read_register(COMMIT) == 0
    assert model.read_register(RELAX) == relax_word(15, 0)


def test_frame_keeps_its_set_when_commit_lands_mid_frame():
    config = Config(2, 1, 1, 2, tuple(range(16)), potts(3))
    other = Config(2, 1, 3, 0, tuple(range(63, 47, -1)), potts(9))
    tiles = single_row_tile(1) + single_row_tile(2, first=False)
    events = tiles[:64] + configuration_writes(other) + [RegisterWrite(COMMIT, 1)] + tiles[64:] + tiles
    outputs = small_model(config).run(events)
    assert outputs[:4] == small_model(config).run(tiles)
    assert outputs[4:] == small_model(other).run(tiles)
    assert outputs[4:] != outputs[:4]


def test_eco_enable_only_in_eco_revision():
    assert not OccModel(revision=0).tie_previous
    model = OccModel(revision=1)
    model.write_register(CONTROL, 1)
    assert model.tie_previous and model.read_register(CONTROL) == 1


# DROPPED TILES

def dropped_model(revision=2):
    return small_model(Config(2, 1, 1, 2, tuple(range(16)), potts(3)), revision)


def dropped_bit(model):
    return (model.read_register(STATUS) >> 2) & 1


def test_info_feature_bits():
    assert [OccModel(revision).read_register(INFO) for revision in range(4)] == [4, 0x104, 0x204, 0x304]
    assert not OccModel(revision=2).has_tie_previous and OccModel(revision=3).tie_previous is False


def test_tuser_cutting_a_tile_sets_dropped():
    model = dropped_model()
    tile = single_row_tile(1)
    model.run(tile[:10])
    assert dropped_bit(model) == 0
    outputs = model.run(tile)
    assert dropped_bit(model) == 1 and not model.framing_error
    assert len(outputs) == 2
    model.write_register(STATUS, 1)
    assert dropped_bit(model) == 1
    model.write_register(STATUS, 4)
    assert dropped_bit(model) == 0


def test_framing_error_inside_a_tile_sets_both_bits():
    model = dropped_model()
    tile = single_row_tile(1)
    bad = tile[:5] + [Beat(tile[5].data, True, False)]
    model.run(bad)
    assert model.read_register(STATUS) & 5 == 5
    model.write_register(STATUS, 1)
    assert model.read_register(STATUS) & 5 == 4


def test_last_beat_without_tlast_drops_the_tile():
    model = dropped_model()
    tile = single_row_tile(1)
    model.run(tile[:-1] + [Beat(tile[-1].data, False, False)])
    assert model.read_register(STATUS) & 5 == 5


def test_errors_and_frame_starts_between_tiles_do_not_count():
    model = dropped_model()
    tiles = single_row_tile(1) + single_row_tile(2, first=False)
    model.run(tiles[:64] + [Beat(0, True, True)])
    assert model.framing_error and dropped_bit(model) == 0
    model.run(tiles[:64] + [Beat(0, True, False)])
    assert dropped_bit(model) == 0
    model.run(single_row_tile(3))
    assert dropped_bit(model) == 0
    model.run(tiles[:64] + [Beat(0, False, False)] * 3)
    assert dropped_bit(model) == 0


def test_tuser_with_tlast_inside_a_tile_counts():
    model = dropped_model()
    tile = single_row_tile(1)
    model.run(tile[:20] + [Beat(0, True, True)])
    assert model.read_register(STATUS) & 5 == 5


def test_dropped_reads_zero_without_the_feature():
    for revision in (0, 1):
        model = dropped_model(revision)
        model.run(single_row_tile(1)[:10] + single_row_tile(1))
        assert model.tile_dropped and dropped_bit(model) == 0


def test_core_reset_clears_dropped():
    model = dropped_model()
    model.run(single_row_tile(1)[:10] + single_row_tile(1))
    assert dropped_bit(model) == 1
    model.reset()
    assert dropped_bit(model) == 0


# FRAME GEOMETRY

def test_8k_height_with_short_last_tile_row():
    config = Config(1, 1080, 1, 2, tuple(range(16)), potts(2))
    model = small_model(config)
    beats = make_cases.flatten(make_cases.frame_tiles(
        config, lambda x, y: encode_beat((x % 4 * 90, 120, (x + y) % 7 * 60, 200), (x % 3, y % 5, 0, 0))))
    outputs = model.run(beats)
    lasts = [index for index, beat in enumerate(outputs) if beat.last]
    assert len(beats) == 67 * 1024 + 8 * 64
    assert len(outputs) == 67 * 32 + 16
    assert len(lasts) == 68 and lasts[-1] - lasts[-2] == 16
    assert sum(beat.user for beat in outputs) == 1
    assert model.awaiting_frame and not model.framing_error


# GENERATED CASES

def read_hex(path, digits):
    lines = path.read_text().split()
    assert lines[-1] == "f" * digits
    assert all(len(line) == digits for line in lines)
    return [int(line, 16) for line in lines[:-1]]


@pytest.fixture(scope="module")
def generated():
    files, rows = make_cases.generate()
    return files, {row["name"]: row for row in rows}


def test_committed_cases_match_generator(generated):
    files, _ = generated
    directory = ROOT / "tests" / "cases"
    assert sorted(path.name for path in directory.iterdir() if path.is_file()) == sorted(files)
    for name, text in files.items():
        assert (directory / name).read_bytes() == text.encode(), name


@pytest.mark.parametrize("builder", make_cases.CASE_BUILDERS, ids=lambda builder: builder.__name__)
def test_case_files_replay(builder, generated):
    case = builder()
    directory = ROOT / "tests" / "cases"
    writes = [RegisterWrite(value >> 32, value & 0xFFFFFFFF)
              for value in read_hex(directory / (case.name + ".regs.hex"), 10)]
    beats = [Beat(value & ((1 << 128) - 1), bool(value >> 128 & 1), bool(value >> 129 & 1))
             for value in read_hex(directory / (case.name + ".in.hex"), 33)]
    expected = [OutputBeat(value & ((1 << 64) - 1), bool(value >> 64 & 1), bool(value >> 65 & 1))
                for value in read_hex(directory / (case.name + ".out.hex"), 17)]
    outputs, error = simulate(beats, writes, case.revision)
    assert outputs == expected
    assert error == bool(generated[1][case.name]["error"])
    assert expected and expected[-1].last


def run_case(case, revision=None):
    model = OccModel(case.revision if revision is None else revision)
    for write in case.writes:
        model.write_register(*write)
    return model, model.run(case.beats)


def test_ties_case_covers_every_tie(monkeypatch):
    decisions = set()

    def recording_choose(costs, previous=0, tie_previous=False):
        lowest = min(costs)
        mask = sum(1 << label for label, cost in enumerate(costs) if cost == lowest)
        decisions.add((mask, previous))
        return choose_label(costs, previous, tie_previous)

    monkeypatch.setattr(occ_model, "choose_label", recording_choose)
    run_case(make_cases.ties_case())
    masks = {mask for mask, _ in decisions}
    assert {mask for mask in range(16) if bin(mask).count("1") >= 2} <= masks
    assert any(mask >> previous & 1 and mask & ((1 << previous) - 1) for mask, previous in decisions)


def test_row0_clip_case(monkeypatch):
    highest = []

    def recording_costs(*arguments):
        costs = label_costs(*arguments)
        highest.append(max(costs))
        return costs

    monkeypatch.setattr(occ_model, "label_costs", recording_costs)
    _, outputs = run_case(make_cases.row0_clip_case())
    tiles = [outputs[start:start + 32] for start in range(0, len(outputs), 32)]
    for tile in tiles[2:]:
        assert row_labels(tile)[0][:make_cases.ROW0_CHECK_COLUMNS] == [1] * make_cases.ROW0_CHECK_COLUMNS
    assert max(highest) >= 4096


def test_eco_ties_case():
    case = make_cases.eco_ties_case()
    _, eco = run_case(case)
    _, base = run_case(case, revision=0)
    eco_labels = row_labels(eco[:32])
    base_labels = row_labels(base[:32])

    # Directed blocks in tile 0: the anchor on the left holds the previous label at weight 1
    kept = 0
    for row in range(16):
        for column in range(1, TILE_COLUMNS, 2):
            anchor = decode_beat(case.beats[TILE_COLUMNS * row + column - 1].data).data_terms
            previous = initial_label(anchor)
            costs = list(decode_beat(case.beats[TILE_COLUMNS * row + column].data).data_terms)
            costs[previous] += 4
            lowest = costs.index(min(costs))
            expected = previous if costs[previous] == min(costs) else lowest
            assert eco_labels[row][column] == expected
            assert base_labels[row][column] == lowest
            kept += expected != lowest
    assert kept >= 30
    assert eco_labels[0][1] == 0
    assert eco != base


def test_config_cases_take_the_intended_set():
    case = make_cases.config_commit_case()
    model, outputs = run_case(case)
    assert (model.frame.width_tiles, model.frame.height_rows, model.frame.passes) == (2, 8, 12)
    assert len(outputs) == 2 * 2 * 16
    setup_length = len(make_cases.setup_writes(model.frame))
    early_writes = [write for index, write in enumerate(case.writes)
                    if index < setup_length or write.address not in (RELAX, PENALTY[1])]
    assert simulate(case.beats, early_writes)[0] != outputs

    case = make_cases.config_uncommitted_case()
    model, outputs = run_case(case)
    assert model.frame == OccModel().active
    assert len(outputs) == 4 * 32
    assert simulate(case.beats, case.writes + [RegisterWrite(COMMIT, 1)])[0] != outputs

    model, _ = run_case(make_cases.clamp_case())
    assert (model.frame.width_tiles, model.frame.height_rows, model.frame.passes) == (32, 1, 1)


def test_framing_case_recovers():
    model, outputs = run_case(make_cases.framing_case())
    assert model.framing_error
    assert sum(beat.last for beat in outputs) == 15
    assert sum(beat.user for beat in outputs) == 10
