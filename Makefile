# hte_slice: RTL to a placed design, its checks and CI
include tools/tools.mk

DESIGN := hte_slice
FLOW ?= build/flow
export FLOW_RESULTS := $(FLOW)
HASH := $(FLOW)/hash
LOGS := $(FLOW)/logs
CONFIG := signoff/$(DESIGN)_2.toml
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO22 := build/eco-2.2
ECO22_SRC := $(ECO22)/src

# The release whose views, picture, own checks and sign-off the targets give: 2.2 (the default),
# the functional ECO on the 2.1 final database; 2.1, the functional ECO on the 2.0 final
# database; or 2.0, whose final database is its post-route ECO stage's.
RELEASE ?= 2.2
ifeq ($(RELEASE),2.0)
RELEASE_CONFIG := $(CONFIG)
FINAL_DB := $(FLOW)/11_eco.odb
FINAL_DEF := $(FLOW)/$(DESIGN).eco.def
VIEW_DIR := $(FLOW)
SIGNOFF_DIR := build/signoff
HANDOFF_DIR := build/handoff-2.0
SOURCES := .
SOURCES_MADE :=
RELEASE_SYNTH := $(FLOW)/synth
RELEASE_LAYOUTS :=
else ifeq ($(RELEASE),2.1)
RELEASE_CONFIG := signoff/$(DESIGN)_2_1.toml
FINAL_DB := $(ECO)/$(DESIGN).odb
FINAL_DEF := $(ECO)/$(DESIGN).def
VIEW_DIR := $(ECO)/final
SIGNOFF_DIR := build/signoff-2.1
HANDOFF_DIR := build/handoff-2.1
SOURCES := $(ECO_SRC)
SOURCES_MADE := $(ECO_SRC)/applied
RELEASE_SYNTH := $(ECO)/synth
RELEASE_LAYOUTS := eco-layout
else ifeq ($(RELEASE),2.2)
RELEASE_CONFIG := signoff/$(DESIGN)_2_2.toml
FINAL_DB := $(ECO22)/$(DESIGN).odb
FINAL_DEF := $(ECO22)/$(DESIGN).def
VIEW_DIR := $(ECO22)/final
SIGNOFF_DIR := build/signoff-2.2
HANDOFF_DIR := build/handoff
SOURCES := $(ECO22_SRC)
SOURCES_MADE := $(ECO22_SRC)/applied
RELEASE_SYNTH := $(ECO22)/synth
RELEASE_LAYOUTS := eco-layout eco22-layout
else
$(error RELEASE is 2.0, 2.1 or 2.2, not $(RELEASE))
endif
# releases made by an ECO, whose sources are a patched copy
ECO_RELEASE := $(filter 2.1 2.2,$(RELEASE))
VIEW_HASH := $(VIEW_DIR)/hash
VIEW_LOGS := $(VIEW_DIR)/logs

# CI makes the release's sources once, before its branches, which then take them as they are
# (SOURCES_READY=1), so that no two branches rebuild the copy at once.
SOURCES_DEP := $(if $(SOURCES_READY),,$(SOURCES_MADE))
ECO_SOURCES_DEP := $(if $(SOURCES_READY),,$(ECO_SRC)/applied)
ECO22_SOURCES_DEP := $(if $(SOURCES_READY),,$(ECO22_SRC)/applied)

RTL := rtl/hte_pkg.sv $(filter-out rtl/hte_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := $(wildcard constraints/$(DESIGN).*.sdc)
COMMON := flow/settings.tcl flow/load.tcl flow/area_report.tcl $(TOOL_FILES)

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MEMORIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(MEMORIES)/$(macro)_slow_1p08V_125C.lib)

# Each input is represented by a file of its content hash, which changes only with the content,
# so a stage is redone when what it reads is different and not when a file was merely touched.
hashed = $(addprefix $(HASH)/,$(addsuffix .sha256,$(1)))

$(HASH)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a stage: name, script, input database
define stage
$(FLOW)/$(1).odb: $(call hashed,flow/$(2).tcl $(COMMON) $(SDC) $(3))
	@mkdir -p $(LOGS) $(FLOW)/reports
	$(PNR_RUN) flow/$(2).tcl > $(LOGS)/$(2).log 2>&1 || (tail -20 $(LOGS)/$(2).log; exit 1)
endef

.PHONY: all synth floorplan place picture equiv early check-floorplan scan-check bench lock ci clean FORCE
FORCE:

all: place picture

# synthesis
synth: $(FLOW)/synth/$(DESIGN).v
$(FLOW)/synth/$(DESIGN).v: $(call hashed,$(RTL) $(SDC) $(TOOL_FILES))
	@mkdir -p $(@D) $(LOGS)
	rm -rf $(FLOW)/synth/stages
	$(SYNTH_RUN) $(FLOW)/synth $(RTL) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@grep -h "$(SYNTH_SUMMARY)" $(LOGS)/synth.log

