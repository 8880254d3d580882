#!/usr/bin/env python3
# Tracker test case generator

import argparse
import sys
import time
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tracker_model as model

CASES_DIRECTORY = Path(__file__).resolve().parents[1] / "tests" / "cases"
BLOCKS = model.SLOT_CHIPS // model.SPREADING_FACTOR
MIDAMBLE_BLOCKS = range(model.FIELD_CHIPS // model.SPREADING_FACTOR,
                        (model.FIELD_CHIPS + model.MIDAMBLE_CHIPS) // model.SPREADING_FACTOR)

# Writes that must change nothing: the ID, two unmapped addresses and a status clear.
# Address 0x1044 lands on USER1 if address bit 12 is not decoded.
UNMAPPED_WRITES = ((0x0000, 0x12345678), (0x0090, 0xFFFFFFFF), (0x1044, 0x0055AAAA), (0x0014, 0x0000000F))


@dataclass
class SlotPlan:
    symbols: int = model.SLOT_SYMBOLS
    received_rms: float = 3000.0
    snr_db: float = 25.0
    drift: float = 0.005
    seed_error: float = 0.05
    inner_users: int = 0
    seeded: bool = True
    same_paths: bool = False
    sample_chips: int = model.SLOT_CHIPS


@dataclass
class SegmentPlan:
    users16: bool
    modulation: int
    mu: int
    slots: list
    random_magnitude: bool = False
    extra_writes: tuple = ()


@dataclass
class CasePlan:
    name: str
    seed: int
    segments: list


# Users below inner_users send only inner 16QAM points, which pulls their power
# estimate under the 1024 floor after 21 decisions. In the saturate case the step
# reaches 65535 only from symbol 15 on, so that case runs 20 symbols.
#
# A slot without a seed set starts on the live taps, with a decision_first in place
# of the previous slot's next symbol. In the restart case slot 1 takes the place of
# symbol 22 and slot 2 that of symbol 10. Slot 1's samples stop after field 1, so
# that slot 2's first word arrives in mid-slot.
CASES = [
    CasePlan("workload", 1101, [SegmentPlan(True, 0xFFFF, 0x0800, [SlotPlan()])]),
    CasePlan("qpsk8", 1102, [
        SegmentPlan(False, 0x0000, 0x1000, [SlotPlan(symbols=24)], random_magnitude=True)]),
    CasePlan("mixed", 1103, [
        SegmentPlan(True, 0x3C5A, 0x0C00, [SlotPlan(symbols=24, inner_users=4)], random_magnitude=True,
                    extra_writes=UNMAPPED_WRITES)]),
    CasePlan("saturate", 1104, [
        SegmentPlan(True, 0xFFFF, 0xFFFF, [
            SlotPlan(symbols=20, received_rms=24000.0, snr_db=20.0, drift=0.1, seed_error=0.5,
                     inner_users=8)])]),
    CasePlan("two_slots", 1105, [
        SegmentPlan(True, 0x0F0F, 0x0800, [SlotPlan(inner_users=1), SlotPlan(inner_users=1)])]),
    CasePlan("reset_core", 1106, [
        SegmentPlan(True, 0x00FF, 0x0800, [SlotPlan(symbols=10)]),
        SegmentPlan(False, 0x00A5, 0x1000, [SlotPlan()], random_magnitude=True)]),
    CasePlan("restart", 1107, [
        SegmentPlan(True, 0x5A5A, 0x0C00, [
            SlotPlan(symbols=22, inner_users=2),
            SlotPlan(symbols=10, inner_users=2, seeded=False, same_paths=True,
                     sample_chips=model.FIELD_CHIPS),
            SlotPlan(symbols=24, inner_users=2, seeded=False, same_paths=True)])]),
]


@dataclass
class Paths:
    first: np.ndarray
    second: np.ndarray
    rate: np.ndarray
    start_block: int = 0


@dataclass
class Slot:
    paths: Paths
    channel: np.ndarray
    chips: np.ndarray
    symbols: np.ndarray
    nibbles: np.ndarray
    received: np.ndarray
    seeds: np.ndarray
    clipped_samples: int
    clipped_seeds: int
    stimulus: model.SlotStimulus = field(repr=False)


def complex_gaussian(rng, shape):
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2)


