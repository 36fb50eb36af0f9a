# Tool commands and options for the Makefile

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
# the log line that sums up a synthesis (cells, registers, area, estimated slack)
SYNTH_SUMMARY := FLOW-040

# place and route (OpenROAD commands and Tcl)
PNR := laypnr
PNR_RUN = $(PNR) -exit

# pictures
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# equivalence
EQUIV_SCRIPT := tools/equiv.py
EQUIV_RUN = python3 $(EQUIV_SCRIPT)
EQUIV_BUDGET := 1800

# simulation
SIM := poppy

TOOL_FILES := tools/tools.mk tools/synth.tcl tools/equiv.py
