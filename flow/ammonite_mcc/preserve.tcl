# Clock structure kept as written

# The column clock muxes, every clock gate, the delay lines' cells and the
# reset bypasses are instantiated by hand. Repair must neither size nor
# remove them, since the delay step and the balance of the five muxes depend
# on them, and a bypass rebuilt by repair may gain the consensus term through
# which a reset pin reaches its output in function.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {[regexp {^u_clock_(col[0-3]|top)[./]} $name] || [string match ICG* $cell] || [string match HB* $cell]
        || [string match *.u_bypass_* $name]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "Kept $kept clock structure cells as written"
if {$kept == 0} {
    utl::error FLW 904 "no clock structure cells found"
}
