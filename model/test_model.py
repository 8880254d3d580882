# Reference model checks

import numpy as np
import pytest

import make_cases
import tracker_model as model

# limits in LSB (complex rms) and dB
FLOOR_LIMIT = 4.0
FLOAT_LIMIT = 4.0
TRACKING_GAIN_DB = 2.0

STATIC = make_cases.SlotPlan(symbols=24, snr_db=None, drift=0.0, seed_error=0.0)
DRIFTING = make_cases.SlotPlan(symbols=44, snr_db=40.0, drift=0.005, seed_error=0.1)
TRACKED = make_cases.SlotPlan(symbols=44, snr_db=25.0, drift=0.005, seed_error=0.05)


@pytest.fixture
def say(capsys):
    def emit(text):
        with capsys.disabled():
            print(f"\n    {text}", flush=True)
    return emit


def prepare(seed, users16, modulation, mu, plans):
    rng = np.random.default_rng(seed)
    config = make_cases.draw_configuration(rng, users16, modulation, mu)
    slots = [make_cases.make_slot(rng, config, plan) for plan in plans]
    return config, slots


def start(config, slot, chips_per_pass=8):
    tracker = model.Tracker(chips_per_pass)
    for address, data in config.register_writes():
        tracker.write_register(address, data)
    load_slot(tracker, slot)
    return tracker


def load_slot(tracker, slot):
    for first, word in slot.stimulus.seeds:
        tracker.write_seed(first, word)
    for first, word in slot.stimulus.samples:
        tracker.write_sample(first, word)


def symbol_start(symbol):
    field, index = divmod(symbol, model.FIELD_SYMBOLS)
    return field * (model.FIELD_CHIPS + model.MIDAMBLE_CHIPS) + model.SPREADING_FACTOR * index


def model_reconstruction(tracker):
    return np.array([[complex(*value) for value in antenna] for antenna in tracker.last_reconstruction])


def live_taps(tracker):
    return np.array([[complex(*value) for value in antenna] for antenna in tracker.taps])


def float_reconstruction(taps, config, chips, symbol):
    # Chips before the slot are zero, chips 352 to 495 are the midamble.
    start_chip = symbol_start(symbol)
    reconstruction = np.zeros((model.ANTENNAS, model.SPREADING_FACTOR), complex)
    for tap in range(model.TAPS_PER_ANTENNA):
        user, delay = divmod(tap, config.delays)
        for j in range(model.SPREADING_FACTOR):
            chip = start_chip + j - delay
            if chip >= 0:
                reconstruction[:, j] += taps[:, tap] / 16 * chips[user, chip]
    return reconstruction


def rms(values):
    return float(np.sqrt(np.mean(np.abs(values) ** 2)))


# checks run on the model and on broken copies of it

def check_scale(modulation, say):
    config, (slot,) = prepare(201, True, modulation, 0, [STATIC])
    tracker = start(config, slot)
    for first, word in slot.stimulus.decisions:
        tracker.decide(first, word)
    error = float(np.sqrt(np.mean(tracker.symbol_error_power)))
    signal = rms(slot.received)
    say(f"scale, modulation {modulation:04x}: signal rms {signal:.0f}, error rms {error:.2f} LSB")
    return error < FLOOR_LIMIT


def check_tracking(modulation, say):
    error_power = {}
    for mu in (0, 4096):
        config, (slot,) = prepare(202, True, modulation, mu, [DRIFTING])
        tracker = start(config, slot)
        for first, word in slot.stimulus.decisions:
            tracker.decide(first, word)
        error_power[mu] = np.mean(tracker.symbol_error_power)
    gain = 10 * np.log10(error_power[0] / error_power[4096])
    say(f"tracking, modulation {modulation:04x}: frozen {10 * np.log10(error_power[0]):.1f} dB, "
        f"tracked {10 * np.log10(error_power[4096]):.1f} dB, gain {gain:.1f} dB")
    return gain >= TRACKING_GAIN_DB


