source $::env(FLOW_DESIGN_DIR)/setup.tcl

# The layout's final DEF with the hand-off scan chain description added, read by the
# layout tool's own DEF reader as a chip's tools would read it. Each chain is listed
# back with its partitions and its elements in order, with the bits of each.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(HANDOFF_SCAN_LAYOUT)

set dft [[ord::get_db_block] getDft]
set out [open $::env(HANDOFF_SCAN_LIST) w]
set chains [$dft getScanChains]
foreach chain $chains {
  set partitions [$chain getScanPartitions]
  set names {}
  foreach partition $partitions {
    lappend names [$partition getName]
  }
  puts $out "chain [$chain getName] [join $names ,]"
  foreach partition $partitions {
    foreach list [$partition getScanLists] {
      foreach inst [$list getScanInsts] {
        puts $out "element [[$inst getInst] getName] [$inst getBits]"
      }
    }
  }
}
puts $out "HANDOFF-SCAN done [llength $chains] chains"
close $out
