#!/usr/bin/env python3
import argparse
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import receiver  # noqa: E402
from eureka_model import (BLE_PREAMBLE, BLE_STREAMS, CI_S8, PHY_ZIGBEE, SPARE_TAG, STREAMS, TERM, ZB_TAGS,  # noqa: E402
                          BlePacket, Config, ZbPacket, ble_block2_bits, ble_burst, ble_crc24, ble_record,
                          ble_whitening, bus_split, bus_word, bus_words, bits_to_bytes,
                          compose_stream, conv_encode, field_bits, pattern_map, quantize, zb_burst)

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
US = 4                  # samples per microsecond on one stream
LEAD_IN = 10 * US       # noise before the first burst
TAIL = 24 * US          # noise after the last burst
GAP = 6 * US            # between packets of one stream


# PACKET LENGTHS
def ble_samples(s8, length):
    block2 = (16 + 8 * length + 24 + 3) * (8 if s8 else 2)
    return 4 * (len(BLE_PREAMBLE) + 37 * 8 + block2) + 16


def zb_samples(phr_length):
    return 64 * (12 + 2 * phr_length) + 16


def random_pdu(rng, length, header=None):
    first = int(rng.integers(0, 256)) if header is None else header
    return bytes([first, length]) + bytes(rng.integers(0, 256, length, dtype=np.uint8))


def pdu_with_whitened(config, stream, length, whitened_payload, rng):
    """A PDU whose payload, once whitened on this stream's channel, is `whitened_payload`."""
    header = [int(rng.integers(0, 256)), length]
    mask = ble_whitening(config.channels[stream], 16 + 8 * length)
    payload = [bit ^ m for bit, m in zip(whitened_payload, mask[16:])]
    return bytes(header) + bits_to_bytes(payload)


def crc_last_bit(packet, config):
    """Last whitened CRC bit, which becomes the earlier input bit of the trellis at TERM2."""
    return ble_block2_bits(packet.pdu, config.crc_init, config.channels[packet.stream],
                           packet.bad_crc)[-1]


def ble_with_last_bit(stream, start, s8, length, last_bit, config, rng):
    while True:
        packet = BlePacket(stream, start, s8, random_pdu(rng, length))
        if crc_last_bit(packet, config) == last_bit:
            return packet


# NESTED S=8 STREAM FOR THE STRESS CASE
@dataclass
class Frame:
    """One packet inside a coded S=8 bit stream, positions counted in input bits."""
    aa: int                 # first access-address bit
    length: int
    valid_crc: bool
    header: int = None      # first header byte, random when None
    ones: int = 12          # coded ones ahead of the access address, which map to the preamble

    @property
    def block2(self):
        return self.aa + 37

    @property
    def crc(self):
        return self.block2 + 16 + 8 * self.length

    @property
    def end(self):
        return self.crc + 27


class Conflict(Exception):
    pass


def nested_bits(config, stream, frames, syncs, rng):
    """Input bits of one S=8 stream carrying every frame, and each frame's whitened block 2.

    `syncs` are access-address positions that get the preamble run and the address only; they
    model packets whose slot request is dropped. Free bits are random. A frame with a valid CRC
    writes its CRC once its PDU bits are fixed; the frames are taken in order of their CRC so
    that a later frame's PDU already holds every earlier CRC.
    """
    total = max(frame.end for frame in frames)
    channel = config.channels[stream]
    for _ in range(500):
        air = [None] * total

        def put(position, bits):
            for k, bit in enumerate(bits):
                if position + k >= total:
                    return
                if air[position + k] is not None and air[position + k] != bit:
                    raise Conflict
                air[position + k] = bit

        try:
            for frame in frames:
                if frame.aa > 0:
                    put(frame.aa - frame.ones, [1] * frame.ones)
                put(frame.aa, field_bits(config.access_address, 32) + field_bits(CI_S8, 2) + TERM)
                first = int(rng.integers(0, 256)) if frame.header is None else frame.header
                header = field_bits(first, 8) + field_bits(frame.length, 8)
                mask = ble_whitening(channel, 16)
                put(frame.block2, [bit ^ m for bit, m in zip(header, mask)])
                put(frame.end - 3, TERM)
            for position in syncs:
                put(position - 12, [1] * 12)
                put(position, field_bits(config.access_address, 32))
            for frame in sorted(frames, key=lambda f: f.crc):
                if not frame.valid_crc:
                    continue
                for position in range(frame.block2, frame.crc):
                    if air[position] is None:
                        air[position] = int(rng.integers(0, 2))
                mask = ble_whitening(channel, frame.end - 3 - frame.block2)
                plain = [bit ^ m for bit, m in zip(air[frame.block2:frame.crc], mask)]
                crc = ble_crc24(plain, config.crc_init)
                put(frame.crc, [bit ^ m for bit, m in zip(crc, mask[len(plain):])])
        except Conflict:
            continue
        air = [int(rng.integers(0, 2)) if bit is None else bit for bit in air]
        records = [ble_record(stream, True, air[f.block2:f.end - 3], config) for f in frames]
        if all(record.crc_ok == frame.valid_crc for record, frame in zip(records, frames)):
            return air, records
    raise RuntimeError(f"stream {stream}: no consistent nested layout")


