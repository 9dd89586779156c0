#!/usr/bin/env python3

import argparse
import bisect
import copy
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import zephyr_sgm_model as model  # noqa: E402
from zephyr_sgm_model import Op  # noqa: E402

RUNS = ("groups", "errors", "skew", "resize", "contention", "core_reset",
        "axi_reset", "registers", "latency", "workload", "backlog", "recovery", "mixes")
LANE_COUNTS = (6, 7, 8)

THREE_IN_FOUR = (0b0111, 0b1110, 0b1101, 0b1011)
TWO_IN_FOUR = (0b0011, 0b0110, 0b1100, 0b1001, 0b0101, 0b1010)

AXI_SPACING = 24
SWEEP_SPACING = 14                     # a chained read's share of the program
CHAINED = 0x2000                       # read follows the previous one at once
QUIET = 40
DELAYS = (2, 24)

SWEEP_ORDER = (0, 3, 6, 1, 4, 2, 5, 7)
LATE_LAG = 40
ROW_SHIFT = 32                         # 24 words, three rows at three words in four
LEAD_PAUSE = 128                       # 96 words of lead
LEAD_HOLD = 320
BACKLOG_LAG = 107                      # 80 words at three in four
BACKLOG_MARGIN = 128
LOSS_PAUSE = 24                        # lane idle before the overhead of a lost frame
SHADOW_LEAD = 64                       # 48 words at three in four
# Lead cycles, lane 0 and lane 5 gap patterns, and the cycle of lane 5's last
# macro read from the start of the drain, as the design stands. Lane 0's
# words reach the packer seven cycles after its port, so its pause starts
# seven cycles before that read.
DRAIN_CASES = ((40, 0b0111, 0b1100, 117), (44, 0b0111, 0b0011, 131), (44, 0b1101, 0b0011, 131),
               (48, 0b0111, 0b0011, 146), (48, 0b1011, 0b1100, 145))
DRAIN_STALL = 7
SPILL_PAUSE = 240                      # 180 words at three in four, well past the 128-word storage
# Lane 2's first word of T from lane 1's overhead of T, in cycles, across the window
# in which the flush and the start may be taken in either order
HOLD_OFFSETS = (-3, -1, 0)
# Offsets of a joining member's first word of T from the last word of T-1
# that ends its new group's frame. The member table follows the group's
# switch to T one cycle late, and at offset 1 the word reaches the aligner
# in that cycle, as the design stands.
TARGET_WORD_SHIFTS = (-2, -1, 0, 1, 2, 3, 4)
# Completion read after the last overhead of T, before T+1. At eight lanes a
# group of lanes 0 to 2 was seen finishing its frames about 80 cycles after
# its lanes, so the read leaves room for that.
COMPLETION_READ = 200
DEPARTED_IDLE = 1400                   # about four frames at three words in four

# Map steps on lanes 0 to 5, each APPLY changing some groups and leaving others
APPLY_SEQUENCE = (
    {0: [0, 1, 2], 5: [3, 4], 2: [5]},
    {0: [0, 1, 2], 5: [4, 3], 2: [5]},
    {0: [2, 1, 0], 5: [4, 3], 2: [5]},
    {0: [2, 1, 0], 5: [4, 3], 6: [5]},
    {0: [2, 1, 0], 4: [4, 3], 6: [5]},
    {1: [2, 1, 0], 4: [4, 3], 6: [5]},
    {1: [2, 1, 0], 4: [4, 3], 7: [5]},
    {3: [2, 1, 0], 4: [4, 3], 7: [5]},
    {3: [2, 1, 0], 4: [3], 7: [5]},
    {3: [2, 1, 0, 4], 7: [5, 3]},
    {3: [2, 1, 0, 4], 7: [5, 3]},
    {3: [1, 2, 0, 4], 7: [5, 3]},
)

# Active and shadow maps that ARM must accept, on even and on odd group IDs
ARM_PAIRS = (
    ({0: [0, 4], 2: [1], 4: [2, 5], 6: [3]}, {0: [4, 0], 2: [1], 4: [2, 5], 6: [3]}),
    ({1: [0, 4], 3: [1], 5: [2, 5], 7: [3]}, {1: [4, 0], 3: [1], 5: [2, 5], 7: [3]}),
)

# Lane 4 alone in a group that stays as it is
LONE_LANE_PAIRS = (
    ({1: [0, 1], 5: [4], 3: [2, 3, 5]}, {1: [1, 0], 5: [4], 3: [2, 3, 5]}),
)

PROC_CORE_RESET_AXI = 1
PROC_COUNTER_STORM = 2
PROC_ROWS_RACE = 3
PROC_ROWS_AFTER_CLEAR = 4
PROC_AXI_RESET = 5
PROC_RESET_PORT = 6
PROC_IRQ_AGREEMENT = 7

# Core resets under continuous register traffic. The traffic falls into step
# with the end of each reset, so the gap after it sweeps a request's whole
# round trip, at both axi_clk phases, for each length.
RESET_OFFSETS = 24
RESET_LENGTHS = (1, 2, 3, 6)
RESET_GAP = 48

IRQ_AGREEMENT_LENGTH = 2600            # 32 reads with a clear and a settling gap each

STREAM_BASE = 0x8000
CHECKPOINT = 2048

# Client mixes: every partition of the lanes into clients, each under four
# lane timings and two assignments of lanes and group IDs
MIX_SKEW = (37, 13, 42, 22, 1, 2, 0, 4)            # start delays in cycles, about 32 words apart
MIX_WIDE_SKEW = (0, 140, 70, 35, 105, 17, 123, 52)  # up to 105 words apart at three in four
MIX_TIMINGS = ("aligned", "phases", "skew", "wide")
MIX_LONE_IDS = (6, 4, 2, 0, 7, 5, 3, 1)  # one-lane clients take one parity first
MIX_DRAIN = 200                        # stopped lanes to the core reset
MIX_RESET = 8
MIX_SETTLE = 2 * 342
MIX_WINDOW = 10240                     # 30 frames at three words in four
MIX_GOAL = 746                         # rows per 1000 cycles at eight lanes
OP_MIX_START = 0x34
OP_MIX_END = 0x35
LATENCY_OFF = 0x100                    # OP_LATENCY argument that ends the window

# A first client left alone on the bus after sharing it with a second one.
# Each layout gives the gap patterns, the start delays in cycles, the first
# and the second client as (group, lanes in member order) and the second
# client's lane that loses lock. At each lane count the second layout keeps
# every lane on one gap pattern.
LONE_LAYOUTS = {
    6: (((0b1011, 0b0111, 0b1110, 0b1101, 0b1011, 0b0111), (22, 22, 4, 25, 29, 21),
         (5, [2, 5, 4, 1, 3]), (6, [0]), 0),
        ((0b0111,) * 6, (17, 24, 8, 11, 14, 2), (5, [2, 0, 1, 4, 3]), (1, [5]), 5)),
    7: (((0b1011, 0b0111, 0b1110, 0b1101, 0b1011, 0b0111, 0b1110), (24, 1, 10, 33, 38, 23, 24),
         (7, [3, 6, 4, 2, 0]), (2, [5, 1]), 5),
        ((0b1101,) * 7, (38, 9, 34, 16, 33, 29, 25), (5, [4, 3, 0, 2, 5]), (1, [6, 1]), 6)),
    8: (((0b1011, 0b0111, 0b1110, 0b1101, 0b1011, 0b0111, 0b1110, 0b1101), (9, 0, 22, 15, 31, 4, 18, 26),
         (2, [5, 0, 7, 3, 1, 6]), (4, [2, 4]), 4),
        ((0b1110,) * 8, (12, 16, 19, 37, 25, 32, 22, 3), (5, [2, 7, 3, 5, 4]), (3, [0, 6, 1]), 6)),
}
LONE_SHARED = 10                       # frames with both clients on the bus
LONE_WINDOW = 10240                    # 30 frames at three words in four
LONE_LOST = 40                         # frames sent with a bad CRC, past the window


class Scenario:
    def __init__(self, name, lanes):
        self.name = name
        self.lanes = lanes
        self.ops = []
        self.axi_free = 0
        self.patterns = [0] * lanes
        self.shadow_entries = {}

    # Lane operations

    def lane(self, cycle, code, lane, arg=0):
        self.ops.append(Op(cycle, code, lane=lane, arg=arg))

    def pattern(self, cycle, lane, mask):
        self.lane(cycle, model.OP_PATTERN, lane, mask)
        self.patterns[lane] = mask

    def start(self, cycle, lane, mfc):
        self.lane(cycle, model.OP_START, lane, mfc)

    def header(self, cycle, lane, group, member, from_mfc=None):
        if from_mfc is None:
            self.lane(cycle, model.OP_HEADER, lane, (1 << 16) | (group << 8) | (member << 12))
        else:
            self.lane(cycle, model.OP_HEADER, lane, (from_mfc & 0xFF) | (group << 8) | (member << 12))

    def announce(self, cycle, lane, first, last, target, group, member):
        arg = (first & 0xFF) | ((last & 0xFF) << 8) | ((target & 0xFF) << 16) | (group << 24) | (member << 28)
        self.lane(cycle, model.OP_RESIZE, lane, arg)

    def corrupt(self, cycle, lane, mfc, flags, count=1):
        self.lane(cycle, model.OP_CORRUPT, lane, (mfc & 0xFF) | (count << 8) | (flags << 16))

    def pause(self, begin, end, lanes=None):
        for lane in (range(self.lanes) if lanes is None else lanes):
            mask = self.patterns[lane]
            self.lane(begin, model.OP_PATTERN, lane, 0)
            self.lane(end, model.OP_PATTERN, lane, mask)

    # Register operations

    def axi(self, op):
        op.cycle = max(op.cycle, self.axi_free)
        self.ops.append(op)
        self.axi_free = op.cycle + AXI_SPACING
        return op.cycle

    def write(self, cycle, address, data, strobe=0xF, together=False):
        return self.axi(model.write_op(cycle, address, data, strobe, together))

    def read(self, cycle, address):
        return self.axi(model.read_op(cycle, address))

    def write_read(self, cycle, address, data, read_address):
        cycle = self.write(cycle, address, data, together=True)
        op = model.read_op(cycle, read_address)
        self.ops.append(op)
        return cycle

    def check_irq(self, cycle):
        return self.axi(Op(cycle, model.OP_CHECK_IRQ))

    def procedure(self, cycle, number, arg=0, length=AXI_SPACING):
        cycle = max(cycle, self.axi_free)
        self.ops.append(Op(cycle, model.OP_PROCEDURE, arg=number | (arg << 8)))
        self.axi_free = cycle + length
        return cycle

    def control(self, cycle, bits):
        return self.write(cycle, model.REG_CONTROL, bits)

    def shadow(self, cycle, groups):
        """Writes the shadow map for {group: [lanes in member order]}."""
        entries = {lane: 0 for lane in range(self.lanes)}
        for group, members in groups.items():
            for member, lane in enumerate(members):
                entries[lane] = 1 | (group << 4) | (member << 8)
        for lane in range(self.lanes):
            cycle = self.write(cycle, model.REG_SHADOW_MAP + 4 * lane, entries[lane]) + AXI_SPACING
        self.shadow_entries = entries
        return cycle - AXI_SPACING

    def shadow_changes(self, cycle, groups):
        """Writes only the shadow entries that differ from the last map written."""
        entries = {lane: 0 for lane in range(self.lanes)}
        for group, members in groups.items():
            for member, lane in enumerate(members):
                entries[lane] = 1 | (group << 4) | (member << 8)
        for lane in range(self.lanes):
            if entries[lane] != self.shadow_entries.get(lane):
                cycle = self.write(cycle, model.REG_SHADOW_MAP + 4 * lane, entries[lane]) + AXI_SPACING
        self.shadow_entries = entries
        return cycle

    def read_chain(self, cycle, addresses):
        """Reads back to back in one program cycle. Only for stretches with no lane traffic."""
        cycle = max(cycle, self.axi_free)
        for address in addresses:
            op = model.read_op(cycle, address)
            op.misc |= CHAINED
            self.ops.append(op)
        self.axi_free = cycle + SWEEP_SPACING * len(addresses)
        return self.axi_free

    def shadow_entries_with_reads(self, cycle, entries, reads=()):
        """Writes the shadow entries {lane: value} that changed, each carrying one of `reads`.

        Reads left over follow on their own.
        """
        reads = list(reads)
        for lane in range(self.lanes):
            value = entries.get(lane, 0)
            if value == self.shadow_entries.get(lane):
                continue
            address = model.REG_SHADOW_MAP + 4 * lane
            if reads:
                cycle = self.write_read(cycle, address, value, reads.pop(0))
            else:
                cycle = self.write(cycle, address, value)
            self.shadow_entries[lane] = value
        for address in reads:
            cycle = self.read(cycle, address)
        return cycle

    def headers(self, cycle, groups, from_mfc=None):
        for group, members in groups.items():
            for member, lane in enumerate(members):
                self.header(cycle, lane, group, member, from_mfc)

    def reconfigure(self, cycle, groups, patterns=None, hold=0):
        """Shadow writes during traffic, then APPLY in a pause of every lane, `hold` cycles on.

        The pause is placed where no lane is near an overhead, so every member
        resumes in the same frame after the resynchronization.
        """
        apply_cycle = max(self.shadow(cycle, groups) + QUIET, cycle + hold)
        frames = timeline(self.ops, self.lanes, apply_cycle + 1200)
        while overhead_near(frames, apply_cycle - QUIET - 40, apply_cycle - QUIET + 60):
            apply_cycle += 4
        self.pause(apply_cycle - QUIET, apply_cycle + QUIET)
        if patterns is not None:
            for lane, mask in enumerate(patterns):
                self.lane(apply_cycle + QUIET, model.OP_PATTERN, lane, mask)
                self.patterns[lane] = mask
        self.headers(apply_cycle, groups)
        self.write(apply_cycle, model.REG_CONTROL, model.CONTROL_APPLY)
        return apply_cycle + QUIET

    def register_sweep(self, cycle, enable=0xA5, skip=()):
        """Reads every register once, back to back in a shuffled order, with IRQ_ENABLE set first.

        Counters and other registers alternate at random, so a response taken
        from the wrong source shows as a wrong value. The reads must come after
        the traffic, because they all carry one program cycle.
        """
        cycle = self.write(cycle, model.REG_IRQ_ENABLE, enable)
        addresses = [model.REG_ID, model.REG_CONFIG, model.REG_CONTROL, model.REG_STATUS,
                     model.REG_IRQ_STATUS, model.REG_IRQ_ENABLE, model.REG_SKEW_ERRORS,
                     model.REG_MAP_ERRORS, model.REG_RESYNCS]
        addresses += [model.REG_SHADOW_MAP + 4 * lane for lane in range(8)]
        addresses += [model.REG_ACTIVE_MAP + 4 * lane for lane in range(8)]
        addresses += [model.REG_LANE_COUNTERS + 4 * index for index in range(32)]
        addresses += [model.REG_ROWS + 4 * group for group in range(model.GROUPS)]
        addresses = [address for address in addresses if address not in skip]
        random.Random(f"{self.name}-{self.lanes}").shuffle(addresses)
        cycle = max(cycle + AXI_SPACING, self.axi_free)
        for address in addresses:
            op = model.read_op(cycle, address)
            op.misc |= CHAINED
            self.ops.append(op)
        self.axi_free = cycle + SWEEP_SPACING * len(addresses)
        return self.axi_free

    def stop_and_finish(self, cycle, reads=True):
        for lane in range(self.lanes):
            self.lane(cycle, model.OP_STOP, lane)
        cycle += 120
        if reads:
            cycle = self.register_sweep(cycle)
        self.ops.append(Op(max(cycle, self.axi_free) + 40, model.OP_FINISH))

    def measure(self, begin, end):
        self.ops.append(Op(begin, model.OP_MEASURE_START))
        self.ops.append(Op(end, model.OP_MEASURE_END))


# TIMELINE FUNCTIONS

def copy_drivers(drivers):
    return [copy.copy(driver) for driver in drivers]


def copy_frames(frames):
    return [{mfc: [record[0], record[1][:]] for mfc, record in lane.items()} for lane in frames]


_checkpoints = {}                      # lanes: [(cycle, lane operations before it, drivers, frames)]


def timeline(ops, lanes, until):
    """Overhead and payload cycles of each lane: {lane: {mfc: [overhead, [payload cycles]]}}.

    Scenarios ask for it again after each step, so the drivers' state is kept
    every CHECKPOINT cycles and reused while the operations before it stay the same.
    """
    lane_ops = sorted((op for op in ops if op.code < model.OP_WRITE), key=lambda op: op.cycle)
    keys = [(op.cycle, op.code, op.lane, op.arg) for op in lane_ops]
    saved = _checkpoints.setdefault(lanes, [])
    start, drivers, frames = 0, None, None
    for cycle, key, saved_drivers, saved_frames in reversed(saved):
        if cycle <= until and tuple(keys[:bisect.bisect_left(keys, (cycle,))]) == key:
            start, drivers, frames = cycle, copy_drivers(saved_drivers), copy_frames(saved_frames)
            break
    if drivers is None:
        drivers = [model.LaneDriver(lane) for lane in range(lanes)]
        frames = [dict() for _ in range(lanes)]
    saved[:] = [entry for entry in saved if entry[0] <= start]
    by_cycle = {}
    for op in lane_ops:
        by_cycle.setdefault(op.cycle, []).append(op)
    for cycle in range(start, until):
        if cycle % CHECKPOINT == 0 and cycle > start:
            key = tuple(keys[:bisect.bisect_left(keys, (cycle,))])
            saved.append((cycle, key, copy_drivers(drivers), copy_frames(frames)))
        for op in by_cycle.get(cycle, []):
            drivers[op.lane].apply(op)
        for lane in range(lanes):
            valid, _, _, kind, mfc, _ = drivers[lane].word(cycle)
            if not valid or kind not in ("overhead", "payload"):
                continue
            record = frames[lane].setdefault(mfc, [None, []])
            if kind == "overhead":
                record[0] = cycle
                record[1] = []
            else:
                record[1].append(cycle)
    return frames


def skew_of(frames, early, late, mfc):
    """Payload words of frame mfc that lane early has when lane late sees its overhead (before, including)."""
    overhead = frames[late].get(mfc, [None])[0]
    if overhead is None or mfc not in frames[early]:
        return None
    words = frames[early][mfc][1]
    return (sum(1 for cycle in words if cycle < overhead), sum(1 for cycle in words if cycle <= overhead))


