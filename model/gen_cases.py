import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import waiuku_model as wm  # noqa: E402

# Points that can sit in the point input and the transform, ahead of brick resolve
FRONT_POINTS = 8

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# PROGRAM OPERATIONS
OP_WRITE = 0x01
OP_READ = 0x02
OP_WAIT_STATUS = 0x03
OP_DIR_WRITE = 0x04
OP_DIR_READ = 0x05
OP_RELEASE = 0x06
OP_WAIT_POINTS = 0x07
OP_WAIT_PASSES = 0x08
OP_FILL = 0x09
OP_WAIT_FILL = 0x0A
OP_WAIT_CORE = 0x0B
OP_WAIT_FAB = 0x0C
OP_RES_READY = 0x0D
OP_STALLS = 0x0E
OP_RESET = 0x0F
OP_HOLD_CHECK = 0x10
OP_CHECK_COUNTERS = 0x11
OP_HREADY_HOLD = 0x12
OP_IDLE_SELECT = 0x13
OP_FIGURES = 0x14
OP_ABORT_CHECK = 0x15
OP_COMMIT = 0x16
OP_END = 0xFF

RESET_CORE = 1
RESET_FAB = 2
RESET_BOTH = 3
NO_RESUME = 0xFFFFFFFF

# Points of a pass that may be queued ahead of the transform. A commit issued after
# this many points of a pass were taken can no longer apply to that pass.
HEAD_MARGIN = 8

HEADER_WORDS = 8

# Depth of the key that a walk is still reading when WALK_LIMIT changes. The walk lasts 64 core
# cycles, and CTRL is written 24 core cycles after its point is taken, so the new value reaches
# the core with a wide margin on both sides.
TAIL_DEPTH = 64


def op(code, fields=0):
    return (code << 56) | fields


# SCENE

def height(x, y):
    """Surface height in 1/256 voxel over (x, y) in 1/256 voxel."""
    return 973 + x * x // 153600 - y * y // 76800 + x // 20 + y // 24


def voxel_weight(vx, vy, vz):
    return 1 + ((vx * 7919 + vy * 104729 + vz * 1299709 + 13) % 15)


