set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "min" ? "hold" : "setup"}]
set label "$mode $corner $check"
set started [clock seconds]

proc fail {reason} {
    upvar #0 label label
    puts "FLAT FAIL $label: $reason"
    exit 1
}

proc need {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    return $path
}

set top_netlist [need $::env(FLAT_TOP_NETLIST)]
set tile_netlist [need $::env(FLAT_TILE_NETLIST)]
set top_spef [need $::env(FLAT_TOP_SPEF)]
set tile_spef [need $::env(FLAT_TILE_SPEF)]
set sdc [need [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/vue_top/$mode.sdc"}]]
set out $::env(FLAT_OUT)
file mkdir $out
set report [file join $out ${mode}_${corner}.rpt]
set tiles [expr {[info exists ::env(FLAT_TILES)] ? $::env(FLAT_TILES) : 8}]

# LIBRARIES
# Only the Vt flavours that the netlists use are read, at the session's one corner. The SRAM has a typical
# view only, which serves every corner under the SDC's wider derate.
set flavours {}
foreach netlist [list $top_netlist $tile_netlist] {
    set stream [open $netlist]
    foreach {match suffix} [regexp -all -inline {_ASAP7_75t_(R|L|SL|SRAM)\M} [read $stream]] {
        dict set flavours $suffix 1
    }
    close $stream
}
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach suffix [dict keys $flavours] {
    set vt [dict get {R RVT L LVT SL SLVT SRAM SRAM} $suffix]
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]]
        if {![llength $found]} { fail "no $group $vt library at $corner in $lib_dir" }
        read_liberty [lindex $found 0]
    }
}
read_liberty [need [file join $lib_dir fakeregfile_128x64.lib]]

# NETLISTS
# The tile is read last, so that its netlist replaces any stub of vue_tile in the top's.
read_verilog $top_netlist
read_verilog $tile_netlist
if {![link_design -no_black_boxes vue_top]} { fail "link_design vue_top failed" }

set tile_cells [get_cells -filter "ref_name == vue_tile" *]
if {[llength $tile_cells] != $tiles} { fail "[llength $tile_cells] instances of vue_tile linked, expected $tiles" }

# PARASITICS
# The tile's SPEF is read once for every copy, under that copy's instance path. The top's is read first: OpenSTA then
# joins the top's part and the tile's part of each net across a tile's edge at the tile pin. Read after the tiles', on
# the next pass's second hold ECO at FF, the top's SPEF left those nets without wire (the core clock from its tile
# pair buffer to a tile's first clock buffer 0.0 ps for 3.9, a tile output 0.68 fF for 2.40).
if {![read_spef $top_spef]} { fail "read_spef $top_spef failed" }
for {set tile 0} {$tile < $tiles} {incr tile} {
    if {![read_spef -path "g_tile\[$tile\].u_tile" $tile_spef]} { fail "read_spef -path g_tile\[$tile\].u_tile failed" }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set stream [open [file join $out ${mode}_${corner}.annotation] w]
puts $stream $annotation
close $stream
if {![regexp {Found \d+ unannotated drivers} $annotation]} { fail "report_parasitic_annotation gave no count" }

# A driver whose net has no load needs no parasitics: unread input ports and the tree's dummy loads. The search
# stops at 100 loaded drivers, enough for the verdict, since a wrong SPEF leaves hundreds of thousands.
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[llength $unannotated] >= 100} break
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [$pin net] : [get_nets -quiet $name]}]
    if {$net eq "" || $net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs]} { lappend unannotated $name }
}
set missing [expr {[llength $unannotated] < 100 ? [llength $unannotated] : "100 or more"}]
puts "annotation: $missing loaded drivers without parasitics ([expr {[clock seconds] - $started}] s)"
if {[llength $unannotated]} { fail "$missing loaded drivers without parasitics, first [lindex $unannotated 0]" }

# CONSTRAINTS
# The committed SDC is read as in sign-off, after the tree, so port delays count from the mean clock arrival.
set ::clock_tree_built 1
if {[catch {source $sdc} message]} { fail "reading $sdc: $message" }
set_propagated_clock [all_clocks]

# WHOLE DESIGN
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
set stream [open $report w]
puts $stream "Flat $check, mode $mode, corner $corner"
close $stream
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
set first [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
puts [format "worst %s %.1f ps, TNS %.1f ps, %s to %s (%d s)" $check $worst $total \
    [get_full_name [[[$first path] start_path] pin]] [get_full_name [$first pin]] [expr {[clock seconds] - $started}]]

# ACROSS THE TILE BOUNDARY
# Into a tile: from a top register through a tile input pin. Out of a tile: through a tile output pin to a top
# register or an SRAM. Paths from and to ports are in the whole design's figures above.
set tile_inputs [get_pins -of_objects $tile_cells -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tile_cells -filter "direction == output"]
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
set sinks [concat [all_registers -data_pins] [get_pins -of_objects $srams -filter "direction == input"]]
set crossing {}
foreach {direction words arguments} [list \
        into "into" [list -from [all_registers -clock_pins] -through $tile_inputs] \
        out_of "out of" [list -through $tile_outputs -to $sinks]] {
    set paths [find_timing_paths -path_delay $side {*}$arguments -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { fail "no timed path $words the tiles" }
    set first [lindex $paths 0]
    dict set crossing $direction [sta::time_sta_ui [$first slack]]
    set stream [open $report a]
    puts $stream "\nWorst $check paths $words the tiles, register to register"
    close $stream
    sta::redirect_file_append_begin $report
    sta::report_path_ends $paths
    sta::redirect_file_end
    puts [format "worst %s %s the tiles: %.1f ps, %s to %s" $check $words [dict get $crossing $direction] \
        [get_full_name [[[$first path] start_path] pin]] [get_full_name [$first pin]]]
}

# VERDICT
set summary [format "worst %.1f ps, TNS %.1f ps, into the tiles %.1f ps, out of the tiles %.1f ps" \
    $worst $total [dict get $crossing into] [dict get $crossing out_of]]
if {$worst < 0} { fail $summary }
puts "FLAT PASS $label: $summary"
exit 0
