# Self-tests of the reference model (python3 -m unittest tests/test_model.py)

import copy
import filecmp
import random
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ble            # noqa: E402
import csa            # noqa: E402
import link_table     # noqa: E402
import offset         # noqa: E402
import receiver       # noqa: E402
import records        # noqa: E402
import rf             # noqa: E402

# An ADV_IND of a BBC micro:bit as received by a CC2540 packet sniffer on channel 37:
# header, AdvA, AdvData ("BBC micro:bit"), then the CRC as it came off the air.
MICROBIT_PDU = bytes.fromhex("40180419ED5A48E30201040E09424243206D6963726F3A626974")
MICROBIT_CRC = bytes.fromhex("96C974")

# First four whitening octets for an all-zero input on the advertising channels
WHITENING_START = {37: "8dd257a1", 38: "d6c54420", 39: "1f374a5f"}

# Bluetooth Core Specification, Vol 6, Part C, section 3 (channel selection algorithm #2
# sample data), access address 0x8E89BED6, channel identifier 0x305F.
SAMPLE_ADDRESS = 0x8E89BED6
SAMPLE_ALL_USED = {0: 25, 1: 20, 2: 6, 3: 21}
SAMPLE_NINE_MAP = sum(1 << channel for channel in (9, 10, 21, 22, 23, 33, 34, 35, 36))
SAMPLE_NINE_USED = {6: 23, 7: 9, 8: 34}
SAMPLE_PRN_EVENT_0 = 56857


class CrcAndWhitening(unittest.TestCase):
    def test_known_packet_crc(self):
        self.assertEqual(ble.crc24(MICROBIT_PDU, ble.ADV_CRC_INIT), MICROBIT_CRC)

    def test_corrupted_packet_fails_crc(self):
        corrupted = bytearray(MICROBIT_PDU)
        corrupted[10] ^= 0x04
        self.assertNotEqual(ble.crc24(bytes(corrupted), ble.ADV_CRC_INIT), MICROBIT_CRC)

    def test_whitening_sequences(self):
        for channel, start in WHITENING_START.items():
            self.assertEqual(ble.whiten(bytes(4), channel).hex(), start)

    def test_known_packet_on_air(self):
        bits = ble.air_bits(ble.ADV_ACCESS_ADDRESS, MICROBIT_PDU, ble.ADV_CRC_INIT, 37)
        self.assertEqual(ble.bytes_from_bits(bits[:40]).hex(), "aad6be898e")
        body = ble.whiten(ble.bytes_from_bits(bits[40:]), 37)
        self.assertEqual(body, MICROBIT_PDU + MICROBIT_CRC)

    def test_preamble_follows_first_address_bit(self):
        self.assertEqual(ble.bytes_from_bits(ble.preamble_bits(0x8E89BED6)), b"\xaa")
        self.assertEqual(ble.bytes_from_bits(ble.preamble_bits(0x8E89BED7)), b"\x55")


class ChannelSelection(unittest.TestCase):
    def test_csa1_hop_7(self):
        channels = [csa.channel(0, 0, 7, csa.ALL_CHANNELS, event) for event in range(4)]
        self.assertEqual(channels, [7, 14, 21, 28])

    def test_csa2_sample_data(self):
        self.assertEqual(csa.channel_identifier(SAMPLE_ADDRESS), 0x305F)
        self.assertEqual(csa.csa2_prn(SAMPLE_ADDRESS, 0), SAMPLE_PRN_EVENT_0)
        for event, channel in SAMPLE_ALL_USED.items():
            self.assertEqual(csa.channel(1, SAMPLE_ADDRESS, 0, csa.ALL_CHANNELS, event), channel)
        for event, channel in SAMPLE_NINE_USED.items():
            self.assertEqual(csa.channel(1, SAMPLE_ADDRESS, 0, SAMPLE_NINE_MAP, event), channel)


class RadioChannels(unittest.TestCase):
    def test_index_to_rf(self):
        self.assertEqual([rf.rf_channel(index) for index in (37, 0, 10, 38, 11, 36, 39)],
                         [0, 1, 11, 12, 13, 38, 39])
        self.assertEqual(sorted(rf.rf_channel(index) for index in range(40)), list(range(40)))

    def test_dft_bins(self):
        self.assertEqual(rf.dft_bin(39), 20)
        self.assertEqual(rf.dft_bin(17), 0)
        self.assertEqual(rf.offset_hz(37), -38e6)

    def test_carrier_offset_turns_the_packet(self):
        packet = rf.Packet(400, 5, 0x50654AD3, ble.data_pdu(bytes(4)), 0, 1.0)
        centred = rf.compose([packet], 10000)
        packet.carrier_offset = -150e3
        shifted = rf.compose([packet], 10000)
        time = np.arange(10000)
        turn = np.exp(2j * np.pi * -150e3 * time / ble.SAMPLE_RATE)
        self.assertTrue(np.allclose(shifted, centred * turn))


