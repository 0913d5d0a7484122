# ASAP7 views used by every stage

proc kit_vt_name {vt} {
  return [dict get {L LVT R RVT SL SLVT} $vt]
}

# Standard-cell Liberty of one corner (SS, TT or FF), primary threshold voltage first
proc kit_liberty {corner} {
  global flow_platform flow_vt
  set files {}
  foreach vt $flow_vt {
    set name [kit_vt_name $vt]
    foreach group {AO OA SIMPLE} {
      lappend files $flow_platform/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_211120.lib.gz
    }
    lappend files $flow_platform/lib/NLDM/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
    lappend files $flow_platform/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}

# The macros have one view for every corner
proc kit_macro_liberty {} {
  global flow_platform flow_macros
  set files {}
  foreach macro $flow_macros {
    lappend files $flow_platform/lib/NLDM/$macro.lib
  }
  return $files
}

proc kit_lef {} {
  global flow_platform flow_vt flow_macros
  set files [list $flow_platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $flow_vt {
    lappend files $flow_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $flow_macros {
    lappend files $flow_platform/lef/$macro.lef
  }
  return $files
}

# OpenROAD: both timing corners, the slow one first
proc kit_read_liberty {} {
  define_corners slow fast
  foreach file [concat [kit_liberty SS] [kit_macro_liberty]] {
    read_liberty -corner slow $file
  }
  foreach file [concat [kit_liberty FF] [kit_macro_liberty]] {
    read_liberty -corner fast $file
  }
}

# OpenROAD: technology and cells, then timing
proc kit_read_views {} {
  foreach file [kit_lef] {
    read_lef $file
  }
  kit_read_liberty
}

# Parasitic estimates per layer, from the kit's correlation, with clock wires on M5
proc kit_set_rc {} {
  global pdn_m8_resistance pdn_m9_resistance place_clock_layer
  set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
  set_layer_rc -layer M8 -resistance $pdn_m8_resistance -capacitance 0
  set_layer_rc -layer M9 -resistance $pdn_m9_resistance -capacitance 0
  foreach via {V1 V2 V3} {
    set_layer_rc -via $via -resistance 1.72E-02
  }
  foreach via {V4 V5} {
    set_layer_rc -via $via -resistance 1.18E-02
  }
  foreach via {V6 V7} {
    set_layer_rc -via $via -resistance 8.20E-03
  }
  set_layer_rc -via V8 -resistance 6.30E-03
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
  set_wire_rc -clock -layer $place_clock_layer
}
