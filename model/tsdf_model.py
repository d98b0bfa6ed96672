"""Bit-exact reference model of Mesarthim-TSDF at its ports."""

from collections import deque

MASK_39 = (1 << 39) - 1
MASK_128 = (1 << 128) - 1

# Packet types
PACKET_POINT = 1
PACKET_FRAME_START = 2
PACKET_CONFIG = 3
PACKET_FRAME_END = 4

# Step kinds
STEP_UPDATE = 0
STEP_CONFIG = 1
STEP_FENCE = 2
STEP_FRAME = 3

# Paging operations and statuses
QUERY = 0
READ = 1
EVICT = 2
LOAD = 3
OK = 0
EMPTY = 1
PRESENT = 2
FULL = 3

# Failure reasons
NO_SLOT = 0
PROBE_LIMIT = 1

# Event codes
EVENT_FAIL = 0
EVENT_FRAME_DONE = 1

SLICES = 4
SLOTS = 32
TABLE_ENTRIES = 128
PROBE_LIMIT_ENTRIES = 8
ROWS = 64
EVENT_ADMIT_LIMIT = 4
FILTER_KEYS = 4

RESET_VOXEL_MM = 50
RESET_BAND = 384
RESET_CAP = 63

TOMBSTONE = "tombstone"


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# Packet encoders

def point(x, y, z):
    return (PACKET_POINT << 124) | ((z & 0xFFFFF) << 40) | ((y & 0xFFFFF) << 20) | (x & 0xFFFFF)


def frame_start(ox, oy, oz, frame):
    return ((PACKET_FRAME_START << 124) | ((frame & 0xFFFF) << 60)
            | ((oz & 0xFFFFF) << 40) | ((oy & 0xFFFFF) << 20) | (ox & 0xFFFFF))


def config(voxel_mm, band, cap):
    return (PACKET_CONFIG << 124) | ((cap & 0x3F) << 32) | ((band & 0x1FF) << 16) | (voxel_mm & 0x3FF)


def frame_end(frame):
    return (PACKET_FRAME_END << 124) | ((frame & 0xFFFF) << 60)


# Step encoders

def update_step(key, offset, distance):
    return (STEP_UPDATE << 58) | ((key & MASK_39) << 19) | ((offset & 0x1FF) << 10) | (distance & 0x3FF)


def config_step(cap):
    return (STEP_CONFIG << 58) | (cap & 0x3F)


def fence_step(frame):
    return (STEP_FENCE << 58) | (frame & 0xFFFF)


def frame_step(frame):
    return (STEP_FRAME << 58) | (frame & 0xFFFF)


def step_kind(step):
    return step >> 58


# Slice and table index

def slice_of(key):
    kx, ky, kz = (field(key, 13 * i, 1) for i in range(3))
    return (kx ^ kz) | ((ky ^ kz) << 1)


def hash_key(key):
    """Slice of a block key and its home index in the slice's table."""
    kx = field(key, 0, 13) & 0x1FF
    ky = field(key, 13, 13) & 0x1FF
    kz = field(key, 26, 13) & 0x1FF
    h = ((kx * 93) ^ (ky * 159) ^ (kz * 439)) % 512
    return slice_of(key), h >> 2


def block_key(voxel):
    ux, uy, uz = (u & 0xFFFF for u in voxel)
    return ((uz >> 3) << 26) | ((uy >> 3) << 13) | (ux >> 3)


def voxel_offset(voxel):
    ox, oy, oz = (u & 7 for u in voxel)
    return (oz << 6) | (oy << 3) | ox


# Point to steps

def inverse_voxel_size(voxel_mm):
    return 65536 // (voxel_mm if voxel_mm else 1)


def voxel_position(p_mm, inv):
    p8 = signed((p_mm * inv) >> 8, 24)
    return p8, p8 >> 8, p8 & 0xFF


