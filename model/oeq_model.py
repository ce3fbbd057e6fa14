"""Bit-exact word-level reference model of merganser_oeq."""

from collections import deque

CHANNELS = 8
BUFFER_WORDS = 128
UPDATE_DELAY = 6
STORE_SLOTS = 32
SLOTS_PER_CHANNEL = 4
INIT_CYCLES = STORE_SLOTS
CAPTURE_ENTRIES = 1024
CAPTURE_DEPTH = 256
SETTLE_EXTRA = 8
DRAIN_CYCLES = 2
LOAD_EXTRA = 2

IDLE, INIT, STARTING, ADAPTING, FROZEN, DRAINING = range(6)
WIDE, NARROW = 0, 1

REG_WRITE = 0x01
REG_READ = 0x02
COEF_WRITE = 0x03
COEF_READ = 0x04
CAPTURE_START = 0x05
CAPTURE_READ = 0x06
RATE_SWITCH = 0x07
REARM = 0x08

DONE, BUSY, UNKNOWN, OUT_OF_RANGE = range(4)

CONTROL = 0x00
SETTLE = 0x01
STEP = 0x02
OFFSET_BASE = 0x10
STATUS = 0x20
SNAP = 0x21

RESET_IMAGE = {CONTROL: 0, SETTLE: 16, STEP: 0x88888888}
RESET_IMAGE.update({OFFSET_BASE + c: 0x0808 for c in range(CHANNELS)})
REGISTER_MASKS = {CONTROL: 0x1F, SETTLE: 0xFF, STEP: 0xFFFFFFFF}
REGISTER_MASKS.update({OFFSET_BASE + c: 0xFFFF for c in range(CHANNELS)})


# Bit fields

def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat18(value):
    return saturate(value, 18)


# Sample formats

def unpack_word(word, width):
    """Two complex samples of a word, earlier first, as (I, Q) pairs."""
    return [(signed(bits(word, 2 * width * s, width), width),
             signed(bits(word, 2 * width * s + width, width), width))
            for s in range(2)]


def pack_word(samples, width):
    word = 0
    for s, (i, q) in enumerate(samples):
        word |= (i & ((1 << width) - 1)) << (2 * width * s)
        word |= (q & ((1 << width) - 1)) << (2 * width * s + width)
    return word


def tx_samples(word):
    return unpack_word(word, 16)


def obs_samples(word):
    return unpack_word(word, 12)


def reference_samples(word):
    """Equalizer input x = t[15:4] of each transmit component."""
    return [(i >> 4, q >> 4) for i, q in tx_samples(word)]


def pack_tx(samples):
    return pack_word(samples, 16)


def pack_obs(samples):
    return pack_word(samples, 12)


def pack_residual(samples):
    return pack_word(samples, 16)


# Coefficient format

def coefficient(acc):
    """Filter weight acc[17:4], in units of 2^-12."""
    return acc >> 4


def pack_coefficient(acc_i, acc_q):
    return (acc_i & 0x3FFFF) | ((acc_q & 0x3FFFF) << 18)


def unpack_coefficient(word):
    return signed(bits(word, 0, 18), 18), signed(bits(word, 18, 18), 18)


# Filter window

def window(oldest, middle, newest):
    """Six reference samples from words a-2, a-1 and a, oldest first."""
    return reference_samples(oldest) + reference_samples(middle) + reference_samples(newest)


def tap_sample(samples, h, p, k):
    # x(2a + h - p - k) sits at 4 + h - p - k counted from sample 0 of word a-2
    return samples[4 + h - p - k]


def filter_output(accs, samples, h, p):
    y_i = 0
    y_q = 0
    for k, (acc_i, acc_q) in enumerate(accs):
        w_i = coefficient(acc_i)
        w_q = coefficient(acc_q)
        x_i, x_q = tap_sample(samples, h, p, k)
        y_i += w_i * x_i - w_q * x_q
        y_q += w_i * x_q + w_q * x_i
    return y_i, y_q


def residual(o, y):
    return sat16(16 * o - (y >> 8))


def sign(r):
    return -1 if bits(r, 15, 1) else 1