def overhead_near(frames, begin, end):
    for lane_frames in frames:
        for record in lane_frames.values():
            if record[0] is not None and begin <= record[0] < end:
                return True
    return False


def quiet_cycle(scenario, cycle, span=32, until=None):
    """First cycle from `cycle` with no overhead on any lane in the following span."""
    frames = timeline(scenario.ops, scenario.lanes, until or cycle + 2000)
    while overhead_near(frames, cycle - 4, cycle + span):
        cycle += 4
    return cycle


def overhead_cycle(scenario, lane, mfc, until):
    frames = timeline(scenario.ops, scenario.lanes, until)
    return frames[lane][mfc][0]


def next_frame(scenario, lane, cycle, until):
    """MFC of the first overhead of `lane` at or after `cycle`."""
    frames = timeline(scenario.ops, scenario.lanes, until)
    found = [(record[0], mfc) for mfc, record in frames[lane].items()
             if record[0] is not None and record[0] >= cycle]
    return min(found)[1]


# RUNS

def size_sets(lanes):
    sets = [[lanes], [lanes - 1, 1], [lanes - 2, 2], [lanes - 3, 3], [4, lanes - 4]]
    if lanes > 6:
        sets += [[3, 3, lanes - 6], [2, 2, 2, lanes - 6]]
    else:
        sets += [[2, 2, 2]]
    sets += [[1] * lanes]
    unique = []
    for sizes in sets:
        if sizes not in unique:
            unique.append(sizes)
    return unique


def assign(sizes, lanes, rng):
    order = list(range(lanes))
    rng.shuffle(order)
    ids = rng.sample(range(model.GROUPS), len(sizes))
    groups = {}
    for group, size in zip(ids, sizes):
        groups[group] = order[:size]
        order = order[size:]
    return groups


def base_setup(scenario, groups, start=20):
    cycle = scenario.shadow(start, groups)
    cycle = scenario.control(cycle, model.CONTROL_APPLY)
    cycle = scenario.control(cycle, model.CONTROL_CLEAR)
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)
    scenario.headers(0, groups)
    return cycle


def group_patterns(groups, lanes, rng, slow=True):
    """A gap phase of its own for every lane, at one rate for all lanes.

    Lanes at different rates drift apart and would meet with too much skew
    in a later configuration.
    """
    choices = TWO_IN_FOUR if slow and rng.random() < 0.3 else THREE_IN_FOUR
    return [rng.choice(choices) for _ in range(lanes)]


def run_groups(lanes):
    # Built twice: the first pass finds the frame that the MFC wrap must fall on
    _, mark = build_groups(lanes, 0x20)
    scenario, _ = build_groups(lanes, (0x20 - mark) & 0xFF)
    return scenario


def build_groups(lanes, start):
    scenario = Scenario("groups", lanes)
    rng = random.Random(100 + lanes)
    configs = size_sets(lanes)
    groups = assign(configs[0], lanes, rng)
    cycle = base_setup(scenario, groups)
    patterns = group_patterns(groups, lanes, rng, slow=False)
    for lane in range(lanes):
        scenario.pattern(cycle, lane, patterns[lane])
        scenario.start(cycle + rng.randrange(0, 12), lane, start)
    for sizes in configs[1:]:
        groups = assign(sizes, lanes, rng)
        patterns = group_patterns(groups, lanes, rng)
        cycle = scenario.reconfigure(cycle, groups, patterns, hold=660)
        scenario.read(cycle, model.REG_RESYNCS)
    # Groups that an APPLY leaves untouched keep their streams and partial rows
    layouts = list(APPLY_SEQUENCE) + [layout for pair in ARM_PAIRS + LONE_LANE_PAIRS for layout in pair]
    for groups in layouts:
        cycle = scenario.reconfigure(cycle, groups, hold=400)
        scenario.read(cycle, model.REG_RESYNCS)
    cycle, mark = member_sweep(scenario, cycle, rng)
    scenario.stop_and_finish(cycle + 4 * 342)
    return scenario, mark


def make_latest(scenario, lane, mfc, until):
    """Holds `lane` back before its overhead of frame `mfc` and the next, so that its group waits for it.

    Frame `mfc` of that lane has a bad CRC, so the group drops it on the late
    lost record and delivers the next one. The other lanes then pause as long,
    which restores the alignment.
    """
    overhead = overhead_cycle(scenario, lane, mfc, until)
    scenario.pause(overhead - LATE_LAG - 12, overhead - 12, [lane])
    scenario.corrupt(overhead - LATE_LAG - 12, lane, mfc, model.CORRUPT_CRC)
    following = overhead_cycle(scenario, lane, (mfc + 1) & 0xFF, until)
    others = [other for other in range(scenario.lanes) if other != lane]
    scenario.pause(following + 120, following + 120 + LATE_LAG, others)
    return following + 120 + LATE_LAG


def apply_with_laggard(scenario, cycle, groups, lane):
    """APPLY after the other lanes have passed an overhead that `lane`, 96 words behind, has not reached.

    After the resynchronization `lane` brings one frame that the group must
    drop while the others wait in the next one. Each side pauses while the
    other crosses its frame, so no storage fills, and both resume in step.
    Returns the cycle from which the lanes run in step again.
    """
    others = [other for other in range(scenario.lanes) if other != lane]
    lag_end = scenario.shadow(cycle, groups) + 20 + LEAD_PAUSE
    scenario.pause(lag_end - LEAD_PAUSE, lag_end, [lane])
    until = lag_end + 342 * 4
    frame = next_frame(scenario, lane, lag_end + LEAD_PAUSE, until)
    early = max(overhead_cycle(scenario, other, frame, until) for other in others)
    late = overhead_cycle(scenario, lane, frame, until)
    begin = early + 12
    if begin < lag_end or late < begin + 2 * QUIET + 12:
        raise model.ScenarioError(f"{scenario.name}: no room for an APPLY between {early} and {late}")
    scenario.pause(begin, begin + 2 * QUIET)
    scenario.headers(begin + QUIET, groups)
    if scenario.control(begin + QUIET, model.CONTROL_APPLY) != begin + QUIET:
        raise model.ScenarioError(f"{scenario.name}: APPLY at {begin + QUIET} comes too late")

    # The laggard waits just inside its dropped frame until the others reach the next one
    late = overhead_cycle(scenario, lane, frame, until)
    next_early = max(overhead_cycle(scenario, other, (frame + 1) & 0xFF, until) for other in others)
    scenario.pause(late + 8, next_early + 8, [lane])
    next_late = overhead_cycle(scenario, lane, (frame + 1) & 0xFF, until)
    scenario.pause(next_early + 8, next_late + 8, others)
    return next_late + 8


