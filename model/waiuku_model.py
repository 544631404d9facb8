MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
TOTAL_MIN = -(1 << 63)
TOTAL_MAX = (1 << 63) - 1
J_LIMIT = 2097151
INLIER_LIMIT = 1 << 20
V_MIN = -8388608
V_MAX = 8388351
FILL_HEADER_TAG = 0x574149554B5546494C4C4844
BLOCK_ID = 0x57494350
WALK_LIMIT_RESET = 16

# REGISTER OFFSETS
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_COMMIT = 0x00C
REG_POSE = 0x010
REG_ORIGIN = 0x040
REG_MAX_RESIDUAL = 0x04C
REG_LEVER_LIMIT = 0x050
REG_J_SHIFT = 0x054
REG_POSE_SEQ = 0x058
REG_DIR_INDEX = 0x060
REG_DIR_DATA_LO = 0x064
REG_DIR_DATA_HI = 0x068
REG_DIR_CMD = 0x06C
REG_PASS_COUNT = 0x070
REG_WALK_ERRORS = 0x074
REG_FILL_DROPPED = 0x078
REG_ABORT_COUNT = 0x07C
REG_CONFIG = 0x080

# STATUS BITS
STATUS_CORE_RESET = 1 << 0
STATUS_POSE_LOADED = 1 << 1
STATUS_COMMIT_BUSY = 1 << 2
STATUS_DIR_BUSY = 1 << 3
STATUS_ABORTED = 1 << 8
STATUS_WALK_ERROR = 1 << 9
STATUS_OVERFLOW = 1 << 10
STATUS_FILL_LOST = 1 << 11


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# POSE AND SETTINGS

class Pose:
    def __init__(self, rotation, translation, origin=(0, 0, 0), max_residual=0xFFFFF,
                 lever_limit=0xFFFFFF, j_shift=0, sequence=0):
        self.rotation = [list(row) for row in rotation]
        self.translation = list(translation)
        self.origin = list(origin)
        self.max_residual = max_residual
        self.lever_limit = lever_limit
        self.j_shift = j_shift
        self.sequence = sequence
        for row in self.rotation:
            for value in row:
                assert -(1 << 19) <= value < (1 << 19)
        for value in self.translation:
            assert -(1 << 31) <= value < (1 << 31)
        for value in self.origin:
            assert -(1 << 23) <= value < (1 << 23)
        assert 0 <= max_residual < (1 << 20)
        assert 0 <= lever_limit < (1 << 24)
        assert 0 <= j_shift < 32

    def with_sequence(self, sequence):
        return Pose(self.rotation, self.translation, self.origin, self.max_residual,
                    self.lever_limit, self.j_shift, sequence)

    def registers(self):
        """Register writes that load this pose, in address order."""
        writes = []
        for axis in range(3):
            for column in range(3):
                writes.append((REG_POSE + 16 * axis + 4 * column,
                               self.rotation[axis][column] & 0xFFFFF))
            writes.append((REG_POSE + 16 * axis + 12, self.translation[axis] & MASK32))
        for axis in range(3):
            writes.append((REG_ORIGIN + 4 * axis, self.origin[axis] & 0xFFFFFF))
        writes.append((REG_MAX_RESIDUAL, self.max_residual))
        writes.append((REG_LEVER_LIMIT, self.lever_limit))
        writes.append((REG_J_SHIFT, self.j_shift))
        return writes


# TRANSFORM

class Transformed:
    def __init__(self):
        self.range_error = False
        self.lever_reject = False
        self.voxel = [0, 0, 0]
        self.index = [0, 0, 0]
        self.fraction = [0, 0, 0]
        self.lever = [0, 0, 0]


def point_fields(data):
    x = signed(data, 16)
    y = signed(data >> 16, 16)
    z = signed(data >> 32, 16)
    last = (data >> 48) & 1
    return x, y, z, last


def make_point(x, y, z, last=False, reserved=0):
    return ((x & MASK16) | ((y & MASK16) << 16) | ((z & MASK16) << 32)
            | (int(last) << 48) | ((reserved & 0x7FFF) << 49))


