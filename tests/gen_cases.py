#!/usr/bin/env python3
"""Generate the test cases under tests/cases/ from the reference model.

Run from the project root with ``python3 tests/gen_cases.py``. The output is
deterministic, and every file starts with a comment line that names this
command. All files are plain ``$readmemh`` text, one hex word per line, with
``//`` comments only at the top. Line numbers below count data lines from 0.

Top-level scenario
------------------

The scenario holds nine epochs of lane data. Blocks 0 to 7 are expected, and
epoch 8 is there only because its marker commits epoch 7. Block ``k`` is
epoch ``k`` when the bench starts all three lanes at epoch 0 after the
configuration is complete.

=====================  ==========  =============================================
File                   Words       Content
=====================  ==========  =============================================
lane0.hex .. lane2.hex 9,216 x 18  lane word of sample ``n`` of epoch ``j`` at
                                   line ``1024*j + n`` (valid = 1, marker on
                                   ``n`` = 0)
ring_writes.hex        10 x 24     ``{address[7:0], data[15:0]}`` in write
                                   order, ``CONTROL`` (RUN = 1) last
incr_records.hex       264 x 64    beat ``b`` of channel ``c``'s increment
                                   record at line ``4*c + b`` (``tlast`` on
                                   ``b`` = 3)
corrections.hex        512 x 64    history entry ``{ph_2, ph_1, ph_0, e}`` of
                                   group ``g`` of epoch ``j`` at line
                                   ``64*j + g``
dumps.hex              2,640 x 64  record of channel ``c`` in block ``k``,
                                   beat ``b`` (0 is the header) at line
                                   ``5*(66*k + c) + b``, every block normal
dumps_blank.hex        21,120 x 64 as dumps.hex for eight cases: in case ``x``
                                   block ``x`` is blank and the others are
                                   normal, line ``5*(66*(8*x + k) + c) + b``
=====================  ==========  =============================================

A record slot whose five words are all zero means that the channel sends no
record in that block (a real header is never zero, because its stamp is at
least 1,023). The blank variant of block ``k`` asked for by a bench that
blanks one block is case ``x = k``. The records of later blocks in that case
show what channels with a longer dump period send after the blank block.

Engine scenarios
----------------

The engine testbench takes samples and corrections from a shared pool and
one slot list per scenario.

=========================  ============  ======================================
File                       Words         Content
=========================  ============  ======================================
engine_samples.hex         9,216 x 48    ``samp_data`` of sample ``n`` of pool
                                         block ``p`` at line ``1024*p + n``
engine_corr.hex            576 x 16      correction of group ``g`` of pool
                                         block ``p`` at line ``64*p + g``
engine_NAME_slots.hex      1 + 17*S x 64 line 0 holds the slot count ``S``,
                                         then 17 words per slot
=========================  ============  ======================================

The 17 words of slot ``i`` start at line ``1 + 17*i``:

======  =====================================================================
Offset  Content
======  =====================================================================
0       control: ``[15:0]`` pool block, ``[16]`` blank, ``[17]`` dump due,
        ``[18]`` reset during the slot, ``[19]`` reset held until the first
        load beat of the next slot, ``[35:20]`` reset cycle counted from
        ``slot_start``
1-8     load beats 0 to 7 (word 0, then word 1)
9-12    expected save beats (``xfer_sel`` 0 to 3)
13-16   expected dump body beats (``xfer_sel`` 4 to 7), zero when no dump
======  =====================================================================

A slot with the reset flag is cut by ``core_rst_n``, and its results are not
checked. A held reset ends in the cycle of the next slot's first load beat,
so that the load meets whatever the reset left in the engine's sample line.
Pool block 6 is all zero and serves the blank slots.
"""

import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from aldeburgh_model import (  # noqa: E402
    CHANNELS, GROUPS, MASK24, MASK32, SAMPLES, Word0, Word1, beats,
    ca_code_fields, code_chips, lane_word, run_core, run_slot, samp_data, to_signed,
)

