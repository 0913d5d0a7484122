# Flops of the link-choice loop, by the name patterns of the settings

proc loop_flops {} {
  global loop_registers
  set flops [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set plain [string map {\\ {}} [$inst getName]]
    foreach group $loop_registers {
      lassign $group label patterns
      foreach pattern $patterns {
        if {[string match $pattern $plain]} {
          dict lappend flops $label [$inst getName]
          break
        }
      }
    }
  }
  return $flops
}

proc loop_pins {names pin} {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "lib_pin_name == $pin"]
  }
  return $pins
}
