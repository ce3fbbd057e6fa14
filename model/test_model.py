import random

import pytest

import oeq_model as model
from oeq_model import (ADAPTING, BUSY, CAPTURE_READ, CAPTURE_START, COEF_READ,
                       COEF_WRITE, CONTROL, DONE, FROZEN, INIT, NARROW,
                       OFFSET_BASE, OUT_OF_RANGE, RATE_SWITCH, REARM, REG_READ,
                       SETTLE, SNAP, STARTING, STATUS, UNKNOWN)

UNITY = 65536


def tx_word(s0, s1=None):
    return model.pack_tx([s0, s0 if s1 is None else s1])


def obs_word(s0, s1=None):
    return model.pack_obs([s0, s0 if s1 is None else s1])


def single_tap(taps, k, acc, newest, obs, p=0):
    """Residual of one word with only tap k set and the window's older words zero."""
    equalizer = model.Equalizer(taps)
    accs = [(0, 0)] * taps
    accs[k] = acc
    equalizer.load(accs)
    samples = model.window(0, 0, newest)
    return equalizer.residual_word(samples, obs, p)


# Word formats

def test_observation_word_fields():
    assert model.pack_obs([(-1, 2), (0x7FF, -2048)]) == 0x8007FF002FFF
    assert model.obs_samples(0x8007FF002FFF) == [(-1, 2), (2047, -2048)]


def test_residual_word_fields():
    assert model.pack_residual([(1008, -192), (32767, -32768)]) == 0x80007FFFFF4003F0


def test_reference_takes_upper_twelve_bits():
    word = model.pack_tx([(0x8005 - 0x10000, 597), (-597, 15)])
    assert model.reference_samples(word) == [(-2048, 37), (-38, 0)]


def test_coefficient_word_fields():
    assert model.pack_coefficient(-1, 1) == 0x7FFFF
    assert model.unpack_coefficient(0x7FFFF) == (-1, 1)
    assert model.unpack_coefficient(0xFFFFFFFFF) == (-1, -1)
    assert model.coefficient(1615) == 100
    assert model.coefficient(-17) == -2


# Residual

def test_identity_tap_residual():
    result = single_tap(2, 0, (UNITY, 0), tx_word((597, -597)), obs_word((100, -50)))
    assert result[0] == (1008, -192)


def test_scaled_tap_floors_toward_minus_infinity():
    # w = 100, x = -3: y = -300 and floor(-300 / 256) = -2
    result = single_tap(2, 0, (1600, 0), tx_word((-40, 0)), obs_word((5, 0)))
    assert result[0] == (82, 0)


def test_imaginary_tap_rotates():
    # w = j and x = (10, 3): y / 256 = (-48, 160)
    result = single_tap(3, 0, (0, UNITY), tx_word((160, 48)), obs_word((7, 9)))
    assert result[0] == (160, -16)


def test_residual_saturates_both_ends():
    top = single_tap(2, 0, (UNITY, 0), tx_word((-2048 * 16, 0)), obs_word((2047, 0)))
    bottom = single_tap(2, 0, (UNITY, 0), tx_word((2047 * 16, 0)), obs_word((-2048, 0)))
    edge = single_tap(2, 0, (UNITY, 0), tx_word((0, 0)), obs_word((2047, -2048)))
    assert top[0][0] == 32767
    assert bottom[0][0] == -32768
    assert edge[0] == (32752, -32768)


# Adaptation

def test_zero_residual_counts_as_positive():
    samples = model.window(0, 0, tx_word((37 * 16, -5 * 16)))
    assert model.gradient([(0, 0), (0, 0)], samples, 0, 0) == (64, 84)
    assert model.gradient([(-1, -1), (-1, -1)], samples, 0, 0) == (-64, -84)
    assert model.gradient([(32767, 0), (1, 0)], samples, 0, 0) == (64, 84)


def test_update_saturates_both_ends():
    assert model.update(131000, 200, 0) == 131071
    assert model.update(-131000, -200, 0) == -131072
    assert model.update(131070, 8, 3) == 131071
    assert model.update(1000, -201, 3) == 974


def test_update_through_equalizer_saturates():
    equalizer = model.Equalizer(2)
    equalizer.load([(131000, -131000), (0, 0)])
    samples = model.window(0, 0, tx_word((1600, 0)))
    equalizer.step_cycle(samples, obs_word((2000, -2000)), 0, present=True, adapt=True, step=0)
    equalizer.flush(0)
    # r = (32000 - 3198, -32000 + 3199), so s = (+1, -1) and G = (200, -200) for tap 0
    assert equalizer.accs[0] == (131071, -131072)


