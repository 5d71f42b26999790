# ASAP7 views, read in place from the installed platform

set kit_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set kit_lib $kit_dir/lib/NLDM

# The first threshold flavour gives the flops and clock buffers.
set vt_flavours {L R SL}

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set corner_tags {ss SS ff FF tt TT}

proc cell_libs {corner} {
    global kit_lib vt_flavours corner_tags
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $kit_lib/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz]
        }
        lappend files $kit_lib/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    # two dated SIMPLE RVT FF views ship; keep the older, like every other group
    return [lsearch -all -inline -not $files *_250407.lib.gz]
}

# every memory of the design; synthesis reads them all as black boxes, since
# the RTL holds the wrappers of both levels
set memory_macros {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128}

proc macro_lef {name} { return $::kit_dir/lef/$name.lef }
proc macro_lib {name} { return $::kit_lib/$name.lib }

# Kept out of synthesis and repair: the platform's weak sizes, plus flops
# with no scan twin, since every flop is swapped for its scan version later.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
# The delay cells, which the weak-size pattern above also bars, are let back
# for hold repair: one of them replaces a string of two or three buffers.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Filler and decap cells, widest first, in every flavour: the filler placer
# matches each gap's implant to its neighbours and stopped without them
# (DPL-0050, no fillers for RVTN).
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
set extraction_rules $kit_dir/rcx_patterns.rules
