# Placed design against its constraints, macros and supplies: run after 8_repair
source [file join [file dirname [info script]] load.tcl]

load_stage $build_dir/8_repair.odb
set failures {}

# Constraints that match nothing
# The reader only warns about a name that matches nothing, so its messages are caught and counted.
set sdc_files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FUNC)}]
sta::redirect_string_begin
foreach sdc $sdc_files {
    read_sdc $sdc
}
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        lappend failures "constraints: $line"
    }
}
source $platform_dir/setRC.tcl

# Unconstrained endpoints, loops
sta::redirect_string_begin
set timing_clean [check_setup -verbose -no_output_delay -multiple_clock \
    -unconstrained_endpoints -loops -generated_clocks -clock_gating]
set setup_messages [sta::redirect_string_end]
if {!$timing_clean} {
    set lines [split [string trim $setup_messages] "\n"]
    lappend failures "timing setup: [llength $lines] lines, first: [lindex $lines 0] [lindex $lines 1]"
}

# Unclocked registers
# The spare flops' clock pins are tied low on purpose. Every other unclocked pin fails, and so
# does a spare clock pin that is on anything but its own tie net.
sta::redirect_string_begin
check_setup -verbose -no_clock
set clock_messages [sta::redirect_string_end]
set spare_clock_pins 0
foreach line [split $clock_messages "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There are [0-9]+ unclocked register/latch pins\.$} $line]} {
        continue
    }
    if {![regexp {^(\S+)/CLK$} $line -> name] || ![string match ${spare_prefix}* $name]} {
        lappend failures "unclocked: $line"
        continue
    }
    set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    if {$net eq "NULL" || ![regexp "^${spare_prefix}\[0-9\]+_low\[0-9\]+\$" [$net getName]]} {
        lappend failures "spare clock pin $name/CLK is not on a spare tie net"
        continue
    }
    incr spare_clock_pins
}
puts "spare flop clock pins tied low: $spare_clock_pins"

# Inputs without a delay
# The two resets are asynchronous and bounded by set_max_delay instead.
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set input_messages [sta::redirect_string_end]
foreach line [split $input_messages "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni {rst_n presetn}} {
        lappend failures "input $port has no input delay"
    }
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
if {[llength $macros] != 18} {
    lappend failures "[llength $macros] macros, not 18"
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 5} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 5} {
    lappend failures "[expr {$unconnected - 5}] more supply pins unconnected"
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    puts "check_placed: [llength $failures] failures"
    exit 1
}
puts "check_placed: constraints, endpoints, [llength $macros] macros and supplies clean"
