from collections import defaultdict, namedtuple
from dataclasses import dataclass, field

LANES = 8
SLOTS = 32
FRAME_BEATS = 64
SWEEP_CYCLES = 64
TERMS = 4
TAP_COUNT = 4096
UNITY_TAP = 16384

CTRL = 0x000
REF_EXP = 0x004
FRAME_COUNT = 0x010
CUT_FRAMES = 0x014
ERR_ACCEPTED = 0x018
ERR_REJECTED = 0x01C
ERR_DROPPED = 0x020
ERR_ENERGY = 0x024
ERR_ENERGY_FRAME = 0x028
TAP_INDEX = 0x030
TAP_DATA = 0x034

READ_ONLY_REGISTERS = (FRAME_COUNT, CUT_FRAMES, ERR_ACCEPTED, ERR_REJECTED, ERR_DROPPED,
                       ERR_ENERGY, ERR_ENERGY_FRAME)
REGISTERS = (CTRL, REF_EXP) + READ_ONLY_REGISTERS + (TAP_INDEX, TAP_DATA)

CTRL_RESET = 0x80
BLACKOUT_CYCLES = 319
UNCERTAIN_EDGE_AFTER_RESET = 2
MAX_AGE = 7
STORE_WRITE_LAG = 3
FILTER_READ_LAG = 3
TAP_WRITE_LAG = 6
OUTPUT_LAG = 6
WORD_MASK = 0xFFFFFFFF
ENERGY_MASK = (1 << 26) - 1

PortInputs = namedtuple("PortInputs", "in_valid in_first in_exponent in_data "
                                      "err_valid err_first err_frame err_data")
PortOutputs = namedtuple("PortOutputs", "out_valid out_first out_frame out_data")


class ModelError(Exception):
    pass


# arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def sat10(value):
    return clamp(value, -512, 511)


def sat16(value):
    return clamp(value, -32768, 32767)


def rshift(value, k):
    if k == 0:
        return value
    return (value + (1 << (k - 1))) >> k


def alignment_shift(exponent, reference):
    return clamp(exponent - reference, -4, 4)


def checked(parts, bits):
    limit = 1 << (bits - 1)
    for part in parts:
        if not -limit <= part < limit:
            raise ModelError("%r does not fit %d bits" % (parts, bits))
    return parts


def filter_product(tap, sample, conjugated):
    hr = tap[0] >> 6
    hi = tap[1] >> 6
    a, b = sample
    if conjugated:
        return checked((hr * a + hi * b, hi * a - hr * b), 19)
    return checked((hr * a - hi * b, hr * b + hi * a), 19)


def gradient_product(error, sample, conjugated):
    er, ei = error
    a, b = sample
    if conjugated:
        return checked((er * a - ei * b, er * b + ei * a), 17)
    return checked((er * a + ei * b, ei * a - er * b), 17)


def side_terms(pair, side):
    """Input vector u(side) as (stored sample, conjugated) for terms 0 to 3.

    A pair is (beat at k, beat at N-k), and each beat is (X, Y) with X = (re, im).
    """
    near = pair[side]
    far = pair[1 - side]
    return [(near[0], False), (near[1], False), (far[0], True), (far[1], True)]


def filter_side(taps, pair, side, shift):
    """Zx and Zy of one side, with taps[o][i] = (re, im)."""
    t = 8 - shift
    outputs = []
    for output in range(2):
        total_re = 0
        total_im = 0
        for term, (sample, conjugated) in enumerate(side_terms(pair, side)):
            re, im = filter_product(taps[output][term], sample, conjugated)
            total_re += re
            total_im += im
        checked((total_re, total_im), 21)
        outputs.append((sat10(rshift(total_re, t)), sat10(rshift(total_im, t))))
    return outputs


def gradient_delta(error, pair, side, term, step, shift):
    sample, conjugated = side_terms(pair, side)[term]
    re, im = gradient_product(error, sample, conjugated)
    k = 4 + step - shift
    return rshift(re, k), rshift(im, k)


def updated_tap(tap, delta):
    return sat16(tap[0] + delta[0]), sat16(tap[1] + delta[1])


def identity_tap(term, output):
    return (UNITY_TAP, 0) if (term, output) in ((0, 0), (1, 1)) else (0, 0)