def draw_configuration(rng, users16, modulation, mu):
    return model.Configuration(
        users16=users16,
        modulation=modulation,
        mu=mu,
        scramble=int(rng.integers(0, 1 << 16)),
        codes=tuple(int(value) for value in rng.integers(0, 1 << 16, model.USERS)),
        shifts=tuple(int(value) for value in rng.integers(0, 128, model.USERS)),
        midamble=int.from_bytes(rng.bytes(16), "little"),
    )


def active_users(config):
    return model.USERS if config.users16 else model.USERS // 2


def draw_paths(rng, config, plan):
    users, delays = active_users(config), config.delays

    # set the mean power per user and delay
    profile = np.exp(-np.arange(delays) / (delays / 3))
    profile /= profile.sum()
    user_power = 10 ** (rng.uniform(-2.0, 2.0, users) / 10)
    user_power /= user_power.sum()
    sigma = plan.received_rms * np.sqrt(user_power[:, None] * profile[None, :])

    # two independent draws and a slow turn rate for each path
    first = sigma * complex_gaussian(rng, (model.ANTENNAS, users, delays))
    second = sigma * complex_gaussian(rng, (model.ANTENNAS, users, delays))
    rate = plan.drift * rng.uniform(0.5, 1.0, first.shape) * rng.choice((-1, 1), first.shape)
    return Paths(first, second, rate)


def slot_channel(paths):
    # rotate each path between its two draws, one step a 16-chip block
    blocks = paths.start_block + np.arange(BLOCKS)
    angle = paths.rate[None] * blocks[:, None, None, None]
    return paths.first[None] * np.cos(angle) + paths.second[None] * np.sin(angle)


def rail_bits(value):
    return int(value < 0), int(abs(value) == 3)


def draw_symbols(rng, config, plan, random_magnitude):
    symbols = np.zeros((model.SLOT_SYMBOLS, model.USERS), complex)
    nibbles = np.zeros((model.SLOT_SYMBOLS, model.USERS), int)
    for user in range(model.USERS):
        active = user < active_users(config)
        qam = config.is_16qam(user)
        if not active:
            levels = None
        elif qam and user >= plan.inner_users:
            levels = (-3, -1, 1, 3)
        else:
            levels = (-1, 1)
        for symbol in range(model.SLOT_SYMBOLS):
            if levels is None:
                nibbles[symbol, user] = rng.integers(0, 16) if random_magnitude else 0
                continue
            real, imaginary = rng.choice(levels, 2)
            sign_i, magnitude_i = rail_bits(real)
            sign_q, magnitude_q = rail_bits(imaginary)
            if not qam and random_magnitude:
                magnitude_i, magnitude_q = rng.integers(0, 2, 2)
            nibbles[symbol, user] = sign_i | magnitude_i << 1 | sign_q << 2 | magnitude_q << 3
            symbols[symbol, user] = real + 1j * imaginary
    return symbols, nibbles


def transmitted_chips(config, symbols):
    chips = np.zeros((model.USERS, model.SLOT_CHIPS), complex)
    field2 = model.FIELD_CHIPS + model.MIDAMBLE_CHIPS
    for user in range(active_users(config)):
        norm = 1 / np.sqrt(10) if config.is_16qam(user) else 1 / np.sqrt(2)

        # spread the data fields
        pattern = config.codes[user] ^ config.scramble
        signs = np.array([1 - 2 * (pattern >> j & 1) for j in range(model.SPREADING_FACTOR)])
        data = (symbols[:, user, None] * signs[None, :]).reshape(-1) * norm
        chips[user, :model.FIELD_CHIPS] = data[:model.FIELD_CHIPS]
        chips[user, field2:field2 + model.FIELD_CHIPS] = data[model.FIELD_CHIPS:]

        # insert the shifted midamble
        shift = config.shifts[user]
        bits = np.array([config.midamble >> (index + shift) % model.MIDAMBLE_PERIOD & 1
                         for index in range(model.MIDAMBLE_CHIPS)])
        chips[user, model.FIELD_CHIPS:field2] = (1 + 1j) * (1 - 2 * bits) / np.sqrt(2)
    return chips


