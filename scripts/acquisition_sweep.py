#!/usr/bin/env python3
import argparse
import math
import pathlib
import subprocess
import sys

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

from eureka_model import (BLE_PREAMBLE, BLE_STREAMS, SAMPLE_RATE,  # noqa: E402
                          gfsk_phase_drifted, SAMPLES_PER_SYMBOL, STREAMS, BlePacket, Config, bus_words, envelope,
                          pattern_map, conv_encode, quantize)

US = 4
GUARD_SYMBOLS = 2
LAST_AA_SAMPLE = SAMPLES_PER_SYMBOL * (len(BLE_PREAMBLE) + 256)
AMPLITUDE = 400.0
SNR_POINTS = (32.0, 17.0, 13.5, 11.0)
FLOORS = (1.0, 2.0, 4.0)
FLOOR_US = 1000
PACKETS_PER_POINT = 30
FRACTIONS = [step / 20 for step in range(20)]


# BURSTS WITH FRACTIONAL TIMING
def fractional_phase(symbols, fraction):
    """Phase at each sample when every symbol boundary lies `fraction` of a sample after a sample instant."""
    return gfsk_phase_drifted(symbols, 0.0, 0, fraction)[:len(symbols) * SAMPLES_PER_SYMBOL]


def burst(origin, symbols, amplitude, fraction):
    """First sample and complex baseband of a burst whose symbol 0 starts `fraction` after sample `origin`."""
    guard = [None] * GUARD_SYMBOLS
    phase = fractional_phase(guard + list(symbols) + guard, fraction)
    baseband = envelope(len(phase), [(0, amplitude)]) * np.exp(1j * phase)
    return origin - GUARD_SYMBOLS * SAMPLES_PER_SYMBOL, baseband


