#!/usr/bin/env python3
"""Register map source: writes the SystemVerilog package, the C++ header and the
register tables of the interface description from the one table below."""

import argparse
import pathlib
import sys

# global registers, control domain
GLOBAL = [
    # name, offset, access, reset, domain, fields / description
    ("ID", 0x000, "RO", 0x5DA00001, "control", "device identifier"),
    ("VERSION", 0x004, "RO", 0x00020000, "control", "image version, major in 31:16, minor in 15:0"),
    ("SCRATCH", 0x008, "RW", 0x00000000, "control", "free for the host"),
    ("STATUS", 0x00C, "RO", 0x00000000, "control",
     "0 engine PLL locked, 1 Ethernet PLL locked, 2 synthesizer locked, 3 channel A synchronized, "
     "4 channel B synchronized, 5 slip seen (sticky copy of SLIP)"),
    ("RESET_CTRL", 0x010, "RW", 0x00000000, "control",
     "1 holds a domain in reset until cleared: 0 capture A, 1 capture B, 2 engine; a write with bit 3 or 8 set "
     "ends with a bus error and changes nothing (those resets are in RESET_PULSE)"),
    ("RESYNC", 0x014, "WO", 0x00000000, "control",
     "writing 1 to bit 0 arms alignment on both channels and sends the SYNC request to the synthesizer"),
    ("SLIP", 0x018, "RW1C", 0x00000000, "control",
     "0 time-base slip between the channels seen (sticky, write 1 to clear); 15:8 last observed difference in words"),
    ("LED", 0x01C, "RW", 0x00000000, "control", "3:0 status LEDs, 1 lights"),
    ("EPOCH", 0x020, "RO", 0x00000000, "control", "15:0 current transport epoch"),
    ("RESET_PULSE", 0x024, "WO", 0x00000000, "control",
     "writing 1 to bit 3 resets the Ethernet receive and transmit domains for 64 control cycles (1.28 µs, "
     "ends by itself); writing 1 to bit 8 resets the register transport; other bits are ignored and RESET_CTRL "
     "is left as it is. A write that sets bit 3 or 8 is the last word that the transport issues from its "
     "request: the later words are not carried out, the request gets no response, and the next request gets an "
     "epoch error (status 2) carrying the new epoch"),
    ("SPI_CTRL", 0x100, "RW", 0x00000000, "control",
     "1:0 target (0 ADC A, 1 ADC B, 2 synthesizer), 13:8 transfer length in bits (1 to 32), 15:14 reserved; "
     "writing SPI_TX starts the transfer"),
    ("SPI_TX", 0x104, "WO", 0x00000000, "control", "data shifted out MSB first, left aligned to the length"),
    ("SPI_RX", 0x108, "RO", 0x00000000, "control", "data shifted in, right aligned"),
    ("SPI_STATUS", 0x10C, "RO", 0x00000000, "control", "0 busy"),
    ("MDIO_CTRL", 0x200, "RW", 0x00000000, "control",
     "4:0 register, 9:5 PHY address, 10 read (1) or write (0); writing MDIO_DATA or setting bit 31 starts"),
    ("MDIO_DATA", 0x204, "RW", 0x00000000, "control", "15:0 write data or read result, 31 busy (RO)"),
    ("FLASH_CTRL", 0x300, "RW", 0x00000000, "control",
     "7:0 opcode, 17:8 bytes sent from FLASH_BUFFER (0 to 512), 27:18 bytes received into it, "
     "28 send the 24-bit FLASH_DATA address after the opcode, 30:29 no effect, read back as written, "
     "31 writing 1 starts the command (reads 0)"),
    ("FLASH_DATA", 0x304, "RW", 0x00000000, "control", "23:0 flash address"),
    ("FLASH_STATUS", 0x308, "RO", 0x00000000, "control", "0 busy, 1 the last start was refused"),
    ("ETH_MAC_HI", 0x400, "RW", 0x00000200, "control", "15:0 MAC address bits 47:32"),
    ("ETH_MAC_LO", 0x404, "RW", 0x5DA00001, "control", "MAC address bits 31:0"),
    ("ETH_IP", 0x408, "RW", 0xC000020A, "control", "IPv4 address (192.0.2.10)"),
    ("ETH_RX_GOOD", 0x420, "RO", 0x00000000, "control", "frames accepted"),
    ("ETH_DROP_CRC", 0x424, "RO", 0x00000000, "control", "frames dropped for FCS, RX_ER, length or preamble"),
    ("ETH_DROP_HEADER", 0x428, "RO", 0x00000000, "control", "frames dropped for a malformed header or checksum"),
    ("ETH_DROP_ADDRESS", 0x42C, "RO", 0x00000000, "control", "frames for another MAC, IP address or UDP port"),
    ("ETH_DROP_PROTOCOL", 0x430, "RO", 0x00000000, "control", "frames of another EtherType, protocol or operation"),
    ("ETH_DROP_BUSY", 0x434, "RO", 0x00000000, "control", "frames dropped because their buffer was full"),
    ("ETH_TX_FRAMES", 0x438, "RO", 0x00000000, "control", "frames sent"),
]