CASES = ROOT / "tests" / "cases"
COMMAND = "python3 tests/gen_cases.py"
BLOCKS = 8
EPOCHS = BLOCKS + 1

TONE_INCR = (0x71234567, 0xA0F00000, 0x5E000000)
TONE_WEIGHT = (1 / 3, 1 / 3, 1 / 3)

CA_RATE = 1.023e6 / 100e6
L5_RATE = 10.23e6 / 100e6


def write_hex(name, width, words, *notes):
    digits = (width + 3) // 4
    lines = [f"// Generated by {COMMAND}, do not edit."]
    lines += [f"// {note}" for note in notes]
    lines += [f"{word & ((1 << width) - 1):0{digits}x}" for word in words]
    (CASES / name).write_text("\n".join(lines) + "\n")


def increment(frequency, bits):
    return int(round(frequency * (1 << bits))) & ((1 << bits) - 1)


# Top-level scenario

def tone_scales():
    # Negative scales make e the opposite of the sampling delay, which is the
    # sign that the engines' subtraction of c_g cancels.
    scales = []
    for incr, weight in zip(TONE_INCR, TONE_WEIGHT):
        frequency = to_signed(incr, 32) / 2 ** 32
        scales.append(int(round(-weight * 32768 / frequency)) & 0xFFFF)
    return tuple(scales)


def satellites():
    lfsr_a = dict(g1_init=0x0155, g2_init=0x1ABC, g1_poly=0x1053, g2_poly=0x0C21,
                  g1_mask=0x1000, g2_mask=0x0410, code_length=2047)
    lfsr_b = dict(g1_init=0x1FFF, g2_init=0x0F0F, g1_poly=0x100D, g2_poly=0x1A61,
                  g1_mask=0x1000, g2_mask=0x0081, code_length=8190)
    lfsr_c = dict(g1_init=0x0E38, g2_init=0x0777, g1_poly=0x1C80, g2_poly=0x1503,
                  g1_mask=0x0800, g2_mask=0x1100, code_length=4092)
    return [
        dict(channel=0, band=0, code=ca_code_fields(1), doppler=0.0213, rate=CA_RATE, amplitude=22),
        dict(channel=14, band=0, code=ca_code_fields(7), doppler=-0.0131, rate=CA_RATE, amplitude=18),
        dict(channel=29, band=0, code=ca_code_fields(23), doppler=0.0047, rate=CA_RATE, amplitude=16),
        dict(channel=45, band=1, code=lfsr_a, doppler=0.0166, rate=CA_RATE, amplitude=20),
        dict(channel=60, band=2, code=lfsr_b, doppler=-0.0159, rate=L5_RATE, amplitude=20),
        dict(channel=65, band=3, code=lfsr_c, doppler=0.0088, rate=L5_RATE, amplitude=16),
    ]


def channel_words(rng, sats):
    configs = []
    for channel in range(CHANNELS):
        config = Word1(
            channel=channel,
            enable=1,
            band=channel % 4,
            carr_incr=int(rng.integers(0, 1 << 32)),
            code_incr=int(rng.integers(0, 1 << 24)),
            g1_init=int(rng.integers(1, 1 << 13)),
            g2_init=int(rng.integers(1, 1 << 13)),
            g1_poly=int(rng.integers(0, 1 << 13)),
            g2_poly=int(rng.integers(0, 1 << 13)),
            g1_mask=int(rng.integers(0, 1 << 13)),
            g2_mask=int(rng.integers(0, 1 << 13)),
            code_length=int(rng.integers(1, 1 << 13)),
        )
        if channel % 5 == 1:
            prn = int(rng.integers(1, 33))
            doppler = float(rng.uniform(-0.03, 0.03))
            config = replace(config, band=0, carr_incr=increment(doppler, 32),
                             code_incr=increment(CA_RATE, 24), **ca_code_fields(prn))
        if channel % 7 == 3:
            config = replace(config, reserved=int(rng.integers(0, 1 << 62)) << 32)
        configs.append(config)

    for sat in sats:
        configs[sat["channel"]] = replace(
            configs[sat["channel"]], band=sat["band"], carr_incr=increment(sat["doppler"], 32),
            code_incr=increment(sat["rate"], 24), **sat["code"])

    configs[2] = replace(configs[2], code_length=1)
    configs[9] = replace(configs[9], code_incr=MASK24)
    configs[13] = replace(configs[13], dump_period=2)
    configs[57] = replace(configs[57], dump_period=3)
    configs[32] = replace(configs[32], dump_period=1)
    configs[40] = replace(configs[40], enable=0)
    return [config.pack() for config in configs]