def receive(channel, chips):
    users, delays = channel.shape[2], channel.shape[3]
    received = np.zeros((model.ANTENNAS, model.SLOT_CHIPS), complex)
    for delay in range(delays):
        delayed = np.zeros((users, model.SLOT_CHIPS), complex)
        delayed[:, delay:] = chips[:users, :model.SLOT_CHIPS - delay]
        gains = np.repeat(channel[:, :, :, delay], model.SPREADING_FACTOR, axis=0)
        received += np.einsum("nau,un->an", gains, delayed)
    return received


def quantize16(values):
    rails = np.stack([values.real, values.imag], axis=-1)
    rounded = np.rint(rails)
    clipped = np.clip(rounded, model.WORD16_MIN, model.WORD16_MAX)
    return clipped.astype(np.int64), int(np.count_nonzero(clipped != rounded))


def tap_index(user, delay, users16):
    return user << 3 | delay if users16 else user << 4 | delay


def draw_seeds(rng, config, channel, plan):
    users, delays = channel.shape[2], channel.shape[3]
    estimate = channel[list(MIDAMBLE_BLOCKS)].mean(axis=0)
    spread_rms = np.sqrt(np.mean(np.abs(estimate) ** 2))
    estimate = estimate + plan.seed_error * spread_rms * complex_gaussian(rng, estimate.shape)
    taps = np.zeros((model.ANTENNAS, model.TAPS_PER_ANTENNA), complex)
    for user in range(users):
        for delay in range(delays):
            taps[:, tap_index(user, delay, config.users16)] = 16 * estimate[:, user, delay]
    return quantize16(taps)


def seed_words(seeds):
    words = []
    for number in range(model.SEED_WORDS):
        antenna, group = divmod(number, 32)
        word = 0
        for k in range(4):
            real, imaginary = seeds[antenna, 4 * group + k]
            word |= model.pack_complex(int(real), int(imaginary)) << 32 * k
        words.append((number == 0, word))
    return words


def sample_words(samples):
    words = []
    for chip in range(model.SLOT_CHIPS):
        word = 0
        for antenna in range(model.ANTENNAS):
            real, imaginary = samples[antenna, chip]
            word |= model.pack_complex(int(real), int(imaginary)) << 32 * antenna
        words.append((chip == 0, word))
    return words


def decision_words(nibbles, count):
    words = []
    for symbol in range(count):
        word = 0
        for user in range(model.USERS):
            word |= int(nibbles[symbol, user]) << 4 * user
        words.append((symbol == 0, word))
    return words


def make_slot(rng, config, plan, random_magnitude=False, previous=None):
    if plan.same_paths:
        paths = replace(previous.paths, start_block=previous.paths.start_block + BLOCKS)
    else:
        paths = draw_paths(rng, config, plan)
    channel = slot_channel(paths)
    symbols, nibbles = draw_symbols(rng, config, plan, random_magnitude)
    chips = transmitted_chips(config, symbols)

    # add noise at the set SNR and quantize
    received = receive(channel, chips)
    if plan.snr_db is not None:
        noise_rms = plan.received_rms * 10 ** (-plan.snr_db / 20)
        received = received + noise_rms * complex_gaussian(rng, received.shape)
    samples, clipped_samples = quantize16(received)
    seeds, clipped_seeds = draw_seeds(rng, config, channel, plan)

    stimulus = model.SlotStimulus(
        seeds=seed_words(seeds) if plan.seeded else [],
        samples=sample_words(samples)[:plan.sample_chips],
        decisions=decision_words(nibbles, plan.symbols),
    )
    return Slot(paths, channel, chips, symbols, nibbles, received, seeds, clipped_samples,
                clipped_seeds, stimulus)


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def flagged(words, width):
    return [int(flag) << width | word for flag, word in words]


