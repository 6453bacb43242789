# Hand-off views of a routed layout, one step and one corner a session
source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(THREADS)
set build_dir $::env(NECHAKO_BUILD)
set out_dir $::env(VIEW_DIR)
set step $::env(VIEW_STEP)

# Kit views of one corner
# A model written with several corners loaded takes the slow corner's clock-to-output at the
# fast corner too, which would hide hold misses at the top, so each corner has a session of its
# own. The register files have a typical view only, which stands in at every corner.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1

if {$step eq "sdc"} {
    # Standalone constraints of one mode
    set mode $::env(VIEW_MODE)
    read_sdc $::env(VIEW_SDC)
    write_sdc -no_timestamp -digits 4 $out_dir/nechako_vtc_$mode.sdc

} elseif {$step eq "abstract"} {
    # Abstract
    # Every layer that the block draws on is one obstruction, so the top routes nothing over it
    # below M8 and joins the supply on the M7 straps.
    write_abstract_lef -bloat_occupied_layers $out_dir/nechako_vtc.lef

} elseif {$step eq "corner"} {
    # Parasitics
    # The technology LEF gives the cuts no resistance, so they get the kit's figures first.
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/nechako_vtc_$corner.spef
    read_spef $out_dir/nechako_vtc_$corner.spef

    # Timing model
    # Its constraints are the functional SDC without the driving cells, which the model would
    # otherwise count into every input arc, so making the block look faster for hold at the top.
    read_sdc $out_dir/model_func.sdc
    write_timing_model -library_name nechako_vtc_$corner -cell_name nechako_vtc $out_dir/model_$corner.lib

    # Arcs that rest on the register files' typical view
    set register_files [get_cells -filter "ref_name =~ fakeregfile_*" *]
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set estimated {}
    foreach port [get_ports *] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        } elseif {[get_property $port direction] eq "input"} {
            set cone [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cone [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cone {
            if {[get_full_name $cell] ne "" && [string match fakeregfile_* [get_property $cell ref_name]]} {
                lappend estimated [get_full_name $port]
                break
            }
        }
    }
    set model [open $out_dir/model_$corner.lib]
    set text [read $model]
    close $model
    set library [open $out_dir/nechako_vtc_$corner.lib w]
    puts $library "/* Nechako-VTC timing model, functional mode, corner $corner, from the routed database"
    puts $library "   and its extracted parasitics. The [llength $register_files] register files have a typical view only, which"
    puts $library "   stands in at every corner. Arcs of the ports listed here reach a register file and are"
    puts $library "   estimates: [expr {[llength $estimated] ? [join $estimated { }] : {none}}] */"
    puts -nonewline $library $text
    close $library
    file delete $out_dir/model_$corner.lib
    puts "ports whose arcs reach a register file: [llength $estimated]"

} else {
    error "VIEW_STEP is $step, not sdc, abstract or corner"
}
