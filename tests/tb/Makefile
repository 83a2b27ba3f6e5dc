HERE := $(abspath .)
ROOT := $(abspath ../..)
O ?= $(ROOT)/build/tb
MODEL_O ?= $(ROOT)/build/model
VERILATOR ?= verilator
IVERILOG ?= iverilog
PYTHON ?= python3
JOBS ?= $(shell nproc)

# where ccache is installed, a copy of the tree with a planted fault recompiles only the
# files that its fault changed
CCACHE := $(shell command -v ccache 2> /dev/null)
export CCACHE_DIR ?= $(ROOT)/build/ccache

# the CI build overrides the holdoff so that short records can run back to back
INTERVAL_MIN ?= 64
IMAGE_INTERVAL_MIN := 5000

TB_SOURCES := tb_pkg.sv host_pkg.sv trigger_reference.sv bench_pkg.sv adc_model.sv synth_model.sv rgmii_phy.sv flash_model.sv engine_probes.sv port_monitor.sv tb.sv
TB_INCLUDES := tb_tasks.svh tests.svh tests_trigger.svh tests_resets.svh tests_robustness.svh tests_meet.svh tests_review.svh tests_mask.svh tests_ethernet.svh \
	tests_flash.svh dual_boot.svh port_monitors.svh
RTL_LISTS := $(ROOT)/flow/rtl_files.f $(ROOT)/flow/sim_files.f
LISTED := $(shell sed -n '/^[^+#]/p' $(RTL_LISTS) 2>/dev/null)
# units that have landed before the file lists name them are read as well
UNLISTED := $(filter-out $(LISTED),$(shell cd $(ROOT) && ls rtl/*/*.sv))
RTL_SOURCES := $(addprefix $(ROOT)/,$(LISTED) $(UNLISTED))

# engine probes need the channel and engine hierarchy in place
PROBES ?= $(shell grep -qs u_channel_a $(ROOT)/rtl/top/sda_top.sv && grep -qs u_engine $(ROOT)/rtl/channel/channel.sv \
	&& grep -qs u_front $(ROOT)/rtl/engine/engine.sv && grep -qs u_back $(ROOT)/rtl/engine/engine.sv && echo 1 || echo 0)
MODEL ?= $(shell test -f $(ROOT)/model/dpi/sda_dpi.h && echo 1 || echo 0)

EXTRA_SOURCES ?=

DEFINES := +define+TB_INTERVAL_MIN=$(INTERVAL_MIN)
ifeq ($(PROBES),1)
DEFINES += +define+TB_ENGINE_PROBES
endif
ifeq ($(MODEL),1)
MODEL_LIB := $(MODEL_O)/libsda_model.a
else
DEFINES += +define+SDA_NO_MODEL
MODEL_LIB :=
endif

VERILATOR_FLAGS := --timing -O2 -j $(JOBS) --x-assign unique --x-initial unique \
	--timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module tb \
	-CFLAGS -O2 -LDFLAGS -lstdc++

.PHONY: all build coverage full gate dp16kd fourstate model-lib run clean FORCE
all: build

model-lib:
ifeq ($(MODEL),1)
	$(MAKE) -C $(ROOT)/model lib O=$(MODEL_O)
endif

ifeq ($(MODEL),1)
$(MODEL_LIB): FORCE
	$(MAKE) -C $(ROOT)/model lib O=$(MODEL_O)
endif

DEPENDS := $(TB_SOURCES) $(TB_INCLUDES) $(EXTRA_SOURCES) $(RTL_SOURCES) $(RTL_LISTS) $(wildcard $(ROOT)/rtl/*/*.svh) $(MODEL_LIB)

# each build keeps the switches it was made with, so that a changed switch rebuilds it
$(O)/%/switches: FORCE
	@mkdir -p $(dir $@)
	@echo "probes=$(PROBES) model=$(MODEL) interval_min=$(INTERVAL_MIN)" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# a C++ file this large holds one huge function, which a single compiler process builds
# for many minutes while the rest of the build waits, so the build stops before compiling.
CPP_LIMIT_MB := 5

define verilate
	cd $(ROOT) && $(VERILATOR) --cc --exe --main $(VERILATOR_FLAGS) $(2) --Mdir $(dir $@) -o Vtb \
		+define+TB_INTERVAL_MIN=$(1) $(filter-out +define+TB_INTERVAL_MIN=%,$(DEFINES)) \
		$(filter %_pkg.sv,$(UNLISTED)) -f flow/rtl_files.f -f flow/sim_files.f $(filter-out %_pkg.sv,$(UNLISTED)) \
		$(EXTRA_SOURCES) $(addprefix tests/tb/,$(TB_SOURCES)) +incdir+tests/tb $(MODEL_LIB)
	@large=$$(find $(dir $@) -name '*.cpp' -size +$(CPP_LIMIT_MB)M); \
	if [ -n "$$large" ]; then echo "tb: C++ files above $(CPP_LIMIT_MB) MB: $$(ls -s --block-size=M $$large)"; exit 1; fi
	$(MAKE) -C $(dir $@) -f Vtb.mk -j $(JOBS) OBJCACHE=$(CCACHE) Vtb
endef

$(O)/ci/Vtb: $(DEPENDS) $(O)/ci/switches
	$(call verilate,$(INTERVAL_MIN),)

$(O)/coverage/Vtb: $(DEPENDS) $(O)/coverage/switches
	$(call verilate,$(INTERVAL_MIN),--coverage-line)

$(O)/full/Vtb: $(DEPENDS) $(O)/full/switches
	$(call verilate,$(IMAGE_INTERVAL_MIN),)

# netlist of the smoke test: the synthesized design with the yosys cell models and the
# behavioural models of the primitives that yosys lacks. cells_sim.v is not read, because
# it declares DP16KD as an empty black box whose outputs never change; the files that it
# includes are read instead, and DP16KD comes from flow/sim_files.f.
NETLIST_JSON ?= $(ROOT)/build/synth/sda_top.json
YOSYS ?= yosys
CELLS := $(shell $(YOSYS)-config --datdir 2>/dev/null)/ecp5
CELL_MODELS := $(CELLS)/common_sim.vh $(CELLS)/ccu2c_sim.vh

$(O)/gate/gate.v: $(NETLIST_JSON)
	@mkdir -p $(dir $@)
	$(YOSYS) -q -p "read_json $(NETLIST_JSON); write_verilog -noattr $@"

$(O)/gate/Vtb: $(O)/gate/gate.v $(addprefix $(HERE)/,$(TB_SOURCES) $(TB_INCLUDES)) $(MODEL_LIB) $(O)/dp16kd/dp16kd.log
	cd $(ROOT) && $(VERILATOR) --binary $(VERILATOR_FLAGS) --Mdir $(dir $@) -o Vtb +define+TB_GATE \
		$(filter-out +define+TB_INTERVAL_MIN=% +define+TB_ENGINE_PROBES,$(DEFINES)) -Wno-MULTIDRIVEN \
		rtl/pkg/sda_regs_pkg.sv +incdir+$(CELLS) $(CELL_MODELS) $(CELLS)/../simcells.v -f flow/sim_files.f $(O)/gate/gate.v \
		$(addprefix tests/tb/,$(TB_SOURCES)) +incdir+tests/tb $(MODEL_LIB)

# the block RAM model against its own expectations, ahead of every netlist build
$(O)/dp16kd/dp16kd.log: $(HERE)/dp16kd_tb.sv $(ROOT)/rtl/sim/DP16KD.sv
	@mkdir -p $(dir $@)
	$(IVERILOG) -g2012 -o $(O)/dp16kd/dp16kd.vvp -s dp16kd_tb $^
	vvp -n $(O)/dp16kd/dp16kd.vvp > $@.new
	@cat $@.new
	@grep -q '^PASS dp16kd$$' $@.new && mv $@.new $@

build: $(O)/ci/Vtb
coverage: $(O)/coverage/Vtb
full: $(O)/full/Vtb
gate: $(O)/gate/Vtb
dp16kd: $(O)/dp16kd/dp16kd.log

run: build
	$(PYTHON) run.py --no-build

FOURSTATE_SOURCES := tb_pkg.sv adc_model.sv synth_model.sv fourstate_tb.sv

# Icarus gives files without a timescale 1 s units, which the clock models cannot run on
fourstate: $(O)/fourstate/fourstate.vvp
	cd $(O)/fourstate && vvp -n fourstate.vvp $(FOURSTATE_ARGS) | tee fourstate.log
	@grep -q '^PASS fourstate$$' $(O)/fourstate/fourstate.log

$(O)/fourstate/fourstate.vvp: $(addprefix $(HERE)/,$(FOURSTATE_SOURCES)) $(RTL_SOURCES) $(RTL_LISTS)
	@mkdir -p $(dir $@)
	echo "+timescale+1ns/1ps" > $(O)/fourstate/timescale.f
	cd $(ROOT) && $(IVERILOG) -g2012 -o $@ -s fourstate_tb -c $(O)/fourstate/timescale.f \
		-c flow/rtl_files.f -c flow/sim_files.f $(UNLISTED) $(addprefix tests/tb/,$(FOURSTATE_SOURCES))

clean:
	rm -rf $(O)