def walk(start, fraction, a, sigma, count):
    active = [i for i in range(3) if a[i]]
    limit = {}
    increment = {}
    for i in active:
        others = 1
        for j in active:
            if j != i:
                others *= a[j]
        boundary = 256 - fraction[i] if sigma[i] > 0 else fraction[i]
        limit[i] = boundary * others
        increment[i] = 256 * others

    voxel = list(start)
    voxels = []
    for _ in range(count):
        axis = min(active, key=lambda i: (limit[i], i))
        voxel[axis] = signed(voxel[axis] + sigma[axis], 16)
        limit[axis] += increment[axis]
        voxels.append(tuple(voxel))
    return voxels


def march(p_mm, origin_mm, inv, band):
    """Return the (voxel, distance) pairs of one point in step order."""
    position = [voxel_position(p, inv) for p in p_mm]
    p8 = [item[0] for item in position]
    v = tuple(item[1] for item in position)
    f = [item[2] for item in position]

    d = [p - o for p, o in zip(p_mm, origin_mm)]
    if d == [0, 0, 0]:
        return []
    largest = max(abs(x) for x in d)
    shift = max(0, largest.bit_length() - 12)
    a = [abs(x) >> shift for x in d]
    sg = [-1 if x < 0 else 1 for x in d]
    dominant = max(range(3), key=lambda i: (a[i], -i))

    voxels = [v]
    voxels += walk(v, f, a, [-x for x in sg], 4)
    voxels += walk(v, f, a, sg, 3)

    steps = []
    for u in voxels:
        e = (p8[dominant] - (256 * u[dominant] + 128)) * sg[dominant]
        distance = max(-band, min(band, e >> 1))
        steps.append((u, distance))
    return steps


def steps_of_point(x, y, z, origin=(0, 0, 0), voxel_mm=RESET_VOXEL_MM, band=RESET_BAND):
    """UPDATE step words of one point, in step order."""
    words = []
    for voxel, distance in march((x, y, z), origin, inverse_voxel_size(voxel_mm), band):
        words.append(update_step(block_key(voxel), voxel_offset(voxel), distance))
    return words


# Voxel update

