# Floorplan of the strip, shared by the top and the port partition (um)
#
# West to east: west end | P0 | C0 | PM0 | C1 | P1 | P2 | C2 | PM1 | C3 | P3 | ...
# P is a port partition, C its memory column and PM a PM bank with its engine
# slice. Odd partitions and their columns are mirrored (MY), so that every
# partition's memory edge faces its own column across a plain channel.

namespace eval fp {

  # grids: M4 tracks for the memory pins, M3 and M5 tracks for the edge pins
  variable y_grid 0.048
  variable x_grid 0.144
  variable row 0.27

  # memory column, stacked from the bottom, pins on the partition side
  variable column {
    bwd_tbl  fakeregfile_128x64
    src_ctx  fakeram7_128x64
    sink_ctx fakeram_256x128
  }
  variable column_width 16.72

  # A macro's lowest pin lies 48 nm above its edge, and a wire into it can't
  # keep the 72 nm that the macro obstruction abutting from below needs
  # (run r20). Stacked macros therefore stand two M4 tracks apart.
  variable column_gap 0.096
  variable column_height [expr {33.6 + 21.6 + 84.0 + 2 * $column_gap}]

  # partition: taller than the column, with 1.152 um below it and 0.96 um
  # above; its width follows from the routed area below
  variable column_offset 1.152
  variable part_height 141.504
  variable part_margin 0.54

  # channels and bands of the top
  variable die_margin 2.16
  variable west_end 40.032
  variable channel 5.04
  variable south_channel 2.16
  variable band 12.0
  variable bank_width 33.25
  variable bank_height 84.0
  variable slice 6.48
  variable halo 1.08
  variable pair_gap 2.16

  variable ports 8
}

proc fp::snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-9)) * $grid}]
}

# Partition width: the routed cells and taps over the partition utilization,
# across the core's height. The clock trees, repair and hold cells grow the
# placed area by about 11%, so the width comes from the routed area of run r15
# (cells 3,781.5 um2 and taps 38.0 um2 in an outline of 41.328 um, which
# ended at 67.6%) rather than from the placed area.
namespace eval fp {
  variable utilization 0.58
  variable routed_area [expr {3781.5 + 38.0}]
  variable part_core_height [expr {$part_height - 2 * $part_margin}]
  variable part_width [fp::snap [expr {$routed_area / $utilization / $part_core_height + 2 * $part_margin}] $x_grid]
}

