# Port path slacks

proc stop {text} {
    puts "report_port_paths: FAIL $text"
    exit 1
}
foreach name {PORTS_NETLIST PORTS_SPEF PORTS_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "set $name"
    }
}
foreach name {PORTS_NETLIST PORTS_SPEF} {
    if {![file readable $::env($name)]} {
        stop "$::env($name) cannot be read"
    }
}

# Read the corner's libraries
set corner $::env(PORTS_CORNER)
if {![info exists ::env(PORTS_LIBRARIES)] || [llength $::env(PORTS_LIBRARIES)] == 0} {
    stop "set PORTS_LIBRARIES"
}
foreach library $::env(PORTS_LIBRARIES) {
    if {![file readable $library]} {
        stop "$library cannot be read"
    }
    read_liberty $library
}

# Load the routed netlist with its parasitics and the func constraints
read_verilog $::env(PORTS_NETLIST)
link_design pdaf
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. flow pdaf_func.sdc]
read_spef $::env(PORTS_SPEF)

# Report the worst path of each port group, setup and hold
set groups {
    "s_axis inputs"   from {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}
    "s_axis_tready"   to   {s_axis_tready}
    "m_axis outputs"  to   {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
    "m_axis_tready"   from {m_axis_tready}
    "reg inputs"      from {reg_req reg_write reg_addr[*] reg_wdata[*]}
    "reg outputs"     to   {reg_ack reg_rdata[*]}
}
foreach {group side patterns} $groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        stop "no port matches $patterns"
    }
    set slacks {}
    foreach delay {max min} {
        set ends [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            stop "$group has no $delay path"
        }
        lappend slacks [format "%.1f" [expr {[[lindex $ends 0] slack] * 1e12}]]
        lappend slacks [get_full_name [[lindex $ends 0] pin]]
    }
    puts [format "report_port_paths: %s %-15s setup %7s ps at %-40s hold %7s ps at %s" $corner $group {*}$slacks]
}
