source $::env(FLOW_DESIGN_DIR)/setup.tcl

# A chip of four copies of the block, one in each orientation, on the platform's
# tracks, where the router must find an access point at every signal pin of the LEF
# abstract. Each origin is the lower left corner of the turned outline, in nm. The pins
# stay on the tracks only where the origin is twice the track offset less the outline's
# size, modulo the 48 nm pitch: 0 for R0, 24 nm in x for MY (M5) and 36 nm in y for MX
# (M4).
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(HANDOFF_LEF)

set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] chip]
set master [$db findMaster $design]
set copies {
  R0   19968  19968
  MY   250008 19968
  MX   19968  200004
  R180 250008 200004
}
foreach {orientation x y} $copies {
  set inst [odb::dbInst_create $block $master copy_$orientation]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set net [odb::dbNet_create $block "copy_$orientation/[$mterm getName]"]
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
$block setDieArea [odb::new_Rect 0 0 480000 380000]
source $platform/openRoad/make_tracks.tcl

set_thread_count $::env(FLOW_THREADS)
pin_access
puts "HANDOFF-ACCESS done"