def gradient(residuals, samples, p, k):
    g_i = 0
    g_q = 0
    for h in range(2):
        s_i = sign(residuals[h][0])
        s_q = sign(residuals[h][1])
        x_i, x_q = tap_sample(samples, h, p, k)
        g_i += s_i * x_i + s_q * x_q
        g_q += s_q * x_i - s_i * x_q
    return g_i, g_q


def update(acc, g, step):
    return sat18(acc + (g >> step))


class Equalizer:
    """FIR, residual and LMS loop of the active channel, one call per core cycle.

    An update is queued with the cycle of its word and lands just before the
    word six cycles later is filtered, so word m sees the updates of every
    word up to m - 6.
    """

    def __init__(self, taps):
        assert 2 <= taps <= 4
        self.taps = taps
        self.accs = [(0, 0)] * taps
        self.pending = deque()
        self.cycle = 0

    def load(self, accs):
        self.accs = [tuple(a) for a in accs[:self.taps]]
        self.pending.clear()

    def land(self, step, until):
        while self.pending and self.pending[0][0] <= until:
            _, gradients = self.pending.popleft()
            self.accs = [(update(acc_i, g_i, step), update(acc_q, g_q, step))
                         for (acc_i, acc_q), (g_i, g_q) in zip(self.accs, gradients)]

    def flush(self, step):
        self.land(step, self.cycle)

    def residual_word(self, samples, obs_word, p):
        obs = obs_samples(obs_word)
        result = []
        for h in range(2):
            y_i, y_q = filter_output(self.accs, samples, h, p)
            result.append((residual(obs[h][0], y_i), residual(obs[h][1], y_q)))
        return result

    def step_cycle(self, samples=None, obs_word=0, p=0, present=False, adapt=False, step=0):
        """One core cycle. Returns the residual samples when present, else None."""
        self.land(step, self.cycle - UPDATE_DELAY)
        result = None
        if present:
            result = self.residual_word(samples, obs_word, p)
            if adapt:
                gradients = [gradient(result, samples, p, k) for k in range(self.taps)]
                self.pending.append((self.cycle, gradients))
        self.cycle += 1
        return result


def run_stream(reference_words, obs_words, p, step, taps, accs=None):
    """Residual words of an adapting channel when word n reads R[n], R[n+1], R[n+2]."""
    equalizer = Equalizer(taps)
    if accs is not None:
        equalizer.load(accs)
    out = []
    for n, obs_word in enumerate(obs_words):
        samples = window(*reference_words[n:n + 3])
        result = equalizer.step_cycle(samples, obs_word, p, present=True, adapt=True, step=step)
        out.append(pack_residual(result))
    return out, equalizer


class TransmitSide:
    """Two-stage transmit pipeline and the eight reference buffers."""

    def __init__(self):
        self.buffers = [[0] * BUFFER_WORDS for _ in range(CHANNELS)]
        self.edges = None
        self.pipeline = deque([(0, 0), (0, 0)])

    def reset(self):
        self.edges = None
        self.pipeline = deque([(0, 0), (0, 0)])

    def release(self):
        self.edges = 0

    @property
    def pointer(self):
        """Address of the newest word written, 0 before the first write."""
        if self.edges is None:
            return 0
        return max(self.edges - 3, 0) % BUFFER_WORDS

    def clock(self, data, valid):
        """One clk_tx edge. Returns tx_out_data and tx_out_valid after the edge."""
        if self.edges is None:
            return 0, 0
        self.edges += 1
        if self.edges >= 4:
            address = (self.edges - 3) % BUFFER_WORDS
            for c in range(CHANNELS):
                self.buffers[c][address] = bits(data, 64 * c, 64) if valid else 0
        self.pipeline.append((data, 1 if valid else 0))
        return self.pipeline.popleft()

    def read(self, channel, address):
        return self.buffers[channel][address % BUFFER_WORDS]


