# OPTIONS FROM MAKE
lassign $argv job_dir top reference netlist hints removed_ports
set liberty_files [lrange $argv 6 end]

# eqcheck refuses a path through a link and inputs in its own folder, so the
# inputs go one folder below the job, under its real path.
set job_dir [file normalize $job_dir]
file delete -force $job_dir
file mkdir $job_dir/in
set job_dir [exec realpath $job_dir]

# REFERENCE AND HINTS
file copy $reference $job_dir/in/reference.v
file copy $reference.boxes $job_dir/in/reference.v.boxes
if {$hints ne "" && [file isdirectory $hints]} {
    file copy $hints $job_dir/in/hints
}

# NETLIST WITHOUT THE REMOVED PORTS
# Outputs that the reference lacks become inner wires of a copy of the
# netlist, so the scan outputs of a stitched netlist are not compared.
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp -indices "module\\s+$top\\s*\\(" $text found]} { error "no module $top in $netlist" }
set header_start [lindex $found 0]
set header_end [string first ";" $text $header_start]
set header [string range $text $header_start $header_end]
foreach port $removed_ports {
    set before $header
    regsub "\\s*,\\s*$port\\y" $header "" header
    if {$header eq $before} { regsub "\\y$port\\s*,\\s*" $header "" header }
    if {$header eq $before} { error "port $port is not in the header of $top" }
}
set text [string replace $text $header_start $header_end $header]
foreach port $removed_ports {
    if {![regsub "output\\s+((\\\[\[^\]\]+\\\]\\s*)?)$port\\s*;" $text "wire \\1$port;" text]} {
        error "no output declaration of $port in $netlist"
    }
}
set channel [open $job_dir/in/netlist.v w]
puts -nonewline $channel $text
close $channel

# UNKNOWN VALUES
# Where the reference leaves a value open (x, undriven nets, full_case or
# parallel_case), any value of the netlist may stand for it.
set golden_x free
if {[file exists $reference.findings]} {
    set channel [open $reference.findings r]
    foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
    }
    close $channel
}

# JOB
set quoted [lmap file $liberty_files { format "'%s'" [file normalize $file] }]
set job [open $job_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'clk_reg'\]"
puts $job "constants: {scan_en: 0}"

# The pulse rule can't be kept across two asynchronous clocks. Crossings are
# left to the sign-off crossing check.
puts $job "control_rule: off"
if {[file isdirectory $job_dir/in/hints]} { puts $job "hints: \['in/hints'\]" }
puts $job "threads: 4"
puts $job "budget_wall_s: 1800"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
