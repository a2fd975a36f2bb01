# ==============================================================================
#  pins.tcl  Port placement on the edges of the L
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]

# Places the ports in order along one edge between two coordinates, each on
# the free track nearest its share of the span. Edges are the die's own
# (west, south) or the notch's (notch_west at x = notch_x, notch_south at
# y = notch_y).
proc place_edge {ports edge from to} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set notch_x [expr {double([$die xMax]) / $dbu / 2}]
    set notch_y [expr {double([$die yMax]) / $dbu / 2}]
    set along_x [expr {$edge in {south notch_south}}]
    set layer   [[ord::get_db_tech] findLayer [expr {$along_x ? "M5" : "M4"}]]
    set grid    [$block findTrackGrid $layer]
    set tracks  [expr {$along_x ? [$grid getGridX] : [$grid getGridY]}]
    set thick   [expr {double([$layer getWidth]) / $dbu}]
    set depth   [expr {3.5 * $thick}]
    switch $edge {
        west        { set across [expr {$depth / 2}] }
        south       { set across [expr {$depth / 2}] }
        notch_west  { set across [expr {$notch_x - $depth / 2}] }
        notch_south { set across [expr {$notch_y - $depth / 2}] }
    }
    set count [llength $ports]
    set step  [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach port $ports {
        set wanted [expr {round(($from + $index * $step) * $dbu)}]
        set best ""
        foreach track $tracks {
            if {[info exists ::used_track($edge,$track)]} continue
            if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} { set best $track }
        }
        set ::used_track($edge,$best) 1
        set along [expr {double($best) / $dbu}]
        set location [expr {$along_x ? [list $along $across] : [list $across $along]}]
        set size [expr {$along_x ? [list $thick $depth] : [list $depth $thick]}]
        place_pin -pin_name $port -layer [$layer getName] -location $location -pin_size $size
        incr index
    }
}

proc bus {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} { lappend bits "$name\[$bit\]" }
    return $bits
}

# ------------------------------------------------------------------------------
#  West edge: FFT stream and packet strobes
# ------------------------------------------------------------------------------
set stream [concat fft_tvalid fft_tready fft_tlast [bus fft_tdata 95 0] pkt_start [bus pkt_chains 3 0] pkt_abort]
place_edge $stream west [expr {0.92 * $height}] [expr {0.08 * $height}]

# ------------------------------------------------------------------------------
#  Notch: store write, next to the inner corner
# ------------------------------------------------------------------------------
set pitch 0.576
set store_west [concat store_wr_valid store_ready [bus store_wr_addr 9 0] [bus store_wr_data 63 0]]
place_edge $store_west notch_west [expr {$notch_y + 1.0}] [expr {$notch_y + 1.0 + $pitch * ([llength $store_west] - 1)}]
set store_south [bus store_wr_data 127 64]
place_edge $store_south notch_south [expr {$notch_x + 1.0}] [expr {$notch_x + 1.0 + $pitch * ([llength $store_south] - 1)}]

# ------------------------------------------------------------------------------
#  South edge
# ------------------------------------------------------------------------------
# AHB-Lite and its clock and reset in the south-west corner. They start east
# of the L-LTF column, under the register file, so that their wires need not
# pass below the column's lowest macro.
set ahb [concat hsel [bus htrans 1 0] hwrite [bus hsize 2 0] hready [bus haddr 9 0] [bus hwdata 31 0] \
             hreadyout hresp [bus hrdata 31 0] hclk hresetn]
set ltf_master [[ord::get_db] findMaster fakeram_256x64]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set ahb_x0 [expr {$::env(CORE_MARGIN) + $::env(LTF_WEST_STRIP) + double([$ltf_master getWidth]) / $dbu + $halo_x}]
place_edge $ahb south $ahb_x0 [expr {$ahb_x0 + $pitch * ([llength $ahb] - 1)}]

# clk right below the inner corner, its reset beside it
place_edge {rst_n clk} south [expr {$notch_x - 1.0}] $notch_x

# Decision by the inner corner
set decision [concat dec_valid [bus dec_chains 3 0] [bus dec_mcs 3 0] dec_streams dec_wake]
place_edge $decision south [expr {$notch_x + 2.0}] [expr {$notch_x + 2.0 + $pitch * ([llength $decision] - 1)}]

# Scan along the south-east arm
set scan [concat scan_en [bus scan_in 15 0] [bus scan_out 15 0]]
place_edge $scan south [expr {0.62 * $width}] [expr {0.92 * $width}]
