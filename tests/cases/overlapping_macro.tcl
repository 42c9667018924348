# tb1 shifted west onto tb0
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(^|[/.])u_tb1([/.]|$)} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 100000}] $y
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(CASE_OUTPUT)
