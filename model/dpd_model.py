from dataclasses import dataclass, field

LATENCY = 30
SWAP_DELAY = 2
WINDOW = 32
SETS = 8                 # weight sets per bank of the released part

# AXI timing assumed by the case files (core cycles from start to response)
WRITE_TIME = 20
READ_TIME = 12

OKAY = 0
SLVERR = 2
EITHER = 15

# The ID's low byte is the block revision. Revision 2 (release 2.1) also stops the
# ignored-strobe count at 255, where revision 1 wraps it. The upper bytes tell the part by its
# sets per bank, and the 32-set derivative has the function of revision 2.
RELEASES = ('1.0', '1.1', '1.2', '1.3', '2.0', '2.1')
RELEASED = '2.0'
ID_BASES = {8: 0x44504400, 32: 0x44505300}


def revision(release=RELEASED):
    if release not in RELEASES:
        raise ValueError(f'unknown release {release}')
    return 2 if RELEASES.index(release) >= RELEASES.index('2.1') else 1


def check_part(release, sets):
    if sets not in ID_BASES:
        raise ValueError(f'no part holds {sets} sets')
    if sets != SETS and revision(release) < 2:
        raise ValueError(f'the {sets}-set part has no release {release}')


def id_value(release=RELEASED, sets=SETS):
    check_part(release, sets)
    return ID_BASES[sets] | revision(release)


def count_ignored(count, release=RELEASED):
    if revision(release) >= 2:
        return min(count + 1, 0xFF)
    return (count + 1) & 0xFF


REG_ID = 0x00
REG_CTRL = 0x04
REG_ADDR = 0x08
REG_ARM = 0x0C
REG_STATUS = 0x10
REG_STAGE = 0x20
REG_COMMIT = 0x3C

STATUS_FIELDS = {
    'armed': 0x1,
    'window': 0x2,
    'bank': 0x4,
    'loaded': 0x8,
    'overrun': 0x10,
    'ignored': 0xFF00,
    'shift': 0x70000,
}


class ScenarioError(Exception):
    pass


# ARITHMETIC

def sat(value, low, high):
    return low if value < low else high if value > high else value


def rshift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def wrap24(value):
    return ((value + (1 << 23)) & 0xFFFFFF) - (1 << 23)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def envelope(i, q):
    x = abs(i) * 4
    y = q * 4
    for k in range(8):
        if y >= 0:
            x, y = x + (y >> k), y - (x >> k)
        else:
            x, y = x - (y >> k), y + (x >> k)
    return min((x * 19898 + (1 << 16)) >> 17, 65535)


def scale(value, shift, low, high):
    return sat(((value << shift) + 128) >> 8, low, high)


def vector(taps, shift):
    """taps[m] is (I, Q, E) of sample n - m, newest first."""
    x = []
    for i, q, e in taps:
        x += [scale(i, shift, -128, 127), scale(q, shift, -128, 127), scale(e, shift, 0, 127)]
    return x


# WORD LAYOUT

def lane(word, index):
    return to_signed(word >> (8 * index), 8)


def bias_field(word, index):
    return to_signed(word >> (192 + 16 * index), 16)


def control_value(sh1, sh2, sh3, align, align_sel):
    return (align_sel << 15) | (align << 12) | (sh3 << 8) | (sh2 << 4) | sh1


def decode_control(word0):
    value = (word0 >> 224) & 0xFFFF
    return {
        'sh1': value & 15,
        'sh2': (value >> 4) & 15,
        'sh3': (value >> 8) & 15,
        'align': (value >> 12) & 7,
        'align_sel': value >> 15,
    }


def pack_word(lanes, fields):
    word = 0
    for index, weight in enumerate(lanes):
        assert -128 <= weight <= 127
        word |= (weight & 0xFF) << (8 * index)
    for index, value in enumerate(fields):
        assert -32768 <= value <= 32767
        word |= (value & 0xFFFF) << (192 + 16 * index)
    return word


