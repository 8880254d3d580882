# Lijiang-CTR reference model

from collections import Counter, namedtuple
from dataclasses import dataclass

# slot and block geometry
SPREADING_FACTOR = 16
USERS = 16
ANTENNAS = 8
PAIRS = 4
TAPS_PER_ANTENNA = 128
HISTORY_CHIPS = 15
WINDOW_CHIPS = HISTORY_CHIPS + SPREADING_FACTOR
FIELD_CHIPS = 352
MIDAMBLE_CHIPS = 144
MIDAMBLE_PERIOD = 128
GUARD_CHIPS = 16
SLOT_CHIPS = 2 * FIELD_CHIPS + MIDAMBLE_CHIPS + GUARD_CHIPS
FIELD_SYMBOLS = FIELD_CHIPS // SPREADING_FACTOR
SLOT_SYMBOLS = 2 * FIELD_SYMBOLS
SAMPLE_ADDRESSES = 512
SEED_WORDS = 256
TAP_WORDS = 256

# arithmetic constants
SCALE_QPSK = 181
SCALE_16QAM = 81
POWER_RESET = 4096
POWER_FLOOR = 1024
STEP_MAX = 65535
WORD16_MIN = -32768
WORD16_MAX = 32767

# register map
REGISTER_ID = 0x0000
REGISTER_CONTROL = 0x0004
REGISTER_MODULATION = 0x0008
REGISTER_STEP = 0x000C
REGISTER_SCRAMBLE = 0x0010
REGISTER_STATUS = 0x0014
REGISTER_USER = 0x0040
REGISTER_MIDAMBLE = 0x0080
ID_VALUE = 0x4C435452

CONFIGURATION_MASKS = {
    REGISTER_CONTROL: 0x1,
    REGISTER_MODULATION: 0xFFFF,
    REGISTER_STEP: 0xFFFF,
    REGISTER_SCRAMBLE: 0xFFFF,
    **{REGISTER_USER + 4 * user: 0x7FFFFF for user in range(USERS)},
    **{REGISTER_MIDAMBLE + 4 * index: 0xFFFFFFFF for index in range(4)},
}

RESET_VALUES = {address: 0 for address in CONFIGURATION_MASKS}
RESET_VALUES[REGISTER_CONTROL] = 0x1
RESET_VALUES[REGISTER_STEP] = 0x100

Chip = namedtuple("Chip", "valid midamble i q")
EMPTY_CHIP = Chip(False, False, 0, 0)


class StimulusError(Exception):
    """A stream word that the block would hold back instead of accepting."""


@dataclass(frozen=True)
class Configuration:
    users16: bool
    modulation: int
    mu: int
    scramble: int
    codes: tuple
    shifts: tuple
    midamble: int

    @classmethod
    def from_registers(cls, registers):
        users = [registers[REGISTER_USER + 4 * user] for user in range(USERS)]
        midamble = 0
        for index in range(4):
            midamble |= registers[REGISTER_MIDAMBLE + 4 * index] << 32 * index
        return cls(
            users16=bool(registers[REGISTER_CONTROL] & 1),
            modulation=registers[REGISTER_MODULATION] & 0xFFFF,
            mu=registers[REGISTER_STEP] & 0xFFFF,
            scramble=registers[REGISTER_SCRAMBLE] & 0xFFFF,
            codes=tuple(value & 0xFFFF for value in users),
            shifts=tuple(value >> 16 & 0x7F for value in users),
            midamble=midamble,
        )

    def register_writes(self):
        writes = [
            (REGISTER_CONTROL, int(self.users16)),
            (REGISTER_MODULATION, self.modulation),
            (REGISTER_STEP, self.mu),
            (REGISTER_SCRAMBLE, self.scramble),
        ]
        for user in range(USERS):
            writes.append((REGISTER_USER + 4 * user, self.codes[user] | self.shifts[user] << 16))
        for index in range(4):
            writes.append((REGISTER_MIDAMBLE + 4 * index, self.midamble >> 32 * index & 0xFFFFFFFF))
        return writes

    @property
    def delays(self):
        return 8 if self.users16 else 16

    def is_16qam(self, user):
        return bool(self.modulation >> user & 1)


