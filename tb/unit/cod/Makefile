# Output unit test: make -C tb/unit/cod [SEED=n] [CASES=n] [STEADY=n] [LANES=n]
ROOT := $(abspath ../../..)
BUILD = $(ROOT)/build/rate/unit_cod_$(LANES)
SEED ?= 1
CASES ?= 300
STEADY ?= 40
LANES ?= 2
SOURCES := $(ROOT)/tb/cells/sg13g2_slgcp_1.sv $(ROOT)/rtl/hte_clock_gate.sv $(ROOT)/rtl/hte_cod.sv

.PHONY: test clean

test: $(BUILD)/obj/Vtb_cod
	python3 reference.py --seed $(SEED) --cases $(CASES) --steady $(STEADY) --lanes $(LANES) --out $(BUILD)/cases.txt
	cd $(BUILD) && ./obj/Vtb_cod +cases=$(BUILD)/cases.txt

$(BUILD)/obj/Vtb_cod: tb_cod.sv $(SOURCES)
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -GLANES=$(LANES) --top-module hte_cod $(SOURCES)
	verilator --binary --timing -Wno-fatal --threads 1 -j 2 \
	  -GLANES=$(LANES) --top-module tb_cod --Mdir $(BUILD)/obj $(SOURCES) tb_cod.sv

clean:
	rm -rf $(BUILD)
