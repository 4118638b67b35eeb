# Scan flop swap

set db [ord::get_db]
set block_db [ord::get_db_block]

# Find or make the scan enable net
set enable_port [$block_db findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block_db scan_en]
    $enable_port connect $enable_net
}

# Swap every DFFHQN for the SDFH of its size and Vt, which has the same D, CLK and QN.
# Flops with an asynchronous clear have no scan twin and stay plain, as do the first
# stages of synchronizers, named in scan_skip.
set swapped 0
set kept 0
foreach inst [$block_db getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_skip {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr kept
        continue
    }

    # Make the scan flop anew under the same name, since the masters differ in pins and
    # the database swaps only masters with equal pins
    set connections {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && ![$term isSpecial]} {
            lappend connections [[$term getMTerm] getName] [$term getNet]
        }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    $inst rename "${name}.plain"
    set twin [odb::dbInst_create $block_db [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
    }
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops, $kept synchronizer stages kept plain"