@dataclass
class Nested:
    stream: int
    start: int              # sample of the first preamble symbol
    frames: list
    syncs: list = field(default_factory=list)
    amplitudes: list = field(default_factory=list)   # (input bit, amplitude)

    def symbol_of(self, bit):
        return len(BLE_PREAMBLE) + 8 * bit

    def sample_of(self, bit):
        return self.start + 4 * self.symbol_of(bit)

    def build(self, config, rng):
        air, records = nested_bits(config, self.stream, self.frames, self.syncs, rng)
        coded, _ = conv_encode(air)
        symbols = BLE_PREAMBLE + pattern_map(coded, True)
        steps = [(0 if bit == 0 else self.symbol_of(bit), amplitude) for bit, amplitude in self.amplitudes]
        return ble_burst(self.stream, self.start, symbols, steps), records


# CASES
@dataclass
class Case:
    name: str
    config: Config
    length: int
    ble: list = field(default_factory=list)
    zb: list = field(default_factory=list)
    nested: list = field(default_factory=list)
    noise: float = 6.0      # per component, or a list of one value per tag
    offsets: list = None
    extra: dict = field(default_factory=dict)
    notes: list = field(default_factory=list)
    seed: int = 1
    tones: dict = field(default_factory=dict)   # stream -> 1 symbols sent just ahead of its first packet
    tags: list = None       # tags on the bus, in round order; all twelve when None
    spare: list = field(default_factory=list)   # BLE packets sent on tag 11, which the block drops
    idle: int = 0           # idle cycles the bench inserts after each word
    bursts: list = field(default_factory=list)  # signals that are no packet, such as cut-off transmissions


def stream_offsets(rng, extreme=False):
    if extreme:
        return [40e3 if tag % 2 == 0 else -40e3 for tag in range(STREAMS)]
    offsets = list(rng.uniform(-40e3, 40e3, STREAMS))
    offsets[1] = 40e3
    offsets[6] = -40e3
    return offsets


def sequence(stream, start, packets):
    """Start samples for packets sent back to back on one stream."""
    starts = []
    for duration in packets:
        starts.append(start)
        start += duration + GAP
    return starts


def zb_sequence(stream, start, lengths, rng, bad=(), amplitude=400.0, body=None):
    packets = []
    starts = sequence(stream, start, [zb_samples(n) for n in lengths])
    for number, (at, n) in enumerate(zip(starts, lengths)):
        data = body(n - 2) if body else bytes(rng.integers(0, 256, max(n - 2, 0), dtype=np.uint8))
        packets.append(ZbPacket(stream, at, data, number in bad, amplitude))
    return packets


def ble_train(stream, start, plan, config, rng):
    """S=2 packets sent back to back on one stream, from (length, last CRC bit or None) pairs."""
    packets = []
    for at, (length, last_bit) in zip(sequence(stream, start, [ble_samples(False, n) for n, _ in plan]), plan):
        if last_bit is None:
            packets.append(BlePacket(stream, at, False, random_pdu(rng, length)))
        else:
            packets.append(ble_with_last_bit(stream, at, False, length, last_bit, config, rng))
    return packets


def zb_train(tag, start, end, rng):
    """802.15.4 packets back to back on one stream from `start`, the last one cut to end by `end`."""
    lengths = []
    at = start
    while True:
        length = int(rng.integers(8, 30))
        while length > 2 and at + zb_samples(length) > end:
            length -= 1
        if at + zb_samples(length) > end:
            break
        lengths.append(length)
        at += zb_samples(length) + GAP
    return zb_sequence(tag, start, lengths, rng)


