# Snapshot capture and read-out

import numpy as np

from . import frame as fr

CHANNELS = 4
WORDS_PER_PERIOD = 3
MEMORY_WORDS = 1 << 23                               # 8 M x 32
MAX_PERIODS = MEMORY_WORDS // WORDS_PER_PERIOD       # 2,796,202
FRAME_WORDS = fr.SNAPSHOT_MAX_WORDS                  # 96
ROWS = 4096
BANKS = 4
COLUMNS = 512

PEER_DEFAULT = fr.mac_address("ff:ff:ff:ff:ff:ff")
SOURCE_DEFAULT = fr.mac_address("02:52:52:48:00:00")


class SnapshotError(ValueError):
    pass


# Capture
def pack(periods):
    """Captured words of a run of 15.36 Msps periods.

    periods has the shape (n, 4, 2): four (I, Q) pairs per period, channel 0
    first, 12-bit two's complement. Each sample becomes {I, Q} as in the
    sample packing table, and the 96 bits of a period fill three words, most
    significant byte first.
    """
    samples = np.asarray(periods, dtype=np.int64)
    if samples.ndim != 3 or samples.shape[1:] != (CHANNELS, 2):
        raise SnapshotError(f"periods of shape {samples.shape}, expected (n, 4, 2)")
    if samples.size and (samples.min() < -2048 or samples.max() > 2047):
        raise SnapshotError("a sample exceeds 12 bits")
    field = ((samples[:, :, 0] & 0xFFF) << 12) | (samples[:, :, 1] & 0xFFF)
    f0, f1, f2, f3 = (field[:, c] for c in range(CHANNELS))
    words = np.empty((len(samples), WORDS_PER_PERIOD), dtype=np.int64)
    words[:, 0] = (f0 << 8) | (f1 >> 16)
    words[:, 1] = ((f1 & 0xFFFF) << 16) | (f2 >> 8)
    words[:, 2] = ((f2 & 0xFF) << 24) | f3
    return words.reshape(-1).astype(np.uint32)


def unpack(words):
    """Periods of shape (n, 4, 2) from a whole number of three-word groups."""
    data = np.asarray(words, dtype=np.int64)
    if data.ndim != 1 or len(data) % WORDS_PER_PERIOD:
        raise SnapshotError("captured words come in groups of three")
    w = data.reshape(-1, WORDS_PER_PERIOD)
    field = np.empty((len(w), CHANNELS), dtype=np.int64)
    field[:, 0] = w[:, 0] >> 8
    field[:, 1] = ((w[:, 0] & 0xFF) << 16) | (w[:, 1] >> 16)
    field[:, 2] = ((w[:, 1] & 0xFFFF) << 8) | (w[:, 2] >> 24)
    field[:, 3] = w[:, 2] & 0xFFFFFF
    i, q = field >> 12, field & 0xFFF
    periods = np.stack([i, q], axis=2)
    return np.where(periods & 0x800, periods - 4096, periods)


def check_length(periods):
    """SNAP_LENGTH accepted by an arm: 1 to 2,796,202 periods."""
    return 1 <= periods <= MAX_PERIODS


def word_address(offset):
    """(row, bank, column) of a word offset: row, bank and column from the most significant bit."""
    if not 0 <= offset < MEMORY_WORDS:
        raise SnapshotError(f"word offset {offset} outside the memory")
    return offset >> 11, (offset >> 9) & (BANKS - 1), offset & (COLUMNS - 1)


# Read-out
def readout_frames(words, offset, length, first_time, sequence=0, destination=PEER_DEFAULT,
                   source=SOURCE_DEFAULT):
    """Snapshot frames of a read-out of length words from offset.

    words is the memory image, 8,388,608 words. The address wraps at the end
    of the memory, each frame carries up to 96 words with the offset of its
    first word, and the sequence number counts frames from sequence.
    """
    memory = np.asarray(words)
    if memory.shape != (MEMORY_WORDS,):
        raise SnapshotError(f"memory image of {memory.shape} words, expected {MEMORY_WORDS}")
    if not 0 <= offset < MEMORY_WORDS:
        raise SnapshotError(f"READ_OFFSET {offset} outside the memory")
    if not 1 <= length <= MEMORY_WORDS:
        raise SnapshotError(f"READ_LENGTH {length} outside 1 to {MEMORY_WORDS}")

    frames = []
    for number, start in enumerate(range(0, length, FRAME_WORDS)):
        count = min(FRAME_WORDS, length - start)
        address = (offset + start) % MEMORY_WORDS
        index = (address + np.arange(count)) % MEMORY_WORDS
        frames.append(fr.snapshot_frame(destination, source, [int(w) for w in memory[index]], address,
                                        sequence=(sequence + number) & 0xFFFFFFFF,
                                        time=first_time & 0xFFFFFFFF))
    return frames


def frame_bytes(frame):
    """Destination address to FCS, as the transmit MAC sends it."""
    return fr.pack_frame(frame)
