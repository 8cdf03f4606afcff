set views $::env(HANDOFF_DIR)
file mkdir $views/work
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# netlists, with and without fill, taps and decaps
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $views/garda_ren.v
write_verilog -include_pwr_gnd $views/garda_ren_physical.v

# The M8 straps join the M9 pins of each supply, so the abstract shows both, and the top's grid can land on
# either. The database is not written back.
set m8 [$tech findLayer M8]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bpin [odb::dbBPin_create [$net get1stBTerm]]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m8} {
        odb::dbBox_create $bpin $m8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

# abstract
# Signals route on M1 to M7 only, so the obstructions stop there and the top keeps M8 and M9 for its grid.
write_abstract_lef -bloat_occupied_layers $views/work/garda_ren_bloated.lef
set input [open $views/work/garda_ren_bloated.lef]
set output [open $views/garda_ren.lef w]
set obstruction 0
set kept 1
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
    set kept 1
  } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set kept [expr {$layer in {M1 M2 M3 M4 M5 M6 M7}}]
  }
  if {$kept} {
    puts $output $line
  }
}
close $input
close $output
