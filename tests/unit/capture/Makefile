ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/capture

LIB  := $(wildcard $(ROOT)/rtl/lib/*.sv)

# testbench builds waive what only testbench code does; the RTL itself is
# held to -Wall by the lint target
VERILATOR_FLAGS := --binary --timing -Wall -Wno-INITIALDLY -Wno-SYNCASYNCNET -Wno-UNUSEDSIGNAL -Wno-WIDTHEXPAND \
                   -Wno-ZERODLY -Wno-DECLFILENAME --timescale 1ns/1ps -j 4
TIMEOUT := timeout 900

.PHONY: all lint cdc cdc-icarus cdc-verilator

all: lint cdc

# every unit of this folder alone, with all warnings
RTL := $(ROOT)/rtl/pkg/sda_regs_pkg.sv $(LIB) $(wildcard $(ROOT)/rtl/sim/*.sv) $(wildcard $(ROOT)/rtl/capture/*.sv) \
       $(ROOT)/rtl/channel/timebase_compare.sv $(ROOT)/rtl/top/clocks_resets.sv

lint:
	for top in capture record_buffers buffer_owner timebase_compare clocks_resets; do \
	  verilator --lint-only -Wall --timing --top-module $$top $(RTL) || exit 1; \
	  yosys -q -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(filter-out $(ROOT)/rtl/sim/%,$(RTL)) --top $$top; hierarchy -check -top $$top" || exit 1; \
	done
	iverilog -g2012 -o /dev/null $(RTL)

cdc: cdc-icarus cdc-verilator

# every run must end with a line reading PASS, so a crash or an early
# $finish fails the target; Icarus goes on after a failed assertion, so an
# ERROR line fails it as well
cdc-icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/cdc_tb.vvp $(LIB) cdc_tb.sv
	$(TIMEOUT) vvp -n $(BUILD)/cdc_tb.vvp > $(BUILD)/cdc_icarus.log
	tail -n 3 $(BUILD)/cdc_icarus.log
	grep -qx PASS $(BUILD)/cdc_icarus.log
	! grep -m 3 '^ERROR' $(BUILD)/cdc_icarus.log

cdc-verilator:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module cdc_tb -Mdir $(BUILD)/cdc_obj $(LIB) cdc_tb.sv > $(BUILD)/cdc_build.log
	$(TIMEOUT) $(BUILD)/cdc_obj/Vcdc_tb > $(BUILD)/cdc_verilator.log
	grep -B 1 -x PASS $(BUILD)/cdc_verilator.log

# bring-up testbench of capture, record buffers and buffer owner

.PHONY: bringup bringup-icarus bringup-verilator

all: bringup

bringup: bringup-icarus bringup-verilator

bringup-icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -s capture_tb -o $(BUILD)/capture_tb.vvp timescale.sv $(RTL) capture_tb.sv
	$(TIMEOUT) vvp -n $(BUILD)/capture_tb.vvp > $(BUILD)/bringup_icarus.log
	grep -B 3 -x PASS $(BUILD)/bringup_icarus.log
	! grep -m 3 '^ERROR' $(BUILD)/bringup_icarus.log

bringup-verilator:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module capture_tb -Mdir $(BUILD)/bringup_obj $(RTL) capture_tb.sv \
	  > $(BUILD)/bringup_build.log
	$(TIMEOUT) $(BUILD)/bringup_obj/Vcapture_tb > $(BUILD)/bringup_verilator.log
	grep -B 3 -x PASS $(BUILD)/bringup_verilator.log

# event and software triggers, the holdoff and the judgement of received times

.PHONY: trigger trigger-icarus trigger-verilator

all: trigger

trigger: trigger-icarus trigger-verilator

TRIGGER_ARGS ?=

trigger-icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -s trigger_tb -o $(BUILD)/trigger_tb.vvp timescale.sv $(RTL) trigger_tb.sv
	$(TIMEOUT) vvp -n $(BUILD)/trigger_tb.vvp $(TRIGGER_ARGS) > $(BUILD)/trigger_icarus.log
	grep -B 1 -x PASS $(BUILD)/trigger_icarus.log
	! grep -m 3 '^ERROR' $(BUILD)/trigger_icarus.log

trigger-verilator:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module trigger_tb -Mdir $(BUILD)/trigger_obj $(RTL) trigger_tb.sv \
	  > $(BUILD)/trigger_build.log
	$(TIMEOUT) $(BUILD)/trigger_obj/Vtrigger_tb $(TRIGGER_ARGS) > $(BUILD)/trigger_verilator.log
	grep -B 1 -x PASS $(BUILD)/trigger_verilator.log

# every check of the trigger test, given a wrong expectation, must fail it
.PHONY: trigger-wrong

trigger-wrong: trigger-verilator
	for name in $$(sed -n 's/.*check_names\[[0-9]*\] *= "\(.*\)";/\1/p' trigger_tb.sv); do \
	  $(TIMEOUT) $(BUILD)/trigger_obj/Vtrigger_tb +wrong=$$name > $(BUILD)/trigger_wrong_$$name.log 2>&1; \
	  if grep -qx PASS $(BUILD)/trigger_wrong_$$name.log; then echo "check $$name: NOT seen to fail"; exit 1; fi; \
	  echo "check $$name: fails, $$(grep -m1 ERROR $(BUILD)/trigger_wrong_$$name.log | cut -c1-110)"; \
	done

# PLL settings through the clock and reset unit, and the DDR cell models
.PHONY: primitives primitives-icarus primitives-verilator

all: primitives

PRIMITIVES := $(LIB) $(wildcard $(ROOT)/rtl/sim/*.sv) $(ROOT)/rtl/top/clocks_resets.sv

primitives: primitives-icarus primitives-verilator

primitives-icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -s primitives_tb -o $(BUILD)/primitives_tb.vvp timescale.sv $(PRIMITIVES) primitives_tb.sv
	$(TIMEOUT) vvp -n $(BUILD)/primitives_tb.vvp > $(BUILD)/primitives_icarus.log
	grep -B 4 -x PASS $(BUILD)/primitives_icarus.log

primitives-verilator:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module primitives_tb -Mdir $(BUILD)/primitives_obj $(PRIMITIVES) primitives_tb.sv \
	  > $(BUILD)/primitives_build.log
	$(TIMEOUT) $(BUILD)/primitives_obj/Vprimitives_tb > $(BUILD)/primitives_verilator.log
	grep -B 4 -x PASS $(BUILD)/primitives_verilator.log

# planted faults, each of which the bring-up testbench must catch
.PHONY: mutants

mutants:
	./mutants.sh $(BUILD)/mutants