def case_workload():
    rng = np.random.default_rng(101)
    config = Config()

    # Streams 0 to 3 send their long packet first, streams 4 to 7 a short one. Each
    # group's long packets are then steady while the other group's slots are
    # released and allocated again.
    # A short packet one byte longer comes with a long packet one byte shorter, so
    # every stream's pair lasts the same time.
    ble = []
    for stream in range(4):
        start = LEAD_IN + int(rng.integers(0, 8 * US))
        ble += ble_train(stream, start, [(50 + stream, None), (3 - stream, None)], config, rng)
    for stream in range(4, 8):
        start = LEAD_IN + 8 * US + int(rng.integers(0, 8 * US))
        ble += ble_train(stream, start, [(7 - stream, None), (44 + stream, stream % 2 == 0)], config, rng)

    end = max(packet.start + 4 * len(packet.symbols(config)) for packet in ble)
    zb = []
    for tag in ZB_TAGS:
        zb += zb_train(tag, LEAD_IN + int(rng.integers(0, 20 * US)), end, rng)
    case = Case("workload", config, 0, ble, zb, offsets=stream_offsets(rng), seed=11)
    case.notes += [
        "Every BLE stream receives two S=2 packets back to back, one of 48 to 53 payload bytes and "
        "one of 0 to 3. Streams 0 to 3 send the long packet first and start 0 to 8 us after the "
        "lead-in, so their requests take slots 0 to 3. Streams 4 to 7 send the short packet first, "
        "8 to 16 us after the lead-in, and take slots 4 to 7. Each slot is released and "
        "allocated again while the other group's long packets decode, and all eight long "
        "packets decode together in the measurement window.",
        "The long packets of streams 4 to 7 have whitened CRCs ending in 1, 0, 1 and 0, and they "
        "end within 8 us of each other on one survivor SRAM.",
        "The three 802.15.4 streams carry packets of PHR length 8 to 29 back to back until the "
        "last BLE packet ends.",
    ]
    return case


def case_rates():
    rng = np.random.default_rng(202)
    config = Config(access_address=0x4D1E6A93, crc_init=0x2F61A3)
    ble = []

    def at(stream):
        return LEAD_IN + 2 * US * stream

    ble.append(ble_with_last_bit(0, at(0), True, 2, 1, config, rng))
    ble.append(ble_with_last_bit(1, at(1), True, 1, 0, config, rng))
    first, second = sequence(2, at(2), [ble_samples(False, 0), ble_samples(True, 0)])
    ble += [BlePacket(2, first, False, random_pdu(rng, 0)), BlePacket(2, second, True, random_pdu(rng, 0))]
    first, second = sequence(3, at(3), [ble_samples(True, 0), ble_samples(False, 0)])
    ble += [BlePacket(3, first, True, random_pdu(rng, 0)), BlePacket(3, second, False, random_pdu(rng, 0))]
    first, second = sequence(4, at(4), [ble_samples(False, 0), ble_samples(False, 8)])
    ble += [BlePacket(4, first, False, random_pdu(rng, 0), ci=2),
            ble_with_last_bit(4, second, False, 8, 0, config, rng)]
    first, second = sequence(5, at(5), [ble_samples(False, 0), ble_samples(False, 9)])
    ble += [BlePacket(5, first, False, random_pdu(rng, 0), ci=3),
            ble_with_last_bit(5, second, False, 9, 1, config, rng)]
    first, second = sequence(6, at(6), [ble_samples(False, 10), ble_samples(False, 4)])
    ble += [BlePacket(6, first, False, random_pdu(rng, 10), bad_crc=True),
            ble_with_last_bit(6, second, False, 4, 1, config, rng)]
    first, second = sequence(7, at(7), [ble_samples(False, 12), ble_samples(False, 3)])
    ble += [ble_with_last_bit(7, first, False, 12, 0, config, rng),
            BlePacket(7, second, False, random_pdu(rng, 3))]
    zb = []
    for tag, phr_lengths in zip(ZB_TAGS, ([8, 10], [14, 6], [3, 20])):
        zb += zb_sequence(tag, LEAD_IN + int(rng.integers(0, 20 * US)), phr_lengths, rng)
    case = Case("rates", config, 0, ble, zb, offsets=stream_offsets(rng), seed=22)
    case.notes += [
        "Streams 0 and 1 send S=8 packets whose whitened CRC ends in 1 and in 0.",
        "Streams 2 and 3 switch rate between consecutive packets (S=2 then S=8, S=8 then S=2), "
        "with empty PDUs.",
        "Streams 4 and 5 open with a reserved coding indicator (value 2, sent 0 then 1, and value 3, "
        "sent 1 then 1). Each must abort after FEC block 1 and write no words, so neither is in "
        "expect.hex. Their second packets are S=2 with whitened CRC ending in 0 and in 1.",
        "Stream 6 opens with an S=2 packet whose CRC has bit 5 inverted (crc_ok 0).",
        "Stream 7 sends an S=2 packet whose whitened CRC ends in 0, then a short one.",
    ]
    return case


