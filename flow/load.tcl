# Reads the kit, the previous stage's database and the functional constraints
source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(NECHAKO_BUILD)
set_thread_count $::env(THREADS)

proc load_stage {database} {
    global tech_lef cell_lefs macro_lefs slow_libs dont_use_cells platform_dir signal_layers clock_layers
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    if {$database ne ""} {
        read_db $database
        set_routing_layers -signal $signal_layers -clock $clock_layers
    }
}

proc load_constraints {} {
    global platform_dir dont_use_cells
    read_sdc $::env(SDC_FUNC)
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

proc write_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}
