#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

from eureka_model import (BLE_PREAMBLE, BLE_STREAMS, SAMPLES_PER_SYMBOL, STREAMS, TERM, BlePacket,  # noqa: E402
                          Config, ble_burst, conv_encode, field_bits, pattern_map)
from make_cases import (GAP, LEAD_IN, US, Case, ble_samples, build, check_folder, duration_us,  # noqa: E402
                        random_pdu, stream_offsets, write_case, zb_sequence, zb_train)

# Samples from the first preamble sample to the end of FEC block 1 (access address,
# coding indicator and TERM1 at S=8).
BLOCK1_END = SAMPLES_PER_SYMBOL * (len(BLE_PREAMBLE) + 37 * 8)


def packet_end(packet, config):
    return packet.start + SAMPLES_PER_SYMBOL * len(packet.symbols(config))


def case_replay(delays):
    rng = np.random.default_rng(606)
    config = Config(channels=[8, 19, 33, 2, 11, 24, 30, 6])
    first = BlePacket(0, LEAD_IN, False, random_pdu(rng, 2))
    ble = [first]
    end = packet_end(first, config)

    # Each later packet ends block 1 just after the first one's TERM2, on the same
    # survivor SRAM, so its coding indicator waits for the final traceback.
    for stream, (delay, s8, length) in enumerate(delays, start=1):
        start = end + delay - BLOCK1_END
        ble.append(BlePacket(stream, start, s8, random_pdu(rng, length)))

    case = Case("replay", config, 0, ble, [], offsets=stream_offsets(rng), seed=66)
    case.notes += [
        "Stream 0 sends a short S=2 packet in slot 0. Streams 1 to 3 end FEC block 1 "
        f"{', '.join(str(d) for d, _, _ in delays)} samples after its TERM2, in slots 1 to 3 of the "
        "same survivor SRAM. Their coding indicators wait while the engine runs the final traceback "
        "of slot 0, so block-2 samples are held and replayed.",
        "All four packets are S=2. Stream 2 sends an empty PDU. No 802.15.4 traffic.",
    ]
    return case


DELAYS = [(0, False, 1), (1, False, 0), (2, False, 2)]

PREAMBLE_LEVEL = 0x6F
ZB_LEVEL = 0x76
REG_PREAMBLE_THRESHOLD = 0x018
REG_ZB_THRESHOLD = 0x01C


def case_thresholds(preamble, zb):
    rng = np.random.default_rng(707)
    config = Config(channels=[21, 4, 35, 3, 4, 5, 6, 7])
    # one sample more per stream, so the four sample phases of a symbol each start a packet
    ble = [BlePacket(stream, LEAD_IN + 3 * US * stream + stream, False, random_pdu(rng, 0)) for stream in range(4)]
    zb_packets = []
    for number, tag in enumerate((8, 9, 10)):
        zb_packets += zb_sequence(tag, LEAD_IN + 5 * US * number, [3 + number], rng)
    case = Case("thresholds", config, 0, ble, zb_packets, offsets=stream_offsets(rng), seed=77)
    case.notes += [
        "BLE streams 0 to 3 send empty S=2 PDUs starting on the four sample phases of a symbol, "
        "and the three 802.15.4 streams one packet each (PHR lengths 3, 4 and 5), at the usual "
        "noise and offsets.",
        f"PREAMBLE_THRESHOLD is 0x{preamble:02X}, the lowest quality that a clean preamble settles at (111 to 116), "
        f"and ZB_THRESHOLD 0x{zb:02X}, a few steps below the clean symbol score (248). The four preambles reach "
        "114 or more here, while a front end that detects one sample off the voted timing phase leaves some of them "
        "below 111, and one that loses a few LSB of angle misses its 802.15.4 packets.",
    ]
    return case, [(REG_PREAMBLE_THRESHOLD, preamble), (REG_ZB_THRESHOLD, zb)]


DRIFT_PPM = 50.0


