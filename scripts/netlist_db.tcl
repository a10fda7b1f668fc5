# Netlist into a database

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Read the typical corner, which holds every cell's function
foreach vt {RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*] {
            read_liberty $file
        }
    }
}

read_verilog $::env(NETLIST_DB_VERILOG)
link_design $::env(NETLIST_DB_TOP)
write_db $::env(NETLIST_DB_OUTPUT)
puts "netlist_db: wrote $::env(NETLIST_DB_OUTPUT)"
