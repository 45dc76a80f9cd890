#!/usr/bin/env python3
"""Assemble and check the RSP configuration flash image (factory, boot record, boot count, update, jump table)."""

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

from image_config import ONES, ZEROS, Failure, image_bel

# Layout of the 16 MiB flash (assumed part size)
FLASH_SIZE = 0x100_0000
FACTORY_BASE = 0x00_0000
FACTORY_END = 0x40_0000
RECORD_BASE = 0x40_0000
RECORD_END = 0x40_1000
EPOCH_BASE = 0x40_1000
TALLY_BASE = 0x40_2000
TALLY_BYTES = 512
RECORD_SECTOR_END = 0x41_0000
UPDATE_BASE = 0x80_0000
UPDATE_END = 0xC0_0000
JUMP_SECTOR = 0xFF_0000
JUMP_RECORD = FLASH_SIZE - 256
GOLDEN_ADDRESS = FACTORY_BASE

SLOT_PAD = 256
SECTOR = 0x1_0000
PREAMBLE = bytes([0xFF, 0xFF, 0xBD, 0xB3])
IDCODE = 0x41113043                 # LFE5U-85F
MULTIBOOT = 1 << 20                 # control register 0, set by ecppack --bootaddr
REGIONS = (("factory image", FACTORY_BASE, FACTORY_END),
           ("boot record sector", RECORD_BASE, RECORD_SECTOR_END),
           ("update slot", UPDATE_BASE, UPDATE_END),
           ("jump-table sector", JUMP_SECTOR, FLASH_SIZE))
RECORD_MAGIC = b"RSPB"
FLAG_VALID, FLAG_PENDING, FLAG_CONFIRMED, FLAG_FAILED = 0x01, 0x02, 0x04, 0x08


def jump_record(address):
    """Dual-boot jump to the golden image, laid out as Project Trellis writes it."""
    record = bytearray(b"\xff" * 16)
    record += PREAMBLE
    record += b"\xff" * 4
    record += bytes([0x22, 0, 0, 0, 0, 0, 0, 0])      # control register 0, cleared
    record += bytes([0x7E, 0, 0, 0, 0x03])             # jump, plain read opcode
    record += address.to_bytes(3, "big")
    record += b"\xff" * 18
    return bytes(record + b"\xff" * (256 - len(record)))


def boot_record(valid, pending=False, confirmed=False):
    flags = 0xFF
    if valid:
        flags &= ~FLAG_VALID
    if pending:
        flags &= ~FLAG_PENDING
    if confirmed:
        flags &= ~FLAG_CONFIRMED
    return RECORD_MAGIC + bytes([flags & 0xFF])


def layout_errors():
    errors = []
    ordered = sorted(REGIONS, key=lambda region: region[1])
    for name, start, end in ordered:
        if start % SECTOR or end % SECTOR or not 0 <= start < end <= FLASH_SIZE:
            errors.append(f"layout: {name} 0x{start:06x} to 0x{end:06x} is not whole 64 KiB sectors of the flash")
    for (name, _, end), (following, start, _) in zip(ordered, ordered[1:]):
        if end > start:
            errors.append(f"layout: {name} overlaps the {following}")
    return errors


# Device and multiboot flag from the first commands after the preamble:
# dummy bytes, an optional SPI mode, reset CRC, verify ID, control register 0.
def control_register(bitstream):
    start = bitstream.find(PREAMBLE)
    if start < 0:
        raise RuntimeError("no preamble")
    position = start + len(PREAMBLE)
    idcode = None
    lengths = {0xFF: 1, 0x79: 4, 0x3B: 4, 0xE2: 8}
    while position < min(len(bitstream), start + 64):
        opcode = bitstream[position]
        if opcode == 0x22:
            if idcode is None:
                raise RuntimeError("control register 0 comes before the device ID")
            return idcode, int.from_bytes(bitstream[position + 4:position + 8], "big")
        if opcode not in lengths:
            raise RuntimeError(f"command 0x{opcode:02x} before control register 0")
        if opcode == 0xE2:
            idcode = int.from_bytes(bitstream[position + 4:position + 8], "big")
        position += lengths[opcode]
    raise RuntimeError("no control register 0 within 64 bytes of the preamble")


