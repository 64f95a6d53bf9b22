"""Bit-exact reference model of Aldeburgh-CORR."""

from dataclasses import dataclass, field, replace

SAMPLES = 1024
GROUP_SAMPLES = 16
GROUPS = 64
HALF_WORDS = 128
ENGINES = 6
SLOTS = 11
CHANNELS = ENGINES * SLOTS
TILE_ENGINES = 3
TILES = ENGINES // TILE_ENGINES
TILE_CHANNELS = TILE_ENGINES * SLOTS

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

COS = (7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7)
SIN = (1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1)
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

ACC_NAMES = ("ie", "qe", "ip", "qp", "il", "ql")


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def parity(value):
    return bin(value).count("1") & 1


def get_bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def put_bits(word, low, width, value):
    mask = ((1 << width) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


# Lane words and sample banks

def lane_word(i, q, marker, valid=1):
    return (valid << 17) | (marker << 16) | ((q & 0xFF) << 8) | (i & 0xFF)


def split_lane_word(word):
    return to_signed(word, 8), to_signed(word >> 8, 8), (word >> 16) & 1, (word >> 17) & 1


def bank_contents(band_samples):
    """Two halves of 128 words for one band's epoch, ``{Q, I}`` per lane."""
    halves = [[0] * HALF_WORDS, [0] * HALF_WORDS]
    for n, (i, q) in enumerate(band_samples):
        lane = n % 4
        sample = ((q & 0xFF) << 8) | (i & 0xFF)
        halves[n // 512][(n % 512) // 4] |= sample << (16 * lane)
    return halves


def bank_samples(halves):
    samples = []
    for n in range(SAMPLES):
        word = halves[n // 512][(n % 512) // 4]
        sample = (word >> (16 * (n % 4))) & MASK16
        samples.append((to_signed(sample, 8), to_signed(sample >> 8, 8)))
    return samples


def samp_data(epoch, n):
    """The 48-bit broadcast sample ``{L5, L2, L1}`` of sample ``n``."""
    word = 0
    for band in range(3):
        i, q = epoch[band][n]
        word |= (((q & 0xFF) << 8) | (i & 0xFF)) << (16 * band)
    return word


# Tone tracker

def cordic_phase(ai, aq):
    if ai < 0:
        x, y, z = -ai, -aq, 0x8000
    else:
        x, y, z = ai, aq, 0

    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = to_signed(x, 18)
        y = to_signed(y, 18)
        z &= MASK16

    return z


def tone_sums(band_samples, tone_incr, group):
    ai = 0
    aq = 0
    for n in range(GROUP_SAMPLES * group, GROUP_SAMPLES * (group + 1)):
        k = ((n * tone_incr) & MASK32) >> 28
        i, q = band_samples[n]
        ai += i * COS[k] + q * SIN[k]
        aq += q * COS[k] - i * SIN[k]
    return ai, aq


def timing_error(phases, tone_scale):
    total = sum(phase * to_signed(scale, 16) for phase, scale in zip(phases, tone_scale))
    return max(-32768, min(32767, total >> 15))


@dataclass
class HistoryEntry:
    phases: tuple
    error: int

    def pack(self):
        word = self.error & MASK16
        for band, phase in enumerate(self.phases):
            word |= (phase & MASK16) << (16 * (band + 1))
        return word


def track_epoch(epoch, tone_incr, tone_scale):
    """The 64 history entries of one epoch (``epoch[band][n] = (I, Q)``)."""
    entries = []
    for group in range(GROUPS):
        phases = []
        for band in range(3):
            ai, aq = tone_sums(epoch[band], tone_incr[band], group)
            phases.append(to_signed(cordic_phase(ai, aq), 16))
        entries.append(HistoryEntry(tuple(phases), timing_error(phases, tone_scale)))
    return entries


# Channel words

WORD1_FIELDS = (
    ("channel", 0, 7),
    ("enable", 7, 1),
    ("band", 8, 2),
    ("carr_incr", 10, 32),
    ("code_incr", 42, 24),
    ("g1_init", 66, 13),
    ("g2_init", 79, 13),
    ("g1_poly", 92, 13),
    ("g2_poly", 105, 13),
    ("g1_mask", 118, 13),
    ("g2_mask", 131, 13),
    ("code_length", 144, 13),
    ("dump_period", 157, 5),
    ("reserved", 162, 94),
)

WORD0_FIELDS = (
    ("carr_phase", 0, 32),
    ("code_frac", 32, 24),
    ("gidx", 56, 13),
    ("g1", 69, 13),
    ("g2", 82, 13),
    ("win", 95, 3),
    ("acc_ie", 98, 24),
    ("acc_qe", 122, 24),
    ("acc_ip", 146, 24),
    ("acc_qp", 170, 24),
    ("acc_il", 194, 24),
    ("acc_ql", 218, 24),
    ("dump_count", 242, 5),
    ("seq", 247, 7),
    ("blank", 254, 1),
    ("active", 255, 1),
)


@dataclass
class Word1:
    channel: int = 0
    enable: int = 0
    band: int = 0
    carr_incr: int = 0
    code_incr: int = 0
    g1_init: int = 0
    g2_init: int = 0
    g1_poly: int = 0
    g2_poly: int = 0
    g1_mask: int = 0
    g2_mask: int = 0
    code_length: int = 1
    dump_period: int = 0
    reserved: int = 0

    def pack(self):
        word = 0
        for name, low, width in WORD1_FIELDS:
            word = put_bits(word, low, width, getattr(self, name))
        return word

    @classmethod
    def unpack(cls, word):
        return cls(**{name: get_bits(word, low, width) for name, low, width in WORD1_FIELDS})


@dataclass
class Word0:
    carr_phase: int = 0
    code_frac: int = 0
    gidx: int = 0
    g1: int = 0
    g2: int = 0
    win: int = 0
    acc_ie: int = 0
    acc_qe: int = 0
    acc_ip: int = 0
    acc_qp: int = 0
    acc_il: int = 0
    acc_ql: int = 0
    dump_count: int = 0
    seq: int = 0
    blank: int = 0
    active: int = 0

    def pack(self):
        word = 0
        for name, low, width in WORD0_FIELDS:
            word = put_bits(word, low, width, getattr(self, name))
        return word

    @classmethod
    def unpack(cls, word):
        return cls(**{name: get_bits(word, low, width) for name, low, width in WORD0_FIELDS})


def beats(word, count=4):
    return [(word >> (64 * k)) & ((1 << 64) - 1) for k in range(count)]


def join_beats(parts):
    word = 0
    for k, part in enumerate(parts):
        word |= part << (64 * k)
    return word


# Channel placement

def channel_engine(channel):
    return channel // SLOTS


def channel_slot(channel):
    return channel % SLOTS


def channel_place(channel):
    """Tile and entry of a channel, or None for a number past the last channel.

    Word 0 sits in channel-state memory ``2*tile`` and word 1 in memory
    ``2*tile + 1``, both at the same entry.
    """
    if not 0 <= channel < CHANNELS:
        return None
    return channel // TILE_CHANNELS, channel % TILE_CHANNELS


def state_memories(channel):
    tile, entry = channel_place(channel)
    return (2 * tile, entry), (2 * tile + 1, entry)


def dump_queue(channel):
    return channel_engine(channel) // TILE_ENGINES


def word1_target(word1):
    """Memory and entry that an increment record's word 1 is written to, or
    None when the record is dropped for its channel number."""
    place = channel_place(get_bits(word1, 0, 7))
    if place is None:
        return None
    return 2 * place[0] + 1, place[1]


# Code generator

def generator_output(state, config):
    return parity(state.g1 & config.g1_mask) ^ parity(state.g2 & config.g2_mask)


def step_generator(state, config):
    if state.gidx + 1 == config.code_length:
        state.gidx = 0
        state.g1 = config.g1_init
        state.g2 = config.g2_init
    else:
        state.gidx = (state.gidx + 1) & 0x1FFF
        state.g1 = ((state.g1 << 1) | parity(state.g1 & config.g1_poly)) & 0x1FFF
        state.g2 = ((state.g2 << 1) | parity(state.g2 & config.g2_poly)) & 0x1FFF


def code_chips(config, count):
    state = Word0(g1=config.g1_init, g2=config.g2_init)
    chips = []
    for _ in range(count):
        chips.append(generator_output(state, config))
        step_generator(state, config)
    return chips


# Correlator engine slot

def carrier_correction(error, carr_incr):
    return ((error * carr_incr) >> 16) & MASK32


@dataclass
class SlotResult:
    save: int
    dump: bool
    body: int = 0


def run_slot(word0, word1, samples, corrections, blank):
    """One channel's slot. ``samples`` holds the block's 1,024 ``(I, Q)`` of
    the channel's band, ``corrections`` the block's 64 timing errors."""
    config = Word1.unpack(word1)
    state = Word0.unpack(word0)

    if not config.enable:
        state.active = 0
        return SlotResult(state.pack(), False)

    if not state.active:
        state = Word0(g1=config.g1_init, g2=config.g2_init, active=1)

    sums = [to_signed(getattr(state, "acc_" + name), 24) for name in ACC_NAMES]
    correction = 0
    for n in range(SAMPLES):
        if blank:
            i, q, error = 0, 0, 0
        else:
            i, q = samples[n]
            error = corrections[n // GROUP_SAMPLES]
        correction = carrier_correction(error, config.carr_incr)
        k = ((state.carr_phase - correction) & MASK32) >> 28
        wipe_i = (i * COS[k] + q * SIN[k]) >> 3
        wipe_q = (q * COS[k] - i * SIN[k]) >> 3

        prompt = (state.win >> 1) & 1
        if state.code_frac >> 23:
            early, late = state.win & 1, prompt
        else:
            early, late = prompt, (state.win >> 2) & 1
        for index, chip in enumerate((early, prompt, late)):
            sums[2 * index] += -wipe_i if chip else wipe_i
            sums[2 * index + 1] += -wipe_q if chip else wipe_q

        state.carr_phase = (state.carr_phase + config.carr_incr) & MASK32
        total = state.code_frac + config.code_incr
        state.code_frac = total & MASK24
        if total >> 24:
            state.win = ((state.win << 1) | generator_output(state, config)) & 7
            step_generator(state, config)

    for name, value in zip(ACC_NAMES, sums):
        setattr(state, "acc_" + name, value & MASK24)
    state.blank |= int(bool(blank))

    if state.dump_count + 1 != config.dump_period + 1:
        state.dump_count = (state.dump_count + 1) & 0x1F
        return SlotResult(state.pack(), False)

    body = replace(state, carr_phase=(state.carr_phase - correction) & MASK32).pack()
    for name in ACC_NAMES:
        setattr(state, "acc_" + name, 0)
    state.dump_count = 0
    state.blank = 0
    state.seq = (state.seq + 1) & 0x7F
    return SlotResult(state.pack(), True, body)


def dump_header(stamp, channel, seq, blank):
    return (stamp & MASK48) | (channel << 48) | (seq << 55) | (blank << 62)


def dump_record(block, channel, body):
    state = Word0.unpack(body)
    header = dump_header(SAMPLES * block + SAMPLES - 1, channel, state.seq, state.blank)
    return [header] + beats(body)


# Whole core

@dataclass
class CoreResult:
    history: list = field(default_factory=list)
    records: list = field(default_factory=list)
    states: list = field(default_factory=list)


def run_core(epochs, words1, tone_incr, tone_scale, blank_blocks=()):
    """Blocks 0 to len(epochs)-1 from epoch samples ``epochs[j][band][n]``.

    Every channel starts from the cleared state of a core reset, and block
    ``k`` is epoch ``k`` unless ``k`` is in ``blank_blocks``. ``records[k][c]``
    is channel ``c``'s five-beat record in block ``k``, or None.
    """
    result = CoreResult()
    states = [0] * CHANNELS
    for block, epoch in enumerate(epochs):
        history = track_epoch(epoch, tone_incr, tone_scale)
        result.history.append(history)
        errors = [entry.error for entry in history]
        blank = block in blank_blocks
        banks = [bank_samples(bank_contents(epoch[band])) for band in range(3)]

        block_records = [None] * CHANNELS
        for channel in range(CHANNELS):
            config = Word1.unpack(words1[channel])
            samples = banks[min(config.band, 2)]
            slot = run_slot(states[channel], words1[channel], samples, errors, blank)
            states[channel] = slot.save
            if slot.dump:
                block_records[channel] = dump_record(block, config.channel, slot.body)
        result.records.append(block_records)
        result.states.append(list(states))
    return result


# GPS C/A codes

CA_G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10),
    7: (1, 8), 8: (2, 9), 9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6),
    13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10), 17: (1, 4), 18: (2, 5),
    19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6), 30: (2, 7),
    31: (3, 8), 32: (4, 9),
}