# cells, registers and area of each unit, from a synthesis that keeps the units' borders
.PHONY: unit-sizes
unit-sizes: doc/unit_sizes.rst
doc/unit_sizes.rst: $(call hashed,$(RTL) $(SDC) $(TOOL_FILES) flow/unit_sizes.py) $(FLOW)/synth/$(DESIGN).v
	@mkdir -p $(FLOW)/units
	rm -rf $(FLOW)/units/stages
	UNIT_REPORT=1 $(SYNTH_RUN) $(FLOW)/units $(RTL) > $(LOGS)/units.log 2>&1 || (tail -20 $(LOGS)/units.log; exit 1)
	python3 flow/unit_sizes.py --report $(FLOW)/units/cells.rpt --flat $(FLOW)/synth/cells.rpt --out $@

# area by structure and kind of cell, and what the layout adds, from a synthesis that keeps every
# module's border, the flat synthesis and the final netlist; BREAKDOWN_* point it at another build
BREAKDOWN_SYNTH ?= $(FLOW)/synth/$(DESIGN).v
BREAKDOWN_FINAL ?= $(VIEW_DIR)/$(DESIGN).v
BREAKDOWN_OUT ?= doc/area_breakdown.rst
BREAKDOWN_SOURCE ?= the synthesis and final netlist of $(FLOW)
.PHONY: area-breakdown
area-breakdown: $(FLOW)/modules/cells.rpt
	python3 flow/area_breakdown.py --modules $(FLOW)/modules/cells.rpt --synth $(BREAKDOWN_SYNTH) \
	  --final $(BREAKDOWN_FINAL) --lib $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --source "$(BREAKDOWN_SOURCE)" --out $(BREAKDOWN_OUT)

$(FLOW)/modules/cells.rpt: $(call hashed,$(RTL) $(SDC) $(TOOL_FILES))
	@mkdir -p $(@D) $(LOGS)
	rm -rf $(@D)/stages
	UNIT_REPORT=modules $(SYNTH_RUN) $(@D) $(RTL) > $(LOGS)/modules.log 2>&1 || (tail -20 $(LOGS)/modules.log; exit 1)

# floorplan: die, memories, pins, scan flops and power grid
$(eval $(call stage,1_floorplan,floorplan,$(FLOW)/synth/$(DESIGN).v))
$(eval $(call stage,2_macros,macros,$(FLOW)/1_floorplan.odb))
$(eval $(call stage,3_pins,pins,$(FLOW)/2_macros.odb))
$(eval $(call stage,4_scan,scan_swap,$(FLOW)/3_pins.odb))
$(eval $(call stage,5_pdn,pdn,$(FLOW)/4_scan.odb))
floorplan: $(FLOW)/5_pdn.odb

# placement: a first global placement, the chains stitched on it, spare cells, then the final placement
$(eval $(call stage,6_global,global_place,$(FLOW)/5_pdn.odb))
$(eval $(call stage,7_stitched,scan_stitch,$(FLOW)/6_global.odb))
$(eval $(call stage,7_spares,spares,$(FLOW)/7_stitched.odb))
$(eval $(call stage,8_place,place,$(FLOW)/7_spares.odb))
$(FLOW)/$(DESIGN).place.def $(FLOW)/$(DESIGN).place.v: $(FLOW)/8_place.odb
place: $(FLOW)/8_place.odb
	@cat $(FLOW)/reports/place_slack.rpt

# layout picture
picture: doc/layout.png
doc/layout.png: $(VIEW_HASH)/final.def.sha256 $(call hashed,flow/picture.tcl flow/settings.tcl)
	@mkdir -p $(VIEW_LOGS)
	LAYOUT=$(FINAL_DEF) IMAGE=$@ $(VIEWER_RUN) flow/picture.tcl > $(VIEW_LOGS)/picture.log 2>&1 || (tail -20 $(VIEW_LOGS)/picture.log; exit 1)

# checks
equiv: $(FLOW)/$(DESIGN).place.v
	$(EQUIV_RUN) --top $(DESIGN) --netlist $(FLOW)/$(DESIGN).place.v --stages $(FLOW)/synth/stages \
	  --work $(FLOW)/equiv --budget $(EQUIV_BUDGET) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --clock clk --clock ring_clk --reset rst_n --reset ring_rst_n $(RTL)