# per-channel registers, offsets from the channel base
CHANNEL = [
    ("CAP_CTRL", 0x000, "RW", 0x00000001, "capture",
     "0 records enabled, 1 automatic resync after clock-stop recovery"),
    ("ALIGN_STATUS", 0x004, "RO", 0x00000000, "capture",
     "0 alignment armed, 1 synchronized, 6:4 word offset p, 8 clock stopped since last read"),
    ("RECORD_BLOCKS", 0x008, "RW", 0x00000C00, "capture",
     "11:0 record length in 8-sample blocks, 16 to 3072 (values outside are limited)"),
    ("RECORD_INTERVAL", 0x00C, "RW", 0x00001388, "capture",
     "23:0 record interval in blocks, the free-running period and the trigger holdoff; values below the "
     "image holdoff are raised to it"),
    ("TIMEBASE_LO", 0x010, "RO", 0x00000000, "capture",
     "time base, bits 31:0, the time of the first sample of a word, a multiple of 8 (reading latches "
     "TIMEBASE_HI)"),
    ("TIMEBASE_HI", 0x014, "RO", 0x00000000, "capture", "time base, bits 47:32, as latched"),
    ("RECORDS_STARTED", 0x018, "RO", 0x00000000, "capture", "records started since capture reset"),
    ("SKIP_NO_BUFFER", 0x01C, "RO", 0x00000000, "capture",
     "record starts skipped for want of a buffer, saturating at 0xFFFFFFFF"),
    ("RECORDS_INVALID", 0x020, "RO", 0x00000000, "capture", "records handed back invalid or aborted"),
    ("TRIGGER_CTRL", 0x024, "RW", 0x00000000, "capture",
     "1:0 record starts (0 free-running, 1 leader, 2 follower, 3 taken as 0), 2 event trigger enabled, "
     "3 falling slope (0 rising), 15:8 trigger level, s8 sample"),
    ("TRIGGER_FIRE", 0x028, "WO", 0x00000000, "capture", "writing 1 to bit 0 fires a software trigger (leader only)"),
    ("TRIGGER_TIME_LO", 0x02C, "RO", 0x00000000, "capture",
     "time of the last accepted trigger, on a follower the last accepted received time, bits 31:0 (reading "
     "latches TRIGGER_TIME_HI)"),
    ("TRIGGER_TIME_HI", 0x030, "RO", 0x00000000, "capture", "time of the last accepted trigger, bits 47:32, as latched"),
    ("SKIP_HOLDOFF", 0x034, "RO", 0x00000000, "capture", "free-running starts, words with a trigger sample, software triggers and received trigger times "
     "inside the holdoff, saturating at 0xFFFFFFFF"),
    ("DISCARD_LATE", 0x038, "RO", 0x00000000, "capture",
     "received trigger times too late for their start to be announced in time (T < W - 128), saturating at "
     "0xFFFFFFFF"),
    ("DISCARD_EARLY", 0x03C, "RO", 0x00000000, "capture",
     "received trigger times more than one record interval ahead, saturating at 0xFFFFFFFF"),
    ("DISCARD_UNSYNC", 0x040, "RO", 0x00000000, "capture",
     "received trigger times discarded because the channel was unsynchronized or its records disabled, "
     "saturating at 0xFFFFFFFF"),
    ("TRIGGER_NOT_SENT", 0x044, "RO", 0x00000000, "capture",
     "accepted triggers not sent because the other channel was in reset or still taking the previous time, "
     "saturating at 0xFFFFFFFF"),
    ("TRIGGER_IGNORED", 0x048, "RO", 0x00000000, "capture",
     "received trigger times ignored because the channel was not a follower, and own triggers dropped because "
     "the channel left leader mode before their decision, saturating at 0xFFFFFFFF"),

    ("UI_PERIOD", 0x100, "RW", 0x00040000, "engine", "23:0 nominal UI T, u8.16 samples"),
    ("KP", 0x104, "RW", 0x000001EE, "engine", "16:0 proportional gain, value / 2^17"),
    ("KI", 0x108, "RW", 0x0F0002D1, "engine",
     "16:0 integral gain mantissa, 27:24 exponent; gain = mantissa / 2^(17 + exponent)"),
    ("NU_LIMIT", 0x10C, "RW", 0x00000800, "engine", "15:0 limit of the period correction, value / 2^16 samples"),
    ("EDGE", 0x110, "RW", 0x00000400, "engine", "7:0 edge threshold s8, 14:8 hysteresis u7"),
    ("SETTLE", 0x114, "RW", 0x00000040, "engine", "15:0 UIs at the record start that feed neither eye"),
    ("DECISION_PHASE", 0x118, "RW", 0x00000020, "engine", "5:0 decision instant in 1/64 UI"),
    ("FFE_PRE", 0x11C, "RW", 0x00000000, "engine", "15:0 pre-cursor tap, s4.12"),
    ("FFE_MAIN", 0x120, "RW", 0x00001000, "engine", "15:0 main tap, s4.12"),
    ("FFE_POST", 0x124, "RW", 0x00000000, "engine", "15:0 post-cursor tap, s4.12"),
    ("DFE1", 0x128, "RW", 0x00000000, "engine", "15:0 first DFE tap, s11.5"),
    ("DFE2", 0x12C, "RW", 0x00000000, "engine", "15:0 second DFE tap, s11.5"),
    ("SLICER", 0x130, "RW", 0x00000000, "engine", "15:0 slicer threshold, s11.5"),
    ("AMPLITUDE", 0x134, "RW", 0x0006F000, "engine",
     "15:0 amplitude window lower edge s11.5, 19:16 log2 of the bin height"),
    ("EYE_RECORDS", 0x138, "RW", 0x00000300, "engine",
     "10:0 records per sweep N, 1 to 896 (the written word is limited to this range as a whole, bits 31:11 "
     "included)"),
    ("TS_SELECT", 0x13C, "RW", 0x00000000, "engine",
     "0 store the crossings of the next record (self-clearing when the record is taken)"),
    ("COMMIT", 0x140, "RW", 0x00000000, "engine",
     "writing 1 to bit 0 makes the staged settings the pending generation; reads 0 pending, 31:16 current generation"),
    ("ENGINE_CTRL", 0x144, "RW", 0x00000001, "engine",
     "0 engine enabled, 1 snapshot of the next record (self-clearing when the record is taken, and a "
     "write of 0 withdraws a request that no record has taken)"),
    ("MASK_CTRL", 0x148, "RW", 0x00000000, "engine", "0 mask enable, an engine setting like UI_PERIOD"),
    ("ENGINE_STATUS", 0x180, "RO", 0x00000100, "engine",
     "1:0 store state (0 free, 1 filling, 2 full, 3 snapshot), 2 sweep due, 3 generation pending, "
     "4 record in progress, 5 raw eye saturated, 6 equalized eye saturated, 7 timestamp overflow, "
     "8 mask unit present"),
    ("RECORDS_PROCESSED", 0x184, "RO", 0x00000000, "engine", "records processed by the engine"),
    ("RECORDS_UNBINNED", 0x188, "RO", 0x00000000, "engine", "records processed during a closing sweep"),
    ("SWEEP_WAITS", 0x18C, "RO", 0x00000000, "engine", "sweeps that fell due while the store was held"),
    ("SWEEPS_DONE", 0x190, "RO", 0x00000000, "engine", "sweeps completed"),
    ("RECORDS_SKIPPED", 0x194, "RO", 0x00000000, "engine", "invalid or aborted records not processed"),
    ("STORE_RELEASE", 0x1A0, "WO", 0x00000000, "engine", "writing 1 to bit 0 frees the readout store"),
    ("TS_STATUS", 0x1A4, "RO", 0x00000000, "engine",
     "12:0 stored crossings, 13 overflow, 14 complete; TS_RECORD holds the record number"),
    ("TS_RECORD", 0x1A8, "RO", 0x00000000, "engine", "record number of the stored timestamps"),
    ("MASK_CLOSE", 0x1AC, "WO", 0x00000000, "engine", "writing 1 to bit 0 closes the mask exposure at a later take"),
    ("MASK_RELEASE", 0x1B0, "WO", 0x00000000, "engine",
     "writing 1 to bit 0 frees the frozen mask counts, header and failing-UI store"),
    ("MASK_STATUS", 0x1B4, "RO", 0x0000000C, "engine",
     "0 an exposure is frozen, 1 a close is due, 2 the open exposure still stores failing UIs, "
     "3 a count bank is being cleared"),
    ("MASK_CLOSE_WAITS", 0x1B8, "RO", 0x00000000, "engine", "closes that found the other bank frozen or being cleared"),
    ("RECLOG_COUNT", 0x200, "RO", 0x00000000, "engine", "4:0 entries in the record log"),
    ("RECLOG_POP", 0x204, "WO", 0x00000000, "engine", "writing 1 removes the oldest entry"),
    ("RECLOG_DROPPED", 0x208, "RO", 0x00000000, "engine", "entries lost because the log was full"),
]