def transform(pose, x, y, z):
    result = Transformed()
    point = (x, y, z)
    for axis in range(3):
        scaled = sum(pose.rotation[axis][j] * point[j] for j in range(3)) + pose.translation[axis]
        voxel = scaled >> 8
        result.voxel[axis] = voxel
        result.index[axis] = voxel >> 8
        result.fraction[axis] = voxel & 255
        result.lever[axis] = voxel - pose.origin[axis]
        if voxel < V_MIN or voxel > V_MAX:
            result.range_error = True
    if not result.range_error:
        result.lever_reject = any(abs(value) > pose.lever_limit for value in result.lever)
    return result


# BRICKS AND DIRECTORY

def brick_key(vx, vy, vz):
    return (((vz >> 3) & 0x1FFF) << 26) | (((vy >> 3) & 0x1FFF) << 13) | ((vx >> 3) & 0x1FFF)


def brick_origin(key):
    """Voxel coordinates of offset (0, 0, 0) of the brick with this key."""
    return (signed(key, 13) * 8, signed(key >> 13, 13) * 8, signed(key >> 26, 13) * 8)


def directory_hash(key):
    return ((key & 255) ^ ((key >> 8) & 255) ^ ((key >> 16) & 255)
            ^ ((key >> 24) & 255) ^ ((key >> 32) & 127))


def directory_entry(key, slot, next_index=0, last=True, valid=True):
    assert 0 <= key < (1 << 39) and 0 <= slot < 32 and 0 <= next_index < 256
    return (key | (slot << 39) | (next_index << 44) | (int(last) << 52) | (int(valid) << 63))


def entry_fields(entry):
    return {
        "key": entry & ((1 << 39) - 1),
        "slot": (entry >> 39) & 31,
        "next": (entry >> 44) & 255,
        "last": (entry >> 52) & 1,
        "valid": (entry >> 63) & 1,
    }


class UnwrittenEntry(Exception):
    pass


class Directory:
    def __init__(self):
        self.tables = [[None] * 256, [None] * 256]

    def copy(self):
        other = Directory()
        other.tables = [list(self.tables[0]), list(self.tables[1])]
        return other

    def write(self, table, index, entry):
        self.tables[table][index] = entry & MASK64

    def read(self, table, index):
        entry = self.tables[table][index]
        if entry is None:
            raise UnwrittenEntry("DIR%d[%d] read before it was written" % (table, index))
        return entry

    def walk(self, key, walk_limit):
        """Returns (found, slot, walk_error, entries_read)."""
        limit = max(walk_limit, 1)
        table, index = 0, directory_hash(key)
        count = 0
        while True:
            fields = entry_fields(self.read(table, index))
            count += 1
            if fields["valid"] and fields["key"] == key:
                return True, fields["slot"], False, count
            if not fields["valid"] or fields["last"]:
                return False, 0, False, count
            if count == limit:
                return False, 0, True, count
            table, index = 1, fields["next"]

    def slots_named(self):
        """Slots named by any valid entry of either table."""
        named = set()
        for table in self.tables:
            for entry in table:
                if entry is not None and (entry >> 63) & 1:
                    named.add((entry >> 39) & 31)
        return named


# BRICK POOL AND FILL

def voxel_location(slot, ox, oy, oz):
    """(bank, word, lane) of in-brick offset (ox, oy, oz) in slot."""
    bank = ((oz & 1) << 2) | ((oy & 1) << 1) | (ox & 1)
    word = (slot << 3) | (((oz >> 1) & 3) << 1) | ((oy >> 2) & 1)
    lane = (((oy >> 1) & 1) << 2) | ((ox >> 1) & 3)
    return bank, word, lane


def make_voxel(distance, weight):
    assert -2048 <= distance <= 2047 and 0 <= weight <= 15
    return ((distance & 0xFFF) << 4) | weight


def header_beat(slot, spare=0):
    return (FILL_HEADER_TAG << 32) | ((spare & 0x7FFFFFF) << 5) | (slot & 31)


def is_header(beat):
    return (beat >> 32) == FILL_HEADER_TAG and ((beat >> 5) & 0x7FFFFFF) == 0


def brick_words(voxels):
    """Pool words of one brick, voxels[(ox, oy, oz)] -> 16 bits, as {(bank, word_low): 128 bits}."""
    words = {}
    for (ox, oy, oz), value in voxels.items():
        bank, word, lane = voxel_location(0, ox, oy, oz)
        words[(bank, word)] = words.get((bank, word), 0) | ((value & MASK16) << (16 * lane))
    return words


