import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_model as m

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.environ.get('CASES_DIR', os.path.join(ROOT, 'tests', 'cases'))
REVISED = 'revision2'
SETS32 = 'sets32'
SETS32_REVISED = os.path.join(SETS32, 'revision')
MASK32 = 0xFFFFFFFF
FULL_SCALE = np.array([32767, -32767, -32768])


# TRAFFIC

def gaussian(rng, count, dbfs):
    sigma = 32768 * 10 ** (dbfs / 20) / np.sqrt(2)
    i = np.clip(np.round(rng.normal(0, sigma, count)), -32768, 32767).astype(int)
    q = np.clip(np.round(rng.normal(0, sigma, count)), -32768, 32767).astype(int)
    return i, q


def held_states(rng, count, sets, shortest=150, longest=400):
    states = np.empty(count, dtype=int)
    position = 0
    while position < count:
        length = int(rng.integers(shortest, longest + 1))
        states[position:position + length] = rng.choice(sets)
        position += length
    return states


def continuous(rng, count, dbfs, sets):
    i, q = gaussian(rng, count, dbfs)
    return np.ones(count, dtype=int), i, q, held_states(rng, count, sets)


def bursty(rng, count, dbfs, sets):
    valid = np.zeros(count, dtype=int)
    position = 0
    while position < count:
        burst = int(rng.geometric(1 / 24))
        valid[position:position + burst] = 1
        position += burst + int(rng.geometric(1 / 3)) - 1
    i, q = gaussian(rng, count, dbfs)
    # Invalid slots carry live-looking data, which must not reach the tap line.
    junk = rng.integers(-32768, 32768, (2, count))
    i = np.where(valid == 1, i, junk[0])
    q = np.where(valid == 1, q, junk[1])
    return valid, i, q, rng.choice(sets, count)


def bursty_mostly(rng, count, dbfs, sets):
    valid = (rng.random(count) >= 0.05).astype(int)
    i, q = gaussian(rng, count, dbfs)
    return valid, i, q, rng.choice(sets, count)


def extreme_inputs(rng, count, sets, bubbles=0.08):
    i = rng.choice(FULL_SCALE, count)
    q = rng.choice(FULL_SCALE, count)
    kind = rng.random(count)
    uniform = rng.integers(-32768, 32768, (2, count))
    small = rng.integers(-300, 301, (2, count))
    i = np.where((kind >= 0.6) & (kind < 0.8), uniform[0], i)
    q = np.where((kind >= 0.6) & (kind < 0.8), uniform[1], q)
    i = np.where((kind >= 0.8) & (kind < 0.85), 0, i)
    q = np.where((kind >= 0.85) & (kind < 0.9), 0, q)
    i = np.where(kind >= 0.9, small[0], i)
    q = np.where(kind >= 0.9, small[1], q)
    valid = (rng.random(count) >= bubbles).astype(int)
    return valid, i, q, rng.choice(sets, count)


def constant(count, i, q, state):
    return (np.ones(count, dtype=int), np.full(count, i), np.full(count, q), np.full(count, state))


def feature_rows(i, q, shift):
    rows, taps = [], []
    for value_i, value_q in zip(i.tolist(), q.tolist()):
        taps = [(value_i, value_q, m.envelope(value_i, value_q))] + taps[:3]
        rows.append(m.vector(taps + [(0, 0, 0)] * (4 - len(taps)), shift))
    return np.array(rows, dtype=np.int64)


# WEIGHT SETS

def rshift_array(values, shift):
    values = np.asarray(values, dtype=np.int64)
    return values if shift == 0 else (values + (1 << (shift - 1))) >> shift


def quantize(matrix):
    exponent = int(np.floor(np.log2(np.max(np.abs(matrix))))) - 6
    return np.clip(np.round(matrix / 2.0 ** exponent), -128, 127).astype(np.int64), exponent


def to_int16(values):
    return np.clip(np.round(values), -32768, 32767).astype(np.int64)


def layer_shift(acc, percentile=99.5):
    top = max(float(np.percentile(acc, percentile)), 1.0)
    shift = 0
    while shift < 15 and rshift_array(int(top), shift) > 127:
        shift += 1
    return shift


def outputs_of(rows, weight_set):
    w1, w2, w3 = np.array(weight_set.w1), np.array(weight_set.w2), np.array(weight_set.w3)
    h1 = np.clip(rshift_array(rows @ w1.T + np.array(weight_set.b1), weight_set.sh1), 0, 127)
    h2 = np.clip(rshift_array(h1 @ w2.T + np.array(weight_set.b2), weight_set.sh2), 0, 127)
    skip = rows @ np.array(weight_set.skip).T
    layer3 = h2 @ w3.T
    skip_shift, layer3_shift = (0, weight_set.align) if weight_set.align_sel else (weight_set.align, 0)
    a3 = np.array(weight_set.b3) + (skip << skip_shift) + (layer3 << layer3_shift)
    return np.clip(rshift_array(a3, weight_set.sh3), -32768, 32767)


def trained_set(rng, shift, rows):
    """Quantized network with power-of-two steps, shifts derived from the activation range."""
    x_exponent = -7 - shift

    w1_real = rng.normal(0, 0.35, (8, 12))
    w1_real[:, 2::3] *= 0.5
    w1, e1 = quantize(w1_real)
    a1_exponent = e1 + x_exponent
    b1 = to_int16(rng.normal(0.15, 0.1, 8) / 2.0 ** a1_exponent)
    acc1 = rows @ w1.T + b1
    sh1 = layer_shift(acc1)
    h1 = np.clip(rshift_array(acc1, sh1), 0, 127)

    w2, e2 = quantize(rng.normal(0, 0.4, (6, 8)))
    a2_exponent = e2 + a1_exponent + sh1
    b2 = to_int16(rng.normal(0.1, 0.1, 6) / 2.0 ** a2_exponent)
    acc2 = h1 @ w2.T + b2
    sh2 = layer_shift(acc2)
    h2_exponent = a2_exponent + sh2

    skip_real = rng.normal(0, 0.02, (2, 12))
    skip_real[0, 0] = 1 + rng.normal(0, 0.04)
    skip_real[1, 1] = 1 + rng.normal(0, 0.04)
    skip_real *= rng.uniform(0.6, 1.0)
    skip, es = quantize(skip_real)
    skip_exponent = es + x_exponent

    w3_real = rng.normal(0, 0.08, (2, 6))
    _, e3 = quantize(w3_real)
    layer3_exponent = e3 + h2_exponent
    wanted = min(max(layer3_exponent, skip_exponent - 5), skip_exponent + 5)
    w3, e3 = quantize(w3_real * 2.0 ** (wanted - layer3_exponent))
    layer3_exponent = e3 + h2_exponent

    align_sel = int(layer3_exponent > skip_exponent)
    align = abs(layer3_exponent - skip_exponent)
    finer = min(layer3_exponent, skip_exponent)
    b3 = to_int16(rng.normal(0, 0.004, 2) / 2.0 ** finer)
    weight_set = m.WeightSet(
        w1=w1.tolist(), b1=b1.tolist(), w2=w2.tolist(), b2=b2.tolist(), w3=w3.tolist(),
        skip=skip.tolist(), b3=b3.tolist(), sh1=sh1, sh2=sh2, sh3=int(np.clip(-15 - finer, 0, 15)),
        align=align, align_sel=align_sel,
        spare_lanes=rng.integers(-128, 128, 12).tolist(), spare_fields=rng.integers(-32768, 32768, 15).tolist())
    while weight_set.sh3 < 15 and np.mean(np.abs(outputs_of(rows, weight_set)) >= 32767) > 0.002:
        weight_set.sh3 += 1
    return weight_set