def case_drift():
    # Only the two streams that carry the packets go on the bus, each word followed
    # by three idle cycles, so each stream's samples are 8 words apart, the closest
    # that the bus allows.
    rng = np.random.default_rng(808)
    config = Config()
    ble = [BlePacket(stream, LEAD_IN + stream, True, random_pdu(rng, 255), ppm=ppm)
           for stream, ppm in enumerate((DRIFT_PPM, -DRIFT_PPM))]
    case = Case("drift", config, 0, ble, [], offsets=stream_offsets(rng), seed=88, tags=[0, 1], idle=3)
    case.notes += [
        f"Stream 0 sends a 255-byte S=8 packet whose symbol clock runs {DRIFT_PPM:.0f} ppm fast, stream 1 "
        f"one whose clock runs {DRIFT_PPM:.0f} ppm slow. By TERM2 each has moved 3.4 samples against "
        "the timing that its preamble gave.",
    ]
    return case


# FRACTIONAL SYMBOL TIMING
TIMING_DELAYS = [round(0.05 * step, 2) for step in range(20)]
TIMING_GAP = 50 * US


def case_timing():
    rng = np.random.default_rng(909)
    config = Config()
    plans = {stream: [] for stream in range(BLE_STREAMS)}

    # Streams 0 to 3 carry the twenty delays without an offset, streams 4 to 7
    # the same delays at +40 kHz (even steps) or -40 kHz (odd steps).
    for step, delay in enumerate(TIMING_DELAYS):
        plans[(step + 3) % 4].append((delay, 0.0))
        plans[4 + (step + 3) % 4].append((delay, 40e3 if step % 2 == 0 else -40e3))
    plans[1].sort(key=lambda plan: plan[0] != 0.5)

    ble = []
    for stream, plan in plans.items():
        at = LEAD_IN + 16 * stream
        for delay, offset in plan:
            if stream == 1 and delay == 0.5 and offset == 0.0:
                pdu = bytes([0x44, 0x02, 0x04, 0x5A])
            else:
                pdu = random_pdu(rng, int(rng.integers(0, 5)))
            ble.append(BlePacket(stream, at, False, pdu, amplitude=300.0, delay=delay, offset_hz=offset))
            at += ble_samples(False, len(pdu) - 2) + TIMING_GAP
    case = Case("timing", config, 0, ble, [], noise=0.0, offsets=[0.0] * STREAMS, seed=99)
    case.notes += [
        "Forty S=2 packets of 0 to 4 payload bytes at amplitude 300, without noise, five per BLE stream "
        "and 50 us apart. Every symbol boundary lies a fraction of a sample after the sample instants, "
        "0 to 0.95 in steps of 0.05. Streams 0 to 3 carry the twenty fractions without a carrier offset, "
        "streams 4 to 7 the same fractions at +40 kHz (even steps) and -40 kHz (odd steps).",
        "The first packet of stream 1 has the PDU 0x44 0x02 0x04 0x5A on channel 1, half a sample "
        "late and without an offset. It must give 0xA514_0004, 0x5A04_0244 and 0x5A00_0001.",
    ]
    return case


# 17 dB
NOISE_DRAW = 53
NOISE_SPACING = 425 * US