def check_history(say):
    config, (first_slot, second_slot) = prepare(203, True, 0x00FF, 4096, [TRACKED, TRACKED])
    tracker = start(config, first_slot)
    differences = {}

    # symbol 22 follows the midamble tail
    for symbol, (first, word) in enumerate(first_slot.stimulus.decisions):
        taps = live_taps(tracker)
        tracker.decide(first, word)
        if symbol == model.FIELD_SYMBOLS:
            expected = float_reconstruction(taps, config, first_slot.chips, symbol)
            differences["symbol 22"] = rms(model_reconstruction(tracker) - expected)

    # symbol 0 of the next slot starts from a cleared history
    load_slot(tracker, second_slot)
    taps = live_taps(tracker)
    tracker.decide(*second_slot.stimulus.decisions[0])
    expected = float_reconstruction(taps, config, second_slot.chips, 0)
    differences["symbol 0"] = rms(model_reconstruction(tracker) - expected)

    say("history: " + ", ".join(f"{name} differs by {value:.2f} LSB rms" for name, value in differences.items()))
    return max(differences.values()) < FLOAT_LIMIT


def check_mapping(users16, say):
    config, (slot,) = prepare(204, users16, 0x5A5A, 0, [STATIC])
    tracker = start(config, slot)
    differences = []
    for symbol, (first, word) in enumerate(slot.stimulus.decisions[:4]):
        tracker.decide(first, word)
        start_chip = symbol_start(symbol)
        expected = slot.received[:, start_chip:start_chip + model.SPREADING_FACTOR]
        differences.append(rms(model_reconstruction(tracker) - expected))
    layout = "16x8" if users16 else "8x16"
    say(f"mapping {layout}: model against the true channel, {max(differences):.2f} LSB rms at worst")
    return max(differences) < FLOAT_LIMIT


# modulation scale and tracking

@pytest.mark.parametrize("modulation", [0x0000, 0xFFFF], ids=["qpsk", "16qam"])
def test_scale_reaches_floor(modulation, say):
    assert check_scale(modulation, say)


@pytest.mark.parametrize("modulation", [0x0000, 0xFFFF], ids=["qpsk", "16qam"])
def test_tracking_beats_frozen_taps(modulation, say):
    assert check_tracking(modulation, say)


# history before each field

def test_history_matches_float(say):
    assert check_history(say)


# tap index mappings

@pytest.mark.parametrize("users16", [True, False], ids=["16x8", "8x16"])
def test_mapping_matches_float(users16, say):
    assert check_mapping(users16, say)


# every check fails on a broken model

def break_scale(monkeypatch):
    monkeypatch.setattr(model, "SCALE_QPSK", 256)
    monkeypatch.setattr(model, "SCALE_16QAM", 256)


def break_16qam_scale(monkeypatch):
    monkeypatch.setattr(model, "SCALE_16QAM", model.SCALE_QPSK)


def break_conjugate(monkeypatch):
    def plain_product(errors, chips, first_chip, end_chip):
        gradient_i = gradient_q = 0
        for j, chip_i, chip_q, _ in chips:
            if first_chip <= j < end_chip:
                error_i, error_q = errors[j]
                gradient_i += error_i * chip_i - error_q * chip_q
                gradient_q += error_q * chip_i + error_i * chip_q
        return gradient_i, gradient_q
    monkeypatch.setattr(model, "correlate", plain_product)


def break_history_clear(monkeypatch):
    monkeypatch.setattr(model.Tracker, "clear_history", lambda self: None)


def break_midamble_tail(monkeypatch):
    monkeypatch.setattr(model.Tracker, "load_midamble_tail", lambda self: None)


def break_midamble_scale(monkeypatch):
    tail = model.midamble_tail
    monkeypatch.setattr(model, "midamble_tail",
                        lambda basic, shift: [chip._replace(midamble=False) for chip in tail(basic, shift)])


def break_mapping(monkeypatch):
    mapping = model.tap_user_delay
    monkeypatch.setattr(model, "tap_user_delay", lambda tap, users16: mapping(tap, not users16))


