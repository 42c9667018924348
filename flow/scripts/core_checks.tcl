# constraints, macros and supplies of a placed vdec_core in one mode; the
# make target fails on any warning line that this prints
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
read_sdc $::env(CHECK_SDC)

# every endpoint constrained, every port timed
check_setup -verbose

# macros legal
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "Warning: macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "Warning: macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        puts "Warning: macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "Warning: macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "[llength $macros] macros checked"

# every supply pin on a supply net that reaches the grid
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                puts "Warning: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open > 10} {
    puts "Warning: [expr {$open - 10}] more supply pins are unconnected"
}
foreach net {VDD_DEC VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "Warning: check_power_grid on $net: $message"
    }
}
