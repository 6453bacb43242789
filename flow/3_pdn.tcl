# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins
source [file join [file dirname [info script]] load.tcl]

load_stage $build_dir/2_floorplan.odb
load_constraints

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
# The offset keeps every M6 pair clear of the register files' lower edges (43.056 and 48.672).
# A strap across such an edge meets the macro grid's M5 on part of its width only and gets small
# V5 cuts that do not span it, which the kit's DRC deck flags (V5.M6.AUX.2).
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 2.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.128 -pitch $m7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays put cuts 34 nm apart, under the 45 nm that the kit's rules ask for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Register files
# Denser M5 straps over each macro cross its M4 supply bars, at least two of each net.
# Its halo is kept to the sides, so the core straps still reach the rails just under a macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
    -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 0.072 -pitch $macro_m5_pitch -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Straps over every macro, counted from the wires that the grid made
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set short_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set straps 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
                    continue
                }
                set overlap [expr {min([$wire yMax], [$box yMax]) - max([$wire yMin], [$box yMin])}]
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
                    && $overlap >= 0.9 * [$box dy]} {
                    incr straps
                }
            }
        }
        if {$straps < $macro_min_straps} {
            lappend short_macros "[$inst getName] $net_name $straps"
        }
    }
}
if {$short_macros ne {}} {
    error "macros with too few M5 straps: $short_macros"
}
puts "every macro has at least $macro_min_straps M5 straps of VDD and of VSS"

# M5 to M6 vias of the grid
# Each must come from the kit's wide power via rule, whose cuts span the M6 strap. Any other
# array marks a strap that meets its M5 on part of its width, as at a macro edge.
set odd_vias {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                continue
            }
            set via [$wire getBlockVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M5"} {
                continue
            }
            set rule [$via getViaGenerateRule]
            if {$rule eq "NULL" || [$rule getName] ne $m5_m6_via_rule} {
                set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
                set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
                lappend odd_vias "$net_name [$via getName] ($x, $y)"
            }
        }
    }
}
if {$odd_vias ne {}} {
    error "[llength $odd_vias] M5 to M6 vias not made by $m5_m6_via_rule: [lrange $odd_vias 0 9]"
}
puts "every M5 to M6 via of the grid comes from $m5_m6_via_rule"

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_pdn