def member_sweep(scenario, cycle, rng):
    """Moves every lane, as one group, through each group ID, with two member indices swapped halfway.

    In each configuration the member indices take turns arriving last at a
    frame start, so over a group ID every index does. Returns the end and the
    frame in the middle of group 7's turn.
    """
    lanes = scenario.lanes
    patterns = [rng.choice(THREE_IN_FOUR) for _ in range(lanes)]
    order = list(range(lanes))
    rng.shuffle(order)
    halves = (list(range((lanes + 1) // 2)), list(range((lanes + 1) // 2, lanes)))
    mark = None
    for group in SWEEP_ORDER:
        swapped = list(order)
        first, second = rng.sample(range(lanes), 2)
        swapped[first], swapped[second] = swapped[second], swapped[first]
        for members, indices in ((order, halves[0]), (swapped, halves[1])):
            if members is order:
                resume = scenario.reconfigure(cycle, {group: members}, patterns)
            else:
                resume = apply_with_laggard(scenario, cycle, {group: members}, members[3])
            patterns = None
            scenario.read(resume + 8, model.REG_RESYNCS)
            until = resume + 342 * (2 * len(indices) + 3)
            frame = next_frame(scenario, 0, resume, until)
            if group == 7 and mark is None:
                mark = (frame + 4) & 0xFF
            for step, index in enumerate(indices):
                cycle = make_latest(scenario, members[index], (frame + 1 + 2 * step) & 0xFF, until)
        order = swapped
    return cycle, mark


def run_contention(lanes):
    scenario = Scenario("contention", lanes)
    rng = random.Random(200 + lanes)
    odd = [1] if lanes % 2 else []
    in_step = [[4, lanes - 4], [2] * (lanes // 2) + odd, [1] * lanes]
    mixed = [[4, lanes - 4], [2] * (lanes // 2) + odd, [3, 3, lanes - 6] if lanes > 6 else [3, 3]]
    groups = assign(in_step[0], lanes, rng)
    cycle = base_setup(scenario, groups)
    for lane in range(lanes):
        scenario.pattern(cycle, lane, 0b0111)
        scenario.start(cycle, lane, 0x80)
    for sizes in in_step[1:]:
        groups = assign(sizes, lanes, rng)
        cycle = scenario.reconfigure(cycle, groups, hold=560)
    for sizes in mixed:
        groups = assign(sizes, lanes, rng)
        patterns = group_patterns(groups, lanes, rng, slow=False)
        cycle = scenario.reconfigure(cycle, groups, patterns, hold=560)

    # Clients in step complete rows in the same cycles, all rows on one bank
    # at first; then half of the lanes fall three rows behind, so both banks
    # take rows in the same cycles
    in_step_patterns = [0b0111] * lanes
    for sizes in ([1] * lanes, [2] * (lanes // 2) + odd):
        groups = assign(sizes, lanes, rng)
        cycle = scenario.reconfigure(cycle, groups, in_step_patterns, hold=560)
        scenario.pause(cycle + 1200, cycle + 1200 + ROW_SHIFT, range(1, lanes, 2))
        scenario.pause(cycle + 2400, cycle + 2400 + ROW_SHIFT, range(0, lanes, 2))
        cycle += 2400 + ROW_SHIFT

    # Each lane, then both lanes of each pair, lead the rest of one group
    # long enough to fill the read buffer and pass words through the macro
    order = list(range(lanes))
    rng.shuffle(order)
    cycle = scenario.reconfigure(cycle, {rng.randrange(model.GROUPS): order}, in_step_patterns, hold=560)
    cycle = align_words(scenario, cycle, 0x80)
    leaders = [[lane] for lane in range(lanes)] + [[lane, lane + 1] for lane in range(0, lanes - 1, 2)]
    for leading in leaders:
        others = [lane for lane in range(lanes) if lane not in leading]
        scenario.pause(cycle + 40, cycle + 40 + LEAD_PAUSE, others)
        cycle += 40 + LEAD_PAUSE + LEAD_HOLD
        scenario.pause(cycle, cycle + LEAD_PAUSE, leading)
        cycle += LEAD_PAUSE
    scenario.stop_and_finish(cycle + 560)
    return scenario


def align_words(scenario, cycle, start):
    """Pauses each lane that is ahead until every lane takes its words in the same cycles.

    All lanes must run the same gap pattern and have started at MFC `start`
    less than a wrap ago. Returns the cycle after the longest pause.
    """
    frames = timeline(scenario.ops, scenario.lanes, cycle)
    positions = []
    for lane in range(scenario.lanes):
        mfc = max(frames[lane], key=lambda frame: frames[lane][frame][0])
        received = sum(1 for word in frames[lane][mfc][1] if word < cycle)
        positions.append(((mfc - start) & 0xFF) * model.FRAME_WORDS + received)
    last = cycle
    for lane, position in enumerate(positions):
        slots = position - min(positions)
        end = cycle
        while slots:
            if (scenario.patterns[lane] >> (end & 3)) & 1:
                slots -= 1
            end += 1
        if end > cycle:
            scenario.pause(cycle, end, [lane])
        last = max(last, end)
    return last


def run_errors(lanes):
    scenario = Scenario("errors", lanes)
    groups = {2: [0, 1, 2], 5: [3, 4]}
    if lanes == 7:
        groups[0] = [6]
    if lanes == 8:
        groups[0] = [7, 6]
    cycle = base_setup(scenario, groups)
    scenario.header(0, 5, 7, 5)
    cycle = scenario.write(cycle, model.REG_IRQ_ENABLE, 0x07)
    start = 0x10
    for lane in range(lanes):
        scenario.pattern(cycle, lane, THREE_IN_FOUR[lane % 4])
        scenario.start(cycle + 3 * lane, lane, start)
    scenario.corrupt(0, 1, start + 2, model.CORRUPT_CRC)
    scenario.corrupt(0, 2, start + 3, model.CORRUPT_MEMBER)
    scenario.corrupt(0, 0, start + 4, model.CORRUPT_MFC)
    scenario.corrupt(cycle + 1900, 0, start + 6, model.CORRUPT_NO_SOF)
    scenario.corrupt(0, 4, start + 3, model.CORRUPT_CRC, count=2)
    scenario.corrupt(0, 5, start + 2, model.CORRUPT_CRC, count=3)
    if lanes == 8:
        scenario.corrupt(0, 7, start + 5, model.CORRUPT_GROUP)
    scenario.lane(cycle + 500, model.OP_SOF_IN_PAYLOAD, 3)
    scenario.check_irq(cycle + 100)
    # Lanes 4 and 5 both hunt here
    hunt = overhead_cycle(scenario, 5, start + 4, cycle + 4000) + 120
    scenario.read(hunt, model.REG_STATUS)
    scenario.read(hunt + 30, model.REG_IRQ_STATUS)
    scenario.check_irq(hunt + 60)
    scenario.write(hunt + 90, model.REG_IRQ_STATUS, 0x07)
    scenario.check_irq(hunt + 130)
    end = overhead_cycle(scenario, 0, start + 8, cycle + 4000) + 200
    # Every lane mapped, then one wrong group field on each lane and one wrong
    # member field on each lane, with a clean frame between the faulty ones
    regroup = {1: [0, 1, 2], 6: list(range(3, lanes))}
    resume = scenario.reconfigure(end, regroup)
    until = resume + 2 * 342 * (lanes + 3)
    base = (next_frame(scenario, 0, resume, until) + 1) & 0xFF
    half = lanes // 2
    faults = {lane: [] for lane in range(lanes)}
    for lane in range(lanes):
        frame = (base + 2 * lane) & 0xFF
        faults[lane].append((frame, model.CORRUPT_GROUP))
        faults[(lane + half) % lanes].append((frame, model.CORRUPT_MEMBER))
    for lane, pair in faults.items():
        pair.sort(key=lambda fault: (fault[0] - base) & 0xFF)
        scenario.corrupt(resume, lane, pair[0][0], pair[0][1])
        second = overhead_cycle(scenario, lane, pair[0][0], until) + 20
        scenario.corrupt(second, lane, pair[1][0], pair[1][1])
    end = overhead_cycle(scenario, 0, (base + 2 * lanes) & 0xFF, until) + 200
    end = lone_member_losses(scenario, end)
    scenario.stop_and_finish(end)
    return scenario


def lone_member_losses(scenario, cycle):
    """Each lane alone in a group, for every group ID, loses one frame whose overhead comes after a pause.

    The group has finished the frame before and waits at the frame start with
    no head from its member, so only the lost record can tell it to drop the frame.
    """
    lanes = scenario.lanes
    for shift in range(model.GROUPS):
        groups = {(lane + shift) % model.GROUPS: [lane] for lane in range(lanes)}
        resume = scenario.reconfigure(cycle, groups)
        until = resume + 1600
        cycle = resume
        for lane in range(lanes):
            frame = (next_frame(scenario, lane, resume, until) + 1) & 0xFF
            overhead = overhead_cycle(scenario, lane, frame, until)
            scenario.corrupt(resume, lane, frame, model.CORRUPT_CRC)
            scenario.pause(overhead, overhead + LOSS_PAUSE, [lane])
            cycle = max(cycle, overhead_cycle(scenario, lane, (frame + 1) & 0xFF, until) + 40)
    return cycle


def tune_lag(scenario, early, late, begin, length_range, target, until):
    """Pauses lane `late` at `begin` for the length whose worst skew is exactly `target`.

    Every frame after the pause must be on the same side of the 112-word limit,
    whether or not a word in the overhead's own cycle is counted.
    """
    for length, mask in [(length, mask) for mask in THREE_IN_FOUR for length in length_range]:
        trial = [op for op in scenario.ops if op.code < model.OP_WRITE and op.lane in (early, late)]
        trial.append(Op(begin, model.OP_PATTERN, lane=late, arg=0))
        trial.append(Op(begin + length, model.OP_PATTERN, lane=late, arg=mask))
        frames = timeline(trial, scenario.lanes, until)
        values = [skew_of(frames, early, late, mfc) for mfc in frames[late]
                  if frames[late][mfc][0] is not None and frames[late][mfc][0] > begin + length]
        values = [value for value in values if value is not None]
        if not values:
            continue
        worst = max(value[0] for value in values)
        if worst != target or max(value[1] for value in values) != target:
            continue
        over = [value[0] > model.SKEW_LIMIT for value in values]
        over_after = [value[1] > model.SKEW_LIMIT for value in values]
        if over != over_after or len(set(over)) != 1:
            continue
        scenario.lane(begin, model.OP_PATTERN, late, 0)
        scenario.lane(begin + length, model.OP_PATTERN, late, mask)
        scenario.patterns[late] = mask
        return length
    raise model.ScenarioError(f"{scenario.name}: no pause gives skew {target} between lanes {early} and {late}")


def run_skew(lanes):
    scenario = Scenario("skew", lanes)
    groups = {0: [0, 1], 1: [2, 3], 2: [4, 5]}
    if lanes >= 7:
        groups[3] = list(range(6, lanes))
    cycle = base_setup(scenario, groups)
    start = 0xFB
    for lane in range(lanes):
        scenario.pattern(cycle, lane, 0b0111)
        scenario.start(cycle, lane, start)
    until = cycle + 3200
    tune_lag(scenario, 0, 1, cycle + 120, range(140, 160), 112, until)
    tune_lag(scenario, 2, 3, cycle + 124, range(145, 170), 116, until)
    # Overflow: lane 5 stops in frame FD, then lane 4 stops as long
    begin = overhead_cycle(scenario, 5, 0xFD, until) + 24
    scenario.pause(begin, begin + 220, [5])
    scenario.pause(begin + 230, begin + 450, [4])
    scenario.read(begin + 500, model.REG_LANE_COUNTERS + 16 * 4 + 12)
    scenario.read(begin + 530, model.REG_RESYNCS)
    end = overhead_cycle(scenario, 0, 0x03, until + 400) + 120
    end = drain_phases(scenario, end, start)
    scenario.stop_and_finish(end)
    return scenario


def drain_phases(scenario, cycle, start):
    """Lane 5 drains a lead from its deskew macro while lane 0 stalls the group for two cycles.

    Lane 5 and lane 0 form group 2. Lane 0 pauses, so lane 5 stores a lead
    in its macro, and lane 5 then runs at two words in four against three
    until the lead has drained. The short pause of lane 0 is swept around
    the last macro read, so that the read meets the gearbox's fourth word
    while the read buffer is full and the next word arrives.
    """
    early, late = 5, 0
    cycle = in_step(scenario, cycle, start)
    cycle = scenario.reconfigure(cycle, {2: [late, early]})
    for lead, mask, slow, last_read in DRAIN_CASES:
        for shift in (-2, -1, 0, 1, 2):
            cycle = in_step(scenario, cycle, start)
            cycle += (3 - cycle) % 4
            scenario.pattern(cycle, late, mask)
            scenario.pattern(cycle, early, THREE_IN_FOUR[0])
            scenario.pause(cycle, cycle + lead, [late])
            scenario.pattern(cycle + lead, early, slow)
            stall = cycle + last_read - DRAIN_STALL + shift
            scenario.pause(stall, stall + 2, [late])
            cycle += lead * 4
            scenario.pattern(cycle, early, mask)
            cycle += 24
    return cycle + 200


def run_resize(lanes):
    scenario = Scenario("resize", lanes)
    active = {0: [0, 1], 1: [3, 4], 5: [5]}
    if lanes >= 7:
        active[4] = list(range(lanes - 1, 5, -1))
    cycle = base_setup(scenario, active)
    cycle = scenario.write(cycle, model.REG_IRQ_ENABLE, 0xC0)
    scenario.header(0, 2, 7, 7)
    mfc = 0x40
    for lane in range(lanes):
        scenario.pattern(cycle, lane, THREE_IN_FOUR[lane % 2])
        scenario.start(cycle + 2 * lane, lane, mfc)
    until = cycle + 12400
    tune_lag(scenario, 0, 3, cycle + 60, range(140, 160), 112, until)
    tune_lag(scenario, 0, 4, cycle + 60, range(140, 160), 112, until)

    def latest(mfc):
        return max(overhead_cycle(scenario, lane, mfc & 0xFF, until) for lane in range(lanes))

    deferred = []

    def resize(target, moves, shadow_groups, after, announce=None, header_change=True):
        """Arms a resize whose moving lanes announce `target` in frame target-1."""
        at = scenario.shadow_changes(after, shadow_groups)
        arm = quiet_cycle(scenario, at, until=until)
        earliest = min(overhead_cycle(scenario, lane, (target - 1) & 0xFF, until) for lane in range(lanes))
        if arm + AXI_SPACING + 30 > earliest:
            raise model.ScenarioError(f"resize to {target:#x}: ARM at {arm} is too late for {earliest}")
        scenario.control(arm, model.CONTROL_ARM)
        for address in deferred:
            scenario.read(arm, address)
        deferred.clear()
        scenario.read(arm, model.REG_STATUS)
        scenario.write(arm, model.REG_SHADOW_MAP, 0x771)
        for lane, (group, member) in moves.items():
            lane_target = target if announce is None else announce.get(lane, target)
            if lane_target is not None:
                scenario.announce(arm, lane, target - 1, target - 1, lane_target, group, member)
            if header_change:
                scenario.header(arm, lane, group, member, from_mfc=target)
        committed = quiet_cycle(scenario, latest(target - 1) + 40, until=until)
        scenario.read(committed, model.REG_STATUS)
        done = quiet_cycle(scenario, latest(target) + 20, until=until)
        deferred.extend([model.REG_STATUS, model.REG_MAP_ERRORS]
                        + [model.REG_ACTIVE_MAP + 4 * lane for lane in sorted(moves)])
        return done

    fixed = {5: [5]}
    if lanes >= 7:
        fixed[4] = list(range(lanes - 1, 5, -1))
    # Grow: unmapped lane 2 joins group 0
    after = cycle + 120
    step1 = {**fixed, 0: [0, 1, 2], 1: [3, 4]}
    after = resize(mfc + 2, {2: (0, 2)}, step1, after)
    # Move lane 2 from the early group into the late group
    step2 = {**fixed, 0: [0, 1], 1: [3, 4, 2]}
    after = resize(mfc + 4, {2: (1, 2)}, step2, after)
    # Move lane 3 from the late group into the early group, lanes 4 and 2 renumber
    step3 = {**fixed, 0: [0, 1, 3], 1: [4, 2]}
    after = resize(mfc + 6, {3: (0, 2), 4: (1, 0), 2: (1, 1)}, step3, after)
    # Shrink: lane 3 leaves every group
    step4 = {**fixed, 0: [0, 1], 1: [4, 2]}
    after = resize(mfc + 8, {3: (7, 7)}, step4, after)
    # Into an empty client: lane 2 from group 1 to group 6
    step5 = {**fixed, 0: [0, 1], 1: [4], 6: [2]}
    after = resize(mfc + 10, {2: (6, 0)}, step5, after)
    for address in deferred:
        after = scenario.read(after, address)
    deferred.clear()
    # Refused: would empty group 6, equal to active, then not valid
    refused = {**fixed, 0: [0, 1], 1: [4, 2]}
    after = scenario.shadow_changes(after, refused)
    after = scenario.control(after, model.CONTROL_ARM)
    after = scenario.shadow_changes(after, step5)
    after = scenario.control(after, model.CONTROL_ARM)
    after = scenario.write(after, model.REG_SHADOW_MAP + 4 * 3, 0x301)
    after = scenario.control(after, model.CONTROL_ARM)
    after = scenario.read(after, model.REG_MAP_ERRORS)
    after = scenario.write(after, model.REG_SHADOW_MAP + 4 * 3, 0)
    # Disarm before any request
    swap = {**fixed, 0: [1, 0], 1: [4], 6: [2]}
    after = scenario.shadow_changes(after, swap)
    after = scenario.control(after, model.CONTROL_ARM)
    after = scenario.read(after, model.REG_STATUS)
    after = scenario.control(after, model.CONTROL_DISARM)
    after = scenario.read(after, model.REG_STATUS)
    # Late: lane 1 never announces, so lane 0 reaches the target before the commit
    late_target = (mfc + 13) & 0xFF
    after = resize(late_target, {0: (0, 1), 1: (0, 0)}, swap, after,
                   announce={0: late_target, 1: None}, header_change=False)
    # Disagreeing targets
    bad_target = (mfc + 15) & 0xFF
    after = resize(bad_target, {0: (0, 1), 1: (0, 0)}, swap, after,
                   announce={0: bad_target, 1: (bad_target + 1) & 0xFF}, header_change=False)
    for address in deferred:
        after = scenario.read(after, address)
    # Request while nothing is armed
    lone = (mfc + 16) & 0xFF
    scenario.announce(after, 5, lone, lone, lone + 2, 5, 0)
    # Lane 5 moves to group 6 as its second member, lane 3 takes its place in group 5
    step6 = {**fixed, 0: [0, 1], 1: [4], 6: [2, 5], 5: [3]}
    after = resize((mfc + 19) & 0xFF, {5: (6, 1), 3: (5, 0)}, step6, latest(lone) + 40)
    for address in deferred:
        after = scenario.read(after, address)
    deferred.clear()
    # Resizes with only odd group IDs in use, then only even ones, each after
    # an APPLY of its layout. The lagging lanes 3 and 4 stay out of the others' groups.
    extra = list(range(6, lanes))
    layouts = (({1: [0, 1], 3: [3, 4], 5: [2], 7: [5] + extra}, {3: (3, 1), 4: (3, 0)}),
               ({0: [0, 1, 2], 2: [3], 4: [4], 6: [5] + extra}, {0: (0, 2), 2: (0, 0)}))
    for layout, moves in layouts:
        resume = scenario.reconfigure(after, layout)
        target = (next_frame(scenario, 0, resume, until) + 3) & 0xFF
        swapped = {group: list(members) for group, members in layout.items()}
        for lane, (group, member) in moves.items():
            swapped[group][member] = lane
        after = resize(target, moves, swapped, resume)
    for address in deferred:
        after = scenario.read(after, address)
    end = latest((target + 2) & 0xFF) + 100
    scenario.stop_and_finish(end)
    return scenario


def run_latency(lanes):
    scenario = Scenario("latency", lanes)
    order = list(range(lanes))[::-1]
    order = order[1::2] + order[0::2]
    groups = {3: order}
    cycle = base_setup(scenario, groups)
    for lane in range(lanes):
        scenario.pattern(cycle, lane, 0b0111)
        scenario.start(cycle, lane, 0x30)
    scenario.ops.append(Op(cycle + 400, model.OP_LATENCY))
    cycle += 400
    hold = 24
    previous = None
    for patterns, others in ((THREE_IN_FOUR, 0b0111), (TWO_IN_FOUR, 0b0101)):
        for lane in range(lanes):
            # The previous latest lane catches up while the others wait
            if previous is not None:
                waiting = [other for other in range(lanes) if other != previous]
                scenario.pause(cycle, cycle + 8, waiting)
                cycle += 8
            scenario.pause(cycle, cycle + 8, [lane])
            cycle += 8
            for other in range(lanes):
                if other != lane:
                    scenario.pattern(cycle, other, others)
            for mask in patterns:
                scenario.pattern(cycle, lane, mask)
                cycle += hold
            scenario.pattern(cycle, lane, others)
            previous = lane
    scenario.stop_and_finish(cycle + 40)
    return scenario


def run_backlog(lanes):
    """A late member leaves its group by a resize while the early members hold a backlog.

    Lanes 0 and 1 share a deskew macro and a gap phase, and lane 2 starts 80
    words behind them. From frame T lane 2 forms group 6 alone and stops once
    the resize is complete, so group 2 is then alone on the bus. Its rows are
    held to the latency limit from the time at which the backlog can have
    drained at a quarter word a cycle, plus a margin. The cases of
    lone_client_case follow, each from a core reset.
    """
    scenario = Scenario("backlog", lanes)
    early, late = [0, 1], 2
    group, spare = 2, 6
    cycle = base_setup(scenario, {group: early + [late]})
    mfc = 0x60
    for lane in range(lanes):
        mask = THREE_IN_FOUR[2] if lane in early else THREE_IN_FOUR[(lane + 2) % 4]
        scenario.pattern(cycle, lane, mask)
        scenario.start(cycle + (BACKLOG_LAG if lane == late else 0), lane, mfc)
    until = cycle + 16 * 342
    target = (mfc + 3) & 0xFF

    at = scenario.shadow_changes(cycle + 120, {group: early, spare: [late]})
    arm = quiet_cycle(scenario, at, until=until)
    if arm + AXI_SPACING + 30 > overhead_cycle(scenario, early[0], (target - 1) & 0xFF, until):
        raise model.ScenarioError(f"backlog at {lanes} lanes: ARM at {arm} comes too late")
    scenario.control(arm, model.CONTROL_ARM)
    scenario.announce(arm, late, target - 1, target - 1, target, spare, 0)
    scenario.header(arm, late, spare, 0, from_mfc=target)
    committed = quiet_cycle(scenario, overhead_cycle(scenario, late, (target - 1) & 0xFF, until) + 40, until=until)
    scenario.read(committed, model.REG_STATUS)

    switch = overhead_cycle(scenario, late, target, until)
    stop = overhead_cycle(scenario, late, (target + 1) & 0xFF, until) + 40
    scenario.read(quiet_cycle(scenario, stop, until=until), model.REG_STATUS)
    scenario.lane(stop, model.OP_STOP, late)
    backlog = BACKLOG_LAG * 3 // 4
    scenario.ops.append(Op(switch + 4 * backlog + BACKLOG_MARGIN, model.OP_LATENCY, arg=1 << group))
    end = switch + 6 * 342
    for lane in range(lanes):
        scenario.lane(end, model.OP_STOP, lane)
    cycle = scenario.register_sweep(end + 120)

    # A lock-loss case never comes last. The final sweep would read its
    # OVERFLOWS, which the interface leaves open for lanes four cycles apart.
    phased, common = LONE_LAYOUTS[lanes]
    for layout, loss in ((phased, False), (phased, True), (common, True), (common, False)):
        cycle = lone_client_case(scenario, cycle, layout, loss)
    scenario.stop_and_finish(cycle)
    return scenario


def lone_client_case(scenario, cycle, layout, loss):
    """Two clients at full rate from a core reset, then the first client alone on the bus.

    After LONE_SHARED frames the second client stops, either with its lanes
    idle from their next overhead on, or by a loss of lock: one of its lanes
    sends bad overhead CRCs from then on, while its other lanes run on and
    overflow once a frame because the client waits for the hunting lane.
    The first client's rows are held to the latency limit for LONE_WINDOW
    cycles, frame starts included, and the window closes at the next core
    reset. Returns the cycle at which the next case can start.
    """
    lanes = scenario.lanes
    patterns, delays, first, second, losing = layout
    groups = dict([first, second])

    # Core reset with the lanes stopped
    for lane in range(lanes):
        scenario.lane(cycle, model.OP_STOP, lane)
    reset = cycle + MIX_DRAIN + (-cycle) % 4
    scenario.ops.append(Op(reset, model.OP_LATENCY, arg=LATENCY_OFF))
    scenario.ops.append(Op(reset, model.OP_CORE_RESET, arg=MIX_RESET))
    cycle = reset + MIX_RESET
    scenario.axi_free = cycle + AXI_SPACING

    # Lanes lock on their first overhead, then APPLY maps them in mid-frame
    cycle += 20
    scenario.headers(cycle, groups)
    for lane in range(lanes):
        scenario.pattern(cycle, lane, patterns[lane])
        scenario.start(cycle + delays[lane], lane, 0x00)
    written = scenario.shadow(cycle, groups)
    until = cycle + (LONE_SHARED + LONE_LOST + 4) * 342
    apply = quiet_cycle(scenario, written + AXI_SPACING, span=64, until=until)
    scenario.control(apply, model.CONTROL_APPLY)
    frame = (next_frame(scenario, first[1][0], apply, until) + LONE_SHARED) & 0xFF

    # Second client stops after its tenth frame
    if loss:
        scenario.corrupt(cycle, losing, frame, model.CORRUPT_CRC, count=LONE_LOST)
        alone = overhead_cycle(scenario, losing, frame, until)
    else:
        stops = [overhead_cycle(scenario, lane, frame, until) for lane in second[1]]
        for lane, at in zip(second[1], stops):
            scenario.lane(at, model.OP_STOP, lane)
        alone = min(stops)
    scenario.ops.append(Op(alone, model.OP_LATENCY, arg=1 << first[0]))
    end = alone + LONE_WINDOW
    for lane in range(lanes):
        scenario.lane(end, model.OP_STOP, lane)
    if not loss:
        return end

    # Lock lost at the second bad overhead, read once the lanes are idle
    scenario.corrupt(end, losing, 0, 0, count=0)      # good overheads in the next case
    cycle = end + 120
    for address in (model.REG_STATUS, lane_counter(losing, "crc"), lane_counter(losing, "lost")):
        cycle = scenario.read(cycle, address)
    return scenario.axi_free


def run_workload(lanes):
    scenario = Scenario("workload", lanes)
    layouts = {
        8: ({0: [0, 1, 2], 1: [3, 4], 2: [5, 6], 3: [7]}, [0, 54, 134, 0, 80, 107, 0, 20]),
        7: ({0: [0, 1, 2], 1: [3, 4], 2: [5], 3: [6]}, [0, 54, 134, 0, 80, 0, 20]),
        6: ({0: [0, 1, 2], 1: [3, 4], 2: [5]}, [0, 54, 134, 0, 80, 0]),
    }
    groups, offsets = layouts[lanes]
    cycle = base_setup(scenario, groups)
    for lane in range(lanes):
        scenario.pattern(cycle, lane, THREE_IN_FOUR[lane % 4])
        scenario.start(cycle + offsets[lane], lane, 0x00)
    settle = cycle + 2 * 342 + 200
    window = 10240
    scenario.measure(settle, settle + window)
    scenario.stop_and_finish(settle + window + 60)
    return scenario


def partitions(total, largest=None):
    largest = total if largest is None else largest
    if total == 0:
        return [()]
    result = []
    for size in range(min(total, largest), 0, -1):
        result += [(size,) + rest for rest in partitions(total - size, size)]
    return result


def mix_layout(sizes, assignment, rng):
    """Group IDs to lanes for one mix.

    Assignment 0 puts the clients on consecutive lanes from lane 0 with IDs
    0, 1, 2 and so on. Assignment 1 shuffles the lanes, gives the one-lane
    clients IDs of one parity first and the larger clients IDs at random.
    """
    lanes = sum(sizes)
    if assignment == 0:
        order = list(range(lanes))
        ids = list(range(len(sizes)))
    else:
        order = rng.sample(range(lanes), lanes)
        lone = [client for client, size in enumerate(sizes) if size == 1]
        ids = [None] * len(sizes)
        for client, group in zip(lone, MIX_LONE_IDS):
            ids[client] = group
        free = [group for group in range(model.GROUPS) if group not in ids]
        rng.shuffle(free)
        for client in range(len(sizes)):
            if ids[client] is None:
                ids[client] = free.pop()
    groups = {}
    for client, size in enumerate(sizes):
        groups[ids[client]] = order[:size]
        order = order[size:]
    return groups


def mix_timing(timing, lanes):
    """Gap pattern and start delay of each lane."""
    if timing == "aligned":
        return [THREE_IN_FOUR[0]] * lanes, [0] * lanes
    if timing == "phases":
        return [THREE_IN_FOUR[lane % 4] for lane in range(lanes)], [0] * lanes
    if timing == "skew":
        return [THREE_IN_FOUR[0]] * lanes, list(MIX_SKEW[:lanes])
    return [THREE_IN_FOUR[lane % 4] for lane in range(lanes)], list(MIX_WIDE_SKEW[:lanes])


def run_mixes(lanes):
    """Each client mix from a core reset, at full rate.

    The lanes lock on their first overhead and are then mapped by APPLY, so
    every mix starts from the same state whatever ran before it. A mix is
    measured on its own window once the APPLY has settled, and every lane's
    OVERFLOWS is read at the end of the window. The op argument carries the
    group sizes in bits 31:0, the minimum rate in hundredths in bits 51:32,
    the timing in bits 55:52 and the assignment in bits 59:56.
    """
    scenario = Scenario("mixes", lanes)
    rng = random.Random(300 + lanes)
    minimum = MIX_GOAL * lanes * 100 // 8
    cycle = 0
    for sizes in partitions(lanes):
        for timing_index, timing in enumerate(MIX_TIMINGS):
            for assignment in (0, 1):
                if cycle:
                    for lane in range(lanes):
                        scenario.lane(cycle, model.OP_STOP, lane)
                    reset = cycle + MIX_DRAIN + (-cycle) % 4
                    scenario.ops.append(Op(reset, model.OP_CORE_RESET, arg=MIX_RESET))
                    cycle = reset + MIX_RESET
                    scenario.axi_free = cycle + AXI_SPACING

                cycle += 20
                patterns, delays = mix_timing(timing, lanes)
                for lane in range(lanes):
                    scenario.pattern(cycle, lane, patterns[lane])
                    scenario.start(cycle + delays[lane], lane, 0x00)

                groups = mix_layout(sizes, assignment, rng)
                begin = scenario.reconfigure(cycle, groups) + MIX_SETTLE + max(delays)
                label = sum(size << (4 * client) for client, size in enumerate(sizes))
                label |= (minimum << 32) | (timing_index << 52) | (assignment << 56)
                scenario.ops.append(Op(begin, OP_MIX_START, arg=label))
                cycle = begin + MIX_WINDOW
                scenario.ops.append(Op(cycle, OP_MIX_END))
                for lane in range(lanes):
                    scenario.read(cycle, lane_counter(lane, "overflow"))
                cycle = scenario.axi_free
    scenario.stop_and_finish(cycle)
    return scenario


def run_core_reset(lanes):
    scenario = Scenario("core_reset", lanes)
    scenario.procedure(10, PROC_CORE_RESET_AXI, length=1400)
    groups = {1: [0, 1], 4: [2, 3, 4], 6: [5]}
    if lanes >= 7:
        groups[2] = list(range(6, lanes))
    cycle = base_setup(scenario, groups, start=1500)
    for lane in range(lanes):
        scenario.pattern(cycle, lane, THREE_IN_FOUR[lane % 4])
        scenario.start(cycle + 5 * lane, lane, 0x70)
    # Core reset in mid-traffic
    reset = cycle + 900
    scenario.ops.append(Op(reset, model.OP_CORE_RESET, arg=6))
    after = reset + 40
    for address in (model.REG_STATUS, model.REG_IRQ_ENABLE, model.REG_SHADOW_MAP, model.REG_ACTIVE_MAP,
                    model.REG_RESYNCS, model.REG_ROWS + 4, model.REG_LANE_COUNTERS + 8):
        after = scenario.read(after, address)
    regroup = {1: [1, 0], 4: [4, 3, 2], 6: [5]}
    if lanes >= 7:
        regroup[2] = list(range(6, lanes))
    after = scenario.reconfigure(after, regroup) + 700
    # First word after reset: lane 0's sof comes at the first edge out of reset,
    # lane 1's at the last edge in reset
    length = 3
    second = after + (-(after + length)) % 4
    for lane in (0, 1):
        scenario.lane(second - 10, model.OP_STOP, lane)
    scenario.ops.append(Op(second, model.OP_CORE_RESET, arg=length))
    scenario.lane(second + length, model.OP_PATTERN, 0, 0b0111)
    scenario.lane(second + length, model.OP_START, 0, 0x11)
    scenario.lane(second + length - 1, model.OP_PATTERN, 1, 0b1011)
    scenario.lane(second + length - 1, model.OP_START, 1, 0x22)
    scenario.axi_free = second + length + 20
    scenario.read(second + length + 150, model.REG_STATUS)

    # AXI requests back to back around short core resets at both axi_clk phases
    resets = []
    reset = 100
    for trial in range(RESET_OFFSETS * len(RESET_LENGTHS)):
        length = RESET_LENGTHS[trial // RESET_OFFSETS]
        resets.append((reset, length))
        reset += length + RESET_GAP + trial % RESET_OFFSETS
    window = reset + 100
    first = scenario.procedure(second + 400, PROC_RESET_PORT, window, length=window + 100)
    for reset, length in resets:
        scenario.ops.append(Op(first + reset, model.OP_CORE_RESET, arg=length))
    scenario.stop_and_finish(first + window + 200)
    return scenario


def run_axi_reset(lanes):
    scenario = Scenario("axi_reset", lanes)
    groups = {0: [0, 1], 3: [2, 3, 4], 7: list(range(5, lanes))}
    cycle = base_setup(scenario, groups)
    for lane in range(lanes):
        scenario.pattern(cycle, lane, THREE_IN_FOUR[(lane + 1) % 4])
        scenario.start(cycle + 7 * lane, lane, 0xA0)
    scenario.corrupt(0, 2, 0xA2, model.CORRUPT_CRC)
    at = cycle + 300
    for variant in range(4):
        at = scenario.procedure(at, PROC_AXI_RESET, variant, length=80) + 100
    scenario.stop_and_finish(cycle + 1500)
    return scenario


def map_entry(group, member):
    return 1 | (group << 4) | (member << 8)


def pair_sweep(scenario, cycle):
    """Every lane pair (n, n+1) in every group, with all other lanes disabled.

    Each step applies the pair as members 0 and 1, swaps the member indices
    and applies the swap twice, then tries the pair with both at member 0,
    which APPLY must refuse, and finally moves lane n+1 alone to the next
    group ID, which APPLY must accept.
    """
    lanes = scenario.lanes
    pending = [model.REG_IRQ_STATUS]
    for first in range(lanes):
        second = (first + 1) % lanes
        active_map = [model.REG_ACTIVE_MAP + 4 * first, model.REG_ACTIVE_MAP + 4 * second]
        for group in range(model.GROUPS):
            next_group = (group + 1) % model.GROUPS

            # Pair as members 0 and 1
            entries = {first: map_entry(group, 0), second: map_entry(group, 1)}
            cycle = scenario.shadow_entries_with_reads(cycle, entries, pending)
            cycle = scenario.control(cycle, model.CONTROL_APPLY)

            # Member swap, applied twice
            entries = {first: map_entry(group, 1), second: map_entry(group, 0)}
            cycle = scenario.shadow_entries_with_reads(cycle, entries, [model.REG_RESYNCS])
            cycle = scenario.control(cycle, model.CONTROL_APPLY)
            cycle = scenario.write_read(cycle, model.REG_CONTROL, model.CONTROL_APPLY, model.REG_RESYNCS)

            # Both at member 0
            entries = {first: map_entry(group, 0), second: map_entry(group, 0)}
            cycle = scenario.shadow_entries_with_reads(cycle, entries, [model.REG_RESYNCS])
            cycle = scenario.control(cycle, model.CONTROL_APPLY)
            cycle = scenario.read_chain(cycle, [model.REG_MAP_ERRORS, model.REG_IRQ_STATUS])
            cycle = scenario.write_read(cycle, model.REG_IRQ_STATUS, 0xFF, active_map[0])

            # Lane n+1 alone in the next group
            entries = {first: map_entry(group, 0), second: map_entry(next_group, 0)}
            cycle = scenario.shadow_entries_with_reads(cycle, entries, [active_map[1]])
            cycle = scenario.control(cycle, model.CONTROL_APPLY)
            pending = active_map

    # MAP_ERRORS of the last accepted step is read in the chain of the next one
    cycle = scenario.read_chain(cycle, [*pending, model.REG_MAP_ERRORS])
    return scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)


def empty_group_sweep(scenario, cycle):
    """ARM with group g emptied into group g xor 1, which keeps its member, for every g."""
    lanes = scenario.lanes
    for group in range(model.GROUPS):
        partner = group ^ 1
        leaving = group % lanes
        staying = (group + 3) % lanes
        entries = {leaving: map_entry(group, 0), staying: map_entry(partner, 0)}
        cycle = scenario.shadow_entries_with_reads(cycle, entries)
        cycle = scenario.control(cycle, model.CONTROL_APPLY)
        entries = {leaving: map_entry(partner, 1), staying: map_entry(partner, 0)}
        cycle = scenario.shadow_entries_with_reads(cycle, entries)
        cycle = scenario.control(cycle, model.CONTROL_ARM)
        reads = [model.REG_MAP_ERRORS, model.REG_STATUS, model.REG_ACTIVE_MAP + 4 * leaving]
        cycle = scenario.read_chain(cycle, reads)
    return cycle


def member_table_sweep(scenario, cycle):
    """All lanes in one group at every rotation of their member indices, for every group ID.

    Each map is applied twice, and the second APPLY changes no member, so
    RESYNCS must stay where the first one left it.
    """
    lanes = scenario.lanes
    for group in range(model.GROUPS):
        for rotation in range(lanes):
            entries = {lane: map_entry(group, (lane + rotation) % lanes) for lane in range(lanes)}
            cycle = scenario.shadow_entries_with_reads(cycle, entries, [model.REG_RESYNCS])
            cycle = scenario.control(cycle, model.CONTROL_APPLY)
            cycle = scenario.write_read(cycle, model.REG_CONTROL, model.CONTROL_APPLY, model.REG_RESYNCS)
    return cycle


def member_gap_sweep(scenario, cycle):
    """Each lane alone at a member index that no valid map reaches at this lane count, in every group.

    APPLY must refuse every one of them.
    """
    lanes = scenario.lanes
    for lane in range(lanes):
        for group in range(model.GROUPS):
            for member in range(lanes, 8):
                entries = {lane: map_entry(group, member)}
                cycle = scenario.shadow_entries_with_reads(cycle, entries, [model.REG_MAP_ERRORS])
                cycle = scenario.control(cycle, model.CONTROL_APPLY)
    return scenario.read_chain(cycle, [model.REG_MAP_ERRORS, model.REG_ACTIVE_MAP + 4 * (lanes - 1)])


def run_registers(lanes):
    scenario = Scenario("registers", lanes)
    cycle = 20
    addresses = [model.REG_ID, model.REG_CONFIG, model.REG_CONTROL, model.REG_STATUS,
                 model.REG_IRQ_STATUS, model.REG_IRQ_ENABLE]
    addresses += [model.REG_SHADOW_MAP + 4 * lane for lane in range(8)]
    addresses += [model.REG_ACTIVE_MAP + 4 * lane for lane in range(8)]
    addresses += [model.REG_SKEW_ERRORS, model.REG_MAP_ERRORS, model.REG_RESYNCS]
    addresses += [model.REG_LANE_COUNTERS + 4 * index for index in range(32)]
    addresses += [model.REG_ROWS + 4 * group for group in range(8)]
    unmapped = [0x018, 0x01C, 0x060, 0x07C, 0x08C, 0x0FC, 0x180, 0x1FC, 0x220, 0x3FC, 0x800, 0xFFC]
    for address in addresses + unmapped + [0x001, 0x006, 0x00F]:
        cycle = scenario.read(cycle, address)
    # Writes: unmapped, read-only, RW with strobes, W1C
    for address in unmapped[:4]:
        cycle = scenario.write(cycle, address, 0xFFFFFFFF)
    for address in (model.REG_ID, model.REG_CONFIG, model.REG_STATUS, model.REG_ACTIVE_MAP,
                    model.REG_RESYNCS, model.REG_LANE_COUNTERS, model.REG_ROWS):
        cycle = scenario.write(cycle, address, 0xFFFFFFFF)
        cycle = scenario.read(cycle, address)
    cycle = scenario.write(cycle, model.REG_IRQ_ENABLE, 0xFFFFFFFF)
    cycle = scenario.read(cycle, model.REG_IRQ_ENABLE)
    cycle = scenario.write(cycle, model.REG_IRQ_ENABLE, 0, strobe=0b1110)
    cycle = scenario.read(cycle, model.REG_IRQ_ENABLE)
    cycle = scenario.write(cycle, model.REG_IRQ_ENABLE, 0x0F, strobe=0b0001)
    cycle = scenario.read(cycle, model.REG_IRQ_ENABLE)
    cycle = scenario.write(cycle, model.REG_SHADOW_MAP, 0xFFFFF771)
    cycle = scenario.read(cycle, model.REG_SHADOW_MAP)
    cycle = scenario.write(cycle, model.REG_SHADOW_MAP, 0)
    cycle = scenario.write(cycle, model.REG_SHADOW_MAP, 0xFFFFFFFF, strobe=0b0010)
    cycle = scenario.read(cycle, model.REG_SHADOW_MAP)
    cycle = scenario.write(cycle, model.REG_SHADOW_MAP, 0xFFFFFCFE, strobe=0b0001)
    cycle = scenario.read(cycle, model.REG_SHADOW_MAP)
    cycle = scenario.write(cycle, model.REG_SHADOW_MAP + 4, 0xFFFFFF12, strobe=0b0001)
    cycle = scenario.read(cycle, model.REG_SHADOW_MAP + 4)
    cycle = scenario.write(cycle, model.REG_IRQ_ENABLE, 0xFFFFFF00, strobe=0b1110)
    cycle = scenario.read(cycle, model.REG_IRQ_ENABLE)
    for lane in range(lanes, 8):
        cycle = scenario.write(cycle, model.REG_SHADOW_MAP + 4 * lane, 0x001)
        cycle = scenario.read(cycle, model.REG_SHADOW_MAP + 4 * lane)
    cycle = scenario.write_read(cycle, model.REG_IRQ_ENABLE, 0x5A, model.REG_IRQ_ENABLE)
    cycle = scenario.write_read(cycle, model.REG_SHADOW_MAP + 8, 0x121, model.REG_SHADOW_MAP + 8)
    # Map actions: invalid APPLY, refused ARM, valid APPLY
    cycle = scenario.write(cycle, model.REG_SHADOW_MAP + 8, 0)
    cycle = scenario.control(cycle, model.CONTROL_APPLY)
    cycle = scenario.read(cycle, model.REG_MAP_ERRORS)
    cycle = scenario.write(cycle, model.REG_SHADOW_MAP, 0x001)
    cycle = scenario.write(cycle, model.REG_SHADOW_MAP + 4, 0x101)
    base = {0: list(range(lanes - 2))}
    cycle = scenario.shadow(cycle, base)
    cycle = scenario.control(cycle, model.CONTROL_APPLY)
    for address in (model.REG_MAP_ERRORS, model.REG_RESYNCS, model.REG_ACTIVE_MAP, model.REG_ACTIVE_MAP + 4):
        cycle = scenario.read(cycle, address)
    cycle = scenario.control(cycle, model.CONTROL_ARM)
    cycle = scenario.read(cycle, model.REG_MAP_ERRORS)
    # Armed: shadow writes refused, APPLY and ARM refused, DISARM clears
    grown = {0: list(range(lanes - 2)), 2: [lanes - 2]}
    cycle = scenario.shadow(cycle, grown)
    cycle = scenario.control(cycle, model.CONTROL_ARM)
    cycle = scenario.read(cycle, model.REG_STATUS)
    cycle = scenario.write(cycle, model.REG_SHADOW_MAP, 0x071)
    cycle = scenario.read(cycle, model.REG_SHADOW_MAP)
    cycle = scenario.control(cycle, model.CONTROL_APPLY)
    cycle = scenario.control(cycle, model.CONTROL_ARM)
    cycle = scenario.read(cycle, model.REG_MAP_ERRORS)
    cycle = scenario.control(cycle, model.CONTROL_DISARM)
    cycle = scenario.read(cycle, model.REG_STATUS)
    cycle = scenario.write(cycle, model.REG_SHADOW_MAP + 4 * (lanes - 2), 0)
    # RESYNCS after every APPLY: swaps, moves to another ID, untouched groups
    for groups in APPLY_SEQUENCE:
        cycle = scenario.shadow(cycle, groups)
        cycle = scenario.control(cycle, model.CONTROL_APPLY)
        cycle = scenario.read(cycle, model.REG_RESYNCS)
    # ARM accepted while every active group keeps a member in the shadow map
    singles = {lane: [lane] for lane in range(lanes)}
    exchanged = {**singles, 0: [1], 1: [0]}
    for active, shadow in ARM_PAIRS + ((singles, exchanged),):
        cycle = scenario.shadow(cycle, active)
        cycle = scenario.control(cycle, model.CONTROL_APPLY)
        cycle = scenario.shadow(cycle, shadow)
        cycle = scenario.control(cycle, model.CONTROL_ARM)
        cycle = scenario.read(cycle, model.REG_STATUS)
        cycle = scenario.read(cycle, model.REG_MAP_ERRORS)
        cycle = scenario.control(cycle, model.CONTROL_DISARM)
    # Map validity and member swaps for every lane pair, then ARM emptying each group
    cycle = pair_sweep(scenario, cycle)
    cycle = empty_group_sweep(scenario, cycle)
    cycle = scenario.shadow(cycle, base)
    cycle = scenario.control(cycle, model.CONTROL_APPLY)
    # Interrupts
    cycle = scenario.read(cycle, model.REG_IRQ_STATUS)
    cycle = scenario.write(cycle, model.REG_IRQ_ENABLE, 0x40)
    cycle = scenario.check_irq(cycle + 8)
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0x40)
    cycle = scenario.check_irq(cycle + 8)
    cycle = scenario.read(cycle, model.REG_IRQ_STATUS)
    cycle = scenario.control(cycle, model.CONTROL_CLEAR)
    for address in (model.REG_MAP_ERRORS, model.REG_RESYNCS):
        cycle = scenario.read(cycle, address)
    # Traffic on group 0, a CRC storm on the two last lanes
    scenario.headers(0, base)
    for lane in range(lanes - 2):
        scenario.pattern(cycle, lane, 0b0111)
        scenario.start(cycle + lane, lane, 0x55)
    storm = cycle + 400
    for lane in (lanes - 2, lanes - 1):
        scenario.pattern(storm, lane, 0b0111 if lane == lanes - 2 else 0b1110)
        scenario.lane(storm, model.OP_STORM, lane, 1)
        scenario.lane(storm, model.OP_START, lane, 0)
    cycle = scenario.procedure(storm + 40, PROC_COUNTER_STORM, lanes - 1, length=500)
    cycle = scenario.procedure(cycle, PROC_ROWS_RACE, 0, length=400)
    for lane in (lanes - 2, lanes - 1):
        scenario.pattern(cycle, lane, 0)
    for lane in (lanes - 2, lanes - 1):
        cycle = scenario.read(cycle + 40, model.REG_LANE_COUNTERS + 16 * lane)
    cycle = scenario.read(cycle, model.REG_IRQ_STATUS)
    # IRQ_STATUS read against irq, with one CRC event on the last lane at each offset from the read.
    # The clear below removes the events from the counters.
    cycle = scenario.procedure(cycle, PROC_IRQ_AGREEMENT, lanes - 1, length=IRQ_AGREEMENT_LENGTH)
    # Counters cleared in mid-traffic, ROWS checked against the bus afterwards
    cycle = scenario.control(cycle, model.CONTROL_CLEAR)
    cycle = scenario.read(cycle + 100, model.REG_LANE_COUNTERS + 16 * (lanes - 1))
    cycle = scenario.write(cycle + 100, model.REG_IRQ_STATUS, 0xFF)
    end = cycle + 100
    for lane in range(lanes):
        scenario.lane(end, model.OP_STOP, lane)
    cycle = scenario.procedure(end + 120, PROC_ROWS_AFTER_CLEAR, 0, length=60)
    cycle = scenario.read(cycle, model.REG_IRQ_STATUS)
    cycle = scenario.read(cycle, model.REG_STATUS)
    # Member tables with the traffic stopped: unchanged maps applied again, members above the lane count
    cycle = member_table_sweep(scenario, cycle)
    cycle = member_gap_sweep(scenario, cycle)
    # ROWS[0] depends on when the clear took effect, so the procedure above covers it
    cycle = scenario.register_sweep(cycle, enable=0x3C, skip=(model.REG_ROWS,))
    scenario.ops.append(Op(cycle + 40, model.OP_FINISH))
    return scenario


# RECOVERY RUN

class RecoveryScenario(Scenario):
    """A scenario whose steps also carry their expected outcome, worked out by hand.

    The outcomes are checked against the model's result before the case file
    is written, so a rule that the model lacks stops the generator.
    """

    def __init__(self, name, lanes):
        super().__init__(name, lanes)
        self.expectations = []
        self.overflows = 0
        self.marks = [0]

    def expect_read(self, cycle, address, value, mask=0xFFFFFFFF):
        cycle = self.read(cycle, address)
        self.expectations.append(("read", len(self.ops) - 1, value, mask))
        return cycle

    def expect_write(self, cycle, address, data, response):
        cycle = self.write(cycle, address, data)
        self.expectations.append(("write", len(self.ops) - 1, response))
        return cycle

    def expect_writes_since(self, first, response=model.RESP_OKAY):
        for index in range(first, len(self.ops)):
            if self.ops[index].code == model.OP_WRITE:
                self.expectations.append(("write", index, response))

    def expect_stream(self, check):
        self.expectations.append(("stream", check))

    def mark(self, cycle):
        # Client rows from `cycle` on are judged only by the checks added after the mark
        self.marks.append(cycle)

    def window(self):
        """Cycles of the client rows that the checks added now judge, from the last mark to the next."""
        index = len(self.marks) - 1
        return lambda: (self.marks[index], self.marks[index + 1] if index + 1 < len(self.marks) else None)

    def clear_counters(self, cycle):
        # Overflows planned before the clear no longer show in the final counts
        self.overflows = 0
        return self.control(cycle, model.CONTROL_CLEAR)

    def unmet(self, result):
        problems = []
        for item in self.expectations:
            if item[0] == "stream":
                problems += item[1](result)
                continue
            op = self.ops[item[1]]
            data, _, response = result.reads[item[1]]
            address = op.misc & 0xFFF
            if item[0] == "read":
                value, mask = item[2], item[3]
                if response != model.RESP_OKAY or (data & mask) != (value & mask):
                    problems.append(f"read of {address:#05x} at cycle {op.cycle} gives {data:#x}, "
                                    f"not {value:#x} (mask {mask:#x})")
            elif response != item[2]:
                problems.append(f"write to {address:#05x} at cycle {op.cycle} is answered {response}, not {item[2]}")
        return problems


def delivered_frames(rows, window=(0, None)):
    """Each stretch of one client's rows between core resets, as {mfc: [members, first word, words]}.

    Only rows sent within `window` (first cycle, end cycle or None) count, so
    that a frame number used again after the MFC wraps is judged apart.
    """
    since, until = window
    stretches = [{}]
    for row in rows:
        if row[0] == "reset":
            stretches.append({})
            continue
        if row[0] < since or (until is not None and row[0] >= until):
            continue
        for lane, mfc, index, members in row[1]:
            word = index * len(members) + members.index(lane)
            record = stretches[-1].setdefault(mfc, [members, word, 0])
            record[2] += 1
    return stretches


def expect_frames(scenario, group, stretch, members, whole, dropped=()):
    """Frames `whole` of `group` delivered complete by `members`, frames `dropped` not at all."""
    lanes = list(members)
    window = scenario.window()

    def check(result):
        stretches = delivered_frames(result.rows[group], window())
        if stretch >= len(stretches):
            return [f"client {group}: no rows after core reset {stretch}"]
        frames = stretches[stretch]
        problems = []
        for mfc in whole:
            record = frames.get(mfc & 0xFF)
            if record is None or list(record[0]) != lanes or record[1] != 0 \
                    or record[2] != model.PAYLOAD_WORDS * len(lanes):
                problems.append(f"client {group} frame {mfc & 0xFF:#04x}: {record}, expected whole from {lanes}")
        for mfc in dropped:
            if (mfc & 0xFF) in frames:
                problems.append(f"client {group} frame {mfc & 0xFF:#04x} delivered, expected dropped")
        return problems

    scenario.expect_stream(check)


def expect_first_frame(scenario, group, stretch, mfc):
    window = scenario.window()

    def check(result):
        stretches = delivered_frames(result.rows[group], window())
        frames = list(stretches[stretch]) if stretch < len(stretches) else []
        if not frames or frames[0] != mfc & 0xFF:
            return [f"client {group}: first frame after core reset {stretch} is "
                    f"{frames[0] if frames else None}, expected {mfc & 0xFF:#04x}"]
        return []

    scenario.expect_stream(check)


def overheads_of(scenario, mfc, until):
    frames = timeline(scenario.ops, scenario.lanes, until)
    return [frames[lane][mfc & 0xFF][0] for lane in range(scenario.lanes)]


def word_cycle(scenario, lane, mfc, index, until):
    return timeline(scenario.ops, scenario.lanes, until)[lane][mfc & 0xFF][1][index]


def quiet_reads(scenario, cycle, reads):
    """Expected reads, each placed where no overhead falls near it."""
    for address, value, mask in reads:
        cycle = quiet_cycle(scenario, max(cycle, scenario.axi_free))
        cycle = scenario.expect_read(cycle, address, value, mask)
    return cycle


def lane_counter(lane, name):
    return model.REG_LANE_COUNTERS + 16 * lane + 4 * ("crc", "field", "lost", "overflow").index(name)


def recovery_layouts(lanes):
    """Two maps that differ only in lanes 2 and 5, which trade groups 2 and 5."""
    common = {1: [0, 1], 3: [4]}
    if lanes > 6:
        common[4] = list(range(lanes - 1, 5, -1))
    return {**common, 2: [2, 3], 5: [5]}, {**common, 2: [5, 3], 5: [2]}


def sof_in_payload_case(scenario, cycle, frame):
    """lane_sof at payload positions of both groups, then one lost frame on each of three lanes."""
    until = cycle + 342 * 14

    # Early, mid-frame and on the last payload word, and around an overhead
    marks = [(1, 0, 0), (1, 1, 100), (1, 2, 254), (4, 0, 0), (4, 1, 100), (4, 2, 254)]
    marks += [(1, 3, index) for index in range(120, 124)]
    marks += [(0, 3, 254), (1, 3, 254), (1, 4, 0), (4, 4, 0)]

    # A payload word that is also an overhead with a good CRC, on each of the three lanes
    for lane in (0, 1, 4):
        found = [(offset, index) for offset in range(6) for index in range(model.PAYLOAD_WORDS)
                 if model.decode_overhead(model.payload_word(lane, (frame + offset) & 0xFF, index))["crc_ok"]]
        if not found:
            raise model.ScenarioError(f"recovery: no payload word of lane {lane} carries a good CRC")
        marks.append((lane, *found[0]))
    for lane, offset, index in marks:
        scenario.lane(word_cycle(scenario, lane, frame + offset, index, until), model.OP_SOF_IN_PAYLOAD, lane)

    # Lost at the overhead: CRC on member 1, missing sof on the lone member, MFC on member 0
    scenario.corrupt(cycle, 1, frame + 6, model.CORRUPT_CRC)
    scenario.corrupt(cycle, 4, frame + 7, model.CORRUPT_NO_SOF)
    scenario.corrupt(cycle, 0, frame + 8, model.CORRUPT_MFC)

    # Counters untouched by the marks
    reads = [(lane_counter(lane, name), 0, 0xFFFFFFFF) for lane in (0, 1, 4) for name in ("crc", "field", "lost")]
    reads += [(address, 0, 0xFFFFFFFF) for address in (model.REG_SKEW_ERRORS, model.REG_RESYNCS,
                                                        model.REG_MAP_ERRORS, model.REG_IRQ_STATUS)]
    cycle = quiet_reads(scenario, max(overheads_of(scenario, frame + 4, until)) + 40, reads)
    if cycle > min(overheads_of(scenario, frame + 6, until)):
        raise model.ScenarioError(f"recovery: counter reads run into frame {frame + 6:#04x}")

    counts = {(1, "crc"): 1, (1, "lost"): 1, (4, "field"): 1, (4, "lost"): 1, (0, "field"): 1, (0, "lost"): 1}
    reads = [(lane_counter(lane, name), counts.get((lane, name), 0), 0xFFFFFFFF)
             for lane in (0, 1, 4) for name in ("crc", "field", "lost")]
    reads += [(model.REG_RESYNCS, 0, 0xFFFFFFFF), (model.REG_IRQ_STATUS, 0x03, 0xFFFFFFFF)]
    cycle = quiet_reads(scenario, max(overheads_of(scenario, frame + 10, until)) + 40, reads)

    frames = range(frame, frame + 10)
    expect_frames(scenario, 1, 0, [0, 1], [mfc for mfc in frames if mfc not in (frame + 6, frame + 8)],
                  [frame + 6, frame + 8])
    expect_frames(scenario, 3, 0, [4], [mfc for mfc in frames if mfc != frame + 7], [frame + 7])
    return scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)


class ResizeSteps:
    """Resizes between the two recovery layouts, with the checks after each one."""

    def __init__(self, scenario, layouts):
        self.scenario = scenario
        self.layouts = layouts
        self.active = layouts[0]
        self.map_errors = 0
        self.armed_at = 0

    def until(self, cycle):
        return cycle + 342 * 8

    def entries(self, groups):
        values = {lane: 0 for lane in range(self.scenario.lanes)}
        for group, members in groups.items():
            for member, lane in enumerate(members):
                values[lane] = map_entry(group, member)
        return values

    def other(self):
        return self.layouts[1] if self.active is self.layouts[0] else self.layouts[0]

    def latest(self, mfc, cycle):
        return max(overheads_of(self.scenario, mfc, self.until(cycle)))

    def write_shadow(self, cycle, groups):
        first = len(self.scenario.ops)
        cycle = self.scenario.shadow_changes(cycle, groups)
        self.scenario.expect_writes_since(first)
        return cycle

    def arm(self, cycle, shadow, lead):
        """ARM with the shadow map written, ARMED read and a shadow write refused.

        Returns the first target whose frame T - lead starts on every lane
        after those accesses.
        """
        scenario = self.scenario
        cycle = quiet_cycle(scenario, self.write_shadow(cycle, shadow), until=self.until(cycle))
        arm = scenario.control(cycle, model.CONTROL_ARM)
        self.armed_at = arm
        after = scenario.expect_read(arm, model.REG_STATUS, 0x1, 0x3)
        after = scenario.expect_write(after, model.REG_SHADOW_MAP, 0x771, model.RESP_SLVERR)
        target = next_frame(scenario, 0, arm, self.until(arm)) + lead
        while min(overheads_of(scenario, target - lead, self.until(arm))) < after + 2 * AXI_SPACING:
            target += 1
        return target & 0xFF

    def request(self, lane, frame, target, group, member):
        self.scenario.announce(self.armed_at, lane, frame, frame, target, group, member)

    def after_error(self, cycle, shadow, counted=1):
        """Nothing armed, no map changed, and the shadow map writable again."""
        scenario = self.scenario
        self.map_errors += counted
        active = self.entries(self.active)
        values = self.entries(shadow)
        reads = [(model.REG_MAP_ERRORS, self.map_errors, 0xFFFFFFFF),
                 (model.REG_IRQ_STATUS, 0x40 if counted else 0, 0xFFFFFFFF),
                 (model.REG_STATUS, 0, 0x3),
                 (model.REG_SHADOW_MAP, active[0], 0xFFFFFFFF)]
        reads += [(model.REG_ACTIVE_MAP + 4 * lane, active[lane], 0xFFFFFFFF) for lane in (2, 5)]
        reads += [(model.REG_SHADOW_MAP + 4 * lane, values[lane], 0xFFFFFFFF) for lane in (2, 5)]
        cycle = quiet_reads(scenario, cycle, reads)
        cycle = scenario.expect_write(cycle, model.REG_SHADOW_MAP + 8, 0x001, model.RESP_OKAY)
        cycle = scenario.expect_read(cycle, model.REG_SHADOW_MAP + 8, 0x001)
        scenario.shadow_entries[2] = 0x001
        return scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)

    def resize(self, cycle):
        """A correct resize to the other layout, read while committed and after it completes."""
        scenario = self.scenario
        shadow = self.other()
        new = self.entries(shadow)
        target = self.arm(cycle, shadow, 1)
        for lane in (2, 5):
            self.request(lane, target - 1, target, (new[lane] >> 4) & 7, (new[lane] >> 8) & 7)
            scenario.header(self.armed_at, lane, (new[lane] >> 4) & 7, (new[lane] >> 8) & 7, from_mfc=target)
        committed = quiet_cycle(scenario, self.latest(target - 1, cycle) + 40, until=self.until(cycle))
        scenario.expect_read(committed, model.REG_STATUS, 0x3 | (target << 8), 0xFF03)
        done = quiet_cycle(scenario, self.latest(target, cycle) + 60, until=self.until(cycle))
        reads = [(model.REG_STATUS, 0, 0x3), (model.REG_IRQ_STATUS, 0x80, 0xFFFFFFFF),
                 (model.REG_MAP_ERRORS, self.map_errors, 0xFFFFFFFF)]
        reads += [(model.REG_ACTIVE_MAP + 4 * lane, new[lane], 0xFFFFFFFF) for lane in (2, 5)]
        cycle = quiet_reads(scenario, done, reads)
        self.active = shadow
        for group in (2, 5):
            expect_frames(scenario, group, 0, shadow[group], [target, target + 1])
        return scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)

    def failed(self, cycle, requests):
        """An armed resize cancelled by a resize error, then a correct one.

        Each request is (lane, frame from T, target from T, group, member).
        """
        shadow = self.other()
        target = self.arm(cycle, shadow, 2)
        for lane, frame, offset, group, member in requests:
            self.request(lane, target + frame, target + offset, group, member)
        cycle = self.latest(target - 1, cycle) + 40
        cycle = self.after_error(cycle, shadow)
        return self.resize(cycle)


def resize_exit_case(scenario, cycle):
    """Each way out of an armed or refused resize, each followed by a correct resize."""
    steps = ResizeSteps(scenario, recovery_layouts(scenario.lanes))

    # Targets 40 and 41 from the two moving lanes in frame 39
    cycle = steps.write_shadow(cycle, steps.other())
    cycle = quiet_cycle(scenario, cycle, until=steps.until(cycle))
    arm = scenario.control(cycle, model.CONTROL_ARM)
    steps.armed_at = arm
    after = scenario.expect_read(arm, model.REG_STATUS, 0x1, 0x3)
    after = scenario.expect_write(after, model.REG_SHADOW_MAP, 0x771, model.RESP_SLVERR)
    if min(overheads_of(scenario, 39, steps.until(arm))) < after + 2 * AXI_SPACING:
        raise model.ScenarioError(f"recovery: ARM at {arm} comes after frame 39 starts")
    steps.request(2, 39, 40, 5, 0)
    steps.request(5, 39, 41, 2, 0)
    cycle = steps.after_error(steps.latest(39, arm) + 40, steps.other())
    cycle = steps.resize(cycle)

    # A lane that does not move requests, after a good request of a moving lane
    cycle = steps.failed(cycle, [(5, -2, 0, 5, 0), (3, -1, 0, 2, 1)])

    # The group, then the member, of a request differ from the shadow entry
    cycle = steps.failed(cycle, [(5, -2, 0, 2, 0), (2, -1, 0, 4, 0)])
    cycle = steps.failed(cycle, [(2, -2, 0, 2, 0), (5, -1, 0, 5, 1)])

    # ARM refused because group 5 would have no member
    refused = {group: list(members) for group, members in steps.active.items()}
    refused[2] = refused[2] + refused.pop(5)
    cycle = steps.write_shadow(cycle, refused)
    cycle = scenario.control(cycle, model.CONTROL_ARM)
    cycle = steps.after_error(cycle + 40, refused)
    cycle = steps.resize(cycle)

    # DISARM while lane 5 has not announced
    shadow = steps.other()
    target = steps.arm(cycle, shadow, 3)
    new = steps.entries(shadow)
    steps.request(2, target - 3, target, (new[2] >> 4) & 7, (new[2] >> 8) & 7)
    disarm = quiet_cycle(scenario, steps.latest(target - 3, cycle) + 40, until=steps.until(cycle))
    if disarm + 2 * AXI_SPACING > min(overheads_of(scenario, target - 1, steps.until(cycle))):
        raise model.ScenarioError(f"recovery: DISARM at {disarm} is too late for target {target:#04x}")
    cycle = scenario.control(disarm, model.CONTROL_DISARM)
    cycle = steps.after_error(cycle, shadow, counted=0)
    return steps.resize(cycle)


def recovery_regroups(lanes):
    """Maps applied after the two core resets, each with lane 3 in a group of three."""
    first = {6: [3, 0, 5], 2: [1, 4]}
    second = {5: [0, 3, 5], 1: [4, 1]}
    if lanes == 6:
        first[7] = [2]
        second[1].append(2)
    else:
        first[0] = list(range(lanes - 1, 5, -1)) + [2]
        second[3] = [2] + list(range(6, lanes))
    return first, second


def next_frames(frames, lanes, cycle):
    """MFC of each lane's first overhead after `cycle`."""
    return {lane: min((record[0], mfc) for mfc, record in frames[lane].items()
                      if record[0] is not None and record[0] > cycle)[1] for lane in lanes}


def core_reset_case(scenario, cycle, regroup, stretch, laggard=None, hunting=None, frames_checked=5):
    """Core reset in mid-traffic, then the lanes mapped again by APPLY alone.

    Without `laggard`, APPLY falls where the members of every group are in
    one frame. With it, APPLY falls after the other members of its group have
    started a frame that `laggard` has not, so the group drops the laggard's
    frame and starts one later. The group of lane `hunting` sends nothing from
    before the reset until after APPLY, so its members are still hunting when
    they are mapped.
    """
    lanes = scenario.lanes
    until = cycle + 342 * 24
    reset = quiet_cycle(scenario, max(cycle, scenario.axi_free + 40), until=until)
    scenario.ops.append(Op(reset, model.OP_CORE_RESET, arg=6))
    scenario.axi_free = reset + 40
    scenario.shadow_entries = {}
    scenario.headers(reset, regroup)
    silent = []
    if hunting is not None:
        silent = [members for members in regroup.values() if hunting in members][0]
        for lane in silent:
            scenario.lane(reset - 20, model.OP_PATTERN, lane, 0)

    # Reset values
    reads = [(model.REG_STATUS, 0, 0xFF03), (model.REG_MAP_ERRORS, 0, 0xFFFFFFFF),
             (model.REG_RESYNCS, 0, 0xFFFFFFFF), (model.REG_IRQ_STATUS, 0, 0xFFFFFFFF),
             (lane_counter(1, "lost"), 0, 0xFFFFFFFF)]
    reads += [(model.REG_ACTIVE_MAP + 4 * lane, 0, 0xFFFFFFFF) for lane in (0, 3)]
    cycle = quiet_reads(scenario, reset + 40, reads)

    first = len(scenario.ops)
    cycle = scenario.shadow(cycle, regroup)
    scenario.expect_writes_since(first)
    if silent:
        cycle = quiet_reads(scenario, cycle, [(model.REG_STATUS, 0, sum(1 << (16 + lane) for lane in silent))])

    # APPLY placement
    frames = timeline(scenario.ops, lanes, until)
    apply = cycle + QUIET
    while True:
        starts = {group: next_frames(frames, members, apply) for group, members in regroup.items()
                  if hunting not in members}
        split = {group for group, mfcs in starts.items() if len(set(mfcs.values())) > 1}
        wanted = set() if laggard is None else {group for group, members in regroup.items() if laggard in members}
        if not overhead_near(frames, apply - QUIET, apply + QUIET) and split == wanted:
            if laggard is None or all(model.ahead(mfc, starts[group][laggard]) or lane == laggard
                                      for group in wanted for lane, mfc in starts[group].items()):
                break
        apply += 4
    scenario.control(apply, model.CONTROL_APPLY)
    held = apply + 2 * QUIET - (reset - 20)
    held += -held % 4
    for lane in silent:
        scenario.lane(reset - 20 + held, model.OP_PATTERN, lane, scenario.patterns[lane])
    if silent:
        group = [group for group, members in regroup.items() if hunting in members][0]
        starts[group] = next_frames(timeline(scenario.ops, lanes, until), silent, apply)

    # The laggard waits inside its dropped frame until the others start the
    # next one, then they wait for it, so no deskew storage fills
    if laggard is not None:
        group = wanted.pop()
        others = [lane for lane in range(lanes) if lane != laggard]
        dropped = starts[group][laggard]
        late = overhead_cycle(scenario, laggard, dropped, until)
        next_early = max(overhead_cycle(scenario, lane, dropped + 1, until) for lane in others)
        scenario.pause(late + 8, next_early + 8, [laggard])
        next_late = overhead_cycle(scenario, laggard, dropped + 1, until)
        scenario.pause(next_early + 8, next_late + 8, others)

    entries = {lane: 0 for lane in range(lanes)}
    for group, members in regroup.items():
        for member, lane in enumerate(members):
            entries[lane] = map_entry(group, member)
    reads = [(model.REG_RESYNCS, len(regroup), 0xFFFFFFFF), (model.REG_MAP_ERRORS, 0, 0xFFFFFFFF),
             (model.REG_IRQ_STATUS, 0x20, 0xFFFFFFFF)]
    reads += [(model.REG_ACTIVE_MAP + 4 * lane, entries[lane], 0xFFFFFFFF) for lane in range(lanes)]
    end = quiet_reads(scenario, apply + 2 * QUIET, reads)

    # Each group starts at the latest of its members' next frames
    for group, members in regroup.items():
        start = None
        for mfc in starts[group].values():
            if start is None or model.ahead(mfc, start):
                start = mfc
        expect_first_frame(scenario, group, stretch, start)
        expect_frames(scenario, group, stretch, members, range(start, start + frames_checked))
        end = max(end, max(overheads_of(scenario, start + frames_checked + 1, until)) + 100)
    return end, silent, held if silent else 0


def drain_and_count(scenario, cycle, groups, held_lanes, held):
    """All lanes idle while the rows drain, and ROWS read, so a later core reset hides no missing row.

    The lanes that were not held back after the reset then wait as long, which
    brings every lane back to its former position. A pause of a multiple of
    four cycles takes the same words from any lane.
    """
    begin = quiet_cycle(scenario, max(cycle, scenario.axi_free), until=cycle + 342 * 4)
    cycle = begin + 30
    for group in groups:
        cycle = scenario.read(cycle, model.REG_ROWS + 4 * group)
    scenario.pause(begin, cycle + 32 - (cycle - begin) % 4)
    cycle += 32 - (cycle - begin) % 4
    if held:
        scenario.pause(cycle, cycle + held, [lane for lane in range(scenario.lanes) if lane not in held_lanes])
    return cycle + held


def resync_during_resize_case(scenario, cycle, layout):
    """Lane 5 moves from group 5 to group 1 while group 1 resynchronizes on a loss of lock.

    Lanes 0 and 3 run behind lane 5, so lane 5 holds words of group 5 when
    lane 4 of group 1 loses lock in frame T-2, after the commit. Group 5 must
    still receive every word of lane 5 up to frame T-1.
    """
    old_group, new_group, moving, lost = 5, 1, 5, 4
    until = cycle + 342 * 12
    stayers = [lane for lane in layout[old_group] if lane != moving]
    shadow = {group: list(members) for group, members in layout.items()}
    shadow[old_group] = stayers
    shadow[new_group] = layout[new_group] + [moving]
    member = len(layout[new_group])

    # Lane 5 leads the rest of its group by 48 words
    begin = quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until)
    scenario.pause(begin, begin + SHADOW_LEAD, stayers)

    # ARM, then requests in frames T-4 to T-1
    first = len(scenario.ops)
    cycle = scenario.shadow_changes(begin + SHADOW_LEAD, shadow)
    scenario.expect_writes_since(first)
    arm = scenario.control(quiet_cycle(scenario, cycle, until=until), model.CONTROL_ARM)
    after = scenario.expect_read(arm, model.REG_STATUS, 0x1, 0x3)
    target = (next_frame(scenario, moving, after + 2 * AXI_SPACING, until) + 4) & 0xFF
    scenario.announce(arm, moving, target - 4, target - 1, target, new_group, member)
    scenario.header(arm, moving, new_group, member, from_mfc=target)

    # Lane 4 loses frames T-3 and T-2 and so loses lock at the overhead of T-2
    scenario.corrupt(arm, lost, target - 3, model.CORRUPT_CRC, count=2)
    loss = overhead_cycle(scenario, lost, (target - 2) & 0xFF, until)
    if not overhead_cycle(scenario, moving, (target - 3) & 0xFF, until) < loss \
            < overhead_cycle(scenario, moving, (target - 1) & 0xFF, until):
        raise model.ScenarioError(f"recovery: loss of lock at {loss} is not inside frame {target - 2:#04x}")

    committed = quiet_cycle(scenario, loss + 40, until=until)
    scenario.expect_read(committed, model.REG_STATUS, 0x3 | (target << 8), 0xFF03)
    done = quiet_cycle(scenario, max(overheads_of(scenario, target + 1, until)) + 60, until=until)
    resyncs = len(layout) + 1
    reads = [(model.REG_STATUS, 0, 0x3), (model.REG_IRQ_STATUS, 0xA4, 0xA4),
             (model.REG_RESYNCS, resyncs, 0xFFFFFFFF), (lane_counter(lost, "lost"), 2, 0xFFFFFFFF),
             (model.REG_ACTIVE_MAP + 4 * moving, map_entry(new_group, member), 0xFFFFFFFF)]
    cycle = quiet_reads(scenario, done, reads)

    expect_frames(scenario, old_group, 2, layout[old_group], range(target - 4, target))
    expect_frames(scenario, old_group, 2, stayers, [target, target + 1])
    expect_frames(scenario, new_group, 2, shadow[new_group], [target, target + 1], [target - 3, target - 2])
    return max(cycle, max(overheads_of(scenario, target + 3, until)) + 100)


# RECOVERY CASES WITH LANES IN STEP

def step_layout(lanes):
    layout = {1: [0, 1, 2], 4: [3, 4], 6: [5]}
    if lanes > 6:
        layout[7] = list(range(6, lanes))
    return layout


def in_step(scenario, cycle, start):
    for lane in range(scenario.lanes):
        scenario.pattern(cycle, lane, THREE_IN_FOUR[0])
    return align_words(scenario, cycle + 8, start)


def spill(scenario, begin, full, held):
    """Lanes `held` pause so that lane `full` overflows, then the rest pause as long.

    Every lane ends as far on as before.
    """
    scenario.pause(begin, begin + SPILL_PAUSE, held)
    others = [lane for lane in range(scenario.lanes) if lane not in held]
    scenario.pause(begin + SPILL_PAUSE, begin + 2 * SPILL_PAUSE, others)
    scenario.overflows += 1
    return begin + 2 * SPILL_PAUSE


def moved(layout, lane, group):
    """The layout with `lane` taken from its group and added last to `group`."""
    shadow = {key: [other for other in members if other != lane] for key, members in layout.items()}
    shadow[group] = shadow[group] + [lane]
    return shadow


def arm_with_read(scenario, cycle, shadow, until):
    first = len(scenario.ops)
    cycle = scenario.shadow_changes(cycle, shadow)
    scenario.expect_writes_since(first)
    arm = scenario.control(quiet_cycle(scenario, cycle, until=until), model.CONTROL_ARM)
    after = scenario.expect_read(arm, model.REG_STATUS, 0x1, 0x3)
    return arm, after


def same_cycle_requests_case(scenario, cycle, layout, stretch):
    """Lanes 3 and 4 swap members and announce in the same cycle, first different targets, then one.

    Lane 3 is the lower lane, so its target is the reference and lane 4's
    request is the error that cancels the resize.
    """
    until = cycle + 342 * 12
    group = 4
    low, high = layout[group]
    shadow = dict(layout)
    shadow[group] = [high, low]
    arm, after = arm_with_read(scenario, cycle, shadow, until)
    frame = next_frame(scenario, low, after + 2 * AXI_SPACING, until)
    if overhead_cycle(scenario, low, frame, until) != overhead_cycle(scenario, high, frame, until):
        raise model.ScenarioError(f"recovery: lanes {low} and {high} do not announce in the same cycle")
    scenario.announce(arm, low, frame, frame, frame + 2, group, 1)
    scenario.announce(arm, high, frame, frame, frame + 3, group, 0)
    cycle = quiet_cycle(scenario, overhead_cycle(scenario, low, frame, until) + 40, until=until)
    reads = [(model.REG_MAP_ERRORS, 1, 0xFFFFFFFF), (model.REG_STATUS, 0, 0x3),
             (model.REG_IRQ_STATUS, 0x40, 0xFFFFFFFF),
             (model.REG_ACTIVE_MAP + 4 * low, map_entry(group, 0), 0xFFFFFFFF),
             (model.REG_ACTIVE_MAP + 4 * high, map_entry(group, 1), 0xFFFFFFFF)]
    cycle = quiet_reads(scenario, cycle, reads)
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)

    # Both lanes announce the same target in the same cycle
    arm = scenario.control(quiet_cycle(scenario, cycle, until=until), model.CONTROL_ARM)
    after = scenario.expect_read(arm, model.REG_STATUS, 0x1, 0x3)
    target = (next_frame(scenario, low, after + 2 * AXI_SPACING, until) + 1) & 0xFF
    for lane, member in ((low, 1), (high, 0)):
        scenario.announce(arm, lane, target - 1, target - 1, target, group, member)
        scenario.header(arm, lane, group, member, from_mfc=target)
    committed = quiet_cycle(scenario, overhead_cycle(scenario, low, (target - 1) & 0xFF, until) + 40, until=until)
    scenario.expect_read(committed, model.REG_STATUS, 0x3 | (target << 8), 0xFF03)
    done = quiet_cycle(scenario, max(overheads_of(scenario, target, until)) + 60, until=until)
    reads = [(model.REG_STATUS, 0, 0x3), (model.REG_IRQ_STATUS, 0x80, 0xFFFFFFFF),
             (model.REG_MAP_ERRORS, 1, 0xFFFFFFFF),
             (model.REG_ACTIVE_MAP + 4 * low, map_entry(group, 1), 0xFFFFFFFF),
             (model.REG_ACTIVE_MAP + 4 * high, map_entry(group, 0), 0xFFFFFFFF)]
    cycle = quiet_reads(scenario, done, reads)
    expect_frames(scenario, group, stretch, [low, high], [target - 2, target - 1])
    expect_frames(scenario, group, stretch, [high, low], [target, target + 1])
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)
    return max(cycle, max(overheads_of(scenario, target + 2, until)) + 100), shadow


def spill_before_target_case(scenario, cycle, layout, stretch, start):
    """Lane 2 moves from group 1 to group 4 while it leads group 1 by 48 words.

    Lane 4 of group 4 overflows in frame T-3, after the commit, so group 4
    resynchronizes while lane 2 still holds words of group 1. Group 1 must
    receive every word of lane 2 up to frame T-1.
    """
    old, new, moving = 1, 4, 2
    full, held = layout[new][0], layout[new][1:]
    stayers = [lane for lane in layout[old] if lane != moving]
    shadow = moved(layout, moving, new)
    member = len(layout[new])
    until = cycle + 342 * 14

    cycle = in_step(scenario, quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until), start)
    begin = quiet_cycle(scenario, cycle, until=until)
    scenario.pause(begin, begin + SHADOW_LEAD, stayers)
    arm, after = arm_with_read(scenario, begin + SHADOW_LEAD, shadow, until)
    target = (next_frame(scenario, moving, after + 2 * AXI_SPACING, until) + 4) & 0xFF
    scenario.announce(arm, moving, target - 4, target - 1, target, new, member)
    scenario.header(arm, moving, new, member, from_mfc=target)

    spill_at = overhead_cycle(scenario, full, (target - 3) & 0xFF, until) + 16
    end = spill(scenario, spill_at, full, held)
    if end - SPILL_PAUSE > overhead_cycle(scenario, full, (target - 2) & 0xFF, until):
        raise model.ScenarioError(f"recovery: lane {full} reaches frame {target - 2:#04x} before it pauses")

    committed = quiet_cycle(scenario, spill_at + 32, until=until)
    scenario.expect_read(committed, model.REG_STATUS, 0x3 | (target << 8), 0xFF03)
    done = quiet_cycle(scenario, max(overheads_of(scenario, target + 1, until)) + 60, until=until)
    reads = [(model.REG_STATUS, 0, 0x3), (model.REG_IRQ_STATUS, 0xB0, 0xB8),
             (lane_counter(full, "overflow"), 1, 0xFFFFFFFF),
             (model.REG_ACTIVE_MAP + 4 * moving, map_entry(new, member), 0xFFFFFFFF)]
    cycle = quiet_reads(scenario, done, reads)

    expect_frames(scenario, old, stretch, layout[old], range(target - 4, target))
    expect_frames(scenario, old, stretch, stayers, [target, target + 1])
    expect_frames(scenario, new, stretch, layout[new], [target - 2, target - 1])
    expect_frames(scenario, new, stretch, shadow[new], [target, target + 1])
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)
    return max(cycle, max(overheads_of(scenario, target + 2, until)) + 100), shadow


