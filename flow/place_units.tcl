# Unit regions for global placement

# Global placement alone put the detectors beside the leakage banks, which they
# never read, and wrapped the tracker round the list and history macros. Fence
# the tracker and the two detectors into regions chosen from the data flow for
# global placement only (flow/place_global.tcl removes the fences), so that
# repair and legalization later move cells freely. The derivation of the regions
# is in the specification's floorplan section.
set block [ord::get_db_block]

# Place the cells at the SRAM pins after the stock script's remove_buffers, which
# runs between this hook and global placement and would take out the pin buffers
if {$::env(GPL_TIMING_DRIVEN)} {
  if {[info commands trk_stock_remove_buffers] eq ""} {
    rename remove_buffers trk_stock_remove_buffers
    proc remove_buffers {args} {
      trk_stock_remove_buffers {*}$args
      source flow/macro_pins.tcl
    }
  }
} else {
  source flow/macro_pins.tcl
}
set dbu [$block getDefUnits]

source flow/unit_labels.tcl
set labels [unit_labels $block]
puts "place_units: [dict size $labels] cells labelled"

# Regions
# The band lies between the bank rows, and its rows start one halo inside it.
# The tracker takes the band from x = 290 um to 95 um short of the history
# macro, and the detectors the strips beside the pair and its corridors. The averager stays at the west end with
# the ingest unit: in the tracker's region the placed slack fell from -0.151 ns
# to -1.647 ns (runs rel6 and rel7). With the pair centred,
# the up detector and the list take the strip above the pair and the down
# detector the strip below it. With the pair low, both share the strip above it,
# the up detector in its upper half. The report and host logic take the strip east
# of the pair, where the report writes the host FIFO, and every other unit the
# band's west end, so that no logic fills the
# macro channels while their soft blockages are lifted. Each region is one box
# or boxes that touch, since global placement spreads a region's cells over the
# bounding box of its boxes.
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "place_units: no macro $pattern"
}
set halo [expr {10 * $dbu}]
set bank_up [macro_box u_avg.u_bank_up_a.*]
set bank_dn [macro_box u_avg.u_bank_dn_a.*]
set hist [macro_box u_tracker.*]
set list_macro [macro_box u_detlist.*]
set band_ly [expr {[$bank_dn yMax] + $halo}]
set band_uy [expr {[$bank_up yMin] - $halo}]
set west [expr {[$hist xMin] - $halo}]
set east [expr {[$list_macro xMax] + $halo}]
set pair_ly [expr {[$hist yMin] - $halo}]
set pair_uy [expr {[$hist yMax] + $halo}]

# Keep the detectors' strips clear of the routing corridors beside the pair
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  if {[$box xMax] <= [$hist xMin] || [$box xMin] >= [$list_macro xMax]} {
    continue
  }
  if {[$box yMax] <= $pair_ly && [$box yMax] > $pair_ly - 100 * $dbu} {
    set pair_ly [expr {min($pair_ly, [$box yMin])}]
  } elseif {[$box yMin] >= $pair_uy && [$box yMin] < $pair_uy + 100 * $dbu} {
    set pair_uy [expr {max($pair_uy, [$box yMax])}]
  }
}
set tracker_lx [expr {290 * $dbu}]

# The corridors take 36 um from each detector strip beside the pair, so the
# strips reach 95 um west of the pair, over the tracker's top and bottom rows
set strip_lx [expr {$west - 95 * $dbu}]
set core [$block getCoreArea]
set west_end [list [list [$core xMin] $band_ly $tracker_lx $band_uy]]
set east_end [list [list $east $band_ly [$core xMax] $band_uy]]

if {$pair_ly - $band_ly > 100 * $dbu} {
  set regions [dict create \
    u_tracker [list [list $tracker_lx $band_ly $strip_lx $band_uy]] \
    u_cfar_up [list [list $strip_lx $pair_uy $east $band_uy]] \
    u_cfar_dn [list [list $strip_lx $band_ly $east $pair_ly]] \
    west_end $west_end east_end $east_end]
  set list_group u_cfar_up
} else {
  set middle [expr {($pair_uy + $band_uy) / 2}]
  set regions [dict create \
    u_tracker [list [list $tracker_lx $band_ly $west $band_uy]] \
    u_cfar_up [list [list $west $middle $east $band_uy]] \
    u_cfar_dn [list [list $west $pair_uy $east $middle]] \
    west_end $west_end east_end $east_end]
  set list_group u_cfar_dn
}

# Lift the channels' soft blockages and the corridors' hard ones while the
# fences stand, since global placement counts every blockage against the free
# area of every region and then stops with GPL-0301. The rows under the
# corridors are cut, and no region reaches into them. flow/place_global.tcl
# puts the blockages back and clears the channels and corridors.
set ::trk_soft_blockages {}
set ::trk_hard_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft]} {
    lappend ::trk_soft_blockages $bounds
  } else {
    lappend ::trk_hard_blockages $bounds
  }
  odb::dbBlockage_destroy $blockage
}

# Fence each unit's cells, the detection list with the detector whose strip
# faces the list macro's read pins. East of the pair with the report and host
# logic (trials B and G) it left that strip at 65% cell area after placement
# repair against 71%, but its drop counts and busy flag then crossed the die to
# the ingest unit's registers: setup after the tree read -0.642 ns at
# u_ingest.u_regs.det_drops (trial G) against +0.027 ns with the list above the
# pair (trial H), and the global route overflowed by 139 tracks (G) against none
# (H)
set area [dict create]
dict for {unit boxes} $regions {
  set region [odb::dbRegion_create $block trk_$unit]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  dict set groups $unit [odb::dbGroup_create $region trk_$unit]
  dict set area $unit 0
}
# The report unit's one-hot word select joins no region: it drives the word
# multiplexer beside the track and loop registers, and fenced with the report unit
# at the east end its nets crossed the die twice in one cycle
set free 0
dict for {name unit} $labels {
  if {[string match {u_report.word_sel*} $name]} {
    incr free
    continue
  }
  # The report FIFO's reset synchronizers, one of them on the host clock, join
  # the host logic that they reset: at the west end with the other clock cells
  # (trial cRw36) the host clock's root net to their branch buffer ran 1.9 mm,
  # and its slew reached 0.989 ns at ss against 0.75 ns
  if {[string match {u_clocks.u_rst_rd.*} $name] || [string match {u_clocks.u_rst_wr.*} $name]} {
    set unit east_end
  }
  if {$unit eq "u_detlist"} {
    set unit $list_group
  }
  if {$unit in {u_host u_report}} {
    set unit east_end
  } elseif {![dict exists $groups $unit]} {
    set unit west_end
  }
  set inst [$block findInst $name]
  if {[$inst isFixed]} {
    continue
  }
  [dict get $groups $unit] addInst $inst
  set master [$inst getMaster]
  dict set area $unit [expr {[dict get $area $unit] + [$master getWidth] * double([$master getHeight])}]
}
puts "place_units: $free cells of the word select in no region"
dict for {unit boxes} $regions {
  set size 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set size [expr {$size + double($x2 - $x1) * ($y2 - $y1)}]
    puts [format "place_units: %s box %.0f %.0f %.0f %.0f um" $unit \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  }
  puts [format "place_units: %s has %.0f um2 of cells in %.0f um2 (%.1f%%)" $unit \
    [expr {[dict get $area $unit] / $dbu / $dbu}] [expr {$size / $dbu / $dbu}] [expr {100 * [dict get $area $unit] / $size}]]
}
