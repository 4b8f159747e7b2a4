"""Sync-word search and framing, bit-true to brx_framer for bursts that the FIFOs admit."""

from dataclasses import dataclass, field

SYNC_WORD = 0x034776C7272895B0
SYNC_BITS = 64
WORD_BITS = 32

OVERFLOW_FLAG = 0x01
ABORTED_FLAG = 0x02



def aborted_descriptor(word_count):
    """What u_cdc sends for a packet that an rx reset closed: zeros, then the aborted flag and the
    packet's length (closing word included) in w3, burst number 0."""
    return (0, 0, 0, (ABORTED_FLAG << 24) | (word_count & 0xFFFF))


@dataclass
class Estimates:
    freq: int = 0
    phase: int = 0
    tau: int = 0
    peak_index: int = 0
    peak_mag: int = 0


@dataclass
class Burst:
    outcome: str                   # "admitted", "no_sync" or "open" (bits ran out before a decision)
    sync_end: int = -1             # number of bits up to and including the sync word's last bit
    words: list = field(default_factory=list)
    descriptor: tuple = ()


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | (bit & 1)
    return value


def int_to_bits(value, width):
    return [(value >> (width - 1 - position)) & 1 for position in range(width)]


def find_sync(bits, sync_word=SYNC_WORD, max_errors=4, limit=320):
    """Bit count at the end of the first sync word, None when the limit passes, -1 if bits run out.

    A candidate ending at bit count c is taken when 64 <= c <= limit and it has at most max_errors
    bit errors. The search gives up at the first count c >= limit without a match.
    """
    for count in range(1, len(bits) + 1):
        if SYNC_BITS <= count <= limit:
            window = bits_to_int(bits[count - SYNC_BITS:count])
            if bin(window ^ sync_word).count("1") <= max_errors:
                return count
        if count >= limit:
            return None
    return -1


def pack_words(bits, frame_words):
    """Payload words, first bit in bit 31. A frame length of 0 counts as 1."""
    count = max(frame_words, 1)
    return [bits_to_int(bits[WORD_BITS * index:WORD_BITS * (index + 1)]) for index in range(count)]


def descriptor(estimates, burst_number, word_count, flags=0):
    freq = estimates.freq & 0xFFFFFF
    if freq & 0x800000:
        freq |= 0xFF000000
    return (
        freq,
        ((estimates.tau & 0x3FF) << 16) | (estimates.phase & 0xFFFF),
        ((estimates.peak_mag & 0xFFFF) << 16) | (estimates.peak_index & 0xFFFF),
        ((flags & 0xFF) << 24) | ((burst_number & 0xFF) << 16) | (word_count & 0xFFFF),
    )


def frame_burst(bits, estimates, burst_number, sync_word=SYNC_WORD, max_errors=4, limit=320,
                frame_words=16):
    """Frame one burst from its first decided bit on.

    burst_number is the low byte of bursts_delivered after this burst's admission, which is the
    value the framer writes into w3.
    """
    sync_end = find_sync(bits, sync_word, max_errors, limit)
    if sync_end is None:
        return Burst("no_sync")
    count = max(frame_words, 1)
    if sync_end < 0 or len(bits) < sync_end + WORD_BITS * count:
        return Burst("open")
    words = pack_words(bits[sync_end:], frame_words)
    return Burst("admitted", sync_end, words, descriptor(estimates, burst_number, len(words)))
