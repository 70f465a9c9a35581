source flow/common.tcl
source flow/$level/setup.tcl

# DESIGN
read_libraries
read_verilog $build/synth.v
link_design $level
read_constraints
dont_use_cells

# OUTLINE AND ROWS
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers -clock $signal_layers

# PARTITIONS
set blocks [macro_instances]
foreach name $blocks x $block_sites {
    place_macro -macro_name $name -location [list $x $block_y] -orientation R0 -exact
}
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo

# CHANNEL BLOCKAGES
# From the strip to the band, the rows beside and between the partitions stay empty.
# Cells there would need wires down the 20 um channels past partitions that block
# every layer.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set low [expr {round($block_y * $units)}]
set high [[[$block findInst [lindex $blocks 0]] getBBox] yMax]
set edges [list [$core xMin]]
foreach name $blocks {
    set box [[$block findInst $name] getBBox]
    lappend edges [$box xMin] [$box xMax]
}
lappend edges [$core xMax]
foreach {west east} $edges {
    if {$east > $west} { odb::dbBlockage_create $block $west $low $east $high }
}

# SOUTH STRIP
# The global placer keeps out of the strip, so that no cell of the band lands there,
# while the legalizer may still put the port buffers and boundary diodes into it.
set strip [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $low]
$strip setSoft

# SOUTH PINS
# Each south port lies straight under the partition pin that it feeds.
foreach name $blocks {
    set port [string index $name end]
    foreach iterm [[$block findInst $name] getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^rx_(sample|stat|clk)(.*)$} $pin -> kind bit]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $units)}]
        place_pin -pin_name "rx${port}_$kind$bit" -layer $vertical_pin_layer -location [list $x 0.0] -force_to_die_boundary
    }
}

# NORTH PINS
set control [concat seg_valid seg_ready [bus_bits seg_port 2] [bus_bits seg_channel 8] seg_sop seg_eop \
    [bus_bits seg_bytes 7] seg_err]
set lines {}
for {set line 0} {$line < 4} {incr line} {
    set bits {}
    for {set bit [expr {511 - 128 * $line}]} {$bit > 383 - 128 * $line} {incr bit -1} { lappend bits "seg_data\[$bit\]" }
    lappend lines $bits
}
set north [concat [lindex $lines 0] [lindex $lines 1] $control [lindex $lines 2] [lindex $lines 3]]
place_pin_row $north north $vertical_pin_layer $north_from $north_to

# WEST PINS
set band [concat sys_clk axi_clk sys_rst_n axi_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n \
    axi_awaddr* axi_awvalid axi_awready axi_wdata* axi_wstrb* axi_wvalid axi_wready axi_bresp* axi_bvalid axi_bready \
    axi_araddr* axi_arvalid axi_arready axi_rdata* axi_rresp* axi_rvalid axi_rready]
set band_ports {}
foreach pattern $band {
    foreach port [lsort -dictionary [get_ports $pattern]] { lappend band_ports [get_full_name $port] }
}
set scan [concat scan_en scan_mode [bus_bits scan_in 32] [bus_bits scan_out 32]]
place_pin_row [concat $band_ports $scan] west $horizontal_pin_layer $band_from [expr {$die_height - 6.0}]

# SCAN FLOPS
swap_scan_flops

# TIE CELLS
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# POWER GRID
# Metal1 rails under TopMetal1 and TopMetal2 straps. The partitions' TopMetal1 supply
# pins are joined from the TopMetal2 straps that cross them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
define_pdn_grid -name partitions -macro -cells spi4rx_port -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
pdngen

save_stage floorplan
report_design_area
