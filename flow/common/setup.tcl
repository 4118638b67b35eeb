# Libraries, corners and wire values

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set config [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : $block}]
set lib_dir $platform/lib/NLDM
file mkdir $build

# Find a macro's view: the kit's for its SRAMs, the hand-off views for a hardened block
proc macro_view {macro kind {corner slow}} {
    set kit [dict get {lef lef lib lib/NLDM} $kind]/$macro.$kind
    if {[file exists $::platform/$kit]} {
        return $::platform/$kit
    }
    set folder $macro
    if {[info exists ::macro_folders] && [dict exists $::macro_folders $macro]} {
        set folder [dict get $::macro_folders $macro]
    }
    return [file join $::build .. $folder views [expr {$kind eq "lef" ? "$macro.lef" : "${macro}_$corner.lib"}]]
}

# Read the technology, the cells in three Vt and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef [macro_view $macro lef]
}

# Define the corners: slow for setup, fast for hold, unless a script names its own
if {![info exists corners]} {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner [macro_view $macro lib $corner]
    }
}

# Bar cells without a scan twin or with crowded pins, but free the delay cells (HB), which
# the bar on small cells would take too, so that hold repair needs fewer cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG* SDFL*}
unset_dont_use {HB*}

# Set wire values, with the clock priced as on M5, where it is routed
proc set_wire_values {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Save a stage as a database and as DEF
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    puts "stage: $name saved"
}

# Read the constraints of a mode
proc read_constraints {mode} {
    read_sdc constraints/$::config.$mode.sdc
    set_wire_values
}
