import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_model as m


def zero_set(**control):
    settings = dict(sh1=0, sh2=0, sh3=0, align=0, align_sel=0)
    settings.update(control)
    return m.WeightSet(
        w1=[[0] * 12 for _ in range(8)], b1=[0] * 8,
        w2=[[0] * 8 for _ in range(6)], b2=[0] * 6,
        w3=[[0] * 6 for _ in range(2)], skip=[[0] * 12 for _ in range(2)], b3=[0, 0],
        **settings)


# ENVELOPE

def test_envelope_hand_value():
    assert m.envelope(4096, 0) == 4096
    assert m.envelope(-4096, 0) == 4096
    assert m.envelope(0, 0) == 0


def test_envelope_against_magnitude():
    rng = random.Random(7)
    points = [(i, q) for i in (-32768, -32767, -1, 0, 1, 32767) for q in (-32768, -32767, -1, 0, 1, 32767)]
    points += [(31568, -32613), (-31568, -32613)]
    points += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(20000)]
    for angle in range(3600):
        for radius in (100, 5000, 32767, 46340):
            i = round(radius * math.cos(angle * math.pi / 1800))
            q = round(radius * math.sin(angle * math.pi / 1800))
            points.append((m.sat(i, -32768, 32767), m.sat(q, -32768, 32767)))
    for i, q in points:
        magnitude = math.hypot(i, q)
        # An exhaustive sweep of the integer procedure peaks at 4.04e-5 of the magnitude
        # (3.84 LSB at I = 31568, Q = -32613), so the relative term is 4.1e-5.
        assert abs(m.envelope(i, q) - magnitude) <= 2 + 4.1e-5 * magnitude, (i, q)


# SCALING

def test_scaling_rounds_and_saturates():
    assert m.scale(32767, 7, -128, 127) == 127
    assert m.scale(-32768, 7, -128, 127) == -128
    assert m.scale(32767, 0, -128, 127) == 127
    assert m.scale(-32768, 0, -128, 127) == -128
    assert m.scale(65535, 0, 0, 127) == 127
    assert m.scale(127, 0, -128, 127) == 0
    assert m.scale(128, 0, -128, 127) == 1
    assert m.scale(-128, 0, -128, 127) == 0
    assert m.scale(-129, 0, -128, 127) == -1
    assert m.scale(4096, 2, -128, 127) == 64
    assert m.scale(4096, 1, -128, 127) == 32


def test_vector_saturates_every_tap():
    taps = [(32767, -32768, 65535)] * 4
    assert m.vector(taps, 7) == [127, -128, 127] * 4
    assert m.vector([(0, 0, 0)] * 4, 7) == [0] * 12


# NETWORK

def test_network_by_hand():
    weight_set = zero_set(sh1=1, sh2=2, sh3=3, align=2, align_sel=0)
    weight_set.w1[0][:3] = [1, 2, 3]
    weight_set.b1[0] = 5
    weight_set.w1[1][0] = -10
    weight_set.w1[7][:4] = [100, 100, 100, 100]
    weight_set.b1[7] = -1
    weight_set.w2[0][0] = 3
    weight_set.w2[0][7] = 1
    weight_set.b2[0] = 2
    weight_set.b2[4] = 400
    weight_set.b2[5] = 1000
    weight_set.w3[0][0] = 2
    weight_set.w3[0][4] = 1
    weight_set.w3[1][5] = -3
    weight_set.skip[0][0] = 64
    weight_set.skip[1][1] = 64
    weight_set.skip[1][2] = -1
    weight_set.b3 = [-7, 9]
    x = [2, 3, 4, 1] + [0] * 8

    trace = {}
    assert m.network(weight_set.words(), x, trace) == (86, 48)
    assert trace['a1'][0] == 25 and trace['h1'][0] == 13
    assert trace['a1'][1] == -20 and trace['h1'][1] == 0
    assert trace['a1'][7] == 999 and trace['h1'][7] == 127
    assert trace['a2'][0] == 168 and trace['h2'][0] == 42
    assert trace['h2'][4] == 100 and trace['h2'][5] == 127
    assert trace['layer3'] == [184, -381]
    assert trace['skip'] == [128, 188]
    assert trace['a3'] == [689, 380]


