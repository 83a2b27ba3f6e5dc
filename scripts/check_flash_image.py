#!/usr/bin/env python3
"""Reads an assembled flash image back: the update and golden bitstreams at
their addresses, each parsed command by command with its IDCODE and CRCs, the
erased space around them, and the jump command to the golden image."""

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

FLASH_BYTES = 0x1000000
UPDATE_ADDRESS = 0x000000
GOLDEN_ADDRESS = 0x800000
JUMP_ADDRESS = 0xFFFF00
PREAMBLE = bytes([0xFF, 0xFF, 0xBD, 0xB3])
# the preamble must lie within this many bytes of a slot's start
SEARCH_BYTES = 1024

# LFE5U-85F in the Trellis database: 13,294 frames of 1,136 bits
IDCODE = 0x41113043
FRAMES = 13294
FRAME_BYTES = 142

NOT_DUMMY = re.compile(rb"[^\xff]")

SPI_MODES = {0x49: "fast-read", 0x51: "dual-spi", 0x59: "qspi"}
MCLK_SETTINGS = {0x00: "2.4", 0x01: "4.8", 0x20: "9.7", 0x30: "19.4", 0x38: "38.8", 0x3B: "62.0"}


def crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x8005) if crc & 0x8000 else (crc << 1)
        table.append(crc & 0xFFFF)
    return table


CRC_TABLE = crc_table()


class ParseError(Exception):
    pass


class Reader:
    """Bytes of one slot in order, with the CRC-16 (0x8005) of the bytes since its last reset."""

    def __init__(self, data, position, end, end_name):
        self.data = data
        self.position = position
        self.end = end
        self.end_name = end_name
        self.crc = 0

    def take(self, count, counted=True):
        if self.position + count > self.end:
            raise ParseError(f"the bitstream runs past 0x{self.end - 1:06X} into {self.end_name}")
        chunk = self.data[self.position:self.position + count]
        self.position += count
        if counted:
            crc = self.crc
            for byte in chunk:
                crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
            self.crc = crc
        return chunk

    def word(self):
        return int.from_bytes(self.take(4), "big")

    def check_crc(self, what, errors):
        computed = self.crc
        at = self.position
        stored = int.from_bytes(self.take(2), "big")
        if computed != stored:
            errors.append(f"CRC error after {what} at 0x{at:06X}: computed 0x{computed:04X}, stored 0x{stored:04X}")
        self.crc = 0


