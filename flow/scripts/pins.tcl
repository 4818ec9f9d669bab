# Pin placement

source $::env(TOU_FLOW_DIR)/scripts/macro_columns.tcl

set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# Ports by name and bit
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend ports $base $bit
  } else {
    dict set ports $name {}
  }
}
set placed {}
set placed_ports {}

# Bit names of a port, lowest bit first
proc port_bits {ports base {low {}} {high {}}} {
  if {![dict exists $ports $base]} {
    utl::error FLW 10 "port $base is missing"
  }
  set bits [lsort -integer [dict get $ports $base]]
  if {![llength $bits]} {
    return [list $base]
  }
  set names {}
  foreach bit $bits {
    if {$low ne {} && ($bit < $low || $bit > $high)} continue
    lappend names "$base\[$bit\]"
  }
  return $names
}

# Layer tracks
set tracks {
  M4 {0.012 0.048}
  M5 {0.012 0.048}
  M6 {0.016 0.064}
  M7 {0.016 0.064}
}
set pin_sizes {
  M4 {0.192 0.024}
  M5 {0.024 0.192}
  M6 {0.256 0.032}
  M7 {0.032 0.256}
}

# Place names along one edge, one in the middle of each pitch from start,
# alternating two layers. Positions snap to the layer's own tracks, and a
# second pin on a track already taken is an error.
proc place_row {names edge layers start pitch} {
  upvar 1 tracks tracks pin_sizes pin_sizes placed placed placed_ports placed_ports die_top die_top
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    lassign [dict get $tracks $layer] offset track_pitch
    set position [expr {$start + ($index + 0.5) * $pitch}]
    set track [expr {round(($position - $offset) / $track_pitch)}]
    set position [expr {$offset + $track * $track_pitch}]
    if {[dict exists $placed $layer,$edge,$track]} {
      utl::error FLW 11 "$name and [dict get $placed $layer,$edge,$track] share a $layer track"
    }
    dict set placed $layer,$edge,$track $name
    dict set placed_ports $name 1
    lassign [dict get $pin_sizes $layer] pin_width pin_height
    if {$edge eq "north"} {
      set location [list $position [expr {$die_top - $pin_height / 2.0}]]
    } else {
      set location [list [expr {$pin_width / 2.0}] $position]
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size [dict get $pin_sizes $layer] -force_to_die_boundary
    incr index
  }
}

# North edge
# Lane L carries byte L of the four row buses and bit L of the write byte
# enables, so each lane is one block of 33 pins above its own columns. Lanes
# 0 to 31 lie over pairs 0 and 1, lanes 32 to 63 over pairs 2 and 3, and the
# handshake, tag, address and acknowledgment fields follow at the east end.
set fields {}
foreach base {mx_st_valid mx_st_ready mx_ld_valid mx_ld_ready mx_ld_tag mx_ld_row mx_ld_last} {
  lappend fields {*}[port_bits $ports $base]
}
foreach base {
  l2_rd_req_valid l2_rd_req_ready l2_rd_req_addr l2_rd_req_tag
  l2_wr_req_valid l2_wr_req_ready l2_wr_req_addr l2_wr_req_tag
  l2_rd_rsp_valid l2_rd_rsp_tag l2_wr_ack_valid l2_wr_ack_tag
} {
  lappend fields {*}[port_bits $ports $base]
}
set field_pitch 0.096
set field_start [expr {$core_right - [llength $fields] * $field_pitch}]

set lane_spans [list \
  [list [dict get $columns 0 0] [expr {[dict get $columns 1 1] + $macro_width}]] \
  [list [dict get $columns 2 0] [expr {$field_start - 1.0}]]]
foreach span $lane_spans first {0 32} {
  lassign $span left right
  set lane_width [expr {($right - $left) / 32.0}]
  for {set lane $first} {$lane < $first + 32} {incr lane} {
    set low [expr {8 * $lane}]
    set high [expr {$low + 7}]
    set names {}
    foreach base {mx_st_data mx_ld_data l2_wr_req_data l2_rd_rsp_data} {
      lappend names {*}[port_bits $ports $base $low $high]
    }
    lappend names {*}[port_bits $ports l2_wr_req_be $lane $lane]
    set lane_left [expr {$left + ($lane - $first) * $lane_width}]
    place_row $names north {M5 M7} $lane_left [expr {$lane_width / [llength $names]}]
  }
}
place_row $fields north {M5 M7} $field_start $field_pitch

# West edge
# From south to north: scan, register port, clock and resets, dispatch. The
# clock pin sits at mid height with two empty pitches on either side.
set south {}
foreach base {scan_mode scan_en} {
  lappend south {*}[port_bits $ports $base]
}
foreach in [port_bits $ports scan_in] out [port_bits $ports scan_out] {
  lappend south $in $out
}
foreach base {
  s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
  s_axi_bvalid s_axi_bready s_axi_bresp
  s_axi_arvalid s_axi_arready s_axi_araddr s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp
  axi_rst_n axi_clk_phase
} {
  lappend south {*}[port_bits $ports $base]
}
set north {rst_n}
foreach base {
  dsp_valid dsp_ready dsp_op dsp_tag dsp_base dsp_stride dsp_rows dsp_bytes dsp_scope
  dsp_done_valid dsp_done_tag dsp_done_error
} {
  lappend north {*}[port_bits $ports $base]
}
set middle [expr {($core_bottom + $core_top) / 2.0}]
set room [expr {$middle - $core_bottom - 1.0}]
set west_pitch [expr {$room / ([tcl::mathfunc::max [llength $south] [llength $north]] + 3)}]
set west_pitch [expr {floor($west_pitch / 0.048) * 0.048}]
place_row [lreverse $south] west {M4 M6} [expr {$middle - 3 * $west_pitch}] [expr {-$west_pitch}]
place_row [port_bits $ports clk] west {M4 M6} $middle 0
place_row $north west {M4 M6} [expr {$middle + 3 * $west_pitch}] $west_pitch

# Every signal port must have a place
foreach base [dict keys $ports] {
  foreach name [port_bits $ports $base] {
    if {![dict exists $placed_ports $name]} {
      utl::error FLW 12 "port $name has no place in the pin plan"
    }
  }
}