def test_output_saturates():
    weight_set = zero_set()
    weight_set.skip[0][0] = 127
    weight_set.skip[1][0] = -128
    weight_set.b3 = [32767, -32768]
    assert m.network(weight_set.words(), [127] + [0] * 11) == (32767, -32768)


def test_alignment_both_directions():
    # x[0] and h2[0] are 1.0 at a step of 2^-6, both weights are 0.5 at steps 2^-7 and 2^-5
    x = [64] + [0] * 11

    fine_skip = zero_set(align=2, align_sel=1)
    fine_skip.b2[0] = 64
    fine_skip.skip[0][0] = 64
    fine_skip.w3[0][0] = 16
    trace = {}
    assert m.network(fine_skip.words(), x, trace)[0] == 8192
    assert trace['h2'][0] == 64 and trace['skip'][0] == 4096 and trace['layer3'][0] == 1024

    fine_layer3 = zero_set(align=2, align_sel=0)
    fine_layer3.b2[0] = 64
    fine_layer3.skip[0][0] = 16
    fine_layer3.w3[0][0] = 64
    assert m.network(fine_layer3.words(), x)[0] == 8192


# BANK CONTROL

def shift_swap_case():
    weight_set = zero_set(sh1=8, sh2=7)
    for k in range(12):
        weight_set.skip[0][k] = 1 + k
    words = weight_set.words()
    lines = [m.Line(rst_n=0, axi_rst_n=0) for _ in range(8)]
    actions = []

    def load(shift, start):
        actions.append(m.Action('write', m.REG_ADDR, 0, start=start))
        for word in words:
            for index in range(8):
                actions.append(m.Action('write', m.REG_STAGE + 4 * index, (word >> 32 * index) & 0xFFFFFFFF))
        actions.append(m.Action('write', m.REG_CTRL, shift))
        actions.append(m.Action('write', m.REG_ARM, 1))
        m.schedule(actions, [])
        return actions[-1].deadline + 4

    strobes = []
    for shift in (2, 1):
        strobes.append(load(shift, len(lines) + 8))
        lines += [m.Line() for _ in range(strobes[-1] - len(lines))]
        lines += [m.Line(swap=1), m.Line()] + [m.Line() for _ in range(40)]
    lines += [m.Line() for _ in range(40)]
    for line in lines[8:]:
        line.valid, line.i = 1, 4096
    return lines, actions, strobes


def test_shift_swap_scales_every_tap_with_newest_shift():
    lines, actions, strobes = shift_swap_case()
    first_new = strobes[1] + m.SWAP_DELAY
    engine = m.Engine(trace_samples=(first_new - 1, first_new))
    result = engine.run(lines, actions)
    old, new = result.trace[first_new - 1], result.trace[first_new]
    assert (old['shift'], new['shift']) == (2, 1)
    assert old['x'][0::3] == [64, 64, 64, 64]
    assert new['x'][0::3] == [32, 32, 32, 32]
    assert result.outputs[first_new + m.LATENCY][0] == 1


def test_refused_commit_keeps_address():
    lines = [m.Line(rst_n=0, axi_rst_n=0) for _ in range(8)] + [m.Line() for _ in range(400)]
    actions = [
        m.Action('write', m.REG_ARM, 1, start=16),
        m.Action('write', m.REG_COMMIT, 0x1234),
        m.Action('read', m.REG_ADDR),
        m.Action('read', m.REG_COMMIT),
        m.Action('write', m.REG_ARM, 0),
        m.Action('write', m.REG_COMMIT, 0x1234),
        m.Action('read', m.REG_ADDR),
    ]
    m.Engine().run(lines, actions)
    assert [a.response for a in actions] == [m.OKAY, m.SLVERR, m.OKAY, m.OKAY, m.OKAY, m.OKAY, m.OKAY]
    assert (actions[2].rdata, actions[3].rdata, actions[6].rdata) == (0, 0, 1)


