# Floating-point receive chain, used to show that generated stimulus decodes

from dataclasses import dataclass

import numpy as np

import ble
import offset
import rf

BRANCHES = 40
TAPS_PER_BRANCH = 5
CUTOFF_HZ = 1.0e6
KAISER_BETA = 4.0


def prototype():
    length = BRANCHES * TAPS_PER_BRANCH
    time = np.arange(length) - (length - 1) / 2
    taps = np.sinc(2 * CUTOFF_HZ / ble.SAMPLE_RATE * time) * np.kaiser(length, KAISER_BETA)
    return taps / taps.sum()


def channelize(samples):
    """Channel samples, one row per frame and one column per BLE channel index."""
    frames = len(samples) // BRANCHES
    block = samples[:frames * BRANCHES].reshape(frames, BRANCHES)
    taps = prototype().reshape(TAPS_PER_BRANCH, BRANCHES)

    # Branch p of frame n sums h[40q + p] x[40n + 39 - 40q - p] over q
    reversed_block = block[:, ::-1]
    branches = np.zeros((frames, BRANCHES), dtype=complex)
    for q in range(TAPS_PER_BRANCH):
        branches[q:] += taps[q] * reversed_block[:frames - q]

    bins = np.fft.ifft(branches, axis=1) * BRANCHES
    order = [rf.dft_bin(index) for index in range(40)]
    return bins[:, order]


def angles(channel_samples):
    """Phase angle of each channel sample in 1/256 turn, as the demodulator's CORDIC gives it
    to within one step."""
    return offset.quantize(np.angle(channel_samples))


@dataclass
class Detection:
    channel: int
    access_address: int
    frame: int
    phase: int
    pdu: bytes
    crc: bytes
    crc_ok: bool
    bits: np.ndarray
    other_bits: np.ndarray


# A detection is a copy when another channel detected the same access address at least this
# much louder, from 4 frames before it to 4 frames after it
COPY_MARGIN_DB = 30.0
COPY_WINDOW = (-4, 4)


# The demodulator's window: 35 strong steps and the last five preamble bits
STRONG_STEPS = 35
PREAMBLE_BITS = 5


def search(angle, known):
    """Runs the demodulator's search over both sample phases of one channel, with the offset
    estimate of model/offset.py. Returns the frames and addresses that hold a known access
    address with its preamble in a strong window, each with the offset code that the detection
    writes, and the bit decided at every frame. Every window match leaves the word as a
    lookup miss would, since the later passes of a held detection are decoded apart."""
    decisions = np.zeros(len(angle), dtype=np.uint8)
    hits = []
    for phase in (0, 1):
        word = offset.Phase()
        run = 0
        window = 0
        for frame in range(phase, len(angle), 2):
            step, bit, weak = word.step(int(angle[frame]))
            decisions[frame] = bit
            strong = run >= STRONG_STEPS - 1 and not weak
            run = 0 if weak else min(run + 1, 63)
            window = (window >> 1) | (bit << (31 + PREAMBLE_BITS))
            first = (window >> PREAMBLE_BITS) & 1
            pattern = sum((first ^ ((PREAMBLE_BITS - index) & 1)) << index for index in range(PREAMBLE_BITS))
            if strong and (window & ((1 << PREAMBLE_BITS) - 1)) == pattern:
                address = window >> PREAMBLE_BITS
                candidate = word.detect(int(angle[frame]), step, bit)
                if address in known:
                    hits.append((frame, address, candidate))
                run = 40
            else:
                word.search(int(angle[frame]), step, bit)
    return sorted(hits), decisions


def receive_bits(angle, frame, candidate, count):
    """Bits after a detection at frame, from the two wait passes on with the offset that the
    detection wrote, then with the receive rule."""
    word = offset.Phase()
    word.offset = 2 * candidate
    word.reference = (int(angle[frame]) + 8 * candidate) & 0xFF
    bits = []
    for position in range(count):
        index = frame + 2 * (position + 1)
        if index >= len(angle):
            break
        step, bit, _ = word.step(int(angle[index]))
        bits.append(bit)
        if position < 2:
            word.hold(int(angle[index]))
        else:
            word.receive(int(angle[index]), step)
    return np.array(bits, dtype=np.uint8)


