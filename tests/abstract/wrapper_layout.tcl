# Wrapper layout with the lsq_top abstract placed as a macro

source [file join $::env(KIT_DIR) kit.tcl]
set abstract_lef $::env(ABSTRACT_LEF)
set out_def $::env(WRAPPER_DEF)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $abstract_lef
read_verilog $::env(WRAPPER_NETLIST)
link_design lsq_top_wrapper

# Outline
# "Lavatera-LSQ integration", section "LEF abstract", asks for the macro
# origin on a multiple of 0.576 um, so that its M4, M6 and M7 pins lie on the
# tracks, and for a halo, since cell rails reach 23 nm beyond the outline.
set grid 0.576
set margin [expr {18 * $grid}]
set master [[ord::get_db] findMaster lsq_top]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {ceil(($width + 2 * $margin) / $grid) * $grid}]
set die_height [expr {ceil(($height + 2 * $margin) / $grid) * $grid}]
initialize_floorplan -site $kit_site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $kit_tracks

place_macro -macro_name u_lsq_top -location [list $margin $margin] -orientation R0

# Ports
place_pins -hor_layers M6 -ver_layers M7

# Supplies
# The macro's VDD and VSS straps are on M9, so each wrapper supply port is a
# pin drawn over the macro's first strap of that net.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set instance [$block findInst u_lsq_top]
set origin [[$instance getBBox] xMin]
set bottom [[$instance getBBox] yMin]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    $net setSpecial
    set strap ""
    foreach pin [[$master findMTerm $net_name] getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M9"} continue
            if {$strap eq "" || [$box xMin] < [$strap xMin]} {
                set strap $box
            }
        }
    }
    if {$strap eq ""} {
        puts stderr "wrapper: the abstract has no M9 shape on $net_name"
        exit 1
    }
    set port [odb::dbBTerm_create $net $net_name]
    $port setIoType INOUT
    $port setSigType [$net getSigType]
    set shape [odb::dbBPin_create $port]
    odb::dbBox_create $shape [$strap getTechLayer] \
        [expr {$origin + [$strap xMin]}] [expr {$bottom + [$strap yMin]}] \
        [expr {$origin + [$strap xMax]}] [expr {$bottom + [$strap yMax]}]
    $shape setPlacementStatus FIRM
}

write_def $out_def
puts [format "wrapper: lsq_top at (%.3f, %.3f) in a %.3f x %.3f um die" $margin $margin $die_width $die_height]