def group_taps(group, update_frames):
    """(term, side) pairs of tap group g."""
    if update_frames == 2:
        return [(term, side) for term in (2 * group, 2 * group + 1) for side in (0, 1)]
    if update_frames == 4:
        return [(group, 0), (group, 1)]
    if update_frames == 8:
        return [(group >> 1, group & 1)]
    raise ValueError("UPDATE_FRAMES must be 2, 4 or 8")


# tap index and lane packing

def tap_index(partition, term, slot, side, output):
    return partition << 9 | term << 7 | slot << 2 | side << 1 | output


def split_tap_index(index):
    return (index >> 9) & 7, (index >> 7) & 3, (index >> 2) & 31, (index >> 1) & 1, index & 1


def pack_tap(tap):
    return (tap[0] & 0xFFFF) | (tap[1] & 0xFFFF) << 16


def unpack_tap(word):
    return signed(word, 16), signed(word >> 16, 16)


def unpack_lanes(word):
    """Lanes of an input or error port word as ((x re, x im), (y re, y im))."""
    lanes = []
    for partition in range(LANES):
        lane = word >> (32 * partition)
        fields = [signed(lane >> (8 * n), 8) for n in range(4)]
        lanes.append(((fields[0], fields[1]), (fields[2], fields[3])))
    return tuple(lanes)


def pack_lanes(lanes):
    word = 0
    for partition, (x, y) in enumerate(lanes):
        fields = (x[0], x[1], y[0], y[1])
        for n, value in enumerate(fields):
            word |= (value & 0xFF) << (32 * partition + 8 * n)
    return word


def pack_output(lanes):
    word = 0
    for partition, (zx, zy) in enumerate(lanes):
        fields = (zx[0], zx[1], zy[0], zy[1])
        for n, value in enumerate(fields):
            word |= (value & 0x3FF) << (40 * partition + 10 * n)
    return word


# model state

@dataclass
class HistoryEntry:
    number: int = 0
    shift: int = 0
    valid: bool = False
    serial: int = -1


@dataclass
class InputFrame:
    number: int
    serial: int
    shift: int
    beats: int = 0
    held: tuple = None


@dataclass
class ErrorFrame:
    number: int
    accepted: bool
    buffer: int = 0
    acceptance: int = -1
    beats: int = 0
    energy: int = 0
    held: tuple = None


@dataclass
class ErrorBuffer:
    number: int = 0
    shift: int = 0
    group: int = 0
    age: int = 0
    frame_serial: int = -1
    acceptance: int = -1


@dataclass
class ErrorSlot:
    written: bool = False
    write_edge: int = 0
    error_edge: int = 0
    errors: tuple = None


@dataclass
class Update:
    slot: int
    visit_edge: int
    error_edge: int
    deltas: dict
    single_side: bool = False
    old: dict = field(default_factory=dict)
    cancelled: set = field(default_factory=set)

    def __post_init__(self):
        self.last_write_edge = max(self.write_edge(side) for (_, _, side, _) in self.deltas)

    def read_edge(self, side):
        return self.visit_edge + FILTER_READ_LAG + side

    def write_edge(self, side):
        # one multiplier forms both outputs of a single-side group, so it lands a cycle later
        if self.single_side:
            return self.visit_edge + TAP_WRITE_LAG + 1
        return self.visit_edge + TAP_WRITE_LAG + side

    def cancel_in_flight(self, edge, partition, term, slot, side, outputs):
        if self.slot == slot and self.read_edge(side) < edge < self.write_edge(side):
            for output in outputs:
                self.cancelled.add((partition, term, side, output))