RECIPROCAL = [(4096 + (w + 1) // 2) // (w + 1) for w in range(64)]


def update_voxel(voxel, distance, cap):
    d = signed(voxel >> 6, 10)
    w = voxel & 0x3F
    d_new = d + (((distance - d) * RECIPROCAL[w] + 2048) >> 12)
    w_new = min(w + 1, cap)
    return ((d_new & 0x3FF) << 6) | w_new


def read_voxel(row_word, ox):
    return (row_word >> (16 * ox)) & 0xFFFF


def write_voxel(row_word, ox, voxel):
    shift = 16 * ox
    return (row_word & ~(0xFFFF << shift) & MASK_128) | (voxel << shift)


# Map slice

class Slice:
    def __init__(self, number, model):
        self.number = number
        self.model = model
        self.banks = [[0] * ROWS for _ in range(SLOTS)]
        self.reset()

    def reset(self):
        self.table = [None] * TABLE_ENTRIES
        self.slots = [None] * SLOTS
        self.cap = RESET_CAP
        self.frame = 0
        self.retired = 0
        self.applied = 0
        self.pending = deque()
        self.filter = []
        self.dropped = 0
        self.queued_events = 0
        self.passing_events = None
        self.fences = []

    # Hash table
    def lookup(self, key):
        """Return (entry holding key or None, insertion position or None)."""
        index = hash_key(key)[1]
        insertion = None
        for i in range(PROBE_LIMIT_ENTRIES):
            position = (index + i) % TABLE_ENTRIES
            entry = self.table[position]
            if entry is None:
                if insertion is None:
                    insertion = position
                return None, insertion
            if entry == TOMBSTONE:
                if insertion is None:
                    insertion = position
                continue
            if entry[0] == key:
                return position, insertion
        return None, insertion

    def free_slot(self):
        for slot in range(SLOTS):
            if self.slots[slot] is None:
                return slot
        return None

    def allocate(self, key, position):
        slot = self.free_slot()
        self.slots[slot] = {"key": key, "index": hash_key(key)[1], "last_frame": self.frame}
        self.table[position] = (key, slot)
        return slot

    # Steps
    def retire_one(self):
        step = self.pending.popleft()[1]
        kind = step_kind(step)
        if kind == STEP_UPDATE:
            self.apply_update(field(step, 19, 39), field(step, 10, 9), signed(step, 10))
        elif kind == STEP_CONFIG:
            self.cap = step & 0x3F
        elif kind == STEP_FENCE:
            self.pass_fence(step & 0xFFFF)
        else:
            self.frame = step & 0xFFFF
        self.retired += 1

    def apply_update(self, key, offset, distance):
        position, insertion = self.lookup(key)
        if position is not None:
            slot = self.table[position][1]
        elif self.free_slot() is None:
            self.fail(key, NO_SLOT)
            return
        elif insertion is None:
            self.fail(key, PROBE_LIMIT)
            return
        else:
            slot = self.allocate(key, insertion)
            self.banks[slot] = [0] * ROWS

        ox, oy, oz = offset & 7, (offset >> 3) & 7, offset >> 6
        row = 8 * oz + oy
        word = self.banks[slot][row]
        voxel = update_voxel(read_voxel(word, ox), distance, self.cap)
        self.banks[slot][row] = write_voxel(word, ox, voxel)
        self.slots[slot]["last_frame"] = self.frame
        self.applied += 1

    # Events
    def admit_event(self, fail):
        if self.passing_events is None:
            return True
        if fail and self.queued_events >= EVENT_ADMIT_LIMIT:
            return False
        if self.passing_events > 0:
            self.passing_events -= 1
        else:
            self.queued_events += 1
        return True

    def fail(self, key, reason):
        if key in self.filter:
            return
        self.filter.append(key)
        if len(self.filter) > FILTER_KEYS:
            self.filter.pop(0)
        if not self.admit_event(True):
            self.dropped += 1
            return
        self.model.event_list.append((self.number, (EVENT_FAIL << 62) | (self.number << 60) | (reason << 59)
                                      | ((self.frame & 0xFFFF) << 43) | key))

    def pass_fence(self, frame):
        self.admit_event(False)
        self.fences.append((frame, min(self.dropped, 0xFFFF)))
        self.dropped = 0
        self.filter = []
        self.model.fence_passed()

    # Paging
    def query_word(self, slot):
        entry = self.slots[slot]
        if entry is None:
            return 0
        return (1 << 63) | ((entry["last_frame"] & 0xFFFF) << 46) | (entry["index"] << 39) | entry["key"]

    def read_beats(self, slot, retired):
        if self.slots[slot] is None:
            return [(0, 1, EMPTY, retired)]
        rows = self.banks[slot]
        return [(rows[r], int(r == ROWS - 1), OK, retired) for r in range(ROWS)]

    def evict(self, slot):
        key = self.slots[slot]["key"]
        position = self.lookup(key)[0]
        self.table[position] = TOMBSTONE
        self.slots[slot] = None

    def load(self, beats):
        key = beats[0] & MASK_39
        position, insertion = self.lookup(key)
        if position is not None:
            return PRESENT, 0
        if self.free_slot() is None or insertion is None:
            return FULL, 0
        slot = self.allocate(key, insertion)
        self.banks[slot] = [row & MASK_128 for row in beats[1:1 + ROWS]]
        return OK, slot


class Tsdf:
    def __init__(self):
        self.slices = [Slice(s, self) for s in range(SLICES)]
        self.reset()

    def reset(self):
        self.voxel_mm = RESET_VOXEL_MM
        self.inv = inverse_voxel_size(RESET_VOXEL_MM)
        self.band = RESET_BAND
        self.origin = (0, 0, 0)
        self.frame = 0
        self.sequence = 0
        self.event_list = []
        self.frames_done = 0
        for item in self.slices:
            item.reset()

    # Packets in arrival order
    def packet(self, word):
        kind = field(word, 124, 4)
        if kind == PACKET_POINT:
            self.process_point(tuple(signed(field(word, 20 * i, 20), 20) for i in range(3)))
        elif kind in (PACKET_FRAME_START, PACKET_CONFIG, PACKET_FRAME_END):
            self.process_control(word)

    def send(self, s, step):
        self.slices[s].pending.append((self.sequence, step))
        self.sequence += 1

    def broadcast(self, step):
        for s in range(SLICES):
            self.send(s, step)

    def process_point(self, p):
        for voxel, distance in march(p, self.origin, self.inv, self.band):
            key = block_key(voxel)
            self.send(slice_of(key), update_step(key, voxel_offset(voxel), distance))

    def process_control(self, word):
        kind = field(word, 124, 4)
        if kind == PACKET_CONFIG:
            self.voxel_mm = field(word, 0, 10) or 1
            self.inv = inverse_voxel_size(self.voxel_mm)
            self.band = field(word, 16, 9)
            self.broadcast(config_step(field(word, 32, 6)))
        elif kind == PACKET_FRAME_START:
            self.origin = tuple(signed(field(word, 20 * i, 20), 20) for i in range(3))
            self.frame = field(word, 60, 16)
            self.broadcast(frame_step(self.frame))
        else:
            self.broadcast(fence_step(field(word, 60, 16)))

    # Retirement
    def pending_steps(self, s):
        return [step for _, step in self.slices[s].pending]

    def retired(self, s):
        return self.slices[s].retired & 0xFFFFFFFF

    def retire(self, s, n):
        item = self.slices[s]
        count = (n - item.retired) & 0xFFFFFFFF
        if count > len(item.pending):
            raise ValueError(f"slice {s}: retiring to {n} needs {count} steps, {len(item.pending)} pending")
        for _ in range(count):
            item.retire_one()

    def retire_all(self):
        while True:
            waiting = [item for item in self.slices if item.pending]
            if not waiting:
                return
            min(waiting, key=lambda item: item.pending[0][0]).retire_one()

    def fence_passed(self):
        while all(len(item.fences) > self.frames_done for item in self.slices):
            markers = [item.fences[self.frames_done] for item in self.slices]
            dropped = min(sum(count for _, count in markers), 0xFFFF)
            frame = markers[0][0]
            self.event_list.append((None, (EVENT_FRAME_DONE << 62) | (frame << 43) | dropped))
            self.frames_done += 1

    # Events
    def events(self):
        return list(self.event_list)

    def hold_events(self, passing=0):
        """Stop events leaving the slices' queues, after `passing` more per slice (int or list of four)."""
        counts = passing if isinstance(passing, (list, tuple)) else [passing] * SLICES
        for item, count in zip(self.slices, counts):
            item.passing_events = count
            item.queued_events = 0

    def release_events(self):
        for item in self.slices:
            item.passing_events = None
            item.queued_events = 0

    # Paging
    def page(self, op, s, slot, wr=None):
        item = self.slices[s]
        retired = self.retired(s)
        if op == QUERY:
            return [(item.query_word(slot), 1, OK, retired)]
        if op == READ:
            return item.read_beats(slot, retired)
        if op == EVICT:
            beats = item.read_beats(slot, retired)
            if item.slots[slot] is not None:
                item.evict(slot)
            return beats
        if op == LOAD:
            if wr is None or len(wr) != 1 + ROWS:
                raise ValueError("LOAD needs a key beat and 64 rows")
            status, data = item.load(wr)
            return [(data, 1, status, retired)]
        raise ValueError(f"unknown paging operation {op}")

    # Map state
    def slot(self, s, slot):
        entry = self.slices[s].slots[slot]
        if entry is None:
            return (False, 0, 0, 0)
        return (True, entry["key"], entry["index"], entry["last_frame"])

    def block(self, s, slot):
        return list(self.slices[s].banks[slot])

    def updates_applied(self, s):
        return self.slices[s].applied