def scene_voxel(vx, vy, vz):
    distance = wm.clamp((vz * 256 - height(vx * 256, vy * 256)) // 4, -2048, 2047)
    return wm.make_voxel(distance, voxel_weight(vx, vy, vz))


def brick_voxels(key, voxel_function=scene_voxel):
    bx, by, bz = wm.brick_origin(key)
    voxels = {}
    for oz in range(8):
        for oy in range(8):
            for ox in range(8):
                voxels[(ox, oy, oz)] = voxel_function(bx + ox, by + oy, bz + oz)
    return voxels


def key_of(bx, by, bz):
    return wm.brick_key(bx * 8, by * 8, bz * 8)


SCENE_KEYS = [key_of(bx, by, 0) for by in range(-2, 2) for bx in range(-3, 3)]
UPPER_KEYS = [key_of(bx, by, 1) for by in (-1, 0) for bx in (-1, 0)]

ROTATION = [[1020, -89, 0], [89, 1020, 0], [0, 0, 1024]]
TRANSLATION = [2 * 65536 + 1234, -65536 + 567, 89]


def base_pose(variant=0, **settings):
    rotation = [list(row) for row in ROTATION]
    rotation[0][1] -= variant
    rotation[1][0] += variant
    translation = [TRANSLATION[0] + 300 * variant, TRANSLATION[1] - 170 * variant,
                   TRANSLATION[2] + 90 * variant]
    options = dict(origin=(0, 0, 4 * 256), max_residual=8000, lever_limit=30 * 256, j_shift=0)
    options.update(settings)
    return wm.Pose(rotation, translation, **options)


def sensor_point(pose, vx, vy, vz):
    """Sensor coordinates that the pose maps near voxel position (vx, vy, vz) in 1/256 voxel."""
    r = pose.rotation
    target = [vx * 256 - pose.translation[0], vy * 256 - pose.translation[1],
              vz * 256 - pose.translation[2]]
    a, b, c = r[0]
    d, e, f = r[1]
    g, h, i = r[2]
    det = a * (e * i - f * h) - b * (d * i - f * g) + c * (d * h - e * g)
    inverse = [
        [(e * i - f * h), -(b * i - c * h), (b * f - c * e)],
        [-(d * i - f * g), (a * i - c * g), -(a * f - c * d)],
        [(d * h - e * g), -(a * h - b * g), (a * e - b * d)],
    ]
    point = []
    for row in inverse:
        value = sum(row[k] * target[k] for k in range(3))
        point.append(wm.clamp(round(value / det), -32768, 32767))
    return tuple(point)


def surface_points(pose, rng, positions, noise=40, outliers=0.0):
    points = []
    for vx, vy in positions:
        spread = noise if rng.random() >= outliers else 400
        vz = height(vx, vy) + rng.randint(-spread, spread)
        points.append(sensor_point(pose, vx, vy, vz))
    return points


def raster_positions(count, x_first=-22 * 256, x_last=22 * 256, y_first=-12 * 256,
                     x_step=64, y_step=192):
    positions = []
    y = y_first
    while len(positions) < count:
        x = x_first
        while x < x_last and len(positions) < count:
            positions.append((x, y))
            x += x_step
        y += y_step
    return positions


def scattered_positions(rng, count, x_range=(-22 * 256, 22 * 256), y_range=(-15 * 256, 14 * 256)):
    return [(rng.randint(*x_range), rng.randint(*y_range)) for _ in range(count)]


# CASE BUILDER

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.program = []
        self.points = []
        self.fill_beats = []
        self.passes = []
        self.directory = wm.Directory()
        self.pool = wm.BrickPool()
        self.worlds = [(self.directory.copy(), self.pool.copy())]
        self.changes = []
        self.dir_writes = 0
        self.overflow_used = set()
        self.gate = 0
        self.accepted = 0
        self.resolved = 0
        self.walk_limit = wm.WALK_LIMIT_RESET
        self.keep_pose = False
        self.epoch_passes = 0
        self.sequence = 0
        self.registers = zero_pose()
        self.commits = []

    # program words

    def emit(self, *words):
        self.program.extend(words)

    def write(self, address, data, error=False, tolerate=False, pipelined=False, size=None,
              sequential=False):
        fields = (address << 32) | (data & wm.MASK32)
        fields |= (int(error) << 48) | (int(tolerate) << 49) | (int(pipelined) << 50)
        if size is not None:
            fields |= (1 << 51) | (size << 52)
        fields |= int(sequential) << 55
        self.emit(op(OP_WRITE, fields))

    def read(self, address, expected=0, mask=wm.MASK32, error=False, pipelined=False, size=None,
             config=False):
        fields = (address << 32) | (int(config) << 47) | (int(error) << 48) | (int(pipelined) << 50)
        if size is not None:
            fields |= (1 << 51) | (size << 52)
        self.emit(op(OP_READ, fields), (mask << 32) | (expected & wm.MASK32))

    def wait_status(self, mask, value, timeout=400):
        self.emit(op(OP_WAIT_STATUS, (timeout << 32) | (value << 16) | mask))

    def wait_idle(self):
        self.wait_status(wm.STATUS_COMMIT_BUSY | wm.STATUS_DIR_BUSY, 0)

    def wait_core(self, cycles):
        self.emit(op(OP_WAIT_CORE, cycles))

    def wait_fab(self, cycles):
        self.emit(op(OP_WAIT_FAB, cycles))

    def res_ready(self, mode):
        self.emit(op(OP_RES_READY, mode))

    def stalls(self, point=0, fill=0, result=0):
        self.emit(op(OP_STALLS, point | (fill << 8) | (result << 16)))

    def hold_check(self, cycles, max_points):
        self.emit(op(OP_HOLD_CHECK, (max_points << 32) | cycles))

    def check_counters(self):
        self.emit(op(OP_CHECK_COUNTERS))

    def abort_check(self, minimum, maximum):
        self.emit(op(OP_ABORT_CHECK, minimum | (maximum << 16)))

    def end(self):
        self.emit(op(OP_END))

    # settings and poses

    def set_ctrl(self, keep_pose=None, walk_limit=None, from_point=None):
        """With from_point, the new WALK_LIMIT applies inside the last pass from that point on."""
        if keep_pose is not None:
            self.keep_pose = keep_pose
        if walk_limit is not None:
            self.walk_limit = walk_limit
            if from_point is not None:
                self.passes[-1]["limits"].append((from_point, walk_limit))
        self.write(wm.REG_CTRL, int(self.keep_pose) | (self.walk_limit << 8))
        self.wait_core(40)

    def load_pose(self, pose):
        self.wait_status(wm.STATUS_COMMIT_BUSY, 0)
        for address, value in pose.registers():
            self.write(address, value)
        self.registers = pose

    def commit(self, pose=None, wait=True, retry=False, tracked=False):
        """Loads pose when given and commits the registers. Returns the committed pose.

        With tracked set, the sequence number is the one that the testbench counted."""
        if pose is not None:
            self.load_pose(pose)
        else:
            self.wait_status(wm.STATUS_COMMIT_BUSY, 0)
        self.emit(op(OP_COMMIT, int(retry)))
        self.sequence += 1
        committed = self.registers.with_sequence(None if tracked else self.sequence)
        self.commits.append(committed)
        if wait:
            self.wait_status(wm.STATUS_COMMIT_BUSY, 0)
        return committed

    def race_commit(self):
        """A commit that a reset may cut; whether it counted is not known here."""
        self.emit(op(OP_COMMIT, 2))

    # directory and pool

    def _new_world(self, first, last, window):
        self.worlds.append((self.directory.copy(), self.pool.copy()))
        self.changes.append({"first": first, "last": last, "window": window})

    def dir_write(self, table, index, entry):
        self.emit(op(OP_DIR_WRITE, (table << 8) | index), entry)
        self.directory.write(table, index, entry)
        settled = self.accepted if self.quiet() else max(0, self.accepted - FRONT_POINTS)
        self._new_world(settled, self.gate, self.dir_writes)
        self.dir_writes += 1

    def race_dir_write(self, table, index, entry):
        """A directory write that a reset may cut. The caller restores the entry."""
        self.emit(op(OP_DIR_WRITE, (1 << 48) | (table << 8) | index), entry)
        self.dir_writes += 1

    def dir_read(self, table, index, either=None):
        if either is None:
            self.emit(op(OP_DIR_READ, (table << 8) | index), self.directory.read(table, index))
        else:
            self.emit(op(OP_DIR_READ, (1 << 49) | (table << 8) | index), either[0], either[1])

    def fill_raw(self, beats):
        first = len(self.fill_beats)
        self.fill_beats.extend(beats)
        self.emit(op(OP_FILL, (len(beats) << 32) | first))
        for beat in beats:
            self.pool.accept(beat)
        self._new_world(self.gate, self.gate, None)

    def quiet(self):
        return self.accepted == self.gate and self.resolved == len(self.passes)

    def fill(self, slot, voxels):
        assert self.quiet() or slot not in self.directory.slots_named(), "fill of a mapped slot"
        self.fill_raw(wm.fill_packet(slot, voxels))

    def wait_fill(self):
        self.emit(op(OP_WAIT_FILL))

    def free_overflow(self):
        for index in range(255, -1, -1):
            if index not in self.overflow_used and self.directory.tables[1][index] is None:
                self.overflow_used.add(index)
                return index
        raise RuntimeError("DIR1 is full")

    def map_bricks(self, keys, slots, decoys=()):
        """Writes hash chains for keys, decoy keys first in their chains."""
        chains = {}
        for key in list(decoys) + list(keys):
            chains.setdefault(wm.directory_hash(key), []).append(key)
        slot_of = dict(zip(keys, slots))
        for index, chain in sorted(chains.items()):
            old = self.directory.tables[0][index]
            assert old is None or not (old >> 63) & 1, "map_bricks over a live chain"
            places = [(0, index)] + [(1, self.free_overflow()) for _ in chain[1:]]
            # overflow entries first, so that the chain is whole when its head appears
            for n in range(len(chain) - 1, -1, -1):
                table, place = places[n]
                last = n == len(chain) - 1
                next_index = 0 if last else places[n + 1][1]
                self.dir_write(table, place, wm.directory_entry(chain[n], slot_of.get(chain[n], 31),
                                                                next_index, last))

    def cover_heads(self, keys):
        """Writes an empty head for every key whose chain head is still unwritten."""
        for key in sorted(keys):
            index = wm.directory_hash(key)
            if self.directory.tables[0][index] is None:
                self.dir_write(0, index, wm.directory_entry(0, 0, 0, True, valid=False))

    def chain_entry(self, key):
        """(table, index, entry) of the entry that holds key."""
        table, index = 0, wm.directory_hash(key)
        while True:
            entry = self.directory.read(table, index)
            fields = wm.entry_fields(entry)
            if fields["valid"] and fields["key"] == key:
                return table, index, entry
            assert fields["valid"] and not fields["last"], "key not in the directory"
            table, index = 1, fields["next"]

    def prepare_head(self, key, slot):
        """Copies the live head of key's chain to DIR1 and returns the head entry that puts
        key in front of it."""
        index = wm.directory_hash(key)
        old = self.directory.tables[0][index]
        if old is None or not (old >> 63) & 1:
            return index, wm.directory_entry(key, slot, 0, True)
        spare = self.free_overflow()
        self.dir_write(1, spare, old)
        return index, wm.directory_entry(key, slot, spare, last=False)

    def bury(self, key, depth):
        """Puts depth - 1 other entries in front of key, which must head its chain."""
        index = wm.directory_hash(key)
        head = self.directory.read(0, index)
        assert wm.entry_fields(head)["key"] == key
        places = [self.free_overflow() for _ in range(depth - 1)]
        self.dir_write(1, places[-1], head)
        for n in range(depth - 2, 0, -1):
            self.dir_write(1, places[n - 1], wm.directory_entry(filler_key(n), 31, places[n], False))
        self.dir_write(0, index, wm.directory_entry(filler_key(0), 31, places[0], False))

    def free_head_key(self, bx, by, bz):
        while self.directory.tables[0][wm.directory_hash(key_of(bx, by, bz))] is not None:
            bx += 1
        return key_of(bx, by, bz)

    # points and passes

    def add_pass(self, sensor_points, poses=None):
        first = len(self.points)
        for n, (x, y, z) in enumerate(sensor_points):
            last = n == len(sensor_points) - 1
            self.points.append(wm.make_point(x, y, z, last, self.rng.getrandbits(15)))
        if poses is None:
            poses = [self.commits[-1]]
        self.passes.append({"first": first, "length": len(sensor_points), "poses": list(poses),
                            "limits": [(first, self.walk_limit)], "number": self.epoch_passes,
                            "lost": False, "may_be_lost": False})
        self.epoch_passes += 1
        return len(self.passes) - 1

    def end_of(self, number):
        return self.passes[number]["first"] + self.passes[number]["length"]

    def release(self, upto=None):
        self.gate = len(self.points) if upto is None else upto
        self.emit(op(OP_RELEASE, self.gate))

    def wait_points(self, count):
        assert count <= self.gate
        self.accepted = max(self.accepted, count)
        self.emit(op(OP_WAIT_POINTS, count))

    def wait_passes(self, count=None):
        if count is None:
            count = len(self.passes)
        end = self.end_of(count - 1) if count else 0
        assert end <= self.gate
        self.accepted = max(self.accepted, end)
        self.resolved = max(self.resolved, count)
        self.emit(op(OP_WAIT_PASSES, count))

    def pass_keys(self, sensor_points, *poses):
        keys = set()
        for pose in poses:
            for x, y, z in sensor_points:
                moved = wm.transform(pose, x, y, z)
                if not moved.range_error and not moved.lever_reject:
                    keys.update(wm.corner_bricks(moved.index))
        return keys

    # resets

    def reset(self, which, length_ps=40000, fork=False, early_return=False, delay_ps=0):
        """A core reset drops every point not yet taken and starts a new epoch."""
        resume = NO_RESUME
        if which & RESET_CORE:
            for record in self.passes[self.resolved:]:
                if self.end_of(self.passes.index(record)) <= self.gate:
                    record["may_be_lost"] = True
                else:
                    record["lost"] = True
            resume = len(self.points)
            self.gate = resume
            self.accepted = resume
            self.resolved = len(self.passes)
            self.epoch_passes = 0
            self.commits = []
            self.pool.core_reset()
        if which & RESET_FAB:
            self.sequence = 0
            self.registers = zero_pose()
        fields = which | (int(fork) << 2) | (int(early_return) << 3) | (length_ps << 16)
        self.emit(op(OP_RESET, fields), (resume << 32) | delay_ps)

    # expected results

    def _totals(self, record, pose, choice):
        totals = wm.PassTotals()
        for n in range(record["first"], record["first"] + record["length"]):
            world = 0
            for k, change in enumerate(self.changes):
                boundary = choice[1] if (choice is not None and choice[0] == k) else change["last"]
                if boundary <= n:
                    world += 1
            directory, pool = self.worlds[world]
            limit = [value for point, value in record["limits"] if point <= n][-1]
            totals.add(wm.point_outcome(pose, directory, pool, limit, self.points[n]))
        sequence = 0 if pose.sequence is None else pose.sequence
        return totals.beats(sequence, record["number"]), totals

    def _candidates(self, number):
        record = self.passes[number]
        first, end = record["first"], self.end_of(number)
        ambiguous = []
        for k, change in enumerate(self.changes):
            if change["first"] < change["last"]:
                low, high = max(change["first"], first), min(change["last"], end)
                if low < high:
                    ambiguous.append((k, low, high))
        assert len(ambiguous) <= 1, "pass %d of %s meets two windows" % (number, self.name)
        candidates = []
        if ambiguous:
            assert len(record["poses"]) == 1
            pose = record["poses"][0]
            k, low, high = ambiguous[0]
            for boundary in range(low, high + 1):
                beats, totals = self._totals(record, pose, (k, boundary))
                candidates.append((boundary, totals.walk_errors, pose.sequence is None, beats))
            return 1, self.changes[k]["window"], candidates
        for pose in record["poses"]:
            beats, totals = self._totals(record, pose, None)
            tag = 0 if pose.sequence is None else pose.sequence
            candidates.append((tag, totals.walk_errors, pose.sequence is None, beats))
        return 0, 0, candidates

    def write_file(self):
        expect = []
        for number, record in enumerate(self.passes):
            if record["lost"]:
                expect.append((1 << 9) | (record["length"] << 32))
                continue
            kind, window, candidates = self._candidates(number)
            assert candidates, "pass %d of %s has no pose" % (number, self.name)
            expect.append(len(candidates) | (int(record["may_be_lost"]) << 8) | (kind << 10)
                          | (window << 16) | (record["length"] << 32))
            for tag, walk_errors, tracked, beats in candidates:
                expect.append(tag | (walk_errors << 32) | (int(tracked) << 48))
                expect.extend(beats)
        program_base = HEADER_WORDS
        points_base = program_base + len(self.program)
        fill_base = points_base + len(self.points)
        expect_base = fill_base + 2 * len(self.fill_beats)
        header = [program_base, len(self.program), points_base, len(self.points), fill_base,
                  len(self.fill_beats), expect_base, len(self.passes)]
        words = header + self.program + self.points
        for beat in self.fill_beats:
            words.extend([beat & wm.MASK64, beat >> 64])
        words.extend(expect)
        path = os.path.join(CASES, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/gen_cases.py\n")
            for word in words:
                handle.write("%016x\n" % (word & wm.MASK64))
        return len(words)


def zero_pose():
    return wm.Pose([[0, 0, 0]] * 3, [0, 0, 0], max_residual=0, lever_limit=0)


def filler_key(n):
    return key_of(1000 + n, -1000, 77)


# COMMON SET-UP

def setup_scene(case, keys=SCENE_KEYS, decoys=3):
    """Maps and fills the scene bricks, with decoys in front of some. Returns {key: slot}."""
    slots = list(range(len(keys)))
    case.rng.shuffle(slots)
    chain_decoys = []
    for n in range(decoys):
        decoy = key_of(case.rng.randint(-900, 900), case.rng.randint(-900, 900), 100 + n)
        target = keys[(n * 7) % len(keys)]
        chain_decoys.append(decoy ^ (wm.directory_hash(decoy) ^ wm.directory_hash(target)))
    case.map_bricks(keys, slots, chain_decoys)
    for key, slot in zip(keys, slots):
        case.fill(slot, brick_voxels(key))
    return dict(zip(keys, slots))


def head_keys(case, keys):
    """Keys that head their own chains."""
    return [key for key in keys
            if wm.entry_fields(case.directory.read(0, wm.directory_hash(key)))["key"] == key]


def start(case, keep_pose=False, walk_limit=16, length_ps=60000):
    case.reset(RESET_BOTH, length_ps)
    case.set_ctrl(keep_pose, walk_limit)


# RUNS

def case_workload():
    case = Case("workload", 101)
    start(case)
    setup_scene(case)
    pose = case.commit(base_pose(0))
    points = surface_points(pose, case.rng, raster_positions(3200), outliers=0.01)
    case.cover_heads(case.pass_keys(points, pose))
    case.wait_fill()
    case.wait_idle()
    case.add_pass(points)
    case.release()
    case.wait_passes()
    case.emit(op(OP_FIGURES))
    case.check_counters()
    case.end()
    return case


def short_pass(case, count, offset):
    positions = raster_positions(count, x_first=-20 * 256 + offset * 37, x_step=300,
                                 y_first=-10 * 256 + offset * 91)
    return surface_points(base_pose(0), case.rng, positions, outliers=0.05)


def case_commits():
    case = Case("commits", 202)
    start(case, keep_pose=False)
    setup_scene(case)
    poses = [base_pose(n + 1) for n in range(30)]
    length = 24
    sets = [short_pass(case, length, n) for n in range(20)]
    keys = set()
    for points in sets:
        keys |= case.pass_keys(points, *poses)
    case.cover_heads(keys)
    case.wait_fill()
    case.wait_idle()

    # KEEP_POSE off: every head waits for a commit of its own, made at an offset from the
    # end of the pass before
    offsets = [("points", 12), ("points", 3), ("cycles", 0), ("cycles", 5), ("result", 0),
               ("cycles", 30), ("double", 2), ("points", 1)]
    count = len(offsets) + 1
    for n in range(count):
        case.add_pass(sets[n], [])
    case.passes[0]["poses"] = [case.commit(poses[0])]

    def gate_after(n):
        if n < len(offsets) and offsets[n][0] == "double":
            return case.end_of(n) - offsets[n][1]
        return case.end_of(n)

    case.release(gate_after(0))
    for n, (kind, amount) in enumerate(offsets):
        end = case.end_of(n)
        if kind == "double":
            # two commits before a head: the later one replaces the earlier
            case.wait_points(end - amount)
            case.commit(poses[n + 1])
            committed = case.commit(poses[n + 2])
            case.release(gate_after(n + 1))
        else:
            case.release(gate_after(n + 1))
            # the registers are loaded first, so that only the COMMIT write lands at the offset
            case.load_pose(poses[n + 1])
            if kind == "points":
                case.wait_points(end - amount)
            elif kind == "cycles":
                case.wait_points(end)
                case.wait_core(amount)
            else:
                case.wait_passes(n + 1)
                case.hold_check(200, HEAD_MARGIN)
            committed = case.commit(wait=False)
        case.passes[n + 1]["poses"] = [committed]
    case.wait_passes()
    case.wait_idle()
    case.read(wm.REG_POSE_SEQ, case.sequence)
    case.check_counters()

    # KEEP_POSE on: commits race the heads of back-to-back passes, with the result link
    # stalling at random
    case.set_ctrl(keep_pose=True)
    offsets = [("points", 10), ("points", 2), ("cycles", 0), ("cycles", 3), ("cycles", 10),
               ("none", 0), ("cycles", 40), ("points", 5), ("cycles", 1), ("result", 0)]
    base = len(case.passes)
    possible = [case.commit(poses[12])]
    case.res_ready(2)
    for n in range(len(offsets) + 1):
        case.add_pass(sets[count + n], list(possible))
        if n == len(offsets):
            case.release()
            break
        kind, amount = offsets[n]
        end = case.end_of(base + n)
        case.release(end)
        if kind == "none":
            continue
        case.load_pose(poses[13 + n])
        if kind == "points":
            case.wait_points(end - amount)
        elif kind == "cycles":
            case.wait_points(end)
            case.wait_core(amount)
        else:
            case.wait_passes(base + n + 1)
        fresh = case.commit(wait=False)
        # the commit may land before or after the next head, and the one before it may
        # still be pending when that head arrives
        possible = (possible + [fresh])[-3:]
    case.wait_passes()
    case.res_ready(1)
    case.wait_idle()
    case.read(wm.REG_POSE_SEQ, case.sequence)
    case.check_counters()

    # settings that follow their pass: passes of one and 48 points back to back with KEEP_POSE
    # off, each commit changing ORIGIN, MAX_RESIDUAL and J_SHIFT just after the head of the pass
    # before. A long pass drains at the MAC's rate, so the next head is taken while its tail is
    # still ahead of the Jacobian.
    case.set_ctrl(keep_pose=False)
    variants = [base_pose(1 + n % 3, origin=(n * 700 - 2000, 300 - n * 250, 1024 + n * 90),
                          max_residual=(8000, 600, 3000, 20000)[n % 4],
                          j_shift=(0, 3, 7, 1)[n % 4])
                for n in range(10)]
    base = len(case.passes)
    for n in range(10):
        case.add_pass(sets[n] + sets[10 + n] if n % 2 else sets[n][:1], [])
    case.passes[base]["poses"] = [case.commit(variants[0])]
    for n in range(9):
        case.release(case.end_of(base + n + 1))
        case.load_pose(variants[n + 1])
        case.wait_points(case.passes[base + n]["first"] + 1)
        case.wait_core(4)
        case.passes[base + n + 1]["poses"] = [case.commit(wait=False)]
    case.wait_passes()
    case.wait_idle()
    case.check_counters()
    case.end()
    return case


def case_directory():
    case = Case("directory", 303)
    start(case, keep_pose=True)
    slot_of = setup_scene(case, decoys=6)
    pose = case.commit(base_pose(0))
    rng = case.rng

    # K2 is a scene brick unmapped while points use it, and K3 a new brick that takes over
    # its slot after a refill. K4 is unmapped while res_ready is low.
    k2 = key_of(1, 0, 0)
    k3 = key_of(3, 0, 0)
    k4 = key_of(-2, -1, 0)
    relinked = head_keys(case, SCENE_KEYS)[5]
    relink_decoy = key_of(500, 500, 200)
    relink_decoy ^= wm.directory_hash(relink_decoy) ^ wm.directory_hash(relinked)
    relink_index, relink_entry = case.prepare_head(relink_decoy, 31)
    k3_index, k3_entry = case.prepare_head(k3, slot_of[k2])

    sets = [surface_points(pose, rng, scattered_positions(rng, 40), outliers=0.05)
            for _ in range(4)]
    focus = [(rng.randint(7 * 256, 17 * 256), rng.randint(-3 * 256, 3 * 256)) for _ in range(40)]
    focus_sets = [surface_points(pose, rng, focus), surface_points(pose, rng, focus[::-1])]
    k3_positions = [(rng.randint(24 * 256 + 128, 27 * 256), rng.randint(256, 6 * 256))
                    for _ in range(40)]
    k3_sets = [surface_points(pose, rng, k3_positions),
               surface_points(pose, rng, k3_positions[::-1])]
    keys = set()
    for points in sets + focus_sets + k3_sets:
        keys |= case.pass_keys(points, pose)
    case.cover_heads(keys)
    case.wait_fill()
    case.wait_idle()

    # reads of heads and overflow entries
    for key in SCENE_KEYS[:6]:
        case.dir_read(0, wm.directory_hash(key))
    for index in sorted(case.overflow_used)[:4]:
        case.dir_read(1, index)

    # a decoy put in front of a chain while walks run
    first = case.add_pass(sets[0])
    case.add_pass(sets[1])
    case.release(case.passes[first]["first"] + 32)
    case.wait_points(case.passes[first]["first"] + 20)
    case.dir_write(0, relink_index, relink_entry)
    case.release()
    case.wait_passes()

    # K2 removed while points use it
    first = case.add_pass(focus_sets[0])
    case.add_pass(focus_sets[1])
    start_point = case.passes[first]["first"]
    case.release(start_point + 26)
    case.wait_points(start_point + 14)
    table, index, entry = case.chain_entry(k2)
    fields = wm.entry_fields(entry)
    case.dir_write(table, index, wm.directory_entry(key_of(77, 77, 77), 31, fields["next"],
                                                    bool(fields["last"])))
    case.release()

    # the freed slot refilled with K3 while points run, and K3 mapped straight after the
    # last beat is taken
    case.wait_points(case.passes[first + 1]["first"] + 10)
    case.fill(slot_of[k2], brick_voxels(k3))
    first = case.add_pass(k3_sets[0])
    case.add_pass(k3_sets[1])
    case.wait_fill()
    case.release(case.passes[first]["first"] + 20)
    case.wait_points(case.passes[first]["first"] + 8)
    case.dir_write(0, k3_index, k3_entry)
    case.release()
    case.wait_passes()

    # K4 removed while res_ready is held low across a pass end
    case.res_ready(0)
    first = case.add_pass(sets[2])
    case.add_pass(sets[3])
    case.release(case.end_of(first) + 16)
    case.wait_points(case.end_of(first))
    case.wait_core(100)
    table, index, entry = case.chain_entry(k4)
    fields = wm.entry_fields(entry)
    case.dir_write(table, index, wm.directory_entry(key_of(78, 77, 77), 31, fields["next"],
                                                    bool(fields["last"])))
    case.write(wm.REG_CTRL, 1 | (16 << 8))
    case.res_ready(1)
    case.release()
    case.wait_passes()

    # a looped chain ended by WALK_LIMIT, and a found key at depth four
    loop_key = case.free_head_key(-3, 2, 0)
    loop_head = wm.directory_hash(loop_key)
    a, b = case.free_overflow(), case.free_overflow()
    case.dir_write(1, b, wm.directory_entry(key_of(43, 41, 41), 31, a, last=False))
    case.dir_write(1, a, wm.directory_entry(key_of(42, 41, 41), 31, b, last=False))
    case.dir_write(0, loop_head, wm.directory_entry(key_of(41, 41, 41), 31, a, last=False))
    deep_key = head_keys(case, SCENE_KEYS)[9]
    case.bury(deep_key, 4)
    case.dir_read(0, wm.directory_hash(deep_key))
    case.dir_read(1, a)
    case.dir_read(0, loop_head)

    bx, by, _ = wm.brick_origin(deep_key)
    deep_points = surface_points(pose, rng, [(bx * 256 + 300 + 180 * n, by * 256 + 600 + 90 * n)
                                             for n in range(8)])
    lx, ly, lz = wm.brick_origin(loop_key)
    loop_points = [sensor_point(pose, lx * 256 + 700 + 100 * n, ly * 256 + 900,
                                lz * 256 + 1000) for n in range(6)]
    case.cover_heads(case.pass_keys(deep_points + loop_points, pose))
    case.wait_idle()
    for limit in (16, 4, 3, 1, 0):
        case.set_ctrl(walk_limit=limit)
        case.add_pass(deep_points[:4] + loop_points[:3] + deep_points[4:] + loop_points[3:])
        case.release()
        case.wait_passes()
        case.check_counters()
    case.set_ctrl(walk_limit=16)
    case.write(wm.REG_STATUS, wm.STATUS_WALK_ERROR)
    case.check_counters()

    # WALK_LIMIT lowered while a walk deep in a chain is in flight. The first point finds its
    # brick under the old limit, and every later point must walk again and stop at the new one.
    tail_key = head_keys(case, SCENE_KEYS)[12]
    case.bury(tail_key, TAIL_DEPTH)
    bx, by, _ = wm.brick_origin(tail_key)
    tail_points = surface_points(pose, rng, [(bx * 256 + 300 + 150 * n, by * 256 + 500 + 100 * n)
                                             for n in range(10)])
    assert case.pass_keys(tail_points, pose) == {tail_key}
    case.wait_idle()
    case.set_ctrl(walk_limit=TAIL_DEPTH + 8)
    first = case.add_pass(tail_points)
    start_point = case.passes[first]["first"]
    case.release(start_point + 1)
    case.wait_points(start_point + 1)
    case.wait_core(24)
    case.set_ctrl(walk_limit=8, from_point=start_point + 1)
    case.release()
    case.wait_passes()
    case.check_counters()
    case.add_pass(tail_points)
    case.release()
    case.wait_passes()
    case.check_counters()
    case.set_ctrl(walk_limit=16)
    case.write(wm.REG_STATUS, wm.STATUS_WALK_ERROR)
    case.check_counters()
    case.end()
    return case


def arithmetic_brick(kind):
    def voxel(vx, vy, vz):
        if kind == "steep":
            distance = 2047 if (vx + vy + vz) & 1 else -2048
        elif kind == "ramp":
            distance = wm.clamp((vx & 7) * 500 - 1800 + (vz & 7) * 20, -2048, 2047)
        else:
            distance = wm.clamp((vz & 7) * 300 - 1000 + (vy & 7) * 7 - (vx & 7) * 11, -2048, 2047)
        zero = kind == "holes" and (vx * 3 + vy * 5 + vz) % 17 == 0
        return wm.make_voxel(distance, 0 if zero else 1 + (vx + 2 * vy + 3 * vz) % 15)
    return voxel


def case_arithmetic():
    case = Case("arithmetic", 404)
    start(case, keep_pose=True)
    rng = case.rng
    limit = (1 << 19) - 1
    high = key_of(4095, 4095, 4095)
    low = key_of(-4096, -4096, -4096)
    keys = [high, low, key_of(0, 0, 0), key_of(1, 0, 0)]
    kinds = ["steep", "ramp", "plain", "holes"]
    slots = [3, 17, 29, 8]
    case.map_bricks(keys, slots)
    for key, slot, kind in zip(keys, slots, kinds):
        case.fill(slot, brick_voxels(key, arithmetic_brick(kind)))

    # full-scale rotations whose rows cancel on (k, k, k), which lands on T at any k
    top = 8388351 * 256 + 255
    cancel = wm.Pose([[limit, -limit, 0], [0, limit, -limit], [-limit, 0, limit]],
                     [top - 3 * 256 * 256 - 77, top - 300, top], origin=(0, 0, 0),
                     max_residual=0xFFFFF, lever_limit=0xFFFFFF)
    bottom = wm.Pose([[-limit, 0, limit], [limit, -limit, 0], [0, limit, -limit]],
                     [-(1 << 31), -(1 << 31) + 5 * 65536 + 999, -(1 << 31) + 65535],
                     origin=(-(1 << 23), (1 << 23) - 1, -5), max_residual=0xFFFFF,
                     lever_limit=0xFFFFFF)
    edge = []
    for k in (-32768, -12345, -1, 0, 1, 4321, 32767):
        edge.append((k, k, k))
        edge.append((k, k, k + 1 if k < 32767 else k - 1))
        edge.append((k + 1 if k < 32767 else k - 1, k, k))
    edge += [(32767, -32768, 32767), (-32768, 32767, -32768), (0, 0, 1), (0, 1, 0), (1, 0, 0)]
    unit = wm.Pose([[70001, 1234, -567], [-890, 68000, 2345], [321, -1111, 66666]],
                   [12345, -6789, 40000], origin=(1000, -3000, 512), max_residual=0xFFFFF,
                   lever_limit=0xFFFFFF)
    small = [(rng.randint(0, 14), rng.randint(0, 6), rng.randint(0, 6)) for _ in range(40)]
    holes = [(rng.randint(8, 13), rng.randint(0, 6), rng.randint(0, 6)) for _ in range(30)]
    case.cover_heads(case.pass_keys(edge, cancel, bottom) | case.pass_keys(small + holes, unit))
    case.wait_fill()
    case.wait_idle()

    def run_pass(pose, points):
        case.add_pass(points, [case.commit(pose)])
        case.release()
        case.wait_passes()

    def variant(max_residual=0xFFFFF, lever_limit=0xFFFFFF, j_shift=0):
        return wm.Pose(unit.rotation, unit.translation, unit.origin, max_residual, lever_limit,
                       j_shift)

    run_pass(cancel, edge)
    run_pass(bottom, edge)
    for shift in (0, 5, 12, 21, 31):
        run_pass(variant(j_shift=shift), small)
    case.check_counters()

    # residual and lever limits placed exactly on one point's own values
    for probe in small:
        outcome = wm.point_outcome(unit, case.directory, case.pool, 16, wm.make_point(*probe))
        if outcome.accepted and outcome.residual != 0:
            break
    residual = abs(outcome.residual)
    lever = max(abs(value) for value in wm.transform(unit, *probe).lever)
    for max_residual, lever_limit in ((residual, 0xFFFFFF), (residual - 1, 0xFFFFFF),
                                      (0xFFFFF, lever), (0xFFFFF, lever - 1), (0, 0)):
        run_pass(variant(max_residual, lever_limit, 3), [probe] + small[:12])

    # a lever arm exactly at the negative limit on each axis, the limit's bit 7 set
    reach = 0x2C9
    voxel = wm.transform(unit, *probe).voxel
    for axis in range(3):
        origin = [voxel[0] - 3, voxel[1] + 2, voxel[2] - 5]
        origin[axis] = voxel[axis] + reach
        for lever_limit in (reach, reach - 1):
            moved = wm.Pose(unit.rotation, unit.translation, tuple(origin), 0xFFFFF,
                            lever_limit, 3)
            run_pass(moved, [probe] + small[:6])

    # long lever arms of both signs across steep gradients
    steep = [(k, k, k) for k in (-32768, -20000, -1, 1, 20000, 32767)]
    # (a shift of 24 keeps products near 2^43 below the clamp, so their top bits show)
    for origin in ((-(1 << 23), 0, (1 << 23) - 1), ((1 << 23) - 1, 3, -(1 << 23))):
        for pose in (cancel, bottom):
            for shift in (9, 24):
                run_pass(wm.Pose(pose.rotation, pose.translation, origin, 0xFFFFF, 0xFFFFFF,
                                 shift), steep)

    # zero-weight corners
    run_pass(variant(j_shift=2), holes)
    case.check_counters()
    case.write(wm.REG_STATUS, wm.STATUS_OVERFLOW | wm.STATUS_WALK_ERROR)
    case.check_counters()
    case.end()
    return case


def case_core_reset():
    case = Case("core_reset", 505)
    start(case, keep_pose=True, walk_limit=5)
    slot_of = setup_scene(case, decoys=2)
    spare_keys = [key_of(3, -2, 0), key_of(3, -1, 0)]
    spare_slots = [28, 29]
    deep_key = head_keys(case, SCENE_KEYS)[14]
    case.bury(deep_key, 6)
    pose = case.commit(base_pose(0))
    rng = case.rng
    sets = [surface_points(pose, rng, scattered_positions(rng, 40), outliers=0.05)
            for _ in range(12)]
    probe = [(rng.randint(24 * 256 + 100, 29 * 256), rng.randint(-16 * 256 + 100, -256 - 300))
             for _ in range(30)]
    probe_points = surface_points(pose, rng, probe)
    bx, by, _ = wm.brick_origin(deep_key)
    deep = [surface_points(pose, rng, [(bx * 256 + 300 + 200 * n, by * 256 + 700 + 60 * m)
                                       for n in range(8)]) for m in range(2)]
    keys = set()
    for points in sets + deep + [probe_points]:
        keys |= case.pass_keys(points, pose)
    case.cover_heads(keys - set(spare_keys))
    for key in spare_keys:
        assert case.directory.tables[0][wm.directory_hash(key)] is None
    case.wait_fill()
    case.wait_idle()

    # reset in mid-traffic, with a fill packet cut short
    for n in range(5):
        case.add_pass(sets[n])
    case.release()
    case.wait_points(case.passes[2]["first"] + 17)
    packet = wm.fill_packet(spare_slots[0], brick_voxels(spare_keys[0]))
    case.fill_raw(packet[:30])
    case.wait_core(7)
    case.reset(RESET_CORE, 50000, early_return=True)
    # what is left of the cut packet is dropped, then a whole packet lands
    case.fill_raw(packet[30:])
    case.fill(spare_slots[0], brick_voxels(spare_keys[0]))
    # no pose after the reset, so the head waits whatever KEEP_POSE says
    waiting = case.add_pass(sets[5], [])
    case.release()
    case.hold_check(300, HEAD_MARGIN)
    case.passes[waiting]["poses"] = [case.commit()]
    case.add_pass(sets[6])
    case.release()
    case.wait_passes()
    case.wait_fill()
    case.check_counters()

    # a point, a fill header and a commit in the first cycle after the reset
    case.add_pass(sets[7])
    case.add_pass(sets[8])
    case.release()
    case.wait_points(case.passes[-2]["first"] + 25)
    packet = wm.fill_packet(spare_slots[1], brick_voxels(spare_keys[1]))
    case.fill_raw(packet[:12])
    case.wait_core(3)
    case.reset(RESET_CORE, 40000, early_return=True)
    case.fill(spare_slots[1], brick_voxels(spare_keys[1]))
    first = case.add_pass(sets[9], [])
    case.release()
    committed = case.commit(retry=True)
    case.passes[first]["poses"] = [committed]
    case.add_pass(sets[10])
    case.release()
    case.wait_passes()
    case.wait_fill()
    case.check_counters()

    # the refilled slots hold whole bricks
    case.map_bricks(spare_keys, spare_slots)
    case.wait_idle()
    case.add_pass(probe_points)
    # the key at depth six is missed, since CTRL with WALK_LIMIT 5 was sent again after
    # each reset, and found with a limit of six
    case.add_pass(deep[0])
    case.release()
    case.wait_passes()
    case.check_counters()
    case.set_ctrl(walk_limit=6)
    case.add_pass(deep[1])
    case.release()
    case.wait_passes()
    case.check_counters()
    case.abort_check(0, 2)
    case.end()
    return case


def case_fab_reset():
    case = Case("fab_reset", 606)
    start(case, keep_pose=True)
    setup_scene(case)
    rng = case.rng
    pose_a = base_pose(3)
    pose_b = base_pose(4)
    active = case.commit(pose_a)
    sets = [surface_points(active, rng, scattered_positions(rng, 36), outliers=0.05)
            for _ in range(16)]
    race_keys = [key_of(200 + n, 3, 3) for n in range(5)]
    keys = set(race_keys)
    for points in sets:
        keys |= case.pass_keys(points, pose_a, pose_b)
    case.cover_heads(keys)
    case.wait_fill()
    case.wait_idle()

    # the core runs on through a fabric reset, and no pass is lost
    for n in range(4):
        case.add_pass(sets[n])
    case.release()
    case.wait_points(case.passes[1]["first"] + 10)
    case.reset(RESET_FAB, 45000, early_return=True)
    # an access in the first cycle after the reset gets wait states and is carried out
    case.write(wm.REG_POSE + 12, 0x12345678)
    case.read(wm.REG_POSE + 12, 0x12345678)
    case.read(wm.REG_ID, wm.BLOCK_ID)
    case.read(wm.REG_CTRL, 0x1000)
    case.read(wm.REG_POSE_SEQ, 0)
    case.read(wm.REG_ABORT_COUNT, 0)
    case.set_ctrl(keep_pose=True)
    case.wait_fab(20)
    case.read(wm.REG_STATUS, wm.STATUS_POSE_LOADED)
    case.wait_passes()
    case.check_counters()
    case.reset(RESET_FAB, 40000, early_return=True)
    case.read(wm.REG_ID, wm.BLOCK_ID)
    case.set_ctrl(keep_pose=True)

    # commits cut by a fabric reset take effect whole or not at all
    previous = case.commit(pose_a)
    for n, delay in enumerate((0, 2500, 5000, 7500, 11000, 16000)):
        case.load_pose(pose_b if n % 2 == 0 else base_pose(7 + n))
        race = case.registers.with_sequence(case.sequence + 1)
        case.reset(RESET_FAB, 40000, fork=True, delay_ps=delay)
        case.race_commit()
        case.wait_fab(30)
        case.set_ctrl(keep_pose=True)
        case.add_pass(sets[4 + n], [previous, race])
        case.release()
        case.wait_passes()
        previous = case.commit(pose_a)
        case.add_pass(sets[10 + n], [previous])
        case.release()
        case.wait_passes()

    # directory writes cut by a fabric reset likewise
    for n, delay in enumerate((0, 3000, 6000, 9000, 14000)):
        index = wm.directory_hash(race_keys[n])
        old = case.directory.read(0, index)
        new = wm.directory_entry(race_keys[n], 31, 0, True)
        case.reset(RESET_FAB, 40000, fork=True, delay_ps=delay)
        case.race_dir_write(0, index, new)
        case.wait_fab(30)
        case.wait_idle()
        case.dir_read(0, index, either=(old, new))
        case.dir_write(0, index, old)
    case.set_ctrl(keep_pose=True)
    case.check_counters()
    case.end()
    return case


def case_reset_sweep():
    case = Case("reset_sweep", 707)
    start(case, keep_pose=True, length_ps=40000)
    setup_scene(case, keys=SCENE_KEYS[:12], decoys=1)
    rng = case.rng
    pose_a = base_pose(5)
    pose_b = base_pose(6)
    positions = [(rng.randint(-22 * 256, 256), rng.randint(-15 * 256, -256)) for _ in range(8)]
    points = surface_points(pose_a, rng, positions)
    race_key = key_of(300, 3, 3)
    case.cover_heads(case.pass_keys(points, pose_a, pose_b) | {race_key})
    case.wait_fill()
    case.wait_idle()
    case.add_pass(points, [case.commit(pose_a)])
    case.release()
    case.wait_passes()

    # resets at their minimum length, alone and together, swept across a commit
    previous = case.commits[-1]
    for which in (RESET_FAB, RESET_BOTH, RESET_CORE):
        for delay in range(0, 19500, 1300):
            case.load_pose(pose_b)
            race = case.registers.with_sequence(case.sequence + 1)
            case.reset(which, 40000, fork=True, delay_ps=delay)
            case.race_commit()
            case.wait_fab(24)
            case.wait_status(wm.STATUS_CORE_RESET, 0)
            if which == RESET_FAB:
                # the core kept its poses: the race commit arrived whole or not at all
                case.set_ctrl(keep_pose=True)
                case.add_pass(points, [previous, race])
                case.release()
                case.wait_passes()
                previous = case.commit(pose_a)
                case.add_pass(points)
            else:
                # the core lost its poses, so the head waits for a fresh commit; after a
                # core reset alone CTRL with KEEP_POSE went out again by itself
                case.add_pass(points, [])
                case.release()
                case.hold_check(60, HEAD_MARGIN)
                if which == RESET_BOTH:
                    case.set_ctrl(keep_pose=True)
                    case.load_pose(pose_a)
                    previous = case.commit()
                else:
                    previous = case.commit(pose_a, tracked=True)
                case.passes[-1]["poses"] = [previous]
                case.add_pass(points, [previous])
            case.release()
            case.wait_passes()
        if which == RESET_CORE:
            case.abort_check(1, 40)

    # the same sweep across a directory write
    index = wm.directory_hash(race_key)
    old = case.directory.read(0, index)
    for which in (RESET_CORE, RESET_FAB, RESET_BOTH):
        for delay in range(0, 19500, 1900):
            new = wm.directory_entry(race_key, delay // 1900, 0, True)
            case.reset(which, 40000, fork=True, delay_ps=delay)
            case.race_dir_write(0, index, new)
            case.wait_fab(24)
            case.wait_status(wm.STATUS_CORE_RESET | wm.STATUS_DIR_BUSY, 0)
            case.dir_read(0, index, either=(old, new))
            case.dir_write(0, index, old)
    case.set_ctrl(keep_pose=True)
    case.load_pose(pose_a)
    case.add_pass(points, [case.commit()])
    case.release()
    case.wait_passes()
    case.end()
    return case


def case_noc():
    case = Case("noc", 808)
    start(case, keep_pose=True)
    setup_scene(case, keys=SCENE_KEYS[:6], decoys=0)
    rng = case.rng
    pose = base_pose(0)
    positions = [(rng.randint(-22 * 256, -7 * 256), rng.randint(-15 * 256, -9 * 256))
                 for _ in range(20)]
    points = surface_points(pose, rng, positions)
    case.cover_heads(case.pass_keys(points, pose))
    case.wait_fill()
    case.wait_idle()
    case.commit(pose)
    for which, length, gap in ((RESET_CORE, 40000, 40), (RESET_FAB, 40000, 33),
                               (RESET_BOTH, 40000, 57), (RESET_CORE, 73000, 21),
                               (RESET_BOTH, 41300, 90), (RESET_FAB, 52000, 5)):
        case.add_pass(points)
        case.release()
        case.wait_core(gap)
        case.reset(which, length)
        case.wait_status(wm.STATUS_CORE_RESET, 0)
        case.set_ctrl(keep_pose=True)
        if which & RESET_FAB:
            case.load_pose(pose)
        case.commit()
        case.add_pass(points)
        case.release()
        case.wait_passes()
    case.end()
    return case


def corner_voxel(vx, vy, vz):
    distance = wm.clamp(vx * 37 - vy * 23 + vz * 55 - 100, -2048, 2047)
    return wm.make_voxel(distance, voxel_weight(vx, vy, vz))


def case_fill_misframe():
    case = Case("fill_misframe", 909)
    start(case, keep_pose=True)
    rng = case.rng
    # a 2x2x2 group of bricks around voxel (0, 0, 0), for eight-brick points
    group = [key_of(bx, by, bz) for bz in (-1, 0) for by in (-1, 0) for bx in (-1, 0)]
    slots = [4, 9, 14, 19, 24, 1, 6, 11]
    case.map_bricks(group[:7], slots[:7])
    for key, slot in zip(group[:7], slots[:7]):
        case.fill(slot, brick_voxels(key, corner_voxel))
    case.cover_heads(group)
    case.wait_fill()
    case.wait_idle()

    # misframed beats, then a packet whose data beats 0 and 1 are copies of headers,
    # then one more stray beat
    junk = [rng.getrandbits(128) for _ in range(5)]
    junk.append(wm.header_beat(slots[7], spare=1))
    junk.append(wm.header_beat(slots[7]) ^ (1 << 100))
    case.fill_raw(junk)
    voxels = brick_voxels(group[7], corner_voxel)
    packet = wm.fill_packet(slots[7], voxels)
    packet[1] = wm.header_beat(3)
    packet[2] = wm.header_beat(slots[7])
    case.fill_raw(packet)
    case.fill_raw([rng.getrandbits(128)])
    case.wait_fill()
    case.check_counters()
    case.write(wm.REG_STATUS, wm.STATUS_FILL_LOST)
    case.check_counters()

    # points at index -1 on every axis touch eight bricks, others four or two
    pose = case.commit(wm.Pose([[256, 0, 0], [0, 256, 0], [0, 0, 256]], [0, 0, 0],
                               origin=(0, 0, 0), max_residual=0xFFFFF, lever_limit=0xFFFFFF))
    corner = [(-rng.randint(1, 255), -rng.randint(1, 255), -rng.randint(1, 255))
              for _ in range(24)]
    corner += [(rng.randint(-8 * 256, 7 * 256), -rng.randint(1, 255), -rng.randint(1, 255))
               for _ in range(12)]
    corner += [(rng.randint(-2000, 1700), -rng.randint(1, 255), rng.randint(-2000, 1700))
               for _ in range(12)]
    case.map_bricks(group[7:], slots[7:])
    case.wait_idle()
    case.add_pass(corner)
    case.release()
    case.wait_passes()

    # the eighth brick removed again: the look-up stops at the missing brick
    case.dir_write(0, wm.directory_hash(group[7]), wm.directory_entry(0, 0, 0, True, valid=False))
    case.add_pass(corner)
    case.release()
    case.wait_passes()

    # a packet cut short without a reset swallows the next header as data; the framing
    # drops the tail of that packet and recovers at the header after it
    case.fill_raw(wm.fill_packet(slots[7], voxels)[:10])
    case.fill_raw(wm.fill_packet(slots[7], brick_voxels(group[7]))[:65])
    case.fill(slots[7], brick_voxels(group[7], scene_voxel))
    case.wait_fill()
    case.check_counters()
    case.dir_write(0, wm.directory_hash(group[7]), wm.directory_entry(group[7], slots[7], 0, True))
    case.add_pass(corner)
    case.release()
    case.wait_passes()
    case.check_counters()
    case.end()
    return case


def case_stalls():
    case = Case("stalls", 1010)
    start(case, keep_pose=True)
    setup_scene(case, decoys=4)
    rng = case.rng
    pose = case.commit(base_pose(2))
    sets = []
    keys = set()
    for n in range(6):
        if n % 2:
            positions = scattered_positions(rng, 50)
        else:
            positions = raster_positions(60, x_first=-20 * 256 + 400 * n, y_first=-14 * 256 + 700 * n)
        sets.append(surface_points(pose, rng, positions, outliers=0.1))
        keys |= case.pass_keys(sets[-1], pose)
    case.cover_heads(keys)
    case.wait_fill()
    case.wait_idle()
    case.stalls(point=30, fill=40, result=35)
    case.res_ready(2)
    for n in range(3):
        case.add_pass(sets[n])
    case.release()
    # fills of unmapped slots and directory reads alongside the points
    for n in range(2):
        case.fill(26 + n, brick_voxels(key_of(20 + n, 20, 0)))
    for key in SCENE_KEYS[:5]:
        case.dir_read(0, wm.directory_hash(key))
    for n in range(3, 6):
        case.add_pass(sets[n])
    case.release()
    case.wait_passes()
    case.wait_fill()
    case.check_counters()
    case.end()
    return case


def case_registers():
    case = Case("registers", 1111)
    case.reset(RESET_BOTH, 50000)
    case.wait_status(wm.STATUS_CORE_RESET, 0)
    read_write = [(wm.REG_CTRL, 0xFF01, 0x1000)]
    for n in range(12):
        read_write.append((wm.REG_POSE + 4 * n, wm.MASK32 if n % 4 == 3 else 0xFFFFF, 0))
    read_write += [(wm.REG_ORIGIN, 0xFFFFFF, 0), (wm.REG_ORIGIN + 4, 0xFFFFFF, 0),
                   (wm.REG_ORIGIN + 8, 0xFFFFFF, 0), (wm.REG_MAX_RESIDUAL, 0xFFFFF, 0),
                   (wm.REG_LEVER_LIMIT, 0xFFFFFF, 0), (wm.REG_J_SHIFT, 0x1F, 0),
                   (wm.REG_DIR_INDEX, 0x1FF, 0), (wm.REG_DIR_DATA_LO, wm.MASK32, 0),
                   (wm.REG_DIR_DATA_HI, wm.MASK32, 0)]
    read_only = [(wm.REG_ID, wm.BLOCK_ID), (wm.REG_STATUS, 0), (wm.REG_POSE_SEQ, 0),
                 (wm.REG_PASS_COUNT, 0), (wm.REG_WALK_ERRORS, 0), (wm.REG_FILL_DROPPED, 0),
                 (wm.REG_ABORT_COUNT, 0)]

    # reset values
    for address, mask, value in read_write:
        case.read(address, value)
    for address, value in read_only:
        case.read(address, value)
    case.read(wm.REG_COMMIT, 0)
    case.read(wm.REG_DIR_CMD, 0)
    case.read(wm.REG_CONFIG, config=True)

    # read and write, reserved bits read as 0
    for address, mask, _ in read_write:
        for pattern in (0xFFFFFFFF, 0x5A5A5A5A, 0xA5A5A5A5, 0):
            case.write(address, pattern)
            case.read(address, pattern & mask)
    # back-to-back transfers, read after write of one register and a SEQ transfer
    case.write(wm.REG_POSE, 0x01234, pipelined=True)
    case.read(wm.REG_POSE, 0x01234, pipelined=True)
    case.write(wm.REG_POSE + 4, 0xFEDCB, pipelined=True)
    case.read(wm.REG_POSE, 0x01234, pipelined=True)
    case.read(wm.REG_POSE + 4, 0xFEDCB, pipelined=True)
    case.write(wm.REG_ORIGIN, 0x123456, pipelined=True)
    case.write(wm.REG_ORIGIN + 4, 0x654321, sequential=True, pipelined=True)
    case.read(wm.REG_ORIGIN, 0x123456, pipelined=True)
    case.read(wm.REG_ORIGIN + 4, 0x654321)

    # writes to read-only registers have no effect
    for address, value in read_only:
        case.write(address, 0xFFFFF0FF if address == wm.REG_STATUS else 0xFFFFFFFF)
        case.read(address, value)
    case.write(wm.REG_CONFIG, 0)
    case.read(wm.REG_CONFIG, config=True)

    # ERROR: unmapped, unaligned, wrong size
    for address in (0x05C, 0x084, 0x088, 0x0FC, 0x100, 0x400, 0x800, 0xFFC):
        case.read(address, error=True)
        case.write(address, 0xFFFFFFFF, error=True)
    case.write(wm.REG_POSE + 8, 0x3333)
    for address in (wm.REG_POSE + 9, wm.REG_POSE + 10, wm.REG_POSE + 11, wm.REG_CTRL + 2):
        case.write(address, 0xFFFFFFFF, error=True)
        case.read(address, error=True)
    for size in (0, 1, 3, 4, 7):
        case.write(wm.REG_POSE + 8, 0xFFFFFFFF, error=True, size=size)
        case.read(wm.REG_POSE + 8, error=True, size=size)
    case.read(wm.REG_POSE + 8, 0x3333)
    case.read(wm.REG_CTRL, 0)
    case.write(wm.REG_POSE + 20, 0x77, pipelined=True)
    case.write(0x090, 0x1, error=True, pipelined=True)
    case.read(wm.REG_POSE + 20, 0x77)

    # IDLE and BUSY with HSEL high, and an address phase held by a low HREADY
    case.emit(op(OP_IDLE_SELECT, (wm.REG_POSE << 32) | 0xABCDE))
    case.emit(op(OP_IDLE_SELECT, (1 << 48) | (wm.REG_POSE << 32) | 0xABCDE))
    case.read(wm.REG_POSE, 0x01234)
    case.emit(op(OP_HREADY_HOLD, 3))
    case.write(wm.REG_COMMIT, 1)
    case.sequence += 1
    case.read(wm.REG_POSE_SEQ, case.sequence)
    case.wait_idle()
    case.emit(op(OP_HREADY_HOLD, 2))
    case.read(wm.REG_POSE_SEQ, case.sequence)
    case.read(wm.REG_STATUS, wm.STATUS_POSE_LOADED)

    # busy rules: one refused write straight after each commit or directory command
    guarded = [wm.REG_POSE, wm.REG_POSE + 44, wm.REG_ORIGIN + 8, wm.REG_MAX_RESIDUAL,
               wm.REG_LEVER_LIMIT, wm.REG_J_SHIFT, wm.REG_COMMIT]
    for n, address in enumerate(guarded):
        if address != wm.REG_COMMIT:
            case.write(address, n + 1)
        case.commit(wait=False)
        case.write(address, 0x1F, error=True)
        case.write(wm.REG_CTRL, ((n + 1) << 8) | 1)
        case.wait_idle()
        if address != wm.REG_COMMIT:
            case.read(address, n + 1)
        case.read(wm.REG_POSE_SEQ, case.sequence)
    case.read(wm.REG_CTRL, (len(guarded) << 8) | 1)
    case.write(wm.REG_COMMIT, 0)
    case.wait_fab(10)
    case.read(wm.REG_POSE_SEQ, case.sequence)

    key = key_of(123, 45, 6)
    index = wm.directory_hash(key)
    entry = wm.directory_entry(key, 17, 200, True)
    for address in (wm.REG_DIR_INDEX, wm.REG_DIR_DATA_LO, wm.REG_DIR_DATA_HI, wm.REG_DIR_CMD):
        case.write(wm.REG_DIR_INDEX, index)
        case.write(wm.REG_DIR_DATA_LO, entry & wm.MASK32)
        case.write(wm.REG_DIR_DATA_HI, entry >> 32)
        case.write(wm.REG_DIR_CMD, 2)
        case.write(address, 0x1, error=True)
        case.write(wm.REG_CTRL, 0x1000)
        case.wait_idle()
        case.read(wm.REG_DIR_INDEX, index)
        case.read(wm.REG_DIR_DATA_LO, entry & wm.MASK32)
        case.read(wm.REG_DIR_CMD, 0)
    case.write(wm.REG_DIR_DATA_LO, 0)
    case.write(wm.REG_DIR_DATA_HI, 0)
    case.write(wm.REG_DIR_CMD, 1)
    case.write(wm.REG_DIR_DATA_LO, 5, error=True)
    case.wait_idle()
    case.read(wm.REG_DIR_DATA_LO, entry & wm.MASK32)
    case.read(wm.REG_DIR_DATA_HI, entry >> 32)
    case.directory.write(0, index, entry)
    case.dir_read(0, index)

    # STATUS and refused commands while the core is held in reset
    case.emit(op(OP_RESET, RESET_CORE | (1 << 2) | (200000 << 16)), (NO_RESUME << 32) | 0)
    case.wait_fab(12)
    case.read(wm.REG_STATUS, wm.STATUS_CORE_RESET, mask=0xF0D)
    case.write(wm.REG_COMMIT, 1, error=True)
    case.write(wm.REG_DIR_CMD, 1, error=True)
    case.write(wm.REG_CTRL, 0x1001)
    case.write(wm.REG_ORIGIN, 0x333)
    case.read(wm.REG_ORIGIN, 0x333)
    case.read(wm.REG_POSE_SEQ, case.sequence)
    case.wait_fab(20)
    case.read(wm.REG_STATUS, wm.STATUS_CORE_RESET, mask=0xF0F)
    case.wait_status(wm.STATUS_CORE_RESET, 0, timeout=400)
    case.wait_fab(20)
    case.read(wm.REG_STATUS, 0, mask=0x00F)
    case.read(wm.REG_PASS_COUNT, 0)

    # sticky bits: set, kept by a zero write, cleared by a one
    case.fill_raw([0x1234])
    case.wait_fill()
    case.wait_fab(40)
    case.read(wm.REG_STATUS, wm.STATUS_FILL_LOST, mask=wm.STATUS_FILL_LOST)
    case.read(wm.REG_FILL_DROPPED, 1)
    case.write(wm.REG_STATUS, 0)
    case.read(wm.REG_STATUS, wm.STATUS_FILL_LOST, mask=0xE00 | wm.STATUS_FILL_LOST)
    case.write(wm.REG_STATUS, wm.STATUS_WALK_ERROR | wm.STATUS_OVERFLOW)
    case.read(wm.REG_STATUS, wm.STATUS_FILL_LOST, mask=0xE00 | wm.STATUS_FILL_LOST)
    case.write(wm.REG_STATUS, wm.STATUS_FILL_LOST)
    case.read(wm.REG_STATUS, 0, mask=0xE00 | wm.STATUS_FILL_LOST)

    # WALK_ERROR and OVERFLOW from passes
    case.set_ctrl(keep_pose=True, walk_limit=1)
    key = key_of(0, 0, 0)
    decoy = key_of(9, 9, 9)
    decoy ^= wm.directory_hash(decoy) ^ wm.directory_hash(key)
    case.map_bricks([key], [2], [decoy])
    case.fill(2, brick_voxels(key, arithmetic_brick("steep")))
    case.wait_fill()
    case.wait_idle()
    pose = wm.Pose([[65536, 0, 0], [0, 65536, 0], [0, 0, 65536]], [0, 0, 0],
                   origin=(-(1 << 23), 1 << 22, 3), max_residual=0xFFFFF, lever_limit=0xFFFFFF)
    case.commits = [case.commit(pose)]
    case.add_pass([(1, 2, 3), (4, 5, 6)])
    case.release()
    case.wait_passes()
    case.check_counters()
    case.set_ctrl(walk_limit=2)
    case.add_pass([(1, 2, 3), (4, 5, 6), (2, 2, 2)])
    case.release()
    case.wait_passes()
    case.check_counters()
    case.write(wm.REG_STATUS, wm.STATUS_WALK_ERROR)
    case.check_counters()
    case.write(wm.REG_STATUS, wm.STATUS_OVERFLOW)
    case.check_counters()

    # ABORTED from core resets that cut commits
    for delay in (2500, 3800, 5000, 6300, 7500, 10000):
        case.reset(RESET_CORE, 40000, fork=True, delay_ps=delay)
        case.race_commit()
        case.wait_fab(24)
        case.wait_status(wm.STATUS_CORE_RESET, 0)
        case.wait_fab(30)
    case.abort_check(1, 6)
    case.write(wm.REG_STATUS, 0)
    case.read(wm.REG_STATUS, wm.STATUS_ABORTED, mask=wm.STATUS_ABORTED)
    case.write(wm.REG_STATUS, wm.STATUS_ABORTED)
    case.read(wm.REG_STATUS, 0, mask=0xF00)
    case.end()
    return case


RUNS = [case_workload, case_commits, case_directory, case_arithmetic, case_core_reset,
        case_fab_reset, case_reset_sweep, case_noc, case_fill_misframe, case_stalls,
        case_registers]


def main():
    os.makedirs(CASES, exist_ok=True)
    names = sys.argv[1:]
    for build in RUNS:
        if names and build.__name__[5:] not in names:
            continue
        case = build()
        words = case.write_file()
        print("%-14s %6d points %4d passes %7d words" % (case.name, len(case.points),
                                                        len(case.passes), words))


if __name__ == "__main__":
    main()
