#!/usr/bin/env python3
"""Configuration flash image of the board

    python3 flow/flash_image.py --golden GOLDEN.bit --primary PRIMARY.bit --out FLASH.bin
                                [--mac 02:42:56:00:00:01 --ip 192.168.10.2 | --blank-identity]
                                [--unconfirmed]
    python3 flow/flash_image.py --check-boot IMAGE.bit ADDRESS

Lays out the golden image, the primary image, the board identity and the first
boot record entry at the offsets of the flash layout, then reads every region
back from the written file and checks it. Each bitstream must be packed for the
LFE5U-85F with multi-boot enabled and must name the other image as its next boot
address. The board answers on the MAC and IPv4 address of its identity sector,
or on the control port's build parameters when the sector is left blank.
"""

import argparse
import pathlib
import shutil
import struct
import subprocess
import sys
import tempfile
import zlib

FLASH_SIZE = 16 << 20
GOLDEN_BASE = 0x000000
PRIMARY_BASE = 0x400000
REGION_SIZE = 4 << 20
IDENTITY_BASE = 0xFFD000
RECORD_BASE = 0xFFE000
RECORD_SIZE = 8 << 10
SECTOR = 4 << 10

# The control port's MAC_ADDRESS and IP_ADDRESS, on which a board with a blank identity answers
DEFAULT_MAC = "02:42:56:00:00:01"
DEFAULT_IP = "192.168.10.2"

IDCODE_85F = 0x41113043
PREAMBLE = b"\xff\xff\xbd\xb3"
CMD_RESET_CRC = 0x3B
CMD_VERIFY_ID = 0xE2
CMD_PROG_CNTRL0 = 0x22
CNTRL0_MULTIBOOT = 0x0010_0000


class Failure(Exception):
    pass


def step(text):
    print(f"flash_image: {text}", flush=True)


def read_header(data, name):
    """Return (IDCODE, control register 0) from the command stream after the preamble"""
    if data[:2] != b"\xff\x00":
        raise Failure(f"{name}: no comment block at the start")
    start = data.find(PREAMBLE, 0, 4096)
    if start < 0:
        raise Failure(f"{name}: no preamble in the first 4 KB")
    position = start + len(PREAMBLE)
    idcode = control = None
    while position < min(len(data), start + 256) and (idcode is None or control is None):
        command = data[position]
        if command == 0xFF:
            position += 1
        elif command == CMD_RESET_CRC:
            position += 4
        elif command == CMD_VERIFY_ID:
            idcode = struct.unpack(">I", data[position + 4:position + 8])[0]
            position += 8
        elif command == CMD_PROG_CNTRL0:
            control = struct.unpack(">I", data[position + 4:position + 8])[0]
            position += 8
        else:
            break
    if idcode is None or control is None:
        raise Failure(f"{name}: IDCODE or control register 0 missing from the header")
    return idcode, control


def boot_address(path):
    """Next boot address that ecppack set, read from the unpacked configuration"""
    if shutil.which("ecpunpack") is None:
        raise Failure("ecpunpack is not on PATH")
    with tempfile.TemporaryDirectory() as scratch:
        config = pathlib.Path(scratch) / "image.config"
        result = subprocess.run(["ecpunpack", str(path), str(config)], capture_output=True, text=True)
        if result.returncode != 0 or not config.is_file():
            raise Failure(f"{path}: ecpunpack failed: {result.stderr.strip()[-200:]}")
        words = [line.split() for line in config.read_text().splitlines() if line.startswith("word: BOOTADDR")]
    if len(words) > 1:
        raise Failure(f"{path}: {len(words)} BOOTADDR words")
    # The word holds address bits 23:16, most significant bit first, and is absent when zero.
    return int(words[0][2], 2) << 16 if words else 0


def check_bitstream(path, expected_boot):
    data = pathlib.Path(path).read_bytes()
    if len(data) > REGION_SIZE:
        raise Failure(f"{path}: {len(data)} bytes do not fit a 4 MB region")
    idcode, control = read_header(data, path)
    if idcode != IDCODE_85F:
        raise Failure(f"{path}: IDCODE 0x{idcode:08X}, expected 0x{IDCODE_85F:08X} (LFE5U-85F)")
    if not control & CNTRL0_MULTIBOOT:
        raise Failure(f"{path}: multi-boot not enabled (control register 0 is 0x{control:08X})")
    address = boot_address(path)
    if address != expected_boot:
        raise Failure(f"{path}: next boot address 0x{address:06X}, expected 0x{expected_boot:06X}")
    step(f"{path}: {len(data)} bytes, IDCODE 0x{idcode:08X}, multi-boot on, next boot 0x{address:06X}")
    return data


def identity_block(mac, ip):
    body = bytes(mac) + bytes(ip) + bytes(2)
    return body + struct.pack(">I", zlib.crc32(body))


def record_entry(epoch, flags, length, image_crc, number):
    body = struct.pack(">IIIII", epoch, flags, length, image_crc, number) + bytes(8)
    return body + struct.pack(">I", zlib.crc32(body))


def parse_mac(text):
    parts = text.split(":")
    try:
        octets = [int(p, 16) for p in parts]
    except ValueError:
        raise Failure(f"bad MAC address {text}")
    if len(parts) != 6 or any(len(p) != 2 or not 0 <= o <= 255 for p, o in zip(parts, octets)):
        raise Failure(f"bad MAC address {text}")
    # The board drops frames to a group address, so it could never be reached on one.
    if octets[0] & 1:
        raise Failure(f"MAC address {text} is a group address")
    return octets


