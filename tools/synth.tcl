lassign $argv top file_list sdc out_dir
set parameters [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# SS only, in three flavours. RVT comes first because it holds the clock
# gate that the RTL instantiates and the port driver of the constraints.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
# Flops map only to DFFHQN x1 to x3, whose scan twins SDFH x1 to x3 the
# layout swaps in. The platform's bars on the small xp cells stay.
set barred {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
}
set_dont_use -quiet $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# SOURCES
set sources {}
set includes {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] \n] {
    set line [string trim [regsub {//.*|#.*} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes -I [string trimright $folder +]
    } else {
        lappend sources $line
    }
}
close $list_handle
set parameter_words {}
foreach parameter $parameters {
    lappend parameter_words -G $parameter
}
read_slang -top $top {*}$includes {*}$parameter_words {*}$sources

# REGISTERS
# Registers keep their RTL names and polarity, so that the checks against
# the RTL find each of them under its own name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A run with the hierarchy kept serves only to count cells by unit.
if {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)} {
    set_keep_hierarchy -all
}

# CONSTRAINTS AND BUILD
read_sdc -read_dir /opt/signoff $sdc
# Port budgets count from the registers' mean clock arrival, as after the
# clock tree. A zero latency keeps synthesis from crediting the tree's
# depth to input paths and charging it to output paths.
set_clock_latency 0 [all_clocks]
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv
