# Verilog netlist of a DEF

# Read kit views and the layout
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(NETLIST_DEF)
set block [ord::get_db_block]

# Rename internal nets that carry a port's name
# The Verilog writer would join such a net to the port and give the port two drivers.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm != "NULL" && [$bterm getNet] ne $net} {
    $net rename "${name}_internal"
    puts "netlist: net $name is not on its port, renamed ${name}_internal"
    incr renamed
  }
}

# Give each port's net the port's name
# The Verilog writer drops the assign that would join an input port to a net of another name.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  if {[llength [$net getBTerms]] == 1} {
    $net rename [$bterm getName]
    incr renamed
  }
}
puts "netlist: $renamed nets renamed"

write_verilog $::env(NETLIST_VERILOG)
puts "netlist: wrote $::env(NETLIST_VERILOG)"
