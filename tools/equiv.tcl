# Reference, netlist copy and job file for the equivalence check of one level (gatesyn)

source flow/lib/platform.tcl

set top $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set clocks $::env(CLOCKS)
set boxes [expr {[info exists ::env(BOXES)] ? $::env(BOXES) : ""}]
if {[llength $clocks] == 0} {
  error "no clocks given for $top"
}

# Last netlist of the flow
#
# A stage netlist older than the synthesized one is left from an earlier
# run, so it is passed over.
set synthesized $level_dir/synth.v
if {![file exists $synthesized]} {
  error "no synthesized netlist $synthesized"
}
set netlist ""
foreach stage {6_final 5_route 5_1_grt} {
  set candidate $level_dir/$stage.v
  if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $synthesized]} {
    set netlist $candidate
    break
  }
}
if {$netlist eq ""} {
  error "no stage netlist of $top written since $synthesized"
}
puts "netlist: $netlist"
if {![file isdirectory $level_dir/synth_stages]} {
  error "no synthesis stages in $level_dir/synth_stages"
}

# Work folder, resolved by the caller
#
# The checker refuses inputs in its own folder, so they go one level down.
set work $::env(WORK)
file delete -force $work
file mkdir $work/in
file copy $level_dir/synth_stages $work/in/stages

# Reference from the RTL
if {$top eq "pcf_part"} {
  set macros $part_macros
} else {
  set macros $top_macros
}
set libraries [concat [cell_liberty ss] [macro_liberty $macros]]
read_liberty {*}$libraries
set options {}
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl {*}$options -top $top {*}[read_file_list $::env(FILE_LIST)]

# Scan outputs are tied to 0 in the RTL and carry the chains in the netlist
remove_ports scan_out
write_reference -findings $work/in/reference.findings $work/in/reference.v

# Netlist copy without the scan outputs
set handle [open $netlist]
set text [read $handle]
close $handle

set header_end [string first ");\n" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
set removed [regsub {,\s*scan_out\s*\)$} $header ")" header]
incr removed [regsub {\mscan_out,\s*} $header "" header]
if {$removed != 1} {
  error "$netlist: scan_out is not in the port list of $top"
}
if {[regsub -line {^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;} $body {\1wire\2 scan_out;} body] != 1} {
  error "$netlist: no output declaration of scan_out"
}

# Box scan inputs
#
# The top ties each box's scan_in to 0 in the RTL, while the netlist chains
# it through. The copy ties it back to 0, because with scan_en at 0 the
# partition's own proof shows that scan_in reaches none of its compared pins.
set box_text [read [set handle [open $work/in/reference.v.boxes]]]
close $handle
foreach box $boxes {
  if {![regexp "module $box\\(.*?endmodule" $box_text module_text]
      || ![regexp {input\s+\[(\d+):0\]\s+scan_in;} $module_text -> msb]} {
    error "no bus scan_in on box $box"
  }
  set tied 0
  set start 0
  while {[regexp -indices -start $start "\n\\s*$box\\s+\\S+\\s*\\(" $body match]} {
    set first [lindex $match 1]
    set last [string first ");" $body $first]
    set instance [string range $body $first $last]
    if {![regexp {\.scan_in\((\{[^\}]*\}|[^()]*)\)} $instance connection]} {
      error "$netlist: [string trim [string range $body {*}$match]] has no scan_in"
    }
    set instance [string map [list $connection ".scan_in([expr {$msb + 1}]'b0)"] $instance]
    set body [string replace $body $first $last $instance]
    set start [expr {$first + [string length $instance]}]
    incr tied
  }
  puts "$box: scan_in tied to 0 on $tied instances"
  if {$tied == 0} {
    error "$netlist: no instance of $box"
  }
}

# The stages name the boxes too, and are read without the boxes file
if {[llength $boxes] > 0} {
  foreach stage [glob -nocomplain $work/in/stages/*.v] {
    set handle [open $stage a]
    puts -nonewline $handle $box_text
    close $handle
  }
}

set handle [open $work/in/netlist.v w]
puts -nonewline $handle $header$body
close $handle

# Job
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap file $libraries {string cat ' $file '}] {, }]\]"
puts $job "mode: replace"

# An x of the RTL (a read past the end of an array, an open case) may be
# any value in the netlist, so wherever the reference holds one it is taken
# as a don't-care, and the places are listed.
set handle [open $work/in/reference.findings]
set open_values {}
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    lappend open_values $line
  }
}
close $handle
if {[llength $open_values] > 0} {
  puts $job "golden_x: dont_care"
  foreach line $open_values {
    puts "open value in the RTL: $line"
  }
} else {
  puts $job "golden_x: free"
}
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"

# Crossings between the clocks are checked by sign-off, not here
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: $::env(BUDGET)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equiv.log'"
close $job
puts "job: $work/job.yaml"
