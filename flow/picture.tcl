foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Without a window, display settings go to save_image as options.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
if {[catch {save_image -resolution [expr {$height / $::env(PICTURE_HEIGHT)}] {*}$options $::env(PICTURE_PNG)} message]} {
  puts "picture: $message"
  exit 1
}
exit
