# Synthesis of hte_slice: gatesyn tools/synth.tcl OUT RTL...
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# technology and views
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $memories/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $memories/lib/${macro}_slow_1p08V_125C.lib
}

# cells the layout adds or swaps in itself
# Scan flops come in by the floorplan's swap, delay cells only through hold repair, and the
# clock gates only where the RTL instantiates them.
set_dont_use {
  sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dl*
}

# registers as written
# Registers stay one to one with the RTL, so the sign-off's comparison with the RTL can pair them.
set_reset_inputs {rst_n ring_rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# unit report
# With UNIT_REPORT set, the units keep their borders, each built where it stands, so the cell count
# of each can be read. That netlist is for the report alone and never goes to the layout.
# With UNIT_REPORT set to modules, every module keeps its border, for the area breakdown by structure.
if {[info exists ::env(UNIT_REPORT)] && $::env(UNIT_REPORT) eq "modules"} {
  set_keep_hierarchy -all -in_place
} elseif {[info exists ::env(UNIT_REPORT)]} {
  set_keep_hierarchy -in_place {
    hte_dwt hte_smp hte_store hte_rate hte_cod hte_ring hte_pt
    hte_lane hte_lane_queue hte_lane_decode hte_lane_cleanup hte_lane_refine
    hte_lane_magsgn_packer hte_lane_vlc_packer hte_lane_writer
  }
}

# top parameters from SYNTH_PARAMETERS, as words NAME=VALUE (LANES=3)
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}

read_rtl -top hte_slice {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff $root/constraints/hte_slice.func.sdc

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/hte_slice.v
