from collections import namedtuple

TILE_COLUMNS = 64
TILE_ROWS = 16
LABELS = 4
FRAME_COLUMNS = 32 * TILE_COLUMNS
COST_LIMIT = 1 << 13

# REGISTER MAP
CONTROL = 0x00
COMMIT = 0x04
STATUS = 0x08
FRAME = 0x0C
RELAX = 0x10
CURVE = (0x14, 0x18, 0x1C, 0x20)
PENALTY = (0x24, 0x28)
INFO = 0x2C

STAGED_MASKS = {
    FRAME: 0x07FF003F,
    RELAX: 0x00000F0F,
    CURVE[0]: 0x3F3F3F3F,
    CURVE[1]: 0x3F3F3F3F,
    CURVE[2]: 0x3F3F3F3F,
    CURVE[3]: 0x3F3F3F3F,
    PENALTY[0]: 0xFFFFFFFF,
    PENALTY[1]: 0xFFFFFFFF,
}

Beat = namedtuple("Beat", "data last user")
OutputBeat = namedtuple("OutputBeat", "data last user")
RegisterWrite = namedtuple("RegisterWrite", "address data")
Config = namedtuple("Config", "width_tiles height_rows passes curve_shift curve penalty")
Block = namedtuple("Block", "data_terms vectors")


# FIELD PACKING

def frame_word(width_tiles, height_rows):
    return (width_tiles & 0x3F) | ((height_rows & 0x7FF) << 16)


def relax_word(passes, curve_shift):
    return (passes & 0xF) | ((curve_shift & 0xF) << 8)


def curve_words(curve):
    words = []
    for register in range(4):
        word = 0
        for index in range(4):
            word |= (curve[4 * register + index] & 0x3F) << (8 * index)
        words.append(word)
    return words