# the same proof on the final netlist, which the sign-off compares with the RTL (outside CI)
# It gave no answer on the release's netlist within an hour on one thread, nor within 3,000 s on eight.
EQUIV_THREADS ?= 8
.PHONY: equiv-final
equiv-final: $(VIEW_DIR)/$(DESIGN).v
	$(EQUIV_RUN) --top $(DESIGN) --netlist $(VIEW_DIR)/$(DESIGN).v --stages $(FLOW)/synth/stages \
	  --work $(FLOW)/equiv-final --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --clock clk --clock ring_clk --reset rst_n --reset ring_rst_n $(RTL)

# the units of the final netlist that hold the sign-off's random-cycle points, each proved apart
include tools/units.mk

early: $(FLOW)/$(DESIGN).place.def
	signoff run $(CONFIG) --early $(FLOW)/$(DESIGN).place.def --out build/signoff-early

check-floorplan: $(FLOW)/$(DESIGN).place.def
	python3 flow/check_floorplan.py --settings flow/settings.tcl --def $(FLOW)/$(DESIGN).place.def

# four-state simulation from reset: no control output unknown
.PHONY: xcheck
xcheck: $(SOURCES_DEP)
	XCHECK_BUILD=build/xcheck XCHECK_SOURCES=$(SOURCES) tools/xcheck.sh

# scan shift through every chain of the final netlist
scan-check: $(VIEW_DIR)/$(DESIGN).v
	tools/scan_shift.sh $(VIEW_DIR)/$(DESIGN).v $(LOGS)/scan_stitch.log

# the transform's magnitude bound, on which the store's 13-bit coefficients and histogram bins rest
# (about a minute, outside CI)
.PHONY: magnitude-bound
magnitude-bound:
	python3 tests/magnitude_bound.py

# proofs that mutants 5 and 108 change no output (outside CI)
.PHONY: formal
formal:
	python3 tests/formal/mutant5_mel_string.py
	python3 tests/formal/mutant108_sigprop_entry.py

# the lifting's ring wait on the RTL of the sample input and the lifting, with the copies that
# must fail (about 20 minutes, outside CI; from 2.1 on)
.PHONY: ring-wait
ring-wait: $(SOURCES_DEP)
	cd $(SOURCES) && python3 -m pytest -q tests/test_ring_wait.py

lock: $(SOURCES_DEP)
	signoff validate $(RELEASE_CONFIG)
	signoff run $(RELEASE_CONFIG) --only lock,design --out build/signoff-lock

# The locked testbench on the release's RTL
bench: $(SOURCES_DEP)
	BENCH_RTL=$(SOURCES)/rtl tb/run_bench.sh

# The twelve runs of the locked testbench give the same figures on the release's RTL (2.1 or 2.2)
# as on 2.0's, and each run checks every output word against the model.
.PHONY: bench-figures
bench-figures: $(SOURCES_DEP)
	BENCH_BUILD=build/bench-2.0 BENCH_RTL=rtl tb/run_bench.sh > build/bench-2.0.txt 2>&1 || { cat build/bench-2.0.txt; exit 1; }
	BENCH_BUILD=build/bench-$(RELEASE) BENCH_RTL=$(SOURCES)/rtl tb/run_bench.sh > build/bench-$(RELEASE).txt 2>&1 || { cat build/bench-$(RELEASE).txt; exit 1; }
	@grep '^FIGURE' build/bench-2.0.txt > build/bench-2.0.figures
	@grep '^FIGURE' build/bench-$(RELEASE).txt > build/bench-$(RELEASE).figures
	@test -s build/bench-2.0.figures || { echo "the 2.0 runs printed no figure"; exit 1; }
	@if cmp -s build/bench-2.0.figures build/bench-$(RELEASE).figures; then \
	  echo "2.0 and $(RELEASE) give the same $$(wc -l < build/bench-$(RELEASE).figures) figures in the twelve runs:"; cat build/bench-$(RELEASE).figures; \
	else \
	  echo "the figures of $(RELEASE) differ from 2.0's:"; diff build/bench-2.0.figures build/bench-$(RELEASE).figures; exit 1; \
	fi

# unit testbenches of the release's sources: lifting, store and sample input, lanes, rate
# control, output, ring, and two slices on one ring; from 2.1 on also the slice cases (the worst
# input gaps found, and from 2.2 on commits while rst_n is held)
.PHONY: units
units: $(SOURCES_DEP)
	cd $(SOURCES) && python3 tests/unit_dwt.py
	cd $(SOURCES) && python3 tests/unit_store.py
	cd $(SOURCES) && python3 tests/unit_lane.py
	$(MAKE) -C $(SOURCES)/tb/unit/rate
	$(MAKE) -C $(SOURCES)/tb/unit/cod
	$(SOURCES)/tb/unit/ring/run.sh
	$(SOURCES)/tb/unit/ring/run_chain.sh
ifneq ($(ECO_RELEASE),)
	cd $(SOURCES) && python3 tests/unit_slice.py
endif