# a note after the reset value in the tables
RESET_NOTES = {"MASK_STATUS": "0x00000004 once the clear is done"}

CHANNEL_BASE = {"A": 0x00010000, "B": 0x00020000}
STORE_BASE = {"A": 0x00100000, "B": 0x00200000}
TIMESTAMP_OFFSET = 0x00010000   # from the store base
RECLOG_DATA_OFFSET = 0x240       # 16 words, head entry
CHUNK_OFFSET = 0x800             # 32 chunks x 4 words
MASK_OFFSET = 0x400              # 64 words, staging mask
MASK_HEADER_OFFSET = 0x500       # 16 words
MASK_COUNTS_OFFSET = 0xC00       # 256 words
MASK_STORE_OFFSET = 0x1000       # 1,024 words
FLASH_BUFFER = 0x1000            # 128 words
MASK_REGIONS = [("MASK_OFFSET", MASK_OFFSET), ("MASK_HEADER_OFFSET", MASK_HEADER_OFFSET),
                ("MASK_COUNTS_OFFSET", MASK_COUNTS_OFFSET), ("MASK_STORE_OFFSET", MASK_STORE_OFFSET)]

REGIONS = [
    ("FLASH_BUFFER", "0x0000_1000", "128 words", "control",
     "flash page buffer; byte k is bits 31-8(k mod 4) to 24-8(k mod 4) of word k/4"),
    ("RECLOG_DATA", "channel base + 0x240", "16 words", "engine", "oldest record log entry, see Record log entry"),
    ("CHUNK", "channel base + 0x800", "32 x 4 words", "engine", "sweep chunk headers, see Sweep chunk header"),
    ("MASK", "channel base + 0x400", "64 words", "engine",
     "staging mask, word q: 6:0 upper limit, 14:8 lower limit, 22:16 and 30:24 inner interval, see Mask test"),
    ("MASK_HEADER", "channel base + 0x500", "16 words", "engine", "header of the frozen mask exposure, see Mask test"),
    ("MASK_COUNTS", "channel base + 0xC00", "256 words", "engine",
     "frozen hit counts, word 4q + r for region r (0 upper, 1 lower, 2 inner)"),
    ("MASK_STORE", "channel base + 0x1000", "1,024 words", "engine", "frozen bank of the failing-UI store, two words an entry"),
    ("STORE", "0x0010_0000 (A), 0x0020_0000 (B)", "16,384 words", "engine",
     "readout store, bits 18:0 of each word"),
    ("TIMESTAMPS", "0x0011_0000 (A), 0x0021_0000 (B)", "2 x 7,168 words", "engine",
     "timestamp entries, two words each, see Timestamp entry"),
]


