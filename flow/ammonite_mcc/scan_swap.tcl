# Scan flip-flops in place of the top's plain ones

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable's net
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    error "scan_swap.tcl: scan_en drives nothing"
}

# Collect the nets below the top's clock mux, through clock gates, buffers
# and the APB clock mux, which takes the core clock in test mode
set root [$block findNet u_clock_top.clk_out]
if {$root eq "NULL"} {
    error "scan_swap.tcl: no net u_clock_top.clk_out"
}
set clock_nets [dict create]
set queue [list $root]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(ICG|BUF|HB|INV|OR|AND)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend queue [$output getNet]
            }
        }
    }
}

# Swap each DFFHQN on those nets for the SDFH of its size and threshold, pin
# for pin. Flops on tck and the reset synchronizers stay out of the scan.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set on_top [expr {$clock ne "NULL" && [dict exists $clock_nets [$clock getName]]}]
    if {!$on_top || ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
        dict incr kept $master
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan_swap.tcl: no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}

# Leave no flop of the core clock out of the scan
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [dict exists $clock_nets [$clock getName]]} {
        error "scan_swap.tcl: [$inst getName] on the core clock was not swapped"
    }
}
puts "scan_swap.tcl: $swapped flip-flops swapped for scan flip-flops"
dict for {master count} $kept {
    puts "scan_swap.tcl: $count $master left out of the scan"
}
