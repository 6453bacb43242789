# Sources and SBY job for proving one packer mutant equal to the design
yosys -import

set mutant_rtl $::env(MUTANT_RTL)
set lane $::env(MUTANT_LANE)
set pack_width $::env(PACK_WIDTH)
set differs $::env(MUTANT_DIFFERS)
set reset_cycles $::env(MUTANT_RESET_CYCLES)
set out $::env(PROOF_DIR)
file mkdir $out/src

# The mutant packer under its own module name
set handle [open $mutant_rtl/vtc_packer.v]
set text [read $handle]
close $handle
if {[regsub -all {module vtc_packer #} $text {module vtc_packer_mutant #} text] != 1} {
    error "no single vtc_packer module in $mutant_rtl/vtc_packer.v"
}
set handle [open $out/src/vtc_packer_mutant.v w]
puts -nonewline $handle $text
close $handle

set sources [list rtl/lib/vtc_clock_gate.v macros/ICGx1_ASAP7_75t_R.v rtl/vtc_packer_funnel.v \
    rtl/vtc_packer.v rtl/vtc_lane_stage.v rtl/vtc_lane_input.v rtl/vtc_lane_remap.v \
    rtl/vtc_writer_arbiter.v scripts/mutant_proof.sv]
foreach source $sources {
    file copy -force $source $out/src
}

# Hints of this mutant, if it has any
if {$::env(MUTANT_HINTS) ne ""} {
    file copy -force $::env(MUTANT_HINTS) $out/src/invariants.svh
} else {
    close [open $out/src/invariants.svh w]
}

# What the lane guarantees at the packer's ports, for a mutant whose proof
# needs it
set defines {}
file copy -force scripts/mutant_environment.svh $out/src/environment.svh
if {$::env(MUTANT_ENVIRONMENT) ne ""} {
    set defines {-D LANE_ENVIRONMENT}
}

# Register pairs. Both copies power up in the same state, and every flop of
# the packer stays equal in both, except those that the mutation lets differ.
read_slang rtl/lib/vtc_clock_gate.v macros/ICGx1_ASAP7_75t_R.v rtl/vtc_packer_funnel.v \
    rtl/vtc_packer.v --top vtc_packer -G LANE=$lane -G PACK_WIDTH=$pack_width
yosys proc
flatten
opt_clean
tee -q -o $out/registers.txt select -list t:\$*ff* %x:+\[Q\] t:* %d
design -reset

set handle [open $out/registers.txt]
set registers {}
foreach line [split [string trim [read $handle]] "\n"] {
    set name [lindex [split $line /] end]
    if {![string match {*$*} $name]} {
        lappend registers $name
    }
}
close $handle
set registers [lsort -unique $registers]

foreach pattern $differs {
    if {[lsearch -glob $registers $pattern] < 0} {
        error "$pattern matches no register of the packer"
    }
}

set handle [open $out/src/registers.svh w]
set equal 0
foreach name $registers {
    puts $handle "if (!reset_seen) assume (u_mutant.$name == u_design.$name);"
    set listed 0
    foreach pattern $differs {
        if {[string match $pattern $name]} {
            set listed 1
        }
    }
    if {!$listed} {
        puts $handle "assert (u_mutant.$name == u_design.$name);"
        incr equal
    }
}
close $handle
log "[llength $registers] packer registers, $equal of them asserted equal"

# SBY job: k-induction on z3, with the gated clocks turned into enables of
# the core clock first. The gate's latch is then held transparent, as it is
# while the clock is low before each rising edge.
#
# A mutant with lemma groups gets one task per group, and one for the output
# and register pairs. Each task proves its own assertions in the last step of
# the induction, and takes every other assertion as an assumption one cycle
# late, so it holds in the earlier steps only. Together the tasks prove that
# all assertions hold, as one induction would, but each solver call stays
# small. The delay's enable flop loses its initial value, because SBY would
# otherwise bypass both flops and assume the assertion in the same cycle.
# The assumption is then also free in the first cycle, on a flop value that
# nothing else reads.
set groups $::env(MUTANT_GROUPS)
set handle [open $out/proof.sby w]
if {$groups ne ""} {
    puts $handle "\[tasks\]\nports\n[join $groups \n]\n"
}
puts $handle "\[options\]
mode prove
depth $::env(PROOF_DEPTH)
timeout $::env(PROOF_TIMEOUT)

\[engines\]
smtbmc z3

\[script\]
read_slang [join [lmap source $sources {file tail $source}]] vtc_packer_mutant.v --top mutant_proof $defines -G LANE=$lane -G PACK_WIDTH=$pack_width -G RESET_CYCLES=$reset_cycles
prep -top mutant_proof
flatten
formalff -declockgate
opt_clean
select -assert-none t:\$*ff* %x:+\[CLK\] t:* %d w:clk %d
async2sync
select -assert-none t:\$*latch*
formalff -clk2ff -ff2anyinit"
if {$groups ne ""} {
    set labelled [join [lmap group $groups {string cat "c:${group}_* %d"}]]
    puts $handle "ports: select -set goals t:\$assert $labelled"
    foreach group $groups {
        puts $handle "$group: select -set goals t:\$assert c:${group}_* %i"
    }
    puts $handle "select -assert-min 1 @goals
select -set others t:\$assert @goals %d
chformal -assert2assume @others
chformal -delay 1 @others
setattr -unset init @others %x:+\[EN\] @others %d"
}
puts $handle "\n\[files\]"
foreach source [concat [lmap source $sources {file tail $source}] vtc_packer_mutant.v registers.svh invariants.svh environment.svh] {
    puts $handle "src/$source"
}
close $handle