def case_lengths():
    rng = np.random.default_rng(303)
    config = Config(channels=[37, 38, 39, 0, 12, 25, 36, 5])
    ble = []
    plans = {0: [(False, 0), (False, 6)], 1: [(False, 1), (False, 7)], 2: [(False, 2), (False, 8)],
             3: [(False, 3), (False, 9)], 4: [(False, 4), (False, 10)], 5: [(False, 5), (False, 0)],
             6: [(True, 0), (False, 0)], 7: [(True, 3)]}
    for stream, plan in plans.items():
        starts = sequence(stream, LEAD_IN + US * stream, [ble_samples(s8, n) for s8, n in plan])
        for at, (s8, n) in zip(starts, plan):
            ble.append(BlePacket(stream, at, s8, random_pdu(rng, n)))
    zb = []
    zb += zb_sequence(8, LEAD_IN + 3 * US, [2, 3, 9], rng)
    zb += zb_sequence(9, LEAD_IN + 7 * US, [5, 18], rng, bad=(0,))
    zb += zb_sequence(10, LEAD_IN + 11 * US, [4, 16], rng)
    case = Case("lengths", config, 0, ble, zb, offsets=stream_offsets(rng), seed=33)

    # dropped tags and idle cycles
    for number, tag in enumerate((12, 13, 14, 15, 12, 15)):
        case.extra.setdefault(500 + 700 * number, []).append(bus_word(1, tag, 0x155, 0x2AA))
    for number in range(10):
        case.extra.setdefault(850 + 400 * number, []).append(bus_word(0, 0, 0, 0))
    case.notes += [
        "BLE PDU lengths 0 to 10 at S=2 give block-2 lengths 40 + 8L that fall on every residue "
        "modulo 48 (the traceback window) and on both residues modulo 16 that whole bytes allow. "
        "Streams 0, 5 and 6 also send empty PDUs (L = 0, a 43-step block 2), stream 6 at S=8. "
        "Stream 7 sends a 3-byte PDU at S=8.",
        "CHANNEL[0..7] are set to 37, 38, 39, 0, 12, 25, 36 and 5.",
        "802.15.4 PHR lengths 2 (empty PSDU body), 3, 9, 5, 18, 4 and 16. The packet with PHR "
        "length 5 on tag 9 has a wrong FCS (crc_ok 0).",
        "Six bus words with tags 12 to 15 (valid high) are sent between rounds, so CNT_TAG_DROP "
        "must read 6. Ten idle cycles (valid low) are also sent between rounds.",
    ]
    return case


def case_stress():
    rng = np.random.default_rng(404)
    config = Config(channels=[3, 17, 21, 9, 30, 14, 26, 1])
    nested = []
    weak, strong, strongest = 160.0, 400.0, 480.0
    for stream in range(BLE_STREAMS):
        start = LEAD_IN + int(rng.integers(0, 12 * US))
        b_aa = 37 + 16 + 12
        if stream < 6:
            frames = [Frame(0, 11, False, None), Frame(b_aa, 3, False, None)]
            syncs = [frames[1].block2 + 16 + 12]
            amplitudes = [(0, weak), (b_aa - 12, strong), (syncs[0] - 12, strongest)]
        elif stream == 6:
            frames = [Frame(0, 8, True, None), Frame(b_aa, 3, True, None)]
            syncs = []
            amplitudes = [(0, weak), (b_aa - 12, strong)]
        else:
            frames = [Frame(0, 6, False, None), Frame(b_aa, 2, True, None)]
            syncs = []
            amplitudes = [(0, weak), (b_aa - 12, strong)]
        nested.append(Nested(stream, start, frames, syncs, amplitudes))
    zb = []
    for tag, phr_lengths in zip(ZB_TAGS, ([6, 5, 4], [12, 9], [16, 6])):
        zb += zb_sequence(tag, LEAD_IN + int(rng.integers(0, 20 * US)), phr_lengths, rng)
    case = Case("stress", config, 0, [], zb, nested, offsets=stream_offsets(rng), seed=44)
    case.notes += [
        "Every BLE stream sends a weak S=8 packet (amplitude 160) and, 65 input bits after its "
        "access address, a stronger S=8 packet (amplitude 400) whose preamble, access address "
        "and block 1 lie inside the weak packet's payload. The stronger transmitter's symbols agree "
        "with the weak packet's remaining symbols, so both packets decode exactly and every word "
        "is checked. Each stream then holds two slots, so all 16 slots are allocated at once.",
        "Each embedded preamble is a run of 12 coded ones, at least nine clean 00111100 periods. "
        "The embedded access addresses start from encoder state 111, so 3 of their 64 coded bits "
        "differ from an address coded from state 000 (below the default AA_THRESHOLD of 6).",
        "On streams 0 to 5 a third preamble and access address (amplitude 480) follow inside both "
        "packets. Its slot request finds the stream at its limit of two slots and must be dropped, "
        "so nothing of it is in expect.hex.",
        "The overlapped packets of streams 0 to 5 and the weak packet of stream 7 have wrong CRCs "
        "(crc_ok 0); both packets of stream 6 and the strong packet of stream 7 have good CRCs.",
    ]
    return case


