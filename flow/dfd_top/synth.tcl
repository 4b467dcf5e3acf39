# The partitions' local parameters would be written onto their black-box instances, where the
# timer's netlist reader rejects them, so they are dropped here
foreach partition {dfd_slice dfd_selector} {
  set listing [tee -q -s result.string dump t:$partition]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $listing] {
    setparam -unset $name t:$partition
  }
}

# Stations with the same input (west and east broadcast, the three partition resets) would be
# merged into one register that cannot sit beside both destinations, so they are kept apart
setattr -set keep 1 dfd_top/*_station* {t:$dff} %i
