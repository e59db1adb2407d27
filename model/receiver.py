import numpy as np

from eureka_model import (BLE_PREAMBLE, BLOCK1_BITS, SAMPLES_PER_SYMBOL, ZB_SAMPLES_PER_SYMBOL,
                          ZB_SHR, bits_value, ble_record, ble_whitening, conv_next, conv_output,
                          field_bits, oqpsk_baseband, zb_record_from_psdu)

DISC_SCALE = 128.0 / np.pi


def discriminate(samples):
    """Phase step into each sample from the one before, in units of pi/128."""
    steps = np.zeros(len(samples))
    steps[1:] = np.angle(samples[1:] * np.conj(samples[:-1])) * DISC_SCALE
    return steps


# VITERBI OVER THE 8-STATE CODE
TRANSITIONS = [(state, bit, conv_next(state, bit), conv_output(state, bit))
               for state in range(8) for bit in (0, 1)]


def viterbi(soft, start_state=None, end_state=None):
    """Decode input bits from soft coded bits (positive means 1), two per input bit."""
    steps = len(soft) // 2
    metric = np.zeros(8) if start_state is None else np.full(8, -np.inf)
    if start_state is not None:
        metric[start_state] = 0.0
    history = np.zeros((steps, 8, 2), dtype=int)
    for k in range(steps):
        c0, c1 = soft[2 * k], soft[2 * k + 1]
        updated = np.full(8, -np.inf)
        for state, bit, target, (a0, a1) in TRANSITIONS:
            candidate = metric[state] + (2 * a0 - 1) * c0 + (2 * a1 - 1) * c1
            if candidate > updated[target]:
                updated[target] = candidate
                history[k, target] = (state, bit)
        metric = updated
    state = int(np.argmax(metric)) if end_state is None else end_state
    bits = []
    for k in range(steps - 1, -1, -1):
        state, bit = history[k, state]
        bits.append(int(bit))
    return bits[::-1]


# BLE
def symbol_soft(disc, first_sample, count):
    """Phase change over each of `count` symbols, the first starting at `first_sample`."""
    window = disc[first_sample + 1:first_sample + 1 + SAMPLES_PER_SYMBOL * count]
    if len(window) < SAMPLES_PER_SYMBOL * count:
        raise ValueError(f"packet at sample {first_sample} runs past the end of the case")
    return window.reshape(count, SAMPLES_PER_SYMBOL).sum(axis=1)


# SYMBOL TIMING TRACKING
# The rule of the slots: an early/late vote at each sign change of the samples, a count that
# saturates at COUNT_LIMIT, and one sample dropped or one step shortened at the end of a block-2
# step whose count has reached TRACK_THRESHOLD.
TRACK_THRESHOLD = 16
COUNT_LIMIT = 31
STEP_SAMPLES_S8 = 32
STEP_SAMPLES_S2 = 8
BLOCK1_STEPS = 5


def timing_vote(previous, sample, position):
    """+1 when the sign change into `sample` says the signal is late, -1 early, 0 neither."""
    if (previous < 0) == (sample < 0):
        return 0
    phase = position % SAMPLES_PER_SYMBOL
    return {1: 1, 3: -1}.get(phase, 0)


