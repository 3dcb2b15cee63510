# Jitter canceller reference model

from collections import deque

import conventions as cv


class ModelError(Exception):
    pass


# Arithmetic

VOTE_LOW_BITS = int("01" * cv.VOTES, 2)
ROUNDING_BIAS = 1 << (cv.ROUNDING_SHIFT - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def vote_error(votes):
    low = votes & VOTE_LOW_BITS
    high = (votes >> 1) & VOTE_LOW_BITS
    return (low & ~high).bit_count() - (high & ~low).bit_count()


def pack_votes(values):
    codes = {1: 0b01, -1: 0b10, 0: 0b00}
    word = 0
    for index, value in enumerate(values):
        word |= codes[value] << (2 * index)
    return word


def error_step(error, mu):
    magnitude = abs(error) >> mu
    return magnitude if error >= 0 else -magnitude


def truncating_step(error, mu):
    return error >> mu


def ternary(sample, deadzone):
    if sample > deadzone:
        return 1
    if sample < -deadzone:
        return -1
    return 0


def saturate(value):
    if value > cv.TAP_MAX:
        return cv.TAP_MAX
    if value < cv.TAP_MIN:
        return cv.TAP_MIN
    return value


def prediction(taps, window):
    total = sum(tap * sample for tap, sample in zip(taps, window))
    rounded = (total + ROUNDING_BIAS) >> cv.ROUNDING_SHIFT
    return min(max(rounded, cv.PREDICTION_MIN), cv.PREDICTION_MAX)


def corrected_code(base, predicted):
    return (base - predicted) & 0xFF


def outside_bin(code, held_bin, hyst):
    return (code - 4 * held_bin + hyst) % 256 >= 4 + 2 * hyst


# Bus formats

def pack_word(taps):
    word = 0
    for index, tap in enumerate(taps):
        word |= (tap & 0xFFFF) << (16 * index)
    return word


def unpack_word(word):
    return [signed(word >> (16 * index), 16) for index in range(4)]


def tap_words(taps):
    padded = list(taps) + [0] * (cv.WORDS_PER_BIN * 4 - len(taps))
    return [pack_word(padded[4 * j:4 * j + 4]) for j in range(cv.WORDS_PER_BIN)]


def pack_samples(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= (sample & 0xFF) << (8 * index)
    return word


def unpack_samples(word):
    return [signed(word >> (8 * index), 8) for index in range(cv.SAMPLES_PER_WORD)]


# Lane

class LaneInputs:
    __slots__ = ("votes", "base", "window", "adapt", "mu", "deadzone", "hyst",
                 "history_load", "history_word", "history_phase",
                 "bank_ready", "bank_grant", "bank_rvalid", "bank_rdata",
                 "bank_wnext", "bank_flush", "bank_lwrite", "bank_ltap")

    def __init__(self, votes=0, base=0, window=(), adapt=cv.LCTRL_RESET & 1,
                 mu=(cv.LCTRL_RESET >> 1) & 7, deadzone=cv.DEADZONE_RESET,
                 hyst=(cv.LCTRL_RESET >> 4) & 3, history_load=0, history_word=0,
                 history_phase=0, bank_ready=0, bank_grant=0, bank_rvalid=0,
                 bank_rdata=0, bank_wnext=0, bank_flush=0, bank_lwrite=0,
                 bank_ltap=0):
        self.votes = votes
        self.base = base & 0xFF
        self.window = window
        self.adapt = adapt
        self.mu = mu
        self.deadzone = deadzone
        self.hyst = hyst
        self.history_load = history_load
        self.history_word = history_word
        self.history_phase = history_phase
        self.bank_ready = bank_ready
        self.bank_grant = bank_grant
        self.bank_rvalid = bank_rvalid
        self.bank_rdata = bank_rdata
        self.bank_wnext = bank_wnext
        self.bank_flush = bank_flush
        self.bank_lwrite = bank_lwrite
        self.bank_ltap = bank_ltap


class LaneOutputs:
    __slots__ = ("edge", "code", "prediction", "corrected", "bank_swap",
                 "bank_bin", "bank_wdata", "stat_bin", "stat_swaps", "taps",
                 "adapted", "slice", "frozen")

    def __init__(self, **values):
        for name, value in values.items():
            setattr(self, name, value)


class Lane:
    def __init__(self, taps=16):
        if not 1 <= taps <= 16:
            raise ValueError("TAPS must be 1 to 16")
        self.tap_count = taps
        self.reset()

    def reset(self):
        self.edge = -1
        self.taps = [0] * self.tap_count
        self.captured = LaneInputs(window=(0,) * self.tap_count)
        self.older = self.captured
        self.errors = deque([0] * (cv.STEP_REGISTER_EDGE))
        self.step_value = 0
        self.codes = deque([cv.PRE_RESET_CODE] * cv.CODE_LATENCY)
        self.signs = [0] * (cv.SIGN_WORDS * cv.SAMPLES_PER_WORD)
        self.loads = 0
        self.load_edge = None
        self.load_phase = 0
        self.ready_seen = False
        self.held_bin = 0
        self.request = 0
        self.request_bin = 0
        self.in_flight = False
        self.granted = False
        self.loading = False
        self.grant_edge = None
        self.words_loaded = 0
        self.words_taken = 0
        self.writeback = [0] * cv.WORDS_PER_BIN
        self.writeback_index = 0
        self.swaps = 0
        self.outputs = None

    def step(self, votes=0, base=0, window=None, **ports):
        if window is None:
            window = (0,) * self.tap_count
        return self.step_inputs(LaneInputs(votes=votes, base=base, window=window, **ports))

    def step_inputs(self, inputs):
        previous = self.captured
        older = self.older
        edge = self.edge + 1
        before = self.taps
        count = self.tap_count

        # end swap
        ended = self.in_flight and self.granted and self.words_loaded == cv.WORDS_PER_BIN \
            and (self.words_taken == cv.WORDS_PER_BIN
                 or (self.words_taken == cv.WORDS_PER_BIN - 1 and previous.bank_wnext))

        # take grant
        if previous.bank_grant:
            if not self.request:
                raise ModelError("bank_grant without a request at edge %d" % (edge - 1))
            self.grant_edge = edge - 1
            self.words_loaded = 0
            self.loading = True

        # classify edge
        since_grant = None if self.grant_edge is None else edge - self.grant_edge
        frozen = self.loading
        adapting = bool(older.adapt) and self.loads >= cv.LOADS_BEFORE_ADAPT \
            and self.ready_seen and not frozen

        # note bank_ready
        if previous.bank_ready:
            self.ready_seen = True

        # update taps
        used_slice = None
        after = list(before)
        if adapting:
            used_slice = self._slice(edge)
            step_value = self.step_value
            if step_value:
                for k in range(count):
                    sign = used_slice[k]
                    if sign:
                        after[k] = saturate(before[k] + sign * step_value)

        # load swap word
        if previous.bank_rvalid:
            if not self.loading or since_grant - 1 != cv.RVALID_FIRST + self.words_loaded:
                raise ModelError("bank_rvalid outside G+2..G+5 at edge %d" % (edge - 1))
            first = 4 * self.words_loaded
            for index, value in enumerate(unpack_word(previous.bank_rdata)):
                if first + index < count:
                    after[first + index] = value
            self.words_loaded += 1
            self.loading = self.words_loaded < cv.WORDS_PER_BIN

        # apply live write
        if previous.bank_lwrite:
            if self.grant_edge is not None:
                raise ModelError("live write during a swap at edge %d" % (edge - 1))
            if previous.bank_ltap < count:
                after[previous.bank_ltap] = signed(previous.bank_rdata, 16)

        # copy to write-back register
        if previous.bank_grant:
            self.writeback = tap_words(before)
            self.writeback_index = 0
            self.words_taken = 0
            self.request = 0
            self.held_bin = self.request_bin
            self.granted = True
        elif previous.bank_flush:
            if self.grant_edge is not None:
                raise ModelError("flush during a swap at edge %d" % (edge - 1))
            self.writeback = tap_words(before)
            self.writeback_index = 0
            self.words_taken = 0
        elif previous.bank_wnext:
            self.writeback_index += 1
            self.words_taken = min(self.words_taken + 1, cv.WORDS_PER_BIN)

        # count swap
        if ended:
            self.granted = False
            self.grant_edge = None
            self.swaps = (self.swaps + 1) & 0xFFFF

        # track bin
        if (not self.in_flight or ended) and outside_bin(previous.base, self.held_bin, older.hyst):
            self.request = 1
            self.request_bin = previous.base >> 2
            self.in_flight = True
        elif ended:
            self.in_flight = False

        # register error step
        self.step_value = error_step(self.errors.popleft(), previous.mu)
        self.errors.append(vote_error(inputs.votes))

        # shift sign buffer
        if previous.history_load:
            word = previous.history_word
            samples = unpack_samples(word) if isinstance(word, int) else word
            deadzone = previous.deadzone
            self.signs = self.signs[cv.SAMPLES_PER_WORD:] + [ternary(x, deadzone) for x in samples]
            self.loads = min(self.loads + 1, cv.LOADS_BEFORE_ADAPT)
            self.load_edge = edge - 1
            self.load_phase = previous.history_phase

        # predict and write code
        predicted = prediction(after, inputs.window)
        corrected = corrected_code(inputs.base, predicted)
        self.codes.append(corrected)
        written = self.codes.popleft()

        self.taps = after
        self.older = previous
        self.captured = inputs
        self.edge = edge
        self.outputs = LaneOutputs(
            edge=edge, code=written, prediction=predicted, corrected=corrected,
            bank_swap=self.request, bank_bin=self.request_bin,
            bank_wdata=self._writeback_word(), stat_bin=self.held_bin,
            stat_swaps=self.swaps, taps=tuple(after), adapted=adapting,
            slice=used_slice, frozen=frozen)
        return self.outputs

    def _writeback_word(self):
        if self.writeback_index < cv.WORDS_PER_BIN:
            return self.writeback[self.writeback_index]
        return 0

    def _slice(self, edge):
        newest = cv.SAMPLES_PER_WORD + self.load_phase + (edge - self.load_edge - cv.SLICE_LATENCY)
        oldest = newest - (self.tap_count - 1)
        if oldest < 0 or newest >= len(self.signs):
            raise ModelError("sign slice %d..%d outside the buffer at edge %d" % (oldest, newest, edge))
        signs = self.signs
        return [signs[newest - k] for k in range(self.tap_count)]


# Tap bank controller

class RingAccess:
    __slots__ = ("address", "write", "value", "arrival", "start", "status", "data", "done")

    def __init__(self, address, write, value, arrival):
        self.address = address
        self.write = write
        self.value = value & 0xFFFF
        self.arrival = arrival
        self.start = None
        self.status = None
        self.data = None
        self.done = None

    def finish(self, edge, data=0, status=cv.RING_DONE):
        self.status = status
        self.data = data & 0xFFFF if data is not None else None
        self.done = edge


class Controller:
    def __init__(self, taps=16):
        self.tap_count = taps
        self.memory = [0] * (cv.WORDS_PER_BIN * 64)
        self.held_bin = 0
        self.next_start = cv.FIRST_START
        self.queue = deque()
        self.actions = {}
        self.grants = []
        self.ready = 0
        self.grant = 0
        self.rvalid = 0
        self.rdata = 0
        self.wnext = 0
        self.flush = 0
        self.lwrite = 0
        self.ltap = 0

    def lane_ports(self):
        return dict(bank_ready=self.ready, bank_grant=self.grant, bank_rvalid=self.rvalid,
                    bank_rdata=self.rdata, bank_wnext=self.wnext, bank_flush=self.flush,
                    bank_lwrite=self.lwrite, bank_ltap=self.ltap)

    def bin_taps(self, bin_index):
        taps = []
        for j in range(cv.WORDS_PER_BIN):
            taps += unpack_word(self.memory[4 * bin_index + j])
        return taps[:self.tap_count]

    def step(self, edge, lane):
        self.grant = self.rvalid = self.wnext = self.flush = self.lwrite = 0
        if edge == cv.READY_EDGE:
            self.ready = 1

        # run scheduled work
        for action in self.actions.pop(edge, ()):
            action(lane)

        # start an access
        if edge < self.next_start:
            return
        if self.queue and self.queue[0].arrival <= edge - cv.RING_START_WAIT:
            self._serve(edge, self.queue.popleft())
        elif self.queue and self.queue[0].arrival < edge:
            return
        elif lane is not None and lane.bank_swap:
            self._swap(edge, lane.bank_bin)

    def _at(self, edge, action):
        self.actions.setdefault(edge, []).append(action)

    def _swap(self, start, new_bin):
        old_bin = self.held_bin
        self.held_bin = new_bin
        self.grant = 1
        self.grants.append(start + 1)
        for j in range(cv.WORDS_PER_BIN):
            self._at(start + 1 + j, self._read_for_lane(start + 2 + j, 4 * new_bin + j))
        self._write_back(start + cv.SWAP_WNEXT_AFTER_START, old_bin, None)
        self.next_start = start + cv.NEXT_START_SWAP

    def _read_for_lane(self, register_edge, address):
        def read(lane):
            data = self.memory[address]
            self._at(register_edge, lambda lane: self._present(data))
        return read

    def _present(self, data):
        self.rvalid = 1
        self.rdata = data

    def _write_back(self, first_wnext, bin_index, access):
        for j in range(cv.WORDS_PER_BIN):
            wnext_edge = first_wnext + j
            take_edge = wnext_edge + cv.TAKE_AFTER_WNEXT
            self._at(wnext_edge, self._raise_wnext)
            self._at(take_edge, self._take(take_edge, 4 * bin_index + j, access))

    def _raise_wnext(self, lane):
        self.wnext = 1

    def _take(self, take_edge, address, access):
        def take(lane):
            word = lane.bank_wdata
            self._at(take_edge + cv.SRAM_WRITE_AFTER_TAKE, lambda lane: self._write(address, word))
            if access is not None:
                if address % 4 == (access.address & 15) // 4:
                    access.data = unpack_word(word)[access.address & 3] & 0xFFFF
                if address % 4 == cv.WORDS_PER_BIN - 1:
                    access.finish(take_edge, access.data)
        return take

    def _write(self, address, word):
        self.memory[address] = word

    def _read_for_ring(self, register_edge, address):
        def read(lane):
            data = self.memory[address]
            self._at(register_edge, lambda lane: setattr(self, "rdata", data))
        return read

    def _serve(self, start, access):
        access.start = start
        bin_index = (access.address >> 4) & 63
        tap = access.address & 15
        address = 4 * bin_index + tap // 4
        field = tap % 4
        if bin_index == self.held_bin and access.write:
            self.lwrite = 1
            self.ltap = tap
            self.rdata = (self.rdata & ~0xFFFF) | access.value
            access.finish(start + cv.ANSWER_LIVE_WRITE)
            self.next_start = start + cv.NEXT_START_LIVE_WRITE
        elif bin_index == self.held_bin:
            self.flush = 1
            self._write_back(start + cv.FLUSH_WNEXT_AFTER_START, bin_index, access)
            self.next_start = start + cv.NEXT_START_FLUSH
        elif access.write:
            def merge(lane):
                taps = unpack_word(self.rdata)
                taps[field] = signed(access.value, 16)
                merged = pack_word(taps)
                write_edge = start + cv.MERGE_WRITE_REGISTER + 1
                self._at(write_edge, lambda lane: self._write(address, merged))
                access.finish(start + cv.ANSWER_BANK_WRITE)
            self._at(start + 1, self._read_for_ring(start + cv.BANK_READ_REGISTER, address))
            self._at(start + cv.MERGE_WRITE_REGISTER, merge)
            self.next_start = start + cv.NEXT_START_BANK_WRITE
        else:
            def read(lane):
                access.finish(start + cv.ANSWER_BANK_READ, unpack_word(self.rdata)[field])
            self._at(start + 1, self._read_for_ring(start + cv.BANK_READ_REGISTER, address))
            self._at(start + cv.ANSWER_BANK_READ, read)
            self.next_start = start + cv.NEXT_START_BANK_READ


# Top

class Top:
    def __init__(self, taps=16):
        self.tap_count = taps
        self.lanes = [Lane(taps) for _ in range(8)]
        self.controllers = [Controller(taps) for _ in range(8)]
        self.edge = -1
        self.align = 0
        self.lctrl = [cv.LCTRL_RESET] * 8
        self.deadzone = [cv.DEADZONE_RESET] * 8
        self.delay = [cv.DELAY_RESET] * 8
        self.delay_seen = deque([list(self.delay)] * cv.HISTORY_DELAY_LAG, maxlen=cv.HISTORY_DELAY_LAG)
        self.sent = []
        self.aligned = []
        self.window = [0] * taps
        self.history = [None] * cv.HISTORY_WORDS
        self.history_written = -1
        self.history_actions = {}
        self.history_reads = deque()
        self.bus_lane = None
        self.bus_samples = None
        self.bus_phase = 0
        self.pending = []
        self.register_writes = []
        self.lane_outputs = [None] * 8
        self.loads = [[] for _ in range(8)]
        self.ripple_slips = (0, 0)
        self.code_slips = [(0, 0)] * 8

    def access(self, address, write=False, value=0):
        access = RingAccess(address, write, value, self.edge + 1)
        self.pending.append(access)
        return access

    def sample_index(self, edge):
        return (edge + cv.WINDOW_INDEX_OFFSET) % cv.SAMPLE_MODULUS

    def step(self, votes=None, codes=None, sample=0):
        edge = self.edge + 1
        votes = votes or [0] * 8
        codes = codes or [0] * 8

        # gather lane inputs from registers of the previous edge
        inputs = [self._lane_inputs(n, votes[n], codes[n]) for n in range(8)]

        # take ring accesses
        for access in self.pending:
            self._ring(edge, access)
        self.pending = []

        # shift delay line and window
        self.sent.append(signed(sample, 8))
        source = edge - cv.DELAY_LINE_REGISTERS - self.align
        aligned = self.sent[source] if source >= 0 else 0
        self.aligned.append(aligned)
        self.window = [aligned] + self.window[:-1]

        # run history frame
        self._history(edge)

        # run controllers
        for n in range(8):
            self.controllers[n].step(edge, self.lane_outputs[n])

        # step lanes
        self.lane_outputs = [self.lanes[n].step_inputs(inputs[n]) for n in range(8)]

        # write registers
        for name, index, value in self.register_writes:
            if index is None:
                setattr(self, name, value)
            else:
                getattr(self, name)[index] = value
        self.register_writes = []
        self.delay_seen.append(list(self.delay))

        self.edge = edge
        return self.lane_outputs

    def _lane_inputs(self, n, votes, base):
        lctrl = self.lctrl[n]
        load = self.bus_lane == n
        return LaneInputs(
            votes=votes, base=base, window=tuple(self.window), adapt=lctrl & 1,
            mu=(lctrl >> 1) & 7, deadzone=self.deadzone[n], hyst=(lctrl >> 4) & 3,
            history_load=int(load), history_word=self.bus_samples if load else 0,
            history_phase=self.bus_phase, **self.controllers[n].lane_ports())

    def _history(self, edge):
        self.bus_lane = None
        for action in self.history_actions.pop(edge, ()):
            action()
        slot = edge % cv.FRAME
        if slot == cv.WRITE_SLOT and edge >= cv.FRAME:
            word = edge // cv.FRAME - 1
            samples = self.aligned[cv.FRAME * word:cv.FRAME * (word + 1)]
            self._history_at(edge + 1, lambda: self._history_write(word, samples))
        elif cv.FIRST_READ_SLOT <= slot < cv.FIRST_READ_SLOT + 8:
            self._history_read(edge, slot - cv.FIRST_READ_SLOT)
        elif slot == cv.RING_SLOT and self.history_reads \
                and self.history_reads[0].arrival <= edge - cv.HISTORY_RING_WAIT:
            access = self.history_reads.popleft()
            access.start = edge
            self._history_at(edge + 1, lambda: self._history_ring(edge + cv.HISTORY_RING_ANSWER, access))

    def _history_at(self, edge, action):
        self.history_actions.setdefault(edge, []).append(action)

    def _history_write(self, word, samples):
        self.history[word % cv.HISTORY_WORDS] = samples
        self.history_written = word

    def _history_ring(self, done_edge, access):
        samples = self.history[(access.address & 0xFFF) // 16]
        access.finish(done_edge, 0 if samples is None else samples[access.address & 15])

    def _history_read(self, edge, n):
        delay = self.delay_seen[0][n]
        newest = edge + 1 - delay
        word = newest // cv.SAMPLES_PER_WORD + 1
        phase = newest % cv.SAMPLES_PER_WORD
        capture = edge + cv.HISTORY_READ_TO_CAPTURE
        self.loads[n].append((capture, word, phase))

        # send a zero word for samples from before the core reset
        if word < 0:
            zeros = [0] * cv.SAMPLES_PER_WORD
            self._history_at(capture - 1, lambda: self._drive_bus(n, zeros, phase))
            return

        readable = (edge - 1) // cv.FRAME - 1
        if word > readable:
            raise ModelError("DELAY %d of lane %d is below the history schedule's minimum" % (delay, n))
        if readable - word >= cv.HISTORY_WORDS:
            raise ModelError("DELAY %d of lane %d reaches past the history" % (delay, n))

        def read():
            samples = self.history[word % cv.HISTORY_WORDS]
            if samples is None:
                raise ModelError("unknown history word %d sent to lane %d" % (word, n))
            self._history_at(capture - 1, lambda: self._drive_bus(n, samples, phase))
        self._history_at(edge + 1, read)

    def _drive_bus(self, n, samples, phase):
        self.bus_lane = n
        self.bus_samples = samples
        self.bus_phase = phase

    # Register ring, core side

    def _ring(self, edge, access):
        address = access.address
        write = access.write
        value = access.value
        access.start = edge
        if address >= 0x8000 and address < 0x8000 + 8 * 1024:
            if address & 15 >= self.tap_count:
                access.finish(edge)
            else:
                self.controllers[(address - 0x8000) >> 10].queue.append(access)
            return
        if 0x4000 <= address < 0x5000:
            if write:
                access.finish(edge)
            else:
                self.history_reads.append(access)
            return
        if address in (0x0000, 0x0002, 0x0003):
            data = {0x0000: cv.ID_VALUE,
                    0x0002: sum(c.ready << n for n, c in enumerate(self.controllers)),
                    0x0003: self.ripple_slips[0] | self.ripple_slips[1] << 8}[address]
            access.finish(edge, 0 if write else data)
            return
        if address == 0x0001:
            if write:
                self.register_writes.append(("align", None, value & 0x3F))
            access.finish(edge, 0 if write else self.align)
            return
        n, offset = (address - 0x0100) >> 4, (address - 0x0100) & 15
        if address < 0x0100 or n >= 8 or offset > 5:
            access.finish(edge, 0, cv.RING_NO_REGISTER)
            return
        lane = self.lane_outputs[n]
        fields = {0: ("lctrl", 0x3F), 1: ("deadzone", 0x7F), 2: ("delay", 0xFFF)}
        if offset in fields:
            name, mask = fields[offset]
            if write:
                self.register_writes.append((name, n, value & mask))
            access.finish(edge, 0 if write else getattr(self, name)[n])
            return
        if offset == 3:
            data = lane.stat_bin if lane else 0
        elif offset == 4:
            data = lane.stat_swaps if lane else 0
        else:
            data = self.code_slips[n][0] | self.code_slips[n][1] << 8
        access.finish(edge, 0 if write else data)