@dataclass
class WeightSet:
    w1: list                 # 8 x 12
    b1: list                 # 8
    w2: list                 # 6 x 8
    b2: list                 # 6
    w3: list                 # 2 x 6
    skip: list               # 2 x 12
    b3: list                 # 2
    sh1: int
    sh2: int
    sh3: int
    align: int
    align_sel: int
    spare_lanes: list = None     # 12 unused lanes of the L3 word, ignored by the hardware
    spare_fields: list = None    # 15 unused fields in word order, ignored by the hardware

    def words(self):
        spare_lanes = iter(self.spare_lanes or [0] * 12)
        spare_fields = iter(self.spare_fields or [0] * 15)

        def pad(values, count):
            return values + [next(spare_fields) for _ in range(count - len(values))]

        control = to_signed(control_value(self.sh1, self.sh2, self.sh3, self.align, self.align_sel), 16)
        words = []
        for p in range(4):
            lanes = list(self.w1[2 * p]) + list(self.w1[2 * p + 1])
            fields = [self.b1[2 * p], self.b1[2 * p + 1]]
            if p == 0:
                fields += [control, self.b2[4]]
            elif p == 1:
                fields += [self.b2[5]]
            words.append(pack_word(lanes, pad(fields, 4)))
        spare = list(spare_lanes)
        lanes = list(self.w3[0]) + spare[:6] + list(self.w3[1]) + spare[6:]
        words.append(pack_word(lanes, pad([], 4)))
        lanes = [self.w2[j][k] for j in range(6) for k in range(4)]
        words.append(pack_word(lanes, list(self.b2[:4])))
        lanes = list(self.skip[0]) + list(self.skip[1])
        words.append(pack_word(lanes, pad([self.b3[0], self.b3[1]], 4)))
        lanes = [self.w2[j][4 + k] for j in range(6) for k in range(4)]
        words.append(pack_word(lanes, pad([], 4)))
        return words


# NETWORK

_decoded = {}


def decode_words(words):
    key = tuple(words)
    if key not in _decoded:
        w = [[lane(word, index) for index in range(24)] for word in words]
        f = [[bias_field(word, index) for index in range(4)] for word in words]
        _decoded[key] = (w, f, decode_control(words[0]))
    return _decoded[key]


