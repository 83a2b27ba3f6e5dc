SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON ?= python3
BUILD := build
STAGE := $(PYTHON) scripts/stage.py

# Yosys runs opt_clean on worker threads, and on this design a worker
# sometimes fails an assertion whose report crashes the run (7 of 10 whole
# syntheses of the engine with its block store, none of 3 on one thread), so
# yosys keeps to one thread.
export YOSYS_MAX_THREADS := 1

.PHONY: help ci regmap-check pinplan-check pinplan lint model-test tb synth pack regions pnr bit checks \
        release golden flash-image tb-mask ooc pin-probe flow-selftest faults faults-draw model area clean \
        unit-capture unit-engine unit-engine-front unit-engine-back unit-host unit-transport unit-loop-equivalence

help:
	@echo "make ci             the CI stages (see doc/flow.rst)"
	@echo "make lint           Verilator, slang and Icarus on the whole RTL"
	@echo "make synth          yosys synthesis of sda_top"
	@echo "make area           per-unit logic from a hierarchical synthesis"
	@echo "make pack           nextpnr packing for the device"
	@echo "make regions        the floorplan's regions against the packed cells"
	@echo "make pnr [SEED=n]   place and route one seed, then its checks"
	@echo "make bit            bitstream of the committed seed"
	@echo "make release        four seeds side by side, all checks, bitstream"
	@echo "make golden         bitstream of release 1.0 from its own worktree and flow"
	@echo "make flash-image    update and golden bitstreams and the jump command in one flash image"
	@echo "make ooc UNIT=m FREQ=f [SEED=n]   out-of-context place and route of one unit"
	@echo "make pin-probe      place the pin plan with a stand-in top level"
	@echo "make flow-selftest  every report check shown failing on a spoiled report"
	@echo "make faults         planted faults, each must be caught"
	@echo "make model          Murphi models (outside CI)"

# ci

CI_STAGES := regmap-check pinplan-check lint model-test tb synth pack flow-selftest faults

# synthesis and the report self-test start with the first stage and are waited for in their turn
ci:
	CI_EARLY="synth flow-selftest" flow/ci.sh $(CI_STAGES)

# generated sources

regmap-check:
	$(PYTHON) scripts/regmap.py --check

pinplan-check:
	$(PYTHON) scripts/pinplan.py --check

pinplan:
	$(PYTHON) scripts/pinplan.py

# lint

lint:
	$(STAGE) $(BUILD)/lint/stamp --in flow/rtl_files.f --in flow/sim_files.f --in flow/lint.sh --in rtl \
	  -- flow/lint.sh $(BUILD)/lint

# model and testbench

model-test:
	$(MAKE) -C model test

TB_COMMAND ?= $(PYTHON) tests/tb/run.py --known tests/tb/known_misses.txt

tb:
	@if [ ! -f tests/tb/run.py ]; then echo "tb: tests/tb/run.py, the testbench runner, is missing"; exit 1; fi
	$(TB_COMMAND)

# the mask tests that judge a planted fault in the mask unit
tb-mask:
	$(PYTHON) tests/tb/run.py mask_compliance mask_all_fail mask_slow_reader

model:
	$(MAKE) -C formal model

# unit testbenches, which catch the planted faults of their units

unit-capture:
	$(MAKE) -C tests/unit/capture cdc bringup trigger

unit-engine-front:
	$(PYTHON) tests/unit/engine_front/run.py

unit-loop-equivalence:
	$(PYTHON) tests/unit/loop_equivalence/run.py --spoil

unit-engine-back:
	$(MAKE) -C tests/unit/engine_back test

unit-engine:
	bash tests/unit/engine/run.sh

unit-host:
	bash tests/unit/host/run.sh

unit-transport:
	sh tests/unit/transport/run.sh

# synthesis and packing

# wide LUTs keep five- and six-input functions inside a slice, which the whole design needs to route
SYNTH_OPTIONS ?=
export SYNTH_OPTIONS
NETLIST := $(BUILD)/synth/sda_top.json

synth:
	$(STAGE) $(BUILD)/synth/stamp --in flow/rtl_files.f --in flow/synth.sh --out $(NETLIST) \
	  -- env SYNTH_OPTIONS="$(SYNTH_OPTIONS)" flow/synth.sh sda_top $(BUILD)/synth

pack: synth
	$(STAGE) $(BUILD)/pack/stamp --in $(NETLIST) --in constraints --in flow/pack.sh \
	  --out $(BUILD)/pack/report.json --out $(BUILD)/pack/packed.json -- flow/pack.sh $(NETLIST) $(BUILD)/pack
	$(PYTHON) scripts/check_pins.py --netlist $(NETLIST)
	$(PYTHON) scripts/check_timing.py --pack $(BUILD)/pack/nextpnr.log
	$(PYTHON) scripts/check_utilization.py --report $(BUILD)/pack/report.json
	$(PYTHON) scripts/check_io_cells.py --packed $(BUILD)/pack/packed.json
	$(REGION_CHECK)

