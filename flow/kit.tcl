# Seven-layer ASAP7 set-up

set removed_layers {M8 M9 V7 V8}

# V9 and the pad layer lie above M9. Without M8 and M9 they would sit straight on M7, and the
# detailed router crashes in track assignment on a cut layer above M7 that has no via, so they
# go as well.
set stranded_layers {V9 Pad}
set vt_flavors {LVT RVT SLVT}
set corners {SS slow TT typical FF fast}
set macros {fakeram_256x128 fakeregfile_64x64}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Split a LEF into top-level statements: {kind name lines}, kind "" for loose lines
proc lef_blocks {text} {
    set blocks {}
    set lines [split $text "\n"]
    set count [llength $lines]
    for {set index 0} {$index < $count} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
            set end_pattern "^\\s*END\\s+[string map {. \\.} $name]\\s*$"
        } elseif {[regexp {^\s*(PROPERTYDEFINITIONS|UNITS|NONDEFAULTRULE|SITE)\M\s*(\S*)} $line -> kind name]} {
            set end_pattern "^\\s*END\\s+[expr {$name eq "" ? $kind : $name}]\\s*$"
        } else {
            lappend blocks [list "" "" [list $line]]
            continue
        }
        set body [list $line]
        while {[incr index] < $count} {
            lappend body [lindex $lines $index]
            if {[regexp $end_pattern [lindex $lines $index]]} break
        }
        if {$index >= $count} {
            error "LEF block $kind $name has no END"
        }
        lappend blocks [list $kind $name $body]
    }
    return $blocks
}

# Layers that a VIA or VIARULE body names
proc block_layers {body} {
    set layers {}
    foreach line [lrange $body 1 end] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            lappend layers $layer
        }
    }
    return $layers
}

proc drop_block {kind name body} {
    global removed_layers stranded_layers
    set dropped [concat $removed_layers $stranded_layers]
    if {$kind eq "LAYER"} {
        return [expr {$name in $dropped}]
    }
    if {$kind in {VIA VIARULE}} {
        foreach layer [block_layers $body] {
            if {$layer in $dropped} {
                return 1
            }
        }
    }
    return 0
}

proc removed_words_in {text} {
    global removed_layers stranded_layers
    set dropped [concat $removed_layers $stranded_layers]
    set found {}
    foreach line [split $text "\n"] {
        regsub {#.*} $line {} line
        foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
            if {$word in $dropped && $word ni $found} {
                lappend found $word
            }
        }
    }
    return $found
}

proc cut_tech_lef {source target} {
    set kept {}
    foreach block [lef_blocks [read_text $source]] {
        lassign $block kind name body
        if {[drop_block $kind $name $body]} {
            puts "kit: tech LEF: removed $kind $name"
            continue
        }
        lappend kept {*}$body
    }
    write_text $target [join $kept "\n"]
}

# Drop whole lines of a Tcl set-up script that name a removed layer
proc cut_script {source target label} {
    set kept {}
    foreach line [split [read_text $source] "\n"] {
        if {[llength [removed_words_in $line]]} {
            puts "kit: $label: removed '[string trim $line]'"
            continue
        }
        lappend kept $line
    }
    write_text $target [join $kept "\n"]
}

# Copy with a fresh time stamp, so make sees the kit as built
proc copy_file {source target} {
    file copy -force $source $target
    file mtime $target [clock seconds]
}

proc gunzip_to {source target} {
    set input [open $source rb]
    if {[string match *.gz $source]} {
        zlib push gunzip $input
    }
    set output [open $target wb]
    fcopy $input $output
    close $input
    close $output
}

proc build {platform kit} {
    global vt_flavors corners macros
    file mkdir $kit $kit/lib

    # Cut the routing stack
    cut_tech_lef $platform/lef/asap7_tech_1x_201209.lef $kit/tech.lef
    cut_script $platform/setRC.tcl $kit/setRC.tcl setRC.tcl
    cut_script $platform/openRoad/make_tracks.tcl $kit/make_tracks.tcl make_tracks.tcl

    # Copy cell and macro LEFs
    file mkdir $kit/cells $kit/macros
    foreach flavor $vt_flavors {
        set name asap7sc7p5t_28_[string map {VT ""} $flavor]_1x_220121a.lef
        copy_file $platform/lef/$name $kit/cells/$name
    }
    foreach macro $macros {
        copy_file $platform/lef/$macro.lef $kit/macros/$macro.lef
    }
    puts "kit: cell LEFs in $kit/cells, macro LEFs in $kit/macros"

    # Unpack cell Liberty and list it by corner, macros last
    set groups {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123 SIMPLE_%s_%s_nldm_211120}
    foreach {corner role} $corners {
        set libs {}
        foreach flavor $vt_flavors {
            foreach group $groups {
                set stem asap7sc7p5t_[format $group $flavor $corner]
                set source [lindex [glob -nocomplain $platform/lib/NLDM/$stem.lib $platform/lib/NLDM/$stem.lib.gz] 0]
                if {$source eq ""} {
                    error "no Liberty for $stem in $platform/lib/NLDM"
                }
                set target $kit/lib/$stem.lib
                if {![file exists $target] || [file mtime $target] < [file mtime $source]} {
                    gunzip_to $source $target
                }
                lappend libs $target
            }
        }
        foreach macro $macros {
            lappend libs $kit/$macro.lib
        }
        write_text $kit/$role.libs "[join $libs \n]\n"
        puts "kit: [llength $libs] libraries at $corner listed in $kit/$role.libs"
    }
}

# Compare the written set-up with the kit's
proc check {platform kit} {
    global removed_layers stranded_layers
    set failures {}

    foreach file {tech.lef setRC.tcl make_tracks.tcl} {
        if {![file exists $kit/$file]} {
            puts "kit check: FAIL $kit/$file is missing"
            exit 1
        }
        set found [removed_words_in [read_text $kit/$file]]
        if {[llength $found]} {
            lappend failures "$file names [join $found {, }]"
        }
    }

    # Require every other block of the kit's LEF, unchanged
    set written [dict create]
    foreach block [lef_blocks [read_text $kit/tech.lef]] {
        lassign $block kind name body
        if {$kind ne ""} {
            dict set written "$kind $name" $body
        }
    }
    set kept 0
    foreach block [lef_blocks [read_text $platform/lef/asap7_tech_1x_201209.lef]] {
        lassign $block kind name body
        if {$kind eq "" || [drop_block $kind $name $body]} continue
        incr kept
        if {![dict exists $written "$kind $name"]} {
            lappend failures "tech.lef lacks $kind $name"
        } elseif {[dict get $written "$kind $name"] ne $body} {
            lappend failures "tech.lef changes $kind $name"
        }
    }

    if {[llength $failures]} {
        foreach failure $failures {
            puts "kit check: FAIL $failure"
        }
        exit 1
    }
    puts "kit check: PASS no [join [concat $removed_layers $stranded_layers] /] in $kit, $kept other LEF blocks unchanged"
}

lassign $argv command platform kit
switch -- $command {
    build { build $platform $kit }
    check { check $platform $kit }
    default {
        puts stderr "usage: tclsh flow/kit.tcl build|check PLATFORM_DIR KIT_DIR"
        exit 2
    }
}