def timing_errors(rng):
    """Per-group sampling time error in samples, drifting over the run."""
    index = np.arange(EPOCHS * GROUPS)
    errors = 0.06 * np.sin(2 * np.pi * index / 150 + 0.3) + 0.012 * index / (EPOCHS * GROUPS)
    return errors + 0.004 * rng.standard_normal(index.size)


def synthesize(rng, sats):
    """Complex baseband of each band: satellites, the tone and noise, 8-bit.

    The tone is set back by half a table step, which the tracker's truncated
    table index adds back. A satellite's code runs two chips behind the
    replica's generator, so its chips meet the replica's prompt chips.
    """
    sample_time = np.arange(EPOCHS * SAMPLES) + np.repeat(timing_errors(rng), 16)
    in_epoch = np.tile(np.arange(SAMPLES), EPOCHS) + (sample_time - np.arange(EPOCHS * SAMPLES))
    signal = np.zeros((3, EPOCHS * SAMPLES), dtype=complex)

    for band in range(3):
        frequency = to_signed(TONE_INCR[band], 32) / 2 ** 32
        phase = frequency * in_epoch - 1 / 32
        signal[band] += 30 * np.exp(2j * np.pi * phase)

    for sat in sats:
        config = Word1(**sat["code"])
        chips = np.array(code_chips(config, config.code_length))
        chip_index = (np.floor(sat["rate"] * sample_time).astype(int) - 2) % config.code_length
        sign = 1 - 2 * chips[chip_index]
        carrier = np.exp(2j * np.pi * sat["doppler"] * sample_time)
        signal[min(sat["band"], 2)] += sat["amplitude"] * sign * carrier

    signal += 5 * (rng.standard_normal(signal.shape) + 1j * rng.standard_normal(signal.shape))
    i = np.clip(np.round(signal.real), -128, 127).astype(int)
    q = np.clip(np.round(signal.imag), -128, 127).astype(int)

    epochs = []
    for epoch in range(EPOCHS):
        span = slice(SAMPLES * epoch, SAMPLES * (epoch + 1))
        epochs.append([list(zip(i[band, span].tolist(), q[band, span].tolist())) for band in range(3)])
    return epochs


def record_words(records):
    words = []
    for block_records in records:
        for record in block_records:
            words += record if record else [0] * 5
    return words