# field formats

def to_signed16(field):
    field &= 0xFFFF
    return field - 0x10000 if field & 0x8000 else field


def pack_complex(real, imaginary):
    return (real & 0xFFFF) | (imaginary & 0xFFFF) << 16


def unpack_complex(word):
    return to_signed16(word), to_signed16(word >> 16)


def rail_value(sign, magnitude):
    return (1 - 2 * sign) * (1 + 2 * magnitude)


def decision_rails(nibble, qam):
    if not qam:
        nibble &= 0x5
    return rail_value(nibble & 1, nibble >> 1 & 1), rail_value(nibble >> 2 & 1, nibble >> 3 & 1)


# spreading and midamble

def spread(nibble, code, scramble, qam):
    chips = []
    for j in range(SPREADING_FACTOR):
        flipped = nibble ^ 0x5 if (code ^ scramble) >> j & 1 else nibble
        chips.append(Chip(True, False, *decision_rails(flipped, qam)))
    return chips


def midamble_tail(basic, shift):
    chips = []
    for index in range(MIDAMBLE_PERIOD, MIDAMBLE_CHIPS):
        value = 1 - 2 * (basic >> (index + shift) % MIDAMBLE_PERIOD & 1)
        chips.append(Chip(True, True, value, value))
    return chips


# tap index and scaling

def tap_user_delay(tap, users16):
    index = tap & 0x7F
    if users16:
        return index >> 3, index & 0x7
    return index >> 4, index & 0xF


def scale_tap(value, scale):
    return value * scale >> 8


# step and power estimate

def step_quotient(mu, qam, power):
    scale = SCALE_16QAM if qam else SCALE_QPSK
    return mu * scale * 16 // max(power, POWER_FLOOR)


def decision_power(nibble, qam):
    real, imaginary = decision_rails(nibble, qam)
    weight = 410 if qam else 2048
    return (real * real + imaginary * imaginary) * weight


def update_power(power, nibble, qam):
    return power + ((decision_power(nibble, qam) - power) >> 3)


# gradient and rounding

def correlate(errors, chips, first_chip, end_chip):
    gradient_i = gradient_q = 0
    for j, chip_i, chip_q, _ in chips:
        if first_chip <= j < end_chip:
            error_i, error_q = errors[j]
            gradient_i += error_i * chip_i + error_q * chip_q
            gradient_q += error_q * chip_i - error_i * chip_q
    return gradient_i, gradient_q


def round_update(gradient, step):
    return (gradient * step + 32768) >> 16


# sample memory

def sample_locations(chip):
    if chip < FIELD_CHIPS:
        return ((0, chip),)
    if chip < FIELD_CHIPS + MIDAMBLE_CHIPS:
        return ((0, chip), (1, chip))
    if chip < 2 * FIELD_CHIPS + MIDAMBLE_CHIPS:
        return ((1, chip - FIELD_CHIPS - MIDAMBLE_CHIPS),)
    return ()


def symbol_location(symbol, j):
    return symbol // FIELD_SYMBOLS, SPREADING_FACTOR * (symbol % FIELD_SYMBOLS) + j


