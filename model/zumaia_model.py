#!/usr/bin/env python3
"""Reference model of the Zumaia-MF match finder."""

import argparse
import heapq
import random
import sys
from collections import deque
from dataclasses import dataclass, field

POLY = 0x82F63B78
MASK32 = 0xFFFFFFFF
BEAT_BYTES = 8
SUPERBLOCK_BEATS = 1024
SUPERBLOCK_BYTES = 8192
REGION_BEAT_BYTES = 16
REGION_BEATS = 512
REGION_BYTES = 8192
SHORT_TRANSFER_BEATS = 100
MEMORY_BYTES = 1 << 20
STORE_ROWS = 128
QUEUE_DEPTH = 8
OFFERS_PER_BEAT = 2
RECORD_FIFO = 16
RECORD_CAPACITY = RECORD_FIFO + 2
HIT_GUARD_BEATS = 4
STALL_CYCLES = 600
OUTSTANDING = 2

COUNTER_NAMES = (
    "SUPERBLOCKS", "BEATS_DROPPED", "SKETCHES_SKIPPED", "PREFETCHES", "PREFETCHES_CANCELLED",
    "REGIONS_USED", "REGION_BEATS_DRAINED", "INSERTS", "INSERTS_DROPPED", "PROBES",
    "PROBES_DROPPED", "HITS", "HITS_DROPPED", "SHINGLE_MISMATCHES", "RECORDS",
)
C = {name: index for index, name in enumerate(COUNTER_NAMES)}


def default_salts(k):
    return [(0x9E3779B9 * (i + 1)) & MASK32 for i in range(k)]


# shingle hash

def _byte_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (POLY if crc & 1 else 0)
        table.append(crc)
    return table


CRC_TABLE = _byte_table()


def shingle_hash(shingle):
    crc = 0
    for byte in shingle:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc


# The hash is linear with a zero start value, so the byte leaving the window is removed by
# adding its contribution after eight more byte steps.
OUT_TABLE = [shingle_hash(bytes([byte]) + bytes(8)) for byte in range(256)]


def position_hashes(data):
    hashes = [0] * len(data)
    if len(data) < 8:
        return hashes
    crc = shingle_hash(data[0:8])
    hashes[7] = crc
    table = CRC_TABLE
    out = OUT_TABLE
    for i in range(8, len(data)):
        crc = (crc >> 8) ^ table[(crc ^ data[i]) & 0xFF] ^ out[data[i - 8]]
        hashes[i] = crc
    return hashes


def anchor_positions(hashes, mask):
    positions = []
    for i in range(7, len(hashes)):
        h = hashes[i]
        if (h >> 27) & mask:
            continue
        if i == 7 or h != hashes[i - 1]:
            positions.append(i)
    return positions


def sketch_of(hashes, salts):
    values = hashes[7:]
    return tuple(min(h ^ salt for h in values) & 0xFFFF for salt in salts)


def fields(h):
    return h & 1, (h >> 1) & 0xFF, (h >> 9) & 0x3FFFF


# hash table and builder

class HashTable:
    def __init__(self):
        self.rows = [[None] * 256, [None] * 256]

    def lookup(self, h):
        bank, row, tag = fields(h)
        entry = self.rows[bank][row]
        if entry is None:
            return None
        for way in entry:
            if way >> 31 and (way >> 13) & 0x3FFFF == tag:
                return way & 0x1FFF
        return None

    def entries(self):
        count = 0
        for bank in self.rows:
            for entry in bank:
                if entry is not None:
                    count += sum(1 for way in entry if way >> 31)
        return count


@dataclass
class BuildResult:
    table: HashTable
    anchors: int
    inserts: int
    dropped: int
    offer_dropped: int
    done: int


