source $base_design_dir/floorplan.tcl

# SAMPLE-IN CLOCK GATE
# The input registers' gate takes its enable from sample_in_valid through one gate, within
# the port budget, and its clock pin sits about 166 ps ahead of its registers. Its SLVT
# twin needs about 25 ps less setup at ENA.
proc gates_enabled_from {port_name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [[$inst findITerm ENA] getNet]
    if {$enable eq "NULL"} {
      continue
    }
    foreach iterm [$enable getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] eq $port_net} {
          lappend gates $inst
        }
      }
    }
  }
  return [lsort -unique $gates]
}

set sample_gates [gates_enabled_from sample_in_valid]
if {[llength $sample_gates] != 1} {
  error "expected one clock gate enabled from sample_in_valid, found [llength $sample_gates]"
}
foreach gate $sample_gates {
  set master [[$gate getMaster] getName]
  set fast [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL]]
  $gate swapMaster $fast
  puts "Clock gate [$gate getName]: $master to [$fast getName]"
}