def band_with(packets, total, noise=1.0, seed=5):
    generator = np.random.default_rng(seed)
    band = rf.compose(packets, total)
    band += noise * (generator.standard_normal(total) + 1j * generator.standard_normal(total))
    return rf.quantize(band)


class Receiver(unittest.TestCase):
    def setUp(self):
        self.link = link_table.Link(0x50654AD3, 0x123456, csa.ALL_CHANNELS, 7, 0)
        self.packet = rf.Packet(40 * 80 + 20, 12, self.link.access_address,
                                ble.data_pdu(bytes(range(9))), self.link.crc_init, 40.0, 1.0)

    def decode(self, in_phase, quadrature):
        crc_inits = {self.link.access_address: self.link.crc_init}
        return receiver.receive(in_phase + 1j * quadrature, list(crc_inits), crc_inits.get)

    def test_single_packet_decodes(self):
        in_phase, quadrature = band_with([self.packet], 400 * 80)
        detections = self.decode(in_phase, quadrature)
        self.assertEqual(len(detections), 1)
        self.assertTrue(detections[0].crc_ok)
        self.assertEqual(detections[0].pdu, self.packet.pdu)
        self.assertEqual(detections[0].channel, 12)

    def test_wrong_crc_init_is_seen(self):
        self.packet.crc_init ^= 1
        in_phase, quadrature = band_with([self.packet], 400 * 80)
        detections = self.decode(in_phase, quadrature)
        self.assertEqual(len(detections), 1)
        self.assertFalse(detections[0].crc_ok)

    def test_packets_off_centre_decode(self):
        for carrier_offset in (150e3, -150e3):
            self.packet.carrier_offset = carrier_offset
            in_phase, quadrature = band_with([self.packet], 400 * 80, noise=0.5)
            detections = self.decode(in_phase, quadrature)
            self.assertEqual([detection.crc_ok for detection in detections], [True])

    def test_clipping_is_refused(self):
        self.packet.amplitude = 200.0
        with self.assertRaises(ValueError):
            band_with([self.packet], 400 * 80)


class Copies(unittest.TestCase):
    def test_copy_of_a_strong_packet_is_dropped(self):
        strong = link_table.Link(0x50654AD3, 0x123456, csa.ALL_CHANNELS, 7, 0)
        weak = link_table.Link(0x3C5A9612, 0x654321, csa.ALL_CHANNELS, 9, 0)
        start = 40 * 80 + 20
        pdu = ble.data_pdu(bytes(range(9)))
        packets = [
            rf.Packet(start, 20, strong.access_address, pdu, strong.crc_init, 100.0, 1.0),
            rf.Packet(start, 5, strong.access_address, pdu, strong.crc_init, 1.0, 2.0,
                      whitening_channel=20),
            rf.Packet(start, 30, weak.access_address, ble.data_pdu(bytes(4)), weak.crc_init, 1.8, 0.5),
        ]
        in_phase, quadrature = band_with(packets, 2300 * 80, noise=0.01)
        crc_inits = {strong.access_address: strong.crc_init, weak.access_address: weak.crc_init}
        detections = receiver.receive(in_phase + 1j * quadrature, list(crc_inits), crc_inits.get)
        self.assertEqual(sorted((item.channel, item.crc_ok) for item in detections), [(20, True), (30, True)])


