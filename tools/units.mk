# Units of a final netlist proved against the RTL, each cut at every register (outside CI)
#
# The pieces are the units that hold the sign-off's compare points left to random cycles in
# release 2.0. Another netlist and its RTL are given as, for example,
#   make equiv-units UNITS_NETLIST=../release/build/flow/hte_slice.v \
#     UNITS_RECORD=../release/build/flow/synth/stages/ladder.txt UNITS_RTL_DIR=../release/rtl

UNITS_NETLIST ?= $(VIEW_DIR)/$(DESIGN).v
UNITS_RECORD ?= $(RELEASE_SYNTH)/stages/ladder.txt
UNITS_RTL_DIR ?= $(SOURCES)/rtl
UNITS_WORK ?= build/equiv-units
UNITS_BUDGET ?= 1500
UNITS_THREADS ?= 4
UNITS_RTL = $(UNITS_RTL_DIR)/hte_pkg.sv $(filter-out %/hte_pkg.sv,$(sort $(wildcard $(UNITS_RTL_DIR)/*.sv)))

$(UNITS_WORK)/netlist.v: $(UNITS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(UNITS_WORK)/record.txt: $(UNITS_RECORD)
	@mkdir -p $(@D)
	cp $< $@

$(UNITS_WORK)/reference.v: $(UNITS_RTL)
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN) --remove-port scan_out --threads $(UNITS_THREADS) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --findings $(UNITS_WORK)/findings.txt -o $@ $(UNITS_RTL)

$(UNITS_WORK)/%.json: $(UNITS_WORK)/%.v
	yosys -q -p '$(foreach lib,$(SLOW_LIBS),read_liberty -lib $(lib);) read_verilog $<; hierarchy -top $(DESIGN); write_json $@'

UNIT_EQUIV = python3 tools/unit_equiv.py --netlist $(UNITS_WORK)/netlist.json $(UNITS_WORK)/netlist.v \
  --reference $(UNITS_WORK)/reference.json $(UNITS_WORK)/reference.v --boxes $(UNITS_WORK)/reference.v.boxes \
  --record $(UNITS_WORK)/record.txt $(addprefix --lib ,$(SLOW_LIBS)) --work $(UNITS_WORK) \
  --budget $(UNITS_BUDGET) --threads $(UNITS_THREADS) --results $(UNITS_WORK)/results.txt

# The output unit's piece reads length_block at 9 or below, which tests/formal/cod_length_block.py
# proves of the RTL from reset; above 9 the RTL reads past the lanes' length tables. The
# refinement unit stores such a read (row_store at job_block 3) in reachable states, so its x
# stays free for the netlist to fill, and its magref count is proved apart without that.
# The last piece is the bad input and must differ.
.PHONY: equiv-units
equiv-units: $(UNITS_WORK)/netlist.json $(UNITS_WORK)/reference.json $(UNITS_WORK)/record.txt
	@cmp -s $(UNITS_RTL_DIR)/hte_cod.sv rtl/hte_cod.sv || \
	  (echo "the length_block proof reads rtl/hte_cod.sv, which differs from $(UNITS_RTL_DIR)/hte_cod.sv"; exit 1)
	rm -f $(UNITS_WORK)/results.txt
	python3 tests/formal/cod_length_block.py --work $(abspath $(UNITS_WORK))/formal
	$(UNIT_EQUIV) --piece cod --prefix u_cod. --limit u_cod.length_block=9
	$(UNIT_EQUIV) --piece rate --prefix u_rate.
	$(UNIT_EQUIV) --piece refine --prefix 'u_lane[0].u_coder.u_refine.' --golden-x dont_care
	$(UNIT_EQUIV) --piece magref-count --prefix 'u_lane[0].u_coder.u_refine.p_magref_count'
	$(UNIT_EQUIV) --piece cod-spoiled --prefix u_cod. --limit u_cod.length_block=9 \
	  --spoil 'u_cod.payload_bytes[2]' --expect different
	@cat $(UNITS_WORK)/results.txt