class Tracker:
    def __init__(self, chips_per_pass=8):
        if not 8 <= chips_per_pass <= 16:
            raise ValueError(f"CHIPS_PER_PASS {chips_per_pass} is outside 8 to 16")
        self.chips_per_pass = chips_per_pass
        self.taps = [[(0, 0)] * TAPS_PER_ANTENNA for _ in range(ANTENNAS)]
        self.saturations = Counter()
        self.sync_errors = Counter()
        self.floored_steps = 0
        self.symbol_error_power = []
        self.reset()

    def reset(self):
        # A core reset leaves the live taps stale, as the tap memory does.
        self.registers = dict(RESET_VALUES)
        self.config = None
        self.power = [POWER_RESET] * USERS
        self.windows = [[EMPTY_CHIP] * WINDOW_CHIPS for _ in range(USERS)]
        # Mark every sample unwritten so that a symbol reading stale memory is reported.
        self.sample_memory = [[None] * SAMPLE_ADDRESSES for _ in range(2)]
        self.next_chip = None
        self.next_seed = None
        self.seeds_complete = False
        self.symbol = 0
        self.last_steps = None
        self.last_reconstruction = None
        self.last_errors = None

    # register port

    def write_register(self, address, data):
        mask = CONFIGURATION_MASKS.get(address)
        if mask is not None:
            self.registers[address] = data & mask

    # input streams

    def write_sample(self, first, word):
        if first:
            self.next_chip = 0
        elif self.next_chip is None or self.next_chip == SLOT_CHIPS:
            self.sync_errors["sample"] += 1
            return
        samples = tuple(unpack_complex(word >> 32 * antenna) for antenna in range(ANTENNAS))
        for memory, address in sample_locations(self.next_chip):
            self.sample_memory[memory][address] = samples
        self.next_chip += 1

    def write_seed(self, first, word):
        if self.seeds_complete:
            raise StimulusError("seed word while the slot's seed set is still held")
        if first:
            self.config = Configuration.from_registers(self.registers)
            self.next_seed = 0
        elif self.next_seed is None:
            self.sync_errors["seed"] += 1
            return
        antenna, group = divmod(self.next_seed, 32)
        for k in range(4):
            self.taps[antenna][4 * group + k] = unpack_complex(word >> 32 * k)
        self.next_seed += 1
        if self.next_seed == SEED_WORDS:
            self.seeds_complete = True
            self.next_seed = None

    def decide(self, first, word):
        if not first and self.symbol == 0:
            self.sync_errors["decision"] += 1
            return None
        if not self.seeds_complete:
            raise StimulusError("decision before a complete seed set")
        if first and self.symbol != 0:
            self.sync_errors["decision"] += 1
            self.symbol = 0

        words = self.run_symbol(self.symbol, word)

        # release the seed set after the last symbol
        self.symbol += 1
        if self.symbol == SLOT_SYMBOLS:
            self.symbol = 0
            self.seeds_complete = False
        return words

    # symbol processing

    def run_symbol(self, symbol, word):
        config = self.config
        nibbles = [word >> 4 * user & 0xF for user in range(USERS)]
        steps = self.symbol_steps()

        # load the chip windows
        if symbol == 0:
            self.clear_history()
        if symbol == FIELD_SYMBOLS:
            self.load_midamble_tail()
        for user in range(USERS):
            code = config.codes[user]
            self.shift_in(user, spread(nibbles[user], code, config.scramble, config.is_16qam(user)))

        # rebuild, then update each antenna
        samples = self.symbol_samples(symbol)
        selection = self.select_chips()
        self.last_reconstruction = []
        self.last_errors = []
        for antenna in range(ANTENNAS):
            errors = self.reconstruct(antenna, selection, samples)
            self.update(antenna, selection, errors, steps)
        self.symbol_error_power.append(
            sum(i * i + q * q for errors in self.last_errors for i, q in errors)
            / (ANTENNAS * SPREADING_FACTOR))

        # track the decision power
        for user in range(USERS):
            self.power[user] = update_power(self.power[user], nibbles[user], config.is_16qam(user))
        return self.tap_words()

    def symbol_steps(self):
        steps = []
        for user in range(USERS):
            if self.power[user] < POWER_FLOOR:
                self.floored_steps += 1
            quotient = step_quotient(self.config.mu, self.config.is_16qam(user), self.power[user])
            if quotient > STEP_MAX:
                self.saturations["step"] += 1
                quotient = STEP_MAX
            steps.append(quotient)
        self.last_steps = steps
        return steps

    def clear_history(self):
        for window in self.windows:
            window[:] = [chip._replace(valid=False) for chip in window]

    def load_midamble_tail(self):
        for user in range(USERS):
            self.shift_in(user, midamble_tail(self.config.midamble, self.config.shifts[user]))

    def shift_in(self, user, chips):
        window = self.windows[user] + chips
        self.windows[user] = window[len(window) - WINDOW_CHIPS:]

    def symbol_samples(self, symbol):
        samples = []
        for j in range(SPREADING_FACTOR):
            memory, address = symbol_location(symbol, j)
            sample = self.sample_memory[memory][address]
            if sample is None:
                raise StimulusError(f"symbol {symbol} reads sample {memory}:{address}, never written")
            samples.append(sample)
        return samples

    def select_chips(self):
        selection = []
        for tap in range(TAPS_PER_ANTENNA):
            user, delay = tap_user_delay(tap, self.config.users16)
            window = self.windows[user]
            qam = self.config.is_16qam(user)
            chips = []
            for j in range(SPREADING_FACTOR):
                chip = window[HISTORY_CHIPS + j - delay]
                if chip.valid:
                    chips.append((j, chip.i, chip.q, qam and not chip.midamble))
            selection.append((user, chips))
        return selection

    def saturate(self, kind, value):
        if value > WORD16_MAX:
            self.saturations[kind] += 1
            return WORD16_MAX
        if value < WORD16_MIN:
            self.saturations[kind] += 1
            return WORD16_MIN
        return value

    def reconstruct(self, antenna, selection, samples):
        sum_i = [0] * SPREADING_FACTOR
        sum_q = [0] * SPREADING_FACTOR
        for tap, (user, chips) in enumerate(selection):
            tap_i, tap_q = self.taps[antenna][tap]
            scaled = (
                (scale_tap(tap_i, SCALE_QPSK), scale_tap(tap_q, SCALE_QPSK)),
                (scale_tap(tap_i, SCALE_16QAM), scale_tap(tap_q, SCALE_16QAM)),
            )
            for j, chip_i, chip_q, qam in chips:
                value_i, value_q = scaled[qam]
                sum_i[j] += value_i * chip_i - value_q * chip_q
                sum_q[j] += value_i * chip_q + value_q * chip_i

        reconstruction = []
        errors = []
        for j in range(SPREADING_FACTOR):
            rebuilt_i = (sum_i[j] + 8) >> 4
            rebuilt_q = (sum_q[j] + 8) >> 4
            sample_i, sample_q = samples[j][antenna]
            reconstruction.append((rebuilt_i, rebuilt_q))
            errors.append((self.saturate("error", sample_i - rebuilt_i),
                           self.saturate("error", sample_q - rebuilt_q)))
        self.last_reconstruction.append(reconstruction)
        self.last_errors.append(errors)
        return errors

    def update(self, antenna, selection, errors, steps):
        taps = self.taps[antenna]
        for first_chip in range(0, SPREADING_FACTOR, self.chips_per_pass):
            end_chip = min(SPREADING_FACTOR, first_chip + self.chips_per_pass)
            for tap, (user, chips) in enumerate(selection):
                gradient_i, gradient_q = correlate(errors, chips, first_chip, end_chip)
                tap_i, tap_q = taps[tap]
                taps[tap] = (
                    self.saturate("tap", tap_i + round_update(gradient_i, steps[user])),
                    self.saturate("tap", tap_q + round_update(gradient_q, steps[user])),
                )

    # tap stream

    def tap_words(self):
        words = []
        for k in range(TAP_WORDS):
            antenna_offset, index = k >> 7, k & 0x7F
            word = 0
            for pair in range(PAIRS):
                word |= pack_complex(*self.taps[2 * pair + antenna_offset][index]) << 32 * pair
            if k == TAP_WORDS - 1:
                word |= 1 << 128
            words.append(word)
        return words


@dataclass
class SlotStimulus:
    seeds: list
    samples: list
    decisions: list


def run_segment(chips_per_pass, register_writes, slots):
    tracker = Tracker(chips_per_pass)
    for address, data in register_writes:
        tracker.write_register(address, data)

    # feed each slot as the stream handshakes would order it
    words = []
    for slot in slots:
        for first, word in slot.seeds:
            tracker.write_seed(first, word)
        for first, word in slot.samples:
            tracker.write_sample(first, word)
        for first, word in slot.decisions:
            output = tracker.decide(first, word)
            if output is not None:
                words.extend(output)
    return words, tracker
