"""Capture records of transmit frames."""

from .links import TX_WORD_BITS, _field, _to_bits

CAPTURE_MARK = 0x5A3C
RECORD_FRAMES = 48
HEADER_WORDS = 16
FRAME_WORDS = 14
RECORD_WORDS = HEADER_WORDS + RECORD_FRAMES * FRAME_WORDS
LINE_WORDS = 16
RECORD_LINES = RECORD_WORDS // LINE_WORDS
SDRAM_WORDS = 1 << 25
BUFFER_RECORDS = SDRAM_WORDS // RECORD_WORDS


def frame_block(tx_words):
    """Fine block number of a transmit frame, frame bits 24 to 55."""
    return _field(_to_bits(tx_words, TX_WORD_BITS), 24, 32)


def frame_entry(tx_words):
    """16-bit record entry of a frame: beam, slot and flags, frame bits 56 to 71."""
    return _field(_to_bits(tx_words, TX_WORD_BITS), 56, 16)


def frame_payload(tx_words):
    """The 14 payload words of a frame, frame bits 72 to 967, first byte in bits 63:56."""
    bits = _to_bits(tx_words, TX_WORD_BITS)
    return [_field(bits, 72 + 64 * word, 64) for word in range(FRAME_WORDS)]


def header_words(block, entries):
    """The 16 header words of a record that holds frames with these entries."""
    if not 1 <= len(entries) <= RECORD_FRAMES:
        raise ValueError("a record holds 1 to 48 frames")
    words = [(block & 0xFFFFFFFF) << 32 | len(entries) << 16 | CAPTURE_MARK]
    padded = list(entries) + [0] * (RECORD_FRAMES - len(entries))
    for group in range(RECORD_FRAMES // 4):
        word = 0
        for entry in padded[4 * group:4 * group + 4]:
            word = word << 16 | entry
        words.append(word)
    return words + [0] * (HEADER_WORDS - len(words))


def capture_records(tx_frames):
    """Records for transmit frames in capture order, 688 words each.

    A record closes after 48 frames or before a frame of another block. Payload
    slots after the last frame of a short record are not written and are None.
    """
    records = []
    block, entries, payload = None, [], []

    def close():
        if entries:
            tail = [None] * (FRAME_WORDS * (RECORD_FRAMES - len(entries)))
            records.append(header_words(block, entries) + payload + tail)

    for tx_words in tx_frames:
        frame = frame_block(tx_words)
        if entries and (frame != block or len(entries) == RECORD_FRAMES):
            close()
            entries, payload = [], []
        block = frame
        entries.append(frame_entry(tx_words))
        payload += frame_payload(tx_words)
    close()
    return records


def parse_record(words):
    """Block, frame count, entries and per-frame payloads of a record's words."""
    head = words[0]
    if head & 0xFFFF != CAPTURE_MARK:
        raise ValueError(f"record mark {head & 0xFFFF:#06x}")
    count = head >> 16 & 0xFF
    if not 1 <= count <= RECORD_FRAMES:
        raise ValueError(f"record frame count {count}")
    entries = [words[1 + n // 4] >> (48 - 16 * (n % 4)) & 0xFFFF for n in range(count)]
    payloads = [words[HEADER_WORDS + FRAME_WORDS * n:HEADER_WORDS + FRAME_WORDS * (n + 1)]
                for n in range(count)]
    return head >> 32, count, entries, payloads


def record_line(record):
    """Readback line index of a record's first word, lines being 16 words."""
    return RECORD_LINES * (record % BUFFER_RECORDS)

