# one scan flop's VDD pin taken off its net
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        [$inst findITerm VDD] disconnect
        puts "VDD of [$inst getName] disconnected"
        break
    }
}
write_db $::env(CASE_OUTPUT)