class Fdeq:
    def __init__(self, update_frames=4):
        if update_frames not in (2, 4, 8):
            raise ValueError("UPDATE_FRAMES must be 2, 4 or 8")
        self.update_frames = update_frames
        self.taps = [(0, 0)] * TAP_COUNT
        self.edge = 0
        self.release_edge = -10 ** 9
        self.third_edge_taken = False
        self.held_output = PortOutputs(0, 0, 0, 0)

        self.tap_log = []
        self.filter_log = []
        self.tap_latencies = []
        self.output_latencies = []
        self.visit_log = []
        self.frame_log = {}
        self.acceptance_log = {}
        self.error_edges = {}
        self.ambiguities = []
        self._clear_core()

    def _clear_core(self):
        self.adapt = 0
        self.step_size = (CTRL_RESET >> 4) & 15
        self.ref_exp = 0
        self.tap_index_register = 0
        self.frame_count = 0
        self.cut_frames = 0
        self.err_accepted = 0
        self.err_rejected = 0
        self.err_dropped = 0
        self.err_energy = 0
        self.err_energy_frame = 0

        self.next_frame_number = 0
        self.frame_serial = -1
        self.input_frame = None
        self.history = [HistoryEntry() for _ in range(8)]
        self.latest_frame = None
        self.latest_start = None
        self.starts_in_flight = []
        self.grid_origin = None
        self.partition_frame = None
        self.input_store = [[None] * SLOTS for _ in range(4)]
        self.stored_edges = {}

        self.error_frame = None
        self.buffers = [ErrorBuffer(), ErrorBuffer()]
        self.held = {}
        self.error_slots = [[ErrorSlot() for _ in range(SLOTS)] for _ in range(2)]

        self.filter_reads = defaultdict(list)
        self.gradient_reads = defaultdict(list)
        self.gradient_writes = defaultdict(list)
        self.input_store_writes = defaultdict(list)
        self.error_store_writes = defaultdict(list)
        self.output_beats = {}
        self.active_updates = []
        self.tap_requests = []
        self.preset_edge = None

    def note(self, text):
        self.ambiguities.append("edge %d: %s" % (self.edge, text))

    # core reset, with the next edge as the first one after release

    def core_reset(self, third_edge_taken=False):
        self._clear_core()
        self.release_edge = self.edge
        self.third_edge_taken = third_edge_taken
        self.held_output = PortOutputs(0, 0, 0, 0)

    def takes_beats(self, edge):
        after = edge - self.release_edge
        if after == UNCERTAIN_EDGE_AFTER_RESET:
            return self.third_edge_taken
        return after > UNCERTAIN_EDGE_AFTER_RESET

    def first_taking_edge(self):
        return self.release_edge + UNCERTAIN_EDGE_AFTER_RESET + int(not self.third_edge_taken)

    # register access with the core idle

    def apb_write(self, address, value):
        address &= 0xFFC
        value &= WORD_MASK
        if address == CTRL:
            self.adapt = value & 1
            self.step_size = (value >> 4) & 15
            if value & 2:
                self.preset()
        elif address == REF_EXP:
            self.ref_exp = value & 15
        elif address == TAP_INDEX:
            self.tap_index_register = value & (TAP_COUNT - 1)
        elif address == TAP_DATA:
            self._set_tap(self.tap_index_register, unpack_tap(value))
            self._advance_tap_index()
        else:
            return False
        return True

    def apb_read(self, address):
        address &= 0xFFC
        if address == CTRL:
            return self.adapt | self.step_size << 4, True
        if address == REF_EXP:
            return self.ref_exp, True
        if address == TAP_INDEX:
            return self.tap_index_register, True
        if address == TAP_DATA:
            value = pack_tap(self.taps[self.tap_index_register])
            self._advance_tap_index()
            return value, True
        counters = {
            FRAME_COUNT: self.frame_count,
            CUT_FRAMES: self.cut_frames,
            ERR_ACCEPTED: self.err_accepted,
            ERR_REJECTED: self.err_rejected,
            ERR_DROPPED: self.err_dropped,
            ERR_ENERGY: self.err_energy,
            ERR_ENERGY_FRAME: self.err_energy_frame,
        }
        if address in counters:
            return counters[address] & WORD_MASK, True
        return 0, False

    def preset(self):
        for index in range(TAP_COUNT):
            _, term, _, _, output = split_tap_index(index)
            self.taps[index] = identity_tap(term, output)

    def _advance_tap_index(self):
        self.tap_index_register = (self.tap_index_register + 1) % TAP_COUNT

    def _set_tap(self, index, value):
        self.taps[index] = value
        self.tap_log.append((self.edge, index, value))

    # tap write over APB while traffic runs, requested at the next edge

    def request_tap_write(self, index, word):
        self.tap_requests.append((self.edge, index, unpack_tap(word)))
        self.tap_index_register = (index + 1) % TAP_COUNT

    # preset while traffic runs, word j written at the j-th edge from the next one

    def request_preset(self):
        self.preset_edge = self.edge

    # one clock edge at the port registers

    def step(self, port):
        # taps are written before they are read on an edge, so a read returns a word written
        # on the same edge, while visits see the stores as they stood before the edge
        edge = self.edge
        self._write_taps(edge)
        self._read_taps(edge)

        if edge - self.release_edge == UNCERTAIN_EDGE_AFTER_RESET:
            if (port.in_valid and port.in_first) or (port.err_valid and port.err_first):
                self.note("first beat on the third edge after reset")

        self._reach_partitions(edge)
        starts_frame = self.takes_beats(edge) and port.in_valid and port.in_first
        self._visit(edge, starts_frame and self._off_grid(edge))

        self._write_stores(edge)

        # the error port comes first, so that a lookup sees the history entry as it stood
        # before a first beat or a 64th beat of this edge changed it
        self._error_port(edge, port)
        self._input_port(edge, port)

        output = self._output(edge)
        self.edge += 1
        return output

    def busy(self):
        return bool(self.filter_reads or self.gradient_reads or self.gradient_writes
                    or self.input_store_writes or self.error_store_writes
                    or self.output_beats or self.tap_requests or self.preset_edge is not None)

    def pending_slots(self):
        return [(buffer, slot) for buffer in range(2) for slot in range(SLOTS)
                if self.error_slots[buffer][slot].written]

    # tap bank

    def _write_taps(self, edge):
        presetting = self.preset_edge is not None and edge >= self.preset_edge
        busy_macros = set()
        for update, side in self.gradient_writes.pop(edge, []):
            for key, delta in update.deltas.items():
                partition, term, key_side, output = key
                if key_side != side or key in update.cancelled or presetting:
                    continue
                index = tap_index(partition, term, update.slot, side, output)
                self._set_tap(index, updated_tap(update.old[key], delta))
                busy_macros.add((partition, term))
            if edge == update.last_write_edge:
                self.active_updates.remove(update)

        if presetting:
            self._preset_word(edge, edge - self.preset_edge)
            return

        waiting = []
        for request_edge, index, value in self.tap_requests:
            partition, term, slot, side, output = split_tap_index(index)
            if request_edge > edge or (partition, term) in busy_macros:
                waiting.append((request_edge, index, value))
                continue

            # the write is masked to its own half of the word
            self._set_tap(index, value)
            for update in self.active_updates:
                update.cancel_in_flight(edge, partition, term, slot, side, [output])
        self.tap_requests = waiting

    def _preset_word(self, edge, word):
        slot = word >> 1
        side = word & 1
        for partition in range(LANES):
            for term in range(TERMS):
                for output in range(2):
                    index = tap_index(partition, term, slot, side, output)
                    self._set_tap(index, identity_tap(term, output))
                for update in self.active_updates:
                    update.cancel_in_flight(edge, partition, term, slot, side, [0, 1])
        if word == 2 * SLOTS - 1:
            self.preset_edge = None

    def _read_taps(self, edge):
        for update, side in self.gradient_reads.pop(edge, []):
            for key in update.deltas:
                partition, term, key_side, output = key
                if key_side == side:
                    update.old[key] = self.taps[tap_index(partition, term, update.slot, side, output)]

        for read in self.filter_reads.pop(edge, []):
            frame, slot, side, pairs, second_beat_edge = read
            lanes = []
            for partition in range(LANES):
                taps = [[self.taps[tap_index(partition, term, slot, side, output)]
                         for term in range(TERMS)] for output in range(2)]
                lanes.append(filter_side(taps, pairs[partition], side, frame.shift))
            line = edge + OUTPUT_LAG
            if line in self.output_beats:
                raise ModelError("two output beats on edge %d" % line)
            first = int(slot == 0 and side == 0)
            self.output_beats[line] = PortOutputs(1, first, frame.number, pack_output(lanes))
            self.filter_log.append((edge, slot, side, line))
            if side == 1:
                self.output_latencies.append(line - second_beat_edge)

    # gradient sweep

    def _grid_slot(self, edge):
        if self.grid_origin is None:
            return None
        offset = (edge - self.grid_origin) % SWEEP_CYCLES
        if offset % 2 == 0:
            return None
        return offset // 2

    def _pending_buffers(self, slot, edge):
        return [buffer for buffer in range(2)
                if self.error_slots[buffer][slot].written
                and self.error_slots[buffer][slot].write_edge < edge]

    def _off_grid(self, edge):
        return self.latest_start is not None and (edge - self.latest_start) % SWEEP_CYCLES != 0

    def _reach_partitions(self, edge):
        while self.starts_in_flight and self.starts_in_flight[0][0] <= edge - 2:
            start, number, serial, _ = self.starts_in_flight.pop(0)
            self.grid_origin = start
            self.partition_frame = (number, serial)

    def _visit(self, edge, starting_off_grid):
        slot = self._grid_slot(edge)
        if slot is None:
            return
        pending = self._pending_buffers(slot, edge)
        if not pending:
            return
        pending.sort(key=lambda buffer: self.buffers[buffer].acceptance)

        # an old-grid visit at T or T+1 of an off-grid start loses its tap reads to the
        # filter, so the slot keeps its flag for the new grid
        if starting_off_grid or any(start[3] for start in self.starts_in_flight):
            for buffer in pending:
                self.visit_log.append((edge, slot, "cancelled", self.buffers[buffer].acceptance))
            return

        buffer = pending[0]
        meta = self.buffers[buffer]
        for other in pending[1:]:
            self.visit_log.append((edge, slot, "waited", self.buffers[other].acceptance))

        entry = self.error_slots[buffer][slot]
        entry.written = False

        # the new frame's slot 0 is written as the visit reads it, so the visit is dropped
        if slot == 0 and any(write[0] == buffer and write[2] == 0
                             for write in self.error_store_writes.get(edge, ())):
            self.err_dropped += LANES
            self.visit_log.append((edge, slot, "replaced", meta.acceptance))
            return

        # the buffer ages already count a start at the previous edge, which the partitions
        # see only at the next one
        age = meta.age - len(self.starts_in_flight)
        written_edge = self.stored_edges.get(self.partition_frame[1], {}).get(slot)
        stored_latest = int(written_edge is not None and written_edge < edge)
        if not 1 <= age + stored_latest <= 4:
            self.err_dropped += LANES
            self.visit_log.append((edge, slot, "dropped", meta.acceptance))
            return

        stored = self.input_store[meta.number % 4][slot]
        if stored is None or stored[0] != meta.frame_serial:
            raise ModelError("input store does not hold frame %d slot %d" % (meta.number, slot))
        pairs = stored[1]

        deltas = {}
        for partition in range(LANES):
            for term, side in group_taps(meta.group, self.update_frames):
                for output in range(2):
                    error = entry.errors[partition][side][output]
                    deltas[(partition, term, side, output)] = gradient_delta(
                        error, pairs[partition], side, term, self.step_size, meta.shift)
        update = Update(slot, edge, entry.error_edge, deltas, self.update_frames == 8)
        sides = sorted({side for _, side in group_taps(meta.group, self.update_frames)})
        for side in sides:
            self.gradient_reads[update.read_edge(side)].append((update, side))
            self.gradient_writes[update.write_edge(side)].append((update, side))
        self.active_updates.append(update)
        self.tap_latencies.append(update.last_write_edge - entry.error_edge)
        self.visit_log.append((edge, slot, "applied", meta.acceptance))

    # input and error stores

    def _write_stores(self, edge):
        for serial, number, slot, pairs in self.input_store_writes.pop(edge, []):
            self.input_store[number % 4][slot] = (serial, pairs)
            self.stored_edges.setdefault(serial, {})[slot] = edge

        for buffer, acceptance, slot, errors, error_edge in self.error_store_writes.pop(edge, []):
            if slot == 0:
                self._take_over(edge, buffer, acceptance)
            if self.buffers[buffer].acceptance != acceptance:
                raise ModelError("store write of slot %d lands in buffer %d held by another frame"
                                 % (slot, buffer))
            self.error_slots[buffer][slot] = ErrorSlot(True, edge, error_edge, errors)

    def _take_over(self, edge, buffer, acceptance):
        # Each accepted frame keeps its own held values, because a later frame can be
        # accepted into the buffer before this frame's slot 0 reaches the store.
        old = self.buffers[buffer]
        for slot, entry in enumerate(self.error_slots[buffer]):
            if entry.written:
                entry.written = False
                self.err_dropped += LANES
                self.visit_log.append((edge, slot, "replaced", old.acceptance))
        self.buffers[buffer] = self.held.pop(acceptance)
        for earlier in [number for number in self.held if number < acceptance]:
            del self.held[earlier]

    # error port

    def _error_port(self, edge, port):
        if not self.takes_beats(edge) or not port.err_valid:
            return
        if port.err_first:
            self.error_frame = None
            self._start_error_frame(edge, port.err_frame & 15)
        elif self.error_frame is None:
            return
        self._error_beat(edge, port.err_data)

    def _start_error_frame(self, edge, number):
        entry = self.history[number % 8]
        valid = self.adapt == 1 and entry.valid and entry.number == number
        if not valid or edge - self.first_taking_edge() < BLACKOUT_CYCLES:
            self.err_rejected += 1
            self.error_frame = ErrorFrame(number, False)
            return

        acceptance = self.err_accepted
        buffer = acceptance % 2
        age = (self.latest_frame[0] - number) % 16
        self.held[acceptance] = ErrorBuffer(number, entry.shift, acceptance % self.update_frames,
                                            age, entry.serial, acceptance)
        self.err_accepted += 1
        self.error_frame = ErrorFrame(number, True, buffer, acceptance)
        self.acceptance_log[acceptance] = entry.serial

    def _error_beat(self, edge, data):
        frame = self.error_frame
        lanes = unpack_lanes(data)
        for ex, ey in lanes:
            frame.energy += ex[0] ** 2 + ex[1] ** 2 + ey[0] ** 2 + ey[1] ** 2

        if frame.accepted:
            if frame.beats % 2 == 0:
                frame.held = lanes
            else:
                errors = tuple((frame.held[partition], lanes[partition])
                               for partition in range(LANES))
                write = (frame.buffer, frame.acceptance, frame.beats // 2, errors, edge)
                self.error_store_writes[edge + STORE_WRITE_LAG].append(write)
                self.error_edges[(frame.acceptance, frame.beats // 2)] = edge

        frame.beats += 1
        if frame.beats == FRAME_BEATS:
            self.err_energy = frame.energy & ENERGY_MASK
            self.err_energy_frame = frame.number | 0x100
            self.error_frame = None

    # input port

    def _input_port(self, edge, port):
        if not self.takes_beats(edge):
            return
        if self.input_frame is not None and (not port.in_valid or port.in_first):
            self.cut_frames += 1
            self.input_frame = None
        if not port.in_valid:
            return
        if port.in_first:
            self._start_input_frame(edge, port.in_exponent & 15)
        elif self.input_frame is None:
            return
        self._input_beat(edge, port.in_data)

    def _start_input_frame(self, edge, exponent):
        number = self.next_frame_number
        self.next_frame_number = (number + 1) % 16
        self.frame_serial += 1
        shift = alignment_shift(exponent, self.ref_exp)
        self.history[number % 8] = HistoryEntry(number, shift, False, self.frame_serial)
        for meta in self.buffers + list(self.held.values()):
            meta.age = min(MAX_AGE, meta.age + 1)
        self.starts_in_flight.append((edge, number, self.frame_serial, self._off_grid(edge)))
        self.latest_start = edge
        self.latest_frame = (number, self.frame_serial)
        for serial in [serial for serial in self.stored_edges if serial < self.frame_serial - 2]:
            del self.stored_edges[serial]
        self.input_frame = InputFrame(number, self.frame_serial, shift)
        self.frame_log[self.frame_serial] = [edge, False]

    def _input_beat(self, edge, data):
        frame = self.input_frame
        lanes = unpack_lanes(data)
        if frame.beats % 2 == 0:
            frame.held = lanes
        else:
            slot = frame.beats // 2
            pairs = tuple((frame.held[partition], lanes[partition]) for partition in range(LANES))
            for side in (0, 1):
                read = (frame, slot, side, pairs, edge)
                self.filter_reads[edge + FILTER_READ_LAG + side].append(read)
            write = (frame.serial, frame.number, slot, pairs)
            self.input_store_writes[edge + STORE_WRITE_LAG].append(write)

        frame.beats += 1
        if frame.beats == FRAME_BEATS:
            entry = self.history[frame.number % 8]
            if entry.serial == frame.serial:
                entry.valid = True
            self.frame_log[frame.serial][1] = True
            self.frame_count += 1
            self.input_frame = None

    # output port

    def _output(self, edge):
        beat = self.output_beats.pop(edge, None)
        if beat is None:
            held = self.held_output
            return PortOutputs(0, 0, held.out_frame, held.out_data)
        self.held_output = beat
        return beat