def top_scenario():
    rng = np.random.default_rng(11)
    sats = satellites()
    words1 = channel_words(rng, sats)
    epochs = synthesize(rng, sats)
    scales = tone_scales()

    for lane in range(3):
        words = [lane_word(*epochs[j][lane][n], marker=int(n == 0))
                 for j in range(EPOCHS) for n in range(SAMPLES)]
        write_hex(f"lane{lane}.hex", 18, words,
                  "Lane word of sample n of epoch j at line 1024*j + n, nine epochs.")

    ring = []
    for band in range(3):
        ring.append(((2 + 2 * band) << 16) | (TONE_INCR[band] & 0xFFFF))
        ring.append(((3 + 2 * band) << 16) | (TONE_INCR[band] >> 16))
    for band in range(3):
        ring.append(((8 + band) << 16) | scales[band])
    ring.append((1 << 16) | 1)
    write_hex("ring_writes.hex", 24, ring, "{address[7:0], data[15:0]} in write order.")

    write_hex("incr_records.hex", 64, [beat for word in words1 for beat in beats(word)],
              "Beat b of channel c's increment record at line 4*c + b.")

    normal = run_core(epochs[:BLOCKS], words1, TONE_INCR, scales)
    write_hex("corrections.hex", 64,
              [entry.pack() for history in normal.history for entry in history],
              "History entry {ph_2, ph_1, ph_0, e} of group g of epoch j at line 64*j + g.")
    write_hex("dumps.hex", 64, record_words(normal.records),
              f"Record beat b of channel c in block k at line 5*({CHANNELS}*k + c) + b, all blocks normal.",
              "Five zero words mean no record.")

    blank_words = []
    for blank_block in range(BLOCKS):
        blanked = run_core(epochs[:BLOCKS], words1, TONE_INCR, scales, blank_blocks={blank_block})
        blank_words += record_words(blanked.records)
    write_hex("dumps_blank.hex", 64, blank_words,
              "Case x has block x blank: record beat b of channel c in block k at line",
              f"5*({CHANNELS}*(8*x + k) + c) + b. Five zero words mean no record.")

    errors = [entry.error for history in normal.history for entry in history]
    dumped = sum(record is not None for block in normal.records for record in block)
    print(f"top: {dumped} records, corrections {min(errors)} to {max(errors)}")


# Engine scenarios

POOL_BLANK = 6
POOL_EXTREME = 7
POOL_FULL_SCALE = 8


def engine_pool(rng):
    """Sample and correction blocks that the engine slots refer to."""
    samples = []
    corrections = []
    spreads = (300, 32768, 8000, None, 32768, 2000)
    for block, spread in enumerate(spreads):
        samples.append(rng.integers(-128, 128, size=(SAMPLES, 3, 2)))
        if spread is None:
            corrections.append(rng.choice([-32768, 32767, -1, 1, 0, -16384, 16383], size=GROUPS))
        else:
            corrections.append(rng.integers(-spread, spread, size=GROUPS))

    samples.append(np.zeros((SAMPLES, 3, 2), dtype=int))
    corrections.append(np.zeros(GROUPS, dtype=int))

    samples.append(rng.choice([-128, 127], size=(SAMPLES, 3, 2)))
    corrections.append(rng.choice([-32768, 32767], size=GROUPS))

    samples.append(np.full((SAMPLES, 3, 2), -128))
    corrections.append(np.zeros(GROUPS, dtype=int))

    pool = []
    for block_samples, block_corrections in zip(samples, corrections):
        bands = [[(int(block_samples[n, band, 0]), int(block_samples[n, band, 1]))
                  for n in range(SAMPLES)] for band in range(3)]
        pool.append((bands, [int(value) for value in block_corrections]))
    return pool


class SlotList:
    def __init__(self, pool):
        self.pool = pool
        self.words = []
        self.dumps = 0

    def add(self, word0, word1, block, blank=False, reset_cycle=None, reset_held=False):
        if blank:
            block = POOL_BLANK
        bands, corrections = self.pool[block]
        band = min(Word1.unpack(word1).band, 2)
        result = run_slot(word0, word1, bands[band], corrections, blank)

        control = block | (int(blank) << 16) | (int(result.dump) << 17)
        if reset_cycle is not None:
            control |= (1 << 18) | (int(reset_held) << 19) | (reset_cycle << 20)
        self.words.append(control)
        self.words += beats(word0) + beats(word1) + beats(result.save)
        self.words += beats(result.body) if result.dump else [0] * 4
        self.dumps += result.dump
        return result.save

    def write(self, name, what):
        count = len(self.words) // 17
        write_hex(f"engine_{name}_slots.hex", 64, [count] + self.words,
                  f"{what}. Line 0 is the slot count, then 17 words a slot: control,",
                  "load beats 0-7, expected save beats 0-3, expected dump body beats 0-3.")
        print(f"engine_{name}: {count} slots, {self.dumps} dumps")


