import math
from dataclasses import dataclass, field

import numpy as np

# BUS AND SAMPLING
SAMPLE_RATE = 4.0e6
SAMPLES_PER_SYMBOL = 4
STREAMS = 12
BLE_STREAMS = 8
ZB_TAGS = (8, 9, 10)
SPARE_TAG = 11
FULL_SCALE = 511

# REGISTER MAP (byte addresses)
REG_CTRL = 0x004
REG_SNAPSHOT = 0x00C
REG_ACCESS_ADDR = 0x010
REG_AA_THRESHOLD = 0x014
REG_CRC_INIT = 0x020
REG_CHANNEL = 0x040

# DESCRIPTOR PHY CODES
PHY_BLE_S8 = 0
PHY_BLE_S2 = 1
PHY_ZIGBEE = 2


@dataclass
class Config:
    """Register values that the model needs, with the reset values as defaults."""
    access_address: int = 0x8E89BED6
    crc_init: int = 0x555555
    channels: list = field(default_factory=lambda: list(range(BLE_STREAMS)))
    ctrl: int = 0x7FF
    aa_threshold: int = 6

    def writes(self):
        """Register writes that move the block from reset to this configuration."""
        default = Config()
        result = []
        if self.ctrl != default.ctrl:
            result.append((REG_CTRL, self.ctrl))
        if self.access_address != default.access_address:
            result.append((REG_ACCESS_ADDR, self.access_address))
        if self.aa_threshold != default.aa_threshold:
            result.append((REG_AA_THRESHOLD, self.aa_threshold))
        if self.crc_init != default.crc_init:
            result.append((REG_CRC_INIT, self.crc_init))
        for stream, channel in enumerate(self.channels):
            if channel != default.channels[stream]:
                result.append((REG_CHANNEL + 4 * stream, channel))
        return result

    @classmethod
    def from_writes(cls, writes):
        config = cls()
        for address, data in writes:
            if address == REG_CTRL:
                config.ctrl = data & 0x7FF
            elif address == REG_ACCESS_ADDR:
                config.access_address = data
            elif address == REG_AA_THRESHOLD:
                config.aa_threshold = data & 0x3F
            elif address == REG_CRC_INIT:
                config.crc_init = data & 0xFFFFFF
            elif REG_CHANNEL <= address < REG_CHANNEL + 4 * BLE_STREAMS:
                config.channels[(address - REG_CHANNEL) // 4] = data & 0x3F
        return config


# BIT FIELDS
def field_bits(value, width):
    """Bits of a field in air order, least significant first."""
    return [(value >> i) & 1 for i in range(width)]


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits.extend(field_bits(byte, 8))
    return bits


def bits_to_bytes(bits):
    assert len(bits) % 8 == 0
    return bytes(sum(bits[8 * n + i] << i for i in range(8)) for n in range(len(bits) // 8))


def bits_value(bits):
    return sum(bit << i for i, bit in enumerate(bits))


# BLE LINK LAYER
# Bluetooth Core Specification v5.4, Vol 6, Part B, 3.1.1 (CRC generation). The register
# positions 0 to 23 are the bits of an integer, position 0 preset from the least significant
# bit of CRC_INIT. The CRC is sent from position 23 down to position 0.
BLE_CRC_POLY = 0x00065B


def ble_crc24(bits, init):
    register = init & 0xFFFFFF
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ bit
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= BLE_CRC_POLY
    return [(register >> (23 - i)) & 1 for i in range(24)]


def ble_crc24_reflected(data, init):
    """Second form of the same CRC, byte-wise on a right-shifting register, kept as a cross-check."""
    register = int(f"{init & 0xFFFFFF:024b}"[::-1], 2)
    for byte in data:
        for i in range(8):
            feedback = (register ^ (byte >> i)) & 1
            register >>= 1
            if feedback:
                register |= 1 << 23
                register ^= 0x5A6000
    return field_bits(register, 24)


# Vol 6, Part B, 3.2 (Data whitening): x^7 + x^4 + 1, position 0 set to 1 and positions 1 to 6
# to the channel index with its most significant bit in position 1. The output is position 6.
def ble_whitening(channel, count):
    positions = [1] + [(channel >> (5 - i)) & 1 for i in range(6)]
    sequence = []
    for _ in range(count):
        out = positions[6]
        sequence.append(out)
        positions = [out] + positions[:6]
        positions[4] ^= out
    return sequence


# Vol 6, Part B, 3.3.1 (FEC encoder): K = 4, G0 = 1 + D + D^2 + D^3, G1 = 1 + D^2 + D^3.
# The state holds the last three inputs, the most recent in bit 0.
def conv_output(state, bit):
    s1, s2, s3 = state & 1, (state >> 1) & 1, (state >> 2) & 1
    return bit ^ s1 ^ s2 ^ s3, bit ^ s2 ^ s3


def conv_next(state, bit):
    return ((state << 1) | bit) & 7


def conv_encode(bits, state=0):
    coded = []
    for bit in bits:
        coded.extend(conv_output(state, bit))
        state = conv_next(state, bit)
    return coded, state


# Vol 6, Part B, 3.3.2 (Pattern mapper): at S=8 a coded 0 is 0011 and a coded 1 is 1100.
def pattern_map(coded, s8):
    if not s8:
        return list(coded)
    symbols = []
    for bit in coded:
        symbols.extend([1, 1, 0, 0] if bit else [0, 0, 1, 1])
    return symbols


# Vol 6, Part B, 2.2: 80 symbols of 00111100 ahead of the coded access address.
BLE_PREAMBLE = [0, 0, 1, 1, 1, 1, 0, 0] * 10
BLOCK1_BITS = 32 + 2 + 3
TERM = [0, 0, 0]
CI_S8 = 0
CI_S2 = 1


def ble_block2_bits(pdu, crc_init, channel, bad_crc=False):
    """Whitened PDU and CRC bits of FEC block 2 in air order, without TERM2."""
    pdu_bits = bytes_to_bits(pdu)
    crc = ble_crc24(pdu_bits, crc_init)
    if bad_crc:
        crc[5] ^= 1
    plain = pdu_bits + crc
    whitening = ble_whitening(channel, len(plain))
    return [bit ^ mask for bit, mask in zip(plain, whitening)]


@dataclass
class BlePacket:
    """One LE Coded packet on BLE stream `stream`, its preamble starting at sample `start`."""
    stream: int
    start: int
    s8: bool
    pdu: bytes
    ci: int = None
    bad_crc: bool = False
    amplitude: float = 400.0
    ppm: float = 0.0        # symbol clock error of the transmitter
    delay: float = 0.0      # symbol boundaries this fraction of a sample after the sample instants
    offset_hz: float = 0.0  # carrier offset of this packet alone, on top of its stream's

    @property
    def coding_indicator(self):
        if self.ci is not None:
            return self.ci
        return CI_S8 if self.s8 else CI_S2

    @property
    def reserved(self):
        return self.coding_indicator > 1

    def symbols(self, config):
        block1 = field_bits(config.access_address, 32) + field_bits(self.coding_indicator, 2) + TERM
        coded1, state = conv_encode(block1)
        channel = config.channels[self.stream]
        block2 = ble_block2_bits(self.pdu, config.crc_init, channel, self.bad_crc) + TERM
        coded2, _ = conv_encode(block2, state)
        return BLE_PREAMBLE + pattern_map(coded1, True) + pattern_map(coded2, self.s8)

    @property
    def aa_sample(self):
        return self.start + SAMPLES_PER_SYMBOL * len(BLE_PREAMBLE)

    def expected(self, config):
        if self.reserved:
            return None
        plain = ble_block2_bits(self.pdu, config.crc_init, config.channels[self.stream], self.bad_crc)
        return ble_record(self.stream, self.s8, plain, config)


def ble_record(stream, s8, whitened, config):
    """What the link layer must see for one BLE packet, from its whitened block-2 bits."""
    mask = ble_whitening(config.channels[stream], len(whitened))
    plain = [bit ^ m for bit, m in zip(whitened, mask)]
    pdu = bits_to_bytes(plain[:-24])
    crc_ok = ble_crc24(plain[:-24], config.crc_init) == plain[-24:]
    return PacketRecord(stream, PHY_BLE_S8 if s8 else PHY_BLE_S2, crc_ok, pdu)


# 802.15.4 PHY
# IEEE Std 802.15.4-2006, 6.5.2.3 (Symbol-to-chip mapping): symbol 0 is typed in, c0 first.
# Symbols 1 to 7 rotate it right by four chips each, symbols 8 to 15 are 0 to 7 with every
# odd-indexed chip inverted.
ZB_SYMBOL0 = "11011001110000110101001000101110"


def zb_chips(symbol):
    base = [int(c) for c in ZB_SYMBOL0]
    shift = 4 * (symbol & 7)
    chips = base[-shift:] + base[:-shift] if shift else base
    if symbol & 8:
        chips = [chip ^ (i & 1) for i, chip in enumerate(chips)]
    return chips


ZB_CHIP_TABLE = [zb_chips(symbol) for symbol in range(16)]
ZB_SHR = [0] * 8 + [0x7, 0xA]
ZB_SAMPLES_PER_SYMBOL = 64


# IEEE Std 802.15.4-2006, 7.2.1.9 (FCS field): ITU-T CRC-16, initial value 0, over the bits in
# transmission order; the remainder goes out first coefficient first, so low byte first.
def zb_fcs(data):
    register = 0
    for byte in data:
        for i in range(8):
            feedback = (register ^ (byte >> i)) & 1
            register >>= 1
            if feedback:
                register ^= 0x8408
    return register


@dataclass
class ZbPacket:
    """One 802.15.4 packet on bus tag `stream`, its first SHR chip at sample `start`."""
    stream: int
    start: int
    body: bytes
    bad_fcs: bool = False
    amplitude: float = 400.0

    @property
    def psdu(self):
        fcs = zb_fcs(self.body) ^ (0x0100 if self.bad_fcs else 0)
        return self.body + bytes([fcs & 0xFF, fcs >> 8])

    def symbols(self):
        psdu = self.psdu
        symbols = list(ZB_SHR) + [len(psdu) & 0xF, len(psdu) >> 4]
        for byte in psdu:
            symbols += [byte & 0xF, byte >> 4]
        return symbols

    @property
    def sfd_sample(self):
        return self.start + ZB_SAMPLES_PER_SYMBOL * 8

    def expected(self):
        return PacketRecord(self.stream, PHY_ZIGBEE, not self.bad_fcs, self.body)


# PACKET WORDS
@dataclass
class PacketRecord:
    stream: int
    phy: int
    crc_ok: bool
    data: bytes
    aborted: bool = False

    def descriptor(self):
        return ((self.stream << 28) | (self.phy << 26) | (int(self.crc_ok) << 25)
                | (int(self.aborted) << 24) | len(self.data))

    def data_words(self):
        padded = self.data + bytes(-len(self.data) % 4)
        return [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]

    def words(self):
        return [self.descriptor()] + self.data_words()


def zb_record_from_psdu(stream, psdu):
    length = len(psdu)
    if length < 2:
        return PacketRecord(stream, PHY_ZIGBEE, False, b"")
    body = psdu[:-2]
    fcs = psdu[-2] | (psdu[-1] << 8)
    return PacketRecord(stream, PHY_ZIGBEE, zb_fcs(body) == fcs, body)


# GFSK MODULATOR
# Vol 6, Part A, 3.1: GFSK, BT = 0.5, modulation index 0.5, a 1 is a positive deviation.
# The phase pulse is integrated on a fine grid and read at the four sample instants per symbol.
def gfsk_phase_pulse(bt=0.5, oversample=64, span=4):
    """Normalized phase of one symbol on a grid of `oversample` points per symbol from -span."""
    sigma = math.sqrt(math.log(2.0)) / (2.0 * math.pi * bt)
    grid = np.arange(-span * oversample, (span + 1) * oversample + 1) / oversample
    frequency = np.array([0.5 * (math.erf(t / (math.sqrt(2.0) * sigma))
                                 - math.erf((t - 1.0) / (math.sqrt(2.0) * sigma))) for t in grid])
    phase = np.cumsum(frequency) / oversample
    phase /= phase[-1]
    return phase


def gfsk_pulse(bt=0.5, index=0.5, oversample=64, span=4):
    phase = gfsk_phase_pulse(bt, oversample, span)
    step = oversample // SAMPLES_PER_SYMBOL
    at_samples = phase[::step]
    increments = np.diff(np.concatenate(([0.0], at_samples)))
    return math.pi * index * increments, span * SAMPLES_PER_SYMBOL


GFSK_INCREMENTS, GFSK_LEAD = gfsk_pulse()

# The same pulse on the fine grid, for a transmitter whose symbol clock is off.
GFSK_FINE = 64
GFSK_FINE_INCREMENTS = math.pi * 0.5 * np.diff(np.concatenate(([0.0], gfsk_phase_pulse(oversample=GFSK_FINE))))
GFSK_FINE_LEAD = 4 * GFSK_FINE


def gfsk_phase(symbols):
    """Phase at each sample for symbols 0/1, with None for an unmodulated symbol."""
    levels = np.array([0.0 if s is None else 2.0 * s - 1.0 for s in symbols])
    impulses = np.zeros(len(levels) * SAMPLES_PER_SYMBOL)
    impulses[::SAMPLES_PER_SYMBOL] = levels
    steps = np.convolve(impulses, GFSK_INCREMENTS)
    return np.cumsum(steps[GFSK_LEAD:GFSK_LEAD + len(impulses)])


def gfsk_phase_drifted(symbols, ppm, lead, delay=0.0):
    """Phase at each sample when the symbol clock runs `ppm` fast, symbol `lead / 4` on sample `lead`.

    The phase is built on the fine grid and read at each sample's instant on the transmitter's
    time axis, so the burst has as many samples as fit before its last symbol ends. With `delay`
    every symbol boundary lies that fraction of a sample after its sample instant.
    """
    rate = 1.0 + ppm * 1e-6
    levels = np.array([0.0 if s is None else 2.0 * s - 1.0 for s in symbols])
    impulses = np.zeros(len(levels) * GFSK_FINE)
    impulses[::GFSK_FINE] = levels
    steps = np.convolve(impulses, GFSK_FINE_INCREMENTS)
    fine = np.cumsum(steps[GFSK_FINE_LEAD:GFSK_FINE_LEAD + len(impulses)])
    per_sample = GFSK_FINE // SAMPLES_PER_SYMBOL
    count = lead + int(((len(fine) - 1) / per_sample - lead) / rate + delay) + 1
    instants = (lead + (np.arange(count) - lead) * rate - delay) * per_sample
    return np.interp(instants, np.arange(len(fine)), fine)


# O-QPSK MODULATOR
# IEEE Std 802.15.4-2006, 6.5.2.4 and 6.5.2.5: even chips on I, odd chips on Q delayed by one
# chip, half-sine pulses two chips long. Two samples per chip.
def oqpsk_baseband(symbols):
    chips = []
    for symbol in symbols:
        chips.extend(ZB_CHIP_TABLE[symbol])
    count = len(chips) * 2 + 2
    in_phase = np.zeros(count)
    quadrature = np.zeros(count)
    pulse = np.sin(np.pi * np.arange(5) / 4.0)
    for k, chip in enumerate(chips):
        level = 2.0 * chip - 1.0
        target = in_phase if k % 2 == 0 else quadrature
        target[2 * k:2 * k + 5] += level * pulse[:len(target[2 * k:2 * k + 5])]
    return in_phase + 1j * quadrature


# BURSTS AND STREAMS
RAMP_SAMPLES = 8
GUARD_SYMBOLS = 2


def envelope(length, amplitude_steps):
    """Amplitude per sample from (sample, amplitude) steps, with raised-cosine ramps at both ends."""
    values = np.zeros(length)
    for sample, amplitude in amplitude_steps:
        values[sample:] = amplitude
    ramp = 0.5 - 0.5 * np.cos(np.pi * (np.arange(RAMP_SAMPLES) + 0.5) / RAMP_SAMPLES)
    values[:RAMP_SAMPLES] *= ramp
    values[length - RAMP_SAMPLES:] *= ramp[::-1]
    return values


@dataclass
class Burst:
    stream: int
    first: int            # sample index of the burst's first (ramp) sample
    baseband: np.ndarray  # complex, envelope applied
    offset_hz: float = 0.0


def ble_burst(stream, origin, symbols, amplitude_steps, ppm=0.0, delay=0.0):
    """A GFSK burst whose symbol 0 starts at sample `origin`; amplitude steps are by symbol.

    A symbol clock error of `ppm` (positive when the transmitter's symbols are short) stretches
    the symbols against the samples from symbol 0 on. A `delay` of 0 to 1 puts every symbol
    boundary that fraction of a sample after the sample instants.
    """
    guard = [None] * GUARD_SYMBOLS
    lead = GUARD_SYMBOLS * SAMPLES_PER_SYMBOL
    if ppm or delay:
        phase = gfsk_phase_drifted(guard + list(symbols) + guard, ppm, lead, delay)
        rate = 1.0 + ppm * 1e-6
        steps = [(lead + round(SAMPLES_PER_SYMBOL * symbol / rate), amplitude)
                 for symbol, amplitude in amplitude_steps]
    else:
        phase = gfsk_phase(guard + list(symbols) + guard)
        steps = [(lead + SAMPLES_PER_SYMBOL * symbol, amplitude) for symbol, amplitude in amplitude_steps]
    steps[0] = (0, steps[0][1])
    baseband = envelope(len(phase), steps) * np.exp(1j * phase)
    return Burst(stream, origin - lead, baseband)


def zb_burst(packet):
    """The packet between two extra zero symbols, cut to one ramp length on either side.

    The extra symbols give the first and last chips their neighbours, so the envelope is
    constant wherever the ramp is not.
    """
    symbols = packet.symbols()
    signal = oqpsk_baseband([0] + symbols + [0])
    lead = RAMP_SAMPLES
    first = ZB_SAMPLES_PER_SYMBOL - lead
    signal = signal[first:first + ZB_SAMPLES_PER_SYMBOL * len(symbols) + 2 + 2 * lead]
    baseband = envelope(len(signal), [(0, packet.amplitude)]) * signal
    return Burst(packet.stream, packet.start - lead, baseband)


def compose_stream(length, bursts, offset_hz, noise_sigma, rng):
    signal = np.zeros(length, dtype=complex)
    for burst in bursts:
        end = burst.first + len(burst.baseband)
        assert burst.first >= 0 and end <= length, "burst outside the case"
        baseband = burst.baseband
        if burst.offset_hz:
            baseband = baseband * np.exp(2j * np.pi * burst.offset_hz * np.arange(burst.first, end) / SAMPLE_RATE)
        signal[burst.first:end] += baseband * np.exp(1j * rng.uniform(0, 2 * np.pi))
    time = np.arange(length) / SAMPLE_RATE
    signal *= np.exp(2j * np.pi * offset_hz * time)
    if noise_sigma > 0:
        signal += noise_sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return signal


def quantize(signal):
    in_phase = np.clip(np.rint(signal.real), -FULL_SCALE - 1, FULL_SCALE).astype(int)
    quadrature = np.clip(np.rint(signal.imag), -FULL_SCALE - 1, FULL_SCALE).astype(int)
    return in_phase, quadrature


# BUS MULTIPLEXER
def bus_words(streams, extra=None):
    """Round-robin bus words {valid, tag, i, q}; `extra` maps a round to words sent before it."""
    length = len(streams[0][0])
    extra = extra or {}
    words = []
    for n in range(length):
        words.extend(extra.get(n, []))
        for tag in range(STREAMS):
            in_phase, quadrature = streams[tag]
            words.append(bus_word(1, tag, int(in_phase[n]), int(quadrature[n])))
    return words


def bus_word(valid, tag, in_phase, quadrature):
    return (valid << 24) | (tag << 20) | ((in_phase & 0x3FF) << 10) | (quadrature & 0x3FF)


def bus_split(words):
    """Per-tag complex samples of the valid words with tags 0 to 11, and the dropped-tag count."""
    samples = [[] for _ in range(STREAMS)]
    dropped = 0
    for word in words:
        if not (word >> 24) & 1:
            continue
        tag = (word >> 20) & 0xF
        if tag >= STREAMS:
            dropped += 1
            continue
        in_phase = ((word >> 10) & 0x3FF) - (((word >> 10) & 0x200) << 1)
        quadrature = (word & 0x3FF) - ((word & 0x200) << 1)
        samples[tag].append(complex(in_phase, quadrature))
    return [np.array(s) for s in samples], dropped


# COUNTERS AND SNAPSHOTS
SNAPSHOT_TAKE = 0x1
SNAPSHOT_CLEAR = 0x2
COUNTER_LIMIT = 0xFFFF


class CounterDomain:
    """Event counters of one clock domain as the host reads them through snapshots.

    Events are counted in the domain and copied at the domain's copy edge. An
    event on the copy edge itself belongs to the next interval, so callers
    pass it as edge_events rather than counting it first.
    """

    def __init__(self, names):
        self.live = dict.fromkeys(names, 0)
        self.held = dict.fromkeys(names, 0)

    def count(self, name, events=1):
        self.live[name] = min(COUNTER_LIMIT, self.live[name] + events)

    def copy_edge(self, data, edge_events=None):
        """Copy edge of an accepted SNAPSHOT write with this data word."""
        if not data & SNAPSHOT_TAKE:
            return
        self.held = dict(self.live)
        if data & SNAPSHOT_CLEAR:
            self.live = dict.fromkeys(self.live, 0)
        for name, events in (edge_events or {}).items():
            self.count(name, events)

    def reset(self):
        self.live = dict.fromkeys(self.live, 0)
        self.held = dict.fromkeys(self.held, 0)


# SELF-CHECK AND WORKED EXAMPLE
def self_check():
    """Cross-checks of the bit-level functions; raises AssertionError on a fault."""
    rng = np.random.default_rng(7)
    for _ in range(100):
        data = bytes(rng.integers(0, 256, int(rng.integers(0, 40)), dtype=np.uint8))
        init = int(rng.integers(0, 1 << 24))
        assert ble_crc24(bytes_to_bits(data), init) == ble_crc24_reflected(data, init)
    assert zb_fcs(b"123456789") == 0x2189
    assert all(len(set(ZB_CHIP_TABLE[s][i] for s in range(16))) == 2 for i in range(32))
    assert ble_whitening(0, 127) == ble_whitening(0, 254)[127:]
    steps = np.diff(gfsk_phase([1] * 12)) * 128 / np.pi
    assert np.allclose(steps[12:36], 16.0, atol=0.01)
    steps = np.diff(np.unwrap(np.angle(oqpsk_baseband([0, 5, 12])))) * 128 / np.pi
    assert np.allclose(np.abs(steps[2:-4]), 32.0, atol=0.01)
    coded, state = conv_encode([1, 0, 1, 1, 0, 0, 0])
    assert coded == [1, 1, 1, 0, 0, 0, 1, 0, 0, 1, 0, 0, 1, 1] and state == 0
    domain = CounterDomain(["CNT_AA_MATCH"])
    domain.count("CNT_AA_MATCH", 3)
    domain.copy_edge(SNAPSHOT_CLEAR)
    assert domain.held["CNT_AA_MATCH"] == 0 and domain.live["CNT_AA_MATCH"] == 3
    domain.copy_edge(SNAPSHOT_TAKE | SNAPSHOT_CLEAR, {"CNT_AA_MATCH": 1})
    assert domain.held["CNT_AA_MATCH"] == 3 and domain.live["CNT_AA_MATCH"] == 1
    domain.count("CNT_AA_MATCH", 0x1FFFF)
    domain.copy_edge(SNAPSHOT_TAKE)
    assert domain.held["CNT_AA_MATCH"] == COUNTER_LIMIT == domain.live["CNT_AA_MATCH"]


def worked_example():
    config = Config(channels=[37] + list(range(1, BLE_STREAMS)))
    packet = BlePacket(0, 0, False, bytes([0x02, 0x01, 0x5A]))
    text = lambda bits: "".join(str(b) for b in bits)
    block1 = field_bits(config.access_address, 32) + field_bits(packet.coding_indicator, 2) + TERM
    coded1, state = conv_encode(block1)
    pdu_bits = bytes_to_bits(packet.pdu)
    crc = ble_crc24(pdu_bits, config.crc_init)
    whitening = ble_whitening(37, len(pdu_bits) + 24)
    whitened = ble_block2_bits(packet.pdu, config.crc_init, 37)
    coded2, _ = conv_encode(whitened + TERM, state)
    record = packet.expected(config)
    lines = [
        f"BLE S=2, channel 37, AA 0x{config.access_address:08X}, CRC_INIT 0x{config.crc_init:06X}, "
        f"PDU {packet.pdu.hex(' ')}",
        f"  block 1 input (AA, CI, TERM1): {text(block1[:32])} {text(block1[32:34])} {text(block1[34:])}",
        f"  block 1 coded, first 16:       {text(coded1[:16])}",
        f"  block 1 S=8 symbols, first 16: {text(pattern_map(coded1[:4], True))}",
        f"  PDU bits:                      {text(pdu_bits)}",
        f"  CRC register 0x{bits_value(crc[::-1]):06X}, sent:  {text(crc)}",
        f"  whitening (channel 37):        {text(whitening)}",
        f"  whitened PDU and CRC:          {text(whitened)}",
        f"  block 2 coded (S=2 symbols):   {text(coded2)}",
        f"  descriptor and data words:     {' '.join(f'{w:08X}' for w in record.words())}",
    ]
    zb = ZbPacket(8, 0, bytes([0x02, 0x00, 0x56]))
    psdu = zb.psdu
    lines += [
        f"802.15.4 body {zb.body.hex(' ')}: FCS 0x{zb_fcs(zb.body):04X}, PSDU {psdu.hex(' ')}, "
        f"PHR {len(psdu)}",
        f"  symbols after the SHR: {' '.join(f'{s:X}' for s in zb.symbols()[len(ZB_SHR):])}",
        f"  descriptor and data words: {' '.join(f'{w:08X}' for w in zb.expected().words())}",
    ]
    return "\n".join(lines)


if __name__ == "__main__":
    self_check()
    print(worked_example())