def is_copy(channel, frame, address, level, found):
    for other, other_frame, other_address, other_level in found:
        if other != channel and other_address == address and \
                COPY_WINDOW[0] <= other_frame - frame <= COPY_WINDOW[1] and \
                other_level >= level + COPY_MARGIN_DB:
            return True
    return False


def decode_channel(channel, angle, known, crc_init_of, candidates=None, copy=lambda frame, address: False):
    """Decodes the packets of one channel from its window matches.

    The first phase to detect owns the packet, and the other phase waits until the
    packet ends. A match that copy() declares a copy of a louder one is dropped and leaves
    the channel free.
    """
    hits, decisions = search(angle, known)
    if candidates is not None:
        hits = candidates
    busy_until = -1
    found = []
    for frame, address, candidate in hits:
        if frame <= busy_until or copy(frame, address):
            continue
        phase = frame & 1
        header_bits = receive_bits(angle, frame, candidate, 16)
        if len(header_bits) < 16:
            continue
        header = ble.bytes_from_bits(header_bits ^ ble.whitening_sequence(channel, 16))
        total = 8 * (2 + header[1] + 3)
        air = receive_bits(angle, frame, candidate, total)
        if len(air) < total:
            continue
        body = air ^ ble.whitening_sequence(channel, total)
        raw = ble.bytes_from_bits(body)
        pdu, crc = raw[:-3], raw[-3:]
        crc_init = crc_init_of(address)
        start = frame - 2 * 39
        other_start = start - 1 if phase else start + 1
        window = decisions[start:frame + 1:2]
        other = decisions[max(other_start, 0):other_start + 2 * (40 + total):2]
        found.append(Detection(
            channel, address, frame, phase, pdu, crc, ble.crc24(pdu, crc_init) == crc,
            np.concatenate([window, air]), other))
        busy_until = frame + 2 * total + phase
    return found


def receive(samples, access_addresses, crc_init_of, channel_samples=None):
    if channel_samples is None:
        channel_samples = channelize(samples)
    channels = []
    found = []
    for channel in range(40):
        known = set(access_addresses)
        if channel < 37:
            known.discard(ble.ADV_ACCESS_ADDRESS)
        angle = angles(channel_samples[:, channel])
        level = 20 * np.log10(np.abs(channel_samples[:, channel]) + 1e-9)
        candidates, _ = search(angle, known)
        channels.append((known, angle, candidates))
        found += [(channel, frame, address, level[frame]) for frame, address, _ in candidates]

    detections = []
    for channel, (known, angle, candidates) in enumerate(channels):
        levels = {(frame, address): level for other, frame, address, level in found if other == channel}

        def copy(frame, address, channel=channel, levels=levels):
            return is_copy(channel, frame, address, levels[(frame, address)], found)

        detections += decode_channel(channel, angle, known, crc_init_of, candidates, copy)
    return detections


def compare(packets, detections):
    """Matches packets on air with detections and counts bit errors on both phases."""
    by_key = {}
    for detection in detections:
        by_key.setdefault((detection.channel, detection.access_address), []).append(detection)

    report = {"packets": len(packets), "decoded": 0, "bits": 0, "errors": 0,
              "other_bits": 0, "other_errors": 0, "spurious": 0, "delays": []}
    used = set()
    for packet in packets:
        sent = packet.bits()
        if packet.tone_from:
            sent = sent[:packet.tone_from]
        best = None
        for detection in by_key.get((packet.channel, packet.access_address), []):
            offset = detection.frame - (packet.aa_end - 1) // rf.FRAME_SAMPLES
            if 0 <= offset <= 12 and id(detection) not in used:
                best = detection
                break
        if best is None:
            continue
        used.add(id(best))
        pdu, crc = packet.received()
        if best.pdu == pdu and best.crc == crc:
            report["decoded"] += 1
        report["delays"].append(best.frame - (packet.aa_end - 1) // rf.FRAME_SAMPLES)
        count = min(len(sent), len(best.bits))
        report["bits"] += count
        report["errors"] += int(np.sum(sent[:count] != best.bits[:count]))
        count = min(len(sent), len(best.other_bits))
        report["other_bits"] += count
        report["other_errors"] += int(np.sum(sent[:count] != best.other_bits[:count]))
    report["spurious"] = len(detections) - len(used)
    return report