def stage_bits(*stages):
    """Stage s of a shift register is bit s-1, since new bits enter at bit 0."""
    return sum(1 << (stage - 1) for stage in stages)


def ca_code_fields(prn):
    return dict(
        g1_init=0x3FF,
        g2_init=0x3FF,
        g1_poly=stage_bits(3, 10),
        g2_poly=stage_bits(2, 3, 6, 8, 9, 10),
        g1_mask=stage_bits(10),
        g2_mask=stage_bits(*CA_G2_TAPS[prn]),
        code_length=1023,
    )


# Self-test

def test_channel_places():
    assert [channel_place(c) for c in (0, 32, 33, 65)] == [(0, 0), (0, 32), (1, 0), (1, 32)]
    assert channel_place(66) is None and channel_place(127) is None
    assert state_memories(32) == ((0, 32), (1, 32))
    assert state_memories(33) == ((2, 0), (3, 0))
    assert word1_target(Word1(channel=65).pack()) == (3, 32)
    assert word1_target(Word1(channel=66).pack()) is None
    assert word1_target(Word1(channel=127).pack()) is None
    for channel in range(CHANNELS):
        engine = channel_engine(channel)
        assert channel == SLOTS * engine + channel_slot(channel)
        assert channel_place(channel)[0] == engine // TILE_ENGINES == dump_queue(channel)
    assert [dump_queue(SLOTS * engine) for engine in range(ENGINES)] == [0, 0, 0, 1, 1, 1]


