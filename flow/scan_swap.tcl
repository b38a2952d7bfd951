# Scan flop swap

# Find scan enable
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_map [dict create {*}$scan_swap]
set swapped 0

# Rebuild each flop on its scan master
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_map $old_master]} {
    continue
  }
  set new_master [[ord::get_db] findMaster [dict get $scan_map $old_master]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net

  # Park scan input on own output until stitching
  set output [$scan_inst findITerm Q]
  set output_net [$output getNet]
  if {$output_net == "NULL"} {
    set output_net [odb::dbNet_create $block ${name}_q]
    $output connect $output_net
  }
  [$scan_inst findITerm SCD] connect $output_net
  incr swapped
}
puts "Scan swap: $swapped flops on scan masters"

# Put the scan enable of every clock gate on scan_en
# Synthesis ties SCE of the gates that it infers low, so shift would clock none of the flops behind them.
set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_clock_gates} {
    continue
  }
  set gate_enable [$inst findITerm SCE]
  set net [$gate_enable getNet]
  if {$net != "NULL" && [$net getName] eq [$scan_enable_net getName]} {
    continue
  }
  $gate_enable disconnect
  $gate_enable connect $scan_enable_net
  incr gates_moved
}
puts "Scan swap: $gates_moved clock gates moved onto scan enable"