def spill_after_switch_case(scenario, cycle, layout, stretch, start):
    """Lane 2 moves back from group 4 to group 1, and group 4 resynchronizes after it has started frame T.

    Lane 2 leads group 1 by 48 words. Lane 4 overflows in frame T while
    lane 5, alone in group 6, hunts after losing frames T-1 and T, so the
    resize has not completed. Lane 2 has left group 4, so the resynchronization
    must not touch the words that it holds for group 1.
    """
    old, new, moving, holder = 4, 1, 2, 5
    full = layout[old][0]
    held = [lane for lane in layout[old] if lane not in (full, moving)]
    stayers = [lane for lane in layout[new]]
    shadow = moved(layout, moving, new)
    member = len(layout[new])
    until = cycle + 342 * 14

    cycle = in_step(scenario, quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until), start)
    begin = quiet_cycle(scenario, cycle, until=until)
    scenario.pause(begin, begin + SHADOW_LEAD, stayers)
    arm, after = arm_with_read(scenario, begin + SHADOW_LEAD, shadow, until)
    target = (next_frame(scenario, moving, after + 2 * AXI_SPACING, until) + 2) & 0xFF
    scenario.announce(arm, moving, target - 2, target - 1, target, new, member)
    scenario.header(arm, moving, new, member, from_mfc=target)

    # Lane 5 loses lock at its overhead of frame T and locks again at T+1
    scenario.corrupt(arm, holder, target - 1, model.CORRUPT_CRC, count=2)
    spill_at = overhead_cycle(scenario, full, target, until) + 16
    end = spill(scenario, spill_at, full, held)
    if end - SPILL_PAUSE > overhead_cycle(scenario, full, (target + 1) & 0xFF, until):
        raise model.ScenarioError(f"recovery: lane {full} reaches frame {target + 1:#04x} before it pauses")
    if overhead_cycle(scenario, holder, (target + 1) & 0xFF, until) < spill_at + SPILL_PAUSE + 2 * AXI_SPACING:
        raise model.ScenarioError(f"recovery: lane {holder} locks again before the overflow is read")

    # Overflow counted while the resize is still committed
    scenario.expect_read(spill_at + SPILL_PAUSE - 16, lane_counter(full, "overflow"), 2)
    scenario.expect_read(spill_at + SPILL_PAUSE + 8, model.REG_STATUS, 0x3 | (target << 8), 0xFF03)

    done = quiet_cycle(scenario, max(overheads_of(scenario, target + 1, until)) + 60, until=until)
    reads = [(model.REG_STATUS, 0, 0x3), (model.REG_IRQ_STATUS, 0xB0, 0xB8),
             (model.REG_ACTIVE_MAP + 4 * moving, map_entry(new, member), 0xFFFFFFFF)]
    cycle = quiet_reads(scenario, done, reads)

    expect_frames(scenario, new, stretch, stayers, [target - 2, target - 1])
    expect_frames(scenario, new, stretch, shadow[new], [target, target + 1, target + 2])
    expect_frames(scenario, old, stretch, layout[old], [target - 2, target - 1])
    expect_frames(scenario, old, stretch, shadow[old], [target + 1, target + 2])
    expect_frames(scenario, 6, stretch, [holder], [target + 1, target + 2], [target - 1, target])
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)
    return max(cycle, max(overheads_of(scenario, target + 3, until)) + 100), shadow


