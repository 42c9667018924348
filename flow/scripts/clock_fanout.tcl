# The tree builder leaves some clock nets with more branches than the kit's
# fanout limit of eight, which binds clock nets too: the first net under some
# clock gates (sixteen) and, at the top, the root of the hclk tree (32). Each
# such net drives new buffers instead, one for each group of at most eight
# loads taken west to east, so that every group gains the same delay.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [lindex [$iterm getAvgXY] 1] $iterm]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set groups [expr {([llength $loads] + 7) / 8}]
    if {$groups > 8} {
        utl::error FLW 731 "clock net [$net getName] has [llength $loads] loads, more than eight buffers can take"
    }
    set loads [lsort -integer -index 0 $loads]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set part [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name "clock_split_${split}_$group"
        set inst [odb::dbInst_create $block $buffer $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        $branch setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $branch
        set x 0
        set y 0
        foreach load $part {
            set iterm [lindex $load 1]
            lassign [$iterm getAvgXY] found load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            $iterm disconnect
            $iterm connect $branch
        }
        $inst setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
        $inst setPlacementStatus PLACED
    }
    incr split
}
utl::info FLW 730 "$split clock nets split into groups of at most eight loads"
