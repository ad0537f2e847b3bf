# Clock tree preparation

# Price the tree's wires as M5, where it is routed, rather than by the
# platform's clock wire, which is nearly three times as resistive
set_wire_rc -clock -layer M5

# Take the memories' clock pins off the clock net. The tree builder would put
# them on a short tree of their own, well ahead of the registers, so
# cts_post.tcl hangs them on the register tree once it stands.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set ::memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::memory_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}
foreach pin $::memory_clock_pins {
    lassign $pin inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "cts_pre.tcl: took [llength $::memory_clock_pins] memory clock pins off [$clock_net getName]"
