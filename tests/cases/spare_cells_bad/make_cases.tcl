# Small layouts for the spare cell check, written beside this script
# Run from the repository root: openroad -exit -no_init -no_splash tests/cases/spare_cells_bad/make_cases.tcl
set here [file dirname [file normalize [info script]]]
source [file join $here .. .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set db [ord::get_db]

# Die and rows
# 86.4 x 5.4 um with 16 rows, wide enough for a cell 40 um beyond both islands
set die_width 86400
set die_height 5400
set row_x 540
set row_y 540
set row_count 16
set row_sites 1580
set site_step 54
set row_step 270

proc row_y {row} {
    return [expr {$::row_y + $row * $::row_step}]
}

proc row_orient {row} {
    return [expr {$row % 2 ? "FS" : "N"}]
}

proc width {master} {
    return [[$::db findMaster $master] getWidth]
}

# Islands
# Each row of an island starts with its tie cell, and every spare goes to the row that is least
# full so far.
proc add_island {island x row_first} {
    global components nets spare_mix spare_tie_cell spare_rows spare_prefix
    set used {}
    for {set row 0} {$row < $spare_rows} {incr row} {
        set tie $spare_prefix${island}_tie$row
        set net $spare_prefix${island}_low$row
        lappend components [list $tie $spare_tie_cell $x [expr {$row_first + $row}] FIXED]
        dict lappend nets $net [list $tie [output_pin $spare_tie_cell]]
        lappend used [width $spare_tie_cell]
    }
    set index 0
    foreach {master count} $spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set row 0
            for {set other 1} {$other < $spare_rows} {incr other} {
                if {[lindex $used $other] < [lindex $used $row]} {
                    set row $other
                }
            }
            set name $spare_prefix${island}_$index
            lappend components [list $name $master [expr {$x + [lindex $used $row]}] [expr {$row_first + $row}] FIXED]
            lset used $row [expr {[lindex $used $row] + [width $master]}]
            foreach pin [input_pins $master] {
                dict lappend nets $spare_prefix${island}_low$row [list $name $pin]
            }
            incr index
        }
    }
}