class Core:
    """Core domain: alignment, engine, coefficient store, captures and requests.

    Latencies that the specification leaves to the implementation are
    arguments (pointer synchronizer lag, restart). A request acts at the start
    of the next core cycle unless the store is busy, and that cycle is the
    taking edge of the specification. A channel start then takes the fixed
    cycles of the specification: a drain of DRAIN_CYCLES and a save of taps
    cycles when a channel was active, a load of taps + LOAD_EXTRA cycles and
    SETTLE + SETTLE_EXTRA cycles of settling.
    """

    def __init__(self, tx, taps=3, sync_lag=3, restart_cycles=16):
        self.tx = tx
        self.taps = taps
        self.sync_lag = sync_lag
        self.load_cycles = taps + LOAD_EXTRA
        self.save_cycles = taps
        self.restart_cycles = restart_cycles
        self.image = dict(RESET_IMAGE)
        self.image_loaded = False
        self.store = [None] * STORE_SLOTS
        self.capture_obs = [[None] * CAPTURE_DEPTH for _ in range(4)]
        self.capture_res = [[None] * CAPTURE_DEPTH for _ in range(4)]
        self.capture_running = False
        self.capture_done = False
        self.rate = WIDE
        self.requests = deque()
        self.responses = []
        self.rate_tag = 0
        self.reset()

    # Resets

    def clear_core(self):
        self.config = dict(RESET_IMAGE)
        self.state = IDLE
        self.phase = None
        self.counter = 0
        self.channel = 0
        self.equalizer = Equalizer(self.taps)
        self.bp = None
        self.snap_register = 0
        self.snap_pending = False
        self.need_snap = True
        self.slip = False
        self.pointer_history = deque([0] * self.sync_lag)
        self.capture_running = False
        self.capture_done = False
        self.requests.clear()
        self.restarting = 0
        self.pending_rate = None

    def reset(self):
        """rst_obs_n: wide rate, core cleared, store zeroed before any request."""
        self.rate = WIDE
        self.clear_core()
        self.store_initialized = False
        self.state = INIT
        self.counter = INIT_CYCLES

    def fab_reset(self):
        """rst_fab_n: image back to reset values and not loaded, core untouched."""
        self.image = dict(RESET_IMAGE)
        self.image_loaded = False
        self.requests.clear()

    # Configuration

    def offset(self, channel):
        value = self.config[OFFSET_BASE + channel]
        return bits(value, 8 * self.rate, 8)

    def step_shift(self, channel):
        return bits(self.config[STEP], 4 * channel, 4)

    @property
    def enabled(self):
        return bool(bits(self.config[CONTROL], 0, 1))

    @property
    def selected(self):
        return bits(self.config[CONTROL], 1, 3)

    @property
    def adapt(self):
        return bool(bits(self.config[CONTROL], 4, 1))

    def send_image(self):
        if not self.image_loaded:
            return
        before = (self.enabled, self.selected)
        self.config = dict(self.image)
        after = (self.enabled, self.selected)
        if after != before:
            self.control_changed()

    def control_changed(self):
        if self.state in (STARTING, ADAPTING, FROZEN):
            self.begin_switch()
        elif self.state == IDLE and self.enabled:
            self.begin_start(self.selected)

    # Engine sequencing

    def begin_start(self, channel):
        self.channel = channel
        if self.need_snap:
            self.snap()
        self.state = STARTING
        self.phase = "load"
        self.counter = self.load_cycles

    def snap(self):
        self.bp = self.synchronized_pointer()
        self.need_snap = False
        self.snap_pending = True

    def begin_switch(self):
        if self.state == STARTING and self.phase == "load":
            # a start that has not loaded yet has no set to save
            self.after_save()
            return
        self.state = STARTING
        self.phase = "drain"
        self.counter = DRAIN_CYCLES

    def after_save(self):
        if self.pending_rate is not None:
            self.state = DRAINING
            self.phase = None
            self.finish_rate_switch()
        elif self.enabled:
            self.begin_start(self.selected)
        else:
            self.state = IDLE
            self.phase = None

    def save(self):
        self.equalizer.flush(self.step_shift(self.channel))
        for k, acc in enumerate(self.equalizer.accs):
            self.store[self.channel * SLOTS_PER_CHANNEL + k] = acc

    def load(self):
        base = self.channel * SLOTS_PER_CHANNEL
        self.equalizer.load(self.store[base:base + self.taps])

    def store_busy(self):
        return self.state == INIT or self.phase in ("load", "save") or self.restarting

    def advance_engine(self):
        if self.state == INIT:
            self.counter -= 1
            if self.counter == 0:
                self.store = [(0, 0)] * STORE_SLOTS
                self.store_initialized = True
                self.state = IDLE
                self.send_image()
            return
        if self.state not in (STARTING, DRAINING) or self.phase is None:
            return
        self.counter -= 1
        if self.counter > 0:
            return
        if self.phase == "drain":
            self.phase = "save"
            self.counter = self.save_cycles
        elif self.phase == "save":
            self.save()
            self.phase = None
            self.after_save()
        elif self.phase == "load":
            self.load()
            self.phase = "settle"
            self.counter = self.config[SETTLE] + SETTLE_EXTRA
        elif self.phase == "settle":
            self.phase = None
            self.state = FROZEN if self.slip else ADAPTING

    # Rate switch

    def request_rate_switch(self, rate):
        self.pending_rate = rate
        if self.state in (STARTING, ADAPTING, FROZEN) and self.phase != "load":
            self.state = DRAINING
            self.phase = "drain"
            self.counter = DRAIN_CYCLES
        else:
            self.state = DRAINING
            self.phase = None
            self.finish_rate_switch()

    def finish_rate_switch(self):
        rate = self.pending_rate
        self.pending_rate = None
        self.responses.append(self.response(RATE_SWITCH, self.rate_tag, DONE))
        self.clear_core()
        self.rate = rate
        self.restarting = self.restart_cycles

    # Alignment and slip

    def synchronized_pointer(self):
        return self.pointer_history[0] if self.sync_lag else self.tx.pointer

    def distance(self):
        return (self.synchronized_pointer() - self.bp) % BUFFER_WORDS

    def check_slip(self):
        if self.bp is None or self.need_snap or self.state not in (STARTING, ADAPTING):
            return
        # bp starts equal to the synchronized pointer, so the distance at the snap is zero
        drift = (self.distance() + 64) % BUFFER_WORDS - 64
        if abs(drift) > 1:
            self.slip = True
            if self.state == ADAPTING:
                self.state = FROZEN

    def read_address(self):
        return (self.bp - (self.offset(self.channel) >> 1)) % BUFFER_WORDS

    # Core cycle

    def cycle(self, obs_word=0, obs_valid=False):
        """One core edge for observation word n. Returns (res_valid, res_data)."""
        if self.restarting:
            self.restarting -= 1
            self.sample_pointer()
            if self.restarting == 0:
                self.send_image()
            return 0, 0
        if self.bp is not None:
            self.bp = (self.bp + 1) % BUFFER_WORDS
        self.advance_engine()
        while self.requests and not self.store_busy():
            self.execute(*self.requests.popleft())
        self.check_slip()

        present = self.enabled and self.state in (ADAPTING, FROZEN) and bool(obs_valid)
        res_word = 0
        samples = None
        p = 0
        if present:
            address = self.read_address()
            samples = window(self.tx.read(self.channel, address - 2),
                             self.tx.read(self.channel, address - 1),
                             self.tx.read(self.channel, address))
            p = self.offset(self.channel) & 1
        adapting = present and self.state == ADAPTING and self.adapt
        result = self.equalizer.step_cycle(samples, obs_word, p, present, adapting,
                                           self.step_shift(self.channel))
        if present:
            res_word = pack_residual(result)
            if self.snap_pending:
                self.snap_register = self.bp
                self.snap_pending = False
            self.capture(obs_word, res_word)
        self.sample_pointer()
        return (1, res_word) if present else (0, 0)

    def sample_pointer(self):
        if self.sync_lag:
            self.pointer_history.append(self.tx.pointer)
            self.pointer_history.popleft()

    # Captures

    def capture(self, obs_word, res_word):
        if not self.capture_running:
            return
        entry = self.capture_entry
        self.capture_obs[entry // CAPTURE_DEPTH][entry % CAPTURE_DEPTH] = obs_word & ((1 << 48) - 1)
        self.capture_res[entry // CAPTURE_DEPTH][entry % CAPTURE_DEPTH] = res_word
        self.capture_entry += 1
        if self.capture_entry == CAPTURE_ENTRIES:
            self.capture_running = False
            self.capture_done = True

    def capture_buffer(self, buffer):
        return self.capture_obs[buffer] if buffer < 4 else self.capture_res[buffer - 4]

    # Requests

    def request(self, header, data=None):
        """Offer one request packet. Its response is appended to responses."""
        self.requests.append((header, data))

    @staticmethod
    def response(opcode, tag, status, words=()):
        words = list(words) if status == DONE else []
        header = (opcode << 56) | (tag << 48) | (status << 40) | len(words)
        return [header] + words

    def status_word(self):
        return (self.state
                | int(self.slip) << 3
                | int(self.capture_running) << 4
                | int(self.capture_done) << 5
                | self.rate << 6
                | int(self.store_initialized) << 7
                | self.channel << 8)

    def execute(self, header, data):
        opcode = bits(header, 56, 8)
        tag = bits(header, 48, 8)
        address = bits(header, 32, 8)
        slot = bits(header, 32, 5)
        status = DONE
        words = []

        if opcode == REG_WRITE and address in REGISTER_MASKS:
            self.image[address] = bits(data, 0, 32) & REGISTER_MASKS[address]
            self.image_loaded = True
        self.send_image()

        if opcode == REG_WRITE:
            if address not in REGISTER_MASKS:
                status = UNKNOWN
        elif opcode == REG_READ:
            if address in REGISTER_MASKS:
                words = [self.image[address]]
            elif address == STATUS:
                words = [self.status_word()]
            elif address == SNAP:
                words = [self.snap_register]
            else:
                status = UNKNOWN
        elif opcode == COEF_WRITE:
            active = self.state in (STARTING, ADAPTING, FROZEN)
            if active and slot // SLOTS_PER_CHANNEL == self.channel:
                status = BUSY
            else:
                self.store[slot] = unpack_coefficient(data)
        elif opcode == COEF_READ:
            words = [pack_coefficient(*self.store[slot])]
        elif opcode == CAPTURE_START:
            if self.capture_running:
                status = BUSY
            else:
                self.capture_running = True
                self.capture_done = False
                self.capture_entry = 0
        elif opcode == CAPTURE_READ:
            buffer = bits(header, 32, 3)
            start = bits(header, 16, 8)
            count = bits(header, 0, 9)
            if self.capture_running:
                status = BUSY
            elif count < 1 or start + count > CAPTURE_DEPTH:
                status = OUT_OF_RANGE
            else:
                words = self.capture_buffer(buffer)[start:start + count]
        elif opcode == RATE_SWITCH:
            # the response leaves only after the drain and save
            self.rate_tag = tag
            self.request_rate_switch(bits(header, 32, 1))
            return
        elif opcode == REARM:
            self.slip = False
            self.need_snap = True
            if self.state in (ADAPTING, FROZEN) or self.phase == "settle":
                self.begin_switch()
        else:
            status = UNKNOWN
        self.responses.append(self.response(opcode, tag, status, words))


class System:
    """Transmit side and core stepped together, one tx edge before each core edge."""

    def __init__(self, taps=3, **core_options):
        self.tx = TransmitSide()
        self.tx.release()
        self.core = Core(self.tx, taps=taps, **core_options)
        self.tx_running = True
        self.cycles = 0

    def step(self, tx_data=0, tx_valid=True, obs_word=0, obs_valid=True):
        if self.tx_running:
            self.tx.clock(tx_data, tx_valid)
        self.cycles += 1
        return self.core.cycle(obs_word, obs_valid)

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def write(self, address, value):
        self.core.request((REG_WRITE << 56) | (address << 32), value)

    def command(self, opcode, fields=0, data=None, tag=0):
        self.core.request((opcode << 56) | (tag << 48) | fields, data)