TONE_SYMBOLS = 320              # 1.3 time constants of the offset accumulator at 48.5 LSB
BEYOND_RANGE_HZ = 507_812.5     # 32.5 LSB of discriminator output


def case_saturate():
    rng = np.random.default_rng(505)
    config = Config()
    ble = []
    for stream in range(BLE_STREAMS):
        s8 = stream >= 6
        length = 2 if s8 else (5 if stream == 5 else 20)
        half = 4 * length
        whitened = [0] * half + [1] * half if stream % 2 == 0 else [1] * half + [0] * half
        pdu = pdu_with_whitened(config, stream, length, whitened, rng)
        start = LEAD_IN + US * stream + (4 * TONE_SYMBOLS if stream == 5 else 0)
        ble.append(BlePacket(stream, start, s8, pdu, amplitude=500.0))
    zb = []
    for number, tag in enumerate(ZB_TAGS):
        fill = (0x00, 0xFF, 0x0F)[number]
        zb += zb_sequence(tag, LEAD_IN + 5 * US * number, [10, 4], rng, amplitude=500.0,
                          body=lambda n, fill=fill: bytes([fill]) * n)
    offsets = stream_offsets(rng, True)
    offsets[5] = BEYOND_RANGE_HZ
    spare = [BlePacket(0, LEAD_IN + US, False, random_pdu(rng, 20), amplitude=500.0)]
    case = Case("saturate", config, 0, ble, zb, noise=0.0, offsets=offsets, seed=55,
                tones={5: TONE_SYMBOLS}, spare=spare)
    case.notes += [
        "Amplitude 500 (full scale 511), no noise, carrier offsets of +40 kHz on even tags and "
        "-40 kHz on odd tags, except tag 5.",
        "Each BLE payload whitens to a run of zeros followed by a run of ones (even streams) or "
        "the reverse (odd streams), half the payload each. A whitened zero run codes to a run of "
        "equal symbols, the strongest branch metrics the code allows. Streams 0 to 4 are S=2 with "
        "20-byte payloads, stream 5 S=2 with a 5-byte payload, streams 6 and 7 S=8 with 2-byte "
        "payloads.",
        f"Stream 5 has a carrier offset of {BEYOND_RANGE_HZ / 1e3:.1f} kHz, a mean discriminator "
        f"input of {BEYOND_RANGE_HZ / 15625:.1f} LSB, beyond the 31 LSB that the offset "
        f"accumulator holds. Its packet follows {TONE_SYMBOLS} steady 1 symbols (a tone of "
        f"{(BEYOND_RANGE_HZ + 250e3) / 1e3:.1f} kHz, {(BEYOND_RANGE_HZ + 250e3) / 15625:.1f} LSB) "
        "in the same burst, which drive the accumulator to its limit. The packet then decodes "
        "with the remaining 1.5 LSB of offset.",
        "802.15.4 bodies are all 0x00 (tag 8), all 0xFF (tag 9) and all 0x0F (tag 10).",
        "Tag 11, the spare stream, carries an S=2 packet of 20 payload bytes at amplitude 500 "
        "(whitened for channel 0). The block drops its words, so it gives no words and no count.",
    ]
    return case


CASES = {"workload": case_workload, "rates": case_rates, "lengths": case_lengths,
         "stress": case_stress, "saturate": case_saturate}


# BUILD
@dataclass
class Built:
    case: Case
    words: list
    expected: dict          # stream -> list of PacketRecord, air order
    timing: list            # (kind, stream, sample, record)
    events: list            # README rows
    counters: dict
    line_of: callable
    all_busy: tuple = None


