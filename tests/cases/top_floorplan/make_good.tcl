# ============================================================================
# make_good.tcl  Top floorplan with few cells, for the floorplan check
# ============================================================================

# The outline, lane array, keep-out and memory sites follow the design
# specification's floorplan table. The lane is an empty block of the lane's
# outline, and a handful of pins, cells, wires and supply shapes stand in
# for the rest.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/$macro.lef
}

set db [ord::get_db]
set tech [ord::get_db_tech]

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ============================================================================
# Outline
# ============================================================================

set lane_width  55.08
set lane_height 93.96
set channel     12.0
set edge        2.16
set spine       42.12
set row         0.27

set die_height [expr {2 * $lane_height + $spine + 2 * $edge}]
set die_width  [expr {0.054 * round(1.6 * $die_height / 0.054)}]

set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip ucn_top]
$block setDieArea [odb::Rect x 0 0 [dbu $die_width] [dbu $die_height]]
$block setCoreArea [odb::Rect x [dbu $edge] [dbu $edge] [dbu [expr {$die_width - $edge}]] [dbu [expr {$die_height - $edge}]]]

set library [odb::dbLib_create $db lane_outline $tech /]
set lane [odb::dbMaster_create $library ucn_lane]
$lane setWidth [dbu $lane_width]
$lane setHeight [dbu $lane_height]
$lane setType BLOCK
$lane setFrozen

proc place {name master x y orientation} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  return $inst
}

# ============================================================================
# Lanes
# ============================================================================

for {set index 0} {$index < 8} {incr index} {
  set x [expr {$edge + ($index % 4) * ($lane_width + $channel)}]
  if {$index < 4} {
    place u_lane$index ucn_lane $x $edge R0
  } else {
    place u_lane$index ucn_lane $x [expr {$edge + $lane_height + $spine}] MX
  }
}
set spine_bottom [expr {$edge + $lane_height}]
set spine_top [expr {$spine_bottom + $spine}]

# ============================================================================
# Keep-out
# ============================================================================

set strip_left [expr {$edge + 4 * $lane_width + 4 * $channel}]
set keepout_width [expr {$die_width - $strip_left}]
set keepout_height [expr {$row * ceil(0.1 * $die_width * $die_height / $keepout_width / $row)}]
odb::dbBlockage_create $block [dbu $strip_left] 0 [dbu $die_width] [dbu $keepout_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [dbu $strip_left] 0 [dbu $die_width] \
    [dbu [expr {$keepout_height - $row / 2}]]
}