def expect_broken_frame(scenario, group, stretch, mfc, whole=False):
    """Frame `mfc` of `group` delivered only in part, or whole if allowed, and the frame after it not at all.

    The part of the row that is filled at a resynchronization is discarded.
    """
    window = scenario.window()

    def check(result):
        frames = delivered_frames(result.rows[group], window())[stretch]
        record = frames.get(mfc & 0xFF)
        limit = model.PAYLOAD_WORDS * len(record[0]) + (1 if whole else 0) if record else 0
        problems = []
        if record is None or record[1] != 0 or record[2] >= limit:
            problems.append(f"client {group} frame {mfc & 0xFF:#04x}: {record}, expected a first part")
        if ((mfc + 1) & 0xFF) in frames:
            problems.append(f"client {group} frame {(mfc + 1) & 0xFF:#04x} delivered, expected dropped")
        return problems

    scenario.expect_stream(check)


def flush_in_mid_frame_case(scenario, cycle, layout, stretch, start, target_good=False):
    """Lane 2 moves from group 2 to group 5, and group 5 flushes it while group 2 reads its frame T-1.

    Lane 2 runs 48 words behind every other lane. Lane 5 joins group 5 at T,
    runs 18 words ahead of lane 2, and loses lock at its overhead of T, when
    group 5 has reached frame T and lane 2 still has 18 words of T-1 to send.
    Group 5's resynchronization flushes lane 2, so group 2 loses frame T-1
    and is resynchronized as well. Lane 2 loses frame T at the overhead,
    so that no word of it is kept for group 5.

    With `target_good`, lane 2's frame T is good. Group 2's resynchronization
    falls in the cycle of the flush, so lane 2 stores its frame T while
    group 5 waits for lane 5 to lock again at T+1. Lane 2 then overflows,
    group 5 is resynchronized a second time and starts with frame T+1.
    """
    old, new, moving, joining = 2, 5, 2, 5
    active = {1: [0], old: [1, moving], new: [3, 4]}
    if scenario.lanes > 6:
        active[7] = layout[7]
    shadow = {1: [0], old: [1], new: [3, 4, moving, joining]}
    if scenario.lanes > 6:
        shadow[7] = layout[7]
    until = cycle + 342 * 16

    cycle = in_step(scenario, quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until), start)
    cycle = scenario.reconfigure(cycle, active)
    counted = {model.REG_RESYNCS: 2, lane_counter(moving, "lost"): 1, lane_counter(joining, "lost"): 2}
    if target_good:
        counted = {model.REG_RESYNCS: 3, lane_counter(moving, "lost"): 0, lane_counter(joining, "lost"): 2,
                   lane_counter(moving, "overflow"): 1}
    before = {}
    for address in counted:
        cycle = scenario.read(quiet_cycle(scenario, max(cycle + 40, scenario.axi_free), until=until), address)
        before[address] = len(scenario.ops) - 1
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)

    # Lane 2 falls 48 words behind, lane 5 30 words
    begin = quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until)
    scenario.pause(begin, begin + SHADOW_LEAD, [moving])
    scenario.pause(begin, begin + 40, [joining])
    arm, after = arm_with_read(scenario, begin + SHADOW_LEAD, shadow, until)
    target = (next_frame(scenario, joining, after + 2 * AXI_SPACING, until) + 3) & 0xFF
    scenario.announce(arm, moving, target - 3, target - 1, target, new, 2)
    scenario.announce(arm, joining, target - 3, target - 2, target, new, 3)
    scenario.header(arm, moving, new, 2, from_mfc=target)
    scenario.header(arm, joining, new, 3, from_mfc=target)
    scenario.corrupt(arm, joining, target - 1, model.CORRUPT_CRC, count=2)
    if target_good:
        scenario.overflows += 1
    else:
        scenario.corrupt(arm, moving, target, model.CORRUPT_CRC)

    loss = overhead_cycle(scenario, joining, target, until)
    reached = overhead_cycle(scenario, 3, target, until) + 24
    if not reached < loss < overhead_cycle(scenario, moving, target, until) - 16:
        raise model.ScenarioError(f"recovery: loss of lock at {loss} does not fall between group 5's "
                                  f"and lane 2's frame {target:#04x}")

    done = quiet_cycle(scenario, max(overheads_of(scenario, target + 1, until)) + 60, until=until)
    reads = [(model.REG_STATUS, 0, 0x3), (model.REG_IRQ_STATUS, 0xB5 if target_good else 0xA5, 0xFF),
             (model.REG_ACTIVE_MAP + 4 * moving, map_entry(new, 2), 0xFFFFFFFF),
             (model.REG_ACTIVE_MAP + 4 * joining, map_entry(new, 3), 0xFFFFFFFF)]
    cycle = quiet_reads(scenario, done, reads)
    after = {}
    for address in counted:
        cycle = scenario.read(quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until), address)
        after[address] = len(scenario.ops) - 1

    # Counters since the reads before ARM
    def counts(result):
        problems = []
        for address, increase in counted.items():
            change = (result.reads[after[address]][0] - result.reads[before[address]][0]) & 0xFFFF
            if change != increase:
                problems.append(f"counter {address:#05x} rose by {change}, expected {increase}")
        return problems

    scenario.expect_stream(counts)

    expect_frames(scenario, old, stretch, active[old], [target - 3, target - 2])
    expect_broken_frame(scenario, old, stretch, target - 1)
    expect_frames(scenario, old, stretch, shadow[old], [target + 1, target + 2])
    expect_frames(scenario, new, stretch, active[new], [target - 2])
    expect_broken_frame(scenario, new, stretch, target - 1, whole=True)
    expect_frames(scenario, new, stretch, shadow[new], [target + 1, target + 2])
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)
    return max(cycle, max(overheads_of(scenario, target + 3, until)) + 100), shadow