proc input_pins {master} {
    set pins {}
    foreach mterm [[$::db findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc output_pin {master} {
    foreach mterm [[$::db findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "$master has no output"
}

# Logic between the islands
proc add_cells {row x cells} {
    global components
    foreach {name master} $cells {
        lappend components [list $name $master $x $row PLACED]
        incr x [width $master]
    }
}

proc good_layout {} {
    global components nets
    set components {}
    set nets [dict create]
    add_island 0 2160 4
    add_island 1 23760 8
    add_cells 6 12960 {u_capture DFFHQNx1_ASAP7_75t_R u_invert INVx1_ASAP7_75t_R u_combine NAND2x1_ASAP7_75t_R}
    add_cells 7 12960 {u_launch DFFHQNx1_ASAP7_75t_R}
    # Taps, fill and decaps are not measured, so these stand far from both islands
    add_cells 0 79920 {u_tap TAPCELL_ASAP7_75t_R u_fill FILLER_ASAP7_75t_R u_decap DECAPx1_ASAP7_75t_R}
    dict set nets din {{PIN din} {u_capture D} {u_combine B}}
    dict set nets clk {{PIN clk} {u_capture CLK} {u_launch CLK}}
    dict set nets q_n {{u_capture QN} {u_invert A}}
    dict set nets d_n {{u_invert Y} {u_combine A}}
    dict set nets combined {{u_combine Y} {u_launch D}}
    dict set nets dout {{u_launch QN} {PIN dout}}
}

proc drop_pin {net item} {
    global nets
    set pins [dict get $nets $net]
    set at [lsearch -exact $pins $item]
    if {$at < 0} {
        error "$item is not on $net"
    }
    dict set nets $net [lreplace $pins $at $at]
}

proc spares_of {island master} {
    set names {}
    foreach component $::components {
        lassign $component name type
        if {$type eq $master && [regexp "^$::spare_prefix${island}_\[0-9\]+$" $name]} {
            lappend names $name
        }
    }
    if {$names eq {}} {
        error "island $island has no $master"
    }
    return $names
}

proc first_of {island master} {
    return [lindex [spares_of $island $master] 0]
}

proc net_of {name pin} {
    dict for {net pins} $::nets {
        if {[list $name $pin] in $pins} {
            return $net
        }
    }
    error "$name/$pin is on no net"
}

proc move_pin {name pin net} {
    drop_pin [net_of $name $pin] [list $name $pin]
    dict lappend ::nets $net [list $name $pin]
}

# A metal-only change built from three spares of island 0 and one moved input, with its patch
proc patched_layout {} {
    global nets nand flop buffer
    good_layout
    set nand [first_of 0 NAND2x1_ASAP7_75t_R]
    set flop [first_of 0 SDFHx1_ASAP7_75t_R]
    set buffer [first_of 0 BUFx4_ASAP7_75t_R]
    move_pin $nand A q_n
    move_pin $nand B din
    dict set nets fix_nand [list [list $nand Y]]
    move_pin $flop D fix_nand
    move_pin $flop CLK clk
    dict set nets fix_q [list [list $flop QN]]
    move_pin u_combine B fix_q
    move_pin $buffer A fix_q
    dict set nets fix_spare [list [list $buffer Y]]
}

proc write_patch {file} {
    global nand flop buffer
    set out [open [file join $::here $file] w]
    puts $out "# Written by make_cases.tcl in this folder. The change in good_patch.def."
    puts $out ""
    puts $out "use 0 $nand NAND2x1 u_case.fix_nand A=q_n B=din Y=fix_nand"
    puts $out "use 0 $flop SDFHx1 u_case.fix_flop D=fix_nand CLK=clk QN=fix_q"
    puts $out "use 0 $buffer BUFx4 u_case.fix_spare A=fix_q Y=fix_spare unloaded"
    puts $out "reconnect u_combine B din fix_q"
    close $out
}

# DEF text
proc write_case {file note} {
    global components nets
    set out [open [file join $::here $file] w]
    puts $out "# Written by make_cases.tcl in this folder. $note"
    puts $out "VERSION 5.8 ;"
    puts $out "DIVIDERCHAR \"/\" ;"
    puts $out "BUSBITCHARS \"\[\]\" ;"
    puts $out "DESIGN spare_case ;"
    puts $out "UNITS DISTANCE MICRONS 1000 ;"
    puts $out "DIEAREA ( 0 0 ) ( $::die_width $::die_height ) ;"
    for {set row 0} {$row < $::row_count} {incr row} {
        puts $out "ROW ROW_$row $::site_name $::row_x [row_y $row] [row_orient $row] DO $::row_sites BY 1 STEP $::site_step 0 ;"
    }

    puts $out "COMPONENTS [llength $components] ;"
    foreach component $components {
        lassign $component name master x row status
        puts $out "    - $name $master + $status ( $x [row_y $row] ) [row_orient $row] ;"
    }
    puts $out "END COMPONENTS"

    set ports {din INPUT 1350 clk INPUT 2430 dout OUTPUT 3510}
    puts $out "PINS [expr {[llength $ports] / 3}] ;"
    foreach {port direction y} $ports {
        set x [expr {$direction eq "INPUT" ? 0 : $::die_width}]
        puts $out "    - $port + NET $port + DIRECTION $direction + USE SIGNAL"
        puts $out "      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( $x $y ) N ;"
    }
    puts $out "END PINS"

    puts $out "NETS [dict size $nets] ;"
    dict for {net pins} $nets {
        set text "    - $net"
        foreach pin $pins {
            append text " ( [lindex $pin 0] [lindex $pin 1] )"
        }
        puts $out "$text + USE SIGNAL ;"
    }
    puts $out "END NETS"
    puts $out "END DESIGN"
    close $out
}

# Cases
good_layout
write_case good.def "Two complete islands and four cells between them. The check must pass."

good_layout
set removed [first_of 1 XOR2x2_ASAP7_75t_R]
set at [lsearch -index 0 $components $removed]
set components [lreplace $components $at $at]
foreach pin [input_pins XOR2x2_ASAP7_75t_R] {
    drop_pin [net_of $removed $pin] [list $removed $pin]
}
write_case missing_type.def "Island 1 has no XOR2x2_ASAP7_75t_R ($removed is gone)."

good_layout
set floating [first_of 1 NAND2x1_ASAP7_75t_R]
drop_pin [net_of $floating B] [list $floating B]
write_case floating_input.def "Input B of $floating is on no net."

good_layout
set loaded [first_of 0 INVx2_ASAP7_75t_R]
drop_pin din {u_combine B}
dict set nets spare_use [list [list $loaded Y] {u_combine B}]
write_case loaded_output.def "Output Y of $loaded drives u_combine/B."

good_layout
add_cells 3 70200 {u_far INVx1_ASAP7_75t_R}
dict lappend nets d_n {u_far A}
write_case out_of_reach.def "Cell u_far stands about 40 um east of island 1."

patched_layout
write_case good_patch.def "A change that uses $nand, $flop and $buffer, as spare_patch.txt lists. The check must pass with that patch."
write_patch spare_patch.txt

patched_layout
set unlisted [lindex [spares_of 0 NAND2x1_ASAP7_75t_R] 1]
move_pin $unlisted A d_n
move_pin $unlisted B din
move_pin u_launch D unlisted_fix
dict lappend nets unlisted_fix [list $unlisted Y]
write_case unlisted_use.def "The change of good_patch.def, and $unlisted drives u_launch/D, which spare_patch.txt does not list."

good_layout
set tie_net [net_of [first_of 0 BUFx4_ASAP7_75t_R] A]
patched_layout
move_pin $buffer A $tie_net
dict unset nets fix_spare
write_case listed_tied.def "The change of good_patch.def, with $buffer left on its tie net, though spare_patch.txt lists it."
