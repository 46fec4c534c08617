# The router's own check finds opens, dead ends and loose joints by metal alone, which
# a net with a partial wire would pass in the flow's count of nets without wire
set wiring_faults [check_wiring]
lappend ::eco_checks [list "Wiring faults (router's check)" $wiring_faults]
if {$wiring_faults > 0} {
  lappend ::eco_failures "check_wiring found $wiring_faults wiring faults after the ECO route"
}
