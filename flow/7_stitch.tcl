# Scan chains stitched by location: fifteen on clk, one on pclk
source [file join [file dirname [info script]] load.tcl]

source [file join [file dirname [info script]] scan.tcl]

load_stage $build_dir/6_place.odb
load_constraints

set block [ord::get_db_block]

# Scan flops by clock
set domain_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domain_flops $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    set location [$inst getLocation]
    dict lappend domain_flops $port [list [lindex $location 0] [lindex $location 1] $inst]
}
puts "scan flops on clk: [llength [dict get $domain_flops clk]], on pclk: [llength [dict get $domain_flops pclk]]"

# Chain order
# Each chain takes a horizontal band of flops, east along its lower half and back west along
# its upper half, so both ends lie near the scan ports on the west edge.
proc band_order {flops} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set outward [lsort -integer -index 0 [lrange $flops 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 0 [lrange $flops $half end]]
    return [lmap flop [concat $outward $inward] {lindex $flop 2}]
}

set core_flops [lsort -integer -index 1 [dict get $domain_flops clk]]
set core_chains [expr {$scan_chains - 1}]
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    dict set chains $chain [band_order [lrange $core_flops $first $last]]
}
dict set chains $scan_apb_chain [band_order [dict get $domain_flops pclk]]

# A chain must not end on the first stage of a synchroniser, so the last other flop moves to the end.
dict for {chain flops} $chains {
    set index [expr {[llength $flops] - 1}]
    while {$index >= 0 && [string match $sync_first_stage [[lindex $flops $index] getName]]} {
        incr index -1
    }
    if {$index < 0} {
        error "chain $chain holds only synchroniser flops"
    }
    dict set chains $chain [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}

# Stitching
set db [ord::get_db]
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_enable_net [port_net scan_en]
dict for {chain flops} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$flop getId]_qn"]
            [$flop findITerm QN] connect $previous
        }
    }

    # The scan output is driven by a buffer from a constant until now; it takes the last flop instead,
    # through an AND with scan_en. The last flop may hold data without a reset, so the port reads 0
    # outside shift rather than an unknown value.
    set out_net [port_net "scan_out\[$chain\]"]
    set driver [driver_of $out_net]
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable_net
    [$gate findITerm Y] connect $gated
    set last_origin [[lindex $flops end] getOrigin]
    $gate setLocation [lindex $last_origin 0] [lindex $last_origin 1]
    $gate setPlacementStatus PLACED
    set previous $gated
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
        }
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        $bterm disconnect
        odb::dbNet_destroy $out_net
        $bterm connect $previous
    }
    set domain [expr {$chain == $scan_apb_chain ? "pclk" : "clk"}]
    puts [format "chain %2d (%s): %5d flops, ends at %s" $chain $domain [llength $flops] [[lindex $flops end] getName]]
}

# Scan inputs left open would be a fault in the shift test.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan flop [$inst getName] has no scan input"
    }
}

global_connect
write_stage 7_stitch
