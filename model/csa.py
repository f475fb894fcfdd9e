"""Reference of LE Channel Selection Algorithms #1 and #2.

Bluetooth Core Specification, Vol 6, Part B, sections 4.5.8.2 and 4.5.8.3.
"""

ALL_CHANNELS = (1 << 37) - 1

# A CSA #1 record counts events modulo 37 x 1771, the largest multiple of 37 in 16 bits,
# so that hop * (counter + 1) mod 37 stays the unmapped channel when the count wraps
CSA1_COUNT_MODULUS = 37 * 1771


def used_channels(channel_map):
    return [channel for channel in range(37) if (channel_map >> channel) & 1]


def remap(unmapped, index, channel_map):
    if (channel_map >> unmapped) & 1:
        return unmapped
    return used_channels(channel_map)[index]


def csa1(hop, channel_map, counter):
    # lastUnmappedChannel is 0 before event 0, so event e sits hop * (e + 1) along
    unmapped = (hop * (counter + 1)) % 37
    used = used_channels(channel_map)
    return remap(unmapped, unmapped % len(used), channel_map)


def counter_after(csa_two, counter, steps):
    """The record's event counter steps events on. CSA #2 takes connEventCounter itself."""
    total = counter + steps
    if csa_two:
        return total & 0xFFFF
    if total >= CSA1_COUNT_MODULUS:
        return total - CSA1_COUNT_MODULUS
    return total


def channel_identifier(access_address):
    return ((access_address >> 16) ^ access_address) & 0xFFFF


def permute(value):
    result = 0
    for byte in range(2):
        part = (value >> (8 * byte)) & 0xFF
        reversed_part = int(f"{part:08b}"[::-1], 2)
        result |= reversed_part << (8 * byte)
    return result


def multiply_add(value, identifier):
    return (17 * value + identifier) & 0xFFFF


def csa2_prn(access_address, counter):
    identifier = channel_identifier(access_address)
    value = (counter ^ identifier) & 0xFFFF
    for _ in range(3):
        value = multiply_add(permute(value), identifier)
    return value ^ identifier


def csa2(access_address, channel_map, counter):
    prn = csa2_prn(access_address, counter & 0xFFFF)
    used = used_channels(channel_map)
    return remap(prn % 37, (len(used) * prn) >> 16, channel_map)


def channel(csa_two, access_address, hop, channel_map, counter):
    if csa_two:
        return csa2(access_address, channel_map, counter)
    return csa1(hop, channel_map, counter)


def self_check():
    # Sample data of Vol 6, Part C, section 3 (access address 0x8E89BED6)
    sample_address = 0x8E89BED6
    assert channel_identifier(sample_address) == 0x305F
    all_used = [csa2(sample_address, ALL_CHANNELS, counter) for counter in (1, 2, 3)]
    assert all_used == [20, 6, 21], all_used
    nine_map = sum(1 << channel for channel in (9, 10, 21, 22, 23, 33, 34, 35, 36))
    nine_used = [csa2(sample_address, nine_map, counter) for counter in (6, 7, 8)]
    assert nine_used == [23, 9, 34], nine_used

    # hop 7 under CSA #1 with every channel used
    assert [csa1(7, ALL_CHANNELS, counter) for counter in range(4)] == [7, 14, 21, 28]

    # hop 10 across the wrap of connEventCounter, with the record counting from 65531
    counter = 65531
    unmapped = []
    for _ in range(8):
        counter = counter_after(0, counter, 1)
        unmapped.append(csa1(10, ALL_CHANNELS, counter))
    assert unmapped == [23, 33, 6, 16, 26, 36, 9, 19], unmapped
    assert counter_after(1, 65535, 1) == 0


if __name__ == "__main__":
    self_check()
    print("csa model self-check passed")
