ROOT := $(abspath ../../..)
O ?= $(ROOT)/build/back/unit
CXX ?= g++
PYTHON ?= python3

SOURCES := $(addprefix $(ROOT)/rtl/engine/,back_fifo.sv back_window.sv back_scheduler.sv resampler_lane.sv \
  back_collect.sv equalizer.sv eye_bank.sv eye_memory.sv eye_sweep.sv readout_store.sv mask_check.sv \
  mask_counts.sv mask_store.sv engine_back.sv)
SOURCES += $(ROOT)/rtl/engine/registered_product.sv $(ROOT)/rtl/engine/skid_buffer.sv $(ROOT)/rtl/sim/MULT18X18D.sv \
  $(ROOT)/rtl/lib/reset_copy.sv
INCLUDES := $(ROOT)/rtl/engine/resampler_coefficients.svh $(ROOT)/rtl/engine/amplitude_bins.svh
SCRIPTS := $(wildcard *.script)
SMOKE ?= smoke
SEEDS ?= 1 2

.PHONY: test smoke verilator icarus eye lint clean
test: lint verilator icarus eye

$(O)/model/libsda_model.a: FORCE
	$(MAKE) -C $(ROOT)/model lib O=$(O)/model

$(O)/back_reference: back_reference.cpp $(O)/model/libsda_model.a
	$(CXX) -O2 -std=c++17 -Wall -Wextra -I$(ROOT)/model/include $< $(O)/model/libsda_model.a -o $@

$(O)/%.stimulus: %.script $(O)/back_reference
	cd $(ROOT) && $(O)/back_reference $(abspath $<) $@

$(O)/verilator/Vengine_back_tb: engine_back_tb.sv $(SOURCES) $(INCLUDES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module engine_back_tb \
	  -I$(ROOT)/rtl/engine --Mdir $(O)/verilator -j 8 engine_back_tb.sv $(SOURCES) >$(O)/verilator.log 2>&1 \
	  || (tail -20 $(O)/verilator.log; exit 1)

$(O)/icarus.vvp: engine_back_tb.sv $(SOURCES) $(INCLUDES)
	iverilog -g2012 -I$(ROOT)/rtl/engine -s engine_back_tb -o $@ engine_back_tb.sv $(SOURCES)

$(O)/eye/Veye_bank_tb: eye_bank_tb.sv $(ROOT)/rtl/engine/eye_bank.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module eye_bank_tb \
	  --Mdir $(O)/eye -j 2 eye_bank_tb.sv $(ROOT)/rtl/engine/eye_bank.sv >$(O)/eye.log 2>&1 \
	  || (tail -20 $(O)/eye.log; exit 1)

# the bank alone, with hits of one cell and of its neighbours in back-to-back cycles
eye: $(O)/eye/Veye_bank_tb
	$(O)/eye/Veye_bank_tb +seed=1 >$(O)/eye.out 2>&1; status=$$?; cat $(O)/eye.out; \
	  [ $$status -eq 0 ] && grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(O)/eye.out

lint:
	verilator --lint-only -Wall -I$(ROOT)/rtl/engine --top-module engine_back $(SOURCES)

verilator: $(O)/verilator/Vengine_back_tb $(SCRIPTS:%.script=$(O)/%.stimulus)
	$(PYTHON) run_tests.py --out $(O) --seeds "$(SEEDS)" -- $(O)/verilator/Vengine_back_tb \
	  $(SCRIPTS:%.script=$(O)/%.stimulus)

icarus: $(O)/icarus.vvp $(O)/$(SMOKE).stimulus
	$(PYTHON) run_tests.py --out $(O) --seeds 1 -- "vvp -n $(O)/icarus.vvp" $(O)/$(SMOKE).stimulus

clean:
	rm -rf $(O)

FORCE:
$(shell mkdir -p $(O))