BROKEN = [
    ("scale 1 on qpsk", break_scale, lambda say: check_scale(0x0000, say)),
    ("scale 1 on 16qam", break_scale, lambda say: check_scale(0xFFFF, say)),
    ("16qam with the qpsk scale", break_16qam_scale, lambda say: check_scale(0xFFFF, say)),
    ("gradient without conjugate", break_conjugate, lambda say: check_tracking(0xFFFF, say)),
    ("no history clear", break_history_clear, check_history),
    ("no midamble tail", break_midamble_tail, check_history),
    ("midamble scaled as data", break_midamble_scale, check_history),
    ("16x8 read as 8x16", break_mapping, lambda say: check_mapping(True, say)),
    ("8x16 read as 16x8", break_mapping, lambda say: check_mapping(False, say)),
]


@pytest.mark.parametrize("breakage, check", [(b, c) for _, b, c in BROKEN], ids=[name for name, _, _ in BROKEN])
def test_check_fails_on_broken_model(breakage, check, monkeypatch, say):
    breakage(monkeypatch)
    assert not check(say)


# arithmetic against worked values

def test_arithmetic_examples():
    assert model.step_quotient(4096, False, 4096) == 2896
    assert model.step_quotient(4096, True, 4096) == 1296
    assert model.step_quotient(4096, True, 820) == 5184
    assert model.step_quotient(65535, True, 1024) == 82942
    assert model.update_power(4096, 0b0000, True) == 3686
    assert model.update_power(4096, 0b1010, True) == 4506
    assert model.decision_power(0b1111, False) == 4096
    assert model.decision_power(0b1010, True) == 7380
    assert model.round_update(-1, 32768) == 0
    assert model.round_update(-3, 32768) == -1
    assert model.round_update(1, 32768) == 1
    assert model.scale_tap(-1, 181) == -1
    assert model.scale_tap(-32768, 181) == -23168
    assert model.scale_tap(32767, 81) == 10367


def test_spreading_example():
    # I +3, Q -1; chip 1 inverted by the code, chip 2 by the scrambling code
    chips = model.spread(0b0110, 0b0010, 0b0100, True)
    assert (chips[0].i, chips[0].q) == (3, -1)
    assert (chips[1].i, chips[1].q) == (-3, 1)
    assert (chips[2].i, chips[2].q) == (-3, 1)
    assert all(chip.valid and not chip.midamble for chip in chips)
    qpsk = model.spread(0b0110, 0b0010, 0b0100, False)
    assert (qpsk[0].i, qpsk[0].q) == (1, -1)
    assert (qpsk[1].i, qpsk[1].q) == (-1, 1)


def test_midamble_tail_example():
    chips = model.midamble_tail(1 << 5, 3)
    assert len(chips) == 16
    assert [chip.i for chip in chips] == [1, 1, -1] + [1] * 13
    assert all(chip.i == chip.q and chip.valid and chip.midamble for chip in chips)


def test_tap_index_example():
    assert model.tap_user_delay(0b10110101, True) == (6, 5)
    assert model.tap_user_delay(0b10110101, False) == (3, 5)


def test_sample_memory_mapping():
    tracker = model.Tracker()
    for chip in range(model.SLOT_CHIPS):
        tracker.write_sample(chip == 0, model.pack_complex(chip, -chip))
    memory0, memory1 = tracker.sample_memory
    assert [memory0[address][0][0] for address in range(496)] == list(range(496))
    assert [memory1[address][0][0] for address in range(352, 496)] == list(range(352, 496))
    assert [memory1[address][0][0] for address in range(352)] == list(range(496, 848))
    assert memory1[0][0] == (496, -496)
    assert [sample[0][0] for sample in tracker.symbol_samples(22)] == list(range(496, 512))
    assert [sample[0][0] for sample in tracker.symbol_samples(21)] == list(range(336, 352))
    assert [sample[0][0] for sample in tracker.symbol_samples(43)] == list(range(832, 848))

    # words after chip 863 wait for the next first flag
    tracker.write_sample(False, 0)
    assert tracker.sync_errors["sample"] == 1


