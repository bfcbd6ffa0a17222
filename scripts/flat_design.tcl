# Flat design of both levels

source scripts/annotation.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs $::env(FLAT_INPUTS)
set clocks $::env(FLAT_CLOCKS)
set partitions {u_shank0 u_shank1 u_shank2 u_shank3}
if {$mode ni {func shift capture} || $corner ni {slow typical fast} || $clocks ni {propagated ideal}} {
    error "flat: unknown mode '$mode', corner '$corner' or clocks '$clocks'"
}
foreach file [list $inputs/sed_shank.v $inputs/sed_top.v $inputs/sed_shank_$corner.spef $inputs/sed_top_$corner.spef] {
    if {![file exists $file]} {
        error "flat: $file is not there"
    }
}
puts "flat: mode $mode, $corner corner, $clocks clocks, inputs from $inputs"

# Link the top with the partition as a module
# Without LEF the design links from Liberty alone, and a cell without a
# timing view stops the link.
read_liberty [dict get [list slow $::env(LIB_SLOW) typical $::env(LIB_TYPICAL) fast $::env(LIB_FAST)] $corner]
read_liberty $::env(SRAM_LIB)
read_verilog $inputs/sed_shank.v
read_verilog $inputs/sed_top.v
if {![link_design -hier -no_black_boxes sed_top]} {
    error "flat: sed_top did not link"
}
foreach instance $partitions {
    if {[get_property [get_cells $instance] ref_name] ne "sed_shank"} {
        error "flat: $instance is not an instance of sed_shank"
    }
}

# Read the parasitics of both levels
read_spef $inputs/sed_top_$corner.spef
foreach instance $partitions {
    read_spef -path $instance $inputs/sed_shank_$corner.spef
}

check_parasitic_annotation flat

# Read the top's constraints as sign-off does
# After the tree the port budgets count from the propagated clock.
set ::SIGNOFF_MODE $mode
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc constraints/sed_top_$mode.sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