def case_noise(draw):
    """Thirty packets at 17 dB on the symbol grid, each stream's packets 425 us apart or more."""
    rng = np.random.default_rng(1000 + draw)
    config = Config()
    drawn = []
    for _ in range(30):
        s8 = bool(rng.integers(0, 2))
        pdu = random_pdu(rng, int(rng.integers(0, 5)))
        drawn.append((s8, pdu, float(rng.uniform(-40e3, 40e3))))

    # each packet goes to the stream that is free first
    free = [LEAD_IN + int(rng.integers(0, 40 * US)) for _ in range(BLE_STREAMS)]
    ble = []
    for s8, pdu, offset in drawn:
        stream = min(range(BLE_STREAMS), key=lambda s: (free[s], s))
        ble.append(BlePacket(stream, free[stream], s8, pdu, amplitude=400.0, offset_hz=offset))
        free[stream] += ble_samples(s8, len(pdu) - 2) + NOISE_SPACING
    case = Case("noise", config, 0, ble, [], noise=40.0, offsets=[0.0] * STREAMS, seed=2000 + draw)
    case.notes += [
        f"Thirty S=2 and S=8 packets of 0 to 4 payload bytes at amplitude 400 with noise sigma 40 per "
        f"component (17 dB), samples on the symbol grid, each with its own carrier offset within "
        f"+-40 kHz (draw {draw}). Each packet goes to the BLE stream that is free first, and starts "
        f"at least 425 us after the end of the one before it on that stream.",
        "With the acquisition rules of commit 7541ca2 the last packet of stream 5 (bus line 162953, S=2, "
        "empty PDU, -35.4 kHz) is lost. Its detections alternate between sample phases 3 and 0. The phase 0 "
        "lock, confirmed twice at sample 193 of the packet, is replaced at sample 256 by a phase 3 detection "
        "of higher quality (116 against 114). Each later lock is dropped at its next coded-bit boundary or "
        "replaced before its second confirmation, to the end of the preamble, so the address never matches "
        "and CNT_AA_MATCH and CNT_BLE_OK read 29. The other 29 packets come out whole. Draw 53 was picked "
        "from draws 1 to 129 played on that design.",
    ]
    return case


# PACKET AFTER A FRAGMENT
FRAGMENT_BITS = [8, 12, 16, 23, 31, 40, 47, 8]
FRAGMENT_GAP = 150 * US


def case_fragment():
    rng = np.random.default_rng(1111)
    config = Config()
    aa_coded, _ = conv_encode(field_bits(config.access_address, 32) + [1, 0] + TERM)
    ble = []
    fragments = []
    longest = SAMPLES_PER_SYMBOL * (len(BLE_PREAMBLE) + 4 * max(FRAGMENT_BITS)) + FRAGMENT_GAP
    for stream, count in enumerate(FRAGMENT_BITS):
        start = LEAD_IN + longest + 40 * stream
        while True:
            coded = [int(bit) for bit in rng.integers(0, 2, count)]
            if coded != aa_coded[:count]:
                break
        symbols = BLE_PREAMBLE + pattern_map(coded, True)
        origin = start - FRAGMENT_GAP - SAMPLES_PER_SYMBOL * len(symbols)
        fragment = ble_burst(stream, origin, symbols, [(0, 300.0)])
        fragment.offset_hz = -20e3
        fragments.append(fragment)
        ble.append(BlePacket(stream, start, False, random_pdu(rng, 4), amplitude=300.0, offset_hz=20e3))
    case = Case("fragment", config, 0, ble, [], noise=0.0, offsets=[0.0] * STREAMS, seed=1212,
                bursts=fragments)
    case.notes += [
        "Each BLE stream receives a cut-off transmission and then a packet, without noise and on "
        "the symbol grid. The transmission is an 80-symbol preamble and S=8 coded bits that are "
        "not the access address, at -20 kHz and amplitude 300, and then stops. 150 us after its "
        "last symbol a clean S=2 packet with the configured address and 4 payload bytes starts, "
        "at +20 kHz and amplitude 300.",
        f"The transmissions carry {', '.join(str(count) for count in FRAGMENT_BITS)} coded bits on "
        "streams 0 to 7. On stream 0 the transmission starts 1048 samples before the packet.",
    ]
    return case


# REQUEST SAMPLE AT 17 dB
REQUEST_DRAW = 25


