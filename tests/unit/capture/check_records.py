#!/usr/bin/env python3
"""Compare capture records read back in the testbench with the model's records of the same frames."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from bivalve_model.capture import capture_records  # noqa: E402
from bivalve_model.links import tx_frame_words  # noqa: E402


def signed8(value):
    return value - 256 if value & 0x80 else value


def first_bit_order(flags):
    # the lane's flags port carries frame bit 64 in its bit 0
    return int(f"{flags:08b}"[::-1], 2)


def check_file(path):
    lines = Path(path).read_text().split("\n")
    records = [line.split() for line in lines if line.strip()]
    if not records:
        print(f"check_records: {path} holds no records")
        return 0, 1
    bad = 0
    frames = 0
    for fields in records:
        values = [int(field) for field in fields]
        count = values[0]
        tx_frames = []
        for n in range(count):
            lane, block, slot, flags = values[1 + 32 * n:5 + 32 * n]
            data = values[5 + 32 * n:33 + 32 * n]
            z = [tuple(signed8((word >> shift) & 0xFF) for shift in (24, 16, 8, 0)) for word in data]
            tx_frames.append(tx_frame_words(block, lane, slot, first_bit_order(flags), z))
        readback = values[1 + 32 * count:]
        expected = capture_records(tx_frames)
        frames += count
        if len(expected) != 1 or expected[0][:len(readback)] != readback:
            bad += 1
            if bad <= 3:
                print(f"check_records: record of {count} frames from block {values[2]} differs from the model")
    print(f"check_records: {path}: {len(records) - bad} of {len(records)} records ({frames} frames) match the model")
    return len(records) - bad, bad


def main():
    total_bad = 0
    for path in sys.argv[1:]:
        if not Path(path).exists():
            print(f"check_records: {path} is missing")
            total_bad += 1
            continue
        _, bad = check_file(path)
        total_bad += bad
    return 1 if total_bad else 0


if __name__ == "__main__":
    sys.exit(main())
