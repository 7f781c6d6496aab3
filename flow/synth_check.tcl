# Synthesized netlist check

yosys -import

set kit $::env(KIT)
set netlist $::env(NETLIST)
set slvt_limit 28.0

proc count {selection} {
    return [llength [split [string trim [tee -q -s result.string select -list $selection]]]]
}

# Read every cell and macro as a black box
set channel [open $kit/slow.libs r]
set slow_libs [split [string trim [read $channel]] "\n"]
close $channel
foreach lib $slow_libs {
    read_liberty -overwrite -lib $lib
}

# Reject a netlist with more than the top module
set channel [open $netlist r]
set text [read $channel]
close $channel
set modules [regexp -all -inline -line {^module\s+\S+} $text]
if {[llength $modules] != 1} {
    error "synth check: FAIL $netlist holds [llength $modules] modules"
}

# Resolve every instance against the libraries
read_verilog $netlist
hierarchy -check -top l1d

set failures {}
set unmapped [count {l1d/t:$*}]
if {$unmapped} {
    lappend failures "$unmapped unmapped cells"
}
set strong [count l1d/t:DFFHQx4_*]
if {$strong} {
    lappend failures "$strong DFFHQx4 flip-flops, which have no scan twin"
}
set cells [count l1d/t:*_ASAP7_75t_*]
set slvt [count l1d/t:*_ASAP7_75t_SL]
set share [expr {100.0 * $slvt / max($cells, 1)}]
if {$share > $slvt_limit} {
    lappend failures [format "SLVT holds %.1f%% of cells (limit %.0f%%)" $share $slvt_limit]
}

if {[llength $failures]} {
    error "synth check: FAIL $netlist: [join $failures {; }]"
}
puts [format "synth check: PASS %s: %d cells, none unmapped, no DFFHQx4, SLVT %.1f%%" $netlist $cells $share]