def build_table(region, beats, beat_gap, mask):
    """Run the per-bank insert queues cycle by cycle; done is the cycle of the last write,
    counted from the first beat reaching the queues."""
    hashes = position_hashes(region[:beats * REGION_BEAT_BYTES])
    offers = []
    anchors = 0
    dropped = 0
    for beat in range(beats):
        start = beat * REGION_BEAT_BYTES
        per_bank = ([], [])
        for j in range(max(start, 7), start + REGION_BEAT_BYTES):
            h = hashes[j]
            if (h >> 27) & mask:
                continue
            if j != 7 and h == hashes[j - 1]:
                continue
            anchors += 1
            bank, row, tag = fields(h)
            per_bank[bank].append((row, (1 << 31) | (tag << 13) | (j - 7)))
        for bank in (0, 1):
            dropped += max(0, len(per_bank[bank]) - OFFERS_PER_BEAT)
        offers.append((per_bank[0][:OFFERS_PER_BEAT], per_bank[1][:OFFERS_PER_BEAT]))

    offer_dropped = dropped
    table = HashTable()
    queues = (deque(), deque())
    rmw_at = [-2, -2]
    inserts = 0
    done = 0
    step = beat_gap + 1
    last_arrival = (beats - 1) * step
    cycle = 0
    while cycle <= last_arrival or queues[0] or queues[1] or max(rmw_at) >= cycle - 1:
        for bank in (0, 1):
            if rmw_at[bank] == cycle - 1:
                inserts += 1
                done = cycle
                continue
            queue = queues[bank]
            if not queue:
                continue
            row, entry = queue.popleft()
            old = table.rows[bank][row]
            if old is None:
                table.rows[bank][row] = (entry, 0)
                inserts += 1
                done = cycle
            else:
                way0, way1 = old
                if way0 >> 31 and (way0 >> 13) & 0x3FFFF == (entry >> 13) & 0x3FFFF:
                    table.rows[bank][row] = (entry, way1)
                else:
                    table.rows[bank][row] = (entry, way0)
                rmw_at[bank] = cycle
        if cycle % step == 0 and cycle // step < beats:
            for bank in (0, 1):
                for item in offers[cycle // step][bank]:
                    if len(queues[bank]) < QUEUE_DEPTH:
                        queues[bank].append(item)
                    else:
                        dropped += 1
        cycle += 1
    return BuildResult(table, anchors, inserts, dropped, offer_dropped, done)


# probe and verify

def common_length(a, a_start, b, b_start, limit):
    n = 0
    chunk = 64
    while n + chunk <= limit and a[a_start + n:a_start + n + chunk] == b[b_start + n:b_start + n + chunk]:
        n += chunk
    while n < limit and a[a_start + n] == b[b_start + n]:
        n += 1
    return n


@dataclass
class Match:
    offset: int
    region_offset: int
    length: int
    beat: int


def match_superblock(data, table, region, mask, min_match, counts):
    """Probe one superblock against its table and verify the hits. Returns the match records,
    each with the input beat after which its extension is known."""
    hashes = position_hashes(data)
    last_beat = len(data) // BEAT_BYTES - 1
    hits = []
    beat_anchors = {}
    for p in anchor_positions(hashes, mask):
        beat_anchors.setdefault(p // BEAT_BYTES, []).append(p)
    for beat in sorted(beat_anchors):
        seen = [False, False]
        for p in beat_anchors[beat]:
            h = hashes[p]
            bank = h & 1
            if seen[bank]:
                counts[C["PROBES_DROPPED"]] += 1
                continue
            seen[bank] = True
            counts[C["PROBES"]] += 1
            offset = table.lookup(h)
            if offset is not None:
                counts[C["HITS"]] += 1
                hits.append((p, offset))

    effective_min = max(min_match, 8)
    records = []
    end_beat = None
    for p, r in hits:
        s = p - 7
        if end_beat is not None and s // BEAT_BYTES < end_beat + HIT_GUARD_BEATS:
            counts[C["HITS_DROPPED"]] += 1
            continue
        limit = min(len(data) - s, REGION_BYTES - r)
        length = common_length(data, s, region, r, limit)
        end = s + length
        end_beat = end // BEAT_BYTES
        if length < 8:
            counts[C["SHINGLE_MISMATCHES"]] += 1
        elif length >= effective_min:
            counts[C["RECORDS"]] += 1
            records.append(Match(s, r, length, min(end_beat, last_beat)))
    return records


def header_word(seq, after_reset, used, dropped, address):
    return ((1 << 63) | (after_reset << 62) | (used << 61) | (dropped << 60)
            | ((seq & 0xFFF) << 48) | (address & ((1 << 48) - 1)))


def match_word(match):
    return (match.length << 32) | (match.region_offset << 16) | match.offset


# scenario

@dataclass
class Frame:
    data: bytes
    tuser: int
    gaps: list = None

    @property
    def beats(self):
        return len(self.data) // BEAT_BYTES


@dataclass
class Config:
    anchor_mask: int = 0x07
    threshold: int = 4
    min_match: int = 16
    min_age: int = 0
    salts: list = None
    k: int = 8

    def salt_list(self):
        return list(self.salts) if self.salts is not None else default_salts(self.k)


@dataclass
class Dma:
    latency: int = 100
    beat_gap: int = 0
    inject_beats: int = 0
    inject_id: int = 0
    short_request: int = 0


@dataclass
class Scenario:
    frames: list
    config: Config = field(default_factory=Config)
    dma: Dma = field(default_factory=Dma)
    sink_mode: int = 0
    memory_image: bytes = b""
    main_resets: tuple = ()


@dataclass
class Timing:
    sketch_delay: int = 6
    scan_cycles: int = 74
    scan_min: int = 64
    verify_delay: int = 10
    queue_delay: int = 4
    margin: int = 64
    room_reserve: int = 4
    sink_phase: int = 0
    sink_seed: int = 1
    sink_mode: int = None
    inject_start: int = 0


@dataclass
class Decision:
    kind: str
    time: int
    distance: int
    ambiguous: bool
    text: str


@dataclass
class Result:
    requests: list
    records: list
    counters: list
    decisions: list
    cycles: int
    frames: list
    checks: list

    def ambiguous(self):
        return [d for d in self.decisions if d.ambiguous]

    def outputs(self):
        return self.requests, self.records, self.counters


@dataclass
class FrameState:
    index: int
    seq: int
    epoch: int
    dropped: bool
    after_reset: bool
    first: int = None
    last: int = None
    end: int = None
    done: int = None
    skipped: bool = False
    scanned: bool = False
    used: bool = False
    address: int = 0
    sketch: tuple = None
    selected: int = None
    entries: list = None
    records: list = None
    region: bytes = None


@dataclass
class Transfer:
    id: int
    target: int
    address: int
    accepted: int
    first: int
    last: int
    beats: int
    data: bytes
    injected: bool = False
    written: bool = False
    drained: bool = False
    build: BuildResult = None
    done: int = None


@dataclass
class Pending:
    target: int
    address: int
    arrival: int
    earliest: int


class Simulation:
    def __init__(self, scenario, timing):
        self.scenario = scenario
        self.timing = timing
        self.config = scenario.config
        self.salts = self.config.salt_list()
        self.dma = scenario.dma
        self.counters = [0] * len(COUNTER_NAMES)
        self.requests = []
        self.records = []
        self.decisions = []
        self.checks = []
        self.events = []
        self.event_order = 0
        self.memory = bytearray(MEMORY_BYTES)
        image = scenario.memory_image[:MEMORY_BYTES]
        self.memory[:len(image)] = image
        self.memory_writes = []
        self.snapshots = []
        self.frames = []
        self.epoch = 0
        self.epoch_start = 0
        self.seq = 0
        self.scan_start = None
        self.scan_end = None
        self.pending = None
        self.last_raise = None
        self.outstanding = []
        self.transfers = []
        self.id_counter = 0
        self.accepted = 0
        self.regions = [None, None]
        self.dma_free = 0
        self.activity = 0
        self.waiting = deque()
        self.fifo = deque()
        self.stall_until = -1
        self.stalled_frames = set()
        self.rng = random.Random(timing.sink_seed)
        self.last_out = 0

    # logging

    def decide(self, kind, time, distance, ambiguous, text):
        self.decisions.append(Decision(kind, time, distance, ambiguous, text))

    def schedule(self, time, kind, payload):
        heapq.heappush(self.events, (time, self.event_order, kind, payload))
        self.event_order += 1

    def frame_by_target(self, target):
        index = self.epoch_start + target
        if 0 <= index < len(self.frames) and self.frames[index].epoch == self.epoch:
            return self.frames[index]
        return None

    # main loop

    def run(self):
        timing = self.timing
        beats = []
        for index, frame in enumerate(self.scenario.frames):
            gaps = frame.gaps or [0] * frame.beats
            for beat in range(frame.beats):
                beats.append((index, beat, gaps[beat]))

        if self.dma.inject_beats:
            self.start_injected(timing.inject_start)

        t = 0
        next_beat = 0
        offer = beats[0][2] if beats else 0
        while True:
            while self.events and self.events[0][0] <= t:
                _, _, kind, payload = heapq.heappop(self.events)
                getattr(self, "on_" + kind)(payload, t)

            self.try_raise(t)

            if next_beat < len(beats) and t >= offer and self.input_ready(t):
                index, beat, _ = beats[next_beat]
                self.accept_beat(index, beat, t)
                next_beat += 1
                if next_beat < len(beats):
                    offer = t + 1 + beats[next_beat][2]

            self.record_path(t)

            busy = (next_beat < len(beats) or self.events or self.waiting or self.fifo
                    or self.pending is not None)
            if not busy:
                break
            t += 1

        self.cycles = max(t, self.activity)
        self.final_checks()
        return Result(self.requests, self.records, self.counters, self.decisions,
                      self.cycles, self.frames, self.checks)

    # input side

    def input_ready(self, t):
        produced = sum(1 for entry in self.waiting if entry["produced"] is not None
                       and entry["produced"] <= t)
        return len(self.fifo) + produced <= RECORD_CAPACITY - self.timing.room_reserve

    def accept_beat(self, index, beat, t):
        frame = self.scenario.frames[index]
        if beat == 0:
            if index in self.scenario.main_resets:
                self.main_reset(t)
            self.start_frame(index, t)
        state = self.frames[index]
        superblock_beats = min(frame.beats, SUPERBLOCK_BEATS)

        if state.dropped or beat >= SUPERBLOCK_BEATS:
            self.counters[C["BEATS_DROPPED"]] += 1
        else:
            for entry in state.entries:
                if entry["beat"] == beat and entry["produced"] is None:
                    self.produce(state, entry, t + self.timing.verify_delay)

        if beat == superblock_beats - 1:
            state.last = t
            flush = t + self.timing.verify_delay
            if state.entries and state.entries[-1]["pushable"] is None:
                tail = state.entries[-1]
                if tail["produced"] is None:
                    tail["produced"] = flush
                tail["pushable"] = max(flush, tail["produced"])
            if not state.dropped:
                self.schedule(t + self.timing.sketch_delay, "sketch", index)

        if beat == frame.beats - 1:
            state.end = t
            data = frame.data[:SUPERBLOCK_BYTES]
            self.memory_writes.append((t, frame.tuser, data))
            for offset in range(len(data)):
                address = frame.tuser + offset
                if address < MEMORY_BYTES:
                    self.memory[address] = data[offset]

    def start_frame(self, index, t):
        frame = self.scenario.frames[index]
        dropped = index == self.epoch_start
        state = FrameState(index, self.seq, self.epoch, dropped, dropped, first=t)
        self.seq = (self.seq + 1) & 0xFFF
        self.frames.append(state)
        self.counters[C["SUPERBLOCKS"]] += 1

        if dropped:
            state.records = []
            state.entries = [self.new_entry(state, header_word(state.seq, 1, 0, 1, 0), 0)]
            state.entries[0]["produced"] = t + 1
            return

        self.begin_target(state, t)
        data = frame.data[:SUPERBLOCK_BYTES]
        if state.used:
            transfer = self.regions[state.seq & 1]
            state.region = transfer.data
            counts = self.counters
            state.records = match_superblock(data, transfer.build.table, transfer.data,
                                             self.config.anchor_mask, self.config.min_match, counts)
        else:
            state.records = []
        header = header_word(state.seq, 0, int(state.used), 0, state.address)
        state.entries = [self.new_entry(state, header, 0)]
        state.entries[0]["produced"] = t + 1
        for match in state.records:
            state.entries.append(self.new_entry(state, match_word(match), match.beat))

    def main_reset(self, t):
        self.epoch += 1
        self.epoch_start = len(self.frames)
        self.seq = 0
        self.counters = [0] * len(COUNTER_NAMES)
        self.scan_start = None
        self.scan_end = None
        self.pending = None
        self.regions = [None, None]
        for transfer in self.outstanding:
            transfer.drained = True
        self.events = [event for event in self.events if event[2] not in ("sketch", "scan_end")]
        heapq.heapify(self.events)
        self.decide("reset", t, 0, False, "main reset before frame %d" % len(self.frames))

    # record path

    def new_entry(self, state, word, beat):
        entry = {"frame": state, "word": word, "beat": beat, "produced": None, "pushable": None}
        self.waiting.append(entry)
        return entry

    def produce(self, state, entry, time):
        entry["produced"] = time
        position = state.entries.index(entry)
        if position > 0:
            previous = state.entries[position - 1]
            if previous["pushable"] is None:
                previous["pushable"] = max(time, previous["produced"] or time)

    def record_path(self, t):
        while self.waiting and len(self.fifo) < RECORD_CAPACITY:
            entry = self.waiting[0]
            if entry["pushable"] is None or entry["pushable"] > t:
                break
            self.waiting.popleft()
            self.fifo.append(entry)
            state = entry["frame"]
            if entry is state.entries[-1]:
                state.done = t

        if not self.fifo:
            return
        head = self.fifo[0]
        state = head["frame"]
        mode = self.timing.sink_mode
        if mode is None:
            mode = self.scenario.sink_mode
        if mode == 2 and head is state.entries[0] and state.index not in self.stalled_frames:
            if state.index % 3 == self.timing.sink_phase:
                self.stalled_frames.add(state.index)
                self.stall_until = t + STALL_CYCLES
        if mode == 1 and self.rng.random() < 0.5:
            return
        if t < self.stall_until:
            return
        self.fifo.popleft()
        self.records.append((head["word"], int(head is state.entries[-1])))
        self.last_out = t

    # selector

    def on_sketch(self, index, t):
        state = self.frames[index]
        if state.epoch != self.epoch:
            return
        timing = self.timing
        frame = self.scenario.frames[index]
        busy = False
        if self.scan_start is not None and t < self.scan_end + timing.margin:
            if t < self.scan_start + timing.scan_min - 8:
                busy = True
                self.decide("skip", t, self.scan_start + timing.scan_min - t, False,
                            "seq %d sketch finds the selector scanning" % state.seq)
            else:
                busy = t < self.scan_end
                self.decide("skip", t, t - self.scan_end, True,
                            "seq %d sketch near the end of a scan" % state.seq)
        if busy:
            state.skipped = True
            self.counters[C["SKETCHES_SKIPPED"]] += 1
            return

        hashes = position_hashes(frame.data[:SUPERBLOCK_BYTES])
        state.sketch = sketch_of(hashes, self.salts)
        state.scanned = True
        self.scan_start = t
        self.scan_end = t + timing.scan_cycles
        self.schedule(self.scan_end, "scan_end", index)

    def stored_rows(self, state):
        rows = []
        for other in self.frames[self.epoch_start:]:
            if other.seq > state.seq - 2:
                break
            if other.scanned and not other.dropped:
                rows.append(other)
        return rows[-STORE_ROWS:]

    def select(self, state):
        rows = self.stored_rows(state)
        best = None
        for age, row in enumerate(reversed(rows)):
            if age < self.config.min_age:
                continue
            similarity = sum(1 for a, b in zip(row.sketch, state.sketch) if a == b)
            if similarity < self.config.threshold:
                continue
            if best is None or similarity > best[0]:
                best = (similarity, age, row)
        if best is None:
            return None
        row = best[2]
        address_frame = self.frames[row.index + 2]
        return self.scenario.frames[address_frame.index].tuser

    def on_scan_end(self, index, t):
        state = self.frames[index]
        if state.epoch != self.epoch:
            return
        address = self.select(state)
        state.selected = address
        if address is None:
            return
        target = state.seq + 2
        earliest = state.last + 1 + self.timing.scan_min
        self.activity = max(self.activity, t)
        self.new_request(Pending(target, address, t, earliest), t)

    # prefetch

    def new_request(self, request, t):
        margin = self.timing.margin
        target_state = self.frame_by_target(request.target)
        if target_state is not None:
            begun = target_state.first
            self.counters[C["PREFETCHES_CANCELLED"]] += 1
            certain = begun < request.earliest - 8 or t - begun >= margin
            self.decide("cancel", t, t - begun, not certain,
                        "request for seq %d after it began" % request.target)
            return

        if self.pending is not None:
            self.counters[C["PREFETCHES_CANCELLED"]] += 1
            estimate = self.raise_estimate(self.pending, t)
            self.decide("replace", t, estimate - t, estimate - t < margin,
                        "request for seq %d replaced by seq %d" % (self.pending.target, request.target))
        if self.last_raise is not None:
            raised, delayed = self.last_raise
            if delayed and t - raised < margin:
                self.decide("replace", t, t - raised, True,
                            "a delayed raise at %d is close to a new request" % raised)
        self.pending = request

    def slot_free_time(self, t):
        ends = sorted(transfer.last + 1 for transfer in self.outstanding if transfer.last >= t)
        if len(ends) < OUTSTANDING:
            return t
        return ends[len(ends) - OUTSTANDING]

    def gate_time(self, target, t):
        previous = self.frame_by_target(target - 2)
        if previous is None or previous.dropped:
            return t
        if previous.done is None:
            return None
        return previous.done

    def raise_estimate(self, pending, t):
        gate = self.gate_time(pending.target, t)
        if gate is None:
            gate = t + 10 ** 6
        return max(pending.arrival, self.slot_free_time(t), gate)

    def try_raise(self, t):
        pending = self.pending
        if pending is None:
            return
        self.outstanding = [transfer for transfer in self.outstanding if transfer.last >= t]
        if len(self.outstanding) >= OUTSTANDING:
            return
        gate = self.gate_time(pending.target, t)
        if gate is None or gate > t:
            return
        self.pending = None
        self.last_raise = (t, t > pending.arrival)
        margin = self.timing.margin
        recent = [transfer for transfer in self.transfers
                  if not transfer.injected and transfer.last >= t - margin]
        if len(recent) >= OUTSTANDING:
            ended = max(transfer.last for transfer in recent if transfer.last < t) + 1
            distance = abs(pending.arrival - ended)
            self.decide("slot", t, distance, distance < margin,
                        "request for seq %d and the end of a transfer" % pending.target)
        self.accept_request(pending, t)

    def accept_request(self, request, t):
        timing = self.timing
        dma = self.dma
        request_id = self.id_counter & 3
        self.id_counter += 1
        self.accepted += 1
        self.counters[C["PREFETCHES"]] += 1
        self.requests.append((request.address, request_id))
        self.activity = max(self.activity, t)

        data = bytes(self.memory[request.address:request.address + REGION_BYTES]) if request.address < MEMORY_BYTES else b""
        data = data + bytes(REGION_BYTES - len(data))
        self.snapshots.append((t, request.address))

        beats = SHORT_TRANSFER_BEATS if self.accepted == dma.short_request else REGION_BEATS
        first = t + dma.latency
        if self.dma_free > first - timing.margin and self.transfers:
            self.decide("dma", t, first - self.dma_free, True,
                        "transfer for seq %d queues behind the previous one" % request.target)
        first = max(first, self.dma_free)
        step = dma.beat_gap + 1
        last = first + (beats - 1) * step
        self.dma_free = last + step
        transfer = Transfer(request_id, request.target, request.address, t, first, last, beats, data)
        self.transfers.append(transfer)
        self.outstanding.append(transfer)
        self.regions[request.target & 1] = transfer
        self.schedule(first, "transfer_start", transfer)
        self.schedule(last, "transfer_end", transfer)

    def start_injected(self, t):
        dma = self.dma
        step = dma.beat_gap + 1
        last = t + (dma.inject_beats - 1) * step
        transfer = Transfer(dma.inject_id, None, 0, t, t, last, dma.inject_beats, b"", injected=True)
        self.transfers.append(transfer)
        self.dma_free = last + step
        self.schedule(t, "transfer_start", transfer)
        self.schedule(last, "transfer_end", transfer)

    def on_transfer_start(self, transfer, t):
        margin = self.timing.margin
        if transfer.injected:
            transfer.drained = True
            self.counters[C["REGION_BEATS_DRAINED"]] += transfer.beats
            return
        if transfer.drained:
            return
        target_state = self.frame_by_target(transfer.target)
        if target_state is not None or self.regions[transfer.target & 1] is not transfer:
            transfer.drained = True
            self.counters[C["REGION_BEATS_DRAINED"]] += transfer.beats
            begun = target_state.first if target_state is not None else t
            self.decide("drain", t, t - begun, t - begun < margin,
                        "transfer for seq %d starts after the superblock began" % transfer.target)
            return
        transfer.written = True
        build = build_table(transfer.data, transfer.beats, self.dma.beat_gap, self.config.anchor_mask)
        transfer.build = build
        transfer.done = transfer.first + self.timing.queue_delay + build.done + 1
        self.counters[C["INSERTS"]] += build.inserts
        self.counters[C["INSERTS_DROPPED"]] += build.dropped
        self.activity = max(self.activity, transfer.done)

    def on_transfer_end(self, transfer, t):
        self.activity = max(self.activity, t)

    def begin_target(self, state, t):
        margin = self.timing.margin
        if self.pending is not None and self.pending.target == state.seq:
            pending = self.pending
            self.pending = None
            self.counters[C["PREFETCHES_CANCELLED"]] += 1
            estimate = self.raise_estimate(pending, t)
            certain = t < pending.earliest - 8 or estimate - t >= margin
            self.decide("cancel", t, estimate - t, not certain,
                        "pending request for seq %d cancelled at its start" % state.seq)

        transfer = self.regions[state.seq & 1]
        if transfer is None or transfer.target != state.seq:
            return
        distance = t - transfer.accepted
        self.decide("raise", t, distance, distance < margin,
                    "request for seq %d accepted before it began" % state.seq)
        if transfer.first > t:
            self.decide("drain", t, transfer.first - t, transfer.first - t < margin,
                        "seq %d begins before its region" % state.seq)
            return
        if not transfer.written:
            return
        distance = t - transfer.done
        self.decide("region", t, distance, distance < margin,
                    "region for seq %d complete and built" % state.seq)
        if transfer.beats == REGION_BEATS and distance >= 0:
            state.used = True
            state.address = transfer.address
            self.counters[C["REGIONS_USED"]] += 1

    # end of run

    def final_checks(self):
        margin = self.timing.margin
        for accepted, address in self.snapshots:
            for written, base, data in self.memory_writes:
                if abs(written - accepted) >= margin:
                    continue
                if base < address + REGION_BYTES and address < base + len(data):
                    self.decide("memory", accepted, written - accepted, True,
                                "frame write at %d overlaps the region read at %d" % (written, accepted))
        if self.activity > self.last_out - margin and self.activity > 0:
            self.decide("quiet", self.activity, self.last_out - self.activity, True,
                        "activity continues after the last record")
        for transfer in self.transfers:
            if transfer.target is None:
                continue
            if not transfer.written and not transfer.drained:
                self.decide("transfer", transfer.first, 0, True, "transfer never resolved")


def run_scenario(scenario, timing=None):
    """Run one scenario and return its requests, records, counters and decision log."""
    return Simulation(scenario, timing or Timing()).run()


def region_table_occupancy(seeds=16, mask=0x07, beat_gap=0):
    """Share of a random region's anchors that remain in the table after building."""
    anchors = 0
    entries = 0
    inserts = 0
    dropped = 0
    for seed in range(seeds):
        region = random.Random(seed).randbytes(REGION_BYTES)
        build = build_table(region, REGION_BEATS, beat_gap, mask)
        anchors += build.anchors
        entries += build.table.entries()
        inserts += build.inserts
        dropped += build.dropped
    return {
        "anchors_per_region": anchors / seeds,
        "entries_per_region": entries / seeds,
        "inserts_per_region": inserts / seeds,
        "dropped_per_region": dropped / seeds,
        "occupancy": entries / anchors,
        "table_fill": entries / (seeds * 1024),
    }


# property checks

def check_records(result, scenario):
    """Every match record must name bytes that are equal in the superblock and its region, and
    records of a frame must be in increasing, non-overlapping order."""
    faults = []
    min_match = max(scenario.config.min_match, 8)
    for state in result.frames:
        previous_end = -1
        data = scenario.frames[state.index].data[:SUPERBLOCK_BYTES]
        for match in state.records or []:
            if match.length < min_match:
                faults.append("seq %d record shorter than the minimum" % state.seq)
            if match.offset < previous_end:
                faults.append("seq %d records overlap" % state.seq)
            previous_end = match.offset + match.length
            piece = data[match.offset:match.offset + match.length]
            other = state.region[match.region_offset:match.region_offset + match.length]
            if piece != other or len(piece) != match.length:
                faults.append("seq %d record at %d does not match" % (state.seq, match.offset))
    headers = sum(1 for word, _ in result.records if word >> 63)
    if headers != len(result.frames):
        faults.append("%d headers for %d frames" % (headers, len(result.frames)))
    lasts = sum(last for _, last in result.records)
    if lasts != len(result.frames):
        faults.append("%d frame ends for %d frames" % (lasts, len(result.frames)))
    return faults


def selftest():
    failures = []

    def expect(name, value, wanted):
        status = "pass" if value == wanted else "FAIL"
        print("%-44s %s (%s)" % (name, status, value if isinstance(value, str) else hex(value)))
        if value != wanted:
            failures.append(name)

    # hash
    expect("hash of bytes 00..07", shingle_hash(bytes(range(8))), 0x06040EB1)
    expect("hash of b'12345678'", shingle_hash(b"12345678"), 0xECAF3210)
    expect("hash of zero shingle", shingle_hash(bytes(8)), 0)
    data = random.Random(5).randbytes(4096)
    rolling = position_hashes(data)
    direct = [shingle_hash(data[i - 7:i + 1]) for i in range(7, len(data))]
    expect("rolling hash equals direct hash", int(rolling[7:] == direct), 1)
    a = random.Random(6).randbytes(8)
    b = random.Random(7).randbytes(8)
    xored = bytes(x ^ y for x, y in zip(a, b))
    expect("hash is linear", shingle_hash(xored), shingle_hash(a) ^ shingle_hash(b))

    # anchors
    expect("zero page anchors once", len(anchor_positions(position_hashes(bytes(64)), 7)), 1)
    expect("default salt 1", default_salts(8)[1], 0x3C6EF372)

    # builder
    zero_build = build_table(bytes(REGION_BYTES), REGION_BEATS, 0, 7)
    expect("zero region gives one insert", zero_build.inserts, 1)
    region = random.Random(9).randbytes(REGION_BYTES)
    build = build_table(region, REGION_BEATS, 0, 7)
    expect("inserts plus drops equal anchors", build.inserts + build.dropped, build.anchors)
    slow = build_table(region, REGION_BEATS, 3, 7)
    expect("no queue drops at one beat in four", slow.dropped - slow.offer_dropped, 0)

    # matching against an edited copy
    rng = random.Random(11)
    copy = bytearray(region)
    for _ in range(20):
        position = rng.randrange(len(copy))
        copy[position] ^= 0x5A
    counts = [0] * len(COUNTER_NAMES)
    matches = match_superblock(bytes(copy), build.table, region, 7, 16, counts)
    good = all(bytes(copy[m.offset:m.offset + m.length]) == region[m.region_offset:m.region_offset + m.length]
               for m in matches)
    expect("edited copy gives matching records", int(good and len(matches) > 5), 1)

    # scenario: a pass and an edited second pass
    rng = random.Random(12)
    frames = [Frame(bytes(32), 0x80000)]
    originals = [rng.randbytes(SUPERBLOCK_BYTES) for _ in range(4)]
    for index, data in enumerate(originals):
        frames.append(Frame(data, index * SUPERBLOCK_BYTES))
    for index, data in enumerate(originals):
        edited = bytearray(data)
        for _ in range(30):
            edited[rng.randrange(len(edited))] ^= 0xFF
        frames.append(Frame(bytes(edited), (4 + index) * SUPERBLOCK_BYTES))
    for index in range(2):
        frames.append(Frame(rng.randbytes(SUPERBLOCK_BYTES), (8 + index) * SUPERBLOCK_BYTES))
    scenario = Scenario(frames)
    result = run_scenario(scenario)
    faults = check_records(result, scenario)
    expect("scenario records check", "; ".join(faults) or "clean", "clean")
    expect("scenario uses regions", int(result.counters[C["REGIONS_USED"]] >= 2), 1)
    expect("scenario has no ambiguous decision", len(result.ambiguous()), 0)
    expect("first frame is dropped", result.records[0][0] >> 60, 0xD)

    # over-length frame
    long_frame = Frame(rng.randbytes(1030 * 8), 0)
    result = run_scenario(Scenario([Frame(bytes(8), 0), long_frame]))
    expect("over-length beats dropped", result.counters[C["BEATS_DROPPED"]], 7)

    occupancy = region_table_occupancy(seeds=4)
    print("table occupancy at the default mask: %.3f of anchors" % occupancy["occupancy"])
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--occupancy", action="store_true")
    args = parser.parse_args()
    if args.occupancy:
        figures = region_table_occupancy()
        for name, value in figures.items():
            print("%-20s %.3f" % (name, value))
    if args.selftest:
        return 0 if selftest() else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
