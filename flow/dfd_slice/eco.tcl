# Slice ECO: the scan_en leaf at the kernel store split in two

# The leaf's BUFx16f drives 127 SE pins and two buffers from the north end of a 14 um column of registers,
# through 82 um of mostly M3 and M2, and the far pins' slew (0.36 ns at SS, 0.38 ns at FF, where the pins
# are heavier) comes from that wire rather than from the driver. A larger driver would not help, so the
# loads in the far half move to a new buffer placed among them.
set register_pin [get_pins -quiet {u_kernel_store.g_beat[0].part[22]_reg/SE}]
if {[llength $register_pin] != 1} {
  error "the kernel store's register u_kernel_store.g_beat\[0\].part\[22\]_reg has no SE pin"
}
set leaf [get_nets -of_objects $register_pin]

set driver {}
set loads {}
foreach pin [get_pins -of_objects $leaf] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "[get_full_name $pin] has no shape"
  }
  if {[get_property $pin direction] eq "output"} {
    lappend driver $x $y
  } else {
    lappend loads [list $pin $x $y]
  }
}
if {[llength $driver] != 2} {
  error "[get_full_name $leaf] has no single driver"
}
lassign $driver driver_x driver_y

set reach 0
foreach load $loads {
  lassign $load pin x y
  set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
}

set far_pins {}
set sum_x 0
set sum_y 0
foreach load $loads {
  lassign $load pin x y
  if {2 * (abs($x - $driver_x) + abs($y - $driver_y)) > $reach} {
    lappend far_pins $pin
    incr sum_x $x
    incr sum_y $y
  }
}
set count [llength $far_pins]
if {$count < 2 || $count == [llength $loads]} {
  error "[get_full_name $leaf] has $count of [llength $loads] loads in its far half, nothing to split"
}

set units [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {double($sum_x) / $count / $units}] [expr {double($sum_y) / $count / $units}]]
puts [format "eco: %s drives %d loads up to %.1f um away, %d of them move to a buffer at (%.2f, %.2f) um" \
  [get_full_name $leaf] [llength $loads] [expr {double($reach) / $units}] $count {*}$location]

insert_buffer -load_pins $far_pins -buffer_cell BUFx16f_ASAP7_75t_R -location $location \
  -buffer_name eco_scan_en_buffer -net_name eco_scan_en_far