# registers and streams

def test_registers_and_configuration():
    tracker = model.Tracker()
    assert tracker.registers[model.REGISTER_CONTROL] == 1
    assert tracker.registers[model.REGISTER_STEP] == 0x100
    tracker.write_register(model.REGISTER_STEP, 0xFFFFFFFF)
    tracker.write_register(0x0090, 0x1234)
    tracker.write_register(model.REGISTER_ID, 0x1234)
    assert tracker.registers[model.REGISTER_STEP] == 0xFFFF
    assert 0x0090 not in tracker.registers and model.REGISTER_ID not in tracker.registers

    config, _ = prepare(205, False, 0x00A5, 0x0C00, [])
    for address, data in config.register_writes():
        tracker.write_register(address, data)
    assert model.Configuration.from_registers(tracker.registers) == config


def test_register_copy_at_seed_first(say):
    config, (slot, next_slot) = prepare(206, True, 0x0F0F, 0x0800, [TRACKED, TRACKED])
    reference = start(config, slot)
    changed = start(config, slot)
    changed.write_register(model.REGISTER_STEP, 0x4000)
    changed.write_register(model.REGISTER_CONTROL, 0)
    for first, word in slot.stimulus.decisions[:4]:
        assert changed.decide(first, word) == reference.decide(first, word)

    # the next seed set takes the new copy
    for first, word in slot.stimulus.decisions[4:]:
        changed.decide(first, word)
    load_slot(changed, next_slot)
    assert changed.config.mu == 0x4000 and not changed.config.users16
    say("a register write during a slot applies from the next seed set")


def test_stream_sync_rules():
    plan = make_cases.SlotPlan(symbols=44)
    config, (slot,) = prepare(207, True, 0x0000, 0x0800, [plan])
    tracker = model.Tracker()
    for address, data in config.register_writes():
        tracker.write_register(address, data)

    # a seed word without first at word 0 is dropped
    tracker.write_seed(False, 0xFFFF)
    assert tracker.sync_errors["seed"] == 1 and tracker.taps[0][0] == (0, 0)

    # decisions wait for the seed set, and symbol 0 needs its first flag
    first_word = slot.stimulus.decisions[0][1]
    with pytest.raises(model.StimulusError):
        tracker.decide(True, first_word)
    load_slot(tracker, slot)
    assert tracker.decide(False, first_word) is None
    assert tracker.sync_errors["decision"] == 1

    # the set is released after symbol 43
    for first, word in slot.stimulus.decisions:
        assert len(tracker.decide(first, word)) == model.TAP_WORDS
    assert not tracker.seeds_complete
    with pytest.raises(model.StimulusError):
        tracker.decide(True, first_word)


def test_decision_first_mid_slot(say):
    # QPSK users keep every power estimate at 4096, so the steps do not depend on the past
    config, (slot,) = prepare(208, True, 0x0000, 0x1000, [make_cases.SlotPlan(symbols=6)])
    tracker = start(config, slot)
    for first, word in slot.stimulus.decisions[:5]:
        output = tracker.decide(first, word)
    restart_word = slot.stimulus.decisions[0][1]
    restarted = tracker.decide(True, restart_word)
    assert tracker.sync_errors["decision"] == 1 and tracker.symbol == 1

    # a fresh tracker seeded with the live taps must give the same words
    fresh = model.Tracker()
    for address, data in config.register_writes():
        fresh.write_register(address, data)
    for number in range(model.SEED_WORDS):
        antenna, group = divmod(number, 32)
        word = 0
        for k in range(4):
            tap = 4 * group + k
            pair_word = output[tap + 128 * (antenna & 1)] >> 32 * (antenna >> 1)
            word |= (pair_word & 0xFFFFFFFF) << 32 * k
        fresh.write_seed(number == 0, word)
    for first, word in slot.stimulus.samples:
        fresh.write_sample(first, word)
    assert fresh.decide(True, restart_word) == restarted
    say("decision_first at symbol 5 restarts symbol 0 with live taps and a cleared history")