def build(case):
    rng = np.random.default_rng(case.seed)
    config = case.config
    bursts = {tag: [] for tag in range(STREAMS)}
    expected = {}
    timing = []
    events = []
    counters = dict(CNT_BLE_OK=0, CNT_BLE_CRC_ERR=0, CNT_ZB_OK=0, CNT_ZB_FCS_ERR=0, CNT_SLOT_DROP=0,
                    CNT_ABORT=0, CNT_AA_MATCH=0, CNT_SFD=0, CNT_TAG_DROP=0, CNT_TRUNCATED=0,
                    CNT_OVERFLOW=0)
    last_sample = 0

    def count(record):
        if record.phy == PHY_ZIGBEE:
            counters["CNT_ZB_OK" if record.crc_ok else "CNT_ZB_FCS_ERR"] += 1
        else:
            counters["CNT_BLE_OK" if record.crc_ok else "CNT_BLE_CRC_ERR"] += 1

    toned = set()
    for packet in case.ble:
        symbols = packet.symbols(config)
        tone = case.tones.get(packet.stream, 0) if packet.stream not in toned else 0
        toned.add(packet.stream)
        burst = ble_burst(packet.stream, packet.start - 4 * tone, [1] * tone + symbols, [(0, packet.amplitude)],
                          ppm=packet.ppm, delay=packet.delay)
        burst.offset_hz = packet.offset_hz
        bursts[packet.stream].append(burst)
        last_sample = max(last_sample, burst.first + len(burst.baseband))
        record = packet.expected(config)
        counters["CNT_AA_MATCH"] += 1
        end = packet.start + round(4 * len(symbols) / (1.0 + packet.ppm * 1e-6))
        if record is None:
            counters["CNT_ABORT"] += 1
            timing.append(("ble", packet.stream, packet.aa_sample, None))
            events.append((packet.stream, packet.start, packet.aa_sample + 4 * 256, end,
                           f"BLE CI={packet.coding_indicator} reserved, aborted, no words"))
            continue
        timing.append(("ble", packet.stream, packet.aa_sample, record))
        count(record)
        events.append((packet.stream, packet.start, packet.aa_sample + 4 * 256, end,
                       f"BLE S={8 if packet.s8 else 2} L={len(packet.pdu) - 2} crc_ok={int(record.crc_ok)}"))

    for packet in case.spare:
        burst = ble_burst(SPARE_TAG, packet.start, packet.symbols(config), [(0, packet.amplitude)])
        bursts[SPARE_TAG].append(burst)
        last_sample = max(last_sample, burst.first + len(burst.baseband))

    for nested in case.nested:
        burst, records = nested.build(config, rng)
        bursts[nested.stream].append(burst)
        last_sample = max(last_sample, burst.first + len(burst.baseband))
        for frame, record in zip(nested.frames, records):
            aa_sample = nested.sample_of(frame.aa)
            timing.append(("ble", nested.stream, aa_sample, record))
            count(record)
            counters["CNT_AA_MATCH"] += 1
            events.append((nested.stream, aa_sample - 4 * 80, aa_sample + 4 * 256,
                           nested.sample_of(frame.end),
                           f"BLE S=8 L={frame.length} crc_ok={int(record.crc_ok)} (nested)"))
        for position in nested.syncs:
            aa_sample = nested.sample_of(position)
            timing.append(("sync", nested.stream, aa_sample, None))
            counters["CNT_AA_MATCH"] += 1
            counters["CNT_SLOT_DROP"] += 1
            events.append((nested.stream, aa_sample - 4 * 96, aa_sample + 4 * 256, aa_sample + 4 * 256,
                           "BLE preamble and access address only, request dropped"))

    for packet in case.zb:
        burst = zb_burst(packet)
        bursts[packet.stream].append(burst)
        last_sample = max(last_sample, burst.first + len(burst.baseband))
        record = packet.expected()
        timing.append(("zb", packet.stream, packet.start, record))
        count(record)
        counters["CNT_SFD"] += 1
        events.append((packet.stream, packet.start, packet.sfd_sample + 128,
                       packet.start + 64 * len(packet.symbols()),
                       f"802.15.4 PHR={len(packet.psdu)} nbytes={len(packet.body)} crc_ok={int(record.crc_ok)}"))

    for burst in case.bursts:
        bursts[burst.stream].append(burst)
        last_sample = max(last_sample, burst.first + len(burst.baseband))

    case.length = last_sample + TAIL
    noise = case.noise if isinstance(case.noise, list) else [case.noise] * STREAMS
    streams = [quantize(compose_stream(case.length, bursts[tag], case.offsets[tag], noise[tag], rng))
               for tag in range(STREAMS)]
    words = bus_words(streams, case.extra)
    if case.tags is not None:
        words = [word for word in words if (word >> 20) & 0xF in case.tags]
    counters["CNT_TAG_DROP"] = sum(1 for ws in case.extra.values() for w in ws
                                   if (w >> 24) & 1 and (w >> 20) & 0xF >= STREAMS)

    timing.sort(key=lambda entry: (entry[1], entry[2]))
    for kind, stream, sample, record in timing:
        if record is not None:
            expected.setdefault(stream, []).append(record)

    inserted = sorted(case.extra)

    def line_of(stream, sample):
        if case.tags is not None:
            return len(case.tags) * sample + case.tags.index(stream)
        before = sum(len(case.extra[n]) for n in inserted if n <= sample)
        return STREAMS * sample + stream + before

    built = Built(case, words, expected, timing, sorted(events), counters, line_of)
    if case.nested:
        second = [nested.sample_of(nested.frames[1].aa + 32) for nested in case.nested]
        ends = [nested.sample_of(frame.end) for nested in case.nested for frame in nested.frames]
        built.all_busy = (line_of(0, max(second)), line_of(0, min(ends)))
    return built