class LinkTableRules(unittest.TestCase):
    def test_hash_and_full_set(self):
        table = link_table.LinkTable()
        addresses = [(0x1234 << 16) | (set_bits << 6) | (set_bits ^ 0x15) for set_bits in range(5)]
        self.assertEqual({link_table.set_index(address) for address in addresses}, {0x15})
        indices = [table.insert(link_table.Link(address, 0, csa.ALL_CHANNELS, 5, 0)) for address in addresses]
        self.assertEqual(indices, [0x54, 0x55, 0x56, 0x57, None])
        self.assertEqual(table.counters["insert"], 4)
        self.assertEqual(table.counters["ins_drop"], 1)

    def learn(self, adv_chsel, adv_address, connect_address):
        table = link_table.LinkTable()
        learner = link_table.Learner(table)
        learner.packet(37, ble.adv_ind(adv_address, chsel=adv_chsel), True, 0)
        request = ble.connect_ind(bytes(6), connect_address, 0x50654AD3, 0x55AA55, csa.ALL_CHANNELS, 7)
        return learner.packet(37, request, True, 100)

    def test_learner_csa_choice(self):
        advertiser = bytes.fromhex("112233445566")
        self.assertEqual(self.learn(1, advertiser, advertiser).csa2, 1)
        self.assertEqual(self.learn(0, advertiser, advertiser).csa2, 0)
        self.assertEqual(self.learn(1, advertiser, bytes(6)).csa2, 0)

    def test_learner_keeps_each_advertising_channel(self):
        advertiser = bytes.fromhex("112233445566")
        table = link_table.LinkTable()
        learner = link_table.Learner(table)
        learner.packet(37, ble.adv_ind(advertiser, chsel=1), True, 0)
        learner.packet(38, ble.adv_ind(advertiser, chsel=0), True, 10)
        request = ble.connect_ind(bytes(6), advertiser, 0x50654AD3, 0, csa.ALL_CHANNELS, 7)
        self.assertEqual(learner.packet(37, request, True, 20).csa2, 1)

    def test_hop_advance_and_resync(self):
        table = link_table.LinkTable()
        link = link_table.Link(0x50654AD3, 0, csa.ALL_CHANNELS, 7, 0, interval=1)
        link.start_at(100, -5120)
        table.install(link)
        channels = [link.channel_of(event) for event in range(100, 106)]
        self.assertEqual(table.lookup(link.access_address, channels[0], 0)[1], 1)
        self.assertEqual(table.lookup(link.access_address, channels[1], 10)[1], 1)
        self.assertEqual(link.event, 101)

        # Event 102 is lost and event 103 comes two intervals after the new anchor
        self.assertEqual(table.lookup(link.access_address, channels[3], 10 + 5000)[1], 0)
        self.assertEqual(link.event, 103)
        self.assertEqual(table.counters["hop_miss"], 1)
        self.assertEqual(table.counters["resync_ok"], 1)
        self.assertEqual(table.lookup(link.access_address, channels[4], 10 + 5010)[1], 1)


    def follow(self, table, link, events, span, start=0, drift=0):
        """Central's packet and a reply 300 us later for each event. Returns the hop flags."""
        flags = []
        for event in events:
            frame = start + event * (span + drift)
            for offset in (0, 600):
                flags.append(table.lookup(link.access_address, link.channel_of(event), frame + offset)[1])
                self.assertEqual(link.event, event)
        return flags

    def address_where(self, generator, channel_map, rule):
        while True:
            access_address = generator.getrandbits(32)
            sequence = [csa.csa2(access_address, channel_map, event) for event in range(112)]
            if rule(sequence):
                return access_address

    def test_resync_after_a_hundred_followed_events(self):
        # Every advance moves the anchor, so a resync after events 101 and 102 are
        # lost counts from event 100 and not from the insert at event 0.
        generator = random.Random(103)
        address = self.address_where(generator, csa.ALL_CHANNELS, lambda sequence: sequence[103] not in sequence[100:102])
        table = link_table.LinkTable()
        link = link_table.Link(address, 0, csa.ALL_CHANNELS, 0, 1, interval=8).start_at(0, 4096)
        table.install(link)
        span = 8 * link_table.FRAMES_PER_INTERVAL_UNIT
        self.assertTrue(all(self.follow(table, link, range(1, 101), span, 4096, -10)))
        self.assertEqual(table.lookup(address, link.channel_of(103), 4096 + 103 * (span - 10))[1], 0)
        self.assertEqual((link.event, table.counters["resync_ok"]), (103, 1))
        self.assertTrue(all(self.follow(table, link, range(104, 107), span, 4096, -10)))

    def test_repeated_channel_advances_on_time(self):
        # ch(4) = ch(5): the replies of event 4 stay at event 4 and the central's packet of
        # event 5 advances, so event 6 is on the hop.
        generator = random.Random(45)
        address = self.address_where(generator, SAMPLE_NINE_MAP,
                                     lambda sequence: sequence[4] == sequence[5] != sequence[6])
        table = link_table.LinkTable()
        link = link_table.Link(address, 0, SAMPLE_NINE_MAP, 0, 1, interval=6).start_at(0, 0)
        table.install(link)
        self.assertTrue(all(self.follow(table, link, range(1, 9), 6 * link_table.FRAMES_PER_INTERVAL_UNIT)))
        self.assertEqual(table.counters["hop_miss"], 0)

    def test_lost_events_then_the_next_channel(self):
        # Events 11 and 12 are lost and event 13 comes on ch(11), which the record
        # holds as ch(e+1). The time since the anchor makes it event 13.
        generator = random.Random(1311)
        address = self.address_where(generator, SAMPLE_NINE_MAP,
                                     lambda sequence: sequence[13] == sequence[11] != sequence[10])
        table = link_table.LinkTable()
        link = link_table.Link(address, 0, SAMPLE_NINE_MAP, 0, 1, interval=6).start_at(0, 0)
        table.install(link)
        span = 6 * link_table.FRAMES_PER_INTERVAL_UNIT
        self.follow(table, link, range(1, 11), span)
        self.assertEqual(table.lookup(address, link.channel_of(13), 13 * span)[1], 1)
        self.assertEqual((link.event, table.counters["resync_ok"]), (13, 1))
        self.assertTrue(all(self.follow(table, link, range(14, 17), span)))
        self.assertEqual(table.counters["hop_miss"], 0)

    def test_long_interval_repeated_channel(self):
        # Without a stored interval, a packet 590 ms or more after the anchor starts the next event
        generator = random.Random(1000)
        address = self.address_where(generator, SAMPLE_NINE_MAP,
                                     lambda sequence: sequence[4] == sequence[5] != sequence[6])
        table = link_table.LinkTable()
        link = link_table.Link(address, 0, SAMPLE_NINE_MAP, 0, 1, interval=1000).start_at(0, 0)
        table.install(link)
        self.assertTrue(all(self.follow(table, link, range(1, 9), 1000 * link_table.FRAMES_PER_INTERVAL_UNIT)))
        self.assertEqual(table.counters["hop_miss"], 0)

    def test_long_interval_is_not_resynced(self):
        # Above 511 units the record keeps no interval, so a loss leaves the link off the hop
        table = link_table.LinkTable()
        link = link_table.Link(0x3C5A0F96, 0, csa.ALL_CHANNELS, 11, 0, interval=3200).start_at(0, 0)
        table.install(link)
        self.assertEqual((link.record_bits() >> 67) & 0x1FF, 0)
        span = 3200 * link_table.FRAMES_PER_INTERVAL_UNIT
        self.assertTrue(all(self.follow(table, link, range(1, 3), span)))
        self.assertEqual(table.lookup(link.access_address, link.channel_of(4), 4 * span)[1], 0)
        self.assertEqual((link.event, table.counters["resync_ok"]), (2, 0))

    def test_learned_link_across_the_counter_wrap(self):
        # Followed for 65,546 events at 7.5 ms. The unmapped channels come from the recurrence
        # of the specification, lastUnmappedChannel + hop modulo 37, with every channel used.
        table = link_table.LinkTable()
        learner = link_table.Learner(table)
        request = ble.connect_ind(bytes(6), bytes.fromhex("112233445566"), 0x50654AD3, 0, csa.ALL_CHANNELS, 10,
                                  interval=6)
        link = learner.packet(37, request, True, 0)
        span = 6 * link_table.FRAMES_PER_INTERVAL_UNIT
        unmapped = 0
        flags = []
        for event in range(65546):
            unmapped = (unmapped + 10) % 37
            flags.append(table.lookup(link.access_address, unmapped, event * span + 40)[1])
        self.assertTrue(all(flags))
        self.assertEqual(link.event, 65545 % csa.CSA1_COUNT_MODULUS)
        self.assertEqual(table.counters["hop_miss"], 0)

    def test_written_links_across_the_counter_wrap(self):
        # CSA #1 written at event 65531 with hop 10 goes on to unmapped channels 26, 36, 9, 19
        # and 29 after the wrap. CSA #2 takes the wrapped counter by definition.
        table = link_table.LinkTable()
        first = link_table.Link(0x50654AD3, 0, csa.ALL_CHANNELS, 10, 0, interval=1).start_at(65531, 0)
        second = link_table.Link(SAMPLE_ADDRESS, 0, csa.ALL_CHANNELS, 0, 1, interval=1).start_at(65531, 0)
        table.install(first)
        table.install(second)
        span = link_table.FRAMES_PER_INTERVAL_UNIT
        channels = []
        for event in range(65531, 65541):
            frame = (event - 65531) * span + 40
            self.assertEqual(table.lookup(first.access_address, (10 * (event + 1)) % 37, frame)[1], 1)
            self.assertEqual(table.lookup(second.access_address, csa.csa2(SAMPLE_ADDRESS, csa.ALL_CHANNELS,
                                                                          event & 0xFFFF), frame)[1], 1)
            channels.append(first.channel)
        self.assertEqual(channels[5:], [26, 36, 9, 19, 29])
        self.assertEqual((first.event, second.event), (65540 - csa.CSA1_COUNT_MODULUS, 4))


