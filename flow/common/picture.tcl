# Layout picture of a database, with M7 to M9 hidden so that the top's straps do not cover the
# rest. Reads DPRX_PICTURE_DB and writes DPRX_PICTURE_PNG, DPRX_PICTURE_WIDTH pixels wide.
read_db $::env(DPRX_PICTURE_DB)
set hidden {}
foreach layer {M7 M8 M9} {
  append hidden "gui::set_display_controls {Layers/$layer} visible false; "
}
gui::show "gui::fit; $hidden save_image -width $::env(DPRX_PICTURE_WIDTH) $::env(DPRX_PICTURE_PNG)" false
if {![file exists $::env(DPRX_PICTURE_PNG)]} {
  puts "picture: no image written"
  exit 1
}
