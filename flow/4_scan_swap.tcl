# Scan swap: every flop but the reset synchronisers' becomes the kit's scan flop
source [file join [file dirname [info script]] load.tcl]

load_stage $build_dir/3_pdn.odb
load_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [[$inst getMaster] getName] ($name)"
    }

    # Both flops have only QN, so the data side stays as it is.
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Test enable of the synthesised clock gates
# Synthesis ties it low. On scan_en, every gate stays open while the chains shift.
set gates_joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates_joined
    }
}
puts "clock gates joined to scan_en: $gates_joined"

global_connect

puts "scan flops: $swapped, plain flops kept: [llength $kept]"
foreach name $kept {
    puts "  kept $name"
}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]] && [lsearch -exact $kept [$inst getName]] < 0} {
        error "flop [$inst getName] was not swapped"
    }
}

write_stage 4_scan_swap