class OffsetEstimate(unittest.TestCase):
    def test_estimate_stays_in_range(self):
        for start in range(offset.OFFSET_MIN, offset.OFFSET_MAX + 1):
            word = offset.Phase()
            word.offset = start
            word.bits = [0, 1]
            word.detect(0, 127, 0)
            self.assertLessEqual(abs(word.offset), offset.OFFSET_MAX)
            for step in (127, 127, -128, -128):
                word.receive(0, step)
                self.assertLessEqual(abs(word.offset), offset.OFFSET_MAX)

    def test_corrected_step_cannot_wrap_on_the_first_preamble_step(self):
        # First preamble step after the carrier ramp, 150 kHz, and an estimate at the far limit
        self.assertLess(46 + 256 * 150e3 / 1e6 + 4 * offset.OFFSET_MAX, 128)


class RecordsAndBuffer(unittest.TestCase):
    def test_record_length_rule(self):
        for length, words in ((0, 5), (37, 14), (251, 67)):
            pdu = ble.data_pdu(bytes(length))
            record = records.Record(3, 0x50654AD3, 7, pdu, ble.crc24(pdu, 0))
            self.assertEqual(len(record.words()), words)

    def test_record_head_word(self):
        pdu = ble.data_pdu(bytes(2))
        record = records.Record(21, 0x50654AD3, 7, pdu, b"\x01\x02\x03", hit=1, hop_ok=1, link=0x54)
        words = record.words()
        self.assertEqual(words[0], 0xE0155402)
        self.assertEqual(words[3:], [0x00000202, 0x00030201])

    def test_chunk_exhaustion_drops_alternately(self):
        table = link_table.LinkTable()
        packets = []
        for number in range(40):
            link = link_table.Link(0x50650013 | (number << 6), 0, csa.ALL_CHANNELS, 7, 0)
            table.install(link)
            packets.append(rf.Packet(number * 160, number % 37, link.access_address,
                                     ble.data_pdu(bytes(65)), 0, 1.0))
        outcome = records.capture(packets, copy.deepcopy(table))
        self.assertEqual(outcome.counters["pkt_drop"], 8)
        self.assertEqual([packets.index(packet) for packet in outcome.dropped], list(range(24, 40, 2)))


