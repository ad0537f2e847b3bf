# Options of the layout tool's own, which the routed repair script uses

namespace eval ::layout_options {
    # repair_timing -hold pads by default also the ends that meet the hold
    # margin narrowly; this keeps it to the ends that miss it
    variable hold_missed_only {-hold_missed_only}
}