# RECOVERY CASES ON REALIGNMENT AND FRAME T

def counter_reads(scenario, cycle, addresses, until):
    """Reads each counter where no overhead falls near it. Returns the cycle and {address: op index}."""
    indices = {}
    for address in addresses:
        cycle = scenario.read(quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until), address)
        indices[address] = len(scenario.ops) - 1
    return cycle, indices


def expect_increases(scenario, before, after, increases):
    def check(result):
        problems = []
        for address, increase in increases.items():
            change = (result.reads[after[address]][0] - result.reads[before[address]][0]) & 0xFFFF
            if change != increase:
                problems.append(f"counter {address:#05x} rose by {change}, expected {increase}")
        return problems

    scenario.expect_stream(check)


def with_wide_lanes(scenario, groups):
    groups = {group: list(members) for group, members in groups.items()}
    if scenario.lanes > 6:
        groups[7] = list(range(6, scenario.lanes))
    return groups


def held_start_case(scenario, cycle, stretch, start, offset):
    """Group 1 flushes lane 2, which is leaving it for the empty group 3, as group 3 is about to start frame T.

    Lane 0 loses lock at its overhead of T-1, which resynchronizes group 1.
    While group 1 waits to realign, lane 1 loses lock at its overhead of T,
    and lane 2's first payload word of T reaches its port `offset` cycles
    after that. Group 1 has not started frame T, so its flush takes lane 2.
    Group 3 loses frame T, whether it takes its start before the flush or
    after it, and must deliver T+1 and T+2 whole.
    """
    scenario.mark(cycle)
    old, new, moving, first_lost, second_lost = 1, 3, 2, 0, 1
    active = with_wide_lanes(scenario, {old: [0, 1, 2], 4: [3, 4], 6: [5]})
    shadow = with_wide_lanes(scenario, {old: [0, 1], new: [moving], 4: [3, 4], 6: [5]})
    until = cycle + 342 * 16

    cycle = in_step(scenario, quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until), start)
    cycle = applied = scenario.reconfigure(cycle, active)
    increases = {lane_counter(moving, "overflow"): 0, lane_counter(moving, "lost"): 0}
    increases.update({lane_counter(lane, "lost"): 2 for lane in (first_lost, second_lost)})
    cycle, before = counter_reads(scenario, cycle + 40, increases, until)
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)

    # Lane 1 falls just behind lane 2, so that its overhead of T meets lane 2's first word of T
    begin = quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until)
    arm, after = arm_with_read(scenario, begin + 16, shadow, until)
    announced = next_frame(scenario, moving, after + 2 * AXI_SPACING, until)

    # Frame T-4 must start after APPLY, and the frame boundary moves by one
    # word each frame, so a later target may be needed
    lag = None
    for target in range(announced + 3, announced + 6):
        target &= 0xFF
        if overhead_cycle(scenario, moving, (target - 4) & 0xFF, until) < applied:
            continue
        for pause in range(0, 16):
            trial = copy.copy(scenario)
            trial.ops = list(scenario.ops)
            trial.patterns = list(scenario.patterns)
            trial.pause(begin, begin + pause, [second_lost])
            loss = overhead_cycle(trial, second_lost, target, until)
            if word_cycle(trial, moving, target, 0, until) - loss == offset:
                lag = pause
                break
        if lag is not None:
            break
    if lag is None:
        raise model.ScenarioError(f"recovery: no pause of lane {second_lost} gives an offset of {offset}")
    scenario.pause(begin, begin + lag, [second_lost])
    scenario.announce(arm, moving, target - 3, target - 1, target, new, 0)
    scenario.header(arm, moving, new, 0, from_mfc=target)
    scenario.corrupt(arm, first_lost, target - 2, model.CORRUPT_CRC, count=2)
    scenario.corrupt(arm, second_lost, target - 1, model.CORRUPT_CRC, count=2)

    done = quiet_cycle(scenario, max(overheads_of(scenario, target + 1, until)) + 60, until=until)
    reads = [(model.REG_STATUS, 0, 0x3), (model.REG_IRQ_STATUS, 0xA5, 0xFF),
             (model.REG_ACTIVE_MAP + 4 * moving, map_entry(new, 0), 0xFFFFFFFF)]
    cycle = quiet_reads(scenario, done, reads)
    cycle, later = counter_reads(scenario, cycle, increases, until)
    expect_increases(scenario, before, later, increases)

    expect_frames(scenario, old, stretch, active[old], [target - 4], [target - 2, target - 1, target])
    expect_frames(scenario, old, stretch, shadow[old], [target + 1, target + 2])
    expect_frames(scenario, new, stretch, [moving], [target + 1, target + 2], [target])

    # RESYNCS is two or three, as the start of T is taken after or before the
    # flush, so the counters are cleared with every lane idle and the rows drained
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)
    begin = max(cycle, max(overheads_of(scenario, target + 3, until)) + 100)
    begin += -begin % 4
    scenario.pause(begin, begin + 120)
    scenario.clear_counters(begin + 40)
    return begin + 120