def random_word1(rng, channel, **fields):
    config = Word1(
        channel=channel,
        enable=1,
        band=int(rng.integers(0, 4)),
        carr_incr=int(rng.integers(0, 1 << 32)),
        code_incr=int(rng.integers(0, 1 << 24)),
        g1_init=int(rng.integers(0, 1 << 13)),
        g2_init=int(rng.integers(0, 1 << 13)),
        g1_poly=int(rng.integers(0, 1 << 13)),
        g2_poly=int(rng.integers(0, 1 << 13)),
        g1_mask=int(rng.integers(0, 1 << 13)),
        g2_mask=int(rng.integers(0, 1 << 13)),
        code_length=int(rng.integers(1, 1 << 13)),
        dump_period=0,
        reserved=int(rng.integers(0, 1 << 62)) << 30,
    )
    return replace(config, **fields)


def random_word0(rng, config, **fields):
    state = Word0(
        carr_phase=int(rng.integers(0, 1 << 32)),
        code_frac=int(rng.integers(0, 1 << 24)),
        gidx=int(rng.integers(0, config.code_length)),
        g1=int(rng.integers(0, 1 << 13)),
        g2=int(rng.integers(0, 1 << 13)),
        win=int(rng.integers(0, 8)),
        dump_count=int(rng.integers(0, config.dump_period + 1)),
        seq=int(rng.integers(0, 128)),
        blank=int(rng.integers(0, 2)),
        active=1,
    )
    for name in ("ie", "qe", "ip", "qp", "il", "ql"):
        setattr(state, "acc_" + name, int(rng.integers(-(1 << 22), 1 << 22)) & MASK24)
    return replace(state, **fields)


def engine_basic(rng, pool):
    """Engine 2's eleven channels over six blocks, block 3 blank."""
    configs = [random_word1(rng, 22 + slot, band=slot % 4) for slot in range(11)]
    for slot, prn in ((0, 1), (4, 19), (8, 32)):
        configs[slot] = replace(configs[slot], band=0, carr_incr=increment(0.0125 * (slot - 4), 32),
                                code_incr=increment(CA_RATE, 24), **ca_code_fields(prn))
    configs[1] = replace(configs[1], code_incr=0xF00000)
    configs[3] = replace(configs[3], enable=0)
    configs[5] = replace(configs[5], code_length=3)
    configs[8] = replace(configs[8], dump_period=1)
    configs[9] = replace(configs[9], dump_period=2)

    blocks = (0, 1, 2, None, 3, 4)
    slots = SlotList(pool)
    states = [0] * 11
    for block, pool_block in enumerate(blocks):
        for slot in range(11):
            config = configs[slot]
            if slot == 6 and block == 2:
                config = replace(config, enable=0)
            if slot == 10 and block < 2:
                config = replace(config, enable=0)
            if slot == 1 and block == 4:
                config = replace(config, carr_incr=config.carr_incr ^ 0x5A5A5A5A)
            states[slot] = slots.add(states[slot], config.pack(), pool_block or 0,
                                     blank=pool_block is None)
    return slots


def engine_states(rng, pool):
    """Random loaded states, including restarts, disabled and wrapping counts."""
    # Channel numbers are drawn from 0 to 87, the range of an eight-engine top,
    # to keep the slots that the engine was signed off with. The engine only
    # copies the number into its header.
    slots = SlotList(pool)
    for index in range(30):
        config = random_word1(rng, int(rng.integers(0, 88)),
                              dump_period=int(rng.choice([0, 0, 1, 3, 31])))
        state = random_word0(rng, config)
        if index % 6 == 0:
            state = replace(state, dump_count=config.dump_period, seq=127)
        if index % 7 == 1:
            state = replace(state, active=0)
        if index % 9 == 2:
            config = replace(config, enable=0)
        if index % 5 == 3:
            state = replace(state, gidx=config.code_length - 1)
        blank = index % 8 == 5
        slots.add(state.pack(), config.pack(), int(rng.integers(0, 6)), blank=blank)
    return slots