# per-unit logic, with the hierarchy kept

AREA := $(BUILD)/area

area:
	$(STAGE) $(AREA)/stamp --in flow/rtl_files.f --in scripts/unit_area.py --out $(AREA)/units.rst \
	  -- env SYNTH_OPTIONS="$(SYNTH_OPTIONS)" $(PYTHON) scripts/unit_area.py $(AREA) --output $(AREA)/units.rst
	cat $(AREA)/units.rst

# place and route

# the committed seed was taken from the seeds that met every clock on the netlist of
# 322afae; the three others were fixed before any of them was run
SEED ?= 9
RELEASE_SEEDS := $(SEED) 15 16 17
# each channel in its own half, the two halves sharing a band of 16 columns in the middle
FLOORPLAN ?= 1
FLOORPLAN_BAND ?= 8
export FLOORPLAN_BAND
export FLOORPLAN

# the regions of the floorplan against the packed cells, before any placement
REGION_CHECK = $(STAGE) $(BUILD)/regions/stamp --in $(NETLIST) --in constraints --in flow/floorplan.py \
  --in flow/partition.py --in scripts/check_regions.py -- env FLOORPLAN_BAND="$(FLOORPLAN_BAND)" \
  $(PYTHON) scripts/check_regions.py --netlist $(NETLIST) --log $(BUILD)/regions/nextpnr.log

regions: synth
	$(REGION_CHECK)
PNR_DIR = $(BUILD)/pnr/seed$(1)
# every seed is stopped at this limit, so that synthesis, four seeds side by side and the
# checks fit in an hour
PNR_TIME_LIMIT ?= 50m

define pnr_stage
$(STAGE) $(call PNR_DIR,$(1))/stamp --in $(NETLIST) --in constraints --in flow/pnr.sh --in flow/export_nets.py \
  --in flow/export_placement.py --in flow/partition.py --in flow/floorplan.py \
  --out $(call PNR_DIR,$(1))/report.json -- env FLOORPLAN="$(FLOORPLAN)" FLOORPLAN_BAND="$(FLOORPLAN_BAND)" \
  PNR_TIME_LIMIT="$(PNR_TIME_LIMIT)" flow/pnr.sh $(NETLIST) $(call PNR_DIR,$(1)) $(1)
endef

# every check reports even when an earlier one fails; the hard places are timed on the first seed
REPORT_CHECKS = \
	status=0; \
	$(PYTHON) scripts/check_timing.py $(foreach seed,$(1),--run $(call PNR_DIR,$(seed))) || status=1; \
	$(PYTHON) scripts/check_utilization.py --report $(call PNR_DIR,$(firstword $(1)))/report.json || status=1; \
	$(PYTHON) scripts/check_crossings.py --netlist $(NETLIST) $(foreach seed,$(1),--run $(call PNR_DIR,$(seed))) \
	  || status=1; \
	$(PYTHON) scripts/hard_paths.py --run $(call PNR_DIR,$(firstword $(1))) --netlist $(NETLIST) \
	  --output $(call PNR_DIR,$(firstword $(1)))/hard_paths.txt || status=1; \
	$(PYTHON) scripts/check_io_cells.py $(foreach seed,$(1),--run $(call PNR_DIR,$(seed))) || status=1; \
	exit $$status

pnr: synth
	$(if $(FLOORPLAN),$(REGION_CHECK))
	$(call pnr_stage,$(SEED))
	$(call REPORT_CHECKS,$(SEED))

checks:
	$(PYTHON) scripts/check_pins.py --netlist $(NETLIST)
	$(call REPORT_CHECKS,$(SEED))

bit: pnr
	ecppack --compress $(call PNR_DIR,$(SEED))/sda_top.config $(call PNR_DIR,$(SEED))/sda_top.bit

# every seed is run to the end so that all four are reported, then judged
release: synth
	$(PYTHON) scripts/check_pins.py --netlist $(NETLIST)
	$(if $(FLOORPLAN),$(REGION_CHECK))
	mkdir -p $(BUILD)/pnr
	for seed in $(RELEASE_SEEDS); do \
	  ( $(call pnr_stage,$$seed) ) > $(BUILD)/pnr/seed$$seed.out 2>&1 & \
	done; wait
	$(call REPORT_CHECKS,$(RELEASE_SEEDS))
	ecppack --compress $(call PNR_DIR,$(SEED))/sda_top.config $(call PNR_DIR,$(SEED))/sda_top.bit

# flash image