def extreme_bytes(rng, count, spread=1.0):
    pool = np.array([127, -128, -127, 126, 64, -64, 1, -1])
    values = np.where(rng.random(count) < 0.4, rng.choice(pool, count), rng.integers(-128, 128, count))
    return np.clip(np.round(values * spread), -128, 127).astype(int)


def set_from_lanes(lanes, fields, control):
    """WeightSet whose words carry exactly the given lane images and field values."""
    w1 = [lanes[j // 2][12 * (j % 2):12 * (j % 2) + 12] for j in range(8)]
    w2 = [lanes[5][4 * j:4 * j + 4] + lanes[7][4 * j:4 * j + 4] for j in range(6)]
    weight_set = m.WeightSet(
        w1=w1, b1=[fields[j // 2][j % 2] for j in range(8)],
        w2=w2, b2=[fields[5][0], fields[5][1], fields[5][2], fields[5][3], fields[0][3], fields[1][2]],
        w3=[lanes[4][0:6], lanes[4][12:18]], skip=[lanes[6][0:12], lanes[6][12:24]],
        b3=[fields[6][0], fields[6][1]], **control,
        spare_lanes=lanes[4][6:12] + lanes[4][18:24],
        spare_fields=[fields[1][3], fields[2][2], fields[2][3], fields[3][2], fields[3][3]] + fields[4]
        + [fields[6][2], fields[6][3]] + fields[7])
    words = weight_set.words()
    for p in range(8):
        assert [m.lane(words[p], l) for l in range(24)] == lanes[p]
    return weight_set


def directed_set(rng, biases, control, skip_spread=1.0, layer3_spread=1.0):
    """Extreme-heavy lanes that keep most staging registers from one word to the next."""
    image = extreme_bytes(rng, 24).tolist()
    lanes = []
    for p in range(8):
        if p == 4:
            fresh, spread = list(range(0, 6)) + list(range(12, 18)), layer3_spread
        elif p == 6 and skip_spread != 1.0:
            fresh, spread = list(range(24)), skip_spread
        elif p == 6:
            fresh, spread = list(range(0, 4)) + list(range(12, 16)), 1.0
        else:
            fresh, spread = list(range(4 * (p % 6), 4 * (p % 6) + 4)), 1.0
        image = list(image)
        for index, value in zip(fresh, extreme_bytes(rng, len(fresh), spread).tolist()):
            image[index] = value
        lanes.append(image)

    junk = rng.integers(-32768, 32768, 15).tolist()
    b = list(biases)
    fields = [
        [b[0], b[1], None, b[12]],                  # control field comes from the set
        [b[2], b[3], b[13], junk[0]],
        [b[4], b[5], junk[1], junk[2]],
        [b[6], b[7], junk[3], junk[4]],
        junk[5:9],
        [b[8], b[9], b[10], b[11]],
        [b[14], b[15], junk[9], junk[10]],
        junk[11:15],
    ]
    return set_from_lanes(lanes, fields, control)


def distinct_biases(rng, sets):
    """16 distinct non-zero biases per set, none repeated across sets."""
    forced = [32767, -32768, 1, -1]
    pool = np.setdiff1d(np.arange(-32768, 32768), forced + [0])
    values = np.concatenate([rng.choice(pool, 16 * sets - len(forced), replace=False), forced])
    rng.shuffle(values)
    return values.reshape(sets, 16).tolist()


def status(armed=0, window=0, bank=0, loaded=0, overrun=0, ignored=0, shift=0):
    return armed | window << 1 | bank << 2 | loaded << 3 | overrun << 4 | ignored << 8 | shift << 16


def ignored_after(strobes, release, count=0):
    for _ in range(strobes):
        count = m.count_ignored(count, release)
    return count


def even(t):
    return t + (t & 1)


def odd(t):
    return t | 1


# CASE BUILDER

class Case:
    address_words = None     # ADDR modulus of the model, the bank size unless set

    def __init__(self, name, seed, purpose, release=m.RELEASED, sets=m.SETS):
        self.name = name
        self.purpose = purpose
        self.release = release
        self.sets = sets
        self.id = m.id_value(release, sets)
        self.rng = np.random.default_rng(seed)
        self.lines = [m.Line(rst_n=0, axi_rst_n=0) for _ in range(8)]
        self.resets = [m.Reset(True, 0, 8), m.Reset(False, 0, 8)]
        self.actions = []
        self.staging = [0] * 8
        self.strobes = []
        self.next_start = 0

    def grow(self, count):
        self.lines.extend(m.Line() for _ in range(count - len(self.lines)))

    @property
    def done(self):
        return max([a.deadline for a in self.actions] + [16])

    def quiet(self, gap=8):
        return max([self.done] + [t + gap for t in self.strobes])

    # BUS ACTIONS

    def add(self, action):
        if self.next_start:
            action.start = max(action.start, self.next_start)
            self.next_start = 0
        self.actions.append(action)
        m.schedule(self.actions, sorted(self.resets, key=lambda r: r.start))
        return action.deadline

    def write(self, addr, data, start=0, **options):
        return self.add(m.Action('write', addr, data & MASK32, start=start, **options))

    def read(self, addr, start=0, **options):
        return self.add(m.Action('read', addr, start=start, **options))

    def write_with_read(self, addr, data, read_addr, value=None, note=''):
        self.add(m.Action('write', addr, data, paired=True, expect=m.OKAY, note=note))
        return self.read(read_addr, value=value, note=note)

    def mode(self, mixed):
        if not mixed:
            return 0
        return int(self.rng.choice([0, 0, 1, 2]))

    def stage(self, word, mixed=False):
        for index in range(7):
            value = (word >> 32 * index) & MASK32
            if value != self.staging[index]:
                self.write(m.REG_STAGE + 4 * index, value, mode=self.mode(mixed))
                self.staging[index] = value

    def commit(self, word, expect=m.OKAY, start=0, mixed=False, **options):
        value = word >> 224
        deadline = self.write(m.REG_COMMIT, value, start=start, expect=expect, mode=self.mode(mixed), **options)
        if expect == m.OKAY:
            self.staging[7] = value
        return deadline

    def load(self, words, address=None, start=0, mixed=False):
        self.next_start = start
        if address is not None:
            self.write(m.REG_ADDR, address, note='load address')
        for word in words:
            self.stage(word, mixed)
            self.commit(word, mixed=mixed, note='load')
        return self.done

    # PORTS

    def strobe(self, t, width=1):
        self.grow(t + width + 1)
        assert not self.lines[t - 1].swap and not self.lines[t + width].swap
        for k in range(width):
            self.lines[t + k].swap = 1
        self.strobes.append(t)
        return t

    def swap(self, shift, start=0, parity=None, width=1):
        self.write(m.REG_CTRL, shift, start=start, expect=m.OKAY, note='shift')
        ready = self.write(m.REG_ARM, 1, expect=m.OKAY, note='arm')
        t = ready + 4
        if parity is not None and t % 2 != parity:
            t += 1
        return self.strobe(t, width)

    def strobe_train(self, count, start=0):
        t = max(start, self.quiet(), self.done + 8)
        for k in range(count):
            self.strobe(t + 2 * k)

    def clear_count(self, offset, note):
        """Clear the ignored count with a strobe the given number of cycles after the clear."""
        start = even(max(self.quiet(), self.done + 8))
        self.write(m.REG_STATUS, 0x20, start=start, exact=True, expect=m.OKAY, note=note)
        return self.strobe(self.actions[-1].event + offset)

    def core_reset(self, t, length):
        self.grow(t + length + 1)
        for k in range(length):
            self.lines[t + k].rst_n = 0
        self.resets.append(m.Reset(True, t, t + length))
        return t + length

    def axi_reset(self, t, length):
        self.grow(t + length + 1)
        for k in range(length):
            self.lines[t + k].axi_rst_n = 0
        self.resets.append(m.Reset(False, t, t + length))
        self.staging = [0] * 8
        return t + length

    def traffic(self, start, samples):
        valid, i, q, states = samples
        self.grow(start + len(valid))
        for k in range(len(valid)):
            line = self.lines[start + k]
            line.valid, line.i, line.q, line.pa_state = int(valid[k]), int(i[k]), int(q[k]), int(states[k])

    # MODEL RUN AND FILES

    def finish(self, length, trace=False):
        self.grow(max(length, self.done + 8))
        count = len(self.lines)
        traced = range(count) if trace else ()
        engine = m.Engine(trace_samples=traced, release=self.release, sets=self.sets,
                          address_words=self.address_words)
        self.result = engine.run(self.lines, self.actions)
        return self

    @property
    def words(self):
        return 8 * self.sets

    def write_files(self, folder):
        base = os.path.join(folder, self.name)
        with open(base + '.len.hex', 'w') as out:
            out.write(f'{len(self.lines):08x}\n')
        digits = 10 if self.sets == m.SETS else 11
        with open(base + '.stim.hex', 'w') as out:
            out.writelines(f'{line.pack():0{digits}x}\n' for line in self.lines)
        with open(base + '.expect.hex', 'w') as out:
            for check, (valid, yi, yq) in zip(self.result.checks, self.result.outputs):
                value = check << 40 | valid << 32 | (yi & 0xFFFF) << 16 | yq & 0xFFFF
                out.write(f'{value:012x}\n')
        self.write_actions(folder)

    def write_actions(self, folder):
        with open(os.path.join(folder, self.name + '.axi.hex'), 'w') as out:
            out.writelines(f'{action.pack():048x}\n' for action in self.actions)
            out.write('0' * 48 + '\n')

    def revised(self, build, release='2.1', sets=m.SETS, reads=None):
        """The same case under a later rule, which changes register reads alone. With reads given,
        only the reads of those registers may differ."""
        later = build(release, sets)
        assert [line.pack() for line in later.lines] == [line.pack() for line in self.lines]
        assert (later.result.outputs, later.result.checks) == (self.result.outputs, self.result.checks)
        assert [(a.op, a.addr, a.begin, a.deadline) for a in later.actions] == \
            [(a.op, a.addr, a.begin, a.deadline) for a in self.actions]
        if reads is not None:
            for old, new in zip(self.actions, later.actions):
                assert old.pack() == new.pack() or (new.op == 'read' and new.register in reads), new.note
        return later


def words_of(sets):
    return [word for weight_set in sets for word in weight_set.words()]


def edit_word(rng, word):
    lane0 = int(rng.integers(-128, 128))
    bias = int(rng.integers(-32768, 32768))
    word &= ~0xFF & ~(0xFFFF << 192)
    return word | (lane0 & 0xFF) | (bias & 0xFFFF) << 192


# SCENARIOS

def workload(release=m.RELEASED, bank_sets=m.SETS):
    case = Case('workload', 101,
                'throughput and the 30-cycle latency on back-to-back samples, all 64 words, set changes',
                release, bank_sets)
    rng = case.rng
    rows = feature_rows(*gaussian(rng, 1500, -12), 0)
    sets = [trained_set(rng, 0, rows) for _ in range(8)]

    case.read(m.REG_ID, start=16, value=case.id, note='id')
    case.load(words_of(sets), 0)
    case.read(m.REG_ADDR, value=64 % case.words, note='address after 64 words')
    e = case.swap(0)

    count = 2200
    case.traffic(e + m.SWAP_DELAY, continuous(rng, count, -12, list(range(8))))
    case.read(m.REG_STATUS, start=e + 40, value=status(bank=1, loaded=1), note='status after swap')
    return case.finish(e + m.SWAP_DELAY + count + m.LATENCY + 8)


def bubbles(release=m.RELEASED, bank_sets=m.SETS):
    case = Case('bubbles', 202,
                'invalid slots enter the taps as zero, set change on every sample, mixed AW/W order',
                release, bank_sets)
    rng = case.rng
    sets = [0, 3, 5, 6]
    rows = feature_rows(*gaussian(rng, 1500, -18), 1)
    image = {k: trained_set(rng, 1, rows) for k in sets}
    # Each set gets its own layer-2 shift, so a sample whose layer-2 requantize took
    # the shift of the sample after it in the same partition shows in the outputs.
    for offset, k in zip((0, 1, 2, -1), sets):
        image[k].sh2 = int(np.clip(image[k].sh2 + offset, 0, 15))

    case.read(m.REG_ID, start=16, value=case.id, note='id')
    for k in sets:
        case.load(image[k].words(), 8 * k, mixed=True)
    case.read(m.REG_ADDR, value=56, note='address after set 6')
    e = case.swap(1, parity=1)

    end = e + 3000
    case.traffic(20, bursty(rng, end - 20, -18, sets))
    return case.finish(end + m.LATENCY + 8)


def swaps(release=m.RELEASED, bank_sets=m.SETS):
    case = Case('swaps', 303,
                'swap on the exact sample at both parities, refusals, overrun, ignored count and its '
                'wrap, wide strobe, address and STAGE7 after refusal, commit across a swap, arm in the '
                'window', release, bank_sets)
    rng = case.rng
    sets = [2, 5]
    rows = feature_rows(*gaussian(rng, 1500, -24), 2)
    a = {k: trained_set(rng, 2, rows).words() for k in sets}
    b = {k: trained_set(rng, 2, rows).words() for k in sets}

    # image A, ignored strobes meanwhile
    case.read(m.REG_ID, start=16, value=case.id, note='id')
    first = case.done
    case.load(a[2], 16)
    case.load(a[5], 40)
    t = even(first + 60)
    case.strobe(t)
    case.strobe(t + 151)
    case.strobe(t + 300, width=2)
    case.read(m.REG_STATUS, start=case.quiet(), value=status(ignored=3), note='three ignored strobes')

    # swap to A, even overrun
    e1 = case.swap(2, parity=0)
    case.strobe(e1 + 12)
    case.read(m.REG_STATUS, start=e1 + 44, value=status(bank=1, loaded=1, overrun=1, ignored=3, shift=2),
              note='overrun and count')
    case.write(m.REG_STATUS, 0x30, expect=m.OKAY, note='clear overrun and count')
    case.read(m.REG_STATUS, value=status(bank=1, loaded=1, shift=2), note='cleared')

    # image B, refusals while armed
    case.load(b[2], 16)
    case.load(b[5][:5], 40)
    case.write(m.REG_ARM, 1, expect=m.OKAY, note='arm mid-load')
    case.stage(b[5][5])
    assert b[5][5] >> 224 != b[5][4] >> 224
    case.commit(b[5][5], expect=m.SLVERR, note='commit while armed')
    case.read(m.REG_ADDR, value=45, note='address kept after refusal')
    case.read(m.REG_COMMIT, value=b[5][4] >> 224, note='STAGE7 kept after refusal')
    case.write(m.REG_CTRL, 6, expect=m.SLVERR, note='shift write while armed')
    case.read(m.REG_CTRL, value=2, note='shadow shift kept')
    case.write_with_read(m.REG_ARM, 0, m.REG_ARM, value=1, note='disarm with a read in the same cycle')
    case.read(m.REG_ARM, value=0, note='disarmed')
    case.commit(b[5][5], note='retried commit')
    case.read(m.REG_ADDR, value=46, note='address after retry')
    case.load(b[5][6:])

    # wide strobe across a commit
    edited = edit_word(rng, a[2][1])
    case.write(m.REG_CTRL, 3, expect=m.OKAY, note='shift')
    case.write(m.REG_ARM, 1, expect=m.OKAY, note='arm')
    case.write(m.REG_ADDR, 17, note='address of the edited word')
    case.stage(edited)
    sent = case.done
    case.commit(edited, expect=m.SLVERR, start=sent, note='commit across the swap')
    e2 = case.strobe(odd(sent + 5), width=2)
    case.commit(edited, start=e2 + 40, note='commit after the window')
    case.read(m.REG_ADDR, value=18, note='address after the edited word')
    case.read(m.REG_STATUS, value=status(bank=0, loaded=1, shift=3), note='wide strobe, no overrun')

    # refusal in the window, odd overrun
    edited = edit_word(rng, b[2][2])
    case.stage(edited)
    e3 = case.swap(1, start=case.quiet(), parity=0)
    case.commit(edited, expect=m.SLVERR, start=e3 + 4, note='commit in the window')
    case.strobe(e3 + 13)
    case.commit(edited, start=e3 + 40, note='commit after the window')
    case.read(m.REG_ADDR, value=19, note='address after the edited word')
    case.read(m.REG_STATUS, value=status(bank=1, loaded=1, overrun=1, shift=1), note='odd overrun')
    case.write(m.REG_STATUS, 0x10, expect=m.OKAY, note='clear overrun')

    # arm inside the window
    e4 = case.swap(2, start=case.quiet(), parity=1)
    case.write(m.REG_ARM, 1, start=e4 + 4, expect=m.OKAY, note='arm in the window')
    case.strobe(e4 + 28)
    case.read(m.REG_STATUS, start=e4 + 44, value=status(armed=1, bank=0, loaded=1, overrun=1, shift=2),
              note='armed overrun')
    e5 = case.strobe(case.done + 6)
    case.write(m.REG_CTRL, 7, start=e5 + 4, expect=m.SLVERR, note='shift write in the window')
    case.read(m.REG_CTRL, start=e5 + 40, value=2, note='shadow shift kept through two swaps')
    case.read(m.REG_STATUS, value=status(bank=1, loaded=1, overrun=1, shift=2), note='swap on the kept shift')
    case.write(m.REG_STATUS, 0x10, expect=m.OKAY, note='clear overrun')

    # ignored count wrap
    t = case.done + 8
    for k in range(258):
        case.strobe(t + 2 * k)
    count = ignored_after(258, release)
    case.read(m.REG_STATUS, start=case.quiet(), value=status(bank=1, loaded=1, ignored=count, shift=2),
              note='count wrapped')
    case.write(m.REG_STATUS, 0x20, expect=m.OKAY, note='clear count')
    case.read(m.REG_STATUS, value=status(bank=1, loaded=1, shift=2), note='count cleared')

    end = case.done + 200
    case.traffic(20, bursty_mostly(rng, end - 20, -24, sets))
    return case.finish(end + m.LATENCY + 8)


def shift_swap(release=m.RELEASED, bank_sets=m.SETS):
    case = Case('shift_swap', 404,
                'all four taps scaled with the newest shift at every swap (2 to 1, then 1 to 7 and '
                'others)', release, bank_sets)
    rng = case.rng
    rows = feature_rows(*gaussian(rng, 1500, -24), 2)
    words = trained_set(rng, 2, rows).words()

    case.read(m.REG_ID, start=16, value=case.id, note='id')
    case.load(words, 48)
    edges = [case.swap(2, parity=0)]
    case.load(words, 48, start=edges[-1] + 40)
    edges.append(case.swap(1, parity=1))
    shifts = [2, 1, 7, 0, 5, 3, 6, 4, 1, 2]
    for shift in shifts[2:]:
        edges.append(case.swap(shift, start=edges[-1] + 110))
    end = edges[-1] + 300

    # constant, then random input
    case.traffic(20, constant(edges[1] + 100 - 20, 4096, 0, 6))
    starts = [edges[1] + 100] + [t + 12 for t in edges[2:]]
    stops = [t - 12 for t in edges[2:]] + [end]
    for k, (start, stop) in enumerate(zip(starts, stops)):
        shift = shifts[k + 1]
        i, q = gaussian(rng, stop - start, -12 - 6 * shift)
        case.traffic(start, (np.ones(stop - start, dtype=int), i, q, np.full(stop - start, 6)))
    for k, edge in enumerate(edges[2:], 2):
        level = int(rng.integers(-32768, 32768)) >> shifts[k - 1]
        case.traffic(edge - 12, constant(24, level, -level // 2, 6))
    return case.finish(end + m.LATENCY + 8)


def core_reset(release=m.RELEASED, bank_sets=m.SETS):
    case = Case('core_reset', 505,
                'core reset in traffic and after 5 and 6 words, bank 0 after reset, dout_valid low until '
                'the next swap, requests cut by the reset, first cycle after release', release, bank_sets)
    rng = case.rng
    sets = [0, 1]
    rows = feature_rows(*gaussian(rng, 1500, -15), 1)
    image = {name: [trained_set(rng, 1, rows).words() for _ in sets] for name in 'ABCDE'}

    case.read(m.REG_ID, start=16, value=case.id, note='id')
    case.load(image['A'][0] + image['A'][1], 0)
    e1 = case.swap(1, parity=0)

    # reset in traffic, odd cycle
    r1 = odd(e1 + 300)
    q1 = case.core_reset(r1, 10)
    case.write(m.REG_CTRL, 5, start=r1 - 4, expect=m.EITHER, in_flight=True, note='shift write cut by reset')
    case.read(m.REG_STATUS, start=q1, value=0, note='first cycle after core reset')
    case.read(m.REG_CTRL, value=0, note='shadow shift cleared')
    case.read(m.REG_ADDR, value=16, note='address kept')
    case.write(m.REG_ARM, 1, expect=m.OKAY, note='arm without reload')
    e2 = case.strobe(case.done + 4)

    # reset after five words, even cycle
    case.load(image['B'][0][:5], 0, start=e2 + 40)
    r2 = even(case.done + 4)
    q2 = case.core_reset(r2, 12)
    case.read(m.REG_ADDR, start=q2, value=5, note='first cycle after core reset, address kept')
    case.read(m.REG_STAGE, value=image['B'][0][4] & MASK32, note='staging kept')
    case.read(m.REG_STATUS, value=0, note='bank 0 after core reset')
    case.load(image['C'][1], 8)
    e3 = case.swap(3, parity=1)

    # reset after six words, odd cycle
    case.load(image['D'][0][:6], 0, start=e3 + 40)
    case.stage(image['D'][0][6])
    sent = case.done
    r3 = odd(sent + 6)
    q3 = case.core_reset(r3, 9)
    case.commit(image['D'][0][6], start=sent, expect=m.EITHER, in_flight=True, note='commit cut by reset')
    case.write(m.REG_ADDR, 0, start=q3, note='first cycle after core reset')
    case.load(image['E'][0] + image['E'][1])
    e4 = case.swap(6, parity=1)

    end = e4 + 400
    case.traffic(20, bursty_mostly(rng, end - 20, -15, sets))
    for release in (q1, q2, q3):
        case.lines[release].valid = 1
    return case.finish(end + m.LATENCY + 8)


def axi_reset(release=m.RELEASED, bank_sets=m.SETS):
    case = Case('axi_reset', 606,
                'AXI reset after 3 and 4 words and while armed, samples and core state kept, first cycle '
                'after release', release, bank_sets)
    rng = case.rng
    sets = [0, 1]
    rows = feature_rows(*gaussian(rng, 1500, -18), 2)
    image = {name: [trained_set(rng, 2, rows).words() for _ in sets] for name in 'ABCD'}

    case.read(m.REG_ID, start=16, value=case.id, note='id')
    case.load(image['A'][0] + image['A'][1], 0)
    e1 = case.swap(2, parity=0)
    case.load(image['B'][0] + image['B'][1], 0, start=e1 + 40)
    e2 = case.swap(4, parity=1)

    # reset after three words, odd cycle
    case.load(image['C'][1][:3], 8, start=e2 + 40)
    r1 = odd(case.done + 4)
    q1 = case.axi_reset(r1, 9)
    case.strobe(r1 + 4)
    case.read(m.REG_ADDR, start=q1, value=0, note='first cycle after AXI reset')
    case.read(m.REG_STAGE, value=0, note='staging cleared')
    case.read(m.REG_STATUS, start=case.quiet(), value=status(bank=0, loaded=1, ignored=1, shift=4),
              note='core side kept')
    case.load(image['C'][1], 8)
    e3 = case.swap(5, parity=0)

    # reset after four words, even cycle
    case.load(image['D'][1][:4], 8, start=e3 + 40)
    r2 = even(case.done + 4)
    q2 = case.axi_reset(r2, 8)
    case.read(m.REG_ADDR, start=q2, value=0, note='first cycle after AXI reset')
    case.load(image['D'][1], 8)
    case.write(m.REG_CTRL, 1, expect=m.OKAY, note='shift')
    case.write(m.REG_ARM, 1, expect=m.OKAY, note='arm')

    # reset while armed, odd cycle
    r3 = odd(case.done + 4)
    q3 = case.axi_reset(r3, 7)
    case.read(m.REG_ARM, start=q3, value=1, note='first cycle after AXI reset, still armed')
    e4 = case.strobe(case.done + 6)
    case.read(m.REG_STATUS, start=e4 + 40, value=status(bank=0, loaded=1, ignored=1, shift=1),
              note='after the swap')

    end = e4 + 400
    case.traffic(20, bursty_mostly(rng, end - 20, -18, sets))
    return case.finish(end + m.LATENCY + 8)


def alternate_swaps(case, first_bank, second_bank, sets, hold):
    """Swap 16 times so that each bank runs with every input shift."""
    rng = case.rng
    case.load(words_of(first_bank), 0)
    shifts = [rng.permutation(8).tolist(), rng.permutation(8).tolist()]
    edges = [case.swap(shifts[0][0])]
    case.load(words_of(second_bank), 0, start=edges[-1] + 40)
    edges.append(case.swap(shifts[1][0]))
    for k in range(1, 8):
        for bank in (0, 1):
            edges.append(case.swap(shifts[bank][k], start=edges[-1] + hold, parity=len(edges) % 2))
    end = edges[-1] + hold + 100
    case.traffic(20, extreme_inputs(rng, end - 20, sets))
    return end


def extremes(release=m.RELEASED, bank_sets=m.SETS):
    case = Case('extremes', 707,
                'output saturation, hidden clipping, every sh1/sh2/sh3 value, every input shift on both '
                'banks, distinct biases, ignored lanes and fields', release, bank_sets)
    rng = case.rng
    biases = distinct_biases(rng, 16)
    order = [rng.permutation(16).tolist() for _ in range(3)]
    sets = []
    for k in range(16):
        control = dict(sh1=order[0][k], sh2=order[1][k], sh3=order[2][k], align=k % 6, align_sel=(k // 6) % 2)
        sets.append(directed_set(rng, biases[k], control))

    case.read(m.REG_ID, start=16, value=case.id, note='id')
    end = alternate_swaps(case, sets[:8], sets[8:], list(range(8)), 100)
    case.finish(end + m.LATENCY + 8, trace=True)

    seen = coverage(case, {1: sets[:8], 0: sets[8:]})
    assert seen['sh1'] == seen['sh2'] == seen['sh3'] == set(range(16))
    assert seen['align'] == {(sel, amount) for sel in (0, 1) for amount in range(6)}
    assert seen['input shift', 0] == seen['input shift', 1] == set(range(8))
    assert seen['y'] == {32767, -32768} and seen['h1'] == seen['h2'] == {0, 127}
    assert seen['full scale'] == {(i, q) for i in FULL_SCALE.tolist() for q in FULL_SCALE.tolist()}
    return case


def coverage(case, loaded):
    seen = {name: set() for name in ('sh1', 'sh2', 'sh3', 'align', 'y', 'h1', 'h2', 'full scale')}
    for bank in (0, 1):
        seen['input shift', bank] = set()
    for n, record in case.result.trace.items():
        weight_set = loaded[record['bank']][record['set']]
        seen['input shift', record['bank']].add(record['shift'])
        seen['sh1'].add(weight_set.sh1)
        seen['sh2'].add(weight_set.sh2)
        seen['sh3'].add(weight_set.sh3)
        seen['align'].add((weight_set.align_sel, weight_set.align))
        seen['y'].update(v for v in record['y'] if v in (32767, -32768))
        seen['h1'].update(v for v in record['h1'] if v in (0, 127))
        seen['h2'].update(v for v in record['h2'] if v in (0, 127))
        seen['full scale'].add((case.lines[n].i, case.lines[n].q))
    seen['full scale'] &= {(i, q) for i in FULL_SCALE.tolist() for q in FULL_SCALE.tolist()}
    return seen


def align(release=m.RELEASED, bank_sets=m.SETS):
    case = Case('align', 808,
                'alignment 0 to 5 towards either sum, distinct biases, every input shift on both banks',
                release, bank_sets)
    rng = case.rng
    combos = [(0, 0), (1, 1), (0, 2), (1, 3), (0, 4), (1, 5), (1, 0), (0, 1), (1, 2), (0, 3), (1, 4), (0, 5)]
    biases = distinct_biases(rng, len(combos))
    samples = extreme_inputs(rng, 1200, [0])
    rows = np.concatenate([feature_rows(samples[1][k::4], samples[2][k::4], 2 * k) for k in range(4)])

    # the shifted sum gets weights smaller by the alignment so that both sums weigh alike
    sets = []
    for k, (align_sel, amount) in enumerate(combos):
        spread = 2.0 ** -amount
        control = dict(sh1=0, sh2=0, sh3=0, align=amount, align_sel=align_sel)
        weight_set = directed_set(rng, biases[k], control, skip_spread=1.0 if align_sel else spread,
                                  layer3_spread=spread if align_sel else 1.0)
        calibrate(weight_set, rows)
        sets.append(weight_set)

    case.read(m.REG_ID, start=16, value=case.id, note='id')
    end = alternate_swaps(case, sets[:6], sets[6:], list(range(6)), 120)
    case.finish(end + m.LATENCY + 8, trace=True)

    seen = coverage(case, {1: sets[:6], 0: sets[6:]})
    assert seen['align'] == {(sel, amount) for sel in (0, 1) for amount in range(6)}
    assert seen['input shift', 0] == seen['input shift', 1] == set(range(8))
    return case


def calibrate(weight_set, rows):
    acc1 = rows @ np.array(weight_set.w1).T + np.array(weight_set.b1)
    weight_set.sh1 = layer_shift(acc1, 90)
    h1 = np.clip(rshift_array(acc1, weight_set.sh1), 0, 127)
    acc2 = h1 @ np.array(weight_set.w2).T + np.array(weight_set.b2)
    weight_set.sh2 = layer_shift(acc2, 90)
    weight_set.sh3 = 0
    while weight_set.sh3 < 15 and np.mean(np.abs(outputs_of(rows, weight_set)) >= 32767) > 0.02:
        weight_set.sh3 += 1


def ignored_count(release='2.1', bank_sets=m.SETS):
    case = Case('ignored_count', 909,
                'count held at 255 over 305 ignored strobes and more, clear at 255 with a strobe in its cycle '
                'and alone, clear with a strobe one cycle before, core reset in mid-count, ID of revision 2',
                release, bank_sets)
    rng = case.rng
    rows = feature_rows(*gaussian(rng, 1500, -18), 1)
    words = trained_set(rng, 1, rows).words()

    case.read(m.REG_ID, start=16, value=case.id, note='id')
    case.load(words, 32)
    e1 = case.swap(1, parity=0)

    def counted(strobes, count, note, start=0):
        case.strobe_train(strobes, start)
        count = ignored_after(strobes, release, count)
        case.read(m.REG_STATUS, start=case.quiet(), value=status(bank=1, loaded=1, ignored=count, shift=1),
                  note=note)
        return count

    # up to 255 and beyond
    count = counted(200, 0, 'count below the top', start=e1 + m.SWAP_DELAY + m.WINDOW + 8)
    count = counted(60, count, 'count at the top')
    count = counted(45, count, 'count held at the top')

    # clears at the top
    case.clear_count(0, 'clear at the top with a strobe in its cycle')
    count = counted(0, 1, 'strobe kept by the clear')
    count = counted(300, count, 'count back at the top')
    case.write(m.REG_STATUS, 0x20, start=case.quiet(), expect=m.OKAY, note='clear alone at the top')
    count = counted(0, 0, 'count cleared')
    count = counted(90, count, 'count in the middle')
    case.clear_count(-1, 'clear with a strobe one cycle before')
    count = counted(0, 0, 'strobe before the clear not kept')

    # core reset in mid-count
    count = counted(120, count, 'count before the core reset')
    r1 = odd(case.quiet() + 4)
    q1 = case.core_reset(r1, 10)
    case.read(m.REG_STATUS, start=q1, value=0, note='count cleared by the core reset')
    case.strobe_train(3)
    case.read(m.REG_STATUS, start=case.quiet(), value=status(ignored=3), note='count after the core reset')
    case.read(m.REG_ID, value=case.id, note='id after the core reset')

    end = case.done + 200
    case.traffic(20, bursty_mostly(rng, end - 20, -18, [4]))
    return case.finish(end + m.LATENCY + 8)


CASES_BUILT = [workload, bubbles, swaps, shift_swap, core_reset, axi_reset, extremes, align, ignored_count]


# SCENARIOS OF THE 32-SET DERIVATIVE

def all_sets(release='2.1', bank_sets=32):
    case = Case('all_sets', 1101,
                'all 256 words in one sequential load with distinct weights in every set, ADDR back at 0, '
                'each set in turn from 0 up to 31 and down again', release, bank_sets)
    rng = case.rng
    rows = feature_rows(*gaussian(rng, 1500, -12), 0)
    weight_sets = [trained_set(rng, 0, rows) for _ in range(case.sets)]
    words = words_of(weight_sets)
    assert len(set(words)) == case.words

    case.read(m.REG_ID, start=16, value=case.id, note='id')
    case.load(words, 0)
    case.read(m.REG_ADDR, value=0, note='address wrapped after 256 words')
    e = case.swap(0)

    # 40 samples a set give every partition five of each
    order = list(range(case.sets)) + list(range(case.sets - 1, -1, -1))
    states = np.repeat(order, 40)
    i, q = gaussian(rng, len(states), -12)
    case.traffic(e + m.SWAP_DELAY, (np.ones(len(states), dtype=int), i, q, states))
    case.read(m.REG_STATUS, start=e + 40, value=status(bank=1, loaded=1), note='status after swap')
    return case.finish(e + m.SWAP_DELAY + len(states) + m.LATENCY + 8)


def set_changes(release='2.1', bank_sets=32):
    case = Case('set_changes', 1202,
                'PA state changing on every sample over all 32 values, 0 to 31 and 31 to 0 included, sets '
                'loaded out of order with mixed AW/W order, bursts with junk in invalid slots', release, bank_sets)
    rng = case.rng
    rows = feature_rows(*gaussian(rng, 1500, -18), 1)
    weight_sets = [trained_set(rng, 1, rows) for _ in range(case.sets)]

    case.read(m.REG_ID, start=16, value=case.id, note='id')
    for k in rng.permutation(case.sets).tolist():
        case.load(weight_sets[k].words(), 8 * k, mixed=True)
    e = case.swap(1, parity=1)

    steps = [0, case.sets - 1] * 12 + list(range(case.sets)) + list(range(case.sets - 2, -1, -1))
    for _ in range(40):
        order = rng.permutation(case.sets).tolist()
        if order[0] == steps[-1]:
            order = order[1:] + order[:1]
        steps += order
    steps = np.array(steps)
    assert np.all(steps[1:] != steps[:-1])
    i, q = gaussian(rng, len(steps), -18)
    start = e + m.SWAP_DELAY
    case.traffic(start, (np.ones(len(steps), dtype=int), i, q, steps))
    tail = bursty(rng, 1600, -18, list(range(case.sets)))
    case.traffic(start + len(steps), tail)
    return case.finish(start + len(steps) + len(tail[0]) + m.LATENCY + 8)


def shadow_set31(release='2.1', bank_sets=32):
    case = Case('shadow_set31', 1303,
                'set 31 loaded into the shadow bank while samples run on sets 3, 12 and 30, swapped in on the '
                'exact sample, then loaded into the other bank and swapped back, ADDR wrapping after word 255',
                release, bank_sets)
    rng = case.rng
    others = [3, 12, 30]
    rows = feature_rows(*gaussian(rng, 1500, -15), 2)
    first = {k: trained_set(rng, 2, rows).words() for k in others}
    second = {k: trained_set(rng, 2, rows).words() for k in others + [31]}
    third = trained_set(rng, 2, rows).words()

    case.read(m.REG_ID, start=16, value=case.id, note='id')
    for k in others:
        case.load(first[k], 8 * k)
    e1 = case.swap(2, parity=0)

    # set 31 last, so that the address wraps
    for k in others + [31]:
        case.load(second[k], 8 * k, start=e1 + 40 if k == others[0] else 0)
    case.read(m.REG_ADDR, value=0, note='address wrapped after word 255')
    e2 = case.swap(3, parity=1)

    case.load(third, 8 * 31, start=e2 + 40)
    case.read(m.REG_ADDR, value=0, note='address wrapped again')
    e3 = case.swap(2, parity=0)
    case.read(m.REG_STATUS, start=e3 + 40, value=status(bank=1, loaded=1, shift=2), note='status after swap back')
    end = e3 + 600

    count = e2 + m.SWAP_DELAY - 20
    i, q = gaussian(rng, count, -15)
    case.traffic(20, (np.ones(count, dtype=int), i, q, held_states(rng, count, others, 20, 60)))
    count = end - (e2 + m.SWAP_DELAY)
    case.traffic(e2 + m.SWAP_DELAY, bursty_mostly(rng, count, -15, others + [31]))

    # the first sample of each new bank takes set 31, and the one before it a set of the old bank
    case.lines[e2 + m.SWAP_DELAY - 1].pa_state = 30
    for e in (e2, e3):
        case.lines[e + m.SWAP_DELAY].valid = 1
        case.lines[e + m.SWAP_DELAY].pa_state = 31
    case.lines[e3 + m.SWAP_DELAY - 1].valid = 1
    case.lines[e3 + m.SWAP_DELAY - 1].pa_state = 31
    return case.finish(end + m.LATENCY + 8)


def wide_address(release='2.1', bank_sets=32):
    case = Case('wide_address', 1404,
                'ADDR written and read at 8 bits under WSTRB, loads across words 63, 127 and 191 and the wrap '
                'from 255 to 0, refused commit at an address with bits 7:6 set, samples on every set so loaded',
                release, bank_sets)
    rng = case.rng
    loaded = [7, 8, 15, 16, 23, 24, 31, 0]
    rows = feature_rows(*gaussian(rng, 1500, -15), 1)
    image = {k: trained_set(rng, 1, rows).words() for k in loaded}
    spare = trained_set(rng, 1, rows).words()

    case.read(m.REG_ID, start=16, value=case.id, note='id')

    # register alone
    case.write(m.REG_ADDR, MASK32, note='all ones')
    case.read(m.REG_ADDR, value=0xFF, note='eight bits')
    case.write(m.REG_ADDR, 0x5A5A5AC5, wstrb=0x1, mode=1, note='low byte')
    case.read(m.REG_ADDR, value=0xC5, note='low byte written')
    case.write(m.REG_ADDR, 0xFFFFFF3A, wstrb=0xE, mode=2, note='upper bytes alone')
    case.read(m.REG_ADDR, value=0xC5, note='upper bytes ignored')
    case.write(m.REG_ADDR, 0x7F, note='bit 7 low')
    case.read(m.REG_ADDR, value=0x7F, note='bit 7 low read')

    # loads across the boundaries of the smaller part and the wrap
    for low, high in ((7, 8), (15, 16), (23, 24)):
        case.load(image[low] + image[high], 8 * low)
        case.read(m.REG_ADDR, value=8 * high + 8, note=f'address past word {8 * high - 1}')
    case.load(image[31], 8 * 31)
    case.read(m.REG_ADDR, value=0, note='address wrapped after word 255')
    case.load(image[0])
    case.read(m.REG_ADDR, value=8, note='load went on at word 0')

    # refusal
    case.write(m.REG_ADDR, 0xD3, note='address of a refused commit')
    case.write(m.REG_ARM, 1, expect=m.OKAY, note='arm')
    case.stage(spare[0])
    case.commit(spare[0], expect=m.SLVERR, note='commit while armed')
    case.read(m.REG_ADDR, value=0xD3, note='address kept after refusal')
    case.write(m.REG_ARM, 0, expect=m.OKAY, note='disarm')
    case.commit(spare[0], note='retried commit')
    case.read(m.REG_ADDR, value=0xD4, note='address after retry')

    e = case.swap(1, parity=0)
    end = e + 2400
    i, q = gaussian(rng, end - 20, -15)
    case.traffic(20, (np.ones(end - 20, dtype=int), i, q, rng.choice(loaded, end - 20)))
    return case.finish(end + m.LATENCY + 8)


def resets32(release='2.1', bank_sets=32):
    case = Case('resets32', 1505,
                'core reset, then AXI reset, each alone in traffic on sets 9, 22 and 31 and in a load of a set '
                'above 7, ADDR kept at 8 bits by the core reset and cleared by the AXI reset, first cycle after '
                'each release', release, bank_sets)
    rng = case.rng
    used = [31, 9, 22]
    rows = feature_rows(*gaussian(rng, 1500, -15), 1)
    image = {name: {k: trained_set(rng, 1, rows).words() for k in used} for name in 'ABCD'}

    case.read(m.REG_ID, start=16, value=case.id, note='id')
    for k in used:
        case.load(image['A'][k], 8 * k)
    e1 = case.swap(1, parity=0)

    # core reset in traffic, odd cycle
    r1 = odd(e1 + 300)
    q1 = case.core_reset(r1, 10)
    case.write(m.REG_CTRL, 5, start=r1 - 4, expect=m.EITHER, in_flight=True, note='shift write cut by reset')
    case.read(m.REG_ADDR, start=q1, value=0xB8, note='first cycle after core reset, address kept')
    case.read(m.REG_STATUS, value=0, note='bank 0 after core reset')
    case.write(m.REG_ARM, 1, expect=m.OKAY, note='arm without reload')
    e2 = case.strobe(case.done + 4)

    # core reset after five words of set 31, even cycle
    case.load(image['B'][31][:5], 8 * 31, start=e2 + 40)
    r2 = even(case.done + 4)
    q2 = case.core_reset(r2, 12)
    case.read(m.REG_ADDR, start=q2, value=0xFD, note='first cycle after core reset, address kept')
    case.read(m.REG_STAGE, value=image['B'][31][4] & MASK32, note='staging kept')
    case.read(m.REG_STATUS, value=0, note='bank 0 after core reset')
    case.load(image['C'][31], 8 * 31)
    e3 = case.swap(3, parity=1)

    # AXI reset in traffic, odd cycle
    r3 = odd(e3 + 300)
    q3 = case.axi_reset(r3, 9)
    case.read(m.REG_ADDR, start=q3, value=0, note='first cycle after AXI reset, address cleared')
    case.read(m.REG_STATUS, start=case.quiet(), value=status(bank=1, loaded=1, shift=3), note='core side kept')

    # AXI reset after three words of set 22, even cycle
    case.load(image['D'][22][:3], 8 * 22)
    r4 = even(case.done + 4)
    q4 = case.axi_reset(r4, 8)
    case.read(m.REG_ADDR, start=q4, value=0, note='first cycle after AXI reset, address cleared')
    case.read(m.REG_STAGE + 8, value=0, note='staging cleared')
    for k in [22, 9, 31]:
        case.load(image['D'][k], 8 * k)
    case.read(m.REG_ADDR, value=0, note='address wrapped after word 255')
    e4 = case.swap(5, parity=0)
    case.read(m.REG_STATUS, start=e4 + 40, value=status(bank=0, loaded=1, shift=5), note='after the swap')

    end = e4 + 400
    case.traffic(20, bursty_mostly(rng, end - 20, -15, used))
    for release_line in (q1, q2):
        case.lines[release_line].valid = 1
    return case.finish(end + m.LATENCY + 8)


CASES_SETS32 = [all_sets, set_changes, shadow_set31, wide_address, resets32]


# FILES

def readme(cases, title, text):
    rows = [('Case', 'Cycles', 'Valid outputs', 'Swaps', 'AXI actions', 'Checks')]
    for case in cases:
        summary = case.result.summary
        rows.append((f'``{case.name}``', f'{summary["cycles"]:,}', f'{summary["valid outputs"]:,}',
                     str(summary['swaps']), f'{summary["actions"]:,}', case.purpose))
    lines = [title, '=' * len(title), ''] + text + [
        '',
        '.. list-table::',
        '   :header-rows: 1',
        '   :widths: 12 8 8 6 8 58',
        '',
    ]
    for row in rows:
        lines.append(f'   * - {row[0]}')
        lines += [f'     - {cell}' for cell in row[1:]]
    return '\n'.join(lines) + '\n'


RELEASED_TEXT = [
    'The case files here are generated by ``model/gen_cases.py`` from the bit-exact model with fixed',
    'seeds (``python3 model/gen_cases.py``), so they are regenerated rather than edited. Each case has',
    'a length, port stimulus, bus actions with deadlines and expected responses, and the expected',
    '``dout`` of every core cycle. The deadlines assume that a write takes at most 20 core cycles and',
    'a read at most 12. Only the output in the cycle where ``rst_n`` falls and the two cycles after',
    'it is left unchecked.',
    '',
    'Release 2.1 reads the ID as 0x4450_4402 and stops the ignored-strobe count at 255. Its bench',
    f'takes the bus actions of a case from ``{REVISED}/`` where that folder has them, generated with the',
    'rule of 2.1, and shares the other files. ``ignored_count`` is a case of release 2.1 alone.',
]

SETS32_TEXT = [
    'These cases belong to the 32-set derivative. ``model/gen_cases.py`` writes them with the model',
    'in derivative mode (32 sets, the rule of release 2.1), in the format of the released cases. A',
    'stimulus line carries bits 4:3 of the PA state in bits 41:40, above the released layout, so',
    'its lines have eleven hex digits and a released line reads as one with those bits at 0.',
    '',
    'The derivative bench takes the bus actions of a released case from ``revision/``, generated in',
    'derivative mode, and shares the other files. They differ from those of release 2.1 only in',
    'the ID reads (0x4450_5302) and in the ADDR read of ``workload`` after 64 commits (0x40).',
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('names', nargs='*', help='cases to write, all by default')
    parser.add_argument('--address-words', type=int, help='ADDR modulus of the model in place of the bank size')
    args = parser.parse_args()
    Case.address_words = args.address_words

    def chosen(builders):
        return [build for build in builders if not args.names or build.__name__ in args.names]

    # Revision 2 of a released case is compared with the case, the derivative's with revision 2.
    for folder in (REVISED, SETS32_REVISED):
        os.makedirs(os.path.join(CASES, folder), exist_ok=True)
    cases = []
    for build in chosen(CASES_BUILT):
        case = build()
        case.write_files(CASES)
        later = case
        if m.revision(case.release) == 1:
            later = case.revised(build)
            later.write_actions(os.path.join(CASES, REVISED))
        derived = later.revised(build, later.release, 32, reads=(m.REG_ID, m.REG_ADDR))
        derived.write_actions(os.path.join(CASES, SETS32_REVISED))
        cases.append(case)
        report(case)
    if not args.names:
        with open(os.path.join(CASES, 'README.rst'), 'w') as out:
            out.write(readme(cases, 'Test cases', RELEASED_TEXT))

    derived = []
    for build in chosen(CASES_SETS32):
        case = build()
        case.write_files(os.path.join(CASES, SETS32))
        derived.append(case)
        report(case)
    if not args.names:
        with open(os.path.join(CASES, SETS32, 'README.rst'), 'w') as out:
            out.write(readme(derived, 'Cases of the 32-set derivative', SETS32_TEXT))
    print(f'total {sum(len(c.lines) for c in cases + derived)} cycles')


def report(case):
    summary = case.result.summary
    print(f'{case.name:13s} {summary["cycles"]:6d} cycles {summary["valid outputs"]:5d} valid outputs '
          f'{summary["swaps"]:2d} swaps {summary["actions"]:4d} actions {summary["refused"]:2d} refused')


if __name__ == '__main__':
    main()
