import argparse
import os
import sys

BATCH = 1024
ACCUMULATOR_BITS = 40

# SCRIPT OPS
OP_END = 0x00
OP_CLUSTER = 0x01
OP_CSR_WRITE = 0x02
OP_CSR_CHECK = 0x03
OP_QUIESCE = 0x04
OP_WAIT = 0x05
OP_CORE_RESET = 0x06
OP_REG_RESET = 0x07
OP_SEGMENT = 0x08
OP_WAIT_STATUS = 0x09

# REGISTER ADDRESSES
REG_ID = 0x00
REG_CONTROL = 0x01
REG_COMMAND = 0x02
REG_CYCLE_BATCHES = 0x03
REG_DET_THRESHOLD = 0x04
REG_RATE_MAX = 0x05
REG_STATUS = 0x06
REG_DROP_COUNT = 0x07
REG_SKIP_COUNT = 0x08
REG_CYCLE_COUNT = 0x09
REG_EST_RESULT = 0x0A
REG_XTALK = 0x10
REG_ROW = 0x20
REG_LEAD = 0x26

# STATUS BITS
STATUS_INDEX_DROPPED = 1 << 0
STATUS_INDEX_GAP = 1 << 1
STATUS_EST_OVERFLOW = 1 << 2
STATUS_EST_SINGULAR = 1 << 3
STATUS_EST_RANGE = 1 << 4
STATUS_APPLY_CANCELLED = 1 << 5
STATUS_APPLY_PENDING = 1 << 8
STATUS_SOLVE_BUSY = 1 << 9
STATUS_CLOSING = 1 << 10
STATUS_DRAINED = 1 << 11
STATUS_INTAKE_CLOSED = 1 << 12
STATUS_STICKY = 0x3F

COMMAND_APPLY = 1 << 0
COMMAND_FLUSH = 1 << 1
COMMAND_CLOSE = 1 << 2
COMMAND_CLEAR_STATUS = 1 << 3

IDENTITY = tuple(256 if row == column else 0 for row in range(4) for column in range(4))


class ModelError(Exception):
    pass


# ARITHMETIC HELPERS
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp_batches(value):
    return max(2, min(64, value))


# HISTORY RECORD
def unpack_record(word, width):
    raw = [(word >> (12 * channel)) & 0xFFF for channel in range(4)]
    calls = []
    for k in range(width):
        field = (word >> (48 + 10 * k)) & 0x3FF
        calls.append((field & 0x3, field >> 2))
    missing = (word >> 126) & 1
    valid = (word >> 127) & 1
    return raw, calls, missing, valid


def pack_record(raw, calls, missing, valid, width):
    word = 0
    for channel in range(4):
        word |= (raw[channel] & 0xFFF) << (12 * channel)
    for k in range(width):
        base, intensity = calls[k]
        word |= ((intensity & 0xFF) << 2 | (base & 0x3)) << (48 + 10 * k)
    word |= (missing & 1) << 126
    word |= (valid & 1) << 127
    return word


# DATAPATH OF ONE SLOT
def crosstalk(matrix, vector):
    result = []
    for row in range(4):
        total = sum(matrix[4 * row + column] * vector[column] for column in range(4))
        result.append((total + 128) >> 8)
    return result


