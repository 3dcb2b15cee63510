# Clock-domain FIFO read sides

import conventions as cv

FEMTOSECONDS_PER_NS = 1_000_000


class FifoError(Exception):
    pass


class FifoResult:
    def __init__(self):
        self.values = []
        self.actions = []
        self.fills = []
        self.repeats = 0
        self.drops = 0
        self.occupancy = 0

    def counters(self):
        return self.repeats % cv.COUNTER_MODULUS, self.drops % cv.COUNTER_MODULUS


def edge_times(count, period_ns=1.0, ppm=0.0, start_fs=0):
    period = round(period_ns * FEMTOSECONDS_PER_NS * (1.0 + ppm * 1e-6))
    return [start_fs + index * period for index in range(count)]


def written_before(write_times, read_times):
    counts = []
    written = 0
    for time in read_times:
        while written < len(write_times) and write_times[written] < time:
            written += 1
        counts.append(written)
    return counts


def synchronized(write_times, read_times):
    counts = written_before(write_times, read_times)
    return [0] * cv.SYNC_STAGES + counts[:len(counts) - cv.SYNC_STAGES], counts


def run_read_side(write_times, entries_per_write, values, read_times, drop_fill, capacity,
                  count_first_drop):
    seen, written = synchronized(write_times, read_times)
    result = FifoResult()
    pointer = 0
    last = 0
    started = False
    for index, count in enumerate(seen):
        fill = entries_per_write * count - pointer

        # check occupancy
        occupancy = written[index] - pointer // entries_per_write
        result.occupancy = max(result.occupancy, occupancy)
        if occupancy > capacity:
            raise FifoError("overflow at read edge %d" % index)

        # choose action
        if not started and fill == 0:
            action = "idle"
        elif fill == 0:
            action = "repeat"
            result.repeats += 1
        elif fill < drop_fill:
            action = "read"
            last = values[pointer]
            pointer += 1
        else:
            action = "drop"
            if started or count_first_drop:
                result.drops += 1
            last = values[pointer + 1]
            pointer += 2
        started = started or fill > 0
        result.values.append(last)
        result.actions.append(action)
        result.fills.append(fill)
    return result


def code_fifo(write_times, codes, read_times):
    return run_read_side(write_times, 1, codes, read_times, cv.CODE_DROP_FILL, cv.CODE_DEPTH,
                         count_first_drop=False)


def ripple_fifo(write_times, pairs, read_times):
    samples = [sample for pair in pairs for sample in pair]
    return run_read_side(write_times, 2, samples, read_times, cv.RIPPLE_DROP_FILL, cv.RIPPLE_WORDS,
                         count_first_drop=True)
