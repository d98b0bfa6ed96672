"""Per-slice load and step-path rate on the room workload."""

import argparse
import math
import random
import sys
import time
from collections import deque

from model.scene import BAND, VOXEL_MM, room_scene, scene_summary
from model.tsdf_model import (PACKET_CONFIG, PACKET_FRAME_END, PACKET_FRAME_START, PACKET_POINT, PROBE_LIMIT_ENTRIES,
                              RESET_BAND, RESET_VOXEL_MM, SLICES, SLOTS, STEP_CONFIG, STEP_FENCE, STEP_FRAME,
                              STEP_UPDATE, TABLE_ENTRIES, block_key, field, frame_start, hash_key, inverse_voxel_size,
                              march, point, signed, slice_of, voxel_offset, voxel_position)

# Revised step path
LANES = 4
LANE_CYCLES = 8
NORMALIZER_CYCLES = 12
NORMALIZER_INTERVAL = 2
RECORD_READ_CYCLES = 3
RECORD_BUFFER = 3
MACROS = 2

# First design
WINDOW_POINTS = 256
WINDOW_STRIDE = 77
FIRST_DISPATCH_DEPTH = 8
FIRST_ORDER_DEPTH = 8
FIRST_MASK_DEPTH = 2
FIRST_WALK_CYCLES = 7

# Link and slice
STEP_QUEUE = 8
LINK_CYCLES = 3
CREDIT_CYCLES = 2
CACHE_ENTRIES = 8
PLAN_CACHE_ENTRIES = 16
OPEN_WORDS = 4
BANKS = 8
CLEAR_ROWS = 8
IDLE_FLUSH_CYCLES = 8

PROBE_TRIALS = 300
REQUIRED_RATE = 3350
FIRST_DESIGN_RTL_RATE = 2176


# Slice functions

def spatial_hash(key):
    kx, ky, kz = (field(key, 13 * i, 9) for i in range(3))
    return ((kx * 93) ^ (ky * 159) ^ (kz * 439)) % 512


def slice_by_hash(key):
    return spatial_hash(key) & 3


def slice_mixed(key):
    kx, ky, kz = (field(key, 13 * i, 13) >> 1 for i in range(3))
    return slice_of(key) ^ slice_by_hash((kz << 26) | (ky << 13) | kx)


SLICE_FUNCTIONS = {
    "parity": slice_of,
    "hash": slice_by_hash,
    "mixed": slice_mixed,
}

SLICE_FUNCTION_TEXT = {
    "parity": "{ky[0] ^ kz[0], kx[0] ^ kz[0]}",
    "hash": "h[1:0] of the spatial hash (first design)",
    "mixed": "parity xor h[1:0] of the key shifted right by one",
}


# Workload

class Point:
    def __init__(self, number, steps):
        self.number = number
        self.steps = steps
        self.slices = {s for s, _, _ in steps}


class Control:
    def __init__(self, number, kind):
        self.number = number
        self.kind = kind
        self.slices = set(range(SLICES))


CONTROL_STEP = {PACKET_CONFIG: STEP_CONFIG, PACKET_FRAME_START: STEP_FRAME, PACKET_FRAME_END: STEP_FENCE}


def arrival_items(packets, slice_function):
    """Points (steps as slice, key, offset in march order) and control items, in arrival order."""
    voxel_mm = RESET_VOXEL_MM
    band = RESET_BAND
    origin = (0, 0, 0)
    items = []
    for word in packets:
        kind = field(word, 124, 4)
        if kind == PACKET_POINT:
            p = tuple(signed(field(word, 20 * i, 20), 20) for i in range(3))
            steps = []
            for voxel, _ in march(p, origin, inverse_voxel_size(voxel_mm), band):
                key = block_key(voxel)
                steps.append((slice_function(key), key, voxel_offset(voxel)))
            items.append(Point(len(items), steps))
        elif kind in CONTROL_STEP:
            if kind == PACKET_CONFIG:
                voxel_mm = field(word, 0, 10) or 1
                band = field(word, 16, 9)
            elif kind == PACKET_FRAME_START:
                origin = tuple(signed(field(word, 20 * i, 20), 20) for i in range(3))
            items.append(Control(len(items), CONTROL_STEP[kind]))
    return items


def turned(packets, degrees):
    """The same packets with every point and origin turned about the vertical axis through (0, 0)."""
    cosine, sine = math.cos(math.radians(degrees)), math.sin(math.radians(degrees))
    result = []
    for word in packets:
        kind = field(word, 124, 4)
        if kind not in (PACKET_POINT, PACKET_FRAME_START):
            result.append(word)
            continue
        x, y, z = (signed(field(word, 20 * i, 20), 20) for i in range(3))
        x, y = round(cosine * x - sine * y), round(sine * x + cosine * y)
        result.append(point(x, y, z) if kind == PACKET_POINT else frame_start(x, y, z, field(word, 60, 16)))
    return result


def windows(items, stride):
    """First design: windows of up to 256 points closed by a control item, as (packet count, items in order)."""
    result = []
    held = []
    number = 0

    def close(trailer):
        nonlocal number
        order = held
        if len(held) == WINDOW_POINTS:
            order = [held[(stride * j) % WINDOW_POINTS] for j in range(WINDOW_POINTS)]
        window = []
        for item in order + ([trailer] if trailer else []):
            copy = Point(number, item.steps) if isinstance(item, Point) else Control(number, item.kind)
            window.append(copy)
            number += 1
        result.append((len(window), window))
        held.clear()

    for item in items:
        if isinstance(item, Point):
            held.append(item)
            if len(held) == WINDOW_POINTS:
                close(None)
        else:
            close(item)
    return result


# Slice

class Counts:
    def __init__(self):
        self.steps = 0
        self.updates = 0
        self.hits = 0
        self.table_hits = 0
        self.new_blocks = 0
        self.failures = 0
        self.probe_distance = 0
        self.issue = 0
        self.empty = 0
        self.probe = 0
        self.same_voxel = 0
        self.stale = 0
        self.bank = 0
        self.bank_reads = 0
        self.writebacks = 0

    def add(self, other):
        for name in vars(self):
            setattr(self, name, getattr(self, name) + getattr(other, name))


class Stage:
    def __init__(self, entry, miss, victim_valid, victim_tag, slot, offset):
        self.entry = entry
        self.miss = miss
        self.victim_valid = victim_valid
        self.victim_tag = victim_tag
        self.slot = slot
        self.offset = offset


def word_bank(word):
    slot, oz, oy = word
    return (oy + 3 * oz) % BANKS


class Slice:
    """One slice from its link to the update pipeline. as_built=False is the plan's simpler slice."""

    def __init__(self, as_built=True, cache_entries=CACHE_ENTRIES):
        self.as_built = as_built
        self.credits = STEP_QUEUE
        self.credit_returns = deque()
        self.queue = deque()
        self.skid = None
        self.compare = None
        self.lookup = None
        self.lookup_hit = False
        self.lookup_slot = None
        self.probe = None

        self.cache = [None] * (cache_entries if as_built else PLAN_CACHE_ENTRIES)
        self.round_robin = 0
        self.table = [None] * TABLE_ENTRIES
        self.slot_of = {}
        self.clear_rows = [0] * BANKS

        self.tag = [None] * OPEN_WORDS
        self.dirty = [False] * OPEN_WORDS
        self.fill_pending = [False] * OPEN_WORDS
        self.fence_pending = [False] * OPEN_WORDS
        self.rank = list(range(OPEN_WORDS))
        self.stages = [None] * 5
        self.flush = None
        self.idle_count = 0

        self.frames = [Counts()]
        self.fence_cycles = []

    # Link
    def spendable(self, cycle):
        while self.credit_returns and self.credit_returns[0] <= cycle:
            self.credit_returns.popleft()
            self.credits += 1
        return self.credits > 0

    def send(self, cycle, step):
        self.credits -= 1
        self.queue.append((cycle + LINK_CYCLES, step))

    def idle(self):
        return not self.queue and self.skid is None and self.compare is None and self.lookup is None

    # Hash table
    def start_probe(self, cycle, key):
        counts = self.frames[-1]
        home = hash_key(key)[1]
        for distance in range(PROBE_LIMIT_ENTRIES):
            position = (home + distance) % TABLE_ENTRIES
            if self.table[position] == key:
                counts.table_hits += 1
                counts.probe_distance += distance
                found = True
                break
            if self.table[position] is None:
                counts.new_blocks += 1
                counts.probe_distance += distance
                found = False
                break
        else:
            counts.failures += 1
            return {"phase": "wait", "judge": cycle + 4 + PROBE_LIMIT_ENTRIES - 1, "slot": None}
        if not self.as_built:
            distance = 0
        slot = self.slot_of[key] if found else len(self.slot_of)
        if slot >= SLOTS:
            counts.failures += 1
            slot = None
        return {"phase": "wait", "judge": cycle + 4 + distance, "slot": slot, "found": found, "position": position}

    def fill_cache(self, key):
        if None in self.cache:
            self.cache[self.cache.index(None)] = key
        else:
            self.cache[self.round_robin] = key
            self.round_robin = (self.round_robin + 1) % len(self.cache)

    # Update pipeline issue
    def try_issue(self, counts, slot, offset, writeback_bank):
        if not self.as_built:
            return None
        word = (slot, offset >> 6, (offset >> 3) & 7)
        r_stage, x_stage, u1_stage = self.stages[0], self.stages[1], self.stages[2]
        for stage in (r_stage, x_stage):
            if stage is not None and stage.slot == slot and stage.offset == offset:
                counts.same_voxel += 1
                return False
        if word in self.tag:
            entry = self.tag.index(word)
            return Stage(entry, False, True, word, slot, offset)
        for stage in (r_stage, x_stage, u1_stage):
            if stage is not None and stage.miss and stage.victim_valid and stage.victim_tag == word:
                counts.stale += 1
                return False
        if writeback_bank == word_bank(word):
            counts.bank += 1
            return False
        if None in self.tag:
            entry = self.tag.index(None)
        else:
            entry = self.rank.index(OPEN_WORDS - 1)
        return Stage(entry, True, self.tag[entry] is not None, self.tag[entry], slot, offset)

    def tick(self, cycle):
        counts = self.frames[-1]

        # Write-back in this cycle: the victim of the step in U1, else a flush chosen last cycle
        u1_stage = self.stages[2]
        victim_writeback = (u1_stage is not None and u1_stage.miss and u1_stage.victim_valid
                            and self.dirty[u1_stage.entry])
        flush_valid = self.flush is not None and not victim_writeback
        writeback_bank = None
        if victim_writeback:
            writeback_bank = word_bank(u1_stage.victim_tag)
        elif flush_valid:
            writeback_bank = word_bank(self.flush[1])
        if writeback_bank is not None:
            counts.writebacks += 1

        # Lookup stage
        done = False
        issued = None
        fence = False
        fill = None
        hit_next = self.lookup_hit
        slot_next = self.lookup_slot
        clear_start = None
        read_bank = None
        if self.lookup is None:
            counts.empty += 1
        else:
            kind, key, offset = self.lookup
            if kind != STEP_UPDATE:
                done = True
                fence = kind == STEP_FENCE
                counts.issue += 1
            elif not self.lookup_hit:
                counts.probe += 1
                if self.probe is None:
                    self.probe = self.start_probe(cycle, key)
                probe = self.probe
                if probe["phase"] == "wait" and cycle == probe["judge"]:
                    if probe["slot"] is None:
                        probe["phase"] = "failed"
                    else:
                        fill = (key, probe["slot"])
                        if probe["found"]:
                            probe["phase"] = "report"
                        else:
                            probe["phase"] = "clear"
                            clear_start = probe["slot"]
                            self.table[probe["position"]] = key
                            self.slot_of[key] = probe["slot"]
                elif probe["phase"] == "report" or (probe["phase"] == "clear" and not any(self.clear_rows)):
                    hit_next = True
                    slot_next = probe["slot"]
                    self.probe = None
                elif probe["phase"] == "failed":
                    done = True
                    self.probe = None
            else:
                read_bank = word_bank((self.lookup_slot, offset >> 6, (offset >> 3) & 7))
                issued = self.try_issue(counts, self.lookup_slot, offset, writeback_bank)
                if issued is not False:
                    done = True
                    counts.issue += 1
                    counts.updates += 1
                    if issued is not None and issued.miss:
                        counts.bank_reads += 1
                else:
                    issued = None

        # Compare stage, skid entry and queue head
        compare_advance = self.compare is not None and (self.lookup is None or done)
        compare_ready = self.compare is None or compare_advance
        head_valid = bool(self.queue) and self.queue[0][0] <= cycle
        head_pop = head_valid and self.skid is None
        popped = self.queue.popleft()[1] if head_pop else None
        if head_pop:
            self.credit_returns.append(cycle + CREDIT_CYCLES)

        new_lookup = self.lookup
        if compare_advance:
            new_lookup = self.compare
            kind, key, _ = self.compare
            hit_next = kind == STEP_UPDATE and key in self.cache
            slot_next = self.slot_of.get(key) if hit_next else None
            if kind == STEP_UPDATE and hit_next:
                counts.hits += 1
        elif done:
            new_lookup = None
        if done:
            counts.steps += 1
            if fence:
                self.fence_cycles.append(cycle)
                self.frames.append(Counts())

        if compare_ready:
            if self.skid is not None:
                self.compare = self.skid
                self.skid = None
            else:
                self.compare = popped
        elif popped is not None:
            self.skid = popped

        # Clear of a new block, one row per bank and cycle unless the bank is taken
        for bank in range(BANKS):
            if self.clear_rows[bank] and bank != writeback_bank and bank != read_bank:
                self.clear_rows[bank] -= 1
        if clear_start is not None:
            self.clear_rows = [CLEAR_ROWS] * BANKS

        if fill is not None:
            self.fill_cache(fill[0])
        lookup_empty = self.lookup is None
        self.lookup = new_lookup
        self.lookup_hit = hit_next if new_lookup is not None else False
        self.lookup_slot = slot_next
        if self.as_built:
            self.advance_pipeline(issued, fence, flush_valid, lookup_empty)

    def advance_pipeline(self, issued, fence, flush_valid, lookup_empty):
        u1_stage = self.stages[2]
        u3_stage = self.stages[4]
        pipe_idle = lookup_empty and all(stage is None for stage in self.stages)

        # Flush chosen one cycle ahead
        flush_entry = self.flush[0] if flush_valid else None
        choice = None
        for entry in range(OPEN_WORDS):
            if (self.tag[entry] is not None and self.dirty[entry] and not self.fill_pending[entry]
                    and entry != flush_entry
                    and (self.fence_pending[entry] or self.idle_count >= IDLE_FLUSH_CYCLES)):
                choice = entry
                break
        next_flush = (choice, self.tag[choice]) if choice is not None else None

        self.idle_count = min(self.idle_count + 1, IDLE_FLUSH_CYCLES) if pipe_idle else 0

        u1_fill = u1_stage.entry if u1_stage is not None and u1_stage.miss else None
        for entry in range(OPEN_WORDS):
            if u3_stage is not None and u3_stage.entry == entry:
                dirty = True
            elif u1_fill == entry:
                dirty = False
            elif flush_entry == entry:
                dirty = False
            else:
                dirty = self.dirty[entry]
            self.fence_pending[entry] = fence or (self.fence_pending[entry] and self.dirty[entry]
                                                  and flush_entry != entry)
            self.dirty[entry] = dirty
            if u1_fill == entry:
                self.fill_pending[entry] = False

        if issued is not None:
            access = issued.entry
            for entry in range(OPEN_WORDS):
                if entry == access:
                    continue
                if self.rank[entry] < self.rank[access]:
                    self.rank[entry] += 1
            self.rank[access] = 0
            if issued.miss:
                self.tag[access] = (issued.slot, issued.offset >> 6, (issued.offset >> 3) & 7)
                self.fill_pending[access] = True

        self.flush = next_flush
        self.stages = [issued] + self.stages[:4]


