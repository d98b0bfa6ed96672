#!/usr/bin/env python3
"""Stimulus and expected results of the tsdf_top testbench, one tests/cases/NAME.hex per run."""

import argparse
import copy
import os
import pickle
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.tsdf_model import (STEP_FENCE, STEP_FRAME, STEP_UPDATE, Tsdf, block_key, config, frame_end,  # noqa: E402
                              frame_start, field, hash_key, inverse_voxel_size, march, point, signed)
from model.tsdf_model import slice_of as slice_key  # noqa: E402
from model.scene import room_scene  # noqa: E402

# paging operations and the OK status, as the interface numbers them
QUERY = 0
READ = 1
EVICT = 2
LOAD = 3
OK = 0
EMPTY = 1
PRESENT = 2
FULL = 3

CASES_DIR = os.path.join(ROOT, "tests", "cases")
GENERATOR = "tests/gen_cases.py"
MAGIC = 0x5453_4446_4243_0001
HEADER_LINES = 32
MEM_LINES = 1 << 18
MAX_REQUESTS = 4096
SLICES = 4
SLOTS = 32
RING_DEPTH = 512

# port modes: kind, percent, longest run
ALWAYS = (0, 100, 1)
NEVER = (3, 0, 1)
PORTS = ("pt", "req", "wr", "ev", "rd")

# run flags
FLAG_WORKLOAD = 1 << 0
FLAG_PAGING_FIGURE = 1 << 1
FLAG_EXPECT_HOLD = 1 << 2
FLAG_ONE_SLICE = 1 << 3
FLAG_EXPECT_DROPS = 1 << 4
FLAG_EXPECT_RESET = 1 << 5

# response compare masks
MASK_FULL = 0
MASK_QUERY = 1
MASK_LOAD_SLOT = 2
MASK_NONE = 3

# Far origin on -x: with voxel coordinates near 0 the rays run along +x and, while |dy| and
# |dz| stay below 256 mm, y and z are inactive, so the eight steps of a point stay in one row.
# FAR_Y does the same along +y, where the eight steps fall in eight rows.
FAR_X = -524288
FAR_Y = FAR_X


def random_mode(percent):
    return (1, percent, 1)


def burst_mode(percent, longest):
    return (2, percent, longest)


def encode_mode(mode):
    kind, percent, longest = mode
    return (kind << 21) | (percent << 13) | min(longest, 0x1FFF)


def encode_gate(gate):
    return (gate.get("p", 0) | (gate.get("q", 0) << 24) | (gate.get("r", 0) << 40) | (gate.get("d", 0) << 56)
            | (gate.get("x", 0) << 72) | (gate.get("delay", 0) << 80))


class Case:
    """Streams of one run: packets, paging requests, LOAD beats and port-mode changes, each behind a gate."""

    def __init__(self, name, seed=1):
        self.name = name
        self.seed = seed
        self.packets = []
        self.requests = []
        self.controls = []
        self.modes = {port: ALWAYS for port in PORTS}
        self.flags = 0
        self.max_cycles = 400000
        self.stall_limit = 20000
        self.rate_floor = 0
        self.read_limit = 0
        self.measured_updates = 0
        self.ring = None
        self.landing_groups = 0
        self.notes = []

    def packet(self, word, reset_cycles=0, **gate):
        self.packets.append({"word": word, "gate": gate, "reset": reset_cycles})
        return len(self.packets) - 1

    def packets_of(self, words, **gate):
        first = None
        for word in words:
            index = self.packet(word, **gate)
            gate = {}
            first = index if first is None else first
        return first

    def request(self, op, s, slot=0, wr=None, unchecked=False, measure=False, rate=None, group=0, exact=False,
                landing=None, landing_group=None, before=None, **gate):
        """One paging request. `landing` is the range of retired counts that its sequence needs, and a group
        passes when one of its requests lands there. `before` is a packet whose steps the request must precede,
        because timing alone orders them; the bench then fails a later landing."""
        if op == LOAD and (wr is None or len(wr) != 65):
            raise ValueError("LOAD needs a key beat and 64 rows")
        if landing is not None and landing_group is None:
            landing_group = self.landing_group()
        self.requests.append({"op": op, "s": s, "slot": slot, "wr": wr, "gate": gate, "unchecked": unchecked,
                              "measure": measure, "rate": rate, "group": group, "wr_gate": {}, "rows_gate": {},
                              "exact": exact, "landing": landing, "landing_group": landing_group,
                              "before": before})
        return len(self.requests) - 1

    def landing_group(self):
        self.landing_groups += 1
        if self.landing_groups > 64:
            raise ValueError("the bench holds 64 landing groups")
        return self.landing_groups - 1

    def control(self, modes, **gate):
        self.controls.append({"modes": modes, "gate": gate})

    def readout(self, **gate):
        """QUERY every slot of every slice, then READ every slot (a free one answers EMPTY)."""
        first = len(self.requests)
        for op in (QUERY, READ):
            for s in range(SLICES):
                for slot in range(SLOTS):
                    self.request(op, s, slot, **gate)
                    gate = {}
        return first


# Expected results

class Holder:
    """A model and the number of packets fed to it; slices that have not diverged share one."""

    def __init__(self, model, fed, exact=False):
        self.model = model
        self.fed = fed
        self.exact = exact

    def feed(self, packets, limit):
        while self.fed < limit:
            self.model.packet(packets[self.fed])
            self.fed += 1


class Branch:
    def __init__(self, number, s, holder):
        self.number = number
        self.s = s
        self.holder = holder


def produced(model, s):
    return model.retired(s) + len(model.pending_steps(s))


def fingerprint(model):
    return pickle.dumps(model, protocol=4)


def branch_state(holder, s, count):
    """What a branch's future depends on in slice s: the slice with the rows of held slots, its events and the
    top's state. Rows of a free slot are never read again, because allocation clears them and LOAD writes all."""
    model = holder.model
    if not holder.exact and model.retired(s) < count:
        model = copy.deepcopy(model)
        model.retire(s, count)
    item = model.slices[s]
    fields = {name: value for name, value in vars(item).items() if name not in ("model", "banks")}
    banks = [rows if item.slots[n] is not None else None for n, rows in enumerate(item.banks)]
    events = [data for owner, data in model.event_list if owner == s]
    top = (model.voxel_mm, model.inv, model.band, model.origin, model.frame, model.sequence)
    return pickle.dumps((holder.fed, holder.exact, fields, banks, events, top), protocol=4)


def merged_outcomes(rows):
    return {(row[1], row[4]) for row in rows}


def changes_map(model, op, s, slot, wr):
    """Whether a request can change the map where it takes effect (EVICT of a held slot, LOAD that may load)."""
    if op == EVICT:
        return model.slot(s, slot)[0]
    if op == LOAD:
        held = [model.slot(s, n) for n in range(SLOTS)]
        present = any(item[0] and item[1] == wr[0] & ((1 << 39) - 1) for item in held)
        return not present and not all(item[0] for item in held)
    return False


class Expectations:
    """Responses for every retired count at which a request can take effect.

    Each slice's map has its own history: a request that changes the map at a count that timing decides
    splits the slice's branch into one branch per distinct outcome, and the bench follows the branch that
    the retired counts of the responses select."""

    def __init__(self, case):
        self.case = case
        self.beats = {}
        self.beat_list = []
        self.expects = {}
        self.expect_list = []
        self.index_list = []
        self.rows = {}
        self.branch_events = {}
        self.branch_count = 0
        self.forks = 0
        self.merges = 0
        self.raced = []
        self.statuses = set()

    def beat(self, data):
        if data not in self.beats:
            self.beats[data] = len(self.beat_list)
            self.beat_list.append(data)
        return self.beats[data]

    def expect(self, op, response):
        status = response[0][2]
        if op == QUERY:
            mask = MASK_QUERY
        elif op == LOAD:
            mask = MASK_LOAD_SLOT if status == OK else MASK_NONE
        else:
            mask = MASK_FULL
        data = tuple(beat[0] for beat in response)
        if any(beat[2] != status for beat in response) or [beat[1] for beat in response][-1] != 1:
            raise ValueError("model response with mixed status or no last beat")
        key = (status, mask, data)
        self.statuses.add((("QUERY", "READ", "EVICT", "LOAD")[op], ("OK", "EMPTY", "PRESENT", "FULL")[status]))
        if key not in self.expects:
            first = len(self.index_list)
            self.index_list.extend(self.beat(word) for word in data)
            self.expects[key] = len(self.expect_list)
            self.expect_list.append((status, len(data), mask, first))
        return self.expects[key]

    def new_branch(self, s, holder):
        branch = Branch(self.branch_count, s, holder)
        self.branch_count += 1
        return branch

    def run(self):
        case = self.case
        packets = [item["word"] for item in case.packets]
        resets = [k for k, item in enumerate(case.packets) if item["reset"]]
        if len(resets) > 1:
            raise ValueError("one reset per run at most")
        segment_start = resets[0] if resets else 0

        # last packet that can be accepted before each response completes
        limit = []
        for j in range(len(case.requests)):
            bound = len(packets)
            for k, item in enumerate(case.packets):
                if item["gate"].get("r", 0) >= j + 1:
                    bound = k
                    break
            if case.requests[j]["before"] is not None:
                bound = min(bound, case.requests[j]["before"])
            limit.append(bound)

        # steps of the segment after the reset, never retired, for fence positions
        production = Tsdf()
        production.reset()
        for word in packets[segment_start:]:
            production.packet(word)
        fences = []
        for s in range(SLICES):
            steps = production.pending_steps(s)
            fences.append([n + 1 for n, step in enumerate(steps) if step >> 58 == STEP_FENCE])
        self.done_expected = len(fences[0])

        start = Tsdf()
        start.reset()
        shared = Holder(start, segment_start)
        self.first_branch = [self.new_branch(s, None).number for s in range(SLICES)] if resets else None
        live = {s: [self.new_branch(s, shared)] for s in range(SLICES)}
        if self.first_branch is None:
            self.first_branch = [live[s][0].number for s in range(SLICES)]
        self.reset_branch = [live[s][0].number for s in range(SLICES)]
        floor = [0] * SLICES
        done_gate = 0
        after_reset = False

        for j, request in enumerate(case.requests):
            after_reset = after_reset or request["gate"].get("x", 0) >= 1
            if request["unchecked"]:
                self.rows[j] = []
                if after_reset:
                    raise ValueError("an unchecked request must come before the reset")
                continue
            if resets and not after_reset:
                raise ValueError(f"request {j} before the reset must be unchecked")

            # requests leave in order, so a FRAME_DONE gate holds for every later request too
            s = request["s"]
            op = request["op"]
            slot = request["slot"]
            wr = request["wr"]
            done_gate = max(done_gate, request["gate"].get("d", 0))
            low = floor[s]
            if done_gate:
                low = max(low, fences[s][done_gate - 1])
            floor[s] = low
            rows = []
            next_live = []
            for branch in live[s]:
                holder = branch.holder
                holder.feed(packets, limit[j])
                model = holder.model
                high = produced(model, s)
                # a branch that stands at the exact count of an earlier request starts from there
                start = max(low, model.retired(s)) if holder.exact else low
                if start > high:
                    raise ValueError(f"request {j}: lowest count {start} above the highest {high}")
                if model.retired(s) > start:
                    raise ValueError(f"request {j}: slice {s} of branch {branch.number} already at "
                                     f"{model.retired(s)}, above the lowest count {start}; gate it later")
                if start == high:
                    model.retire(s, start)
                    response = model.page(op, s, slot, wr)
                    rows.append([branch.number, branch.number, start, start, self.expect(op, response)])
                    next_live.append(branch)
                    continue
                walker = copy.deepcopy(model)
                classes = {}
                for count in range(start, high + 1):
                    walker.retire(s, count)
                    if not changes_map(walker, op, s, slot, wr):
                        response = walker.page(op, s, slot, wr)
                        key = (self.expect(op, response), None)
                        if key not in classes:
                            classes[key] = branch
                    else:
                        fork = copy.deepcopy(walker)
                        self.forks += 1
                        response = fork.page(op, s, slot, wr)
                        if not request["exact"]:
                            fork.retire(s, high)
                        key = (self.expect(op, response), fingerprint(fork))
                        if key not in classes:
                            classes[key] = self.new_branch(s, Holder(fork, holder.fed, request["exact"]))
                    rows.append([branch.number, classes[key].number, count, count, key[0]])
                for outcome in classes.values():
                    if outcome not in next_live:
                        next_live.append(outcome)
            # branches that reach one state follow one history from here
            if len(next_live) > 1:
                survivor = {}
                kept = []
                for branch in next_live:
                    state = branch_state(branch.holder, s, high)
                    if state in survivor:
                        for row in rows:
                            if row[1] == branch.number:
                                row[1] = survivor[state].number
                    else:
                        survivor[state] = branch
                        kept.append(branch)
                self.merges += len(next_live) - len(kept)
                next_live = kept
            live[s] = next_live
            if high > low:
                self.raced.append((j, low, high, len(merged_outcomes(rows)), len(next_live)))
            if len(next_live) > 64:
                raise ValueError(f"request {j}: {len(next_live)} branches in slice {s}; narrow the race")

            # merge runs of counts with one outcome
            merged = []
            for row in rows:
                if merged and merged[-1][0] == row[0] and merged[-1][1] == row[1] and merged[-1][4] == row[4] \
                        and merged[-1][3] + 1 == row[2]:
                    merged[-1][3] = row[3]
                else:
                    merged.append(row)
            self.rows[j] = merged

        # events of each branch at the end: its own slice's FAIL events, and the FRAME_DONE list
        self.live = live
        finished = {}
        for s in range(SLICES):
            for branch in live[s]:
                holder = branch.holder
                if id(holder) not in finished:
                    holder.feed(packets, len(packets))
                    holder.model.retire_all()
                    finished[id(holder)] = holder.model.events()
                events = finished[id(holder)]
                self.branch_events[branch.number] = [data for owner, data in events if owner == s]
                self.dones = [data for owner, data in events if owner is None]
        return self