def test_frozen_taps_stream_the_seeds():
    config, (slot,) = prepare(209, False, 0x0000, 0, [make_cases.SlotPlan(symbols=1)])
    tracker = start(config, slot)
    words = tracker.decide(*slot.stimulus.decisions[0])
    assert [word >> 128 for word in words] == [0] * 255 + [1]
    for k, word in enumerate(words):
        for pair in range(model.PAIRS):
            antenna = 2 * pair + (k >> 7)
            real, imaginary = slot.seeds[antenna, k & 0x7F]
            assert model.unpack_complex(word >> 32 * pair) == (real, imaginary)


def test_steps_follow_previous_decision():
    plan = make_cases.SlotPlan(symbols=3, inner_users=16)
    config, (slot,) = prepare(210, True, 0xFFFF, 0x1000, [plan])
    tracker = start(config, slot)
    steps = []
    for first, word in slot.stimulus.decisions:
        tracker.decide(first, word)
        steps.append(tracker.last_steps[0])
    assert steps == [4096 * 81 * 16 // 4096, 4096 * 81 * 16 // 3686, 4096 * 81 * 16 // 3327]


def test_pass_rounding(say):
    config, (slot,) = prepare(211, True, 0x3C3C, 0x1000, [make_cases.SlotPlan(symbols=1)])
    words = {}
    for chips_per_pass in (8, 16):
        tracker = start(config, slot, chips_per_pass)
        tracker.decide(*slot.stimulus.decisions[0])
        words[chips_per_pass] = live_taps(tracker)
    difference = words[8] - words[16]
    largest = max(np.max(np.abs(difference.real)), np.max(np.abs(difference.imag)))
    differing = int(np.count_nonzero(difference.real) + np.count_nonzero(difference.imag))
    say(f"P=8 against P=16 after one symbol: {differing} rails differ, by at most {largest:.0f}")
    assert largest == 1 and differing > 0


# case files against an independent formulation

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def split_slots(words, width):
    slots = []
    for word in words:
        if word >> width & 1 or not slots:
            slots.append([])
        slots[-1].append(word & ((1 << width) - 1))
    return slots


def signed_rails(words, count):
    values = np.array([[word >> 32 * index & 0xFFFFFFFF for index in range(count)] for word in words],
                      dtype=np.int64)
    real = values & 0xFFFF
    imaginary = values >> 16
    return np.where(real >= 0x8000, real - 0x10000, real), np.where(imaginary >= 0x8000, imaginary - 0x10000, imaginary)


def slot_chip_rails(registers, nibbles):
    """Chip rails of every user indexed by slot chip, with the midamble in place."""
    users16 = registers.get(0x0004, 1) & 1
    modulation = registers.get(0x0008, 0)
    scramble = registers.get(0x0010, 0)
    basic = sum(registers.get(0x0080 + 4 * index, 0) << 32 * index for index in range(4))
    real = np.zeros((16, 864), np.int64)
    imaginary = np.zeros((16, 864), np.int64)
    midamble = np.zeros((16, 864), bool)
    for user in range(16):
        qam = modulation >> user & 1
        user_register = registers.get(0x0040 + 4 * user, 0)
        pattern = (user_register ^ scramble) & 0xFFFF
        shift = user_register >> 16 & 0x7F
        for symbol, word in enumerate(nibbles):
            nibble = word >> 4 * user & 0xF
            value_i = (1 - 2 * (nibble & 1)) * (1 + 2 * (nibble >> 1 & 1) * qam)
            value_q = (1 - 2 * (nibble >> 2 & 1)) * (1 + 2 * (nibble >> 3 & 1) * qam)
            for j in range(16):
                sign = 1 - 2 * (pattern >> j & 1)
                chip = symbol_start(symbol) + j
                real[user, chip] = value_i * sign
                imaginary[user, chip] = value_q * sign
        for index in range(144):
            value = 1 - 2 * (basic >> (index + shift) % 128 & 1)
            real[user, 352 + index] = imaginary[user, 352 + index] = value
            midamble[user, 352 + index] = True
    return users16, modulation, real, imaginary, midamble


def vector_slot(registers, seeds, samples, nibbles, power, chips_per_pass):
    users16, modulation, chip_real, chip_imaginary, chip_midamble = slot_chip_rails(registers, nibbles)
    mu = registers.get(0x000C, 0x100) & 0xFFFF
    delays = 8 if users16 else 16
    tap_user = np.arange(128) // delays
    tap_delay = np.arange(128) % delays
    qam = np.array([modulation >> user & 1 for user in range(16)], bool)
    scale = np.where(qam, 81, 181)

    # live taps (antenna, tap) and samples (antenna, slot chip)
    tap_i = seeds[0].reshape(8, 128)
    tap_q = seeds[1].reshape(8, 128)
    sample_i, sample_q = samples[0].T, samples[1].T

    taps = []
    for symbol, word in enumerate(nibbles):
        steps = np.minimum(65535, mu * scale * 16 // np.maximum(power, 1024))
        chip = symbol_start(symbol) + np.arange(16)[None, :] - tap_delay[:, None]
        valid = chip >= 0
        chip = np.where(valid, chip, 0)
        c_i = chip_real[tap_user[:, None], chip] * valid
        c_q = chip_imaginary[tap_user[:, None], chip] * valid
        use16 = qam[tap_user][:, None] & ~chip_midamble[tap_user[:, None], chip]

        # reconstruction and error for every antenna at once
        scaled_i = np.where(use16, (tap_i * 81 >> 8)[:, :, None], (tap_i * 181 >> 8)[:, :, None])
        scaled_q = np.where(use16, (tap_q * 81 >> 8)[:, :, None], (tap_q * 181 >> 8)[:, :, None])
        sum_i = (scaled_i * c_i - scaled_q * c_q).sum(axis=1)
        sum_q = (scaled_i * c_q + scaled_q * c_i).sum(axis=1)
        start_chip = symbol_start(symbol)
        error_i = np.clip(sample_i[:, start_chip:start_chip + 16] - (sum_i + 8 >> 4), -32768, 32767)
        error_q = np.clip(sample_q[:, start_chip:start_chip + 16] - (sum_q + 8 >> 4), -32768, 32767)

        # one rounded, saturated update per pass
        step = steps[tap_user][None, :]
        for first_chip in range(0, 16, chips_per_pass):
            lanes = slice(first_chip, min(16, first_chip + chips_per_pass))
            gradient_i = (error_i[:, None, lanes] * c_i[None, :, lanes] + error_q[:, None, lanes] * c_q[None, :, lanes]).sum(axis=2)
            gradient_q = (error_q[:, None, lanes] * c_i[None, :, lanes] - error_i[:, None, lanes] * c_q[None, :, lanes]).sum(axis=2)
            tap_i = np.clip(tap_i + (gradient_i * step + 32768 >> 16), -32768, 32767)
            tap_q = np.clip(tap_q + (gradient_q * step + 32768 >> 16), -32768, 32767)
        taps.append((tap_i.copy(), tap_q.copy()))

        # power estimate from this decision
        for user in range(16):
            nibble = word >> 4 * user & 0xF
            value_i = (1 + 2 * (nibble >> 1 & 1) * qam[user]) ** 2
            value_q = (1 + 2 * (nibble >> 3 & 1) * qam[user]) ** 2
            weight = (value_i + value_q) * (410 if qam[user] else 2048)
            power[user] += weight - power[user] >> 3
    return taps


def tap_words_to_arrays(words):
    real, imaginary = signed_rails(words, 4)
    tap_i = np.zeros((8, 128), np.int64)
    tap_q = np.zeros((8, 128), np.int64)
    for k in range(256):
        for pair in range(4):
            tap_i[2 * pair + (k >> 7), k & 0x7F] = real[k, pair]
            tap_q[2 * pair + (k >> 7), k & 0x7F] = imaginary[k, pair]
    return tap_i, tap_q


CASE_NAMES = [case.name for case in make_cases.CASES]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_independent_formulation(name, say):
    folder = make_cases.CASES_DIRECTORY / name
    segments = sorted(folder.glob("seg*_counts.hex"))
    assert segments, f"no case files in {folder}; run the case generator first"
    for counts_path in segments:
        prefix = counts_path.name.split("_")[0]
        counts = read_hex(counts_path)
        lines = {kind: (folder / f"{prefix}_{kind}.hex").read_text().split()
                 for kind in ("regs", "samples", "seeds", "decisions", "taps_p8", "taps_p16")}
        widths = {"regs": 12, "samples": 65, "seeds": 33, "decisions": 17, "taps_p8": 33, "taps_p16": 33}
        for kind, width in widths.items():
            assert {len(line) for line in lines[kind]} == {width}, f"{prefix}_{kind} line width"
        assert counts == [len(lines[kind]) for kind in ("regs", "samples", "seeds", "decisions", "taps_p8")]
        assert len(lines["taps_p16"]) == counts[4] == 256 * counts[3]

        registers = {}
        for value in (int(line, 16) for line in lines["regs"]):
            registers[value >> 32] = value & 0xFFFFFFFF
        seed_slots = split_slots([int(line, 16) for line in lines["seeds"]], 128)
        sample_slots = split_slots([int(line, 16) for line in lines["samples"]], 256)
        runs = split_slots([int(line, 16) for line in lines["decisions"]], 64)

        # Each run reads its own slot of samples. A run after a full slot takes the next
        # seed set, and one that restarts a slot keeps the live taps.
        plan = []
        seed_index = -1
        for number, nibbles in enumerate(runs):
            full = number == 0 or len(runs[number - 1]) == model.SLOT_SYMBOLS
            if full:
                seed_index += 1
            plan.append((seed_index if full else None, number, nibbles))
        assert seed_index == len(seed_slots) - 1 and len(runs) == len(sample_slots)

        for chips_per_pass in (8, 16):
            expected = [int(line, 16) for line in lines[f"taps_p{chips_per_pass}"]]
            power = np.full(16, 4096, np.int64)
            symbol = 0
            live = None
            for seed_index, sample_index, nibbles in plan:
                samples = sample_slots[sample_index]
                assert len(samples) >= symbol_start(len(nibbles) - 1) + model.SPREADING_FACTOR
                if seed_index is None:
                    start_taps = live
                else:
                    assert len(seed_slots[seed_index]) == 256
                    start_taps = signed_rails(seed_slots[seed_index], 4)
                taps = vector_slot(registers, start_taps, signed_rails(samples, 8), nibbles, power, chips_per_pass)
                for tap_i, tap_q in taps:
                    words = expected[256 * symbol:256 * symbol + 256]
                    assert [word >> 128 for word in words] == [0] * 255 + [1]
                    got_i, got_q = tap_words_to_arrays([word & ((1 << 128) - 1) for word in words])
                    assert np.array_equal(got_i, tap_i) and np.array_equal(got_q, tap_q), \
                        f"{name} {prefix} P={chips_per_pass}: symbol {symbol} differs"
                    symbol += 1
                live = taps[-1]
        say(f"{name} {prefix}: {counts[3]} symbols agree at P=8 and P=16")


def test_generator_is_reproducible(say):
    case = next(case for case in make_cases.CASES if case.name == "saturate")
    files, _ = make_cases.build_case(case, say=lambda text: None)
    folder = make_cases.CASES_DIRECTORY / case.name
    for name, text in files.items():
        assert (folder / name).read_text() == text, f"{name} is not what the generator writes"
    say(f"saturate: {len(files)} files rebuilt byte for byte")
