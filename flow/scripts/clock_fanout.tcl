# The tree builder leaves the first net under some clock gates with sixteen
# branches, and the kit's fanout limit of eight binds clock nets too. Each
# such net drives two new buffers instead, each with the loads of one half,
# west and east, so that both halves gain the same delay.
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
    if {[llength $loads] > 16} {
        utl::error FLW 731 "clock net [$net getName] has [llength $loads] loads, more than two buffers can take"
    }
    set loads [lsort -integer -index 0 $loads]
    set half [expr {([llength $loads] + 1) / 2}]
    foreach side {west east} part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set name "clock_split_${split}_$side"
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
utl::info FLW 730 "$split clock nets split in two"