# FILES
def write_case(built, folder):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "bus.hex", "w") as handle:
        handle.writelines(f"{word:07X}\n" for word in built.words)
    with open(folder / "expect.hex", "w") as handle:
        for stream in sorted(built.expected):
            for record in built.expected[stream]:
                handle.writelines(f"{word:08X}\n" for word in record.words())
        handle.write("FFFFFFFF\n")
    with open(folder / "config.hex", "w") as handle:
        for address, data in built.case.config.writes():
            handle.write(f"{address:08X}\n{data:08X}\n")
        handle.write("FFFFFFFF\n")
    (folder / "README").write_text(case_readme(built))


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_expected(path):
    values = read_hex(path)
    expected = {}
    index = 0
    while values[index] != 0xFFFFFFFF:
        descriptor = values[index]
        words = ((descriptor & 0xFFFF) + 3) // 4
        expected.setdefault(descriptor >> 28, []).append(values[index:index + 1 + words])
        index += 1 + words
    return expected


def read_config(path):
    values = read_hex(path)
    writes = []
    index = 0
    while values[index] != 0xFFFFFFFF:
        writes.append((values[index], values[index + 1]))
        index += 2
    return Config.from_writes(writes)


def check_folder(built, folder, hard=False):
    """Decode the written files with the floating-point receiver and compare with expect.hex."""
    streams, dropped = bus_split(read_hex(folder / "bus.hex"))
    config = read_config(folder / "config.hex")
    expected = read_expected(folder / "expect.hex")
    timing = [(kind, stream, sample) for kind, stream, sample, _ in built.timing]
    errors = receiver.check_case(streams, config, timing, expected, hard)
    if dropped != built.counters["CNT_TAG_DROP"]:
        errors.append(f"{dropped} dropped-tag words, {built.counters['CNT_TAG_DROP']} expected")
    return errors


# README TEXT
COUNTER_ORDER = ["CNT_BLE_OK", "CNT_BLE_CRC_ERR", "CNT_ZB_OK", "CNT_ZB_FCS_ERR", "CNT_SLOT_DROP",
                 "CNT_ABORT", "CNT_AA_MATCH", "CNT_SFD", "CNT_TAG_DROP", "CNT_TRUNCATED", "CNT_OVERFLOW"]


def duration_us(built):
    return built.case.length / US


def noise_text(noise):
    if isinstance(noise, list):
        return f"Noise sigma {', '.join(f'{sigma:g}' for sigma in noise)} LSB per component on tags 0 to 11."
    return f"Noise sigma {noise} LSB per component."