# The top takes the width of the partition's abstract, so that its slots
# always match the partition that was built.
proc fp::follow_partition {lef} {
  variable part_width
  variable part_height
  set in [open $lef]
  set text [read $in]
  close $in
  if {![regexp {MACRO\s+ohp_port\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no size of ohp_port in $lef"
  }
  if {abs($height - $part_height) > 0.001} {
    error "partition height $height um in $lef, not $part_height"
  }
  set part_width $width
}

# partition origin in the top, ports 0 to 7: {x y orientation}
proc fp::partition {port} {
  variable part_width
  set pair [expr {$port / 2}]
  set y [fp::part_y]
  if {$port % 2 == 0} {
    return [list [fp::pair_x $pair] $y R0]
  }
  set x [expr {[fp::pair_x $pair] + [fp::pair_width] - $part_width}]
  return [list $x $y MY]
}

proc fp::part_y {} {
  variable die_margin
  variable south_channel
  return [fp::snap [expr {$die_margin + $south_channel}] $fp::y_grid]
}

# the pair's parts: partition, channel, column, halo, PM region, halo, column, channel, partition
proc fp::pm_region_width {} {
  variable slice
  variable bank_width
  variable halo
  return [expr {$slice + $halo + $bank_width}]
}

proc fp::pair_width {} {
  variable part_width
  variable channel
  variable column_width
  variable halo
  set width [expr {2 * ($part_width + $channel + $column_width + $halo) + [fp::pm_region_width]}]
  # a mirrored partition's pins land on the top's M5 tracks at an odd half pitch
  return [expr {[fp::snap [expr {$width - 0.024}] $fp::x_grid] + 0.024}]
}

proc fp::pair_x {pair} {
  variable die_margin
  variable west_end
  variable pair_gap
  set x0 [fp::snap [expr {$die_margin + $west_end}] $fp::x_grid]
  set step [fp::snap [expr {[fp::pair_width] + $pair_gap}] $fp::x_grid]
  return [expr {$x0 + $pair * $step}]
}

# x of the column's pin edge, which faces the partition across the channel
proc fp::column_pin_x {port} {
  variable part_width
  variable channel
  lassign [fp::partition $port] x y orient
  if {$orient eq "R0"} {
    return [expr {$x + $part_width + $channel}]
  }
  return [expr {$x - $channel}]
}

# macro origins of a port's column: {kind x y orientation} for each macro
proc fp::column_macros {port master_size} {
  variable column
  variable column_gap
  variable column_offset
  set pin_x [fp::column_pin_x $port]
  set y [expr {[fp::part_y] + $column_offset}]
  set placed {}
  foreach {kind master} $column {
    lassign [dict get $master_size $master] width height
    if {$port % 2 == 0} {
      lappend placed [list $kind $pin_x $y R0]
    } else {
      lappend placed [list $kind [expr {$pin_x - $width}] $y MY]
    }
    set y [expr {$y + $height + $column_gap}]
  }
  return $placed
}

# PM bank of a pair: beside the engine slice, against the band, pins west
proc fp::bank {pair} {
  variable bank_width
  variable bank_height
  variable column_width
  variable channel
  variable halo
  variable slice
  variable part_width
  set x [expr {[fp::pair_x $pair] + $part_width + $channel + $column_width + $halo + $slice + $halo}]
  set y [expr {[fp::part_y] + [fp::column_top] - $bank_height}]
  return [list $x $y R0]
}

proc fp::column_top {} {
  variable column_offset
  variable column_height
  return [expr {$column_offset + $column_height}]
}

# die and core of the top
proc fp::core_height {} {
  variable south_channel
  variable part_height
  variable band
  variable row
  return [fp::snap [expr {$south_channel + $part_height + $band}] $row]
}

proc fp::die {} {
  variable die_margin
  variable ports
  variable row
  set east [expr {[fp::pair_x [expr {$ports / 2 - 1}]] + [fp::pair_width]}]
  set core_width [fp::snap [expr {$east - $die_margin}] 0.054]
  set width [expr {$core_width + 2 * $die_margin}]
  set height [expr {[fp::core_height] + 2 * $die_margin}]
  return [list $width $height]
}

proc fp::core {} {
  variable die_margin
  lassign [fp::die] width height
  return [list $die_margin $die_margin [expr {$width - $die_margin}] [expr {$height - $die_margin}]]
}

# the top band, above partitions and columns
proc fp::band_y {} {
  variable part_height
  return [expr {[fp::part_y] + $part_height}]
}

# partition memory pins and the macro pins that they face: bus, macro, macro bus
namespace eval fp {
  variable memory_pins {
    skc_ce    sink_ctx ce_in
    skc_we    sink_ctx we_in
    skc_addr  sink_ctx addr_in
    skc_wdata sink_ctx wd_in
    skc_rdata sink_ctx rd_out
    src_ce    src_ctx  ce_in
    src_we    src_ctx  we_in
    src_addr  src_ctx  addr_in
    src_wdata src_ctx  wd_in
    src_rdata src_ctx  rd_out
    bwt_wen   bwd_tbl  wen_in
    bwt_waddr bwd_tbl  waddr_in
    bwt_wdata bwd_tbl  wdata_in
    bwt_ren   bwd_tbl  ren_in
    bwt_raddr bwd_tbl  raddr_in
    bwt_rdata bwd_tbl  rdata_out
  }
}

# y of a macro's bottom edge within the column, from the column's bottom
proc fp::column_y {kind master_size} {
  variable column
  variable column_gap
  set y 0.0
  foreach {name master} $column {
    if {$name eq $kind} {
      return $y
    }
    set y [expr {$y + [lindex [dict get $master_size $master] 1] + $column_gap}]
  }
  error "no macro $kind in the column"
}
