# Reads one level's hand-off views back into OpenSTA as a chip team would, with nothing from the flow: the hand-off
# netlist, the SPEF and SDC of the hand-off folder, the kit's cell Liberty at one corner (its sequential file from a
# copy with one condition taken off each clock gate, CLOCK GATES below), and for the top the tile's
# hand-off Liberty view of that corner and the SRAM's Liberty. It prints the worst setup and hold slack of one mode
# at one corner, to be set against the level's sign-off run. It gives figures, no verdict, and stops with READBACK
# FAIL when a file is missing, the netlist does not link, parasitics are missing or a slack cannot be read.
set level $::env(READBACK_LEVEL)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set views $::env(READBACK_VIEWS)
set label "$level $mode $corner"

proc fail {reason} {
    upvar #0 label label
    puts "READBACK FAIL $label: $reason"
    exit 1
}

proc need {path} {
    if {![file readable $path] || [file size $path] == 0} { fail "cannot read $path" }
    return $path
}

if {![dict exists {slow SS fast FF typical TT} $corner]} { fail "corner $corner is none of slow, fast, typical" }
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
set folder [file join $views $level]
set netlist [need [file join $folder $level.v]]
set spef [need [file join $folder ${level}_$corner.spef]]
set sdc [need [file join $folder ${level}_$mode.sdc]]

# CLOCK GATES
# The kit's ICG cells give the falling GCLK arc the condition "(ENA) + (!ENA * SE)". In shift mode SE is held at 1,
# and OpenSTA then passes no clock edge through the gate, so every register behind a clock gate is left untimed
# (report_checks -to one of them: "No paths found"). The sequential Liberty is read from a copy in the work folder
# with that one condition taken off each ICG cell, as the sign-off command does with its own copy. The copy must
# hold exactly one such edit for each ICG cell, or the session fails.
proc ungated_copy {path work} {
    if {[string match *.gz $path]} { set text [exec gzip -dc $path] } else {
        set stream [open $path]; set text [read $stream]; close $stream
    }
    set cells 0; set edits 0; set cell ""; set pin ""; set type ""; set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
            set pin ""
            if {[string match ICG* $cell]} { incr cells }
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*(timing|internal_power)\s*\(} $line -> group]} {
            set type $group
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[string match ICG* $cell] && $pin eq "GCLK" && $type eq "combinational_fall"
                  && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} $line]} {
            incr edits
            set type ""
            continue
        }
        lappend lines $line
    }
    if {$cells == 0 || $edits != $cells} {
        fail "$path: $edits GCLK fall conditions taken off for $cells ICG cells"
    }
    file mkdir $work
    set copy [file join $work [file rootname [file tail [string map {.gz {}} $path]]].ungated.lib]
    set stream [open $copy w]; puts -nonewline $stream [join $lines \n]; close $stream
    return $copy
}

# LIBRARIES
# The Vt flavours that the netlist uses, at this corner alone.
set stream [open $netlist]
set text [read $stream]
close $stream
set flavours {}
foreach {match suffix} [regexp -all -inline {_ASAP7_75t_(R|L|SL|SRAM)\M} $text] { dict set flavours $suffix 1 }
if {![dict size $flavours]} { fail "no kit cell in $netlist" }
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
if {[info exists ::env(READBACK_LIB_DIR)]} { set lib_dir $::env(READBACK_LIB_DIR) }
set work [file join $::env(READBACK_WORK) ${level}_${mode}_$corner]
foreach suffix [dict keys $flavours] {
    set vt [dict get {R RVT L LVT SL SLVT SRAM SRAM} $suffix]
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*.lib*]]]
        if {![llength $found]} { fail "no $group $vt library at $kit_corner in $lib_dir" }
        set lib [lindex $found 0]
        if {$group eq "SEQ"} { set lib [ungated_copy $lib $work] }
        read_liberty $lib
    }
}
if {$level eq "vue_top"} {
    read_liberty [need [file join $lib_dir fakeregfile_128x64.lib]]
    read_liberty [need [file join $views vue_tile vue_tile_$corner.lib]]
}

read_verilog $netlist
if {![link_design -no_black_boxes $level]} { fail "link_design $level failed" }
if {![read_spef $spef]} { fail "read_spef $spef failed" }
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "report_parasitic_annotation gave no count" }

# CONSTRAINTS
# The hand-off SDC stands alone: it is read as written.
if {[catch {read_sdc $sdc} message]} { fail "reading $sdc: $message" }

set figures {}
foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { fail "no timed $check path" }
    set first [lindex $paths 0]
    set slack [sta::time_sta_ui [$first slack]]
    if {![string is double -strict $slack]} { fail "$check slack '$slack' is not a number" }
    lappend figures [format "%s %+.1f ps (%s to %s)" $check $slack \
        [get_full_name [[[$first path] start_path] pin]] [get_full_name [$first pin]]]
}
puts "READBACK $label: unannotated drivers $unannotated; [join $figures {; }]"
exit 0
