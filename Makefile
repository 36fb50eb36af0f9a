# hte_slice: RTL to a placed design, its checks and CI
include tools/tools.mk

DESIGN := hte_slice
FLOW := build/flow
HASH := $(FLOW)/hash
LOGS := $(FLOW)/logs
CONFIG := signoff/$(DESIGN).toml

RTL := rtl/hte_pkg.sv $(filter-out rtl/hte_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := $(wildcard constraints/$(DESIGN).*.sdc)
COMMON := flow/settings.tcl flow/load.tcl $(TOOL_FILES)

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
	@grep -h "FLOW-040" $(LOGS)/synth.log

# floorplan: die, memories, pins, scan flops and power grid
$(eval $(call stage,1_floorplan,floorplan,$(FLOW)/synth/$(DESIGN).v))
$(eval $(call stage,2_macros,macros,$(FLOW)/1_floorplan.odb))
$(eval $(call stage,3_pins,pins,$(FLOW)/2_macros.odb))
$(eval $(call stage,4_scan,scan_swap,$(FLOW)/3_pins.odb))
$(eval $(call stage,5_pdn,pdn,$(FLOW)/4_scan.odb))
floorplan: $(FLOW)/5_pdn.odb

# placement: a first global placement, the chains stitched on it, then the final placement
$(eval $(call stage,6_global,global_place,$(FLOW)/5_pdn.odb))
$(eval $(call stage,7_stitched,scan_stitch,$(FLOW)/6_global.odb))
$(eval $(call stage,8_place,place,$(FLOW)/7_stitched.odb))
$(FLOW)/$(DESIGN).place.def $(FLOW)/$(DESIGN).place.v: $(FLOW)/8_place.odb
place: $(FLOW)/8_place.odb
	@cat $(FLOW)/reports/place_slack.rpt

# layout picture
picture: doc/layout.png
doc/layout.png: $(call hashed,$(FLOW)/$(DESIGN).route.def flow/picture.tcl)
	LAYOUT=$(FLOW)/$(DESIGN).route.def IMAGE=$@ $(VIEWER_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; exit 1)

# checks
equiv: $(FLOW)/$(DESIGN).place.v
	$(EQUIV_RUN) --top $(DESIGN) --netlist $(FLOW)/$(DESIGN).place.v --stages $(FLOW)/synth/stages \
	  --work $(FLOW)/equiv --budget $(EQUIV_BUDGET) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --clock clk --clock ring_clk --reset rst_n --reset ring_rst_n $(RTL)

early: $(FLOW)/$(DESIGN).place.def
	signoff run $(CONFIG) --early $(FLOW)/$(DESIGN).place.def --out build/signoff-early

check-floorplan: $(FLOW)/$(DESIGN).place.def
	python3 flow/check_floorplan.py --settings flow/settings.tcl --def $(FLOW)/$(DESIGN).place.def

# four-state simulation from reset: no control output unknown
.PHONY: xcheck
xcheck:
	XCHECK_BUILD=build/xcheck tools/xcheck.sh

# scan shift through every chain of the placed netlist
scan-check: $(FLOW)/$(DESIGN).place.v
	tools/scan_shift.sh $(FLOW)/$(DESIGN).place.v $(LOGS)/scan_stitch.log

lock:
	signoff validate $(CONFIG)
	signoff run $(CONFIG) --only lock,design --out build/signoff-lock

bench:
	tb/run_bench.sh

# unit testbenches: lifting, store and sample input, lanes, rate control,
# output, ring, and two slices on one ring
.PHONY: units
units:
	python3 tests/unit_dwt.py
	python3 tests/unit_store.py
	python3 tests/unit_lane.py
	$(MAKE) -C tb/unit/rate
	$(MAKE) -C tb/unit/cod
	tb/unit/ring/run.sh
	tb/unit/ring/run_chain.sh

ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) units
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan
	if [ -d tests ] && find tests -name 'test_*.py' | grep -q .; then python3 -m pytest -q tests; fi

