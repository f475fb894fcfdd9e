# Composite 80 Msps band of LE packets, quantized to 8-bit I/Q

from dataclasses import dataclass

import numpy as np

import ble

CENTER_MHZ = 2440
FRAME_SAMPLES = 40


def rf_channel(index):
    # Bluetooth Core Specification, Vol 6, Part B, section 1.4.1
    if index == 37:
        return 0
    if index == 38:
        return 12
    if index == 39:
        return 39
    if index <= 10:
        return index + 1
    return index + 2


def offset_hz(index):
    return (-38 + 2 * rf_channel(index)) * 1e6


def dft_bin(index):
    return (rf_channel(index) - 19) % 40


@dataclass
class Packet:
    start: int                 # sample of the first preamble bit
    channel: int               # BLE channel index
    access_address: int
    pdu: bytes
    crc_init: int
    amplitude: float
    phase: float = 0.0
    name: str = ""
    tone_from: int = 0         # symbol from which a steady tone replaces the bits, 0 for none
    tone_level: float = 0.0    # its frequency in units of the deviation
    whitening_channel: int = None      # another channel's air bits, for a copy of its packet
    carrier_offset: float = 0.0        # transmitter centre-frequency error in Hz

    def bits(self):
        whitening = self.channel if self.whitening_channel is None else self.whitening_channel
        return ble.air_bits(self.access_address, self.pdu, self.crc_init, whitening)

    def received(self):
        """PDU and CRC bytes as a receiver decodes them. A tone above the deviation's
        frequency turns by less than half a turn per symbol, so every bit under it is a 1."""
        bits = self.bits()
        if self.tone_from:
            bits = bits.copy()
            bits[self.tone_from:] = 1
        body = ble.whiten(ble.bytes_from_bits(bits[40:]), self.channel)
        return body[:-3], body[-3:]

    @property
    def symbols(self):
        return 8 + 32 + 8 * (len(self.pdu) + 3)

    @property
    def aa_end(self):
        return self.start + 40 * ble.SAMPLES_PER_SYMBOL

    @property
    def end(self):
        return self.start + self.symbols * ble.SAMPLES_PER_SYMBOL


def compose(packets, total_samples):
    band = np.zeros(total_samples, dtype=complex)
    guard = ble.RAMP_SYMBOLS * ble.SAMPLES_PER_SYMBOL
    for packet in packets:
        if packet.tone_from:
            wave = ble.gfsk(packet.bits(), tail_from=packet.tone_from, tail_level=packet.tone_level)
        else:
            wave = ble.gfsk(packet.bits())
        first = packet.start - guard
        last = first + len(wave)
        if first < 0 or last > total_samples:
            raise ValueError(f"packet {packet.name} does not fit in the capture")
        time = np.arange(first, last)
        frequency = offset_hz(packet.channel) + packet.carrier_offset
        carrier = np.exp(2j * np.pi * frequency * time / ble.SAMPLE_RATE)
        band[first:last] += packet.amplitude * np.exp(1j * packet.phase) * wave * carrier
    return band


def quantize(band):
    in_phase = np.rint(band.real).astype(int)
    quadrature = np.rint(band.imag).astype(int)
    peak = max(np.abs(in_phase).max(initial=0), np.abs(quadrature).max(initial=0))
    if peak > 127:
        raise ValueError(f"samples clip: peak {peak}")
    return in_phase, quadrature


def sample_words(in_phase, quadrature):
    return ((in_phase & 0xFF) << 8) | (quadrature & 0xFF)
