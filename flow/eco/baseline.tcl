source [file join [file dirname [file normalize [info script]]] common.tcl]

load_eco_stage $::env(ECO_START_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set figures [time_modes]
set handle [open $results/eco_0_baseline.slack w]
puts $handle $figures
close $handle
write_report 0_baseline [slack_lines $figures ""]
