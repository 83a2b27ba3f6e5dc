#!/usr/bin/env python3
"""Every report check run on spoiled reports of the stand-in top level."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PROBE = ROOT / "build/flow/pin_probe"
WORK = ROOT / "build/flow/selftest"
NETLIST = PROBE / "pin_probe.json"
ALLOW = ["--allow", "ref_sync=10", "--allow", "rx_sync=8"]

# places of the stand-in top level, whose counters take the place of the engine's units
PLACES = ["--place", "counter:clk_engine:from:engine_count:", "--place", "control:clk_control:from::led"]


def edit_json(path, change):
    data = json.loads(path.read_text())
    change(data)
    path.write_text(json.dumps(data))


def edit_text(path, old, new, count=1):
    text = path.read_text()
    if old not in text:
        raise RuntimeError(f"{path.name}: '{old}' not found")
    path.write_text(text.replace(old, new, count))


def lpf_copy(run, old, new):
    path = run / "clocks.lpf"
    shutil.copy(ROOT / "constraints/clocks.lpf", path)
    edit_text(path, old, new)
    return path


def pins_copy(run, old, new):
    path = run / "pins.lpf"
    shutil.copy(ROOT / "constraints/pins.lpf", path)
    edit_text(path, old, new)
    return path


def timing(run, *extra):
    return ["scripts/check_timing.py", "--run", str(run), *extra]


def crossings(run, *extra):
    return ["scripts/check_crossings.py", "--run", str(run), "--netlist", str(NETLIST), "--top", "pin_probe",
            *extra]


def pins(run, lpf):
    return ["scripts/check_pins.py", "--netlist", str(NETLIST), "--top", "pin_probe", "--lpf", str(lpf)]


def utilization(run):
    return ["scripts/check_utilization.py", "--report", str(run / "report.json")]


def hard_paths(run, *extra):
    return ["scripts/hard_paths.py", "--run", str(run), "--netlist", str(NETLIST), "--top", "pin_probe",
            *(extra or PLACES)]


def stop_run(run, stage):
    # what flow/pnr.sh leaves of a run that it stopped at its time limit
    (run / "report.json").unlink()
    (run / "nextpnr.rc").write_text("124\n")
    (run / "stage").write_text(stage + "\n")
    return run


def io_cells(run, *extra):
    return ["scripts/check_io_cells.py", *extra]


def regions(run, *extra):
    return ["scripts/check_regions.py", "--netlist", str(NETLIST), "--log", str(run / "regions.log"), *extra]


def flow_copy(run, name, *edits):
    path = run / name
    shutil.copy(ROOT / "flow" / name, path)
    for old, new in edits:
        edit_text(path, old, new)
    return path


def grouped(run, *groups, cluster_rule=None):
    # the stand-in's cells by name into the floorplan's groups
    lines = "".join(f'    ("{prefix}", "{group}"),\n' for prefix, group in groups)
    edits = [("PREFIXES = [\n", "PREFIXES = [\n" + lines)]
    if cluster_rule:
        edits.append(("if user.port in CLUSTER_INPUTS:", cluster_rule))
    return ["--partition", str(flow_copy(run, "partition.py", *edits))]


# the cluster rule of run 36, which took the ports of nextpnr's former slice cell
OLD_CLUSTER_RULE = 'if net.driver.port in ("FCO", "FXA", "FXB", "OFX0", "OFX1"):'


def small_box(run, columns=1, rows=1):
    # capture A's box cut down to a few logic tiles from column 2, row 50
    box = f'"a_capture": ("capture_a", 2, 50, {1 + columns}, {49 + rows})'
    return ["--floorplan", str(flow_copy(run, "floorplan.py", ('"a_capture": ("capture_a", 0, 40, 30, 95)', box)))]


def packed_copy(run, change):
    path = run / "packed.json"
    shutil.copy(PROBE / "pack/packed.json", path)
    edit_json(path, lambda data: change(data["modules"]["top"]))
    return ["--packed", str(path)]


def fabric_before_gearing(top):
    # a lookup table between the pad of adc_a_data[3] and its IDDRX2F
    gearing = top["cells"]["adc_a_data[3]$tr_io$IOL"]
    pad_bit = gearing["connections"]["PADDI"][0]
    gearing["connections"]["PADDI"] = [999999]
    top["cells"]["spoiled_lut"] = {"type": "TRELLIS_COMB", "parameters": {}, "attributes": {},
                                   "port_directions": {"D": "input", "F": "output"},
                                   "connections": {"D": [pad_bit], "F": [999999]}}
    top["netnames"]["spoiled_net"] = {"hide_name": 0, "bits": [999999], "attributes": {}}


def slow_pad(path, port):
    # every route out of the pad takes 12 ns
    text, count = re.subn(r"(\(INTERCONNECT " + re.escape(port) + r"\\\$tr_io/O \S+) \([\d:]+\) \([\d:]+\)",
                          r"\1 (12000:12000:12000) (12000:12000:12000)", path.read_text())
    if not count:
        raise RuntimeError(f"{path.name}: no route out of {port}")
    path.write_text(text)


def other_divider(top):
    cells = top["cells"]
    cells["adc_a_data[3]$tr_io$IOL"]["connections"]["CLK"] = cells["adc_b_data[3]$tr_io$IOL"]["connections"]["CLK"]


def no_delay(port):
    # the packed form of a pin whose DELAYG is missing or at 0 taps
    def change(top):
        top["cells"][f"{port}$tr_io$IOL"]["parameters"]["DELAY.DEL_VALUE"] = "0" * 32
    return change


def set_achieved(data):
    data["fmax"]["$glbnet$clk_control"]["achieved"] = 49.0


def drop_clock(data):
    del data["fmax"]["$glbnet$cap_a_clk"]


def add_clock(data):
    data["fmax"]["stray_clock"] = {"achieved": 300.0, "constraint": 12.0}


def overfill(data):
    data["utilization"]["DP16KD"]["used"] = 209


def lose_pll(data):
    del data["utilization"]["EHXPLLL"]


CASES = [
    ("timing: clock below its constraint", "clk_control: 49.00 MHz",
     lambda run: (edit_json(run / "report.json", set_achieved), timing(run))[1]),
    ("timing: clock missing from the report", "cap_a: no timed path",
     lambda run: (edit_json(run / "report.json", drop_clock), timing(run))[1]),
    ("timing: clock outside the specification", "stray_clock is not a clock of the specification",
     lambda run: (edit_json(run / "report.json", add_clock), timing(run))[1]),
    ("timing: report without fmax section", "has no fmax section",
     lambda run: (edit_json(run / "report.json", lambda d: d.pop("fmax")), timing(run))[1]),
    ("timing: unparsed line in the final report", "unparsed line",
     lambda run: (edit_text(run / "nextpnr.log", "Info: Max frequency for clock",
                            "Info: Max frequency for clock 'x' garbled\nInfo: Max frequency for clock", -1),
                  timing(run))[1]),
    ("timing: hold violation", "hold violations",
     lambda run: (edit_text(run / "nextpnr.log", "Info: Program finished normally.",
                            "Info: 3 Hold/min time violations (showing 10 worst paths):\n"
                            "Info: Program finished normally."), timing(run))[1]),
    ("timing: nextpnr did not finish", "did not finish",
     lambda run: (edit_text(run / "nextpnr.log", "Info: Program finished normally.", ""), timing(run))[1]),
    ("timing: constraint differs from the specification", "was not applied",
     lambda run: timing(run, "--lpf", str(lpf_copy(run, '"clk_engine" 90 MHZ', '"clk_engine" 89 MHZ')))),
    ("timing: clock without constraint", "differ: cap_b",
     lambda run: timing(run, "--lpf", str(lpf_copy(run, '# cap_b\nFREQUENCY NET "cap_b_clk" 125 MHZ;\n', "")))),
    ("timing: constraint on a net that does not exist", "was not applied",
     lambda run: timing(run, "--lpf", str(lpf_copy(run, '"clk_control"', '"clk_contol"')))),
    ("timing: a seed stopped at the time limit", "stopped at the time limit, in refinement",
     lambda run: timing(PROBE / "seed1", "--run", str(stop_run(run, "refinement")))),
    ("timing: a seed without its report", "did not finish",
     lambda run: ((run / "report.json").unlink(), timing(run))[1]),
    ("utilization: more EBR than the device has", "EBR: 209 used",
     lambda run: (edit_json(run / "report.json", overfill), utilization(run))[1]),
    ("utilization: resource missing from the report", "PLL: EHXPLLL missing",
     lambda run: (edit_json(run / "report.json", lose_pll), utilization(run))[1]),
    ("crossings: synchronizer not in the list", "unlisted clk_eth_rx -> clk_eth_tx",
     lambda run: crossings(run, "--allow", "ref_sync=10")),
    ("crossings: delay over the bound", "over the 0.1 ns bound",
     lambda run: crossings(run, "--allow", "ref_sync=10", "--allow", "rx_sync=0.1")),
    ("crossings: unparsed SDF line", "unparsed line",
     lambda run: (edit_text(run / "sda_top.sdf", "(IOPATH CLK Q", "(IOPATH CLK"), crossings(run, *ALLOW))[1]),
    ("crossings: SDF missing", "sda_top.sdf",
     lambda run: ((run / "sda_top.sdf").unlink(), crossings(run, *ALLOW))[1]),
    ("crossings: list without a crossing table", "no crossing table",
     lambda run: ((run / "list.rst").write_text("Crossings\n=========\n"),
                  crossings(run, "--list", str(run / "list.rst")))[1]),
    ("hard paths: a place that matches no cell", "matches no cell",
     lambda run: hard_paths(run, "--place", "counter:clk_engine:from:engine_counter:")),
    ("hard paths: a place that misses its clock", "setup slack",
     lambda run: hard_paths(run, "--lpf", str(lpf_copy(run, '"clk_engine" 90 MHZ', '"clk_engine" 900 MHZ')),
                            *PLACES)),
    ("hard paths: unparsed SDF line", "unparsed line",
     lambda run: (edit_text(run / "sda_top.sdf", "(IOPATH CLK Q", "(IOPATH CLK"), hard_paths(run))[1]),
    ("hard paths: net export missing", "nets.json is missing",
     lambda run: ((run / "nets.json").unlink(), hard_paths(run))[1]),
    ("hard paths: placement out of the net export's order", "placement.csv row",
     lambda run: (edit_text(run / "placement.csv", ",TRELLIS_FF,", ",TRELLIS_COMB,"), hard_paths(run))[1]),
    ("pins: port without LOCATE", "led[2]: no LOCATE",
     lambda run: pins(run, pins_copy(run, 'LOCATE COMP "led[2]" SITE "AE26";\n', ""))),
    ("pins: IO_TYPE unknown to nextpnr", "LVDS25 is unknown",
     lambda run: pins(run, pins_copy(run, '"adc_a_data[3]" IO_TYPE=LVDS ', '"adc_a_data[3]" IO_TYPE=LVDS25 '))),
    ("pins: 3.3 V standard in a 2.5 V bank", "bank 1: mixed VCCIO",
     lambda run: pins(run, pins_copy(run, '"mdc" IO_TYPE=LVCMOS25', '"mdc" IO_TYPE=LVCMOS33'))),
    ("pins: LVDS on a complement pin", "complement pin P5",
     lambda run: pins(run, pins_copy(run, '"adc_a_data[3]" SITE "P4"', '"adc_a_data[3]" SITE "P5"'))),
    ("pins: constraint for a port that does not exist", "bogus: constrained but not a port",
     lambda run: pins(run, pins_copy(run, "# bank 4", 'LOCATE COMP "bogus" SITE "A3";\n# bank 4'))),
    ("io cells: fabric between an ADC pad and its IDDRX2F", "adc_a_data[3]: pad drives TRELLIS_COMB.D",
     lambda run: io_cells(run, *packed_copy(run, fabric_before_gearing))),
    ("io cells: IDDRX2F on the other channel's capture clock", "adc_a_data[3]: CLK does not come from a CLKDIVF",
     lambda run: io_cells(run, *packed_copy(run, other_divider))),
    ("io cells: ADC pair without its input delay", "adc_b_data[5]: input delay 0 taps, the table gives 11",
     lambda run: io_cells(run, *packed_copy(run, no_delay("adc_b_data[5]")))),
    ("io cells: RGMII receive pin without its input delay", "rgmii_rxd[2]: input delay 0 taps, the table gives 39",
     lambda run: io_cells(run, *packed_copy(run, no_delay("rgmii_rxd[2]")))),
    ("io cells: pad-to-register delay over its bound", "spi_miso.O: 12.",
     lambda run: (slow_pad(run / "sda_top.sdf", "spi_miso"), io_cells(run, "--run", str(run)))[1]),
    ("io cells: port missing from the table", "synth_lock: not in the I/O cell table",
     lambda run: (shutil.copy(ROOT / "doc/spec/io_timing.rst", run / "table.rst"),
                  edit_text(run / "table.rst", ", ``synth_lock``", " " * 16),
                  io_cells(run, "--run", str(run), "--table", str(run / "table.rst")))[2]),
    ("io cells: packed design missing", "packed.json",
     lambda run: io_cells(run, "--packed", str(run / "packed.json"))),
    ("regions: a LUT5 pair split between the two capture boxes",
     "split between capture_a and capture_b, no common tile",
     lambda run: regions(run, *grouped(run, ("capture_a.parity_TRELLIS_FF_Q_DI_LUT4_Z_D_PFUMX_Z_ALUT", "a_capture"),
                                       ("capture_a.parity_TRELLIS_FF_Q_DI_LUT4_Z_D_PFUMX_Z_BLUT", "b_capture"),
                                       cluster_rule=OLD_CLUSTER_RULE))),
    ("regions: more logic cells than a box has sites", "TRELLIS_COMB cells on 8 sites",
     lambda run: regions(run, *grouped(run, ("capture_a.", "a_capture")), *small_box(run))),
    ("regions: a carry chain longer than a box is wide", "needs 2 tiles in a row, the region has at most 1",
     lambda run: regions(run, *grouped(run, ("engine_count", "a_capture")), *small_box(run, rows=8))),
    ("regions: flip-flops by clock and reset for four tiles in a box of three",
     "the flip-flops need 4 tiles by clock, reset and enable",
     lambda run: regions(run, *grouped(run, ("led_", "a_capture"), ("tx_word_TRELLIS_FF_Q_9", "a_capture")),
                         *small_box(run, columns=3))),
    ("regions: netlist missing", "missing",
     lambda run: ["scripts/check_regions.py", "--netlist", str(run / "pin_probe.json"), "--log",
                  str(run / "regions.log")]),
]


# flash image of the stand-in top level: its bitstream packed for the update slot at 0 and,
# uncompressed, as the golden image at 0x800000
GOLDEN_ADDRESS = 0x800000
JUMP_ADDRESS = 0xFFFF00


def flash_check(image, *extra):
    return ["scripts/check_flash_image.py", str(image), "--no-unpack", *extra]


def spoiled_image(case, change):
    data = bytearray((PROBE / "flash/flash.bin").read_bytes())
    change(data)
    path = case / "flash.bin"
    path.write_bytes(data)
    return path


def flip_bit(offset):
    def change(data):
        data[offset] ^= 0x04
    return change


def flip_literal(start, end):
    """Flips a bit inside the first literal byte of a compressed frame in the middle of the
    slot at start, so the frame keeps its length and only its CRC can tell."""
    def change(data):
        sys.path.insert(0, str(ROOT / "scripts"))
        import check_flash_image
        facts, _, errors = check_flash_image.parse_slot(bytes(data), start, end, "the next slot")
        if errors or not facts.get("compressed"):
            raise RuntimeError(f"the good update does not parse as a compressed bitstream: {errors}")
        frames = facts["frame_at"]
        for position in frames[len(frames) // 2:]:
            bits = format(int.from_bytes(data[position:position + 200], "big"), "01600b")
            bit = 0
            for _ in range(check_flash_image.FRAME_BYTES):
                if bits[bit] == "0":
                    bit += 1
                elif bits[bit + 1] == "0":
                    bit += 6
                else:
                    flip = bit + 2 + 3
                    data[position + flip // 8] ^= 0x80 >> (flip % 8)
                    return
        raise RuntimeError("no literal byte in the compressed frames")
    return change


def replace_once(old, new, start=0, end=GOLDEN_ADDRESS):
    def change(data):
        at = data.find(old, start, end)
        if at < 0:
            raise RuntimeError(f"{old.hex()} not found")
        data[at:at + len(old)] = new
    return change


def overlapping_update(data):
    # the update, padded with dummy bytes, ends 16 bytes into the golden region
    update = (PROBE / "flash/update.bit").read_bytes()
    done = update.rindex(bytes([0x5E, 0, 0, 0]))
    tail = update[done:]
    data[:GOLDEN_ADDRESS + 16 + len(tail)] = update[:done] + b"\xff" * (GOLDEN_ADDRESS + 16 - done) + tail


def erase_first_page(data):
    data[:256] = b"\xff" * 256


FLASH_CASES = [
    ("flash image: a flipped bit in a golden frame", "golden: CRC error after frame",
     lambda case: flash_check(spoiled_image(case, flip_bit(GOLDEN_ADDRESS + 0x1000)))),
    ("flash image: a flipped bit in a compressed update frame", "update: CRC error after frame",
     lambda case: flash_check(spoiled_image(case, flip_literal(0, GOLDEN_ADDRESS)))),
    ("flash image: jump command to another address", "points at 0x810000",
     lambda case: flash_check(spoiled_image(case, replace_once(bytes([0x7E, 0, 0, 0, 3, 0x80]),
                                                                bytes([0x7E, 0, 0, 0, 3, 0x81]),
                                                                JUMP_ADDRESS, JUMP_ADDRESS + 256)))),
    ("flash image: update running into the golden region", "runs past 0x7FFFFF into the golden region",
     lambda case: flash_check(spoiled_image(case, overlapping_update))),
    ("flash image: update without its first page", "update: no preamble",
     lambda case: flash_check(spoiled_image(case, erase_first_page))),
    ("flash image: IDCODE of another device", "update: IDCODE 0x41112043",
     lambda case: flash_check(spoiled_image(case, replace_once(bytes([0xE2, 0, 0, 0, 0x41, 0x11, 0x30, 0x43]),
                                                                bytes([0xE2, 0, 0, 0, 0x41, 0x11, 0x20, 0x43]))))),
    ("flash image: unknown command", "update: unknown command 0x47",
     lambda case: flash_check(spoiled_image(case, replace_once(bytes([0x46, 0, 0, 0]), bytes([0x47, 0, 0, 0]))))),
    ("flash image: a stray byte after the golden image", "golden: bytes other than 0xFF at 0xFFFEFF",
     lambda case: flash_check(spoiled_image(case, flip_bit(JUMP_ADDRESS - 1)))),
    ("flash image: golden region holding another bitstream", "golden: the slot differs",
     lambda case: flash_check(PROBE / "flash/flash.bin", "--golden", str(PROBE / "flash/update.bit"))),
    ("flash image: cut short", "the image is 16,776,960 bytes",
     lambda case: flash_check(spoiled_image(case, lambda data: data.__delitem__(slice(-256, None))))),
    ("flash image: missing", "cannot read",
     lambda case: flash_check(case / "flash.bin")),
]


def main():
    global PROBE, WORK, NETLIST
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", help="build folder of make pin-probe (default: build)")
    args = parser.parse_args()
    if args.build:
        PROBE = pathlib.Path(args.build).resolve() / "flow/pin_probe"
        WORK = pathlib.Path(args.build).resolve() / "flow/selftest"
        NETLIST = PROBE / "pin_probe.json"

    good = PROBE / "seed1"
    if not (good / "report.json").is_file() or not NETLIST.is_file():
        print("check_selftest: no stand-in reports, run make pin-probe first")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    baseline = [timing(good), utilization(good), crossings(good, *ALLOW), pins(good, ROOT / "constraints/pins.lpf"),
                hard_paths(good), io_cells(good, "--run", str(good), "--packed", str(PROBE / "pack/packed.json")),
                regions(WORK),
                flash_check(PROBE / "flash/flash.bin", "--update", str(PROBE / "flash/update.bit"),
                            "--golden", str(PROBE / "seed1/pin_probe.bit"))]
    for command in baseline:
        result = subprocess.run([sys.executable] + command, cwd=ROOT, capture_output=True, text=True)
        if result.returncode == 0:
            passed += 1
        else:
            failed += 1
            print(f"check_selftest: FAIL: {command[0]} fails on the good reports\n{result.stdout}")
    cases = [(WORK / f"case{index:02d}", True, case) for index, case in enumerate(CASES)]
    cases += [(WORK / f"flash{index:02d}", False, case) for index, case in enumerate(FLASH_CASES)]
    for run, copy_reports, (title, expected, build) in cases:
        shutil.rmtree(run, ignore_errors=True)
        if copy_reports:
            shutil.copytree(good, run)
        else:
            run.mkdir(parents=True)
        try:
            command = build(run)
        except (RuntimeError, OSError, ValueError) as error:
            print(f"check_selftest: FAIL: {title}: cannot build the bad input: {error}")
            failed += 1
            continue
        result = subprocess.run([sys.executable] + command, cwd=ROOT, capture_output=True, text=True)
        caught = result.returncode != 0 and expected in result.stdout
        print(f"check_selftest: {'caught' if caught else 'MISSED'}: {title}")
        if caught:
            passed += 1
        else:
            failed += 1
            print(re.sub(r"^", "    ", result.stdout.strip(), flags=re.M))
        # the spoiled flash images take 16 MB each
        if not copy_reports:
            shutil.rmtree(run, ignore_errors=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