def stream_rate(pattern, cycles=3000, as_built=True):
    """Updates per cycle of one slice fed without a gap by a repeating list of (key, offset)."""
    item = Slice(as_built)
    for key, _ in pattern:
        if key not in item.slot_of:
            home = hash_key(key)[1]
            position = next((home + d) % TABLE_ENTRIES for d in range(PROBE_LIMIT_ENTRIES)
                            if item.table[(home + d) % TABLE_ENTRIES] is None)
            item.table[position] = key
            item.slot_of[key] = len(item.slot_of)
    sent = 0
    counted = 0
    for cycle in range(cycles):
        if cycle == cycles // 3:
            counted = item.frames[-1].updates
        item.tick(cycle)
        if item.spendable(cycle):
            key, offset = pattern[sent % len(pattern)]
            item.send(cycle, (STEP_UPDATE, key, offset))
            sent += 1
    return (item.frames[-1].updates - counted) / (cycles - cycles // 3)


def stream_checks():
    """The slice model on the streams for which the specification gives a rate or a stall."""
    key = 5
    rows = [(r % 8) * 64 + (r // 8) * 8 for r in range(64)]
    return [
        ("eight voxels of one word", stream_rate([(key, x) for x in range(8)]), 1.0),
        ("a new word in another bank every step", stream_rate([(key, row) for row in rows]), 1.0),
        ("two words in turn", stream_rate([(key, x + (x & 1) * 8) for x in range(8)]), 1.0),
        ("one voxel", stream_rate([(key, 0)]), 1 / 3),
        ("nine blocks in turn, table hits at distance 0", stream_rate([(k << 2, 0) for k in range(1, 10)]), 1 / 7),
    ]


# Revised path: marched records in a ring, one expander per slice

def simulate_ring(items, depth, as_built=True, buffer=RECORD_BUFFER, scan=None, gap=0,
                  read_cycles=RECORD_READ_CYCLES, cache_entries=CACHE_ENTRIES, trace=False, limit=2_000_000):
    """Cycle run of ingress, normalizer, lanes, record ring, expanders, links and slices. An expander holds up
    to buffer records (read or being read), skips at most scan places a cycle (None: any number), and loses gap
    cycles after the last step of a record. With trace, the result lists the steps sent to each slice."""
    slices = [Slice(as_built, cache_entries) for _ in range(SLICES)]
    count = len(items)
    accepted = 0
    last_accept = -NORMALIZER_INTERVAL
    lane_free = [0] * LANES
    write_cycle = [None] * count
    writes_at = {}
    written = 0
    position = [0] * SLICES
    buffers = [deque() for _ in range(SLICES)]
    next_launch = [0] * SLICES
    sent = [[] for _ in range(SLICES)]
    round_robin = [0] * MACROS
    reads = []
    writes = []
    denied = []
    occupancy = []
    lead = 0
    accepted_at = []

    cycle = 0
    while cycle < limit:
        for item in slices:
            item.tick(cycle)

        # Records become visible to the expanders the cycle after their write
        while written < accepted and write_cycle[written] < cycle:
            written += 1
        write_macros = writes_at.pop(cycle, set())

        # Launch one step a cycle per slice from the record at the head of its buffer
        for s, item in enumerate(slices):
            entries = buffers[s]
            if entries and entries[0][0] <= cycle and next_launch[s] <= cycle and item.spendable(cycle):
                step = entries[0][1].popleft()
                item.send(cycle, step)
                if trace:
                    sent[s].append(step)
                if not entries[0][1]:
                    entries.popleft()
                    next_launch[s] = cycle + 1 + gap

        # Skip records without the slice, then ask for the next one
        requests = [[] for _ in range(MACROS)]
        for s in range(SLICES):
            p = position[s]
            skipped = 0
            while p < written and s not in items[p].slices and (scan is None or skipped < scan):
                p += 1
                skipped += 1
            position[s] = p
            if p < written and s in items[p].slices and len(buffers[s]) < buffer:
                requests[p % MACROS].append(s)

        # One access per macro and cycle; a lane write always has the port
        cycle_reads = [0] * MACROS
        cycle_denied = 0
        for macro in range(MACROS):
            waiting = requests[macro]
            if not waiting:
                continue
            if macro in write_macros:
                cycle_denied += len(waiting)
                continue
            s = min(waiting, key=lambda x: (x - round_robin[macro]) % SLICES)
            round_robin[macro] = (s + 1) % SLICES
            record = items[position[s]]
            if isinstance(record, Point):
                steps = deque((STEP_UPDATE, key, offset) for sl, key, offset in record.steps if sl == s)
            else:
                steps = deque([(record.kind, None, None)])
            buffers[s].append((cycle + read_cycles, steps))
            position[s] += 1
            cycle_reads[macro] += 1
            cycle_denied += len(waiting) - 1
        freed = min(position)
        lead = max(lead, max(position) - freed)

        # Ingress: a place is reserved when a packet is accepted
        if accepted < count and accepted - freed < depth and cycle - last_accept >= NORMALIZER_INTERVAL:
            lane = accepted % LANES
            start = max(cycle + NORMALIZER_CYCLES, lane_free[lane])
            lane_free[lane] = start + LANE_CYCLES
            write_cycle[accepted] = start + LANE_CYCLES
            writes_at.setdefault(start + LANE_CYCLES, set()).add(accepted % MACROS)
            accepted += 1
            last_accept = cycle
            accepted_at.append(cycle)

        reads.append(cycle_reads)
        writes.append([int(m in write_macros) for m in range(MACROS)])
        denied.append(cycle_denied)
        occupancy.append(accepted - freed)
        cycle += 1
        if freed == count and all(item.idle() and not entries for item, entries in zip(slices, buffers)):
            break

    result = measure(slices, cycle)
    first, last = result["window"]
    span = max(last - first, 1)
    result.update({
        "depth": depth,
        "reads": [sum(r[m] for r in reads[first:last]) / span for m in range(MACROS)],
        "writes": [sum(w[m] for w in writes[first:last]) / span for m in range(MACROS)],
        "denied": sum(denied[first:last]) / span,
        "occupancy_max": max(occupancy),
        "full_cycles": sum(1 for value in occupancy[first:last] if value >= depth) / span,
        "lead": lead,
        "accept_rate": sum(1 for a in accepted_at if first <= a < last) / span,
        "sent": sent,
    })
    return result


# First design: reorder windows, lanes with a queue per slice, merges in point order

def simulate_windows(window_list, queue_depth, as_built=True, rtl_top=False, limit=2_000_000):
    """The first design's step path. rtl_top=False is the path as its own study modelled it (no limit on the
    points that a merge may look ahead, a ray a cycle, no walk latency), rtl_top=True adds the router's dispatch,
    mask and order queues, the normalizer's ray every second cycle and the lanes' seven-cycle walk."""
    dispatch_depth = FIRST_DISPATCH_DEPTH if rtl_top else None
    order_depth = FIRST_ORDER_DEPTH if rtl_top else None
    mask_depth = FIRST_MASK_DEPTH if rtl_top else None
    interval = NORMALIZER_INTERVAL if rtl_top else 1
    walk_cycles = FIRST_WALK_CYCLES if rtl_top else 0

    slices = [Slice(as_built) for _ in range(SLICES)]
    lane_queues = [[deque() for _ in range(SLICES)] for _ in range(LANES)]
    lane_walk = [None] * LANES
    lane_emit = [deque() for _ in range(LANES)]
    lane_masks = [deque() for _ in range(LANES)]
    dispatch = deque()
    orders = [deque() for _ in range(SLICES)]
    last_ray = -interval
    total = sum(len(window_items) for _, window_items in window_list)
    finished = 0

    filling = 0
    filled_packets = 0
    held_windows = deque()
    read_position = 0

    def room(queue, depth):
        return depth is None or len(queue) < depth

    cycle = 0
    while cycle < limit:
        for item in slices:
            item.tick(cycle)

        # Merges follow their order queue, one step a cycle
        for s, state in enumerate(slices):
            if not orders[s] or orders[s][0][0] > cycle or not state.spendable(cycle):
                continue
            _, item, lane = orders[s][0]
            if isinstance(item, Control):
                state.send(cycle, (item.kind, None, None))
                orders[s].popleft()
                finished += 1
                continue
            queue = lane_queues[lane][s]
            if queue and queue[0][0] <= cycle:
                _, step, last = queue.popleft()
                state.send(cycle, step)
                if last:
                    orders[s].popleft()
                    finished += 1

        # Lanes emit one step a cycle into their queue for its slice, then take the next walked point
        for lane in range(LANES):
            work = lane_emit[lane]
            if work and len(lane_queues[lane][work[0][0]]) < queue_depth:
                s, step, last = work.popleft()
                lane_queues[lane][s].append((cycle + 1, step, last))
            walked = lane_walk[lane]
            if walked is not None and walked[0] <= cycle and not work and room(lane_masks[lane], mask_depth):
                item = walked[1]
                last_of = {s: i for i, (s, _, _) in enumerate(item.steps)}
                for i, (s, key, offset) in enumerate(item.steps):
                    work.append((s, (STEP_UPDATE, key, offset), last_of[s] == i))
                lane_masks[lane].append((cycle + 1, item))
                lane_walk[lane] = None

        # Dispatch head enters the order queues of its slices once its lane has reported them
        if dispatch:
            item, lane = dispatch[0]
            if isinstance(item, Control):
                if all(room(order, order_depth) for order in orders):
                    for order in orders:
                        order.append((cycle + 1, item, None))
                    dispatch.popleft()
            elif lane_masks[lane] and lane_masks[lane][0][0] <= cycle:
                if all(room(orders[s], order_depth) for s in item.slices):
                    for s in item.slices:
                        orders[s].append((cycle + 1, item, lane))
                    lane_masks[lane].popleft()
                    dispatch.popleft()

        # Staging: packets arrive one a cycle while fewer than two windows are held
        if filling < len(window_list) and len(held_windows) < 2:
            filled_packets += 1
            if filled_packets == window_list[filling][0]:
                held_windows.append(window_list[filling][1])
                filling += 1
                filled_packets = 0

        # Staging readout through the normalizer, a point to the lowest idle lane
        if held_windows and read_position < len(held_windows[0]) and cycle - last_ray >= interval:
            item = held_windows[0][read_position]
            free = [lane for lane in range(LANES) if lane_walk[lane] is None
                    and (walk_cycles or not lane_emit[lane])]
            if isinstance(item, Point) and not item.steps:
                read_position += 1
                finished += SLICES
                last_ray = cycle
            elif room(dispatch, dispatch_depth) and (isinstance(item, Control) or free):
                lane = None
                if isinstance(item, Point):
                    lane = free[0]
                    lane_walk[lane] = (cycle + walk_cycles, item)
                    finished += SLICES - len(item.slices)
                dispatch.append((item, lane))
                read_position += 1
                last_ray = cycle
        if held_windows and read_position == len(held_windows[0]):
            held_windows.popleft()
            read_position = 0

        cycle += 1
        if finished == SLICES * total and all(item.idle() for item in slices):
            break

    result = measure(slices, cycle)
    result["queue_depth"] = queue_depth
    return result


def measure(slices, cycles):
    """Updates per 1,000 cycles from the first frame's completion to the last one's."""
    frames = min(len(item.fence_cycles) for item in slices)
    done = [max(item.fence_cycles[f] for item in slices) for f in range(frames)]
    measured = []
    for item in slices:
        counts = Counts()
        for frame_counts in item.frames[1:frames]:
            counts.add(frame_counts)
        measured.append(counts)
    updates = sum(counts.updates for counts in measured)
    window = (done[0], done[-1]) if frames > 1 else (0, cycles)
    rate = 1000.0 * updates / (window[1] - window[0]) if frames > 1 else 0.0
    return {
        "cycles": cycles,
        "frame_done": done,
        "window": window,
        "rate": rate,
        "measured": measured,
        "blocks": [len(item.slot_of) for item in slices],
    }


# Point record

def point_record(p_mm, origin_mm, inv, band, slice_function=slice_of):
    """The 128-bit record of one point, or None when the point makes no steps."""
    steps = march(p_mm, origin_mm, inv, band)
    if not steps:
        return None
    voxels = [voxel for voxel, _ in steps]
    position = [voxel_position(p, inv) for p in p_mm]
    d = [p - o for p, o in zip(p_mm, origin_mm)]
    shift = max(0, max(abs(x) for x in d).bit_length() - 12)
    a = [abs(x) >> shift for x in d]
    dominant = max(range(3), key=lambda i: (a[i], -i))
    negative = [int(x < 0) for x in d]
    sign = -1 if negative[dominant] else 1
    surface = ((position[dominant][2] - 128) * sign) >> 1

    toward = voxels[0:5]
    behind = [voxels[0]] + voxels[5:8]
    moves = []
    for walk in (toward, behind):
        for before, after in zip(walk, walk[1:]):
            moves.append(next(axis for axis in range(3) if before[axis] != after[axis]))

    record = 0
    for axis in range(3):
        record |= (voxels[0][axis] & 0xFFFF) << (16 * axis)
    for j, axis in enumerate(moves):
        record |= axis << (48 + 2 * j)
    for axis in range(3):
        record |= negative[axis] << (62 + axis)
    record |= dominant << 65
    record |= (surface & 0xFF) << 67
    record |= (band & 0x1FF) << 75
    for i, voxel in enumerate(voxels):
        record |= slice_function(block_key(voxel)) << (84 + 2 * i)
    return record


def expand_record(record):
    """Rebuild (slice, key, offset, distance) of the eight steps of a point record, in march order."""
    start = [signed(field(record, 16 * axis, 16), 16) for axis in range(3)]
    moves = [field(record, 48 + 2 * j, 2) for j in range(7)]
    negative = [field(record, 62 + axis, 1) for axis in range(3)]
    dominant = field(record, 65, 2)
    surface = signed(field(record, 67, 8), 8)
    band = field(record, 75, 9)

    steps = []
    for i in range(8):
        if i == 0:
            walk, toward = [], 1
        elif i <= 4:
            walk, toward = moves[:i], 1
        else:
            walk, toward = moves[4:i], -1
        count = [sum(1 for axis in walk if axis == a) for a in range(3)]
        voxel = []
        wrapped = 0
        for axis in range(3):
            direction = -toward if not negative[axis] else toward
            total = start[axis] + direction * count[axis]
            voxel.append(signed(total, 16))
            if axis == dominant and total != voxel[-1]:
                wrapped = 1 if total > voxel[-1] else -1
        if wrapped:
            up = (wrapped > 0) != bool(negative[dominant])
            distance = band if up else -band
        else:
            distance = max(-band, min(band, surface + 128 * toward * count[dominant]))
        key = block_key(voxel)
        steps.append((field(record, 84 + 2 * i, 2), key, voxel_offset(voxel), distance))
    return steps


def check_records(packets, trials=20_000, seed=5):
    """Compare the records' rebuilt steps with march() on the workload and on random points. Returns mismatches."""
    cases = []
    voxel_mm, band, origin = RESET_VOXEL_MM, RESET_BAND, (0, 0, 0)
    for word in packets:
        kind = field(word, 124, 4)
        if kind == PACKET_CONFIG:
            voxel_mm, band = field(word, 0, 10) or 1, field(word, 16, 9)
        elif kind == PACKET_FRAME_START:
            origin = tuple(signed(field(word, 20 * i, 20), 20) for i in range(3))
        elif kind == PACKET_POINT:
            cases.append((tuple(signed(field(word, 20 * i, 20), 20) for i in range(3)), origin, voxel_mm, band))

    generator = random.Random(seed)
    edge = [-524288, -524287, -1, 0, 1, 524280, 524287]
    for _ in range(trials):
        voxel_mm = generator.choice([1, 2, 16, 50, 80, 1023, generator.randint(1, 1023)])
        p = tuple(generator.choice(edge + [generator.randint(-524288, 524287)] * 4) for _ in range(3))
        o = tuple(generator.choice([p[i] - generator.randint(-3000, 3000), generator.randint(-524288, 524287)])
                  for i in range(3))
        o = tuple(max(-524288, min(524287, x)) for x in o)
        cases.append((p, o, voxel_mm, generator.choice([0, 1, 128, 384, 511, generator.randint(0, 511)])))
    cases.append(((524280, 0, 0), (0, 0, 0), 16, 384))
    cases.append(((-524288, 5, -7), (0, 0, 0), 16, 511))

    mismatches = 0
    for p, o, voxel_mm, band in cases:
        inv = inverse_voxel_size(voxel_mm)
        record = point_record(p, o, inv, band)
        expected = [(slice_of(block_key(u)), block_key(u), voxel_offset(u), dist) for u, dist in march(p, o, inv, band)]
        rebuilt = expand_record(record) if record is not None else []
        if rebuilt != expected or (record is not None and record >> 100):
            mismatches += 1
    return len(cases), mismatches


# Spread over the hash table

def probe_distances(keys):
    """Probe distance of each key inserted in order into an empty table (None past the probe limit)."""
    table = [None] * TABLE_ENTRIES
    result = []
    for key in keys:
        home = hash_key(key)[1]
        for distance in range(PROBE_LIMIT_ENTRIES):
            if table[(home + distance) % TABLE_ENTRIES] is None:
                table[(home + distance) % TABLE_ENTRIES] = key
                result.append(distance)
                break
        else:
            result.append(None)
    return result


def probe_study(items_keys, slice_function, trials=None, seed=7):
    """Per slice: (blocks, mean and worst probe of the workload), (mean and worst over full compact shards)."""
    workload = [probe_distances([key for key in items_keys if slice_function(key) == s]) for s in range(SLICES)]
    generator = random.Random(seed)
    regions = [[] for _ in range(SLICES)]
    for _ in range(trials or PROBE_TRIALS):
        base = [generator.randint(-4000, 4000) for _ in range(3)]
        size = generator.choice([(8, 4, 4), (4, 8, 4), (4, 4, 8), (6, 6, 4)])
        keys = []
        for bz in range(size[2]):
            for by in range(size[1]):
                for bx in range(size[0]):
                    x, y, z = base[0] + bx, base[1] + by, base[2] + bz
                    keys.append(((z & 0x1FFF) << 26) | ((y & 0x1FFF) << 13) | (x & 0x1FFF))
        for s in range(SLICES):
            regions[s] += [probe_distances([key for key in keys if slice_function(key) == s][:SLOTS])]
    result = []
    for s in range(SLICES):
        distances = workload[s]
        shard = [d for run in regions[s] for d in run]
        over = sum(1 for d in shard if d is None)
        shard = [d for d in shard if d is not None]
        result.append({
            "blocks": len(distances),
            "mean": sum(distances) / len(distances),
            "worst": max(distances),
            "shard_mean": sum(shard) / len(shard),
            "shard_worst": max(shard),
            "shard_over": over,
        })
    return result


# Report

def slice_lines(result):
    measured = result["measured"]
    total = sum(counts.updates for counts in measured)
    lines = ["Slice  Share  Blocks  Cache hits  Table hits  New blocks  Lookup cycles: issue  empty  probe  "
             "same voxel  stale  bank"]
    for s, counts in enumerate(measured):
        cycles = counts.issue + counts.empty + counts.probe + counts.same_voxel + counts.stale + counts.bank
        lines.append(f"{s:5}  {counts.updates / total:.3f}  {result['blocks'][s]:6}  "
                     f"{counts.hits / counts.updates:10.4f}  "
                     f"{counts.table_hits:10}  {counts.new_blocks:10}  "
                     f"{counts.issue / cycles:20.3f}  {counts.empty / cycles:5.3f}  {counts.probe / cycles:5.3f}  "
                     f"{counts.same_voxel / cycles:10.3f}  {counts.stale / cycles:5.3f}  {counts.bank / cycles:4.3f}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--width", type=int, default=64)
    parser.add_argument("--height", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--voxel", type=int, default=VOXEL_MM)
    parser.add_argument("--band", type=int, default=BAND)
    parser.add_argument("--yaw", type=float, default=0.0, help="turn the scene about the vertical axis (degrees)")
    parser.add_argument("--cache", type=int, default=CACHE_ENTRIES, help="block cache entries of the slice as built")
    parser.add_argument("--depths", default="256,512")
    parser.add_argument("--functions", default="parity,hash,mixed")
    args = parser.parse_args(argv)
    began = time.time()
    depths = [int(x) for x in args.depths.split(",")]
    functions = args.functions.split(",")

    packets = room_scene(args.frames, args.width, args.height, seed=args.seed, voxel_mm=args.voxel, band=args.band)
    if args.yaw:
        packets = turned(packets, args.yaw)
    summary = scene_summary(packets)
    print(f"Room scene: {summary['frames']} frames of {args.width} x {args.height} points, voxel {args.voxel} mm, "
          f"band {args.band}, turned {args.yaw:g} degrees; points {summary['points']}, "
          f"steps per slice {summary['steps']}, "
          f"blocks per slice {summary['blocks']}, failures {summary['failures']}")

    print("Slice model on fixed streams (updates per cycle, and the specification's figure):")
    for text, rate, expected in stream_checks():
        print(f"  {text:48} {rate:.3f}  ({expected:.3f})")

    checked, mismatches = check_records(packets)
    print(f"Point records rebuilt against march(): {checked} points, {mismatches} mismatches")

    by_function = {name: arrival_items(packets, SLICE_FUNCTIONS[name]) for name in functions}
    print("Slice functions: " + "; ".join(f"{name} {SLICE_FUNCTION_TEXT[name]}" for name in functions))

    # Calibration on the first design
    print()
    print("First design (windows, stride 77, queue of 4 per lane and slice, exact slice sets, hash slices):")
    first_items = arrival_items(packets, slice_by_hash)
    first_windows = windows(first_items, WINDOW_STRIDE)
    calibration = {}
    for rtl_top in (False, True):
        for as_built in (False, True):
            calibration[(rtl_top, as_built)] = simulate_windows(first_windows, 4, as_built=as_built, rtl_top=rtl_top)
    print("  Top model                                   Plan's slice  As built  As built against the RTL's "
          f"{FIRST_DESIGN_RTL_RATE}")
    for rtl_top, text in ((False, "as the first study modelled it"), (True, "with the router's queue depths")):
        plan, result = calibration[(rtl_top, False)], calibration[(rtl_top, True)]
        print(f"  {text:42}  {plan['rate']:12.0f}  {result['rate']:8.0f}  "
              f"{100.0 * (result['rate'] / FIRST_DESIGN_RTL_RATE - 1):+.1f}%")
    built = calibration[(True, True)]

    # Revised path
    print()
    print(f"Revised path, updates per 1,000 cycles after the first frame (required {REQUIRED_RATE}):")
    print("Function  Ring  Plan's slice  As built  Slices per point  Busiest share  Reads/cycle per macro  "
          "Writes/cycle per macro  Denied reads/cycle  Ring max  Ring full  Slice lead")
    results = {}
    for name in functions:
        items = by_function[name]
        points = [item for item in items if isinstance(item, Point) and item.steps]
        touched = sum(len(item.slices) for item in points) / len(points)
        for depth in depths:
            simple = simulate_ring(items, depth, as_built=False, cache_entries=args.cache)
            result = simulate_ring(items, depth, as_built=True, cache_entries=args.cache)
            results[(name, depth)] = result
            shares = [counts.updates for counts in result["measured"]]
            print(f"{name:8}  {depth:4}  {simple['rate']:12.0f}  {result['rate']:8.0f}  {touched:16.2f}  "
                  f"{max(shares) / sum(shares):13.3f}  "
                  f"{result['reads'][0]:10.3f} {result['reads'][1]:10.3f}  "
                  f"{result['writes'][0]:11.3f} {result['writes'][1]:10.3f}  "
                  f"{result['denied']:18.3f}  {result['occupancy_max']:8}  {result['full_cycles']:9.3f}  "
                  f"{result['lead']:10}")

    chosen = results.get(("parity", 512)) or next(iter(results.values()))
    print(f"Lanes take {chosen['accept_rate']:.3f} packets a cycle of their 0.5 (parity, ring of 512).")
    print()
    print("Per-slice load, parity function, ring of 512, slice as built:")
    for line in slice_lines(chosen):
        print("  " + line)
    print("First design as built, for comparison:")
    for line in slice_lines(built):
        print("  " + line)

    print()
    print(f"Sensitivity of the chosen path (parity, ring of 512, slice as built) to the expander "
          f"(buffer of {RECORD_BUFFER} records, read in {RECORD_READ_CYCLES} cycles):")
    parity_items = by_function.get("parity") or arrival_items(packets, slice_of)
    variants = [
        ("as chosen", {}),
        ("record buffer of 2", {"buffer": 2}),
        ("record buffer of 2, read in 5 cycles", {"buffer": 2, "read_cycles": 5}),
        ("record read in 5 cycles", {"read_cycles": 5}),
        ("one cycle lost after each record", {"gap": 1}),
        ("at most 8 places skipped a cycle", {"scan": 8}),
        ("at most 4 places skipped a cycle", {"scan": 4}),
    ]
    for text, options in variants:
        result = simulate_ring(parity_items, 512, cache_entries=args.cache, **options)
        print(f"  {text:40} {result['rate']:.0f}")

    print()
    print("Probe distance in the slice's table (index bits 8:2 of the spatial hash):")
    keys = []
    seen = set()
    for item in first_items:
        if isinstance(item, Point):
            for _, key, _ in item.steps:
                if key not in seen:
                    seen.add(key)
                    keys.append(key)
    print("  Function  Slice  Workload blocks  Mean  Worst  Full shards: mean  worst  past the limit")
    for name in functions:
        for s, row in enumerate(probe_study(keys, SLICE_FUNCTIONS[name])):
            print(f"  {name:8}  {s:5}  {row['blocks']:15}  {row['mean']:4.2f}  {row['worst']:5}  "
                  f"{row['shard_mean']:17.2f}  {row['shard_worst']:5}  {row['shard_over']:14}")
    print(f"  Full shards: {PROBE_TRIALS} compact boxes of 128 or 144 blocks at random places, "
          f"the first {SLOTS} keys of each slice")

    print()
    print(f"Run time {time.time() - began:.0f} s")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
