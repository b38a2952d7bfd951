# Spare search against broken copies of a final database

source [file join [file dirname [info script]] level.tcl]
source_settings common
source [file join [file dirname [info script]] spare_search.tcl]
set_thread_count $thread_count
read_db $::env(SPARE_SEARCH_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
index_instances $block
set register_name [lindex $::env(SPARE_SEARCH_AT) 0]
set register [find_register $register_name]
lassign [center $register] x y
puts "spare_search_bad_inputs: changes made in memory to $::env(SPARE_SEARCH_DB), searching from $register_name"

set passed 0
set failed 0
proc verdict {good title detail} {
  if {$good} {
    incr ::passed
    puts "  ok    $title: $detail"
  } else {
    incr ::failed
    puts "  FAIL  $title: $detail"
  }
}

proc is_free {inst} {
  regexp {^(spare_g\d+)_} [$inst getName] -> group
  set spares [free_spares $::block]
  return [expr {[dict exists $spares $group] && [lsearch -exact [dict get $spares $group] $inst] >= 0}]
}

proc nearest {master} {
  lassign [nearest_spares [free_spares $::block] [list $master] $::x $::y] insts distance
  return [list [lindex $insts 0] [format %.2f [expr {double($distance) / $::dbu}]]]
}

# Put a cell of the given master between a net and one input pin
proc insert_cell {master iterm from_net name} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType SIGNAL
  [$cell findITerm A] connect $from_net
  foreach out_iterm [$cell getITerms] {
    if {[$out_iterm getIoType] eq "OUTPUT" && [[$out_iterm getMTerm] getSigType] eq "SIGNAL"} {
      $out_iterm connect $net
    }
  }
  $iterm disconnect
  $iterm connect $net
  return $cell
}

proc register_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# Unchanged database: the nearest free spare of each kind is found, and some stand behind buffered tie nets
set buffered 0
dict for {group insts} [free_spares $block] {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver getIoType] eq "OUTPUT" && [[[$driver getInst] getMaster] getName] ne $spare_tie_low} {
            incr buffered
            break
          }
        }
      }
    }
  }
}
verdict [expr {$buffered > 0}] "unchanged database, spare inputs on buffered tie nets counted free" "$buffered inputs"

# A spare whose output now drives a net is taken as used
lassign [nearest sg13g2_nor2_1] used distance
set net [odb::dbNet_create $block spare_check_used]
$net setSigType SIGNAL
[$used findITerm Y] connect $net
lassign [nearest sg13g2_nor2_1] next next_distance
verdict [expr {![is_free $used] && $next ne $used}] "[$used getName] driving a net" \
  "was nearest at $distance um, now [$next getName] at $next_distance um"

# A spare input moved behind a buffer on a logic net is taken as used
lassign [nearest sg13g2_a21oi_1] logic distance
insert_cell sg13g2_buf_1 [$logic findITerm A1] [register_output $register] spare_check_logic
lassign [nearest sg13g2_a21oi_1] next next_distance
verdict [expr {![is_free $logic] && $next ne $logic}] "[$logic getName] input A1 behind a buffer on $register_name" \
  "was nearest at $distance um, now [$next getName] at $next_distance um"

# A spare input moved behind one more buffer on its own tie net stays free and nearest
lassign [nearest sg13g2_and2_1] tied distance
set tie_net [[$tied findITerm A] getNet]
insert_cell sg13g2_buf_2 [$tied findITerm A] $tie_net spare_check_buffer
lassign [nearest sg13g2_and2_1] next next_distance
verdict [expr {[is_free $tied] && $next eq $tied}] "[$tied getName] input A behind a further buffer on [$tie_net getName]" \
  "nearest [$next getName] at $next_distance um, was $distance um"

# A spare input behind a single inverter on its tie net is held high, so it is taken as used
lassign [nearest sg13g2_inv_2] high distance
set tie_net [[$high findITerm A] getNet]
insert_cell sg13g2_inv_1 [$high findITerm A] $tie_net spare_check_inverter
lassign [nearest sg13g2_inv_2] next next_distance
verdict [expr {![is_free $high] && $next ne $high}] "[$high getName] input A behind one inverter on [$tie_net getName]" \
  "was nearest at $distance um, now [$next getName] at $next_distance um"

# A spare input behind an inverter pair on its tie net is still low, so it stays free
lassign [nearest sg13g2_buf_1] low distance
set tie_net [[$low findITerm A] getNet]
set first [insert_cell sg13g2_inv_1 [$low findITerm A] $tie_net spare_check_pair_a]
insert_cell sg13g2_inv_1 [$low findITerm A] [[$first findITerm Y] getNet] spare_check_pair_b
lassign [nearest sg13g2_buf_1] next next_distance
verdict [expr {[is_free $low] && $next eq $low}] "[$low getName] input A behind an inverter pair on [$tie_net getName]" \
  "nearest [$next getName] at $next_distance um, was $distance um"

# A spare input tied through a buffer to another group's tie is taken as used
lassign [nearest sg13g2_inv_1] crossed distance
regexp {^(spare_g\d+)_} [$crossed getName] -> own_group
set other_tie ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_tie$} [$inst getName]] && [$inst getName] ne "${own_group}_tie"} {
    set other_tie $inst
    break
  }
}
insert_cell sg13g2_buf_1 [$crossed findITerm A] [[$other_tie findITerm L_LO] getNet] spare_check_crossed
lassign [nearest sg13g2_inv_1] next next_distance
verdict [expr {![is_free $crossed] && $next ne $crossed}] "[$crossed getName] input A behind a buffer on the net of [$other_tie getName]" \
  "was nearest at $distance um, now [$next getName] at $next_distance um"

# A spare flop with an open input is taken as used, and its clock pin is not read as an input
lassign [nearest $spare_flop] flop distance
[$flop findITerm D] disconnect
lassign [nearest $spare_flop] next next_distance
verdict [expr {![is_free $flop] && $next ne $flop && [is_free $next]}] "[$flop getName] input D open" \
  "was nearest at $distance um, now [$next getName] at $next_distance um"

# A register name that matches nothing, or several, is refused
foreach name [list ${register_name}_missing [lindex [split $register_name {[}] 0]] {
  set refused [catch {find_register $name} message]
  verdict $refused "register $name" [expr {$refused ? "refused, $message" : "taken as [$message getName]"}]
}

if {$failed} {
  puts "spare_search_bad_inputs: FAIL, a broken copy gave the wrong answer"
} else {
  puts "spare_search_bad_inputs: PASS, every broken copy gave the right answer"
}
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
