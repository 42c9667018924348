# one scan flop's shift input cut, so its chain stops there
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        [$inst findITerm SCD] disconnect
        puts "SCD of [$inst getName] disconnected"
        break
    }
}
write_db $::env(CASE_OUTPUT)
