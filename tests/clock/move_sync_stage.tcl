# Copy of a layout with a synchronizer stage on a far leaf

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sync $::env(CLOCK_SYNC)

# Read the layout
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach size {256x32 256x64 512x64} {
  read_lef $sram_dir/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Find the second stage's clock pin
set flops {}
foreach inst [$block getInsts] {
  if {[string match "$sync.second_q*" [$inst getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 1} {
  puts "move_sync_stage: FAIL found [llength $flops] second stages of $sync"
  exit 1
}
set flop [lindex $flops 0]
set pin [$flop findITerm CLK]
set leaf [$pin getNet]
lassign [$pin getAvgXY] found pin_x pin_y

# Pick the leaf of the same clock farthest from the flop
# A leaf net is one that a clock buffer drives to flops.
set clock [expr {[string match *clk_reg* [$leaf getName]] ? "clk_reg" : "clk"}]
set farthest ""
set distance 0
foreach net [$block getNets] {
  set name [$net getName]
  if {$net eq $leaf || ![string match "clknet_leaf_*" $name] || [string match *clk_reg* $name] != ($clock eq "clk_reg")} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set far [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$far > $distance} {
    set distance $far
    set farthest $net
  }
}
if {$farthest eq ""} {
  puts "move_sync_stage: FAIL no other leaf net of $clock"
  exit 1
}

# Move the pin and drop both nets' routing
# The layout is then timed from the placement.
$pin disconnect
$pin connect $farthest
foreach net [list $leaf $farthest] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $::env(CLOCK_BAD_DB)
puts [format "move_sync_stage: moved [$flop getName] from %s to %s, %.0f um away, into %s" \
  [$leaf getName] [$farthest getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] $::env(CLOCK_BAD_DB)]