# The slice elaborated with one and three lanes, which must bring no error and no warning that
# the default of two lanes does not already give; from 2.1 on, zero and four lanes must stop
# elaboration with the slice's own error.
LANE_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
  tb/cells/sg13g2_slgcp_1.sv
LANE_LOGS := build/lanes-$(RELEASE)
LANE_RTL = $(if $(SOURCES_MADE),$(addprefix $(SOURCES)/,$(RTL)),$(RTL))
.PHONY: elaborate-lanes
elaborate-lanes: $(SOURCES_DEP)
	@mkdir -p $(LANE_LOGS)
	@for lanes in 2 1 3; do \
	  verilator --lint-only -Wall -Wno-fatal -GLANES=$$lanes --top-module $(DESIGN) $(LANE_RTL) $(LANE_MODELS) \
	    > $(LANE_LOGS)/lanes_$$lanes.log 2>&1 || { \
	    grep -m 20 '^%Error' $(LANE_LOGS)/lanes_$$lanes.log; \
	    echo "LANES=$$lanes does not elaborate, see $(LANE_LOGS)/lanes_$$lanes.log"; \
	    exit 1; }; \
	  grep '^%Warning' $(LANE_LOGS)/lanes_$$lanes.log > $(LANE_LOGS)/warnings_$$lanes.txt || true; \
	done
	@failed=0; \
	for lanes in 1 3; do \
	  if cmp -s $(LANE_LOGS)/warnings_2.txt $(LANE_LOGS)/warnings_$$lanes.txt; then \
	    echo "LANES=$$lanes elaborates with no error and no new warning"; \
	  else \
	    echo "the warnings of LANES=$$lanes differ from those of LANES=2:"; \
	    diff $(LANE_LOGS)/warnings_2.txt $(LANE_LOGS)/warnings_$$lanes.txt | grep '^[<>]'; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
ifneq ($(ECO_RELEASE),)
	@for lanes in 0 4; do \
	  if verilator --lint-only -Wno-fatal -Werror-USERERROR -GLANES=$$lanes --top-module $(DESIGN) \
	    $(LANE_RTL) $(LANE_MODELS) > $(LANE_LOGS)/lanes_$$lanes.log 2>&1; then \
	    echo "LANES=$$lanes elaborates, but the slice takes one to three lanes"; exit 1; \
	  fi; \
	  grep -q "LANES is $$lanes, and the slice takes one to three lanes" $(LANE_LOGS)/lanes_$$lanes.log || { \
	    echo "LANES=$$lanes fails without the slice's own error, see $(LANE_LOGS)/lanes_$$lanes.log"; exit 1; }; \
	  echo "LANES=$$lanes stops elaboration with the slice's error"; \
	done
endif

# CI runs its four branches side by side: sign-off's RTL checks, the unit testbenches, the model
# tests and proofs, and the flow through placement with its checks.
.PHONY: ci-signoff ci-tests ci-units ci-pytest ci-flow
ci:
	$(if $(SOURCES_MADE),$(MAKE) $(SOURCES_MADE))
	$(MAKE) -j 4 --output-sync=target ci-signoff ci-units ci-pytest ci-flow SOURCES_READY=1