# Encoding

def write_case(case, expectations, folder=CASES_DIR):
    lines = [0] * HEADER_LINES
    sections = {}

    def section(name, values):
        sections[name] = (len(lines), len(values))
        lines.extend(values)

    section("packets", [item["word"] | (encode_gate(item["gate"]) << 128) | ((1 << 224) if item["reset"] else 0)
                        | (item["reset"] << 232) for item in case.packets])

    requests = []
    rows = []
    for j, request in enumerate(case.requests):
        own = expectations.rows[j]
        word = request["op"] | (request["s"] << 2) | (request["slot"] << 4)
        word |= (int(request["unchecked"]) << 9) | (int(request["measure"]) << 10)
        if request["rate"] is not None:
            word |= (1 << (11 + request["rate"])) | (request["group"] << 13)
        if request["landing"] is not None:
            low, high = request["landing"]
            if not 0 <= low <= high < (1 << 32):
                raise ValueError(f"request {j}: landing range {low} to {high}")
            word |= (1 << 16) | (request["landing_group"] << 17) | (low << 96) | (high << 224)
        word |= (len(rows) << 32) | (len(own) << 64) | (encode_gate(request["gate"]) << 128)
        requests.append(word)
        for branch_in, branch_out, low, high, expect in own:
            rows.append(branch_in | (branch_out << 12) | (low << 24) | (high << 56) | (expect << 88))
    section("requests", requests)

    writes = []
    for j, request in enumerate(case.requests):
        if request["op"] != LOAD:
            continue
        for n, data in enumerate(request["wr"]):
            gate = request["wr_gate"] if n == 0 else request["rows_gate"] if n == 1 else {}
            writes.append(data | (encode_gate(gate) << 128) | (int(n == 64) << 225) | (j << 232))
    section("writes", writes)

    controls = []
    for item in case.controls:
        word = 0
        for p, port in enumerate(PORTS):
            if port in item["modes"]:
                word |= (encode_mode(item["modes"][port]) << (24 * p)) | (1 << (120 + p))
        controls.append(word | (encode_gate(item["gate"]) << 128))
    section("controls", controls)
    section("rows", rows)
    section("expects", [status | ((count - 1) << 2) | (mask << 9) | (first << 32)
                        for status, count, mask, first in expectations.expect_list])
    indices = expectations.index_list
    section("indices", [sum(indices[i + k] << (32 * k) for k in range(8) if i + k < len(indices))
                        for i in range(0, len(indices), 8)])
    sections["indices"] = (sections["indices"][0], len(indices))
    section("beats", expectations.beat_list)

    branches = [0] * expectations.branch_count
    events = []
    for number, items in sorted(expectations.branch_events.items()):
        branches[number] = len(events) | (len(items) << 32)
        events.extend(items)
    section("branches", branches)
    section("events", events)
    section("dones", expectations.dones)

    order = ["packets", "requests", "writes", "controls", "rows", "expects", "indices", "beats", "branches",
             "events", "dones"]
    lines[0] = MAGIC
    for n, name in enumerate(order):
        base, count = sections[name]
        lines[1 + n] = (base << 32) | count
    lines[12] = case.flags
    lines[13] = case.max_cycles | (case.stall_limit << 32)
    lines[14] = case.measured_updates
    lines[15] = sum(encode_mode(case.modes[port]) << (24 * p) for p, port in enumerate(PORTS))
    lines[16] = case.seed
    lines[17] = expectations.done_expected
    lines[18] = sum(number << (16 * s) for s, number in enumerate(expectations.first_branch))
    lines[19] = sum(number << (16 * s) for s, number in enumerate(expectations.reset_branch))
    lines[20] = case.rate_floor
    lines[21] = case.read_limit
    if case.ring is not None:
        ring = case.ring
        lines[22] = ring["marker"] | (ring["low"] << 32) | (ring["high"] << 64) | (ring["run"] << 96)
    if len(lines) > MEM_LINES:
        raise ValueError(f"{case.name}: {len(lines)} lines, the bench holds {MEM_LINES}")
    if len(case.requests) > MAX_REQUESTS:
        raise ValueError(f"{case.name}: {len(case.requests)} requests, the bench holds {MAX_REQUESTS}")

    path = os.path.join(folder, case.name + ".hex")
    with open(path, "w") as out:
        out.write(f"// {GENERATOR} {case.name}\n")
        for value in lines:
            out.write(f"{value:x}\n")
    return path, len(lines)


# Stimulus helpers

def key_of(kx, ky, kz):
    return ((kz & 0x1FFF) << 26) | ((ky & 0x1FFF) << 13) | (kx & 0x1FFF)


def slice_of(kx, ky, kz):
    return hash_key(key_of(kx, ky, kz))[0]


def index_of(kx, ky, kz):
    return hash_key(key_of(kx, ky, kz))[1]