def tracked_symbols(disc, request_sample, s8, block2_steps):
    """Symbol sums of block 2 as a slot takes them, starting with the sample after the request.

    Block 1 runs from sample `request_sample + 1` for five S=8 steps, then block 2 for
    `block2_steps` steps at the packet's rate. Each step's symbols are summed over the samples
    placed at their positions, so a shortened step has three samples in its last symbol.
    """
    samples = np.clip(np.rint(disc), -31, 31).astype(int)
    length = STEP_SAMPLES_S8 if s8 else STEP_SAMPLES_S2
    symbols = np.zeros(block2_steps * length // SAMPLES_PER_SYMBOL)
    index = request_sample + 1
    count = 0
    previous = 0
    skip = False
    short = False
    for step in range(BLOCK1_STEPS + block2_steps):
        block2 = step >= BLOCK1_STEPS
        last = (length if block2 else STEP_SAMPLES_S8) - (2 if short else 1)
        position = 0
        while position <= last:
            if index >= len(disc):
                raise ValueError(f"packet at sample {request_sample} runs past the end of the case")
            if skip:
                skip = False
                index += 1
                continue
            if block2:
                symbol = (step - BLOCK1_STEPS) * length // SAMPLES_PER_SYMBOL + position // SAMPLES_PER_SYMBOL
                symbols[symbol] += disc[index]
            vote = timing_vote(previous, samples[index], position)
            count = max(-COUNT_LIMIT - 1, min(COUNT_LIMIT, count + vote))
            previous = samples[index]
            index += 1
            position += 1
        short = False
        if block2:
            if count >= TRACK_THRESHOLD:
                skip = True
                count = 0
            elif count <= -TRACK_THRESHOLD:
                short = True
                count = 0
    return symbols


def coded_soft(symbols, s8):
    if not s8:
        return symbols
    groups = symbols.reshape(-1, 4)
    return groups[:, 0] + groups[:, 1] - groups[:, 2] - groups[:, 3]


def decide(values, hard):
    return np.sign(values) if hard else values


def ble_sync(samples, stream, aa_sample, config, hard=False):
    """Check that a preamble run and the access address are on the air at `aa_sample`."""
    disc = discriminate(samples)
    preamble = SAMPLES_PER_SYMBOL * len(BLE_PREAMBLE)
    disc = disc - disc[aa_sample - preamble + 1:aa_sample + 1].mean()
    soft = coded_soft(symbol_soft(disc, aa_sample, 40 * 8), True)
    bits = viterbi(decide(soft, hard))
    if bits[:32] != field_bits(config.access_address, 32):
        raise ValueError(f"stream {stream}: access address at sample {aa_sample} does not decode")


def ble_receive(samples, stream, aa_sample, config, hard=False, track=True):
    """Decode the BLE packet whose coded access address starts at `aa_sample`.

    Returns the packet record, or None when the coding indicator is reserved (the block then
    writes no words). Raises ValueError when the access address does not decode. Block 2 is read
    with the slots' symbol timing tracking unless `track` is false.
    """
    disc = discriminate(samples)
    preamble = SAMPLES_PER_SYMBOL * len(BLE_PREAMBLE)
    offset = disc[aa_sample - preamble + 1:aa_sample + 1].mean()
    disc = disc - offset

    # block 1 at S=8, from an unknown encoder state to TERM1
    block1_symbols = BLOCK1_BITS * 2 * 4
    soft1 = coded_soft(symbol_soft(disc, aa_sample, block1_symbols), True)
    bits1 = viterbi(decide(soft1, hard), None, 0)
    if bits1[:32] != field_bits(config.access_address, 32):
        raise ValueError(f"stream {stream}: access address does not decode")
    indicator = bits_value(bits1[32:34])
    if indicator > 1:
        return None
    s8 = indicator == 0
    per_bit = 8 if s8 else 2
    block2_sample = aa_sample + SAMPLES_PER_SYMBOL * block1_symbols

    request_sample = aa_sample + SAMPLES_PER_SYMBOL * 32 * 8

    def block2_soft(bits):
        if track:
            symbols = tracked_symbols(disc, request_sample, s8, bits)
        else:
            symbols = symbol_soft(disc, block2_sample, bits * per_bit)
        return decide(coded_soft(symbols, s8), hard)

    # header first, with some look-ahead, for the length
    header = viterbi(block2_soft(32), 0)[:16]
    mask = ble_whitening(config.channels[stream], 16)
    length = bits_value([bit ^ m for bit, m in zip(header[8:16], mask[8:16])])

    # whole block 2, terminated by TERM2
    count = 16 + 8 * length + 24 + 3
    bits2 = viterbi(block2_soft(count), 0, 0)
    return ble_record(stream, s8, bits2[:-3], config)


# 802.15.4
def zb_references():
    """Discriminator pattern of each symbol, taken between two zero symbols."""
    references = []
    for symbol in range(16):
        disc = discriminate(oqpsk_baseband([0, symbol, 0]))
        references.append(disc[ZB_SAMPLES_PER_SYMBOL + 1:2 * ZB_SAMPLES_PER_SYMBOL + 1])
    return np.array(references)


ZB_REFERENCES = zb_references()


def zb_receive(samples, stream, start):
    """Decode the 802.15.4 packet whose first SHR chip is at sample `start`."""
    disc = discriminate(samples)

    def symbol_at(index, offset):
        first = start + ZB_SAMPLES_PER_SYMBOL * index + 1
        window = disc[first:first + ZB_SAMPLES_PER_SYMBOL] - offset
        return int(np.argmax(ZB_REFERENCES @ window))

    preamble = disc[start + ZB_SAMPLES_PER_SYMBOL + 1:start + 8 * ZB_SAMPLES_PER_SYMBOL + 1]
    offset = preamble.mean() - ZB_REFERENCES[0].mean()
    shr = [symbol_at(i, offset) for i in range(len(ZB_SHR))]
    if shr != ZB_SHR:
        raise ValueError(f"tag {stream}: SHR does not decode")
    index = len(ZB_SHR)
    phr = symbol_at(index, offset) | (symbol_at(index + 1, offset) << 4)
    length = phr & 0x7F
    psdu = bytes(symbol_at(index + 2 + 2 * n, offset) | (symbol_at(index + 3 + 2 * n, offset) << 4)
                 for n in range(length))
    return zb_record_from_psdu(stream, psdu)


def check_case(streams, config, timing, expected, hard=False):
    """Decode every packet of a case at its known timing and compare with the expected words.

    `timing` lists (kind, stream, sample) in air order; `expected` maps a stream to its list of
    word lists. Returns a list of mismatch messages (empty when the case decodes).
    """
    errors = []
    decoded = {}
    for kind, stream, sample in timing:
        try:
            if kind == "ble":
                record = ble_receive(streams[stream], stream, sample, config, hard)
            elif kind == "sync":
                record = ble_sync(streams[stream], stream, sample, config, hard)
            else:
                record = zb_receive(streams[stream], stream, sample)
        except ValueError as error:
            errors.append(str(error))
            continue
        if record is not None:
            decoded.setdefault(stream, []).append(record.words())
    for stream in sorted(set(decoded) | set(expected)):
        got = decoded.get(stream, [])
        want = expected.get(stream, [])
        if len(got) != len(want):
            errors.append(f"stream {stream}: {len(got)} packets decoded, {len(want)} expected")
        for number, (a, b) in enumerate(zip(got, want)):
            if a != b:
                errors.append(f"stream {stream} packet {number}: decoded "
                              f"{' '.join(f'{w:08X}' for w in a[:4])}..., expected "
                              f"{' '.join(f'{w:08X}' for w in b[:4])}...")
    return errors