def test_strobe_racing_arm_is_rejected():
    lines = [m.Line(rst_n=0, axi_rst_n=0) for _ in range(8)] + [m.Line() for _ in range(100)]
    actions = [m.Action('write', m.REG_ARM, 1, start=16)]
    lines[30].swap = 1
    with pytest.raises(m.ScenarioError):
        m.Engine().run(lines, actions)


# RELEASE RULES

def test_release_rules():
    assert [m.id_value(release) for release in m.RELEASES] == [0x44504401] * 5 + [0x44504402]
    assert m.id_value() == 0x44504401
    assert m.count_ignored(254, '2.0') == 255 and m.count_ignored(255, '2.0') == 0
    assert m.count_ignored(254, '2.1') == 255 and m.count_ignored(255, '2.1') == 255
    with pytest.raises(ValueError):
        m.id_value('3.0')


def strobe_lines(count, strobes):
    lines = [m.Line(rst_n=0, axi_rst_n=0) for _ in range(8)] + [m.Line() for _ in range(count - 8)]
    for t in strobes:
        lines[t].swap = 1
    return lines


def ignored_of(action):
    return (action.rdata >> 8) & 0xFF


@pytest.mark.parametrize('release, first, second', [('2.0', 44, 144), ('2.1', 255, 255)])
def test_ignored_count_by_release(release, first, second):
    strobes = [20 + 2 * k for k in range(300)] + [660 + 2 * k for k in range(100)]
    lines = strobe_lines(1000, strobes)
    actions = [m.Action('read', m.REG_ID, start=16),
               m.Action('read', m.REG_STATUS, start=630),
               m.Action('read', m.REG_STATUS, start=870)]
    m.Engine(release=release).run(lines, actions)
    assert actions[0].rdata == m.id_value(release)
    assert (ignored_of(actions[1]), ignored_of(actions[2])) == (first, second)


def clear_case(release, strobes, offset):
    """The count after a number of ignored strobes and a clear with a strobe at an offset from it."""
    clear = m.Action('write', m.REG_STATUS, 0x20, start=20 + 2 * strobes + 8, exact=True)
    actions = [clear, m.Action('read', m.REG_STATUS, start=clear.start + 40)]
    m.schedule(actions, [])
    times = [20 + 2 * k for k in range(strobes)]
    if offset is not None:
        times.append(clear.event + offset)
    lines = strobe_lines(clear.deadline + 100, times)
    m.Engine(release=release).run(lines, actions)
    return ignored_of(actions[1])


@pytest.mark.parametrize('release', ['2.0', '2.1'])
def test_clear_keeps_strobe_of_its_cycle(release):
    for strobes in (5, 260):
        assert clear_case(release, strobes, None) == 0
        assert clear_case(release, strobes, -1) == 0
        assert clear_case(release, strobes, 0) == 1
        assert clear_case(release, strobes, 1) == 1


def test_overrun_kept_by_clear_of_its_cycle():
    lines = strobe_lines(300, [40, 60])
    actions = [m.Action('write', m.REG_ARM, 1, start=16)]
    m.schedule(actions, [])
    clear = m.Action('write', m.REG_STATUS, 0x10, start=50, exact=True)
    actions += [clear, m.Action('read', m.REG_STATUS, start=140)]
    m.schedule(actions, [])
    lines[60].swap = 0
    lines[clear.event].swap = 1
    m.Engine().run(lines, actions)
    assert actions[-1].rdata & m.STATUS_FIELDS['overrun']


def test_core_reset_clears_count():
    strobes = [20 + 2 * k for k in range(300)]
    lines = strobe_lines(900, strobes)
    for t in range(680, 690):
        lines[t].rst_n = 0
    actions = [m.Action('read', m.REG_STATUS, start=630),
               m.Action('read', m.REG_STATUS, start=700)]
    m.Engine(release='2.1').run(lines, actions)
    assert (ignored_of(actions[0]), actions[1].rdata) == (255, 0)


def test_exact_clear_needs_a_known_cycle():
    lines = strobe_lines(200, [])
    actions = [m.Action('write', m.REG_ARM, 0, start=16),
               m.Action('write', m.REG_STATUS, 0x20, start=20, exact=True)]
    with pytest.raises(m.ScenarioError):
        m.Engine().run(lines, actions)


def test_strobe_racing_clear_is_rejected():
    lines = strobe_lines(100, [])
    actions = [m.Action('write', m.REG_STATUS, 0x20, start=16)]
    m.schedule(actions, [])
    lines[actions[0].event].swap = 1
    with pytest.raises(m.ScenarioError):
        m.Engine().run(lines, actions)


# SET COUNT

def test_part_by_set_count():
    assert m.id_value('2.1', 32) == 0x44505302
    assert m.id_value('2.1', 8) == 0x44504402
    for release, sets in (('2.1', 16), ('2.0', 32), ('1.1', 32)):
        with pytest.raises(ValueError):
            m.id_value(release, sets)
    with pytest.raises(ValueError):
        m.Engine(release='2.0', sets=32)


def test_line_packs_high_set_bits_above_released_layout():
    for state in range(8):
        line = m.Line(pa_state=state, valid=1, i=-2, q=3)
        assert line.pack() == (0b11 << 37) | (state << 33) | (1 << 32) | (0xFFFE << 16) | 3
    line = m.Line(pa_state=29)
    assert line.pack() >> 40 == 3 and (line.pack() >> 33) & 7 == 5
    assert line.pack() & ~(3 << 40) == m.Line(pa_state=5).pack()


def load_actions(address, words, start):
    actions = [m.Action('write', m.REG_ADDR, address, start=start)]
    for word in words:
        for index in range(8):
            actions.append(m.Action('write', m.REG_STAGE + 4 * index, (word >> 32 * index) & 0xFFFFFFFF))
    return actions


@pytest.mark.parametrize('sets, address_words, after_64, top', [(8, None, 0x00, 0x3F), (32, None, 0x40, 0xFF),
                                                                 (32, 64, 0x00, 0x3F)])
def test_address_wraps_with_set_count(sets, address_words, after_64, top):
    actions = load_actions(0, range(64), 16) + [m.Action('read', m.REG_ADDR),
                                                m.Action('write', m.REG_ADDR, 0xFFFFFFFF),
                                                m.Action('read', m.REG_ADDR)]
    actions += load_actions(top, [7], 0)[1:] + [m.Action('read', m.REG_ADDR)]
    m.schedule(actions, [])
    lines = [m.Line(rst_n=0, axi_rst_n=0) for _ in range(8)]
    lines += [m.Line() for _ in range(actions[-1].deadline + 8 - len(lines))]
    m.Engine(release='2.1', sets=sets, address_words=address_words).run(lines, actions)
    reads = [action.rdata for action in actions if action.op == 'read']
    assert reads == [after_64, top, 0]


def run_set(sets, state, address):
    """Output of one sample (x[0] = 16) of the given set, with a set loaded at the address whose
    skip weight is 64 and whose second bias is the address."""
    weight_set = zero_set()
    weight_set.skip[0][0] = 64
    weight_set.b3 = [0, address]
    actions = load_actions(address, weight_set.words(), 16)
    actions += [m.Action('write', m.REG_CTRL, 0), m.Action('write', m.REG_ARM, 1)]
    m.schedule(actions, [])
    strobe = actions[-1].deadline + 4
    lines = [m.Line(rst_n=0, axi_rst_n=0) for _ in range(8)]
    lines += [m.Line() for _ in range(strobe + 60 - len(lines))]
    lines[strobe].swap = 1
    sample = strobe + m.SWAP_DELAY
    lines[sample] = m.Line(valid=1, i=4096, pa_state=state)
    result = m.Engine(release='2.1', sets=sets).run(lines, actions)
    return result.outputs[sample + m.LATENCY]


def test_sample_reads_words_of_its_set():
    assert run_set(32, 31, 248) == (1, 1024, 248)
    assert run_set(32, 8, 64) == (1, 1024, 64)
    assert run_set(8, 7, 56) == (1, 1024, 56)
    with pytest.raises(m.ScenarioError):
        run_set(32, 30, 248)
    with pytest.raises(m.ScenarioError):
        run_set(8, 31, 56)
