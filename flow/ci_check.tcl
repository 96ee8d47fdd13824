# ----------------------------------------------------------------
# ci_check.tcl  constraint, macro and supply checks after placement
# ----------------------------------------------------------------

source flow/open.tcl
source flow/util.tcl

set failures 0

proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts [format "PASS  %s" $name]
    return
  }
  puts [format "FAIL  %s (%d)" $name [llength $problems]]
  foreach problem [lrange $problems 0 19] {
    puts "      $problem"
  }
  incr ::failures
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------

set unmatched {}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend unmatched $line
  }
}
verdict sdc_matches $unmatched

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_text [utl::redirectStringEnd]
set unconstrained {}
set listing 0
foreach line [split $setup_text "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)} $line -> endpoint]} {
    lappend unconstrained $endpoint
  } else {
    set listing 0
  }
}
verdict unconstrained_endpoints $unconstrained

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
set illegal {}
foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {![$macro isPlaced]} {
    lappend illegal "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name lies outside the core"
  }
  foreach other $macros {
    if {$other ne $macro && [$other getName] > $name} {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend illegal "$name overlaps [$other getName]"
      }
    }
  }
}
verdict macro_placement $illegal

# ----------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------

# Cells are not on rows before legalization, so the grid is checked alone
# and each cell's supply pins by their nets.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning {*}$grid_check_options} message]} {
    lappend unconnected "$net: $message"
  }
}
verdict supplies $unconnected

if {$failures > 0} {
  puts "CI PLACE FAIL: $failures checks"
  exit 1
}
puts "CI PLACE PASS"