def parse_ip(text):
    try:
        parts = [int(p) for p in text.split(".")]
    except ValueError:
        raise Failure(f"bad IPv4 address {text}")
    if len(parts) != 4 or any(not 0 <= p <= 255 for p in parts):
        raise Failure(f"bad IPv4 address {text}")
    return parts


def expect(flash, base, content, size, name):
    """Check one region: its content followed by erased bytes to its end"""
    if flash[base:base + len(content)] != content:
        raise Failure(f"{name} at 0x{base:06X} does not read back")
    tail = flash[base + len(content):base + size]
    if tail.count(0xFF) != len(tail):
        raise Failure(f"{name} region at 0x{base:06X} is not erased after its content")
    step(f"checked {name} at 0x{base:06X}, {len(content)} bytes of 0x{size:X}")


def build(args):
    golden = check_bitstream(args.golden, PRIMARY_BASE)
    primary = check_bitstream(args.primary, GOLDEN_BASE)
    if args.blank_identity and (args.mac or args.ip):
        raise Failure("--blank-identity takes no --mac or --ip")
    mac = args.mac or DEFAULT_MAC
    ip = args.ip or DEFAULT_IP
    identity = b"" if args.blank_identity else identity_block(parse_mac(mac), parse_ip(ip))
    flags = 0 if args.unconfirmed else 1
    entry = record_entry(0, flags, 0 if args.unconfirmed else len(primary),
                         0 if args.unconfirmed else zlib.crc32(primary), 0)

    # Lay out the regions on an erased flash
    flash = bytearray(b"\xff" * FLASH_SIZE)
    flash[GOLDEN_BASE:GOLDEN_BASE + len(golden)] = golden
    flash[PRIMARY_BASE:PRIMARY_BASE + len(primary)] = primary
    flash[IDENTITY_BASE:IDENTITY_BASE + len(identity)] = identity
    flash[RECORD_BASE:RECORD_BASE + len(entry)] = entry
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_bytes(flash)
    step(f"wrote {out}, {len(flash)} bytes")

    # Read the file back and check each offset
    flash = out.read_bytes()
    if len(flash) != FLASH_SIZE:
        raise Failure(f"{out} is {len(flash)} bytes, expected {FLASH_SIZE}")
    expect(flash, GOLDEN_BASE, golden, REGION_SIZE, "golden image")
    expect(flash, PRIMARY_BASE, primary, REGION_SIZE, "primary image")
    expect(flash, PRIMARY_BASE + REGION_SIZE, b"", IDENTITY_BASE - PRIMARY_BASE - REGION_SIZE, "unused space")
    expect(flash, IDENTITY_BASE, identity, SECTOR, "board identity")
    expect(flash, RECORD_BASE, entry, RECORD_SIZE, "boot record")
    if identity and zlib.crc32(flash[IDENTITY_BASE:IDENTITY_BASE + 12]) != \
            struct.unpack(">I", flash[IDENTITY_BASE + 12:IDENTITY_BASE + 16])[0]:
        raise Failure("board identity CRC-32 does not match")
    if identity:
        step(f"board identity: MAC {mac}, IPv4 {ip}")
    else:
        step("board identity left blank, so the board uses its build parameters")
    epoch, flags, length, image_crc, number = struct.unpack(">IIIII", flash[RECORD_BASE:RECORD_BASE + 20])
    if zlib.crc32(flash[RECORD_BASE:RECORD_BASE + 28]) != struct.unpack(">I", flash[RECORD_BASE + 28:RECORD_BASE + 32])[0]:
        raise Failure("boot record entry CRC-32 does not match")
    if flags & 1 and zlib.crc32(flash[PRIMARY_BASE:PRIMARY_BASE + length]) != image_crc:
        raise Failure("boot record CRC-32 of the primary image does not match the region")
    step(f"boot record entry: epoch {epoch}, flags {flags}, length {length}, CRC-32 0x{image_crc:08X}")
    for base, name, expected_boot in ((GOLDEN_BASE, "golden", PRIMARY_BASE), (PRIMARY_BASE, "primary", GOLDEN_BASE)):
        idcode, control = read_header(flash[base:base + REGION_SIZE], f"{name} region")
        if idcode != IDCODE_85F or not control & CNTRL0_MULTIBOOT:
            raise Failure(f"{name} region header does not read back")
    step("every offset checked")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--golden")
    parser.add_argument("--primary")
    parser.add_argument("--out")
    parser.add_argument("--mac", help=f"board MAC address ({DEFAULT_MAC})")
    parser.add_argument("--ip", help=f"board IPv4 address ({DEFAULT_IP})")
    parser.add_argument("--blank-identity", action="store_true",
                        help="leave the identity sector erased, so the board answers on its build parameters")
    parser.add_argument("--unconfirmed", action="store_true",
                        help="leave the primary image unconfirmed, so the golden image does not start it")
    parser.add_argument("--check-boot", nargs=2, metavar=("IMAGE", "ADDRESS"))
    args = parser.parse_args()
    try:
        if args.check_boot:
            check_bitstream(args.check_boot[0], int(args.check_boot[1], 0))
        elif args.golden and args.primary and args.out:
            build(args)
        else:
            parser.error("give --check-boot, or --golden, --primary and --out")
    except (Failure, OSError) as error:
        print(f"flash_image: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