def base_call(x, missing):
    best = 0
    for channel in range(1, 4):
        if x[channel] > x[best]:
            best = channel
    brightest = x[best]
    second = max(x[channel] for channel in range(4) if channel != best)
    if missing:
        quality = 0
    elif brightest <= 0:
        quality = 0
    elif second <= 0:
        quality = 63
    else:
        quality = min(63, (16 * (brightest - second)) // second)
    intensity = 0 if brightest <= 0 else min(255, brightest >> 4)
    return best, quality, intensity


class SlotResult:
    __slots__ = ("record", "call", "sample", "x")

    def __init__(self, record, call, sample, x):
        self.record = record
        self.call = call
        self.sample = sample
        self.x = x


def process_slot(word, index, raw_now, blank, coefficients, width):
    matrix, row, lead = coefficients
    raw_prev, calls, missing, valid = unpack_record(word, width)
    if blank:
        raw_now = [0, 0, 0, 0]

    s_now = crosstalk(matrix, raw_now)
    s_prev = crosstalk(matrix, raw_prev)

    lead_eff = 0 if blank else lead
    x = []
    for channel in range(4):
        lag_sum = 0
        for k in range(width):
            if calls[k][0] == channel:
                lag_sum += row[k] * calls[k][1]
        lag_corr = (lag_sum + 32) >> 6
        lead_corr = (lead_eff * s_now[channel] + 512) >> 10
        x.append(saturate(s_prev[channel] - lag_corr - lead_corr, 16))

    base, quality, intensity = base_call(x, missing)

    call = None
    if valid:
        call = (index & 0xFFFF) << 16 | base << 14 | quality << 8 | intensity

    if valid:
        new_calls = [(base, intensity)] + calls[:width - 1]
    else:
        new_calls = calls
    record = pack_record(raw_now, new_calls, 1 if blank else 0, 1, width)

    sample = None
    if not blank and valid and not missing and calls[0][0] != base:
        channel = calls[0][0]
        x_lag = calls[0][1] << 3
        x_lead = saturate(s_now[channel] >> 3, 12)
        y = saturate(x[channel] >> 3, 12)
        sample = (x_lag, x_lead, y)

    return SlotResult(record, call, sample, x)


# ESTIMATOR
class Accumulators:
    def __init__(self):
        self.sums = [0] * 5
        self.overflow = [False] * 5
        self.samples = 0

    def add(self, sample):
        x_lag, x_lead, y = sample
        products = (x_lag * x_lag, x_lag * x_lead, x_lead * x_lead, x_lag * y, x_lead * y)
        for position, product in enumerate(products):
            total = self.sums[position] + product
            wrapped = to_signed(total, ACCUMULATOR_BITS)
            if wrapped != total:
                self.overflow[position] = True
            self.sums[position] = wrapped
        self.samples += 1


def advance_row(row, p, width):
    previous = [1024] + list(row[:width])
    result = []
    for k in range(1, width + 1):
        value = ((1024 - p) * previous[k] + p * previous[k - 1] + 512) >> 10
        result.append(min(1023, value))
    return result


def solve(accumulators, row, det_threshold, rate_max, width):
    """Return (status bit or 0, p, q, new row)."""
    if any(accumulators.overflow):
        return STATUS_EST_OVERFLOW, None, None, None
    s_ll, s_lq, s_qq, s_ly, s_qy = accumulators.sums
    det = s_ll * s_qq - s_lq * s_lq
    n_p = s_ly * s_qq - s_lq * s_qy
    n_q = s_ll * s_qy - s_lq * s_ly
    if det == 0 or (det >> 40) < det_threshold:
        return STATUS_EST_SINGULAR, None, None, None
    if n_p < 0 or n_q < 0 or n_p >= det or n_q >= det:
        return STATUS_EST_RANGE, None, None, None
    p = (n_p * 1024) // det
    q = (n_q * 1024) // det
    if p > rate_max or q > rate_max:
        return STATUS_EST_RANGE, None, None, None
    return 0, p, q, advance_row(row, p, width)


# BLOCK MODEL
class Segment:
    def __init__(self, records_per_cycle, image):
        self.records_per_cycle = records_per_cycle
        self.image = list(image)
        self.calls = []
        self.drains = []


class PpcModel:
    """Untimed model of nazca_ppc at its ports and registers.

    Background work (broadcast, copy of the sums, solve) is taken as done at
    the point in the op stream where it starts.  A script must give it time
    (a WAIT of at least 64 cycles after an apply, about 1,000 cycles after a
    chemistry cycle starts before reading estimator results).
    """

    def __init__(self, width=4):
        if width not in (4, 5, 6):
            raise ModelError("W must be 4, 5 or 6")
        self.width = width
        self.segments = []
        self.dram = None
        self.reset_core()

    # CORE RESET
    def reset_core(self):
        self.intake_enable = 1
        self.est_enable = 0
        self.cycle_batches = 2
        self.det_threshold = 1
        self.rate_max = 102
        self.sticky = 0
        self.drop_count = 0
        self.skip_count = 0
        self.cycles_started = 0
        self.solves_accepted = 0
        self.est_p = 0
        self.est_q = 0

        self.master_matrix = list(IDENTITY)
        self.master_row = [0] * self.width
        self.master_lead = 0
        self.shadow = (tuple(IDENTITY), tuple([0] * self.width), 0)
        self.working = (tuple(IDENTITY), tuple([0] * self.width), 0)
        self.pending = False

        self.expected = 0
        self.slot = 0
        self.next_cycle_slot = 0
        self.current_sums = None
        self.batch_records = []
        self.intake_closed = False
        self.drained = False
        self.segment = None

    # SEGMENTS
    def start_segment(self, records_per_cycle, image):
        if records_per_cycle < 2 * BATCH or records_per_cycle % BATCH:
            raise ModelError("records per chemistry cycle must be N x 1024 with N >= 2")
        if len(image) != records_per_cycle:
            raise ModelError("DRAM image must hold one chemistry cycle of records")
        if self.slot != 0:
            raise ModelError("a segment starts only after reset")
        self.segment = Segment(records_per_cycle, image)
        self.segments.append(self.segment)
        self.dram = list(image)

    # INTENSITY PORT
    def cluster(self, data):
        if self.segment is None:
            raise ModelError("cluster before the first segment")
        if self.intake_closed:
            raise ModelError("cluster after close or flush is never accepted")
        if not self.intake_enable:
            raise ModelError("cluster while intake_enable is 0 is never accepted")
        index = (data >> 48) & 0xFFFF
        raw = [(data >> (12 * channel)) & 0xFFF for channel in range(4)]
        difference = to_signed(index - self.expected, 16)
        if difference < 0:
            self.sticky |= STATUS_INDEX_DROPPED
            self.drop_count = min(0xFFFF, self.drop_count + 1)
            return
        if difference > 0:
            self.sticky |= STATUS_INDEX_GAP
            for _ in range(difference):
                self.skip_count = min(0xFFFF, self.skip_count + 1)
                self.issue(None)
        self.issue(raw)

    def issue(self, raw):
        blank = raw is None
        if self.slot == self.next_cycle_slot:
            self.start_cycle()
        if self.slot % BATCH == 0 and self.slot > 0:
            self.segment.drains.extend(self.batch_records)
            self.batch_records = []

        address = self.slot % self.segment.records_per_cycle
        result = process_slot(self.dram[address], self.expected, raw, blank, self.working, self.width)
        self.dram[address] = result.record
        self.batch_records.append(result.record)
        if result.call is not None:
            self.segment.calls.append(result.call)
        if result.sample is not None:
            self.current_sums.add(result.sample)

        self.expected = (self.expected + 1) & 0xFFFF
        self.slot += 1

    # CHEMISTRY CYCLE START
    def start_cycle(self):
        batches = clamp_batches(self.cycle_batches)
        self.next_cycle_slot = self.slot + batches * BATCH
        self.cycles_started = (self.cycles_started + 1) & 0xFFFF

        if self.pending:
            self.working = self.shadow
            self.pending = False

        previous = self.current_sums
        self.current_sums = Accumulators()
        if previous is not None and self.est_enable:
            self.run_solve(previous)

    def run_solve(self, accumulators):
        status, p, q, row = solve(accumulators, self.master_row, self.det_threshold, self.rate_max, self.width)
        if status:
            self.sticky |= status
            return
        self.master_row = row
        self.master_lead = q
        self.est_p = p
        self.est_q = q
        self.solves_accepted = (self.solves_accepted + 1) & 0xFFFF
        self.broadcast()

    # COEFFICIENTS
    def broadcast(self):
        self.shadow = (tuple(self.master_matrix), tuple(self.master_row), self.master_lead)
        self.pending = True

    def cancel_apply(self):
        if self.pending:
            self.pending = False
            self.sticky |= STATUS_APPLY_CANCELLED

    # CLOSE AND FLUSH
    def close(self):
        if self.segment is None:
            raise ModelError("close before the first segment")
        batches = clamp_batches(self.cycle_batches)
        for _ in range(batches * BATCH):
            self.issue(None)
        self.flush()

    def flush(self):
        if self.intake_closed:
            raise ModelError("a second flush or close is not modelled")
        if self.slot == 0:
            raise ModelError("flush before any slot drains an undefined bank")
        if self.slot % BATCH:
            raise ModelError("flush of a partly processed batch drains records the model cannot know")
        self.segment.drains.extend(self.batch_records)
        self.batch_records = []
        self.intake_closed = True
        self.drained = True

    # REGISTER PORT
    def csr_write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CONTROL:
            self.intake_enable = data & 1
            self.est_enable = (data >> 1) & 1
        elif address == REG_COMMAND:
            if data & COMMAND_CLEAR_STATUS:
                self.sticky = 0
                self.drop_count = 0
                self.skip_count = 0
            if data & COMMAND_APPLY:
                self.broadcast()
            if data & COMMAND_CLOSE:
                self.close()
            elif data & COMMAND_FLUSH:
                self.flush()
        elif address == REG_CYCLE_BATCHES:
            self.cycle_batches = data & 0x7F
        elif address == REG_DET_THRESHOLD:
            self.det_threshold = data
        elif address == REG_RATE_MAX:
            self.rate_max = data & 0x3FF
        elif REG_XTALK <= address < REG_XTALK + 16:
            self.cancel_apply()
            self.master_matrix[address - REG_XTALK] = to_signed(data, 10)
        elif REG_ROW <= address < REG_ROW + self.width:
            self.cancel_apply()
            self.master_row[address - REG_ROW] = data & 0x3FF
        elif address == REG_LEAD:
            self.cancel_apply()
            self.master_lead = data & 0x3FF

    def csr_read(self, address):
        if address == REG_ID:
            return 0x50500000 + self.width
        if address == REG_CONTROL:
            return self.intake_enable | self.est_enable << 1
        if address == REG_CYCLE_BATCHES:
            return self.cycle_batches
        if address == REG_DET_THRESHOLD:
            return self.det_threshold
        if address == REG_RATE_MAX:
            return self.rate_max
        if address == REG_STATUS:
            value = self.sticky
            if self.pending:
                value |= STATUS_APPLY_PENDING
            if self.drained:
                value |= STATUS_DRAINED
            if self.intake_closed:
                value |= STATUS_INTAKE_CLOSED
            return value
        if address == REG_DROP_COUNT:
            return self.drop_count
        if address == REG_SKIP_COUNT:
            return self.skip_count
        if address == REG_CYCLE_COUNT:
            return self.cycles_started | self.solves_accepted << 16
        if address == REG_EST_RESULT:
            return self.est_p | self.est_q << 16
        if REG_XTALK <= address < REG_XTALK + 16:
            return self.master_matrix[address - REG_XTALK] & 0x3FF
        if REG_ROW <= address < REG_ROW + 6:
            position = address - REG_ROW
            return self.master_row[position] if position < self.width else 0
        if address == REG_LEAD:
            return self.master_lead
        return 0

    # SCRIPT OPS
    def execute(self, op, payload, dram_file=None):
        """Run one script op; returns the register value for CSR_CHECK and WAIT_STATUS."""
        if op == OP_SEGMENT:
            records = payload & 0xFFFFFFFF
            offset = (payload >> 32) & 0xFFFFFFFF
            if dram_file is None:
                raise ModelError("SEGMENT needs the DRAM images")
            self.start_segment(records, dram_file[offset:offset + records])
        elif op == OP_CLUSTER:
            self.cluster(payload & 0xFFFFFFFFFFFFFFFF)
        elif op == OP_CSR_WRITE:
            self.csr_write((payload >> 32) & 0xFF, payload & 0xFFFFFFFF)
        elif op in (OP_CSR_CHECK, OP_WAIT_STATUS):
            return self.csr_read((payload >> 32) & 0xFF)
        elif op == OP_CORE_RESET:
            self.reset_core()
        elif op in (OP_END, OP_QUIESCE, OP_WAIT, OP_REG_RESET):
            pass
        else:
            raise ModelError("unknown op 0x%02x" % op)
        return None


# CASE FILES
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def check_case(folder, width):
    script = read_hex(os.path.join(folder, "script.hex"))
    dram = read_hex(os.path.join(folder, "dram.hex"))
    model = PpcModel(width)
    errors = []
    for number, line in enumerate(script):
        op = line >> 136
        payload = line & ((1 << 128) - 1)
        value = model.execute(op, payload, dram)
        if op in (OP_CSR_CHECK, OP_WAIT_STATUS):
            expected = payload & 0xFFFFFFFF
            mask = (payload >> 64) & 0xFFFFFFFF
            if (value & mask) != (expected & mask):
                errors.append("script entry %d: register 0x%02x reads 0x%08x, case expects 0x%08x mask 0x%08x"
                              % (number, (payload >> 32) & 0xFF, value, expected, mask))
        if op == OP_END:
            break

    for name, position in (("calls.hex", "calls"), ("drains.hex", "drains")):
        words = read_hex(os.path.join(folder, name))
        shift = 32 if name == "calls.hex" else 128
        expected = []
        current = []
        for word in words:
            kind = word >> shift
            if kind == 0:
                current.append(word & ((1 << shift) - 1))
            elif kind == 1:
                expected.append(current)
                current = []
            else:
                break
        produced = [getattr(segment, position) for segment in model.segments]
        if expected != produced:
            errors.append("%s differs from the model (%s against %s entries per segment)"
                          % (name, [len(item) for item in expected], [len(item) for item in produced]))
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check a test case folder against the reference model.")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--width", type=int, default=4)
    arguments = parser.parse_args()
    failed = False
    for folder in arguments.folders:
        errors = check_case(folder, arguments.width)
        for error in errors:
            print("%s: %s" % (folder, error))
        print("%s: %s" % (folder, "FAIL" if errors else "PASS"))
        failed |= bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