def case_request(draw):
    rng = np.random.default_rng(1500 + draw)
    config = Config()
    ble = [BlePacket(stream, LEAD_IN + 8 * stream, False, random_pdu(rng, 0), amplitude=400.0,
                     offset_hz=float(rng.uniform(-40e3, 40e3)))
           for stream in range(BLE_STREAMS)]
    case = Case("request", config, 0, ble, [], noise=40.0, offsets=[0.0] * STREAMS, seed=2500 + draw)
    case.notes += [
        f"An empty S=2 PDU on each BLE stream at amplitude 400 with noise sigma 40 per component (17 dB), "
        f"on the symbol grid, each with its own carrier offset within +-40 kHz (draw {draw}). The preambles "
        "start 8 samples apart, so the last address samples of the streams lie 97 bus lines apart. On the "
        "grid each request must come on the sample in the request column, not on the stream's sample before "
        "or after it.",
        "The last two detections of stream 7 lie one sample after a coded-bit boundary of its lock and then "
        "on the next boundary, seven and six coded bits before the end of the address. A lock that moved on "
        "the first of them alone would request one sample late. Draw 25 was picked from draws 1 to 80 played "
        "through the discriminator and an acquisition unit with that move rule, which requests one sample "
        "late in draws 25 and 76 only.",
    ]
    return case


# PACKETS AFTER A QUIET STREAM
FLOOR_SIGMAS = [1.0, 2.0, 4.0, 1.0, 2.0, 4.0, 1.0, 2.0, 1.0, 2.0, 4.0, 1.0]
FLOOR_LEAD = 1000 * US
FLOOR_GAP = 250 * US
FLOOR_OFFSETS = [-35e3, 38e3, -40e3, -22e3, 17e3, -31e3, 40e3, -9e3]


def case_floor():
    rng = np.random.default_rng(1616)
    config = Config()
    ble = []
    for stream in range(BLE_STREAMS):
        at = FLOOR_LEAD + 4 * stream
        for s8 in (stream % 2 == 1, stream % 2 == 0):
            pdu = random_pdu(rng, int(rng.integers(0, 5)))
            offset = FLOOR_OFFSETS[stream] if s8 == (stream % 2 == 1) else float(rng.uniform(-40e3, 40e3))
            ble.append(BlePacket(stream, at, s8, pdu, amplitude=400.0, offset_hz=offset))
            at += ble_samples(s8, len(pdu) - 2) + FLOOR_GAP
    zb = []
    for tag in (8, 9, 10):
        zb += zb_sequence(tag, FLOOR_LEAD + 40 * (tag - 8), [int(rng.integers(5, 20))], rng)
    offsets = [0.0] * BLE_STREAMS + [float(value) for value in rng.uniform(-40e3, 40e3, STREAMS - BLE_STREAMS)]
    case = Case("floor", config, 0, ble, zb, noise=FLOOR_SIGMAS, offsets=offsets, seed=1717)
    case.notes += [
        "Every stream carries only a noise floor for its first 1 ms: sigma 1, 2 or 4 LSB per component, "
        "rounded to integers, on tags 0 to 11 as listed above. The floor goes on under the packets, which "
        "come at amplitude 400 on the symbol grid (about 46, 40 and 34 dB SNR).",
        "Each BLE stream then receives an S=2 and an S=8 packet of 0 to 4 payload bytes, 250 us of floor "
        "apart. Odd streams send the S=8 packet first. The first packet of a stream has the carrier "
        f"offset listed for it ({', '.join(f'{offset / 1e3:+.0f}' for offset in FLOOR_OFFSETS)} kHz on "
        "streams 0 to 7), and the second one an offset drawn within +-40 kHz.",
        "Stream 0 plays the failing case: 1 ms of a 1 LSB floor, then an S=2 packet at -35 kHz. Without "
        "the weak-vector rule of offset removal the offset estimate climbs to several LSB on the floor, "
        "the preamble detections alternate between sample phases, and the address never matches.",
        "The three 802.15.4 streams each receive one packet after 1 ms of floor.",
    ]
    return case