def engine_codes(rng, pool):
    """Code generator corners: short and long codes, every or no carry."""
    ca = ca_code_fields(1)
    ones = dict(g1_init=0x1FFF, g2_init=0x1FFF, g1_poly=0x1FFF, g2_poly=0x1FFF,
                g1_mask=0x1FFF, g2_mask=0x1FFF)
    cases = [
        (dict(code_length=1, code_incr=0x800001), None),
        (dict(code_length=2, code_incr=MASK24), None),
        (dict(code_length=8191, code_incr=0x400000), dict(gidx=8189)),
        (dict(ca, code_incr=MASK24), None),
        (dict(ca, code_incr=MASK24), dict(gidx=1020, win=5)),
        (dict(code_incr=0), dict(code_frac=MASK24, win=2)),
        (dict(code_incr=0x800000), dict(code_frac=0x800000, win=6)),
        (dict(code_incr=1), dict(code_frac=MASK24, win=1)),
        (dict(ones, code_length=8191, code_incr=0xABCDEF), None),
        (dict(ones, g1_poly=0, g2_poly=0, code_length=100, code_incr=0x7FFFFF), None),
        (dict(ca_code_fields(32), code_incr=increment(CA_RATE, 24)), None),
        (dict(code_length=5, code_incr=0x333333), dict(gidx=4)),
    ]
    slots = SlotList(pool)
    for index, (fields, loaded) in enumerate(cases):
        config = random_word1(rng, index, **fields)
        state = 0 if loaded is None else random_word0(rng, config, dump_count=0, **loaded).pack()
        slots.add(state, config.pack(), index % 6)
    return slots


def engine_extremes(rng, pool):
    """Largest sums over a 32-block dump period, and extreme corrections."""
    slots = SlotList(pool)
    config = random_word1(rng, 87, band=2, carr_incr=0, code_incr=0, dump_period=31)
    state = Word0(carr_phase=0x10000000, active=1, seq=5).pack()
    for _ in range(32):
        state = slots.add(state, config.pack(), POOL_FULL_SCALE)

    for index, carr_incr in enumerate((MASK32, 0x80000000, 1, 0x7FFFFFFF)):
        config = random_word1(rng, 80 + index, band=index, carr_incr=carr_incr)
        slots.add(0, config.pack(), POOL_EXTREME)
        slots.add(random_word0(rng, config).pack(), config.pack(), 3)
    return slots


def engine_reset(rng, pool):
    """Slots cut by a core reset, in the samples and while results are read."""
    slots = SlotList(pool)
    configs = [random_word1(rng, 44 + slot, band=slot % 4) for slot in range(4)]
    states = [0] * 4
    resets = {2: (517, False), 5: (1041, False), 9: (30, False), 10: (1000, True)}
    for index in range(12):
        slot = index % 4
        reset_cycle, reset_held = resets.get(index, (None, False))
        states[slot] = slots.add(states[slot], configs[slot].pack(), index % 6,
                                 reset_cycle=reset_cycle, reset_held=reset_held)
    return slots


def engine_scenarios():
    rng = np.random.default_rng(23)
    pool = engine_pool(rng)
    write_hex("engine_samples.hex", 48,
              [samp_data(bands, n) for bands, _ in pool for n in range(SAMPLES)],
              "samp_data of sample n of pool block p at line 1024*p + n.")
    write_hex("engine_corr.hex", 16, [value for _, block in pool for value in block],
              "Correction of group g of pool block p at line 64*p + g.")

    engine_basic(rng, pool).write("basic", "Engine 2's channels over six blocks")
    engine_states(rng, pool).write("states", "Random loaded states")
    engine_codes(rng, pool).write("codes", "Code generator corners")
    engine_extremes(rng, pool).write("extremes", "Full-scale sums and extreme corrections")
    engine_reset(rng, pool).write("reset", "Slots cut by core reset")


if __name__ == "__main__":
    CASES.mkdir(parents=True, exist_ok=True)
    top_scenario()
    engine_scenarios()
