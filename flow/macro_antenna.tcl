# MACRO PIN DIODES
# The SRAM abstracts carry no antenna values, so check_antennas cannot see a long wire that ends on
# a macro input, nor one that a macro output drives into a gate. A diode is placed beside each
# macro input and beside each gate input that a macro output drives, then legalized.
# The flow sources this file inside a procedure, so the procedure below shares these as globals.
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc add_diode {net x y} {
  set name "macro_diode_$::diode_count"
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diode_count
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [$pin_box xMin]
    set y [$pin_box yMin]

    # Macro inputs
    if {[$iterm isInputSignal]} {
      add_diode $net $x $y
      continue
    }

    # Gates behind macro outputs
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          set load_box [[$load getInst] getBBox]
          add_diode $net [$load_box xMin] [$load_box yMin]
        }
      }
    }
  }
}
puts "macro_antenna: $::diode_count diodes"

global_connect
detailed_placement
check_placement -verbose

# This file is the flow's hook ahead of global routing, so the router's capacity is set here too.
source flow/grt_capacity.tcl