def case_readme(built):
    case = built.case
    lines = [f"Case {case.name}, generated by model/make_cases.py (do not edit).", ""]
    lines += [f"Bus lines: {len(built.words)} ({duration_us(built):.1f} us of traffic at 4 Msps "
              f"per stream). {noise_text(case.noise)}", ""]
    if case.tags is not None:
        lines += [f"The bus carries tags {' and '.join(str(tag) for tag in case.tags)} only, one word per "
                  "line, and the bench sends idle cycles between the words.",
                  f"Idle cycles after each word: {case.idle}", ""]
    lines += [note for note in case.notes]
    per_stream = [sum(1 for entry in built.timing if entry[1] == tag) for tag in range(STREAMS - 1)]
    lines += ["", "Packets per stream, tags 0 to 10 (every access address or SFD sent): "
              + " ".join(str(count) for count in per_stream) + ".",
              "Packets in expect.hex per stream: "
              + " ".join(str(len(built.expected.get(tag, []))) for tag in range(STREAMS - 1)) + "."]
    requests = built.counters["CNT_AA_MATCH"]
    drops = built.counters["CNT_SLOT_DROP"]
    lines += [f"Slot requests: {requests} ({requests - drops} granted, {drops} dropped)."]
    lines += ["", "Register writes in config.hex (byte address, data):"]
    writes = case.config.writes()
    lines += [f"  0x{address:03X} = 0x{data:08X}" for address, data in writes] or ["  none"]
    lines += ["", "Expected counters after the traffic (SLOTS = 16):"]
    lines += [f"  {name} = {built.counters[name]}" for name in COUNTER_ORDER]
    if built.all_busy:
        lines += ["", f"All 16 slots are allocated from the last second request, bus line "
                      f"{built.all_busy[0]}, to the first packet end, bus line {built.all_busy[1]}. "
                      f"A SNAPSHOT taken between about line {built.all_busy[0] + 12 * 4 * 40} and line "
                      f"{built.all_busy[1] - 12 * 4 * 40} (40 us margins) must read SLOT_BUSY = 0xFFFF."]
    lines += ["", "Packets (bus lines of the first preamble or SHR sample, of the end of the access "
                  "address or SFD + PHR, and of the last symbol):",
              "  stream  start    request  end      packet"]
    for stream, start, request, end, text in built.events:
        lines.append(f"  {stream:<6}  {built.line_of(stream, start):<7}  "
                     f"{built.line_of(stream, request):<7}  {built.line_of(stream, end):<7}  {text}")
    if case.name == "workload":
        lines += ["", "Steady spans of the BLE packets with one (bus lines of the block-2 steps that "
                      "complete the first and the last steady data word):"]
        spans = []
        for packet in case.ble:
            words = (8 * len(packet.pdu) - 37) // 32
            if words < 1:
                continue
            block2 = packet.aa_sample + 4 * 296
            first = block2 + 8 * 64
            last = block2 + 8 * (32 * words + 64)
            spans.append((first, last))
            lines.append(f"  stream {packet.stream}: {32 * words} bits, lines "
                         f"{built.line_of(packet.stream, first)} to {built.line_of(packet.stream, last)}")
        first = max(span[0] for span in spans)
        last = min(span[1] for span in spans)
        lines.append(f"  All eight spans cover lines {built.line_of(0, first)} to {built.line_of(0, last)} "
                     f"({(last - first) / US:.0f} us).")
    return "\n".join(lines) + "\n"


def index_readme(builds):
    lines = ["Stimulus cases, generated by model/make_cases.py (do not edit; run "
             "`python3 model/make_cases.py` to rebuild and check them).", "",
             "Each folder holds bus.hex, expect.hex, config.hex and a README with the packet list.",
             "Counters are the values after the traffic with SLOTS = 16.", ""]
    header = ["case", "us", "lines", "BLE pkts", "ZB pkts"] + [name[4:] for name in COUNTER_ORDER[:9]]
    rows = []
    for built in builds:
        ble = sum(1 for kind, *_ in built.timing if kind in ("ble", "sync"))
        zb = sum(1 for kind, *_ in built.timing if kind == "zb")
        rows.append([built.case.name, f"{duration_us(built):.0f}", str(len(built.words)), str(ble), str(zb)]
                    + [str(built.counters[name]) for name in COUNTER_ORDER[:9]])
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += ["", "BLE pkts counts every access address sent (aborted and dropped ones too). "
              "CNT_TRUNCATED and CNT_OVERFLOW are 0 in every case when the link layer keeps pkt_ready high."]
    return "\n".join(lines) + "\n"


# MAIN
def corrupt(folder):
    """Invert Q on 200 samples of BLE stream 0, inside its first packet's block 2."""
    lines = (folder / "bus.hex").read_text().split()
    words = [int(line, 16) for line in lines]
    seen = 0
    for index, word in enumerate(words):
        if (word >> 24) & 1 and (word >> 20) & 0xF == 0:
            if 2000 <= seen < 2200:
                words[index] = word ^ 0x3FF
            seen += 1
    (folder / "bus.hex").write_text("".join(f"{word:07X}\n" for word in words))


def main():
    parser = argparse.ArgumentParser(description="Write and check the stimulus cases.")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--hard", action="store_true", help="hard symbol decisions in the check")
    parser.add_argument("--corrupt", action="store_true",
                        help="damage stream 0 of each written case before the check")
    arguments = parser.parse_args()

    builds = []
    failed = False
    for name in arguments.cases:
        built = build(CASES[name]())
        folder = arguments.out / name
        write_case(built, folder)
        if arguments.corrupt:
            corrupt(folder)
        errors = check_folder(built, folder, arguments.hard)
        packets = sum(len(records) for records in built.expected.values())
        status = "FAIL" if errors else "ok"
        print(f"{name:9} {len(built.words):6} lines {duration_us(built):7.1f} us "
              f"{packets:3} packets expected  {status}")
        for error in errors:
            print(f"  {error}")
        failed |= bool(errors)
        builds.append(built)
    if set(arguments.cases) == set(CASES):
        (arguments.out / "README").write_text(index_readme(builds))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