class CommittedVectors(unittest.TestCase):
    def test_vectors_are_up_to_date(self):
        cases = ["offsets", "carrier_offset", "learn_csa1", "learn_csa2", "full_set", "missed_events", "learn_remap", "ready_stall",
                 "insert_hit", "parity_window", "near_far", "tone_tail", "strong_copy", "address_in_payload",
                 "reset_burst", "single_connect", "counter_wrap"]
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), *cases, "--out", folder],
                           check=True, capture_output=True)
            for case in cases:
                committed = ROOT / "tests" / "cases" / case
                fresh = Path(folder) / case
                names = sorted(path.name for path in fresh.iterdir())
                self.assertEqual(names, sorted(path.name for path in committed.iterdir()))
                for name in names:
                    self.assertTrue(filecmp.cmp(fresh / name, committed / name, shallow=False),
                                    f"{case}/{name} differs from the generator")

    def test_matcher_vectors_are_up_to_date(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, str(ROOT / "model" / "matcher_vectors.py"), folder],
                           check=True, capture_output=True)
            for name in ("csa.hex", "links.hex", "follow.hex", "wrap.hex"):
                self.assertTrue(filecmp.cmp(Path(folder) / name, ROOT / "tests" / "cases" / "matcher" / name,
                                            shallow=False), f"matcher/{name} differs from the generator")


if __name__ == "__main__":
    unittest.main()
