# Equivalence of a gate netlist with the RTL, run by tools/tools.mk from the project root
# The script exits with the checker's status, so that only a complete proof (0) passes.

set options [dict create -parameter "" -budget 3600 -threads 8 -gatesyn gatesyn -eqcheck eqcheck]
foreach {name value} $argv {
    dict set options $name $value
}
foreach name {-top -netlist -dir -stages -rtl -libs} {
    if {![dict exists $options $name]} {
        puts stderr "prove.tcl: $name is missing"
        exit 5
    }
}
set top [dict get $options -top]
set root [pwd]

# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with the inputs one level below.
file mkdir [dict get $options -dir]
set work [file normalize [dict get $options -dir]]
file delete -force $work/in $work/report.json $work/eqcheck.log
file mkdir $work/in

# Libraries, unpacked at run time
set libraries {}
foreach library [dict get $options -libs] {
    set name [file tail $library]
    if {[file extension $name] eq ".gz"} {
        set name [file rootname $name]
        exec gzip -dc $library > $work/in/$name
    } else {
        file copy $library $work/in/$name
    }
    lappend libraries "'in/$name'"
}

# Reference from the RTL, without the scan outputs, which the RTL ties low
set reference [list [dict get $options -gatesyn] ref --top $top -o $work/in/ref.v --findings $work/in/ref.findings --remove-port scan_out]
foreach library [dict get $options -libs] {
    lappend reference --lib $library
}
if {[dict get $options -parameter] ne ""} {
    lappend reference -G N_MSHR=[dict get $options -parameter]
}
if {[catch {exec {*}$reference {*}[dict get $options -rtl] 2> $work/reference.log}]} {
    puts stderr "the reference could not be written, see $work/reference.log"
    exit 5
}

# An x in the reference may take any value only where the findings show one
set findings [read [set channel [open $work/in/ref.findings]]]
close $channel
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case)\s} $findings]} {
    set golden_x dont_care
}

# Netlist copy without the scan outputs
set channel [open [dict get $options -netlist]]
set netlist [read $channel]
close $channel
set header_found [regsub {(module\s+[\\]?\S+\s*\([^;]*?),\s*scan_out\s*(\)|,)} $netlist {\1\2} netlist]
set declaration_found [regsub -line {^\s*output\s+\[15:0\]\s*scan_out\s*;} $netlist {  wire [15:0] scan_out;} netlist]
if {!$header_found || !$declaration_found} {
    puts stderr "prove.tcl: scan_out not found in the header and declarations of [dict get $options -netlist]"
    exit 5
}
set channel [open $work/in/net.v w]
puts -nonewline $channel $netlist
close $channel

file copy [dict get $options -stages] $work/in/stages

# Job
set channel [open $root/tools/eqcheck/job.yaml]
set job [read $channel]
close $channel
set job [string map [list @TOP@ $top @LIBS@ [join $libraries ", "] @GOLDEN_X@ $golden_x \
    @BUDGET@ [dict get $options -budget] @THREADS@ [dict get $options -threads]] $job]
set channel [open $work/job.yaml w]
puts -nonewline $channel $job
close $channel

cd $work
set status [catch {exec [dict get $options -eqcheck] --config job.yaml >@stdout 2>@stderr} message options_out]
if {$status} {
    set code [lindex [dict get $options_out -errorcode] 2]
    if {![string is integer -strict $code] || $code == 0} {
        set code 5
    }
    puts stderr "equivalence not proved (eqcheck exit $code), see $work/eqcheck.log"
    exit $code
}
puts "equivalence proved: [dict get $options -netlist] against the RTL"