# the release's RTL checks, and release 2.0's bench on its own RTL
ci-signoff: $(SOURCES_DEP)
	signoff run $(RELEASE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 6
ifneq ($(ECO_RELEASE),)
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-ci-2.0 -j 6
endif

ci-tests: ci-units ci-pytest

ci-units:
	$(MAKE) units
	$(MAKE) elaborate-lanes
ifneq ($(ECO_RELEASE),)
	$(MAKE) bench-figures
endif

ci-pytest: $(SOURCES_DEP)
	cd $(SOURCES) && python3 -m pytest -q tests $(if $(SOURCES_MADE),--ignore=tests/test_ring_wait.py)

# the 2.0 flow through placement with its checks, and for 2.1 and 2.2 the patched RTL's synthesis
# proved equal to that RTL (the ECOs start from routed databases, outside CI)
ci-flow:
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan
ifeq ($(RELEASE),2.1)
	$(MAKE) eco-synth-equiv
else ifeq ($(RELEASE),2.2)
	$(MAKE) eco22-synth-equiv
endif

clean:
	rm -rf $(FLOW)

# clock tree: trees, the SDC again against them, repair at both corners
.PHONY: cts
LATE := flow/corners.tcl flow/timing_report.tcl flow/clock_report.tcl flow/memory_hold.tcl flow/parasitics.tcl
$(eval $(call stage,9_cts,cts,$(LATE) $(FLOW)/8_place.odb))
cts: $(FLOW)/9_cts.odb
	@cat $(FLOW)/reports/cts_slack.rpt $(FLOW)/reports/cts_clocks.rpt

# routing: global, antennas, detailed, fill
.PHONY: route
$(eval $(call stage,10_route,route,$(LATE) $(FLOW)/9_cts.odb))
$(FLOW)/$(DESIGN).route.def: $(FLOW)/10_route.odb
route: $(FLOW)/10_route.odb
	@cat $(FLOW)/reports/global_route_slack.rpt $(FLOW)/reports/route_slack.rpt

# post-route ECO: repair on extracted wires, incremental route of the touched nets, fill
.PHONY: eco
$(eval $(call stage,11_eco,eco,$(LATE) $(FLOW)/10_route.odb))
$(FLOW)/$(DESIGN).eco.def: $(FLOW)/11_eco.odb

# each mode's timing at both corners, before and after the ECO
MODE_TIMING := $(call hashed,flow/mode_timing.tcl $(COMMON) $(SDC) $(LATE))
$(FLOW)/reports/route_%_slack.rpt: $(MODE_TIMING) $(call hashed,$(FLOW)/10_route.odb)
	MODE=$* TAG=route LAYOUT=$(FLOW)/10_route.odb $(PNR_RUN) flow/mode_timing.tcl > $(LOGS)/route_$*_timing.log 2>&1 || (tail -20 $(LOGS)/route_$*_timing.log; exit 1)
$(FLOW)/reports/eco_%_slack.rpt: $(MODE_TIMING) $(call hashed,$(FLOW)/11_eco.odb)
	MODE=$* TAG=eco LAYOUT=$(FLOW)/11_eco.odb $(PNR_RUN) flow/mode_timing.tcl > $(LOGS)/eco_$*_timing.log 2>&1 || (tail -20 $(LOGS)/eco_$*_timing.log; exit 1)

eco: $(FLOW)/11_eco.odb $(foreach tag,route eco,$(foreach mode,func shift,$(FLOW)/reports/$(tag)_$(mode)_slack.rpt))
	@cat $(FLOW)/reports/eco_hold_spread.rpt
	@for file in $^; do case $$file in *_slack.rpt) echo "$$file"; cat $$file;; esac; done

# hand-off views, each written from the release's final database or its DEF into VIEW_DIR, and
# gathered with the sign-off report of the same run

.PHONY: finish handoff
MACRO_NAMES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACRO_NAMES),$(SRAM)/lef/$(macro).lef)
FAST_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(MACRO_NAMES),$(MEMORIES)/$(macro)_fast_1p32V_m55C.lib)
VIEW_INPUTS := $(call hashed,flow/final_db.tcl $(COMMON) $(KIT_LEFS) $(SLOW_LIBS)) $(VIEW_HASH)/final.odb.sha256
TIMING_INPUTS := $(call hashed,flow/corners.tcl flow/parasitics.tcl $(FAST_LIBS) $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules /opt/signoff/sdc.tcl)

# The final database and DEF are hashed under fixed names too, so that the views follow FINAL_DB
# and FINAL_DEF when they are pointed back to an earlier choice.
$(VIEW_HASH)/final.odb.sha256: $(FINAL_DB) FORCE
$(VIEW_HASH)/final.def.sha256: $(FINAL_DEF) FORCE
$(VIEW_HASH)/final.odb.sha256 $(VIEW_HASH)/final.def.sha256:
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Views run side by side under make -j, so each takes fewer threads than a stage.
export VIEW_THREADS ?= 4

# GDS with the cells' and memories' layouts
$(VIEW_DIR)/$(DESIGN).gds: $(VIEW_HASH)/final.def.sha256 $(call hashed,flow/stream_gds.py $(PLATFORM)/sg13g2.map $(KIT_LEFS) \
  $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACRO_NAMES),$(SRAM)/gds/$(macro).gds))
	@mkdir -p $(VIEW_LOGS)
	$(PYTHON_EXE) flow/stream_gds.py --def $(FINAL_DEF) --map $(PLATFORM)/sg13g2.map \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --gds $(PLATFORM)/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(MACRO_NAMES),--lef $(SRAM)/lef/$(macro).lef --gds $(SRAM)/gds/$(macro).gds) \
	  --out $@ > $(VIEW_LOGS)/stream.log 2>&1 || (tail -20 $(VIEW_LOGS)/stream.log; exit 1)

# netlist and abstract
$(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).lef &: $(call hashed,flow/finish.tcl) $(VIEW_INPUTS)
	@mkdir -p $(VIEW_LOGS)
	FLOW_RESULTS=$(VIEW_DIR) FINAL_DB=$(FINAL_DB) $(PNR_RUN) flow/finish.tcl > $(VIEW_LOGS)/finish.log 2>&1 || (tail -20 $(VIEW_LOGS)/finish.log; exit 1)

