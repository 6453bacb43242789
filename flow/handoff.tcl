# Hand-off views of a routed layout
# HANDOFF_STEP=views writes the flat SDC and the LEF abstract. HANDOFF_STEP=model writes the
# Liberty model at HANDOFF_CORNER from that SDC without its driving cells, which the model would
# otherwise count into every input arc and so make the block look faster for hold at the top.
source [file join [file dirname [info script]] load.tcl]

set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {$corner eq "slow"} {
    set libs $slow_libs
} elseif {$corner eq "fast"} {
    set libs $fast_libs
} else {
    error "HANDOFF_CORNER is $corner, not slow or fast"
}
foreach lib $libs {
    read_liberty $lib
}
read_db $build_dir/final.odb

if {$step eq "views"} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    write_sdc -no_timestamp $out_dir/nechako_vtc.sdc
    write_abstract_lef $out_dir/nechako_vtc.lef

    set source [open $out_dir/nechako_vtc.sdc]
    set model [open $out_dir/model.sdc w]
    set dropped 0
    while {[gets $source line] >= 0} {
        if {[string match "set_driving_cell *" $line]} {
            incr dropped
        } else {
            puts $model $line
        }
    }
    close $source
    close $model
    if {$dropped == 0} {
        error "the SDC has no set_driving_cell line to leave out of the model's constraints"
    }
} elseif {$step eq "model"} {
    read_sdc $out_dir/model.sdc
    read_spef $build_dir/final.spef
    write_timing_model -library_name nechako_vtc_$corner $out_dir/nechako_vtc_$corner.lib
} else {
    error "HANDOFF_STEP is $step, not views or model"
}