def fragment_symbols(coded_bits, rng):
    """A preamble and `coded_bits` S=8 coded bits that are not an access address."""
    bits = [int(b) for b in rng.integers(0, 2, coded_bits // 2 + 1)]
    coded, _ = conv_encode(bits)
    return BLE_PREAMBLE + pattern_map(coded[:coded_bits], True)


# TRAFFIC
class Planned:
    def __init__(self, stream, start, fraction, s8, length, rng):
        self.stream = stream
        self.start = start
        self.fraction = fraction
        self.packet = BlePacket(stream, start, s8, bytes([int(rng.integers(0, 256)), length])
                                + bytes(rng.integers(0, 256, length, dtype=np.uint8)))

    @property
    def end(self):
        """Instant at which the last address symbol ends, in samples of the stream."""
        return self.start + LAST_AA_SAMPLE + self.fraction


class Traffic:
    def __init__(self, name, noise, offsets, seed):
        self.name = name
        self.noise = noise
        self.offsets = offsets
        self.rng = np.random.default_rng(seed)
        self.config = Config()
        self.bursts = {stream: [] for stream in range(BLE_STREAMS)}
        self.packets = []
        self.free = {stream: 10 * US for stream in range(BLE_STREAMS)}

    def add_packet(self, stream, fraction, s8, length, gap_us, amplitude=AMPLITUDE, offset_hz=None):
        start = self.free[stream] + int(gap_us * US)
        planned = Planned(stream, start, fraction, s8, length, self.rng)
        symbols = planned.packet.symbols(self.config)
        first, baseband = burst(start, symbols, amplitude, fraction)
        if offset_hz is not None:
            time = (first + np.arange(len(baseband))) / SAMPLE_RATE
            baseband = baseband * np.exp(2j * np.pi * (offset_hz - self.offsets[stream]) * time)
        self.bursts[stream].append((first, baseband))
        self.packets.append(planned)
        self.free[stream] = start + SAMPLES_PER_SYMBOL * len(symbols)
        return planned

    def add_fragment(self, stream, coded_bits, offset_hz, gap_us, amplitude):
        start = self.free[stream] + int(gap_us * US)
        symbols = fragment_symbols(coded_bits, self.rng)
        first, baseband = burst(start, symbols, amplitude, 0.0)
        time = (first + np.arange(len(baseband))) / SAMPLE_RATE
        self.bursts[stream].append((first, baseband * np.exp(2j * np.pi * (offset_hz - self.offsets[stream]) * time)))
        self.free[stream] = start + SAMPLES_PER_SYMBOL * len(symbols)

    def words(self):
        length = max(self.free.values()) + 40 * US
        streams = []
        for tag in range(STREAMS):
            signal = np.zeros(length, dtype=complex)
            if tag < BLE_STREAMS:
                for first, baseband in self.bursts[tag]:
                    carrier = np.exp(1j * self.rng.uniform(0, 2 * np.pi))
                    signal[first:first + len(baseband)] += baseband * carrier
                signal *= np.exp(2j * np.pi * self.offsets[tag] * np.arange(length) / SAMPLE_RATE)
                if self.noise > 0:
                    signal += self.noise * (self.rng.standard_normal(length) + 1j * self.rng.standard_normal(length))
            streams.append(quantize(signal))
        return bus_words(streams)


def noise_sigma(snr_db):
    """Noise per component for a signal power over complex noise power of `snr_db`."""
    return AMPLITUDE / math.sqrt(2.0 * 10.0 ** (snr_db / 10.0))


def stream_offsets(rng, limit):
    offsets = list(rng.uniform(-limit, limit, BLE_STREAMS))
    if limit:
        offsets[1] = limit
        offsets[6] = -limit
    return offsets


def random_shape(rng):
    return bool(rng.integers(0, 2)), int(rng.integers(0, 5))


def traffic_timing(offset_hz, seed):
    """Clean packets at each fractional timing, one carrier offset on every stream."""
    traffic = Traffic(f"timing {offset_hz / 1e3:+.0f} kHz", 0.0, [offset_hz] * BLE_STREAMS, seed)
    for number, fraction in enumerate(FRACTIONS):
        s8, length = random_shape(traffic.rng)
        traffic.add_packet(number % BLE_STREAMS, fraction, s8, length, traffic.rng.uniform(150, 450))
    return traffic


def traffic_snr(snr_db, on_grid, packets, seed):
    """Packets at one noise level, offsets within +-40 kHz."""
    rng = np.random.default_rng(seed)
    traffic = Traffic(f"{snr_db} dB {'grid' if on_grid else 'any timing'}", noise_sigma(snr_db),
                      stream_offsets(rng, 40e3), seed + 1)
    for number in range(packets):
        s8, length = random_shape(traffic.rng)
        fraction = 0.0 if on_grid else FRACTIONS[int(traffic.rng.integers(0, len(FRACTIONS)))]
        traffic.add_packet(number % BLE_STREAMS, fraction, s8, length, traffic.rng.uniform(150, 450))
    return traffic


def traffic_fragment(seed):
    """Clean packets 20 to 420 us after a fragment (a preamble and 4 to 60 coded bits), four per stream."""
    rng = np.random.default_rng(seed)
    traffic = Traffic("after a fragment", 0.0, stream_offsets(rng, 40e3), seed + 1)
    for _ in range(4):
        for stream in range(BLE_STREAMS):
            coded_bits = int(traffic.rng.integers(4, 61))
            offset = traffic.rng.uniform(-40e3, 40e3)
            traffic.add_fragment(stream, coded_bits, offset, 450, 300.0)
            s8, length = random_shape(traffic.rng)
            fraction = FRACTIONS[int(traffic.rng.integers(0, len(FRACTIONS)))]
            traffic.add_packet(stream, fraction, s8, length, traffic.rng.uniform(20, 420), 300.0)
    return traffic


def traffic_floor(sigma, seed):
    """Clean packets at offsets within +-40 kHz, each after 1 ms of a noise floor that goes on under it."""
    rng = np.random.default_rng(seed)
    traffic = Traffic(f"after a {sigma:.0f} LSB floor", sigma, stream_offsets(rng, 40e3), seed + 1)
    for round_number in range(8):
        for stream in range(BLE_STREAMS):
            offset = -35e3 if round_number == 0 else traffic.rng.uniform(-40e3, 40e3)
            s8 = bool((stream + round_number) % 2)
            length = int(traffic.rng.integers(0, 5))
            fraction = 0.0 if round_number < 2 else FRACTIONS[int(traffic.rng.integers(0, len(FRACTIONS)))]
            traffic.add_packet(stream, fraction, s8, length, FLOOR_US, offset_hz=offset)
    return traffic


# SIMULATION AND SCORE
def simulate(traffic, binary, folder):
    folder.mkdir(parents=True, exist_ok=True)
    bus = folder / (traffic.name.replace(" ", "_").replace("+", "p") + ".hex")
    bus.write_text("".join(f"{word:07X}\n" for word in traffic.words()))
    result = subprocess.run([str(binary), f"+bus={bus}"], capture_output=True, text=True, timeout=3600)
    requests = []
    done = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "REQUEST":
            requests.append((int(fields[1]), int(fields[2])))
        elif fields and fields[0] == "DONE":
            done = True
    if result.returncode != 0 or not done:
        raise RuntimeError(f"{traffic.name}: simulation did not finish\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return requests


def score(traffic, requests):
    """Packets requested less than one sample and less than two samples from the end of their address.

    On the symbol grid these are the right sample and a sample within one of it. Each request
    serves one packet, and the requests left over are counted apart.
    """
    right = 0
    near = 0
    worst = 0.0
    used = set()
    misses = []
    for planned in traffic.packets:
        found = None
        for index, (stream, sample) in enumerate(requests):
            error = abs(sample - planned.end)
            if stream == planned.stream and index not in used and error < 2:
                if found is None or error < abs(requests[found][1] - planned.end):
                    found = index
        label = (f"stream {planned.stream} start {planned.start} fraction {planned.fraction:.2f} "
                 f"S={8 if planned.packet.s8 else 2} L={len(planned.packet.pdu) - 2}")
        if found is None:
            misses.append(f"{label}: no request")
            continue
        used.add(found)
        error = requests[found][1] - planned.end
        worst = max(worst, abs(error))
        near += 1
        if abs(error) < 1:
            right += 1
        else:
            misses.append(f"{label}: request {error:+.2f} samples from the end of the address")
    other = len(requests) - len(used)
    return right, near, other, worst, misses


def main():
    parser = argparse.ArgumentParser(description="Measure BLE acquisition through the discriminator and u_acq.")
    parser.add_argument("--binary", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--only", choices=["timing", "snr", "fragment", "floor"], action="append")
    parser.add_argument("--packets", type=int, default=PACKETS_PER_POINT, help="packets per noise level")
    parser.add_argument("--seed", type=int, default=0)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    parts = arguments.only or ["timing", "snr", "fragment", "floor"]

    traffic = []
    if "timing" in parts:
        traffic += [traffic_timing(offset, arguments.seed + 900 + number) for number, offset in enumerate((0.0, 40e3, -40e3))]
    if "snr" in parts:
        for number, snr in enumerate(SNR_POINTS):
            seed = arguments.seed + 10 * number
            traffic += [traffic_snr(snr, True, arguments.packets, seed + 100),
                        traffic_snr(snr, False, arguments.packets, seed + 500)]
    if "fragment" in parts:
        traffic.append(traffic_fragment(arguments.seed + 700))
    if "floor" in parts:
        traffic += [traffic_floor(sigma, arguments.seed + 800 + 10 * number) for number, sigma in enumerate(FLOORS)]

    print(f"{'traffic':24} {'packets':>7} {'right':>6} {'within 1':>8} {'worst':>6} {'other':>5}")
    failed = False
    for item in traffic:
        requests = simulate(item, arguments.binary, arguments.out)
        right, near, other, worst, misses = score(item, requests)
        count = len(item.packets)
        print(f"{item.name:24} {count:7} {100 * right / count:5.0f}% {100 * near / count:7.0f}% "
              f"{worst:6.2f} {other:5}")
        if arguments.verbose:
            for miss in misses:
                print(f"  {miss}")
        required = item.noise <= noise_sigma(17.0) + 1e-9
        failed |= required and right < count
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