# FIFO RESET TRAFFIC
def case_traffic():
    rng = np.random.default_rng(1313)
    config = Config()
    ble = []
    for stream in range(BLE_STREAMS):
        at = LEAD_IN + 66 * US * stream
        for _ in range(5):
            ble.append(BlePacket(stream, at, False, random_pdu(rng, 4)))
            at += ble_samples(False, 4) + GAP
    end = max(packet.start + ble_samples(False, 4) for packet in ble)
    zb = []
    for tag in (8, 9, 10):
        zb += zb_train(tag, LEAD_IN + 30 * US * (tag - 8), end, rng)
    case = Case("traffic", config, 0, ble, zb, offsets=stream_offsets(rng), seed=1414)
    case.notes += [
        "Every BLE stream receives five S=2 packets of 4 payload bytes back to back, the streams "
        "66 us apart, and the three 802.15.4 streams trains of packets with PHR lengths 8 to 29, so "
        "packet words reach the port every few microseconds. The FIFO reset test plays it under its "
        "resets and does not compare the words.",
    ]
    return case


def add_writes(folder, writes):
    """Append register writes to config.hex, ahead of its end mark."""
    path = folder / "config.hex"
    lines = path.read_text().split()
    assert lines[-1] == "FFFFFFFF"
    for address, data in writes:
        lines[-1:-1] = [f"{address:08X}", f"{data:08X}"]
    path.write_text("".join(line + "\n" for line in lines))


def write(case, folder, writes=()):
    # Thresholds go after the model's configuration; the model's receiver uses
    # known timing and does not read them.
    built = build(case)
    write_case(built, folder)
    add_writes(folder, writes)
    readme = folder / "README"
    text = readme.read_text().replace("generated by model/make_cases.py", "generated by tests/cases/make_bench_cases.py")
    if writes:
        listed = "".join(f"  0x{address:03X} = 0x{data:08X}\n" for address, data in writes)
        text = text.replace("  none\n", "").replace("\nExpected counters", listed + "\nExpected counters")
    readme.write_text(text)
    errors = check_folder(built, folder)
    packets = sum(len(records) for records in built.expected.values())
    print(f"{case.name:10} {len(built.words):6} lines {duration_us(built):7.1f} us "
          f"{packets:3} packets expected  {'FAIL' if errors else 'ok'}")
    for error in errors:
        print(f"  {error}")
    return bool(errors)


def main():
    parser = argparse.ArgumentParser(description="Write and check the replay, thresholds and drift cases.")
    parser.add_argument("cases", nargs="*",
                        default=["replay", "thresholds", "drift", "timing", "noise", "fragment", "traffic",
                                 "request", "floor"])
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--delays", type=int, nargs=3, help="block-1 end of streams 1 to 3 after TERM2, in samples")
    parser.add_argument("--thresholds", type=lambda text: int(text, 0), nargs=2,
                        default=[PREAMBLE_LEVEL, ZB_LEVEL], help="PREAMBLE_THRESHOLD and ZB_THRESHOLD")
    parser.add_argument("--draw", type=int, default=NOISE_DRAW, help="draw of the 17 dB case")
    arguments = parser.parse_args()

    failed = False
    if "replay" in arguments.cases:
        delays = DELAYS
        if arguments.delays:
            delays = [(d, s8, n) for d, (_, s8, n) in zip(arguments.delays, DELAYS)]
        failed |= write(case_replay(delays), arguments.out / "replay")
    if "thresholds" in arguments.cases:
        case, writes = case_thresholds(*arguments.thresholds)
        failed |= write(case, arguments.out / "thresholds", writes)
    if "drift" in arguments.cases:
        failed |= write(case_drift(), arguments.out / "drift")
    if "timing" in arguments.cases:
        failed |= write(case_timing(), arguments.out / "timing")
    if "noise" in arguments.cases:
        failed |= write(case_noise(arguments.draw), arguments.out / "noise")
    if "fragment" in arguments.cases:
        failed |= write(case_fragment(), arguments.out / "fragment")
    if "traffic" in arguments.cases:
        failed |= write(case_traffic(), arguments.out / "traffic")
    if "request" in arguments.cases:
        failed |= write(case_request(REQUEST_DRAW), arguments.out / "request")
    if "floor" in arguments.cases:
        failed |= write(case_floor(), arguments.out / "floor")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