def departed_lane_case(scenario, cycle, stretch, start, idle=False):
    """Lane 0, the last member of group 1, moves to the empty group 2, and group 1 resynchronizes before frame T.

    Lane 2 runs 21 words behind lanes 0 and 1 and loses lock at its overhead
    of T-1, so group 1 is resynchronized while lanes 0 and 1 are in mid-frame
    and every member discards the rest of T-1. Group 1 must realign on frame
    T with lanes 1 and 2 alone. With `idle`, lane 0 stops after its overhead
    of T and three payload words and stays idle for about four frames, so the
    resize completes and group 1 delivers while lane 0 sends nothing.
    """
    scenario.mark(cycle)
    old, new, moving, lost = 1, 2, 0, 2
    active = with_wide_lanes(scenario, {old: [1, 2, 0], 4: [3, 4], 6: [5]})
    shadow = with_wide_lanes(scenario, {old: [1, 2], new: [moving], 4: [3, 4], 6: [5]})
    until = cycle + 342 * 20

    cycle = in_step(scenario, quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until), start)
    cycle = scenario.reconfigure(cycle, active)
    increases = {model.REG_RESYNCS: 1, lane_counter(lost, "lost"): 2, lane_counter(lost, "crc"): 2}
    increases.update({lane_counter(lane, "overflow"): 0 for lane in range(3)})
    cycle, before = counter_reads(scenario, cycle + 40, increases, until)
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)

    begin = quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until)
    scenario.pause(begin, begin + 28, [lost])
    arm, after = arm_with_read(scenario, begin + 28, shadow, until)
    target = (next_frame(scenario, moving, after + 2 * AXI_SPACING, until) + 3) & 0xFF
    scenario.announce(arm, moving, target - 3, target - 1, target, new, 0)
    scenario.header(arm, moving, new, 0, from_mfc=target)
    scenario.corrupt(arm, lost, target - 2, model.CORRUPT_CRC, count=2)

    loss = overhead_cycle(scenario, lost, (target - 1) & 0xFF, until)
    if not overhead_cycle(scenario, moving, (target - 1) & 0xFF, until) + 16 < loss \
            < overhead_cycle(scenario, moving, target, until) - 200:
        raise model.ScenarioError(f"recovery: loss of lock at {loss} is not early in frame {target - 1:#04x}")

    resume = None
    if idle:
        stop = word_cycle(scenario, moving, target, 2, until) + 1
        resume = stop + DEPARTED_IDLE
        scenario.pause(stop, resume, [moving])
        until = max(until, resume + 342 * 6)

    # Read while lane 0 is still idle
    done = quiet_cycle(scenario, max(overheads_of(scenario, target + 1, until)[1:3]) + 60, until=until)
    reads = [(model.REG_STATUS, 0, 0x3), (model.REG_IRQ_STATUS, 0xA5, 0xFF),
             (model.REG_ACTIVE_MAP + 4 * moving, map_entry(new, 0), 0xFFFFFFFF),
             (model.REG_ACTIVE_MAP + 4 * 1, map_entry(old, 0), 0xFFFFFFFF)]
    cycle = quiet_reads(scenario, done, reads)
    if resume is not None and cycle > resume:
        raise model.ScenarioError(f"recovery: the reads end at {cycle}, after lane {moving} resumes at {resume}")
    cycle, later = counter_reads(scenario, cycle, increases, until)
    if resume is not None and cycle > resume:
        raise model.ScenarioError(f"recovery: the counter reads end at {cycle}, after lane {moving} resumes")
    expect_increases(scenario, before, later, increases)

    expect_frames(scenario, old, stretch, active[old], [target - 4], [target - 2, target - 1])
    expect_frames(scenario, old, stretch, shadow[old], [target, target + 1, target + 2])
    expect_frames(scenario, new, stretch, [moving], [target, target + 1])
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)
    end = max(overheads_of(scenario, target + 3, until)) + 100
    return max(cycle, end)


def switch_layouts(lanes):
    """Lane 0, last member of group 1, moves to group 4 as its second member."""
    active = {1: [1, 0], 4: [3], 6: [4, 5, 2]}
    shadow = {1: [1], 4: [3, 0], 6: [4, 5, 2]}
    if lanes > 6:
        active[7] = shadow[7] = list(range(6, lanes))
    return active, shadow


def switch_offsets(scenario, target, until):
    """Cycle of lane 3's last word of frame T-1, and of lane 0's first payload word of T."""
    last = word_cycle(scenario, 3, target - 1, model.PAYLOAD_WORDS - 1, until)
    first = word_cycle(scenario, 0, target, 0, until)
    return last, first


def target_word_case(scenario, cycle, stretch, start, shift):
    """Lane 0's first word of frame T reaches the block `shift` cycles after lane 3's last word of T-1.

    Lane 3 alone makes up group 4 until frame T-1, and lane 0 joins it at T.
    Group 4 reaches frame T with lane 3's last word of T-1, and its member
    table changes to the new map a little later. Lane 0's first word of T
    belongs to group 4 whenever it arrives, so group 4 delivers frame T
    whole from both members, and group 1 delivers frame T-1 whole from
    both of its members and T from lane 1.
    """
    scenario.mark(cycle)
    lanes = scenario.lanes
    active, shadow = switch_layouts(lanes)
    old, new, moving, pushed = 1, 4, 0, 3
    until = cycle + 342 * 12

    cycle = in_step(scenario, quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until), start)
    cycle = scenario.reconfigure(cycle, active)
    cycle = scenario.write(cycle + 40, model.REG_IRQ_STATUS, 0xFF)
    arm, after = arm_with_read(scenario, cycle, shadow, until)
    announced = next_frame(scenario, moving, after + 2 * AXI_SPACING, until)

    # Lane 0 or lane 3 pauses in frame T-2 to set the offset. The frame
    # boundary moves by one word each frame, so a later target may be needed.
    found = None
    for target in range(announced + 2, announced + 5):
        target &= 0xFF
        begin = max(overheads_of(scenario, target - 2, until)) + 40
        for lag in range(16):
            for lane in (moving, pushed):
                trial = list(scenario.ops)
                if lag:
                    scenario.pause(begin, begin + lag, [lane])
                last, first = switch_offsets(scenario, target, until)
                if first - last == shift:
                    found = target
                    break
                scenario.ops = trial
            if found is not None:
                break
        if found is not None:
            break
    if found is None:
        raise model.ScenarioError(f"recovery: no pause gives lane {moving}'s first word {shift} cycles on")
    scenario.announce(arm, moving, announced, target - 1, target, new, 1)
    scenario.header(arm, moving, new, 1, from_mfc=target)

    done = quiet_cycle(scenario, max(overheads_of(scenario, target + 1, until)) + 60, until=until)
    reads = [(model.REG_STATUS, 0, 0x3), (model.REG_IRQ_STATUS, 0x80, 0xFF),
             (model.REG_ACTIVE_MAP + 4 * moving, map_entry(new, 1), 0xFFFFFFFF)]
    cycle = quiet_reads(scenario, done, reads)
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)

    expect_frames(scenario, new, stretch, active[new], [target - 1])
    expect_frames(scenario, new, stretch, shadow[new], [target, target + 1])
    expect_frames(scenario, old, stretch, active[old], [target - 1])
    expect_frames(scenario, old, stretch, shadow[old], [target, target + 1])
    return max(cycle, max(overheads_of(scenario, target + 2, until)) + 100)