def fill_packet(slot, voxels):
    """One header beat and 64 data beats that write this brick into slot."""
    words = brick_words(voxels)
    beats = [header_beat(slot)]
    for j in range(64):
        beats.append(words[(j & 7, j >> 3)])
    return beats


class BrickPool:
    def __init__(self):
        self.banks = [[None] * 256 for _ in range(8)]
        self.expect_header = True
        self.slot = 0
        self.beat = 0
        self.dropped = 0

    def copy(self):
        other = BrickPool()
        other.banks = [list(bank) for bank in self.banks]
        other.expect_header = self.expect_header
        other.slot = self.slot
        other.beat = self.beat
        other.dropped = self.dropped
        return other

    def core_reset(self):
        self.expect_header = True
        self.beat = 0
        self.dropped = 0

    def accept(self, beat):
        """One fill beat taken at fill_*. Returns True when it is dropped."""
        if self.expect_header:
            if is_header(beat):
                self.expect_header = False
                self.slot = beat & 31
                self.beat = 0
                return False
            self.dropped += 1
            return True
        self.banks[self.beat & 7][(self.slot << 3) | (self.beat >> 3)] = beat
        self.beat += 1
        if self.beat == 64:
            self.expect_header = True
        return False

    def voxel(self, slot, ox, oy, oz):
        bank, word, lane = voxel_location(slot, ox, oy, oz)
        value = self.banks[bank][word]
        if value is None:
            raise UnwrittenEntry("pool bank %d word %d read before it was filled" % (bank, word))
        return (value >> (16 * lane)) & MASK16


# POINT ARITHMETIC

class Outcome:
    def __init__(self):
        self.accepted = False
        self.range_flag = False
        self.walk_flag = False
        self.overflow_flag = False
        self.reason = ""
        self.products = [0] * 28
        self.residual = 0
        self.gradient = (0, 0, 0)
        self.jacobian = [0] * 6
        self.q = 0
        self.bricks = []

    def info_word(self):
        return (int(self.accepted) | (int(self.range_flag) << 1) | (int(self.walk_flag) << 2)
                | (int(self.overflow_flag) << 3))


def corner_bricks(index):
    """Distinct brick keys of the eight corners, ordered by lowest corner number."""
    keys = []
    for corner in range(8):
        a, b, c = corner & 1, (corner >> 1) & 1, (corner >> 2) & 1
        key = brick_key(index[0] + a, index[1] + b, index[2] + c)
        if key not in keys:
            keys.append(key)
    return keys


def interpolate(fraction, distance):
    """distance[a][b][c] -> (d, gx, gy, gz)."""
    wx = (256 - fraction[0], fraction[0])
    wy = (256 - fraction[1], fraction[1])
    wz = (256 - fraction[2], fraction[2])
    total = 0
    for a in range(2):
        for b in range(2):
            for c in range(2):
                total += wx[a] * wy[b] * wz[c] * distance[a][b][c]
    d = total >> 16
    gx = sum(wy[b] * wz[c] * (distance[1][b][c] - distance[0][b][c])
             for b in range(2) for c in range(2)) >> 8
    gy = sum(wx[a] * wz[c] * (distance[a][1][c] - distance[a][0][c])
             for a in range(2) for c in range(2)) >> 8
    gz = sum(wx[a] * wy[b] * (distance[a][b][1] - distance[a][b][0])
             for a in range(2) for b in range(2)) >> 8
    return d, gx, gy, gz


def jacobian_products(lever, gradient, residual, j_shift):
    """Returns (products, overflow, J, q) for an accepted point."""
    gx, gy, gz = gradient
    l0, l1, l2 = lever
    e = [
        (l1 * gz - l2 * gy) >> 8,
        (l2 * gx - l0 * gz) >> 8,
        (l0 * gy - l1 * gx) >> 8,
        gx, gy, gz, residual,
    ]
    overflow = False
    scaled = []
    for value in e:
        shifted = value >> j_shift
        limited = clamp(shifted, -J_LIMIT, J_LIMIT)
        if limited != shifted:
            overflow = True
        scaled.append(limited)
    jac, q = scaled[:6], scaled[6]
    products = []
    for i in range(6):
        for j in range(i, 6):
            products.append(jac[i] * jac[j])
    for i in range(6):
        products.append(jac[i] * q)
    products.append(q * q)
    return products, overflow, jac, q


