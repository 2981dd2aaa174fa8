set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: $design has no net scan_en"
}

# SWAP
# The platform's scan replacement crashes on ASAP7, so every flip-flop is
# rebuilt here as its scan twin under the same name. SI stays open until the
# chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> size flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# LEFTOVERS
set plain [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DFF|DHL|DLL)}]
if {[llength $plain]} {
    error "scan swap: [llength $plain] flip-flops or latches have no scan twin ([lsort -unique $plain])"
}
puts "scan swap: $swapped flip-flops now scan flip-flops"