def sv_package():
    out = ["// generated by scripts/regmap.py, do not edit",
           "// every unit imports the whole map and uses a part of it",
           "/* verilator lint_off UNUSEDPARAM */", "package sda_regs_pkg;", ""]
    out.append("  localparam logic [31:0] CHANNEL_A_BASE = 32'h%08X;" % CHANNEL_BASE["A"])
    out.append("  localparam logic [31:0] CHANNEL_B_BASE = 32'h%08X;" % CHANNEL_BASE["B"])
    out.append("  localparam logic [31:0] STORE_A_BASE = 32'h%08X;" % STORE_BASE["A"])
    out.append("  localparam logic [31:0] STORE_B_BASE = 32'h%08X;" % STORE_BASE["B"])
    out.append("  localparam logic [31:0] TIMESTAMP_OFFSET = 32'h%08X;" % TIMESTAMP_OFFSET)
    out.append("  localparam logic [31:0] RECLOG_DATA_OFFSET = 32'h%08X;" % RECLOG_DATA_OFFSET)
    out.append("  localparam logic [31:0] CHUNK_OFFSET = 32'h%08X;" % CHUNK_OFFSET)
    for name, value in MASK_REGIONS:
        out.append("  localparam logic [31:0] %s = 32'h%08X;" % (name, value))
    out.append("  localparam logic [31:0] REG_FLASH_BUFFER = 32'h%08X;" % FLASH_BUFFER)
    out.append("")
    for name, off, acc, rst, dom, _ in GLOBAL:
        out.append("  localparam logic [31:0] REG_%s = 32'h%08X;" % (name, off))
        out.append("  localparam logic [31:0] RESET_%s = 32'h%08X;" % (name, rst))
    out.append("")
    for name, off, acc, rst, dom, _ in CHANNEL:
        out.append("  localparam logic [31:0] CH_%s = 32'h%08X;" % (name, off))
        out.append("  localparam logic [31:0] RESET_%s = 32'h%08X;" % (name, rst))
    out += ["", "endpackage", "/* verilator lint_on UNUSEDPARAM */", ""]
    return "\n".join(out)