def network(words, x, trace=None):
    w, f, c = decode_words(words)

    b1 = [f[j // 2][j % 2] for j in range(8)]
    a1 = [b1[j] + sum(w[j // 2][12 * (j % 2) + k] * x[k] for k in range(12)) for j in range(8)]
    h1 = [sat(rshift(a, c['sh1']), 0, 127) for a in a1]

    b2 = [f[5][0], f[5][1], f[5][2], f[5][3], f[0][3], f[1][2]]
    a2 = [b2[j]
          + sum(w[5][4 * j + k] * h1[k] for k in range(4))
          + sum(w[7][4 * j + k] * h1[4 + k] for k in range(4)) for j in range(6)]
    h2 = [sat(rshift(a, c['sh2']), 0, 127) for a in a2]

    skip_sum = [sum(w[6][12 * o + k] * x[k] for k in range(12)) for o in range(2)]
    layer3_sum = [sum(w[4][12 * o + k] * h2[k] for k in range(6)) for o in range(2)]
    if c['align_sel']:
        skip_shift, layer3_shift = 0, c['align']
    else:
        skip_shift, layer3_shift = c['align'], 0
    b3 = [f[6][0], f[6][1]]
    a3 = [wrap24(b3[o] + (skip_sum[o] << skip_shift) + (layer3_sum[o] << layer3_shift)) for o in range(2)]
    y = [sat(rshift(a, c['sh3']), -32768, 32767) for a in a3]

    if trace is not None:
        trace.update(x=list(x), a1=a1, h1=h1, a2=a2, h2=h2, skip=skip_sum, layer3=layer3_sum, a3=a3, y=y)
    return y[0], y[1]


# STIMULUS AND ACTIONS

@dataclass
class Line:
    rst_n: int = 1
    axi_rst_n: int = 1
    swap: int = 0
    pa_state: int = 0
    valid: int = 0
    i: int = 0
    q: int = 0

    # Set bits 4:3 stand above the released layout, so a released line packs as before.
    def pack(self):
        assert 0 <= self.pa_state < 32
        return (((self.pa_state >> 3) << 40) | (self.rst_n << 38) | (self.axi_rst_n << 37) | (self.swap << 36)
                | ((self.pa_state & 7) << 33) | (self.valid << 32) | ((self.i & 0xFFFF) << 16) | (self.q & 0xFFFF))


@dataclass
class Reset:
    core: bool
    start: int               # first line with the port low
    end: int                 # first line with the port high again

    @property
    def settle(self):
        # AXI-side handshakes resume within this many cycles of the release
        return self.end + (4 if self.core else 6)


@dataclass
class Action:
    op: str                  # 'write' or 'read'
    addr: int
    data: int = 0
    wstrb: int = 0xF
    mode: int = 0            # 0 AW with W, 1 AW first, 2 W first
    paired: bool = False     # the next action is a read started with this write
    start: int = 0
    in_flight: bool = False  # deliberately overlaps a core reset
    exact: bool = False      # STATUS write executed on a known cycle, such as that of a strobe
    expect: int = None       # intended response
    value: int = None        # intended read value under the mask
    mask: int = None
    note: str = ''
    # filled in by the schedule and the engine
    begin: int = 0
    event: int = 0
    reply: int = 0
    deadline: int = 0
    response: int = OKAY
    rdata: int = 0
    touched: list = field(default_factory=list)
    fields: tuple = ()

    @property
    def register(self):
        return self.addr & 0xFC

    @property
    def is_request(self):
        return self.op == 'write' and self.register in (REG_CTRL, REG_ARM, REG_STATUS, REG_COMMIT)

    def pack(self):
        mode = self.mode | (8 if self.paired else 0)
        op = 1 if self.op == 'write' else 2
        data = self.data if self.op == 'write' else self.rdata
        mask = 0 if self.op == 'write' else self.mask
        wstrb = self.wstrb if self.op == 'write' else 0
        return ((self.start << 160) | (self.deadline << 128) | (op << 124) | (mode << 120)
                | (wstrb << 116) | (self.response << 112) | ((self.addr & 0xFF) << 104)
                | ((data & 0xFFFFFFFF) << 72) | ((mask & 0xFFFFFFFF) << 40))


def resets_of(lines):
    resets = []
    for core in (True, False):
        low_at = None
        for t, line in enumerate(lines):
            level = line.rst_n if core else line.axi_rst_n
            if not level and low_at is None:
                low_at = t
            elif level and low_at is not None:
                resets.append(Reset(core, low_at, t))
                low_at = None
        if low_at is not None:
            resets.append(Reset(core, low_at, len(lines)))
    return sorted(resets, key=lambda r: r.start)


def even_up(t):
    return t + (t & 1)


def schedule(actions, resets):
    """Earliest (begin) and latest (begin_late, deadline) timing of every action."""
    previous_early = previous_late = 0
    pair = None
    writer = None
    for action in actions:
        first = even_up(action.start)
        if pair is not None:
            early, late = pair
        else:
            early = max(first, previous_early)
            late = max(first, previous_late)
        span = READ_TIME if action.op == 'read' else WRITE_TIME
        action.touched = []
        for reset in resets:
            if early >= reset.settle or late + span < reset.start - 1:
                continue
            if early >= reset.start + 2:
                early = even_up(reset.end + 2)
            else:
                action.touched.append(reset)
            late = max(late, even_up(reset.settle))

        extra = 4 if action.op == 'write' and action.mode in (1, 2) else 0
        if action.op == 'read':
            event, reply = early, early + 2
        elif action.is_request:
            event, reply = early + 3 + extra, early + 4 + extra
        else:
            event, reply = early + 2 + extra, early + 2 + extra
        action.begin, action.event = early, event
        action.reply, action.deadline = reply, late + span

        if action.paired:
            pair, writer = (early, late), action
        elif pair is not None:
            previous_early = max(reply, writer.reply)
            previous_late = max(action.deadline, writer.deadline)
            pair = writer = None
        else:
            previous_early, previous_late = reply, action.deadline
    return actions


# ENGINE

@dataclass
class Record:
    time: int
    fields: tuple


@dataclass
class Result:
    outputs: list
    checks: list
    summary: dict = field(default_factory=dict)
    trace: dict = field(default_factory=dict)


class Engine:
    # address_words sets the ADDR modulus apart from the bank size, for a model with a wrong wrap.
    def __init__(self, trace_samples=(), release=RELEASED, sets=SETS, address_words=None):
        check_part(release, sets)
        self.trace_samples = set(trace_samples)
        self.release = release
        self.sets = sets
        self.words = 8 * sets
        self.address_words = address_words or self.words
        self.banks = [[None] * self.words, [None] * self.words]
        self.poisoned = set()
        self.commits = []

    # CORE STATE

    def clear_core(self):
        self.bank = 0
        self.loaded = 0
        self.armed = 0
        self.window = (0, 0)
        self.active_shift = 0
        self.shadow_shift = 0
        self.overrun = 0
        self.ignored = 0
        self.last_strobe = (None, None)    # cycle and outcome of the latest strobe
        self.taps = []
        self.pending = None

    def clear_axi(self):
        self.address = 0
        self.stage = [0] * 8

    def in_window(self, t):
        return self.window[0] <= t < self.window[1]

    def status(self, t):
        return (self.armed | (int(self.in_window(t)) << 1) | (self.bank << 2) | (self.loaded << 3)
                | (self.overrun << 4) | (self.ignored << 8) | (self.active_shift << 16))

    def note(self, t, *names):
        self.records.append(Record(t, names))

    # REGISTER ACCESS

    def read_register(self, action, t):
        register = action.register
        if register == REG_ID:
            return id_value(self.release, self.sets), OKAY, ()
        if register == REG_CTRL:
            return self.shadow_shift, OKAY, ('shadow',)
        if register == REG_ADDR:
            return self.address, OKAY, ()
        if register == REG_ARM:
            return self.armed, OKAY, ('armed',)
        if register == REG_STATUS:
            return self.status(t), OKAY, tuple(STATUS_FIELDS)
        if REG_STAGE <= register <= REG_COMMIT:
            return self.stage[(register - REG_STAGE) >> 2], OKAY, ()
        return 0, SLVERR, ()

    @staticmethod
    def merge(old, data, wstrb):
        for byte in range(4):
            if wstrb >> byte & 1:
                old = (old & ~(0xFF << 8 * byte)) | (data & (0xFF << 8 * byte))
        return old & 0xFFFFFFFF

    def write_register(self, action, t, in_reset):
        register = action.register
        if register == REG_ADDR:
            if action.wstrb & 1:
                self.address = action.data & (self.address_words - 1)
            return OKAY
        if REG_STAGE <= register < REG_COMMIT:
            index = (register - REG_STAGE) >> 2
            self.stage[index] = self.merge(self.stage[index], action.data, action.wstrb)
            return OKAY
        if not action.is_request:
            return SLVERR

        if action.in_flight:
            if register == REG_COMMIT:
                cleared = any(t >= r.start + 2 for r in action.touched if r.core)
                shadow = 1 - (self.bank_at_reset if cleared else self.bank)
                if self.address is not None:
                    self.poisoned.add((shadow, self.address))
                self.address = None
                self.stage[7] = None
            return EITHER
        if in_reset:
            raise ScenarioError(f'request at {t} executes inside a core reset without being marked in flight')

        refused = bool(self.armed or self.in_window(t))
        if register == REG_COMMIT:
            # A refused commit leaves STAGE7 as it was, even though the write carried new data.
            if refused:
                return SLVERR
            if self.address is None or None in self.stage[:7]:
                raise ScenarioError(f'commit at {t} with unknown address or staging')
            if self.stage[7] is None and action.wstrb != 0xF:
                raise ScenarioError(f'commit at {t} merges into unknown staging')
            self.stage[7] = self.merge(self.stage[7] or 0, action.data, action.wstrb)
            word = sum(value << (32 * index) for index, value in enumerate(self.stage))
            target = 1 - self.bank
            self.banks[target][self.address] = word
            self.poisoned.discard((target, self.address))
            self.commits.append((target, self.address, action))
            self.address = (self.address + 1) % self.address_words
            return OKAY
        if register == REG_CTRL:
            if refused:
                return SLVERR
            self.shadow_shift = action.data & 7
            return OKAY
        if register == REG_ARM:
            self.armed = action.data & 1
            return OKAY
        # A strobe in the cycle of the clear wins over it, as in the bank control.
        event = self.last_strobe[1] if self.last_strobe[0] == t else None
        if action.data & 0x10 and event != 'overrun':
            self.overrun = 0
        if action.data & 0x20:
            self.ignored = int(event == 'ignored')
        return OKAY

    # RUN

    def run(self, lines, actions):
        count = len(lines)
        resets = resets_of(lines)
        core_resets = [r for r in resets if r.core]
        axi_resets = [r for r in resets if not r.core]
        schedule(actions, resets)
        self.clear_core()
        self.clear_axi()
        self.records = []
        self.reads = {}
        swaps, strobes = [], []
        results = {}
        trace = {}

        core_hold = set()
        for r in core_resets:
            core_hold.update(range(r.start + 2, r.end + 2))
        axi_clear = {r.start + 2 for r in axi_resets}
        core_clear = {r.start + 2 for r in core_resets}

        events = {}
        for index, action in enumerate(actions):
            if action.event >= count:
                raise ScenarioError(f'action {index} ({action.note}) runs past the end of the case')
            events.setdefault(action.event, []).append(index)

        for t in range(count):
            line = lines[t]
            in_reset = t in core_hold

            # resets
            if t in core_clear:
                self.bank_at_reset = self.bank
                self.clear_core()
                self.note(t, *STATUS_FIELDS, 'shadow')
                for n in [n for n in results if n + LATENCY >= t]:
                    del results[n]
            if t in axi_clear:
                self.clear_axi()

            # frame strobe
            rising = line.swap and t > 0 and not lines[t - 1].swap
            if line.swap and in_reset:
                raise ScenarioError(f'frame_swap high at {t} inside a core reset')
            if rising and not in_reset:
                strobes.append(t)
                if self.in_window(t):
                    self.overrun = 1
                    self.last_strobe = (t, 'overrun')
                    self.note(t, 'overrun')
                elif self.armed:
                    self.pending = t + SWAP_DELAY
                    self.last_strobe = (t, 'swap')
                    swaps.append(t)
                else:
                    self.ignored = count_ignored(self.ignored, self.release)
                    self.last_strobe = (t, 'ignored')
                    self.note(t, 'ignored')
            if self.pending == t:
                self.pending = None
                # The shadow shift is copied, not exchanged, so a later swap without a shift
                # write runs with the same shift again.
                self.bank ^= 1
                self.active_shift = self.shadow_shift
                self.loaded = 1
                self.armed = 0
                self.window = (t, t + WINDOW)
                self.note(t, 'armed', 'window', 'bank', 'loaded', 'shift')
                self.note(t + WINDOW, 'window')

            # bus actions
            for index in events.get(t, ()):
                action = actions[index]
                if action.op == 'read':
                    value, response, fields = self.read_register(action, t)
                    action.response, action.rdata, action.fields = response, value, fields
                else:
                    action.response = self.write_register(action, t, in_reset)
                    action.fields = ()

            # sample
            if line.pa_state >= self.sets:
                raise ScenarioError(f'PA state {line.pa_state} at {t} selects no set of {self.sets}')
            if in_reset:
                self.taps = []
                continue
            # Samples taken while loaded is 0 still fill the tap line, only din_valid low enters zeros.
            if line.valid:
                sample = (line.i, line.q, envelope(line.i, line.q))
            else:
                sample = (0, 0, 0)
            self.taps = [sample] + self.taps[:3]
            if not (line.valid and self.loaded):
                continue
            for r in core_resets:
                if r.end <= t < r.end + 8:
                    raise ScenarioError(f'valid sample at {t} too close to the core reset release')
            taps = self.taps + [(0, 0, 0)] * (4 - len(self.taps))
            x = vector(taps, self.active_shift)
            words = self.words_for(self.bank, line.pa_state, t)
            record = {} if t in self.trace_samples else None
            results[t] = network(words, x, record)
            if record is not None:
                record.update(bank=self.bank, shift=self.active_shift, set=line.pa_state)
                trace[t] = record

        self.reads = {key: [t for t in times if t in results] for key, times in self.reads.items()}
        self.verify(actions, strobes, swaps, core_resets, axi_resets)

        outputs, checks = [], []
        blind = set()
        for r in core_resets:
            blind.update(range(r.start, r.start + 3))
        for t in range(count):
            n = t - LATENCY
            if n in results:
                outputs.append((1,) + results[n])
            else:
                outputs.append((0, 0, 0))
            checks.append(0 if t in blind else 1)

        summary = {
            'cycles': count,
            'valid outputs': sum(o[0] for o in outputs),
            'swaps': len(swaps),
            'strobes': len(strobes),
            'actions': len(actions),
            'refused': sum(1 for a in actions if a.op == 'write' and a.response == SLVERR),
            'core resets': len(core_resets) - 1,
            'axi resets': len(axi_resets) - 1,
        }
        return Result(outputs, checks, summary, trace)

    def words_for(self, bank, set_index, t):
        words = []
        for p in range(8):
            address = 8 * set_index + p
            word = self.banks[bank][address]
            if word is None or (bank, address) in self.poisoned:
                raise ScenarioError(f'sample at {t} reads bank {bank} word {address}, which holds no known word')
            words.append(word)
        self.reads.setdefault((bank, set_index), []).append(t)
        return words

    # TIMING CHECKS

    def verify(self, actions, strobes, swaps, core_resets, axi_resets):
        for index, action in enumerate(actions):
            early, late = action.begin, action.deadline
            label = f'action {index} ({action.note or hex(action.addr)})'

            touched = [r for r in action.touched if r.core]
            if action.in_flight and not touched:
                raise ScenarioError(f'{label} is marked in flight but meets no core reset')
            if action.is_request and touched and not action.in_flight:
                raise ScenarioError(f'{label} may be in flight at a core reset')
            if any(not r.core for r in action.touched):
                raise ScenarioError(f'{label} may be in flight at an AXI reset')

            # The bench starts an action on its start line only when the one before has surely
            # ended, so the cycle of an exact request is known and a strobe may meet it.
            if action.exact:
                if (action.op != 'write' or action.register != REG_STATUS or action.mode or action.paired
                        or action.touched or late != early + WRITE_TIME):
                    raise ScenarioError(f'{label} at {early}..{late - WRITE_TIME} has no exact cycle')
            elif action.is_request and action.register in (REG_ARM, REG_STATUS):
                for t in strobes:
                    if early - 2 <= t <= late + 2:
                        raise ScenarioError(f'{label} at {early}..{late} races the strobe at {t}')
            if action.is_request and action.register in (REG_CTRL, REG_COMMIT):
                # Armed before the strobe and in the window after it refuse alike, so only the
                # closing edge of the window is uncertain.
                for e in swaps:
                    closing = e + SWAP_DELAY + WINDOW
                    if early <= closing + 3 and late >= closing - 3:
                        raise ScenarioError(f'{label} at {early}..{late} meets the end of the window of {e}')

            if action.op == 'read':
                if action.mask is None:
                    action.mask = 0xFFFFFFFF
                unstable = 0
                for record in self.records:
                    if early - 4 <= record.time <= late + 4:
                        for name in record.fields:
                            if name in action.fields:
                                unstable |= STATUS_FIELDS.get(name, 0x7) if action.register != REG_ARM else 1
                if unstable & action.mask:
                    raise ScenarioError(f'{label} at {early}..{late} reads bits {unstable:#x} that change meanwhile')
                if action.rdata is None:
                    raise ScenarioError(f'{label} reads an unknown value')
                action.rdata &= action.mask

        for bank, address, action in self.commits:
            for t in self.reads.get((bank, address // 8), ()):
                if action.begin <= t + LATENCY and action.deadline >= t - 2:
                    raise ScenarioError(f'commit to bank {bank} word {address} may land while the sample at {t} reads it')

        for t in strobes:
            for e in swaps:
                closing = e + SWAP_DELAY + WINDOW
                if closing - 3 <= t <= closing + 3:
                    raise ScenarioError(f'strobe at {t} meets the end of the window of {e}')
            for r in core_resets:
                if r.start - 4 <= t <= r.end + 6:
                    raise ScenarioError(f'strobe at {t} is too close to the core reset at {r.start}')

        for index, action in enumerate(actions):
            if action.expect is not None and action.response != action.expect:
                raise ScenarioError(f'action {index} ({action.note}) answers {action.response}, intended {action.expect}')
            if action.value is not None and (action.value & action.mask) != action.rdata:
                raise ScenarioError(f'action {index} ({action.note}) reads {action.rdata:#x}, intended {action.value:#x}')
