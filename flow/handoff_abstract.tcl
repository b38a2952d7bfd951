# Hand-off abstract and netlists

set flow_dir [file dirname [info script]]
source [file join $flow_dir level.tcl]
source_settings common
set_thread_count $thread_count
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# Read the routed design, name port nets after their ports and write the netlist
set ::env(NETLIST_DEF) $::env(HANDOFF_DEF)
set ::env(NETLIST_VERILOG) $views/$design.v
source [file join $flow_dir .. scripts write_netlist.tcl]

# Write the physical netlist for the chip's LVS, with every cell and its supply pins
# The supply taps stay ports, each assigned to the VDD or VSS net that joins them in the layout.
write_verilog -include_pwr_gnd $views/${design}_physical.v
puts "handoff: wrote $views/${design}_physical.v"

# Write the abstract, blocking each used layer over the whole die
# Each supply tap stays a pin of its own, under the name that the GDS labels it with.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "handoff: wrote $views/$design.lef"

# Keep the renamed design for the timing sessions, so that the parasitics name the netlist's nets
write_def $work/$design.named.def
puts "handoff: wrote $work/$design.named.def"