def skip_compressed(reader, symbols):
    # prefix code of a compressed frame: 0 a zero byte, 100xxx a byte with bit xxx set,
    # 101xxx dictionary entry xxx, 11 and eight bits a literal byte; the frame ends on a byte
    window = reader.data[reader.position:min(reader.end, reader.position + symbols * 10 // 8 + 1)]
    bits = format(int.from_bytes(window, "big"), f"0{len(window) * 8}b") if window else ""
    bit = 0
    for _ in range(symbols):
        if bit >= len(bits):
            break
        if bits[bit] == "0":
            bit += 1
        elif bit + 1 < len(bits) and bits[bit + 1] == "0":
            bit += 6
        else:
            bit += 10
    if bit > len(bits):
        raise ParseError(f"a compressed frame at 0x{reader.position:06X} runs past the slot")
    reader.take((bit + 7) // 8)


def parse_frames(reader, command, facts, errors):
    if "idcode" not in facts:
        raise ParseError(f"frames at 0x{reader.position - 1:06X} before any VERIFY_ID")
    if command == 0xB8 and "dictionary" not in facts:
        raise ParseError(f"compressed frames at 0x{reader.position - 1:06X} before the dictionary")
    if "frames" in facts:
        raise ParseError(f"a second frame command at 0x{reader.position - 1:06X}")
    settings, high, low = reader.take(3)
    count = (high << 8) | low
    check = bool(settings & 0x80)
    each = check and not settings & 0x40
    dummy = settings & 0x0F
    if count != FRAMES:
        errors.append(f"{count} frames, the LFE5U-85F has {FRAMES}")
    symbols = FRAME_BYTES + (7 - (FRAME_BYTES - 1) % 8) if command == 0xB8 else FRAME_BYTES
    facts["frame_at"] = []
    for frame in range(count):
        facts["frame_at"].append(reader.position)
        if command == 0xB8:
            skip_compressed(reader, symbols)
        else:
            reader.take(symbols)
        if each or (check and frame == count - 1):
            reader.check_crc(f"frame {frame}", errors)
            facts["crcs"] += 1
        reader.take(dummy)
    facts["frames"] = count
    facts["compressed"] = command == 0xB8
    if not check:
        errors.append("the frames carry no CRC")


def parse_slot(data, start, end, end_name):
    """Returns the facts of the bitstream at start, its end and the errors found."""
    facts = {"crcs": 0}
    errors = []
    position = start
    if data[position:position + 2] == b"\xff\x00":
        terminator = data.find(b"\xff", position + 2, start + SEARCH_BYTES)
        if terminator < 0:
            raise ParseError(f"the comment at 0x{start:06X} does not end within {SEARCH_BYTES} bytes")
        facts["comment"] = data[position + 2:terminator].replace(b"\x00", b" ").decode("ascii", "replace").strip()
        position = terminator + 1
    found = data.find(PREAMBLE, position, start + SEARCH_BYTES)
    if found < 0 or data[position:found].strip(b"\xff"):
        raise ParseError(f"no preamble within {SEARCH_BYTES} bytes of 0x{start:06X}")
    facts["preamble"] = found

    reader = Reader(data, found + len(PREAMBLE), end, end_name)
    while True:
        at = reader.position
        command = reader.take(1, counted=False)[0]
        if command == 0xFF:
            # dummy bytes count in no CRC
            following = NOT_DUMMY.search(data, reader.position, reader.end)
            reader.position = following.start() if following else reader.end
            continue
        reader.crc = ((reader.crc << 8) & 0xFFFF) ^ CRC_TABLE[(reader.crc >> 8) ^ command]
        if command == 0x79:
            mode = reader.take(3)[0]
            if mode not in SPI_MODES:
                raise ParseError(f"SPI mode 0x{mode:02X} at 0x{at:06X} is unknown")
            facts["spi_mode"] = SPI_MODES[mode]
        elif command == 0x3B:
            reader.take(3)
            reader.crc = 0
        elif command == 0xE2:
            reader.take(3)
            facts["idcode"] = reader.word()
            if facts["idcode"] != IDCODE:
                errors.append(f"IDCODE 0x{facts['idcode']:08X} at 0x{at:06X}, the LFE5U-85F is 0x{IDCODE:08X}")
        elif command == 0x22:
            reader.take(3)
            facts["control0"] = reader.word()
        elif command == 0x46:
            reader.take(3)
        elif command == 0x02:
            flags = reader.take(3)[0]
            facts["dictionary"] = reader.take(8)
            if flags & 0x80:
                reader.check_crc("the dictionary", errors)
                facts["crcs"] += 1
        elif command in (0x82, 0xB8):
            parse_frames(reader, command, facts, errors)
        elif command == 0xC2:
            flags = reader.take(3)[0]
            facts["usercode"] = reader.word()
            if flags & 0x80:
                reader.check_crc("USERCODE", errors)
                facts["crcs"] += 1
        elif command == 0xCE:
            reader.take(3)
        elif command == 0xF6:
            reader.take(3)
            reader.word()
        elif command == 0xB2:
            _, high, low = reader.take(3)
            reader.take(9 * ((high << 8) | low))
            reader.check_crc(f"block RAM data at 0x{at:06X}", errors)
            facts["crcs"] += 1
            facts["ram_blocks"] = facts.get("ram_blocks", 0) + 1
        elif command == 0x5E:
            reader.take(3)
            break
        else:
            raise ParseError(f"unknown command 0x{command:02X} at 0x{at:06X}")
    if "frames" not in facts:
        errors.append("no configuration frames before ISC_PROGRAM_DONE")
    return facts, reader.position, errors


def parse_jump(data):
    record = data[JUMP_ADDRESS:]
    found = record.find(PREAMBLE, 0, 64)
    if found < 0 or record[:found].strip(b"\xff"):
        raise ParseError(f"no preamble within 64 bytes of 0x{JUMP_ADDRESS:06X}")
    position = found + len(PREAMBLE)
    target = None
    while position < len(record):
        command = record[position]
        if command == 0xFF:
            position += 1
        elif command == 0x22:
            position += 8
        elif command == 0x7E:
            if len(record) < position + 8:
                raise ParseError("the jump command is cut off by the end of the flash")
            opcode = record[position + 4]
            target = int.from_bytes(record[position + 5:position + 8], "big")
            position += 8
            break
        else:
            raise ParseError(f"unknown command 0x{command:02X} at 0x{JUMP_ADDRESS + position:06X}")
    if target is None:
        raise ParseError(f"no jump command in the last {len(record)} bytes")
    if record[position:].strip(b"\xff"):
        raise ParseError(f"bytes other than 0xFF after the jump command at 0x{JUMP_ADDRESS + position:06X}")
    return opcode, target


def first_used(data, start, end):
    rest = data[start:end]
    return None if not rest.strip(b"\xff") else start + len(rest) - len(rest.lstrip(b"\xff"))


def first_difference(left, right):
    for index, (a, b) in enumerate(zip(left, right)):
        if a != b:
            return index
    return min(len(left), len(right))


def unpack(data, start, end, name, errors):
    # ecpunpack parses the slot once more with Trellis' own reader, CRCs included
    slot = bytes(data[start:end])
    if not slot.startswith(b"\xff\x00"):
        slot = b"\xff\x00\xff" + slot
    with tempfile.TemporaryDirectory() as folder:
        bitstream = pathlib.Path(folder) / f"{name}.bit"
        bitstream.write_bytes(slot)
        try:
            result = subprocess.run(["ecpunpack", str(bitstream), str(pathlib.Path(folder) / f"{name}.config")],
                                    capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            errors.append(f"{name}: ecpunpack did not run: {error}")
            return
    if result.returncode != 0:
        lines = (result.stderr + result.stdout).strip().splitlines()
        errors.append(f"{name}: ecpunpack exits with {result.returncode}: {lines[-1] if lines else ''}")
    else:
        print(f"  {name}: ecpunpack reads it back")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("image", type=pathlib.Path)
    parser.add_argument("--update", type=pathlib.Path, help="bitstream that the update slot must hold")
    parser.add_argument("--golden", type=pathlib.Path, help="bitstream that the golden slot must hold")
    parser.add_argument("--no-unpack", action="store_true", help="leave out the ecpunpack cross-check")
    args = parser.parse_args()

    try:
        data = args.image.read_bytes()
        expected = {name: (path.read_bytes(), path) for name, path in (("update", args.update), ("golden", args.golden))
                    if path}
    except OSError as error:
        print(f"check_flash_image: FAIL: cannot read {error.filename}: {error.strerror}")
        return 1
    print(f"check_flash_image: {args.image}")
    if len(data) != FLASH_BYTES:
        print(f"  the image is {len(data):,} bytes, the flash {FLASH_BYTES:,}")
        print("check_flash_image: FAIL")
        return 1

    errors = []
    slots = [("update", UPDATE_ADDRESS, GOLDEN_ADDRESS, "the golden region"),
             ("golden", GOLDEN_ADDRESS, JUMP_ADDRESS, "the jump command")]
    print(f"  {'slot':<8}{'start':>10}{'end':>10}{'bytes':>12}  {'IDCODE':<12}{'frames':>8}{'CRCs':>7}  form")
    for name, start, end, end_name in slots:
        try:
            facts, stop, slot_errors = parse_slot(data, start, end, end_name)
        except ParseError as error:
            errors.append(f"{name}: {error}")
            continue
        errors += [f"{name}: {line}" for line in slot_errors]
        control = facts.get("control0", 0)
        form = ", ".join(filter(None, [
            "compressed" if facts.get("compressed") else "uncompressed",
            facts.get("spi_mode"),
            f"MCLK {MCLK_SETTINGS.get(control & 0x3F, f'setting 0x{control & 0x3F:02X}')} MHz",
            f"USERCODE 0x{facts['usercode']:08X}" if "usercode" in facts else None,
            facts.get("comment")]))
        print(f"  {name:<8}{start:>#10x}{stop:>#10x}{stop - start:>12,}  0x{facts.get('idcode', 0):08X}  "
              f"{facts.get('frames', 0):>8}{facts['crcs']:>7}  {form}")

        # the rest of the slot erased, and the slot equal to its bitstream
        used = first_used(data, stop, end)
        if used is not None:
            errors.append(f"{name}: bytes other than 0xFF at 0x{used:06X}, after the bitstream and before 0x{end:06X}")
        if name in expected:
            wanted, source = expected[name]
            if start + len(wanted) > end:
                errors.append(f"{name}: {source} ({len(wanted):,} bytes) does not fit below 0x{end:06X}")
            elif data[start:start + len(wanted)] != wanted:
                at = start + first_difference(data[start:start + len(wanted)], wanted)
                errors.append(f"{name}: the slot differs from {source} at 0x{at:06X}")
        if not args.no_unpack:
            unpack(data, start, stop, name, errors)

    try:
        opcode, target = parse_jump(data)
        print(f"  jump at 0x{JUMP_ADDRESS:06X}: read opcode 0x{opcode:02X}, address 0x{target:06X}")
        if target != GOLDEN_ADDRESS:
            errors.append(f"jump: the jump command points at 0x{target:06X}, the golden image is at "
                          f"0x{GOLDEN_ADDRESS:06X}")
        if opcode != 0x03:
            errors.append(f"jump: read opcode 0x{opcode:02X}, the boot reads with 0x03")
    except ParseError as error:
        errors.append(f"jump: {error}")

    for line in errors[:20]:
        print(f"  {line}")
    if len(errors) > 20:
        print(f"  and {len(errors) - 20} more")
    print(f"check_flash_image: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