def penalty_words(penalty):
    words = [0, 0]
    for own in range(LABELS):
        for neighbour in range(LABELS):
            shift = 4 * (4 * (own % 2) + neighbour)
            words[own // 2] |= (penalty[own][neighbour] & 0xF) << shift
    return words


def configuration_writes(config):
    writes = [
        RegisterWrite(FRAME, frame_word(config.width_tiles, config.height_rows)),
        RegisterWrite(RELAX, relax_word(config.passes, config.curve_shift)),
    ]
    writes += [RegisterWrite(a, w) for a, w in zip(CURVE, curve_words(config.curve))]
    writes += [RegisterWrite(a, w) for a, w in zip(PENALTY, penalty_words(config.penalty))]
    return writes


def reset_staged():
    curve = [4 * k for k in range(16)]
    penalty = [[0 if own == neighbour else 4 for neighbour in range(LABELS)] for own in range(LABELS)]
    staged = {
        FRAME: frame_word(30, 1080),
        RELAX: relax_word(8, 2),
    }
    staged.update(zip(CURVE, curve_words(curve)))
    staged.update(zip(PENALTY, penalty_words(penalty)))
    return staged


def config_from_staged(staged):
    width = staged[FRAME] & 0x3F
    height = (staged[FRAME] >> 16) & 0x7FF
    passes = staged[RELAX] & 0xF
    curve_shift = (staged[RELAX] >> 8) & 0xF
    curve = []
    for address in CURVE:
        curve += [(staged[address] >> (8 * index)) & 0x3F for index in range(4)]
    penalty = [[0] * LABELS for _ in range(LABELS)]
    for own in range(LABELS):
        for neighbour in range(LABELS):
            shift = 4 * (4 * (own % 2) + neighbour)
            penalty[own][neighbour] = (staged[PENALTY[own // 2]] >> shift) & 0xF
    return Config(
        width_tiles=max(1, min(32, width)),
        height_rows=max(1, height),
        passes=max(1, min(12, passes)),
        curve_shift=curve_shift,
        curve=tuple(curve),
        penalty=tuple(tuple(row) for row in penalty),
    )


# BEAT FIELDS

def signed9(value):
    value &= 0x1FF
    return value - 0x200 if value & 0x100 else value


def decode_beat(data):
    data_terms = tuple((data >> (10 * label)) & 0x3FF for label in range(LABELS))
    vectors = tuple(signed9(data >> (40 + 9 * index)) for index in range(4))
    return Block(data_terms, vectors)


def encode_beat(data_terms, vectors, ignored=0):
    data = 0
    for label, term in enumerate(data_terms):
        assert 0 <= term < 1024
        data |= term << (10 * label)
    for index, component in enumerate(vectors):
        assert -256 <= component < 256
        data |= (component & 0x1FF) << (40 + 9 * index)
    return data | ((ignored & ((1 << 52) - 1)) << 76)


# WEIGHTS AND LABELS

def vector_distance(first, second):
    return sum(abs(a - b) for a, b in zip(first, second))


def edge_weight(first, second, curve, curve_shift):
    return curve[min(15, vector_distance(first, second) >> curve_shift)]


def initial_label(data_terms):
    return data_terms.index(min(data_terms))


def label_costs(data_terms, weights, neighbour_labels, penalty):
    costs = []
    for label in range(LABELS):
        cost = data_terms[label]
        for weight, neighbour in zip(weights, neighbour_labels):
            if weight:
                cost += weight * penalty[label][neighbour]
        assert cost < COST_LIMIT
        costs.append(cost)
    return costs


def choose_label(costs, previous=0, tie_previous=False):
    lowest = min(costs)
    if tie_previous and costs[previous] == lowest:
        return previous
    return costs.index(lowest)


def tile_weights(vectors, above_vectors, curve, curve_shift):
    rows = len(vectors)
    up = [[0] * TILE_COLUMNS for _ in range(rows)]
    left = [[0] * TILE_COLUMNS for _ in range(rows)]
    for row in range(rows):
        for column in range(TILE_COLUMNS):
            own = vectors[row][column]
            if row > 0:
                up[row][column] = edge_weight(own, vectors[row - 1][column], curve, curve_shift)
            elif above_vectors is not None:
                up[row][column] = edge_weight(own, above_vectors[column], curve, curve_shift)
            if column > 0:
                left[row][column] = edge_weight(own, vectors[row][column - 1], curve, curve_shift)

    right = [[left[row][column + 1] if column < TILE_COLUMNS - 1 else 0
              for column in range(TILE_COLUMNS)] for row in range(rows)]
    down = [[up[row + 1][column] if row < rows - 1 else 0
             for column in range(TILE_COLUMNS)] for row in range(rows)]
    return up, left, right, down


def relax_tile(data_terms, weights, above_labels, penalty, passes, tie_previous=False):
    rows = len(data_terms)
    up, left, right, down = weights
    labels = [[initial_label(terms) for terms in row] for row in data_terms]

    for _ in range(passes):
        for row in range(rows):
            for column in range(TILE_COLUMNS):
                if row > 0:
                    up_label = labels[row - 1][column]
                elif above_labels is not None:
                    up_label = above_labels[column]
                else:
                    up_label = 0
                left_label = labels[row][column - 1] if column > 0 else 0
                right_label = labels[row][column + 1] if column < TILE_COLUMNS - 1 else 0
                down_label = labels[row + 1][column] if row < rows - 1 else 0
                costs = label_costs(
                    data_terms[row][column],
                    (up[row][column], left[row][column], right[row][column], down[row][column]),
                    (up_label, left_label, right_label, down_label),
                    penalty,
                )
                labels[row][column] = choose_label(costs, labels[row][column], tie_previous)
    return labels


def output_beats(labels, frame_first):
    beats = []
    for row, row_labels in enumerate(labels):
        for half in range(2):
            data = 0
            for index in range(32):
                data |= row_labels[32 * half + index] << (2 * index)
            last = row == len(labels) - 1 and half == 1
            user = frame_first and row == 0 and half == 0
            beats.append(OutputBeat(data, last, user))
    return beats


# TRANSACTION LEVEL BLOCK

class OccModel:
    def __init__(self, revision=0, lanes=4):
        self.revision = revision
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.staged = reset_staged()
        self.active = config_from_staged(self.staged)
        self.commit_pending = False
        self.control = 0
        self.framing_error = False
        self.tile_dropped = False
        self.discarding = True
        self.awaiting_frame = False
        self.frame = self.active
        self.tile_row = 0
        self.tile_column = 0
        self.tile_blocks = []
        self.above = [None] * FRAME_COLUMNS

    # INFO[11:8] feature bits
    @property
    def has_tie_previous(self):
        return bool(self.revision & 1)

    @property
    def has_tile_dropped(self):
        return bool(self.revision & 2)

    @property
    def tie_previous(self):
        return self.has_tie_previous and bool(self.control & 1)

    # REGISTER PORT

    def write_register(self, address, data):
        address &= 0xFC
        data &= 0xFFFFFFFF
        if address in STAGED_MASKS:
            self.staged[address] = data & STAGED_MASKS[address]
        elif address == CONTROL and self.has_tie_previous:
            self.control = data & 1
        elif address == COMMIT and data & 1:
            self.commit_pending = True
        elif address == STATUS:
            if data & 1:
                self.framing_error = False
            if data & 4:
                self.tile_dropped = False

    def read_register(self, address):
        address &= 0xFC
        if address in STAGED_MASKS:
            return self.staged[address]
        if address == CONTROL:
            return self.control
        if address == COMMIT:
            return int(self.commit_pending)
        if address == STATUS:
            idle = not self.tile_blocks
            dropped = self.has_tile_dropped and self.tile_dropped
            return int(self.framing_error) | (int(idle) << 1) | (int(dropped) << 2)
        if address == INFO:
            return self.lanes | (self.revision << 8)
        return 0

    # INGEST

    def rows_present(self):
        tile_rows = -(-self.frame.height_rows // TILE_ROWS)
        if self.tile_row == tile_rows - 1:
            return self.frame.height_rows - TILE_ROWS * (tile_rows - 1)
        return TILE_ROWS

    # A tile with some beats taken and its last beat still to come is lost.
    def drop_tile(self):
        if self.tile_blocks:
            self.tile_dropped = True
        self.tile_blocks = []

    def start_frame(self):
        self.drop_tile()
        if self.commit_pending:
            self.active = config_from_staged(self.staged)
            self.commit_pending = False
        self.frame = self.active
        self.discarding = False
        self.awaiting_frame = False
        self.tile_row = 0
        self.tile_column = 0

    def framing_fault(self):
        self.framing_error = True
        self.discarding = True
        self.drop_tile()

    def push_beat(self, beat):
        if beat.user:
            self.start_frame()
        elif self.discarding:
            return []
        elif self.awaiting_frame:
            self.framing_fault()
            return []

        tile_beats = TILE_COLUMNS * self.rows_present()
        tile_last = len(self.tile_blocks) == tile_beats - 1
        if bool(beat.last) != tile_last:
            self.framing_fault()
            return []

        self.tile_blocks.append(decode_beat(beat.data))
        if not tile_last:
            return []
        return self.finish_tile()

    def finish_tile(self):
        rows = self.rows_present()
        grid = [self.tile_blocks[TILE_COLUMNS * row:TILE_COLUMNS * (row + 1)] for row in range(rows)]
        self.tile_blocks = []
        base = TILE_COLUMNS * self.tile_column
        config = self.frame

        # Above row from the previous tile row
        if self.tile_row == 0:
            above_vectors = None
            above_labels = None
        else:
            above_vectors = [self.above[base + column][0] for column in range(TILE_COLUMNS)]
            above_labels = [self.above[base + column][1] for column in range(TILE_COLUMNS)]
        if rows == TILE_ROWS:
            for column, block in enumerate(grid[-1]):
                self.above[base + column] = (block.vectors, initial_label(block.data_terms))

        # Relax
        vectors = [[block.vectors for block in row] for row in grid]
        data_terms = [[block.data_terms for block in row] for row in grid]
        weights = tile_weights(vectors, above_vectors, config.curve, config.curve_shift)
        labels = relax_tile(data_terms, weights, above_labels, config.penalty,
                            config.passes, self.tie_previous)
        frame_first = self.tile_row == 0 and self.tile_column == 0

        # Advance
        self.tile_column += 1
        if self.tile_column == config.width_tiles:
            self.tile_column = 0
            self.tile_row += 1
            if TILE_ROWS * self.tile_row >= config.height_rows:
                self.awaiting_frame = True
        return output_beats(labels, frame_first)

    def run(self, events):
        outputs = []
        for event in events:
            if isinstance(event, RegisterWrite):
                self.write_register(event.address, event.data)
            else:
                outputs += self.push_beat(event)
        return outputs


def simulate(beats, register_writes=(), revision=0, lanes=4):
    model = OccModel(revision, lanes)
    for write in register_writes:
        model.write_register(*write)
    outputs = model.run(beats)
    return outputs, model.framing_error