def point_outcome(pose, directory, pool, walk_limit, data):
    outcome = Outcome()
    x, y, z, _ = point_fields(data)
    moved = transform(pose, x, y, z)
    if moved.range_error:
        outcome.range_flag = True
        outcome.reason = "range"
        return outcome
    if moved.lever_reject:
        outcome.reason = "lever"
        return outcome

    slots = {}
    for key in corner_bricks(moved.index):
        found, slot, walk_error, _ = directory.walk(key, walk_limit)
        outcome.bricks.append(key)
        if not found:
            outcome.walk_flag = walk_error
            outcome.reason = "walk" if walk_error else "missing"
            return outcome
        slots[key] = slot

    distance = [[[0, 0], [0, 0]], [[0, 0], [0, 0]]]
    zero_weight = False
    for corner in range(8):
        a, b, c = corner & 1, (corner >> 1) & 1, (corner >> 2) & 1
        vx, vy, vz = moved.index[0] + a, moved.index[1] + b, moved.index[2] + c
        value = pool.voxel(slots[brick_key(vx, vy, vz)], vx & 7, vy & 7, vz & 7)
        distance[a][b][c] = signed(value >> 4, 12)
        if value & 15 == 0:
            zero_weight = True
    if zero_weight:
        outcome.reason = "weight"
        return outcome

    d, gx, gy, gz = interpolate(moved.fraction, distance)
    outcome.residual = d
    outcome.gradient = (gx, gy, gz)
    if abs(d) > pose.max_residual:
        outcome.reason = "residual"
        return outcome

    products, overflow, jac, q = jacobian_products(moved.lever, (gx, gy, gz), d, pose.j_shift)
    outcome.accepted = True
    outcome.overflow_flag = overflow
    outcome.products = products
    outcome.jacobian = jac
    outcome.q = q
    outcome.reason = "accepted"
    return outcome


# TOTALS AND RESULTS

class PassTotals:
    def __init__(self):
        self.totals = [0] * 28
        self.accepted = 0
        self.rejected = 0
        self.range_flag = False
        self.walk_flag = False
        self.overflow_flag = False
        self.walk_errors = 0

    def add(self, outcome):
        self.range_flag |= outcome.range_flag
        self.walk_flag |= outcome.walk_flag
        self.walk_errors += int(outcome.walk_flag)
        if not outcome.accepted:
            self.rejected += 1
            return
        self.accepted += 1
        if self.accepted > INLIER_LIMIT:
            self.overflow_flag = True
        self.overflow_flag |= outcome.overflow_flag
        for n, product in enumerate(outcome.products):
            total = self.totals[n] + product
            if total > TOTAL_MAX or total < TOTAL_MIN:
                self.overflow_flag = True
                total = clamp(total, TOTAL_MIN, TOTAL_MAX)
            self.totals[n] = total

    def beats(self, sequence, pass_number):
        words = [total & MASK64 for total in self.totals]
        words.append(((self.rejected & MASK32) << 32) | (self.accepted & MASK32))
        words.append(((sequence & MASK16) << 48) | ((pass_number & MASK32) << 16)
                     | (int(self.range_flag) << 2) | (int(self.walk_flag) << 1)
                     | int(self.overflow_flag))
        return words


def pass_result(pose, directory, pool, walk_limit, points, pass_number):
    """Result beats of one pass with one pose and one directory.

    walk_limit is one WALK_LIMIT for the pass, or a list with the limit that each point's
    walks start under. A brick found under one limit never answers a look-up under another."""
    limits = walk_limit if isinstance(walk_limit, list) else [walk_limit] * len(points)
    totals = PassTotals()
    for data, limit in zip(points, limits):
        totals.add(point_outcome(pose, directory, pool, limit, data))
    return totals.beats(pose.sequence, pass_number), totals


def split_passes(points):
    """Lists of point words, one per pass, by the LAST bit."""
    passes, current = [], []
    for data in points:
        current.append(data)
        if (data >> 48) & 1:
            passes.append(current)
            current = []
    if current:
        passes.append(current)
    return passes