GOLDEN_COMMIT := 24317f5
GOLDEN_TREE := $(BUILD)/golden/tree
GOLDEN_BIT := $(GOLDEN_TREE)/build/pnr/seed1/sda_top.bit
FLASH := $(BUILD)/flash
# the update slot loads with fast reads at 38.8 MHz, the golden image with the options of its release
UPDATE_PACK := --compress --spimode fast-read --freq 38.8

golden:
	$(STAGE) $(BUILD)/golden/stamp --in flow/golden.sh --out $(GOLDEN_BIT) \
	  -- flow/golden.sh $(GOLDEN_COMMIT) $(GOLDEN_TREE)

flash-image: bit golden
	$(STAGE) $(FLASH)/update/stamp --in $(call PNR_DIR,$(SEED))/sda_top.config --out $(FLASH)/update/sda_top.bit \
	  -- ecppack $(UPDATE_PACK) $(call PNR_DIR,$(SEED))/sda_top.config $(FLASH)/update/sda_top.bit
	$(STAGE) $(FLASH)/image/stamp --in $(FLASH)/update/sda_top.bit --in $(GOLDEN_BIT) --in scripts/flash_image.py \
	  --out $(FLASH)/image/flash.bin -- $(PYTHON) scripts/flash_image.py --update $(FLASH)/update/sda_top.bit \
	  --golden $(GOLDEN_BIT) --output $(FLASH)/image/flash.bin
	git describe --always --dirty > $(FLASH)/image/tree.txt
	$(PYTHON) scripts/check_flash_image.py $(FLASH)/image/flash.bin --update $(FLASH)/update/sda_top.bit \
	  --golden $(GOLDEN_BIT)

# out of context

UNIT ?=
FREQ ?=

OOC_DIR = $(BUILD)/ooc/$(UNIT)/seed$(SEED)

ooc:
	@if [ -z "$(UNIT)" ] || [ -z "$(FREQ)" ]; then echo "ooc: give UNIT=<module> FREQ=<MHz>"; exit 1; fi
	$(STAGE) $(OOC_DIR)/stamp --in flow/rtl_files.f --in flow/ooc.sh --out $(OOC_DIR)/report.json \
	  -- env SYNTH_OPTIONS="$(SYNTH_OPTIONS)" flow/ooc.sh $(UNIT) $(FREQ) $(OOC_DIR) $(SEED)
	$(PYTHON) scripts/check_timing.py --ooc $(FREQ) --run $(OOC_DIR)

# pin plan and report checks on a stand-in top level

PROBE := $(BUILD)/flow/pin_probe
PROBE_CROSSINGS := --allow ref_sync=10 --allow rx_sync=8

pin-probe:
	$(STAGE) $(PROBE)/stamp --in flow/pin_probe.sv --in rtl/lib/sync_bits.sv --in flow/synth.sh \
	  --out $(PROBE)/pin_probe.json -- flow/synth.sh pin_probe $(PROBE) flow/pin_probe.f
	flow/pnr.sh $(PROBE)/pin_probe.json $(PROBE)/seed1 1
	flow/pack.sh $(PROBE)/pin_probe.json $(PROBE)/pack
	$(PYTHON) scripts/check_pins.py --netlist $(PROBE)/pin_probe.json --top pin_probe
	$(PYTHON) scripts/check_timing.py --run $(PROBE)/seed1
	$(PYTHON) scripts/check_utilization.py --report $(PROBE)/seed1/report.json
	$(PYTHON) scripts/check_crossings.py --run $(PROBE)/seed1 --netlist $(PROBE)/pin_probe.json \
	  --top pin_probe $(PROBE_CROSSINGS)
	$(PYTHON) scripts/check_io_cells.py --packed $(PROBE)/pack/packed.json --run $(PROBE)/seed1
	ecppack $(PROBE)/seed1/sda_top.config $(PROBE)/seed1/pin_probe.bit

# planted faults

faults:
	$(PYTHON) scripts/faults.py run

faults-draw:
	$(PYTHON) scripts/faults.py draw

# the flash image check reads an image of the stand-in's bitstream, packed both ways
flow-selftest: pin-probe
	mkdir -p $(PROBE)/flash
	ecppack $(UPDATE_PACK) $(PROBE)/seed1/sda_top.config $(PROBE)/flash/update.bit
	$(PYTHON) scripts/flash_image.py --update $(PROBE)/flash/update.bit --golden $(PROBE)/seed1/pin_probe.bit \
	  --output $(PROBE)/flash/flash.bin
	$(PYTHON) scripts/stage_selftest.py
	$(PYTHON) scripts/faults_selftest.py
	$(PYTHON) scripts/check_selftest.py --build $(BUILD)

clean:
	rm -rf $(BUILD)/lint $(BUILD)/synth $(BUILD)/area $(BUILD)/pack $(BUILD)/pnr $(BUILD)/ooc $(BUILD)/flow $(BUILD)/faults \
	  $(BUILD)/flash
