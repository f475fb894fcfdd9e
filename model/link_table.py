# Link table, hop tracking and connection learner

from dataclasses import dataclass

import ble

import csa

SETS = 64
WAYS = 4
FRAMES_PER_INTERVAL_UNIT = 2500    # 1.25 ms in 500 ns frames
MAX_EVENTS_SKIPPED = 63
LONG_ADVANCE_UNITS = 9             # 590 ms in anchor units of a record without an interval


def set_index(access_address):
    return (access_address & 0x3F) ^ ((access_address >> 6) & 0x3F)


def anchor_shift(interval):
    # The record keeps frame bits [shift+7:shift], one unit being 0.10 to 0.20 interval.
    # Without an interval it keeps bits [24:17], in units of 65.5 ms.
    if interval == 0:
        return 17
    return 9 + interval.bit_length() - 1


@dataclass
class Link:
    access_address: int
    crc_init: int
    channel_map: int
    hop: int
    csa2: int
    event: int = 0
    channel: int = 0              # channel of event e
    next_channel: int = 0         # channel of event e + 1
    interval: int = 24            # connection interval in 1.25 ms units, 0 for none
    anchor: int = 0               # frame of event e, counted from the first sample
    timeout: int = 100            # supervision timeout in 10 ms units
    index: int = -1               # set * 4 + way

    def channel_of(self, event):
        return csa.channel(self.csa2, self.access_address, self.hop, self.channel_map, event)

    def counter_after(self, steps):
        return csa.counter_after(self.csa2, self.event, steps)

    def start_at(self, event, anchor):
        self.event = event & 0xFFFF
        self.channel = self.channel_of(self.event)
        self.next_channel = self.channel_of(self.counter_after(1))
        self.anchor = anchor
        return self

    @property
    def stored_interval(self):
        return self.interval if self.interval <= 511 else 0

    def anchor_field(self, frame_offset=0):
        return ((self.anchor + frame_offset) >> anchor_shift(self.stored_interval)) & 0xFF

    def record_bits(self, frame_offset=0):
        """The 112 data bits of the link record, LT_DATA0 to LT_DATA3."""
        value = self.crc_init & 0xFFFFFF
        value |= (self.channel_map & ((1 << 37) - 1)) << 24
        value |= (self.hop & 0x1F) << 61
        value |= (self.csa2 & 1) << 66
        value |= self.stored_interval << 67
        value |= (self.event & 0xFFFF) << 76
        value |= (self.channel & 0x3F) << 92
        value |= (self.next_channel & 0x3F) << 98
        value |= self.anchor_field(frame_offset) << 104
        return value


class Counters(dict):
    def __missing__(self, key):
        return 0


class LinkTable:
    def __init__(self, counters=None):
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.counters = counters if counters is not None else Counters()

    def install(self, link, way=None):
        row = self.ways[set_index(link.access_address)]
        if way is None:
            free = [number for number in range(WAYS) if row[number] is None]
            if not free:
                return None
            way = free[0]
        row[way] = link
        link.index = set_index(link.access_address) * WAYS + way
        return link.index

    def insert(self, link):
        # A learner insert rewrites the way that holds the same access address, else it
        # takes the lowest free way. Ageing never frees a way in these cases because every
        # supervision timeout is far longer than a case.
        row = self.ways[set_index(link.access_address)]
        for way, held in enumerate(row):
            if held is not None and held.access_address == link.access_address:
                self.counters["insert"] += 1
                return self.install(link, way)
        index = self.install(link)
        if index is None:
            self.counters["ins_drop"] += 1
        else:
            self.counters["insert"] += 1
        return index

    def find(self, access_address):
        for link in self.ways[set_index(access_address)]:
            if link is not None and link.access_address == access_address:
                return link
        return None

    def lookup(self, access_address, channel, frame):
        """Returns (link, hop_ok) for a detection, or (None, 0) on a miss."""
        link = self.find(access_address)
        if link is None:
            # LK_MISS counts only commits that miss. An address in no way at the detection is
            # a plain miss and commits nothing.
            return None, 0

        hop_ok = int(channel in (link.channel, link.next_channel))
        if not hop_ok:
            self.counters["hop_miss"] += 1
        self.follow_up(link, channel, frame)
        return link, hop_ok

    @staticmethod
    def elapsed_events(link, frame):
        """Events since event e, from the time since the anchor, which the record keeps
        rounded down to its unit, plus a margin of 1/16 interval for clock drift."""
        interval = link.stored_interval
        shift = anchor_shift(interval)
        span = interval * FRAMES_PER_INTERVAL_UNIT
        elapsed = (frame - (link.anchor_field() << shift)) & ((1 << (shift + 8)) - 1)
        elapsed += span >> 4
        return min(elapsed // span, MAX_EVENTS_SKIPPED)

    def follow_up(self, link, channel, frame):
        on_event = channel == link.channel
        on_next = channel == link.next_channel
        if on_event and not on_next:
            return
        if link.stored_interval == 0:
            # The interval is above 638.75 ms, so when ch(e) equals ch(e+1) a packet
            # 9 anchor units (590 ms) or more after the anchor starts the next event
            units = ((frame >> anchor_shift(0)) - link.anchor_field()) & 0xFF
            if on_next and (not on_event or units >= LONG_ADVANCE_UNITS):
                link.start_at(link.counter_after(1), frame)
            return

        # A packet on ch(e+1) two or more intervals late is tried as event e+n first,
        # since after lost events a later event can use that channel. With ch(e) equal
        # to ch(e+1) only a packet an interval on advances, so replies leave the record.
        events = self.elapsed_events(link, frame)
        if on_event and events == 0:
            return
        if on_next and events <= 1:
            link.start_at(link.counter_after(1), frame)
            return
        if events >= 2 and link.channel_of(link.counter_after(events)) == channel:
            link.start_at(link.counter_after(events), frame)
            self.counters["resync_ok"] += 1
            return
        if on_next and not on_event:
            link.start_at(link.counter_after(1), frame)


class Learner:
    def __init__(self, table):
        self.table = table
        self.last_adv = {}

    def packet(self, channel, pdu, crc_ok, frame):
        if not crc_ok or channel < 37:
            return None
        pdu_type = pdu[0] & 0xF
        chsel = (pdu[0] >> 5) & 1
        tx_add = (pdu[0] >> 6) & 1
        rx_add = (pdu[0] >> 7) & 1

        if pdu_type in (ble.ADV_IND, ble.ADV_DIRECT_IND):
            self.last_adv[channel] = (bytes(pdu[2:8]), tx_add, chsel)
            return None
        if pdu_type != ble.CONNECT_IND or pdu[1] != 34:
            return None

        # CSA #2 only when the advertiser said so too (Vol 6, Part B, section 4.5.8). A public
        # and a random address with the same 48 bits are different devices.
        fields = ble.parse_connect_ind(pdu)
        csa2 = int(chsel == 1 and self.last_adv.get(channel) == (fields["adv_address"], rx_add, 1))
        link = Link(fields["access_address"], fields["crc_init"], fields["channel_map"],
                    fields["hop"], csa2, interval=fields["interval"], timeout=fields["timeout"])
        link.start_at(0, frame)
        self.table.insert(link)
        return link