def test_cordic():
    # The y >= 0 rule keeps adding the small angles once y reaches 0, so
    # each result sits 7 to 11 units above the true angle.
    assert cordic_phase(1000, 0) == 11
    assert cordic_phase(0, 1000) == 16391
    assert cordic_phase(-1000, 0) == 0x800B
    assert to_signed(cordic_phase(-1000, 0), 16) == -32757


def test_ca_code():
    chips = code_chips(Word1(**ca_code_fields(1)), 1023)
    assert "".join(map(str, chips[:10])) == "1100100000"
    first_words = {prn: int("".join(map(str, code_chips(Word1(**ca_code_fields(prn)), 10))), 2)
                   for prn in (1, 2, 3, 10)}
    assert first_words == {1: 0o1440, 2: 0o1620, 3: 0o1710, 10: 0o1504}
    assert sum(chips) == 512


def test_words():
    config = Word1(channel=0x7F, enable=1, band=3, carr_incr=MASK32, code_incr=MASK24,
                   code_length=8191, dump_period=31, reserved=(1 << 94) - 1)
    assert Word1.unpack(config.pack()) == config
    assert config.pack() == ((1 << 256) - 1) & ~(((1 << 78) - 1) << 66)
    assert Word0(active=1).pack() == 1 << 255
    assert Word0(win=1).pack() == 1 << 95


