# ----------------------------------------------------------------
# utilization.tcl  cell, macro and core areas of one level
# ----------------------------------------------------------------

source flow/kit.tcl

set layout     $::env(HIER_LAYOUT)
set level      $::env(HIER_LEVEL)
set report     $::env(HIER_REPORT)
set macro_plan $::env(HIER_MACROS)
set target     $::env(HIER_UTILIZATION_PCT)
set tolerance  $::env(HIER_UTILIZATION_TOLERANCE)
if {![file readable $layout]} {
  error "missing file $layout"
}

# A DEF is read against the kit's views, for the rejected case
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$layout holds [$block getName], not $level"
}

# ----------------------------------------------------------------
# Areas
# ----------------------------------------------------------------

set core       [$block getCoreArea]
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
set macros     [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    dict lappend macros [$master getName] [$inst getName]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
    set tap_area [expr {$tap_area + $size}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $size}]
    incr cells
  }
}
if {$core_area <= $macro_area} {
  error "the macros cover the whole core of $level"
}

# ----------------------------------------------------------------
# Figures
# ----------------------------------------------------------------

set free_utilization [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]
set utilization      [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set handle [open $report w]
puts $handle [format "%-26s %s" level $level]
puts $handle [format "%-26s %d" cells $cells]
puts $handle [format "%-26s %.1f" core_area_um2 $core_area]
puts $handle [format "%-26s %.1f" macro_area_um2 $macro_area]
puts $handle [format "%-26s %.1f" cell_area_um2 $cell_area]
puts $handle [format "%-26s %.1f" tap_area_um2 $tap_area]
puts $handle [format "%-26s %.2f" free_utilization_pct $free_utilization]
puts $handle [format "%-26s %.2f" utilization_pct $utilization]

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

set failures 0
proc result {ok name detail} {
  puts $::handle [format "%-6s%-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

dict for {master planned} $macro_plan {
  set placed [expr {[dict exists $macros $master] ? [llength [dict get $macros $master]] : 0}]
  result [expr {$placed == $planned}] macros_$master "$placed placed, $planned planned"
}
dict for {master names} $macros {
  if {![dict exists $macro_plan $master]} {
    result 0 macros_$master "[llength $names] placed, none planned"
  }
}
if {$target ne ""} {
  result [expr {abs($utilization - $target) <= $tolerance}] utilization_$level \
    [format "%.2f%%, target %g%% within %g points" $utilization $target $tolerance]
}
close $handle
if {$failures > 0} {
  error "$failures utilization checks of $level failed"
}
