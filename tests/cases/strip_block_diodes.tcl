# the placement origin (where the master's own 0,0 lands, as in the GDS)
# and orientation of each antenna diode that block_diodes.tcl placed
# (block_diode_*), one line each, for strip_block_diodes.py
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set file [open $::env(CASE_OUTPUT) w]
set count 0
foreach inst [$block getInsts] {
    if {![string match block_diode_* [$inst getName]]} {
        continue
    }
    lassign [$inst getOrigin] x y
    puts $file "[$block getName] $x $y [$inst getOrient]"
    incr count
}
close $file
puts "strip_block_diodes: $count block diodes in [$block getName]"
