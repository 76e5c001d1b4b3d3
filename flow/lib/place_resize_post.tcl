# Placement resize wrap-up: free the nets that place_resize.tcl kept from the fan-out cap
if { [info exists ::place_resize_kept] } {
  set block [ord::get_db_block]
  foreach name $::place_resize_kept {
    [$block findNet $name] setDoNotTouch 0
  }
  puts "place resize: [llength $::place_resize_kept] kept nets freed"
}
