# ============================================================================
# test_model_link.py : frame encoder, CRC and lane mapping
# ============================================================================

import numpy as np

from model.link import (crc32_mpeg2, crc32_mpeg2_bitwise, encode_frame, decode_header, lane_bits,
                        words_from_lanes, IDLE, FRAME_WORDS)


def _crc_bytes(data):
    crc = 0xFFFFFFFF
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 31) ^ (byte >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= 0x04C11DB7
    return crc


def test_crc_check_value():
    assert _crc_bytes(b"123456789") == 0x0376E6E7
    words = [0x3132, 0x3334, 0x3536, 0x3738]
    assert crc32_mpeg2(words) == _crc_bytes(b"12345678")
    assert crc32_mpeg2_bitwise(words) == crc32_mpeg2(words)


def test_crc_fast_matches_bitwise():
    words = np.random.default_rng(3).integers(0, 65536, 500)
    assert crc32_mpeg2(words) == crc32_mpeg2_bitwise(words)


def test_frame_layout():
    header = {"subswath": 2, "first": 1, "last": 0, "burst_number": 0xABC, "echo_index": 37,
              "echo_number": 0x12345678}
    samples = np.zeros((3584, 2), dtype=np.int64)
    samples[0] = (-1, 5)
    words = encode_frame(header, samples)
    assert len(words) == FRAME_WORDS
    assert words[:2] == [0x1ACF, 0xFC1D]
    assert words[2:6] == [0xAABC, 37, 0x1234, 0x5678]
    assert words[6:8] == [0xFFFF, 5]
    assert decode_header(words[2:6]) == header
    crc = crc32_mpeg2(words[2:-2])
    assert words[-2:] == [crc >> 16, crc & 0xFFFF]
    assert encode_frame(header, samples, corrupt=True)[-1] != words[-1]


def test_lane_mapping():
    bits = lane_bits([0x8000])
    assert bits[3, 0] == 1 and bits.sum() == 1
    bits = lane_bits([0x0001])
    assert bits[0, 3] == 1 and bits.sum() == 1
    idle = lane_bits([IDLE])
    assert all(list(idle[lane]) == [1, 1, 0, 0] for lane in range(4))
    words = np.random.default_rng(4).integers(0, 65536, 64)
    assert np.array_equal(words_from_lanes(lane_bits(words)), words)
