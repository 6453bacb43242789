# Copy of a flat netlist whose named output ports become plain wires
# Usage: tclsh tools/without_ports.tcl IN.v OUT.v PORT..

lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# Port list of the module header
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
foreach port $ports {
    set count [regsub -all "(\[(,\]\\s*)\\\\?$port\\s*," $header {\1} header]
    incr count [regsub -all ",\\s*\\\\?$port\\s*\\)" $header ")" header]
    if {$count != 1} {
        puts stderr "without_ports: $port is not in the port list of $source"
        exit 1
    }
}

# Declarations
set body [string range $text [expr {$header_end + 1}] end]
foreach port $ports {
    if {![regsub -line "^(\\s*)output(\\s+wire)?(\\s*\\\[\[0-9:\]+\\\])?\\s+\\\\?$port\\s*;" $body "\\1wire\\3 $port;" body]} {
        puts stderr "without_ports: no output declaration of $port in $source"
        exit 1
    }
}

set file [open $target w]
puts -nonewline $file "$header$body"
close $file
