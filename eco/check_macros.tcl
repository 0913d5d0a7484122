# Every macro of the revision in the base's place and orientation
set base_odb $::env(HYST_BASE_ODB)
set revision_odb $::env(HYST_ODB)

proc macro_places {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set places [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    }
  }
  odb::dbDatabase_destroy $db
  return $places
}

set base [macro_places $base_odb]
set revision [macro_places $revision_odb]

# A trial may shift one macro, to see the check fail
if {[info exists ::env(HYST_SHIFT_MACRO)] && $::env(HYST_SHIFT_MACRO) ne ""} {
  set name [lindex [dict keys $revision] 0]
  set place [dict get $revision $name]
  lset place 1 [expr {[lindex $place 1] + $::env(HYST_SHIFT_MACRO)}]
  dict set revision $name $place
  puts "check_macros: $name shifted by $::env(HYST_SHIFT_MACRO) database units"
}

set misses 0
dict for {name place} $base {
  if {![dict exists $revision $name]} {
    puts "FAIL macro $name is missing from the revision"
    incr misses
  } elseif {[lrange [dict get $revision $name] 0 3] ne [lrange $place 0 3]} {
    puts "FAIL macro $name: base $place, revision [dict get $revision $name]"
    incr misses
  }
}
dict for {name place} $revision {
  if {![dict exists $base $name]} {
    puts "FAIL macro $name is not in the base"
    incr misses
  }
}
if {![dict size $base]} {
  puts "FAIL no macro in $base_odb"
  incr misses
}
if {$misses} {
  puts "FAIL check_macros: $misses of [dict size $base] macros differ from the base"
  exit 1
}
puts "PASS check_macros: [dict size $base] macros keep their place and orientation"