def test_channel_start():
    config = Word1(channel=5, enable=1, **ca_code_fields(1), code_incr=1 << 23)
    samples = [(0, 0)] * SAMPLES
    result = run_slot(0, config.pack(), samples, [0] * GROUPS, blank=False)
    state = Word0.unpack(result.save)
    assert result.dump and state.active and state.seq == 1
    assert state.gidx == 512
    body = Word0.unpack(result.body)
    assert body.seq == 0 and body.dump_count == 0

    disabled = run_slot(result.save, replace(config, enable=0).pack(), samples, [0] * GROUPS, False)
    assert disabled.save == result.save & ~(1 << 255) and not disabled.dump


def test_correction():
    assert carrier_correction(-1, 1) == MASK32
    assert carrier_correction(-32768, MASK32) == ((-32768 * MASK32) >> 16) & MASK32
    assert carrier_correction(1 << 15, 1 << 16) == 1 << 15


def test_tone_tracker():
    incr = 6 << 28
    samples = []
    for n in range(SAMPLES):
        k = ((n * incr) & MASK32) >> 28
        samples.append((10 * COS[k], 10 * SIN[k]))
    epoch = [samples, samples, [(0, 0)] * SAMPLES]
    entries = track_epoch(epoch, (incr, incr, 0), (0x4000, 0x4000, 0))

    # A tone on the table gives ai = 16 * 10 * 51 and aq = 0 in each group.
    assert tone_sums(samples, incr, 5) == (8160, 0)
    assert cordic_phase(8160, 0) == 1
    assert all(entry.phases == (1, 1, 18181) and entry.error == 1 for entry in entries)
    assert timing_error((-32768, -32768, -32768), (0x8000, 0x8000, 0x8000)) == 32767
    assert timing_error((-1, 0, 0), (1, 0, 0)) == -1


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("pass", name)