# constraints of each mode, func and shift
$(VIEW_DIR)/$(DESIGN).%.sdc: $(call hashed,flow/sdc_view.tcl $(SDC)) $(VIEW_INPUTS) $(TIMING_INPUTS)
	@mkdir -p $(VIEW_LOGS)
	FLOW_RESULTS=$(VIEW_DIR) MODE=$* FINAL_DB=$(FINAL_DB) $(PNR_RUN) flow/sdc_view.tcl > $(VIEW_LOGS)/sdc_$*.log 2>&1 || (tail -20 $(VIEW_LOGS)/sdc_$*.log; exit 1)

# Liberty and SPEF at each corner
# The Liberty's constraints leave out set_driving_cell, which would add the port driver to every arc.
VIEW_SDC := $(VIEW_DIR)/views/$(DESIGN).func.sdc
$(VIEW_SDC): $(call hashed,$(SDC))
	@mkdir -p $(@D)
	for file in $(SDC); do grep -v '^\s*set_driving_cell' $$file > $(@D)/$$(basename $$file) || exit 1; done
	! grep -n '^[^#]*set_driving_cell' $(addprefix $(@D)/,$(notdir $(SDC)))

$(VIEW_DIR)/$(DESIGN)_%.lib $(VIEW_DIR)/$(DESIGN)_%.spef: $(call hashed,flow/timing_view.tcl) $(VIEW_INPUTS) $(TIMING_INPUTS) $(VIEW_SDC)
	@mkdir -p $(VIEW_LOGS)
	FLOW_RESULTS=$(VIEW_DIR) CORNER=$* VIEW_SDC=$(VIEW_SDC) FINAL_DB=$(FINAL_DB) $(PNR_RUN) flow/timing_view.tcl > $(VIEW_LOGS)/view_$*.log 2>&1 || (tail -20 $(VIEW_LOGS)/view_$*.log; exit 1)

# scan chain order for the chip's test insertion, checked against the stitching
$(VIEW_DIR)/$(DESIGN).scan_chains.csv: $(call hashed,flow/scan_order.tcl $(LOGS)/scan_stitch.log) $(VIEW_INPUTS)
	@mkdir -p $(VIEW_LOGS)
	FLOW_RESULTS=$(VIEW_DIR) STITCH_LOG=$(LOGS)/scan_stitch.log FINAL_DB=$(FINAL_DB) $(PNR_RUN) flow/scan_order.tcl > $(VIEW_LOGS)/scan_order.log 2>&1 || (tail -20 $(VIEW_LOGS)/scan_order.log; exit 1)
	@grep "^scan order:" $(VIEW_LOGS)/scan_order.log

# pass-through pin order for the chip, checked for the same x on both edges
doc/pass_through_pins.csv: $(VIEW_HASH)/final.def.sha256 $(call hashed,flow/pin_order.py)
	python3 flow/pin_order.py --def $(FINAL_DEF) --out $@

# integration figures of the final layout, with what moved against the release before it (2.1's
# final layout for 2.2, 2.0's for 2.1, release 1.1's for 2.0); run after finish
# (INTEGRATION_AGAINST= leaves the comparison out)
ifeq ($(RELEASE),2.2)
INTEGRATION_AGAINST ?= $(ECO)/$(DESIGN).def
INTEGRATION_AGAINST_NAME ?= release 2.1
else ifeq ($(RELEASE),2.1)
INTEGRATION_AGAINST ?= $(FLOW)/$(DESIGN).eco.def
INTEGRATION_AGAINST_NAME ?= release 2.0
else
INTEGRATION_AGAINST ?= build/release-1.1/build/eco/$(DESIGN).def
INTEGRATION_AGAINST_NAME ?= release 1.1
endif
INTEGRATION_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(foreach macro,$(MACRO_NAMES),$(SRAM)/lef/$(macro).lef)
.PHONY: integration-figures
integration-figures: doc/integration_figures.rst
doc/integration_figures.rst: $(VIEW_HASH)/final.def.sha256 $(call hashed,flow/integration_figures.py $(INTEGRATION_LEFS) \
  $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).scan_chains.csv $(INTEGRATION_AGAINST))
	python3 flow/integration_figures.py --def $(FINAL_DEF) --lef $(VIEW_DIR)/$(DESIGN).lef \
	  --scan-chains $(VIEW_DIR)/$(DESIGN).scan_chains.csv --tech-lef $(PLATFORM)/lef/sg13g2_tech.lef \
	  $(foreach macro,$(MACRO_NAMES),--macro-lef $(SRAM)/lef/$(macro).lef) \
	  $(if $(INTEGRATION_AGAINST),--against $(INTEGRATION_AGAINST) --against-name "$(INTEGRATION_AGAINST_NAME)") --out $@

# GDS layers of the release that differ from the release before it (2.1's for 2.2, 2.0's for 2.1),
# for the chip's masks
LAYERS_BEFORE := $(if $(filter 2.2,$(RELEASE)),$(ECO)/final,$(FLOW))/$(DESIGN).gds
LAYERS_BEFORE_RELEASE := $(if $(filter 2.2,$(RELEASE)),2.1,2.0)
.PHONY: layer-changes
layer-changes: $(VIEW_DIR)/$(DESIGN).gds
	@test -f $(LAYERS_BEFORE) || { echo "$(LAYERS_BEFORE) is missing: make finish RELEASE=$(LAYERS_BEFORE_RELEASE) builds it"; exit 1; }
	$(PYTHON_EXE) flow/layer_changes.py --before $(LAYERS_BEFORE) --after $(VIEW_DIR)/$(DESIGN).gds \
	  --names $(PLATFORM)/sg13g2.map

build/release-1.1/build/eco/$(DESIGN).def:
	$(MAKE) release-1.1 RELEASE_GOAL=eco-layout

VIEWS := $(addprefix $(VIEW_DIR)/$(DESIGN),.gds .v .lef .func.sdc .shift.sdc _slow.lib _fast.lib _slow.spef _fast.spef .scan_chains.csv) \
  doc/pass_through_pins.csv
finish: $(VIEWS) doc/layout.png

# The gather builds nothing, and fails on a view that is newer than the sign-off report.
handoff:
	python3 flow/handoff.py --out $(HANDOFF_DIR) --signoff $(SIGNOFF_DIR) $(VIEWS)

# own checks of the routed block: floorplan, utilization and layers, the packer loop, memory input hold
.PHONY: check-route
check-route: $(FINAL_DEF) $(FINAL_DB)
	python3 flow/check_floorplan.py --settings flow/settings.tcl --def $(FINAL_DEF) --derive
	@mkdir -p $(VIEW_LOGS) $(VIEW_DIR)/reports
	FLOW_RESULTS=$(VIEW_DIR) LAYOUT=$(FINAL_DB) $(PNR_RUN) flow/check_timing.tcl > $(VIEW_LOGS)/check_timing.log 2>&1 || (tail -8 $(VIEW_LOGS)/check_timing.log; exit 1)
	@cat $(VIEW_DIR)/reports/check_timing.rpt

# the whole sign-off of the release's routed block, with the project's own checks
.PHONY: signoff
# SIGNOFF_FLAGS takes --record or --release.
signoff: eco $(RELEASE_LAYOUTS) finish check-route scan-check xcheck
	signoff run $(RELEASE_CONFIG) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS)

# Releases 1.0, 1.1, 2.0, 2.1 and 2.2, each rebuilt and signed off from its own commit in a clone under build/.
# RELEASE_FLAGS=--release applies the release bars; RELEASE_GOAL names another target of that
# commit's Makefile, such as eco-layout for the layouts alone.
RELEASE_1.0 := 4435315
RELEASE_1.1 := bd71cf7
RELEASE_2.0 := b47c041
RELEASE_2.1 := c8b9337
RELEASE_2.2 := f27b36d
RELEASE_GOAL ?= signoff
.PHONY: release-1.0 release-1.1 release-2.0 release-2.1 release-2.2
release-1.0 release-1.1 release-2.0 release-2.1 release-2.2: release-%:
	rm -rf build/release-$*
	git clone -q --no-checkout . build/release-$*
	git -C build/release-$* checkout -q --detach $(RELEASE_$*)
	$(MAKE) -C build/release-$* $(RELEASE_GOAL) SIGNOFF_FLAGS="$(RELEASE_FLAGS)"

# Release 2.1 is an ECO of release 2.0. Its RTL and test changes are patches that apply to a copy
# of the 2.0 sources in build/eco/src; the 2.0 files stay as they are, so the targets above still
# rebuild the 2.0 database that the ECO starts from.
ECO_PATCHES := eco/rtl.patch eco/test.patch
ECO_COPIED := rtl model tb tests flow
ECO_INPUTS := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied
$(ECO_SRC)/applied: $(call hashed,$(ECO_PATCHES) $(ECO_INPUTS))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

# Release 2.2 is an ECO of release 2.1. Its patches apply to a copy of the 2.1 sources in
# build/eco-2.2/src, and its ECO starts from the 2.1 final database, which the targets above
# still rebuild.
ECO22_PATCHES := eco/2.2/rtl.patch eco/2.2/test.patch
eco22_hashed = $(addprefix $(ECO22)/hash/,$(addsuffix .sha256,$(1)))

