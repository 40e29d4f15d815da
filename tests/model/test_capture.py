"""Capture records"""

import random

from bivalve_model import capture, links


def frame(generator, block, beam, slot):
    z = [tuple(generator.randint(-128, 127) for _ in range(4)) for _ in range(28)]
    return links.tx_frame_words(block, beam, slot, generator.randint(0, 255), z), z


def test_record_size_and_depth():
    print("check: 688-word records, 48,770 of them in 256 MB, 0.874 s of two beams")
    assert capture.RECORD_WORDS == 688
    assert capture.RECORD_LINES == 43
    assert capture.BUFFER_RECORDS == 48770
    assert capture.BUFFER_RECORDS * capture.RECORD_LINES <= 2**21
    frames_per_second = 96 / 35.84e-6
    depth = capture.BUFFER_RECORDS * capture.RECORD_FRAMES / frames_per_second
    print(f"  {depth:.3f} s")
    assert depth >= 0.87


def test_frame_fields_against_frame_bits():
    print("check: entry and payload words taken from the frame bits of the transmit layout")
    generator = random.Random(11)
    for trial in range(10):
        block = generator.randint(0, 2**32 - 1)
        beam, slot = trial % 4, generator.randint(0, 47)
        words, z = frame(generator, block, beam, slot)
        decoded = links.tx_frame_decode(words)
        assert capture.frame_block(words) == block
        entry = capture.frame_entry(words)
        assert entry >> 14 == beam and entry >> 8 & 0x3F == slot
        assert entry & 0xFF == decoded["flags"]
        payload = capture.frame_payload(words)
        for k in range(28):
            half = payload[k // 2] >> (32 if k % 2 == 0 else 0) & 0xFFFFFFFF
            assert tuple((half >> shift & 0xFF) - (256 if half >> shift & 0x80 else 0)
                         for shift in (24, 16, 8, 0)) == z[k]


def test_records_close_at_48_frames_and_block_change():
    print("check: two beams fill two records per block, a short block and a lone frame close early")
    generator = random.Random(12)
    frames = []
    for block in (7, 8):
        for slot in range(48):
            for beam in (1, 2):
                frames.append(frame(generator, block, beam, slot)[0])
    frames += [frame(generator, 9, 1, slot)[0] for slot in range(5)]
    frames.append(frame(generator, 10, 2, 0)[0])
    records = capture.capture_records(frames)
    assert [len(record) for record in records] == [688] * 6
    counts = [capture.parse_record(record)[1] for record in records]
    assert counts == [48, 48, 48, 48, 5, 1]
    assert [capture.parse_record(record)[0] for record in records] == [7, 7, 8, 8, 9, 10]

    # entries and payload in frame order, the unused tail unwritten
    taken = 0
    for record in records:
        block, count, entries, payloads = capture.parse_record(record)
        for n in range(count):
            assert entries[n] == capture.frame_entry(frames[taken])
            assert payloads[n] == capture.frame_payload(frames[taken])
            taken += 1
        assert all(word is None for word in record[16 + 14 * count:])
        assert all(word == 0 for word in record[13:16])
    assert taken == len(frames)


def test_header_layout():
    print("check: header word 0 and the packing of four entries per word")
    entries = [0x1000 + n for n in range(6)]
    words = capture.header_words(0x89ABCDEF, entries)
    assert words[0] == 0x89ABCDEF_00065A3C
    assert words[1] == 0x1000_1001_1002_1003
    assert words[2] == 0x1004_1005_0000_0000
    assert words[3:] == [0] * 13


def test_parse_refuses_bad_header():
    print("check: a record without the mark or with a frame count of 0 or 49 is refused, as it must be")
    for head in (0x0000_0001_0001_0000, 0x0000_0001_0000_5A3C, 0x0000_0001_0031_5A3C):
        try:
            capture.parse_record([head] + [0] * 687)
        except ValueError:
            continue
        raise AssertionError(f"header {head:#x} accepted")


def test_record_lines():
    print("check: record r starts at readback line 43 r, modulo the buffer")
    assert capture.record_line(0) == 0
    assert capture.record_line(2) == 86
    assert capture.record_line(capture.BUFFER_RECORDS + 1) == 43