def owner_of(layout, lane):
    return [group for group, members in layout.items() if lane in members][0]


def dropped_target_case(scenario, cycle, layout, stretch, moving, new, dropper, flags, pause=0):
    """Lane `moving` moves to group `new`, and lane `dropper` loses its frame T at the overhead.

    The group that reads the dropper's frame T drops it, and the resize must
    complete within frame T, before any group starts frame T+1. With `pause`,
    every lane stops for that many cycles early in frame T, and the resize
    must complete during the pause.
    """
    until = cycle + 342 * 12
    old = owner_of(layout, moving)
    shadow = moved(layout, moving, new)
    member = len(layout[new])
    dropping = owner_of(shadow, dropper)
    other = new if dropping == old else old

    arm, after = arm_with_read(scenario, cycle, shadow, until)
    target = (next_frame(scenario, moving, after + 2 * AXI_SPACING, until) + 1) & 0xFF
    scenario.announce(arm, moving, target - 1, target - 1, target, new, member)
    scenario.header(arm, moving, new, member, from_mfc=target)
    scenario.corrupt(arm, dropper, target, flags)

    committed = quiet_cycle(scenario, max(overheads_of(scenario, target - 1, until)) + 40, until=until)
    scenario.expect_read(committed, model.REG_STATUS, 0x3 | (target << 8), 0xFF03)
    latest = max(overheads_of(scenario, target, until))
    if pause:
        scenario.pause(latest + 16, latest + 16 + pause)

    # Completed before any member reaches frame T+1
    irq = model.IRQ_CRC if flags & model.CORRUPT_CRC else model.IRQ_FIELD
    reads = [(model.REG_STATUS, 0, 0x3), (model.REG_IRQ_STATUS, 0x80 | (1 << irq), 0xFF),
             (model.REG_ACTIVE_MAP + 4 * moving, map_entry(new, member), 0xFFFFFFFF)]
    cycle = quiet_reads(scenario, latest + COMPLETION_READ, reads)
    cycle = scenario.check_irq(cycle)
    if cycle + 40 > min(overheads_of(scenario, target + 1, until)):
        raise model.ScenarioError(f"recovery: completion read at {cycle} runs into frame {target + 1:#04x}")
    cycle = scenario.read(cycle, lane_counter(dropper, "lost"))

    # Still complete once every group has started T+1, and RESIZE_DONE cleared only then
    cycle = quiet_reads(scenario, max(overheads_of(scenario, target + 2, until)) + 60,
                        [(model.REG_STATUS, 0, 0x3), (model.REG_IRQ_STATUS, 0x80 | (1 << irq), 0xFF)])
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)

    expect_frames(scenario, dropping, stretch, layout[dropping], [target - 2, target - 1])
    expect_frames(scenario, dropping, stretch, shadow[dropping], [target + 1, target + 2], [target])
    expect_frames(scenario, other, stretch, layout[other], [target - 2, target - 1])
    expect_frames(scenario, other, stretch, shadow[other], [target, target + 1])
    return max(cycle, max(overheads_of(scenario, target + 3, until)) + 100), shadow


def map_error_bursts(scenario, cycle, start):
    """Resize requests from several lanes in one cycle while nothing is armed.

    Every lane runs in step, so the requests of one frame reach the core
    together. The first frame after the announcement carries three, the
    next four and the third one from every lane, and a refused ARM follows
    on its own.
    """
    lanes = scenario.lanes
    until = cycle + 342 * 8
    cycle = in_step(scenario, quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until), start)
    cycle = scenario.clear_counters(quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until))
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)
    base = next_frame(scenario, 0, cycle, until)
    firsts = {0: 1, 1: 1, 2: 1, 3: 2}
    for lane in range(lanes):
        first = (base + firsts.get(lane, 3)) & 0xFF
        scenario.announce(cycle, lane, first, (base + 3) & 0xFF, (base + 8) & 0xFF, 0, 0)
    counted = 0
    for frame, requests in ((1, 3), (2, 4), (3, lanes)):
        overheads = overheads_of(scenario, base + frame, until)
        if len(set(overheads)) != 1:
            raise model.ScenarioError(f"recovery: the overheads of frame {(base + frame) & 0xFF:#04x} differ")
        counted += requests
        reads = [(model.REG_MAP_ERRORS, counted, 0xFFFFFFFF), (model.REG_IRQ_STATUS, 0x40, 0x40)]
        cycle = quiet_reads(scenario, overheads[0] + 40, reads)
        cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)

    # A lone refused action after the bursts
    cycle = scenario.control(quiet_cycle(scenario, cycle, until=until), model.CONTROL_ARM)
    counted += 1
    cycle = quiet_reads(scenario, cycle, [(model.REG_MAP_ERRORS, counted, 0xFFFFFFFF),
                                          (model.REG_STATUS, 0, 0x3)])
    return scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)


def window_end_case(scenario, cycle):
    """A group with members only in the shadow map reaches frame T+128 of a resize that cannot complete.

    Every lane but lane 5 stops, and the active map is cleared but for lane 4
    in group 2. Lane 4 stays stopped, so the resize stays committed. Lane 5
    joins group 1 at T, and after frame T+1 it restarts its stream so that
    it loses lock and locks again at T+127. From T+128 on its frames fall
    under the active map, where it is unmapped, so client 1 gets nothing
    more and group 1 waits for frame T again. The resize never completes,
    so this case ends the run.
    """
    lanes = scenario.lanes
    lone, joining, group = 4, 5, 1
    until = cycle + 342 * 12
    cycle = quiet_cycle(scenario, max(cycle, scenario.axi_free), until=until)
    for lane in range(lanes):
        if lane != joining:
            scenario.lane(cycle, model.OP_STOP, lane)
    cycle = scenario.shadow(cycle, {2: [lone]})
    cycle = scenario.control(cycle, model.CONTROL_APPLY)
    cycle = scenario.clear_counters(cycle + 40)
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)
    cycle = scenario.shadow_changes(cycle, {2: [lone], group: [joining]})
    scenario.header(cycle, joining, group, 0)
    arm = scenario.control(quiet_cycle(scenario, cycle, until=until), model.CONTROL_ARM)
    scenario.mark(arm)
    span = scenario.window()
    after = scenario.expect_read(arm, model.REG_STATUS, 0x1, 0x3)
    target = (next_frame(scenario, joining, after + 2 * AXI_SPACING, until) + 1) & 0xFF
    scenario.announce(arm, joining, target - 1, target - 1, target, group, 0)
    committed = quiet_cycle(scenario, overhead_cycle(scenario, joining, (target - 1) & 0xFF, until) + 40,
                            until=until)
    cycle = scenario.expect_read(committed, model.REG_STATUS, 0x3 | (target << 8), 0xFF03)

    # Lane 5 stops after frame T+1 and restarts at T+125
    stop = word_cycle(scenario, joining, target + 1, model.PAYLOAD_WORDS - 1, until) + 1
    scenario.lane(stop, model.OP_STOP, joining)
    scenario.start(stop + 40, joining, (target + 125) & 0xFF)
    until = stop + 342 * 8
    frames = timeline(scenario.ops, lanes, until)[joining]
    for mfc in (target + 127, target + 130):
        if frames.get(mfc & 0xFF, [None])[0] is None:
            raise model.ScenarioError(f"recovery: lane {joining} has no frame {mfc & 0xFF:#04x}")
    done = frames[(target + 130) & 0xFF][0] + 40
    reads = [(model.REG_STATUS, 0x3 | (target << 8), 0xFF03),
             (model.REG_RESYNCS, 1, 0xFFFFFFFF),
             (model.REG_MAP_ERRORS, 0, 0xFFFFFFFF),
             (lane_counter(joining, "lost"), 2, 0xFFFFFFFF),
             (model.REG_ACTIVE_MAP + 4 * joining, 0, 0xFFFFFFFF),
             (model.REG_IRQ_STATUS, 0x26, 0xFF)]
    cycle = quiet_reads(scenario, done, reads)
    cycle = scenario.read(cycle, model.REG_ROWS + 4 * group)

    def window(result):
        delivered = delivered_frames(result.rows[group], span())[-1]
        expected = [target & 0xFF, (target + 1) & 0xFF, (target + 127) & 0xFF]
        problems = []
        if list(delivered) != expected:
            problems.append(f"client {group} frames {[hex(mfc) for mfc in delivered]}, expected {expected}")
        elif delivered[target & 0xFF][2] != model.PAYLOAD_WORDS or delivered[(target + 127) & 0xFF][1] != 0:
            problems.append(f"client {group} frames {delivered}")
        return problems

    scenario.expect_stream(window)
    return cycle


def run_recovery(lanes):
    scenario = RecoveryScenario("recovery", lanes)
    layouts = recovery_layouts(lanes)
    cycle = base_setup(scenario, layouts[0])
    start = 24
    for lane in range(lanes):
        scenario.pattern(cycle, lane, THREE_IN_FOUR[lane % 4])
        scenario.start(cycle + 2 * lane, lane, start)
    cycle = sof_in_payload_case(scenario, cycle, start + 1)
    cycle = resize_exit_case(scenario, cycle)

    # Lane 3 falls 96 words behind the others before the core resets
    scenario.pause(cycle, cycle + LEAD_PAUSE, [3])
    regroups = recovery_regroups(lanes)
    cycle, held_lanes, held = core_reset_case(scenario, cycle + LEAD_PAUSE + 700, regroups[0], 1, hunting=2)
    cycle = drain_and_count(scenario, cycle, regroups[0], held_lanes, held)
    cycle, _, _ = core_reset_case(scenario, cycle + 400, regroups[1], 2, laggard=3)
    cycle = resync_during_resize_case(scenario, cycle, regroups[1])

    # Lanes in step, mapped again, counters cleared
    layout = step_layout(lanes)
    cycle = in_step(scenario, quiet_cycle(scenario, max(cycle, scenario.axi_free)), start)
    cycle = scenario.reconfigure(cycle, layout)
    cycle = scenario.control(cycle + 40, model.CONTROL_CLEAR)
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF)
    cycle, layout = same_cycle_requests_case(scenario, cycle, layout, 2)
    cycle, layout = spill_before_target_case(scenario, cycle, layout, 2, start)
    cycle, layout = spill_after_switch_case(scenario, cycle, layout, 2, start)
    cycle, layout = flush_in_mid_frame_case(scenario, cycle, layout, 2, start)
    cycle, layout = flush_in_mid_frame_case(scenario, cycle, layout, 2, start, target_good=True)

    # Realignment around a departing lane, and the switch of a group to frame T
    for offset in HOLD_OFFSETS:
        cycle = held_start_case(scenario, cycle, 2, start, offset)
    cycle = departed_lane_case(scenario, cycle, 2, start)
    for shift in TARGET_WORD_SHIFTS:
        cycle = target_word_case(scenario, cycle, 2, start, shift)

    # Departed lane idle while its old group realigns
    cycle = departed_lane_case(scenario, cycle, 2, start, idle=True)

    # Frame T dropped by the new group, then by the old group, with RESIZE_DONE on irq
    layout = step_layout(lanes)
    cycle = in_step(scenario, quiet_cycle(scenario, max(cycle, scenario.axi_free)), start)
    cycle = scenario.reconfigure(cycle, layout)
    scenario.mark(cycle)
    cycle = scenario.write(cycle + 40, model.REG_IRQ_ENABLE, 0x80)
    cycle = scenario.write(cycle, model.REG_IRQ_STATUS, 0xFF) + 342
    cycle, layout = dropped_target_case(scenario, cycle, layout, 2, 2, 4, 2, model.CORRUPT_CRC)
    cycle, layout = dropped_target_case(scenario, cycle, layout, 2, 2, 6, 5, model.CORRUPT_MFC, pause=1200)
    cycle, layout = dropped_target_case(scenario, cycle, layout, 2, 2, 1, 5, model.CORRUPT_NO_SOF)
    cycle, layout = dropped_target_case(scenario, cycle, layout, 2, 4, 6, 3, model.CORRUPT_CRC, pause=1200)

    # Map errors of several lanes in one cycle
    cycle = map_error_bursts(scenario, cycle, start)

    # The window case leaves the resize committed, so it stays last
    cycle = window_end_case(scenario, cycle)
    scenario.stop_and_finish(cycle)
    return scenario


BUILDERS = {name: globals()["run_" + name] for name in RUNS}


# OUTPUT

def compare(first, second, scenario):
    problems = []
    for group in range(model.GROUPS):
        rows_first = [row if row[0] == "reset" else row[1] for row in first.rows[group]]
        rows_second = [row if row[0] == "reset" else row[1] for row in second.rows[group]]
        if rows_first != rows_second:
            problems.append(f"client {group} rows differ ({len(rows_first)} against {len(rows_second)})")
    for index, value in first.reads.items():
        op = scenario.ops[index]
        if op.code != model.OP_READ:
            continue
        other = second.reads[index]
        mask = value[1] & other[1]
        if (value[0] & mask) != (other[0] & mask) or value[2] != other[2]:
            problems.append(f"read of {op.misc & 0xFFF:#05x} at cycle {op.cycle}: {value} against {other}")
    for index, value in first.irq_checks.items():
        if second.irq_checks[index] != value:
            problems.append(f"irq at cycle {scenario.ops[index].cycle}")
    return problems


def build(name, lanes):
    scenario = BUILDERS[name](lanes)
    results = [model.simulate(scenario.ops, lanes, delay) for delay in DELAYS]
    problems = compare(results[0], results[1], scenario) + results[0].ambiguous + results[1].ambiguous
    overflows = sum(results[0].counters[("overflow", lane)] for lane in range(lanes))
    planned = getattr(scenario, "overflows", 0)
    if name != "skew" and (overflows != planned or results[0].counters["skew"]):
        problems.append(f"{overflows} overflows and {results[0].counters['skew']} skew errors")
    if problems:
        raise model.ScenarioError(f"{name} at {lanes} lanes depends on timing: " + "; ".join(problems[:5]))
    unmet = scenario.unmet(results[0]) if hasattr(scenario, "unmet") else []
    if unmet:
        raise model.ScenarioError(f"{name} at {lanes} lanes misses an expected outcome: " + "; ".join(unmet[:5]))
    return scenario, results[0]


def encode(scenario, result):
    lines = []
    for index, op in enumerate(scenario.ops):
        if op.code == model.OP_READ and index in result.reads:
            data, mask, response = result.reads[index]
            op.arg = (mask << 32) | data
            op.misc = (op.misc & 0x3FFF) | (response << 14)
        elif op.code == model.OP_WRITE and index in result.reads:
            op.misc = (op.misc & 0x3FFF) | (result.reads[index][2] << 14)
        elif op.code == model.OP_CHECK_IRQ:
            op.arg = result.irq_checks[index]
    ordered = sorted(enumerate(scenario.ops), key=lambda item: (item[1].cycle, item[0]))
    for _, op in ordered:
        lines.append(f"{op.encode():032x}")
    stream = []
    for group in range(model.GROUPS):
        for run in model.stream_runs(result.rows[group]):
            if run[0] == "reset":
                stream.append((0x02 << 120) | (group << 112))
                continue
            _, mfc, members, first, count = run
            lanes_field = 0
            for position, lane in enumerate(members):
                lanes_field |= lane << (4 * position)
            stream.append((0x01 << 120) | (group << 112) | (len(members) << 104) | (mfc << 96)
                          | (lanes_field << 64) | (first << 48) | (count << 32))
    stream.append(0xFF << 120)
    return lines, stream


def summary(scenario, result):
    rows = [sum(1 for row in result.rows[group] if row[0] != "reset") for group in range(model.GROUPS)]
    counters = result.counters
    lanes = scenario.lanes
    text = [f"rows {rows}",
            "crc " + str([counters[("crc", lane)] for lane in range(lanes)]),
            "field " + str([counters[("field", lane)] for lane in range(lanes)]),
            "lost " + str([counters[("lost", lane)] for lane in range(lanes)]),
            "overflow " + str([counters[("overflow", lane)] for lane in range(lanes)]),
            f"skew {counters['skew']} map {counters['map']} resync {counters['resync']}"]
    return "; ".join(text)


def main():
    parser = argparse.ArgumentParser(description="Writes the bench's case files from the reference model.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--runs", nargs="*", default=list(RUNS))
    parser.add_argument("--lanes", nargs="*", type=int, default=list(LANE_COUNTS))
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        for lanes in arguments.lanes:
            scenario, result = build(name, lanes)
            program, stream = encode(scenario, result)
            path = out / f"{name}_l{lanes}.hex"
            with open(path, "w") as handle:
                handle.write(f"// Generated by model/gen_cases.py ({name}, LANES={lanes}) from the reference model.\n")
                handle.write("@0\n")
                handle.write("\n".join(program) + "\n")
                handle.write(f"@{STREAM_BASE:x}\n")
                handle.write("\n".join(f"{entry:032x}" for entry in stream) + "\n")
            print(f"{path.name}: {len(program)} ops, {len(stream)} stream entries; {summary(scenario, result)}")


if __name__ == "__main__":
    main()