def c_header():
    out = ["// generated by scripts/regmap.py, do not edit", "#pragma once", "#include <cstdint>", "",
           "namespace sda_regs {", ""]
    out.append("constexpr uint32_t CHANNEL_A_BASE = 0x%08Xu;" % CHANNEL_BASE["A"])
    out.append("constexpr uint32_t CHANNEL_B_BASE = 0x%08Xu;" % CHANNEL_BASE["B"])
    out.append("constexpr uint32_t STORE_A_BASE = 0x%08Xu;" % STORE_BASE["A"])
    out.append("constexpr uint32_t STORE_B_BASE = 0x%08Xu;" % STORE_BASE["B"])
    out.append("constexpr uint32_t TIMESTAMP_OFFSET = 0x%08Xu;" % TIMESTAMP_OFFSET)
    out.append("constexpr uint32_t RECLOG_DATA_OFFSET = 0x%08Xu;" % RECLOG_DATA_OFFSET)
    out.append("constexpr uint32_t CHUNK_OFFSET = 0x%08Xu;" % CHUNK_OFFSET)
    for name, value in MASK_REGIONS:
        out.append("constexpr uint32_t %s = 0x%08Xu;" % (name, value))
    out.append("constexpr uint32_t REG_FLASH_BUFFER = 0x%08Xu;" % FLASH_BUFFER)
    out.append("")
    for name, off, acc, rst, dom, _ in GLOBAL:
        out.append("constexpr uint32_t REG_%s = 0x%08Xu, RESET_%s = 0x%08Xu;" % (name, off, name, rst))
    out.append("")
    for name, off, acc, rst, dom, _ in CHANNEL:
        out.append("constexpr uint32_t CH_%s = 0x%08Xu, RESET_%s = 0x%08Xu;" % (name, off, name, rst))
    out += ["", "}  // namespace sda_regs", ""]
    return "\n".join(out)


def rst_table(rows, offset_title):
    header = (offset_title, "Name", "Access", "Reset", "Domain", "Fields")
    body = [("0x%03X" % off, name, acc, reset_text(name, rst), dom, desc) for name, off, acc, rst, dom, desc in rows]
    return list_table(header, body)


def reset_text(name, value):
    text = "0x%08X" % value
    if name in RESET_NOTES:
        text += " (%s)" % RESET_NOTES[name]
    return text


def list_table(header, body):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        out.append("   * - " + row[0])
        for cell in row[1:]:
            out.append("     - " + cell)
    return "\n".join(out)


def rst_document():
    out = [".. generated by scripts/regmap.py, do not edit", "", "Register map", "============", "",
           "Addresses are byte addresses of 32-bit words on the register bus. Global registers are at",
           "0x0000_0000, channel A registers at 0x0001_0000 and channel B registers at 0x0002_0000.",
           "RO registers ignore writes, WO registers read 0, RW1C bits clear when written with 1.",
           "Bits outside the fields of a register read 0 and ignore writes. A field whose values are limited",
           "reads back the limited value.",
           "An access to a register whose domain is in reset, or to an unmapped address, ends with a bus error.",
           "", "Global registers", "----------------", "", rst_table(GLOBAL, "Address"), "",
           "Channel registers", "-----------------", "", rst_table(CHANNEL, "Offset"), "",
           "Memory regions", "--------------", "",
           list_table(("Region", "Address", "Size", "Domain", "Contents"), REGIONS), ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if a generated file differs")
    args = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parent.parent
    targets = {
        root / "rtl/pkg/sda_regs_pkg.sv": sv_package(),
        root / "model/include/sda_regs.h": c_header(),
        root / "doc/interface/registers.rst": rst_document(),
    }
    stale = []
    for path, text in targets.items():
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path.relative_to(root)))
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    if stale:
        print("regmap: stale generated files: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
