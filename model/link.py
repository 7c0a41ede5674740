# ============================================================================
# link.py : link frame encoder, CRC and lane mapping
# ============================================================================

import zlib

import numpy as np

IDLE          = 0xFF00
SYNC          = (0x1ACF, 0xFC1D)
PAYLOAD_WORDS = 7168
FRAME_WORDS   = 7176
LANES         = 4

_BYTE_REVERSE = bytes(int(format(b, "08b")[::-1], 2) for b in range(256))


def _reverse32(value):
    return int(format(value, "032b")[::-1], 2)


def crc32_mpeg2(words):
    """CRC-32/MPEG-2 over 16-bit words, most significant bit first."""
    data = np.asarray(words, dtype=np.uint16).astype(">u2").tobytes()

    # zlib runs the reflected CRC-32, so feed it bit-reversed bytes and
    # reverse its register at the end.
    reflected = zlib.crc32(data.translate(_BYTE_REVERSE)) ^ 0xFFFFFFFF
    return _reverse32(reflected)


def crc32_mpeg2_bitwise(words):
    crc = 0xFFFFFFFF
    for word in words:
        for bit in range(15, -1, -1):
            feedback = ((crc >> 31) ^ (int(word) >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= 0x04C11DB7
    return crc


def header_words(subswath, first, last, burst_number, echo_index, echo_number):
    word0 = (subswath & 3) << 14 | int(bool(first)) << 13 | int(bool(last)) << 12 | (burst_number & 0xFFF)
    word1 = echo_index & 0x1FF
    return [word0, word1, (echo_number >> 16) & 0xFFFF, echo_number & 0xFFFF]


def decode_header(words):
    word0, word1, high, low = (int(w) for w in words)
    return {"subswath": word0 >> 14, "first": (word0 >> 13) & 1, "last": (word0 >> 12) & 1,
            "burst_number": word0 & 0xFFF, "echo_index": word1 & 0x1FF,
            "echo_number": high << 16 | low}


def encode_frame(header, samples, corrupt=False):
    """Frame words of one echo; header is the dict of decode_header."""
    samples = np.asarray(samples, dtype=np.int64)
    payload = (samples.reshape(-1) & 0xFFFF).tolist()
    assert len(payload) == PAYLOAD_WORDS
    body = header_words(header["subswath"], header["first"], header["last"],
                        header["burst_number"], header["echo_index"], header["echo_number"]) + payload
    crc = crc32_mpeg2(body)
    if corrupt:
        crc ^= 1
    return list(SYNC) + body + [crc >> 16, crc & 0xFFFF]


def lane_bits(words):
    """Bits per lane in send order, shape (4, 4 * words): lane l, time t carries bit 4 (3 - t) + l."""
    words = np.asarray(words, dtype=np.int64)
    t = np.arange(4)
    lanes = np.arange(LANES)[:, None, None]
    bits = (words[None, :, None] >> (4 * (3 - t[None, None, :]) + lanes)) & 1
    return bits.reshape(LANES, -1)


def words_from_lanes(bits):
    bits = np.asarray(bits, dtype=np.int64).reshape(LANES, -1, 4)
    t = np.arange(4)
    lanes = np.arange(LANES)[:, None, None]
    return (bits << (4 * (3 - t[None, None, :]) + lanes)).sum(axis=(0, 2))
