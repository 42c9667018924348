# uf0 moved west to 40 um past res, so the channel between them no longer
# meets row 3's channel between ur1 and ur2
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(^|[/.])u_uf0([/.]|$)} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 188160}] $y
        $inst setPlacementStatus FIRM
    }
}
write_db $::env(CASE_OUTPUT)
