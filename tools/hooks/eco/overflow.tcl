# Global route overflow of the ECO, from the layout tool's log (laypnr)
# GRT-1276 tells the overflow of the global routes in memory as each routed repair session starts, counted
# against the capacity that the 25 % layer adjustment leaves, and the last one is kept. The tool counts the
# routes that the database brings only in those sessions, so the figure holds the base's own global routes
# and the ECO's, and every edge in it still had free tracks. GRT-1288 warns of overflow that an incremental
# route added and could not mend. Only the warnings themselves count, since GRT-1276's text names GRT-1288.
set ::overflow_figure unknown
if {[info exists ::env(ECO_LOG)] && [file exists $::env(ECO_LOG)]} {
    set channel [open $::env(ECO_LOG)]
    set text [read $channel]
    close $channel
    set held [lindex [regexp -all -inline {overflow their gcell edges by ([0-9]+) tracks} $text] end]
    set added [regexp -all -line {^\[WARNING GRT-1288\]} $text]
    set ::overflow_figure "[expr {$held eq {} ? 0 : $held}] at last repair, $added added"
}
