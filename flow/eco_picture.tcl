# Picture of an ECO database: every instance that the ECO added, moved or
# resized (a change of footprint, not of threshold flavour) is marked on the
# placed cells with a cross of two 8.5 um rulers, which the GUI labels with
# their length, so that it shows at the picture's scale. The frozen database
# is read into a second database of its own.
#
#   ECO_PICTURE_ODB=ECO.odb FROZEN_DB=FROZEN.odb PICTURE_PNG=OUT.png \
#   QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 1 -gui flow/eco_picture.tcl
foreach name {ECO_PICTURE_ODB FROZEN_DB PICTURE_PNG} {
  if {![info exists ::env($name)]} { error "eco picture: $name is not set" }
}
read_db $::env(ECO_PICTURE_ODB)
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set frozen_block [[$frozen_db getChip] getBlock]
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} $master_name ""]
}
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { continue }
  set old [$frozen_block findInst [$inst getName]]
  if {$old ne "NULL" && [$old getLocation] eq [$inst getLocation] \
      && [footprint [[$old getMaster] getName]] eq [footprint [[$inst getMaster] getName]]} { continue }
  lappend changed $inst
}
set count [llength $changed]
puts "eco picture: $count instances added, moved or resized"
if {$count == 0} { error "eco picture: no changed instance found" }
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Rulers" visible true
foreach inst $changed {
  gui::highlight_inst [$inst getName] 0
  lassign [$inst getLocation] x y
  set x [expr {double($x) / [$block getDbUnitsPerMicron]}]
  set y [expr {double($y) / [$block getDbUnitsPerMicron]}]
  gui::add_ruler [expr {$x - 3}] [expr {$y - 3}] [expr {$x + 3}] [expr {$y + 3}] "" "" 1
  gui::add_ruler [expr {$x - 3}] [expr {$y + 3}] [expr {$x + 3}] [expr {$y - 3}] "" "" 1
}
set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}] \
  [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]] -resolution 0.125 $::env(PICTURE_PNG)