.PHONY: eco22-sources
eco22-sources: $(ECO22_SRC)/applied
$(ECO22_SRC)/applied: $(call eco22_hashed,$(ECO22_PATCHES) $(ECO_PATCHES) $(ECO_INPUTS)) | $(ECO_SOURCES_DEP)
	rm -rf $(ECO22_SRC)
	mkdir -p $(ECO22_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(ECO22_SRC)/
	for patch in $(ECO22_PATCHES); do patch -p1 -s -d $(ECO22_SRC) < $$patch || exit 1; done
	@touch $@

# The stages of an ECO release: target prefix, build folder, script, start database and DEF, the
# target that builds them, and the script's environment. Each release keeps its own hashes, and
# its start is hashed by a rule that does not name it as a prerequisite, so nothing here can
# start a rebuild of the release before it.
define eco_stages
$(2)/hash/%.sha256: % FORCE
	@mkdir -p $$(@D)
	@sha256sum $$* | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(addprefix $(2)/src/,$(RTL)): $(if $(SOURCES_READY),,$(2)/src/applied)

.PHONY: $(1)-synth $(1)-layout $(1)-synth-equiv $(1)-equiv
$(1)-synth: $(2)/synth/$(DESIGN).v
$(2)/synth/$(DESIGN).v: $(addprefix $(2)/hash/,$(addsuffix .sha256,$(addprefix $(2)/src/,$(RTL)) $(SDC) $(TOOL_FILES)))
	@mkdir -p $$(@D) $(2)/logs
	rm -rf $(2)/synth/stages
	$(SYNTH_RUN) $(2)/synth $(addprefix $(2)/src/,$(RTL)) > $(2)/logs/synth.log 2>&1 || (tail -20 $(2)/logs/synth.log; exit 1)
	@grep -h "$(SYNTH_SUMMARY)" $(2)/logs/synth.log

$(2)/hash/start.sha256: FORCE | $(4)
	@mkdir -p $$(@D)
	@for file in $(4); do test -f $$$$file || { echo "$$$$file is missing: make $(5) builds it"; exit 1; }; done
	@sha256sum $(4) | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/$(DESIGN).odb: $(addprefix $(2)/hash/,$(addsuffix .sha256,$(3) $(COMMON) $(SDC) $(LATE) $(2)/synth/$(DESIGN).v)) $(2)/hash/start.sha256
	@mkdir -p $(2)/logs $(2)/reports
	$(6) ECO_RESULTS=$(2) $(PNR_RUN) $(3) > $(2)/logs/eco.log 2>&1 || (tail -20 $(2)/logs/eco.log; exit 1)
$(2)/$(DESIGN).def $(2)/$(DESIGN).v: $(2)/$(DESIGN).odb

$(2)/reports/layout_%_slack.rpt: $(addprefix $(2)/hash/,$(addsuffix .sha256,flow/mode_timing.tcl $(COMMON) $(SDC) $(LATE) $(2)/$(DESIGN).odb))
	@mkdir -p $(2)/logs
	FLOW_RESULTS=$(2) MODE=$$* TAG=layout LAYOUT=$(2)/$(DESIGN).odb $(PNR_RUN) flow/mode_timing.tcl > $(2)/logs/layout_$$*_timing.log 2>&1 || (tail -20 $(2)/logs/layout_$$*_timing.log; exit 1)

$(1)-layout: $(2)/$(DESIGN).odb $(foreach mode,func shift,$(2)/reports/layout_$(mode)_slack.rpt)
	@cat $(2)/reports/eco_summary.rpt
	@for mode in func shift; do echo "$$$$mode"; cat $(2)/reports/layout_$$$${mode}_slack.rpt; done

$(1)-synth-equiv: $(2)/synth/$(DESIGN).v
	$(EQUIV_RUN) --top $(DESIGN) --netlist $(2)/synth/$(DESIGN).v --stages $(2)/synth/stages \
	  --work $(2)/equiv-synth --budget $(EQUIV_BUDGET) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --clock clk --clock ring_clk --reset rst_n --reset ring_rst_n $(addprefix $(2)/src/,$(RTL))

$(1)-equiv: $(2)/$(DESIGN).v
	$(EQUIV_RUN) --top $(DESIGN) --netlist $(2)/$(DESIGN).v --stages $(2)/synth/stages \
	  --work $(2)/equiv --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --clock clk --clock ring_clk --reset rst_n --reset ring_rst_n $(addprefix $(2)/src/,$(RTL))
endef

# 2.1 on the 2.0 post-route ECO stage's database, 2.2 on the 2.1 ECO's
$(eval $(call eco_stages,eco,$(ECO),eco/eco.tcl,$(FLOW)/11_eco.odb $(FLOW)/$(DESIGN).eco.def,eco,))
$(eval $(call eco_stages,eco22,$(ECO22),eco/2.2/eco.tcl,$(ECO)/$(DESIGN).odb $(ECO)/$(DESIGN).def,eco-layout,ECO_START=$(ECO)))