# Unpacked configuration of a bitstream. ecpunpack refuses a bitstream whose
# CRC does not match, so a slot that unpacks has every CRC it carries right.
def unpacked(bitstream, cache):
    digest = hashlib.sha256(bitstream).hexdigest()
    cached = cache / f"{digest}.config" if cache is not None else None
    if cached is not None and cached.is_file():
        return cached.read_text()
    if shutil.which("ecpunpack") is None:
        raise RuntimeError("ecpunpack not found")
    with tempfile.TemporaryDirectory() as scratch:
        bit = Path(scratch) / "slot.bit"
        config = Path(scratch) / "slot.config"
        bit.write_bytes(bitstream)
        result = subprocess.run(["ecpunpack", str(bit), str(config)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not config.is_file():
            raise RuntimeError(f"ecpunpack failed: {result.stderr.strip()[-200:]}")
        text = config.read_text()
    if cached is not None:
        cache.mkdir(parents=True, exist_ok=True)
        cached.write_text(text)
    return text


def tile_words(text, tile):
    """Words of one tile of an unpacked configuration, tile given as R..C.. or by type."""
    name = rf"{tile}:\S+" if tile.startswith("R") else rf"\S+:{tile}"
    match = re.search(rf"^\.tile {name}\n((?:(?!\.tile).*\n)*)", text, re.MULTILINE)
    if match is None:
        return None
    return dict(re.findall(r"^word: (\S+) ([01]+)$", match.group(1), re.MULTILINE))


def boot_address(text):
    words = tile_words(text, "EFB1_PICB1")
    if words is None:
        raise RuntimeError("no EFB1_PICB1 tile in the unpacked bitstream")
    return int(words["BOOTADDR"], 2) << 16 if "BOOTADDR" in words else 0


def slot_contents(image, base, end):
    """Bitstream bytes of one slot without the leading pad and trailing erase."""
    data = image[base:end].rstrip(b"\xff")
    return data


# build
def build(args):
    factory = args.factory.read_bytes()
    update = args.update.read_bytes() if args.update else b""
    image = bytearray(b"\xff" * FLASH_SIZE)

    for name, data, base, end in (("factory", factory, FACTORY_BASE, FACTORY_END),
                                  ("update", update, UPDATE_BASE, UPDATE_END)):
        if not data:
            continue
        if PREAMBLE not in data[:4096]:
            print(f"error: {name} bitstream has no preamble")
            return 1
        if base + SLOT_PAD + len(data) > end:
            print(f"error: {name} bitstream of {len(data)} bytes does not fit its slot")
            return 1
        image[base + SLOT_PAD:base + SLOT_PAD + len(data)] = data

    if args.update_valid:
        record = boot_record(valid=True)
        image[RECORD_BASE:RECORD_BASE + len(record)] = record

    image[JUMP_RECORD:] = jump_record(GOLDEN_ADDRESS)

    # an image that fails its own check is not written, and an old one goes
    errors = check_image(bytes(image), args.cache, None, (factory, update or None))
    for message in errors:
        print(f"error: {message}")
    if errors:
        args.output.unlink(missing_ok=True)
        return 1
    args.output.write_bytes(bytes(image))
    print(f"flash image: {args.output} ({FLASH_SIZE} bytes)")
    return 0


# check
def all_erased(image, start, end):
    return image[start:end].count(0xFF) == end - start


def check_slot(image, name, base, end, expected_boot, cache, errors, optional, packed=None, lut=None,
               size=None):
    data = slot_contents(image, base, end)
    if not data:
        if not optional:
            errors.append(f"{name} slot is empty")
        return "empty"
    if not all_erased(image, base, base + SLOT_PAD):
        errors.append(f"{name} slot does not start with {SLOT_PAD} bytes of 0xFF")
    if PREAMBLE not in data[:SLOT_PAD + 4096]:
        errors.append(f"{name} slot has no bitstream preamble")
        return "bad"
    try:
        idcode, control = control_register(data[SLOT_PAD:])
        config = unpacked(data[SLOT_PAD:], cache)
        found = boot_address(config)
    except RuntimeError as problem:
        errors.append(f"{name} bitstream: {problem}")
        return "bad"
    if idcode != IDCODE:
        errors.append(f"{name} bitstream is for device 0x{idcode:08x}, not the LFE5U-85F (0x{IDCODE:08x})")
    if not control & MULTIBOOT:
        errors.append(f"{name} bitstream has control register 0 0x{control:08x} without the multiboot flag "
                      f"that ecppack --bootaddr sets")
    if found != expected_boot:
        errors.append(f"{name} BOOTADDR is 0x{found:06x}, must be 0x{expected_boot:06x}")
    if packed is not None and data[SLOT_PAD:] != packed.rstrip(b"\xff"):
        errors.append(f"{name} slot does not hold the packed bitstream byte for byte")
    if size is not None and len(data) - SLOT_PAD != size:
        errors.append(f"{name} bitstream is {len(data) - SLOT_PAD} bytes, must be {size}")
    summary = (f"{len(data) - SLOT_PAD} bytes from 0x{base + SLOT_PAD:06x} to 0x{base + len(data):06x}, "
               f"device 0x{idcode:08x}, control 0x{control:08x}, BOOTADDR 0x{found:06x}")

    # image_lut tells the controller which image it runs in. Trellis stores
    # LUT bits inverted, so ecpunpack leaves out an INIT word of all ones.
    if lut is not None:
        tile, word, expected = lut
        words = tile_words(config, tile)
        if words is None:
            errors.append(f"{name} bitstream has no tile {tile} for image_lut")
            return summary
        value = words.get(word, ONES)
        if value != expected:
            errors.append(f"{name} image_lut ({tile} {word}) is {value}, must be {expected}")
        summary += f", image_lut {tile} {word} {value}"
    return summary


def check_record(image, errors):
    sector = image[RECORD_BASE:RECORD_END]
    if all_erased(image, RECORD_BASE, RECORD_END):
        return "erased (no update)"
    if sector[:4] != RECORD_MAGIC:
        errors.append("boot record sector holds data without the record magic")
        return "bad"
    flags = sector[4]
    if flags | 0x0F != 0xFF:
        errors.append(f"boot record flags 0x{flags:02x} use undefined bits")
    if not all_erased(image, RECORD_BASE + 5, RECORD_END):
        errors.append("boot record sector holds data after the record")
    states = [name for bit, name in ((FLAG_VALID, "valid"), (FLAG_PENDING, "pending"),
                                     (FLAG_CONFIRMED, "confirmed"), (FLAG_FAILED, "failed"))
              if not flags & bit]
    return "record: " + (", ".join(states) if states else "no flags")


# Programmed bits run from the top bit of the first byte, with no gap.
def tally_bits(image, base, name, errors):
    bits = "".join(f"{byte:08b}" for byte in image[base:base + TALLY_BYTES])
    count = bits.find("1") if "1" in bits else len(bits)
    if "0" in bits[count:]:
        errors.append(f"{name} area at 0x{base:06x} is not a run of programmed bits")
    return count


def check_count(image, errors):
    epoch = tally_bits(image, EPOCH_BASE, "epoch", errors)
    tally = tally_bits(image, TALLY_BASE, "tally", errors)
    if not (all_erased(image, EPOCH_BASE + TALLY_BYTES, TALLY_BASE)
            and all_erased(image, TALLY_BASE + TALLY_BYTES, RECORD_SECTOR_END)):
        errors.append("boot record sector holds data outside the record and the boot count")
    return f"{epoch * TALLY_BYTES * 8 + tally} (epoch {epoch}, tally {tally})"


def rtl_ranges(path, errors):
    text = path.read_text()
    values = {}
    for name in ("RECORD_BASE", "EPOCH_BASE", "TALLY_BASE", "PROTECT_LOW_END", "JUMP_SECTOR"):
        match = re.search(rf"parameter logic \[23:0\] {name}\s*=\s*24'h([0-9A-Fa-f_]+)", text)
        if match is None:
            errors.append(f"{path}: parameter {name} not found")
            continue
        values[name] = int(match.group(1).replace("_", ""), 16)
    if len(values) == 5:
        for name, layout in (("RECORD_BASE", RECORD_BASE), ("EPOCH_BASE", EPOCH_BASE),
                             ("TALLY_BASE", TALLY_BASE)):
            if values[name] != layout:
                errors.append(f"{path}: {name} 0x{values[name]:06x}, layout 0x{layout:06x}")
        if values["PROTECT_LOW_END"] < max(FACTORY_END, RECORD_SECTOR_END):
            errors.append(f"{path}: the protected low range does not cover the factory image "
                          "and the boot record sector")
        if values["PROTECT_LOW_END"] > UPDATE_BASE:
            errors.append(f"{path}: the protected low range reaches into the update slot")
        if values["JUMP_SECTOR"] > JUMP_SECTOR:
            errors.append(f"{path}: the jump-table sector is not protected")
        if values["JUMP_SECTOR"] < UPDATE_END:
            errors.append(f"{path}: the protected high range reaches into the update slot")


def image_lut(routed, expected):
    if routed is None:
        return None
    try:
        tile, word = image_bel(routed)
    except (Failure, KeyError, ValueError) as problem:
        raise RuntimeError(f"image_lut: {problem}")
    return tile, word, expected


def check_image(image, cache, rtl, packed=(None, None), routed=(None, None), factory_bytes=None):
    errors = layout_errors()
    if len(image) != FLASH_SIZE:
        return errors + [f"image is {len(image)} bytes, the flash is {FLASH_SIZE}"]

    factory = check_slot(image, "factory", FACTORY_BASE, FACTORY_END, UPDATE_BASE, cache,
                         errors, optional=False, packed=packed[0], lut=image_lut(routed[0], ONES),
                         size=factory_bytes)
    update = check_slot(image, "update", UPDATE_BASE, UPDATE_END, GOLDEN_ADDRESS, cache,
                        errors, optional=packed[1] is None, packed=packed[1],
                        lut=image_lut(routed[1], ZEROS))
    record = check_record(image, errors)
    count = check_count(image, errors)

    if not all_erased(image, RECORD_SECTOR_END, UPDATE_BASE):
        errors.append("data between the boot record sector and the update slot")
    if not all_erased(image, UPDATE_END, JUMP_SECTOR):
        errors.append("data between the update slot and the jump-table sector")
    if not all_erased(image, JUMP_SECTOR, JUMP_RECORD):
        errors.append("data in the jump-table sector before the jump record")
    if image[JUMP_RECORD:] != jump_record(GOLDEN_ADDRESS):
        errors.append(f"jump record at 0x{JUMP_RECORD:06x} does not jump to 0x{GOLDEN_ADDRESS:06x}")

    for path in rtl or ():
        rtl_ranges(path, errors)

    print(f"factory: {factory}")
    print(f"update: {update}")
    print(f"boot record: {record}")
    print(f"boot count: {count}")
    return errors


def check(args):
    for path in (args.image, args.factory, args.update, args.factory_routed, args.update_routed):
        if path is not None and not path.is_file():
            print(f"error: not found: {path}")
            return 1
    for path in args.rtl or ():
        if not path.is_file():
            print(f"error: RTL not found: {path}")
            return 1
    packed = tuple(path.read_bytes() if path else None for path in (args.factory, args.update))
    errors = check_image(args.image.read_bytes(), args.cache, args.rtl, packed,
                         (args.factory_routed, args.update_routed), args.factory_bytes)
    for message in errors:
        print(f"error: {message}")
    print(f"flash image check: {len(errors)} errors")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    maker = commands.add_parser("build", help="assemble a flash image")
    maker.add_argument("--factory", type=Path, required=True,
                       help="factory bitstream, packed with --bootaddr 0x800000")
    maker.add_argument("--update", type=Path, help="update bitstream, packed with --bootaddr 0")
    maker.add_argument("--update-valid", action="store_true",
                       help="write a boot record that marks the update valid")
    maker.add_argument("--output", type=Path, required=True)
    maker.add_argument("--cache", type=Path, help="folder for unpacked bitstreams")

    checker = commands.add_parser("check", help="unpack and check a flash image")
    checker.add_argument("image", type=Path)
    checker.add_argument("--rtl", type=Path, action="append",
                         help="flash_ctrl.sv whose protected ranges must match, once per release")
    checker.add_argument("--cache", type=Path, help="folder for unpacked bitstreams")
    checker.add_argument("--factory", type=Path, help="factory bitstream the image must hold")
    checker.add_argument("--update", type=Path, help="update bitstream the image must hold")
    checker.add_argument("--factory-routed", type=Path,
                         help="routed JSON of the factory image, whose image_lut must be all ones")
    checker.add_argument("--update-routed", type=Path,
                         help="routed JSON of the update image, whose image_lut must be all zeros")
    checker.add_argument("--factory-bytes", type=int,
                         help="length of the factory bitstream without its trailing 0xFF bytes")

    args = parser.parse_args()
    try:
        return build(args) if args.command == "build" else check(args)
    except (OSError, RuntimeError) as problem:
        print(f"error: {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
