# LIBRARIES
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
# From the clock tree on, a stage names its corners before it sources this file: the SS Liberty then goes to
# the corner slow and the FF Liberty to fast, and repair and timing see both.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# DESIGN
set flow_dir $env(FLOW_DIR)
if {$env(STEP) eq "floorplan"} {
  read_verilog $env(INPUT)
  link_design $env(TOP)
} else {
  read_db $env(INPUT)
}
read_sdc $env(SDC_FILE)

# WIRES
source $env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops power grid analysis: take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Signals stay on M2 to M7, so that M8 and M9 carry power alone.
if {$env(STEP) ne "floorplan"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# CELLS
# Repair keeps to the cells that synthesis may use: no thin x1p or xp cells, no DFFHQx4 (no scan twin), and
# scan flops and clock gates only where the flow or the RTL places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}

# Repair buffers and inverters stay out of SLVT, whose share of instances is capped at 28%.
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}

set buffer_cell BUFx4_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R

# DERIVATIVES
# A derivative's layout keeps these scripts. Its own settings file sets derivative(NAME) for each value that
# differs from this layout's, and the scripts take their values through setting.
array set derivative {}
if {[info exists env(LAYOUT_SETTINGS)] && $env(LAYOUT_SETTINGS) ne ""} {
  source $env(LAYOUT_SETTINGS)
}

proc setting {name value} {
  upvar 1 $name variable
  if {[info exists ::derivative($name)]} {
    set value $::derivative($name)
  }
  set variable $value
}

proc save_step {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# cell instances of one master pattern, by query on the block
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