clean:
	rm -rf $(FLOW)

# clock tree: trees, the SDC again against them, repair at both corners
.PHONY: cts
LATE := flow/corners.tcl flow/timing_report.tcl flow/clock_report.tcl
$(eval $(call stage,9_cts,cts,$(LATE) $(FLOW)/8_place.odb))
cts: $(FLOW)/9_cts.odb
	@cat $(FLOW)/reports/cts_slack.rpt $(FLOW)/reports/cts_clocks.rpt

# routing: global, antennas, detailed, fill
.PHONY: route
$(eval $(call stage,10_route,route,$(LATE) $(FLOW)/9_cts.odb))
$(FLOW)/$(DESIGN).route.def: $(FLOW)/10_route.odb
route: $(FLOW)/10_route.odb
	@cat $(FLOW)/reports/global_route_slack.rpt $(FLOW)/reports/route_slack.rpt

# hand-off views: GDS, netlist, constraints, abstract, and Liberty at each corner
.PHONY: finish
MACRO_NAMES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEW_SDC := $(FLOW)/views/$(DESIGN).func.sdc

$(FLOW)/$(DESIGN).gds: $(call hashed,$(FLOW)/$(DESIGN).route.def flow/stream_gds.py)
	$(PYTHON_EXE) flow/stream_gds.py --def $(FLOW)/$(DESIGN).route.def --map $(PLATFORM)/sg13g2.map \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --gds $(PLATFORM)/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(MACRO_NAMES),--lef $(SRAM)/lef/$(macro).lef --gds $(SRAM)/gds/$(macro).gds) \
	  --out $@ > $(LOGS)/stream.log 2>&1 || (tail -20 $(LOGS)/stream.log; exit 1)

$(FLOW)/$(DESIGN).v $(FLOW)/$(DESIGN).sdc $(FLOW)/$(DESIGN).lef &: $(call hashed,flow/finish.tcl $(COMMON) $(SDC) $(LATE) $(FLOW)/10_route.odb)
	$(PNR_RUN) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || (tail -20 $(LOGS)/finish.log; exit 1)

# The views' constraints leave out set_driving_cell, which would add the port driver to every arc.
$(VIEW_SDC): $(SDC)
	@mkdir -p $(@D)
	for file in $(SDC); do grep -v '^set_driving_cell' $$file > $(@D)/$$(basename $$file); done

$(FLOW)/$(DESIGN)_%.lib: $(call hashed,flow/timing_view.tcl $(COMMON) $(LATE) $(FLOW)/10_route.odb) $(VIEW_SDC)
	CORNER=$* VIEW_SDC=$(VIEW_SDC) $(PNR_RUN) flow/timing_view.tcl > $(LOGS)/view_$*.log 2>&1 || (tail -20 $(LOGS)/view_$*.log; exit 1)

# pass-through pin order for the chip, checked for the same x on both edges
doc/pass_through_pins.csv: $(call hashed,$(FLOW)/$(DESIGN).route.def flow/pin_order.py)
	python3 flow/pin_order.py --def $(FLOW)/$(DESIGN).route.def --out $@

finish: $(addprefix $(FLOW)/$(DESIGN),.gds .v .sdc .lef _slow.lib _fast.lib) doc/layout.png doc/pass_through_pins.csv

# own checks of the routed block: floorplan, utilization and layers, the packer loop, memory input hold
.PHONY: check-route
check-route: $(FLOW)/$(DESIGN).route.def $(FLOW)/10_route.odb
	python3 flow/check_floorplan.py --settings flow/settings.tcl --def $(FLOW)/$(DESIGN).route.def
	$(PNR_RUN) flow/check_timing.tcl > $(LOGS)/check_timing.log 2>&1 || (tail -8 $(LOGS)/check_timing.log; exit 1)
	@cat $(FLOW)/reports/check_timing.rpt

# the whole sign-off of the routed block, with the project's own checks
.PHONY: signoff
signoff: finish check-route scan-check xcheck
	signoff run $(CONFIG) --out build/signoff
