# every flop becomes its scan twin here, before the grid: OpenROAD's own
# scan_replace crashes on IHP once a grid exists, and execute_dft_plan
# stitches wrongly
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set db [ord::get_db]
set block [ord::get_db_block]

# shift enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    utl::error FLW 711 "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $name

    # until stitching, each flop shifts its own output back in
    set output [$twin findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_q"]
    }
    [$twin findITerm SCE] connect $enable_net
    [$twin findITerm SCD] connect [$output getNet]
    incr swapped
}
utl::info FLW 712 "scan twins for $swapped flops"

# the rtl instantiates its clock gates from a cell that the platform bars;
# the resizer has no other size of it, so the instances stay as they are
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        incr gates
    }
}
utl::info FLW 713 "$gates clock gates from the rtl"

# OpenSTA keeps an exception whose pins were destroyed with the flops, as one
# from its clock to every endpoint, so such exceptions go and the constraints
# are read again
foreach clock [all_clocks] {
    unset_path_exceptions -setup -hold -from $clock
}
read_sdc $::env(FLOW_SDC)