class RayGrid:
    """Points whose eight steps fill one bank word: voxel size 4 mm, sensor far out on -x."""

    VOXEL = 4

    def __init__(self, y0=0, z0=0):
        self.y0 = y0
        self.z0 = z0

    def origin(self, frame):
        return frame_start(FAR_X, self.y0, self.z0, frame)

    def config(self, band=384, cap=63):
        return config(self.VOXEL, band, cap)

    def point(self, block, row, ox=4, fraction=0):
        """Point at offset ox of row (oy, oz) of a block; fraction 0..3 moves it by quarter voxels."""
        kx, ky, kz = block
        oy, oz = row % 8, row // 8
        vx, vy, vz = 8 * kx + ox, 8 * ky + oy, 8 * kz + oz
        y = 4 * vy + 2
        z = 4 * vz + 2
        if abs(y - self.y0) >= 256 or abs(z - self.z0) >= 256 or vx < 0:
            raise ValueError(f"block {block} row {row} is off the ray grid")
        return point(4 * vx + fraction, y, z)

    def blocks(self, s, count, used=(), index=None, kx_range=range(1, 40)):
        """Blocks of slice s within the grid's y and z reach, optionally all with one table index."""
        found = []
        taken = set(used)
        for kz in range(self.z0 // 32 - 8, self.z0 // 32 + 8):
            for ky in range(self.y0 // 32 - 8, self.y0 // 32 + 8):
                for kx in kx_range:
                    block = (kx, ky, kz)
                    key = key_of(*block)
                    if block in taken or hash_key(key)[0] != s:
                        continue
                    if index is not None and hash_key(key)[1] != index:
                        continue
                    try:
                        self.point(block, 0)
                        self.point(block, 63)
                    except ValueError:
                        continue
                    found.append(block)
                    taken.add(block)
                    if len(found) == count:
                        return found
        raise ValueError(f"only {len(found)} blocks found for slice {s}")


class ColumnGrid:
    """Points whose eight steps fill eight words of one block, one voxel of each: voxel size 4 mm, sensor far
    out on -y, so the ray runs along +y through rows oy 0 to 7 of one oz and one x lane. The blocks of RayGrid
    with kx from 1 to 7 and ky from 0 to 7 lie on both grids."""

    VOXEL = 4

    def origin(self, frame):
        return frame_start(0, FAR_Y, 0, frame)

    def point(self, block, oz, ox=3, fraction=0):
        kx, ky, kz = block
        vx, vy, vz = 8 * kx + ox, 8 * ky + 4, 8 * kz + oz
        x = 4 * vx + 2
        z = 4 * vz + 2
        if abs(x) >= 256 or abs(z) >= 256 or vy < 0:
            raise ValueError(f"block {block} is off the column grid")
        return point(x, 4 * vy + fraction, z)


def step_counts(packets, s):
    """Steps of slice s produced by the first k packets, for k = 0 to len(packets)."""
    model = Tsdf()
    model.reset()
    counts = [0]
    for word in packets:
        model.packet(word)
        counts.append(len(model.pending_steps(s)))
    return counts


def words(case):
    return [item["word"] for item in case.packets]


# Hazards of the slice pipeline as the specification describes it: four open words replaced least recently
# used, every update leaves its word dirty, a FENCE writes the dirty words back, row (oy, oz) is in bank
# (oy + 3 oz) mod 8.
OPEN_WORDS = 4
HAZARDS = ("A B A", "same voxel 1 apart", "same voxel 2 apart", "two words of one block", "evicted 1 ahead",
           "evicted 2 ahead", "evicted 3 ahead", "write-back meets read", "two blocks share a bank")


def pipeline_hazards(steps):
    counts = dict.fromkeys(HAZARDS, 0)
    open_words = []
    dirty = set()
    evicted_at = {}
    recent = [None, None]
    for n, step in enumerate(steps):
        kind = step >> 58
        if kind != STEP_UPDATE:
            if kind == STEP_FENCE:
                dirty.clear()
            recent = [recent[1], None]
            continue
        key = (step >> 19) & ((1 << 39) - 1)
        offset = (step >> 10) & 0x1FF
        word = (key, offset >> 3)
        bank = row_bank(offset >> 3)
        here = {"key": key, "word": word, "voxel": (key, offset), "bank": bank}
        one, two = recent[1], recent[0]
        if one and one["voxel"] == here["voxel"]:
            counts["same voxel 1 apart"] += 1
        if two and two["voxel"] == here["voxel"]:
            counts["same voxel 2 apart"] += 1
        if one and two and two["word"] == word != one["word"]:
            counts["A B A"] += 1
        if one and one["key"] == key and one["word"] != word:
            counts["two words of one block"] += 1
        if one and one["key"] != key and one["bank"] == bank:
            counts["two blocks share a bank"] += 1
        if word in open_words:
            open_words.remove(word)
        else:
            if word in evicted_at and 1 <= n - evicted_at[word] <= 3:
                counts[f"evicted {n - evicted_at[word]} ahead"] += 1
            if len(open_words) == OPEN_WORDS:
                victim = open_words.pop(0)
                evicted_at[victim] = n
                if victim in dirty and row_bank(victim[1]) == bank:
                    counts["write-back meets read"] += 1
                dirty.discard(victim)
        open_words.append(word)
        dirty.add(word)
        recent = [one, here]
    return counts


def row_bank(row):
    return ((row & 7) + 3 * (row >> 3)) % 8


def bank_rows(bank):
    """The eight rows of a block that lie in one bank."""
    return [8 * oz + (bank - 3 * oz) % 8 for oz in range(8)]


def word_trace(steps):
    """Each step of a slice stream as the open words take it, from an unknown start: its word and bank, whether
    the word is open, and for a miss the word that it replaces and how many steps ago that word was last used.
    The replaced word is known once four distinct words have been used, because the four most recent are always
    open."""
    recent = []
    last_use = {}
    trace = []
    for n, step in enumerate(steps):
        if step >> 58 != STEP_UPDATE:
            trace.append(None)
            continue
        key = (step >> 19) & ((1 << 39) - 1)
        offset = (step >> 10) & 0x1FF
        word = (key, offset >> 3)
        item = {"word": word, "voxel": (key, offset), "bank": row_bank(offset >> 3), "hit": word in recent,
                "victim": None, "age": None}
        if not item["hit"] and len(recent) == OPEN_WORDS:
            item["victim"] = recent[-1]
            item["age"] = n - last_use[recent[-1]]
        if item["hit"]:
            recent.remove(word)
        recent.insert(0, word)
        del recent[OPEN_WORDS:]
        last_use[word] = n
        trace.append(item)
    return trace


def stalled(trace, n):
    """Whether step n waits at lookup when the steps ahead of it issued in successive cycles: the same voxel one
    or two steps ahead, its word replaced by one of the three steps ahead, or the word replaced by the step three
    ahead written back to its bank in that cycle."""
    item = trace[n]
    ahead = [trace[n - k] if n - k >= 0 else None for k in (1, 2, 3)]
    if any(other and other["voxel"] == item["voxel"] for other in ahead[:2]):
        return True
    if item["hit"]:
        return False
    if any(other and other["victim"] == item["word"] for other in ahead):
        return True
    return bool(ahead[2] and ahead[2]["victim"] is not None and row_bank(ahead[2]["victim"][1]) == item["bank"])


class Diagonal:
    """A point whose steps in one slice fall in two blocks at opposite corners of a 2 x 2 x 2 group, with 32 mm
    voxels, so that march order decides which new block comes first. A copy moved by two blocks along every
    axis keeps the slices and the walk."""

    VOXEL = 32

    def __init__(self, point_mm, origin_mm, s, first):
        self.point_mm = point_mm
        self.origin_mm = origin_mm
        self.s = s
        self.first = first

    def moved(self, copy_number, s):
        shift = [25600 + 512 * ((copy_number >> (2 * axis)) & 3) for axis in range(3)]
        flip = self.s ^ s
        # one block along x flips slice bit 0, along y bit 1, along z both
        if flip == 1:
            shift[0] += 256
        elif flip == 2:
            shift[1] += 256
        elif flip == 3:
            shift[2] += 256
        place = tuple(p + d for p, d in zip(self.point_mm, shift))
        origin = tuple(o + d for o, d in zip(self.origin_mm, shift))
        return place, origin

    def splits(self, mine, spatial):
        """Whether the block first in march order comes later in the other order that the walk is chosen for."""
        other = mine[::-1] if self.first == "reverse" else spatial
        return len(set(mine)) == 2 and other[0] != mine[0]

    def keys(self, copy_number, s):
        """Keys of the point's steps in slice s, in march order, and the walk's own order of blocks."""
        place, origin = self.moved(copy_number, s)
        steps = march(place, origin, inverse_voxel_size(self.VOXEL), 384)
        keys = [block_key(voxel) for voxel, _ in steps]
        mine = [key for key in keys if slice_key(key) == s]
        spatial = [keys[n] for n in (4, 3, 2, 1, 0, 5, 6, 7) if slice_key(keys[n]) == s]
        return mine, spatial, keys


# Two walks found by a search over points near a block corner: in the first the block that comes first in march
# order comes last in reverse order, in the second it comes last along the ray from the sensor.
DIAGONALS = {
    "reverse": Diagonal((2038, 2060, 2039), (-716, 82, 3554), 3, "reverse"),
    "spatial": Diagonal((2058, 2040, 2056), (-899, 4896, -905), 2, "spatial"),
}


def plain_model(packets):
    model = Tsdf()
    model.reset()
    for word in packets:
        model.packet(word)
    model.retire_all()
    return model


def fail_events(model):
    return [data for s, data in model.events() if s is not None]


def require(condition, message):
    if not condition:
        raise ValueError(message)


def unknown_packet(kind):
    return (kind << 124) | 0x0123_4567_89AB_CDEF


# Runs

def case_workload():
    case = Case("workload", seed=11)
    packets = room_scene(3, 64, 48, seed=1)
    case.packets_of(packets)
    case.readout(d=3, delay=20)
    case.flags = FLAG_WORKLOAD

    # updates of frames 2 and 3, measured from the first FRAME_DONE
    model = Tsdf()
    model.reset()
    for word in packets:
        model.packet(word)
    for s in range(SLICES):
        steps = model.pending_steps(s)
        first_fence = next(n for n, step in enumerate(steps) if step >> 58 == STEP_FENCE)
        model.retire(s, first_fence + 1)
    first = sum(model.updates_applied(s) for s in range(SLICES))
    model.retire_all()
    case.measured_updates = sum(model.updates_applied(s) for s in range(SLICES)) - first
    require(not fail_events(model), "workload overflows a shard")
    case.notes.append(f"{sum(1 for w in packets if w >> 124 == 1)} points, {case.measured_updates} updates measured")
    return case


def case_paging_idle():
    case = Case("paging_idle", seed=12)
    packets = room_scene(1, 24, 18, seed=3)
    case.packets_of(packets)
    model = plain_model(packets)
    first = None
    for s in range(SLICES):
        slot = next(n for n in range(SLOTS) if model.slot(s, n)[0])
        gate = {"d": 1, "delay": 100} if s == 0 else {"r": first + s, "delay": 40}
        j = case.request(READ, s, slot, measure=True, **gate)
        first = j if first is None else first

    # Mid-frame, with no FENCE since the last updates: once a slice has been idle for a while, a READ
    # of the block it wrote last must still return its first row within 12 cycles
    grid = RayGrid()
    blocks = [grid.blocks(s, 1)[0] for s in range(SLICES)]
    words = [grid.config(), grid.origin(2)]
    for block in blocks:
        for row in range(6):
            words.append(grid.point(block, 9 * row % 64, fraction=row % 4))
    words.append(grid.config())
    case.packet(words[0], r=first + 4)
    case.packets_of(words[1:])
    settled = len(case.packets)
    model = plain_model(packets + words)
    second = None
    for s, block in enumerate(blocks):
        slot = next(n for n in range(SLOTS) if model.slot(s, n)[0] and model.slot(s, n)[1] == key_of(*block))
        gate = {"p": settled, "delay": 1000} if s == 0 else {"r": second + s, "delay": 40}
        j = case.request(READ, s, slot, measure=True, **gate)
        second = j if second is None else second
    case.packet(frame_end(2), r=second + 4)
    case.readout(d=2, delay=20)
    case.flags = FLAG_PAGING_FIGURE
    case.read_limit = 12
    return case


def case_rays():
    case = Case("rays", seed=13)
    case.modes["ev"] = random_mode(70)
    case.modes["rd"] = random_mode(60)
    grid = RayGrid()
    blocks = []
    for s in range(SLICES):
        blocks += grid.blocks(s, 2, used=blocks)
    hot = blocks[0]
    hot_rows = (5, 13)

    # x-aligned rays, all eight steps in one word
    words = [grid.config(), grid.origin(1)]
    for block in blocks:
        for row in range(8):
            words.append(grid.point(block, 9 * row % 64, fraction=row % 4))
    words.append(grid.config())

    # weights to the cap
    for n in range(140):
        words.append(grid.point(hot, hot_rows[n % 2], fraction=n % 4))
    words.append(frame_end(1))
    case.packets_of(words)
    hot_slot = plain_model(words).slot(slice_of(*hot), 0)
    require(hot_slot[1] == key_of(*hot), "hot block is not in slot 0")
    j = case.request(READ, slice_of(*hot), 0, d=1)

    # the cap lowered, then raised, each in its own frame with the block read in between
    phases = [(20, 20, 2), (63, 100, 3)]
    for cap, count, frame in phases:
        words = [grid.config(cap=cap), grid.origin(frame)]
        for n in range(count):
            words.append(grid.point(hot, hot_rows[n % 2], fraction=(n + frame) % 4))
        words.append(frame_end(frame))
        case.packet(words[0], r=j + 1)
        case.packets_of(words[1:])
        j = case.request(READ, slice_of(*hot), 0, d=frame)

    # same voxel in successive steps, rays crossing into the next block
    generator = random.Random(5)
    edge = blocks[2]
    words = [grid.config(), grid.origin(4)]
    words.append(grid.point(edge, 20, ox=4))
    words.append(grid.point(edge, 20, ox=7))
    words.append(grid.point((edge[0] + 1, edge[1], edge[2]), 20, ox=1))
    for n in range(60):
        words.append(grid.point(edge, 20, ox=generator.randrange(8), fraction=generator.randrange(4)))

    # FRAME_END numbers are carried as given, even when they differ from the FRAME_START
    words.append(frame_end(44))

    # general rays from a near origin, blocks entered back to back, voxel size and band changed mid-stream
    def patch(count, spread, distance, seed):
        local = random.Random(seed)
        return [point(distance + local.randint(-40, 40), local.randint(-spread, spread),
                      local.randint(-spread, spread)) for _ in range(count)]

    words.append(config(20, 300, 63))
    words.append(frame_start(0, 0, 0, 5))
    words += patch(60, 260, 1500, 21)
    words.append(unknown_packet(0))
    words += patch(40, 260, 1500, 22)
    words.append(config(33, 200, 50))
    words += patch(60, 300, 1400, 23)
    words.append(unknown_packet(9))
    words += patch(256, 300, 1400, 24)
    words += patch(30, 300, 1400, 25)

    # rays whose dominant axis points toward -x, -y and -z
    for axis in range(3):
        local = random.Random(26 + axis)
        for _ in range(20):
            position = [local.randint(-300, 300) for _ in range(3)]
            position[axis] = local.randint(-1440, -1360)
            words.append(point(*position))
    words.append(config(0, 511, 63))
    words += [point(900 + n % 5, 3 * (n % 7), 2 * (n % 3)) for n in range(12)]

    # a point at the sensor makes no steps
    words.append(point(0, 0, 0))
    words.append(frame_end(5))
    case.packet(words[0], r=j + 1)
    case.packets_of(words[1:])
    case.readout(d=5, delay=20)

    model = plain_model([item["word"] for item in case.packets])
    require(not fail_events(model), "rays run drops steps")
    weights = {(model.block(slice_of(*hot), 0)[row] >> (16 * ox)) & 0x3F for row in hot_rows for ox in range(8)}
    require(weights == {63}, "hot voxels do not end at the cap")
    blocks_used = [sum(model.slot(s, n)[0] for n in range(SLOTS)) for s in range(SLICES)]
    case.notes.append(f"blocks per slice {blocks_used}")
    return case


def probe_set(grid, s, count):
    """Blocks of slice s that share one table index, from the lowest index that has enough."""
    best = None
    for index in range(128):
        try:
            found = grid.blocks(s, count, index=index)
        except ValueError:
            continue
        best = (index, found)
        break
    require(best is not None, "no table index with enough blocks")
    return best


def case_overflow():
    case = Case("overflow", seed=14)
    grid = RayGrid()
    index, chain = probe_set(grid, 0, 14)
    others = [probe_set(grid, s, 14)[1] for s in (2, 3)]
    words = [grid.config(), grid.origin(1)]

    # eight keys fill the probe run of one index, the rest fail with PROBE_LIMIT
    for block in chain[:8]:
        words.append(grid.point(block, 3))
    words.append(grid.point(chain[8], 3))
    words.append(grid.point(chain[9], 3))
    words.append(grid.point(chain[8], 4))
    for block in chain[10:14]:
        words.append(grid.point(block, 3))
    words.append(grid.point(chain[8], 5))
    words.append(grid.point(chain[9], 5))
    for other in others:
        for block in other[:8]:
            words.append(grid.point(block, 3))
    words.append(frame_end(1))

    # a full shard in slice 1, then NO_SLOT
    full = grid.blocks(1, 32 + 38)
    words.append(grid.origin(2))
    for n, block in enumerate(full[:32]):
        words.append(grid.point(block, n % 64))
    for block in full[32:38]:
        words.append(grid.point(block, 0))
    words.append(grid.point(full[32], 1))
    words.append(grid.point(chain[8], 6))
    words.append(frame_end(2))

    # back-to-back frames full of failures while ev_ready is held low
    frame_end_index = {}
    for frame in range(3, 9):
        words.append(grid.origin(frame))
        for n in range(12):
            words.append(grid.point(full[38 + (n + 3 * frame) % 30], n))
            words.append(grid.point(full[(frame * 5 + n) % 32], (frame + n) % 64))
            if n % 2 == 0:
                words.append(grid.point(chain[8 + (n // 2 + frame) % 6], n))
            else:
                for other in others:
                    words.append(grid.point(other[8 + (n // 2 + frame) % 6], n))
        words.append(frame_end(frame))
        frame_end_index[frame] = len(words) - 1
    case.packets_of(words)
    case.control({"ev": NEVER}, d=2)
    # ev_ready rises only once the slices, which run ahead of the held FRAME_END, have reached their failures
    case.control({"ev": ALWAYS}, p=frame_end_index[7], delay=3000)

    # a LOAD in every slice that finds no slot or no insertion position, then one that finds its key
    gate = {"d": 8, "delay": 20}
    for s, missing, present in ((0, chain[12], chain[0]), (1, full[40], full[0]), (2, others[0][12], others[0][0]),
                                (3, others[1][12], others[1][0])):
        case.request(LOAD, s, 0, wr=[key_of(*missing)] + load_rows(70 + s), **gate)
        case.request(LOAD, s, 0, wr=[key_of(*present)] + load_rows(80 + s))
        gate = {}
    case.readout(r=len(case.requests), d=8, delay=20)
    case.flags = FLAG_EXPECT_HOLD | FLAG_EXPECT_DROPS

    model = plain_model(words)
    fails = fail_events(model)
    reasons = {(data >> 59) & 1 for data in fails}
    probe_keys = {data & ((1 << 39) - 1) for data in fails if (data >> 59) & 1 and (data >> 43) & 0xFFFF == 1}
    require(reasons == {0, 1}, "overflow run misses a failure reason")
    require(len(probe_keys) >= 2, "overflow run misses two failing keys of one index")
    case.notes.append(f"table index {index}, {len(fails)} FAIL events without drops")
    return case


class Traffic:
    """Rays over resident blocks, with a CONFIG in line every few points."""

    def __init__(self, grid, blocks, seed):
        self.grid = grid
        self.blocks = blocks
        self.random = random.Random(seed)

    def points(self, count, weights=None, every=40):
        words = []
        for n in range(count):
            block = self.random.choices(self.blocks, weights)[0]
            words.append(self.grid.point(block, self.random.randrange(64), ox=self.random.choice((4, 4, 4, 3, 5)),
                                         fraction=self.random.randrange(4)))
            if n % every == every - 1:
                words.append(self.grid.config())
        return words


def case_paging_traffic():
    case = Case("paging_traffic", seed=15)
    case.modes["rd"] = random_mode(70)
    grid = RayGrid()
    blocks = []
    for s in range(SLICES):
        blocks += grid.blocks(s, 3, used=blocks)
    traffic = Traffic(grid, blocks, 31)
    words = [grid.config(), grid.origin(1)]
    for block in blocks:
        for row in range(0, 64, 4):
            words.append(grid.point(block, row))
    words.append(frame_end(1))
    case.packets_of(words)
    model = plain_model(words)
    slot_of = {}
    for s in range(SLICES):
        for slot in range(SLOTS):
            allocated, key, _, _ = model.slot(s, slot)
            if allocated:
                slot_of[key] = (s, slot)

    def slot_for(block):
        return slot_of[key_of(*block)]

    def frame(number, requests, ev_low=False):
        start = len(case.packets)
        case.packet(grid.origin(number))
        body = traffic.points(180)
        gate_at = 120
        if ev_low:
            case.control({"ev": NEVER}, d=number - 1)
        for op, block in requests:
            s, slot = slot_for(block)
            case.request(op, s, slot, d=number - 1, p=start + 60)
        last = len(case.requests)
        for n, word in enumerate(body):
            if n == gate_at:
                case.packet(word, r=last)
            else:
                case.packet(word)
        case.packet(frame_end(number))
        if ev_low:
            case.control({"ev": ALWAYS}, r=last, delay=150)

    frame(2, [(READ, blocks[0]), (QUERY, blocks[4])])
    frame(3, [(READ, blocks[7]), (READ, blocks[10]), (QUERY, blocks[1])], ev_low=True)

    # EVICT with no step in flight, then steps to the evicted key allocate it afresh
    s, slot = slot_for(blocks[5])
    j = case.request(EVICT, s, slot, d=3, delay=30)
    case.packet(grid.origin(4), r=j + 1)
    case.packets_of(traffic.points(120, weights=[4 if b == blocks[5] else 1 for b in blocks]))
    case.packet(frame_end(4))
    case.request(QUERY, s, slot, d=4, delay=10)
    frame(5, [(READ, blocks[5]), (READ, blocks[2])])

    # slot 0 of every slice holds a block with rows far into the readout, and its key is cached
    held = [blocks[3 * s] for s in range(SLICES)]
    model = plain_model([item["word"] for item in case.packets])
    require(all(model.slot(s, 0)[1] == key_of(*held[s]) for s in range(SLICES)), "slot 0 holds another block")
    resident = {model.slot(s, n)[1] for s in range(SLICES) for n in range(SLOTS) if model.slot(s, n)[0]}
    newcomers = [next(block for block in grid.blocks(s, 40, used=blocks) if key_of(*block) not in resident)
                 for s in range(SLICES)]

    # Two QUERYs of slot 1 leave slot 1 in both entries of each slice's request queue. Each EVICT below
    # then reaches an idle slice and takes effect at once, and the finished QUERY stands at the head.
    first = len(case.requests)
    for n in range(2):
        for s in range(SLICES):
            case.request(QUERY, s, 1, **({"d": 5, "delay": 20} if n == 0 and s == 0 else {}))
    case.packet(grid.origin(6), r=first + 2 * SLICES)
    for row in (22, 38, 54):
        for s in range(SLICES):
            case.packet(grid.point(held[s], row, fraction=row % 4))
    case.packet(frame_end(6))

    # EVICT of slot 0 with pg_rd_ held off, so a new block takes the slot while its rows are still to be read
    case.control({"rd": NEVER}, d=6)
    for s in range(SLICES):
        case.request(EVICT, s, 0, **({"d": 6, "delay": 20} if s == 0 else {}))
    last = len(case.requests) - 1
    case.packet(grid.origin(7), q=last + 1, delay=60)
    for s in range(SLICES):
        case.packet(grid.point(newcomers[s], 60))
    case.packet(grid.config())
    case.control({"rd": random_mode(70)}, q=last + 1, delay=400)

    # the evicted keys come back once the readouts are done and must be allocated afresh
    for s in range(SLICES):
        case.packet(grid.point(held[s], 46, fraction=1), **({"r": last + 1} if s == 0 else {}))
    case.packet(frame_end(7))
    case.readout(d=7, delay=20)
    return case


class Tracker:
    """The model of a case as it is built, with requests applied where their gates put them. It serves only
    requests that the gates place at one count: after a FRAME_DONE, with later packets held until they are
    answered."""

    def __init__(self, case, model=None):
        self.case = case
        if model is None:
            self.model = Tsdf()
            self.model.reset()
            self.fed = 0
        else:
            self.model = model
            self.fed = len(case.packets)
        self.status = None

    def settle(self):
        while self.fed < len(self.case.packets):
            self.model.packet(self.case.packets[self.fed]["word"])
            self.fed += 1
        self.model.retire_all()
        return self.model

    def request(self, op, s, slot=0, wr=None, **options):
        self.settle()
        self.status = self.model.page(op, s, slot, wr)[0][2]
        return self.case.request(op, s, slot, wr=wr, **options)

    def apply(self, op, s, slot, wr=None, at=None):
        """A request made elsewhere, applied at retired count `at` of slice s."""
        while self.fed < len(self.case.packets):
            self.model.packet(self.case.packets[self.fed]["word"])
            self.fed += 1
        self.model.retire(s, at)
        self.status = self.model.page(op, s, slot, wr)[0][2]
        self.model.retire_all()


def load_rows(seed):
    local = random.Random(seed)
    rows = []
    for _ in range(64):
        word = 0
        for ox in range(8):
            weight = local.randrange(64)
            distance = local.randrange(-384, 385) & 0x3FF if weight else 0
            word |= ((distance << 6) | weight) << (16 * ox)
        rows.append(word)
    return rows


def case_evict_load():
    case = Case("evict_load", seed=16)
    case.modes["rd"] = random_mode(80)
    grid = RayGrid()
    shard = grid.blocks(2, 40)
    own = grid.blocks(3, 8)
    words = [grid.config(), grid.origin(1)]
    for n, block in enumerate(shard[:32]):
        words.append(grid.point(block, n))
    for block in own[:2]:
        words.append(grid.point(block, 7))
    words.append(frame_end(1))
    case.packets_of(words)
    model = plain_model(words)
    slot_of = {model.slot(2, n)[1]: n for n in range(SLOTS)}
    target = shard[6]
    target_slot = slot_of[key_of(*target)]

    # EVICT of a full shard racing steps for its key and for new keys, ev_ready held low
    start = len(case.packets)
    case.packet(grid.origin(2))
    case.control({"ev": NEVER}, d=1)
    j = case.request(EVICT, 2, target_slot, d=1, p=start + 4)
    body = []
    newcomers = {3: 32, 6: 33, 12: 34, 15: 35, 20: 32}
    for n in range(24):
        if n in (1, 9, 21):
            body.append(grid.point(target, (5 * n) % 64, fraction=n % 4))
        elif n in newcomers:
            body.append(grid.point(shard[newcomers[n]], n % 64))
        else:
            body.append(grid.point(shard[(n * 7) % 32], n % 64))
        if n % 6 == 5:
            body.append(grid.config())
    for n, word in enumerate(body):
        case.packet(word, **({"r": j + 1} if n == 18 else {}))
    case.packet(frame_end(2))
    case.control({"ev": ALWAYS}, r=j + 1, delay=200)

    # LOAD into the full shard, then EVICT with no step in flight: new blocks must find the freed slot
    second = shard[11]
    case.request(LOAD, 2, 0, wr=[key_of(*shard[36])] + load_rows(5), d=2, delay=20)
    case.request(EVICT, 2, slot_of[key_of(*second)])
    case.request(QUERY, 2, slot_of[key_of(*second)])
    case.request(READ, 2, slot_of[key_of(*second)])
    case.request(QUERY, 0, 0)
    case.request(READ, 0, 3)
    case.request(EVICT, 0, 5)
    key_loaded = key_of(*own[3])
    case.request(LOAD, 3, 0, wr=[key_loaded] + load_rows(3))
    case.request(LOAD, 3, 9, wr=[key_loaded] + load_rows(4))
    case.request(READ, 3, 2)
    case.packet(grid.origin(3), r=len(case.requests))
    case.packets_of([grid.point(shard[37], n) for n in range(3)] + [grid.point(second, 9)]
                    + [grid.point(own[3], n, fraction=n % 4) for n in range(0, 64, 3)])
    case.packet(frame_end(3))

    # LOAD racing steps for its own key, with the key beat held back
    racing = own[4]
    start = len(case.packets)
    case.packet(grid.origin(4))
    j = case.request(LOAD, 3, 0, wr=[key_of(*racing)] + load_rows(6), d=3, p=start + 3)
    case.requests[j]["wr_gate"] = {"delay": 40}
    body = []
    for n in range(20):
        body.append(grid.point(racing if n % 4 == 1 else own[n % 2], (3 * n) % 64, fraction=n % 4))
        if n % 5 == 4:
            body.append(grid.config())
    for n, word in enumerate(body):
        case.packet(word, **({"r": j + 1} if n == 16 else {}))
    case.packet(frame_end(4))

    # LOAD in every slice: a new key, the same key again (PRESENT or FULL, rows discarded), another key
    fresh = [grid.blocks(s, 3, used=shard + own) for s in range(SLICES)]
    for s in range(SLICES):
        for n, block in enumerate((fresh[s][0], fresh[s][0], fresh[s][1])):
            gate = {"d": 4, "delay": 20} if s == 0 and n == 0 else {}
            case.request(LOAD, s, 0, wr=[key_of(*block)] + load_rows(20 + 3 * s + n), **gate)
    last_load = len(case.requests) - 1

    case.readout(r=last_load + 1, d=4, delay=20)
    frame, done = model_counterexamples(case, frame=5, done=4)
    frame, done = slot_sequences(case, 3, frame, done)
    case.readout(r=len(case.requests), d=done, delay=20)
    return case


def model_counterexamples(case, frame, done):
    """Sequences that the protocol models found, each in frames of its own on an idle slice. Where timing decides
    the count at which a request lands, a sweep of copies with growing delays is sent, and the bench requires
    one copy to land at the counts that the sequence needs. The shadow models apply each request there."""
    grid = RayGrid()
    models = settled_models(case)
    shadow = {s: Tracker(case, settled_model(models, s)) for s in (0, 1)}
    resident = {item["wr"][0] for item in case.requests if item["wr"]}
    resident |= slice_keys(case, 0) | slice_keys(case, 1)
    pool = {s: [block for block in grid.blocks(s, 80) if key_of(*block) not in resident] for s in (0, 1)}

    def fresh(s):
        return pool[s].pop(0)

    def lowest_free(s):
        model = shadow[s].settle()
        return next(n for n in range(SLOTS) if not model.slot(s, n)[0])

    def slot_of_key(s, key):
        model = shadow[s].settle()
        return next((n for n in range(SLOTS) if model.slot(s, n)[0] and model.slot(s, n)[1] == key), None)

    def begin_frame():
        return case.packet(grid.origin(frame), d=done, r=len(case.requests))

    def end_frame(**gate):
        nonlocal frame, done
        case.packet(frame_end(frame), **gate)
        frame += 1
        done += 1

    def free_slots(s):
        model = shadow[s].settle()
        return [n for n in range(SLOTS) if not model.slot(s, n)[0]]

    def cleanup(s, slots):
        """EVICT of every slot that a copy can have taken, whatever count its request landed at, so that
        every outcome leaves the same map and the branches merge again."""
        for slot in slots:
            shadow[s].request(EVICT, s, slot, d=done, delay=20)

    def sweep(s, op, blocks, delays, landing, gap=0, slot_block=None):
        """Per delay, one frame with a point in each block, the later ones `gap` cycles after the first, and
        the request `delay` cycles after the first point, then EVICTs that free the blocks' slots again."""
        group = case.landing_group()
        for delay in delays:
            spare = free_slots(s)[:len(set(blocks))]
            if slot_block is None:
                slot = lowest_free(s)
            else:
                slot = slot_of_key(s, key_of(*slot_block))
            begin_frame()
            first = case.packet(grid.point(blocks[0], 0))
            for n, block in enumerate(blocks[1:], start=1):
                case.packet(grid.point(block, n), p=first + 1, delay=gap)
            counts = step_counts(words(case), s)
            low, high = counts[first] + landing[0], counts[first] + landing[1]
            j = case.request(op, s, slot, d=done, p=first + 1, delay=delay, landing=(low, high),
                             landing_group=group)
            shadow[s].apply(op, s, slot, at=low)
            end_frame(r=j + 1)
            cleanup(s, spare)

    case.control({"rd": ALWAYS, "ev": ALWAYS}, r=len(case.requests))

    # 1. A step to a new block, EVICT of its slot, and the next step to the key allocates it afresh
    block = fresh(1)
    sweep(1, EVICT, [block], range(24, 60, 6), (1, 7))

    # 2. A READ right behind the first step to a new block
    sweep(1, READ, [fresh(1)], range(24, 60, 6), (1, 1))

    # 5. A READ between the last step to row 0 and the first to row 1 of one block, while the word of row 0 is
    # still open: the second point comes after a gap shorter than the idle write-back
    block = fresh(1)
    sweep(1, READ, [block, block], range(46, 60, 2), (8, 8), gap=30)

    # 13. A READ right behind the last step to its slot, with no further step to it
    sweep(1, READ, [fresh(1)], range(46, 58, 2), (8, 8))

    # 3. A LOAD whose rows are held until a step to its key waits at lookup, and whose status pg_rd_ready then
    # holds. A second LOAD lands behind that step, since its key beat follows the first LOAD's rows, and its
    # rows go only once the first status has left.
    loaded = fresh(1)
    start = begin_frame()
    counts = step_counts(words(case), 1)
    first = shadow[1].request(LOAD, 1, 0, wr=[key_of(*loaded)] + load_rows(40), d=done, p=start + 1, delay=50,
                              exact=True, before=start + 1, landing=(counts[start + 1], counts[start + 1]))
    case.control({"rd": NEVER}, q=first + 1)
    waiting = case.packet(grid.point(loaded, 5), q=first + 1, delay=100)
    counts = step_counts(words(case), 1)
    case.requests[first]["rows_gate"] = {"p": waiting + 1, "delay": 150}
    second = case.request(LOAD, 1, 0, wr=[key_of(*fresh(1))] + load_rows(41), p=waiting + 1, delay=60,
                          landing=(counts[waiting] + 1, counts[waiting + 1]))
    shadow[1].apply(LOAD, 1, 0, case.requests[second]["wr"], at=counts[waiting + 1])
    case.requests[second]["rows_gate"] = {"r": first + 1, "delay": 20}
    case.control({"rd": ALWAYS}, p=waiting + 1, delay=500)
    end_frame(r=second + 1)
    require(shadow[1].status == OK, "the second LOAD of case 3 finds no slot")

    # 7. EVICT of slot 0 with its readout held by pg_rd_ready, and at once a LOAD that needs that slot
    case.control({"rd": NEVER}, d=done, r=len(case.requests))
    evict = shadow[0].request(EVICT, 0, 0, d=done, r=len(case.requests), delay=20)
    shadow[0].request(LOAD, 0, 0, wr=[key_of(*fresh(0))] + load_rows(43))
    require(shadow[0].status == OK and shadow[0].model.slot(0, 0)[0], "the LOAD does not take the slot read out")
    case.control({"rd": ALWAYS}, q=evict + 1, delay=500)
    shadow[0].request(READ, 0, 0)

    # 4. EVICT of a loaded slot while that LOAD's rows are still held back
    slot = lowest_free(0)
    j = shadow[0].request(LOAD, 0, 0, wr=[key_of(*fresh(0))] + load_rows(44), r=len(case.requests))
    shadow[0].request(EVICT, 0, slot)
    case.requests[j]["rows_gate"] = {"q": j + 2, "delay": 30}
    shadow[0].request(QUERY, 0, slot)

    # 15. A LOAD, a frame end, a step to the loaded key, EVICT right behind its last step, then a new key that
    # takes the slot
    group = case.landing_group()
    for delay in range(40, 54, 2):
        spare = free_slots(0)[:2]
        loaded = fresh(0)
        j = shadow[0].request(LOAD, 0, 0, wr=[key_of(*loaded)] + load_rows(42), r=len(case.requests))
        slot = slot_of_key(0, key_of(*loaded))
        case.packet(grid.origin(frame), r=j + 1)
        end_frame()
        follower = fresh(0)
        begin_frame()
        first = case.packet(grid.point(loaded, 9))
        case.packet(grid.point(follower, 9), p=first + 1, delay=24)
        counts = step_counts(words(case), 0)
        j = case.request(EVICT, 0, slot, d=done, p=first + 1, delay=delay, landing_group=group,
                         landing=(counts[first + 1], counts[first + 1]))
        shadow[0].apply(EVICT, 0, slot, at=counts[first + 1])
        end_frame(r=j + 1)
        require(slot_of_key(0, key_of(*follower)) == slot, "the new key of case 15 does not take the freed slot")
        cleanup(0, spare)
    return frame, done


def settled_models(case):
    """Every branch's model once every packet so far has retired, by slice."""
    expectations = Expectations(case).run()
    return {s: [branch.holder.model for branch in expectations.live[s]] for s in range(SLICES)}


def settled_model(models, s):
    """The model of slice s, where all of its branches agree on the slots and the table."""
    found = {}
    for model in models[s]:
        item = model.slices[s]
        layout = (tuple(None if entry is None else entry["key"] for entry in item.slots), tuple(item.table))
        found[layout] = model
    require(len(found) == 1, f"slice {s}: the slot layout depends on the branch")
    return copy.deepcopy(found.popitem()[1])


def slice_keys(case, s):
    """Every key that a step or a LOAD of the case has brought to slice s."""
    model = Tsdf()
    model.reset()
    for item in case.packets:
        model.packet(item["word"])
    keys = {(step >> 19) & ((1 << 39) - 1) for step in model.pending_steps(s) if step >> 58 == 0}
    keys |= {item["wr"][0] for item in case.requests if item["wr"] and item["s"] == s}
    return keys


def slot_sequences(case, s, frame, done):
    """Directed sequences in one slice with no other traffic, each checked by its responses and the readout."""
    grid = RayGrid()
    models = settled_models(case)
    model = settled_model(models, s)
    item = model.slices[s]
    known = slice_keys(case, s)
    pool = [block for block in grid.blocks(s, 2000) if key_of(*block) not in known]

    def take(index=None):
        block = next(block for block in pool if index is None or index_of(*block) == index)
        pool.remove(block)
        return block

    def page(op, slot, wr=None, **gate):
        j = case.request(op, s, slot, wr=wr, **gate)
        return j, model.page(op, s, slot, wr)[0][2]

    def feed(words, **gate):
        case.packets_of(words, **gate)
        for word in words:
            model.packet(word)
        model.retire_all()

    def at_home(slot):
        key = item.slots[slot]["key"]
        index = hash_key(key)[1]
        return item.table[index] == (key, slot) and item.table[(index + 1) % 128] is None

    # The stale slot holds a block at its home entry with an empty entry behind it, and two held slots
    # lie below it
    held = [n for n in range(SLOTS) if item.slots[n] is not None]
    stale_slot = max(n for n in held if at_home(n) and sum(1 for m in held if m < n) >= 2)
    loaded_slot, waiting_slot = [n for n in held if n < stale_slot][:2]
    home = item.slots[stale_slot]["index"]

    # A free slot keeps the table position of its last block. A LOAD of a new key with the same home index,
    # and the high bits of every key axis set, takes that entry and the lower freed slot. A second EVICT of
    # the free stale slot must leave the entry alone, so the key is then PRESENT.
    twin = next(key_of(-kx, -ky, -kz) for kx in range(1, 200) for ky in range(1, 20) for kz in range(1, 20)
                if hash_key(key_of(-kx, -ky, -kz)) == (s, home) and key_of(-kx, -ky, -kz) not in known)
    page(EVICT, loaded_slot, r=len(case.requests), d=done, delay=20)
    page(EVICT, stale_slot)
    _, status = page(LOAD, 0, wr=[twin] + load_rows(60))
    require(status == OK and item.slots[loaded_slot]["key"] == twin, "the twin key is not loaded into its slot")
    require(item.table[home] == (twin, loaded_slot), "the twin key does not take the stale entry")
    page(EVICT, stale_slot)
    _, status = page(LOAD, 0, wr=[twin] + load_rows(61))
    require(status == PRESENT, "the twin key is not found again")

    # A step to another key of that home index while the lowest free slot is still read out, so the
    # allocation waits with its insertion position one entry past the home index
    case.control({"rd": NEVER}, r=len(case.requests))
    j, _ = page(EVICT, waiting_slot, r=len(case.requests), delay=20)
    deferred = take(home)
    require(item.lookup(key_of(*deferred)) == (None, (home + 1) % 128), "the deferred key stops at its home")
    feed([grid.origin(frame), grid.point(deferred, 12), frame_end(frame)], q=j + 1, r=j, delay=30)
    require(item.slots[waiting_slot]["key"] == key_of(*deferred), "the deferred key takes another slot")
    case.control({"rd": ALWAYS}, q=j + 1, delay=400)
    frame += 1
    done += 1
    _, status = page(LOAD, 0, wr=[twin] + load_rows(62), r=j + 1, d=done)
    require(status == PRESENT, "the twin key is lost after the deferred allocation")

    # EVICT of the free stale slot with pg_rd_ held off. A READ of another slice heads the response order
    # and two QUERY beats take the slice's two return credits, so the EMPTY beat cannot leave. A step that
    # allocates the slot must still pass, because the frame has to end before pg_rd_ opens.
    require(item.free_slot() == stale_slot, "the stale slot is not the lowest free slot")
    head = next((n, slot) for n in range(SLICES) if n != s for slot in range(SLOTS)
                if all(other.slices[n].slots[slot] is not None for other in models[n]))
    case.control({"rd": NEVER}, r=len(case.requests), d=done)
    first = case.request(READ, head[0], head[1], r=len(case.requests), d=done, delay=20)
    page(QUERY, loaded_slot)
    page(QUERY, waiting_slot)
    j, status = page(EVICT, stale_slot)
    require(status == EMPTY, "the stale slot is not free")
    feed([grid.origin(frame), grid.point(take(), 30), frame_end(frame)], q=j + 1, r=first, delay=30)
    case.control({"rd": ALWAYS}, d=done + 1)
    frame += 1
    done += 1

    # A block updated in four rows, evicted, and a new block in the same slot updated in the same rows
    rows = (8, 17, 26, 35)
    evicted = take()
    feed([grid.origin(frame)] + [grid.point(evicted, row) for row in rows] + [frame_end(frame)],
         r=len(case.requests), d=done)
    slot = next(n for n in range(SLOTS) if item.slots[n] and item.slots[n]["key"] == key_of(*evicted))
    j, _ = page(EVICT, slot, d=done + 1, delay=20)
    follower = take()
    feed([grid.origin(frame + 1)] + [grid.point(follower, row, fraction=1) for row in rows]
         + [frame_end(frame + 1)], r=j + 1)
    require(item.slots[slot]["key"] == key_of(*follower), "the new block does not take the evicted slot")
    page(READ, slot, d=done + 2, delay=20)
    frame += 2
    done += 2

    # A probe run of one home index with a tombstone ahead of an empty entry: five keys, the second
    # evicted, then new keys of that index. The first must take the tombstone and the fifth must find the
    # run full, with LOAD and with a step alike.
    home = next(index for index in range(128) if all(item.table[(index + i) % 128] is None for i in range(10)))
    run = [take(home) for _ in range(10)]
    for n, block in enumerate(run[:5]):
        gate = {"r": len(case.requests), "d": done, "delay": 20} if n == 0 else {}
        _, status = page(LOAD, 0, wr=[key_of(*block)] + load_rows(110 + n), **gate)
        require(status == OK, "a key of the probe run is not loaded")
    def slot_of(block):
        return item.table[item.lookup(key_of(*block))[0]][1]

    page(EVICT, slot_of(run[1]))
    require(item.table[(home + 1) % 128] == "tombstone", "the probe run has no tombstone at its second entry")
    _, status = page(LOAD, 0, wr=[key_of(*run[5])] + load_rows(115))
    require(status == OK and item.table[(home + 1) % 128][0] == key_of(*run[5]), "the tombstone is not taken")
    for n, block in enumerate(run[6:9]):
        _, status = page(LOAD, 0, wr=[key_of(*block)] + load_rows(116 + n))
    _, status = page(LOAD, 0, wr=[key_of(*run[9])] + load_rows(119))
    require(status == FULL, "the full probe run takes another key")
    feed([grid.origin(frame), grid.point(run[9], 7), frame_end(frame)], r=len(case.requests))
    frame += 1
    done += 1
    fails = [data for owner, data in model.events() if owner == s and data & ((1 << 39) - 1) == key_of(*run[9])]
    require(len(fails) == 1 and (fails[0] >> 59) & 1, "the step to the full probe run is not dropped by the limit")
    for n, block in enumerate(run[:1] + run[2:9]):
        page(EVICT, slot_of(block), **({"d": done, "delay": 20} if n == 0 else {}))

    # Sixteen new blocks cleared while the loaded block is read out, so that clears meet row reads in
    # every bank. The slots they take first hold loaded rows, so a clear that misses a row shows.
    stale = []
    for n in range(16):
        gate = {"r": len(case.requests), "d": done, "delay": 20} if n == 0 else {}
        _, status = page(LOAD, 0, wr=[key_of(*take())] + load_rows(90 + n), **gate)
        require(status == OK, "a LOAD that should fill a free slot is answered otherwise")
        stale.append(item.slots.index(next(entry for entry in item.slots if entry
                                           and entry["key"] == case.requests[-1]["wr"][0])))
    for slot in stale:
        page(EVICT, slot)

    # twice, with the blocks offered at two offsets from the readout
    for offset in (5, 9):
        j, _ = page(READ, loaded_slot, **({} if offset == 5 else {"r": len(case.requests), "d": done, "delay": 20}))
        cleared = []
        while len(cleared) < 16:
            block = take()
            index = index_of(*block)
            if item.table[index] is None and all(index_of(*taken) != index for taken in cleared):
                cleared.append(block)
        feed([grid.origin(frame)] + [grid.point(block, (5 * n + 4) % 64) for n, block in enumerate(cleared)]
             + [frame_end(frame)], q=j + 1, r=j, delay=offset)
        require(all(item.lookup(key_of(*block))[0] is not None for block in cleared), "a new block finds no slot")
        require({slot_of(block) for block in cleared} == set(stale), "the new blocks do not take the freed slots")
        frame += 1
        done += 1
        if offset == 5:
            for n, block in enumerate(cleared):
                page(EVICT, slot_of(block), **({"d": done, "delay": 20} if n == 0 else {}))

    # An allocation that waits for a readout, with empty entries after the one where its search stopped: the
    # key must be inserted there, where a later lookup stops, and be found again afterwards
    second = next(index for index in range(128) if all(item.table[(index + i) % 128] is None for i in range(3))
                  and all(item.table[(index + i) % 128] in (None, "tombstone") for i in range(3, 8)))
    chain = [take(second) for _ in range(3)]
    for n, block in enumerate(chain[:2]):
        gate = {"r": len(case.requests), "d": done, "delay": 20} if n == 0 else {}
        page(LOAD, 0, wr=[key_of(*block)] + load_rows(120 + n), **gate)
    lowest_held = min(n for n in range(SLOTS) if item.slots[n] is not None)
    require(lowest_held < item.free_slot(), "no held slot lies below the lowest free one")
    case.control({"rd": NEVER}, r=len(case.requests))
    j, _ = page(EVICT, lowest_held)
    require(item.lookup(key_of(*chain[2])) == (None, (second + 2) % 128), "the waiting key does not stop at its "
            "third entry")
    feed([grid.origin(frame), grid.point(chain[2], 21), frame_end(frame)], q=j + 1, r=j, delay=30)
    require(item.slots[lowest_held]["key"] == key_of(*chain[2]), "the waiting key takes another slot")
    case.control({"rd": ALWAYS}, q=j + 1, delay=400)
    frame += 1
    done += 1
    for n, block in enumerate(chain):
        _, status = page(LOAD, 0, wr=[key_of(*block)] + load_rows(125 + n), **({"r": j + 1, "d": done}
                                                                               if n == 0 else {}))
        require(status == PRESENT, "a key of the waiting allocation's run is lost")
    feed([grid.origin(frame), grid.point(chain[2], 22), frame_end(frame)], r=len(case.requests))
    frame += 1
    done += 1
    for n, block in enumerate(chain):
        page(EVICT, slot_of(block), **({"d": done, "delay": 20} if n == 0 else {}))
    return frame, done


def slice_steps(case, s):
    """Every step that the packets of the case so far send to slice s, in order."""
    model = Tsdf()
    model.reset()
    for word in words(case):
        model.packet(word)
    return model.pending_steps(s)


def model_cases(case, track, frame, done):
    """The four cases that the update pipeline model found, in slice 0, each in frames of its own."""
    s = 0
    rows = RayGrid()
    columns = ColumnGrid()
    known = slice_keys(case, s)
    pool = [block for block in rows.blocks(s, 200, kx_range=range(1, 8))
            if block[1] >= 0 and key_of(*block) not in known]

    def take():
        return pool.pop(0)

    def slot_of(block):
        return held_slot(track.settle(), s, key_of(*block))

    def span(first, last):
        """Steps of slice s made by packets first to last, and the count before the first of them."""
        counts = step_counts(words(case), s)
        return slice_steps(case, s)[counts[first]:counts[last + 1]], counts[first]

    # Resident blocks for the replacement stream, the FENCE, the LOAD stream, and the two words that stand
    # behind the clean words of the EVICT sequence
    stream_block, fence_block, load_block, keeper = take(), take(), take(), take()
    case.packet(rows.config(), d=done, r=len(case.requests))
    case.packets_of([rows.origin(frame)]
                    + [rows.point(block, 0) for block in (keeper, stream_block, fence_block, load_block)]
                    + [frame_end(frame)])
    frame += 1
    done += 1

    # (A) Column points, each a step into eight words in turn. Every miss replaces the word used four steps
    # before, whose update is then in U2, so that update lands in an entry that already holds the new tag.
    first = case.packet(columns.origin(frame), d=done)
    for n in range(6):
        case.packet(columns.point(stream_block, 5, ox=n, fraction=n % 4))
    last = case.packet(frame_end(frame))
    steps, _ = span(first, last)
    trace = word_trace(steps)
    replaced = [n for n in range(4, len(trace))
                if all(trace[n - k] for k in range(5)) and trace[n]["age"] == 4
                and not any(stalled(trace, n - k) for k in range(4))]
    require(len(replaced) >= 40, f"replacement stream: {len(replaced)} replacements behind an update in U2")
    case.notes.append(f"{len(replaced)} replacements behind an update in U2")
    frame += 1
    done += 1
    track.request(READ, s, slot_of(stream_block), d=done, delay=20)

    # (C) A column point right before FRAME_END, so the FENCE passes its last four updates while their words
    # are still clean, and they stay dirty. The next frame starts with a new block, whose allocation holds the
    # lookup stage while the READ of the column's slot waits behind it. The new block's first step replaces one
    # of the column's words, and its other 63 steps hit that word, so no idle flush or replacement writes back
    # the other three before the readout reaches their rows, which lie in the first two row groups.
    group = case.landing_group()
    fence_slot = slot_of(fence_block)
    for copy, delay in enumerate((42, 48, 54)):
        newcomer = take()
        first = case.packet(columns.origin(frame), d=done, r=len(case.requests))
        column = case.packet(columns.point(fence_block, copy % 2, ox=2, fraction=copy % 4))
        case.packet(frame_end(frame))
        case.packet(rows.origin(frame + 1))
        for n in range(8):
            case.packet(rows.point(newcomer, 9, fraction=n % 4))
        steps, base = span(first, len(case.packets) - 1)
        trace = word_trace(steps)
        fence = next((n for n, step in enumerate(steps) if step >> 58 == STEP_FENCE), 0)
        require(fence >= 8, "FENCE sequence: no FENCE behind the column")
        last_words = [item["word"] for item in trace[fence - 4:fence]]
        require(all(trace[fence - 8:fence]) and len(set(item["word"] for item in trace[fence - 8:fence])) == 8,
                "FENCE sequence: the column's steps are not eight new words in a row")
        require(not any(stalled(trace, n) for n in range(fence - 3, fence)), "FENCE sequence: a column step stalls")

        # READ while one of those words is still open and untouched since the FENCE
        open_until = fence + 1
        while open_until < len(trace):
            item = trace[open_until]
            if item and (item["word"] in last_words or item["victim"] == last_words[-1]):
                break
            open_until += 1
        low, high = base + fence + 1, base + min(open_until, fence + 2 + 8)
        require(high - low >= 9, "FENCE sequence: the column's words are replaced too soon")
        j = case.request(READ, s, fence_slot, p=column + 1, delay=delay, landing=(low, high), landing_group=group)
        case.packet(frame_end(frame + 1), r=j + 1)
        frame += 2
        done += 2
        track.request(EVICT, s, slot_of(newcomer), d=done, delay=20)

    # (B) Two words of a new block, then two of the kept block, all clean after the FENCE and the idle gap. In
    # the next frame the first column step, to another new block, replaces the first clean word while an EVICT
    # of that block waits behind the allocation. The readout starts once that victim has passed U1, two cycles
    # after the EVICT, which is the cycle in which the second column step replaces the second clean word.
    group = case.landing_group()
    for copy, delay in enumerate((30, 34, 38, 42)):
        spacer, evicted, column_block = take(), take(), take()
        first = case.packet(rows.origin(frame), d=done, r=len(case.requests))
        case.packet(rows.point(spacer, 33))
        clean = (12, 44)
        for row in clean:
            case.packet(rows.point(evicted, row, fraction=copy % 4))
        for row in (20, 52):
            case.packet(rows.point(keeper, row, fraction=copy % 4))
        case.packet(frame_end(frame))
        done += 1
        spacer_slot, evicted_slot = slot_of(spacer), slot_of(evicted)
        require(spacer_slot < evicted_slot, "EVICT sequence: the spacer does not lie below the evicted block")
        j = track.request(EVICT, s, spacer_slot, d=done, delay=20)
        case.packet(columns.origin(frame + 1), r=j + 1, delay=20)
        column = case.packet(columns.point(column_block, 3, ox=4, fraction=copy % 4))
        steps, base = span(first, column)
        trace = word_trace(steps)
        begin = next(n for n, step in enumerate(steps) if step >> 58 == STEP_FRAME and n > 0)
        first_step, second_step = trace[begin + 1], trace[begin + 2]
        evicted_words = {(key_of(*evicted), row) for row in clean}
        require(not first_step["hit"] and first_step["victim"] == (key_of(*evicted), clean[0])
                and not second_step["hit"] and second_step["victim"] == (key_of(*evicted), clean[1]),
                "EVICT sequence: the column steps do not replace the two clean words in turn")
        require(all(item is None or item["word"] not in evicted_words for item in trace[begin:]),
                "EVICT sequence: a step updates the evicted block after the FENCE")
        landing = base + begin + 2
        j = case.request(EVICT, s, evicted_slot, p=column + 1, delay=delay, landing=(landing, landing),
                         landing_group=group)
        track.apply(EVICT, s, evicted_slot, at=landing)
        case.packet(frame_end(frame + 1), r=j + 1)
        frame += 2
        done += 1
        require(slot_of(column_block) == spacer_slot,
                "EVICT sequence: the column block does not take the spacer's slot")

        # the column block's rows show whether the second step's entry survived the readout's start
        track.request(EVICT, s, spacer_slot, d=done, delay=20)

    # (D) A LOAD into a free slot, its rows held until a column stream runs through a resident block, every
    # step a miss and the eight banks in turn, so some steps meet a LOAD row in their bank. The QUERY behind
    # the LOAD takes effect only once every row is written, and its count shows that steps were still retiring.
    loaded = take()
    counts = step_counts(words(case), s)
    start = counts[len(case.packets)]
    rows_data = [key_of(*loaded)] + load_rows(130)
    load = case.request(LOAD, s, 0, wr=rows_data, d=done, delay=20, landing=(start, start),
                        before=len(case.packets))
    track.apply(LOAD, s, 0, rows_data, at=start)
    require(track.status == OK, "LOAD sequence: the LOAD finds no free slot")
    first = case.packet(columns.origin(frame), q=load + 1, r=load, delay=40)
    for n in range(40):
        case.packet(columns.point(load_block, 6, ox=n % 8, fraction=n % 4))
    steps, base = span(first, len(case.packets) - 1)
    trace = word_trace(steps)
    updates = [n for n, item in enumerate(trace) if item]
    require(all(not trace[n]["hit"] and not stalled(trace, n) for n in updates[4:]),
            "LOAD sequence: a column step hits an open word or stalls")
    require(all(len({trace[n]["bank"] for n in updates[k:k + 8]}) == 8 for k in range(len(updates) - 8)),
            "LOAD sequence: eight steps in a row miss a bank")
    case.requests[load]["rows_gate"] = {"p": first + 6}
    query = case.request(QUERY, s, slot_of(load_block), landing=(base + updates[24], base + updates[-24]))
    case.packet(frame_end(frame), r=query + 1)
    frame += 1
    done += 1
    load_slot = held_slot(track.settle(), s, key_of(*loaded))
    track.request(READ, s, load_slot, d=done, delay=20)
    track.request(READ, s, slot_of(load_block))
    return frame, done


def origin_of(word):
    """Origin in mm of a FRAME_START."""
    return tuple(signed(field(word, 20 * axis, 20), 20) for axis in range(3))


def held_slot(model, s, key):
    return next(n for n in range(SLOTS) if model.slot(s, n)[0] and model.slot(s, n)[1] == key)


def case_order():
    case = Case("order", seed=21)
    done = 0
    track = Tracker(case)

    # Points at the edges of the coordinate range: the voxel wraps at 16 bits on the dominant axis and on
    # another, the Q16.8 position wraps at 24 bits with the voxel size 0 read as 1 mm, and band 0
    edge = 524287
    corner = [config(16, 384, 63), frame_start(0, 0, 0, 1)]
    for axis in range(3):
        for far in (edge - 7, -edge - 1):
            place = [3 + axis, 5 - axis, 2 * axis + 1]
            place[axis] = far
            corner.append(point(*place))
    corner += [point(edge, edge - 7, 40), point(-edge - 1, 900, -edge), point(edge - 300, -edge, edge - 3)]

    # the walk toward the sensor wraps too, from an origin at the low end of the range
    for axis in range(3):
        origin = [0, 0, 0]
        origin[axis] = -edge - 1
        place = [3, 1, 2]
        place[axis] = -edge + 7
        corner += [frame_start(*origin, 1), point(*place)]
    corner += [config(0, 384, 63), point(100000, 2000, -3000), point(-70000, 40000, 123456),
               point(40000, -edge, 7), config(16, 0, 63), point(50000, 1000, 1000), point(edge, 0, 0)]
    corner.append(frame_end(1))
    case.packets_of(corner)
    done += 1
    model = track.settle()
    require(not fail_events(model), "the edge points overflow a shard")

    # Their blocks are compared in the EVICT responses, which leave the shards empty again
    held = [(s, n) for n in range(SLOTS) for s in range(SLICES) if model.slot(s, n)[0]]
    for s, n in held:
        track.request(EVICT, s, n, **({"d": done, "delay": 20} if (s, n) == held[0] else {}))

    # CONFIG and FRAME_START between two points of one raster row, alone, back to back and in both orders
    scene = room_scene(1, 64, 6, seed=4)
    start, points = scene[1], scene[2:-1]
    ox, oy, oz = origin_of(start)
    inserted = {
        1: [config(81, 300, 40)],
        2: [frame_start(ox + 40, oy - 30, oz + 20, 3), config(80, 384, 63)],
        3: [config(79, 320, 50), frame_start(ox, oy, oz, 4)],
        4: [unknown_packet(7), config(80, 384, 20)],
        5: [config(80, 384, 63), frame_start(ox - 25, oy + 15, oz, 5), config(82, 384, 63), config(80, 384, 63)],
    }
    words_in = [scene[0], frame_start(ox, oy, oz, 2)]
    for row in range(6):
        column = 17 + 5 * row
        for n in range(64):
            words_in.append(points[64 * row + n])
            if n == column and row in inserted:
                words_in += inserted[row]
    words_in.append(frame_end(5))
    case.packet(words_in[0], d=done, r=len(case.requests))
    case.packets_of(words_in[1:])
    done += 1
    require(not fail_events(track.settle()), "the raster rows overflow a shard")

    # Pipeline sequences in slice 2, all blocks resident and cached, so that successive steps meet in
    # successive cycles. F is a point with its eight steps in one word, F7 one that starts at the word's last
    # voxel, and S, D and T points with one, two and three steps at the start of the word (the rest in the
    # block to the west, in another slice).
    grid = RayGrid()
    block, other = grid.blocks(2, 2, kx_range=range(20, 38))

    def ray(target, row, ox, n=0):
        return grid.point(target, row, ox=ox, fraction=n % 4)

    full, last, one, two, three = 4, 7, -3, -2, -1
    stream = []
    for n in range(4):
        stream += [ray(block, 12, full, n), ray(block, 20, one, n), ray(block, 12, full, n + 1)]
    for n in range(4):
        stream += [ray(block, 30, full, n), ray(block, 30, last, n)]
    for n in range(6):
        stream += [ray(block, 40, full, n), ray(block, 41, full, n)]
    for n in range(3):
        for tail in (one, two, three):
            stream += [ray(block, row, full, n) for row in (1, 2, 3, 4)]
            stream += [ray(block, 5, tail, n), ray(block, 1, full, n + 1)]
    shared = bank_rows(5)
    for n in range(3):
        for m, row in enumerate(shared):
            stream.append(ray((block, other)[m % 2], row, full, n + m))
    frame_words = [grid.config(), grid.origin(7)] + stream + [frame_end(7)]
    case.packet(frame_words[0], d=done)
    case.packets_of(frame_words[1:])
    done += 1
    probe = Tsdf()
    probe.reset()
    for word in frame_words:
        probe.packet(word)
    hazards = pipeline_hazards(probe.pending_steps(2))
    for name, count in hazards.items():
        require(count >= 3, f"pipeline stream: {name} only {count} times")
    case.notes.append("pipeline stream " + ", ".join(f"{name} {count}" for name, count in hazards.items()))

    # A READ of another slot between two steps to one word: 960 steps to one word, all to an open word
    other_slot = held_slot(track.settle(), 2, key_of(*other))
    case.packet(grid.origin(8), d=done)
    body = [ray(block, 50, full, n) for n in range(120)]
    begin = case.packets_of(body)
    counts = step_counts(words(case), 2)
    j = case.request(READ, 2, other_slot, d=done, p=begin + 40, delay=60,
                     landing=(counts[begin] + 1, counts[begin + len(body)] - 1))
    case.packet(frame_end(8), r=j + 1)
    done += 1
    frame, done = model_cases(case, track, 9, done)

    # T2. Two free slots below the lowest free one: the block that comes first in march order takes the lower.
    t2 = 0
    copies = {"reverse": 0, "spatial": 32}
    for name in ("reverse", "spatial"):
        geometry = DIAGONALS[name]
        model = track.settle()
        held = [n for n in range(SLOTS) if model.slot(t2, n)[0]]
        require(len(held) >= 4, "slice 0 holds too few blocks to free two")
        low_slot, high_slot = held[1], held[3]
        track.request(EVICT, t2, low_slot, d=done, delay=20)
        j = track.request(EVICT, t2, high_slot)
        place, origin = geometry.moved(copies[name], t2)
        mine, spatial, _ = geometry.keys(copies[name], t2)
        require(geometry.splits(mine, spatial), f"{name} walk: the block first in march order is also first "
                f"in {name} order")
        case.packet(config(Diagonal.VOXEL, 384, 63), r=j + 1)
        case.packets_of([frame_start(*origin, frame), point(*place), frame_end(frame)])
        copies[name] += 1
        model = track.settle()
        second = next(key for key in mine if key != mine[0])
        require(model.slot(t2, low_slot)[1] == mine[0] and model.slot(t2, high_slot)[1] == second,
                f"{name} walk: the first block in march order does not take the lower slot")
        frame += 1
        done += 1

    # Slice 0 filled to one free slot with blocks on the x-aligned grid
    model = track.settle()
    free = [n for n in range(SLOTS) if not model.slot(t2, n)[0]]
    fill = grid.blocks(t2, len(free) - 1, kx_range=range(20, 38))
    case.packet(grid.config(), d=done)
    case.packets_of([grid.origin(frame)] + [grid.point(target, n % 64) for n, target in enumerate(fill)]
                    + [frame_end(frame)])
    frame += 1
    done += 1

    # One slot left: the first new block in march order takes it, the other is dropped, and a READ of the slot
    # lands inside the point in at least one copy of each walk
    model = track.settle()
    free = [n for n in range(SLOTS) if not model.slot(t2, n)[0]]
    require(len(free) == 1, "slice 0 does not have exactly one free slot")
    spare = free[0]
    groups = {name: case.landing_group() for name in DIAGONALS}
    cleanup = None
    for n in range(12):
        name = ("reverse", "spatial")[n % 2]
        geometry = DIAGONALS[name]
        place, origin = geometry.moved(copies[name], t2)
        mine, spatial, _ = geometry.keys(copies[name], t2)
        require(geometry.splits(mine, spatial), f"{name} walk: the block first in march order is also first "
                f"in {name} order")
        copies[name] += 1
        gate = {"d": done} if cleanup is None else {"d": done, "r": cleanup + 1}
        case.packet(config(Diagonal.VOXEL, 384, 63), **gate)
        case.packet(frame_start(*origin, frame))
        index = case.packet(point(*place))
        counts = step_counts(words(case), t2)
        j = case.request(READ, t2, spare, d=done, p=index + 1, delay=24 + 4 * (n // 2), landing=(counts[index] + 1,
                         counts[index + 1] - 1), landing_group=groups[name])
        case.packet(frame_end(frame), r=j + 1)
        model = track.settle()
        dropped = [data & ((1 << 39) - 1) for data in fail_events(model) if (data >> 43) & 0xFFFF == frame
                   and (data >> 60) & 3 == t2]
        second = next(key for key in mine if key != mine[0])
        require(model.slot(t2, spare)[1] == mine[0] and dropped == [second],
                f"{name} walk: the first new block in march order does not take the last slot")
        cleanup = track.request(EVICT, t2, spare, d=done + 1, delay=20)
        frame += 1
        done += 1
    case.readout(d=done, r=cleanup + 1, delay=20)
    return case


def case_ring():
    case = Case("ring", seed=22)
    track = Tracker(case)
    held_slice = 1
    packets = room_scene(2, 40, 30, seed=2)
    second = next(n for n, w in enumerate(packets) if w >> 124 == 2 and (w >> 60) & 0xFFFF == 2)
    case.packets_of(packets[:second])

    # Slot 0 of one slice evicted with pg_rd_ held off, so the slice's first allocation in frame 2 waits for
    # the readout and the slice stops there
    case.control({"rd": NEVER}, d=1)
    model = track.settle()
    require(model.slot(held_slice, 0)[0], "slot 0 of the held slice is free")
    counts = step_counts(words(case), held_slice)
    evict = track.request(EVICT, held_slice, 0, d=1, delay=20, before=second,
                          landing=(counts[second], counts[second]))
    resident = {model.slot(held_slice, n)[1] for n in range(SLOTS) if model.slot(held_slice, n)[0]}

    probe = copy.deepcopy(model)
    stop = None
    for n, word in enumerate(packets[second:], start=second):
        before = len(probe.pending_steps(held_slice))
        probe.packet(word)
        fresh = [step for step in probe.pending_steps(held_slice)[before:]
                 if step >> 58 == STEP_UPDATE and (step >> 19) & ((1 << 39) - 1) not in resident]
        if fresh:
            stop = n
            break
    require(stop is not None and stop < second + 200, "frame 2 allocates nothing early in the held slice")

    # Control packets are offered while the ring is full, and the stream after the stop is longer than the ring.
    # The slice may launch its queue's worth of steps past the stop, so the ring can hold a few records more.
    tail = list(packets[second:])
    origin = origin_of(packets[second])
    middle = stop - second + RING_DEPTH
    for offset, word in ((-6, config(80, 384, 62)), (-2, frame_start(*origin, 2)), (2, config(80, 384, 63)),
                         (6, frame_start(*origin, 2)), (10, config(80, 384, 62)), (14, config(80, 384, 63)),
                         (30, unknown_packet(11))):
        tail.insert(middle + offset, word)
    require(len(tail) > middle + 600, "frame 2 is too short for the ring")
    marker = stop + 1
    counts = step_counts(words(case) + tail, held_slice)
    reach = next(n for n in range(marker, len(counts)) if counts[n] - counts[marker] >= 24) - marker

    # Over the places where the ring can fill, two packets of unknown type come before every third packet. They
    # take no place and pass nothing on, so the ingress empties behind them and takes the next three beats back to
    # back. A beat then waits in the port register while the next is accepted at two of every three fill levels, so
    # at one of any two in a row unless a CONFIG stands next to them, and pt_valid stays high.
    for place in range(RING_DEPTH + reach, RING_DEPTH - 17, -1):
        index = marker - second + place
        if (place - RING_DEPTH) % 3 == 0 and tail[index] >> 124 != 3:
            tail[index:index] = [unknown_packet(12), unknown_packet(13)]
    case.packet(tail[0], q=evict + 1, delay=60)
    case.packets_of(tail[1:])

    # packets from the marker up to the one that takes a given place
    def packets_for(places):
        taken = 0
        for n in range(marker, len(case.packets)):
            taken += case.packets[n]["word"] >> 124 in (1, 2, 3, 4)
            if taken == places:
                return n + 1 - marker
        raise ValueError("the stream ends before the ring is full")

    case.ring = {"marker": marker, "low": packets_for(RING_DEPTH - 8), "high": packets_for(RING_DEPTH + reach),
                 "run": 1000}

    # While the held slice waits, every other slice must take the steps of the whole ring
    full = marker + RING_DEPTH - 64
    gate = {"p": full, "delay": 800}
    for s in range(SLICES):
        if s == held_slice:
            continue
        counts = step_counts(words(case), s)
        case.request(QUERY, s, 1, landing=(counts[full], counts[marker + case.ring["high"]]), **gate)
        gate = {}
    case.control({"rd": ALWAYS}, p=full, delay=1500)
    case.readout(d=2, delay=20)
    case.notes.append(f"held slice stops at packet {stop}, {reach} packets of margin")
    return case


def case_reset():
    case = Case("reset", seed=17)
    case.modes["rd"] = random_mode(80)
    packets = room_scene(2, 32, 24, seed=7)
    second = next(n for n, w in enumerate(packets) if w >> 124 == 2 and (w >> 60) & 0xFFFF == 2)
    cut = second + 300
    case.packets_of(packets[:cut])

    # A READ of the block that slice 0 updates most in the last 200 points before the reset, with pg_rd_ held
    # off, stops slice 0 at its first step to that block, so the ring is partly full when the reset comes
    hold = cut - 200
    model = plain_model(packets[:hold])
    probe = copy.deepcopy(model)
    for word in packets[hold:cut]:
        probe.packet(word)
    hits = {}
    for step in probe.pending_steps(0):
        if step >> 58 == STEP_UPDATE:
            key = (step >> 19) & ((1 << 39) - 1)
            hits[key] = hits.get(key, 0) + 1
    busiest = max((key for key in hits if any(model.slot(0, n)[1] == key for n in range(SLOTS))), key=hits.get)
    case.control({"rd": NEVER}, p=hold)
    case.request(READ, 0, held_slot(model, 0, busiest), unchecked=True, p=hold)
    case.request(QUERY, 1, 0, unchecked=True, p=cut - 30)
    case.control({"rd": random_mode(80)}, x=1)

    # one-cycle pulse with a point, a LOAD request and its key beat all waiting
    case.packet(packets[cut], reset_cycles=1, q=2)
    for n, word in enumerate(packets[cut + 1:]):
        case.packet(word, **({"r": 4} if n == 8 else {}))
    later = room_scene(3, 32, 24, seed=8)
    third = next(n for n, w in enumerate(later) if w >> 124 == 2 and (w >> 60) & 0xFFFF == 3)
    case.packets_of([later[0]] + later[third:])
    far = next(block for block in ((40 + n, 2 + m, 3) for n in range(2) for m in range(2)) if slice_of(*block) == 1)
    case.request(LOAD, 1, 0, wr=[key_of(*far)] + load_rows(9), exact=True, x=1)
    case.request(QUERY, 1, 0, x=1)
    case.readout(x=1, d=2, delay=20)
    case.flags = FLAG_EXPECT_RESET
    return case


def case_backpressure():
    case = Case("backpressure", seed=18)
    case.modes = {"pt": burst_mode(60, 40), "req": random_mode(50), "wr": burst_mode(50, 20),
                  "ev": burst_mode(50, 90), "rd": burst_mode(55, 50)}
    packets = room_scene(2, 40, 30, seed=5)
    second = next(n for n, w in enumerate(packets) if w >> 124 == 2 and (w >> 60) & 0xFFFF == 2)
    model = plain_model(packets[:second])

    def busiest(s):
        return max((n for n in range(SLOTS) if model.slot(s, n)[0]),
                   key=lambda n: sum(1 for row in model.block(s, n) if row))

    # LOAD and EVICT between the frames, READ and QUERY while frame 2 streams
    case.packets_of(packets[:second])
    far = next(block for block in ((300 + n, 200 + m, 100) for n in range(2) for m in range(2))
               if slice_of(*block) == 2)
    case.request(LOAD, 2, 0, wr=[key_of(*far)] + load_rows(11), d=1)
    j = case.request(EVICT, 3, busiest(3), d=1)
    case.packet(packets[second], r=j + 1)
    case.packets_of(packets[second + 1:second + 500])
    case.request(READ, 0, busiest(0), p=second + 300)
    j = case.request(QUERY, 1, busiest(1), p=second + 300)
    case.packet(packets[second + 500], r=j + 1)
    case.packets_of(packets[second + 501:])
    case.readout(d=2, delay=20)
    case.max_cycles = 600000
    return case


def case_one_slice():
    case = Case("one_slice", seed=19)
    grid = RayGrid()
    sets = [grid.blocks(s, 10) for s in range(SLICES)]

    # Eight blocks fill each slice's block cache, so the two blocks of the stream take their entries
    # by replacement. The stream alternates between them every point and must still flow at one step
    # per cycle.
    setup = [grid.config(), grid.origin(1)]
    for n in range(10):
        for s in range(SLICES):
            setup.append(grid.point(sets[s][n], 0))
    setup.append(frame_end(1))
    case.packets_of(setup)
    model = plain_model(setup)

    # Each frame puts all of its points in one slice, more than the ring holds, with pt_valid high.
    # Rows in sequence, so neighbours in the stream sit in different banks and words.
    for s in range(SLICES):
        pair = sets[s][8:]
        slot = next(n for n in range(SLOTS) if model.slot(s, n)[1] == key_of(*pair[0]))
        stream = [grid.point(pair[n % 2], (n // 2) % 64, fraction=n % 4) for n in range(256 * 3)]
        start = case.packet(grid.origin(2 + s))
        case.packets_of(stream)
        case.packet(frame_end(2 + s))
        # an unmeasured QUERY of the stream's block, then the measured pair 2,000 cycles apart
        case.request(QUERY, s, slot, d=1 + s, p=start + 100)
        j = case.request(QUERY, s, slot, rate=0, group=s, p=start + 400)
        case.request(QUERY, s, slot, rate=1, group=s, r=j + 1, delay=2000)
    case.readout(d=1 + SLICES, delay=20)
    case.flags = FLAG_ONE_SLICE
    case.rate_floor = 970
    return case


def case_stalls():
    case = Case("stalls", seed=20)
    case.modes = {"pt": random_mode(70), "req": random_mode(60), "wr": random_mode(60), "ev": random_mode(60),
                  "rd": random_mode(65)}
    scene = room_scene(2, 40, 30, seed=9)
    settings = scene[0]

    # the scene cut into short frames, with a CONFIG in line every 30 points
    chunks = []
    origin = None
    points = []
    for word in scene[1:]:
        kind = word >> 124
        if kind == 2:
            origin = word & ((1 << 60) - 1)
        elif kind == 1:
            points.append((origin, word))
    for first in range(0, len(points), 120):
        chunks.append(points[first:first + 120])

    def chunk_words(number, chunk):
        words = [(2 << 124) | (number << 60) | chunk[0][0]]
        for n, (_, word) in enumerate(chunk):
            words.append(word)
            if n % 30 == 29:
                words.append(settings)
        words.append(frame_end(number))
        return words

    def step_hits(before, words, s):
        model = plain_model(before)
        model.reset()
        for word in before + words:
            model.packet(word)
        hits = {}
        for step in model.pending_steps(s):
            if step >> 58 == 0:
                key = (step >> 19) & ((1 << 39) - 1)
                hits[key] = hits.get(key, 0) + 1
        return hits

    # one EVICT or LOAD race in each slice, then READ under traffic
    case.packet(settings)
    sent = [settings]
    for number, chunk in enumerate(chunks, start=1):
        words = chunk_words(number, chunk)
        start = len(case.packets)
        if number >= 2:
            model = plain_model(sent)
            s = number % SLICES
            before = step_hits(sent, [], s)
            ahead = step_hits(sent, words[:70], s)
            held = {model.slot(s, n)[1]: n for n in range(SLOTS) if model.slot(s, n)[0]}
            if number <= 5:
                racing = [key for key in held if 2 <= ahead.get(key, 0) - before.get(key, 0) <= 10]
                fresh = [key for key in ahead if key not in held and key not in before]
                if number % 2 == 0 and racing:
                    j = case.request(EVICT, s, held[racing[0]], d=number - 1, p=start + 20)
                else:
                    key = fresh[0] if fresh else key_of(500, 20 + number, 7)
                    j = case.request(LOAD, s, 0, wr=[key] + load_rows(number), d=number - 1, p=start + 20)
                    case.requests[j]["wr_gate"] = {"delay": 10 * (number % 4)}
            else:
                busy = max(held, key=lambda key: ahead.get(key, 0) - before.get(key, 0))
                j = case.request(READ, s, held[busy], d=number - 1, p=start + 25)
            for n, word in enumerate(words):
                case.packet(word, **({"r": j + 1} if n == 70 else {}))
        else:
            case.packets_of(words)
        sent += words
    case.readout(d=len(chunks), delay=20)
    return case


CASES = {
    "workload": case_workload,
    "paging_idle": case_paging_idle,
    "rays": case_rays,
    "overflow": case_overflow,
    "paging_traffic": case_paging_traffic,
    "evict_load": case_evict_load,
    "reset": case_reset,
    "backpressure": case_backpressure,
    "one_slice": case_one_slice,
    "stalls": case_stalls,
    "order": case_order,
    "ring": case_ring,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="runs to generate (default: all)")
    parser.add_argument("--out", default=CASES_DIR, help="folder of the case files (the bench's +cases=)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or CASES:
        case = CASES[name]()
        expectations = Expectations(case).run()
        path, lines = write_case(case, expectations, args.out)
        rows = sum(len(rows) for rows in expectations.rows.values())
        for j, low, high, outcomes, branches in expectations.raced:
            request = case.requests[j]
            print(f"  request {j} ({['QUERY', 'READ', 'EVICT', 'LOAD'][request['op']]} slice {request['s']} "
                  f"slot {request['slot']}): counts {low} to {high}, {outcomes} outcomes, {branches} branches after")
        print(f"{name}: {len(case.packets)} packets, {len(case.requests)} requests, {rows} response rows, "
              f"{expectations.branch_count} branches, {expectations.forks} forks, {lines} lines; "
              f"{'; '.join(case.notes)}")
        print("  responses: " + ", ".join(f"{op} {status}" for op, status in sorted(expectations.statuses)))


if __name__ == "__main__":
    main()
