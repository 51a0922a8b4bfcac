# Clock net rule

# The rule goes on after the repairs at global route, so the global routes of
# these nets were planned without it and the detailed router keeps the extra
# spacing inside their guides.
set block [ord::get_db_block]

# Double spacing on the clock nets between the trunk and the leaves
# These nets run up to 1.5 mm on met3 and met4 and drive only clock buffers and
# gates, so the spacing takes their coupling off the insertion delay and skew.
# Nets that drive registers or macro clock pins keep the default rule, which keeps
# the leaf level's thousands of short wires out of the rule's extra demand.
set clock_rule [$block findNonDefaultRule trk_clock_spacing]
if {$clock_rule eq "NULL"} {
  set clock_rule [odb::dbTechNonDefaultRule_create $block trk_clock_spacing]
  foreach layer_name {met1 met2 met3 met4} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set layer_rule [odb::dbTechLayerRule_create $clock_rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
  }
}

# The trunk from the test mux keeps the signal type that synthesis gave clk_core
proc clock_tree_net {net} {
  if {[$net isSpecial]} {
    return 0
  }
  if {[$net getSigType] ne "CLOCK" && [$net getName] ne "clk_core"} {
    return 0
  }
  set loads 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal] && [[$term getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set master [[$term getInst] getMaster]
    if {[$master isBlock] || ![regexp {__(clkbuf|clkinv|clkdlybuf|sdlclkp|dlclkp|nand2|buf)_} [$master getName]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

set ruled 0
foreach net [$block getNets] {
  if {[clock_tree_net $net]} {
    $net setNonDefaultRule $clock_rule
    incr ruled
  }
}
puts "route_clock_rule: double spacing on $ruled clock nets"
