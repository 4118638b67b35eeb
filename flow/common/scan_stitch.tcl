# Scan chain stitch by location

set block_db [ord::get_db_block]
set column_width 3.0

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_root {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find or make the net of a port
proc port_net {name} {
    set bterm [$::block_db findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block_db "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Find or make the net on a flop's output
proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block_db "[$inst getName]_scan"]
        $term connect $net
    }
    return $net
}

# Group the scan flops by clock, since no chain mixes clocks
foreach inst [$block_db getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Write the chains for the shift simulation, with the flops' flat names. An SDFH has only
# an inverting output, so a chain of n flops returns its input inverted n times.
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain clock scan_in scan_out length, then one flop a line from scan_in to scan_out"
set chain $scan_first_port
foreach {clock count} $scan_chains {
    if {![info exists flops($clock)]} {
        error "scan: no scan flops on $clock"
    }
    # Split each clock's flops into bands of equal count from south to north, one chain a
    # band, each running from the scan input on the west edge to the scan output on the east
    set sorted [lsort -real -index 2 $flops($clock)]
    set total [llength $sorted]
    for {set band 0} {$band < $count} {incr band} {
        set members [lrange $sorted [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]

        # Order the band in columns 3 um wide from west to east, up and down in turn
        set ordered {}
        foreach flop $members {
            lassign $flop inst x y
            set column [expr {int($x / $column_width)}]
            set key [expr {$column % 2 ? -$y : $y}]
            lappend ordered [list $inst $column $key]
        }
        set ordered [lsort -integer -index 1 [lsort -real -index 2 $ordered]]

        # Connect scan_in, each flop's output to the next scan input, and the last to scan_out
        set source [port_net "scan_in\[$chain\]"]
        foreach item $ordered {
            set inst [lindex $item 0]
            [$inst findITerm SI] connect $source
            set source [output_net $inst]
        }
        set out_port [$block_db findBTerm "scan_out\[$chain\]"]
        set tied [$out_port getNet]
        $out_port disconnect
        $out_port connect $source
        if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }

        puts $chain_file "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $ordered]"
        foreach item $ordered {
            puts $chain_file "  [string map {\\ {}} [[lindex $item 0] getName]]"
        }
        puts "scan: chain $chain on $clock, [llength $ordered] flops"
        incr chain
    }
}
close $chain_file

# Buffer the scan enable: a leaf buffer for each run of 16 loads along the strips, a
# buffer above each 12 leaves, and the port drives those
proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}
proc buffer_loads {loads group cell prefix} {
    set inputs {}
    for {set first 0} {$first < [llength $loads]} {incr first $group} {
        set pins [lrange $loads $first [expr {$first + $group - 1}]]
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[$pin getInst] getLocation] pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set x [ord::dbu_to_microns [expr {$x / [llength $pins]}]]
        set y [ord::dbu_to_microns [expr {$y / [llength $pins]}]]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap pin $pins { pin_name $pin }] \
            -location [list $x $y] -buffer_name $prefix -net_name ${prefix}_net]
        lappend inputs [[$::block_db findInst [get_full_name $buffer]] findITerm A]
    }
    return $inputs
}

# Order the loads along strips 10 um tall, west to east and back in turn
set enable_net [[$block_db findBTerm scan_en] getNet]
set ranked {}
foreach term [$enable_net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    set strip [expr {int([ord::dbu_to_microns $y] / 10.0)}]
    lappend ranked [list $strip [expr {$strip % 2 ? -$x : $x}] $term]
}
set loads [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $item 2 }]
set leaves [buffer_loads $loads 16 BUFx4_ASAP7_75t_R scan_enable_leaf]
set branches [buffer_loads $leaves 12 BUFx8_ASAP7_75t_R scan_enable_branch]
puts "scan: scan_en drives [llength $branches] branch buffers over [llength $leaves] leaf buffers and [llength $loads] loads"