# Rows of the strip, the first one on the keep-out's north edge
set site [[[$db findMaster BUFx2_ASAP7_75t_R] getLib] findSite asap7sc7p5t]
set sites [expr {int(round(($die_width - $edge - $strip_left) / 0.054))}]
for {set index 0} {$index < 20} {incr index} {
  odb::dbRow_create $block strip_$index $site [dbu $strip_left] [dbu [expr {$keepout_height + $index * $row}]] \
    [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $sites [dbu 0.054]
}

# ============================================================================
# Memories
# ============================================================================

proc size {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

set core_right [expr {$die_width - $edge}]
set core_top [expr {$die_height - $edge}]
lassign [size fakeram7_64x256] gram_width gram_height
place u_gram_ram0 fakeram7_64x256 $strip_left [expr {$core_top - $gram_height}] MY
place u_gram_ram1 fakeram7_64x256 [expr {$core_right - $gram_width}] [expr {$core_top - $gram_height}] R0
lassign [size fakeram7_256x32] tap_width tap_height
place u_tap_ram fakeram7_256x32 $strip_left [expr {($spine_bottom + $spine_top - $tap_height) / 2}] R0
place u_align_ram fakeram_256x128 [expr {$strip_left + $tap_width + 4.0}] $keepout_height MY
lassign [size fakeregfile_64x64] regfile_width regfile_height
place u_rx_buf fakeregfile_64x64 [expr {$core_right - $regfile_width}] [expr {$keepout_height + 4.0}] R0
place u_tx_buf fakeregfile_64x64 [expr {$core_right - $regfile_width}] [expr {$keepout_height + 8.0 + $regfile_height}] R0

# ============================================================================
# Pins
# ============================================================================

proc pin {name layer x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $bpin setPlacementStatus PLACED
  return $net
}

set link_bottom [expr {$keepout_height + 4 * $row}]
pin sample_valid\[0\] M4 0 [expr {$spine_bottom + 1.0}] 0.192 [expr {$spine_bottom + 1.024}]
pin sample_data\[0\]  M4 0 [expr {$spine_bottom + 2.0}] 0.192 [expr {$spine_bottom + 2.024}]
set link_net [pin link_rx_data\[0\] M4 [expr {$die_width - 0.192}] $link_bottom $die_width [expr {$link_bottom + 0.024}]]
pin chain_rx_clk    M4 [expr {$die_width - 0.192}] [expr {$link_bottom + 1.0}] $die_width [expr {$link_bottom + 1.024}]
pin link_tx_data\[0\] M4 [expr {$die_width - 0.192}] [expr {$link_bottom + 40.0}] $die_width [expr {$link_bottom + 40.024}]
pin chain_tx_clk    M4 [expr {$die_width - 0.192}] [expr {$link_bottom + 41.0}] $die_width [expr {$link_bottom + 41.024}]
set gap_middle [expr {$strip_left + $gram_width + 10.0}]
pin est_valid   M5 [expr {$gap_middle - 2.0}] [expr {$die_height - 0.192}] [expr {$gap_middle - 1.976}] $die_height
pin axi_awvalid M5 [expr {$gap_middle + 2.0}] [expr {$die_height - 0.192}] [expr {$gap_middle + 2.024}] $die_height
set centre [expr {$edge + 2 * $lane_width + 1.5 * $channel}]
set offset 0.0
foreach name {core_clk adc_clk rst_core_n test_mode scan_en cfg_phase scan_in[64] scan_out[64]} {
  pin $name M5 [expr {$centre + $offset}] 0 [expr {$centre + $offset + 0.024}] 0.192
  set offset [expr {$offset + 0.432}]
}

# ============================================================================
# Cells and wires
# ============================================================================

set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] u_link_buffer]
$buffer setLocation [dbu [expr {$die_width - 40.0}]] [dbu [expr {$keepout_height + 2 * $row}]]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $link_net
set spine_buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] u_spine_buffer]
$spine_buffer setLocation [dbu 100.0] [dbu [expr {$spine_bottom + 10 * $row}]]
$spine_buffer setPlacementStatus PLACED

# Link input on M4 along the first rows above the keep-out, then M3
set wire [odb::dbWire_create $link_net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [dbu $die_width] [dbu [expr {$link_bottom + 0.012}]]
$encoder addPoint [dbu [expr {$die_width - 39.9}]] [dbu [expr {$link_bottom + 0.012}]]
$encoder addTechVia [$tech findVia VIA34]
$encoder addPoint [dbu [expr {$die_width - 39.9}]] [dbu [expr {$keepout_height + 2.5 * $row}]]
$encoder end

# Supplies: the rail on the keep-out's edge, M7 straps beside the
# keep-out and over the lane array, and supply pins on M7
foreach supply {VDD VSS} type {POWER GROUND} offset {0.0 1.088} {
  set net [odb::dbNet_create $block $supply]
  $net setSpecial
  $net setSigType $type
  set swire [odb::dbSWire_create $net ROUTED]
  set x [expr {$strip_left - 6.0 + $offset}]
  odb::dbSBox_create $swire [$tech findLayer M7] [dbu $x] 0 [dbu [expr {$x + 0.544}]] [dbu $die_height] STRIPE
  odb::dbSBox_create $swire [$tech findLayer M7] [dbu [expr {$x + 30.0}]] [dbu $keepout_height] \
    [dbu [expr {$x + 30.544}]] [dbu $die_height] STRIPE
  set bterm [odb::dbBTerm_create $net $supply]
  $bterm setSigType $type
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer M7] [dbu $x] [dbu [expr {$die_height - 1.0}]] [dbu [expr {$x + 0.544}]] [dbu $die_height]
  $bpin setPlacementStatus FIRM
}
set rail [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $rail [$tech findLayer M1] [dbu $strip_left] [dbu [expr {$keepout_height - 0.009}]] \
  [dbu $core_right] [dbu [expr {$keepout_height + 0.009}]] FOLLOWPIN

# Fill beside the keep-out
odb::dbFill_create $block 0 0 [$tech findLayer M3] [dbu [expr {$strip_left - 3.0}]] [dbu 1.0] \
  [dbu [expr {$strip_left - 2.0}]] [dbu 2.0]

write_db $::env(GOOD_ODB)
