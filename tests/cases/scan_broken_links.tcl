# ----------------------------------------------------------------
# scan_broken_links.tcl  slice with two broken scan links
# ----------------------------------------------------------------

# Chain 5 skips one flop, so it is one flop short and of the other polarity.
# Chain 2 has an open scan input in its middle.

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set flop [next_flop [[$inst findITerm Y] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index <= $position} {incr index} {
    set flop [next_flop $net]
    if {$flop eq ""} {
      utl::error FLW 90 "chain $chain ends before flop $position"
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# ----------------------------------------------------------------
# Skipped flop
# ----------------------------------------------------------------

set skipped [chain_flop 5 1000]
set after   [chain_flop 5 1001]
set link    [[$skipped findITerm SI] getNet]
[$after findITerm SI] disconnect
[$after findITerm SI] connect $link

# ----------------------------------------------------------------
# Open link
# ----------------------------------------------------------------

[[chain_flop 2 500] findITerm SI] disconnect
