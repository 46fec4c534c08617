set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macro origins are kept on the site grid in x, and on the M4 pitch in y so that the pins sit on tracks
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc put_macro {inst x y orientation} {
  set x [snap $x 0.054]
  set y [snap $y 0.048]
  # place_macro takes the lower-left corner of the turned outline
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# MACROS
set sample_buffer [find_macro fakeregfile_128x64 *u_sample_buffer*]
set output_buffer [find_macro fakeregfile_128x64 *u_output_buffer*]
set weights {}
foreach index {0 1 2 3} {
  lappend weights [find_macro fakeram_256x128 *u_weight_$index*]
}
set gate_memory [find_macro fakeram7_64x256 *u_gate_mem*]

set strip_width 20.0                   ;# west and east logic strips
set channel_width 14.0                 ;# between the macros of a weight pair
set gate_channel_width 22.0            ;# west of the gate memory
set weight_width [macro_width [lindex $weights 0]]
set gate_width [macro_width $gate_memory]

# South band, west to east. fakeram pins are on the west edge, so MY turns them east.
put_macro $sample_buffer $core_x0 $core_y0 MY
set pair0_x [expr {$core_x0 + $strip_width}]
put_macro [lindex $weights 0] $pair0_x $core_y0 MY
put_macro [lindex $weights 1] [expr {$pair0_x + $weight_width + $channel_width}] $core_y0 R0

set pair1_x [expr {$core_x1 - $strip_width - 2 * $weight_width - $channel_width}]
put_macro [lindex $weights 2] $pair1_x $core_y0 MY
put_macro [lindex $weights 3] [expr {$pair1_x + $weight_width + $channel_width}] $core_y0 R0
put_macro $output_buffer [expr {$core_x1 - [macro_width $output_buffer]}] $core_y0 R0

# The gate memory's 520 pins face west, so its channel there is wider than the one behind it
set pair0_x1 [expr {$pair0_x + 2 * $weight_width + $channel_width}]
put_macro $gate_memory [expr {$pair0_x1 + $gate_channel_width}] $core_y0 R0

# KEEP-OUTS
# Rows stop 2.16 um short of every macro, so no cell sits under or against one
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc bus_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Spreads ports evenly over an edge stretch, first name at the low end
proc spread_pins {names edge from to layer} {
  global core_margin core_x1 core_y1
  set die_x1 [expr {$core_x1 + $core_margin}]
  set die_y1 [expr {$core_y1 + $core_margin}]
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $pitch}]
    switch $edge {
      west  { set location [list 0.0 $along] }
      east  { set location [list $die_x1 $along] }
      north { set location [list $along $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set die_height [expr {$core_y1 + $core_margin}]
set die_width [expr {$core_x1 + $core_margin}]
set middle [expr {$die_width / 2.0}]

# West edge, sample-in stream just above the sample buffer, which its words go to
set stream_bottom 40.0
set stream_top 100.0
set sample_pins [concat [bus_ports sample_in_data*] sample_in_first sample_in_valid sample_in_ready]
spread_pins $sample_pins west $stream_bottom $stream_top $pin_layer_horizontal

# East edge, task-out stream just above the output buffer, which its words come from
set task_pins [concat [bus_ports task_out_data*] [bus_ports task_out_task*] task_out_valid task_out_ready]
spread_pins $task_pins east $stream_bottom $stream_top $pin_layer_horizontal

# North edge: clocks and resets in the middle, AXI write channels west of them,
# read channels east, scan ports towards the corners
spread_pins {rst_n clk axi_clk s_axi_aresetn} north [expr {$middle - 1.5}] [expr {$middle + 1.5}] $pin_layer_vertical
set write_pins [concat [bus_ports s_axi_awaddr*] [bus_ports s_axi_awprot*] s_axi_awvalid s_axi_awready \
                  [bus_ports s_axi_wdata*] [bus_ports s_axi_wstrb*] s_axi_wvalid s_axi_wready \
                  [bus_ports s_axi_bresp*] s_axi_bvalid s_axi_bready]
spread_pins $write_pins north [expr {$middle - 50.0}] [expr {$middle - 4.0}] $pin_layer_vertical
set read_pins [concat [bus_ports s_axi_araddr*] [bus_ports s_axi_arprot*] s_axi_arvalid s_axi_arready \
                 [bus_ports s_axi_rdata*] [bus_ports s_axi_rresp*] s_axi_rvalid s_axi_rready]
spread_pins $read_pins north [expr {$middle + 4.0}] [expr {$middle + 40.0}] $pin_layer_vertical
spread_pins [concat scan_en [bus_ports scan_in*]] north 8.0 [expr {$middle - 56.0}] $pin_layer_vertical
spread_pins [bus_ports scan_out*] north [expr {$middle + 46.0}] [expr {$die_width - 8.0}] $pin_layer_vertical

# PORT REGISTERS
# The streams leave about 300 ps inside the block, so their registers are kept in
# strips along the west and east pins
source $flow_lib/regions.tcl
set strip_bottom [expr {$stream_bottom - 2.0}]
set strip_top [expr {$stream_top + 2.0}]
keep_in_region intake_registers [list $core_x0 $strip_bottom [expr {$core_x0 + 10.0}] $strip_top] \
  [port_registers sample_in_*]
keep_in_region output_registers [list [expr {$core_x1 - 10.0}] $strip_bottom $core_x1 $strip_top] \
  [port_registers task_out_*]