@pytest.mark.parametrize("step, expected", [
    (0, [16000] * 14 + [15997, 15993, 15989, 15985, 15981]),
    (2, [16000] * 14 + [16000, 15999, 15998, 15997, 15996]),
])
def test_update_delay_on_step_input(step, expected):
    # R[n] is zero before word 10 and x = 64 after, so word 8 is the first to
    # update. Its update must first show at word 14.
    reference = [0] * 10 + [tx_word((1024, 0))] * 20
    observation = [obs_word((1000, 1000))] * len(expected)
    residuals, _ = model.run_stream(reference, observation, 0, step, 2)
    assert [model.unpack_word(w, 16)[0][0] for w in residuals] == expected
    assert [model.unpack_word(w, 16)[1][1] for w in residuals] == expected


def test_no_update_without_adapt():
    equalizer = model.Equalizer(2)
    samples = model.window(0, 0, tx_word((1600, 0)))
    for _ in range(10):
        equalizer.step_cycle(samples, obs_word((50, 50)), 0, present=True, adapt=False, step=0)
    assert equalizer.accs == [(0, 0), (0, 0)]


# Window indexing at word n = 5, newest word R[7]; stream sample s holds x = s + 1
WINDOW_TABLE = {
    # (p, k, h): stream sample
    (0, 0, 0): 14, (0, 0, 1): 15, (1, 0, 0): 13, (1, 0, 1): 14,
    (0, 1, 0): 13, (0, 1, 1): 14, (1, 1, 0): 12, (1, 1, 1): 13,
    (0, 2, 0): 12, (0, 2, 1): 13, (1, 2, 0): 11, (1, 2, 1): 12,
    (0, 3, 0): 11, (0, 3, 1): 12, (1, 3, 0): 10, (1, 3, 1): 11,
}


@pytest.mark.parametrize("taps", [2, 3, 4])
@pytest.mark.parametrize("p", [0, 1])
def test_window_indexing(taps, p):
    reference = [tx_word((16 * (2 * i + 1), 0), (16 * (2 * i + 2), 0)) for i in range(8)]
    for k in range(taps):
        equalizer = model.Equalizer(taps)
        accs = [(0, 0)] * taps
        accs[k] = (UNITY, 0)
        equalizer.load(accs)
        result = equalizer.residual_word(model.window(*reference[5:8]), 0, p)
        for h in range(2):
            assert result[h][0] == -16 * (WINDOW_TABLE[(p, k, h)] + 1), (k, h)


# Convergence

def path_case(taps, parity, words, seed):
    """Delay, gain 0.62 at 34 degrees and two ripple taps of about 0.06."""
    rng = random.Random(seed)
    taps_q14 = {0: (983, -492), 1: (8384, 5736), 2: (-655, 819)}
    tx = [(rng.randint(-12000, 12000), rng.randint(-12000, 12000)) for _ in range(2 * words + 4)]
    obs = []
    for m in range(2 * words):
        acc_i = sum(h_i * tx[m + 4 - parity - k][0] - h_q * tx[m + 4 - parity - k][1]
                    for k, (h_i, h_q) in taps_q14.items())
        acc_q = sum(h_i * tx[m + 4 - parity - k][1] + h_q * tx[m + 4 - parity - k][0]
                    for k, (h_i, h_q) in taps_q14.items())
        obs.append((model.saturate(acc_i >> 18, 12) + rng.randint(-1, 1),
                    model.saturate(acc_q >> 18, 12) + rng.randint(-1, 1)))
    reference = [model.pack_tx(tx[2 * n:2 * n + 2]) for n in range(words + 2)]
    observation = [model.pack_obs(obs[2 * n:2 * n + 2]) for n in range(words)]
    return reference, observation


def power(words):
    total = sum(i * i + q * q for w in words for i, q in model.unpack_word(w, 16))
    return total / (2 * len(words))


