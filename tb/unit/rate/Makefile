# Rate control unit test: make -C tb/unit/rate [SEED=n] [CASES=n] [LANES=n] [RTL=folder] [BUILD=folder]
ROOT := $(abspath ../../..)
BUILD = $(ROOT)/build/rate/unit_rate_$(LANES)
SEED ?= 1
CASES ?= 3000
LANES ?= 2
RTL = $(ROOT)/rtl

.PHONY: test clean

test: $(BUILD)/obj/Vtb_rate
	python3 reference.py --seed $(SEED) --cases $(CASES) --lanes $(LANES) --out $(BUILD)/cases.txt
	cd $(BUILD) && ./obj/Vtb_rate +cases=$(BUILD)/cases.txt

$(BUILD)/obj/Vtb_rate: tb_rate.sv $(RTL)/hte_rate.sv
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -GLANES=$(LANES) --top-module hte_rate $(RTL)/hte_rate.sv
	verilator --binary --timing -Wno-fatal --threads 1 -j 2 \
	  -GLANES=$(LANES) --top-module tb_rate --Mdir $(BUILD)/obj $(RTL)/hte_rate.sv tb_rate.sv

clean:
	rm -rf $(BUILD)
