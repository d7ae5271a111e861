# Snapshot model tests

import pathlib
import struct
import sys

import numpy as np

from rrh_model import frame as fr
from rrh_model import snapshot as sn

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases" / "snapshot"


def random_periods(seed, count):
    rng = np.random.default_rng(seed)
    return rng.integers(-2048, 2048, size=(count, sn.CHANNELS, 2))


def image_of(seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 1 << 32, size=sn.MEMORY_WORDS, dtype=np.uint64).astype(np.uint32)


def test_sizes():
    assert sn.MAX_PERIODS == 2_796_202
    assert sn.MEMORY_WORDS - 3 * sn.MAX_PERIODS == 2
    assert sn.ROWS * sn.BANKS * sn.COLUMNS == sn.MEMORY_WORDS
    assert round(sn.MAX_PERIODS / 15.36e6 * 1e3) == 182
    assert sn.check_length(1) and sn.check_length(sn.MAX_PERIODS)
    assert not sn.check_length(0) and not sn.check_length(sn.MAX_PERIODS + 1)


def test_pack_layout():
    period = [[(0x123, -1), (-2048, 2047), (0x5A5, 0x0F0), (-0x2, 0x7FF)]]
    words = sn.pack(period)
    assert [int(w) for w in words] == [0x123FFF80, 0x07FF5A50, 0xF0FFE7FF]

    # Channel 0 in bits 31:8 of word 3k, upper byte of channel 1 below it
    assert int(words[0]) >> 8 == 0x123FFF and int(words[0]) & 0xFF == 0x80


def test_pack_follows_the_sample_packing_table():
    periods = random_periods(1, 200)
    words = sn.pack(periods)
    data = b"".join(fr.pack_sample(int(i), int(q)) for period in periods for i, q in period)
    assert [int(w) for w in words] == list(struct.unpack(f">{len(data) // 4}I", data))


def test_pack_agrees_with_the_frame_helper():
    periods = random_periods(2, 64)
    flat = [(int(i), int(q)) for period in periods for i, q in period]
    assert [int(w) for w in sn.pack(periods)] == fr.pack_snapshot_samples(flat)


def test_unpack_round_trip():
    periods = random_periods(3, 500)
    periods[0] = [[-2048, -2048], [2047, 2047], [0, -1], [-1, 0]]
    assert np.array_equal(sn.unpack(sn.pack(periods)), periods)


def test_pack_rejects_bad_input():
    for bad in (np.zeros((2, 3, 2)), np.zeros((4, 2)), [[(2048, 0), (0, 0), (0, 0), (0, 0)]],
                [[(0, -2049), (0, 0), (0, 0), (0, 0)]]):
        try:
            sn.pack(bad)
        except sn.SnapshotError:
            continue
        raise AssertionError(f"pack accepted {bad!r}")
    try:
        sn.unpack([1, 2])
    except sn.SnapshotError:
        pass
    else:
        raise AssertionError("unpack accepted two words")


def test_word_address_puts_consecutive_rows_in_consecutive_banks():
    assert sn.word_address(0) == (0, 0, 0)
    assert sn.word_address(511) == (0, 0, 511)
    assert sn.word_address(512) == (0, 1, 0)
    assert sn.word_address(3 * 512) == (0, 3, 0)
    assert sn.word_address(4 * 512) == (1, 0, 0)
    assert sn.word_address(sn.MEMORY_WORDS - 1) == (4095, 3, 511)


def test_readout_frames_fields():
    image = image_of(4)
    frames = sn.readout_frames(image, 1000, 300, 0x12345678, sequence=7)
    assert [len(f.payload) // 4 for f in frames] == [96, 96, 96, 12]
    for n, f in enumerate(frames):
        h = f.header
        assert h.frame_type == fr.SNAPSHOT and h.channel_pair == 0 and h.flags == 0
        assert h.sequence == 7 + n and h.time == 0x12345678 and h.extra == 1000 + 96 * n
        assert fr.unpack_snapshot(f.payload) == [int(w) for w in image[1000 + 96 * n:1000 + 96 * n + len(f.payload) // 4]]
        assert f.destination == sn.PEER_DEFAULT and f.source == sn.SOURCE_DEFAULT


def test_readout_frame_bytes():
    image = image_of(5)
    frames = sn.readout_frames(image, 40, 97, 0xCAFEF00D, sequence=0xFFFFFFFF)
    full, short = (sn.frame_bytes(f) for f in frames)

    # A full frame is the largest gap frame, a one-word frame is padded
    assert len(full) == 14 + 24 + 384 + 4 <= fr.GAP_FRAME_MAX_BYTES
    assert len(short) == 64
    assert full[12:14] == b"\x88\xb5" and full[14] == fr.VERSION and full[15] == fr.SNAPSHOT
    assert full[18:22] == b"\xff\xff\xff\xff" and short[18:22] == b"\x00\x00\x00\x00"
    assert full[22:26] == b"\xca\xfe\xf0\x0d"
    assert full[32:34] == struct.pack(">H", 384) and full[34:38] == struct.pack(">I", 40)
    assert full[38:42] == struct.pack(">I", int(image[40]))
    assert short[32:34] == struct.pack(">H", 4) and short[34:38] == struct.pack(">I", 136)
    parsed = fr.parse(short)
    assert parsed.words == [int(image[136])]
    assert fr.crc32(full) == fr.FCS_RESIDUE


def test_readout_wraps_at_the_end_of_memory():
    image = image_of(6)
    offset = sn.MEMORY_WORDS - 50
    frames = sn.readout_frames(image, offset, 150, 0)
    assert [f.header.extra for f in frames] == [offset, 46]
    words = [w for f in frames for w in fr.unpack_snapshot(f.payload)]
    expected = list(image[offset:]) + list(image[:100])
    assert words == [int(w) for w in expected]


def test_readout_rejects_bad_settings():
    image = np.zeros(sn.MEMORY_WORDS, dtype=np.uint32)
    for offset, length in ((sn.MEMORY_WORDS, 1), (-1, 1), (0, 0), (0, sn.MEMORY_WORDS + 1)):
        try:
            sn.readout_frames(image, offset, length, 0)
        except sn.SnapshotError:
            continue
        raise AssertionError(f"read-out of {length} words from {offset} accepted")
    try:
        sn.readout_frames(image[:100], 0, 1, 0)
    except sn.SnapshotError:
        pass
    else:
        raise AssertionError("a short memory image was accepted")


def test_committed_vectors_follow_the_model():
    sys.path.insert(0, str(CASES.parents[2] / "model"))
    import gen_snapshot

    pool = gen_snapshot.source_pool()
    lines = (CASES / "periods.hex").read_text().split()
    assert len(lines) == gen_snapshot.POOL
    for line, period in zip(lines, pool):
        fields = [int(line[6 * c:6 * c + 6], 16) for c in range(sn.CHANNELS)]
        assert fields == [((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF) for i, q in period]
    words = [int(w, 16) for w in (CASES / "words.hex").read_text().split()]
    assert words == [int(w) for w in sn.pack(pool)]

    # A capture from time F starts at pool line F mod POOL
    image = gen_snapshot.capture_image(np.array(words, dtype=np.uint32), 2041)
    first = (2041 % gen_snapshot.POOL) * 3
    assert [int(w) for w in image[:6]] == [words[(first + n) % len(words)] for n in range(6)]
    last = 3 * sn.MAX_PERIODS - 1
    assert image[last] == words[(first + last) % len(words)]
    assert image[last + 1] == 0 and image[last + 2] == 0