@pytest.mark.parametrize("taps, parity", [(3, 1), (4, 0)])
def test_convergence(taps, parity):
    reference, observation = path_case(taps, parity, 1500, seed=taps)
    residuals, equalizer = model.run_stream(reference, observation, parity, 3, taps)
    start = power(residuals[:64])
    end = power(residuals[-256:])
    # residual power must fall by at least 30 dB
    assert end * 1000 < start, (start, end)
    main_i, main_q = (model.coefficient(a) for a in equalizer.accs[1])
    # main tap within 2% of the path gain magnitude (about 2540)
    assert abs(main_i - 8384 // 4) < 50 and abs(main_q - 5736 // 4) < 50


# Engine and store

PATTERN = tx_word((1600, 800), (-480, 2400))
OBS = obs_word((300, -200), (-90, 150))


def started_system(taps=3, offset=0x0B0A, control=0x11, settle=4):
    system = model.System(taps=taps)
    system.write(OFFSET_BASE + ((control >> 1) & 7), offset)
    system.write(SETTLE, settle)
    system.write(CONTROL, control)
    return system


def run(system, cycles, tx_data=PATTERN, obs=OBS):
    return [system.step(tx_data=tx_data, obs_word=obs) for _ in range(cycles)]


def run_until_residual(system, limit=200, tx_data=PATTERN, obs=OBS):
    for _ in range(limit):
        valid, word = system.step(tx_data=tx_data, obs_word=obs)
        if valid:
            return word
    raise AssertionError("no residual")


def read_register(system, address):
    system.core.responses.clear()
    system.command(REG_READ, address << 32)
    system.step(tx_data=PATTERN, obs_word=OBS)
    (response,) = system.core.responses
    return response


def test_store_is_zeroed_before_requests():
    system = model.System()
    system.core.store = [(5, 5)] * model.STORE_SLOTS
    system.core.reset()
    system.command(COEF_READ, 9 << 32)
    for _ in range(model.INIT_CYCLES - 1):
        system.step()
        assert system.core.state == INIT
        assert system.core.responses == []
    system.step()
    assert system.core.responses == [[(COEF_READ << 56) | 1, 0]]
    assert system.core.store == [(0, 0)] * model.STORE_SLOTS
    status = read_register(system, STATUS)[1]
    assert status & 0x87 == 0x80


def test_channel_start_settles_without_residuals():
    system = model.System()
    system.idle(model.INIT_CYCLES)
    system.write(SETTLE, 5)
    system.write(CONTROL, 0x11)
    # load 3 + 2, settle 5 + 8
    for _ in range(5 + 5 + 8):
        valid, word = system.step(obs_word=0x123)
        assert (valid, word, system.core.state) == (0, 0, STARTING)
    valid, word = system.step(obs_word=0x123)
    assert (valid, word, system.core.state) == (1, 0x1230, ADAPTING)


# Start latency, in words from the cycle that takes the command to the first residual

def first_residual_after(system, obs_valid=None):
    """Cycles from the next cycle, which takes a queued request, to the first residual."""
    taking = system.cycles
    for _ in range(400):
        n = system.cycles
        valid, _ = system.step(tx_data=PATTERN, obs_word=OBS,
                               obs_valid=True if obs_valid is None else obs_valid(n))
        if valid:
            return n - taking
    raise AssertionError("no residual")


@pytest.mark.parametrize("taps", [2, 3, 4])
@pytest.mark.parametrize("settle", [0, 7, 255])
def test_start_latency_from_idle(taps, settle):
    system = model.System(taps=taps)
    system.idle(model.INIT_CYCLES)
    system.write(SETTLE, settle)
    system.write(CONTROL, 0x11)
    assert first_residual_after(system) == settle + taps + 10


@pytest.mark.parametrize("taps", [2, 3, 4])
@pytest.mark.parametrize("settle", [0, 16, 255])
def test_start_latency_after_save(taps, settle):
    system = started_system(taps=taps, settle=settle)
    run_until_residual(system, limit=400)
    run(system, 30)
    system.write(CONTROL, 0x13)
    assert first_residual_after(system) == settle + 2 * taps + 12
    run(system, 30)
    system.command(REARM)
    assert first_residual_after(system) == settle + 2 * taps + 12


def test_switch_while_settling_saves_first():
    # the loaded set is saved back unchanged before the next channel loads
    system = model.System(taps=2)
    system.idle(model.INIT_CYCLES)
    system.core.store[0:2] = [(100, -100), (7, 8)]
    system.write(SETTLE, 40)
    system.write(CONTROL, 0x11)
    run(system, 10)
    assert system.core.phase == "settle"
    system.write(CONTROL, 0x13)
    assert first_residual_after(system) == 40 + 2 * 2 + 12
    assert system.core.store[0:2] == [(100, -100), (7, 8)]
    system.write(CONTROL, 0x11)
    run(system, 10)
    system.command(REARM)
    assert first_residual_after(system) == 40 + 2 * 2 + 12


def test_start_latency_waits_for_obs_valid():
    # words 0 to 40 after the taking cycle have no obs_valid, so the first residual is that of word 41
    system = model.System(taps=2)
    system.idle(model.INIT_CYCLES)
    system.write(SETTLE, 3)
    system.write(CONTROL, 0x11)
    start = system.cycles
    assert first_residual_after(system, lambda n: n - start > 40) == 41
    system = model.System(taps=2)
    system.idle(model.INIT_CYCLES)
    system.write(SETTLE, 3)
    system.write(CONTROL, 0x11)
    start = system.cycles
    assert first_residual_after(system, lambda n: n - start != 15) == 16


def test_start_latency_after_rate_switch():
    system = started_system(taps=2, settle=9)
    run_until_residual(system)
    run(system, 20)
    system.command(RATE_SWITCH, NARROW << 32)
    while system.core.restarting != 1:
        system.step(tx_data=PATTERN, obs_word=OBS)
    # the last restart cycle resends the image and takes it
    system.step(tx_data=PATTERN, obs_word=OBS)
    assert first_residual_after(system) + 1 == 9 + 2 + 10


def test_switch_saves_loads_and_keeps_alignment():
    system = started_system()
    run_until_residual(system)
    first = system.cycles
    presented = 1 + sum(valid for valid, _ in run(system, 99))
    snap = read_register(system, SNAP)[1]
    # the SNAP read takes one more cycle, which presents a word
    presented += 1
    system.write(CONTROL, 0x13)
    run_until_residual(system)

    # the saved set is the set after the update of the last presented word
    expected = model.run_stream([PATTERN] * (presented + 2), [OBS] * presented, 0, 8, 3)[1]
    expected.flush(8)
    assert system.core.store[0:3] == expected.accs
    assert system.core.channel == 1
    assert system.core.equalizer.accs == [(0, 0)] * 3
    assert read_register(system, SNAP)[1] == snap
    assert system.core.bp == (snap + system.cycles - first) % 128


def test_coefficient_write_to_active_channel_is_refused():
    system = started_system()
    run_until_residual(system)
    system.core.responses.clear()
    system.command(COEF_WRITE, 1 << 32, data=model.pack_coefficient(5, -5))
    system.command(COEF_WRITE, 4 << 32, data=model.pack_coefficient(5, -5))
    system.command(COEF_READ, 4 << 32)
    system.step()
    assert [r[0] >> 40 & 0xFF for r in system.core.responses] == [BUSY, DONE, DONE]
    assert system.core.responses[2][1] == model.pack_coefficient(5, -5)
    assert system.core.store[1] == (0, 0)


def test_slip_freezes_and_rearm_restarts():
    system = started_system()
    run_until_residual(system)
    run(system, 20)

    # the synchronized pointer stops three cycles late and one word of drift is allowed
    system.tx_running = False
    run(system, 4)
    assert system.core.state == ADAPTING
    run(system, 1)
    assert system.core.state == FROZEN
    moving = list(system.core.equalizer.accs)
    run(system, 6)
    frozen = list(system.core.equalizer.accs)
    assert frozen != moving
    assert all(valid for valid, _ in run(system, 20))
    assert system.core.equalizer.accs == frozen
    assert read_register(system, STATUS)[1] & 0xF == 0x8 | FROZEN

    system.tx_running = True
    run(system, 10)
    assert system.core.state == FROZEN
    snap = read_register(system, SNAP)[1]
    system.command(REARM)
    run(system, 1)
    assert system.core.state == STARTING and not system.core.slip
    run_until_residual(system)
    assert system.core.state == ADAPTING
    # the frozen set was saved and reloaded, so adaptation goes on from it
    assert system.core.equalizer.accs == frozen
    assert read_register(system, STATUS)[1] & 0xF == ADAPTING
    assert read_register(system, SNAP)[1] != snap


def test_rate_switch_resumes_from_saved_set_with_new_offset():
    system = started_system(offset=0x0D0A)
    run_until_residual(system)
    assert system.core.read_address() == (system.core.snap_register - 5) % 128
    run(system, 50)
    system.core.responses.clear()
    system.command(RATE_SWITCH, NARROW << 32, tag=7)
    while not system.core.responses:
        valid, _ = system.step(tx_data=PATTERN, obs_word=OBS)
        assert valid == 0
    assert system.core.responses[0] == [(RATE_SWITCH << 56) | (7 << 48)]
    saved = system.core.store[0:3]
    assert saved != [(0, 0)] * 3
    assert system.core.rate == NARROW

    run_until_residual(system)
    assert system.core.equalizer.accs == saved
    assert system.core.read_address() == (system.core.snap_register - 6) % 128
    assert read_register(system, STATUS)[1] & 0x47 == 0x40 | ADAPTING


def test_fab_reset_leaves_core_running():
    system = started_system()
    run_until_residual(system)
    run(system, 30)
    system.core.fab_reset()
    assert all(valid for valid, _ in run(system, 10))
    # the image is not loaded, so this read sends nothing to the core
    assert read_register(system, CONTROL)[1] == 0
    assert system.core.state == ADAPTING and system.core.enabled


def test_obs_reset_restarts_channel_from_zeroed_store():
    system = started_system()
    run_until_residual(system)
    run(system, 40)
    system.core.reset()
    assert not any(valid for valid, _ in run(system, model.INIT_CYCLES))
    assert system.core.state == STARTING and system.core.rate == 0
    run_until_residual(system)
    assert system.core.equalizer.accs == [(0, 0)] * 3
    assert system.core.store == [(0, 0)] * model.STORE_SLOTS


# Captures

def test_capture_mapping_and_reads():
    system = started_system()
    run_until_residual(system)
    system.command(CAPTURE_START)
    entries = []
    for n in range(1100):
        word = (0xABCD << 48) | (n * 0x1001)
        valid, res = system.step(tx_data=PATTERN, obs_word=word)
        if valid:
            entries.append((word & ((1 << 48) - 1), res))
    core = system.core
    assert not core.capture_running and core.capture_done
    for entry, buffer, address in [(0, 0, 0), (255, 0, 255), (256, 1, 0), (700, 2, 188), (1023, 3, 255)]:
        assert core.capture_obs[buffer][address] == entries[entry][0]
        assert core.capture_res[buffer][address] == entries[entry][1]
    assert core.capture_obs[0][0] == 0
    assert core.capture_obs[0][1] == 0x1001
    assert core.capture_obs[0][0] != entries[1024][0]

    core.responses.clear()
    system.command(CAPTURE_READ, (6 << 32) | (200 << 16) | 56)
    system.command(CAPTURE_READ, (6 << 32) | (200 << 16) | 57)
    system.command(CAPTURE_READ, (0 << 32) | 0)
    system.command(CAPTURE_READ, (0 << 32) | 257)
    system.command(CAPTURE_READ, (1 << 32) | 256)
    system.step()
    statuses = [r[0] >> 40 & 0xFF for r in core.responses]
    assert statuses == [DONE, OUT_OF_RANGE, OUT_OF_RANGE, OUT_OF_RANGE, DONE]
    assert core.responses[0][0] & 0xFFFF == 56
    assert core.responses[0][1:] == [entries[512 + 200 + i][1] for i in range(56)]
    assert core.responses[4][1:] == [entries[256 + i][0] for i in range(256)]
    assert all(len(r) == 1 for r in core.responses[1:4])


def test_capture_read_while_running_is_busy():
    system = started_system()
    run_until_residual(system)
    system.command(CAPTURE_START)
    system.step()
    system.core.responses.clear()
    system.command(CAPTURE_READ, (4 << 32) | 1)
    system.command(CAPTURE_START)
    system.command(0x3F)
    system.step()
    assert [r[0] >> 40 & 0xFF for r in system.core.responses] == [BUSY, BUSY, UNKNOWN]
    assert all(len(r) == 1 for r in system.core.responses)
    assert system.core.capture_running


# Reference buffer

def test_reference_buffer_addressing():
    tx = model.TransmitSide()
    tx.release()
    lanes = (1 << 448) | 1
    outputs = [tx.clock(edge * lanes, valid=(edge != 5)) for edge in range(1, 132)]
    assert [tx.buffers[7][a] for a in (1, 2, 3, 127, 0)] == [4, 0, 6, 130, 131]
    assert tx.buffers[0][1] == 4 and tx.buffers[3][1] == 0
    assert outputs[2] == (lanes, 1) and outputs[6] == (5 * lanes, 0)
    tx.clock(132 * lanes, True)
    assert tx.buffers[0][1] == 132 and tx.pointer == 1
