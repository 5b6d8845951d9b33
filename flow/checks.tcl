#------------------------------------------------------------------------------
# checks.tcl -- stage checks that stop the flow
#------------------------------------------------------------------------------

# Every supply pin on its net, and each net's shapes joined.
proc check_supplies {stage {floorplanning 0}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
    if {$open} { error "check: $open supply pins are unconnected" }
    foreach net {VDD VSS} {
        if {$floorplanning} {
            check_power_grid -net $net -floorplanning -error_file $stage/$net.rpt
        } else {
            check_power_grid -net $net -error_file $stage/$net.rpt
        }
    }
}

# No unconstrained endpoint, unclocked register or loop in the main mode.
proc check_constraints {stage} {
    with_output_to_variable report {check_setup -verbose}
    set file [open $stage/check_setup.rpt w]
    puts $file $report
    close $file
    if {[string trim $report] ne ""} {
        puts $report
        error "check: check_setup is not clean"
    }
}

# Slew, capacitance and fanout within their limits, on the nets that case
# analysis holds still too: sign-off holds scan_en and test_mode to the limits
# in every mode, while the timer gives a held net no slew. The main mode loses
# its case analysis here, so this comes last in a session.
proc limit_violations {file} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
          + [sta::max_fanout_violation_count]}
}

proc check_limits {file} {
    set count [limit_violations $file]
    if {$count} { error "check: $count pins break their slew, capacitance or fanout limit ($file)" }
}
