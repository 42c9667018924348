# one level's power intent read into openroad, which knows only part of UPF:
# each command that openroad has is run with the options that it knows, and
# every other command and option is listed as not checked
read_db $::env(UPF_ODB)
set block [ord::get_db_block]
set failures 0
set accepted 0
set unchecked 0
set domains {}

proc known_options {command} {
    if {![regexp {parse_key_args\s+"[^"]*"\s+args\s+keys\s+\{([^\}]*)\}\s+flags\s+\{([^\}]*)\}} [info body $command] -> keys flags]} {
        return [list {} {}]
    }
    return [list $keys $flags]
}

proc refuse {message} {
    puts "upf-check: FAIL $message"
    incr ::failures
}

# load_upf -scope reads the partition's file as openroad would see it from
# the top: its domains are named under the scope and hold the scope instance
proc read_intent {file scope} {
    set saved [info script]
    info script $file
    set text ""
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        append text $line \n
        if {![info complete $text]} {
            continue
        }
        set command [string trim $text]
        set text ""
        if {$command eq "" || [string index $command 0] eq "#"} {
            continue
        }
        read_command $command $scope
    }
    close $channel
    info script $saved
}

proc scoped {scope name} {
    return [expr {$scope eq "" ? $name : "$scope/$name"}]
}

proc read_command {command scope} {
    set words [uplevel #0 "list $command"]
    set name [lindex $words 0]
    set args [lrange $words 1 end]

    if {$name eq "load_upf"} {
        set inner ""
        set index [lsearch -exact $args -scope]
        if {$index >= 0} {
            set inner [lindex $args [expr {$index + 1}]]
            if {[$::block findInst $inner] eq "NULL"} {
                refuse "load_upf: no instance $inner"
                return
            }
        }
        puts "upf-check: read [lindex $args 0] in scope [expr {$inner eq "" ? "(top)" : $inner}]"
        read_intent [lindex $args 0] [scoped $scope $inner]
        return
    }
    # supply nets of the level itself are matched against the database
    if {$name eq "create_supply_net" && $scope eq ""} {
        set net [$::block findNet [lindex $args 0]]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            refuse "create_supply_net [lindex $args 0]: no supply net of that name in [$::block getName]"
        } else {
            puts "upf-check: matched in the database: $name [lindex $args 0] ([$net getSigType])"
        }
        return
    }
    if {[lsearch -exact {create_power_domain create_logic_port create_power_switch set_isolation use_interface_cell
                         set_domain_area set_level_shifter set_domain_voltage} $name] < 0} {
        puts "upf-check: not checked: [lrange $words 0 2]"
        incr ::unchecked
        return
    }

    # names under the scope
    if {$name eq "create_power_domain"} {
        set domain [scoped $scope [lindex $args 0]]
        set args [lreplace $args 0 0 $domain]
        if {[lsearch -exact $args -include_scope] >= 0 && $scope ne ""} {
            lappend args -elements [list $scope]
        }
        lappend ::domains $domain
    }
    set index [lsearch -exact $args -domain]
    if {$index >= 0} {
        set domain [scoped $scope [lindex $args [expr {$index + 1}]]]
        set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] $domain]
        if {$domain ni $::domains} {
            refuse "$name [lindex $args 0]: no domain $domain"
        }
    }
    set index [lsearch -exact $args -elements]
    if {$index >= 0} {
        foreach element [lindex $args [expr {$index + 1}]] {
            if {$element ne "." && [$::block findInst $element] eq "NULL"} {
                refuse "$name [lindex $args 0]: no instance $element"
            }
        }
    }
    set index [lsearch -exact $args -isolation_signal]
    if {$index >= 0} {
        foreach signal [lindex $args [expr {$index + 1}]] {
            if {[$::block findNet [scoped $scope $signal]] eq "NULL"} {
                refuse "$name [lindex $args 0]: isolation signal $signal is no net of [$::block getName]"
            }
        }
    }

    # options that openroad does not know are dropped and listed
    lassign [known_options $name] keys flags
    set kept [list [lindex $args 0]]
    set dropped {}
    for {set index 1} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in $flags} {
            lappend kept $word
        } elseif {$word in $keys} {
            lappend kept $word [lindex $args [incr index]]
        } else {
            lappend dropped $word
            if {$index + 1 < [llength $args] && ![string match -* [lindex $args [expr {$index + 1}]]]} {
                incr index
            }
        }
    }
    if {[catch {$name {*}$kept} message]} {
        refuse "$name [lindex $args 0]: $message"
        return
    }
    incr ::accepted
    puts "upf-check: accepted: $name [lindex $args 0][expr {[llength $dropped] ? ", options not checked: [join $dropped]" : ""}]"
}

read_intent $::env(UPF_FILE) ""

write_upf $::env(UPF_OUT)
puts "upf-check: what openroad holds is in $::env(UPF_OUT)"
puts "upf-check: [$block getName]: $accepted commands accepted, $unchecked not checked, $failures failed"
if {$failures || !$accepted} {
    exit 1
}
