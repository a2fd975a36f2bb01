# ==============================================================================
#  route_gate.tcl  Overflow and setup slack after global routing
# ==============================================================================
# tclsh flow/route_gate.tcl METRICS_JSON CONGESTION_REPORT LIMIT_PS [OVERFLOW_LIMIT]

lassign $argv metrics_file congestion_file limit overflow_limit
if {$overflow_limit eq ""} { set overflow_limit 0 }

proc contents {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# The last setup figure of the step is the one after its repair.
set slack ""
foreach {match value} [regexp -all -inline {"[a-z_]+__timing__setup__ws":\s*([-0-9.eE+]+)} [contents $metrics_file]] {
    set slack $value
}
if {$slack eq ""} {
    puts "route_gate: no setup slack in $metrics_file"
    exit 1
}
set overflow [regexp -all {violation type:} [contents $congestion_file]]

puts [format "route_gate: %d overflowing places (limit %d), worst setup slack %.1f ps (limit -%s ps)" $overflow $overflow_limit $slack $limit]
if {$overflow > $overflow_limit || $slack < -$limit} {
    puts "route_gate: detailed routing is not started"
    exit 1
}
