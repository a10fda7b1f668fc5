# Register comparison, reading steps

set step $::env(REGEQ_STEP)
set output $::env(REGEQ_OUTPUT)
set top $::env(REGEQ_TOP)
set macro_lib $::env(REGEQ_MACRO_LIB)
set sequential_libs $::env(REGEQ_SEQUENTIAL_LIBS)

switch $step {
    netlist {
        # Read flip-flops and latches by their Liberty function
        # Yosys cannot read the clock gates' state tables, so they come in as black boxes with the macro
        yosys read_liberty -ignore_miss_func {*}$sequential_libs
        yosys read_liberty -lib -ignore_redef {*}$sequential_libs $macro_lib
        yosys read_liberty {*}$::env(REGEQ_COMBINATIONAL_LIBS)
        yosys read_verilog $::env(REGEQ_NETLIST)
        yosys hierarchy -check -top $top

        # Keep every state bit through flattening, and write the cells that hold them
        yosys setattr -set keep 1 t:\$_DFF_* t:\$_DLATCH_*
        yosys select t:\$_DFF_* t:\$_DLATCH_* %u %m
        yosys write_json -selected $output.cells
        yosys select -clear
        yosys flatten -noscopeinfo
        yosys opt_clean
        yosys write_json $output
    }

    cells {
        # Read a netlist cell by cell, with every library cell and the macro as a black box
        yosys read_liberty -lib -ignore_redef {*}$sequential_libs {*}$::env(REGEQ_COMBINATIONAL_LIBS) $macro_lib
        yosys read_verilog $::env(REGEQ_NETLIST)
        yosys hierarchy -check -top $top
        yosys write_json $output
    }

    miter {
        # Map the miter to an and-inverter graph
        yosys read_json $::env(REGEQ_MITER)
        yosys hierarchy -top miter
        yosys check -assert
        yosys aigmap
        yosys opt_clean
        yosys write_aiger -map $output.map $output
    }

    default {
        error "unknown step $step"
    }
}
