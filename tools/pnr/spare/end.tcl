# The router's own check finds opens, dead ends, rings and loose joints by metal alone. A
# ring on a tie net, where the router reached one pin twice, carries no signal and is only
# counted; any other fault fails the stage.
utl::teeStringBegin
set wiring_faults [check_wiring -verbose]
set listing [utl::teeStringEnd]
set tie_rings [regexp -all -line {^Loop spare_\S+_tie } $listing]
set listed [regexp -all -line {^(Loop|Open|Dead end|Joint|Loose|Short)\M} $listing]
lappend ::spare_checks [list "Wiring faults (router's check)" $wiring_faults] \
  [list "Rings on tie nets among them" $tie_rings]
if {$listed != $wiring_faults} {
  lappend ::spare_failures "check_wiring counted $wiring_faults faults but listed $listed that this stage can read"
} elseif {$wiring_faults > $tie_rings} {
  lappend ::spare_failures "check_wiring found [expr {$wiring_faults - $tie_rings}] wiring faults beside the rings on tie nets"
}
