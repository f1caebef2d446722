# Scan chain table for the shift bench

if {[llength $argv] != 2} {
    puts "scan_chain_table: usage: tclsh scan_chain_table.tcl CHAIN_FILE TABLE_FILE"
    exit 1
}
lassign $argv chain_path table_path
set chain_count 16

proc fail {text} {
    puts "scan_chain_table: FAIL $text"
    exit 1
}

# Read the chain file
if {![file readable $chain_path]} {
    fail "cannot read $chain_path"
}
set channel [open $chain_path]
set lines [split [read $channel] \n]
close $channel
puts "scan_chain_table: reading $chain_path"

# Parse the chain lines and count the flops under each
set chains {}
set number 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[string match "chain *" $line]} {
        if {![regexp {^chain\s+(\d+)\s+(\d+)\s+([01])$} $line -> index length invert]} {
            fail "line $number is not 'chain INDEX LENGTH INVERT': $line"
        }
        if {$index != [llength $chains]} {
            fail "line $number gives chain $index where chain [llength $chains] is due"
        }
        if {$length < 1 || $length > 0xffff} {
            fail "chain $index has length $length, outside 1 to 65535"
        }
        lappend chains [dict create index $index length $length invert $invert flops 0]
        continue
    }
    if {[llength $chains] == 0} {
        fail "line $number comes before the first chain line: $line"
    }
    if {[regexp {\s} $line]} {
        fail "line $number is not a single flop name: $line"
    }
    set last [expr {[llength $chains] - 1}]
    set chain [lindex $chains $last]
    dict incr chain flops
    lset chains $last $chain
}

# Check the count and the lengths against the flop lists
if {[llength $chains] != $chain_count} {
    fail "$chain_path holds [llength $chains] chains, not $chain_count"
}
foreach chain $chains {
    dict with chain {
        if {$flops != $length} {
            fail "chain $index gives length $length but lists $flops flops"
        }
    }
}

# Write one word per chain, the inversion above the 16-bit length
set channel [open $table_path w]
puts $channel "// scan chains of $chain_path: {invert, length\[15:0\]}"
foreach chain $chains {
    dict with chain {
        puts $channel [format "%05x // chain %d" [expr {($invert << 16) | $length}] $index]
        puts [format "scan_chain_table: chain %2d  %5d flops  invert %d" $index $length $invert]
    }
}
close $channel
puts "scan_chain_table: wrote $table_path"