def build_segment(rng, plan, number, say):
    config = draw_configuration(rng, plan.users16, plan.modulation, plan.mu)
    writes = config.register_writes() + list(plan.extra_writes)
    slots = []
    for slot_plan in plan.slots:
        slots.append(make_slot(rng, config, slot_plan, plan.random_magnitude, slots[-1] if slots else None))
    stimuli = [slot.stimulus for slot in slots]

    for index, slot in enumerate(slots):
        rms = np.sqrt(np.mean(np.abs(slot.received) ** 2))
        say(f"  segment {number} slot {index}: {len(slot.stimulus.decisions)} symbols, "
            f"received rms {rms:.0f}, clipped sample rails {slot.clipped_samples}, "
            f"clipped seed rails {slot.clipped_seeds}")

    # run the model at both pass widths
    taps = {}
    trackers = {}
    for chips_per_pass in (8, 16):
        taps[chips_per_pass], trackers[chips_per_pass] = model.run_segment(chips_per_pass, writes, stimuli)
        tracker = trackers[chips_per_pass]
        error_db = 10 * np.log10(np.maximum(tracker.symbol_error_power, 1e-3))
        say(f"  segment {number} P={chips_per_pass}: error power {error_db[0]:.1f} dB at the first "
            f"symbol, {error_db[-1]:.1f} dB at the last; saturations "
            f"tap {tracker.saturations['tap']}, error {tracker.saturations['error']}, "
            f"step {tracker.saturations['step']}; steps from the power floor {tracker.floored_steps}")
    if len(taps[8]) != len(taps[16]):
        raise RuntimeError("tap word counts differ between pass widths")

    samples = [word for stimulus in stimuli for word in stimulus.samples]
    seeds = [word for stimulus in stimuli for word in stimulus.seeds]
    decisions = [word for stimulus in stimuli for word in stimulus.decisions]
    counts = [len(writes), len(samples), len(seeds), len(decisions), len(taps[8])]
    files = {
        f"seg{number}_counts.hex": hex_lines(counts, 8),
        f"seg{number}_regs.hex": hex_lines([address << 32 | data for address, data in writes], 12),
        f"seg{number}_samples.hex": hex_lines(flagged(samples, 256), 65),
        f"seg{number}_seeds.hex": hex_lines(flagged(seeds, 128), 33),
        f"seg{number}_decisions.hex": hex_lines(flagged(decisions, 64), 17),
        f"seg{number}_taps_p8.hex": hex_lines(taps[8], 33),
        f"seg{number}_taps_p16.hex": hex_lines(taps[16], 33),
    }
    return files, trackers


def build_case(case, say=print):
    rng = np.random.default_rng(case.seed)
    files = {}
    trackers = []
    for number, segment in enumerate(case.segments):
        segment_files, segment_trackers = build_segment(rng, segment, number, say)
        files.update(segment_files)
        trackers.append(segment_trackers)
    return files, trackers


def check_saturate(trackers):
    # Every kind of saturation must occur at both pass widths, or the case tests nothing.
    for segment_trackers in trackers:
        for chips_per_pass, tracker in segment_trackers.items():
            for kind in ("tap", "error", "step"):
                if tracker.saturations[kind] == 0:
                    raise RuntimeError(f"saturate: no {kind} saturation at P={chips_per_pass}")


def main():
    parser = argparse.ArgumentParser(description="Write the tracker test cases.")
    parser.add_argument("--output", type=Path, default=CASES_DIRECTORY)
    parser.add_argument("cases", nargs="*", help="case names (all when omitted)")
    arguments = parser.parse_args()

    selected = [case for case in CASES if not arguments.cases or case.name in arguments.cases]
    unknown = set(arguments.cases) - {case.name for case in CASES}
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")

    total = 0
    for case in selected:
        start = time.monotonic()
        print(f"case {case.name}", flush=True)
        files, trackers = build_case(case, say=lambda text: print(text, flush=True))
        if case.name == "saturate":
            check_saturate(trackers)

        # write the case folder
        folder = arguments.output / case.name
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.glob("seg*.hex"):
            if stale.name not in files:
                stale.unlink()
        size = 0
        for name, text in files.items():
            (folder / name).write_text(text)
            size += len(text)
        total += size
        print(f"  wrote {len(files)} files, {size / 1e6:.2f} MB in {time.monotonic() - start:.1f} s",
              flush=True)
    print(f"done: {len(selected)} cases, {total / 1e6:.2f} MB")


if __name__ == "__main__":
    main()
